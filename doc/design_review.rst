.. ===========================================================================
.. design_review.rst : design review findings and their fixes
.. ===========================================================================

=================
CFU design review
=================

1 Method
========

The CFU specification was reviewed in its first form, before any design
work, from that document and the requirements alone. Each pass hunted one kind of failure through the whole
design by working concrete cases step by step and recomputing the budgets,
and reported only faults it could show with a failing case. The passes
covered ordinary operation (O), limits, errors and mode changes (L), and
budgets (B). A second review of the revised specification took the cases
where two requests meet on one queue, entry or handshake (R2). Every fix
below is part of the specification. The change of release 1.1 and the ECO
that builds it were reviewed by reading (E, section 4).

2 Findings
==========

Each finding is listed with its failing case, severity, fix and the test or
run that covers it. Sections are those of the CFU specification, and runs
are those of the testbench unless stated otherwise.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - O1
     - Ring {p, q} in one class, q with one entry. q is picked and its removal
       (p.link = p) waits behind an RMW on p, so the next pick of p reads
       p.link = q and ``next`` returns to the removed q. A later doorbell on q
       re-inserts it with q.link = q, and p is never served again.
     - High
     - The arbiter keeps the ring edits in flight in a table, applies them to
       every link read and computes later edits from the corrected view
       (section 3.3).
     - State-loop model, fault variant loop 1. Arbitration run, test
       arbitration_link_race.
   * - O2
     - With both sides of the context port registered, a request handshaked
       in cycle t reaches the macro in t + 1 and the port in t + 3, one cycle
       late.
     - High
     - ``ctx_req_tag`` drives the CX address pins through the mux without a
       register, and the macro output is registered to the port (section 5).
     - Context run, reads in the cycle the first sub-request is offered.
       The two-cycle latency is asserted in every run.
   * - O3
     - 960 cycles of round trip, 6 of release and at least 4 to pick and
       issue give 970 cycles per loop, 7.58 cycles per command, over the
       7.55 limit.
     - High
     - Fetch holds one formed burst, so the turnaround from the last R beat
       to the next AR on the entry is 4 cycles when the entry's last command
       takes the bypass, and longer when parse is behind and the last
       commands are read from staging (section 6.1).
     - Workload run, seed 1: ``cycles_per_command`` 7.5385 (limit 7.55),
       ``reissue_gap_cycles`` 10, from one of 240 entry reuses, the others
       taking 4.
   * - O4
     - A newcomer inserted after ``cur`` and made ``next`` jumps the round, so
       one deep queue starves while depth-one queues keep arriving. Keeping
       ``next`` instead loses the newcomer when the removal of ``next``
       rewrites cur.link.
     - High
     - The newcomer becomes ``cur`` and ``next`` stays, so it is served last
       in the round (section 3.2).
     - State-loop model, fault variants loop 2 and loop 4. Arbitration
       run, test arbitration_insertion (one deep queue against ten
       single-entry queues rung again at once).
   * - O5
     - A staged command waiting for an older one needs both staging macros
       for two cycles while R beats need them every cycle, so parse falls to
       one command in four cycles.
     - Medium
     - Staged reads win and ``axi_rready`` is low in those cycles (section
       4.2).
     - Random runs, test staging_burst_phase: 32 bursts returned
       newest first, drained within the bound of section 4.2. Release 1.0's
       bench leaves the context-write waits out of that bound and fails at
       some seeds beyond its own two (project README, Open items). Release
       1.1's bench counts them and passes at seeds 1 to 200 (Run 011).
   * - L1
     - A command holding tag 5 waits in the FTL across a core reset. Tag 5 is
       given to a new command, and the FTL runs the old command with the new
       PRPs and frees a live tag.
     - High
     - The AXI bridge, FTL consumer and DTE reset with the core. A fetch-stop
       bit and an idle status give an orderly stop (section 8.4).
     - reset_core run (tags held outside, then a reset, and an orderly
       stop before a reset). Config run, test config_stop.
   * - L2
     - 512-byte format, NSZE = 2^31, SLBA = 2^64 - 16, NLB = 31. The 64-bit
       sum wraps to 16 and the command is split across LBA 0.
     - High
     - SLBA + NLB + 1 is formed in 65 bits and a carry is out of range
       (section 5).
     - Errors run, test errors_checks: SLBA = 2^64 - 1 with NLB = 0 and
       FFFFh, SLBA = 2^64 - 16 with NLB = 31, NSZE = 2^64 - 1, both formats.
   * - L3
     - Doorbells to one bank every 3 cycles take every write slot, so an APB
       queue access never starts. After an APB reset, a write in the first
       cycle completes on the acknowledge of the access from before the reset
       and is lost.
     - High
     - An APB bank request that waited 8 cycles takes the next slots. The
       APB side raises a request only while its synchronized acknowledge is
       low, and the core drops a request that falls before it started
       (sections 2.2, 8.3).
     - Config run, test config_flood (queue operations under a doorbell
       flood on their bank, within 20 APB cycles). reset_apb run, accesses in
       the first cycle after the reset.
   * - L4
     - A delete that waits for the queue's next pick can wait without bound
       under urgent load. Re-creating the queue then corrupts both rings and
       its old bursts are released as the new queue's.
     - Medium
     - The delete walks the ring and unlinks at once, then waits for the
       queue to drain. A create is refused while the queue is valid, listed
       or pending delete (section 3.4).
     - Config run, tests config_delete_urgent and
       config_delete_pending.
   * - L5
     - An entry answered with SLVERR either sends garbage to parse or blocks
       the younger entries of its queue until the whole tracker belongs to
       that queue and fetching stops.
     - Medium
     - The entry delivers nothing further, the queue is marked failed, logged
       and raised as an interrupt, and its later returns are discarded
       (section 4.3).
     - Message model, fault variants msg 1 and msg 2. Errors run, test
       errors_read_faults. Random runs with 1.2% of bursts failing.
   * - B1
     - A clock gate with its enable tied to 1, and every gate in shift mode
       with its test enable at 1, passes no edge in static timing, so its
       registers are unclocked and neither setup nor macro hold is repaired.
     - High
     - No enable is tied to a constant, registers without an enable hang
       below the trunk, and the flow leaves ``scan_en`` and ``scan_mode``
       free (section 8.1).
     - CI flow check for unclocked registers and unconstrained endpoints,
       passed in Run 001. Sign-off timing of the routed layout (Run 008)
       passes setup and hold in both modes at SS, TT and FF.
   * - B2
     - The context port of O2 seen from timing: the unregistered request
       path must fit 760 ps.
     - Medium
     - As O2. Budget 450 of 760 ps (section 10.1).
     - Placed timing of the CI flow. Run 001 met the period at SS with
       +98 ps, ideal clocks (estimate).
   * - B3
     - The re-issue time of O3 seen from the budget.
     - Medium
     - As O3.
     - As O3.
   * - B4
     - Six macros and three 20 um channels in the north band and three
       macros and one channel in the south leave 4.5 um in 235 um, and the
       upper pins of NS face the obstruction of SG1 in the 11 um overlap.
     - Medium
     - Channels of 16 to 18 um, CX1 against the east edge, a slot of at least
       14 um between SG1 and NS, halos of 2 um (section 9.2).
     - CI floorplan check (keep-outs, orientation, slot width, pin sides),
       passed in Run 001 with channels of 16.79 um and a 14.00 um slot.
   * - B5
     - Five BUFx2 give about 95 ps at FF, enough for the 50 ps macro hold
       only if the macro clock is at most about 30 ps late. At 80 ps of skew
       each of 1,242 macro inputs needs about 9 buffers, 11,000 cells.
     - Medium
     - Each macro clock pin is placed at, or up to 20 ps before, the mean
       arrival of its feeding registers, and the remaining hold cells are in
       the cell budget (sections 9.6, 10.1).
     - Run 009: every macro clock pin leads its feeding registers by
       3.7 to 13.0 ps at SS and FF (own clock report), 169 hold buffers
       delay macro inputs, and sign-off hold on the routed, extracted layout
       is +10.5 ps at FF.
   * - R2-1
     - A delete that waits only for tracker entries completes while a burst
       of the queue is held in fetch or a pick of it is in the pipeline. The
       queue is re-created and the held burst is then issued and delivered as
       the new queue's.
     - High
     - The delete completes only when the queue is unlinked and no pick,
       held burst or tracker entry of it remains (section 3.4).
     - Message model, fault variant msg 3. Config run, test
       config_delete_pending. The test found the delete completing early on
       an earlier RTL, and passes since the drain was fixed.
   * - R2-2
     - Entry e1 of q gets SLVERR while a younger entry e2 of q is already
       staged. Once e1 is freed, e2 has no older entry left and is released,
       so commands after the gap reach the FTL.
     - High
     - Read errors are applied in submission order, and every younger
       command of the queue is discarded (section 4.3).
     - Message model, fault variant msg 2. Errors run, test
       errors_order.
   * - R2-3
     - The delete walk stands on p when a pick removes p or a doorbell inserts
       a queue after it. The walk follows a stale link and either loops or
       rewrites the wrong link.
     - High
     - The walk restarts from ``cur`` when an edit lands on, or removes, a
       queue it stands on or has passed, and ``cur`` and ``next`` are
       corrected at the unlink. The design also holds the class's picks
       during the walk and restarts on every edit of the class (section 3.4).
     - State-loop model, fault variants loop 3 and loop 5.
       Arbitration run, test arbitration_ring_delete (delete 0 to 7 cycles
       after a neighbour's AR).
   * - R2-4
     - Two commands of an entry are bypassed to parse, then a later beat of
       the same burst is bad. Freeing the entry at the bad beat would let its
       ARID be reissued while beats of the old burst still arrive.
     - High
     - Commands delivered before the bad beat stand, the rest are discarded,
       and the ARID is freed only after RLAST (section 4.3).
     - Message model, fault variant msg 1. Errors run, test
       errors_late_beat (bad beat 1 to 7 of a four-command burst, with a
       pause before the rest).
   * - R2-5
     - The APB side is reset while its request waits for the core, and a new
       access changes address and data while the core is still taking the
       old request, so the core acts on a mix of both.
     - Medium
     - The core copies the payload into its own registers on the first
       synchronized request and uses only that copy. The APB-side payload has
       no reset, and the core acknowledges only a request that stayed up for
       the whole access (section 8.3).
     - reset_apb run, a queue create under doorbell flood cut by an APB
       reset at 12 points.
   * - R2-6
     - A command sits in the parse register with no tag yet while the tracker
       is empty and every tag is back. ``STATUS.IDLE`` shows idle, software
       resets the core and the command is lost.
     - Medium
     - IDLE also needs the pick pipeline, held bursts, staging, parse and
       split empty (section 8.4).
     - Config run, test config_stop (STATUS polled through an orderly
       stop, IDLE with work in flight is an error).

3 Status
========

Both models report no error, and each fault variant named above finds its
error (Sittang-CFU protocol models). The twelve testbench runs pass on the
RTL in the bench check of a partial sign-off run, which also passed its
coverage check. In the four-state simulator the same runs print their pass
line but end with an error, because an RTL assertion fires before the reset
has reached the arbiter, so those runs do not yet pass. Model cases 2, 4, 6
and 7 (Sittang-CFU protocol models, section 6) have no directed test yet and
are met only by the random runs.

The first full-size synthesis and placement (Run 001: first placement)
passed the CI flow check, the floorplan check, the equivalence check and the
early sign-off run. The first clock trees were built and routing was tried
(Run 002: first clock trees and routes), but no route has closed, so no
extraction, sign-off timing or IR drop has run.

4 Release 1.1
=============

The change of release 1.1 (namespace write protection) and the ECO
``nswp`` that splices it into release 1.0's layout (CFU specification,
section 13) were reviewed by reading the RTL patch, the splice script and
the ECO's sign-off configuration. Each finding is listed with a failing
case, as in section 2, and sections are those of the CFU specification.
Runs are those of release 1.1's testbench unless stated otherwise. Run 011
(ECO nswp) is the full sign-off of the ECO's configuration with the own
scripts, which gave SIGNOFF PASS with 30 checks passed.

