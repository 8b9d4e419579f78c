# =============================================================================
# report_timing.tcl : placed timing by mode and corner
# =============================================================================

source flow/common.tcl
load_stage 5_place

# The sign-off constraints of the mode, with scan held by case analysis.
set mode $::env(FLOW_MODE)
read_sdc [mode_constraints $mode]
estimate_parasitics -placement

set report $reports/placed_$mode.rpt
set handle [open $report w]
foreach corner {ss ff} {
    set setup [worst_slack -max -corner $corner]
    set hold  [worst_slack -min -corner $corner]
    set tns   [total_negative_slack -max -corner $corner]
    puts $handle [format "%-5s %-3s  setup_wns %9.1f  setup_tns %12.1f  hold_wns %9.1f" $mode $corner $setup $tns $hold]
}
close $handle

report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -fields {fanout capacitance slew} \
    > $reports/placed_${mode}_ss_paths.rpt
report_checks -path_delay min -corner ff -group_path_count 5 > $reports/placed_${mode}_ff_hold.rpt
with_output_to_variable text { check_setup -verbose }
set handle [open $reports/placed_${mode}_check.rpt w]
puts -nonewline $handle $text
close $handle
