.. ===========================================================================
.. specification.rst : architecture, timing and floorplan of the engine
.. ===========================================================================

============================
Wicker-TGE Specification
============================

1. Overview
===========

Wicker-TGE is a bursty microflow traffic model engine for one of the eight
400G ports of a load-tester ASIC. The engine keeps every
active stream in a queue ordered by departure time. In each slot it pops the
earliest stream, sends one 104-bit descriptor for that stream's packet and
computes the stream's next departure from three inverse-CDF tables and three
Tausworthe generators. The block is one flat ASAP7 hard macro, ``wicker_tge``,
which also carries the chip's 544-bit packet-data bus from west to east
through two flop stages.

A slot is two ``clk`` cycles and sends at most one descriptor. With
``desc_ready`` held high, a backlogged engine therefore sends
1 / (2 x 943 ps) = 530.2 million descriptors per second, the rate required by
the Wicker-TGE statement of work, Function.

The stream count is the parameter ``STREAMS`` (256). The trial synthesis may
move it to 128 or 512. 512 streams add a heap level and a second state macro,
and they widen the stream address of the ring commands (Wicker-TGE Interface
Specification, section 4.3) to nine bits.

The ports, the ring protocol, the registers and the behaviour seen at the
ports are defined in the Wicker-TGE Interface Specification and are not
repeated here.

2. Function
===========

2.1 Queue
---------

The queue holds every active stream that is not in flight. It is ordered by a
36-bit wrapping key, the low bits of the stream's time, and then by stream
index. Each slot pops the earliest key unless the queue is empty or the pop
gate is closed (section 4.3). A popped stream is in flight for exactly seven
slots. Its state is written back in cycle 12 of its event, and it is a
candidate again for the pop of the seventh slot after its own.

The return delay does not depend on the data. The reference model is
therefore a slot-accurate priority queue with the pop gate and this delay, and
it needs no knowledge of the heap.

2.2 Next event
--------------

Each pop draws one 32-bit uniform from each of the three generators (gap or
off duration, length and burst count), always all three and in pop order.
Every generator is a 32-bit combined Tausworthe generator with three
components (96 state bits).

A uniform becomes a table address through its leading-zero count, capped at
7, and the two bits after the leading one (or after the seventh zero). These
five bits select one of 32 segments, and the next 16 bits are the
interpolation fraction. The entry of the
stream's profile and that segment holds a 32-bit base, a 24-bit slope and a
5-bit shift. The slope times the fraction is a 40-bit product, which is
shifted right by 0 to 31 bits and added to the base with one carry bit ahead
of the saturation to 32 bits.

The length value is saturated to 14 bits and sent in the descriptor with the
stream's time and sequence number.

The burst count includes the packet being popped, so a count of 0 or 1 marks
the last packet of a burst. On the last packet the burst table gives the new
count, saturated to the range 1 to 65,535, and the off profile gives the
duration. On any other packet the count is decremented and the gap profile
gives the duration.

The duration is in 1/256 ticks. It is multiplied by the stream's 16-bit rate
factor and rounded to the nearest tick with ties up. The 48-bit product
cannot overflow when the rounding constant is added, because
(2^32 - 1)(2^16 - 1) + 2^15 < 2^48. The gap is saturated at 2^30 ticks,
raised to at least 15 ticks and added to the 48-bit time. The sequence number
is incremented, and the state word is written back.

The exact decode, formulas and saturation points are given in the Wicker-TGE
Interface Specification, section 6, and the table entry and state word in
sections 5.4 and 5.5.

3. Units
========

The top level ``wicker_tge`` contains the units listed below.

