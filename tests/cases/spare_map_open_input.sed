# expect: ^FAIL spare_g07_nand1 input B is on no net
# The second input of a spare NAND is taken off its group's tie net, so that
# it floats.
s/( spare_g07_nand1 B ) *//
