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

Release 1.2 is the same block as a 933 MHz speed grade: release 1.1's
function in a new layout with the core clock at 1.070 ns, a drop-in in
release 1.0's outline, pins and pin order.

![cfu 933 MHz grade final layout: the nine macros by role, the standard cells coloured by unit with SLVT cells marked, and the pin groups on the die edge](doc/images/cfu_g933_layout.png)

The picture shows release 1.2's layout from run 016 (the same picture as
run 015's), with its 1,333 SLVT cells in magenta. Release 1.0's layout is in
[doc/images/cfu_layout.png](doc/images/cfu_layout.png); release 1.1 adds
nine cells to it and moves none.

## Release 1.2

Release 1.2 of `cfu` is commit `d4c60e0`, and it is signed off (Run 016:
release 1.2, in the run records). It is the 933 MHz speed grade of release
1.1 for a controller that pairs with LPDDR4X-3733 memory: the core clock
runs at 1.070 ns, 1:2 of the 0.535 ns controller clock. The function, RTL
and testbench are release 1.1's, unchanged; no RTL change was needed. The
layout is new, built from release 1.1's patched RTL in `build/g933` with
LVT as the base and SLVT swapped in by setup repair, and it keeps release
1.0's outline, pins, pin order, macro places, power grid and all three
manufacturability rules, so it drops into the chip floorplan of the
800 MHz part. Its port budgets are release 1.0's in picoseconds (doorbell
500, AXI4 625, sub-request, tag return and context 450, APB 4 ns), which
leave the block 530, 405 and 580 ps.

On a clean clone of `2ac2d97`, `make signoff` rebuilt all three releases
in 53 minutes and signed them off side by side: release 1.0 (SIGNOFF PASS,
29 passed, final DEF at its released checksum), release 1.1 (SIGNOFF PASS,
30 passed) and release 1.2 (SIGNOFF PASS, 30 passed), and every own script
passed on all three layouts. `make check-releases` then found release 1.0
as released and release 1.1's netlist and final DEF as run 012 built them.
`signoff run signoff/cfu_g933.toml --release` on the same clone moved to
`d4c60e0`, whose only change is the record of those figures, gives SIGNOFF
PASS with 31 passed and nothing open. The committed SDCs and checksums of
release 1.2 (`79bd3dc`) were then checked against that build.

Rate: the bench's 960-cycle round trip and its 7.55 cycles per command are
a microarchitecture check (7.5397 at 1.07 ns). The host round trip is about
1.2 us at any clock, 1,121 cycles at 1.070 ns, so the grade sustains about
8.8 cycles per command, about 106 million commands per second, as release
1.1 does (CFU specification, section 14.3).

Closed in this release:

* The library set, cell LEF list and constraint files are flow and
  synthesis variables with release 1.0's lists as defaults; a clean-clone
  rebuild kept release 1.0's checksum and release 1.1's netlist and final
  DEF (run 013), and `make check-releases` repeats it.