.. table:: Units

   ============================  ================================================  ==========================================
   Unit                          Function                                          Storage
   ============================  ================================================  ==========================================
   ``tge_heap``                  Pipelined heap, replace and insert operations,    Levels 0 to 4 in flops (31 nodes),
                                 pop gate, parking buffer                          levels 5 to 7 in three register files
   ``tge_event``                 Next-event pipeline, interpolators, multipliers,  State in one 256x128 SRAM, tables in
                                 write-back                                        three 256x64 SRAMs
   ``tge_taus`` (x3)             Combined Tausworthe generator                     96 flops each
   ``tge_output``                Output register, descriptor FIFO, advance         8 x 104 flops and the output register
   ``tge_control``               Run and stop, heap clear, range pass, start load  Flops
   ``tge_ring``                  Ring hops, framing, held word (``ring_clk``)      Flops
   ``tge_ring_crossing``         Word crossing, command assembly and decode,       Flops
                                 read-back register (``clk``)
   ``tge_pbus``                  Two flop stages of the through bus                1,088 flops, no reset, no enable
   ``tge_sram``                  Wrapper of the state and table macros             ``fakeram_256x128``, ``fakeram_256x64``
   ``tge_regfile``               Wrapper of heap levels 5 to 7                     ``fakeregfile_32x46``, ``_64x64``,
                                                                                   ``_128x64``
   ``tge_clock_gate``            Clock gate with test enable                       ``ICGx2_ASAP7_75t_L``
   ``tge_synchronizer``          Two-flop synchronizer                             Two flops per bit
   ``tge_reset_synchronizer``    Asynchronous assertion, synchronous release       Two flops with asynchronous reset
   ============================  ================================================  ==========================================

4. Heap and pop gate
====================

4.1 Node word
-------------

The heap is a binary heap of 255 nodes in eight levels. A node word holds a
valid bit, the 8-bit stream index, the 36-bit key and, above level 7, a
min-child bit that tells which child holds the smaller key. The word is 46
bits wide (45 at level 7). Levels 0 to 4 (31 nodes) are flops, and levels 5,
6 and 7 each use one two-port register file (section 6). The heap and the
parking buffer together hold the 256 streams.

4.2 Operations
--------------

A replace operation pops the root and carries an element ``x`` down the
min-child path. ``x`` is the oldest parked entry, or an empty element that
sorts after every key. An insert operation carries the larger key down the
path to the next free node in level order. It is used only by the start load.
At most one operation starts in each slot.

An operation is at level ``l`` in cycle ``t0 + l``, so consecutive operations
are two levels apart. At level ``l`` it reads the min child of its node and
compares it with ``x``. The smaller key is written to the node and the larger
one goes on down. At level ``l + 1`` it also reads the sibling of that child,
so that the parent's min-child bit can be rewritten. Each register-file read
port is therefore busy in two consecutive cycles of every operation, and each
write port in one.

The write of a node lands one cycle after its decision, and the next
operation reads the same node in that cycle or on the edge that takes the
write. Each register file therefore keeps its pending write and its last
write for one more cycle, and both bypass every read to the same address.

No compare stands between a register-file output and the next read address.
A read always takes the child that the stored min-child bit names. When the
operation ahead rewrites that bit in the same cycle, the level takes instead
the sibling word that it read one cycle earlier (the flip). The min-child bit
to be written is selected from three compares made in parallel (``x``
against the grandchild, the grandchild against the sibling, ``x`` against the
sibling) and is stored one cycle late. Each register file therefore holds a
written word for one more cycle, and both the held write and the last write
bypass every read to the same address. Steps pass the raw child word and its
compare result, and the next step forms the minimum and the maximum.

The longest heap paths are then a register-file read (218 ps in the
typical-only view, derated by 10%), one 36-bit serial-number compare with the
stream tie-break and a mux into a flop. A read, two compares in series and the
address setup would need about 983 ps before derate, which is why the flip
replaces the compare on the address path. The placed slack of these paths is
recorded in the run records.

4.3 Parking buffer and pop gate
-------------------------------

Returning streams enter a parking buffer of eight entries in front of the
heap. Each slot the gate considers the earlier of the root and the earliest
parked entry. A popped root is replaced by the oldest parked entry, or by the
empty element when the buffer is empty. A popped parked entry leaves the heap
untouched.

The gate follows the Wicker-TGE Interface Specification, section 7.1. It is
closed only when the earliest key lies 2^33 ticks or more past the popped
time of a stream in flight. When the gate decides, the streams in flight are
those popped in the six previous slots, so the earliest key is compared with
at most six popped times.

Every key that the queue or the gate compares stays within 2^34 of every
other, half the 2^35 at which serial-number comparison fails. Take as the
floor the earliest of the queued keys and the popped times in flight. The
floor never falls, because a pop moves a key into flight unchanged and a
return replaces a popped time by a key at least 15 ticks later. At start,
every time lies within 2^34 of the earliest (Wicker-TGE Interface
Specification, section 7.2). Afterwards a pop is allowed only when the
earliest key is less than 2^33 past every popped time in flight, and hence
less than 2^33 past the floor, and the stream returns at most 2^30 later.
Every key therefore lies less than max(2^34, 2^33 + 2^30) = 2^34 past the
floor. The gate is needed. Without it, a saturated stream alone in the queue
beside a fast stream in flight would gain 2^30 ticks every seven slots and
pass the 2^35 limit after 32 rounds.

