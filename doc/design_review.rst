Design review
=============

The plan was reviewed before any design work, against the requirements alone and by reading only. Concrete cases were worked through it and its budgets recomputed, and each finding below comes with the case that fails. Findings DR-1 to DR-14 come from the first review, which took ordinary operation and budgets (DR-1 to DR-9) apart from limits, errors and mode changes (DR-10 to DR-14). CR-1 to CR-6 come from a second review of the plan, made by reading only. The plan carries every fix, and the chapter Interface gives those that can be seen at the ports and registers. The state column gives the result of the covering test in the run that it names, on the RTL unless a netlist is named. IM-1 to IM-24 were found in the implementation and are entered the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 27 8 27 26 6

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - state
   * - DR-1
     - Dequeue to swap took 14 cycles, because a wire cycle separated the object bank from trie level 0 and the object's second read came after the route read.
     - serious
     - Trie level 0 sits in the hub and takes address[31:24] from the object macro's output in the read cycle. The re-read runs beside the route read, which gives the 12 stages in Plan, Dequeue to swap.
     - Bench check that an uncontended object takes at most 12 cycles from dequeue to swap. Placed timing of the bank-to-level-0 and level-to-level paths.
     - bench passes (``recursion``, 24 cycles against 25), placement repair ends at -6.3 ps and routed setup is met at +10.9 ps in every mode (run ``2026-12-25-whole-signoff``)
   * - DR-2
     - An event that moved recursive route R2 from object O1 to O4 kept O1's adjacency, so the walk found no change and O4 never learned that it carries R2.
     - serious
     - A recursive update reads the named object's adjacency into the route and moves the carried route. An object that already carries another route is refused and counted.
     - Bench cases for install, next-hop move and refusal.
     - bench passes (``recursion``, run ``2026-12-25-whole-signoff``)
   * - DR-3
     - A window write to object X between the updater's read and write of X was lost. An object installed at a list head while an event for that route was accepted was never marked.
     - serious
     - Window writes to the object and route tables pass through the updater's queue. A ``WALK`` command marks one object, and the hold bit lets links and the trie change only while the tracker is held and idle.
     - Bench cases with window writes during a table change, and an install under hold.
     - bench passes (``flow``, ``hazards``, run ``2026-12-25-whole-signoff``)
   * - DR-4
     - After its only route was withdrawn, an object joined no list, so no walk reached it when the prefix came back.
     - serious
     - Every unresolved object is linked into the unresolved list, which an event kind and a ``WALK`` command walk.
     - Bench case that withdraws a route, adds the prefix again under another index and walks the unresolved list.
     - bench passes (``resync``, run ``2026-12-25-whole-signoff``)
   * - DR-5
     - With the route table banked on route[8], routes numbered from 0 put every route access in bank 0, about 2,098 against the 2,048 cycles of the limit.
     - serious
     - Bank on route[0]. Each route bank then takes 1,049 accesses (Plan, Throughput budget).
     - Workload run with routes numbered densely from 0, ``FIGURE cycles_per_object`` at most 2.0.
     - bench passes (``workload``, 1.79 cycles per object, run ``2026-12-25-whole-signoff``)
   * - DR-6
     - A single lane walking one list of 1,024 objects needs 2,048 cycles before any conflict, about 2.4 cycles an object with the walker last in priority.
     - serious
     - A second lane walks a long list from its tail through the ``prev`` links, and the route word keeps a tail. This change is held to 2.0 as well.
     - Bench run printing ``FIGURE single_list_cycles_per_object``, held to 2.0 by the locked limits.
     - bench passes (``single``, 1.531 cycles per object, run ``2026-12-25-whole-signoff``)
   * - DR-7
     - A full-table change in which every object moves needs about ten object bank accesses an object, so it cannot reach 2.0.
     - serious
     - A full-table change is defined as a new adjacency for every route with dependents, objects keeping their routes. The rate with moves is measured and reported, not held.
     - Bench run with moves that prints its rate.
     - measured (``single``, 25.97 cycles per moved object, run ``2026-12-25-whole-signoff``)
   * - DR-8
     - Counters on ``aclk`` missed single-cycle strobes from the ``clk`` domain.
     - minor
     - The counters stay in the ``clk`` domain and are read across the synchronous crossing.
     - Workload run checks every counter against the model.
     - bench passes (``workload``, run ``2026-12-25-whole-signoff``)
   * - DR-9
     - An older update blocked on a full walk queue sat ahead of a younger relink whose wait had stopped the walker, and the updater deadlocked.
     - serious
     - A relink raises its wait only when it is the oldest operation in the updater.
     - Bench case with relinks during a recursive cascade that fills the walk queue, under a watchdog.
     - bench passes (``hazards``, run ``2026-12-25-whole-signoff``)
   * - DR-10
     - A core reset alone cleared queued swaps, pending objects and walks while the tables survived, so the compare before each write hid the lost swaps, and a relink cut by the reset left a list broken.
     - serious
     - The tracker is disabled after a core reset until software sets enable, and enable can ask for a resync that looks up every valid object and sends a swap for each.
     - ``rst_n`` in mid-traffic, then resync, with every object's swap checked against the model.
     - bench passes (``resets``, ``resync``, run ``2026-12-25-whole-signoff``)
   * - DR-11
     - A BIST run could start and end while the core ran. Pattern data reached the swap bus, window writes were lost and the next event walked pattern lists.
     - serious
     - A start holds the tracker and waits until it is idle. Window commands during a run return SLVERR, and the tracker is disabled after a run or an abort.
     - BIST started from the TAP during a table change, and runs aborted by ``trst_n`` and by ``aresetn``.
     - bench passes (``bist``, run ``2026-12-25-whole-signoff``)
   * - DR-12
     - With ``trst_n`` released through a synchronizer into synchronous-reset flip-flops, the TAP did not reset with ``tck`` stopped and missed the instruction shifted from the first edges.
     - serious
     - The TAP controller and instruction register are non-scan flip-flops with ``trst_n`` as an asynchronous reset.
     - Bench case that resets the TAP with ``tck`` stopped and shifts an instruction from the first edge. Four-state simulation after reset.
     - bench passes (``resets``), and the four-state simulation passes on the synthesized and the final netlist (run ``2026-12-25-whole-signoff``)
   * - DR-13
     - Port budgets applied only at speed, so scan, functional and TAP ports were unconstrained in ``shift`` and the chain ends escaped the hold check at FF.
     - serious
     - Port budgets apply in all four modes, and the scan ports have their own delays (Plan, Timing plan).
     - ``signoff run --early`` and the full run in ``shift``, with no unconstrained endpoint.
     - ``constrained`` passes and hold is met at 8.4 ps in all four modes (run ``2026-12-25-whole-signoff``), and the early run passed (run ``2026-12-22-ci-768``)
   * - DR-14
     - In a recursion chain deeper than four, the route at depth 3 kept its old adjacency, and software had no way to start the missed walk.
     - serious
     - The carried route's adjacency is written at every depth and only the walk is skipped at depth 3. The first skipped route is latched in ``SKIPPED_ROUTE`` and a ``WALK`` command starts it.
     - Bench case with a five-deep chain and a loop.
     - bench passes (``recursion``, run ``2026-12-25-whole-signoff``)
   * - CR-1
     - Objects P and Q are neighbours. P's relink is the oldest operation and waits for a walk. Q's result, taken from the resolver's fresh copy, is queued behind it while holding Q's entry. The relink must rewrite Q's ``prev`` link, so each waits for the other, or Q's later write restores the old link.
     - serious
     - A queued operation holds no entry until its own read. A result from the fresh copy is written in cycle 10 unless an updater entry holds that object in flight or names it, its route was written since the read, or the object moves. Otherwise it is queued, and the updater reads the object and compares at its turn. A relink that has not yet read Q reads the fresh word, and one that holds Q's copy forces Q's result into the queue, so there is neither a wait nor a stale write. Queuing every result whenever any older update waits would also end the hang, but in a table change it sends every object through an updater read as well, two object accesses an object against the two cycles an object that the limit allows.
     - Bench case with P's relink waiting on a long walk while Q resolves to a new adjacency, under a watchdog, with both lists checked against the model.
     - bench passes (``hazards``, run ``2026-12-25-whole-signoff``)
   * - CR-2
     - Object X moves to route R. Between the resolver's read of R (adjacency A1) and X's relink, an event writes A2 to R and walks R before X is on its list. X is linked with A1 and nothing walks it again.
     - serious
     - The relink takes the adjacency from R's entry, which it reads to change the head, and uses it for the object, the swap word and any carried route.
     - Bench case with an event on R in the cycle after the resolver's route read for X, checking X's adjacency and swap against the model.
     - bench passes (``hazards``, run ``2026-12-25-whole-signoff``)
   * - CR-3
     - Route 7, recursive through object 20, becomes direct or is withdrawn, and object 20 still carries it. A later change of object 20 overwrites route 7's adjacency and swaps its dependents, and a new recursive route naming object 20 is refused.
     - serious
     - Every route update and withdrawal reads the old route entry first. If it was recursive and its next-hop object changes or goes away, the carried route in that object is cleared.
     - Bench cases for recursive to direct and recursive to withdrawn, each followed by a change of the old next-hop object and a new recursive route naming it.
     - bench passes (``recursion``, run ``2026-12-25-whole-signoff``)
   * - CR-4
     - ``rst_n`` falls close to a ``clk`` edge while the updater writes object 700. The asynchronously asserted reset reaches the D logic of thousands of flip-flops at an arbitrary time, so the address can clear while the write enable stays set and row 0 is overwritten. Timing analysis and RTL simulation both miss it.
     - serious
     - ``rst_n`` and ``aresetn`` are synchronized on assertion as well as release, and the synchronizer outputs are timed like any other path. The minimum reset lengths allow for the synchronizer (Plan, Clocks, resets and modes).
     - Bench case asserting ``rst_n`` in each cycle around an updater write, with every table word checked against the model. Timing of the synchronizer outputs in every mode, and the clock-domain crossing check.
     - fixed in the reset synchronizer, bench passes (``resync``, ``resets``) and the slack and crossing checks pass in every mode (run ``2026-12-25-whole-signoff``), metastability not simulated
   * - CR-5
     - A relink at the head of the updater waits and the queue does not drain. With 11 free entries and 11 objects in the resolver, a twelfth object is issued and an event takes an entry, so twelve results meet ten entries and two are lost with their pending bits already clear.
     - serious
     - The resolver reserves an updater queue entry for every object it issues, the new one included. Events and software writes take only unreserved entries.
     - Bench case filling the resolver while a relink blocks the updater and events arrive, with an assertion that the updater queue never overflows and every changed object's swap checked.
     - bench passes (``hazards``, run ``2026-12-25-whole-signoff``)
   * - CR-6
     - Object 40 is unresolved and ``rst_n`` alone is pulsed, which clears the unresolved list's head and tail. A later covering prefix and a walk of the unresolved list find nothing, and object 40 stays unresolved. An object loaded as unresolved has the same problem.
     - serious
     - ``UNRES_LIST`` makes the head and tail readable, and writable while the tracker is disabled, or held and idle. Software writes it after a core reset or a table load, before enable.
     - Bench case with object 40 unresolved, ``rst_n`` alone, ``UNRES_LIST`` restored, a covering prefix added and the unresolved list walked, checking object 40's swap.
     - bench passes (``resync``, run ``2026-12-25-whole-signoff``)
   * - IM-1
     - Gate-level simulation from random starts failed the ``resets`` and ``bist`` runs. The bench wrote only the valid object rows before a resync, so unwritten rows holding random contents sent swaps, and it released ``trst_n`` without a falling edge.
     - serious
     - The interface specification states that the SRAM contents are unknown after power-up and after BIST, and that software writes every object row before enable. The bench writes every row and holds every reset for its minimum length.
     - Gate-level simulation of every run on the synthesized netlist from three random starts and from all ones.
     - passes on the synthesized and the final netlist (run ``2026-12-25-whole-signoff``)
   * - IM-2
     - A leaving capture slot of the updater shifted the younger slots, so the execute decision drove the enable of about 800 flip-flops, 470 ps of negative slack at global route.
     - serious
     - The slots form a ring with a one-hot head, and a capture writes the tail slot with an enable from registers alone.
     - Bench runs on the new RTL, and timing up to global route.
     - bench passes, routed setup met at +10.9 ps (run ``2026-12-25-whole-signoff``)
   * - IM-3
     - The interface gave ``scan_out`` as zero, which holds only in the RTL, so the bench failed every run on the final netlist in its first cycle.
     - minor
     - Outside ``shift`` the value of ``scan_out`` is not specified.
     - Gate-level simulation of every run on the final netlist.
     - passes on the final netlist (run ``2026-12-25-whole-signoff``)
   * - IM-4
     - The interface said both that a withdrawn route's dependents keep their adjacency until software changes the trie, and that a leaf naming a route with its valid bit clear resolves nothing. The RTL and the model follow the first.
     - minor
     - The resolution rule now says that the trie alone decides resolution, whatever the route's valid bit.
     - Bench withdrawal cases in ``resync`` and ``recursion``, checked against the model.
     - bench passes (``resync``, ``recursion``, run ``2026-12-25-whole-signoff``)
   * - IM-5
     - The detailed route of the frozen RTL stalled in one window of the hub for more than 30 rounds. The work queue's depth read packed OA33x2 and AND4x1 cells there, and the shorts lay between their input pins, with or without padding.
     - serious
     - Cells with a pin on 70% or more of their tracks are kept out of synthesis and repair.
     - The whole run with the route's marker reports.
     - detailed route clean, routing and DRC checks pass (run ``2026-12-25-whole-signoff``)
   * - IM-6
     - The chain stitching joined each ``scan_in`` port straight to its first flop after the port buffers were placed, so one scan input met logic unbuffered when the hold repair gave it no buffer.
     - minor
     - The stitching puts a port buffer between each ``scan_in`` port and its chain.
     - The sign-off's port buffer check in the next whole run.
     - every port buffered, electrical check passes (run ``2026-12-25-whole-signoff``)
   * - IM-7
     - The routed design missed setup by 95 ps, and the worst paths began at the updater's queue head, issue pointer and slot ring head. One bit of ``head`` drove 552 loads, and the synthesis buffers on such a net reached the last load through seven or eight buffers in series (346 to 456 ps).
     - serious
     - ``head``, ``issue_ptr`` and the slot ring's head are kept in register copies (eight, three and eight), each selecting one group of payload or word bits.
     - Bench, coverage and mutants on the changed RTL, and the placement repair and routed timing of the next whole run.
     - bench, coverage and mutants pass, placement repair ends at -6.3 ps and routed setup is met at +10.9 ps (run ``2026-12-25-whole-signoff``)
   * - IM-8
     - One half of the ``clk`` register tree reached its registers 16 ps later than the other after the tree was built and about 40 ps later after routing, so most failing setup paths ran from late registers to early ones.
     - serious
     - The tree stage balances the subtrees below the root and the next branch points to within half a buffer delay.
     - Tree stage timing with and without the balance on the same placement, then global route and routed timing.
     - tree stage at -18.5 ps after its repair, routed setup met at +10.9 ps (run ``2026-12-25-whole-signoff``)
   * - IM-9
     - The flow read the SDC before the parasitics, so each port budget took its reference register from unannotated latencies, 20 ps away from sign-off's choice. The routed repair saw 17.1 ps of hold slack on ``evt_data[51]`` where sign-off saw -3.9 ps.
     - serious
     - Every stage from the clock tree on reads the SDC after its parasitics are estimated or extracted, and the routed repair reads it again after its tree balance.
     - Hold at FF in the next whole run's sign-off.
     - hold met at 8.4 ps in every mode (run ``2026-12-25-whole-signoff``)
   * - IM-10
     - Repair built the scan enable tree from buffers with up to 88 scan enable pins of 1.05 fF each, and on routed wires the far pins saw up to 491 ps of slew against 320 ps (97 pins over).
     - serious
     - One BUFx4 drives each run of 16 neighbours along a chain, placed at the run's centre when the chains are stitched.
     - Slew in the next whole run's sign-off, and the scan shift simulation.
     - no pin over the slew limit, shift simulation passes on all 16 chains (run ``2026-12-25-whole-signoff``)
   * - IM-11
     - Every failing endpoint group at sign-off began at the queue head's select registers, because execution started with a 16-way selection over the 72-bit payload (-134.7 ps, run ``2026-12-24-routed-balance``).
     - serious
     - The head entry is held in a register that is loaded with the entry at the head in the next cycle, from that cycle's write where there is one. No operation takes an extra cycle.
     - Bench figures against the previous RTL, and timing of the next whole run.
     - bench passes at 1.79 cycles per object, setup and hold met at the end of global route and at +10.9 ps after the routed repair (run ``2026-12-25-whole-signoff``)
   * - IM-12
     - With the head entry registered, the slot ring's one-hot head became the worst launch. Each of its eight copies drove about 30 loads through three buffers in series (-140.2 ps on the route of run ``2026-12-24-head-entry``).
     - serious
     - The slot head is kept in 16 copies, each selecting eight bits of the slot words.
     - Bench, and global-route and routed timing of the next run.
     - bench passes, setup and hold met at global route, -74.0 ps on the route and +10.9 ps after the routed repair (run ``2026-12-25-whole-signoff``)
   * - IM-13
     - Legalizing and routing the cells of the repair at global route took setup from -10.5 to -84.7 ps (run ``2026-12-24-head-entry``).
     - serious
     - Setup and hold are repaired a second time at global route on the estimate that this leaves, and its cells are routed the same way.
     - Global-route timing of the next run.
     - setup and hold met at the end of global route (run ``2026-12-25-whole-signoff``)
   * - IM-14
     - The resizer estimates a net's wire from its pins, so routed detours kept 12 data pins over the 320 ps slew limit after the routed repair (worst 480.7 ps on a NAND2x1 driving 27 fF, run ``2026-12-24-routed-balance``).
     - moderate
     - The routed repair buffers at its driver every net that is over a slew limit on the extracted wires, and checks again after its own extraction.
     - Slew at sign-off.
     - no pin over the limit at any corner, 16 nets buffered at their drivers in the first round (run ``2026-12-25-whole-signoff``)
   * - IM-15
     - One leaf of the ``aclk`` tree drove registers 72 um to either side of its buffer, and their clock pins read 63.5 ps at TT against 60 (run ``2026-12-24-routed-balance``).
     - moderate
     - The routed repair splits every leaf whose registers read over 66 ps at SS between its buffer and a second one on the same input net, each at the centre of its registers, and repairs hold again once the split is extracted.
     - Clock pin slew at sign-off.
     - 55.1 ps at worst at TT, three leaves split (run ``2026-12-25-whole-signoff``)
   * - IM-16
     - After the routed repair, every failing path began at the updater's slot ring head (-41.0 ps, 147 endpoints, run ``2026-12-24-slot-copies``), while most of the registers that they reached had 200 ps or more of setup slack on their own outputs.
     - moderate
     - The routed repair swaps threshold voltages first and then delays the clock of each failing capture register off the port paths by tree buffers, as far as its output paths, its data input's hold at FF and the port skew window allow. A third round buffers slow nets on failing paths at their drivers, delays registers within 10 ps of failing and sizes cells. Last, the registers on paths within 10 ps of failing take their SLVT twins where hold allows.
     - Setup and hold at sign-off.
     - setup met at +10.9 ps and hold at 8.4 ps in the whole run of commit ``edb6f04`` (run ``2026-12-25-whole-signoff``, SIGNOFF PASS)
   * - IM-17
     - The repaired database, saved after an extraction in the same session, had lost the router's patches and broke 47,338 routing rules at sign-off, where the router had reported none (run ``2026-12-25-third-round``).
     - serious
     - Each extraction of the routed repair runs on a written copy of the database in a process of its own.
     - Routing, DRC and LVS at sign-off.
     - routing, DRC and LVS pass (run ``2026-12-25-whole-signoff``)
   * - IM-18
     - In capture mode the resets reach 1,895 registers through the synchronizers' bypass and count as port paths, which the functional port test of useful skew does not see. Skew buffers put ``head_entry[44]`` 76.5 ps after the clock's mean against 58.8 (run ``2026-12-25-separate-extraction``).
     - moderate
     - Useful skew keeps every register inside the port skew window around its clock's mean, less 10 ps, at SS and FF. The tree itself later put three port registers of one leaf 63.1 ps after the mean of the port registers (run ``2026-12-27-tap-crossings``), so stage ``eco_clean`` measures every ``clk`` port register that capture mode traces against that mean, moves a late one to an earlier leaf or delays an early one, and fails beyond 56.8 ps.
     - Port skew at sign-off.
     - 48.9 ps at worst in capture mode (run ``2026-12-25-whole-signoff``), 63.1 ps in run ``2026-12-27-tap-crossings``; the mend in ``eco_clean`` has not yet reached a sign-off
   * - IM-19
     - Built with 1,024 objects, the object bound compared in 10 bits wrapped to 0, so a walk stopped at every link as a list error, a ``WALK`` mark and every recursive update naming a valid object were dropped or refused, and a relink left its neighbours' links unwritten.
     - serious
     - Object numbers are compared with ``NUM_OBJECTS`` in 11 bits in the walker and the updater.
     - Bench run ``range`` on objects at the top of the range, and every bench run on a 1,024-object build (``make bench-1024``).
     - ``range`` passes, and 12 of 12 runs pass at 1,024 objects (run ``2026-12-26-rtl-repairs``)
   * - IM-20
     - A ``WIN_CMD`` write of route R whose handshake came 6 cycles after an accepted update of R was queued ahead of that update while the updater was short of entries, so the update overwrote software's word. A read missed an event accepted up to 44 cycles before its handshake.
     - serious
     - An object or route window command closes the event input and waits until every accepted event has entered the updater's queue. Interface, Window, gives the bound in ``clk`` edges from the handshake.
     - Window order swept in 152 trials in bench run ``flow``, with the updater idle and busy and the swap bus free and throttled.
     - ``flow`` passes (run ``2026-12-26-rtl-repairs``)
   * - IM-21
     - The TAP took ``pass`` through its own synchronizer bit, so a capture at the end of a passing run could read ``done`` set with ``pass`` clear. At a start or a core reset the results cleared before the synchronized ``done`` fell.
     - serious
     - The TAP captured a copy of the results held behind its synchronized ``done``. That copy gave way to the report word of IM-23.
     - ``make tap-sim``, with ``done`` and the results arriving on different ``tck`` edges at the end of a run, at a start and at a core reset.
     - 67 captures checked, ``TAP PASS`` (run ``2026-12-26-rtl-repairs``)
   * - IM-22
     - A full-table change whose 76 recursive routes have two dependents and an event each takes 2.066 cycles an object, against the limit of 2.0. The resolver dequeues one object at a time and waits on its object's bank and on free updater entries.
     - serious
     - None yet. Trials showed that events waiting for four free updater entries gain about 0.04 cycles an object, and that skipping the walk of a recursive update that leaves its route word unchanged reaches about 1.85 but changes the Interface rule that every update walks its route. The goal stands in ``signoff/pending``.
     - Bench run ``recursive``, ``FIGURE recursive_cycles_per_object``, held to 2.0 by the goals check.
     - open, 2.066 (run ``2026-12-26-rtl-repairs``)
   * - IM-23
     - The TAP's copy of the results followed the core only while its synchronized ``done`` was clear. A run that started and ended while ``tck`` was stopped never cleared it, so every later capture showed the run before, and a failing run after a passing one read as a pass.
     - serious
     - ``done`` and the results cross as one report word, written two cycles after each change of ``done``. The core flips a toggle with each word and writes the next one only after the TAP has loaded the word and returned the toggle, so a change made while ``tck`` is stopped reaches the TAP when it runs again. A core reset and a TAP reset send the word again.
     - Bench run ``bist``, which reads the TAP after runs started over AXI4-Lite and from the TAP with ``tck`` stopped, two runs among them. ``make tap-sim``, with run ends, starts and core resets around the capture edge and runs with ``tck`` stopped.
     - passes on the RTL (commit ``7b0f58e``); the layout of run ``2026-12-27-tap-crossings`` ended in SIGNOFF FAIL on IR drop and port skew, and no layout of the current RTL is finished
   * - IM-24
     - An Update-DR of ``BIST_CTRL`` with start and abort set flipped two request toggles, which crossed on separate flip-flops. Arriving on different ``clk`` edges, the abort came first and a run started in the next cycle, or the start came first and the abort ended it, with the results lost and the tracker disabled.
     - serious
     - A request is one toggle, and the start and abort bits stay in TAP registers until the next Update-DR. The core reads both in the cycle in which it sees the toggle change.
     - ``make tap-sim``, with the toggle and the bits reaching the core 1.1 ns apart in both orders, at eight phases.
     - passes on the RTL (commit ``7b0f58e``); the layout of run ``2026-12-27-tap-crossings`` ended in SIGNOFF FAIL on IR drop and port skew, and no layout of the current RTL is finished
   * - IM-25
     - ``trst_n`` cleared the held start and abort bits in the TAP's asynchronous reset, while the core reads both without a synchronizer in the cycle in which it sees the request toggle change. A ``trst_n`` that fell near that ``clk`` edge changed them as the run control sampled them, so ``state``, ``running``, ``owner_tap``, ``done`` and ``pass`` could take different decisions, and an abort could leave ``state`` idle with ``running`` set.
     - serious
     - The start and abort bits have no reset and change only at an Update-DR of ``BIST_CTRL``, so they are settled whenever ``trst_n`` falls. ``trst_n`` still clears the toggle, which crosses through the synchronizer.
     - ``make tap-sim``, with ``trst_n`` falling at five offsets in each ``clk`` cycle of 40 TAP starts' and 40 TAP aborts' way into the core, and a check that the bits never change in a cycle in which the core reads them.
     - passes on the RTL (commit ``3feab0a``), 20 errors on the RTL before it; no layout of this RTL is finished
