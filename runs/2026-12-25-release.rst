Release 1.0: whole run from a clean checkout
============================================

This run is the release run of Lahtiro-NHR 1.0::

   make signoff THREADS=8 SIGNOFF_FLAGS=--release RUN=2026-12-25-release

It ran in a fresh clone of commit ``eab1394`` with an empty build folder, on cores 0 to 7, from 23:21 on 2026-12-25
to 03:22 the next day (4 hours and 1 minute). Every stage ran from the RTL, and no database or key was carried over
from an earlier run. The sign-off ran in its release form, which judges the figures against ``runs/signoff.csv`` of
run ``2026-12-25-whole-signoff`` and does not rewrite that file. ``make signoff`` then ran the own scripts,
``make views`` and ``make check-views``, and returned 0. The run ends in SIGNOFF PASS in all four modes at the SS,
TT and FF corners, every own script passed, every view passed its check, and ``signoff/pending`` is empty.

.. image:: 2026-12-25-release.png

The picture is drawn from this run's GDS by ``scripts/layout_picture.py``.

Stages
------

The previous whole run is ``2026-12-25-whole-signoff`` on commit ``edb6f04``. Since that commit, the routing stage
and each round of the routed repair call one proc for the detailed route and its antenna repair, the two buffer
steps of the repair call one proc, and the views and their check were added. The RTL, the constraints, the
floorplan and the flow settings are unchanged.

