Verification
============

The top-level testbench ``nhr_tb`` (``tb/nhr_tb.sv``) drives ``nhr`` only at its ports and checks
it against the reference model ``nhr_model`` (``model/nhr_model.sv``). Both are written from the
Interface chapter and the plan, without reference to the RTL. The design stands once as ``dut``
and no parameter is overridden. Verilator builds the bench with ``--binary --timing``, and every
run is selected by a ``+test=NAME`` plusarg, with ``+period_ns`` appended.

Reference model
---------------

The model is a SystemVerilog class that holds the object, route and trie tables, the unresolved
list registers, ``SKIPPED_ROUTE`` and the counters. It applies accepted events, window writes, walk
commands and the resync, and runs the tracker to completion after each one: walks mark objects,
the lowest pending object is resolved, changed objects are written, relinked and swapped, and a
carried recursive route is rewritten and walked at the next depth, or skipped at depth 3. It also
builds leaf-pushed tries from a prefix list, so that a run states its routes as prefixes and the
bench rewrites only the trie rows that differ. The model never reads the design.

Because the model runs every event to completion in acceptance order, it gives the final state
and, where an object changes once, its only swap. The design may interleave work differently, so
intermediate swaps are judged by rules that hold for any order (below).

Testbench
---------

``clk`` runs at ``+period_ns``, ``aclk`` at twice that period with its rising edges on every second
``clk`` rising edge, and ``tck`` at 40 ns on its own grid, offset by 7.3 ns and stoppable low.
Inputs change half a ``clk`` period after a rising edge and outputs are sampled an eighth of a
period later, so nothing is sampled on a clock edge. AXI4-Lite inputs change half a ``clk`` period
after an ``aclk`` rise and are sampled half a period before the next one. One process owns the AXI4-
Lite pins and one the TAP pins, and the tests queue requests to them.

The AXI4-Lite master presents address and data together and starts the next write in the cycle
after both handshakes, so writes can be outstanding together. A read waits for every earlier write
response and a write for every earlier read response, so each test sees its accesses in program
order. A write after a ``WIN_CMD`` write waits for that response, because the command may still be
using the staging words. Table loads post their writes, and every posted response must be OKAY.

The bench checks the following in every run.

.. list-table::
   :header-rows: 1

   * - item
     - check
   * - swap bus
     - ``swp_data`` stable while stalled, valid held until taken, sequence count from 0 after each
       core reset, ``moved`` set exactly when the route (or resolved state) differs from the
       object's previous swap, route and adjacency zero when unresolved, no swap that repeats the
       object's value outside a resync, no swap for an invalid object
   * - per object, after each phase
     - the last swap carries the model's final value, an object the model did not change got no
       swap, and, where the phase is deterministic, the swap count, depth and ``recursive`` flag
       match the model
   * - tables
     - rows read back through the window equal the model's, and every list (route lists and the
       unresolved list, whose ends come from ``UNRES_LIST``) holds exactly the model's members with
       ``prev`` links mirroring ``next`` links. List order is free where objects moved
   * - counters
     - ``SWAPS`` equals the swaps taken on the bus since the last core reset, ``EVT_ACCEPTED``,
       ``EVT_REFUSED``, ``SWAPS``, ``LIST_ERRORS`` and ``DEPTH_SKIPS`` equal the model, ``DEQUEUED``
       is at least ``SWAPS``, and ``DEQUEUED`` plus ``MARKS_SUPPRESSED`` equals the model's marks
       within two per walk. In ``hazards`` the model's swap and mark counts are not compared,
       because an object that moves into a route while the route changes may get one swap or two.
   * - AXI4-Lite
     - responses held until taken, none without a request, ready and response valid low from 5
       ``aclk`` cycles after ``aresetn`` falls to 3 ``aclk`` cycles after it rises
   * - core reset
     - ``evt_ready`` and ``swp_valid`` low from 5 cycles after ``rst_n`` falls to 3 cycles after it
       rises
   * - TAP
     - ``tap_tdo`` zero outside Shift-DR and Shift-IR, Capture-IR value 0101
   * - watchdog
     - every run has a cycle limit and ends with ``BENCH FAIL`` when it is reached

