.. ===========================================================================
.. release_notes.rst : releases of cfu, newest first
.. ===========================================================================

==================
CFU release notes
==================

The command fetch unit is the NVMe submission-queue front end of one PCIe
port of an enterprise SSD controller, built as one flat ASAP7 block with
nine ``fakeram_256x128`` macros (CFU specification, section 1). It has been
handed over in the nine releases below. Each was signed off on a clean
clone in a release run of its own, which the run records keep.

.. table:: Releases

   =======  ==================  ==========  =========================================  ============================  =======
   Release  Commit              Core clock  Content                                    Sign-off configuration        Run
   =======  ==================  ==========  =========================================  ============================  =======
   1.8      ``128825d``         0.937 ns    Release 1.7's function with its pick rate  ``signoff/cfu_r18.toml``      Run 028
                                            over emptied queues mended, in a new
                                            layout
   1.7      ``be2625b``         0.937 ns    Release 1.6's function with three RTL      ``signoff/cfu_r17.toml``      Run 026
                                            faults mended, in a new layout
   1.6      ``41dbb54``         0.937 ns    Release 1.5's layout with its cells moved  ``signoff/cfu_leakage.toml``  Run 024
                                            between Vt flavours in place
   1.5      ``6fdfb4b``         0.937 ns    Release 1.4's function in a new layout,    ``signoff/cfu_g1066.toml``    Run 022
                                            1066 MHz, with 44 spare groups
   1.4      ``825b133``         1.070 ns    ``CTRL.WZ_REJECT``, metal-only ECO on      ``signoff/cfu_wzr.toml``      Run 020
                                            release 1.3's spare cells
   1.3      ``c678760``         1.070 ns    Release 1.2's layout with 43 spare groups  ``signoff/cfu_spare.toml``    Run 018
   1.2      ``d4c60e0``         1.070 ns    Release 1.1 in a new layout, 933 MHz       ``signoff/cfu_g933.toml``     Run 016
   1.1      ``1fd650d``         1.25 ns     Namespace write protection, ECO ``nswp``   ``signoff/cfu_nswp.toml``     Run 012
                                            on release 1.0's layout
   1.0      ``994a302``         1.25 ns     First release                              ``signoff/cfu.toml``          Run 010
   =======  ==================  ==========  =========================================  ============================  =======

The RTL is frozen at commit ``7d4a025``. After it, an RTL change needs a
reason from a report, a review or a failing test, and is entered in the
RTL freeze record beside the run records. Release 1.1's change is a patch
applied to a copy of the RTL (``eco/nswp/``). Release 1.2 changes no RTL
and builds release 1.1's patched copy, release 1.3 adds its spare
cells in the layout alone, and release 1.4's change is a second patch on
release 1.1's patched copy (``eco/wzr/``), made in the layout from spare
cells in the metal layers alone. Release 1.5 builds release 1.4's patched
copy unchanged, with a testbench patch of its own (``eco/g1066/``) that
sets the run allowances as time. Release 1.6 builds no RTL of its own. It
changes cell masters in release 1.5's layout. Release 1.7's change is a
third patch on release 1.4's patched copy (``eco/r17/``), with an
assertion patch and a testbench patch of its own, and release 1.8's a
fourth (``eco/r18/``), with a testbench patch of its own. Releases 1.0 to
1.6 are rebuilt and signed off by ``make signoff`` at commit ``41dbb54``,
and release 1.7 at commit ``be2625b``. Their targets stay in the tree,
outside ``make signoff`` and CI.

1 Release 1.8
=============

1.1 Change
----------

Release 1.8 mends one fault of release 1.7's RTL and lays the result out
anew at 0.937 ns. Ports, registers, period, port budgets, outline, pins and
pin order are release 1.7's, so it replaces any earlier release in the
chip floorplan. The rule is given in CFU specification, sections 2.2, 2.3
and 3.3, and the release in section 20.

.. table:: Fault mended in release 1.8

   ==============================  ======================================  ======================================
   Fault in release 1.7            Release 1.8                             Test
   ==============================  ======================================  ======================================
   Picks that each empty their     One burst every two cycles over banks   ``arbitration``: every gap 2 over 64
   queue issued one burst every    and every three in one bank: edits to   queues with bursts of 1 and of 4,
   3.25 cycles over banks and      one queue share an entry of the edit    every gap 3 in one bank (release
   every 4 in one bank             table, and link writes take the cycles  1.7: 2 2 3 2 2 2 4 2 4 3 4 ... and 4)
                                   between picks
   ==============================  ======================================  ======================================

The RTL is release 1.7's patched copy with ``eco/r18/rtl.patch`` on top,
and the testbench release 1.7's with ``eco/r18/tb.patch``. Sign-off's
``faults`` check puts release 1.7's link priority and its unmerged table
back, one at a time, by the patches in ``tests/faults``, and requires the
``arbitration`` run to fail, as it does for the three faults of release
1.7.

The layout is built by release 1.7's stages and settings in ``build/r18``,
and by release 1.6's Vt stage, whose passes and checks now count the port
budgets from the register that its start's constraints chose. Two settings
are release 1.8's own (``flow/r18.tcl``): fetch's slot flags, write
pointer and free list are clocked behind a buffer for each clock net, and
each slot gate behind a second buffer. Release 1.8 is signed off with
``signoff/cfu_r18.toml`` and its views are in ``views/release-1.8/``.

1.2 Sign-off
------------

