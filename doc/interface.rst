.. ============================================================================
.. interface.rst : ports, registers and data formats
.. ============================================================================

=====================================
Beam-Loss Digitizer Interface
=====================================

1 Device Ports
==============

The top level ``blm_top`` has the ports listed in the following table. Pin,
bank and I/O standard of each port are given in the Pin and Bank Plan.
Differential ports are named by their positive leg, and
the negative leg carries the suffix ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Width
     - Dir
     - Function
   * - ``adc_a_data``
     - 16
     - in
     - ADC A data lanes, LVDS. Lane ``2c`` carries bits 13 to 7 of channel
       ``c``, lane ``2c+1`` bits 6 to 0
   * - ``adc_a_dco``
     - 1
     - in
     - ADC A bit clock, 280 MHz, LVDS, drives the bank edge clock
   * - ``adc_a_fco``
     - 1
     - in
     - ADC A frame clock, 40 MHz, LVDS, captured as a ninth lane
   * - ``adc_a_clk``
     - 1
     - out
     - 80 MHz sample clock to ADC A, LVDS
   * - ``adc_a_spi_sck``, ``adc_a_spi_csn``
     - 1, 1
     - out
     - ADC A serial port clock and chip select, LVCMOS25
   * - ``adc_a_spi_sdio``
     - 1
     - inout
     - ADC A serial port data, LVCMOS25
   * - ``adc_a_reset``
     - 1
     - out
     - ADC A reset, active high, LVCMOS25
   * - ``adc_b_*``
     - as A
     - as A
     - ADC B, channels 8 to 15
   * - ``timing``
     - 1
     - in
     - machine timing stream, 40 MHz, LVDS, on the PLL_M input pin
   * - ``osc_sys``, ``osc_local``
     - 1, 1
     - in
     - 25 MHz local oscillator on the PLL_SYS and PLL_L input pins,
       LVCMOS33
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - 1, 1, 4
     - out
     - RGMII transmit, LVCMOS33
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - 1, 1, 4
     - in
     - RGMII receive, LVCMOS33, ``rgmii_rxc`` on a primary clock pin
   * - ``phy_mdc``, ``phy_mdio``, ``phy_reset_n``
     - 1, 1, 1
     - out, inout, out
     - PHY management and reset, LVCMOS33. ``phy_reset_n`` is high from the
       end of configuration and held low by a board pull-down while the device
       configures, assumed longer than the PHY's minimum reset pulse of 10 ms
       (assumption). No domain reset changes it
   * - ``sdram_clk``
     - 1
     - out
     - SDRAM clock, 100 MHz, LVCMOS33
   * - ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,
       ``sdram_we_n``
     - 1 each
     - out
     - SDRAM control, LVCMOS33
   * - ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
     - 2, 13, 4
     - out
     - SDRAM bank, address and byte masks, LVCMOS33
   * - ``sdram_dq``
     - 32
     - inout
     - SDRAM data, LVCMOS33
   * - ``flash_csn``, ``flash_mosi``, ``flash_miso``
     - 1, 1, 1
     - out, out, in
     - configuration flash on the bank 8 configuration pins, clock through
       USRMCLK, LVCMOS33
   * - ``reload_n``
     - 1
     - out
     - drives PROGRAMN on the board, open drain, LVCMOS33
   * - ``permit``
     - 1
     - out
     - beam permit to the machine protection interlock, high is permitted,
       LVCMOS33
   * - ``trigger_in``
     - 1
     - in
     - external trigger, rising edge, LVCMOS33
   * - ``trigger_out``
     - 1
     - out
     - 100 ns pulse on every accepted trigger, LVCMOS33
   * - ``led``
     - 4
     - out
     - status LEDs, LVCMOS33

2 Data Formats
==============

Multi-byte fields on the network are big-endian. Bit 0 is the least
significant bit.

2.1 ADC lanes
-------------

