Floorplan
=========

The block is a flat 2:1 rectangle with its long edge north. The two wide buses enter along the north edge, AXI4-Lite and the TAP along the west edge, and clocks, resets and scan along the south edge. The thirteen macros sit in two bands that follow the data flow: the six trie levels along the south edge in walk order, and the route and object banks across the middle with the hub logic between them. Every macro keeps its pins (all on its west edge, in M4) towards a channel of its own, so no macro is rotated. Sizes are in micrometres.

Outline
-------

The outline is derived from the first synthesis of the full design, at 1,024 objects and the slow corner (ASAP7 SS, 0.63 V, 100 C), whose 83,793 cells were placed and repaired in run ``2026-12-22-repair-unbounded``. The scan, tap and repair rows are estimates of the derivation.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - standard cells after synthesis
     - 83,793 cells, 9,613 um2
   * - flip-flops after synthesis
     - 9,328 DFFHQNx1 and 27 DFFASRHQNx1
   * - SLVT share after synthesis
     - 14.5% of cells
   * - scan replacement, 9,196 flops at +0.073 um2 each
     - 670 um2
   * - taps and end caps, about 8,400 at 0.029 um2
     - 246 um2
   * - port buffers and design repair, about 2%
     - 215 um2
   * - standard cells expected after placement
     - 10,744 um2
   * - macros (six 256x128, six 64x256, one 256x32, by their LEF outlines)
     - 18,115 um2
   * - core area at 53% utilization
     - 54,451 um2

A 2:1 core of that area is 330.0 by 165.0. Rounded to whole rows (0.27) and to an even number of sites (0.054), the core is 329.94 by 164.97 (611 rows). Utilization counts standard cells, taps and macros over the core. The die adds 4.32 on the east and west sides and 2.16 on the north and south sides, so it stays 2:1 at 338.58 by 169.29. After detailed placement of that first pass, at 1,024 objects, the utilization was 52.9% (run ``2026-12-22-ci-768``). With ``NUM_OBJECTS`` at 768 the same core held 51.4% after detailed placement (run ``2026-12-23-outline-768``), so its area was scaled by 51.4/53 to 325.08 by 162.54 (602 rows, 6,020 sites), with the die at 333.72 by 166.86. The core is fixed from here on. The frozen RTL fills it to 53.7% after detailed placement and 56.4% after routing (run ``2026-12-25-whole-signoff``).

Macro placement
---------------

The flow finds each macro as ``u_macro`` inside its wrapper instance and places it from the core's corners and the macro sizes, so the placement follows the outline. The fakeram pins are on the macro's west edge, so R0 faces a channel on the west and MY faces one on the east.

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - orientation
     - lower-left corner
     - faces
   * - trie levels 6 to 1
     - ``u_trie6`` to ``u_trie1``
     - R0
     - x 16.32 + 45.25 k (k = 0 for level 6 to 5 for level 1), y 2.16
     - its own channel on the west
   * - route banks
     - ``u_route0``, ``u_route1``
     - MY
     - x 32.85 and 61.57, y 60.96
     - the channel on the east
   * - object banks 0 and 1
     - ``u_obj0``, ``u_obj1``
     - MY
     - x 90.29 and 119.01, y 60.96
     - the channel on the east, then the hub
   * - trie level 0
     - ``u_trie0``
     - R0
     - x 212.28, y 60.96
     - the hub
   * - object banks 2 and 3
     - ``u_obj2``, ``u_obj3``
     - R0
     - x 288.82 and 317.54, y 60.96
     - the hub, and the channel between them

The south band holds the trie levels from east to west in walk order, with a 12 channel on the west side of each level. A pointer leaves one level and enters the next within about 45, which is what the one-cycle level-to-level step needs. Level 1 sits at the east end, under the east half of the hub, so trie level 0 in the hub feeds it over a short distance.

The middle band starts 12 above the trie band, so a horizontal channel runs between the bands. The route banks sit above trie level 6, which addresses them, with their east edge in line with that level's. The object banks 0 and 1 follow, then the hub, then object banks 2 and 3 with bank 3 on the core's east edge. The hub is 153 wide and 84 high and holds the work queue, walker, updater, resolver control and trie level 0. Trie level 0 stands at the hub's centre line and at the foot of the band, where the four object banks' address bits meet and the way down to trie level 1 is short. The west end of the middle band, 28 wide, holds the AXI4-Lite, TAP and BIST status logic next to their pins. The north band, 22 high, holds the event input and swap output registers under their pins.

