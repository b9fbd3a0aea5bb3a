.. ============================================================================
.. io_timing.rst : timing budgets of the external interfaces
.. ============================================================================

=========================
External Interface Timing
=========================

1 Design
========

Every external interface of the card is budgeted at the FPGA pins, with the
device, the board and the far part as separate items. Each budget ends in a
setup margin and a hold margin. A margin is given as a number when every item
is known, as a formula in the missing item when a device figure could not be
read, and as not computable when it needs an item that the tools do not
report.

1.1 Sources
-----------

Routed figures are read from runs Q1 and Q2 of the full place and route (Full
place and route, 2026-12-22, section 1), except for the permit of section 7,
which is read from seeds 1 to 4 of the netlist of commit ``d89af2a``
(Full place and route after the crossing status mends, 2026-12-23, section
1). Runs Q1 and Q2 route one placement of the netlist of commit ``fb910c3``.
None of these placements has placement regions, so every routed figure in
this document is one without the regions. The regions
put the three copies of a protected block into separate stripes, so a path
that starts in a copy, such as the permit vote or the marker samplers, will
change when they are applied.

nextpnr-ecp5 0.11 reports no hold figure, no I/O buffer delay, no insertion
delay of a global or edge clock, and no setup or hold of an I/O register
referred to the pins. A routed path that starts or ends at a pad therefore
stops at the input or output of the I/O cell, and no hold margin in this
document comes from the tools.

The device figures belong to the ECP5 and ECP5-5G Family Data Sheet (sections
"External Switching Characteristics" and "sysCLOCK PLL Timing"). The data
sheet could not be read for this document, so every device figure below is
marked assumed with its origin, and section 9 lists what must be read from it.
The ADC, the PHY and the SDRAM are not chosen either, and their figures are
assumed figures of their class, marked the same way.

1.2 Results
-----------

The margins are summarized in the following table. Sections 2 to 8 derive
them.

.. list-table::
   :header-rows: 1
   :widths: 34 17 17 32

   * - Interface
     - Setup margin
     - Hold margin
     - Verdict
   * - ADC lanes after the tap scan
     - +335 ps
     - +335 ps
     - positive with assumed figures. Negative (-92 ps) for a run at an end
       of the scan (section 2.2)
   * - ADC sample clock, kept marker synchronizer
     - +1.82 ns
     - +1.82 ns
     - positive with an assumed ADC drift
   * - RGMII receive
     - 1.1 ns - tSU
     - 1.1 ns - tHO
     - not computable
   * - RGMII transmit
     - +0.40 ns
     - +0.40 ns
     - positive with assumed device figures
   * - SDRAM read, clock inverted, capture at 9.0 ns
     - 3.6 ns - tSU
     - 3.5 ns - tHO
     - positive for an input register window below 3.5 ns
   * - SDRAM command and write, clock in phase
     - +8.2 ns
     - -1.1 ns
     - negative
   * - SDRAM command and write, clock inverted
     - +3.2 ns
     - +3.9 ns
     - positive
   * - Machine timing stream
     - 2.60 ns - tSU
     - 2.60 ns - tHO
     - positive
   * - Permit, 10.0 ns to the pad
     - 0.04 ns - tOB (Q1), 0.25 ns - tOB (Q2)
     - \-
     - not met

2 ADC Data Lanes
================

2.1 Budget
----------

Each ADC sends 16 data lanes and the frame clock at 560 Mb/s with its bit
clock ``dco`` at 280 MHz, whose edges sit in the middle of the bits. The bit
clock drives the bank edge clock through ECLKSYNCB. Every lane passes its own
DELAYF into an IDDRX2F that samples on both edges of the edge clock. The
alignment sequence scans each lane from tap 0 to 127 and sets it to the middle
of its longest stable run (ADC Capture, Gearbox and Fixed-Latency Crossing,
section 1.5). The frame clock is captured as one more lane with transitions
every seven bits and takes the same budget.

