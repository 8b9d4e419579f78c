# expect: ^FAIL spare_g12_inv0 output Y is on net tie_spare_g12
# A spare inverter's output is joined to its group's tie net, against the
# tie cell's own output.
s/( tie_spare_g12 L )/& ( spare_g12_inv0 Y )/
