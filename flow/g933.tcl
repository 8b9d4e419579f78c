# =============================================================================
# g933.tcl : layout settings of the 933 MHz grade
# =============================================================================

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# At 1.070 ns, placement drew fetch's AXI address logic into the top of
# channel C, and its address registers to both sides of SG1, so that about
# 30 nets ran along the top row of gcells over SG1 to the AXI address pins
# at its northeast corner, and that row overflowed. Kept in the slot's upper
# half, fetch drew the queue state's burst addresses over SG1 instead. Fetch
# (213 um2 of cells) is kept in the slot between SG1 and NS below the north
# band's top, where release 1.0 placed most of it: its inputs come from
# below the north band, and only its address outputs run up the slot to
# their pins. The placer leaves a region's boxes to its own cells.
set flow_settings(placement_regions) {fetch u_fetch.* {{153.60 30.00 163.50 120.00}}}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# Over a macro only M6 runs horizontally, and it carries no pin access
# there, so its derate is dropped.
set flow_settings(routing_layer_adjustments) {M6 0.0}

# -----------------------------------------------------------------------------
# ECO and final reports
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival when the constraints are
# read. Read before extraction, they put the reference of axi_rid[3] 9.5 ps
# early, so the ECO's hold repair left it at -0.2 ps at sign-off while the
# flow read +13.3 ps. The constraints are read again on the extracted wires.
set flow_settings(constraints_after_extraction) 1
