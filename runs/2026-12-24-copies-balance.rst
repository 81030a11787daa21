Register copies and tree balance, whole run
===========================================

This run is ``make signoff THREADS=15`` of commit ``9a3f375`` (the register copies of run
``2026-12-24-select-copies`` and the balance of the two top levels of the ``clk`` tree), started at 08:30 from
an empty build folder. Its routed repair stopped at its first run with ``DPL-0036``, because the working copy
then held a trial 10% slew margin in ``flow/eco.tcl`` that inserted 64 buffers among locked cells. The margin
was removed, ``make finish views THREADS=15`` ran again from the routed design, and the sign-off run and the
own scripts were run with the commands of the ``signoff`` target, without its ``rm -rf``.

.. list-table::
   :header-rows: 1

   * - stage
     - run ``2026-12-24-pin-dense-cells``
     - this run
   * - cells after synthesis
     - 75,838
     - 76,148
   * - repair at placement (ps)
     - -16.7
     - met
   * - tree stage before its repair (ps, ns)
     - -76.3, -33.4
     - -45.5, -14.1
   * - global route after repair (ps, ns)
     - -46.2, -2.4
     - -12.0, -0.05
   * - detailed route
     - clean after 10 rounds
     - clean after 17 rounds, 28.6 min
   * - routed, own extraction (ps, ns)
     - -95.0, -49.0
     - -95.2, -45.9
   * - routed repair, slew, load and hold (ps, ns)
     - -95.6, -49.4 (run ``2026-12-24-routed-repair-hold``)
     - -92.4, -43.1, hold met
   * - cells after the routed repair
     - 88,723
     - 89,533

The gain at global route did not survive routing. The worst routed path runs from ``u_updater.slot_head[1]``
through the slot control fields to ``u_obj3.u_macro/wd_in[104]``, with 63 ps of clock skew against it
(launch 437 ps, capture 374 ps). On the routed parasitics the west half of the tree was again 21 ps later than
the east half (407.7 against 386.4 ps mean), and the ``clkbuf_1_0_0_clk_regs`` stage took 82 ps.

Sign-off::

   SIGNOFF OPEN nhr (not signed off): 25 passed; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup at SS, every timed mode
     - -92.4 ps, 1,768 endpoints, TNS -43.08 ns
   * - hold at FF
     - -3.9 ps on 8 event bus inputs (``evt_data[51]`` to ``u_evt_in.port_data[51]``)
   * - slew
     - 109 pins at SS, worst 459.9 ps on ``trie_wdata[78]_reg/SE`` and ``u_updater.win_rdata[96]_reg/SE``
   * - clocks
     - clock pin slew 60.151 ps at TT on ``u_mbist.group_level[79]_reg/CLK`` against 60
   * - passed
     - DRC, LVS, routing, equivalence, gate-level simulation, bench, coverage, mutants, crossings, power, IR, grid,
       macros, placement, parasitics, corners, SDC and port buffers among 25

Own scripts: floorplan and layout checks passed (utilization 53.1% placed, 55.7% final, SLVT 13.0% of 89,533
cells, 16 chains of 558 to 559 flops), scan definition and shift simulation passed, and the four-state
simulation passed on both netlists. The clock report failed: ``aclk`` is 34.5 ps before ``clk`` at the
crossing registers at SS against 30.

ECO trial
---------

The same top-level balance was tried as part of the routed repair, on this run's routed design and its own
extraction, in a separate build folder. It added one buffer and raised the earliest register from 369.6 to
374.8 ps. With the slew and hold repair after it, the routed repair read -71.2 ps (TNS -31.9 ns) with hold
met, against -92.4 ps (TNS -43.1 ns) without it. It is not yet in the flow, and no sign-off was run on it.

Not checked
-----------

The scan enable slew misses grew from 22 to 109 pins. An earlier trial of a 10% slew margin in the routed
repair made the worst scan enable pin worse (369.4 against 341.4 ps) and was dropped.
