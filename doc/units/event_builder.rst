.. ============================================================================
.. event_builder.rst : event builder and datagram frame buffer
.. ============================================================================

=====================================
Event Builder and Frame Buffer
=====================================

1 Design
========

The event builder reads one frozen capture slot at a time, pops the matching
trigger record and writes the event's 64 datagram payloads, each of 1,056
bytes, whole into a frame buffer. The network unit reads the buffer on
``eth_tx_clk`` one byte at a time and frees each datagram after sending it.
When the 64th datagram of an event has been freed, the capture slot is
released.

The sequencer, the event number and the datagram sequence number are held in
three copies (``event_builder_copy``). The frame buffer (``frame_buffer``) has
a write side on ``sample_clk`` and a read side on ``eth_tx_clk``, each with its
own three copies of pointers and scrubber. The header fields, the halfword
multiplexer, the packer, the datagram marks and the frame buffer data are
datapath, and the statistics counters and the frame injection are single
registers.

The capture buffers correct every sample read in one shared corrector, so the
builder names the channel of each sample read and takes the word from entry 0
of ``result_data``. Every entry carries the same word.

An event is built in two passes over its slot.

1. The prepass reads all 1,024 words of the slot for all 16 channels at one
   read per cycle. It counts the uncorrectable words of the event, saturating
   at 65,535, and marks every datagram that holds a sample of such a word. The
   per-channel counts of ``CHANNEL_ERRORS`` advance here too. The words come
   in order, so the marks of one quarter of the slot are gathered for all 16
   channels in one word and stored when the quarter is over. In an odd window
   a quarter also takes the earlier half of the first word of the next
   quarter, and the last quarter the earlier half of word 0.
2. Then, for each datagram ``f`` = 0 to 63, the builder waits for a free slot
   of the frame buffer, emits the 16 header halfwords and then the 512 sample
   halfwords of channel ``f / 4``, samples ``512 (f mod 4)`` to
   ``512 (f mod 4) + 511``. It reads one capture word every other cycle and
   emits its two halves in the next two cycles.

A sample halfword is ``{uncorrectable, unsynchronized, sample[13:0]}``, where
bit 15 is set when the capture word was uncorrectable and bit 14 is the
flag of the capture word. The packer turns every three halfwords into two
24-bit frame words, first byte in bits 7 to 0, so the 528 halfwords of a
datagram fill exactly 352 words. Building a datagram takes about 540 cycles,
and a whole event about 35,600 cycles (445 us), against 574 us for the event
on the link.

The header is built as listed in the following table. Every field is that of
the interface document, section 2.5.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Offset
     - Field
     - Source
   * - 0, 2, 3
     - magic, version, ``f``
     - ``0xB1E0``, 1, datagram counter
   * - 4
     - event number
     - the builder's event number, latched when the event is taken
   * - 8, 12, 16, 18
     - timestamp, channel pattern, trigger source
     - the trigger record popped with the event
   * - 19
     - flags
     - bit 0 the record's unsynchronized flag, bit 1 the prepass mark of
       this datagram, bit 2 any uncorrectable word in the event
   * - 20
     - triggers lost
     - the record's lost count
   * - 22
     - uncorrectable words
     - the prepass count
   * - 24
     - datagram sequence
     - the builder's sequence number, latched at the datagram start
   * - 28, 30
     - channel, first sample
     - ``f / 4``, ``512 (f mod 4)``

2 Frame Buffer
==============

2.1 Organization
----------------

The frame buffer is one inferred 2048x36 RAM (four EBR), written on
``sample_clk`` and read on ``eth_tx_clk``. It holds four datagram slots of 512
words, of which 352 are used. Each word carries 24 data bits and the six
check bits of the byte-wide FIFO word of the interface document. Four slots
are enough because the builder fills a slot twice as fast as the link empties
it, so a datagram is always whole and waiting when the link is free.

Both sides count datagrams from 0 after a frame buffer reset, modulo 8.
Datagram ``n`` goes to slot ``n mod 4``. The write side counts committed
datagrams, and the read side counts freed ones. Each count crosses as a
three-bit Gray code through ``tmr_sync``. The builder starts a datagram only
while fewer than four datagrams are started and not freed, so the counts
differ by at most four and three bits tell them apart.

2.2 Transmit port
-----------------

