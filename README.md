# Sittang-CFU

`cfu` is the NVMe command fetch and split unit of an enterprise SSD
controller, one per PCIe port. It takes tail doorbells for 1,024 submission
queues of up to 4,096 entries, arbitrates among them by class (urgent first,
weighted round robin over high, medium and low), fetches their 64-byte
commands from host memory over a 256-bit AXI4 read master with a 32-entry
burst tracker, checks each command against one of 256 namespaces, and splits
it on 16 KiB mapping-unit boundaries into sub-requests for the FTL, with the
command's context kept under an 8-bit tag for the data-transfer engine. It is
one flat ASAP7 block at 800 MHz with nine `fakeram_256x128` macros, built
under three manufacturability rules: clock trunks on M6 and M7, one site of
padding beside cells with five or more signal pins, and one M6/M7 track in
four left empty.

It has nine releases: 1.0 at 800 MHz, 1.1 with namespace write protection
added by an ECO on 1.0's layout, 1.2 as the 933 MHz speed grade of 1.1 in
a new layout, 1.3 as 1.2's layout with spare cells for fixes in metal, 1.4
with a Write Zeroes refusal bit made from those spares in the metal layers
alone, 1.5 as the 1066 MHz speed grade of 1.4's function in a new layout
with spare cells of its own, 1.6 as 1.5's layout with its cells moved
between Vt flavours in place, 1.7 as 1.6's function with three faults of
its RTL mended, in a new layout at 1066 MHz with spare cells and Vt
recovery of its own, and 1.8 as 1.7's function with its pick rate over
emptied queues mended, laid out anew in the same way.

