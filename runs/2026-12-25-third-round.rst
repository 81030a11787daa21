Third round of the routed repair
================================

This run took the routed repair of commit ``ca21bca``, which adds the third round of trial 4 (run
``2026-12-25-useful-skew-trials``) to ``flow/eco.tcl``, through finish, the hand-off views, the whole sign-off and the
own scripts at 8 threads. It started from a copy of the build folder of run ``2026-12-25-whole-run``: no input of
synthesis, floorplan, placement, repair, tree, global route or route had changed since that run, so make kept those
stages by their keys and began at the routed repair. ``make signoff`` itself would have emptied the folder, so its
steps after that were run in the same order by a script.

Timing
------

The third round buffered six slow nets at their drivers, delayed eight register groups by one BUFx12 each, and
routed 94 changed nets without a violation. The flow's own extraction and sign-off agree to the picosecond::

   eco: round third, 6 slow nets on failing paths, 6 buffered at the driver
   eco: round third, 19 failing endpoints, 8 register groups delayed by 8 buffers, 9 endpoints kept on their clock
   timing eco slow: setup WNS -19.0 TNS -38.2, hold WNS 0.0 TNS 0.0

   fail setup/func/SS: -0.019029 ns (at least 0), u_updater.slot_head[2]_reg/QN to u_axi.walk_cmd_valid_reg/D;
   8 of 20690 endpoints miss, by 0.03822 ns in all

``u_axi.walk_cmd_valid`` kept its clock in every round. A probe on the whole run's final database found that its
scan input had 24.3 ps of hold at FF, less than one buffer's 17.5 ps plus the 10 ps margin, while its data input had
43.6 ps and its scan path 1.0 ns of setup slack. Nine of the 26 registers that failed at the end of that run were
held back the same way. The next run, ``2026-12-25-scan-hold``, lets the hold repair pad such scan paths instead.

Layout fault
------------

Routing, DRC and LVS failed, where the whole run had passed all three::

   SIGNOFF FAIL nhr (not signed off): 24 passed; failed: routing, drc, lvs; open: slack

.. list-table::
   :header-rows: 1

   * - routing check, by rule
     - markers
   * - minimum area on M2, M3, M4, M5, M6
     - 25,350, 2,120, 3,461, 1,761, 183
   * - corner spacing on M2 to M7
     - 1,440, 9,219, 3,146, 615, 20, 1
   * - end-of-line and metal spacing
     - 23

The DRC deck saw the same in its sampled windows (29,081 V1 enclosures by M2, 3,457 M3 corner spacings), and LVS
found six M2 wires of the database missing from the GDS. The detailed router of every round had reported no
violation. The third round ends with an extraction, so the threshold voltage swap that follows can be judged on
it, and the database was then saved. Written as DEF, this database has 14 ``RECT`` patches and 248,681 ``NEW``
branches where the whole run's repaired database has 169,756 and 2,356,529, since the extractor rewrites every wire
in memory in path order. The routing and finish stages save before they extract, and the whole run's repair saved before its last
extraction too. Commit ``82e00ad`` makes every extraction of the repair run on a written copy in a process of its
own. On the routing stage's database that process gave ``route.spef`` again, identical past its header.

Own scripts
-----------

The floorplan check (56.3%, SLVT 13.8% of 92,640 cells, chains of 564 to 565), the clock report, the scan-chain
definition, the scan shift simulation and the four-state simulation passed, all on this faulty layout. IR drop
(2 of 2), clocks (44 of 44), electrical and hold passed at sign-off.