.. list-table:: Findings on release 1.1
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - Firmware protects namespace index 0, and a Write to NSID 1 still
       passes with status 00h. A patch made by copying the cones of the
       changed registers never drives NS write-data bit 98 or CX1
       write-data bit 90 (status bit 5). Both are constants in release 1.0
       and are macro inputs, not registers, so the sign-off's ``equiv`` and
       ``rtl`` checks fail on them. The same rule also copies the whole
       cones of split's LBA and count registers, hundreds of sized and
       repaired cells.
     - High
     - The patch is found by comparing the synthesized netlists at every
       compare point, macro inputs included, and only the new terms are
       spliced (sections 13.3 and 13.4).
     - Errors run, test errors_protect (Write and Write Zeroes fail with
       20h, Read and Flush pass, behind the opcode, field and namespace
       checks and ahead of the range check, each status read from the
       context). Config run, tests config_protect and config_protect_stall
       (protection set and cleared by writes of the whole entry, also
       while commands wait in parse). Context run, writes to a protected
       namespace read back with status 20h. reset_core run, protection
       gone after the scrub. Random runs, one of four namespaces or none
       protected. Run 011: ``equiv`` passes 6 of 6 items with 1,251 of
       1,251 macro inputs proved, ``rtl`` passes 7 of 7, and the ECO adds
       9 cells and removes 3 (section 13.6).
   * - E2
     - The ``[frozen]`` placement check fails on start cells that are
       removed or moved. The splice frees tie cells, and a start cell that
       is resized and moved into a gap counts as moved.
     - High
     - Start cells are resized only in place, and every removed or
       resized start cell is listed under the ``[frozen]`` exceptions with
       its reason (section 13.4).
     - Run 011: ``frozen`` passes 6 of 6 items, with no start cell moved
       or resized and only the listed exceptions changed.
   * - E3
     - With every start cell locked, a new gate is legalized against a
       padded scan flop, and the rule report counts a padding violation,
       as the first ECO of Run 006 did at three flops.
     - High
     - Every new or resized cell keeps one free site on each side during
       the ECO's legalization (section 13.4).
     - Run 011: the rule report on the ECO layout finds 0 padding
       violations among 20,387 padded cells.
   * - E4
     - A new flop stitched into a chain by location breaks the clock-tree
       order of Run 009, where neighbours under different branches of the
       tree missed shift hold at FF by up to 15.6 ps before repair. The
       chain's length and polarity also change without the hand-off notes
       saying so.
     - Medium
     - The new flop hangs on the leaf buffer of a neighbouring stage flop
       and is stitched next to a flop on that leaf. The chain table of the
       integration notes gives the new length and polarity (section 13.5).
     - Run 011: the scan shift simulation of the ECO netlist passes
       through all 8 chains, shift hold at FF is +10.5 ps, and chain 5
       holds 1,147 flops and inverts, as the chain table of CFU block
       integration, section 7, gives it.