Release 1.8's working build (Run 027) was signed off with
``signoff/cfu_r18.toml``: 31 checks passed, antenna and levels not
applicable, and ``record`` failed for want of the rows that the release
run writes. ``frozen`` keeps release 1.0's pins, pin order and outline,
``faults`` catches each of the five faults by its run, ``gatesim`` runs
the bench, with the new test, on the netlists, and every own script passed
on the final layout.

Release 1.8 is commit ``128825d``. In Run 028, ``make signoff`` on a clean
clone of ``d04a7e2`` rebuilt it from synthesis and gave SIGNOFF PASS with
31 checks passed (antenna, levels and record not applicable, the record
written), with every figure equal to the working build's, and every own
script passed, the release checksums included. ``128825d`` adds the
recorded rows. ``signoff run
--release`` on the release build, with those rows, then gave SIGNOFF PASS
with 32 checks passed, ``record`` comparing 18 items.

1.3 Closed in this release
--------------------------

- Pick rate when each pick empties its queue: every AR gap 2 cycles over
  64 queues in successive banks, with bursts of 1 and of 4, and every gap
  3 in one bank (release 1.7: 3.065 cycles a burst over the first 32, and
  4).
- Setup +9.7, +80.0 and +118.1 ps at SS, TT and FF, hold +33.2, +20.0 and
  +11.1 ps, shift setup +5.11 ns at SS.
- Leakage of the standard cells 0.0423 mW at TT and 0.3375 mW at SS,
  within the targets of 0.097 and 0.70 mW; SLVT 2,348 cells (5.12%).
- Clock: mean arrival 269.5 ps at SS, latest 343.2 ps at SS and 210.7 ps
  at FF, skew 72.3 and 47.2 ps, worst clock slew 36.9 ps.
- Power 63.20 mW at TT on the workload, static drop 1.68% on the worst
  rail.
- Bench 7.5385 cycles a command, 8 cycles from an idle doorbell to
  ARVALID, coverage 99.7% of lines and 98.3% of branches, mutants 29 of 30
  and 19 of 20.

1.4 Open
--------

- The pick rate is measured with 32 tracker entries only; a 16-entry build
  is neither synthesized nor simulated.
- Doorbells that insert queues while picks run each add a link write, and
  when they come faster than the cycles between picks allow, picks wait
  for the edit table (CFU specification, section 2.3).
- Five ends in fetch reached from ``axi_arready`` keep +9.7 to +14.6 ps of
  setup at SS at sign-off, under the 15 ps that the Vt stage keeps
  elsewhere; each keeps at least its slack before the stage.
- The latest clock arrival (343.2 ps at SS) and the skew (72.3 ps) stand
  near their limits of 350 and 80 ps, because fetch's late-ready registers
  and slot gates are clocked later on purpose.
- The scan chains are cut from release 1.8's own tree; the chip's test
  program must take its chain table (integration notes, section 16.2).
- The open items of release 1.7 stand, but for its setup from
  ``axi_arready``, its chain table and its pick rate.

2 Release 1.7
=============

2.1 Change
----------

Release 1.7 mends three faults of release 1.6's RTL and lays the result
out anew at 0.937 ns. Ports, registers, period, port budgets, outline,
pins and pin order are release 1.6's, so it replaces any earlier release
in the chip floorplan. The rules are given in CFU specification, sections
1.2, 2.3, 4.2 and 8.3, and the release in section 19.

.. table:: Faults mended in release 1.7

   ==============================  ======================================  ======================================
   Fault in release 1.6            Release 1.7                             Test
   ==============================  ======================================  ======================================
   Bursts over banks issued one    One every two cycles: fetch counts its  ``arbitration``: 2.000 cycles a burst
   every 2.5 cycles: a burst that  free slots from the slot flags, and a   over four queue sets, 3.000 in one
   went straight to AR held a      pick needs room for the picks in        bank (release 1.6: 2.498)
   credit for one more cycle       cycles 1 and 2 and this cycle's burst
   A staged command in a high      Rotating choice over the entries for    every run: commands of other queues
   tracker entry waited as long    the next staged read, release and       leaving while one is free to go,
   as the load lasted, and so did  read-error report; a dropped read is    limit 41 (release 1.6: 1,886); a
   its queue's delete              chosen first again                      delete under load in ``config``
   A core reset cleared the APB    The answer has no reset and holds       ``reset_core``: reads cut by a core
   answer while the APB side       still until the APB side has seen the   reset at 84 offsets; assertion
   could be taking it              acknowledge fall                        ``answer_held``
   ==============================  ======================================  ======================================

The RTL is release 1.4's patched copy with the patches of ``eco/r17`` on
top (``rtl.patch``, and ``check.patch`` for the assertion), and the
testbench release 1.5's with ``eco/r17/tb.patch``. Sign-off's ``faults``
check puts release 1.6's code back, one fault at a time, by the patches in
``tests/faults``, and requires the run that tests it to fail.

The layout is built by release 1.5's stages and spare plan in
``build/r17`` and then by release 1.6's Vt stage, which holds each end to
+15 ps of setup at SS or to its own start where that was lower. Two
settings are release 1.7's own (``flow/r17.tcl``): fetch's 24 clock gates
are clocked behind a buffer each as SLVT gates, and the ECO's hold repair
keeps 20 ps of setup on the paths it pads. Release 1.7 is signed off with
``signoff/cfu_r17.toml`` and its views are in ``views/release-1.7/``.

