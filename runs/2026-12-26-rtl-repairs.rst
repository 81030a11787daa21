RTL repairs: whole run from the RTL to sign-off
===============================================

This run builds the layout of the RTL that repairs three faults of release 1.0: object numbers compared with a
10-bit bound, which wrapped to 0 at 1,024 objects; window commands queued ahead of events that were already
accepted; and a TAP status capture that could show ``done`` with ``pass`` clear. It ran in a fresh clone of commit
``9958cbc`` with an empty build folder, on cores 0 to 7::

   make signoff THREADS=8

The run stopped in the routed repair, whose first round ended in a detailed route error (below). The repair was
mended in commit ``e508d7e``, which changes ``flow/eco.tcl`` alone, and that commit was applied to the run's clone,
so ``make finish THREADS=8`` reran the routed repair and the finish stage from the saved route database, with every
earlier stage's key unchanged. The sign-off then ran from a clone of commit ``e508d7e`` on the same build
folder::

   signoff run signoff/nhr.toml -j 8 --record --out build/signoff/full

Between ``9958cbc`` with ``e508d7e`` and ``e508d7e`` the RTL, constraints, flow and scripts are equal; the later
commits change the bench, the documents, ``signoff/pending`` and the bench list of ``design.json``. The own scripts,
``make views`` and ``make check-views`` were not run on this layout, because its routing is not clean.

The routed repair met setup and hold by its own timer, but its detailed routes reported 261 violations that no
round cleared. The sign-off of that layout ended in SIGNOFF FAIL: every check passed in all four modes at the SS, TT
and FF corners, routing, DRC and LVS among them, except slew on 13 pins (worst 359.5 ps against 320), beside the goal
on the recursive full-table change, which was already open. After the sign-off, the new stage ``make eco_clean``
routed the nets of those violations again on this run's database and left none, and ``make finish`` started from it.
That layout has not been signed off.

.. image:: 2026-12-26-rtl-repairs.png

The picture is drawn from this run's GDS by ``scripts/layout_picture.py``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run ``2026-12-25-release``
     - this run
   * - synthesis (cells)
     - 78,909
     - 79,404; the TAP's copy of the BIST results adds 118 flip-flops on ``tck``
   * - repair at placement (ps)
     - -6.3
     - met
   * - scan stitching
     - 16 chains of 564 to 565, 4 lockup latches
     - 16 chains of 564 to 565, 4 lockup latches
   * - tree stage, before and after its repair (ps)
     - -18.5 after
     - -37.1, then met
   * - global route, before and after its repair (ps)
     - -320.6, then -1.7 at one endpoint; no overflow
     - -279.4, then met; no overflow
   * - detailed route
     - clean, 44.7 min
     - clean, 61.5 min
   * - routed, own extraction (ps, ns)
     - -72.7, -9.3
     - -108.5, -47.2
   * - routed repair, first round
     - 18 nets buffered, 4 leaves split, 34 buffers delay 33 register groups
     - 25 nets buffered, 1 leaf split, 392 buffers delay 302 register groups (904 endpoints under 0 ps)
   * - routed repair, second round
     - not given
     - 4 nets buffered; 82 nets routed again, 261 violations left
   * - routed repair, third round
     - 5 slow nets buffered, 66 buffers delay 66 register groups
     - 49 slow nets buffered, 79 buffers delay 79 register groups; 303 nets routed again, 261 violations left
   * - register swap to SLVT at the end
     - 18 registers
     - 3 registers
   * - routed repair, end (own timer)
     - setup and hold met, 65 min, clean
     - setup and hold met, 83 min for the rerun, 261 router violations
   * - cells and SLVT share after the routed repair
     - 92,716, 13.8%
     - 93,463, 14.0%

The global route ended with every layer under 42% and no overflow::

   M3             1323696        546473           41.28%             0 /  0 /  0
   Total          7186164       1900486           26.45%             0 /  0 /  0

