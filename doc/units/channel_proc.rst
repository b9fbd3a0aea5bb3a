.. ============================================================================
.. channel_proc.rst : channel processor and sample-domain registers
.. ============================================================================

========================================
Channel Processor and Sample Registers
========================================

1 Design
========

Each of the 16 ``channel_proc`` instances runs on ``sample_clk`` and takes one
14-bit sample with its mod-3 residue every cycle. It subtracts a baseline,
shapes the difference with the 11-tap symmetric filter, compares the result
with the threshold and sums 80 differences for the post-mortem recorder. The
arithmetic is the one of the channel processing document, bit for bit.

The baseline accumulator is the only state that feeds back. It is held in
three copies (``copy_a``, ``copy_b``, ``copy_c``). Every copy votes the three
accumulators, adds the increment of the current sample and registers the
result, so each copy is one voter and one 30-bit adder. The increment is
computed once for the three copies from the checked sample, the voted
accumulator and the voted settings. With ``B = {b, f}``, where ``f`` holds the
16 fraction bits, the bits ``{x + ~b, ~f}`` are ``x * 2^16 - B - 1``, so the
update term is::

   (x * 2^16 - B) >>> k = ({x + ~b, ~f} >>> k) + (f mod 2^k == 0)

which needs one 15-bit adder, one shifter and no subtraction of ``B`` in the
loop. The hold test ``d > H`` is made once, as ``b < x - H``, so the loop holds
one compare. A held or invalid sample gives an increment of 0, and the copies
then reload their vote. Everything else in the channel is sample pipeline, and
every value in it carries a residue, so an upset in it can affect only the
samples in flight.

The channel takes its applied settings as one voted set (``settings``). The
three copies are held and voted in the channel's own bank in ``sample_regs``,
which is placed next to the channel and uses the same vote for readback and
scrub (section 7.5). The six coefficients go to the multipliers, the hold
level and the shift to the baseline logic, and the threshold to both flag
circuits.

The filter adds the two samples of each symmetric tap pair in LUTs and forms
the six products ``c0 p0`` to ``c5 p5`` on six MULT18X18D (96 for the device).
The products are added in two register stages into the full sum ``s``. The
widths follow from the ranges. ``|d|`` is at most 16,383, a pre-added pair at
most 32,766, a product at most ``2^17 x 32,766 < 2^32`` (33 bits), a pair of
products under ``2^33`` (34 bits) and ``s`` at most 23,620,878,336, under
``2^35`` (36 bits). The threshold test is ``(s >>> 16) > T`` on the 20 bits
``s[35:16]``. Saturation to 20 bits cannot change the result because
``|s >>> 16|`` never exceeds 360,426, so the positive limit 524,287 is never
reached and a threshold of ``0x7FFFF`` is never exceeded.

2 Ports
=======

The ports of ``channel_proc`` are listed in the following table.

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
     - sample domain reset, one per copy, and bit 0 resets the pipeline
   * - ``sample_data``
     - 14
     - in
     - two's complement sample
   * - ``sample_residue``
     - 2
     - in
     - ``sample_data mod 3``
   * - ``sample_valid``
     - 1
     - in
     - the ADC is aligned
   * - ``sample_unsync``
     - 1
     - in
     - the sample is not locked to the machine reference
   * - ``decim_strobe``
     - 1
     - in
     - high with the first sample of a decimation window, one cycle in 80
   * - ``settings``
     - 148
     - in
     - ``channel_settings_t``, the applied settings as voted in the channel's
       bank
   * - ``over``
     - 2
     - out
     - two equal over-threshold flags, computed separately
   * - ``blind``
     - 2
     - out
     - two equal flags, the sample of the input register is not aligned
   * - ``decim_sum``
     - 24
     - out
     - sum of the last window, held until the next one
   * - ``decim_unsync``
     - 1
     - out
     - unsynchronized flag of the last sample of the window
   * - ``decim_error``
     - 1
     - out
     - an invalid sample or a residue mismatch in the window
   * - ``decim_valid``
     - 1
     - out
     - one cycle with every new sum

The signals ``sample_unsync`` and ``decim_strobe`` belong to the sample that
arrives in the same cycle. ``decim_sum`` takes its new value one cycle before
``decim_valid``, and ``decim_unsync`` and ``decim_error`` take theirs with
``decim_valid``.

3 Stages and Latency
====================

