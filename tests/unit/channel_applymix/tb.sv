// ============================================================================
// tb.sv : sample registers with two channels for the apply test
// ============================================================================

module tb
  import blm_pkg::*;
  import channel_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,

  // register access
  input  logic                          reg_valid,
  input  logic                          reg_write,
  input  logic [15:0]                   reg_address,
  input  logic [31:0]                   reg_data,
  input  logic [2:0]                    reg_master,
  output logic                          reg_ready,
  output logic [31:0]                   reg_read_data,
  output logic [7:0]                    reg_status,

  // one sample stream for both channels
  input  logic signed [SAMPLE_BITS-1:0] sample_data,
  input  logic [1:0]                    sample_residue,
  input  logic                          decim_strobe,

  // channel APPLIED in the low half, channel OTHER in the high half
  output logic [3:0]                    over,
  output logic [2*DIFF_BITS-1:0]        difference,
  output logic [2*FIR_OUT_BITS-1:0]     level,
  output logic [1:0]                    decim_valid,
  output logic [2*DECIM_BITS-1:0]       decim_sum,
  output logic [1:0]                    decim_error,
  output logic [1:0]                    copies_agree,

  // stage counts of channel_pkg
  output logic [7:0]                    difference_stages,
  output logic [7:0]                    sum_stages,
  output logic [7:0]                    over_stages,
  output logic [7:0]                    decim_stages
);

  localparam int APPLIED = 5;
  localparam int OTHER   = 4;

  assign difference_stages = 8'(BASELINE_STAGES);
  assign sum_stages        = 8'(BASELINE_STAGES + FIR_STAGES);
  assign over_stages       = 8'(CHANNEL_LATENCY);
  assign decim_stages      = 8'(DECIM_LATENCY);

  // ==========================================================================
  // Sample registers
  // ==========================================================================
  bus_response_t                    response;
  channel_settings_t [CHANNELS-1:0] settings;
  logic [CHANNELS-1:0]              channel_enable [3];
  logic [CHANNELS-1:0]              trip_mask [3];
  logic [2:0]                       rearm;

  sample_regs registers (
    .clk, .reset({3{reset}}), .reg_valid, .reg_request({reg_write, reg_address, reg_data, reg_master}),
    .reg_ready, .reg_response(response), .settings, .channel_enable, .trip_mask,
    .rearm, .drop_present('0), .permit_state('0), .armed('0), .trips('{'0, '0, '0}), .blind('0),
    .decim_sum('0), .decim_unsync('0), .decim_error('0));

  assign reg_read_data = response.data;
  assign reg_status    = response.status;

  // ==========================================================================
  // Channels
  // ==========================================================================
  for (genvar i = 0; i < 2; i++) begin : g_channel
    localparam int CH = (i == 0) ? APPLIED : OTHER;

    logic [1:0]                   channel_over;
    logic [1:0]                   channel_blind;
    logic signed [DECIM_BITS-1:0] channel_sum;
    logic                         channel_unsync;
    logic                         channel_error;
    logic                         channel_valid;
    logic [SETTINGS_BITS-1:0]     copy_a, copy_b, copy_c;

    channel_proc processor (
      .clk, .reset({3{reset}}), .sample_data, .sample_residue, .sample_valid(1'b1), .sample_unsync(1'b0),
      .decim_strobe, .settings(settings[CH]), .over(channel_over), .blind(channel_blind),
      .decim_sum(channel_sum), .decim_unsync(channel_unsync), .decim_error(channel_error),
      .decim_valid(channel_valid));

    assign over[2*i +: 2]                           = channel_over;
    assign difference[i*DIFF_BITS +: DIFF_BITS]     = processor.difference_q;
    assign level[i*FIR_OUT_BITS +: FIR_OUT_BITS]    = processor.full_sum[SUM_BITS-1 -: FIR_OUT_BITS];
    assign decim_valid[i]                           = channel_valid;
    assign decim_sum[i*DECIM_BITS +: DECIM_BITS]    = channel_sum;
    assign decim_error[i]                           = channel_error;
    assign copy_a = registers.g_channel[CH].bank.copy_a.value;
    assign copy_b = registers.g_channel[CH].bank.copy_b.value;
    assign copy_c = registers.g_channel[CH].bank.copy_c.value;

    assign copies_agree[i] = copy_a == copy_b && copy_b == copy_c;
  end

endmodule
