.. ===========================================================================
.. interface.rst : ports, registers and ordering rules of cfu
.. ===========================================================================

==================================
CFU ports, registers and ordering
==================================

1 Overview
==========

The command fetch unit takes tail doorbells for 1,024 NVMe submission queues,
fetches their commands from host memory over an AXI4 read master, checks each
command against its namespace and splits it into sub-requests for the FTL.
Each command holds one of 256 tags until the data-transfer engine (DTE)
returns it, and the DTE reads the command's context under that tag.

Every port belongs to ``core_clk`` except the APB ports, ``apb_irq`` and the
scan ports in shift mode, which belong to ``apb_clk``. Every handshake is a
valid/ready pair: a transfer takes place on a rising edge where both are high.
A sender holds its payload and valid until the transfer. All ports are
registered at the block edge except ``ctx_req_valid`` and ``ctx_req_tag``
(section 6).

This document covers releases 1.0 and 1.1. Release 1.1 adds write
protection of namespaces (sections 4.1 and 5), and a rule that names no
release holds for both.

2 Ports
=======

The ports of the block are listed below. Bus numbers follow the usual little
endian order, and every width is in bits.

.. table:: Ports

   ===================  ====  =====  ========  ==============================================
   Port                 Dir   Width  Clock     Function
   ===================  ====  =====  ========  ==============================================
   core_clk             in    1      .         Core clock, 800 MHz
   core_rst_n           in    1      async     Core reset, active low
   apb_clk              in    1      .         APB clock, 100 MHz
   apb_rst_n            in    1      async     APB reset, active low
   db_valid             in    1      core      Doorbell valid
   db_ready             out   1      core      Doorbell ready
   db_qid               in    10     core      Submission queue number
   db_value             in    16     core      New tail
   axi_arvalid          out   1      core      AXI read address valid
   axi_arready          in    1      core      AXI read address ready
   axi_arid             out   5      core      Tracker entry
   axi_araddr           out   64     core      Byte address, 64-byte aligned
   axi_arlen            out   8      core      Beats minus one (2n - 1 for n commands)
   axi_arsize           out   3      core      Always 5 (32 bytes)
   axi_arburst          out   2      core      Always 1 (INCR)
   axi_arcache          out   4      core      Always 0011b (normal, bufferable)
   axi_arprot           out   3      core      Always 010b (unprivileged, non-secure, data)
   axi_arqos            out   4      core      Class: urgent 3, high 2, medium 1, low 0
   axi_aruser           out   5      core      Function of the queue
   axi_rvalid           in    1      core      Read data valid
   axi_rready           out   1      core      Read data ready
   axi_rid              in    5      core      Tracker entry
   axi_rdata            in    256    core      Read data, byte k of the beat at bits 8k+7:8k
   axi_rresp            in    2      core      Response per beat
   axi_rlast            in    1      core      Last beat of the burst
   sr_valid             out   1      core      Sub-request valid
   sr_ready             in    1      core      Sub-request ready
   sr_tag               out   8      core      Tag of the command
   sr_opcode            out   8      core      NVMe opcode
   sr_nsid              out   8      core      Namespace index (NSID - 1, low 8 bits)
   sr_lba               out   64     core      First LBA of this sub-request
   sr_nlb               out   6      core      LBAs in this sub-request minus one
   sr_offset            out   28     core      Byte offset of this sub-request in the command's data
   sr_first             out   1      core      First sub-request of the command
   sr_last              out   1      core      Last sub-request of the command
   sr_status            out   8      core      NVMe status code, 0 for a valid command
   tr_valid             in    1      core      Tag return valid
   tr_ready             out   1      core      Tag return ready
   tr_tag               in    8      core      Returned tag
   ctx_req_valid        in    1      core      Context read request
   ctx_req_ready        out   1      core      Context read ready (registered)
   ctx_req_tag          in    8      core      Tag to read
   ctx_rsp_valid        out   1      core      Context data valid
   ctx_rsp_data         out   256    core      Context, CX1 in bits 255:128, CX0 in 127:0
   apb_psel             in    1      apb       APB select
   apb_penable          in    1      apb       APB enable
   apb_pwrite           in    1      apb       APB write
   apb_paddr            in    12     apb       Byte address
   apb_pwdata           in    32     apb       Write data
   apb_prdata           out   32     apb       Read data
   apb_pready           out   1      apb       Ready
   apb_pslverr          out   1      apb       Slave error
   apb_irq              out   1      apb       Interrupt, active high level
   scan_en              in    1      .         Scan shift enable, 0 in functional mode
   scan_mode            in    1      .         Scan mode, 0 in functional mode
   scan_in              in    8      .         Scan chain inputs
   scan_out             out   8      .         Scan chain outputs
   ===================  ====  =====  ========  ==============================================

