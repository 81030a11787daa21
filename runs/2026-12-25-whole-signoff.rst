Whole run signed off
====================

This run is ``make signoff THREADS=8`` in a fresh checkout of commit ``edb6f04`` with an empty build folder, on
cores 0 to 7, started at 14:14. Every stage ran from the RTL, and no database or key was carried over from an
earlier run. It ends in SIGNOFF PASS in all four modes at the SS, TT and FF corners, and every own script passed.
It is the first whole run on the routed repair with the third round and the register swap, which runs
``2026-12-25-third-round`` to ``2026-12-25-register-vt`` had tried only as restarts.

.. list-table::
   :header-rows: 1

   * - stage
     - run ``2026-12-25-whole-run``
     - this run
   * - cells after synthesis
     - 78,922
     - 78,909 (the frozen RTL)
   * - scan stitching
     - 16 chains of 564 to 565, 4 lockup latches
     - 16 chains of 564 to 565, 4 lockup latches
   * - repair at placement (ps)
     - -6.3
     - -6.3
   * - tree stage after its repair (ps)
     - -18.5
     - -18.5
   * - global route, end of stage
     - -1.7 ps (one endpoint), hold met, no overflow
     - setup and hold met, no overflow
   * - detailed route
     - clean, 44.0 min at 8 threads
     - clean, 56.5 min at 8 threads
   * - routed, own extraction (ps, ns)
     - -72.7, -9.3
     - -74.0, -12.5
   * - routed repair (ps)
     - -45.1, hold met
     - +10.9, hold met
   * - cells and SLVT share after the routed repair
     - 92,626, 13.8%
     - 93,050, 14.2%
   * - utilization after the routed repair
     - 56%
     - 56.4%

The global route ended with every layer under 42% and no overflow::

   M3             1323696        552301           41.72%             0 /  0 /  0
   Total          7186282       1944807           27.06%             0 /  0 /  0

Routed repair
-------------

The repair started from -74.0 ps and swapped 962 cells to SLVT. The first round buffered 16 nets over the slew
limit, split three clock leaves (103.3 ps at worst before the split), and delayed 16 register groups by 20 buffers
for 58 failing endpoints. The second round buffered one net, and the third buffered one slow net on a failing path
and delayed 48 register groups by 48 buffers for the 134 endpoints under 10 ps. Each round's detailed route ended
clean. The register swap at the end took 9 registers to SLVT and swapped none back::

   eco: round third, 134 endpoints under 10.0 ps, 48 register groups delayed by 48 buffers, 36 endpoints kept on their clock
   eco: 9 registers on paths under 10.0 ps, 9 swapped to SLVT, 0 swapped back for hold
   vt: SLVT 13227 of 93050 cells, 14.2%
   timing eco slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   timing eco fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0

The stage took 74 minutes. The worst endpoints of the finished design at SS are these::

   u_axi.walk_cmd_valid_reg/D                                                  10.9
   u_axi.walk_cmd_kind[1]_reg/D                                                11.6
   u_route1.u_macro/addr_in[5]                                                 11.9

Sign-off
--------

The whole sign-off ran in 35 minutes at 8 threads::

   PASS  slack        84 of 84 items passed, 1241 s
   PASS  clocks       44 of 44 items passed, 2094 s
   PASS  ir           2 of 2 items passed, 1725 s
   PASS  electrical   25 of 25 items passed, 1237 s
   PASS  drc          3 of 3 items passed, 1175 s
   PASS  lvs          7 of 7 items passed, 439 s
   PASS  routing      6 of 6 items passed, 1980 s
   PASS  mutants      2 of 2 items passed, 1369 s
   SIGNOFF PASS nhr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run ``2026-12-25-register-vt`` (restart)
     - this run
   * - setup at SS, worst mode (ps)
     - +6.2
     - +10.9 (``func``, ``capture`` and ``mbist``)
   * - setup at SS in ``shift`` (ps)
     - not taken from that run
     - +891.6
   * - hold at FF (ps)
     - +9.6
     - +8.4
   * - port registers from the mean, ``clk`` at SS in ``capture`` (ps, limit 58.8)
     - 34.0 (``2026-12-25-port-window``)
     - 48.9
   * - clock pin slew at TT (ps, limit 60)
     - 55.0 (``2026-12-25-port-window``)
     - 55.1
   * - power of the all-macro BIST (mW)
     - 87.8
     - 87.7
   * - IR drop at that power, VDD and VSS
     - 2.24%, 2.08%
     - 2.21%, 2.08%
   * - cell area (um2)
     - 11,405
     - 11,425
   * - wire length (m)
     - 1.142
     - 1.140
   * - routing, DRC, LVS
     - pass
     - pass

At 1.25 times the higher workload the IR drop is 2.76% on VDD against the 3% limit.

Own scripts
-----------

Every own script passed in the same make target::

   place: utilization 53.7%, SLVT 13.7% of 80780 cells, chains of 564 to 565 flops
   repair: utilization 55.0%, SLVT 12.9% of 87164 cells, chains of 564 to 565 flops
   final: utilization 56.4%, SLVT 14.2% of 93050 cells, chains of 564 to 565 flops
   clock crossing slow: aclk minus clk 8.7 ps
   clock crossing fast: aclk minus clk 18.4 ps
   scan chains: 16 chains of 564 to 565 flops, 4 lockup latches, written to .../nhr_chains.txt
   chain 0: pass, 564 flops, inversion 0, 574 bits compared, 0 wrong
   chain 15: pass, 565 flops, inversion 1, 573 bits compared, 0 wrong
   SCAN PASS
   800 clk cycles checked after reset, 0 with an unknown control output
   XPROP PASS

The scan shift simulation passed on all 16 chains of the final netlist, and the four-state simulation on both the
synthesized and the final netlist. ``make signoff`` returned 0 at 18:53, 4 hours and 40 minutes after the start.

The clock report gives these insertion delays and skews on the final database with its extraction:

.. list-table::
   :header-rows: 1

   * - tree
     - registers
     - mean insertion at SS (ps)
     - skew at SS (ps)
     - mean insertion at FF (ps)
     - skew at FF (ps)
   * - ``clk``
     - 8,934
     - 414.7
     - 95.3
     - 246.3
     - 68.5
   * - ``aclk``
     - 111
     - 390.7
     - 99.3
     - 242.4
     - 81.2
   * - ``tck``
     - 153
     - 108.3
     - 18.3
     - 63.8
     - 10.4

The ``clk`` skew grew from 71.0 ps in run ``2026-12-25-port-window`` to 95.3 ps, because the useful skew of the
first and third rounds delays 64 register groups. The crossing registers stay 8.7 ps apart at SS and 18.4 ps at
FF, within the 30 ps that the clock report allows.

Unchecked
---------

The sign-off's notes name what it left out or estimated. The DRC deck ran on 116 of the die's 578 windows, and
72,831 markers in 17 rules that stock blocks also break were not judged. The kit has no LVS deck, so metal and vias
were traced to the cells' pins and no device was extracted. Paths through the macros are timed with their typical
views only, and macro power comes from the specified figures, so timing at the macros, power and IR drop are
estimates. Equivalence with the RTL rests on random cycles for 28 of 30,058 compare points and was taken with
``scan_en`` at 0. Four mutants of the general draw and two of the control draw survive, as the Verification
chapter lists.
