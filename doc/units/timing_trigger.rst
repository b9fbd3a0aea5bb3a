.. ============================================================================
.. timing_trigger.rst : timing receiver, timestamp and coincidence trigger
.. ============================================================================

=========================================
Timing Receiver and Coincidence Trigger
=========================================

1 Design
========

``timing_trigger`` runs on ``sample_clk``. It receives the machine timing
stream, keeps the 64-bit timestamp and the decimation strobe, decides the
triggers of the capture buffers and keeps a record of every accepted trigger
for the event builder. It has four blocks.

* ``timing_capture`` samples the stream four times per ``sample_clk`` cycle.
* ``timing_receiver`` locks to the stream, decodes bits, bytes and frames,
  checks the CRC and keeps the timestamp.
* ``trigger_coincidence`` keeps the channel windows, decides the trigger
  candidates and drives ``trigger[3]`` and ``trigger_out``.
* ``trigger_fifo`` keeps the trigger records in one block RAM with SECDED and
  a scrubber.

The lock, the frame sync, the timestamp, the channel windows, the trigger
pipeline, the hold-off and the FIFO pointers and sequencers are dynamic
protected state. Each of the three blocks has a copy module with the
instance names ``copy_a``, ``copy_b`` and ``copy_c``, and every copy
registers its next state from the vote of all three in every cycle. The five
trigger settings are words of one ``tmr_setting_bank``.

The stream samples, the edge measurement, the byte framer, the CRC, the byte
and frame registers, the record words and the RAM are datapath. Two shared
functions of voted state feed all three copies unchanged, the channel count
of the coincidence and the gate that passes a pending seconds value into the
seconds adder in the cycle of its second marker. The statistics counters are
single registers (section 8.2).

2 Ports
=======

The ports are listed in the following table. A ``[3]`` port is one per copy.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Width
     - Dir
     - Function
   * - ``sample_clk``, ``sample_clk_q``
     - 1, 1
     - in
     - sample clock and its quarter-phase copy
   * - ``reset[3]``
     - 1
     - in
     - sample domain reset, one per copy
   * - ``timing``
     - 1
     - in
     - the timing pad, also the PLL_M reference
   * - ``machine_selected[3]``
     - 1
     - in
     - from the supervisor on ``ctrl_clk``: ``sample_clk`` comes from PLL_M
   * - ``trigger_in``
     - 1
     - in
     - external trigger pad, asynchronous
   * - ``over``
     - 16 x 2
     - in
     - two copies of the over-threshold flag of each channel
   * - ``armed[3]``
     - 1
     - in
     - from the capture buffers: a trigger in this cycle would be accepted
   * - ``trigger[3]``
     - 1
     - out
     - one-cycle trigger strobe, one per copy
   * - ``trigger_out``
     - 1
     - out
     - trigger output pad, the vote of three pulse registers
   * - ``timestamp``
     - 64
     - out
     - ``{seconds, sample count}``, voted
   * - ``unsync``
     - 1
     - out
     - voted, high while ``sample_clk`` is not from PLL_M or the stream is
       not locked
   * - ``decim_strobe``
     - 1
     - out
     - voted, high when the sample count is a multiple of 80
   * - ``beam_dump``
     - 1
     - out
     - voted, one-cycle pulse on a beam dump event
   * - ``trigger_info_valid``, ``trigger_info``
     - 1, 101
     - out
     - record at the read port, ``{seconds[31:0], samples[31:0],
       pattern[15:0], source[3:0], lost[15:0], unsync}``
   * - ``trigger_info_pop``
     - 1
     - in
     - takes the record at the read port
   * - ``reg_valid``, ``reg_request``
     - 1, 52
     - in
     - register access, window ``0x1080-0x10FF``
   * - ``reg_ready``, ``reg_response``
     - 1, 40
     - out
     - response one cycle after the access, zero for other addresses

3 Timing Stream
===============

3.1 Capture and lock
--------------------

The stream is sampled on both edges of ``sample_clk`` and of
``sample_clk_q``, which gives eight samples per 25 ns bit, 3.125 ns apart.
The samples are taken by fabric flip-flops, not an IDDRX1F. The pad drives the
dedicated PLL_M input as well, and nextpnr-ecp5 0.11 packs an IDDRX1F only on
a pad with no other load. The quarter-phase samples are needed to place the
rising edge within 3.125 ns, because four samples per bit cannot tell where
in a 6.25 ns interval the edge lies.

