// ============================================================================
// event_builder.sv : event datagrams from frozen slots into frames
// ============================================================================

// One copy of the builder sequencer and its counters.
(* keep_hierarchy *)
module event_builder_copy
  import blm_pkg::*;
  import capture_pkg::*;
  import event_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  input  builder_state_t    other_1,
  input  builder_state_t    other_2,
  output builder_state_t    state,

  // own copies of the protected inputs
  input  capture_event_t    event_slot,
  input  logic              grant,
  input  logic              readout_enable,
  input  logic [2:0]        freed,
  input  logic              frame_reset,

  // single inputs
  input  logic              trigger_info_valid,

  output builder_request_t  request,
  output logic              pop,
  output logic              frame_write,
  output builder_control_t  control,
  output builder_view_t     view
);

  builder_state_t   voted;
  builder_state_t   next_state;
  builder_request_t request_next;
  builder_control_t control_next;
  logic             pop_next;
  logic             frame_write_next;

  assign voted = (state & other_1) | (state & other_2) | (other_1 & other_2);

  // --------------------------------------------------------------------------
  // Read requests
  // --------------------------------------------------------------------------
  function automatic logic read_wanted(input logic [2:0] mode, input logic [10:0] reads_left, input logic pace);
    return reads_left != '0 && !pace && (mode == MODE_PREPASS || mode == MODE_SAMPLES);
  endfunction

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------
  logic [BUILD_LATENCY-1:0] flight;
  logic                     result;
  logic                     edge_result;

  always_comb begin
    next_state       = voted;
    control_next     = '0;
    request_next     = '0;
    pop_next         = 1'b0;
    frame_write_next = voted.write_pending;
    next_state.write_pending = 1'b0;

    flight = {voted.in_flight[BUILD_LATENCY-2:0], 1'b0};
    result = voted.in_flight[BUILD_LATENCY-1];

    // Datagram f reads 256 words from word 256 (f mod 4) of the window, and
    // a 257th when the window starts at a later half. Then the first word
    // gives its later half only and the last word its earlier half only.
    // The last result is the one that arrives with no read left to issue
    // or in flight behind it.
    edge_result = voted.window[0] && (voted.first_result
                                      || (voted.reads_left == '0 && voted.in_flight[BUILD_LATENCY-2:0] == '0));
    next_state.pace = 1'b0;
    if (read_wanted(voted.mode, voted.reads_left, voted.pace) && grant) begin
      flight[0]             = 1'b1;
      next_state.reads_left = voted.reads_left - 11'd1;
      next_state.read_word  = voted.read_word + 10'd1;
      next_state.pace       = voted.mode == MODE_SAMPLES;
    end

    // results in the shared result registers; prepass results all arrive
    // in the prepass, because it ends only when none is in flight
    control_next.result_load = flight[BUILD_LATENCY-1];
    control_next.odd         = voted.window[0];
    control_next.datagram    = voted.datagram;
    control_next.prepass     = result && voted.mode == MODE_PREPASS;

    // halfwords into the packer
    if (voted.mode == MODE_HEADER) begin
      control_next.emit         = 1'b1;
      control_next.source       = SOURCE_HEADER;
      control_next.header_index = voted.header_index;
      next_state.header_index   = voted.header_index + 4'd1;
      if (voted.header_index == 4'(HEADER_HALFWORDS - 1)) begin
        next_state.mode         = MODE_SAMPLES;
        next_state.first_result = 1'b1;
        next_state.reads_left   = voted.window[0] ? 11'd257 : 11'd256;
        next_state.read_word    = voted.window[SLOT_WORD_BITS:1] + {voted.datagram[1:0], 8'd0};
      end
    end else if (voted.later_pending) begin
      control_next.emit        = 1'b1;
      control_next.source      = SOURCE_LATER;
      next_state.later_pending = 1'b0;
    end else if (result && voted.mode == MODE_SAMPLES) begin
      control_next.emit        = 1'b1;
      next_state.first_result  = 1'b0;
      if (edge_result) begin
        control_next.source = voted.first_result ? SOURCE_LATER : SOURCE_EARLIER;
      end else begin
        control_next.source      = SOURCE_EARLIER;
        next_state.later_pending = 1'b1;
      end
    end

    if (control_next.emit) begin
      control_next.pack        = voted.pack;
      next_state.pack          = (voted.pack == 2'd2) ? 2'd0 : voted.pack + 2'd1;
      next_state.write_pending = voted.pack != 2'd0;
    end

    // event and datagram sequence
    case (voted.mode)
      MODE_IDLE:
        if (readout_enable && event_slot.ready && trigger_info_valid && !frame_reset) begin
          request_next.take     = 1'b1;
          pop_next              = 1'b1;
          control_next.take     = 1'b1;
          next_state.slot       = event_slot.slot;
          next_state.window     = event_slot.window;
          next_state.mode       = MODE_PREPASS;
          next_state.reads_left = 11'(EVENT_SAMPLES / 2);
          next_state.read_word  = event_slot.window.start_word;
          next_state.datagram   = '0;
        end
      MODE_PREPASS:
        if (voted.reads_left == '0 && voted.in_flight == '0) begin
          next_state.mode         = MODE_SPACE;
          next_state.event_number = voted.event_number + 32'd1;
        end
      MODE_SPACE:
        if (3'(voted.started - freed) < 3'(FRAME_SLOTS)) begin
          next_state.mode          = MODE_HEADER;
          next_state.header_index  = '0;
          next_state.started       = voted.started + 3'd1;
          control_next.datagram_start = 1'b1;
        end
      MODE_SAMPLES:
        if (voted.reads_left == '0 && voted.in_flight == '0 && !voted.later_pending) begin
          next_state.datagram_sequence = voted.datagram_sequence + 32'd1;
          next_state.datagram          = voted.datagram + 6'd1;
          next_state.mode              = (voted.datagram == 6'(DATAGRAMS - 1)) ? MODE_IDLE : MODE_SPACE;
        end
      default:
        ;
    endcase

    // a capture slot is freed with the last datagram of its event
    if (freed != voted.freed_seen[2:0]) begin
      next_state.freed_seen     = voted.freed_seen + 6'd1;
      request_next.release_slot = voted.freed_seen == 6'(DATAGRAMS - 1);
    end

    // A frame buffer reset drops every event in readout, so their slots
    // are given back and datagram counting restarts with the buffer.
    if (frame_reset) begin
      next_state.mode          = MODE_IDLE;
      next_state.started       = '0;
      next_state.freed_seen    = '0;
      next_state.later_pending = 1'b0;
      next_state.write_pending = 1'b0;
      next_state.pack          = '0;
      flight                   = '0;
      control_next.emit        = 1'b0;
      control_next.prepass     = 1'b0;
      frame_write_next         = 1'b0;
      request_next.release_slot = 1'b0;
      request_next.flush       = 1'b1;
    end

    next_state.in_flight = flight;

    request_next.read         = read_wanted(next_state.mode, next_state.reads_left, next_state.pace);
    request_next.read_slot    = next_state.slot;
    request_next.read_word    = next_state.read_word;
    request_next.read_count   = next_state.mode == MODE_PREPASS;
    request_next.read_channel = next_state.datagram[5:2];
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      state       <= '0;
      request     <= '0;
      pop         <= 1'b0;
      frame_write <= 1'b0;
      control     <= '0;
    end else begin
      state       <= next_state;
      request     <= request_next;
      pop         <= pop_next;
      frame_write <= frame_write_next;
      control     <= control_next;
    end

  assign view = {state.mode, state.started, state.freed_seen[2:0], state.event_number, state.datagram_sequence};

endmodule

module event_builder
  import blm_pkg::*;
  import capture_pkg::*;
  import event_pkg::*;
(
  input  logic                          clk,
  input  logic [2:0]                    reset,

  // capture buffers
  output builder_request_t              request [3],
  input  logic [2:0]                    grant,
  input  capture_event_t                event_slot [3],
  input  logic [CAPTURE_DATA_BITS-1:0]  result_data [CHANNELS],
  input  logic [CHANNELS-1:0]           result_uncorrectable,

  // trigger records
  input  logic                          trigger_info_valid,
  input  logic [100:0]                  trigger_info,
  output logic                          trigger_info_pop,

  // network, eth_tx_clk
  input  logic                          eth_clk,
  input  logic [2:0]                    eth_reset,
  output logic [2:0]                    tx_frame_ready,
  input  logic [2:0]                    tx_byte_read,
  output logic [7:0]                    tx_byte,
  input  logic [2:0]                    tx_frame_done,

  // register access
  input  logic                          reg_valid,
  input  bus_request_t                  reg_request,
  output logic                          reg_ready,
  output bus_response_t                 reg_response
);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  localparam logic [7:0] ADDRESS_ENABLE      = 8'h00;
  localparam logic [7:0] ADDRESS_EVENTS      = 8'h04;
  localparam logic [7:0] ADDRESS_DATAGRAMS   = 8'h08;
  localparam logic [7:0] ADDRESS_CORRECTIONS = 8'h0C;
  localparam logic [7:0] ADDRESS_DOUBLES     = 8'h10;
  localparam logic [7:0] ADDRESS_INJECT      = 8'h14;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h18;

  logic       window_hit;
  logic [7:0] offset;
  logic       write_enable_setting;
  logic       write_inject;

  assign window_hit           = reg_valid && reg_request.address[15:8] == 8'h15;
  assign offset               = reg_request.address[7:0];
  assign write_enable_setting = window_hit && reg_request.write && offset == ADDRESS_ENABLE;
  assign write_inject         = window_hit && reg_request.write && offset == ADDRESS_INJECT;

  logic [0:0] enable_data [3];
  logic [0:0] readout_enable [3];
  logic [0:0] enable_voted [1];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [0:0] enable_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign enable_data = '{reg_request.data[0], reg_request.data[0], reg_request.data[0]};

  tmr_setting_bank #(.WORDS(1), .WIDTH(1), .RESET_VALUE(1'b1)) readout_enable_setting (
    .clk, .reset, .write({3{write_enable_setting}}), .write_word(1'b0), .write_data(enable_data),
    .voted(enable_voted), .read(1'b0), .read_word(1'b0), .read_data(enable_read), .q(readout_enable));

  tmr_vote #(.WIDTH(1)) enable_vote (
    .a(readout_enable[0]), .b(readout_enable[1]), .c(readout_enable[2]), .q(enable_voted[0]));

  // --------------------------------------------------------------------------
  // Builder copies
  // --------------------------------------------------------------------------
  builder_state_t   state [3];
  builder_view_t    view_copy [3];
  builder_control_t control [3];
  logic [2:0]       pop;
  logic [2:0]       frame_write;
  logic [2:0]       freed [3];
  logic [2:0]       frame_reset;

  event_builder_copy copy_a (
    .clk, .reset(reset[0]), .other_1(state[1]), .other_2(state[2]), .state(state[0]),
    .event_slot(event_slot[0]), .grant(grant[0]), .readout_enable(readout_enable[0][0]),
    .freed(freed[0]), .frame_reset(frame_reset[0]), .trigger_info_valid,
    .request(request[0]), .pop(pop[0]), .frame_write(frame_write[0]), .control(control[0]),
    .view(view_copy[0]));
  event_builder_copy copy_b (
    .clk, .reset(reset[1]), .other_1(state[0]), .other_2(state[2]), .state(state[1]),
    .event_slot(event_slot[1]), .grant(grant[1]), .readout_enable(readout_enable[1][0]),
    .freed(freed[1]), .frame_reset(frame_reset[1]), .trigger_info_valid,
    .request(request[1]), .pop(pop[1]), .frame_write(frame_write[1]), .control(control[1]),
    .view(view_copy[1]));
  event_builder_copy copy_c (
    .clk, .reset(reset[2]), .other_1(state[0]), .other_2(state[1]), .state(state[2]),
    .event_slot(event_slot[2]), .grant(grant[2]), .readout_enable(readout_enable[2][0]),
    .freed(freed[2]), .frame_reset(frame_reset[2]), .trigger_info_valid,
    .request(request[2]), .pop(pop[2]), .frame_write(frame_write[2]), .control(control[2]),
    .view(view_copy[2]));

  tmr_vote #(.WIDTH(1)) pop_vote (.a(pop[0]), .b(pop[1]), .c(pop[2]), .q(trigger_info_pop));

  // --------------------------------------------------------------------------
  // Counter votes
  // --------------------------------------------------------------------------
  builder_view_t view;

  tmr_vote #(.WIDTH($bits(builder_view_t))) view_vote (
    .a(view_copy[0]), .b(view_copy[1]), .c(view_copy[2]), .q(view));

  // --------------------------------------------------------------------------
  // Header fields and prepass results
  // --------------------------------------------------------------------------
  // The capture buffers correct every sample read in one shared corrector,
  // so every entry of result_data holds the word of the channel read, and
  // only that channel can flag it uncorrectable.
  builder_control_t             control_voted;
  logic [100:0]                 record;
  logic [31:0]                  event_number;
  logic [31:0]                  datagram_sequence;
  logic [CAPTURE_DATA_BITS-1:0] result_word;
  logic                         result_bad;
  logic [CHANNELS-1:0]          result_bad_all;
  logic                         unused_results;

  tmr_vote #(.WIDTH($bits(builder_control_t))) control_vote (
    .a(control[0]), .b(control[1]), .c(control[2]), .q(control_voted));

  always_comb begin
    unused_results = 1'b0;
    for (int c = 1; c < CHANNELS; c++) unused_results |= ^result_data[c];
  end

  always_ff @(posedge clk) begin
    if (control_voted.result_load) begin
      result_word    <= result_data[0];
      result_bad     <= result_uncorrectable != '0;
      result_bad_all <= result_uncorrectable;
    end

    if (control_voted.take) begin
      record       <= trigger_info;
      event_number <= view.event_number;
    end
    if (control_voted.datagram_start) datagram_sequence <= view.datagram_sequence;
  end

  // --------------------------------------------------------------------------
  // Datagram marks
  // --------------------------------------------------------------------------
  // The prepass reads the slot's words in order, so the marks of quarter q
  // of every channel are gathered in one word and stored when the quarter
  // is over. In an odd window a datagram also holds the earlier half of the
  // first word of the next quarter, and the last datagram the earlier half
  // of word 0, the merged word. The word count only places the marks, so it
  // is a plain counter.
  logic [9:0]                   prepass_word;
  logic [CHANNELS-1:0]          gathered;
  logic [CHANNELS-1:0]          first_bad;
  logic [CHANNELS-1:0]          quarter_bad;
  logic [3:0][CHANNELS-1:0]     marks;
  logic                         boundary;
  logic                         last;
  logic [15:0]                  event_bad;
  logic [4:0]                   bad_words;
  logic [16:0]                  event_sum;

  assign boundary    = prepass_word[7:0] == 8'd0 && prepass_word != '0;
  assign last        = prepass_word == '1;
  assign quarter_bad = gathered | (result_bad_all & {CHANNELS{control_voted.odd || last}})
                       | (first_bad & {CHANNELS{control_voted.odd && last}});

  always_comb begin
    bad_words = '0;
    for (int c = 0; c < CHANNELS; c++) bad_words += 5'(result_bad_all[c]);
    event_sum = {1'b0, event_bad} + 17'(bad_words);
  end

  // Every mark is stored again by the prepass of the next event, and the
  // counts start over at its take, so none of them needs a reset.
  always_ff @(posedge clk)
    if (control_voted.take) begin
      prepass_word <= '0;
      gathered     <= '0;
      event_bad    <= '0;
    end else if (control_voted.prepass) begin
      prepass_word <= prepass_word + 10'd1;
      if (prepass_word == '0) first_bad <= result_bad_all;
      if (boundary) marks[prepass_word[9:8] - 2'd1] <= quarter_bad;
      if (last)     marks[3] <= quarter_bad;
      gathered  <= boundary ? result_bad_all : gathered | result_bad_all;
      event_bad <= event_sum[16] ? '1 : event_sum[15:0];
    end

  // --------------------------------------------------------------------------
  // Halfwords and packer
  // --------------------------------------------------------------------------
  logic [31:0] record_seconds;
  logic [31:0] record_samples;
  logic [15:0] record_pattern;
  logic [3:0]  record_source;
  logic [15:0] record_lost;
  logic        record_unsync;
  logic [7:0]  flags;
  logic [15:0] halfword;
  logic [15:0] hold_high;
  logic [7:0]  hold_low;
  logic [FRAME_DATA_BITS-1:0] frame_word;

  assign {record_seconds, record_samples, record_pattern, record_source, record_lost, record_unsync} = record;

  logic [CHANNELS-1:0] datagram_marks;

  assign datagram_marks = marks[control_voted.datagram[1:0]];
  assign flags          = {5'd0, event_bad != '0, datagram_marks[control_voted.datagram[5:2]], record_unsync};

  always_comb begin
    case (control_voted.source)
      SOURCE_EARLIER:
        halfword = {result_bad, result_word[CAPTURE_DATA_BITS-1], result_word[SAMPLE_BITS-1:0]};
      SOURCE_LATER:
        halfword = {result_bad, result_word[CAPTURE_DATA_BITS-1], result_word[2*SAMPLE_BITS-1:SAMPLE_BITS]};
      default:
        case (control_voted.header_index)
          4'd0:    halfword = EVENT_MAGIC;
          4'd1:    halfword = {FORMAT_VERSION, 2'd0, control_voted.datagram};
          4'd2:    halfword = event_number[31:16];
          4'd3:    halfword = event_number[15:0];
          4'd4:    halfword = record_seconds[31:16];
          4'd5:    halfword = record_seconds[15:0];
          4'd6:    halfword = record_samples[31:16];
          4'd7:    halfword = record_samples[15:0];
          4'd8:    halfword = record_pattern;
          4'd9:    halfword = {4'd0, record_source, flags};
          4'd10:   halfword = record_lost;
          4'd11:   halfword = event_bad;
          4'd12:   halfword = datagram_sequence[31:16];
          4'd13:   halfword = datagram_sequence[15:0];
          4'd14:   halfword = {12'd0, control_voted.datagram[5:2]};
          default: halfword = {5'd0, control_voted.datagram[1:0], 9'd0};
        endcase
    endcase
  end

  // three halfwords make two frame words, first byte in bits 7:0
  always_ff @(posedge clk)
    if (control_voted.emit)
      case (control_voted.pack)
        2'd0: hold_high <= halfword;
        2'd1: begin
          frame_word <= {halfword[15:8], hold_high[7:0], hold_high[15:8]};
          hold_low   <= halfword[7:0];
        end
        default:
          frame_word <= {halfword[7:0], halfword[15:8], hold_low};
      endcase

  // --------------------------------------------------------------------------
  // Frame buffer
  // --------------------------------------------------------------------------
  frame_status_t frame_view;

  frame_buffer frames (
    .write_clk(clk), .write_reset(reset), .write(frame_write), .write_data(frame_word),
    .freed, .frame_reset, .inject_write(write_inject), .inject_two(reg_request.data[1]),
    .inject_offset(reg_request.data[24:16]), .status(frame_view),
    .read_clk(eth_clk), .read_reset(eth_reset),
    .tx_frame_ready, .tx_byte_read, .tx_byte, .tx_frame_done);

  // --------------------------------------------------------------------------
  // Register read
  // --------------------------------------------------------------------------
  logic               frame_reset_voted;
  logic [31:0]        read_data;
  logic [7:0]         status;
  logic               unused_request;

  assign unused_request = &{1'b0, reg_request.master, unused_results};

  tmr_vote #(.WIDTH(1)) frame_reset_vote (
    .a(frame_reset[0]), .b(frame_reset[1]), .c(frame_reset[2]), .q(frame_reset_voted));

  always_comb begin
    read_data = '0;
    status    = OP_OK;
    case (offset)
      ADDRESS_ENABLE:      read_data = {31'd0, enable_voted[0]};
      ADDRESS_EVENTS:      read_data = view.event_number;
      ADDRESS_DATAGRAMS:   read_data = view.datagram_sequence;
      ADDRESS_CORRECTIONS: read_data = {frame_view.discarded, frame_view.applied};
      ADDRESS_DOUBLES:     read_data = 32'(frame_view.doubles);
      ADDRESS_INJECT:      read_data = {frame_view.inject_armed, 6'd0, frame_view.inject_offset, 14'd0,
                                        frame_view.inject_two, 1'b0};
      ADDRESS_STATUS:      read_data = {5'd0, 3'(view.started - view.freed_seen), 7'd0, frame_reset_voted,
                                        2'd0, control_voted.datagram, 5'd0, view.mode};
      default:             status = OP_NO_REGISTER;
    endcase
    if (reg_request.write && offset != ADDRESS_ENABLE && offset != ADDRESS_INJECT && status == OP_OK)
      status = OP_REFUSED;
  end

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      reg_ready    <= 1'b0;
      reg_response <= '0;
    end else begin
      reg_ready    <= window_hit;
      reg_response <= window_hit ? bus_response_t'({reg_request.write ? 32'd0 : read_data, status}) : '0;
    end

endmodule
