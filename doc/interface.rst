.. ===========================================================================
.. interface.rst : ports, descriptor, ring packets and registers
.. ===========================================================================

=====================================
Wicker-TGE Interface Specification
=====================================

1. Overview
===========

``wicker_tge`` is one flat hard macro with two clocks. ``clk`` runs the engine,
the descriptor port and the through bus. ``ring_clk`` runs the configuration
ring. The two clocks are asynchronous. This document defines what is seen at
every port, the ring packets and every register, fully enough to verify the
block from its ports. Timing budgets and the floorplan are in the
specification.

Units used below: one *tick* is one ``clk`` period. A *slot* is two consecutive
``clk`` cycles in which the engine advances. Bit 0 is the least significant
bit.

2. Ports
========

The port list is complete. The ``scan_`` ports are used only in the ``shift``
mode and are held low (``scan_en``) or ignored (``scan_in``) in the ``func``
mode.

.. table:: Ports

   ==================  ====  =====  ==========  =====  ===========================================
   Port                Dir   Width  Clock       Edge   Function
   ==================  ====  =====  ==========  =====  ===========================================
   ``clk``             in    1                  south  Core clock, 1.06 GHz
   ``rst_n``           in    1      async       south  Core reset, active low
   ``desc_valid``      out   1      clk         north  Descriptor valid
   ``desc_data``       out   104    clk         north  Descriptor, section 3
   ``desc_ready``      in    1      clk         north  Descriptor ready
   ``pbus_in``         in    544    clk         west   Through bus in
   ``pbus_out``        out   544    clk         east   Through bus out, two cycles later
   ``ring_clk``        in    1                  south  Ring clock, 100 MHz
   ``ring_rst_n``      in    1      async       south  Ring reset, active low
   ``ring_in_valid``   in    1      ring_clk    south  Ring word valid, from the previous hop
   ``ring_in_data``    in    32     ring_clk    south  Ring word
   ``ring_out_valid``  out   1      ring_clk    south  Ring word valid, to the next hop
   ``ring_out_data``   out   32     ring_clk    south  Ring word
   ``scan_en``         in    1      clk         south  Scan shift enable, also the clock gates' test enable
   ``scan_in``         in    16     clk         south  Scan chain inputs (chain 15 on ring_clk)
   ``scan_out``        out   16     clk         south  Scan chain outputs (chain 15 on ring_clk)
   ==================  ====  =====  ==========  =====  ===========================================

2.1 Through bus
---------------

``pbus_out`` equals ``pbus_in`` delayed by exactly two ``clk`` cycles. The bus
has no reset and no enable, and it never stalls. Its contents are undefined
for the first two cycles after power-up. Neither reset affects it.

2.2 Descriptor port
-------------------

The port follows the usual valid/ready rules. A transfer takes place on every
rising edge of ``clk`` at which ``desc_valid`` and ``desc_ready`` are both
high.

* ``desc_valid`` and ``desc_data`` are driven from an output register.
  ``desc_data`` is stable while ``desc_valid`` is high and ``desc_ready`` is
  low, and ``desc_valid`` never falls without a transfer.
* ``desc_ready`` may change in any cycle, including single-cycle pulses. No
  descriptor is lost or sent twice for any pattern of ``desc_ready``.
* ``desc_valid`` is low while ``rst_n`` is low, asynchronously, and stays low
  until a descriptor is produced after a start.
* With ``desc_ready`` held high, a running engine that is backlogged delivers
  one descriptor every slot (530.2 million per second at 943 ps).
* With ``desc_ready`` low, the engine stops advancing before its descriptor
  FIFO (eight entries behind the output register) would overflow. The heap,
  the generators and the event pipeline then hold with every descriptor in
  flight frozen in its stage. The through bus and the ring do not stall.

3. Descriptor format
====================

Each descriptor describes one packet of one stream.

.. table:: Descriptor fields

   ========  =====  ========================================================
   Bits      Width  Field
   ========  =====  ========================================================
   103:94    10     Stream index, zero-extended from 8 bits
   93:62     32     Sequence number of the packet in its stream
   61:14     48     Departure time in ticks
   13:0      14     Packet length
   ========  =====  ========================================================