While the stream is not locked, the edge measurement compares the phase of
the first high sample after each rising edge with that of a first edge,
counted in the 8 phases of a two-cycle bit, over the next 64 edges. An edge
more than one phase from the first, or edges on both neighbours of the first
phase, restart the measurement at once. After 64 edges the neighbour phase
is kept when it holds more than 32 of them, and the first phase otherwise.
The status register marks the lock "marginal" when any edge fell on the
neighbour.

With the edge before phase ``e``, the bit is decoded from the ``sample_clk``
sample 3 or 4 phases after ``e``, whichever falls on a ``sample_clk`` edge.
That sample is between 3.125 and 6.25 ns from the falling edge of a 0 and
between 6.25 and 9.375 ns from the falling edge of a 1, and at least 3.1 ns
from every edge also when the edges were split. The choice is made at every
lock. When the edge sits within its jitter of the boundary between two
``sample_clk`` cycles (phase 0 or 4), two locks can choose different sides,
and count 0 of the timestamp then moves by one cycle (12.5 ns) between them.
The status register shows such a lock as marginal. Every bit is checked for
its rising edge (a low sample 1 or 2 phases before ``e`` and a high one at
``e`` or ``e+1``). Four bits in a row without it drop the lock.

3.2 Bytes and frames
--------------------

A byte is a start bit (0), eight data bits most significant first and a stop
bit (1). A missing stop bit counts a framing error. The receiver keeps the
last eight bytes. Out of frame sync, it checks after every byte whether they
form a frame, that is a correct CRC-16 (polynomial ``0x1021``, initial value
``0xFFFF``) and type ``0x01`` or ``0x02``. The first such frame sets frame
sync, and from then on every eighth byte ends a frame. A frame with a wrong
CRC counts a CRC error and drops frame sync. A CRC error leaves a waiting time
frame for the next second marker that is received. A bit without its rising
edge or a byte without its stop bit drops frame sync, and the next frame found
sets it again. Idle bits between bytes or frames are allowed.

The CRC is checked on the remainder of the eight bytes, read as one
polynomial ``w(x)`` with the first bit highest, modulo ``P(x)``. A frame with
a correct CRC leaves ``w(x) mod P(x) = 0xFFFF x^48 mod P(x) = 0x0E10``. The
remainder is computed from the whole new window at every byte and registered.
It is never carried from one byte to the next, so an upset in the window or
the remainder is gone once its byte has left the window. The window is never
cleared, so out of frame sync every frame is found at its last byte.

A time frame keeps its seconds value for the next second marker. The value
is held twice, and a second marker uses it only when the two agree. In an
event frame the code bits act independently: bit 0 is the second marker, bit
4 the beam dump and bit 5 the trigger event.

3.3 Timestamp and decimation strobe
-----------------------------------

An event takes effect 7 cycles after the cycle that holds the rising edge
following the last stop bit of its frame. A second marker loads the seconds
from the last time frame (or adds one without a time frame) and loads the
sample count with 7, so that count 0 falls on the cycle of that edge. With
the capture delay left out, the cycle with count 0 starts between 9.4 ns
before and 3.1 ns after the edge. Without a marker the count runs to
79,999,999 and wraps to 0 with the seconds incremented, so the timestamp keeps
running when the stream is lost. ``decim_strobe`` is high in every cycle whose
sample count is a multiple of 80. It is formed from the low four bits of the
count and from the count modulo 5, which is kept beside the count.

4 Trigger
=========

4.1 Candidates
--------------

Each channel's activity follows the coincidence rule of the channel
arithmetic document, with a channel over only when both of its ``over`` flags
are set. The window count ``w`` is kept in an equivalent form. With the
sample number ``n`` counted modulo 256 and ``E(n) = n + W + 1``, the window
that an over flag opens in sample ``n`` ends before sample ``E(n)``. The
channel keeps that expiry XOR ``E(n - 1)`` as its tag, and the activity of
the previous sample. An over flag clears the tag, every other cycle XORs in
``E(n - 1) XOR E(n)``, and the window closes in the sample whose next tag
equals ``E(n) XOR n``. The activity is ``over[n] or w[n] > 0`` bit for bit,
also across a change of ``W``, because a window keeps the length it was
opened with.

The count of enabled active channels is formed once from the voted activity
and compared with ``M``, and every copy registers the result. A coincidence
request, a trigger event of the stream, a host write to ``HOST_TRIGGER`` and
a rising edge of the synchronized ``trigger_in`` are candidates when their bit
of ``TRIGGER_SOURCES`` is set. Sources that fire in the same sample give one
candidate with a bit for each.