5 Release 1.2
=============

The plan of release 1.2, the 933 MHz grade of release 1.1 (CFU
specification, section 14), was reviewed by reading the plan against the
flow's scripts, the project's checks and release 1.0's figures. Each
finding is listed with a failing case, as in section 2. Run 016 is the
release run of all three configurations.

.. list-table:: Findings on release 1.2
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The grade cannot be built by settings files alone. The flow's common
       setup and the synthesis script load only the LVT libraries and LEF
       and read the functional constraints at 1,250 ps, so a grade run is
       synthesized, placed and repaired at 1.25 ns with no SLVT cell to swap
       to, and the gap first shows at sign-off. Editing those files in
       place changes release 1.0's build, breaks its checksum and stops
       release 1.1's ECO.
     - High
     - The library set, the cell LEF list and the constraint files become
       make variables of the flow and of the synthesis script, with release
       1.0's lists as defaults (section 14.4).
     - Run 013: on a clean clone with the variables, release 1.0's final
       DEF is at its released checksum and release 1.1's synthesized
       netlist and final DEF equal Run 012's; ``make check-releases``
       repeats the comparison. The grade's synthesis log names the LVT and
       SLVT libraries and ``constraints/cfu_g933_func.sdc`` with its
       ``core_clk`` period of 1,070 ps, and its placement log the two cell
       LEFs (Run 016).
   * - G2
     - The fixed outline caps the start area. Release 1.0 starts at 51.90%
       (5,928 um2 of cells) and the utilization check holds 52 +- 1%, so at
       most about 6,320 um2 of cells fit; a synthesis at the 14% shorter
       period with 10% more area fails the check.
     - High
     - Area-neutral fixes first: SLVT, which has the LVT footprint, by
       setup repair, then sizing and placement; synthesis at the new period
       maps to LVT alone, and the start figure is checked at each trial
       (section 14.4).
     - Run 016: the utilization check of the grade's layout gives 52.21%
       at the start (38,730 cells, inside 52 +- 1%) and 53.73% final; the
       Vt count gives 3.06% SLVT (1,333 of 43,558 cells), and no area
       recovery or resynthesis was needed (Run 015).
   * - G3
     - Port budgets scaled with the period relax the specification's
       picosecond budgets. A drop-in keeps the chip's wires, so the bridge
       keeps its 625 ps need while scaled budgets would give it 535 ps, and
       the chip misses by up to 90 ps while the block signs off.
     - Medium-high
     - The grade's constraints keep 500, 625 and 450 ps and APB 4 ns, which
       leave the unit 530, 405 and 580 ps (section 14.2). The mean
       insertion at SS is reported beside release 1.0's 259.3 ps.
     - Run 016: sign-off's port budgets in ``func`` pass at SS, TT and FF,
       with the worst setup path of the block, +44.0 ps at SS, from
       ``axi_arready`` within its 405 ps, output setup +168.5 ps at SS and
       output hold +35.9 ps at FF. The clock report and the sign-off give
       the mean insertion at SS as 263.6 ps, 4.3 ps later than release
       1.0's 259.3 ps, and the port registers within 11.4 ps of it.
   * - G4
     - The gap was sized with paths that sign-off never times in ``func``:
       the raw ``core_rst_n`` through the reset bypass into staging
       (-107 ps at 1.070 ns) and ``scan_mode`` to the ``scan_out`` gates,
       which the flow times because it reads the functional constraints
       with ``scan_mode`` free. Repair would spend SLVT cells and start
       area on them.
     - Medium
     - The gap is taken with the sign-off constraints of each mode, with
       register, port and bounded paths apart, and the grade's functional
       constraints hold ``scan_mode`` and ``scan_en`` at 0 in the flow
       too (section 14.2).
     - Run 014: the gap table by unit and class, in which no bounded path
       fails and every failing endpoint is a register path or an
       ``axi_arready`` input. Run 016: the grade's flow reads its
       functional constraints with ``scan_en`` and ``scan_mode`` held at 0.
       In its setup reports at placement, after the tree and at the end,
       the only ``core_rst_n`` paths end at the synchronizer's first stage
       (+223.7 ps at the end) and at the bypass multiplexer's input, none
       passes the bypass, and none reaches a ``scan_out`` gate. Sign-off's
       ``slack`` passes in both modes.
   * - G5
     - The 960-cycle throughput goal would overstate the grade, and the
       workload would run at 800 MHz. The host round trip stays about
       1.2 us, 1,121 cycles at 1.070 ns, so the grade sustains about 8.8
       cycles per command, about 106 million per second, as release 1.1
       does; with the bench's default clock the power and drop activity
       would be taken at the wrong period.
     - Medium
     - The 960-cycle goal is labelled a microarchitecture check, the
       documents derive the host-bound rate (section 14.3), and the
       grade's design file runs the locked bench with ``+period_ns=1.07``.
     - Run 016: the grade's design file runs the twelve runs of the locked
       bench with ``+period_ns=1.07``, and sign-off's own clock line in
       every bench log reads ``core_clk 1.070000``. The bench's banner
       still prints ``core period 1.250 ns``, because its initial block
       prints before the clock's initial block has read the argument; the
       bench is locked, so this stands as a listed weakness. The power
       check names the workload run at 1.07 ns and gives 55.8 mW at TT,
       and the drop 1.44% on the worst rail. The README's rate line gives
       the host-bound 8.8 cycles per command, and the 960-cycle goal
       (7.5397 cycles per command) is labelled a microarchitecture
       check.