* The gap: release 1.1's layout at 1.070 ns failed 317 endpoints at SS
  setup (WNS -113.3 ps on the flow's extraction, 230 and -101.3 ps on
  sign-off's), all register paths but 26 `axi_arready` inputs to fetch;
  the table by unit and class is run 014.
* The grade's constraints hold `scan_mode` and `scan_en` at 0 in `func`,
  in the flow as in sign-off, and add no multicycle path.
* The layout met the period without an RTL change. Its nine attempts
  (run 015) were taken against routing overflow at SG1's northeast
  corner, the drop-in pins and a hold miss read only at sign-off; fetch is
  kept in the slot between SG1 and NS, M6 has no global-route derate, the
  pins are copied from release 1.0, and the ECO reads the constraints again
  on extracted wires.
* Hand-off views of release 1.2 are in `views/release-1.2/`: abstract,
  Liberty at SS and FF and one SDC per mode, with the checksums of the
  netlist, both SPEFs and the final DEF (`make g933-check-release`). The
  abstract's 911 PIN entries equal those of release 1.0's abstract, and all
  reserved M6 and M7 tracks are free; 120 model arcs a corner are within bounds of flat timing.
* CI adds the grade's lock check, its flow through placement, its
  floorplan check and its early sign-off check.

Release 1.2 against release 1.1, both from run 016:

| Target | Limit | Release 1.1 | Release 1.2 | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, func | 1.25 ns (1.1), 1.070 ns (1.2); 40 ps setup uncertainty, 5% OCV | setup +78.7 ps, TNS 0, hold +31.0 ps | setup +44.0 ps, TNS 0, hold +29.5 ps | sign-off |
| Fast corner, func and shift | hold at least 0 | setup +330.9 ps, hold +10.5 ps | setup +209.1 ps, hold +10.3 ps | sign-off |
| Scan shift at 100 MHz, SS | 10 ns | setup +5.44 ns, hold +31.0 ps | setup +5.32 ns, hold +29.5 ps | sign-off |
| Port paths, func | met at every corner | output setup +277.1 ps SS, output hold +33.7 ps FF | output setup +168.5 ps SS, output hold +35.9 ps FF; worst input `axi_arready` +44.0 ps SS | sign-off |
| Sustained rate, 960-cycle round trip (microarchitecture check) | at most 7.55 cycles per command | 7.5385 | 7.5397 at 1.07 ns | bench `workload` |
| Host-bound rate, 1.2 us round trip | none set | 7.53 cycles per command, 106 M/s | 8.79 cycles per command, 106 M/s | derived |
| Idle doorbell to ARVALID | at most 12 cycles | 8 | 8 | bench `idle_latency` |
| Clock insertion delay | at most 350 ps | 297.2 ps SS, 182.4 ps FF latest; mean 259.3 ps SS | 299.9 ps SS, 182.6 ps FF latest; mean 263.6 ps SS (release 1.0: 259.3) | clock report, sign-off |
| Clock skew, macro pins included | within 80 ps | 32.5 ps SS, 22.7 ps FF | 28.7 ps SS, 20.5 ps FF | clock report |
| Trunk wire on M6 and M7 | at least 95% | 98.65% of 1,497 um | 98.22% of 1,522 um | rule report |
| Padding violations | none | 0 of 20,387 padded cells | 0 of 20,249 padded cells | rule report |
| Shapes on reserved M6/M7 tracks | none | 0 on 607 M6 and 911 M7 tracks | 0 on 607 M6 and 911 M7 tracks | rule report, abstract check |
| SLVT share | at most 25% of cells | 0% | 3.06% (1,333 of 43,558) | Vt count |
| Start utilization | 52 +- 1% | 51.90% | 52.21% (38,730 cells) | utilization |
| Final utilization, padding excluded | none set | 53.48% | 53.73% | utilization |
| Outline, pins, pin order | those of release 1.0 | kept | kept (0 changes against release 1.1) | sign-off `frozen` |
| Hold buffers | at the ends that miss | 2,522 | 2,462 | hold-buffer count |
| Static IR drop | at most 3% per rail | VDD 1.24%, VSS 1.21% (4 mW a macro) | VDD 1.44%, VSS 1.41% (4.7 mW a macro) | sign-off |
| Power, TT, workload | none set | 47.6 mW at 1.25 ns (macros 40.0) | 55.8 mW at 1.07 ns (macros 46.8) | sign-off |
| Leakage, standard cells, TT and SS | none set | 0.053 mW, 0.516 mW | 0.064 mW, 0.587 mW | leakage script |
| Cells | ceiling 100,000 | 38,198 synthesized, 42,994 placed | 38,730 synthesized, 43,558 placed | synthesis log, Vt count |
| DRC, LVS, router markers | none | 0, clean, 0 | 0, clean, 0 | sign-off |
| Hand-off views | equal to the rebuilt ones | LEF and Liberty equal | LEF and Liberty equal; SDC, netlist, SPEF and final DEF at their checksums | sign-off, `g933-check-release` |
| Mutants, coverage | 85% of 30, 70% of 20; 90% of lines and branches | 29 of 30, 19 of 20; 99.5%, 98.2% | 29 of 30, 19 of 20; 99.5%, 98.0% | sign-off |
| Scan shift, eight chains | every chain intact | pass (chain 5 at 1,147, inverting) | pass (7 of 1,146 and 1 of 90, none inverting), also with apb_clk 2.5 ns late | scan simulation |
| Control outputs after reset | none unknown | none | none, on the patched RTL and the final netlist | four-state reset simulation |
| Final netlist against the RTL, scan off | equivalent | equivalent to the patched RTL | equivalent to the patched RTL | equivalence check |

Open for release 1.2: the bench's banner prints `core period 1.250 ns` in
the grade's runs, although they run at 1.07 ns (sign-off's own clock line
reads 1.070000), because the locked bench prints before its clock block
reads the argument; the macros' power at 4.7 mW and their timing are
estimates, as in release 1.1. The other open items below hold for all
three releases.

## Release 1.1