``scan_out`` is not checked, because its value outside ``shift`` is not specified. It is zero in
the RTL and follows the last flip-flop of each chain in the final netlist.

Every bring-up asserts ``rst_n``, ``aresetn`` and ``trst_n`` together for at least 16 ``clk``
cycles and 40 ns. ``trst_n`` starts high, so the TAP flip-flops see a falling edge.

Tables are loaded through the window while the tracker is disabled after reset, with
``UNRES_LIST`` written before enable, as the Control section asks. The bench keeps a copy of the
staging buffer and writes only the words that differ from the previous command. Every object row
is written, unused ones with the valid bit clear, because the SRAMs hold unknown data after
power-up and after BIST and a resync marks every object. Route rows are written from row 0 up to
a count that the run gives, level 0 rows where a prefix or an object address reaches them, and deeper trie rows
where they are in use. A deeper row that no pointer reaches is taken as empty and written once a
pointer reaches it. A read-back reads the three words of an object or route word that
hold fields. Tables are read back once at the end of a phase that needs it, and the long list of
``hazards``, which is only walked, is checked by its route word and every sixteenth member.

All runs together must finish within the 40 s that sign-off allows the bench.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - content
     - figure
   * - ``+test=workload``
     - 768 objects over routes 0 to 255, 77 of them recursive in chains up to three deep, so that
       a tenth of the objects carry a route. Prefixes from /8 to /28 use all seven trie levels.
       Three full-table changes, each one update event for every direct route in random order with
       ``swp_ready`` high. Then every odd direct route is updated with a walk of a random odd route
       after each update and 96 ``WALK`` marks of objects on odd routes beside them, to load route
       bank 1 with walks, updates and marks at once. Depths are not compared in this phase,
       because a walk event can mark a dependent object at depth 0 before the recursive walk
       reaches it. Every swap is checked, and the full tables and the counters at the end.
     - ``cycles_per_object`` (worst of the three changes, first event accepted to last swap taken,
       divided by 768), and ``workload_start_ns`` and ``workload_end_ns`` around the changes for
       the power window
   * - ``+test=single``
     - one route holds all 768 objects and gets a new adjacency. Then 16 more specific prefixes
       are added under hold and the route is walked, so that a quarter of the objects (192) relink
       to one of 16 routes, and the prefixes are removed again and the 16 routes walked back.
       ``LIST_ERRORS`` is checked after each phase, and the tables once at the end.
     - ``single_list_cycles_per_object``, ``relink_cycles_per_object`` (per moved object)
   * - ``+test=bist``
     - BIST from the TAP on an idle tracker with ``aresetn`` pulsed during the run, and the TAP
       status read during the run (running, fail and address bits zero). Over AXI4-Lite with
       ``BIST_CTRL.inject`` set for macro 12 row 43 and ``trst_n`` pulsed during the run: macro 12
       fails at row 43 and every other macro passes, in ``BIST_STATUS``, ``BIST_RESULT`` and the TAP
       status register. From the TAP during a table change. During a run: window writes return
       SLVERR, no event is accepted and no swap is sent once the accepted work has drained. After
       a passing run: all macros pass, the run count rises, the tracker is disabled, and the rest
       of the change goes through after the tables are written again. Aborts by ``trst_n`` (TAP
       run), ``aresetn`` (AXI run), the TAP and AXI abort commands and ``rst_n``, each while the
       run is seen running. After the core reset, a start over AXI4-Lite runs to done and passes.
       A TAP start right after another core reset begins exactly one run (no second run 300 cycles
       after done), and a TAP abort then ends the next run. IDCODE is also shifted with two cycles
       of Pause-DR after its 13th bit, followed by 8 bits of ``tap_tdi`` that must come back.
       A passing macro reads first failing row 0 over AXI4-Lite and the TAP, also in the passing
       run after the injected fault. The run ends with a sweep of four AXI4-Lite runs. In each,
       ``CTRL.enable`` is written 1,000 cycles after the start and must read back set in every
       ``STATUS`` poll while ``STATUS`` shows BIST running. At cycle 4,700, during the last March
       element and after the element before it has read row 255, ``BIST_CTRL.inject`` is set for
       macro 4 row 255, so only the last read of the run fails. ``STATUS`` is polled every fourth
       ``aclk`` cycle from cycle 5,050, two cycles later in each run, so the four runs sample every
       ``aclk`` cycle around the end. A poll must see the run still going, and the run must end
       with the tracker disabled and macro 4 failing at row 255 in ``BIST_RESULT``, which shows
       that done and pass wait for the last compare. Last, runs are read through the TAP after
       ``tck`` has been stopped in Run-Test/Idle: a run with macro 9 failing at row 5, started
       over AXI4-Lite after a run with macro 2 failing at row 17 was read, is read twice; a run
       with macro 0 failing at row 200, started from the TAP just before ``tck`` stops, follows a
       passing run; and two runs, the second passing, follow each other while ``tck`` is stopped.
       Every capture must show the newest run.
     - ``mbist_cycles``, ``bist_start_ns``, ``bist_end_ns``
   * - ``+test=resets``
     - ``rst_n`` alone for 8 cycles in mid-traffic, with AXI4-Lite and TAP traffic beside it and an
       event offered in the first cycle after release, then table check and resync. ``aresetn``
       alone during a change, with the model following the core exactly, a read in the first
       ``aclk`` cycle after release, and a window write cut by the reset. ``trst_n`` alone during
       Shift-DR and with ``tck`` stopped, each followed by an access from the first ``tck`` edge.
       All three resets at their minimum lengths with random offsets from traffic, four times. A
       write to a core register with ``rst_n``, ``aresetn`` or both asserted at each of 14 cycles
       of the transfer. The tables hold 40 objects on 8 routes.
     -
   * - ``+test=resync``
     - objects loaded as unresolved, ``rst_n`` asserted 10 ps before a ``clk`` edge while the
       updater writes, tables checked for rows that are old or new but never mixed or misplaced
       (unused rows stay zero), resync with one swap for every valid object. Then a covering prefix
       and a walk of the unresolved list, and a withdrawal followed by the prefix under another
       route index.
     -
   * - ``+test=recursion``
     - a five-deep chain, a loop of five recursive routes, install, next-hop move and refusal of
       a recursive route, a recursive route made direct or withdrawn while its old next hop later
       changes, walk and mark commands, and the latency of one walk on an idle tracker
     - ``walk_swap_latency_cycles``
   * - ``+test=errors``
     - refused events (parity, each reserved kind, length 33, recursive value with bits 70:61 set,
       carried conflict, next-hop object 800 and a next-hop object that is not valid) and unchecked
       fields of walks, ``WALK`` marks of objects 800 and 1023 (nothing dequeued), a list cut short
       (no error), a list that loops and a list whose ends name object 800 (one error each),
       repaired lists, window errors (reserved table, rows out of range, object rows 768 and 1023
       for read and write with the staging buffer left alone), unmapped and read-only registers,
       write strobes (each byte lane left out once, byte 2 written alone, and no strobe at all), counter clear, ``UNRES_LIST`` ignored while enabled, SLVERR from core registers
       during a core reset
     -
   * - ``+test=flow``
     - ``swp_ready`` high 35% of cycles and AXI4-Lite ready 60%, hold and disable in the middle of
       a change (no event taken, work drains, a mark command is served while held), window writes
       and reads beside a change, and an object installed at a list head under hold. Then the
       window order is swept in 152 trials. The tables are loaded again with 64 objects on route 2
       and no object on route 5, and a route update of route 5 is raced against a ``WIN_CMD`` write
       or read of route 5. The event is put on the bus from 8 cycles before to 8 cycles after the
       command's handshake, and also 48, 24 and 16 cycles before and 16 after while the updater is
       busy. The updater is idle or busy with the relinks of 32 objects that a new prefix and a
       ``WALK`` under hold move, and ``swp_ready`` is high always or 20% of cycles. The edges of
       the event's acceptance and of the handshake are measured on the ports, and each outcome is
       checked against the model in the order that Interface, Window, gives.
     -
   * - ``+test=hazards``
     - the relink and neighbour update of case 1, a move into a changing route at eight offsets
       (case 2), a full updater queue with events and window writes competing (case 5), and relinks
       in a recursive cascade that fills the walk queue, all under a 300-object walk. Then a
       window write queued behind a waiting relink, in 16 trials. Route 100 holds objects 512 to
       711 and object 500, which is linked 80 places down the list. Each trial adds a prefix that
       moves one of objects 512 to 527 to route 101, walks route 100 and writes object 500 through
       the window 30 cycles later with a stale adjacency. The relink waits for the walk, the write
       is queued behind it, and the walk then marks object 500, so its lookup is younger than the
       write. Object 500 must get exactly one swap, with route 100's adjacency, and the moved
       object one swap with ``moved`` set. Each trial takes three updater entries, so over the 16
       trials the write lands in every entry of the queue.
     -
   * - ``+test=lanes``
     - a walk on the third lane beside a lane that waits for its object bank. The 140 objects of
       route 0, all in bank 0, are marked while the swap bus is stalled, so that the resolver then
       takes bank 0 in every cycle. Route 2 is walked by two lanes, forward over 40 objects of bank 1
       and backward over 12 of bank 0, where that lane waits. Route 1, whose only object (3) is in
       bank 3 and whose word is in route bank 1, is walked next on the third lane, and its swap
       must be taken within 31 cycles of the event and before that of object 560, the last of the
       backlog, which is stale. Every object, the tables and the counters are checked against the
       model.
     -
   * - ``+test=recursive``
     - 768 objects, two on each of the direct routes 0 to 307 and of the recursive routes 308 to
       383. The next-hop object of every recursive route is an object of a direct route, and 19 of
       them are placed in each object bank. One full-table change in random order with ``swp_ready``
       high: an update with a new adjacency for every direct route and, for every recursive route,
       a recursive update that names its present next-hop object. The dependents of a recursive
       route are therefore walked for its own event and again when its next-hop object changes.
       Routes are numbered densely from 0, as the throughput budget of the Core chapter assumes,
       so the two route banks share the route accesses evenly. Routes 0 to 255 fill the 64 nodes
       of trie level 1, so routes from 256 take /12 prefixes at nibbles 4 to 7 in the blocks of
       routes 0 to 127, which no object of those blocks reaches. Every swap, the full tables and
       the counters are checked. Depths are not compared, because a dependent that is still
       pending from its route's walk keeps depth 0 when the next-hop walk marks it again.
     - ``recursive_cycles_per_object``
   * - ``+test=range``
     - objects numbered from the top of the range, ``NUM_OBJECTS`` - 55 to ``NUM_OBJECTS`` - 1.
       After ``UNRES_LIST`` is written and enable is set with resync, a route update of route 13,
       whose only object is ``NUM_OBJECTS`` - 55, must give that object one swap and no list error.
       Then ``WALK`` marks of objects ``NUM_OBJECTS`` - 1 and ``NUM_OBJECTS`` - 55, a recursive
       update that names object ``NUM_OBJECTS`` - 1 and a change of its route that reaches the
       dependents at depth 1, the carried route cleared when the recursive route goes direct and
       when another route moves to another next hop (no event refused), a relink of object
       ``NUM_OBJECTS`` - 4 out of the middle of four high neighbours to the head of a list led by
       a high object, and an object that joins the unresolved list ahead of a high object. Lists,
       tables and counters are checked against the model.
     -

