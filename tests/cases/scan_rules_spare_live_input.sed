# expect: rule spare +broken: .*spare_case_flop0 \(SI on live net core_rst_n\)
# A spare flop keeps its scan enable tied low but takes its scan input from
# the core reset port, a live net. It is added beside any spares already in
# the netlist, which stay as they are.
/^endmodule/i\
 wire spare_case_low;\
 TIELOx1_ASAP7_75t_R tie_spare_case (.L(spare_case_low));\
 SDFHx1_ASAP7_75t_R spare_case_flop0 (.CLK(core_clk),\
    .QN(),\
    .D(spare_case_low),\
    .SE(spare_case_low),\
    .SI(core_rst_n));
