.. ============================================================================
.. specification.rst : datasheet of the beam-loss digitizer image
.. ============================================================================

=====================================
Beam-Loss Digitizer Specification
=====================================

1 Design
========

The image runs on an LFE5U-85F, speed grade 8, in the CABGA756 package. It
digitizes two 8-channel, 14-bit ADCs at 80 MS/s, removes the beam permit when a
channel crosses its threshold, freezes 2,048 samples of every channel on a
trigger and sends them to the host over gigabit Ethernet, and keeps the last
second of a 1 MS/s decimated sum of every channel in a 512-Mbit SDR SDRAM.
There is no processor. The host reaches every setting through the register
protocol on UDP. Ports, registers and formats are given in the Beam-Loss
Digitizer Interface, the pins in the Pin and Bank Plan, the placement regions
in the Floorplan, and the arithmetic of a channel in Channel Processing
Arithmetic.

All control state is held in three copies in three placement regions and is
voted. Every block RAM word carries SECDED check bits and is swept by a
scrubber. The sample path carries a mod-3 residue instead of copies.
Configuration upsets are found by the device's soft error detection and cleared
by a reload from flash that the host schedules between fills.

The units are described in the following paragraphs. Each has its own unit
document, which gives its ports, timing and tests.

The ADC capture (``adc_capture``, two instances, on ``adc_x_sclk`` and
``sample_clk``) deserializes the 16 data lanes and the frame lane of one ADC with
IDDRX2F on the bank edge clock. It centers every lane with its DELAYF, slips each
lane to the frame, and hands one sample per channel per ``sample_clk`` cycle to
the channel processors at a fixed latency from the pins. It also runs the ADC
serial port and the alignment sequence. It is described in ADC Capture, Gearbox
and Fixed-Latency Crossing.

The channel processor (``channel_proc``, 16 instances, on ``sample_clk``)
subtracts the baseline, shapes with the 11-tap FIR on six MULT18X18D, compares
with the threshold and decimates by 80, as defined in Channel Processing
Arithmetic. It checks the sample residue through the subtraction and the filter
and gives two equal over-threshold flags. The staging set, the applied settings
and the permit masks are held in the setting banks of ``sample_regs``. The
applied settings of each channel are voted once in that channel's own bank,
which is placed next to the channel and sends it one voted set. Both are
described in Channel Processor and Sample Registers.

The permit (``permit``, on ``sample_clk`` and ``ctrl_clk``) latches the trips of
unmasked channels and drops the permit on a trip, on a blind enabled channel, in
a sample domain reset or on the clock monitor. It re-arms on the host's counted
re-arm write. The pad is driven by a vote with no flop after it. The unit is
described in Beam Permit.

The timing and trigger unit (``timing_trigger``, on ``sample_clk``) decodes the
machine timing stream, keeps the 64-bit timestamp, makes the decimation strobe
and forms the coincidence trigger. The stream is sampled by fabric flops on
both edges of ``sample_clk`` and ``sample_clk_q``, eight samples per bit. An
IDDRX1F is not used, because the timing pad also feeds the PLL_M input and
nextpnr-ecp5 packs an IDDRX1F only on a pad with no other load. The unit merges
the timing, host and external triggers, applies the hold-off and records every
accepted trigger with the timestamp of the cycle in which the trigger strobe is
high. It is described in Timing Receiver and Coincidence Trigger.

The capture buffer (``capture_buf``, 16 instances with one shared slot
controller and one shared corrector in ``capture_buffers``, on ``sample_clk``)
holds three slots of 1,024 36-bit words per channel. A slot is two 1024x18 EBR,
one for each half of the word, so a channel takes six EBR and the unit 96. It
fills one slot circularly, freezes it after the post-trigger count, and serves
the event builder and the scrubber on the read port. It is described in
Capture Buffers, Slot Controller and Scrubber.

The event builder (``event_builder``, on ``sample_clk`` and ``eth_tx_clk``)
reads a frozen slot and builds the 64 datagrams of the event whole into a SECDED
frame buffer that crosses to ``eth_tx_clk``. It frees the slot when the last
datagram has left. It is described in Event Builder and Frame Buffer.

The network unit (``net``, on ``eth_rx_clk``, ``eth_tx_clk`` and ``ctrl_clk``)
holds the RGMII MAC, ARP, ICMP echo, IPv4 and UDP, and three packet queues in
SECDED block RAM. It hands every request datagram to the control unit and
sends the responses and the event datagrams. It is described in Network Unit.

The post-mortem recorder (``pm_recorder``, on ``sample_clk`` and ``sdram_clk``)
writes the 16 decimated sums of every microsecond into the SDRAM, freezes on a
dump, and serves host reads and the SDRAM scrubber. It is not built yet, and
section 6 is its specification.

The control unit (``control_top``, on ``ctrl_clk``) holds the register
protocol engine with its four session slots, the master of the register bus
and its bridges, the reset sequencer with the reset count, the frequency
monitors and the ``REFERENCE`` setting that selects the sample clock source.
It is described in Control Unit: Register Protocol, Bridges, Resets, Monitors.
The flash master, the boot control with its trial watchdog and boot count, the
reload, the soft error detection and the automatic switch on a reference loss
are not built yet, and sections 8 and 9 are their specification. Until the
boot control exists the boot count is tied to 0 (section 8.6).

2 Clocks
========

2.1 Clock list
--------------

The clocks are listed in the following table. Every frequency is exact when
its reference is.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Clock
     - Frequency
     - Source
   * - ``adc_a_eclk``, ``adc_b_eclk``
     - 280 MHz
     - ADC bit clock pin through ECLKSYNCB, drives the IDDRX2F only
   * - ``adc_a_sclk``, ``adc_b_sclk``
     - 140 MHz
     - CLKDIVF, divide by 2 of the edge clock
   * - ``sample_clk``
     - 80 MHz
     - DCSC of PLL_M CLKOP or PLL_L CLKOP
   * - ``sample_clk_q``
     - 80 MHz
     - second DCSC of PLL_M CLKOS or PLL_L CLKOS, 90 degrees after
       ``sample_clk``, clocks the phase measurement only
   * - ``eth_tx_clk``
     - 125 MHz
     - PLL_SYS CLKOP
   * - ``eth_txc_clk``
     - 125 MHz
     - PLL_SYS CLKOS, 90 degrees after ``eth_tx_clk``, drives ``rgmii_txc``
       only
   * - ``eth_rx_clk``
     - 125 MHz
     - ``rgmii_rxc`` pin on the primary clock network
   * - ``sdram_clk``
     - 100 MHz
     - PLL_SYS CLKOS2
   * - ``sdram_capture_clk``
     - 100 MHz
     - PLL_SYS CLKOS3, captures the SDRAM read data only
   * - ``ctrl_clk``
     - 50 MHz
     - PLL_L CLKOS2

The 80 MHz sample clock also leaves on ``adc_a_clk`` and ``adc_b_clk`` through
ODDRX1F, and ``sdram_clk`` is to leave on the ``sdram_clk`` pin the same way.
These forwarding cells are never reset, so the ADCs and the SDRAM keep their
clocks through every domain reset. Until the SDRAM controller is built, the
``sdram_clk`` pin is held low.

2.2 PLL settings
----------------

The three EHXPLLL use feedback from CLKOP. Their settings are listed in the
following table, and their divider and phase words in Clock Generation,
section 2. Phases are given relative to CLKOP, in VCO periods and in
degrees of the output.

