===============================
Sittang-CFU protocol models
===============================

1 Design
========

The ordering and replay rules of the fetch path and the class rings of the
state loop are checked by two Murphi models before the RTL is written. They
stand in ``model/`` and are run by ``make -C model`` (``make model`` at the
top), outside CI, with the ``rumur`` package of the distribution. The
generated C is compiled with ``-O2 -mcx16`` and run with 4 threads and at
most 6 GB. Build products go to ``build/model/``.

The message model covers doorbells, picks, the tracker, AXI read returns and
release to parse. The state-loop model covers the bank RMW pipelines and the
class ring cycle by cycle. Both run at the smallest size at which requests
collide. Idle fields are left undefined so that idle hardware adds no states.

The two models, measured on the project machine, are summarized below.

==========  ==================  ==========  ===========  ========  ==========
Model       File                States      Rules fired  Run time  Peak memory
==========  ==================  ==========  ===========  ========  ==========
Messages    cfu_messages.m      5,015,648   22,985,912   95 s      308 MB
State loop  cfu_state_loop.m    4,393,843   13,119,409   244 s     244 MB
==========  ==================  ==========  ===========  ========  ==========

Run times include the liveness proof, which takes about three quarters of
the state-loop time and runs mostly on one thread. Both models report no
error.

2 Message model
===============

2.1 Content
-----------

A queue holds its tail, head (entries picked), the count of commands
delivered to parse, the listed, failed and delete-pending bits, and a
generation bit that changes at each create. A command is named by queue,
generation and submission index, and each of its two beats carries that
name into its staging slot.

The events are: a doorbell; a pick of a listed queue, which takes up to the
burst size and unlists the queue when it is left empty or failed; burst
formation into the single held burst of fetch; issue of the held burst to a
free tracker entry, whose number is the ARID; one R beat of an outstanding
ARID, OKAY or an error, in order within an ID and in any order across IDs;
release of one command to parse; the freeing of an entry; and the APB
delete, delete completion and create. Release to parse and bypass are one
event in this model, since they differ only in timing.

The sizes are listed below.

==========================  =====
Item                        Size
==========================  =====
Queues                      2
Tracker entries (ARIDs)     2
Commands per burst          1 or 2
Commands per queue life     3
Pick pipeline               1
Held bursts in fetch        1
==========================  =====

2.2 Checks
----------

A message that a state does not expect is an assertion: an R beat for a
free ARID or for a burst other than the one the entry holds, and an AR on an
ARID that is still outstanding. Each command reaching parse must carry equal
halves, the right queue and generation, the next submission index of its
queue, and an index below the first failed command of the queue, and its
queue must not be pending delete. Invariants require one tracker owner for
every outstanding ARID, a listed bit on every valid queue with work that is
neither failed nor pending delete, and, whenever nothing is in flight, that
every command picked before the first failure has been delivered. A
liveness property requires that every state can reach one where nothing is
in flight and every valid queue is empty or failed, so tracker entries
always come free. A state with no enabled event is an error.

2.3 Left out
------------

The model leaves out the arbiter order (any listed queue can be picked,
and the state-loop model checks the order), the 4 KiB and ring-wrap limits
on a burst (they only shorten bursts), parse checks and split, tags and the
context port, SEC-DED, and resets.

3 State-loop model
==================

3.1 Content
-----------

The model is one clock rule. In each cycle it starts at most one operation
per bank, finishes cycle 2 of the operations that reached it, and then runs
cycle 1 of the others. A bank is a single-port macro that samples the read
address at the end of cycle 0 and writes at the end of cycle 2, so a start
is refused in a cycle in which the bank writes. The queue interlock refuses
an RMW on a queue that has an RMW in cycle 1 or 2. A pick starts only from
the registered `next`, and not in the cycle after another pick started.

The operations are the pick, the doorbell RMW, the link RMW of a ring edit,
and the link-only read of the delete walk. In each bank the start is chosen
freely among the ready requests, and a cycle may start nothing, which stands
for the slot taken by another class or by APB. A pick and a doorbell never
start in the same cycle. A link RMW that is ready is passed over only for a
pick: it never starts in a cycle in which a pick starts, nor on a bank whose
pick is in cycle 1, and otherwise it starts.

The class registers are `cur`, `next`, the edit table and the walk state.
The queue word holds the link, the count of entries (0 to 2, one taken per
pick), and the listed and valid bits. A delete is requested by APB and a
deleted queue can be created again.

The sizes are listed below.

==========================  =====
Item                        Size
==========================  =====
Queues                      3
Banks                       2 (queues 0 and 2 share bank 0)
Classes                     1
Entries per queue           0 to 2
Edit table entries          3
Deletes in progress         1
==========================  =====

