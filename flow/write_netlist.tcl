# =============================================================================
# write_netlist.tcl : a stage's netlist for the equivalence check
# =============================================================================

source flow/common.tcl
set stage [expr {[info exists ::env(NETLIST_STAGE)] ? $::env(NETLIST_STAGE) : "5_place"}]
load_stage $stage
write_verilog $results/$stage.v
