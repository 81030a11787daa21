Slot head copies and a second setup repair at global route, whole run
=====================================================================

This run started as a trial to global route with ``make grt THREADS=4`` at 21:16, from an empty build folder, on
the commit that became ``c04a279`` (16 copies of the slot ring's head register, and a second setup and hold
repair at global route). Global route met setup and hold, so the run went on from the routing stage with
``make finish views THREADS=8``, then the sign-off run and the own scripts with the commands of the sign-off
target. The split-leaf naming fix of commit ``778b052`` was merged into the checkout before the routed repair
started, and later commits changed only documents and ``signoff/pending``. No input of an earlier stage differs,
and make took every earlier stage by its key.

.. list-table::
   :header-rows: 1

   * - stage
     - run ``2026-12-24-head-entry``
     - this run
   * - cells after synthesis
     - 78,902
     - 78,922
   * - scan stitching
     - 16 chains of 563 to 564, 576 scan enable buffers
     - 16 chains of 564 to 565, 576 scan enable buffers
   * - repair at placement (ps)
     - met
     - -6.3
   * - tree stage after its repair (ps)
     - -7.3
     - -18.5
   * - global route, first setup repair end (ps, endpoints)
     - -10.5, 21
     - -8.8, 22
   * - global route after hold repair and the incremental route (ps, ns)
     - -84.7, -8.3
     - not reported; the second setup repair found 118 endpoints failing and ended at 0.5 ps
   * - global route, end of stage
     - -84.7 ps, hold met
     - setup and hold met, no overflow
   * - detailed route
     - clean after 19 rounds, 39.2 min at 10 threads
     - clean after 10 rounds, 46.5 min at 8 threads
   * - routed, own extraction (ps, ns)
     - -140.2, -53.8
     - -72.4, -12.2
   * - routed repair (ps, ns)
     - -126.0, -33.1, hold met
     - -41.0, -1.0, hold met
   * - cells and SLVT share after the routed repair
     - 92,205, 14.0%
     - 93,037, 14.1%

With sixteen copies, setup repair at global route ended where it did before, at -8.8 ps. Hold repair and the
route of the repaired cells then left 118 endpoints failing, and the second repair took them to 0.5 ps before the
last incremental route. The stage ended with setup and hold met, the first run to do so at global route.

The routed repair scored one buffer below the ``clk`` root at -80.7 ps against -72.4 ps without, so it padded
nothing there, and put one buffer at the ``clk`` root for the crossing (``clk`` 377.3 ps, ``aclk`` 391.1 ps). It
buffered 35 nets over the slew limit in the first round and 1 in the second, split three leaves (103.3, 71.2 and
92.5 ps at SS), inserted 26 and then 16 hold buffers, and the second round's detailed route ended clean. The
threshold voltage swap changed 932 cells in four rounds.

Sign-off, as far as it had run when this record was written (IR drop, clocks, constraints and routing were still
running). The session ended before those checks and the own scripts finished, and they were not run again on this
run; run ``2026-12-25-whole-run`` covers them::

   PASS  equiv        6 of 6 items passed
   PASS  gatesim      20 of 20 items passed
   PASS  crossings    13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  electrical   25 of 25 items passed
   PASS  parasitics   3 of 3 items passed
   OPEN  slack        81 of 84 items passed
           fail setup/func/SS: -0.041019 ns (at least 0), u_updater.slot_head[2]_reg/QN to
           u_axi.walk_cmd_valid_reg/D; 147 of 20690 endpoints miss, by 0.997 ns in all
   PASS  power        5 of 5 items passed

.. list-table::
   :header-rows: 1

   * - check
     - run ``2026-12-24-head-entry``
     - this run
   * - setup at SS, every timed mode
     - -126.0 ps, 894 endpoints, TNS -33.13 ns
     - -41.0 ps, 147 endpoints, TNS -1.00 ns
   * - hold at FF
     - met
     - met
   * - slew and load
     - none over
     - none over
   * - netlist reads and parasitics
     - failed on the split leaf's name clash
     - pass
