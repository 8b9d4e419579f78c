.. ===========================================================================
.. 028-release-1.8.rst : release run of release 1.8
.. ===========================================================================

=============================
Run 028: release 1.8
=============================

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran on a clean clone
of ``d04a7e2`` in an environment emptied but for the tool paths, with
``build/`` a new folder. It built release 1.0's floorplan, release 1.8's
patched copy, synthesis, the layout stages, the spare stage, the Vt stage,
the views, and sign-off with ``signoff/cfu_r18.toml``, then the own
scripts.

::

    PASS  faults       5 of 5 items passed, 589 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cfu_r18: 31 passed; not applicable: antenna, levels, record

Every own script then passed on the release build, as on the working
build: rule report, clock report, Vt mix, utilization, hold buffers,
spare map, master compare, the equivalence check (EQUIVALENT), scan shift
through all eight chains (also with ``apb_clk`` 2.5 ns late), the
four-state reset on the RTL and the final netlist, leakage against the
targets, the mask list and ``make r18-check-release``::

    leakage-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.8 as released

The run took 110 minutes, from 21:35 to 23:25, beside the working build's
sign-off and CI.

Sign-off's report gives all 102 figures equal to the working build's
(setup 0.009692 ns, hold 0.011072 ns, power 63.1996 mW, 38,965
synthesized cells). The recorded rows are committed in
``runs/signoff.csv`` (commit ``128825d``). CI passed its 13 steps in 960 s
on a clean clone of ``d645229``.

``signoff run signoff/cfu_r18.toml --release --out build/r18/release-check
-j 4`` then ran on the release build, with the recorded rows in the
clone's ``runs/signoff.csv``, from 23:29 to 00:23, beside CI::

    PASS  faults       5 of 5 items passed, 600 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS cfu_r18: 32 passed; not applicable: antenna, levels

CI passed its 13 steps again in 1,236 s on a clean clone of ``70329b2``.