The sequence number and the departure time are the stream's state fields as
read when the stream is popped. The length is drawn for this packet
(section 6).

4. Ring
=======

4.1 Hops and packets
--------------------

The ring is a daisy chain of engines. Each engine registers ``ring_in_valid``
and ``ring_in_data`` and forwards words on ``ring_out_valid`` and
``ring_out_data`` with a latency of two ``ring_clk`` cycles. The ring never
stalls.

A packet is a run of valid words in consecutive ``ring_clk`` cycles. Packets
are separated by at least one idle cycle (``ring_in_valid`` low). The first
valid word after an idle cycle is the header. The words that follow are the
data words.

.. table:: Header word

   ======  =====  ==============================================================
   Bits    Width  Field
   ======  =====  ==============================================================
   31:28   4      Hop count
   27:24   4      Command, section 4.3
   23:16   8      Reserved, forwarded, ignored
   15:0    16     Address, by command
   ======  =====  ==============================================================

Every engine forwards the header with the hop count decremented by one,
modulo 16 (0 becomes 15). An engine takes a packet when the hop count that it
receives is zero. The host therefore addresses the engine ``k`` hops
downstream with a hop count of ``k``, and a chain of up to 16 engines can be
addressed. Data words are forwarded unchanged, except for the payload of a
read-back packet in the engine that takes it (section 4.4).

4.2 Framing rules
-----------------

* After ``ring_rst_n`` is released, an engine drops every valid input word
  (it forwards an idle cycle in its place) until it has seen one idle input
  cycle. A packet that was cut by the reset is therefore never forwarded in
  part, and the first packet after the reset is taken only if an idle cycle
  precedes it. A valid word at the first rising edge of ``ring_clk`` after
  ``ring_rst_n`` rises is always dropped, and one at the second may be. From
  the third edge on, a packet that follows an idle cycle is taken.
* A packet that has fewer words than its command needs is discarded without
  setting a flag. No command is ever performed in part.
* Words beyond the length of the command are forwarded and otherwise ignored.
* An engine takes a packet only if ``rst_n`` has been seen released in the
  ``ring_clk`` domain when its header arrives. A header that arrives at the
  third rising edge of ``ring_clk`` after ``rst_n`` rises, or later, is taken.
  One that arrives earlier may be forwarded without being performed. A header
  that arrives while ``rst_n`` is low sets no flag. Packets addressed to this
  engine while the core is in reset are forwarded with the hop count
  decremented and are not performed.
* Headers addressed to this engine must be at least 8 ``ring_clk`` cycles
  apart. A header that arrives sooner after the previous taken header is
  forwarded with the hop count decremented and not performed, and the sticky
  overrun flag is set.
* ``ring_clk`` must be at most one quarter of the ``clk`` frequency.

4.3 Commands
------------

The table below lists the commands with the number of words that each packet
must carry, header included.

.. table:: Commands

   ====  ===============  =====  ==================================================
   Code  Name             Words  Action
   ====  ===============  =====  ==================================================
   0x0   NOP              1      None
   0x1   CONTROL_WRITE    2      Writes the control register (section 5.1)
   0x2   STATUS_READ      1      Loads the read-back register with the status word
   0x3   SEED_WRITE       4      Loads generator ``address[1:0]`` with 3 words
   0x4   SEED_READ        1      Loads the read-back register with a generator's state
   0x5   TABLE_WRITE      3      Writes entry ``address[7:0]`` of table ``address[9:8]``
   0x6   TABLE_READ       1      Loads the read-back register with a table entry
   0x7   STATE_WRITE      5      Writes the state word of stream ``address[7:0]``
   0x8   STATE_READ       1      Loads the read-back register with a state word
   0x9   READBACK         6      Returns the read-back register in words 1 to 5
   ====  ===============  =====  ==================================================

Other codes are taken as NOP. Address bits that a command does not name are
ignored, although the read-back tag returns all 16 (section 4.4). Multi-word
values are sent least significant word first. Table numbers are 0 (gap and
off durations), 1 (packet length) and 2 (burst count). Table 3 and generator 3
are taken as NOP, and they change neither the read-back register nor a flag.

