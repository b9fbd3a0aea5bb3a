// ============================================================================
// clock_gen.sv : three PLLs and the sample clock select
// ============================================================================

module clock_gen (
  input  logic osc_sys,
  input  logic osc_local,
  input  logic timing_reference,
  input  logic machine_select,
  input  logic machine_pll_reset,
  output logic eth_tx_clk,
  output logic eth_txc_clk,
  output logic sdram_clk,
  output logic sdram_capture_clk,
  output logic ctrl_clk,
  output logic sample_clk,
  output logic sample_clk_q,
  output logic sys_locked,
  output logic local_locked,
  output logic machine_locked
);

  // unused PLL outputs
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] spare;
  /* verilator lint_on UNUSEDSIGNAL */

  // --------------------------------------------------------------------------
  // PLL_SYS: 25 MHz in, VCO 500 MHz, PFD 25 MHz
  // --------------------------------------------------------------------------
  // Phases are (CPHASE - DIV + 1) VCO periods plus FPHASE eighths after CLKOP.
  // eth_txc_clk is one VCO period (2 ns, 90 degrees) late, and
  // sdram_capture_clk two (4 ns, 144 degrees).
  logic sys_op, sys_os, sys_os2, sys_os3;

  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (3),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (4),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (5),
    .CLKOS2_CPHASE    (4),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (5),
    .CLKOS3_CPHASE    (6),
    .CLKOS3_FPHASE    (0),
    .PLLRST_ENA       ("DISABLED")
  ) pll_sys (
    .CLKI(osc_sys), .CLKFB(sys_op), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sys_op), .CLKOS(sys_os), .CLKOS2(sys_os2), .CLKOS3(sys_os3),
    .LOCK(sys_locked), .INTLOCK(spare[0]), .REFCLK(spare[1]), .CLKINTFB(spare[2])
  );

  // --------------------------------------------------------------------------
  // PLL_L: 25 MHz in, VCO 800 MHz, PFD 5 MHz
  // --------------------------------------------------------------------------
  // The quarter-phase output is 2.5 VCO periods (3.125 ns) late.
  logic local_op, local_os, local_os2;

  (* BEL = "X125/Y4/EHXPLL_UR" *)
  EHXPLLL #(
    .CLKI_DIV         (5),
    .CLKFB_DIV        (16),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (10),
    .CLKOP_CPHASE     (9),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (10),
    .CLKOS_CPHASE     (11),
    .CLKOS_FPHASE     (4),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (16),
    .CLKOS2_CPHASE    (15),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("DISABLED"),
    .PLLRST_ENA       ("DISABLED")
  ) pll_local (
    .CLKI(osc_local), .CLKFB(local_op), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(local_op), .CLKOS(local_os), .CLKOS2(local_os2), .CLKOS3(spare[3]),
    .LOCK(local_locked), .INTLOCK(spare[4]), .REFCLK(spare[5]), .CLKINTFB(spare[6])
  );

  // --------------------------------------------------------------------------
  // PLL_M: 40 MHz timing stream in, VCO 640 MHz, PFD 40 MHz
  // --------------------------------------------------------------------------
  // Only the rising edges of the stream reach the phase detector, so its duty
  // cycle coding does not disturb the loop. The quarter-phase output is two
  // VCO periods (3.125 ns) late.
  logic machine_op, machine_os;

  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .CLKI_DIV         (1),
    .CLKFB_DIV        (2),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (8),
    .CLKOP_CPHASE     (7),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (8),
    .CLKOS_CPHASE     (9),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("DISABLED"),
    .CLKOS3_ENABLE    ("DISABLED"),
    .PLLRST_ENA       ("ENABLED")
  ) pll_machine (
    .CLKI(timing_reference), .CLKFB(machine_op), .RST(machine_pll_reset), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(machine_op), .CLKOS(machine_os), .CLKOS2(spare[7]), .CLKOS3(spare[8]),
    .LOCK(machine_locked), .INTLOCK(spare[9]), .REFCLK(spare[10]), .CLKINTFB(spare[11])
  );

  // --------------------------------------------------------------------------
  // Sample clock select
  // --------------------------------------------------------------------------
  // The device has exactly two DCSCs, one per sample clock copy. Both switch
  // on their own falling edges and rest low in between, so the old clock must
  // keep running until it is released (PLL_M slows down when its reference
  // stops, it does not stop).
  (* BEL = "X66/Y22/DCS0" *)
  DCSC #(.DCSMODE("NEG")) global_ram_sample (
    .CLK0(local_op), .CLK1(machine_op), .SEL0(~machine_select), .SEL1(machine_select),
    .MODESEL(1'b0), .DCSOUT(sample_clk)
  );

  (* BEL = "X66/Y70/DCS1" *)
  DCSC #(.DCSMODE("NEG")) global_flop_sample_q (
    .CLK0(local_os), .CLK1(machine_os), .SEL0(~machine_select), .SEL1(machine_select),
    .MODESEL(1'b0), .DCSOUT(sample_clk_q)
  );

  // --------------------------------------------------------------------------
  // Primary clock buffers
  // --------------------------------------------------------------------------
  // nextpnr gives only global lines 0 to 7 to clocks that also reach block
  // RAM clock pins, and hands lines out in reverse order of cell name. The
  // global_ram_ names sort last, so these clocks are served before the
  // global_flop_ ones, which reach flops and I/O registers only.
  DCCA global_ram_eth_tx         (.CLKI(sys_op),    .CE(1'b1), .CLKO(eth_tx_clk));
  DCCA global_ram_ctrl           (.CLKI(local_os2), .CE(1'b1), .CLKO(ctrl_clk));
  DCCA global_flop_eth_txc       (.CLKI(sys_os),    .CE(1'b1), .CLKO(eth_txc_clk));
  DCCA global_flop_sdram         (.CLKI(sys_os2),   .CE(1'b1), .CLKO(sdram_clk));
  DCCA global_flop_sdram_capture (.CLKI(sys_os3),   .CE(1'b1), .CLKO(sdram_capture_clk));

endmodule
