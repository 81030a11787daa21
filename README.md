# Lahtiro-NHR

Lahtiro-NHR is the recursive next-hop resolution tracker of a provider-edge router ASIC. It holds 768 next-hop objects (`NUM_OBJECTS`), each linked into the dependents list of the route that resolves it. When the FIB update engine reports a route change on the 72-bit event bus, the tracker walks that route's dependents with four lanes, queues each one once in a pending bitmap, looks each one up again in a seven-level IPv4 trie, reads the route, and sends every changed object to the forwarding pipeline on the 48-bit swap bus. Recursive routes are followed to a depth of four. Software loads the tables over AXI4-Lite, and a March C- BIST on all 13 SRAM macros is run from the IEEE 1149.1 TAP or over AXI4-Lite. The block is one flat level, `nhr`, in ASAP7 at 850 MHz.

![layout of run 2026-12-24-pin-dense-cells, drawn from its GDS](runs/2026-12-24-pin-dense-cells.png)

The picture is drawn from the GDS of run `2026-12-24-pin-dense-cells`: trie levels 1 to 6 along the south edge in walk order, route and object banks 0 and 1 in the west of the middle band, trie level 0 in the hub, and object banks 2 and 3 in the east. The M8 and M9 straps of the power grid cover the whole core. The wide buses enter on the north edge, AXI4-Lite and the TAP on the west.

The latest whole run, `2026-12-24-copies-balance`, adds register copies of the updater's queue and slot ring select registers and a balance of the top two levels of the `clk` tree. It met setup at placement and read -12.0 ps at global route, but -92.4 ps after routing and the routed repair (1,768 endpoints, TNS -43.1 ns), with hold -3.9 ps at FF, 109 scan enable pins over the slew limit and SIGNOFF OPEN with 25 checks passed. The figures in the table below are still those of run `2026-12-24-pin-dense-cells`.

The design is **not signed off**. The whole run `2026-12-24-pin-dense-cells` took the frozen RTL from a clean build folder to a GDS with no router violation, and its sign-off run passed 24 checks, among them DRC, LVS, routing, equivalence, gate-level simulation, clock-domain crossings, clocks, power and static IR drop. It ended in SIGNOFF FAIL because setup misses by 95.0 ps at SS, hold by 7.0 ps at FF on four event bus inputs, 62 pins exceed the slew limit, one output exceeds its load limit and one scan input has no port buffer. The earlier routes of the frozen RTL had stalled in one window of the hub, where the work queue's depth read packed cells with a pin on nearly every track; with those cells kept out of synthesis and repair, the route was clean after ten rounds.

The routed repair stage now repairs slew, load and hold only, since its setup repair made WNS worse, and the finish stage starts from it. On the routed database of that run it left setup at -95.6 ps, met hold and load, and left 22 slew misses, all on scan enable pins; the sign-off run of that GDS was open on slack and electrical alone, with 27 checks passed (run `2026-12-24-routed-repair-hold`). The scan inputs now get port buffers at stitching, which passed in run `2026-12-24-grt-setup-margin`; that run's setup margin at global route made setup worse (-204.2 ps) and was taken out. No whole `make signoff` of the committed flow has been run yet. The worst setup paths start at the updater's queue head and slot ring, whose select bits drive 290 to 552 loads. `signoff/pending` lists every open item with its figure.

## RTL freeze

The RTL is frozen at the merge of the updater's ring of capture slots (run `2026-12-23-slot-ring`). From here on, an RTL change needs a reason from a report, a review finding or a failing test, and coverage is part of the test command.

| figure | frozen RTL | run |
|---|---|---|
| cells after synthesis | 75,336 | `2026-12-23-slot-ring` |
| standard-cell area after synthesis | 8,374 um2 (26,489 um2 with the macros) | `2026-12-23-slot-ring` |
| standard-cell area after detailed placement, with scan flops and taps | 9,874 um2 (27,989 um2 with the macros, 53.0% of the core) | `2026-12-23-slot-ring` |
| core outline at 53% and 2:1 | 325.08 x 162.54 um, 52,838.5 um2 | `2026-12-23-outline-768` |
| die outline | 333.72 x 166.86 um, 55,684.5 um2 | `2026-12-23-outline-768` |

## Targets and results

