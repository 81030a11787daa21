Useful skew inside the port skew window
=======================================

This run took the routed repair of commit ``e514bc2`` through finish, the hand-off views and the whole sign-off at 8
threads, from a copy of the build folder of run ``2026-12-25-whole-run`` like the runs before it. Make kept every
stage up to the route by its keys. The own scripts ran at 4 threads on the finished database while the sign-off ran,
and again after it as the script of ``make signoff`` orders them. The repair now keeps every register that useful
skew moves within the port skew window around its clock's mean, less 10 ps, at SS and FF.

Results
-------

::

   eco: round first, 115 endpoints under 0 ps, 33 register groups delayed by 34 buffers, 7 endpoints kept on their clock
   eco: round third, 176 endpoints under 10.0 ps, 66 register groups delayed by 66 buffers, 7 endpoints kept on their clock
   timing eco slow: setup WNS -1.7 TNS -1.7, hold WNS 0.0 TNS 0.0

   fail setup/func/SS: -0.001698 ns (at least 0), u_updater.slot_head[2]_reg/QN to u_updater.ctx_old_route[8]_reg/D;
   1 of 20690 endpoints miss, by 0.001698 ns in all
   SIGNOFF OPEN nhr (not signed off): 27 passed; open: slack

The window took two buffers out of the first round against run ``2026-12-25-separate-extraction`` (34 against 36),
and the worst port register in capture mode is now 34.0 ps from the mean against 58.8. One endpoint misses setup by
1.7 ps, with the same figure in the flow's extraction and at sign-off.

.. list-table::
   :header-rows: 1

   * - figure
     - run ``2026-12-25-whole-run``
     - run ``2026-12-25-separate-extraction``
     - this run
   * - setup at SS (ps)
     - -45.1 (28 endpoints)
     - +3.0
     - -1.7 (1 endpoint)
   * - hold at FF (ps)
     - +10.0
     - +9.7
     - +9.6
   * - port skew, worst register from the mean (ps, at most 58.8 in capture)
     - 27.2
     - 76.5
     - 34.0
   * - clock skew at sign-off (ps)
     - 84
     - 104
     - 78
   * - IR drop, VDD and VSS
     - 2.24%, 2.07%
     - 2.24%, 2.08%
     - 2.24%, 2.08%
   * - cells after the repair
     - 92,626
     - 92,732
     - 92,716
   * - routing, DRC, LVS
     - pass
     - pass
     - pass

Own scripts
-----------

Every own script passed: the floorplan check (53.7% after placement, 56.3% after routing, SLVT 13.8%, chains of 564
to 565), the clock report (``clk`` 412.2 ps mean insertion and 71.0 ps skew at SS, crossing registers 4.8 ps apart
at SS and 1.5 ps at FF), the scan-chain definition (16 chains, 4 lockup latches), the scan shift simulation on all 16
chains, and the four-state simulation on the synthesized and final netlists.

Open
----

``u_updater.ctx_old_route[8]`` fails by 1.7 ps from the slot ring head. It stays in ``signoff/pending``. No further
round was run in this session. Each repair run has moved the last few endpoints, so the next step is to read this
path on the routed database before changing the repair again.
