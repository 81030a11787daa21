# Lahtiro-NHR

Lahtiro-NHR is the recursive next-hop resolution tracker of a provider-edge router ASIC. It holds 768 next-hop objects (`NUM_OBJECTS`), each linked into the dependents list of the route that resolves it. When the FIB update engine reports a route change on the 72-bit event bus, the tracker walks that route's dependents with four lanes, queues each one once in a pending bitmap, looks each one up again in a seven-level IPv4 trie, reads the route, and sends every changed object to the forwarding pipeline on the 48-bit swap bus. Recursive routes are followed to a depth of four. Software loads the tables over AXI4-Lite, and a March C- BIST on all 13 SRAM macros is run from the IEEE 1149.1 TAP or over AXI4-Lite. The block is one flat level, `nhr`, in ASAP7 at 850 MHz.

![layout of run 2026-12-24-slot-copies, drawn from its GDS](runs/2026-12-24-slot-copies.png)

The picture is drawn from the GDS of run `2026-12-24-slot-copies`: trie levels 1 to 6 along the south edge in walk order, route and object banks 0 and 1 in the west of the middle band, trie level 0 in the hub, and object banks 2 and 3 in the east. The M8 and M9 straps of the power grid cover the whole core. The wide buses enter on the north edge, AXI4-Lite and the TAP on the west.

The design is **not signed off**. Setup at SS misses by 41.0 ps in the latest run, `2026-12-24-slot-copies`.

Run `2026-12-24-head-entry` took the RTL with the queue head entry in a register to a GDS, and its sign-off run ended in SIGNOFF FAIL. Setup misses by 126.0 ps at SS (894 endpoints, TNS -33.1 ns). Hold is met at FF in every mode, no pin exceeds a slew or load limit at any corner, and the worst clock pin slew at TT is 50.6 ps against 60. The failures other than setup come from one fault of the routed repair, since fixed: a split clock leaf's new buffer and its net had the same name, so every check that reads the netlist stopped, and the two new nets read as having no parasitics. One M3 spacing marker was left by the repair's second detailed route.

Run `2026-12-24-slot-copies` keeps the slot ring's head in 16 copies and repairs setup and hold a second time at global route. It is the first run to meet setup and hold at global route, and its routed repair ended at -41.0 ps (TNS -1.0 ns) with hold met, by the flow's own extraction. Sign-off reads the same -41.0 ps (147 endpoints, TNS -1.0 ns) in `func`, `capture` and `mbist`, from `u_updater.slot_head[2]` to `u_axi.walk_cmd_valid`. Hold, slew, load, parasitics, power, DRC, LVS, equivalence, gate-level simulation and the crossings pass. The IR drop, clock, constraint and routing checks had not finished when this was written.

`signoff/pending` lists every open item with its figure.

## Targets and results

Each row names the run that gave its figure. Bench figures come from the sign-off of run `2026-12-24-slot-copies`.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.176 ns, no negative slack | -41.0 ps after the routed repair, extracted, in `func`, `capture` and `mbist` (147 endpoints, TNS -1.0 ns); met at global route | `2026-12-24-slot-copies` |
| hold at FF | no negative slack | met in every mode | `2026-12-24-slot-copies` |
| retire rate, spread full-table change | at most 2.0 cycles an object | 1.79 | bench `test=workload` |
| retire rate, one route with every object | at most 2.0 cycles an object | 1.531 | bench `test=single` |
| relink rate (not held to a limit) | measured | 25.97 cycles a moved object | bench `test=single` |
| memory BIST, all 13 macros | at most 12,000 cycles | 5,152 | bench `test=bist` |
| BIST on the final netlist from the TAP | passes on every macro | the sign-off's gate-level runs of the bench on the final netlist pass, `test=bist` among them | `2026-12-24-slot-copies` |
| macros | 13 at their sizes | 18,115 um2 by their LEF outlines | floorplan |
| utilization | 53% | 53.1% after detailed placement, 55.7% after routing with the tree, repair and hold buffers | `2026-12-24-routed-balance` (`make check-floorplan check-layout`) |
| SLVT share | at most 32% of cells | 14.1% of 93,037 cells after the routed repair | `2026-12-24-slot-copies` (flow report) |
| scan | 16 chains within five flops | 16 chains of 558 to 559, 4 lockup latches; shift simulation passes on every chain | `2026-12-24-routed-balance` (`make scan-def scan-sim`) |
| four-state reset simulation | no unknown control output after reset | passes on the synthesized and the final netlist | `2026-12-24-routed-balance` (`make xprop-sim`) |
| clock skew and insertion delay | `aclk` balanced to `clk` at the crossing | `clk` 439.7 ps mean insertion, 89.8 ps skew at SS (266.5 and 75.9 ps at FF); crossing registers 5.5 ps apart at SS, 6.2 ps at FF; clock pin slew 63.5 ps at TT on 9 pins against 60 | `2026-12-24-routed-balance` (`make clock-report`, sign-off) |
| routing | signals on M1 to M7, no overflow, no violation | no global overflow; clean after 13 rounds; routing, DRC and LVS checks pass | `2026-12-24-routed-balance` |
| slew, load and port buffers | Liberty and 320 ps limits, a buffer at every port | no pin over a limit at any corner | `2026-12-24-slot-copies` |
| IR drop | 3% at 1.25 times the higher workload (2.4% at its own power) | all-macro BIST, the higher workload, at 87.2 mW: 2.37% on VDD and 2.03% on VSS, so 2.96% at 1.25 times | `2026-12-24-routed-balance` |
| coverage | 90% of lines and branches | 98.1% of lines, 96.0% of branches | `2026-12-24-routed-balance` |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30 and 18 of 20 | `2026-12-24-slot-copies` |
| sign-off | SIGNOFF PASS in all four modes | SIGNOFF OPEN: slack, clocks and electrical open, 25 checks pass | `2026-12-24-routed-balance` |

The object count was set to 768, the lowest the architects accept, because the first synthesis at 1,024 objects gave 83,806 cells against the planned 50,000 and the work queue held about a third of them.

## Building and testing

The project needs the installed `signoff` command, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog (for the four-state simulation in `make signoff`), KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`). Only a `SIGNOFF PASS` of `signoff run signoff/nhr.toml` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/nhr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make place` | synthesis, floorplan, placement and timing repair |
| `make signoff` | the whole flow to GDS and the hand-off views from a clean checkout, then the full sign-off run and the project's own scripts (floorplan and layout targets, clock report, scan-chain definition, scan shift simulation, four-state reset simulation) |
| `make eco`, `make signoff FINISH_FROM=route` | the routed repair stage (a threshold voltage swap on failing paths, clock tree balance scored on the nearly failing paths, slew, load and hold repair on extracted parasitics, buffers at the drivers of nets still over the slew limit, split clock leaves, a second slew and hold round on the first round's extraction, useful skew that delays the clock of failing capture registers off the port paths, each round routing only the changed nets, then the swap again), from which the finish stage starts; and a whole run that finishes from the routed design instead |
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