The detailed route took 61.5 minutes against 44.7 in the release run. After its second round 6,926 violations were
left (977 in a run of the frozen RTL), and they cleared from the fourth round on. The routed design read -108.5 ps
on the route's own extraction, with 904 endpoints under 0 ps after the first threshold voltage swap, against 115 in
the release run. The worst path ran from ``u_mbist.state[3]`` to the write data of trie level 1 at the east end of
the macro row, through about 600 ps of wire buffers, and the work queue's cluster registers followed at -95 ps.

Routed repair: a pin without access point
-----------------------------------------

The first round of the routed repair stopped in its detailed route::

   [INFO DRT-0199]   Number of violations = 3834.
   [INFO DRT-0199]   Number of violations = 261.
   [ERROR DRT-1231] Pin u_updater.queue_payload\[1074\]_reg/SI does not have access point
   Error: eco.tcl, 524 DRT-1231

The pin is the scan input of a register that the round did not touch, beside the cells that the round placed. The
routed repair now catches the error, reads the pin from the router's message, destroys the wires of its net and
routes again, at most eight times. The rerun logged::

   eco: u_updater.queue_payload\[1074\]_reg/SI has no access point, wires of net9399 destroyed, route again
   [INFO DRT-0199]   Number of violations = 4095.
   [INFO DRT-0199]   Number of violations = 522.
   [INFO DRT-0199]   Number of violations = 268.
   [INFO DRT-0199]   Number of violations = 261.       (and 261 in each later iteration)
   eco: round second, 4 nets over a slew limit, 4 buffered at the driver
   eco: round third, 375 endpoints under 10.0 ps, 79 register groups delayed by 79 buffers, 26 endpoints kept on their clock
   eco: 3 registers on paths under 10.0 ps, 3 swapped to SLVT, 0 swapped back for hold
   vt: SLVT 13065 of 93463 cells, 14.0%
   timing eco slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   timing eco fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0

