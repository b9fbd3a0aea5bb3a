.. ============================================================================
.. capture_buf.rst : capture buffers, slot controller and scrubber
.. ============================================================================

==============================================
Capture Buffers, Slot Controller and Scrubber
==============================================

1 Design
========

The capture buffers run on ``sample_clk``. The wrapper ``capture_buffers``
holds one ``capture_ctrl``, 16 ``capture_buf`` channel buffers and the shared
corrector. Every channel has three slots of 1,024 capture words. A slot is two
inferred 1024x18 RAMs, one for each half of the 36-bit word, so a channel uses
six EBR and the unit 96, as with 512x36 RAMs. A channel then ORs three slot
outputs instead of six.

A capture word holds two consecutive samples of its channel in the layout of
the interface document: the earlier sample in bits 13 to 0, the later one in
bits 27 to 14, the unsynchronized flag in bit 28 and seven check bits above.
The flag of a word is the OR of the flags of its two samples. Each channel
holds the earlier sample for a cycle, encodes the pair when the later one
arrives and writes the word in the next cycle, so the filling slot is written
every other cycle.

Every channel checks each word it reads, and one corrector after the channel
OR serves all 16 channels. A read that names one channel reads zeros from
the other 15, so the OR of the channels' words and syndromes is the word read
and its syndrome. The per-channel check flags single and uncorrectable words
of all channels at once, which the prepass of the event builder and the scrub
sweep need. Correction is only needed for a sample read, a scrub write-back
and a merge, and each of these names one channel.

``capture_ctrl`` is one triplicated controller for all 16 channels. It keeps
the slot states, the shared write, read and scrub addresses, the arming and
post-trigger counts and the work sequencer, which scrubs the frozen slots and
merges odd windows. Its control outputs are registered in each copy and voted
once for all 16 channels, with no register after the vote. The statistics
counters and the error injection are single registers.

A slot is in one of five states, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - State
     - Meaning
   * - FREE
     - holds no event and may start filling
   * - FILLING
     - written circularly with every sample pair, at most one slot at a time
   * - CLOSING
     - the window is complete, and its last word waits for the merge of
       section 3.2
   * - FROZEN
     - holds an event that waits for readout, and is swept by the scrubber
   * - READING
     - taken by the event builder, and free again when the last datagram of
       the event has left

At most two slots hold an event (CLOSING, FROZEN or READING). The controller
keeps the older of them, and the event builder always takes the older FROZEN
slot first and frees the older READING slot, so events leave in trigger order.

2 Ports
=======

The ports of ``capture_buffers`` are listed in the following table. A ``[3]``
port carries one value per copy of the controller or of the event builder.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 58

   * - Port
     - Width
     - Dir
     - Function
   * - ``clk``
     - 1
     - in
     - ``sample_clk``
   * - ``reset``
     - 3
     - in
     - sample domain reset, one per copy
   * - ``sample[16]``
     - 14
     - in
     - one sample per channel every cycle, from the ADC captures
   * - ``unsync``
     - 1
     - in
     - the samples of this cycle are not locked to the machine reference
   * - ``trigger[3]``
     - 1
     - in
     - one-cycle trigger strobe from the timing unit
   * - ``armed[3]``
     - 1
     - out
     - a trigger strobe in this cycle would be accepted
   * - ``request[3]``
     - 21
     - in
     - ``builder_request_t`` from the event builder: take, release, flush and
       one read request per cycle. A read of the prepass reads every
       channel, any other read the channel in ``read_channel``
   * - ``grant[3]``
     - 1
     - out
     - the read request of this cycle is taken, combinational from the
       request
   * - ``event_slot[3]``
     - 14
     - out
     - ``capture_event_t``: a FROZEN slot waits, its number and its window
   * - ``result_data[16]``
     - 29
     - out
     - corrected data of the read named in the request, six cycles after
       its grant. Every entry carries the same word
   * - ``result_uncorrectable``
     - 16
     - out
     - per channel, that word is uncorrectable, at the same time
   * - ``reg_valid``, ``reg_request``
     - 1, 52
     - in
     - register access, window ``0x1400-0x14FF``
   * - ``reg_ready``, ``reg_response``
     - 1, 40
     - out
     - response one cycle after the access, zero for other addresses