In functional mode ``scan_en`` and ``scan_mode`` are held at 0. The scan ports
have no function there, and ``scan_out`` is driven low in the RTL.

3 Queues and doorbells
======================

3.1 Queue state
---------------

Each queue has the state below. Software sets the first five fields when it
creates the queue. The unit keeps the rest.

.. table:: Queue state

   ==========  =====  ==========================================================
   Field       Width  Meaning
   ==========  =====  ==========================================================
   base        52     Ring address bits 63:12; the ring is 4 KiB aligned
   size_m1     12     Ring entries minus one, 1 to 4,095
   class       2      0 urgent, 1 high, 2 medium, 3 low
   func        5      PCIe function that owns the queue
   cqid        10     Completion queue, carried into the context
   head        12     Next entry to fetch, 0 after create
   tail        12     Last doorbell value, 0 after create
   valid       1      Queue exists
   listed      1      Queue is in its class ring (has work)
   failed      1      A read error has stopped the queue
   ==========  =====  ==========================================================

3.2 Doorbell
------------

A doorbell transfer on ``db_*`` writes ``db_value`` as the new tail of queue
``db_qid``. The doorbell is accepted only if the queue is valid, not failed,
and ``db_value`` is at most ``size_m1``. Otherwise it is dropped,
``DOORBELL_ERROR_LOG`` records it and ``IRQ_STATUS.DOORBELL_ERROR`` is set.
A valid doorbell with a tail unequal to the head makes the queue eligible for
arbitration. Entries between head and tail, modulo the ring size, are ready to
fetch. ``db_ready`` is low while the core is in reset or scrubbing, and while
the 8-entry doorbell FIFO is full.

3.3 Arbitration and fetch
-------------------------

Queues with work are served by class. Urgent is served first, whenever it has
work. High, medium and low then share weighted round robin: in each round a
class fetches at least ``weight + 1`` commands (``ARB_WEIGHT``) while it has
work, and fewer than ``weight + 1 + AB``, because the last pick of a round
takes a whole burst. Within a class the queues are served round robin, one
burst per pick. A queue that gains work
is served last in the current round of its class.

A pick of queue q fetches a burst of n commands from ``base * 4096 + 64 *
head``, where n is the least of the arbitration burst (``ARB_BURST``: 1, 2 or
4), the entries ready, the entries to the end of the ring, and the entries to
the next 4 KiB boundary (64-entry boundary). The head then advances by n. The
burst is issued as one AXI read of 2n beats with ``axi_arid`` naming the
tracker entry. At most ``TRACKER_DEPTH`` (32) bursts are outstanding.

A doorbell on an idle unit, with an empty FIFO, causes ``axi_arvalid`` at most
12 cycles after the doorbell handshake (8 in this design).

3.4 Command order and read errors
---------------------------------

Commands of one queue reach parse, and so the sub-request port, in submission
(ring) order. The order between queues is free. The AXI interconnect may
return bursts of different IDs in any order and may interleave their beats.

Each beat's ``axi_rresp`` is checked. A response other than OKAY (0) on a beat
of burst e of queue q has this outcome:

* every command of q older than burst e, and every command of e whose two
  beats were OKAY and arrived before the first bad beat, is delivered;
* the command with the bad beat, the rest of e, and every command of every
  younger burst of q (already staged, still in flight, or picked before the
  queue was marked failed) is discarded;
* q is marked failed and is no longer picked; doorbells to it are errors;
* ``AXI_ERROR_LOG`` records q, the ARID and the response if it holds no error
  yet, and ``IRQ_STATUS.READ_ERROR`` is set.

The tracker entry, and so its ARID, is freed only after the beat with
``axi_rlast``. A failed queue is brought back by delete and create.

3.5 Queue delete and create
---------------------------

``QUEUE_CMD`` with op create writes a new queue word with head and tail 0. It
is refused (``QUEUE_CMD.REFUSED`` read back as 1, nothing changed) while the
queue is valid, listed, or pending delete, or when ``size_m1`` is 0.