.. list-table::
   :header-rows: 1
   :widths: 12 16 12 12 48

   * - PLL
     - Reference
     - CLKI_DIV, CLKFB_DIV
     - VCO
     - Outputs
   * - PLL_SYS (upper left)
     - 25 MHz oscillator
     - 1, 5
     - 500 MHz
     - CLKOP divide 4, 125 MHz. CLKOS divide 4, 125 MHz, one VCO period
       (90 degrees). CLKOS2 divide 5, 100 MHz. CLKOS3 divide 5, 100 MHz, two
       VCO periods (144 degrees), adjustable in steps of one eighth VCO period
       (0.25 ns) to suit the SDRAM read timing.
   * - PLL_L (upper right)
     - 25 MHz oscillator
     - 5, 16
     - 800 MHz
     - CLKOP divide 10, 80 MHz. CLKOS divide 10, 80 MHz, 2.5 VCO periods
       (90 degrees). CLKOS2 divide 16, 50 MHz.
   * - PLL_M (lower left)
     - 40 MHz timing stream
     - 1, 2
     - 640 MHz
     - CLKOP divide 8, 80 MHz. CLKOS divide 8, 80 MHz, two VCO periods
       (90 degrees).

Both candidates for ``sample_clk_q`` are 3.125 ns after their ``sample_clk``,
so the phase measurement sees the same quarter from either PLL. PLL_SYS
and PLL_L never depend on the machine reference, so Ethernet, the register bus
and the supervisors run while it is lost. The phase frequency detector of PLL_M
is assumed to compare rising edges only, so the duty cycle that carries the
timing data does not disturb its lock (assumption).

2.3 Sample clock selection
--------------------------

``sample_clk`` and ``sample_clk_q`` each come from one of the device's two
DCSCs, and both are switched together by the control unit. The DCSCs run with
MODESEL low in the falling-edge mode, so a switch is glitchless. The old clock
is released on its own falling edge, the output rests low, and the new clock is
taken on its own falling edge. A glitchless switch needs the old clock to keep
running. PLL_M is assumed to slow down, not stop or speed up, when its reference
disappears (assumption), so the switch completes. If the ``sample_clk`` monitor
still sees no clock 1 us after a switch was requested, the control unit is to
set MODESEL high, which makes the DCSC a plain multiplexer, and hold the sample
domain in reset for the switch. The permit is already low in that case, because
the clock monitor has removed it. This escape is not built (section 9).

At start-up the sample domain is to be released on PLL_M if PLL_M is locked and
the timing stream is present within 10 ms after PLL_L locks, and on PLL_L
otherwise. Until the automatic switch is built it starts on the clock that
``REFERENCE`` selects (section 9). Section 9 gives every later switch.

2.4 Clock crossings
-------------------

Every crossing between the clocks above is listed in the following table.
"Sync" is the triplicated two-flop synchronizer ``tmr_sync``, voted after the
synchronizer. Every line into a synchronizer is a flop output of the launching
clock, because a decode of several bits can glitch. That launching flop has a
start value, and where its source clears in a domain reset it clears with the
same reset, asynchronously, so the capturing side sees the reset also while the
launching clock is stopped or has never run. The flops that keep their value
through a domain reset by design (settings, host command toggles, the frame
marker) are the exceptions. ``tests/unit/sync_inputs`` checks these rules on
the elaborated design. A bound is the largest
routed delay from the launching register to the first capturing register, read
from the routed design at the release.
Paths between clocks of one PLL are timed as ordinary paths and are not listed.

.. list-table::
   :header-rows: 1
   :widths: 16 32 30 22

   * - From, to
     - Signals
     - Synchronizer
     - Routed bound
   * - ``adc_x_sclk`` to ``sample_clk``
     - alignment buffer, 8 entries of sample and residue per channel
     - none. Read at the kept pointer offset, at least one ``sample_clk``
       period after the write
     - 12.5 ns
   * - ``adc_x_sclk`` to ``sample_clk``, ``sample_clk_q``
     - alignment marker toggle
     - two flops on each edge of ``sample_clk``, and the phase measurement
       flops on both edges of ``sample_clk_q``
     - 3.1 ns
   * - ``adc_x_sclk`` and ``sample_clk``, both ways
     - ADC capture commands, phase control and status
     - ``tmr_sync``, or two flops per bit for quasi-static status (ADC
       Capture, Gearbox and Fixed-Latency Crossing, section 7)
     - one period of the capturing clock
   * - ``ctrl_clk`` to and from every other domain
     - register bridge request and acknowledge
     - sync, four-phase handshake
     - one period of the capturing clock
   * - same
     - register bridge address, data and response
     - none, held stable from request to acknowledge
     - two periods of the capturing clock
   * - ``sample_clk`` to ``eth_tx_clk``
     - frame buffer committed datagram count (3-bit Gray), correction
       acknowledgment toggle
     - sync per bit
     - 8.0 ns
   * - ``eth_tx_clk`` to ``sample_clk``
     - frame buffer freed datagram count (3-bit Gray), uncorrectable word
       count (4-bit Gray), correction request toggle
     - sync per bit
     - 12.5 ns
   * - same
     - frame buffer correction word, offset and datagram number
     - none, held stable from request to acknowledgment
     - 25.0 ns
   * - ``sample_clk`` to ``sdram_clk``
     - decimated sum FIFO write pointer, Gray
     - sync per bit
     - 10.0 ns
   * - ``sdram_clk`` to ``sample_clk``
     - decimated sum FIFO read pointer, Gray
     - sync per bit
     - 12.5 ns
   * - ``sample_clk`` to ``sdram_clk``
     - freeze requests (beam dump event, permit drop)
     - sync, level held until acknowledged
     - 10.0 ns
   * - ``eth_rx_clk`` to ``eth_tx_clk`` and back
     - reply queue slot pointers (3-bit Gray) and clear handshake
     - sync per bit
     - 8.0 ns
   * - ``eth_rx_clk`` to ``ctrl_clk`` and back
     - request queue slot pointers (3-bit Gray) and clear handshake
     - sync per bit
     - 20.0 ns to ``ctrl_clk``, 8.0 ns back
   * - ``ctrl_clk`` to ``eth_tx_clk`` and back
     - response queue slot pointers (3-bit Gray) and clear handshake
     - sync per bit
     - 8.0 ns to ``eth_tx_clk``, 20.0 ns back
   * - same
     - queue words
     - none. A packet is read only after its committed slot pointer has
       crossed
     - one period of the capturing clock
   * - ``eth_rx_clk``, ``ctrl_clk`` to ``eth_tx_clk``
     - network status events (one toggle per frame, scrub step or event)
     - two flops, single, because the counters are statistics
     - 8.0 ns
   * - ``ctrl_clk`` to ``sample_clk``
     - clock monitor flags, PLL_M selected (``sample_machine_selected``)
     - sync
     - 12.5 ns
   * - ``ctrl_clk`` to every domain
     - domain reset
     - ``tmr_reset_sync``, asynchronous assertion, release after three
       flops of the domain clock
     - one period of the capturing clock, timed as a recovery path
   * - ``adc_x_sclk`` to ``ctrl_clk``
     - ADC aligned flags for the status register
     - two flops per bit, quasi-static status
     - one period of the capturing clock
   * - ``eth_tx_clk`` to ``eth_rx_clk``
     - card MAC and IP address settings
     - sync per bit, the settings change only by a register write
     - one period of the capturing clock
   * - ``sample_clk`` and ``eth_tx_clk``, both ways
     - frame buffer reset requests
     - ``tmr_reset_sync``
     - one period of the capturing clock, timed as a recovery path
   * - ``sample_clk`` to ``adc_x_sclk``
     - capture start reset of the IDDRX2F cells and the divider
     - none. ECLKSYNCB ``STOP``, CLKDIVF ``RST`` and IDDRX2F ``RST`` are
       asynchronous controls from the vote of the start sequencer copies, and
       the reset is released while ``eclk`` is stopped (ADC Capture, Gearbox
       and Fixed-Latency Crossing, section 7)
     - one period of the capturing clock
   * - every clock to ``ctrl_clk``
     - frequency monitor toggle, one per clock
     - sync
     - 20.0 ns
   * - ``sample_clk`` to ``ctrl_clk``
     - reference loss flag
     - sync
     - 20.0 ns
   * - ``timing`` pin to ``sample_clk``, ``sample_clk_q``
     - the stream, asynchronous while the sample clock runs on PLL_L
     - fabric flops on both edges of both clocks, then a second flop
       (Timing Receiver and Coincidence Trigger, section 3.1)
     - 0.5 ns of spread between the four capturing flops
   * - PLL lock, SEDGA outputs, ``trigger_in``
     - asynchronous inputs
     - sync in the consuming domain
     - one period of the capturing clock
   * - ``ctrl_clk`` and ``sample_clk`` to ``permit``
     - clock monitor flags and permit registers
     - none. Voted with no flop and driven to the pad
     - 10.0 ns to the pad

