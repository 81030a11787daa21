Plan
====

Lahtiro-NHR keeps up to 768 next-hop objects (``NUM_OBJECTS``), each linked into the dependents list of the route that resolves it. When the FIB update engine reports a route change, a walker follows that route's list and marks every dependent once in a pending bitmap. A resolver takes the marked objects in index order, looks each one up again in an IPv4 trie and reads the resulting route. Where the route or adjacency differs from the object's stored copy, the object is written and a swap word is sent to the forwarding pipeline. An object that carries a recursive route passes the change on to that route, which is walked in turn, to a depth of four.

The block is one flat level, `nhr`, in ASAP7 at 850 MHz (1.176 ns) at SS, 0.63 V, 100 C. It contains 13 SRAM macros and, by the plan's estimate, about 50,000 placed cells. After the routed repair of run ``2026-12-25-whole-signoff`` it holds 93,050 cells. A hierarchy was not chosen because, at this size, it would add views, budgets and flat timing work without shortening any run enough to pay for it.

What is seen at the ports and registers, and every word layout, is given in the chapter Interface. This chapter gives the design, its budgets and the reasons for its sizes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - unit
     - job
   * - ``nhr_evt_in``
     - event input register and two-entry skid buffer
   * - ``nhr_updater``
     - the only writer of the object and route tables outside BIST, software writes included. Every update is a read-modify-write, taken from one queue in arrival order
   * - ``nhr_walker``
     - four lanes that follow dependents lists through the object banks, a long list from both ends, fed by a walk queue of eight entries
   * - ``nhr_workq``
     - pending bitmap of ``NUM_OBJECTS`` bits in four slices, a 2-bit depth per object, four mark ports and a two-stage find-first-set
   * - ``nhr_resolver``
     - fixed-latency pipeline from dequeue to route read, one SRAM read per stage
   * - ``nhr_trie_level``
     - one trie level (macro read, 16-entry select, leaf or pointer), instantiated six times
   * - ``nhr_obj_arb``, ``nhr_route_arb``
     - arbitration of each object bank and each route bank
   * - ``nhr_swp_out``
     - swap output queue of 16 entries, with the sequence count
   * - ``nhr_axi``
     - AXI4-Lite slave on ``aclk``, the registers and the table window. The counters stay in the ``clk`` domain
   * - ``nhr_mbist``
     - March C- sequencer shared by all 13 macros, with a comparator and result register for each macro
   * - ``nhr_tap``
     - IEEE 1149.1 TAP on ``tck`` with BYPASS, IDCODE and the BIST registers
   * - wrappers
     - ``nhr_sram_256x128``, ``nhr_sram_64x256``, ``nhr_sram_256x32`` (macro and BIST multiplexer), ``nhr_clock_gate``, ``nhr_sync``, ``nhr_reset_sync``

Tables and memories
-------------------

Every table is held in a kit macro behind its wrapper. The field layouts are given in Interface, Tables.

.. list-table::
   :header-rows: 1
   :widths: 18 22 25 10 25

   * - table
     - macros
     - index
     - word
     - layout
   * - object table
     - 4 x ``fakeram_256x128``
     - bank object[1:0], row object[9:2]
     - 128
     - Interface, Tables, object word
   * - route table
     - 2 x ``fakeram_256x128``
     - bank route[0], row route[8:1]
     - 128
     - Interface, Tables, route word
   * - trie level 0
     - 1 x ``fakeram7_256x32``
     - address[31:24]
     - 32
     - Interface, Tables, trie entry (bits 15:0)
   * - trie levels 1 to 6
     - 6 x ``fakeram7_64x256``, one per level
     - row = node, entry = next 4 address bits
     - 256
     - Interface, Tables, trie entry (16 entries)

