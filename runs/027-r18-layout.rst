.. ===========================================================================
.. 027-r18-layout.rst : release 1.8's pick rate mend, test, layout and Vt stage
.. ===========================================================================

=====================================================
Run 027: release 1.8, pick rate over emptied queues
=====================================================

1 Fault and mend
================

Sixty-four urgent queues with one command each, rung in number order so
that successive picks fall in successive banks, issued AR 2, 2, 3, 2, 2, 2,
4, 2, 4, 3, 4, 2, 4, 3, 4, ... cycles apart on release 1.7 (3.065 cycles a
burst over the first 32, 3.25 in steady state), and 4 cycles apart with all
64 queues in one bank. Every pick emptied its queue, so each removal
rewrote the link of the same ``cur``. Each took an entry of the four-entry
edit table and a link RMW of its own, and those RMWs went one at a time
through ``cur``'s bank (the queue interlock allows one every three cycles),
ranked ahead of picks in that bank. Picks waited for room in the table and
for the bank.

``eco/r18/rtl.patch`` changes two rules.

- Merge (arbiter). An edit whose target has an entry whose link write has
  not started, and does not start in this cycle, replaces that entry's
  link and takes no entry. A write takes its value when it starts, so the
  entry starting in the cycle is passed over. The assertion
  ``one_waiting_edit`` holds each queue to one waiting entry.
- Priority (queue state). A link write starts only in a cycle without a
  pick start, and not on the bank of the pick in cycle 1, so its write at
  the end of its cycle 2 never falls on the edge where the next pick of
  that bank could start. A pick no longer waits for a link write.

The merge alone still leaves link writes ahead of bank-3 picks, and the
priority alone lets the table fill with writes to ``cur``; each was tried
as a fault (below). Inserts and the delete walk were checked for the same
limit: successive inserts target successive newcomers, so they never wait
on one word, and a delete makes one edit. A probe with 32 inserting
doorbells during a pick stream (not committed) gave 2-cycle gaps for the
first 22 bursts on both releases, then a few gaps of 3 and 4 while the
table held writes to different queues; the specification states that case
(section 2.3).

.. table:: AR spacing over the first 32 bursts, bench ``arbitration``

   ===============================  =============  ==================================
   Case                             Release 1.8    Release 1.7
   ===============================  =============  ==================================
   Queues 0 to 63, bursts of 1      every gap 2    2 2 3 2 2 2 4 2 4 3 4 2 4 3 4 ...
   Queues 0 to 63, bursts of 4      every gap 2    the same
   Queues 322 to 574 step 4 (bank   every gap 3    every gap 4
   2), bursts of 1
   ===============================  =============  ==================================

The test is ``arbitration_empty_rate`` in ``eco/r18/tb.patch``, written
from the requirement, not from the RTL. It also requires the first 32
picks to follow ring order, and the ``arbitration`` watchdog rises from
100,000 to 150,000 cycles for the 128 queues it creates. Sign-off's
``faults`` check plants ``tests/faults/r18_link_first.patch`` (gaps 2 2 3
2 2 2 4 ... and 4 in one bank) and ``r18_unmerged_edits.patch``
(``one_waiting_edit`` fails, and the gaps grow to 6 in one bank).

The state-loop model takes both rules (models document, section 5.3,
decision 11). With them the full model took 377 s, over its five
minutes, and a doorbell now arrives only for a valid queue. It passes with
4,393,843 states in 244 s, and its new fault 6, a merge into a started
write, is caught.

The bench passes its twelve runs, and seeds 1 to 80 of the random test, on
release 1.8. In the clean bench of sign-off's ``faults`` check, its
release-order check finds at most 35 commands of other queues ahead of a
free one (``config``), 22 (``wz_reject``) and 17 (``random``), against a
limit of 41 (CFU specification, section 19.3). Coverage 99.7% of lines and
98.3% of branches, mutants 29 of 30 and 19 of 20, the survivors 25
(fetch's idle flag) and 95 (an age row), as before.

2 Layout
========

.. table:: Layout attempts, func SS setup, flow's figures

   ==========================================  ==========  ==========  ============================
   Attempt                                     After tree  After ECO   Result
   ==========================================  ==========  ==========  ============================
   1. Release 1.7's settings                   -28.1 ps    -9.7 ps     ten ends from
                                                                       ``axi_arready`` in fetch;
                                                                       repair found nothing more
   2. Tree allowed 20 ps of skew on purpose    -28.1 ps    .           the tree builder found
                                                                       nothing to gain (CTS-0911);
                                                                       same tree
   3. ECO repair prices 1% of period at 10%    .           -10.3 ps    every further step taken
      of area                                                          back
   4. Fetch's late-ready registers and slot    -15.4 ps    +10.3 ps    chosen (routed +13.1 ps)
      gates clocked about 17 ps later
   ==========================================  ==========  ==========  ============================

Attempt 1's worst end was ``u_fetch.slot_discard_q[0]``, captured 57 ps
before the mean arrival from which the budget counts (the sign of a tree
that clocks fetch early, as for release 1.7), with 200 ps of logic after
the port::

    290.35  clock network delay (propagated)
    625.00  input external delay
     38.12  port_buffer4990/Y (BUFx4_ASAP7_75t_L)
    ...
     11.95  u_fetch._1904_/Y (INVx1_ASAP7_75t_SL)
   1117.88  data arrival time
    233.72  clock network delay (propagated)     (capture)
     -9.65  slack (VIOLATED)

The same ends met at +10 ps on release 1.7's layout with a shorter data
path (1,099.8 ps at ``u_fetch.free_q[31]``), so the miss is the layout's
and not the RTL's. The registers that capture the ready (slot flags, write
pointer, free list, 37 in all) launched with over 110 ps of setup and held
over 36 ps at FF, so attempt 4 clocks them behind one ``BUFx4`` for each
clock net (``register_clock_delay``, a new setting of cts.tcl) and gives
each slot gate a second ``BUFx4``. Attempts 2 and 3 are not in the flow.

