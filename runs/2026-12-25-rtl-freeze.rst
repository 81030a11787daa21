RTL freeze
==========

The RTL is frozen at commit ``c04a279``, the last change to ``rtl/``. That change kept sixteen copies of the
updater's slot head register, because the eight copies before it drove 30 loads each through three buffers in
series and began the 40 worst endpoint groups of the route of run ``2026-12-24-head-entry``. From here on an RTL
change needs a reason from a report, a review finding or a failing test, and the run record that gives it.

Every figure below is from run ``2026-12-25-whole-run``, a whole ``make signoff`` on the frozen RTL. Synthesis
figures come from its ``synth_stat.txt``. The routed figures were read from its ``final.odb`` by cell masters,
with fill cells left out.

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - standard cells after synthesis
     - 78,909 cells, 9,194 um2
   * - standard cells after routing, with taps, tree, repair and hold buffers
     - 101,378 cells, 11,640 um2 (254 um2 of taps and end caps)
   * - macros by their LEF outlines
     - 13, 18,115 um2
   * - core (602 rows)
     - 325.08 by 162.54 um, 52,838 um2
   * - die
     - 333.72 by 166.86 um, 55,685 um2
   * - utilization after detailed placement
     - 53.7%
   * - utilization after routing
     - 56.3%

The outline was fixed before freeze, from the first synthesis at 768 objects, by scaling the core that gave 52.9%
at 1,024 objects to 53% (the floorplan document gives the derivation). The frozen RTL fills it to 53.7% after
detailed placement, within the one point that the floorplan check allows, so the outline stays at 2:1 and the core
is not resized at freeze.

Coverage is judged in CI by ``make ci``, against the bar of 90% of lines and branches. The sign-off of that run read
98.1% of lines and 96.0% of branches.
