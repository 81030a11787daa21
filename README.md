# Lahtiro-NHR

Lahtiro-NHR is the recursive next-hop resolution tracker of a provider-edge router ASIC. It holds 768 next-hop objects (`NUM_OBJECTS`), each linked into the dependents list of the route that resolves it. When the FIB update engine reports a route change on the 72-bit event bus, the tracker walks that route's dependents with four lanes, queues each one once in a pending bitmap, looks each one up again in a seven-level IPv4 trie, reads the route, and sends every changed object to the forwarding pipeline on the 48-bit swap bus. Recursive routes are followed to a depth of four. Software loads the tables over AXI4-Lite, and a March C- BIST on all 13 SRAM macros is run from the IEEE 1149.1 TAP or over AXI4-Lite. The block is one flat level, `nhr`, in ASAP7 at 850 MHz.

![placed layout, standard-cell layers hidden](runs/2026-12-23-placed-768.png)

The picture is the detailed placement of run `2026-12-23-outline-768`: trie levels 1 to 6 along the south edge in walk order, route and object banks 0 and 1 in the west of the middle band, trie level 0 in the hub, and object banks 2 and 3 in the east. The wide buses enter on the north edge, AXI4-Lite and the TAP on the west.

The design is **not signed off**. The RTL, reference model and testbench are complete and every bench run passes; the flow reaches detailed placement at the final outline, and an earlier netlist at 1,024 objects was taken through timing repair, clock tree and global route with no overflow. Placed timing is within 5% of the period (WNS -24.9 ps at SS after repair), but routing has not finished at this outline and no whole sign-off run has been made. `signoff/pending` lists every open item with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.176 ns, WNS no worse than -59 ps after placement | -24.9 ps after timing repair at placement (-531 ps before it) | `2026-12-23-repair-768` |
| hold at FF | no negative slack | 0.0 ps after repair at placement | `2026-12-23-repair-768` |
| retire rate, spread full-table change | at most 2.0 cycles an object | 1.79 | bench `test=workload`, `2026-12-23-bench-mutants` |
| retire rate, one route with every object | at most 2.0 cycles an object | 1.531 | bench `test=single` |
| relink rate (not held to a limit) | measured | 25.97 cycles a moved object | bench `test=single` |
| memory BIST, all 13 macros | at most 12,000 cycles | 5,152 | bench `test=bist` |
| macros | 13 at their sizes, at least 18,114 um2 | 18,115 um2 by their LEF outlines | floorplan |
| outline | 2:1, long edge north | core 325.08 x 162.54 um, die 333.72 x 166.86 um | `2026-12-23-outline-768` |
| utilization | 53% | 53.0% after detailed placement | `2026-12-23-outline-768` |
| SLVT share | at most 32% of cells | 15.7% after repair at placement | `2026-12-23-repair-768` |
| scan | 16 chains within five flops | 16 chains of 553 to 554, 3 lockup latches | `2026-12-23-outline-768` |
| cells | about 50,000 planned | 76,101 after synthesis at 768 objects (83,806 at 1,024) | `2026-12-23-outline-768` |
| routing layers | signals on M1 to M7, M8 and M9 for power | global route with no overflow on M2 to M7 at 1,024 objects | `2026-12-22-flow-to-route` |
| clock skew, crossing balance | `aclk` balanced to `clk` at the crossing | 60.7 ps `clk` skew; crossing registers within 5.2 ps at SS, before routing | `2026-12-22-flow-to-route` |
| IR drop | 2.4% at the higher workload | not measured | |
| mutants | 85% of 30, 70% of 20 in control logic | both draws pass; four control survivors remain | `2026-12-23-bench-mutants` |
| sign-off | SIGNOFF PASS in all four modes | lock, design, bench and mutants pass; no whole run | `2026-12-23-bench-mutants` |

The object count was set to 768, the lowest the architects accept, because the first synthesis at 1,024 objects gave 83,806 cells against the planned 50,000 and the work queue held about a third of them. Figures measured at 1,024 objects are marked so.

## Building and testing

The project needs the installed `signoff` command, Yosys (with `read_slang`), OpenROAD, Verilator, KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`). Only a `SIGNOFF PASS` of `signoff run signoff/nhr.toml` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/nhr.toml --only lock,design,bench`, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, and the floorplan and scan target check |
| `make place` | synthesis, floorplan, placement and timing repair |
| `make signoff` | the whole flow to GDS from a clean checkout, then the full sign-off run and the project's own scripts |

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
