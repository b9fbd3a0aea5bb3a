.. ============================================================================
.. adc_capture.rst : ADC capture, gearbox and fixed-latency crossing
.. ============================================================================

==========================================================
ADC Capture, Gearbox and Fixed-Latency Crossing
==========================================================

1 Design
========

One ``adc_capture`` serves one ADC: eight channels on 16 data lanes, the bit
clock ``dco`` and the frame clock ``fco``. It deserializes every lane, centers
it in its eye, slips it to the frame, assembles 14-bit samples with their mod-3
residue, and hands one sample per channel per ``sample_clk`` cycle to the
channel processors a fixed number of cycles after the sample reached the pins.
It also drives the ADC serial port and runs the alignment sequence. The top
level instantiates it twice, with ``WINDOW`` set to ``0x4000`` and ``0x5000``.

The unit has two clock domains. The divided clock ``sclk`` (140 MHz) carries
the gearbox, the alignment sequencer, the serial port and the register window.
``sample_clk`` (80 MHz) carries the phase measurement, the read side of the
alignment buffer and the clock start sequencer, and ``sample_clk_q`` (the
quarter-phase copy) clocks only two marker samplers.

1.1 Clocks and lanes
--------------------

``dco`` drives an ECLKSYNCB, whose output is the 280 MHz edge clock ``eclk``,
and a CLKDIVF divides it by 2 into ``sclk``, which is also a port. Each lane,
the frame lane included, passes a DELAYF (128 taps of about 25 ps, set by
LOADN and MOVE pulses, DIRECTION held at 0) into an IDDRX2F that delivers four
bits per ``sclk`` cycle, ``Q0`` the oldest. One unit interval (UI) is 12.5/7 ns
(1.786 ns) and a tap scan covers 1.8 UI.

The divider and the IDDRX2F word counters start on the same edge only when
``eclk`` is stopped while their reset is released. The start sequencer on
``sample_clk`` therefore stops ECLKSYNCB, resets CLKDIVF and every IDDRX2F,
releases the reset and restarts the edge clock, each step 16 ``sample_clk``
cycles long. It runs once after configuration, on a host restart command and
whenever ``sclk`` has not toggled for 64 ``sample_clk`` cycles. The edge on
which CLKDIVF then starts is not specified by the device, and the latency does
not depend on it (section 3).

1.2 Gearbox and residue
-----------------------

The 28-bit lane pattern of four samples is the epoch: seven ``sclk`` words and
four ``sample_clk`` periods. The frame tracker finds the frame clock edge that
falls on bit ``Q0`` of a word, which happens once per epoch, and numbers that
word 0 of the epoch. It then checks every frame word against the expected
pattern. After 14 matching words it is locked, and the first mismatch unlocks
it and starts a new search. The sample that opens at word 0 is the marked
sample.

Every data lane has a position from 0 to 6, its delay against the frame lane
in bits plus 3. A 16-bit window of the last four words of each lane holds all
the bits of a sample, and the samples of the epoch are taken from it on epoch
words 2, 4, 5 and 0 (the last one for the fourth sample of the previous
epoch). Lane ``2c`` gives bits 13 to 7 of channel ``c`` and lane ``2c+1`` bits
6 to 0, first bit most significant. The residue is formed from the assembled
sample in the next cycle, as the sum of the bit pairs modulo 3 (the sign bit
weighs 1), and stays with the sample to the output.

1.3 Alignment buffer
--------------------

Each channel has an 8-entry register buffer on ``sclk``. The sample of slot
``k`` (0 to 3) of an epoch is written to entry ``{m, k}``, where ``m`` is the
marker bit. The marker toggles on the edge that writes slot 0, so a rising
marker opens entries 4 to 7 and a falling one entries 0 to 3. Every entry also
holds a valid bit, which is set when the lanes are calibrated and the frame is
locked and the unit is idle, and all valid bits clear at once when that ends.
The marker only toggles while the lanes are calibrated, so the phase
measurement never sees a frame lane that is still being scanned.

