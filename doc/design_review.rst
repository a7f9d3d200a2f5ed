.. ===========================================================================
.. design_review.rst : review findings, fixes and covering runs
.. ===========================================================================

==========================
Wicker-TGE Design Review
==========================

The plan was reviewed by working concrete cases through it step by step.
Every finding below names its fix and the test or run that covers it, and
the status column says whether that test or run passes.

.. list-table:: Findings
   :header-rows: 1
   :widths: 7 38 9 30 12 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-1
     - Two operations pass one level-4 node two slots apart. The second reads
       the rewritten child as a sibling on the edge that takes the first
       write, sees the old key 10 instead of 25, and leaves the parent's
       min-child bit on 25, so 25 departs before 22.
     - Serious
     - Each register file holds its pending write and its last write for one
       more cycle, and both bypass every read.
     - Bench run ``heap_stress`` (random keys across the 2^36 wrap and random
       subsets of 8 to 255 streams) against the model, and the heap-order
       assertions in the RTL
     - Passes
   * - DR-2
     - With no pop gate, a saturated stream alone in the queue runs ahead of
       fast streams in flight. With six fast and 250 saturated streams the keys
       spread past 2^35 after about 54,000 slots, where the 36-bit comparison
       is no longer transitive.
     - Serious
     - A pop gate checks the earliest key against the popped times in flight,
       and returning streams wait in an eight-entry parking buffer that
       competes with the root. The gate condition was later relaxed (RC-1).
     - Bench run ``min_gap_saturated``: two and nine streams at the minimum
       gap, and six fast streams among 250 saturated ones, in which the gate
       closes
     - Passes
   * - DR-3
     - Sixteen streams, the last one loaded at time 0 and the others at 1000.
       Pops begin when the last start event is issued, so six streams leave at
       1000 before stream 15 reaches the heap.
     - Serious
     - The first pop waits until the last start event has reached the queue,
       and a stream that finds the heap full parks.
     - Bench run ``start_order_range``: earliest time on the last-loaded
       stream, at 16 and 256 streams
     - Passes
   * - DR-4
     - An output stage driven by a registered ``desc_ready`` passes over a
       refused descriptor when ready is 1, 1, 0, and sends one twice when it
       is 0, 1, 1.
     - Serious
     - The output register loads on ``desc_valid`` low or the live
       ``desc_ready``. Advance is computed from the FIFO count, which
       already includes every transfer at the port.
     - Bench run ``stalls``: random ready with single-cycle pulses and the
       patterns 1, 1, 0 and 0, 1, 1, checked for loss and duplication
     - Passes
   * - DR-5
     - Times have passed 2^35 when a stopped engine gets one stream rewritten
       to time 0 and is restarted. That stream compares as later than every
       other and leaves about 25 s late.
     - Serious
     - A start from a stale queue reads every active state word and refuses
       the start, setting ``range_refused``, if a time lies 2^34 ticks or more
       after the earliest.
     - Bench run ``start_order_range``: a spread of 2^34 refused and one of
       2^34 - 1 accepted
     - Passes
   * - DR-6
     - A stop arrives while stream 3's descriptor is in the FIFO and its state
       write is three cycles away. Freezing lets the resumed event overwrite a
       ring write, and flushing sends the descriptor twice.
     - Serious
     - A stop ends pops, and every event in flight completes its descriptor,
       state write and return before stopped is reported. Macro and seed
       accesses are served only while stopped, and a state write marks the
       queue stale.
     - Bench run ``start_stop_access``: restart with no write, with table and
       seed writes, and with a state write
     - Passes
   * - DR-7
     - With nine or more streams the state macro is busy in every cycle, so a
       ring state read while running is never served. The crossing stays busy
       and every later command, a stop included, is lost until ``rst_n``. A
       stall blocks table reads the same way.
     - Serious
     - Macro accesses while not stopped are dropped at once with
       ``access_dropped``, and a ring access enables the macro's clock gate
       itself.
     - Bench run ``start_stop_access``: a state read while running and while
       stalled, then a stop as the next command
     - Passes
   * - DR-8
     - A read of A completes, a read of B is dropped as an overrun, and the
       next read-back returns the data of A, which is taken for B.
     - Minor
     - Every read command clears the read-back valid bit, and the read-back
       carries the command, the address and the valid bit.
     - Bench run ``ring_commands``: a dropped read followed by a read-back,
       checked by its tag
     - Passes
   * - DR-9
     - A balanced chain 15 would hold about 358 ``ring_clk`` flops. Against
       300 ps of hold uncertainty each short path needs about 20 BUFx2 at FF,
       about 7,200 cells for the shift paths and as many for the functional
       ring paths.
     - Serious
     - Only the ring hops and one held word use ``ring_clk``. Commands are
       assembled and read-back data held in ``clk``, chain 15 shrinks to about
       110 flops, and ring hold repair may use HB delay cells with its cell
       count reported.
     - ``ring_clk`` flop count and hold-cell count of the first full pass
       (run records, R7): 116 ``ring_clk`` flops, 112 of them on chain 15, and
       1,318 hold-repair cells on paths that ``ring_clk`` flops capture,
       against about 1,000 planned
     - Open: the flops meet the plan, the hold cells are 32% over it
   * - DR-10
     - 40 to 55 mW on 0.0195 mm2 is 2.0 to 2.8 W/mm2. Scaled from a grid
       reference of 2.7% at 1.6 W/mm2 with one source point per bump, the drop
       is 3.5% to 4.8%, and the 32x46 register file draws 2 mW on 102 um2.
     - Serious
     - Bumps are modelled as source points under 16 um pads at 50 um per
       rail, with 1.6 um M8 and M9 straps under every bump site and over the
       register files, sparse M7 straps and the platform's M5 and M6 straps.
     - Sign-off IR-drop check of the first full pass (R7), with the bump map
       of the Wicker-TGE Specification, section 10.6: 12.7% on VDD at the
       level-5 register file and 5.6% on VSS at the level-6 register file,
       at 60.7 mW; with the denser grid of FP-7, 2.52% on VDD and 1.66% on
       VSS in R8, and 2.51% and 1.67% at 66.0 mW in R16
     - Passes since R8 (FP-7); failed in R7
   * - DR-11
     - A register-file read of 240 ps, two serial 36-bit compares of about
       290 ps each, 80 ps of muxes, 55 ps of setup and 28 ps of uncertainty
       make 983 ps before 33 ps of derate.
     - Serious
     - No compare stands between a register-file output and the next read
       address. Reads follow the stored min-child bit, a bit flipped in the
       same cycle selects the sibling word read a cycle earlier, and the new
       bit is chosen from three compares made in parallel.
     - Placed timing of the heap paths (run records, R5): register file to
       compare to the level-5 step meets with +22.5 ps
     - Passes
   * - DR-12
     - The state macro has no write mask, so about 125 state bits ride from
       cycle 2 to cycle 12, and every heap level carries an element and a
       pending write. The flop count is about 7,300, not 5,700.
     - Minor
     - The budget is recounted by unit and the outline is taken from the
       first synthesis.
     - Flop and cell counts of the trial synthesis (run records, R3) and of
       the first full pass (R7): 9,738 flops, 30 clock gates, 59,616 standard
       cells placed with 7 macros
     - Closed
   * - DR-13
     - The platform's Verilog views OR the write data into the old word, so 2
       written over 1 reads back 3, and the 64x64 and 128x64 register-file
       views are single-port against a two-port LEF.
     - Minor
     - The project models all seven macros itself, behind the wrappers.
     - Sign-off macro check of LEF, Liberty and model pins (first full pass,
       R7), and bench run ``ring_commands``, which overwrites table and state
       entries and reads them back
     - Passes: the bench, and the sign-off macro check of R7 (23 of 23 items)
   * - RC-1
     - 256 streams start at time 0 with a constant gap of 256 ticks. The
       plan's gate stays shut until all six streams in flight have returned
       whenever the earliest key passes their return keys, so 256 descriptors
       take 262 slots, 518 M/s against the 530 M/s required.
     - Serious
     - The gate closes only when the earliest key is 2^33 or more past a
       popped time in flight. Keys stay within 2^34 of each other, so the
       36-bit comparison remains exact, and order is earliest-first among the
       queued streams.
     - Bench runs ``start_order_range`` (256 streams at time 0 with a 256-tick
       gap fill every slot) and ``workload`` (530.2 M/s measured)
     - Passes
   * - RC-2
     - The hop count that the addressed engine forwards was not defined, so an
       engine further down the chain could see its own zero and repeat the
       command.
     - Serious
     - Every engine forwards the header with the hop count minus one, modulo
       16, in its 4-bit field.
     - Bench run ``ring_commands`` (hop counts 1 to 15 at ``ring_out``) and the
       chained-engine bench ``tests/chain``
     - Passes
   * - RC-3
     - A ring reset in mid-packet is released while data words are still
       arriving, and one of them can be taken as a header.
     - Serious
     - Packets are separated by at least one idle cycle, and the first valid
       word after an idle cycle is the header. After a ring reset the input is
       ignored until an idle cycle, and short packets are discarded.
     - Bench runs ``reset_in_traffic`` and ``reset_crossing``: a ring reset
       that ends just after a header whose data words are commands
     - Passes
   * - RC-4
     - The burst count could be read in two ways that differ by one packet,
       and the overflow of the new count was not defined.
     - Minor
     - The count includes the packet being popped, 0 and 1 both mean the last
       packet, and the new count saturates to 1 to 65,535.
     - Bench run ``event_arithmetic``: burst values 0, 1, 65,535 and 65,536
     - Passes