The scan is made per lane on the assembled card, so it removes every static
offset between a lane and its bit clock at the IDDRX2F. These are the ADC's
data-to-clock skew, the board skew, the input buffers and the edge clock
insertion delay. What remains is what moves from bit to bit, which narrows the
run that the scan sees, and what moves after the scan, which eats the margin
on each side of the chosen tap.

The budget is listed in the following table, in picoseconds.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Item
     - Value
     - Source
   * - Unit interval, 12.5 ns / 7
     - 1,786
     - Beam-Loss Digitizer Interface, section 2.1
   * - ADC data-to-clock skew
     - +/-200
     - assumed, ADC not chosen. Static, removed by the scan
   * - Board skew, lane to bit clock
     - +/-50
     - assumed, lanes matched to the clock within about 7 mm. Static,
       removed by the scan
   * - ADC output jitter, data against bit clock
     - 100 peak to peak
     - assumed, ADC not chosen
   * - Bit clock duty cycle error
     - +/-50
     - assumed. Closes the eye by 100, because both edges sample
   * - IDDRX2F setup and hold
     - 320 + 320
     - assumed. Example for GDDRX2_RX.ECLK.Centered at 400 MHz in ECP5 and
       ECP5-5G High-Speed I/O Interface, section "Receive Centered
       Interface". Data sheet not read
   * - DELAYF tap step
     - 25
     - assumed. Figure of ADC Capture, section 1.1, and of the simulation
       models. Data sheet not read
   * - DELAYF range, 127 steps
     - 3,175 (1.78 UI)
     - from the tap step
   * - Tap quantization
     - +/-12.5
     - half a tap
   * - Run edge found one tap late
     - +/-25
     - dwell of 17 compares per tap (``SCAN_DWELL`` 16)
   * - Drift between the scan and a sample
     - +/-100
     - assumed. Taps are kept until the next ``ALIGN``
   * - Sum of all items for a fixed delay
     - 1,615
     - \-
   * - Setup and hold margin for a fixed delay
     - +/-85 if centred
     - not computable, because the centre needs the input buffer and edge
       clock insertion delays
   * - Stable run seen by the scan (unit interval less jitter, duty error
       and IDDRX2F window)
     - 946 (37.8 taps)
     - \-
   * - Setup margin after the scan (half the run less quantization, edge
       and drift)
     - +335
     - positive
   * - Hold margin after the scan
     - +335
     - positive
   * - Shortest run with both margins positive
     - 275 (11 taps)
     - \-

The IDDRX2F window of the table is referred to the pins over process, voltage
and temperature. The aperture of one device at one temperature is smaller, so
the run on the card is expected to be longer than 946 ps. The unit reports
the chosen tap of each lane but not the length of its run, so the margin on
the card cannot be read back.

2.2 Scan range and runs at its ends
-----------------------------------

A complete eye lies inside the scan for any phase of the bit clock when the
range covers one unit interval plus the stable run, 2,732 ps. The range of
3,175 ps leaves 444 ps spare.

A run that touches tap 0 or 127 and is longer than 36 taps is set 36 taps
from its inner end rather than in its middle (ADC Capture, section 1.5). The
rule assumes a stable width of about one unit interval. For a stable width of
``W`` taps it leaves ``W - 36`` taps toward the cut end. With the 946 ps run
of section 2.1 that is 46 ps, and the margin on that side is -92 ps after
quantization, edge and drift. The rule keeps both margins positive only for
runs of at least 1,038 ps (41.5 taps). An end run is chosen only when it is at
least as long as the best inner run, and a later run wins a tie, so the case
arises when a whole eye ends within about one tap of tap 127. The 36 taps are
also half a unit interval only for a tap step of 25 ps.

3 ADC Sample Clock and Frame Alignment
======================================

Both ADCs are clocked by ``sample_clk`` through ODDRX1F registers with D0
high and D1 low on the true LVDS drivers at Y4 and Y29 (Clock Generation,
section 6). The ADCs return their data with their own bit clock, so the sample
clock output does not enter the lane budget of section 2. It enters the
fixed-latency crossing instead. The frame lane sets the marker of each ADC,
and the marker reaches its four samplers at a phase to ``sample_clk`` that is
fixed by the loop from the ODDRX1F through the ADC and back through the
frame lane. The phase measurement chooses the synchronizer at least a quarter
period from the marker transition and keeps the choice (ADC Capture, section
1.4). The choice stays valid while the loop drifts by less than a quarter
period less the spread of the samplers. The read side tolerates data 10.7 ns
later or 59 ns earlier than at the measurement (ADC Capture, section 3).

