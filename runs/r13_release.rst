.. ===========================================================================
.. r13_release.rst : run R13, release 1.2 with the recovery stage
.. ===========================================================================

==============================================
R13 Release 1.2 from an Empty Build Folder
==============================================

R11 was the first layout that ``make`` rebuilt from an empty folder, but
its event-pipeline stages spread 230.3 ps against 95 ps. The recovery
stage that closed the spread (commit de719c4) had only run on a copy of
R11's build folder (R12). R13 is the build of release 1.2: a clean clone
of commit ddf834c, build folder in place and empty, ``make gds views``
from synthesis to the views, then ``make signoff SIGNOFF_JOBS=8
STAGE_RUN=R13``, at the pinned thread counts of flow/settings.mk.

Comparison with the earlier builds
==================================

Every stage database of R13 is equal byte for byte to the matching one of
R11 from synthesis to the ECO stage, and to R12's for the recovery stage
and the final database. Both R11 and R13 started from empty folders, R11
at commit 3c464de, whose stage inputs before the recovery stage are those
of ddf834c. R12 ran the recovery stage and the stages after it on R11's
ECO database.

.. table:: Stage outputs of R13 against R11 and R12 (md5, first 12 digits)

   =========================  ============  ==============  =====
   Stage output               R13           Earlier build   Equal
   =========================  ============  ==============  =====
   synth/wicker_tge.v         df5a051966fd  R11             yes
   place/wicker_tge.odb       74688ee7b2ce  R11             yes
   cts/wicker_tge.odb         60eafeb24b81  R11             yes
   grt/wicker_tge.odb         724548d1e23a  R11             yes
   drt/wicker_tge.odb         e3c93207cd26  R11             yes
   eco/wicker_tge.odb         8c6ee0564477  R11             yes
   recover/wicker_tge.odb     5d5203db0e1f  R12             yes
   final/wicker_tge.odb       13863a298d38  R12             yes
   final/wicker_tge.v         f3bb12a0b698  R12             yes
   final/wicker_tge_ss.lib    ad87ff06af52  R12             yes
   =========================  ============  ==============  =====

The stage fingerprints that make signoff wrote (build/fingerprints.txt,
16 stages) are equal to R12's line for line. R11's differ only in the
final stage's component hash, which the recovery stage's 253 flavour
swaps change. The GDS differs from R12's only in the creation times of
its library and structure records (1,416 bytes), and the SPEF only in its
``*DATE`` line.

So the two builds from empty folders (R11, R13) are equal through the ECO
stage, and the one difference after it, the recovery stage, is the stage
that R11 did not have. The rebuild through the final database is shown by
R13 against R12, whose stages before the recovery stage are R11's.

Stage times at 8 threads::

   synth 141 s   place 1,202 s   cts 338 s   grt 802 s   drt 3,724 s
   eco 4,825 s   recover 173 s   finish 152 s   stream 67 s   views 312 s

The ECO round read as in R11: round 0 setup -9.4 ps, hold -28.6 / -29.5 /
-33.3 ps, and round 1 setup +16.5 ps, hold +19.7 / +13.8 / +9.3 ps. The
recovery stage moved the same 253 cells as in R12.

Sign-off
========

``make signoff`` gave::

   SIGNOFF PASS wicker_tge: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record

The lock check passed in this clone, which lies beside the locked limits.
The sign-off figures are those of R12, with power at 66.13 mW.

.. table:: Worst slack by mode and corner, R13

   ======  ======  =========  =========
   Mode    Corner  Setup      Hold
   ======  ======  =========  =========
   func    SS      +16.5 ps   +19.7 ps
   func    TT      +172.6 ps  +13.8 ps
   func    FF      +222.9 ps  +9.3 ps
   shift   SS      +16.5 ps   +19.7 ps
   shift   TT      +322.3 ps  +13.8 ps
   shift   FF      +475.3 ps  +9.3 ps
   ======  ======  =========  =========

Port skew 23.8 / 16.8 / 13.1 ps at SS/TT/FF, clock-pin slew 27.2 ps
worst, no data pin over 320 ps (worst 287.6 ps at SS), IR drop 2.52% VDD
and 1.77% VSS, DRC 0 markers judged (52 of 260 windows), routing 0
markers, LVS passes, faults 14 of 14 caught. Placed cells 66,292 (65,958
without ties, 4,733 of them hold cells), 51,081 logic cells, cell area
9,356.4 um2.

Own checks, from build/checks/layout.rpt and the summary of make signoff:

* Stage balance passes: 84.0 ps, from s4 +58.5 to s11 +142.5 ps, against
  95 ps.
* Ring hold cells: 1,321 against 1,100, the open row of three attempts.
* Scan shift through all 16 chains (9,943 scan flops, chain lengths as in
  the tree stage's report), the four-state simulation, register fanout (16
  at most), SLVT share (15.0%, 9,919 of 65,958 cells), the outline, the
  through bus (2 stages) and pop to reinsertion (12 cycles) pass.
* Each own check failed on its broken inputs (layout 14, scan shift 5,
  four-state 2, 21 cases in all).

make signoff's summary::

   signoff              pass    2537 s  SIGNOFF PASS wicker_tge: 29 passed
   layout               FAIL     166 s  5 passed, 1 failed
   scan_shift           pass     257 s  scan_shift: PASS wicker_tge.v
   four_state           pass      55 s  four_state: PASS wicker_tge.v
   stage_table          pass      90 s  PASS stage_table: for run R13
   layout_negative      pass     235 s  14 passed, 0 failed
   scan_shift_negative  pass      36 s  5 passed, 0 failed
   four_state_negative  pass      51 s  2 passed, 0 failed

The failed layout row is the ring hold-cell count, so make signoff exits
with an error, as the open row says it must.

The sign-off command wrote R13's figures to runs/signoff.csv, committed at
9a38fef. The release run that compares against them is below.

Release run
===========

In the same clone at commit 9a38fef, ``make all`` rebuilt nothing, and the
sign-off command with ``--release`` gave::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS wicker_tge: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

``make picture`` in the clone then drew runs/layout_final.png and
runs/layout_routed.png from R13's layout. R13 is release 1.2.
