// ============================================================================
// net_status.sv : single status counters and their clock crossings
// ============================================================================

// ----------------------------------------------------------------------------
// Saturating counter
// ----------------------------------------------------------------------------
// Adds 0 to 3 a cycle after the count arrives and holds when the sum would
// overflow, so the carry out is the clock enable and the count needs no
// logic per bit. A counter fed by two sources can stop one below all ones.
// Not triplicated: the host only reads it.
module net_counter #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [1:0]       count,
  output logic [WIDTH-1:0] value
);

  logic [1:0]     count_held;
  logic [WIDTH:0] sum;

  always_ff @(posedge clk) count_held <= clear ? 2'd0 : count;

  assign sum = {1'b0, value} + (WIDTH + 1)'(count_held);

  always_ff @(posedge clk)
    if (clear)            value <= '0;
    else if (!sum[WIDTH]) value <= sum[WIDTH-1:0];

endmodule

// ----------------------------------------------------------------------------
// Event crossing
// ----------------------------------------------------------------------------
// Each event flips a toggle in the source clock and holds its code beside
// it. The destination detects the flip after a two-flop synchronizer and
// takes the code, which has then been stable for two cycles. Events must be
// at least two destination cycles apart. The valid flag clears with the
// source reset, so the toggle's return to 0 in a reset is not counted.
module net_event_cross #(
  parameter int CODE_BITS = 1
) (
  input  logic                 source_clk,
  input  logic                 source_reset,
  input  logic                 source_event,
  input  logic [CODE_BITS-1:0] source_code,

  input  logic                 clk,
  input  logic                 reset,
  input  logic                 settled,
  output logic                 event_out,
  output logic [CODE_BITS-1:0] code
);

  // source
  logic                 toggle = 1'b0;
  logic                 valid;
  logic [CODE_BITS-1:0] held;

  always_ff @(posedge source_clk or posedge source_reset)
    if (source_reset) begin
      toggle <= 1'b0;
      valid  <= 1'b0;
      held   <= '0;
    end else if (source_event) begin
      toggle <= !toggle;
      valid  <= 1'b1;
      held   <= source_code;
    end

  // destination
  (* async_reg = "true" *) logic meta;
  (* async_reg = "true" *) logic stable;
  logic                          last;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      meta   <= 1'b0;
      stable <= 1'b0;
      last   <= 1'b0;
    end else begin
      meta   <= toggle;
      stable <= meta;
      last   <= stable;
    end

  // The toggle left in its last state by the source is not an event, so
  // nothing is counted until the synchronizer has settled after a reset.
  assign event_out = settled && (stable != last) && valid;
  assign code      = held;

endmodule
