# =============================================================================
# spare.tcl : layout settings of the spare-cell ECO
# =============================================================================

source flow/g933.tcl

# -----------------------------------------------------------------------------
# Spare-cell plan
# -----------------------------------------------------------------------------

# A 20 um tile holding 50 um2 or more of release 1.2's cells gets a group.
set flow_settings(spare_tile_um)       20
set flow_settings(spare_tile_cell_um2) 50.0

# Gcells whose fullest layer uses 90% or more of its tracks in release 1.2's
# global route take no spare cell.
set flow_settings(spare_hot_usage)     0.9
