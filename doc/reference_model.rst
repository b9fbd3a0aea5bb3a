.. ============================================================================
.. reference_model.rst : reference model and top-level testbench
.. ============================================================================

==========================================
Reference Model and Top-Level Testbench
==========================================

1 Design
========

The reference model is a C++17 library (``model/ref``, built into
``build/ref/libblm_model.a``) that computes every value the card shows at its
pins and registers, bit for bit, from the Beam-Loss Digitizer Interface,
Channel Processing Arithmetic and the Beam-Loss Digitizer Specification. It
has no knowledge of the RTL. The top-level testbench (``tests/top``) drives
``blm_top`` in Verilator from C++ with pin-level models of the ADCs, the
machine timing stream and an RGMII PHY with its host, and compares what comes
out against the model.

2 Reference Model
=================

2.1 Parts
---------

The parts of the model are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - Part
     - Interface
     - Source
   * - Channel processing
     - ``Channel::step(sample, valid, window_start, unsync)``
     - Channel Processing Arithmetic, all sections, and the first sum after a
       reset from Channel Processor section 6
   * - Beam permit
     - ``Permit``
     - Interface 4.2, Specification 3.3, Beam Permit sections 1 and 5
   * - Timestamp
     - ``TimestampCounter``
     - Interface 2.3, Timing and Trigger 3.3
   * - Coincidence trigger
     - ``CoincidenceTrigger``
     - Channel Processing Arithmetic, "Coincidence trigger", Timing and
       Trigger 4
   * - SECDED codes and RAM words
     - ``secded_check``, ``secded_decode``, ``pack_capture_word``,
       ``pack_recorder_word``, ``pack_fifo_word``
     - Interface 2.4
   * - Recorder word address
     - ``recorder_address``, ``sdram_location``
     - Specification 5.3
   * - Event datagrams and frames
     - ``event_payloads``, ``event_frames``, ``udp_frame``,
       ``parse_udp_frame``
     - Interface 2.5, Capture Buffer 3.2, Event Builder 2
   * - Timing stream
     - ``timing_frame_bits``, ``TimingWaveform``, ``TimingDecoder``,
       ``timing_action``
     - Interface 2.3, Timing and Trigger 3.2
   * - Register protocol
     - ``ProtocolEngine`` over a ``RegisterSpace``
     - Interface 2.6, Protocol Models RP-1 to RP-5 and RP-10
   * - Staging set, permit and mask registers
     - ``CardRegisters``
     - Interface 4.1 and 4.2, Specification 3.4

2.2 Rules the documents leave open
----------------------------------

Where the documents do not fix a rule, the model makes the choice listed in
the following table. Each choice must be confirmed or corrected in the
document that owns the rule.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Subject
     - Model choice
   * - Decimation output
     - The sum of a window is returned with the first sample of the next
       window, whose ``window_start`` is set.
   * - Permit timing
     - The model works per sample. Drop conditions are those of the last
       sample, so the register pipeline of the permit unit is not modelled.
   * - Trigger candidates
     - ``D`` counts samples after the accepted one, so ``D = 0`` suppresses
       nothing, and the five samples in which the record is written count
       from the same sample. A full record FIFO is passed in as the arming
       input being low.
   * - SECDED syndrome past the last data position
     - Reported as uncorrectable. It needs three or more flipped bits.
       ``blm_pkg::secded_decode`` reports it as corrected and leaves the data
       as read, so the two differ only for three or more flips.
   * - Uncorrectable word count of an event
     - Half the samples with bit 15 in each channel, rounded up, because every
       capture word of a slot holds two samples of the event, also when the
       window starts on a later half (Capture Buffer, section 3.2).
   * - IPv4 header
     - Identification 0, don't-fragment set, TTL 64.
   * - Timing stream bytes
     - A byte without its stop bit is dropped and drops frame sync, and the
       next frame found sets it again, as in the RTL. The CRC is sent most
       significant byte first. The generator sends ten idle periods before
       each frame.
   * - Datagrams that are not requests
     - Shorter than 16 bytes, a wrong magic number or bit 7 of the command set:
       no response.
   * - Malformed request
     - Unknown command, more than 64 operations, a length that does not match
       the count, an operation type above 1 or an address that is not a
       multiple of 4: status 3 with no operations and nothing executed.
   * - Open and close
     - Their operations are ignored. The open count starts from 0 after a
       reset. Close does not test the sequence number.
   * - Resets of the protocol
     - ``ProtocolEngine::reset`` is called by the user of the model for
       every reset that RP-2 names, the sample domain reset included, and
       ``CardRegisters::sample_reset`` separately.
   * - Response operations
     - A read that succeeds returns its data. Every other operation echoes the
       request's data field.
   * - Register access rules
     - A read of a write-only register returns 0 with status 0. A write to a
       read-only register is refused (status 3). A staging word reads back its
       field, not sign-extended.

