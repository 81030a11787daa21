Head entry register and second routed repair round, whole run
=============================================================

This run is ``make signoff THREADS=10``, started at 19:53 from an empty build folder on commit ``bbb56db``, which
holds the updater's queue head entry in a register. It was stopped after the routing stage, before its routed
repair. The routed repair, the finish stage, the views, the sign-off run and the own scripts then ran from commit
``69c1e32`` (path-aware padding, slew buffers, leaf split and the second round) on a copy of that build folder,
with the commands of the sign-off target at the same thread count. No input of an earlier stage differs between
the two commits, and make took every earlier stage from the copy by its key.

Before the run, the new routed repair was tried on the route of run ``2026-12-24-routed-balance``. The path-aware
padding chose one buffer below the root of the ``clk`` tree instead of two (predicted -117.6 ps against -138.2 ps),
and the slew buffers left 1 data pin over the limit against 12. The split of the ``aclk`` leaf that drove registers
72 um to either side of its buffer missed hold by 28.5 ps once routed, because hold was repaired while the new
nets had no extracted wire. The first buffer had also been left where the tree put it, so it still drove six
registers through 72 um at 105 ps. Both led to the second repair round on the extraction and to moving the first
buffer to the centre of the registers that it keeps.

.. list-table::
   :header-rows: 1

   * - stage
     - run ``2026-12-24-routed-balance``
     - this run
   * - cells after synthesis
     - 76,148
     - 78,902
   * - scan stitching
     - 16 chains of 558 to 559, 560 scan enable buffers
     - 16 chains of 563 to 564, 576 scan enable buffers
   * - repair at placement (ps)
     - -1.0
     - met
   * - tree stage after its repair (ps)
     - met
     - -7.3
   * - global route, setup repair end (ps, endpoints)
     - -46.8, 1,022
     - -10.5, 21
   * - global route after hold repair and the incremental route (ps, ns)
     - -102.5, -57.3
     - -84.7, -8.3
   * - detailed route
     - clean after 13 rounds
     - clean after 19 rounds, 39.2 min
   * - routed, own extraction (ps, ns)
     - -142.6, -154.9
     - -140.2, -53.8
   * - routed repair (ps, ns)
     - -134.7, -79.8
     - -126.0, -33.1, hold met
   * - cells and SLVT share after the routed repair
     - 90,144, 15.9%
     - 92,205, 14.0%

The head select registers no longer start any of the 40 worst endpoint groups. On the route the worst launch is
now the slot ring's one-hot head: ``u_updater.slot_head_copy`` begins 33 of the 40 worst groups and ``u_updater.slot_head`` 3 more, 311 endpoints in
the swap queue alone, down to -140.2 ps. Each of its eight copies drove about 30 loads through three BUFx2 and
BUFx3 cells in series at up to 154 ps of slew. Setup repair at global route ended at -10.5 ps, and legalizing and
routing its cells and the hold buffers then left -84.7 ps.

The routed repair found the ``clk`` crossing registers 27.8 ps ahead of the ``aclk`` ones and put one buffer at
the ``clk`` root. The scores gave no padding below the root. It buffered 32 nets over the slew limit at their
drivers in the first round and 3 in the second, split two leaves (79.0 ps on a ``clk`` leaf with two object
macros, 80.1 ps on the ``aclk`` leaf of the reset synchronizer), and inserted 49 and then 9 hold buffers. The
threshold voltage swap changed 1,343 cells in three rounds. The detailed route of the second round ended with
two violations.

Sign-off::

   SIGNOFF FAIL nhr (not signed off): 16 passed; failed: gatesim, equiv, rtl, structure, crossings, routing,
   power, ir, parasitics, clocks, electrical; open: slack

.. list-table::
   :header-rows: 1

   * - check
     - run ``2026-12-24-routed-balance``
     - this run
   * - setup at SS, every timed mode
     - -134.7 ps, 1,114 endpoints, TNS -79.77 ns
     - -126.0 ps, 894 endpoints, TNS -33.13 ns
   * - hold at FF
     - met in every mode
     - met in every mode (1.5 ps)
   * - slew and load
     - 12 data pins over 320 ps at SS, 1 at TT
     - none over at any corner
   * - clock pin slew at TT
     - 63.5 ps on 9 pins
     - 50.6 ps at worst
   * - routing
     - passes
     - one M3 spacing marker between ``_057653_`` and ``u_trie4.u_macro``
   * - netlist reads (rtl, structure, crossings, equiv, gatesim, power, ir)
     - pass
     - error: the split leaf's new buffer and its net had the same name, ``clknet_3_5_0_aclk_far``, which Yosys
       refuses in a netlist
   * - parasitics
     - passes
     - the two split leaves' new nets read as having no parasitics, the same name clash

The electrical and clocks checks failed only because their pending rows no longer matched a miss. Commit
``778b052`` names the new buffer after the leaf buffer. The routing marker comes from the second round's detailed
route, which was left with two violations. IR drop and power were not measured in this run, since both read the
netlist.

The floorplan, layout, clock and scan-chain scripts passed. The scan shift simulation and the four-state
simulation of the final netlist failed, because Verilator and Icarus refuse the same name clash. The four-state
simulation of the synthesized netlist passed::

   place: utilization 53.7%, SLVT 12.7% of 80353 cells, chains of 563 to 564 flops
   repair: utilization 55.0%, SLVT 12.3% of 86729 cells, chains of 563 to 564 flops
   final: utilization 56.3%, SLVT 14.0% of 92205 cells, chains of 563 to 564 flops
   clk                    slow        8910     381.4     417.7     455.1      73.8
   clock crossing slow: aclk minus clk 1.5 ps
   clock crossing fast: aclk minus clk 4.1 ps
   scan chains: 16 chains of 563 to 564 flops, 4 lockup latches
   verilator failed, see .../scan_sim/build.log
   SCAN FAIL
   XPROP PASS
   XPROP FAIL
