Scan input hold left to the hold repair
=======================================

Commit ``877110d`` stops the hold of a scan input from limiting useful skew when its path has more than 200 ps of
setup slack, since the hold repair that follows pads that path. This run took it through the routed repair at 6
threads, from a copy of the build folder of run ``2026-12-25-whole-run`` like run ``2026-12-25-third-round``, and
was stopped in its hand-off views once the layout fault of that run was found, because its repair saved its
database after an extraction in the same way. Its timing comes from the flow's own extraction, which matched
sign-off to 0.1 ps in run ``2026-12-25-third-round``. Nothing of it was signed off.

.. list-table::
   :header-rows: 1

   * - routed repair
     - first round
     - setup WNS (ps)
     - TNS (ps)
     - failing endpoints
     - hold
   * - run ``2026-12-25-whole-run``
     - 25 groups, 26 buffers, 24 endpoints kept on their clock
     - -45.1
     - -175
     - 28
     - met
   * - run ``2026-12-25-third-round``
     - as the whole run
     - -19.0
     - -38.2
     - 8
     - met
   * - this run
     - 33 groups, 36 buffers, 7 endpoints kept on their clock
     - -4.7
     - -5.6
     - 3
     - met

::

   eco: round third, 8 failing endpoints, 8 register groups delayed by 8 buffers, 0 endpoints kept on their clock
   timing eco slow: setup WNS -4.7 TNS -5.6, hold WNS 0.0 TNS 0.0
   u_walker.queue_ends[100]_reg/D     -4.7
   u_walker.queue_ends[87]_reg/D      -0.7
   u_walker.queue[55]_reg/D           -0.2

``u_axi.walk_cmd_valid`` now passes at +4.2 ps behind one skew buffer. A probe on the repaired database found
that ``queue_ends[100]`` sits on an undelayed leaf with 34.8 ps of hold and 343 ps to spare on its output. It was
not failing when the third round planned its skew, and 62 more endpoints lay within 5 ps of failing, 49 of them in
the walker's ``queue_ends`` and six in its ``queue``. Commit ``e405657`` lets the third round delay every register
within 10 ps of failing, since nothing after it can mend what its sizing and route move. A run of that commit was
stopped in its routed repair for the same layout fault and taken up again after commit ``82e00ad``, in run
``2026-12-25-separate-extraction``.