Checks beside the sign-off bench
--------------------------------

The checks below run outside sign-off, because the sign-off bench overrides no parameter and
drives ``nhr`` only at its ports. Each is part of ``make ci``.

.. list-table::
   :header-rows: 1

   * - check
     - content
   * - ``make bench-1024``
     - ``scripts/bench_objects.py`` copies ``rtl/nhr.sv`` and ``model/nhr_model.sv`` into the build
       folder with ``NUM_OBJECTS`` set to 1,024, the most that 10-bit object numbers can name. It
       builds the same bench with Verilator from the files of ``design.json`` and the macro models,
       runs every run of the sign-off bench at ``+period_ns=1.176``, ``range`` included, and fails
       unless the last line of every run is ``BENCH PASS``. In this build ``errors`` leaves out its
       checks of object numbers beyond the range, because every 10-bit number names an object.
   * - ``make tap-sim``
     - ``nhr_tap_tb`` (``tb/nhr_tap_tb.sv``) drives ``nhr_tap`` and ``nhr_mbist`` together, with
       ``clk`` at 1.176 ns, ``tck`` at 40 ns and one array standing for the 256-row macros and one
       for the 64-row macros. Runs over AXI4-Lite, passing and failing by ``inject``, end from one
       ``tck`` edge after a capture edge to eight before it, passing runs at four phases of ``tck`` and
       failing runs at five. A start and
       a core reset after a failing run, and a core reset after a passing run, come from one edge
       after the capture edge to eight before it. Further runs start over AXI4-Lite and from the
       TAP while ``tck`` is stopped, two of them one after the other. Each capture is shifted out
       whole, 140 in all. A capture that shows ``done`` must show the last completed run's pass,
       fail flags and rows, a capture without ``done`` must show zero in those bits, and a capture
       more than eight ``tck`` periods after the last change of ``done`` must show the core's
       ``done``, as must a capture five periods or more after the end of a run. Then, at eight phases, an Update-DR of ``BIST_CTRL`` with start and abort set is
       sent with the request bits reaching the core 1.1 ns after the toggle, and again 1.1 ns
       before it. No run may start, ``done`` and the results must stay, and the tracker must be
       neither held nor disabled. Then ``trst_n`` falls at five offsets in every ``clk`` cycle
       from the ``tck`` edge that leaves Update-DR to the eighth ``clk`` edge after it, 40 times
       on the way of a TAP start after a failing run and 40 times on the way of a TAP abort of a
       run started over AXI4-Lite. A start must either be ignored, with ``done`` and the results
       kept, or be taken and ended three or four edges after ``trst_n`` falls, with ``done`` clear
       and the tracker disabled once. An abort must either leave the run to complete with its
       results or end it four or five edges after the Update-DR edge, with ``done`` clear and the
       tracker disabled once. Both outcomes must occur for starts and for aborts. After each case
       ``trst_n`` rises, ``BIST_CTRL`` is selected again and the failing run is repeated where it
       is needed. Throughout, the bench checks the report crossing inside: the
       report results change only in a ``clk`` cycle that flips the report toggle, a TAP load
       happens only while the core's toggle equals the one in the TAP's synchronizer, and the TAP's
       copy changes only at a load. It also checks that the start and abort bits at the core's
       inputs, which the core reads without a synchronizer, hold the value of the previous ``clk``
       edge and have no edge within one ``clk`` period before an edge at which the core reads them.
       In the run control, ``running`` must be set in every state but the idle one and clear in
       the idle one, ``done`` must never be set with ``running``, and ``pass`` never without
       ``done``. The check fails unless the bench prints ``TAP PASS`` and no ``ERROR``.

