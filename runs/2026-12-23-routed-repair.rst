Routed repair on the first pass's database
==========================================

The routed repair stage (``flow/eco.tcl``) was run to its end on the routed database of the first full pass
(``2026-12-23-full-pass``), at 7 threads on cores 8 to 14, with the flow of commit ``36f8377``. It is the first run
of that stage to the end, and it decided that the flow finishes from the routed design by default.

Reroute of the changed nets
---------------------------

The stage first extracted the parasitics in its own session and then removed the wires of the nets it had changed.
The detailed router then reported 1,823,431 violations at 30% of its first round and 3,168,645 at 60%. A short
test on the same database, with 18 nets' wires removed and no repair, gave 40 violations after the first round
without extraction and 1,981,115 at 30% of it with extraction in the same session. The extractor reorders the
wires in memory, and the router then reads the routed nets as shorts. The routing stage now extracts after it has
saved its database and writes ``route.spef``, and the repair stage reads that file.

With that change the repair touched 2,627 nets, and only their wires were removed. The router kept every other
net, started at 21,837 violations (first round in 10 min 36 s) and was at 2 after 36 rounds, but it could not
clear those 2 in the remaining rounds up to its limit of 64. It ended after 2 h in all with two M3 spacing
markers at the top edges of trie levels 4 and 5::

   violation type: Metal Spacing
           srcs: inst:u_trie5.u_macro net:net10817
           bbox = (81.2160, 48.9600) - (81.2340, 48.9730) on Layer M3

Timing
------

.. list-table::
   :header-rows: 1

   * - figure
     - routed, extracted (before)
     - repair's own estimate
     - rerouted, extracted (after)
   * - setup WNS at SS (ps)
     - -301.4
     - -118.3
     - -329.0
   * - setup TNS at SS (ns)
     - -508.5
     - -166.4
     - -424.0
   * - hold WNS at SS (ps)
     - -56.1
     - not reported
     - 0.0
   * - hold WNS at FF (ps)
     - -42.0
     - 10.1 (with its 10 ps margin)
     - -22.5
   * - cell and macro area (um2)
     - 29,131
     - not reported
     - 29,174

The repair resized 43 cells and added 376 buffers for slew, worked on 241 of 4,820 failing setup endpoints, and
added 40 hold buffers. Its own figures were far from the extracted ones after the reroute, because the resizer had
no parasitics for the nets it made (``EST-0027``, wire load models). The new worst path runs through a repair
buffer that drives 57.6 fF over ten loads, and its far load arrives 247 ps after it::

   10   57.55   38.38   46.15 1568.23 v _127039_/Y (BUFx6f_ASAP7_75t_SL)
    1    0.82  133.20  247.35 1815.58 ^ _127073_/Y (NAND2x1_ASAP7_75t_SL)
                                -329.02   slack (VIOLATED)   u_updater.slot_route_word[256]_reg/D

Outcome
-------

The stage lowered TNS and hold, but not setup WNS, and its reroute did not end clean. The make chain therefore
finishes from the routed design (``FINISH_FROM=route``), and the routed repair runs only with ``make eco`` or
``FINISH_FROM=eco``. Two things are open: parasitics for the nets that the repair makes (global-route estimates
for those nets in place of wire load models), and the two markers at the trie macros' top edges. The hold
figure at FF after the stage was not checked by the sign-off command.
