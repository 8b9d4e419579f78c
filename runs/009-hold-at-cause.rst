.. ===========================================================================
.. 009-hold-at-cause.rst : scan chains in clock-tree order, hold repair
.. ===========================================================================

=========================================
Run 009: scan chains in clock-tree order
=========================================

1 Result
========

The hold buffers fell from 6,232 to 2,522 and sign-off's hold slack at FF
rose from +9.6 to +10.5 ps in both modes, with setup at SS at +78.7 ps
against +68.9 ps before. The outline is now fixed in the floorplan at the
frozen 233.28 x 155.52 um. The layout was rebuilt from synthesis through
the GDS merge with the flow of commit ``1eddbe3`` (later commits up to
``bc465b2`` leave the layout unchanged), and the full sign-off run on it,
with the hand-off views built first, gives SIGNOFF PASS::

    PASS  rebuilt      3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        3 of 3 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cfu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run was made with ``--record``, which writes the main figures to
``runs/signoff.csv`` and compares none, so the check ``record`` is shown as
not applicable. Later runs compare their figures with these.

2 Cause
=======

The hold buffers of run 008 were counted by the class of the endpoint that
they delay (``make hold-report``). Each buffer is followed through any
further hold buffers to the pins that it delays.

.. table:: Hold buffers of run 008 by endpoint class

   ===============  ========  ========
   Class            At CTS    Final
   ===============  ========  ========
   Scan input       2,515     3,418
   Data input       1,184     1,905
   Macro input      85        262
   Logic            361       524
   Mixed, other     61        123
   Total            4,206     6,232
   ===============  ========  ========

To read the paths before repair, the hold buffers were taken out of run
008's tree-stage database and the timing estimated again. Of the 3,211 ends
below the 10 ps repair margin, 2,377 were scan inputs, 382 data inputs fed
by registers, 318 data inputs fed by ports, and 133 macro inputs. The scan
inputs were sorted by how far below the common point of the two clock paths
the capturing register sits.

.. table:: Scan inputs before hold repair, run 008 database

   =============================  =======  ==============  =========
   Levels below the common point  Ends     Under 10 ps     Least (ps)
   =============================  =======  ==============  =========
   0 (same leaf buffer)           3,177    0               +11.0
   1                              1,748    59              +5.4
   2                              699      328             +2.6
   3                              1,010    800             -3.9
   4                              467      371             -8.2
   5                              966      806             -15.6
   6                              22       13              -8.3
   =============================  =======  ==============  =========

Neighbours under one leaf buffer never needed repair. The worst end shows
why the others did. ``u_stage.idle_q`` feeds ``u_fetch.alloc_discard_q``
in the chain, but the first hangs from the ungated tree and the second from
fetch's issue gate. Their paths part at ``clkbuf_2_0_0_core_clk`` after
74 ps, so the 5% derate on the remaining 88 to 118 ps earns only 10.3 ps of
common-path credit::

    clkbuf_2_0_0_core_clk/Y (BUFx24)       74.2     84.5   launch / capture
    u_stage.idle_q/CLK                    162.8             launch
    u_fetch.alloc_discard_q/CLK                    202.5    capture
    clock reconvergence pessimism                  -10.3
    slack (VIOLATED)                                -15.6

Two neighbours under ``clkbuf_leaf_21_u_stage__04302_`` get 25.2 ps of
credit and meet hold at +11.0 ps with no buffer.

The repair itself added the rest. The router's hold repair by default also pads
ends that already meet the margin: on the routed layout it found 2 ends
under the margin and added 216 buffers, and at global route 878 for 110
ends.

3 Fix
=====

* The chains are cut from a depth-first walk of the clock tree, nearest
  child first. After placement the walk goes by clock gate. After clock
  tree synthesis the same flops are stitched again from the built tree, by
  leaf buffer, into chains of the same lengths, and buffers left without a
  load on the old chain wires are removed (258).
