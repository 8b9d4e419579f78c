.. ===========================================================================
.. 023-leakage-stage.rst : release 1.6's Vt swap stage and its sign-off
.. ===========================================================================

=====================================================
Run 023: Vt swap stage on release 1.5 and its checks
=====================================================

1 Count
=======

``make leakage-count`` timed release 1.5's final database on sign-off's own
extraction of it and summed the leakage of each cell at SS. The SLVT cells
leak 613 uW of the 1,050 uW, more than the 0.58 mW that the plan estimated,
and the scan flops 294 uW, of which 89 uW are the 365 SLVT flops that the
plan's 0.21 mW left out.

.. table:: Release 1.5 at SS, standard cells

   ==============  ========  ========  ==========
   Kind            Flavour   Cells     Leakage
   ==============  ========  ========  ==========
   Logic           SLVT      9,662     523.8 uW
   Logic           LVT       25,552    200.0 uW
   Scan flops      SLVT      365       89.4 uW
   Scan flops      LVT       7,736     205.0 uW
   Clock network   LVT       661       25.5 uW
   Spares          LVT       572       5.9 uW
   Synchronizers   LVT       16        0.3 uW
   Ties and taps   LVT       4,888     0.0 uW
   ==============  ========  ========  ==========

Each of the 43,315 candidates was swapped alone and taken back. All 10,027
SLVT cells keep every endpoint above 16 ps as LVT (about 517 uW at SS), and
33,284 of 33,288 LVT cells as RVT (about 345 uW). The SDFHx1 scan flop
going from LVT to RVT cost its launching paths 28.9 ps and its capturing
path 8.2 ps (medians over 7,421 flops), near the plan's 30 and 10 ps.

2 Stage
=======

The first prototype read the kept list as a Tcl list, which dropped the
backslashes of escaped names, so clock gates with bracketed names, such as
each staging entry's payload gate, were swapped with the rest.
Fast-corner hold at ``u_stage.g_entry[19].entry_payload_q[3]/SI`` fell to
7.25 ps, because that entry's ICGx5 added 5.9 ps to the capture clock. The
list is now read as plain text, and the master compare fails on any kept
cell that changes.

A first complete run without pass 0 signed off the SLVT pass at 8.1 ps of
hold at ``db_qid[7]``, 0.15 ps under release 1.5's 8.26 ps, although no
cell on that path had changed::

    release 1.5    0.1518 v input external delay (reference u_fetch.slot_used_q[1]/CLK)
    1_slvt         0.1517 v input external delay (reference u_qstate register)
                   0.0081 slack (MET)

The port budgets count from the registers' mean clock arrival, and the
swaps moved it by 0.1 ps through the flops' clock pin loads. Pass 0 now
takes the cells of every input port's hold path under 13 ps to RVT before
the other passes. The final layout is the same either way, because pass 2
takes those 33 cells to RVT as well.

.. table:: Passes of ``make leakage-gds``, stage timer on sign-off's parasitics

   =========  ================  ===========  =========  ===========  ==========
   Pass       Cells swapped     Taken back   SS setup   FF hold      SS leakage
   =========  ================  ===========  =========  ===========  ==========
   Start      none              none         +23.5 ps   +8.99 ps     1.0495 mW
   0 ports    33 to RVT         none         +23.5 ps   +10.18 ps    1.0495 mW
   1 SLVT     8,694 to LVT      1,332        +16.0 ps   +10.18 ps    0.6107 mW
   2 RVT      34,374 to RVT     7,124        +16.0 ps   +11.10 ps    0.2668 mW
   =========  ================  ===========  =========  ===========  ==========

Pass 1 took back 1,331 swaps for setup and one for slew, and pass 2 7,124
for setup. No swap was taken back for hold. Every pass passed its checks
in both modes at SS and FF. The fillers then took their neighbours'
flavour (191,443 fillers in 29,243 runs), and the Vt regions narrower than
three sites rose from 311 to 419. The stage takes 3 minutes 36 seconds on
four threads.

3 Sign-off
==========

``signoff run signoff/cfu_leakage.toml --only slack`` on each pass, with
the pass's DEF:

.. table:: Sign-off's slack by pass

   ==============  ===========  ============  ===========================
   Pass            SS setup     FF hold       Worst input port, FF hold
   ==============  ===========  ============  ===========================
   Release 1.5     +24.44 ps    +8.26 ps      +8.26 ps (``db_qid[7]``)
   0 ports         +24.44 ps    +10.22 ps     +12.32 ps (``db_value[7]``)
   1 SLVT          +16.01 ps    +10.22 ps     +12.16 ps (``tr_tag[2]``)
   2 RVT, final    +15.90 ps    +11.08 ps     +18.78 ps (``tr_tag[3]``)
   ==============  ===========  ============  ===========================

Sign-off's timing tables of each pass were compared end by end with
release 1.5's in both modes at SS and FF. No endpoint fell under the lower
of 10 ps and its release 1.5 hold.

The whole sign-off of the final layout passed 30 checks. ``record`` failed
because ``runs/signoff.csv`` had no row for ``cfu_leakage`` yet, and is
left to the release run. Frozen passed 23 items with no cell added,
removed or moved, no net rerouted and 39,883 cells resized. Setup is
+15.9/+89.2/+126.9 ps at SS/TT/FF and hold +29.9/+20.4/+11.1 ps. Power is
62.96 mW and the static drop 1.63%.

The views first failed the hand-off SDC check, which read a worst setup
slack of -6.85 ps on the views' SPEF, by a TNS that differed by 0.003 ps
between the two reads. The flow's own extraction gives data nets 3 to 5%
more capacitance than sign-off's, and read the 14-stage path to
``u_stage.hold_cqid_q[7]`` 24 ps slower (-7.2 against +16.9 ps). The views
of release 1.6 now take sign-off's extraction of the final layout, with
which that check reads +15.8 ps.

4 Own scripts
=============

.. table:: Own scripts on release 1.6

   ====================  ==================================================
   Script                Result
   ====================  ==================================================
   Leakage               TT 0.0310 mW, SS 0.2672 mW (targets 0.097, 0.70)
   Vt mix                SLVT 1,332 (2.99%), RVT 34,407, LVT 8,869
   Master compare        pass, kept cells 0 of 6,137 changed
   Mask list             SLVT and LVT differ, M1 pin label-only, pass
   Hold buffers          2,702, by class as release 1.5
   Spare map             equal to release 1.5's
   Equivalence           EQUIVALENT
   Scan                  8 chains shift, rules pass, table as release 1.5
   Clock report          insertion 308.4 ps SS, skew 33.5 ps, pass
   Rule report           0 failed
   ====================  ==================================================

After that sign-off, the back end's picture target, called with release
1.6's final DEF, matched the rule of release 1.5's final DEF and rewrote
release 1.5's stamps with release 1.6's settings, so the own scripts that
followed started release 1.5's flow again. The run was stopped, the
pictures are now drawn by a rule of their own, and the own scripts were run
directly. CI passed its 22 steps in 918 s on a clean clone of ``e60f3f5``.