3 Resets
========

3.1 Reset sequencer
-------------------

Every clock domain has its own reset, asserted asynchronously and released on
the domain clock through a ``tmr_reset_sync``. The domains are ``ctrl``,
``sample``, ``eth`` (both Ethernet clocks), ``sdram``, ``adc_a`` and ``adc_b``,
as in the address map of the register bus. The sequencer runs on ``ctrl_clk``
and releases the domains in the following order after configuration.

1. ``ctrl`` when PLL_L is locked.
2. ``eth`` and ``sdram`` when PLL_SYS is locked.
3. ``sample`` when the sample clock has been chosen as in section 2.3.
4. ``adc_a`` and ``adc_b`` each when its ``adc_x_sclk`` is within 1% of
   140 MHz on the frequency monitor. A domain whose clock never arrives stays
   in reset, and its channels stay blind.

The host can reset any one domain through the control registers. The reset is
held for at least 16 ``ctrl_clk`` cycles and released as above. A host reset
starts once the protocol engine has been idle for 2,048 ``ctrl_clk`` cycles
(41 us), so the response of the write that requested it has normally left the
card. For a ``ctrl`` or ``eth`` reset this is not guaranteed, because the
network unit reports nothing back. When PLL_SYS or PLL_L loses lock, the domains
that it clocks are held in reset until it locks again. A loss of lock of PLL_M
is a reference loss (section 9) and resets nothing.

The reset sequencer, the supervisors, the DCSC control, the boot control with
its watchdog and counts, the flash master and the reload logic are held in
protected state that only configuration resets. No domain reset reaches them,
because they must act on the domains that are being reset.

The reset count is 8 bits in the three sequencer copies. It increments at every
new reset of the ``ctrl``, ``eth`` or ``sample`` domain, from the host or from a
loss of lock, and every session slot of the register protocol is freed in the
next cycle (rule RP-2 of Beam-Loss Digitizer Protocol Models, section 1.2). A
sample domain reset counts because it clears ``REARM_COUNT``. The count
survives every domain reset and is cleared only by configuration.

3.2 Crossing FIFOs
------------------

A crossing FIFO is cleared on both sides when either side is reset. Each side
takes as its reset the OR of its own domain reset and the other side's domain
reset, brought across with a ``tmr_reset_sync``. Neither side accepts a word
until both sides are out of reset, and the writing side sees the FIFO as full
until then. A reader of the network queues that has begun a packet finishes it
before it clears. The event frame buffer is cleared at once, so the datagram
being sent is lost (Event Builder and Frame Buffer, section 7). A frame that the MAC cannot
complete is ended with an inverted frame check, so the host discards it and
sees the gap in the datagram sequence numbers.

3.3 Effect of a domain reset
----------------------------

A reset of one domain alone has the effects listed in the following table. No
port accepts a transfer while the logic behind it is in reset. Settings keep
their values through every domain reset and return to their reset values only
at configuration, except where the table says otherwise.

``phy_reset_n`` is driven high from the end of configuration, and no domain
reset or lock loss changes it. The board must hold it low with a pull-down
while the device configures and its user pins are tri-stated. Configuration is
assumed to last longer than the PHY's minimum reset pulse of 10 ms
(assumption), so the PHY is reset at every configuration.

.. list-table::
   :header-rows: 1
   :widths: 10 30 32 28

   * - Domain
     - Inside the domain
     - Other domains
     - Ports
   * - ``ctrl``
     - the protocol engine, the register bus, the near sides of the bridges
       and the status counters of the control unit are cleared. Every
       session slot is freed and the reset count increments. The sequencer,
       the frequency monitors and ``REFERENCE`` are kept
     - an access that has crossed completes in its domain, and its answer is
       discarded. In ``eth``, the request queue is cleared, and the response
       queue after the response on the wire. In ``sample``, the clock monitor
       flags fall, so the permit drops and is disarmed
     - ``permit`` low, and it needs a re-arm after the monitor flags return
       at the end of the first good window (25.6 us)
   * - ``adc_a``, ``adc_b``
     - gearbox, alignment sequence and write side of the alignment buffer are
       cleared. DELAYF taps, slips and the kept phase choice and pointer offset
       are kept
     - In ``sample``, the ADC's ``sample_valid`` falls, its eight channels are
       blind and their samples invalid, and an enabled blind channel drops the
       permit. Alignment runs again after the release, with the kept taps and
       phase choice
     - ADC serial port idle. ``permit`` low if an enabled channel of the ADC
       is blind. ``adc_x_clk`` keeps running
   * - ``sample``
     - channel processors, permit, timing and trigger, capture buffers and the
       event builder's sample side are cleared. The staging set's written mask
       and owner are cleared, and the staged values are kept. Trips, the armed flag,
       the timestamp, event number and every slot are cleared
     - In ``adc_x``, the read side of the alignment buffer is cleared and resumes
       at the kept pointer offset, so the latency is unchanged. In ``eth``, the
       datagram being sent is lost and the event with it. In ``ctrl``, the
       reset count increments and every session slot is freed, because
       ``REARM_COUNT`` restarts at 0. In ``sdram``, the sum FIFO is cleared
       and no sums arrive, so the record has a gap. The permit drop freezes
       the recorder
     - ``permit`` low until re-armed. ``trigger_out`` low, ``trigger_in`` and
       ``timing`` ignored. ``adc_x_clk`` keeps running
   * - ``eth``
     - MAC, ARP and ICMP, the three packet queues of the network unit and the
       event builder's Ethernet side are cleared. A reader that has begun a
       packet finishes it first
     - In ``sample``, every event in the frame buffer is dropped and its
       slot freed. Frozen slots are sent after the release with the next
       event numbers.
       In ``ctrl``, the reset count increments and every session slot is
       freed. A register access issued before the reset completes in its
       domain, and a response not yet sent is lost
     - ``rgmii_tx_ctl`` low after the frame on the wire is cut, received
       frames ignored. ``rgmii_txc`` keeps running. ``phy_reset_n`` stays
       high, so the PHY keeps its link
   * - ``sdram``
     - SDRAM controller and recorder are cleared. Recording restarts at word
       address 0 after the SDRAM initialization, not frozen. A frozen record is
       lost
     - In ``sample``, sums offered while the FIFO is cleared are dropped. No other
       domain changes
     - SDRAM commands are deselect with ``sdram_cke`` high and ``sdram_dq``
       released. The SDRAM clock keeps running

A sample domain reset drops the permit, so it is a permit drop for the recorder
like any other. The post-dump count counts written windows, so it completes after
the reset ends.

3.4 Accesses around a reset
---------------------------

