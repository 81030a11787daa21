TAP crossings: whole run of the mended RTL, to a sign-off that fails on IR drop and port skew
============================================================================================

This run builds the layout of the RTL that mends two faults in the crossings between the TAP and the core (Design
review, IM-23 and IM-24): a run that started and ended while ``tck`` was stopped left the TAP showing the run before,
and an Update-DR of ``BIST_CTRL`` with start and abort set could start a run. It ran in a fresh clone of commit
``6568fbc`` with an empty build folder, on cores 0 to 11::

   make finish THREADS=12

``build`` was linked to ``/var/cache/nhr-run2``. The later commits up to the one that adds this record change the
TAP bench, the documents and the crossing entries of ``signoff/nhr.toml``, and nothing that the flow reads. The
Makefile's default thread count became 12 in commit ``6568fbc``, so ``make finish`` rebuilds this layout as it stands.

The routed repair ended with setup missed on the window read data registers of the updater, at -20.6 ps by the
flow's timer. The cleanup stage first failed with 3,798 router violations; in a later session its cause was found
and mended, the stage gained mends of slow wires on the failing paths, and a new stage repairs the hold misses that
the cleanup made. The layout then met setup and hold in every mode at sign-off, but failed it on IR drop (2.4953%
against 2.4%) and on port skew in capture mode (63.1 ps against 58.8 ps), with the recursive goal open as before.
The layout of the RTL before the mend (run ``2026-12-26-slew-clean``) is still the last one that passed every check.

RTL and tests
-------------

The TAP's copy of the BIST results followed the core only while its synchronized ``done`` was clear. With ``tck``
stopped through a run, the synchronizer never saw ``done`` fall, so the copy kept the earlier run. ``done`` and the
results now cross as one report word. Two ``clk`` cycles after each change of ``done`` the core writes the word and
flips a report toggle, and it writes the next word only after the TAP has loaded this one and returned the toggle.
A core reset and a TAP reset send the word again. The TAP's start and abort requests were two toggles on separate
flip-flops. A request is now one toggle with the two bits held beside it, read by the core in one cycle.

The tests that failed before the mend, run on the RTL of commit ``c2c8ff5`` with the new benches:

* bench run ``bist`` (``signoff run --only bench``), the TAP read after a run over AXI4-Lite with ``tck`` stopped::

     ERROR [cycle 124751] stopped tck, AXI run read through the TAP: TAP shows macro 2 fail 1 row 17, expected a pass
     ERROR [cycle 124751] stopped tck, AXI run read through the TAP: TAP shows macro 9 fail 0 row 0, expected a fault at row 5
     ERROR [cycle 150006] stopped tck, TAP run read through the TAP: TAP BIST status 110, expected done and not all pass

  The last line is the failing run that the TAP read as a pass.

* ``make tap-sim`` at commit ``6568fbc``, with the ports of the old TAP and BIST controller wired in (the start toggle
  on the toggle's delay and the abort toggle on the bits' delay), 49 errors, among them::

     ERROR [1289876.2 ns] start and abort, toggle first, phase 0: a run started
     ERROR [1316076.3 ns] start and abort, bits first, phase 0: a run started
     ERROR [1316076.3 ns] start and abort, bits first, phase 0: the tracker is held or disabled

