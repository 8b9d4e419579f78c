# expect: ^FAIL spare_g44_nand0 of the used list is not in
# input: used list
# The used list names a cell of a group that the layout does not have.
$a\
spare_g44_nand0  gate of a group that was never placed
