# expect: func_port_delays
# The doorbell valid's budget loses 50 ps and its reference pin, as a
# hand-edited copy would.
/set_input_delay 500.0000 .* -max .*\[get_ports {db_valid}\]$/s/.*/set_input_delay 450.0000 -clock [get_clocks {core_clk}] -max -add_delay [get_ports {db_valid}]/
