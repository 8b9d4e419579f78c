# expect: ^FAIL spare_g20_flop1 CLK is on no net
# The clock pin of a spare flop is taken off its leaf net.
s/( spare_g20_flop1 CLK ) *//
