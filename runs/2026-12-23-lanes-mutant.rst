Bench run for the walker's lane arbitration
===========================================

On the frozen RTL the bench caught 25 of the 30 mutants drawn over all modules, one short of the 26 that
sign-off asks for. Survivor 24 stuck a bit of an OR in the walker's bank claim at 1. Its place in the netlist
that Yosys reads is the claim after lane 1's turn, not lane 3's own grant: in every cycle in which lane 1 wins
an object bank, lanes 2 and 3 cannot use bank 3. No wrong data is read, only a lane stalls, and a walker copy with
that change reproduced the mutant's figures exactly (1.742, 1.776 and 1.766 cycles an object).

The new run ``test=lanes`` builds that case from the specification. Route 0's 140 objects, all in bank 0, are
marked while the swap bus is held, so the resolver takes bank 0 in every cycle for several hundred cycles.
Route 2 is walked by lanes 0 and 1, the forward lane reading bank 1 while the backward lane waits on bank 0.
Route 1, whose only object (3) is stale and lies in bank 3 on route bank 1, is then walked on lane 2, with nothing
else using bank 3 or route bank 1. Object 3's swap must arrive within 31 cycles of its event: the idle bound of
25 cycles plus 3 for each of the two bank-0 objects that can be ahead of it in the dequeue path, from the
arbitration order of the Core chapter. Its swap must also come before that of object 560, the last stale
object of the backlog, by the lowest-pending-first rule. Every object, table and counter is checked against the
model as in the other runs.

.. list-table::
   :header-rows: 1

   * - design
     - object 3's walk to swap
     - run
   * - frozen RTL
     - 26 cycles (object 560 at 367)
     - passes
   * - mutant 24
     - 104 cycles
     - ``ERROR [cycle 22926] lanes: walk of route 1 took 104 cycles to its swap, limit 31``, BENCH FAIL

``signoff run signoff/nhr.toml --only mutants`` then caught 26 of 30 (86.7%) and 18 of 20 in control logic. The
bench, now ten runs, passed on the RTL in 8.3 s under load. The survivors left are 17, 21, 22 and 25 in the full
draw and 102 and 104 in control logic. For 21 and 25 the ports show only timing that the specification leaves
free, and the Verification chapter (Not covered) gives the reason for each. The gate-level runs of the new run
were not made in this run.
