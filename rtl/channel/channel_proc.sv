// ============================================================================
// channel_proc.sv : baseline, shaping filter, threshold and decimator
// ============================================================================

// One copy of the baseline accumulator. It votes the three copies, adds the
// shared increment of the current sample and registers the result.
(* keep_hierarchy *)
module channel_baseline_copy
  import blm_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic [BASELINE_BITS-1:0] increment,
  input  logic                     increment_carry,
  input  logic [BASELINE_BITS-1:0] other_1,
  input  logic [BASELINE_BITS-1:0] other_2,
  output logic [BASELINE_BITS-1:0] accumulator
);

  logic [BASELINE_BITS-1:0] voted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BASELINE_BITS:0]   next;
  /* verilator lint_on UNUSEDSIGNAL */

  assign voted = (accumulator & other_1) | (accumulator & other_2) | (other_1 & other_2);

  // The carry enters through an extra low bit. As a carry-in, placement adds
  // a carry cell outside this module, which the region constraint of the
  // copy cannot hold.
  assign next = {voted, increment_carry} + {increment, increment_carry};

  always_ff @(posedge clk or posedge reset)
    if (reset) accumulator <= '0;
    else       accumulator <= next[BASELINE_BITS:1];

endmodule

// One over-threshold flag. The two flags of a channel are separate
// instances, so no single upset or transient in the compare or the flag
// register can set both.
(* keep_hierarchy *)
module channel_flag
  import blm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [FIR_OUT_BITS-1:0] level,
  input  logic                    level_good,
  input  logic [FIR_OUT_BITS-1:0] threshold,
  output logic                    over
);

  logic [FIR_OUT_BITS:0] margin;

  // y > T as the sign of T - y, which maps to the carry chain alone
  assign margin = {threshold[FIR_OUT_BITS-1], threshold} - {level[FIR_OUT_BITS-1], level};

  always_ff @(posedge clk or posedge reset)
    if (reset) over <= 1'b0;
    else       over <= level_good && margin[FIR_OUT_BITS];

endmodule

// A plain adder or subtractor kept as its own module, so that synthesis
// does not merge it with the adder it feeds.
(* keep_hierarchy *)
module channel_adder #(
  parameter int WIDTH    = 16,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  assign sum = SUBTRACT ? a - b : a + b;

endmodule

// One of the two valid flops. Each is its own instance, so synthesis keeps
// both.
(* keep_hierarchy *)
module channel_valid (
  input  logic clk,
  input  logic reset,
  input  logic sample_valid,
  output logic valid
);

  always_ff @(posedge clk or posedge reset)
    if (reset) valid <= 1'b0;
    else       valid <= sample_valid;

endmodule

module channel_proc
  import blm_pkg::*;
  import channel_pkg::*;
