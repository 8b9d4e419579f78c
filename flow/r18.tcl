# =============================================================================
# r18.tcl : layout settings of release 1.8
# =============================================================================

source flow/r17.tcl

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# With release 1.7's settings alone the new layout left ten ends from
# axi_arready in fetch up to 10.3 ps short after its ECO, where sizing and
# buffering found nothing more: the two slot gates and their copies, and
# the slot flags, write pointer and free list, which capture the ready in
# its cycle about 15 ps before the mean arrival from which its budget
# counts. Those registers launch with over 110 ps of setup and hold at FF
# with over 36 ps, and the slot gates' registers launch the AR outputs with
# over 80 ps. Each slot gate gets a second buffer, and the registers one
# buffer per clock net, each about 17 ps at SS.
set flow_settings(clock_gate_delay) {
    u_fetch.u_issue_gate.u_gate*        BUFx4_ASAP7_75t_L
    u_fetch.g_slot*.u_slot_gate.u_gate* BUFx4_ASAP7_75t_L
    u_fetch.g_slot*.u_slot_gate.u_gate* BUFx4_ASAP7_75t_L
}
set flow_settings(register_clock_delay) {
    u_fetch.slot_used_q*      BUFx4_ASAP7_75t_L
    u_fetch.slot_discard_q*   BUFx4_ASAP7_75t_L
    u_fetch.write_pointer_q*  BUFx4_ASAP7_75t_L
    u_fetch.free_q*           BUFx4_ASAP7_75t_L
}
