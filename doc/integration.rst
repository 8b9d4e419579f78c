.. ===========================================================================
.. integration.rst : hard-block data for chip integration of cfu
.. ===========================================================================

=====================
CFU block integration
=====================

1 Outline
=========

The command fetch unit is handed to the chip as one flat hard block, top
module ``cfu``, in ASAP7 at 800 MHz. It holds nine ``fakeram_256x128``
macros in a staircase, the standard cells of ten units between them, and
909 signal pins on three edges. Its function and ports are given in CFU
specification and CFU ports, registers and ordering, and the data needed to
place, connect, clock, reset, test and power it are given here.

The block is handed over in two releases. Release 1.0 is the signed-off
block (Run 010: release 1.0), whose layout is that of Run 009. Release 1.1
adds write protection of namespaces, and is built by the ECO ``nswp`` on the
routed layout of release 1.0 (CFU specification, section 13). The ECO keeps
release 1.0's outline, macros, tracks, pins, clock tree, power grid, port
budgets and resets, so the data of sections 1 to 6 and 8.1 hold for both
releases. The sign-off of release 1.1 found no change to the pins, pin
order, outline, placement or clock tree of release 1.0 beyond the new
register and the three tie cells that the ECO removes (Run 011). At the
chip, release 1.1 differs in scan chain 5 (section 7), in its measured
figures and in its views (section 9.4).

Release 1.2 is the 933 MHz speed grade of release 1.1: the same function
in a new layout with ``core_clk`` at 1,070 ps (CFU specification, section
14). It keeps release 1.0's outline, macro places, tracks, pins, pin order,
power grid, resets and port budgets in picoseconds, so sections 1 to 3, 6
and 8.1 hold for it too. Its clock tree, scan chains, hold buffers, Vt mix
and views are its own (sections 4.2, 5.1, 7, 8.2 and 9.4), and its figures
come from Run 016, the release run of all three releases.

Release 1.3 is release 1.2's routed layout with 43 groups of spare cells in
free sites (CFU specification, section 15). No cell of release 1.2 moved,
so everything that this document gives for release 1.2 holds for release
1.3, apart from the spare cells (section 11), the clock leaves that their
flops join (section 4.2) and the views (section 9.4). Its figures come from
Run 018, the release run of all four releases.

Release 1.4 is release 1.3's layout with ``CTRL.WZ_REJECT`` made from ten
of its spare cells in M1 to M5 and V1 to V4 alone (CFU specification,
section 16). Its cell layers and M6 to M9 are release 1.3's shape for
shape, so everything that this document gives for release 1.3 holds for
release 1.4, apart from the register (section 12), scan chain 3 (section
7) and the views (section 9.4). Its figures come from Run 020, the release
run of all five releases.

Every figure names the run that made it. Unless a row or a sentence names
release 1.1, the figures in this document are release 1.0's and come from
Run 009: scan chains in clock-tree order, whose layout was built by the flow
of commit ``1eddbe3`` and passed the full sign-off. The figures of release
1.1 come from Run 011: ECO nswp, the full sign-off of the ECO's
configuration with the own scripts (``make nswp-signoff``), which gave
SIGNOFF PASS with 30 checks passed. They are kept in tables so that a later
run can replace them row by row or add rows of its own. Where a table draws
on a report that the run record does not quote, the table's title or source
column names that report.

.. figure:: images/cfu_layout.png
   :width: 100%

   Final layout of Run 009: macros by role, standard cells by unit, and the
   pin groups on the die edge.

The outline and contents of the block are listed below, with the cell
counts and utilization of both releases.

.. table:: Outline

   ===========================  ==========================================  ======================
   Item                         Value                                       Source
   ===========================  ==========================================  ======================
   Die                          233.28 x 155.52 um, 36,279.7 um2            Run 009, sign-off
   Core                         231.66 x 154.44 um, lower left corner at    Run 009, sign-off
                                (0.81, 0.54) um
   Utilization                  51.90% at the floorplan, 53.47% final,      Run 009,
                                padding excluded                            utilization report
   Utilization, release 1.1     53.48% final, padding excluded              Run 011,
                                                                            utilization report
   Standard cells               37,866 synthesized, 42,988 placed           Run 009, sign-off
   Standard cells, release 1.1  38,198 synthesized, 42,994 placed           Run 011, sign-off
   Macros                       9 x ``fakeram_256x128``, 16.72 x 84.0 um,   CFU specification,
                                2 um halo                                   section 9.2
   Signal routing               M2 to M7, no net above M7                   Run 009, sign-off
   Supply                       M1 and M2 rails, M5, M8 and M9 straps,      CFU specification,
                                M9 straps are the power pins                section 9.5
   ===========================  ==========================================  ======================

The macros stand at the positions below, given as the lower left corner of
each macro's outline in die coordinates and with the orientation of the
final DEF of Run 009.

.. table:: Macro positions

   ====  ==========================  ==================  ===========
   Role  Instance                    Lower left (um)     Orientation
   ====  ==========================  ==================  ===========
   QB0   u_qstate.u_bank0.u_macro    (0.810, 70.968)     S
   QB1   u_qstate.u_bank1.u_macro    (34.324, 70.968)    FS
   QB2   u_qstate.u_bank2.u_macro    (51.044, 70.968)    S
   QB3   u_qstate.u_bank3.u_macro    (84.558, 70.968)    FS
   SG0   u_stage.u_sg0.u_macro       (101.278, 70.968)   S
   SG1   u_stage.u_sg1.u_macro       (134.792, 70.968)   FS
   NS    u_parse.u_ns.u_macro        (165.516, 0.576)    N
   CX0   u_ctx.u_cx0.u_macro         (182.236, 0.576)    FN
   CX1   u_ctx.u_cx1.u_macro         (215.750, 0.576)    N
   ====  ==========================  ==================  ===========

2 Origin and placement grid
===========================

2.1 Origin and tracks
---------------------

The die origin is the lower left corner of the die, and every coordinate in
this datasheet and in the views counts from it. The routing tracks are made
by the kit's track script from that origin. The layers that matter at the
block boundary are listed below.

.. table:: Tracks from the die origin

   =====  ==========  =========  ==========  ===============================
   Layer  Direction   Pitch      Offset      Use at the boundary
   =====  ==========  =========  ==========  ===============================
   M4     horizontal  0.048 um   0.012 um    East edge pins
   M5     vertical    0.048 um   0.012 um    North and south edge pins
   M6     horizontal  0.064 um   0.016 um    Reserved tracks
   M7     vertical    0.064 um   0.016 um    Reserved tracks
   =====  ==========  =========  ==========  ===============================

Every M6 and M7 track k with k mod 4 = 3, counted from the die origin, is
obstructed across the whole block and left empty for the chip's buses
(CFU specification, section 9.4). Track k stands at 0.016 + 0.064 k um, so
the reserved tracks are centred at 0.208 + 0.256 j um, in y on M6 and in x
on M7. The die is a whole number of pitches on both layers (3,645 x 0.064 =
233.28 um and 2,430 x 0.064 = 155.52 um). The reserved tracks and the rule
report's count of shapes on them are given below.

.. table:: Reserved tracks

   =====  ===============  =====================  ==============  =======
   Layer  Reserved tracks  Centres (um)           Shapes on them  Source
   =====  ===============  =====================  ==============  =======
   M6     607              y = 0.208 + 0.256 j    0               Run 009
   M7     911              x = 0.208 + 0.256 j    0               Run 009
   =====  ===============  =====================  ==============  =======

The rule report of release 1.1's layout also counts no shape on the
reserved tracks of either layer (Run 011).

2.2 Placement grid
------------------

The block must be placed unrotated (orientation N) with its origin on a
multiple of 0.256 um in x and in y from the chip's origin. This assumes that
the chip makes its M6 and M7 tracks with the same script, at 0.016 +
0.064 m um from its own origin, and reserves its tracks m with m mod 4 = 3.

The grid follows from the track positions. With the block at (X, Y), block
track k lies at X + 0.016 + 0.064 k in chip coordinates. It falls on a chip
track only if X is a multiple of the pitch, 0.064 um, and it is then chip
track m = k + X / 0.064. The reserved tracks keep their phase (m mod 4 = 3
exactly where k mod 4 = 3) only if X / 0.064 is a multiple of 4, which gives
4 x 0.064 = 0.256 um. The same holds for Y on M6.

A mirrored or rotated block does not line up. Mirrored about its vertical
axis, M7 track k lands at 233.28 - 0.016 - 0.064 k from the block's new
lower left corner, which is 0.032 um (half a pitch) off the chip's tracks, because
the die is a whole number of pitches while the tracks stand 0.016 um in from
the origin.

Note that 0.256 um keeps only the M6 and M7 tracks in line. If the chip
also wants the edge pins on its own M4 and M5 tracks (pitch 0.048 um), the
grid becomes 0.768 um, the least common multiple of 0.256 and 0.048 um.

3 Pins
======

The 909 signal pins stand on the north, east and south edges, and the west
edge has none. North and south pins are 0.024 x 0.084 um on M5, east pins
0.084 x 0.024 um on M4, each touching the die edge and set 0.144 um apart
along it. Positions below are pin centres along the edge from the die
origin, read from the final DEF of Run 009. The exact position of every pin
is in the LEF view.

3.1 North edge
--------------

The north edge (y = 155.52 um) carries the doorbell and the AXI4 read
master, both on M5.

.. table:: North edge pins, Run 009

   ==========  =========  ====  ===  ====  =====  =====================
   Interface   Ports      Pins  In   Out   Layer  x (um)
   ==========  =========  ====  ===  ====  =====  =====================
   Doorbell    db_*       28    27   1     M5     78.060 to 84.540
   AXI4 read   axi_*      366   266  100   M5     153.516 to 206.076
   ==========  =========  ====  ===  ====  =====  =====================

3.2 East edge
-------------

The east edge (x = 233.28 um) carries the ports to the FTL and the DTE on M4,
above CX1.

