// ============================================================================
// capture_regs.sv : ADC capture register window and host settings
// ============================================================================

// Host command toggles. They keep their value through a domain reset, so a
// reset of either side never issues a command.
(* keep_hierarchy *)
module capture_toggle_copy (
  input  logic       clk,
  input  logic [2:0] other_1,
  input  logic [2:0] other_2,
  input  logic [2:0] flip,
  output logic [2:0] state
);

  logic [2:0] toggles = '0;

  always_ff @(posedge clk)
    toggles <= ((toggles & other_1) | (toggles & other_2) | (other_1 & other_2)) ^ flip;

  assign state = toggles;

endmodule

module capture_regs
  import blm_pkg::*;
  import adc_capture_pkg::*;
#(
  parameter logic [15:0] WINDOW = 16'h4000
) (
  input  logic                             clk,
  input  logic [2:0]                       reset,

  input  logic                             reg_valid,
  input  bus_request_t                     reg_request,
  output logic                             reg_ready,
  output bus_response_t                    reg_response,

  output logic [7:0]                       dwell [3],
  output phase_control_t                   phase_control [3],
  output logic                             adc_reset,

  output logic                             command_align,
  output logic                             command_relock,
  output logic                             host_spi_start,
  output logic [SPI_WORD_BITS-1:0]         spi_word,
  output logic [2:0]                       toggle [3],        // restart, clear, measure

  // serial port words for the sequencer
  input  logic [2:0]                       fetch_request,
  output logic                             fetch_done,
  output logic                             fetch_used,

  // lane bank readback
  output logic                             lane_read,
  output logic [4:0]                       lane_read_word,
  input  logic [LANE_WIDTH-1:0]            lane_read_data,

  input  align_state_t                     align [3],
  input  frame_state_t                     frame [3],
  input  spi_state_t                       spi [3],
  input  logic [7:0]                       spi_read_data,
  input  logic                             calibrated,        // voted
  input  logic [LANES-1:0]                 delay_limit,       // DELAYF CFLAG
  input  logic [31:0]                      sample_status      // sample_clk domain
);

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  // The request is registered once and held until the next, so the decode
  // does not add to the path from the bridge and the write data stays for
  // the bank write in the cycle after. An upset here can only change the
  // access in flight.
  logic         request_valid;
  bus_request_t request;
  logic         hit;
  logic         write;
  logic [7:0]   offset;
  logic [31:0]  data;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      request_valid <= 1'b0;
      request       <= '0;
    end else begin
      request_valid <= reg_valid;
      if (reg_valid) request <= reg_request;
    end

  assign hit    = request_valid && request.address[15:8] == WINDOW[15:8];
  assign write  = hit && request.write;
  assign offset = request.address[7:0];
  assign data   = request.data;

  // host bank word of a register offset
  logic       host_register;
  logic [3:0] host_word;

  always_comb begin
    host_register = 1'b1;
    host_word     = '0;
    case (offset)
      REG_ADC_CONTROL:        host_word = 4'(WORD_ADC_CONTROL);
      REG_TEST_WORD:          host_word = 4'(WORD_TEST);
      REG_TEST_WORD + 8'h4:   host_word = 4'(WORD_TEST + 1);
      REG_TEST_WORD + 8'h8:   host_word = 4'(WORD_TEST + 2);
      REG_TEST_WORD + 8'hC:   host_word = 4'(WORD_TEST + 3);
      REG_NORMAL_WORD:        host_word = 4'(WORD_NORMAL);
      REG_NORMAL_WORD + 8'h4: host_word = 4'(WORD_NORMAL + 1);
      REG_SCAN_DWELL:         host_word = 4'(WORD_DWELL);
      REG_PHASE_CONTROL:      host_word = 4'(WORD_PHASE);
      default:                host_register = 1'b0;
    endcase
  end

  logic lane_register;

  assign lane_register = offset >= REG_LANE && offset < REG_LANE + 8'(4 * LANES) && offset[1:0] == 2'd0;

  // decoded access, one cycle after the request
  logic        stage_valid;
  logic [7:0]  stage_status;
  logic [5:0]  stage_kind;
  logic        stage_limit;
  logic        stage_host_read;
  logic        stage_host_write;
  logic        stage_lane_read;
  logic [4:0]  stage_word;

  // --------------------------------------------------------------------------
  // Voted status
  // --------------------------------------------------------------------------
  logic align_idle;
  logic failed;
  logic locked;
  logic spi_busy;

  logic [2:0][1:0]  align_fields;
  logic [2:0]       frame_fields;
  logic [2:0]       spi_fields;
  logic [STEPS-1:0] step_a;

  for (genvar copy = 0; copy < 3; copy++) begin : g_view
    align_state_t align_copy;
    frame_state_t frame_copy;
    spi_state_t   spi_copy;
    assign align_copy         = align[copy];
    assign frame_copy         = frame[copy];
    assign spi_copy           = spi[copy];
    assign align_fields[copy] = {align_copy.step[STEP_IDLE], align_copy.failed};
    assign frame_fields[copy] = frame_copy.locked;
    assign spi_fields[copy]   = spi_copy.busy;
    if (copy == 0) begin : g_step
      assign step_a = align_copy.step;
    end
  end

  tmr_vote #(.WIDTH(2)) align_vote (
    .a(align_fields[0]), .b(align_fields[1]), .c(align_fields[2]), .q({align_idle, failed}));
  tmr_vote #(.WIDTH(1)) frame_vote (
    .a(frame_fields[0]), .b(frame_fields[1]), .c(frame_fields[2]), .q(locked));
  tmr_vote #(.WIDTH(1)) spi_vote (
    .a(spi_fields[0]), .b(spi_fields[1]), .c(spi_fields[2]), .q(spi_busy));

  // sequencer step number for STATUS, from copy a
  logic [4:0] step_number;

  always_comb begin
    step_number = '0;
    for (int i = 0; i < STEPS; i++)
      if (step_a[i]) step_number |= 5'(i);
  end

  // sample domain status, quasi-static
  (* async_reg = "true" *) logic [31:0] sample_status_meta = '0;
  (* async_reg = "true" *) logic [31:0] sample_status_sync = '0;

  always_ff @(posedge clk) begin
    sample_status_meta <= sample_status;
    sample_status_sync <= sample_status_meta;
  end

  // Relocks are status for the host only, so the count is kept once.
  logic       locked_before;
  logic [7:0] relocks;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      locked_before <= 1'b0;
      relocks       <= '0;
    end else begin
      locked_before <= locked;
      if (locked_before && !locked && relocks != 8'hFF) relocks <= relocks + 8'd1;
    end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------
  logic command_write;
  logic command_refused;
  logic spi_write;
  logic spi_refused;

  assign command_write   = write && offset == REG_COMMAND;
  assign command_refused = data[COMMAND_ALIGN] && !align_idle;
  assign spi_write       = write && offset == REG_SPI_ACCESS;
  assign spi_refused     = !align_idle || spi_busy || host_spi_start;

  // Accepted commands are registered once before they reach the copies,
  // like the request itself.
  logic [2:0]               flip;
  logic [2:0]               command_master;
  logic [SPI_WORD_BITS-1:0] host_spi_word;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      command_align  <= 1'b0;
      command_relock <= 1'b0;
      host_spi_start <= 1'b0;
      host_spi_word  <= '0;
      flip           <= '0;
      command_master <= '0;
    end else begin
      command_align  <= command_write && !command_refused && data[COMMAND_ALIGN];
      command_relock <= command_write && !command_refused && data[COMMAND_RELOCK];
      host_spi_start <= spi_write && !spi_refused;
      host_spi_word  <= data[SPI_WORD_BITS-1:0];
      flip           <= (command_write && !command_refused)
                      ? {data[COMMAND_RESTART], data[COMMAND_CLEAR], data[COMMAND_MEASURE]} : 3'd0;
      if (command_write && !command_refused) command_master <= request.master;
    end

  capture_toggle_copy copy_a (.clk, .other_1(toggle[1]), .other_2(toggle[2]), .flip, .state(toggle[0]));
  capture_toggle_copy copy_b (.clk, .other_1(toggle[0]), .other_2(toggle[2]), .flip, .state(toggle[1]));
  capture_toggle_copy copy_c (.clk, .other_1(toggle[0]), .other_2(toggle[1]), .flip, .state(toggle[2]));

  // --------------------------------------------------------------------------
  // Host settings
  // --------------------------------------------------------------------------
  localparam logic [HOST_WORDS*SEQUENCE_BITS-1:0] HOST_USED =
    {16'h007F, 16'h0001, 16'h00FF, {6{16'hFFFF}}};
  localparam logic [HOST_WORDS*SEQUENCE_BITS-1:0] HOST_RESET =
    {16'h0000, 16'h0000, {8'd0, SCAN_DWELL_DEFAULT}, {6{16'h0000}}};

  logic                                 fetch_read;
  logic                                 fetch_issued;
  logic [3:0]                           fetch_word;
  logic [SEQUENCE_BITS-1:0]             host_write_data [3];
  logic [HOST_WORDS*SEQUENCE_BITS-1:0]  host_words [3];
  logic [HOST_WORDS*SEQUENCE_BITS-1:0]  host_voted;
  logic [SEQUENCE_BITS-1:0]             host_voted_words [HOST_WORDS];
  logic [SEQUENCE_BITS-1:0]             host_read_data;

  assign host_write_data = '{data[SEQUENCE_BITS-1:0], data[SEQUENCE_BITS-1:0], data[SEQUENCE_BITS-1:0]};

  tmr_setting_bank #(
    .WORDS(HOST_WORDS), .WIDTH(SEQUENCE_BITS), .RESET_VALUE(HOST_RESET), .USED(HOST_USED)
  ) host_bank (
    .clk, .reset, .write({3{stage_host_write}}), .write_word(stage_word[3:0]), .write_data(host_write_data),
    .voted(host_voted_words), .read(stage_host_read || fetch_read),
    .read_word(stage_host_read ? stage_word[3:0] : fetch_word),
    .read_data(host_read_data), .q(host_words));

  tmr_vote #(.WIDTH(HOST_WORDS * SEQUENCE_BITS)) host_vote (
    .a(host_words[0]), .b(host_words[1]), .c(host_words[2]), .q(host_voted));

  for (genvar w = 0; w < HOST_WORDS; w++) begin : g_host_word
    assign host_voted_words[w] = host_voted[w*SEQUENCE_BITS +: SEQUENCE_BITS];
  end

  for (genvar copy = 0; copy < 3; copy++) begin : g_host_copy
    assign dwell[copy]         = host_words[copy][WORD_DWELL*SEQUENCE_BITS +: 8];
    assign phase_control[copy] = host_words[copy][WORD_PHASE*SEQUENCE_BITS +: $bits(phase_control_t)];
  end

  assign adc_reset = host_voted[WORD_ADC_CONTROL*SEQUENCE_BITS];

  // --------------------------------------------------------------------------
  // Serial port words for the sequencer
  // --------------------------------------------------------------------------
  // A fetch reads the bank in the cycle after it starts. A host read in that
  // cycle has the port, and the fetch then starts again. The word is
  // answered two cycles after the read and held for the serial port, and no
  // other fetch starts in between.
  logic                     request_voted;
  logic [1:0]               fetch_index;
  logic [2:0][3:0]          fetch_fields;
  logic                     fetch_normal;
  logic                     fetch_start;
  logic [SEQUENCE_BITS-1:0] fetched;

  for (genvar copy = 0; copy < 3; copy++) begin : g_fetch_view
    align_state_t align_copy;
    assign align_copy         = align[copy];
    assign fetch_fields[copy] = {fetch_request[copy], align_copy.normal, align_copy.lane[1:0]};
  end

  tmr_vote #(.WIDTH(4)) fetch_vote (
    .a(fetch_fields[0]), .b(fetch_fields[1]), .c(fetch_fields[2]),
    .q({request_voted, fetch_normal, fetch_index}));

  assign fetch_start = request_voted && !fetch_read && !fetch_issued && !fetch_done;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      fetch_read   <= 1'b0;
      fetch_word   <= '0;
      fetch_issued <= 1'b0;
      fetch_done   <= 1'b0;
      fetch_used   <= 1'b0;
      fetched      <= '0;
    end else begin
      fetch_read   <= fetch_start;
      fetch_word   <= fetch_normal ? 4'(WORD_NORMAL) + {3'd0, fetch_index[0]} : 4'(WORD_TEST) + {2'd0, fetch_index};
      fetch_issued <= fetch_read && !stage_host_read;
      fetch_done   <= fetch_issued;
      if (fetch_issued) begin
        fetch_used <= |host_read_data;
        fetched    <= host_read_data;
      end
    end

  assign spi_word = host_spi_start ? host_spi_word : {8'h00, fetched};

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------
  // The decode is registered, bank words are written and read in the next
  // cycle, and the answer is formed from the read data in the cycle after,
  // so reg_ready follows reg_valid by four cycles. Lane registers show the
  // bank vote and CFLAG of the lane.
  localparam int KIND_STATUS       = 0;
  localparam int KIND_SPI          = 1;
  localparam int KIND_PHASE_STATUS = 2;
  localparam int KIND_PHASE_COUNT  = 3;
  localparam int KIND_HOST         = 4;
  localparam int KIND_LANE         = 5;

  logic       known;
  logic       read_only;
  logic [5:0] kind;
  logic [4:0] lane_index;

  assign lane_index = 5'((offset - REG_LANE) >> 2);

  always_comb begin
    known     = 1'b1;
    read_only = 1'b0;
    kind      = '0;
    case (offset)
      REG_STATUS:       begin read_only = 1'b1; kind[KIND_STATUS] = 1'b1; end
      REG_COMMAND:      ;
      REG_SPI_ACCESS:   kind[KIND_SPI] = 1'b1;
      REG_PHASE_STATUS: begin read_only = 1'b1; kind[KIND_PHASE_STATUS] = 1'b1; end
      REG_PHASE_COUNT:  begin read_only = 1'b1; kind[KIND_PHASE_COUNT] = 1'b1; end
      default:
        if (host_register)      kind[KIND_HOST] = 1'b1;
        else if (lane_register) begin read_only = 1'b1; kind[KIND_LANE] = 1'b1; end
        else                    known = 1'b0;
    endcase
  end

  logic        answer_valid;
  logic [7:0]  answer_status;
  logic [5:0]  answer_kind;
  logic        answer_limit;
  logic [31:0] answer_data;

  assign lane_read      = stage_lane_read;
  assign lane_read_word = stage_word;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      stage_valid      <= 1'b0;
      stage_status     <= '0;
      stage_kind       <= '0;
      stage_limit      <= 1'b0;
      stage_host_read  <= 1'b0;
      stage_host_write <= 1'b0;
      stage_lane_read  <= 1'b0;
      stage_word       <= '0;
      answer_valid     <= 1'b0;
      answer_status    <= '0;
      answer_kind      <= '0;
      answer_limit     <= 1'b0;
      reg_ready        <= 1'b0;
      reg_response     <= '0;
    end else begin
      stage_valid      <= hit;
      stage_status     <= OP_OK;
      stage_kind       <= '0;
      stage_limit      <= |(delay_limit & (LANES'(1) << lane_index));
      stage_host_read  <= hit && !request.write && host_register;
      stage_host_write <= write && host_register;
      stage_lane_read  <= hit && !request.write && lane_register;
      stage_word       <= host_register ? {1'b0, host_word} : lane_index;
      if (!known)
        stage_status <= OP_NO_REGISTER;
      else if (request.write && (read_only
               || (offset == REG_COMMAND && command_refused)
               || (offset == REG_SPI_ACCESS && spi_refused)))
        stage_status <= OP_REFUSED;
      else if (!request.write)
        stage_kind <= kind;

      answer_valid  <= stage_valid;
      answer_status <= stage_status;
      answer_kind   <= stage_kind;
      answer_limit  <= stage_limit;

      reg_ready           <= answer_valid;
      reg_response.status <= answer_valid ? answer_status : 8'd0;
      reg_response.data   <= answer_valid ? answer_data : 32'd0;
    end

  always_comb begin
    answer_data = '0;
    if (answer_kind[KIND_STATUS])
      answer_data |= {1'b0, command_master, 4'd0, relocks, 3'd0, step_number, 1'b0, sample_status_sync[7],
                      sample_status_sync[10], !align_idle, failed, locked, calibrated,
                      locked && calibrated && align_idle};
    if (answer_kind[KIND_SPI])          answer_data |= {23'd0, spi_busy, spi_read_data};
    if (answer_kind[KIND_PHASE_STATUS]) answer_data |= {8'd0, sample_status_sync[31:24], 5'd0, sample_status_sync[10:0]};
    if (answer_kind[KIND_PHASE_COUNT])  answer_data |= {19'd0, sample_status_sync[23:11]};
    if (answer_kind[KIND_HOST])         answer_data |= {16'd0, host_read_data};
    if (answer_kind[KIND_LANE])
      answer_data |= {19'd0, answer_limit, 1'b0, lane_read_data[9:7], 1'b0, lane_read_data[6:0]};
  end

endmodule
