.. ===========================================================================
.. r14_change_a.rst : run R14, Change A up to the ECO's timing step
.. ===========================================================================

==========================================
R14 Change A up to the ECO's Timing Step
==========================================

Change A reports a saturated gap in the status word (bit 11
``gap_saturated``, bits 23:16 ``saturated_stream``) as a functional ECO on
release 1.2. R14 is its first run: the patched sources through the sign-off
command's function checks, then the ECO stages of eco/ on release 1.2's
database before fill, as far as the timing step. Its detailed routing was
started and stopped for memory.

Patched sources
===============

eco/change_a.patch changes the RTL (two registers and the count in
``tge_event``, the sticky fields in ``tge_ring_crossing``), the reference
model, the testbench, the ring unit bench, the Interface Specification
(sections 5.1, 5.2, 5.6, 6 and 8) and the Wicker-TGE Specification. make
applies it to a copy of the release sources in build/change_a/src. The new
bench cases were written from the Interface Specification's text:

.. table:: Bench cases of Change A

   =====================  ==========================================================
   Run                    Cases
   =====================  ==========================================================
   ``min_gap_saturated``  Rounded gaps of 2^30 - 1, 2^30 (two durations) and
                          2^30 + 1 ticks; the first of three saturating streams
                          kept; 32 clears among counts at random offsets
   ``start_stop_access``  Every pop saturates, stop, two status reads, a clear
                          after the stop read clear twice 200 cycles apart
   ``stalls``             A clear during a stall that holds saturated events
   ``reset_in_traffic``   ``ring_rst_n`` alone keeps both fields, ``rst_n`` alone
                          clears them, a ring access in the first cycle after each
   =====================  ==========================================================

At the ports a count that wins over a clear in the same cycle cannot be
told from a clear that acts one cycle earlier, so the ring unit bench
drives the crossing's count input in the cycle of ``control_write_valid``
and expects the flag set with that stream, and one cycle before and after
it. A copy of the crossing in which the clear wins fails that bench in all
10 of its clock ratios with ``count with the clear: status word differs``;
the real RTL passes.

On the patched copy, the sign-off command's design and bench checks pass
(12 runs, 530.2 M descriptors/s, about 6 s of simulation), coverage is
100% of 776 lines and 333 branches, and mutants 26 of 30 and 19 of 20
control, with the release's five survivors and none in the new logic. The
planted fault ``ca2_held_stage`` (the count qualified by advance and stage
11's held contents alone) fails ``start_stop_access``: after the clear
while stopped, the status read returned 0x00040804 for 0x00000004.

ECO stages
==========

The stages ran at commit ddf834c's flow on R12's database before fill,
which is equal byte for byte to R13's (release 1.2). The patched copy's
synthesis with the release's script took 145 s and repeats byte for byte.

The register comparison cuts both netlists at every flop, clock gate,
latch and macro and proves each cut point's function with ABC's SAT sweep
and a SAT proof for each point that the sweep leaves (120 s, 1.8 GB)::

   new       18  u_event.saturation_count, u_event.saturation_stream[7:0],
                 u_crossing.gap_saturated, u_crossing.saturated_stream[7:0]
   changed    9  u_crossing.readback_data[11], [16] to [23] (D pin)
   other      0

Insertion copied the cones of the 27 D pins (125 gates: 93 in
``u_crossing``, 31 in ``u_event``, 1 in ``u_output``) and the 18 flops as
scan flops, and removed the 31 release cells left without a load (27
gates and 4 hold cells). The new flops joined ten leaf buffers of the
ungated clk tree and chains 11 and 12 (666 and 663 flops), never chain 15.
The ECO's own chain report passed the scan shift simulation of all 16
chains on the inserted netlist, and failed it with release 1.2's report
(a chain length differs). With ``u_crossing.gap_saturated_reg`` moved into chain 15
(eco/faults/ca3_ring_chain.py) the check failed with ``chain 15 mixes
clocks clk, ring_clk``.

The timing step repaired new cells only, at SS and FF, with release
extraction on untouched nets and placement estimates on the others. It
added 26 hold cells, and read on the new paths::

   mode    setup SS    setup FF    hold SS    hold FF
   func    +601.2 ps   +733.8 ps   +33.5 ps   +14.8 ps
   shift   +9658.2 ps  +9790.8 ps  +39.0 ps   +14.8 ps

Before repair the worst new hold was +4.5 ps at FF. A second build of the
stages from the committed scripts (with the procedures shared in
eco/common.tcl) gave equal databases byte for byte at every stage.

The sign-off frozen check on the timing stage's database, against the
release database before fill, passed ports, pins, pin order and outline,
and listed as changes exactly the 31 removed cells (placement) and the 18
new flops (clock tree), which the configuration now names under
``except``. Its figures: cells_added 169, cells_removed 31, cells_resized
0, cells_moved 0. The targets in the configuration were derived from the
patch (Wicker-TGE Change A ECO, section 6) before any routing.

Not run
=======

* Detailed routing of the 261 new and changed nets. Global routing
  rerouted all of them (3,706 um, 55 s). The detailed router then reached
  90% of its first pass in 32 minutes at 23 GB, with 1,038 markers open,
  and was stopped by the kernel's out-of-memory killer beside R13's
  sign-off run, which it had been set to yield to. Whether the router keeps
  the release's wires, and how many untouched nets it changes, is not known
  yet.
* Fill, extraction, views, GDS, the ECO's sign-off and the own checks on
  its layout, and the faults ``ca1_release_resize`` and
  ``ca3_ring_chain`` under the sign-off command.