2.2 Sign-off
------------

Release 1.7's working build (Run 025) was signed off with
``signoff/cfu_r17.toml``: 31 checks passed, antenna and levels not
applicable, and ``record`` failed for want of the rows that the release
run writes. ``frozen`` keeps release 1.0's pins, pin order and outline,
``faults`` catches each of the three faults by its run, and every own
script passed on the final layout, the project's equivalence check once
its merge of gate copies followed inverters as well as buffers.

Release 1.7 is commit ``be2625b``. In Run 026, ``make signoff`` on a clean
clone of ``2208324`` rebuilt it from synthesis and gave SIGNOFF PASS with
31 checks passed (antenna, levels and record not applicable, the record
written), with every figure equal to the working build's. The clone took
the equivalence check's merge fix (``9314ef3``) before its own scripts,
which all passed; ``be2625b`` adds the recorded rows. ``signoff run
--release`` was not run for release 1.7.

2.3 Closed in this release
--------------------------

- Burst rate over banks: 2.000 cycles a burst (release 1.6: 2.498), 3.000
  in one bank.
- Release of staged commands: at most 36 commands of other queues left
  ahead of a free one in any run, against the limit of 41, and a delete
  under load stayed pending 1,279 cycles (release 1.6: 1,886 commands and
  5,885 cycles).
- APB answer at a core reset: held until the APB side has seen the
  acknowledge fall; 84 reads cut by a core reset each end with their whole
  answer or with PSLVERR and data 0.
- Setup +11.0, +83.4 and +120.0 ps at SS, TT and FF, hold +31.2, +18.5 and
  +11.5 ps, shift setup +5.21 ns at SS.
- Leakage of the standard cells 0.0416 mW at TT and 0.3336 mW at SS,
  within the targets of 0.097 and 0.70 mW; SLVT 2,116 cells (4.71%).
- Clock: mean arrival 265.9 ps at SS, latest 322.0 ps at SS and 196.4 ps
  at FF, skew 51.0 and 35.1 ps, worst clock slew 37.7 ps.
- Power 63.16 mW at TT on the workload, static drop 1.68% on the worst
  rail.
- Bench 7.5385 cycles a command, 8 cycles from an idle doorbell to
  ARVALID, coverage 99.7% of lines and 98.2% of branches, mutants 29 of 30
  and 19 of 20.

2.4 Open
--------

- The bench runs the design with 32 tracker entries only; a 16-entry build
  is neither synthesized nor simulated.
- ``answer_held`` is an assertion in the RTL, so gate-level runs do not
  carry it.
- The ends reached from ``axi_arready`` in fetch's free list keep 11.0 to
  15 ps of setup at SS, under the 15 ps that the Vt stage keeps elsewhere.
- The layout tool's timer reads the slew of long, many-load nets far under
  sign-off's, so release 1.7's Vt stage keeps the drivers of 16 loads or
  more.
- The scan chains are cut from release 1.7's own tree (six of 1,148, one
  of 1,142 and one of 90 flops, none inverting); the chip's test program
  must take this table.
- The open items of release 1.6 stand.

3 Release 1.6
=============

3.1 Change
----------

Release 1.6 recovers the leakage of the 1066 MHz grade on release 1.5's
routed layout. Cells move between the RVT, LVT and SLVT versions of the
same cell, which differ only in their Vt marker layer, so placement,
wires, pins and the clock tree are release 1.5's and only the SLVT and LVT
implant masks change. Function, RTL, testbench, period and port budgets
are release 1.5's. The change is given in CFU specification, section 18,
and the hard-block data in the integration notes, section 14.

The stage (``make leakage-gds``) runs on release 1.5's final database in
``build/leakage`` once that database matches release 1.5's released
checksums. It keeps the masters of the clock network, the synchronizers,
the spare cells and their ties and the taps. A first pass takes the cells
on the input ports' FF hold paths to RVT, a second returns SLVT cells to
LVT and a third takes LVT cells to RVT. Each pass keeps +15 ps of setup
at SS and +10 ps of hold at every endpoint, or release 1.5's figure where
that is lower, and +12 ps of FF hold at the input port registers, judged
on sign-off's own extraction of release 1.5. Fillers then take the flavour of their neighbours. Release 1.6 is
signed off with ``signoff/cfu_leakage.toml``, which freezes release 1.5's
placement, pins, clock tree, logic and every metal and via layer and
bounds the resized cells by the 43,315 candidates counted before the
stage. Its views are in ``views/release-1.6/`` (abstract equal to release
1.5's, Liberty at SS and FF with the RVT cells inside, one SDC per mode,
the mask list and the checksums of the final DEF, GDS, netlist, both SPEFs
and both SDCs, which ``make leakage-check-release`` compares with a
rebuild). Its SPEFs are sign-off's extraction of the final layout.

3.2 Sign-off
------------

Release 1.6 is commit ``41dbb54``. In Run 024, ``make signoff`` on a
clean clone rebuilt all seven releases and gave SIGNOFF PASS for each:
``cfu`` with 29 checks passed and the other six with 30, ``cfu_leakage``
among them. Releases 1.0 to 1.5 rebuilt to their released checksums. The
run's first start stopped at release 1.6's first pass, which logged into a
folder that no earlier step had made on a clean clone, and it ran again in
the same clone with every earlier layout current (146 minutes for both
starts). Release 1.6's own check of its release checksums failed there on
the date line that sign-off's extraction writes into the hand-off SPEFs;
the copy now writes a fixed date line and the checksums were renewed,
after which ``make leakage-check-release`` passed on the release run's
build. ``signoff run signoff/cfu_leakage.toml --release`` on ``41dbb54``
gives SIGNOFF PASS with 31 checks passed and nothing open.