A delete clears the queue's valid bit, unlinks the queue from its class ring
at once, and then waits until no pick of the queue is in the pick pipeline,
no formed burst of it waits in fetch, and no tracker entry holds a burst of
it. Until then ``DELETE_STATUS.PENDING`` is 1 with the queue's number. Bursts
of a deleted queue that are still in flight are delivered to parse in order.
One delete may be pending at a time. A second delete while one is pending is
refused, and so is a delete of a queue that is not valid.

3.6 Orderly stop
----------------

``CTRL.FETCH_STOP`` stops new picks. ``STATUS.IDLE`` is 1 when fetching is
stopped and the pick pipeline, the held bursts, the tracker, staging, parse
and split are empty and every tag has been returned. Software sets the stop
bit, waits for ``STATUS.IDLE``, and may then reset the core.

4 Sub-requests
==============

4.1 Checks
----------

Parse takes one command every two cycles and checks, in this order:

.. table:: Command checks

   =====================================================  ======  ============================
   Failing condition                                      Status  Name
   =====================================================  ======  ============================
   Opcode not 00h, 01h, 02h or 08h, or 08h with           01h     Invalid Command Opcode
   ``CTRL.WZ_REJECT`` set (release 1.4)
   FUSE (DW0 bits 9:8) or PSDT (DW0 bits 15:14) not zero  02h     Invalid Field in Command
   NSID 0 or above 256, namespace not valid, or not       0Bh     Invalid Namespace or Format
   attached to the queue's function
   Write (01h) or Write Zeroes (08h), namespace           20h     Namespace is Write Protected
   write protected (release 1.1 only)
   SLBA + NLB + 1 above NSZE, formed in 65 bits           80h     LBA Out of Range
   (not for Flush)
   =====================================================  ======  ============================

A command takes the status of the first check it fails, so the order is
01h, 02h, 0Bh, 20h, 80h, and 00h for a command that passes every check.
Read and Flush pass the write-protection check. Release 1.0 has no such
check. It ignores ``NS_CMD`` bit 10, so a Write or Write Zeroes passes
whatever software writes there.

Release 1.4 adds ``CTRL.WZ_REJECT`` for a controller that does not advertise
Write Zeroes in the ONCS field of Identify Controller. With the bit set, a
Write Zeroes fails the first check with 01h, so it never takes 20h, 0Bh or
80h, and leaves as one sub-request with that status like any failed command.
With the bit clear, release 1.3's checks hold unchanged. Releases 1.0 to 1.3
read the bit as 0 and ignore writes to it.

The status is formed from the checked stage's registers and is taken at the
command's context write, so the bit is sampled in that cycle, not when the
command enters the stage. A Write Zeroes that waits in parse for a free tag
takes a change of the bit made while it waits. A command past its context
write keeps its status. The bit takes effect in the core several cycles
before its APB write ends, so a Write Zeroes that is in parse between the two
may take either status. The bit can be changed at any time, with no
``FETCH_STOP`` or idle state.

NLB is DW12 bits 15:0 (zero-based), SLBA DW11:DW10, NSID DW1, CID DW0 bits
31:16, PRP1 DW7:DW6 and PRP2 DW9:DW8.

4.2 Split
---------

A command that passes is split on 16 KiB mapping-unit (MU) boundaries. An MU
holds 32 LBAs of 512 bytes or 4 LBAs of 4 KiB. Sub-request k of a command
covers the LBAs from ``max(SLBA, MU start)`` to ``min(SLBA + NLB, MU end)``.
``sr_offset`` is the byte offset of the sub-request's first LBA from SLBA,
``sr_nlb`` its LBA count minus one, and ``sr_first``/``sr_last`` mark the first
and last. A Flush passes the opcode, field and namespace checks, skips the
range check, and gives one sub-request with ``sr_lba``, ``sr_nlb`` and
``sr_offset`` 0. A command that fails a check gives one sub-request with
``sr_status`` set, ``sr_first`` and ``sr_last`` 1, and ``sr_lba``, ``sr_nlb``
and ``sr_offset`` 0. ``sr_nsid`` is NSID - 1 in 8 bits, so FFh for NSID 0. Split emits one
sub-request a cycle while ``sr_ready`` is high. Sub-requests of different
commands never interleave, and commands leave in the order they reach parse.

4.3 Tags and context
--------------------

