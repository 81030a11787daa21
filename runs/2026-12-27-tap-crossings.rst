TAP crossings: whole run of the mended RTL, stopped before sign-off
===================================================================

This run builds the layout of the RTL that mends two faults in the crossings between the TAP and the core (Design
review, IM-23 and IM-24): a run that started and ended while ``tck`` was stopped left the TAP showing the run before,
and an Update-DR of ``BIST_CTRL`` with start and abort set could start a run. It ran in a fresh clone of commit
``6568fbc`` with an empty build folder, on cores 0 to 11::

   make finish THREADS=12

``build`` was linked to ``/var/cache/nhr-run2``. The later commits up to the one that adds this record change the
TAP bench, the documents and the crossing entries of ``signoff/nhr.toml``, and nothing that the flow reads. The
Makefile's default thread count became 12 in commit ``6568fbc``, so ``make finish`` rebuilds this layout as it stands.

The routed repair ended with setup missed on the window read data registers of the updater, at -20.6 ps by the
flow's timer. The session ended during the stages after it, so no sign-off, own script or view ran on this layout,
and the layout of the RTL before the mend (run ``2026-12-26-slew-clean``) is still the last one signed off.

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

Not done
--------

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
spacings and 66 cut shorts. They crowd around the pin without access point: 690 lie in the 20 um square from
(120, 40) to (140, 60) um, which holds ``u_updater.slot_route_word[288]_reg`` at (122.5, 53.2) um, and most of the
rest in the squares beside it. The cause was not looked into before the session ended. The finish stage, sign-off,
the own scripts and the views did not run, so this layout has no picture and no sign-off figures. The
setup miss of the window read data needs a repair of those paths on the routed database, and the IR drop, whose
margin was 0.01% in run ``2026-12-26-slew-clean``, must be judged again on this layout.