The absolute delay of the loop is not needed and cannot be computed, because
the ODDRX1F clock-to-pad, the LVDS buffers and the edge clock insertion delay
are not reported. The budget of the kept synchronizer is listed in the
following table, in nanoseconds.

.. list-table::
   :header-rows: 1
   :widths: 44 22 34

   * - Item
     - Value
     - Source
   * - ``sample_clk`` period
     - 12.5
     - Beam-Loss Digitizer Specification, section 2.1
   * - Distance from the transition to the chosen edge
     - 3.125
     - ADC Capture, section 1.4
   * - Marker route, worst of the 24 samplers, against 3.1
     - 1.58 (Q1), 1.42 (Q2)
     - routed, no regions
   * - Spread of the four samplers of one copy, worst copy
     - 0.80 (Q1), 0.65 (Q2)
     - routed, no regions. ADC A, copy c in both runs
   * - ODDRX1F and LVDS buffer delays
     - not read
     - data sheet not read. Only their drift enters
   * - ADC clock-to-output delay, drift after the measurement
     - +/-0.5
     - assumed, ADC not chosen
   * - Setup margin (distance less spread and drift)
     - +1.82 (Q1), +1.98 (Q2)
     - positive
   * - Hold margin
     - +1.82 (Q1), +1.98 (Q2)
     - positive

The sample clock jitter at the ADC pins sets part of the ADC's aperture
jitter. It follows from the PLL output jitter of the data sheet (section
"sysCLOCK PLL Timing"), which could not be read, so no limit on the
signal-to-noise ratio is derived here.

4 RGMII
=======

4.1 Receive and transmit
------------------------

RXD and RX_CTL enter IDDRX1F registers in their I/O cells, clocked by
``eth_rx_clk``, which is RXC on pin A18 (PCLKT1_0) through the primary clock
network. No input delay is set. The PHY is assumed to delay RXC inside itself
(RGMII-ID), so data and control are centred on both RXC edges at the pins
(Network Unit, section 1.2). The window that the IDDRX1F needs at the pins
includes the RXC insertion delay of the primary network, which nextpnr does
not report, and the data sheet figure for that case was not read. The receive
margins are therefore not computable. If the data sheet window does not fit
within 1.1 ns on each side of the RXC edge, RXD and RX_CTL need a DELAYF, as
the ADC lanes have.

TXD and TX_CTL leave through ODDRX1F registers on ``eth_tx_clk``, and TXC
through an ODDRX1F with D0 high and D1 low on ``eth_txc_clk``. That clock is
CLKOS of PLL_SYS, one VCO period (2.0 ns, 90 degrees) after CLKOP (Clock
Generation, section 2), so TXC changes in the middle of each data half period
and the PHY's TX delay must be off. ``eth_tx_clk`` misses its target in both
runs (97.5 and 105.8 MHz), but on paths inside the design, not on these.

