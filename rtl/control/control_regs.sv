// ============================================================================
// control_regs.sv : identity, status, resets and supervisor registers
// ============================================================================

module control_regs
  import blm_pkg::*;
  import control_pkg::*;
#(
  parameter logic [31:0] VERSION = 32'h0
) (
  input  logic                 clk,
  input  logic [2:0]           reset,

  // register access
  input  logic                 reg_valid,
  input  bus_request_t         reg_request,
  output logic                 reg_ready,
  output bus_response_t        reg_response,

  // counts and supervisors
  input  logic [15:0]          boot_count,
  input  logic [7:0]           reset_count,
  input  logic [2:0]           locks,
  input  logic [DOMAINS-1:0]   hold,
  input  logic [2:0]           clock_ok,
  input  logic [MONITORS-1:0]  frequency_ok [3],
  input  logic [EDGE_BITS-1:0] reading [MONITORS],
  input  logic [15:0]          store_errors,

  // status from other domains, asynchronous
  input  logic [2:0]           adc_a_aligned,
  input  logic [2:0]           adc_b_aligned,
  input  logic [2:0]           timing_unsync,

  // host reset and reference setting
  output logic                 host_reset,
  output logic [DOMAINS-1:0]   host_mask,
  output logic [2:0]           machine_select
);

  // ==========================================================================
  // Request capture
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  bus_request_t request;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         pending;
  logic         reset_write;
  logic         reference_write;
  logic         write_strobe;

  assign write_strobe = reg_valid && reg_request.write;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      pending         <= 1'b0;
      request         <= '0;
      reset_write     <= 1'b0;
      reference_write <= 1'b0;
    end else begin
      pending         <= reg_valid && reg_request.address[15:8] == REG_IDENTITY[15:8];
      reset_write     <= write_strobe && reg_request.address == REG_DOMAIN_RESET;
      reference_write <= write_strobe && reg_request.address == REG_REFERENCE;
      if (reg_valid) request <= reg_request;
    end

  // ==========================================================================
  // Reference setting
  // ==========================================================================
  logic [0:0] reference_data [3];
  logic [0:0] reference [3];
  logic [0:0] reference_voted [1];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [0:0] reference_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign reference_data = '{request.data[0], request.data[0], request.data[0]};

  tmr_setting_bank #(.WORDS(1), .WIDTH(1)) reference_setting (
    .clk, .reset, .write({3{reference_write}}), .write_word(1'b0), .write_data(reference_data),
    .voted(reference_voted), .read(1'b0), .read_word(1'b0), .read_data(reference_read), .q(reference));

  for (genvar k = 0; k < 3; k++) begin : g_select
    assign machine_select[k] = reference[k];
  end

  tmr_vote #(.WIDTH(1)) reference_vote (.a(reference[0]), .b(reference[1]), .c(reference[2]), .q(reference_voted[0]));

  // ==========================================================================
  // Status
  // ==========================================================================
  logic [2:0]          status_raw [3];
  logic [2:0]          status_seen [3];
  logic                clock_ok_voted;
  logic [MONITORS-1:0] frequency_voted;

  assign status_raw = '{{timing_unsync[0], adc_b_aligned[0], adc_a_aligned[0]},
                        {timing_unsync[1], adc_b_aligned[1], adc_a_aligned[1]},
                        {timing_unsync[2], adc_b_aligned[2], adc_a_aligned[2]}};

  tmr_sync #(.WIDTH(3)) status_sync (.clk, .reset, .d(status_raw), .q(status_seen));

  tmr_vote #(.WIDTH(1)) clock_ok_vote (.a(clock_ok[0]), .b(clock_ok[1]), .c(clock_ok[2]), .q(clock_ok_voted));
  tmr_vote #(.WIDTH(MONITORS)) frequency_vote (
    .a(frequency_ok[0]), .b(frequency_ok[1]), .c(frequency_ok[2]), .q(frequency_voted));

  // ==========================================================================
  // Response
  // ==========================================================================
  // The registers are words 0 to 14 of the window, decoded from address
  // bits [5:2]. The frequency words follow REG_FREQUENCY, one per monitor.
  logic [31:0]          status_word;
  logic [31:0]          read_data;
  logic [7:0]           read_status;
  logic [3:0]           word;
  logic                 known;
  logic [2:0]           monitor;
  logic [EDGE_BITS-1:0] edges;

  assign status_word = {10'h0, hold, 1'b0, frequency_voted, !status_seen[0][2], status_seen[0][1],
                        status_seen[0][0], reference_voted[0], clock_ok_voted, locks};
  assign word        = request.address[5:2];
  assign monitor     = word[2:0] - REG_FREQUENCY[4:2];
  assign edges       = reading[monitor];

  always_comb begin
    read_data = '0;
    known     = request.address[7:6] == 2'b00 && request.address[1:0] == 2'b00;
    case (word)
      REG_IDENTITY[5:2]:     read_data = IDENTITY;
      REG_VERSION[5:2]:      read_data = VERSION;
      REG_BOOT_COUNT[5:2]:   read_data = {16'h0, boot_count};
      REG_RESET_COUNT[5:2]:  read_data = {24'h0, reset_count};
      REG_STATUS[5:2]:       read_data = status_word;
      REG_DOMAIN_RESET[5:2]: read_data = {26'h0, hold};
      REG_REFERENCE[5:2]:    read_data = {31'h0, reference_voted[0]};
      REG_STORE_ERRORS[5:2]: read_data = {16'h0, store_errors};
      4'd15:                 known     = 1'b0;
      default:               read_data = {frequency_voted[monitor], 13'h0, edges, 3'b000};
    endcase
    read_status = OP_OK;
    if (!known || (request.write && request.address != REG_DOMAIN_RESET && request.address != REG_REFERENCE))
      read_status = OP_NO_REGISTER;
  end

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      reg_ready  <= 1'b0;
      host_reset <= 1'b0;
      host_mask  <= '0;
    end else begin
      reg_ready  <= pending;
      host_reset <= reset_write;
      host_mask  <= request.data[DOMAINS-1:0];
    end

  // Zero without an answer, so the bus ORs it without gates. The clear is
  // synchronous and also runs during a ctrl reset, so it uses the flops' own
  // reset input instead of a gate a bit.
  always_ff @(posedge clk) begin
    reg_response.data   <= (pending && read_status == OP_OK && !request.write) ? read_data : 32'h0;
    reg_response.status <= pending ? read_status : OP_OK;
  end

endmodule