The read side on ``sample_clk`` advances a read pointer by one entry every
cycle. The selected entry of every channel, picked by a one-hot decode of the
voted pointer, is captured in ``xfer_read`` and
registered once more onto ``sample_data``, ``sample_residue`` and
``sample_valid``. These are the only paths from the buffer (``xfer_entry``,
``xfer_valid``) into ``sample_clk``. With the table offset every entry is
written between 23 ns and 41 ns before it is read and rewritten 100 ns after
its write, and its routed path must stay below one ``sample_clk`` period
(section 7).

1.4 Phase measurement and read pointer
--------------------------------------

The marker is sampled on both edges of ``sample_clk`` and of ``sample_clk_q``.
The rising-edge and falling-edge synchronizers are two flops each, the second
giving a full period of resolution, and the falling one is retimed on the next
rising edge. The four samplers together give one period of the marker in
quarters. The quarter ``q`` of a transition counts from the last rising edge
of ``sample_clk`` at or before it: ``q`` = 0 for the first quarter period after
that edge, up to 3 for the last.

A measurement counts the quarter of 4,096 marker transitions (205 us) and keeps
the most frequent one, the lowest quarter of equal counts. The four counts
circulate through four slots, one slot a cycle, past a single incrementer, and
the decision compares them in the same slots after the last transition. The
rising-edge synchronizer is chosen for ``q`` = 1 or 2 and the falling-edge one
for ``q`` = 0 or 3, so the chosen sampling edge is at least a quarter period
from the transition. The chosen synchronizer detects a transition two rising
edges after the last edge at or before it, or three for ``q`` = 3. The pointer
offset ``P`` is the read pointer value in the cycle in which the chosen
synchronizer detects a rising marker, and the measurement sets it from the
table

``P = (4 + [q < S] + [q = 3]) mod 8``,

where ``S`` is the step quarter of ``PHASE_CONTROL`` (0 after configuration)
and ``[x]`` is 1 when ``x`` holds. With it the marked sample is read on the
third rising edge after the last edge at or before its marker transition (one
edge earlier when ``q < S``), whichever synchronizer detected it.

The quarter, the choice and the offset are kept in a triplicated setting word
that a domain reset does not clear, written in the cycle of the decision. After
a reset or a relock the read pointer is set again from them at the first
detection, so every reset and relock gives the same latency. While the pointer
is set, every detection of the kept synchronizer is checked against ``P``
(rising marker) or ``P + 4`` (falling marker). A detection at any other pointer
value raises the alarm, and eight cycles without a detection mean that the
write side has stopped, so the pointer waits for the next detection.

A measurement runs only when no kept result exists (after configuration), on
the alarm, and on the host command. The unit never measures during a reset or
a relock.

1.5 Alignment sequence
----------------------

The host command ``ALIGN`` runs the whole sequence:

#. The serial port sends the nonzero words of ``TEST_WORD0`` to ``TEST_WORD3``
   to put the ADC in its user pattern ``0x3870``, then waits 2,048 ``sclk``
   cycles. The sequencer reads each word from the setting bank through its
   read port.
#. The frame lane is scanned from tap 0 to 127. At every tap the lane word is
   compared with the word seven words earlier, which must be equal on a stable
   sampling point because the pattern repeats every seven words, for
   ``SCAN_DWELL`` + 1 cycles after 10 cycles of settling. The lane is set to
   the middle of the longest stable run.
#. The frame tracker searches and locks.
#. Every data lane in turn is scanned and centered in the same way and then
   tries positions 0 to 6. It keeps the first position at which eight
   consecutive samples show ``1110000`` in its seven bits. The tap and the
   position of a lane are written together into the lane bank.
#. The words of ``NORMAL_WORD0`` and ``NORMAL_WORD1`` restore normal mode, and
   after 2,048 cycles the unit is calibrated.

