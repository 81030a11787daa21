Core
====

The core is the part of the tracker on ``clk`` between the event input and the swap output. A walker follows dependents lists and marks objects in the work queue. The resolver takes one pending object a cycle through a fixed 12-cycle pipeline that ends in the route read, and it writes most results itself in cycle 10 through the updater's bank port. The updater applies every other change to the object and route tables in arrival order, and no other unit writes them outside BIST. Each of the six 256x128 banks has an arbiter, and the seven trie macros are driven by the resolver alone. This chapter gives the timing of each unit, the rules that keep the tables consistent, and the access budget that sets the throughput. Word layouts and register fields are those of the chapter Interface.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - module
     - contents
   * - ``nhr``
     - the top level: reset synchronizers, the 13 SRAM wrappers (``u_obj0`` to ``u_obj3``, ``u_route0``, ``u_route1``, ``u_trie0`` to ``u_trie6``), the units below, the idle, resync and window busy flags, and the split of window commands between the updater and the resolver
   * - ``nhr_walker``
     - walk queue of eight entries and four lanes
   * - ``nhr_resolver``
     - dequeue stage, the lookup pipeline, the compare stage and the software trie access
   * - ``nhr_trie_level``
     - the address mux of one 64x256 level, the registered lookup flag and the 16:1 entry select
   * - ``nhr_updater``
     - arrival-order queue of 16 entries, the execution pipeline, the sequencer for multi-entry updates, the unresolved list ends and ``SKIPPED_ROUTE``
   * - ``nhr_obj_arb``
     - priority of one object bank and the bank's registered mark port into the work queue
   * - ``nhr_route_arb``
     - priority of one route bank

Bank arbitration
----------------

Every bank takes one access a cycle. The priorities below are fixed. A request that loses is repeated by its unit in a later cycle, except the resolver's re-read, which is dropped as described under Resolver.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - banks
     - order, first wins
     - notes
   * - object banks 0 to 3
     - updater, resolver, walker, software
     - Software accesses are window commands executed by the updater, so they keep arrival order, but they ask for the bank at the lowest priority. The resolver's write in cycle 10 is made on the updater's port. Within the resolver the re-read of cycle 8 goes before a dequeue to the same bank.
   * - route banks 0 and 1
     - resolver, updater, walker, software
     - The resolver's route read of cycle 8 never loses. The updater writes a route bank only in a cycle in which the resolver's stage 8 cannot address that bank, so an updater write is never refused late in the cycle.
   * - trie level 0 to 6
     - resolver
     - A software access is placed in a bubble that the dequeue stage inserts.

Each walker object read that wins its bank also loads the bank's mark register (row and depth), which feeds the work queue's mark port for that bank in the next cycle. A walker read therefore marks its object exactly once.

Resolver
--------

The resolver issues at most one object a cycle. An object is issued from the work queue's dequeue register when the bank of the object is free of the updater, the updater has an unreserved queue entry, fewer objects are between dequeue and retirement than the swap queue has free entries, no BIST run is active and no trie bubble is due. Issue reserves one updater queue entry and one swap queue entry for the object. Both are released when the object retires, either at cycle 10 or later in the updater.

.. list-table:: Dequeue to swap
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - action
   * - 0
     - The dequeue register holds the object. Its bank and row are driven, and the dequeue is taken when the bank is granted.
   * - 1
     - The object word leaves its bank. Address bits 31:24 pass the 4:1 bank select straight to trie level 0. Address bits 23:0 and the carried route are registered.
   * - 2
     - The level 0 entry is decoded. A pointer drives the level 1 node address.
   * - 3 to 8
     - Level k (1 to 6) delivers its row in cycle k + 2. The entry selected by the next address nibble is decoded, and a pointer drives the next level. A leaf found early stops the reads but the object keeps moving with the pipeline. A pointer at level 6 is empty.
   * - 8
     - The route row (``route[8:1]`` in bank ``route[0]``) and the object re-read are driven.
   * - 9
     - Route word and fresh object word leave their banks and are registered.
   * - 10
     - The new route and adjacency are compared with the fresh copy. On the fast path the object write is driven and the swap word is pushed. Otherwise the result enters the updater queue.
   * - 11
     - The swap word is registered in the output queue.

