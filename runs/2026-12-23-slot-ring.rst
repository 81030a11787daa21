Updater capture slots as a ring
===============================

The first full pass (``2026-12-23-full-pass``) lost 430 ps of setup between the clock tree and global route, and
its worst paths ended in the updater's three capture slots. A leaving slot shifted every younger slot down, so the
execute stage's decision (compare, relink, bank grants, walk queue room) became the enable of about 800
flip-flops, through a buffer tree of about 600 ps on routed parasitics::

   _084808_/Y (INVx6_ASAP7_75t_SL)      1333.92
   _121531_/Y (BUFx4f_ASAP7_75t_SL)     1486.64
   _125861_/Y (BUFx2_ASAP7_75t_SL)      1644.94
   _127085_/Y (BUFx2_ASAP7_75t_SL)      1742.87
   u_updater.slot_object[12]_reg/D      1929.72
   -469.96   slack (VIOLATED)

The slots now form a ring with a one-hot head and tail. A capture writes the slot at the tail, whose enable comes
from registers alone, and a leaving slot only moves the head, so no word is copied. The executing slot's fields
are taken through a one-hot AND-OR selection at the start of the cycle. The words are written even when a flush
drops the capture, because the slot's valid bit alone decides whether it is used, which keeps the flush off the
write enable.

The crossing balance of the clock stage also changed. The old loop put buffers on both roots in turn whenever a
root buffer moved the gap across zero by more than the 10 ps tolerance, and in this run it added about 430 ps of
insertion delay to both trees before it stopped. The loop now stops when the gap changes sign, and fails if the
gap is then over the 30 ps crossing limit.

The change was judged on the same flow up to global route, at 4 threads pinned to cores 8 to 11, in a build
folder of its own.

.. list-table::
   :header-rows: 1

   * - figure
     - shifting slots (``2026-12-23-full-pass``)
     - ring of slots
   * - cells after synthesis
     - 76,101
     - 75,336
   * - repair at placement, WNS / TNS at SS
     - -24.9 ps / -1.1 ns
     - -24.4 ps / -0.06 ns
   * - clock trees repaired, WNS / TNS at SS
     - -40.5 ps / -15.4 ns
     - 0.0 ps / 0.0 ns
   * - crossing latency, ``clk`` and ``aclk`` at SS
     - 352.2 and 362.1 ps
     - 335.0 and 345.4 ps
   * - global route before repair, WNS / TNS at SS
     - -470.0 ps / -701.9 ns
     - -350.2 ps / -681.5 ns
   * - global route repaired, WNS / TNS at SS
     - -231.2 ps / -194.0 ns
     - -201.4 ps / -179.1 ns
   * - hold at FF after global route
     - 0.0 ps
     - 0.0 ps
   * - global route overflow
     - 0
     - 0
   * - SLVT share after global route
     - 15.5%
     - 15.1%

The bench passed on the new RTL (all nine runs, the same figures), and coverage stayed above its bar at 98.1% of
lines and 95.9% of branches.

After the change the worst paths at global route start at ``slot_head`` or the sequencer's mask and end at the
window read register (``win_rdata``) and the sequencer's context (``ctx_old_next_hop``, ``ctx_head``), each
through a smaller enable tree. About a third of each failing path is clock skew, because the launching leaf
buffer sits at the end of a 45 to 50 fF trunk net and arrives 60 to 100 ps after the capturing one. That skew is
a matter for the clock tree stage and not for the RTL.

Unchecked
---------

The new RTL was not routed in this run, and no sign-off run was made on it. The flow of the frozen commit was
started again at 8 threads, in its own build folder, and read -371.4 ps before and -250.2 ps (TNS -271.1 ns) after
the setup repair at global route, with -61.2 ps of hold left at FF on a few endpoints. Global route and repair are
multithreaded, so the two thread counts give different results, and the 4-thread figures above are not those of
the 8-thread flow that ``make`` runs by default. The mutant draw follows each expression's text,
so the edited updater drew new mutants. Two of them survived: the software flag on route bank 0, which the arbiter
reads only together with a request, and the route bank term of the issue hint, whose loss only delays an issue by a
cycle (1.755 cycles an object with it, 1.790 without). Neither changes a port or a readable register, so no bench
check catches them, and the all-module score is 25 of 30 against the bar of 26.