Figures
-------

Each figure is printed as a ``FIGURE`` line. Sign-off takes ``cycles`` from the workload run and
holds ``cycles_per_object``, ``recursive_cycles_per_object``, ``single_list_cycles_per_object``
and ``mbist_cycles`` to their limits as goals. The bench itself fails a run only on
``walk_swap_latency_cycles`` and on the walk latency of ``lanes``. The power
analysis takes the window between ``workload_start_ns`` and ``workload_end_ns``.

.. list-table::
   :header-rows: 1

   * - figure
     - run
     - meaning
     - limit
   * - ``cycles``
     - every run
     - core cycles simulated, printed at the end of the run
     -
   * - ``cycles_per_object``
     - ``workload``
     - worst of the three full-table changes, from the first event accepted to the last swap
       taken, divided by 768
     - 2.0
   * - ``recursive_cycles_per_object``
     - ``recursive``
     - the full-table change whose recursive routes have dependents, from the first event accepted
       to the last swap taken, divided by 768
     - 2.0
   * - ``workload_start_ns``, ``workload_end_ns``
     - ``workload``
     - simulation time before the first and after the last full-table change
     -
   * - ``single_list_cycles_per_object``
     - ``single``
     - the change of the route that holds all 768 objects, first event accepted to last swap
     - 2.0
   * - ``relink_cycles_per_object``
     - ``single``
     - the walk that moves 192 objects to 16 routes, per moved object
     -
   * - ``mbist_cycles``
     - ``bist``
     - first TAP run, from Update-DR to done seen over AXI4-Lite
     - 12,000
   * - ``bist_start_ns``, ``bist_end_ns``
     - ``bist``
     - simulation time of the first ``BIST_STATUS`` read that shows the first TAP run running, and
       of the read that shows it done, for the power window of the BIST workload
     -
   * - ``walk_swap_latency_cycles``
     - ``recursion``
     - walk event of a route with one object on an idle tracker, to its swap taken
     - 25

