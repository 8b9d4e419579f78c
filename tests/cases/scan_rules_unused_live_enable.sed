# expect: rule spare +broken: .*spare_g10_flop1 \(SE on live net scan_en\)
# needs: used list
# The scan enable of an idle spare flop leaves its group's tie net for the
# scan-enable port, as in the spare map's case of the same name.
/ spare_g10_flop1 (/,/;/s/\.SE([^)]*)/.SE(scan_en)/
