Outline goal and workload power on the signed-off database
===========================================================

The limits now hold a goal on the die area: at most 55,690 um\ :sup:`2`, the outline of the frozen RTL at 53%
utilization and 2:1. This run checked the goal on the final database of run ``2026-12-25-whole-signoff``, with the
limits copied again from the lock at commit ``7b14f27``. The area figures come from the placement check and the
bench figures from the bench, so those checks ran with the goals::

   signoff run signoff/nhr.toml --only lock,placement,macros,bench,goals -j 6 --out build/signoff/goal

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    4 of 4 items passed, 57 s
   PASS  bench        15 of 15 items passed, 104 s
   PASS  macros       15 of 15 items passed, 183 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PARTIAL nhr (not signed off): 5 passed; not run: design, coverage, ...

.. list-table::
   :header-rows: 1

   * - goal
     - measured
     - bound
   * - ``die_area_um2``
     - 55,684.5 (333.72 by 166.86 um)
     - at most 55,690
   * - ``macro_area_um2``
     - 18,114.6
     - at least 18,114
   * - ``bench_mbist_cycles``
     - 5,152
     - at most 12,000
   * - ``bench_cycles_per_object``
     - 1.79
     - at most 2.0
   * - ``bench_single_list_cycles_per_object``
     - 1.531
     - at most 2.0

The die is the core of ``flow/nhr/setup.tcl`` (325.08 by 162.54 um) with margins of 4.32 um at each side and
2.16 um at top and bottom, unchanged since the RTL freeze. A first try with ``--only lock,goals`` errored on every
goal, because the goals check judges only figures that the same run measured. Every whole sign-off run judges the
new goal with the others, since it is in the limits.

Power of the full-table change
------------------------------

Sign-off judges power and drop on the all-macro BIST, which drew more than the full-table change in run
``2026-12-23-full-pass``. The integration notes give the power of both workloads, so the power check ran once more
on the same database with the workload variables of ``signoff/nhr.toml`` pointed at the bench's full-table change
(three changes and the table reads between them)::

   signoff run signoff/nhr.toml --only power -j 4 -D workload=test=workload \
     -D workload_from=workload_start_ns -D workload_to=workload_end_ns --out build/signoff/power-workload

   PASS  power        5 of 5 items passed, 438 s
           note: activity is counted from 63944 to 68822 ns of the run's 116379
   figures: power_mw=83.031

.. list-table::
   :header-rows: 1

   * - figure (mW, TT)
     - all-macro BIST, run ``2026-12-25-whole-signoff``
     - full-table change, this run
   * - total
     - 87.65
     - 83.03
   * - macros
     - 57.41
     - 57.55
   * - clock tree
     - 9.08
     - 8.96
   * - combinational
     - 11.40
     - 6.73
   * - leakage
     - 1.91
     - 1.89

The BIST run still draws more, so it stays the drop analysis's workload. No drop was computed at 83.0 mW.