The bridge of a domain learns the domain's reset through a synchronizer. While
it sees the domain in reset it answers every access at once with status 2, and
nothing is executed. An access that is in flight when the reset is asserted is
answered with status 2 as soon as the bridge sees the reset. A write answered
this way may have been executed before the reset and must be read back. The
bridge sees the release two to three ``ctrl_clk`` cycles after the domain left
reset, so an access in its first cycle after that reaches a running domain and is
executed normally. What that first access sees is listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Domain
     - First access after the reset ends
   * - ``ctrl``
     - status registers read their reset values. ``RESET_COUNT`` reads one
       higher. ``REFERENCE``, the domain resets and the frequency monitors are
       unchanged. Over the network every execute request before a new open is
       answered with status 2
   * - ``adc_x``
     - ``STATUS`` shows the frame unlocked until the frame tracker has locked
       again in normal mode. Taps, positions, calibration and the kept phase
       choice and offset read their kept values. An alignment that was running
       is abandoned and must be started again
   * - ``sample``
     - ``PERMIT_STATUS`` reads 0, ``STAGE_STATUS`` reads 0, ``REARM_COUNT``
       reads 0, ``BLIND`` reads 1 for every channel until its samples arrive
       again (a few ``sample_clk`` cycles). Settings and staged values read
       their kept values. An ``APPLY`` is refused (status 3) until the staging
       set has been written again in full. Over the network every execute
       request before a new open is answered with status 2, because every
       session slot is empty and the reset count has changed
   * - ``eth``
     - the window reads its reset values and kept settings. Over the network
       every execute request before a new open is answered with status 2
       (unknown session), because every session slot is empty and the reset
       count has changed
   * - ``sdram``
     - the recorder status reads "initializing" until the SDRAM initialization
       ends (about 200 us), then "recording" with write address 0

4 Budgets
=========

Every figure in this section is printed by ``doc/budgets.py``, which also
checks each limit and that this section states each figure it quotes
(``python3 doc/budgets.py --check doc/specification.rst``). A figure marked
"assumed" rests on a value that is not measured in this project.

4.1 Pin-to-permit latency
-------------------------

The latency from an ADC pin to the ``permit`` pin is a fixed number of
``sample_clk`` cycles after every reset and relock, because the alignment buffer
is read at a kept pointer offset (R4, S3). It is counted from the reference
edge of a sample, which ADC Capture, Gearbox and Fixed-Latency Crossing defines
in its section 3. The stages are listed in the following table, with the FIR set
to a unit tap at position 0. The plan column is the budget of Beam-Loss
Digitizer Architecture, section 3.4, and the RTL column is read from the units'
constants (``ALIGN_LATENCY`` of the ADC capture, and ``BASELINE_STAGES``,
``FIR_STAGES``, ``COMPARE_STAGES`` and ``PERMIT_STAGES`` of the channel
processor).

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stage
     - Plan
     - RTL
   * - Pins to ``sample_data``: serial transfer, IDDRX2F, gearbox and
       alignment buffer
     - 7
     - 8
   * - Baseline subtraction
     - 2
     - 2
   * - FIR pipeline
     - 6
     - 4
   * - Compare, channel OR, permit register and pad vote
     - 4
     - 3
   * - Fixed count
     - 19
     - 17

The fixed count is 17 cycles, or 212.5 ns. Any other coefficient set adds its
group delay, at most 10 samples, which gives 27 cycles, or 337.5 ns. With 10 ns
of input buffer and permit pad delay (assumed), the worst case is 347.5 ns
against 800 ns, which is 64 cycles. The 37 cycles that remain are for
pipelining found during closure. The latency testbench checks the total.

The 8 cycles of the capture are counted from the reference edge, which
includes the delay ``D`` from the frame edge to the marker transition.
Counted from the last rising edge at or before the frame edge at the pin, the
count is one less for frame edges that arrive in a window of
``(50 ns - D) mod 12.5 ns`` after a rising edge, 0 to 0.893 ns with the
simulation models. The step quarter of ``PHASE_CONTROL`` moves that window by
quarter periods, so that a board can keep its data out of it.

4.2 Ethernet
------------

An event is 16 channels of 2,048 samples of 2 bytes, which is 65,536 bytes. It
is sent as 64 datagrams, each with a UDP payload of 1,056 bytes (32 header
bytes and 1,024 sample bytes). With the preamble (8), Ethernet header (14), IPv4
header (20), UDP header (8), frame check (4) and gap (12), a datagram takes
1,122 bytes on the wire and an event 71,808 bytes. At 1,000 events/s the link
carries 574.5 Mb/s, which is 57.4% of 1 Gb/s, and each event holds the link for
0.574 ms. The sample payload is 524.3 Mb/s, which is the "about 525 Mb/s" of the
requirements. The register protocol, ARP and ICMP use what is left.

4.3 Capture slots and trigger spacing
-------------------------------------

A slot holds 2,048 samples, filled in 25.6 us. The trigger sample ``T`` is the
sample at the inputs of the capture buffers in the cycle in which the trigger
strobe is high while they are armed, and its timestamp is the one of the
trigger record. With the post-trigger count ``P`` the event holds the samples
``T - 2048 + P`` to ``T + P - 1``, so ``T`` is sample ``2048 - P`` of the event.
A slot latches ``P`` from ``POST_TRIGGER`` when it starts filling, so a new
count applies from the next slot that starts filling. With the reset value of
1,024 the pre-trigger and post-trigger parts take 12.8 us each.

A trigger is accepted only when the filling slot has written its pre-trigger
length of ``2048 - P`` samples, no event is still in its post-trigger part, and
a free slot remains to take over the filling after the freeze. So at most two
slots hold events at once, one being sent and one waiting.

With triggers at least 0.58 ms apart every event is accepted, because each
event holds the link for 0.574 ms and a slot is freed when its last datagram has
left. 1,000 events/s therefore hold for triggers spaced 0.58 ms or more, and the
hold-off ``D`` set to 46,400 samples enforces that spacing.

The requirements ask for 1,000 events/s and three events of capture memory.
For random triggers the two figures contradict each other, and the external
figure, the event rate for spaced triggers, is kept. The arithmetic (R8) is as
follows. With Poisson triggers at a mean of 1 kHz and at most two frozen slots,
the link is a queue with one server, a service time of 0.574 ms and room for
two. After a departure the queue is empty with the probability that no trigger
came during the last service, exp(-0.574), which is 0.563. The mean time
between departures is then 0.574 ms + 0.563 x 1 ms, which gives 879 events/s
and a loss of 12.1%. A simulation in ``doc/budgets.py`` that also counts the
pre-trigger and post-trigger dead time of the slots gives 871 events/s and a
loss of 12.9%. More slots would need more than the 96 EBR that the requirements
give the capture buffers. Lost triggers are counted and reported in the next
event's header.

4.4 SDRAM
---------

The recorder writes 16 words every microsecond, 16 Mwords/s of 32 bits, which
is 512 Mb/s. The words hold a 24-bit sum (384 Mb/s), two status bits and six
check bits. A 32-bit part at 100 MHz gives 2,240 Mb/s at 70%, so the recorder
uses 22.9% of that. Counted in bus cycles, with the assumed timing of
section 6.2, writes with their row changes and refresh keep the bus busy 17.9%
of the time. Refresh is due every 781 cycles.

The 2^24 words hold 1.0486 s. A dump event can arrive up to 16 ms after the
beam dump, so the post-dump count may be at most 1.0486 s - 1 s - 16 ms, which
is 32.576 ms. The count is limited to 32 ms in hardware (R10), which keeps
1.0006 s before a dump that is reported 16 ms late.

4.5 Resources
-------------

The resource figures are those of the latest synthesis of each unit, by
``python3 flow/synth_units.py`` on commit ``fb910c3``. Each unit is synthesized alone
(``read_slang --best-effort-hierarchy`` and ``synth_ecp5 -nowidelut``) with all
three copies of its protected blocks, and the units are linked into
``blm_top``. A CCU2C counts as two LUT4. The network and ADC capture units are
still being reduced, so their figures are the current ones and will change.
``python3 doc/budgets.py --synthesis`` compares the figures with a run and
prints the rows that differ.