Every command, failed or not, takes a free tag before its context is written,
and its first sub-request is offered only after the context write has taken
place. The tag stays in use until it is returned on ``tr_*``. A tag returned in
cycle t can be given to a new command from cycle t + 1. A returned tag that is
not in use is ignored, logged in ``TAG_ERROR_LOG`` and sets
``IRQ_STATUS.TAG_ERROR``. When no tag is free, parse waits.

The context of a tag is read on ``ctx_*``. ``ctx_rsp_valid`` and
``ctx_rsp_data`` come exactly two cycles after the request handshake. A read
of a tag whose context write happens in the same cycle returns the old
context; the DTE only reads tags it has received on ``sr_*``, so this does
not arise in use. The context words are:

.. table:: Context

   ================  =========  ==================================
   Field             Bits       Content
   ================  =========  ==================================
   PRP1              63:0       DW7:DW6
   PRP2              127:64     DW9:DW8
   CID               143:128    DW0 bits 31:16
   SQID              153:144    Queue number
   CQID              163:154    Queue's completion queue
   function          168:164    Queue's function
   opcode            176:169    DW0 bits 7:0
   namespace         184:177    NSID - 1, low 8 bits
   NLB               200:185    DW12 bits 15:0
   SQ head           212:201    Ring index after this command
   status            220:213    As ``sr_status``
   ================  =========  ==================================

Bits 255:221 are zero. ``ctx_req_ready`` is high except in reset and
scrubbing, and for one cycle when a context write has waited one cycle.

5 Registers
===========

All registers are 32 bits wide at word addresses and live in the core domain.
Every APB access crosses to the core through a four-phase handshake. A
register access takes 7 APB cycles, the setup cycle and six more, and a queue
operation 7 or more. An access while the core is in reset or scrubbing, or to
an address not listed, ends with ``apb_pslverr`` 1, writes nothing and reads
0. Bits not listed read 0 and ignore writes. A write to a read-only register
is ignored and a read of ``NS_CMD`` returns 0, both with ``apb_pslverr`` 0.

.. table:: Register map

   ======  ===================  ====  ===========  ==========================================================
   Offset  Name                 Type  Reset        Fields
   ======  ===================  ====  ===========  ==========================================================
   000h    CTRL                 RW    0000_0000h   0 FETCH_STOP, 1 WZ_REJECT (release 1.4)
   004h    STATUS               RO    .            0 READY (scrub done), 1 IDLE, 2 FATAL, 3 DELETE_PENDING
   008h    ARB_WEIGHT           RW    0001_0307h   7:0 high, 15:8 medium, 23:16 low (credits weight + 1)
   00Ch    ARB_BURST            RW    0000_0002h   1:0 arbitration burst: 0 one, 1 two, 2 or 3 four entries
   010h    IRQ_STATUS           W1C   0000_0000h   0 READ_ERROR, 1 ECC_CORRECTED, 2 ECC_FATAL, 3 DOORBELL_ERROR, 4 TAG_ERROR
   014h    IRQ_ENABLE           RW    0000_0000h   same bits as IRQ_STATUS
   018h    AXI_ERROR_LOG        RO    0000_0000h   9:0 queue, 14:10 ARID, 17:16 RRESP, 31 VALID
   01Ch    ECC_ERROR_LOG        RO    0000_0000h   9:0 queue of the last corrected or fatal error, 30 FATAL, 31 VALID
   020h    ECC_CORRECTED_COUNT  RO    0000_0000h   31:0 corrected single-bit errors, saturating
   024h    ECC_INJECT           RW    0000_0000h   6:0 bit A, 14:8 bit B, 16 ENABLE_A, 17 ENABLE_B
   028h    DOORBELL_ERROR_LOG   RO    0000_0000h   9:0 queue, 31:16 value, of the last dropped doorbell
   02Ch    TAG_ERROR_LOG        RO    0000_0000h   7:0 last tag returned while free, 31 VALID
   030h    TAG_STATUS           RO    0000_0000h   8:0 tags in use
   040h    QUEUE_BASE_LO        RW    0000_0000h   31:12 base bits 31:12
   044h    QUEUE_BASE_HI        RW    0000_0000h   31:0 base bits 63:32
   048h    QUEUE_ATTR           RW    0000_0000h   11:0 size_m1, 13:12 class, 18:14 func, 28:19 cqid
   04Ch    QUEUE_CMD            RW    0000_0000h   9:0 queue, 17:16 op (1 create, 2 delete, 3 read), 24 REFUSED (read only)
   050h    QUEUE_HEAD_TAIL      RO    0000_0000h   11:0 head, 27:16 tail, 28 valid, 29 listed, 30 failed
   054h    QUEUE_LINK           RO    0000_0000h   9:0 link, 11:10 class, 23:12 size_m1
   058h    DELETE_STATUS        RO    0000_0000h   9:0 queue of the last accepted delete, 31 PENDING
   080h    NS_SIZE_LO           RW    0000_0000h   31:0 NSZE bits 31:0
   084h    NS_SIZE_HI           RW    0000_0000h   31:0 NSZE bits 63:32
   088h    NS_FUNCTIONS         RW    0000_0000h   31:0 attached functions, bit f for function f
   08Ch    NS_CMD               WO    .            7:0 namespace index (NSID - 1), 8 FORMAT_4K, 9 VALID,
                                                   10 WRITE_PROTECT (release 1.1)
   ======  ===================  ====  ===========  ==========================================================

