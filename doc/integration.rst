Integration notes
=================

Lahtiro-NHR is delivered as one hard block, ``nhr``, a 2:1 rectangle of 333.72 by 166.86 um (55,684.5 um\ :sup:`2`, core 325.08 by 162.54 um) with its long edge north. It sits under the channel shared by the FIB update engine and the forwarding pipeline, takes its tables from software over AXI4-Lite, and is tested through scan and through a memory BIST that the chip's test controller reaches through the block's TAP. The behaviour at the ports is given in the chapter Interface.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - clock
     - period
     - what the chip provides
   * - ``clk``
     - 1.176 ns
     - core clock, 850 MHz
   * - ``aclk``
     - 2.352 ns
     - ``clk`` divided by two in the chip's clock controller, rising edges aligned with every second rising edge of ``clk`` at the block's pins
   * - ``tck``
     - 40 ns
     - test clock, asynchronous to both

The crossing between ``clk`` and ``aclk`` is synchronous. It has no synchronizers and is closed by timing analysis, with the block's ``aclk`` tree balanced against its ``clk`` tree at the crossing registers. The block's constraints therefore assume that the two clocks arrive at their pins in phase, with only the specified uncertainty between them (35 ps setup, 8 ps hold). Any offset that the clock controller adds between the pins comes straight out of the crossing's hold or setup margin. The crossing paths are internal, so the Liberty model does not show them. If the controller cannot hold the pins in phase, the chip team should time the crossing with the block's netlist and SPEF.

In ``shift`` both ``clk`` and ``aclk`` run at 10 ns. Lockup latches at every crossing of a chain between the two trees absorb their skew.

The block's trees give these insertion delays from the clock pins to the register clock pins, with extracted parasitics (release run ``2026-12-25-release``). The ``clk`` skew includes the useful skew of the routed repair, which delays the clocks of some capture registers. The chip's clock tree should balance to the mean.

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - mean at SS
     - skew at SS
     - mean at FF
     - skew at FF
   * - ``clk``
     - 8,934
     - 412.2 ps
     - 71.0 ps
     - 244.5 ps
     - 51.9 ps
   * - ``aclk``
     - 111
     - 394.9 ps
     - 77.7 ps
     - 243.3 ps
     - 61.6 ps
   * - ``tck``
     - 153
     - 108.6 ps
     - 18.2 ps
     - 63.9 ps
     - 10.4 ps

At the crossing registers ``aclk`` arrives 4.8 ps before ``clk`` at SS and 1.5 ps after it at FF.

Resets
------

Each clock has its own active-low reset. ``rst_n`` and ``aresetn`` are synchronized inside the block on both edges, so they can be driven at any time. ``trst_n`` is an asynchronous reset of the TAP and works with ``tck`` stopped. The minimum lengths below, and what each reset alone does, are specified in Interface, Resets.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - reset
     - minimum length
     - clock that must run during it
   * - ``rst_n``
     - 8 ``clk`` cycles
     - ``clk``, and ``aclk`` so that the AXI4-Lite side sees the core in reset
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - ``aclk`` and ``clk``
   * - ``trst_n``
     - 40 ns
     - none

At power-up all three resets should be asserted together and held until ``clk`` and ``aclk`` run. ``trst_n`` must be asserted at power-up even if the TAP is not used, because the TAP's BIST requests cross into the core as a toggle, so an unreset TAP could start a run, and the BIST report needs a known toggle returned from the TAP. The resets can be released in any order. Core registers answer SLVERR until ``rst_n`` has been released through its synchronizer. The release reaches the core registers four or five ``clk`` edges after the pin rises and the AXI4-Lite side up to one ``aclk`` edge later, so software should wait about six ``clk`` cycles before its first access to them.

After every core reset the tracker is disabled. The tables keep their contents through ``rst_n`` alone, and software brings the block up in this order:

1. Write or check the tables through the window.
2. Write ``UNRES_LIST`` with the head and tail of the unresolved list, which a core reset clears.
3. Set ``CTRL.enable``, with ``CTRL.resync`` when the tables were kept, so that every valid object is looked up and sends one swap.

``aresetn`` alone loses an AXI4-Lite access in flight and aborts a BIST run started over AXI4-Lite. ``trst_n`` alone aborts a run started from the TAP.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - edge
     - ports
     - order
   * - north
     - ``evt_valid``, ``evt_data[71:0]``, ``evt_ready``, ``swp_valid``, ``swp_data[47:0]``, ``swp_ready``
     - from west to east ``evt_data[0]`` to ``evt_data[71]``, ``swp_data[0]`` to ``swp_data[47]``, then ``evt_valid``, ``evt_ready``, ``swp_valid``, ``swp_ready``
   * - west
     - ``axi_*``, ``tck``, ``trst_n``, ``tap_*``
     - given in the floorplan chapter
   * - south
     - ``aclk``, ``aresetn``, ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``aresetn``, ``aclk``, ``clk``, ``rst_n``, ``scan_en`` and ``scan_mode`` from west to east at the centre, ``clk`` on the centre line, and the scan ends spread along the edge

Pins are 0.024 by 0.384 um, on M5 on the north and south edges and on M4 on the west edge. The north edge carries 124 pins over 325 um, an average pitch of about 2.6 um. The order matches the neighbours' pins, so the two wide buses cross the channel without turns. The buses are registered under their pins, and their outside budgets are 0.530 ns for the event bus and 0.470 ns for the swap bus.