After the mend the bench passed 17 of 17 runs, ``make tap-sim`` printed ``TAP PASS`` with 140 captures (82 with
``done``) and 229 report words loaded, and ``signoff run --only lock,design,bench,mutants,coverage`` passed with 26
of 30 and 16 of 20 mutants caught. Four survivors are in the new report logic. Each was applied by hand to the RTL,
and ``make tap-sim``, whose checks of the report crossing were added for them in commit ``c86e196``, failed on each
(Verification, Not covered). The four-state reset simulation passed on this run's synthesized netlist, and
``.ci/run`` passed on a clean clone of commit ``c86e196`` in 2,281 s on three cores. A crossings check
(``signoff run --only crossings``) on this run's clock-tree database, named as the final one, passed 16 of 16 items
with every report and request flip-flop matched to its entry.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run ``2026-12-26-rtl-repairs``
     - this run
   * - synthesis (cells)
     - 79,404
     - 79,435; 9,155 scan flip-flops against 9,035, most of them the report word on ``clk``
   * - scan stitching
     - 16 chains of 564 to 565, 4 lockup latches
     - 16 chains of 572 to 573, 4 lockup latches
   * - repair at placement (ps)
     - met
     - -2.9 at one endpoint
   * - tree stage, before and after its repair (ps)
     - -37.1, then met
     - -65.3, then met
   * - global route, before and after its repair (ps)
     - -279.4, then met; no overflow
     - -384.8, then -40.0 (TNS -14.6 ns); no overflow
   * - detailed route
     - clean, 61.5 min at 8 threads
     - clean, 53.5 min at 12 threads
   * - routed, own extraction (ps, ns)
     - -108.5, -47.2
     - -115.6, -125.9
   * - routed repair, first round
     - 392 buffers delay 302 register groups, 261 router violations left
     - 35 nets buffered, 2 leaves split, 534 buffers delay 397 register groups (1,493 endpoints under 0 ps); routed to 0 violations
   * - routed repair, second round
     - 4 nets buffered; 261 violations left
     - 4 nets buffered; routed to 0 violations
   * - routed repair, third round
     - 49 slow nets buffered, 79 buffers delay 79 register groups
     - 12 slow nets buffered, 68 buffers delay 68 register groups; routed to 0 violations
   * - register swap to SLVT at the end
     - 3 registers
     - 120 registers, 11 swapped back for hold
   * - routed repair, end (own timer)
     - setup and hold met, 261 router violations
     - setup -20.6 ps (TNS -231.7 ps), hold met, no router violation
   * - cells and SLVT share after the routed repair
     - 93,463, 14.0%
     - 94,346, 15.8%

The global route left setup at -40.0 ps, where the earlier runs met it, with the work queue's ``held_position``
registers and the swap queue's entries first. The routed repair met every endpoint but the updater's window read
data::

   u_updater.win_rdata[101]_reg/D                                             -20.6
   u_updater.win_rdata[96]_reg/D                                              -16.2
   u_updater.win_rdata[100]_reg/D                                             -15.5
   ...                                                                        (10 listed, TNS -231.7 ps)

The worst path starts at ``u_updater.slot_head[0]_reg`` and runs through the window's row select. Near its end the
third round's driver buffer ``eco_drive_third_813319`` (BUFx6f) drives ten loads over 32.1 fF, and the step from its
output through the BUFx2 ``_128478_``, one of those loads, takes 131.4 ps, most of it on the wire between them
(``_128478_`` itself drives 8.9 fF with a 47 ps output slew). An AO21x1 follows into the register. The third round delayed no clock of these registers.
The first round of this run placed more useful skew buffers than that of run ``2026-12-26-rtl-repairs`` (534 against
392), but unlike it routed clean in every round.

Cleanup stage
-------------

The first attempt of stage ``eco_clean`` put 232 slew buffers in its first round and stopped in the detailed route::

   eco_clean: round 1, 232 slew buffers
   eco_clean: round 1, wires of 0 nets destroyed
   [ERROR DRT-1231] Pin u_updater.slot_route_word\[288\]_reg/SE does not have access point
   Error: eco_clean.tcl, 255 DRT-1231

It is the error that stopped the routed repair of run ``2026-12-26-rtl-repairs``, on a scan enable pin of a net
(``scan_enable_0_23``) that the round did not change. The routed repair's guard, which destroys the wires of the
pin's net and routes again, moved into ``flow/eco_route.tcl`` in commit ``5928d2a``, and the cleanup stage now routes
through it. The stage was started again in the run's clone at that commit, with the routed repair's database kept::

   make finish THREADS=12 -o /var/cache/nhr-run2/nhr/eco.odb

