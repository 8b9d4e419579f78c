.. ===========================================================================
.. specification.rst : design, floorplan and budgets of cfu
.. ===========================================================================

==================
CFU specification
==================

1 Design
========

The command fetch unit (CFU) is the submission-queue front end of one PCIe
port of an enterprise SSD controller, and the controller carries one unit per
port. It keeps the state of 1,024 NVMe submission queues of up to 4,096
entries, takes their tail doorbells, picks queues by class, and fetches their
64-byte commands over a 256-bit AXI4 read master in bursts of up to four
commands. Each command is checked against its namespace, given one of 256
tags with its context, and split on 16 KiB mapping-unit (MU) boundaries into
sub-requests for the FTL. The data-transfer engine (DTE) reads the context
under the tag and returns the tag when the command is complete.

The block is one flat level, top module ``cfu``, in ASAP7 at 800 MHz. It holds
about 50,000 standard cells and nine ``fakeram_256x128`` macros. What is seen
at the ports and registers, and the outcome wherever two requests meet, is
given in CFU ports, registers and ordering. This specification gives the
design behind it and the sizes, budgets and floorplan it is built to.

1.1 Units
---------

The design has one module per unit, listed below in data-flow order. The
planned cell counts were estimates for the synthesized netlist. The first
synthesis at full size, with 32 tracker entries and before clock tree and
hold repair, gave the counts in the last column (Run 001: first placement).

.. table:: Units

   =========  ==============  ========================================  =========  =======  =========
   Instance   Module          Function                                  Macros     Planned  Synthesis
   =========  ==============  ========================================  =========  =======  =========
   u_intake   cfu_db_intake   Doorbell port register and 8-entry FIFO   .          1,000    468
   u_qstate   cfu_qstate      Four bank pipelines, bank request         QB0 - QB3  12,000   12,119
                              arbitration, queue interlock, scrub
   u_arb      cfu_arb         Class rings, weighted round robin,        .          2,500    2,154
                              in-flight edits, delete walk
   u_fetch    cfu_fetch       Burst queue, tracker allocation, AR       .          5,500    1,274
   u_stage    cfu_stage       R intake, tracker state, 128 command      SG0, SG1   6,000    14,106
                              slots, age matrix, bypass to parse
   u_parse    cfu_parse       Command register, field and namespace     NS         7,000    1,906
                              checks, LBA range, write protection
                              (release 1.1)
   u_split    cfu_split       MU split, sub-request port                .          4,500    1,109
   u_ctx      cfu_ctx         Tag free map, context write and read      CX0, CX1   5,000    2,335
                              port, tag return
   u_regs     cfu_regs        Register file, logs, interrupt            .          3,000    1,882
   u_apb      cfu_apb         APB slave and its side of the handshake   .          1,000    279
   cfu        cfu             Reset synchronizers, scan ports, wiring   .          500      22
   Total                                                                           48,000   37,654
   =========  ==============  ========================================  =========  =======  =========

The tracker state and age matrix sit in staging rather than fetch, and parse
keeps only the 305 command bits that a check, the context or split uses, so
the split of cells between units differs from the planned one. The total of 37,654
cells (8,109 flops) is three quarters of the planned 50,000 with the function
complete, so the planned size is corrected to the synthesized one and no
logic is added to reach it.

The macros sit behind the wrapper ``cfu_sram``, the clock gates behind
``cfu_icg`` and the synchronizers behind ``cfu_sync``. Every unit is built at
full size: 1,024 queues, 4,096-entry rings, 256 namespaces, 256 tags, 128
staging slots and ``TRACKER_DEPTH`` = 32 tracker entries.

1.2 Unit links
--------------

Every link below is a registered valid/ready pair unless stated otherwise, and
every signal is on ``core_clk``. Types are those of the package ``cfu_pkg``.
The doorbell intake feeds queue state as follows.

.. table:: Intake to queue state

   ==============  =====  =========  ===============================================
   Signal          Width  Direction  Meaning
   ==============  =====  =========  ===============================================
   dbq_valid       1      to qstate  Doorbell at the FIFO head
   dbq_ready       1      to intake  Queue state takes it
   dbq_qid         10     to qstate  Queue
   dbq_value       16     to qstate  New tail, checked in queue state
   core_ready      1      to intake  Scrub done and core out of reset
   ==============  =====  =========  ===============================================

The queue side (queue state and arbiter) passes formed bursts to fetch without
back-pressure. It starts a pick only while ``burst_space`` is above the
picks in cycles 1 and 2 and the burst delivered in this cycle, so every
delivered burst finds a place in the two-entry burst queue of fetch.
``burst_space`` counts the slots that hold no burst, read from the slot
flags, so a burst that fetch issues on AR in the cycle it arrives takes no
slot and holds back no later pick.

.. table:: Queue side to fetch

   ==============  =====  =========  ===============================================
   Signal          Width  Direction  Meaning
   ==============  =====  =========  ===============================================
   burst_valid     1      to fetch   One-cycle pulse, one formed burst
   burst           .      to fetch   ``burst_t``: queue, class, function, CQ,
                                     address, count (1 to 4), first ring index,
                                     wrap flag
   burst_space     2      to qstate  Free places in the burst queue, from its
                                     slot flags
   ==============  =====  =========  ===============================================

A read error is reported by staging to the queue side, which sets the queue's
failed bit and answers when no later pick of the queue can form a burst
without seeing it. A queue delete asks fetch and staging whether anything of
the queue is left.

.. table:: Read error and delete drain

   ===============  =====  =========  ==============================================
   Signal           Width  Direction  Meaning
   ===============  =====  =========  ==============================================
   fail_valid       1      to qstate  Read error on a queue
   fail_qid         10     to qstate  That queue
   fail_ready       1      to stage   Request taken, failed bit to be written
   fail_done        1      to stage   Pulse, failed bit written (also to fetch)
   fail_done_qid    10     to fetch   That queue
   drain_qid        10     to fetch   Queue of the pending delete
   drain_busy       1      to qstate  A held burst or tracker entry of drain_qid,
                                      from fetch with staging folded in
                                      exists
   ===============  =====  =========  ==============================================

Staging hands one command at a time to parse. Parse raises ``cmd_ready`` at
most every other cycle.

.. table:: Staging to parse

   ==============  =====  =========  ===============================================
   Signal          Width  Direction  Meaning
   ==============  =====  =========  ===============================================
   cmd_valid       1      to parse   Command offered
   cmd_ready       1      to stage   Parse takes it
   cmd             .      to parse   ``command_t``: 512 data bits (byte i at bits
                                     8i+7:8i), queue, function, CQ, SQ head after
                                     the command
   ==============  =====  =========  ===============================================

The register file drives the units and collects their status. Queue
operations and namespace writes are handshakes, and the rest are levels or
one-cycle event pulses with their data.

.. table:: Registers to units

   ==========================  =====  ============  ======================================
   Signal                      Width  Direction     Meaning
   ==========================  =====  ============  ======================================
   qop_valid, qop_ready        1      handshake     Queue operation (``queue_op_t``)
   qop_done                    1      from qstate   Pulse when the operation ends
   qop_refused                 1      from qstate   Operation refused
   qop_word                    120    from qstate   Queue word as read (op read)
   delete_pending              1      from qstate   A delete is pending
   delete_qid                  10     from qstate   Its queue
   ns_wr_valid, ns_wr_ready    1      handshake     Namespace write, done at the
                                                    handshake edge
   ns_wr_index                 8      to parse      Namespace index
   ns_wr_word                  128    to parse      ``ns_word_t``
   fetch_stop                  1      to qstate     Stop new picks
   arb_weight                  24     to arb        Weights of high, medium, low
   arb_burst                   2      to arb        Arbitration burst
   ecc_inject_a, ecc_inject_b  7      to qstate     Bits to flip
   ecc_inject_en               2      to qstate     Their enables
   ecc_inject_taken            1      from qstate   Pulse, flips applied
   scrub_done                  1      from qstate   Queue banks scrubbed
   ns_scrub_done               1      from parse    Namespace table scrubbed
   fatal                       1      from qstate   Double-bit error seen
   pick_idle                   1      from qstate   No pick in the pipeline
   data_idle                   1      from fetch    Burst queue, tracker, staging empty
   cmd_idle                    1      from split    Parse, split, context write empty
   tags_in_use                 9      from ctx      Tags held
   ecc_corrected, ecc_fatal    1      from qstate   Events with ``ecc_qid``
   db_error                    1      from qstate   Event with queue and value
   rd_error                    1      from stage    Event with queue, ARID, RRESP
   tag_error                   1      from ctx      Event with the tag
   ==========================  =====  ============  ======================================

``core_ready`` is ``scrub_done`` and ``ns_scrub_done`` together. The register
file and the APB slave are joined by the handshake of section 8.3.

1.3 Releases
------------

Release 1.0 is the signed-off block (Run 010: release 1.0), whose layout is
that of Run 009. Release 1.1 adds write protection of namespaces and is
built by the ECO ``nswp`` on the routed layout of release 1.0 (section 13).
The two releases differ as below.

.. table:: Releases

   =======  ==========================================  ==============================================
   Release  Function                                    Build
   =======  ==========================================  ==============================================
   1.0      Fetch, checks and split of sections 2 to    RTL and testbench as frozen, synthesized and
            8, without write protection                 laid out by the flow, final DEF checked
                                                        against its released checksum
   1.1      Release 1.0 with namespace write            Patches of the RTL and testbench, spliced
            protection (sections 5 and 7.4,             into the final layout of release 1.0 by the
            ``NS_CMD`` bit 10)                          ECO ``nswp`` (section 13)
   =======  ==========================================  ==============================================

Ports, pins, clocks, budgets, outline, floorplan and every register but
``NS_CMD`` are the same in both releases. A statement that names no release
holds for both. The figures of sections 1 to 12 come from the runs that
built release 1.0, each named where it is given. Those of release 1.1 come
from its sign-off run (Run 011: ECO nswp) and are given in section 13.
The later releases are given in sections of their own: the 933 MHz grade
(release 1.2, section 14), its spare cells (release 1.3, section 15), the
Write Zeroes refusal (release 1.4, section 16), the 1066 MHz grade
(release 1.5, section 17), its leakage recovery (release 1.6, section
18) and release 1.6's function mended in a new layout (release 1.7,
section 19).

2 State loop
============

2.1 Bank pipeline
-----------------

Queue q is held in bank q[1:0] (QB0 to QB3) at row q[9:2]. Every change of a
queue word is a read-modify-write (RMW) in the bank's own four-cycle
pipeline. The macro takes the read address at the edge that ends cycle 0 and
the write at the edge that ends cycle 2, so a bank interleaves two RMWs on
different queues. A queue interlock holds a second RMW on the same queue
until the first has written. The steps of a pick are listed below.

.. table:: Pick of queue q

   =====  ========================================================================
   Cycle  Work
   =====  ========================================================================
   0      Class and queue chosen, bank address driven straight to the macro
   1      Macro read, SEC-DED check and correction, link of q becomes the class's
          next candidate (through the in-flight edits, section 3.3)
   2      Burst size, new head, removal decision, SEC-DED encode, word written
          and burst registered at the edge that ends the cycle
   3      Burst passed to fetch (``burst_valid``)
   =====  ========================================================================

A doorbell RMW runs in the same pipeline. In cycle 2 it checks the value
against the ring size and the queue's valid and failed bits, writes the tail
and decides whether the queue joins its class ring. A pick of a queue that is
failed, deleted or has no entries ready forms no burst and removes the queue
from its ring.

2.2 Bank requests
-----------------

Each bank takes at most one start per cycle, and only when it is not
writing at the end of that cycle. The requests are ranked as below. Picks
and doorbells never start in the same cycle, and two aging rules keep
doorbells and APB accesses from being shut out. A ring link update never
starts in a cycle in which a pick starts, in any bank, so it takes the
cycles between picks.

.. table:: Bank request priority

   ====  ====================  ===================================================
   Rank  Request               Note
   ====  ====================  ===================================================
   1     Reset scrub           After a core reset only, 256 cycles
   2     Pick                  At most every second cycle, only with room in the
                               edit table and the burst queue, and not while a
                               delete walk read waits
   3     Ring link update      Oldest edit not yet started (section 3.3), not in
                               a cycle in which a pick starts and not on the bank
                               of a pick in cycle 1
   4     Delete walk read      Link-only read, not while a pick or doorbell is in
                               cycle 1
   5     Doorbell              Holds off picks after waiting 4 cycles
   6     Slow RMW              APB queue operation or read-error failed bit.
                               After waiting 8 cycles it holds off every other
                               request to its bank until it starts
   ====  ====================  ===================================================

With these rules every APB queue access ends within 64 core cycles of its
request reaching the core (CFU ports, registers and ordering, section 5).

2.3 Pick rate
-------------

A pick can start every second cycle, because the successor in the class ring
is known at the end of cycle 1, and a doorbell or a ring link update can
start in the cycle between. A pick in the bank of the previous pick waits
one cycle more, because that bank writes at the edge that ends cycle 2. The
unit therefore issues one burst every two cycles while successive picks fall
in different banks, and one every three cycles while they fall in one bank,
whether or not each pick empties its queue.

A link update never delays a pick. It starts only in a cycle without a pick
start and not on the bank of the pick in cycle 1, so its write lands
between two pick starts of that bank. The removals of a run of picks that
empty their queues all rewrite the link of the same ``cur`` and share one
entry of the edit table (section 3.3), so they need one link write at a
time, and while the picks stay in one bank that write waits until they
stop. Edits on different queues, such as the insertions of doorbells
arriving while picks run, need a write each. They share the cycles between
picks with the doorbells, and when they come faster than those cycles allow
the edit table fills and picks wait for it.

3 Class rings
=============

3.1 Rings and picks
-------------------

Each class (urgent, high, medium, low) keeps its listed queues in a circular,
singly linked ring through the link field of the queue words. A ring of one
queue links to itself. The arbiter keeps two registers per class: ``cur``,
the queue served last, and ``next``, its successor. A pick always takes
``next`` of the chosen class, and after its cycle 1 the picked queue becomes
``cur`` and its corrected link becomes ``next``. A pick of ``next`` needs no
write elsewhere.

Urgent is served whenever it has a listed queue. High, medium and low share
weighted round robin. At the start of a round each class is loaded with
``weight + 1`` credits from ``ARB_WEIGHT``, and a pick spends one credit per
command it fetches. Credit stops at zero, so a class can fetch up to
``ARB_BURST`` - 1 commands more than ``weight + 1`` in a round, and the
excess is not carried over. A pick that forms no burst spends nothing.
Within a round, high is picked while it has credit, then medium, then low.
The round ends, and all three are loaded again, when no class with listed
queues has credit left and no WRR pick is in cycle 1 or 2. Because a pick's
spend is known only at the end of its cycle 2, a class with a pick in cycle
2 is passed over in that cycle unless its credit is above the burst size.
``ARB_BURST`` (1, 2 or 4 entries) caps each pick.

3.2 Insert and remove
---------------------

A queue whose doorbell gives it work, and which is not listed, is inserted
after ``cur`` by one link RMW on ``cur`` (q.link = next, cur.link = q).
Queue q then becomes ``cur`` while ``next`` stays as it was. The newcomer is
served last in the current round, so a stream of short queues cannot hold
back a deep one, and ``cur`` is still the predecessor of ``next``.

A queue left without work, or marked failed, is removed when it is picked.
The removal is a link RMW on the predecessor, which is the ``cur`` of the
pick (cur.link = q.link). If q was the only queue, the class becomes empty.

3.3 In-flight edits
-------------------

A link write reaches the bank some cycles after it is decided, and a pick or
walk can read the old link in between. The arbiter therefore keeps one table
of the link edits in flight, four entries shared by the four classes. Each
entry holds the target queue and its new link, from the cycle the edit is
decided until the end of the cycle in which the bank writes it.

* Every link that a bank read returns is replaced by the newest edit in the
  table for that queue, or by an edit decided in the same cycle.
* Every later edit is computed from that corrected view.
* An edit whose target has an entry whose link write has not started, and
  does not start in the same cycle, replaces that entry's link and takes no
  entry of its own. A link write takes its value when it starts. A queue
  therefore has at most one entry waiting, behind at most one in its write.
* Edits are written in the order they entered the table, and at most one
  edit is decided in any cycle.
* A pick or doorbell starts only while the edits already in the table, plus
  those that RMWs in flight may still add, leave an entry free. The delete
  walk reserves its own entry when it starts.
* A doorbell on a queue that an edit in flight targets waits until that edit
  is written, so an insert never has its link overwritten by an older edit.

A pick therefore never follows a link that a pending edit has changed.
Within one cycle the class registers take, in this order, the removal of a
pick in cycle 2, the insertion of a doorbell in cycle 2, the predecessor
rewrite of the delete walk, and the cycle 1 update of a pick. Each sees the
result of those before it.

3.4 Delete walk
---------------

A delete is an RMW that clears the queue's valid and listed bits. If the
queue was listed, the arbiter takes it out of its ring at once, so the delete
does not wait for the queue's next pick. The deleted queue's link, corrected
by the edit table, is kept, and the arbiter walks the class ring from
``cur`` with link-only reads, three cycles a step, until it finds the queue
whose link is the deleted one. That link is rewritten to the deleted queue's
link through the edit table. If the deleted queue was ``cur``, its
predecessor becomes ``cur``. If it was ``next``, its successor becomes
``next``. If it was alone, the class becomes empty.

Every pick is held while the delete RMW is in flight, and picks of the
class are held while the walk runs, so a walk over a ring of n queues holds
the class for at least 3n cycles. An RMW already started and a
doorbell insert can still edit the ring, and the walk follows these rules.

* Every new edit of the walk's class restarts the walk from the current
  ``cur``. This covers every edit that lands on the queue the walk stands on
  or on one it has passed.
* An edit whose target is the deleted queue also replaces the link that the
  walk will write.
* A link read in flight at the restart is discarded, and the walk restarts
  after it returns.

Restarts end, because with picks held there are no removals, and each queue
can join the ring at most once during the walk.

After the unlink, the delete is pending until no pick of the queue is in the
pick pipeline, no formed burst of it is held in fetch, no tracker entry holds
a burst of it (``drain_busy`` low) and no read-error RMW of it waits. Only
then does the delete complete and ``DELETE_STATUS.PENDING`` fall. Bursts of
the queue that are in flight or held at the delete are still issued and
delivered to parse in order, as CFU ports, registers and ordering, section
3.5 states. A create of the queue is refused until the delete completes, so
those commands never mix with the commands of a new queue. One delete is
pending at a time.

4 Fetch, staging and release
============================

4.1 Bursts and tracker
----------------------

A pick of queue q with head h forms a burst of n entries, where n is the
least of ``ARB_BURST``, the entries ready, the entries to the end of the ring
and the entries to the next 4 KiB boundary. An AXI burst must not cross
4 KiB, and because the ring base is 4 KiB aligned this boundary falls every
64 entries. The burst address is base * 4096 + 64 * h, formed in queue state
by a 52-bit add of the base and head bits 11:6.

Fetch keeps a two-entry burst queue, so one formed burst can wait for a free
tracker entry. Tracker entry e issues the burst with ARID e, ARLEN 2n - 1,
ARSIZE 5 and ARBURST INCR, and owns staging slots 4e to 4e + 3. The entry is
freed when its last command is in the command register toward parse, or has
been discarded, and never before the beat with RLAST has arrived. A freed
entry can be allocated again in the same cycle.

4.2 Staging and release
-----------------------

Beat b (0 to 7) of entry e carries half of command 4e + b/2. Its low 128 bits
go to SG0 and its high 128 bits to SG1, at the row given in section 7.5.
Parse reads a staged command in two cycles.

Commands of one queue are released to parse in submission order. Release is
per tracker entry, and a 32 by 32 age matrix holds an entry back while an
older entry of the same queue is unfinished. An older entry stops holding
back younger ones when its last beat is in and each of its deliverable
commands has been handed to a staged read or the bypass, two cycles before
its own release, so a stream from one queue keeps the bypass. An entry with a
read error holds them back until it is released. Between queues the order is
free.

Several entries can hold a command that is free to go, whose beats are in
and whose older commands of its queue have all been handed on. A beat taken
on R is written to staging in the next cycle in which ``axi_rready`` is
high, and counts as in from then. The next
staged read takes the lowest such entry above the entry of the last staged
read, and the lowest one when none is above. A read dropped on a stalled
parse (below) is started again first. Fetch allocates the lowest free
entry, so under load a fixed order would refill and serve the low entries
while a high one waited. In the rotating order at most TRACKER_DEPTH - 1
(31) commands of other entries are handed on by staged reads before a
command that is free to go starts its own, however fast parse takes them,
and it holds its queue's delete no longer than that. A bypass starts only
in a cycle in which no staged read starts. Release of finished entries, one a cycle, and
the read-error reports to queue state, one at a time, choose among the
entries in the same rotating order, so a finished entry is freed within
TRACKER_DEPTH cycles and a failing entry is reported after at most
TRACKER_DEPTH - 1 others. Allocation keeps the lowest free entry, since no
entry waits for it.

When the next releasable command is the one arriving on the R channel, its
first beat goes to a holding register and its second completes it in the
command register that drives parse (bypass), so a steady stream does not
wait for staging reads. Every beat is written to staging as well, and a
command whose second beat finds the command register full is read from
staging later. A read of a staged
command wins over R beats, and ``axi_rready`` is low in those cycles, so
parse still takes one command every two cycles. Staged reads that start
every second cycle keep ``axi_rready`` low throughout, so a beat taken just
before such a run waits in the R port register until the run ends. The wait
is bounded: while the beat waits no other beat enters staging, so the
staged commands that are free to go run out.

A staged read uses both macros in its first two cycles and lands in the
command register in its third. It starts only while at most one command
waits in the command register or in a later read stage. A read that lands
while the command register still holds a command that parse has not taken
is dropped, and the command is read again from the start. The new read can
start in the next cycle and lands three cycles later, so a single cycle in
which parse does not take its command, such as a context write that waits
behind a context read (section 5), can hold a staged command back about
4 cycles. No later read is in flight behind a dropped one, so the order of
commands is kept. Both releases behave so.