A result whose fresh copy may be used claims its object bank in cycle 10 (``result_claim``). The claim needs the re-read to have won its bank in cycle 8 and every check below to pass. The checks compare the object and route against a few registers in parallel, and most of them are registered in cycle 9.

.. list-table:: Fast path checks
   :header-rows: 1
   :widths: 12 50 38

   * - cycle
     - the result is queued when
     - reason
   * - 8
     - the re-read lost its bank
     - no fresh copy
   * - 9
     - the updater writes the result's route (``stage_dirty``)
     - the adjacency read in cycle 8 is stale
   * - 9
     - a live updater queue entry names the object (a result, the named object of a recursive route update, or a window access to the object table), or such an entry is pushed in cycle 9
     - an older entry would be overtaken
   * - 9
     - the updater's read stage or a capture slot holds a claim on the object
     - the updater has read the object and will write it, possibly after cycle 8
   * - 9
     - the stage ahead (cycle 10) holds the same object
     - its write may land after this re-read
   * - 10
     - the updater's read stage holds a claim on the object
     - the updater read it in cycle 9 and will write it later
   * - 10
     - slot 0 holds the result's route with a claim
     - slot 0 may write the route in cycle 10

A claimed result is finished at cycle 10 if the object is invalid, unchanged, or changed without a relink and without a carried route. An unchanged result sends a swap only during a resync. A claimed relink or a changed object that carries a route is queued, and so is every result that did not claim. The updater then reads the object again and compares when the entry executes.

In the cycle of a claim the updater gives way. Slot 0 does not execute if it holds the claimed object bank, or if it is a result that may push a swap, and the sequencer's swap step waits. The issue stage reads no object in the bank of a result that has a fresh copy, claimed or not. A fast write therefore never meets another updater access to its bank or the swap queue, and it wins over the resolver's own re-read and dequeue on that bank.

Each queued result carries the adjacency from cycle 9, the carried route seen in cycle 1 and a stale flag. The flag is set when the updater writes the result's route after the route read of cycle 8, checked at stages 9 and 10 and in every queue entry on each route write. A result whose flag is set reads its route again when it executes.

A software trie command is accepted when no other is pending. In the next free cycle the dequeue stage takes no object, and the empty slot reaches level k (table 2 + k) k + 1 cycles later, where the command reads or writes the macro. The read word is registered and returned one cycle after the access.

Updater
-------

The updater queue holds 16 entries in arrival order. A result at cycle 10 enters first, in its reserved entry. An event and a window command for the object or route table use unreserved entries only, and each needs two free entries so that a resolver issue in the same cycle still has one. A window command is offered to the updater only once the event input is empty, so it never meets an event in the same cycle. An event whose parity, kind, length or recursive value field is wrong, or whose recursive next-hop object is at or above ``NUM_OBJECTS``, enters the queue as refused and is counted when it executes. The head entry is also held in a register of its own. It is loaded in each cycle with the entry that will be at the head in the next cycle, from the write of that cycle where there is one, so execution starts from a register and no operation takes an extra cycle.

The entries execute in order through a pipeline. The issue stage reads the tables that the entry needs, the read data is registered at the bank outputs one cycle later into one of three capture slots, and the oldest slot executes. The slots form a ring with a one-hot head, so the slot that leaves is freed by moving the head and no word is copied between slots. In the rest of this chapter slot 0 means the executing slot. Slot 0 writes at most one object word and one route word and may push a swap and a walk. A new entry issues only if a slot is certain to be free when its data arrives, and only if no entry in flight will write an object or route that it reads. An issue also waits while slot 0 writes the bank it would read, or while a fresh result may write it in cycle 10. The issue stage asks for its banks before the hazard compare has settled, which keeps the compare off the path into the resolver's dequeue. A read that the compare then cancels costs one bank cycle. No read is asked while slot 0 waits for walk queue room, so a cancelled read cannot be repeated while the walker needs the bank.