Commit ``5928d2a`` left the new file out of the cleanup stage's sources, so that attempt stopped after its
placement with ``invalid command name "route_eco_with_antenna_repair"``. Commit ``a333d9d`` adds it, and the stage
was started a third time in the same way. The move changes nothing that the routed repair does, so its database
stands. The routed repair left no router
violation, so no net of a violation was destroyed. That no changed net had wires to destroy either was not looked
into; the incremental global route that precedes the step may remove them.

Third attempt
-------------

In the third attempt the guard met the same pin and the route went on::

   eco_clean: round 1, 128 nets over 272.0 ps of slew
   eco_clean: round 1, 232 slew buffers
   [ERROR DRT-1231] Pin u_updater.slot_route_word\[288\]_reg/SE does not have access point
   eco_clean: u_updater.slot_route_word\[288\]_reg/SE has no access point, wires of scan_enable_0_23 destroyed, route again
   [INFO DRT-0199]   Number of violations = 8816.

The route then stopped improving: 4,310 violations after its second iteration, 3,798 from its sixth to its 30th
and last. The stage failed on them as it should::

   eco_clean: round 1, 3798 violations left
   Error: eco_clean.tcl, 256 eco_clean: 3798 router violations left

The report holds 1,889 shorts, 1,128 end-of-line keep-outs, 270 metal spacings, 244 cut spacings, 201 end-of-line
spacings and 66 cut shorts. 690 lie in the 20 um square from (120, 40) to (140, 60) um, which holds
``u_updater.slot_route_word[288]_reg`` at (122.5, 53.2) um. (A later count of the same report in 10 um squares
found the rest spread over 223 squares, so the first reading that most of the rest lay beside that square was
wrong.) The session ended before the cause was looked into; the next section gives it.

Cause of the stuck route
------------------------

The stuck count, 3,798, is the count at which the first attempt's route stopped with DRT-1231 in its first
iteration, 80% through. In run ``2026-12-26-rtl-repairs`` the rerun likewise kept 261 violations, the count at its
stop, to the end of every later round. So after DRT-1231 the router keeps the stopped route's violations within
the session. The same report also showed that most violations pair a net of the round with a neighbour and are
spread over the die, not held in one place. A trial on the routed repair's database showed why the stage had
destroyed no wires: the incremental global route's end removes the wires of every net that the edits touched
(``_023043_`` had wires after ``insert_buffer`` and legalization, and none after ``global_route -end_incremental``),
so the count holds only nets that it left.

The stage now stops on DRT-1231 after writing the pin and its round to ``eco_clean_no_access.txt``, and the
Makefile runs it again in a new session, which destroys the wires of the pin's net before that round's first route
(commit ``7eed370``; the routed repair does the same).

Slow wires on the failing paths
-------------------------------

A timing trial on the routed repair's database read every failing endpoint's path. All 20 start at
``u_updater.slot_head[0]``. 19 run through the BUFx6f ``eco_drive_third_813319``, which the routed repair's third
round had put beside a BUFx2 at (140.6, 68.3) um. It drives ten BUFx2 that spread from x = 141 to 88 um, and the far
ones read 212 ps of slew through 68 ps of wire. The last, ``swp_data[28]`` at -10.1 ps, runs through an AO221x2
that drives 83 um of wire to a wire buffer at 135 ps of slew. An OA222x2 on all of them drives 23 fF to three loads
31 um away (164 ps). A first idea, moving a NOR2 and an AND3 of the path that sit 31 and 42 um off it, was
dropped: one of their side inputs was itself on a failing path (-3.1 ps) and would have lost 43 um.

Commit ``7eed370`` adds to each round of the cleanup the mends of the slow wires on paths within 5 ps of failing
(Floorplan, Cleanup after the routed repair). A first form moved any lone buffer to the centre of its loads. In its
first round it mended seven nets, and the round's extraction read the worst endpoint at +1.8 ps with five under
5 ps; its second round then moved the BUFx6f that the first had put beside the OA222x2 39 um to its three bunched
loads, which would have left the OA222x2 to drive the wire again. That attempt was stopped, and the rule now moves
a buffer only when its loads spread wider than the move.

