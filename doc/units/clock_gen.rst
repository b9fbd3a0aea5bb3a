.. ============================================================================
.. clock_gen.rst : clock generation and the sample clock select
.. ============================================================================

================
Clock Generation
================

1 Function
==========

``clock_gen`` contains the three PLLs of the device plan, the two dynamic
clock selects that give ``sample_clk`` and ``sample_clk_q``, and the primary
clock buffers of the other outputs. PLL_SYS and PLL_L run from the 25 MHz
local oscillator, so Ethernet, the register bus and the supervisors never
depend on the machine reference. PLL_M runs from the 40 MHz timing stream.
``adc_clock_out`` sends ``sample_clk`` to both ADCs. The clocks are listed in
the following table, with phases relative to the first output of the same
PLL.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 16 28

   * - Clock
     - MHz
     - Source
     - Phase
     - Use
   * - ``eth_tx_clk``
     - 125
     - PLL_SYS CLKOP
     - 0
     - RGMII transmit, MAC
   * - ``eth_txc_clk``
     - 125
     - PLL_SYS CLKOS
     - 2 ns (90 deg)
     - RGMII TXC register only
   * - ``sdram_clk``
     - 100
     - PLL_SYS CLKOS2
     - 0
     - SDRAM controller and clock pin
   * - ``sdram_capture_clk``
     - 100
     - PLL_SYS CLKOS3
     - 4 ns (144 deg)
     - SDRAM read capture
   * - ``ctrl_clk``
     - 50
     - PLL_L CLKOS2
     - 0
     - register bus, supervisors
   * - ``sample_clk``
     - 80
     - DCS0 of PLL_M or PLL_L CLKOP
     - 0
     - sample domain, ADC clocks
   * - ``sample_clk_q``
     - 80
     - DCS1 of PLL_M or PLL_L CLKOS
     - 3.125 ns (90 deg)
     - phase measurement only

The SDRAM capture phase is a first setting. It centres the read data window
for an assumed clock-to-pad delay of 4 ns, trace delays of 0.5 ns each way,
tAC of 5.4 ns and tOH of 2.5 ns, and must be set again from the SDRAM timing
budget.

2 PLL Settings
==============

The ECP5 and ECP5-5G Family Data Sheet (section "sysCLOCK PLL Timing") allows
an input of 8 to 400 MHz, a phase detector input of 3.125 to 400 MHz, a VCO of
400 to 800 MHz and outputs of 3.125 to 400 MHz. Every PLL feeds back from
CLKOP, so the VCO runs at ``f_in / CLKI_DIV * CLKFB_DIV * CLKOP_DIV``. The
loop settings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 14 12 12 12 12 24

   * - PLL
     - Site
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - PFD
     - VCO
   * - PLL_SYS
     - EHXPLL_UL
     - 25 MHz
     - 1
     - 5
     - 25 MHz
     - 500 MHz
   * - PLL_L
     - EHXPLL_UR
     - 25 MHz
     - 5
     - 16
     - 5 MHz
     - 800 MHz, at the limit
   * - PLL_M
     - EHXPLL_LL
     - 40 MHz
     - 1
     - 2
     - 40 MHz
     - 640 MHz