Scan and BIST
-------------

``scan_mode`` is a static test-mode input. At 1 it bypasses the reset synchronizers. ``scan_en`` selects shift and is the test enable of the block's only clock gate, the BIST compare gate, so it opens that gate in shift. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``, stitched in placement order, with lengths within five flip-flops of each other. The scan flip-flop has only an inverted output, so data inverts at each stage, and the scan-chain definition gives each chain's cells in order with their inversion. Shift runs at 100 MHz. The TAP and the reset synchronizers are not on the chains, and the macros are covered by the BIST instead.

The BIST runs March C- with a solid and a checkerboard background on all 13 macros at once, at the functional clock. A run from the TAP took 5,152 ``clk`` cycles from Update-DR to ``done`` in the bench (release run ``2026-12-25-release``), on the RTL and on the final netlist. It is started either over AXI4-Lite (``BIST_CTRL``) or through the TAP (instruction ``BIST_CTRL``), and the results are read over AXI4-Lite (``BIST_STATUS``, ``BIST_RESULT``) or through the TAP (instruction ``BIST_STATUS``). The TAP has a 4-bit instruction register and IDCODE 0x1D4E5001, for the test controller's chain description. The chapter Memory BIST is the operating note, with the instruction codes, the steps of a run and the register layouts.

A run first holds the tracker and waits until it is idle. It overwrites every table and ends with the tracker disabled, so software must reload the tables and bring the block up again as under Resets.

Hand-off views
--------------

``make views`` writes the views to ``build/nhr/views/`` with a ``MANIFEST`` that names the commit and run that made them and gives each file's size and SHA-256. ``make check-views`` reads each one back in a session of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - contents
   * - ``nhr.gds``
     - final layout, with the kit's cells and the fakeram macro views referenced by name
   * - ``nhr.lef``
     - abstract of the 333.72 by 166.86 um outline, with the signal pins on their edges, the VDD and VSS pins on the M9 straps and obstructions on M1 to M7
   * - ``nhr.v``
     - final Verilog netlist with the scan chains stitched
   * - ``nhr_ss.spef``, ``nhr_ff.spef``
     - parasitics of the final layout. The kit has one extraction rule set, so the two files are equal apart from their date, and the corners differ by their Liberty alone
   * - ``nhr_ss.lib``, ``nhr_ff.lib``
     - timing models at SS and FF, each written in a session with that corner alone and without the input driving cell. The fakeram views are typical only and derated by 10%, so the arcs through the macros are estimates. VDD and VSS appear as plain input pins
   * - ``nhr_func.sdc``, ``nhr_shift.sdc``, ``nhr_capture.sdc``, ``nhr_mbist.sdc``
     - the constraints of each mode, complete in one file, with every exception and its reason
   * - ``nhr_chains.txt``
     - the 16 scan chains, their cells in shift order, their lengths and the inversion at each cell
   * - ``nhr_bist.rst``
     - the chapter Memory BIST, the operating note of the BIST

The port budgets of the delivered SDC are numbers against the clocks, for use with propagated clocks. Each ``-max`` delay includes the late clock arrival at SS of a register near the tree's mean, and each ``-min`` delay the early arrival at FF, so the files give the sign-off's setup slack at SS and hold slack at FF. At the other corner the input delays are pessimistic and the output delays optimistic by the difference in insertion delay. In ``shift`` the file also holds the SE pin of the BIST compare clock gate at 0, because OpenSTA passes no clock through the kit's clock gate with SE held at 1. The clock passes the gate either way.

Power and bumps
---------------

The block has one supply pair, VDD and VSS, at 0.63 V in the SS corner. Signals are routed on M2 to M7. M8 and M9 carry power only, with straps under a bump array on a 50 um pitch, VDD and VSS alternating, which gives about 18 bump sites over the block. The chip's bumps must land on that pitch over the block's straps.

Power was measured on the final netlist at the TT corner, with the activity of the bench's gate-level run over each workload's window. The macros' share is what their Liberty views and the specified figures give (2 mW for each 256x128 and 64x256 macro, 1 mW for the 256x32), so it is an estimate. Glitch power is left out, because the activity comes from a run without cell delays.

.. list-table::
   :header-rows: 1

   * - workload
     - window
     - total
     - macros
     - clock tree
     - leakage
     - run
   * - all-macro BIST (``test=bist``)
     - start to ``done``, 6,028 ns
     - 87.8 mW
     - 57.4 mW
     - 9.3 mW
     - 1.9 mW
     - ``2026-12-25-release``
   * - full-table change (``test=workload``)
     - three changes and the table reads between them, 4,878 ns
     - 83.2 mW
     - 57.6 mW
     - 9.1 mW
     - 1.9 mW
     - ``2026-12-25-release``

The BIST run draws more and is the workload of the drop analysis. The static drop limit at its own power is 2.4% per rail, 15.1 mV, counted from the bumps, which gives 3% at 1.25 times that power. At 87.8 mW the drop is 2.24% on VDD and 2.08% on VSS (release run ``2026-12-25-release``), so about 2.8% at 1.25 times. Drop in the package and bumps is the chip's.
