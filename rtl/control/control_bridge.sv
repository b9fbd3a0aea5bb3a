// ============================================================================
// control_bridge.sv : four-phase register bridge to one clock domain
// ============================================================================

// ----------------------------------------------------------------------------
// Near side copy, ctrl_clk
// ----------------------------------------------------------------------------
(* keep_hierarchy *)
module control_bridge_near_copy
  import control_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         access,
  input  logic         in_reset,
  input  logic         far_busy,
  input  logic         acknowledge,
  input  logic         expired,          // the shared access timer ran out
  input  near_state_t  other_1,
  input  near_state_t  other_2,
  output near_state_t  state = '0,
  output logic         load,
  output logic         answer,
  output answer_kind_t answer_kind
);

  near_state_t voted;
  near_state_t next;

  assign voted = (state & other_1) | (state & other_2) | (other_1 & other_2);

  always_comb begin
    next        = voted;
    load        = 1'b0;
    answer      = 1'b0;
    answer_kind = ANSWER_FAR;

    // idle
    if (!voted.request && !voted.launch) begin
      if (access && in_reset) begin
        answer      = 1'b1;
        answer_kind = ANSWER_RESET;
      end else if (access) begin
        load        = 1'b1;
        next.launch = 1'b1;
      end

    // launch until the far side is idle, then request until it acknowledges
    end else if (in_reset || (!voted.request && !far_busy) || (voted.request && acknowledge) || expired) begin
      next.request = !voted.request && !in_reset && !far_busy;
      next.launch  = 1'b0;
      answer       = !next.request;
      if (in_reset)                             answer_kind = ANSWER_RESET;
      else if (!(voted.request && acknowledge)) answer_kind = ANSWER_TIMEOUT;
    end
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) state <= '0;
    else       state <= next;

endmodule

// ----------------------------------------------------------------------------
// Far side copy, domain clock
// ----------------------------------------------------------------------------
(* keep_hierarchy *)
module control_bridge_far_copy
  import control_pkg::*;
(
  input  logic       clk,
  input  logic       reset,
  input  logic       request,
  input  logic       ready,
  input  far_state_t other_1,
  input  far_state_t other_2,
  output far_state_t state = '0
);

  far_state_t voted;
  far_state_t next;

  assign voted = (state & other_1) | (state & other_2) | (other_1 & other_2);

  always_comb begin
    next        = voted;
    next.strobe = 1'b0;
    next.load   = 1'b0;

    // drain after a reset
    if (!voted.alive) begin
      next.alive = !request;

    end else if (!voted.busy) begin
      if (request) begin
        next.busy      = 1'b1;
        next.load      = 1'b1;
        next.count     = '0;
        next.timed_out = 1'b0;
      end

    // The strobe follows the load by one cycle. The count runs from 0 and
    // stops at the timeout, so its top bit marks it.
    end else if (!voted.acknowledge) begin
      if (voted.load) begin
        next.strobe = 1'b1;
      end else if (ready || voted.count[FAR_COUNT_BITS-1]) begin
        next.acknowledge = 1'b1;
        next.timed_out   = !ready;
      end else begin
        next.count = voted.count + 1'b1;
      end

    end else if (!request) begin
      next.busy        = 1'b0;
      next.acknowledge = 1'b0;
    end
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) state <= '0;
    else       state <= next;

endmodule

// ----------------------------------------------------------------------------
// Near side, ctrl_clk
// ----------------------------------------------------------------------------
module control_bridge_near
  import blm_pkg::*;
  import control_pkg::*;
