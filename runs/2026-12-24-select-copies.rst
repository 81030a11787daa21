Select register copies and tree balance
=======================================

The routed sign-off of run ``2026-12-24-routed-repair-hold`` missed setup by 95.6 ps at SS. Its 1,588 failing
endpoints in ``func`` were read by start point, and two causes stood out.

.. list-table::
   :header-rows: 1

   * - start point
     - failing endpoints
     - worst (ps)
   * - ``u_updater.seq_mask``
     - 564
     - -67.4
   * - ``u_updater.slot_head``
     - 513
     - -95.6
   * - ``u_resolver.route_adjacency``
     - 369
     - -50.4
   * - ``u_updater.head``
     - 208
     - -81.4
   * - ``u_mbist.state``
     - 53
     - -49.7
   * - ``u_updater.issue_ptr``
     - 45
     - -67.7

First, the select registers of the updater's queue and slot ring reached their loads through strings of
synthesis buffers with ten loads each. The worst path spent 456 ps in eight of them::

   u_updater.slot_head[0]_reg/QN (SDFHx1_ASAP7_75t_L)     0.5075
   _074336_/Y (BUFx4f_ASAP7_75t_SL)                        0.5368
   ...                                                     (six more, fanout 4 to 10)
   _080566_/Y (BUFx2_ASAP7_75t_SL)                         0.9634
   _080567_/Y (OA222x2_ASAP7_75t_R)                        1.1399
   u_obj2.u_macro/wd_in[78] (fakeram_256x128)              1.5809   slack -0.0956

``issue_ptr[0]`` passed seven such buffers (346 ps) on its way to ``issued``. Second, the clock reached the
updater's registers late and the work queue's and swap buffer's early. Sink latencies at SS ran from 348 to
435 ps, and the median failing path had 57.5 ps of skew against it (88% had more than 30 ps). By region, the
registers between 70 and 165 um from the west edge were clocked 40 to 60 ps after those in the east half. With placement estimates on the same tree
the spread was 343 to 398 ps, so the tree builder had left part of the gap and routing added the rest: the net
from ``clkbuf_1_0_0_clk_regs`` to ``clkbuf_2_1_0_clk_regs`` read 21.5 ps slower routed than estimated, and the
subtrees below it 27 to 30 ps slower.

Trials
------

Each trial ran from the same synthesized netlist (or its RTL change) to the stage named, with
``THREADS=8``.

Removing the synthesis buffers before placement (``remove_buffers`` in the floorplan stage, 7,655 buffers)
made the placed design slower, not faster. The repair at placement ended at -178.3 ps (TNS -241.4 ns) against
-16.7 ps (TNS -2.2 ns) with the buffers kept, because it works only on the worst 5% of failing endpoints and
could not rebuffer the long nets in that time. The change was dropped.

The RTL change keeps ``head`` in eight copies (nine payload bits each), ``issue_ptr`` in three, and the slot
ring's one-hot head in eight (16 bits of each slot word each). Every copy has its own feedback loop, so
synthesis keeps all 68 copy flops.

.. list-table::
   :header-rows: 1

   * - figure
     - frozen RTL (run ``2026-12-24-pin-dense-cells``)
     - with the copies
   * - cells after synthesis
     - 75,838
     - 76,148
   * - detailed placement, before repair (ps, ns)
     - -673.9, -734.0
     - -397.2, -500.0
   * - repair with LVT and RVT only (ps)
     - -41.2
     - -37.1
   * - repair at placement, final (ps)
     - -16.7
     - met
   * - SLVT share after repair
     - 14.5% of 83,747 cells
     - 12.8% of 84,578 cells
   * - area after repair
     - 28,663 um2, 54%
     - 28,806 um2, 55%

The bench, coverage (98.1% of lines, 96.0% of branches) and mutants (26 of 30, and 18 of 20 in control logic,
with the same four survivors as before) passed on the changed RTL in
``signoff run --only lock,design,bench,mutants,coverage``.

The tree trials started from the repaired placement of the copies. Without balance, the west half of the
register tree (``clkbuf_1_0_0_clk_regs``) reached its registers at 381.0 ps on average, and the east half at
364.8 ps, while the two subtrees below each half were within 1 ps of each other. A first version padded every
branch point's earlier subtrees up to the latest one, from the leaves up. It added 30 buffers, raised the mean
latency from 371.1 to 429.8 ps and widened the range from 350.9 to 402.2 ps to 350.9 to 458.6 ps (both read on
the stage's database after its repair), so the committed version balances only the two top levels of branch
points. The latency row below is the clock step's own line where it printed one.

.. list-table::
   :header-rows: 1

   * - tree stage, before its repair
     - no balance
     - every level
     - top two levels
   * - buffers added
     - 0
     - 30
     - 1
   * - register latency at SS, estimated (ps)
     - 350.9 to 402.2, after the repair
     - 361.9 to 454.8
     - 361.9 to 406.4
   * - setup at SS (ps, ns)
     - -63.8, -21.0
     - -48.9, -16.9
     - -45.5, -14.1
   * - hold at SS and FF (ps)
     - -35.2, -35.6
     - -81.2, -68.9
     - -38.0, -38.9

For comparison, the tree stage of run ``2026-12-24-pin-dense-cells`` read -76.3 ps (TNS -33.4 ns) before its
repair. With no balance the repair after the tree met setup and hold, and global route then read -351.2 ps
(TNS -599.2 ns) before its repair, against -482.2 ps (TNS -816.7 ns) in run ``2026-12-24-pin-dense-cells``.
The balance of the top levels was taken to a whole run without a trial of its own beyond the tree stage.

Not done
--------

The gap that routing adds in the west half is not corrected, since the balance works on placement estimates.
The paths from ``seq_mask``, ``route_adjacency`` and ``u_mbist.state`` were not changed.
