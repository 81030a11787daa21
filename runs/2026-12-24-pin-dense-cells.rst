Pin-dense cells kept out of mapping
===================================

The frozen RTL's detailed route had stalled three times in one window of the hub, where the work queue's depth
read packed OA33x2 and AND4x1 cells and the last markers sat between their input pins (run
``2026-12-23-dense-padding``). Padding the two masters did not clear it, because the shorts were at the pins inside
each cell and not at its edges. Commit ``a54e237`` therefore keeps every cell with a pin on 70% or more of its
tracks out of synthesis and repair (AO33*, OA33*, AND4x1, AND5x1, OR4x1, OR5x1, AO32x1) and drops the padding of
the two masters.

.. list-table::
   :header-rows: 1

   * - cell
     - pins
     - width, tracks
     - pins a track
   * - OA333x1, AO333x1
     - 10
     - 12
     - 0.83
   * - OA331x1, AO331x1
     - 8
     - 10
     - 0.80
   * - AND5x1, OR5x1, AO32x1
     - 6
     - 8
     - 0.75
   * - AND4x1, OR4x1
     - 5
     - 7
     - 0.71
   * - OA33x2, AO33x2
     - 7
     - 10
     - 0.70
   * - AND4x2, still used
     - 5
     - 8
     - 0.62

This run is ``make signoff THREADS=15`` of that commit from an empty build folder, started at 01:34. It reached
the GDS at 02:53 and ended the sign-off run and the project's own scripts at about 03:40.

Synthesis and placement
-----------------------

Synthesis gave 75,838 cells and 26,548 um2 with the macros, against 75,336 and 26,489 um2 with the dense cells,
so the change costs 0.2% of area. The depth read now maps to AO21x1, OR3x1 and OA21x2 cells, and after repair at
placement the readers of the depth registers are spread over twelve 20 um squares of the hub with at most 473 of
their pins in any one.

.. list-table::
   :header-rows: 1

   * - run
     - repair at placement (ps)
     - tree, before and after repair (ps)
     - global route, before repair (ps, ns)
     - global route, repaired (ps, ns)
     - cells after global route
   * - 2026-12-23-dense-padding
     - -21.0
     - -65.5, 0.0
     - -469.6, -775.1
     - -63.7, -9.5
     - 88,090
   * - this run
     - -16.7
     - -76.3, -9.3
     - -482.2, -816.7
     - -46.2, -2.4
     - 88,723

The global route ended with no overflow, at 26.0% of the tracks in use, and hold at FF was met with 294 hold
buffers. The worst repaired paths end at the window read data of the updater (``u_updater.win_rdata[123]_reg``,
-46.2 ps).

Detailed route
--------------

The route is clean after ten rounds and 25 minutes, against 82 markers after 30 rounds and 4 h 27 min in the
earlier run (at 8 threads there). No marker of round 5 lies in the hub. Of the 89 left then, 82 lay between
x 80 and 120 um and y 20 and 60 um, around the pin channel of trie level 4 (x 95 to 107 um), and the router
cleared them in its next four rounds::

   [INFO DRT-0199]   Number of violations = 33763.    (round 0)
   [INFO DRT-0199]   Number of violations = 7633.
   [INFO DRT-0199]   Number of violations = 6190.
   [INFO DRT-0199]   Number of violations = 410.
   [INFO DRT-0199]   Number of violations = 140.
   [INFO DRT-0199]   Number of violations = 89.       (round 5)
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 20.
   [INFO DRT-0199]   Number of violations = 0.        (round 9)
   [INFO DRT-0267] cpu time = 04:39:52, elapsed time = 00:25:24, memory = 15824.43 (MB), peak = 18552.85 (MB)
   [INFO ANT-0002] Found 0 net violations.

The finish stage streamed the GDS with no fault and reported, on its own extraction, setup -95.0 ps (TNS -49.0 ns)
at SS and hold -4.4 ps at FF.

Sign-off
--------

``signoff run signoff/nhr.toml -j 15 --record`` ended in SIGNOFF FAIL with 24 checks passed, DRC, LVS, routing,
equivalence, gate-level simulation, crossings and power among them::

   SIGNOFF FAIL nhr (not signed off): 24 passed; failed: ir, clocks; open: slack, electrical

``ir`` and ``clocks`` fail only because their open items now pass, so both rows leave ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - this run
     - run ``2026-12-23-full-pass``
   * - setup at SS, all at-speed modes
     - 0
     - -95.0 ps, 1,763 endpoints, TNS -49.0 ns
     - -301.4 ps, 5,140 endpoints, TNS -508.5 ns
   * - hold at FF
     - 0
     - -7.0 ps in every mode, 4 endpoints (``evt_data[5]`` into its port register)
     - -3.3 ps in ``func``, -57.1 ps in ``shift`` and ``capture``
   * - slew at SS
     - 320 ps
     - 62 pins over, worst 415.7 ps
     - 1,168 pins over, worst 601 ps
   * - capacitance
     - 23.04 fF
     - one pin over at every corner, 23.68 fF at SS
     - met
   * - buffer at every port
     - every port
     - ``scan_in[11]`` meets its first flop directly
     - met
   * - static IR drop, all-macro BIST (86.0 mW)
     - 2.4%
     - 2.25% on VDD, 2.04% on VSS (2.82% at 1.25 times)
     - 6.44% and 6.13%
   * - skew at the ``clk`` port registers, SS
     - 58.8 ps
     - 38.0 ps
     - 103.0 ps in ``capture``
   * - clock pin slew at TT
     - 60 ps
     - 56.5 ps
     - 99.1 ps

The worst setup paths start at the updater's queue head (``u_updater.head[2]_reg``) and its slot ring
(``u_updater.slot_head[0]_reg``), whose outputs select among many wide entries and reach their loads through six
to eight levels of buffers, about 320 ps of each path. The hold misses are input ports whose register is clocked
47 ps after the mean arrival to which the port budgets are referred. The chain stitching joins each ``scan_in``
port straight to its chain's first flop after the port buffers are placed, and only the hold repair had put a
buffer on 15 of the 16.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make check-floorplan``, ``make check-layout``
     - pass; utilization 53.1% placed, 54.2% repaired, 55.5% routed; SLVT 15.0% of 88,723 cells routed
   * - ``make clock-report``
     - pass; ``clk`` 379.3 ps mean insertion, 87.1 ps skew at SS (63.4 ps at FF); ``aclk`` 3.5 ps after ``clk``
       at the crossing registers at SS, 13.1 ps at FF
   * - ``make scan-def scan-sim``
     - pass; 16 chains of 554 to 555 flops, 4 lockup latches, every chain shifts with no wrong bit
   * - ``make xprop-sim``
     - pass on the synthesized and the final netlist, 800 cycles with no unknown control output

What is open
------------

Setup (-95.0 ps), hold on four input ports (-7.0 ps), slew on 62 pins and capacitance on one pin remain. The
routed repair stage was tried on this run's routed database next (see the runs table). The picture
``2026-12-24-pin-dense-cells.png`` is drawn from this run's GDS.