The parking buffer never holds more than seven entries. Count the parked
entries together with the streams in flight. A return moves a stream from
flight into the buffer. A pop that finds the buffer occupied takes one entry
out of it, the popped entry or the root's replacement, and puts one stream
into flight. Neither changes the count. Only a pop that finds the buffer
empty raises it, and just after such a pop the count equals the streams in
flight, at most seven (this pop and the six before it). The start load
leaves at most one stream parked (256 streams in 255 nodes), and a stop
changes nothing.

4.4 Clear
---------

After ``rst_n`` the valid bits of the register files are cleared at one
address per cycle. Level 7 takes 128 cycles and levels 5 and 6 finish within
them. The flop levels are cleared by the reset itself.

5. Event pipeline
=================

The table below gives the work of each cycle of one event, from the pop in
cycle 0.

.. table:: Event pipeline

   =======  ===================================================================
   Cycle    Work
   =======  ===================================================================
   0        Pop the root, register stream and key
   1 to 2   State read (odd cycle), registered, generator step
   3        Segment decode, gap or off select, table addresses
   4        Table reads, registered
   5        Three 24 x 16 slope multiplies, into the last compressor level
   6        Last compressor level finished, shift, base added in carry-save form
   7        Final add and saturation, length, time and sequence to the FIFO
   8        32 x 16 duration times rate factor, into the last compressor level
   9        Last compressor level finished, round, limit tests
   10       Saturate at 2^30, raise to 15 ticks, low 20 bits of the time add
   11       High 28 bits of the time add, sequence and count update
   12       State write (even cycle), return to the parking buffer
   =======  ===================================================================

The generators step at the end of cycle 2, one cycle ahead of the draw, so
the uniform of cycle 3 is the XOR of the three stepped components and only
one XOR level lies ahead of the segment decode. The draws and their order are
those of a step in cycle 3.

The stream and key that return to the heap are held twice at the end of
cycle 11: in the state word for the write, and in a copy on a clock gate of
its own (``reinsert_key_s12``, ``reinsert_stream_s12``) that is placed beside
the parking buffer, whose order compares take the key in cycle 12.

Pops happen only in the first cycle of a slot, so consecutive events are two
cycles apart. Every event reads the single-port state macro in an odd cycle
and writes it in an even cycle, and the macro serves one read and one write
in each slot without conflict. The state macro has no write mask, so the
state word is carried from cycle 2 to cycle 12 and written back whole.

The returned stream is a candidate for the pop in cycle 14, the first cycle
of the seventh slot after its own. Pop to reinsertion is 12 cycles and pop to
the next possible pop is 14 cycles, both within the 15-cycle bound of the
Wicker-TGE statement of work, Physical requirements. The 15-tick minimum gap
ensures that the stream's next departure lies beyond the 14 cycles that it
spends in flight.

Every register of the pipeline ends in ``_sN``, where ``N`` is one more than
the cycle of the table whose logic it captures (for example
``low_time_s11``, the low half of the time add of cycle 10). Stage ``sN`` of
the per-stage slack table is made from these names in the timing reports,
together with the macro inputs captured at the same edge, and stage s13 is
the reinsertion, every path that starts at an ``_s12`` register. The stage
boundaries are moved at the trial placement until the worst setup slacks of
the logic stages, macro reads aside, lie within 95 ps of each other.

A start event uses the same pipeline. It reads the state word, draws no
uniforms, sends no descriptor, writes no state and enters the stream into the
heap with an insert operation.

6. Memories
===========

The seven macros are listed below. Sizes are those of the platform's LEF
views, and every macro has its signal pins on its west edge on M4.