.. list-table::
   :header-rows: 1

   * - stage
     - run ``2026-12-25-whole-signoff``
     - this run
   * - synthesis, floorplan, placement and repair at placement
     - -6.3 ps at placement
     - the same netlist and databases, bit for bit (SHA-256 of ``synth.v`` and of each stage's database)
   * - scan stitching
     - 16 chains of 564 to 565, 4 lockup latches
     - 16 chains of 564 to 565, 4 lockup latches
   * - tree stage after its repair (ps)
     - -18.5
     - -18.5, but the database differs: the detailed placement after the tree mirrored 37,926 cells against
       37,925
   * - global route, before and after its repair (ps)
     - -481.4, then met; no overflow
     - -320.6, then -1.7 at one endpoint; no overflow
   * - detailed route
     - clean, 56.5 min
     - clean, 44.7 min
   * - routed, own extraction (ps, ns)
     - -74.0, -12.5
     - -72.7, -9.3
   * - routed repair, first round
     - 16 nets buffered, 3 leaves split, 20 buffers delay 16 register groups
     - 18 nets buffered, 4 leaves split, 34 buffers delay 33 register groups
   * - routed repair, third round
     - 1 slow net buffered, 48 buffers delay 48 register groups
     - 5 slow nets buffered, 66 buffers delay 66 register groups
   * - register swap to SLVT at the end
     - 9 registers
     - 18 registers
   * - routed repair, end (own timer)
     - setup and hold met, 74 min
     - setup and hold met, 65 min
   * - cells and SLVT share after the routed repair
     - 93,050, 14.2%
     - 92,716, 13.8%

So a whole run is not repeated bit for bit at a fixed thread count: the two runs part at the detailed placement
that follows the clock tree, where one cell more was mirrored, and every later stage differs from there. The
routed repair closed both. The cause inside the placer was not looked for.

The global route ended with every layer under 42% and no overflow::

   M3             1323696        554353           41.88%             0 /  0 /  0
   Total          7186282       1950351           27.14%             0 /  0 /  0

The routed repair logged::

   timing eco_initial slow: setup WNS -72.7 TNS -9342.5, hold WNS 0.0 TNS 0.0
   eco: round first, 115 endpoints under 0 ps, 33 register groups delayed by 34 buffers, 7 endpoints kept on their clock
   eco: round third, 176 endpoints under 10.0 ps, 66 register groups delayed by 66 buffers, 7 endpoints kept on their clock
   eco: 18 registers on paths under 10.0 ps, 18 swapped to SLVT, 0 swapped back for hold
   vt: SLVT 12829 of 92716 cells, 13.8%
   timing eco slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   timing eco fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0

Sign-off
--------

The sign-off ran in 41 minutes at 8 threads. Every check passed::

   PASS  gatesim      20 of 20 items passed, 886 s
   PASS  lvs          7 of 7 items passed, 980 s
   PASS  electrical   25 of 25 items passed, 1247 s
   PASS  slack        84 of 84 items passed, 1256 s
   PASS  power        5 of 5 items passed, 1330 s
   PASS  drc          3 of 3 items passed, 1410 s
   PASS  mutants      2 of 2 items passed, 1541 s
   PASS  ir           2 of 2 items passed, 2007 s
   PASS  clocks       44 of 44 items passed, 2075 s
   PASS  routing      6 of 6 items passed, 2414 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS nhr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release. The record check judged 26 figures against ``runs/signoff.csv``, all within
its tolerance. The figures that matter, against the previous whole run:

.. list-table::
   :header-rows: 1

   * - figure
     - run ``2026-12-25-whole-signoff``
     - this run
   * - setup at SS, worst mode (ps)
     - +10.9
     - +6.2 (``func``, ``capture`` and ``mbist``, at ``u_updater.ctx_old_route[8]_reg``)
   * - setup at SS in ``shift`` (ps)
     - +891.6
     - +891.9
   * - hold at FF (ps)
     - +8.4
     - +9.6
   * - worst slew at SS (ps, limit 320)
     - 319.5
     - 318.9
   * - worst load (fF, limit 23.04)
     - 19.25
     - 20.03
   * - port registers from the mean, ``clk`` at SS in ``capture`` (ps, limit 58.8)
     - 48.9
     - 34.0
   * - clock pin slew at TT (ps, limit 60)
     - 55.1
     - 55.0
   * - power of the all-macro BIST (mW)
     - 87.7
     - 87.8
   * - IR drop at that power, VDD and VSS
     - 2.21%, 2.08%
     - 2.24%, 2.08%
   * - die area (um2, goal at most 55,690)
     - 55,684.5
     - 55,684.5
   * - cell area (um2)
     - 11,425
     - 11,405
   * - placed cells
     - 93,093
     - 92,759
   * - wire length (m)
     - 1.140
     - 1.142
   * - line and branch coverage
     - 98.1%, 96.0%
     - 98.1%, 96.0%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - routing, DRC, LVS
     - pass
     - pass

At 1.25 times the BIST's power the IR drop is 2.80% on VDD against the 3% limit. After the run, the power check
alone measured the other workload, the full-table change, on this run's final database, with the workload variables
of ``signoff/nhr.toml`` pointed at it (on cores 8 to 11)::

   signoff run signoff/nhr.toml --only power -j 4 -D workload=test=workload \
     -D workload_from=workload_start_ns -D workload_to=workload_end_ns --out build/signoff/power-workload

   PASS  power        5 of 5 items passed, 512 s
           note: activity is counted from 63944 to 68822 ns of the run's 116379
   figures: power_mw=83.199

That is 83.2 mW against 83.0 mW on the database of run ``2026-12-25-whole-signoff``, so the BIST stays the higher
workload and the one of the drop analysis. The bench figures are equal to the previous run's: 1.79 cycles an object
on the full-table change, 1.531 on one route with every object, and 5,152 cycles for the BIST of all 13 macros.

The worst endpoints of the finished design at SS in ``func``::

   u_updater.ctx_old_route[8]_reg      +6.2
   u_workq.cluster_position[21]_reg   +10.8
   u_obj1.u_macro                     +11.5

BIST from the TAP on the final netlist
--------------------------------------

The sign-off's gate-level runs of the bench on the final netlist all passed, ``test=bist`` among them. Its run
with seed 1 starts the BIST by an Update-DR of ``BIST_CTRL`` through the TAP, and reads each macro's result back
through ``BIST_STATUS``::

   BIST from the TAP: Update-DR of BIST_CTRL with start set at cycle 652
   BIST from the TAP: 5152 cycles from Update-DR to done
   TAP BIST: TAP BIST_STATUS running 0 done 1 pass 1
   TAP BIST: TAP BIST_STATUS macro 0 fail 0 first failing row 0
   TAP BIST: TAP BIST_STATUS macro 1 fail 0 first failing row 0
   TAP BIST: TAP BIST_STATUS macro 2 fail 0 first failing row 0
   TAP BIST: TAP BIST_STATUS macro 3 fail 0 first failing row 0
   TAP BIST: TAP BIST_STATUS macro 4 fail 0 first failing row 0
   TAP BIST: TAP BIST_STATUS macro 5 fail 0 first failing row 0
   TAP BIST: TAP BIST_STATUS macro 6 fail 0 first failing row 0
   TAP BIST: TAP BIST_STATUS macro 7 fail 0 first failing row 0
   TAP BIST: TAP BIST_STATUS macro 8 fail 0 first failing row 0
   TAP BIST: TAP BIST_STATUS macro 9 fail 0 first failing row 0
   TAP BIST: TAP BIST_STATUS macro 10 fail 0 first failing row 0
   TAP BIST: TAP BIST_STATUS macro 11 fail 0 first failing row 0
   TAP BIST: TAP BIST_STATUS macro 12 fail 0 first failing row 0
   BENCH PASS

Own scripts
-----------

Every own script in the target passed::

   place: utilization 53.7%, SLVT 13.7% of 80780 cells, chains of 564 to 565 flops
   repair: utilization 55.0%, SLVT 12.9% of 87164 cells, chains of 564 to 565 flops
   final: utilization 56.3%, SLVT 13.8% of 92716 cells, chains of 564 to 565 flops
   clock crossing slow: aclk minus clk -4.8 ps
   clock crossing fast: aclk minus clk 1.5 ps
   CLOCK REPORT PASSED
   scan chains: 16 chains of 564 to 565 flops, 4 lockup latches
   chain 0: pass, 564 flops, inversion 0, 574 bits compared, 0 wrong
   chain 15: pass, 565 flops, inversion 1, 573 bits compared, 0 wrong
   SCAN PASS
   800 clk cycles checked after reset, 0 with an unknown control output
   XPROP PASS

The scan shift simulation passed on all 16 chains of the final netlist, and the four-state simulation on both the
synthesized and the final netlist. The clock report gives these insertion delays and skews:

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
     - 412.2
     - 71.0
     - 244.5
     - 51.9
   * - ``aclk``
     - 111
     - 394.9
     - 77.7
     - 243.3
     - 61.6
   * - ``tck``
     - 153
     - 108.6
     - 18.2
     - 63.9
     - 10.4

Hand-off views
--------------

``make views`` wrote the 13 views and the manifest in 15 minutes (03:05 to 03:20), and ``make check-views`` took
three minutes more. The manifest names commit ``eab1394361e44603bcf3410414501b16ebc791a5`` and run
``2026-12-25-release``::

   file                   bytes  sha256
   nhr.gds            190201902  0eecd3c248efc5a762d263e4f18c3cbf44cef7db7cce93abf20447f148636550
   nhr.lef                48088  703bebe22ab2ec5aed2da1307698467b1e00ebec6440c9ee2ff05f8f83e8d043
   nhr.v               37842704  5078b196af1315682558eccdb8476cac64d7867406ef7c88aba97bdb998e33f2
   nhr_ss.spef        212044111  f05dd271d9757825eb5cee0d8370918523a78cab3e743c739e7079c27e22890b
   nhr_ff.spef        212044111  e617d1bbf179b343a1c8c97d31d71b27a33ddf7258e5896259660268ccb031e2
   nhr_ss.lib            212952  c1ac2770ea23f83e098bed51633b6b60a39631eddeb3f308ae7d41da51627ba1
   nhr_ff.lib            212550  49c0a3e2c4d5eaf2fbae7d56c940489440a01b16e95caff7f546923fe0027371
   nhr_chains.txt        448641  eb40419e230705f89ba241f811ba56640e875e033173c8bfb7ab24d2c3fe1096
   nhr_bist.rst            7850  17e8e34ec14edae0c485370c2117341809600df3e8ac173b9252064d9edac33e
   nhr_func.sdc            5514  55845074cc0cda2689eda86fd3c83b8d9cabea76f27cb45b2bd05d8c7bf3c394
   nhr_shift.sdc           5155  1d5f7ad435c38bb75dba77960ca1cc505fb1811bc96c2ed43482c2aa79bfe393
   nhr_capture.sdc         5500  a4377a82261fd7f32d2aecaccb93591dd396e1c07fee36dcb661849a850267d9
   nhr_mbist.sdc           5841  1f4bf2009d53f6099087153ef80204b72eb86cae3f30d9989625e4dbb382746a

``make check-views`` printed (lines cut after the cause)::

   lef nhr.lef: 333.72 by 166.86 um, 273 signal pins on their edges (124 north, 111 west, 38 south),
     VDD 58 and VSS 59 M9 straps, obstructions on M1 to M7 over the core
   liberty nhr_ss.lib: 273 netlist ports with their direction (and supply pins VDD VSS), 419 arcs,
     every data pin timed against a clock; ...
   liberty nhr_ff.lib: 273 netlist ports with their direction (and supply pins VDD VSS), 419 arcs,
     every data pin timed against a clock; ...
   sdc nhr_func.sdc: setup at SS +6.2 ps (sign-off +6.2, +0.0); hold at FF +9.6 ps (sign-off +9.6, +0.0);
     setup at FF +172.3 ps (sign-off +325.3, -153.0), cause: the worst path runs through port evt_valid, ...
   sdc nhr_shift.sdc: setup at SS +891.9 ps (sign-off +891.9, +0.0); hold at FF +9.6 ps (sign-off +9.6, +0.0);
     setup at FF +1040.9 ps (sign-off +1040.9, +0.0); hold at SS -139.4 ps (sign-off +18.5, -157.9), cause: ...
   sdc nhr_capture.sdc: setup at SS +6.2 ps (sign-off +6.2, +0.0); hold at FF +9.6 ps (sign-off +9.6, +0.0); ...
   sdc nhr_mbist.sdc: setup at SS +6.2 ps (sign-off +6.2, +0.0); hold at FF +9.6 ps (sign-off +9.6, +0.0); ...
   check-views: every view passes
   tests/cases/views_unknown_port.sdc: failed as expected (FAIL views_unknown_port.sdc: unmatched object)

At the corners where the sign-off judges them, setup at SS and hold at FF, the delivered SDC files give the
sign-off's slack to 0.0 ps in all four modes. At the other corner the figures differ by about the difference in
insertion delay, because each ``-max`` input delay holds the SS clock arrival and each ``-min`` delay the FF one,
as the files' headers say.

Each Liberty view was written in a session with only its own corner loaded. The largest entry of the clock-to-output
tables (delays and transitions) is 1,002 ps in ``nhr_ss.lib`` and 549 ps in ``nhr_ff.lib``, so the fast view
carries the fast delays. This figure was read from the files after the run, by a short script that was not kept.

Unchecked
---------

The sign-off's notes name what it left out or estimated. The DRC deck ran on 116 of the die's 578 windows, and
72,258 markers in 17 rules that stock blocks also break were not judged. The kit has no LVS deck, so metal and vias
were traced to the cells' pins and no device was extracted. Paths through the macros are timed with their typical
views only, and macro power comes from the specified figures, so timing at the macros, power and IR drop are
estimates. Equivalence with the RTL rests on random cycles for 28 of 30,058 compare points and was taken with
``scan_en`` at 0. Four mutants of the general draw and two of the control draw survive, the same six as in run
``2026-12-25-whole-signoff``, as the Verification chapter lists. The delivered SDC files are exact only for setup at
SS and hold at FF. Apart from the layout picture, drawn by KLayout, the views were read only by OpenROAD, OpenSTA,
Yosys and the view check's own parsers. The cause of the placer's one-cell difference after the tree was not looked
for.