Rules the bench applies
-----------------------

Where the Interface chapter leaves a detail open, the bench takes the reading below.

- ``EVT_ACCEPTED`` counts every event taken on the bus, refused ones included, because a refused
  event is still accepted on the bus.
- The route and adjacency fields of an unresolved object's word, and the next-hop object field of
  a direct route, are not compared.
- A field with its own valid bit (list links, list ends, carried route, ``UNRES_LIST`` ends,
  ``SKIPPED_ROUTE``) is compared only while that bit is set, and clearing it means clearing the
  valid bit.
- Two walker lanes that meet may both read the meeting object, so each walk may add up to two marks
  to ``DEQUEUED`` plus ``MARKS_SUPPRESSED``. A walk stopped by a list error counts once, whichever
  lane finds it. A list whose ``next`` and ``prev`` links end early on both sides ends the walk
  without an error, because each lane stops at a link whose valid bit is clear.
- A resync swap is required for every valid object, changed or not.
- The walk of one route with one object on an idle tracker must deliver its swap within 25 cycles
  of the event: 3 from the input register to a walker lane, 2 for the route read, 2 for the object
  read, 2 for the check-and-set, 2 for the find-first-set, 12 from dequeue to the output queue
  (the plan's limit), 1 for the output register and 1 for the transfer. The bench cannot see the
  dequeue, so this bound stands in for the dequeue-to-swap limit.
- The walk of route 1 in ``lanes`` must deliver its swap within 31 cycles of the event. Lanes ask
  for object banks in lane order below the updater and the resolver, so a lane whose bank nobody
  else asks for is not held up by a lane that waits for another bank. The bound is the 25 cycles
  of an idle walk plus 3 cycles for each of the two bank 0 objects that can be ahead of object 3
  between the find-first-set and the dequeue, because the re-read and the cycle 10 claim of
  earlier lookups take bank 0 before a dequeue.
- A ``WALK`` mark of an object at or above ``NUM_OBJECTS`` is answered OKAY, like command 0.
- Ready signals must be low for the 3 cycles after a reset is released, also after a pulse of the
  minimum length (4 ``aclk`` cycles for ``aresetn``), although its effects may start as late as 5
  cycles after assertion, which is after such a pulse has ended.
- A macro that passes reads zero in its first failing row field, over AXI4-Lite and the TAP,
  because the results are cleared by a start and no row has failed.
- ``tap_tdo`` is not checked at the rising ``tck`` edge that follows a fall of ``trst_n`` after
  the last falling edge, because the output changes only on a falling edge.

Design review findings
----------------------

.. list-table::
   :header-rows: 1

   * - finding
     - covered by
   * - DR-1 dequeue to swap
     - ``recursion``, walk-to-swap bound on an idle tracker
   * - DR-2 recursive next-hop move
     - ``recursion``, install, next-hop move and refusal
   * - DR-3 window writes ordered with the updater
     - ``flow``, window writes during a change and install under hold; ``hazards``, window writes
       in a full updater queue
   * - DR-4 unresolved objects found again
     - ``resync``, withdrawal, prefix removal and walk of the unresolved list under a new index
   * - DR-5 route banks
     - ``workload``, routes numbered densely from 0
   * - DR-6 one route holding every object
     - ``single``, ``single_list_cycles_per_object``
   * - DR-7 moves are slower
     - ``single``, ``relink_cycles_per_object``
   * - DR-8 counters
     - ``workload`` and every run that checks counters
   * - DR-9 relink wait deadlock
     - ``hazards``, relinks in a cascade that fills the walk queue, under the watchdog
   * - DR-10 core reset lost work
     - ``resets`` and ``resync``, ``rst_n`` in mid-traffic then resync with every swap checked
   * - DR-11 BIST during operation
     - ``bist``, start from the TAP during a change, aborts by ``trst_n`` and ``aresetn``
   * - DR-12 TAP reset
     - ``resets``, ``trst_n`` with ``tck`` stopped and an instruction from the first edge
   * - DR-13 shift-mode port constraints
     - not a bench item; covered by the early and full sign-off runs in ``shift``
   * - DR-14 recursion deeper than four
     - ``recursion``, five-deep chain and loop, ``DEPTH_SKIPS``, ``SKIPPED_ROUTE``, walk command

Cases from the second review
----------------------------

.. list-table::
   :header-rows: 1

   * - case
     - covered by
   * - 1 relink and queued neighbour update
     - ``hazards``, object 1 moves while its neighbours on route 5 change, behind a long walk
   * - 2 move into a changing route
     - ``hazards``, eight offsets between the walk and the route update, half behind a long walk
   * - 3 recursive route made direct
     - ``recursion``, route 24 made direct and route 25 withdrawn, then their old next hop changes
       and is named again
   * - 4 asynchronous reset assertion
     - ``resync``, ``rst_n`` 10 ps before a ``clk`` edge during updates, and ``resets`` at random
       offsets; metastability itself is not visible in RTL simulation and rests on the reset
       synchronizer and timing
   * - 5 updater queue overflow
     - ``hazards``, a relink waiting behind a long walk with 24 changing objects, 30 events and
       window writes
   * - 6 unresolved list after reset or load
     - ``resync``, objects loaded as unresolved with ``UNRES_LIST`` written, the register cleared
       by ``rst_n`` and written again before enable, then found by a covering prefix

Not covered
-----------

Metastability at reset assertion is not visible in RTL simulation (case 4 above). For the same reason the
run control's registers never take different decisions in ``make tap-sim`` when ``trst_n`` changes the request bits
in a cycle in which the core reads them. On the RTL before the mend of finding IM-25 (Design review) only the check
of the bits themselves failed there, and the outcome checks passed. A macro fault
is produced only through ``BIST_CTRL.inject``, which flips the comparison of one row, so the fail
path of each comparator other than those of macros 4 and 12 is not exercised.

Some mutants change no behaviour that the Interface chapter or the Core chapter defines, and no
check is written for them. Of the general draw, three are in the updater. One survivor of that draw
and three of the draw over control logic break the BIST report crossing, which no port shows in a
simulation without metastability. ``make tap-sim`` checks that crossing inside and fails on each of
them (it was run with each one applied by hand): the report toggle flipped in every cycle (``the TAP
loads a report word while a newer one is written``), the TAP's load condition inverted, drawn for
``pass_copy`` and for ``first_addr_copy`` (``the TAP's copy changed without a new report toggle``),
and the load condition of the report results inverted (``report results changed without a new report
toggle``). The last survivor of the draw over control logic is in the BIST controller.

- The free-slot hint (``done_hint``) held inactive. The hint lets an entry issue in the cycle in
  which the head slot is sure to leave a full ring. Without it the entry issues one cycle later,
  after the head has left. Results, order and hazard checks are unchanged, so only the cycle of
  some swaps moves, and the throughput figures stay within their limits (``cycles_per_object``
  was 1.755 with the mutant and 1.790 without in run ``2026-12-23-slot-ring``).
- Bit 0 of the bank decode for the executing slot's route bank held at 1 in ``route_soft``. The
  decode is ANDed with the slot's soft flag, so route bank 0's soft flag follows a software write
  that slot 0 makes to bank 1. In that cycle the updater does not request bank 0, or the issue
  stage requests it and sets the flag itself, and the route arbiter reads the soft flag only
  together with the request. The bank's grants and writes are therefore unchanged in every cycle.
- The flush term of ``walk_hold`` held inactive, so the walker hold rises one cycle late at the
  start of a relink. A walk can start in that cycle, and the relink, which waits for an idle
  walker, then runs after it. That order is also the one seen when the walk arrives a cycle
  earlier, so only the timing of the relink moves (``relink_cycles_per_object`` was 26.958 with
  the mutant, against 25.974 without it in run ``2026-12-25-whole-signoff``).
- The core reset term held inactive in the clear of ``bist_ce256``. A reset that arrives during
  the March phase then leaves the enable high for one more cycle, but the state has already
  returned to idle, so ``bist_sel`` gives the macros to the core. ``rst_n`` is held for at least
  8 cycles, and the next cycle clears the enable while the compare stages are still in reset, so
  no read is compared and no macro sees a BIST access.
