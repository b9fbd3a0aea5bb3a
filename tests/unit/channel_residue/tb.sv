// ============================================================================
// tb.sv : single upsets in the sample pipeline of a quiet channel
// ============================================================================

`timescale 1ns / 1ps

module tb;

  import blm_pkg::*;
  import channel_pkg::*;

  logic                          clk = 1'b0;
  logic [2:0]                    reset = '1;
  logic signed [SAMPLE_BITS-1:0] sample_data = 14'sd100;
  logic [1:0]                    sample_residue = 2'd1;
  logic                          sample_valid = 1'b1;
  logic                          sample_unsync = 1'b0;
  logic                          decim_strobe = 1'b0;
  channel_settings_t             settings;
  logic [1:0]                    over;
  logic [1:0]                    blind;
  logic signed [DECIM_BITS-1:0]  decim_sum;
  logic                          decim_unsync;
  logic                          decim_error;
  logic                          decim_valid;

  channel_proc dut (.*);

  always #5 clk = ~clk;

  // one strobe every 80 samples
  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    decim_strobe <= (cycle % DECIM_FACTOR) == DECIM_FACTOR - 1;
  end

  // ==========================================================================
  // Upsets
  // ==========================================================================
  // The register keeps the flipped value for the rest of the cycle, as after
  // a particle hit, and the next edge loads it normally.
  logic [511:0] flip_value;

  `define FLIP(target, bit_mask) \
    begin \
      flip_value = 512'(target) ^ (bit_mask); \
      force target = flip_value; \
      #4 release target; \
    end

  int plant = 0;

  task automatic flip(input int index, output string name);
    case (index)
      0:  begin name = "sample bit 12";             if (plant != 0) `FLIP(dut.sample_q, 512'h1800) else `FLIP(dut.sample_q, 512'h1000) end
      1:  begin name = "sample bit 0";              `FLIP(dut.sample_q, 512'h1) end
      2:  begin name = "sample bit 13";             `FLIP(dut.sample_q, 512'h2000) end
      3:  begin name = "sample residue bit 1";      `FLIP(dut.sample_residue_q, 512'h2) end
      4:  begin name = "valid copy 0";              `FLIP(dut.g_valid[0].flop.valid, 512'h1) end
      5:  begin name = "difference bit 12";         `FLIP(dut.difference_q, 512'h1000) end
      6:  begin name = "history tap 5 bit 11";      `FLIP(dut.history, 512'h800 << (4 * DIFF_BITS)) end
      7:  begin name = "history tap 10 bit 12";     `FLIP(dut.history, 512'h1000 << (9 * DIFF_BITS)) end
      8:  begin name = "history residue tap 0";     `FLIP(dut.difference_residue, 512'h1) end
      9:  begin name = "history residue tap 7";     `FLIP(dut.history_residue, 512'h2 << 12) end
      10: begin name = "pre-sum 0 bit 12";          `FLIP(dut.pre_sum, 512'h1000) end
      11: begin name = "pre-sum 5 bit 10";          `FLIP(dut.pre_sum, 512'h400 << (5 * PRE_SUM_BITS)) end
      12: begin name = "pre-sum residue 0";         `FLIP(dut.pre_sum_residue, 512'h1) end
      13: begin name = "product 0 bit 28";          `FLIP(dut.product, 512'h10000000) end
      14: begin name = "product 3 bit 30";          `FLIP(dut.product, 512'h40000000 << (3 * PRODUCT_BITS)) end
      15: begin name = "product residue";           `FLIP(dut.product_residue, 512'h1) end
      16: begin name = "pair sum 0 bit 28";         `FLIP(dut.pair_sum, 512'h10000000) end
      17: begin name = "pair sum 2 bit 33";         `FLIP(dut.pair_sum, 512'h200000000 << (2 * PAIR_BITS)) end
      18: begin name = "full sum bit 28";           `FLIP(dut.full_sum, 512'h10000000) end
      19: begin name = "full sum bit 35";           `FLIP(dut.full_sum, 512'h800000000) end
      20: begin name = "full sum residue";          `FLIP(dut.full_sum_residue, 512'h2) end
      21: begin name = "over flag 0";               `FLIP(dut.g_flag[0].flag.over, 512'h1) end
      22: begin name = "over flag 1";               `FLIP(dut.g_flag[1].flag.over, 512'h1) end
      23: begin name = "decimator sum bit 9";       `FLIP(dut.window_sum, 512'h200) end
      24: begin name = "baseline copy a bit 29";    `FLIP(dut.copy_a.accumulator, 512'h20000000) end
      25: begin name = "baseline copy c bit 3";     `FLIP(dut.copy_c.accumulator, 512'h8) end
      default: name = "";
    endcase
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================
  logic [BASELINE_BITS-1:0] baseline_before [3];
  int errors = 0;
  int both_over = 0;
  int any_over = 0;
  int sums_flagged = 0;

  // sampled inside the cycle, so a flipped flag is seen
  always @(negedge clk) begin
    #3;
    if (over == 2'b11) both_over++;
    if (over != 2'b00) any_over++;
    if (decim_valid && decim_error) sums_flagged++;
  end

  initial begin
    string name;
    int    single_flag;

    void'($value$plusargs("plant=%d", plant));
    settings = {18'h10000, 18'h0, 18'h0, 18'h0, 18'h0, 18'h0, 20'd500, 16'h7FFF, 4'd8};

    repeat (4) @(negedge clk);
    reset = '0;

    // settle the baseline on the quiet input
    repeat (4000) @(negedge clk);
    if (any_over != 0 || sums_flagged > 1) begin
      $display("quiet channel not quiet: %0d over, %0d flagged sums", any_over, sums_flagged);
      errors++;
    end

    for (int index = 0; index < 26; index++) begin
      repeat (37) @(negedge clk);
      for (int k = 0; k < 3; k++) baseline_before[k] = dut.accumulator[k];
      both_over    = 0;
      any_over     = 0;
      sums_flagged = 0;
      flip(index, name);
      repeat (200) @(negedge clk);
      single_flag = (index == 21 || index == 22) ? 1 : 0;
      for (int k = 0; k < 3; k++)
        if (dut.accumulator[k] != baseline_before[k]) begin
          $display("%s: baseline copy %0d moved from %h to %h", name, k, baseline_before[k], dut.accumulator[k]);
          errors++;
        end
      if (both_over != 0 || any_over > single_flag) begin
        $display("%s: over flags set, both %0d, any %0d", name, both_over, any_over);
        errors++;
      end
      // an upset sample is dropped as invalid, and its window is flagged
      if (index <= 5 || index == 8 || index == 23) begin
        if (sums_flagged != 1) begin
          $display("%s: %0d decimated sums flagged, expected 1", name, sums_flagged);
          errors++;
        end
      end else if (sums_flagged != 0) begin
        $display("%s: %0d decimated sums flagged, expected 0", name, sums_flagged);
        errors++;
      end
      $display("%-24s over %0d/%0d, flagged sums %0d", name, any_over, both_over, sums_flagged);
    end

    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("all upsets masked");
    $finish;
  end

endmodule
