# expect: eco_g21_nand0_y: via VIA[0-9]+X is not defined
# A listed net names a via that neither the technology nor the DEF defines.
/^    - eco_g21_nand0_y /,/;$/ s/ \(VIA[0-9][0-9]\)\( ;\)\{0,1\}$/ \1X\2/