2.3 Unit tests
--------------

``tests/unit/refmodel/run`` builds the library and the tests in
``build/ref``, prints one PASS or FAIL line per test, and then plants each
wrong value of ``model/ref/tests/plants`` in a copy of the model and requires
its test to fail. Expected values are worked by hand, computed with Python's
standard library (CRC-32, CRC-16 and the one's complement sum), taken from a
separate Python reading of the channel arithmetic
(``model/ref/tests/channel_reference.py``, 180,000 samples over 60 random
setting sets), or printed by ``blm_pkg``'s own SECDED functions under
Verilator. The tests are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Test
     - Checks
     - Planted fault that it catches
   * - ``arithmetic``
     - floor shifts, sign extension, saturation, residues
     - shift rounding toward zero
   * - ``baseline``
     - hand-worked accumulator for ``k`` = 2 and 13, hold, invalid samples
     - rounded baseline, hold at ``d >= H``
   * - ``fir``
     - impulse responses, negative rounding, all taps at full scale
     - wrong symmetric tap
   * - ``threshold_permit``
     - ``y > T``, latch, mask, enable, blind, forced drop, re-arm count,
       re-arm refused while a drop condition is present
     - ``y >= T``, re-arm taken during a drop condition
   * - ``decimation``
     - window sums, status and unsynchronized bits, first sum after a reset,
       recorder word
     - sticky unsynchronized flag, first sum without the status bit
   * - ``channel_vectors``
     - Python vectors, every output of every sample
     - filter output divided toward zero
   * - ``secded_known``
     - hand-worked check bits of each code
     - position 4 taken as a data position
   * - ``secded_single``, ``secded_double``
     - every single flip corrected and every double flip detected, for 16
       data words of each code
     - check bit flips flagged, double flips taken as single
   * - ``word_layout``
     - capture, recorder and FIFO word fields, recorder address
     - later sample one bit higher, row field one bit lower
   * - ``pkg_secded_check``, ``pkg_secded_decode``
     - agreement with ``blm_pkg::secded_check`` and ``secded_decode``
     - overall parity without the check bits. The decode test failed on the
       package until its parity was corrected
   * - ``event_header``
     - every header byte of datagram 0, fields of datagrams 21 and 63,
       sample words and flags, a bad word across the ends of an odd window
     - wrapped sequence, datagram flag from the event, samples counted as
       words
   * - ``event_frame``
     - Ethernet, IPv4 and UDP fields, header checksum 0xB355, FCS residue,
       padding, parsing
     - IPv4 total length 8 too long
   * - ``crc``
     - CRC-32 0xCBF43926 and CRC-16 0x29B1 of "123456789", IPv4 checksum
     - polynomial bit changed, in either CRC
   * - ``timing_frame``, ``timing_waveform``, ``timing_decoder``,
       ``timing_effects``
     - frame bytes and CRC, bit order, line levels at the quarter and
       three-quarter points, frame sync by CRC and type, idle bits inside
       and between frames, loss of sync on a CRC error, mid-stream start,
       framing errors, seconds load at the marker, code bits each on their
       own
     - least significant bit first, a 0 high for half a period, sync on any
       type, the beam dump taken from the whole code
   * - ``coincidence``, ``holdoff_lost``, ``external_sources``
     - window counts, multiplicity, rising edge of coinc, hold-off, record
       write, lost and suppressed counts, record fields, external edge,
       source enables
     - level instead of edge (twice), hold-off and record write one short,
       external input always enabled
   * - ``timestamp``
     - marker with and without a time frame, window start, wrap at
       80,000,000
     - marker without a time frame loading the old seconds
   * - ``protocol_execute``, ``protocol_replay``, ``protocol_eviction``,
       ``protocol_operations``, ``staging``
     - response bytes, session number layout, open nonce echoed, replay
       without execution, sequence errors, least recently used eviction with
       replay as a use and sequence error not, close, reset, stop at the
       first failure, malformed requests, staging take-over and apply,
       re-arm count, sample domain reset
     - open count field shifted, replay without the CRC test, most recently
       used evicted, sequence error taken as a use, no stop at a failure,
       apply from another session

3 Top-Level Testbench
=====================

3.1 Structure
-------------

Time is kept in femtoseconds, so the 1,785.7 ps bit period of the ADC lanes
is placed within 1 fs and never accumulates an error. An event queue runs
every event of one instant and then evaluates the model once, if any event
touched a clock. Data pins are not evaluated on their own: the ADC lanes are
set to their level at the current instant before every evaluation, and the
bit clock edges that sample them are events. A clock source has a ppm offset,
Gaussian edge jitter and a stop. The testbench evaluates about 24 times per
sample clock period.

Verilator runs without timing, so the two ECP5 models that need it are
replaced in the testbench build by stand-ins in ``tests/top/sim``. The
``EHXPLLL`` stand-in reports its settings and each reference edge through
DPI, and the testbench writes its outputs and ``LOCK`` with the timing rules
of the behavioral model in ``sim/ecp5``. The ``DELAYF`` stand-in passes its
input through, and the testbench moves the pin that feeds it by the tap
times 25 ps. At start each DELAYF is matched to its pin by raising one pin at
a time. The other models of ``sim/ecp5`` are used as they are.

The models of the testbench are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Behaviour
   * - ADC
     - Samples on each rising edge of ``adc_x_clk`` and sends sample ``k``
       with the pipeline latency, ``data_phase`` after the clock edge, seven
       bits per lane, with skew per lane and a bit clock edge in the middle
       of every bit. The frame clock is high for even samples. The serial
       port decodes writes and answers reads.
   * - Timing stream
     - One period per 25 ns at a chosen phase, with ppm offset, jitter, loss
       and return. Frames are queued and the period in which each event takes
       effect is recorded.
   * - RGMII PHY
     - 1000BASE-T with no internal delay. Receive data is launched 2 ns
       before each RXC edge, with in-band status between frames. Transmit
       data must be stable 1 ns before and 0.8 ns after each TXC edge, the
       preamble must be seven 0x55 and 0xD5, and the gap 12 bytes.
   * - Host
     - ARP request and answer, UDP to and from the card, the register
       protocol as rules RP-6 to RP-9 ask of a host (open nonce, matching on
       session and sequence, a new session after status 2, the re-arm as one
       read and keyed write), retries of the same bytes, and collection of
       event datagrams with their sequence check.

Bring-up to aligned ADCs takes about 1.6 ms of simulated time, most of it
the frequency window that releases the ADC domains. Every scenario except
``clock_stop`` therefore starts from one kept bench, brought up once in the
runner process to the stage it needs (network up, ADC domains released, or
aligned with ``SCAN_DWELL`` 3), and runs in a forked copy of that process.
``latency`` runs first, because it needs the bench before the ``ALIGN``
command. A
copy continues from the same instant with the same models, so every scenario
sees a card that was just brought up. A scenario forks again where it needs
several outcomes from one instant, such as the stages of a reload or the
trials that place an access on a given ``ctrl_clk`` cycle.

Internal signals that the scenarios read are made public by
``tests/top/bench/probes.vlt``: the clocks, the domain resets, the register
bus strobes of each domain, the bridges' view of their domain's reset, the
request bytes into the protocol engine, the timestamp, the trigger strobe
and ``armed``. The start edge of each CLKDIVF model is written through it
before a clock restart. The scenarios use them only to time stimulus and to
watch the ports of a domain in reset, and every expected value comes from
the documents. The ``EHXPLLL`` stand-in can move all outputs of one PLL by
a delay, and the ADC model can stop its bit clock.

3.2 Assumptions
---------------

The testbench relies on the values listed in the following table, which no
document fixes yet. Each is defined once, in ``tests/top/bench/adc.hpp`` or
``tests/top/bench/card_map.hpp``, where the registers that the unit
documents give are kept as well.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Value
     - Assumed
   * - ADC test mode register
     - 0x0D, value 0x08 selects user pattern 1
   * - ADC user pattern registers
     - 0x19 (low byte) and 0x1A (high byte), sent as bits 13 to 0
   * - ADC serial port frame
     - 16-bit instruction (read flag, two length bits, 13-bit address), then
       data bytes, address counting down
   * - ADC pipeline latency
     - 16 sample clocks
   * - Identity register
     - ``0x0000``, a non-zero constant
   * - Event destination
     - ``0x200C`` and ``0x2010`` MAC address, ``0x2014`` IP address,
       ``0x2018`` port, broadcast and port 50001 until written
   * - Card IPv4 address
     - 192.168.1.10 after configuration

3.3 Scenarios
-------------

``tests/top/run`` builds the self-checks and the Verilator model in
``build/top``, or in the folder given with ``--build``, and runs the named
scenarios, or all of them, or with ``--short`` the set marked short. With
``--long`` every scenario runs its long form. The model is built with
``--x-initial unique``, so flops without an initializer start at 0, or at
random values in a bench whose context is given ``+verilator+rand+reset+2``.
Each prints a PASS or FAIL line, and the run ends with
``N passed, N failed``. The ``harness_`` scenarios check the testbench models
against C++ peers without the design, and each of them contains a case that
must be seen to fail (a lane pushed past half a bit, a TXC without its quarter
period). The protocol scenarios list ``tests/cases`` through ``BLM_ROOT``,
which the run script sets. The scenarios are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 18 7 75

   * - Scenario
     - Short
     - Checks
   * - ``harness_lanes``
     - yes
     - every word of 8 channels at four data phases and lane skews up to
       0.33 bit, a DELAYF tap against a skew, the test pattern over the
       serial port
   * - ``harness_timing``
     - yes
     - frames decoded at three sampling phases with 80 ppm and 40 ps jitter,
       event effect period, loss and return
   * - ``harness_clocks``
     - yes
     - edge count at +100 ppm, period spread with jitter, stop
   * - ``harness_pll``
     - yes
     - PLL_L output periods and quarter phase, lock time, loss with lock fall
       and a 10% slower VCO
   * - ``harness_rgmii``
     - yes
     - ARP, open, read, write and a replayed retry against the model engine,
       an event of 64 datagrams equal to the model
   * - ``smoke``
     - yes
     - power-up, ARP, identity register, serial port words and the align
       command, ADC alignment (``BLIND`` 0), one
       host-triggered event compared sample by sample and byte by byte,
       ``trigger_out`` pulse, re-arm, a threshold trip with its pin-to-permit
       latency against 800 ns and against the 17 sample clock edges after the
       capture reference edge (199.1 to 211.6 ns after the frame edge)
   * - ``clock_stop``
     - no
     - permit low within 1 us after the sample clock stops (R2)
   * - ``latency``
     - yes
     - pin-to-permit count on one channel of each ADC, from the reference
       edge (17) and from the edge on which the ADC took the sample. A
       commissioning with the marker transition 20 ps before a rising edge,
       then a reload with it 20 ps after and the stored choice and offset
       pinned in ``PHASE_CONTROL``, which must give the commissioning count
       from the sampling edge, on both divider start edges, with 5 ps of lane
       jitter, 0.2 ns of drift across the edge, sample and ADC domain resets
       and a repeated measurement (R4, S3). Long form: 16 data phases on each
       divider start edge with 20 ps of jitter and 0.2 ns of drift, 20 resets,
       relocks and clock restarts and a repeated measurement each, and the
       unpinned reload one cycle later
   * - ``back_to_back``
     - yes
     - coincidence triggers from one-sample pulses: one in the post-trigger
       part, one in the pre-trigger gap, a train every third sample across
       the arming point, two with no free slot. The accepted trigger sample,
       the lost counts in the next headers, ``TRIGGER_LOST``, and every byte
       of the three events against the model (R5, CS-1, CS-2). Long form: the
       train one sample later, which names the arming cycle
   * - ``protocol``
     - yes
     - every response byte for byte against the model engine: open nonce,
       execute, replay, sequence errors ahead, behind and with another CRC,
       unknown session by each count field, close, stop at the first failure,
       five malformed requests, three datagrams that are not requests, 64
       operations, eviction after a sequence error and after a replay, and the
       cases ``regproto_r1_delayed_copy``, ``regproto_replay_any``,
       ``regproto_stale_open_response`` and ``regproto_rearm_across_reset``
       (R1). Fails when a case file has no scenario
   * - ``protocol_reload``
     - yes
     - ``regproto_boot_count_lost`` and ``regproto_reload_retry`` on two
       fresh cards, the second standing for the first after a reload (S6,
       RP-1)
   * - ``staging``
     - yes
     - two sessions against the model's staging set: take-over by one word,
       refused apply, partial set, second apply, the applied words of both
       channels, and channel 3 tripping at its own threshold and no lower (S1)
   * - ``domain_resets``
     - yes
     - ctrl, ADC A and ADC B host resets during an event readout, which must
       still equal the model, then eth and sample resets that cut one. No
       register strobe, request byte, permit, ``trigger_out``, serial port
       or transmit frame in a reset, the frame on the wire at an eth or ctrl
       reset dropped, the first frame after it answered with status 2, the
       values of Specification 3.4, kept settings, the other ADC aligned, no
       phase alarm. Long form: ADC A held in reset by its stopped bit clock,
       status 2 in the reset and an access in the first cycle after it
   * - ``adc_stop_reset``
     - yes
     - both ADCs aligned (``STATUS`` [6:5] 11, ``BLIND`` 0), then one ADC
       stops its bit clock, frame clock and lanes, and a host reset of its
       domain is written 2 or 20 us later. 60 and 180 us after the write its
       aligned bit reads 0, the other ADC's reads 1 and ``BLIND`` shows its
       eight channels. Each ADC and both gaps, in four copies of the kept
       bench
   * - ``adc_absent``
     - yes
     - PLL_SYS and PLL_L lock and no ADC pin ever toggles, the delay mapping
       pulse included. From zero start values and from four random ones
       (``+verilator+rand+reset+2``, seeds 1 to 4) the first access reads
       ``STATUS`` [6:5] 0, ``REFERENCE`` 0 and ``BLIND`` ``0xFFFF``. Long
       form: seeds 5 to 12, and ``STATUS`` again at 2.2 ms with both ADC
       clocks flagged out of band
   * - ``phy_reset``
     - yes
     - ``phy_reset_n`` high from the first ``eth_tx_clk`` edges after
       configuration, through an eth domain reset and a PLL_SYS lock loss,
       with the session field and ``RESET_COUNT`` 0 after the first ARP
       answer
   * - ``timing_phase``
     - yes
     - 16 stream phases 1.5625 ns apart with 20 ps of edge jitter, each set
       by delaying the PLL_M stand-in: lock on PLL_M, time frame, second
       marker with count 0 against its edge, a timing trigger at its count,
       a marker without a time frame, no CRC or framing error (R7)
   * - ``upsets``
     - yes
     - a single error in channel 5 and a double error in channel 9 injected
       before a host trigger with readout held: scrub write-back counted once,
       the event against the model with both halves of the double-error word
       in bit 15, its datagram and event flags and count, ``CHANNEL_ERRORS``
       after readout (R11). Long form: a single error read out before the
       scrubber reaches it
   * - ``drift``
     - yes
     - sample clock on PLL_M, the oscillator from -100 to +100 ppm and the
       PHY receive clock from +100 to -100 ppm over a readout, register
       requests throughout, the event against the model, datagrams in
       sequence. Long form: the opposite ramps and both constant extremes

The scenarios still planned are listed in the following table, with the
finding or rule each one covers.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Scenario
     - Checks
   * - ``reference_loss``
     - stream loss and return, switch to PLL_L, unsynchronized flags in
       samples and headers, realignment with the kept latency, relock
       (Specification 9)
   * - ``event_rate``
     - 1,000 evenly spaced events per second with no loss, and random
       triggers with the loss reported (R8, release run)
   * - ``recorder``
     - SDRAM model with timing checks, decimated sums against the model,
       freeze, post-dump count limit, readback (R10)
   * - ``boot``
     - SPI flash model, trial boot and golden fallback (R6), and a request
       from before a reload (S6) once the boot count is kept

3.4 Results
-----------

The runs made so far are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Run
     - Result
   * - ``tests/unit/refmodel/run``
     - 28 of 28 tests pass. All 37 planted faults are caught. 50 s. Before
       the package's decoder took its parity over the received word,
       ``pkg_secded_decode`` failed on it, as it should
   * - ``tests/top/run``, ``harness_`` scenarios
     - 5 of 5 pass. Each was also seen to fail on a planted fault in a copy of
       the testbench (ppm sign, VCO not slowing, duty cycles swapped, lanes
       swapped, short preamble)
   * - ``tests/top/run``, ``smoke`` on the integrated ``blm_top``
     - pass in 76 s. ARP at 51.5 us, open nonce echoed, identity
       ``0x424C4D31``, both ADCs aligned at 1,777 us, the event equal to the
       model in all 64 datagrams, re-arm in one request, pin to permit
       210.5 ns (16.84 periods). A copy with two planted
       expectations (wrong source bit, channel 5 one sample late) failed on
       all 64 headers and all 2,048 samples of that channel
   * - ``tests/top/run``, ``clock_stop``
     - pass in 55 s, permit low 358 ns and, in a second run, 238 ns after the
       sample clock stopped
   * - ``tests/top/run`` in full, before the scenarios of this section
     - 7 passed, 0 failed in about 4 min, of which about 2.5 min build the
       Verilator model
   * - ``tests/top/run --short`` on the tree as committed, the new
       scenarios included
     - 12 passed, 3 failed (``protocol``, ``protocol_reload``,
       ``domain_resets``, section 4.1). While ``blm_top`` left the
       ``settings_voted`` port of ``sample_regs`` open, ``smoke``,
       ``latency``, ``back_to_back`` and ``staging`` failed on applied settings
       that read 0
   * - The same on one core (``taskset``), build included, on an earlier
       tree whose ADC domains were released 1 ms sooner
     - 10 min 11 s, of which the Verilator build takes about 5.5 min and the
       scenarios 280 s: ``latency`` 91 s (with the kept bench up to the ADC
       release), ``smoke`` 38 s (with the alignment of the kept bench),
       ``back_to_back`` 50 s, ``protocol`` 14 s, ``protocol_reload`` 3 s,
       ``staging`` 3 s, ``domain_resets`` 25 s, ``timing_phase`` 17 s,
       ``upsets`` 20 s, ``drift`` 19 s. The later release adds about 30 s
   * - ``--long`` forms, on the tree before the ADC release moved
     - ``latency`` passes in 48 min, with alignment at the default
       ``SCAN_DWELL``: 17 edges from the reference edge in all 1,408 trips of
       the 32 points, the commissioning count of 32 edges from the sampling
       edge kept by the pinned reload through 0.2 ns of drift, and the
       unpinned reload one cycle later. ``upsets`` (46 s) and ``drift`` (86 s, four
       ramps) pass. ``back_to_back`` and ``domain_resets`` fail on the rows of
       section 4.1 marked long form
   * - ``--long`` forms on the tree as committed
     - ``latency`` passes in 34 min with ``SCAN_DWELL`` 3 in every
       alignment, ``upsets`` in 34 s and ``drift`` in 65 s. ``domain_resets``
       fails as in section 4.1
   * - Planted expectations, one per new scenario, in a copy of the testbench
     - all nine failed on their plant: ``latency`` expecting 18 edges from the
       reference edge, ``back_to_back`` one more lost trigger in D's header,
       ``protocol`` a wrong identity in the model, ``protocol_reload`` a boot
       count two higher, ``staging`` A's apply accepted, ``domain_resets``
       ``RESET_COUNT`` two higher, ``timing_phase`` the timing trigger one
       count later, ``upsets`` two scrub write-backs, ``drift`` the datagram
       sequence one higher
   * - Trial top with ``clock_gen`` and ``adc_capture``, before ``blm_top``
       was integrated
     - ADC A aligned 527 us after the align command with every lane on tap 72,
       and 320 of 320 samples equal to the ADC model at a lag of 9 clock edges

4 Known Issues
==============

4.1 Design faults found by the scenarios
----------------------------------------

The scenarios that fail on the design are listed in the following table with
the rule they check and what was seen.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Scenario
     - Expected
     - Seen
   * - ``protocol``
     - a request with 65 operations is answered with status 3, the header
       echoed and no operations (Interface 2.6, Control Unit 3.1)
     - no response within 200 us. Every other malformed request is answered
       as the model answers it
   * - ``protocol_reload``
     - after a reload the boot count in the session number is one higher,
       so A's held re-arm is answered with status 2 (RP-1, Specification
       8.6, review case S6)
     - B's session after the reload is ``0x00000000``, the number A had
       before it, and A's re-arm is executed (status 0, two operations),
       because the boot count is tied to 0 until the boot control is built
   * - ``domain_resets``
     - a ``ctrl`` reset changes no port (Specification 3.3)
     - the permit pin falls at the ``ctrl`` reset, as Beam Permit, section 7
       describes. One of the two documents must change
   * - ``domain_resets``
     - an ADC domain reset resumes the read side at the kept offset, and the
       pointer waits for the next detection, so no alarm is raised (ADC
       Capture, sections 1.4 and 6)
     - after an ADC domain reset ``PHASE_STATUS`` goes from ``0x00000613``
       to ``0x00010793``: alarm set, one alarm counted and a new measurement
       running. Seen on both ADCs in one run and on ADC B alone in another.
       The latency is unchanged (``latency``)
   * - ``domain_resets``, long form
     - the first access after an ADC domain reset reads the alignment status
       "aligning" (Specification 3.4)
     - ``STATUS`` reads ``0x00000007`` (aligned, calibrated, frame locked,
       samples not yet valid) in the first cycle after the bridge sees the
       release of ADC A held in reset by its stopped clock
   * - ``adc_absent``, long form
     - ``REFERENCE`` is 0 from configuration, so the sample domain is
       released on PLL_L (Control Unit 7)
     - with random start values of seed 9, ``REFERENCE`` reads 1 at the first
       access, the sample domain waits for PLL_M, which has no reference, and
       ``BLIND`` is answered with status 2. The write strobe of ``REFERENCE``
       has no initializer and starts at 1. Verilator applies the ``ctrl``
       reset, asserted from time zero, only at the first ``ctrl_clk`` edge,
       and the setting takes the write on that edge
   * - ``back_to_back``, long form
     - the new slot arms 1,024 samples after its first sample, which is
       A + 1,025 or A + 1,026, so a candidate at A + 2,050 is accepted
       (Capture Buffers, sections 3.1 and 7)
     - with candidates every third sample, A + 2,049 is lost and A + 2,052
       accepted in the first train, and A' + 2,050 is lost and A' + 2,053
       accepted in the second. The slot arms at least one sample late. Every
       event still holds fresh samples only

