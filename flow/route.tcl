# =============================================================================
# route.tcl : global and detailed routing with repair and fill
# =============================================================================

source flow/common.tcl
source flow/rules.tcl
source flow/clock_nets.tcl
source $::env(FLOW_HOOKS)
load_stage 6_cts
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Layers
# -----------------------------------------------------------------------------

# Signals on M2 to M7 with M1 for pin access only, and the clock trunk on
# M6 and M7 apart from the via stacks down to its pins.
set_routing_layers -signal M2-M7 -clock M6-M7
set trunk [trunk_nets]
keep_net_layers [get_nets $trunk] M6-M7
puts "route: [llength $trunk] trunk nets held to M6 and M7"

# The reserved M6 and M7 tracks are obstructions from the grid stage. They
# must still stand, or the router would use the tracks.
set reserved 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} { incr reserved }
}
puts "route: $reserved obstructions hold the reserved M6 and M7 tracks"
if {!$reserved} { error "route: the reserved-track obstructions are missing" }

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# M2 and M3 carry most pin access, so they are derated a little more than
# the upper layers. Larger derates overflowed at the mouth of channel B and
# along the M4 pins of QB2.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4-M7 0.05
foreach {layer value} [setting routing_layer_adjustments {}] { set_global_routing_layer_adjustment $layer $value }
foreach {layer box value} [setting routing_region_adjustments {}] {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $value
}

# Overflow left by the global router counts as a failure of the stage.
proc check_overflow {report} {
    set markers 0
    if {[file exists $report]} {
        set handle [open $report]
        set markers [regexp -all {violation type} [read $handle]]
        close $handle
    }
    puts "route: $markers overflowing gcell edges in $report"
    if {$markers} {
        write_db $::results/7_route_overflow.odb
        error "route: global routing overflows, see $report and 7_route_overflow.odb"
    }
}

file delete -force $reports/congestion.rpt $reports/congestion_repair.rpt
# Timing-driven global routing packed critical nets into the mouth of
# channel B and left a few gcells over capacity, so nets are routed by
# congestion alone and slack is repaired after.
global_route -congestion_iterations 200 -critical_nets_percentage 0 \
    -congestion_report_file $reports/congestion.rpt -verbose
check_overflow $reports/congestion.rpt

estimate_parasitics -global_routing
repair_design
with_vt_swap { repair_timing -setup -setup_margin 0 -skip_pin_swap }
repair_timing -hold -hold_margin 12 {*}[layout_options hold_repair]
apply_padding
detailed_placement
check_placement -verbose

# The repair's new cells are routed with the rest, since an incremental
# route left the new hold buffers overflowing 27 gcells.
global_route -congestion_iterations 200 -critical_nets_percentage 0 \
    -congestion_report_file $reports/congestion_repair.rpt
check_overflow $reports/congestion_repair.rpt

estimate_parasitics -global_routing
set handle [open $reports/global_route_timing.rpt w]
foreach corner {ss ff} {
    puts $handle [format "global route %-3s setup_wns %8.1f  setup_tns %10.1f  hold_wns %8.1f" $corner \
                      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
                      [worst_slack -min -corner $corner]]
}
close $handle

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

check_antennas -report_file $reports/antenna_global.rpt
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed routing"
check_antennas -report_file $reports/antenna.rpt

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

# Fillers only: decap cells placed after routing can break spacing to wires.
filler_placement [filler_cells]
global_connect
check_placement -verbose

save_stage 7_route
if {$violations} { error "route: $violations violations remain" }