The budget of both directions is listed in the following table, in
nanoseconds.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Item
     - Value
     - Source
   * - Receive, PHY data valid before and after RXC (TsetupT, TholdT)
     - 1.2, 1.2
     - assumed PHY with internal delay, limits of RGMII version 2.0
   * - Receive, board skew RXC to RXD
     - +/-0.1
     - assumed
   * - Receive, IDDRX1F setup and hold at the pins, RXC on the primary
       network (tSU, tHO)
     - not read
     - data sheet not read. Includes the RXC insertion delay, not reported
   * - Receive, pad to IDDRX1F
     - inside the I/O cell
     - no fabric route in either run
   * - Receive, IDDRX1F to fabric register
     - 1.86 to 2.46
     - routed Q1 and Q2, met at 161.0 and 180.8 MHz
   * - Receive setup margin
     - 1.1 - tSU
     - not computable
   * - Receive hold margin
     - 1.1 - tHO
     - not computable
   * - Transmit, TXC edge after the data edge
     - 2.0
     - Clock Generation, section 2
   * - Transmit, phase error and jitter of CLKOS against CLKOP
     - +/-0.1
     - assumed, data sheet not read
   * - Transmit, duty cycle error of the 125 MHz clocks
     - +/-0.1
     - assumed, data sheet not read
   * - Transmit, skew of the two global lines at the I/O cells
     - +/-0.1
     - assumed, not reported
   * - Transmit, output skew between ODDRX1F outputs of bank 1
     - +/-0.2
     - assumed, above the 0.16 ns example for GDDRX2_TX.Aligned in ECP5
       and ECP5-5G High-Speed I/O Interface, section "Transmit Aligned
       Interface". Data sheet not read
   * - Transmit, board skew TXC to TXD
     - +/-0.1
     - assumed
   * - Transmit, PHY setup and hold with its TX delay off (TsetupR,
       TholdR)
     - 1.0, 1.0
     - assumed PHY, limits of RGMII version 2.0
   * - Transmit, fabric register to ODDRX1F
     - 1.84 to 2.96
     - routed Q1 and Q2
   * - Transmit setup margin
     - +0.40
     - positive with the assumed items
   * - Transmit hold margin
     - +0.40
     - positive with the assumed items

5 SDRAM
=======

The SDRAM controller is not built, and ``sdram_clk`` is held low. The
budget below sets the rules for it. The controller runs on ``sdram_clk``
(PLL_SYS CLKOS2) and forwards it to the ``sdram_clk`` pin through an ODDRX1F.
Commands, addresses and write data leave from output registers on the same
clock. Read data is captured on ``sdram_capture_clk`` (CLKOS3), whose first
setting is 4.0 ns (144 degrees) after ``sdram_clk`` and which moves in steps of
0.25 ns (Beam-Loss Digitizer Specification, section 2.2).

With the clock forwarded like the ADC clocks (D0 high, D1 low), the clock edge
and the change of command or data reach the SDRAM together, and the hold
margin at the SDRAM is -1.1 ns. The controller must therefore forward the
clock inverted (D0 low, D1 high), which puts the SDRAM's rising edge in the
middle of the command and data. The read window then moves 5 ns later, and the
capture clock must move from 4.0 ns to about 9.0 ns (4.5 VCO periods), where
the margins of the read are those of the in-phase case again. At 4.0 ns the
capture would fall 1.4 ns before the inverted case's window opens.

The budget is listed in the following table, in nanoseconds. Times of the read
window are counted from the rising edge of ``sdram_clk`` whose forwarded edge
launches the read data at the SDRAM, or for the inverted clock from the rising
edge half a period before it.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Item
     - Value
     - Source
   * - Clock period
     - 10.0
     - Beam-Loss Digitizer Specification, section 2.1
   * - SDRAM tAC at CAS latency 3, tOH
     - 5.4, 2.5
     - assumed part, as Clock Generation, section 1
   * - SDRAM tIS, tIH
     - 1.5, 0.8
     - assumed generic 133 MHz SDR SDRAM
   * - FPGA clock-to-pad, clock and outputs alike
     - 4.0
     - assumed, as Clock Generation, section 1. Data sheet not read
   * - Output skew, ``sdram_clk`` pin to command and data pins (banks 0
       and 1)
     - +/-0.3
     - assumed
   * - Board trace, each way
     - 0.5
     - assumed, as Clock Generation, section 1
   * - Input register setup and hold at the pins (tSU, tHO)
     - not read
     - data sheet not read. Includes the capture clock insertion delay
   * - Read window at the FPGA pins, clock in phase
     - 10.4 to 17.5
     - clock-to-pad, trace, tAC and tOH
   * - Read, clock in phase, capture at 4.0 ns (edge at 14.0)
     - setup 3.6 - tSU, hold 3.5 - tHO
     - \-
   * - Command and write, clock in phase
     - setup +8.2, hold -1.1
     - negative
   * - Read window at the FPGA pins, clock inverted
     - 15.4 to 22.5
     - \-
   * - Read, clock inverted, capture at 9.0 ns (edge at 19.0)
     - setup 3.6 - tSU, hold 3.5 - tHO
     - positive for tSU and tHO below 3.5
   * - Command and write, clock inverted
     - setup +3.2, hold +3.9
     - positive

