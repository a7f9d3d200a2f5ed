.. ===========================================================================
.. r12_recovery.rst : run R12, event-stage recovery on R11's layout
.. ===========================================================================

=============================================
R12 Event-Stage Recovery on the R11 Layout
=============================================

R11, the first layout built from an empty folder, passed sign-off but its
event pipeline's logic stages spread 230.3 ps against 95 ps: stages 10 to
12 read +206.1, +288.8 and +171.0 ps, the others +58.5 to +123.1 ps. The
ECO round's setup repair only raises slow stages. R12 adds a stage after
the ECO (flow/recover.tcl, commit de719c4) that moves the cells which only
the fast stages' paths use to a slower threshold flavour, and runs it on a
copy of R11's build folder, whose stages up to the ECO stay as R11 made
them.

Trial
=====

A trial on R11's final database, timed with sign-off's SS parasitics and
the stage definitions of the stage-balance check, took the combinational
cells in the fan-in of stages 10, 11 and 12 (139 of them in LVT or SLVT)
and moved those whose worst slack lay over a threshold one flavour slower
(SLVT to LVT, LVT to RVT), with thresholds of 260, 230, 200, 180 and 165
ps in turn::

   threshold   swaps   s10      s11      s12
   before               +206.1   +288.8   +171.0
   260 ps        80     +206.0   +249.2   +171.3
   230 ps       100     +189.2   +142.5   +171.6
   200 ps        39     +159.6   +142.5   +171.6
   180 ps        10     +131.1   +142.5   +171.7
   165 ps        21     +119.2   +142.5    +94.3

The other stages did not move (s4 +58.5 ps the lowest), so the spread
fell to 84.0 ps with 250 swaps, and the worst setup slack stayed +16.5
ps. The flavours of a cell share footprint and pins, so no cell moves and
no wire changes, and hold can only gain.

The recovery stage
==================

The stage extracts the ECO's database in a session of its own (OpenRCX
drops the router's patches from the wires it reads), times it at SS and
FF, and takes the stages, their endpoints and their worst slacks from the
stage-balance check's own procedures (checks/event_stages.tcl), so that it
aims at the figure the check judges. The limit is the slowest logic stage
plus RECOVER_SPREAD (85 ps, leaving 10 ps of the 95 for a difference
between the stage's extraction and sign-off's). Each pass takes the fan-in
cells of the stages over the limit whose worst slack lies RECOVER_STEPS
over the limit (110, 80, 50, 30, 15 and 5 ps in turn). The stage fails if
the slowest stage falls, if setup at SS turns negative or if a slew or
capacitance limit is broken, and lists every swap in
build/recover/swaps.rpt.

On R11's ECO database::

   [INFO FLW-0504] slowest stage 58.5 ps, limit 143.5 ps
   threshold 253.5 ps,  85 cells: s10 +206.0, s11 +249.2, s12 +171.3
   threshold 223.5 ps, 106 cells: s10 +189.5, s11 +142.5, s12 +171.6
   threshold 193.5 ps,  33 cells: s10 +148.7, s11 +142.5, s12 +171.7
   threshold 173.5 ps,  19 cells: s10  +99.9, s11 +142.5, s12 +167.5
   threshold 158.5 ps,  10 cells: s10  +99.9, s11 +142.5, s12  +75.6
   [INFO FLW-0505] 253 cells moved to a slower flavour, stages 58.5 to
   142.5 ps, spread 84.0 ps, worst setup 16.5 ps

The stage's own timing read the same stage slacks as sign-off's
parasitics did for R11.

Sign-off
========

In a clean clone at commit de719c4, on a copy of R11's build folder
(synthesis to the ECO stage, which make kept by their hashes), ``make gds
views`` ran the recovery stage, fill, extraction, views and GDS, and
``make signoff SIGNOFF_JOBS=8 STAGE_RUN=R12`` gave::

   SIGNOFF PASS wicker_tge: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, record

Every timing figure of sign-off equals R11's: setup +16.5 / +172.6 /
+222.9 ps (func, SS/TT/FF), +16.5 / +322.3 / +475.3 ps (shift), hold
+19.7 / +13.8 / +9.3 ps, port skew 23.8 / 16.8 / 13.1 ps, no data slew
over 320 ps (worst 288 ps). Placed cells 66,292 and cell area 9,356.4 um2
are unchanged; leakage at TT fell from 1.077 to 1.075 mW (total 66.13
mW). The 253 swaps were 125 SLVT to LVT and 128 LVT to RVT; the SLVT
share fell from 15.2% to 15.0%.

The stage-balance check passes: 84.0 ps, from s4 +58.5 ps to s11 +142.5
ps::

   s2 +122.4   s4 +58.5   s6 +118.1   s7 +77.2   s8 +123.1   s9 +74.7
   s10 +99.9   s11 +142.5   s12 +75.6   s13 +58.6

The other own checks read as in R11: the ring hold-cell count (1,321
against 1,100) fails; scan shift through all 16 chains, the four-state
simulation, register fanout, SLVT, outline, the through bus and pop to
reinsertion pass, and the broken-input runs passed all 21 cases. The
sign-off command wrote R12's figures to runs/signoff.csv in its clone;
they are not committed, since the repository's record stays that of R11,
the release candidate.

Not run
=======

* R12 is not a build from an empty folder: its stages up to the ECO are
  R11's, copied, and only the recovery stage and the stages after it ran.
  Release 1.2 needs ``make signoff`` from an empty folder at a commit with
  this stage, about four hours.
