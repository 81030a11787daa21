Routed repair without setup repair
==================================

The routed repair stage made setup WNS worse on both routed databases it was tried on, through the nets that it
made itself (run ``2026-12-24-routed-repair-clean``), while its slew, load and hold repair did what was asked. This
run leaves the setup repair out of ``flow/eco.tcl`` and keeps the rest. It ran ``make finish FINISH_FROM=eco`` at
4 threads on a copy of the build folder of run ``2026-12-24-pin-dense-cells`` (commit ``a54e237`` up to the route),
then ``signoff run signoff/nhr.toml -j 6`` on the result, without ``--record``.

The stage inserted 20 buffers for slew and load and 47 for hold, and changed 136 nets. The detailed router
rerouted them clean in six rounds, with no antenna violation::

   [INFO RSZ-0038] Inserted 20 buffers in 22 nets.
   [INFO RSZ-0032] Inserted 47 hold buffers.
   eco: 136 nets changed
   [INFO DRT-0199]   Number of violations = 1014.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   timing eco slow: setup WNS -95.6 TNS -49359.1, hold WNS 0.0 TNS 0.0

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - routed design (run ``2026-12-24-pin-dense-cells``)
     - after this repair
   * - setup at SS
     - -95.0 ps, 1,763 endpoints, TNS -49.0 ns
     - -95.6 ps, 1,773 endpoints, TNS -49.4 ns
   * - hold at FF
     - -7.0 ps, 4 endpoints
     - +7.6 ps
   * - pins over the 320 ps slew limit at SS, TT, FF
     - 62, 18, 24
     - 22, 19, 32
   * - pins over their load limit
     - 1
     - 0
   * - ports without a buffer
     - ``scan_in[11]``
     - ``scan_in[11]`` (the fix came after this database)

The repair cost 0.6 ps of setup and cleared hold and load. The slew misses left are all on the scan enable pins
of the updater's slot registers (``u_updater.slot_route_word[321]_reg/SE``, 341.4 ps at SS, 361.4 ps at FF), which
the stage's design repair left as they were. Why it did was not examined.

The whole sign-off run on this GDS ended open, not failed, with 27 checks passed, DRC, LVS, routing, equivalence,
gate-level simulation, clocks, power and IR drop among them::

   SIGNOFF OPEN nhr (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own scripts pass on it (``make check-layout clock-report scan-def scan-sim xprop-sim`` with
``FINISH_FROM=eco``): 55.5% utilization and 15.0% SLVT of 88,790 cells, ``clk`` 379.3 ps mean insertion and 87.1 ps
skew at SS, ``aclk`` 3.7 ps after ``clk`` at the crossing registers at SS and 13.2 ps at FF, 16 chains of 554 to 555
flops that shift with no wrong bit, and no unknown control output after reset on either netlist.

The finish stage now starts from this repair by default (``FINISH_FROM=eco``). This database is not a whole
``make signoff`` of one commit: its route comes from commit ``a54e237``, and its ``scan_in`` ports lack the buffers
that commit ``e795f03`` added.

The picture ``2026-12-24-routed-repair-hold.png`` is drawn from this run's GDS.
