# expect: rule coverage +broken: the chains hold [0-9]+ of [0-9]+ scan flops
# A functional scan flop on the core clock joins the netlist with its scan
# inputs tied low and in no chain. It is added rather than cut from a chain,
# so that the case serves the placed and the final netlist, spares or not.
/^endmodule/i\
 wire case_unchained_low;\
 TIELOx1_ASAP7_75t_R case_unchained_tie (.L(case_unchained_low));\
 SDFHx1_ASAP7_75t_R case_unchained_flop (.CLK(core_clk),\
    .QN(),\
    .D(case_unchained_low),\
    .SE(case_unchained_low),\
    .SI(case_unchained_low));
