# =============================================================================
# place.tcl : global and detailed placement with timing repair
# =============================================================================

source flow/common.tcl
source flow/rules.tcl
source flow/scan_stitch.tcl
load_stage 4_pdn
read_flow_constraints
check_macros

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# A build's settings may keep groups of cells inside a list of boxes, in um.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {name pattern boxes} [setting placement_regions {}] {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    foreach box $boxes { odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }] }
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { $group addInst $inst; incr members }
    }
    if {!$members} { error "place: region $name: $pattern matches no cell" }
    puts "place: region $name holds $members cells"
}

apply_padding
global_placement -timing_driven -density 0.68 -pad_left 1 -pad_right 1

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

stitch_scan_chains
global_connect
check_constraints stitched_constraints

# -----------------------------------------------------------------------------
# Repair and legalization
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
apply_padding
detailed_placement

estimate_parasitics -placement
with_vt_swap { repair_timing -setup -setup_margin 0 -max_utilization 75 }
apply_padding
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------

global_connect
check_supplies
estimate_parasitics -placement
check_constraints placed_constraints
report_worst_slack -max > $reports/placed_wns.rpt
report_tns > $reports/placed_tns.rpt

save_stage 5_place
