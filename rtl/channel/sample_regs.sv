// ============================================================================
// sample_regs.sv : staging set, applied settings, permit registers
// ============================================================================

// One copy of the staging owner, written mask and re-arm counter, with this
// copy's write strobes and apply pipeline. The strobes are registered here
// from the decoded request, so an upset in one of them writes one copy only.
(* keep_hierarchy *)
module sample_regs_copy
  import channel_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // decoded request, in its reg_valid cycle
  input  logic                             decode_stage,
  input  logic                             decode_apply,
  input  logic                             decode_rearm,
  input  logic                             decode_enable,
  input  logic                             decode_mask,

  // captured request, from the cycle after
  input  logic [STAGE_WORDS-1:0]           stage_word,     // one-hot
  input  logic [2:0]                       master,
  input  logic [15:0]                      rearm_key,
  input  logic                             drop_present,
  input  logic [3:0]                       channel,
  input  logic [LATER_FIELD_BITS-1:0]      staged_later,   // coefficients and threshold

  input  register_state_t                  other_1,
  input  register_state_t                  other_2,
  output register_state_t                  state,

  input  logic [THRESHOLD_APPLY_DELAY-1:0] apply_other_1,
  input  logic [THRESHOLD_APPLY_DELAY-1:0] apply_other_2,
  output logic [THRESHOLD_APPLY_DELAY-1:0] apply_stages,

  output logic                             stage_write,
  output logic                             mask_write,
  output logic                             apply_accept,
  output logic                             apply_write,
  output logic                             coefficient_write,
  output logic                             threshold_write,
  output logic [3:0]                       held_channel,
  output logic [LATER_FIELD_BITS-1:0]      held_later,
  output logic                             rearm_accept
);

  logic            apply_request;
  logic            rearm_request;
  logic            enable_write;
  logic            trip_mask_write;
  register_state_t voted;
  register_state_t next;

  // The applied banks are written from the cycle after the accept, which
  // keeps the accept logic out of the clock enables of 2,368 flops.
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      stage_write     <= 1'b0;
      apply_write     <= 1'b0;
      apply_request   <= 1'b0;
      rearm_request   <= 1'b0;
      enable_write    <= 1'b0;
      trip_mask_write <= 1'b0;
    end else begin
      stage_write     <= decode_stage;
      apply_write     <= apply_accept;
      apply_request   <= decode_apply;
      rearm_request   <= decode_rearm;
      enable_write    <= decode_enable;
      trip_mask_write <= decode_mask;
    end

  assign mask_write = enable_write || trip_mask_write;

  assign voted = (state & other_1) | (state & other_2) | (other_1 & other_2);

  assign apply_accept = apply_request && voted.owner == master && &voted.written;
  assign rearm_accept = rearm_request && rearm_key == voted.rearm_count && !drop_present;

  // A write from another master takes the staging set over.
  assign next.owner       = stage_write ? master : voted.owner;
  assign next.written     = apply_accept ? '0
                          : !stage_write ? voted.written
                          : (voted.owner == master) ? (voted.written | stage_word) : stage_word;
  assign next.rearm_count = rearm_accept ? voted.rearm_count + 16'd1 : voted.rearm_count;

  always_ff @(posedge clk or posedge reset)
    if (reset) state <= '0;
    else       state <= next;

  // --------------------------------------------------------------------------
  // Apply pipeline
  // --------------------------------------------------------------------------
  // Each stage loads the vote of the stage before it in all three copies.
  // The pipeline has no reset, so a domain reset that comes after the
  // baseline fields were written still lets the rest of the set follow.
  // Bit n - 1 of apply_delay is the apply strobe delayed by n cycles.
  logic [THRESHOLD_APPLY_DELAY-1:0] apply_delay = '0;
  logic [THRESHOLD_APPLY_DELAY-1:0] apply_voted;

  assign apply_stages = {apply_delay[THRESHOLD_APPLY_DELAY-2:0], apply_write};
  assign apply_voted  = (apply_stages & apply_other_1) | (apply_stages & apply_other_2)
                      | (apply_other_1 & apply_other_2);

  always_ff @(posedge clk)
    apply_delay <= apply_voted;

  assign coefficient_write = apply_delay[COEF_APPLY_DELAY-1];
  assign threshold_write   = apply_delay[THRESHOLD_APPLY_DELAY-1];

  // The channel and the later fields follow the request and the staging set
  // in every cycle and freeze while an apply is under way. A staging write
  // that follows the APPLY at once would otherwise reach the threshold.
  always_ff @(posedge clk)
    if (apply_delay[THRESHOLD_APPLY_DELAY-2:0] == '0) begin
      held_channel <= channel;
      held_later   <= staged_later;
    end

endmodule

// One copy of the scrub sequencer of the applied settings. It walks copy a,
// then b, then c, word by word, one cycle a word, and every channel bank
// rewrites that word of that copy from its own vote in the same cycle. The
// step waits while any field group of an apply is on the apply bus.
(* keep_hierarchy *)
module sample_regs_scrub_copy
  import channel_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic [1:0]               copy,
  input  logic                     apply,

  input  logic [SCRUB_BITS-1:0]    other_1,
  input  logic [SCRUB_BITS-1:0]    other_2,
  output logic [SCRUB_BITS-1:0]    state,

  output logic [APPLIED_WORDS-1:0] scrub_write
);

  localparam logic [SCRUB_BITS-1:0] RESET_STATE = {APPLIED_WORDS'(1), 2'd0};

  logic [SCRUB_BITS-1:0]    voted;
  logic [APPLIED_WORDS-1:0] word_one_hot;
  logic [1:0]               target;
  logic                     last_word;
  logic [APPLIED_WORDS-1:0] next_word_one_hot;
  logic [1:0]               next_target;

  assign voted = (state & other_1) | (state & other_2) | (other_1 & other_2);
  assign {word_one_hot, target} = voted;

  assign scrub_write = word_one_hot & {APPLIED_WORDS{!apply && target == copy}};

  assign last_word         = word_one_hot[APPLIED_WORDS-1];
  assign next_word_one_hot = {word_one_hot[APPLIED_WORDS-2:0], word_one_hot[APPLIED_WORDS-1]};
  assign next_target       = !last_word ? target : (target == 2'd2) ? 2'd0 : target + 2'd1;

  always_ff @(posedge clk or posedge reset)
    if (reset)      state <= RESET_STATE;
    else if (apply) state <= voted;
    else            state <= {next_word_one_hot, next_target};

endmodule

// The triplicated scrub sequencer. Only the word strobes of each copy leave
// it, the data stays in the banks.
module sample_regs_scrub
  import channel_pkg::*;
(
  input  logic                     clk,
  input  logic [2:0]               reset,
  input  logic                     apply,
  output logic [APPLIED_WORDS-1:0] scrub_write [3]
);

  logic [SCRUB_BITS-1:0] state [3];

  sample_regs_scrub_copy copy_a (
    .clk, .reset(reset[0]), .copy(2'd0), .apply, .other_1(state[1]), .other_2(state[2]), .state(state[0]),
    .scrub_write(scrub_write[0]));
  sample_regs_scrub_copy copy_b (
    .clk, .reset(reset[1]), .copy(2'd1), .apply, .other_1(state[0]), .other_2(state[2]), .state(state[1]),
    .scrub_write(scrub_write[1]));
  sample_regs_scrub_copy copy_c (
    .clk, .reset(reset[2]), .copy(2'd2), .apply, .other_1(state[0]), .other_2(state[1]), .state(state[2]),
    .scrub_write(scrub_write[2]));

endmodule

// One copy of the applied settings of one channel. Every flop loads from the
// bank's write bus with a clock enable per word.
(* keep_hierarchy *)
module sample_regs_channel_copy
  import blm_pkg::*;
  import channel_pkg::*;
(
  input  logic                     clk,
  input  logic [SETTINGS_BITS-1:0] data,
  input  logic [2:0]               group_write,
  input  logic                     apply_hit,
  input  logic [APPLIED_WORDS-1:0] scrub_write,
  output logic [SETTINGS_BITS-1:0] q
);

  logic [SETTINGS_BITS-1:0] value = SETTINGS_RESET;
  logic [APPLIED_WORDS-1:0] load;

  // group 0 baseline, 1 coefficients, 2 threshold
  for (genvar w = 0; w < APPLIED_WORDS; w++) begin : g_word
    localparam int GROUP = (w < COEF_TAPS) ? 1 : (w == COEF_TAPS) ? 2 : 0;
    localparam int LOW   = applied_low(w);
    localparam int BITS  = applied_bits(w);

    assign load[w] = (group_write[GROUP] && apply_hit) || scrub_write[w];

    always_ff @(posedge clk)
      if (load[w]) value[LOW +: BITS] <= data[LOW +: BITS];
  end

  assign q = value;

endmodule

// The applied settings of one channel: its three copies, their vote, the
// write bus and the word multiplexer on the vote. The bank serves one
// channel and is placed next to it, so the vote is the consumer's and only
// the voted set leaves for the channel. The multiplexer output is zero
// unless the channel is selected, so the channels meet in an OR.
module sample_regs_channel
  import blm_pkg::*;
  import channel_pkg::*;
(
  input  logic                     clk,

  // apply bus, shared by every bank
  input  logic [SETTINGS_BITS-1:0] apply_data,
  input  logic [2:0]               apply_group,
  input  logic [2:0]               group_write [3],
  input  logic                     apply_hit,

  input  logic [APPLIED_WORDS-1:0] scrub_write [3],

  input  logic                     channel_select,
  input  logic [APPLIED_WORDS-1:0] word_select,

  output channel_settings_t        settings,
  output logic [APPLIED_WIDTH-1:0] selected
);

  logic [SETTINGS_BITS-1:0] q [3];
  logic [SETTINGS_BITS-1:0] voted;
  logic [SETTINGS_BITS-1:0] data;

  sample_regs_channel_copy copy_a (
    .clk, .data, .group_write(group_write[0]), .apply_hit, .scrub_write(scrub_write[0]), .q(q[0]));
  sample_regs_channel_copy copy_b (
    .clk, .data, .group_write(group_write[1]), .apply_hit, .scrub_write(scrub_write[1]), .q(q[1]));
  sample_regs_channel_copy copy_c (
    .clk, .data, .group_write(group_write[2]), .apply_hit, .scrub_write(scrub_write[2]), .q(q[2]));

  tmr_vote #(.WIDTH(SETTINGS_BITS)) settings_vote (.a(q[0]), .b(q[1]), .c(q[2]), .q(voted));

  assign settings = voted;

  // write bus
  // A field group takes the bus only on the vote of the copies' strobes, so
  // a lone strobe upset makes its copy reload the vote and nothing else.
  for (genvar w = 0; w < APPLIED_WORDS; w++) begin : g_bus
    localparam int GROUP = (w < COEF_TAPS) ? 1 : (w == COEF_TAPS) ? 2 : 0;
    localparam int LOW   = applied_low(w);
    localparam int BITS  = applied_bits(w);

    assign data[LOW +: BITS] = apply_group[GROUP] ? apply_data[LOW +: BITS] : voted[LOW +: BITS];
  end

  // word multiplexer
  logic [APPLIED_WIDTH-1:0] voted_words [APPLIED_WORDS];
  logic [APPLIED_WORDS-1:0] one_hot;
  logic [APPLIED_WIDTH-1:0] choice;

  for (genvar w = 0; w < APPLIED_WORDS; w++) begin : g_word
    assign voted_words[w] = APPLIED_WIDTH'(voted[applied_low(w) +: applied_bits(w)]);
  end

  assign one_hot = word_select & {APPLIED_WORDS{channel_select}};

  tmr_setting_bank_mux #(.WORDS(APPLIED_WORDS), .WIDTH(APPLIED_WIDTH)) mux (
    .voted(voted_words), .one_hot, .choice);

  logic [APPLIED_WIDTH-1:0] selected_word = '0;

  always_ff @(posedge clk)
    selected_word <= choice;

  assign selected = selected_word;

endmodule

module sample_regs
  import blm_pkg::*;
  import channel_pkg::*;
(
  input  logic                                 clk,
  input  logic [2:0]                           reset,

  // register access
  input  logic                                 reg_valid,
  input  bus_request_t                         reg_request,
  output logic                                 reg_ready,
  output bus_response_t                        reg_response,

  // applied settings, one voted set per channel
  output channel_settings_t [CHANNELS-1:0]     settings,

  // permit masks, one per copy
  output logic [CHANNELS-1:0]                  channel_enable [3],
  output logic [CHANNELS-1:0]                  trip_mask [3],

  // permit
  output logic [2:0]                           rearm,
  input  logic [2:0]                           drop_present,
  input  logic [2:0]                           permit_state,
  input  logic [2:0]                           armed,
  input  logic [CHANNELS-1:0]                  trips [3],

  // channel status
  input  logic [CHANNELS-1:0][1:0]             blind,
  input  logic [CHANNELS-1:0][DECIM_BITS-1:0]  decim_sum,
  input  logic [CHANNELS-1:0]                  decim_unsync,
  input  logic [CHANNELS-1:0]                  decim_error
);

  // ==========================================================================
  // Address map
  // ==========================================================================
  localparam logic [15:0] STAGE_BASE     = 16'h1000;
  localparam logic [15:0] APPLY          = 16'h1024;
  localparam logic [15:0] STAGE_STATUS   = 16'h1028;
  localparam logic [15:0] CHANNEL_ENABLE = 16'h1040;
  localparam logic [15:0] TRIP_MASK      = 16'h1044;
  localparam logic [15:0] PERMIT_STATUS  = 16'h1048;
  localparam logic [15:0] REARM          = 16'h104C;
  localparam logic [15:0] REARM_COUNT    = 16'h1050;
  localparam logic [15:0] BLIND          = 16'h1054;
  localparam logic [15:0] APPLIED_BASE   = 16'h1100;
  localparam logic [15:0] DECIM_BASE     = 16'h1300;

  localparam int STAGE_WIDTH = FIR_OUT_BITS;

  function automatic logic [STAGE_WORDS*STAGE_WIDTH-1:0] stage_used();
    logic [STAGE_WORDS*STAGE_WIDTH-1:0] used;
    int                                 width;
    used = '0;
    for (int w = 0; w < STAGE_WORDS; w++) begin
      width = (w < COEF_TAPS) ? COEF_BITS : (w == COEF_TAPS) ? FIR_OUT_BITS
            : (w == COEF_TAPS + 1) ? HOLD_BITS : SHIFT_BITS;
      for (int b = 0; b < width; b++) used[w*STAGE_WIDTH + b] = 1'b1;
    end
    return used;
  endfunction

  // ==========================================================================
  // Request capture
  // ==========================================================================
  // The address is decoded on the way in, so the accept logic of the copies
  // starts from flops.
  bus_request_t           request;
  logic                   pending;
  logic                   request_control;
  logic                   request_applied;
  logic                   request_decim;
  logic [6:0]             request_index;
  logic                   stage_access;
  logic [STAGE_WORDS-1:0] stage_word;
  logic [8:2]             applied_offset;
  logic                   in_control;
  logic                   in_applied;
  logic                   in_decim;
  logic                   in_stage;
  logic                   write_strobe;
  logic                   decode_stage;
  logic                   decode_apply;
  logic                   decode_rearm;
  logic                   decode_enable;
  logic                   decode_mask;

  assign applied_offset = reg_request.address[8:2] - APPLIED_BASE[8:2];
  assign in_control     = reg_request.address[15:7] == STAGE_BASE[15:7];
  assign in_applied     = reg_request.address >= APPLIED_BASE && reg_request.address < DECIM_BASE;
  assign in_decim       = reg_request.address[15:6] == DECIM_BASE[15:6];
  assign in_stage       = in_control && !reg_request.address[6] && reg_request.address[5:2] < 4'(STAGE_WORDS);
  assign write_strobe   = reg_valid && reg_request.write;

  assign decode_stage  = write_strobe && in_stage;
  assign decode_apply  = write_strobe && reg_request.address == APPLY;
  assign decode_rearm  = write_strobe && reg_request.address == REARM;
  assign decode_enable = write_strobe && reg_request.address == CHANNEL_ENABLE;
  assign decode_mask   = write_strobe && reg_request.address == TRIP_MASK;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      pending         <= 1'b0;
      request         <= '0;
      request_control <= 1'b0;
      request_applied <= 1'b0;
      request_decim   <= 1'b0;
      request_index   <= '0;
      stage_access    <= 1'b0;
      stage_word      <= '0;
    end else begin
      pending <= reg_valid && (in_control || in_applied || in_decim);
      if (reg_valid) begin
        request         <= reg_request;
        request_control <= in_control;
        request_applied <= in_applied;
        request_decim   <= in_decim;
        stage_access    <= in_stage;
        for (int w = 0; w < STAGE_WORDS; w++) stage_word[w] <= reg_request.address[5:2] == 4'(w);
        // {channel, word} in the applied window, the channel elsewhere
        request_index   <= in_applied ? applied_offset : {3'h0, reg_request.address[5:2]};
      end
    end

  logic [3:0] control_word;
  logic [3:0] read_channel;
  logic       stage_read;
  logic       applied_read;
  logic       mask_read;

  assign control_word = request.address[5:2];
  assign read_channel = request_applied ? request_index[6:3] : request_index[3:0];
  assign stage_read   = pending && stage_access && !request.write;
  assign applied_read = pending && request_applied && !request.write;
  assign mask_read    = pending && !request.write
                     && (request.address == CHANNEL_ENABLE || request.address == TRIP_MASK);

  // ==========================================================================
  // Protected state
  // ==========================================================================
  register_state_t                  state [3];
  register_state_t                  state_voted;
  logic [THRESHOLD_APPLY_DELAY-1:0] apply_stages [3];
  logic [LATER_FIELD_BITS-1:0]      staged_later [3];
  logic [LATER_FIELD_BITS-1:0]      held_later [3];
  logic [3:0]                       held_channel [3];
  logic [3:0]                       apply_channel;
  logic [2:0]                       stage_write;
  logic [2:0]                       mask_write;
  logic [2:0]                       apply_accept;
  logic [2:0]                       apply_write;
  logic [2:0]                       coefficient_write;
  logic [2:0]                       threshold_write;
  logic [2:0]                       rearm_accept;

  sample_regs_copy copy_a (
    .clk, .reset(reset[0]), .decode_stage, .decode_apply, .decode_rearm, .decode_enable, .decode_mask,
    .stage_word, .master(request.master), .rearm_key(request.data[15:0]), .drop_present(drop_present[0]),
    .channel(request.data[3:0]), .staged_later(staged_later[0]),
    .other_1(state[1]), .other_2(state[2]), .state(state[0]),
    .apply_other_1(apply_stages[1]), .apply_other_2(apply_stages[2]), .apply_stages(apply_stages[0]),
    .stage_write(stage_write[0]), .mask_write(mask_write[0]), .apply_accept(apply_accept[0]),
    .apply_write(apply_write[0]), .coefficient_write(coefficient_write[0]), .threshold_write(threshold_write[0]),
    .held_channel(held_channel[0]), .held_later(held_later[0]), .rearm_accept(rearm_accept[0]));
  sample_regs_copy copy_b (
    .clk, .reset(reset[1]), .decode_stage, .decode_apply, .decode_rearm, .decode_enable, .decode_mask,
    .stage_word, .master(request.master), .rearm_key(request.data[15:0]), .drop_present(drop_present[1]),
    .channel(request.data[3:0]), .staged_later(staged_later[1]),
    .other_1(state[0]), .other_2(state[2]), .state(state[1]),
    .apply_other_1(apply_stages[0]), .apply_other_2(apply_stages[2]), .apply_stages(apply_stages[1]),
    .stage_write(stage_write[1]), .mask_write(mask_write[1]), .apply_accept(apply_accept[1]),
    .apply_write(apply_write[1]), .coefficient_write(coefficient_write[1]), .threshold_write(threshold_write[1]),
    .held_channel(held_channel[1]), .held_later(held_later[1]), .rearm_accept(rearm_accept[1]));
  sample_regs_copy copy_c (
    .clk, .reset(reset[2]), .decode_stage, .decode_apply, .decode_rearm, .decode_enable, .decode_mask,
    .stage_word, .master(request.master), .rearm_key(request.data[15:0]), .drop_present(drop_present[2]),
    .channel(request.data[3:0]), .staged_later(staged_later[2]),
    .other_1(state[0]), .other_2(state[1]), .state(state[2]),
    .apply_other_1(apply_stages[0]), .apply_other_2(apply_stages[1]), .apply_stages(apply_stages[2]),
    .stage_write(stage_write[2]), .mask_write(mask_write[2]), .apply_accept(apply_accept[2]),
    .apply_write(apply_write[2]), .coefficient_write(coefficient_write[2]), .threshold_write(threshold_write[2]),
    .held_channel(held_channel[2]), .held_later(held_later[2]), .rearm_accept(rearm_accept[2]));

  tmr_vote #(.WIDTH($bits(register_state_t))) state_vote (
    .a(state[0]), .b(state[1]), .c(state[2]), .q(state_voted));
  tmr_vote #(.WIDTH(4)) channel_vote (
    .a(held_channel[0]), .b(held_channel[1]), .c(held_channel[2]), .q(apply_channel));

  assign rearm = rearm_accept;

  // ==========================================================================
  // Staging set
  // ==========================================================================
  logic [STAGE_WIDTH-1:0]                 stage_data [3];
  logic [STAGE_WORDS*STAGE_WIDTH-1:0]     staged [3];
  logic [STAGE_WORDS*STAGE_WIDTH-1:0]     staged_voted;
  logic [STAGE_WIDTH-1:0]                 staged_words [STAGE_WORDS];
  logic [STAGE_WIDTH-1:0]                 stage_read_data;

  assign stage_data = '{request.data[STAGE_WIDTH-1:0], request.data[STAGE_WIDTH-1:0], request.data[STAGE_WIDTH-1:0]};

  tmr_setting_bank #(
    .WORDS(STAGE_WORDS), .WIDTH(STAGE_WIDTH), .RESET_VALUE('0), .USED(stage_used())
  ) stage_bank (
    .clk, .reset, .write(stage_write), .write_word(control_word), .write_data(stage_data),
    .voted(staged_words), .read(stage_read), .read_word(control_word), .read_data(stage_read_data),
    .q(staged));

  // readback, scrub and the apply bus
  tmr_vote #(.WIDTH(STAGE_WORDS * STAGE_WIDTH)) stage_vote (
    .a(staged[0]), .b(staged[1]), .c(staged[2]), .q(staged_voted));

  for (genvar w = 0; w < STAGE_WORDS; w++) begin : g_stage_word
    assign staged_words[w] = staged_voted[w*STAGE_WIDTH +: STAGE_WIDTH];
  end

  // ==========================================================================
  // Applied settings
  // ==========================================================================
  // The vote of the staging set goes to the selected channel in three field
  // groups: the baseline fields in the cycle after the accept, the
  // coefficients COEF_APPLY_DELAY and the threshold THRESHOLD_APPLY_DELAY
  // cycles later, from the fields held in that first cycle. Each copy of
  // the bank loads on its own copy's strobe.
  logic [LATER_FIELD_BITS-1:0] later_voted;
  logic [SETTINGS_BITS-1:0]    apply_data;
  logic [2:0]                  group_write [3];
  logic [2:0]                  apply_group;
  logic [CHANNELS-1:0]         apply_hit;
  logic [APPLIED_WORDS-1:0]    scrub_write [3];
  logic [CHANNELS-1:0]         channel_select;
  logic [APPLIED_WORDS-1:0]    word_select;
  logic [APPLIED_WIDTH-1:0]    selected [CHANNELS];
  logic [APPLIED_WIDTH-1:0]    applied_word;

  for (genvar k = 0; k < 3; k++) begin : g_staged_set
    assign staged_later[k] = {staged[k][0*STAGE_WIDTH +: COEF_BITS], staged[k][1*STAGE_WIDTH +: COEF_BITS],
                              staged[k][2*STAGE_WIDTH +: COEF_BITS], staged[k][3*STAGE_WIDTH +: COEF_BITS],
                              staged[k][4*STAGE_WIDTH +: COEF_BITS], staged[k][5*STAGE_WIDTH +: COEF_BITS],
                              staged[k][6*STAGE_WIDTH +: FIR_OUT_BITS]};
    assign group_write[k]  = {threshold_write[k], coefficient_write[k], apply_write[k]};
  end

  // apply bus
  tmr_vote #(.WIDTH(LATER_FIELD_BITS)) later_vote (
    .a(held_later[0]), .b(held_later[1]), .c(held_later[2]), .q(later_voted));
  tmr_vote #(.WIDTH(3)) group_vote (
    .a(group_write[0]), .b(group_write[1]), .c(group_write[2]), .q(apply_group));

  assign apply_data = {later_voted, staged_voted[7*STAGE_WIDTH +: HOLD_BITS],
                       staged_voted[8*STAGE_WIDTH +: SHIFT_BITS]};

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_apply_hit
    assign apply_hit[ch] = apply_channel == CHANNEL_BITS'(ch);
  end

  sample_regs_scrub applied_scrub (.clk, .reset, .apply(|apply_group), .scrub_write);

  // read select
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel_select
    assign channel_select[ch] = applied_read && request_index[6:3] == CHANNEL_BITS'(ch);
  end

  for (genvar w = 0; w < APPLIED_WORDS; w++) begin : g_word_select
    assign word_select[w] = request_index[2:0] == 3'(w);
  end

  // one bank per channel, placed with its channel
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    sample_regs_channel bank (
      .clk, .apply_data, .apply_group, .group_write, .apply_hit(apply_hit[ch]), .scrub_write,
      .channel_select(channel_select[ch]), .word_select, .settings(settings[ch]), .selected(selected[ch]));
  end

  // The register read meets here, one word of one channel.
  always_comb begin
    applied_word = '0;
    for (int ch = 0; ch < CHANNELS; ch++)
      applied_word |= selected[ch];
  end

  // ==========================================================================
  // Permit masks
  // ==========================================================================
  // word 0 is CHANNEL_ENABLE, word 1 TRIP_MASK
  logic [CHANNELS-1:0]   mask_data [3];
  logic [2*CHANNELS-1:0] masks [3];
  logic [CHANNELS-1:0]   masks_voted [2];
  logic [CHANNELS-1:0]   mask_read_data;
  logic [CHANNELS-1:0]   enable_voted;
  logic [CHANNELS-1:0]   mask_voted;

  assign mask_data = '{request.data[CHANNELS-1:0], request.data[CHANNELS-1:0], request.data[CHANNELS-1:0]};

  tmr_setting_bank #(
    .WORDS(2), .WIDTH(CHANNELS), .RESET_VALUE({{CHANNELS{1'b0}}, {CHANNELS{1'b1}}})
  ) mask_bank (
    .clk, .reset, .write(mask_write), .write_word(request.address[2]), .write_data(mask_data),
    .voted(masks_voted), .read(mask_read), .read_word(request.address[2]), .read_data(mask_read_data),
    .q(masks));

  for (genvar k = 0; k < 3; k++) begin : g_mask_copy
    assign channel_enable[k] = masks[k][CHANNELS-1:0];
    assign trip_mask[k]      = masks[k][2*CHANNELS-1:CHANNELS];
  end

  tmr_vote #(.WIDTH(CHANNELS)) enable_vote (
    .a(channel_enable[0]), .b(channel_enable[1]), .c(channel_enable[2]), .q(enable_voted));
  tmr_vote #(.WIDTH(CHANNELS)) mask_vote (
    .a(trip_mask[0]), .b(trip_mask[1]), .c(trip_mask[2]), .q(mask_voted));

  assign masks_voted = '{enable_voted, mask_voted};

  // ==========================================================================
  // Permit status
  // ==========================================================================
  logic                permit_voted;
  logic                armed_voted;
  logic [CHANNELS-1:0] trips_voted;
  logic                apply_voted;
  logic                rearm_voted;
  logic [CHANNELS-1:0] blind_both;

  tmr_vote #(.WIDTH(1)) permit_vote (.a(permit_state[0]), .b(permit_state[1]), .c(permit_state[2]), .q(permit_voted));
  tmr_vote #(.WIDTH(1)) armed_vote (.a(armed[0]), .b(armed[1]), .c(armed[2]), .q(armed_voted));
  tmr_vote #(.WIDTH(CHANNELS)) trips_vote (.a(trips[0]), .b(trips[1]), .c(trips[2]), .q(trips_voted));
  tmr_vote #(.WIDTH(1)) apply_vote (.a(apply_accept[0]), .b(apply_accept[1]), .c(apply_accept[2]), .q(apply_voted));
  tmr_vote #(.WIDTH(1)) rearm_vote (.a(rearm_accept[0]), .b(rearm_accept[1]), .c(rearm_accept[2]), .q(rearm_voted));

  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_blind
    assign blind_both[ch] = &blind[ch];
  end

  // ==========================================================================
  // Response
  // ==========================================================================
  // First cycle: control registers, and the staging word, the mask or the
  // applied word through the bank multiplexers. Second cycle: the OR of the
  // channels' applied words.
  logic [31:0]          control_data;
  logic [7:0]           control_status;
  logic                 request_write;
  logic [15:0]          request_address;
  logic [31:0]          status_word;
  logic [31:0]          permit_word;
  logic [31:0]          count_word;
  logic                 answer_pending;
  logic                 answer_stage;
  logic                 answer_mask;
  logic                 answer_applied;
  logic                 answer_decim;
  logic [2:0]           answer_word;
  logic [31:0]          answer_control;
  logic [7:0]           answer_status;
  logic [DECIM_BITS+1:0] answer_sum;
  logic [31:0]          answer_data;

  assign request_write   = request.write;
  assign request_address = request.address;
  assign status_word     = {13'h0, state_voted.owner, 7'h0, state_voted.written};
  assign permit_word     = {trips_voted, 14'h0, armed_voted, permit_voted};
  assign count_word      = {16'h0, state_voted.rearm_count};

  always_comb begin
    control_data   = '0;
    control_status = OP_OK;
    if (!stage_access) begin
      case (request_address)
        APPLY:          control_status = !request_write ? OP_NO_REGISTER : apply_voted ? OP_OK : OP_REFUSED;
        STAGE_STATUS:   control_data   = status_word;
        CHANNEL_ENABLE: control_data   = '0;
        TRIP_MASK:      control_data   = '0;
        PERMIT_STATUS:  control_data   = permit_word;
        REARM:          control_status = !request_write ? OP_NO_REGISTER : rearm_voted ? OP_OK : OP_REFUSED;
        REARM_COUNT:    control_data   = count_word;
        BLIND:          control_data   = {16'h0, blind_both};
        default:        control_status = OP_NO_REGISTER;
      endcase
      if (request_write && (request_address == STAGE_STATUS || request_address == PERMIT_STATUS
                            || request_address == REARM_COUNT || request_address == BLIND))
        control_status = OP_NO_REGISTER;
    end
  end

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      answer_pending <= 1'b0;
      answer_stage   <= 1'b0;
      answer_mask    <= 1'b0;
      answer_applied <= 1'b0;
      answer_decim   <= 1'b0;
      answer_word    <= '0;
      answer_control <= '0;
      answer_status  <= '0;
      answer_sum     <= '0;
    end else begin
      answer_pending <= pending;
      answer_stage   <= stage_read;
      answer_mask    <= mask_read;
      answer_applied <= request_applied;
      answer_decim   <= request_decim;
      answer_word    <= request_index[2:0];
      answer_control <= control_data;
      answer_status  <= !request_control ? (request_write ? OP_NO_REGISTER : OP_OK) : control_status;
      answer_sum     <= {decim_error[read_channel], decim_unsync[read_channel], decim_sum[read_channel]};
    end

  // word 7 packs the hold level and the shift
  assign answer_data = (answer_word == 3'd7)
                     ? {12'h0, applied_word[SHIFT_BITS-1:0], applied_word[BASELINE_FIELD_BITS-1:SHIFT_BITS]}
                     : 32'(applied_word);

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      reg_ready    <= 1'b0;
      reg_response <= '0;
    end else begin
      reg_ready <= answer_pending;
      if (!answer_pending)
        reg_response <= '0;
      else if (answer_applied && answer_status == OP_OK)
        reg_response <= {answer_data, OP_OK};
      else if (answer_decim && answer_status == OP_OK)
        reg_response <= {32'(answer_sum), OP_OK};
      else if (answer_stage)
        reg_response <= {32'(stage_read_data), OP_OK};
      else if (answer_mask)
        reg_response <= {32'(mask_read_data), OP_OK};
      else if (answer_status == OP_OK)
        reg_response <= {answer_control, OP_OK};
      else
        reg_response <= {32'h0, answer_status};
    end

endmodule
