Interface
=========

Lahtiro-NHR is seen from outside through six interfaces: the core clock and reset, the event bus from the FIB update engine, the swap bus to the forwarding pipeline, the AXI4-Lite slave, the IEEE 1149.1 TAP and the scan ports. This chapter gives every port, word layout, register and rule that a testbench needs.

The block is built with ``NUM_OBJECTS`` = 768 objects, numbered 0 to 767. Object numbers are 10 bits wide everywhere, and a number at or above ``NUM_OBJECTS`` names no object. A window access to such an object row returns SLVERR, a recursive update that names one is refused, and a ``WALK`` mark of one is ignored. A bit marked reserved is written as zero and read as zero unless stated otherwise.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.176 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``evt_valid``
     - in
     - 1
     - ``clk``
     - event word valid
   * - ``evt_data``
     - in
     - 72
     - ``clk``
     - event word
   * - ``evt_ready``
     - out
     - 1
     - ``clk``
     - event accepted when high with ``evt_valid``
   * - ``swp_valid``
     - out
     - 1
     - ``clk``
     - swap word valid
   * - ``swp_data``
     - out
     - 48
     - ``clk``
     - swap word
   * - ``swp_ready``
     - in
     - 1
     - ``clk``
     - swap taken when high with ``swp_valid``
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, ``clk`` divided by two, rising edges aligned with every second ``clk`` rising edge
   * - ``aresetn``
     - in
     - 1
     - async
     - AXI4-Lite reset, active low
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     -
     - ``aclk``
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``aclk``
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     -
     - ``aclk``
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     -
     - ``aclk``
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``aclk``
     - read data channel
   * - ``tck``
     - in
     - 1
     -
     - test clock, 40 ns, asynchronous to ``clk``
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tap_tms``, ``tap_tdi``
     - in
     - 1
     - ``tck``
     - sampled on the rising edge of ``tck``
   * - ``tap_tdo``
     - out
     - 1
     - ``tck``
     - changes on the falling edge of ``tck``, driven as zero outside Shift-DR and Shift-IR
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - scan shift enable, also the test enable of the clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - test mode: bypasses the reset synchronizers
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - 16
     - ``clk``
     - scan chain ends; outside ``shift`` the value of ``scan_out`` is not specified (zero in the RTL, the last flip-flop of each chain once the chains are stitched)

Event word
----------

An event is accepted in a cycle in which ``evt_valid`` and ``evt_ready`` are both high. ``evt_data`` must not change while ``evt_valid`` is high and ``evt_ready`` is low. ``evt_valid`` may fall before the event is accepted, and the event is then not taken.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - kind
     - 0 route update, 1 withdrawal, 2 walk of one route, 3 walk of the unresolved list, 4 to 7 reserved
   * - 3
     - recursive
     - route update only: the value field names the next-hop object
   * - 12:4
     - route
     - route index, 0 to 511
   * - 18:13
     - length
     - prefix length, 0 to 32
   * - 50:19
     - prefix
     - IPv4 prefix
   * - 70:51
     - value
     - adjacency (direct update), or next-hop object in bits 60:51 with bits 70:61 zero (recursive update)
   * - 71
     - parity
     - even parity over bits 71:0