.. table:: East edge pins, Run 009

   ============  =========  ====  ===  ====  =====  =====================
   Interface     Ports      Pins  In   Out   Layer  y (um)
   ============  =========  ====  ===  ====  =====  =====================
   Context       ctx_*      267   9    258   M4     86.700 to 125.004
   Sub-request   sr_*       134   1    133   M4     125.148 to 144.300
   Tag return    tr_*       10    9    1     M4     144.444 to 145.740
   ============  =========  ====  ===  ====  =====  =====================

3.3 South edge
--------------

The south edge (y = 0) carries the clocks, the resets, the APB slave and the
scan ports on M5, west of NS. From west to east they stand as below.
``apb_clk`` stands among the APB pins.

.. table:: South edge pins, Run 009

   ================  ==========================  ====  ===  ====  =====  =====================
   Interface         Ports                       Pins  In   Out   Layer  x (um)
   ================  ==========================  ====  ===  ====  =====  =====================
   Core clock        core_clk                    1     1    .     M5     2.892
   Scan              scan_in[3:0]                4     4    .     M5     6.060 to 6.492
   Scan              scan_en                     1     1    .     M5     80.940
   Scan              scan_mode                   1     1    .     M5     96.060
   Resets            core_rst_n                  1     1    .     M5     96.204
   Resets            apb_rst_n                   1     1    .     M5     96.348
   APB               apb_p*, apb_irq             82    47   35    M5     96.492 to 108.300
   APB clock         apb_clk                     1     1    .     M5     98.364
   Scan              scan_out[7:0]               8     .    8     M5     118.812 to 119.820
   Scan              scan_in[7:4]                4     4    .     M5     163.020 to 163.452
   ================  ==========================  ====  ===  ====  =====  =====================

The scan outputs stand in the order 7, 3, 2, 1, 0, 4, 5, 6 from the west.

3.4 Power pins
--------------

VDD and VSS are M9 straps 1.6 um wide that run the height of the core, from
y = 0.531 to 154.989 um. Each rail has 23 straps (k = 0 to 22) at a pitch
of 10.24 um, and the two rails alternate every 5.12 um.

.. table:: Power pins, Run 009

   ====  =====  ======  ====================  ==================
   Net   Layer  Straps  Centres (um)          Span in y (um)
   ====  =====  ======  ====================  ==================
   VDD   M9     23      x = 7.12 + 10.24 k    0.531 to 154.989
   VSS   M9     23      x = 2.00 + 10.24 k    0.531 to 154.989
   ====  =====  ======  ====================  ==================

4 Clocks
========

4.1 Clock entry
---------------

``core_clk`` enters at the southwest corner, on M5 at x = 2.892 um of the
south edge. Its tree runs its trunk on M6 and M7 from that corner to the
clock gates of each region (CFU specification, section 9.6). ``apb_clk``
enters on the south edge at x = 98.364 um, among the APB pins, and drives
the 90 flops of the APB domain. The two clocks are asynchronous, and
every path between them passes a synchronizer or is held behind one
(CFU specification, section 8.3).

4.2 Insertion delay and skew
----------------------------

The bridge and the DRAM controller must be balanced against the insertion
delay below. The port budgets of section 5 count from the clock arrival at
the block's register nearest the mean, so the chip's clock at its own
interface registers should arrive with that mean. The sign-off reads the
arrival at every register clock pin, and its figures are the same in func
and shift mode.

.. table:: Register clock arrival in ps, release 1.0, sign-off timing tables of Run 009

   ========  ======  =====  ========  ========  =====
   Clock     Corner  Mean   Earliest  Latest    Skew
   ========  ======  =====  ========  ========  =====
   core_clk  SS      259.3  250.4     278.1     27.7
   core_clk  TT      195.9  187.3     209.2     22.0
   core_clk  FF      160.2  151.7     172.2     20.5
   apb_clk   SS      74.6   72.5      77.4      4.8
   apb_clk   TT      55.4   53.8      57.6      3.8
   apb_clk   FF      44.3   42.8      46.3      3.5
   ========  ======  =====  ========  ========  =====

For release 1.1 the sign-off report gives the mean arrival at each corner,
listed below, and a skew of 27.7 ps for ``core_clk`` at SS (Run 011). The
means are those of release 1.0.

.. table:: Register clock arrival in ps, release 1.1, sign-off report of Run 011

   ========  ======  =====
   Clock     Corner  Mean
   ========  ======  =====
   core_clk  SS      259.3
   core_clk  TT      195.9
   core_clk  FF      160.2
   apb_clk   SS      74.6
   apb_clk   TT      55.4
   apb_clk   FF      44.3
   ========  ======  =====

The clock report counts the macro clock pins as well. In both releases
each macro's clock stands 3.7 to 13.0 ps ahead of the mean arrival at the
registers that feed it, within the 0 to 20 ps of CFU specification,
section 9.6. The report gives the latest arrival on the late, derated edge,
and the skew between the middles of the early and late arrivals, at the
slow and fast corners.

.. table:: Clock arrival with the macros in ps, clock reports of Run 009 (release 1.0) and Run 011 (release 1.1)

   ========  ======  ===========  ========  ===========  ========
   Clock     Corner  Latest 1.0   Skew 1.0  Latest 1.1   Skew 1.1
   ========  ======  ===========  ========  ===========  ========
   core_clk  SS      297.2        32.5      297.2        32.5
   core_clk  FF      182.4        22.7      182.4        22.7
   apb_clk   SS      83.6         4.7       83.6         4.7
   apb_clk   FF      49.8         3.5       49.8         3.5
   ========  ======  ===========  ========  ===========  ========

Release 1.2 has a clock tree of its own. Its mean arrival at SS is
263.6 ps, 4.3 ps later than release 1.0's 259.3 ps, to which a chip built
for the 800 MHz part balanced its interface registers. The sign-off gives
the means below, and the clock report the latest arrival and skew with the
macro clock pins.

.. table:: Register clock arrival in ps, release 1.2, sign-off report and clock report of Run 016

   ========  ======  =====  ==========================  ===========================
   Clock     Corner  Mean   Latest, macros included      Skew, macros included
   ========  ======  =====  ==========================  ===========================
   core_clk  SS      263.6  299.9                       28.7
   core_clk  TT      196.8  .                           .
   core_clk  FF      159.2  182.6                       20.5
   apb_clk   SS      89.7   98.9                        1.7
   apb_clk   TT      66.7   .                           .
   apb_clk   FF      53.5   59.7                        2.4
   ========  ======  =====  ==========================  ===========================

The clock report runs at SS and FF only. Each macro's clock in release 1.2
stands 6.7 to 13.6 ps ahead of the mean arrival at its feeding registers at
SS and 3.9 to 8.3 ps at FF, within 0 to 20 ps. The farthest of its 903
``core_clk`` port registers stands 11.4 ps from the mean at SS (11.1 ps at
TT, 11.8 ps at FF), and the farthest of the 82 ``apb_clk`` port registers
0.9 ps. Clock slew is 32.2 ps at TT (Run 016).

Release 1.3 keeps release 1.2's tree and hangs the 86 spare flops on 43 of
its ungated leaves. The mean arrival is 263.8 ps at SS, 197.0 ps at TT and
159.3 ps at FF, the latest 302.1 ps at SS and 184.8 ps at FF, and the skew
with the macros 30.4 ps and 22.4 ps. The farthest port register stands
11.8 ps from the mean at SS. The worst clock slew, 46.9 ps at TT, is at the
spare flop at the end of the longest new branch (Run 018).

The registers at the ports stand close to the mean. In release 1.0 the
sign-off finds the farthest of the 904 ``core_clk`` port registers 7.5 ps
from the mean at SS, 6.2 ps at TT and 6.7 ps at FF, and the farthest of the
82 ``apb_clk`` port registers 2.7 ps, 2.2 ps and 2.0 ps from it (Run 009,
func mode). Release 1.1 gives the same six figures (Run 011). Clock slew is
30.3 ps at TT in both releases (Run 009, Run 011).

5 Port budgets
==============

5.1 Functional mode
-------------------

The constraints give each interface an external delay, the part of the
clock period taken outside the block, counted from the register clock
arrival nearest the mean of section 4.2. The block's own share is the
period less that delay and the 40 ps of setup uncertainty. The minimum
external delay is 0 on every port. Inputs are driven by a
``BUFx4_ASAP7_75t_L`` and outputs carry 5 fF. The budgets of functional
mode are listed below.

.. table:: Port budgets, func

   ================================  =========================  ========  ===========  ===========
   Interface                         Ports                      Clock     Outside      Inside
   ================================  =========================  ========  ===========  ===========
   Doorbell                          db_*                       core_clk  500 ps       710 ps
   AXI4 read                         axi_*                      core_clk  625 ps       585 ps
   Sub-request                       sr_*                       core_clk  450 ps       760 ps
   Tag return                        tr_*                       core_clk  450 ps       760 ps
   Context                           ctx_*                      core_clk  450 ps       760 ps
   APB                               apb_p*, apb_irq            apb_clk   4,000 ps     5,960 ps
   Scan, chains 0 to 6               scan_in[6:0],              core_clk  500 ps       710 ps
                                     scan_out[6:0]
   Scan, chain 7                     scan_in[7], scan_out[7]    apb_clk   4,000 ps     5,960 ps
   Scan enable and mode              scan_en, scan_mode         core_clk  500 ps       710 ps
   Core reset                        core_rst_n                 core_clk  500 ps       .
   APB reset                         apb_rst_n                  apb_clk   4,000 ps     .
   ================================  =========================  ========  ===========  ===========

Every port is registered at the block edge except ``ctx_req_valid`` and
``ctx_req_tag``, which reach the context macros' address pins through a
multiplexer, so their 760 ps include the macro setup (CFU ports, registers
and ordering, section 6). The scan ports are static in functional mode, and
sign-off holds ``scan_en`` and ``scan_mode`` at 0.

