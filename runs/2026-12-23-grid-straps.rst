Power grid with straps over the whole core
==========================================

The first full pass dropped 45.1 mV (6.44%) on VDD at the worst cell in the all-macro BIST, against 2.4% at the
workload's own power. Even the best-fed cell saw 15.8 mV, and the average was 24.5 mV, so the loss lay in the
path from the bumps down rather than around one hot spot. The current file of that run shows the cause: each
bump fed one M9 strap of its net, 1.6 um wide at 0.25 ohm/um, and the current ran along it and the M8 strap
under the bump row like along a line. One M8 segment of 9 um beside a bump carried 4.44 mA through 2.30 ohm,
10.2 mV on its own, and the drop grew by about 1 mV a micrometre away from each bump.

The grid above M7 now has 1.6 um straps of both nets over the whole core on M8 and M9, nine pairs to a bump
pitch (5.556 um a pair). Each bump sits between a VDD and a VSS strap, so its 16 um pad covers three straps of
its own net, and each of those gets four feed points along the pad, 108 points a net. M8 ends one M6 pitch
below the core's top edge, because a strap above the last M6 straps lengthened the M7 straps by 3.6 um in the
first attempt.

How it was measured
-------------------

The grid was rebuilt on the routed database of ``2026-12-23-full-pass`` (RTL before the freeze) with
``scripts/rebuild_grid.tcl``, which removes the supply wiring, runs ``flow/nhr/pdn.tcl`` and compares every supply
shape and via from M1 up to the M6 to M7 vias before and after. They were identical (M7 26 shapes and the M6 to
M7 vias 793 both times), and the DEF's nets and components hash the same, so the signal routing was not
touched. The new straps add M7 to M8 vias (78 to 728) and M8 to M9 vias (36 to 3,276). Sign-off then ran on
that database with ``--only power,ir``, with the all-macro BIST as the workload::

   VDD  Total power      : 8.67e-02 W
   VDD  Average IR drop  : 3.82e-03 V
   VDD  Worstcase IR drop: 1.61e-02 V
   VDD  Percentage drop  : 2.30 %
   VSS  Average IR drop  : 3.40e-03 V
   VSS  Worstcase IR drop: 1.53e-02 V
   VSS  Percentage drop  : 2.18 %

.. list-table::
   :header-rows: 1

   * - grid above M7
     - VDD worst
     - VDD average
     - VSS worst
     - VSS average
     - at 1.25 times, worse rail
   * - strap pairs under bump rows and columns
     - 45.1 mV, 6.44%
     - 24.5 mV
     - 42.9 mV, 6.13%
     - 23.9 mV
     - 8.06%
   * - straps over the core, 5.556 um a pair
     - 16.1 mV, 2.30%
     - 3.8 mV
     - 15.3 mV, 2.18%
     - 3.4 mV
     - 2.88%

The grid, DRC and routing checks passed on the rebuilt database. DRC ran on 116 of the 578 windows with no
marker outside the classes that stock blocks break too. Those markers rose from 56,629 to 77,937, all in
V7.M8.AUX.2 (2,352 to 23,660), from the new M7 to M8 via arrays.

What is left
------------

Every pin above 12.6 mV (533 on VDD, 744 on VSS) lies in two south channels beside the trie macros, at x 97 to 105
and 142 to 150. Their rows are 8 um wide, and only one M5 strap of each net lands on them. The VDD strap at
x 96.61 misses the rows, which start at 96.82. Outside sign-off, a solve with the same resistances and currents
put 11.3 mV (1.61%) at the same cell with an ideal feed at every M8 to M9 crossing, and 9.5 mV (1.36%) with one
at every M5 to M6 crossing. A finer M8 and M9 pitch (5.2 um) gained 0.3 mV. A second M5 strap of each net in those
channels, or a finer M5 pitch, is what would lower the drop further. These solves are not sign-off runs.

Not checked: the full-table change was not run on the new grid, nor were LVS and the antenna check. The macro
currents rest on the specification's figures and typical-only views, so every drop here is an estimate. The
grid reaches a full flow run only from the commit that carries it.

The picture ``2026-12-23-grid-straps.png`` shows the M8 and M9 straps of the rebuilt database.
