.. ===========================================================================
.. integration.rst : datasheet for chip integration
.. ===========================================================================

===================================
Wicker-TGE Integration Notes
===================================

1. Block
========

``wicker_tge`` is the bursty traffic model engine of one 400G port,
delivered as one flat ASAP7 hard macro of 191.16 x 127.44 um (24,361 um2,
3:2, long side east-west). It runs ``clk`` at 943 ps (SS, 0.63 V, 100 C) and
the configuration ring on ``ring_clk`` at 100 MHz. The 544-bit through bus
passes from the west edge to the east edge in exactly two ``clk`` cycles.
Signals use M1 to M7, and M8 and M9 carry power only. Figures marked R16
come from run R16 of the run records, the layout of release 1.2.1. Its
stages from synthesis to detailed routing are those of run R15, built from
an empty build folder and kept by their content hashes; the stages from the
ECO on ran by the flow as committed. R16 is signed off (SIGNOFF PASS).
The SRAM and register-file macros have a typical view only, so every
figure that rests on their timing is an estimate, with the 10% derate that
the constraints put on them.

2. Pins and budgets
===================

The pins are placed by edge as listed below. Budgets are external delays
against the mean clock arrival at the port registers, with a ``BUFx4``
driver and a 5 fF load at every port.

.. table:: Pin map

   ======  ==========================================  ==============  ======================  ========
   Edge    Ports                                       Clock           Budget in / out         Layers
   ======  ==========================================  ==============  ======================  ========
   West    ``pbus_in[543:0]``                          ``clk``         380 ps in               M4, M6
   East    ``pbus_out[543:0]``                         ``clk``         420 ps out              M4, M6
   North   ``desc_valid``, ``desc_data[103:0]``,       ``clk``         470 ps in and out       M5, M7
           ``desc_ready``
   South   ``ring_in_*``, ``ring_out_*``               ``ring_clk``    4 ns in and out         M5, M7
   South   ``scan_in[14:0]``, ``scan_out[14:0]``       ``clk``         377 ps (func mode)      M5, M7
   South   ``scan_in[15]``, ``scan_out[15]``           ``ring_clk``    4 ns (func mode)        M5, M7
   South   ``clk``, ``ring_clk``, ``rst_n``,           \-              \-                      M5, M7
           ``ring_rst_n``, ``scan_en``
   ======  ==========================================  ==============  ======================  ========

The budgets above are those of the func mode. The shift mode runs both
clocks at 10 ns and gives every port 4 ns in and out, the scan ports
included.

The port registers of every edge arrive within 5% of the period (47.2 ps) of
their mean at SS, TT and FF, so the budgets hold for each bit.

3. Clocks
=========

The clocks are listed below with their insertion delay, from the clock
port to the register clock pins, and the mean arrival at the port
registers, against which the port budgets are set. The insertion delays
were measured on run R11 and have not been measured again on R16, whose
tree was built anew for its netlist. The port-register means are R16's.
The Liberty views carry the delays of their own layout.

.. table:: Clocks

   ============  =======  ======  ============  ==================  ==================  =======================
   Clock         Period   Mode    Uncertainty   Insertion at SS     Insertion at FF     Port registers,
                                  setup/hold    (R11)               (R11)               mean at SS/TT/FF (R16)
   ============  =======  ======  ============  ==================  ==================  =======================
   ``clk``       943 ps   func    28 / 8 ps     244 to 497 ps       139 to 305 ps       373 / 277 / 223 ps
   ``clk``       10 ns    shift   28 / 8 ps     as func             as func             as func
   ``ring_clk``  10 ns    both    300 / 300 ps  147 to 182 ps       87 to 113 ps        148 / 110 / 89 ps
   ============  =======  ======  ============  ==================  ==================  =======================

The port registers arrive within 27.2 ps of their mean at SS, 20.4 ps at TT
and 16.9 ps at FF (R16), inside the 47.2 ps that the budgets assume.

The clocks are asynchronous. Crossings between them are bounded to one
``clk`` period with the clock latency ignored, and carry no hold check.
``ring_clk`` must be at most a quarter of the ``clk`` frequency. The views
were written from constraints without a driving cell on the clock ports, so
the top's clock driver is counted once, at the top.

4. Resets
=========

Each reset asserts asynchronously and is released synchronously in both
domains. Either may come first, and they may overlap.

.. table:: Resets

   ==============  ===========================================  ===========================================
   Reset           Alone, it clears                             Minimum low time
   ==============  ===========================================  ===========================================
   ``rst_n``       Engine, queue (stale), FIFO, control         4 ``ring_clk`` cycles and 16 ``clk``
                   register, sticky flags, generators,          cycles, whichever is longer
                   read-back register, command assembly
   ``ring_rst_n``  Ring hops, framing, overrun timer, and the   4 ``ring_clk`` cycles
                   command being assembled in ``clk``
   ==============  ===========================================  ===========================================

