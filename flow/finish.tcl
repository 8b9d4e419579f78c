# =============================================================================
# finish.tcl : final checks, database, netlist and parasitics
# =============================================================================

source flow/common.tcl
load_stage 8_eco
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_placement -verbose
global_connect
check_supplies

drt::check_drc -output_file $reports/final_drc.rpt
set handle [open $reports/final_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
puts "finish: $markers router markers on the final layout"
if {$markers} { error "finish: $markers router markers, see $reports/final_drc.rpt" }

# -----------------------------------------------------------------------------
# Hand-off
# -----------------------------------------------------------------------------

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v
write_sdc $results/final.sdc

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/final.spef
foreach corner {ss ff} { read_spef -corner $corner $results/final.spef }
if {[setting constraints_after_extraction 0]} {
    read_flow_constraints
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set handle [open $reports/final_timing.rpt w]
foreach corner {ss ff} {
    puts $handle [format "final %-3s setup_wns %8.1f  setup_tns %10.1f  hold_wns %8.1f  hold_tns %10.1f" $corner \
                      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
                      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $handle
report_checks -path_delay max -corner ss -group_path_count 10 > $reports/final_setup_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 10 > $reports/final_hold_paths.rpt
report_clock_latency > $reports/final_latency.rpt
report_design_area > $reports/final_area.rpt
