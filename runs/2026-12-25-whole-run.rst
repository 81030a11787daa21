Whole run with useful skew in the routed repair
==============================================

This run is ``make signoff THREADS=8`` in a fresh checkout with an empty build folder, started at 01:33 on commit
``078fcbc``. Commit ``df59503`` (the threshold voltage swap moved to the start of the routed repair, and the useful
skew step) changed only ``flow/eco.tcl``, and it was merged into the checkout while the detailed route ran, before
the routed repair started. The repair's key holds the hash of that file as in ``df59503``, and no input of an
earlier stage differs between the two commits. Later commits change a comment in ``flow/eco.tcl`` and documents,
so a clean run of the current commit repeats the routed repair with the same commands. Every stage ran at 8
threads, and the sign-off run and the first own script followed in the same make target.

.. list-table::
   :header-rows: 1

   * - stage
     - run ``2026-12-24-slot-copies``
     - this run
   * - cells after synthesis
     - 78,922
     - 78,922
   * - scan stitching
     - 16 chains of 564 to 565, 576 scan enable buffers
     - 16 chains of 564 to 565, 4 lockup latches, 576 scan enable buffers
   * - repair at placement (ps)
     - -6.3
     - -6.3
   * - tree stage after its repair (ps)
     - -18.5
     - -18.5
   * - global route, end of stage
     - setup and hold met, no overflow
     - -1.7 ps (one endpoint), hold met, no overflow
   * - detailed route
     - clean after 10 rounds, 46.5 min at 8 threads
     - clean, 44.0 min at 8 threads
   * - routed, own extraction (ps, ns)
     - -72.4, -12.2
     - -72.7, -9.3
   * - routed repair (ps, ns)
     - -41.0, -1.0, hold met
     - -45.1, -0.18, hold met
   * - cells and SLVT share after the routed repair
     - 93,037, 14.1%
     - 92,626, 13.8%
   * - utilization after the routed repair
     - 56%
     - 56% (29,755 um2 of cells)

The stages up to the tree gave the same figures as in run ``2026-12-24-slot-copies``, whose global route ran at 4
threads. From global route on the two runs differ, and this one ended that stage 1.7 ps short on one endpoint.

The routed repair swapped 743 cells to SLVT before anything else, which left -33.4 ps on the paths within 100 ps
of failing. It padded one buffer below the ``clk`` root and put one at the ``aclk`` root (``clk`` 398.2 ps,
``aclk`` 374.9 ps at the crossing), buffered 18 nets over the slew limit and split four clock leaves (99.5 ps at
worst at SS). The useful skew step then found 115 failing endpoints, delayed 25 register groups by 26 BUFx12,
and kept 24 endpoints on their clock. Hold repair, the second round (two slow nets, four changed nets) and the
final swap (26 cells) followed, and every detailed route of the stage ended clean. Setup ended at -45.1 ps, TNS
-175.3 ps, worse than the -33.4 ps that the swap had left. The worst path runs from ``u_updater.issue_copy[1]`` to
``u_updater.head_entry[44]``, whose D input is driven by a NOR2x2 placed 95 um away, at 196 ps of slew and with a
setup time of 52 ps::

     1   35.15  196.15   71.03 1470.87 ^ _089041_/Y (NOR2x2_ASAP7_75t_SL)
                 277.69   70.69 1541.56 ^ u_updater.head_entry[44]_reg/D (SDFHx1_ASAP7_75t_L)
   ...
                         -52.49 1496.48   library setup time
                                -45.08   slack (VIOLATED)

The sign-off run ended in SIGNOFF OPEN, with setup the only open item and the other 27 checks passing::

   OPEN  slack        81 of 84 items passed
           fail setup/func/SS: -0.04508 ns (at least 0), u_updater.issue_copy[1]_reg/QN to
           u_updater.head_entry[44]_reg/D; 28 of 20690 endpoints miss, by 0.1753 ns in all
   PASS  clocks       44 of 44 items passed
   PASS  ir           2 of 2 items passed
   PASS  electrical   25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF OPEN nhr (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The same miss stands in ``capture`` and ``mbist``. Shift mode, hold in every mode and the fast corner pass.
Sign-off's figures: hold slack 10.0 ps at FF, clock pin slew 55.0 ps at TT, clock skew 84.0 ps and port skew
64.2 ps, mean ``clk`` latency 411.6 ps at SS, static IR drop 2.24% (15.7 mV), power 87.4 mW, utilization 56.3%,
and 0 DRC markers outside the 17 rules that stock blocks break too.

.. list-table::
   :header-rows: 1

   * - check
     - run ``2026-12-24-slot-copies``
     - this run
   * - setup at SS, every timed mode
     - -41.0 ps, 147 endpoints, TNS -1.00 ns
     - -45.1 ps, 28 endpoints, TNS -0.18 ns
   * - hold at FF
     - met
     - met, 10.0 ps
   * - clock pin slew at TT
     - not finished
     - 55.0 ps
   * - IR drop, clocks, constraints, routing
     - not finished
     - pass

The own scripts of the sign-off target ran on the final database, all passing. ``check-floorplan`` ran inside
the target. The comment change to ``flow/eco.tcl`` had been merged into the checkout after the routed repair
started, so the next script, ``check-layout``, found the repair's key out of date and started the routed repair
again. That was stopped four minutes in, before it saved anything, and the remaining scripts were run with
``make -o`` on the repair's and the finish stage's key and database, so that nothing was rebuilt. The GDS,
netlist and parasitics that sign-off had read were not touched. The log of the routed repair was overwritten by
the stopped run, and the figures above were taken from it before that.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - floorplan and layout targets
     - pass; utilization 53.7% placed, 55.0% after repair, 56.3% final; SLVT 13.8% of 92,626 cells; chains of 564 to
       565 flops
   * - clock report, extracted, SS (FF)
     - ``clk`` 8,934 registers, mean 411.6 ps (244.2), skew 70.8 ps (51.9); ``aclk`` at the crossing 5.0 ps before
       ``clk`` at SS and 1.4 ps after it at FF
   * - scan-chain definition and shift simulation
     - 16 chains of 564 to 565 flops, 4 lockup latches; every chain passes on the final netlist
   * - four-state reset simulation
     - 800 cycles after reset, no unknown control output, on the synthesized and the final netlist

Run ``2026-12-25-useful-skew-trials`` took this run's repaired database through one more round with probe scripts.
Skew, sizing and hold repair reached -23.1 ps once routed and extracted, and the same round with a BUFx6f at the
driver of each slow net on a failing path reached -15.1 ps on three endpoints. The flow does not have that round
yet.