The recorder and the flash and boot part of the control unit have no RTL yet
and are estimated. The recorder takes the requirements' one-copy figure of
3,000 LUT4 and the flash and boot part an assumed 1,000 LUT4 for 160 dynamic
bits. Half of each is counted as control logic in three copies, with three
voters per dynamic bit and 3 LUT4 per setting bit. The units are listed in the
following table, in LUT4 and flops for all their instances.

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 14 14 10 14

   * - Unit
     - Instances
     - Source
     - LUT4
     - Flops
     - EBR
     - MULT18
   * - ``adc_capture``
     - 2
     - current
     - 11,244
     - 7,994
     - 0
     - 0
   * - ``channel_proc``
     - 16
     - synthesized
     - 17,920
     - 13,232
     - 0
     - 96
   * - ``sample_regs``
     - 1
     - synthesized
     - 8,989
     - 8,775
     - 0
     - 0
   * - ``permit``
     - 1
     - synthesized
     - 577
     - 210
     - 0
     - 0
   * - ``timing_trigger``
     - 1
     - synthesized
     - 3,515
     - 1,980
     - 1
     - 0
   * - ``capture_buffers``
     - 1
     - synthesized
     - 5,496
     - 2,589
     - 96
     - 0
   * - ``event_builder``
     - 1
     - synthesized
     - 3,346
     - 1,718
     - 4
     - 0
   * - ``net``
     - 1
     - current
     - 6,857
     - 4,791
     - 6
     - 0
   * - ``control_top``
     - 1
     - synthesized
     - 4,740
     - 3,511
     - 2
     - 0
   * - ``clock_gen``
     - 1
     - synthesized
     - 1
     - 0
     - 0
     - 0
   * - ``pm_recorder``
     - 1
     - estimated
     - 6,624
     - 1,216
     - 6
     - 0
   * - ``flash_boot``
     - 1
     - estimated
     - 2,480
     - 620
     - 0
     - 0

The linked image takes 62,729 LUT4, which is 75.0% of the device's 83,640
LUT4, with 44 LUT4 of top level glue, 44,801 flops and 109 of 208 EBR. With
the 9,104 LUT4 estimated for the parts without RTL the projected image needs
71,833 LUT4 (85.9%), which is 4,921 LUT4 over the target of 66,912 LUT4 (80%).
The target is missed and is listed as an open issue. The largest departures
from the requirements' unit figures are the two ADC captures, at 11,244 LUT4
against 4,500, and the channel processors with ``sample_regs``, at 26,909
against 22,400. ``sample_regs`` grew by about 4,900 LUT4 since the last
figures, for the apply timing of the field groups and for the per-channel
banks, voted and scrubbed in place, that the routing needed (Channel
Processor and Sample Registers, sections 7.5 and 7.6). The consumer votes
moved there from the channel processors, which shrank by 2,240 LUT4. The network unit measures 6,857 LUT4 against the 4,000 that
the requirements give to the MAC, UDP/IP and the register protocol together,
and the protocol engine now sits in ``control_top``.

The other resources fit. The projected image has 46,637 flops (55.8%), 115 of
208 EBR and 96 of 156 MULT18X18D. One copy of every protected block takes
9,781 LUT4 with the estimates and 6,612 flops as synthesized, which is 38% of
the 25,584 LUT4 of the smallest stripe region in the Floorplan.

4.6 Sample clock monitor
------------------------

The clock monitor of the permit unit must force the permit low within 1 us
when ``sample_clk`` stops or leaves its frequency range (Beam-Loss Digitizer
Architecture, section 3.4). It counts on ``ctrl_clk`` the changes of a bit
that toggles every 4 ``sample_clk`` cycles, one change every 2.5 ``ctrl_clk``
cycles. It clears its flag after 8 ``ctrl_clk`` cycles without a change, so a
stopped or strongly slowed clock drops the permit within about 0.3 us, and
that part of the target is met.

The frequency check counts the changes in a window of 1,280 ``ctrl_clk``
cycles (25.6 us), which holds 512 changes at 80 MHz, and accepts 510 to 514. A
count is uncertain by one change, and by one more at a window edge, so every
offset of 0.78% or more is flagged, and an offset of 1% within two windows,
51.2 us. A window of 1 us holds only 20 changes, so a count there resolves no
better than 5%, and no window short enough for 1 us can find an offset of 1%.
The 1 us target is therefore missed for the frequency part, which is met in
51.2 us, and the miss is listed as an open issue. Closing it would need a
faster reference than ``ctrl_clk`` or a measurement of the period rather than
a count of changes.

The requirements' "about 50,000 LUTs" and full triplication of all control
state on this device contradict each other. The external figures, the device
and the masking of every single upset, are kept, and this arithmetic is
recorded here.

5 Data Formats
==============

The formats of the ports and registers are given in section 2 of the
Beam-Loss Digitizer Interface. This section adds the rules that it does not
state.

5.1 Sample residue
------------------

The residue of a sample is formed in ``adc_capture`` from the assembled 14-bit
value, in the same cycle, and leaves on ``sample_residue`` in the same
``sample_clk`` cycle as its sample on ``sample_data``. Every later stage
carries the residue of its value in the same cycle as the value. A check
compares a carried residue with one recomputed from the value in that cycle, so
a failed check marks exactly the sample it belongs to.

5.2 Decimated stream
--------------------

A decimation window is 80 samples and starts at the sample whose timestamp
sample count is a multiple of 80. There are exactly 1,000,000 windows per
second, and the first window of a second starts at the second marker. The 16
sums of a window leave the channel processors together on ``decim_valid`` and
enter the recorder FIFO in channel order 0 to 15. Windows are
written in time order, one burst each.

5.3 SDRAM words
---------------

The 32-bit SDRAM word is the one given in the interface. The sum of channel
``c`` in window ``w`` is at word address ``A = (16 w + c) mod 2^24``. The
address maps to column ``A[8:0]``, row ``A[21:9]`` and bank ``A[23:22]``, so a
row holds 32 windows. The 16 words of a window are written together in column
order, channel 0 first.

6 Post-Mortem Recorder
======================

6.1 Recording
-------------

The 16 decimated sums of each window are encoded with the SDRAM word code in the
sample domain and cross to ``sdram_clk`` through a 512-word EBR FIFO. The FIFO
word is the SDRAM word, so one code protects the FIFO and the SDRAM. Each window
is written as two back-to-back 8-word bursts into the open row at the address
of section 5.3. The row stays open until the burst that leaves it, or until a
refresh is due. The write address is kept in protected state and wraps at
2^24, so the SDRAM always holds the last 1.0486 s.

6.2 SDRAM controller
--------------------

The controller assumes the SDRAM timing listed in the following table at
``sdram_clk`` of 100 MHz. Each value is an assumption about the part, which is
not named here, and must be checked against the fitted part.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Parameter
     - Cycles
     - Value
   * - CAS latency
     - 3
     - assumed
   * - ``tRCD``, ``tRP``
     - 2 each
     - 20 ns, assumed
   * - write recovery ``tWR``
     - 2
     - assumed
   * - refresh cycle ``tRFC``
     - 7
     - 70 ns, assumed
   * - refresh period
     - 781
     - 8,192 rows in 64 ms, assumed

After its reset the controller waits 200 us with the clock running, precharges
all banks, issues eight refreshes and sets the mode register to a burst length
of 8 with sequential order and CAS latency 3. A refresh is issued every 781
cycles. A refresh that is due waits for the burst in progress and is never
postponed by more than one burst. The read data is captured on
``sdram_capture_clk``, whose phase is set by the SDRAM interface timing
budget.

6.3 Freeze
----------

The recorder freezes on the first of three causes: a beam dump event from the
timing stream, a permit drop, or a host command. At that moment it records the
cause, the word address of channel 0 of the current window and that window's
timestamp. It then writes the post-dump count of further windows, stops, and
reports "stopped". The post-dump count is set in microseconds. A write of a
larger value than 32,000 is stored as 32,000 and reads back as 32,000 (R10).
While stopped, the recorder drops the sums that arrive and keeps the SDRAM
contents. A host release starts recording again at the next window address.
Further causes while frozen are recorded as cause bits and do not restart the
count.