The port to the network unit is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Signal
     - Dir
     - Meaning
   * - ``tx_frame_ready[2:0]``
     - out
     - the oldest datagram is whole in the buffer and its bytes can be read
       at one per cycle. It stays high until ``tx_frame_done`` and is low in
       reset. One bit per read side copy
   * - ``tx_byte_read[2:0]``
     - in
     - request the next byte of the oldest datagram, every cycle if wanted.
       One bit per copy of the network transmitter
   * - ``tx_byte[7:0]``
     - out
     - the requested byte, valid exactly 3 cycles after its ``tx_byte_read``
   * - ``tx_frame_done[2:0]``
     - in
     - one-cycle strobe after the last byte is on the wire. It frees the
       datagram. One bit per copy of the network transmitter

The read side fetches the oldest datagram's words ahead of the byte port into
a queue of four decoded words. ``tx_frame_ready`` rises once the datagram is
committed and the queue is full, about 13 cycles after the last word was
written, and it falls with ``tx_frame_done`` until the next datagram is
fetched. A ``tx_byte_read`` after the 1,056th byte of the datagram is ignored,
and so is a ``tx_frame_done`` while ``tx_frame_ready`` is low. The network unit
must drop a frame during which ``tx_frame_ready`` fell, because the buffer was
reset under it, and must not send ``tx_frame_done`` for that frame.

The builder and the network unit are placed far apart, so every signal of
the port leaves its unit from a flop. Bit ``i`` of ``tx_frame_ready`` is the
ready flop of read side copy ``i``, and ``tx_byte`` is the last flop of the
byte pipeline. Bit ``i`` of ``tx_byte_read`` and ``tx_frame_done`` comes from
transmitter copy ``i`` and reaches read side copy ``i`` only, so an upset in
one copy's flop is outvoted in the next cycle. Each read side copy registers
its ``tx_byte_read`` bit before any logic and moves the byte lane a cycle
later. The selected byte is registered once into the lane byte and once into
``tx_byte``, so the byte follows its request by exactly 3 cycles.
``tx_frame_done`` enters the next-state logic of the copies directly, so a
datagram is freed in the cycle after the strobe.

2.3 Scrubber and late corrections
---------------------------------

A scrubber on the read side sweeps the words of every datagram in the buffer,
slot by slot, in the cycles the fetch leaves the read port idle. When a word
holds a single error, the scrubber sends its corrected codeword to the write
side and waits for the acknowledgment. The request is a toggle through
``tmr_sync``, and it carries the slot offset and the number of the datagram
the word belonged to at the read, which are the scrubber's own position held
while it waits. The codeword, the offset and the number are held stable until
the acknowledgment.

A correction that has arrived at the write side takes the next write cycle. A
builder word of that cycle waits one cycle in a skid register, and the words
after it pass through the register until the builder leaves a cycle idle,
which it does at least every third cycle. The write side checks the
correction against the writer's position in the cycle of the write. With
``d`` the committed count minus the datagram number, the word was rewritten
since the read if ``d > 4``, or if ``d = 4`` and the writer has passed the
word's offset, a word waiting in the skid register included. Such a
correction is discarded and counted, so a late correction never overwrites a
newer datagram.

The datagram number is three bits wide. The scrubber reads only a datagram
that is committed and not freed, so ``d`` is at least 1, and the write side
takes the request within a few cycles of its arrival, in which the builder
writes at most about ten words, far fewer than the 352 of a datagram. So
``d`` is at most 5, a word is rewritten at most once in that time, and a
distance of 0, 6 or 7 is treated as stale.

A correction can meet a transmit fetch of the same word. The two values
differ in the corrected bit only, and both decode to the same data.

2.4 Clock crossings
-------------------

The signals that cross between the two clocks are listed in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 36 18 46

   * - Signal
     - Direction
     - Method
   * - committed datagram count, 3-bit Gray
     - to ``eth_tx_clk``
     - ``tmr_sync``, changes in the cycle of the last word's write
   * - freed datagram count, 3-bit Gray
     - to ``sample_clk``
     - ``tmr_sync``
   * - correction request, toggle
     - to ``sample_clk``
     - ``tmr_sync``
   * - correction word, offset and datagram number
     - to ``sample_clk``
     - none, held stable from request to acknowledgment
   * - correction acknowledgment, toggle
     - to ``eth_tx_clk``
     - ``tmr_sync``
   * - uncorrectable word count, 4-bit Gray
     - to ``sample_clk``
     - two flops, single, because the count is a statistic
   * - frame buffer reset request
     - both ways
     - ``tmr_reset_sync`` on each side

3 Special Cases
===============

The special cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Behavior
   * - ``READOUT_ENABLE`` is 0
     - No new event is taken. An event in progress is completed.
   * - No trigger record when a slot is frozen
     - The builder waits for ``trigger_info_valid``.
   * - A word turns uncorrectable after the prepass
     - Its samples carry bit 15, but the header flags and count of the event
       come from the prepass and do not show it.
   * - Uncorrectable frame buffer word
     - It is sent as read. It is counted in ``FRAME_DOUBLES`` when the
       scrubber or the transmit fetch reads it, once unless another
       uncorrectable word was counted in between.
   * - Frame buffer injection
     - The next write at the offset in ``FRAME_INJECT`` is stored with data
       bit 0 inverted, or bits 0 and 1.

