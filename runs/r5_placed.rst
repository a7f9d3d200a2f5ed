.. ===========================================================================
.. r5_placed.rst : first placed database at 943 ps
.. ===========================================================================

=========================
R5 First placed design
=========================

The flow of commit c6a9668 was run from a clean build folder through
synthesis, the scan swap, floorplan, macro and pin placement, taps, the power
grid, timing-driven global placement, repair and detailed placement
(``make reports``, 12.5 minutes on 8 threads). A second clean run gave the
same figures.

Results
=======

The table compares the first complete run with the run after the fixes
below. Both are at SS with ideal clocks, scan flops, clock gates, 5% OCV and
28 ps of setup uncertainty.

.. table:: Placed setup timing

   ==========================  ===========  ==========
   Figure                      First run    R5
   ==========================  ===========  ==========
   WNS (ps)                    -14.6        +22.0
   TNS (ps)                    -14.6        0
   Global placement time (s)   1,320        334 to 413
   Placed cells                54,884       54,890
   Standard-cell area (um2)    7,994.8      7,995.5
   SLVT cells                  9.2%         9.3%
   ==========================  ===========  ==========

The core is 184.680 x 123.120 um (3:2, 456 rows) inside a 189.000 x
127.440 um die, sized at 54% from the synthesized area with the scan flops
and macros. Cells, taps and macros fill 53.3% of it after placement.

The worst endpoints are all in the heap:

::

   u_heap.u_park.valid_q[7]_reg/D                       896.27  874.27   22.00 (MET)
   u_heap.g_level[5].u_step.child_select_q_reg/D        882.74  860.29   22.45 (MET)
   u_heap.u_gate.park_closed_q_reg/D                    885.26  862.17   23.09 (MET)

The second of these runs from the level-6 register file through one key
compare into the level-5 step, the register-file path of DR-11, which meets
with 22 ps to spare.

Worst setup slack of the event pipeline by capture stage (ps). Stages 2 and
4 capture the state and table reads, and stage 12 feeds the state write.

.. table:: Event pipeline stage slack

   =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   s2     s3     s4     s5     s6     s7     s8     s9     s10    s11    s12
   =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
   342.8  241.7  209.8  378.0  76.5   145.9  112.9  94.5   192.0  129.6  94.9
   =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The logic stages spread from 76.5 ps (s6) to 378.0 ps (s5), about 300 ps
against the 95 ps target. Stage 5 does little beyond the partial products
and stage 6 carries the shifted carry-save sum, so the multiplier split is
the first place to move work. This is listed as open.

Causes and fixes
================

* Global placement took 22 minutes because the timing-driven placer removed
  the synthesis buffers a few at a time (``Removed Buffers 685 ... 45955
  pins remaining`` every 80 s). ``remove_buffers`` ahead of placement
  (``[INFO RSZ-0026] Removed 7489 buffers``) cut it to under 7 minutes.
* ``repair_design`` stalled on the 9,730-pin ``scan_en`` net, and the case
  analysis of the functional SDC hid the net from repair (scan-enable slews
  of 54 ns). The place stage releases the case analysis while it builds a
  placement-based buffer tree (406 and 17 BUFx4) and restores it afterwards.
* Port buffers came out as ``HB3xp67`` because the resizer did not know the
  dont-use list. It is set after every checkpoint is loaded.
* The level-6 register file's supply was not connected (``[ERROR
  PSM-0069] Check connectivity failed on VDD``), because its macro grid on
  M6 stayed inside the 8.36 um macro. The macro grid now has M5 straps only,
  joined to the core M6, which runs over the macros.
* Detailed placement took WNS from +4.4 ps after repair to -14.6 ps. The
  place stage now repairs setup again after legalization with a 20 ps
  margin, which gave +22.0 ps.

Not run or not met
==================

* Hold is not repaired. With ideal clocks the ring_clk paths show -301.8 ps,
  the 300 ps hold uncertainty, which the clock tree and hold repair of the
  next pass must cover.
* One slew miss remains (``place20637/A`` 329 ps against 320 ps).
* The stage balance of the event pipeline is missed by about 205 ps.
* The 9,940 scan-input tie cells remain until the chains are stitched.
* The shift mode is timed by the sign-off tool only. In the flow, clock
  gates with their test enable held at 1 leave 6,590 endpoints untimed in
  OpenSTA.
