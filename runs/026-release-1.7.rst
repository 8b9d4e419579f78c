.. ===========================================================================
.. 026-release-1.7.rst : release run of release 1.7
.. ===========================================================================

=============================
Run 026: release 1.7
=============================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran on a clean clone
of ``2208324`` in an environment emptied but for the tool paths, with
``build/`` a new folder. It built release 1.0's floorplan, release 1.7's
patched copy, synthesis, the layout stages, the spare stage, the Vt stage,
the views, and sign-off with ``signoff/cfu_r17.toml``, then the own
scripts. Before the own scripts ran, the clone was fast-forwarded to
``9314ef3``, whose only change to a file that the run reads is the
equivalence check's merge of gate copies (Run 025, section 4).

::

    PASS  faults       3 of 3 items passed, 333 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cfu_r17: 31 passed; not applicable: antenna, levels, record

Every own script then passed on the release build, as on the working
build: rule report, clock report, Vt mix, utilization, hold buffers
(2,569, as before the Vt stage), spare map, master compare, the
equivalence check (21 gate copies merged, EQUIVALENT), scan shift through
all eight chains (also with ``apb_clk`` 2.5 ns late), the four-state reset
on the RTL and the final netlist, leakage against the targets, the mask
list and ``make r17-check-release``::

    leakage-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.7 as released

The run took 111 minutes, from 16:23 to 18:14, beside the working build's
sign-off and CI.

The recorded figures equal the working build's to the last digit (setup
0.011029 ns, hold 0.011468 ns, power 63.1576 mW, 38,913 synthesized
cells), and are committed in ``runs/signoff.csv`` (commit ``be2625b``).
CI passed its 13 steps in 939 s on a clean clone of ``914b2ef``.

``signoff run signoff/cfu_r17.toml --release`` was started on the working
build after the record was committed and stopped unfinished, at 1,054 s
with every check so far passed, to leave time for the hand-off. Release
1.7's ``--release`` run stays to be made.