The full sign-off of the final layout on the working build (Run 023, in
the run records) had passed 30 checks, with antenna, levels and faults not
applicable, and ``record`` failing only for want of the row that Run 024
then wrote.
``frozen`` passed 23 of 23 items with no cell added, removed or moved, no
net rerouted and 39,883 cells resized, fillers not counted. Sign-off's
slack check passed 36 of 36 on each pass of the stage. Every own script
passed on the final layout, and CI passed its 22 steps in 918 s on a clean
clone of ``e60f3f5``.

3.3 Closed in this release
--------------------------

- Leakage of the standard cells: 0.0310 mW at TT and 0.2672 mW at SS,
  within the targets of 0.097 and 0.70 mW (release 1.5: 0.1445 and
  1.0500 mW). SLVT holds 1,332 cells (2.99%), LVT 8,869 and RVT 34,407.
  This closes release 1.5's open item on leakage.
- FF hold at the input port registers: at least +18.8 ps, and +19.2 ps at
  ``db_qid[7]`` (release 1.5: +8.3 ps).
- Setup +15.9, +89.2 and +126.9 ps at SS, TT and FF, hold +29.9, +20.4 and
  +11.1 ps, shift setup +5.09 ns at SS. Output setup +44.5 ps at SS.
- Clock: mean arrival 265.5 ps at SS, port registers within 18.4 ps of
  it, latest insertion 308.4 ps at SS and 189.4 ps at FF, worst clock
  slew 38.5 ps at TT.
- Power 62.96 mW at TT on the workload, static drop 1.63% on VDD.
- The mask list judges masks by polygons and reports label-only changes
  apart. Against release 1.5 it gives SLVT and LVT to order and the M1
  pin texts of eighteen kit cells as label-only.
- The master compare finds none of the 6,137 kept cells changed, 39,883
  cells and 191,443 fillers swapped, and no filler run of a flavour that
  neither neighbour has.
- Unchanged from release 1.5: hold buffers (2,702), utilization (53.91%),
  spare map, scan chain table, bench (7.5385 cycles per command), coverage
  and mutants. The project's equivalence check gives EQUIVALENT.
- The views take sign-off's extraction, on which the hand-off SDC check
  reads +15.8 ps of setup and +11.1 ps of hold.

3.4 Open
--------

- The kit gives SS only at 100 C, so no slow cold corner was timed, and
  higher-Vt cells can be slower cold at 0.63 V.
- The kit's DRC deck has no implant width or spacing rule. Vt regions
  narrower than 3 sites rose from 311 to 419, and a production deck would
  judge them.
- The flow's own extraction gives data nets 3 to 5% more capacitance
  than sign-off's, and the views of the earlier releases still take it.
- The open items of release 1.5 stand, but its leakage.

4 Release 1.5
=============

4.1 Change
----------

Release 1.5 is commit ``6fdfb4b``. It is the 1066 MHz speed grade of
release 1.4's function: ``core_clk`` runs at 0.937 ns, 1:2 from an
LPDDR4X-4266 memory controller's clock, with the port budgets of the
earlier grades in picoseconds. The layout is new, built from release 1.4's
patched RTL in release 1.0's outline with its pins, pin order, macro places
and power grid, so it replaces any earlier release in the chip floorplan.
It carries 44 spare groups planned on its own layout by release 1.3's
rules. The change is given in CFU specification, section 17, and the
hard-block data in the integration notes, section 13.

No RTL change was needed. The ``axi_arready`` path into fetch's clock-gate
enables closed in the layout: synthesis at high effort, fetch's issue and
slot gates copied once for each group of up to 24 registers before the
tree, and the DC clock gates, whose enable setup is 75 to 85 ps at SS,
barred from the tree builder. The bench takes one patch,
``eco/g1066/tb.patch``, which sets every run allowance as the time that it
gives at 1.25 ns and prints the run's period, and is locked with this
release. The minimum core reset stays 32 cycles, derived again from
``core_ready`` (CFU specification, section 17.4). Release 1.5 is signed off
with ``signoff/cfu_g1066.toml``. Its views are in ``views/release-1.5/``
(abstract, Liberty at SS and FF, one SDC per mode, the spare map and the
checksums of the final DEF, GDS, netlist, both SPEFs and both SDCs, which
``make g1066-check-release`` compares with a rebuild).

4.2 Sign-off
------------

Release 1.5 is signed off (Run 022: release 1.5, in the run records). On a
clean clone of ``1cba446``, ``make signoff`` rebuilt all six releases in
133 minutes and gave SIGNOFF PASS for each: ``cfu`` with 29 checks passed,
and ``cfu_nswp``, ``cfu_g933``, ``cfu_spare``, ``cfu_wzr`` and
``cfu_g1066`` with 30 each. The rebuilt final DEF, GDS, netlist, SPEFs and
SDCs of releases 1.2 to 1.5 equal their committed checksums. One own script
failed: the project's equivalence check of release 1.5 gave no answer,
because its solver could not pair the copies of fetch's clock gates. The
check now merges the copies into their gates after tracing their inputs
through buffers (``009701a``, ``ca35884``), and on the release run's layout
from a clone of ``6fdfb4b`` it gives EQUIVALENT. ``signoff run
signoff/cfu_g1066.toml --release`` on ``6fdfb4b`` gives SIGNOFF PASS with 31 checks passed and nothing open (16 minutes). Its first start, beside the release run's three last sign-offs, was killed by the kernel for memory, and it ran again alone.