* Hold repair at the tree, at global route and on the routed layout aims at
  12 ps and repairs only the ends that miss it. On the routed layout, macro
  inputs get 3 ps more (hold uncertainty of 13 ps on their clock pins in the
  flow alone), because sign-off read them up to 3 ps worse than the flow's
  own extraction where other ends read about 1.5 ps worse.
* The floorplan takes the frozen core and die as stated numbers.

4 Trials
========

Each trial was timed by sign-off's timing checks alone (``--only timing``).
All passed.

.. table:: Trial layouts

   ============================================  ============  ==========  ===========  ========
   Layout                                        Hold buffers  Cells       Setup SS     Hold FF
   ============================================  ============  ==========  ===========  ========
   Run 008                                       6,232         46,812      +68.9 ps     +9.6 ps
   Tree-ordered chains                           3,203         43,536      +81.8 ps     +9.5 ps
   Extraction rules in the estimates, missed      1,828         42,153      +51.8 ps     +7.2 ps
   ends only, 10 ps
   Repair of missed ends only, 10 ps             1,851         42,294      +81.9 ps     +7.2 ps
   Missed ends, 13 ps on the routed layout       2,690         43,133      +81.9 ps     +10.0 ps
   Missed ends, 10 ps, macros 13 ps at the end   1,932         42,375      +81.9 ps     +8.6 ps
   Missed ends, 12 ps, macros 15 ps at the end   2,522         42,997      +78.7 ps     +10.5 ps
   ============================================  ============  ==========  ===========  ========

The trial with the kit's extraction rules in the estimates (a router
option) gave setup 30 ps worse at SS and no closer agreement between global
route and extraction, so it was dropped. The trial that aimed the last
repair at 13 ps for every end added 839 buffers, most of them on scan
inputs between 10 and 13 ps. Aiming all three repairs at 12 ps and the
macros 3 ps further moves every repaired end up by the same step and costs
590 buffers over the 10 ps trial.

5 Before and after
==================

The figures of run 008 and of this run are compared below. Sign-off figures
come from the full sign-off runs, the hold buffers from the hold-buffer
count, utilization from the utilization script, and CI time from a run of
``.ci/run`` on a clean clone.

.. table:: Run 008 against run 009

   ===================================  ======================  ======================
   Figure                               Run 008                 Run 009
   ===================================  ======================  ======================
   Hold buffers                         6,232                   2,522
   Scan inputs                          3,418                   331
   Data inputs                          1,905                   1,511
   Macro inputs                         262                     169
   Logic                                524                     509
   Other and mixed                      123                     2
   Hold slack, FF, func / shift         +9.6 / +9.6 ps          +10.5 / +10.5 ps
   Hold slack, SS                       +24.5 ps                +30.7 ps
   Setup slack, SS, func                +68.9 ps                +78.7 ps
   Setup slack, FF, func                +336.4 ps               +331.8 ps
   Cells, synthesized / placed          37,866 / 46,803         37,866 / 42,988
   Die area                             36,280 um2              36,280 um2
   Utilization, floorplan / final       51.90 / 54.39 %         51.90 / 53.47 %
   Clock latency (mean), skew           267.4, 25.8 ps          259.3, 27.7 ps
   Static drop, VDD / VSS               1.24 / 1.21 %           1.24 / 1.21 %
   Power, TT, workload                  47.8 mW                 47.6 mW
   CI (``make ci``, clean clone)        447 s                   599 s, with coverage
   ===================================  ======================  ======================

The shift simulation through all eight chains passes on the chains stitched
again after the tree, and the equivalence check of the final netlist
against the RTL, with scan held off, ends EQUIVALENT. The four-state reset
simulation passes with an own SRAM model, since the kit's model ORs a
written word into the old one.

6 Not checked
=============

The comparison of hold between the flow's extraction and sign-off's rests
on this layout and its trials. The 3 ps offset at macro inputs is a
measured figure, not a bound. Hold at FF still ends where the repair's
margin puts it, about 10 ps over the 10 ps of hold uncertainty, because no
structural cause is left to remove. The 318 port inputs that needed hold
repair before it are held to a minimum input delay of 0 by the locked port
limits, so their buffers stay.