3.2 Checks
----------

Invariants require that the corrected links from `cur` form one cycle that
holds exactly the listed queues, that `next` is the corrected successor of
`cur`, that the listed bit of a word agrees with the ring except for a queue
pending delete, that a deleted queue is neither listed, `cur`, `next`
nor the target of a pick, and that a queue has at most one edit whose link
write has not started. Each link write asserts that it carries the newest
edit of its entry. A pick asserts that its queue is listed, valid and
has work. Fairness is checked from the side of queue 0: no other queue is
picked twice while queue 0 stays listed without a pick. The walk asserts
that it never ends its search while the deleted queue is listed. A liveness
property requires that every state can reach an empty ring with an empty
edit table and no delete.

3.3 Left out
------------

The model has one class, so urgent priority and WRR credits are not
covered, and other classes appear only as lost bank slots. The failed bit is
not modelled, because a pick treats a failed queue like an empty one. APB
accesses to queue words, the reset scrub, SEC-DED and the doorbell and APB
aging counters are left out, and the free choice of start covers every
priority order they can give. Fairness is observed for one queue, and the
edit table has 3 entries, because with fairness observed for every pair and
4 entries the run took 9 minutes (9.2 million states). A doorbell arrives
only for a valid queue, though it can still meet a queue whose delete
completes while it waits, because with the link priority and the merge of
section 5.3 the full model took 377 s (6.2 million states). The design's
rule that a pick waits while a delete walk read is requested is not
modelled, so the model allows more orders there than the design.

4 Running
=========

The targets are listed below.

===================  ===========================================================
Target               Action
===================  ===========================================================
``check``            builds and runs both models, fails unless no error is found
``faults``           runs each fault variant, fails unless each finds its error
``clean``            removes ``build/model``
===================  ===========================================================

A fault variant sets the model constant `FAULT` to its number in a copy
under ``build/model/``, and the counterexample trace stays in its log there.

5 Findings and decisions
========================

5.1 Read errors and the tracker
-------------------------------

The first form of the fetch rule freed an entry at an error response and
discarded every later return of the queue. Both are wrong. An entry freed at its first bad beat
still has beats on the way, so its ARID gets a second owner when the entry is
reused (fault 1). Discarding by arrival time loses a command of an older
entry whose last beat arrives after a younger entry failed (fault 2), and
lets a younger entry that was already staged be released after the failure.

The decisions are the following.

1. An error takes effect in submission order. The failed entry keeps the
   commands before the command of its first bad beat. Every younger entry of
   the queue, by the age matrix, sends nothing, and so does every entry
   issued later for a failed queue. Older entries of the queue are not
   affected. The queue is marked failed.
2. An entry and its ARID are freed only after RLAST and after every command
   it may still send has reached parse. When the failed entry is not the
   oldest of its queue, its good commands wait in staging, so RLAST alone
   is not enough.
3. A command is bypassed to parse when both of its beats are OKAY and its
   entry is the oldest unreleased entry of the queue. A later bad beat does
   not recall it.
4. An entry whose commands are all discarded still blocks younger entries of
   its queue until it is freed, which is at its RLAST.
5. A doorbell on a failed queue updates the tail and does not list the
   queue. A pick of a failed listed queue removes it and issues nothing.

5.2 Delete in the fetch path
----------------------------

6. From the delete request on, no command of the queue is delivered. Staged
   and returning commands of the queue are discarded, a pick of it in the
   pipeline forms no burst, and its held burst is dropped at issue instead of
   taking an entry.
7. The delete completes when the queue is unlinked and no pick, held burst
   or tracker entry of it is left. Without the held-burst term the burst
   is issued after the delete and its commands reach parse (fault 3).

5.3 Class ring
--------------

8. The class registers are updated in one cycle in this order: the removal
   of a pick in cycle 2, the insertion of a doorbell in cycle 2, the
   predecessor rewrite of the delete walk, and the cycle 1 update of a pick.
   Each sees the result of those before it in the same cycle.
9. In cycle 1 a pick makes its queue `cur`, records the old `cur` as the
   queue's predecessor, and sets `next` to the corrected link. If cycle 2
   removes the queue, the edit writes the corrected link into the
   predecessor, `cur` returns to the predecessor unless an insertion has made
   a newcomer `cur`, and `next` is moved on if it names the queue. A queue
   that is its own predecessor is a ring of one, and its removal empties the
   ring without an edit.
10. An edit enters the table in the cycle it is decided and is applied to
    reads that return in that cycle. It leaves at the end of the cycle in
    which its link write takes place, so a read that sampled the old word
    and returns in that cycle is still corrected. Retiring it at the start
    of that cycle lets the delete walk read a stale link.