4.3 Closed in this release
--------------------------

- Setup at 0.937 ns: +24.4 ps at SS, +91.5 ps at TT and +127.3 ps at FF,
  hold +28.0, +18.4 and +8.3 ps; ``axi_arready`` +24.4 ps,
  ``ctx_req_valid`` +49.2 ps and ``sr_ready`` +118.5 ps at SS.
- Clock: latest insertion 308.7 ps at SS and 189.6 ps at FF, skew 33.6 and
  24.8 ps, mean arrival 265.8 ps at SS (release 1.2: 263.6 ps), port
  registers within 18.1 ps of it, worst clock slew 38.9 ps at TT.
- SLVT 22.48% of 44,608 cells, utilization 52.23% at the start and 53.91%
  at the end, 2,702 hold buffers.
- Power 63.5 mW at TT on the workload, static drop 1.63% on VDD and 1.59%
  on VSS.
- Bench at 0.937 ns: 7.5385 cycles per command, 8 cycles from an idle
  doorbell to ARVALID; seeds 1 to 80 of the random test pass, where 13 had
  ended on the watchdog. Coverage 99.7% of lines and 98.2% of branches, 29
  of 30 mutants caught, 19 of 20 in control.
- The cause of the open item of releases 1.2 to 1.4 on seeds 15 and 67 at
  1.07 ns: the allowance ends them, and they complete with every check
  passing in 44,419 and 44,326 cycles.
- CI adds the grade's lock, design, bench and seeds, and its flow through
  placement with the floorplan check and the early sign-off run.

4.4 Open
--------

- Leakage of the standard cells is 2.2 times release 1.4's at TT, for 22.5%
  SLVT; no power recovery was run.
- The project's own equivalence check merges the 21 clock-gate copies into
  their gates before its solver, which left them unpaired; sign-off's
  ``equiv`` compares the netlist as laid out.
- The scan chains differ from releases 1.2 to 1.4 (six of 1,147, one of
  1,141, one of 90; the ``core_clk`` chains invert).
- The open items of release 1.4 stand, but the bench banner and the random
  test's allowance, which release 1.5's bench patch mends for the grade.

5 Release 1.4
=============

5.1 Change
----------

Release 1.4 is commit ``825b133``. It adds ``CTRL`` bit 1, ``WZ_REJECT``,
with which the unit refuses Write Zeroes (08h) with status 01h, Invalid
Command Opcode, for firmware that does not advertise the command in
Identify Controller. With the bit clear the unit behaves as release 1.3.
The bit is sampled at each command's context write and may change at any
time. The function is given in CFU specification, section 16, and in the
interface document, sections 4.1 and 5.

The change is a metal-only ECO on release 1.3's final database in
``build/wzr``, which starts only once release 1.3's rebuild matches its
released checksums. The patch table ``eco/wzr/patch.txt`` joins ten spare
cells of groups g07 and g39 (the register ``spare_g07_flop0``, its write
multiplexer, reset and read-back, a buffer, and the opcode term) to eight
nets of release 1.3, each checked against the RTL term it must carry. The
23 nets that the patch changes are routed on M2 to M5 with every other wire
held, and the register joins scan chain 3 between two neighbours on its
clock leaf. The cell layers and M6 to M9 with V5 to V8 are release 1.3's
shape for shape. Release 1.4 is signed off with ``signoff/cfu_wzr.toml``.
Its hand-off views are in ``views/release-1.4/`` (abstract, Liberty at SS
and FF and one SDC per mode), with four further files:

- The used list (``spare_used.txt``, written by the patch step), which the
  scan rule check, the equivalence step and the spare map read.
- The spare map (``spare_map.txt``), with the used cells and every pin's
  net.
- The mask list (``mask_list.txt``, written by ``scripts/mask_list.py``),
  which compares the GDS of releases 1.3 and 1.4 layer by layer and names
  the eight masks to order: M2, M3, M4, M5, V1, V2, V3 and V4.
- The checksums of the final DEF, GDS, netlist, both SPEFs and both SDCs,
  which ``make wzr-check-release`` compares with a rebuild.

5.2 Sign-off
------------

Release 1.4 is signed off (Run 020: release 1.4, in the run records). On a
clean clone of ``ef16150``, ``make signoff`` rebuilt all five releases
in 95 minutes and gave SIGNOFF PASS for each: ``cfu`` with 29 checks
passed, ``cfu_nswp``, ``cfu_g933``, ``cfu_spare`` and ``cfu_wzr`` with 30
each. The compare of release 1.4's mask list failed on the run time in its
last line, which the script now keeps out of the report (``d911350``).
``make signoff`` again on the same clone, moved to ``d911350``, passed every
sign-off and every own script on all five layouts, and the rebuilt final DEF,
GDS, netlist, SPEFs and SDCs of releases 1.2, 1.3 and 1.4 equal their
committed checksums. ``signoff run signoff/cfu_wzr.toml --release`` on the
same clone, moved to ``825b133``, whose changes are documents and the record
of the figures, then gives SIGNOFF PASS with 31 checks passed and nothing
open (16 minutes).

