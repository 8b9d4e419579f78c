# =============================================================================
# wzr_load.tcl : routed patch back to a database, with its timing
# =============================================================================

source flow/common.tcl
source $::env(FLOW_HOOKS)

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $macro_lef
read_def $results/8_routed.def
set_flow_layers
set block [ord::get_db_block]

set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
unset_path_exceptions -hold -from [get_ports {core_rst_n apb_rst_n}]
add_macro_hold_margin

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check_placement -verbose
global_connect
check_supplies

drt::check_drc -output_file $reports/wzr_drc.rpt
set handle [open $reports/wzr_drc.rpt]
set markers [regexp -all {violation type} [read $handle]]
close $handle
puts "wzr: $markers router markers on the patched layout"
if {$markers} { error "wzr: $markers router markers, see $reports/wzr_drc.rpt" }

write_db $results/8_eco.odb

# -----------------------------------------------------------------------------
# Timing on extracted wires
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $results/wzr.spef
foreach corner {ss ff} { read_spef -corner $corner $results/wzr.spef }
if {[setting constraints_after_extraction 0]} {
    read_flow_constraints
    set_propagated_clock [all_clocks]
    unset_path_exceptions -hold -from [get_ports {core_rst_n apb_rst_n}]
    add_macro_hold_margin
}

set report ""
foreach corner {ss ff} {
    append report [format "wzr      %-3s setup_wns %8.1f  setup_tns %10.1f  hold_wns %8.1f\n" $corner \
                       [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
                       [worst_slack -min -corner $corner]]
}
puts -nonewline $report
set handle [open $reports/wzr_timing.rpt w]
puts -nonewline $handle $report
close $handle

# No cell may be added, so a miss stops the stage: it needs another spare,
# tap or route.
foreach corner {ss ff} {
    if {[worst_slack -max -corner $corner] < 0 || [worst_slack -min -corner $corner] < 0} {
        report_checks -path_delay min_max -corner $corner -group_path_count 5 > $reports/wzr_missed_$corner.rpt
        error "wzr: timing is missed at $corner after the patch is routed, see $reports/wzr_missed_$corner.rpt"
    }
}