Channels and blockages
----------------------

Every macro has a 2.0 halo in which no row is made, so no standard cell is placed there. Rows left shorter than 6.0 beside a macro are dropped, because such a piece could miss both supplies' M5 straps. The BIST multiplexers and comparators of each macro sit in its channel, next to its pins. Soft placement blockages cover the last 4.0 of every channel where it opens into another channel: the north end of the six trie channels and both ends of the four channels between banks. Global placement keeps logic out of these mouths, and later buffers may still use them.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - order and pitch
   * - north
     - ``evt_data[0..71]``, ``swp_data[0..47]``, ``evt_valid``, ``evt_ready``, ``swp_valid``, ``swp_ready``
     - M5
     - west to east as in ``doc/pin_order.csv``, 124 pins evenly over the core width, pitch 2.66
   * - west
     - ``tck``, ``trst_n``, ``tap_tms``, ``tap_tdi``, ``tap_tdo``, then the AXI4-Lite channels in port order
     - M4
     - south to north, 111 pins over the core height less 4.0 at each end, pitch 1.41
   * - south
     - ``aresetn``, ``aclk``, ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``
     - M5
     - at the centre, pitch 1.0, ``clk`` at the core's centre line
   * - south
     - ``scan_in[k]``, ``scan_out[k]``
     - M5
     - one pair for each chain, 16 pairs spread west to east, moved clear of the centre group

Pin positions are snapped to the layer's tracks. The neighbours on the north side read the order file, so it is the one place where the north order is kept.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps, VDD and VSS pairs
     - 0.12
     - 2.7 (5.4 in every layout up to run ``2026-12-27-tap-crossings``)
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - sparse vertical straps
     - 0.544
     - 25.0
   * - M8
     - horizontal straps, VDD and VSS alternating over the core
     - 1.6
     - 5.556 a pair
   * - M9
     - vertical straps, VDD and VSS alternating over the core
     - 1.6
     - 5.556 a pair

Signals use M2 to M7, and M8 and M9 carry only the supplies. The bumps form a 6 by 3 array on a 50 pitch, centred on the die, with VDD and VSS alternating in a checkerboard. Nine strap pairs fit a bump pitch, so each bump sits between a VDD and a VSS strap and its 16 um pad covers three M9 straps of its own net. The flow writes four feed points along the pad on each of these straps to ``bumps.csv`` for the drop analysis. M8 ends one M6 pitch below the core's top edge, so the M7 straps keep their length.

With strap pairs under the bump rows and columns alone, the all-macro BIST dropped 6.44% on VDD (run ``2026-12-23-full-pass``), because each bump fed a single strap of 0.25 ohm/um and the current spread along it at about 1 mV a micrometre. With the straps over the whole core it dropped 2.30% on VDD and 2.18% on VSS (run ``2026-12-23-grid-straps``), and the signed-off layout drops 2.21% on VDD and 2.08% on VSS at 87.7 mW (run ``2026-12-25-whole-signoff``). Of the 16.1 mV at the worst cell in run ``2026-12-23-grid-straps``, about 9.5 mV arose in M5 and below, in the two south channels beside the trie macros (x 97 to 105 and 142 to 150), which are 8 wide and get a single M5 strap of each net. That channel set the worst drop again in run
``2026-12-27-tap-crossings``, at 2.4953% against 2.4%: its rails run from x = 96.822 to 104.814 and meet the
straps at x = 101.96 (VDD) and 101.77 (VSS) only, since the next VDD strap, at 96.55 to 96.67, ends short of the
rails' start. The worst cells stand at the rails' west end, beside tree and wire buffers that draw 0.82 mW in 6 by
15. Straps that meet both ends of the rows in each 8-wide channel are the mend, and they need a new layout. Sign-off's
own drop script on a copy of that layout with the grid rebuilt at an M5 pitch of 2.7 read 1.54%, so the grid now
has M5 at that pitch. The trial run ``2026-12-27-m5-half-pitch`` took the same RTL to global route with it: 2% fewer
routing resources (6.6% on M5), no overflow, and setup and hold met after the global route's repair. Run
``2026-12-27-trst-bits`` routed a layout with it in detail with no violation (57 minutes at 12 threads), but stopped
before the finish, so the drop of this grid has not been measured on a routed layout or signed off. Each macro has a grid of its own that joins its M4 supply rails to the M5 straps passing over it. The M6 to M7 and M8 to M9 via arrays use a cut pitch of 0.078 and 0.114, because the tool's default arrays break the kit's cut spacing there.

