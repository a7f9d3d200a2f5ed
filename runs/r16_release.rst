.. ===========================================================================
.. r16_release.rst : run R16, release 1.2.1, with the slew stage
.. ===========================================================================

==========================================
R16 Release 1.2.1, Slew Mend by Macro Edge
==========================================

R15 left one pin over Liberty's 320 ps data slew limit, so its sign-off was
SIGNOFF OPEN. R16 is the same RTL and constraints laid out again from the
ECO stage on, with the ECO's slew mend placed by the macros and a slew
stage of its own after the ECO. Its build folder is a copy of R15's with
synthesis to detailed routing kept by their content hashes (R15 built
them from an empty folder at commit bd96ce3); ``make gds views`` in a clean
clone at commit 0447484 ran the ECO and slew stages, and at commit bd85501
the recovery, finishing, stream and view stages.

Cause of R15's open pin
=======================

The ECO's slew mend put a buffer halfway between a driver and its pins over
the margin. Four of R15's seven midpoints lay on the state macro (x 151.2 to
167.9 um), whose halo has no rows, and legalization moved each buffer to the
macro's west side. On net21824 the driver, a BUFx2 at (178.7, 52.5) um east
of the macro, then drove 35 um of wire to its buffer at (144.0, 58.9) um,
which read 384.7 ps at its input at SS. The three other nets had stronger
drivers or their driver on the west side, and passed.

Mends
=====

* A midpoint on a macro's halo now gives a buffer where the line from the
  driver to the pins enters the halo and one where it leaves it, each left
  out within 5 um of the driver or of the pins (commit 693595c). In R16's
  ECO round, net21824 got buffers at (172.9, 54.1) and (146.2, 61.7) um.
* The mend finds its load pins by their database names, since ``get_pins``
  read the escaped brackets of a bus register's name as a pattern and
  ``insert_buffer`` then inserted nothing with only a warning; a pin or a
  buffer that is not found now stops the stage (693595c).
* A slew stage after the ECO runs ``eco.tcl`` with ``ECO_MODE = slew``: on
  the extracted ECO result, the pins over the margin get the same mend, and
  every net is routed again on the ECO's guides where unchanged (commits
  3e4826c, 0447484). Its pass is taken only with clean routing, fewer pins
  over the limit and no new setup or hold miss.

Attempts on the way
===================

* R16a, a trial of a slew pass on a copy of R15's ECO database at commit
  693595c, kept the wires of unchanged nets: the router's first two
  iterations left 321 and 269 markers (M1 and M2 spacing, not lowered by
  the iterations), and it stopped on DRT-1231 at a scan-enable pin. It was
  stopped, and a pass routes every net again (9c8dfd9).
* The first ECO stage at 9c8dfd9 ran the repair round (setup +27.5 ps, hold
  +29.5 / +20.5 / +7.8 ps, 1 / 0 / 0 pins over the slew limit) and then
  stopped in the slew pass in the same session, on its first timing update,
  with EST-0104 (inconsistent parasitics state). The pass became a stage
  of its own (3e4826c).
* A second ECO attempt ran beside a trial of the slew stage on R15's
  database; the two detailed routes, each near 28 GB, exceeded the
  machine's 48 GiB and the kernel ended the ECO. The third attempt, alone
  on the machine, is R16.

Stages
======

.. table:: ECO and slew stages of R16 (flow extraction, ps)

   ===================================  =========  =======================  ===========
   Stage and round                      Setup SS   Hold SS / TT / FF        Slew pins
   ===================================  =========  =======================  ===========
   ECO round 0, the routed database     +4.6       -24.9 / -34.2 / -41.0    18 / 6 / 3
   ECO round 1, repair and slew mend    +27.5      +29.5 / +20.5 / +7.8     1 / 0 / 0
   Slew stage, its pass                 +27.1      +30.9 / +22.0 / +8.5     0 / 0 / 0
   ===================================  =========  =======================  ===========