The stages are listed in the following table with their cycle counts. The
counts are the localparams of ``channel_pkg``, and the testbench reads them
from there.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Stage
     - Cycles
     - Registers
   * - Baseline subtraction (``BASELINE_STAGES``)
     - 2
     - input register with the residue check, difference ``d`` with the
       baseline update
   * - Filter (``FIR_STAGES``)
     - 4
     - pre-added pairs, products, three pair sums, full sum
   * - Compare (``COMPARE_STAGES``)
     - 1
     - the two over flags
   * - Channel OR and permit (``PERMIT_STAGES``)
     - 2
     - per permit copy, the drop conditions, then the permit register
   * - Pad vote
     - 0
     - combinational
   * - Channel input to permit pin (``PERMIT_LATENCY``)
     - 9
     -

A decimated sum appears on ``decim_valid`` ``DECIM_LATENCY`` = 3 cycles after
the strobe of the first sample of the next window.

With ``c0 = 0x10000`` and the other coefficients 0 the filter adds no group
delay, so the permit falls 9 cycles after the sample reaches the channel.
The following table compares the stages with the budget of the Beam-Loss
Digitizer Architecture, section 3.4.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - Stage
     - Budget
     - Used
   * - Serial transfer, alignment buffer (capture)
     - 7
     - 7
   * - Baseline subtraction
     - 2
     - 2
   * - FIR pipeline
     - 6
     - 4
   * - FIR group delay, worst coefficient set
     - 10
     - 10
   * - Compare, channel OR, permit registers and pad vote
     - 4
     - 3
   * - Total, against 64 cycles
     - 29
     - 26

The residue checks add no cycle. With the unit tap at position 0 the group
delay is 0 and the total is 16 cycles (200 ns).

4 Residue Checks
================

A sample enters with ``r = x mod 3``. The channel carries a residue next to
every value of the sample path and never recomputes a carried residue from
the value itself. The checks are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Where
     - Check
     - On failure
   * - Input register
     - ``x mod 3 = r``
     - the sample is invalid, with ``d = 0``, no baseline update, no over
       flag and its window flagged
   * - Pre-added pairs
     - ``p_i mod 3 = r(d_a) + r(d_b)`` for all six
     - both over flags of that output are blocked
   * - Full sum
     - ``s mod 3 = sum of r(c_i) r(p_i)``
     - both over flags of that output are blocked
   * - Decimated sum
     - ``sum mod 3 = sum of r(d)``
     - ``decim_error`` is set on that sum

The residue of ``d`` is ``r - (b mod 3)``, with ``b`` taken from the voted
baseline. The pairs are checked before the multipliers because an error
multiplied by a coefficient that is 0 mod 3 keeps the residue of the product.
The coefficients themselves are voted, so they need no residue. The residue
``r(c_i) r(p_i)`` of each product is registered with the product and added
as the products are, pair by pair. A single flipped bit changes a value by
``2^j``, which is never 0 mod 3, so every single upset of a checked register
is caught.

The full-sum check is shared by the two flag circuits. It can only block the
flags, so a transient in it cannot set a trip. The decimated sum is checked in
the output register, one cycle after it is loaded, so an upset in the window
accumulator or in the held sum before ``decim_valid`` is flagged.

The baseline update of a sample uses the input register and its check in the
same cycle, so a corrupted sample never enters the accumulators. A sample
that fails its check is dropped, which leaves the baseline one update behind
the unflipped run. That difference decays with the averaging time constant
of ``2^k`` samples. The increment is shared by the three copies, so a
transient in its logic moves all three accumulators once in the same way, and
the difference decays likewise.

5 Registers Without a Check
===========================

The registers of the sample path that carry no residue are listed in the
following table with the effect of one upset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Effect of one upset
   * - Valid pair (``g_valid``)
     - Both are needed. A 0 that becomes 1 has no effect, and a 1 that
       becomes 0 drops one sample as invalid.
   * - Blind pair (the valid pair inverted)
     - The permit needs both, so one flag drops nothing. A flag that clears
       during a blind period is ignored for one cycle.
   * - Check flags (``difference_good`` to ``full_sum_good``)
     - A 1 that becomes 0 blocks one over flag. A 0 that becomes 1 passes
       one output whose own sample was dropped, computed from its other ten
       samples.
   * - Over flags (``over[1:0]``)
     - A trip needs both, so one flag sets nothing. A flag that clears
       during a real excursion delays the trip by one sample.
   * - Strobe pipeline (``strobe_q``, ``difference_strobe``)
     - A window boundary appears or disappears, so one or two sums cover
       the wrong samples without a flag.
   * - Unsynchronized pipeline (``unsync_q``, ``difference_unsync``,
       ``last_unsync``)
     - One sum carries the wrong unsynchronized bit.
   * - ``window_error``, ``total_error``
     - One sum carries the wrong error bit.
   * - Held sum after ``decim_valid`` (``decim_sum``, ``decim_unsync``,
       ``decim_error``, ``decim_valid``)
     - The last sum read back is wrong until the next window, or the recorder
       gets one word more or less.