Some paths are bounded rather than timed against a clock. Each reset must
reach the first stage of its synchronizer within one period of its clock
(1.25 ns for ``core_rst_n``, 10 ns for ``apb_rst_n``), with hold not
checked. Paths between ``core_clk`` and ``apb_clk`` are held to one core
period (1.25 ns) either way, without clock latency and with hold not
checked.

The port paths of release 1.0 (Run 009) leave the slack below, read from the
sign-off report on the worst port path at each corner.

.. table:: Port path slack, func, release 1.0, Run 009

   ======================  ========  ========  ========  =============================
   Check                   SS        TT        FF        Worst port
   ======================  ========  ========  ========  =============================
   Output setup            +277.1    +375.9    +433.1    axi_rready
   Output hold             +65.8     +45.6     +32.8     sr_offset[3]
   ======================  ========  ========  ========  =============================

The worst slack over all paths of release 1.0 is given below. At SS the worst
setup path ends at an SRAM data input (``u_qstate.u_bank3.u_macro``), so it
rests on the macro's typical view. At TT and FF it starts at
``axi_arready``.

.. table:: Slack over all paths, func, release 1.0, Run 009

   ======================  ========  ========  ========
   Check                   SS        TT        FF
   ======================  ========  ========  ========
   Setup                   +78.7     +255.6    +331.8
   Hold                    +30.7     +17.7     +10.5
   ======================  ========  ========  ========

The port paths of release 1.1 leave the slack below, from the same report of
Run 011. The worst ports are those of release 1.0.

.. table:: Port path slack, func, release 1.1, Run 011

   ======================  ========  ========  ========  =============================
   Check                   SS        TT        FF        Worst port
   ======================  ========  ========  ========  =============================
   Output setup            +277.1    +375.2    +434.0    axi_rready
   Output hold             +65.8     +44.8     +33.7     sr_offset[3]
   ======================  ========  ========  ========  =============================

The worst slack over all paths of release 1.1 is given below. Its worst
setup paths are those of release 1.0, into an SRAM data input of
``u_qstate.u_bank3.u_macro`` at SS and from ``axi_arready`` at TT and FF.

.. table:: Slack over all paths, func, release 1.1, Run 011

   ======================  ========  ========  ========
   Check                   SS        TT        FF
   ======================  ========  ========  ========
   Setup                   +78.7     +256.3    +330.9
   Hold                    +31.0     +17.7     +10.5
   ======================  ========  ========  ========

Slack is in ps.

Release 1.2, the 933 MHz grade, runs ``core_clk`` at 1,070 ps and keeps
every outside figure of the table in picoseconds, since the chip's wires to
the neighbours keep their length (CFU specification, section 14.2). The
block's own share shrinks by the 180 ps of the period, as below. The
bounded paths keep their form at one period of 1,070 ps.

.. table:: Port budgets, func, release 1.2

   ================================  =========================  ========  ===========  ===========
   Interface                         Ports                      Clock     Outside      Inside
   ================================  =========================  ========  ===========  ===========
   Doorbell                          db_*                       core_clk  500 ps       530 ps
   AXI4 read                         axi_*                      core_clk  625 ps       405 ps
   Sub-request                       sr_*                       core_clk  450 ps       580 ps
   Tag return                        tr_*                       core_clk  450 ps       580 ps
   Context                           ctx_*                      core_clk  450 ps       580 ps
   APB                               apb_p*, apb_irq            apb_clk   4,000 ps     5,960 ps
   Scan, chains 0 to 6               scan_in[6:0],              core_clk  428 ps       602 ps
                                     scan_out[6:0]
   Scan, chain 7                     scan_in[7], scan_out[7]    apb_clk   4,000 ps     5,960 ps
   Scan enable and mode              scan_en, scan_mode         core_clk  428 ps       602 ps
   Core reset                        core_rst_n                 core_clk  428 ps       .
   APB reset                         apb_rst_n                  apb_clk   4,000 ps     .
   ================================  =========================  ========  ===========  ===========

The port paths and the worst slack over all paths of release 1.2 are
given below, from the sign-off report of Run 016, beside release 1.1's from
the same run. The worst setup path of the grade at every corner starts at
``axi_arready`` and ends at the enable of fetch's issue clock gate, inside
the AXI4 budget of 405 ps; the worst output is ``axi_rready`` for setup and
``sr_offset[4]`` for hold.

.. table:: Port and overall slack, func, releases 1.1 and 1.2, Run 016

   ======================  ==========  ==========  ==========  ==========  ==========  ==========
   Check                   1.1 SS      1.2 SS      1.1 TT      1.2 TT      1.1 FF      1.2 FF
   ======================  ==========  ==========  ==========  ==========  ==========  ==========
   Output setup            +277.1      +168.5      +375.2      +240.8      +434.0      +281.7
   Output hold             +65.8       +72.0       +44.8       +50.6       +33.7       +35.9
   Setup, all paths        +78.7       +44.0       +256.3      +150.4      +330.9      +209.1
   Hold, all paths         +31.0       +29.5       +17.7       +18.9       +10.5       +10.3
   ======================  ==========  ==========  ==========  ==========  ==========  ==========

Slack is in ps. Release 1.2's output setup is 108.6 ps less than release
1.1's at SS, against the 180 ps that the shorter period takes from every
output budget.

5.2 Shift mode
--------------

In shift mode both clocks run at 10 ns, and every port, scan ports
included, has 4,000 ps outside the block on its clock, which is the
tester's timing.

6 Resets
========

6.1 Lengths and order
---------------------

Both resets are active low and asynchronous at the pin. Each passes a
two-flop synchronizer with no reset of its own into a synchronous reset of
its domain, so the block enters and leaves reset only while its clocks run,
and every register clears at a clock edge. The minimum lengths below follow
from the synchronizers (CFU specification, section 8.2).

.. table:: Reset lengths

   ==========  ===========================  ==============================================
   Reset       Minimum                      Reason
   ==========  ===========================  ==============================================
   core_rst_n  32 core_clk cycles (40 ns)   Core synchronizer, then the APB side must see
                                            the core in reset through its own synchronizer
   apb_rst_n   4 apb_clk cycles (40 ns)     APB synchronizer and one cycle to clear the
                                            slave
   ==========  ===========================  ==============================================

Either reset may be applied alone, and both may be applied together, in
which case the APB side ends every access with PSLVERR until the core has
finished its scrub. The testbench applies each alone and both together, on
the RTL and on the final netlist of release 1.0 (Run 009) and on the patched
RTL and the final netlist of release 1.1 (Run 011). The AXI bridge, the FTL's
sub-request consumer and the DTE must be reset with the core, because tags
and bursts held outside the block do not survive a core reset (CFU ports,
registers and ordering, section 7.1). Before a core reset in operation,
software sets ``CTRL.FETCH_STOP``, waits for ``STATUS.IDLE`` and then resets
the core (CFU specification, section 8.4). After the core reset is released,
the block scrubs its queue banks and namespace table for 256 cycles, and
``STATUS.READY`` rises 256 and a few cycles after the release.

In ``scan_mode`` the synchronizers are bypassed, so the tester drives each
reset in step with the clocks.

6.2 Effect of each reset alone
------------------------------

The effect of each reset at the ports is listed below (CFU specification,
section 8.2, and CFU ports, registers and ordering, section 7.1).

.. table:: Effect of each reset alone at the ports

   ==========  ====================================================================
   Reset       Ports
   ==========  ====================================================================
   core_rst_n  ``db_ready``, ``axi_rready``, ``tr_ready`` and ``ctx_req_ready`` are
               0, and ``axi_arvalid``, ``sr_valid`` and ``ctx_rsp_valid`` are 0,
               in reset and through the 256-cycle scrub. An APB access starting
               in that time ends with ``apb_pslverr`` and reads 0. One in
               progress at the reset either completes with its whole answer,
               if the APB side saw its acknowledge before it saw the core in
               reset, or ends with ``apb_pslverr`` and reads 0.
               Every queue and namespace is deleted and every tag freed.
   apb_rst_n   ``apb_pready`` and ``apb_pslverr`` are 0, ``apb_prdata`` is 0 and
               ``apb_irq`` is low until the interrupt level is synchronized again.
               Every core port keeps working. Queues, namespaces and registers
               keep their values. An access that the core had already taken
               completes in the core without an acknowledge, and software treats
               it as of unknown effect.
   ==========  ====================================================================

7 Scan
======

Full scan uses eight chains. Chains 0 to 6 hold the ``core_clk`` flops and
chain 7 the ``apb_clk`` flops, so no chain passes between the clocks and no
lockup latch is needed. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. No chain ends on the first stage of a synchronizer. The
chains are cut from a walk of the clock tree, by clock gate after placement
and again by leaf buffer after clock tree synthesis, so that neighbours in a
chain share most of their clock path (CFU specification, section 8.5). The
scan flop has only an inverted output, so a chain with an odd number of
flops inverts. The 8,111 scan flops of release 1.0's final netlist and the
8,112 of release 1.1's and of release 1.2's are shared out as below.

.. table:: Scan chains, scan chain reports of Run 009 (release 1.0), Run 011 (release 1.1) and Run 016 (release 1.2)

   =====  ========  =========  ===========  =========  ===========  =========  ===========
   Chain  Clock     Flops 1.0  Inverts 1.0  Flops 1.1  Inverts 1.1  Flops 1.2  Inverts 1.2
   =====  ========  =========  ===========  =========  ===========  =========  ===========
   0      core_clk  1,146      no           1,146      no           1,146      no
   1      core_clk  1,146      no           1,146      no           1,146      no
   2      core_clk  1,146      no           1,146      no           1,146      no
   3      core_clk  1,146      no           1,146      no           1,146      no
   4      core_clk  1,146      no           1,146      no           1,146      no
   5      core_clk  1,146      no           1,147      yes          1,146      no
   6      core_clk  1,145      yes          1,145      yes          1,146      no
   7      apb_clk   90         no           90         no           90         no
   =====  ========  =========  ===========  =========  ===========  =========  ===========

