// ============================================================================
// tb.sv : setting bank writes, scrub repair, races and bus upsets
// ============================================================================

`timescale 1ns / 1ps

module tb;

  localparam int                     WORDS       = 5;
  localparam int                     WIDTH       = 12;
  localparam int                     INDEX_BITS  = 3;
  localparam logic [WORDS*WIDTH-1:0] RESET_VALUE = 60'h5A3_C81_07F_E10_9B6;
  localparam logic [WORDS*WIDTH-1:0] USED        = 60'hFFF_0FF_FFF_3FF_FFF;

  // the bank of the applied channel settings
  localparam int APPLIED_WORDS = 16;
  localparam int CYCLES_100US  = 8000;

  logic       clk = 1'b0;
  logic [2:0] reset = '1;

  always #6.25 clk = ~clk;

  logic [2:0]             write = '0;
  logic [INDEX_BITS-1:0]  write_word = '0;
  logic [WIDTH-1:0]       write_data [3];
  logic [WIDTH-1:0]       voted [WORDS];
  logic                   read = 1'b0;
  logic [INDEX_BITS-1:0]  read_word = '0;
  logic [WIDTH-1:0]       read_data;
  logic [WORDS*WIDTH-1:0] q [3];

  tmr_setting_bank #(.WORDS(WORDS), .WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .USED(USED)) dut (.*);

  // the consumers vote every word
  for (genvar w = 0; w < WORDS; w++) begin : g_vote
    assign voted[w] = (q[0][w*WIDTH +: WIDTH] & q[1][w*WIDTH +: WIDTH]) | (q[0][w*WIDTH +: WIDTH] & q[2][w*WIDTH +: WIDTH])
                    | (q[1][w*WIDTH +: WIDTH] & q[2][w*WIDTH +: WIDTH]);
  end

  // a bank as large as the applied settings, for the scrub period
  logic [3:0] big_word = '0;
  logic [3:0] big_data [3] = '{4'h0, 4'h0, 4'h0};
  logic [3:0] big_voted [APPLIED_WORDS];
  logic [3:0] big_read_data;
  logic [4*APPLIED_WORDS-1:0] big_q [3];

  tmr_setting_bank #(.WORDS(APPLIED_WORDS), .WIDTH(4)) big (
    .clk, .reset, .write(3'b000), .write_word(big_word), .write_data(big_data), .voted(big_voted),
    .read(1'b0), .read_word(big_word), .read_data(big_read_data), .q(big_q));

  for (genvar w = 0; w < APPLIED_WORDS; w++) begin : g_big_vote
    assign big_voted[w] = big_q[0][4*w +: 4];
  end

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================
  logic [WORDS*WIDTH-1:0] image = RESET_VALUE & USED;
  int                     errors = 0;
  int                     plant = 0;

  function automatic logic [WIDTH-1:0] word_of(input logic [WORDS*WIDTH-1:0] value, input int w);
    return value[w*WIDTH +: WIDTH];
  endfunction

  task automatic check(input string what);
    for (int k = 0; k < 3; k++)
      for (int w = 0; w < WORDS; w++)
        if (word_of(q[k], w) !== word_of(image, w)) begin
          errors++;
          $display("%s: copy %0d word %0d is %h, expected %h", what, k, w, word_of(q[k], w), word_of(image, w));
        end
  endtask

  task automatic host_write(input int w, input logic [WIDTH-1:0] data);
    write      = 3'b111;
    write_word = INDEX_BITS'(w);
    write_data = '{data, data, data};
    @(negedge clk);
    write      = '0;
    image[w*WIDTH +: WIDTH] = data & USED[w*WIDTH +: WIDTH];
  endtask

  // the sequencer state of copy a, which the vote keeps equal to the others
  function automatic logic [INDEX_BITS-1:0] scrub_word();
    return dut.copy_a.state[INDEX_BITS+3:4];
  endfunction

  function automatic logic [1:0] scrub_copy();
    return dut.copy_a.state[3:2];
  endfunction

  function automatic logic scrub_write_cycle();
    return dut.copy_a.state[1];
  endfunction

  // Moves the one-hot word select of one copy to another word, as after a
  // hit, and checks that the copy takes the vote again in the next cycle.
  localparam int SELECT_LOW = INDEX_BITS + 4;

  logic [WORDS+SELECT_LOW-1:0] select_hit;

  task automatic select_upset(input string what, input int copy, input int w);
    select_hit = dut.copy_a.state;
    select_hit[SELECT_LOW +: WORDS] = WORDS'(1) << w;
    case (copy)
      0:       begin force dut.copy_a.state = select_hit; #1 release dut.copy_a.state; end
      1:       begin force dut.copy_b.state = select_hit; #1 release dut.copy_b.state; end
      default: begin force dut.copy_c.state = select_hit; #1 release dut.copy_c.state; end
    endcase
    @(negedge clk);
    if (dut.copy_a.state !== dut.copy_b.state || dut.copy_a.state !== dut.copy_c.state) begin
      errors++;
      $display("%s: sequencer copies still differ", what);
    end
  endtask

  // returns at the negedge that starts the given cycle of the given scrub step
  task automatic wait_step(input int w, input int copy, input logic write_cycle);
    int waited = 0;
    while (!(scrub_word() == INDEX_BITS'(w) && scrub_copy() == 2'(copy) && scrub_write_cycle() == write_cycle)) begin
      @(negedge clk);
      waited++;
      if (waited > 200) $fatal(1, "scrub never reached word %0d copy %0d", w, copy);
    end
  endtask

  // The flop keeps the forced value after the release, as after a hit.
  logic [WORDS*WIDTH-1:0] upset_value;

  task automatic upset(input int copy, input int w, input logic [WIDTH-1:0] value);
    upset_value = q[copy];
    upset_value[w*WIDTH +: WIDTH] = value;
    case (copy)
      0:       begin force dut.copy_a.value = upset_value; #1 release dut.copy_a.value; end
      1:       begin force dut.copy_b.value = upset_value; #1 release dut.copy_b.value; end
      default: begin force dut.copy_c.value = upset_value; #1 release dut.copy_c.value; end
    endcase
  endtask

  task automatic readback(input string what, input int w);
    read      = 1'b1;
    read_word = INDEX_BITS'(w);
    @(negedge clk);
    read      = 1'b0;
    if (read_data !== word_of(image, w)) begin
      errors++;
      $display("%s: read %h from word %0d, expected %h", what, read_data, w, word_of(image, w));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int                     pass_cycles;
    realtime                pass_start;
    logic [WIDTH-1:0]       noise;
    logic [WORDS*WIDTH-1:0] copy_b_image;

    void'($value$plusargs("plant=%d", plant));
    write_data = '{'0, '0, '0};

    repeat (3) @(negedge clk);
    check("configuration");
    reset = '0;

    // host writes and readback
    host_write(1, 12'hABC);
    host_write(4, 12'h123);
    host_write(0, 12'hFFF);
    check("host writes");
    for (int w = 0; w < WORDS; w++) readback("readback", w);

    // one copy wrong in every word, read back voted, repaired in one pass
    for (int w = 0; w < WORDS; w++) upset(w % 3, w, ~word_of(image, w) & USED[w*WIDTH +: WIDTH]);
    readback("readback over an upset copy", 3);
    repeat (2 * 3 * WORDS + 4) @(negedge clk);
    check("scrub repair");

    // an upset of the word select in the write cycle of the same copy
    wait_step(2, 1, 1'b1);
    select_upset("select upset in the write cycle", 1, 3);
    check("select upset in the write cycle");

    // an upset of the word select in the select cycle
    wait_step(1, 2, 1'b0);
    select_upset("select upset in the select cycle", 0, 4);
    repeat (2 * 3 * WORDS + 4) @(negedge clk);
    check("select upset in the select cycle");

    // host write in the select cycle of a scrub of the same word
    wait_step(2, 1, 1'b0);
    host_write(2, 12'h5C3);
    @(negedge clk);
    check("host write in the select cycle");

    // host write in the write cycle of a scrub of the same word
    wait_step(3, 2, 1'b1);
    host_write(3, 12'h0E7);
    @(negedge clk);
    check("host write in the write cycle");

    // host write to another word while a copy of word 1 is scrubbed
    wait_step(1, 0, 1'b1);
    host_write(4, 12'h9D2);
    @(negedge clk);
    check("host write to another word");

    // read in the select cycle, then the scrub retries
    wait_step(0, 2, 1'b0);
    readback("read in the select cycle", 4);
    check("read in the select cycle");

    // an upset on the shared scrub register reaches one copy only
    wait_step(4, 0, 1'b1);
    copy_b_image = q[1];
    noise  = ~word_of(image, 4);
    force dut.selected = noise;
    @(posedge clk);
    #1 release dut.selected;
    @(negedge clk);
    if (word_of(q[0], 4) !== (noise & USED[4*WIDTH +: WIDTH])) begin
      errors++;
      $display("scrub bus upset: copy a not written as expected (%h)", word_of(q[0], 4));
    end
    for (int k = 1; k < 3; k++)
      if (word_of(q[k], 4) !== word_of(image, 4)) begin
        errors++;
        $display("scrub bus upset: copy %0d of word 4 changed to %h", k, word_of(q[k], 4));
      end
    if (voted[4] !== word_of(image, 4)) begin
      errors++;
      $display("scrub bus upset: vote changed to %h", voted[4]);
    end
    if (q[1] !== copy_b_image) begin
      errors++;
      $display("scrub bus upset: copy b changed");
    end
    repeat (2 * 3 * WORDS + 4) @(negedge clk);
    check("after the scrub bus upset");

    // domain reset: words kept, scrubbing restarts
    reset = '1;
    repeat (3) @(negedge clk);
    reset = '0;
    check("after a domain reset");
    upset(1, 0, ~word_of(image, 0));
    repeat (2 * 3 * WORDS + 4) @(negedge clk);
    check("scrub after a domain reset");

    // scrub period of a bank of the applied settings' size
    while (!(big.copy_a.state[7:4] == 4'd0 && big.copy_a.state[3:2] == 2'd0 && big.copy_a.state[1])) @(negedge clk);
    pass_start = $realtime;
    @(negedge clk);
    while (!(big.copy_a.state[7:4] == 4'd0 && big.copy_a.state[3:2] == 2'd0 && big.copy_a.state[1])) @(negedge clk);
    pass_cycles = int'(($realtime - pass_start) / 12.5);
    $display("16-word bank: every copy of every word rewritten each %0d cycles", pass_cycles);
    if (pass_cycles != 2 * 3 * APPLIED_WORDS || pass_cycles > CYCLES_100US) begin
      errors++;
      $display("scrub period %0d cycles, expected %0d", pass_cycles, 2 * 3 * APPLIED_WORDS);
    end

    if (errors != 0) $fatal(1, "%0d errors", errors);
    $display("setting bank as specified");
    $finish;
  end

endmodule
