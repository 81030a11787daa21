Extraction in a process of its own
==================================

This run took the routed repair of commit ``82e00ad`` through finish, the hand-off views, the whole sign-off and the
own scripts at 8 threads, from a copy of the build folder of run ``2026-12-25-whole-run`` like the two runs before
it. Make kept every stage up to the route by its keys. The repair has the scan input rule of run
``2026-12-25-scan-hold``, lets its third round delay registers within 10 ps of failing, and makes each extraction on
a written copy of its database in a process of its own.

Results
-------

Setup and hold were met in every mode at every corner, and the layout checks passed again::

   timing eco slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   eco: round third, 192 endpoints under 10.0 ps, 73 register groups delayed by 73 buffers, 7 endpoints kept on their clock

   SIGNOFF FAIL nhr (not signed off): 26 passed; failed: slack, clocks
   fail pending/*: nothing fails under the pending row nhr:slack: remove the row
   fail port_skew/capture/SS/clk: 0.076483 ns (at most 0.0588), u_updater.head_entry[44]_reg/CLK at 0.4887,
   mean 0.4122; 1 of 1895 port registers over

.. list-table::
   :header-rows: 1

   * - figure
     - run ``2026-12-25-whole-run``
     - this run
   * - setup at SS, every mode (ps)
     - -45.1 (28 endpoints)
     - +3.0
   * - hold at FF, every mode (ps)
     - +10.0
     - +9.7
   * - port skew at SS, capture mode (ps, at most 58.8)
     - 27.2
     - 76.5
   * - clock skew (ps)
     - 84
     - 104
   * - clock pin slew at TT (ps, at most 60)
     - 55.0
     - 55.0
   * - IR drop, BIST workload (VDD)
     - 2.24%
     - 2.24%
   * - cells after the repair, SLVT share
     - 92,626, 13.8%
     - 92,732, 13.8%
   * - routing, DRC, LVS
     - pass
     - pass

The slack check failed only because the pending row of the setup miss no longer had anything under it.

Port skew in capture mode
-------------------------

In capture mode ``scan_mode`` bypasses the reset synchronizers, so ``rst_n`` and ``aresetn`` are timed straight to
every register that they reset, and sign-off holds those 1,895 ``clk`` registers to 5% of the period around the
clock's mean arrival. The useful skew step asks whether a register is on a port path with the functional
constraints loaded, under whose case analysis the bypass is closed, so it found no port on ``head_entry[44]``. Its
skew buffers then put its clock 76.5 ps after the mean. Commit ``e514bc2`` keeps every register that useful skew
moves inside the window less the 10 ps margin, at SS and FF, with each buffer taken at its planned delay. The
following run is ``2026-12-25-port-window``.

Own scripts
-----------

Every own script passed: the floorplan check (53.7% after placement, 56.4% after routing, chains of 564 to 565),
the clock report (crossing registers -5.1 ps apart at SS and 1.3 ps at FF), the scan-chain definition, the scan
shift simulation on all 16 chains, and the four-state simulation on the synthesized and final netlists.
