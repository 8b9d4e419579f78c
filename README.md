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

![cfu final layout: the nine macros by role, the standard cells coloured by unit, and the pin groups on the die edge](doc/images/cfu_layout.png)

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

The figures come from the release run, run 010 (`make signoff` on a clean
clone of commit `994a302`), and from the project's own scripts in it. Its
layout and recorded figures equal those of run 009. SRAM timing and power rest on the typical-only
macro view and are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C, func | 1.25 ns, 40 ps setup uncertainty, 5% OCV | setup +78.7 ps, TNS 0, hold +30.7 ps | sign-off |
| Fast corner, func and shift | hold at least 0 | setup +331.8 ps, hold +10.5 ps | sign-off |
| Scan shift at 100 MHz, SS | 10 ns | setup +5.44 ns, hold +30.7 ps | sign-off |
| Sustained rate, 960-cycle round trip | at most 7.55 cycles per command | 7.5385 (longest reissue gap 10 cycles, once in 240 reuses) | bench `workload` |
| Idle doorbell to ARVALID | at most 12 cycles | 8 | bench `idle_latency` |
| Clock insertion delay | at most 350 ps | 259.3 ps mean (sign-off); 297.2 ps SS, 182.4 ps FF latest (own) | sign-off, clock report |
| Clock skew, macro pins included | within 80 ps | 27.7 ps (sign-off); 32.5 ps SS, 22.7 ps FF (own) | sign-off, clock report |
| Trunk wire on M6 and M7 | at least 95% | 98.65% of 1,497 um | rule report |
| Padding violations | none | 0 of 20,384 padded cells | rule report |
| Shapes on reserved M6/M7 tracks | none | 0 on 607 M6 and 911 M7 tracks | rule report |
| Reserved tracks free in the abstract | all | 607 of 607 on M6, 911 of 911 on M7 | abstract check |
| SLVT share | at most 25% of cells | 0% | Vt count |
| Outline | 3:2 at 52%, die at most 36,300 um2 | die 233.28 x 155.52 um (36,280 um2), core 231.66 x 154.44 um, 51.90% at the floorplan, 53.47% final (padding excluded) | sign-off, utilization |
| Static IR drop, 4 mW per macro | at most 3% per rail | VDD 1.24%, VSS 1.21% | sign-off |
| Power, TT, workload | none set | 47.6 mW (macros 40.0 mW) | sign-off |
| Cells | ceiling 100,000 | 37,866 synthesized, 42,988 placed, 2,522 of them hold buffers, `TRACKER_DEPTH` 32 | sign-off, hold-buffer count |
| DRC, LVS, router markers | none | 0, clean, 0 | sign-off |
| Hand-off views | equal to the rebuilt ones | LEF and Liberty SS and FF equal; model arcs within bounds of flat timing | sign-off, view checks |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30, 19 of 20 | sign-off |
| Coverage | 90% of lines and branches | 99.5% lines, 98.2% branches | sign-off |
| Scan shift, eight chains | every chain intact | pass | scan simulation |
| Control outputs after reset | none unknown | none | four-state reset simulation |
| Final netlist against the RTL, scan off | equivalent | equivalent | equivalence check |

## Build and test

The test command, run by `.ci/run`, is

    make ci

It runs `signoff run signoff/cfu.toml --only lock,design,bench,coverage,mutants`,
the flow from synthesis through placement (`make synth place`), the
floorplan and scan check, the bad inputs that each of the flow's checks must
catch, the equivalence check of the placed netlist against the RTL, and
`signoff run --early` on the placed DEF. It took 474 s on a clean clone of commit `994a302`.

Other targets:

| Target | Content |
|---|---|
| `make signoff` | rebuilds the level to GDS (clock tree, routing, ECO, final stage) and the hand-off views with their checks, runs the full sign-off command, the layout rule report, the clock report, the Vt count, the utilization figure, the hold-buffer count, the equivalence check of the final netlist, and the scan shift and four-state reset simulations of the final netlist; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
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
| [views/](views/) | committed abstract and timing models, written by `make views` |
| [runs/](runs/) | run table and records |

## RTL freeze

The RTL is frozen at commit `7d4a025`. After it, an RTL change needs a
reason from a report, a review or a failing test.

## Open items

| Item | Figure | Reason |
|---|---|---|
| SRAM timing and power | estimates | the macro has a typical view only, timed with a 10% derate |
| Mutants 24 and 95 | 2 survivors of 50 | no sequence at the ports shows them: the idle flag's two-cycle window after a pick lies closer than any two APB accesses, and the first allocation rewrites entry 0's age row before any use |
| Murphi message model | stricter than the design on deleted queues | the model drops a deleted queue's commands in flight; the design delivers them in order (models document, section 5.5) |
| Staging check of the `random` test | fails at 4 of seeds 1 to 200 (117, 126, 127, 191) | the bound does not count context writes that wait behind a context read, as the specification allows; the bench's own seeds pass, and the check is not loosened |
| Reserved tracks at a chip built with OpenROAD | not routed by its global router | in a trial top, OpenROAD's global router merged the abstract's obstructions and blocked every reserved stripe, while its detailed router used them with guides (integration notes, section 10) |
| Hand-off netlist | holds filler and tap cells | written as the layout holds them |
| Antenna rules | not checked | the ASAP7 kit has none |
