Release sign-off and hand-off views on the restarted repair
===========================================================

Before a release run from a clean checkout, the release form of the sign-off, the new hand-off views and their check
ran at commit ``6fd3ac1`` on the final database of run ``2026-12-25-repair-restart``, which equals that of run
``2026-12-25-whole-signoff``. The bench of this commit prints the TAP start and each macro's result. This is not the
release run: no stage was rebuilt from the RTL, and ``runs/signoff.csv`` was judged, not recorded::

   signoff run signoff/nhr.toml --release -j 8 --out build/signoff/full
   make -o build/nhr/final.odb views check-views THREADS=8 RUN=release-probe

Sign-off
--------

::

   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS nhr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report marks the run as a release. The gate-level runs of the bench on the final netlist passed, ``test=bist``
among them from all four seeds. The run from the TAP (seed 1) printed its start, the 13 results read through the TAP
and its length::

   BIST from the TAP: Update-DR of BIST_CTRL with start set at cycle 652
   BIST from the TAP: 5152 cycles from Update-DR to done
   TAP BIST: TAP BIST_STATUS running 0 done 1 pass 1
   TAP BIST: TAP BIST_STATUS macro 0 fail 0 first failing row 0
   ...
   TAP BIST: TAP BIST_STATUS macro 12 fail 0 first failing row 0

Hand-off views
--------------

``make views`` wrote the 13 views and their manifest in 17 minutes, most of it in the eight sessions that measure
the reference registers' clock arrival. ``make check-views`` printed::

   lef nhr.lef: 333.72 by 166.86 um, 273 signal pins on their edges (124 north, 111 west, 38 south),
     VDD 58 and VSS 59 M9 straps, obstructions on M1 to M7 over the core
   liberty nhr_ss.lib: 273 netlist ports with their direction (and supply pins VDD VSS), 419 arcs,
     every data pin timed against a clock; ... Yosys read_liberty -lib reads the same pins
   sdc nhr_func.sdc: setup at SS +10.9 ps (sign-off +10.9, +0.0); hold at FF +8.4 ps (sign-off +8.4, +0.0);
     setup at FF +168.9 ps (sign-off +313.1, -144.2), cause: the worst path runs through port evt_valid, ...
     hold at SS -124.2 ps (sign-off +26.8, -151.0), cause: the worst path runs through port scan_in[15], ...
   check-views: every view passes
   tests/cases/views_unknown_port.sdc: failed as expected (FAIL views_unknown_port.sdc: unmatched object)

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS (ps)
     - hold at FF (ps)
     - setup at FF, delivered SDC against sign-off (ps)
     - hold at SS, delivered SDC against sign-off (ps)
   * - ``func``
     - +10.9
     - 8.4
     - +168.9 against +313.1
     - -124.2 against +26.8
   * - ``shift``
     - +891.6
     - 8.4
     - +1040.8 against +1040.8
     - -124.2 against +26.8
   * - ``capture``
     - +10.9
     - 8.4
     - +168.9 against +347.6
     - -124.2 against +26.8
   * - ``mbist``
     - +10.9
     - 8.4
     - +168.9 against +313.1
     - -124.2 against +26.8

At the corners where sign-off judges them, the delivered SDC files give the sign-off's slack to 0.1 ps. At the
other corner each input delay holds the other corner's clock arrival, so the figures differ by about the
difference in insertion delay, as the files' headers say.

Not checked here: the flow from the RTL with the routing stage's new antenna proc, the scan shift and four-state
simulations, and the clock report on this commit. The release run does all of them.
