.. ===========================================================================
.. r8_closure_pass.rst : second full pass with the closure fixes
.. ===========================================================================

========================
R8 Closure pass
========================

The flow of commit a89b73b was run from synthesis in a new build folder:
the RTL with the early generator step and the reinsertion-key copy, unit
names kept through synthesis, flops of equal input kept apart, the new
power grid, the clock tree with leaf buffers and balanced leaf groups, the
wedge-shaped scan chains, global route timed with propagated clocks, and
detailed routing on 14 threads. The ECO stage's first round was run and
rejected (R8a below), so the sign-off ran on the routed database through
fill, extraction, views and stream, as the flow now does with no ECO round.
The sign-off command then ran every check in both modes at SS, TT and FF,
and the project's own checks ran on the same layout.

Stage figures
=============

The table gives OpenROAD's own figures at each stage. The tree and global
route figures come from one session with SS and FF loaded, and the routed
ones from sign-off.

.. table:: Stage figures

   ==============================  ========  ========  ============  ========
   Figure                          Place     Tree      Global route  Routed
   ==============================  ========  ========  ============  ========
   Setup WNS at SS (ps)            +21.6     -1.1      -16.8         -26.4
   Setup TNS at SS (ps)            0         -1.5      -50.4         -87.5
   Hold WNS, worst corner (ps)     (ideal)   -84.3     -16.3         -20.9
   Routing overflow                                    0 (32.0%)
   Detailed-route violations                                         0
   ==============================  ========  ========  ============  ========

Global route now reads within 10 ps of extraction (-16.8 against -26.4 ps),
where R7 lost 81 ps. Detailed routing took six iterations, from 22,526
violations after the first to none, in 42 minutes. Synthesis gave 58,571
cells and 9,951 flops. The placed layout holds 64,400 standard cells (3,884
of them hold cells, 1,599 clock leaf buffers), 3,824 taps and 201,987 fill
cells, at 49.8% utilization of the core less the macros.

Sign-off
========

The first sign-off run gave SIGNOFF FAIL, for three causes that were not
the layout's: rows of the pending list under which nothing failed any more
(routing, drc, lvs, ir, rtl), a stale allowance for two constant descriptor
bits, which are flops since synthesis keeps constant-input flops, and the
gate-level simulation, whose compiler was ended by a process clean-up
during the run. With the rows and the allowance removed, a second full run
(with ``--record``, which wrote runs/signoff.csv) gave SIGNOFF OPEN: 26
checks passed, gatesim, structure, routing, drc, lvs, ir and rtl among
them, and slack, clocks and electrical stayed open in the pending list.
The main figures are below.

.. table:: Sign-off figures, R7 against R8

   ==================================  ==========================  ==========================
   Figure                              R7                          R8
   ==================================  ==========================  ==========================
   Setup, func, SS                     -68.2 ps (129 endpoints)    -26.4 ps (6 endpoints)
   Hold, SS / TT / FF                  -33.1 / -47.3 / -57.3 ps    -12.3 / -14.8 / -20.9 ps
   Clock-pin slew, worst               226.7 ps                    met (60 ps)
   Port skew, SS                       69.1 ps                     79.8 ps
   Data slew over 320 ps, SS           57 pins                     54 pins
   IR drop, VDD / VSS                  12.7% / 5.6%                2.52% / 1.66%
   Routing rule markers                23,497                      0
   DRC markers judged                  14,914                      0 (52 of 260 windows)
   LVS                                 16 wires missing            pass
   RTL comparison                      3,500 registers differ      pass
   Stage spread (own check)            187.2 ps                    113.3 ps
   Ring hold cells (own check)         1,318                       1,328
   ==================================  ==========================  ==========================

The worst setup path now runs from a level-7 register-file address register
to the level-5 step's child select in the heap. The event write-back path
of R7 (stage s13) has +2.7 ps. Hold misses at FF are ring_clk scan hops and
heap register-file address registers. The data-slew misses at SS are in
``u_control``, on nets that the placement estimate kept under the limit.
Port skew got worse: the through bus's stage-2 flops on the east band
arrive 80 ps after the mean of the port registers. Their clock path shows
the cause::

   295.0 ^ clkbuf_4_10_0_clk_regs/Y   (BUFx12, 13 loads, 43.6 fF)
   441.3 ^ clkbuf_leaf_151_clk_regs/Y (BUFx8, 146.3 ps with the wire to it)
   480.4 ^ u_pbus.stage2[0]_reg/CLK

against 375.6 ps at ``u_pbus.stage1[0]_reg`` on the west band. One branch
buffer drives 13 cluster buffers spread over the east band, and the wire to
the farthest costs about 100 ps. The leaf balancing only delays early
groups toward the latest quarter and cannot pull such a group in. The
branch needs buffers of its own along the band.

Own checks: scan shift through all 16 chains (9,943 flops) passes, the
four-state simulation passes, register fanout 18 (pass), SLVT 13.4%
(pass), outline 3:2 (pass), the through bus exactly 2 stages and pop to
reinsertion 12 cycles (pass). Stage balance (113.3 ps) and the ring hold
cells (1,328) fail.

R8a ECO round
=============

The ECO stage ran one round on the routed database. Round 0 matched
sign-off exactly. Repair then changed 619 nets and destroyed 347 wires.
Detailed routing stopped twice with DRT-1231 (a pin without access point,
on ``scan_enable_0_116_net`` and on ``u_heap._24201_``, both untouched),
and the third attempt ended its 64 iterations with 284 violations, 261 of
them metal spacing between clock nets of the double-spacing rule and the
supply rails, and 10 shorts. The round's extraction read::

   round   setup ss   hold ss   hold tt   hold ff   slew ss/tt/ff
   0        -26.4      -12.3     -14.8     -20.9     54 / 15 / 15
   1        -45.2       +1.3      -8.6     -17.6     30 / 15 / 15

Setup lost 18.8 ps on rerouted nets, and the routing broke, so the round
was rejected and the stage now runs no round. The cause of the clock-net
spacing is not found yet: the rerouted clock nets keep their non-default
rule, which the first detailed route met.

Not run
=======

The DRC deck ran on 52 of the 260 windows that sign-off draws. No release
run was made.