Constraints at the ports
------------------------

Every input is driven by a BUFx4 (RVT), the size of a neighbour's output buffer. Every output is loaded with 10 fF, which is about 50 of wire to the neighbour at 0.173 fF per micrometre plus a register's input. The port budgets count from the mean clock arrival at the port registers.

Each budget takes as its reference the register whose latency is nearest the mean when the SDC is read, so every stage from the clock tree on reads the SDC after its parasitics are estimated or extracted. Read before extraction, the routed repair took a reference register 20 ps later than sign-off's and saw 17.1 ps of hold slack on ``evt_data[51]``, where sign-off saw -3.9 ps (run ``2026-12-24-copies-balance``).

Timing repair and threshold voltages
------------------------------------

Repair runs with the SS and FF corners loaded together, each with every threshold voltage of the kit and the
macros' typical views, and with the derates of the SDC. ``scan_en`` is left free in the flow, so shift paths are
repaired along with the functional ones. At placement, setup repair first sizes among LVT and RVT cells and then
allows SLVT for the paths that still fail. Hold is repaired at FF with a margin of 20 ps, at placement and again
on the clock tree and after global routing. SLVT cells must stay at or below 32% of the cells (taps, fill and
macros not counted), and the floorplan check measures the share on every database it reads.

While the RTL misses the clock period by more than 100 ps, each setup pass works only on the worst 5% of the
failing endpoints, so a run reaches routing in hours. The limit is ``setup_endpoint_pct`` in the flow settings.

The functional constraints take no hold check on the paths from ``rst_n`` and ``aresetn``, because both resets
are asserted asynchronously. In scan test the tester drives them, and the first stage of each reset
synchronizer then has a hold check. From the clock tree on, the flow gives both ports a minimum input delay of
zero from the mean clock arrival, so hold repair covers those paths in every stage.

Design repair at global route keeps a margin of 25% on slew and 15% on load, because detailed routing adds wire
to the global router's estimate.

At global route, setup and hold are repaired, the repaired cells are legalized and their nets routed again, and
then setup and hold are repaired once more on the new estimate. Legalizing and routing the first round's cells took
setup from -10.5 to -84.7 ps (run ``2026-12-24-head-entry``). The second round starts from that state and ended at
0.5 ps with 118 endpoints to repair (run ``2026-12-24-slot-copies``). In run ``2026-12-25-whole-signoff`` the stage
ended with setup and hold met.

Clock tree
----------