6 Release 1.3
=============

The plan of release 1.3, spare cells in the 933 MHz grade (CFU
specification, section 15), was reviewed by reading the plan against the
project's checks, release 1.2's layout and Run 015. Run 017 is the
spare-cell stage's development and Run 018 the release run of all four
configurations.

.. list-table:: Findings on release 1.3
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The project's scan rule check counts every scan flop and fails its
       coverage rule when the chains hold fewer than all of them, so two
       unchained spare flops a group fail release 1.2's own scripts on the
       final layout. A plain flop would fail its rule against non-scan
       flops instead.
     - High
     - The check passes a ``spare_*`` flop only when its scan enable and
       scan input are tied low and its output has no load, prints the
       count, and still counts every other flop against the chains
       (section 15.5).
     - Run 018: on release 1.3's final netlist the check prints ``spare
       flops 86, tied off and unloaded`` and passes, with the chain table
       of release 1.2 (seven chains of 1,146 and one of 90). Its two bad
       inputs, ``scan_rules_unchained_flop`` and
       ``scan_rules_spare_live_input`` in tests/cases, fail with the
       coverage and spare findings (``make spare-test-checks``, Run 017).
   * - S2
     - The group count and the goals were derived from the wrong area.
       The rows outside the macros and halos cover about 21,000 um2, not
       12,000, so a group in every tile with rows gives about 84 groups
       and 1,180 cells, and the goal on cells added fails against the
       plan's 400. A goal on nets rerouted taken from the stage's own
       report bounds nothing, and a scan flop needs 27 free sites, not
       three.
     - High
     - A group only where a 20 um tile holds 50 um2 or more of release
       1.2's cells, the count derived by the plan step before any group
       is placed, both goals set from that derivation with a written
       margin, and the room test by cell width plus padding (sections
       15.3, 15.5 and 15.6).
     - Run 017: the plan step gives 84 tiles with rows, 21,075 um2 of
       rows, 6,582 um2 of cells and 43 groups (602 cells), and the stage
       prints 43 groups placed and 559 spare and 43 tie cells, read back
       from the database. Run 018: sign-off's ``frozen`` and ``goals``
       pass with the figures of section 15.7 against goals of 612 cells
       added and 710 nets rerouted.
   * - S3
     - The grid ignores fetch's placement region and Run 015's routing hot
       spot. Tiles in the slot between SG1 and NS have rows only inside
       fetch's region, where the placer leaves room to fetch's cells
       alone, and the tile at SG1's northeast corner puts a tie net and
       two clock branches into the top gcell row that overflowed in Run
       015.
     - Medium-high
     - Groups of the slot's tiles join the region, no spare cell goes
       into a gcell at 90% or more of release 1.2's global-route usage, a
       group without room moves to the nearest tile with room and the map
       says so, and global routing is checked for overflow before detailed
       routing (section 15.4).
     - Run 017: group g26 joins fetch's region, the other groups of tiles
       that meet it stay outside it, no group moved, and the stage's
       global route leaves no overflowing gcell edge. Run 018: sign-off's
       ``drc``, ``routing`` and ``placement`` pass, and the spare map
       gives each group's tile and region.
   * - S4
     - A hold miss had no permitted repair. The plan forbids resizing and
       allows only spares and ties as new cells, while FF hold signs off
       at +10.3 ps and detailed routing moved FF hold by 28 ps in Run 015.
       A reroute that destroys whole leaf nets to join spare flops can
       move it again.
     - Medium-high
     - Each group's leaf is chosen by its registers' FF hold slack after
       the added load, keeping 12 ps, one group a leaf; the flops join
       their leaves after the global route, so that each leaf keeps its
       wire and only the branch is routed; a hold buffer, if needed, is
       named ``spare_hold_*``, counted in the goals' allowance of 10 and
       covered by the frozen exception (sections 15.5 and 15.6).
     - Run 017: the stage's leaf report gives every chosen leaf at 12.0 ps
       or more of FF hold after routing, and ``make spare-wires`` finds
       every wire, patch and via of the 43 leaves as in release 1.2. Run
       018: sign-off's FF hold in both modes against release 1.2's
       +10.3 ps, and no hold buffer added (section 15.7).

