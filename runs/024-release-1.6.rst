.. ===========================================================================
.. 024-release-1.6.rst : release 1.6, sign-off of all seven releases
.. ===========================================================================

======================
Run 024: release 1.6
======================

1 Result
========

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` ran on a clean clone
of commit ``03d0ee4`` with an empty environment but for the tool paths. It
rebuilt the patched sources and the layouts of releases 1.0 to 1.5 in 25
minutes and stopped at release 1.6's first pass, which logged into a
reports folder that no earlier step had made on a clean clone (26 minutes
46 seconds in all). Each pass now makes its folders (``f085860``), and
``make signoff`` ran again in the same clone from that commit. Its stamps
found every earlier layout current, so no earlier stage was built again.
It built release 1.6's stage and then ran the seven sign-offs, three at a
time with 4 jobs each, with the views and own scripts of each (119 minutes
24 seconds, 146 minutes for both starts).

.. table:: Verdicts of Run 024

   ===============  =============================================  ======
   Configuration    Verdict                                        Run
   ===============  =============================================  ======
   ``cfu``          SIGNOFF PASS, 29 passed                        1.0
   ``cfu_nswp``     SIGNOFF PASS, 30 passed                        1.1
   ``cfu_g933``     SIGNOFF PASS, 30 passed                        1.2
   ``cfu_spare``    SIGNOFF PASS, 30 passed                        1.3
   ``cfu_wzr``      SIGNOFF PASS, 30 passed                        1.4
   ``cfu_g1066``    SIGNOFF PASS, 30 passed                        1.5
   ``cfu_leakage``  SIGNOFF PASS, 30 passed                        1.6
   ===============  =============================================  ======

Releases 1.0 to 1.5 rebuilt to their released checksums, and release 1.6's
final DEF, GDS, netlist and SDCs to the checksums of Run 023::

    nswp: release 1.0 rebuilt, final DEF 3b154f326d5a5c7e... as released
    g933-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.2 as released
    spare-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.3 as released
    wzr-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.4 as released
    g1066-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.5 as released
    leakage: release 1.5's final DEF and GDS as released

Every own script passed but one. ``leakage-check-release`` failed on both
hand-off SPEFs of release 1.6, which are copies of sign-off's extraction:
the extraction writes the time of its run into the SPEF's date line, so
the copy differed on every rebuild. The copy now writes a fixed date line
(``8e20a4a``), the SPEF values being unchanged, and its checksum is the
same from the working build's and the release run's extraction
(``41dbb54``). ``make leakage-check-release`` in the release run's clone at
``41dbb54`` rebuilt the views and passed (9 minutes)::

    leakage-check-release: final DEF, GDS, netlist, SPEF and SDC of release 1.6 as released

The record of the figures was committed as ``2d384fd``, and
``signoff run signoff/cfu_leakage.toml --release -j 6`` on the release
run's layout from a clone of ``41dbb54`` gave SIGNOFF PASS with 31 checks
passed and nothing open (18 minutes 36 seconds, beside the check above for
its first half).

2 Release 1.6
=============

Release 1.6's sign-off on the release run's layout gave the figures of
Run 023 to the last digit: setup +15.9 ps at SS, hold +11.1 ps at FF,
power 62.96 mW, 39,883 cells resized within the bound of 43,315, no cell
added, removed or moved and no net rerouted. Its own scripts gave 0.0310
and 0.2672 mW of leakage at TT and SS, the spare map and chain table of
release 1.5, 2,702 hold buffers and an equivalent netlist.
