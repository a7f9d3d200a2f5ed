.. ===========================================================================
.. r9_release.rst : run R9, closure pass and release 1.0
.. ===========================================================================

=====================================
R9 Closure Pass and Release 1.0
=====================================

Run R9 built the layout of release 1.0 with ``make signoff`` in a clean
clone and a build folder that started empty. The flow of commit 965b729
ran synthesis to placement and scan stitching. The stages from the clock
tree on ran at the later commits of the same session, which changed only
the tree stage (R8b) and the ECO stage (R8d, R8e and the stop below), so
content hashes kept the earlier stages.

Stage figures
=============

The table gives OpenROAD's own figures at each stage. The tree and global
route figures come from one session with SS and FF loaded, the ECO rounds
from the sign-off parasitics at SS, TT and FF, and the routed ones from
sign-off.

.. table:: Stage figures

   ==============================  ========  ========  ============  ========
   Figure                          Place     Tree      Global route  Routed
   ==============================  ========  ========  ============  ========
   Setup WNS at SS (ps)            +22.4     +4.0      +19.4         +10.1
   Hold WNS, worst corner (ps)     (ideal)   -50.7     -28.1         -14.5
   Routing overflow                                    0
   Detailed-route violations                                         0
   ==============================  ========  ========  ============  ========

The branch rule of the tree stage (R8b) moved one buffer:
``clkbuf_4_10_0_clk_regs`` now hangs on ``clknet_1_1_0_clk_regs`` and feeds
``clkbranch_buffer_0`` in the middle of the east band's 12 leaf buffers.
Global route read setup +19.4 ps, where R8 read -16.8 ps on the heap's
level-5 child select. Detailed routing took seven passes (21,241, 3,014,
2,090, 98, 4, 2, 2, then 0 violations) in 44 minutes.

ECO stage
=========

The first ECO attempt stopped in setup repair with ``GRT-0703 No segment
was found in the routing that connects to the pin position``, raised by the
incremental global route that the stage opened before repair. The stage
now repairs without it, then removes every wire and routes the layout again
from a new global route. The rerun repaired on the extracted layout at SS,
TT and FF: 12 buffers for 16 slew nets, setup from +10.1 to +15.5 ps (3
endpoints of the heap's level-5 child select stayed under the 25 ps margin)
and 158 hold buffers, 691 nets changed. Routing again took eight passes to
0 violations, and the extracted round read::

   round   setup ss   hold ss   hold tt   hold ff   slew ss/tt/ff   markers
   0          +10.1      -4.7     -10.5     -14.5    44 / 30 / 29         0
   1          -60.6     +12.2      -3.8     -22.6    32 /  5 /  5         0

The new routes lost 70.7 ps of setup, worst from ``u_crossing.command[2]``
into the first table macro's inputs (-60.6 ps) and on the ring-to-crossing
words (-16.7 ps), and hold at FF lost 8.1 ps. The stage took the round,
because it judged only the routing, and was stopped at the views. It now
takes a round only if its routing is clean and its worst slack is better,
and runs no round by default, so the layout of R9 is the routed one.

Sign-off
========

``make signoff`` ran the sign-off command on the routed layout in both
modes at SS, TT and FF, then the own checks. Its verdict was SIGNOFF FAIL
for one reason only: the pending row of the clocks check had nothing left
to cover, because port skew now passes. With the row taken out (commit
43377c6) the same build was judged twice more from a clean clone: once
without and once with ``--release``.

.. table:: Sign-off figures, R8 against R9

   ==================================  ==========================  ==========================
   Figure                              R8                          R9
   ==================================  ==========================  ==========================
   Setup, func, SS / TT / FF           -26.4 / +149.1 / +196.9 ps  +10.1 / +132.9 / +184.7 ps
   Setup, shift, SS                    +20.4 ps                    +16.4 ps
   Hold, SS / TT / FF, both modes      -12.3 / -14.8 / -20.9 ps    -4.7 / -10.5 / -14.5 ps
   Hold endpoints missed, FF           72                          33
   Port skew, clk, SS / TT / FF        79.8 / 75.7 / 74.3 ps       28.1 / 19.5 / 13.9 ps
   Clock-pin slew, worst (TT)          26.5 ps                     27.2 ps
   Data slew over 320 ps, SS/TT/FF     54 / 15 / 15 pins           44 / 30 / 29 pins
   IR drop, VDD / VSS                  2.52% / 1.66%               2.51% / 1.66%
   Power, workload at TT               65.9 mW                     65.7 mW
   Routing markers, DRC judged, LVS    0, 0, pass                  0, 0 (52 of 260 windows), pass
   Placed cells by sign-off            64,734                      64,489
   Cell area                           9,157.7 um2                 9,129.6 um2
   Stage spread (own check)            113.3 ps                    124.6 ps
   Ring hold cells (own check)         1,328                       1,324
   ==================================  ==========================  ==========================

Setup is met at every corner for the first time: the worst path is still
the heap's level-7 read address into the level-5 child select (+10.1 ps).
The hold misses left are event-pipeline stage registers (``time_s9`` into
``time_s10`` at SS and TT, ``next_sequence_s11`` into ``write_word_s12`` at
FF), by 4.7 to 14.5 ps, and the slew misses lie in the scan-enable buffer
tree (worst 398 ps at ``scan_enable_0_380/A``). Both were repaired in the
ECO round, which was not taken. The stage table moved (s13 +17.8 ps, s12
+142.4 ps), so the spread grew with no change aimed at it.

Own checks: register fanout 19 (pass), SLVT 12.9% (pass), outline 3:2
(pass), the through bus exactly 2 stages and pop to reinsertion 12 cycles
(pass). The standard cells number 64,155 with flops and gates, 3,672 of
them hold cells; the review-count check counts 1,324 on ring_clk paths
(fail) and the stage-balance check 124.6 ps (fail).Scan shift through all 16 chains (9,943
flops, the same chains as R8) and the four-state simulation pass.

The broken-input runs of the own checks passed 20 of 21 cases. The latency
check passed the input that should have broken it: the input adds four
flops after ``u_event.stream_s12[0]``, which since the reinsertion copy of
FP-1 no longer leads back to the heap (the longest path now starts at
``reinsert_stream_s12[7]``). The input now adds them after
``reinsert_stream_s12[7]``, and the check fails on it with 16 cycles; the
other 13 layout cases were not run again.

The two runs at commit 43377c6, on the same build, gave::

   signoff run signoff/wicker_tge.toml
   SIGNOFF OPEN wicker_tge (not signed off): 28 passed; open: slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels

   signoff run signoff/wicker_tge.toml --release
   SIGNOFF FAIL wicker_tge (not signed off): 28 passed; failed: slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels

The release run's record check compared its figures with runs/signoff.csv,
which ``make signoff`` wrote, and passed (16 of 16).

Not run
=======

The DRC deck ran on 52 of the 260 windows that sign-off draws. The ECO
stage ran no round on the released layout, so hold and data slew stay as
routed.
