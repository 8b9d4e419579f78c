# expect: FAIL spare_wires: clknet_\S+ lost [0-9]+ of [0-9]+ wire segments
# The leaf that group g01's flops join loses every plain wire segment that
# follows the flop's pin in its net, as a router would that took the leaf's
# release 1.2 wire off to route it again.
/spare_g01_flop0 CLK/,/;$/{
/^ *NEW M[2-7] ( [0-9]* [0-9]* ) ( [0-9*]* [0-9*]* )$/d
}