Release 1.1's stage register ``u_parse.stage_write_protect`` hangs on the
leaf buffer of ``u_parse.stage_func[4]`` and sits in chain 5 between that
flop and ``u_parse.stage_func[3]`` (CFU specification, section 13.5). Chain
5 is therefore one flop longer in release 1.1, and its polarity from
``scan_in[5]`` to ``scan_out[5]`` flips. The other chains are the same in
both releases. Release 1.2's chains are cut from its own clock tree in the
same way, seven of 1,146 ``core_clk`` flops and one of 90 ``apb_clk``
flops, so none inverts. Its flops stand in other chains and other orders
than in releases 1.0 and 1.1. Scan patterns made for one release do not fit
another.

Release 1.3 keeps release 1.2's chains, its spare flops in none. Release
1.4 stitches the new register ``spare_g07_flop0`` into chain 3 between
``u_stage.older_q[3][13]`` and ``u_stage.older_q[3][14]``, two neighbours
on its clock leaf, so chain 3 holds 1,147 flops and inverts. The other
seven chains are release 1.2's.

.. table:: Scan chains of release 1.4, scan chain report of Run 020

   =====  ========  =====  =======
   Chain  Clock     Flops  Inverts
   =====  ========  =====  =======
   0      core_clk  1,146  no
   1      core_clk  1,146  no
   2      core_clk  1,146  no
   3      core_clk  1,147  yes
   4      core_clk  1,146  no
   5      core_clk  1,146  no
   6      core_clk  1,146  no
   7      apb_clk   90     no
   =====  ========  =====  =======

Shift needs ``scan_en`` and ``scan_mode`` at 1 and both clocks at 10 ns.
``scan_en`` also enables every clock gate, and ``scan_mode`` bypasses the
reset synchronizers. Each ``scan_out`` is driven by an AND2 of its chain's
last flop and ``scan_mode``, placed at the pin, so every ``scan_out`` is 0 in
functional mode, where the last flop may hold an unknown value. Shift timing
and the shift simulation of each release's final netlist are given below.

.. table:: Scan shift results, Run 009 (release 1.0), Run 011 (release 1.1) and Run 016 (release 1.2)

   ================================  ====================  ====================  ====================
   Figure                            Release 1.0           Release 1.1           Release 1.2
   ================================  ====================  ====================  ====================
   Shift setup slack, SS             +5.44 ns              +5.44 ns              +5.32 ns
   Shift hold slack, SS and FF       +30.7 ps, +10.5 ps    +31.0 ps, +10.5 ps    +29.5 ps, +10.3 ps
   Shift through every chain         pass, also with       pass, also with       pass, also with
                                     apb_clk 2.5 ns late   apb_clk 2.5 ns late   apb_clk 2.5 ns late
   ================================  ====================  ====================  ====================

8 Power
=======

8.1 Drop and bump map
---------------------

The static drop was computed with one ideal feed point for each chip bump on
the M9 straps, 15 for each rail, as the sign-off configuration sets them.
The bumps of one rail stand 51.2 um apart in x (five strap pitches) and
50 um apart in y, and VSS is offset from VDD by half a pitch in x and y.

.. table:: Bump map for the drop

   ====  =================================  ==================
   Rail  x (um)                             y (um)
   ====  =================================  ==================
   VDD   27.6, 78.8, 130.0, 181.2, 232.4    25.0, 75.0, 125.0
   VSS   2.0, 53.2, 104.4, 155.6, 206.8     50.0, 100.0, 150.0
   ====  =================================  ==================

The drop figures of section 8.2 hold for this map. A sparser or shifted
map needs its own analysis.

8.2 Drop and power figures
--------------------------

The drop and power figures of both releases are listed below. The supply
is 0.7 V at TT, and the limit of the drop is 3% of it on each rail
(21 mV). Release 1.0's clock network and leakage figures come from the
sign-off report of Run 009, and every release 1.1 figure from that of
Run 011.

.. table:: Drop and power, Run 009 (release 1.0) and Run 011 (release 1.1)

   ==============================  ==============================  ==============================
   Figure                          Release 1.0                     Release 1.1
   ==============================  ==============================  ==============================
   Static drop, VDD                1.235% (8.64 mV), peak at SG0   1.235% (8.64 mV), peak at SG0
   Static drop, VSS                1.206% (8.44 mV), peak at CX1   1.206% (8.44 mV), peak at CX1
   Power, TT, workload, func       47.6 mW                         47.6 mW
   Of which macros                 40.0 mW                         40.0 mW
   Of which clock network          2.4 mW                          2.4 mW
   Leakage                         1.2 mW                          1.2 mW
   ==============================  ==============================  ==============================

Release 1.2 runs the workload at 1.07 ns, and each macro is taken to draw
4.7 mW, its 4 mW at 800 MHz scaled with the clock. Its figures from the
sign-off report of Run 016 and from the leakage script on its final layout
are below, beside release 1.1's from the same run.

.. table:: Drop and power, releases 1.1 and 1.2, Run 016

   ==============================  ==============================  ==============================
   Figure                          Release 1.1                     Release 1.2
   ==============================  ==============================  ==============================
   Static drop, VDD                1.235% (8.64 mV), peak at SG0   1.442% (10.09 mV), peak at SG0
   Static drop, VSS                1.206% (8.44 mV), peak at CX1   1.405% (9.84 mV), peak at CX1
   Power, TT, workload, func       47.6 mW at 1.25 ns              55.8 mW at 1.07 ns
   Of which macros                 40.0 mW                         46.8 mW
   Of which clock network          2.4 mW                          2.9 mW
   Leakage, TT, cells alone        0.053 mW                        0.064 mW
   Leakage, SS, cells alone        0.516 mW                        0.587 mW
   Leakage, TT and SS, with        1.21 mW, 1.68 mW                1.22 mW, 1.75 mW
   the macros' typical view
   ==============================  ==============================  ==============================

The leakage rows come from the project's leakage script, which reads each
cell's Liberty at TT and at SS; the macros' leakage is that of their one
typical view at both corners. The 1,333 SLVT cells of release 1.2 raise the
cells' leakage by 21% at TT and 14% at SS.

The SRAM macro is a stand-in whose views state no real power, so each macro
is taken to draw 4 mW (CFU specification, section 10.2). The sign-off adds
that power to what the macro's Liberty view states, and the drop analysis
draws it in each of the nine macros. The macro power and the drop at the
macros are therefore estimates, and the chip must repeat the drop analysis
with the power of the SRAM it uses.

9 Views
=======

9.1 Views
---------

The views of the block are listed below. Each release has its own set,
written from its own final layout (section 9.4). Those of release 1.0 come
from the layout of Run 009.

.. table:: Views

   ============================  ========================  =================================================
   View                          File                      Content
   ============================  ========================  =================================================
   Abstract                      cfu.lef                   Outline, signal and supply pins, obstructions
   Liberty, SS                   cfu_ss.lib                Timing model at SS (0.63 V, 100 C), func mode
   Liberty, FF                   cfu_ff.lib                Timing model at FF (0.77 V, 0 C), func mode
   Netlist                       cfu.v                     Final netlist with scan chains, clock tree,
                                                           filler and tap cells
   Parasitics                    cfu_ss.spef, cfu_ff.spef  Extracted wires of the final layout
   Constraints                   sdc/cfu_func.sdc,         Constraints of each mode, plain numbers
                                 sdc/cfu_shift.sdc
   Layout                        cfu.gds                   Final GDS with the standard cells merged
   ============================  ========================  =================================================

The timing models hold ``scan_en`` and ``scan_mode`` at 0, so they describe
functional mode only. Shift timing comes from the netlist, the parasitics
and the shift constraints.

The abstract is a ``CLASS BLOCK`` macro of the die's size with its origin at
the die origin. Its 909 signal pins have the layers, shapes and directions of
the final DEF, and VDD and VSS each have their 23 M9 straps (section 3.4).
The abstract obstructs the layers as below.

.. table:: Obstructions of the abstract

   ==============  =========================================================  ==================
   Layers          Obstructed                                                 DESIGNRULEWIDTH
   ==============  =========================================================  ==================
   M1 to M3        Everywhere                                                 0.018 um
   M4, M5          Everywhere but a spacing window at each pin                0.024 um
   M6, M7          Everywhere but a stripe on each reserved track             0.032 um
   V1 to V5        Everywhere                                                 .
   M8, V6 to V8    Where the block draws them                                 .
   M9              Nowhere, the layer carries the supply pins only            .
   ==============  =========================================================  ==================

Each obstruction carries the layer's wire width as DESIGNRULEWIDTH, so the
chip's router spaces its wires from the obstruction as from a wire of that
width, not as from one wide shape. The abstract check found no wider shape
of the layout nearer a free area than its own spacing. It counts the
reserved tracks that stay free for a 0.032 um wire in the LEF: 607 of 607 on
M6 and 911 of 911 on M7 (Run 009). It also found every pin of the layout in
the LEF, every layout shape on M6 to M9 and V6 to V8 inside an obstruction
or pin, and no obstruction within spacing of a pin. The abstract of release
1.1 passes the same check with the same counts (Run 011).

The abstract declares no ``SYMMETRY``. Only R0 keeps the pins and the
reserved tracks on the chip's grid (section 2.2), so the chip's placer must
not flip or rotate the block.

The SDC file of each mode is written by the timer from the project's
constraints as they are read on the routed layout. It holds plain numbers,
with times in ps, and sources nothing. Read alone on the final netlist with
its parasitics, each file gives the same clocks, port delays, derates,
loads, driving cells, case analysis and exceptions as the project's
constraints, and the same slack on every port and edge (Run 009 for release
1.0, Run 011 for release 1.1). The port delays name with
``-reference_pin`` the clock pin of an inner register near the mean arrival
(``u_parse.stage_prp2[36]$_DFF_P_/CLK`` for ``core_clk`` and
``u_apb.cross_addr[4]$_DFFE_PP_/CLK`` for ``apb_clk``), so the files serve
the flat netlist only. Where the chip uses the Liberty model, whose
cell has no such pin, it takes the budgets of section 5 instead.

