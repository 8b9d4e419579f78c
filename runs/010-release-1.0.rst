.. ===========================================================================
.. 010-release-1.0.rst : release 1.0, sign-off from a clean clone
.. ===========================================================================

======================
Run 010: release 1.0
======================

1 Result
========

Release 1.0 is commit ``994a302``. On a clean clone of it, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt the block from synthesis through the GDS
merge, built and checked the hand-off views, ran the full sign-off command
and then the project's own scripts. The sign-off command gives SIGNOFF PASS,
and every own script passes. ``signoff run signoff/cfu.toml --release`` on
the same clone then gives SIGNOFF PASS with nothing open.

From ``make signoff`` (30 minutes)::

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cfu: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

From ``--release`` (16 minutes)::

    PASS  lock         2 of 2 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cfu: 30 passed; not applicable: frozen, antenna, levels, faults

The own scripts of ``make signoff`` all passed: the rule report, the clock
report, the Vt count, the utilization figure (51.90% at the floorplan,
53.47% final), the hold-buffer count (2,522), the equivalence check of the
final netlist (EQUIVALENT), the scan shift through all eight chains and the
four-state reset simulation.

The lock check was not applicable in the ``make signoff`` run, because the
clone's folder had no copy of the specification's locked limits beside it.
For the ``--release`` run that copy was linked beside the clone, and the
check passed.

The layout is the same as that of run 009: the final DEF of the clone
equals run 009's byte for byte, the figures it recorded equal run 009's,
and the abstract and timing models that it rebuilt equal the committed
ones. Every figure of the README's table therefore holds for this run too.

2 Record
========

The ``make signoff`` run was made with ``--record``, so it wrote the main
figures to ``runs/signoff.csv`` and compared none, which is why its check
``record`` is shown as not applicable. The file it wrote equals the one
committed from run 009. The ``--release`` run compared its 18 figures with
that file, and all lie within 2%.

3 Views
=======

The view checks of ``make signoff`` passed on the rebuilt views::

    pass  reserved_M6            607 of 607 reserved M6 tracks free for a 0.032 um wire
    pass  reserved_M7            911 of 911 reserved M7 tracks free for a 0.032 um wire
    pass  func_timing            clock properties, worst and total slacks and the slack of every port and edge: 0 differ
    pass  shift_timing           clock properties, worst and total slacks and the slack of every port and edge: 0 differ
    pass  model_ss               120 arcs, 0 out of bounds; 16 stricter by over 2 ps or 1 %, largest difference +16.30 ps
    pass  model_ff               120 arcs, 0 out of bounds; 12 stricter by over 2 ps or 1 %, largest difference +8.60 ps

The model differences by port are in the integration notes, section 9.3.
Each view check fails on its bad input (``make test-views``: 4 passed).

4 Not checked
=============

Antenna rules do not exist in the kit. The DRC deck ran on 77 of the
die's 384 windows, and left 32,305 markers in 13 rules that stock blocks
break too unjudged. The sign-off's own comparison of the netlist with the
RTL left 653 of 24,786 compare points to 20,000 random cycles; the
project's equivalence check proved the final netlist. Timing, power and drop at the SRAM
pins rest on the macro's typical view. The abstract was read only by
OpenROAD and KLayout, and a trial top showed that OpenROAD's global router
does not use the reserved stripes (integration notes, section 10).
