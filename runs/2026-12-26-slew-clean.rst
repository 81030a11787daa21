Slew cleanup: stage eco_clean on the routed repair, to sign-off
===============================================================

This run takes the routed repair of run ``2026-12-26-rtl-repairs`` (the same build folder, so every stage up to and
including ``eco`` is that run's) through the stage ``eco_clean`` of commit ``551a9fd`` and the finish stage, and signs
off the result. The sign-off of run ``2026-12-26-rtl-repairs`` had missed the slew limit on 13 pins. In the run's
clone, with the files of commit ``551a9fd`` (commit ``ffb3e54`` after it removes only the slew row from
``signoff/pending``), with no core affinity set::

   make eco_clean THREADS=8 -o /var/cache/nhr-run1/nhr/eco.odb
   make finish THREADS=8 -o /var/cache/nhr-run1/nhr/eco.odb

with ``build`` linked to ``/var/cache/nhr-run1`` (make names the stage files by the link's target). ``-o`` keeps make
from looking behind the routed repair's database: the clone's ``design.json`` carries the two
bench runs that later commits added, which changes the synthesis key and nothing that the layout reads. The
sign-off then ran from a clone of ``ffb3e54`` on the same build folder::

   signoff run signoff/nhr.toml -j 10 --record --out build/signoff/full

and the own scripts, ``make views RUN=2026-12-26-slew-clean`` and ``make check-views`` ran in the run's clone on the
final database, four threads each (``CLOCK_DB`` set to the final database, and ``-o`` on the synthesized netlist and
the routed repair's database).

Cause of the slew misses
------------------------

The flow's extraction of the routed repair's database, which the stage reads, gives sign-off's slews: 359.46 ps at
``wire1303/A`` in both. (The stage's comment at commit ``551a9fd`` gave sign-off a 4% higher reading, from 345.0 ps
read on the finished layout of the first form of the cleanup stage against sign-off's 359.5 ps on the layout before
it: two layouts. The comment was corrected afterwards, with no other change to the stage. On this run's final layout
sign-off's SPEF equals the flow's apart from its date line.) Twelve of the 13
pins are on one net, ``net11411``
of the scan enable tree: a BUFx6f that the routed repair's second round put at the driver, at (161, 57) um, drives 30
loads (29 BUFx4 scan enable buffers and the BUFx16f ``wire1303``) spread from x = 103 to 155 um and y = 40 to 84 um,
with 39.5 fF of routed wire. The same pins read 343 to 345 ps at FF too, so the slew comes from the wire's
resistance and not from the driver, and the routed repair's remedy, a strong buffer at the driver, cannot reach
it. The thirteenth pin, ``wire2612/A`` at 320.1 ps, is fed by an OAI21x1 41 um away over 19 fF of wire.

The routed repair checks slew in its first and second rounds only, so a net that its third round or the cleanup of
the router violations moves is not looked at again.

Stage eco_clean
---------------

The stage now starts with a slew repair on the routed repair's last extraction, and routes its nets together with
those of the router violations:

* every net with a pin over 0.85 of the 320 ps limit (272 ps) gets a BUFx6f at its driver;
* a net of more than eight loads first has them split in halves across their longer side until each group has at
  most eight pins within 40 um of half perimeter, and each group gets a BUFx6f at its centre;
* only the new buffers are legalized, every other cell is locked, and the global router updates the guides;
* the wires of the changed nets and of the 273 nets in the routed repair's last violation report are destroyed and
  the detailed router routes them, with antenna repair as in the routing stage;
* a copy of the database is extracted by a process of its own, and further rounds, three at most, take every net
  still over 0.9 of the limit (288 ps), a margin for slews that move when other nets are routed beside them;
* the stage fails on any router violation or slow net left; output ports are named and left to their port buffers.

Two trials came first on the same database. In the first, every slow net over 288 ps got either groups of loads or,
with one group, a buffer at its driver: 48 nets took 69 buffers and routed clean, but five nets were over 288 ps
afterwards (two nets of ten loads whose groups were still driven by a BUFx2, and three nets that had read 285.9 to
287.9 ps before the route moved their neighbours). The stage therefore repairs from 272 ps, gives every slow net a
buffer at its driver as well, and runs further rounds. The stage's log of this run::

   eco_clean: 273 nets in the violations of eco_drc_third.rpt
   eco_clean: round 1, 109 nets over 272.0 ps of slew
   eco_clean: net11411, 30 loads in 5 groups
   eco_clean: net11403, 29 loads in 5 groups
   eco_clean: net1310, 32 loads in 5 groups
   ...
   eco_clean: round 1, 161 slew buffers
   eco_clean: round 1, wires of 268 nets destroyed
   eco_clean: round 1, 0 violations left
   eco_clean: slew at port scan_out[7], 352.79 ps, is left to its port buffer
   eco_clean: slew at port scan_out[11], 320.23 ps, is left to its port buffer
   eco_clean: round 2, 1 nets over 288.0 ps of slew
   eco_clean: round 2, 1 slew buffers
   eco_clean: round 2, 0 violations left
   eco_clean: round 3, 0 nets over 288.0 ps of slew
   timing eco_clean slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   timing eco_clean fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   vt: SLVT 13065 of 93625 cells, 14.0%
   eco_clean: no net over 288.0 ps of slew

Eleven nets had more than eight loads and took groups; the other 98 took a buffer at the driver alone. The first
round's detailed route went from 5,504 violations after its first iteration to none after its ninth, in 25.5
minutes; the second round's, of one new buffer, took 18.6 minutes, most of it in two full iterations over the
design. The stage took 64 minutes on eight threads. The worst setup endpoint by the flow's timer was
``u_route0.u_macro/addr_in[7]`` at +9.5 ps. The finish stage printed::

   timing final slow: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   timing final fast: setup WNS 0.0 TNS 0.0, hold WNS 0.0 TNS 0.0
   vt: SLVT 13065 of 93625 cells, 14.0%
   stream: /var/cache/nhr-run1/nhr/final.gds, 0 faults

.. image:: 2026-12-26-slew-clean.png

The picture is drawn from this run's GDS by ``scripts/layout_picture.py``.

Sign-off
--------

The sign-off ran in 59 minutes at 10 jobs and ended in SIGNOFF OPEN, with the recursive goal as the only open item::

   PASS  bench        17 of 17 items passed, 232 s
   PASS  crossings    13 of 13 items passed, 341 s
   PASS  equiv        6 of 6 items passed, 424 s
   PASS  lvs          7 of 7 items passed, 849 s
   PASS  gatesim      24 of 24 items passed, 990 s
   PASS  drc          3 of 3 items passed, 1935 s
   PASS  mutants      2 of 2 items passed, 2024 s
   PASS  electrical   25 of 25 items passed, 2148 s
   PASS  slack        84 of 84 items passed, 2160 s
   PASS  ir           2 of 2 items passed, 3002 s
   PASS  clocks       44 of 44 items passed, 3370 s
   PASS  routing      6 of 6 items passed, 3506 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN nhr (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed in all four modes at SS, TT and FF. The open goal is the full-table change whose recursive routes
have dependents of their own, at 2.066 cycles an object against 2.0, listed in ``signoff/pending``. The worst slew is
now 282.5 ps at SS on ``_123875_/A2``, a pin that the stage's last extraction read under 288 ps. The figures against
the sign-off of the same run before the stage:

.. list-table::
   :header-rows: 1

   * - figure
     - run ``2026-12-26-rtl-repairs``
     - this run
   * - setup at SS, worst mode (ps)
     - +7.9
     - +9.5 (``func``, ``capture`` and ``mbist``; ``u_trie6.u_macro/rd_out[0]`` to ``u_route0.u_macro/addr_in[7]``)
   * - setup at SS in ``shift`` (ps)
     - +961.6
     - +961.6
   * - hold at FF (ps)
     - +6.8
     - +6.7 (``axi_wdata[7]`` to ``u_axi.write_data[7]``)
   * - worst slew at SS (ps, limit 320)
     - 359.5, 13 pins over
     - 282.5
   * - worst load at FF (fF, limit 23.04)
     - not given
     - 19.29
   * - ``clk`` port registers from the mean in ``capture`` at SS (ps, limit 58.8)
     - 56.1
     - 44.3
   * - clock pin slew at TT (ps, limit 60)
     - 52.3
     - 52.3
   * - power of the all-macro BIST (mW)
     - 89.8
     - 89.9
   * - IR drop at that power, worst rail (limit 2.4%)
     - 2.39%
     - 2.39% on VDD (2.99% at 1.25 times, against 3%)
   * - placed cells
     - 93,506
     - 93,668
   * - cell area (um2)
     - 11,511
     - 11,535
   * - utilization
     - 56.5%
     - 56.6%
   * - router violations, DRC markers judged
     - 0, 0
     - 0, 0
   * - line and branch coverage
     - 98.1%, 96.1%
     - 98.1%, 96.1%
   * - mutants caught, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - BIST on the final netlist from the TAP (cycles)
     - 5,152
     - 5,152
   * - recursive full-table change (cycles an object, goal 2.0)
     - 2.066
     - 2.066

The IR drop on VDD, 2.389% against 2.4%, is the smallest margin of the run.

Own scripts
-----------

In the run's clone on the final database, four threads each, every script passed::

   place: utilization 53.9%, SLVT 12.7% of 81272 cells, chains of 564 to 565 flops
   FLOORPLAN CHECK PASSED
   repair: utilization 55.1%, SLVT 12.3% of 87449 cells, chains of 564 to 565 flops
   final: utilization 56.6%, SLVT 14.0% of 93625 cells, chains of 564 to 565 flops
   clock crossing slow: aclk minus clk 5.6 ps
   clock crossing fast: aclk minus clk 13.5 ps
   CLOCK REPORT PASSED
   scan chains: 16 chains of 564 to 565 flops, 4 lockup latches
   chain 0: pass, 564 flops, inversion 0, 574 bits compared, 0 wrong
   ...                                      (16 of 16 chains pass)
   SCAN PASS
   800 clk cycles checked after reset, 0 with an unknown control output     (synthesized netlist)
   XPROP PASS
   800 clk cycles checked after reset, 0 with an unknown control output     (final netlist)
   XPROP PASS

Hand-off views
--------------

``make views RUN=2026-12-26-slew-clean`` wrote the set with this manifest::

   commit  ffb3e54e71c91b33ef809b709819e4b30d4346ab
   run     2026-12-26-slew-clean

   file                   bytes  sha256
   nhr.gds            188942386  f38ced178451ecbe3f275ecbc3b991ef2deaaad6a50e0fbb27c9491c66254040
   nhr.lef                48088  703bebe22ab2ec5aed2da1307698467b1e00ebec6440c9ee2ff05f8f83e8d043
   nhr.v               37794661  938a56a27c4fff97d918b3b8164fd809e622f61f0e6b8362ee6a0f8d5433368e
   nhr_ss.spef        209796705  64d5e8445570d2b3e0fc055710e4ae3b4f93dc3b7b7c49360e5050b211afa23d
   nhr_ff.spef        209796705  bd2ee6a5476a03ebe806e78510810846b38562ac326ee3b8b9f645ee34db6155
   nhr_ss.lib            212952  346ba4f2c637b48fc016a7ec9a22d5bd0dc0b5d611a74654761b0eab35186cf6
   nhr_ff.lib            212550  9159c98e38f5dc34c528fd71624b0c614eabd67e5e5a7524ff405ea54a53b73d
   nhr_chains.txt        448641  b1be66824d1db28bb43c1410e64e2a5baa65ca5283bda64c0d866190335ced6d
   nhr_bist.rst            9066  c816fa81fe842ec9a0bcee23a96fd834dc9d90f9e10b741dbb517d71f37b8847
   nhr_func.sdc            5493  d5893aaa4366b8b9f490c8b7f1e753c9e7ad354a4ccc1662f31209ffdad33748
   nhr_shift.sdc           5135  7875c5c21f11571caf680ecd648a5f040fe5cea2f541ffb3683238911ee6cc68
   nhr_capture.sdc         5480  f0127bda682c8b4214e27cdc461f61220151d2effc92d4bc1927b60037de7907
   nhr_mbist.sdc           5820  c56db852272019cd987dd6772188d14e9932a44a2d35d4a5aeecadcba3466f8f

``make check-views`` read each view back against this sign-off's report and printed ``check-views: every view
passes``; each delivered SDC gave setup at SS and hold at FF equal to the sign-off's (+9.5 and +6.7 ps; +961.6 ps
setup in ``shift``), and the bad SDC in ``tests/cases/`` failed as expected. Its off-corner lines (setup at FF, hold
at SS) differ from the sign-off's by the port delays, which hold one corner's clock arrival each, as before.

Unchecked
---------

Output port ``scan_out[7]`` reads 352.8 ps of slew and ``scan_out[11]`` 320.2 ps, by the flow's extraction and by
sign-off's SPEF alike. No limit applies there: the 320 ps limit is Liberty's, on cell input pins, and the SDC sets
none on ports, so sign-off judges none. The stage names such ports and leaves them. The port buffer of
``scan_out[7]``, a BUFx2, stands at (132, 163) um on the north edge, 163 um from its pin at (157, 0) on the south
edge, over 27.9 fF of wire; why it was placed there was not looked at. Why the routed repair's rounds left 261 router violations that a route of the same nets with
their wires destroyed clears is still not known. The sign-off's notes name what it left out or estimated: the DRC
deck ran on 116 of the die's 578 windows and did not judge 73,499 markers in 16 rules that stock blocks break, the
kit has no LVS deck, paths through the macros are timed with typical views only, macro power is the specified
figure, equivalence compares with ``scan_en`` at 0, and 28 of 30,400 compare points rest on random cycles. The power of the full-table change on this layout was not measured.
