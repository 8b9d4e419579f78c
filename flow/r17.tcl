# =============================================================================
# r17.tcl : layout settings of release 1.7
# =============================================================================

source flow/g1066.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The tree clocks fetch's issue and slot gates and their copies about 70 ps
# before the mean arrival from which the axi_arready budget counts, because
# each gate must lead its own registers, and their enables, 8 cells and the
# enable net to the copies behind the port, then missed by 27 ps after the
# tree and 12.7 ps after routing. Each gate is clocked behind a buffer of
# its own, about 17 ps later at SS, and takes the SLVT version of its size,
# whose enable setup is about 8 ps less at SS. Their 327 registers launch
# the AR outputs with over 80 ps in hand and capture with over 240 ps.
set flow_settings(clock_gate_delay) {
    u_fetch.u_issue_gate.u_gate*        BUFx4_ASAP7_75t_L
    u_fetch.g_slot*.u_slot_gate.u_gate* BUFx4_ASAP7_75t_L
}

# -----------------------------------------------------------------------------
# ECO
# -----------------------------------------------------------------------------

# The last hold repair padded context's tag allocator, whose end next_tag[0]
# also closes a 24-gate path clocked 40 ps late at launch and early at
# capture, and took setup at SS from +30.0 to +3.5 ps. The repair now keeps
# every path it touches 20 ps clear of a setup miss, above the Vt stage's
# 15 ps guard.
set flow_settings(hold_setup_margin) 20