Each entry keeps the object that it names, so the resolver can check a result against the whole queue in cycle 9. A walk pushed after a route read carries the list head and tail from that read, so the walker need not read the route again.

.. list-table:: First pass of each entry
   :header-rows: 1
   :widths: 20 30 50

   * - entry
     - reads at issue
     - execution
   * - result
     - object; the carried route named in cycle 1, or the resolving route when the stale flag is set
     - Invalid or unchanged: retire, with a swap in a resync. Changed on the same route: write the object, push the swap, and if the carried route was read and matches, write its adjacency and push its walk at depth + 1 (or count a depth skip at depth 3). Relink, or a carried route not read: continue in the sequencer.
   * - route update, direct
     - route
     - If the old entry was a valid recursive route, continue in the sequencer. Otherwise write the route (head, tail and reserved bits kept) and push a walk of depth 0.
   * - route update, recursive
     - route and the named object
     - Refuse if the object is not valid or carries another route. If the old next-hop object differs or the named object does not carry the route yet, continue in the sequencer. Otherwise write the route with the object's adjacency and push the walk.
   * - withdrawal
     - route
     - As a direct update, with the valid bit cleared and every other field kept.
   * - walk of one route, walk of the unresolved list
     - none
     - Push the walk.
   * - window read or write
     - the table word (read only)
     - Return the word, or write the whole staging word, then report done.

When slot 0 continues in the sequencer, the younger entries in flight are dropped and issued again after it. The sequencer performs one read-modify-write at a time through the same pipeline, in the order below, and skips the steps that do not apply.

.. list-table:: Sequencer steps
   :header-rows: 1
   :widths: 20 80

   * - step
     - action
   * - clear carried
     - In the old next-hop object, clear the carried route if it is this route.
   * - set carried
     - Set the carried route in the named object and take its adjacency.
   * - route write
     - Write the event's route fields, keeping head and tail.
   * - unlink next
     - In the previous object, set the next link to the moving object's next link.
   * - unlink prev
     - In the next object, set the prev link to the moving object's prev link.
   * - old ends
     - Where the moving object was the head or tail, move the old route's head or tail (or the unresolved list registers) to its neighbour.
   * - new head
     - Read the new route, take its adjacency and old head, and make the object the head (and the tail of an empty list). For an unresolved object the unresolved list registers are used and the adjacency is zero.
   * - head prev
     - In the old head, set the prev link to the object.
   * - object write
     - Write the object with the new route, the new route's adjacency, the resolved flag, the old head as next link and no prev link.
   * - swap
     - Push the swap with ``moved`` set.
   * - carried adjacency
     - Write the new adjacency into the carried route, unless the object became unresolved.
   * - walk
     - Push the walk of the event's route at depth 0, or of the carried route at depth + 1. At depth 3 the walk is not pushed, ``DEPTH_SKIPS`` counts and ``SKIPPED_ROUTE`` latches the route if it is empty.

A relink first raises the walker hold and waits until no lane is busy. The hold stays up until the object write is done, so no walk follows a link while it changes. The new route's adjacency is the one read in the new head step, which is also written into a carried route and sent in the swap. An object that moves onto a route just changed by an older event therefore gets that event's adjacency even though the event's walk did not see it. An unresolved object is stored with route and adjacency zero.

The unresolved list head and tail are registers in the updater, cleared by a core reset. A write of ``UNRES_LIST`` replaces both. The register block admits it only while the tracker is disabled, or held and idle, when no relink can be running.

Walker
------