.. table:: Macros

   =================  ======================  ============  ================  =============================================
   Role               Macro                   Size (um)     Ports             Access
   =================  ======================  ============  ================  =============================================
   State (STATE)      ``fakeram_256x128``     16.72 x 84.0  One read/write    Read in odd cycles, write in even cycles
   Gap and off table  ``fakeram_256x64``      16.72 x 42.0  One read/write    One read per slot in cycle 4
   (TBL_GAP)
   Length table       ``fakeram_256x64``      16.72 x 42.0  One read/write    One read per slot in cycle 4
   (TBL_LEN)
   Burst table        ``fakeram_256x64``      16.72 x 42.0  One read/write    One read per slot in cycle 4
   (TBL_BURST)
   Heap level 5       ``fakeregfile_32x46``   6.08 x 16.8   One read, one     Two reads and one write per operation
   (RF5)                                                    write
   Heap level 6       ``fakeregfile_64x64``   8.36 x 28.0   One read, one     Two reads and one write per operation
   (RF6)                                                    write
   Heap level 7       ``fakeregfile_128x64``  8.36 x 33.6   One read, one     Two reads and one write per operation
   (RF7)                                                    write
   =================  ======================  ============  ================  =============================================

The macros cover 4,128 um2 (1,404 for the state, 2,107 for the tables and 617
for the register files). Ring accesses to the state and the tables are made
only while the engine is stopped. The register-file wrappers tie the write
mask high and drive both clock pins from the level's gated clock.

Every macro is simulated with the project's own model behind its wrapper. The
platform's Verilog views OR the write data into the old word (2 written over
1 reads back 3). The views of ``fakeregfile_64x64`` and
``fakeregfile_128x64`` are single-port, while their LEF and Liberty views
have separate read and write ports with a write mask. The project's models
store the written word as given and follow the LEF pin list.

The macro Liberty views are typical-only, with one 218 ps clock-to-output
delay and one 50 ps setup. Every macro timing figure in this document and in
the run records is therefore an estimate.

7. Clocking
===========

7.1 Clocks
----------

The two clocks are asynchronous to each other. Their constraints are listed
below, and hold is checked at the FF corner as well as at SS. Every port is
constrained with a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load.

.. table:: Clocks

   ============  =======  ========  ======================  =====================
   Clock         Mode     Period    Setup uncertainty (ps)  Hold uncertainty (ps)
   ============  =======  ========  ======================  =====================
   ``clk``       func     943 ps    28                      8
   ``clk``       shift    10 ns     28                      8
   ``ring_clk``  both     10 ns     300                     300
   ============  =======  ========  ======================  =====================

7.2 Trees and clock gates
-------------------------

``clk`` enters at the south edge and has its own tree with one clock gate per
pipeline group. The gates are enabled by the registered and replicated advance
signal of section 8.1, and a macro's gate is enabled by a ring access as well.
The through bus, the output register and the FIFO are not gated. The SRAM and
register-file clock pins join the register tree after it is built, so the
tree is balanced on the registers alone.

The tree builder clusters the sinks only of nets with many registers, and
left most gated groups on long branch wires. After it has run, every
register therefore gets a leaf buffer (``BUFx4``, at most 12 registers
within 14 um), each macro clock pin gets a ``BUFx8`` of its own on the
nearest net that feeds leaf buffers, and the leaf groups under each tree net
are delayed in whole buffers until they arrive with the latest quarter of
the registers at SS. Gated and free groups, and the port registers of every
edge, are balanced in this one step. The clock-pin slew limit is 60 ps.

``ring_clk`` has a small tree at the south edge for about 110 flops. Its
300 ps hold uncertainty makes hold repair expensive, so ring-domain hold
repair may use the HB delay cells, and its cell count is reported in the run
records.

7.3 Word crossing
-----------------

Only the ring hops and one held word are clocked by ``ring_clk``. A word for
this engine is held for one ``ring_clk`` cycle together with a toggle that
changes with every word. The toggle enters ``clk`` through a two-flop
synchronizer, and the held word is captured when the synchronized toggle
changes. Commands are assembled, performed and answered in ``clk``. The
read-back register changes only when a read loads it, and no READBACK passes
then, because headers to one engine are at least 8 ``ring_clk`` cycles apart
and a command completes before the next header. The ring side substitutes
the register's words only while its valid bit, passed through a two-flop
synchronizer into ``ring_clk``, is set.

Every path between the two domains is bounded with ``set_max_delay
-ignore_clock_latency`` at one ``clk`` period (943 ps) and has no hold check.
The held word is captured only after its toggle has passed a synchronizer,
which takes at least one further clock edge, and the read-back words are
taken only while no read loads them, so a bounded word has settled when it
is captured. The held word stays stable for 10 ns, longer than the bound and
the three ``clk`` cycles of the synchronizer and the capture.

8. Stall, control and reset
===========================

