// ============================================================================
// tb.sv : register protocol model cases, step by step, across a reload
// ============================================================================

`timescale 1ps / 1ps

// A reload is modeled by a second card that is configured at the reload: it
// keeps nothing of the first one but the boot count, which is one higher.
module tb;

  import blm_pkg::*;
  import control_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic ctrl_clk = 0, sample_clk = 0, eth_tx_clk = 0, sdram_clk = 0;

  always #10000 ctrl_clk = ~ctrl_clk;
  initial begin #1111; forever #6250 sample_clk = ~sample_clk; end
  initial begin #777;  forever #4000 eth_tx_clk = ~eth_tx_clk; end
  initial begin #333;  forever #5000 sdram_clk = ~sdram_clk; end

  // ==========================================================================
  // Cards
  // ==========================================================================
  logic [15:0]   boot_count [2];
  logic [1:0]    locked = 2'b00;
  int            card = 0;

  logic          rx_packet_valid [2];
  logic [7:0]    rx_packet_byte;
  logic          rx_packet_last;
  logic [1:0]    rx_packet_ready;
  logic [95:0]   rx_source;
  logic [1:0]    tx_packet_valid;
  logic [7:0]    tx_packet_byte [2];
  logic [1:0]    tx_packet_last;
  logic          tx_packet_ready;
  logic [2:0]    sample_reset [2];
  logic [2:0]    ctrl_reset [2];

  for (genvar c = 0; c < 2; c++) begin : g_card
    logic [2:0]    eth_tx_reset, eth_rx_reset, sdram_reset, adc_a_reset, adc_b_reset;
    logic          machine_select;
    logic [2:0]    sample_machine_selected;
    logic [95:0]   tx_dest;
    logic          ctrl_reg_valid, sample_reg_valid, eth_reg_valid, sdram_reg_valid, adc_a_reg_valid, adc_b_reg_valid;
    bus_request_t  ctrl_reg_request, sample_reg_request, eth_reg_request, sdram_reg_request;
    bus_request_t  adc_a_reg_request, adc_b_reg_request;
    logic          sample_reg_ready;
    bus_response_t sample_reg_response;

    control_top dut (
      .ctrl_clk, .sample_clk, .sample_clk_q(sample_clk), .eth_tx_clk, .eth_rx_clk(eth_tx_clk), .sdram_clk,
      .adc_a_sclk(1'b0), .adc_b_sclk(1'b0),
      .sys_locked(locked[c]), .local_locked(locked[c]), .machine_locked(1'b0),
      .ctrl_reset(ctrl_reset[c]), .sample_reset(sample_reset[c]), .eth_tx_reset, .eth_rx_reset, .sdram_reset,
      .adc_a_reset, .adc_b_reset, .machine_select, .sample_machine_selected,
      .rx_packet_valid(rx_packet_valid[c]), .rx_packet_byte, .rx_packet_last, .rx_packet_ready(rx_packet_ready[c]),
      .rx_source, .tx_packet_valid(tx_packet_valid[c]), .tx_packet_byte(tx_packet_byte[c]),
      .tx_packet_last(tx_packet_last[c]), .tx_packet_ready, .tx_dest,
      .ctrl_reg_valid, .ctrl_reg_request, .ctrl_reg_ready(1'b0), .ctrl_reg_response('0),
      .sample_reg_valid, .sample_reg_request, .sample_reg_ready, .sample_reg_response,
      .eth_reg_valid, .eth_reg_request, .eth_reg_ready(1'b0), .eth_reg_response('0),
      .sdram_reg_valid, .sdram_reg_request, .sdram_reg_ready(1'b0), .sdram_reg_response('0),
      .adc_a_reg_valid, .adc_a_reg_request, .adc_a_reg_ready(1'b0), .adc_a_reg_response('0),
      .adc_b_reg_valid, .adc_b_reg_request, .adc_b_reg_ready(1'b0), .adc_b_reg_response('0),
      .clock_ok(3'b111), .adc_a_aligned({3{1'b0}}), .adc_b_aligned({3{1'b0}}), .timing_unsync({3{1'b1}}),
      .boot_count(boot_count[c]));

    sample_unit unit (
      .clk(sample_clk), .reset(sample_reset[c][0]), .reg_valid(sample_reg_valid),
      .reg_request(sample_reg_request), .reg_ready(sample_reg_ready), .reg_response(sample_reg_response));
  end

  // ==========================================================================
  // Datagrams
  // ==========================================================================
  // The network keeps requests and responses in numbered places, from which
  // a step sends, holds, duplicates or drops them.
  logic [7:0] message [8][600];
  int         message_length [8];
  logic [7:0] response [600];
  int         response_length;
  int         errors = 0;
  int         seed = 7;
  string      plant;

  localparam logic [95:0] HOST_A = 96'h0200_0000_000A_0A00_000A_C350;
  localparam logic [95:0] HOST_B = 96'h0200_0000_000B_0A00_000B_C351;

  task automatic make_open(input int place, input logic [31:0] nonce);
    logic [7:0] bytes [16];
    bytes = '{8'hB1, 8'h0C, CMD_OPEN, 8'h0, 8'h0, 8'h0, 8'h0, 8'h0,
              nonce[31:24], nonce[23:16], nonce[15:8], nonce[7:0], 8'h0, 8'h0, 8'h0, 8'h0};
    for (int i = 0; i < 16; i++) message[place][i] = bytes[i];
    message_length[place] = 16;
  endtask

  // the re-arm request of the model, [read REARM_COUNT, write REARM value]
  task automatic make_rearm(input int place, input logic [31:0] session, input logic [31:0] number,
                            input logic [15:0] value);
    logic [7:0] bytes [32];
    bytes = '{8'hB1, 8'h0C, CMD_EXEC, 8'h0, session[31:24], session[23:16], session[15:8], session[7:0],
              number[31:24], number[23:16], number[15:8], number[7:0], 8'h0, 8'h2, 8'h0, 8'h0,
              8'h0, 8'h0, 8'h10, 8'h50, 8'h0, 8'h0, 8'h0, 8'h0,
              8'h1, 8'h0, 8'h10, 8'h4C, 8'h0, 8'h0, value[15:8], value[7:0]};
    for (int i = 0; i < 32; i++) message[place][i] = bytes[i];
    message_length[place] = 32;
  endtask

  task automatic make_read(input int place, input logic [31:0] session, input logic [31:0] number,
                           input logic [15:0] address);
    logic [7:0] bytes [24];
    bytes = '{8'hB1, 8'h0C, CMD_EXEC, 8'h0, session[31:24], session[23:16], session[15:8], session[7:0],
              number[31:24], number[23:16], number[15:8], number[7:0], 8'h0, 8'h1, 8'h0, 8'h0,
              8'h0, 8'h0, address[15:8], address[7:0], 8'h0, 8'h0, 8'h0, 8'h0};
    for (int i = 0; i < 24; i++) message[place][i] = bytes[i];
    message_length[place] = 24;
  endtask

  // deliver a request to the running card and return its response, if any
  task automatic deliver(input int place, input logic [95:0] source, output logic answered);
    response_length = 0;
    answered        = 1'b0;
    for (int i = 0; i < message_length[place]; i++) begin
      @(negedge ctrl_clk);
      rx_packet_valid[card] = 1'b1;
      rx_packet_byte        = message[place][i];
      rx_packet_last        = (i == message_length[place] - 1);
      rx_source             = source;
      @(posedge ctrl_clk);
      while (!rx_packet_ready[card]) @(posedge ctrl_clk);
    end
    @(negedge ctrl_clk);
    rx_packet_valid[card] = 1'b0;
    rx_packet_last        = 1'b0;
    for (int i = 0; i < 4000 && !answered; i++) begin
      @(posedge ctrl_clk);
      if (tx_packet_valid[card] && tx_packet_ready) begin
        response[response_length] = tx_packet_byte[card];
        response_length++;
        answered = tx_packet_last[card];
      end
    end
  endtask

  initial begin
    rx_packet_valid = '{1'b0, 1'b0};
    tx_packet_ready = 1'b1;
  end

  function automatic logic [31:0] word(input int offset);
    return {response[offset], response[offset + 1], response[offset + 2], response[offset + 3]};
  endfunction

  function automatic logic [31:0] number_of(input logic [15:0] boot, input logic [7:0] resets,
                                            input logic [5:0] opens, input logic [1:0] slot);
    return {boot, resets, opens, slot};
  endfunction

  task automatic check(input string what, input logic ok);
    if (!ok) begin
      $display("FAIL %s", what);
      errors++;
    end
  endtask

  // ==========================================================================
  // Card life
  // ==========================================================================
  task automatic power_up(input int which);
    card = which;
    locked[which] = 1'b1;
    while (ctrl_reset[which][0] || sample_reset[which][0]) @(posedge ctrl_clk);
    repeat (10) @(posedge ctrl_clk);
  endtask

  task automatic reload();
    locked[0] = 1'b0;
    power_up(1);
  endtask

  // one reset of the model (ctrl and sample together, reset count up by one)
  // through the domain reset register, from a session of its own
  task automatic one_reset();
    logic        got;
    logic [31:0] session;
    make_open(7, 32'hFFFF);
    deliver(7, HOST_A, got);
    session = word(4);
    message[7][2] = CMD_EXEC;
    {message[7][4], message[7][5], message[7][6], message[7][7]} = session;
    {message[7][8], message[7][9], message[7][10], message[7][11]} = 32'd1;
    message[7][13] = 8'd1;
    {message[7][16], message[7][17], message[7][18], message[7][19]} = {8'd1, 8'd0, REG_DOMAIN_RESET};
    {message[7][20], message[7][21], message[7][22], message[7][23]} = 32'h3;
    message_length[7] = 24;
    deliver(7, HOST_A, got);
    while (!ctrl_reset[card][0]) @(posedge ctrl_clk);
    while (ctrl_reset[card][0] || sample_reset[card][0]) @(posedge ctrl_clk);
    repeat (10) @(posedge ctrl_clk);
  endtask

  // REARM_COUNT of the running card, read in a session of its own
  task automatic rearm_count(output logic [15:0] count);
    logic        got;
    logic [31:0] session;
    make_open(6, 32'hEEEE);
    deliver(6, HOST_B, got);
    session = word(4);
    make_read(6, session, 1, 16'h1050);
    deliver(6, HOST_B, got);
    count = word(20);
    make_open(6, 0);
    message[6][2] = CMD_CLOSE;
    {message[6][4], message[6][5], message[6][6], message[6][7]} = session;
    deliver(6, HOST_B, got);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  string       name;
  logic        got;
  logic [31:0] session_a;
  logic [31:0] session_b;
  logic [15:0] count;
  logic [7:0]  first [600];
  int          first_length;

  task automatic keep_first();
    first_length = response_length;
    for (int i = 0; i < response_length; i++) first[i] = response[i];
  endtask

  function automatic logic same_as_first();
    logic same;
    same = response_length == first_length;
    for (int i = 0; same && i < first_length; i++) same = response[i] === first[i];
    return same;
  endfunction

  initial begin
    if (!$value$plusargs("case=%s", name)) name = "";
    if (!$value$plusargs("plant=%s", plant)) plant = "";
    boot_count[0] = 16'h0041;

    // A planted lost boot count gives the card after the reload the old one.
    boot_count[1] = plant == "boot_lost" ? boot_count[0] : boot_count[0] + 16'h1;
    power_up(0);

    // Icarus compares strings in a case statement wrongly, hence the if chain
    // ------------------------------------------------------------------------
    if (name == "regproto_boot_count_lost") begin
      make_open(0, 0);
      deliver(0, HOST_A, got);
      session_a = word(4);
      check("step 2 session of A", got && session_a == number_of(boot_count[0], 0, 0, 0));
      make_open(1, 0);
      make_rearm(2, session_a, 1, 0);
      reload();
      deliver(1, HOST_B, got);
      check("step 7 B gets the new boot count",
            got && word(4) == number_of(boot_count[0] + 16'h1, 0, 0, 0) && word(8) == 0);
      deliver(2, HOST_A, got);
      check("step 8 answered with status 2 and no operations",
            got && response[3] == ST_BAD_SESSION && response_length == 16);
      deliver(2, HOST_A, got);
      check("a retry of step 4 after step 7 answered with status 2", got && response[3] == ST_BAD_SESSION);
      rearm_count(count);
      check("REARM_COUNT stays 0", count == 0);
    end else if (name == "regproto_r1_delayed_copy") begin
      make_open(0, 0);
      deliver(0, HOST_A, got);
      session_a = word(4);
      make_rearm(1, session_a, 1, 0);
      deliver(1, HOST_A, got);
      check("step 5 executed, count read 0", got && response[3] == ST_OK && word(20) == 0 && response[25] == OP_OK);
      keep_first();
      deliver(1, HOST_A, got);
      check("step 6 kept response, unchanged", got && same_as_first());
      make_rearm(2, session_a, 2, 1);
      deliver(2, HOST_A, got);
      check("step 9 executed, count read 1", got && word(20) == 1 && response[25] == OP_OK);
      deliver(1, HOST_A, got);
      check("step 11 status 1 with no operations",
            got && response[3] == ST_SEQUENCE && word(8) == 1 && response_length == 16);
      rearm_count(count);
      check("REARM_COUNT 2, every re-arm executed once", count == 2);
    end else if (name == "regproto_rearm_across_reset") begin
      make_open(0, 0);
      deliver(0, HOST_A, got);
      session_a = word(4);
      check("step 2 session after power-up", session_a == number_of(boot_count[0], 0, 0, 0));
      make_rearm(1, session_a, 1, 0);
      deliver(1, HOST_A, got);
      check("step 4 executed", got && response[25] == OP_OK);
      one_reset();
      deliver(1, HOST_A, got);
      check("step 7 status 2", got && response[3] == ST_BAD_SESSION && response_length == 16);
      make_open(2, 1);
      deliver(2, HOST_A, got);
      session_b = word(4);
      check("step 9 new session with reset count 1, nonce echoed",
            got && session_b == number_of(boot_count[0], 1, 0, 0) && word(8) == 1);
      check("A sees the reset count change and drops the re-arm", session_b[15:8] != session_a[15:8]);
      rearm_count(count);
      check("REARM_COUNT 0 after the reset", count == 0);

      // the same with a reload in place of the reset
      make_rearm(3, session_b, 1, 0);
      deliver(3, HOST_A, got);
      check("re-arm in the new session executed", got && response[25] == OP_OK);
      reload();
      deliver(3, HOST_A, got);
      check("retry after the reload answered with status 2", got && response[3] == ST_BAD_SESSION);
      make_open(4, 2);
      deliver(4, HOST_A, got);
      check("session after the reload carries the new boot count",
            got && word(4) == number_of(boot_count[0] + 16'h1, 0, 0, 0) && word(8) == 2);
      rearm_count(count);
      check("REARM_COUNT 0 on the reloaded card", count == 0);
    end else if (name == "regproto_reload_retry") begin
      make_open(0, 0);
      deliver(0, HOST_A, got);
      session_a = word(4);
      check("step 3 session of A", session_a == number_of(boot_count[0], 0, 0, 0));
      make_open(1, 0);
      make_rearm(2, session_a, 1, 0);
      reload();
      deliver(1, HOST_B, got);
      check("step 7 B's session", got && word(4) == number_of(boot_count[0] + 16'h1, 0, 0, 0));
      deliver(2, HOST_A, got);
      check("step 9 status 2, no operations", got && response[3] == ST_BAD_SESSION && response_length == 16);
      rearm_count(count);
      check("REARM_COUNT 0", count == 0);
    end else if (name == "regproto_replay_any") begin
      make_open(0, 0);
      deliver(0, HOST_A, got);
      session_a = word(4);
      make_rearm(1, session_a, 1, 0);
      deliver(1, HOST_A, got);
      check("step 4 OK for seq 1", got && response[25] == OP_OK);
      make_rearm(2, session_a, 2, 1);
      deliver(2, HOST_A, got);
      check("step 6 OK for seq 2", got && response[25] == OP_OK);
      deliver(1, HOST_A, got);
      check("step 7 status 1 with no operations, carrying seq 1",
            got && response[3] == ST_SEQUENCE && word(8) == 1 && response_length == 16);
      rearm_count(count);
      check("REARM_COUNT 2", count == 2);
    end else if (name == "regproto_stale_open_response") begin
      make_open(0, 0);
      deliver(0, HOST_A, got);
      session_a = word(4);
      keep_first();
      make_rearm(1, session_a, 1, 0);
      deliver(1, HOST_A, got);
      check("step 4 OK", got && response[25] == OP_OK);

      // B opens until A's slot is the least recently used one and goes
      for (int i = 0; i < 4; i++) begin
        make_open(3, 32'h100 + i);
        deliver(3, HOST_B, got);
      end
      check("A's slot evicted by the fourth open of B", word(4) == number_of(boot_count[0], 0, 4, 0));
      make_rearm(2, session_a, 2, 1);
      deliver(2, HOST_A, got);
      check("step 8 status 2", got && response[3] == ST_BAD_SESSION);
      make_open(4, 1);
      deliver(4, HOST_A, got);
      check("step 9 echoes nonce 1", got && word(8) == 1);
      session_b = word(4);
      check("the duplicate of step 2 echoes nonce 0, so A drops it",
            {first[8], first[9], first[10], first[11]} == 0 && word(8) != 0);
      make_rearm(5, session_a, 1, 1);
      deliver(5, HOST_A, got);
      check("the dead session SA is refused", got && response[3] == ST_BAD_SESSION);
      make_rearm(5, session_b, 1, 1);
      deliver(5, HOST_A, got);
      check("the new session executes seq 1", got && response[3] == ST_OK && response[25] == OP_OK);
    end else begin
      $display("FAIL no scenario for case %s", name);
      errors++;
    end

    if (errors == 0) $display("case %s as expected", name);
    $finish;
  end

  initial begin
    #200_000_000;
    $display("FAIL time-out of the testbench");
    $finish;
  end

endmodule
