.. ===========================================================================
.. 015-g933-layout.rst : the 933 MHz grade's layout, attempts and fixes
.. ===========================================================================

===========================================
Run 015: layout of the grade at 1.070 ns
===========================================

1 Start
=======

Release 1.1's patched RTL was synthesized at the grade's constraints with
the LVT and SLVT libraries read and SLVT kept out of mapping (38,730 cells,
17,830 um2 with the macros, 31 ps short by synthesis's own layout
estimate). The start utilization is 52.21%, inside the project's
52 +- 1%, so no area recovery was needed. Placement, the tree, routing and
the ECO ran in ``build/g933`` with the release flow's stages and the
grade's settings file ``flow/g933.tcl``. SLVT is open to setup repair
alone.

Placed timing met at once (SS setup +62.0 ps) and so did the tree's
(+13.1 ps). Timing was never the limit of this layout: every attempt below
was taken against routing, the drop-in or a sign-off hold miss.

2 Attempts
==========

.. table:: Attempts, with the flow's own figures

   ===  ===========================================  ==============  ===========  ==================
   No.  Change                                       Tree SS setup   GR overflow  Result
   ===  ===========================================  ==============  ===========  ==================
   1    none (release flow, grade settings)          +13.1 ps        2 edges      stopped at route
   2    routability-driven global placement          +13.1 ps        2 edges      no change
   3    M6 derate 0                                  +13.1 ps        0, then 1    stopped at route
   4    address registers held east of SG1           -30.0 ps        1 edge       stopped at route
   5    M2 and M4 closed above SG1's top             -30.0 ps        3 edges      stopped at route
   6    fetch held in the slot's upper half          +23.7 ps        0 and 0      routed, 0 DRC
   7    constraints read on extracted wires          +23.7 ps        0 and 0      flow hold +11.5 ps
   8    pins copied from release 1.0                 +39.9 ps        0, then 1    stopped at route
   9    fetch held in the slot below the north band  +31.1 ps        0 and 0      routed, 0 DRC
   ===  ===========================================  ==============  ===========  ==================

Attempts 1 to 5. Global routing overflowed by one track on two edges of
the top row of gcells at SG1's northeast corner, where the AXI pins begin.
Over a macro only M6 runs horizontally, and the 0.55 um strip between the
north macros and the die edge is the only place where M2 and M4 pass over
them. Timing-driven placement at 1.070 ns had drawn fetch's address
multiplexers and half of its address registers into the top of channel C
(196 fetch cells there, none in release 1.0), so their nets ran along that
strip to the pins. Routability-driven placement changed nothing, since the
placer already weighs its route estimate. Dropping M6's derate, which
carries no pin access over a macro, cleared the first route but not the
route after repair. Holding the address registers east of SG1 cost 43 ps
at the tree and moved the crossing to the multiplexers. Closing the strip
moved the overflow to its west end. These were local and were dropped, but
for the M6 derate.

Attempt 6. Fetch (213 um2 of cells) was held in a region in the upper half
of the slot between SG1 and NS, below its address pins. Both global routes
were clean and detailed routing left no violation. Sign-off then read SS
setup +58.6 ps and FF hold -0.2 ps at one endpoint, ``axi_rid[3]`` to
``u_stage.beat_id_q[3]``, where the flow read +13.3 ps.

Attempt 7. Port budgets count from the mean clock arrival at the time the
constraints are read, and the ECO stage read them before extraction. Read
again on the extracted wires, the same path read +3.8 ps in the flow, and
the ECO's hold repair then aims at it. The grade's ECO and final report
read the constraints again after each extraction. Releases 1.0 and 1.1
keep their flow as released.

Attempt 8. The layout's pins had been placed by the pin placer, which
follows the netlist, and 349 of 911 stood elsewhere than in release 1.1.
The grade now copies every signal pin from release 1.0's floorplan. With
those pins the corner gcell overflowed by one track after repair again,
now on the queue state's burst addresses drawn over SG1 to fetch.

Attempt 9. Fetch is held in the slot from 30 to 120 um, below the north
band's top, where release 1.0 placed most of it. Its inputs then come from
below the north band and only its address outputs run up the slot. Both
global routes are clean, the tightest area is 112% against 117 to 119%
before, 0.3% of the die is above 100% against 2.4%, and detailed routing
left no violation.

3 Result
========

.. table:: Flow timing of attempt 9, in ps

   ==========  ========  =======  ========  =======
   Stage       SS setup  SS hold  FF setup  FF hold
   ==========  ========  =======  ========  =======
   Placed      +62.0     n/a      +227.5    n/a
   Tree        +31.1     +31.2    +198.8    +12.0
   Global      +28.1     +21.2    +192.9    +7.8
   Routed      +44.6     -20.4    +209.1    -20.8
   ECO         +44.7     +25.5    +209.1    +12.0
   ==========  ========  =======  ========  =======

The own scripts on the final layout: SLVT 3.06% of 43,558 cells, start
utilization 52.21%, final 53.73%, 2,462 hold buffers, core clock
insertion 299.9 ps at SS and 182.6 ps at FF with 28.7 ps of skew, trunk
wire 98.2% on M6 and M7, no shape on the 607 reserved M6 and 911 reserved
M7 tracks, equivalence with the patched RTL proven, and the scan shift and
reset simulations pass on all 8 chains (7 of 1,146 flops and 1 of 90, none
inverting). No RTL change was needed. Sign-off of this layout is recorded
with the release run.
