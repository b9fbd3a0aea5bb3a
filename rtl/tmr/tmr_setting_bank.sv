// ============================================================================
// tmr_setting_bank.sv : triplicated setting words with a word scrubber
// ============================================================================

// One copy of a bank: this copy of every word and this copy of the scrub
// sequencer. The word flops load straight from the copy's data bus with a
// clock enable per word, so they need no logic of their own. The copy number
// is a port, so the three copies stay one module with equal cell counts.
//
// The sequencer walks copy a, then b, then c, word by word, two cycles a
// word. In the select cycle the word multiplexer outside registers the
// voted word. In the write cycle the copy being scrubbed loads it. The write
// is dropped and retried when the multiplexer served a register read in the
// select cycle, when a host write reached the word in the select cycle, or
// when a host write to this copy holds the bus in the write cycle.
//
// The sequencer keeps its word twice, as an index and one-hot. The one-hot
// form steps with the index, so the word enables here and the multiplexer
// select outside start at a vote of flops instead of behind a decode.
(* keep_hierarchy *)
module tmr_setting_bank_copy #(
  parameter int                     WORDS       = 4,
  parameter int                     WIDTH       = 32,
  parameter logic [WORDS*WIDTH-1:0] RESET_VALUE = '0,
  parameter logic [WORDS*WIDTH-1:0] USED        = '1,
  parameter int                     INDEX_BITS  = (WORDS > 1) ? $clog2(WORDS) : 1,
  parameter int                     STATE_BITS  = WORDS + INDEX_BITS + 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [1:0]             copy,

  // host write, this copy's strobe
  input  logic                   write,
  input  logic [INDEX_BITS-1:0]  write_word,
  input  logic [WIDTH-1:0]       write_data,

  // word multiplexer
  input  logic                   read,
  input  logic [WIDTH-1:0]       scrub_data,

  // sequencer state
  input  logic [STATE_BITS-1:0]  other_1,
  input  logic [STATE_BITS-1:0]  other_2,
  output logic [STATE_BITS-1:0]  state,

  output logic [WORDS*WIDTH-1:0] q
);

  localparam logic [INDEX_BITS-1:0] LAST_WORD   = INDEX_BITS'(WORDS - 1);
  localparam logic [STATE_BITS-1:0] RESET_STATE = STATE_BITS'(1) << (INDEX_BITS + 4);

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------
  // state = {one-hot word, word, target copy, write cycle, select cycle was clean}
  logic [STATE_BITS-1:0] voted;
  logic [WORDS-1:0]      select;
  logic [INDEX_BITS-1:0] word;
  logic [1:0]            target;
  logic                  write_cycle;
  logic                  clean;
  logic                  scrub_write;
  logic [WORDS-1:0]      word_select;
  logic [WORDS-1:0]      next_select;
  logic [INDEX_BITS-1:0] next_word;
  logic [1:0]            next_target;

  assign voted = (state & other_1) | (state & other_2) | (other_1 & other_2);
  assign {select, word, target, write_cycle, clean} = voted;

  assign scrub_write = write_cycle && clean && !write && target == copy;

  assign next_word   = (word == LAST_WORD) ? '0 : word + 1'b1;
  assign next_target = (word != LAST_WORD) ? target : (target == 2'd2) ? 2'd0 : target + 2'd1;

  // A bank of one word ties its select high, so synthesis drops the flops.
  if (WORDS == 1) begin : g_one_word
    logic unused;
    assign unused      = select;
    assign word_select = 1'b1;
    assign next_select = 1'b1;
  end else begin : g_words
    assign word_select = select;
    assign next_select = {select[WORDS-2:0], select[WORDS-1]};
  end

  always_ff @(posedge clk or posedge reset)
    if (reset)
      state <= RESET_STATE;
    else if (!write_cycle)
      state <= {word_select, word, target, 1'b1, !read && !(write && write_word == word)};
    else if (clean && !write)
      state <= {next_select, next_word, next_target, 2'b00};
    else
      state <= {word_select, word, target, 2'b00};

  // --------------------------------------------------------------------------
  // Words
  // --------------------------------------------------------------------------
  logic [WORDS*WIDTH-1:0] value = RESET_VALUE & USED;
  logic [WIDTH-1:0]       data;

  assign data = write ? write_data : scrub_data;

  always_ff @(posedge clk)
    for (int w = 0; w < WORDS; w++)
      if ((write && write_word == INDEX_BITS'(w)) || (scrub_write && word_select[w]))
        value[w*WIDTH +: WIDTH] <= data & USED[w*WIDTH +: WIDTH];

  assign q = value;

endmodule

// The vote of the scrub select sits in here with the read decode, so that
// both fit two LUT levels in front of the AND-OR.
(* keep_hierarchy *)
module tmr_setting_bank_decode #(
  parameter int WORDS      = 4,
  parameter int INDEX_BITS = (WORDS > 1) ? $clog2(WORDS) : 1
) (
  input  logic                  read,
  input  logic [INDEX_BITS-1:0] read_word,
  input  logic [WORDS-1:0]      scrub_a,
  input  logic [WORDS-1:0]      scrub_b,
  input  logic [WORDS-1:0]      scrub_c,
  output logic [WORDS-1:0]      one_hot
);

  logic [WORDS-1:0] scrub;

  if (WORDS == 1) begin : g_one_word
    logic unused;
    assign unused = ^{scrub_a, scrub_b, scrub_c};
    assign scrub  = 1'b1;
  end else begin : g_words
    tmr_vote #(.WIDTH(WORDS)) scrub_vote (.a(scrub_a), .b(scrub_b), .c(scrub_c), .q(scrub));
  end

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    assign one_hot[w] = read ? read_word == INDEX_BITS'(w) : scrub[w];
  end

endmodule

// The AND-OR is a module of its own, so that synthesis balances it for the
// late word select and not only for the consumers' votes in front of it.
(* keep_hierarchy *)
module tmr_setting_bank_mux #(
  parameter int                     WORDS = 4,
  parameter int                     WIDTH = 32,
  parameter logic [WORDS*WIDTH-1:0] USED  = '1
) (
  input  logic [WIDTH-1:0] voted [WORDS],
  input  logic [WORDS-1:0] one_hot,
  output logic [WIDTH-1:0] choice
);

  always_comb begin
    choice = '0;
    for (int w = 0; w < WORDS; w++)
      choice |= voted[w] & USED[w*WIDTH +: WIDTH] & {WIDTH{one_hot[w]}};
  end

endmodule

// The scrubber rewrites one copy of one word at a time with the voted word,
// so a transient on the shared multiplexer or scrub register reaches one copy
// at most. The vote of every word comes in on voted, from the consumers'
// voters. The multiplexer registers voted[read_word] in a cycle with read, so
// read_data holds the voted word in the next cycle. Words return to
// RESET_VALUE only at configuration. Bits outside USED are neither stored nor
// read.
module tmr_setting_bank #(
  parameter int                     WORDS       = 4,
  parameter int                     WIDTH       = 32,
  parameter logic [WORDS*WIDTH-1:0] RESET_VALUE = '0,
  parameter logic [WORDS*WIDTH-1:0] USED        = '1,
  parameter int                     INDEX_BITS  = (WORDS > 1) ? $clog2(WORDS) : 1
) (
  input  logic                   clk,
  input  logic [2:0]             reset,

  input  logic [2:0]             write,
  input  logic [INDEX_BITS-1:0]  write_word,
  input  logic [WIDTH-1:0]       write_data [3],

  input  logic [WIDTH-1:0]       voted [WORDS],
  input  logic                   read,
  input  logic [INDEX_BITS-1:0]  read_word,
  output logic [WIDTH-1:0]       read_data,

  output logic [WORDS*WIDTH-1:0] q [3]
);

  localparam int STATE_BITS = WORDS + INDEX_BITS + 4;

  logic [STATE_BITS-1:0] state [3];
  logic [WORDS-1:0]      one_hot;
  logic [WIDTH-1:0]      choice;
  logic [WIDTH-1:0]      selected = '0;

  tmr_setting_bank_copy #(.WORDS(WORDS), .WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .USED(USED)) copy_a (
    .clk, .reset(reset[0]), .copy(2'd0), .write(write[0]), .write_word, .write_data(write_data[0]),
    .read, .scrub_data(selected), .other_1(state[1]), .other_2(state[2]), .state(state[0]), .q(q[0]));
  tmr_setting_bank_copy #(.WORDS(WORDS), .WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .USED(USED)) copy_b (
    .clk, .reset(reset[1]), .copy(2'd1), .write(write[1]), .write_word, .write_data(write_data[1]),
    .read, .scrub_data(selected), .other_1(state[0]), .other_2(state[2]), .state(state[1]), .q(q[1]));
  tmr_setting_bank_copy #(.WORDS(WORDS), .WIDTH(WIDTH), .RESET_VALUE(RESET_VALUE), .USED(USED)) copy_c (
    .clk, .reset(reset[2]), .copy(2'd2), .write(write[2]), .write_word, .write_data(write_data[2]),
    .read, .scrub_data(selected), .other_1(state[0]), .other_2(state[1]), .state(state[2]), .q(q[2]));

  // word multiplexer
  // An AND-OR tree on a one-hot select takes about two thirds of a LUT4 per
  // input bit, where a binary multiplexer tree takes nearly one. The decoder
  // is a module of its own, or synthesis folds it into every AND term.
  tmr_setting_bank_decode #(.WORDS(WORDS)) decode (
    .read, .read_word, .scrub_a(state[0][STATE_BITS-1 -: WORDS]), .scrub_b(state[1][STATE_BITS-1 -: WORDS]),
    .scrub_c(state[2][STATE_BITS-1 -: WORDS]), .one_hot);

  tmr_setting_bank_mux #(.WORDS(WORDS), .WIDTH(WIDTH), .USED(USED)) mux (.voted, .one_hot, .choice);

  always_ff @(posedge clk)
    selected <= choice;

  assign read_data = selected;

endmodule
