# Lahtiro-NHR

Lahtiro-NHR is the recursive next-hop resolution tracker of a provider-edge router ASIC. It holds 768 next-hop objects (`NUM_OBJECTS`), each linked into the dependents list of the route that resolves it. When the FIB update engine reports a route change on the 72-bit event bus, the tracker walks that route's dependents with four lanes, queues each one once in a pending bitmap, looks each one up again in a seven-level IPv4 trie, reads the route, and sends every changed object to the forwarding pipeline on the 48-bit swap bus. Recursive routes are followed to a depth of four. Software loads the tables over AXI4-Lite, and a March C- BIST on all 13 SRAM macros is run from the IEEE 1149.1 TAP or over AXI4-Lite. The block is one flat level, `nhr`, in ASAP7 at 850 MHz.

![layout of run 2026-12-26-slew-clean, drawn from its GDS](runs/2026-12-26-slew-clean.png)

The picture is drawn from the GDS of run `2026-12-26-slew-clean`: trie levels 1 to 6 along the south edge in walk order, route and object banks 0 and 1 in the west of the middle band, trie level 0 in the hub, and object banks 2 and 3 in the east. The M8 and M9 straps of the power grid cover the whole core. The wide buses enter on the north edge, AXI4-Lite and the TAP on the west.

## Status

The design at the current commit is **not signed off**, and no layout of its RTL has been finished. The RTL mends three faults in the crossings between the TAP and the core (Design review, IM-23 to IM-25): a BIST run that started and ended while `tck` was stopped left `BIST_STATUS` through the TAP showing the run before, so that a failing run after a passing one read as a pass; an Update-DR of `BIST_CTRL` with start and abort set could start a run; and `trst_n` cleared the held start and abort bits in the cycle in which the core reads them. On this RTL the bench, coverage, mutants, `make tap-sim` and `make ci` pass.

Run `2026-12-27-trst-bits` (run record of that name) lays out this RTL with the power grid whose M5 straps stand at half the pitch. It reached the routed repair with no router violation, hold met and setup missed by 37.5 ps. The cleanup stage that follows made the worst path worse in both of its attempts (-187.0 ps after the first round of one, -136.5 and -311.6 ps after the first two rounds of the other), with its mends of slow wires and of late port registers, so the run was stopped there, and its stages after the cleanup, its sign-off, the own scripts and the views were not run. The layout of the RTL before the third mend, run `2026-12-27-tap-crossings`, was finished and ended its sign-off in `SIGNOFF FAIL` on IR drop (2.4953% on VDD against 2.4%) and port skew in capture mode (63.1 ps against 58.8), with setup and hold met in all four modes. Its views are not for hand-off.

The last layout that passed every check is that of the RTL at commit `c2c8ff5`, before the mends of the TAP crossings, so the first two of those faults remain in it (the third came with the mend of the second). That RTL repairs three faults of release 1.0: built with 1,024 objects, no walk, mark, recursive update or relink worked; an object or route window command could be queued ahead of events that were already accepted; and a TAP capture at the end of a passing BIST run could show `done` with `pass` clear. Run `2026-12-26-rtl-repairs` built that layout and run `2026-12-26-slew-clean` took it through the stage `eco_clean` to the finish and a sign-off that ended in `SIGNOFF OPEN`, with every check passed in all four modes and one goal open. The own scripts, the hand-off views and their check passed on it. The picture above and the table below are of that layout unless a row names the current RTL. `signoff/pending` lists the open goal with its figure and cause:

- The goal on a full-table change whose recursive routes have dependents and events of their own (change C in Plan, Throughput budget) is missed at 2.066 cycles an object against 2.0 (2.005 at 1,024 objects). The spread and single-list changes meet 2.0.

Release 1.0 is commit `eab1394`, signed off in release run `2026-12-25-release` (run record of that name), and carries the three faults above and the first two of the TAP crossings. Neither it nor the layout of run `2026-12-26-slew-clean` was changed by ECO, so no ECO script or patch is kept; each repair goes into a new layout of the RTL.

## Targets and results