Register behaviour:

* A write to ``QUEUE_CMD`` runs the operation on the queue named in it, with
  the fields of ``QUEUE_BASE_LO``, ``QUEUE_BASE_HI`` and ``QUEUE_ATTR``. For
  create and read, its APB transfer ends when the queue word has been read
  and written. For delete, it ends when the delete has been accepted or
  refused, and ``DELETE_STATUS`` then shows the delete pending until it is
  done. The
  operation read (op 3) fills ``QUEUE_HEAD_TAIL`` and ``QUEUE_LINK`` from the
  queue word. ``QUEUE_CMD`` reads back the last operation and its REFUSED bit.
  An operation with op 0 does nothing.
* A write to ``NS_CMD`` writes namespace entry ``index`` from ``NS_SIZE_LO``,
  ``NS_SIZE_HI``, ``NS_FUNCTIONS`` and its own bits, and its APB transfer ends
  when the entry has been written. A command checked after that transfer uses
  the new entry, and a command stalled in parse's command register uses what
  it reads when it moves on. Namespaces are not read back. In release 1.1,
  WRITE_PROTECT is written with the rest of the entry, so software changes a
  namespace's protection by writing its whole entry again. Release 1.0
  ignores bit 10 and stores it as zero.
* ``ECC_INJECT`` flips bit A and bit B (0 to 127) of the next queue word
  written to any bank, when their enables are set; the enables then clear.
  With bit A equal to bit B and both enables set, the bit is flipped twice and
  the word is written unchanged. One flipped bit is corrected on the next read
  of that word, written back, counted and logged with
  ``IRQ_STATUS.ECC_CORRECTED``. Two give a fatal error: ``STATUS.FATAL`` and
  ``IRQ_STATUS.ECC_FATAL`` are set and the log names the queue. Only a core
  reset clears it. No burst is formed after a fatal error. Bursts formed
  before it are still issued and their commands delivered, and doorbells are
  still taken.
* An event in the cycle in which a write clears its ``IRQ_STATUS`` bit leaves
  the bit set.
* ``apb_irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are
  both set, a few cycles after the event.
* A write to ``ARB_WEIGHT`` takes effect when each class's credit is next
  loaded, at the start of the next round. A write to ``ARB_BURST`` takes effect
  at the next pick.

Every queue access from APB (``QUEUE_CMD``) ends within 64 core cycles of its
request reaching the core, under any doorbell and pick traffic.

6 Context port timing
=====================

``ctx_req_valid`` and ``ctx_req_tag`` reach the context SRAMs' address pins
through a multiplexer without a register, so the SRAMs sample the tag at the
edge that ends the handshake cycle. ``ctx_rsp_data`` is registered at the
next edge, so with a handshake in cycle t the data is valid in cycle t + 2.
``ctx_req_ready`` is registered.

7 Clocks, resets and modes
==========================

7.1 Resets
----------

``core_rst_n`` and ``apb_rst_n`` are asynchronous at the port. Each passes a
two-flop synchronizer to become a synchronous reset of its domain. In
``scan_mode`` the synchronizers are bypassed.

.. table:: Reset lengths and effects

   ==========  ====================  ====================================================
   Reset       Minimum length        Effect
   ==========  ====================  ====================================================
   core_rst_n  32 core_clk cycles    Clears the core domain, then scrubs the queue banks
               (40 ns)               and namespace table for 256 cycles, frees every tag,
                                     deletes every queue and namespace, and returns every
                                     register to its reset value. In release 1.1 the scrub
                                     also clears the write protection of every namespace.
   apb_rst_n   4 apb_clk cycles      Returns the APB slave and its side of the handshake
               (40 ns)               to idle. Core registers, queues and namespaces keep
                                     their values.
   ==========  ====================  ====================================================

