Setup margin at global route
============================

Run ``2026-12-24-pin-dense-cells`` read 49 ps worse after routing than at global route on the same endpoints
(-95.0 against -46.2 ps). Commit ``e795f03`` therefore repaired setup at global route with a margin of 50 ps, and
also put a port buffer between each ``scan_in`` port and its chain. This run is ``make signoff THREADS=15`` of that
commit from an empty build folder, started at 03:52, beside the routed repair trial of run
``2026-12-24-routed-repair-hold``, which slowed its detailed route.

Up to the clock tree the run matched the earlier one to the picosecond (-9.3 ps, TNS -328.5 ps after the tree),
so the port buffers changed nothing there. The margin then made the global route worse:

.. list-table::
   :header-rows: 1

   * - figure
     - run ``2026-12-24-pin-dense-cells``
     - this run
   * - endpoints in the setup repair at global route
     - 2,618
     - 4,297 (with the margin)
   * - repair's own WNS at its end (ps)
     - -14.6
     - -46.3 against the margin, so +3.7
   * - hold buffers at global route
     - 294
     - 531
   * - global route, after repair and legalization (ps, ns)
     - -46.2, -2.4
     - -67.8, -41.1
   * - finish stage, extracted (ps, ns)
     - -95.0, -49.0
     - -204.2, -224.3
   * - hold at FF in the finish stage (ps)
     - -4.4
     - -10.4

The repair met its margin in its own view, but the 531 hold buffers and the legalization that followed took
71 ps back, against 32 ps in the earlier run, and the worst routed path (``u_updater.slot_head[0]_reg`` to
``u_obj3.u_macro/wd_in[82]``, -204.2 ps) runs through 185 to 256 ps slews on the long wires from the slot ring to
the east object banks. The route was clean after ten rounds (36 min) with no antenna violation, and the GDS
streamed with no fault.

The whole sign-off run ended in SIGNOFF FAIL with 25 checks passed::

   SIGNOFF FAIL nhr (not signed off): 25 passed; failed: clocks; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - check
     - run ``2026-12-24-pin-dense-cells``
     - this run
   * - setup at SS
     - -95.0 ps, 1,763 endpoints
     - -204.2 ps, 3,631 endpoints, TNS -224.3 ns
   * - hold
     - -7.0 ps at FF, 4 endpoints
     - -26.6 ps at FF (50 endpoints), -15.9 ps at TT, -1.0 ps at SS, on ``evt_data[5]`` and its neighbours
   * - slew at SS
     - 62 pins
     - 107 pins, worst 494.4 ps
   * - buffer at every port
     - ``scan_in[11]`` unbuffered
     - met
   * - skew at the ``clk`` port registers in ``capture``
     - met
     - 72.3 ps at SS against 58.8 ps (32 registers over)

The project's own scripts failed twice on this database. ``make check-layout`` lost chain 5 at its 393rd flop on
the final database: its tracer follows at most eight buffers in a chain link, while ``make scan-def`` traced all 16
chains at 554 to 555 flops and ``make scan-sim`` shifted every chain without a wrong bit, so a longer buffer string
in one link is the likely cause; this was not examined further. ``make clock-report`` found the ``aclk`` crossing
registers clocked 38.7 ps before the ``clk`` ones at SS, against the limit of 30 ps. Both scripts passed on run
``2026-12-24-pin-dense-cells``, whose tree came from the same commit's stages.

Its ``--record`` figures were not kept in ``runs/signoff.csv``, which still holds those of run
``2026-12-24-pin-dense-cells``.

The margin is taken out again. The ``scan_in`` port buffers stay, since they did not change the placement or the
tree.

The picture ``2026-12-24-grt-setup-margin.png`` is drawn from this run's GDS.
