.. ===========================================================================
.. r15_release.rst : run R15, candidate for release 1.2.1
.. ===========================================================================

======================================================
R15 Candidate for Release 1.2.1, Access Hold and Reset
======================================================

Release 1.2 let a ring access meet the resuming engine on the state macro,
and its constraints bounded the assertion of ``ring_rst_n`` at 10 ns where
the word crossing needs one ``clk`` period. R15 is the layout of the mended
RTL and constraints: a clean clone, build folder empty, ``make gds views``
from synthesis to the views, then ``make signoff STAGE_RUN=R15``, at the
pinned thread counts of flow/settings.mk.

Faults mended
=============

An access is performed when the engine is stopped in its execute cycle,
and it then stays open for three cycles. The sequencer could leave STOPPED
at the next advancing edge when ``run`` was already 1, which happens when a
stop completes after ``run`` = 1 was written, or after the drain of a
refused start. The first pop then read the state macro while the access
still drove its address. On the bench, before the mend, the first
descriptor after such a stop carried the accessed stream's time and
sequence number, and ``ap_access_idle`` in ``tge_event`` failed. The stale
mark of a state write also came a cycle after the resume had checked it.

``tge_ring_crossing`` now drives ``access_open`` in the access's start
cycle, while it is open and in the cycle of ``state_written``, and every
exit from STOPPED in ``tge_control`` waits for it to fall (commit bd96ce3).
The bench run ``start_stop_access`` now also runs ``access_resume``, which
sweeps the release of ``desc_ready`` over 0 to 40 cycles ahead of a
STATE_READ, a STATE_WRITE and a TABLE_WRITE, so that one lead lands the
access in the cycle in which the stop completes. It fails on the RTL before
the mend with ``ap_access_idle`` at 51,205 ns and passes after it.

The ring reset's bound is now one ``clk`` period (943 ps) from
``ring_rst_n`` to every ``clk`` endpoint in both modes, derived in the
Wicker-TGE Specification, section 8.3. The ``ring_clk`` endpoints and
``ring_out_valid`` keep 10 ns. The read-back crossing's reason, in both SDC
files and both sign-off configurations, now gives the protection that also
holds for STATUS_READ.

Flow changes on the way
=======================

Stages stopped on the new netlist and were mended before the run went on.
Each restart began at the stage that changed, since make keys every stage
on the content of its inputs, so synthesis to detailed routing ran once, at
commit bd96ce3.

* The recovery stage stopped because the slowest event stage (s13) fell
  from 28.5 to 28.3 ps while the swaps on s10 to s12 took the spread from
  188.9 to 89.6 ps. A cell is swapped only where its own worst slack lies at
  least 90 ps above s13's, so none is on s13's worst path. The fall comes
  from input capacitance on shared nets, and the stage now allows 1 ps
  (commit b49c1a1).
* The recovery stage then stopped on slew. The ECO round had left 7, 6 and
  3 pins over the 320 ps limit at SS, TT and FF (worst 390.4 ps), at loads
  35 to 85 um from their drivers, where the far-end slew comes from the
  wire's RC (69 ps at the driving BUFx5) and ``repair_design`` passes them
  on its own wire estimate, also at round 0. The ECO stage now hangs such
  pins on a buffer halfway between their driver and them before setup and
  hold repair (commit 778b5e8). Since routing again moved one pin from
  under the limit to 321.5 ps, the search takes every pin over the limit
  less repair's 20% margin, 256 ps, and leaves the clock network (commit
  f450f48): 7 buffers, 1 clock net left with a warning.
* The round then left one pin, the input of the mend's buffer on net21824,
  at 384.7 ps: legalization had placed the buffer 14 um west of the
  midpoint, behind a BUFx2 whose own output is at 227.6 ps. The recovery
  stage, which swaps no buffer, now judges only what its swaps change
  (commit 659f937), and the pin went to sign-off as an open row.

.. table:: ECO rounds of R15 (flow extraction, ps)

   ==================================  =========  =======================  ===========
   ECO stage                           Setup SS   Hold SS / TT / FF        Slew pins
   ==================================  =========  =======================  ===========
   Round 0, the routed database        +4.6       -24.9 / -34.2 / -41.0    18 / 6 / 3
   Round 1, repair_design alone        +28.5      +30.6 / +22.0 / +7.5     7 / 6 / 3
   Round 1, with the slew mend         +25.3      +27.1 / +21.2 / +8.9     1 / 1 / 0
   ==================================  =========  =======================  ===========

The recovery stage moved 294 cells to slower flavours and took the event
stages' spread from 186.0 ps (s13 +30.3 to s11 +216.3) to 92.8 ps.

Sign-off
========