Rows name the run that measured them. Run `2026-12-26-slew-clean` measured the layout of the RTL at commit `c2c8ff5` at sign-off, with the own scripts, the views and their check; run `2026-12-26-rtl-repairs` built that layout up to the routed repair. The bench figures are the same on the current RTL (`signoff run --only bench` on commit `3feab0a`).

| target | specification | measured | run |
|---|---|---|---|
| clock at SS, 0.63 V, 100 C | 1.176 ns, no negative slack | met in every mode, +9.5 ps at worst (`func`, `capture` and `mbist`) | `2026-12-26-slew-clean` |
| hold at FF | no negative slack | met in every mode, 6.7 ps at worst | `2026-12-26-slew-clean` |
| retire rate, spread full-table change | at most 2.0 cycles an object | 1.79 | `2026-12-26-slew-clean` (bench `test=workload`) |
| retire rate, one route with every object | at most 2.0 cycles an object | 1.531 | `2026-12-26-slew-clean` (bench `test=single`) |
| retire rate, full-table change whose recursive routes have dependents | at most 2.0 cycles an object | **2.066, missed** (2.005 at 1,024 objects) | `2026-12-26-slew-clean` (bench `test=recursive`), `2026-12-26-rtl-repairs` (`make bench-1024`) |
| relink rate (not held to a limit) | measured | 25.97 cycles a moved object | `2026-12-26-slew-clean` (bench `test=single`) |
| memory BIST, all 13 macros | at most 12,000 cycles | 5,152 | `2026-12-26-slew-clean` (bench `test=bist`) |
| BIST on the final netlist from the TAP | passes on every macro | started by an Update-DR of `BIST_CTRL`, done after 5,152 cycles, `BIST_STATUS` read through the TAP gives fail 0 for each of the 13 macros; every gate-level run of the bench on the final netlist passes | `2026-12-26-slew-clean` (sign-off gate-level `test=bist`) |
| usable object count | 768 to 1,024 objects | every bench run passes at 768 and at 1,024 objects | `2026-12-26-slew-clean` (sign-off bench), `2026-12-26-rtl-repairs` (`make bench-1024`) |
| macros | 13 at their sizes | 18,114.6 um2 by their LEF outlines | `2026-12-26-slew-clean` (sign-off placement) |
| die area | at most 55,690 um2, the frozen RTL at 53% and 2:1 | 55,684.5 um2 (333.72 by 166.86 um) | `2026-12-26-slew-clean` (sign-off) |
| utilization | 53% | 56.6% after routing with the tree, repair, hold and slew buffers; 53.9% after detailed placement | `2026-12-26-slew-clean` (sign-off, `make check-floorplan`) |
| SLVT share | at most 32% of cells | 14.0% of 93,625 cells after stage `eco_clean` | `2026-12-26-slew-clean` (`make check-layout`) |
| scan | 16 chains within five flops | 16 chains of 564 to 565, 4 lockup latches; the shift simulation passed on all 16 chains of the final netlist | `2026-12-26-slew-clean` (`make scan-def`, `make scan-sim`) |
| four-state reset simulation | no unknown control output after reset | passed on the synthesized and the final netlist, 800 `clk` cycles each | `2026-12-26-slew-clean` (`make xprop-sim`) |
| clock skew and insertion delay | `aclk` balanced to `clk` at the crossing | `clk` 392.4 ps and `aclk` 396.0 ps mean insertion at SS, 89.0 ps skew including useful skew; `clk` port registers at most 44.3 ps from the mean against 58.8 (`aclk` 61.8 against 117.6); clock pin slew 52.3 ps at TT against 60; at the crossing `aclk` 5.6 ps after `clk` at SS and 13.5 ps at FF | `2026-12-26-slew-clean` (sign-off, `make clock-report`) |
| routing | signals on M1 to M7, no overflow, no violation | no global overflow; the routed repair left 261 router violations, and stage `eco_clean` routed them and its slew buffers to none; sign-off's routing, DRC (116 of 578 windows) and LVS checks pass | `2026-12-26-slew-clean` |
| slew, load and port buffers | Liberty and 320 ps limits, a buffer at every port | worst slew 282.5 ps at SS, worst load 19.29 fF at FF against 23.04, every port buffered | `2026-12-26-slew-clean` (sign-off) |
| IR drop | 3% at 1.25 times the higher workload (2.4% at its own power) | all-macro BIST at 89.9 mW: 2.39% on VDD, so 2.99% at 1.25 times (an estimate, with the macros' power as specified) | `2026-12-26-slew-clean` (sign-off) |
| coverage | 90% of lines and branches | 98.1% of lines, 96.1% of branches | `2026-12-26-slew-clean` |
| mutants | 85% of 30, 70% of 20 in control logic | 26 of 30 and 16 of 20 on the current RTL; each survivor in the BIST report logic makes `make tap-sim` fail (26 of 30 and 18 of 20 before the mends of the TAP crossings) | commit `3feab0a` (`signoff run --only lock,design,bench,mutants,coverage`), `2026-12-26-slew-clean` |
| sign-off | SIGNOFF PASS in all four modes | **not signed off**: no layout of the current RTL is finished (run `2026-12-27-trst-bits` reached the routed repair with setup missed by 37.5 ps); the layout of the RTL before the third TAP mend ended in SIGNOFF FAIL on IR drop (2.4953% on VDD against 2.4) and capture-mode port skew (63.1 ps against 58.8 on 3 of 2,015 registers), with setup +1.8 ps and hold +8.8 ps in all four modes; the layout before the TAP mends ended in SIGNOFF OPEN, every check passed in all four modes, the recursive goal open (listed in `signoff/pending`) | `2026-12-27-trst-bits`, `2026-12-27-tap-crossings`, `2026-12-26-slew-clean` |

How closure went is summarized in [Floorplan, Closure](doc/floorplan.rst#closure): each class of check from the first full pass to sign-off, with the run that closed it, the fix at its cause and its margin.

The object count was set to 768, the lowest the architects accept, because the first synthesis at 1,024 objects gave 83,793 cells (run `2026-12-22-repair-unbounded`) against the planned 50,000 and the work queue held about a third of them.

## RTL freeze

The RTL is frozen at commit `c04a279` (run record `2026-12-25-rtl-freeze`, figures from run `2026-12-25-whole-run`). After synthesis it holds 78,909 standard cells of 9,194 um2, and after routing 101,378 cells of 11,640 um2 beside 18,115 um2 of macros. The core is 325.08 by 162.54 um and the die 333.72 by 166.86 um (55,685 um2), a 2:1 outline that the frozen RTL fills to 53.7% after detailed placement. From freeze on, an RTL change needs a reason from a report, a review finding or a failing test. The repairs of findings IM-19 to IM-21 and IM-23 to IM-25 (Design review) are the RTL changes since release 1.0, each with the test that failed before it.

## Building and testing

The project needs the installed `signoff` command, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog (for the four-state simulation in `make signoff`), KLayout and the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`, default `/opt/orfs/flow`). Only a `SIGNOFF PASS` of `signoff run signoff/nhr.toml` counts as signed off.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff run signoff/nhr.toml --only lock,design,bench,mutants,coverage`, the flow through global placement with its constraint, macro and supply checks, `signoff run --early` on the placed database, the floorplan and scan target check, `make bench-1024` and `make tap-sim` |
| `make bench-1024` | every bench run on a build with `NUM_OBJECTS` at 1,024, the top of the usable range, which the sign-off bench cannot build because it overrides no parameter |
| `make tap-sim` | the TAP and the BIST controller together, with run ends, starts and core resets around `tck` edges and runs while `tck` is stopped; every capture that shows `done` must show the last completed run's results. Also an Update-DR with start and abort set, the request wires skewed both ways, which must start no run, and `trst_n` falling at five offsets in every `clk` cycle of a TAP start's and a TAP abort's way into the core, where the request bits must never change in a cycle in which the core reads them |
| `make place` | synthesis, floorplan, placement and timing repair |
| `make signoff` | the whole flow to GDS from a clean checkout, then the full sign-off run (`SIGNOFF_FLAGS`, default `--record`; a release run sets `--release`, which judges the figures against `runs/signoff.csv` instead) and the project's own scripts (floorplan and layout targets, clock report, scan-chain definition, scan shift simulation, four-state reset simulation, the hand-off views and their check) |
| `make eco`, `make signoff FINISH_FROM=route` | the routed repair stage (a threshold voltage swap on failing paths, clock tree balance scored on the nearly failing paths, slew, load and hold repair on extracted parasitics, buffers at the drivers of nets still over the slew limit, split clock leaves, useful skew that delays the clock of failing capture registers off the port paths, a second slew and hold round on the first round's extraction, a third round with strong buffers at the drivers of slow nets on failing paths, useful skew down to 10 ps of slack, sizing, pin swaps and hold repair, each round routing only the changed nets and each extraction made on a copy of the database by a process of its own, then the swap again, and last an SLVT swap of the registers on paths within 10 ps of failing), which stage `eco_clean` follows; and a whole run that finishes from the routed design instead |
| `make eco_clean` | the cleanup after the routed repair, on the routed repair's extraction: every net over 0.85 of the 320 ps slew limit gets a strong buffer at its driver, after a buffer for each group of loads within 40 um where it has more than eight; each round also mends slow wires on the paths within 5 ps of failing: where a load pin on such a path reads over 120 ps, a strong driver whose loads lie far and spread gets a BUFx6f at their centre, and any weaker driver gets one beside it; each round also holds the `clk` registers on port paths, as capture mode traces them, to the port skew window less 10 ps, moving a late one to a nearby earlier leaf and giving an early one tree buffers of its own, where setup allows; only the new cells are legalized, and their nets are routed again with the nets of the router violations that the routed repair's last route left, their wires destroyed; each round is extracted by a process of its own, further rounds (three at most) take the nets still over 0.9 of the limit and the slow wires left, and the stage fails on any router violation or slow net left, or on a port register more than 56.8 ps from the mean; stage `eco_hold` follows it. A route that stops on a pin without access point makes this stage and `make eco` stop and run again in a new session (at most eight times), which destroys the wires of the pin's net before that round's route |
| `make eco_hold` | hold repair after the cleanup, on its extraction, with the routed repair's margin and reset port constraints: only the new and resized cells are legalized and their nets routed again, a second round works on the first one's extraction, and the stage fails if hold is still missed; like the cleanup it runs again in a new session after a pin without access point; the finish stage starts from it |
| `make views` | the hand-off views in `build/nhr/views/`: GDS, LEF abstract, netlist, SPEF and Liberty at SS and FF (one Liberty session a corner), an SDC for each mode that reads on its own, the scan-chain definition, the BIST note and a `MANIFEST` with the commit, the run name (`RUN=`), and the size and sha256 of each file. The SDC is written from `constraints/` with the port delays as numbers, each `-max` delay holding the SS clock arrival and each `-min` delay the FF one, for setup at SS and hold at FF |
| `make check-views` | reads each view back in a session of its own: the LEF against the die outline, pin sides and order, supply straps and obstructions, each Liberty in OpenSTA and Yosys against the netlist's ports, and each SDC alone with the netlist, the kit's Liberty and the SPEF (no unmatched object, no unconstrained endpoint, setup at SS and hold at FF within 1 ps of the sign-off's figures); then the bad views in `tests/cases/` must fail |

`build/` holds every database and report and is not committed. Each stage keeps a key of its inputs' hashes and reruns only when their content changes.

## Hand-off views

`make views` builds the set that chip integration takes, and `make check-views` reads each file back. `make signoff` runs both at its end, after the sign-off, so a whole run from a clean checkout delivers them. `RUN=` names the run in the manifest. The set of the layout before the mend of the TAP crossings was built and checked by run `2026-12-26-slew-clean`, and that of release 1.0 by release run `2026-12-25-release`; each run record gives its manifest with the size and SHA-256 of each file, and the view check's lines.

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