Release 1.1 of `cfu` is commit `1fd650d`, and it is signed off (Run 012:
release 1.1, in the run records). It adds namespace write protection:
`NS_CMD` bit 10 writes a new `write_protect` bit (bit 98) of the namespace
entry, and parse fails a Write or Write Zeroes to a valid, attached,
protected namespace with status 20h, after the namespace check (0Bh) and
before the range check (80h). Read and Flush pass. The change went into
release 1.0's routed layout as ECO `nswp`: release 1.0's RTL, testbench and
flow are unchanged, the RTL and testbench changes are patches under
`eco/nswp/` that make applies to a copy, and the ECO is a scripted stage
(`flow/nswp_eco.tcl`) on release 1.0's final database.

On a clean clone, `make signoff` rebuilt release 1.0 to a final DEF equal
to the released one (SHA-256 `3b154f32...`), signed it off again (SIGNOFF
PASS, `signoff/cfu.toml`), ran the ECO and signed off release 1.1 (SIGNOFF
PASS, 30 passed, `signoff/cfu_nswp.toml`), and every own script passed on
both layouts. `signoff run signoff/cfu_nswp.toml --release` then gives
SIGNOFF PASS with nothing open.

The ECO's size, from sign-off's `frozen` check against release 1.0's
layout:

| Figure | Goal | Measured |
|---|---|---|
| Cells added | at most 40 | 9 (one stage register, eight gates) |
| Cells removed | at most 10 | 3 tie cells freed by the splice |
| Cells resized | at most 10 | 0 |
| Cells moved | 0 | 0 |
| Nets rerouted | at most 100 | 31 |

Closed in this release:

* The patch was found by comparing the patched and released synthesized
  netlists point by point, macro inputs included (85 points differ), and
  only the new terms were spliced onto nets of the release, found by
  simulating its netlist against terms of the RTL.
* `[frozen]` keeps pins, pin order, outline, placement and clock tree, with
  the three tie cells and the new register as its only exceptions;
  `equiv` proves all 1,251 macro inputs and 8,121 registers, and `rtl`
  passes.
* The new register hangs on its neighbour's leaf buffer and sits next to it
  in scan chain 5, which now has 1,147 flops and inverts. The shift
  simulation passes through all eight chains.
* The testbench's write-protection cases pass on RTL and netlist in the
  existing 12 runs, with coverage at 99.5% of lines and 98.2% of branches
  and mutants at 29 of 30 and 19 of 20.
* The staging check of the `random` test was wrong, not the design: its
  bound left out context writes that wait one cycle behind a context read.
  Release 1.1's testbench counts them, and seeds 1 to 200 pass
  (`make nswp-staging-seeds`). Release 1.0's bench keeps its check.
* Hand-off views of release 1.1 are in `views/release-1.1/`. The abstract's
  pins equal release 1.0's, and all reserved M6 and M7 tracks are free.

## Release 1.0

Release 1.0 of `cfu` is commit `994a302`, and it is signed off (Run 010:
release 1.0, in the run records). On a clean clone of it, `make signoff`
rebuilt the block from synthesis to GDS with its hand-off views and gives
SIGNOFF PASS in both modes at SS, TT and FF with all three
manufacturability rules in force, and every own script passes on the same
layout. `signoff run signoff/cfu.toml --release` then gives SIGNOFF PASS
with nothing open (30 passed). The layout equals that of run 009 byte for
byte. The RTL is frozen at commit `7d4a025`.

Closed in this release:

* The outline is frozen at 233.28 x 155.52 um in the floorplan and held by
  the limits (die area at most 36,300 um2).
* The scan chains are cut from the clock tree, and hold repair pads only
  the ends that miss its margin. Hold buffers fell from 6,232 to 2,522 and
  fast-corner hold rose from +9.6 to +10.5 ps (run 009).
* Hand-off views for chip integration: an abstract with the reserved M6 and
  M7 tracks free, Liberty at SS and FF, one self-contained SDC per mode,
  netlist, SPEF and GDS, each checked, with the abstract and the models
  committed under `views/` and compared with the rebuilt ones on every full
  sign-off run. The integration notes are in
  [doc/integration.rst](doc/integration.rst).
* Each testbench stimulus process has its own generator, so a netlist run
  replays the RTL run's stimulus, and coverage runs in CI.

What stays open is listed under "Open items" below.

## Targets and measured results

Release 1.1's figures come from its release run, run 012 (`make signoff`
on a clean clone, then `--release`), and release 1.0's from run 010, with
the project's own scripts in each. Run 012's release 1.0 layout equals run
010's byte for byte. Run 016 rebuilt both on a clean clone of `2ac2d97`
and gave the same sign-off figures, with release 1.0's final DEF at its
released checksum. SRAM timing and power rest on the typical-only macro
view and are estimates. Release 1.2's figures are in its own table above.