6.4 Readback
------------

The host reads the record through the register protocol once the recorder
reports "stopped". A read of ``RECORDER_DATA`` returns the decoded word at
``READ_ADDRESS`` and advances the address by one. A read while the recorder is
recording or writing its post-dump windows is refused (status 3), so every word
read belongs to one fixed record. The read data crosses to ``ctrl_clk`` in the
bridge and reaches ``eth_tx_clk`` in the register response.

A read must be answered within the bridge's limit of 32 ``sdram_clk`` cycles.
The recorder prefetches the 16 words from ``READ_ADDRESS`` on, and refills the
prefetch as the host reads, so a read is normally answered from it within 4
cycles. The SDRAM bus serves a waiting prefetch first, then a due refresh, then
the scrubber. A refresh and a scrub step each take at most 20 cycles, and a
read burst delivers its first word 7 cycles after it starts, precharge
included, so a read that misses the prefetch waits at most 27 cycles. A refresh is postponed by at most
one read burst.

6.5 Scrub
---------

While stopped, a scrubber sweeps the whole SDRAM. One scrub step reads one 8-word
burst and decodes every word, or writes back one corrected word with the burst
stopped after it. Only corrected words are written back. A scrub write-back is
dropped when the host has released the recorder since its read. Corrected and
uncorrectable words are counted, and an uncorrectable word is flagged in every
read that returns it. A sweep of the 2^24 words takes about 0.3 s when the host
is not reading.

6.6 Registers
-------------

The recorder's registers in the ``0x3000`` window are listed in the following
table. Accesses to other addresses of the window answer status 1.

.. list-table::
   :header-rows: 1
   :widths: 12 22 8 8 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x3000``
     - ``RECORDER_CONTROL``
     - W
     - \-
     - [0] freeze now, [1] release, [2] scrub enable, [3] scrub disable
   * - ``0x3004``
     - ``RECORDER_STATUS``
     - R
     - 0
     - [1:0] state (0 initializing, 1 recording, 2 post-dump, 3 stopped),
       [2] scrub on, [6:4] causes (dump event, permit drop, host)
   * - ``0x3008``
     - ``POST_DUMP_COUNT``
     - RW
     - 20,000
     - [14:0] windows written after the freeze, at most 32,000
   * - ``0x300C``
     - ``FREEZE_ADDRESS``
     - R
     - 0
     - [23:0] word address of channel 0 of the window at the freeze
   * - ``0x3010``
     - ``FREEZE_SECONDS``
     - R
     - 0
     - timestamp seconds of that window
   * - ``0x3014``
     - ``FREEZE_SAMPLES``
     - R
     - 0
     - timestamp sample count of that window
   * - ``0x3018``
     - ``WRITE_ADDRESS``
     - R
     - 0
     - [23:0] next word address to be written
   * - ``0x301C``
     - ``READ_ADDRESS``
     - RW
     - 0
     - [23:0] next word address to be read
   * - ``0x3020``
     - ``RECORDER_DATA``
     - R
     - \-
     - [23:0] sum, [24] unsynchronized, [25] blind or sample error,
       [26] corrected on this read, [27] uncorrectable
   * - ``0x3024``
     - ``CORRECTED_COUNT``
     - R
     - 0
     - [15:0] corrected words, saturating
   * - ``0x3028``
     - ``UNCORRECTABLE_COUNT``
     - R
     - 0
     - [15:0] uncorrectable words, saturating

7 Upset Protection
==================

7.1 Protected state
-------------------

Protected state is all the control state. It is listed by unit in the following
table, and each unit document counts its protected bits. Everything else is
datapath, in which an upset affects only the samples, the word or the frame in
flight.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Protected state
     - Construction
   * - ``adc_capture``
     - alignment sequencer and tap scan, frame tracker and marker, serial
       port sequencer, phase measurement, read pointer and alarm, clock start
       sequencer, command toggles. Lane taps and positions, test and normal
       words, ``PHASE_CONTROL``, kept quarter, choice and offset
     - dynamic. Setting banks
   * - ``channel_proc``, ``sample_regs``
     - baseline accumulators, staging owner and written mask, re-arm
       counter, request strobes. Staging set, applied settings of the 16
       channels, ``CHANNEL_ENABLE`` and ``TRIP_MASK``
     - dynamic. Setting banks
   * - ``permit``
     - latched trips, armed state, permit registers, clock monitor and its
       divider
     - dynamic, voted at the pad
   * - ``timing_trigger``
     - receiver lock and frame sync, timestamp and pending seconds,
       decimation counter, channel windows, trigger pipeline, hold-off,
       trigger FIFO pointers and scrubber. Trigger settings
     - dynamic. Setting bank
   * - ``capture_buffers``
     - slot states, fill, work and read addresses, windows, arming and
       post-trigger count with the latched ``P``, work sequencer, controller
       outputs. ``POST_TRIGGER``
     - dynamic, one shared controller. Setting bank
   * - ``event_builder``
     - readout sequencer, event number, datagram sequence, frame buffer write
       and read sides with the scrubber and the correction request.
       ``READOUT_ENABLE``
     - dynamic. Setting bank
   * - ``net``
     - receive and transmit sequencers, control clock ports, queue write and
       read sides with their slot pointers, queue scrubbers. Card address and
       event destination
     - dynamic. Setting banks
   * - ``control_top``
     - protocol engine with its session flags and ages, store scrubber,
       access timer, bridges, reset sequencer with the reset count, band flags
       and window of the frequency monitors. Session table. ``REFERENCE``
     - dynamic. Three-copy table read through a vote. Setting
   * - ``pm_recorder``
     - controller sequencer, refresh and initialization counters, write,
       read and scrub addresses, freeze state and count, FIFO pointer.
       Post-dump count
     - dynamic. Setting
   * - flash and boot control
     - flash master, boot control, trial watchdog, boot and reload counts
     - dynamic
   * - every unit
     - reset synchronizers, setting bank sequencers, RAM scrubbers
     - dynamic

Statistics that only the host reads are status, not control state. They steer
no logic, so an upset in one changes only a figure that the host reads. Every
such counter is a single register that saturates, and a domain reset clears it.
This covers the error, loss, drop and frame counters of every unit, the
per-channel error counters of the capture buffers, the lost count that a
trigger record carries, and the soft error count. Each unit document lists
these registers in its table of unprotected status registers. A measurement
that feeds a protected flag is single too, when the flag needs the same verdict
twice in a row (the frequency monitors of the control unit).

Stateless logic is kept out of the copies. This covers the sample pipeline
(subtraction, pre-adders, products, sums, compare, decimator and residue
checks), the update term of the baseline accumulator, every SECDED encoder and
decoder, CRC and checksum logic, header and frame multiplexers, register read
multiplexers, the alignment buffers, gearboxes and eye-scan comparators, the
byte paths of the MAC and the queues, and the request and response bytes of the
register protocol. A copy holds only protected flops, their voters and their
next-state logic.

Sequencers are shared where the hardware moves in step. One slot controller
with one fill, read and work address and one corrector serves all 16 capture
buffers. One decimation strobe serves all 16 channels, and one staging set
serves all channels. One alignment sequencer per ADC serves its 17 lanes. One
scrub sequencer serves every word of a setting bank.

7.2 Constructions
-----------------