11. Link RMWs start in table order, at most one a cycle, ahead of doorbells
    and walk reads in their bank, but never in a cycle in which a pick
    starts or on a bank whose pick is in cycle 1. The writes then land in
    table order and the newest entry for a queue is the one applied. An
    edit on a queue whose entry has not started its write replaces that
    entry's link and takes no entry, so a queue has at most one entry
    waiting. A write takes its link when it starts, and a merge into an
    entry whose write has started loses the edit (fault 6). A merge counts
    as an edit of its class for the restart of the delete walk.
12. A pick, a doorbell RMW or a walk read starts only while the edit table
    has a free entry for it and for every such operation already in flight,
    because a decision in cycle 2 cannot wait. With 4 entries and no such
    stall the table overflowed when link RMWs queued behind the interlock.
13. A doorbell RMW on a queue waits while the edit table holds an edit whose
    target is that queue. The insertion writes the queue's own link
    directly, and an older edit left from a removal would otherwise
    overwrite it.
14. Walk reads use the bank port but not the queue interlock, because the
    edit table covers pending link writes. The walk issues a read every
    2 cycles, since the next address is known at the end of cycle 1.
15. A doorbell on a queue that is pending delete or deleted is dropped in
    cycle 2, with no tail update and no insertion.
16. A pick of a queue pending delete removes it like an empty queue if the
    walk has not yet unlinked it. After the unlink, a pick of it still in
    the pipeline changes neither `cur` nor `next` and makes no edit.
17. The delete completes only when no RMW of the queue is in flight, since
    it writes the queue word. A create is refused while an RMW of the queue
    is in flight.

5.4 Delete walk
---------------

A restart rule that restarts the walk from `cur` only when a ring edit
lands on the queue the walk stands on or has passed is not enough. The walk starts at
`cur`, and `cur` can be a queue whose pick is between cycle 1 and cycle 2.
When that pick removes the queue, its edit lands on the predecessor, which
is behind the walk, and the walk then takes the removed queue as the
predecessor of the deleted one (fault 5). A removal of a ring of one and
an insertion into an empty ring make no edit at all, and a walk that read
the deleted queue as a ring of one then empties a ring that has since been
refilled.

The walk follows these rules.

18. The walk first reads the deleted queue's link. It then starts at `cur`
    and reads one link at a time through the edit table.
19. It restarts from `cur` when an edit lands on, or removes, the queue it
    stands on or a queue it has passed. It reads the deleted queue's link
    again when an edit lands on that queue. The removal of a ring of one and
    an insertion into an empty ring count as edits on their queue. A read in
    flight at a restart is discarded.
20. When the corrected link equals the deleted queue, the walk decides the
    rewrite at once from the corrected view, and sets `cur` to the
    predecessor if `cur` names the deleted queue and `next` to its successor
    if `next` names it. When the walk stands on the deleted queue and its
    link points to itself, the ring is emptied.
21. When the corrected link returns to the start or to a passed queue, the
    queue is not listed and the walk ends.

5.5 Where the models differ from the design
-------------------------------------------

The message model drops every command of a queue from its delete request on,
and drops a held burst of that queue at issue. The design delivers the
bursts of a deleted queue that are already in flight in order (CFU ports,
registers and ordering, section 3.5). Both refuse a create of the queue until
the drain has ended, so no command of the old ring can reach the new queue in
either, but at the sub-request port the model checks the stricter rule, not
the design's. The directed test of the held burst (section 6) therefore
expects the design's outcome: the old burst is issued and delivered, and the
delete ends only after it has drained.

The models let a doorbell on a failed queue write the tail and leave the
queue unlisted. The design drops it as a doorbell error and leaves the tail
unchanged. The models keep no tail, so their results do not depend on it.

6 Counterexamples and directed tests
====================================

Each fault variant below is run by ``make -C model faults`` and must fail.
The table gives the error it finds and the shortest trace.

=======  ==================================  ====================================================
Variant  Error found                         Trace
=======  ==================================  ====================================================
msg 1    two owners of one ARID              one-command burst, SLVERR on beat 0, entry freed
                                             while beat 1 is outstanding
msg 2    command lost                        queue 1 bursts E0 and E1, E0 beat 0 OKAY, E1 beat 0
                                             SLVERR, E0 beat 1 then dropped
msg 3    command of a deleted queue          burst held in fetch, delete completes, burst
                                             issued and delivered
loop 1   `cur` not predecessor of `next`     ring {A} with A's last entry picked, B inserted
                                             after A in A's cycle 1, A reads A.link = A
loop 2   `cur` not predecessor of `next`     newcomer inserted after `cur` without becoming
                                             `cur`