A lane without a stable tap, or without a matching position, or a frame that
does not lock within 4,096 cycles, sets ``failed``, and the lanes stay
uncalibrated. If the frame tracker loses the lock while a lane tries a
position, the sequencer waits for the lock again and repeats that position.
With ``SCAN_DWELL`` at 16 the sequence takes about 0.5 ms.

A longest run that touches tap 0 or 127 is either cut off by the scan or
hides a transition that the dwell missed, so the lane is then set half a unit
interval (36 taps) from the inner end of the run instead of its middle. A run
of 36 taps or fewer is always centered. The center is first minus second, with
the operands listed in the following table, in which ``E`` is the last tap and
``L`` the length of the longest run.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Run
     - First
     - Second
   * - from tap 0, not to tap 127, longer than 36 taps
     - ``E``
     - 36
   * - to tap 127, not from tap 0, longer than 36 taps
     - 164
     - ``L``
   * - any other run
     - ``E``
     - ``L / 2``, rounded down
   * - no stable tap
     - 64
     - 0

The sequencer steps through the states of the following table, whose number
``STATUS`` reports.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - Step
     - Name
     - Action
   * - 0
     - idle
     - waits for ``ALIGN``
   * - 1
     - fetch
     - reads the next serial port word from the setting bank
   * - 2
     - send
     - serial port busy
   * - 3
     - settle
     - 2,048 cycles after a mode change
   * - 4
     - load
     - LOADN low on the lane
   * - 5, 6
     - scan settle, dwell
     - settling and comparing at one tap
   * - 7, 8
     - record, move
     - run bookkeeping, MOVE pulse
   * - 9
     - center
     - LOADN low, center computed
   * - 10
     - center move
     - MOVE pulses up to the center
   * - 11
     - lane write
     - tap and position into the lane bank
   * - 12
     - frame wait
     - frame search and lock
   * - 13, 14, 15
     - offset settle, check, decision
     - one position of one lane
   * - 16
     - next lane
     - next data lane, or the normal mode words
   * - 17
     - done
     - calibrated flag written

1.6 Relock
----------

Taps and positions are settings and stay through every reset and relock. When
the frame tracker unlocks, or after a reset of the ``sclk`` domain, it searches
the frame again with the ADC in normal mode. The marker stops while it
searches, the read side waits, and it continues with the kept pointer offset.
The host command ``RELOCK`` forces such a search.

2 Ports
=======

The ports are listed in the following table, in the order of the module. The
data formats are those of the Beam-Loss Digitizer Interface, section 2.1.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 14 46

   * - Port
     - Width
     - Dir
     - Clock
     - Function
   * - ``dco``
     - 1
     - in
     - pad
     - ADC bit clock, 280 MHz, edges in the middle of the bits
   * - ``fco``
     - 1
     - in
     - pad
     - frame clock, high during even samples
   * - ``data``
     - 16
     - in
     - pad
     - data lanes
   * - ``spi_sck``, ``spi_csn``
     - 1, 1
     - out
     - ``sclk``
     - serial port clock (8.75 MHz) and chip select, driven by the vote of
       the three copies
   * - ``spi_sdio_out``, ``spi_sdio_oe``
     - 1, 1
     - out
     - ``sclk``
     - serial port data and its output enable for the SDIO pad
   * - ``spi_sdio_in``
     - 1
     - in
     - async
     - SDIO pad input, synchronized in the unit
   * - ``adc_reset``
     - 1
     - out
     - ``sclk``
     - ADC reset, ``ADC_CONTROL`` bit 0
   * - ``sample_clk``, ``sample_clk_q``
     - 1, 1
     - in
     -
     - 80 MHz sample clock and its quarter-phase copy from the same PLL
   * - ``sample_reset``
     - 3
     - in
     - ``sample_clk``
     - sample domain reset, one per copy
   * - ``sclk``
     - 1
     - out
     -
     - 140 MHz divided clock, for the domain reset and the register bridge
   * - ``sclk_reset``
     - 3
     - in
     - ``sclk``
     - reset of this unit's ``sclk`` domain, one per copy
   * - ``reg_valid``, ``reg_request``
     - 1, 55
     - in
     - ``sclk``
     - register access, ``bus_request_t``
   * - ``reg_ready``, ``reg_response``
     - 1, 40
     - out
     - ``sclk``
     - answer four cycles after ``reg_valid`` for an address in ``WINDOW``
       to ``WINDOW + 0xFF``, silent for any other
   * - ``sample_data``
     - 8 x 14
     - out
     - ``sample_clk``
     - one sample per channel per cycle
   * - ``sample_residue``
     - 8 x 2
     - out
     - ``sample_clk``
     - residue of the sample in the same cycle
   * - ``sample_valid``
     - 1
     - out
     - ``sample_clk``
     - the samples of this cycle are aligned and read at the kept offset
   * - ``aligned``
     - 1
     - out
     - ``sclk``
     - lanes calibrated, frame locked and no sequence running
   * - ``alarm``
     - 1
     - out
     - ``sample_clk``
     - the kept synchronizer detected a mark at another pointer value, held
       until the host clears it