Each ADC sends every channel on two lanes in byte-wise two-wire mode at
560 Mb/s, seven bits per lane per sample, most significant bit first. The
samples are 14-bit two's complement. The frame clock is high during the seven
bit periods of even samples and low during odd samples. At alignment the ADC
is set to its user test pattern ``0x3870`` (``1110000`` on every lane).

2.2 Sample residue
------------------

Every sample carries a 2-bit residue from the point where it is assembled
from its lanes. The residue of a signed value ``v`` is ``v mod 3`` in the
range 0 to 2 (``-1`` has residue 2). The channel processor checks residues
before a sample can set a trip or update a baseline.

2.3 Timing stream
-----------------

The timing stream is a 40 MHz clock whose every period starts with a rising
edge. A period that is high for 25% of its length carries a 0 and one that is
high for 75% carries a 1. The line idles at 1. Bytes are sent as a start bit
(0), eight data bits most significant first and a stop bit (1). A frame is
eight bytes, listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Byte
     - Field
     - Meaning
   * - 0
     - type
     - ``0x01`` time, ``0x02`` event
   * - 1 to 4
     - argument
     - time frame: seconds value that applies at the next second marker
   * - 5
     - code
     - event frame: ``0x01`` second marker, ``0x10`` beam dump, ``0x20``
       trigger
   * - 6 to 7
     - CRC
     - CRC-16 (polynomial ``0x1021``, initial value ``0xFFFF``, no
       reflection, no final XOR) of bytes 0 to 5

An event takes effect at the rising edge that follows the stop bit of byte 7.
At a second marker the seconds field loads the value of the last time frame
and the sample count restarts at 0.

2.4 SECDED codes
----------------

Every RAM word is protected by an extended Hamming code. Data bit ``i`` is
placed at the ``i``-th codeword position, counted from 1, that is not a power
of two. Check bit ``j`` below ``r`` is the XOR of the data bits whose position
has bit ``j`` set, and check bit ``r`` is the XOR of all data bits and the
other check bits. The decoder corrects a single error and flags a double
error. The functions ``secded_check`` and ``secded_decode`` of ``blm_pkg``
implement the code. The codes in use are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 40

   * - Word
     - Data bits
     - ``r``
     - Layout
   * - Capture word (36 bits)
     - 29
     - 6
     - [13:0] earlier sample, [27:14] later sample, [28] unsynchronized,
       [35:29] check bits
   * - SDRAM word (32 bits)
     - 26
     - 5
     - [23:0] decimated sum, [24] unsynchronized, [25] channel blind or
       sample error in the sum, [31:26] check bits
   * - Byte-wide FIFO word (36 bits)
     - 24
     - 5
     - [23:0] three bytes, [29:24] check bits, [35:30] zero
   * - Trigger record word (36 bits)
     - 29
     - 6
     - [28:0] a quarter of the record, [35:29] check bits
   * - Register operation word (57 bits)
     - 50
     - 6
     - [49:0] write flag, status, address and data of one operation,
       [56:50] check bits

2.5 Event frames
----------------

An event is 16 channels of 2,048 samples. It is sent to the event destination
as 64 UDP datagrams from port 50001, each with a 32-byte header and 1,024
bytes of samples. Datagram ``f`` carries samples ``512 (f mod 4)`` to
``512 (f mod 4) + 511`` of channel ``f / 4``, oldest first. The header is
listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 14 76

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - magic ``0xB1E0``
   * - 2
     - 1
     - format version, 1
   * - 3
     - 1
     - datagram index ``f`` within the event, 0 to 63
   * - 4
     - 4
     - event number, from 0 after a sample domain reset
   * - 8
     - 4
     - timestamp of the trigger sample, seconds
   * - 12
     - 4
     - timestamp of the trigger sample, sample count within the second
   * - 16
     - 2
     - channel pattern: channels over threshold at the trigger
   * - 18
     - 1
     - trigger source: bit 0 coincidence, bit 1 timing event, bit 2 host,
       bit 3 external input
   * - 19
     - 1
     - flags: bit 0 timestamp unsynchronized, bit 1 uncorrectable word in
       this datagram, bit 2 uncorrectable word in this event
   * - 20
     - 2
     - triggers lost since the previous event, saturating
   * - 22
     - 2
     - uncorrectable capture words in this event, saturating
   * - 24
     - 4
     - datagram sequence number, counts every event datagram sent
   * - 28
     - 2
     - channel, 0 to 15
   * - 30
     - 2
     - index of the first sample in the datagram, 0 to 1,536

