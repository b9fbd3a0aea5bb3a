// ============================================================================
// control_top.sv : register protocol, bus bridges, resets and supervisors
// ============================================================================

module control_top
  import blm_pkg::*;
  import control_pkg::*;
#(
  parameter logic [31:0] VERSION = 32'h0
) (
  // clocks
  input  logic          ctrl_clk,
  input  logic          sample_clk,
  input  logic          sample_clk_q,
  input  logic          eth_tx_clk,
  input  logic          eth_rx_clk,
  input  logic          sdram_clk,
  input  logic          adc_a_sclk,
  input  logic          adc_b_sclk,

  // PLL locks, asynchronous
  input  logic          sys_locked,
  input  logic          local_locked,
  input  logic          machine_locked,

  // domain resets, one per copy, each on its own clock
  output logic [2:0]    ctrl_reset,
  output logic [2:0]    sample_reset,
  output logic [2:0]    eth_tx_reset,
  output logic [2:0]    eth_rx_reset,
  output logic [2:0]    sdram_reset,
  output logic [2:0]    adc_a_reset,
  output logic [2:0]    adc_b_reset,

  // sample clock source: to clock_gen, and one per copy on sample_clk
  output logic          machine_select,
  output logic [2:0]    sample_machine_selected,

  // register packets from and to the network unit, ctrl_clk
  input  logic          rx_packet_valid,
  input  logic [7:0]    rx_packet_byte,
  input  logic          rx_packet_last,
  output logic          rx_packet_ready,
  input  logic [95:0]   rx_source,
  output logic          tx_packet_valid,
  output logic [7:0]    tx_packet_byte,
  output logic          tx_packet_last,
  input  logic          tx_packet_ready,
  output logic [95:0]   tx_dest,

  // register bus of the ctrl_clk units other than this one
  output logic          ctrl_reg_valid,
  output bus_request_t  ctrl_reg_request,
  input  logic          ctrl_reg_ready,
  input  bus_response_t ctrl_reg_response,

  // register bus of every other domain, each on its own clock
  output logic          sample_reg_valid,
  output bus_request_t  sample_reg_request,
  input  logic          sample_reg_ready,
  input  bus_response_t sample_reg_response,
  output logic          eth_reg_valid,
  output bus_request_t  eth_reg_request,
  input  logic          eth_reg_ready,
  input  bus_response_t eth_reg_response,
  output logic          sdram_reg_valid,
  output bus_request_t  sdram_reg_request,
  input  logic          sdram_reg_ready,
  input  bus_response_t sdram_reg_response,
  output logic          adc_a_reg_valid,
  output bus_request_t  adc_a_reg_request,
  input  logic          adc_a_reg_ready,
  input  bus_response_t adc_a_reg_response,
  output logic          adc_b_reg_valid,
  output bus_request_t  adc_b_reg_request,
  input  logic          adc_b_reg_ready,
  input  bus_response_t adc_b_reg_response,

  // status
  input  logic [2:0]    clock_ok,            // sample_clk monitor flags, ctrl_clk
  input  logic [2:0]    adc_a_aligned,       // asynchronous, one per copy
  input  logic [2:0]    adc_b_aligned,       // asynchronous, one per copy
  input  logic [2:0]    timing_unsync,       // asynchronous, one per copy
  input  logic [15:0]   boot_count
);

  // ==========================================================================
  // Supervisors and resets
  // ==========================================================================
  logic [MONITORS-1:0]  frequency_ok [3];
  logic [EDGE_BITS-1:0] reading [MONITORS];
  logic [2:0]           select;
  logic [2:0]           engine_idle;
  logic [2:0]           sessions_clear;
  logic                 host_reset;
  logic [DOMAINS-1:0]   host_mask;
  logic [2:0]           locks;
  logic [DOMAINS-1:0]   hold;
  logic [7:0]           reset_count;

  control_frequency frequency (
    .ctrl_clk,
    .clocks({adc_b_sclk, adc_a_sclk, sdram_clk, eth_rx_clk, eth_tx_clk, sample_clk_q, sample_clk}),
    .ok(frequency_ok), .reading);

  control_sequencer sequencer (
    .ctrl_clk, .sample_clk, .eth_tx_clk, .eth_rx_clk, .sdram_clk, .adc_a_sclk, .adc_b_sclk,
    .sys_locked, .local_locked, .machine_locked, .machine_select(select), .frequency_ok,
    .engine_idle, .host_reset, .host_mask,
    .ctrl_reset, .sample_reset, .eth_tx_reset, .eth_rx_reset, .sdram_reset, .adc_a_reset, .adc_b_reset,
    .sessions_clear, .locks, .hold, .reset_count);

  tmr_vote #(.WIDTH(1)) select_vote (.a(select[0]), .b(select[1]), .c(select[2]), .q(machine_select));

  logic [0:0] select_copy [3];
  logic [0:0] select_sample [3];

  for (genvar k = 0; k < 3; k++) begin : g_select
    assign select_copy[k]             = select[k];
    assign sample_machine_selected[k] = select_sample[k];
  end

  tmr_sync #(.WIDTH(1)) select_sync (.clk(sample_clk), .reset(sample_reset), .d(select_copy), .q(select_sample));

  // ==========================================================================
  // Register protocol engine
  // ==========================================================================
  logic          bus_valid;
  bus_request_t  bus_request;
  logic          bus_ready;
  bus_response_t bus_response;
  logic [15:0]   store_errors;

  regproto_engine engine (
    .clk(ctrl_clk), .reset(ctrl_reset),
    .rx_packet_valid, .rx_packet_byte, .rx_packet_last, .rx_packet_ready, .rx_source,
    .tx_packet_valid, .tx_packet_byte, .tx_packet_last, .tx_packet_ready, .tx_dest,
    .boot_count, .reset_count, .sessions_clear,
    .bus_valid, .bus_request, .bus_ready, .bus_response,
    .idle(engine_idle), .store_errors);

  // ==========================================================================
  // Bus and bridges
  // ==========================================================================
  logic          local_valid;
  bus_request_t  local_request;
  logic          regs_ready;
  bus_response_t regs_response;
  logic [5:1]    bridge_access;
  bus_request_t  bridge_request;
  logic [5:1]    bridge_answer;
  bus_response_t bridge_response [5:1];
  logic [2:0]    expired;

  control_bus bus (
    .clk(ctrl_clk), .reset(ctrl_reset), .bus_valid, .bus_request, .bus_ready, .bus_response,
    .local_valid, .local_request,
    .local_ready(regs_ready || ctrl_reg_ready),
    .local_response(regs_response | ctrl_reg_response),
    .bridge_access, .bridge_request, .bridge_answer, .bridge_response, .expired);

  assign ctrl_reg_valid   = local_valid;
  assign ctrl_reg_request = local_request;

  control_bridge sample_bridge (
    .ctrl_clk, .ctrl_reset, .expired, .access(bridge_access[DOMAIN_SAMPLE]), .request(bridge_request),
    .answer(bridge_answer[DOMAIN_SAMPLE]), .response(bridge_response[DOMAIN_SAMPLE]),
    .domain_clk(sample_clk), .domain_reset(sample_reset), .reg_valid(sample_reg_valid),
    .reg_request(sample_reg_request), .reg_ready(sample_reg_ready), .reg_response(sample_reg_response));

  control_bridge eth_bridge (
    .ctrl_clk, .ctrl_reset, .expired, .access(bridge_access[DOMAIN_ETH]), .request(bridge_request),
    .answer(bridge_answer[DOMAIN_ETH]), .response(bridge_response[DOMAIN_ETH]),
    .domain_clk(eth_tx_clk), .domain_reset(eth_tx_reset), .reg_valid(eth_reg_valid),
    .reg_request(eth_reg_request), .reg_ready(eth_reg_ready), .reg_response(eth_reg_response));

  control_bridge sdram_bridge (
    .ctrl_clk, .ctrl_reset, .expired, .access(bridge_access[DOMAIN_SDRAM]), .request(bridge_request),
    .answer(bridge_answer[DOMAIN_SDRAM]), .response(bridge_response[DOMAIN_SDRAM]),
    .domain_clk(sdram_clk), .domain_reset(sdram_reset), .reg_valid(sdram_reg_valid),
    .reg_request(sdram_reg_request), .reg_ready(sdram_reg_ready), .reg_response(sdram_reg_response));

  control_bridge adc_a_bridge (
    .ctrl_clk, .ctrl_reset, .expired, .access(bridge_access[DOMAIN_ADC_A]), .request(bridge_request),
    .answer(bridge_answer[DOMAIN_ADC_A]), .response(bridge_response[DOMAIN_ADC_A]),
    .domain_clk(adc_a_sclk), .domain_reset(adc_a_reset), .reg_valid(adc_a_reg_valid),
    .reg_request(adc_a_reg_request), .reg_ready(adc_a_reg_ready), .reg_response(adc_a_reg_response));

  control_bridge adc_b_bridge (
    .ctrl_clk, .ctrl_reset, .expired, .access(bridge_access[DOMAIN_ADC_B]), .request(bridge_request),
    .answer(bridge_answer[DOMAIN_ADC_B]), .response(bridge_response[DOMAIN_ADC_B]),
    .domain_clk(adc_b_sclk), .domain_reset(adc_b_reset), .reg_valid(adc_b_reg_valid),
    .reg_request(adc_b_reg_request), .reg_ready(adc_b_reg_ready), .reg_response(adc_b_reg_response));

  // ==========================================================================
  // Control registers
  // ==========================================================================
  control_regs #(.VERSION(VERSION)) registers (
    .clk(ctrl_clk), .reset(ctrl_reset), .reg_valid(local_valid), .reg_request(local_request),
    .reg_ready(regs_ready), .reg_response(regs_response),
    .boot_count, .reset_count, .locks, .hold, .clock_ok, .frequency_ok, .reading, .store_errors,
    .adc_a_aligned, .adc_b_aligned, .timing_unsync,
    .host_reset, .host_mask, .machine_select(select));

endmodule
