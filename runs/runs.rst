.. ===========================================================================
.. runs.rst : table of runs
.. ===========================================================================

=====================
Wicker-TGE Run Table
=====================

1. Runs
=======

The table lists every run that decided something. Setup figures are at the
SS corner with scan flops, clock gates, 5% OCV derates, 10% on the
typical-only macro views and 28 ps of uncertainty, with ideal clocks until
the clock tree exists, and from the sign-off command after routing. Hold is
at FF. The DRC count is the sum of the kit deck's findings on the GDS.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - R1
     - a88f907
     - Testbench, 10 runs, 530.2 M/s
     - 
     - 
     - 
     - 
     - 
     - 
     - r1_bench.rst
   * - R2
     - c6a9668
     - Mutants, 25 of 30 and 19 of 20
     - 
     - 
     - 
     - 
     - 
     - 
     - r2_mutants.rst
   * - R3
     - 67da881
     - Synthesis and scan swap, 57,536 cells, 9,707 flops
     - 
     - 
     - 
     - 
     - 
     - 8,137
     - r3_synthesis.rst
   * - R4
     - working tree
     - Global placement, no repair
     - +10.2
     - 0
     - not run
     - 
     - 
     - 8,805
     - r4_global_trial.rst
   * - R5
     - c6a9668
     - Detailed placement, 54,890 cells
     - +22.0
     - 0
     - not run
     - 
     - 
     - 7,996
     - r5_placed.rst
   * - R6
     - 1dcf31b
     - Global route, stopped in detailed routing
     - +20.9
     - 0
     - +4.0
     - 0
     - 
     - 
     - r6_first_pass_trial.rst
   * - R7
     - b8b1c17
     - GDS and sign-off, SIGNOFF FAIL
     - -68.2
     - -2,307
     - -57.3
     - 0
     - 14,914
     - 8,542
     - r7_first_full_pass.rst
   * - R7a to R7g
     - working tree
     - Trials on R7's databases: routing check, stream, grid, tree, wire parasitics, RTL comparison, ECO
     - -42.7 (tree, estimate)
     - 
     - -26.4 (tree, estimate)
     - 0
     - 0 (R7a)
     - 
     - r7_trials.rst
   * - R8
     - a89b73b
     - GDS and sign-off, no ECO round, SIGNOFF OPEN (slack, clocks, electrical)
     - -26.4
     - -87.5
     - -20.9
     - 0
     - 0
     - 9,269
     - r8_closure_pass.rst
   * - R8a
     - a89b73b
     - ECO round on R8's routed database, rejected (284 routing violations)
     - -45.2
     - -213.2
     - -17.6
     - 
     - 
     - 
     - r8_closure_pass.rst
   * - R8b to R8e
     - working tree
     - Trials on R8's databases: branch buffer beyond the state RAM, ring chain order, ECO rounds with the tree kept
     - 
     - 
     - 
     - 
     - 
     - 
     - r8_trials.rst
   * - R9
     - 7d2cca8
     - GDS and sign-off, ECO round not taken, SIGNOFF OPEN (slack, electrical), release FAIL
     - +10.1
     - 0
     - -14.5
     - 0
     - 0
     - 9,130
     - r9_release.rst
   * - R10a
     - 84ae4f8
     - ECO round on R9's routed layout, every net routed again on its old guide unless repaired; setup missed on four crossing bits
     - -11.0
     - -35.2
     - +12.6
     - 
     - 
     - 
     - r10_closure.rst
   * - R10
     - 303a3ef
     - ECO round on R9's routed layout, GDS and sign-off, SIGNOFF PASS
     - +18.2
     - 0
     - +6.7
     - 0
     - 0
     - 9,304
     - r10_closure.rst
   * - T1, T2
     - 9dd9ec1
     - Two clean builds side by side from empty folders, stopped in placement: their netlists differ from each other and from R9's
     - 
     - 
     - 
     - 
     - 
     - 
     - r11_release.rst
   * - R11
     - 3c464de
     - Every stage from an empty folder, ECO round, GDS and sign-off (make signoff at b43259a), SIGNOFF PASS; stage spread and ring hold cells open
     - +16.5
     - 0
     - +9.3
     - 0
     - 0
     - 9,356
     - r11_release.rst
   * - R11b
     - 3c464de
     - Second build from an empty folder beside R11: equal stage fingerprints through global routing (WNS at global route); detailed routing stopped for memory
     - +11.2
     - 
     - 
     - 0
     - 
     - 
     - r11_release.rst
   * - R12
     - de719c4
     - R11's build to the ECO, then the recovery stage, GDS and sign-off, SIGNOFF PASS; stage spread 84.0 ps
     - +16.5
     - 0
     - +9.3
     - 0
     - 0
     - 9,356
     - r12_recovery.rst
   * - R13
     - ddf834c
     - Release 1.2: every stage from an empty folder with the recovery stage, GDS and sign-off, SIGNOFF PASS; stage databases equal to R11's through the ECO stage and to R12's after it
     - +16.5
     - 0
     - +9.3
     - 0
     - 0
     - 9,356
     - r13_release.rst
   * - R14
     - ddf834c
     - Change A on release 1.2's database before fill: patched sources through bench, coverage and mutants, ECO stages to the timing step (169 cells added, 31 removed), frozen check probed; detailed routing stopped for memory; new paths +601.2 ps setup at SS, +14.8 ps hold at FF
     - 
     - 
     - 
     - 
     - 
     - 
     - r14_change_a.rst
   * - R15
     - bd96ce3
     - Release 1.2.1 candidate: the access hold and ring reset bound, every stage from an empty folder (ECO stage at f450f48, recovery stage at 659f937), GDS and sign-off, SIGNOFF OPEN (one pin over the slew limit at SS and TT)
     - +25.3
     - 0
     - +8.9
     - 0
     - 0
     - 9,344
     - r15_release.rst
   * - R16
     - 0447484
     - Release 1.2.1: R15's stages to detailed routing kept by content hash, ECO with the slew mend by the macros' halos and a slew stage at 0447484, recovery to views at bd85501; sign-off at c52f721, SIGNOFF PASS (29 checks), worst data slew 276.3 ps; with --release at 16e8434 SIGNOFF PASS (30 checks, record 16 of 16); release 1.2.1
     - +26.9
     - 0
     - +8.5
     - 0
     - 0
     - 9,345
     - r16_release.rst

The placement picture in ``layout_placed.png`` is made from the R5 database
by ``make picture`` (flow/picture.py), with cells coloured by unit: heap red,
event pipeline blue, output green, through bus orange, ring purple,
crossing brown, control pink, unnamed logic grey and macros dark grey.

The pictures ``layout_final.png`` (every cell coloured by unit, or by the
kind of cell that the layout flow adds, with a legend) and
``layout_routed.png`` (the GDS with its metal layers) are made from the R16
layout by ``make picture``.
