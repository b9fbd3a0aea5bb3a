// ============================================================================
// net_cases.svh : network unit test scenarios
// ============================================================================

// ----------------------------------------------------------------------------
// ARP request and reply
// ----------------------------------------------------------------------------
task automatic test_arp();
  int index;

  // request for the card
  build_arp(CARD_IP);
  phy.send_frame();
  wait_frames(1, 20);
  index = 0;
  check(phy.frame_fcs_ok[index] && phy.frame_preamble_ok[index], "ARP reply framing");
  check(phy.frame_length[index] == 60, $sformatf("ARP reply length %0d", phy.frame_length[index]));
  check(get48(index, 0) == HOST_MAC, "ARP reply destination");
  check(get48(index, 6) == CARD_MAC, "ARP reply source");
  check(get16(index, 12) == 16'h0806, "ARP ethertype");
  check(get32(index, 14) == 32'h0001_0800, "ARP hardware and protocol types");
  check(get32(index, 18) == 32'h0604_0002, "ARP sizes and reply operation");
  check(get48(index, 22) == CARD_MAC, "ARP sender MAC");
  check(get32(index, 28) == (plant ? CARD_IP ^ 32'h1 : CARD_IP), "ARP sender IP");
  check(get48(index, 32) == HOST_MAC, "ARP target MAC");
  check(get32(index, 38) == HOST_IP, "ARP target IP");
  for (int i = 42; i < 60; i++) check(phy.frames[index][i] == 8'h00, "ARP padding");

  // request for another address, and a reply from someone else
  build_arp(32'hC0A8_0114);
  phy.send_frame();
  build_arp(CARD_IP, 16'd2);
  phy.send_frame();
  expect_no_frame(1, 10);

  // new card address reaches the receive side
  card_ip = 32'hC0A8_014D;
  reg_write(16'h2008, card_ip);
  repeat (10) @(posedge eth_tx_clk);
  build_arp(CARD_IP);
  phy.send_frame();
  build_arp(card_ip);
  phy.send_frame();
  wait_frames(2, 20);
  check(get32(1, 28) == card_ip, "ARP reply with the new card IP");
  expect_no_frame(2, 5);

  settle_counters();
  expect_register(16'h2048, 2, "REPLIES_SENT");
  expect_register(16'h204C, 5, "FRAMES_RECEIVED");
  expect_register(16'h2050, 0, "FCS_ERRORS");
endtask

// ----------------------------------------------------------------------------
// ICMP echo
// ----------------------------------------------------------------------------
task automatic check_echo_reply(input int index, input int data_length, input int seed);
  check_ip_frame(index, HOST_MAC, HOST_IP, 8'd1, 28 + data_length);
  check(phy.frames[index][34] == 8'd0 && phy.frames[index][35] == 8'd0, "echo reply type and code");
  check(frame_sum(index, 34, 8 + data_length, 0) == (plant ? 16'hFFFE : 16'hFFFF), "echo reply checksum");
  check(get16(index, 38) == 16'(16'h4000 + seed) && get16(index, 40) == 16'(seed), "echo identifier and sequence");
  for (int i = 0; i < data_length; i++)
    if (phy.frames[index][42 + i] != payload_pattern(seed, i)) begin
      check(1'b0, $sformatf("echo data byte %0d", i));
      break;
    end
endtask

task automatic test_icmp();
  build_echo(56, 1);
  phy.send_frame();
  wait_frames(1, 20);
  check_echo_reply(0, 56, 1);

  build_echo(0, 2);
  phy.send_frame();
  wait_frames(2, 20);
  check_echo_reply(1, 0, 2);

  build_echo(1472, 3);
  phy.send_frame();
  wait_frames(3, 40);
  check_echo_reply(2, 1472, 3);

  // two back to back, the second while the first is still queued
  build_echo(1000, 4);
  phy.send_frame();
  build_echo(999, 5);
  phy.send_frame();
  wait_frames(5, 60);
  check_echo_reply(3, 1000, 4);
  check_echo_reply(4, 999, 5);

  // too long for a frame, and a bad checksum
  build_echo(1473, 6);
  phy.send_frame();
  build_echo(100, 7, 1'b1);
  phy.send_frame();
  expect_no_frame(5, 20);

  settle_counters();
  expect_register(16'h2048, 5, "REPLIES_SENT");
  expect_register(16'h2054, 1, "DROP_LENGTH");
  expect_register(16'h2058, 1, "DROP_HEADER");
endtask

// ----------------------------------------------------------------------------
// ICMP echo reply checksum
// ----------------------------------------------------------------------------
// Echo request with its own identifier, sequence and data, all zero for a
// negative seed. The checksum is computed unless a value is forced.
task automatic build_echo_fields(input logic [15:0] identifier, input logic [15:0] sequence_number,
                                 input int data_length, input int seed, input bit force_checksum = 1'b0,
                                 input logic [15:0] forced = 16'h0000);
  build_ethernet(CARD_MAC, 16'h0800);
  build_ip(28 + data_length, 8'd1, card_ip, 8'h45, 16'h0000, 1'b0);
  put8(34, 8'd8);
  put8(35, 8'd0);
  put16(36, 16'h0000);
  put16(38, identifier);
  put16(40, sequence_number);
  for (int i = 0; i < data_length; i++) put8(42 + i, seed < 0 ? 8'h00 : payload_pattern(seed, i));
  put16(36, force_checksum ? forced : ~send_sum(34, 8 + data_length, 0));
  pad_to_minimum(42 + data_length);
endtask

// The reply must verify as a whole (folded sum 0xFFFF) and carry the
// identifier, sequence and data of the request still in the send buffer.
task automatic check_echo_sum(input int index, input int data_length, input string label);
  logic [15:0] sum;
  check_ip_frame(index, HOST_MAC, HOST_IP, 8'd1, 28 + data_length);
  index = index % phy.MAX_FRAMES;
  check(phy.frames[index][34] == 8'd0 && phy.frames[index][35] == 8'd0, {label, ": reply type and code"});
  sum = frame_sum(index, 34, 8 + data_length, 0);
  check(sum == (plant ? 16'hFFFE : 16'hFFFF),
        $sformatf("%s: reply checksum field %h, folded sum %h", label, get16(index, 36), sum));
  for (int i = 38; i < 42 + data_length; i++)
    if (phy.frames[index][i] != phy.send_buffer[i]) begin
      check(1'b0, $sformatf("%s: reply byte %0d = %h, request %h", label, i, phy.frames[index][i],
                            phy.send_buffer[i]));
      break;
    end
endtask

task automatic echo_case(input logic [15:0] identifier, input logic [15:0] sequence_number,
                         input int data_length, input int seed, input string label,
                         input bit force_checksum = 1'b0, input logic [15:0] forced = 16'h0000);
  int frames_before;
  frames_before = phy.received_frames;
  build_echo_fields(identifier, sequence_number, data_length, seed, force_checksum, forced);
  phy.send_frame();
  wait_frames(frames_before + 1, 40);
  if (phy.received_frames > frames_before) check_echo_sum(frames_before, data_length, label);
endtask

task automatic test_echo_sum();
  int replies;
  int length;

  // All-zero reply: the request checksum is 0xF7FF and the only checksum
  // that verifies is 0xFFFF, never 0x0000.
  build_echo_fields(16'h0000, 16'h0000, 0, -1);
  check({phy.send_buffer[36], phy.send_buffer[37]} == 16'hF7FF, "all-zero request checksum");
  for (int i = 0; i < 3; i++) begin
    length = (i == 0) ? 0 : (i == 1) ? 8 : 56;
    echo_case(16'h0000, 16'h0000, length, -1, $sformatf("all-zero echo, %0d data bytes", length));
    check(get16(phy.received_frames - 1, 36) == 16'hFFFF,
          $sformatf("all-zero echo, %0d data bytes: reply checksum %h, expected ffff", length,
                    get16(phy.received_frames - 1, 36)));
  end

  // reply words that sum to 0xFFFF, where 0x0000 and 0xFFFF both verify
  echo_case(16'hFFFF, 16'hFFFF, 0, -1, "identifier and sequence ffff");

  // request checksum 0x0000 and its other form 0xFFFF
  echo_case(16'hF7FF, 16'h0000, 0, -1, "request checksum 0000");
  echo_case(16'hF7FF, 16'h0000, 0, -1, "request checksum ffff", 1'b1, 16'hFFFF);

  // ordinary requests, odd and even lengths
  for (int i = 0; i < 16; i++) begin
    length = (i < 4) ? i : $urandom_range(0, 300);
    echo_case(16'($urandom), 16'($urandom), length, 40 + i, $sformatf("echo %0d, %0d data bytes", i, length));
  end

  replies = 3 + 3 + 16;
  settle_counters();
  expect_register(16'h2048, replies, "REPLIES_SENT");
  expect_register(16'h2058, 0, "DROP_HEADER");
  $display("echo_sum: %0d replies checked", replies);
endtask

// ----------------------------------------------------------------------------
// UDP to the register protocol port
// ----------------------------------------------------------------------------
task automatic test_udp_rx();
  build_udp(REG_UDP_PORT, 40, 1);
  phy.send_frame();
  wait_packets(1, 40);
  check_packet(0, plant ? 41 : 40, 1, HOST_PORT);

  // largest request, and three back to back with the engine stalling
  stall_percent = 60;
  build_udp(REG_UDP_PORT, 528, 2);
  phy.send_frame();
  wait_packets(2, 80);
  check_packet(1, 528, 2, HOST_PORT);
  for (int i = 0; i < 3; i++) begin
    build_udp(REG_UDP_PORT, 500 + i, 10 + i);
    phy.send_frame();
  end
  wait_packets(5, 200);
  for (int i = 0; i < 3; i++) check_packet(2 + i, 500 + i, 10 + i, HOST_PORT);
  stall_percent = 0;

  // longer than any request, cut to 17 bytes
  build_udp(REG_UDP_PORT, 529, 3);
  phy.send_frame();
  build_udp(REG_UDP_PORT, 1472, 21);
  phy.send_frame();
  wait_packets(7, 80);
  check_packet(5, 17, 3, HOST_PORT);
  check_packet(6, 17, 21, HOST_PORT);

  // refused datagrams
  build_udp(REG_UDP_PORT, 0, 3);                       phy.send_frame();   // length
  build_udp(16'd50002, 20, 4);                          phy.send_frame();   // port
  build_udp(REG_UDP_PORT, 20, 5, 8'h46);                phy.send_frame();   // options
  build_udp(REG_UDP_PORT, 20, 6, 8'h45, 16'h2000);      phy.send_frame();   // fragment
  build_udp(REG_UDP_PORT, 20, 7, 8'h45, 16'h4000, 1);   phy.send_frame();   // IP checksum
  build_udp(REG_UDP_PORT, 20, 8, 8'h45, 16'h4000, 0, 1); phy.send_frame();  // UDP checksum
  build_udp(REG_UDP_PORT, 20, 9, 8'h45, 16'h4000, 0, 0, 48'h02_00_00_00_00_99);
  phy.send_frame();                                                         // other MAC

  // zero UDP checksum is accepted
  build_udp(REG_UDP_PORT, 33, 20);
  put16(40, 16'h0000);
  phy.send_frame();
  wait_packets(8, 40);
  check(packet_count == 8, $sformatf("%0d packets delivered, expected 8", packet_count));
  check_packet(7, 33, 20, HOST_PORT);

  settle_counters();
  expect_register(16'h204C, 15, "FRAMES_RECEIVED");
  expect_register(16'h2054, 1, "DROP_LENGTH");
  expect_register(16'h2058, 4, "DROP_HEADER");
  expect_register(16'h2060, 1, "DROP_PORT");
  expect_register(16'h2064, 0, "DROP_FULL");
  check(phy.received_frames == 0, "no frame sent for received datagrams");
endtask

// ----------------------------------------------------------------------------
// Responses from the engine
// ----------------------------------------------------------------------------
task automatic test_response();
  logic [95:0] destination;
  destination = {HOST_MAC, HOST_IP, HOST_PORT};

  send_response(destination, 100, 1);
  wait_frames(1, 20);
  check_response_frame(0, plant ? 101 : 100, 1);

  send_response(destination, 10, 2, 0);
  wait_frames(2, 20);
  check_response_frame(1, 10, 2);

  send_response(destination, 528, 3);
  wait_frames(3, 40);
  check_response_frame(2, 528, 3);

  // too long: taken to its last byte and dropped
  send_response(destination, 600, 4, 0);
  send_response(destination, 1, 5, 0);
  wait_frames(4, 20);
  check_response_frame(3, 1, 5);
  expect_no_frame(4, 10);

  settle_counters();
  expect_register(16'h2044, 4, "RESPONSES_SENT");
  expect_register(16'h2068, 1, "DROP_RESPONSE");
endtask

// ----------------------------------------------------------------------------
// Event datagrams at full rate, with responses and replies between them
// ----------------------------------------------------------------------------
task automatic test_events();
  int  first;
  int  response_frame;
  int  echo_frame;
  int  number;
  time queued;

  set_event_destination();

  // eight back to back
  event_available = 8;
  wait_frames(8, 100);
  repeat (20) @(posedge eth_tx_clk);
  check(event_done == 8, $sformatf("%0d tx_frame_done strobes", event_done));
  for (int i = 0; i < 8; i++) check_event_frame(i, i);
  for (int i = 1; i < 8; i++)
    check(phy.frame_gap[i] == (plant ? 13 : 12), $sformatf("gap before event frame %0d is %0d bytes", i, phy.frame_gap[i]));
  check(phy.frame_end_time[7] - phy.frame_end_time[0] == 7 * 1122 * 8000,
        $sformatf("event period %0t", (phy.frame_end_time[7] - phy.frame_end_time[0]) / 7));

  // a response and an echo queued while events stream
  first = phy.received_frames;
  event_available = 8;
  repeat (300) @(posedge eth_tx_clk);
  fork
    begin
      send_response({HOST_MAC, HOST_IP, HOST_PORT}, 200, 9, 0);
      queued = $time;
    end
    begin
      build_echo(300, 8);
      phy.send_frame();
    end
  join
  wait_frames(first + 10, 200);
  repeat (20) @(posedge eth_tx_clk);

  response_frame = -1;
  echo_frame     = -1;
  number         = 8;
  for (int i = first; i < first + 10; i++) begin
    if (get16(i, 34) == REG_UDP_PORT && get48(i, 0) == HOST_MAC) begin
      response_frame = i;
      check_response_frame(i, 200, 9);
    end else if (phy.frames[i][23] == 8'd1) begin
      echo_frame = i;
      check_echo_reply(i, 300, 8);
    end else begin
      check_event_frame(i, number);
      number++;
    end
  end
  check(number == 16, $sformatf("%0d event frames", number));
  check(response_frame >= 0 && echo_frame >= 0, "response and echo reply among the events");
  if (response_frame >= 0)
    check(phy.frame_end_time[response_frame] - queued < 2 * 1122 * 8000,
          "response waited for more than one event datagram");
  check(event_done == 16, $sformatf("%0d tx_frame_done strobes", event_done));

  expect_register(16'h2040, 16, "DATAGRAMS_SENT");
  expect_register(16'h2044, 1, "RESPONSES_SENT");
  expect_register(16'h2048, 1, "REPLIES_SENT");
endtask

// ----------------------------------------------------------------------------
// Bad frames
// ----------------------------------------------------------------------------
task automatic test_bad_fcs();
  build_udp(REG_UDP_PORT, 64, 1);
  phy.send_frame(1'b1);
  build_arp(CARD_IP);
  phy.send_frame(1'b1);
  build_udp(REG_UDP_PORT, 64, 2);
  phy.send_frame(1'b0, 30);
  build_udp(REG_UDP_PORT, 64, 3);
  phy.send_frame();
  wait_packets(1, 40);
  repeat (200) @(posedge ctrl_clk);
  check(packet_count == 1, $sformatf("%0d packets delivered, expected 1", packet_count));
  check_packet(0, 64, 3, HOST_PORT);
  check(phy.received_frames == 0, "reply to a bad frame");

  settle_counters();
  expect_register(16'h2050, plant ? 2 : 3, "FCS_ERRORS");
  expect_register(16'h204C, 1, "FRAMES_RECEIVED");
endtask

// ----------------------------------------------------------------------------
// Domain resets in mid-traffic
// ----------------------------------------------------------------------------
task automatic test_reset();
  logic [31:0] value;
  logic [7:0]  status;
  int          frames;
  int          packets;

  set_event_destination();
  reg_write(16'h2004, 32'h0000_0001);

  // ==== receive reset in the middle of a frame
  build_udp(REG_UDP_PORT, 400, 1);
  fork
    phy.send_frame();
    begin
      repeat (200) @(posedge eth_rx_clk);
      rx_reset_request = 1'b1;
      repeat (4) @(posedge eth_rx_clk);
      rx_reset_request = 1'b0;
    end
  join
  build_udp(REG_UDP_PORT, 50, 2);
  phy.send_frame();
  wait_packets(1, 40);
  repeat (100) @(posedge ctrl_clk);
  check(packet_count == 1, $sformatf("%0d packets after receive reset, expected 1", packet_count));
  check_packet(0, plant ? 51 : 50, 2, HOST_PORT);

  // frame in the first cycle after the reset ends
  rx_reset_request = 1'b1;
  repeat (4) @(posedge eth_rx_clk);
  rx_reset_request = 1'b0;
  build_udp(REG_UDP_PORT, 60, 3);
  while (eth_rx_reset[0]) @(posedge eth_rx_clk);
  phy.send_frame();
  wait_packets(2, 40);
  check_packet(1, 60, 3, HOST_PORT);

  // ==== transmit reset in the middle of an event datagram
  event_available = 3;
  while (event_reads < 500) @(posedge eth_tx_clk);
  frames = phy.received_frames;
  tx_reset_request = 1'b1;
  repeat (6) @(posedge eth_tx_clk);
  check(tx_byte_read_copies === 3'b000 && reg_ready !== 1'b1, "transmit ports quiet in reset");
  tx_reset_request = 1'b0;
  while (eth_tx_reset[0]) @(posedge eth_tx_clk);

  // register access in the first cycle after the reset
  reg_valid           <= 1'b1;
  reg_request.write   <= 1'b0;
  reg_request.address <= 16'h2004;
  reg_request.master  <= 3'd0;
  @(posedge eth_tx_clk);
  reg_valid <= 1'b0;
  @(posedge eth_tx_clk);
  check(reg_ready === 1'b1 && reg_response.data == 32'h0000_0001,
        "MAC setting kept through the transmit reset");

  wait_frames(frames + 4, 100);
  repeat (20) @(posedge eth_tx_clk);
  check(!phy.frame_fcs_ok[frames % phy.MAX_FRAMES], "cut event frame must fail its FCS");
  for (int i = 0; i < 3; i++) check_event_frame(frames + 1 + i, i);
  check(event_done == 3, $sformatf("%0d tx_frame_done strobes", event_done));
  expect_register(16'h2040, 3, "DATAGRAMS_SENT after transmit reset");

  // ==== event buffer reset in the middle of a datagram
  frames = phy.received_frames;
  event_available = 2;
  while (event_reads < 300) @(posedge eth_tx_clk);
  event_reset = 1'b1;
  repeat (20) @(posedge eth_tx_clk);
  event_reset = 1'b0;
  wait_frames(frames + 3, 100);
  repeat (20) @(posedge eth_tx_clk);
  check(!phy.frame_fcs_ok[frames % phy.MAX_FRAMES], "datagram under a buffer reset must fail its FCS");
  check_event_frame(frames + 1, 3);
  check_event_frame(frames + 2, 4);
  check(event_done == 5, $sformatf("%0d tx_frame_done strobes", event_done));
  expect_register(16'h2040, 5, "DATAGRAMS_SENT after buffer reset");

  // ==== control reset while a response is queued
  frames = phy.received_frames;
  fork
    send_response({HOST_MAC, HOST_IP, HOST_PORT}, 400, 5, 50);
    begin
      repeat (300) @(posedge ctrl_clk);
      ctrl_reset_request = 1'b1;
      response_abort     = 1'b1;
      repeat (4) @(posedge ctrl_clk);
      ctrl_reset_request = 1'b0;
    end
  join
  response_abort = 1'b0;
  while (ctrl_reset[0]) @(posedge ctrl_clk);
  send_response({HOST_MAC, HOST_IP, HOST_PORT}, 50, 6, 0);
  wait_frames(frames + 1, 20);
  expect_no_frame(frames + 1, 10);
  check_response_frame(frames, 50, 6);

  // control reset with a packet waiting for the engine
  packets = packet_count;
  stall_percent = 100;
  build_udp(REG_UDP_PORT, 80, 7);
  phy.send_frame();
  repeat (100) @(posedge ctrl_clk);
  ctrl_reset_request = 1'b1;
  repeat (4) @(posedge ctrl_clk);
  ctrl_reset_request = 1'b0;
  stall_percent = 0;
  build_udp(REG_UDP_PORT, 90, 8);
  phy.send_frame();
  wait_packets(packets + 1, 40);
  repeat (100) @(posedge ctrl_clk);
  check(packet_count == packets + 1, "cleared packet delivered after control reset");
  check_packet(packets, 90, 8, HOST_PORT);

  // ==== receive reset while an echo reply is being sent
  frames = phy.received_frames;
  build_echo(1400, 9);
  phy.send_frame();
  while (!dut.rgmii_tx_ctl) @(posedge eth_tx_clk);
  repeat (300) @(posedge eth_tx_clk);
  rx_reset_request = 1'b1;
  repeat (4) @(posedge eth_rx_clk);
  rx_reset_request = 1'b0;
  wait_frames(frames + 1, 40);
  check_echo_reply(frames, 1400, 9);
endtask

// ----------------------------------------------------------------------------
// Queue SECDED and scrubbing
// ----------------------------------------------------------------------------
task automatic test_ecc();
  logic [29:0] original [2];
  logic [31:0] value;
  int          frames;

  // single errors in a waiting request, found by the scrubber
  stall_percent = 100;
  build_udp(REG_UDP_PORT, 100, 1);
  phy.send_frame();
  repeat (200) @(posedge eth_rx_clk);
  original[0] = dut.core.request_queue.memory[10];
  original[1] = dut.core.request_queue.memory[12];
  dut.core.request_queue.memory[10] = original[0] ^ 30'h0000_0008;
  dut.core.request_queue.memory[12] = original[1] ^ 30'h2000_0000;
  repeat (12000) @(posedge eth_rx_clk);
  check(dut.core.request_queue.memory[10] == original[0], "scrubber left a data bit error");
  check(dut.core.request_queue.memory[12] == original[1], "scrubber left a check bit error");
  settle_counters();
  reg_read(16'h206C, value);
  check(value[7:0] == (plant ? 8'd3 : 8'd2), $sformatf("receive scrubber corrections %0d", value[7:0]));
  stall_percent = 0;
  wait_packets(1, 40);
  check_packet(0, 100, 1, HOST_PORT);

  // a single error corrected on the read path
  stall_percent = 100;
  build_udp(REG_UDP_PORT, 100, 2);
  phy.send_frame();
  repeat (200) @(posedge eth_rx_clk);
  // the second packet sits in the second slot
  dut.core.request_queue.memory[276] = dut.core.request_queue.memory[276] ^ 30'h0010_0000;
  stall_percent = 0;
  wait_packets(2, 40);
  check_packet(1, 100, 2, HOST_PORT);

  // a double error in a waiting echo reply
  set_event_destination();
  event_available = 2;
  while (event_reads < 100) @(posedge eth_tx_clk);
  frames = phy.received_frames;
  build_echo(300, 3);
  phy.send_frame();
  repeat (100) @(posedge eth_rx_clk);
  dut.core.reply_queue.memory[50] = dut.core.reply_queue.memory[50] ^ 30'h0000_0101;
  wait_frames(frames + 3, 100);
  repeat (20) @(posedge eth_tx_clk);
  for (int i = frames; i < frames + 3; i++)
    if (phy.frames[i % phy.MAX_FRAMES][23] == 8'd1)
      check(!phy.frame_fcs_ok[i % phy.MAX_FRAMES], "echo reply with an uncorrectable word must fail its FCS");

  settle_counters();
  reg_read(16'h2070, value);
  check(value[23:16] >= 8'd1, $sformatf("transmit uncorrectable reads %0d", value[23:16]));

  // a double error in header word 0 of a waiting request costs that request
  // only: two requests wait in slots 2 and 3, the second loses its word 0
  stall_percent = 100;
  build_udp(REG_UDP_PORT, 70, 4);
  phy.send_frame();
  build_udp(REG_UDP_PORT, 71, 5);
  phy.send_frame();
  repeat (200) @(posedge eth_rx_clk);
  check(dut.core.request_queue.memory[768][23:0] == 24'(71), "second waiting request not in slot 3");
  dut.core.request_queue.memory[768] = dut.core.request_queue.memory[768] ^ 30'h0000_0600;
  stall_percent = 0;
  wait_packets(3, 40);
  repeat (400) @(posedge ctrl_clk);
  check(packet_count == 3, $sformatf("%0d packets after a bad header word, expected 3", packet_count));
  check_packet(2, 70, 4, HOST_PORT);
  build_udp(REG_UDP_PORT, 72, 6);
  phy.send_frame();
  wait_packets(4, 40);
  check_packet(3, plant ? 73 : 72, 6, HOST_PORT);
endtask

// ----------------------------------------------------------------------------
// Latencies for the unit document, printed, with the link otherwise idle
// ----------------------------------------------------------------------------
time rx_end_time;
time packet_time;
time response_time;
time tx_start_time;
bit  packet_open = 1'b0;

always @(negedge rgmii_rx_ctl) rx_end_time = $time;
always @(posedge ctrl_clk)
  if (rx_packet_valid && rx_packet_ready) begin
    if (!packet_open) packet_time = $time;
    packet_open = !rx_packet_last;
  end
always @(posedge ctrl_clk)
  if (tx_packet_valid && tx_packet_ready && tx_packet_last) response_time = $time;
always @(posedge phy.in_frame) tx_start_time = $time;

task automatic print_latency(input string path, input time from_time, input time to_time);
  $display("LATENCY %-34s %8.3f us  (%0t to %0t)", path, real'(to_time - from_time) / 1.0e6, from_time, to_time);
  check(to_time > from_time, {"no latency figure for ", path});
endtask

task automatic test_latency();
  int frames;

  build_udp(REG_UDP_PORT, 40, 1);
  phy.send_frame();
  wait_packets(1, 40);
  print_latency("request 40 bytes to rx_packet", rx_end_time, packet_time);
  build_udp(REG_UDP_PORT, 528, 2);
  phy.send_frame();
  wait_packets(2, 40);
  print_latency("request 528 bytes to rx_packet", rx_end_time, packet_time);

  frames = phy.received_frames;
  build_arp(CARD_IP);
  phy.send_frame();
  wait_frames(frames + 1, 20);
  print_latency("ARP request to reply", rx_end_time, tx_start_time);
  build_echo(56, 3);
  phy.send_frame();
  wait_frames(frames + 2, 20);
  print_latency("echo 56 bytes to reply", rx_end_time, tx_start_time);
  build_echo(1472, 4);
  phy.send_frame();
  wait_frames(frames + 3, 40);
  print_latency("echo 1,472 bytes to reply", rx_end_time, tx_start_time);

  repeat (100) @(posedge eth_tx_clk);
  send_response({HOST_MAC, HOST_IP, HOST_PORT}, 10, 5, 0);
  wait_frames(frames + 4, 20);
  print_latency("response 10 bytes to frame", response_time, tx_start_time);
  send_response({HOST_MAC, HOST_IP, HOST_PORT}, 528, 6, 0);
  wait_frames(frames + 5, 40);
  print_latency("response 528 bytes to frame", response_time, tx_start_time);
endtask

// ----------------------------------------------------------------------------
// Single upsets in the control copies during traffic
// ----------------------------------------------------------------------------
// One bit of one copy is flipped every 16 to 31 eth_tx_clk cycles, so no two
// copies of a block are ever wrong in the same cycle of any clock.
bit upsets_on    = 1'b0;
int upset_count  = 0;
int upset_wait   = 16;

// With +plant the same bit is flipped in two copies at once, which the vote
// cannot mask, to show that the upsets reach the state.
// Flips bit k of one copy, and with twice the same bit of the next copy.
`define NET_FLIP(path, kind) \
  begin \
    k = $urandom % $bits(kind); \
    for (int n = 0; n < (twice ? 2 : 1); n++) \
      case ((copy + n) % 3) \
        0: path``_a.state[k] = ~path``_a.state[k]; \
        1: path``_b.state[k] = ~path``_b.state[k]; \
        default: path``_c.state[k] = ~path``_c.state[k]; \
      endcase \
  end

`define NET_FLIP_VALUE(path, bits) \
  begin \
    k = $urandom % bits; \
    for (int n = 0; n < (twice ? 2 : 1); n++) \
      case ((copy + n) % 3) \
        0: path``_a.value[k] = ~path``_a.value[k]; \
        1: path``_b.value[k] = ~path``_b.value[k]; \
        default: path``_c.value[k] = ~path``_c.value[k]; \
      endcase \
  end

localparam int UPSET_BLOCKS = 19;

task automatic flip_one(input int block, input int copy, input bit twice);
  int k;
  case (block)
    0:  `NET_FLIP(dut.core.receive.copy, net_pkg::rx_state_t)
    1:  `NET_FLIP(dut.core.transmit.copy, net_pkg::tx_state_t)
    2:  `NET_FLIP(dut.core.control.copy, net_pkg::ctrl_state_t)
    3:
      for (int n = 0; n < (twice ? 2 : 1); n++)
        case ((copy + n) % 3)
          0: dut.core.registers.copy_a.state = ~dut.core.registers.copy_a.state;
          1: dut.core.registers.copy_b.state = ~dut.core.registers.copy_b.state;
          default: dut.core.registers.copy_c.state = ~dut.core.registers.copy_c.state;
        endcase
    4:  `NET_FLIP(dut.core.request_queue.write_side.copy, net_pkg::fifo_write_state_t)
    5:  `NET_FLIP(dut.core.request_queue.read_side.copy, net_pkg::fifo_read_state_t)
    6:  `NET_FLIP(dut.core.request_queue.scrubber.copy, net_pkg::fifo_scrub_state_t)
    7:  `NET_FLIP(dut.core.reply_queue.write_side.copy, net_pkg::fifo_write_state_t)
    8:  `NET_FLIP(dut.core.reply_queue.read_side.copy, net_pkg::fifo_read_state_t)
    9:  `NET_FLIP(dut.core.reply_queue.scrubber.copy, net_pkg::fifo_scrub_state_t)
    10: `NET_FLIP(dut.core.response_queue.write_side.copy, net_pkg::fifo_write_state_t)
    11: `NET_FLIP(dut.core.response_queue.read_side.copy, net_pkg::fifo_read_state_t)
    12: `NET_FLIP(dut.core.response_queue.scrubber.copy, net_pkg::fifo_scrub_state_t)
    13: `NET_FLIP(dut.core.registers.card_bank.copy, logic [5:0])
    14: `NET_FLIP(dut.core.registers.event_mac_bank.copy, logic [4:0])
    15: `NET_FLIP(dut.core.registers.event_ip_bank.copy, logic [4:0])
    // a setting bit of one copy, repaired by its bank's scrubber
    16: `NET_FLIP_VALUE(dut.core.registers.card_bank.copy, 96)
    17: `NET_FLIP_VALUE(dut.core.registers.event_mac_bank.copy, 64)
    default: `NET_FLIP_VALUE(dut.core.registers.event_ip_bank.copy, 64)
  endcase
endtask

always @(posedge eth_tx_clk)
  if (upsets_on) begin
    if (upset_wait == 0) begin
      flip_one($urandom % UPSET_BLOCKS, $urandom % 3, plant);
      upset_count++;
      upset_wait = 16 + $urandom % 16;
    end else begin
      upset_wait--;
    end
  end

task automatic test_upset();
  int frames;
  int events;
  int echoes;
  int arps;
  int responses;

  set_event_destination();
  frames    = phy.received_frames;
  upsets_on = 1'b1;

  event_available = 6;
  fork
    begin
      for (int i = 0; i < 3; i++) begin
        build_udp(REG_UDP_PORT, 100 + 50 * i, 20 + i);
        phy.send_frame();
        build_echo(200 + i, 30 + i);
        if (i < 2) phy.send_frame();
      end
      build_arp(CARD_IP);
      phy.send_frame();
    end
    begin
      repeat (2000) @(posedge ctrl_clk);
      send_response({HOST_MAC, HOST_IP, HOST_PORT}, 300, 40, 20);
      send_response({HOST_MAC, HOST_IP, HOST_PORT}, 60, 41, 20);
    end
  join
  wait_packets(3, 100);
  wait_frames(frames + 11, 200);
  repeat (200) @(posedge eth_tx_clk);
  upsets_on = 1'b0;
  $display("%0d single upsets injected", upset_count);
  check(upset_count > 100, "too few upsets injected");

  for (int i = 0; i < 3; i++) check_packet(i, 100 + 50 * i, 20 + i, HOST_PORT);
  events    = 0;
  echoes    = 0;
  arps      = 0;
  responses = 0;
  for (int i = frames; i < frames + 11; i++) begin
    if (get16(i % phy.MAX_FRAMES, 12) == 16'h0806) begin
      arps++;
      check(phy.frame_fcs_ok[i % phy.MAX_FRAMES] && get32(i % phy.MAX_FRAMES, 38) == HOST_IP, "ARP reply under upsets");
    end else if (phy.frames[i % phy.MAX_FRAMES][23] == 8'd1) begin
      check_echo_reply(i, 200 + echoes, 30 + echoes);
      echoes++;
    end else if (get16(i % phy.MAX_FRAMES, 34) == REG_UDP_PORT) begin
      check_response_frame(i, responses == 0 ? 300 : 60, 40 + responses);
      responses++;
    end else begin
      check_event_frame(i, events);
      events++;
    end
  end
  check(events == 6 && echoes == 2 && arps == 1 && responses == 2,
        $sformatf("frames under upsets: %0d events, %0d echoes, %0d ARP, %0d responses",
                  events, echoes, arps, responses));
  check(event_done == 6, $sformatf("%0d tx_frame_done strobes", event_done));
  settle_counters();
  expect_register(16'h2040, 6, "DATAGRAMS_SENT");
  expect_register(16'h2044, 2, "RESPONSES_SENT");
  expect_register(16'h2048, 3, "REPLIES_SENT");
  expect_register(16'h204C, 6, "FRAMES_RECEIVED");
  expect_register(16'h2050, 0, "FCS_ERRORS");
endtask
