Frozen RTL with the new power grid
==================================

This run takes the frozen RTL (768 objects) through the flow of commit ``36f8377``, which has the M8 and M9 straps
over the whole core, from a clean clone at 8 threads pinned to cores 0 to 7. It was run as ``make grt`` and then
``make finish views``, the build part of ``make signoff``. Synthesis, placement and the tree stage repeated the
earlier frozen run exactly (-24.4 ps after placement repair, -65.4 ps on the tree before repair, -2.7 ps after).

Global route
------------

The new grid cost global-route timing against the earlier frozen run (``2026-12-23-frozen-full``), with the same
placement and tree. The global router's resources per layer were the same in both runs, and it again ended with
no overflow.

.. list-table::
   :header-rows: 1

   * - run
     - global route, before repair (ps, ns)
     - hold at FF before repair (ps)
     - global route, repaired (ps, ns)
     - cells after global route
   * - 2026-12-23-frozen-full (strap pairs under the bumps)
     - -310.2, -625.9
     - -23.9
     - -79.4, -43.6
     - 88,181
   * - this run (straps over the whole core)
     - -404.2, -737.4
     - -64.9
     - -99.8, -69.2
     - 88,153

The worst path before repair again starts late on the clock tree. Its launching register is clocked 185 ps after
the capturing one (549 ps against 364 ps), and most of that comes from one level-6 buffer and the leaf behind it::

    8   43.59   48.49   80.94  432.58 ^ clkbuf_6_29_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
    7    5.91   23.41  115.84  548.42 ^ clkbuf_leaf_238_clk_regs/Y (BUFx12_ASAP7_75t_L)
   ...
                               -404.18   slack (VIOLATED)   u_updater.win_rdata[127]_reg/D

``clkbuf_6_29_0_clk_regs`` stands at x 115.9 um, the centre of its loads' bounding box, but seven of its eight leaf
buffers are at x 139 to 152 um and the eighth (``clkbuf_leaf_90_clk_regs``) at x 83.4 um. Its net carries 43.6 fF at
global route against 29.3 fF on the tree stage's estimate. Moving a buffer to the centre of its loads leaves such a
branch spanning 70 um, and the tree is not balanced again after the move.

Detailed route
--------------

The detailed router took the usual first rounds and then slowed on a few tiles, as in the earlier frozen run::

   [INFO DRT-0199]   Number of violations = 40591.     (round 0, 16 min 48 s)
   [INFO DRT-0199]   Number of violations = 2756.      (round 3)
   [INFO DRT-0199]   Number of violations = 407.       (round 11)
   [INFO DRT-0199]   Number of violations = 93.        (round 16)
   [INFO DRT-0199]   Number of violations = 48.        (round 22, 2 h 40 min in)
   [INFO DRT-0199]   Number of violations = 16.        (round 43, 3 h 55 min in)

The marker reports of rounds 15 and 20 (``-drc_report_iter_step 5``) put every marker in one window, x 233 to 253
um and y 101 to 111 um, in the hub, 18 um east of trie level 0 and 30 um west of object bank 2. Round 20 had 22
end-of-line keep-out, 12 short, 10 spacing, 6 end-of-line and 2 cut markers there, on M2 to M6. The window (x 236 to 246,
y 100 to 111) holds 373 cells at 41% density with 18.3 signal pins per um2, two level-6 tree buffers
(``clkbuf_6_44_0_clk_regs`` and ``clkbuf_6_45_0_clk_regs``, BUFx12), M5 strap pairs at x 236.8 and 242.2 um with
their via stacks down to M2, and the M9 straps of both nets above. The earlier frozen run had no marker report, so
it is not known whether its last markers sat in the same place.

Trial: leaves joining the nearest branch
----------------------------------------

A trial from this run's repaired placement, at 7 threads on cores 8 to 14, changed only the tree step: after the
leaf buffers were moved, each moved leaf joined the nearest level buffer of its own tree that drives leaves, and
the branches were moved after that. Only two leaves changed branch (the trial's change is not committed).

.. list-table::
   :header-rows: 1

   * - run
     - tree, repaired (ps)
     - global route, before repair (ps, ns)
     - global route, repaired (ps, ns)
     - cells after global route
   * - this run
     - -2.7
     - -404.2, -737.4
     - -99.8, -69.2
     - 88,153
   * - trial, two leaves joined a nearer branch
     - 0.0
     - -377.5, -766.1
     - -93.8, -13.8
     - 88,535

The trial ran at 7 threads and this run at 8, and two leaves changed branch, so one trial does not separate the
change from the spread between runs. It is not adopted.

What was not reached
--------------------

The detailed route had 16 markers left after 43 rounds and almost four hours when this record was written, and it
was still running, so this run has no routed timing, GDS, sign-off run or figures from the project's own scripts
yet. The routed repair stage is no longer part of the chain (run ``2026-12-23-routed-repair``), so the run goes on
from the routed design to finish, the hand-off views and the sign-off run when the route ends.
