# =============================================================================
# g933.tcl : layout settings of the 933 MHz grade
# =============================================================================

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# At 1.070 ns, placement draws fetch's burst slots and AXI address registers
# into channel C, so about 60 address nets cross SG1 to their pins east of
# it. Over the macro only M6 runs horizontally, and two edges at SG1's east
# side went one track over M6's derated capacity with free tracks left. M6
# carries no pin access over a macro, so its derate is dropped.
set flow_settings(routing_layer_adjustments) {M6 0.0}