Walks enter an eight-entry queue from the updater and from the ``WALK`` register. The updater has priority, and a register command waits while the updater pushes. A walk starts on a free lane unless a relink holds the walker or a BIST run is active. A walk pushed by the updater after a route update, a withdrawal or a carried route write brings the route's head and tail with it. Every other walk of a route first reads the route word. A lane then issues an object read every second cycle: the link is registered from the bank output, and the next read is issued from that register. Lanes ask for object banks in lane order, below the updater and the resolver.

The head and tail in the queue are dropped, and the walk reads its route instead, when the updater writes list ends (the old ends and new head steps of a relink) or a window command writes a route word. Event and carried route writes keep the ends, so the ends of a queued walk can change only through these writes.

A walk that finds the walker otherwise empty takes two lanes. The first follows next links from the head, the second prev links from the tail. The second lane starts only when both list ends are valid, because a list without a valid head is empty. The forward lane stops before an object that the backward lane has read. The backward lane stops before an object that the forward lane has read or is about to read in the same cycle. No object is read twice in one walk. The lanes' reads are counted together. A lane that would follow a valid link after the walk has read ``NUM_OBJECTS`` objects stops with a list error, unless the link leads to an object that its partner has read, so a list that holds every object is walked without error. A link or list end that names no object (``NUM_OBJECTS`` or above) also stops the lane with a list error. A lane that reads a clear link stops without an error wherever it is, so a list cut short on both sides before the lanes meet is walked without an error, and the objects between the cuts are not marked. Each walk counts at most one error, when its last lane finishes, and one walk finishes a cycle.

A mark command reads the named object once and marks it. A mark of a number at or above ``NUM_OBJECTS`` is taken and dropped. A walk of the unresolved list takes its ends from the updater's registers.

Ordering and hazard rules
-------------------------

1. The updater executes entries in the order in which they enter its queue. A result enters at cycle 10 and an event when it leaves the input buffer. Events enter in the order of their acceptance on the event bus. An object or route window command enters behind every event accepted up to the bound given in Interface, Window, and ahead of every later event. A result written on the fast path takes effect at cycle 10, ahead of older entries that do not touch its object (rule 3).
2. An entry does not read an object or route that an older entry in flight will write. Older writes therefore always reach the table before a younger read of the same entry.
3. A fast write replaces the whole object word with the copy read in cycle 8 and the new adjacency. It is correct when no write reaches the object between the re-read and cycle 10, no operation that read the object before cycle 10 writes it afterwards, no older entry has yet to read or write the object, and the route has not been written since cycle 8. The checks of the Resolver section give each of these, as follows.

   a. The updater writes an object only from slot 0, after a read of its own, and the object stays claimed in the read stage and then a slot from that read until the write. Every updater write in cycles 9 and 10, and every later write that follows a read made up to cycle 9, is therefore seen as a claim in cycle 9 or in the read stage in cycle 10. An updater write in cycle 8 takes the bank from the re-read.
   b. A fast write of the same object by the stage ahead is checked in cycle 9. Two stages ahead, it is made in cycle 8 and takes the bank from the re-read. Three or more stages ahead, it is made before the re-read, which sees it.
   c. An entry that names the object stays live in the queue from its push until it retires, relinks included, and pushes up to cycle 9 are checked. Pushes in cycle 10 are younger than the result.
   d. Some steps reach an object that their entry does not name: the neighbours and the old head in a relink, and the old next-hop object of a route update. Each is one read-modify-write. If it reads the object after cycle 9 it sees the fast write, and otherwise it is caught by a. The fast write keeps the links and carried route of cycle 8, so nothing written by such a step is lost.
   e. A route write in cycle 8 cannot meet the route read, a write in cycle 9 sets the stale flag, and one in cycle 10 can only come from slot 0, which is checked. A route written after cycle 10 is followed by a walk of that route, or by a depth skip, and the result is ordered before it.

   A relink and a result for its list neighbour therefore cannot wait for each other. The relink's own result is always queued. The neighbour's result, if queued, claims nothing until it issues, and it issues only after the relink retires. If it is written on the fast path, this happens either before the relink reads the neighbour, which then sees the new word, or is refused because the relink holds the neighbour between read and write.