The staging check of the random runs returns 32 staged bursts newest first
and bounds the time from the last R beat to the first sub-request of the
last command. Each command may take 2 cycles, because parse takes one every
two cycles and split needs an idle cycle before the next context write. Each
further sub-request of an earlier command adds 1 cycle, and so does each
context write that waited behind a context read before the last command
left (each such wait drops ``ctx_req_ready`` for one cycle). The bound adds
24 cycles, which cover the refill after the last beat (port register,
staged read, both parse stages, context write and split load, 10 cycles)
and staged reads that are dropped and started again. Release 1.0's
testbench leaves the waits out of its bound, so its check fails at some
seeds although the design meets this section, as the trace of seed 117
shows. Its check is kept unchanged, and the seeds are listed in the project
README under Open items. Release 1.1's testbench counts the waits, and its
random test passes at all 200 seeds from 1 to 200 (``make
nswp-staging-seeds``, Run 011).

4.3 Read errors
---------------

A beat with RRESP other than OKAY ends the queue's fetching. Read errors are
applied in submission order, through the same age matrix as release.

* Commands of the queue in older entries are released as usual.
* Commands of the failing entry whose two beats were OKAY and arrived before
  the first bad beat are delivered, including those already bypassed.
* The command with the bad beat, the rest of its entry, and every younger
  command of the queue are discarded, whether staged, in flight or in a burst
  picked before the failed bit was written.
* The failing entry, and so its ARID, is freed only after the beat with
  RLAST and after queue state has answered with ``fail_done``.

Younger entries of the queue are marked for discard through the age matrix
one cycle after the bad beat. Staging then passes the error to queue state
(``fail_valid``, one at a time), which sets the failed bit by a slow RMW and
answers with ``fail_done``. A tracker entry of the queue allocated before
``fail_done`` is discarded at allocation. At ``fail_done``, fetch marks its
held bursts of the queue for discard. Those are still issued on AR, and
their data is dropped. The logs and
interrupt are those of CFU ports, registers and ordering, section 3.4.

5 Parse, split and context
==========================

Parse takes one command every two cycles. Its command register keeps only
the 305 bits that a check, the context or split uses (opcode, FUSE, PSDT,
CID, NSID, PRP1, PRP2, SLBA, NLB and the queue fields). The checks follow
the order of CFU ports, registers and ordering, section 4.1, in two stages.

.. table:: Parse stages

   ========  ===================================================================
   Stage     Work
   ========  ===================================================================
   Command   NS row read, SLBA + NLB + 1 formed into a 65-bit register. In the
   register  next cycle the namespace's valid and function bits and the low 32
             bits of the range compare are checked. Release 1.1 registers the
             namespace's ``write_protect`` bit with these results.
   Checked   High 33 bits of the compare with the low result as carry, and in
             release 1.1 the write-protection term beside it, status formed.
             The command waits here for its tag and context write.
   ========  ===================================================================

A carry out of 64 bits is out of range. Flush passes the namespace checks
like any command and skips only the range check. A command that stalls in
the command register reads NS again in every cycle, so it uses fresh data,
``write_protect`` included, when it moves on. A namespace write wins the NS
port over a lookup, which is retried in the next cycle.

Release 1.1 adds the write-protection check, after the namespace check and
ahead of the range check. A Write (01h) or Write Zeroes (08h) fails it with
status 20h when its namespace is valid, attached to the queue's function
and has ``write_protect`` set. Read and Flush pass it. The bit is held in
the stage register ``stage_write_protect``, which loads with the other
stage registers through the checked stage's clock gate. The term is formed
in the checked stage from that register and the opcode, so the path from
the NS macro's read data ends at the register. Release 1.0 has no such
check, ignores ``NS_CMD`` bit 10 and keeps bit 98 of every namespace word
at zero.

The lowest free tag of a 256-bit free map is held ready in a register. The
context write to CX0 and CX1, the tag allocation and the load of split take
place at one edge, so the first sub-request is offered, at the earliest, in
the next cycle. A write needs split to be idle, which leaves one idle cycle
on the sub-request port between two commands. Within a command split emits
one sub-request a cycle. A failed command gives one sub-request with its
status, takes a tag like any other, and its context holds its fields as
fetched. A returned tag is free from the cycle after the return. When no
other tag is free it is taken straight from the return port, so it can be
given out in that cycle.

The context port must return data exactly two cycles after the request
handshake. ``ctx_req_tag`` therefore drives the CX address pins through the
read and write multiplexer without a register, so the macros sample it at
the edge that ends the handshake cycle, and the macro output is registered
into ``ctx_rsp_data`` at the next edge. A context read wins over a context
write, and the registered ``ctx_req_ready`` drops for one cycle when a write
has waited one cycle.

6 Throughput and latency
========================

6.1 Sustained rate
------------------

With 32 tracker entries of four commands, 128 commands are in flight. The
testbench host answers an AR handshake with the last R beat of the burst
960 cycles later. A tracker entry's loop is that round trip plus the unit's
turnaround from the last R beat to the next AR handshake on the entry. When
the entry's last command takes the bypass, the turnaround is 4 cycles. The
beat with RLAST passes the port register and completes the command in the
command register, the entry is found done and released in the next two
cycles, and fetch, which holds one formed burst, takes the entry in the
release cycle and presents AR in the cycle after. The sustained rate follows
from the loop.

.. table:: Throughput derivation

   ==================================  ==========================================
   Item                                Value
   ==================================  ==========================================
   Commands in flight                  32 x 4 = 128
   Loop of one entry, bypass           960 + 4 = 964 cycles
   Cycles per command, bypass          964 / 128 = 7.53 (limit 7.55)
   Mean turnaround within the limit    7.55 x 128 - 960 = 6.4 cycles
   Commands per second at 800 MHz      800 M / 7.55 = 106 million
   Zero-turnaround bound               960 / 128 = 7.50, 107 million per second
   Loop with a 3-cycle turnaround      963 / 128 = 7.52
   ==================================  ==========================================

An entry is released only when its last command is in the command register
toward parse (section 4.1), so the turnaround grows while parse is behind the
R channel. Parse takes the next command only when the checked one has moved
on to split. Split needs one cycle for each sub-request and an idle cycle
between commands, and the context write that loads it waits while a context
read has the port (section 5). A command whose second beat finds the command
register still full is read from staging, which takes three cycles and holds
``axi_rready`` low in the first two. The turnaround is 8 cycles when the
entry's last command is read from staging. It is 10 cycles when the command
before it is read from staging as well and that read holds the beat with
RLAST in the port register for two cycles. A longer stall of parse delays the
release by at least as much. When a staged read lands during the stall, it
is dropped and started again (section 4.2), so the command also waits for
the whole new read, and a stall of a single cycle can cost about 4.

The 7.50 bound needs zero turnaround, which registered ports cannot give, and
the limit of 7.55 leaves a mean turnaround of 6.4 cycles. The workload run
prints ``FIGURE cycles_per_command`` and ``FIGURE reissue_gap_cycles``,
the longest turnaround in its measurement window. On the RTL (bench
workload, seed 1) it measured 7.5385 cycles per command, which agrees with
(960 + 4) / 128 = 7.53 and the time to fill the tracker. Of the 240 entry
reuses in the window, 239 took 4 cycles and one took 10, so
``reissue_gap_cycles`` is 10. In that reuse, commands of two sub-requests and
a context read held parse, and the entry's last two commands were read from
staging. ``TRACKER_DEPTH`` may be set from 16 to 32 after the first
synthesis, but only 32 meets this rate.

6.2 Idle latency
----------------

A doorbell on an idle unit must raise ``axi_arvalid`` within 12 cycles of the
doorbell handshake, counted in clock edges after the handshake edge up to the
edge that raises ``axi_arvalid``. The path takes 8 edges, shared out as
follows.

.. table:: Idle latency budget

   =====  =========  ===============================================================
   Edge   Unit       Step
   =====  =========  ===============================================================
   0      intake     Handshake, doorbell into the port register
   1      intake     FIFO written, its head starts the RMW in the next cycle
   2      qstate     Doorbell RMW cycle 0, bank address sampled
   3      qstate     Cycle 1, read and correction
   4      qstate     Cycle 2, tail written, queue inserted and made ``next``
   5      qstate     Pick cycle 0, bank address sampled
   6      qstate     Pick cycle 1, read and correction
   7      qstate     Pick cycle 2, burst formed into its register
   8      fetch      AR register loaded, ``axi_arvalid`` high (limit edge 12)
   =====  =========  ===============================================================

The idle-latency run prints ``FIGURE idle_issue_cycles``, which measured 8
on the RTL in the same run.

7 Memories and word layouts
===========================

7.1 Macros
----------

The nine macros are ``fakeram_256x128``: 256 rows of 128 bits, 16.72 by
84.0 um, pins on M4 along one long edge, clock-to-output 218 ps, setup and
hold 50 ps. Only a typical timing view exists, so every figure below that
rests on macro timing is an estimate, timed with a 10% derate.

.. table:: Macro roles

   ==========  ====================  =============================================
   Macro       Instance              Content
   ==========  ====================  =============================================
   QB0 - QB3   u_qstate/u_bank0..3   Queue words, 120 data and 8 check bits
   SG0, SG1    u_stage/u_sg0, u_sg1  Low and high 128 bits of the staged beats
   NS          u_parse/u_ns          Namespace words, one per namespace index
   CX0         u_ctx/u_cx0           PRP1 and PRP2 of each tag
   CX1         u_ctx/u_cx1           Remaining context of each tag
   ==========  ====================  =============================================

7.2 Queue word
--------------

The queue word has the bit map below. Bits 127:120 hold the check bits of
section 7.3.

.. table:: Queue word

   =======  ==========  ============================================
   Bits     Field       Content
   =======  ==========  ============================================
   51:0     base        Ring address bits 63:12
   63:52    size_m1     Ring entries minus one
   65:64    qclass      0 urgent, 1 high, 2 medium, 3 low
   70:66    func        PCIe function
   80:71    cqid        Completion queue
   92:81    head        Next entry to fetch
   104:93   tail        Last accepted doorbell value
   114:105  link        Next queue in the class ring
   115      valid       Queue exists
   116      listed      Queue is in its class ring
   117      failed      Read error seen
   119:118  .           Zero
   127:120  check       SEC-DED check bits
   =======  ==========  ============================================

7.3 SEC-DED code
----------------

The queue word uses an extended Hamming (128,120) code. Data bit i (0 to
119) takes Hamming position p(i), the (i + 1)-th integer from 3 upward that
is not a power of two, so the positions run 3, 5, 6, 7, 9 and so on to 127.

* Check bit j (word bit 120 + j, j from 0 to 6) is the XOR of every data bit
  i whose position p(i) has bit j set.
* Word bit 127 is the XOR of word bits 126:0.

With the check bits folded in, bit 127 is the XOR of the data bits whose
position has an even number of ones, so each of the eight check bits is one
XOR tree over the data. The package ``cfu_pkg`` holds the eight trees as
``SECDED_ROW``, and they agree with the rule above.

On a read the syndrome s (7 bits) is the stored check bits 126:120 XOR those
recomputed from the data, and P is the XOR of all 128 bits.

.. table:: Syndrome decode

   =========  ====  ==============================================================
   s          P     Outcome
   =========  ====  ==============================================================
   0          0     No error
   0          1     Bit 127 in error, corrected
   2^j        1     Check bit 120 + j in error, corrected
   other      1     Data bit at position s in error, corrected
   not 0      0     Double error, fatal
   =========  ====  ==============================================================

The all-zero word is a code word, which the reset scrub writes. A corrected
word is written back by the RMW that read it.

7.4 Namespace word
------------------

NS row k holds namespace index k (NSID k + 1).

.. table:: Namespace word

   =======  =============  ===============================================
   Bits     Field          Content
   =======  =============  ===============================================
   63:0     nsze           Size in LBAs
   64       format_4k      0 for 512-byte LBAs, 1 for 4 KiB
   96:65    functions      Bit f set when function f is attached
   97       valid          Namespace exists
   98       write_protect  Write and Write Zeroes fail with status 20h
                           (release 1.1). Zero in release 1.0
   127:99   .              Zero
   =======  =============  ===============================================

``NS_CMD`` writes the whole word of one namespace, so firmware changes a
namespace's protection by writing its entry again with every field.

7.5 Context and staging rows
----------------------------

CX0 and CX1 row t hold the context of tag t. CX0 is ``ctx_rsp_data`` bits
127:0 and CX1 bits 255:128, so CX1 bit k is port bit 128 + k in the context
table of CFU ports, registers and ordering, section 4.3.

Staging slot s (0 to 127) holds one command in rows 2s and 2s + 1 of both
staging macros. Beat b (0 to 7) of tracker entry e is written to row 8e + b,
which is row 2(4e + b/2) + (b mod 2), so each macro row holds a quarter of
the command.

.. table:: Staging of the command in slot s

   ============  ===========  ===========
   Bytes         SG0          SG1
   ============  ===========  ===========
   0 - 15        row 2s       .
   16 - 31       .            row 2s
   32 - 47       row 2s + 1   .
   48 - 63       .            row 2s + 1
   ============  ===========  ===========

7.6 Scrub and ECC events
------------------------

After a core reset the unit writes every row of QB0 to QB3 and NS with the
all-zero word, 256 cycles, before any port becomes ready. In release 1.1
this also clears ``write_protect`` of every namespace. A single-bit error
is corrected, written back by the RMW, counted and logged. Link-only reads
of the delete walk use the corrected link but write nothing back, and report
no single-bit error. A double-bit error in any read, walk reads included, is
fatal. It is flagged in cycle 1 so that no further pick starts, the word is
not written, no further burst is formed, the log names the queue, and only a
core reset clears it. When two banks report in one cycle, a double-bit error
wins over a single, then the lower bank. The other event is not reported,
and a single-bit error is seen again on the word's next RMW.

``ECC_INJECT`` flips its bits in the next queue word written by an RMW, in
the lowest bank that writes in that cycle. Scrub writes are never flipped.

8 Clocks, resets and modes
==========================

8.1 Clocks
----------

The block has two asynchronous clocks. Both have 40 ps setup and 10 ps hold
uncertainty, and are timed with 5% OCV at the SS (0.63 V, 100 C), TT and FF
corners.

.. table:: Clocks

   ========  ========  ========  ================================================
   Clock     func      shift     Source
   ========  ========  ========  ================================================
   core_clk  1.25 ns   10 ns     1:2 from the LPDDR4X-3200 controller clock,
                                 enters at the southwest corner
   apb_clk   10 ns     10 ns     Asynchronous to core_clk
   ========  ========  ========  ================================================

Register groups that load together (a tracker entry's payload, the parse
register, staging holding registers) and every macro are clocked through
clock gates (``ICGx1_ASAP7_75t_L``, test enable from ``scan_en``). The clock
trunk is every net on a path from a clock port to a clock-gate input.
Registers without an enable hang on leaf nets below the trunk. No gate has
its enable tied to a constant, because static timing passes no edge through
such a gate.

8.2 Resets
----------

Each reset port is asynchronous and active low, and passes a two-flop
synchronizer into a synchronous reset of its domain. In ``scan_mode`` the
synchronizer is bypassed. Every register clears in the first cycle of its
domain's synchronous reset, with these exceptions: the two reset
synchronizers themselves, the APB-side acknowledge and ``core_ready``
synchronizers, the APB payload and the core's answer register (section
8.3), and data registers that are always loaded before they are used. A reset of one domain alone has this effect.

.. table:: Effect of each reset alone

   ==========  =================================================================
   Reset       Effect
   ==========  =================================================================
   core_rst_n  Core domain cleared, every queue and namespace deleted, every tag
               free, every register at its reset value, then 256 cycles of
               scrub. Every core port holds ready and valid low until the scrub
               ends. An APB access in progress completes with its answer if
               the APB side sees its acknowledge while it still sees the
               core ready, and otherwise ends with PSLVERR and read data 0,
               as does every access starting until the APB side sees the
               core ready (section 8.3). The AXI bridge, the FTL's
               sub-request consumer and the DTE are reset with the core.
   apb_rst_n   APB slave and its side of the handshake idle, ``apb_irq`` low
               until the interrupt level is synchronized again. Queues,
               namespaces and registers keep their values. An access whose
               request the core has already taken completes in the core
               without an acknowledge. One whose request falls before the core
               has taken it is dropped.
   ==========  =================================================================

The minimum lengths are set by the synchronizers they must pass.

.. table:: Reset lengths

   ==========  =======================  ============================================
   Reset       Minimum                  Derivation
   ==========  =======================  ============================================
   core_rst_n  32 core_clk (40 ns)      Core reset synchronizer 3 cycles, then the
                                        APB side must see the core in reset through
                                        its own two-flop synchronizer, 3 apb_clk
                                        cycles = 30 ns = 24 core cycles. 3 + 24 =
                                        27, rounded up to 32 for margin.
   apb_rst_n   4 apb_clk (40 ns)        APB reset synchronizer 3 cycles (two flops
                                        and one for the asynchronous edge), then
                                        one cycle to clear the slave. The request
                                        is then held low for about 40 ns, far
                                        more than the 3 core cycles (3.75 ns) the
                                        core needs to see it fall.
   ==========  =======================  ============================================

At the 1066 MHz grade's 0.937 ns, 32 core cycles last 29.98 ns and no
longer cover the 3 ``apb_clk`` cycles of this derivation. The minimum of 32
cycles stands there on another ground, the ``core_ready`` level that the
reset and the scrub hold low (section 17.4).

When both resets are applied together, the APB side ends every access with
PSLVERR until the core has finished its scrub. The reset lengths do not
have to cover a core access in progress at an APB reset, because the
handshake of section 8.3 makes the next access wait for it.

8.3 APB handshake
-----------------

Every register lives in the core domain. The APB domain holds only the APB
slave and a four-phase request and acknowledge handshake, each direction
through a two-flop synchronizer.

* The APB side holds address, data and direction stable while its request is
  high, and raises a new request only while its synchronized acknowledge is
  low.
* The core copies the payload into its own registers in the cycle it first
  sees the synchronized request, and uses only that copy. The APB-side
  payload register has no reset and changes only when the next access
  starts, because the core may still copy it in the cycles after an APB
  reset has dropped the request.
* The core drops a request whose synchronized request falls before the access
  has started.
* The core acknowledges only a request that stayed up for the whole access.
  An access whose request falls while it runs, as on an APB reset, is
  completed in the core without an acknowledge, so a newer request can never
  take its answer.
* The APB side ends the access with PSLVERR and read data 0 while its
  synchronized ``core_ready`` is low.
* The core's answer (read data and error) is written only in the cycle that
  raises the acknowledge, and has no reset. It therefore holds still from
  the acknowledge until the APB side has seen the acknowledge fall, also
  through a core reset, which drops the acknowledge alone. The APB side
  takes the answer without a synchronizer, one cycle after its synchronized
  acknowledge rises.
* At a core reset, an access whose acknowledge the APB side sees while it
  still sees ``core_ready`` high completes with its answer. Every other
  access in progress ends with PSLVERR and read data 0 once the APB side
  sees ``core_ready`` low. No access ends with part of its answer.
* The acknowledge and ``core_ready`` synchronizers on the APB side follow
  core state and keep running through an APB reset, so the first access
  after it sees their true levels. The interrupt synchronizer is cleared by
  the APB reset.

The lengths of a register access and of a queue operation, and the bound on
a queue operation in core cycles, are given in CFU ports, registers and
ordering, section 5.

8.4 Orderly stop
----------------

``CTRL.FETCH_STOP`` stops new picks. ``STATUS.IDLE`` is the AND of the stop
bit, ``pick_idle`` (no pick in the pipeline), ``data_idle`` (no held burst,
no tracker entry, staging empty), ``cmd_idle`` (parse, split and context
write empty) and no tag in use. A command in the parse register has no tag
yet, so the tag count alone would show the unit idle too early. Software
stops fetching, waits for ``STATUS.IDLE`` and may then reset the core.

8.5 Modes and scan
------------------

The block has two modes. In ``func`` both ``scan_en`` and ``scan_mode`` are
0, and in ``shift`` both are 1 with both clocks at 10 ns. The flow's
constraints leave ``scan_en`` and ``scan_mode`` free so that both modes are
timed and repaired, and the sign-off modes hold them by case analysis. Full
scan uses 8 chains, 0 to 6 on ``core_clk`` and 7 on ``apb_clk``, and no
chain ends on the first stage of a synchronizer.

The chains are cut from a depth-first walk of the clock tree, nearest child
first, so that neighbours in a chain share as much clock path as they can.
After placement the walk goes by clock gate, and after clock tree synthesis
the chains are stitched again from the built tree, by leaf buffer. Chained by
location alone, neighbours often sat under different leaves or gates. Their
short QN to SI paths then earned little common-path credit against the 5%
derate, and 3,418 of the 6,232 hold buffers of Run 008 delayed scan inputs
(Run 009: scan chains in clock-tree order). Chain 7
holds exactly the ``apb_clk`` flops, 90 in the first placement, and chains 0
to 6 share the 8,019 ``core_clk`` flops, about 1,146 each. No chain passes
between the clocks, because shift mode has no hold check between them and
the chains carry no lockup latch. Chain 7 is therefore not balanced with the
others. The scan flop has only an inverted output, so the chains invert.
Release 1.1 adds one scan flop to chain 5, in the chain's clock-tree order
(section 13.5).

9 Floorplan and clocking
========================

9.1 Outline
-----------

The core is a 3:2 rectangle, wider than tall, at 52% starting utilization.
Utilization counts the synthesized cells after scan replacement and the
macros, and leaves out padding. The outline was derived as below, first
from the planning figures and then from the first synthesis, and was frozen
at RTL freeze. From then on the floorplan script takes the core and die as
the fixed numbers of the last column, because the outline is the block's
contract with chip integration, and a later netlist change (an ECO, a
synthesis setting, hold repair) must move neither the die, the pins nor the
grid. The die area of 36,280 um2 is held to at most 36,300 um2 by the
limits, and the utilization script reports the starting figure against 52%
on every run.

.. table:: Outline

   ==========================  ===========================  ===========================
   Item                        Plan                         First synthesis
   ==========================  ===========================  ===========================
   Cells after scan swap       about 6,500 um2              5,917 um2
   Macros, 9 x 16.72 x 84.0    12,640 um2                   12,640 um2
   Core area, sum / 0.52       36,800 um2                   35,690 um2, 35,778 rounded
   Width, (1.5 x area)^0.5     235 um                       231.66 um
   Height, width / 1.5         157 um                       154.44 um
   Die, core + 2 x margin      .                            233.28 x 155.52 um
   ==========================  ===========================  ===========================