6 Special Cases
===============

While ``sample_valid`` is low every sample is invalid and both ``blind`` flags
are high. A sample whose residue does not match is also invalid but does not
make the channel blind.

The first sum after a reset covers a partial window and always has
``decim_error`` set. A window sum carries the unsynchronized flag of its last
sample and the error bit when any of its samples was invalid. The window
accumulator and the difference register are not reset. The accumulator
restarts at the next strobe, and the difference register is cleared by every
invalid sample, which holds it at 0 while the domain is in reset.

An upset in one copy of the applied settings is outvoted in the channel's
bank, whose vote feeds the channel, the readback and the scrub, until the
scrubber of ``sample_regs`` rewrites the copy.

The two flag circuits take the threshold from the one vote in the bank. A
configuration upset in that vote or in its route to the channel can therefore
reach both flags until the next reload, as in the other shared datapath logic.

7 Sample-Domain Registers
=========================

7.1 Function
------------

``sample_regs`` answers the windows ``0x1000-0x107F``, ``0x1100-0x12FF`` and
``0x1300-0x133F`` on ``sample_clk``. It holds the staging set, the applied
settings of the 16 channels, ``CHANNEL_ENABLE``, ``TRIP_MASK``, the re-arm
counter and the staging owner. The permit registers of ``0x1040-0x107F`` are
described with the permit.

Every access is answered with ``reg_ready`` three cycles after its
``reg_valid``. Accesses to other addresses get no answer. Inside the windows
an address without a register, a read of a write-only register and a write
to a read-only register are answered with status 1.

The staging set records the master that wrote it and a written mask of its
nine words. A staging write from the owner sets its bit in the mask. A write
from any other master clears the mask, sets only its own bit and makes that
master the owner. ``APPLY`` is accepted only from the owner with all nine
bits set. It then clears the mask and writes the vote of the staging set into
the three copies of the selected channel in three field groups, timed so that every
sample is processed wholly with the old set or wholly with the new one
(section 7.6). Any other apply is answered with status 3 and changes nothing.
The outcomes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Case
     - Status
     - Effect
   * - Owner wrote all nine words since the last apply
     - 0
     - channel updated, mask cleared
   * - Owner wrote fewer words (a threshold alone, say)
     - 3
     - none
   * - Apply from another master
     - 3
     - none
   * - Second apply without new writes
     - 3
     - none

7.2 Staging set
---------------

The registers of the staging window are listed in the following table. The
staging words read back the vote of their three copies.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 12 46

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x1000``
     - ``STAGE_COEF0`` to ``STAGE_COEF5``
     - RW
     - 0
     - [17:0] coefficient, words ``0x1000`` to ``0x1014``
   * - ``0x1018``
     - ``STAGE_THRESHOLD``
     - RW
     - 0
     - [19:0] threshold
   * - ``0x101C``
     - ``STAGE_HOLD``
     - RW
     - 0
     - [15:0] hold level
   * - ``0x1020``
     - ``STAGE_SHIFT``
     - RW
     - 0
     - [3:0] shift
   * - ``0x1024``
     - ``APPLY``
     - W
     - \-
     - [3:0] channel
   * - ``0x1028``
     - ``STAGE_STATUS``
     - R
     - 0
     - [8:0] written mask (bit ``i`` for word ``0x1000 + 4i``), [18:16] owner

7.3 Applied settings
--------------------

Channel ``c`` occupies the eight words from ``0x1100 + 0x20 c``, listed in the
following table. Fields are returned as stored, without sign extension. A
read returns the vote of the three copies in the channel's bank, which is the
set the channel uses, so an upset in one copy is never visible. After configuration every channel
holds ``c0 = 0x10000``, the other coefficients 0, threshold ``0x7FFFF``, hold
level ``0x7FFF`` and shift 8.

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Offset
     - Access
     - Fields
   * - ``0x00`` to ``0x14``
     - R
     - [17:0] ``c0`` to ``c5``
   * - ``0x18``
     - R
     - [19:0] threshold
   * - ``0x1C``
     - R
     - [15:0] hold level, [19:16] shift

