// ============================================================================
// capture_frame.sv : triplicated frame tracker, epoch counter and marker
// ============================================================================

(* keep_hierarchy *)
module capture_frame_copy
  import adc_capture_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  frame_state_t other_1,
  input  frame_state_t other_2,
  input  logic [3:0]   frame_word,     // frame lane word in the input register
  input  logic         frame_last,     // last bit of the word before it
  input  logic         relock,         // host command
  input  logic         restart,        // from this copy of the aligner
  input  logic         calibrated,
  output frame_state_t state
);

  frame_state_t voted;
  frame_state_t next;
  logic         match;

  assign voted = (state & other_1) | (state & other_2) | (other_1 & other_2);

  // the expected word is formed with the epoch it belongs to, one cycle ahead
  assign match = (frame_word == voted.expected);

  always_comb begin
    next       = voted;
    next.epoch = (voted.epoch == 3'(EPOCH_WORDS - 1)) ? 3'd0 : voted.epoch + 3'd1;

    // The marked sample is written at the end of epoch word 3. The marker
    // stays still until the lanes are calibrated, so the phase measurement
    // never sees a frame lane that is still being scanned.
    if (voted.locked && calibrated && voted.epoch == 3'd3) next.marker = ~voted.marker;

    if (voted.locked) begin
      if (!match || relock || restart) begin
        next.locked = 1'b0;
        next.verify = '0;
      end
    end else if (voted.verify != 0) begin
      if (!match || relock || restart) next.verify = '0;
      else if (voted.verify == 4'(FRAME_VERIFY - 1)) begin
        next.locked = 1'b1;
        next.verify = '0;
      end else next.verify = voted.verify + 4'd1;
    end else if (frame_word[0] != frame_last && !relock && !restart) begin
      // a frame edge on bit 0 opens epoch word 0
      next.epoch    = 3'd1;
      next.polarity = frame_word[0];
      next.verify   = 4'd1;
    end

    next.expected = frame_pattern(next.epoch) ^ {4{next.polarity}};
  end

  // The marker has no reset. Clearing it at a domain reset would be a
  // transition at an arbitrary time, which the kept synchronizer reports as
  // a phase alarm and answers with a new measurement.
  frame_state_t state_q;
  logic         marker_q = 1'b0;

  always_ff @(posedge clk or posedge reset)
    if (reset) state_q <= '0;
    else       state_q <= next;

  always_ff @(posedge clk)
    marker_q <= next.marker;

  always_comb begin
    state        = state_q;
    state.marker = marker_q;
  end

endmodule

module capture_frame
  import adc_capture_pkg::*;
(
  input  logic         clk,
  input  logic [2:0]   reset,
  input  logic [3:0]   frame_word,
  input  logic         frame_last,
  input  logic         relock,
  input  logic [2:0]   restart,
  input  logic [2:0]   calibrated,
  output frame_state_t state [3]
);

  capture_frame_copy copy_a (
    .clk, .reset(reset[0]), .other_1(state[1]), .other_2(state[2]),
    .frame_word, .frame_last, .relock, .restart(restart[0]),
    .calibrated(calibrated[0]), .state(state[0]));
  capture_frame_copy copy_b (
    .clk, .reset(reset[1]), .other_1(state[0]), .other_2(state[2]),
    .frame_word, .frame_last, .relock, .restart(restart[1]),
    .calibrated(calibrated[1]), .state(state[1]));
  capture_frame_copy copy_c (
    .clk, .reset(reset[2]), .other_1(state[0]), .other_2(state[1]),
    .frame_word, .frame_last, .relock, .restart(restart[2]),
    .calibrated(calibrated[2]), .state(state[2]));

endmodule