The core was rounded to whole pairs of rows (0.54 um) in height and to
steps of 0.81 um in width. The die leaves a margin of two rows (0.54 um)
above and below the core and 15 sites (0.81 um) on either side, so that it
is 3:2 as well, and the power grid, which ends at the core edge, stays about
0.4 um clear of the edge pins. After placement, with 1,148 tap cells, 3,696
end caps and 299 repair and hold buffers added, legalization reports 53.0%
with padding left out.

9.2 Macro staircase
-------------------

A standing macro is 84 um tall, so two cannot stack in 157 um, and a north
and a south macro would overlap by 2 x 84 - 157 = 11 um in y. No macro of
one band may therefore share x with the other band. The macros form one
staircase: QB0 to QB3, SG0 and SG1 flush with the north edge from the west,
NS, CX0 and CX1 flush with the south edge in the east, CX1 against the east
edge.

Paired macros face a shared logic channel: QB0 and QB1 channel A, QB2 and
QB3 channel B, SG0 and SG1 channel C, CX0 and CX1 channel D. NS stands back
to back with CX0 and faces west toward parse. The north band is flipped (S
or FS) so that its clock pins face the logic below. Every macro keeps its M4
pins on a vertical edge (N, FN, S or FS). Halos are 2 um, the width of the
macro power grid. The width is shared out as follows.

.. table:: x budget at 235 um

   ==========================  ==========================  =================
   Item                        Rule                        Width
   ==========================  ==========================  =================
   Macros                      9 x 16.72                   150.5 um
   Channels A to D             4 x 16 to 18                64 to 72 um
   Slot between SG1 and NS     at least 14                 14 um or more
   Total                                                   228.5 to 236.5 um
   ==========================  ==========================  =================

At 235 um the channels are at most (235 - 150.5 - 14) / 4 = 17.6 um. At
the synthesized width of 231.66 um they are (231.66 - 150.48 - 14) / 4 =
16.79 um, and the slot is at its least, 14.00 um. A netlist much smaller than
the first synthesis would therefore not fit the staircase at 52%. The
slot is at least 14 um because rows shorter than that beside a macro get no
tap cell, and NS's upper pins open into it. The floorplan script stops when
a channel falls below 16 um or the slot below 14 um.

9.3 Pins
--------

Doorbell pins are placed on the north edge over channels A and B, and AXI
pins over channel C and the northeast. The sub-request, tag and context pins
are on the east edge above CX1. APB, resets and scan are on the south edge
west of NS, and ``core_clk`` enters at the southwest corner. North pins reach
their logic through the channels and over the north band on M5, since the
macros block only M1 to M4. Edge pins stand at least 0.128 um (two M6
pitches) apart, because the router's via pads on M4 and M6 do not fit
between pins on neighbouring M5 tracks (0.096 um).

9.4 Manufacturability rules
---------------------------

A script applies three rules from the installed kit at build time. They only
tighten the kit, so its decks still apply.

.. table:: Manufacturability rules

   ==================  ======================================================  ==============
   Rule                Implementation                                          Report
   ==================  ======================================================  ==============
   Clock trunk layers  Trunk nets routed on M6 and M7 apart from via stacks    >= 95% of
                       to pins                                                 trunk wire
   Pin-access padding  Cells with five or more signal pins, found from the     0 violations
                       kit's LEF and Liberty, get one site on each side
                       before every legalization
   Reserved tracks     Every M6 and M7 track k with k mod 4 = 3, counted from  0 shapes
                       the die origin, is obstructed across the block
   ==================  ======================================================  ==============

The chip places the block on a multiple of 0.256 um so that the reserved
tracks line up. The rule report is made from the routed database.

9.5 Power grid
--------------

The grid has M1 and M2 followpins, M5 vertical straps, and M8 and M9 straps,
whose M9 shapes are the block's power pins. Via stacks from M5 to M8 stand on
free M6 and M7 tracks. Each macro's M4 supply pins join M5 straps over it.
Signals use M1 to M7.

9.6 Clock tree
--------------

The tree starts at the southwest corner and runs its trunk on M6 and M7 to
the clock gates of each region. The farthest gates, by the north-band macros
and the east edge, are about 235 + 157 = 392 um of Manhattan distance from
the corner, on trunk layers that have lost one track in four. Insertion delay
is at most 350 ps and skew within 80 ps at every corner, macro clock pins
included. Each macro's clock pin is placed at, or up to 20 ps before, the
mean arrival of the registers that feed it, so that most of the 50 ps macro
hold is met by clock arrival (section 10.1). The clock tree stage aims at a
lead of 10 ps.

The first clock trees (Run 002: first clock trees and routes) gave the
figures below. They come from the tree builder and the router on estimated
wires, so they are estimates. On the signed-off layout (Run 008: SIGNOFF
PASS of cfu) the own clock report reads 305.9 ps of latest arrival and
29.0 ps of skew at SS, and sign-off reads 267.4 ps mean latency and 25.8 ps
of skew.

.. table:: First clock tree

   ==================================  ==========================  ==========
   Figure                              Result                      Limit
   ==================================  ==========================  ==========
   core_clk buffers and sinks          612 for 8,028               .
   apb_clk buffers and sinks           12 for 90                   .
   core_clk latency at SS              261.6 to 284.4 ps           350 ps
   core_clk skew at SS                 22.9 ps                     80 ps
   Trunk wire on M6 and M7             98.4% of 1,717 um           95%
   Macro clock lead at SS              +7.9 to +12.8 ps            0 to 20 ps
   Macro clock lead at FF              +2.9 to +9.5 ps             0 to 20 ps
   ==================================  ==========================  ==========

LVT is the base flavor. SLVT enters only by timing repair and stays at most
25% of cells.

10 Sizes and margins
====================

10.1 Timing budgets
-------------------

The budgets below are for the slow corner against the 1,250 ps period less
40 ps of setup uncertainty, which leaves 1,210 ps before OCV (5%, about
60 ps). A port path has the period less its external delay and the
uncertainty. Rows that include macro timing are estimates.

.. table:: Timing budgets at SS

   =========================  ===============================================  ========  =========
   Path                       Content                                          Estimate  Available
   =========================  ===============================================  ========  =========
   Bank read and correct      Macro 218 ps + 10%, syndrome, decode, correct,   750 ps    1,210 ps
                              link to the class register
   Pick to macro address      Class status, urgent and WRR select, head mux,   500 ps    1,210 ps
                              bank request mux, wire, macro setup
   Update and encode          12-bit ring arithmetic, field merge, encode,     700 ps    1,210 ps
                              macro setup
   Fetch address              52-bit add of base and head, AR register         400 ps    1,210 ps
   Namespace check            NS read, 65-bit SLBA + NLB + 1 against NSZE,     700 ps    1,210 ps
                              each of two stages
   Doorbell input             Port to register                                 200 ps    1,250 - 500
                                                                                         - 40 = 710
   Context request            Port through the mux to the CX address,          450 ps    1,250 - 450
                              macro setup                                                - 40 = 760
   AXI outputs                Register to port                                 200 ps    1,250 - 625
                                                                                         - 40 = 585
   Sub-request, tag, context  Register to port                                 200 ps    760 ps
   outputs
   APB                        Port to register, register to port               200 ps    10,000 - 4,000
                                                                                         - 40 = 5,960
   =========================  ===============================================  ========  =========

Release 1.1 adds the write-protection term to the checked stage of the
namespace check, beside the high half of the range compare (section 5), and
keeps every budget of the table.

The first placement, with ideal clocks, 5% OCV and 10% on the macros, met
the period at SS with +98 ps of slack (Run 001: first placement). Its worst
path is the update and encode path into a bank's write data (head
arithmetic, field merge, SEC-DED encode), the row planned at 700 ps, so that
row has the least margin. The figure rests on the typical-only SRAM view and
ideal clocks, so it is an estimate until the clock tree and routing are run.

Hold at the macro inputs needs 50 ps plus 10 ps of uncertainty. Five BUFx2
give about 95 ps at FF, which covers it only if the macro clock arrives at
most about 30 ps after its launching registers. Hold buffers that remain
after the placement of the macro clock pins are counted in the cell budget
and placed in the channels.

On the first clock tree, hold repair added 5,234 buffers, most of them on
scan inputs timed in shift mode, and about 1,400 more on global routes. The
block then held 46,777 cells, against the planned 50,000 and the
specification's ceiling of 100,000, with hold WNS of +9.8 ps at FF and the
setup paths at +57 ps at SS apart from one constraint fault on
``scan_out[7]`` (Run 002: first clock trees and routes). These are
estimates on unextracted wires.

10.2 Power and IR drop
----------------------

The power estimate at TT is below. IR drop is held to 3% of the supply on
each rail, 21 mV at 0.7 V.

.. table:: Power estimate

   ==============  =========================  ========
   Part            Basis                      Power
   ==============  =========================  ========
   Macros          9 x 4 mW (specification)   36 mW
   Logic           Estimate at TT             40 mW
   Total                                      76 mW
   ==============  =========================  ========

11 Decided rules
================

These rules were settled by the second review of this specification, each
for a case where requests meet. They are stated in the sections above and
collected here.

.. table:: Decided rules

   ====  ==========================================================================  =======
   Case  Rule                                                                        Section
   ====  ==========================================================================  =======
   1     A delete completes only when the queue is unlinked and no pick, held         3.4
         burst or tracker entry of it remains.
   2     Read errors are applied in submission order. Older commands of the queue     4.3
         are delivered, the failing command and every younger one are discarded.
   3     The delete walk restarts when a ring edit lands on, or removes, the queue    3.4
         it stands on or has passed, and ``cur`` and ``next`` are corrected at the
         unlink. The design holds the class's picks during the walk and
         restarts on every edit of the class.
   4     Commands delivered before a bad beat stand. The ARID is freed only after     4.3
         RLAST.
   5     The core captures the APB payload in its own registers on the first          8.3
         synchronized request.
   6     ``STATUS.IDLE`` needs fetching stopped, and the pick pipeline, held           8.4
         bursts, tracker, staging, parse and split empty, and every tag returned.
   ====  ==========================================================================  =======

12 Model results
================

The ordering rules of the fetch path and of the class ring were checked
with two Murphi models before the RTL, as described in Sittang-CFU protocol
models. Both report no error, and each of their eight fault variants finds
the error it was built for. Their sizes and runs are listed below.

.. table:: Model runs

   ==========  ============================================  ==========  ========
   Model       Size                                          States      Run time
   ==========  ============================================  ==========  ========
   Messages    2 queues, 2 tracker entries, bursts of 1      5,015,648   90 s
               or 2, one held burst
   State loop  3 queues, 2 banks, one class, 3 edit          4,913,784   261 s
               entries, one delete
   ==========  ============================================  ==========  ========

The models settled the rules below, which this specification states.

.. table:: Rules settled by the models

   ==============================================================================  =======
   Rule                                                                            Section
   ==============================================================================  =======
   A read error takes effect in submission order, by the age matrix, not by        4.3
   arrival time.
   An entry and its ARID are freed only after RLAST and after every command it     4.1, 4.3
   may still send has reached the command register.
   A bypassed command is not recalled by a later bad beat.                         4.3
   An entry with a read error holds back younger entries of its queue until it     4.2
   is freed.
   A delete waits for held bursts as well as tracker entries.                      3.4
   An edit leaves the table at the end of its write cycle, not at the start.       3.3
   Picks, doorbells and walk reads start only with room in the edit table for      3.3
   every operation in flight.
   A doorbell waits while an edit in flight targets its queue.                     3.3
   Class registers are updated in a fixed order within a cycle.                    3.3
   The walk restart covers removals of a ring of one and insertions into an        3.4
   empty ring.
   ==============================================================================  =======

The models are freer than the design in some respects, and narrower in
others.

* The state-loop model lets picks run during the delete walk and restarts
  only on edits that touch the walk's path. The design holds the class's
  picks and restarts on every edit of the class, and its walk takes three
  cycles a step rather than two.
* The message model discards every command of a queue from its delete
  request on, and drops a held burst of it at issue. The design delivers
  those commands in order before the delete completes (section 3.4). Both
  keep the old commands apart from a re-created queue, but they differ at
  the sub-request port, and the message model does not check the design's
  rule.
* Neither model covers urgent priority and WRR credits, APB accesses, the
  reset scrub, SEC-DED, resets, tags or the context port. These are left to
  the testbench.

13 Release 1.1 and ECO nswp
===========================

13.1 Change
-----------

Release 1.1 adds write protection of namespaces. The namespace word gains
``write_protect`` at bit 98 (section 7.4), which ``NS_CMD`` bit 10 writes
with the rest of the entry. Parse fails a Write or Write Zeroes to a
protected namespace with status 20h, Namespace is Write Protected, an NVMe
generic command status, after the namespace check and ahead of the range
check (section 5). The failed command is handled like any other. It gives
one sub-request with ``sr_status`` 20h, takes a tag, and its context holds
its fields as fetched with 20h in the status field (CX1 bits 92:85). The
RTL changes as below.

.. table:: RTL change of release 1.1

   ===========  ====================================================================
   Module       Change
   ===========  ====================================================================
   cfu_pkg      ``ns_word_t`` gains ``write_protect`` at bit 98, and
                ``SC_NS_PROTECTED`` = 20h is added
   cfu_regs     ``ns_wr_word.write_protect`` is driven from ``NS_CMD`` data bit 10
   cfu_parse    Stage register ``stage_write_protect`` on the checked stage's clock
                gate, and the status term between 0Bh and 80h
   ===========  ====================================================================

Ports, pins, the other registers, clocks, budgets, outline and floorplan
are those of release 1.0.

13.2 Sources and build
----------------------

Release 1.0's RTL, testbench and flow scripts stay as they are. Make
therefore still builds release 1.0, and checks its final DEF against the
released checksum in ``eco/nswp/release-1.0.sha256`` before the ECO starts
from it. The changes of release 1.1 are patches under ``eco/nswp/``, which
make applies to a copy of the RTL and testbench in ``build/nswp/src`` each
time a source or a patch changes. The patches are listed below.

.. table:: Patches of release 1.1

   ====================  ==============================================================
   Patch                 Content
   ====================  ==============================================================
   rtl.patch             RTL change of section 13.1
   tb.patch              Reference model and tests of write protection
   tb_staging.patch      Staging bound with the context-write waits (section 4.2)
   ====================  ==============================================================

``eco/nswp/design.json`` names the patched copy. Release 1.1 is signed off
by ``signoff/cfu_nswp.toml``, which takes the same locked limits, holds a
``[frozen]`` table against release 1.0's final DEF, and sets goals of its
own on the size of the ECO. The files of each release are listed below.

.. table:: Files of each release

   ======================  ============================  ================================
   Item                    Release 1.0                   Release 1.1
   ======================  ============================  ================================
   RTL and testbench       ``rtl/``, ``tb/``             ``build/nswp/src``, patched
   Design description      ``design.json``               ``eco/nswp/design.json``
   Sign-off configuration  ``signoff/cfu.toml``          ``signoff/cfu_nswp.toml``
   Layout                  ``build/backend/results``     ``build/nswp/results``
   ======================  ============================  ================================

13.3 Finding the patch
----------------------

The patched RTL is synthesized with the same synthesis script as release
1.0. The two synthesized netlists are then compared point by point, with
registers paired by name and every macro input taken as a compare point.
The new register is cut into an input in both netlists
(``scripts/cut_registers.py``), so the points that read it are compared
too. The points that differ are listed below (``make nswp-compare``).

.. table:: Compare points that differ

   ==========================================  ======  ==========================================
   Point                                       Points  Cause
   ==========================================  ======  ==========================================
   CX1 write data bit 92 (status bit 7)        1       80h cleared when the protection check
                                                       fails
   CX1 write data bit 90 (status bit 5)        1       20h, constant 0 in release 1.0
   NS write data bit 98                        1       ``write_protect``, constant 0 in
                                                       release 1.0
   Split's ``status`` register, bits 5 and 7   2       As the CX1 bits
   Split's ``lba`` register                    64      Single-sub-request decision
   Split's ``remaining`` register              16      Single-sub-request decision
   Total                                       85
   ==========================================  ======  ==========================================

The synthesis builds each unit in place with the timing of the whole
design, so the patched build differs from release 1.0's in every unit, not
only in those that the patch touches. Its parity trees in the queue state
are built in another order. In a trial sign-off of the ECO against the
patched build, the sign-off command's equivalence solver left two of their
macro inputs undecided against the ECO netlist
(``u_qstate.u_bank0.u_macro/wd_in[121]`` and
``u_qstate.u_bank2.u_macro/wd_in[121]``). The synthesized netlist of
release 1.1 (``make nswp-synth``) is therefore composed by unit
(``scripts/compose_units.py``). The units that the patch changes or whose
inputs it changes (``cfu_parse``, ``cfu_regs``, ``cfu_split`` and
``cfu_ctx``) and the top come from the patched build. The six other units
(``cfu_db_intake``, ``cfu_arb``, ``cfu_apb``, ``cfu_fetch``,
``cfu_qstate`` and ``cfu_stage``) come from release 1.0's build. The
synthesis script writes both builds by unit as well as flat, and make
checks that release 1.0's flat netlist is rebuilt byte for byte. Against
the composed netlist, the ``equiv`` check of Run 011 proves all 1,251
macro inputs. The synthesized netlists of the two releases compare as
below.

.. table:: Synthesized netlists

   ====================================  =================  =================
   Figure                                Release 1.0        Release 1.1
   ====================================  =================  =================
   Cells                                 37,866 (Run 009)   38,198 (Run 011)
   Registers                             8,111 (Run 009)    8,112 (Run 011)
   ====================================  =================  =================

Of release 1.1's cells, 37,952 are logic cells with buffers and ties set
aside, the count that the sign-off command holds against the planned size
(Run 011). The four units taken from the patched build are resynthesized
whole, so the composed netlist holds 332 cells more than release 1.0's,
although the patch itself adds one register and a few gates.

The cones of the changed points are not copied into the layout. Those of
split's ``lba`` and ``remaining`` registers hold hundreds of the release's
sized and repaired cells, which a copy would replace. Only the new terms
are spliced, joined to nets that the release already has.

13.4 Splice
-----------

The final netlist of release 1.0 is simulated on random vectors against
terms of the RTL (``scripts/net_signatures.py`` with
``eco/nswp/terms.txt``). This finds the existing nets that carry the
single-sub-request decision, the 80h status term and ``NS_CMD`` data bit
10. The splice (``flow/nswp_eco.tcl``) adds the cells below.

.. table:: Cells added by the splice

   =======================================  ========  ============================================
   Cell                                     Master    Function
   =======================================  ========  ============================================
   ``u_parse.stage_write_protect$_DFF_P_``  SDFHx1    Stage register, NS read data bit 98
   ``nswp_opcode_high_and``                 AND5x1    Opcode bits 7:4 and 2 clear
   ``nswp_opcode_low_xor``                  XOR2x1    Opcode bits 3 and 0 differ
   ``nswp_write_class_and``                 AND4x1    Write or Write Zeroes, fields valid
   ``nswp_namespace_ok_nand``               NAND2x1   And namespace valid and attached, inverted
   ``nswp_protect_fail_nor``                NOR2x2    And ``write_protect`` set, check fails
   ``nswp_protect_pass_inv``                INVx1     Check passes
   ``nswp_status_range_and``                AND2x2    80h term only where the check passes
   ``nswp_single_or``                       OR2x2     A failed command is a single sub-request
   =======================================  ========  ============================================

The opcode terms read the inverted outputs of the stage registers, because
the scan flop has no other. The AND2 and the OR2 take the place of the
drivers of the 80h term and of the single-sub-request decision, whose loads
move to their outputs. The splice also takes the pins below off the tie
cells that hold them low in release 1.0.

.. table:: Pins rewired by the splice

   =======================================  ===============================  =================================
   Pin                                      Release 1.0                      Release 1.1
   =======================================  ===============================  =================================
   Input of the NS write-data bit 98 gate   Tie cell                         ``NS_CMD`` data bit 10, still 0
                                                                             during the scrub
   CX1 write data bit 90                    ``u_ctx.u_cx1.u_macro_2498``     Failure term
   Split's status bit 5 load gate, two      ``u_split._1732__5``,            Failure term and load enable
   inputs                                   ``u_split._1732__6``
   =======================================  ===============================  =================================

Three of these tie cells are then free and are removed, and they are listed
under the ``[frozen]`` exceptions with the new register. The tie cell at the
NS gate drives other pins as well and stays. A start cell may be resized
only in place, and every start cell that is removed or resized is listed
under those exceptions with its reason.

The new register is placed at its neighbour's site. Once every net of the
splice is joined, each new gate is placed at the centre of all the pins on
its nets. Fill is removed and every start cell is locked, so that
legalization moves only the new cells, and each new cell keeps one free
site on each side, whatever its pin count, so that none abuts a locked
cell's padding. Fill is placed again afterwards, and no other start cell
moves or is resized.

The failure term drives loads in CX1, split and parse. In a trial run of
the ECO its gate was a NOR2x1, the new gates were placed by their inputs
alone, and the sign-off's ``electrical`` check failed at SS with a slew of
0.341 ns at ``u_split._1732_/A2`` and 0.340 ns at ``nswp_single_or/B``,
against the limit of 0.32 ns. With the gates at the centre of their nets
and a NOR2x2, the flow's own timer reads about 0.15 ns on that net. In
Run 011 the worst slew at SS is 0.244 ns at ``u_fetch._1154_/Y``, the same
pin and value as in release 1.0.

Only the touched nets are rerouted. They are the nets whose pins the splice
changes and every net of a new cell. Their wires are destroyed and routed
again within an incremental global route. Clock trunks and reserved tracks
are not touched. If the extracted timing misses setup or hold, the flow
repairs hold only, in at most two rounds, with buffers that are legalized
and routed like the splice's own cells. Setup is not repaired, because that
would resize start cells.

In Run 011 the splice touched 28 nets, 18 of which had wires to destroy.
The extracted timing of the splice on the flow's own timer is given below.
It missed neither setup nor hold, so the repair did not run and no hold
buffer was added.

.. table:: Timing of the splice on the flow's own timer in ps, Run 011

   ======  =========  =========  =========
   Corner  Setup WNS  Setup TNS  Hold WNS
   ======  =========  =========  =========
   SS      +64.2      0.0        +23.3
   FF      +132.0     0.0        +6.7
   ======  =========  =========  =========