(
  input  logic          clk,
  input  logic [2:0]    reset,
  input  logic          access,
  input  bus_request_t  request,
  output logic          answer,
  output bus_response_t response,

  input  logic [2:0]    expired,
  input  logic [2:0]    far_lines [3],        // {in reset, busy, acknowledge}
  output logic [0:0]    request_line [3],
  output bus_request_t  held,
  input  bus_response_t far_response,
  input  logic          far_timeout
);

  near_state_t  state [3];
  logic [2:0]   load;
  logic [2:0]   copy_answer;
  answer_kind_t copy_kind [3];
  logic         load_voted;
  logic         answer_voted;
  logic [1:0]   kind_voted;

  control_bridge_near_copy copy_a (
    .clk, .reset(reset[0]), .access, .in_reset(far_lines[0][2]), .far_busy(far_lines[0][1]), .acknowledge(far_lines[0][0]),
    .expired(expired[0]),
    .other_1(state[1]), .other_2(state[2]), .state(state[0]),
    .load(load[0]), .answer(copy_answer[0]), .answer_kind(copy_kind[0]));
  control_bridge_near_copy copy_b (
    .clk, .reset(reset[1]), .access, .in_reset(far_lines[1][2]), .far_busy(far_lines[1][1]), .acknowledge(far_lines[1][0]),
    .expired(expired[1]),
    .other_1(state[0]), .other_2(state[2]), .state(state[1]),
    .load(load[1]), .answer(copy_answer[1]), .answer_kind(copy_kind[1]));
  control_bridge_near_copy copy_c (
    .clk, .reset(reset[2]), .access, .in_reset(far_lines[2][2]), .far_busy(far_lines[2][1]), .acknowledge(far_lines[2][0]),
    .expired(expired[2]),
    .other_1(state[0]), .other_2(state[1]), .state(state[2]),
    .load(load[2]), .answer(copy_answer[2]), .answer_kind(copy_kind[2]));

  for (genvar k = 0; k < 3; k++) begin : g_line
    /* verilator lint_off UNUSEDSIGNAL */
    near_state_t copy;
    /* verilator lint_on UNUSEDSIGNAL */
    assign copy            = state[k];
    assign request_line[k] = copy.request;
  end

  tmr_vote #(.WIDTH(1)) load_vote (.a(load[0]), .b(load[1]), .c(load[2]), .q(load_voted));
  tmr_vote #(.WIDTH(1)) answer_vote (.a(copy_answer[0]), .b(copy_answer[1]), .c(copy_answer[2]), .q(answer_voted));
  tmr_vote #(.WIDTH(2)) kind_vote (.a(copy_kind[0]), .b(copy_kind[1]), .c(copy_kind[2]), .q(kind_voted));

  // The held request changes only while the request line is low, one cycle
  // before it rises, and the far side reads it only after it has seen the
  // line high. The path to the far capture register is therefore a
  // multicycle path of one ctrl_clk and two domain periods.
  always_ff @(posedge clk)
    if (load_voted) held <= request;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) answer <= 1'b0;
    else          answer <= answer_voted;

  // Zero whenever there is no answer, so the bus ORs the bridges without
  // gates. The clear is synchronous and also runs during a ctrl reset, so it
  // uses the flops' own reset input instead of a gate a bit.
  logic far_answer;

  assign far_answer = answer_voted && kind_voted == ANSWER_FAR && !far_timeout;

  always_ff @(posedge clk) begin
    response.data <= far_answer ? far_response.data : 32'h0;
    if (!answer_voted)   response.status <= OP_OK;
    else if (far_answer) response.status <= far_response.status;
    else                 response.status <= kind_voted == ANSWER_RESET ? OP_IN_RESET : OP_NO_REGISTER;
  end

endmodule

// ----------------------------------------------------------------------------
// Far side, domain clock
// ----------------------------------------------------------------------------
module control_bridge_far
  import blm_pkg::*;
  import control_pkg::*;
