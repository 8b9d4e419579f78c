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