Every protected block is instantiated three times as ``copy_a``, ``copy_b`` and
``copy_c`` with kept hierarchy, so synthesis cannot merge the copies, and the
netlist check counts them. The three constructions are listed in the following
table with their costs. The dynamic and ``tmr_setting`` costs come from small
probes synthesized with the flow's settings by ``python3 doc/budgets.py
--measure``, and the bank cost from the applied settings bank (Channel
Processor and Sample Registers, section 7.5).

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Kind
     - Construction
     - Cost per bit
   * - Dynamic state
     - every copy loads its next state from the vote of all three copies,
       every cycle
     - 3 flops, 3 voters, and the next-state logic three times. A 16-bit
       counter measures 7.3 LUT4 per bit against 1.4 for one copy
   * - Setting bank (``tmr_setting_bank``)
     - each copy is a clock-enable register per word, loaded from the copy's
       own write bus. The bus carries the host or apply data in a write cycle
       and the scrub register otherwise. The vote is made next to the
       consumer, by the consumer or by a bank that serves one consumer
     - 3 flops and about 1 LUT4. The bank of 16 words of 148 bits measures
       0.99 LUT4 per bit, its word multiplexer included. A bank that votes
       for its consumer adds 1 LUT4 per bit. The channel banks, which also
       scrub from that vote through a write bus of their own, add another,
       about 3 LUT4 per bit in all
   * - Session table (``regproto_table``)
     - each copy holds the four entries with a clock enable, every reader
       sees them through a vote, and a scrubber in three copies rewrites one
       word of one copy at a time from the vote
     - 3 flops and the vote

A setting built with a voter in front of each copy's own flop, as
``tmr_setting`` does, measures 7.1 LUT4 per bit, because the vote and the write
multiplexer need five inputs per copy. That form is kept for single registers
and must not be used for banks. ``tmr_setting`` rewrites a copy from the vote
only on that copy's scrub strobe, so an upset stays in one copy until then. The channel settings are held in one bank per
channel, and an apply loads each field group of a channel in one cycle, timed
to the sample pipeline (Channel Processor and Sample Registers, section 7.6).

Each channel bank votes its three copies and sends its channel the voted set
(148 nets), and the same vote serves its readback and scrub. The three copies
used to go to votes in the channel and the channel's vote came back, 592 nets
per channel, and these nets were a main cause of routing congestion in the
full design.

An apply writes the vote of the staging set into the three copies of the
channel bank from one apply bus of 148 bits, which reaches all 16 banks. Each
copy loads it on its own copy's strobe. The banks used to share three buses,
one per copy, which also carried the scrub word read from one bank, and these
buses were the most congested nets of the full route. The channel banks are
therefore scrubbed inside each bank, which costs one LUT4 per stored bit for
the bank's write bus.

7.3 Placement regions
---------------------

The three copies are placed in three regions of interleaved horizontal stripes
(A, B, C, A, B, C) across the full width of the device, separated by gap rows,
so every part of the device has all three regions within about a sixth of its
height. The pre-place script constrains every cell of a copy to its region,
and datapath cells may be placed anywhere. The rows are given in the Floorplan.

7.4 Setting scrubbers
---------------------

Every setting bank has its own triplicated scrub sequencer, which rewrites one
copy of one word at a time: every word of copy a, then of copy b, then of copy
c, two cycles a word. In the select cycle the word multiplexer registers the
voted word into the scrub register. The vote is the consumer's own where the
consumer votes.
In the write cycle the copy being scrubbed loads it through its write bus.
Because only one copy is written in a cycle, an upset of the scrub register,
the multiplexer or the vote can spoil at most one copy, which the vote masks
and the next pass corrects. The scrub write is dropped and retried when a host
write reached the same word in the select cycle, when a host write to that
copy holds its bus in the write cycle, or when the multiplexer served a
register read in the select cycle.

The channel banks share one triplicated sequencer, which sends each copy only
its word strobes. Every channel bank rewrites that word of that copy from its
own vote in the same cycle, one cycle a word, through its own write bus. The
step waits while an apply writes a field group, so a word is never scrubbed
in the cycle of its apply.

The sequencer holds its word both as an index and as a one-hot select, which
steps with the index and is protected with it. The word enables of the copies
and the scrub select of the multiplexer are a vote of these flops, with no
decoder between the sequencer and the words. A register read decodes its word
address in the cycle of the read, so the read port keeps its timing.

Without reads or writes a pass of a bank takes 6 cycles a word. The applied
channel settings take 24 cycles (0.3 us) for all channels at once, and every
bank of the image is rewritten well within the 100 us of the plan. The session table of the
register protocol is scrubbed the same way, one word of one copy in every cycle
that the engine leaves its multiplexer free, 12 free cycles a sweep. The
strobes of ``tmr_setting`` come from ``tmr_scrub_timer``, which strobes each
copy for one cycle every 2^BITS cycles, when the voted count is all ones.

7.5 Block RAMs
--------------

No LUT RAM is used. Every EBR word carries the SECDED code of the interface and
is corrected on read. Every EBR has a scrubber that reads its live words in the
read port's idle cycles and writes corrections back through the write port in
its idle cycles. The live words are the frozen slots of the capture buffers,
the words of the datagrams in the frame buffer, the packets in the network
queues, the kept responses of the register protocol and every word of the
trigger FIFO. A correction never lands on a word written after its read:

* a capture slot correction is dropped if the slot has left FROZEN since the
  read of its channel (R11, rule CS-6),
* a frame buffer correction crosses to the write side with the number of the
  datagram it read and is discarded if the word was rewritten since, and it
  takes the next write cycle while the builder pauses for one cycle (S4, rules
  FB-1 and FB-2),
* the scrubbers of the network queues, the operation store and the trigger
  FIFO run on the writing clock and drop a correction when the writer has
  written that word since the read.

Double errors are counted and flagged on the event or word that carries them.

7.6 Sample path
---------------

The sample pipeline is not triplicated. Every sample carries a mod-3 residue
from its assembly (section 5.1). The channel processor checks it before the
subtraction, through the subtraction and the filter, and before the compare. A
sample that fails a check sets no trip and does not update the baseline, and
its decimation window is flagged. The over-threshold flag is computed twice
from the checked sum, and a trip needs both (S2). The checks are listed in
Channel Processor and Sample Registers, section 4.

7.7 Fault injection run
-----------------------

The fault injection run takes the list of protected flops from the synthesized
hierarchical netlist. ``scripts/check_copies.py`` (``make copies``) reads the
netlist that ``read_slang --best-effort-hierarchy`` keeps and writes every flop
under every ``copy_a``, ``copy_b`` and ``copy_c`` instance, with the RTL line
it came from, to ``build/synth/protected_flops.txt``. It fails if a block lacks
a copy, if its copies are different modules or differ in cell count, or if a
copy was flattened into its parent.

The Verilator model of the whole card then carries traffic in every interface,
once as the reference, and a forked copy of the run inverts each listed flop
once. Every output pin is compared with the reference run. The run checks that
no output differs, and that the flipped copy agrees with the other two again
within 4 cycles for dynamic state, the depth of the longest synchronizer chain,
and within 110 us for a setting. Every flop that fails is listed with its
hierarchical name. The run is ``make faultinj``, and it needs one fork per
protected flop, so it runs outside CI, spread over every core. CI runs 300
flips with ``tests/unit/faultinj_short`` (Fault Injection Run, section 5).

8 Configuration and Boot
========================

8.1 Boot mechanism
------------------

The device boots in master SPI mode from the flash on the bank 8 configuration
pins. It loads the image at flash address 0 at power-up. An image can name the
flash address of the image that the device loads at the next PROGRAMN pulse.
This is the multi-boot ``BOOTADDR`` setting of the bitstream, which
``ecppack --bootaddr`` writes. The Trellis database of the LFE5U-85F holds it
as an 8-bit word in tile ``EFB1_PICB1``, and the Trellis multi-boot assembler
writes bits 23 to 16 of the address into it, so an image starts on a 64 KiB
boundary below 16 MiB. These facts were checked in the installed tools and
database. The others are listed as assumptions in the following table, and must
be checked on the board.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - No.
     - Assumption
   * - A1
     - The configuration mode pins are strapped for master SPI on the board.
   * - A2
     - A PROGRAMN pulse loads the image at the ``BOOTADDR`` of the running
       image, as the ECP5 sysCONFIG usage guide describes for multi-boot.
   * - A3
     - If that load fails its CRC, the device loads the golden image named by
       the jump table at the end of the flash, as described there for dual
       boot. The jump table names address 0.
   * - A4
     - A PROGRAMN pulse of 1 us is long enough, and ``reload_n`` is wired to
       PROGRAMN (Pin and Bank Plan, board assumption 6).
   * - A5
     - The flash is a 3.3 V SPI NOR part of 128 Mbit with 24-bit addresses,
       4 KiB sector erase, 64 KiB block erase and 256-byte pages.
   * - A6
     - After configuration the SPI pins are user I/O (``MASTER_SPI_PORT``
       disabled) and CCLK is driven from the fabric through ``USRMCLK``.
   * - A7
     - The configuration clock of 62 MHz set with ``ecppack --freq`` suits
       the flash and the board.
   * - A8
     - SEDGA checks the configuration memory continuously in the background
       and raises ``SEDERR`` on a mismatch.