Each nanosecond by which the real clock-to-pad differs from the assumed 4.0 ns
moves a nanosecond between the setup and the hold of the read, so the capture
phase must be set again from the data sheet and checked on the board. CLKOS2
divides the VCO by 5, and the data sheet's duty cycle for an odd divider was
not read. At 40/60 the inverted clock edge moves by 1 ns, which leaves the
command and write margins at +2.2 ns setup and +2.9 ns hold. The global line
skew between ``sdram_clk`` and ``sdram_capture_clk`` is not reported and is
not in the table.

A capture edge at 9.0 ns lies 1 ns before the next ``sdram_clk`` edge.
nextpnr-ecp5 0.11 takes no multicycle constraint and would time that 1 ns
path, so the read data must pass a register on the falling edge of
``sdram_capture_clk`` first, which splits the transfer into steps of 5 and
6 ns.

6 Machine Timing Stream
=======================

The 40 MHz stream enters on the PLL_M input pair (AD1, AE1) and reaches four
fabric flip-flops on both edges of ``sample_clk`` and ``sample_clk_q``, which
give eight samples per 25 ns bit, 3.125 ns apart (Timing Receiver and
Coincidence Trigger, section 3.1). The receiver measures the phase of the
rising edge at lock and decodes from a sample three or four phases after it.
A different routed delay to one flip-flop shifts its samples against the
others, so the spread of the four routes comes off the distance between the
decoded sample and the nearest edge. The common part of the delay does not
enter, because the edge phase is measured.

While ``sample_clk`` runs on PLL_M, the stream keeps a fixed phase to it. That
phase depends on the PLL_M feedback and the global clock insertion, which are
not reported, so the edge phase of a build cannot be predicted. An edge near a
cycle boundary gives the marginal lock of Timing Receiver, section 3.1.

The budget is listed in the following table, in nanoseconds.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Item
     - Value
     - Source
   * - Spacing of the samples
     - 3.125
     - Timing Receiver, section 3.1
   * - Pad to the four flip-flops, run Q1
     - 6.34 to 6.72
     - routed, no regions
   * - Spread, run Q1
     - 0.38
     - routed, no regions
   * - Pad to the four flip-flops, run Q2
     - 6.23 to 6.42
     - routed, no regions
   * - Spread, run Q2
     - 0.19
     - routed, no regions
   * - Bound of the spread
     - 0.5
     - Beam-Loss Digitizer Specification, section 2.4
   * - Stream jitter
     - 0.3 peak to peak
     - assumed, the jitter of the unit test (Timing Receiver, section 11)
   * - Sample clock jitter
     - not read
     - data sheet not read
   * - Flip-flop setup and hold (tSU, tHO)
     - not read
     - data sheet not read
   * - Distance from the decoded sample to the nearest edge (spacing less
       spread and half the jitter)
     - 2.60 (Q1), 2.79 (Q2)
     - \-
   * - Setup margin
     - 2.60 - tSU (Q1), 2.79 - tSU (Q2)
     - positive
   * - Hold margin
     - 2.60 - tHO (Q1), 2.79 - tHO (Q2)
     - positive

The spread meets its bound in both runs. At the bound itself the distance is
2.48 ns. The four flip-flops are datapath and are not held by the regions, so
their spread must be read again from a route with the regions.

7 Beam Permit Output
====================

