.. ===========================================================================
.. 025-r17-layout.rst : release 1.7's mends, tests, layout and Vt stage
.. ===========================================================================

====================================================
Run 025: release 1.7, three RTL faults mended anew
====================================================

1 Faults and mends
==================

Three faults of release 1.6's RTL were mended in ``eco/r17/rtl.patch``.

- Burst credit. Fetch registered ``burst_space`` from the slot flags of the
  cycle before, and queue state counted the burst delivered in the cycle
  before as well as this cycle's. A burst that went straight to AR held
  that credit for a cycle, so every second pick over banks waited one more
  cycle: 2.498 cycles a burst. Fetch now gives the free slots from the slot
  flags and queue state no longer counts the burst of the cycle before.
- Fixed order. Staging took the lowest-numbered candidate entry for its
  next staged read, as for releases and read-error reports, and fetch
  allocates the lowest free entry, so under load the refilled low entries
  kept a high entry's command waiting. All three choices now rotate from
  the entry chosen last.
- Answer reset. The register file cleared ``cross_rdata`` and set
  ``cross_error`` at a core reset in the cycle that dropped
  ``cross_ack``, while the APB side could be sampling them on its
  synchronized acknowledge. They now have no reset.

The testbench patch (``eco/r17/tb.patch``) adds a check of each rule, and
``eco/r17/check.patch`` the assertion ``answer_held`` in the APB slave,
because sign-off's bench does not reach inside the design.

The first rotating pick moved its pointer to a read that parse's stall
then dropped, so the dropped command waited a whole rotation. The new
release-order check failed ``random`` seed 1 at 50 commands ahead (limit
41), ``config`` at 168, and 23 of seeds 1 to 80. The pointer now goes to
the dropped entry, which is chosen first again, and every run passes.

.. table:: Bench figures, release 1.7 and release 1.6's RTL with the tests

   ============================  ==========================  ==========================
   Figure                        Release 1.7                 Release 1.6's RTL
   ============================  ==========================  ==========================
   AR spacing over banks         2.000 cycles                2.498 cycles
   AR spacing in one bank        3.000 cycles                3.000 cycles
   Most commands ahead of a      36 (``config``), 22         1,886 (``config``), 1,117
   free one (limit 41)           (``wz_reject``), 17         (``random``)
                                 (``random``)
   Delete under load             1,279 cycles, 119 commands  5,885 cycles, 573 commands
                                 (limit 239)                 (limit 567)
   Reads cut by a core reset     44 answered, 40 error;      ``answer_held`` fails
                                 assertion holds
   Random seeds 1 to 80          80 pass                     .
   ============================  ==========================  ==========================

The release 1.6 column comes from scratch copies of release 1.6's RTL with
the check patch and the testbench patch; they are not committed. Sign-off's
``faults`` check repeats the point on the committed tree: each of
``tests/faults/r17_*.patch`` fails its run (``arbitration`` at 2.498
cycles, ``config`` at 52 commands ahead, ``reset_core`` on
``answer_held``), 3 of 3 in 486 s. Coverage 99.7% of lines and 98.2% of
branches, mutants 29 of 30 and 19 of 20, the survivors 25 (fetch's idle
flag) and 95 (an age row), as before.

2 Layout
========

.. table:: Layout attempts, func SS setup, flow's figures

   =========================================  ==========  ==========  ============================
   Attempt                                    After tree  After ECO   Result
   =========================================  ==========  ==========  ============================
   1. Release 1.5's settings, first mends     +21.7 ps    +3.5 ps     hold repair put 31 ps on
                                                                      ``u_ctx.next_tag[0]``;
                                                                      +11.1 ps on sign-off's
                                                                      extraction, under the Vt
                                                                      stage's 15 ps
   2. Hold repair with 20 ps setup margin     +21.7 ps    +30.0 ps    +35.2 ps on sign-off's
                                                                      extraction; superseded by
                                                                      the dropped-read fix
   3. Dropped-read fix                        -26.8 ps    -12.7 ps    ``axi_arready`` to fetch's
                                                                      gate enables; repair found
                                                                      nothing more
   4. Gates timed early in placement          -27.5 ps    .           placement +30.1 ps; the
                                                                      enable net to the copies
                                                                      exists only after the split
   5. Fetch's gates behind a buffer, SLVT     +0.1 ps     +10.2 ps    chosen
   =========================================  ==========  ==========  ============================

In attempt 3 the gate ``u_fetch.g_slot[0].u_slot_gate.u_gate`` was clocked
at 209.4 ps against the mean arrival of 285.7 ps from which the
``axi_arready`` budget counts, its enable passed eight cells after the
port (155.6 ps) and its ICGx5 needed 51.4 ps of setup::

    285.69  clock network delay (propagated)
    625.00  input external delay
    ...
     23.46  load_slew4930/Y (BUFx6f_ASAP7_75t_SL)
   1067.75  data arrival time
    209.44  clock network delay (propagated)     (capture, at the gate)
    -51.35  library setup time
    -12.67  slack (VIOLATED)

