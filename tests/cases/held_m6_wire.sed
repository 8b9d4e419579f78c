# expect: eco_g21_nand0_y: (wire on M6|via \S+ placed from M6)
# The new net's first wiring statement is lifted to M6, which the check
# keeps for the held grid and trunks.
/^    - eco_g21_nand0_y /,/;$/ s/^\(      + ROUTED \)M[2-5] /\1M6 /
