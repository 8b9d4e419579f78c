.. ===========================================================================
.. 022-release-1.5.rst : release 1.5, sign-off of all six releases
.. ===========================================================================

======================
Run 022: release 1.5
======================

1 Result
========

Release 1.5 is commit ``6fdfb4b``. ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=4`` ran on a clean clone of commit ``1cba446`` with an empty
environment but for the tool paths (132 minutes 33 seconds, exit 2 on the one failing own script). It built the patched
sources and release 1.0's floorplan, then release 1.0's layout and release
1.1's ECO beside release 1.2's layout, then release 1.3's spare-cell ECO
beside release 1.5's layout and spare stage, then release 1.4's metal-only
ECO, and then the six sign-offs, three at a time with 4 jobs each, with the
views and the own scripts of each. All six sign-offs gave SIGNOFF PASS, and
every own script passed but one: the project's equivalence check of release
1.5 ended INCONCLUSIVE, because the job at ``1cba446`` still let the solver
pair fetch's clock-gate copies itself, which it could not. The check now
merges each copy into its gate before the solver once the copy's inputs
trace through buffers to the gate's own (``009701a``, ``ca35884``).
``make g1066-equivalence`` on the same layout from a clone of ``6fdfb4b``
then gave EQUIVALENT in 36 s, with no stage built again.

The record of the figures was committed as ``6fdfb4b``, and
``signoff run signoff/cfu_g1066.toml --release -j 6`` ran on a clone of it
against the release run's layout (15 minutes 41 seconds; its first start, beside the release run's three last sign-offs, was killed by the kernel for memory after 3 minutes 41 seconds, and it ran again alone). CI (``.ci/run``) passed
its 21 steps in 1,080 s on a clean clone of ``e11387f``, beside the release
run, and again in 1,107 s on a clean clone of ``c1a9ca5`` beside the
``--release`` run.

From ``make signoff``::

    nswp: release 1.0 rebuilt, final DEF 3b154f326d5a5c7e... as released
    g933-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.2 as released
    spare-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.3 as released
    wzr-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.4 as released
    g1066-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.5 as released
    SIGNOFF PASS cfu_spare: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cfu_wzr: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cfu_g1066: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cfu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS cfu_g933: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cfu_nswp: 30 passed; not applicable: antenna, levels, faults, record
    note  leakage_tt  0.1448 mW in standard cells, 1.3000 mW with the macros' typical view
    note  leakage_ss  1.0500 mW in standard cells, 2.2100 mW with the macros' typical view

The final DEF, GDS, netlist, SPEFs and SDCs of release 1.5 rebuilt on the
clean clone equal the checksums committed from Run 021's layout, so the
grade's flow, its gate split and its spare stage repeat exactly.

From ``--release``::

    PASS  lock         3 of 3 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cfu_g1066: 31 passed; not applicable: antenna, levels, faults

2 Release 1.5 figures
=====================

The figures beside release 1.4's are in CFU specification, section 17.8,
and the clock, port and scan data for the chip in the integration notes,
section 13. The sign-off's ``frozen`` check found no change to the pins,
pin order or outline against release 1.4's final DEF.

.. table:: Release 1.5's main figures, Run 022

   ================================  =========================================
   Figure                            Value
   ================================  =========================================
   Setup, func, SS, TT, FF           +24.4, +91.5, +127.3 ps
   Hold, func, SS, TT, FF            +28.0, +18.4, +8.3 ps
   Setup, shift, SS                  +5.23 ns
   Worst path at SS                  ``axi_arready`` to the enable of
                                     ``u_fetch.u_issue_gate.u_gate_copy2``
   Mean arrival, SS                  265.8 ps (release 1.2: 263.6 ps)
   Port registers from the mean      18.1 ps at SS
   Clock slew, worst, TT             38.9 ps
   SLVT share                        22.48% of 44,608 cells
   Hold buffers                      2,702
   Power, TT, workload               63.46 mW, macros 52.94 mW
   Static drop, VDD and VSS          1.633%, 1.590%
   Coverage, mutants                 99.67% of lines, 98.24% of branches;
                                     29 of 30, 19 of 20 in control
   Cycles per command, idle issue    7.5385, 8 cycles
   Spare groups                      44 groups, 572 spare and 44 tie cells
   ================================  =========================================

3 Not checked
=============

The project's equivalence check of release 1.5 passed on a later commit
than the release run's, as given above; the job differs only in the merge
of the gate copies. ``--release`` ran for release 1.5 alone; releases 1.0
to 1.4 passed their full sign-offs in the same ``make signoff``.