4. A relink waits until it is the only entry executing and no walk is in progress, and the walker starts no walk until the relink's links are written. Walks never wait for the updater: slot 0 gives up its banks while it waits for walk queue room.
5. Every route update and withdrawal reads the old route first and clears the carried route in an old next-hop object that changes or goes away.
6. The resolver cannot run out of updater entries or swap entries, because both are reserved at issue. Events and window commands use only unreserved updater entries.
7. A software trie access never meets a lookup, because it uses the slot freed by the bubble.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests
     - outcome
   * - Walker marks an object in the cycle it is dequeued
     - The object stays pending and is looked up again.
   * - Walker marks an object that is pending
     - The mark is suppressed and counted. The smaller depth is kept.
   * - Dequeue and cycle 8 re-read on the same object bank
     - The re-read wins and the dequeue waits one cycle.
   * - Updater and cycle 8 re-read on the same object bank
     - The updater wins and the result is queued for the updater.
   * - Updater write of a route and cycle 8 route read on the same bank
     - The updater write waits until the resolver cannot use the bank.
   * - Updater writes a route that a queued result read earlier
     - The result is flagged and reads the route again when it executes.
   * - Same object dequeued again while its first result is queued
     - Both results execute in order, each on the table as the previous one left it.
   * - Window write to an object or route and a hardware update of the same entry
     - Both execute in queue order as whole-word writes. An event's place is set by its acceptance on the event bus and the window write's by the bound in Interface, Window.
   * - Window trie access and a lookup
     - The access uses the dequeue bubble and never shares a macro cycle with a lookup.
   * - ``WALK`` command and an updater walk push in the same cycle
     - The updater's push is taken and the command waits.
   * - Two lanes of one walk reach the same object
     - The forward lane reads it and the backward lane stops.
   * - Fresh result and a live updater entry that names the same object
     - The result is queued behind the entry.
   * - Claimed result and slot 0 on the same object bank, or slot 0 and the swap step able to push a swap
     - Slot 0 or the swap step waits one cycle.
   * - Fast write in cycle 10 and the re-read or a dequeue on the same bank
     - The fast write wins. The re-read's result is queued, and the dequeue waits.
   * - Relink of an object and a result for its list neighbour
     - The neighbour is written on the fast path before the relink reads it, or its result is queued and executes after the relink.
   * - Queued walk with known ends and a relink or window route write
     - The ends are dropped and the walk reads its route.
   * - Result at cycle 10 and an event in the same cycle
     - The result is older.

Control
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - state
     - core behaviour
   * - disabled
     - No event is accepted. Walks, lookups, updates and swaps already started continue, so the core drains. A ``WALK`` command is still carried out.
   * - held
     - As disabled.
   * - resync
     - Every object is marked at depth 0. Events are not accepted from the cycle of the resync write until the core is idle again. The idle flag is ignored in the cycle after the write, because the work queue shows the marks only two cycles after it. Each object dequeued during the resync sends one swap, changed or not. An object marked again by a recursive walk during the resync sends a swap for each lookup.
   * - BIST requested
     - The event input is closed first. The run starts only after a cycle in which the core was idle, ``evt_ready`` was low and no walk or window command was offered or in progress, and only if none is offered in the cycle of the start, so no work can enter behind the idle flag. While the run is active no object is dequeued, no walk starts and a ``WALK`` command waits, so no unit reads the test patterns. A ``WALK`` command that waits for a run is carried out after it, on the patterns that the run leaves, so software must not write ``WALK`` while ``STATUS`` [2] (BIST running) is set. The event input also stays closed in the cycle after the run ends, before the disable has cleared the enable bit.