A candidate is decided two cycles after its sample. It is suppressed and
counted while the hold-off of the last accepted trigger runs. Otherwise it is
lost and counted when ``armed`` was low in its sample, when the record FIFO is
full, or within five cycles of the last accepted trigger, while the FIFO
writes that record. Any other candidate is accepted: ``trigger`` is high for
one cycle, ``trigger_out`` for 8 cycles (100 ns), the hold-off restarts with
``D`` and the lost count since the last trigger restarts at 0. The capture
buffers keep ``armed`` high until they accept a trigger, so an accepted
trigger always finds ``armed`` high there.

4.2 Records
-----------

Every accepted trigger writes a record with the timestamp and ``unsync`` of
the cycle in which ``trigger`` is high, which the capture buffers take as the
trigger sample, the pattern of enabled active channels and the source bits of
the candidate's sample, and the lost count since the previous accepted
trigger (saturating at 65,535). A record is four RAM words of 29 data bits
with the seven check bits of the SECDED code of the interface document, so
one 512x36 block RAM holds 128 records. The read port decodes every word and
corrects a single error. An uncorrectable word is counted when the read port
delivers it, and its record is delivered as read.

The scrubber sweeps all 512 words while the read port is idle, four cycles a
word, and writes a corrected word back while the write port is idle. A record
write anywhere between its read and its write-back drops the write-back, and
the word is repaired on the next sweep, 2,048 cycles later when the ports are
idle.

5 Special Cases
===============

The special cases are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Behaviour
   * - Stream lost or stuck
     - The lock drops after four bits, ``unsync`` rises, the timestamp runs
       on, and the receiver measures again until the stream returns.
   * - ``machine_selected`` changes
     - The receiver drops the lock and measures again, and ``unsync`` is high
       while PLL_M is not selected.
   * - Host write of 1 to ``TIMING_CONTROL``
     - The receiver drops the lock and measures again.
   * - Frame with a wrong CRC
     - CRC error counted, frame sync dropped, the frame ignored, and the
       search goes on from the next byte.
   * - The two stored seconds values of a time frame differ at the marker
     - The seconds step on by one, as without a time frame.
   * - FIFO full
     - Candidates are lost and counted until the event builder takes a
       record.
   * - Two-bit error in a record word
     - Delivered as read, counted in ``TRIGGER_FIFO_ERRORS``.
   * - Setting write out of range
     - Refused with status 3, the setting keeps its value.
   * - Setting write during traffic
     - The setting changes in the cycle after the bus cycle. ``W`` applies
       to windows opened from the sample after the write, ``D`` to hold-offs
       that start after it, ``TRIGGER_CHANNELS`` and ``M`` to the count of
       the sample of the write and later ones.

6 Registers
===========

The registers are listed in the following table. A write to a read-only
register is refused (status 3), a read of a write-only register returns 0,
and any other address of the window answers status 1. Counters saturate.

.. list-table::
   :header-rows: 1
   :widths: 11 22 8 10 49

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x1080``
     - ``TIMING_CONTROL``
     - W
     - \-
     - [0] 1 restarts the stream lock
   * - ``0x1084``
     - ``TIMING_STATUS``
     - R
     - 0
     - [0] stream locked, [1] PLL_M selected, [2] unsync, [3] frame sync,
       [6:4] edge phase ``e``, [7] marginal lock, [8] time frame waiting
   * - ``0x1088``
     - ``TIMING_ERRORS``
     - R
     - 0
     - [15:0] CRC errors, [31:16] framing errors
   * - ``0x108C``
     - ``TIMESTAMP_SECONDS``
     - R
     - 0
     - [31:0] seconds
   * - ``0x1090``
     - ``TIMESTAMP_SAMPLES``
     - R
     - 0
     - [31:0] sample count
   * - ``0x10A0``
     - ``TRIGGER_CHANNELS``
     - RW
     - 0
     - [15:0] channels enabled in the coincidence
   * - ``0x10A4``
     - ``TRIGGER_WINDOW``
     - RW
     - 1
     - [7:0] window ``W``, 1 to 255
   * - ``0x10A8``
     - ``TRIGGER_MULTIPLICITY``
     - RW
     - 1
     - [4:0] multiplicity ``M``, 1 to 16
   * - ``0x10AC``
     - ``TRIGGER_HOLDOFF``
     - RW
     - 0
     - [23:0] hold-off ``D`` in samples
   * - ``0x10B0``
     - ``TRIGGER_SOURCES``
     - RW
     - 0
     - [0] coincidence, [1] timing event, [2] host, [3] external input
   * - ``0x10B4``
     - ``HOST_TRIGGER``
     - W
     - \-
     - any write is a host trigger candidate
   * - ``0x10B8``
     - ``TRIGGER_LOST``
     - R
     - 0
     - [31:0] lost candidates
   * - ``0x10BC``
     - ``TRIGGER_SUPPRESSED``
     - R
     - 0
     - [31:0] suppressed candidates
   * - ``0x10C0``
     - ``TRIGGER_FIFO_STATUS``
     - R
     - 0
     - [7:0] records waiting, [8] record at the read port
   * - ``0x10C4``
     - ``TRIGGER_FIFO_ERRORS``
     - R
     - 0
     - [15:0] words repaired by the scrubber, [31:16] uncorrectable words
       read

