// ============================================================================
// blm_top.sv : beam-loss digitizer device top level
// ============================================================================

module blm_top
  import blm_pkg::*;
  import channel_pkg::*;
  import capture_pkg::*;
(
  // ADC A
  input  logic [15:0] adc_a_data,
  input  logic        adc_a_dco,
  input  logic        adc_a_fco,
  output logic        adc_a_clk,
  output logic        adc_a_spi_sck,
  output logic        adc_a_spi_csn,
  inout  wire         adc_a_spi_sdio,
  output logic        adc_a_reset,

  // ADC B
  input  logic [15:0] adc_b_data,
  input  logic        adc_b_dco,
  input  logic        adc_b_fco,
  output logic        adc_b_clk,
  output logic        adc_b_spi_sck,
  output logic        adc_b_spi_csn,
  inout  wire         adc_b_spi_sdio,
  output logic        adc_b_reset,

  // machine timing and local oscillator
  input  logic        timing,
  input  logic        osc_sys,
  input  logic        osc_local,

  // RGMII and PHY management
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,

  // SDRAM
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  // configuration flash and reload
  output logic        flash_csn,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        reload_n,

  // interlock, triggers, status
  output logic        permit,
  input  logic        trigger_in,
  output logic        trigger_out,
  output logic [3:0]  led
);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  logic eth_tx_clk, eth_txc_clk, sdram_clk_int, sdram_capture_clk, ctrl_clk;
  logic sample_clk, sample_clk_q, eth_rx_clk, adc_a_sclk, adc_b_sclk;
  logic sys_locked, local_locked, machine_locked, machine_select;

  clock_gen clocks (
    .osc_sys, .osc_local, .timing_reference(timing),
    .machine_select, .machine_pll_reset(1'b0),
    .eth_tx_clk, .eth_txc_clk, .sdram_clk(sdram_clk_int), .sdram_capture_clk, .ctrl_clk,
    .sample_clk, .sample_clk_q, .sys_locked, .local_locked, .machine_locked
  );

  adc_clock_out adc_clocks (.sample_clk, .adc_a_clk, .adc_b_clk);

  assign eth_rx_clk = rgmii_rxc;

  // --------------------------------------------------------------------------
  // Resets, register bus and protocol engine
  // --------------------------------------------------------------------------
  logic [2:0] ctrl_reset, sample_reset, eth_tx_reset, eth_rx_reset, sdram_reset;
  logic [2:0] adc_a_reset_q, adc_b_reset_q, sample_machine_selected;

  logic          rx_packet_valid, rx_packet_last, rx_packet_ready;
  logic [7:0]    rx_packet_byte;
  logic [95:0]   rx_source;
  logic          tx_packet_valid, tx_packet_last, tx_packet_ready;
  logic [7:0]    tx_packet_byte;
  logic [95:0]   tx_dest;

  logic          sample_reg_valid, eth_reg_valid, sdram_reg_valid, adc_a_reg_valid, adc_b_reg_valid;
  logic          ctrl_reg_valid;
  bus_request_t  sample_reg_request, eth_reg_request, sdram_reg_request, adc_a_reg_request;
  bus_request_t  adc_b_reg_request, ctrl_reg_request;
  logic          sample_reg_ready, eth_reg_ready, adc_a_reg_ready, adc_b_reg_ready;
  bus_response_t sample_reg_response, eth_reg_response, adc_a_reg_response, adc_b_reg_response;

  logic [2:0] clock_ok;
  logic       adc_a_aligned, adc_b_aligned, adc_a_alarm, adc_b_alarm, timing_unsync;
  logic [2:0] adc_a_aligned_status, adc_b_aligned_status, timing_unsync_status;

  control_top control (
    .ctrl_clk, .sample_clk, .sample_clk_q, .eth_tx_clk, .eth_rx_clk, .sdram_clk(sdram_clk_int),
    .adc_a_sclk, .adc_b_sclk,
    .sys_locked, .local_locked, .machine_locked,
    .ctrl_reset, .sample_reset, .eth_tx_reset, .eth_rx_reset, .sdram_reset,
    .adc_a_reset(adc_a_reset_q), .adc_b_reset(adc_b_reset_q),
    .machine_select, .sample_machine_selected,
    .rx_packet_valid, .rx_packet_byte, .rx_packet_last, .rx_packet_ready, .rx_source,
    .tx_packet_valid, .tx_packet_byte, .tx_packet_last, .tx_packet_ready, .tx_dest,
    .ctrl_reg_valid, .ctrl_reg_request, .ctrl_reg_ready(1'b0), .ctrl_reg_response('0),
    .sample_reg_valid, .sample_reg_request, .sample_reg_ready, .sample_reg_response,
    .eth_reg_valid, .eth_reg_request, .eth_reg_ready, .eth_reg_response,
    .sdram_reg_valid, .sdram_reg_request, .sdram_reg_ready(1'b0), .sdram_reg_response('0),
    .adc_a_reg_valid, .adc_a_reg_request, .adc_a_reg_ready, .adc_a_reg_response,
    .adc_b_reg_valid, .adc_b_reg_request, .adc_b_reg_ready, .adc_b_reg_response,
    .clock_ok, .adc_a_aligned(adc_a_aligned_status), .adc_b_aligned(adc_b_aligned_status),
    .timing_unsync(timing_unsync_status),
    .boot_count(16'd0)
  );

  // --------------------------------------------------------------------------
  // ADC capture
  // --------------------------------------------------------------------------
  logic [13:0] adc_a_samples [ADC_CHANNELS];
  logic [13:0] adc_b_samples [ADC_CHANNELS];
  logic [1:0]  adc_a_residues [ADC_CHANNELS];
  logic [1:0]  adc_b_residues [ADC_CHANNELS];
  logic        adc_a_valid, adc_b_valid;
  logic        adc_a_sdio_out, adc_a_sdio_oe, adc_b_sdio_out, adc_b_sdio_oe;

  // Both captures are one synthesized unit that answers window 0x4000, so
  // ADC B's accesses reach it with the domain bits of ADC A.
  bus_request_t adc_b_request_local;

  always_comb begin
    adc_b_request_local = adc_b_reg_request;
    adc_b_request_local.address[15:12] = DOMAIN_ADC_A;
  end

  adc_capture capture_a (
    .dco(adc_a_dco), .fco(adc_a_fco), .data(adc_a_data),
    .spi_sck(adc_a_spi_sck), .spi_csn(adc_a_spi_csn), .spi_sdio_out(adc_a_sdio_out),
    .spi_sdio_oe(adc_a_sdio_oe), .spi_sdio_in(adc_a_spi_sdio), .adc_reset(adc_a_reset),
    .sample_clk, .sample_clk_q, .sample_reset, .sclk(adc_a_sclk), .sclk_reset(adc_a_reset_q),
    .reg_valid(adc_a_reg_valid), .reg_request(adc_a_reg_request),
    .reg_ready(adc_a_reg_ready), .reg_response(adc_a_reg_response),
    .sample_data(adc_a_samples), .sample_residue(adc_a_residues), .sample_valid(adc_a_valid),
    .aligned(adc_a_aligned), .aligned_status(adc_a_aligned_status), .alarm(adc_a_alarm)
  );

  adc_capture capture_b (
    .dco(adc_b_dco), .fco(adc_b_fco), .data(adc_b_data),
    .spi_sck(adc_b_spi_sck), .spi_csn(adc_b_spi_csn), .spi_sdio_out(adc_b_sdio_out),
    .spi_sdio_oe(adc_b_sdio_oe), .spi_sdio_in(adc_b_spi_sdio), .adc_reset(adc_b_reset),
    .sample_clk, .sample_clk_q, .sample_reset, .sclk(adc_b_sclk), .sclk_reset(adc_b_reset_q),
    .reg_valid(adc_b_reg_valid), .reg_request(adc_b_request_local),
    .reg_ready(adc_b_reg_ready), .reg_response(adc_b_reg_response),
    .sample_data(adc_b_samples), .sample_residue(adc_b_residues), .sample_valid(adc_b_valid),
    .aligned(adc_b_aligned), .aligned_status(adc_b_aligned_status), .alarm(adc_b_alarm)
  );

  assign adc_a_spi_sdio = adc_a_sdio_oe ? adc_a_sdio_out : 1'bz;
  assign adc_b_spi_sdio = adc_b_sdio_oe ? adc_b_sdio_out : 1'bz;

  // --------------------------------------------------------------------------
  // Channel processors
  // --------------------------------------------------------------------------
  logic [13:0]                     samples [CHANNELS];
  logic [CHANNELS-1:0][1:0]        over, blind;
  logic [CHANNELS-1:0][DECIM_BITS-1:0] decim_sum;
  logic [CHANNELS-1:0]             decim_unsync, decim_error, decim_valid;
  channel_settings_t [CHANNELS-1:0] settings;
  logic                            decim_strobe;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [1:0] residue;
    logic       valid;

    if (c < ADC_CHANNELS) begin : g_a
      assign samples[c] = adc_a_samples[c];
      assign residue    = adc_a_residues[c];
      assign valid      = adc_a_valid;
    end else begin : g_b
      assign samples[c] = adc_b_samples[c - ADC_CHANNELS];
      assign residue    = adc_b_residues[c - ADC_CHANNELS];
      assign valid      = adc_b_valid;
    end

    channel_proc channel (
      .clk(sample_clk), .reset(sample_reset),
      .sample_data(samples[c]), .sample_residue(residue), .sample_valid(valid),
      .sample_unsync(timing_unsync), .decim_strobe,
      .settings(settings[c]),
      .over(over[c]), .blind(blind[c]),
      .decim_sum(decim_sum[c]), .decim_unsync(decim_unsync[c]), .decim_error(decim_error[c]),
      .decim_valid(decim_valid[c])
    );
  end

  // --------------------------------------------------------------------------
  // Sample domain registers and beam permit
  // --------------------------------------------------------------------------
  logic [CHANNELS-1:0] channel_enable [3];
  logic [CHANNELS-1:0] trip_mask [3];
  logic [CHANNELS-1:0] trips [3];
  logic [2:0]          rearm, drop_present, permit_state, armed_permit;
  logic                regs_ready, trigger_ready, buffers_ready, builder_ready;
  bus_response_t       regs_response, trigger_response, buffers_response, builder_response;

  sample_regs registers (
    .clk(sample_clk), .reset(sample_reset),
    .reg_valid(sample_reg_valid), .reg_request(sample_reg_request),
    .reg_ready(regs_ready), .reg_response(regs_response),
    .settings, .channel_enable, .trip_mask,
    .rearm, .drop_present, .permit_state, .armed(armed_permit), .trips,
    .blind, .decim_sum, .decim_unsync, .decim_error
  );

  permit beam_permit (
    .sample_clk, .sample_reset, .ctrl_clk, .ctrl_reset,
    .over, .blind, .channel_enable, .trip_mask, .rearm, .drop_present,
    .permit_state, .armed(armed_permit), .trips, .clock_ok,
    .permit_pin(permit)
  );

  // --------------------------------------------------------------------------
  // Timing, trigger, capture buffers and event builder
  // --------------------------------------------------------------------------
  logic [2:0]   trigger, capture_armed;
  logic [63:0]  timestamp;
  logic         beam_dump;
  logic         trigger_info_valid, trigger_info_pop;
  logic [100:0] trigger_info;

  timing_trigger timing_unit (
    .sample_clk, .sample_clk_q, .reset(sample_reset), .timing,
    .machine_selected(sample_machine_selected), .trigger_in,
    .over, .armed(capture_armed), .trigger, .trigger_out, .timestamp,
    .unsync(timing_unsync), .unsync_status(timing_unsync_status), .decim_strobe, .beam_dump,
    .trigger_info_valid, .trigger_info, .trigger_info_pop,
    .reg_valid(sample_reg_valid), .reg_request(sample_reg_request),
    .reg_ready(trigger_ready), .reg_response(trigger_response)
  );

  builder_request_t                builder_request [3];
  logic [2:0]                      builder_grant;
  capture_event_t                  event_slot [3];
  logic [CAPTURE_DATA_BITS-1:0]    result_data [CHANNELS];
  logic [CHANNELS-1:0]             result_uncorrectable;

  capture_buffers buffers (
    .clk(sample_clk), .reset(sample_reset),
    .sample(samples), .unsync(timing_unsync),
    .trigger, .armed(capture_armed),
    .request(builder_request), .grant(builder_grant), .event_slot,
    .result_data, .result_uncorrectable,
    .reg_valid(sample_reg_valid), .reg_request(sample_reg_request),
    .reg_ready(buffers_ready), .reg_response(buffers_response)
  );

  logic [2:0] tx_frame_ready, tx_byte_read, tx_frame_done;
  logic [7:0] tx_byte;

  event_builder builder (
    .clk(sample_clk), .reset(sample_reset),
    .request(builder_request), .grant(builder_grant), .event_slot,
    .result_data, .result_uncorrectable,
    .trigger_info_valid, .trigger_info, .trigger_info_pop,
    .eth_clk(eth_tx_clk), .eth_reset(eth_tx_reset),
    .tx_frame_ready, .tx_byte_read, .tx_byte, .tx_frame_done,
    .reg_valid(sample_reg_valid), .reg_request(sample_reg_request),
    .reg_ready(builder_ready), .reg_response(builder_response)
  );

  // units of one domain answer only their own addresses, so their answers OR
  assign sample_reg_ready    = regs_ready | trigger_ready | buffers_ready | builder_ready;
  assign sample_reg_response = regs_response | trigger_response | buffers_response | builder_response;

  // --------------------------------------------------------------------------
  // Network
  // --------------------------------------------------------------------------
  net network (
    .eth_rx_clk, .eth_rx_reset, .eth_tx_clk, .eth_txc_clk, .eth_tx_reset,
    .ctrl_clk, .ctrl_reset,
    .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rx_packet_valid, .rx_packet_byte, .rx_packet_last, .rx_packet_ready, .rx_source,
    .tx_packet_valid, .tx_packet_byte, .tx_packet_last, .tx_packet_ready, .tx_dest,
    .tx_frame_ready, .tx_byte_read, .tx_byte, .tx_frame_done,
    .reg_valid(eth_reg_valid), .reg_request(eth_reg_request),
    .reg_ready(eth_reg_ready), .reg_response(eth_reg_response)
  );

  // PHY management is not used. The PHY is held in reset by the board while
  // the device configures and is never reset by a domain reset, because a
  // PHY reset renegotiates the link and takes the card off the network.
  assign phy_mdc     = 1'b0;
  assign phy_mdio    = 1'bz;
  assign phy_reset_n = 1'b1;

  // --------------------------------------------------------------------------
  // Outputs whose consumers, the recorder and the boot control, are not built
  // --------------------------------------------------------------------------
  logic unused;
  assign unused = ^{flash_miso, sdram_capture_clk, sdram_reset, sdram_reg_valid, sdram_reg_request,
                    ctrl_reg_valid, ctrl_reg_request, decim_valid, timestamp};

  // --------------------------------------------------------------------------
  // Status LEDs
  // --------------------------------------------------------------------------
  assign led[0] = permit;
  assign led[1] = adc_a_aligned & adc_b_aligned;
  assign led[2] = ~timing_unsync;
  assign led[3] = beam_dump | adc_a_alarm | adc_b_alarm;

  // --------------------------------------------------------------------------
  // Post-mortem recorder pins, idle until the recorder is built
  // --------------------------------------------------------------------------
  assign sdram_clk   = 1'b0;
  assign sdram_cke   = 1'b0;
  assign sdram_cs_n  = 1'b1;
  assign sdram_ras_n = 1'b1;
  assign sdram_cas_n = 1'b1;
  assign sdram_we_n  = 1'b1;
  assign sdram_ba    = '0;
  assign sdram_a     = '0;
  assign sdram_dqm   = '1;
  assign sdram_dq    = 'z;

  // --------------------------------------------------------------------------
  // Flash and boot pins, idle until the boot control is built
  // --------------------------------------------------------------------------
  assign flash_csn  = 1'b1;
  assign flash_mosi = 1'b0;
  assign reload_n   = 1'b1;

endmodule