A word arrives at the rising edge of ``ring_clk`` that samples it from
``ring_in_data``. Every command but NOP and READBACK is performed in ``clk``
from the ``clk`` edge that ends the ``clk`` cycle in which its packet is
complete. That edge is the fourth ``clk`` edge after the ``ring_clk`` edge
that follows the arrival of the packet's last word, so it comes one
``ring_clk`` cycle and three to four ``clk`` cycles after the last word
arrives, as the phase of ``ring_clk`` against ``clk`` gives. A READBACK is
performed in ``ring_clk`` as its words pass (section 4.4).

* SEED_WRITE, SEED_READ, TABLE_WRITE, TABLE_READ, STATE_WRITE and STATE_READ
  are accesses. An access is performed only if the engine is stopped (status
  bit ``stopped``) in the ``clk`` cycle in which its packet is complete. At
  any other time it is dropped at once and the sticky flag
  ``access_dropped`` is set.
* A performed access holds the engine stopped until the access has
  completed. A start that is already pending then, such as one written while
  a stop completes, is delayed by up to four ``clk`` cycles, or five after a
  STATE_WRITE.
* A performed STATE_WRITE marks the queue stale before the engine can leave
  ``stopped``, so the start that follows reloads the queue.
* Every read command that is taken, including one that is then dropped,
  clears the read-back valid bit before anything else. A read that is
  performed sets it again with the new contents.
* CONTROL_WRITE and STATUS_READ are performed in every state.

4.4 Read-back
-------------

The read-back register holds a tag and four data words. A READBACK packet
carries a header and five placeholder words. The engine that takes it
replaces the five words by the register's contents as they pass.

.. table:: Read-back words

   ======  =========================================================================
   Word    Contents
   ======  =========================================================================
   1       Tag: bit 31 valid, bits 27:24 command of the read, bits 15:0 its address
   2 to 5  Data words 0 to 3, least significant first, unused words zero
   ======  =========================================================================

When the valid bit is clear, words 1 to 5 are returned as zero. A READBACK of
fewer than six words has the words that pass replaced. A STATUS_READ
returns the status word in data word 0. A SEED_READ returns the three
component states in data words 0 to 2. A TABLE_READ returns the entry in data
words 0 and 1. A STATE_READ returns the state word in data words 0 to 3.

4.5 Order of requests
---------------------

* A CONTROL_WRITE that stops the engine and a STATE_WRITE may follow each
  other at the 8-cycle distance. The STATE_WRITE is performed only if the
  engine is stopped in the ``clk`` cycle in which its packet is complete
  (section 4.3), otherwise it is dropped with ``access_dropped``. The host
  must read the status until ``stopped`` is set before it accesses a table, a
  state word or a seed.
* Two commands are never in flight together. A command completes in ``clk``
  before the next header can arrive.
* A ring access and the engine never meet on a macro, because an access is
  performed only while the engine is stopped and holds it stopped until the
  access has completed.

5. Registers
============

5.1 Control register
--------------------

.. table:: Control word (CONTROL_WRITE, data word 1)

   ======  ===========  ==========================================================
   Bits    Name         Function
   ======  ===========  ==========================================================
   0       run          1 starts the engine, 0 stops it
   8       clear        1 clears the sticky flags; not stored
   ======  ===========  ==========================================================

Other bits are ignored.

Writing ``run`` = 1 while stopped starts the engine (section 7). Written while
a stop completes, ``run`` = 1 starts the engine once the stop is complete and
no access is in progress (section 4.3). Writing it while the engine is
starting or running has no further effect. Writing ``run`` = 0 stops the
engine. During a start, the ``run`` bit as it stands when the load completes
decides whether the engine runs or stops, and a start that stops makes no
pop. The ``run`` bit is cleared by the engine when a start is refused.

5.2 Status word
---------------

.. table:: Status word (STATUS_READ, data word 0)

   ======  ================  ===========================================================
   Bits    Name              Meaning
   ======  ================  ===========================================================
   0       run               The control bit
   1       running           Pops are enabled. Falls at the end of the first slot that
                             sees ``run`` = 0, so a stall delays it
   2       stopped           Not running, not starting, no event in flight
   3       stale             The next start clears and reloads the queue
   4       clearing          The heap is being cleared
   5       starting          The start sequence is in progress
   8       range_refused     Sticky: a start was refused for its time range
   9       access_dropped    Sticky: an access was dropped while not stopped
   10      overrun           Sticky: a header arrived too soon and was not performed
   ======  ================  ===========================================================