9.2 Rebuilding the views
------------------------

``make views`` writes the views into ``build/backend/views`` from the final
layout and checks them. The GDS is copied from the final stage, and the LEF
is written from the final DEF. The netlist, the parasitics of each corner
and the Liberty models for SS and FF are written in one session per corner,
which extracts the parasitics, reads them back and writes the timing model
under the functional constraints. Those constraints are copied without the
driving cell, which names a cell of the slow library in every corner. The
SDC of each mode is then written by the timer as section 9.1 describes.

Three checks follow. The abstract is compared with the final DEF and read
back by OpenROAD and KLayout. Each mode's SDC is read alone and compared
with the project's constraints. The timing models are compared with flat
timing (section 9.3). Each check must also fail on a spoiled view kept with
the project's tests.

The LEF and the two Liberty models are committed under ``views/``, copied
from a build that passed its checks. Every full sign-off run compares the
rebuilt views with the committed ones. In Run 009 the LEF was equal and no
Liberty entry differed. In Run 011 the same held for the views of release
1.1 against those in ``views/release-1.1``. The GDS, netlist, parasitics
and SDC files are rebuilt by make and not committed.

``make nswp-views`` builds and checks the views of release 1.1 in the same
way from the ECO's final layout, and ``make nswp-copy-views`` copies its LEF
and Liberty models to ``views/release-1.1``.

9.3 Models against the block
----------------------------

The models give the clock insertion of section 4.2 as clock-tree arcs on
the clock ports (``min_clock_tree_path`` and ``max_clock_tree_path``),
beside the port arcs. An input arc gives the setup or hold time at the port,
and an output arc the delay to the port, both from the clock edge at the
block's registers. A timer that propagates clocks adds the insertion, so the
models match flat timing only when the chip times them with propagated
clocks and the same derates as the block's constraints (5% early and late on
cells and nets). With ideal clocks the insertion is left out, and the output
arcs read short by about the insertion delay.

The view check times 120 arcs of 30 ports at each corner, a few ports of
every interface, once through the model in a wrapper and once flat from the
final netlist and parasitics, under the same constraints. A model arc may be
looser than flat timing by at most 2 ps or 1%, whichever is larger, and
stricter by at most 25 ps. A positive difference makes the model stricter
for setup, hold and the latest output, and a negative one for the earliest
output. Named paths of each interface are listed below.

.. table:: Timing model against flat timing in ps, release 1.0, view check of Run 009

   ===========  ===============  ========================  ========  ========  ========  ========  ========  ========
   Interface    Port             Arc                       SS model  SS flat   SS diff.  FF model  FF flat   FF diff.
   ===========  ===============  ========================  ========  ========  ========  ========  ========  ========
   Doorbell     db_valid         setup rise                -88.8     -88.9     +0.13     -63.1     -63.0     -0.13
   Doorbell     db_ready         clock to output max rise  448.9     448.9     +0.00     263.5     263.3     +0.20
   AXI4 read    axi_rdata[0]     setup rise                -87.6     -87.3     -0.24     -63.5     -63.4     -0.08
   AXI4 read    axi_arready      setup fall                196.5     190.4     +6.13     81.1      78.1      +2.96
   AXI4 read    axi_rready       clock to output max fall  586.6     586.0     +0.60     321.5     321.5     +0.00
   Sub-request  sr_ready         setup rise                257.1     256.7     +0.41     123.5     123.4     +0.06
   Sub-request  sr_valid         clock to output min rise  353.7     353.9     -0.20     207.2     207.3     -0.10
   Tag return   tr_tag[0]        setup rise                -38.8     -44.4     +5.57     -38.9     -41.9     +2.99
   Tag return   tr_ready         clock to output max rise  431.6     431.5     +0.10     251.2     251.3     -0.10
   Context      ctx_req_valid    setup fall                218.3     214.3     +4.05     89.0      87.3      +1.65
   Context      ctx_req_tag[0]   hold fall                 123.8     107.5     +16.30    114.0     105.4     +8.60
   Context      ctx_rsp_data[0]  clock to output max rise  384.1     384.1     +0.00     224.7     224.5     +0.20
   APB          apb_psel         setup rise                232.1     232.5     -0.39     123.5     122.7     +0.76
   APB          apb_paddr[2]     hold fall                 1.6       -8.7      +10.34    9.4       3.7       +5.65
   APB          apb_pwdata[0]    hold fall                 2.3       -7.9      +10.24    9.8       4.2       +5.66
   APB          apb_prdata[0]    clock to output max rise  202.5     202.4     +0.10     109.1     109.1     +0.00
   ===========  ===============  ========================  ========  ========  ========  ========  ========  ========

No arc is out of bounds. No arc is looser than flat timing by more than
0.8 ps. At SS 16 of the 120 arcs and at FF 12 are stricter by more than
2 ps or 1%. The largest is the hold fall of ``ctx_req_tag[0]``, 16.3 ps at
SS and 8.6 ps at FF, followed by the hold falls of the APB inputs
(``apb_paddr[2]`` and ``apb_pwdata[0]``), about 10.3 ps at SS and 5.7 ps at
FF. These lie in the safe direction, because the model asks the chip for
more hold than the block needs. The model writer finds shorter data delays
on these hold paths than flat timing does.

The models of release 1.1 were checked on the same 120 arcs at each corner
(Run 011). The same named paths give the figures below.

.. table:: Timing model against flat timing in ps, release 1.1, view check of Run 011

   ===========  ===============  ========================  ========  ========  ========  ========  ========  ========
   Interface    Port             Arc                       SS model  SS flat   SS diff.  FF model  FF flat   FF diff.
   ===========  ===============  ========================  ========  ========  ========  ========  ========  ========
   Doorbell     db_valid         setup rise                -88.8     -88.9     +0.12     -63.1     -63.0     -0.13
   Doorbell     db_ready         clock to output max rise  448.9     448.9     +0.00     263.6     263.3     +0.30
   AXI4 read    axi_rdata[0]     setup rise                -87.6     -87.3     -0.25     -63.5     -63.5     +0.02
   AXI4 read    axi_arready      setup fall                196.5     191.4     +5.13     81.1      78.1      +2.96
   AXI4 read    axi_rready       clock to output max fall  586.6     586.0     +0.60     321.5     321.5     +0.00
   Sub-request  sr_ready         setup rise                257.1     256.7     +0.42     123.5     123.4     +0.06
   Sub-request  sr_valid         clock to output min rise  353.8     353.9     -0.10     207.2     207.3     -0.10
   Tag return   tr_tag[0]        setup rise                -38.8     -44.4     +5.57     -38.9     -41.9     +2.99
   Tag return   tr_ready         clock to output max rise  431.7     431.6     +0.10     251.2     251.3     -0.10
   Context      ctx_req_valid    setup fall                218.8     215.2     +3.55     89.2      87.5      +1.66
   Context      ctx_req_tag[0]   hold fall                 123.8     107.4     +16.40    114.0     105.5     +8.50
   Context      ctx_rsp_data[0]  clock to output max rise  384.1     384.1     +0.00     224.7     224.5     +0.20
   APB          apb_psel         setup rise                232.1     232.5     -0.38     123.5     122.7     +0.76
   APB          apb_paddr[2]     hold fall                 1.7       -8.7      +10.35    9.4       3.7       +5.66
   APB          apb_pwdata[0]    hold fall                 2.3       -7.9      +10.23    9.8       4.2       +5.65
   APB          apb_prdata[0]    clock to output max rise  202.5     202.3     +0.20     109.1     109.1     +0.00
   ===========  ===============  ========================  ========  ========  ========  ========  ========  ========

As in release 1.0, no arc is out of bounds and none is looser than flat
timing by more than 0.8 ps. At SS 16 of the 120 arcs and at FF 12 are
stricter by more than 2 ps or 1%. The largest is again the hold fall of
``ctx_req_tag[0]``, 16.4 ps at SS and 8.5 ps at FF.

9.4 Views of each release
-------------------------

The views of the releases are built from different layouts and kept
apart, as below.

.. table:: Views of each release

   =========================  ==================================  ==================================
   Item                       Release 1.0                         Release 1.1
   =========================  ==================================  ==================================
   Final layout               Run 009's, rebuilt by make and      ECO ``nswp`` on the final layout
                              checked against its released        of release 1.0 (Run 011)
                              checksum
   Built and checked by       ``make views``                      ``make nswp-views``
   Build folder               ``build/backend/views``             ``build/nswp/views``
   Committed LEF and Liberty  ``views/``                          ``views/release-1.1``
   Sign-off configuration     ``signoff/cfu.toml``                ``signoff/cfu_nswp.toml``
   =========================  ==================================  ==================================

Release 1.2, the 933 MHz grade, has views of its own, built from its own
layout.

.. table:: Views of release 1.2

   =========================  ==================================================
   Item                       Release 1.2
   =========================  ==================================================
   Final layout               new layout of release 1.1's RTL at 1,070 ps
                              (Run 015, rebuilt in Run 016)
   Built and checked by       ``make g933-views``
   Build folder               ``build/g933/backend/views``
   Committed LEF and Liberty  ``views/release-1.2``
   Sign-off configuration     ``signoff/cfu_g933.toml``
   =========================  ==================================================

Its abstract has release 1.0's outline, pins and pin order, so it replaces
release 1.1's in the chip floorplan, but its Liberty models hold the
grade's timing and must not be mixed with release 1.1's.

Release 1.3 has views of its own, built from the spare layout, with the
spare map beside them and the checksums of its final DEF, GDS, netlist,
SPEFs and SDCs, which ``make spare-check-release`` compares with a rebuild.

.. table:: Views of release 1.3

   =========================  ==================================================
   Item                       Release 1.3
   =========================  ==================================================
   Final layout               release 1.2's routed layout with 43 spare groups
                              (Run 017, rebuilt in Run 018)
   Built and checked by       ``make spare-views``
   Build folder               ``build/spare/views``
   Committed LEF and Liberty  ``views/release-1.3``, with ``spare_map.txt``
   Sign-off configuration     ``signoff/cfu_spare.toml``
   =========================  ==================================================

