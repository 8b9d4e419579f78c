.. ===========================================================================
.. 018-release-1.3.rst : release 1.3, sign-off of all four releases
.. ===========================================================================

======================
Run 018: release 1.3
======================

1 Result
========

Release 1.3 is commit ``c678760``. ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=4`` ran on a clean clone of commit ``0f75715`` with an empty
environment but for the tool paths (105 minutes 57 seconds, exit 0). It
built release 1.1's patched sources and release 1.0's floorplan, then
release 1.0's layout and release 1.1's ECO beside release 1.2's layout,
then the spare-cell ECO on release 1.2 once release 1.2's rebuild had
matched its checksums, and then the four sign-offs, three at a time with
4 jobs each, with the views and the own scripts of each. The clone was
then moved to ``c678760``, whose changes are the tools notes, documents
and the record of the figures in ``runs/signoff.csv`` and the run table,
and
``signoff run signoff/cfu_spare.toml --release -j 8`` ran there, beside a
CI run on another clean clone.

From ``make signoff``::

    nswp: release 1.0 rebuilt, final DEF 3b154f326d5a5c7e... as released
    g933-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.2 as released
    SIGNOFF PASS cfu_g933: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cfu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS cfu_spare: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS cfu_nswp: 30 passed; not applicable: antenna, levels, faults, record
    pass  spare_wires: 43 clock leaves carry 86 spare flops, each keeps every wire, patch and via of release 1.2
    spare_map: 43 groups, 559 spare cells, 43 tie cells, 0 moved
    spare-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.3 as released

Release 1.1's synthesized netlist and final DEF equal the checksums of Run
012 (``eco/nswp/release-1.1.sha256``), compared by hand on the clone.

From ``--release``::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cfu_spare: 31 passed; not applicable: antenna, levels, faults

2 Release 1.3 figures
=====================

The figures beside release 1.2's are in CFU specification, section 15.7.
The sign-off's ``frozen`` check found no change to the pins, pin order,
outline, placement or clock tree of release 1.2 beyond the spare flops,
and its goals read as below.

.. table:: ECO size of release 1.3, Run 018

   ================  =====  ========
   Figure            Goal   Measured
   ================  =====  ========
   Cells added       612    602
   Cells removed     0      0
   Cells resized     0      0
   Cells moved       0      0
   Nets rerouted     710    174
   ================  =====  ========

.. table:: Sign-off timing of release 1.3 in ps, Run 018

   ======  ==========  ==========  ===========  ==========
   Corner  func setup  func hold   shift setup  shift hold
   ======  ==========  ==========  ===========  ==========
   SS      +44.0       +29.6       +5,315.0     +29.6
   TT      +150.2      +19.0       +5,495.5     +19.0
   FF      +208.9      +10.3       +5,597.3     +10.3
   ======  ==========  ==========  ===========  ==========

The worst paths are release 1.2's: ``axi_arready`` to fetch's issue clock
gate for setup, ``u_stage.hold_q[225]`` to ``u_stage.command_q[262]`` for
hold at FF. Output setup is +165.9 ps at SS on ``axi_rready``, against
+168.5 ps, and output hold +35.8 ps at FF on ``sr_offset[4]``. The port
registers stand within 11.8 ps of the mean arrival at SS, 263.8 ps. The
worst clock slew at TT is 46.9 ps, at ``spare_g41_flop0/CLK``, against
32.2 ps in release 1.2; the limit is 60 ps. Power is 55.91 mW at TT on
the workload, with the clock network at 2.92 mW (2.87), and the drop
1.444% on VDD and 1.407% on VSS. The DRC deck's stock markers number
31,315 (31,105 in release 1.2) and were not judged.

The own scripts on the clone's build give the figures of Run 017's last
trial: rule report 98.22% trunk wire on M6 and M7, 0 of 20,421 padded
cells without their site, 0 shapes on the reserved tracks; clock report
302.1 ps and 184.8 ps latest, skew 30.4 ps and 22.4 ps; 3.02% SLVT of
44,160 cells; 52.21% and 53.95% utilization; 2,462 hold buffers; leakage
0.0645 mW at TT and 0.593 mW at SS; scan rule check with 86 spare flops
tied off and unloaded and the chain table of release 1.2; shift and reset
simulations pass; the equivalence check finds the final netlist without
the spare and tie cells equal to the patched RTL.

3 Reproduction
==============

The final DEF of release 1.3 rebuilt on the clone equals the one of Run
017's last trial, and its GDS, netlist, SPEFs and SDCs equal the committed
checksums, so two builds of its GDS gave the same file. Release 1.2's GDS
of this run equals the checksum taken from a build of the previous
session's release build and from two more builds of the same DEF. The
figures of releases 1.0, 1.1 and 1.2 equal those of Run 016.

CI (``.ci/run``) passed all 13 steps on a clean clone of ``c678760`` in
733 s, while the ``--release`` run went on beside it.

4 Not checked
=============

``--release`` was run for release 1.3's configuration only; releases 1.0,
1.1 and 1.2 passed their full sign-offs in the same ``make signoff``.
``make check-releases`` was not run, since it repeats the sign-offs; its
comparisons were made by hand, as above. The open items of Run 016 stand
for release 1.3.