5.3 Closed in this release
--------------------------

- ``CTRL.WZ_REJECT`` in the RTL (``eco/wzr/rtl.patch``) and in the
  testbench (``eco/wzr/tb.patch``): the reference model takes the bit with
  its sampling window, and the ``wz_reject`` test covers the reset value,
  write and read back, exact statuses with the bit set (01h for a Write
  Zeroes to a write-protected namespace, never 20h or 21h), a flow of 600
  commands with eight changes, a stalled sub-request port and a Write
  Zeroes held in parse by a full tag pool. Coverage is 99.7% of lines and
  98.2% of branches, and 29 of 30 mutants are caught.
- The spare checks read the used list: a used flop must be chained, only
  idle spares and their ties are dropped before equivalence, and the map
  reports used cells with their nets. Two new bad inputs (a used flop out
  of its chain, an idle spare on a live net) fail as they must.
- Held routing (``flow/held_route.tcl``): the changed nets are routed in a
  scratch session in which every other net is special wiring, and are
  spliced back and checked net by net. 23 nets were rerouted against a goal
  of 50.
- Sign-off's reference netlist is composed by unit, as release 1.1's, since
  the flat patched build left 12 macro inputs undecided.
- No hold buffer could be added, and none was needed: the new scan hops
  keep 18.2 and 13.6 ps of FF shift hold in the flow's timing.
- CI adds the bench, coverage and mutants of release 1.4's patched copy
  and the lock check of ``signoff/cfu_wzr.toml``.

5.4 Open
--------

- The bench allows twelve runs, so ``+test=wz_reject +seed=2`` takes the
  second random seed's place.
- The random test's watchdog ends seeds 15 and 67 of 1 to 80 at 1.07 ns,
  with release 1.3's bench too.
- In shift mode the project's own timer leaves paths that start behind a
  clock gate untimed; sign-off's shift timing covers them.
- The open items of release 1.3 stand, apart from the spare flop that
  release 1.4 now chains.

6 Release 1.3
=============

6.1 Change
----------

Release 1.3 is commit ``c678760``. It is release 1.2's routed
layout, the 933 MHz grade with ``core_clk`` at 1.070 ns, with 43 groups of
spare cells added, so that later fixes can be made in the metal layers
alone. The groups hold 559 LVT spare cells and 43 tie cells, 602 cells in
all, or 1.4% of the cells of the block. Each group has two scan flops, two
inverters, two NAND2, two NOR2, an AO21, an AOI22, an OAI22, an XOR2 and a
BUFx4, and a tie cell of its own that holds every input of the group low,
scan enable and scan input included. The outputs are left open. The
function, RTL and testbench are release 1.2's. The spare cells are
specified in CFU specification, section 15.

The groups are added by a scripted ECO stage (``flow/spare_eco.tcl``) on
release 1.2's final database in ``build/spare``, which starts only once
release 1.2's rebuild matches its released checksums. Release 1.3 is signed
off with ``signoff/cfu_spare.toml``. Its hand-off views are in
``views/release-1.3/`` (abstract, Liberty at SS and FF and one SDC per
mode), with two further files:

- The spare map (``spare_map.txt``, written by ``scripts/spare_map.py``
  from the final DEF), which gives each group's tile, place, tie net and
  clock leaf, and each spare cell's master and place.
- The checksums of the final DEF, GDS, netlist, both SPEFs and both SDCs,
  which ``make spare-check-release`` compares with a rebuild.

6.2 Sign-off
------------

Release 1.3 is signed off (Run 018: release 1.3, in the run records). On a
clean clone of ``0f75715``, ``make signoff`` rebuilt all four releases
in 106 minutes and gave SIGNOFF PASS for each: ``cfu`` with 29 checks
passed, ``cfu_nswp``, ``cfu_g933`` and ``cfu_spare`` with 30 each. Every
own script passed on all four layouts, and the rebuilt final DEF, GDS,
netlist, SPEFs and SDCs of releases 1.2 and 1.3 equal their committed
checksums. ``signoff run signoff/cfu_spare.toml --release`` on the same
clone, moved to ``c678760``, whose changes are documents and the record of the
figures, then gives SIGNOFF PASS with 31 checks passed and nothing open (16 minutes).

6.3 Closed in this release
--------------------------

- The spare plan. Release 1.2's core is divided into 20 um tiles, and every
  tile that holds 50 um2 or more of release 1.2's cells gets one group,
  which gives 43 groups. Of the tiles, 84 have rows, with 21,075 um2 of
  rows and 6,582 um2 of cells (Run 017: spare cells). The derivation is
  given in CFU specification, section 15.
- Placement. Each group is placed into free sites of its tile with the
  padding rule kept, and gcells at 90% usage or more in release 1.2's global
  route are kept free of spare cells. No group moved out of its tile. Group
  g26 lies in the slot between SG1 and NS, whose rows all belong to fetch's
  placement region, and it joins that region.
- Ties. Each group's inputs are held low by the group's tie cell, one net a
  group (``tie_spare_g01_low`` to ``tie_spare_g43_low``).
- Clock. Each group's two flops join an ungated ``core_clk`` leaf, one leaf
  a group and 43 leaves in all. A leaf is taken only where its registers
  keep 12 ps of hold at FF with the flops on it. Every wire, patch and via
  of release 1.2 on those leaves is kept, as ``scripts/spare_wires.py``
  checks.