4.2 Limits of the top-level testbench
-------------------------------------

A host reset starts once the protocol engine has been idle for 2,048
``ctrl_clk`` cycles and is held for 16, so the bridge sees the domain in
reset for about 20 cycles. A request of one operation takes 24 bytes, one a
cycle, before its first access, so no register access can meet a host reset
or the first cycle after it. The earliest access after an ADC host reset
lands 126 cycles after the first cycle seen released. The long form of
``domain_resets`` therefore holds ADC A in reset by stopping its bit clock,
which gives status 2 in the reset and the first-cycle access. A sample,
``eth`` or ``ctrl`` reset also frees every session (RP-2), and no reset of
the sample domain can be prolonged without touching ``ctrl_clk``, so the
first access to the sample domain comes from a session opened after the
reset, 193 cycles after the release. Status 2 in a sample reset and its
first cycle are covered by the unit tests ``event_reset``,
``trigger_coincidence`` and ``control_bridge`` only.

The ``EHXPLLL`` stand-in drops LOCK when two reference periods differ by
1%, so ``timing_phase`` keeps the stream's edge jitter at 20 ps. Its outputs
follow each reference edge, so jitter of the rising edges also moves the
sample clock, and only the falling edges are jittered against it.

Samples that reach the capture buffers before ``sample_valid`` rises are
taken at a latency that is not yet set, so the kept bench waits 30 us after
``BLIND`` reads 0 before any scenario triggers an event.

4.3 Documents
-------------

Two documents disagree, and the model follows the Protocol Models rules. The
interface, section 2.6, answers an open with sequence number 0, while RP-6
echoes the host's nonce in that field. The design echoes the nonce, and a
nonce of 0 gives the same response under both. RP-2 counts a sample domain
reset as a reset of the session table, which the Specification, section 3.3,
lists only for the ``eth`` domain. The model restarts the open count at every
reset, while the control unit clears it only at a ``ctrl`` reset (RP-3), so
``protocol`` compares the session opened after a sample reset field by field.

The values of section 3.2 are placeholders that the smoke scenario happens
to share with the design, and they must be replaced by the interface
document's registers when it lists them. The testbench applies no delay for
a DELAYF on the ``timing`` or ``trigger_in`` pin, and it has no SDRAM or SPI
flash model yet. ``smoke`` and ``clock_stop`` run without drifting clocks or
jitter.
