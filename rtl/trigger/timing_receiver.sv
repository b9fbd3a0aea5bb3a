// ============================================================================
// timing_receiver.sv : stream lock, framing, CRC and timestamp
// ============================================================================

(* keep_hierarchy *)
module timing_receiver_copy
  import blm_pkg::*;
  import timing_trigger_pkg::*;
#(
  parameter int unsigned SECOND_SAMPLES = SAMPLES_PER_SECOND
) (
  input  logic            clk,
  input  logic            reset,
  input  receiver_state_t other_1,
  input  receiver_state_t other_2,
  output receiver_state_t state,
  input  logic            machine_selected,
  input  logic            restart,
  input  logic            measure_done,
  input  logic [2:0]      measure_phase,
  input  logic            edge_ok,
  input  logic            framing_error,
  input  logic            frame_check,
  input  logic            crc_ok,
  input  logic            type_time,
  input  logic            type_event,
  input  logic [2:0]      codes,
  input  logic [31:0]     pending_load,
  input  logic            pending_ok
);

  localparam logic [SAMPLE_COUNT_BITS-1:0] LAST_SAMPLE = SAMPLE_COUNT_BITS'(SECOND_SAMPLES - 1);
  localparam logic [2:0] FIFTH_AT_EVENT = 3'(EVENT_LATENCY % 5);

  receiver_state_t voted, next;
  logic            restart_lock, bit_strobe, frame_good, marker, wrap;
  logic            seconds_load, seconds_step;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [32:0]     seconds_sum;        // bit 0 only carries the step in
  /* verilator lint_on UNUSEDSIGNAL */

  assign voted = (state & other_1) | (state & other_2) | (other_1 & other_2);

  always_comb begin
    next = voted;
    next.pair_phase = ~voted.pair_phase;
    next.select_previous = machine_selected;
    next.beam_dump = 1'b0;
    next.trigger_event = 1'b0;

    restart_lock = restart || (machine_selected != voted.select_previous);
    bit_strobe = voted.locked && (voted.pair_phase != voted.edge_phase[2]);

    // lock, from the edge measurement, and four missed edges to unlock
    if (!voted.locked) begin
      if (measure_done) begin
        next.locked = 1'b1;
        next.edge_phase = measure_phase;
        next.miss_count = 2'd0;
        next.frame_synced = 1'b0;
      end
    end else if (bit_strobe && !edge_ok) begin
      next.frame_synced = 1'b0;
      next.miss_count = voted.miss_count + 2'd1;
      if (voted.miss_count == 2'(MISSES_TO_UNLOCK - 1)) begin
        next.locked = 1'b0;
        next.miss_count = 2'd0;
      end
    end else if (bit_strobe)
      next.miss_count = 2'd0;

    if (framing_error) next.frame_synced = 1'b0;

    if (restart_lock) begin
      next.locked = 1'b0;
      next.miss_count = 2'd0;
      next.frame_synced = 1'b0;
    end

    // frames: found by their CRC, then every eighth byte
    frame_good = 1'b0;
    if (frame_check) begin
      if (voted.frame_synced) begin
        next.frame_count = voted.frame_count + 3'd1;
        if (voted.frame_count == 3'd7) begin
          if (crc_ok) frame_good = 1'b1;
          else        next.frame_synced = 1'b0;
        end
      end else if (crc_ok && (type_time || type_event)) begin
        frame_good = 1'b1;
        next.frame_synced = 1'b1;
        next.frame_count = 3'd0;
      end
    end

    // frame contents, codes = {trigger, dump, marker}
    marker = frame_good && type_event && codes[0];
    if (frame_good && type_time) next.pending_valid = 1'b1;
    next.beam_dump = frame_good && type_event && codes[1];
    next.trigger_event = frame_good && type_event && codes[2];

    // Timestamp, which runs on by itself between second markers. A pending
    // value whose two stored copies differ is dropped and the seconds step
    // on as without a time frame. pending_load carries the pending value
    // only in the cycle in which the voted state loads it, and is 0
    // otherwise, so one adder both loads and steps.
    wrap = voted.last_sample;
    seconds_load = marker && voted.pending_valid && pending_ok;
    seconds_step = marker ? !seconds_load : wrap;
    if (marker) next.pending_valid = 1'b0;
    seconds_sum = {seconds_load ? 32'd0 : voted.seconds, 1'b1} + {pending_load, seconds_step};
    next.seconds = seconds_sum[32:1];
    next.samples = ((marker || wrap) ? '0 : voted.samples)
                 + (marker ? SAMPLE_COUNT_BITS'(EVENT_LATENCY) : SAMPLE_COUNT_BITS'(!wrap));
    next.last_sample = next.samples == LAST_SAMPLE;
    if (marker)
      next.fifth = FIFTH_AT_EVENT;
    else if (wrap || voted.fifth == 3'd4)
      next.fifth = 3'd0;
    else
      next.fifth = voted.fifth + 3'd1;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) state <= '0;
    else       state <= next;

endmodule

module timing_receiver
  import blm_pkg::*;
  import timing_trigger_pkg::*;
#(
  parameter int unsigned SECOND_SAMPLES = SAMPLES_PER_SECOND
) (
  input  logic            clk,
  input  logic [2:0]      reset,
  input  logic [3:0]      phases,
  input  logic [2:0]      machine_selected,
  input  logic            restart,
  output receiver_state_t state [3],
  output receiver_state_t voted,
  output logic            marginal,
  output logic [15:0]     crc_errors,
  output logic [15:0]     framing_errors
);

  tmr_vote #(.WIDTH($bits(receiver_state_t))) state_vote (
    .a(state[0]), .b(state[1]), .c(state[2]), .q(voted));

  // The edge measurement and the byte framer below are stream datapath. An
  // upset there costs a wrong lock, which the edge check of every bit drops
  // again, or a damaged byte, which the CRC rejects.
  // every output of the PLL_M synchronizer is already the vote of its chains
  logic selected, restart_lock, bit_strobe;

  assign selected = machine_selected[0];

  assign restart_lock = restart || (selected != voted.select_previous);
  assign bit_strobe = voted.locked && (voted.pair_phase != voted.edge_phase[2]);

  // ==========================================================================
  // Sample window: newest cycle in [11:8], oldest in [3:0]
  // ==========================================================================
  logic [11:0] window = '0;
  logic [3:0]  rising;

  always_ff @(posedge clk) window <= {phases, window[11:4]};

  assign rising = window[11:8] & ~{window[10:8], window[7]};

  // ==========================================================================
  // Edge measurement
  // ==========================================================================
  // The phase of the first rising sample of every edge is compared with that
  // of the first edge. Edges on both neighbours of the first phase restart
  // the measurement at once. After 64 edges the neighbour wins when it holds
  // more than half of them.
  logic       single_rise, side_edge, side_minus, split;
  logic [1:0] rise_index;
  logic [2:0] position, difference;
  logic       measuring = 1'b0;
  logic       measure_done = 1'b0;
  logic [2:0] measure_first = '0;
  logic [5:0] measure_count = '0;
  logic [6:0] side_count = '0;
  logic       side_last = 1'b0;
  logic [2:0] measure_phase;
  logic       measure_marginal;

  assign single_rise = (rising != 4'b0000) && ((rising & (rising - 4'd1)) == 4'b0000);
  assign rise_index = rising[0] ? 2'd0 : rising[1] ? 2'd1 : rising[2] ? 2'd2 : 2'd3;
  assign position = {voted.pair_phase, rise_index};
  assign difference = position - measure_first;
  assign side_edge = difference == 3'd1 || difference == 3'd7;
  assign side_minus = difference == 3'd7;
  assign split = side_edge && side_count != 7'd0 && side_minus != side_last;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      measuring <= 1'b0;
      measure_done <= 1'b0;
    end else if (voted.locked || restart_lock || measure_done) begin
      measuring <= 1'b0;
      measure_done <= 1'b0;
    end else if (rising != 4'b0000 && !single_rise)
      measuring <= 1'b0;
    else if (single_rise && !measuring) begin
      measuring <= 1'b1;
      measure_first <= position;
      measure_count <= 6'd0;
      side_count <= 7'd0;
      side_last <= 1'b0;
    end else if (single_rise) begin
      measure_count <= measure_count + 6'd1;
      if (side_edge) begin
        side_count <= side_count + 7'd1;
        side_last <= side_minus;
      end
      if ((difference != 3'd0 && !side_edge) || split)
        measuring <= 1'b0;
      else if (measure_count == 6'(MEASURE_EDGES - 1))
        measure_done <= 1'b1;
    end

  assign measure_phase = (side_count <= 7'(MEASURE_EDGES / 2)) ? measure_first
                       : side_last ? measure_first - 3'd1 : measure_first + 3'd1;
  assign measure_marginal = side_count != 7'd0;

  // the marginal flag is status for the host only
  always_ff @(posedge clk or posedge reset[0])
    if (reset[0])                           marginal <= 1'b0;
    else if (measure_done && !voted.locked) marginal <= measure_marginal;

  // ==========================================================================
  // Bit decode
  // ==========================================================================
  // With the edge at phase e of cycle E, the window holds E-1, E and E+1
  // when the bit is taken. The decode sample is the sample_clk sample of E+1
  // that lies 3 or 4 phases after e, at least 3.125 ns from every edge. The
  // edge check wants a low sample at e-2 or e-1 and a high one at e or e+1,
  // so an edge that sits on a phase boundary passes whichever side the
  // measurement chose.
  logic [1:0] sub_phase;
  logic       bit_value, edge_ok;

  assign sub_phase = voted.edge_phase[1:0];
  assign bit_value = sub_phase[1] ? window[10] : window[8];
  assign edge_ok = !(window[4'd2 + 4'(sub_phase)] && window[4'd3 + 4'(sub_phase)]) &&
                   (window[4'd4 + 4'(sub_phase)] || window[4'd5 + 4'(sub_phase)]);

  // ==========================================================================
  // Byte framer
  // ==========================================================================
  logic [1:0] uart_state = UART_IDLE;
  logic [2:0] uart_count = '0;
  logic       byte_done = 1'b0;
  logic [1:0] check_delay = '0;
  logic       framing_error;

  assign framing_error = bit_strobe && edge_ok && uart_state == UART_STOP && !bit_value;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      uart_state <= UART_IDLE;
      byte_done <= 1'b0;
      check_delay <= '0;
    end else begin
      byte_done <= 1'b0;
      check_delay <= {check_delay[0], byte_done};
      if (!voted.locked || (bit_strobe && !edge_ok))
        uart_state <= UART_IDLE;
      else if (bit_strobe)
        case (uart_state)
          UART_IDLE:
            if (!bit_value) begin
              uart_state <= UART_DATA;
              uart_count <= 3'd0;
            end
          UART_DATA: begin
            uart_count <= uart_count + 3'd1;
            if (uart_count == 3'd7) uart_state <= UART_STOP;
          end
          UART_STOP: begin
            uart_state <= UART_IDLE;
            byte_done <= bit_value;
          end
          default: uart_state <= UART_IDLE;
        endcase
      if (restart_lock) uart_state <= UART_IDLE;
    end

  // ==========================================================================
  // Bytes and frames
  // ==========================================================================
  // The fields are read straight from the frame window, which holds still
  // for at least 20 cycles after a byte.
  //
  // The CRC remainder is computed from the whole new window at every byte
  // and is never carried from byte to byte, so an upset in the window or the
  // remainder is gone once its byte has left the window. The window is never
  // cleared, and out of frame sync every frame is found.
  localparam logic [15:0] FRAME_REMAINDER = crc_frame_remainder();

  logic [7:0]  byte_register = '0;
  logic [63:0] frame_window = '0;
  logic [15:0] remainder = '0;
  logic        crc_ok = 1'b0;
  logic        type_time = 1'b0;
  logic        type_event = 1'b0;
  logic [2:0]  codes;
  logic        frame_check, crc_error;

  assign frame_check = check_delay[1];
  assign crc_error = frame_check && voted.frame_synced && voted.frame_count == 3'd7 && !crc_ok;

  always_ff @(posedge clk) begin
    if (bit_strobe && edge_ok && uart_state == UART_DATA)
      byte_register <= {byte_register[6:0], bit_value};

    if (byte_done) begin
      frame_window <= {frame_window[55:0], byte_register};
      remainder <= crc_window_remainder({frame_window[55:0], byte_register});
    end

    if (check_delay[0]) begin
      crc_ok     <= remainder == FRAME_REMAINDER;
      type_time  <= frame_window[63:56] == FRAME_TIME;
      type_event <= frame_window[63:56] == FRAME_EVENT;
    end
  end

  assign codes = {frame_window[16 + CODE_TRIGGER], frame_window[16 + CODE_DUMP], frame_window[16 + CODE_MARKER]};

  // ==========================================================================
  // Pending seconds
  // ==========================================================================
  // The value of a time frame waits here for its second marker. It is kept
  // twice and used only when both agree, so an upset cannot reach the
  // protected seconds.
  logic        frame_good;
  logic [31:0] pending_seconds = '0;
  logic [31:0] pending_copy = '0;
  logic        pending_ok;

  assign frame_good = frame_check && (voted.frame_synced ? voted.frame_count == 3'd7 && crc_ok
                                                         : crc_ok && (type_time || type_event));

  always_ff @(posedge clk)
    if (frame_good && type_time) begin
      pending_seconds <= frame_window[55:24];
      pending_copy    <= frame_window[55:24];
    end

  assign pending_ok = pending_seconds == pending_copy;

  // The copies add pending_load to their seconds. It is the pending value
  // in the cycle in which the voted state loads it, the copies' own
  // condition, and 0 in every other cycle.
  logic        seconds_load;
  logic [31:0] pending_load;

  assign seconds_load = frame_good && type_event && codes[0] && voted.pending_valid && pending_ok;
  assign pending_load = seconds_load ? pending_seconds : 32'd0;

  // ==========================================================================
  // Error counters
  // ==========================================================================
  trigger_counter #(.WIDTH(16)) crc_counter (
    .clk, .reset(reset[0]), .clear(1'b0), .count(crc_error), .value(crc_errors));
  trigger_counter #(.WIDTH(16)) framing_counter (
    .clk, .reset(reset[0]), .clear(1'b0), .count(framing_error), .value(framing_errors));

  // ==========================================================================
  // Copies
  // ==========================================================================
  timing_receiver_copy #(.SECOND_SAMPLES(SECOND_SAMPLES)) copy_a (
    .clk, .reset(reset[0]), .other_1(state[1]), .other_2(state[2]), .state(state[0]),
    .machine_selected(machine_selected[0]), .restart, .measure_done, .measure_phase,
    .edge_ok, .framing_error, .frame_check, .crc_ok, .type_time, .type_event, .codes,
    .pending_load, .pending_ok);
  timing_receiver_copy #(.SECOND_SAMPLES(SECOND_SAMPLES)) copy_b (
    .clk, .reset(reset[1]), .other_1(state[0]), .other_2(state[2]), .state(state[1]),
    .machine_selected(machine_selected[1]), .restart, .measure_done, .measure_phase,
    .edge_ok, .framing_error, .frame_check, .crc_ok, .type_time, .type_event, .codes,
    .pending_load, .pending_ok);
  timing_receiver_copy #(.SECOND_SAMPLES(SECOND_SAMPLES)) copy_c (
    .clk, .reset(reset[2]), .other_1(state[0]), .other_2(state[1]), .state(state[2]),
    .machine_selected(machine_selected[2]), .restart, .measure_done, .measure_phase,
    .edge_ok, .framing_error, .frame_check, .crc_ok, .type_time, .type_event, .codes,
    .pending_load, .pending_ok);

endmodule