3 Latency
=========

``ALIGN_LATENCY`` is 8 (``adc_capture_pkg``). A sample is on ``sample_data``
from the eighth rising edge of ``sample_clk`` after its reference edge. With
step quarter ``S``, a sample whose measured quarter (``PHASE_STATUS[6:5]``) is
below ``S`` is on ``sample_data`` from the seventh rising edge after its
reference edge instead of the eighth. The
reference edge is the last rising edge at or before ``t + D - 50 ns``, where
``t`` is the time at which the frame clock edge that opens the sample reaches
the ``fco`` pin, and ``D`` is the delay from that edge to the marker transition
of a marked sample. ``D`` is 26 UI (46.43 ns) plus the time from the frame edge
to the ECLK edge that samples it, which is the frame lane's DELAYF setting plus
about half a UI after the tap scan, plus the edge clock insertion delay of the
device. With the simulation models and a bit clock in the middle of the bits
``D`` is 27.5 UI (49.107 ns).

The derivation is listed in the following table for step quarter 0, in
``sample_clk`` edges counted from ``E``, the last rising edge at or before the
marker transition.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Event
     - Rising edge
     - Quarters
   * - marker transition, slot 0 written
     - after ``E``
     - all
   * - detection by the chosen synchronizer
     - ``E + 2``
     - 0, 1, 2
   * - detection by the chosen synchronizer
     - ``E + 3``
     - 3
   * - marked sample captured in ``xfer_read``
     - ``E + 3``
     - all
   * - marked sample on ``sample_data``
     - ``E + 4``
     - all

The reference edge is ``E - 4``, which gives the 8 cycles. Slot 0 is written
between 25 ns and 37.5 ns before it is read. The buffer needs at least 14.3 ns,
because slot 1 is written 14.3 ns after slot 0 and read one period after it,
and every path needs one period. It allows less than 96.4 ns, because slot 2
is written 21.4 ns after slot 0, read two periods after it and rewritten 100
ns after its write. The data may therefore arrive up to 10.7 ns later or 59 ns
earlier than at measurement before a read fails.

Counted from the last rising edge at or before the frame edge at the pin,
without ``D``, the latency is one cycle shorter for frame edges that arrive
within ``(50 ns - D) mod 12.5 ns`` after a rising edge, because the step of
the count sits there and not at the edge itself. With the models this window
is 0 to 0.893 ns. The step quarter ``S`` moves the step by quarter periods, so
that a board can put it where its data never arrives. Its place cannot be set
closer than a quarter period, because the marker transition is only known to
a quarter.

4 Special Cases
===============

4.1 Reload near a quarter boundary
----------------------------------

