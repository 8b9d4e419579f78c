.. ===========================================================================
.. 012-release-1.1.rst : release 1.1, sign-off from a clean clone
.. ===========================================================================

======================
Run 012: release 1.1
======================

1 Result
========

Release 1.1 is commit ``1fd650d``. ``make signoff SIGNOFF_FLAGS=--record``
ran on a clean clone of commit ``20c56d2`` (56 minutes). It rebuilt release
1.0 from synthesis through the GDS merge, with its views, and signed it off
again. It then ran the ECO stage on that database, built and checked
release 1.1's views, signed off the ECO configuration and ran every own
script on both layouts. The clone was then moved to ``1fd650d``, whose only
change to the flow gives the four-state reset simulation of release 1.1 the
patched RTL. ``make nswp-dft`` ran again there, and
``signoff run signoff/cfu_nswp.toml --release`` followed on the same clone
(14 minutes) and gives SIGNOFF PASS with nothing open.

From ``make signoff``::

    nswp: release 1.0 rebuilt, final DEF 3b154f326d5a5c7e... as released
    SIGNOFF PASS cfu: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS cfu_nswp: 30 passed; not applicable: antenna, levels, faults, record

From ``--release``::

    PASS  lock         1 of 1 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS cfu_nswp: 31 passed; not applicable: antenna, levels, faults

Every own script passed on both layouts: the rule reports, the clock
reports, the Vt counts, the utilization figures (53.47% and 53.48% final),
the hold-buffer counts (2,522 on both), the equivalence checks (release
1.0's final netlist against its RTL, release 1.1's against the patched RTL,
both EQUIVALENT), the scan shift through all eight chains and the
four-state reset simulations. On ``1fd650d`` the reset simulation of
release 1.1 passed on the patched RTL and on the ECO's final netlist.

2 Reproduction
==============

The clone's final DEFs of both releases, and release 1.1's synthesized
netlist, equal those of run 011 byte for byte, and the figures that the run
recorded equal those committed from run 011, so the figures of run 011 hold
for this run. Release 1.0's final DEF again matches its released checksum.
The ``make signoff`` run used ``--record``, so its check ``record`` is shown
as not applicable; the ``--release`` run compared the figures.

3 Not checked
=============

The items of run 011's section 5 stand. ``--release`` was run for release
1.1's configuration only; release 1.0's configuration passed its full
sign-off in the same ``make signoff`` run.
