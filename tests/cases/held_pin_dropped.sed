# expect: u_stage._11559_: pins or properties differ
# A listed net loses the spare pin that the change gave it.
/^    - u_stage\._11559_ /,/;$/ s/ ( spare_g21_nand0 B )//