![cfu release 1.8 final layout at 0.937 ns, SLVT cells marked and RVT cells drawn pale over their unit's colour](doc/images/cfu_r18_layout.png)

Release 1.8 mends one fault of release 1.7's RTL, which the
[CFU release notes](doc/release_notes.rst) give. Bursts whose picks fall in
different banks issue one every two cycles, and one every three in one
bank, also when each pick empties its queue: an edit of the class rings on
a queue that already waits in the edit table takes over that entry, so a
run of removals from one `cur` costs one link write, and link writes start
only in the cycles between picks and never on the bank of the pick in
cycle 1 (CFU specification, sections 2.2, 2.3, 3.3 and 20). The testbench
has a test of the rule that fails on release 1.7, and sign-off plants
release 1.7's link priority and its unmerged table again and requires the
test to fail. The layout is new, at 0.937 ns by release 1.7's stages and
settings with 47 spare groups and then release 1.6's Vt stage, with
fetch's slot flags, write pointer, free list and slot gates clocked about
17 ps later behind buffers of their own. On the working build (Run 027)
sign-off gives setup +9.7 ps at SS, hold +33.2 ps at SS and +11.1 ps at
FF, and the standard cells leak 0.042 mW at TT and 0.338 mW at SS, within
the targets of 0.097 and 0.70 mW. Release 1.8 is commit `128825d` and is signed off (Run 028: release 1.8): `make signoff` on a clean clone of `d04a7e2` rebuilt it from synthesis and gave SIGNOFF PASS with 31 checks passed and the working build's figures to the last digit, and every own script passed (110 minutes). `signoff run signoff/cfu_r18.toml --release` on that release build, with the recorded rows, then gave SIGNOFF PASS with 32 checks passed, `record` comparing 18 items.

Release 1.7 is signed off at commit `be2625b` (Run 026), where `make
signoff` rebuilt it from synthesis and gave SIGNOFF PASS; its layout is
pictured in [doc/images/cfu_r17_layout.png](doc/images/cfu_r17_layout.png).
Releases 1.0 to 1.6 are signed off at commit `41dbb54` (Run 024: release
1.6), where `make signoff` rebuilt all seven releases from synthesis and
gave SIGNOFF PASS for each. The [CFU release notes](doc/release_notes.rst)
describe every release. Their make files, patches, ECO scripts, views and
checksums stay in the tree with their own targets, which `make signoff` and
CI no longer run, and release 1.7's stay the same way. Release 1.0's, 1.2's, 1.3's,
1.4's, 1.5's and 1.6's layouts are pictured in
[doc/images/cfu_layout.png](doc/images/cfu_layout.png),
[doc/images/cfu_g933_layout.png](doc/images/cfu_g933_layout.png),
[doc/images/cfu_spare_layout.png](doc/images/cfu_spare_layout.png),
[doc/images/cfu_wzr_layout.png](doc/images/cfu_wzr_layout.png),
[doc/images/cfu_g1066_layout.png](doc/images/cfu_g1066_layout.png) and
[doc/images/cfu_leakage_layout.png](doc/images/cfu_leakage_layout.png).

## Targets and measured results

Each column comes from its release's release run: release 1.0 from run
010, 1.1 from run 012, 1.2 from run 016, 1.3 from run 018, 1.4 from run
020, 1.5 from run 022, 1.6 from run 023 (the stage and its sign-off on the
working build, whose figures run 024 gave again), 1.7 from run 025 (the
working build and its sign-off, which run 026 rebuilt) and 1.8 from run
027 (the working build and its sign-off, which run 028 rebuilt). A cell that names
another run comes from that run, and a 1.5 figure marked (flow) is the
flow's extraction from `make g1066-ports`.

| Target | Limit | 1.0 | 1.1 | 1.2 | 1.3 | 1.4 | 1.5 | 1.6 | 1.7 | 1.8 | Source |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, func | 1.25 ns (1.0, 1.1), 1.070 ns (1.2 to 1.4), 0.937 ns (1.5 to 1.8); 40 ps setup uncertainty, 5% OCV | setup +78.7 ps, TNS 0, hold +30.7 ps | setup +78.7 ps, TNS 0, hold +31.0 ps | setup +44.0 ps, TNS 0, hold +29.5 ps | setup +44.0 ps, TNS 0, hold +29.6 ps | setup +44.3 ps, TNS 0, hold +29.5 ps | setup +24.4 ps, TNS 0, hold +28.0 ps (0.937 ns) | setup +15.9 ps, TNS 0, hold +29.9 ps (0.937 ns) | setup +11.0 ps, TNS 0, hold +31.2 ps (0.937 ns) | setup +9.7 ps, TNS 0, hold +33.2 ps (0.937 ns) | sign-off |
| Fast corner, func and shift | hold at least 0 | setup +331.8 ps, hold +10.5 ps | setup +330.9 ps, hold +10.5 ps | setup +209.1 ps, hold +10.3 ps | setup +208.9 ps, hold +10.3 ps | setup +208.4 ps, hold +10.3 ps | setup +127.3 ps, hold +8.3 ps | setup +126.9 ps, hold +11.1 ps | setup +120.0 ps, hold +11.5 ps | setup +118.1 ps, hold +11.1 ps | sign-off |
| Shift at 100 MHz, SS | 10 ns | setup +5.44 ns, hold +30.7 ps | setup +5.44 ns, hold +31.0 ps | setup +5.32 ns, hold +29.5 ps | setup +5.32 ns, hold +29.6 ps | setup +5.31 ns, hold +29.5 ps | setup +5.23 ns, hold +28.0 ps | setup +5.09 ns, hold +29.9 ps | setup +5.21 ns, hold +31.2 ps | setup +5.11 ns, hold +33.2 ps | sign-off |
| Port paths, func | met at every corner | output setup +277.1 ps SS, output hold +32.8 ps FF (run 009) | output setup +277.1 ps SS, output hold +33.7 ps FF (run 016) | output setup +168.5 ps SS, output hold +35.9 ps FF; worst input `axi_arready` +44.0 ps SS | output setup +165.9 ps SS, output hold +35.8 ps FF; worst input `axi_arready` +44.0 ps SS | output setup +165.5 ps SS, output hold +36.3 ps FF | output setup +78.7 ps SS, output hold +36.5 ps FF; worst input `axi_arready` +24.4 ps SS; `ctx_req_valid` +49.2 ps, `sr_ready` +118.5 ps SS (flow) | output setup +44.5 ps SS, output hold +41.3 ps FF; input port registers' FF hold at least +18.8 ps (`tr_tag[3]`), `db_qid[7]` +19.2 ps | met at SS, TT and FF (sign-off `slack`, 36 of 36); worst end from `axi_arready` +11.0 ps SS | met at SS, TT and FF (sign-off `slack`, 36 of 36); worst end from `axi_arready` +9.7 ps SS | sign-off |
| New paths of an ECO | met | none | setup +107.0 ps SS, hold +27.7 ps FF (run 011) | none, new layout | none, the spares drive nothing; registers of the 43 joined leaves keep at least 12.0 ps of FF hold (run 017) | setup +280.9 ps SS (`WZ_REJECT` to parse), hold +13.6 ps FF (scan hop out of the register) (run 019) | none, new layout | none, masters only | none, new layout | none, new layout | own timer |
| Sustained rate, 960-cycle round trip (microarchitecture check) | at most 7.55 cycles per command | 7.5385 (longest reissue gap 10 cycles) | 7.5385 (longest reissue gap 10 cycles) | 7.5397 at 1.07 ns | 7.5397 at 1.07 ns | 7.5397 at 1.07 ns | 7.5385 at 0.937 ns (reissue gap 4 cycles) | 7.5385 at 0.937 ns (reissue gap 4 cycles) | 7.5385 at 0.937 ns (reissue gap 4 cycles) | 7.5385 at 0.937 ns (reissue gap 4 cycles) | bench `workload` |
| Host-bound rate, 1.2 us round trip | none set | as 1.1, at the same clock | 7.53 cycles per command, 106 M/s | 8.79 cycles per command, 106 M/s | 8.79 cycles per command, 106 M/s | 8.79 cycles per command, 106 M/s | 9.4 cycles per command, 106 M/s | 9.4 cycles per command, 106 M/s | 9.4 cycles per command, 106 M/s | 9.4 cycles per command, 106 M/s | derived |
| Idle doorbell to ARVALID | at most 12 cycles | 8 | 8 | 8 | 8 | 8 | 8 | 8 | 8 | 8 | bench `idle_latency` |
| Burst rate, successive picks in different banks | one burst every two cycles | not measured | not measured | not measured | not measured | not measured | not measured | 2.498 cycles a burst (run 025, on release 1.6's RTL) | 2.000 cycles a burst while queues keep work; 3.065 over the first 32 bursts when each pick empties its queue (run 027, on release 1.7's RTL) | 2.000 cycles a burst, also when each pick empties its queue; 3.000 in one bank | bench `arbitration` |
| Clock insertion delay | at most 350 ps | 297.2 ps SS, 182.4 ps FF latest; mean 259.3 ps SS | 297.2 ps SS, 182.4 ps FF latest; mean 259.3 ps SS | 299.9 ps SS, 182.6 ps FF latest; mean 263.6 ps SS | 302.1 ps SS, 184.8 ps FF latest; mean 263.8 ps SS | 302.1 ps SS, 184.8 ps FF latest; mean 263.8 ps SS | 308.7 ps SS, 189.6 ps FF latest; mean 265.8 ps SS | 308.4 ps SS, 189.4 ps FF latest; mean 265.5 ps SS | 322.0 ps SS, 196.4 ps FF latest; mean 265.9 ps SS | 343.2 ps SS, 210.7 ps FF latest; mean 269.5 ps SS | clock report, sign-off |
| Clock skew, macro pins included | within 80 ps | 32.5 ps SS, 22.7 ps FF; 27.7 ps at sign-off | 32.5 ps SS, 22.7 ps FF; 27.7 ps at sign-off | 28.7 ps SS, 20.5 ps FF | 30.4 ps SS, 22.4 ps FF | 30.4 ps SS, 22.4 ps FF | 33.6 ps SS, 24.8 ps FF | 33.5 ps SS, 24.8 ps FF | 51.0 ps SS, 35.1 ps FF | 72.3 ps SS, 47.2 ps FF | clock report, sign-off |
| Trunk wire on M6 and M7 | at least 95% | 98.65% of 1,497 um | 98.65% of 1,497 um | 98.22% of 1,522 um | 98.22% of 1,522 um | 98.22% of 1,522 um | 98.24% of 1,631 um | 98.24% of 1,631 um (wires of release 1.5) | 97.99% of 1,766 um | 98.02% of 1,867 um | rule report |
| Padding violations | none | 0 of 20,384 padded cells | 0 of 20,387 padded cells | 0 of 20,249 padded cells | 0 of 20,421 padded cells (172 of them spares) | 0 of 20,421 padded cells | 0 of 20,714 padded cells | 0 of 20,714 padded cells | 0 of 21,383 padded cells | 0 of 21,140 padded cells | rule report |
| Reserved M6/M7 tracks | no shapes on them, all free in the abstract | 0 shapes on 607 M6 and 911 M7 tracks, all free | 0 shapes on 607 M6 and 911 M7 tracks, all free | 0 shapes on 607 M6 and 911 M7 tracks, all free | 0 shapes on 607 M6 and 911 M7 tracks, all free | 0 shapes on 607 M6 and 911 M7 tracks, all free | 0 shapes on 607 M6 and 911 M7 tracks, all free | 0 shapes on 607 M6 and 911 M7 tracks, all free | 0 shapes on 607 M6 and 911 M7 tracks, all free | 0 shapes on 607 M6 and 911 M7 tracks, all free | rule report, abstract check |
| SLVT share | at most 25% of cells | 0% | 0% | 3.06% (1,333 of 43,558) | 3.02% (1,333 of 44,160); spares all LVT | 3.02% (1,333 of 44,160) | 22.48% (10,027 of 44,608); spares all LVT | 2.99% (1,332 of 44,608); RVT 77.1% (34,407), LVT 8,869 | 4.71% (2,116 of 44,931); RVT 32,928, LVT 9,887 | 5.12% (2,348 of 45,899); RVT 33,447, LVT 10,104 | Vt count |
| Outline, pins, pin order | die at most 36,300 um2, then those of release 1.0 | die 233.28 x 155.52 um (36,280 um2) | kept | kept (0 changes against release 1.1) | kept (0 changes against release 1.2) | kept (0 changes against release 1.3) | kept (0 changes against release 1.4) | kept (0 changes against release 1.5) | kept (0 changes against release 1.0's floorplan) | kept (0 changes against release 1.0's floorplan) | floorplan, sign-off `frozen` |
| Utilization, start and final (padding excluded) | start 52 +- 1% | 51.90%, 53.47% | 51.90%, 53.48% | 52.21% (38,730 cells), 53.73% | 52.21% (38,730 cells), 53.95% | 52.21% (38,730 cells), 53.95% | 52.23% (38,378 cells), 53.91% | 52.23% (38,378 cells), 53.91% | 52.31% (38,922 cells), 53.84% | 52.37% (38,974 cells), 54.01% | utilization |
| Hold buffers | at the ends that miss | 2,522 | 2,522 | 2,462 | 2,462 (none added) | 2,462 (none possible) | 2,702 | 2,702 (none added) | 2,569 | 3,219 | hold-buffer count |
| Static IR drop | at most 3% per rail | VDD 1.24%, VSS 1.21% (4 mW a macro) | worst rail 1.24% (4 mW a macro) | VDD 1.44%, VSS 1.41% (4.7 mW a macro) | VDD 1.44%, VSS 1.41% (4.7 mW a macro) | VDD 1.44%, VSS 1.41% (4.7 mW a macro) | VDD 1.63%, VSS 1.59% (5.34 mW a macro) | VDD 1.63%, VSS 1.59% (5.34 mW a macro) | worst rail 1.68% (5.34 mW a macro) | worst rail 1.68% (5.34 mW a macro) | sign-off |
| Power, TT, workload | none set | 47.6 mW (macros 40.0) | 47.6 mW (macros 40.0) | 55.8 mW at 1.07 ns (macros 46.8) | 55.9 mW at 1.07 ns (macros 46.8) | 55.9 mW at 1.07 ns (macros 46.8) | 63.5 mW at 0.937 ns (macros 52.9) | 63.0 mW at 0.937 ns (macros 52.9) | 63.2 mW at 0.937 ns (macros 52.9) | 63.2 mW at 0.937 ns (macros 52.9) | sign-off |
| Leakage, standard cells, TT and SS | at most 0.097 mW and 0.70 mW (1.6 to 1.8) | not recorded | 0.053 mW, 0.516 mW (run 016) | 0.064 mW, 0.587 mW | 0.065 mW, 0.593 mW | 0.065 mW, 0.593 mW | 0.145 mW, 1.050 mW | 0.031 mW, 0.267 mW | 0.042 mW, 0.334 mW | 0.042 mW, 0.338 mW | leakage script |
| Cells | ceiling 100,000 | 37,866 synthesized, 42,988 placed | 38,198 synthesized, 42,994 placed | 38,730 synthesized, 43,558 placed | 38,730 synthesized, 44,160 placed | 38,730 synthesized (composed reference), 44,160 placed | 38,378 synthesized, 44,608 placed | 38,378 synthesized, 44,608 placed; 39,883 masters swapped | 38,913 synthesized, 44,931 placed | 38,965 synthesized, 45,899 placed | synthesis log, Vt count |
| Spare groups and cells | one group per 20 um tile with 50 um2 of cells or more | none | none | none | 43 groups, 559 spare and 43 tie cells (1.4%), none moved | 43 groups; 10 cells of g07 and g39 used, 549 idle | 44 groups, 572 spare and 44 tie cells, all idle | release 1.5's 44 groups, masters kept, all idle | 44 groups, 572 spare and 44 tie cells, all idle | 47 groups, 611 spare and 47 tie cells, all idle | spare map |
| Frozen figures against goals | the ECO's goals | none | 9 added, 3 removed, 0 resized, 0 moved, 31 nets rerouted (goals 40, 10, 10, 0, 100) | none, new layout | 602 added, 0 removed, 0 resized, 0 moved, 174 nets rerouted (goals 612, 0, 0, 0, 710) | 0 added, 0 removed, 0 resized, 0 moved, 23 nets rerouted (goals 0, 0, 0, 0, 50); M6 to M9 and V5 to V8 unchanged | none, new layout; pins, pin order and outline kept | 0 added, 0 removed, 39,883 resized, 0 moved, 0 nets rerouted (goals 0, 0, 43,315, 0, 0); placement, pins, clock tree, logic and M1 to M9, V1 to V8 unchanged | none, new layout; pins, pin order and outline kept | none, new layout; pins, pin order and outline kept | sign-off `frozen` |
| Masks changed | M1 to M5 and V1 to V4 only (1.4); SLVT and LVT only (1.6) | all, first set | all (cells added) | all, new layout | all (cells added) | M2 to M5, V1 to V4 (8 masks); cell layers, M1 and M6 to M9 unchanged | all, new layout | SLVT and LVT implant only; M1 pin texts label-only | all, new layout | all, new layout | mask list |
| DRC, LVS, router markers | none | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | 0, clean, 0 | sign-off |
| Hand-off views | equal to the rebuilt ones | LEF and Liberty equal; model arcs within bounds | LEF and Liberty equal; model arcs within bounds | LEF and Liberty equal; SDC, netlist, SPEF and final DEF at their checksums | LEF and Liberty equal; SDC, netlist, SPEF, final DEF and GDS at their checksums; spare map equal | LEF and Liberty equal; SDC, netlist, SPEF, final DEF and GDS at their checksums; used list, spare map and mask list equal | LEF and Liberty equal; SDC, netlist, SPEF, final DEF and GDS at their checksums; spare map equal | LEF equal to release 1.5's, Liberty equal; SDC, netlist, SPEF (sign-off's extraction), final DEF and GDS at their checksums; mask list equal | LEF and Liberty equal; SDC, netlist, SPEF (sign-off's extraction), final DEF and GDS at their checksums; spare map and mask list equal | LEF and Liberty equal; SDC, netlist, SPEF (sign-off's extraction), final DEF and GDS at their checksums; spare map and mask list equal | sign-off, view checks, release checksums |
| Mutants, coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 29 of 30, 19 of 20; 99.5%, 98.2% | 29 of 30, 19 of 20; 99.5%, 98.2% | 29 of 30, 19 of 20; 99.5%, 98.0% | 29 of 30, 19 of 20; 99.5%, 98.0% | 29 of 30, 19 of 20; 99.7%, 98.2% | 29 of 30, 19 of 20; 99.7%, 98.2% | 29 of 30, 19 of 20; 99.7%, 98.2% | 29 of 30, 19 of 20; 99.7%, 98.2% | 29 of 30, 19 of 20; 99.7%, 98.3% | sign-off |
| Scan shift, eight chains | every chain intact | pass | pass (chain 5 at 1,147 flops, inverting) | pass (7 of 1,146 and 1 of 90, none inverting), also with apb_clk 2.5 ns late | pass (release 1.2's chains; 86 spare flops outside them, tied off), also with apb_clk 2.5 ns late | pass (chain 3 at 1,147 flops with the new register, inverting), also with apb_clk 2.5 ns late | pass (six of 1,147, one of 1,141 and one of 90; the core_clk chains invert), also with apb_clk 2.5 ns late | pass, chain table as release 1.5, also with apb_clk 2.5 ns late | pass (six of 1,148, one of 1,142 and one of 90, none inverting), also with apb_clk 2.5 ns late | pass (six of 1,148, one of 1,142 and one of 90, none inverting), also with apb_clk 2.5 ns late | scan simulation |
| Control outputs after reset | none unknown | none | none, on the patched RTL and the final netlist | none, on the patched RTL and the final netlist | none, on the patched RTL and the final netlist | none, on the patched RTL and the final netlist | none, on the grade's RTL and the final netlist | none, on the grade's RTL and the final netlist | none, on the release's RTL and the final netlist | none, on the release's RTL and the final netlist | four-state reset simulation |
| Final netlist against the RTL, scan off | equivalent | equivalent | equivalent to the patched RTL | equivalent to the patched RTL | equivalent to the patched RTL, spare and tie cells left out | equivalent to the patched RTL, idle spare and tie cells left out | equivalent to the grade's RTL, spare and tie cells left out, gate copies merged | equivalent to the grade's RTL, spare and tie cells left out, gate copies merged | equivalent to the release's RTL, spare and tie cells left out, gate copies merged | equivalent to the release's RTL, spare and tie cells left out, gate copies merged | equivalence check |

Run 016 rebuilt releases 1.0 and 1.1 on a clean clone and gave the same
sign-off figures, with release 1.0's final DEF at its released checksum.
SRAM timing and power rest on the macro's typical view and are estimates.

## Build and test

The test command, run by `.ci/run`, is

    make ci

It runs `signoff run signoff/cfu.toml --only lock,design,bench,coverage,mutants`
on release 1.0, the same on release 1.8's patched copy
(`signoff/cfu_r18.toml`) with seeds 1 to 80 of its random test, release
1.8's flow through placement with its floorplan check, the equivalence
check of its placed netlist and `signoff run --early` on its placed DEF,
release 1.0's flow from synthesis through placement (`make synth place`),
the floorplan and scan check, the bad inputs that each of the flow's
checks must catch, the equivalence check of the placed netlist against the
RTL, and `signoff run --early` on the placed DEF. It passed all 13 steps in 960 s on a clean clone of commit `d645229` and in 1,236 s on `70329b2`, beside a sign-off run.

Other targets:

| Target | Content |
|---|---|
| `make signoff` | release 1.8 from synthesis, signed off with its views and own scripts; `SIGNOFF_FLAGS=--record` renews its rows in `runs/signoff.csv` |
| `make r18-source`, `make r18-bench`, `make r18-seeds` | release 1.8's patched copy in `build/r18/src`; its lock, design and 12 bench runs; seeds 1 to 80 of its random test |
| `make r18-synth`, `make r18-place`, `make r18-cts`, `make r18-route`, `make r18-finish`, `make r18-spare` | release 1.8's layout stages in `build/r18`, the spare stage last |
| `make r18-count`, `make r18-gds` | the Vt stage's count on the spare stage's layout; its passes, checks, fillers and GDS in `build/r18/leakage` |
| `make r18-slack-0_ports` (and `-1_slvt`, `-2_rvt`, `-final`) | sign-off's slack on one pass's DEF |
| `make r18-views`, `make r18-check-release`, `make r18-picture` | release 1.8's views and their checks, its final DEF, GDS, netlist, SPEFs and SDCs against its release checksums, its pictures |
| `make r18-layout-checks`, `make r18-map`, `make r18-masters`, `make r18-equivalence`, `make r18-dft`, `make r18-leakage`, `make r18-mask-list` | release 1.8's own scripts on its final layout (each part of `make signoff`) |
| `make r18-place-equivalence`, `make r18-check-floorplan`, `make r18-early` | release 1.8's placed netlist against its RTL, its floorplan check and sign-off's early check (each part of CI) |
| `make r17-signoff`, `make r17-check-release` | release 1.7 alone, as signed off at commit `be2625b`; outside `make signoff` and CI |
| `make nswp-signoff`, `make g933-signoff`, `make spare-signoff`, `make wzr-signoff`, `make g1066-signoff`, `make leakage-signoff`, `make release-signoff` | releases 1.1 to 1.6 and 1.0 alone, as signed off at commit `41dbb54`; outside `make signoff` and CI |
| `make check-releases`, `make g933-check-release`, `make spare-check-release`, `make wzr-check-release`, `make g1066-check-release`, `make leakage-check-release` | the released files of releases 1.0 to 1.6 against their checksums; outside `make signoff` and CI |
| `make views` | release 1.0's hand-off views and their checks; `make test-views` shows each check failing on its bad input |
| `make model` | the two Murphi models (outside CI; needs Debian's rumur) |
| `make scan-sim`, `make xsim` | scan shift through every chain, four-state reset simulation |
| `make test-checks`, `make test-dft`, `make test-layout-checks` | the bad inputs of the project's own checks |

Required tools: the installed `signoff` command, which is the project's
sign-off, and the synthesis, layout, simulation and equivalence tools named
in [tools/README.rst](tools/README.rst), with OpenROAD, Verilator, Yosys and
KLayout. `build/` holds every result and starts empty. The design is one
flat level, so flat timing across a hierarchy does not apply.

## Documents

| Document | Content |
|---|---|
| [doc/specification.rst](doc/specification.rst) | design, units, pipeline, memories, clocks, resets, floorplan and clocking, budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, and the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and covering tests |
| [doc/models.rst](doc/models.rst) | the Murphi models, what they found and leave out |
| [doc/integration.rst](doc/integration.rst) | hard-block data for the chip team: grid, pins, clocks, budgets, resets, scan, power, views |
| [doc/release_notes.rst](doc/release_notes.rst) | each release's commit, change, sign-off, closed and open items, newest first |
| [views/](views/) | committed abstract and timing models of release 1.0 (`make views`), of release 1.1 in `views/release-1.1/` (`make nswp-views`), of release 1.2 in `views/release-1.2/` with its SDCs and checksums (`make g933-views`) of release 1.3 in `views/release-1.3/` with its SDCs, checksums and spare map (`make spare-views`) of release 1.4 in `views/release-1.4/` with its SDCs, checksums, used list, spare map and mask list (`make wzr-views`) of release 1.5 in `views/release-1.5/` with its SDCs, checksums and spare map (`make g1066-views`) of release 1.6 in `views/release-1.6/` with its SDCs, checksums and mask list (`make leakage-views`) of release 1.7 in `views/release-1.7/` with its SDCs, checksums, spare map and mask list (`make r17-views`) and of release 1.8 in `views/release-1.8/` with its SDCs, checksums, spare map and mask list (`make r18-views`) |
| [runs/](runs/) | run table (`runs.csv`), run records and the RTL freeze |

## Open items

| Item | Figure | Reason |
|---|---|---|
| SRAM timing and power | estimates | the macro has a typical view only, timed with a 10% derate |
| Mutants 24 and 95 (23 and 95 on release 1.4's patched copy, 25 and 95 on releases 1.7's and 1.8's) | 2 survivors of 50 | no sequence at the ports shows them: the idle flag's two-cycle window after a pick lies closer than any two APB accesses, and the first allocation rewrites entry 0's age row before any use |
| Murphi message model | stricter than the design on deleted queues | the model drops a deleted queue's commands in flight; the design delivers them in order (models document, section 5.5) |
| Staging check of release 1.0's `random` test | fails at 4 of seeds 1 to 200 (117, 126, 127, 191) | the design meets the specification there (trace of seed 117, run 011); the bound leaves out context writes that wait one cycle behind a context read. Release 1.1's bench counts them and passes all 200 seeds; release 1.0's bench stays as released |
| Staging bound's constant | 24 cycles, 10 of them derived | the other 14 cover staged reads that land on a stalled parse and are started again, which the ports do not show; the most used over 200 seeds is 16 |
| Scrub clearing `write_protect` | seen only through its effect | after the scrub every entry is invalid, so 0Bh wins; the bench checks 0Bh after a core reset and the bit's value once the entry is written again |
| Protection changed under traffic | not in the random runs | the bench cannot see when each command is checked; changes during a stall are the directed `config` case |
| Release 1.1's synthesized netlist | composed by unit | parse, regs, split, ctx and the top from the patched build, the six unchanged units from release 1.0's build, since the whole patched build left two parity trees undecided for sign-off's equivalence solver (run 011) |
| Reserved tracks at a chip built with OpenROAD | not routed by its global router | in a trial top, OpenROAD's global router merged the abstract's obstructions and blocked every reserved stripe, while its detailed router used them with guides (integration notes, section 10) |
| Hand-off netlist | holds filler and tap cells | written as the layout holds them |
| Bench banner in the runs of releases 1.2 to 1.4 | prints `core period 1.250 ns` | the locked bench prints its period before its clock block reads `+period_ns`; the runs do run at 1.07 ns, as sign-off's own clock line (`core_clk 1.070000`) and the cycle counts show. Release 1.5's bench patch reads the period first and prints 0.937 ns; the earlier releases' benches stay as released |
| Antenna rules | not checked | the ASAP7 kit has none |
| Long spare clock branches | 7 of 43 groups join a leaf 30 to 75 um away; worst clock slew 46.9 ps at TT (limit 60) at `spare_g41_flop0` | in the northeast the nearer leaves' registers had less than 12 ps of FF hold margin with the flops on them (CFU specification, section 15.5) |
| Spare flops in scan | 85 of 86 outside the chains | a spare flop that takes a register's place must be stitched into a chain by the change that uses it, as release 1.4's is (integration notes, sections 7 and 11) |
| Goal on nets rerouted | counts crossings on M1, V1 and M2 | wires on M3 and above cannot touch an M1 pin; 174 nets were rerouted against a goal of 710 in release 1.3 (run 018) and 23 against 50 in release 1.4 (run 020) |
| Hot gcells of release 1.2 | from its global route rerun in the plan step | the route stage does not save its congestion map |
| `--release` | run for `signoff/cfu_wzr.toml` (run 020), `signoff/cfu_g1066.toml` (run 022) and `signoff/cfu_leakage.toml` (run 024) and `signoff/cfu_r18.toml` (run 028) only, not for `signoff/cfu_r17.toml` | releases 1.0 to 1.3 passed their full sign-offs in the same `make signoff`, and release 1.3's `--release` passed in run 018; release 1.7 passed its full sign-off in run 026, and a `--release` run on the working build was stopped unfinished for time; release 1.8's passed in run 028 |
| Second random seed on release 1.4's bench | replaced by `+test=wz_reject +seed=2` | sign-off allows twelve bench runs; the bit-clear random run is seed 1, and seed 2's random part runs with the bit toggled |
| Random test's watchdog at 1.07 ns (releases 1.2 to 1.4) | ends seeds 15 and 67 of 1 to 80 | the allowance ends them, not the design: with only the watchdog raised they complete with every check passing in 44,419 and 44,326 cycles of 40,000 (run 021); the seeds are not in the bench list, and the locked benches stay as released. Release 1.5's bench sets allowances as time and passes all 80 seeds at 0.937 ns |
| New paths in shift mode | paths that start behind a clock gate untimed in the project's timer | the timer passes no edge through a gate whose test enable is held at 1; sign-off's shift timing covers them (run 019) |
| Leakage of release 1.5 | 0.145 mW at TT, 1.050 mW at SS in standard cells, 2.2 and 1.8 times release 1.4's | 22.5% of the cells are SLVT after setup repair at 0.937 ns (run 022); recovered in release 1.6 (0.031 and 0.267 mW, run 023) |
| Slow cold corner of releases 1.6 to 1.8 | not timed | the kit gives SS only at 100 C, and higher-Vt cells can be slower cold at 0.63 V; no figure claims that the guards cover it |
| Implant width and spacing | 419 Vt regions narrower than 3 sites in release 1.6 (311 in release 1.5), 451 in release 1.7 (359 at its Vt stage's start), 444 in release 1.8 (270 at its start) | the kit's deck checks only overlapping Vt layers; taps and end caps stay LVT inside RVT runs, and a production deck would judge the narrow regions (CFU specification, section 18.9) |
| Extraction of the views | sign-off's for releases 1.6 to 1.8, the flow's for releases 1.0 to 1.5 | the flow's own extraction reads long paths up to 24 ps slower than sign-off's; release 1.6's paths sit near the 15 ps guard, so its views take sign-off's extraction (run 023) |
| Hold at FF of release 1.5 | +8.3 ps, at `db_qid[7]` to its port register | meets sign-off; a top that times the block flat may read hold a few picoseconds worse at the ports (integration notes, section 13.2) |
| Equivalence of releases 1.5 to 1.8 in the project's own check | gate copies merged before the solver | the solver left fetch's 21 clock-gate copies unpaired and ended undecided; the check merges each copy into its gate once its clock, enable and test enable trace through buffers to the gate's own, and fails otherwise. Sign-off's `equiv` and `rtl` pass on the netlist as laid out (run 022) |
| Scan chains of release 1.5 | six of 1,147, one of 1,141 and one of 90 flops; the `core_clk` chains invert | cut from the grade's own tree; the chip's test program must take release 1.5's chain table (integration notes, section 13.3) |
| Releases 1.0 to 1.7 at later commits | not rebuilt | `make signoff` rebuilds release 1.8 alone; releases 1.0 to 1.6 were rebuilt and signed off at commit `41dbb54` (run 024) and release 1.7 at `be2625b` (run 026), and their targets stay in the tree unrun since. Release 1.8 changed the Vt stage's scripts and the port budget helper, so a rebuild of release 1.6 or 1.7 at a later commit need not give its checksums |
| Tracker depth 16 | not built or simulated | a sign-off bench does not override parameters; the rotating choice of release 1.7 and the pick rate of release 1.8 are measured at 32 entries only (CFU specification, sections 19.8 and 20.8) |
| Release-order check of releases 1.7 and 1.8 | counts from the RLAST handshake on R; at most 35 of 41 in release 1.8 (`config`, run 027) | the bound of section 4.2 counts from the write to staging, which a beat waiting in the R port register behind staged reads reaches later, so a run could fail the check while the design meets the bound; where a command waits for its queue's previous one, the check counts from that command's departure, not its hand-on, and leaves out what leaves between. The bench's comment takes the limit's last 2 for reads during the beat's passage; counted from the write they are in hand (CFU specification, section 19.3) |
| `answer_held` | in the RTL, simulation only | sign-off's bench may not reach inside the design, so the assertion of the APB answer stands in the APB slave; gate-level runs do not carry it |
| Setup of release 1.8 from `axi_arready` | +9.7 to +14.6 ps at SS on five ends in fetch (sign-off), three of them under 15 ps on the Vt stage's own reference | under the 15 ps that the Vt stage keeps elsewhere; each keeps at least its slack before the stage (CFU specification, section 20.5) |
| Slew of long nets in the layout tool's timer | 71 ps where sign-off reads 323 ps (scan enable of 34 pins) | release 1.7's Vt stage keeps the drivers of nets with 16 loads or more; other stages repair slew by the layout tool's timer, and sign-off's `electrical` check judges the result |
| Scan chains of release 1.8 | six of 1,148, one of 1,142 and one of 90 flops, none inverting | cut from release 1.8's own tree, in a new order; the chip's test program must take its chain order from its netlist (integration notes, section 16.2) |
| Clock of release 1.8 | latest arrival 343.2 ps and skew 72.3 ps at SS, against 350 and 80 ps | fetch's slot flags, write pointer, free list and slot gates are clocked about 17 ps later on purpose, so that `axi_arready` meets them (CFU specification, section 20.4); an ECO that adds clock cells has little room left |
| Doorbells inserting queues while picks run | picks can wait for the edit table | each insertion needs a link write of its own, and those writes and the doorbells share the cycles between picks; the requirements set no rate for this case (CFU specification, section 2.3) |
| Port budgets in the Vt stage | counted from the start's reference register | sign-off chooses the register nearest the mean on the final layout, which can move a port path by a few picoseconds of reconvergence credit against the stage's own figure (CFU specification, section 18.4) |
