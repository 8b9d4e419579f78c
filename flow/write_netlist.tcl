# =============================================================================
# write_netlist.tcl : a stage's netlist for the equivalence check
# =============================================================================

source flow/common.tcl
set stage $::env(NETLIST_STAGE)
load_stage $stage
write_verilog $results/$stage.v