Other bits read zero. Until ``run`` = 1 is written, the clear after ``rst_n``
shows ``clearing`` and ``stopped``, and accesses are performed during it.

5.3 Generator state
-------------------

Generators 0, 1 and 2 draw the gap (or off) uniform, the length uniform and
the burst uniform. Each holds three 32-bit components ``s1``, ``s2``, ``s3``
(data words 0, 1, 2). The host must load ``s1`` >= 2, ``s2`` >= 8 and
``s3`` >= 16. After ``rst_n`` the components are 0x0000_1234, 0x0000_5678
and 0x0000_9ABC plus the generator number times 0x1111 (for generator 0:
0x1234, 0x5678, 0x9ABC).

Each draw steps all three components and returns ``s1 ^ s2 ^ s3`` of the new
state (combined Tausworthe generator, 32-bit arithmetic, ``<<`` and ``>>``
logical):

::

   s1 = ((s1 & 0xFFFFFFFE) << 12) ^ (((s1 << 13) ^ s1) >> 19)
   s2 = ((s2 & 0xFFFFFFF8) <<  4) ^ (((s2 <<  2) ^ s2) >> 25)
   s3 = ((s3 & 0xFFFFFFF0) << 17) ^ (((s3 <<  3) ^ s3) >> 11)

A SEED_READ returns the state as it stands, after the last draw.

5.4 Table entry
---------------

.. table:: Table entry (64 bits)

   ======  =====  =============================================================
   Bits    Width  Field
   ======  =====  =============================================================
   31:0    32     Base
   55:32   24     Slope
   60:56   5      Shift
   63:61   3      Unused, stored and returned
   ======  =====  =============================================================

Each table holds eight profiles of 32 segments. Entry
``{profile[2:0], segment[4:0]}`` is segment ``segment`` of profile
``profile``.

5.5 Stream state word
---------------------

.. table:: State word (128 bits)

   =======  =====  ===========================================================
   Bits     Width  Field
   =======  =====  ===========================================================
   47:0     48     Time: departure time of the next packet, in ticks
   79:48    32     Sequence number of the next packet
   95:80    16     Rate factor, unsigned Q8.8 (0x0100 is 1.0)
   98:96    3      Gap profile (table 0)
   101:99   3      Off profile (table 0)
   104:102  3      Length profile (table 1)
   107:105  3      Burst profile (table 2)
   123:108  16     Packets left in the burst, the current one included
   124      1      Active
   127:125  3      Unused, kept by the engine
   =======  =====  ===========================================================

The macro contents are not reset. The host loads every state word that it
marks active, and every table entry that an active stream's profiles can
reach, before the first start.

6. Next event
=============

For each popped stream, the engine:

1. Draws one 32-bit uniform from each generator, in stream pop order, always
   all three.
2. Decodes each uniform ``u``. ``z`` is the number of leading zeros of ``u``,
   capped at 7. If ``z`` < 7, the leading one is bit ``p`` = 31 - ``z``, the
   two segment bits are bits ``p-1`` and ``p-2``, and the fraction is bits
   ``p-3`` down to ``p-18``. If ``z`` = 7, the segment bits are bits 24 and
   23 and the fraction is bits 22 down to 7. The segment is
   ``{z[2:0], two bits}``.
3. Reads entry ``{profile, segment}`` of each table. The length uses the
   length profile. The burst uses the burst profile. The duration uses the
   off profile if this is the last packet of the burst (count 0 or 1), and
   the gap profile otherwise.
4. Interpolates each: ``value = base + ((slope * fraction) >> shift)``, with
   the sum saturated to 0xFFFF_FFFF.
5. Emits the descriptor with the length value saturated to 0x3FFF.
6. Updates the count. On the last packet the count becomes the burst value
   saturated to the range 1 to 65,535. Otherwise it is decremented.
7. Scales the duration (in 1/256 ticks) by the rate factor:
   ``gap = (duration * rate + 2^15) >> 16``, then saturates it to 2^30 and
   raises it to at least 15 ticks.
