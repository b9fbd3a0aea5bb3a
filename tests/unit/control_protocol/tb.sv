// ============================================================================
// tb.sv : register protocol sessions, replay, errors and resets
// ============================================================================

`timescale 1ps / 1ps

module tb;

  import blm_pkg::*;
  import control_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic ctrl_clk = 0, sample_clk = 0, sample_clk_q = 0, eth_tx_clk = 0, eth_rx_clk = 0;
  logic sdram_clk = 0, adc_a_sclk = 0, adc_b_sclk = 0;

  always #10000 ctrl_clk = ~ctrl_clk;
  initial begin #1111; forever #6250 sample_clk = ~sample_clk; end
  initial begin #4236; forever #6250 sample_clk_q = ~sample_clk_q; end
  initial begin #777;  forever #4000 eth_tx_clk = ~eth_tx_clk; end
  initial begin #2345; forever #4000 eth_rx_clk = ~eth_rx_clk; end
  initial begin #333;  forever #5000 sdram_clk = ~sdram_clk; end

  // ADC clocks are absent, so both ADC domains stay in reset

  logic [15:0] boot_count = 16'hB007;
  logic        local_locked = 1'b0;
  logic        sys_locked = 1'b0;

  // ==========================================================================
  // Control unit and domain stand-ins
  // ==========================================================================
  logic [2:0]    ctrl_reset, sample_reset, eth_tx_reset, eth_rx_reset, sdram_reset, adc_a_reset, adc_b_reset;
  logic          machine_select;
  logic [2:0]    sample_machine_selected;
  logic          rx_packet_valid = 1'b0;
  logic [7:0]    rx_packet_byte = '0;
  logic          rx_packet_last = 1'b0;
  logic          rx_packet_ready;
  logic [95:0]   rx_source = '0;
  logic          tx_packet_valid;
  logic [7:0]    tx_packet_byte;
  logic          tx_packet_last;
  logic          tx_packet_ready = 1'b0;
  logic [95:0]   tx_dest;
  logic          ctrl_reg_valid;
  bus_request_t  ctrl_reg_request;
  logic          sample_reg_valid, eth_reg_valid, sdram_reg_valid, adc_a_reg_valid, adc_b_reg_valid;
  bus_request_t  sample_reg_request, eth_reg_request, sdram_reg_request, adc_a_reg_request, adc_b_reg_request;
  logic          sample_reg_ready;
  bus_response_t sample_reg_response;

  control_top #(.VERSION(32'h0000_0102)) dut (
    .ctrl_clk, .sample_clk, .sample_clk_q, .eth_tx_clk, .eth_rx_clk, .sdram_clk, .adc_a_sclk, .adc_b_sclk,
    .sys_locked, .local_locked, .machine_locked(1'b0),
    .ctrl_reset, .sample_reset, .eth_tx_reset, .eth_rx_reset, .sdram_reset, .adc_a_reset, .adc_b_reset,
    .machine_select, .sample_machine_selected,
    .rx_packet_valid, .rx_packet_byte, .rx_packet_last, .rx_packet_ready, .rx_source,
    .tx_packet_valid, .tx_packet_byte, .tx_packet_last, .tx_packet_ready, .tx_dest,
    .ctrl_reg_valid, .ctrl_reg_request, .ctrl_reg_ready(1'b0), .ctrl_reg_response('0),
    .sample_reg_valid, .sample_reg_request, .sample_reg_ready, .sample_reg_response,
    .eth_reg_valid, .eth_reg_request, .eth_reg_ready(1'b0), .eth_reg_response('0),
    .sdram_reg_valid, .sdram_reg_request, .sdram_reg_ready(1'b0), .sdram_reg_response('0),
    .adc_a_reg_valid, .adc_a_reg_request, .adc_a_reg_ready(1'b0), .adc_a_reg_response('0),
    .adc_b_reg_valid, .adc_b_reg_request, .adc_b_reg_ready(1'b0), .adc_b_reg_response('0),
    .clock_ok(3'b111), .adc_a_aligned({3{1'b0}}), .adc_b_aligned({3{1'b0}}), .timing_unsync({3{1'b1}}), .boot_count);

  sample_unit unit (
    .clk(sample_clk), .reset(sample_reset[0]), .reg_valid(sample_reg_valid), .reg_request(sample_reg_request),
    .reg_ready(sample_reg_ready), .reg_response(sample_reg_response));

  // ==========================================================================
  // Packet buffers
  // ==========================================================================
  logic [7:0] request [1024];
  int         request_length;
  logic [7:0] response [1024];
  int         response_length;
  logic [7:0] expected [1024];
  int         expected_length;
  logic       answered;
  logic [95:0] answered_to;

  int errors = 0;
  int plant = 0;
  int seed = 1;

  function automatic void put_header(input logic [7:0] command, input logic [7:0] status,
                                     input logic [31:0] session, input logic [31:0] number,
                                     input logic [15:0] count);
    request[0] = 8'hB1; request[1] = 8'h0C; request[2] = command; request[3] = status;
    {request[4], request[5], request[6], request[7]}   = session;
    {request[8], request[9], request[10], request[11]} = number;
    {request[12], request[13]} = count;
    request[14] = 0; request[15] = 0;
    request_length = 16;
  endfunction

  function automatic void put_operation(input logic [7:0] kind, input logic [15:0] address,
                                        input logic [31:0] data);
    request[request_length]     = kind;
    request[request_length + 1] = 0;
    {request[request_length + 2], request[request_length + 3]} = address;
    {request[request_length + 4], request[request_length + 5], request[request_length + 6],
     request[request_length + 7]} = data;
    request_length += 8;
  endfunction

  // expected response: header, then operations filled in by expect_operation
  function automatic void expect_header(input logic [7:0] command, input logic [7:0] status,
                                        input logic [31:0] session, input logic [31:0] number,
                                        input logic [15:0] count);
    expected[0] = 8'hB1; expected[1] = 8'h0C; expected[2] = command | 8'h80; expected[3] = status;
    {expected[4], expected[5], expected[6], expected[7]}   = session;
    {expected[8], expected[9], expected[10], expected[11]} = number;
    {expected[12], expected[13]} = count;
    expected[14] = 0; expected[15] = 0;
    expected_length = 16;
  endfunction

  function automatic void expect_operation(input logic [7:0] kind, input logic [7:0] status,
                                           input logic [15:0] address, input logic [31:0] data);
    expected[expected_length]     = kind;
    expected[expected_length + 1] = status;
    {expected[expected_length + 2], expected[expected_length + 3]} = address;
    {expected[expected_length + 4], expected[expected_length + 5], expected[expected_length + 6],
     expected[expected_length + 7]} = data;
    expected_length += 8;
  endfunction

  // ==========================================================================
  // Network stand-in
  // ==========================================================================
  // Bytes go in with random gaps, and the response is taken with random
  // stalls, as the network unit does.
  task automatic send(input logic [95:0] source);
    for (int i = 0; i < request_length; i++) begin
      while ($urandom(seed) % 4 == 0) @(negedge ctrl_clk);
      rx_packet_valid = 1'b1;
      rx_packet_byte  = request[i];
      rx_packet_last  = (i == request_length - 1);
      rx_source       = i == 0 ? source : 96'hX;
      @(posedge ctrl_clk);
      while (!rx_packet_ready) @(posedge ctrl_clk);
      @(negedge ctrl_clk);
      rx_packet_valid = 1'b0;
      rx_packet_last  = 1'b0;
    end
  endtask

  logic collecting = 1'b0;

  initial forever begin
    @(negedge ctrl_clk);
    tx_packet_ready = ($urandom(seed) % 5) != 0;
  end

  always @(posedge ctrl_clk)
    if (tx_packet_valid && tx_packet_ready) begin
      if (!collecting) begin
        response_length = 0;
        answered_to     = tx_dest;
      end
      collecting = !tx_packet_last;
      response[response_length] = tx_packet_byte;
      response_length++;
      if (tx_packet_last) answered = 1'b1;
    end

  // send a request and wait for its answer, or for none
  task automatic exchange(input logic [95:0] source, output logic got);
    answered = 1'b0;
    send(source);
    for (int i = 0; i < 3000 && !answered; i++) @(posedge ctrl_clk);
    got = answered;
    if (got && answered_to !== source) begin
      $display("FAIL response sent to %h, not to the source %h", answered_to, source);
      errors++;
    end
  endtask

  task automatic check_response(input string what);
    logic got;
    logic same;
    exchange(96'h0200_0000_0001_0A00_0001_C350, got);
    if (plant != 0) expected[3] = expected[3] ^ 8'h1;
    same = got && response_length == expected_length;
    for (int i = 0; same && i < expected_length; i++) same = response[i] === expected[i];
    if (!same) begin
      $display("FAIL %s", what);
      $write("  got     ");
      if (got) for (int i = 0; i < response_length; i++) $write("%h", response[i]); else $write("no answer");
      $write("\n  expected ");
      for (int i = 0; i < expected_length; i++) $write("%h", expected[i]);
      $write("\n");
      errors++;
    end
  endtask

  task automatic check_silence(input string what);
    logic got;
    exchange(96'h0200_0000_0001_0A00_0001_C350, got);
    if (got || plant != 0) begin
      $display("FAIL %s: answered", what);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sessions
  // ==========================================================================
  logic [31:0] opened;

  // store area of a slot's kept response
  function automatic logic [2:0] kept_area(input logic [1:0] slot);
    logic [SESSIONS-1:0] banks;
    banks = dut.engine.bank;
    return {slot, banks[slot]};
  endfunction

  // Open and return the session number from the response. The response
  // echoes the nonce in the sequence number field (RP-6).
  logic [31:0] nonce = 32'h1234_5678;

  task automatic open_session(input string what, output logic [31:0] session);
    logic got;
    nonce = nonce + 32'h0101;
    put_header(CMD_OPEN, 0, 32'h0, nonce, 0);
    exchange(96'h0200_0000_0001_0A00_0001_C350, got);
    session = {response[4], response[5], response[6], response[7]};
    if (!got || response[2] !== 8'h81 || response[3] !== 8'h00
        || {response[8], response[9], response[10], response[11]} !== nonce || response_length != 16) begin
      $display("FAIL %s: open not answered as expected", what);
      errors++;
    end
  endtask

  // The last executed number of a slot, written into every table copy. The
  // carries of last + 1 across bytes need more requests than a run can take.
  task automatic set_last(input logic [1:0] slot, input logic [31:0] last);
    logic [SESSIONS * regproto_pkg::ENTRY_BITS - 1:0] entries;
    @(negedge ctrl_clk);
    entries = dut.engine.session_table.copy_a.entries;
    entries[regproto_pkg::ENTRY_BITS * slot + 32 +: 32] = last;
    dut.engine.session_table.copy_a.entries = entries;
    dut.engine.session_table.copy_b.entries = entries;
    dut.engine.session_table.copy_c.entries = entries;
  endtask

  function automatic logic [31:0] session_number(input logic [7:0] resets, input logic [5:0] opens,
                                                 input logic [1:0] slot);
    return {boot_count, resets, opens, slot};
  endfunction

  task automatic read_register(input logic [31:0] session, input logic [31:0] number,
                               input logic [15:0] address, output logic [31:0] value);
    logic got;
    put_header(CMD_EXEC, 0, session, number, 1);
    put_operation(0, address, 0);
    exchange(96'h0200_0000_0001_0A00_0001_C350, got);
    value = {response[20], response[21], response[22], response[23]};
    if (!got || response[17] !== OP_OK) begin
      $display("FAIL read of %h in session %h", address, session);
      errors++;
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  logic [31:0] session_a, session_b, session_c, session_d, session_e;
  logic [31:0] value;
  logic        got;

  initial begin
    if ($value$plusargs("plant=%d", plant)) $display("planted fault %0d", plant);
    repeat (5) @(posedge ctrl_clk);
    local_locked = 1'b1;
    sys_locked   = 1'b1;
    while (sample_reset[0] || ctrl_reset[0]) @(posedge ctrl_clk);
    repeat (10) @(posedge ctrl_clk);

    // ------------------------------------------------------------------------
    // open, execute, replay
    // ------------------------------------------------------------------------
    open_session("first open", session_a);
    if (session_a !== session_number(0, 0, 0)) begin
      $display("FAIL first session number %h", session_a);
      errors++;
    end

    put_header(CMD_EXEC, 0, session_a, 1, 4);
    put_operation(0, REG_IDENTITY, 0);
    put_operation(1, 16'h1080, 32'hDEAD_BEEF);
    put_operation(0, 16'h1080, 0);
    put_operation(0, REG_VERSION, 32'h5555_5555);
    expect_header(CMD_EXEC, ST_OK, session_a, 1, 4);
    expect_operation(0, OP_OK, REG_IDENTITY, 32'h424C_4D31);
    expect_operation(1, OP_OK, 16'h1080, 32'hDEAD_BEEF);
    expect_operation(0, OP_OK, 16'h1080, 32'hDEAD_BEEF);
    expect_operation(0, OP_OK, REG_VERSION, 32'h0000_0102);
    check_response("execute");
    check_response("replay of the last request");

    read_register(session_a, 2, 16'h1084, value);
    if (value !== 1) begin
      $display("FAIL replay executed again: %0d writes", value);
      errors++;
    end

    // ------------------------------------------------------------------------
    // sequence errors and unknown sessions
    // ------------------------------------------------------------------------
    put_header(CMD_EXEC, 0, session_a, 4, 1);
    put_operation(1, 16'h1080, 32'h1);
    expect_header(CMD_EXEC, ST_SEQUENCE, session_a, 4, 0);
    check_response("number ahead");

    put_header(CMD_EXEC, 0, session_a, 2, 1);
    put_operation(1, 16'h1080, 32'h1);
    expect_header(CMD_EXEC, ST_SEQUENCE, session_a, 2, 0);
    check_response("last number with another request");

    put_header(CMD_EXEC, 0, session_a, 1, 1);
    put_operation(1, 16'h1080, 32'h1);
    expect_header(CMD_EXEC, ST_SEQUENCE, session_a, 1, 0);
    check_response("older number");

    put_header(CMD_EXEC, 0, session_a ^ 32'h4, 3, 0);
    expect_header(CMD_EXEC, ST_BAD_SESSION, session_a ^ 32'h4, 3, 0);
    check_response("wrong open count");
    put_header(CMD_EXEC, 0, session_a ^ 32'h1, 3, 0);
    expect_header(CMD_EXEC, ST_BAD_SESSION, session_a ^ 32'h1, 3, 0);
    check_response("free slot");
    put_header(CMD_EXEC, 0, session_a ^ 32'h0001_0000, 3, 0);
    expect_header(CMD_EXEC, ST_BAD_SESSION, session_a ^ 32'h0001_0000, 3, 0);
    check_response("wrong boot count");

    read_register(session_a, 3, 16'h1084, value);
    if (value !== 1) begin
      $display("FAIL refused requests executed: %0d writes", value);
      errors++;
    end

    // ------------------------------------------------------------------------
    // the first failing operation stops the request
    // ------------------------------------------------------------------------
    put_header(CMD_EXEC, 0, session_a, 4, 4);
    put_operation(1, 16'h1080, 32'h0000_0011);
    put_operation(0, 16'h10F0, 32'h0000_0022);
    put_operation(1, 16'h1080, 32'h0000_0033);
    put_operation(0, REG_IDENTITY, 32'h0000_0044);
    expect_header(CMD_EXEC, ST_OK, session_a, 4, 4);
    expect_operation(1, OP_OK, 16'h1080, 32'h0000_0011);
    expect_operation(0, OP_NO_REGISTER, 16'h10F0, 32'h0000_0022);
    expect_operation(1, OP_NOT_EXECUTED, 16'h1080, 32'h0000_0033);
    expect_operation(0, OP_NOT_EXECUTED, REG_IDENTITY, 32'h0000_0044);
    check_response("stop at the first failure");

    put_header(CMD_EXEC, 0, session_a, 5, 3);
    put_operation(0, 16'h1080, 0);
    put_operation(0, 16'h5000, 0);
    put_operation(0, 16'h1080, 0);
    expect_header(CMD_EXEC, ST_OK, session_a, 5, 3);
    expect_operation(0, OP_OK, 16'h1080, 32'h0000_0011);
    expect_operation(0, OP_IN_RESET, 16'h5000, 0);
    expect_operation(0, OP_NOT_EXECUTED, 16'h1080, 0);
    check_response("domain in reset");

    put_header(CMD_EXEC, 0, session_a, 6, 1);
    put_operation(0, 16'h7000, 0);
    expect_header(CMD_EXEC, ST_OK, session_a, 6, 1);
    expect_operation(0, OP_NO_REGISTER, 16'h7000, 0);
    check_response("unknown domain");

    put_header(CMD_EXEC, 0, session_a, 7, 0);
    expect_header(CMD_EXEC, ST_OK, session_a, 7, 0);
    check_response("empty request");
    check_response("replay of an empty request");

    // ------------------------------------------------------------------------
    // malformed requests and datagrams that are not requests
    // ------------------------------------------------------------------------
    put_header(CMD_EXEC, 0, session_a, 8, 2);
    put_operation(1, 16'h1080, 32'h99);
    expect_header(CMD_EXEC, ST_MALFORMED, session_a, 8, 0);
    check_response("count larger than the operations");

    put_header(CMD_EXEC, 0, session_a, 8, 0);
    put_operation(1, 16'h1080, 32'h99);
    expect_header(CMD_EXEC, ST_MALFORMED, session_a, 8, 0);
    check_response("operations beyond the count");

    put_header(CMD_EXEC, 0, session_a, 8, 65);
    for (int i = 0; i < 65; i++) put_operation(0, 16'h1080, 0);
    expect_header(CMD_EXEC, ST_MALFORMED, session_a, 8, 0);
    check_response("65 operations");

    put_header(CMD_EXEC, 0, session_a, 8, 2);
    put_operation(1, 16'h1080, 32'h99);
    put_operation(2, 16'h1080, 32'h99);
    expect_header(CMD_EXEC, ST_MALFORMED, session_a, 8, 0);
    check_response("operation type 2");

    put_header(CMD_EXEC, 0, session_a, 8, 2);
    put_operation(1, 16'h1080, 32'h99);
    put_operation(0, 16'h1082, 32'h99);
    expect_header(CMD_EXEC, ST_MALFORMED, session_a, 8, 0);
    check_response("address not a multiple of 4");

    put_header(8'h05, 0, session_a, 8, 0);
    expect_header(8'h05, ST_MALFORMED, session_a, 8, 0);
    check_response("unknown command");

    put_header(CMD_EXEC, 0, session_a, 8, 0);
    request_length = 15;
    check_silence("short header");
    put_header(CMD_EXEC, 0, session_a, 8, 0);
    request[1] = 8'h0D;
    check_silence("bad magic");
    put_header(CMD_EXEC | CMD_REPLY, 0, session_a, 8, 0);
    check_silence("response sent to the card");

    read_register(session_a, 8, 16'h1084, value);
    if (value !== 2) begin
      $display("FAIL malformed requests executed: %0d writes", value);
      errors++;
    end

    // full size request
    put_header(CMD_EXEC, 0, session_a, 9, 64);
    for (int i = 0; i < 64; i++) put_operation(i % 2, 16'h1080, i);
    expect_header(CMD_EXEC, ST_OK, session_a, 9, 64);
    for (int i = 0; i < 64; i++) expect_operation(i % 2, OP_OK, 16'h1080, i % 2 ? i : (i == 0 ? 32'h11 : i - 1));
    check_response("64 operations");
    check_response("replay of 64 operations");

    // ------------------------------------------------------------------------
    // close
    // ------------------------------------------------------------------------
    put_header(CMD_CLOSE, 0, session_a, 0, 0);
    expect_header(CMD_CLOSE, ST_OK, session_a, 0, 0);
    check_response("close");
    put_header(CMD_EXEC, 0, session_a, 10, 0);
    expect_header(CMD_EXEC, ST_BAD_SESSION, session_a, 10, 0);
    check_response("execute after close");
    put_header(CMD_CLOSE, 0, session_a, 0, 0);
    expect_header(CMD_CLOSE, ST_BAD_SESSION, session_a, 0, 0);
    check_response("second close");

    // ------------------------------------------------------------------------
    // free slots first, then the least recently used one
    // ------------------------------------------------------------------------
    open_session("open b", session_b);
    open_session("open c", session_c);
    open_session("open d", session_d);
    open_session("open e", session_e);
    if (session_b !== session_number(0, 1, 0) || session_c !== session_number(0, 2, 1)
        || session_d !== session_number(0, 3, 2) || session_e !== session_number(0, 4, 3)) begin
      $display("FAIL slots of four opens: %h %h %h %h", session_b, session_c, session_d, session_e);
      errors++;
    end
    read_register(session_b, 1, REG_IDENTITY, value);
    read_register(session_d, 1, REG_IDENTITY, value);
    read_register(session_c, 1, REG_IDENTITY, value);
    open_session("open into the least recently used slot", opened);
    if (opened !== session_number(0, 5, 3)) begin
      $display("FAIL eviction took %h, expected slot 3 of session %h", opened, session_e);
      errors++;
    end
    put_header(CMD_EXEC, 0, session_e, 1, 0);
    expect_header(CMD_EXEC, ST_BAD_SESSION, session_e, 1, 0);
    check_response("evicted session");
    read_register(session_b, 2, REG_IDENTITY, value);
    open_session("second eviction", opened);
    if (opened !== session_number(0, 6, 2)) begin
      $display("FAIL second eviction took %h", opened);
      errors++;
    end

    // ------------------------------------------------------------------------
    // R1: a delayed copy of a re-arm after the next request
    // ------------------------------------------------------------------------
    read_register(session_c, 2, 16'h1050, value);
    put_header(CMD_EXEC, 0, session_c, 3, 1);
    put_operation(1, 16'h104C, value);
    expect_header(CMD_EXEC, ST_OK, session_c, 3, 1);
    expect_operation(1, OP_OK, 16'h104C, value);
    check_response("re-arm 41");
    check_response("re-arm 41 retried");
    read_register(session_c, 4, 16'h1050, value);
    put_header(CMD_EXEC, 0, session_c, 3, 1);
    put_operation(1, 16'h104C, value - 1);
    expect_header(CMD_EXEC, ST_SEQUENCE, session_c, 3, 0);
    check_response("delayed copy of re-arm 41");
    read_register(session_c, 5, 16'h1050, value);
    if (value !== 1) begin
      $display("FAIL re-arm count %0d after the delayed copy", value);
      errors++;
    end

    // a second client that also numbers from 1 is not skipped
    put_header(CMD_EXEC, 0, session_b, 3, 1);
    put_operation(1, 16'h1080, 32'hB0B0);
    expect_header(CMD_EXEC, ST_OK, session_b, 3, 1);
    expect_operation(1, OP_OK, 16'h1080, 32'hB0B0);
    check_response("session b");
    open_session("another client", opened);
    put_header(CMD_EXEC, 0, opened, 1, 1);
    put_operation(1, 16'h1080, 32'hB0B0);
    expect_header(CMD_EXEC, ST_OK, opened, 1, 1);
    expect_operation(1, OP_OK, 16'h1080, 32'hB0B0);
    check_response("second client, same numbers and request");

    // ------------------------------------------------------------------------
    // store scrub: one corrected word, then a withdrawn response
    // ------------------------------------------------------------------------
    put_header(CMD_EXEC, 0, opened, 2, 2);
    put_operation(0, REG_IDENTITY, 0);
    put_operation(0, REG_VERSION, 0);
    expect_header(CMD_EXEC, ST_OK, opened, 2, 2);
    expect_operation(0, OP_OK, REG_IDENTITY, 32'h424C_4D31);
    expect_operation(0, OP_OK, REG_VERSION, 32'h0000_0102);
    check_response("kept for the scrub");
    begin
      logic [8:0] word;
      word = {kept_area(opened[1:0]), 6'd1};
      dut.engine.store.ram.memory[word] = dut.engine.store.ram.memory[word] ^ 57'h8;
      repeat (1200) @(posedge ctrl_clk);
      check_response("replay after a corrected word");
      read_register(session_b, 4, REG_STORE_ERRORS, value);
      if (value !== 32'h0001) begin
        $display("FAIL store errors %h after one single error", value);
        errors++;
      end
      word = {kept_area(session_b[1:0]), 6'd0};
      dut.engine.store.ram.memory[word] = dut.engine.store.ram.memory[word] ^ 57'h30;
      repeat (1200) @(posedge ctrl_clk);
      put_header(CMD_EXEC, 0, session_b, 4, 1);
      put_operation(0, REG_STORE_ERRORS, 0);
      expect_header(CMD_EXEC, ST_SEQUENCE, session_b, 4, 0);
      check_response("retry after an uncorrectable word");
    end

    // ------------------------------------------------------------------------
    // domain resets through the registers (RP-2)
    // ------------------------------------------------------------------------
    put_header(CMD_EXEC, 0, session_c, 6, 1);
    put_operation(1, REG_DOMAIN_RESET, 32'h2);
    expect_header(CMD_EXEC, ST_OK, session_c, 6, 1);
    expect_operation(1, OP_OK, REG_DOMAIN_RESET, 32'h2);
    check_response("sample domain reset, answered");
    while (!sample_reset[0]) @(posedge ctrl_clk);
    while (dut.sample_bridge.far_seen[0][2]) @(posedge ctrl_clk);
    put_header(CMD_EXEC, 0, session_c, 7, 0);
    expect_header(CMD_EXEC, ST_BAD_SESSION, session_c, 7, 0);
    check_response("session after a sample reset");
    open_session("open after a sample reset", opened);
    if (opened[15:8] !== 8'd1 || opened[1:0] !== 2'd0) begin
      $display("FAIL session %h after a sample reset, expected reset count 1 in slot 0", opened);
      errors++;
    end
    read_register(opened, 1, 16'h1050, value);
    if (value !== 0) begin
      $display("FAIL re-arm count %0d after a sample reset", value);
      errors++;
    end

    put_header(CMD_EXEC, 0, opened, 2, 1);
    put_operation(1, REG_DOMAIN_RESET, 32'h4);
    expect_header(CMD_EXEC, ST_OK, opened, 2, 1);
    expect_operation(1, OP_OK, REG_DOMAIN_RESET, 32'h4);
    check_response("eth domain reset, answered");
    while (!eth_tx_reset[0]) @(posedge ctrl_clk);
    while (eth_tx_reset[0]) @(posedge ctrl_clk);
    put_header(CMD_EXEC, 0, opened, 3, 0);
    expect_header(CMD_EXEC, ST_BAD_SESSION, opened, 3, 0);
    check_response("session after an eth reset");
    open_session("open after an eth reset", opened);
    if (opened[15:8] !== 8'd2 || opened[1:0] !== 2'd0) begin
      $display("FAIL session %h after an eth reset, expected reset count 2 in slot 0", opened);
      errors++;
    end

    put_header(CMD_EXEC, 0, opened, 1, 1);
    put_operation(1, REG_DOMAIN_RESET, 32'h1);
    expect_header(CMD_EXEC, ST_OK, opened, 1, 1);
    expect_operation(1, OP_OK, REG_DOMAIN_RESET, 32'h1);
    check_response("ctrl domain reset, answered");
    while (!ctrl_reset[0]) @(posedge ctrl_clk);
    while (ctrl_reset[0]) @(posedge ctrl_clk);
    put_header(CMD_EXEC, 0, opened, 1, 1);
    put_operation(1, REG_DOMAIN_RESET, 32'h1);
    expect_header(CMD_EXEC, ST_BAD_SESSION, opened, 1, 0);
    check_response("retry of the ctrl reset request");
    open_session("open after a ctrl reset", opened);
    if (opened !== session_number(3, 0, 0)) begin
      $display("FAIL session %h after a ctrl reset", opened);
      errors++;
    end
    read_register(opened, 1, REG_RESET_COUNT, value);
    if (value !== 3) begin
      $display("FAIL reset count %0d", value);
      errors++;
    end

    // a new boot count
    boot_count = boot_count + 1;
    put_header(CMD_EXEC, 0, opened, 2, 0);
    expect_header(CMD_EXEC, ST_BAD_SESSION, opened, 2, 0);
    check_response("session from before a boot count change");

    // ------------------------------------------------------------------------
    // last + 1 across byte carries, and the wrap
    // ------------------------------------------------------------------------
    open_session("open for the carries", opened);
    begin
      logic [31:0] lasts [5];
      logic [31:0] uncarried;
      lasts = '{32'h0000_00FF, 32'h0000_FFFF, 32'h12FF_FFFF, 32'hFFFF_FFFF, 32'h00FF_00FF};
      foreach (lasts[i]) begin
        set_last(opened[1:0], lasts[i]);
        uncarried = {lasts[i][31:8], lasts[i][7:0] + 8'd1};
        put_header(CMD_EXEC, 0, opened, uncarried, 0);
        expect_header(CMD_EXEC, ST_SEQUENCE, opened, uncarried, 0);
        check_response($sformatf("low byte of %h + 1 without its carry", lasts[i]));
        put_header(CMD_EXEC, 0, opened, lasts[i] + 32'd1, 0);
        expect_header(CMD_EXEC, ST_OK, opened, lasts[i] + 32'd1, 0);
        check_response($sformatf("next number after %h", lasts[i]));
        check_response($sformatf("replay of the number after %h", lasts[i]));
      end
    end

    if (errors == 0) $display("register protocol as specified");
    else $display("%0d errors", errors);
    $finish;
  end

  initial begin
    #1_000_000_000;
    $display("FAIL time-out of the testbench");
    $finish;
  end

endmodule
