# Lahtiro-NHR

Lahtiro-NHR is the recursive next-hop resolution tracker of a provider-edge router ASIC. It holds 768 next-hop objects (`NUM_OBJECTS`), each linked into the dependents list of the route that resolves it. When the FIB update engine reports a route change on the 72-bit event bus, the tracker walks that route's dependents with four lanes, queues each one once in a pending bitmap, looks each one up again in a seven-level IPv4 trie, reads the route, and sends every changed object to the forwarding pipeline on the 48-bit swap bus. Recursive routes are followed to a depth of four. Software loads the tables over AXI4-Lite, and a March C- BIST on all 13 SRAM macros is run from the IEEE 1149.1 TAP or over AXI4-Lite. The block is one flat level, `nhr`, in ASAP7 at 850 MHz.

![layout of release run 2026-12-25-release, drawn from its GDS](runs/2026-12-25-release.png)

The picture is drawn from the GDS of release run `2026-12-25-release`: trie levels 1 to 6 along the south edge in walk order, route and object banks 0 and 1 in the west of the middle band, trie level 0 in the hub, and object banks 2 and 3 in the east. The M8 and M9 straps of the power grid cover the whole core. The wide buses enter on the north edge, AXI4-Lite and the TAP on the west.

## Release 1.0

Release 1.0 is commit `eab1394`, and the design is **signed off** at it. Its release run `2026-12-25-release` (run record `2026-12-25-release`) was a whole `make signoff THREADS=8 SIGNOFF_FLAGS=--release` in a fresh clone with an empty build folder on 8 pinned cores. Every stage ran from the RTL. The sign-off in its release form ended in SIGNOFF PASS in all four modes at the SS, TT and FF corners, with its figures judged against `runs/signoff.csv`. Every own script in the target passed, and `make views` and `make check-views` built the hand-off set and passed on every view. Setup is met at +6.2 ps at SS and hold at 9.6 ps at FF. The gate-level BIST on the final netlist, started from the TAP, passes on all 13 macros in 5,152 cycles.

The run took 4 hours and 1 minute. It is not a bit-for-bit repeat of the previous whole run, `2026-12-25-whole-signoff` on commit `edb6f04` (+10.9 ps setup, 8.4 ps hold): the two part at the detailed placement after the clock tree, where one cell more was mirrored, and the routed repair closed both.

The routed repair that closes setup was built up in restarts from the routed design of run `2026-12-25-whole-run`, which had missed setup by 45.1 ps on 28 endpoints. It gained a third round (strong buffers at the drivers of slow nets on failing paths, useful skew to 10 ps of slack, sizing), no longer lets a scan input's hold limit useful skew, keeps every moved clock inside the port skew window, extracts each round in a process of its own, and ends with an SLVT swap of the registers on paths within 10 ps of failing. The run records `2026-12-25-third-round`, `2026-12-25-scan-hold`, `2026-12-25-separate-extraction`, `2026-12-25-port-window` and `2026-12-25-register-vt` give each step, with a layout fault (47,338 routing markers from an in-session extraction) and a port skew miss (76.5 ps against 58.8) that were found and mended on the way.

`signoff/pending` lists every open item with its figure, and is empty at present.

## Targets and results

