.. ===========================================================================
.. 014-gap.rst : release 1.1's layout under the 933 MHz constraints
.. ===========================================================================

=====================================
Run 014: the gap at 1.070 ns
=====================================

1 Run
=====

Release 1.1's routed layout (commit ``1fd650d``, rebuilt in run 013) was
timed under the grade's constraints, ``constraints/cfu_g933_func.sdc`` and
``constraints/cfu_g933_shift.sdc``, at SS and FF, with ``make g933-gap``.
It reads the final DEF and the flow's own extraction. The same runs on
sign-off's extraction of run 012 were done once by hand, since that
extraction exists only after a sign-off run. The full table by unit, class
and corner is in ``runs/014-gap-table.rst``.

.. table:: Failing endpoints of release 1.1 at 1.070 ns

   =====  ======  =====  =========  ==================  ===================
   Mode   Corner  Check  Endpoints  Failing (flow RC)   Failing (sign-off RC)
   =====  ======  =====  =========  ==================  ===================
   func   SS      setup  17,928     317, WNS -113.3 ps  230, WNS -101.3 ps
   func   SS      hold   17,922     0, +32.1 ps         0, +31.0 ps
   func   FF      setup  17,928     0, +154.7 ps        0, +151.8 ps
   func   FF      hold   17,922     0, +11.4 ps         0, +10.5 ps
   shift  SS, FF  both   7,477      0                   0
   =====  ======  =====  =========  ==================  ===================

TNS at SS is -9,593 ps on the flow's extraction and -7,116 ps on
sign-off's. On sign-off's extraction the same layout reads +78.7 ps at
1.25 ns, as sign-off gave, so the script and sign-off agree.

2 Failing endpoints
===================

Every failing endpoint is a register path at SS but 26 (28 on sign-off's
extraction) in fetch, which start at ``axi_arready`` with its 625 ps
budget. No output, feedthrough or bounded path fails. The failing set is
exactly the endpoints that had less than 180 ps of slack at 1.25 ns, each
180 ps worse, as the plan foresaw.

.. table:: Failing func SS setup endpoints by unit, flow's extraction

   ========  =======  =======  ==========  =========  ===========
   Unit      Class    Failing  Worst (ps)  TNS (ps)   Depth, max
   ========  =======  =======  ==========  =========  ===========
   u_qstate  reg2reg  120      -113.3      -4,787.0   33
   u_arb     reg2reg  63       -70.7       -1,884.3   31
   u_stage   reg2reg  61       -63.2       -755.5     24
   u_fetch   in2reg   26       -61.0       -454.7     11
   u_split   reg2reg  22       -71.5       -402.8     28
   u_parse   reg2reg  19       -100.0      -1,128.5   33
   u_ctx     reg2reg  5        -58.5       -167.2     25
   u_intake  reg2reg  1        -13.3       -13.3      25
   ========  =======  =======  ==========  =========  ===========

The worst paths are those named in the plan. The state loop's write data
into the banks (``pick_bank_s2`` through head arithmetic, field merge and
SEC-DED encode to ``wd_in[126]``, 33 cells) misses by 113 ps, parse's
64-bit range end (``held_nlb`` to ``range_end[63]``, 33 cells) by 100 ps,
and the arbiter's credit compare into the banks' clock-gate enables by
86 ps. Of the 7,787 cells on failing paths, 376 are buffers and 921
inverters.

3 Shift mode
============

In shift, with ``scan_en`` held at 1, the timer passes no clock through a
clock gate, so only 7,477 endpoints are timed. Timed once with
``scan_en`` free, 26,108 endpoints meet at both corners, hold at +11.4 ps
at FF. Sign-off times the gated registers in shift itself.

4 Next
======

The fixes are taken in the plan's order: Vt swap and sizing in a new
layout at the grade's constraints, then placement, then synthesis, and an
RTL change only with a path report that these cannot meet.