A sample is 16 bits: [13:0] the ADC sample, [14] unsynchronized, [15] taken
from an uncorrectable capture word.

The trigger sample ``T`` is the sample at the capture buffers in the cycle in
which the trigger strobe is high, and the header carries its timestamp. With
the post-trigger count ``P`` that the slot latched when it started filling, the
event holds the samples ``T - 2048 + P`` to ``T + P - 1``, oldest first, so
``T`` is sample ``2048 - P`` of every channel. ``T`` is the sample whose reference edge (Beam-Loss Digitizer Specification,
section 4.1) lies 8 ``sample_clk`` cycles before ``trigger_out`` rises. For a
coincidence it is the tenth sample after the one whose over flags completed it.

2.6 Register protocol
---------------------

The register protocol runs on UDP port 50000. A request and its response share
the header listed in the following table, followed by ``count`` operations of
eight bytes.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Offset
     - Size
     - Field
   * - 0
     - 2
     - magic ``0xB10C``
   * - 2
     - 1
     - command: ``0x01`` open, ``0x02`` execute, ``0x03`` close; the
       response sets bit 7
   * - 3
     - 1
     - status (response): 0 OK, 1 sequence error, 2 unknown session,
       3 malformed request
   * - 4
     - 4
     - session number
   * - 8
     - 4
     - sequence number
   * - 12
     - 2
     - operation count, 0 to 64
   * - 14
     - 2
     - zero

Each operation is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - Offset
     - Size
     - Field
   * - 0
     - 1
     - 0 read, 1 write
   * - 1
     - 1
     - status (response): 0 OK, 1 no register, 2 domain in reset,
       3 refused, 4 not executed
   * - 2
     - 2
     - byte address, a multiple of 4
   * - 4
     - 4
     - write data, or read data in the response

A datagram of fewer than 16 bytes, with a magic other than ``0xB10C`` or with
bit 7 of the command set is not a request and gets no answer. A request with an
unknown command, a count above 64, a length other than ``16 + 8 count``, an
operation type above 1 or an address that is not a multiple of 4 is answered
with status 3, its header echoed and no operations, and nothing is executed.
An answer without operations (status 1, 2 or 3, an open or a close) carries
count 0.

The session number is ``{boot count[15:0], reset count[7:0], open count[5:0],
slot[1:0]}``. The card keeps four session slots. An open request carries a
value of the host's choice in its sequence number field. It takes the lowest
free slot, or the least recently used one, and is answered with the new session
number and that sequence number echoed, so the host takes only the response to
its latest open. The first execute of a session has sequence number 1.

An execute request whose session number matches no open slot is answered with
status 2 and nothing is executed. With a matching session, a request whose
sequence number is one more than the last executed one is executed, and its
CRC-32 and its response are kept. A request with the last executed number and
the same CRC-32 is answered with the kept response and is not executed again.
Any other request, the last number with a different CRC-32 included, is
answered with status 1, no operations, and nothing is executed. Operations run
in order, and the first one that fails stops the request, so every later one
is answered with status 4. A close request whose whole session number matches
frees its slot, and any other close is answered with status 2.

A reset of the ``ctrl``, ``eth`` or ``sample`` domain increments the reset
count and frees every session slot, so a session opened before it is never
matched again. The reset count survives every domain reset and is cleared only
by configuration. These rules are those of Beam-Loss Digitizer Protocol Models,
section 1.2, where the host's side of them is given as well.

