# =============================================================================
# r17.tcl : layout settings of release 1.7
# =============================================================================

source flow/g1066.tcl

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# The last hold repair padded context's tag allocator, whose end next_tag[0]
# also closes a 24-gate path clocked 40 ps late at launch and early at
# capture, and took setup at SS from +30.0 to +3.5 ps. The repair now keeps
# every path it touches 20 ps clear of a setup miss, above the Vt stage's
# 15 ps guard.
set flow_settings(hold_setup_margin) 20