(
  input  logic                          clk,
  input  logic [2:0]                    reset,

  // samples from the capture
  input  logic signed [SAMPLE_BITS-1:0] sample_data,
  input  logic [1:0]                    sample_residue,
  input  logic                          sample_valid,
  input  logic                          sample_unsync,
  input  logic                          decim_strobe,

  // applied settings, voted in the channel's bank
  input  channel_settings_t             settings,

  // to the permit and the trigger
  output logic [1:0]                    over,
  output logic [1:0]                    blind,

  // to the post-mortem recorder
  output logic signed [DECIM_BITS-1:0]  decim_sum,
  output logic                          decim_unsync,
  output logic                          decim_error,
  output logic                          decim_valid
);

  // ==========================================================================
  // Settings
  // ==========================================================================
  // The coefficient residues are kept as nets, or synthesis copies their
  // trees into the product residues.
  logic signed [COEF_BITS-1:0] coefficient [COEF_TAPS];
  (* keep *) logic [1:0]       coefficient_residue [COEF_TAPS];
  logic signed [HOLD_BITS-1:0] hold_level;
  logic [SHIFT_BITS-1:0]       shift;

  assign coefficient = '{settings.c0, settings.c1, settings.c2, settings.c3, settings.c4, settings.c5};
  assign hold_level  = settings.hold;
  assign shift       = settings.shift;

  for (genvar i = 0; i < COEF_TAPS; i++) begin : g_coefficient
    channel_residue #(.WIDTH(COEF_BITS)) check (.value(coefficient[i]), .residue(coefficient_residue[i]));
  end

  // ==========================================================================
  // Input register
  // ==========================================================================
  logic signed [SAMPLE_BITS-1:0] sample_q;
  logic [1:0]                    sample_residue_q;
  logic [1:0]                    valid_q;
  logic                          strobe_q;
  logic                          unsync_q;
  logic [1:0]                    sample_part [4];
  logic [1:0]                    sample_low;
  logic [1:0]                    sample_high;
  logic                          sample_good;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      sample_q         <= '0;
      sample_residue_q <= '0;
      strobe_q         <= 1'b0;
      unsync_q         <= 1'b0;
    end else begin
      sample_q         <= sample_data;
      sample_residue_q <= sample_residue;
      strobe_q         <= decim_strobe;
      unsync_q         <= sample_unsync;
    end

  // Two valid flops, both needed, so one upset cannot admit an unaligned
  // sample. Reset leaves the channel blind.
  for (genvar k = 0; k < 2; k++) begin : g_valid
    channel_valid flop (.clk, .reset(reset[0]), .sample_valid, .valid(valid_q[k]));
  end

  assign blind = ~valid_q;

  // x mod 3 = r is tested as x - r = 0 mod 3 in one tree of four-bit
  // groups, without a compare after it, because sample_good gates the
  // baseline loop. The sign bit weighs -2^13 = 1 mod 3. The code 3 marks a
  // residue of 3, which fails.
  for (genvar g = 0; g < 3; g++) begin : g_sample_part
    assign sample_part[g] = residue_add(residue_add(sample_q[4*g] ? 2'd1 : 2'd0, sample_q[4*g+1] ? 2'd2 : 2'd0),
                                        residue_add(sample_q[4*g+2] ? 2'd1 : 2'd0, sample_q[4*g+3] ? 2'd2 : 2'd0));
  end

  assign sample_part[3] = (sample_residue_q == 2'd3) ? 2'd3
                        : residue_add(residue_add(sample_q[12] ? 2'd1 : 2'd0, sample_q[13] ? 2'd1 : 2'd0),
                                      residue_negate(sample_residue_q));
  assign sample_low     = residue_add(sample_part[0], sample_part[1]);
  assign sample_high    = (sample_part[3] == 2'd3) ? 2'd3 : residue_add(sample_part[2], sample_part[3]);
  assign sample_good    = &valid_q && sample_high != 2'd3 && residue_add(sample_low, sample_high) == 2'd0;

  // ==========================================================================
  // Baseline
  // ==========================================================================
  logic [BASELINE_BITS-1:0]      accumulator [3];
  logic signed [SAMPLE_BITS-1:0] baseline;
  logic [FRACTION_BITS-1:0]      fraction;
  logic [1:0]                    baseline_residue;
  logic signed [DIFF_BITS-1:0]   difference;
  logic signed [DIFF_BITS-1:0]   difference_less;
  logic [HOLD_BITS:0]            hold_limit;
  logic [HOLD_BITS+1:0]          hold_margin;
  logic                          hold;
  logic                          update;
  logic [BASELINE_BITS-1:0]      increment;
  logic                          increment_carry;

  tmr_vote #(.WIDTH(SAMPLE_BITS)) baseline_vote (
    .a(accumulator[0][BASELINE_BITS-1 -: SAMPLE_BITS]),
    .b(accumulator[1][BASELINE_BITS-1 -: SAMPLE_BITS]),
    .c(accumulator[2][BASELINE_BITS-1 -: SAMPLE_BITS]),
    .q(baseline));
  tmr_vote #(.WIDTH(FRACTION_BITS)) fraction_vote (
    .a(accumulator[0][FRACTION_BITS-1:0]), .b(accumulator[1][FRACTION_BITS-1:0]),
    .c(accumulator[2][FRACTION_BITS-1:0]), .q(fraction));

  channel_residue #(.WIDTH(SAMPLE_BITS)) baseline_residue_calc (.value(baseline), .residue(baseline_residue));

  assign difference      = DIFF_BITS'($signed({sample_q[SAMPLE_BITS-1], sample_q}) - $signed({baseline[SAMPLE_BITS-1], baseline}));
  assign difference_less = DIFF_BITS'($signed({sample_q[SAMPLE_BITS-1], sample_q}) + $signed(~{baseline[SAMPLE_BITS-1], baseline}));

  // d > H is tested as b < x - H, so the loop holds one compare. x - H is
  // kept apart, or synthesis rebuilds the test from d and adds a chain.
  channel_adder #(.WIDTH(HOLD_BITS + 1), .SUBTRACT(1'b1)) hold_subtract (
    .a({{3{sample_q[SAMPLE_BITS-1]}}, sample_q}), .b({hold_level[HOLD_BITS-1], hold_level}), .sum(hold_limit));

  assign hold_margin = {{4{baseline[SAMPLE_BITS-1]}}, baseline} - {hold_limit[HOLD_BITS], hold_limit};
  assign hold        = hold_margin[HOLD_BITS+1];
  assign update      = sample_good && !hold;

  // With B = {b, f} and E = x * 2^16 - B, the bits {x + ~b, ~f} are E - 1,
  // so (E >>> k) = ((E - 1) >>> k) + (f mod 2^k == 0). The increment is
  // computed once from the checked sample and the voted accumulator and
  // settings. A transient in it moves all three copies once, like a
  // dropped sample.
  assign increment       = update ? BASELINE_BITS'($signed({difference_less, ~fraction}) >>> shift) : '0;
  assign increment_carry = update && (fraction & ~({FRACTION_BITS{1'b1}} << shift)) == '0;

  channel_baseline_copy copy_a (
    .clk, .reset(reset[0]), .increment, .increment_carry,
    .other_1(accumulator[1]), .other_2(accumulator[2]), .accumulator(accumulator[0]));
  channel_baseline_copy copy_b (
    .clk, .reset(reset[1]), .increment, .increment_carry,
    .other_1(accumulator[0]), .other_2(accumulator[2]), .accumulator(accumulator[1]));
  channel_baseline_copy copy_c (
    .clk, .reset(reset[2]), .increment, .increment_carry,
    .other_1(accumulator[0]), .other_2(accumulator[1]), .accumulator(accumulator[2]));

  // ==========================================================================
  // Difference and filter history
  // ==========================================================================
  // taps[j] holds d[n-j] and tap_residue[j] its carried residue. The residue
  // of d comes from the sample residue, never from d itself. difference_q is
  // cleared synchronously by an invalid sample, which also holds it at 0
  // through a domain reset, because the valid pair is reset.
  logic [DIFF_BITS-1:0]             difference_q = '0;
  logic [1:0]                       difference_residue = '0;
  logic [TAPS-1:1][DIFF_BITS-1:0]   history;
  logic [TAPS-1:1][1:0]             history_residue;
  logic [TAPS-1:0][DIFF_BITS-1:0]   taps;
  logic [TAPS-1:0][1:0]             tap_residue;
  logic                             difference_good;
  logic                             difference_strobe;
  logic                             difference_unsync;

  always_ff @(posedge clk)
    if (!sample_good) begin
      difference_q       <= '0;
      difference_residue <= '0;
    end else begin
      difference_q       <= difference;
      difference_residue <= residue_sub(sample_residue_q, baseline_residue);
    end

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      history           <= '0;
      history_residue   <= '0;
      difference_good   <= 1'b0;
      difference_strobe <= 1'b0;
      difference_unsync <= 1'b0;
    end else begin
      history           <= taps[TAPS-2:0];
      history_residue   <= tap_residue[TAPS-2:0];
      difference_good   <= sample_good;
      difference_strobe <= strobe_q;
      difference_unsync <= unsync_q;
    end

  assign taps        = {history, difference_q};
  assign tap_residue = {history_residue, difference_residue};

  // ==========================================================================
  // Pre-adders
  // ==========================================================================
  logic [COEF_TAPS-1:0][PRE_SUM_BITS-1:0] pre_sum;
  logic [COEF_TAPS-1:0][1:0]              pre_sum_residue;
  logic                                   pre_sum_good;

  // From here on only the good flags are reset. Each flag travels with the
  // data it marks and blocks every use of it, so the data flops need no
  // reset, which keeps about 500 flops per channel off the reset net.
  always_ff @(posedge clk) begin
    for (int i = 0; i < COEF_TAPS - 1; i++) begin
      pre_sum[i]         <= PRE_SUM_BITS'($signed(taps[i])) + PRE_SUM_BITS'($signed(taps[TAPS-1-i]));
      pre_sum_residue[i] <= residue_add(tap_residue[i], tap_residue[TAPS-1-i]);
    end
    pre_sum[COEF_TAPS-1]         <= PRE_SUM_BITS'($signed(taps[COEF_TAPS-1]));
    pre_sum_residue[COEF_TAPS-1] <= tap_residue[COEF_TAPS-1];
  end

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) pre_sum_good <= 1'b0;
    else          pre_sum_good <= difference_good;

  // ==========================================================================
  // Products
  // ==========================================================================
  // The pre-added values are checked before the multiplier, because an error
  // multiplied by a coefficient that is 0 mod 3 keeps the sum residue.
  logic [1:0]                             pre_sum_check [COEF_TAPS];
  logic [COEF_TAPS-1:0]                   pre_sum_match;
  logic [COEF_TAPS-1:0][1:0]              term_residue;
  logic signed [PRODUCT_BITS-1:0]         product_next [COEF_TAPS];
  logic [COEF_TAPS-1:0][PRODUCT_BITS-1:0] product;
  logic [COEF_TAPS-1:0][1:0]              product_residue;
  logic                                   product_good;

  for (genvar i = 0; i < COEF_TAPS; i++) begin : g_pre_check
    channel_residue #(.WIDTH(PRE_SUM_BITS)) check (.value(pre_sum[i]), .residue(pre_sum_check[i]));
    assign pre_sum_match[i] = pre_sum_check[i] == pre_sum_residue[i];
  end

  for (genvar i = 0; i < COEF_TAPS; i++) begin : g_multiply
    assign product_next[i] = PRODUCT_BITS'(coefficient[i] * $signed(pre_sum[i]));
  end

  // The residues of the products travel with them and are added as the
  // products are, which keeps the prediction at one level per stage.
  for (genvar i = 0; i < COEF_TAPS; i++) begin : g_term
    assign term_residue[i] = residue_mul(coefficient_residue[i], pre_sum_residue[i]);
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < COEF_TAPS; i++)
      product[i] <= product_next[i];
    product_residue <= term_residue;
  end

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) product_good <= 1'b0;
    else          product_good <= pre_sum_good && &pre_sum_match;

  // ==========================================================================
  // Sum
  // ==========================================================================
  logic [2:0][PAIR_BITS-1:0]  pair_sum;
  logic [2:0][1:0]            pair_residue;
  logic                       pair_good;
  logic [SUM_BITS-1:0]        pair_total;
  logic [SUM_BITS-1:0]        full_sum_next;
  logic [SUM_BITS-1:0]        full_sum;
  logic [1:0]                 full_sum_residue;
  logic                       full_sum_good;

  // Two carry chains. As one expression synthesis builds a carry-save adder
  // in front of one chain, which costs 70 LUT4 more.
  channel_adder #(.WIDTH(SUM_BITS)) pair_adder (
    .a(SUM_BITS'($signed(pair_sum[0]))), .b(SUM_BITS'($signed(pair_sum[1]))), .sum(pair_total));

  assign full_sum_next = pair_total + SUM_BITS'($signed(pair_sum[2]));

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++)
      pair_sum[j] <= PAIR_BITS'($signed(product[2*j])) + PAIR_BITS'($signed(product[2*j+1]));
    for (int j = 0; j < 3; j++)
      pair_residue[j] <= residue_add(product_residue[2*j], product_residue[2*j+1]);
    full_sum         <= full_sum_next;
    full_sum_residue <= residue_add(residue_add(pair_residue[0], pair_residue[1]), pair_residue[2]);
  end

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      pair_good     <= 1'b0;
      full_sum_good <= 1'b0;
    end else begin
      pair_good     <= product_good;
      full_sum_good <= pair_good;
    end

  // ==========================================================================
  // Threshold
  // ==========================================================================
  // The residue check of the full sum is shared by the two flags. It can only
  // block them, so a transient in it cannot set a trip.
  logic [1:0]              full_sum_check;
  logic                    level_good;

  channel_residue #(.WIDTH(SUM_BITS)) full_sum_residue_check (.value(full_sum), .residue(full_sum_check));

  assign level_good = full_sum_good && full_sum_check == full_sum_residue;

  // s >>> 16 is 20 bits wide, so saturating it to y changes nothing
  for (genvar k = 0; k < 2; k++) begin : g_flag
    channel_flag flag (
      .clk, .reset(reset[0]), .level(full_sum[SUM_BITS-1:16]), .level_good,
      .threshold(settings.threshold), .over(over[k]));
  end

  // ==========================================================================
  // Decimator
  // ==========================================================================
  // The window restarts when the next sample carries the strobe, so the
  // finished sum is loaded into decim_sum one cycle before decim_valid and
  // checked there. window_sum needs no reset, because the first sum after a
  // reset is flagged.
  logic signed [DECIM_BITS-1:0] window_sum = '0;
  logic [1:0]                   window_residue = '0;
  logic signed [DECIM_BITS-1:0] window_total;
  logic [1:0]                   window_total_residue;
  logic                         window_error;
  logic                         total_error;
  logic [1:0]                   total_residue;
  logic [1:0]                   decim_check;
  logic                         last_unsync;

  assign window_total         = window_sum + DECIM_BITS'($signed(difference_q));
  assign window_total_residue = residue_add(window_residue, difference_residue);

  always_ff @(posedge clk)
    if (strobe_q) begin
      window_sum     <= '0;
      window_residue <= '0;
    end else begin
      window_sum     <= window_total;
      window_residue <= window_total_residue;
    end

  channel_residue #(.WIDTH(DECIM_BITS)) decim_residue_check (.value(decim_sum), .residue(decim_check));

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      window_error  <= 1'b1;
      total_error   <= 1'b1;
      total_residue <= '0;
      last_unsync   <= 1'b0;
      decim_sum     <= '0;
      decim_unsync  <= 1'b0;
      decim_error   <= 1'b1;
      decim_valid   <= 1'b0;
    end else begin
      last_unsync <= difference_unsync;
      decim_valid <= difference_strobe;
      if (strobe_q) begin
        decim_sum     <= window_total;
        total_residue <= window_total_residue;
        total_error   <= window_error || !difference_good;
        window_error  <= 1'b0;
      end else begin
        window_error  <= window_error || !difference_good;
      end
      if (difference_strobe) begin
        decim_unsync <= last_unsync;
        decim_error  <= total_error || decim_check != total_residue;
      end
    end

endmodule