Cleanup stage, fourth attempt
-----------------------------

In the run's clone at commit ``7eed370``::

   make eco_clean THREADS=12 -o /var/cache/nhr-run2/nhr/eco.odb

Its first session stopped on the same pin and wrote it down; the second destroyed that net's wires before the
route::

   eco_clean: round 1, 128 nets over 272.0 ps of slew
   eco_clean: _018497_ at 164.0 ps on u_updater.win_rdata[101]_reg/D (-20.6 ps): a strong buffer beside _077941_
   eco_clean: _018499_ at 135.1 ps on u_updater.win_rdata[101]_reg/D (-20.6 ps): a strong buffer beside _077943_
   eco_clean: _061448_ at 134.1 ps on u_updater.win_rdata[101]_reg/D (-20.6 ps): a strong buffer beside _128362_
   eco_clean: _061543_ at 212.0 ps on u_updater.win_rdata[101]_reg/D (-20.6 ps): eco_drive_third_813319 moves 41.1 um to the centre of 10 loads
   eco_clean: _065469_ at 134.9 ps on swp_data[28]_reg/D (-10.1 ps): a strong buffer beside _133555_
   eco_clean: _020215_ at 125.9 ps on u_updater.win_rdata[66]_reg/D (4.4 ps): a strong buffer beside _079767_
   eco_clean: _020322_ at 132.2 ps on u_updater.win_rdata[66]_reg/D (4.4 ps): a strong buffer beside _079874_
   eco_clean: 7 slow wires on 27 paths under 5.0 ps
   eco_clean: round 1, 232 slew buffers
   eco_clean: round 1, u_updater.slot_route_word\[288\]_reg/SE has no access point; written to eco_clean_no_access.txt, the stage runs again in a new session
   ...
   eco_clean: round 1, wires of scan_enable_0_23 destroyed before the route, since u_updater.slot_route_word\[288\]_reg/SE had no access point in an earlier session
   (violations by iteration: 5266, 423, 251, 43, 30, 20, 20, 0)
   eco_clean: round 1, 0 violations left
   eco_clean: round 2, 1 nets over 288.0 ps of slew
   eco_clean: 0 slow wires on 5 paths under 5.0 ps
   (violations by iteration: 24, 1, 0)
   eco_clean: round 2, 0 violations left
   eco_clean: round 3, 0 nets over 288.0 ps of slew
   timing eco_clean slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   timing eco_clean fast: setup WNS 0.0 TNS 0.0, hold WNS -6.4 TNS -9.8
   vt: SLVT 14883 of 94585 cells, 15.7%

The whole stage took 47 minutes, the first round's route 16.7 of them. The worst setup endpoint is
``u_updater.win_rdata[101]`` at +1.8 ps by the flow's timer, then four more of the window read data under 5 ps. The
slew buffers made hold miss at FF: 6.4 ps from ``trie_wdata[35]`` to the scan input of ``trie_wdata[41]``, 2.8 ps to
trie level 4's write data and 0.6 ps to the scan input of ``u_updater.win_rdata[64]``, each through a BUFx6f of
the round. The cleanup repairs no hold, so commit ``cbff37b`` adds the stage ``eco_hold`` after it (Floorplan, Hold
after the cleanup).

Hold stage
----------

In the run's clone, with the stage of commit ``cbff37b``::

   make eco_hold THREADS=12 -o /var/cache/nhr-run2/nhr/eco.odb

Its first round routed clean, and the stage then stopped on reading the constraints again after its extraction::

   Error: eco_hold.tcl, 125 rst_n already has an input delay with a reference pin, which OpenSTA can't replace or unset: leave the port out of the earlier set_input_delay

