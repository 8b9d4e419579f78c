.. ===========================================================================
.. rtl-freeze.rst : RTL freeze of cfu
.. ===========================================================================

==========
RTL freeze
==========

The RTL is frozen at commit ``7d4a025``. After it, an RTL change needs a
reason from a report, a review or a failing test, and is recorded here.

The freeze follows these results on that RTL.

=================================  ======================================
Check                              Result
=================================  ======================================
Bench, twelve runs                 pass, 3.2 s together
Coverage                           99.5% of lines, 98.0% of branches
Mutants                            29 of 30, 19 of 20 in control logic
Gate simulation, synthesized and   pass from three random starts and all
final netlists                     ones (sign-off, run 006)
Equivalence and RTL match          pass (sign-off, run 006)
Crossings                          pass (sign-off, run 006)
=================================  ======================================

The last RTL changes before the freeze were the reset bypass kept as one
AND-OR cell (``bc789ea``), so that the crossing check sees the raw reset
ports blocked in functional mode, the delete that waits for the drain flags
to settle (``4ac3016``), and the arbiter's assertions held off while the
reset is unknown (``7d4a025``).

Release 1.2
===========

Release 1.2, the 933 MHz grade, changes no RTL. It builds release 1.1's
patched copy (``eco/nswp/rtl.patch`` on the frozen RTL), which passes the
locked bench at 1.07 ns in the grade's sign-off (Run 016). An RTL change
for timing would have needed a placed or routed path report under the
sign-off constraints that Vt, sizing and placement could not meet; the
grade's layout met 1.070 ns without one (Run 015).

Release 1.3
===========

Release 1.3 changes no RTL. Its spare cells exist in the layout alone, and
the final netlist without them equals release 1.1's patched RTL, which
sign-off's ``equiv`` and ``rtl`` also pass with the spare flops in the
netlist (Run 018).

Release 1.4
===========

Release 1.4 changes the RTL by a patch on release 1.1's patched copy
(``eco/wzr/rtl.patch``): the ``CTRL.WZ_REJECT`` register and its read-back
in ``cfu_regs``, a port of ``cfu_parse`` and one term of its
``opcode_bad``. The reason is a change of function, the refusal of Write
Zeroes that firmware needs when it stops advertising the command (CFU
specification, section 16). The frozen RTL and the locked bench stay as
they are, the bench change is ``eco/wzr/tb.patch``, and the patched copy
passes its bench, coverage and mutants in CI and in sign-off (Run 019,
Run 020).

Release 1.5
===========

Release 1.5, the 1066 MHz grade, changes no RTL. It builds release 1.4's
patched copy, and ``eco/g1066/`` holds a testbench patch alone, which sets
the run allowances as time and prints the run's period. An RTL change for
timing would have needed a placed or routed path report under the grade's
constraints that Vt, sizing and placement could not meet. Attempt 1's
routed report left ``axi_arready`` 54.8 ps short at fetch's clock-gate
enables, and the layout met it without an RTL change by splitting those
gates, barring the DC gates and synthesis at high effort (Run 021). The
AR handshake at the port is release 1.4's.

Release 1.6
===========

Release 1.6 changes no RTL. It changes cell masters in release 1.5's
layout (Run 023).

Release 1.7
===========

Release 1.7 changes the RTL by a patch on release 1.4's patched copy
(``eco/r17/rtl.patch``), for three failing rules of the requirements and
the interface: the burst rate over banks (fetch's free-slot count and
queue state's room count), the wait of a staged command that is free to go
(rotating choice in ``cfu_stage``) and the APB answer at a core reset (no
reset on the answer in ``cfu_regs``). Each reason is a test that fails on
release 1.6's RTL (CFU specification, section 19.3). ``eco/r17/check.patch``
adds the assertion ``answer_held`` to ``cfu_apb``, and ``eco/r17/tb.patch``
the tests. The patched copy passes its bench, coverage and mutants in CI
and in sign-off (Run 025, Run 026).

Release 1.8
===========

Release 1.8 changes the RTL by a patch on release 1.7's patched copy
(``eco/r18/rtl.patch``), for one failing rule of the requirements: one
burst every two cycles while successive picks fall in different banks,
which release 1.7 missed when each pick empties its queue (3.25 cycles a
burst). The arbiter merges an edit into the waiting entry of its queue,
and queue state starts a link write only between picks. The reason is a
test that fails on release 1.7's RTL (CFU specification, section 20.3),
and ``eco/r18/tb.patch`` adds it. The patched copy passes its bench,
coverage and mutants in CI and in sign-off (Run 027).