Release 1.0's final layout reads the same on that timer, apart from hold at
FF at +6.6 ps. The sign-off timer reads hold at FF as +10.5 ps in both
releases (section 13.6).

13.5 Scan
---------

The new register hangs on the leaf buffer net
``clknet_leaf_23_u_parse__0859_`` of ``u_parse.stage_func[4]``, the stage
register nearest the NS macro's read data bit 98 pin. It enters the scan
chain between that register and its successor ``u_parse.stage_func[3]``, so
the chain keeps the clock tree's order of section 8.5. The chain is chain 5.
It grows by one flop, and because every scan flop inverts, its polarity
from ``scan_in[5]`` to ``scan_out[5]`` flips. The chain lengths and
polarities of both releases are given in CFU block integration, section 7.

In Run 011 the scan chain report of the ECO's final netlist gives chain 5
at 1,147 flops and inverting, and the other seven chains as in release 1.0.
The shift simulation of that netlist passes through all eight chains, also
with ``apb_clk`` 2.5 ns behind ``core_clk``, and the sign-off reads shift
hold at FF as +10.5 ps.

13.6 Sign-off
-------------

The ``[frozen]`` table takes release 1.0's final DEF as the start and keeps
its pins, pin order, outline, placement and clock tree, apart from the
three removed tie cells and the new register. The ECO's final netlist is
compared with the patched RTL and with its synthesized netlist, and the
testbench runs from the patched copy. The own scripts run on the ECO layout
as on release 1.0's (``make nswp-signoff``). They are the rule report, the
clock report, the Vt count, the utilization figure, the hold-buffer count,
the equivalence check of the final netlist, the scan shift through every
chain and the four-state reset simulation.

The configuration also sets goals on the size of the ECO. Their bounds
follow the plan's estimate of the patch, a few tens of gates with their
hold buffers, at most a few flops, the tie cells they free and no start
cell moved. Note that the bounds were written after the first trial run of
the ECO, from the plan's estimate and not from the trial's figures. The
goals and the figures of Run 011 are listed below.

.. table:: ECO size, Run 011

   ==============  ===========  =======
   Figure          Goal         Run 011
   ==============  ===========  =======
   cells_added     at most 40   9
   cells_removed   at most 10   3
   cells_resized   at most 10   0
   cells_moved     at most 0    0
   nets_rerouted   at most 100  31
   ==============  ===========  =======

The 9 added cells are those of section 13.4, and the 3 removed ones are the
freed tie cells. The sign-off counts 31 rerouted nets, while the splice
script counts the 28 nets that it touched. The two are counted in
different ways, and the three nets between them were not traced.

Run 011 gives SIGNOFF PASS with 30 checks passed, and antenna, levels,
faults and record not applicable. The checks that bear on the ECO gave the
results below.

.. table:: Sign-off of release 1.1, Run 011

   ==========  ========  ================================================================
   Check       Items     Result
   ==========  ========  ================================================================
   equiv       6 of 6    528 of 528 outputs, 8,121 of 8,121 register next states and
                         1,251 of 1,251 macro inputs proved equal to the synthesized
                         netlist
   rtl         7 of 7    644 of 24,789 compare points rest on 64 random runs of 20,000
                         cycles, which found no difference from the patched RTL
   frozen      6 of 6    No change to pins, pin order, outline, placement or clock tree
                         beyond the four listed exceptions
   goals       8 of 8    ECO size as above, 7.5385 cycles per command, 8 cycles of idle
                         latency, die 36,280 um2
   electrical  13 of 13  Worst slew 0.244 ns at SS (limit 0.32 ns)
   slack       36 of 36  Setup +78.7 ps at SS, hold +10.5 ps at FF, in func and shift
   bench       16 of 16  The twelve runs of the patched testbench
   gatesim     24 of 24  The twelve runs on the synthesized and the final netlist
   rebuilt     3 of 3    LEF and Liberty models equal to those of ``views/release-1.1``
   ==========  ========  ================================================================

The own scripts gave the results below on the ECO layout.

.. table:: Own scripts on release 1.1, Run 011

   ==========================  ==================================================================
   Script                      Result
   ==========================  ==================================================================
   Rule report                 0 padding violations among the 20,387 padded cells, 98.65% of
                               trunk wire on M6 and M7, no shape on a reserved track
   Clock report                ``core_clk`` at SS 297.2 ps latest arrival and 32.5 ps skew,
                               macro clock leads 3.7 to 13.0 ps
   Vt count                    0.00% SLVT of 42,994 cells
   Utilization                 51.90% at release 1.0's floorplan, 53.48% final
   Hold-buffer count           2,522, as in release 1.0
   Equivalence check           Final netlist equal to the patched RTL
   Scan shift                  All eight chains pass, also with ``apb_clk`` 2.5 ns late
   Reset simulation            No control output unknown after reset, on the final netlist
   ==========================  ==================================================================

The four-state reset simulation also has an RTL run. In Run 011 make gave
it release 1.0's RTL instead of the patched copy. Make now gives it the
patched copy, and release 1.1's RTL passes it (no control output unknown
after reset).

14 Release 1.2, the 933 MHz grade
=================================

14.1 Change
-----------

Release 1.2 is the 933 MHz speed grade of release 1.1. It pairs with a
memory controller clocked at 0.535 ns (LPDDR4X-3733), from which the core
clock is taken at 1:2, so ``core_clk`` runs at 1.070 ns at SS, 0.63 V and
100 C in functional mode. The function is release 1.1's: the RTL is release
1.1's patched copy (section 13.2) and the testbench is release 1.1's,
unchanged. The layout is new, not an ECO. It keeps release 1.0's outline,
pins, pin order, macro places, power grid and all three manufacturability
rules, so that the grade drops into the chip floorplan made for the 800 MHz
part. What changes is listed below.

.. table:: What release 1.2 changes

   ======================  ==============================  ==================================
   Item                    Release 1.1                     Release 1.2
   ======================  ==============================  ==================================
   ``core_clk`` period     1,250 ps                        1,070 ps
   Port budgets            500, 625, 450 ps, APB 4 ns      the same in picoseconds
   Libraries               LVT                             LVT base, SLVT for setup repair,
                                                           at most 25% of cells
   Layout                  ECO on release 1.0's layout     new layout of release 1.1's RTL
   Macro power             4 mW a macro                    4.7 mW a macro, scaled with the
                                                           clock
   Bench clock             1.25 ns                         1.07 ns (``+period_ns=1.07``)
   Sign-off configuration  ``signoff/cfu_nswp.toml``       ``signoff/cfu_g933.toml``
   Build folder            ``build/nswp``                  ``build/g933``
   ======================  ==============================  ==================================

No RTL change was needed for the grade (section 14.5). ``apb_clk`` stays at
100 MHz, and scan shift at 100 MHz with its 4 ns budgets.

14.2 Timing budgets
-------------------

The port budgets are release 1.0's in picoseconds, not scaled with the
period. A drop-in keeps the chip's wires to the neighbours and their
lengths, and the neighbours' own delays do not shrink with the unit's
clock: the AXI bridge still takes 625 ps of the cycle. Budgets scaled by
1.070 / 1.250 would give the bridge 535 ps, and the chip would miss by up
to 90 ps while the block signed off. The block's share is the period less
the external delay and the 40 ps of setup uncertainty, as below.

.. table:: Port budgets of the grade at SS

   ==========================  ========  =========  ===========  ========================
   Interface                   Period    Outside    Inside       Release 1.1 inside
   ==========================  ========  =========  ===========  ========================
   Doorbell                    1,070 ps  500 ps     530 ps       710 ps
   AXI4 read                   1,070 ps  625 ps     405 ps       585 ps
   Sub-request, tag return,    1,070 ps  450 ps     580 ps       760 ps
   context
   APB                         10 ns     4,000 ps   5,960 ps     5,960 ps
   Scan ports, ``core_rst_n``  1,070 ps  428 ps     static       static
   ==========================  ========  =========  ===========  ========================

The inside figures follow as 1,070 - 500 - 40 = 530 ps, 1,070 - 625 - 40 =
405 ps and 1,070 - 450 - 40 = 580 ps. Every port but ``ctx_req_valid`` and
``ctx_req_tag`` is registered at the block edge (section 10.1), so the
block's estimate of about 200 ps of each (section 10.1) fits every budget;
the context request reaches the context macros' address pins through a
multiplexer, so its 580 ps include the macro's setup. The scan ports and ``core_rst_n`` are static
in functional mode and keep 40% of the period outside, as in release 1.0.
Hold uncertainty is 10 ps and the OCV derate 5%, as before.

The grade's functional constraints hold ``scan_mode`` and ``scan_en`` at 0,
as sign-off's ``func`` mode does, also where the flow reads them. Paths
that exist only in scan, the raw ``core_rst_n`` through the reset bypass
into staging and ``scan_mode`` to the ``scan_out`` gates, are therefore
neither repaired nor counted in functional mode. Shift is timed by the
grade's shift constraints, which are release 1.0's. The bounded paths keep
their form at the new period: ``core_rst_n`` must reach its synchronizer's
first stage within 1,070 ps, and paths between ``core_clk`` and ``apb_clk``
are held to one core period either way. The grade's constraints add no
multicycle path.

Register paths inside a unit keep 1,070 - 40 = 1,030 ps before OCV. Every
register path of release 1.1 with less than 180 ps of slack at 1.25 ns
therefore fails at 1.070 ns unless the new layout makes it faster. They are
the state loop's write data into the banks, parse's range end, the
arbiter's credit compare and the tails of staging and split
(section 14.5).

14.3 Rate
---------

The bench's 960-cycle round trip and its limit of 7.55 cycles per command
(section 6.1) check the microarchitecture: they hold the tracker, fetch,
release and parse to their cycle counts at any clock, and the grade's
design file runs them unchanged at 1.07 ns. They do not give the product's
rate. The host round trip from an AR handshake to the last R beat is about
1.2 us whatever the core clock, which is 960 cycles at 1.25 ns and 1,121
cycles at 1.070 ns, so the grade waits more cycles for the same host.

.. table:: Host-bound rate at 1.2 us round trip

   ================================  ====================  ======================
   Item                              Release 1.1           Release 1.2
   ================================  ====================  ======================
   Core clock                        800 MHz (1.25 ns)     933 MHz (1.070 ns)
   Round trip in cycles              1,200 / 1.25 = 960    1,200 / 1.070 = 1,121
   Loop of one entry, bypass         964 cycles            1,125 cycles
   Cycles per command (128 in        7.53                  8.79
   flight)
   Commands per second               106 million           106 million
   ================================  ====================  ======================

The grade therefore sustains about one command every 8.8 cycles, about 106
million commands per second, as release 1.1 does. What it gains is
headroom in parse and issue and a core clock that the chip takes from its
memory controller's, not host-bound rate.

14.4 Build
----------

The flow's library set, cell LEF list and constraint files are make
variables whose defaults are release 1.0's lists, so that releases 1.0 and
1.1 rebuild unchanged (Run 013). The grade's make include sets LVT with
SLVT, both LEFs, its own constraint files at 1,070 ps and its own design
file, and builds release 1.1's patched RTL from synthesis to GDS in
``build/g933`` with the release stages. Synthesis reads both flavours but
maps to LVT alone, so that SLVT enters only where setup repair swaps it in
on a path that needs it. SLVT cells have the LVT footprint, so a swap costs
no area. The start utilization must stay within the project's 52 +- 1%,
which allows about 6,320 um2 of standard cells at the start.

The grade's own settings are in a file of their own, read by the stages
that ask for them by name:

- Fetch is placed in the slot between SG1 and NS, from 30 to 120 um, below
  the north band's top, where release 1.0 placed most of it. At 1.070 ns
  timing-driven placement drew fetch's address logic into the top of
  channel C, and its nets overflowed the one row of gcells over SG1 at the
  AXI address pins (Run 015).
- M6 carries no derate in global routing. Over a macro only M6 runs
  horizontally, and it carries no pin access there.
- The ECO and final stages read the constraints again on the extracted
  wires, since port budgets count from the mean clock arrival at the time
  the constraints are read (Run 015, attempt 7).
- The pins are copied from release 1.0's floorplan, since the pin placer
  follows the netlist and placed 349 of 911 pins elsewhere (Run 015,
  attempt 8).

Clock trunks stay on M6 and M7, and hold repair stays on the ends that miss
its margin, as in release 1.0. The macro's power is taken as 4.7 mW, its
800 MHz figure of 4 mW scaled with the clock.

14.5 Gap and closure
--------------------

Release 1.1's routed layout, timed at 1.070 ns under the grade's
constraints, failed 317 endpoints at SS setup with a worst slack of
-113.3 ps on the flow's extraction, and 230 endpoints at -101.3 ps on
sign-off's (Run 014). All of them are register paths but 26 in fetch from
``axi_arready``; no output, feedthrough or bounded path fails, and hold
and shift meet. The worst are the state loop's write data into the banks
(33 cells), parse's 64-bit range end (33 cells) and the arbiter's credit
compare into the banks' clock-gate enables.

The new layout at the grade's constraints met setup at placement
(+62.0 ps) without an RTL change, and SLVT repair, sizing and placement
carried it through the tree and routing. Its nine attempts were taken
against routing overflow at SG1's northeast corner, the drop-in pins and
a hold miss that sign-off read and the flow did not; Run 015 gives each
with its cause and fix.

14.6 Results
------------

Run 016 is the release run: ``make signoff`` on a clean clone, which
rebuilt all three releases and signed them off side by side. The grade
gives SIGNOFF PASS with 30 checks passed. Its figures are below, beside
release 1.1's from the same run; slack is the sign-off's, and the other
rows name the own script that gave them.

.. table:: Release 1.2 against release 1.1, Run 016

   ===============================  =====================  =====================  ==================
   Figure                           Release 1.1            Release 1.2            Source
   ===============================  =====================  =====================  ==================
   ``core_clk`` period              1,250 ps               1,070 ps               constraints
   Setup, func, SS                  +78.7 ps               +44.0 ps               sign-off
   Hold, func and shift, FF         +10.5 ps               +10.3 ps               sign-off
   Setup, shift, SS                 +5.44 ns               +5.32 ns               sign-off
   Output setup, func, SS           +277.1 ps              +168.5 ps              sign-off
   Synthesized cells                38,198                 38,730                 synthesis log
   Placed cells                     42,994                 43,558                 Vt count
   SLVT share                       0.00%                  3.06% (1,333 cells)    Vt count
   Utilization, start and final     51.90%, 53.48%         52.21%, 53.73%         utilization
   Hold buffers                     2,522                  2,462                  hold-buffer count
   Insertion, latest, SS and FF     297.2 ps, 182.4 ps     299.9 ps, 182.6 ps     clock report
   Skew, macros included, SS        32.5 ps                28.7 ps                clock report
   Mean arrival, SS                 259.3 ps               263.6 ps               sign-off
   Trunk wire on M6 and M7          98.65%                 98.22%                 rule report
   Leakage, TT and SS, cells        0.053 mW, 0.516 mW     0.064 mW, 0.587 mW     leakage script
   Power, TT, workload              47.6 mW                55.8 mW                sign-off
   Static drop, worst rail          1.24%                  1.44%                  sign-off
   ===============================  =====================  =====================  ==================

Release 1.1's synthesized count is that of its netlist composed by unit
(section 13.3). The sign-off counts 38,721 cells in the grade's
synthesized netlist, where the synthesis log gives 38,730; the two count
in different ways, and the difference was not traced. The worst setup path
at SS, +44.0 ps, runs from ``axi_arready`` through fetch's issue logic to
the enable of its clock gate, within the 405 ps that the AXI4 budget
leaves. The register paths of the gap (section 14.5) all meet; the state
loop's write data, the worst of release 1.1, is no longer the worst path.

The mean clock arrival at SS is 4.3 ps later than release 1.0's 259.3 ps,
which the chip balanced its interface registers to; the grade's port
registers stand within 11.4 ps of its own mean (CFU block integration,
section 4.2). Power rises with the clock: the macros' assumed 4.7 mW each
give 46.8 mW of the 55.8 mW, and the logic's 9.0 mW is release 1.1's
7.6 mW scaled by about 1.18, close to the clock ratio of 1.17. Leakage of
the standard cells rises by 21% at TT and 14% at SS for 3.06% SLVT; with
the macros' typical view it is 1.22 mW at TT and 1.75 mW at SS, against
1.21 mW and 1.68 mW in release 1.1.

Scan keeps eight chains, seven of 1,146 ``core_clk`` flops and one of 90
``apb_clk`` flops, cut from the grade's own clock tree, so none inverts
(CFU block integration, section 7). The shift simulation passes through
every chain, also with ``apb_clk`` 2.5 ns late, and the four-state reset
simulation leaves no control output unknown, on the patched RTL and on the
final netlist. The final netlist is equal to the patched RTL with scan held
off.

15 Release 1.3, spare cells
===========================

15.1 Change
-----------

Release 1.3 is release 1.2's routed layout with groups of spare cells added
by a scripted ECO stage, so that a fix found after the masks are made can
go in through the metal layers alone. It is the grade's next full-mask
revision, and the release after it is planned as a metal-only ECO on it.
The function, RTL, testbench, constraints and limits are release 1.2's
(section 14), and the stage starts from release 1.2's final database once
make has rebuilt it and held it to its released checksums. No start cell is
moved, resized or removed, fill aside, and pins, pin order, outline, macro
places, power grid, clock tree, scan chains and all three manufacturability
rules stay as they are.

.. table:: What release 1.3 changes

   ======================  ==============================  ==================================
   Item                    Release 1.2                     Release 1.3
   ======================  ==============================  ==================================
   Layout                  new layout at 1.070 ns          release 1.2's routed layout with
                                                           43 spare groups (602 cells)
   Sign-off configuration  ``signoff/cfu_g933.toml``       ``signoff/cfu_spare.toml``
   Frozen start            release 1.1's pins and outline  release 1.2's final DEF
   Build folder            ``build/g933``                  ``build/spare``
   Views                   ``views/release-1.2``           ``views/release-1.3``, with the
                                                           spare map
   ======================  ==============================  ==================================

15.2 Group
----------

A group holds the cells that a small fix needs, all LVT. A change of
threshold voltage needs new implant masks, so a spare of another flavour
would not serve a metal-only change. The cells are the library's smallest
drive of each function that the design's own netlist uses, and the flops
are the scan flop that holds every register of the design. One tie cell
holds the group's inputs low.

.. table:: Cells of one spare group

   ==========  =======================  =====  =====  ======
   Name        Cell                     Count  Sites  Padded
   ==========  =======================  =====  =====  ======
   ``flop0``,  ``SDFHx1_ASAP7_75t_L``   2      25     yes
   ``flop1``
   ``xor``     ``XOR2x1_ASAP7_75t_L``   1      12     no
   ``aoi22``   ``AOI22x1_ASAP7_75t_L``  1      10     yes
   ``oai22``   ``OAI22x1_ASAP7_75t_L``  1      10     yes
   ``buf``     ``BUFx4_ASAP7_75t_L``    1      7      no
   ``ao21``    ``AO21x1_ASAP7_75t_L``   1      6      no
   ``nand0``,  ``NAND2x1_ASAP7_75t_L``  2      6      no
   ``nand1``
   ``nor0``,   ``NOR2x1_ASAP7_75t_L``   2      6      no
   ``nor1``
   ``inv0``,   ``INVx1_ASAP7_75t_L``    2      3      no
   ``inv1``
   tie         ``TIELOx1_ASAP7_75t_L``  1      3      no
   ==========  =======================  =====  =====  ======

A group is 13 spare cells and one tie cell, 128 sites or 1.87 um2. The
flops, ``AOI22`` and ``OAI22`` have five signal pins and take the padding
rule's free site on each side.

15.3 Grid and count
-------------------

The rows outside the macros and their halos cover 21,075 um2, and release
1.2's placed cells fill 6,582 um2 of them (filler and tap cells left out).
Most of the rows lie along the die's west and south edges and between the
bank macros, far from the logic, so a group in every tile with rows would
put most spares where no fix can use them. The core is cut into tiles of
20 x 20 um, about the reach of an M2 or M3 patch that costs a few
picoseconds at SS, and a tile gets a group when release 1.2's placed cells
in it cover 50 um2 or more. The count is derived from release 1.2's
placement by the plan step of the stage (``make spare-plan``) before any
group is placed.

.. table:: Tiles of release 1.2's layout

   =====================================  ==========================
   Item                                   Value
   =====================================  ==========================
   Tiles of 20 x 20 um over the core      96 (12 x 8)
   Tiles with rows                        84, 21,075 um2 of rows
   Placed cells, all tiles                6,582 um2
   Tiles with 50 um2 of cells or more     43, holding 6,117 um2 (93%)
   Tiles with rows and fewer cells        41, holding 466 um2
   Groups                                 43
   Spare cells and tie cells              559 and 43, 602 cells
   Share of release 1.2's 43,558 cells    1.4%
   Area                                   80.2 um2, 0.22 points of
                                          utilization
   =====================================  ==========================

The figure shows the grid over release 1.2's layout, with the tiles that
get a group, fetch's placement region and the gcells that section 15.4
keeps free.

.. figure:: images/spare_grid.png
   :width: 100%

   Release 1.2's layout with the 20 um tiles, the 43 tiles that get a
   spare group, fetch's placement region and the gcells at 90% usage or
   more outside the macros (``make spare-picture``).

15.4 Regions and hot spots
--------------------------

Fetch is held to a placement region in the slot between SG1 and NS, from
153.6 to 163.5 um in x and 30 to 120 um in y (section 14.4). Ten tiles
meet it. A group whose tile meets the region is placed outside it where the
tile's other rows have room, and inside it, as a member of the region, where
the tile's rows lie in the slot alone. Only group g26 (tile 7,4, with SG1 to
its west) joins the region.

No spare cell goes into a gcell whose usage in release 1.2's global route
is 90% or more on its fullest layer. The plan step routes release 1.2's
final netlist again with the route stage's layers and derates and reads
each gcell's usage and capacity. 42,280 gcells reach 90%, but 41,019 of
them are full because a macro blocks their lower layers; outside the
macros 2,095 gcells are full and 1,261 are at 90 to 99%, among them the top
row at SG1's northeast corner that overflowed in Run 015. A group that
finds no room in its tile outside those gcells moves to the nearest tile
with room, and the spare map says so. No group had to move.