``make signoff STAGE_RUN=R15`` at commit 54efdf8, in the clone whose
stages had all been built (it rebuilt none), gave::

   OPEN  electrical   15 of 19 items passed
           fail slew/func/SS: 1 pins over; worst eco1_slew027605/A 0.3847 ns (at most 0.32)
           fail slew/func/TT: 1 pins over; worst eco1_slew027605/A 0.3396 ns (at most 0.32)
   SIGNOFF OPEN wicker_tge (not signed off): 28 passed; open: electrical;
   not applicable: frozen, antenna, rebuilt, levels, record

The shift mode fails the same two items. At FF the pin reads 318.8 ps.
Every other check passed, the slack check with 42 of 42 items.

.. table:: Worst slack by mode and corner, R13 and R15

   ======  ======  =========  =========  =========  =========
   Mode    Corner  Setup R13  Setup R15  Hold R13   Hold R15
   ======  ======  =========  =========  =========  =========
   func    SS      +16.5 ps   +25.3 ps   +19.7 ps   +27.1 ps
   func    TT      +172.6 ps  +173.4 ps  +13.8 ps   +21.2 ps
   func    FF      +222.9 ps  +224.1 ps  +9.3 ps    +8.9 ps
   shift   SS      +16.5 ps   +27.1 ps   +19.7 ps   +27.1 ps
   shift   TT      +322.3 ps  +294.0 ps  +13.8 ps   +21.2 ps
   shift   FF      +475.3 ps  +422.9 ps  +9.3 ps    +8.9 ps
   ======  ======  =========  =========  =========  =========

The new bound on ``ring_rst_n`` is met with room: the recovery checks at
``u_ring_reset_in_core`` read +874.6, +892.7 and +902.7 ps at SS, TT and FF
against 943 ps, so the assertion arrives there within 69 ps. Sign-off times
the port to the synchronizer's reset pins and not through their clear arc,
so the clear-to-output and the path on to ``ring_active`` (one flop's
clear and a wire) are not in that figure; the margin is over 800 ps. The
ring side reads +9,932.8 ps against 10 ns.

Port skew 26.6 / 20.1 / 16.4 ps at SS/TT/FF, clock-pin slew 26.5 ps
worst, IR drop 2.51% VDD and 1.67% VSS at 66.0 mW, DRC 0 markers judged
(52 of 260 windows), routing 0 markers, LVS passes, faults 14 of 14,
mutants 26 of 30 and 19 of 20, coverage 100%. Placed cells 66,380 (66,046
without ties, 5,166 of them hold cells), 51,001 logic cells, cell area
9,344.0 um2.

Own checks, from build/checks/layout.rpt and the summary of make signoff:

* Stage balance passes: 92.8 ps, from s13 +30.1 to s2 +122.9 ps, against
  95 ps.
* Ring hold cells: 1,328 against 1,100, the open row of three attempts.
* Scan shift through all 16 chains (9,943 scan flops, 655 or 656 on each
  ``clk`` chain and 112 on chain 15), the four-state simulation, register
  fanout (18 at most), SLVT share (15.6%, 10,326 of 66,046 cells), the
  outline, the through bus (2 stages) and pop to reinsertion (12 cycles)
  pass.
* Each own check failed on its broken inputs (layout 14, scan shift 5,
  four-state 2, 21 cases in all).

make signoff's summary::

   signoff              pass    2325 s  SIGNOFF OPEN wicker_tge (not signed off): 28 passed; open: electrical
   layout               FAIL     129 s  5 passed, 1 failed
   scan_shift           pass     144 s  scan_shift: PASS wicker_tge.v
   four_state           pass      39 s  four_state: PASS wicker_tge.v
   stage_table          pass      71 s  PASS stage_table: build/checks/stage_slack.rst for run R15
   layout_negative      pass     203 s  14 passed, 0 failed
   scan_shift_negative  pass      35 s  5 passed, 0 failed
   four_state_negative  pass      51 s  2 passed, 0 failed

The failed layout row is the ring hold-cell count, so make signoff exits
with an error, as the open row says it must.

The sign-off command wrote R15's figures to runs/signoff.csv. No release
run with ``--release`` was made, since the verdict is not a pass.

What was not done
=================

* The slew pin is open. The mend's buffer needs a place by the routed
  length of its net, or the net a second buffer, and then routing again.
* R15 was not built twice, so its stages' repetition rests on R11 and R13.
* ``access_resume``'s second sweep, ``run`` = 1 during a refused start's
  drain, cannot bring an access into the drain's last cycle from the
  ports (the drain's stopped cycle lies 28 ``clk`` cycles or more from any
  legal access), so it passes on the RTL before the mend too. The first
  sweep catches the fault.
* The Change A ECO stages were not run on R15's database.
