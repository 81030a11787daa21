Registers on failing paths in SLVT
==================================

In run ``2026-12-25-port-window`` one path missed setup by 1.7 ps after the routed repair, from
``u_updater.slot_head[2]`` to ``u_updater.ctx_old_route[8]``. Every logic cell on it was already SLVT, and the two
registers were LVT ``SDFHx1``: the launch took 70.2 ps from clock to output and the capture 28.8 ps of setup. The
capture register's clock arrived 60 ps before the launch's, with 314.6 ps of slack on its own output. After the
third round's useful skew the resizer read every endpoint at +1.2 ps or better on its estimated wires, and the
routed wires then took this path to -1.7 ps. Its last net, driven by a third-round buffer, reached its far load at
128 ps of slew once routed.

The routed repair of commit ``72d196d`` ends with one more step after the last extraction. Every register on a path
within 10 ps of failing takes its SLVT twin, whose layout is the same apart from the implant, and is swapped back if
one of its pins then has less hold than the ECO margin (10 ps) and less than before.

The step was tried on the repaired database of run ``2026-12-25-port-window``: a short script loaded it with its own
extraction and ran the end of the stage, that is, the logic swap, the new register swap, the save, a new extraction
and the stage report. The earlier rounds were not run again. Make was then told to keep that database (``-o`` on the
repair's key and database, whose script had changed) and ran finish, the hand-off views, the whole sign-off at 6
threads and the own scripts.

Results
-------

::

   eco: round 0 swapped 0 cells to SLVT
   eco: 18 registers on paths under 10.0 ps, 18 swapped to SLVT, 0 swapped back for hold
   vt: SLVT 12829 of 92716 cells, 13.8%

   u_updater.ctx_old_route[8]_reg/D                                             6.2
   u_workq.cluster_position[21]_reg/D                                          10.8

   FAIL  slack        84 of 85 items passed, 1182 s
           fail pending/*: nothing fails under the pending row nhr:slack: remove the row
   SIGNOFF FAIL nhr (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is met at SS in every mode, at +6.2 ps, and hold at FF at 9.6 ps. The only failing item is the pending row
for the setup miss, which sign-off rejects once nothing fails under it. The row is removed from ``signoff/pending``
with this record.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``2026-12-25-port-window``
     - this run
   * - setup at SS (ps)
     - -1.7 (1 endpoint)
     - +6.2
   * - hold at FF (ps)
     - +9.6
     - +9.6
   * - ``slot_head[2]`` output hold, ``ctx_old_route[8]`` output hold (ps)
     - 39.4, 20.6
     - 34.3, 15.5 (in a probe of the swap alone)
   * - SLVT cells
     - 12,811 of 92,716 (13.8%)
     - 12,829 of 92,716 (13.8%)
   * - IR drop, VDD
     - 2.24%
     - 2.24%
   * - routing, DRC, LVS
     - pass
     - pass

Own scripts
-----------

Every own script passed: the floorplan check (53.7% after placement, 56.3% after routing, SLVT 13.8%), the clock
report (crossing registers 4.8 ps apart at SS and 1.5 ps at FF), the scan-chain definition (16 chains of 564 to 565
flops, 4 lockup latches), the scan shift simulation on all 16 chains with the SLVT scan flip-flops in the netlist,
and the four-state simulation on the synthesized and final netlists.

Open
----

This is a restart at the last step of the routed repair, not a whole run. A whole ``make signoff`` from an empty
build folder on the same flow is the run that can sign the design off.