- Scan rules. The scan rule check passes a spare flop only when its scan
  enable and scan input are tied low and its output is unloaded. It fails
  on an unchained functional flop and on a spare with a live scan input.
- The GDS is written without its time stamp, so two builds of one layout
  are equal byte for byte. Release 1.2's checksums now include its GDS, and
  ``make g933-check-release`` compares it.
- The spare map is committed with the views and rebuilt and compared by
  ``make spare-map``.
- CI adds the lock check of ``signoff/cfu_spare.toml``.

6.4 Open
--------

- Seven of the 43 groups, in the northeast, join leaves 30 to 75 um away,
  because the nearer leaves' registers had less than 12 ps of FF hold with
  the flops on them. The worst clock slew, 46.9 ps at TT against a limit of
  60 ps, is at the end of the longest branch (``spare_g41_flop0``).
- The spare flops are outside the scan chains. A change that puts one in a
  register's place must stitch it into a chain.
- The bench's banner, the SRAM estimates and the other open items of
  release 1.2 stand.

7 Release 1.2
=============

7.1 Change
----------

Release 1.2 is commit ``d4c60e0``. It is the 933 MHz speed grade of release
1.1, for a controller that pairs with LPDDR4X-3733 memory. ``core_clk``
runs at 1.070 ns, taken at 1:2 from the controller's 0.535 ns clock. The
function, RTL and testbench are release 1.1's, unchanged, and no RTL change
was needed. The layout is new. It is built in ``build/g933`` from release
1.1's patched RTL, with LVT as the base and SLVT swapped in by setup
repair. It keeps release 1.0's outline, pins, pin order, macro places,
power grid and all three manufacturability rules, so it drops into the chip
floorplan of the 800 MHz part. The grade is specified in CFU
specification, section 14.

The port budgets are release 1.0's in picoseconds, as below, which leave
the block 530, 405 and 580 ps of the 1,070 ps period.

.. table:: Port budgets of release 1.2

   ====================================  ==========  ==========
   Interface                             Outside     Inside
   ====================================  ==========  ==========
   Doorbell                              500 ps      530 ps
   AXI4 read                             625 ps      405 ps
   Sub-request, tag return, context      450 ps      580 ps
   APB                                   4 ns        5.96 ns
   ====================================  ==========  ==========

The bench's 960-cycle round trip and its limit of 7.55 cycles per command
check the microarchitecture, and release 1.2 gives 7.5397 at 1.07 ns
(Run 016). The product's rate is set by the host. Its round trip of about
1.2 us is 1,121 cycles at 1.070 ns, so the grade sustains about 8.8 cycles
per command, about 106 million commands per second, as release 1.1 does
(CFU specification, section 14.3).

7.2 Sign-off
------------

Release 1.2 is signed off (Run 016: release 1.2, in the run records). On a
clean clone of ``2ac2d97``, ``make signoff`` rebuilt all three releases in
53 minutes and signed them off side by side, with the verdicts below. Every
own script passed on all three layouts.

.. table:: Sign-off of Run 016

   =======  ==========================  ======================================
   Release  Configuration               Verdict
   =======  ==========================  ======================================
   1.0      ``signoff/cfu.toml``        SIGNOFF PASS, 29 passed, final DEF at
                                        its released checksum
   1.1      ``signoff/cfu_nswp.toml``   SIGNOFF PASS, 30 passed
   1.2      ``signoff/cfu_g933.toml``   SIGNOFF PASS, 30 passed
   =======  ==========================  ======================================

``make check-releases`` then found release 1.0 as released, and release
1.1's netlist and final DEF as Run 012 built them. The clone was moved to
``d4c60e0``, whose only change is the record of those figures, and
``signoff run signoff/cfu_g933.toml --release`` gives SIGNOFF PASS there
with 31 passed and nothing open. The committed SDCs and checksums of
release 1.2 (``79bd3dc``) were then checked against the same build.

7.3 Closed in this release
--------------------------

- The library set, the cell LEF list and the constraint files are flow and
  synthesis variables, with release 1.0's lists as defaults. A clean-clone
  rebuild kept release 1.0's checksum and release 1.1's netlist and final
  DEF (Run 013), and ``make check-releases`` repeats the comparison.
- The gap. Release 1.1's layout at 1.070 ns failed 317 endpoints at SS
  setup, with a WNS of -113.3 ps on the flow's extraction, and 230
  endpoints at -101.3 ps on sign-off's. All are register paths but 26
  ``axi_arready`` inputs to fetch. Run 014 tables them by unit and class.
- The grade's constraints hold ``scan_mode`` and ``scan_en`` at 0 in
  ``func``, in the flow as in sign-off, and add no multicycle path.
- The layout met the period without an RTL change. Its nine attempts
  (Run 015) were taken against routing overflow at SG1's northeast corner,
  the drop-in pins and a hold miss read only at sign-off. Fetch is kept in
  the slot between SG1 and NS, M6 has no global-route derate, the pins are
  copied from release 1.0, and the ECO reads the constraints again on
  extracted wires.
- Hand-off views of release 1.2 are in ``views/release-1.2/``: abstract,
  Liberty at SS and FF and one SDC per mode, with the checksums of the
  netlist, both SPEFs and the final DEF (``make g933-check-release``). The
  abstract's 911 PIN entries equal those of release 1.0's abstract, all
  reserved M6 and M7 tracks are free, and 120 model arcs a corner are within
  bounds of flat timing (Run 016).