15.5 Placement, ties, clock and scan
------------------------------------

Each cell goes to the free site nearest its tile's centre, flops first.
A gap takes a cell when it holds the cell's width and one free site on
each side, and one site more beside a padded neighbour, so a flop needs 27
free sites. Fill is removed first and placed again after routing. The
stage checks that no start cell has moved, changed its cell or gone, and
``check_placement`` passes.

Every signal input of a group, the flops' data, scan enable and scan input
among them, is joined to the group's tie cell, which drives 30 pins. The
outputs are left open, so no functional net gains a load.

An unclocked register fails sign-off, so each group's two flops join an
ungated leaf of ``core_clk``, a net reached from the clock port through
buffers alone that drives scan-flop clock pins only. Of the 195 such
leaves, the nearest to the group's first flop is taken whose registers
keep the flow's 12 ps of hold margin at FF, before and after the two flops
load it, and each leaf takes one group. A first trial let leaves take
several groups. One leaf then carried six spare flops and doubled its
wire, and the register of ``axi_rready`` on it launched 9 ps later. With
one group a leaf, 36 groups find a leaf within 20 um and seven groups in
the northeast, where most leaves had less margin, take one 30 to 75 um away.

The flops are joined to their leaves only after the tie nets are routed
globally, so that the global router takes off no wire of a leaf. The
detailed router then adds each branch and keeps every wire, patch and via
that the leaf had in release 1.2, which ``make spare-wires`` checks
against release 1.2's final DEF. The 43 leaves gain 506 um of wire on
1,041 um.

The spare flops stay out of the scan chains, with scan enable and scan
input tied low. The chain table is release 1.2's. The project's scan rule
check passes a ``spare_*`` flop only when its scan enable and scan input
are tied low and its output drives nothing, and prints the count.

15.6 Names, map and goals
-------------------------

Every spare cell is named ``spare_<group>_<cell>``, with the groups
``g01`` to ``g43`` counted by tile from the southwest corner and the cell
names of section 15.2. The tie cell of a group is ``tie_spare_<group>`` and
its net ``tie_spare_<group>_low``. The spare map
(``views/release-1.3/spare_map.txt``) is written from the final DEF by
``scripts/spare_map.py``: each group's tile, its planned tile, its region,
its box, its tie net and its clock leaf, and each cell's place and
orientation. The script fails on a group that lacks a cell, an input off
its tie net, a loaded output or an unclocked flop.
From release 1.4 on, the map, the scan rule check and the equivalence
step also read the list of used spares that a metal-only change writes
(section 16.4). A listed cell is reported with its nets, a listed flop must
be chained like any other, and only the idle spares and the ties that reach
them alone are dropped before equivalence.

The sign-off configuration bounds the ECO with goals that the derivation
gives. The goal on nets rerouted counts the nets that the stage adds or
joins and the nets of release 1.2 whose wires cross the new cells' pins
(``make spare-crossings``, from the placed groups before routing); no such
wire is on M1 or V1, and 481 nets pass over the pins on M2.

.. table:: ECO goals

   ==================  =============================================  =====
   Figure              Derivation                                     Goal
   ==================  =============================================  =====
   Cells added         602 spare and tie cells and an allowance of    612
                       10 hold buffers
   Cells removed       fill aside                                     0
   Cells resized                                                      0
   Cells moved                                                        0
   Nets rerouted       43 tie nets, 43 clock leaves and 481 crossing  710
                       nets, 567, with a quarter more as margin
   ==================  =============================================  =====

No hold buffer was needed. The stage stops on any setup or hold miss, and
a buffer that a later run needs would be named ``spare_hold_*``, which the
frozen check's exception covers.

15.7 Results
------------

Run 018 is the release run: ``make signoff`` on a clean clone, which
rebuilt all four releases and signed them off. Release 1.3 gives SIGNOFF
PASS with 30 checks passed. Its figures are below, beside release 1.2's
from Run 016, so that what the spares cost can be read row by row.

.. table:: Release 1.3 against release 1.2, Run 018 and Run 016

   ===============================  ====================  ====================  ==================
   Figure                           Release 1.2           Release 1.3           Source
   ===============================  ====================  ====================  ==================
   Setup, func, SS, TT, FF          +44.0, +150.4,        +44.0, +150.2,        sign-off
                                    +209.1 ps             +208.9 ps
   Hold, func, SS, TT, FF           +29.5, +18.9,         +29.6, +19.0,         sign-off
                                    +10.3 ps              +10.3 ps
   Setup and hold, shift, SS, FF    +5.32 ns, +10.3 ps    +5.32 ns, +10.3 ps    sign-off
   Output setup, SS, TT, FF         +168.5, +240.8,       +165.9, +239.2,       sign-off
                                    +281.7 ps             +280.4 ps
   Output hold, SS, TT, FF          +72.0, +50.6,         +71.6, +50.5,         sign-off
                                    +35.9 ps              +35.8 ps
   Mean arrival, SS, TT, FF         263.6, 196.8,         263.8, 197.0,         sign-off
                                    159.2 ps              159.3 ps
   Port registers from the mean     11.4 ps               11.8 ps               sign-off
   Insertion, latest, SS and FF     299.9, 182.6 ps       302.1, 184.8 ps       clock report
   Skew, macros included, SS, FF    28.7, 20.5 ps         30.4, 22.4 ps         clock report
   Clock slew, TT, worst            32.2 ps               46.9 ps               sign-off
   Cells added, removed, resized,   none, new layout      602, 0, 0, 0          sign-off ``frozen``
   moved                                                  (goals 612, 0, 0, 0)
   Nets rerouted                    none, new layout      174 (goal 710)        sign-off ``frozen``
   Placed cells, SLVT share         43,558, 3.06%         44,160, 3.02%         Vt count
   Utilization, start and final     52.21%, 53.73%        52.21%, 53.95%        utilization
   Hold buffers                     2,462                 2,462                 hold-buffer count
   Padded cells without their site  0 of 20,249           0 of 20,421           rule report
   Trunk wire on M6 and M7          98.22%                98.22%                rule report
   Shapes on reserved tracks        0                     0                     rule report
   Leakage, TT and SS, cells        0.0639, 0.587 mW      0.0645, 0.593 mW      leakage script
   Power, TT, workload              55.75 mW              55.91 mW              sign-off
   Static drop, VDD and VSS         1.442%, 1.405%        1.444%, 1.407%        sign-off
   ===============================  ====================  ====================  ==================

The spares cost less than a picosecond of slack at the register paths and
2.6 ps of output setup at SS, where the register of ``axi_rready`` shares
its leaf with one group's flops. The clock moves more: the latest arrival
and the skew grow by about 2 ps, and the worst clock slew, 46.9 ps at TT
against the 60 ps limit, is at ``spare_g41_flop0``, at the end of the
75 um branch in the northeast. The 43 leaves gain 506 um of wire and the
clock network 0.05 mW. The 172 padded spare cells keep their free sites,
and the trunks and reserved tracks are untouched.

Scan keeps release 1.2's eight chains, seven of 1,146 ``core_clk`` flops
and one of 90 ``apb_clk`` flops; the scan rule check counts 86 spare flops
tied off and unloaded, and the shift simulation passes through every
chain, also with ``apb_clk`` 2.5 ns late. The reset simulation leaves no
control output unknown. Sign-off's ``equiv`` and ``rtl`` pass with the
spare flops in the netlist, and the project's own check finds the final
netlist without the spare and tie cells equal to the patched RTL.

16 Release 1.4, Write Zeroes refusal
====================================

16.1 Change
-----------

Release 1.4 adds ``CTRL.WZ_REJECT``, which makes the unit refuse Write
Zeroes (08h) with Invalid Command Opcode, for firmware that stops
advertising the command in the ONCS field of Identify Controller. The bit
is made from release 1.3's spare cells in the metal layers alone. The cell
layers (wells, implants, active, gate, local interconnect and V0) and M6 to
M9 with the vias above M5 are release 1.3's, and only M1 to M5 and V1 to V4
change. No cell is added, removed, resized or moved, fill included, so no
hold buffer can be added either. The limits stay release 1.2's at
1.070 ns.

.. table:: What release 1.4 changes

   ======================  ==============================  ==================================
   Item                    Release 1.3                     Release 1.4
   ======================  ==============================  ==================================
   Function                release 1.1's                   ``CTRL.WZ_REJECT`` added
   RTL and testbench       release 1.1's patched copy      that copy with ``eco/wzr``'s
                                                           patches, in ``build/wzr/src``
   Design file             ``design_g933.json``            ``design_wzr.json``, 1.070 ns
   Layout                  release 1.2's with 43 spare     release 1.3's, 10 spare cells
                           groups                          joined in M1 to M5
   Sign-off configuration  ``signoff/cfu_spare.toml``      ``signoff/cfu_wzr.toml``
   Frozen start            release 1.2's final DEF         release 1.3's final DEF, upper
                                                           masks held shape for shape
   Build folder            ``build/spare``                 ``build/wzr``
   Views                   ``views/release-1.3``           ``views/release-1.4``, with the
                                                           used spares and the mask list
   ======================  ==============================  ==================================

16.2 Function
-------------

``CTRL`` bit 1 is ``WZ_REJECT``, read and write, cleared with the rest of
``CTRL`` by a core reset and written and read through the APB crossing as
``FETCH_STOP`` is. With the bit set, opcode 08h fails the first check of
section 4.1 of the interface document with 01h, so it never takes 20h, 0Bh
or 80h, and leaves as one sub-request with a tag and a context like any
failed command, in order. With the bit clear the unit behaves as release
1.3.

The status is combinational from the checked stage's registers and is
taken by split and the context at the ``context_write`` edge, which is
therefore the cycle in which the bit is sampled. A Write Zeroes that waits
in parse for a tag takes a change of the bit made while it waits, and a
command past its ``context_write`` edge keeps its status. The register
write lands several cycles before its APB transfer ends, so the testbench
accepts either status for a Write Zeroes that is in parse between the two,
and checks exact statuses outside that window.

16.3 RTL and testbench patches
------------------------------

The change is ECO ``wzr``. ``eco/wzr/rtl.patch`` adds the register to
``cfu_regs`` beside ``fetch_stop``, its read-back in the ``CTRL`` read data,
a port to ``cfu_parse`` and one term of ``opcode_bad``, ``wz_reject &
(stage_opcode == 08h)``. ``eco/wzr/tb.patch`` gives the reference model the
bit, with its sampling window, and adds the ``wz_reject`` test (reset
value, write and read back, statuses with the bit at 0, 1 and 0 again, a
flow of 600 commands with eight changes, a stalled sub-request port and a
Write Zeroes held in parse by a full tag pool). The random test runs with
the bit toggled under traffic. Both patches apply in name order to release
1.1's patched copy, which releases 1.2 and 1.3 use, and the locked
testbench and release 1.1's patches stay as they are. The sign-off
configuration allows twelve bench runs, so ``+test=wz_reject +seed=2``
takes the place of the second random seed, and the bit-clear random run is
seed 1.

The patched RTL is synthesised by the grade's script. Against that flat
netlist, sign-off's ``equiv`` left 12 macro inputs of the queue state's
parity trees undecided, as release 1.1's did. The reference netlist is
therefore composed by unit (``make wzr-reference``): ``cfu_regs``,
``cfu_parse`` and the top from the patched build by unit, and the other
units from release 1.2's build by unit, each build first checked equal to
its flat netlist.

16.4 Patch
----------

The patch is the table ``eco/wzr/patch.txt``, applied to release 1.3's
final database by ``flow/wzr_eco.tcl``. Every net that it taps is named
there and found by query before the patch is applied. The functional taps
are matched against terms of the RTL by simulating release 1.3's netlist on
random register values (``make wzr-taps``, with ``eco/wzr/terms.txt``), and
the read data and the scan hop are checked by structure in the stage.

.. table:: Nets of release 1.3 that the patch taps

   ===================  =======================================  ================================
   Net                  Carries                                  Found by
   ===================  =======================================  ================================
   ``u_regs._1547_``    ``CTRL`` write enable, write strobe and  term ``ctrl_write``
                        address 000h
   ``u_regs._1548_``    its complement                           term ``~ctrl_write``
   ``net1005``          ``command_data[1]``                      term ``command_data1``
   ``net2449``          core reset, active high                  term ``core_reset``
   ``u_regs._0531_``    address 000h                             term ``hit_ctrl``
   ``u_regs._0926_``    read data bit 1 before the capture gate  A2 and A3 of the gate driving
                                                                 ``cross_rdata[1]``
   ``net973``           ``stage_opcode[0]``                      term ``opcode0``
   ``_0334_``           ``stage_opcode[3]``                      term ``opcode3``
   ``u_stage._00526_``  scan hop ``older_q[3][13]`` to           QN and SI on one net, both flops
                        ``older_q[3][14]``                       on the register's leaf
   ``net410``           scan enable                              term ``scan_enable``
   ===================  =======================================  ================================

The register and the read-back use group g07, 15 to 20 um from the ``CTRL``
logic of ``u_regs``, and the opcode term group g39, 5 to 10 um from
parse's checks in the northeast. The register is ``spare_g07_flop0``, which
holds ``WZ_REJECT`` itself, so that its QN gives the complement, as the
synthesised register does. Its next state is ``~core_reset &
(ctrl_write ? command_data[1] : WZ_REJECT)``.

.. table:: Spare cells used

   ===================  =============================================  =======================
   Cell                 Pins and nets                                  Function
   ===================  =============================================  =======================
   ``spare_g07_flop0``  D ``wz_reject_next``, SI ``u_stage._00526_``,  ``WZ_REJECT`` register
                        SE ``net410``, QN ``wz_reject_q_n``
   ``spare_g07_inv0``   A ``wz_reject_q_n``, Y ``wz_reject``           register output
   ``spare_g07_aoi22``  A1 ``u_regs._1547_``, A2 ``net1005``,          write multiplexer
                        B1 ``u_regs._1548_``, B2 ``wz_reject``,
                        Y ``wz_reject_hold_n``
   ``spare_g07_nor0``   A ``net2449``, B ``wz_reject_hold_n``,         synchronous reset
                        Y ``wz_reject_next``
   ``spare_g07_nand0``  A ``u_regs._0531_``, B ``wz_reject``,          read-back
                        Y ``wz_reject_read_n``
   ``spare_g07_inv1``   A ``u_regs._0926_``, Y ``rdata1_n``            read-back
   ``spare_g07_nand1``  A ``rdata1_n``, B ``wz_reject_read_n``,        read-back, to A2 and A3
                        Y ``rdata1``                                   of ``u_regs._2221_``
   ``spare_g07_buf``    A ``wz_reject``, Y ``wz_reject_far``           drives the 200 um wire
                                                                       to parse
   ``spare_g39_ao21``   A1 ``wz_reject_far``, A2 ``_0334_``,           opcode term
                        B ``net973``, Y ``opcode0_checked``
   ``spare_g39_inv0``   A ``opcode0_checked``,                         its complement
                        Y ``opcode0_checked_n``
   ===================  =============================================  =======================

Synthesis decodes the opcode again in the 20h, 80h and single-sub-request
terms, so a term on ``opcode_bad``'s net alone would give 21h for a Write
Zeroes to a write-protected namespace. The term therefore goes on opcode
bit 0 where the checks read it: ``opcode0_checked = op[0] | (WZ_REJECT &
op[3])``, so that 08h is checked as 09h. The loads of ``stage_opcode[0]``
were split by tracing each one to the registers and macro pins that it
reaches. The checks' loads (``u_parse._1997_`` A2 and A3,
``u_parse._2000_`` D and ``u_parse._1944_`` A, and ``u_parse._1989_`` B on
the complement) reach only the status bits of the context word (bits 85 to
92), ``split.status``, ``split.lba`` and ``split.remaining``, and move to
the new nets. The loads that carry the opcode itself (``u_split._1669_``,
to ``split.opcode``, and ``rebuffer972``, to context bit 41) keep the
fetched value. Only 08h among the served opcodes has bit 3 set, and every
opcode that the term changes is invalid before and after, so the checks
give the RTL's status for every opcode. The split was confirmed point by
point on the patched netlist before routing: the project's equivalence
check found it equal to the patched RTL, and sign-off's ``equiv`` (every
register and macro input) and ``rtl`` passed on the final netlist.

16.5 Scan
---------

``spare_g07_flop0`` sits on ``clknet_leaf_87_core_clk``, the leaf that
release 1.3 gave group g07. It joins chain 3 between ``older_q[3][13]``
and ``older_q[3][14]``, two chain-adjacent flops on the same leaf about
2 um from it, with scan enable from ``net410``, a buffered copy of
``scan_en`` that the neighbours share. Both new hops stay on one leaf, so
they see no skew between leaves. In the flow's own timing the hop into the
register keeps 18.2 ps of FF shift hold and the hop out of it 13.6 ps,
both above the 12 ps margin, so no delay cell was needed. Chain 3 grows to
1,147 flops and, with one more QN stage, now inverts. No other chain
changes.

.. table:: Scan chains of release 1.4

   =====  ======  =======  ============  =====================================
   Chain  Length  Inverts  Clock         Change from release 1.3
   =====  ======  =======  ============  =====================================
   0-2    1,146   no       ``core_clk``  none
   3      1,147   yes      ``core_clk``  ``spare_g07_flop0`` added, polarity
                                         turned
   4-6    1,146   no       ``core_clk``  none
   7      90      no       ``apb_clk``   none
   =====  ======  =======  ============  =====================================

16.6 Wiring and goals
---------------------

Only the 23 nets that the patch changes are routed: 10 new nets, the tie
nets of g07 and g39, and 11 tapped nets, each checked by the stage to carry
no wire above M5. The stock incremental router moves neighbours and clock
trunks, so ``flow/held_route.tcl`` routes in a scratch session read from
the patched DEF, in which every other net becomes special wiring with its
shapes. Global routing is checked for overflow first, and detailed routing
on M2 to M5 must end without a violation. The routed nets alone are
spliced back into the patched DEF, and a check compares every other net's
entry byte for byte and holds the routed ones to M1 to M5 and V1 to V4.

The goals were derived before the stage first ran. Nets rerouted count the
patch's nets and the nets of release 1.3 whose wires cross the used cells'
pins (``make wzr-crossings``): none on M1 or V1 and 17 on M2.

.. table:: ECO goals of release 1.4

   ==================  =============================================  =====
   Figure              Derivation                                     Goal
   ==================  =============================================  =====
   Cells added         metal-only, fill included                      0
   Cells removed                                                      0
   Cells resized                                                      0
   Cells moved                                                        0
   Nets rerouted       23 patch nets and 17 crossing nets, 40, with   50
                       a quarter more as margin
   ==================  =============================================  =====

The frozen check holds base layers, pins, pin order, outline and clock tree
against release 1.3's final DEF, and the wires, vias and fill of M6 to M9
and V5 to V8, with no exception.

16.7 Timing of the new paths
----------------------------

The stage stops on any setup or hold miss after routing, since no buffer
can be added. ``scripts/new_paths.tcl`` lists the setup and hold slack
through every pin of the used cells at SS and FF in each mode. The lowest
figures of the functional mode are below. The long wire to parse enters
paths with over 500 ps of setup slack at SS.

.. table:: Worst slack through the used cells in the functional mode, ps

   ===========================  ========  =======  ========  =======
   Path through                 SS setup  SS hold  FF setup  FF hold
   ===========================  ========  =======  ========  =======
   ``WZ_REJECT`` to parse       +280.9    +193.4   +584.1    +89.2
   (``spare_g39_ao21``)
   Write multiplexer and reset  +594.0    +87.9    +805.8    +39.5
   (``spare_g07_flop0`` D)
   Read-back                    +432.5    +116.0   +711.9    +57.9
   (``spare_g07_nand1``)
   Scan hop into the register   +924.7    +48.4    +975.3    +18.2
   ===========================  ========  =======  ========  =======

16.8 Masks
----------

``scripts/mask_list.py`` compares the GDS of releases 1.3 and 1.4 layer by
layer with a tiled XOR and names each layer from the kit's layer properties
(``views/release-1.4/mask_list.txt``). Eight layers differ, all in the
allowed set: M2, M3, M4 and M5 and V1, V2, V3 and V4. M1 gains four shapes
that lie inside existing ones, so its mask is unchanged. Every cell layer,
M6 to M9 and V5 to V8 are equal shape for shape.

16.9 Results
------------

Run 020 is the release run: ``make signoff`` on a clean clone, which
rebuilt all five releases and signed them off. Release 1.4 gives SIGNOFF
PASS with 30 checks passed, and its rebuilt final DEF, GDS, netlist, SPEFs
and SDCs equal the committed checksums. Its figures are below, beside
release 1.3's from Run 018.

.. table:: Release 1.4 against release 1.3, Run 020 and Run 018

   ==============================  ====================  ==================  ===================
   Figure                          Release 1.3           Release 1.4         Source
   ==============================  ====================  ==================  ===================
   Setup, func, SS, TT, FF         +44.0, +150.2,        +44.3, +151.0,      sign-off
                                   +208.9 ps             +208.4 ps
   Hold, func, SS, TT, FF          +29.6, +19.0,         +29.5, +19.2,       sign-off
                                   +10.3 ps              +10.3 ps
   Setup and hold, shift, SS, FF   +5.32 ns, +10.3 ps    +5.31 ns, +10.3 ps  sign-off
   Output setup, SS, TT, FF        +165.9, +239.2,       +165.5, +238.4,     sign-off
                                   +280.4 ps             +280.9 ps
   Output hold, SS, TT, FF         +71.6, +50.5,         +71.3, +49.6,       sign-off
                                   +35.8 ps              +36.3 ps
   Mean arrival, SS, TT, FF        263.8, 197.0,         263.8, 197.0,       sign-off
                                   159.3 ps              159.3 ps
   Port registers from the mean    11.8 ps               11.8 ps             sign-off
   Insertion, latest, SS and FF    302.1, 184.8 ps       302.1, 184.8 ps     clock report
   Skew, macros included, SS, FF   30.4, 22.4 ps         30.4, 22.4 ps       clock report
   Clock slew, TT, worst           46.9 ps               46.9 ps             sign-off
   Cells added, removed, resized,  602, 0, 0, 0          0, 0, 0, 0          sign-off ``frozen``
   moved                           (goals 612, 0, 0, 0)  (goals 0, 0, 0, 0)
   Nets rerouted                   174 (goal 710)        23 (goal 50)        sign-off ``frozen``
   Masks changed                   all                   M2 to M5, V1 to V4  mask list
   Placed cells, SLVT share        44,160, 3.02%         44,160, 3.02%       Vt count
   Utilization, start and final    52.21%, 53.95%        52.21%, 53.95%      utilization
   Hold buffers                    2,462                 2,462               hold-buffer count
   Trunk wire on M6 and M7         98.22%                98.22%              rule report
   Leakage, TT and SS, cells       0.0645, 0.593 mW      0.0645, 0.593 mW    leakage script
   Power, TT, workload             55.91 mW              55.91 mW            sign-off
   Static drop, VDD and VSS        1.444%, 1.407%        1.444%, 1.407%      sign-off
   ==============================  ====================  ==================  ===================