7 Release 1.4
=============

The plan of release 1.4, Write Zeroes refusal as a metal-only ECO on
release 1.3 (CFU specification, section 16), was reviewed by reading the
plan against the project's checks, release 1.3's netlist and layout, and
Run 018. Run 019 is the ECO stage's development and Run 020 the release run
of all five configurations.

.. list-table:: Findings on release 1.4
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - W1
     - Used spares keep their ``spare_*`` names, so the project's scan rule
       check, its equivalence step (which drops ``spare_* tie_spare_*``)
       and the spare map would treat the new register and gates as unused:
       the rule check fails the chained flop, the equivalence step deletes
       the register and its gates, and the map fails the group on an input
       off its tie net.
     - High
     - The patch step writes the used list
       (``views/release-1.4/spare_used.txt``), and all three read it. A
       used flop is a functional flop that must be chained with scan enable
       from ``scan_en``, only idle spares and the ties that reach only idle
       spares are dropped before equivalence (``scripts/spare_unused.py``),
       and the map reports the used cells with their nets (sections 16.4
       and 16.5).
     - Run 019: on release 1.4's final layout the scan rules print ``spare
       flops 86, 1 used, 85 tied off and unloaded`` and pass, 592 idle
       cells are dropped and the check finds the netlist equal to the
       patched RTL, and the map lists the 10 used cells. The bad inputs
       ``scan_rules_used_unchained`` and ``spare_map_unused_live_enable``
       (with ``scan_rules_unused_live_enable``) fail as they should on
       releases 1.3 and 1.4 (``make wzr-test-checks``,
       ``make wzr-test-spare-1.3``).
   * - W2
     - Synthesis decodes the opcode again in the 20h, 80h and
       single-sub-request terms, so a term on the ``opcode_bad`` net alone
       gives 21h for a 08h to a valid, attached, write-protected namespace
       with the bit set.
     - High
     - The term goes on opcode bit 0 where the checks read it,
       ``op[0] | (WZ_REJECT & op[3])``, so that 08h is checked as 09h, while
       split and the context keep the fetched opcode. The load split was
       traced load by load to the registers and macro pins each reaches
       and confirmed by equivalence on the patched netlist before routing
       (section 16.4).
     - Run 019: the ``wz_reject`` test's status case gives exactly 01h in
       the sub-request and the context for 08h to a write-protected
       namespace with the bit set; the project's equivalence check on the
       patched and final netlists and sign-off's ``equiv`` and ``rtl``
       pass. Run 020: the same in the release run.
   * - W3
     - Chains are cut by clock leaf, and a bare scan hop from another leaf
       to a spare flop on a long northeast leaf misses FF shift hold by
       about 15 ps, with no hold buffer possible in a metal-only change.
     - High
     - The register is ``spare_g07_flop0`` on ``clknet_leaf_87_core_clk``
       and joins chain 3 between ``older_q[3][13]`` and
       ``older_q[3][14]``, two chain-adjacent flops on the same leaf. Both
       new hops keep the 12 ps margin without a delay cell, and the chain
       table records chain 3 at 1,147 flops, now inverting (section 16.5).
     - Run 019: the hops keep 18.2 and 13.6 ps of FF shift hold in the
       flow's timing, and the shift simulation passes through all eight
       chains with the new table. Run 020: sign-off's FF hold in shift mode
       and the integration notes' chain table.
   * - W4
     - The plan stated the sampling cycle wrongly. The status is
       combinational from the checked stage and is taken at the
       ``context_write`` edge, so a 08h that waits there for a tag sees a
       change of the bit made while it waits.
     - Medium
     - The specification and the interface document give the
       ``context_write`` edge as the sampling cycle, and the reference
       model accepts either status only for a 08h whose context write can
       fall between the register write and the end of its APB transfer
       (sections 16.2 and 4.1 of the interface document).
     - Run 019: the ``wz_reject`` test's tag-wait case holds all 256 tags,
       changes the bit while a 08h waits in parse and checks the new
       status exactly; the random test toggles the bit under traffic.