(
  input  logic          clk,
  input  logic [2:0]    reset,
  input  logic [0:0]    request_line [3],
  output logic [2:0]    far_lines [3],
  input  bus_request_t  held,
  output bus_response_t far_response,
  output logic          far_timeout,

  output logic          reg_valid,
  output bus_request_t  reg_request,
  input  logic          reg_ready,
  input  bus_response_t reg_response
);

  far_state_t state [3];
  /* verilator lint_off UNUSEDSIGNAL */
  far_state_t voted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [0:0] request_seen [3];
  logic [2:0] load;
  logic [2:0] strobe;
  logic       load_voted;

  // out of reset high, so no transfer starts from a line raised before it
  tmr_sync #(.WIDTH(1), .RESET_VALUE(1'b1)) request_sync (
    .clk, .reset, .d(request_line), .q(request_seen));

  control_bridge_far_copy copy_a (
    .clk, .reset(reset[0]), .request(request_seen[0]), .ready(reg_ready),
    .other_1(state[1]), .other_2(state[2]), .state(state[0]));
  control_bridge_far_copy copy_b (
    .clk, .reset(reset[1]), .request(request_seen[1]), .ready(reg_ready),
    .other_1(state[0]), .other_2(state[2]), .state(state[1]));
  control_bridge_far_copy copy_c (
    .clk, .reset(reset[2]), .request(request_seen[2]), .ready(reg_ready),
    .other_1(state[0]), .other_2(state[1]), .state(state[2]));

  for (genvar k = 0; k < 3; k++) begin : g_line
    /* verilator lint_off UNUSEDSIGNAL */
    far_state_t copy;
    /* verilator lint_on UNUSEDSIGNAL */
    assign copy           = state[k];
    assign far_lines[k]   = {!copy.alive, copy.busy, copy.acknowledge};
    assign strobe[k]      = copy.strobe;
    assign load[k]        = copy.load;
  end

  tmr_vote #(.WIDTH(1)) load_vote (.a(load[0]), .b(load[1]), .c(load[2]), .q(load_voted));
  tmr_vote #(.WIDTH($bits(far_state_t))) state_vote (.a(state[0]), .b(state[1]), .c(state[2]), .q(voted));

  // no flop after the strobe vote, so one upset cannot start an access
  tmr_vote #(.WIDTH(1)) strobe_vote (.a(strobe[0]), .b(strobe[1]), .c(strobe[2]), .q(reg_valid));

  // multicycle path from the near side
  always_ff @(posedge clk)
    if (load_voted) reg_request <= held;

  // Kept until the next access, and read by the near side, like the timeout
  // flag, two or three ctrl_clk cycles after the acknowledge rises.
  always_ff @(posedge clk)
    if (reg_ready && voted.busy && !voted.acknowledge) far_response <= reg_response;

  assign far_timeout = voted.timed_out;

endmodule

// ----------------------------------------------------------------------------
// Bridge
// ----------------------------------------------------------------------------
module control_bridge
  import blm_pkg::*;
(
  // bus side, ctrl_clk
  input  logic          ctrl_clk,
  input  logic [2:0]    ctrl_reset,
  input  logic [2:0]    expired,              // shared access timer, one per copy
  input  logic          access,
  input  bus_request_t  request,
  output logic          answer,
  output bus_response_t response,

  // domain side
  input  logic          domain_clk,
  input  logic [2:0]    domain_reset,
  output logic          reg_valid,
  output bus_request_t  reg_request,
  input  logic          reg_ready,
  input  bus_response_t reg_response
);

  logic [0:0]    request_line [3];
  logic [2:0]    far_lines [3];
  logic [2:0]    far_seen [3];
  bus_request_t  held;
  bus_response_t far_response;
  logic          far_timeout;

  // Every line comes out of a ctrl reset high. The near side then treats
  // the domain as in reset until it has seen otherwise, and waits for the
  // far side to go idle before it raises a request, so an access cut off by
  // the reset finishes first.
  tmr_sync #(.WIDTH(3), .RESET_VALUE(1'b1)) far_sync (
    .clk(ctrl_clk), .reset(ctrl_reset), .d(far_lines), .q(far_seen));

  control_bridge_near near (
    .clk(ctrl_clk), .reset(ctrl_reset), .expired, .access, .request, .answer, .response,
    .far_lines(far_seen), .request_line, .held, .far_response, .far_timeout);

  control_bridge_far far (
    .clk(domain_clk), .reset(domain_reset), .request_line, .far_lines, .held, .far_response, .far_timeout,
    .reg_valid, .reg_request, .reg_ready, .reg_response);

endmodule
