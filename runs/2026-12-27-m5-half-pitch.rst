M5 straps at half pitch: trial to global route
==============================================

Run ``2026-12-27-tap-crossings`` failed sign-off on IR drop (2.4953% against 2.4%) in the 8 um channel between trie
levels 5 and 4, whose rows met the M5 straps through one strap pair. Sign-off's own drop script, run on a copy of
that layout's final database with the grid rebuilt at an M5 pitch of 2.7 um instead of 5.4, read 1.54% (that
record, Sign-off). This trial asks whether the grid costs routing: it builds the same RTL with only that change in
``flow/nhr/pdn.tcl``, in a fresh clone of commit ``d9c5abf`` with an empty build folder, on cores 0 to 9::

   make grt THREADS=10

``build`` was linked to ``/var/cache/nhr-run3``. The thread count differs from run ``2026-12-27-tap-crossings``
(12), but placement does not read the M5 straps, and the repair at placement ended as that run's did (setup
-2.9 ps, 87,381 cells), as did the tree stage (-65.3 ps before its repair, met after it).

Global route
------------

Resources that the global router derates for the grid, and the first route's usage (this trial against run
``2026-12-27-tap-crossings``):

.. list-table::
   :header-rows: 1

   * - layer
     - resources
     - usage
   * - M3
     - 1,280,955 against 1,323,696 (-3.2%)
     - 41.27% against 40.52%
   * - M4
     - 1,208,816 against 1,230,935 (-1.8%)
     - 25.49% against 25.57%
   * - M5
     - 1,084,682 against 1,161,814 (-6.6%)
     - 21.79% against 19.90%
   * - all
     - 7,043,273 against 7,185,409 (-2.0%)
     - 27.03% against 26.32%, no overflow in either

The wire grew from 1,269,409 to 1,277,485 um (+0.6%). Setup after the first global route read -361.0 ps (TNS
-384.4 ns) against -384.8 ps (TNS -498.6 ns).

The global route stage's repair then met setup and hold at both corners, where run ``2026-12-27-tap-crossings`` left
-40.0 ps (TNS -14.6 ns), and the stage, which stops on any overflow, passed::

   timing grt_initial slow: setup WNS -361.0 TNS -384385.3, hold WNS -6.3 TNS -6.3
   timing grt_initial fast: setup WNS 0.0 TNS 0.0, hold WNS -17.2 TNS -172.0
   timing grt slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   timing grt fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   vt: SLVT 10716 of 92705 cells, 11.6%
   Design area 29792 um^2 56% utilization.

The two runs share their placement and tree, so the difference comes from the global route and its repair. The
trial does not show that the denser grid helps timing: the repair at global route has reached or missed
setup by tens of picoseconds from one run to the next before.

What the trial leaves open: detailed routing with the denser M5 straps and via stacks, the drop on a layout built
with them, and the port skew in capture mode, which this grid does not touch. ``make grt`` ends at global route,
so the trial has no GDS and no picture. The stage databases are in its build folder.
