# expect: ^FAIL group g13 lacks xor
# A group's XOR gate is taken out with its connections.
/^ *- spare_g13_xor /d
s/( spare_g13_xor [A-Z0-9]* ) *//g
