Useful skew and sizing in the routed repair, trials
===================================================

Every path that failed after the routed repair of run ``2026-12-24-slot-copies`` (-41.0 ps, 147 endpoints, TNS
-1.0 ns) began at the slot ring head, ``u_updater.slot_head`` or one of its copies. A probe on that run's repaired
database listed, for each failing capture register, the worst setup slack on its own output pin and the worst
hold slack on its data input. The 104 swap queue entries that failed had 733 to 837 ps to spare on their
outputs and 35 to 50 ps of hold, and ``u_axi.walk_cmd_valid`` had 566 ps and 43.5 ps. Only a few updater
registers (``seq_mask[5]``, ``issue_copy[4]``) failed on both sides. The launch side gave little room, since the slot
head registers had 19 to 87 ps of setup slack on their own inputs, most of them under 50 ps.

Trials 1 and 2 ran on a copy of that run's routed database, trial 1 with ``flow/eco.tcl`` as changed here at 6
threads and trial 2 as a separate script at 4 threads on its result. The scripts of trials 2 to 4 are not part of the
flow.

Trial 1, useful skew with the crossing registers excluded
---------------------------------------------------------

The threshold voltage swap moved to the start of the stage (1,007 cells in four rounds), and 56 endpoints still
failed when the skew was planned after the leaf split. Fourteen register groups got one BUFx12 each, and 20
endpoints kept their clock, on port paths or on the ``clk`` and ``aclk`` crossing::

   eco: 56 failing endpoints, 14 register groups delayed by 14 buffers, 20 endpoints kept on their clock
   timing eco slow: setup WNS -41.5 TNS -167.5, hold WNS 0.0 TNS 0.0
   timing eco fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0

Eight endpoints were left. The worst four were registers in ``u_axi`` that kept their clock (``increment[3]`` at
-41.5, ``walk_cmd_valid`` at -40.0, ``write_state[0]`` at -34.7 ps), all with 227 ps or more on their outputs.
They sit where the AXI4-Lite window meets the core, and ``write_state[0]`` was delayed in the whole run that
followed, once crossing registers were allowed. The
other four were ``u_updater.seq_mask[5]`` (-15.6 ps, -13.7 ps on its own outputs), two ``skipped_rdata``
bits and one swap queue entry. Compared with another register on the same leaf, nine of the fourteen buffers delayed their registers by
16 to 31 ps at SS and by 0.52 to 0.66 of that at FF. The crossing balance is judged on the mean over every
crossing register, so the flow now lets crossing registers move too.

Trial 2, the resizer's sizing on the extracted result
-----------------------------------------------------

``repair_timing -setup -sequence "sizeup,swap"`` on trial 1's extraction resized 22 cells and swapped pins on 16.
The resizer re-estimates each net that it touches from its pins, and read the design as met. Routed and
extracted again, it read -31.7 ps (TNS -79.9 ps, five endpoints), led by ``u_axi.walk_cmd_valid``. The gain of
about 10 ps is real, but the resizer cannot see it, so sizing was not added to the flow in this session.

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - TNS (ns)
     - failing endpoints
     - hold
   * - routed repair of run ``2026-12-24-slot-copies``
     - -41.0
     - -1.00
     - 147
     - met
   * - trial 1, swap first and useful skew
     - -41.5
     - -0.17
     - 8
     - met
   * - trial 2, sizing on trial 1, extracted
     - -31.7
     - -0.08
     - 5
     - met
   * - routed repair of run ``2026-12-25-whole-run``
     - -45.1
     - -0.18
     - not counted
     - met
   * - trial 3, a further round on it
     - -23.1
     - -0.21
     - 41
     - met
   * - trial 4, the round with driver buffers on slow nets
     - -15.1
     - -0.02
     - 3
     - met

Trial 3, a further round on the routed repair of run 2026-12-25-whole-run
--------------------------------------------------------------------------

A probe script took the repaired database of the whole run that followed (-45.1 ps, TNS -175.3 ps, hold met,
led by ``u_updater.head_entry[44]``, whose D input was driven by a NOR2x2 placed 95 um away, at 196 ps of slew) through
one more round: useful skew as in the flow (10 buffers for 28 failing endpoints), the same sizing as in trial 2
(54 cells resized, 14 pin swaps), hold repair, the route of the 157 changed nets, extraction and the swap. It
ended at -23.1 ps with TNS -210.3 ps over 41 endpoints, hold met, led by ``u_axi.walk_cmd_valid`` (-23.1 ps) and
``u_updater.issue_copy[7]`` (-14.6 ps). ``head_entry[44]`` went from -45.1 to -12.4 ps. The resizer again read
the design as met before the route.

Trial 4, the same round with driver buffers on slow nets
--------------------------------------------------------

Trial 4 repeated trial 3 on the same database with one step ahead of the skew. Each net on a failing path whose
sink read more than 150 ps of slew at SS got a BUFx6f at its driver, six nets in all, ``head_entry[44]``'s among
them. The skew then delayed 8 register groups for 19 failing endpoints, the resizer resized 11 cells and swapped
pins on 6, and 71 nets were routed again. Extracted and swapped, the round ended at -15.1 ps with TNS -18.8 ps
over three endpoints, hold met::

   timing round4_swapped slow: setup WNS -15.1 TNS -18.8, hold WNS 0.0 TNS 0.0
   timing round4_swapped fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0

The three were ``u_axi.walk_cmd_valid`` (-15.1 ps), whose hold at FF allows only one skew buffer,
``u_updater.win_rdata[68]`` (-3.6 ps) and ``u_walker.queue_ends[100]`` (-0.1 ps).

Not checked: no trial went through the finish stage or sign-off, and the clock report was not run on them.
