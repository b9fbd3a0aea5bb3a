// ============================================================================
// tb.sv : channel input to permit pin latency, across sample resets
// ============================================================================

`timescale 1ps / 1ps

module tb;

  import blm_pkg::*;
  import channel_pkg::*;

  logic       sample_clk = 1'b0;
  logic       ctrl_clk = 1'b0;
  logic [2:0] sample_reset = '1;
  logic [2:0] ctrl_reset = '1;

  always #6250 sample_clk = ~sample_clk;
  always #10000 ctrl_clk = ~ctrl_clk;

  // ==========================================================================
  // One channel with c0 = 0x10000 and threshold 500, the others quiet
  // ==========================================================================
  logic signed [SAMPLE_BITS-1:0] sample_data = '0;
  logic [1:0]                    sample_residue = '0;
  channel_settings_t             settings;
  logic [1:0]                    channel_over;
  logic [1:0]                    channel_blind;
  logic signed [DECIM_BITS-1:0]  decim_sum;
  logic                          decim_unsync;
  logic                          decim_error;
  logic                          decim_valid;

  channel_proc channel (
    .clk(sample_clk), .reset(sample_reset), .sample_data, .sample_residue, .sample_valid(1'b1),
    .sample_unsync(1'b0), .decim_strobe(1'b0), .settings, .over(channel_over), .blind(channel_blind),
    .decim_sum, .decim_unsync, .decim_error, .decim_valid);

  logic [CHANNELS-1:0][1:0] over;
  logic [CHANNELS-1:0][1:0] blind;
  logic [CHANNELS-1:0]      channel_enable [3] = '{'1, '1, '1};
  logic [CHANNELS-1:0]      trip_mask [3] = '{'0, '0, '0};
  logic [2:0]               rearm = '0;
  logic [2:0]               drop_present;
  logic [2:0]               permit_state;
  logic [2:0]               armed;
  logic [CHANNELS-1:0]      trips [3];
  logic [2:0]               clock_ok;
  logic                     permit_pin;

  always_comb begin
    over     = '0;
    blind    = '0;
    over[0]  = channel_over;
    blind[0] = channel_blind;
  end

  permit dut (
    .sample_clk, .sample_reset, .ctrl_clk, .ctrl_reset, .over, .blind, .channel_enable, .trip_mask,
    .rearm, .drop_present, .permit_state, .armed, .trips, .clock_ok, .permit_pin);

  int errors = 0;
  int plant = 0;

  task automatic set_sample(input int value);
    sample_data    = 14'(value);
    sample_residue = 2'(((value % 3) + 3) % 3);
  endtask

  // step from quiet to 1000 and count edges until the pin falls
  task automatic measure(input int run);
    int edges;
    repeat (50) @(negedge sample_clk);
    rearm = (drop_present == 3'b000) ? 3'b111 : 3'b000;
    @(negedge sample_clk);
    rearm = 3'b000;
    repeat (4) @(negedge sample_clk);
    if (permit_pin !== 1'b1) begin
      $display("run %0d: not armed", run);
      errors++;
    end
    set_sample(1000);
    edges = 0;
    while (permit_pin && edges < 64) begin
      @(posedge sample_clk);
      #1;
      edges++;
    end
    $display("run %0d: permit low %0d sample_clk cycles after the step", run, edges);
    if (edges != PERMIT_LATENCY + plant) begin
      $display("run %0d: expected %0d", run, PERMIT_LATENCY + plant);
      errors++;
    end
    @(negedge sample_clk);
    set_sample(0);
  endtask

  initial begin
    void'($value$plusargs("plant=%d", plant));
    settings = {18'h10000, 18'h0, 18'h0, 18'h0, 18'h0, 18'h0, 20'd500, 16'h7FFF, 4'd8};

    #100000;
    ctrl_reset = '0;
    @(negedge sample_clk);
    sample_reset = '0;
    wait (clock_ok == 3'b111);

    for (int run = 0; run < 4; run++) begin
      measure(run);
      // sample domain reset with the channel running
      repeat (30) @(negedge sample_clk);
      sample_reset = '1;
      repeat (3 + run) @(negedge sample_clk);
      sample_reset = '0;
      repeat (20) @(negedge sample_clk);
    end

    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("latency fixed at %0d cycles", PERMIT_LATENCY);
    $finish;
  end

endmodule