8 Release 1.5
=============

The plan of release 1.5, the 1066 MHz grade (CFU specification, section
17), was reviewed by reading the plan against release 1.4's bench, RTL and
figures. Run 021 is the grade's bench, gap and layout, and Run 022 the
release run of all six configurations.

.. list-table:: Findings on release 1.5
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - The minimum core reset of 32 cycles fails its own derivation at
       0.937 ns, where the 30 ns that the APB side needs are 33 core
       cycles.
     - Medium
     - The minimum is derived again from ``core_ready``, which the reset
       clears and the 256-cycle scrub keeps low, so that the APB side sees
       the core not ready for at least 257 core cycles whatever the reset
       length. The RTL bears out 32 cycles, which stand (section 17.4).
     - Run 021: a probe in a scratch copy of the bench counted 32 sampled
       edges in each of the 39 core resets of ``reset_core`` and
       ``reset_both`` at 0.937 ns, with ``core_ready`` low for 288 core
       cycles and the APB side's level for 27 APB cycles. Run 022: both
       runs pass in sign-off's bench at 0.937 ns.
   * - F2
     - The bench's allowances are counted in core cycles while APB runs at
       10 ns, so they lose their margin at 0.937 ns, and a timing patch
       could fail ``bench``, ``gatesim`` or ``mutants`` with no fault.
     - Medium
     - ``eco/g1066/tb.patch`` sets every allowance as the time that it
       gives at 1.25 ns and prints the run's period in the banner, and
       changes nothing else (section 17.5).
     - Run 021: before the patch 13 of seeds 1 to 80 ended on the
       watchdog; with it all 80 pass (``make g1066-seeds``), the 12 runs
       pass in ``make g1066-bench``, and every passing run's summary line
       is unchanged. Seeds 15 and 67 at 1.070 ns pass with only the
       watchdog raised, in 44,419 and 44,326 cycles.
   * - F3
     - The workload leaves an AXI fix at most one cycle in the loop from a
       burst's last beat to the next AR issue.
     - Medium
     - A timing patch may add at most one cycle there and reports
       ``cycles_per_command`` and ``reissue_gap_cycles``.
     - Run 021: no RTL patch was needed. The ``axi_arready`` path closed
       by splitting fetch's clock gates, barring the DC gates and
       synthesis at high effort (section 17.7). The bench gives 7.5385
       cycles per command and a reissue gap of 4 cycles, release 1.4's.
       Run 022: sign-off's goals.
   * - F4
     - CI would leave the grade's new constraints unchecked until
       ``make signoff``.
     - Medium
     - CI adds the lock check, ``design`` and ``bench`` of
       ``signoff/cfu_g1066.toml``, the seed sweep, the grade's flow through
       placement with its floorplan check and ``signoff run --early`` on
       its placed DEF. Coverage and mutants of the grade's copy are not
       added, since the grade has no RTL patch.
     - Run 022: CI passed its 21 steps in 1,080 s on a clean clone of
       ``e11387f``, beside the release run, so release 1.2's placement,
       floorplan check and early run stay in CI.

9 Release 1.6
=============

The plan of release 1.6, leakage recovery on release 1.5's routed layout
(CFU specification, section 18), was reviewed by two reviewers, by reading
the plan against the kit's libraries and layouts, release 1.5's database
and Run 022. Run 023 is the stage and its sign-off on the working build,
and Run 024 the release run of all seven configurations.

