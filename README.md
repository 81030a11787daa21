# Lahtiro-NHR

Lahtiro-NHR is the recursive next-hop resolution tracker of a provider-edge router ASIC. It holds 768 next-hop objects (`NUM_OBJECTS`), each linked into the dependents list of the route that resolves it. When the FIB update engine reports a route change on the 72-bit event bus, the tracker walks that route's dependents with four lanes, queues each one once in a pending bitmap, looks each one up again in a seven-level IPv4 trie, reads the route, and sends every changed object to the forwarding pipeline on the 48-bit swap bus. Recursive routes are followed to a depth of four. Software loads the tables over AXI4-Lite, and a March C- BIST on all 13 SRAM macros is run from the IEEE 1149.1 TAP or over AXI4-Lite. The block is one flat level, `nhr`, in ASAP7 at 850 MHz.

![layout of the first full pass, drawn from its GDS](runs/2026-12-23-full-pass.png)

The picture is drawn from the GDS of run `2026-12-23-full-pass`: trie levels 1 to 6 along the south edge in walk order, route and object banks 0 and 1 in the west of the middle band, trie level 0 in the hub, and object banks 2 and 3 in the east. The wide buses enter on the north edge, AXI4-Lite and the TAP on the west.

The design is **not signed off**. The first full pass took the RTL before the freeze to a GDS with no router violation, and its whole sign-off run ended in SIGNOFF FAIL with 20 checks passed, DRC and LVS among them. Routed setup missed by 301 ps at SS, and slew, clock skew at port registers and hold in scan test were open. With the clock tree fixes of run `2026-12-23-frozen-full` (no macro on a gated clock, displaced tree buffers moved to their loads), the frozen RTL reached -79.4 ps at global route against -250.2 ps before, and -99.8 ps with the new power grid (run `2026-12-23-frozen-grid`). Neither run's detailed route finished: the second had 16 violations left after almost four hours, all in one small window of the hub. Padding the cells of that window (run `2026-12-23-dense-padding`) reached -63.7 ps at global route and a GDS, but the route stopped at its limit of 30 rounds with 82 violations in the same window, where over 500 wires of the work queue's depth read end, so the frozen RTL has no clean GDS or recorded sign-off run yet. The new M8 and M9 straps bring the static IR drop to 2.30% against 2.4% on a rebuilt routed database (run `2026-12-23-grid-straps`). The routed repair stage, run to its end on the first pass's database, lowered TNS and hold but not setup WNS (run `2026-12-23-routed-repair`), so the flow finishes from the routed design unless `FINISH_FROM=eco` is given. `signoff/pending` lists every open item with its figure.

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

Figures are from the first full pass (RTL before the freeze) unless another run is named.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.176 ns, no negative slack | -301.4 ps after routing, extracted (-24.9 ps at placement); frozen RTL -79.4 ps at global route, -99.8 ps with the new grid, not yet routed | `2026-12-23-full-pass`, `2026-12-23-repair-768`, `2026-12-23-frozen-full`, `2026-12-23-frozen-grid` |
| hold at FF | no negative slack | -3.3 ps in `func`; -57.1 ps in `shift` and `capture` on `aresetn` | `2026-12-23-full-pass` |
| retire rate, spread full-table change | at most 2.0 cycles an object | 1.79 | bench `test=workload` |
| retire rate, one route with every object | at most 2.0 cycles an object | 1.531 | bench `test=single` |
| relink rate (not held to a limit) | measured | 25.97 cycles a moved object | bench `test=single` |
| memory BIST, all 13 macros | at most 12,000 cycles | 5,152 | bench `test=bist` |
| BIST on the final netlist from the TAP | passes on every macro | passes from three random starts and from all ones, in the gate-level runs of the bench on the final netlist | `2026-12-23-full-pass` (gate-level runs after the run) |
| macros | 13 at their sizes | 18,115 um2 by their LEF outlines | floorplan |
| utilization | 53% | 53.0% after detailed placement, 55.1% after routing with the tree, repair and hold buffers | `2026-12-23-full-pass` (`make check-layout`) |
| SLVT share | at most 32% of cells | 15.5% of 87,682 cells after routing | `2026-12-23-full-pass` (`make check-layout`) |
| scan | 16 chains within five flops | 16 chains of 553 to 554, 3 lockup latches; shift simulation passes on every chain | `2026-12-23-full-pass` (`make scan-def scan-sim`) |
| four-state reset simulation | no unknown control output after reset | passes on the synthesized and the final netlist | `2026-12-23-full-pass` (`make xprop-sim`) |
| clock skew and insertion delay | `aclk` balanced to `clk` at the crossing | `clk` 350.7 ps mean insertion, 142.9 ps skew at SS; crossing registers 8.6 ps apart | `2026-12-23-full-pass` (`make clock-report`) |
| routing | signals on M1 to M7, no overflow, no violation | no global overflow; 0 router violations; routing, DRC and LVS checks pass | `2026-12-23-full-pass` |
| IR drop | 3% at 1.25 times the higher workload (2.4% at its own power) | all-macro BIST, the higher workload at 86.8 mW: 6.44% on VDD, 6.13% on VSS with the earlier strap pairs (8.06% at 1.25 times); with the straps over the core 2.30% and 2.18% (2.88% at 1.25 times) on the same database rebuilt | `2026-12-23-full-pass`, `2026-12-23-grid-straps` |
| coverage | 90% of lines and branches | 98.1% of lines, 95.9% of branches on the frozen RTL | `2026-12-23-slot-ring` |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30 and 18 of 20 on the frozen RTL, with the bench run `test=lanes` | `2026-12-23-lanes-mutant` |
| sign-off | SIGNOFF PASS in all four modes | SIGNOFF FAIL: gatesim, structure, crossings, power, ir, slack, clocks and electrical fail | `2026-12-23-full-pass` |

The object count was set to 768, the lowest the architects accept, because the first synthesis at 1,024 objects gave 83,806 cells against the planned 50,000 and the work queue held about a third of them.

## Building and testing

The project needs the installed `signoff` command, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog (for the four-state simulation in `make signoff`), KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`). Only a `SIGNOFF PASS` of `signoff run signoff/nhr.toml` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/nhr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make place` | synthesis, floorplan, placement and timing repair |
| `make signoff` | the whole flow to GDS and the hand-off views from a clean checkout, then the full sign-off run and the project's own scripts (floorplan and layout targets, clock report, scan-chain definition, scan shift simulation, four-state reset simulation) |
| `make eco`, `make signoff FINISH_FROM=eco` | the routed repair stage (extracted slew, setup and hold repair with only the changed nets routed again), and a whole run that finishes from it |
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