Its abstract holds release 1.2's 911 PIN entries unchanged and 14 more
obstruction rectangles over the spare cells, so release 1.3 replaces
release 1.2 in the chip floorplan. Its port slacks, beside release 1.2's,
are in the CFU specification, section 15.7. The hand-off SDCs name another
reference register for the port budgets, the register nearest the mean
clock arrival, which the spare flops moved by 0.3 ps. The GDS of every release is
written without a time stamp, so a rebuild gives the same file.

Release 1.4 has views of its own, built from the ECO layout in the same
way, with the used list, the spare map and the mask list beside them, and
the checksums that ``make wzr-check-release`` compares with a rebuild.

.. table:: Views of release 1.4

   =========================  ==================================================
   Item                       Release 1.4
   =========================  ==================================================
   Final layout               release 1.3's layout with the patch routed on M2
                              to M5 (Run 019, rebuilt in Run 020)
   Built and checked by       ``make wzr-views``
   Build folder               ``build/wzr/views``
   Committed LEF and Liberty  ``views/release-1.4``, with ``spare_used.txt``,
                              ``spare_map.txt`` and ``mask_list.txt``
   Sign-off configuration     ``signoff/cfu_wzr.toml``
   =========================  ==================================================

Its abstract has release 1.3's pins and outline, so it replaces release
1.3's in the chip floorplan. The mask list gives the layers to order for
the metal-only revision: M2, M3, M4 and M5 and V1, V2, V3 and V4. Every
other layer of release 1.3's masks is reused, M1 included, whose merged
shapes are unchanged.

The netlist, parasitics, timing models and GDS of one release do not
describe the other, so the chip must take every view of the block from the
same release, together with its scan chain table (section 7).

10 Not checked
==============

The items below were not checked, or were checked only in part, for the
layout of release 1.0 (Run 009). Each leaves work for the chip team.
Release 1.1 is checked by the same sign-off and own scripts, so the same
items are left open for it. Where its figures differ, the row gives them
(Run 011). Release 1.2 is checked by the same sign-off and own scripts on
its own layout, and leaves the same items open; its figures are listed
after the table (Run 016).

.. table:: Not checked

   ================================  ==============================================================
   Item                              What was left out
   ================================  ==============================================================
   Antenna                           The ASAP7 kit has no antenna rules, so no antenna check ran
                                     (Run 009).
   SRAM timing and power             The macro has a typical view only (0.7 V, 25 C), timed with a
                                     10% derate each way at every corner. Paths through the
                                     macros, their power and the drop at them are estimates.
   Hold margin at FF                 Met at +10.5 ps, but thin. The layout holds 2,522 hold
                                     buffers, 1,511 on data inputs, 509 in logic, 331 on scan
                                     inputs and 169 at macro inputs (Run 009). Release 1.1 has
                                     the same margin and buffers, because the ECO added none
                                     (Run 011).
   LVS                               The kit has no LVS deck. The sign-off traced the GDS metal and
                                     vias to the cell pins and extracted no device. The macros are
                                     black boxes taken as their LEF pins.
   DRC                               The deck ran on 77 of the die's 384 windows. The 32,305
                                     markers (32,312 in release 1.1, Run 011) of 13 rules that
                                     stock blocks break as well were not judged. The macros are
                                     black boxes.
   Parasitic corners                 One set of RC rules serves SS and FF, so the wires are the same
                                     at every corner.
   Power and drop                    The drop is static, with ideal feeds. Switching activity comes
                                     from a simulation without cell delays, so glitch power is left
                                     out.
   Clock crossings                   Checked for structure only. Pulse widths and the stability of
                                     the data were left to the testbench.
   Scan capture                      Only shift (``scan_en`` and ``scan_mode`` at 1) and func (both
                                     at 0) are constrained, so capture is not timed.
   Equivalence                       Proved with ``scan_en`` and ``scan_mode`` at 0, without the
                                     ``scan_out`` ports, which the shift simulation covers instead.
                                     The sign-off's comparison of the final netlist with the RTL
                                     left 653 of 24,786 compare points to 64 random runs of 20,000
                                     cycles, and 644 of 24,789 in release 1.1 (Run 011). The
                                     project's own equivalence check, with the same constants,
                                     proved the final netlist equal to the RTL as read by
                                     synthesis, and release 1.1's final netlist equal to the
                                     patched RTL (Run 011).
   Reserved tracks at the chip       OpenROAD's global router, in a trial with the abstract in a
                                     small top, blocked every reserved stripe, because it merges a
                                     block's obstructions on a layer into one box. Its detailed
                                     router routed nets on the reserved tracks with guides and no
                                     violation. A chip built with OpenROAD must therefore pre-route
                                     or guide its buses over the block. The trial is not part of
                                     the repository.
   Readers of the abstract           The LEF was read only by OpenROAD and KLayout.
   Hand-off netlist                  The netlist holds the filler and tap cells of the layout,
                                     505,892 fillers and 4,844 taps, none of them connected. A
                                     flow that reads it for timing or equivalence must drop them.
                                     Release 1.1's netlist holds 505,857 fillers, placed again by
                                     the ECO, and release 1.0's taps (Run 011).
   Timing models                     Only the 120 arcs of section 9.3 at each corner were compared
                                     with flat timing. The model writer leaves out path exceptions
                                     given with ``-through`` or ``-to``, so the models may be
                                     tighter than the block. No model was written for TT.
   Verification                      Two of 50 mutants survive, and the Murphi message model is
                                     stricter than the design on deleted queues (project README,
                                     Open items). The same two mutants survive on release 1.1
                                     (Run 011).
   ================================  ==============================================================

For release 1.2 (Run 016) the rows above read as follows where they
differ:

- Hold margin at FF is +10.3 ps, with 2,462 hold buffers: 1,445 on data
  inputs, 392 on scan inputs, 380 in logic, 232 at macro inputs and 13 of
  mixed ends.
- The DRC deck's stock markers number 31,105, of the same rules, and were
  not judged.
- The sign-off's comparison with the patched RTL left 581 of 7,676
  register next states and 84 of 1,251 macro inputs to 64 random runs of
  20,000 cycles, which found no difference; the project's equivalence check
  proved the final netlist equal to the patched RTL.
- The timing models differ from flat timing by at most +15.8 ps at SS and
  +8.5 ps at FF, both at ``ctx_req_tag[0]`` hold_fall, and no arc is out
  of bounds.
- The macros' power is the assumed 4.7 mW each, so the drop at the macros
  and 46.8 mW of the 55.8 mW are estimates.

For release 1.3 (Run 018) they read as release 1.2's, except that the
DRC deck's stock markers number 31,315, the hand-off netlist also holds the
559 spare cells, whose outputs are open, and their 43 tie cells, and the
spare flops are in no scan chain (section 11).
For release 1.4 (Run 020) they read as release 1.3's. Its hand-off
netlist holds the ten used spare cells as ordinary cells and 549 idle ones,
and one spare flop is in chain 3 (section 7).

11 Spare cells
==============

Release 1.3 holds 43 groups of spare cells for a later metal-only change,
one in each 20 um tile that holds 50 um2 or more of logic (CFU
specification, section 15). The spare map (``views/release-1.3/spare_map.txt``)
gives each group's tile, box, tie net and clock leaf, and each cell's place
and orientation.

.. table:: Cells of each spare group

   ==========================  ======  ================================================
   Cells                       Count   State in release 1.3
   ==========================  ======  ================================================
   ``SDFHx1_ASAP7_75t_L``      2       clock on an ungated ``core_clk`` leaf; D, SE and
                                       SI tied low; QN open; in no scan chain
   ``XOR2x1``, ``AOI22x1``,    1 each  inputs tied low, output open
   ``OAI22x1``, ``BUFx4``,
   ``AO21x1``
   ``NAND2x1``, ``NOR2x1``,    2 each  inputs tied low, output open
   ``INVx1``
   ``TIELOx1``                 1       drives every input of its group
   ==========================  ======  ================================================

The cells are LVT, named ``spare_<group>_<cell>``, and the tie cell
``tie_spare_<group>`` drives the net ``tie_spare_<group>_low``. To use a
spare, a change cuts its inputs from the tie net and wires them and its
output in metal, keeping M6 and M7 trunks and reserved tracks as the rules
ask. A spare flop is clocked already. One that takes a register's place
must also be stitched into a scan chain, or the scan rule check fails on it
and the chain table changes; a change that leaves it out of the chains
loses that register's scan coverage. The padding rule holds around every
spare, so no cell has to move to reach its pins.

12 Write Zeroes refusal
=======================

Release 1.4 adds ``CTRL`` bit 1, ``WZ_REJECT``, reset 0 with the rest of
``CTRL`` on a core reset. With it set, opcode 08h ends with status 01h,
Invalid Command Opcode, in one sub-request. Firmware sets it when
Identify Controller does not advertise Write Zeroes. The bit is sampled at
the command's context write, so it may change at any time, and a Write
Zeroes in parse while the APB write completes may take either status
(interface document, section 4.1).

The register and its logic are ten spare cells of groups g07 and g39,
listed in ``views/release-1.4/spare_used.txt`` and, with every pin's net,
in the spare map. A later change must leave them alone and choose among
the other 549 spare cells.

.. table:: Spare cells that release 1.4 uses

   ======  ===============================================  ===================================
   Group   Cells                                            Function
   ======  ===============================================  ===================================
   g07     ``flop0``                                        ``WZ_REJECT`` register, in chain 3
   g07     ``inv0``, ``aoi22``, ``nor0``                    register output, write multiplexer,
                                                            reset
   g07     ``nand0``, ``inv1``, ``nand1``                   read-back into ``cross_rdata[1]``
   g07     ``buf``                                          drives the wire to parse
   g39     ``ao21``, ``inv0``                               opcode bit 0 as parse's checks read
                                                            it
   ======  ===============================================  ===================================


13 The 1066 MHz grade
=====================