- CI adds the grade's lock check, its flow through placement, its floorplan
  check and its early sign-off check.

7.4 Open
--------

The bench's banner prints ``core period 1.250 ns`` in the grade's runs,
although they run at 1.07 ns, because the locked bench prints before its
clock block reads the argument. Sign-off's own clock line reads
1.070000. The macros' power, taken as 4.7 mW each, and their timing are
estimates, as in release 1.1. At release the GDS had no checksum, because
it held the time it was written. Its content was held by the final DEF's
checksum and sign-off's checks of the GDS against the database, and the
checksum was added in release 1.3 (section 4.3).

8 Release 1.1
=============

8.1 Change
----------

Release 1.1 is commit ``1fd650d``. It adds write protection of namespaces.
``NS_CMD`` bit 10 writes a new ``write_protect`` bit (bit 98) of the
namespace entry. Parse fails a Write or Write Zeroes to a valid, attached,
protected namespace with status 20h, after the namespace check (0Bh) and
before the range check (80h). Read and Flush pass. The change is specified
in CFU specification, section 13.

The change went into release 1.0's routed layout as ECO ``nswp``. Release
1.0's RTL, testbench and flow are unchanged. The RTL and testbench changes
are patches under ``eco/nswp/`` that make applies to a copy, and the ECO is
a scripted stage (``flow/nswp_eco.tcl``) on release 1.0's final database.

8.2 Sign-off
------------

Release 1.1 is signed off (Run 012: release 1.1, in the run records). On a
clean clone, ``make signoff`` rebuilt release 1.0 to a final DEF equal to
the released one (SHA-256 ``3b154f32...``) and signed it off again
(SIGNOFF PASS, ``signoff/cfu.toml``). It then ran the ECO and signed off
release 1.1 (SIGNOFF PASS, 30 passed, ``signoff/cfu_nswp.toml``), and every
own script passed on both layouts. ``signoff run signoff/cfu_nswp.toml
--release`` then gives SIGNOFF PASS with nothing open.

8.3 ECO size
------------

The size of the ECO, from sign-off's ``frozen`` check against release
1.0's layout, is given below (Run 011, repeated by Run 012).

.. table:: Size of ECO nswp

   ================  ===========  ======================================
   Figure            Goal         Measured
   ================  ===========  ======================================
   Cells added       at most 40   9 (one stage register, eight gates)
   Cells removed     at most 10   3 tie cells freed by the splice
   Cells resized     at most 10   0
   Cells moved       0            0
   Nets rerouted     at most 100  31
   ================  ===========  ======================================

8.4 Closed in this release
--------------------------

- The patch was found by comparing the patched and released synthesized
  netlists point by point, macro inputs included (85 points differ,
  Run 011). Only the new terms were spliced onto nets of the release,
  found by simulating its netlist against terms of the RTL.
- ``[frozen]`` keeps pins, pin order, outline, placement and clock tree,
  with the three tie cells and the new register as its only exceptions.
  ``equiv`` proves all 1,251 macro inputs and 8,121 registers (Run 011),
  and ``rtl`` passes.
- The new register hangs on its neighbour's leaf buffer and sits next to
  it in scan chain 5, which now has 1,147 flops and inverts. The shift
  simulation passes through all eight chains.
- The testbench's write-protection cases pass on RTL and netlist in the
  existing 12 runs, with coverage at 99.5% of lines and 98.2% of branches
  and mutants at 29 of 30 and 19 of 20.
- The staging check of the ``random`` test was wrong, not the design. Its
  bound left out context writes that wait one cycle behind a context read.
  Release 1.1's testbench counts them, and seeds 1 to 200 pass
  (``make nswp-staging-seeds``). Release 1.0's bench keeps its check.
- Hand-off views of release 1.1 are in ``views/release-1.1/``. The
  abstract's pins equal release 1.0's, and all reserved M6 and M7 tracks
  are free.

9 Release 1.0
=============

9.1 Content
-----------

Release 1.0 is commit ``994a302``, the block at 800 MHz with all three
manufacturability rules in force. Its RTL is the frozen RTL of commit
``7d4a025``.

9.2 Sign-off
------------

Release 1.0 is signed off (Run 010: release 1.0, in the run records). On a
clean clone of it, ``make signoff`` rebuilt the block from synthesis to GDS
with its hand-off views and gives SIGNOFF PASS in both modes at SS, TT and
FF, and every own script passes on the same layout. ``signoff run
signoff/cfu.toml --release`` then gives SIGNOFF PASS with nothing open
(30 passed). The layout equals that of Run 009 byte for byte.

9.3 Closed in this release
--------------------------

- The outline is frozen at 233.28 x 155.52 um in the floorplan and held by
  the limits (die area at most 36,300 um2).
- The scan chains are cut from the clock tree, and hold repair pads only
  the ends that miss its margin. Hold buffers fell from 6,232 to 2,522 and
  fast-corner hold rose from +9.6 to +10.5 ps (Run 009).
- Hand-off views for chip integration: an abstract with the reserved M6 and
  M7 tracks free, Liberty at SS and FF, one self-contained SDC per mode,
  netlist, SPEF and GDS, each checked. The abstract and the models are
  committed under ``views/`` and compared with the rebuilt ones on every
  full sign-off run. The integration data are given in CFU block
  integration.
- Each testbench stimulus process has its own generator, so a netlist run
  replays the RTL run's stimulus, and coverage runs in CI.