loop 3   ring holds an unlisted queue        ring {Q}, delete Q, walk reads Q.link = Q, Q's
                                             last pick empties the ring and B is inserted,
                                             the walk then empties the ring and loses B
loop 4   queue served twice in a round       a queue left with work is picked again at once
loop 5   deleted queue left in the ring      ring Q, C, B with B's last pick in flight, walk
                                             starts at B, B removed, walk rewrites B.link
loop 6   link write lost an edit             ring {1}, doorbell 0 inserts (1.link = 0), pick
                                             of 1 removes it (0.link = 0), both writes
                                             start, doorbell 2 inserts after 0 and merges
                                             into the started write, 2 drops out of the ring
=======  ==================================  ====================================================

The sequences below must each become a directed test in the testbench. The
queue names stand for queues of one class with the bank noted, and
"one entry" means the doorbell leaves one command to fetch. AB is 1 unless
given.

The tests are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Test
     - Stimulus
     - Expected outcome
   * - O1 ring link race
     - P (bank 0) gets 3 entries, Q (bank 1) one entry, both high, so the
       ring is {P, Q} with `cur` P. Q is picked and left empty. The pick of
       P follows 2 cycles later, ahead of the link RMW on P. Then a
       doorbell on Q.
     - Until the second doorbell only P is fetched, one burst per pick. After
       it, P and Q alternate. Q is never fetched while it has no entry.
   * - insert during pick
     - A (bank 0) alone with one entry. A doorbell on B (bank 1) whose cycle 2
       is swept from 3 cycles before to 3 cycles after A's pick.
     - A's burst, then B's burst, each once. No further pick of A. Idle
       status once B's burst drains.
   * - O4 insertion order
     - R and S get 4 entries each. N1 and N2 get one entry and are rung again
       as soon as their burst is issued, for 40 picks.
     - Between two picks of R there is exactly one pick of S and at most one
       of each of N1 and N2. Every listed queue is picked once per round.
   * - reinsert with pending edit
     - A and B with one entry each, B picked, then A picked 2 cycles later,
       so the ring empties with A's link edit pending. Doorbells on A and B
       in the next 4 cycles.
     - Both are fetched again once each, and the class then goes idle. No
       third burst.
   * - delete walk restart
     - Ring A, P, Q with `cur` A, `next` P. A and Q have 4 entries, P one.
       APB deletes Q, swept so that the walk's read of A.link returns from
       2 cycles before to 2 cycles after the removal of P.
     - No burst of Q after the walk's rewrite. The ring ends as {A}. The
       delete shows pending and then done. A keeps being fetched.
   * - delete walk at picked cur
     - Ring Q, C, B with `cur` C, `next` B. Q and C have 4 entries, B one.
       APB deletes Q, swept so that the walk starts while B's pick is in
       cycle 1 or cycle 2.
     - As for delete walk restart: no burst of Q after its unlink, C keeps
       being fetched, and the delete completes.
   * - delete ring of one
     - Q alone with one entry. APB deletes Q as Q is picked, and a doorbell
       on B lands in the same cycle as Q's removal.
     - Q's burst at most once. B is fetched. The delete completes and the
       class is not left empty while B has work.
   * - read error order
     - Q gets 6 entries, AB 2, so E0 (commands 0, 1), E1 (2, 3) and E2 (4, 5)
       are issued. The host returns E1 first with SLVERR on its first beat,
       then E2 all OKAY, then E0 all OKAY. A second run returns E0's first
       beat before E1's error and its second beat after it.
     - Commands 0 and 1 reach parse in order, 2 to 5 never do. The failed
       bit is set, the log names Q and E1's ARID, the interrupt is raised.
       A later doorbell on Q issues nothing. Other queues keep flowing.
   * - error after bypass
     - Q gets 2 entries, AB 2, one burst. Beats 0 and 1 OKAY, beat 2 SLVERR,
       beat 3 OKAY with a gap of 10 cycles before it. A second run has an
       older burst of Q still outstanding, returned last.
     - Command 0 reaches parse (in the first run before beat 2 arrives),
       command 1 never does. No AR reuses the ARID before beat 3. In the
       second run command 0 follows the older burst's commands.
   * - ARID held to RLAST
     - One-entry burst of Q, beat 0 SLVERR, beat 1 OKAY 20 cycles later,
       with other queues ringing so that a free entry is wanted.
     - No AR carries that ARID until after beat 1. Nothing of Q reaches
       parse.
   * - delete with held burst
     - Tracker filled with bursts of A whose returns are held back. Q gets
       2 entries, is picked and its burst waits in fetch. APB deletes Q,
       then A's returns are released. Then Q is created and given 1 entry.
     - The delete shows pending until the held burst is dropped. No AR for
       the old Q is issued. After the create, parse sees only the new
       command of Q.