The patch moves the register paths by less than a picosecond, since it
adds no cell and changes no clock net. The 23 rerouted nets are the
patch's own, and no neighbour moved. The clock tree, the trunks and the
reserved tracks are release 1.3's, so insertion, skew and clock slew do not
change. Sign-off's ``equiv`` against the composed reference netlist and
``rtl`` against the patched RTL pass, and the project's own check finds the
final netlist, without its idle spare and tie cells, equal to the patched
RTL. The scan shift simulation passes through all eight chains with chain
3 at 1,147 flops, and the reset simulation leaves no control output
unknown.

17 Release 1.5, the 1066 MHz grade
==================================

17.1 Change
-----------

Release 1.5 is the 1066 MHz speed grade of release 1.4's function. It pairs
with an LPDDR4X-4266 memory controller clocked at 0.469 ns, from which the
core clock is taken at 1:2, so ``core_clk`` runs at 0.937 ns (0.9377 ns
rounded down) at SS, 0.63 V and 100 C in functional mode. The RTL is
release 1.4's patched copy, release 1.0's RTL with the patches of releases
1.1 and 1.4, so the namespace write protection and ``CTRL.WZ_REJECT`` enter
the layout from the RTL and not from spare cells. The layout is new, in
release 1.0's outline with its pins, pin order, macro places, power grid
and the three manufacturability rules, so that it drops into the chip
floorplan made for releases 1.0 to 1.4. It carries spare groups by release
1.3's rules (section 15), derived from its own layout.

.. table:: What release 1.5 changes

   ======================  ==============================  ==================================
   Item                    Release 1.4                     Release 1.5
   ======================  ==============================  ==================================
   ``core_clk`` period     1,070 ps                        937 ps
   Port budgets            500, 625, 450 ps, APB 4 ns      the same in picoseconds
   Function                release 1.3's layout with a     release 1.4's patched RTL
                           metal-only patch
   Libraries               LVT, SLVT for setup repair      the same, at most 25% SLVT
   Spare cells             release 1.3's groups            44 groups from the grade's own
                                                           layout
   Macro power             4.7 mW a macro                  5.34 mW a macro, scaled with the
                                                           clock
   Bench                   release 1.4's, 1.07 ns          release 1.4's with the grade's
                                                           allowance patch, 0.937 ns
   Sign-off configuration  ``signoff/cfu_wzr.toml``        ``signoff/cfu_g1066.toml``
   Build folder            ``build/wzr``                   ``build/g1066``
   ======================  ==============================  ==================================

No RTL change was needed for the grade (section 17.7). ``apb_clk`` stays at
100 MHz, and scan shift at 100 MHz with its 4 ns budgets.

17.2 Clock and budgets
----------------------

The port budgets are release 1.0's in picoseconds, as for the 933 MHz
grade (section 14.2), because the chip's wires and the neighbours' delays
do not shrink with the unit's clock. The block's share is the period less
the external delay and the 40 ps of setup uncertainty.

.. table:: Port budgets of the grade at SS

   ==========================  ========  =========  ===========  ========================
   Interface                   Period    Outside    Inside       Release 1.4 inside
   ==========================  ========  =========  ===========  ========================
   Doorbell                    937 ps    500 ps     397 ps       530 ps
   AXI4 read                   937 ps    625 ps     272 ps       405 ps
   Sub-request, tag return,    937 ps    450 ps     447 ps       580 ps
   context
   APB                         10 ns     4,000 ps   5,960 ps     5,960 ps
   Scan ports, ``core_rst_n``  937 ps    374.8 ps   static       static
   ==========================  ========  =========  ===========  ========================

The scan ports and ``core_rst_n`` are static in functional mode and keep
40% of the period outside, 374.8 ps. The grade's functional constraints hold
``scan_mode`` and ``scan_en`` at 0, as release 1.2's do, and its shift
constraints are release 1.0's. ``core_rst_n`` must reach its synchronizer's
first stage within 937 ps, and paths between ``core_clk`` and ``apb_clk``
are held to one core period either way. The grade's constraints add no
multicycle path. Register paths keep 937 - 40 = 897 ps before OCV, so every
register path with less than 133 ps of slack at 1.070 ns fails unless the
new layout makes it faster.

The tightest port is ``axi_arready``. It is not registered at the edge: it
completes the issue handshake in the cycle it arrives, through fetch's
``take`` term, into the enables of the issue and slot clock gates and the
tracker's free list. Its 272 ps inside the block also pay the clock gate's
enable setup and the lead of the gate's clock over the mean arrival that
the budget counts from.

17.3 Rate
---------

The bench's 960-cycle round trip and its limit of 7.55 cycles per command
check the microarchitecture at any clock (section 14.3). At 0.937 ns the
host round trip of about 1.2 us is 1,281 cycles, so the grade sustains
about one command every 9.4 cycles, about 106 million commands per second,
as every earlier release does. The grade gains parse and issue headroom
and a core clock taken from the memory controller's, not host-bound rate.

.. table:: Bench figures at 0.937 ns, release 1.4's RTL with the grade's bench patch

   ==========================================  ========  ======
   Figure                                      Value     Goal
   ==========================================  ========  ======
   Cycles per command, workload                7.5385    7.55
   Idle doorbell to ARVALID                    8 cycles  12
   Gap from a burst's last beat to the next    4 cycles  none
   AR issue (``reissue_gap_cycles``)
   ==========================================  ========  ======

The rate leaves 1.47 cycles of room in each round of 128 commands. A timing
patch could therefore have added at most one cycle to the loop from a
burst's last beat to the next AR issue. None was needed, so the figures
are release 1.4's.

17.4 Reset length
-----------------

Section 8.2 derives the minimum ``core_rst_n`` as the core synchronizer's 3
cycles and 3 ``apb_clk`` cycles (30 ns) for the APB side to see the core in
reset. At 0.937 ns 30 ns is 33 core cycles, and 32 cycles last 29.98 ns, so
that derivation does not hold at the grade's clock. The APB side does not
see the reset pulse, however. It sees ``core_ready``:

- The core reset passes the two-flop synchronizer ``u_core_rst_sync``, and
  ``core_ready`` (``cfu_regs``) clears at the third core edge after the
  port falls.
- ``core_ready`` rises one cycle after both scrubs end, the queue state's
  and the namespace table's, each of 256 rows after the reset is released.
  A reset whose port is taken low at N edges therefore keeps ``core_ready``
  low for N + 256 core cycles.
- The APB side takes ``core_ready`` through its own two-flop synchronizer
  ``u_ready_sync``, which has no reset, and fails every access in progress
  or starting with PSLVERR while the synchronized level is low. It acts on
  that level alone and keeps no record of the reset.

A reset that the core synchronizer takes at one edge thus holds the APB
side off for at least 257 core cycles (241 ns, 24 APB cycles), far longer
than its synchronizer needs. The RTL bears out any length that the core
synchronizer samples, and the 32 cycles of the specification stand at
0.937 ns on this ground. At 32 cycles ``core_ready`` stays low for 288 core
cycles (270 ns). The bench's ``reset_core`` and ``reset_both`` runs drive
every core reset for exactly 32 cycles at the run's period. A probe in a
scratch copy of the bench counted 32 sampled low edges in each of the 20
and 19 pulses of the two runs, 288 core cycles of ``core_ready`` low and 27
APB cycles of the synchronized level low (Run 021).

17.5 Testbench patch
--------------------

The bench counts its run allowances in core cycles while its APB traffic
runs at a fixed 10 ns, so an APB access costs a third more core cycles at
0.937 ns than at 1.25 ns. On release 1.4's RTL at 0.937 ns, 13 of the
random test's seeds 1 to 80 ended on its 40,000-cycle watchdog, and
``reset_core`` used 52,802 of its 60,000 cycles. The grade's bench patch
(``eco/g1066/tb.patch``) sets each allowance as the time that it gives at
the bench's 1.25 ns base, the base count times 1.25 / period rounded up, so
that 40,000 cycles become 50 us (53,362 cycles at 0.937 ns). It converts
every watchdog, the drain limits, the wait for a read and the staging and
error loops' bounds, and leaves alone the counts in APB cycles, the design
figures that the bench checks, the reset lengths and all stimulus. It also
makes the banner print the period that the run uses. It changes nothing
else: the 12 listed runs and the 67 seeds that passed before give the same
summary lines with it. It is the grade's only bench change and is locked at
release.

With the patch all 80 seeds pass at 0.937 ns, the longest (seed 55) in
48,111 of its 53,362 cycles, and every listed run stays within its
allowance, ``reset_core`` at 66%. At 1.070 ns seeds 15 and 67 of release
1.4's unpatched bench also end on the watchdog; with only the watchdog
raised in a scratch copy they complete with every check passing, in 44,419
and 44,326 cycles, so the allowance ends them and not the design (Run 021).

17.6 Build
----------

The grade's make include builds release 1.4's patched copy, with the
patches of ``eco/g1066`` on top, from synthesis to GDS in ``build/g1066``
with the release stages, LVT as the base and SLVT for setup repair, both
LEFs and the grade's constraint files at 937 ps. Release 1.0's pins and
pin order are copied from its floorplan. The grade's own settings are in a
file of their own:

- Synthesis runs at high effort. At the default effort synthesis estimated
  the clock out of reach by 154 ps on the state loop's write data and built
  for what was in reach, which left ``axi_arready`` five gates deep in
  front of fetch's clock gates.
- Fetch is kept in the slot between SG1 and NS below the north band's top,
  as in release 1.2.
- Before the clock tree, fetch's issue gate and its two slot gates each get
  one copy for every group of at most 24 of their registers, split along
  the wider side of the group's box. Each of the three gates drove over 100
  registers, so the tree clocked it 102 ps ahead of the mean arrival, where
  its enable, late from ``axi_arready``, had the least time. The copies
  drive their registers directly and sit at the tree's last level.
- The DC clock gates are barred from the tree builder's sizing. Their
  enable setup is 75 to 85 ps at SS against about 45 ps for the plain
  gates of the same drive, and the tree builder had sized fetch's gates to
  the largest of them.
- M6 carries no derate in global routing, and the ECO and final stages
  read the constraints again on the extracted wires, as in release 1.2.

The spare groups are planned on the grade's finished layout and placed by
release 1.3's ECO step (section 15) as a stage of the grade's flow, with
release 1.3's tile, area and hot-spot rules. The final layout is the spare
stage's.

17.7 Gap and closure
--------------------

Release 1.4's routed layout, timed at 0.937 ns under the grade's
constraints, fails 294 endpoints at SS setup with a worst slack of
-88.4 ps and a total of -7,890 ps on the flow's extraction; hold and shift
meet at both corners (Run 021). The table gives the head of the gap by
unit and class of path.

.. table:: Failing endpoints of release 1.4 at 0.937 ns, func, SS setup, Run 021

   ========  =======  =======  ==========  =========
   Unit      Class    Failing  Worst (ps)  Depth max
   ========  =======  =======  ==========  =========
   u_fetch   in2reg   43       -88.4       11
   u_arb     reg2reg  70       -72.2       26
   u_qstate  reg2reg  89       -60.4       30
   u_ctx     reg2reg  7        -57.9       30
   u_stage   reg2reg  75       -28.7       26
   u_split   reg2reg  3        -20.7       25
   u_parse   reg2reg  6        -19.8       24
   u_intake  reg2reg  1        -0.6        25
   ========  =======  =======  ==========  =========

All port paths that fail start at ``axi_arready``. No output and no bounded
path fails. The two further inputs that the plan named stay positive. The
table below gives each watched port's worst path, with the time from the
port to the endpoint and the time that the check leaves for it.

.. table:: Watched ports of release 1.4 at 0.937 ns, Run 021

   =================  ========  ==================================  =========  ============  ==========
   Port               Check     Endpoint                            Path (ps)  Allowed (ps)  Slack (ps)
   =================  ========  ==================================  =========  ============  ==========
   ``axi_arready``    SS setup  fetch's issue clock gate, ENA       177.7      89.1          -88.4
   ``ctx_req_valid``  SS setup  ``u_ctx.u_cx1.u_macro/addr_in[0]``  316.7      349.7         +33.4
   ``sr_ready``       SS setup  ``u_split.done[14]``                338.7      388.7         +50.1
   ``axi_arready``    FF hold   ``u_fetch.arvalid_q``               64.0       30.4          +33.5
   ``ctx_req_valid``  FF hold   ``u_ctx.u_cx1.u_macro/ce_in``       93.9       78.3          +15.6
   ``sr_ready``       FF hold   ``u_split.split_busy``              58.3       43.1          +15.2
   =================  ========  ==================================  =========  ============  ==========

The gap decided the order of work. The register paths are state loop,
arbiter and context paths of 17 to 30 cells with at most 72 ps to find,
which SLVT repair reaches. The ``axi_arready`` path has six to eight cells,
and its 89 ps of room are short because of the clock gate, which SLVT
repair does not change. It needed placement and clock work first, and an
RTL change only if those failed.

The attempts are below. Each was judged after the tree, and the chosen one
carried through routing; Run 021 gives the reports.

.. table:: Closure attempts, func SS setup, flow's figures, Run 021

   ==========================================  ==========  ==========  ============================
   Attempt                                     After tree  Routed      Result
   ==========================================  ==========  ==========  ============================
   1. Release 1.2's settings at 937 ps         -69.7 ps    -54.8 ps    44 ends fail: fetch's gate
                                                                       enables and free list from
                                                                       ``axi_arready``, 13 state
                                                                       loop write-data bits
   The tree builder's own gate copies          -70.5 ps    not routed  no copy of fetch's gates
   DC gates barred                             -60.1 ps    not routed  each gate still drives over
                                                                       100 registers from high in
                                                                       the tree
   Fetch's gates split, DC gates barred        -48.2 ps    not routed  gates 76 ps early, enable
                                                                       setup 51 ps, ``take`` term
                                                                       five gates deep
   2. As above, synthesis at high effort       +3.5 ps     +24.1 ps    met, chosen
   As 2, synthesis for speed                   -13.2 ps    not routed  worse than 2
   ==========================================  ==========  ==========  ============================

Attempt 1 showed the cause: the issue gate's clock arrived at 170.5 ps
against the 272.8 ps mean from which the AXI4 budget counts, and its
ICGx8DC enable setup took 82.6 ps, so the 138 ps from the port to the gate
missed by 53.9 ps. Splitting the gates moved their clock to the tree's
last level, barring the DC gates halved the setup, and synthesis at high
effort shortened the ``take`` term. The routed layout met with +24.1 ps, and
the spare stage left +23.6 ps. No RTL change was needed, and the AR
handshake at the port is release 1.4's.

17.8 Results
------------

Run 022 is the release run: ``make signoff`` on a clean clone, which
rebuilt all six releases and signed them off. Release 1.5's figures are
below, beside release 1.4's from Run 020; slack is the sign-off's, and the
other rows name the own script that gave them.

.. table:: Release 1.5 against release 1.4, Run 022 and Run 020

   ==============================  ====================  ====================  ===================
   Figure                          Release 1.4           Release 1.5           Source
   ==============================  ====================  ====================  ===================
   ``core_clk`` period             1,070 ps              937 ps                constraints
   Setup, func, SS, TT, FF         +44.3, +151.0,        +24.4, +91.5,         sign-off
                                   +208.4 ps             +127.3 ps
   Hold, func, SS, TT, FF          +29.5, +19.2,         +28.0, +18.4,         sign-off
                                   +10.3 ps              +8.3 ps
   Setup and hold, shift, SS, FF   +5.31 ns, +10.3 ps    +5.23 ns, +8.3 ps     sign-off
   Output setup, SS, TT, FF        +165.5, +238.4,       +78.7, +132.3,        sign-off
                                   +280.9 ps             +163.0 ps
   Output hold, SS, TT, FF         +71.3, +49.6,         +76.5, +51.5,         sign-off
                                   +36.3 ps              +36.5 ps
   ``axi_arready``, SS setup       +44.3 ps              +24.4 ps              sign-off
   ``ctx_req_valid``, SS setup     .                     +49.2 ps              gap script
   ``sr_ready``, SS setup          .                     +118.5 ps             gap script
   Mean arrival, SS, TT, FF        263.8, 197.0,         265.8, 200.9,         sign-off
                                   159.3 ps              164.5 ps
   Port registers from the mean    11.8 ps               18.1 ps               sign-off
   Insertion, latest, SS and FF    302.1, 184.8 ps       308.7, 189.6 ps       clock report
   Skew, macros included, SS, FF   30.4, 22.4 ps         33.6, 24.8 ps         clock report
   Clock slew, TT, worst           46.9 ps               38.9 ps               sign-off
   Synthesized cells               38,730                38,378                synthesis log
   Placed cells, SLVT share        44,160, 3.02%         44,608, 22.48%        Vt count
                                                         (10,027 cells)
   Utilization, start and final    52.21%, 53.95%        52.23%, 53.91%        utilization
   Hold buffers                    2,462                 2,702                 hold-buffer count
   Trunk wire on M6 and M7         98.22%                98.24%                rule report
   Spare groups, cells, ties       43, 559, 43           44, 572, 44           spare map
   Leakage, TT and SS, cells       0.0645, 0.593 mW      0.145, 1.050 mW       leakage script
   Power, TT, workload             55.91 mW              63.46 mW              sign-off
   Static drop, VDD and VSS        1.444%, 1.407%        1.633%, 1.590%        sign-off
   Cycles per command, idle issue  7.5397, 8             7.5385, 8             bench
   ==============================  ====================  ====================  ===================

The worst setup path at SS, +24.4 ps, runs from ``axi_arready`` to the
enable of one of the issue gate's copies, within the 272 ps that the AXI4
budget leaves. The register paths of the gap all meet. The two watched
inputs keep their room: ``ctx_req_valid`` now ends at the enable of the
second context macro's clock gate, and ``sr_ready`` at split's LBA
register. Both figures are the flow's extraction, from
``make g1066-ports``; sign-off reports the worst path only.

SLVT rose from 3% to 22.5% of the cells, within the 25% allowed, and with
it the leakage of the standard cells, 2.2 times release 1.4's at TT and 1.8
times at SS; with the macros' typical view it is 1.30 mW at TT and 2.21 mW
at SS. No power recovery was run on the layout. Power rises with the clock:
the macros' assumed 5.34 mW each give 52.9 mW of the 63.5 mW. Hold at FF is
8.3 ps at an input port register, and 240 more hold buffers than release
1.4 were needed at the shorter period.

Scan keeps eight chains, cut from the grade's own tree: six of 1,147
``core_clk`` flops, one of 1,141 and one of 90 ``apb_clk`` flops. The
``core_clk`` chains each pass an odd number of scan flops, and invert. The
shift simulation passes through every chain, also with ``apb_clk`` 2.5 ns
late, and the four-state reset simulation leaves no control output unknown,
on the grade's RTL and on the final netlist. Sign-off's ``equiv`` and
``rtl`` pass on the final netlist as laid out. The project's own check finds
it equal to the grade's RTL with scan held off, the idle spare and tie cells
left out, and each clock gate copy merged into its gate once its clock,
enable and test enable trace through buffers to the gate's own; without
the merge its solver left the copies unpaired and gave no answer.

18 Release 1.6, leakage recovery of the 1066 MHz grade
======================================================

18.1 Change
-----------

Release 1.5 closed at 0.937 ns with 10,027 of its 44,608 cells at SLVT
(22.5%). Setup repair swapped a cell to SLVT wherever a path failed during
the flow and never took a swap back once later stages had made room, so
the standard cells leak 0.145 mW at TT and 1.050 mW at SS, 2.2 and 1.8
times release 1.4's (section 17.8). Release 1.6 recovers that leakage on
release 1.5's routed layout by moving cells between the RVT, LVT and SLVT
versions of the same cell. In the ASAP7 library the three versions of a
cell have the same outline, pins and drawn shapes apart from the Vt marker
layer (SLVT on 97/0, LVT on 98/0, none for RVT), so the change reaches the
Vt implant masks and nothing else. RVT is the kit's third flavour. It
needs no mask of its own, and section 9.6 limits only the SLVT share.

Function, RTL, testbench, goals and the grade's locked limits are release
1.5's, and no patch is added. Every cell stays in its place, and every
wire, via, pin and the clock tree are kept. The change is an ECO on release
1.5's final database in ``build/leakage``, which starts only once release
1.5's rebuilt final DEF and GDS match their released checksums, so release
1.5 stays buildable as it was released.

.. table:: What release 1.6 changes

   ======================  ==============================  ==================================
   Item                    Release 1.5                     Release 1.6
   ======================  ==============================  ==================================
   Layout                  new layout at 937 ps with 44    release 1.5's, every cell in its
                           spare groups                    place and every wire kept
   Libraries               LVT, SLVT for setup repair      RVT, LVT and SLVT
   Masks                   all, new layout                 SLVT and LVT implant only
   Leakage target          none                            0.70 mW at SS, 0.097 mW at TT,
                                                           standard cells
   Sign-off configuration  ``signoff/cfu_g1066.toml``      ``signoff/cfu_leakage.toml``
   Build folder            ``build/g1066``                 ``build/leakage``
   Views                   ``views/release-1.5``           ``views/release-1.6``
   ======================  ==============================  ==================================

The targets are a third below release 1.5's leakage, and the leakage
script fails when either is exceeded.

18.2 Kept cells
---------------

The cells below keep their masters. The master compare writes the kept
list from release 1.5's final DEF, the stage reads it, and the same compare
fails on the final layout if any kept cell has changed.