Figures are from the whole run `2026-12-24-pin-dense-cells` of the frozen RTL (`make signoff THREADS=15`) unless another run is named. Bench figures come from that run's sign-off.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.176 ns, no negative slack | -95.0 ps after routing, extracted, in `func`, `capture` and `mbist` (1,763 endpoints, TNS -49.0 ns); -46.2 ps at global route | `2026-12-24-pin-dense-cells` |
| hold at FF | no negative slack | -7.0 ps on four event bus inputs in every mode; +7.6 ps after the routed repair | `2026-12-24-pin-dense-cells`, `2026-12-24-routed-repair-hold` |
| retire rate, spread full-table change | at most 2.0 cycles an object | 1.79 | bench `test=workload` |
| retire rate, one route with every object | at most 2.0 cycles an object | 1.531 | bench `test=single` |
| relink rate (not held to a limit) | measured | 25.97 cycles a moved object | bench `test=single` |
| memory BIST, all 13 macros | at most 12,000 cycles | 5,152 | bench `test=bist` |
| BIST on the final netlist from the TAP | passes on every macro | the sign-off's gate-level runs of the bench on the final netlist pass, `test=bist` among them | `2026-12-24-pin-dense-cells` |
| macros | 13 at their sizes | 18,115 um2 by their LEF outlines | floorplan |
| utilization | 53% | 53.1% after detailed placement, 55.5% after routing with the tree, repair and hold buffers | `2026-12-24-pin-dense-cells` (`make check-floorplan check-layout`) |
| SLVT share | at most 32% of cells | 15.0% of 88,723 cells after routing | `2026-12-24-pin-dense-cells` (`make check-layout`) |
| scan | 16 chains within five flops | 16 chains of 554 to 555, 4 lockup latches; shift simulation passes on every chain | `2026-12-24-pin-dense-cells` (`make scan-def scan-sim`) |
| four-state reset simulation | no unknown control output after reset | passes on the synthesized and the final netlist | `2026-12-24-pin-dense-cells` (`make xprop-sim`) |
| clock skew and insertion delay | `aclk` balanced to `clk` at the crossing | `clk` 379.3 ps mean insertion, 87.1 ps skew at SS; crossing registers 3.5 ps apart at SS, 13.1 ps at FF; 38.0 ps at the `clk` port registers against 58.8 ps | `2026-12-24-pin-dense-cells` (`make clock-report`, sign-off) |
| routing | signals on M1 to M7, no overflow, no violation | no global overflow; clean after 10 rounds; routing, antenna, DRC and LVS checks pass | `2026-12-24-pin-dense-cells` |
| slew, load and port buffers | Liberty and 320 ps limits, a buffer at every port | 62 pins over 320 ps at SS (worst 415.7 ps), one output at 23.68 fF against 23.04 fF, `scan_in[11]` unbuffered; after the routed repair 22 scan enable pins over (worst 341.4 ps) and the load limit met; port buffers met with the stitching fix | `2026-12-24-pin-dense-cells`, `2026-12-24-routed-repair-hold`, `2026-12-24-grt-setup-margin` |
| IR drop | 3% at 1.25 times the higher workload (2.4% at its own power) | all-macro BIST, the higher workload, at 86.0 mW: 2.25% on VDD and 2.04% on VSS, so 2.82% at 1.25 times | `2026-12-24-pin-dense-cells` |
| coverage | 90% of lines and branches | 98.1% of lines, 95.9% of branches on the frozen RTL | `2026-12-23-slot-ring` |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30 and 18 of 20 on the frozen RTL, with the bench run `test=lanes` | `2026-12-23-lanes-mutant` |
| sign-off | SIGNOFF PASS in all four modes | SIGNOFF FAIL: slack and electrical open, 24 checks pass; after the routed repair SIGNOFF OPEN on slack and electrical, 27 checks pass | `2026-12-24-pin-dense-cells`, `2026-12-24-routed-repair-hold` |

The object count was set to 768, the lowest the architects accept, because the first synthesis at 1,024 objects gave 83,806 cells against the planned 50,000 and the work queue held about a third of them.

## Building and testing

The project needs the installed `signoff` command, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog (for the four-state simulation in `make signoff`), KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`). Only a `SIGNOFF PASS` of `signoff run signoff/nhr.toml` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/nhr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make place` | synthesis, floorplan, placement and timing repair |
| `make signoff` | the whole flow to GDS and the hand-off views from a clean checkout, then the full sign-off run and the project's own scripts (floorplan and layout targets, clock report, scan-chain definition, scan shift simulation, four-state reset simulation) |
| `make eco`, `make signoff FINISH_FROM=route` | the routed repair stage (slew, load and hold repair on extracted parasitics, with only the changed nets routed again), from which the finish stage starts; and a whole run that finishes from the routed design instead |
| `make views` | the hand-off views in `build/nhr/views/`: GDS, LEF abstract, netlist, SPEF, Liberty for SS and FF (one session a corner) and the SDC of each mode |

`build/` holds every database and report and is not committed. Each stage keeps a key of its inputs' hashes and reruns only when their content changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural models of the three macro kinds (the kit ships none for `fakeram7_64x256`) |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`, `mbist`) and the shared parts |
| `flow/`, `flow/nhr/` | the Tcl flow library and the block's setup, floorplan, power grid and clock files |
| `scripts/` | scan replacement and stitching, the floorplan and scan target check, clock report, GDS and picture |
| `signoff/` | sign-off configuration, the locked limits and the open items in `signoff/pending` |
| `doc/` | the specification (plan, interface, core, work queue, BIST, floorplan, verification, integration, design review) |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | bad inputs on which the project's own checks are seen to fail |
