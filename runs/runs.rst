Runs
====

Figures are at SS for setup and at FF for hold, in ps and ns, from the stage's own report. Overflow is the global
router's total, and DRC the detailed router's violation count. Area is the cell and macro area over the core.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - 2026-12-22-repair-unbounded
     - repair at placement, stopped
     - -272.2
     - -656.2
     - not run
     - not run
     - not run
     - 28,815 before repair
   * - 2026-12-22-repair
     - repair at placement
     - -201.4
     - -429.4
     - 0.0
     - not run
     - not run
     - 29,633 (54%)
   * - 2026-12-22-cts-trial
     - clock tree without repair, trial global route
     - -739.6
     - -1,909.2
     - -185.7
     - 1,624, then 145
     - not run
     - not measured
   * - 2026-12-22-flow-to-route
     - detailed route, first round, still running
     - -703.4
     - -1,619.3
     - 0.0
     - 0 (1,624 in the trial, with reductions of 0.2 to 0.45)
     - 27,250 at 80% of the first round
     - 30,240 (56%)
   * - 2026-12-22-ci-768
     - CI: detailed placement, early sign-off, floorplan check
     - -531.5
     - -580.3
     - not run
     - not run
     - not run
     - 51.5% (fails the 53% target)
   * - 2026-12-23-outline-768
     - detailed placement, floorplan check
     - -531.4
     - -855.2
     - not run
     - not run
     - not run
     - 53.0%
   * - 2026-12-23-bench-mutants
     - RTL function checks (bench, mutants)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 2026-12-23-repair-768
     - repair at placement
     - -24.9
     - -1.1
     - 0.0
     - not run
     - not run
     - 28,597 (54%)
   * - 2026-12-23-full-pass
     - GDS and the whole sign-off run, SIGNOFF FAIL with 20 checks passed
     - -301.4
     - -508.5
     - -3.3 (-57.1 in ``shift``)
     - 0
     - 0 router violations; DRC and LVS pass
     - 29,131 (55.1%)
   * - 2026-12-23-slot-ring
     - global route, RTL with the ring of capture slots
     - -201.4
     - -179.1
     - 0.0
     - 0
     - not run
     - 29,152 (55%)
   * - 2026-12-23-grid-straps
     - power and IR drop on the first pass's routed database with the new M8 and M9 straps
     - not timed
     - not timed
     - not timed
     - not run
     - 0 routing violations; DRC passes
     - 29,131 (55.1%)
   * - 2026-12-23-lanes-mutant
     - bench and mutants on the frozen RTL with ``test=lanes``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - 2026-12-23-frozen-full
     - detailed route, not finished in the session (63 router violations left)
     - -79.4 at global route
     - -43.6 at global route
     - 0.0 at global route
     - 0
     - 63, still routing
     - 29,242 (55%) at global route
   * - 2026-12-23-routed-repair
     - routed repair on the first pass's routed database, rerouting only the changed nets
     - -329.0
     - -424.0
     - -22.5
     - 0
     - 2
     - 29,174 (55%)
   * - 2026-12-23-frozen-grid
     - detailed route, 16 router violations after 43 rounds and still running
     - -99.8 at global route
     - -69.2 at global route
     - 0.0 at global route
     - 0
     - 16, still routing
     - 29,249 (55%) at global route
   * - 2026-12-23-dense-padding
     - GDS with 82 router violations after 30 rounds; sign-off run not recorded
     - -129.7 at finish (-63.7 at global route)
     - -75.6 at finish (-9.5 at global route)
     - 0.0
     - 0
     - 82
     - 29,237 (55%) at global route
   * - 2026-12-24-pin-dense-cells
     - GDS and whole sign-off run (SIGNOFF FAIL: slack and electrical open)
     - -95.0 (-46.2 at global route)
     - -49.0 (-2.4 at global route)
     - -7.0
     - 0
     - 0 after 10 rounds
     - 10,934 of cells and 18,115 of macros, 55.5% by ``make check-layout``
   * - 2026-12-24-routed-repair-clean
     - routed repair on the clean routed database of ``2026-12-24-pin-dense-cells``, rerouting only the changed nets
     - -139.8
     - -34.6
     - 0.0
     - 0
     - 0 after 7 rounds
     - not measured
   * - 2026-12-24-routed-repair-hold
     - routed repair without setup repair on the routed database of ``2026-12-24-pin-dense-cells``, GDS and sign-off run (slack and electrical open)
     - -95.6
     - -49.4
     - +7.6
     - 0
     - 0 after 6 rounds
     - 55.5% by ``make check-layout``
   * - 2026-12-24-grt-setup-margin
     - GDS and whole sign-off run with a 50 ps setup margin at global route (SIGNOFF FAIL: clocks, slack and electrical)
     - -204.2 (-67.8 at global route)
     - -224.3 (-41.1 at global route)
     - -26.6
     - 0
     - 0 after 10 rounds
     - not measured
   * - 2026-12-24-select-copies
     - tree stage trials
     - -45.5 before the tree's repair
     - -14.1
     - -38.0
     - not run
     - not run
     - 28,806 after repair
   * - 2026-12-24-copies-balance
     - sign-off, SIGNOFF OPEN
     - -92.4
     - -43.1
     - -3.9
     - 0
     - 0
     - 29,414 at global route
   * - 2026-12-24-routed-eco-trials
     - routed repair trials on the copies-balance route, then sign-off (SIGNOFF FAIL on record, open slack, clocks, electrical)
     - -60.4
     - -12.4
     - met
     - not run
     - 0
     - not measured
   * - 2026-12-24-routed-balance
     - sign-off, SIGNOFF OPEN
     - -134.7 (-102.5 at global route)
     - -79.8
     - met
     - 0
     - 0 after 13 rounds
     - 55.7% by ``make check-layout``
   * - 2026-12-24-head-entry
     - sign-off, SIGNOFF FAIL (a netlist name clash from the leaf split; open slack)
     - -126.0 (-84.7 at global route)
     - -33.1
     - met
     - 0
     - 0 after 19 rounds; 1 routing marker after the routed repair
     - 56.3% by ``make check-layout``
   * - 2026-12-24-slot-copies
     - sign-off, setup open; IR drop, clocks, constraints, routing and the own scripts never finished
     - -41.0 (met at global route)
     - -1.0
     - met
     - 0
     - 0 after 10 rounds; 0 after the routed repair
     - not measured yet
   * - 2026-12-25-useful-skew-trials
     - routed repair trials on the routes of ``2026-12-24-slot-copies`` and ``2026-12-25-whole-run``, no sign-off
     - -41.5; -31.7 with sizing; -15.1 on the whole run's repair
     - -0.17; -0.08 with sizing; -0.02 on the whole run's repair
     - met
     - not run
     - 0 after each round's detailed route
     - 29,782 (56% utilization, trial 1)
   * - 2026-12-25-whole-run
     - whole ``make signoff``, SIGNOFF OPEN with setup the only open item
     - -45.1 (-1.7 at global route)
     - -0.18
     - met (10.0 at sign-off)
     - 0
     - 0 after the route and after each round of the routed repair
     - 29,755 of cells and macros (56.3% utilization)
   * - 2026-12-25-rtl-freeze
     - RTL freeze at ``c04a279``, no run of its own; figures from ``2026-12-25-whole-run``
     - as that run
     - as that run
     - as that run
     - as that run
     - as that run
     - 29,755 of cells and macros; die 55,685
   * - 2026-12-25-third-round
     - routed repair with a third round, from the whole run's route; sign-off failed routing, DRC and LVS on a database saved after an extraction
     - -19.0
     - -0.04
     - met
     - 0
     - 0 from the router; 47,338 at sign-off's routing check
     - 56.3% by ``make check-layout``
   * - 2026-12-25-scan-hold
     - routed repair, stopped in the hand-off views, no sign-off
     - -4.7
     - -0.01
     - met
     - 0
     - 0 from the router
     - not measured
   * - 2026-12-25-separate-extraction
     - sign-off from the whole run's route; setup and hold met, port skew in capture mode failed
     - +3.0
     - 0
     - met (9.7 at sign-off)
     - 0
     - 0 from the router and at sign-off
     - 56.4% by ``make check-layout``
   * - 2026-12-25-port-window
     - sign-off from the whole run's route, SIGNOFF OPEN with setup the only open item
     - -1.7 (1 endpoint)
     - -0.002
     - met (9.6 at sign-off)
     - 0
     - 0 from the router and at sign-off
     - 56.3% by ``make check-layout``
   * - 2026-12-25-register-vt
     - the repair's new last step on the port-window run's repaired database, then finish and sign-off; only the stale pending row failed
     - +6.2
     - 0
     - met (9.6 at sign-off)
     - 0
     - 0 from the router and at sign-off
     - 56.3% by ``make check-layout``
   * - 2026-12-25-whole-signoff
     - whole ``make signoff`` from an empty build folder on commit ``edb6f04``, SIGNOFF PASS, every own script passed
     - +10.9
     - 0
     - met (8.4 at sign-off)
     - 0
     - 0 from the router and at sign-off
     - 56.4% by ``make check-layout``
   * - 2026-12-25-signed-off-database
     - the new die area goal judged on the whole-signoff run's final database, with placement, macros and bench, and the power of the full-table change
     - not run
     - not run
     - not run
     - not run
     - not run
     - die 55,684.5 against the goal of 55,690
   * - 2026-12-25-repair-restart
     - the cleaned-up repair from the whole-signoff run's route, then finish and sign-off, SIGNOFF PASS with the same netlist, layout and figures
     - +10.9
     - 0
     - met (8.4 at sign-off)
     - 0
     - 0 from the router and at sign-off
     - 56.4% by ``make check-layout``
   * - 2026-12-25-release-probe
     - the release form of sign-off, the hand-off views and their check on the restarted repair's database, SIGNOFF PASS and every view passing
     - +10.9
     - 0
     - met (8.4 at sign-off)
     - 0
     - 0 at sign-off
     - not measured
   * - 2026-12-25-release
     - release 1.0: whole ``make signoff`` with the release sign-off from an empty build folder on commit ``eab1394``, SIGNOFF PASS, every own script and every view check passed
     - +6.2
     - 0
     - met (9.6 at sign-off)
     - 0
     - 0 from the router and at sign-off
     - 56.3% by ``make check-layout``
   * - 2026-12-26-rtl-repairs
     - whole run of the repaired RTL from an empty build folder; the routed repair stopped once on a pin without access point and was rerun; sign-off SIGNOFF FAIL on slew (13 pins over 320 ps) with the recursive goal open, every other check passed; the router violations were cleared afterwards by the new stage eco_clean
     - met (+7.9 at sign-off)
     - 0
     - met (6.8 at sign-off)
     - 0
     - 0 from the route, 261 left by the routed repair, 0 after ``make eco_clean``
     - 56.5% at sign-off
   * - 2026-12-26-slew-clean
     - stage eco_clean with its slew repair on the routed repair of run ``2026-12-26-rtl-repairs`` (161 buffers on 109 nets in its first round, one in its second), then the finish; sign-off SIGNOFF OPEN with only the recursive goal open, every check passed in all four modes; every own script and the view check passed
     - met (+9.5 at sign-off)
     - 0
     - met (6.7 at sign-off)
     - 0
     - 0 after each round of the stage and at sign-off
     - 56.6% at sign-off
   * - 2026-12-27-tap-crossings
     - whole run of the RTL with the mended TAP crossings; the routed repair left -20.6 ps, and stage eco_clean, in its fourth attempt with the slow-wire mends and the rerun after a pin without access point, met setup; stage eco_hold mended its hold miss of -6.4 ps; finish, own scripts and views passed; sign-off SIGNOFF FAIL on IR drop (2.4953% on VDD against 2.4) and port skew in capture mode (63.1 ps against 58.8 on 3 of 2,015 registers), with the recursive goal open
     - +1.8 (sign-off: +1.844, all modes)
     - 0
     - +8.8 (sign-off: +8.784)
     - 0
     - 0 after every round; sign-off's routing, DRC and LVS checks pass
     - 56.9% after the finish (make check-layout)
   * - 2026-12-27-m5-half-pitch
     - trial to global route of the RTL of run 2026-12-27-tap-crossings with M5 straps at a 2.7 um pitch; same placement and tree; no overflow with 2% fewer routing resources
     - met after the global route's repair (-361.0 before it)
     - 0
     - met
     - 0
     - not run
     - 56% after the global route's repair
   * - 2026-12-27-trst-bits
     - whole run of the RTL with the trst_n mend of the TAP request bits and M5 straps at 2.7 um, to the routed repair; stage eco_clean stopped in both attempts, since its slow-wire mends (cells moved, then buffers at the loads' centre) and its port register moves made the worst path worse round by round (-187.0, then -136.5 and -311.6 ps); not finished, not signed off
     - -37.5 after the routed repair
     - -2.14
     - met
     - 0
     - 0 after the route, each routed repair round and each cleanup round
     - 57% after the global route's repair