The port list is that of the first design. ``result_data`` keeps its 16
entries so that the top level needs no change, and it can be narrowed to one
word when the top level is next edited. ``builder_request_t`` has gained the
4-bit ``read_channel``.

3 Trigger and Window
====================

3.1 Normal operation
--------------------

A slot latches the post-trigger count ``P`` of the ``POST_TRIGGER`` register
when it starts filling, so a new count applies from the next slot that starts
filling. After a reset the first fill starts with an earlier sample. The slot
arms when it has written ``2048 - P`` samples and another slot is FREE to take
over the filling after the freeze. ``armed`` is high from the cycle whose
input sample is the next one after both hold, and it stays high until a
trigger is accepted. So at most two slots hold events at any time, and the
filling never stops after a freeze.

The trigger sample ``T`` is the sample at the ``sample`` inputs in the cycle in
which ``trigger`` is high while ``armed`` is high. ``T`` is the sample whose
reference edge (Beam-Loss Digitizer Specification, section 4.1) lies 8
``sample_clk`` cycles before ``trigger_out`` rises. For a coincidence it is the
tenth sample after the one whose over flags completed it. The event window is
the 2,048 samples ``T - 2048 + P`` to ``T + P - 1``, so sample 0 of the event
is ``T - 2048 + P`` and the trigger sample is sample ``2048 - P`` of the event.
With ``P = 0`` the window ends with the sample before ``T``, and with ``P =
2048`` it starts with ``T``. The timing unit must put the timestamp of sample
``T`` into the trigger record, and it must present ``trigger`` and the samples
in the same cycle at these ports.

One 12-bit count serves both parts of the window. It counts down the
pre-trigger length from the fill start, and it holds ``P`` from the trigger
on, because a trigger is accepted only once the pre-trigger length is
reached.

The first sample after the window closes the slot, and in the same cycle the
lowest FREE slot takes over with that sample as its first, so no sample falls
between two fills. When that sample is a later half, the new slot's first word
pairs it with the held earlier sample, which belongs to the closing window and
which no window of the new slot reaches. A trigger that finds ``armed`` low is
not accepted here. The timing unit does not fire then, and it counts the
trigger as lost. Such a trigger falls in the pre-trigger gap of a new slot, in
the post-trigger part of the previous event, or in a time when two slots hold
events and none is free.

3.2 Windows that start on a later half
--------------------------------------

The window starts on the later half of a word when its last sample is an
earlier half. The slot then holds 2,049 samples' worth of words, and the
oldest word, which carries sample 0 of the window in its later half, is
exactly the word that the last sample would overwrite. The last sample is
written instead into word 0 of the slot that takes over, paired with the
first sample after the window. The slot is CLOSING, and the work sequencer
merges the two words channel by channel. It reads the old word and then word
0 of the new slot through the shared corrector and writes
``{old later half, new earlier half}`` through the correction bus in the
next free write cycle. The merged word holds sample 2,047 in its earlier half
and sample 0 in its later half, and its flag is the OR of the flags of both
words, so it also covers the sample before the window and the sample after
it. The slot is FROZEN after channel 15.

Both samples stay protected by their own check bits until they are read. The
old later half then waits a few cycles in the shared path for the new word,
and it is held with a parity bit. If that parity no longer matches, or either
word is uncorrectable, the merged word is written with two check bits
inverted, so it decodes as uncorrectable and both of its samples are flagged.

A merge takes 12 cycles per channel when the read port is free, about 195
cycles for the slot. Builder reads come first, so it takes at most the
prepass of about 1,030 cycles and 16 times 14 cycles while the builder reads
every other cycle, about 1,260 cycles in all. That is less than the 2,048 samples
before the new slot rewrites its word 0 or can close.

The event builder reads an odd window from its start word, takes only the
later half of the first word, and takes only the earlier half of the word that
follows the 1,024th.

4 Read Port, Corrector and Scrubber
===================================

4.1 Read port
-------------

The read port of every channel has one shared address. In each cycle the
controller serves a read of the event builder first, and otherwise a read of
the work sequencer. A builder read is always granted in the cycle of its
request. The builder's request is voted and held for the command cycle that
follows the grant, and its result is in the shared result registers five
cycles after the command cycle. The unselected slots, and every slot of a
channel that is not read, clear their output registers.

