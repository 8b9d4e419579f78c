.. ===========================================================================
.. 017-spare-cells.rst : spare-cell stage on release 1.2's layout
.. ===========================================================================

============================
Run 017: spare cells
============================

1 Result
========

The spare-cell stage (``flow/spare_eco.tcl``, ``make spare-eco``) places
43 groups, 559 spare cells and 43 tie cells, on release 1.2's routed
layout, with no start cell moved, resized or removed, no overflow in the
global route, no violation after detailed routing and flow timing equal to
release 1.2's. The stage runs in about a minute with 8 threads, and two
runs of it give the same database byte for byte. Its last trial is the
layout of commit ``0f75715`` that Run 018 rebuilds and signs off.

From the plan step and the stage::

    spare_plan: 12 x 8 tiles of 20 um, 43 with 50.0 um2 of cells or more
    spare_plan: 42280 gcells at 90% or more
    spare: group g26 joins region fetch in tile 7 4
    spare: 195 ungated core_clk leaves
    spare: after placement 0 start cells resized, 0 moved, 0 removed
    spare: global route leaves 0 overflowing gcell edges
    spare: 0 violations after detailed routing
    final ss  setup_wns     44.4  setup_tns        0.0  hold_wns     25.7  hold_tns        0.0
    final ff  setup_wns    208.8  setup_tns        0.0  hold_wns     12.0  hold_tns        0.0

Release 1.2's final stage gave +44.7 ps and +12.0 ps on the same
extraction. ``make spare-crossings`` counts 481 nets of release 1.2 whose
M2 wires pass over the placed groups' pins, and none on M1 or V1, which
with the 86 new or joined nets sets the goal of 710 nets rerouted
(CFU specification, section 15.6).

2 Trials
========

A first rule took a leaf only where its worst register kept 16 ps of FF
hold, 12 ps and an allowance of 4 ps for the load, measured before the
flops join it. No leaf near group g05 qualified: hold repair had brought
the worst register of nearly every leaf to between 12.1 and 18 ps, so the
stage stopped. The stage now joins the flops and measures the leaf's
registers again with the load, and takes the leaf where they keep 12 ps.

In the first routed trial the flops joined their leaves before the
incremental global route. The global router then took off parts of the
wires of 21 nets and the detailed router rebuilt them: of the leaves, one
kept 33 of its 177 wire segments and another 49 of 181. Joined after the
global route, with only the tie nets routed globally, every leaf keeps its
wire and the detailed router adds the branch, splitting a segment where
the branch meets it. The geometric check (``make spare-wires``) found one
M5 patch gone, which the new branch's wire covers; it now counts a patch
as kept where the new wire's metal covers it.

The second trial let a leaf take several groups. Sign-off's slack on it
(``--only slack``, then the full run in a folder of its own) gave output
setup at SS of +159.6 ps against release 1.2's +168.5 ps. The register of
``axi_rready`` is on ``clknet_leaf_191_core_clk``, which took the flops of
groups g16, g22 and g25, six flops and 44 um of wire on 47 um, so it
launched later. With one group a leaf, the same check gives +165.9 ps.

.. table:: Sign-off slack in ps against release 1.2, Run 016

   ======================  ===========  ======================  ====================
   Item                    Release 1.2  Several groups a leaf   One group a leaf
   ======================  ===========  ======================  ====================
   Setup, func, SS         +44.0        +42.0                   +44.0
   Output setup, func, SS  +168.5       +159.6                  +165.9
   Hold, func, SS          +29.5        +27.9                   +29.6
   Output setup, func, FF  +281.7       +277.4                  +280.4
   Hold, func, FF          +10.3        +10.3                   +10.3
   ======================  ===========  ======================  ====================

The full sign-off of the second trial passed every check but three:
``rebuilt``, since the views were not yet committed, ``record``, which
needs a run with ``--record``, and ``frozen``, whose exception named the
tie cells (``tie_spare_*``), which change nothing that the check keeps.
The exception now names the spares alone. ``equiv`` and ``rtl`` passed
with the spare flops in the netlist, so neither needs a pending row. The
goals passed with 602 cells added and 170 nets rerouted.

The tie nets were first named as their tie cells. The simulator accepted
that with a warning, but Icarus and Verilator reject a net and an instance
of the same name in one module, so the nets are now ``tie_spare_<group>_low``.

3 Checks of the layout
======================

The own scripts on the last trial: rule report 98.22% of 1,521.9 um of
trunk wire on M6 and M7, 0 of 20,421 padded cells without their free site
(release 1.2: 20,249, and 172 are the spares' flops, ``AOI22`` and
``OAI22``), 0 shapes on the reserved tracks; clock report ``core_clk``
latest 302.1 ps at SS and 184.8 ps at FF, skew 30.4 ps and 22.4 ps; Vt
count 3.02% SLVT of 44,160 cells, the spares all LVT; utilization 52.21% at
the start and 53.95% final; 2,462 hold buffers, as in release 1.2; leakage
0.0645 mW at TT and 0.593 mW at SS in the standard cells. The scan rule
check passes with 86 spare flops tied off and unloaded, the shift
simulation passes through all eight chains, also with ``apb_clk`` 2.5 ns
late, the reset simulation passes, and the equivalence check finds the
final netlist without the 602 spare and tie cells equal to the patched
RTL. Every bad input of ``make spare-test-checks`` fails as it must: the
spare map's six, the leaf-wire check's one and the scan and reset
simulations' seven, among them the two new scan rule cases.

4 Not checked
=============

The goal on nets rerouted counts crossings on M1, V1 and M2 only; wires
on M3 and above cannot touch an M1 pin. The hot-gcell rule reads release
1.2's global route rerun in the plan step, not the route stage's own
congestion map, which the flow does not save.