8.1 Advance
-----------

``desc_valid`` and ``desc_data`` leave from the output register, which loads
when ``desc_valid`` is low or the live ``desc_ready`` is high. The live ready
drives only that load enable and the FIFO read, which keeps the port path
short within the 473 ps that the 470 ps budget leaves.

Advance is registered and replicated so that no register drives more than 24
loads, and it enables the clock gate of each pipeline group (heap, event
pipeline with the generators and macros, control). When it is low, the whole
engine holds, the heap, the generators, the register files and the SRAMs
included. The through bus and the ring never stall.

The FIFO has eight entries behind the output register. Because a low
advance holds the whole pipeline, the descriptors in flight wait in their
stages and need no room in the FIFO. Advance for the next cycle is computed
from the FIFO count of the present cycle, which does not yet include a push
made in that cycle. Pushes come at most once per slot, never in two
consecutive advancing cycles, so a count of seven or less always leaves room,
and advance falls only while all eight entries are full. With ``desc_ready``
held high the FIFO drains one entry per cycle and fills one per slot, so the
engine never holds.

8.2 Start and stop
------------------

A start from a stale queue is sequenced by ``tge_control`` in four steps:

1. After ``rst_n``, the heap clear of section 4.4.
2. A range pass reads every state word, one per slot, and refuses the start
   if the active times, taken relative to the first active stream, span 2^34
   ticks or more (Wicker-TGE Interface Specification, section 7.2).
3. A load pass sends every active stream through the event pipeline as a start
   event. A stream that finds the heap full parks.
4. The first pop waits until the last start event has reached the queue.

At 256 streams the two passes take 512 slots, so a start after reset takes
about 1,170 cycles (1.1 us). A start from a queue that is not stale resumes
at once.

A stop ends pops. Every event in flight completes its descriptor, its state
write and its return, and the engine then reports stopped, about 14 cycles
later when the port does not stall.

A ring access to a table, a state word or a seed is dropped with
``access_dropped`` when the engine is not stopped in the access's execute
cycle, so the crossing never waits for a macro. Otherwise it is performed,
and ``access_open`` from ``tge_ring_crossing`` is high in its start cycle,
in the three cycles in which it is open and, after a STATE_WRITE, in the
cycle of ``state_written``. ``tge_control`` leaves STOPPED (to resume, to
clear or to the range pass) only while ``access_open`` is low. The engine is
therefore held stopped until the access has completed, every pop reads its
own state word, and a STATE_WRITE has marked the queue stale before a start
continues, so the start reloads the queue. A start that is already pending
is delayed by up to four cycles, or five after a STATE_WRITE.

8.3 Reset
---------

Each reset has a reset synchronizer in each clock domain, four in all. A
synchronizer output asserts asynchronously and releases on the second clock
edge after the reset rises, and the registers behind it have synchronous
resets. ``desc_valid`` is forced low while ``rst_n`` is low, and
``ring_out_valid`` while ``ring_rst_n`` is low. The effect of each reset alone
is given in the Wicker-TGE Interface Specification, section 8.

The minimum lengths given there follow from the synchronizers. Each domain
sees the other side of the crossing only through a two-flop synchronizer.
Because the reset is asynchronous to ``ring_clk``, up to one ``ring_clk``
period can pass before the first edge. Two more edges flush the crossing's
synchronizers with the values that the reset has forced, and a fourth lets
the synchronous-reset registers behind them take those values while the reset
is still asserted. Four ``ring_clk`` cycles (40 ns at 100 MHz) cover these
steps.

In ``clk`` the reset must open the clock gates (one cycle for the enable
latch), clear the registers (one cycle), and let the crossing take the
synchronized toggle as its reference after the two synchronizer stages. With
one cycle for the asynchronous alignment that is five cycles, and the 16
``clk`` cycles of the minimum cover a reset tree that gains register stages
after placement. Because ``ring_clk`` runs at most at a quarter of ``clk``
(Wicker-TGE Interface Specification, section 4.2), four ``ring_clk`` cycles
are never shorter than 16 ``clk`` cycles.

