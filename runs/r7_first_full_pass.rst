.. ===========================================================================
.. r7_first_full_pass.rst : first full pass to GDS and sign-off
.. ===========================================================================

=========================
R7 First full pass
=========================

The flow of commit b8b1c17, with the GDS stream of the commit after it, was
run from a clean build folder through synthesis, scan replacement,
floorplan, macros, pins, taps, the power grid, placement, scan stitching,
the clock trees with the chains regrouped by clock leaf, repair at SS and
FF, global routing with repair, detailed routing on 14 threads, fill,
extraction, the SS and FF Liberty views and the GDS stream. ``make
signoff`` then ran every check of the sign-off command in both modes at SS,
TT and FF, and the project's own checks.

Stage figures
=============

The table gives OpenROAD's own figures at each stage: placement parasitics
up to the tree, global-route parasitics at the route, and OpenRCX
extraction of the routed layout.

.. table:: Stage figures

   ==============================  ========  ========  ============  ========
   Figure                          Stitch    Tree      Global route  Routed
   ==============================  ========  ========  ============  ========
   Setup WNS at SS (ps)            +11.8     -33.1     +13.0         -68.2
   Setup TNS at SS (ps)            0         -46.0     0             -2,307
   Hold WNS at FF (ps)             (ideal)   -25.1     -4.3          -57.3
   Hold TNS at FF (ps)                       -55.3     -4.3          -1,177
   Cells, taps and fill aside      55,808    59,600    59,616        59,616
   Routing overflow                                    0 (28.6%)
   Detailed-route violations                                         0
   ==============================  ========  ========  ============  ========

Detailed routing took seven iterations, from 21,150 violations after the
first to none after the seventh, in 40 minutes. Fill placed 222,594
fillers of the three flavours.

Setup and hold after extraction
===============================

Extraction lost 81 ps of setup against the global-route estimate. The
worst paths run from the event pipeline's write-back word into the parking
buffer's age matrix, which is reinsertion in the same cycle:

::

   -68.2  u_event.write_word_s12[10]_reg  ->  u_heap.u_park.earlier_q[0][4]_reg
   -68.1  u_event.write_word_s12[9]_reg   ->  u_heap.u_park.earlier_q[6][6]_reg
   -66.2  u_event.write_word_s12[9]_reg   ->  u_heap.u_park.earlier_q[0][6]_reg

The hold misses at FF are scan-input and short data paths inside the event
pipeline and into the read-back register:

::

   -57.3  u_event.kept_s11[24]_reg          ->  u_event.write_word_s12[104]_reg
   -42.3  u_event.access_read_data[122]_reg ->  u_crossing.readback_data[122]_reg
   -20.0  u_ring.word_held[26]_reg          ->  u_ring.u_readback_sync.stage2_reg

Both kinds are left for a scripted ECO on the routed database (resizing and
delay cells, then incremental routing). No ECO was run in this pass.

Hold repair and scan
====================

Hold repair added 3,795 cells: 1,312 on scan inputs, 520 on data inputs
and 1,963 at macro and clock-gate inputs. Cells on paths captured by
``ring_clk`` flops number 1,318 in the final layout, against a budget of about 1,000. The
chains, regrouped by clock leaf after the tree, hold 641 or 642 flops on
``clk`` and 112 on ``ring_clk``.

Sign-off
========

``signoff run signoff/wicker_tge.toml -j 14 --record`` ran every check in
the ``func`` and ``shift`` modes at SS, TT and FF and gave:

::

   SIGNOFF FAIL wicker_tge (not signed off): 20 passed; failed: rtl, routing,
   ir, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The table gives the worst slack per mode and corner.

.. table:: Worst slack by mode and corner (ps)

   ======  ======  ==========  ==========
   Mode    Corner  Setup       Hold
   ======  ======  ==========  ==========
   func    SS      -68.2       -33.1
   func    TT      met         -47.3
   func    FF      met         -57.3
   shift   SS      met         -33.1
   shift   TT      met         -47.3
   shift   FF      met         -57.3
   ======  ======  ==========  ==========

The checks that passed are lock, design, bench (530.2 M descriptors/s),
coverage, mutants, gatesim (every run on the synthesized and the final
netlist, from three random starts and from all ones), size (49,437 cells
counted), equiv, structure, crossings, placement, macros, grid, power
(60.7 mW), corners, parasitics, sdc, constrained, exceptions and goals. The
misses, each in signoff/pending:

- slack: the setup and hold paths above (129 setup and 92 hold endpoints at
  their worst corners).
- clocks: port skew of 69.1 ps at SS against 47.2 ps, on the through bus's
  stage-2 flops, and clock-pin slew up to 226.7 ps at TT against 60 ps in the
  deepest gated groups.
- electrical: slew over 320 ps at 57 pins at SS, 15 at TT and 11 at FF.
- ir: 12.7% on VDD and 5.6% on VSS, both at the register-file islands.
- routing and drc: minimum area (14,110 on M2), corner spacing (4,884 on M3)
  and via enclosure (13,494 V1.M2.EN.2) that detailed routing did not
  report. The kit's stock blocks show none, so the cause is in this flow's
  routing setup; it is not found yet. The routed DEF carries no patch
  shapes (no RECT in its NETS section), and the router's log lists default
  vias from V2 up but none for V1, which is where the next pass looks first.
- lvs: 16 M2 wires missing from the GDS, where the stream's DEF reader warns
  that it joined short-edged paths. Streaming with joined paths gave the
  same 16.
- rtl: 3,500 registers reported unlike the RTL while all 682 outputs are
  proved equal and equiv and gatesim pass. The cause is not found.

The sign-off figures are in runs/signoff.csv, written by this run.

Own checks
==========

The project's own checks ran after the sign-off command on the same
layout and its SS parasitics:

.. table:: Own checks

   ========================  ====================================  ========
   Check                     Figure                                Result
   ========================  ====================================  ========
   Stage balance             300.1 ps (s8 -12.4 to s2 287.8)       fail
   Register fanout           22 at most                            pass
   SLVT share                9.13% of 59,391 cells                 pass
   Outline                   die and core 3:2, 24,361 um2 die      pass
   Through bus               544 bits, exactly 2 stages            pass
   Pop to reinsertion        12 cycles                             pass
   DR-9 ring_clk flops       116                                   pass
   DR-9 ring hold cells      1,318 against about 1,000             fail
   Scan shift                16 chains, 9,730 flops                pass
   Four-state simulation     no control output unknown             pass
   ========================  ====================================  ========

Each own check was also run on broken inputs and failed as it should:
layout checks 12 of 12 cases, scan shift 5 of 5 and four-state 2 of 2.
The summary of ``make signoff``:

::

   signoff              FAIL     817 s  SIGNOFF FAIL wicker_tge (not signed off)
   layout               FAIL     116 s  4 passed, 2 failed
   scan_shift           pass     145 s  scan_shift: PASS wicker_tge.v
   four_state           pass      33 s  four_state: PASS wicker_tge.v
   layout_negative      pass     111 s  12 passed, 0 failed
   scan_shift_negative  pass      27 s  5 passed, 0 failed
   four_state_negative  pass      33 s  2 passed, 0 failed