Release 1.5 is the 1066 MHz grade of release 1.4's function, a new layout
in release 1.0's outline with its pins and pin order, so it replaces any
earlier release in the chip floorplan. ``core_clk`` runs at 0.937 ns, and
the port budgets are those of section 5 in picoseconds. Every figure below
is from the release run (Run 022).

13.1 Clock
----------

The grade's tree was built for its own layout. The chip balances its
interface registers to the mean arrival below, 2.0 ps later than release
1.2's 263.6 ps at SS.

.. table:: Register clock arrival in ps, release 1.5, sign-off and clock report of Run 022

   ========  ======  =====  ==========================  ===========================
   Clock     Corner  Mean   Latest, macros included      Skew, macros included
   ========  ======  =====  ==========================  ===========================
   core_clk  SS      265.8  308.7                       33.6
   core_clk  TT      200.9  .                           .
   core_clk  FF      164.5  189.6                       24.8
   apb_clk   SS      81.9   89.8                        1.6
   apb_clk   TT      60.4   .                           .
   apb_clk   FF      48.2   52.9                        2.0
   ========  ======  =====  ==========================  ===========================

The farthest of the 903 ``core_clk`` port registers stands 18.1 ps from
the mean at SS (13.8 ps at TT, 10.9 ps at FF), within sign-off's 46.9 ps,
and the farthest of the 82 ``apb_clk`` port registers 0.9 ps. The worst
clock slew is 38.9 ps at TT, at a spare flop. Each macro's clock stands 4.2
to 15.8 ps ahead of the mean arrival at its feeding registers at SS and 3.9
to 10.8 ps at FF. Fetch's issue and slot clock gates are copied once for
each group of up to 24 of their registers, so the grade has 83 clock gates
where the RTL has 62. The copies take the gate's enable and test enable,
and sign-off's ``equiv`` and ``rtl`` pass with them.

13.2 Port slack
---------------

The table gives the grade's worst port paths at sign-off, beside release
1.4's.

.. table:: Port slack, func, Run 022 and Run 020

   ==============================  ======================  ======================
   Check                           Release 1.4 (1.070 ns)  Release 1.5 (0.937 ns)
   ==============================  ======================  ======================
   Input setup, SS, worst          +44.3 ps                +24.4 ps
                                   (``axi_arready``)       (``axi_arready``)
   Output setup, SS, TT, FF        +165.5, +238.4,         +78.7, +132.3,
                                   +280.9 ps               +163.0 ps
   Output hold, SS, TT, FF         +71.3, +49.6,           +76.5, +51.5,
                                   +36.3 ps                +36.5 ps
   Hold, FF, worst path            +10.3 ps                +8.3 ps (from ``db_qid[7]``)
   ==============================  ======================  ======================

The worst output is ``axi_rready`` from staging's register. The block's
hold at the ports is 8.3 ps at FF, which leaves the chip's 5% OCV and
10 ps of uncertainty inside the block; a top that times the block flat
reads hold a few picoseconds worse (section 9.3).

13.3 Scan and spares
--------------------

The grade's eight chains are cut from its own tree. The chip's test
program must take this table, not release 1.4's.

.. table:: Scan chains of release 1.5

   =====  ======  ========  =======
   Chain  Flops   Clock     Inverts
   =====  ======  ========  =======
   0 - 5  1,147   core_clk  yes
   6      1,141   core_clk  yes
   7      90      apb_clk   no
   =====  ======  ========  =======

The 44 spare groups (572 spare cells and 44 tie cells, 88 spare flops) sit
one in each 20 um tile of the grade's layout with 50 um2 or more of cells,
by release 1.3's rules (section 11). Every spare is idle. The map is in
``views/release-1.5/spare_map.txt``, and its names are the grade's own,
unrelated to release 1.3's groups.

13.4 Resets
-----------

The minimum lengths of section 6.1 stand: 32 ``core_clk`` cycles (29.98 ns
at 0.937 ns) and 4 ``apb_clk`` cycles. At 0.937 ns the 32 cycles no longer
cover 3 APB cycles, but the APB side needs only to see ``core_ready`` low,
and the core reset and the 256-cycle scrub after it keep ``core_ready``
low for 288 core cycles (270 ns) at the minimum length (CFU specification,
section 17.4).

13.5 Views
----------

Release 1.5 has views of its own, built from its final layout, with the
spare map and the checksums of its final DEF, GDS, netlist, SPEFs and SDCs,
which ``make g1066-check-release`` compares with a rebuild.

.. table:: Views of release 1.5

   =========================  ==================================================
   Item                       Release 1.5
   =========================  ==================================================
   Final layout               new layout of release 1.4's RTL at 937 ps with
                              44 spare groups (Run 021, rebuilt in Run 022)
   Built and checked by       ``make g1066-views``
   Build folder               ``build/g1066/spare/views``
   Committed LEF and Liberty  ``views/release-1.5``, with ``spare_map.txt``
   Sign-off configuration     ``signoff/cfu_g1066.toml``
   =========================  ==================================================

Its Liberty models hold the grade's timing at 0.937 ns and must not be
mixed with another release's. Power is 63.5 mW at TT on the workload, of
which the macros' assumed 5.34 mW each give 52.9 mW, and the static drop
is 1.63% on VDD and 1.59% on VSS with release 1.2's bump map.

14 Release 1.6
==============

Release 1.6 is release 1.5's routed layout with cells moved between the
RVT, LVT and SLVT versions of the same cell to cut leakage (CFU
specification, section 18). No cell moved, and every wire, via, pin and
clock tree cell is release 1.5's, so what section 13 gives for release 1.5
holds for release 1.6 apart from the figures and views below. The scan
chains are release 1.5's, and release 1.5's spare map
(``views/release-1.5/spare_map.txt``) stands, because no spare or tie cell
changed. The figures are from Run 023, the stage and its full sign-off.

14.1 Views
----------

Release 1.6 has views of its own, built from its final layout, with the
mask list and the checksums of its final DEF, GDS, netlist, SPEFs and SDCs,
which ``make leakage-check-release`` compares with a rebuild.

.. table:: Views of release 1.6

   =========================  ==================================================
   Item                       Release 1.6
   =========================  ==================================================
   Final layout               release 1.5's final layout with masters swapped
                              in place (Run 023)
   Built and checked by       ``make leakage-views``
   Build folder               ``build/leakage/views``
   Committed LEF and Liberty  ``views/release-1.6``, with ``mask_list.txt``
   Sign-off configuration     ``signoff/cfu_leakage.toml``
   =========================  ==================================================

The abstract equals release 1.5's byte for byte, so the chip floorplan is
unchanged. The block's timing models are still ``cfu_ss.lib`` and
``cfu_ff.lib``, and they hold the timing of the RVT cells inside them, so
a top that times the block by its models loads nothing more. A top that
times the block flat with its netlist must load the kit's RVT libraries
beside the LVT and SLVT ones at every corner, because the netlist names
cells and fillers of all three flavours. The Liberty models hold release
1.6's timing and must not be mixed with release 1.5's.

The hand-off SPEFs are sign-off's own extraction of the final layout, one
set of RC rules for SS and FF as before. The flow's extraction, from which
the other releases' SPEFs come, gives data nets 3 to 5% more capacitance.
On the 14-stage path to ``u_stage.hold_cqid_q[7]`` it read -7.2 ps of
setup at SS where sign-off reads +16.9 ps. A top that extracts the block
again with another tool must expect a difference of that size on long
paths, and judge the block's +15.9 ps of setup at SS with it in mind. With
the hand-off SPEFs the SDC check reads a worst setup of +15.8 ps and a
worst hold of +11.1 ps, and the timing models agree with flat timing within
1 ps on the ports of section 9.3.

14.2 Port timing
----------------

The table gives release 1.6's port slack at sign-off, beside release
1.5's.

.. table:: Port slack, func, Run 023 and Run 022

   ==============================  ======================  ======================
   Check                           Release 1.5             Release 1.6
   ==============================  ======================  ======================
   Output setup, SS, TT, FF        +78.7, +132.3,          +44.5, +113.3,
                                   +163.0 ps               +151.7 ps
   Output hold, SS, TT, FF         +76.5, +51.5,           +89.7, +59.1,
                                   +36.5 ps                +41.3 ps
   Input port registers, FF hold   +8.3 ps                 +18.8 ps
                                   (``db_qid[7]``)         (``tr_tag[3]``)
   Hold, FF, worst path            +8.3 ps                 +11.1 ps
   ==============================  ======================  ======================

The input port registers now keep at least +18.8 ps of hold at FF, and
``db_qid[7]`` +19.2 ps, so a top that times the block flat keeps more of
its margin at the ports than with release 1.5. The outputs' setup fell,
to +44.5 ps at SS, because cells on output paths went to RVT within the
room that the block's own 15 ps guard left.

The clock tree kept its masters, and the swapped registers' clock pins
moved its figures by 0.3 ps or less. The mean arrival of ``core_clk`` at
SS is 265.5 ps (265.8 ps in release 1.5), the port registers stand within
18.4 ps of it, the skew is 33.8 ps, the latest insertion 308.4 ps at SS
and 189.4 ps at FF, and the worst clock slew 38.5 ps at TT. The chip
balances its interface registers to the mean arrival above.

14.3 Masks
----------

Only the SLVT and LVT implant layers (97/0 and 98/0) differ from release
1.5. Every metal, via and base layer is release 1.5's polygon for polygon.
M1 differs in pin texts alone, which eighteen cells of the kit carry in
their LVT and SLVT layouts and not in their RVT ones. A chip that has
taken release 1.5's GDS can therefore take release 1.6's with new SLVT
and LVT implant masks and every other mask reused. The mask list is in
``views/release-1.6/mask_list.txt``.

14.4 Leakage and power
----------------------

The leakage of the standard cells fell to about a fifth of release 1.5's
at TT and a quarter at SS, as below. The macros' leakage comes from their
typical view and is an estimate.