| Target | Limit | Release 1.0 (run 010) | Release 1.1 (run 012) | Source |
|---|---|---|---|---|
| Core clock, SS 0.63 V 100 C, func | 1.25 ns, 40 ps setup uncertainty, 5% OCV | setup +78.7 ps, TNS 0, hold +30.7 ps | setup +78.7 ps, TNS 0, hold +31.0 ps | sign-off |
| Fast corner, func and shift | hold at least 0 | setup +331.8 ps, hold +10.5 ps | setup +330.9 ps, hold +10.5 ps | sign-off |
| Scan shift at 100 MHz, SS | 10 ns | setup +5.44 ns, hold +30.7 ps | setup +5.44 ns, hold +31.0 ps | sign-off |
| New paths of the ECO | met | none | setup +107.0 ps at SS, hold +27.7 ps at FF (run 011) | own timer |
| Sustained rate, 960-cycle round trip | at most 7.55 cycles per command | 7.5385 (longest reissue gap 10 cycles) | 7.5385 (longest reissue gap 10 cycles) | bench `workload` |
| Idle doorbell to ARVALID | at most 12 cycles | 8 | 8 | bench `idle_latency` |
| Clock insertion delay | at most 350 ps | 259.3 ps mean; 297.2 ps SS, 182.4 ps FF latest (own) | 259.3 ps mean; 297.2 ps SS, 182.4 ps FF latest (own) | sign-off, clock report |
| Clock skew, macro pins included | within 80 ps | 27.7 ps; 32.5 ps SS, 22.7 ps FF (own) | 27.7 ps; 32.5 ps SS, 22.7 ps FF (own) | sign-off, clock report |
| Trunk wire on M6 and M7 | at least 95% | 98.65% of 1,497 um | 98.65% of 1,497 um | rule report |
| Padding violations | none | 0 of 20,384 padded cells | 0 of 20,387 padded cells | rule report |
| Shapes on reserved M6/M7 tracks | none | 0 on 607 M6 and 911 M7 tracks | 0 on 607 M6 and 911 M7 tracks | rule report |
| Reserved tracks free in the abstract | all | 607 of 607 on M6, 911 of 911 on M7 | 607 of 607 on M6, 911 of 911 on M7 | abstract check |
| SLVT share | at most 25% of cells | 0% | 0% | Vt count |
| Outline | 3:2 at 52%, die at most 36,300 um2 | die 233.28 x 155.52 um (36,280 um2), 51.90% at the floorplan, 53.47% final (padding excluded) | same outline, 53.48% final | sign-off, utilization |
| Static IR drop, 4 mW per macro | at most 3% per rail | VDD 1.24%, VSS 1.21% | worst rail 1.24% | sign-off |
| Power, TT, workload | none set | 47.6 mW (macros 40.0 mW) | 47.6 mW (macros 40.0 mW) | sign-off |
| Cells | ceiling 100,000 | 37,866 synthesized, 42,988 placed, 2,522 hold buffers | 38,198 synthesized, 42,994 placed, 2,522 hold buffers | sign-off, hold-buffer count |
| DRC, LVS, router markers | none | 0, clean, 0 | 0, clean, 0 | sign-off |
| Hand-off views | equal to the rebuilt ones | LEF and Liberty equal; model arcs within bounds | LEF and Liberty equal; model arcs within bounds | sign-off, view checks |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off |
| Coverage | 90% of lines and branches | 99.5% lines, 98.2% branches | 99.5% lines, 98.2% branches | sign-off |
| Scan shift, eight chains | every chain intact | pass | pass (chain 5 at 1,147 flops, inverting) | scan simulation |
| Control outputs after reset | none unknown | none | none, on RTL and final netlist | four-state reset simulation |
| Final netlist against the RTL, scan off | equivalent | equivalent | equivalent to the patched RTL | equivalence check |

## Build and test

The test command, run by `.ci/run`, is

    make ci

