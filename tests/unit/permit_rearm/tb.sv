// ============================================================================
// tb.sv : permit drop, keyed re-arm, masks, blind and domain reset
// ============================================================================

`timescale 1ps / 1ps

module tb;

  import blm_pkg::*;
  import channel_pkg::*;

  // ==========================================================================
  // Clocks, resets and the units
  // ==========================================================================
  logic sample_clk = 1'b0;
  logic ctrl_clk = 1'b0;
  logic [2:0] sample_reset = '1;
  logic [2:0] ctrl_reset = '1;

  always #6250 sample_clk = ~sample_clk;
  always #10000 ctrl_clk = ~ctrl_clk;

  logic                                reg_valid = 1'b0;
  bus_request_t                        reg_request = '0;
  logic                                reg_ready;
  bus_response_t                       reg_response;
  channel_settings_t [CHANNELS-1:0]    settings;
  logic [CHANNELS-1:0]                 channel_enable [3];
  logic [CHANNELS-1:0]                 trip_mask [3];
  logic [2:0]                          rearm;
  logic [2:0]                          drop_present;
  logic [2:0]                          permit_state;
  logic [2:0]                          armed;
  logic [CHANNELS-1:0]                 trips [3];
  logic [2:0]                          clock_ok;
  logic                                permit_pin;
  logic [CHANNELS-1:0][1:0]            over = '0;
  logic [CHANNELS-1:0][1:0]            blind = '0;
  logic [CHANNELS-1:0][DECIM_BITS-1:0] decim_sum = '0;
  logic [CHANNELS-1:0]                 decim_unsync = '0;
  logic [CHANNELS-1:0]                 decim_error = '0;

  sample_regs registers (
    .clk(sample_clk), .reset(sample_reset), .reg_valid, .reg_request, .reg_ready, .reg_response,
    .settings, .channel_enable, .trip_mask, .rearm, .drop_present, .permit_state, .armed, .trips,
    .blind, .decim_sum, .decim_unsync, .decim_error);

  permit dut (
    .sample_clk, .sample_reset, .ctrl_clk, .ctrl_reset, .over, .blind, .channel_enable, .trip_mask,
    .rearm, .drop_present, .permit_state, .armed, .trips, .clock_ok, .permit_pin);

  // ==========================================================================
  // Register access
  // ==========================================================================
  int errors = 0;
  int plant = 0;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic [7:0] status);
    int waited;
    @(negedge sample_clk);
    reg_valid   = 1'b1;
    reg_request = {write, address, data, 3'd1};
    @(negedge sample_clk);
    reg_valid   = 1'b0;
    reg_request = '0;
    waited = 0;
    while (!reg_ready && waited < 32) begin
      @(negedge sample_clk);
      waited++;
    end
    if (!reg_ready) begin
      $display("no answer at %h", address);
      errors++;
    end
    read_data = reg_response.data;
    status    = reg_response.status;
  endtask

  task automatic expect_access(input string what, input logic write, input logic [15:0] address,
                               input logic [31:0] data, input logic [7:0] want_status,
                               input logic [31:0] want_data);
    logic [31:0] read_data;
    logic [7:0]  status;
    access(write, address, data, read_data, status);
    if (plant != 0 && address == 16'h104C && write) want_status ^= 8'h3;
    if (status != want_status || (!write && status == OP_OK && read_data != want_data)) begin
      $display("%s: status %0d data %h, expected %0d %h", what, status, read_data, want_status, want_data);
      errors++;
    end
  endtask

  task automatic expect_pin(input string what, input logic want);
    if (permit_pin !== want) begin
      $display("%s: permit pin %b, expected %b", what, permit_pin, want);
      errors++;
    end
  endtask

  task automatic settle();
    repeat (6) @(negedge sample_clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    void'($value$plusargs("plant=%d", plant));

    // after configuration
    #1;
    expect_pin("configuration", 1'b0);
    if (armed !== 3'b000) begin
      $display("armed after configuration");
      errors++;
    end

    #100000;
    ctrl_reset = '0;
    @(negedge sample_clk);
    sample_reset = '0;

    // the clock monitor needs one full window before it reports
    expect_access("status at start", 1'b0, 16'h1048, 0, OP_OK, 32'h0);
    expect_access("re-arm before the clock is known", 1'b1, 16'h104C, 0, OP_REFUSED, 0);
    wait (clock_ok == 3'b111);
    repeat (4) @(negedge sample_clk);
    expect_pin("clock known, not armed", 1'b0);

    // keyed re-arm
    expect_access("re-arm with a wrong key", 1'b1, 16'h104C, 32'd7, OP_REFUSED, 0);
    expect_access("count unchanged", 1'b0, 16'h1050, 0, OP_OK, 32'd0);
    expect_access("re-arm", 1'b1, 16'h104C, 32'd0, OP_OK, 0);
    settle();
    expect_pin("armed", 1'b1);
    expect_access("count after re-arm", 1'b0, 16'h1050, 0, OP_OK, 32'd1);
    expect_access("status armed", 1'b0, 16'h1048, 0, OP_OK, 32'h3);
    expect_access("re-arm with the old key", 1'b1, 16'h104C, 32'd0, OP_REFUSED, 0);

    // one flag alone does not trip
    over[3] = 2'b01;
    settle();
    over[3] = 2'b10;
    settle();
    over[3] = 2'b00;
    settle();
    expect_pin("single flags", 1'b1);

    // a trip drops the permit and latches
    @(negedge sample_clk);
    over[3] = 2'b11;
    repeat (2) @(negedge sample_clk);
    expect_pin("trip after two cycles", 1'b0);
    expect_access("re-arm while over", 1'b1, 16'h104C, 32'd1, OP_REFUSED, 0);
    over[3] = 2'b00;
    settle();
    expect_pin("latched trip", 1'b0);
    expect_access("status tripped", 1'b0, 16'h1048, 0, OP_OK, 32'h0008_0000);
    expect_access("re-arm after trip", 1'b1, 16'h104C, 32'd1, OP_OK, 0);
    settle();
    expect_pin("re-armed", 1'b1);
    expect_access("trips cleared", 1'b0, 16'h1048, 0, OP_OK, 32'h3);

    // a masked channel neither drops nor latches
    expect_access("mask channel 5", 1'b1, 16'h1044, 32'h0020, OP_OK, 0);
    expect_access("mask read", 1'b0, 16'h1044, 0, OP_OK, 32'h0020);
    over[5] = 2'b11;
    settle();
    expect_pin("masked trip", 1'b1);
    over[5] = 2'b00;
    expect_access("nothing latched", 1'b0, 16'h1048, 0, OP_OK, 32'h3);

    // blind enabled channel drops, a disabled one does not
    blind[7] = 2'b01;
    settle();
    expect_pin("one blind flag", 1'b1);
    blind[7] = 2'b11;
    settle();
    expect_pin("blind channel", 1'b0);
    expect_access("blind read", 1'b0, 16'h1054, 0, OP_OK, 32'h0080);
    expect_access("re-arm while blind", 1'b1, 16'h104C, 32'd2, OP_REFUSED, 0);
    expect_access("disable channel 7", 1'b1, 16'h1040, 32'hFF7F, OP_OK, 0);
    expect_access("re-arm with channel 7 off", 1'b1, 16'h104C, 32'd2, OP_OK, 0);
    settle();
    expect_pin("blind channel disabled", 1'b1);
    blind[7] = 2'b00;
    expect_access("enable read", 1'b0, 16'h1040, 0, OP_OK, 32'hFF7F);

    // read-only and write-only registers
    expect_access("write to the count", 1'b1, 16'h1050, 32'd9, OP_NO_REGISTER, 0);
    expect_access("read of re-arm", 1'b0, 16'h104C, 0, OP_NO_REGISTER, 0);
    expect_access("empty address", 1'b0, 16'h1070, 0, OP_NO_REGISTER, 0);

    // sample domain reset in operation: permit low at once, counter cleared,
    // masks kept
    @(negedge sample_clk);
    sample_reset = 3'b111;
    #1000;
    expect_pin("in reset", 1'b0);
    repeat (5) @(negedge sample_clk);
    sample_reset = '0;
    expect_access("count after reset", 1'b0, 16'h1050, 0, OP_OK, 32'd0);
    expect_access("masks kept", 1'b0, 16'h1040, 0, OP_OK, 32'hFF7F);
    expect_pin("after reset", 1'b0);
    repeat (8) @(negedge sample_clk);
    expect_access("re-arm after reset", 1'b1, 16'h104C, 32'd0, OP_OK, 0);
    settle();
    expect_pin("re-armed after reset", 1'b1);

    // a re-arm in the first cycle after a reset ends, with an enabled
    // channel blind, is refused and never raises the pin
    blind[0] = 2'b11;
    @(negedge sample_clk);
    sample_reset = 3'b111;
    repeat (5) @(negedge sample_clk);
    fork
      begin
        logic [7:0] status;
        sample_reset = '0;
        reg_valid    = 1'b1;
        reg_request  = {1'b1, 16'h104C, 32'd0, 3'd1};
        @(negedge sample_clk);
        reg_valid   = 1'b0;
        reg_request = '0;
        repeat (32) if (!reg_ready) @(negedge sample_clk);
        status = reg_response.status;
        if (plant != 0) status ^= 8'h3;
        if (!reg_ready || status != OP_REFUSED) begin
          $display("re-arm in the first cycle after reset while blind: status %0d", reg_response.status);
          errors++;
        end
      end
      begin
        repeat (40) begin
          @(posedge sample_clk);
          #1;
          if (permit_pin !== 1'b0) begin
            $display("permit pin high while blind after reset");
            errors++;
          end
        end
      end
    join
    blind[0] = 2'b00;

    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("permit and re-arm as specified");
    $finish;
  end

  initial begin
    #2000000000;
    $fatal(1, "time-out");
  end

endmodule