``CHANNEL_ENABLE`` and ``TRIP_MASK`` also read back the vote of their copies.

7.4 Last decimated sums
-----------------------

Channel ``c`` has one read-only word at ``0x1300 + 4c`` with the fields of the
SDRAM word, [23:0] sum, [24] unsynchronized and [25] error. It is the held
output of the channel and changes once a microsecond.

7.5 Setting banks
-----------------

The staging set and the permit masks are held in two ``tmr_setting_bank``
instances. The applied settings are held in one bank per channel
(``g_channel[c].bank``, module ``sample_regs_channel``), which is placed next
to its channel. The bank votes its three copies once and sends the voted set
to the channel on ``settings``. The banks are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 24 24

   * - Bank
     - Instances
     - Words
     - Width
     - Host write
     - Vote for scrub and readback
   * - ``stage_bank``
     - 1
     - 9
     - 20
     - staging write
     - ``sample_regs``, 148 stored bits
   * - ``g_channel[c].bank``
     - 16
     - 8
     - 18 or 20
     - accepted ``APPLY``, by field group
     - the bank, 148 bits, also sent to the channel
   * - ``mask_bank``
     - 1
     - 2
     - 16
     - ``CHANNEL_ENABLE``, ``TRIP_MASK``
     - ``sample_regs``

The applied settings were first held in three banks, one per field group,
each holding that group for all 16 channels. Those banks were placed as one
block of about 13,000 cells, and its read multiplexer, its word enables and
the three copies of all 2,368 applied bits leaving it for the channels could
not be routed. The settings are therefore split by channel.

The channel banks first sent their three copies to votes inside the channel,
and the channel returned its vote for scrub and readback. These 592 nets per
channel, 9,472 in all, were among the most congested wires when the full
design was routed. A channel bank serves one channel and is placed next to
it, so it now votes its copies itself and sends one voted set of 148 nets.
It is the voter next to the consumer that the Beam-Loss Digitizer
Architecture, section 7, asks for.

A ``tmr_setting_bank`` holds its words in three copy modules (``copy_a``,
``copy_b``, ``copy_c``). Every flop of a copy takes D from the copy's write bus and has a
clock enable per word, so a stored bit needs no logic of its own. The bus of
copy ``k`` carries the host data of copy ``k`` in a host write cycle and the
scrub register otherwise. A host write loads all three copies of its word in
one cycle, with one strobe per copy from the protected request logic.

A triplicated sequencer in the copies walks the words and rewrites one copy
at a time, all words of copy a, then of copy b, then of copy c, two cycles a
word. It keeps the word as an index and as a one-hot select that steps with
it, so the word enables and the multiplexer select are a vote of flops. In
the select cycle the word multiplexer registers the voted word into the scrub
register. In the write cycle the copy being scrubbed loads it.
Because only one copy is written in a cycle, an upset of the scrub register,
of the multiplexer or of the vote corrupts at most one copy, which the vote
masks and the next pass corrects. The scrub write is dropped and retried in
these cases:

* a host write reached the same word in the select cycle,
* a host write reaches any word of that copy in the write cycle, which
  occupies the bus,
* the multiplexer served a register read in the select cycle.

The multiplexer also serves readback. A read of a bank word registers its
vote in the cycle after the request capture, and the response takes it in the
next cycle, so the answer keeps its latency of three cycles. The channel banks
read back the same way.

A channel bank holds the eight words of section 7.3 in the settings layout.
Its three copies load from one write bus in the bank, which carries the apply
bus in the cycle of a field group and the bank's own vote otherwise. The
coefficient words share the enable term of the coefficient strobe, and the
threshold word and the hold and shift word have their own, so each field
group of an apply is written in its own cycle (section 7.6). The banks share
the following parts, driven in ``sample_regs``:

* the apply bus (``apply_data``, 148 bits), which carries the vote of the
  staging set, with the coefficients and the threshold taken from the vote
  of the fields held in the apply pipeline,
* the vote of the three copies' field group strobes (``apply_group``), which
  switches the write bus of every bank to the apply bus for that group,
* one triplicated sequencer (``applied_scrub``), which sends each copy its
  word strobes and nothing else.

Each copy of a bank loads the apply bus on its own copy's strobe when its
channel is selected. A strobe upset in one copy leaves the group vote
unchanged, so that copy reloads its own vote and nothing is written.

