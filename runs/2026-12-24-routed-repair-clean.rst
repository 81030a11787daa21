Routed repair on a clean route
==============================

The routed repair stage was run once more, now on a routed database with no router violation: ``make eco`` at 8
threads (cores 7 to 14) on a copy of the build folder of run ``2026-12-24-pin-dense-cells``, commit ``a54e237``.
Its first report reads the route stage's extraction and equals the finish stage's own report of that run.

The repair resized 552 cells (443 of them to another threshold voltage), cloned 4, inserted 20 buffers for load
and 47 for hold, and changed 1,424 nets. The detailed router rerouted them clean in seven rounds and 13 min 51 s,
with no antenna violation::

   [INFO RSZ-0051] Resized 552 instances: 109 up, 0 up match, 0 down, 443 VT
   [INFO RSZ-0032] Inserted 47 hold buffers.
   eco: 1424 nets changed
   [INFO DRT-0199]   Number of violations = 6863.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - figure
     - routed design
     - after the routed repair
   * - setup WNS at SS (ps)
     - -95.0
     - -139.8
   * - setup TNS at SS (ns)
     - -49.0
     - -34.6
   * - hold WNS at FF (ps)
     - -4.4
     - 0.0
   * - SLVT share
     - 15.0%
     - 15.5%

The repair's own estimate ended at -25.3 ps, but the worst extracted path, into the swap queue
(``u_swp_out.entry[279]_reg``), runs through a buffer that the repair cloned onto a load of 28 fF (171 ps). The
resizer has no parasitics for the nets that it makes, so it underrates exactly the new wires. As on the first
pass's database (run ``2026-12-23-routed-repair``), the stage lowers TNS and clears hold but makes WNS worse, so
the flow still finishes from the routed design. A second round on the repaired database, with the new nets then
extracted, was not run.