The ``permit`` pad (D4, bank 7, LVCMOS33, 8 mA, slow slew) is driven by the
vote of the three permit registers on ``sample_clk`` and the three clock
monitor flags on ``ctrl_clk``, two LUT levels with no flop after them (Beam
Permit, section 1). No register on the card captures it, so the bound of the
crossing table takes the place of setup and hold. The path is listed in the
following table, in nanoseconds.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Item
     - Value
     - Source
   * - Bound from the launching edge to the pad
     - 10.0
     - Beam-Loss Digitizer Specification, section 2.4
   * - Launching flop to the I/O cell input, seeds 1 to 4
     - 9.38, 5.31, 8.28, 7.64
     - routed, no regions, netlist of commit d89af2a. The pin is reached
       from both clocks, so the crossing check gives one upper bound
   * - Of which clock-to-Q, two LUT levels and routing, seed 4
     - 0.40, 0.36, 6.88
     - routed, from a clock monitor flag. The last route, from the vote at
       column 69 to the pad, is 3.73
   * - Clock insertion delay to the launching flops
     - not reported
     - \-
   * - Output buffer, LVCMOS33, 8 mA, slow slew (tOB)
     - not read
     - data sheet not read
   * - Margin to the bound
     - 0.62 - tOB (seed 1), 4.69 - tOB (seed 2), 1.72 - tOB (seed 3),
       2.36 - tOB (seed 4)
     - not shown met

An LVCMOS33 output buffer with slow slew normally takes more than 0.6 ns, so
seed 1 is not expected to meet the bound, and whether the other seeds meet
it depends on the data sheet figure. The route from the vote to the pad is the largest item. The
floorplan places the permit unit in the bottom band while the pad is at the
top of the left side, so the regions will lengthen this path rather than
shorten it.

8 Slow Interfaces
=================

The ADC serial port, the flash port and the trigger pins are slow against
their routed delays. They are listed in the following table, with the
figures of run Q1 unless noted.

.. list-table::
   :header-rows: 1
   :widths: 16 32 28 24

   * - Interface
     - Timing
     - Routed
     - Margin
   * - ADC serial port
     - SCK 8.75 MHz from ``adc_x_sclk``. The ADC changes SDIO after the
       falling edge, and the unit takes it through two ``adc_x_sclk`` flops
       after the rising edge
     - pad to the first flop 1.23 (A), 0.82 (B). SCK 2.63 to 3.19 and SDIO
       out 2.39 to 2.46 to the I/O cell (A)
     - about 45 ns less the ADC's SDIO output delay and the I/O buffers,
       ADC not chosen
   * - Flash SPI
     - not built. The clock leaves on CCLK through USRMCLK
     - none
     - no budget
   * - ``trigger_in``
     - asynchronous, three ``tmr_sync`` copies on ``sample_clk``
     - 3.76 to 3.94 (Q1), 3.34 to 3.49 (Q2), against one period
     - met. A pulse shorter than 12.5 ns can be missed
   * - ``trigger_out``
     - 100 ns pulse from a vote on ``sample_clk``
     - 3.86 to 4.26 (Q1), 3.91 to 4.12 (Q2) to the I/O cell
     - no requirement at the far end

9 Open Items
============

The figures of the following table must be read from the ECP5 and ECP5-5G
Family Data Sheet for speed grade 8, and the budgets of the sections named
recomputed.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Assumed here
     - Sections
   * - IDDRX2F setup and hold, GDDRX2_RX.ECLK.Centered
     - 0.32, 0.32 ns
     - 2
   * - DELAYF tap step and its spread
     - 25 ps
     - 2
   * - IDDRX1F setup and hold at the pins, clock on a PCLK pin
     - not assumed
     - 4
   * - ODDRX1F output skew, GDDRX1 transmit aligned
     - +/-0.2 ns
     - 4
   * - PLL output jitter, phase error between outputs, duty cycle of odd
       dividers
     - +/-0.1 ns, 50/50
     - 3, 4, 5, 6
   * - LVCMOS33 clock-to-pad of an output register at 8 mA, fast slew
     - 4.0 ns
     - 5
   * - Input register setup and hold at the pins, LVCMOS33
     - not assumed
     - 5
   * - LVCMOS33 output buffer delay at 8 mA, slow slew
     - not assumed
     - 7
   * - LVDS output buffer delay and its drift
     - not assumed
     - 3

No budget was checked on a board, and no route with the placement regions
exists, so every routed figure must be read again from the first such route.
Hold is not reported by nextpnr 0.11 and was not checked on the routed design.