The assertion of ``ring_rst_n`` needs a bound of its own. The output of
``u_ring_reset`` (``ring_clk``) gates the enables of ``word_held`` and
``word_toggle`` in ``tge_ring``, which have no reset, so an assertion that
meets the ring edge that loads a word can leave the held word torn and still
flip the toggle. The output of ``u_ring_reset_in_core`` (``clk``) is
registered into ``ring_active`` in ``tge_ring_crossing``, which gates the
word strobe. Because the toggle passes two synchronizer flops, the strobe can
take the word only after the second ``clk`` edge that follows the ring edge,
more than one ``clk`` period later, and ``ring_active`` is loaded at that
edge. The assertion must therefore reach ``u_ring_reset_in_core`` within one
``clk`` period (943 ps) of reaching ``u_ring_reset``. The constraints bound
``ring_rst_n`` at 943 ps from the port to every ``clk`` endpoint in both
modes, which meets this whatever the ring side's delay. The ``ring_clk``
endpoints and ``ring_out_valid``, which the reset clears at once and which
has the ring port's 4 ns output delay, keep one ``ring_clk`` period (10 ns).
``rst_n`` is bounded at 943 ps to every endpoint in the func mode and is held
high in the shift mode.

9. Scan and test
================

Full scan uses SDFH flops in 16 chains, which are stitched by placement in
the layout flow after detailed placement. The ``clk`` flops are cut into 15
wedges of equal count around the centre of the scan ports on the south edge,
from west to east. Each chain runs out along one half of its wedge and back
along the other, so that its head and tail lie near its ports. The
``ring_clk`` flops make the wedge of chain 15. After the clock tree is built,
each chain is regrouped by the tree net above its leaf buffers. A chain
whose last flop would be a synchronizer's first stage has its last two flops
swapped.

The release has 9,943 scan flops. The 112 ``ring_clk`` flops make chain 15,
and the other 9,831 split into 655 or 656 on each ``clk`` chain. The table
below gives the chains as built, from the stitching stage's chain report
(``build/stitch/chains.rpt``). The regrouping keeps the flops of every chain,
so the tree stage's report (``build/cts/chains.rpt``), which gives the final
order, has the same lengths.

.. table:: Scan chains

   ==========  ============  ==================
   Chains      Clock         Flops per chain
   ==========  ============  ==================
   0 to 14     ``clk``       655 or 656
   15          ``ring_clk``  112
   ==========  ============  ==================

Each scan port has a buffer at its pin. The scan-input ties that held the
inputs low until stitching are removed with it.

The SDFH cells have only an inverted output (QN), and each scan input is
driven from the previous QN. A chain therefore inverts its data at every
flop, and the shift simulation expects that. The stages of the four reset
synchronizers are the only flops left off the chains, because ASAP7 scan
flops have no asynchronous reset. Clock gates take ``scan_en`` on their test
enable, so every gated register shifts.

In the shift mode both clocks run at 100 MHz and every port has a 4 ns input
and output budget. The longest chain, 656 flops, loads in 6.56 us.

10. Floorplan and power
=======================

10.1 Outline
------------

The core is a 3:2 rectangle, long side east-west, sized at 54% starting
utilization and fixed at the RTL freeze. The trial netlist held 8,137 um2 of
standard cells with scan flops, tie cells aside, and 4,128 um2 of macros, so
the core needs (8,137 + 4,128) / 0.54 = 22,713 um2. On whole rows in groups
of eight, where rows and M4 tracks meet, this gives 456 rows and a core of
184.68 x 123.12 um (22,738 um2). The die is 191.16 x 127.44 um
(24,361 um2), also 3:2, with margins of 3.24 um east and west and 2.16 um
north and south. The north and south margins are one group of eight rows,
so the rows and M4 tracks still meet at the core edges.

10.2 Arrangement
----------------

The first arrangement follows the data flow as sketched below.

::

                        north: desc_* (centre)
   +---+-----------+------------------+-----------+---------------+---+
   |   | TBL_BURST | generators       | TBL_LEN   | output FIFO   |   |
   |   | (MY)      | interpolators    | (MY)      | output reg    |   |
   | S |-----------+ multipliers      +-----------+---------------+ S |
   | t |           | time adder       |           |               | t |
   | a |   free    |                  |           | STATE         | a |
   | g |           |                  |           | (R0)          | g |
   | e +-----------+------------------+           |               | e |
   |   | TBL_GAP   | heap flops 0 to 4  RF5 RF6   |               |   |
   | 1 | (MY)      | parking buffer     RF7       |               | 2 |
   |   |           | pop gate, control            |               |   |
   +---+-----------+---- ring, crossing, reset synchronizers -----+---+
         south: ring_*, scan_*, clk, ring_clk, rst_n, ring_rst_n