8.2 Flash layout
----------------

The flash regions are listed in the following table. An image of the
LFE5U-85F has 1,887,748 bytes of frame data, which fits a region of 2,097,152
bytes, and loads in about 0.24 s at 62 MHz on one data line.

.. list-table::
   :header-rows: 1
   :widths: 26 20 54

   * - Region
     - Addresses
     - Use
   * - Golden image
     - ``0x000000-0x1FFFFF``
     - power-up image, ``BOOTADDR`` names the primary. Refused to the host
   * - Primary image
     - ``0x200000-0x3FFFFF``
     - ``BOOTADDR`` names the golden image. Erased and programmed by the
       host
   * - Boot record
     - ``0x400000-0x401FFF``
     - two 4 KiB sectors written only by the boot control
   * - Unused
     - ``0x402000-0xFEFFFF``
     - refused to the host
   * - Jump table
     - ``0xFF0000-0xFFFFFF``
     - names the golden image for A3. Refused to the host

8.3 Trial boot and golden fallback
----------------------------------

The golden image is the power-up image. Every image carries the same boot
control, and the boot record tells it what to do after a load. The record
holds the boot count, the primary state (none, trial requested, on trial,
confirmed, failed) and a reload request flag. Entries are appended with a
sequence number and a CRC, alternating between the two sectors, and the newest
valid entry wins, so a power loss during a write leaves the previous entry in
force.

1. After any load the boot control reads the record, increments the boot count
   and appends the new entry (section 8.6).
2. The golden image then loads the primary if the record holds a reload
   request and the primary is confirmed or trial requested. It clears the
   request, marks a requested trial as on trial, and pulses PROGRAMN. Otherwise
   it stays, and a primary left on trial is marked failed.
3. A primary on trial starts a 60 s watchdog. A confirmation from the host
   over Ethernet marks it confirmed and stops the watchdog. If the watchdog
   expires, the primary pulses PROGRAMN and the golden image loads (R6).
4. A scheduled reload writes the reload request and pulses PROGRAMN. From the
   golden image it loads the primary. From the primary it loads the golden
   image, which loads the primary again at once by rule 2, so a scheduled
   reload of a confirmed primary takes two loads, about 0.5 s.

A primary that loads cleanly but cannot reach the network is therefore left
within 60 s, and only a confirmed primary or a host-requested trial is ever
loaded.

8.4 Flash access
----------------

An SPI master on the bank 8 pins gives the host access to the flash, with the
clock on CCLK through ``USRMCLK``. It issues only read, page program, sector
erase, block erase, write enable and read status commands, and only the page
program and erase commands carry a host address. Every program or erase whose
address range touches anything but the primary region is refused (status 3) in
hardware before the command is sent. Write status, chip erase and every other
command are refused the same way. The boot record is written only by the boot
control. The first erase in the primary region sets the primary state to none,
so a partly programmed primary is never loaded. A host command then requests
the trial of the new primary, and a scheduled reload starts it.

8.5 Reload
----------

The host schedules a reload between fills with a keyed write to the control
unit that carries the current reload count, as the re-arm write does. The
control unit then drives ``reload_n`` low for 1 us. The board wires
``reload_n`` to PROGRAMN, and the permit is held low by the board's pull-down
while the device configures. The reload count is kept in the boot record with
the boot count, so it survives the reload that it counts.

8.6 Boot count
--------------

After a reload every register returns to its initial value, including a boot
count held in registers, so a request from before the reload could be accepted
again. The boot count is therefore kept in the flash boot record. After every
load the boot control reads it, adds one and appends the new entry before the
register protocol accepts any request. Until the entry is written, requests are
dropped without an answer, and ARP and ICMP are answered. The session number
carries bits 15 to 0 of the boot count, as in section 2.6 of the interface, so
a session opened before a reload never matches one opened after it, until the
count wraps after 65,536 loads. If the record cannot be read or written, the
card answers no request and reports the failure on the LEDs. The flash and boot
part of the control unit is not built yet, and this rule is its specification.
Until it exists the boot count input of ``control_top`` is tied to 0, so a
reload gives the same boot count and a request from before the reload can
execute after it. The protocol model shows this with the boot count lost
(Beam-Loss Digitizer Protocol Models, section 1.3, case a).

8.7 Soft error detection
------------------------

SEDGA runs continuously (A8). Each detected error is counted in the control
unit's status, and the host schedules a reload between fills. The count is held
in ``ctrl_clk`` protected state, so the host reads it before the reload clears
it.

9 Machine Reference Loss and Relock
===================================

The reference loss detector, the automatic switch and the automatic return of
this section are not built yet. The sample clock source is the ``REFERENCE``
setting of the control unit, which the host writes, and the sample domain is
released on PLL_M only while PLL_M is locked. The sample domain starts on the
clock that ``REFERENCE`` selects, which is PLL_L after configuration, not on
PLL_M when the stream is present. Both DCSCs have MODESEL tied low and nothing
raises it, so the escape of section 2.3 is not built either. If PLL_M stops
rather than slows, a write of ``REFERENCE`` 0 cannot complete the switch, and
only a reload restores ``sample_clk``.

The timing receiver samples the ``timing`` input eight times per 25 ns bit, on
both edges of ``sample_clk`` and ``sample_clk_q``, in fabric flops, and expects
a rising edge in every bit while the stream is present. It
reports the stream lost after four expected edges in a row are missing
(``MISSES_TO_UNLOCK``), which takes about 0.1 us. The control unit declares the
reference lost when that report has lasted 40 ``ctrl_clk`` cycles (0.8 us), so a
short dropout is ridden through. It also declares a loss at once when PLL_M
unlocks or when the frequency monitor finds ``sample_clk`` more than 1% off.
A lost stream is therefore detected within 1 us. The report reaches the control
unit through a synchronizer.

On a loss the control unit switches both DCSCs to PLL_L as in section 2.3. The
timing receiver marks the samples and timestamps unsynchronized from that cycle
(``timing_trigger.unsync``), which sets the flag in every capture word, event
header, event sample and SDRAM word. The timestamp keeps counting on the local
clock. While unsynchronized the sample count restarts at 0 and the seconds
increment every 80,000,000 cycles, so the decimation windows keep their
length. The ADCs see a step in their clock phase, so both ADC captures realign
with their kept taps and phase choice and the fixed latency is kept. The
channels are blind while they realign, so an enabled channel drops the permit,
and the host re-arms it. Ethernet, the register bus and the recorder keep
running, because they do not use PLL_M. The control unit holds off every phase
measurement for 1 us after a switch, because the two DCSCs finish the switch on
their own edges (Clock Generation, section 4).

The sample clock returns to PLL_M on a host command between fills, or
automatically when the host has enabled that and PLL_M has been locked with the
reference present for 100 ms. The automatic switch is made only while the
permit is not armed, because the realignment blinds the channels. After the
switch the timing receiver chooses its sampling phase again, and the flag
clears at the next second marker, which sets the timestamp. No reload is needed
at any step.
