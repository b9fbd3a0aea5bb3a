// ============================================================================
// tmr_sync.sv : triplicated two-flop synchronizer, voted per copy
// ============================================================================

(* keep_hierarchy *)
module tmr_sync_copy #(
  parameter int   WIDTH = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // The start value matters where the reset is tied off, as on the PLL lock
  // lines: the flops must not show a lock that then goes away.
  (* async_reg = "true" *) logic [WIDTH-1:0] meta = {WIDTH{RESET_VALUE}};
  (* async_reg = "true" *) logic [WIDTH-1:0] stable = {WIDTH{RESET_VALUE}};

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      meta   <= {WIDTH{RESET_VALUE}};
      stable <= {WIDTH{RESET_VALUE}};
    end else begin
      meta   <= d;
      stable <= meta;
    end

  assign q = stable;

endmodule

// Inputs are one per source copy; each output copy is the vote of the three
// synchronized copies.
module tmr_sync #(
  parameter int   WIDTH = 1,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic [2:0]       reset,
  input  logic [WIDTH-1:0] d [3],
  output logic [WIDTH-1:0] q [3]
);

  logic [WIDTH-1:0] synced [3];

  tmr_sync_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) copy_a (.clk, .reset(reset[0]), .d(d[0]), .q(synced[0]));
  tmr_sync_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) copy_b (.clk, .reset(reset[1]), .d(d[1]), .q(synced[1]));
  tmr_sync_copy #(.WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE)) copy_c (.clk, .reset(reset[2]), .d(d[2]), .q(synced[2]));

  for (genvar i = 0; i < 3; i++) begin : g_vote
    tmr_vote #(.WIDTH(WIDTH)) voter (.a(synced[0]), .b(synced[1]), .c(synced[2]), .q(q[i]));
  end

endmodule
