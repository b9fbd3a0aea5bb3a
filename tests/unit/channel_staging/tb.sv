// ============================================================================
// tb.sv : staging ownership, apply, readback and register reset
// ============================================================================

`timescale 1ps / 1ps

module tb;

  import blm_pkg::*;
  import channel_pkg::*;

  logic       clk = 1'b0;
  logic [2:0] reset = '1;

  always #6250 clk = ~clk;

  logic                                  reg_valid = 1'b0;
  bus_request_t                          reg_request = '0;
  logic                                  reg_ready;
  bus_response_t                         reg_response;
  channel_settings_t [CHANNELS-1:0]      settings;
  logic [CHANNELS-1:0]                   channel_enable [3];
  logic [CHANNELS-1:0]                   trip_mask [3];
  logic [2:0]                            rearm;
  logic [2:0]                            drop_present = '0;
  logic [2:0]                            permit_state = '0;
  logic [2:0]                            armed = '0;
  logic [CHANNELS-1:0]                   trips [3] = '{'0, '0, '0};
  logic [CHANNELS-1:0][1:0]              blind = '0;
  logic [CHANNELS-1:0][DECIM_BITS-1:0]   decim_sum = '0;
  logic [CHANNELS-1:0]                   decim_unsync = '0;
  logic [CHANNELS-1:0]                   decim_error = '0;

  sample_regs dut (.*);

  // the three copies of every channel bank, copy k of channel c at 3 c + k
  logic [CHANNELS*3*SETTINGS_BITS-1:0] bank_copies;

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_copies
    assign bank_copies[(3 * ch + 0) * SETTINGS_BITS +: SETTINGS_BITS] = dut.g_channel[ch].bank.copy_a.value;
    assign bank_copies[(3 * ch + 1) * SETTINGS_BITS +: SETTINGS_BITS] = dut.g_channel[ch].bank.copy_b.value;
    assign bank_copies[(3 * ch + 2) * SETTINGS_BITS +: SETTINGS_BITS] = dut.g_channel[ch].bank.copy_c.value;
  end

  // ==========================================================================
  // Register access
  // ==========================================================================
  localparam logic [15:0] APPLY        = 16'h1024;
  localparam logic [15:0] STAGE_STATUS = 16'h1028;

  int errors = 0;
  int plant = 0;

  logic immediate = 1'b0;

  // the next access starts in the current cycle when immediate is set
  task automatic access(input logic [2:0] master, input logic write, input logic [15:0] address,
                        input logic [31:0] data, output logic [31:0] read_data, output logic [7:0] status);
    int waited;
    if (!immediate) @(negedge clk);
    immediate   = 1'b0;
    reg_valid   = 1'b1;
    reg_request = {write, address, data, master};
    @(negedge clk);
    reg_valid   = 1'b0;
    reg_request = '0;
    waited = 0;
    while (!reg_ready && waited < 32) begin
      if (reg_response != '0) begin
        $display("response without ready at %h", address);
        errors++;
      end
      @(negedge clk);
      waited++;
    end
    if (!reg_ready) begin
      $display("no answer at %h", address);
      errors++;
    end
    read_data = reg_response.data;
    status    = reg_response.status;
  endtask

  task automatic write(input string what, input logic [2:0] master, input logic [15:0] address,
                       input logic [31:0] data, input logic [7:0] want_status);
    logic [31:0] read_data;
    logic [7:0]  status;
    access(master, 1'b1, address, data, read_data, status);
    if (status != want_status) begin
      $display("%s: status %0d, expected %0d", what, status, want_status);
      errors++;
    end
  endtask

  task automatic read(input string what, input logic [15:0] address, input logic [31:0] want);
    logic [31:0] read_data;
    logic [7:0]  status;
    access(3'd0, 1'b0, address, 0, read_data, status);
    if (status != OP_OK || read_data != want) begin
      $display("%s: read %h status %0d, expected %h", what, read_data, status, want);
      errors++;
    end
  endtask

  // ==========================================================================
  // Settings
  // ==========================================================================
  logic [31:0] words [9];

  function automatic logic [31:0] field_mask(input int word);
    if (word < 6) return 32'h3FFFF;
    if (word == 6) return 32'hFFFFF;
    if (word == 7) return 32'hFFFF;
    return 32'hF;
  endfunction

  task automatic new_words(input int seed);
    int state;
    state = seed;
    for (int w = 0; w < 9; w++) begin
      state = state * 1103515245 + 12345;
      words[w] = 32'(state) & field_mask(w);
    end
  endtask

  task automatic stage(input logic [2:0] master, input int first, input int last);
    for (int w = first; w <= last; w++)
      write("stage", master, 16'h1000 + 16'(4 * w), words[w] | 32'hFFF0_0000, OP_OK);
  endtask

  function automatic logic [SETTINGS_BITS-1:0] packed_words();
    return {words[0][17:0], words[1][17:0], words[2][17:0], words[3][17:0], words[4][17:0],
            words[5][17:0], words[6][19:0], words[7][15:0], words[8][3:0]};
  endfunction

  task automatic expect_copies(input string what, input int channel, input logic [SETTINGS_BITS-1:0] want);
    logic [CHANNELS*3*SETTINGS_BITS-1:0] flat;
    flat = bank_copies;
    for (int k = 0; k < 3; k++)
      if (flat[(3 * channel + k) * SETTINGS_BITS +: SETTINGS_BITS] != want) begin
        $display("%s: channel %0d copy %0d is %h, expected %h", what, channel, k,
                 flat[(3 * channel + k) * SETTINGS_BITS +: SETTINGS_BITS], want);
        errors++;
      end
  endtask

  task automatic expect_channel(input string what, input int channel, input logic [SETTINGS_BITS-1:0] want);
    logic [SETTINGS_BITS-1:0] value;
    logic [31:0]              word;
    logic [CHANNELS*3*SETTINGS_BITS-1:0] flat;
    flat = bank_copies;
    for (int k = 0; k < 3; k++) begin
      value = flat[(3 * channel + k) * SETTINGS_BITS +: SETTINGS_BITS];
      if (value != want) begin
        $display("%s: channel %0d copy %0d is %h, expected %h", what, channel, k, value, want);
        errors++;
      end
    end
    if (settings[channel] != want) begin
      $display("%s: channel %0d gets %h, expected %h", what, channel, settings[channel], want);
      errors++;
    end
    value = want;
    for (int w = 0; w < 8; w++) begin
      case (w)
        6:       word = 32'(value[39:20]);
        7:       word = {12'h0, value[3:0], value[19:4]};
        default: word = 32'(value[147 - 18 * w -: 18]);
      endcase
      read(what, 16'h1100 + 16'(32 * channel + 4 * w), word);
    end
  endtask

  // ==========================================================================
  // Bank upsets
  // ==========================================================================
  // The copies keep the forced values after the release, as after a hit.
  // Icarus forces only from plain variables, hence one per copy. Every
  // channel holds its applied settings in a bank of its own, upset from its
  // own block below.
  localparam int COEF_LOW   = BASELINE_FIELD_BITS + FIR_OUT_BITS;
  localparam int SCRUB_PASS = 3 * APPLIED_WORDS;

  logic [STAGE_WORDS*20-1:0] stage_a, stage_b, stage_c;
  logic [2*CHANNELS-1:0]     mask_a, mask_c;
  event                      upset_applied;

  // channel c has copy c mod 3 inverted
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_upset
    logic [SETTINGS_BITS-1:0] copy_a, copy_b, copy_c;

    always @(upset_applied) begin
      copy_a = dut.g_channel[ch].bank.copy_a.value;
      copy_b = dut.g_channel[ch].bank.copy_b.value;
      copy_c = dut.g_channel[ch].bank.copy_c.value;
      case (ch % 3)
        0:       copy_a = ~copy_a;
        1:       copy_b = ~copy_b;
        default: copy_c = ~copy_c;
      endcase
      force dut.g_channel[ch].bank.copy_a.value = copy_a;
      force dut.g_channel[ch].bank.copy_b.value = copy_b;
      force dut.g_channel[ch].bank.copy_c.value = copy_c;
      #1;
      release dut.g_channel[ch].bank.copy_a.value;
      release dut.g_channel[ch].bank.copy_b.value;
      release dut.g_channel[ch].bank.copy_c.value;
    end
  end

  task automatic upset_banks();
    stage_a   = dut.stage_bank.copy_a.value;
    stage_b   = dut.stage_bank.copy_b.value;
    stage_c   = dut.stage_bank.copy_c.value;
    mask_a    = dut.mask_bank.copy_a.value;
    mask_c    = dut.mask_bank.copy_c.value;
    for (int w = 0; w < STAGE_WORDS; w++)
      case (w % 3)
        0:       stage_b[w*20 +: 20] = ~stage_b[w*20 +: 20] & 20'(field_mask(w));
        1:       stage_c[w*20 +: 20] = ~stage_c[w*20 +: 20] & 20'(field_mask(w));
        default: stage_a[w*20 +: 20] = ~stage_a[w*20 +: 20] & 20'(field_mask(w));
      endcase
    mask_a[CHANNELS-1:0]          = 16'h1234;
    mask_c[2*CHANNELS-1:CHANNELS] = 16'hFFFF;
    @(negedge clk);
    -> upset_applied;
    force dut.stage_bank.copy_a.value   = stage_a;
    force dut.stage_bank.copy_b.value   = stage_b;
    force dut.stage_bank.copy_c.value   = stage_c;
    force dut.mask_bank.copy_a.value    = mask_a;
    force dut.mask_bank.copy_c.value    = mask_c;
    #1;
    release dut.stage_bank.copy_a.value;
    release dut.stage_bank.copy_b.value;
    release dut.stage_bank.copy_c.value;
    release dut.mask_bank.copy_a.value;
    release dut.mask_bank.copy_c.value;
  endtask

  task automatic check_banks(input logic [SETTINGS_BITS-1:0] set_3, input logic [SETTINGS_BITS-1:0] set_9);
    logic [SETTINGS_BITS-1:0]            want;
    logic [SETTINGS_BITS-1:0]            value;
    logic [19:0]                         word;
    logic [CHANNELS*3*SETTINGS_BITS-1:0] flat;
    flat = bank_copies;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      want = (ch == 3) ? set_3 : (ch == 9) ? set_9 : SETTINGS_RESET;
      for (int k = 0; k < 3; k++) begin
        value = flat[(3 * ch + k) * SETTINGS_BITS +: SETTINGS_BITS];
        if (value != want) begin
          $display("scrub: channel %0d copy %0d is %h, expected %h", ch, k, value, want);
          errors++;
        end
      end
    end
    for (int k = 0; k < 3; k++) begin
      for (int w = 0; w < STAGE_WORDS; w++) begin
        word = dut.staged[k][w*20 +: 20];
        if (32'(word) != words[w]) begin
          $display("scrub: staging word %0d copy %0d is %h, expected %h", w, k, word, words[w]);
          errors++;
        end
      end
      if (channel_enable[k] != 16'hFFFF || trip_mask[k] != 16'h0000) begin
        $display("scrub: mask copy %0d is %h %h", k, channel_enable[k], trip_mask[k]);
        errors++;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [SETTINGS_BITS-1:0] first_set;
    logic [SETTINGS_BITS-1:0] second_set;
    void'($value$plusargs("plant=%d", plant));

    repeat (4) @(negedge clk);
    reset = '0;

    // configuration values
    expect_channel("reset value", 0, SETTINGS_RESET);
    expect_channel("reset value", 15, SETTINGS_RESET);
    read("status at start", STAGE_STATUS, 32'h0);

    // one session stages all nine words and applies
    new_words(11);
    stage(3'd1, 0, 8);
    read("mask after nine words", STAGE_STATUS, 32'h0001_01FF);
    for (int w = 0; w < 9; w++) read("staged word", 16'h1000 + 16'(4 * w), words[w]);
    write("apply", 3'd1, APPLY, 32'd3, OP_OK);
    first_set = packed_words();
    // the threshold is the last field to land
    repeat (THRESHOLD_APPLY_DELAY) @(negedge clk);
    expect_channel("applied", 3, plant != 0 ? SETTINGS_RESET : first_set);
    expect_channel("untouched", 4, SETTINGS_RESET);
    read("mask cleared", STAGE_STATUS, 32'h0001_0000);
    write("apply twice", 3'd1, APPLY, 32'd3, OP_REFUSED);

    // threshold alone is refused
    new_words(12);
    write("threshold only", 3'd1, 16'h1018, words[6], OP_OK);
    write("apply after threshold only", 3'd1, APPLY, 32'd3, OP_REFUSED);
    expect_channel("after refused apply", 3, first_set);

    // two sessions: each write from the other one takes the set over
    new_words(13);
    stage(3'd1, 0, 4);
    stage(3'd2, 5, 5);
    read("taken over", STAGE_STATUS, 32'h0002_0020);
    stage(3'd1, 6, 8);
    read("taken back", STAGE_STATUS, 32'h0001_01C0);
    write("apply by a part owner", 3'd1, APPLY, 32'd9, OP_REFUSED);
    write("apply by the loser", 3'd2, APPLY, 32'd9, OP_REFUSED);
    expect_channel("no mix", 9, SETTINGS_RESET);
    new_words(14);
    stage(3'd2, 0, 8);
    write("apply by the other session", 3'd1, APPLY, 32'd9, OP_REFUSED);
    write("apply by the owner", 3'd2, APPLY, 32'd9, OP_OK);
    second_set = packed_words();
    repeat (THRESHOLD_APPLY_DELAY) @(negedge clk);
    expect_channel("second set", 9, second_set);
    expect_channel("first set kept", 3, first_set);

    // an upset in copy a is outvoted in the readback and scrubbed away
    @(negedge clk);
    force dut.g_channel[9].bank.copy_a.value[147:COEF_LOW] = second_set[147:COEF_LOW] ^ 108'h1;
    @(negedge clk);
    release dut.g_channel[9].bank.copy_a.value[147:COEF_LOW];
    if (bank_copies[27 * SETTINGS_BITS +: SETTINGS_BITS] == second_set) begin
      $display("copy a upset: not applied");
      errors++;
    end
    if (settings[9] != second_set) begin
      $display("copy a upset: channel 9 gets %h", settings[9]);
      errors++;
    end
    read("copy a upset", 16'h1100 + 16'(32 * 9 + 4 * 5), 32'(second_set[57:40]));
    repeat (SCRUB_PASS + 32) @(negedge clk);
    expect_channel("copy a scrubbed", 9, second_set);

    // one copy of every word of every bank upset, all outvoted and scrubbed
    upset_banks();
    if (dut.g_channel[4].bank.copy_b.value[147:COEF_LOW] == SETTINGS_RESET[147:COEF_LOW]
        || dut.stage_bank.copy_c.value[7*20 +: 20] == 20'(words[7]) || channel_enable[0] != 16'h1234) begin
      $display("bank upsets not applied");
      errors++;
    end
    for (int ch = 0; ch < CHANNELS; ch++)
      if (settings[ch] != ((ch == 3) ? first_set : (ch == 9) ? second_set : SETTINGS_RESET)) begin
        $display("bank upsets: channel %0d gets %h", ch, settings[ch]);
        errors++;
      end
    read("channel 4 over upsets", 16'h1100 + 16'(32 * 4 + 4 * 6), 32'h7FFFF);
    read("staging word over upsets", 16'h1000 + 16'(4 * 7), words[7]);
    read("enable over upsets", 16'h1040, 32'hFFFF);
    repeat (SCRUB_PASS + 32) @(negedge clk);
    check_banks(first_set, second_set);

    // decimated sums
    decim_sum[6]    = 24'hABCDEF;
    decim_unsync[6] = 1'b1;
    decim_error[6]  = 1'b1;
    read("decimated sum", 16'h1318, 32'h03AB_CDEF);
    write("write to a sum", 3'd1, 16'h1318, 32'h0, OP_NO_REGISTER);

    // domain reset: mask cleared, staging and applied sets kept; first
    // access right after the release
    new_words(15);
    stage(3'd1, 0, 3);
    @(negedge clk);
    reset = '1;
    repeat (3) @(negedge clk);
    reset     = '0;
    immediate = 1'b1;
    read("status in the first cycle after reset", STAGE_STATUS, 32'h0);
    new_words(14);
    read("staging kept", 16'h1014, words[5]);
    expect_channel("applied kept", 9, second_set);
    write("apply after reset", 3'd0, APPLY, 32'd9, OP_REFUSED);

    // APPLY against the scrubber: the three field groups land on every word
    // of every copy while it is scrubbed, in every bank at once
    for (int offset = 0; offset < 2 * SCRUB_PASS; offset++) begin
      new_words(100 + offset);
      stage(3'd1, 0, 8);
      while (dut.applied_scrub.copy_a.state != {APPLIED_WORDS'(1), 2'd0})
        @(negedge clk);
      repeat (offset) @(negedge clk);
      immediate = 1'b1;
      write("apply against the scrub", 3'd1, APPLY, 32'd5, OP_OK);
      repeat (16) @(negedge clk);
      expect_channel("apply against the scrub", 5, packed_words());
      expect_copies("scrub beside an apply", 3, first_set);
      expect_copies("scrub beside an apply", 4, SETTINGS_RESET);
      expect_copies("scrub beside an apply", 6, SETTINGS_RESET);
    end

    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("staging set as specified");
    $finish;
  end

endmodule