Through-bus stage 1 sits in a band along the west edge and stage 2 in a band
along the east edge. Each port path is then short, and the path from stage 1
to stage 2 crosses the core in one cycle.

10.3 Macros
-----------

Macros stand flush with a core edge where they can and keep 5 um halos,
which leave room for about five hold buffers at each input. The tables are
mirrored (MY) so that their pins face east into the logic, and the state
macro stands in R0 at the east edge with its pins facing west. Two 42 um
tables with their halos take 2 x 42 + 2 x 5 = 94 um of the 115 um height,
while the 84 um state macro and one table would need 136 um. The gap and
burst tables therefore share the west column, and the length table and the
state macro stand alone. The register files stand as islands beside the heap
flops.

10.4 Pins
---------

Pins are placed by edge as listed below.

.. table:: Pin placement

   ======  =============================================================  =====================
   Edge    Ports                                                          Layers
   ======  =============================================================  =====================
   North   ``desc_valid``, ``desc_data``, ``desc_ready`` (centre)         M5, M7
   West    ``pbus_in``                                                    M4 and M6 alternating
   East    ``pbus_out``                                                   M4 and M6 alternating
   South   ``ring_*``, ``scan_*``, ``clk``, ``ring_clk``, ``rst_n``,      M5, M7
           ``ring_rst_n``
   ======  =============================================================  =====================

The 544 bus pins of the west or east edge share its height less 20 um, which
gives 107.44 / 544 = 0.1975 um. This is rounded down to a multiple of
0.192 um, where the M4 (0.048 um) and M6 (0.064 um) tracks meet, so the pins
are 0.192 um apart. They alternate between the layers, so each edge carries
272 pins per layer at 0.384 um (eight M4 or six M6 tracks).

10.5 Routing
------------

Signals route on M1 to M7, and M8 and M9 carry power only. The bus crosses on
M4 and M6, and on M6 alone over the macros, whose obstructions end at M4. The
core height gives 115.1 / 0.064 = 1,798 M6 tracks. The M6 straps take about
12 of the 84 tracks in each 5.4 um pitch, which leaves about 1,540. The 272
bus bits routed on M6 use 18% of them, and all 544 bits over a macro would
use 35%. The M7 straps of section 10.6 take about 15% of the M7 capacity,
which carries under 2% of the routing.

10.6 Power grid
---------------

The grid is given in the table below. The M8 and M9 mesh has nine straps of
each rail in every 50 um bump pitch, aligned on the bump column and row
nearest the core's centre, so that a strap of the right rail runs within
10 nm of every bump column and row (50/9 um is rounded to the nanometre).
Every register file has at least one M7 and one M8 strap of each rail across
it, and the grid stage stops if one has not. The macro grids reach the
macros' M4 supply pins.

.. table:: Power grid

   ===========  ==========  ====================  ==========================================
   Layer        Width (um)  Pitch per rail (um)   Where
   ===========  ==========  ====================  ==========================================
   M1, M2       0.018       0.54                  Rails on every row
   M5           0.12        5.4                   Core
   M5           0.12        2.7                   SRAMs, 2 um halo
   M5           0.12        1.08                  Register files, 2 um halo
   M6           0.288       5.4                   Core, over the macros too
   M7           0.544       5.4                   Core, rails interleaved
   M8, M9       1.6         5.556                 Core, nine a bump pitch
   ===========  ==========  ====================  ==========================================

The drop found on the first full pass came mostly from sparse M7 straps (one
a rail every 21.6 um) and from two VDD M8 rows, so those layers carry the
density. The M6/M7 vias use a cut pitch of 0.078 um and the M8/M9 vias
0.114 um, since the default arrays break the deck's cut spacing.

For the IR-drop analysis each rail is fed at bump sites 50 um apart, the
sites of one rail offset from the other's by 25 um in both directions. The
M9 straps of each rail run under its bump columns and the M8 straps along
its bump rows, so a bump site is a crossing of one rail's M8 and M9 straps.
In the 184.7 x 123.1 um core this gives six VDD sites and up to twelve VSS
sites, the last VSS row cut by the die edge. Each bump is modelled as source
points every 2 um along the M9 strap under its 16 um pad. The sources are
generated from the grid by the flow (flow/bumps.tcl) into the sign-off
configuration. The static drop must stay within 3% per rail, with 2 mW for
each 256x64 or two-port macro, 3 mW for the 256x128 (15 mW in all) and the
logic power of the sustained workload run.