4 Registers
===========

The registers of the window ``0x1500-0x15FF`` are listed in the following
table. Writes to read-only registers are refused (status 3), and other
addresses in the window answer status 1.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x1500``
     - ``READOUT_ENABLE``
     - RW
     - 1
     - [0] take frozen slots for readout. Setting
   * - ``0x1504``
     - ``EVENT_COUNT``
     - R
     - 0
     - [31:0] events whose prepass has ended since the sample domain reset,
       the number of the next event
   * - ``0x1508``
     - ``DATAGRAM_COUNT``
     - R
     - 0
     - [31:0] datagrams built since the sample domain reset, the sequence
       number of the next datagram
   * - ``0x150C``
     - ``FRAME_CORRECTIONS``
     - R
     - 0
     - [15:0] corrections written back, [31:16] late corrections discarded,
       both saturating and cleared by a frame buffer reset
   * - ``0x1510``
     - ``FRAME_DOUBLES``
     - R
     - 0
     - [15:0] uncorrectable words found by the scrubber or read for
       transmission, saturating and cleared by a frame buffer reset
   * - ``0x1514``
     - ``FRAME_INJECT``
     - RW
     - 0
     - write: [1] double error, [24:16] word offset, and the write arms the
       injection. Read: the same fields, [31] armed
   * - ``0x1518``
     - ``BUILDER_STATUS``
     - R
     - 0
     - [2:0] sequencer (0 idle, 1 prepass, 2 waiting for a frame slot, 3
       header, 4 samples), [13:8] datagram, [16] frame buffer in reset,
       [26:24] datagrams started and not freed

5 Latency
=========

The latencies are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 62 38

   * - Step
     - Cycles
   * - ``tx_byte_read`` to ``tx_byte``
     - 3 ``eth_tx_clk``
   * - Slot FROZEN with a record waiting to the first prepass read
     - 3 ``sample_clk``
   * - Grant of a read to its result in the result registers
     - 6 ``sample_clk``
   * - Prepass
     - about 1,030 ``sample_clk``
   * - One datagram, frame slot free
     - about 540 ``sample_clk``
   * - Last word written to ``tx_frame_ready``
     - about 13 ``eth_tx_clk``
   * - ``tx_frame_done`` to ``tx_frame_ready`` of the next datagram, already
       committed
     - 10 ``eth_tx_clk``
   * - ``tx_frame_done`` of the 64th datagram to the slot release
     - 1 ``eth_tx_clk`` and 4 ``sample_clk``

6 Protected State
=================

6.1 Protected bits
------------------

The protected bits are counted by kind in the following table. Synthesis
merges the output flops that copy a state flop, and keeps 157 flops in each
builder copy.

.. list-table::
   :header-rows: 1
   :widths: 48 14 18 20

   * - State
     - Kind
     - Bits per copy
     - Flops
   * - Builder state (``builder_state_t``): sequencer, slot and window,
       datagram, header index, read address and count, reads in flight,
       packer position, event number, datagram sequence, started and freed
       datagram counts
     - dynamic
     - 132
     - 396
   * - Builder outputs (request, pop, frame write, datapath control)
     - dynamic
     - 43
     - 129
   * - Frame write side (``frame_write_state_t``): committed count, offset,
       acknowledgment, skid register control, and its outputs
     - dynamic
     - 44
     - 132
   * - Frame read side (``frame_read_state_t``): freed count, occupancy,
       fetch offset, queue counts and pointer, byte lane, registered byte
       read strobe, scrubber and correction request, and its outputs
     - dynamic
     - 69
     - 207
   * - Crossing synchronizers and reset synchronizers
     - dynamic
     - 22
     - 66
   * - Setting bank scrub sequencer
     - dynamic
     - 5
     - 15
   * - ``READOUT_ENABLE``
     - setting
     - 1
     - 3

6.2 Widths
----------

