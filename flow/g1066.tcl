# =============================================================================
# g1066.tcl : layout settings of the 1066 MHz grade
# =============================================================================

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# At 0.937 ns the default effort left the AXI4 ready input five gates deep
# in front of fetch's clock gates, and the SRAM write data path 154 ps over
# the clock by the synthesis estimate.
set flow_settings(synthesis_effort) high

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Fetch is kept in the slot between SG1 and NS below the north band's top,
# as in release 1.2, so that only its address outputs run up the slot to
# their pins.
set flow_settings(placement_regions) {fetch u_fetch.* {{153.60 30.00 163.50 120.00}}}

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# axi_arready reaches the enables of fetch's issue and slot clock gates in
# the cycle that it arrives, 625 ps after the mean clock edge. Each gate
# drove over 100 registers, so the tree clocked it 102 ps before that edge,
# and the tree builder sized it to a DC gate, whose enable setup is 75 to
# 85 ps at SS against about 45 ps for the plain gates. Each gate gets one
# copy for every 24 of its registers, which the tree clocks at its last
# level, and the DC gates are barred.
set flow_settings(clock_gate_split) {
    u_fetch.u_issue_gate.u_gate          24
    u_fetch.g_slot[0].u_slot_gate.u_gate 24
    u_fetch.g_slot[1].u_slot_gate.u_gate 24
}
set flow_settings(clock_gate_dont_use) {ICGx*DC_ASAP7_75t_L}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Over a macro only M6 runs horizontally, and it carries no pin access
# there, so its derate is dropped.
set flow_settings(routing_layer_adjustments) {M6 0.0}

# -----------------------------------------------------------------------------
# ECO and final reports
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, so the constraints are
# read again on the extracted wires before the last repair.
set flow_settings(constraints_after_extraction) 1

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Release 1.3's rules: a 20 um tile holding 50 um2 or more of cells gets a
# group, and no spare cell goes into a gcell whose fullest layer uses 90% of
# its tracks in the grade's global route.
set flow_settings(spare_tile_um)       20
set flow_settings(spare_tile_cell_um2) 50.0
set flow_settings(spare_hot_usage)     0.9
