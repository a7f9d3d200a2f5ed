.. ===========================================================================
.. change_a.rst : Change A, functional ECO on the routed release
.. ===========================================================================

===================================
Wicker-TGE Change A ECO
===================================

1. Change
=========

Change A adds the gap saturation report to the status word. ``u_event``
registers a count and the stream of each event whose gap saturates, and
``u_crossing`` keeps a sticky flag and the stream of the first count, which
the status read returns in bits 11 and 23:16. No port, macro, clock gate or
pipeline depth changes. The ECO takes the release's routed database before
fill and adds the change to it, so that every release cell keeps its place
and size.

The registers are found by comparing the release netlist with the
synthesis of the patched RTL, and the table below gives the result for the
patch of release 1.3.

.. table:: Registers of Change A

   ==========================================  ======  ==========================
   Register                                    Count   Change
   ==========================================  ======  ==========================
   ``u_event.saturation_count_reg``            1       new
   ``u_event.saturation_stream[7:0]_reg``      8       new
   ``u_crossing.gap_saturated_reg``            1       new
   ``u_crossing.saturated_stream[7:0]_reg``    8       new
   ``u_crossing.readback_data[11]_reg``,       9       next state changed
   ``u_crossing.readback_data[23:16]_reg``
   ==========================================  ======  ==========================

2. Flow
=======

The ECO is built by make from the targets below, with its outputs under
``build/change_a``. ``CHANGE_A_BASE`` names the release build to start from
and is the project's own build folder by default. Fill, extraction, views
and GDS use the release scripts on the ECO's folder.

.. table:: Stages

   ======================  ======================  ============================================
   Target                  Script                  Result
   ======================  ======================  ============================================
   ``change-a-src``        ``change_a.patch``      Patched copy of rtl, model, tb, doc, sim,
                                                   tests and design.json
   ``change-a-synth``      ``flow/synth.tcl``      Netlist of the patched RTL
   ``change-a-registers``  ``registers.tcl``       New and changed registers
   ``change-a-insert``     ``insert.tcl``          Cones, new flops, clock and scan links
   ``change-a-timing``     ``timing.tcl``          Repair of the new cells at SS and FF
   ``change-a-route``      ``route.tcl``           New and changed nets routed
   ``change-a-final``      ``finish.tcl``          Fill, extraction and netlist
   ``change-a``            release scripts         Liberty, SDC of both modes, LEF and GDS
   ======================  ======================  ============================================

3. Registers
============

Both netlists are cut at every flop, clock gate, latch and macro, whose
names match, and a miter compares each cut point's driving function: a
flop's D and CLK, a gate's enable, a macro input and every output. ABC's
SAT sweep proves most points equal, and a SAT proof of its own settles each
point that the sweep leaves. A point that only the patched netlist has
belongs to a new register. The comparison only chooses what the ECO
copies. The sign-off equivalence check holds the ECO's final netlist
against the patched synthesis.

4. Insertion
============

The fan-in cone of each changed pin is copied from the patched netlist,
back to the registers, macros and ports, whose database nets become the
cone inputs. Release gates that lose their last load are removed. New cells
are placed near their loads and legalized with every release cell locked.

Each new flop is the scan twin of its synthesized flop. It joins the
nearest leaf buffer of the ungated ``clk`` tree that holds fewer than
``CTS_LEAF_SIZE`` sinks, and a ``clk`` chain between two neighbouring flops,
preferably behind a flop on its own leaf net, since the scan link into it
is a release net that takes no hold cell. Its SI takes the scan data of the
flop after it, which takes its QN, as in the release's stitching. The
ECO's chain report (``insert/chains.rpt``) has the tree stage's format, so
that the scan shift check reads it (``change-a-scan``, and
``make signoff-change-a``).

5. Timing and routing
=====================

Repair runs at SS and FF on the func mode with ``scan_en`` released for
slew and hold, and reports the shift mode in a session of its own. Release
cells other than flops and every release net are marked so that repair
changes new cells and new nets only. Flops stay unmarked, because repair
cannot buffer a new net that drives a marked pin, and keep their size
through the dont-use list. Nets keep the release's extracted parasitics
where their pins are unchanged, and the others are estimated from
placement.

Only new nets and nets whose pins changed are routed again, over the
release guides that the database holds. The incremental global router
compares pins against those it saw at its start, so each such net has one
pin taken off before the start and put back after it. Untouched nets on
which detailed routing stops with DRT-1231 lose their wires too, and are
counted in ``route/nets.rpt``.

6. Targets
==========

The ECO's own targets are bounds on the figures of the sign-off frozen
check, derived from the patch before its layout run. The patched synthesis
has 18 new registers and 9 read-back registers whose next state changed,
and the fan-in cones of their D pins hold 125 gates that the release does
not have. The table gives each bound and how it is made up.

.. table:: Targets of the ECO

   ===============  =====  =====================================================
   Figure           Bound  Made up of
   ===============  =====  =====================================================
   cells_added      190    143 cone cells and flops, and one repair cell for
                           each of the 45 new or changed endpoints (27 D and
                           18 SI pins)
   cells_removed    40     For each of the 9 changed bits its two select gates
                           and the inverter of its bit of the event unit's
                           access read data, and at most one hold cell on its
                           D net
   nets_rerouted    350    The outputs of the added cells, and the release
                           nets that gain or lose a pin: cone inputs, 10 clock
                           leaves and 36 scan links
   cells_moved      0      Release cells keep their place
   cells_resized    0      Release cells keep their master
   ===============  =====  =====================================================
