.. ===========================================================================
.. 021-g1066-layout.rst : the 1066 MHz grade's bench, gap and layout
.. ===========================================================================

=======================================================
Run 021: bench, gap and layout of the grade at 0.937 ns
=======================================================

1 Bench
=======

Release 1.4's RTL and bench were run at 0.937 ns before any change. The 12
listed runs passed, but 13 of the random test's seeds 1 to 80 ended on its
40,000-cycle watchdog (10, 11, 15, 17, 21, 27, 38, 47, 55, 59, 67, 68 and
78), in the simulator and in Verilator alike. The grade's bench patch sets
every allowance as the time that it gives at 1.25 ns, and prints the run's
period in the banner (CFU specification, section 17.5).

.. table:: Seeds and runs at 0.937 ns

   =====================================  ================  ================
   Item                                   Before the patch  With the patch
   =====================================  ================  ================
   Random seeds 1 to 80 passing           67                80
   Longest seed, cycles and allowance     over 40,000       48,111 of 53,362
   ``reset_core``, cycles and allowance   52,802 of 60,000  52,802 of 80,043
   Listed runs passing                    12                12
   Summary lines of passing runs          reference         equal
   =====================================  ================  ================

``make g1066-bench`` passes lock, design and bench, with 7.5385 cycles per
command, 8 cycles from an idle doorbell to ARVALID and a reissue gap of 4
cycles. ``make g1066-seeds`` runs seeds 1 to 80 in 22 s. The seed runner
failed as it should on a planted fault (``~source.qclass`` inverted in
fetch: 8 of 8 seeds fail on ``axi_arqos``), a missing source file, no
simulator on the path, an empty seed range, a syntax error and a time-out.

At 1.070 ns, release 1.4's seeds 15 and 67 end on the watchdog. In a
scratch copy with only ``test_random``'s watchdog raised they complete with
every check passing, in 44,419 and 44,326 cycles, and no other seed of 1 to
80 passes 40,000 there (the next is seed 55 at 39,017). The allowance ends
them, not the design.

A probe in a scratch copy of the grade's bench counted every core reset of
``reset_core`` (20 pulses) and ``reset_both`` (19) at 0.937 ns: each is
taken low by the synchronizer at 32 edges, ``core_ready`` stays low for 288
core cycles and the APB side's synchronized level for 27 APB cycles. Resets
of 8 and 2 cycles in that copy fail the bench's own timing assumptions
(the APB reset of ``reset_both`` no longer starts inside the core reset,
and the bench releases before the reset reaches the ports), not the RTL.

2 Gap
=====

``make g1066-gap`` timed release 1.4's routed layout under the grade's
constraints in both modes at SS and FF. The full table is in
``runs/021-gap-table.rst``.

::

    gap_table: func  ss setup  17930 endpoints   294 failing  WNS    -88.4  TNS   -7890.3 ps
    gap_table: func  ss hold   17924 endpoints     0 failing  WNS     25.6  TNS       0.0 ps
    gap_table: func  ff hold   17924 endpoints     0 failing  WNS     12.0  TNS       0.0 ps
    gap_table: shift ff hold    7474 endpoints     0 failing  WNS     12.0  TNS       0.0 ps
    gap_table: port axi_arready    ss setup path   177.7 ps, allowed    89.1, slack   -88.4, depth 8
    gap_table: port ctx_req_valid  ss setup path   316.7 ps, allowed   349.7, slack    33.4, depth 8
    gap_table: port sr_ready       ss setup path   338.7 ps, allowed   388.7, slack    50.1, depth 9

3 Layout
========

Attempt 1 built the grade with release 1.2's settings at 937 ps. It met at
placement (+21.5 ps) but not after the tree (-69.7 ps), and routed at
-54.8 ps with 44 ends failing. 27 of them start at ``axi_arready``: fetch's
issue and slot clock-gate enables (-53.9 ps), the tracker's free list
(-19.9 ps) and the slot pointers. 17 are state loop write data into the
banks (-13.8 ps).