A reload erases the kept result, and a new measurement of a transition within
jitter of the step quarter's boundary can give either quarter, which moves the
read by one cycle. The host therefore reads ``PHASE_STATUS`` at commissioning
and stores the choice and the offset. After a reload it writes them to
``PHASE_CONTROL`` with ``pinned`` set, before the ``ALIGN`` command. The
measurement that follows the alignment still runs and reports its quarter, but
the kept choice and offset are the pinned ones, so the latency from the
sampling edge of the ADC is the same as at commissioning. The pinned choice
still samples at least a quarter period from the transition as long as the
transition has not moved by more than a quarter period.

4.2 Drift and the alarm
-----------------------

When the ADC output delay drifts until the marker transition reaches the edge
of the kept synchronizer, its detection moves by one cycle and the alarm is
raised. The unit then measures again while the read pointer keeps running.
The new choice is the synchronizer at least a quarter period from the
transition, and the new offset is the read pointer value at its first
detection of a rising marker. The read pointer is never moved, so every sample
leaves at the same ``sample_clk`` edge relative to the edge on which the ADC
took it, and the drift is absorbed by the buffer. The alarm stays set until the
host clears it, and ``PHASE_STATUS`` counts alarms. This is also done when the
values are pinned. If the pointer is lost while the new offset is awaited, the
offset is taken from the table.

4.3 Divider start edge and restart
----------------------------------

A CLKDIVF that starts on the other ECLK edge shifts every word by two bits,
which moves the marked sample by two samples. The marked sample still opens on
``Q0``, so ``D`` and the quarter do not change and the latency stays the same.
A restart of the clocks stops the marker for longer than the read side waits,
so the pointer is set again after the frame tracker has relocked.

4.4 What remains open
---------------------

The step of section 3 is at a fixed phase of the frame edge for a given board,
but ``D`` includes the edge clock insertion delay and the DELAYF tap size of
the device, which were not modelled. A board whose frame edges arrive within
the step window sees a count one less than ``ALIGN_LATENCY`` from the plain
pin cycle, unless ``S`` moves the step. A drift of more than 10.7 ns later
than at measurement, which no ADC shows, would break a kept latency. The
``PHASE_CONTROL`` values are crossed into ``sample_clk`` as static settings and
must not be written while an alignment or a measurement runs. The unit was not
run on the device.

The setting banks take their scrub select from a vote of one-hot flops, but
a register read still decodes its word in the cycle of the request. A read of
the host bank, from the registered request through the read select of the
window, the decode and the AND-OR, is five or six LUT levels and limits
``sclk`` to about 166 to 175 MHz. The DELAYF delay counters themselves are not
triplicated, and an upset in one moves its lane until the next ``ALIGN``.

5 Registers
===========