4.2 Shared corrector
--------------------

The read path is pipelined as listed in the following table, counted from the
command cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Step
   * - 0
     - address and slot selects at the EBR, voted controls
   * - 1
     - EBR output, each channel ORs its three slots into its raw word
   * - 2
     - each channel computes its syndrome, and the channels' raw words are
       ORed
   * - 3
     - each channel flags a single or an uncorrectable word, and the
       channels' syndromes are ORed
   * - 4
     - the shared corrector flips the single error bit
   * - 5
     - corrected word, shared flags and per-channel flags in the result
       registers

4.3 Scrubber
------------

The work sequencer sweeps the FROZEN slots only, all 16 channels at one
address. It reads every channel of a word when the read port is idle and
waits for the per-channel flags. If any channel holds a single error, it reads
each channel alone through the shared corrector, and when the corrector finds
a single error it loads the corrected codeword into the correction bus, the
bus into that channel's write word, and writes it back through the write port
of the frozen slot. Fill writes use the cycles after a later sample, and bus
writes use the cycles in between, so the write port of a frozen slot is
always idle for them. A clean word takes eight cycles, so a slot is swept in
8,192 cycles (102 us) when the event builder leaves the port idle, and a
word with an error takes eight more cycles per channel.

The correction bus holds whole codewords, so an upset while a word waits for
the write port is written back as a correctable error.

The write-back is dropped if the slot is not FROZEN in the write cycle, or has
left FROZEN in any cycle since the read of that channel. A take of any slot by
the event builder in the cycle before the write also drops it, and the word
is then corrected on the next sweep or on its way out.

An odd close takes the work sequencer over at once. A scrub read still in
flight only loads the bus before the merge's words arrive, and the sweep goes
on after the merge from the merged word of the new FROZEN slot.

A word read by the scrubber or the event builder is corrected on its way out
whether or not the write-back has happened. A double error is never written
back. It is counted and flagged by the event builder, whose first pass over
the event reads every word of the slot.

5 Special Cases
===============

The special cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Behavior
   * - ``POST_TRIGGER`` written while a slot fills
     - The slot keeps the count it latched. A value above 2,048 is refused
       (status 3).
   * - Trigger strobe while ``armed`` is low
     - Ignored and counted in ``CAPTURE_STATUS`` bits 31 to 24. The timing
       unit never does this in normal operation.
   * - Trigger in the freezing cycle or the post-trigger part of the
       previous event
     - ``armed`` is low, so it is lost. The new slot must first write its own
       pre-trigger length.
   * - Release of a slot in the cycle a trigger arrives
     - The slot counts as free from the next cycle, so ``armed`` can rise one
       cycle after the release.
   * - ``P = 2048`` in a slot that takes over
     - The slot could accept a trigger on its first sample, but ``armed`` is
       registered, so it arms one sample later.
   * - No FREE slot when a fill should start
     - Cannot happen, because a trigger is accepted only with a FREE slot and
       only a fill start takes one. The controller would start the fill with
       the first earlier sample after a release.
   * - Scrub and builder reads of one word
     - They are served one after the other, and both return the corrected
       word.
   * - Read and write of one RAM word in one cycle
     - Never happens. Fill writes only the filling slot, the scrubber reads
       the next word only after its write-back, the builder reads only
       READING slots, and the merge reads word 0 of the filling slot long
       before the fill returns to it.
   * - Error injection
     - The next fill word of the selected channel is written with data bit 0
       inverted, or bits 0 and 1 for a double error, and valid check bits of
       the original data.

6 Registers
===========

