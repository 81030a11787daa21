trst_n request bits: whole run of the RTL with all three TAP crossing mends, stopped in the cleanup stage
=========================================================================================================

This run builds the layout of the RTL that mends the third fault in the crossings between the TAP and the core
(Design review, IM-25), on top of the two of run ``2026-12-27-tap-crossings`` (IM-23 and IM-24), with the power grid
whose M5 straps stand at half the pitch (2.7 um). It ran in a fresh clone of commit ``3feab0a`` with an empty build
folder (``build`` linked to ``/var/cache/nhr-run``), on cores 0 to 11::

   make eco THREADS=12

and, once the routed repair had ended, from the same clone pulled to commit ``8ad71dc``::

   make finish THREADS=12

The commits between the two add the TAP bench's ``trst_n`` cases, the documents, and the port skew mend of stage
``eco_clean`` with the move of the shared round code of ``eco_clean`` and ``eco_hold`` into ``flow/eco_round.tcl``.
None of them changes an input of a stage up to the routed repair, whose keys stayed as they were after the pull.
The second attempt of the cleanup ran from commit ``a753c52``, which changes only ``flow/eco_clean.tcl``.

The routed repair ended with setup missed by 37.5 ps, hold met and no router violation. Both attempts of the
cleanup stage made the worst path worse from round to round, and both were stopped, so the layout is not finished
and nothing was signed off. The layout of the RTL before the TAP mends (run ``2026-12-26-slew-clean``) is still the
last one that passed every check.

RTL and tests
-------------

``nhr_tap`` cleared the start and abort bits of a BIST request in its asynchronous ``trst_n`` reset, and
``nhr_mbist`` reads both without a synchronizer in the one ``clk`` cycle in which it sees the request toggle change.
A ``trst_n`` that fell near that edge changed them while the run control's flip-flops sampled them. The two bits
now have no reset and change only at an Update-DR of ``BIST_CTRL``. ``trst_n`` still clears the toggle, which
crosses through the synchronizer. The bits are plain flip-flops on ``tck``, which the scan replacement leaves alone
like the rest of the TAP, so the chains keep their 9,155 flip-flops.

``make tap-sim`` gained cases in which ``trst_n`` falls at five offsets in every ``clk`` cycle of 40 TAP starts' and
40 TAP aborts' way into the core, with a check that the bits at the core never change in a cycle in which it reads
them. On the RTL before the mend (``3feab0a^``) it failed with 20 errors, all from falls between the third and the
fourth ``clk`` edge, the cycle of the read::

   ERROR [1413393.8 ns] TAP start, trst_n 0.020 ns after clk edge 3: request bits 00 at a clk edge that reads them, 01 at the edge before
   ERROR [1644634.2 ns] TAP abort, trst_n 0.020 ns after clk edge 3: request bits 00 at a clk edge that reads them, 10 at the edge before
   tap: 78 request reads, trst_n met 40 TAP starts with 20 taken and 40 TAP aborts with 20 taken
   20 errors
   TAP FAIL

On commit ``3feab0a`` it printed ``TAP PASS`` (30 starts and 30 aborts taken, 433 report words loaded). The checks of
the outcome (ignored, or taken and ended by ``trst_n``) passed on both RTLs, since RTL simulation has no setup and
hold window. ``signoff run --only lock,design,bench,mutants,coverage`` passed on commit ``3feab0a`` (bench 17 of 17
in 466 s, the same mutant survivors as before), and ``.ci/run`` passed on a clean clone of commit ``842931b`` in
1,713 s on three cores, beside this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - run ``2026-12-27-tap-crossings``
     - this run
   * - synthesis (cells)
     - 79,435
     - 79,649, in 3 minutes
   * - scan stitching
     - 16 chains of 572 to 573, 4 lockup latches
     - the same
   * - repair at placement (ps)
     - -2.9 at one endpoint
     - -0.5 at one endpoint
   * - tree stage, before and after its repair (ps)
     - -65.3, then met
     - -42.0, then -5.6
   * - global route, before and after its repair (ps)
     - -384.8, then -40.0 (TNS -14.6 ns); no overflow
     - -342.6, then -26.0 (TNS -0.76 ns); no overflow, M5 at 23.6% of its resources
   * - detailed route
     - clean, 53.5 min at 12 threads
     - clean, 57 min at 12 threads
   * - routed, own extraction (ps, ns)
     - -115.6, -125.9
     - -138.5, -36.8
   * - routed repair, first round
     - 35 nets buffered, 2 leaves split, 534 buffers delay 397 register groups
     - 34 nets buffered, 7 leaves split, 202 buffers delay 164 register groups (588 endpoints under 0 ps); routed to 0 violations
   * - routed repair, second round
     - 4 nets buffered; routed to 0 violations
     - 6 nets buffered; routed to 0 violations
   * - routed repair, third round
     - 12 slow nets buffered, 68 buffers delay 68 register groups
     - 36 slow nets buffered, 62 buffers delay 62 register groups; routed to 0 violations
   * - register swap to SLVT at the end
     - 120 registers, 11 swapped back for hold
     - 369 registers, 42 swapped back for hold
   * - routed repair, end (own timer)
     - setup -20.6 ps (TNS -231.7 ps), hold met, no router violation
     - setup -37.5 ps (TNS -2,137.7 ps), hold met, no router violation
   * - cells and SLVT share after the routed repair
     - 94,346, 15.8%
     - 94,185, 14.3%

The routed repair took 61 minutes. It ended with these endpoints under 0 ps::

   u_updater.slot_head_copy[34]_reg/D                                         -37.5
   u_swp_out.entry[368]_reg/D                                                 -35.5
   u_swp_out.entry[456]_reg/D                                                 -35.0
   ...                                                                        (10 listed, TNS -2,137.7 ps)