Hold in the shift mode equals the func mode's at each round. The ECO
round inserted 10 slew buffers for 7 nets (three nets crossed the state
macro's halo and got two each), the slew stage 7 buffers for 6 nets (one
net got two; the clock net ``clknet_1_1_0_u_event.clock_s7``, with 3 pins
over the 256 ps search margin but under the limit, was left to the tree,
as in R15). Each routing ended with 0 markers. The ECO stage took 3,845 s
and the slew stage 4,175 s at 14 threads, most of each in detailed
routing. The ECO stage's figures equal those of the first attempt at
9c8dfd9 in both rounds, as the flow repeats at a fixed thread count.

Recovery and sign-off
=====================

The recovery stage at 0447484 still loaded the ECO stage's database, while
its extraction session read the slew stage's. It swapped 301 cells on the
ECO's layout, timed with the slew stage's parasitics, so the final layout
lacked the slew pass's seven buffers; its figures (event stages +26.9 to
+115.3 ps, spread 88.4 ps) are void. ``make signoff STAGE_RUN=R16
SIGNOFF_JOBS=14`` on that layout was stopped after 972 s, when the cause
was found: by then the electrical check was open with one pin,
``wire27599/A`` at 322.6 ps at SS in both modes (under the limit at TT and
FF), on net ``u_event._1383_``, which the slew stage had mended and the
final layout no longer held; the flow's own final report (finish stage)
read 322.59 ps at the same pin. The lock, placement, size, structure,
grid, design, crossings, parasitics, slack (42 of 42), corners, equiv,
lvs, bench, coverage, rtl, power, clocks, constrained, exceptions, sdc,
drc and macros checks had passed on it; mutants, faults, ir, routing and
the rest had not reported. No verdict was given and runs/signoff.csv holds
no R16 row.

The recovery stage now loads the slew stage's database (commit bd85501),
and recovery, finishing, stream and views were run again in R16's clone at
that commit. The recovery's database holds the seven ``pass1_slew``
buffers; it moved 301 cells to slower flavours and left the event stages
from +26.9 (s13) to +115.3 ps (s2), a spread of 88.4 ps, in its own
timing, the same figures as the void run, whose timing read the same
parasitics. The finish stage's own slew, capacitance and fanout report on
its extraction lists no violator, where the void layout's listed
``wire27599/A`` at 322.59 ps.

Sign-off
========

``make signoff STAGE_RUN=R16`` ran in a clean clone of commit b9abbc2
with R16's build folder; it rebuilt no stage. With ``SIGNOFF_JOBS=14`` the
sign-off command was ended by the kernel for memory after 1,276 s (the
kernel's log lists C++ compilers of about 4 GB each, started by the
command) and gave no verdict. By then every check but faults and record
had reported and passed but electrical, with 19 of 20 items passed: its
one failed item was the pending row ``wicker_tge:electrical``, under which
nothing failed any more. The row was removed
(commit c52f721), and ``make signoff STAGE_RUN=R16 SIGNOFF_JOBS=8`` at that
commit gave::

   SIGNOFF PASS wicker_tge: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record

.. table:: Worst slack by mode and corner, R15 and R16 (sign-off)

   ======  ======  =========  =========  =========  =========
   Mode    Corner  Setup R15  Setup R16  Hold R15   Hold R16
   ======  ======  =========  =========  =========  =========
   func    SS      +25.3 ps   +26.9 ps   +27.1 ps   +30.9 ps
   func    TT      +173.4 ps  +172.1 ps  +21.2 ps   +22.0 ps
   func    FF      +224.1 ps  +224.3 ps  +8.9 ps    +8.5 ps
   shift   SS      +27.1 ps   +29.8 ps   +27.1 ps   +30.9 ps
   shift   TT      +294.0 ps  +296.9 ps  +21.2 ps   +22.0 ps
   shift   FF      +422.9 ps  +425.0 ps  +8.9 ps    +8.5 ps
   ======  ======  =========  =========  =========  =========