The registers of the window ``0x1400-0x14FF`` are listed in the following
table. Writes to read-only registers are refused (status 3), and other
addresses in the window answer status 1. A read of the write-only
``CLEAR_ERRORS`` is answered with status 0 and data 0.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x1400``
     - ``POST_TRIGGER``
     - RW
     - 1,024
     - [11:0] post-trigger samples ``P``, 0 to 2,048. Setting, kept through
       a sample domain reset
   * - ``0x1404``
     - ``CAPTURE_STATUS``
     - R
     - 0
     - [8:0] states of slots 0 to 2, three bits each (0 FREE, 1 FILLING,
       2 CLOSING, 3 FROZEN, 4 READING), [9] armed, [10] filling, [12:11]
       filling slot, [14:13] queued slots, [16:15] READING slots, [31:24]
       trigger strobes ignored while not armed, saturating
   * - ``0x1408``
     - ``ERROR_INJECT``
     - RW
     - 0
     - write: [1] double error, [19:16] channel, and the write arms the
       injection. Read: [1] double, [19:16] channel, [31] armed
   * - ``0x140C``
     - ``CLEAR_ERRORS``
     - W
     - \-
     - any write clears every ``CHANNEL_ERRORS`` register
   * - ``0x1440 + 4c``
     - ``CHANNEL_ERRORS`` (``c`` = 0 to 15)
     - R
     - 0
     - [7:0] single errors written back by the scrubber, [15:8] uncorrectable
       words found in events read out, both saturating

7 Latency
=========

The latencies are listed in the following table, in ``sample_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Step
     - Cycles
   * - Later sample at the input to its word in the RAM
     - 1 (written at the end of the next cycle)
   * - First sample of a fill to ``armed``, another slot FREE
     - ``2048 - P``
   * - Release of a slot to ``armed``, pre-trigger length written
     - 1
   * - First sample outside the window (close) to FROZEN
     - 1, or about 195 when the window starts on a later half and the read
       port is free
   * - Close to the first sample of the next fill
     - 0, the closing cycle's sample is the first
   * - FROZEN to ``event_slot.ready``
     - 1
   * - Grant to the read result in the shared result registers
     - 6
   * - Scrub read of every channel to the read of channel ``c`` alone,
       no write-back before it
     - ``7 + 8c``
   * - Scrub read of one channel to its write-back
     - 8 or 9

8 Protected State
=================

8.1 Protected bits
------------------

The protected bits are counted by kind in the following table. Synthesis
keeps 164 flops in each controller copy and 17 in each setting bank copy.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - State
     - Kind
     - Bits per copy
     - Flops
   * - Controller state (``capture_state_t``): slot states, older slot,
       windows, fill position, count, latched ``P``, work sequencer, work
       slot, word and channel, result tags
     - dynamic
     - 117
     - 351
   * - Controller outputs (control and event registers), rebuilt from the
       vote every cycle
     - dynamic
     - 47
     - 141
   * - Setting bank scrub sequencer
     - dynamic
     - 5
     - 15
   * - ``POST_TRIGGER``
     - setting
     - 12
     - 36

The datapath flops of each channel (held sample, write word, raw word,
syndrome, flags) and of the shared path (held builder request, corrector
stages, correction bus, held later half) are not triplicated. An upset in
them changes one word in flight. The bus holds codewords and the held later
half has its parity bit, so an upset in either is written as a correctable
or a flagged word, never as a wrong sample with valid check bits.

8.2 Widths
----------

The widths of the counters and registers of the controller follow from the
ranges listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Register
     - Bits
     - Range
   * - fill, work and read words
     - 10
     - 1,024 words per slot
   * - window
     - 11
     - start word and whether the window starts on a later half
   * - count, latched ``P``
     - 12
     - 0 to 2,048 samples
   * - slot state
     - 3
     - five states
   * - older slot, fill slot, work slot
     - 2
     - three slots
   * - work channel
     - 4
     - 16 channels
   * - result tags
     - 2 x 5
     - four uses of a result, five cycles from command to result
   * - work sequencer
     - 4
     - twelve states

8.3 Unprotected registers
-------------------------

The registers that only the host reads, and the error injection, are single
registers. They are listed in the following table. An upset in them changes a
figure that the host reads, or spoils one fill word as an upset of the fill
datapath can.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Register
     - Bits
     - Behavior
   * - trigger strobes ignored while not armed
     - 8
     - saturating, cleared by a sample domain reset
   * - single errors written back, per channel
     - 8 x 16
     - saturating, cleared by a sample domain reset and by ``CLEAR_ERRORS``
   * - uncorrectable words found by the prepass, per channel
     - 8 x 16
     - saturating, cleared by a sample domain reset and by ``CLEAR_ERRORS``
   * - injection armed, channel, double
     - 6
     - set by a write of ``ERROR_INJECT``, disarmed by the fill write of the
       injected word, cleared by a sample domain reset

9 Resets
========

