Routed repair restarted after the clean-up
==========================================

Commit ``efaf998`` turned the two slew buffer loops of ``flow/eco.tcl`` into one proc, ``buffer_at_drivers``, and
the antenna loop that the routing stage and each repair round repeated into one proc of ``flow/lib.tcl``,
``route_with_antenna_repair``. The comment on the extraction fault now gives the markers by rule. Every change
alters the repair stage's key, so the repair was run again at 8 threads from the routed database of run
``2026-12-25-whole-signoff``, then finish, the whole sign-off and the layout and clock scripts::

   make -o build/nhr/route.odb finish THREADS=8
   signoff run signoff/nhr.toml -j 8 --out build/signoff/eco18

The routing stage itself was not run again, so ``route.tcl``'s use of the new proc is first exercised by the next
whole run. The repair stage took about 52 minutes.

Results
-------

The repair printed the same lines as in the whole run, round by round, from the first threshold voltage swap
(962 cells) to the last register swap (9 registers), and the detailed route of each round ended at 0 violations::

   eco: round third, 134 endpoints under 10.0 ps, 48 register groups delayed by 48 buffers, 36 endpoints kept on their clock
   eco: 9 registers on paths under 10.0 ps, 9 swapped to SLVT, 0 swapped back for hold
   vt: SLVT 13227 of 93050 cells, 14.2%
   timing eco slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0

   SIGNOFF PASS nhr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The repair's extracted SPEF equals the whole run's past its date line, and so do the final netlist and DEF.
KLayout's layout comparison finds the two GDS files equal, and the layout picture is the same file as that of run
``2026-12-25-whole-signoff``. Of the 156 figures in the sign-off report, only the RTL simulation time differs
(5.4 against 5.7 s). The record check, which the whole run had recorded rather than judged, passed against
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``2026-12-25-whole-signoff``
     - this run
   * - setup at SS, every mode (ps)
     - +10.9
     - +10.9
   * - hold at FF, every mode (ps)
     - 8.4
     - 8.4
   * - cells after the repair, SLVT share
     - 93,050, 14.2%
     - 93,050, 14.2%
   * - utilization after routing
     - 56.4%
     - 56.4%
   * - detailed route of each round, routing, DRC, LVS
     - 0 violations, pass
     - 0 violations, pass
   * - IR drop on VDD, BIST workload at 87.7 mW
     - 2.21%
     - 2.21%
   * - clock crossing, ``aclk`` minus ``clk`` at SS and FF (ps)
     - 8.7, 18.4
     - 8.7, 18.4

The floorplan check passed on the repaired placement and on the final database, and the clock report passed. The
first call of the clock report named the final database without holding the stages before it, so make began the
floorplan again under the new key of ``flow/lib.tcl``. It was stopped in global placement, before it reached the
repair, and the report was then made on the final database alone. The scan and four-state simulations were not
run again, since the netlist is the same.
