.. ===========================================================================
.. r10_closure.rst : run R10, ECO round on the routed layout of R9
.. ===========================================================================

=====================================
R10 Closure by ECO on the R9 Layout
=====================================

Run R10 takes the routed database of R9 (the layout of release 1.0) through
an ECO round that repairs on the extracted layout and routes it again on the
routing stage's guides, then through fill, extraction, views, GDS and
``make signoff``. The build folder is a copy of R9's, whose stages from
synthesis to detailed routing have the same inputs at every R10 commit, so
content hashes kept them; the ECO stage and every stage after it ran anew.
R10a is the first try of the same round, at commit 84ae4f8.

Why the round routes on the old guides
======================================

R9's ECO round repaired hold and slew but routed the layout again from a
new global route, and setup fell from +10.1 to -60.6 ps. The global router
can't stay open through repair: ``global_route -start_incremental`` made
``repair_timing`` stop with ``GRT-0703 No segment was found in the routing
that connects to the pin position`` in R9, and again in a trial on R9's
database with the routing stage's guides read in first. The round therefore
repairs with the router closed, runs one global route afterwards to get
guides for the nets that repair changed, and writes a guide file that keeps
the routing stage's guide for every other net. Every wire is then removed
and the layout routed again, so that the router's incremental pass (which
stopped with DRT-1231 in R8a and R8d) is not used. A net counts as changed
when its pins changed or one of its cells moved or took another master.

R10a: first round
=================

Commit 84ae4f8 repaired on the extracted layout at SS, TT and FF: 40
buffers for 42 slew nets, setup to a 55 ps margin (193 endpoints; 226
cells resized, 174 of them to a faster Vt, 42 buffers), then hold to 15 ps
(1,424 endpoints, 116 hold buffers). 3,439 nets took new guides and 63,296
kept theirs. Detailed routing took eight passes (21,814, 2,957, 2,266, 63,
3, 2, 2, then 0 violations) in 46 minutes. The extracted round read::

   round   setup ss   hold ss   hold tt   hold ff   slew ss/tt/ff   markers
   0          +10.1      -4.7     -10.5     -14.5    44 / 30 / 29         0
   1          -11.0     +15.6     +19.3     +12.6    12 / 12 / 12         0

Hold was met at every corner and moved by at most 2.4 ps from its repair
target, so routing on the old guides kept the layout close to its repaired
state. Two causes were left:

* Setup -11.0 ps on four bits of the ring-to-crossing words, from
  ``u_ring.word_held[19]``. Setup repair had given that path +99 ps by
  resizing a cell of a ring hold chain (``hold23978``, HB4xp67 to BUFx4);
  the ring flop behind the same chain then missed hold, and hold repair put
  a new HB4xp67 at the chain's head (+131.7 ps at SS), though it was told
  to leave 50 ps of setup.
* 12 pins of the scan-enable buffer tree over 320 ps, all loads of
  ``scan_enable_1_12_net`` (one BUFx4 driving 24 BUFx4 over 45 x 37 um).
  ``repair_design`` ran under the func mode's case analysis, where the net
  is a constant, and skipped it; sign-off judges its slew in both modes.

