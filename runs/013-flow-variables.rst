.. ===========================================================================
.. 013-flow-variables.rst : both releases rebuilt with the flow variables
.. ===========================================================================

==========================================
Run 013: both releases with flow variables
==========================================

1 Change
========

The flow and the synthesis script loaded the LVT libraries and LEF by
name and read the functional constraints at 1,250 ps, so a build of the
933 MHz grade could not choose its own. The library set, the cell LEF
list and the constraint files of each mode are now make variables
(``VT_SET``, ``CELL_LEFS``, ``FUNC_SDC``, ``SHIFT_SDC``) whose defaults
are release 1.0's lists. Flavours after the first in ``VT_SET`` are kept
out of synthesis and of every repair but setup repair. The stamps of every
stage now include these settings.

2 Result
========

``make check-releases`` ran on a clean clone of commit ``47f3525`` with
8 threads (4 minutes 10 seconds). It rebuilt release 1.0 from synthesis to
its final DEF, ran release 1.1's synthesis and ECO on it, and compared both
with their checksums::

    nswp: release 1.0 rebuilt, final DEF 3b154f326d5a5c7e... as released
    check-releases: release 1.0's final DEF as released; release 1.1's
    synthesized netlist and final DEF as run 012 built them

Release 1.0's final DEF is at its released checksum and release 1.1's
synthesized netlist and final DEF equal run 012's byte for byte. The flow's
own slack on both layouts is unchanged.

.. table:: Flow timing of the rebuilt layouts, in ps

   ===========  ========  =======  ========  =======
   Layout       SS setup  SS hold  FF setup  FF hold
   ===========  ========  =======  ========  =======
   Release 1.0  64.2      23.3     132.0     6.6
   Release 1.1  64.2      23.3     132.0     6.7
   ===========  ========  =======  ========  =======

Sign-off was not run on this clone. Both releases are signed off again in
the release run of release 1.2, from a clean clone of its commit.