Attempt 5 clocks each of fetch's 24 gates behind a BUFx4 and gives it the
SLVT ICG of its size (cts.tcl's clock_gate_delay). The spare stage then
stopped on a congestion report that attempt 4 had left in its folder: the
router writes the file only when edges overflow. spare_eco.tcl now deletes
it first, and the stage routed with no overflow and no violation.

3 Vt stage
==========

The start, timed on sign-off's extraction, had 25 ends under the 15 ps
guard, all from ``axi_arready`` to fetch's free list (worst +10.20 ps at
``u_fetch.free_q[31]``). The stage's scripts assumed none, as in release
1.5, and stopped at the count. They now hold each end to the guard or to
its start where that was lower, as section 18.4 of the specification
states. A first version judged a swap only on its own cell's paths, and
the checks after pass 1 found ``u_stage.issued_q[10][0]`` at 11.11 ps,
moved by swapped loads on its nets; then pass 2 stopped on
``u_stage.pick_last_q[0]`` (16.12 to 14.22 ps) with no swapped cell, load
or leaf neighbour on its worst path. Each swap is now taken back as soon
as any end misses.

The fanout rule of the stage came after the first full sign-off of the
final layout: its ``electrical`` check failed on six SE pins of fetch's
slot gate copies at SS in both modes (320.4 to 323.3 ps against 320 ps),
on the scan enable net of ``rebuffer198`` (INVx2, 34 loads), which pass 2
had taken to RVT and where the stage's timer read 71 ps. OpenSTA on
sign-off's parasitics read 323 ps with the RVT inverter and 271 ps with the
LVT one. Release 1.7's stage now keeps every cell that drives 16 loads or
more, and OpenSTA finds no slew over its limit on the final layout.

.. table:: Passes of release 1.7's stage, stage's timer on sign-off's parasitics

   ===========  ===============  ==================  =========  =========  ==========
   Pass         Cells swapped    Taken back          SS setup   FF hold    SS leakage
   ===========  ===============  ==================  =========  =========  ==========
   Start        .                .                   +10.20 ps  +10.79 ps  1.0601 mW
   0 ports      4 to RVT         none                +10.20 ps  +10.92 ps  1.0601 mW
   1 SLVT       8,858 to LVT     1,637 for setup     +10.82 ps  +10.92 ps  0.6502 mW
   2 RVT        32,924 to RVT    7,367 for setup,    +11.38 ps  +11.47 ps  0.3335 mW
                                 467 not tried
   ===========  ===============  ==================  =========  =========  ==========

Fillers took their neighbours' flavour in 27,520 runs (175,096 fillers).


4 Sign-off
==========

``make r17-signoff`` on the working build, at commit ``2208324`` with the
views of the final layout committed, gave 31 checks passed, antenna and
levels not applicable, and ``record`` failing for want of release 1.7's
rows, which the release run writes::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  faults       3 of 3 items passed, 348 s
    SIGNOFF FAIL cfu_r17 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

.. table:: Sign-off figures of release 1.7's working build

   =================================  ==============================
   Figure                             Value
   =================================  ==============================
   Setup, func, SS, TT, FF            +11.0, +83.4, +120.0 ps
   Hold, func, SS, TT, FF             +31.2, +18.5, +11.5 ps
   Shift setup, SS, TT, FF            +5.21, +5.43, +5.56 ns
   Clock mean arrival, SS             266.96 ps (sign-off), 265.9 ps
                                      (clock report)
   Clock skew, sign-off and report    45.4 ps; 51.0 ps SS, 35.1 ps FF
   Power, TT, workload                63.16 mW (macros 52.93 mW)
   Static drop                        1.68% (11.7 mV)
   Leakage, TT and SS, cells          0.0416, 0.3336 mW
   Cells synthesized, placed          38,913, 44,931
   Mutants, coverage                  29 of 30, 19 of 20; 99.7%, 98.2%
   =================================  ==============================

The own scripts passed: rule report (trunk 97.99% of 1,766.2 um on M6 and
M7, padding 0 of 21,383, reserved tracks free), clock report, Vt mix
(2,116 SLVT, 4.71%), utilization (52.31% and 53.84%), hold buffers
(2,569), spare map, master compare (no kept cell changed; Vt regions under
3 sites 359 at the start and 451 at the end), scan shift of all eight
chains and the four-state reset, leakage against the targets, the mask
list (SLVT and LVT only, M1 texts label-only) and the release checksums.
The project's equivalence check first stopped before its solver: repair
had split the inverter before the enable of fetch's slot-1 gate, so
``u_gate_copy5/ENA`` reached a second inverter of the same input. The
merge of gate copies now follows inverters too, and the check gives
EQUIVALENT; with that copy's enable taken from the inverters' input it
stops and names the pin. CI passed its 13 steps in 922 s on a clean clone
of ``cdd1dbf``.

5 Not checked
=============

The release 1.6 column of section 1 rests on scratch copies that are not
committed. A 16-entry tracker build was neither synthesized nor simulated.
Attempt 4 of section 2 was not carried past the tree. The stage's timer and
sign-off's differ on slews of long nets, and only the nets of 16 loads or
more are kept from the swap for that reason.