The seconds and the sample count are read separately, so a read across a
second boundary can pair values from two seconds. Settings keep their values
through a sample domain reset. The five settings are the words of one
``tmr_setting_bank`` of 5 words by 24 bits, word ``address[4:2]``, so a
setting read is answered from the bank's registered word multiplexer.

7 Latency
=========

The latencies are listed in the following table, in ``sample_clk`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Path
     - Cycles
   * - ``over`` flags of a sample to ``trigger`` and ``trigger_out``
     - 3
   * - ``HOST_TRIGGER`` write to ``trigger``
     - 3
   * - ``trigger_in`` to ``trigger``, with the two synchronizer stages
     - 5
   * - stream edge after the last stop bit to the event taking effect
     - 7
   * - trigger event taking effect to ``trigger``
     - 3
   * - ``trigger`` to ``trigger_info_valid``, FIFO empty before
     - 13
   * - ``trigger_info_pop`` to the next record at the read port
     - 9
   * - register access to ``reg_ready``
     - 1
   * - stream lock after a restart, stream present
     - about 130

8 Protected State
=================

8.1 Protected bits
------------------

The protected bits are counted in the following table, per copy. The tags
and the activity are 144 of the 202 bits of the trigger.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Block
     - Dynamic bits
     - Setting bits
   * - ``timing_receiver``: lock 8, frame sync 4, pending flag 1, seconds
       32, sample count 27, last sample 1, count modulo 5 3, events 2
     - 78
     - \-
   * - ``trigger_coincidence``: tags 128, activity 16, ``n`` 8, ``E(n-1)``
       8, pipeline 11, hold-off 24, pulse 4, strobes 3
     - 202
     - \-
   * - ``trigger_fifo``: write 11, read 12, scrub 13
     - 36
     - \-
   * - two synchronizers
     - 4
     - \-
   * - setting bank: words and its sequencer
     - 12
     - 57
   * - Total per copy
     - 332
     - 57

The three copies hold 996 dynamic and 171 setting flip-flops, 1,167 in all.

8.2 Unprotected status registers
--------------------------------

The registers in the following table are only read by the host, or written
into a record, and steer no logic. They are single, and every counter
saturates.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - Register
     - Bits
     - Where it is seen
   * - CRC errors, framing errors
     - 16, 16
     - ``TIMING_ERRORS``
   * - lost candidates
     - 32
     - ``TRIGGER_LOST``
   * - suppressed candidates
     - 32
     - ``TRIGGER_SUPPRESSED``
   * - words repaired, uncorrectable words read
     - 16, 16
     - ``TRIGGER_FIFO_ERRORS``
   * - lost count since the last accepted trigger
     - 16
     - the ``lost`` field of the next record
   * - marginal lock
     - 1
     - ``TIMING_STATUS[7]``

8.3 Widths
----------

The widths of the protected counters follow from their ranges. The sample
count reaches 79,999,999, below ``2^27``, so it has 27 bits, and the timestamp
port and the record carry it with five zero bits on top. A window is at most
255 samples long, so an expiry lies at most 256 samples ahead and 8 bits of
``n``, ``E`` and tag tell every expiry apart. The hold-off counts ``D`` up to
``2^24 - 1`` (24 bits), the pulse 7 cycles (3 bits), the count modulo 5 up to
4 (3 bits), the frame position 8 bytes (3 bits) and the missed bits 4 (2
bits). The FIFO holds 128 records, so the record pointers carry 7 bits and a
wrap bit, with ``write - read`` from 0 to 128. The four words of a record
need 2 bits, the read sequence 8 steps 3 bits, and the 512 words of the
scrubber 9 bits. The edge measurement, which is datapath, counts 64 edges in
6 bits and the edges on a neighbour, up to 64, in 7 bits.

9 Reset of the Sample Domain
============================

A reset of the sample domain alone does the following at the ports.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Port
     - During and after the reset
   * - ``trigger[3]``, ``trigger_out``, ``beam_dump``
     - low
   * - ``trigger_info_valid``
     - low, and every waiting record is lost
   * - ``timestamp``
     - 0, then counting from 0 until the next second marker
   * - ``unsync``
     - high until the stream is locked again with PLL_M selected
   * - ``decim_strobe``
     - high during the reset, then every 80 cycles from count 0
   * - ``reg_ready``, ``reg_response``
     - low. The bridge answers status 2 while the domain is in reset, and an
       access in the first cycle after it is answered normally.
   * - counters
     - cleared in every cycle of the reset and in the first cycle after it.
       The settings keep their values.

The channel tags are not reset. A window is closed after the reset, so its
tag is not used until the next over flag of the channel clears it.

10 Resources
============

Out of context (``synth_ecp5 -nowidelut`` after ``read_slang
--best-effort-hierarchy``, nextpnr-ecp5, recorded in the
``ooc_timing_trigger`` run record) the unit takes the figures in the
following table, with a carry cell counted as two LUT4.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Block
     - LUT4 equivalents
     - Flops
     - Instances
   * - ``trigger_coincidence_copy`` with its tag vote and expiry
     - 385
     - 202
     - 3
   * - ``timing_receiver_copy``
     - 203
     - 78
     - 3
   * - ``trigger_fifo_copy``
     - 115
     - 36
     - 3
   * - ``tmr_setting_bank_copy``
     - 57
     - 64
     - 3
   * - ``tmr_sync_copy``, two synchronizers
     - 0
     - 4
     - 3
   * - datapath, bank multiplexer included
     - 1,204
     - 813
     - 1
   * - Total
     - 3,484
     - 1,965
     -

The unit also takes one DP16KD. ``sample_clk`` closes at 109.7 MHz against
107 MHz. The largest datapath parts are the record FIFO with its SECDED
coders and word multiplexers (about 290), the voters of the timestamp, the
settings and the FIFO pointers (about 200), the statistics counters (about
170) and the register read multiplexer (about 150).

11 Verification
===============

The tests and their results are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Test
     - Result
   * - ``tests/unit/trigger_timing``
     - Stream at 16 phases 1.5625 ns apart with 0.3 ns of jitter: lock,
       time frame and second marker, count 0 between -9.6 and +3.2 ns from
       the edge, beam dump, trigger event record, no CRC or framing error.
       Then a CRC error and resync, an upset of the CRC remainder out of
       frame sync after which the time frames are found, the free-running
       second, ``unsync`` without PLL_M, and lock loss and return of the
       stream.
   * - ``tests/unit/trigger_search``
     - A damaged frame at the first lock, and two damaged frames in a row in
       frame sync, each followed by a time frame and a second marker: the
       seconds of the time frame are loaded.
   * - ``tests/unit/trigger_dropout``
     - One missing edge after a marker has set frame sync, with 0 to 15
       stray bytes before it: the lock holds and the next marker is decoded.
   * - ``tests/unit/trigger_coincidence``
     - Registers (reset values, range checks, read-only, unknown and
       outside addresses). Five rounds of random over flags, host and
       external triggers and ``armed`` against a cycle model of section 4,
       with every record compared (413 records, 283 lost, 107 suppressed),
       a domain reset in mid-traffic and an access in its first free cycle.
       In the last round ``W`` changes 24 times while windows are open. The
       activity of every channel is compared with the window counts of the
       model in every cycle (19,393 cycles). FIFO filled to 128 records, one
       lost when full, a single error repaired by the scrubber, a double
       error counted.
   * - ``runs/ooc_timing_trigger.md``
     - 109.7 MHz against 107 MHz, out of context

Both tests use Icarus. With ``PLANT=1`` the testbench expects the wrong
multiplicity and seconds, and both tests fail. The unit is Verilator ``-Wall``
clean apart from the unused constants of ``blm_pkg``, Yosys maps the record
RAM to one EBR, and the copy check finds six protected blocks with equal
copies. The fault injection run of the whole design, the routed delay from
the timing pad to the capture flip-flops and the unit in its placement regions
have not been run.