The sequencer walks the eight words of copy a, then of copy b, then of copy
c, one cycle a word, and every bank rewrites that word of that copy from its
own vote in the same cycle. Only one copy is written in a cycle, so an upset
of the write bus or the vote spoils at most one copy, which the vote masks
and the next pass corrects. The step waits while any field group is on the
apply bus, so a word is never scrubbed in the cycle in which an apply writes
it. Register reads do not delay the scrub.

The applied settings used to share three buses, one per copy, which carried a
field group or the scrub word. The scrub word was read from one bank's vote
and reached every bank through an OR of the 16 banks. The 444 bus nets each
reached all 16 banks, and with the scrub loop across the device they were the
most congested nets of the full route. The apply bus now has 148 nets and the
scrub stays inside each bank.

Each channel bank has its own word multiplexer on its vote and its own read
register behind it. The multiplexer output is zero unless its channel is
selected, so the channels meet in an OR. A read of an applied word selects by
word inside every channel first and across the channels afterwards.

Without reads or writes a pass of a ``tmr_setting_bank`` takes ``6 x words``
cycles, and a pass of the applied settings ``3 x 8`` cycles in every channel
at once. An ``APPLY`` holds the applied scrub for three cycles. The scrub
periods are listed in the following table, against the 100 us (8,000 cycles)
required for every copy.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Bank
     - Cycles a pass
     - Time at 80 MHz
   * - applied settings, all channels
     - 24
     - 0.3 us
   * - ``stage_bank``
     - 54
     - 0.68 us
   * - ``mask_bank``
     - 12
     - 0.15 us

The cost of the applied settings of all 16 channels (2,368 bits, each held in
three flops) is listed in the following table, from ``sample_regs``
synthesized alone with ``synth_ecp5 -nowidelut``.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - LUT4
     - Flops
   * - Channel copies: clock enables
     - 384
     - 7,104
   * - Channel write buses
     - 2,368
     - 0
   * - Channel word multiplexers
     - 1,600
     - 0
   * - Channel read registers, read selects and OR
     - about 120
     - 320
   * - Apply bus vote of the held fields
     - 132
     - 0
   * - Sequencer
     - 93
     - 30
   * - Votes in the channel banks
     - 2,368
     - 0

The write bus in each bank takes one LUT4 per bit, because every stored bit
chooses between the apply bus and its own vote. It replaces the three shared
buses (444 LUT4), so ``sample_regs`` grows by about 1,800 LUT4 in exchange
for the routing. The bank vote takes one LUT4 per bit. It replaces the votes
in the channel, where the coefficients, the hold level, the shift and the two
threshold votes took 162 LUT4, so the design saves about 15 LUT4 per channel
(section 10). ``tmr_setting`` needs about 6 LUT4 per bit in its three copies,
because every copy flop takes a five-input function, and a readback
multiplexer beside it.

7.6 Apply timing
----------------

An accepted ``APPLY`` writes the settings of the channel in three field
groups. Each group reaches the channel in the cycle in which the first sample
of the new set reaches the register whose value it is used with, so every
sample is processed wholly with the old set or wholly with the new one. That
first sample is the one on ``sample_data`` two cycles after the ``reg_valid``
of the ``APPLY``. The groups are listed in the following table, with cycle 0
the ``reg_valid`` cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 22 34 20

   * - Fields
     - Applied words
     - Used with
     - New from cycle
   * - hold level, shift
     - ``0x1C``
     - input register, in the baseline update
     - 3
   * - ``c0`` to ``c5``
     - ``0x00`` to ``0x14``
     - pre-added pairs, at the multipliers
     - 5
   * - threshold
     - ``0x18``
     - full sum, at the compare
     - 8

The delays of the second and third group after the first are
``COEF_APPLY_DELAY`` (``BASELINE_STAGES``, 2 cycles) and
``THRESHOLD_APPLY_DELAY`` (``BASELINE_STAGES + FIR_STAGES - 1``, 5 cycles) of
``channel_pkg``, so they follow any change of the stage counts. The sample
path and its latencies in section 3 are unchanged. A set applied before the
step of the first new sample (``Channel::apply`` of the reference model)
gives the same outputs, bit for bit.

The apply pipeline is held in ``sample_regs_copy``. Each of its five stages
loads the vote of the stage before it in the three copies, so an upset lasts
one cycle. Each copy strobes only its own copy of every channel bank, and the
apply bus is switched by the vote of the strobes, so an upset of a strobe
makes one copy reload its own vote or miss the new set, which the bank's vote
masks and the scrubber repairs. The channel number and the coefficients and threshold of
the later groups are held in each copy from the cycle of the first group
until the third group is written. In every other cycle they reload from the
request and the staging set, so they need no scrubber. A staging write that follows
the answer of the ``APPLY`` at once therefore changes the staging set but not
the set being applied.