The core reset length lets the APB side see the core in reset through its own
two-flop synchronizer (three APB cycles, 30 ns), so that an APB access in
progress ends. At the 1066 MHz grade's 0.937 ns the 32 cycles
last 29.98 ns; the APB side then sees ``core_ready`` low, which the reset
and the 256-cycle scrub hold for 288 core cycles, and the minimum stands
(CFU specification, section 17.4). The APB reset length covers the APB
synchronizer and one cycle to clear the slave.

While the core is in reset or scrubbing, ``db_ready``, ``axi_rready``,
``tr_ready``, ``ctx_req_ready`` and ``axi_arvalid``, ``sr_valid``,
``ctx_rsp_valid`` are 0, and APB accesses end with ``apb_pslverr`` and read
0. An access in progress when the core reset starts ends in one of two ways.
If the APB side sees its acknowledge while it still sees the core ready,
the access completes with its whole answer, as it would have without the
reset. Otherwise it ends with ``apb_pslverr`` 1 and ``apb_prdata`` 0. It
never ends with part of its answer.
``STATUS.READY`` rises when the scrub ends, 256 + a few cycles after the reset
is released.

The AXI bridge, the FTL's sub-request consumer and the DTE are reset with the
core domain, because tags and bursts held outside do not survive a core reset.

7.2 APB handshake
-----------------

The APB side raises a request only while its synchronized acknowledge is low.
The core copies address, data and direction when it first sees the
synchronized request, and uses only that copy. The core drops a request
whose synchronized request falls before the access has started. An access
that the core has already started is completed in the core with its own
copied address and data, but is not acknowledged, so software treats an
access cut by an APB reset as of unknown effect. After an APB reset alone, an
access in the first cycle after the reset completes normally, and no access
from before the reset is completed by it.

``apb_clk`` may stop between APB accesses. ``apb_rst_n`` must be applied only
while the clock runs, and ``apb_irq`` follows the interrupt level only while
the clock runs.

7.3 Modes
---------

.. table:: Modes

   ======  ========  =========  ======================================
   Mode    scan_en   scan_mode  Clocks
   ======  ========  =========  ======================================
   func    0         0          core_clk 1.25 ns, apb_clk 10 ns
   shift   1         1          both 10 ns
   ======  ========  =========  ======================================

8 Ordering where requests meet
==============================

The outcome where two requests meet on one queue, tag, namespace or resource
is given below.

.. table:: Ordering rules

   ==========================================  =====================================================================
   Requests                                    Outcome
   ==========================================  =====================================================================
   Doorbell and pick on one queue              Serialized on the queue word by the queue interlock, in either order;
                                               the pick sees the new tail if the doorbell wrote first, and the queue
                                               stays listed while entries remain.
   Two doorbells on one queue                  Applied in arrival order; the last tail wins.
   Doorbell and delete on one queue            Serialized; a doorbell after the delete is an error (queue not valid).
   Doorbell and create on one queue            Serialized; a doorbell before the create is an error.
   APB queue access and doorbells              The APB access waits at most 8 cycles for its bank, then takes the next
                                               read and write slots; it ends within 64 core cycles.
   APB access during core reset or scrub       Ends with PSLVERR and read data 0, and changes nothing; one already
                                               acknowledged may complete with its whole answer (section 7.1).
   Context read and context write on one tag   The read returns the context as it was before the write.
   Context read and write on the port          The read wins; ctx_req_ready drops for one cycle when a write has
                                               waited one cycle.
   Tag return and allocation of one tag        The tag is free from the cycle after the return.
   Namespace write and lookup                  A command whose lookup starts after the NS_CMD transfer ends uses the
                                               new entry; one in parse during the write may use either. In release
                                               1.1 this holds for WRITE_PROTECT as for every field.
   Weight or burst write during arbitration    Weights at the next credit load of each class; burst at the next pick.
   Staged read and R beats                     The staged read wins; axi_rready is low in those cycles.
   Read error and younger staged commands      Section 3.4: older commands delivered, the failed burst from its bad
                                               beat and every younger command of the queue discarded.
   Bursts of different queues                  Order between queues is free.
   APB queue read and a ring edit in flight    The read returns the link as stored; an edit in flight may change it
                                               afterwards.
   ==========================================  =====================================================================
