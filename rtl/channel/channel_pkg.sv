// ============================================================================
// channel_pkg.sv : channel settings, stage latencies, residue arithmetic
// ============================================================================

package channel_pkg;

  import blm_pkg::*;

  // --------------------------------------------------------------------------
  // Applied settings of one channel
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic signed [COEF_BITS-1:0]    c0;
    logic signed [COEF_BITS-1:0]    c1;
    logic signed [COEF_BITS-1:0]    c2;
    logic signed [COEF_BITS-1:0]    c3;
    logic signed [COEF_BITS-1:0]    c4;
    logic signed [COEF_BITS-1:0]    c5;
    logic signed [FIR_OUT_BITS-1:0] threshold;
    logic signed [HOLD_BITS-1:0]    hold;
    logic        [SHIFT_BITS-1:0]   shift;
  } channel_settings_t;

  localparam int SETTINGS_BITS = $bits(channel_settings_t);

  // c0 = 0x10000, c1..c5 = 0, threshold 0x7FFFF, hold 0x7FFF, shift 8
  localparam logic [SETTINGS_BITS-1:0] SETTINGS_RESET = {
    18'h10000, 18'h0, 18'h0, 18'h0, 18'h0, 18'h0, 20'h7FFFF, 16'h7FFF, 4'd8
  };

  // --------------------------------------------------------------------------
  // Staging set and register state
  // --------------------------------------------------------------------------
  localparam int STAGE_WORDS = 9;   // c0..c5, threshold, hold, shift

  typedef struct packed {
    logic [2:0]             owner;         // master that wrote the staging set
    logic [STAGE_WORDS-1:0] written;       // words written by the owner
    logic [15:0]            rearm_count;   // accepted re-arm writes
  } register_state_t;

  // --------------------------------------------------------------------------
  // Internal widths
  // --------------------------------------------------------------------------
  localparam int FRACTION_BITS = BASELINE_BITS - SAMPLE_BITS;
  localparam int PRE_SUM_BITS  = DIFF_BITS + 1;
  localparam int TAPS          = 2 * COEF_TAPS - 1;

  // |c p| <= 2^17 x 32,766 < 2^32, a pair stays under 2^33 and the full sum
  // under 2^35, so these widths hold every value exactly
  localparam int PRODUCT_BITS  = 33;
  localparam int PAIR_BITS     = 34;
  localparam int SUM_BITS      = 36;

  // --------------------------------------------------------------------------
  // Stage latencies in sample_clk cycles
  // --------------------------------------------------------------------------
  // Counted from a sample at the channel input to the register that holds
  // its result. The permit adds two registers, and the pad vote adds none.
  localparam int BASELINE_STAGES = 2;   // input register, difference register
  localparam int FIR_STAGES      = 4;   // pre-add, product, pair sum, full sum
  localparam int COMPARE_STAGES  = 1;   // over flags
  localparam int PERMIT_STAGES   = 2;   // channel OR, permit register
  localparam int CHANNEL_LATENCY = BASELINE_STAGES + FIR_STAGES + COMPARE_STAGES;
  localparam int PERMIT_LATENCY  = CHANNEL_LATENCY + PERMIT_STAGES;
  localparam int DECIM_LATENCY   = BASELINE_STAGES + 1;   // strobe to decim_valid

  // --------------------------------------------------------------------------
  // Apply timing
  // --------------------------------------------------------------------------
  // An apply writes the baseline fields first. The coefficients follow when
  // the first sample that used them reaches the multipliers, and the
  // threshold when it reaches the compare.
  localparam int COEF_APPLY_DELAY      = BASELINE_STAGES;
  localparam int THRESHOLD_APPLY_DELAY = BASELINE_STAGES + FIR_STAGES - 1;

  localparam int BASELINE_FIELD_BITS   = HOLD_BITS + SHIFT_BITS;
  localparam int COEF_FIELD_BITS       = COEF_TAPS * COEF_BITS;
  localparam int LATER_FIELD_BITS      = COEF_FIELD_BITS + FIR_OUT_BITS;

  // --------------------------------------------------------------------------
  // Applied words of one channel
  // --------------------------------------------------------------------------
  // Word w is register 0x1100 + 0x20 c + 4 w, in the settings layout: c0 to
  // c5, threshold, then {hold, shift}.
  localparam int APPLIED_WORDS = 8;
  localparam int APPLIED_WIDTH = FIR_OUT_BITS;
  localparam int CHANNEL_BITS  = $clog2(CHANNELS);

  // scrub sequencer: {word one-hot, copy}
  localparam int SCRUB_BITS    = APPLIED_WORDS + 2;

  function automatic int applied_bits(input int word);
    return (word < COEF_TAPS) ? COEF_BITS : (word == COEF_TAPS) ? FIR_OUT_BITS : BASELINE_FIELD_BITS;
  endfunction

  function automatic int applied_low(input int word);
    return (word < COEF_TAPS) ? SETTINGS_BITS - COEF_BITS * (word + 1)
         : (word == COEF_TAPS) ? BASELINE_FIELD_BITS : 0;
  endfunction

  // --------------------------------------------------------------------------
  // Mod-3 residue arithmetic on values 0 to 2
  // --------------------------------------------------------------------------
  function automatic logic [1:0] residue_add(input logic [1:0] a, input logic [1:0] b);
    case ({a, b})
      4'b0001, 4'b0100, 4'b1010: return 2'd1;
      4'b0010, 4'b0101, 4'b1000: return 2'd2;
      default:                   return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] residue_negate(input logic [1:0] a);
    case (a)
      2'd1:    return 2'd2;
      2'd2:    return 2'd1;
      default: return 2'd0;
    endcase
  endfunction

  function automatic logic [1:0] residue_sub(input logic [1:0] a, input logic [1:0] b);
    return residue_add(a, residue_negate(b));
  endfunction

  function automatic logic [1:0] residue_mul(input logic [1:0] a, input logic [1:0] b);
    if (a == 2'd0 || b == 2'd0) return 2'd0;
    if (a == 2'd1) return b;
    if (b == 2'd1) return a;
    return 2'd1;
  endfunction

endpackage
