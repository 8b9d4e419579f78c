# expect: ^FAIL spare_map: .*tie_spare_g03 is not the name of a spare cell
# input: used list
# The used list names a group's tie cell, which holds the idle inputs low
# and is never taken.
$a\
tie_spare_g03  constant low