3 Register Bus
==============

The protocol engine in the control unit masters one register bus on
``ctrl_clk``. The network unit only carries the request and response
datagrams between the link and the engine. Address bits
[15:12] select the clock domain, and a bridge per domain carries the access
across with a four-phase handshake. A bridge whose domain is in reset answers
at once with status 2. Inside a domain an access is a one-cycle strobe with
a ``bus_request_t``, and the unit that owns the address answers with a
one-cycle strobe and a ``bus_response_t``. An access that no unit answers
within 32 cycles gets status 1. The master field is the session slot number,
0 to 3, so a unit can tell sessions apart.

The address windows are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Window
     - Clock
     - Unit
   * - ``0x0000-0x00FF``
     - ``ctrl_clk``
     - control: identity, status, resets, supervisors, reload
   * - ``0x0100-0x01FF``
     - ``ctrl_clk``
     - flash and boot control
   * - ``0x1000-0x103F``
     - ``sample_clk``
     - channel staging set and apply
   * - ``0x1040-0x107F``
     - ``sample_clk``
     - permit, channel masks
   * - ``0x1080-0x10FF``
     - ``sample_clk``
     - trigger and timing
   * - ``0x1100-0x12FF``
     - ``sample_clk``
     - applied channel settings, read only, eight words per channel
   * - ``0x1300-0x133F``
     - ``sample_clk``
     - last decimated sums, read only
   * - ``0x1400-0x14FF``
     - ``sample_clk``
     - capture buffers
   * - ``0x1500-0x15FF``
     - ``sample_clk``
     - event builder
   * - ``0x2000-0x20FF``
     - ``eth_tx_clk``
     - network
   * - ``0x3000-0x30FF``
     - ``sdram_clk``
     - post-mortem recorder
   * - ``0x4000-0x40FF``
     - ``adc_a_sclk``
     - ADC A capture
   * - ``0x5000-0x50FF``
     - ``adc_b_sclk``
     - ADC B capture

4 Registers
===========

4.1 Channel staging set
-----------------------

A channel's settings are written into the staging set and applied to one
channel at once, so that no sample is processed with a mix of old and new
values. The staging set records the session that wrote it. A write from
another session clears the written mask and takes the staging set over. An
apply is accepted only from the session that wrote all nine staging words
since the last apply, and it then copies them to the selected channel and
clears the mask. Any other apply is refused (status 3) and changes nothing.
The registers are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x1000``
     - ``STAGE_COEF0`` to ``STAGE_COEF5`` (``0x1000`` to ``0x1014``)
     - RW
     - 0
     - [17:0] coefficient ``c0`` to ``c5``, signed, unit ``0x10000``
   * - ``0x1018``
     - ``STAGE_THRESHOLD``
     - RW
     - 0
     - [19:0] threshold, signed
   * - ``0x101C``
     - ``STAGE_HOLD``
     - RW
     - 0
     - [15:0] baseline hold level, signed
   * - ``0x1020``
     - ``STAGE_SHIFT``
     - RW
     - 0
     - [3:0] baseline shift ``k``
   * - ``0x1024``
     - ``APPLY``
     - W
     - \-
     - [3:0] channel
   * - ``0x1028``
     - ``STAGE_STATUS``
     - R
     - 0
     - [8:0] written mask, [18:16] owning master, also 0 when no session
       owns the set

After reset every channel has ``c0 = 0x10000``, the other coefficients 0,
threshold ``0x7FFFF``, hold level ``0x7FFF`` and shift 8.