``STATUS.idle`` is registered from the work queue, resolver, updater, walker, swap queue and event input, and includes an event taken in the previous cycle.

Throughput budget
-----------------

A full-table change gives every route that has dependents a new adjacency, one event a route, and every object keeps its route. Let N be the number of objects (1,024), E the number of events, K the number of objects that carry a recursive route, D the number of lookups repeated because a recursive route's dependents are walked once for the route's own event and again when its next-hop object changes, and Q the number of results that are queued for the updater instead of written at cycle 10. Both changes must finish within 2N = 2,048 cycles. Routes are numbered densely from 0, so route banks share the route accesses evenly, and object banks share the object accesses evenly.

.. list-table:: Accesses over a change
   :header-rows: 1
   :widths: 28 36 36

   * - access
     - lists spread over routes
     - one route holding every object
   * - walker object reads
     - N + D
     - N
   * - resolver object reads (issue and re-read)
     - 2(N + D)
     - 2N
   * - resolver writes and claims at cycle 10
     - N + D - Q
     - N - Q
   * - updater object reads and writes of queued results
     - 2Q
     - 2Q
   * - updater reads of recursive events' objects
     - K
     - 0
   * - resolver route reads
     - N + D
     - N
   * - updater route reads and writes of events
     - 2E
     - 2
   * - walker route reads
     - 0
     - 0
   * - carried route reads and writes
     - 2K
     - 0
   * - updater entries executed
     - E + Q
     - 1 + Q

Every walk in a full-table change is pushed by the updater with its list ends, so the walker reads no route. The queued results are those whose re-read lost its bank, the K objects that carry a route, and the few that meet a live entry. For the spread change with E = 502 routes, K = 102, D of about 107 and Q of about 280, each object bank takes about 1,230 accesses (60% of the 2,048 cycles) and each route bank about 1,170 (57%), and the updater executes about 780 entries. The tightest budget is the resolver's dequeue. A lookup takes three cycles of its object bank (issue, re-read and write), and the dequeue is last of the three in the bank, so near the end of a change, when the walker is idle, about two objects are dequeued in three cycles. A change in which objects move is slower, because every relink holds the walker and runs about 15 cycles in the sequencer after the walks have stopped.

For the single list, each object bank takes about 1,020 accesses (50%) and each route bank about 513. The two lanes read one object a cycle between them when their banks are free, so the walk takes about 1,024 cycles plus the cycles lost to the updater and the resolver, and the resolver follows it at the same rate.

The counts above are estimates at 1,024 objects and hold per object at 768. The bench of run ``2026-12-25-whole-signoff`` measured 1.79 cycles an object for the spread change and 1.531 for the single list.

An uncontended object is written in cycle 10 and its swap word is in the output queue in cycle 11, 12 cycles after dequeue. The bench's walk of one object on an idle tracker took 24 cycles from event to swap against its bound of 25 (run ``2026-12-25-whole-signoff``).

Decisions beyond the interface
------------------------------

- An unresolved object is written with route and adjacency zero, and resolved clear. A lookup that stays unresolved is not a change.
- The static event checks are made when the event enters the updater queue, and a refused event is counted when it reaches the head, so refusals are counted in arrival order.
- A disabled tracker drains its work and still carries out ``WALK`` commands. Only event input stops.
- A recursive update whose next-hop object already carries this route, and whose old next-hop object is the same, writes the route in one pass and does not rewrite the object.
- A route word with a valid head and no valid tail is walked forward by one lane, and one with a valid tail and no valid head is an empty list. Neither counts a list error.
- A relink does not write a neighbour or an old head that is named by a link at or above ``NUM_OBJECTS``, and a route update does not clear the carried route of such an old next-hop object. Object bank rows from ``NUM_OBJECTS`` / 4 (192) upwards are never written by the core.