Findings on the first full pass
===============================

The layout of run R7 was read against the targets. The findings below are
numbered FP-1 to FP-12, and each names the run that covers it.

.. list-table:: Findings on the first full pass
   :header-rows: 1
   :widths: 7 38 9 30 12 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - FP-1
     - Setup -68.2 ps at SS after extraction (R7, 129 endpoints), from the
       event write-back word into the parking buffer's order matrix: the word
       travels from the event pipeline to the heap and feeds eight 36-bit
       compares in the same cycle, and its launch group was clocked 86 ps after
       the capture group.
     - Serious
     - A copy of the reinsertion stream and key on a clock gate of its own,
       placed beside the parking buffer (Specification, section 5), so the
       state word no longer drives the compares. The gated groups are balanced
       by the tree of FP-3, and the rest is left to the ECO stage.
     - Sign-off slack and the stage table: the write-back path (s13) has +2.7
       ps in R8, +17.8 ps in R9, +55.7 ps in R10 and +58.6 ps in R11 and
       R13, and setup is met at every corner in R9, R10, R11 and R13
     - Passes
   * - FP-2
     - Extraction lost 81 ps against the global-route estimate (R7), so repair
       before routing worked on the wrong paths.
     - Serious
     - Global route times propagated clocks (it had timed ideal clocks, the
       main cause: +58.6 ps mean error on the worst 100 endpoints against +6.5
       ps with propagated clocks), and the placement estimate takes wire values
       fitted to OpenRCX on the worst paths' nets (+78.7 ps down to +25.3 ps).
     - R7e trial and R8: global route read -16.8 ps against -26.4 ps extracted,
       where R7 lost 81 ps
     - Passes
   * - FP-3
     - Clock-pin slew up to 226.7 ps at TT against 60 ps in the deepest gated
       groups, and hold misses between gated stage groups (-57.3 ps at FF): the
       gates drove their groups without a tree below them.
     - Serious
     - Leaf buffers under every tree net (at most 12 registers within 14 um),
       and the leaf groups delayed in whole buffers to the latest quarter of
       the registers at SS (Specification, section 7.2).
     - Sign-off clocks check of R8: clock-pin slew met at every corner; hold
       misses between gated groups gone (the hold misses left are ring scan
       hops and heap address registers)
     - Passes
   * - FP-4
     - Port skew 69.1 ps against 47.2 ps at the through bus's stage-2 flops on
       the east band, which hung off a branch net 74 um long.
     - Serious
     - The leaf and balancing step of FP-3, and a tree buffer whose loads all
       lie beyond one macro hands them to a new buffer in their middle and
       hangs on its parent's input net (R8b: the east band's branch crossed
       the state RAM, 249 ps of slew routed against 92 ps estimated).
     - R8b trial (27.8 ps at global route) and the sign-off clocks check of
       R9: 28.1 ps at SS, 19.5 at TT, 13.9 at FF, no port register over
     - Passes
   * - FP-5
     - 3,795 hold cells, and 1,318 on paths captured by ring_clk flops against
       the plan's budget of about 1,000 (DR-9).
     - Minor
     - Skew removed by FP-3 and FP-4, chains regrouped by the net above the
       leaves, HB cells for hold repair, and hold repaired at SS, TT and FF in
       the ECO stage. Repair already shares each chain among all loads of the
       launching flop, and a ring chain ordered along the data path added no
       sharing (R8c). With 300 ps of hold uncertainty the endpoints need 243
       to 290 ps at FF, so exact chains of HB4xp67 cells would still take about
       1,048 cells. The kit's slower SRAM-Vt delay cells are outside the
       libraries that sign-off times.
     - Own review-count check: 1,318 (R7), 1,328 (R8), 1,315 with the chain
       along the data path (R8c, tree stage), 1,324 (R9), 1,331 (R10), 1,321
       (R11 and R13), 1,328 (R15 and R16); hold itself is met at SS, TT and
       FF in R10, R11, R13 and R16 (+8.5 ps at FF in R16)
     - Open, missed by three attempts
   * - FP-6
     - 57 pins over Liberty's 320 ps at SS, worst 373 ps at a scan input: chain
       heads and tails lay up to 111 um from their ports.
     - Minor
     - Chains cut into wedges around the scan ports and run out and back, BUFx4
       port buffers, and a 20% slew margin in repair at placement and global
       route. The ECO round repairs slew on the extracted layout with the scan
       enable released: under the func mode's case analysis the scan-enable
       tree is a constant, which repair skipped (R10a). Pins that stay over
       the limit less 20% on the extracted RC get a buffer halfway to their
       driver, or where the line to the driver enters and leaves a macro's
       halo when the midpoint lies on it (R15, R16), in the ECO round and
       once more in the slew stage after it (R16).
     - Sign-off electrical check: 54 pins over at SS in R8, 44 in R9 (worst
       398 ps in the scan-enable buffer tree), 12 in R10a, 0 at every corner
       in R10 (worst 302 ps), R11 and R13 (worst 288 ps); 1 pin at SS and TT
       in R15 (384.7 ps); 0 pins at every corner in both modes in R16 (worst
       276.3 ps at SS, a clock-tree leaf buffer's input)
     - Passes (R16)
   * - FP-7
     - Static IR drop 12.7% on VDD and 5.6% on VSS against 3% per rail; 56.6 of
       the 88.9 mV lay in M7 straps 21.6 um apart per rail.
     - Serious
     - M7 at 5.4 um per rail, an M8/M9 mesh of nine straps per rail in every
       bump pitch, M5 at 1.08 um over the register files (Specification,
       section 10.6). The bump map is unchanged.
     - R7c trial and sign-off ir check of R8: 2.52% on VDD and 1.66% on VSS;
       grid check passes
     - Passes
   * - FP-8
     - Minimum-area, corner-spacing and V1-enclosure violations on the routed
       layout although detailed routing reported none.
     - Serious
     - The finish stage wrote the layout after OpenRCX, which drops every
       router patch. It now writes it after fill and before extraction, and the
       ECO stage extracts in a session of its own. The missing V1 default via
       was a false lead (the lowest routing layer is M2).
     - R7a trial and sign-off routing and drc checks of R8: 0 rule markers, 0
       DRC markers judged (52 of 260 windows)
     - Passes
   * - FP-9
     - 16 M2 wires of the database missing from the GDS, where KLayout's DEF
       reader joins paths whose end segment is shorter than the extension.
     - Serious
     - The stream writes every routed segment as a path of its own with the
       extensions of its own points.
     - R7b trial and sign-off lvs check of R8
     - Passes
   * - FP-10
     - 3,500 registers reported unlike the RTL and 118 without a partner while
       all outputs prove equal.
     - Serious
     - Synthesis merged reset-less flops of equal input and reshaped the
       parking buffer's arrays. Every optimization now runs with -keepdc and
       arrays map to flops first. The sign-off command was not at fault.
     - R7f trial and sign-off rtl check of R8: every register and macro input
       proved
     - Passes
   * - FP-11
     - Worst setup slacks of the event pipeline's logic stages spread 300.1 ps
       (s2 +287.8 to s8 -12.4), against 95 ps.
     - Minor
     - The stage table counts the macro inputs captured in a stage and the
       reinsertion stage s13 (R7 under this definition: 187.2 ps). The
       generators step a cycle early, so the draw is one XOR of the stepped
       state (the table-address path of s4 had 19 ps), and the reinsertion key
       has its own copy (FP-1). The ECO round repairs setup to 70 ps on the
       extracted layout, which lifts the tightest stages (s13, s4, s9).
     - Own stage-balance check and stage table: 113.3 ps in R8 (s13 +2.7 to
       s11 +116.0), 124.6 ps in R9 (s13 +17.8 to s12 +142.4), 107.3 ps in
       R10a (setup repaired to 55 ps in the ECO round), 92.2 ps in R10 (s13
       +55.7 to s11 +147.9, setup repaired to 70 ps), 230.3 ps in R11 (s4
       +58.5 to s11 +288.8; stages 10 to 12 came out 83 to 141 ps above
       R10's on the netlist that synthesis now gives at every run, and the
       round's setup repair raises only the low stages), 84.0 ps in R12
       (R11's build with the recovery stage after the ECO, which moves the
       fast stages' cells to slower flavours: s4 +58.5 to s11 +142.5),
       84.0 ps in R13 (release 1.2, from an empty folder with the stage),
       92.8 ps in R15 and 88.4 ps in R16 (s13 +26.9 to s2 +115.3)
     - Passes (R13, R15, R16)
   * - FP-12
     - Most cells of the layout picture were unnamed logic, test inputs lay
       outside tests/cases, and the clock-gate model existed four times.
     - Minor
     - Each unit stays a module until mapping and names its cells
       (u_heap._1234_), the picture colours every cell by unit or by the flow's
       cell kind with a legend, the scan-shift fixture moved to tests/cases,
       and one clock-gate model lies in sim/.
     - runs/layout_final.png of R8, unit benches and the top bench with the one
       model
     - Passes

Findings on Change A
====================

Change A adds the gap saturation flag and stream to the status word as a
functional ECO on release 1.2 (Wicker-TGE Specification, section 13). Its
plan was reviewed by the same method, and the findings below are numbered
CA-1 to CA-5. Each serious finding also has a planted fault in the ECO's
sign-off configuration, or the reason why none is planted.

.. list-table:: Findings on Change A
   :header-rows: 1
   :widths: 7 38 9 30 12 6

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - CA-1
     - The release's ECO round repairs every endpoint under 70 ps of setup
       and 15 ps of hold and routes every net again. On the Change A
       database it would resize and buffer cells that the patch never
       touched (R10's round resized 826 cells and added 190 buffers and
       1,391 hold cells), which breaks the frozen placement, the target
       for nets routed again and the 95 ps stage balance.
     - Serious
     - Change A has its own timing step. Release cells and wires are not
       changed, only new cells are sized or buffered, and only new nets and
       nets whose pins changed are routed. Untouched nets on which the
       router stops with DRT-1231 lose their wires too and are counted.
     - The ECO's [frozen] check (placement, clock tree), its goals on cells
       added, moved and resized and on nets routed again, and the stage
       balance on the ECO layout
     - Open: the ECO's timing and routing steps exist, its first layout run and sign-off have not finished
   * - CA-2
     - The last pop before a stop saturates (stream 5). Stage 11 keeps it
       after it has left while advance stays high, so a count qualified by
       advance alone sets the flag in every cycle, overrides a clear and
       reports stream 5 until another event passes. Qualified by the stage
       gate's enable instead, the event is counted only when the next one
       enters, and a stopped engine reads the flag clear.
     - Serious
     - An event is counted once, as it leaves stage 11 on advance with a
       popped event present there. The pulse and the stream index are
       registered on the ungated clock before they go to the crossing unit.
     - Bench runs ``start_stop_access`` (saturating last pop, stop, status
       reads, clear after the stop), ``stalls`` (clear during a stall that
       holds saturated events), ``min_gap_saturated`` (clears among counts)
       and ``reset_in_traffic`` (``rst_n`` alone and ``ring_rst_n`` alone);
       the ring unit bench (a count in the cycle of the clear); planted fault
       ``ca2_held_stage``, caught by ``start_stop_access``
     - Passes on the patched RTL; the sign-off faults check has not run on Change A yet
   * - CA-3
     - The new flops lie beside the read-back register, whose neighbours
       include chain 15 (``ring_clk``). Joined there, chain 15 mixes two
       clocks and scan shift stops. Joined to a ``clk`` chain, the chain
       grows while the scan shift check still reads release 1.2's chain
       report.
     - Serious
     - New flops join ``clk`` chains 0 to 14 only, between two consecutive
       flops, and the ECO writes its own chain report, which the scan shift
       check reads.
     - Own scan shift simulation through every chain of the ECO netlist
       with the ECO's chain report
     - Open: passes on the ECO's placed netlist, not yet run on its routed one
   * - CA-4
     - A duration of 0x8000_0000 at rate 0x8000 rounds to exactly 2^30
       ticks, which the gap scaler treats as saturated. A model that flags
       only gaps above 2^30 disagrees with the RTL.
     - Minor
     - The Interface Specification, section 5.6, states 2^30 ticks or more.
     - Bench run ``min_gap_saturated``: rounded gaps of 2^30 - 1, 2^30 and
       2^30 + 1 ticks against the model
     - Passes
   * - CA-5
     - The sign-off database has filler in every free site. New cells need
       those sites, and the ECO's own fill places other fillers, so a
       frozen placement against that database fails on fillers.
     - Minor
     - The ECO starts from the release database before fill, the recovery
       stage's output, and fill cells are not part of the frozen start.
     - The ECO's [frozen] check
     - Open: the frozen check has not run yet