Commit ``9f27423`` reads only the new parasitics there, and the stage ran again in the same way::

   timing eco_hold_initial fast: setup WNS 0.0 TNS 0.0, hold WNS -6.4 TNS -9.8
   eco_hold: round 1, hold WNS -6.4 ps at FF
   [INFO RSZ-0046] Found 35 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 34 hold buffers.
   eco_hold: round 1, 34 new or resized cells, 0 removed
   (violations by iteration: 110, 15, 16, 12, 12, 0)
   eco_hold: round 1, 0 violations left
   eco_hold: round 2, hold WNS 8.8 ps at FF
   timing eco_hold slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   timing eco_hold fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   vt: SLVT 14883 of 94619 cells, 15.7%

The 35 endpoints count those within the 10 ps margin, with the reset ports' hold constraints of the routed repair.
The stage took 17 minutes, 11.3 of them in the route. Setup is unchanged: ``u_updater.win_rdata[101]`` at +1.8 ps
by the flow's timer, then ``win_rdata[32]`` at 4.1 ps and ``win_rdata[36]`` at 4.2 ps.

Finish and own scripts
----------------------

``/var/cache/after_clean.sh`` (kept outside the repository) then ran, in the run's clone at commit ``9f27423``::

   make finish THREADS=12 -o /var/cache/nhr-run2/nhr/eco.odb

and, on cores 10 to 14 with four threads each, ``check-floorplan``, ``check-layout``, ``clock-report``,
``scan-def``, ``scan-sim``, ``xprop-sim`` and ``views RUN=2026-12-27-tap-crossings``, with ``CLOCK_DB`` set to the
final database and the same ``-o``. The finish took 389 s::

   timing final slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   timing final fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   vt: SLVT 14883 of 94619 cells, 15.7%
   stream: /var/cache/nhr-run2/nhr/final.gds, 0 faults

   place: utilization 53.9%, SLVT 11.5% of 80984 cells, chains of 572 to 573 flops
   FLOORPLAN CHECK PASSED
   repair: utilization 55.1%, SLVT 11.1% of 87381 cells, chains of 572 to 573 flops
   FLOORPLAN CHECK PASSED
   final: utilization 56.9%, SLVT 15.7% of 94619 cells, chains of 572 to 573 flops
   FLOORPLAN CHECK PASSED
   clock crossing slow: aclk minus clk 3.0 ps
   clock crossing fast: aclk minus clk 11.0 ps
   CLOCK REPORT PASSED
   scan chains: 16 chains of 572 to 573 flops, 4 lockup latches, written to /var/cache/nhr-run2/nhr/nhr_chains.txt

.. image:: 2026-12-27-tap-crossings.png

The picture is drawn from the final GDS.

Sign-off
--------

From the run's clone at commit ``9f27423``, on cores 0 to 9, in 2,294 s::

   signoff run signoff/nhr.toml -j 10 --record --out build/signoff/full

