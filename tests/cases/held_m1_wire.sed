# expect: eco_g21_nand0_y: wire on M1
# The new net's M2 statements are moved down to M1, which is kept for pin
# access.
/^    - eco_g21_nand0_y /,/;$/ s/NEW M2 (\([^)]*\)) (\([^)]*\))/NEW M1 (\1) (\2)/
