# expect: ^FAIL spare_g10_flop1 input SE is on scan_en, not on tie net tie_spare_g10_low
# The scan enable of an idle spare flop leaves its group's tie net for the
# scan-enable port's net, as a spare wired by an ECO but missing from its
# used list would be.
s/( spare_g10_flop1 SE ) *//
s/( PIN scan_en )/& ( spare_g10_flop1 SE )/
