.. ===========================================================================
.. 020-release-1.4.rst : release 1.4, sign-off of all five releases
.. ===========================================================================

======================
Run 020: release 1.4
======================

1 Result
========

Release 1.4 is commit ``825b133``. ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=4`` ran on a clean clone of commit ``ef16150`` with an empty
environment but for the tool paths (94 minutes 41 seconds). It built
release 1.1's and 1.4's patched sources and release 1.0's floorplan, then
release 1.0's layout and release 1.1's ECO beside release 1.2's layout,
then the spare-cell ECO on release 1.2 and the metal-only ECO on release
1.3, each once its start had matched its released checksums, and then the
five sign-offs, three at a time with 4 jobs each, with the views and the
own scripts of each. All five sign-offs gave SIGNOFF PASS, and every own
script passed but one: the compare of release 1.4's mask list with the
committed one failed, because the list's last line held the script's run
time (89 s against 82 s). The script now prints the time but keeps it out
of the report (``d911350``).

The clone was moved to ``d911350`` and ``make signoff`` ran again there
(84 minutes 3 seconds, exit 0). The layouts were not built again, since their inputs'
content was unchanged, and the five sign-offs and own scripts ran in full.
The clone was then moved to ``825b133``, whose changes are documents and the
record of the figures in ``runs/signoff.csv`` and the run table, and
``signoff run signoff/cfu_wzr.toml --release -j 8`` ran there (16 minutes
23 seconds). CI (``.ci/run``) passed its 15 steps in 947 s on another clean
clone, of ``d911350``, beside the second run's last sign-off and the
``--release`` run.

From the two ``make signoff`` runs::

    nswp: release 1.0 rebuilt, final DEF 3b154f326d5a5c7e... as released
    g933-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.2 as released
    spare-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.3 as released
    held_route: 23 nets routed, 537.1 um of wire, 582 vias, 0 violations
    SIGNOFF PASS cfu_spare: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cfu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS cfu_wzr: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cfu_g933: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cfu_nswp: 30 passed; not applicable: antenna, levels, faults, record
    new_paths: 10 used cells, positive slack at every timed pin in func, every pin but scan enable timed
    pass  mask_list: 8 layers differ, 8 masks, all in the allowed set
    wzr-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.4 as released

Release 1.1's synthesized netlist and final DEF equal the checksums of Run
012 (``eco/nswp/release-1.1.sha256``), compared by hand on the clone.

From ``--release``::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cfu_wzr: 31 passed; not applicable: antenna, levels, faults

2 Release 1.4 figures
=====================

The figures beside release 1.3's are in CFU specification, section 16.9.
The sign-off's ``frozen`` check found no change to the cell layers, pins,
pin order, outline or clock tree, and none to the wires, vias and fill of
M6 to M9 and V5 to V8. It counted 0 cells added, removed, resized or moved
and 23 nets rerouted, the patch's own, against goals of 0 and 50. The mask
list names M2 to M5 and V1 to V4.

.. table:: Release 1.4's main figures, Run 020

   ===============================  ==================================
   Figure                           Release 1.4
   ===============================  ==================================
   Setup, func, SS, TT, FF          +44.3, +151.0, +208.4 ps
   Hold, func, SS, TT, FF           +29.5, +19.2, +10.3 ps
   Setup and hold, shift, SS, FF    +5.31 ns, +10.3 ps
   Output setup and hold, SS        +165.5, +71.3 ps
   Mean arrival, SS                 263.8 ps, port registers within
                                    11.8 ps
   Insertion and skew, SS           302.1, 30.4 ps
   Clock slew, TT, worst            46.9 ps at ``spare_g41_flop0``
   Power, TT, and static drop       55.91 mW, VDD 1.444%, VSS 1.407%
   DRC, stock markers               0, 31,315
   Coverage, lines and branches     99.7%, 98.2%
   Mutants, all and control         29 of 30, 19 of 20
   ===============================  ==================================

The own scripts on the clone: rule report, clock report (release 1.3's
figures), Vt count 3.02% SLVT, utilization 52.21% and 53.95%, 2,462 hold
buffers, the new-path tables in both modes, the used list and the spare map
equal to the committed ones, the equivalence check EQUIVALENT with 592 idle
cells dropped and the register renamed, the scan rules with ``spare flops
86, 1 used, 85 tied off and unloaded``, the shift simulation through all
eight chains, also with ``apb_clk`` 2.5 ns late, the reset simulation, and
the leakage, 0.0645 mW at TT and 0.593 mW at SS in the standard cells.

3 Not checked
=============

``--release`` was run for ``signoff/cfu_wzr.toml`` alone. The SRAM timing
and power rest on the macro's typical view and are estimates.