::

   PASS  slack        84 of 84 items passed, 1277 s
   FAIL  ir           1 of 2 items passed, 1951 s
           fail drop/VDD: 2.4953 % (at most 2.4), 17.5 mV at wire2543 (97.308, 20.79)
   FAIL  clocks       43 of 44 items passed, 2047 s
           fail port_skew/capture/SS/clk: 0.063056 ns (at most 0.0588), u_updater.slot_head_copy[32]_reg/CLK at 0.4947, mean 0.4316; 3 of 2015 port registers over
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF FAIL nhr (not signed off): 25 passed; failed: ir, clocks; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them the bench (17 of 17), gate-level simulation (24 of 24), equivalence, LVS,
DRC (on 116 of the die's 578 windows), routing, crossings (16 of 16), electrical, parasitics and the slack of all
four modes: setup +1.844 ps and hold +8.784 ps at worst, at 91.09 mW. ``--record`` wrote this run's figures to
``runs/signoff.csv``; they were not kept, since the layout is not signed off, and the file still holds those of run
``2026-12-26-slew-clean``.

IR drop. The median cell reads 4.0 mV of drop, the worst 17.5 mV. The worst cells stand at the west end of the rows
in the 6 um channel between the macros of trie levels 5 and 4, from (96.9, 20.8) um up. The rectangle from (96, 15)
to (102, 30) um holds 412 cells drawing 0.82 mW in the all-macro BIST workload, about 9 W/mm2 against 1.6 over the
die. The largest draws there are the clock tree's ``clkbuf_6_10_0_clk_regs`` and the leaf buffers
``clkbuf_leaf_815`` to ``clkbuf_leaf_818`` (7.4 to 10.6 uW each), then wire buffers of 5 to 6 uW. The earlier layout
of the same floorplan and grid read 2.39%. In that channel the rows' rails run from x = 96.822 to 104.814 um, and
each VDD and VSS rail meets the M5 straps through one via stack, at x = 101.96 and 101.77 um (74 of each between
y = 5 and 45 um, one a rail, read from the final database). The next VDD strap to the west, at 96.55 to 96.67 um,
ends just short of the rails' start, so the cells at the rails' west end draw through 5 um of 18 nm M1 and M2 rail,
and the channel's whole current through one strap pair. The grid does not change after routing, so this needs a
new layout: straps that meet both ends of the rows in each macro channel, or fewer tree and wire buffers there.

A trial judged the mend before a new layout. Sign-off's own drop script for VDD (``ir/VDD.tcl`` in its output
folder, with the same cell powers and bump feed points) was run again outside sign-off on two databases, one thread
each. On this run's final database it read 17.467 mV (2.4953%), as sign-off did. On a copy whose VDD and VSS grid
was removed and built again by ``flow/nhr/pdn.tcl`` with the M5 straps at a 2.7 um pitch instead of 5.4 (the bump
feed point part left out, since the points are sign-off's), it read 10.8 mV (1.54%), with the worst cell still
``wire2543``. The copy's new straps cross routed signal wires, so the trial says nothing about routing; the doubled
M5 straps take twice the M5 tracks and via stacks (10,662 against 21,113 M3 pieces of VDD), and a new layout must
show that it still routes clean.

Port skew. In capture mode the reset reaches every register that it resets through the synchronizers' bypass, so
2,015 registers count as port registers. The three over the window are clocked from one leaf buffer,
``clkbuf_leaf_90_clk_regs``, with no useful skew buffer above them: the tree itself puts them 63.1 ps after the
mean, against 58.8 ps. The earlier layout's worst was 44.3 ps. The routed repair keeps its own skew buffers inside
the window, but nothing checks the leaves that the tree builds.

Own scripts and views
---------------------

``scan-sim`` passed on all 16 chains of the final netlist (``SCAN PASS``), and ``xprop-sim`` on the synthesized and
the final netlist (800 ``clk`` cycles each after reset, ``XPROP PASS``). ``make views RUN=2026-12-27-tap-crossings``
wrote the hand-off set; its manifest names commit ``4f975cf``, which adds only this record to ``9f27423``:

.. code-block:: text

   nhr.gds            190151296  524c7ddb51467a85aeb5663391b8d4e5499191ced271a7df7b2b2532741fada2
   nhr.lef                48088  703bebe22ab2ec5aed2da1307698467b1e00ebec6440c9ee2ff05f8f83e8d043
   nhr.v               37698567  675c3ffa24614f18e0934c52dd0950d9b6699c05c3ea32d5c097113aacf5f10a
   nhr_ss.lib            212950  8df12f723387a1765d4beedbd578b555e424a2151d7de9d86046e55a6992fd7a
   nhr_ff.lib            212542  1430ed7a0a4fcedf00d56dcba48c0cd4764acdf64ee2dbea2ebec7408b43ea17

``make check-views`` then read each view back, after the sign-off::

   sdc nhr_func.sdc: setup at SS +1.8 ps (sign-off +1.8, +0.0); hold at FF +8.8 ps (sign-off +8.8, +0.0); ...
   check-views: every view passes
   tests/cases/views_unknown_port.sdc: failed as expected (FAIL views_unknown_port.sdc: unmatched object)

These views are of a layout that is not signed off, and are not for hand-off.