``desc_valid`` is low while ``rst_n`` is low, and ``ring_out_valid`` while
``ring_rst_n`` is low. Tables and state words keep their contents through
``rst_n``, and the through bus and the ring hops run through it. After
``rst_n`` the engine clears its register files in 128 cycles before it
accepts a start.

Inside the block, the assertion of ``ring_rst_n`` reaches every ``clk``
endpoint within one ``clk`` period of the port (Wicker-TGE Specification,
section 8.3), and that of ``rst_n`` every endpoint. Both resets are
asynchronous at the port, so the top needs no timing of its own for them.

5. Ring of engines
==================

Eight engines are chained on the ring, each ``ring_out_*`` to the next
``ring_in_*``, with all engines on one ``ring_clk``. A word takes two
``ring_clk`` cycles through each engine, so eight engines add 16 cycles to a
round trip. The host addresses the engine ``k`` hops downstream with a hop
count of ``k`` in the header, and every engine forwards the header with the
hop count less one. Packets must be separated by at least one idle cycle, and
headers to one engine must be at least 8 ``ring_clk`` cycles apart, or the
later one is dropped with the sticky overrun flag. A read loads the engine's
read-back register, and a later READBACK packet collects it with a valid bit
in its tag word. Every read clears that bit first, so a host that sees it set
has the data of its last read. Table, state and seed accesses are served only
while the engine reports stopped. The Wicker-TGE Interface Specification,
section 4, gives the packet formats.

6. Power
========

``VDD`` and ``VSS`` are pins on M8 (east-west) and M9 (north-south) straps,
1.6 um wide, nine of each rail in every 50 um. The IR analysis assumed bumps
of each rail on a 50 um grid, the rails offset by 25 um in both directions,
each bump a 16 um pad fed along the M9 strap under it (Wicker-TGE
Specification, section 10.6). At the workload's power (66.0 mW at TT in R16,
the macros' share an estimate) the block's own static drop is 2.51% on
``VDD`` and 1.67% on ``VSS`` (R16),
within the 3% per rail that the block was given. The top's drop adds to it.

7. Scan
=======

Full scan runs in 16 chains at 100 MHz with ``scan_en`` high, which also
opens every clock gate. Chains 0 to 14 are on ``clk`` and chain 15 on
``ring_clk``, each from ``scan_in[n]`` to ``scan_out[n]``. The scan flops
have only an inverted output, and each chain inverts at every flop. Each
``clk`` chain holds 655 or 656 flops and chain 15 holds 112 (R16). The
stitching stage's chain report (``build/stitch/chains.rpt``) gives the length
of each chain, and the tree stage's report (``build/cts/chains.rpt``) gives
the same chains in their final order. The eight flops of the four reset
synchronizers are not on a chain.

8. Views and margins
====================

``make views`` writes the views below from the final layout. None of them is
kept in the repository.

.. table:: Views

   ========================  =========================================================
   View                      Contents
   ========================  =========================================================
   GDS                       Full layout, cells and macros merged
   LEF                       Abstract: pins on their edges, ``VDD`` and ``VSS`` on M8
                             and M9, obstructions on M1 to M7
   Liberty SS, TT, FF        Timing model of one corner each, written in a session of
                             its own, from constraints without a clock-port driver
   Netlist                   Final Verilog, taps and fill included
   SPEF                      OpenRCX extraction of the final layout
   SDC, func and shift       Flat constraints of each mode, clocks propagated
   ========================  =========================================================

The top should keep these margins:

* Hold at the block's ports: flat timing across a hierarchy reads a few ps
  worse than the block alone, so the top keeps at least 10 ps of hold margin
  at every port register.
* The macros' timing is typical-only and derated by 10%, and a signed-off
  view of them may move every macro path.
* The ring's 300 ps uncertainty applies on both sides of each hop.
* Inside the block, hold is met by +8.5 ps at FF at the least (R16, a
  write-data pin of level 6's register file), setup by +26.9 ps at SS (a
  write-data pin of the state macro), and the worst data slew is 276.3 ps
  against 320 (R16, a clock-tree leaf buffer's input). The views of release
  1.0 (R9) were not signed off: 33 paths missed hold by up to 14.5 ps at FF and 44
  pins exceeded 320 ps of slew. Release 1.1 (R10) passed sign-off but its
  layout could not be built again from its checkout. The views of R15
  missed the slew limit at one pin, and release 1.2 (R13) lets a ring
  access meet the resuming engine; release 1.2.1 (R16) is the first
  signed-off layout with the access hold and the ring reset bound.