A phase is ``CPHASE - DIV + 1`` VCO periods plus ``FPHASE`` eighths of a VCO
period after CLKOP. Only phases between outputs of equal divider are used,
so the choice of the zero point does not matter. PLL_M runs its VCO at
640 MHz rather than 800 MHz so that the quarter phase is a whole number of VCO
periods. The output settings are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 10 44

   * - PLL
     - Output
     - DIV
     - CPHASE
     - FPHASE
     - Clock
   * - PLL_SYS
     - CLKOP
     - 4
     - 3
     - 0
     - ``eth_tx_clk``
   * - PLL_SYS
     - CLKOS
     - 4
     - 4
     - 0
     - ``eth_txc_clk``, one VCO period late
   * - PLL_SYS
     - CLKOS2
     - 5
     - 4
     - 0
     - ``sdram_clk``
   * - PLL_SYS
     - CLKOS3
     - 5
     - 6
     - 0
     - ``sdram_capture_clk``, two VCO periods late
   * - PLL_L
     - CLKOP
     - 10
     - 9
     - 0
     - ``sample_clk`` while on the local oscillator
   * - PLL_L
     - CLKOS
     - 10
     - 11
     - 4
     - ``sample_clk_q``, 2.5 VCO periods late
   * - PLL_L
     - CLKOS2
     - 16
     - 15
     - 0
     - ``ctrl_clk``
   * - PLL_M
     - CLKOP
     - 8
     - 7
     - 0
     - ``sample_clk`` while on the machine reference
   * - PLL_M
     - CLKOS
     - 8
     - 9
     - 0
     - ``sample_clk_q``, two VCO periods late

3 Ports
=======

The ports are listed in the following table. The lock outputs come straight
from the PLLs and are asynchronous to every clock, so the supervisor
synchronizes them with ``tmr_sync``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Dir
     - Function
   * - ``osc_sys``, ``osc_local``
     - in
     - 25 MHz oscillator on the PLL_SYS and PLL_L input pins
   * - ``timing_reference``
     - in
     - timing pad, PLL_M reference
   * - ``machine_select``
     - in
     - from the supervisor, high selects PLL_M for both sample clocks
   * - ``machine_pll_reset``
     - in
     - high holds PLL_M in reset. Tied low in ``blm_top``, because the
       supervisor that is to drive it is not built
   * - ``eth_tx_clk`` to ``sample_clk_q``
     - out
     - the clocks of section 1
   * - ``sys_locked``, ``local_locked``, ``machine_locked``
     - out
     - PLL lock, asynchronous

4 Sample Clock Select
=====================

The LFE5U-85F has two DCSCs (``DCS0`` at X66/Y22 and ``DCS1`` at X66/Y70).
``DCS0`` selects ``sample_clk`` and ``DCS1`` selects ``sample_clk_q``, both
from the same ``machine_select``, so the device has none left. nextpnr-ecp5
0.11 packs both, places them on the fixed sites and routes their inputs and
outputs on the primary clock network. Each DCSC runs in mode NEG, which
releases the old clock on its falling edge, rests low and takes the new clock
on its falling edge, so no pulse is shorter than half a period. The old clock
must keep running until it is released. PLL_M is assumed to slow down, not to
stop, when its reference is lost.

The two DCSCs finish a switch on their own edges, so for a few cycles after
``machine_select`` changes, ``sample_clk_q`` can still come from the other
PLL. The supervisor must therefore hold off the phase measurement of the
capture units for at least 1 us after a change of ``machine_select``. Once
both have switched, ``sample_clk_q`` is again exactly a quarter period after
``sample_clk``, because both come from the same VCO. The ADCs are clocked by
``sample_clk`` itself, so a switch does not move the ADC data against
``sample_clk``, and the kept synchronizer choice of the capture units stays
valid.

5 Clock Network
===============

Every output is a primary clock. The clock test design uses 11 of the 16
primary clocks: the seven outputs and the four PLL outputs that feed the
DCSCs. With the two ADC divided clocks and ``eth_rx_clk`` the full design
needs 14. nextpnr-ecp5 0.11 accepts a PLL input from a pin without a
dedicated path and routes it through the fabric, so the pin plan checker,
not the tool, enforces the dedicated PLL input pins.

nextpnr-ecp5 0.11 routes a clock that reaches any pin other than a flop,
distributed RAM or I/O register clock (a block RAM clock or a DCSC input, for
example) only on global lines 0 to 7. It hands the lines out in the reverse
order in which the buffers were created, taking the lowest free line for every
clock, and a clock that reaches block RAM and finds lines 0 to 7 taken is left
to the general routing, with nanoseconds of skew. The first full run lost
``sample_clk``, ``eth_tx_clk`` and ``ctrl_clk`` this way. The following table
lists the clocks in the order they are served.

