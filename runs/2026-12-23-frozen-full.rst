Frozen RTL with the clock tree fixes
====================================

This run is ``make signoff`` from a clean clone of commit ``2d83dd7`` (frozen RTL, 768 objects), at 8 threads
pinned to cores 0 to 7. Synthesis, floorplan, placement and repair came out identical to the frozen commit's own
run of ``2026-12-23-slot-ring`` (-24.4 ps at placement), as they must at a fixed thread count. The run did not
reach sign-off in this session: its detailed route was still working on its last 65 violations after more than
three hours, so finish, the hand-off views, the sign-off run and the project's own checks have no figures here.

Clock tree faults
-----------------

The frozen commit's tree stage put the clock pin of ``u_trie3.u_macro`` on ``clknet_4_13_0_u_mbist.compare_clk``,
the gated clock of the BIST comparators. The attach step took the nearest register whose clock root was ``clk``,
and a register behind a clock gate has that root too. That netlist would have left trie level 3 unclocked outside
BIST. The step now takes only registers that were on the macro's own net before the tree (8,623 of them), and the
first start of this run, which still had the old step, was stopped at its repair stage.

The routed setup misses of the first pass and of the frozen commit's global route started at a launching register
clocked 100 to 190 ps after the capturing one. In the frozen commit's global route the worst path left
``u_updater.slot_head[2]_reg``, whose leaf buffer ``clkbuf_leaf_224_clk_regs`` came 157 ps after its driver::

   13   50.59   32.03   32.28  344.15 ^ clkbuf_6_31_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
   11    8.17   29.06  157.42  501.58 ^ clkbuf_leaf_224_clk_regs/Y (BUFx12_ASAP7_75t_L)

``clkbuf_6_31_0_clk_regs`` stood at x 85.8 um, in the channel between object banks 0 and 1, while its 13 leaf
buffers lay in the hub at x 113 to 130 um. Its net had 62 um of M4 and 91 um of M5 guides. Seventy tree buffers were
more than 15 um from the centre of their loads, up to 61.6 um. The tree stage now moves every tree buffer more than
10 um from the centre of its loads to that centre, from the leaves to the root (99 buffers moved), and design repair
at global route keeps 25% of slew and 15% of load in hand.

.. list-table::
   :header-rows: 1

   * - tree
     - tree, before repair (ps)
     - global route, before repair (ps, ns)
     - global route, repaired (ps, ns)
     - hold at FF, global route before repair (ps)
     - cells after global route
   * - frozen commit, buffers where the tree builder left them
     - -43.0
     - -371.4, -614.7
     - -250.2, -271.1
     - -77.3
     - 88,332
   * - this run, every displaced buffer moved
     - -65.4
     - -310.2, -625.9
     - -79.4, -43.6
     - -23.9
     - 88,181
   * - trial, only leaf buffers and the buffers driving them moved
     - -40.4
     - -419.9, -702.1
     - -74.7, -9.2
     - -87.1
     - not counted (29,280 um2)

The trial of the last row ran from the frozen commit's repaired placement with the reset hold constraints of
commit ``07667bc`` (see below), so its hold figures include the reset paths. Its level-6 buffer
``clkbuf_6_28_0_clk_regs`` still drove 51.7 fF and its leaf buffer came 155 ps late, and its global route before
repair was worse, so the flow keeps the move of every displaced buffer. Its repaired figures were better, and one
trial at each setting is not enough to rank the two after repair.

On placement estimates the ``clk`` skew at SS fell from 58.1 to 52.8 ps, while the mean insertion delay rose from
335.8 to 369.6 ps (``make clock-report`` on both tree databases). The move is not free: the worst path of this
run's global route still launched 108 ps late, now because ``clkbuf_1_0_0_clk_regs`` drove a 32.7 fF net from the
moved level-2 buffers (86.5 ps against 51.3 ps on its sibling)::

   2   32.70   48.95   86.50  215.31 ^ clkbuf_1_0_0_clk_regs/Y (BUFx12_ASAP7_75t_L)
   ...
   -310.18   slack (VIOLATED)   u_workq.pending[256]_reg/D

Routing
-------

The global router needed extra rounds and ended with no overflow at 1,264,635 um of wire. The detailed router
started at 41,140 violations and still had 63 left 3 h 50 min in, in its last rounds on stubborn tiles, where the first pass had reached
none after 22 rounds in 74 minutes::

   [INFO DRT-0199]   Number of violations = 41140.
   [INFO DRT-0199]   Number of violations = 11513.
   [INFO DRT-0199]   Number of violations = 977.
   [INFO DRT-0199]   Number of violations = 99.
   [INFO DRT-0199]   Number of violations = 69.
   [INFO DRT-0199]   Number of violations = 65.
   [INFO DRT-0199]   Number of violations = 63.

Not run or not checked
----------------------

Finish, GDS, the views, the sign-off run and the project's own checks did not run on this design in this
session. The routed repair stage and the new grid of ``2026-12-23-grid-straps`` came after this run's commit, so
it has neither. The routed repair stage was run on the first pass's routed database only through its repair
(-301.4 to -118.3 ps before routing again, the new nets on wire-load estimates) and into the first round of its
detailed route, which began like a fresh route (10,563 violations at 30%); it has not yet been run to the end.