.. list-table:: Findings on release 1.6
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - L1
     - The leakage budget did not add up. The chains hold 8,113 flops, not
       9,113, the APB domain that the plan named first holds only 90 of
       them (2 uW), the scan flop's cost was read from another flop, and a
       third below 0.145 mW at TT is 0.097 mW, not 0.100 mW.
     - High
     - Every SLVT cell that the guards allow goes back. Leakage and the
       candidates are counted by unit and flavour on release 1.5's
       database before the stage, with the scan flop's measured cost, and
       the estimate is stated again. The targets are 0.70 mW at SS and
       0.097 mW at TT, and the leakage script fails against either
       (section 18.5).
     - Run 023: ``make leakage-count`` gives 1,049.8 uW at SS, 613 uW of
       it in SLVT cells and 294 uW in registers, 43,315 candidates and
       SDFHx1's cost of 28.9 and 8.2 ps. Among the leakage script's bad
       inputs, release 1.5 fails with ``FAIL leakage_tt: 0.1445 mW exceeds
       the target of 0.097 mW`` and ``FAIL leakage_ss: 1.0500 mW exceeds
       the target of 0.70 mW``. Release 1.6 passes with 0.0310 and
       0.2672 mW.
   * - L2
     - The mask list would fail a correct LVT to RVT swap. Eighteen cells
       of the kit (AOI21xp5, BUFx10 and NAND2xp67 among them) carry
       duplicate M1 pin labels in their LVT and SLVT layouts that the RVT
       layout lacks, so the list would count M1 as changed.
     - High
     - Masks are judged by polygons. Label-only changes are reported
       apart and allowed only where that layer's polygons are unchanged,
       and M1 is not added to the allowed set (section 18.7).
     - The script's tests pass a label-only M1 pin change with M1 not
       allowed and fail a label with one M1 polygon, naming M1, on
       release 1.3's GDS with release 1.4's options
       (``make wzr-test-mask-list``) and on release 1.5's GDS with release
       1.6's (``make leakage-test-checks``). Run 023: release 1.6's list
       gives SLVT and LVT to order, M1 pin label-only, and passes.
   * - L3
     - Fillers would keep their old implant. Release 1.5 placed LVT and
       SLVT fillers to match their neighbours, so a cell that returns to
       LVT beside an SLVT filler leaves a one-site SLVT island, which the
       kit's deck, checking only overlapping Vt layers, would pass.
     - Medium
     - A run of fillers takes its neighbours' flavour by the rule of
       section 18.3, and the Vt regions narrower than 3 sites are counted
       before and after.
     - Run 023: 191,443 fillers in 29,243 runs changed flavour. The
       master compare finds no filler run of a flavour that neither
       neighbour has, before or after, and counts 10,390 Vt regions (311
       narrow) in release 1.5 and 16,819 (419 narrow) in release 1.6. Its
       test fails on a filler run of neither neighbour's flavour.
   * - L4
     - The guards were to be judged on the flow's parasitics, which read
       FF hold at +10.7 ps on release 1.5 where sign-off read +8.3 ps. A
       pass that stops at +12 ps at the port registers could leave them
       under +10 ps at sign-off, and might swap nothing at ``db_qid[7]``.
     - Medium
     - Each pass is timed on sign-off's own extraction of release 1.5 at
       each corner, which the swaps do not change, and confirmed by
       sign-off's slack check on the pass's DEF. The stage keeps 1 ps in
       hand for the difference between its timer and sign-off's (section
       18.4).
     - Run 023: ``signoff run signoff/cfu_leakage.toml --only slack`` on
       each pass passes 36 of 36, with the figures below. Sign-off's
       timing tables of each pass, compared end by end with release 1.5's
       in both modes at SS and FF, leave no end under the lower of 10 ps
       and its release 1.5 hold in func, or under 0 in shift.
   * - L5
     - Synchronizers would be the first RVT picks. Their stages run flop
       to flop with about 780 ps of slack at SS on ``core_clk`` and
       9.8 ns on ``apb_clk``, and a slower flop resolves metastability
       more slowly, which no guard or sign-off check judges.
     - Medium
     - Every synchronizer stage and both reset synchronizers keep their
       masters (section 18.2).
     - Run 023: the master compare finds none of the 16 synchronizer
       cells changed. Its test fails on a synchronizer stage swapped to
       RVT (``u_apb.u_ack_sync.stage1$_DFF_P_``).
   * - L6
     - A resize bound taken from the stage's own count checks nothing. A
       stage fault that swapped a clock buffer, a clock gate copy or a
       spare would pass it, the clock report has 41 ps of room to 350 ps,
       and only the spare map lists masters.
     - Medium
     - The bound, 43,315 resized cells, is set from the candidates counted
       before the run. A master compare against release 1.5's DEF fails on
       any change to the clock network, synchronizers, spares, ties or
       taps, and on a filler run that breaks the rule of L3.
     - Run 023: sign-off counted 39,883 cells resized (fillers are not
       counted), and the bound joined the configuration after that run.
       The master compare passes with 0 of 6,137 kept cells changed. Its
       test (``scripts/test_master_compare.sh``) fails on a swapped clock
       buffer, clock gate, spare, tie and tap, a moved or removed cell, a
       master changed to another cell, an unparsed line and an unmarked
       clock net, and passes release 1.5's DEF against itself and with one
       logic cell swapped.

Sign-off's slack on each pass, which covers L4, is given below. The input
port column is the worst FF hold at an input port register.

.. table:: Sign-off's slack on each pass, Run 023

   ======================  ==========  ==========  ===============================
   Pass                    Setup, SS   Hold, FF    Input port registers, FF hold
   ======================  ==========  ==========  ===============================
   Release 1.5 (Run 022)   +24.44 ps   +8.26 ps    +8.26 ps (``db_qid[7]``)
   0 ports                 +24.44 ps   +10.22 ps   +12.32 ps (``db_value[7]``)
   1 SLVT                  +16.01 ps   +10.22 ps   +12.16 ps (``tr_tag[2]``)
   2 RVT, final            +15.90 ps   +11.08 ps   +18.78 ps (``tr_tag[3]``)
   ======================  ==========  ==========  ===============================