The registers of the window are listed in the following table, as offsets from
``WINDOW``. Every access is answered four cycles after ``reg_valid``. Writes
to read-only registers are refused (status 3) and offsets without a register
answer status 1. A read of the write-only ``COMMAND`` is answered with status 0
and data 0. Settings return to their reset values only at configuration.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``STATUS``
     - R
     - 0
     - [0] aligned, [1] calibrated, [2] frame locked, [3] failed, [4] sequence
       running, [5] ``sample_valid``, [6] alarm, [12:8] sequencer step
       (section 1.5), [23:16] relocks (saturating), [30:28] master of the
       last command
   * - ``0x04``
     - ``COMMAND``
     - W
     - \-
     - [0] align, refused while a sequence runs, [1] relock, [2] measure the
       phase, [3] clear the alarm, [4] restart the clocks
   * - ``0x08``
     - ``ADC_CONTROL``
     - RW
     - 0
     - [0] ``adc_reset``
   * - ``0x0C``
     - ``SPI_ACCESS``
     - RW
     - 0
     - write [23:0] sends one serial word, refused while busy or aligning;
       read [7:0] the last byte read, [8] busy. A word is 24 bits, most
       significant first, with SCK idle low and SDIO changed after each
       falling edge. With bit 23 set the card releases SDIO after the
       sixteenth bit and takes the last eight from the ADC at the rising edges
   * - ``0x10`` to ``0x1C``
     - ``TEST_WORD0`` to ``TEST_WORD3``
     - RW
     - 0
     - [15:8] ADC register address, [7:0] data, sent as
       ``{8'h00, address, data}``; 0 is skipped
   * - ``0x20``, ``0x24``
     - ``NORMAL_WORD0``, ``NORMAL_WORD1``
     - RW
     - 0
     - as ``TEST_WORD``
   * - ``0x28``
     - ``SCAN_DWELL``
     - RW
     - 16
     - [7:0] compare cycles per tap, plus one
   * - ``0x30``
     - ``PHASE_CONTROL``
     - RW
     - 0
     - [0] pinned, [1] pinned choice (1 falling edge), [4:2] pinned offset,
       [6:5] step quarter ``S``
   * - ``0x34``
     - ``PHASE_STATUS``
     - R
     - 0
     - [0] measured, [1] kept choice, [4:2] kept offset, [6:5] measured
       quarter, [7] alarm, [8] measuring, [9] pointer set, [10]
       ``sample_valid``, [23:16] alarms (saturating)
   * - ``0x38``
     - ``PHASE_COUNT``
     - R
     - 0
     - [12:0] transitions in the quarter of the last measurement, of 4,096
   * - ``0x40`` to ``0x80``
     - ``LANE0`` to ``LANE16``
     - R
     - ``0x300``
     - [6:0] DELAYF tap, [10:8] position (data lanes, 3 after
       configuration), [12] DELAYF CFLAG. ``LANE16`` is the frame lane

``PHASE_STATUS`` and ``PHASE_COUNT`` come from ``sample_clk`` through plain
synchronizers and can show a mix of old and new fields in the cycle in which
they change. Settings and lane registers show the vote of the three copies,
read through the read port of their setting bank. The sequencer step in
``STATUS`` is that of copy a.

6 Reset of One Domain
=====================

The effect of each domain reset alone on the ports is given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``sclk_reset``
     - ``reg_ready`` low and no access is answered. The sequencer, the frame
       tracker and the serial port return to idle (``spi_csn`` high, SDIO
       released) and ``aligned`` drops. An alignment in progress is abandoned
       with the lanes uncalibrated and possibly the ADC still in its test
       pattern, and the host must send ``ALIGN`` again.
       The buffer valid bits clear, so ``sample_valid`` drops within four
       ``sample_clk`` cycles. Taps, positions, settings, the host command
       toggles and the calibration stay, so the frame is searched again after the reset and samples return
       at the same latency. The marker has no reset and keeps its level, so
       the read side sees no mark until the frame is locked again, and no
       alarm is raised. ``sclk`` keeps running.
   * - ``sample_reset``
     - ``sample_valid`` low during the reset. The read pointer, a measurement
       in progress and the alarm clear, while the kept quarter, choice and
       offset stay, so after the reset the pointer is set from them at the
       first detection and samples return at the same latency. No measurement
       starts unless none was ever kept. The ``sclk`` domain and ``aligned``
       are not affected.

7 Clock Crossings
=================

The crossings of the unit are listed in the following table. The registers are
named so that a script can find them, and ``rtl/capture/timing/check_crossings.py``
checks the routed figures of the harness run.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - From, to
     - Clocks
     - Rule
   * - ``gearbox.xfer_entry``, ``xfer_valid`` to ``reader.xfer_read``,
       ``xfer_read_valid``
     - ``sclk`` to ``sample_clk``
     - routed delay below 12.5 ns. An entry is read at least 14.3 ns after its
       write, so the data is stable when captured
   * - ``frame_tracker.copy_*`` marker to ``reader.marker_sync.copy_*.sync_*_meta``
     - ``sclk`` to both edges of ``sample_clk`` and ``sample_clk_q``
     - synchronizers. Routed delay below 3.1 ns, so the four samplers see the
       transition within a fraction of a quarter
   * - ``regs`` phase control and command toggles to ``reader.control_sync``,
       ``reader.toggle_sync``
     - ``sclk`` to ``sample_clk``
     - ``tmr_sync``. Phase control is static while read, toggles carry one
       command each
   * - ``alive_count`` and restart toggle to ``clock_start.input_sync``
     - ``sclk`` to ``sample_clk``
     - ``tmr_sync``
   * - ``reader`` status to ``regs.sample_status_meta``
     - ``sample_clk`` to ``sclk``
     - two-flop synchronizer per bit, quasi-static status
   * - ``clock_start`` to ECLKSYNCB ``STOP``, CLKDIVF and IDDRX2F ``RST``
     - ``sample_clk`` to ``eclk``
     - asynchronous controls, the reset released while ``eclk`` is stopped
   * - ``spi_sdio_in`` to ``serial_port.sdio_meta``
     - pad to ``sclk``
     - two-flop synchronizer

8 Protected State
=================

All control state is triplicated as ``copy_a``, ``copy_b`` and ``copy_c``.
Every copy of dynamic state votes the three copies and loads its next state
from the vote every cycle. Settings are held in three ``tmr_setting_bank``
instances, whose scrubbers rewrite one copy of one word at a time from the
vote. The protected flops of one copy are counted in the following table.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - Block
     - Flops
     - Kind
   * - alignment sequencer and tap scan (``capture_align_copy``), 82 state
       bits and 36 registered outputs
     - 118
     - dynamic
   * - frame tracker, epoch, marker (``capture_frame_copy``)
     - 14
     - dynamic
   * - serial port control (``capture_spi_copy``)
     - 17
     - dynamic
   * - measurement, read pointer, alarm (``capture_read_copy``)
     - 92
     - dynamic
   * - clock start sequencer (``capture_start_copy``)
     - 12
     - dynamic
   * - command toggles (``capture_toggle_copy``)
     - 3
     - dynamic
   * - scrub sequencers of the host, lane and kept banks, with the one-hot
       words of the host and lane banks
     - 49
     - dynamic
   * - marker samplers and ``tmr_sync`` flops
     - 34
     - synchronizers
   * - lane bank: taps (17 x 7), positions (16 x 3), calibrated
     - 168
     - setting
   * - host bank: test and normal words (6 x 16), dwell, ``ADC_CONTROL``,
       ``PHASE_CONTROL``
     - 112
     - setting
   * - kept bank: kept quarter, choice and offset, started
     - 8
     - setting

That is 305 dynamic flops, 288 setting bits and 34 synchronizer flops per
copy, 627 in all, which ``scripts/check_copies.py`` counts in the netlist. The
registered outputs of the sequencer (lane bank write, serial port start, frame
restart, one-hot DELAYF lane and requests) are reloaded from the vote every
cycle and reach only their own copy of the bank, port or tracker. Every DELAYF
pin control is the vote of the three one-hot lane flops and the vote of the
requests, with no flop after it.

The sample and buffer registers, the lane history, the serial shift register
and the fetched serial word, the registered bus request, its decode and the
accepted commands, the register bus response and the scan and match
comparators are datapath. An upset in the request or command registers
changes only the access in flight.

The DELAYF delay counters of the device hold the taps themselves. The lane
bank keeps a record of them for the host and does not write them back.

8.1 Widths
----------

Every counter and register is as wide as its range, as listed in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 30 46 24

   * - Register
     - Range
     - Bits
   * - sequencer step
     - 18 steps, one hot
     - 18
   * - lane
     - lanes 0 to 16, or serial word 0 to 4
     - 5
   * - tap
     - 0 to 128, 128 ends the scan
     - 8
   * - timer
     - loads up to 4,095, bit 12 set on expiry
     - 13
   * - run and best length
     - 0 to 128 taps
     - 8 each
   * - best end
     - tap 0 to 127, then the position 0 to 6
     - 7
   * - checks
     - 0 to 7 samples
     - 3
   * - frame epoch, verify count
     - 0 to 6, 0 to 13
     - 3, 4
   * - serial port step, divider
     - 0 to 52 half periods, 0 to 7 cycles
     - 6, 3
   * - read pointer
     - 8 buffer entries
     - 3
   * - idle cycles of the kept synchronizer
     - 0 to 7, the pointer waits at 7
     - 3
   * - measured transitions, quarter counts
     - 0 to 4,096, bit 12 ends the run
     - 13 each
   * - start sequencer count
     - 0 to 63 idle cycles, or steps 0 to 47
     - 6

8.2 Unprotected status
----------------------

The status registers of the following table are read only by the host. They
are kept once, not triplicated, and a domain reset clears them.

.. list-table::
   :header-rows: 1
   :widths: 22 14 12 52

   * - Register
     - Clock
     - Bits
     - Content
   * - ``STATUS`` [23:16]
     - ``sclk``
     - 8
     - relocks, falling edges of the voted lock, saturating at 255
   * - ``PHASE_STATUS`` [23:16]
     - ``sample_clk``
     - 8
     - alarms, saturating at 255
   * - ``PHASE_COUNT`` [12:0]
     - ``sample_clk``
     - 13
     - transitions in the winning quarter, loaded at each decision

9 Verification
==============

The unit tests are listed in the following table. Each uses the ADC model of
``tests/unit/capture_models``, which serializes samples with per-lane skew,
jitter, a data phase and an optional drift, and decodes serial port words. Each
test takes less than two minutes on its own, and every one was seen to fail
with ``PLANT`` set, which corrupts one expected value.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Test
     - Simulator
     - Checks
   * - ``capture_models``
     - Icarus
     - IDDRX2F word order on both divider start edges, ECLKSYNCB stop, DELAYF
       taps and CFLAG, IDDRX1F, ODDRX1F, ADC model serial port
   * - ``capture_fourstate``
     - Icarus
     - four-state run of the alignment with skews up to 2.6 ns: register
       window, refused and unknown accesses, silence outside the window,
       serial read back, every lane sampled within 300 ps of its bit middle,
       positions equal to the lane delays, no unknown control output
   * - ``capture_align``
     - Verilator
     - the same alignment, then the measurement, bit-exact samples and
       residues, and a reset of each domain with an access in the first cycle
       after the ``sclk`` reset and no phase alarm after either reset
   * - ``capture_latency``
     - Verilator
     - eight frame phases over the period and one in the step window, each on
       both divider start edges, with resets of each domain, both together,
       two clock restarts and a relock: bit-exact samples, no phase alarm,
       and 8 cycles from the reference edge everywhere, 8 from the plain pin
       cycle outside the step window and 7 inside it
   * - ``capture_phase``
     - Verilator
     - a transition 20 ps before a rising edge at commissioning and 20 ps
       after it on reload: the unpinned reload reads one cycle later, the
       pinned one keeps the commissioning latency. A drift of 6.5 ns raises
       the alarm, the falling-edge synchronizer is chosen and no sample moves

In both tests the ``sclk`` reset alone starts two ``sample_clk`` periods
after a rising marker, where a marker cleared by the reset would give an early
falling mark.

``capture_fourstate`` runs with ``SCAN_DWELL`` at 2, three compares per tap,
to stay short. The ADC model's jitter is uniform over 80 ps, so only the two
or three taps nearest an edge can show it, and a scan can miss the single edge
that some lanes have in range. The run passes with seeds 1 to 7, but a change
of the sequence timing changes which words are compared at each tap and can
make one seed fail.

The timing of the unit alone is recorded in ``runs/ooc_adc_capture.md``.
``sample_clk`` meets its target and the crossings stay within their bounds.
``sclk`` reaches 166 to 175 MHz, limited by register reads through the host
setting bank's multiplexer, and misses the 187 MHz target.
