First full pass
===============

This run took the repaired placement of ``2026-12-23-repair-768`` (RTL of commit ``623e1de``, 768 objects) through
the clock trees, global route with setup and hold repair, detailed route, fill, GDS and the hand-off views, and
then ran the whole sign-off, ``signoff run signoff/nhr.toml --record``, in all four modes at SS, TT and FF. The
flow ran stage by stage with make at 8 threads pinned to cores 0 to 7, from the build folder of the repair run, so
synthesis, floorplan and placement were not redone from a clean checkout. The sign-off configuration was that of
commit ``2534a59``. The bench file was being extended for the BIST power window while the run read it, so the bench
and gate-level items ran on that working copy, which prints two more figures and is otherwise the bench of
``a98b0e6``. The sign-off run took 36 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time (min)
     - setup WNS at SS (ps)
     - setup TNS at SS (ns)
     - hold WNS at FF (ps)
     - cells
   * - repair at placement
     - 12
     - -24.9
     - -1.1
     - 0.0
     - 83,363
   * - clock trees, before repair
     - 14
     - -123.4
     - -118.8
     - -43.1
     - 84,319
   * - clock trees, repaired
     -
     - -40.5
     - -15.4
     - 0.0
     - 86,393
   * - global route, before repair
     - 37
     - -470.0
     - -701.9
     - -48.5
     - 86,393
   * - global route, repaired
     -
     - -231.2
     - -194.0
     - 0.0
     - 87,682
   * - detailed route
     - 74
     - not timed
     - not timed
     - not timed
     - 87,682
   * - finish, extracted
     - 10
     - -301.4
     - -508.5
     - -3.3
     - 87,682

The global router needed 13 extra rounds and ended with no overflow. The detailed router started at 39,905
violations and reached none in its 22nd round::

   Total          7187314       1909927           26.57%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1277613 um
   [INFO DRT-0199]   Number of violations = 39905.
   [INFO DRT-0199]   Number of violations = 11829.
   [INFO DRT-0199]   Number of violations = 1509.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   stream: .../nhr/final.gds, 0 faults

Setup lost 430 ps between the clock tree stage and global route. The worst path there ran from the head slot's
object word through the execute decision into the updater's slot shift, whose enable reaches about 800
flip-flops through a tree of BUFx4f and BUFx2 cells (about 600 ps on routed parasitics). The launching register
was also clocked about 100 ps after the capturing one, because a leaf buffer sat at the end of a 45 fF trunk
net. Setup repair at global route, new in this run, recovered 239 ps of it. These paths led to the RTL change of
``2026-12-23-slot-ring``.

Sign-off
--------

::

   FAIL  gatesim      9 of 18 items passed, 798 s
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR [cycle 1] scan_out is not zero
   FAIL  structure    6 of 7 items passed, 44 s
           fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   ERROR power        0 of 1 items passed, 1275 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL, after: ERROR [cycle 1] scan_out is not zero
   FAIL  crossings    8 of 13 items passed, 1308 s
           fail unlisted/func: 120 crossings with no [[crossing]] entry: bist_done_reg (clk) to u_tap.u_status_sync.capture[1]_reg (tck), ...
   FAIL  electrical   13 of 25 items passed, 1493 s
           fail slew/func/SS: 1168 pins over; worst _119091_/B 0.6012 ns (at most 0.32), _081652_/B 0.5067 ns (at most 0.32)
   FAIL  slack        70 of 84 items passed, 1498 s
           fail setup/func/SS: -0.30141 ns (at least 0), u_updater.head[1]_reg/QN to u_updater.slot_route_word[293]_reg/D; 5140 of 20345 endpoints miss, by 508.5 ns in all
           fail hold/func/FF: -0.003251 ns (at least 0), u_axi.counter[216]_reg/QN to u_axi.counter[214]_reg/SI; 5 of 20338 endpoints miss, by 0.009887 ns in all
           fail hold/shift/SS: -0.057066 ns (at least 0), aresetn to u_axi_reset.stage[0]_reg/D; 2 of 20340 endpoints miss, by 0.07353 ns in all
   PASS  drc          3 of 3 items passed, 1574 s
           note: 56629 markers lie in 16 rules that stock blocks break too, and are not judged
   FAIL  clocks       31 of 44 items passed, 2092 s
           fail port_skew/capture/SS/clk: 0.10298 ns (at most 0.0588), bist_first_addr[82]_reg/CLK at 0.4537, mean 0.3507; 377 of 1728 port registers over
           fail slew/func/TT: 99.057 ps (at most 60), u_axi_reset.stage[0]_reg/CLK; 43 of 9025 pins over
   PASS  routing      6 of 6 items passed, 2184 s
   SIGNOFF FAIL nhr (not signed off): 20 passed; failed: gatesim, structure, crossings, power, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Twenty checks passed: lock, design, bench, coverage (98.1% of lines, 95.9% of branches), mutants, size, equiv,
rtl, placement, macros, grid, routing, drc, lvs, corners, parasitics, constrained, exceptions, sdc and goals. The
gate-level runs passed on the synthesized netlist from every start.