4.2 Permit and masks
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 10 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x1040``
     - ``CHANNEL_ENABLE``
     - RW
     - ``0xFFFF``
     - [15:0] channel enabled; a blind enabled channel drops the permit
   * - ``0x1044``
     - ``TRIP_MASK``
     - RW
     - 0
     - [15:0] channel masked from the permit
   * - ``0x1048``
     - ``PERMIT_STATUS``
     - R
     - 0
     - [0] permit, [1] armed, [31:16] latched trips
   * - ``0x104C``
     - ``REARM``
     - W
     - \-
     - [15:0] must equal ``REARM_COUNT``; clears the latched trips and arms
       the permit, refused (status 3) otherwise
   * - ``0x1050``
     - ``REARM_COUNT``
     - R
     - 0
     - [15:0] accepted re-arm writes
   * - ``0x1054``
     - ``BLIND``
     - R
     - ``0xFFFF``
     - [15:0] channel has no aligned samples

4.3 Applied settings
--------------------

Channel ``c`` occupies the eight read-only words from ``0x1100 + 0x20 c``,
listed in the following table. A read returns the vote of the three settings
copies in the channel's bank, which is the set the channel uses, so an upset
in one copy is never seen. Fields are returned as stored, without sign
extension.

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

The registers of the other windows are given in the unit documents.

5 Internal Unit Boundaries
==========================

The units meet at the signals listed in the following table. Protected units
carry three copies of their state, and a ``[3]`` signal is one per copy.
Every reset is an array of three copies from the domain's triplicated reset
synchronizer, asserted asynchronously and released on the domain clock.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - Clock
     - Meaning
   * - ``adc_capture.sample_data[8][14]``, ``sample_residue[8][2]``
     - ``sample_clk``
     - one new sample per channel every cycle, ``ALIGN_LATENCY`` = 8 cycles
       after the reference edge of the sample
   * - ``adc_capture.sample_valid``
     - ``sample_clk``
     - the ADC is aligned; while low every channel of the ADC is blind
   * - ``timing_trigger.unsync``
     - ``sample_clk``
     - the sample clock is not locked to the machine reference
   * - ``channel_proc.over[2]``
     - ``sample_clk``
     - two equal copies of the checked over-threshold flag; a trip needs
       both
   * - ``channel_proc.decim_sum[24]``, ``decim_valid``
     - ``sample_clk``
     - the sum of 80 baseline-subtracted samples, once every 80 cycles on
       ``timing_trigger.decim_strobe``
   * - ``timing_trigger.trigger[3]``
     - ``sample_clk``
     - one-cycle trigger strobe, one per copy. The sample at the capture
       buffers in that cycle is the trigger sample, and its timestamp goes
       into the trigger record
   * - ``capture_buffers.armed[3]``
     - ``sample_clk``
     - a trigger strobe in this cycle would be accepted
   * - ``timing_trigger.timestamp``
     - ``sample_clk``
     - ``{seconds[31:0], sample count[31:0]}``, voted
   * - ``sample_regs.settings[16]``
     - ``sample_clk``
     - ``channel_settings_t``, the applied settings of each channel, voted in
       the channel's bank next to the channel
   * - ``net.rx_packet_*``, ``rx_source``, ``tx_packet_*``, ``tx_dest``
     - ``ctrl_clk``
     - request bytes to the protocol engine of ``control_top`` and response
       bytes back, one per cycle when valid and ready, with the peer
       ``{MAC, IP, UDP port}``

A sample reaches the permit pin 9 ``sample_clk`` cycles after it enters the
channel (``PERMIT_LATENCY`` of ``channel_pkg``) with the unit tap at position
0. The stages are counted in Beam-Loss Digitizer Specification, section 4.1.

6 Request Collisions
====================

