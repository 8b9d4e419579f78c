# expect: rule used +broken: .*spare_g10_flop0 \(not in a chain
# input: used list
# The used list takes a spare flop that is still tied off and out of every
# chain, as an ECO that wires a new register but leaves out its scan stitch
# would. The flop must be idle in the layout under test.
$a\
spare_g10_flop0  register left out of its chain