It runs `signoff run signoff/cfu.toml --only lock,design,bench,coverage,mutants`,
the same on release 1.1's patched copy (`signoff/cfu_nswp.toml`), the lock
check of release 1.2 (`signoff/cfu_g933.toml`), release 1.2's flow through
placement with its floorplan check and `signoff run --early` on its placed
DEF, release 1.0's flow from synthesis through placement (`make synth
place`), the floorplan and scan check, the bad inputs that each of the
flow's checks must catch, the equivalence check of the placed netlist
against the RTL, and `signoff run --early` on the placed DEF. It took 818 s
on a clean clone of commit `c578a35`, alone on the machine, and passed all
12 steps.

Other targets:

| Target | Content |
|---|---|
| `make signoff` | all three releases from synthesis: release 1.0's layout and release 1.1's ECO beside release 1.2's layout, then the three sign-offs side by side, each with the hand-off views and their checks, the full sign-off command, the layout rule report, the clock report, the Vt count, the utilization figure, the hold-buffer count, the equivalence check of the final netlist, and the scan shift and four-state reset simulations; for release 1.2 also the leakage at TT and SS and `g933-check-release`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make nswp-signoff` | release 1.1 alone: the ECO stage on release 1.0's rebuilt layout, its views, the sign-off of `signoff/cfu_nswp.toml` and the own scripts on the ECO layout (part of `make signoff`) |
| `make g933-signoff` | release 1.2 alone: its layout in `build/g933`, views, the sign-off of `signoff/cfu_g933.toml` and the own scripts (part of `make signoff`) |
| `make g933-gap` | release 1.1's layout timed under release 1.2's constraints, with the table of failing endpoints by unit and class (run 014) |
| `make check-releases` | release 1.0's final DEF against its released checksum, release 1.1's synthesized netlist and final DEF against run 012's |
| `make g933-check-release` | release 1.2's final DEF, netlist, SPEFs and SDCs against the release run's checksums |
| `make nswp-compare` | the points where release 1.1's synthesized netlist differs from release 1.0's |
| `make nswp-staging-seeds` | release 1.1's `random` test at seeds 1 to 200 |
| `make views` | hand-off views (GDS, LEF, Liberty for SS and FF, netlist, SPEF, one SDC per mode) and their checks; `make test-views` shows each check failing on its bad input |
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
| [views/](views/) | committed abstract and timing models of release 1.0 (`make views`), of release 1.1 in `views/release-1.1/` (`make nswp-views`) and of release 1.2 in `views/release-1.2/` with its SDCs and checksums (`make g933-views`) |
| [runs/](runs/) | run table and records |

## RTL freeze

The RTL is frozen at commit `7d4a025`. After it, an RTL change needs a
reason from a report, a review or a failing test. Release 1.1's change is a patch on
a copy (`eco/nswp/`), and release 1.2 changes no RTL: it builds release
1.1's patched copy.

## Open items

| Item | Figure | Reason |
|---|---|---|
| SRAM timing and power | estimates | the macro has a typical view only, timed with a 10% derate |
| Mutants 24 and 95 | 2 survivors of 50 | no sequence at the ports shows them: the idle flag's two-cycle window after a pick lies closer than any two APB accesses, and the first allocation rewrites entry 0's age row before any use |
| Murphi message model | stricter than the design on deleted queues | the model drops a deleted queue's commands in flight; the design delivers them in order (models document, section 5.5) |
| Staging check of release 1.0's `random` test | fails at 4 of seeds 1 to 200 (117, 126, 127, 191) | the design meets the specification there (trace of seed 117, run 011); the bound leaves out context writes that wait one cycle behind a context read. Release 1.1's bench counts them and passes all 200 seeds; release 1.0's bench stays as released |
| Staging bound's constant | 24 cycles, 10 of them derived | the other 14 cover staged reads that land on a stalled parse and are started again, which the ports do not show; the most used over 200 seeds is 16 |
| Scrub clearing `write_protect` | seen only through its effect | after the scrub every entry is invalid, so 0Bh wins; the bench checks 0Bh after a core reset and the bit's value once the entry is written again |
| Protection changed under traffic | not in the random runs | the bench cannot see when each command is checked; changes during a stall are the directed `config` case |
| Release 1.1's synthesized netlist | composed by unit | parse, regs, split, ctx and the top from the patched build, the six unchanged units from release 1.0's build, since the whole patched build left two parity trees undecided for sign-off's equivalence solver (run 011) |
| Reserved tracks at a chip built with OpenROAD | not routed by its global router | in a trial top, OpenROAD's global router merged the abstract's obstructions and blocked every reserved stripe, while its detailed router used them with guides (integration notes, section 10) |
| Hand-off netlist | holds filler and tap cells | written as the layout holds them |
| Bench banner in release 1.2's runs | prints `core period 1.250 ns` | the locked bench prints its period before its clock block reads `+period_ns`; the runs do run at 1.07 ns, as sign-off's own clock line (`core_clk 1.070000`) and the cycle counts show, and the bench may not change in this release |
| Release 1.2's GDS | no checksum | the GDS holds the time it was written; its content is held by the final DEF's checksum and sign-off's GDS-against-database checks |
| Antenna rules | not checked | the ASAP7 kit has none |
