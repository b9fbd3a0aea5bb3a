// ============================================================================
// tb.sv : channel processor against the reference vectors
// ============================================================================

module tb;

  import blm_pkg::*;
  import channel_pkg::*;

  localparam int MAX_SAMPLES = 65536;

  logic                          clk = 1'b0;
  logic [2:0]                    reset = '1;
  logic signed [SAMPLE_BITS-1:0] sample_data = '0;
  logic [1:0]                    sample_residue = '0;
  logic                          sample_valid = 1'b0;
  logic                          sample_unsync = 1'b0;
  logic                          decim_strobe = 1'b0;
  channel_settings_t             settings;
  logic [1:0]                    over;
  logic [1:0]                    blind;
  logic signed [DECIM_BITS-1:0]  decim_sum;
  logic                          decim_unsync;
  logic                          decim_error;
  logic                          decim_valid;

  // ==========================================================================
  // Settings bank
  // ==========================================================================
  // The three copies of a case, one of them possibly corrupted, are loaded
  // into the bank flops one copy a cycle, and the channel takes the bank's
  // vote.
  logic [SETTINGS_BITS-1:0] bank_data;
  logic [2:0]               bank_group = 3'b000;
  logic [2:0]               bank_write [3] = '{3'b000, 3'b000, 3'b000};
  logic                     bank_hit = 1'b0;
  logic [APPLIED_WORDS-1:0] no_word [3] = '{'0, '0, '0};
  logic [APPLIED_WIDTH-1:0] selected;

  sample_regs_channel bank (
    .clk, .apply_data(bank_data), .apply_group(bank_group), .group_write(bank_write), .apply_hit(bank_hit),
    .scrub_write(no_word), .channel_select(1'b0), .word_select('0), .settings, .selected);

  channel_proc dut (.*);

  always #5 clk = ~clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================
  logic [18:0]              stimulus [MAX_SAMPLES];
  logic [BASELINE_BITS-1:0] expect_baseline [MAX_SAMPLES];
  logic [DIFF_BITS-1:0]     expect_difference [MAX_SAMPLES];
  logic [SUM_BITS-1:0]      expect_sum [MAX_SAMPLES];
  logic                     expect_over [MAX_SAMPLES];
  logic [26:0]              expect_decim [MAX_SAMPLES];
  logic [SETTINGS_BITS-1:0] settings_file [3];
  int                       samples;
  int                       errors = 0;
  int                       checked_over = 0;
  int                       checked_decim = 0;

  task automatic load(input string directory);
    int file;
    int count;
    file = $fopen({directory, "/count.txt"}, "r");
    if (file == 0) $fatal(1, "no vectors in %s", directory);
    count = $fscanf(file, "%d", samples);
    $fclose(file);
    if (count != 1 || samples > MAX_SAMPLES) $fatal(1, "bad count.txt");
    $readmemh({directory, "/input.hex"}, stimulus);
    $readmemh({directory, "/settings.hex"}, settings_file);
    file = $fopen({directory, "/expect.txt"}, "r");
    for (int n = 0; n < samples; n++) begin
      count = $fscanf(file, "%h %h %h %h %h", expect_baseline[n], expect_difference[n], expect_sum[n],
                      expect_over[n], expect_decim[n]);
      if (count != 5) $fatal(1, "bad expect.txt line %0d", n);
    end
    $fclose(file);
  endtask

  task automatic fail(input string what, input int edge_index, input logic [63:0] got, input logic [63:0] want);
    errors++;
    if (errors <= 10) $display("mismatch %s at edge %0d: got %h want %h", what, edge_index, got, want);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    string                    directory;
    int                       n;
    logic [BASELINE_BITS-1:0] baseline_voted;
    if (!$value$plusargs("vectors=%s", directory)) $fatal(1, "+vectors=DIR missing");
    load(directory);
    bank_group = 3'b111;
    bank_hit   = 1'b1;
    for (int k = 0; k < 3; k++) begin
      bank_data     = settings_file[k];
      bank_write    = '{3'b000, 3'b000, 3'b000};
      bank_write[k] = 3'b111;
      @(negedge clk);
    end
    bank_group = 3'b000;
    bank_write = '{3'b000, 3'b000, 3'b000};
    bank_hit   = 1'b0;
    if (bank.copy_a.value != settings_file[0] || bank.copy_b.value != settings_file[1]
        || bank.copy_c.value != settings_file[2])
      fail("bank load", 0, 64'(bank.copy_a.value), 64'(settings_file[0]));

    repeat (3) @(negedge clk);
    reset = '0;

    // after edge e: sample e-1 in the input register, d of e-2, s of e-6
    for (int e = 0; e <= samples + CHANNEL_LATENCY + 2; e++) begin
      @(negedge clk);
      if (e >= 1) begin
        n = e - 1;
        // accumulator vote against the model
        baseline_voted = (dut.accumulator[0] & dut.accumulator[1]) | (dut.accumulator[0] & dut.accumulator[2])
                       | (dut.accumulator[1] & dut.accumulator[2]);
        if (n < samples && baseline_voted != expect_baseline[n])
          fail("baseline", e, 64'(baseline_voted), 64'(expect_baseline[n]));
        if (n < samples && blind != {2{~stimulus[n][18]}})
          fail("blind", e, 64'(blind), 64'({2{~stimulus[n][18]}}));
      end
      if (e >= BASELINE_STAGES && e - BASELINE_STAGES < samples) begin
        n = e - BASELINE_STAGES;
        if (dut.difference_q != expect_difference[n])
          fail("difference", e, 64'(dut.difference_q), 64'(expect_difference[n]));
      end
      if (e >= BASELINE_STAGES + FIR_STAGES && e - BASELINE_STAGES - FIR_STAGES < samples) begin
        n = e - BASELINE_STAGES - FIR_STAGES;
        if (dut.full_sum != expect_sum[n]) fail("sum", e, 64'(dut.full_sum), 64'(expect_sum[n]));
      end
      if (e >= CHANNEL_LATENCY && e - CHANNEL_LATENCY < samples) begin
        n = e - CHANNEL_LATENCY;
        checked_over += int'(expect_over[n]);
        if (over != {2{expect_over[n]}}) fail("over", e, 64'(over), 64'({2{expect_over[n]}}));
      end
      if (e >= DECIM_LATENCY && e - DECIM_LATENCY < samples) begin
        n = e - DECIM_LATENCY;
        if (decim_valid != expect_decim[n][26]) fail("decim_valid", e, 64'(decim_valid), 64'(expect_decim[n][26]));
        else if (decim_valid) begin
          checked_decim++;
          if ({decim_error, decim_unsync, decim_sum} != expect_decim[n][25:0])
            fail("decim", e, 64'({decim_error, decim_unsync, decim_sum}), 64'(expect_decim[n][25:0]));
        end
      end

      if (e < samples) begin
        {sample_valid, sample_unsync, decim_strobe, sample_residue, sample_data} = stimulus[e];
      end else begin
        {sample_valid, sample_unsync, decim_strobe, sample_residue, sample_data} = '0;
      end
    end

    // the set that the bank hands to the channel
    if (settings != ((settings_file[0] & settings_file[1]) | (settings_file[0] & settings_file[2])
                     | (settings_file[1] & settings_file[2])))
      fail("bank vote", 0, 64'(settings), 64'(settings_file[0]));

    $display("%s: %0d samples, %0d over, %0d sums, %0d mismatches", directory, samples, checked_over,
             checked_decim, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $finish;
  end

endmodule