.. table:: Cells that keep their masters, Run 023

   ===================  ======  =================================================
   Class                Cells   Reason
   ===================  ======  =================================================
   Clock network        661     The tree's latency, skew and macro leads were
                                balanced with these masters. The 578 buffers and
                                inverters and 83 clock gates include the root
                                buffers and the copies of fetch's gates.
   Synchronizers        16      A slower flop resolves metastability more
                                slowly, and no guard or sign-off check judges
                                that. The 12 flops of the four crossing and two
                                reset synchronizers and the reset synchronizers'
                                four bypass cells are kept.
   Spare cells          572     Release 1.5's spare map, which lists masters,
                                stays valid.
   Spare ties           44      As the spare cells.
   Taps and end caps    4,844   They leak nothing.
   Total                6,137
   ===================  ======  =================================================

The synchronizer stages run flop to flop with about 780 ps of slack at SS
on ``core_clk`` and about 9.8 ns on ``apb_clk``, so a swap in order of
slack would take them first. A clock gate at RVT delays every register
behind it. In a trial run whose kept list had lost the clock gates with
escaped names, one of u_stage's ICGx5 entry gates went to RVT, added 5.9 ps
to its registers' clock and left 7.25 ps of FF hold at an SI pin (Run 023).
The list is read as plain text since.

18.3 Swap rule and order
------------------------

A swap replaces a cell's master by the same cell in another flavour, for
example ``NAND2x1_ASAP7_75t_SL`` by ``NAND2x1_ASAP7_75t_L``. The stage
(``make leakage-gds``) swaps in three passes on the routed database, each a
scripted, repeatable step, and sets the fillers last.

.. table:: Passes

   ========  ======  ================================================  ==========
   Pass      Corner  Candidates                                        Swap
   ========  ======  ================================================  ==========
   0 ports   FF      the cells of each input port's FF hold path       LVT or
                     under 13 ps, from the port on, kept cells and     SLVT to
                     the capturing register aside, clock and reset     RVT
                     ports aside
   1 SLVT    SS      every SLVT cell outside the kept list             SLVT to LVT
   2 RVT     SS      every LVT cell outside the kept list, those       LVT to RVT
                     that pass 1 returned included
   ========  ======  ================================================  ==========

Pass 0 takes the path's cells to RVT one at a time until its hold reaches
13 ps. It runs first because the port budgets count from the registers'
mean clock arrival, named by a reference pin, which moves by a few tenths
of a picosecond as swaps change the load on the registers' clock pins. In
a first run without pass 0, sign-off read 8.1 ps of FF hold at
``db_qid[7]`` after pass 1, 0.15 ps under release 1.5's 8.26 ps, with no
cell on that path changed. The reference had moved from
``u_fetch.slot_used_q[1]`` to a u_qstate register 0.1 ps earlier. Pass 2
takes the port paths' cells to RVT as well, so the final layout is the
same either way.

Passes 1 and 2 take their candidates in order of the worst setup slack
through the cell, most slack first. Each swap is timed at once and taken
back if any endpoint falls under the setup guard. After the pass, a net
with a slew, capacitance or fanout violation has its swapped driver, or
else its swapped loads, taken back, and the swapped cells of the worst
hold path are taken back while that path stays under its hold guard. Pass
2 does not try a cell whose worst path is already within 0.5 ps of the
setup guard.

FILLER and FILLERxp5 exist in all three flavours with the same outline.
After the passes a run of abutting fillers takes its neighbours' flavour
where the two agree, keeps its own where one neighbour has it, and
otherwise takes the left neighbour's. No filler run is then left with an
implant that neither of its neighbours has.

18.4 Guards
-----------

The guards below hold after every pass, at every endpoint and in both
modes. A swap that breaks one is taken back, and neither the period nor
a guard is relaxed.

.. table:: Guards of the swap

   ===========================  ==============================================  ========
   Guard                        Value                                           Corners
   ===========================  ==============================================  ========
   Setup, func                  +15 ps, or the end's release 1.5 slack where    SS
                                lower (none is, release 1.5's worst being
                                +24.4 ps)
   Hold, func                   +10 ps, or the end's release 1.5 hold where     SS, FF
                                lower
   Input port registers' hold   +12 ps where the path has a cell to swap        FF
                                (release 1.5: +8.3 ps at ``db_qid[7]``)
   Shift, setup and hold        met                                             SS, FF
   Slew, capacitance, fanout    within the limits                               SS
   ===========================  ==============================================  ========

The guards are judged on sign-off's own extraction of release 1.5 at SS, TT
and FF, made by ``signoff run signoff/cfu_g1066.toml --only parasitics``.
On release 1.5 the flow's extraction read FF hold 2.4 ps better than
sign-off (+10.7 against +8.3 ps), enough to leave a port register under its
guard at sign-off. The one extraction serves every pass because no wire
changes. Sign-off's extraction of a swapped layout differs from release
1.5's only in the driver cell names, with every value equal. Sign-off's
slack check confirms each pass on its own DEF (CFU design review,
section 9, L4).

The stage's timer and sign-off read the same parasitics and still differ
by up to about a picosecond on a path, in either direction. On release 1.5
the stage read the worst setup path at +23.5 ps against sign-off's
+24.4 ps and the FF hold at ``db_qid[7]`` at +8.99 ps against +8.26 ps,
and both read +28.0 ps of hold at SS. On the final layout the stage read
+16.00 ps of setup and sign-off +15.90 ps. The passes therefore keep 1 ps
in hand, with a setup guard of 16 ps and a port hold aim of 13 ps, so that
sign-off's figures stay on the right side of 15 and 12 ps.

After each pass the stage checks every guard in both modes at SS and FF,
each in a session of its own, and compares each end's hold with release
1.5's where that was under 20 ps. A check that fails stops the stage.

Port budgets count from the register whose clock arrives nearest the mean
arrival, chosen when the constraints are read. A swap can move the mean by
a hundredth of a picosecond and the choice to a register whose clock path,
and so whose reconvergence credit against the port's own registers, differs
by several picoseconds. The stage's start therefore writes the register
that its functional constraints chose at SS and at FF, and every pass and
check of the stage counts the budgets from the same register. Sign-off
makes its own choice on the final layout.

18.5 Count and estimate before the stage
----------------------------------------

Before the stage, ``make leakage-count`` timed release 1.5's final database
on sign-off's SS parasitics and summed each cell's leakage at SS. The sum,
1,049.8 uW, agrees with the power report's 1.050 mW (Run 023).

.. table:: Leakage of release 1.5's standard cells at SS, Run 023

   ================================  ========  =======  =========
   Kind                              Flavour   Cells    Leakage
   ================================  ========  =======  =========
   Logic                             SLVT      9,662    523.8 uW
   Logic                             LVT       25,552   200.0 uW
   Registers (scan flops)            SLVT      365      89.4 uW
   Registers (scan flops)            LVT       7,736    205.0 uW
   Clock network                     LVT       661      25.5 uW
   Spare cells                       LVT       572      5.9 uW
   Spare ties                        LVT       44       0.0 uW
   Synchronizers and reset bypass    LVT       16       0.3 uW
   Taps and end caps                 LVT       4,844    0.0 uW
   ================================  ========  =======  =========

The candidates are the 43,315 cells outside the kept list, 10,027 SLVT and
33,288 LVT, fillers aside. By unit the leakage at SS is spread as below.
Top-level cells are those outside the units.

.. table:: Leakage of release 1.5 at SS by unit, uW, Run 023

   ================  =======  =======
   Unit              SLVT     LVT
   ================  =======  =======
   u_qstate          382.36   68.90
   Top-level cells   88.61    73.32
   u_stage           68.59    170.77
   u_arb             28.90    15.68
   u_regs            16.45    20.36
   u_ctx             12.83    23.66
   u_split           4.43     10.64
   u_fetch           3.75     15.91
   u_apb             2.48     2.87
   u_intake          2.46     8.31
   u_parse           2.37     26.06
   ================  =======  =======

The kit's Liberty at SS (default state) gives the cost of each flavour for
two common cells as below.

.. table:: Kit figures at SS

   ============================  ========  ========  ========
   Figure                        RVT       LVT       SLVT
   ============================  ========  ========  ========
   INVx2 leakage                 1.4 nW    9.7 nW    61.4 nW
   SDFHx1 leakage                3.7 nW    25.3 nW   161.6 nW
   INVx2 delay at a middle load  28.7 ps   23.2 ps   19.6 ps
   ============================  ========  ========  ========

SLVT to LVT thus costs about 18% of a cell's delay and LVT to RVT about
24%. From the kit's TT to SS ratios the plan estimated that the SLVT cells
leak about 0.58 mW at SS and the 8,113 chained flops about 0.21 mW. The
count gives 613 uW for the SLVT cells and 294 uW for the 8,101 registers
outside the kept list, 89 uW of it in the 365 SLVT flops that the estimate
left out. The LVT logic leaks 200 uW. The scan flop SDFHx1 going from LVT
to RVT costs the paths that it launches 28.9 ps and the path that it
captures 8.2 ps (medians over 7,421 flops at SS), against the 30 and 10 ps
read from the kit's tables.

Each swap was also made alone on release 1.5 against a 16 ps setup guard
and taken back. All 10,027 SLVT cells pass as LVT, for an estimated 517 uW
at SS, and 33,284 of the 33,288 LVT candidates pass as RVT, for about
345 uW. The estimates scale each cell's own leakage by the ratio of the two
flavours' Liberty leakage, averaged over the cell's states. Returning every
SLVT cell would therefore save about 0.52 mW, which alone meets the SS
target if the guards allow most of them, and RVT adds about 0.3 mW more.

18.6 Results
------------

Run 023 ran the stage on four threads in 3 minutes 36 seconds for the
passes, their checks, the fillers and the GDS, and signed off the final
layout. The passes gave the figures below, read by the stage's timer on
sign-off's parasitics.

.. table:: Passes of the stage, Run 023

   ===========  ===============  ==================  =========  =========  ==========
   Pass         Cells swapped    Taken back          SS setup   FF hold    SS leakage
   ===========  ===============  ==================  =========  =========  ==========
   Release 1.5  .                .                   +23.48 ps  +8.99 ps   1.0495 mW
   0 ports      33 to RVT on 27  none                +23.48 ps  +10.18 ps  1.0495 mW
                ports
   1 SLVT       8,694 to LVT     1,331 for setup,    +16.04 ps  +10.18 ps  0.6107 mW
                                 1 for slew
   2 RVT        34,374 to RVT    7,124 for setup,    +16.00 ps  +11.10 ps  0.2668 mW
                                 452 not tried
   ===========  ===============  ==================  =========  =========  ==========

No swap was taken back for hold. The ports of pass 0 are ``db_qid``,
``db_value`` and ``db_valid``, eight bits of ``axi_rdata`` between 215 and
253, ``axi_rid[2]``, ``tr_tag[3]``, ``tr_tag[5]`` and ``tr_valid``, and
none is left under 13 ps (``db_qid[7]`` +15.87 ps). Pass 2 took 7,450
registers to RVT, 3,850 of them in u_stage, and 27,174 logic cells. The
checks after every pass passed in both modes at SS and FF. In shift mode
the setup at SS went from +5,233.9 ps after pass 0 to +5,088.1 ps after
pass 2, and at FF from +5,560.3 ps to +5,522.5 ps.

Against release 1.5's final DEF the master compare finds the changes
below, first by kind and then by flavour with the fillers included. No
cell was added, removed or moved, and none of the 6,137 kept cells
changed.

.. table:: Changes of master against release 1.5, Run 023

   ==============  ==========
   Change          Count
   ==============  ==========
   Registers       7,707
   Logic cells     32,176
   Fillers         191,443
   LVT to RVT      184,566
   SLVT to LVT     27,663
   SLVT to RVT     19,097
   Total           231,326
   ==============  ==========

The 191,443 fillers stand in 29,243 of the layout's 41,439 filler runs
(501,010 fillers). The master compare finds no run of a flavour that
neither neighbour has, before or after the stage. The leakage script gives
the leakage by flavour below, beside release 1.5's count of section 18.5.

.. table:: Leakage of the standard cells by flavour, Run 023

   ========  ===============  ===============  ===============  ===============
   Flavour   Release 1.5      Release 1.5 SS   Release 1.6      Release 1.6
             cells                             cells            TT, SS
   ========  ===============  ===============  ===============  ===============
   RVT       0                0                34,407 (77.1%)   4.3, 59.1 uW
   LVT       34,581           436.6 uW         8,869 (19.9%)    11.7, 115.5 uW
   SLVT      10,027 (22.5%)   613.2 uW         1,332 (3.0%)     15.0, 92.6 uW
   Total     44,608           1,049.8 uW       44,608           31.0, 267.2 uW
   ========  ===============  ===============  ===============  ===============

The leakage script then reads the totals against the targets as below.

.. table:: Leakage of the standard cells against the targets, Run 023

   =====================================  ============  ============  ============
   Figure                                 Release 1.5   Release 1.6   Target
   =====================================  ============  ============  ============
   Standard cells, TT                     0.1445 mW     0.0310 mW     0.097 mW
   Standard cells, SS                     1.0500 mW     0.2672 mW     0.70 mW
   With the macros' typical view, TT, SS  1.30, 2.21    1.19, 1.43    none
                                          mW            mW
   =====================================  ============  ============  ============

The other figures of release 1.6 are below, beside release 1.5's from Run
022. Slack is the sign-off's, from the full sign-off of the final layout
on the working build, and the other rows name the own script that gave
them.

.. table:: Release 1.6 against release 1.5, Run 023 and Run 022

   ==============================  ====================  ====================  ===================
   Figure                          Release 1.5           Release 1.6           Source
   ==============================  ====================  ====================  ===================
   Setup, func, SS, TT, FF         +24.4, +91.5,         +15.9, +89.2,         sign-off
                                   +127.3 ps             +126.9 ps
   Hold, func, SS, TT, FF          +28.0, +18.4,         +29.9, +20.4,         sign-off
                                   +8.3 ps               +11.1 ps
   Setup, shift, SS                +5.23 ns              +5.09 ns              sign-off
   Input port registers, FF hold   +8.3 ps               +18.8 ps              sign-off's end
                                   (``db_qid[7]``)       (``tr_tag[3]``)       table
   Output setup, SS, TT, FF        +78.7, +132.3,        +44.5, +113.3,        sign-off
                                   +163.0 ps             +151.7 ps
   Output hold, SS, TT, FF         +76.5, +51.5,         +89.7, +59.1,         sign-off
                                   +36.5 ps              +41.3 ps
   Mean arrival, SS                265.8 ps              265.5 ps              sign-off
   Skew, SS                        33.6 ps               33.8 ps               sign-off
   Port registers from the mean    18.1 ps               18.4 ps               sign-off
   Clock slew, TT, worst           38.9 ps               38.5 ps               sign-off
   Insertion, latest, SS and FF    308.7, 189.6 ps       308.4, 189.4 ps       clock report
   Skew, macros included, SS, FF   33.6, 24.8 ps         33.5, 24.8 ps         clock report
   Cells, SLVT share               44,608, 22.48%        44,608, 2.99%         Vt count
   Utilization, final              53.91%                53.91%                utilization
   Hold buffers                    2,702                 2,702                 hold-buffer count
   Vt regions, under 3 sites       10,390, 311           16,819, 419           master compare
   Power, TT, workload             63.46 mW              62.96 mW              sign-off
   Static drop, VDD                1.63%                 1.63%                 sign-off
   Cycles per command, idle issue  7.5385, 8             7.5385, 8             bench
   ==============================  ====================  ====================  ===================

.. figure:: images/cfu_leakage_layout.png
   :width: 100%

   Release 1.6's layout with its 1,332 SLVT cells marked and its 34,407
   RVT cells drawn pale over their unit's colour (``make leakage-picture``).

The worst setup path at SS, +15.9 ps at sign-off, ends at
``u_fetch.read_pointer_q``. The stage's timer read the final layout's
worst setup at +16.00 ps, its guard. Hold rose at every corner, because the
higher-Vt cells are slower. The input port registers keep at least
+18.8 ps of FF hold, at ``tr_tag[3]`` into ``u_ctx.next_tag[3]``, and
``db_qid[7]`` now keeps +19.2 ps. The worst FF hold, +11.1 ps, is at
``u_qstate.burst[60]/SI``. The outputs' setup fell, because cells on
output paths went to RVT within the room above the 15 ps guard. Power at
TT on the workload fell by 0.5 mW only, since the macros, at 52.94 mW, and
switching dominate it.

The swapped registers change the load on their clock pins slightly, and
every clock figure moved by 0.3 ps or less. The clock report passes, with
every macro's clock within its window. The hold buffers are release 1.5's
by class, and the spare map and the scan chain table equal release 1.5's.
The shift simulation passes through all eight chains, also with
``apb_clk`` 2.5 ns late, the scan rules pass, and the four-state reset
simulation leaves no control output unknown. The project's
equivalence check, with the clock gate copies merged, finds the final
netlist equal to the grade's RTL. Sign-off's ``equiv``, ``rtl``, ``lvs``,
``drc`` and ``gatesim`` (24 of 24) pass, and its bench gives release 1.5's
figures.

18.7 Masks
----------

``scripts/mask_list.py`` compares release 1.5's GDS with release 1.6's
layer by layer. It judges a layer by the merged polygons of the two files'
XOR and reports texts found in one file only apart, as label-only, which
is allowed only where that layer's polygons are unchanged. Only the SLVT
and LVT drawing layers may change. The layers that differ are below.

.. table:: Layers that differ from release 1.5, Run 023

   ==============  ===========  ===========  ==============  =======
   Layer           Release 1.5  Release 1.6  XOR polygons    Texts
                   shapes       shapes
   ==============  ===========  ===========  ==============  =======
   SLVT, 97/0      55,574       8,813        1,600           0
   LVT, 98/0       494,892      337,988      433             0
   M1 pin, 19/251  1,269,261    1,265,751    0               3,510
   ==============  ===========  ===========  ==============  =======

Every other layer, metal, via, base and cell layers alike, is equal polygon
for polygon. The masks to order are SLVT and LVT, and the list passes in
83 s (``views/release-1.6/mask_list.txt``). The M1 pin texts come from
eighteen cells of the kit (AOI21xp5, BUFx10 and NAND2xp67 among them),
whose LVT and SLVT layouts carry duplicate M1 pin labels that the RVT
layout lacks. A text is no mask shape, so M1 is neither ordered nor added
to the allowed set.

18.8 Views
----------

The views of release 1.6 are written from its final layout by ``make
leakage-views`` and kept in ``views/release-1.6``, with the mask list and
the checksums of the final DEF, GDS, netlist, SPEFs and SDCs, which ``make
leakage-check-release`` compares with a rebuild. The abstract equals
release 1.5's byte for byte (``make leakage-abstract``), since no pin,
obstruction or outline changed. The views read the RVT libraries at every
corner, and the Liberty models at SS and FF hold the RVT cells' timing
inside them.

The SPEFs of release 1.6 are sign-off's extraction of the final layout
(``signoff run signoff/cfu_leakage.toml --only parasitics``), and the
timing models are written from it. The flow's own extraction, which gives
the views of the other releases, gives data nets 3 to 5% more capacitance
than sign-off's. On release 1.6 it read -7.2 ps of setup at
``u_stage.hold_cqid_q[7]``, the end of a 14-stage path, where sign-off
reads +16.9 ps. Release 1.5's paths stood further from the limit, so there
the difference did not show (+23.7 ps in the views against +24.4 ps at
sign-off). With sign-off's extraction the hand-off SDC check reads a worst
setup of +15.8 ps and a worst hold of +11.1 ps in its two-corner session,
and the timing models agree with flat timing within 1 ps on the ports
that CFU block integration, section 9.3, lists.

18.9 Not covered
----------------

The items below are not covered by the stage or by its sign-off.

- The kit gives SS only at 100 C. At 0.63 V a higher-Vt cell can be slower
  cold than hot, and a slow cold corner cannot be timed, so no figure here
  claims that the guards cover it.
- Paths into and out of the macros rest on the typical-only SRAM view with
  its 10% derate, so their slack is an estimate, as in every release.
- The kit's DRC deck forbids only overlapping Vt layers and has no implant
  width or spacing rule. Vt regions narrower than 3 sites (0.162 um) rose
  from 311 of 10,390 in release 1.5 to 419 of 16,819. Among them are taps
  and end caps, which keep LVT inside runs of RVT cells. They pass here,
  and a production deck would judge them.

19 Release 1.7, release 1.6's function mended
=============================================

19.1 Change
-----------

Release 1.7 is release 1.6's function with three rules of this
specification met again by the RTL: one burst every two cycles over banks
(sections 1.2 and 2.3), a bound on the wait of a staged command that is
free to go, whatever its tracker entry (section 4.2), and an APB answer
that holds still through a core reset (section 8.3). No feature is added,
and ports, registers, period, port budgets, outline, pins, pin order and
the grade's locked limits and leakage targets are release 1.6's.

The RTL is release 1.4's patched copy, as for releases 1.5 and 1.6, with
the patches of ``eco/r17`` on top: ``rtl.patch`` changes fetch, queue
state, staging and the register file, and ``check.patch`` adds the
assertion ``answer_held`` to the APB slave. The testbench is release 1.5's
with ``eco/r17/tb.patch``. Release 1.7 is a new layout at 0.937 ns in
``build/r17``, built by release 1.5's stages and spare plan and then by
release 1.6's Vt stage, with a settings file of its own.

.. table:: What release 1.7 changes

   ======================  ==============================  ==================================
   Item                    Release 1.6                     Release 1.7
   ======================  ==============================  ==================================
   RTL                     release 1.4's patched copy      the same with ``eco/r17`` patches
   Testbench               release 1.5's patch             ``eco/r17/tb.patch`` on top
   Layout                  release 1.5's with cells moved  new layout at 937 ps, spare
                           between Vt flavours             groups, then the Vt stage
   Settings                ``flow/g1066.tcl``              ``flow/r17.tcl``
   Sign-off configuration  ``signoff/cfu_leakage.toml``    ``signoff/cfu_r17.toml``
   Build folder            ``build/leakage``               ``build/r17``
   Views                   ``views/release-1.6``           ``views/release-1.7``
   ======================  ==============================  ==================================

19.2 RTL
--------