.. table:: Layout of release 1.8, flow's figures

   ==============  ===========  ===========  ===========  ===========
   Stage           SS setup     SS hold      FF setup     FF hold
   ==============  ===========  ===========  ===========  ===========
   Placement       +34.6 ps     .            .            .
   Tree            -15.4 ps     +24.8 ps     +97.4 ps     +12.0 ps
   Global route    -5.9 ps      +21.3 ps     +99.7 ps     +7.1 ps
   Routed          +13.1 ps     -15.1 ps     +119.6 ps    -15.2 ps
   ECO             +10.3 ps     +26.6 ps     +117.7 ps    +10.5 ps
   Spare stage     +8.4 ps      +26.6 ps     +117.5 ps    +9.8 ps
   ==============  ===========  ===========  ===========  ===========

3 Vt stage
==========

The stage first stopped after pass 1: its checks read
``u_fetch.u_issue_gate.u_gate_copy2/ENA`` at 10.07 ps against its start of
10.70 ps, while the pass's own session still read 10.70 ps. Neither the
path nor the mean arrival had moved (arrival at the port +0.63 ps, mean
272.10 to 272.09 ps): the check's fresh read of the constraints had chosen
another register nearest the mean for the port budgets. Judging the shift
against the mean in the check then let pass 1 through, and pass 2 stopped
on ``axi_arid[1]`` at 12.37 ps, where another choice had cut the
reconvergence credit of the output by 12.5 ps (required time 549.4 to
536.9 ps) and the pass, counting from its own register, had spent that
slack. The start's session now writes the register it chose, per mode and
corner, and every pass and check counts from it; ``port_budget`` takes a
register named by the flow step and chooses its own otherwise, as in
sign-off. Every pass and check then passed.

.. table:: Passes of release 1.8's stage, stage's timer on sign-off's parasitics

   ===========  ===============  ==================  =========  =========  ==========
   Pass         Cells swapped    Taken back          SS setup   FF hold    SS leakage
   ===========  ===============  ==================  =========  =========  ==========
   Start        .                .                   +10.70 ps  +8.78 ps   0.9775 mW
   0 ports      48 to RVT        none                +10.70 ps  +8.78 ps   0.9770 mW
   1 SLVT       7,549 to LVT     1,928 for setup     +10.70 ps  +8.78 ps   0.6575 mW
   2 RVT        33,399 to RVT    7,546 for setup,    +10.90 ps  +11.09 ps  0.3371 mW
                                 286 not tried
   ===========  ===============  ==================  =========  =========  ==========

Fillers took their neighbours' flavour in 26,309 runs (173,815 fillers).

4 Sign-off
==========

``make r18-signoff`` on the working build, at commit ``d645229`` with the
views of the final layout then copied (committed in ``d04a7e2``), gave 31
checks passed, antenna and levels not applicable, and ``record`` failing
for want of release 1.8's rows, which a release run writes::

    PASS  gatesim      24 of 24 items passed, 1740 s
    PASS  slack        36 of 36 items passed, 789 s
    PASS  faults       5 of 5 items passed, 460 s
    SIGNOFF FAIL cfu_r18 (not signed off): 31 passed; failed: record; not applicable: antenna, levels

.. table:: Sign-off figures of release 1.8's working build

   =================================  ==============================
   Figure                             Value
   =================================  ==============================
   Setup, func, SS, TT, FF            +9.7, +80.0, +118.1 ps
   Hold, func, SS, TT, FF             +33.2, +20.0, +11.1 ps
   Shift setup, SS, TT, FF            +5.11, +5.37, +5.52 ns
   Clock mean arrival, SS             271.85 ps (sign-off), 269.5 ps
                                      (clock report)
   Clock skew, sign-off and report    71.7 ps; 72.3 ps SS, 47.2 ps FF
   Latest clock arrival               343.2 ps SS, 210.7 ps FF
   Power, TT, workload                63.20 mW (macros 52.93 mW)
   Static drop                        1.68% (11.7 mV)
   Leakage, TT and SS, cells          0.0423, 0.3375 mW
   Cells synthesized, placed          38,965, 45,899
   Mutants, coverage                  29 of 30, 19 of 20; 99.7%, 98.3%
   =================================  ==============================

The five worst setup ends at SS are reached from ``axi_arready``: the
enables of the issue gate's copy 2 (+9.7 ps) and gate (+13.3 ps), of slot
1's copies 2 and 7 (+13.7, +14.5 ps) and the read pointer (+14.6 ps). The
own scripts passed: rule report (trunk 98.02% of 1,866.9 um on M6 and M7,
padding 0 of 21,140, reserved tracks free), clock report, Vt mix (2,348
SLVT, 5.12%), utilization (52.37% and 54.01%), hold buffers (3,219), spare
map (47 groups), master compare (no kept cell changed; Vt regions under 3
sites 270 at the start and 444 at the end), the equivalence check
(EQUIVALENT), scan shift of all eight chains and the four-state reset,
leakage against the targets, the mask list (SLVT and LVT only, M1 texts
label-only) and the release checksums. CI passed its 13 steps in 960 s on
a clean clone of ``d645229``.

5 Not checked
=============

A 16-entry tracker build was neither synthesized nor simulated. The probe
of inserting doorbells is not a committed test. ``signoff run --release``
was not run on the working build.