Every row comes from release run `2026-12-25-release`; bench figures from the bench runs of its sign-off.

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.176 ns, no negative slack | met in every mode, +6.2 ps at worst (`func`, `capture` and `mbist`) | `2026-12-25-release` |
| hold at FF | no negative slack | met in every mode, 9.6 ps at worst | `2026-12-25-release` |
| retire rate, spread full-table change | at most 2.0 cycles an object | 1.79 | `2026-12-25-release` (bench `test=workload`) |
| retire rate, one route with every object | at most 2.0 cycles an object | 1.531 | `2026-12-25-release` (bench `test=single`) |
| relink rate (not held to a limit) | measured | 25.97 cycles a moved object | `2026-12-25-release` (bench `test=single`) |
| memory BIST, all 13 macros | at most 12,000 cycles | 5,152 | `2026-12-25-release` (bench `test=bist`) |
| BIST on the final netlist from the TAP | passes on every macro | started by an Update-DR of `BIST_CTRL`, done after 5,152 cycles, `BIST_STATUS` read through the TAP gives fail 0 for each of the 13 macros; every gate-level run of the bench on the final netlist passes | `2026-12-25-release` (sign-off gate-level `test=bist`) |
| macros | 13 at their sizes | 18,114.6 um2 by their LEF outlines, at least 18,114 by the goal | `2026-12-25-release` (sign-off placement and goals) |
| die area | at most 55,690 um2, the frozen RTL at 53% and 2:1 | 55,684.5 um2 (333.72 by 166.86 um) | `2026-12-25-release` (sign-off goals) |
| utilization | 53% | 53.7% after detailed placement, 56.3% after routing with the tree, repair and hold buffers | `2026-12-25-release` (`make check-floorplan check-layout`) |
| SLVT share | at most 32% of cells | 13.8% of 92,716 cells after the routed repair | `2026-12-25-release` (`make check-layout`) |
| scan | 16 chains within five flops | 16 chains of 564 to 565, 4 lockup latches; shift simulation passes on every chain | `2026-12-25-release` (`make scan-def scan-sim`) |
| four-state reset simulation | no unknown control output after reset | passes on the synthesized and the final netlist | `2026-12-25-release` (`make xprop-sim`) |
| clock skew and insertion delay | `aclk` balanced to `clk` at the crossing | `clk` 412.2 ps mean insertion, 71.0 ps skew at SS (244.5 and 51.9 ps at FF), the skew including the useful skew of the routed repair; `aclk` minus `clk` at the crossing registers -4.8 ps at SS and 1.5 ps at FF; port registers at most 34.0 ps from the mean at SS in `capture` against 58.8; clock pin slew 55.0 ps at TT against 60 | `2026-12-25-release` (`make clock-report`, sign-off) |
| routing | signals on M1 to M7, no overflow, no violation | no global overflow; every detailed route clean; routing, DRC and LVS checks pass | `2026-12-25-release` |
| slew, load and port buffers | Liberty and 320 ps limits, a buffer at every port | no pin over a limit at any corner; worst slew 318.9 ps at SS, worst load 20.03 fF against 23.04 | `2026-12-25-release` |
| IR drop | 3% at 1.25 times the higher workload (2.4% at its own power) | all-macro BIST, the higher workload, at 87.8 mW: 2.24% on VDD and 2.08% on VSS, so 2.80% at 1.25 times (an estimate, with the macros' power as specified) | `2026-12-25-release` |
| coverage | 90% of lines and branches | 98.1% of lines, 96.0% of branches | `2026-12-25-release` |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30 and 18 of 20 | `2026-12-25-release` |
| sign-off | SIGNOFF PASS in all four modes | SIGNOFF PASS in the release form, 29 checks pass (the record check among them) and 5 have nothing to judge (frozen, antenna, rebuilt, levels, faults) | `2026-12-25-release` |

How closure went is summarized in [Floorplan, Closure](doc/floorplan.rst#closure): each class of check from the first full pass to sign-off, with the run that closed it, the fix at its cause and its margin.

The object count was set to 768, the lowest the architects accept, because the first synthesis at 1,024 objects gave 83,793 cells (run `2026-12-22-repair-unbounded`) against the planned 50,000 and the work queue held about a third of them.

## RTL freeze

The RTL is frozen at commit `c04a279` (run record `2026-12-25-rtl-freeze`, figures from run `2026-12-25-whole-run`). After synthesis it holds 78,909 standard cells of 9,194 um2, and after routing 101,378 cells of 11,640 um2 beside 18,115 um2 of macros. The core is 325.08 by 162.54 um and the die 333.72 by 166.86 um (55,685 um2), a 2:1 outline that the frozen RTL fills to 53.7% after detailed placement. From freeze on, an RTL change needs a reason from a report, a review finding or a failing test.

## Building and testing

The project needs the installed `signoff` command, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog (for the four-state simulation in `make signoff`), KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`). Only a `SIGNOFF PASS` of `signoff run signoff/nhr.toml` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/nhr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, the floorplan and scan target check, `make bench-1024` and `make tap-sim` |
| `make bench-1024` | every bench run on a build with `NUM_OBJECTS` at 1,024, the top of the usable range, which the sign-off bench cannot build because it overrides no parameter |
| `make tap-sim` | the TAP alone, with the BIST results changing around `tck` edges at the end of a run, at a start and at a core reset; every capture that shows `done` must show one completed run's results |
| `make place` | synthesis, floorplan, placement and timing repair |
| `make signoff` | the whole flow to GDS from a clean checkout, then the full sign-off run (`SIGNOFF_FLAGS`, default `--record`; a release run sets `--release`, which judges the figures against `runs/signoff.csv` instead) and the project's own scripts (floorplan and layout targets, clock report, scan-chain definition, scan shift simulation, four-state reset simulation, the hand-off views and their check) |
| `make eco`, `make signoff FINISH_FROM=route` | the routed repair stage (a threshold voltage swap on failing paths, clock tree balance scored on the nearly failing paths, slew, load and hold repair on extracted parasitics, buffers at the drivers of nets still over the slew limit, split clock leaves, useful skew that delays the clock of failing capture registers off the port paths, a second slew and hold round on the first round's extraction, a third round with strong buffers at the drivers of slow nets on failing paths, useful skew down to 10 ps of slack, sizing, pin swaps and hold repair, each round routing only the changed nets and each extraction made on a copy of the database by a process of its own, then the swap again, and last an SLVT swap of the registers on paths within 10 ps of failing), from which the finish stage starts; and a whole run that finishes from the routed design instead |
| `make views` | the hand-off views in `build/nhr/views/`: GDS, LEF abstract, netlist, SPEF and Liberty at SS and FF (one Liberty session a corner), an SDC for each mode that reads on its own, the scan-chain definition, the BIST note and a `MANIFEST` with the commit, the run name (`RUN=`), and the size and sha256 of each file. The SDC is written from `constraints/` with the port delays as numbers, each `-max` delay holding the SS clock arrival and each `-min` delay the FF one, for setup at SS and hold at FF |
| `make check-views` | reads each view back in a session of its own: the LEF against the die outline, pin sides and order, supply straps and obstructions, each Liberty in OpenSTA and Yosys against the netlist's ports, and each SDC alone with the netlist, the kit's Liberty and the SPEF (no unmatched object, no unconstrained endpoint, setup at SS and hold at FF within 1 ps of the sign-off's figures); then the bad views in `tests/cases/` must fail |

`build/` holds every database and report and is not committed. Each stage keeps a key of its inputs' hashes and reruns only when their content changes.

## Hand-off views

`make views` builds the set that chip integration takes, and `make check-views` reads each file back. `make signoff` runs both at its end, after the sign-off, so a whole run from a clean checkout delivers them. `RUN=` names the run in the manifest. The set of release 1.0 was built and checked by release run `2026-12-25-release`, whose record gives its manifest with the size and SHA-256 of each file, and the view check's lines.

| file in `build/nhr/views/` | view |
|---|---|
| `nhr.gds` | final layout |
| `nhr.lef` | LEF abstract: outline, pins, M9 supply straps and obstructions |
| `nhr.v` | final netlist with the scan chains |
| `nhr_ss.spef`, `nhr_ff.spef` | parasitics of the final layout (one extraction rule set, so equal) |
| `nhr_ss.lib`, `nhr_ff.lib` | Liberty timing models at SS and FF |
| `nhr_func.sdc`, `nhr_shift.sdc`, `nhr_capture.sdc`, `nhr_mbist.sdc` | the constraints of each mode in one file each, for setup at SS and hold at FF |
| `nhr_chains.txt` | scan-chain definition |
| `nhr_bist.rst` | BIST operating note (the chapter Memory BIST) |
| `MANIFEST` | commit, run, and the size and SHA-256 of each file |

The chapter Integration notes describes each view and what the chip must provide.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | behavioural models of the three macro kinds (the kit ships none for `fakeram7_64x256`) |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | one SDC per mode (`func`, `shift`, `capture`, `mbist`) and the shared parts |
| `flow/`, `flow/nhr/` | the Tcl flow library and the block's setup, floorplan, power grid and clock files |
| `scripts/` | scan replacement and stitching, the floorplan and scan target check, clock report, GDS and picture, the delivered SDC and the view check |
| `signoff/` | sign-off configuration, the locked limits and the open items in `signoff/pending` |
| `doc/` | the specification (plan, interface, core, work queue, BIST, floorplan, verification, integration, design review) |
| `runs/` | the run table and a record of each run that decided something |
| `tests/cases/` | bad inputs on which the project's own checks are seen to fail |
