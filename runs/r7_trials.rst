.. ===========================================================================
.. r7_trials.rst : trials on the databases of run R7
.. ===========================================================================

===============================
R7a to R7g Trials on R7's data
===============================

Each trial below took a copy of one of R7's databases, changed one part of
the flow and timed or checked it again, so that every fix of the closure
could be judged before the next full run. None of them is a full run. The
figures of R7 itself are in its own record. Scripts and databases of the
trials were kept outside the repository and are not part of any hand-off.

R7a Routing rules
=================

The sign-off routing check was run on R7's detailed-routing checkpoint and
on its final database. The checkpoint passed (0 rule markers, no opens or
shorts). The final database had the 23,497 markers of R7, and the check
added::

   no wire has a patch: extract_parasitics drops them, so write the database
   and the DEF before it

A count of the patch shapes confirmed it: 97,829 before fill, 97,829 after
fill, 0 after extraction. The finish stage wrote its database and DEF after
OpenRCX. The missing V1 default via in the router's log was a false lead:
with M2 as the lowest routing layer the router lists vias from V2, and the
checkpoint holds 177,295 VIA12 vias. With the layout written after fill and
before extraction, the routing check found 0 markers, two samples of the
deck (52 of 260 windows each) found 0, and LVS passed 7 of 7.

R7b GDS stream
==============

The 16 M2 wires missing from the GDS all ended in a 3 nm step onto a macro
pin with zero extension, for example ``VIA23 ( 128820 * ) ( 128817 * 0 )``.
KLayout's DEF reader joins such a path and drops a 6 x 18 nm piece. With
every routed segment streamed as a path of its own, the GDS of R7 gained
exactly those 16 pieces and nothing else, and ``gds/wires`` passed.

R7c Power grid
==============

The drop was traced by making one group of layers ideal at a time, at the
worst macro of each rail.

.. table:: Drop by part of the path (mV)

   ==========================  ==========  ==========  ===========  ===========
   Part                        R7 VDD      R7 VSS      New VDD      New VSS
   ==========================  ==========  ==========  ===========  ===========
   Bump to M9 and M8           22.7        8.2         8.8          3.2
   M7 and V7                   56.6        13.5        0.8          0.8
   M6 and V6                   2.2         11.6        2.8          2.3
   M5 and V5                   3.6         2.2         2.2          2.0
   Macro M4 bars and V4        3.75        3.5         2.7          3.2
   Total                       88.9        38.9        17.2         11.5
   ==========================  ==========  ==========  ===========  ===========

With the new grid on R7's placement, the sign-off ir check read 2.46% on
VDD and 1.65% on VSS at 60.7 mW, and the grid check passed. Global route
kept 0 overflow, with usage 28.57% against 28.57% (M7 capacity down 15%).
Coarser meshes read 4.0% (10 um M8/M9 pitch) and 2.67% (7.14 um). The
deck was not run on the new vias in this trial.

R7d Clock tree
==============

The tree stage and global route were run again from R7's stitched database
with leaf buffers under every net and the leaf groups balanced at SS. The
figures are estimates from a fresh global route with a SPEF of its own,
whose method read R7's own global route within 5 ps of sign-off.

.. table:: Clock figures at global route

   ====================================  =================  =============  =============
   Figure                                R7 sign-off        R7 estimate    New estimate
   ====================================  =================  =============  =============
   Setup at SS (ps)                      -68.2              -70.1          -42.7
   Hold at SS, TT, FF (ps)               -33.1/-47.3/-57.3  -33.1/-46.2/   +1.8/-5.4/
                                                            -57.0          -26.4
   Clock-pin slew, worst at TT (ps)      226.7              261.5          26.7
   Port skew at SS, TT, FF (ps)          69.1/62.0/59.0     64.5/57.1/     22.5/20.1/
                                                            53.2           20.9
   Data pins over 320 ps at SS           57                 2              50
   Hold cells (on ring_clk paths)        3,795 (1,318)      3,795 (1,318)  3,595 (1,304)
   ====================================  =================  =============  =============

Two other variants were dropped: leaf buffers without balancing (setup
-56.9 ps, port skew 62.6 ps) and balanced macros with an extra hold pass
(setup -91.9 ps). 24 of the 50 data-slew pins were one placement buffer
just under its limit, so repair at placement and global route keeps a 20%
slew margin since.

R7e Wire parasitics
===================

Estimates were compared with the extraction on the worst 100 setup
endpoints of R7's netlist.

.. table:: Estimate minus extraction, worst 100 endpoints (ps)

   ====================================================  =========  ========
   Estimate                                              Mean       Spread
   ====================================================  =========  ========
   Global route, ideal clocks (as the flow timed it)     +58.6      19.6
   Global route, propagated clocks                       +6.5       13.9
   Placement, platform values                            +78.7      32.4
   Placement, values fitted on the worst paths' nets     +25.3      26.8
   ====================================================  =========  ========

Most of the 81 ps that R7 lost between global route and extraction came
from timing global route with ideal clocks. Per layer, the platform's M2
resistance is 54% above the extracted one, but global-route guides run 1.68
times the routed length on M2, which cancels most of it. 59% of the clock
wire lay on M2 and M3, on leaf nets. The 10 ps agreement was not reached:
the spread comes from guide length against routed length on each net.

R7f RTL comparison
==================

The sign-off rtl check was run on scratch syntheses of R7's RTL. Synthesis
had merged reset-less flops of equal input (core reset copies, advance
copies, heap pipeline copies and carry-save row bits, behind 3,319 of the
3,500 registers) and reshaped the parking buffer's arrays (the rest). With
every optimization run with ``-keepdc`` and the arrays mapped to flops first,
the check proved all 9,904 registers and 760 macro inputs, at a cost of 169
flops. The check was not at fault.

R7g ECO stage
=============

The new ECO stage was run on R7's routed database at 4 threads. Its round-0
extraction matched sign-off exactly (setup -68.2 ps, hold -33.1, -47.3 and
-57.3 ps, 57, 15 and 11 slew pins). Repair estimated setup at +6.7 ps and
hold at +10.0 ps with 295 hold buffers, 462 cells placed and 801 wires
destroyed. Detailed routing then took 57 minutes over three iterations and
stopped with DRT-1231 on an untouched flop, and the retry was stopped. The
stage now runs one round at 14 threads and reroutes the nets that DRT-1231
names.