The pipeline and the held fields have no reset. A sample domain reset that
begins in cycle 3 or later lets an accepted ``APPLY`` finish, and the channel
gets the whole new set. A reset that begins in cycles 0 to 2 drops the
``APPLY``, and the channel keeps its old set.

The answer still comes in cycle 3, and a read of the applied words returns
the bank's vote. A read whose ``reg_valid`` falls in cycles 4 to 6 could
therefore return the old threshold with the new coefficients. The bridge
handshake of the control unit needs several synchronizer delays in each
direction before the next access reaches the domain, so such a read cannot
occur through the bridge.

``tests/unit/channel_applymix`` runs ``sample_regs`` with two channels against
the reference model. It applies sets at 24 cycle offsets across the pipeline
depth relative to a full-scale step: zero coefficients with a low threshold,
which must never trip, a tripping set after a quiet one, whose first trip must
fall exactly on the first new sample, and random sets on random full-scale
samples. Every difference, full sum, over flag and decimated sum of both
channels must equal the model. It also resets the domain 0 to 8 cycles after
an ``APPLY`` and checks that the channel ends with one whole set.

8 Protected Bits
================

The protected bits are counted in the following table. Every bit is held in
three flops.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Block
     - Dynamic
     - Setting
     - Instances
   * - Baseline accumulator
     - 30
     - \-
     - 16 channels
   * - Applied settings
     - \-
     - 148
     - 16 channels
   * - Staging set
     - \-
     - 148
     - 1
   * - ``CHANNEL_ENABLE``, ``TRIP_MASK``
     - \-
     - 32
     - 1
   * - Staging owner, written mask, re-arm counter
     - 28
     - \-
     - 1
   * - Request strobes (staging, apply, re-arm, two masks) and the apply
       write
     - 6
     - \-
     - 1
   * - Apply pipeline
     - 5
     - \-
     - 1
   * - Held channel, coefficients and threshold of an apply
     - 132
     - \-
     - 1
   * - Bank sequencers (applied settings, staging, masks)
     - 34
     - \-
     - 1
   * - Total
     - 685
     - 2,548
     -

9 Reset of the Sample Domain
============================

A reset of the sample domain alone clears the baseline accumulators, the
filter history and the pipeline, so both ``over`` flags fall and both
``blind`` flags rise. The first sum after the reset is flagged. In
``sample_regs`` it clears the staging owner, the written mask, the request
strobes and ``REARM_COUNT``, drops an access in progress and restarts the
bank sequencers at word 0 of copy a. An ``APPLY`` in progress finishes or is
dropped as section 7.6 describes. Staged words, applied settings and the
masks keep their values, since they return to their reset values only at
configuration. An access in the first cycle after the release is answered
normally.

10 Resources
============

Each unit synthesized alone (``synth_ecp5 -nowidelut``) gives the figures in
the following table, with a carry cell counted as two LUT4. The first column
is the design with the settings voted inside the channels, the second with
the votes and the scrub in the channel banks.

.. list-table::
   :header-rows: 1
   :widths: 24 12 16 16 12 10 10

   * - Unit
     - Instances
     - LUT4, channel vote
     - LUT4, bank vote
     - Flops
     - MULT18
     - CCU2C
   * - ``channel_proc``
     - 16
     - 1,282
     - 1,120
     - 827
     - 6
     - 243
   * - ``sample_regs``
     - 1
     - 4,837
     - 8,932
     - 8,775
     - 0
     - 32
   * - Total
     -
     - 25,349
     - 26,852
     - 22,007
     - 96
     -

In a channel the three baseline copies take 62 LUT4 each and the two flag
circuits 23 each. The largest parts of the channel level are the residue
logic (about 300 LUT4), the five adders of the products (174), the increment
shifter (about 100) and the five pre-adders (80). In ``sample_regs`` the
applied settings take about 7,000 LUT4, of which 2,368 are the write buses
of the channel banks, 2,368 their votes and 1,600 their word multiplexers
(section 7.5). With the three shared buses and the central scrub,
``sample_regs`` gave 7,070 LUT4, 32 CCU2C and 8,841 flops. The place and route figures of the ``ooc_channel_proc``
run record (1,260 LUT4 and 810 flops for ``channel_proc``) predate both
columns. Before the applied settings were split by channel, ``sample_regs``
gave 4,793 LUT4 and 8,789 flops.