.. list-table::
   :header-rows: 1

   * - failed check
     - cause
     - fix
   * - gatesim, power, ir
     - The bench held ``scan_out`` to zero, as the RTL ties it, but the final netlist drives it from the last
       flip-flop of each chain. The power workload is the bench's workload run on the final netlist, so power
       and IR drop have no figure.
     - The specification now leaves ``scan_out`` unspecified outside ``shift``, and the bench's check goes.
   * - structure
     - ``axi_araddr[1:0]`` and ``axi_awaddr[1:0]`` are unread, because every register is one word.
     - Listed under ``[[allow]]`` with that reason, and stated in the specification.
   * - crossings
     - The BIST result registers take the names of the nets that leave ``u_mbist`` (``bist_done_reg``,
       ``bist_fail[*]_reg``), so the entries written for ``u_mbist.*`` matched nothing.
     - The entries name the registers.
   * - slack, setup
     - -301.4 ps at SS, 5,140 endpoints, led by the updater's slot shift (see above).
     - RTL change in ``2026-12-23-slot-ring``, then routed repair.
   * - slack, hold
     - -3.3 ps at FF on five scan paths in ``func``, and -57.1 ps in ``shift`` and ``capture`` from ``aresetn``
       into the first stage of its synchronizer, which the tester drives in scan test. The flow repairs hold
       on the functional constraints only, where that input has no hold check.
     - Open: hold repair must also see the scan-mode constraints.
   * - clocks
     - Port registers on the ``clk`` tree spread by 103 ps in ``capture`` against 58.8 ps, and 43 clock pins on
       the reset synchronizers and nearby registers reach 99 ps of slew at TT against 60 ps.
     - Open.
   * - electrical
     - 1,168 pins over the 320 ps slew limit at SS after routing, worst 601 ps. Design repair ran last at global
       route.
     - Open: a design repair round on the routed database.

Project checks
--------------

The project's own scripts ran on the final database and netlist, with ``make check-floorplan check-layout
clock-report scan-def scan-sim xprop-sim``::

   final: utilization 55.1%, SLVT 15.5% of 87682 cells, chains of 553 to 554 flops
   FLOORPLAN CHECK PASSED
   scan chains: 16 chains of 553 to 554 flops, 3 lockup latches
   SCAN PASS
   XPROP PASS
   clock crossing slow: aclk minus clk -8.6 ps
   CLOCK REPORT PASSED

.. list-table::
   :header-rows: 1

   * - clock group
     - corner
     - registers
     - mean insertion delay (ps)
     - skew (ps)
   * - ``clk``
     - SS
     - 8,762
     - 350.7
     - 142.9
   * - ``aclk``
     - SS
     - 110
     - 374.2
     - 52.8
   * - ``tck``
     - SS
     - 153
     - 103.6
     - 22.4
   * - ``clk``
     - FF
     - 8,762
     - 213.0
     - 116.5

The ``clk`` skew of 142.9 ps on extracted parasitics is more than twice the 60.7 ps that the tree stage estimated
at 1,024 objects. The layout picture ``2026-12-23-full-pass.png`` is drawn from the GDS.

Power and IR drop, after the run
--------------------------------

Once the bench no longer held ``scan_out`` to zero, ``signoff run --only power,ir`` ran on the same final
database for each workload, with the typical corner's power and the kit's resistances. The workload was switched
in the configuration for each run. With one feed point at each bump's centre, every VSS node read 170 to 234 mV
(33.5%). Each VSS bump's feed sat 1.8 um above its M8 crossing, the current file shows no mesh segment between the
feed and the strap below it, and 14.9 mA ran 48 um up the M9 strap to the next crossing. A bump feeds its strap
over the length of its pad, so each bump now has four feed points over 16 um of its strap, which reach the M8
crossing of both nets alike.

.. list-table::
   :header-rows: 1

   * - workload
     - power (mW)
     - feed points
     - VDD drop
     - VSS drop
   * - full-table change
     - 82.1
     - one a bump
     - 5.22%
     - 33.5%
   * - all-macro BIST
     - 86.8
     - one a bump
     - 7.09%
     - 37.2%
   * - full-table change
     - 82.1
     - four a bump
     - 4.63%
     - 5.25%
   * - all-macro BIST
     - 86.8
     - four a bump
     - 6.44%
     - 6.13%

The BIST run is the higher workload (86.8 mW over 6,028 ns, of which 57.4 mW is macro power), so it is now the
sign-off workload. Its worst drop, 45.1 mV on VDD beside the trie macros in the south band, is 6.44% against the
2.4% limit. The project's figure, the drop at 1.25 times that workload, is 8.06% against 3%. The macro power
comes from the specification's figures per macro and the typical Liberty views, so both drops are estimates.

Unchecked
---------

After the bench dropped its ``scan_out`` check, ``signoff run --only gatesim`` passed all 18 items on the
synthesized and the final netlist of this run, the TAP-started BIST run on every macro among them, from three
random starts and from all ones. The DRC deck ran on
116 of the die's 578 windows. The macros are black boxes with typical-only timing views, so every path through
them is an estimate. The hand-off Liberty views were written but not read back by any check.