``clk`` and ``aclk`` enter next to each other at the centre of the south edge, and ``tck`` enters on the west
edge. Each clock has its own tree of BUFx12 (LVT) buffers, with clock wires estimated on M5 (about 19 ohm/um,
against the platform's default of 51). The 13 macro clock pins are detached while the trees are built, because
the tree builder would give them a tree of their own that clocks them ahead of their registers. Afterwards each
macro pin joins the leaf net of the nearest register that was on the macro's own ``clk`` net before the tree,
so no macro is clocked from behind a clock gate.

The tree builder places its branch buffers on a regular grid and then legalizes every buffer that falls on a macro
to the macro's nearest edge, which is often the side away from the branch's loads. Such a buffer drives up to 16
leaf buffers over 100 to 150 um of wire, and in the global route of run ``2026-12-23-frozen-full`` a leaf buffer at
the far end of such a net was clocked 157 ps after its driver. After the tree is built, every tree buffer more than
10 um from the centre of its loads is moved to that centre, from the leaves up to the root, so the long wire lands
on the parent's net, where it has a single load.

The tree builder then leaves the two halves of the ``clk`` register tree apart in mean latency (381.0 against 364.8
ps in run ``2026-12-24-select-copies``), while the subtrees within each half agree within 1 ps. At the root and at
the two branch points below it, a subtree whose registers are clocked earlier than its sibling's by more than half
a buffer delay (10 ps) gets tree buffers at its root, one for each 20 ps. Deeper branch points are left as built.

``clk`` and ``aclk`` are timed together, so the mean clock latency at the registers on paths between them must
match. The ``aclk`` tree has three levels against seven for ``clk``, so buffers are added at the ``aclk`` root
until the two means at SS lie within 10 ps. After the tree the SDC is read again, so the port budgets count from
the measured mean arrival, and setup and hold are repaired.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks in run ``2026-12-25-whole-signoff``
     - levels
     - balance
   * - ``clk``
     - 8,934 registers and 13 macros
     - 7
     - the reference
   * - ``aclk``
     - 111 registers
     - 3, after the root buffers
     - crossing registers within 10 ps of ``clk``'s at SS
   * - ``tck``
     - 153 registers
     - 2
     - asynchronous, not balanced

After the routed repair of run ``2026-12-25-whole-signoff`` the crossing registers are 8.7 ps apart at SS and
18.4 ps at FF.

Routing
-------

Signals are routed on M2 to M7 and clocks on M4 to M7. The macros block M1 to M4 over their whole area, so every
horizontal route that crosses the middle or the south band uses M6. A trial global route with capacity reductions
of 0.2 to 0.45 on every layer overflowed 1,624 times (run ``2026-12-22-cts-trial``), almost all on M6 and M4 over
object bank 1 and the trie levels below it. With the horizontal layers given nearly all their tracks the overflow
fell to 145 after five rounds, and the full global route ended with none after ten extra rounds, at 28% of the
tracks in use (run ``2026-12-22-flow-to-route``). In run ``2026-12-25-whole-signoff`` it ended with no overflow at
27% of the tracks, every layer under 42%.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - capacity reduction for global routing
   * - M2
     - horizontal
     - 0.25
   * - M3
     - vertical
     - 0.20
   * - M4
     - horizontal
     - 0.05
   * - M5
     - vertical
     - 0.20
   * - M6
     - horizontal
     - 0
   * - M7
     - vertical
     - 0.20

Each run of 16 neighbours along a scan chain gets its own BUFx4 on the scan enable, placed at the run's centre
when the chains are stitched. Repair had given one buffer up to 88 scan enable pins of about 1 fF each, spread
over 20 um, and on routed wires the far pins saw up to 491 ps of slew against the limit of 320 ps (run
``2026-12-24-routed-eco-trials``).

Cells with a pin on 70% or more of their tracks (AO33*, OA33*, AND4x1, AND5x1, OR4x1, OR5x1 and AO32x1) are kept
out of synthesis and repair. The work queue's depth read at dequeue packed OA33x2 and AND4x1 cells into one window
of the hub, where over 500 wires from the depth registers and the in-flight mask end, and the detailed router left
shorts between their input pins there for more than 30 rounds, with or without padding. Without those cells the
route is clean after ten rounds (run ``2026-12-24-pin-dense-cells``). The detailed route stops after 30 rounds, and
the sign-off DRC lists what it leaves.

Routed repair
-------------

The placement and global-route estimates miss the extracted parasitics by tens of picoseconds on long nets, so a
repair stage works on the routed design, and the cleanup stage below follows it. The routing stage extracts the
parasitics after it has saved its database, and the repair reads them from that file. Extraction reorders the wires
in memory, and a detailed route in the same session then read every routed net as a short (over three million
markers within its first round). A database saved after such an extraction also loses the router's patches: the
repaired database of run ``2026-12-25-third-round`` broke 47,338 routing rules at sign-off. The repair therefore
writes a copy of its database for each extraction and extracts it in a process of its own, which gave the routing
stage's SPEF again to the byte. The stage repairs slew and load, then hold with a margin of 10 ps, and legalizes
only the cells that were added or resized, with every other cell locked. The global router updates the guides of
every net whose pins changed, the wires of those nets are removed, and the detailed router routes them while it
keeps every other net as it was. Antenna repair follows as in the routing stage.

The stage does not use the resizer's full setup repair, only its sizing and pin swaps in the third round below.
The resizer has no parasitics for the nets that it makes, so its setup repair underrated exactly the new wires and
made the extracted WNS worse on both routed databases where it was tried (runs ``2026-12-23-routed-repair`` and
``2026-12-24-routed-repair-clean``). Without it the stage cleared hold and
load at a cost of 0.6 ps of setup (run ``2026-12-24-routed-repair-hold``). ``FINISH_FROM=route`` finishes from the
routed design instead.

Routing moves the clock latencies again. On extracted wires the west half of the register tree was 21 ps later
than the east half, and ``aclk`` reached the crossing registers 35 ps before ``clk`` (run
``2026-12-24-copies-balance``). Before its repair, the stage measures both trees once on the extracted parasitics
and pads the earlier half below the root and the earlier tree at the crossing, one BUFx12 for each 25 ps, which is
what one such buffer added at SS in the tree stage. The new buffers' nets carry no extracted wire until the
stage's own extraction, so nothing is measured again in between.

Padding a half delays every path that leaves it. Padded by its mean, the east half delayed the launch of the worst
path by 48 ps (run ``2026-12-24-routed-balance``). Each count of buffers up to the balanced one is therefore scored
by the worst setup slack that it would leave on the paths within 100 ps of failing, and the best count is taken,
the larger one on a tie.

The resizer estimates each net's wire from its pins, so a routed detour passes its slew repair. A NAND2x1 drove
27 fF of detour at 480 ps in that run, with the same capacitance in the flow's extraction and in sign-off's.
After the resizer's design repair, each net that is still over a slew limit on the extracted wires gets a BUFx6f
at its driver.

Sign-off limits clock pin slew to 60 ps at the typical corner, which the flow does not load. At SS the same pins
read 1.2 times their typical slew (76.1 against 63.5 ps in run ``2026-12-24-routed-balance``), so a leaf of any
tree whose registers read over 66 ps at SS is split. The registers on the side of the buffer that has fewer of
them move to a second BUFx12 on the same input net at their centre, and the first buffer moves to the centre of
the rest. The one leaf over the limit in that run drove registers 72 um to either side.

The nets that this round makes carry no extracted wire while it repairs hold. In the trial ahead of run
``2026-12-24-head-entry`` a split leaf then missed hold by 28.5 ps once routed. So the stage extracts the routed
round, repairs slew and hold again on the extraction, and routes that second round's cells the same way.

The stage first swaps every LVT or RVT logic cell on a failing path to its SLVT twin, in up to four rounds, and
repeats the swap on the final extraction. The kit's three threshold voltages share each cell's
layout apart from the implant layers, so the swap touches no wire. In run ``2026-12-24-routed-eco-trials`` the swap,
made before the detailed route, left the router's first round with 10,741 violations against 1,481. Made after it,
on the route of run ``2026-12-24-copies-balance``, it took setup from -71.2 to -60.4 ps (TNS -31.9 to -12.4 ns) with
hold unchanged.

The paths that the swap leaves are mended by useful skew, planned on the swapped design together with the first
round. In run ``2026-12-24-slot-copies`` every path that still failed began at the updater's slot ring head, and
most of the registers that they reached had 200 ps or more of setup slack on their own output paths. The clock of each
failing capture register is delayed by BUFx12 buffers between its leaf and its clock pin, one for each 25 ps that
it needs with a margin of 10 ps, and only as many as its output paths and its hold at FF allow, with FF taken to
see 0.7 of the delay at SS. Registers on port paths keep their clock, since their latency sets the port budgets.
That test runs under the functional case analysis, and in capture mode the resets reach 1,895 registers through
the synchronizers' bypass, so every moved register is also kept inside the port skew window around its clock's
mean (5% of the period) less 10 ps, at SS and FF. Without that limit one register ended 76.5 ps after the mean
against 58.8 (run ``2026-12-25-separate-extraction``).
The hold of a scan input whose path has more than 200 ps of setup slack does not limit the count, because the hold
repair that follows pads that path. At the end of run ``2026-12-25-whole-run`` the scan input's hold (21 to 45 ps)
had held back 9 of the 26 failing registers, among them the worst, ``head_entry[44]`` (-45.1 ps), whose data input
had 124 ps of hold. The first round's hold repair and the second round's extraction then check the moved registers
like any other.

A third round works on the second round's extraction. It swaps threshold voltages again, puts an SLVT BUFx6f at the
driver of each net on a failing path whose load pin reads more than 150 ps of slew, plans useful skew again on the
result, and lets the resizer size cells and swap pins on the failing paths with a margin of 5 ps, before hold repair
and the route of the changed nets. The worst endpoint of run ``2026-12-25-whole-run`` was fed by a NOR2x2 placed
95 um away at 196 ps of slew, a net within its limit that the slew repair leaves alone. The resizer reads each net
that it touches from its pins, so the round is judged only on the extraction that follows, and the threshold
voltage swap runs once more on that extraction.

The last step swaps registers, which the threshold voltage swap leaves alone. Every register on a path within 10 ps
of failing takes its SLVT twin, and goes back where one of its pins then has less hold than the 10 ps margin and
less than before. The twins share the layout, so no wire changes. In run ``2026-12-25-register-vt`` the step swapped
18 registers and took the last failing path, from the slot ring head to ``ctx_old_route[8]``, from -1.7 to +6.2 ps.
In the whole run ``2026-12-25-whole-signoff`` it swapped 9 registers, and setup ended at +10.9 ps.

Cleanup after the routed repair
-------------------------------

The routed repair checks slew in its first two rounds only, and its remedy, a strong buffer at the driver, cannot
reach a slew that comes from the wire. In run ``2026-12-26-rtl-repairs`` a scan enable net of 30 loads, spread over
52 by 44 um behind such a buffer, read 359.5 ps at sign-off and by the flow's extraction alike, against the limit
of 320 ps, and 343 ps at FF. The same run's repair rounds also left 261 router violations,
most between a net of the round and an untouched net, that no round cleared.

The stage ``eco_clean`` follows the routed repair and reads its database and last extraction. Every net over 0.85
of the slew limit (272 ps) gets a BUFx6f at its driver; a net of more than eight loads first has them split in
halves across their longer side until each group has at most eight pins within 40 um of half perimeter, and each
group gets a BUFx6f at its centre. Only the new buffers are legalized, the global router updates the guides, and the
wires of the changed nets and of the nets in the routed repair's last violation report are destroyed and routed
again, with antenna repair as in the routing stage. A copy is extracted by a process of its own, and further rounds,
three at most, take every net still over 0.9 of the limit (288 ps).

Each round also mends slow wires on the paths within 5 ps of failing. A net whose load pin on such a path reads more
than 120 ps of slew gets a BUFx6f (SLVT). Where its driver is already a strong buffer and its loads lie 10 um or more
away, spread over a box whose half perimeter is at least that distance, the new buffer goes to the centre of the
loads. Any other driver that is not a strong buffer gets it beside itself. In run ``2026-12-27-tap-crossings`` the
routed repair's third round had put a BUFx6f at the driver of a row select net whose ten loads spread over 53 um in
x. The far loads read 212 ps of slew through 68 ps of wire, and 19 of the 20 failing endpoints ran through it. No
cell moves. A buffer that alone loaded its input net used to move to the centre of its loads, and in run
``2026-12-27-trst-bits`` the driver of its input net then drove the long wire instead (265.7 ps after a move of
47 um, with ``seq_mask[0]`` at -187.0 ps after the round). The new cells are legalized with the slew buffers, and
their nets are routed again like the rest. On the routed repair of run ``2026-12-27-trst-bits`` this rule also made
the worst path worse, from -37.5 to -136.5 ps after the first round and -311.6 ps after the second, where a new
buffer at the centre of ten loads read 298.8 ps of slew at them. The stage does not close that layout.

Each round also holds the registers on port paths to the port skew window. In capture mode ``rst_n`` and
``aresetn`` reach every register that they reset through the synchronizers' bypass, so 2,015 ``clk`` registers count
as port registers, and each must lie within 5% of the period (58.8 ps) of their mean clock arrival at SS and at FF.
In run ``2026-12-27-tap-crossings`` the tree itself put three registers of one leaf 63.1 ps after that mean, which
the routed repair, judging only the registers that it delays, did not see. The stage traces the port registers from
every input but the clocks and the two test controls and back from every output, with constant test controls traced
through, and measures them against the window less 10 ps. A late register moves to the leaf within 40 um whose
latest register leaves it inside that, the latest such leaf, if its data pins have the setup slack for the earlier
clock. An early one gets as many BUFx12 of its own as bring it inside (25 ps each), if its output has the setup
slack. Their clock nets are routed again with the rest. ``aclk`` is not mended, since its window is twice as wide
(117.6 ps) and its port registers lay at most 61.8 ps from their mean in run ``2026-12-26-slew-clean``. After the last round the stage fails if a port register lies
more than 56.8 ps from the mean. The move's plan counts the latest register of the new leaf but not the wire from
its buffer to the moved register, and in run ``2026-12-27-trst-bits`` a register moved 38.1 um and planned 18.5 ps
earlier read 67.7 ps after the mean in the next round, against 51.7 ps before.

When the router stops on a pin without access point (DRT-1231), the stage writes the pin and its round to
``eco_clean_no_access.txt`` in the build folder and stops. The Makefile then runs it again in a new session, at most
eight times, and that session destroys the wires of the pin's net before the round's first route. The routed repair
does the same. In two runs, destroying the net's wires and routing again within the stopped session got past the
pin, but the router then kept the violations that it had counted when it stopped, to the end (261 in run
``2026-12-26-rtl-repairs``, 3,798 in run ``2026-12-27-tap-crossings``, each the exact count at the stop). Sign-off extracts with the same rules,
and its SPEF of run ``2026-12-26-slew-clean`` equals the flow's but for the date; the margins cover slews that move
by a few picoseconds when other nets are routed beside them. The stage fails on any router violation or slow net left, and stage ``eco_hold`` follows it. In
run ``2026-12-26-slew-clean`` its first round put 161 buffers on 109 nets and its second one on one net, both routed
clean, and the worst slew at sign-off was 282.5 ps.

Hold after the cleanup
----------------------

The cleanup stage's buffers make paths faster, and it repairs no hold. In run ``2026-12-27-tap-crossings`` it ended
with hold missed at FF by 6.4 ps (TNS 9.8 ps): a slew buffer on the net of ``trie_wdata[35]`` fed the scan input
of ``trie_wdata[41]`` and the write data of trie level 4's macro. The stage ``eco_hold`` follows it and reads its
database and last extraction, with the reset ports' hold constraints of the routed repair. It repairs hold with the
routed repair's margin of 10 ps, legalizes only the new and resized cells, routes their nets again like the
cleanup, and extracts a copy by a process of its own. A second round works on that extraction, and the stage fails
if hold is still missed after it. The finish stage starts from it.

Closure
-------

The table follows each class of sign-off check from the first full pass (run ``2026-12-23-full-pass``) to run
``2026-12-25-whole-signoff``, the whole run that signed the design off and gives the margins. A class is closed by the
first run whose sign-off met its limit where no later sign-off missed it. Each figure comes from the run record
named above or in its cell.

.. list-table::
   :header-rows: 1

   * - class
     - first full pass
     - closed by
     - fix at the cause
     - margin at sign-off
   * - setup
     - -301.4 ps at SS, 5,140 endpoints
     - ``2026-12-25-register-vt``, +6.2 ps
     - slot ring, select register copies and a head entry register in the RTL, then the routed repair with useful
       skew, a third round and SLVT registers
     - +10.9 ps at SS
   * - hold
     - -3.3 ps at FF in ``func``, -57.1 ps from ``aresetn`` in ``shift`` and ``capture``
     - ``2026-12-24-routed-balance``, met in every mode
     - reset inputs timed for hold from the tree on, hold repair on the routed design, SDC read after the parasitics
     - 8.4 ps at FF, after the 8 ps hold uncertainty
   * - slew and capacitance
     - 1,168 pins over 320 ps at SS (worst 601 ps), load met
     - ``2026-12-24-head-entry``, no pin over at any corner; missed again in ``2026-12-26-rtl-repairs`` (13 pins,
       359.5 ps) and met in ``2026-12-26-slew-clean``
     - one scan enable BUFx4 for each 16 flops, slew and load repair on the routed design, buffers at the drivers
       of slow routed nets, and the cleanup stage's buffers for groups of loads with a margin for sign-off's
       extraction
     - worst slew 319.5 ps at SS against 320 ps, worst load 19.25 fF at FF against 23.04 fF
   * - port skew
     - 103.0 ps in ``capture`` against 58.8 ps
     - ``2026-12-25-port-window``, 34.0 ps
     - useful skew keeps each moved register 10 ps inside the window
     - 48.9 ps against 58.8 ps in ``capture``
   * - clock pin slew
     - 99.1 ps at TT against 60 ps, 43 pins over
     - ``2026-12-24-head-entry``, 50.6 ps
     - routed repair splits each leaf whose registers read over 66 ps at SS
     - 55.1 ps at TT against 60 ps
   * - IR drop
     - none at sign-off, since the workload failed on the final netlist (6.44% on VDD after the run, 8.06% at
       1.25 times)
     - ``2026-12-23-grid-straps``, 2.30%
     - four feed points along each bump pad, M8 and M9 straps over the whole core
     - 2.21% at 87.7 mW against 2.4%, so 2.76% at 1.25 times against 3%
   * - routing and DRC
     - no overflow, no router violation, routing and DRC pass
     - ``2026-12-25-separate-extraction``
     - pin-dense cells kept out of mapping, each repair extraction in a process of its own
     - no overflow and no marker (DRC on 116 of 578 windows)
   * - LVS
     - passes
     - ``2026-12-25-separate-extraction``
     - each repair extraction in a process of its own
     - passes (wires traced to the cells' pins, no device extracted)
   * - cell count
     - 87,682 cells after the routed repair, taps and fill not counted
     - ``2026-12-23-full-pass``
     - none needed
     - 70,925 logic cells in the synthesized netlist against 150,000 (1.5 times the 100,000 of the limits), and
       93,050 after the routed repair
   * - SLVT share
     - 15.5% of cells
     - ``2026-12-23-full-pass``
     - none needed
     - 14.2% against 32%

The release run ``2026-12-25-release``, a whole run of commit ``eab1394`` from an empty build folder, left these
margins: setup +6.2 ps at SS, hold 9.6 ps at FF, worst slew 318.9 ps against 320 and load 20.03 fF against 23.04,
port registers 34.0 ps from the mean against 58.8, clock pin slew 55.0 ps against 60, IR drop 2.24% at 87.8 mW
(2.80% at 1.25 times), SLVT share 13.8% of 92,716 cells, no overflow or router violation, no judged DRC marker on
116 of 578 windows, and LVS passing. It parted from run ``2026-12-25-whole-signoff`` at the detailed placement after
the clock tree, and the routed repair closed it.

The RTL with the repairs of findings IM-19 to IM-21 was laid out from the RTL in run
``2026-12-26-rtl-repairs`` and taken through the cleanup stage in run ``2026-12-26-slew-clean``, whose sign-off ends in
SIGNOFF OPEN with only the recursive full-table goal open. It left these margins: setup +9.5 ps at SS, hold 6.7 ps at
FF, worst slew 282.5 ps against 320 and load 19.29 fF against 23.04, ``clk`` port registers 44.3 ps from the mean
against 58.8, clock pin slew 52.3 ps against 60, IR drop 2.39% at 89.9 mW (2.99% at 1.25 times, the smallest margin),
SLVT share 14.0% of 93,625 cells, no router violation, no judged DRC marker on 116 of 578 windows, and LVS passing.

The current RTL adds the mends of findings IM-23 and IM-24 to the TAP crossings. Its run
``2026-12-27-tap-crossings`` left setup at -40.0 ps after the global route's repair, where the earlier runs met it,
and the routed repair ended at -20.6 ps on the updater's window read data registers, with no router violation. The
cleanup stage, with its slow-wire mends and its rerun after a pin without access point, met setup, and the hold
stage mended the hold misses that the cleanup's buffers made. Its sign-off failed on two classes that had closed
before: IR drop, 2.4953% on VDD at 91.09 mW against 2.4%, and port skew in ``capture``, 63.1 ps against 58.8 on
three registers of one leaf buffer of the tree. Setup was +1.8 ps at SS and hold 8.8 ps at FF in every mode. The
drop peaks at the west end of the rows in the channel between trie levels 5 and 4 (Power grid), and both classes
need a new layout.
