Timing repair at 768 objects
============================

This run took the detailed placement of ``2026-12-23-outline-768`` (commit ``623e1de``, RTL unchanged since)
through the repair stage at 8 threads pinned to cores 0 to 7: design repair, setup repair among LVT and RVT,
setup repair with SLVT allowed, hold repair at FF with a 20 ps margin, and legalization. Its purpose was the
placed timing target of 5% of the period (WNS no worse than -59 ps at SS). The stage took about 12 minutes.

Tool lines
----------

::

   timing place slow: setup WNS -531.4 TNS -855235.3, hold WNS 0.0 TNS 0.0
   [INFO RSZ-0038] Inserted 1714 buffers in 544 nets.
   [INFO RSZ-0099] Repairing 184 out of 3697 (5.00%) violating endpoints...
   timing setup_lvt_rvt slow: setup WNS -76.5 TNS -43246.6, hold WNS 0.0 TNS 0.0
   [INFO RSZ-0099] Repairing 57 out of 1155 (5.00%) violating endpoints...
   timing setup_slvt slow: setup WNS -24.3 TNS -1067.3, hold WNS 0.0 TNS 0.0
   [INFO RSZ-0032] Inserted 3848 hold buffers.
   timing repair slow: setup WNS -24.9 TNS -1118.3, hold WNS 0.0 TNS 0.0
   timing repair fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   vt: SLVT 13089 of 83363 cells, 15.7%

Worst paths
-----------

The paths were grouped by start and end register, from every failing endpoint on placement parasitics at SS.
Before repair, 3,405 endpoints failed by more than 59 ps. Most of the worst ones ran from the updater's head
slot (``route_word``, ``obj_word``) or the resolver's ``soft_pending`` register through the execute stage's
decision into the slot shift enable, which loads about 800 flip-flops through a chain of three BUFx2 cells left
by synthesis (about 400 ps). Design repair rebuilt those trees, and sizing took the rest.

.. list-table::
   :header-rows: 1

   * - path group
     - endpoints
     - worst slack before (ps)
     - worst slack after (ps)
   * - ``u_updater.route_word`` to ``u_updater.route_word``
     - 50
     - -531.4
     - met
   * - ``u_resolver.soft_pending`` to ``u_updater.route_word``
     - 78
     - -511.8
     - met
   * - ``u_updater.route_word`` to ``u_updater.slot_route_word``
     - 236
     - -493.0
     - met
   * - ``u_updater.head`` to ``u_route0.u_macro/wd_in``
     - 62
     - -379.0
     - -11.7
   * - ``u_trie6.u_macro/rd_out`` to ``u_route0.u_macro/addr_in``
     - 2
     - -318.5
     - met
   * - ``u_trie6.u_macro/rd_out`` to ``u_updater.slot_object``
     - 9
     - not the worst path to these endpoints
     - -24.9

After repair 163 endpoints fail, all by less than 25 ps. The worst path starts at trie level 6's output, which
gives the leaf route of cycle 8, and runs through the route bank that the resolver claims for the next cycle
(``route_hint``) into the updater's issue and slot logic, 42 points in all. It is the planned priority of the
resolver's route stage over the updater, seen one cycle early so that the updater never waits on a late grant.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - detailed placement
     - after repair
   * - setup WNS at SS (ps)
     - -531.4
     - -24.9
   * - setup TNS at SS (ns)
     - -855.2
     - -1.1
   * - hold WNS at FF (ps)
     - -5.0
     - 0.0
   * - cells
     - 77,693
     - 83,363
   * - SLVT share
     - 15.6%
     - 15.7%

The placed WNS of -24.9 ps is within the target of -59 ps. At 1,024 objects the same repair reached only -201 ps
(``2026-12-22-repair``), with the same repair settings. The cause of that difference was not analysed. No RTL
path was shortened for this target.

Unchecked
---------

These figures use placement parasitics and ideal clocks. The 3,848 hold buffers were chosen against ideal clocks
and mostly sit on scan paths; the clock tree stage repairs hold again on the built tree.
