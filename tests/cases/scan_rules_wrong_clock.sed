# expect: chain 7 holds 1 flop not on apb_clk
# The APB ready flop moves to the core clock while it stays on the APB chain,
# whichever clock net drives it, so that the case serves the placed and the
# final netlist.
/^ SDFH[^ ]* \\u_apb\.apb_pready\$_SDFF_PP0_ /,/;/s/\.CLK([^)]*)/.CLK(core_clk)/
