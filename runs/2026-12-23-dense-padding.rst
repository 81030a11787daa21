Padding the select tree's cells
===============================

The frozen RTL's detailed route has twice stalled in one window of the hub (run ``2026-12-23-frozen-grid``). The
last markers there were shorts and end-of-line spacing between the input pins of OA33x2 and AND4x1 cells, and 226 of
the design's 810 OA33x2 cells stood in two 10 um squares at x 230 to 250 um, y 100 to 110 um. Commit ``6b1cbe8``
therefore pads both masters by two sites on each side at every legalization, against one for every other cell, and
stops the detailed route after 30 rounds.

This run is ``make signoff`` of that commit from a clean clone, at 8 threads pinned to cores 0 to 7. A stop meant
for a parallel trial ended it in the tree stage. It was resumed at 19:09 with ``make finish views`` on the same
checkout, which kept the saved synthesis, floorplan, placement and repair stages and rebuilt everything from the
tree stage on.

Placement
---------

The padding moved few cells, because most OA33x2 cells already had room beside them. Legalization displaced cells
by 23,684.8 um in total against 23,602.9 um without the padding.

.. list-table::
   :header-rows: 1

   * - gap beside an OA33x2 cell, sites
     - 2
     - 3
     - 4
     - 5
     - 6 or more
   * - without the padding (run ``2026-12-23-frozen-grid``)
     - 251
     - 69
     - 59
     - 67
     - 989
   * - this run
     - 0
     - 184
     - 111
     - 66
     - 1,076

Timing to global route
----------------------

.. list-table::
   :header-rows: 1

   * - run
     - repair at placement (ps)
     - tree, before and after repair (ps)
     - global route, before repair (ps, ns)
     - global route, repaired (ps, ns)
     - cells after global route
   * - 2026-12-23-frozen-grid
     - -24.4
     - -65.4, -2.7
     - -404.2, -737.4
     - -99.8, -69.2
     - 88,153
   * - this run
     - -21.0
     - -65.5, 0.0
     - -469.6, -775.1
     - -63.7, -9.5
     - 88,090

The global route ended with no overflow, at 26.3% of the tracks in use, and hold at FF was met after repair. The
worst repaired path ends at ``u_updater.issue_ptr[0]_reg``; the next ones end at the swap bus registers
(``swp_data[43]_reg``, -54.2 ps) and the write data of trie level 1 (-52.0 ps).

Detailed route
--------------

The padding did not clear the window. The marker reports of the route stage put most markers in the same two
20 um squares of the hub as before::

   round  markers  x 240 to 260, y 100 to 120  x 220 to 240, y 100 to 120
   5      1,230    850                         270
   10     520      436                         83
   15     141      128                         12

   [INFO DRT-0199]   Number of violations = 40571.     (round 0)
   [INFO DRT-0199]   Number of violations = 1561.      (round 4)
   [INFO DRT-0199]   Number of violations = 520.       (round 10)
   [INFO DRT-0199]   Number of violations = 135.       (round 16)
   [INFO DRT-0199]   Number of violations = 102.       (round 23)
   [INFO DRT-0199]   Number of violations = 82.        (round 29, the last, 4 h 27 min in)

Its first 16 rounds took about as long as those of the run without padding, which reached 93 markers at round 16
and 52 at round 21.

Cause
-----

The cells in the window (x 232 to 254 um, y 100 to 112 um) are mainly OA33x2 (267), AND4x1 (173) and BUFx2 (100).
Their inputs come from 541 outputs of the work queue's depth registers, 84 of the slice group registers, 54 of the
cluster position registers and 36 of the pending bitmap, besides the tree's own gates. This is the depth read at
dequeue, ``deq_depth[k] = |(in_flight & depth[k])``, which reduces the 2 x 768 depth bits through the in-flight
mask to two bits in one place. Over 500 wires from registers all over the work queue end on pins in a window
of about 260 um2, so the detailed router runs out of room to reach the pins, although the global router sees no
overflow in its coarser tiles and the window's pin density (see the picture) is below that of the south channels,
which route without markers. Wider gaps between cells do not reduce the number of wires that end there.

Two trials
----------

Both ran at 7 threads on cores 8 to 14, beside this run, and neither is committed.

.. list-table::
   :header-rows: 1

   * - trial
     - global route, repaired (ps, ns)
     - markers after round 5
     - in the two hub squares
   * - padding of four sites on both masters
     - -46.7, -10.9
     - 1,817
     - 1,599
   * - routability-driven global placement to a congestion of 0.85
     - -131.0, -75.6
     - 1,026
     - 951

The wider padding made the window worse. The placer's routability mode estimated a weighted congestion of 0.94 at
best, could not lower it, and inflated cells by only 0.07% before it restored the best iteration::

   [INFO GPL-0054] No improvement in routing congestion for 3 consecutive iterations (limit is 3).
   [INFO GPL-1012] Total routability artificial inflation: 9.13 (+0.07%)

Its placement therefore differs from this run's as another draw would, and it is no remedy.

Next step
---------

The remedy must spread the endpoints of the depth read or shorten its wires. Two ways are open: a partial
placement blockage that holds the read's cells to a low density over a larger area, or an RTL change, justified
by these marker reports, that reduces each bank's depth bits where they are stored and brings four partial results
to the dequeue. The second changes the work queue's timing, so it needs the bench, mutants and coverage again.

The picture ``2026-12-23-dense-padding.png`` shows this run's placement at global route with the pin density map.

What was not reached
--------------------

The route stopped at its limit of 30 rounds with 82 markers and no antenna violation (``ANT-0002 Found 0 net
violations``). The finish stage streamed the GDS with no fault and reported, on its own extraction, setup
-129.7 ps (TNS -75.6 ns) at SS and no hold miss at FF, against -63.7 ps at global route. The whole sign-off run
and the project's own scripts on this GDS were still running when this record was written, so their results are
not in it, and the 82 markers will fail the sign-off's DRC. ``2026-12-23-dense-padding-gds.png`` is drawn from
this run's GDS.