.. list-table::
   :header-rows: 1
   :widths: 34 22 14 30

   * - Clock
     - Buffer
     - Line
     - Reaches block RAM or DCSC
   * - four DCSC inputs
     - inserted by nextpnr
     - 0 to 3
     - yes
   * - ``eth_rx_clk``
     - inserted by nextpnr
     - 4
     - yes
   * - ``sample_clk``
     - ``global_ram_sample``
     - 5
     - yes
   * - ``eth_tx_clk``
     - ``global_ram_eth_tx``
     - 6
     - yes
   * - ``ctrl_clk``
     - ``global_ram_ctrl``
     - 7
     - yes
   * - ``sdram_capture_clk``, ``sdram_clk``, ``sample_clk_q``,
       ``eth_txc_clk``, ``adc_b_sclk``, ``adc_a_sclk``
     - ``global_flop_`` buffers and ``sclk_buffer``
     - 8 to 13
     - no

Buffers created by nextpnr come first, then the design's buffers in reverse
order of their full names, so the block RAM clocks carry names that sort last
(``global_ram_``) and the ADC divided clocks get their own buffer inside the
capture unit. The routing run reloads the placed netlist, in which a buffer
whose name begins with ``$`` is served after all others, so
``scripts/route_prep.py`` renames the buffers that nextpnr inserted
(``$gbuf$`` to ``gbuf_``) and the lines of the table are kept. ``scripts/check_globals.py`` reads the routed log and fails the
run if any clock of the table is not on a global line or a block RAM clock is
on a line above 7. Eight of the eight usable lines are taken, so a ninth clock
that reaches block RAM, such as ``sdram_clk`` once the recorder FIFO is built,
cannot be served. That FIFO must be read on a clock that is already among
them, or ``eth_rx_clk`` must stop reaching block RAM.

Yosys reads the ECP5 cell blackboxes through ``read_slang``
(``read_slang <yosys datdir>/ecp5/cells_bb.v ...``), because ``read_slang``
cannot elaborate an instance of a module it has not parsed.

6 ADC Clock Outputs
===================

``adc_clock_out`` drives ``adc_a_clk`` and ``adc_b_clk`` from two ODDRX1F
registers clocked by ``sample_clk`` with D0 high and D1 low, so each pin
carries ``sample_clk`` delayed by the same IOLOGIC clock-to-pad time. The
registers are never reset, so the ADC clocks run whenever ``sample_clk``
runs, through every domain reset.

7 Reset Behaviour
=================

``clock_gen`` has no reset of its own. A reset of any clock domain leaves
every clock running. ``machine_pll_reset`` stops PLL_M and drops
``machine_locked``, and the supervisor must select PLL_L first. Nothing drives
it yet, because ``blm_top`` ties it low.

8 Verification
==============

The tests and their results are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Test
     - Result
   * - ``tests/unit/pinplan_clock_sim``
     - Icarus run on the models in ``sim/ecp5``: every period and phase of
       section 1 within 10 ps, ``sample_clk`` aligned to the stream, lock loss
       and relock of PLL_M, both switches without a pulse under 6.25 ns, and
       both ADC clock outputs following ``sample_clk``
   * - ``tests/unit/pinplan_clocks``
     - ``clock_gen`` and ``adc_clock_out`` through nextpnr-ecp5 with the
       planned pins: three PLLs on their dedicated inputs, both DCSCs, all
       seven clocks in the clock report at their derived frequencies

The models are written from the ECP5 documentation and have not been compared
with silicon. In particular the DCSC select encoding (SEL0 takes CLK0, SEL1
takes CLK1) and the phase zero point of the PLL outputs are taken from the
ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide and from the
behaviour of the open tools, not measured.