11. Budgets
===========

Every figure in this section is an estimate made before synthesis. Figures
from the trial synthesis are recorded in the run records.

The table below gives the flop estimate by unit.

.. table:: Flops by unit

   ===================================================  ======
   Unit and part                                        Flops
   ===================================================  ======
   ``tge_heap`` node levels 0 to 4 (31 x 46)            1,426
   ``tge_heap`` operation registers                     750
   ``tge_heap`` parking buffer (8 x 45)                 360
   ``tge_event`` with the carried state word            2,350
   ``tge_taus`` (3 x 96)                                288
   ``tge_output`` FIFO and output register              937
   ``tge_pbus``                                         1,088
   ``tge_ring`` (``ring_clk``)                          110
   ``tge_ring_crossing`` read-back and command words    330
   ``tge_control``                                      60
   Reset synchronizers                                  8
   Total                                                7,707
   ===================================================  ======

The remaining budgets are listed below.

.. table:: Budgets

   ===================  =====================================================================
   Item                 Estimate
   ===================  =====================================================================
   Placed cells         About 50,000 with scan, trees, hold and repair buffers, of which
                        ring hold repair about 1,000
   Standard-cell area   About 6,600 um2
   Longest heap path    723 ps of 943 ps in LVT (section 4.2)
   Threshold voltages   LVT throughout, SLVT only on paths that miss timing in LVT
   Power                Macros 15 mW, logic 25 to 40 mW, 2.0 to 2.8 W/mm2
   Latencies            Through bus exactly 2 cycles, pop to reinsertion 12 cycles, pop to
                        next possible pop 14 cycles
   ===================  =====================================================================

The trial synthesis sets ``STREAMS`` to 128, 256 or 512, whichever comes
nearest 50,000 placed cells.

12. Targets
===========

The targets of the Wicker-TGE statement of work, Targets and Physical
requirements, are listed below with the section that meets each.

.. table:: Targets

   ==========================  ===========================================================  =======
   Target                      Value                                                        Section
   ==========================  ===========================================================  =======
   Core clock                  943 ps (1.06 GHz) at SS, 0.63 V, 100 C, hold also at FF      7.1
   Ring clock                  100 MHz, asynchronous to the core                            7.1
   Through bus input delay     380 ps at the west edge                                      10.2
   Through bus output delay    420 ps at the east edge                                      10.2
   Descriptor port delays      470 ps in and out at the north edge                          8.1
   Ring port delays            4 ns in and out at the south edge                            7.3
   Modes                       Functional, and scan shift at 100 MHz                        9
   Scan                        Full scan in 16 chains, with clock gating                    9
   Outline                     3:2, long side east-west, 54% starting utilization           10.1
   Routing layers              Signals on M1 to M7, M8 and M9 for power only                10.5
   Static IR drop              Within 3% per rail                                           10.6
   Threshold voltage mix       SLVT at most 32% of cells, LVT unrestricted                  11
   Fanout                      No register drives more than 24 loads                        8.1
   Stage slack spread          Logic stages within 95 ps of each other                      5
   Throughput                  530 million descriptors per second, sustained                1
   Through bus latency         Exactly 2 cycles                                             10.2
   Pop to reinsertion          At most 15 cycles, registered SRAM reads included            5
   ==========================  ===========================================================  =======

13. RTL freeze
==============

The RTL is frozen as of the sources last changed in commit 19ed1fe (the
single macro wrappers and the rebalanced event pipeline). The outline of
section 10.1 is fixed with it. A later change to the RTL needs a reason from
a report, a review finding or a failing test, and names it in its commit.
The event-pipeline stage balance is the one open target that such a change
may address, since only the placement of the stage boundaries can move it.

The changes after the freeze are listed below with the report that called for
each.

.. table:: Changes after the RTL freeze

   =============================================  ==========================================================
   Change                                         Reason
   =============================================  ==========================================================
   Generators step in cycle 2, draw is the XOR    The table-address path of cycle 3 had 19 ps of setup slack
   of the stepped state                           against 288 ps in cycle 1, run R7
   Copy of the reinsertion stream and key on a    Setup -68.2 ps from the write-back word into the parking
   clock gate of its own                          buffer's order matrix, run R7
   =============================================  ==========================================================