The worst setup path at SS ends at a write-data pin of the state macro
(from the crossing's command register), the worst hold path at FF at a
write-data pin of level 6's register file. Data slew: 0 pins over at every
corner in both modes, worst 276.3 ps at SS at the input of
``clkbuf_leaf_22_u_event.clock_s7``. The recovery checks of ``ring_rst_n``
at ``u_ring_reset_in_core`` read +875.1, +893.0 and +902.9 ps at SS, TT and
FF against 943 ps, and at ``u_ring_reset`` +9,933.2 ps against 10 ns.

Port skew 27.2 / 20.4 / 16.9 ps at SS/TT/FF, clock-pin slew 27.0 ps worst
(TT), IR drop 2.51% VDD and 1.67% VSS at 66.0 mW, DRC 0 markers judged (52
of 260 windows), routing 0 markers, LVS passes, faults 14 of 14, mutants
26 of 30 and 19 of 20, coverage 100%, bench 12 of 12 runs (530.2 M/s).
Placed cells 66,390 (66,056 without ties, 5,166 of them hold cells),
51,001 logic cells, cell area 9,345.1 um2.

Own checks, from build/checks/layout.rpt and the summary of make signoff:

* Stage balance passes: 88.4 ps, from s13 +26.9 to s2 +115.3 ps, against
  95 ps.
* Ring hold cells: 1,328 against 1,100, the open row of three attempts.
* Scan shift through all 16 chains, the four-state simulation, register
  fanout (18 at most), SLVT share (15.6%, 10,323 of 66,056 cells), the
  outline, the through bus (2 stages) and pop to reinsertion (12 cycles)
  pass.
* Each own check failed on its broken inputs (layout 14, scan shift 5,
  four-state 2, 21 cases in all).

make signoff's summary::

   signoff              pass    2468 s  SIGNOFF PASS wicker_tge: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   layout               FAIL     135 s  5 passed, 1 failed
   scan_shift           pass     192 s  scan_shift: PASS wicker_tge.v
   four_state           pass      41 s  four_state: PASS wicker_tge.v
   stage_table          pass      77 s  PASS stage_table: build/checks/stage_slack.rst for run R16
   layout_negative      pass     240 s  14 passed, 0 failed
   scan_shift_negative  pass      31 s  5 passed, 0 failed
   four_state_negative  pass      45 s  2 passed, 0 failed

The failed layout row is the ring hold-cell count, so make signoff exits
with an error, as the open row says it must. The sign-off command wrote
R16's figures to runs/signoff.csv; the stage slack table
(doc/stage_slack.rst) and the pictures are made from R16's layout.

Release run
===========

``signoff run signoff/wicker_tge.toml --release -j 8`` in R16's clone at
commit 16e8434, which carries R16's runs/signoff.csv, gave::

   PASS  record       16 of 16 items passed
   SIGNOFF PASS wicker_tge: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

``make all`` in the clone at that commit then ran no stage. R16 is
release 1.2.1.

Known limits
============

* The mutant check passes at its bar, 26 of 30 (85% needed) and 19 of 20.
  The survivors that the sign-off command lists for R16 are mutant 4 (an
  order term of the parking buffer's minimum select stuck at 1), 5 (the
  reset of level 1's moving flag removed), 20 (level 7's register-file
  write clock inverted), 22 (the first stage of the crossing's toggle
  synchronizer inverted) and control mutant 101 (a constant bit of the
  parking buffer's order update). They are of the kinds that run R2 traced
  and found not visible at the ports (the eighth parking entry is never
  occupied, the moving flag loads from a reset flag, the early write is
  covered by the last-write bypass, both compared toggle samples are
  inverted). R16 did not trace these mutants again, nor add a test for
  them.
* ``access_resume``'s second sweep, ``run`` = 1 during a refused start's
  drain, cannot bring an access into the drain's last cycle from the ports,
  so it passes on the RTL before the mend too; the first sweep catches the
  fault (run R15).
* Sign-off times ``ring_rst_n`` to the reset pins of its synchronizers, not
  through their clear arc and on to ``ring_active``, one flop's clear and a
  wire; the margin to the one-period bound is over 800 ps at every corner.

What was not done
=================

* R16 did not build synthesis to detailed routing again; they are R15's,
  made from an empty folder at commit bd96ce3, with inputs of equal
  content at R16's commits. R16 was not built twice.
* The Change A ECO stages were not run on R16's database.
