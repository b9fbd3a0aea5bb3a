// ============================================================================
// sync_cases.sv : synchronizers with good and bad inputs
// ============================================================================

module sync_cases (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       pin,
  input  logic [2:0] reset_a,
  input  logic       other_reset,
  output logic [8:0] seen,
  output logic [6:0] launched
);

  // ==========================================================================
  // Launching side on clk_a
  // ==========================================================================
  logic [2:0] state [3];
  logic [2:0] flag = '0;
  logic [1:0] pair;

  for (genvar k = 0; k < 3; k++) begin : g_copy
    always_ff @(posedge clk_a) begin
      state[k] <= state[k] + 3'd1;
      flag[k]  <= state[k][0];
    end
  end

  always_ff @(posedge clk_a) pair <= {flag[0], state[0][1]};

  logic [0:0] from_flops [3];
  logic [0:0] decoded [3];
  logic [0:0] voted [3];
  logic [0:0] inverted [3];
  logic [0:0] from_pin [3];
  logic       vote;

  tmr_vote #(.WIDTH(1)) flag_vote (.a(flag[0]), .b(flag[1]), .c(flag[2]), .q(vote));

  for (genvar k = 0; k < 3; k++) begin : g_lines
    assign from_flops[k] = flag[k];
    assign decoded[k]    = state[k] == 3'd5;
    assign voted[k]      = vote;
    assign inverted[k]   = !flag[k];
    assign from_pin[k]   = pin;
  end

  // ==========================================================================
  // Capturing side on clk_b
  // ==========================================================================
  logic [2:0]  no_reset;
  logic [0:0]  synced [5][3];

  assign no_reset = '0;

  tmr_sync flop_sync     (.clk(clk_b), .reset(no_reset), .d(from_flops), .q(synced[0]));
  tmr_sync decoded_sync  (.clk(clk_b), .reset(no_reset), .d(decoded),    .q(synced[1]));
  tmr_sync voted_sync    (.clk(clk_b), .reset(no_reset), .d(voted),      .q(synced[2]));
  tmr_sync inverted_sync (.clk(clk_b), .reset(no_reset), .d(inverted),   .q(synced[3]));
  tmr_sync pin_sync      (.clk(clk_b), .reset(no_reset), .d(from_pin),   .q(synced[4]));

  // a decode of the capturing clock's own flops, not a crossing
  logic [1:0] local_count;
  logic [0:0] local_decoded [3];
  logic [0:0] local_synced [3];

  always_ff @(posedge clk_b) local_count <= local_count + 2'd1;

  assign local_decoded = '{local_count == 2'd3, local_count == 2'd3, local_count == 2'd3};

  tmr_sync local_sync (.clk(clk_b), .reset(no_reset), .d(local_decoded), .q(local_synced));

  logic [2:0] domain_reset;

  tmr_reset_sync reset_sync (.clk(clk_b), .reset_in(flag), .reset_out(domain_reset));

  (* async_reg = "true" *) logic anded_meta;
  (* async_reg = "true" *) logic anded_stable;

  always_ff @(posedge clk_b) begin
    anded_meta   <= pair[0] & pair[1];
    anded_stable <= anded_meta;
  end

  // PLL lock
  logic lock;
  logic feedback;

  EHXPLLL #(.CLKI_DIV(1), .CLKFB_DIV(1), .CLKOP_DIV(8), .FEEDBK_PATH("CLKOP")) pll (
    .CLKI(pin), .CLKFB(feedback), .CLKOP(feedback), .LOCK(lock),
    .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0),
    .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0));

  logic [0:0] lock_line [3];
  logic [0:0] lock_seen [3];

  assign lock_line = '{lock, lock, lock};

  tmr_sync lock_sync (.clk(clk_b), .reset(no_reset), .d(lock_line), .q(lock_seen));

  // ==========================================================================
  // Launching flops and their resets
  // ==========================================================================
  logic [2:0] source = '0;
  logic       source_vote;

  for (genvar k = 0; k < 3; k++) begin : g_source
    always_ff @(posedge clk_a or posedge reset_a[k])
      if (reset_a[k]) source[k] <= 1'b0;
      else            source[k] <= !source[k];
  end

  tmr_vote #(.WIDTH(1)) source_vote_unit (.a(source[0]), .b(source[1]), .c(source[2]), .q(source_vote));

  // good: start value and the source's reset
  logic [2:0] follow_launch = '0;
  logic       vote_launch = 1'b0;

  for (genvar k = 0; k < 3; k++) begin : g_follow
    always_ff @(posedge clk_a or posedge reset_a[k])
      if (reset_a[k]) follow_launch[k] <= 1'b0;
      else            follow_launch[k] <= source[k];
  end

  always_ff @(posedge clk_a or posedge reset_a[0])
    if (reset_a[0]) vote_launch <= 1'b0;
    else            vote_launch <= source_vote;

  // bad: no start value
  logic [2:0] bare_launch;

  always_ff @(posedge clk_a) bare_launch <= flag;

  // bad: no reset, a reset of another net, a synchronous reset
  logic [2:0] held_launch = '0;
  logic [2:0] other_launch = '0;
  logic [2:0] sync_reset_launch = '0;

  always_ff @(posedge clk_a) held_launch <= source;

  always_ff @(posedge clk_a or posedge other_reset)
    if (other_reset) other_launch <= '0;
    else             other_launch <= source;

  for (genvar k = 0; k < 3; k++) begin : g_sync_reset
    always_ff @(posedge clk_a)
      if (reset_a[k]) sync_reset_launch[k] <= 1'b0;
      else            sync_reset_launch[k] <= source[k];
  end

  // a setting bank keeps its words through reset
  logic [0:0] setting [3];
  logic [0:0] setting_voted [1];
  logic [0:0] setting_data [3];
  logic       setting_read;

  assign setting_data = '{source[0], source[1], source[2]};

  tmr_setting_bank #(.WORDS(1), .WIDTH(1)) setting_bank (
    .clk(clk_a), .reset(reset_a), .write(source), .write_word(1'b0), .write_data(setting_data),
    .voted(setting_voted), .read(1'b0), .read_word(1'b0), .read_data(setting_read), .q(setting));

  tmr_vote #(.WIDTH(1)) setting_vote (.a(setting[0]), .b(setting[1]), .c(setting[2]), .q(setting_voted[0]));

  // capture on clk_b
  logic [0:0] launch_line [7][3];
  logic [0:0] launch_seen [7][3];

  for (genvar k = 0; k < 3; k++) begin : g_launch_lines
    assign launch_line[0][k] = follow_launch[k];
    assign launch_line[1][k] = vote_launch;
    assign launch_line[2][k] = bare_launch[k];
    assign launch_line[3][k] = held_launch[k];
    assign launch_line[4][k] = other_launch[k];
    assign launch_line[5][k] = sync_reset_launch[k];
    assign launch_line[6][k] = setting[k];
  end

  for (genvar line = 0; line < 7; line++) begin : g_launch_sync
    tmr_sync launch_sync (.clk(clk_b), .reset(no_reset), .d(launch_line[line]), .q(launch_seen[line]));
    assign launched[line] = launch_seen[line][0];
  end

  assign seen = {local_synced[0], lock_seen[0], anded_stable, domain_reset[0],
                 synced[4][0], synced[3][0], synced[2][0], synced[1][0], synced[0][0]};

endmodule