8. Writes back the time plus the gap (modulo 2^48), the sequence number plus
   one (modulo 2^32) and the new count, and returns the stream to the queue.

A stream with a gap of 15 ticks is therefore popped at most once every 15
ticks of departure time. It is never popped again before it has returned.

7. Queue, start and stop
========================

7.1 Queue order
---------------

The queue holds every active stream that is not in flight. A stream's key is
the low 36 bits of its time, compared by serial-number arithmetic (``a`` is
earlier than ``b`` when ``(a - b) mod 2^36`` is 2^35 or more), then by
stream index, lower first.

While running, each slot pops the earliest key of the queue, unless the queue
is empty or the pop gate is closed. A popped stream is in flight and returns
to the queue exactly 7 slots later, so it can be popped again in the seventh
slot after its pop at the earliest. The gate is closed in a slot when the
earliest key lies 2^33 ticks or more after the popped time of a stream in
flight (``(key - popped) mod 2^36`` in [2^33, 2^35)). This keeps every key
that the queue compares within 2^35 of every other, so the comparison is
exact. Descriptors therefore leave in earliest-first order among the queued
streams. A stream that returns with a key below a descriptor already sent is
still emitted, so departure times at the port are not monotonic (streams at
times 0 and 1000 with a 15-tick gap leave as 0, 1000, 15). Such a step back is
always less than 2^33 ticks.

7.2 Start
---------

Writing ``run`` = 1 while stopped starts the engine:

1. If the queue is stale (after ``rst_n`` and after a STATE_WRITE), the heap
   is cleared. The clear after ``rst_n`` begins by itself and takes 128
   cycles.
2. If the queue is stale, every state word is read. Each active time is taken
   as a signed 48-bit difference from the first active stream's time, and the
   start is refused when the largest difference exceeds the smallest by 2^34
   or more. On a refusal ``run`` is cleared and ``range_refused`` is set. The
   engine reports ``stopped`` once the range pass's reads have left the
   pipeline, 12 cycles later with the port ready, and shows neither
   ``starting`` nor ``stopped`` in between (status word 0x0000_0108 when no
   other flag is set).
3. If the queue is stale, every active stream is loaded in index order. Its
   time and state are not changed, no uniform is drawn and no descriptor is
   sent. The queue is then no longer stale.
4. Pops begin in the slot after the last stream has entered the queue.

If the queue is not stale, a start resumes the queue as it was left by the
stop.

7.3 Stop
--------

Writing ``run`` = 0 ends pops. Every stream in flight completes its
descriptor, its state write and its return to the queue. The engine then
reports ``stopped``. A stall (``desc_ready`` low) delays the report.
Descriptors already in the FIFO can still wait behind a stalled port when
``stopped`` is reported, and they leave in order.

8. Resets
=========

The table gives the effect of each reset alone and its minimum length.

.. table:: Resets

   ==============  ===============================================  ==================================
   Reset           Clears                                           Minimum low time
   ==============  ===============================================  ==================================
   ``rst_n``       Engine, queue (stale), FIFO, control register,   4 ``ring_clk`` cycles and
                   sticky flags, generators (default seeds),        16 ``clk`` cycles, whichever
                   read-back register, command assembly             is longer
   ``ring_rst_n``  Ring hops, framing, overrun timer, and in        4 ``ring_clk`` cycles
                   ``clk`` the command being assembled
   ==============  ===============================================  ==================================

* ``rst_n`` asserts asynchronously and is released synchronously to ``clk``.
  ``desc_valid`` is low while ``rst_n`` is low. The through bus and the ring
  hops are not affected. Packets addressed to the engine while it is in
  reset are forwarded and not performed. Table and state contents are kept.
* ``ring_rst_n`` asserts asynchronously and is released synchronously to
  ``ring_clk``. ``ring_out_valid`` is low while ``ring_rst_n`` is low. The
  engine keeps running. A command cut by the reset is discarded.
* Either reset alone leaves the word crossing idle, so no command is
  performed twice or in part. The two resets may be applied in any order and
  may overlap.
* After either reset, the first access at the port behind it is taken
  normally at the descriptor port (the first cycle after ``rst_n``) and only
  after an idle cycle at the ring (section 4.2).