A reset of the sample domain clears the controller, so every slot is FREE and
a new fill starts after the release. ``armed`` is low during the reset, the
queue is empty, ``event_slot.ready`` is low and the error counters and the
ignored count are zero. ``POST_TRIGGER`` keeps its value. The RAM contents are
kept but belong to no slot. The trigger FIFO of the timing unit is cleared by
the same reset, so no record is left without its slot. The register port does
not answer during the reset, and the first access after the release is served
normally. No other domain resets the capture buffers. A reset of the
``eth_tx_clk`` domain reaches them only through the event builder, which
frees its READING slots.

10 Protocol Rules
=================

The slot rules of the protocol models document (Beam-Loss Digitizer Protocol
Models, section 2.2) are followed as listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Rule
     - Implementation
   * - CS-1
     - ``armed`` needs the pre-trigger length written, no post-trigger count
       running and a FREE slot (section 3.1). Every other trigger is lost and
       counted by the timing unit.
   * - CS-2
     - The trigger sample is the first post-trigger sample, the window starts
       at the oldest word, and the lowest FREE slot takes over with the first
       sample after the window in the closing cycle (section 3.1). A window
       that starts on a later half also needs the merge of section 3.2, which
       the model does not have because it writes one sample per word.
   * - CS-3
     - A READING slot becomes FREE only on the event builder's release, which
       follows the last datagram of the event.
   * - CS-4
     - Builder reads are always granted, and the work sequencer uses the
       other cycles (section 4.1).
   * - CS-5
     - The scrubber reads only FROZEN slots, never CLOSING or READING ones.
       The merge reads the CLOSING slot and word 0 of the filling slot, and
       writes only the CLOSING slot.
   * - CS-6
     - A scrub write-back is cancelled when its slot leaves FROZEN in any
       cycle from the read of its channel on, the read cycle included, and
       also by any take in the cycle before the write (section 4.3).
   * - CS-7
     - Only words with a single error are written back, through the write
       port of the frozen slot, which the fill never uses.

11 Verification
===============

The unit tests that cover the capture buffers are listed in the following
table. The bench in ``tests/unit/buffer_bench`` builds the capture buffers and
the event builder together with a timing unit model, a network model and a
reference model of the samples, and checks every sample and header field of
every event. Each test runs several scenarios of the bench side by side and
fails on a planted bad input (``run +plant=1`` shifts the expected event
number, flips an expected check bit in ``buffer_secded``, and ``run --plant``
expects one EBR more in ``buffer_ebr``).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - Cases
   * - ``buffer_backtoback``
     - back-to-back triggers with ``P`` = 1,024, 0, 1, 2,047 and 2,048, every
       sample fresh and equal to the written one, arming exactly
       ``2048 - P`` samples after each fill start or later only without a
       FREE slot (CS-1), never more than two slots holding events, triggers
       lost in the pre-trigger gap and with no free slot, windows on both
       halves, triggers in every cycle, and windows that start with the
       sample after the previous window on either half (CS-2). Triggers in
       every cycle replay ``slots_trigger_before_arming`` after a reset and
       after a freeze. Monitors check that every builder read is granted in
       its cycle (CS-4) and that no slot is freed before 64 datagrams per
       released event have been sent (CS-3)
   * - ``buffer_ecc``
     - single and double errors in a frozen slot: scrub correction counted
       once, corrected data, sample bit 15, datagram and event flags and
       counts. A single error in a slot that goes straight to readout,
       corrected on read without a write-back (``slots_scrub_during_readout``).
       A double error in the word an odd window merges. One bit of the held
       later half flipped during a merge (``mergeupset``), which must give
       an uncorrectable merged word, two flagged samples and datagrams and one
       counted word
   * - ``buffer_scrubstale``
     - the slot is taken between the read of a corrupted word's channel and
       its write-back, which is dropped (CS-6, ``slots_scrub_cancel_on_readout``).
       A monitor in every scenario of the bench checks that each scrub write
       lands in a slot FROZEN since the read (CS-5, CS-6)
   * - ``buffer_secded``
     - encoder against ``secded_check`` of the package, every single flip
       corrected and random double flips flagged, for the capture and the
       frame buffer codes
   * - ``buffer_ebr``
     - one channel buffer and the event builder synthesized up to the RAM
       mapping, with 6 and 4 DP16KD and no LUT RAM