The changes are listed below by unit, with the section that states the
rule. Each is given there as the design now behaves.

.. table:: RTL changes of release 1.7

   ==========  ===========================================================  =======
   Unit        Change                                                       Section
   ==========  ===========================================================  =======
   fetch       ``burst_space`` comes from the slot flags, not from a        1.2
               register one cycle behind them
   qstate      A pick needs room for the picks in cycles 1 and 2 and        1.2
               the burst delivered in this cycle
   stage       Rotating choice among entries for the next staged read,      4.2
               the next release and the next read-error report; a read
               dropped on a stalled parse is chosen first again
   regs        The answer (``cross_rdata``, ``cross_error``) has no         8.3
               reset
   apb         Assertion ``answer_held``: the answer does not change        8.3
               between two APB edges while the acknowledge or its
               synchronized copy is high (simulation only)
   ==========  ===========================================================  =======

Synthesis gives 38,913 cells by sign-off's count (release 1.5: 38,378).

19.3 Tests
----------

The testbench patch adds three checks, each in a run that already covers
its subject, so that the bench keeps its twelve runs. Each fails on release
1.6's RTL and passes on release 1.7's (Run 025).

.. table:: Tests of release 1.7's rules, Run 025

   ======================  ================================  ==================================  ==================================
   Rule                    Run and check                     Release 1.7                         Release 1.6
   ======================  ================================  ==================================  ==================================
   Burst rate (2.3)        ``arbitration``: AR handshake     2.000 cycles a burst for queues     2.498 cycles a burst over banks
                           spacing over 236 of 240 bursts    640 to 643, 644/649/654/659 and
                           of four urgent queues, one        660/662; 3.000 in one bank
                           burst each, R beats 12 cycles     (664/668/672/676)
                           after AR
   Release bound (4.2)     Every run: commands of other      at most 36 (``config``), 22         1,117 (``random``), 1,886
                           queues that leave while a         (``wz_reject``), 17 (``random``)    (``config``); delete pending
                           command is free to go, limit 41;                                      5,885 cycles
                           ``config``: 64 urgent queues,
                           ``sr_ready`` at 15%, a delete
                           under load
   Answer at a core reset  ``reset_core``: 84 reads with     40 end with PSLVERR and data 0,     ``answer_held`` fails
   (8.3)                   the core reset one core cycle     44 with their answer; the
                           later each time; assertion        assertion holds
                           ``answer_held`` in every run
   ======================  ================================  ==================================  ==================================

The limit of 41 is the bound of section 4.2 seen at the sub-request port,
counted from the cycle in which the command becomes free to go. Where its
last beat is the later event, that is the cycle in which the beat is
written to staging. From that cycle at most 31 commands of other entries
start staged reads before the command's own (section 4.2), and at most 7
commands of other queues are already past the choice: one staged read in
flight (``axi_rready`` is high in that cycle, so no read started in the two
cycles before), a bypass holding its first beat, the command register,
parse's two stages, split and the port register. No bypass starts later,
because a bypass starts only in a cycle in which no staged read starts,
and while the command waits a staged read starts in every cycle that could
start a bypass. That makes 38, and the limit keeps 3 in hand. The delete
of ``config`` stayed pending 1,279 cycles while 119 commands of other
queues left, against a limit of 239 for its 4 staged commands.

The check counts from the later of two events at the ports: the handshake
of the command's last beat on R, and the departure of its queue's previous
command on the sub-request port. Neither is the cycle of the bound. A beat
can wait in the R port register behind a run of staged reads (section
4.2), and the commands that leave meanwhile count against the check's
limit but not against the bound, so a run could fail the check while the
design meets section 4.2. No run has: at most 36 in release 1.7 (Run 025)
and 35 in release 1.8 (``config``, Run 027). The previous command departs
after it is handed on, so where its departure is the later event the check
leaves out the commands that leave between the two.

Sign-off's ``faults`` check plants each fault again, by a patch in
``tests/faults`` that puts release 1.6's code back into the patched copy,
and requires the run that tests it to fail: ``arbitration`` for the burst
credit (2.498 cycles), ``config`` for the fixed order (52 commands ahead
against 41) and ``reset_core`` for the answer reset (``answer_held``
fails). The random test passes seeds 1 to 80 (``make r17-seeds``).

19.4 Layout
-----------

Release 1.7 is laid out by the grade's stages with the settings of section
17.6, in release 1.0's outline, pins and pin order, and two settings of
its own in ``flow/r17.tcl``:

- After the tree, each of fetch's 24 clock gates (the issue gate, the two
  slot gates and their copies) is clocked behind a ``BUFx4`` of its own
  and takes the SLVT version of its size. The tree clocks each gate ahead
  of its registers, about 70 ps before the mean arrival from which the
  ``axi_arready`` budget counts, and the enables from ``axi_arready`` pass
  eight cells and the enable net to the copies. Without the setting the
  layout missed by 26.8 ps after the tree and by 12.7 ps after routing,
  where repair found nothing more. The buffer clocks the gate about 17 ps
  later at SS, and the SLVT gate's enable setup is about 8 ps less. The 327
  registers behind the gates keep over 80 ps on the AR outputs and over
  240 ps on their inputs, and their FF hold is repaired as every other.
- The hold repair of the ECO stage keeps 20 ps of setup on every path that
  it pads. Padding under the 12 ps hold margin had put a 31 ps buffer on
  ``u_ctx.next_tag[0]``, the end of a 24-gate path from ``alloc_tag``
  launched 40 ps late and captured early, and took it to +3.5 ps.

Timing placed the gates with an ideal clock, and a trial that gave them
the tree's early edge already during placement met there (+30.1 ps) and
missed by the same after the tree (-27.5 ps), because the enable net to the
copies exists only after the split. It is not part of the flow.

The spare groups are planned and placed by release 1.3's rules, as for
release 1.5 (section 17.6). The table gives the flow's figures.

.. table:: Layout of release 1.7, flow's figures, Run 025

   ==============  ===========  ===========  ===========  ===========
   Stage           SS setup     SS hold      FF setup     FF hold
   ==============  ===========  ===========  ===========  ===========
   Placement       +46.2 ps     -10.6 ps     +145.6 ps    -28.1 ps
   Tree            +0.1 ps      +13.6 ps     +107.1 ps    +12.0 ps
   Global route    +4.9 ps      +28.6 ps     +113.3 ps    +8.2 ps
   Routed          +10.5 ps     -26.3 ps     +119.8 ps    -22.6 ps
   ECO             +10.2 ps     +28.4 ps     +119.7 ps    +12.0 ps
   Spare stage     +10.9 ps     +29.5 ps     +119.9 ps    +12.0 ps
   ==============  ===========  ===========  ===========  ===========

19.5 Vt stage
-------------

Release 1.6's stage (section 18) runs on release 1.7's spare-stage layout,
with its kept classes, order, guards and fillers, and one more kept class:
a cell that drives a net of 16 loads or more keeps its flavour. The
stage's timer reads the slew of such long nets far under sign-off's: with
``rebuffer198``, an INVx2 that drives the scan enable of 34 pins among
fetch's gate copies, taken to RVT, it read 71 ps at the SE pin of slot 0's gate copy 7 where sign-off read
323 ps against the pin's limit of 320 ps (271 ps with the LVT inverter). On sign-off's extraction
the start has 25 ends under the 15 ps setup guard, all reached from
``axi_arready``: 24 of fetch's free list and one slot's discard flag
(worst +10.20 ps at ``u_fetch.free_q[31]``). Each of them keeps at least its start slack, as
section 18.4 gives the guard, and every other end keeps 15 ps. A swap is
taken back as soon as any end falls under its floor in the pass's timer,
and the checks after every pass hold each end to it in both modes at SS
and FF.

.. table:: Passes of release 1.7's stage, Run 025

   ===========  ===============  ==================  =========  =========  ==========
   Pass         Cells swapped    Taken back          SS setup   FF hold    SS leakage
   ===========  ===============  ==================  =========  =========  ==========
   Start        .                .                   +10.20 ps  +10.79 ps  1.0601 mW
   0 ports      4 to RVT         none                +10.20 ps  +10.92 ps  1.0601 mW
   1 SLVT       8,858 to LVT     1,637 for setup     +10.82 ps  +10.92 ps  0.6502 mW
   2 RVT        32,924 to RVT    7,367 for setup,    +11.38 ps  +11.47 ps  0.3335 mW
                                 467 not tried
   ===========  ===============  ==================  =========  =========  ==========

Fillers then take their neighbours' flavour (175,096 fillers in 27,520
runs). The final layout has 18 ends under 15 ps of setup at SS, each at
or above its start.

19.6 Results
------------

Run 025 signed off the final layout on the working build with 31 checks
passed, antenna and levels not applicable, and ``record`` failing for want
of the rows that the release run writes (Run 026). The figures are below,
beside release 1.6's.

.. table:: Results of release 1.7, sign-off and own scripts, Run 025

   ====================================  ======================  ======================
   Figure                                Release 1.6             Release 1.7
   ====================================  ======================  ======================
   Setup, func, SS, TT, FF               +15.9, +89.2, +126.9    +11.0, +83.4, +120.0
                                         ps                      ps
   Hold, func, SS, TT, FF                +29.9, +20.4, +11.1 ps  +31.2, +18.5, +11.5 ps
   Shift setup, SS                       +5.09 ns                +5.21 ns
   Clock, mean arrival at SS             265.5 ps                265.9 ps
   Clock, latest at SS and FF            308.4, 189.4 ps         322.0, 196.4 ps
   Clock skew at SS and FF, macros in    33.5, 24.8 ps           51.0, 35.1 ps
   Worst clock slew                      38.5 ps                 37.7 ps
   Power, TT, workload                   62.96 mW                63.16 mW
   Static drop, worst rail               1.63%                   1.68%
   Leakage, standard cells, TT and SS    0.0310, 0.2672 mW       0.0416, 0.3336 mW
   SLVT, LVT, RVT cells                  1,332, 8,869, 34,407    2,116, 9,887, 32,928
   Cells synthesized, placed             38,378, 44,608          38,913, 44,931
   Utilization, start and final          52.23%, 53.91%          52.31%, 53.84%
   Hold buffers                          2,702                   2,569
   Trunk wire on M6 and M7               98.24% of 1,631 um      97.99% of 1,766 um
   Bench, cycles a command, idle issue   7.5385, 8               7.5385, 8
   ====================================  ======================  ======================

The worst setup end is in fetch's free list, from ``axi_arready``. The
latest arrival and the skew are above release 1.6's and within their
limits of 350 and 80 ps. Padding, the
reserved tracks, DRC, LVS and the router's markers are clean, and the
hand-off SDC check reads no difference in either mode.

19.7 Views
----------

The views of release 1.7 are written from its final layout by ``make
r17-views`` and kept in ``views/release-1.7``, with the mask list against
the Vt stage's start, the spare map and the checksums of the final DEF,
GDS, netlist, SPEFs and SDCs, which ``make r17-check-release`` compares
with a rebuild. The SPEFs are sign-off's extraction of the final layout,
as for release 1.6. The abstract has release 1.0's outline, pins and pin
order, and the Liberty models hold release 1.7's timing with the RVT
cells inside.

19.8 Not covered
----------------

The items of sections 10 and 18.9 stand for release 1.7. Besides them:

- The bench runs the design with 32 tracker entries only, because a
  sign-off bench does not override parameters. The rotating choice is
  written for any depth, and the bound of section 4.2 is TRACKER_DEPTH - 1
  staged reads, but a 16-entry build is neither synthesized nor simulated.
- ``answer_held`` is an assertion in the RTL. Gate-level runs do not carry
  it, and the netlists are held to the RTL by the equivalence check.
- Release 1.7's ends reached from ``axi_arready`` in fetch's free list
  keep 10.2 to 15 ps of setup at SS, under the 15 ps that the Vt
  stage keeps elsewhere. They meet sign-off; a top that extracts the block
  again with another tool must judge them with section 18.8's difference
  of extraction in mind.

20 Release 1.8, pick rate over emptied queues
=============================================

20.1 Change
-----------

Release 1.8 is release 1.7's function with the pick rate of section 2.3
met also when each pick empties its queue: one burst every two cycles while
successive picks fall in different banks, and one every three cycles in one
bank. No feature is added, and ports, registers, period, port budgets,
outline, pins, pin order and the grade's locked limits and leakage targets
are release 1.7's.

The RTL is release 1.7's patched copy with ``eco/r18/rtl.patch`` on top,
and the testbench release 1.7's with ``eco/r18/tb.patch``. Release 1.8 is
a new layout at 0.937 ns in ``build/r18``, built by the stages of release
1.7 with a settings file of its own (``flow/r18.tcl``).

.. table:: What release 1.8 changes

   ======================  ==============================  ==================================
   Item                    Release 1.7                     Release 1.8
   ======================  ==============================  ==================================
   RTL                     ``eco/r17`` patches             ``eco/r18/rtl.patch`` on top
   Testbench               ``eco/r17/tb.patch``            ``eco/r18/tb.patch`` on top
   Layout                  new layout, spare groups,       new layout, spare groups,
                           Vt stage                        Vt stage
   Settings                ``flow/r17.tcl``                ``flow/r18.tcl``
   Sign-off configuration  ``signoff/cfu_r17.toml``        ``signoff/cfu_r18.toml``
   Build folder            ``build/r17``                   ``build/r18``
   Views                   ``views/release-1.7``           ``views/release-1.8``
   ======================  ==============================  ==================================

20.2 RTL
--------

The two changes are listed below, with the section that states each rule.

.. table:: RTL changes of release 1.8

   ======  ===========================================================  =======
   Unit    Change                                                       Section
   ======  ===========================================================  =======
   arb     An edit whose target has an entry whose link write has not   3.3
           started, and does not start in the same cycle, replaces
           that entry's link and takes no entry. Assertion
           ``one_waiting_edit``: at most one such entry a queue
   qstate  A link write starts only in a cycle without a pick start     2.2,
           and not on the bank of the pick in cycle 1. A pick no        2.3
           longer waits for a link write on its bank
   ======  ===========================================================  =======

Synthesis gives 38,965 cells by sign-off's count (release 1.7:
38,913).

20.3 Tests
----------

The testbench patch adds the phase ``arbitration_empty_rate`` to the
``arbitration`` run, so the bench keeps its twelve runs. It rings 64
urgent queues of 64 entries in number order with ``CTRL.FETCH_STOP`` set,
so that the ring holds them in that order and each pick empties its queue,
holds the R beats of the first 32 bursts back 3,000 cycles so that the
tracker does not stall them, and requires every gap between the first 32
AR handshakes to be exactly the rate of section 2.3, with the picks in
ring order.

.. table:: Tests of release 1.8's rule, Run 027

   ==============================  =============  ======================================
   Case                            Release 1.8    Release 1.7
   ==============================  =============  ======================================
   Queues 0 to 63, one entry a     every gap 2    2 2 3 2 2 2 4 2 4 3 4 2 4 3 4 ...,
   burst, one command a queue                     3.065 cycles a burst over 32
   Queues 0 to 63, four entries a  every gap 2    the same
   burst, four commands a queue
   Queues 322 to 574 in steps of   every gap 3    every gap 4
   4, all in bank 2
   ==============================  =============  ======================================

Sign-off's ``faults`` check plants release 1.7's code again, one part at a
time, by ``tests/faults/r18_link_first.patch`` (link writes ahead of picks
in their bank) and ``tests/faults/r18_unmerged_edits.patch`` (an entry and
a write for every edit), and requires the ``arbitration`` run to fail. The
first fails on the spacing, the second on ``one_waiting_edit`` and the
spacing. The three faults of release 1.7 are planted as well, and the
random test passes seeds 1 to 80 (``make r18-seeds``). The state-loop
model of CFU models, section 5, carries both rules.

20.4 Layout
-----------

Release 1.8 is laid out by release 1.7's stages and settings (section
19.4) with two settings of its own in ``flow/r18.tcl``. With release 1.7's
settings alone the layout ended its ECO with ten ends reached from
``axi_arready`` in fetch up to 10.3 ps short at SS (routed: -11.7 ps), and
the repair found no more by sizing or buffering. The ends were the slot
gates and their copies, and the slot flags, write pointer and free list,
which capture the ready in its cycle with a clock about 15 ps ahead of the
mean arrival from which its budget counts.

- The slot flags, write pointer and free list of fetch (37 registers) are
  clocked behind one ``BUFx4`` for the registers of each clock net, about
  17 ps later at SS. They launch with over 110 ps of setup in hand and
  kept over 36 ps of hold at FF before the change.
- Each slot gate and copy is clocked behind a second ``BUFx4``. Its
  registers launch the AR outputs with over 80 ps in hand.

.. table:: Layout of release 1.8, flow's figures, Run 027

   ==============  ===========  ===========  ===========  ===========
   Stage           SS setup     SS hold      FF setup     FF hold
   ==============  ===========  ===========  ===========  ===========
   Tree            -15.4 ps     +24.8 ps     +97.4 ps     +12.0 ps
   Global route    -5.9 ps      +21.3 ps     +99.7 ps     +7.1 ps
   Routed          +13.1 ps     -15.1 ps     +119.6 ps    -15.2 ps
   ECO             +10.3 ps     +26.6 ps     +117.7 ps    +10.5 ps
   Spare stage     +8.4 ps      +26.6 ps     +117.5 ps    +9.8 ps
   ==============  ===========  ===========  ===========  ===========

20.5 Vt stage
-------------

Release 1.6's stage runs on release 1.8's spare-stage layout with release
1.7's kept classes (section 19.5), and every pass and check counts the
port budgets from the register that the start's constraints chose (section
18.4). On sign-off's extraction the start has three ends under the 15 ps
guard, all enables of fetch's gates reached from ``axi_arready`` (worst
+10.70 ps at ``u_fetch.u_issue_gate.u_gate_copy2``), and each keeps at
least its start slack.

.. table:: Passes of release 1.8's stage, Run 027

   ===========  ===============  ==================  =========  =========  ==========
   Pass         Cells swapped    Taken back          SS setup   FF hold    SS leakage
   ===========  ===============  ==================  =========  =========  ==========
   Start        .                .                   +10.70 ps  +8.78 ps   0.9775 mW
   0 ports      48 to RVT        none                +10.70 ps  +8.78 ps   0.9770 mW
   1 SLVT       7,549 to LVT     1,928 for setup     +10.70 ps  +8.78 ps   0.6575 mW
   2 RVT        33,399 to RVT    7,546 for setup,    +10.90 ps  +11.09 ps  0.3371 mW
                                 286 not tried
   ===========  ===============  ==================  =========  =========  ==========

Fillers then take their neighbours' flavour (173,815 fillers in 26,309
runs). The final layout has three ends under 15 ps of setup at SS, each at
or above its start.

20.6 Results
------------

Run 027 signed off the final layout on the working build with 31 checks
passed, antenna and levels not applicable, and ``record`` failing for want
of the rows that a release run writes. The figures are below, beside
release 1.7's.

.. table:: Results of release 1.8, sign-off and own scripts, Run 027

   ====================================  ======================  ======================
   Figure                                Release 1.7             Release 1.8
   ====================================  ======================  ======================
   Setup, func, SS, TT, FF               +11.0, +83.4, +120.0    +9.7, +80.0, +118.1
                                         ps                      ps
   Hold, func, SS, TT, FF                +31.2, +18.5, +11.5 ps  +33.2, +20.0, +11.1 ps
   Shift setup, SS                       +5.21 ns                +5.11 ns
   Clock, mean arrival at SS             265.9 ps                269.5 ps
   Clock, latest at SS and FF            322.0, 196.4 ps         343.2, 210.7 ps
   Clock skew at SS and FF, macros in    51.0, 35.1 ps           72.3, 47.2 ps
   Worst clock slew                      37.7 ps                 36.9 ps
   Power, TT, workload                   63.16 mW                63.20 mW
   Static drop, worst rail               1.68%                   1.68%
   Leakage, standard cells, TT and SS    0.0416, 0.3336 mW       0.0423, 0.3375 mW
   SLVT, LVT, RVT cells                  2,116, 9,887, 32,928    2,348, 10,104, 33,447
   Cells synthesized, placed             38,913, 44,931          38,965, 45,899
   Utilization, start and final          52.31%, 53.84%          52.37%, 54.01%
   Hold buffers                          2,569                   3,219
   Spare groups                          44                      47
   Trunk wire on M6 and M7               97.99% of 1,766 um      98.02% of 1,867 um
   Bench, cycles a command, idle issue   7.5385, 8               7.5385, 8
   AR spacing, picks emptying queues     3.065 (first 32), 4     2.000, 3.000 in one
                                         in one bank             bank
   ====================================  ======================  ======================

The five worst setup ends at SS are enables of fetch's gates and its read
pointer, reached from ``axi_arready`` (+9.7 to +14.6 ps). The latest
arrival and the skew rise with the delay given on purpose to fetch's
registers and slot gates (section 20.4) and stay within their limits of
350 and 80 ps. Padding (0 of 21,140 cells), the reserved tracks, DRC,
LVS and the router's markers are clean, the final netlist is equivalent
to the RTL with spare and tie cells left out, the scan chains shift (six
of 1,148 flops, one of 1,142 and one of 90, none inverting), no control
output is unknown after reset, and the hand-off SDC check reads no
difference in either mode.

20.7 Views
----------

The views of release 1.8 are written from its final layout by ``make
r18-views`` and kept in ``views/release-1.8``, with the mask list against
the Vt stage's start, the spare map and the checksums of the final DEF,
GDS, netlist, SPEFs and SDCs, which ``make r18-check-release`` compares
with a rebuild. The SPEFs are sign-off's extraction of the final layout.

20.8 Not covered
----------------

The items of sections 10, 18.9 and 19.8 stand for release 1.8. Besides
them:

- The pick rate is measured at 32 tracker entries. A 16-entry build is
  neither synthesized nor simulated (section 19.8).
- Five ends reached from ``axi_arready`` keep +9.7 to +14.6 ps of setup at
  SS on sign-off's choice of reference register, under the 15 ps that the
  Vt stage keeps elsewhere (three of them under 15 ps on the start's
  choice, section 20.5). They meet sign-off.
- Edits on different queues each need a link write. Doorbells that insert
  queues while picks run share the cycles between picks with those writes,
  and when they come faster than those cycles allow, picks wait for the
  edit table (section 2.3). No limit of the requirements covers that case.