An event is refused, counted in ``EVT_REFUSED`` and otherwise ignored when its parity is wrong, its kind is reserved, its length is above 32, a recursive update has a non-zero bit in 70:61, or a recursive update names an object that is not valid or that carries another route (the object's carried route is valid and is not this route). A refused event is still accepted on the bus and counted in ``EVT_ACCEPTED`` as well. Fields that a kind does not use (prefix, length and value of a withdrawal or walk, route of a walk of the unresolved list) are not checked.

Kinds
~~~~~

Route update
  The route entry is read, its prefix, length, adjacency and recursive fields are written and its list head and tail are kept (valid is set). For a recursive update the named object's current adjacency is read and written into the route. If the old entry was recursive and this update is direct or names another object, the old next-hop object's carried route is cleared if it is this route. The named object's carried route is set to this route. A walk of depth 0 is then pushed for the route.

Withdrawal
  The route entry is read and its valid bit is cleared. If it was recursive, its next-hop object's carried route is cleared if it is this route. Its list is walked with depth 0. Objects on it keep their old adjacency until software removes the prefix from the trie and their lookup gives a new result, because the trie, not the route entry, decides resolution.

Walk of one route
  The route's list is walked with depth 0 and every object on it is marked. Nothing is written.

Walk of the unresolved list
  The unresolved list is walked with depth 0.

Withdrawal does not change the trie. Software keeps the trie and the route table consistent, under hold where list links could change.

Swap word
---------

A swap is sent for each dequeued object whose resolving route or adjacency changes, and for every valid object during a resync. ``swp_valid`` stays high, and ``swp_data`` stable, until the word is taken.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - object
     - object index
   * - 29:10
     - adjacency
     - the object's new adjacency (zero when unresolved)
   * - 38:30
     - route
     - the object's new resolving route (zero when unresolved)
   * - 40:39
     - depth
     - walk depth at which the object was marked, 0 to 3
   * - 41
     - moved
     - the resolving route changed, so the object was relinked
   * - 42
     - unresolved
     - the lookup ended in an empty entry
   * - 43
     - recursive
     - the object carries a recursive route
   * - 47:44
     - sequence
     - counts swaps modulo 16, starting at 0 after a core reset

Tables
------

The tables live in SRAM and survive a core reset. Software reaches them through the window registers. Bit fields of the object and route words are given below. Bits not listed are reserved.

The SRAM contents are unknown after power-up and after a BIST run. Before it sets enable, software must write every object row (an unused object gets a word with its valid bit clear), every route row that an object, an event or a recursive route names, and every trie node that a lookup can reach. A resync marks all ``NUM_OBJECTS`` objects, so an object row left unwritten can send a swap with random contents.

Object word (object table, ``NUM_OBJECTS`` rows, bank object[1:0], row object[9:2]):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - next-hop address
   * - 40:32
     - resolving route
   * - 60:41
     - adjacency
   * - 70:61, 71
     - next link, next valid
   * - 81:72, 82
     - prev link, prev valid
   * - 91:83, 92
     - carried route, carried valid
   * - 93
     - resolved
   * - 94
     - valid

Route word (route table, 512 rows, bank route[0], row route[8:1]):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - prefix
   * - 37:32
     - length
   * - 57:38
     - adjacency
   * - 58
     - recursive
   * - 68:59
     - next-hop object
   * - 78:69, 79
     - list head, head valid
   * - 89:80, 90
     - list tail, tail valid
   * - 91
     - valid

Trie entry (16 bits). Level 0 holds one entry per row in bits 15:0 of its 32-bit word, indexed by address[31:24]; bits 31:16 are stored and read back but not used. Level k (1 to 6) holds 16 entries per 256-bit row, entry i in bits 16i+15:16i, indexed by address[23-4(k-1):20-4(k-1)]. Row is the node number, 0 to 63.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:14
     - type: 0 empty, 1 leaf, 2 pointer, 3 treated as empty
   * - 8:0
     - route (leaf)
   * - 5:0
     - node of the next level (pointer)

A pointer at level 6 is treated as empty. A lookup reads level 0, then follows pointers; the first leaf gives the route, and an empty entry makes the object unresolved. An object with its valid bit clear is dequeued and dropped with no swap.

Resolution of an object
-----------------------

A dequeued object gets its route from the trie and, when resolved, its adjacency from that route's entry at the time of the write. The trie alone decides resolution, so a leaf resolves the object to its route whether or not the route's valid bit is set, and a withdrawn route keeps its dependents until software removes its prefix (Withdrawal). An unresolved object is stored with route and adjacency zero and the resolved flag clear. If the resolved flag differs from the object word, or the object is resolved and its route or adjacency differs from the word, the object is written and a swap is sent. The route and adjacency of a word with resolved clear are not compared. If the route changed, the object is unlinked from the old route's list (or from the unresolved list) and linked at the head of the new route's list (or of the unresolved list), and ``moved`` is set. If the object carries a recursive route, that route's adjacency is rewritten with the object's new adjacency (or kept when the object becomes unresolved), and a walk of depth + 1 is pushed for it when depth is below 3. At depth 3 the walk is not pushed, ``DEPTH_SKIPS`` counts, and the route is latched in ``SKIPPED_ROUTE`` if that register is empty.

An object marked again while pending keeps the smaller depth. A mark of a pending object is counted in ``MARKS_SUPPRESSED``, and the marks of a resync are not counted. A mark and a dequeue of the same object in one cycle leave it pending, so it is looked up again. That mark is not counted as suppressed, and the object keeps the smaller of its old depth and the mark's depth.

A walk stops at the end of the list, where the link's valid bit is clear. A walk in which ``NUM_OBJECTS`` objects have been read, over both lanes, and another valid link follows is stopped and counted in ``LIST_ERRORS``. A list that holds every object is therefore walked without error. A valid link that names no object also stops the walk and is counted in ``LIST_ERRORS``.

Registers
---------

Registers are 32 bits wide at word addresses. Address bits 1 and 0 are ignored, so an access selects the whole word that holds its address. Writes honour ``axi_wstrb``, and a write with every ``axi_wstrb`` bit clear has no effect. A ``WIN_CMD`` write runs with its unwritten bytes taken from ``WIN_CMD``, and a ``WALK`` write takes its unwritten bytes as zero. A read of an unmapped address returns zero with OKAY, and a write to it is ignored with OKAY. ``RO`` registers ignore writes. Counters are 32 bits, stop at their maximum and clear on a write with any strobe set. An event counted in the cycle of the clearing write is kept, so the counter reads 1 afterwards. Registers marked ``clk`` are held in the core domain and read across the synchronous crossing. While the core is in reset, as seen after its reset synchronizer, an access to them returns SLVERR and has no effect.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4E485201
   * - 0x004
     - ``CTRL``
     - RW, clk
     - [0] enable, [1] hold, [2] resync (ignored unless the same write raises enable from 0 to 1, reads 0)
   * - 0x008
     - ``STATUS``
     - RO, clk
     - [0] enabled, [1] idle (no pending object, walk, update, lookup or swap), [2] BIST running, [3] resync running (from the resync write until the core is next idle), [4] window busy
   * - 0x00C
     - ``WALK``
     - WO, clk
     - [8:0] route, [31:30] command: 1 walk route with depth 0, 2 walk the unresolved list, 3 mark object [9:0] with depth 0; command 0 is ignored. The write response is sent once the command is taken, which waits while the walk queue is full. A command that waits for a BIST run is carried out after it, on the patterns that the run leaves, so software must not write ``WALK`` while ``STATUS`` [2] (BIST running) is set
   * - 0x010
     - ``UNRES_LIST``
     - RW, clk
     - [9:0] head, [10] head valid, [25:16] tail, [26] tail valid; writes take effect only while disabled, or held and idle
   * - 0x014
     - ``SKIPPED_ROUTE``
     - RW, clk
     - [8:0] first route whose walk was skipped at depth 3, [31] valid; a write clears [31] and leaves [8:0], and a skip in the cycle of the clearing write or in the next is not latched
   * - 0x020
     - ``EVT_ACCEPTED``
     - counter, clk
     - events accepted
   * - 0x024
     - ``EVT_REFUSED``
     - counter, clk
     - events refused
   * - 0x028
     - ``SWAPS``
     - counter, clk
     - swaps sent
   * - 0x02C
     - ``MARKS_SUPPRESSED``
     - counter, clk
     - marks of pending objects
   * - 0x030
     - ``LIST_ERRORS``
     - counter, clk
     - walks stopped by a list error
   * - 0x034
     - ``DEPTH_SKIPS``
     - counter, clk
     - walks not pushed at depth 3
   * - 0x038
     - ``DEQUEUED``
     - counter, clk
     - objects dequeued
   * - 0x040
     - ``BIST_CTRL``
     - RW, clk
     - [0] start (write 1, reads 0), [1] abort (write 1, reads 0), [2] inject, [7:4] inject macro, [15:8] inject row; inject and its fields read back and are cleared by a core reset
   * - 0x044
     - ``BIST_STATUS``
     - RO, clk
     - [0] running, [1] done, [2] all macros pass, [15:8] runs completed (wraps)
   * - 0x080 + 4k
     - ``BIST_RESULT``\ k
     - RO, clk
     - macro k, 0 to 12: [0] fail, [15:8] first failing address (row)
   * - 0x100 + 4i
     - ``WIN_DATA``\ i
     - RW, clk
     - staging buffer word i, 0 to 7: bits 32i+31:32i of the table word
   * - 0x120
     - ``WIN_CMD``
     - RW, clk
     - [1:0] op: 0 read, 1 write, 2 and 3 SLVERR; [7:4] table; [17:8] row; the write response is sent once the operation is done

Macros are numbered for BIST as object banks 0 to 3 (k = 0 to 3), route banks 0 and 1 (4, 5), trie level 0 (6) and trie levels 1 to 6 (7 to 12).

Window
~~~~~~

Tables for ``WIN_CMD``: 0 object table (row = object, 0 to ``NUM_OBJECTS`` - 1), 1 route table (row = route, 0 to 511), 2 trie level 0 (row 0 to 255), 3 to 8 trie levels 1 to 6 (row 0 to 63). A read fills the staging buffer from the table word, with the word in the low bits and zeros above its width. A write stores the low bits of the staging buffer. An access with a reserved table or an out-of-range row returns SLVERR and has no effect. While a BIST run is in progress, a ``WIN_CMD`` write returns SLVERR and has no effect.

Object and route table accesses pass through the updater's queue. With the rising ``aclk`` edge that completes the ``WIN_CMD`` write's handshake (the later of its address and data handshakes) counted as ``clk`` edge 0, every event accepted on or before ``clk`` edge 4 is queued ahead of the command. ``evt_ready`` is low from edge 4 until the command is queued, so every later event is queued after it. A trie access waits for a dequeue bubble. A window write to an object or route word replaces the whole word, links included. Software must only change list links or the trie while the tracker is held and ``STATUS.idle`` is set.

Control
~~~~~~~

After a core reset the tracker is disabled. While disabled, ``evt_ready`` is low, while walks, marks, lookups and swaps already started go on until the tracker is idle, and ``WALK`` commands and the window work. Setting enable lets events in. Writing enable and resync together marks every object (valid ones are looked up and each sends one swap, changed or not) before events are accepted. Hold drops ``evt_ready`` and lets work drain. While held, walk commands and marks are still taken. Clearing enable also drops ``evt_ready`` and lets work drain.

The unresolved list's head and tail are held in registers that a core reset clears. After a core reset, and after a table load that leaves unresolved objects, software writes ``UNRES_LIST`` before enable.

BIST
~~~~

A start, over AXI4-Lite or from the TAP, holds the tracker and waits for it to be idle,  then runs March C- on all 13 macros and ends with the tracker disabled. Every table must be written again afterwards. ``BIST_STATUS.done`` and the results stay until the next start or a core reset. An abort, or the reset of the interface that started the run, ends the run within the bounds that Memory BIST, Abort and reset, gives, with the tracker disabled and ``done`` clear. A core reset aborts any run. While ``BIST_CTRL.inject`` is set, every read of the inject row of the inject macro during a run counts as a mismatch, so that macro fails with the inject row as its first failing row unless a real fault comes first. This checks the comparators and the result path without a faulty macro, and a run with inject clear tests the macros themselves. A start while a run is in progress is ignored, and starts from both interfaces in one cycle begin one run, owned by the TAP. Where an enable write meets the disable at the end of a run in one cycle, the tracker ends disabled.

TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register that loads 0001 (IDCODE) in Test-Logic-Reset and captures 0101 in Capture-IR.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001
     - 32 bits, 0x1D4E5001 (bit 0 is 1)
   * - ``BIST_CTRL``
     - 0010
     - 2 bits: Update-DR with bit 0 set starts a run, with bit 1 set aborts it
   * - ``BIST_STATUS``
     - 0011
     - 120 bits, captured in Capture-DR: [0] running, [1] done, [2] all pass, then for k = 0 to 12 bit 3+9k (fail) and bits 11+9k:4+9k (first failing address); pass, fail and address are those of one completed run and read as zero while done is clear
   * - ``BYPASS``
     - 1111
     - 1 bit
   * - others
     -
     - BYPASS

Data registers shift least significant bit first.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect of this reset alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears the event input, walks, work queue, resolver, updater queue, swap queue, counters, the unresolved list registers and ``SKIPPED_ROUTE``; disables the tracker; aborts a BIST run. Tables keep their contents. AXI4-Lite accesses to core registers return SLVERR while it is asserted
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - clears the AXI4-Lite channels (an access in flight is lost, though a window operation already passed to the core completes); aborts a BIST run started over AXI4-Lite
   * - ``trst_n``
     - 40 ns (one ``tck`` period), with or without ``tck`` running
     - puts the TAP in Test-Logic-Reset with IDCODE selected; aborts a BIST run started from the TAP

Assertion of ``rst_n`` and ``aresetn`` is taken through the reset synchronizer, so the core stops on a clock edge and a write in progress either completes or does not start. Each reset's effects start within 5 cycles of its clock after assertion. ``evt_ready`` and the AXI4-Lite ready signals are low while the logic behind them is in reset, and for at least 3 cycles of their clock after release.

Scan ports
----------

In ``shift`` and ``capture`` the tester drives ``scan_in`` and strobes ``scan_out`` at 100 MHz, with 4.0 ns of outside delay on each (40% of the 10 ns period) and a minimum of zero. ``scan_en`` and ``scan_mode`` are static within a mode and are held by case analysis.