The macros take 18,115 um\ :sup:`2` (six 16.72 by 84.0 um, six 33.25 by 46.8 um and one 8.36 by 42.0 um, from the kit's LEF).

Besides the tables, the hub holds the pending bitmap and depths, the walk queue, the updater queue, the head and tail of the unresolved list, and the swap queue. An object whose lookup ends in an empty entry is unresolved and is linked into the unresolved list, which is relinked like a route's list. Its head and tail are readable and writable through ``UNRES_LIST``.

A recursive route's adjacency field holds the adjacency that its next-hop object resolved to, and the hardware keeps it current. An object carries at most one recursive route.

Software writes every table, the trie included, through the indirect window. Object and route writes pass through the updater's queue, so they are ordered with hardware updates. Trie accesses take a bubble that the resolver's dequeue stage inserts. The kit ships no simulation model of ``fakeram7_64x256``, so the project writes one for each macro type.

Data flow
---------

1. An event is accepted on the event bus. Its kinds are a route update (direct or recursive), a withdrawal, a walk of one route and a walk of the unresolved list.
2. For a route update or a withdrawal, the updater reads the old route entry first. If the old entry was recursive and its next-hop object changes or goes away (a direct update, a recursive update naming another object, or a withdrawal), the carried route in that object is cleared. For a recursive update, the updater reads the named object's adjacency into the route and sets the carried route in that object. It then writes the route entry, keeping its list head and tail, and pushes a walk of depth 0.
3. A walker lane reads the route word, takes its head and follows the ``next`` links. If another lane is free, it takes the tail and follows the ``prev`` links, and the two stop where they meet. Every object read marks that object through the mark port of its bank. A walk stops at the end of the list, or when it has read ``NUM_OBJECTS`` objects and finds another valid link, which is a list error.
4. The work queue's check-and-set takes one cycle, so a mark suppresses the same object's mark in the next cycle. A suppressed mark is counted. An object marked twice keeps the smaller depth. A mark and a dequeue of the same object in one cycle leave it pending.
5. The resolver dequeues the lowest pending object, reads it, reads the trie from level 0 to level 6 and then reads the route entry. A leaf found early skips the remaining reads but keeps the fixed latency. An empty entry, or a pointer at level 6, leaves the object unresolved.
6. In the route read's cycle the resolver reads the object again. If the route is unchanged, the new adjacency is compared with that fresh copy and a differing object is written in the next cycle. If the entry is held by another update, or the write cannot be made in that cycle, the result is queued instead and the updater reads the object and compares when its turn comes. If the resolving route changed, the result is always queued as a relink. The relink moves the object from the old list to the head of the new route's list, or to the unresolved list, and takes the adjacency from the new route's entry, which it reads to change the head. That value goes into the object word, the swap word and any carried route.
7. If a changed object carries a recursive route, the updater writes that route's adjacency at every depth. Below depth 3 it also pushes a walk of depth + 1. At depth 3 the walk is skipped, ``DEPTH_SKIPS`` counts it and the first skipped route is latched in ``SKIPPED_ROUTE``, so software can start that walk with a ``WALK`` command.

Ordering and hazard rules
-------------------------

The rules below close the hazards found in review. The chapter on the core gives their cycle-level form.

- Outside BIST only the updater writes the object and route tables. An operation holds each entry from its read to its write, and another operation on a held entry waits. A queued operation holds no entry until its own read, so nothing that waits in the queue can block an older operation.
- A relink starts only while no walk is in progress. It raises its wait only when it is the oldest operation in the updater, and while it waits the walker starts no new walk. Walks never wait for the updater, so the wait always ends.
- The resolver reserves one entry of the updater queue for every object it issues, the new one included. The reservation is released when the result is written from the fresh copy or needs no write. Events and software writes take only unreserved entries and wait otherwise. The resolver therefore never produces a result that finds no room.
- Object bank priority is updater, resolver, walker, software. Route bank priority is the resolver's route stage, which cannot stall, then updater, walker, software. The write in step 6 takes the updater's slot ahead of queued operations in its cycle. Trie levels are read by the resolver alone, and software takes a dequeue bubble.
- The event input is not ready while the core is in reset, while the tracker is disabled or held, during BIST or a resync, while the walk queue is full, or while an object or route window command waits to enter the updater's queue.
- Software changes list links or the trie only while the tracker is held and idle. Interface gives the outcome wherever software and hardware reach one entry in one cycle.
- After a core reset, and after every BIST run or aborted run, the tracker is disabled. The tables survive a core reset, but the work derived from them, and the unresolved list's head and tail, do not. Software checks or rewrites the tables, writes ``UNRES_LIST`` and then sets enable, with a resync where the tables were kept.
- A BIST start, from the TAP or over AXI4-Lite, holds the tracker and waits until no pending object, walk, update or swap is left. The run then takes every macro.

Dequeue to swap
---------------

An uncontended object takes 12 cycles from dequeue to swap, with nine SRAM reads in series (object, trie levels 0 to 6, route). The object's re-read runs beside the route read.

.. list-table::
   :header-rows: 1
   :widths: 10 75 15

   * - cycle
     - stage
     - read started
   * - 0
     - dequeue register holds the object, bank address driven
     - 1
   * - 1
     - object word out, address[31:24] through the bank select to trie level 0
     - 2
   * - 2
     - level 0 out, pointer to level 1
     - 3
   * - 3 to 7
     - levels 1 to 5 out, each pointer to the next level
     - 4 to 8
   * - 8
     - level 6 out, route address and the object's re-read address driven
     - 9
   * - 9
     - route word and fresh object word out, registered
     -
   * - 10
     - compare, object write driven
     -
   * - 11
     - swap word registered in the output queue
     -

Timing plan
-----------

The period is 1.176 ns at SS, 0.63 V, 100 C, with 35 ps of setup and 8 ps of hold uncertainty. The fakeram views are typical only (0.7 V, 25 C), so they carry a 10% derate. Their clock-to-output of 0.218 ns becomes 0.240 ns and their setup of 0.050 ns becomes 0.055 ns. Cells and nets carry the 5% OCV derate.

The budgets below use planning figures from the kit's SS Liberty. For ``SDFHx1`` (RVT) the clock-to-output is about 0.09 ns and the setup about 0.04 ns at 20 ps slew and light load, so 0.10 ns and 0.04 ns are used. A gate level is taken as 0.06 ns (``NAND2xp5`` 0.04 ns and ``AO22x1`` 0.07 ns at 20 ps slew and 5.8 fF). A buffered route on M4 to M7 is taken as 0.10 ns per 100 um, and 0.03 ns is kept for skew between launch and capture. The distances are those of the floorplan bands and are estimates until placement. The planned figure is the sum of the gate levels and the wire, times 1.05 for the derate, plus the skew allowance. Every figure in the last two columns is the plan's estimate. After routing, run ``2026-12-25-whole-signoff`` meets setup at +10.9 ps at SS.

The time left for logic and wire, after uncertainty and the end points, is:

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - from, to
     - derivation
     - available
   * - macro to macro
     - 1.176 - 0.035 - 0.240 - 0.055
     - 0.846 ns
   * - macro to register
     - 1.176 - 0.035 - 0.240 - 0.040
     - 0.861 ns
   * - register to macro
     - 1.176 - 0.035 - 0.100 - 0.055
     - 0.986 ns
   * - register to register
     - 1.176 - 0.035 - 0.100 - 0.040
     - 1.001 ns

.. list-table::
   :header-rows: 1
   :widths: 20 48 10 11 11

   * - path
     - logic and wire
     - available
     - planned
     - margin
   * - trie level to next level
     - 16:1 entry select (3 levels), leaf or pointer steering (1), bubble and BIST multiplexers (2), 45 um between the macros' pin edges, derate and skew
     - 0.846
     - 0.46
     - 0.39
   * - object bank to trie level 0
     - 4:1 bank select (2 levels), bubble and BIST multiplexers at level 0 (2), up to 80 um from object bank 0 to the hub, derate and skew
     - 0.846
     - 0.37
     - 0.48
   * - trie level 6 to route bank
     - entry select (3 levels), early leaf or level 6 leaf (1), route arbiter (3), BIST multiplexer (1), about 60 um, derate and skew
     - 0.846
     - 0.60
     - 0.25
   * - walker step, first cycle
     - object macro to the lane register at its bank, lane steering (1 level), under 15 um
     - 0.861
     - 0.11
     - 0.75
   * - walker step, second cycle
     - lane register to the next object's bank: bank decode (1 level), up to 200 um across the object field, arbiter (3), BIST multiplexer (1), derate and skew
     - 0.986
     - 0.56
     - 0.43
   * - check-and-set
     - mark register at its bank to the bitmap slice (80 um), 8 to 256 row decode with fan-out (4 levels), set and depth minimum (3), derate and skew
     - 1.001
     - 0.56
     - 0.44
   * - find-first-set, first stage
     - in-flight mask decode (4 levels), 32-bit group OR (3), 32 to 5 priority encoder (5), derate and skew
     - 1.001
     - 0.79
     - 0.21
   * - find-first-set, second stage
     - group priority encoder (5 levels), 32:1 select of the 5-bit index (3), dequeue handshake (1), derate and skew
     - 1.001
     - 0.60
     - 0.40
   * - compare and write (cycle 10)
     - 29-bit compare (4 levels), write enable and updater multiplexer (2), up to 100 um to an object bank, BIST multiplexer (1), derate and skew
     - 0.986
     - 0.58
     - 0.41

The first stage of the find-first-set has the smallest margin. Its in-flight mask can instead be applied in the second stage, as a compare of the candidate with the index in flight, if placement takes the margin. The trie-to-route path comes next, because the route banks sit above trie level 6 across the band boundary.

Crossings between ``clk`` and ``aclk`` are timed as one clock tree. Because ``aclk`` rises on every second ``clk`` edge, the tightest pair in either direction is one ``clk`` period, and the trees must be balanced at the crossing registers for hold.

Port budgets apply in all four modes, with minimum delays of zero. ``rst_n``, ``aresetn`` and ``trst_n`` reach only their synchronizers or the TAP's asynchronous resets, and each is bounded by a maximum delay of one period of the clock that samples it, without a hold check.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - ports
     - outside delay
     - reference
   * - ``evt_*``
     - 0.530 ns
     - ``clk``
   * - ``swp_*``
     - 0.470 ns
     - ``clk``
   * - ``axi_*``
     - 1.18 ns
     - ``aclk``
   * - ``tap_*``
     - 16 ns (40%)
     - ``tck``
   * - ``scan_in``, ``scan_out``
     - 4.0 ns (40% of 10 ns)
     - ``clk`` at 10 ns in ``shift``, a 10 ns virtual clock in the other modes
   * - ``scan_en``, ``scan_mode``
     - none
     - case analysis, with the values of the modes table

Throughput budget
-----------------

A full-table change gives a new adjacency to every route that has dependents, one event a route, and every object keeps its resolving route. The tracker must retire at least one object every two cycles, so 1,024 objects have 2,048 cycles from the first event accepted to the last swap. Two such changes are held to that limit.

Change A spreads the objects over the lists. Routes 0 to 255 are direct, numbered densely from 0, and hold four objects each. A tenth of the objects (102) carry recursive routes 256 to 357, which have no dependents of their own. The carrying objects are spread evenly over the four object banks. Every object changes, so each of the 102 passes its change to a route that is then walked at depth 1.

Change B puts every object on route 0. Two lanes walk that list from both ends.

Banking on route[0] puts the 128 even routes of 0 to 255 in bank 0 and the 128 odd ones in bank 1, and the 102 recursive routes split 51 and 51. Objects are banked on object[1:0], so each object bank holds 256 of them whatever the list order.

.. list-table:: accesses to each bank in change A
   :header-rows: 1
   :widths: 52 24 24

   * - access
     - each object bank
     - each route bank
   * - walker, route word at the start of each walk (128 + 51)
     -
     - 179
   * - walker, object reads
     - 256
     -
   * - resolver, dequeue read and re-read
     - 512
     -
   * - resolver, route read (128 routes x 4)
     -
     - 512
   * - updater, event read and write (128 x 2)
     -
     - 256
   * - updater, object write
     - 256
     -
   * - updater, carried route read and write (51 x 2)
     -
     - 102
   * - total
     - 1,024
     - 1,049
   * - share of 2,048 cycles
     - 50%
     - 51%

.. list-table:: accesses to each bank in change B
   :header-rows: 1
   :widths: 52 24 24

   * - access
     - each object bank
     - route bank 0
   * - walker, route word
     -
     - 1
   * - walker, object reads
     - 256
     -
   * - resolver, dequeue read and re-read
     - 512
     -
   * - resolver, route read
     -
     - 1,024
   * - updater, event read and write
     -
     - 2
   * - updater, object write
     - 256
     -
   * - total
     - 1,024
     - 1,027
   * - share of 2,048 cycles
     - 50%
     - 50%

Route bank 1 is idle in change B. Where two lanes meet, the meeting object can be read twice, which adds at most one read per walked list (64 per object bank in change A, one in change B).

The units' own loads in change A are:

- Resolver: 1,024 dequeues at one a cycle at most, so 1,024 cycles.
- Walker: 307 route reads and 1,024 object reads at two cycles each over four lanes, about 666 cycles.
- Updater: 512 event accesses, 1,024 object writes and 204 carried route accesses, 1,740 in all. If it issues one access a cycle it needs 85% of the budget, about 1.74 cycles an object with start-up. The updater must therefore issue to an object bank and a route bank in the same cycle, which brings its busier side down to 1,024 accesses.
- Swap bus: 1,024 words at one a cycle while ``swp_ready`` is high.

In change B the two lanes can deliver one object a cycle, twice the rate needed, so the walker can lose half its bank requests to the resolver and updater and still keep up.

Start-up takes about 25 cycles before the first swap: 2 in the event input, 3 for the updater's read and write of the route, 1 to start the walk, 2 for the route word, 2 for the first object, 1 for the mark, 2 in the find-first-set and 12 from dequeue to swap. The plan's estimate is therefore about 1.05 cycles an object when the resolver sets the pace. The bench prints ``FIGURE cycles_per_object`` for change A, which is its workload run, and ``FIGURE single_list_cycles_per_object`` for change B. Both are held to 2.0, and the bench of run ``2026-12-26-rtl-repairs`` measured 1.79 and 1.531 at 768 objects, so changes A and B meet the limit.

Change C gives the recursive routes dependents and events of their own, so that D is counted. Of 768 objects, 616 sit two a route on 308 direct routes, and 76 of them carry recursive routes with two dependents each (152 objects). Every route with dependents gets one event: a new adjacency for each direct route, and for each recursive route an update that names its present next-hop object. Each recursive route's dependents are walked for its own event and again when its next-hop object changes. The bench prints ``FIGURE recursive_cycles_per_object`` for change C, held to 2.0 as a goal, and run ``2026-12-26-rtl-repairs`` measured 2.066, so change C misses the limit. The same change at 1,024 objects (102 recursive routes and 410 direct ones, ``make bench-1024``) measured 2.005. The resolver sets its pace. It dequeues one object at a time and waits while that object's bank is taken by its own re-read or by the updater (30% of the cycles) and while the updater has no free entry (11%), so it makes 0.56 lookups a cycle against 1.16 lookups an object.

A change in which every object moves is not held to that limit. Each move reads the object, rewrites its old neighbours and the new list's old head, and writes the object, which with the resolver's two reads makes about ten object bank accesses. That is 2,560 accesses for each object bank, or at least 2.5 cycles an object before the relinks wait for walks. Its rate is measured by the bench and reported, not held (25.97 cycles a moved object in run ``2026-12-25-whole-signoff``).

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - clock
     - period
     - relation
   * - ``clk``
     - 1.176 ns
     - core
   * - ``aclk``
     - 2.352 ns
     - divided from ``clk`` by the chip's clock controller, rising edges aligned with every second ``clk`` rising edge at the block boundary
   * - ``tck``
     - 40 ns
     - asynchronous

Each domain has its own reset. ``rst_n`` and ``aresetn`` each pass through a reset synchronizer of three plain flip-flops, which synchronizes both assertion and release, so a reset reaches the data inputs of the synchronous-reset flip-flops only on a clock edge and that path is timed like any other. ASAP7's scan flip-flops have no asynchronous reset, which is why the flip-flops behind both resets use synchronous reset. In ``scan_mode`` the synchronizers are bypassed so that the reset is controllable from the port.

The raw assertion is taken at the first or second edge, depending on where it falls, and passes three stages, so the first register takes its reset value four or five edges after the port falls. A pulse of L cycles keeps the synchronized reset low for at least L - 1 cycles. Two cycles would be enough. The ``clk`` logic loads its reset values on one edge, and that edge also closes the only clock gate, whose enable is reset to 0. The ``aclk`` side needs the level across one ``aclk`` edge, which takes two cycles. The minimum lengths in Interface, Resets (8 ``clk`` cycles and 4 ``aclk`` cycles) leave the synchronized reset at least 7 cycles of its own clock.

The TAP controller and instruction register are built from non-scan flip-flops that take ``trst_n`` directly as an asynchronous reset. The TAP then resets with ``tck`` stopped and follows TMS from the first ``tck`` edge after release. A TAP request enters the ``clk`` domain as one toggle through ``nhr_sync``, with its start and abort bits held beside it until the next request. The BIST ``running`` flag enters the ``tck`` domain through ``nhr_sync``. ``done`` and the results cross as one report word that the core changes only after the TAP has returned the toggle of the word before, through a synchronizer in each direction (Memory BIST, Running from the TAP).

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - mode
     - clocks
     - held
   * - ``func``
     - ``clk``, ``aclk`` and ``tck`` as above
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - ``clk`` and ``aclk`` at 10 ns, ``tck`` at 40 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1
   * - ``capture``
     - ``clk`` and ``aclk`` at speed, ``tck`` at 40 ns
     - ``scan_en`` = 0, ``scan_mode`` = 1
   * - ``mbist``
     - as in ``func``
     - ``scan_en`` = 0, ``scan_mode`` = 0, BIST select active

Test
----

Scan uses 16 chains stitched in placement order, with lengths within five flip-flops of each other. A lockup latch is placed wherever a chain passes between the ``clk`` and ``aclk`` trees. It is transparent while the launching clock is low, so the next domain's clock can arrive up to half a shift period late without a hold failure. The TAP and the reset synchronizers stay off the chains, and no chain ends on a synchronizer's first stage. ``SDFHx1`` has only QN, so data inverts at every stage and the scan-chain definition records the inversion of each cell. The macros are not on the chains and are covered by the BIST.

The BIST runs March C- on all 13 macros at once at 850 MHz, once with a solid background and once with a checkerboard (bits alternating, inverted on odd rows). March C- has six elements, w0, r0 w1, r1 w0, r0 w1, r1 w0 and r0, which is 10 operations per address. A single-port macro takes one operation a cycle, so one background costs 10N cycles and both cost 20N. The 256-deep macros set the length at 5,120 cycles, and the 64-deep macros take part only at addresses below 64. About 30 cycles are added for the element changes, the last comparisons and the result registers, which gives about 5,200 cycles against the limit of 12,000. A start during a full-table change also waits for the drain, which the throughput limit bounds to about 2,100 cycles, so the run still ends below 7,400 cycles. These are the plan's figures. The bench's BIST run measured 5,152 cycles (``mbist_cycles``, run ``2026-12-25-whole-signoff``).

Each macro has a pass or fail flag and its first failing row, readable over AXI4-Lite and through the TAP (Interface, Registers and TAP). A run can be started from either, and the tables must be rewritten after it.

Power
-----

The static drop limit is 3% per rail at 1.25 times the higher of two workloads, a full-table change or an all-macro BIST. The drop is linear in the current, so the limit at the workload's own power is 3% / 1.25 = 2.4%, or 15.1 mV of the 0.63 V supply for each of VDD and VSS. The block is one level and the bumps are the sources of the analysis, so the whole of that share belongs to the block's grid from the bumps to the cells.

For this analysis an active ``fakeram_256x128`` or ``fakeram7_64x256`` counts 2.0 mW and the ``fakeram7_256x32`` 1.0 mW. Every macro is active in both workloads, so the macros count 12 x 2.0 + 1.0 = 25 mW in each, 39.7 mA at 0.63 V. The standard-cell power comes from the activity of the bench's workload and BIST runs. The plan took the full-table change as the higher workload, because it adds the hub's logic to the same macro power. Measured, the all-macro BIST draws more (86.8 against 82.1 mW in run ``2026-12-23-full-pass``, and 87.7 against 83.0 mW on the final database of run ``2026-12-25-whole-signoff``, run ``2026-12-25-signed-off-database``, and 87.8 against 83.2 mW in release run ``2026-12-25-release``), so it is the workload of the analysis.

Object count
------------

``NUM_OBJECTS`` sets the bitmap, the depth array, the find-first-set and the bank depth (``NUM_OBJECTS``/4). It is planned at 1,024, and the architects accept 768 to 1,280.

The four object banks are 256 deep, so 1,024 is the most they hold. A count above 1,024 would need deeper banks or a fifth bank, which the 13 specified macros do not include, and an 11-bit object index in every word layout. The usable range is therefore 768 to 1,024.

A count below 1,024 saves no macro area, because the banks keep their specified size. At 768 it saves 256 pending bits and 512 depth bits, with their set and find-first-set logic. At about 12 cells an object (a planned estimate), that is about 3,000 cells, or 480 um\ :sup:`2` of the roughly 8,000 um\ :sup:`2` of cells. At 53% utilization that is about 900 um\ :sup:`2` of core, under 2% of the outline. The throughput limit is per object and does not change. The planned figures above were estimates. The first synthesis at 1,024 objects gave 83,793 cells (run ``2026-12-22-repair-unbounded``), against the planned 50,000, and the work queue with its depth array came to about a third of them, far more than 12 cells an object. The count was therefore set to 768, the lowest that the architects accept, which comes nearest to the planned size: 76,101 cells after synthesis (run ``2026-12-23-outline-768``), and 78,909 for the frozen RTL (run ``2026-12-25-whole-signoff``). Rows 192 to 255 of each object bank are unused. The throughput budgets above are worked at 1,024 objects and hold per object at 768.