::

    clock core_clk (rise edge)                      937.0
    clock network delay (propagated)                170.5   1107.5
    u_fetch.u_issue_gate.u_gate/CLK (ICGx8DC_ASAP7_75t_L)
    library setup time                              -82.6    984.9
    data arrival time                                       1038.8
    slack (VIOLATED)                                         -53.9

The input delay counts from the mean arrival, 272.8 ps, while the gate,
which fed over 100 registers, was clocked 102 ps before it, and the tree
builder had sized it to ICGx8DC, whose enable setup is 82.6 ps. Trials from
attempt 1's placement, each judged after the tree:

.. table:: Trials after the tree, func SS setup

   ==========================================  ==========  ==========  =============================
   Trial                                       WNS         TNS         Finding
   ==========================================  ==========  ==========  =============================
   Tree builder's gate copies                  -70.5 ps    -1,893 ps   151 copies, none of fetch's
   DC gates barred                             -60.1 ps    -284 ps     plain gates, still high in
                                                                       the tree
   Fetch's gates split by 24 registers         -76.0 ps    -2,945 ps   copies sized to DC gates
   Split, DC gates barred                      -48.2 ps    -2,193 ps   gate 76 ps early, ICGx5
                                                                       setup 51.3 ps
   Split, DC barred, synthesis high effort     +3.5 ps     0 ps        met
   Split, DC barred, synthesis for speed       -13.2 ps    -138 ps     worse
   ==========================================  ==========  ==========  =============================

Synthesis at the default effort had reported the clock out of reach
(FLOW-042, 154 ps by its estimate of the state loop's write data) and built
for what was in reach. At high effort the estimate fell to 124 ps over and
the ``take`` term came out shallower. Attempt 2 is the release flow with
all three changes.

.. table:: Attempt 2, flow's figures

   ==============  ===========  ===========  ===========  ===========
   Stage           SS setup     SS hold      FF setup     FF hold
   ==============  ===========  ===========  ===========  ===========
   Placement       +42.2 ps     -10.2 ps     +138.8 ps    -28.1 ps
   Tree            +3.5 ps      +25.0 ps     +108.3 ps    +12.0 ps
   Global route    +2.6 ps      +23.1 ps     +107.3 ps    +5.3 ps
   Routed          +24.1 ps     -19.3 ps     +129.0 ps    -18.5 ps
   ECO             +24.1 ps     +28.9 ps     +129.0 ps    +11.8 ps
   Spare stage     +23.6 ps     +28.9 ps     +129.0 ps    +10.7 ps
   ==============  ===========  ===========  ===========  ===========

The layout routed without violations. The three gates became 24 gates, of
8 copies each, holding 128, 107 and 107 registers. The spare stage planned
44 groups on 12 x 8 tiles of 20 um (44 tiles with 50 um2 of cells or
more), added 572 spare cells and 44 tie cells, moved and resized no start
cell, and joined 44 ungated clock leaves, each keeping its wire. It routed
with no overflow and no violation.

``signoff run --only slack,electrical`` on the spare stage's layout gave
setup +24.4 ps and hold +8.3 ps. The hand-off SDC check failed at first on
the period: the timer keeps times as single floats, and wrote 937 ps as
937.0001, so the read-back's waveform edge differed by 0.0001 ps. The
compare now takes numbers within 0.001 ps as equal, and still fails on
each of its spoiled cases.

The project's equivalence check first ended undecided on the final
netlist: the solver found no partner for the 21 copies of fetch's clock
gates, so the registers behind them stayed unpaired (INCONCLUSIVE after
about 13 minutes, also with cloned gates allowed or the gates read as
enables). The check now merges each copy back into its gate before the
solver reads the netlist, once the copy's clock, enable and test enable
trace through buffers to the gate's own nets, and the netlist is then
EQUIVALENT to the grade's RTL in 31 s. The merge fails on a copy whose
enable was moved to the scan enable net (``u_gate_copy1/ENA reaches net66,
not \u_fetch._0592_``) and on a netlist without copies (release 1.4's).
Sign-off's ``equiv`` and ``rtl`` passed on the netlist as laid out.

4 Not checked
=============

The shorter resets and the
seed sweep at 1.070 ns were run in scratch copies that are not committed.