The widths of the counters and registers that are not fixed by a header
field follow from the ranges listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Register
     - Bits
     - Range
   * - reads left
     - 11
     - up to 1,024 prepass reads
   * - read word
     - 10
     - 1,024 words per slot
   * - datagram, header index
     - 6, 4
     - 64 datagrams, 16 header halfwords
   * - reads in flight
     - 6
     - six cycles from grant to result
   * - started datagrams
     - 3
     - at most four started and not freed
   * - freed datagrams, builder
     - 6
     - the 64th datagram of an event releases its slot
   * - committed, freed and datagram numbers, frame buffer
     - 3
     - at most four datagrams in the buffer, and a distance of at most 5
       between a scrub read and its correction (section 2.3)
   * - occupancy, queue counts
     - 3
     - 0 to 4
   * - fetch and scrub offsets
     - 9
     - 352 words of a datagram
   * - uncorrectable words, read side
     - 4
     - modulo 16. The write side follows it one step per cycle, far faster
       than the fetch and the scrubber read words

The event number and the datagram sequence keep the 32 bits of their header
fields.

6.3 Unprotected registers
-------------------------

The registers that only the host reads, the frame injection and the datagram
marks are single. They are listed in the following table. An upset in them
changes a figure that the host reads, or one word or one header of a datagram
in flight.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Register
     - Bits
     - Behavior
   * - corrections written back
     - 16
     - saturating, cleared by a frame buffer reset
   * - late corrections discarded
     - 16
     - saturating, cleared by a frame buffer reset
   * - uncorrectable frame words
     - 16
     - saturating, cleared by a frame buffer reset, with its 4-bit count on
       the read side and the address of the word counted last
   * - frame injection armed, double, offset
     - 11
     - set by a write of ``FRAME_INJECT``, disarmed by the builder write at
       the offset, cleared by a frame buffer reset
   * - datagram marks, prepass word count, event count of uncorrectable
       words
     - 64, 10, 16
     - rebuilt by the prepass of every event

7 Resets
========

A reset of either domain clears the frame buffer on both sides. The reset of
each side is the OR of both domain resets, asserted at once and released on
the side's own clock three cycles after both requests are gone, so neither
side accepts a transfer until both are out of reset. While the buffer is in
reset, every bit of ``tx_frame_ready`` is low, ``tx_byte`` is 0,
``tx_byte_read`` and ``tx_frame_done`` are ignored, and the builder writes
nothing.

A reset of the sample domain also clears the builder. The event number and
the datagram sequence restart at 0, and the capture slots are all free. Any
datagram the network unit was reading is lost.

A reset of the ``eth_tx_clk`` domain alone leaves the builder's counters as
they are. The builder drops the event it is building, and every event still
in the buffer, by freeing all READING slots. FROZEN slots stay and are read
after the release, with the next event number, so the numbers of the dropped
events are missing at the host. Triggers go on being accepted while free
slots remain.

8 Protocol Rules
================

The frame buffer rules of the protocol models document (Beam-Loss Digitizer
Protocol Models, section 3.2) are followed as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Rule
     - Implementation
   * - FB-1
     - Every correction carries the number of the datagram it read, and the
       write side discards it if the word was written since, checked in the
       cycle of the write (section 2.3).
   * - FB-2
     - A correction takes the next write cycle, and the builder word of that
       cycle is held one cycle in the skid register (section 2.3).
   * - FB-3
     - The three-bit datagram number covers the distance of at most 5
       datagrams between a scrub read and its correction (section 2.3).

The capture slot rules are covered in the capture buffer document. The
event builder's part in them is to read only READING slots, to request the
read port whenever it reads (CS-4) and to release a slot only after the last
datagram of its event has left (CS-3).

9 Verification
==============

The event builder is covered by the tests ``event_frames`` and
``event_framestale``, which run the scenarios in the following table on the
bench of the capture buffers. Its reference model checks every header field
and sample of every datagram, and each test fails on a planted bad input
(``run +plant=1``). The capture tests read every event through the event
builder as well.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Scenario
     - Cases
   * - ``smoke``
     - two spaced events, event and datagram counters
   * - ``header``
     - header fields over six events with random patterns and sources, lost
       counts, unsynchronized timestamps and samples
   * - ``drift``
     - ``eth_tx_clk`` drifting between 116 and 135 MHz against the fixed
       ``sample_clk``, with and without byte read stalls
   * - ``framestale`` (test ``event_framestale``)
     - a correction of word 1 of datagram 0 held back until datagram 4 has
       rewritten the word, then discarded (``slots_framebuf_late_correction``).
       An ordinary correction written back. Six corrections while the
       builder writes, each taking the next write cycle through the skid
       register (FB-2, ``slots_framebuf_tag_alias``). A double error found
       and counted by the scrubber while the network waits, then sent and
       not counted again
   * - ``reset_sample``, ``reset_eth``
     - a sample domain reset and an ``eth_tx_clk`` reset in the middle of an
       event, a register access in the first cycle after the sample reset,
       a ``tx_frame_done`` in the first cycle after the ``eth_tx_clk``
       reset, and correct events after each
