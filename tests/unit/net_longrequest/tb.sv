// ============================================================================
// tb.sv : over-long and misshapen requests through net and control
// ============================================================================

`timescale 1ps/1ps

module tb;
  import blm_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic ctrl_clk = 1'b0, sample_clk = 1'b0, sample_clk_q = 1'b0, sdram_clk = 1'b0;
  logic eth_tx_clk = 1'b0, eth_txc_clk = 1'b0;
  logic eth_rx_clk;

  always #10000 ctrl_clk = ~ctrl_clk;
  initial begin #1111; forever #6250 sample_clk = ~sample_clk; end
  initial begin #4236; forever #6250 sample_clk_q = ~sample_clk_q; end
  initial begin #333;  forever #5000 sdram_clk = ~sdram_clk; end
  always #4000 eth_tx_clk = ~eth_tx_clk;
  initial begin #2000; forever #4000 eth_txc_clk = ~eth_txc_clk; end

  // ==========================================================================
  // Network unit, control unit and a sample domain stand-in
  // ==========================================================================
  logic          sys_locked = 1'b0;
  logic          local_locked = 1'b0;
  logic [2:0]    ctrl_reset, sample_reset, eth_tx_reset, eth_rx_reset, sdram_reset, adc_a_reset, adc_b_reset;
  logic          machine_select;
  logic [2:0]    sample_machine_selected;

  logic          rgmii_rx_ctl;
  logic [3:0]    rgmii_rxd;
  logic          rgmii_txc;
  logic          rgmii_tx_ctl;
  logic [3:0]    rgmii_txd;

  logic          rx_packet_valid, rx_packet_last, rx_packet_ready;
  logic [7:0]    rx_packet_byte;
  logic [95:0]   rx_source;
  logic          tx_packet_valid, tx_packet_last, tx_packet_ready;
  logic [7:0]    tx_packet_byte;
  logic [95:0]   tx_dest;

  logic          ctrl_reg_valid;
  bus_request_t  ctrl_reg_request;
  logic          sample_reg_valid, eth_reg_valid, sdram_reg_valid, adc_a_reg_valid, adc_b_reg_valid;
  bus_request_t  sample_reg_request, eth_reg_request, sdram_reg_request, adc_a_reg_request, adc_b_reg_request;
  logic          sample_reg_ready, eth_reg_ready;
  bus_response_t sample_reg_response, eth_reg_response;

  logic [2:0]    tx_byte_read;
  logic [2:0]    tx_frame_done;

  net_phy_model #(.RX_PERIOD_PS(8002)) phy (
    .rgmii_rxc(eth_rx_clk), .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd);

  net network (
    .eth_rx_clk, .eth_rx_reset, .eth_tx_clk, .eth_txc_clk, .eth_tx_reset, .ctrl_clk, .ctrl_reset,
    .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rx_packet_valid, .rx_packet_byte, .rx_packet_last, .rx_packet_ready, .rx_source,
    .tx_packet_valid, .tx_packet_byte, .tx_packet_last, .tx_packet_ready, .tx_dest,
    .tx_frame_ready(3'b000), .tx_byte_read, .tx_byte(8'h00), .tx_frame_done,
    .reg_valid(eth_reg_valid), .reg_request(eth_reg_request), .reg_ready(eth_reg_ready),
    .reg_response(eth_reg_response));

  control_top #(.VERSION(32'h0000_0102)) control (
    .ctrl_clk, .sample_clk, .sample_clk_q, .eth_tx_clk, .eth_rx_clk, .sdram_clk,
    .adc_a_sclk(1'b0), .adc_b_sclk(1'b0),
    .sys_locked, .local_locked, .machine_locked(1'b0),
    .ctrl_reset, .sample_reset, .eth_tx_reset, .eth_rx_reset, .sdram_reset, .adc_a_reset, .adc_b_reset,
    .machine_select, .sample_machine_selected,
    .rx_packet_valid, .rx_packet_byte, .rx_packet_last, .rx_packet_ready, .rx_source,
    .tx_packet_valid, .tx_packet_byte, .tx_packet_last, .tx_packet_ready, .tx_dest,
    .ctrl_reg_valid, .ctrl_reg_request, .ctrl_reg_ready(1'b0), .ctrl_reg_response('0),
    .sample_reg_valid, .sample_reg_request, .sample_reg_ready, .sample_reg_response,
    .eth_reg_valid, .eth_reg_request, .eth_reg_ready, .eth_reg_response,
    .sdram_reg_valid, .sdram_reg_request, .sdram_reg_ready(1'b0), .sdram_reg_response('0),
    .adc_a_reg_valid, .adc_a_reg_request, .adc_a_reg_ready(1'b0), .adc_a_reg_response('0),
    .adc_b_reg_valid, .adc_b_reg_request, .adc_b_reg_ready(1'b0), .adc_b_reg_response('0),
    .clock_ok(3'b111), .adc_a_aligned({3{1'b0}}), .adc_b_aligned({3{1'b0}}), .timing_unsync({3{1'b1}}),
    .boot_count(16'hB007));

  sample_unit unit (
    .clk(sample_clk), .reset(sample_reset[0]), .reg_valid(sample_reg_valid), .reg_request(sample_reg_request),
    .reg_ready(sample_reg_ready), .reg_response(sample_reg_response));

  // ==========================================================================
  // Protocol values of the interface document
  // ==========================================================================
  localparam logic [15:0] MAGIC          = 16'hB10C;
  localparam logic [7:0]  OPEN           = 8'h01;
  localparam logic [7:0]  EXECUTE        = 8'h02;
  localparam logic [7:0]  RESPONSE_BIT   = 8'h80;
  localparam logic [7:0]  STATUS_OK      = 8'd0;
  localparam logic [7:0]  MALFORMED      = 8'd3;
  localparam logic [7:0]  OPERATION_OK   = 8'd0;
  localparam logic [15:0] SCRATCH        = 16'h1080;   // stand-in scratch word
  localparam logic [15:0] SCRATCH_WRITES = 16'h1084;   // stand-in count of scratch writes
  localparam logic [15:0] DROP_LENGTH    = 16'h2054;

  localparam logic [47:0] HOST_MAC  = 48'h02_11_22_33_44_55;
  localparam logic [31:0] HOST_IP   = 32'hC0A8_0101;
  localparam logic [15:0] HOST_PORT = 16'd40000;
  localparam logic [47:0] CARD_MAC  = 48'h02_00_00_00_00_01;
  localparam logic [31:0] CARD_IP   = 32'hC0A8_010A;
  localparam logic [15:0] CARD_PORT = 16'd50000;

  // ==========================================================================
  // Checks
  // ==========================================================================
  int errors = 0;
  bit plant  = 1'b0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%t ERROR %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Requests
  // ==========================================================================
  logic [7:0] request [1472];
  int         request_length;
  logic [7:0] expected [528];
  int         expected_length;

  function automatic void put_header(input logic [7:0] command, input logic [31:0] session,
                                     input logic [31:0] number, input logic [15:0] count);
    {request[0], request[1]} = MAGIC;
    request[2] = command;
    request[3] = 8'h00;
    {request[4], request[5], request[6], request[7]}   = session;
    {request[8], request[9], request[10], request[11]} = number;
    {request[12], request[13]} = count;
    {request[14], request[15]} = 16'h0000;
    request_length = 16;
  endfunction

  function automatic void put_operation(input logic write, input logic [15:0] address, input logic [31:0] data);
    request[request_length]     = {7'h0, write};
    request[request_length + 1] = 8'h00;
    {request[request_length + 2], request[request_length + 3]} = address;
    {request[request_length + 4], request[request_length + 5],
     request[request_length + 6], request[request_length + 7]} = data;
    request_length += 8;
  endfunction

  // filler that would read as scratch writes if it were ever taken as operations
  function automatic void pad_to(input int length);
    while (request_length + 8 <= length) put_operation(1'b1, SCRATCH, 32'hBAD0_0000 + 32'(request_length));
    while (request_length < length) begin
      request[request_length] = 8'hA5;
      request_length++;
    end
  endfunction

  // The answer echoes the request header with bit 7 of the command set, and
  // its count is that of the operations that follow, 0 for a malformed request.
  function automatic void expect_header(input logic [7:0] status, input logic [15:0] count);
    for (int i = 0; i < 16; i++) expected[i] = request[i];
    expected[2] = request[2] | RESPONSE_BIT;
    expected[3] = status;
    {expected[12], expected[13]} = count;
    expected_length = 16;
  endfunction

  function automatic void expect_operation(input logic write, input logic [15:0] address, input logic [31:0] data);
    expected[expected_length]     = {7'h0, write};
    expected[expected_length + 1] = OPERATION_OK;
    {expected[expected_length + 2], expected[expected_length + 3]} = address;
    {expected[expected_length + 4], expected[expected_length + 5],
     expected[expected_length + 6], expected[expected_length + 7]} = data;
    expected_length += 8;
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  task automatic put16(input int offset, input logic [15:0] value);
    phy.send_buffer[offset]     = value[15:8];
    phy.send_buffer[offset + 1] = value[7:0];
  endtask

  function automatic logic [15:0] send_sum(input int first, input int count, input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < count; i += 2)
      sum += {phy.send_buffer[first + i], (i + 1 < count) ? phy.send_buffer[first + i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  task automatic send_request();
    logic [15:0] sum;

    // Ethernet and IPv4
    for (int i = 0; i < 6; i++) begin
      phy.send_buffer[i]     = CARD_MAC[8 * (5 - i) +: 8];
      phy.send_buffer[6 + i] = HOST_MAC[8 * (5 - i) +: 8];
    end
    put16(12, 16'h0800);
    put16(14, 16'h4500);
    put16(16, 16'(28 + request_length));
    put16(18, 16'h0001);
    put16(20, 16'h4000);
    put16(22, 16'h4011);
    put16(24, 16'h0000);
    put16(26, HOST_IP[31:16]);
    put16(28, HOST_IP[15:0]);
    put16(30, CARD_IP[31:16]);
    put16(32, CARD_IP[15:0]);
    put16(24, ~send_sum(14, 20, 0));

    // UDP with its checksum
    put16(34, HOST_PORT);
    put16(36, CARD_PORT);
    put16(38, 16'(8 + request_length));
    put16(40, 16'h0000);
    for (int i = 0; i < request_length; i++) phy.send_buffer[42 + i] = request[i];
    sum = send_sum(26, 8, 32'h0011 + 32'(8 + request_length));
    sum = send_sum(34, 8 + request_length, {16'h0, sum});
    put16(40, (~sum == 16'h0000) ? 16'hFFFF : ~sum);

    phy.send_length = 42 + request_length;
    while (phy.send_length < 60) begin
      phy.send_buffer[phy.send_length] = 8'h00;
      phy.send_length++;
    end
    phy.send_frame();
  endtask

  // ==========================================================================
  // Answers
  // ==========================================================================
  logic [7:0] answer [1500];
  int         answer_length;

  task automatic wait_answer(output bit got);
    int earlier;
    int index;
    earlier = phy.received_frames;
    for (int i = 0; i < 400 * 125 && phy.received_frames == earlier; i++) @(posedge eth_tx_clk);
    got = phy.received_frames != earlier;
    if (!got) return;
    index = earlier % phy.MAX_FRAMES;
    check(phy.frame_fcs_ok[index], "answer FCS");
    check({phy.frames[index][12], phy.frames[index][13]} == 16'h0800, "answer ethertype");
    check(phy.frames[index][23] == 8'd17, "answer IP protocol");
    check({phy.frames[index][34], phy.frames[index][35]} == CARD_PORT, "answer source port");
    check({phy.frames[index][36], phy.frames[index][37]} == HOST_PORT, "answer destination port");
    answer_length = int'({phy.frames[index][38], phy.frames[index][39]}) - 8;
    for (int i = 0; i < answer_length && i < 1500; i++) answer[i] = phy.frames[index][42 + i];
  endtask

  task automatic exchange(input string what);
    bit got;
    bit same;
    send_request();
    wait_answer(got);
    if (plant) expected[3] = expected[3] ^ 8'h01;
    same = got && answer_length == expected_length;
    for (int i = 0; same && i < expected_length; i++) same = answer[i] === expected[i];
    if (!same) begin
      errors++;
      $display("%t ERROR %s: answer differs", $time, what);
      $write("  got      ");
      if (got) for (int i = 0; i < answer_length && i < 40; i++) $write("%h", answer[i]);
      else     $write("no answer");
      $write("\n  expected ");
      for (int i = 0; i < expected_length && i < 40; i++) $write("%h", expected[i]);
      $write("\n");
    end
  endtask

  task automatic no_answer(input string what);
    bit got;
    send_request();
    wait_answer(got);
    check(!got, {what, ": answered"});
  endtask

  // one read in a session, answered OK
  task automatic read_register(input logic [31:0] session, input logic [31:0] number, input logic [15:0] address,
                               output logic [31:0] value);
    bit got;
    put_header(EXECUTE, session, number, 1);
    put_operation(1'b0, address, 32'h0);
    send_request();
    wait_answer(got);
    check(got && answer_length == 24 && answer[3] == STATUS_OK && answer[17] == OPERATION_OK,
          $sformatf("read of %h in request %0d", address, number));
    value = {answer[20], answer[21], answer[22], answer[23]};
  endtask

  task automatic open_session(input logic [31:0] nonce, output logic [31:0] session);
    bit got;
    put_header(OPEN, 32'h0, nonce, 0);
    send_request();
    wait_answer(got);
    check(got && answer_length == 16 && answer[2] == (OPEN | RESPONSE_BIT) && answer[3] == STATUS_OK
          && {answer[8], answer[9], answer[10], answer[11]} == nonce, "open answered");
    session = {answer[4], answer[5], answer[6], answer[7]};
  endtask

  // ==========================================================================
  // Scenario
  // ==========================================================================
  logic [31:0] session;
  logic [31:0] second;
  logic [31:0] value;

  initial begin
    plant = $test$plusargs("plant");
    repeat (5) @(posedge ctrl_clk);
    sys_locked   = 1'b1;
    local_locked = 1'b1;
    while (ctrl_reset[0] || sample_reset[0] || eth_tx_reset[0] || eth_rx_reset[0]) @(posedge ctrl_clk);
    repeat (200) @(posedge ctrl_clk);

    open_session(32'h0000_1234, session);

    // ------------------------------------------------------------------------
    // 64 operations in 528 bytes are executed
    // ------------------------------------------------------------------------
    put_header(EXECUTE, session, 1, 64);
    expect_header(STATUS_OK, 64);
    for (int i = 0; i < 64; i++) begin
      put_operation(i % 2, SCRATCH, 32'(i));
      expect_operation(i % 2, SCRATCH, (i % 2 == 1) ? 32'(i) : (i == 0) ? 32'h0 : 32'(i - 1));
    end
    exchange("count 64, 528 bytes");

    read_register(session, 2, SCRATCH_WRITES, value);
    check(value == 32, $sformatf("%0d scratch writes after the 64 operations, expected 32", value));

    // ------------------------------------------------------------------------
    // over 528 bytes: status 3, header echoed, nothing executed
    // ------------------------------------------------------------------------
    put_header(EXECUTE, session, 3, 65);
    for (int i = 0; i < 65; i++) put_operation(1'b1, SCRATCH, 32'h6500 + 32'(i));
    expect_header(MALFORMED, 0);
    exchange("count 65, 536 bytes");

    // the first 528 bytes alone would be a good request
    put_header(EXECUTE, session, 3, 64);
    for (int i = 0; i < 64; i++) put_operation(1'b1, SCRATCH, 32'h6400 + 32'(i));
    put_operation(1'b1, SCRATCH, 32'h6440);
    expect_header(MALFORMED, 0);
    exchange("count 64, 536 bytes");

    put_header(EXECUTE, session, 3, 64);
    pad_to(1472);
    expect_header(MALFORMED, 0);
    exchange("count 64, 1,472 bytes");

    put_header(EXECUTE, session, 3, 0);
    pad_to(529);
    expect_header(MALFORMED, 0);
    exchange("count 0, 529 bytes");

    put_header(EXECUTE, session, 3, 1);
    pad_to(1001);
    expect_header(MALFORMED, 0);
    exchange("count 1, 1,001 bytes");

    put_header(OPEN, 32'h0, 32'h0000_5678, 0);
    pad_to(700);
    expect_header(MALFORMED, 0);
    exchange("open, 700 bytes");

    // not requests, whatever their length
    put_header(EXECUTE, session, 3, 1);
    pad_to(600);
    request[1] = 8'h0D;
    no_answer("magic 0xB10D, 600 bytes");
    put_header(EXECUTE | RESPONSE_BIT, session, 3, 1);
    pad_to(600);
    no_answer("command 0x82, 600 bytes");

    // ------------------------------------------------------------------------
    // length other than 16 + 8 count within 528 bytes
    // ------------------------------------------------------------------------
    put_header(EXECUTE, session, 3, 2);
    put_operation(1'b1, SCRATCH, 32'h0200);
    expect_header(MALFORMED, 0);
    exchange("count 2, 24 bytes");

    put_header(EXECUTE, session, 3, 1);
    put_operation(1'b1, SCRATCH, 32'h0100);
    pad_to(25);
    expect_header(MALFORMED, 0);
    exchange("count 1, 25 bytes");

    put_header(EXECUTE, session, 3, 0);
    put_operation(1'b1, SCRATCH, 32'h0000);
    expect_header(MALFORMED, 0);
    exchange("count 0, 24 bytes");

    put_header(EXECUTE, session, 3, 63);
    pad_to(528);
    expect_header(MALFORMED, 0);
    exchange("count 63, 528 bytes");

    // ------------------------------------------------------------------------
    // nothing of the above ran
    // ------------------------------------------------------------------------
    read_register(session, 3, SCRATCH_WRITES, value);
    check(value == 32, $sformatf("%0d scratch writes after the malformed requests, expected 32", value));
    read_register(session, 4, SCRATCH, value);
    check(value == 63, $sformatf("scratch word %h, expected the last write of request 1", value));

    open_session(32'h0000_9ABC, second);
    check(second[7:2] == session[7:2] + 6'd1,
          $sformatf("open count %0d after an open count of %0d and an over-long open", second[7:2], session[7:2]));

    read_register(session, 5, DROP_LENGTH, value);
    check(value == 0, $sformatf("DROP_LENGTH = %0d, expected 0", value));

    if (errors == 0) $display("PASS net_longrequest");
    else             $display("FAIL net_longrequest (%0d errors)", errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL net_longrequest (time-out)");
    $finish;
  end

endmodule