.. table:: Leakage and power, Run 023 and Run 022

   =====================================  ==============  ==============
   Figure                                 Release 1.5     Release 1.6
   =====================================  ==============  ==============
   Standard cells, TT, SS                 0.145, 1.050    0.031, 0.267
                                          mW              mW
   With the macros' typical view, TT, SS  1.30, 2.21 mW   1.19, 1.43 mW
   Power, TT, workload                    63.46 mW        62.96 mW
   Static drop, VDD                       1.63%           1.63%
   =====================================  ==============  ==============

14.5 Not checked
----------------

The items of section 10 stay open for release 1.6 as for the earlier
releases, and two more apply to it.

- The kit gives SS only at 100 C. At 0.63 V a higher-Vt cell can be slower
  cold than hot, so no slow cold corner could be timed, and no figure
  here covers one.
- The kit's DRC deck forbids only overlapping Vt layers and has no implant
  width or spacing rule. Release 1.6 has 419 Vt regions narrower than 3
  sites (0.162 um), against 311 in release 1.5. They pass here, and a
  production deck would judge them.

15 Release 1.7
==============

Release 1.7 is release 1.6's function with three faults of its RTL mended,
in a new layout at 0.937 ns with release 1.0's outline, pins and pin
order, so it replaces any earlier release in the chip floorplan (CFU
specification, section 19). Ports, registers, period, port budgets and
reset lengths are release 1.6's. Three behaviours at the ports differ from
release 1.6's, as the interface document states them:

- Bursts whose picks fall in different banks issue one every two cycles on
  AR (release 1.6: one every 2.5 cycles).
- A staged command that is free to go leaves after at most 31 staged reads
  of other tracker entries, and a queue's delete is held by it no longer.
- An APB access in progress at a core reset either completes with its
  whole answer, when the APB side has seen its acknowledge while it still
  sees the core ready, or ends with ``apb_pslverr`` and reads 0 (section
  6.2).

The figures below are from Run 025, the working build and its sign-off,
which the release run (Run 026) rebuilt.

15.1 Clock and ports
--------------------

The tree is release 1.7's own. The chip balances its interface registers
to the mean arrival below.

.. table:: Register clock arrival in ps, release 1.7, sign-off and clock report of Run 025

   ========  ======  =====  ==========================  ===========================
   Clock     Corner  Mean   Latest, macros included      Skew, macros included
   ========  ======  =====  ==========================  ===========================
   core_clk  SS      265.9  322.0                       51.0
   core_clk  FF      161.2  196.4                       35.1
   apb_clk   SS      95.0   106.0                       5.2
   apb_clk   FF      56.0   62.8                        4.1
   ========  ======  =====  ==========================  ===========================

Sign-off reads a skew of 32.8 ps among the port registers and the
worst clock slew at 37.7 ps. Fetch's 24 clock gates stand behind a buffer
each, and its issue and slot registers are clocked later than the tree
alone would clock them. Sign-off reads the block's setup at +11.0 ps at SS
(in fetch's free list, from ``axi_arready``), +83.4 ps at TT and +120.0 ps
at FF, and its hold at +31.2, +18.5 and +11.5 ps. The port budgets are
those of section 13 and are met at every corner.

15.2 Scan and spares
--------------------

The eight chains are cut from release 1.7's own tree. The chip's test
program must take this table, not release 1.6's.

.. table:: Scan chains of release 1.7, scan chain report of Run 025

   =====  ======  ========  =======
   Chain  Flops   Clock     Inverts
   =====  ======  ========  =======
   0 - 5  1,148   core_clk  no
   6      1,142   core_clk  no
   7      90      apb_clk   no
   =====  ======  ========  =======

The 44 spare groups (572 spare cells and 44 tie cells, 88 spare flops) are
planned on release 1.7's own layout by release 1.3's rules. Every spare is
idle, and the map is in ``views/release-1.7/spare_map.txt``. Its names are
release 1.7's own, unrelated to release 1.5's groups.

15.3 Views
----------

Release 1.7 has views of its own, built from its final layout, with the
mask list, the spare map and the checksums of its final DEF, GDS, netlist,
SPEFs and SDCs, which ``make r17-check-release`` compares with a rebuild.

.. table:: Views of release 1.7

   =========================  ==================================================
   Item                       Release 1.7
   =========================  ==================================================
   Final layout               new layout of release 1.7's RTL at 937 ps with
                              44 spare groups, then the Vt stage (Run 025)
   Built and checked by       ``make r17-views``
   Build folder               ``build/r17/leakage/views``
   Committed LEF and Liberty  ``views/release-1.7``, with ``spare_map.txt``
                              and ``mask_list.txt``
   Sign-off configuration     ``signoff/cfu_r17.toml``
   =========================  ==================================================

Its abstract has release 1.0's outline, pins and pin order, and its
obstructions are those of its own layout. The Liberty models hold release
1.7's timing with its RVT, LVT and SLVT cells inside and must not be mixed
with another release's. A top that times the block flat with its netlist
must load the kit's RVT, LVT and SLVT libraries at every corner. The
hand-off SPEFs are sign-off's extraction of the final layout, as for
release 1.6 (section 14.1).

15.4 Leakage and power
----------------------

The standard cells leak 0.0416 mW at TT and 0.3336 mW at SS, within the
targets of 0.097 and 0.70 mW, and 1.20 and 1.49 mW with the macros'
typical view. Power is 63.16 mW at TT on the workload, of which the
macros' assumed 5.34 mW each give 52.93 mW, and the static drop is 1.68%
on the worst rail with release 1.2's bump map. Only the SLVT and LVT
implant masks differ between the Vt stage's start and the final layout
(``views/release-1.7/mask_list.txt``); every mask differs from release
1.6's, since the layout is new.

16 Release 1.8
==============

Release 1.8 is release 1.7's function with its pick rate over emptied
queues mended, in a new layout at 0.937 ns with release 1.0's outline,
pins and pin order, so it replaces any earlier release in the chip
floorplan (CFU specification, section 20). Ports, registers, period, port
budgets and reset lengths are release 1.7's. One behaviour at the ports
differs from release 1.7's: bursts whose picks fall in different banks
issue one every two cycles on AR, and one every three cycles in one bank,
also when each pick empties its queue (release 1.7: 3.25 and 4 cycles).

The figures below are from Run 027, the working build and its sign-off.

16.1 Clock and ports
--------------------

The tree is release 1.8's own. The chip balances its interface registers
to the mean arrival below.

.. table:: Register clock arrival in ps, release 1.8, sign-off and clock report of Run 027

   ========  ======  =====  ==========================  ===========================
   Clock     Corner  Mean   Latest, macros included      Skew, macros included
   ========  ======  =====  ==========================  ===========================
   core_clk  SS      269.5  343.2                       72.3
   core_clk  FF      165.6  210.7                       47.2
   apb_clk   SS      95.8   106.6                       4.4
   apb_clk   FF      56.5   63.3                        3.7
   ========  ======  =====  ==========================  ===========================

The worst clock slew is 36.9 ps. Fetch's 24 clock gates stand behind a
buffer each and its slot gates behind two, and its slot flags, write
pointer and free list behind one for each clock net, so those registers
are clocked later than the tree alone would clock them and the latest
arrival and the skew are above release 1.7's. Sign-off reads the block's
setup at +9.7 ps at SS (at an enable of fetch's issue gate, from
``axi_arready``), +80.0 ps at TT and +118.1 ps at FF, and its hold at
+33.2, +20.0 and +11.1 ps. The port budgets are those of section 13 and
are met at every corner.

16.2 Scan and spares
--------------------

The eight chains are cut from release 1.8's own tree. Their lengths are
release 1.7's, but their order is new, so the chip's test program must
take release 1.8's chain order from its netlist.

.. table:: Scan chains of release 1.8, scan chain report of Run 027

   =====  ======  ========  =======
   Chain  Flops   Clock     Inverts
   =====  ======  ========  =======
   0 - 5  1,148   core_clk  no
   6      1,142   core_clk  no
   7      90      apb_clk   no
   =====  ======  ========  =======

The 47 spare groups (611 spare cells and 47 tie cells, 94 spare flops) are
planned on release 1.8's own layout by release 1.3's rules. Every spare is
idle, and the map is in ``views/release-1.8/spare_map.txt``. Its names are
release 1.8's own, unrelated to release 1.7's groups.

16.3 Views
----------

Release 1.8 has views of its own, built from its final layout, with the
mask list, the spare map and the checksums of its final DEF, GDS, netlist,
SPEFs and SDCs, which ``make r18-check-release`` compares with a rebuild.

.. table:: Views of release 1.8

   =========================  ==================================================
   Item                       Release 1.8
   =========================  ==================================================
   Final layout               new layout of release 1.8's RTL at 937 ps with
                              44 spare groups, then the Vt stage (Run 027)
   Built and checked by       ``make r18-views``
   Build folder               ``build/r18/leakage/views``
   Committed LEF and Liberty  ``views/release-1.8``, with ``spare_map.txt``
                              and ``mask_list.txt``
   Sign-off configuration     ``signoff/cfu_r18.toml``
   =========================  ==================================================

Its abstract has release 1.0's outline, pins and pin order, and its
obstructions are those of its own layout. The Liberty models hold release
1.8's timing with its RVT, LVT and SLVT cells inside and must not be mixed
with another release's. A top that times the block flat with its netlist
must load the kit's RVT, LVT and SLVT libraries at every corner. The
hand-off SPEFs are sign-off's extraction of the final layout.

16.4 Leakage and power
----------------------

The standard cells leak 0.0423 mW at TT and 0.3375 mW at SS, within the
targets of 0.097 and 0.70 mW, and 1.21 mW at TT with the macros' typical
view. Power is 63.20 mW at TT on the workload, of which the macros'
assumed 5.34 mW each give 52.93 mW, and the static drop is 1.68% on the
worst rail with release 1.2's bump map. Only the SLVT and LVT implant
masks differ between the Vt stage's start and the final layout
(``views/release-1.8/mask_list.txt``); every mask differs from release
1.7's, since the layout is new.
