.. ===========================================================================
.. r3_synthesis.rst : trial synthesis, cell and flop counts
.. ===========================================================================

======================
R3 Trial synthesis
======================

The first synthesis of the full RTL (commit 67da881, flow of commit
c6a9668) maps the design flat to ASAP7 with LVT first and RVT and SLVT
allowed, then swaps every plain flop for a scan flop (SDFHx1, scan input
tied low until the chains are stitched).

.. table:: Synthesis figures

   ==================================  =========
   Item                                Value
   ==================================  =========
   Standard cells after the scan swap  57,536
   of which tie cells                  9,940
   Standard-cell area                  8,137 um2
   Macros                              7, 4,128 um2
   Flops (all scan but 8)              9,707
   Flops on ring_clk                   116
   Clock gates (ICGx2)                 30
   LVT / RVT / SLVT cells              18.4 / 60.5 / 21.2 %
   ==================================  =========

The table below gives the flops by unit against the plan's estimate.

.. table:: Flops by unit

   ===============================  =====  ==========================
   Unit                             Flops  Estimate
   ===============================  =====  ==========================
   Heap (tge_heap)                  4,205  2,536
   Event pipeline and generators    2,853  2,638
   Descriptor FIFO and output       932    832
   Through bus                      1,088  1,088
   Word crossing                    311    250 with control and ring
   Control                          198    
   Ring hops (ring_clk)             112    
   Reset synchronizers              8      
   Total                            9,707  7,300
   ===============================  =====  ==========================

The heap carries about 1,700 flops more than planned: the parking buffer
with its order matrices (about 560), the operation registers of eight
levels (about 1,100), the one-cycle-late store of the min-child bit and the
sibling copies that keep compares off the register-file address path (about
600), and the in-flight record of the pop gate (about 220). DR-12 is closed
by this count. The ring domain holds 116 flops (DR-9), close to the planned
110, so chain 15 stays short.

The 9,940 tie cells feed the scan inputs and leave when the chains are
stitched, so the functional cell count is 47,596 after synthesis.

Stream count
------------

``STREAMS`` stays at 256. The placed run (R5) has 54,890 cells, of which
9,940 are scan-input ties, so about 44,950 cells remain before the clock
trees and hold repair, which are expected to add 3,000 to 5,000. That puts
256 streams at about 48,000 to 50,000 placed cells. The other accepted
values were estimated from the same figures:

* 128 streams drop heap level 7 (the 128x64 register file, its operation
  registers and bypass, about 400 flops) and one index bit in every node and
  parked entry. That is about 2,500 cells fewer, near 46,000, and it leaves
  six macros with the state macro half used.
* 512 streams add a ninth heap level of 256 nodes, for which no register
  file of the platform fits, so about 11,800 node flops, and a second state
  macro. That is well over 100,000 cells.

256 streams is therefore the nearest to 50,000 and keeps the seven macros of
the statement of work.