The outcome wherever two requests can meet on one address or resource is given
in the following table. Where it says that the order is free, either outcome is
correct and a test must accept both. The register protocol executes one request
at a time, whole, in the order the card receives the requests, and a domain's
bus carries one access per cycle, so two register accesses never meet in one
cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Host write to the staging set and ``APPLY``, one session
     - They take effect in execution order, so an apply sees every staging
       write executed before it.
   * - Staging writes and ``APPLY`` from two sessions
     - A write from the other session clears the written mask and takes the
       set over, so the first session's ``APPLY`` is refused (status 3) until
       it has written all nine words again. The order between sessions is free.
   * - ``APPLY`` or host write and the scrub of a setting bank
     - The apply or host write takes the cycle. The scrub write is dropped and
       retried when the host write reached the same word in the select cycle,
       or any word of the scrubbed copy in the write cycle, or when a register
       read used the word multiplexer in the select cycle, so old values never
       return.
   * - ``POST_TRIGGER`` write while a slot fills
     - The filling slot keeps the count it latched, and the new count applies
       from the next slot that starts filling.
   * - Fill, scrub and readout on a capture slot
     - Fill writes only the filling slot, the scrubber only frozen slots and
       readout only the slot it has taken. On the read port readout comes
       first and scrub takes idle cycles. A scrub write-back into a slot that
       has changed state since its read is dropped.
   * - Readout and a pending scrub correction of one capture word
     - Readout returns the corrected word from its own decoder, before or after
       the write-back.
   * - Scrub correction and the event builder on a frame buffer word
     - The correction carries the number of the datagram it read, and the
       write side discards it if the word was written since. A correction
       that is kept takes the next write cycle, and the builder's word of that
       cycle waits one cycle.
   * - Scrub correction and the writer on a network queue word
     - The scrubber runs on the writing clock, and its write-back is dropped
       if the writer has written the word since the scrub read.
   * - Register access and a reset of its domain
     - While the bridge sees the domain in reset it answers at once with status
       2 and executes nothing. An access in flight when the reset starts is
       answered with status 2, and a write may have been executed. An access in
       the first cycle after the bridge sees the release is executed normally.
   * - Register access and a ``ctrl`` or ``eth`` reset
     - The access gets status 2 or no response, and a write may have been
       executed in its domain.
   * - Recorder freeze and host reads
     - A read of the record before the status shows "stopped" is refused
       (status 3), so every word read belongs to one fixed record.
   * - SDRAM scrub and host read
     - A waiting host read goes before the next scrub step and waits at most
       for the step in progress. Both decode the same stored word, so the read
       returns the corrected value.
   * - Recorder release and a new freeze cause in one cycle
     - The release takes effect first, and the cause starts a new freeze.
   * - Two freeze causes in one cycle
     - One freeze, with both cause bits set.
   * - Two sessions on one register
     - The request executed last leaves its value. The order between sessions
       is free.
   * - Two open requests
     - Each takes its own slot, the lowest free one or the least recently
       used one, in the order received, and each response echoes the
       sequence number of its own request.
   * - A domain reset and a request in flight
     - A reset of the ``ctrl``, ``eth`` or ``sample`` domain frees every
       session slot. A request judged after it is answered with status 2.
   * - ``REARM`` and a new trip in the same ``sample_clk`` cycle
     - The re-arm is accepted and counted, and the trip is latched after the
       clear, so the permit stays low and not armed. A re-arm while a drop
       condition is already present is refused (status 3) and not counted.
   * - Trigger and the freeze of the previous event's slot
     - A trigger in the freezing cycle or in the post-trigger part before it is
       lost and counted, because the new filling slot has not written its
       pre-trigger length.
   * - Trigger and the release of a slot in the same cycle
     - The slot counts as free from the next cycle, so the trigger sees it
       still held.
   * - Two trigger sources in one cycle
     - One trigger, whose source field has a bit for each.
   * - Host switch back to PLL_M and a reference loss
     - A loss detected before the switch completes cancels it, and the sample
       clock stays on PLL_L.
   * - Host flash command and a boot record write
     - The flash master runs one command at a time, and each waits for the
       one in progress.
   * - Reload write and trial watchdog expiry
     - Both pulse ``reload_n``, and the device loads the image named by the
       running image, once.
