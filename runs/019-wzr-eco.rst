.. ===========================================================================
.. 019-wzr-eco.rst : WZ_REJECT patch on release 1.3's spare cells
.. ===========================================================================

==============================
Run 019: WZ_REJECT ECO
==============================

1 Result
========

The metal-only ECO of release 1.4 (``flow/wzr_eco.tcl``,
``flow/held_route.tcl``, ``flow/wzr_load.tcl``, ``make wzr-gds``) joins 10
spare cells of groups g07 and g39 to release 1.3's netlist, routes the 23
nets that the patch changes on M2 to M5 with every other wire held, and
gives flow timing equal to release 1.3's. No cell was added, removed,
resized or moved. The stage from release 1.3's final database to the GDS
takes under two minutes with 8 threads, the held routing 19 s of it. Its
last trial is the layout that Run 020 rebuilds and signs off.

From the stages::

    check_taps: all 8 tapped nets carry their terms
    wzr: u_regs._0926_ is the read data of u_regs.cross_rdata[1]$_SDFFE_PP0P_, through u_regs._2221_
    wzr: scan hop u_stage.older_q[3][13]$_SDFF_PP0_ to u_stage.older_q[3][14]$_SDFF_PP0_ on u_stage._00526_, both on clknet_leaf_87_core_clk
    wzr: 23 nets to route: 10 new, 2 tie nets, the rest tapped
    held_route: 45090 nets held as special wiring, 985480 shapes
    held_route: 23 nets routed, 537.1 um of wire, 582 vias, 0 violations, 19 s
    wzr: 0 router markers on the patched layout
    wzr      ss  setup_wns     44.4  setup_tns        0.0  hold_wns     25.7
    wzr      ff  setup_wns    208.8  setup_tns        0.0  hold_wns     12.0

Release 1.3's final stage gave the same four figures on its own extraction.

2 Choices
=========

The tapped nets were found by tracing release 1.3's netlist from the
registers that the RTL names and then confirmed by simulation against the
RTL's terms (``make wzr-taps``). The core reset's buffer tree has nets with
wires on M6 and M7 (``net3192``, ``net2452``), which the held masks forbid,
so the patch taps ``net2449``, a branch of the same tree with wires up to
M4, and the register takes the active-high reset through a NOR2.

Every timing path that the patch enters had over 470 ps of setup slack at
SS in release 1.3 (through ``u_parse._1997_`` +520.9 ps, through the read
data ``u_regs._2221_`` A2 +475.3 ps, through the ``CTRL`` write enable
+631.4 ps). The register sits beside its inputs and the read data in
g07, and the long quasi-static wire of ``WZ_REJECT`` runs about 200 um to
the opcode term, whose paths had more slack than the read-back's, driven by
g07's ``BUFx4``. It arrives with +280.9 ps of setup slack at SS, so no
second buffer was needed.

g07's leaf holds 20 chain-adjacent pairs. The register joins
``older_q[3][13]`` to ``older_q[3][14]``, both within 2 um of the group,
whose hop net has no wire above M5. Its scan enable comes from ``net410``,
the copy of ``scan_en`` that 12 of the pairs' far flops use. ``net409``,
which 7 others use, has wires on M6 and M7.

3 Trials
========

The first equivalence run of the project's own check on the patched netlist
ended undecided after 13 minutes: the solver found no partner for
``spare_g07_flop0`` and called the RTL's ``u_regs.wz_reject`` constant.
With the flop renamed as the RTL's register in the check's copy of the
netlist (``EQUIVALENCE_RENAME``), the check ends EQUIVALENT in about a
minute.

Sign-off's ``equiv`` against the flat synthesis of the patched RTL failed
with 12 macro inputs of the queue state's parity trees undecided, as
release 1.1's had. Against the netlist composed by unit (CFU
specification, section 16.3) it passes, 6 of 6 items.

4 Checks of the layout
======================

A full sign-off of the last trial (``signoff run signoff/cfu_wzr.toml``,
in a folder of its own) passed every check that had finished when Run 020
started, ``frozen``, ``slack``, ``equiv`` and ``rtl`` among them. The own
scripts on it: rule report 98.22% of 1,521.9 um of trunk wire on M6 and M7,
0 of 20,421 padded cells without their free site, 0 shapes on the reserved
tracks; Vt count 3.02% SLVT of 44,160 cells; utilization 52.21% and 53.95%;
2,462 hold buffers; every pin of the used cells timed with positive slack
in the functional mode (``make wzr-new-paths``). The scan rule check
passes with ``spare flops 86, 1 used, 85 tied off and unloaded`` and chain
3 at 1,147 flops, the shift simulation passes through all eight chains,
also with ``apb_clk`` 2.5 ns late, and the reset simulation leaves no
control output unknown. The mask list finds M2 to M5 and V1 to V4
changed and every other layer equal.

The bad inputs all fail as they must: ``make wzr-test-checks`` (the spare
map's and leaf-wire check's eleven and the scan and reset simulations'
nine, on release 1.4's layout with its used list), ``make
wzr-test-spare-1.3`` (the same on release 1.3 with a test list), ``make
wzr-test-held-route`` (eleven) and ``make wzr-test-mask-list`` (three,
and release 1.3's GDS against itself passes).

The testbench patch was written from the function alone. On the patched
RTL the twelve bench runs pass (3.1 s in all), coverage is 99.67% of lines
and 98.24% of branches, and 29 of 30 mutants are caught, 19 of 20 in
control logic; no mutant fell in the new logic, and the survivor is
release 1.1's. Seven faults planted in a copy of the RTL (the bit ignored,
delayed 40 cycles, taken when the command enters parse, 01h refused too,
bit 1 not readable, no reset, written from data bit 0) each fail the
``wz_reject`` run.

5 Not checked
=============

The random test's watchdog ends seeds 15 and 67 of 80 at 1.07 ns with the
unchanged release 1.3 bench too; these seeds are not in the bench list.
In shift mode the project's timer leaves the paths that start behind a
clock gate untimed (the gate's test enable is held at 1), so the new-path
table lists them as untimed there, and sign-off's shift timing covers them.