The route went on, but 261 violations stayed from the first round's second iteration to the end of each round, in
the first attempt as in the rerun. The third round's report holds 147 shorts, 67 end-of-line keep-outs, 24 metal
spacings, 13 cut spacings, 8 end-of-line spacings and 2 cut shorts, 141 of them on M2, spread over the die. Most
pair a net of the round (a useful skew net ``clk_skew_net_first_*`` or a new buffer's net) with a net that the round
did not touch. The untouched nets keep their global route guides (95,161 of the route database's 95,165 nets have
them), so missing guides are not the cause. The release run's first round placed 34 skew buffers and routed clean,
this one placed 392. The cause was not found in this session.

Sign-off
--------

The sign-off ran in 51 minutes at 8 threads::

   PASS  bench        17 of 17 items passed, 234 s
   PASS  equiv        6 of 6 items passed, 488 s
   PASS  lvs          7 of 7 items passed, 610 s
   PASS  gatesim      24 of 24 items passed, 1144 s
   PASS  crossings    13 of 13 items passed, 1358 s
   FAIL  electrical   13 of 25 items passed, 1811 s
           fail slew/func/SS: 13 pins over; worst wire1303/A 0.3595 ns (at most 0.32), scan_enable_buffer_2_34/A 0.3594 ns (at most 0.32)
   PASS  slack        84 of 84 items passed, 1822 s
   PASS  drc          3 of 3 items passed, 1910 s
   PASS  mutants      2 of 2 items passed, 2079 s
   PASS  ir           2 of 2 items passed, 2585 s
   PASS  clocks       44 of 44 items passed, 2904 s
   PASS  routing      6 of 6 items passed, 3030 s
   SIGNOFF FAIL nhr (not signed off): 26 passed; failed: electrical; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The slew misses appear in every mode, 13 pins at SS and 11 at TT and FF. The sign-off's routing check counted no
router violation in the database and the DRC deck none in its sampled windows, where the router had reported 261.
The crossings check passed with the TAP's copy registers as qualified crossings behind the synchronized ``done``.
The figures against the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - run ``2026-12-25-release``
     - this run
   * - setup at SS, worst mode (ps)
     - +6.2
     - +7.9 (``func``, ``capture`` and ``mbist``)
   * - setup at SS in ``shift`` (ps)
     - +891.9
     - +961.6
   * - hold at FF (ps)
     - +9.6
     - +6.8
   * - worst slew at SS (ps, limit 320)
     - 318.9
     - 359.5, 13 pins over
   * - port registers from the mean (ps, limit 58.8)
     - 34.0
     - 56.1
   * - clock pin slew at TT (ps, limit 60)
     - 55.0
     - 52.3
   * - power of the all-macro BIST (mW)
     - 87.8
     - 89.8
   * - IR drop at that power, worst rail
     - 2.24%
     - 2.39% (2.98% at 1.25 times, against 3%)
   * - placed cells
     - 92,759
     - 93,506
   * - cell area (um2)
     - 11,405
     - 11,511
   * - utilization
     - 56.3% (``make check-layout``)
     - 56.5% (sign-off)
   * - line and branch coverage
     - 98.1%, 96.0%
     - 98.1%, 96.1%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20, the same six survivors
   * - recursive full-table change (cycles an object, goal 2.0)
     - not measured
     - 2.066

The IR drop at 1.25 times the BIST's power is 2.98%, 0.02 points under the limit, against 2.80% in the release run.

Cleanup of the router violations
--------------------------------

A trial on this run's routed repair destroyed the wires of the 273 nets named in the third round's violation report
(271 of them signal nets) and ran the detailed route again. It reached no violation in 7 iterations and 24 minutes::

   [INFO DRT-0199]   Number of violations = 2640.
   [INFO DRT-0199]   Number of violations = 166.
   [INFO DRT-0199]   Number of violations = 88.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.

The same steps became the stage ``eco_clean`` (``flow/eco_clean.tcl``), which fails on any violation left, and the
finish now starts from it. ``make eco_clean`` on this run's database, in the run's clone with only the stage added,
printed::

   eco_clean: 273 nets in the violations, wires of 271 destroyed
   [INFO DRT-0199]   Number of violations = 0.
   eco_clean: 0 violations left

``make finish`` then started from that stage and printed, by the flow's own timer on the finished layout::

   timing final slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   timing final fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   vt: SLVT 13065 of 93463 cells, 14.0%
   stream: /var/cache/nhr-run1/nhr/final.gds, 0 faults

The sign-off of this layout did not run in this session.

BIST from the TAP on the final netlist
--------------------------------------

The sign-off's gate-level runs of the bench on the final netlist all passed. Its run of ``test=bist`` with seed 1
starts the BIST by an Update-DR of ``BIST_CTRL`` and reads each macro's result through ``BIST_STATUS``, now from the
TAP's copy::

   BIST from the TAP: Update-DR of BIST_CTRL with start set at cycle 652
   BIST from the TAP: 5152 cycles from Update-DR to done
   TAP BIST: TAP BIST_STATUS running 0 done 1 pass 1
   TAP BIST: TAP BIST_STATUS macro 0 fail 0 first failing row 0
   ...
   TAP BIST: TAP BIST_STATUS macro 12 fail 0 first failing row 0
   BENCH PASS

Own scripts
-----------

Not run on this layout. ``make check-floorplan``, ``check-layout``, ``clock-report``, ``scan-def``, ``scan-sim`` and
``xprop-sim`` wait for a signed-off layout of stage ``eco_clean``.

Hand-off views
--------------

Not built for this layout. The views of release 1.0 stand in run record ``2026-12-25-release``.

Unchecked
---------

The layout of stage ``eco_clean`` was not signed off, and its slew and timing are not known from sign-off. Whether
the 13 slew misses come from the 261 router violations was not looked at. The own scripts, the views and their
check did not run on either layout. The cause of the router violations that the routed repair could not clear was
not found; the cleanup treats them where they are. The sign-off's notes name what it left out or estimated: the DRC
deck ran on 116 of 578 windows and 73,241 markers in 16 rules that stock blocks break were not judged, the kit has no
LVS deck, paths through the macros are timed with typical views only, macro power is the specified figure, and 28 of
30,400 equivalence compare points rest on random cycles. The power of the full-table change on this layout was not
measured.