Its stage spread (own check on the round's extraction) was 107.3 ps: s13
+39.7 ps and s12 +44.7 ps against s11 +147.0 ps. Repair to 55 ps had come
out of routing 10 to 15 ps lower.

R10: the round as released
==========================

The round now releases the scan enable for ``repair_design``, keeps every
hold cell from setup repair (don't-touch), repairs setup again after hold
repair, and inserts delay cells at any hold endpoint left under 5 ps where
setup has 60 ps to spare. Setup is repaired to 70 ps (commits 7687d3e and
303a3ef).

Repair found 46 slew violations (41 buffers in 43 nets), 325 setup
endpoints under 70 ps (625 cells resized, 432 of them to a faster Vt, 164
buffers, 2 clones), 1,405 hold endpoints (115 hold buffers), then 37 setup
endpoints again (201 resized, 26 buffers). No endpoint was left for the
delay cells. 4,663 nets took new guides and 62,204 kept theirs. Detailed
routing took five passes (21,771, 2,965, 2,131, 50, then 0 violations) in
44 minutes; the stage took 65 minutes. The extracted round read::

   round   setup ss   hold ss   hold tt   hold ff   slew ss/tt/ff   markers
   0          +10.1      -4.7     -10.5     -14.5    44 / 30 / 29         0
   1          +18.2     +15.6     +18.2     +10.3     0 /  0 /  0         0

The shift mode read the same hold figures. On the round's own extraction
the stage-balance check read 92.2 ps (s13 +55.7 ps to s11 +147.9 ps).

Cells
=====

The round added 1,391 cells named ``hold<N>`` (3,672 to 5,063, all but 29
of them HB4xp67), though OpenROAD's line ``RSZ-0032 Inserted 115 hold
buffers`` names fewer; its area column (+1.1%) agrees with the database.
Most of them lie on ``clk`` paths (the round repaired 1,405 endpoints to a
15 ps margin); the cells on ring_clk paths rose from 1,324 to 1,331. Cell
area rose from 9,129.6 to 9,303.5 um2 and placed cells from 64,489 to
66,115.

Sign-off
========

``make signoff SIGNOFF_JOBS=12 STAGE_RUN=R10`` ran in a clean clone at
commit 1639900 (the ECO flow of 303a3ef, and a pending list without the
hold, slew and stage-balance rows) on R10's build folder. It ran fill,
extraction, views and GDS, then the sign-off command in both modes at SS,
TT and FF::

   SIGNOFF PASS wicker_tge: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record

.. table:: Sign-off figures, R9 against R10

   ==================================  ==========================  ==========================
   Figure                              R9                          R10
   ==================================  ==========================  ==========================
   Setup, func, SS / TT / FF           +10.1 / +132.9 / +184.7 ps  +18.2 / +158.5 / +202.4 ps
   Setup, shift, SS / TT / FF          +16.4 / +312.1 / +466.8 ps  +39.7 / +327.3 / +482.2 ps
   Hold, SS / TT / FF, both modes      -4.7 / -10.5 / -14.5 ps     +15.6 / +18.2 / +6.7 ps
   Port skew, clk, SS / TT / FF        28.1 / 19.5 / 13.9 ps       27.7 / 19.1 / 14.1 ps
   Clock-pin slew, worst (TT)          27.2 ps                     27.2 ps
   Data slew over 320 ps, SS/TT/FF     44 / 30 / 29 pins           0 / 0 / 0 (worst 302 ps)
   IR drop, VDD / VSS                  2.51% / 1.66%               2.52% / 1.66%
   Power, workload at TT               65.7 mW                     65.9 mW
   Routing markers, DRC judged, LVS    0, 0 (52 of 260), pass      0, 0 (52 of 260), pass
   Placed cells by sign-off            64,489                      66,115
   Cell area                           9,129.6 um2                 9,303.5 um2
   Stage spread (own check)            124.6 ps                    92.2 ps
   Ring hold cells (own check)         1,324                       1,331
   ==================================  ==========================  ==========================

The worst hold path at FF is ``u_event.sequence_s8[21]`` into
``next_sequence_s9[23]`` (+6.7 ps); the ECO round's own extraction had read
+10.3 ps at FF in a session with the three corners loaded. The worst setup
path at SS is the heap's level-5 child select, as in R9. The worst data
slew is 300 ps at SS on ``place19592/A``.

Own checks: stage balance 92.2 ps (pass; s13 +55.7 ps to s11 +147.9 ps),
register fanout 19 (pass), SLVT 13.5% (pass), outline 3:2 (pass), the
through bus exactly 2 stages and pop to reinsertion 12 cycles (pass), scan
shift through all 16 chains and the four-state simulation (pass). The
review-count check fails on 1,331 hold cells on ring_clk paths against its
limit of 1,100, the one open item. The broken-input runs of the own checks
passed all 21 cases (14 layout, 5 scan shift, 2 four-state).

Release run
===========

Records commit 18a8b5b carries runs/signoff.csv from the run above. In a
clean clone at that commit on the same build folder, ``make all`` ran no
stage, and the sign-off command with ``--release`` gave::

   signoff run signoff/wicker_tge.toml --release
   SIGNOFF PASS wicker_tge: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

Its record check compared its figures with runs/signoff.csv and passed (16
of 16). This layout is release 1.1.

Not run
=======

The build folder did not start empty: it is a copy of R9's, and the stages
from synthesis to detailed routing were kept by their content hashes, not
run again. The DRC deck ran on 52 of the 260 windows that sign-off draws.
