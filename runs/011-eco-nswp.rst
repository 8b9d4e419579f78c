.. ===========================================================================
.. 011-eco-nswp.rst : ECO nswp, write protection on release 1.0's layout
.. ===========================================================================

======================
Run 011: ECO nswp
======================

1 Result
========

Release 1.1 adds namespace write protection to release 1.0's routed layout
as an ECO. Make rebuilt release 1.0 from its unchanged files and found its
final DEF equal to the released one (SHA-256 ``3b154f32...abf30a3``, in
``eco/nswp/release-1.0.sha256``). The ECO stage then added 9 cells,
removed 3 tie cells, and moved and resized no start cell. The full
sign-off of the ECO configuration (``make nswp-signoff`` with ``--record``,
flow of commit ``4ed3b89``) gives SIGNOFF PASS, and every own script passes
on the ECO layout::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  rtl          7 of 7 items passed
    PASS  rebuilt      3 of 3 items passed
    PASS  goals        8 of 8 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cfu_nswp: 30 passed; not applicable: antenna, levels, faults, record

    figures: cells_added=9 cells_removed=3 cells_resized=0 cells_moved=0 nets_rerouted=31

2 Patch
=======

The patched RTL was synthesized by the release's script and compared with
release 1.0's synthesized netlist register by register, with the new stage
register cut into an input of both (``make nswp-compare``)::

    compare_points: 85 points differ, 0 undecided, 85 listed
           2  u_ctx.u_cx1.u_macro.wd_in[*]
           1  u_parse.u_ns.u_macro.wd_in[*]
          64  u_split.lba[*]$_DFFE_PP_:data
          16  u_split.remaining[*]$_DFFE_PP_:data
           2  u_split.status[*]$_DFFE_PP_:data

Simulating release 1.0's final netlist against terms of its RTL found the
nets of the single-sub-request decision (``_0621_``, an OR3 in parse that
feeds split's LBA and count logic), of the 80h status term (``_0254_``) and
of NS_CMD data bit 10 (``u_regs._0679_``). A first bias-free simulation
matched the complement of the single decision to two nets in the queue
state as well, because a random opcode is almost never valid; drawing the
opcode from 00h, 01h, 02h, 08h and any other value left only the two true
nets. The splice adds the stage register, six gates of the check, an AND2
behind the 80h term and an OR2 behind the single decision, and moves CX1
write data bit 90, split's status bit 5 load gate and the NS write data bit
98 gate off their tie cells.

3 Failures and fixes
====================

The first full sign-off of the ECO layout failed one check and left one
open::

    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 3 pins over; worst u_split._1732_/A2 0.3409 ns (at most 0.32),
               nswp_single_or/B 0.3396 ns (at most 0.32)
    ERROR equiv        5 of 6 items passed
          error macros: 2 of 1251 macro inputs are undecided:
               u_qstate.u_bank2.u_macro/wd_in[121], u_qstate.u_bank0.u_macro/wd_in[121]

Slew. The failure term was placed at the centre of its inputs, before its
loads were joined, and its NOR2x1 drove about 90 um of wire to CX1, split
and parse. The new gates are now placed at the centre of every pin on their
nets once all are joined, and the failure term has a NOR2x2. The worst slew
on that net fell from 0.31 to 0.15 ns at SS on the flow's own timer.

Equivalence. The synthesis builds every unit in place with the timing of
the whole design, so the patched build differs from release 1.0's in every
unit. The queue state's SEC-DED check bit 121 is a parity of 63 data bits,
built in another order by the two builds, and the sign-off command's solver
stops at its conflict limit on it. A larger patience setting left the same
two points undecided, and a 10-minute ABC run at one million conflicts on
the same miter did not decide them either. A build of the patched RTL with
only parse changed still rebuilt the queue state differently, so no choice
of RTL keeps the other units. The synthesized netlist of release 1.1 is
therefore composed by unit: parse, regs, split and ctx (whose RTL or inputs
the patch changes) and the top come from the patched build, the six other
units from release 1.0's build. Both builds are written by unit by the same
script, and make checks that release 1.0's flat netlist is rebuilt byte for
byte. With it, ``equiv`` proves all 1,251 macro inputs and 8,121 registers.
The project's own equivalence check proves the ECO's final netlist equal to
the patched RTL (EQUIVALENT).

4 Before and after
==================

The figures below are sign-off's unless marked own. Release 1.0's are those
of run 010.

.. table:: Release 1.0 and release 1.1

   ================================  =============  =============
   Figure                            Release 1.0    Release 1.1
   ================================  =============  =============
   Setup, func, SS                   +78.7 ps       +78.7 ps
   Hold, func, SS                    +30.7 ps       +31.0 ps
   Hold, func and shift, FF          +10.5 ps       +10.5 ps
   Setup, shift, SS                  +5.44 ns       +5.44 ns
   New paths, worst setup at SS      none           +107.0 ps (own)
   New paths, worst hold at FF       none           +27.7 ps (own)
   Synthesized cells                 37,866         38,198
   Placed cells                      42,988         42,994
   Hold buffers                      2,522          2,522
   Utilization, final (own)          53.47%         53.48%
   Power, TT                         47.6 mW        47.6 mW
   IR drop, worst rail               1.24%          1.24%
   Padding violations (own)          0              0 of 20,387
   Chain 5                           1,146, no      1,147, inverts
   Scan flops                        8,111          8,112
   ================================  =============  =============

The new-path figures were read on the final ECO layout with the flow's own
timer: the worst setup path runs through the single-sub-request OR2 into
split's LBA register, and the worst hold path ends at CX1 write data bit 90.
Sign-off's worst slack of the whole is unchanged. The hold-buffer count did not change because the
ECO's repair loop runs only on a miss, and none was found.

5 Not checked
=============

* The ECO's size goals were written after the first trial ECO run, with
  bounds from the plan's estimate (a few tens of gates, at most a few flops)
  rather than from the trial's figures.
* No scan pattern set exists for either release; chain 5's new length and
  polarity are checked by the shift simulation only.
* The kit has no antenna rules, and the DRC deck runs on the windows that
  the sign-off command chooses, as for release 1.0.
