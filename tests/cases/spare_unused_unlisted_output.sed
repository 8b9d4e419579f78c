# expect: ^FAIL spare_g10_inv0 Y drives PIN scan_en, but the used list does not name it
# needs: used list
# An idle spare inverter's output joins the scan-enable port's net, so the
# drop list would take away one of its drivers.
s/( PIN scan_en )/& ( spare_g10_inv0 Y )/
