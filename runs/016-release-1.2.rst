.. ===========================================================================
.. 016-release-1.2.rst : release 1.2, sign-off of all three releases
.. ===========================================================================

======================
Run 016: release 1.2
======================

1 Result
========

Release 1.2 is commit ``d4c60e0``. ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=4`` ran on a clean clone of commit ``2ac2d97`` with an empty
environment but for the tool paths (53 minutes 11 seconds, exit 0). It
built release 1.1's patched sources and release 1.0's floorplan, then
release 1.0's layout and release 1.1's ECO beside release 1.2's layout
(two jobs of 8 threads), then ran the three sign-offs side by side with 4
jobs each, with the views, the own scripts and, for release 1.2, the
leakage script. The clone was then moved to ``d4c60e0``, whose only change
is the record of the figures in ``runs/signoff.csv``, and
``make check-releases`` and
``signoff run signoff/cfu_g933.toml --release -j 8`` ran there
(17 minutes). Commit ``79bd3dc`` then added release 1.2's SDCs and the
checksums of its final DEF, netlist and SPEFs, taken from this build, and
``make g933-check-release`` passed on the same clone.

From ``make signoff``::

    nswp: release 1.0 rebuilt, final DEF 3b154f326d5a5c7e... as released
    SIGNOFF PASS cfu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS cfu_nswp: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cfu_g933: 30 passed; not applicable: antenna, levels, faults, record

From ``make check-releases``::

    check-releases: release 1.0's final DEF as released; release 1.1's synthesized netlist and final DEF as run 012 built them

From ``--release``::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cfu_g933: 31 passed; not applicable: antenna, levels, faults

A first attempt of the same ``make signoff``, on a clean clone of
``7de9c5f``, built all three layouts and passed releases 1.0 and 1.1 (54
minutes), but release 1.2's ``power`` and ``ir`` checks stopped with an
error: the configuration named the workload run ``test=workload``, while
the grade's design file names its runs with their period
(``test=workload,period_ns=1.07``). Commit ``2ac2d97`` names the run so,
and changes nothing else. An attempt before it, on ``4f452fa``, stopped at
once in make, since the rule of the layouts named release 1.1's folder
before the include that sets it (fixed in ``7de9c5f``).

2 Release 1.2 figures
=====================

.. table:: Sign-off timing of release 1.2 in ps, Run 016

   ======  ==========  ==========  ===========  ==========
   Corner  func setup  func hold   shift setup  shift hold
   ======  ==========  ==========  ===========  ==========
   SS      +44.0       +29.5       +5,315.2     +29.5
   TT      +150.4      +18.9       +5,495.9     +18.9
   FF      +209.1      +10.3       +5,597.5     +10.3
   ======  ==========  ==========  ===========  ==========

The worst setup path at every corner runs from ``axi_arready`` to the
enable of fetch's issue clock gate (``u_fetch.u_issue_gate.u_gate/ENA``).
The worst hold path at FF is ``u_stage.hold_q[225]`` to
``u_stage.command_q[262]``. Output setup is +168.5 ps at SS
(``axi_rready``), against +277.1 ps in release 1.1, and output hold
+35.9 ps at FF (``sr_offset[4]``), against +33.7 ps.

.. table:: Own scripts and sign-off figures of release 1.2, Run 016

   ==========================  ==================================================================
   Item                        Result
   ==========================  ==================================================================
   Rule report                 98.22% of 1,521.9 um of trunk wire on M6 and M7, 0 of 20,249
                               padded cells without their free site, 0 shapes on 607 reserved
                               M6 and 911 reserved M7 tracks
   Clock report                ``core_clk`` latest 299.9 ps at SS and 182.6 ps at FF, skew with
                               the macros 28.7 ps and 20.5 ps, macro leads 6.7 to 13.6 ps at SS
                               and 3.9 to 8.3 ps at FF; ``apb_clk`` latest 98.9 ps and 59.7 ps
   Mean arrival (sign-off)     ``core_clk`` 263.6 ps at SS, 196.8 ps at TT, 159.2 ps at FF
                               (release 1.0: 259.3, 195.9, 160.2); port registers within
                               11.4 ps of it at SS
   Vt count                    3.06% SLVT, 1,333 of 43,558 cells; no RVT
   Utilization                 52.21% at the start (38,730 cells), 53.73% final, padding
                               excluded
   Hold-buffer count           2,462: 1,445 on data inputs, 392 on scan inputs, 380 in logic,
                               232 at macro inputs, 13 mixed
   Equivalence check           final netlist EQUIVALENT to the patched RTL, scan held off
   Scan shift                  8 chains (7 of 1,146 and 1 of 90 flops, none inverting) pass,
                               also with ``apb_clk`` 2.5 ns late
   Reset simulation            no control output unknown after reset, on the patched RTL and on
                               the final netlist
   Leakage script              standard cells 0.0639 mW at TT and 0.587 mW at SS; 1.22 and
                               1.75 mW with the macros' typical view
   Power (sign-off)            55.75 mW at TT on the workload at 1.07 ns: macros 46.76, clock
                               network 2.87, leakage 1.23
   Drop (sign-off)             VDD 1.442% (10.09 mV) at SG0, VSS 1.405% (9.84 mV) at CX1
   Views                       abstract with 909 signal pins and all 607 M6 and 911 M7 reserved
                               tracks free, its 911 PIN entries equal to those of release 1.0's
                               and 1.1's committed abstracts (compared once by hand); 120 model
                               arcs a corner within bounds, largest difference +15.8 ps at SS
                               and +8.5 ps at FF
   Size                        38,721 synthesized cells by sign-off's count, 38,473 logic cells,
                               8,112 registers; 0 DRC, 0 router markers, LVS clean
   ==========================  ==================================================================

Release 1.1's leakage on its final layout of this run, by the same script,
is 0.0526 mW at TT and 0.516 mW at SS in the standard cells (1.21 and
1.68 mW with the macros), run by hand on the clone's build.

3 Reproduction
==============

Release 1.2's final DEF (SHA-256 ``35fb2dfc0d24e884...``), netlist, SPEFs,
SDCs, abstract and Liberty models of this run equal those of the first
attempt on ``7de9c5f``, and its flow timing equals run 015's, attempt 9
(SS setup +44.7 ps and FF hold +12.0 ps at the ECO). The layout pictures
drawn from this run equal the committed ones byte for byte. The GDS differs
between the two builds in the time it was written. The figures of
releases 1.0 and 1.1 equal those of runs 010 and 012.

CI (``.ci/run``) passed on a clean clone of ``7de9c5f`` in 792 s, 12 steps,
while the first attempt ran beside it.

4 Not checked
=============

``--release`` was run for release 1.2's configuration only; releases 1.0
and 1.1 passed their full sign-offs in the same ``make signoff``. The
bench's banner in release 1.2's runs prints ``core period 1.250 ns``, since
the locked bench prints before its clock block reads ``+period_ns``; the
runs do run at 1.07 ns, as sign-off's clock line
(``SIGNOFF clock core_clk 1.070000``) shows. The items of run 011's
section 5 stand for release 1.2 as well.