The worst path starts at ``u_updater.seq_mask[6]_reg`` (clock 449.1 ps) and ends at a register clocked 387.6 ps
after the edge. Near its end the third round's driver buffer ``eco_drive_third_1213001`` (BUFx6f) drives ten loads
over 36.0 fF, and the step from it through the BUFx6f ``_133238_``, one of those loads, takes 86.2 ps. The swap
queue's entries start at trie level 6's macro and pass an OA211x2 that drives 23.2 fF at 138.2 ps of slew.

Cleanup stage
-------------

Its first attempt measured the 2,015 port registers of ``clk``, of which three lay over 48.8 ps from their mean
(51.5 ps at worst). One moved to an earlier leaf, and two kept their leaf for lack of setup slack on their inputs::

   eco_clean: 2015 port registers on clk, 3 outside 48.8 ps of their mean
   eco_clean: u_updater.seq_inflight_reg/CLK 51.5 ps after the mean keeps its leaf, since its data pins have 14.2 ps of setup
   eco_clean: u_updater.slot_route_word[166]_reg/CLK 49.5 ps after the mean moves to clknet_leaf_797_clk_regs, 18.8 ps earlier and 40.0 um away

The first round put 233 slew buffers on 131 nets and mended 34 slow wires on 222 paths under 5 ps, five of them
by moving a lone buffer to the centre of its loads (35.9 to 54.7 um). It routed clean in 19 minutes. On its
extraction the second round found the worst path at -187.0 ps::

   eco_clean: _061590_ at 265.7 ps on u_updater.seq_mask[0]_reg/D (-187.0 ps): a strong buffer beside _128704_
   eco_clean: _062423_ at 186.0 ps on u_updater.slot_valid[1]_reg/D (-118.6 ps): eco_clean_drive_1_713112 moves 33.0 um to the centre of 10 loads

``_128705_`` had moved 47 um from ``_128704_``, the only driver of its input net ``_061590_``, which then drove the
long wire. The same path had read +0.6 ps before the round. The second round would also have moved three BUFx6f
that the first round had put beside weak drivers, leaving those drivers to drive the wire again, so the attempt
was stopped there. No cell moves now: a strong driver whose loads lie far and spread gets a second strong buffer
at their centre, and any weaker driver one beside it (commit ``a753c52``).

The second attempt, with that rule, put 233 slew buffers and 34 slow wire buffers in its first round, four of them
at the centre of the loads of the routed repair's BUFx6f drivers (35.9 to 54.7 um away), and routed clean. Its
second round read the worst path at -136.5 ps, on the net that the first round had split::

   eco_clean: _062283_ at 153.2 ps on u_updater.slot_head_copy[34]_reg/D (-37.5 ps): a strong buffer at the centre of 10 loads, 54.7 um from eco_drive_third_1213001
   eco_clean: _062283_ at 298.8 ps on u_updater.slot_head_copy[34]_reg/D (-136.5 ps): a strong buffer at the centre of 10 loads, 12.9 um from eco_clean_drive_1_313108

The new BUFx6f was legalized 12.9 um from the centre of the ten loads and read 298.8 ps of slew at them, against
153.2 ps from the old driver. A probe on the routed repair's database, which made this one mend alone and timed it
with global-route parasitics, shows why the centre is a poor place. The loads lie in two clusters, three beside the
driver at (111.2, 116.0) to (116.3, 90.0) and seven 40 to 60 um south of it at (123.0, 57.4) to (139.6, 95.7). Their
centre, (126.9, 79.4), lies between the clusters, and the buffer went to (114.0, 79.7), so every load got a long
wire. The probe read 76 to 83 ps at the loads with global-route parasitics, against 115 to 168 ps before, but the
extraction after the detailed route read 298.8 ps, so the estimate does not show the routed wire. A mend that groups
the loads by place, as the slew repair does, and leaves the near group on its driver, is the next candidate. The second round routed clean, and the
third round read -311.6 ps, with 638.5 ps of slew on ``_065012_``, a net that the second round had given a buffer
at its centre. The port register mends went wrong as well. ``slot_head_copy[12]``, moved in the second round to a
leaf 38.1 um away and planned 18.5 ps earlier, read 67.7 ps after the mean in the third, against 51.7 ps before
the move: the plan counts the leaf's latest register, not the wire from the leaf's buffer to the moved one. The
run was stopped at the third round's analysis, so no database of the cleanup was saved. Each round's route was
clean (19 and 12 minutes).

.. list-table::
   :header-rows: 1

   * - worst setup (ps)
     - first attempt (cells move)
     - second attempt (buffers at the centre)
   * - routed repair's extraction
     - -37.5
     - -37.5
   * - after round 1
     - -187.0
     - -136.5
   * - after round 2
     - stopped
     - -311.6
   * - port registers of ``clk`` outside 48.8 ps of their mean
     - 3 (51.5 ps at worst) before round 1
     - 3 before round 1, 8 after round 1 and after round 2 (67.7 ps at worst)

Not run and open
----------------

The cleanup did not finish, so stage ``eco_hold``, the finish, the sign-off, the own scripts and the views were not
run on this layout. The routed repair's database (setup -37.5 ps, hold met, no router violation) is the last stage
saved. The IR drop of the new grid was not measured on a routed layout. Both forms of the slow-wire mend and the
move of late port registers made the worst path worse from round to round on this database, and stay in the flow
as they are, described so in Floorplan. A cleanup that closes this layout needs a rule that does not lengthen the
wire in front of a new or moved cell, and a port register plan that counts the wire to its new leaf.

No GDS was written, so this record has no layout picture.
