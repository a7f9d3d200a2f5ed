.. ===========================================================================
.. r8_trials.rst : trials on the databases of run R8
.. ===========================================================================

===============================
R8b to R8e Trials on R8's data
===============================

Each trial took a copy of one of R8's databases, changed one stage of the
flow and timed it again before run R9. None of them is a full run. The
scripts and databases of the trials were kept outside the repository.

R8b Branch buffer beyond the state RAM
======================================

Sign-off had the through bus's stage-2 flops on the east band 80 ps after
the mean of the port registers. The tree builder had placed
``clkbuf_4_10_0_clk_regs`` over the state RAM, and placement pushed it to the
RAM's west side, so its net crossed the RAM and ran 46 um down the band to
13 leaf buffers. The placement estimate saw 28 ps of wire and 92 ps of slew
at ``clkbuf_leaf_151``, where extraction gave 82 ps and 249 ps, so the tree
stage could not see the skew. Every trial was therefore also globally
routed and timed on the global-route parasitics, which on R8's own tree
database read 76.7, 73.9 and 72.5 ps against sign-off's 79.8, 75.7 and 74.3.

.. table:: Port skew of the clk port registers (ps, SS / TT / FF)

   ====================================  ====================  ====================  =========
   Tree stage variant                    Tree, estimate        Global route          Over
   ====================================  ====================  ====================  =========
   R8 (unchanged)                        18.1 / 17.7 / 18.6    76.7 / 73.9 / 72.5    160
   Buffer moved to the band's middle     18.3 / 14.2 / 11.7    26.2 / 23.6 / 22.2    0
   Buffer moved to the band's corner     17.4 / 12.7 / 10.6    37.8 / 36.5 / 35.9    0
   New buffer in the band, old one up    20.9 / 15.1 / 12.8    21.4 / 17.3 / 15.0    0
   ====================================  ====================  ====================  =========

The last variant went into the tree stage (``CTS_BRANCH_SPAN`` of 30 um). A
tree buffer whose loads all lie beyond one macro hands them to a new buffer
in their middle and hangs itself on its parent's input net, so the path
keeps its number of buffers and the wire across the macro carries one load.
Taken through the global route stage, the port skew read 27.8, 23.0 and
20.5 ps, clock-pin slew stayed at 26.4 ps at TT, and hold buffers at global
route fell from 517 to 401. The stage's setup WNS read -24.8 ps against
R8's -16.8 ps on the same heap endpoint, whose capture clock did not move
(376.0 against 377.0 ps), so the difference was put down to repair and
routing, not proved. The worst port register became
``u_output.output_data[63]`` (+27.8 ps), on a branch that moved between -4
and +50 ps across the trial routes. Only R9 shows the skew after extraction.

R8c Ring scan chain along the data path
=======================================

The hold cells on paths that ring_clk flops capture were grouped by where
each delay chain starts, on R8's final database with the sign-off SPEF at
FF.

.. table:: Ring hold cells by chain start

   ====================================  ======  ======  =================
   Chain start                           Starts  Cells   Cells a start
   ====================================  ======  ======  =================
   Flop output, data and scan loads      78      569     7.3
   Flop output, scan load only           33      262     7.9
   Flop output, data loads only          5       22      4.4
   Gates inside data cones (top-ups)     164     187     1.1
   Input ports ring_in and scan_in[15]   68      288     8.5 an endpoint
   ====================================  ======  ======  =================

Repair puts each chain at the launching flop's output, where it serves
every load behind it, so the scan hop of a ring flop already shares its
chain with the data paths from the same flop. Without hold cells the
endpoints need about 290 ps at FF from the ports, 265 ps on the scan hops
of chain 15, 256 ps into out_data and 243 ps into word_held. At about
41.5 ps an HB4xp67 cell (RVT, FF), chains sized exactly with 10 ps of
margin would still take about 1,048 cells. The plan's 1,000 lies below
that floor, and the 1,100 of the own check leaves 52 cells for every
top-up.

The trial ordered chain 15 so that each hop follows a data connection
(in_data[i] to word_held[i]). It brought no new sharing, because the 111
hops still start at 111 flops, and the tree stage regroups the chain by
clock leaf, which kept 17 of its 43 data-following hops. The tree stage
counted 1,315 ring hold cells against 1,320 with the committed chain order,
so the order was not changed. Slower delay cells (the kit's SRAM-Vt
HB4xp67, about 20% slower at FF) would lower the floor to about 850 cells,
but the sign-off command times only the RVT, LVT and SLVT libraries, so
they cannot be used.

R8d ECO round, tree kept, incremental routing
=============================================

The ECO round of R8a had repaired on nets without parasitics: OpenROAD
warned ``EST-0027 no estimated parasitics. Using wire load models`` and took
every changed net as ideal. The stage now reads the sign-off SPEF for the
untouched nets and estimates changed nets from placement with the fitted
wire values, and it keeps the clock network (nets and buffers don't-touch,
registers and clock gates not resized). With a setup margin of 25 ps,
repair found 89 endpoints and raised WNS from -26.4 to -18.6 ps (6 left on
the heap's level-5 child select), inserted 16 buffers for 24 slew nets and
126 hold buffers, and changed 645 nets.

Incremental detailed routing stopped twice with DRT-1231, on the same two
pins of untouched nets as in R8a, and each stop cost a whole pass. The
third attempt went from 1,893 violations to 619 and 573 (196 of them metal
spacing on M1, 301 on M2), about as slowly as R8a, and was stopped. The
stage now routes every net again on its guide after the round.

R8e ECO round, tree kept, every net routed again
================================================

The round of R8d was repeated with every wire destroyed after repair, so
that detailed routing started from the guides as in the routing stage.
Its first pass ended with 22,271 violations, against 22,526 in R8's own
first pass, so the router treated it as a first route with full pin access.
The trial ran beside R9's routing stage, and the two routers together took
the machine's 48 GB: the kernel ended R9's router (26 GB), so the trial was
stopped and R9's routing started again alone. No ECO trial reached its end
before R9; the ECO stage of R9 is the first full round.