The worst setup end is ``u_arb.next[36]`` after pass 1 and
``u_fetch.read_pointer_q`` after pass 2. The worst FF hold is at
``u_parse.stage_cid[9]`` after passes 0 and 1 and at
``u_qstate.burst[60]/SI`` after pass 2, and ``db_qid[7]`` keeps +19.18 ps
on the final layout.

10 Release 1.7
==============

Release 1.7 answers three faults of release 1.6's RTL, each a rule of the
requirements or the interface that the RTL missed (CFU specification,
section 19). The faults, and the findings that the work on them raised,
are below. Run 025 is the work on the working build, and Run 026 the
release run.

.. list-table:: Findings on release 1.7
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - Bursts of picks in different banks issued one every 2.5 cycles, not
       two. Fetch registered its free slots one cycle behind the slot
       flags, and queue state also counted the burst of the cycle before,
       which a burst that went straight to AR never took.
     - High
     - Fetch gives the free slots from the slot flags, and a pick needs
       room for the picks in cycles 1 and 2 and this cycle's burst
       (section 1.2).
     - ``arbitration``: 2.000 cycles a burst over four queue sets, 3.000
       in one bank; fault ``burst_credit`` fails it at 2.498.
   * - M2
     - Under load a staged command in a high tracker entry waited as long
       as the load lasted, and its queue's delete with it. Staging chose
       the lowest candidate entry, and fetch refills the lowest free one.
       Releases and read-error reports chose the same way.
     - High
     - Rotating choice from the entry chosen last for all three (section
       4.2).
     - Every run: at most 41 commands of other queues leave while one is
       free to go, counted from the events that section 19.3 gives;
       ``config`` adds a load of 64 queues and a delete under it. Fault
       ``fixed_priority`` fails ``config`` at 52.
   * - M3
     - A core reset cleared the APB answer in the cycle that dropped the
       acknowledge, while the APB side could be sampling it, so an access
       could end with OKAY and part of its data cleared.
     - High
     - The answer has no reset (section 8.3). Assertion ``answer_held``
       in the APB slave.
     - ``reset_core``: 84 reads cut by a core reset, each with its whole
       answer or PSLVERR and data 0. Fault ``answer_reset`` fails it on
       the assertion.
   * - M4
     - The first rotating pick moved its pointer to a read that a stalled
       parse then dropped, so that command waited a whole rotation.
     - High
     - A dropped read is chosen first again.
     - Run 025: ``random`` seed 1 had failed the release-order check at
       50 and ``config`` at 168; every run passes now, and seeds 1 to 80.
   * - M5
     - The Vt stage required its start to keep 15 ps of setup at every
       end. Release 1.7's start has 25 ends reached from ``axi_arready``
       under it, at +10.20 ps and more.
     - Medium
     - Each end keeps 15 ps or its start, as section 18.4 states the
       guard, judged after every swap and checked after every pass.
     - Run 025: every check of every pass passes, 18 ends under 15 ps at
       the end, none under its start.
   * - M6
     - The spare stage read a congestion report that an earlier run had
       left, and stopped a stage whose route had no overflow.
     - Medium
     - The report is deleted before the route.
     - Run 025: the stage routed with no overflow and no violation.
   * - M7
     - The Vt stage's electrical guard trusted the stage's timer, which
       read the slew of long, many-load nets far under sign-off's. Taking
       ``rebuffer198`` (34 scan enable loads) to RVT gave 323 ps at six
       gate copies' SE pins against a limit of 320 ps at sign-off, where
       the stage read 71 ps.
     - Medium
     - Drivers of nets with 16 loads or more keep their flavour in release
       1.7's stage.
     - Run 025: sign-off's ``electrical`` check on the final layout.

11 Release 1.8
==============

Release 1.8 answers one fault of release 1.7's RTL, the pick rate when
each pick empties its queue (CFU specification, section 20). The fault and
the findings that the work on it raised are below. Run 027 is the work on
the working build.

.. list-table:: Findings on release 1.8
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - N1
     - Picks that each empty their queue issued AR 3.25 cycles apart over
       banks and 4 in one bank, not 2 and 3. Every removal rewrote the
       link of the same ``cur`` with an entry and a link RMW of its own,
       and those writes went one at a time through its bank, ahead of
       picks there.
     - High
     - An edit on a queue with an entry not yet started takes over that
       entry's link (section 3.3). A link write yields to a starting pick
       and to the bank of the pick in cycle 1 (sections 2.2 and 2.3).
     - ``arbitration``: every gap 2 over banks with bursts of 1 and of 4,
       every gap 3 in one bank; faults ``link_first`` and
       ``unmerged_edits`` fail it.
   * - N2
     - The release 1.7 comment and window of the burst-rate check left out
       the round that empties each queue, because of this fault.
     - Low
     - The comment now names the new check, which covers that round.
     - ``arbitration_empty_rate``.
   * - N3
     - With release 1.7's settings the new layout ended its ECO 10.3 ps
       short at ten ends from ``axi_arready`` in fetch, where sizing and
       buffering found no more. A tree setting of skew on purpose and a
       higher area price for the ECO's repair gained nothing.
     - Medium
     - The registers that capture the ready in its cycle, and the slot
       gates, are clocked about 17 ps later behind a buffer (section
       20.4).
     - Run 027: routed +13.1 ps, ECO +10.3 ps at SS.
