// ============================================================================
// net_tb.sv : network unit testbench with host, engine and event models
// ============================================================================

`timescale 1ps/1ps

module net_tb;
  import blm_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  logic eth_tx_clk  = 1'b0;
  logic eth_txc_clk = 1'b0;
  logic ctrl_clk    = 1'b0;
  logic eth_rx_clk;

  always #4000 eth_tx_clk = ~eth_tx_clk;
  initial begin
    #2000;
    forever #4000 eth_txc_clk = ~eth_txc_clk;
  end
  always #10000 ctrl_clk = ~ctrl_clk;

  logic       rx_reset_request   = 1'b1;
  logic       tx_reset_request   = 1'b1;
  logic       ctrl_reset_request = 1'b1;
  logic [2:0] eth_rx_reset;
  logic [2:0] eth_tx_reset;
  logic [2:0] ctrl_reset;

  tmr_reset_sync rx_reset_sync   (.clk(eth_rx_clk), .reset_in({3{rx_reset_request}}),   .reset_out(eth_rx_reset));
  tmr_reset_sync tx_reset_sync   (.clk(eth_tx_clk), .reset_in({3{tx_reset_request}}),   .reset_out(eth_tx_reset));
  tmr_reset_sync ctrl_reset_sync (.clk(ctrl_clk),   .reset_in({3{ctrl_reset_request}}), .reset_out(ctrl_reset));

  // ==========================================================================
  // Unit and PHY
  // ==========================================================================
  logic          rgmii_rx_ctl;
  logic [3:0]    rgmii_rxd;
  logic          rgmii_txc;
  logic          rgmii_tx_ctl;
  logic [3:0]    rgmii_txd;

  logic          rx_packet_valid;
  logic [7:0]    rx_packet_byte;
  logic          rx_packet_last;
  logic          rx_packet_ready = 1'b0;
  logic [95:0]   rx_source;
  logic          tx_packet_valid = 1'b0;
  logic [7:0]    tx_packet_byte  = '0;
  logic          tx_packet_last  = 1'b0;
  logic          tx_packet_ready;
  logic [95:0]   tx_dest         = '0;

  logic          tx_frame_ready = 1'b0;
  logic [2:0]    tx_byte_read_copies;
  logic          tx_byte_read;
  logic [7:0]    tx_byte = 'x;
  logic [2:0]    tx_frame_done_copies;
  logic          tx_frame_done;

  // the event builder model votes the three copies of each strobe
  assign tx_byte_read  = (tx_byte_read_copies[0] & tx_byte_read_copies[1])
                         | (tx_byte_read_copies[0] & tx_byte_read_copies[2])
                         | (tx_byte_read_copies[1] & tx_byte_read_copies[2]);
  assign tx_frame_done = (tx_frame_done_copies[0] & tx_frame_done_copies[1])
                         | (tx_frame_done_copies[0] & tx_frame_done_copies[2])
                         | (tx_frame_done_copies[1] & tx_frame_done_copies[2]);

  logic          reg_valid = 1'b0;
  bus_request_t  reg_request = '0;
  logic          reg_ready;
  bus_response_t reg_response;

  // TXC from the 90 degree clock, or edge-aligned for a PHY that delays it
`ifdef ALIGNED_TXC
  localparam bit SHIFTED_TXC = 1'b0;
`else
  localparam bit SHIFTED_TXC = 1'b1;
`endif

  net_phy_model #(.RX_PERIOD_PS(8002), .TX_DELAY_IN_PHY(!SHIFTED_TXC)) phy (
    .rgmii_rxc(eth_rx_clk), .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd);

  net #(.TX_CLOCK_SHIFT(SHIFTED_TXC)) dut (
    .eth_rx_clk, .eth_rx_reset, .eth_tx_clk, .eth_txc_clk, .eth_tx_reset, .ctrl_clk, .ctrl_reset,
    .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .rx_packet_valid, .rx_packet_byte, .rx_packet_last, .rx_packet_ready, .rx_source,
    .tx_packet_valid, .tx_packet_byte, .tx_packet_last, .tx_packet_ready, .tx_dest,
    .tx_frame_ready({3{tx_frame_ready}}), .tx_byte_read(tx_byte_read_copies), .tx_byte,
    .tx_frame_done(tx_frame_done_copies),
    .reg_valid, .reg_request, .reg_ready, .reg_response);

  // ==========================================================================
  // Checks
  // ==========================================================================
  int    errors = 0;
  bit    plant  = 1'b0;
  string test_name;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("%t ERROR %s", $time, message);
    end
  endtask

  // ==========================================================================
  // Addresses of the host, the card and the event destination
  // ==========================================================================
  localparam logic [47:0] HOST_MAC   = 48'h02_11_22_33_44_55;
  localparam logic [31:0] HOST_IP    = 32'hC0A8_0101;
  localparam logic [15:0] HOST_PORT  = 16'd40000;
  localparam logic [47:0] CARD_MAC   = 48'h02_00_00_00_00_01;
  localparam logic [31:0] CARD_IP    = 32'hC0A8_010A;
  localparam logic [47:0] EVENT_MAC  = 48'h02_AA_BB_CC_DD_EE;
  localparam logic [31:0] EVENT_IP   = 32'hC0A8_0132;
  localparam logic [15:0] EVENT_PORT = 16'd50123;

  logic [47:0] card_mac = CARD_MAC;
  logic [31:0] card_ip  = CARD_IP;

  // ==========================================================================
  // Register bus
  // ==========================================================================
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result, output logic [7:0] status);
    @(posedge eth_tx_clk);
    reg_valid           <= 1'b1;
    reg_request.write   <= write;
    reg_request.address <= address;
    reg_request.data    <= data;
    reg_request.master  <= 3'd0;
    @(posedge eth_tx_clk);
    reg_valid <= 1'b0;
    for (int i = 0; i < 32; i++) begin
      @(posedge eth_tx_clk);
      if (reg_ready) begin
        result = reg_response.data;
        status = reg_response.status;
        return;
      end
    end
    check(1'b0, $sformatf("no answer from register 0x%04h", address));
    result = 'x;
    status = 'x;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] result;
    logic [7:0]  status;
    reg_access(1'b1, address, data, result, status);
    check(status == OP_OK, $sformatf("write 0x%04h status %0d", address, status));
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] result);
    logic [7:0] status;
    reg_access(1'b0, address, '0, result, status);
    check(status == OP_OK, $sformatf("read 0x%04h status %0d", address, status));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    check(value == expected, $sformatf("%s = %0d, expected %0d", name, value, expected));
  endtask

  // counters from the receive and control clocks are copied every 16 cycles
  task automatic settle_counters();
    repeat (64) @(posedge eth_tx_clk);
  endtask

  // ==========================================================================
  // Host frames
  // ==========================================================================
  function automatic logic [7:0] payload_pattern(input int seed, input int index);
    return 8'(seed * 29 + index * 7 + (index >> 8));
  endfunction

  task automatic put8(input int offset, input logic [7:0] value);
    phy.send_buffer[offset] = value;
  endtask

  task automatic put16(input int offset, input logic [15:0] value);
    phy.send_buffer[offset]     = value[15:8];
    phy.send_buffer[offset + 1] = value[7:0];
  endtask

  task automatic put32(input int offset, input logic [31:0] value);
    put16(offset, value[31:16]);
    put16(offset + 2, value[15:0]);
  endtask

  task automatic put48(input int offset, input logic [47:0] value);
    put16(offset, value[47:32]);
    put32(offset + 2, value[31:0]);
  endtask

  function automatic logic [15:0] send_sum(input int first, input int count, input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < count; i += 2)
      sum += {phy.send_buffer[first + i], (i + 1 < count) ? phy.send_buffer[first + i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  function automatic logic [15:0] frame_sum(input int index, input int first, input int count,
                                            input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < count; i += 2)
      sum += {phy.frames[index][first + i], (i + 1 < count) ? phy.frames[index][first + i + 1] : 8'h00};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  task automatic build_ethernet(input logic [47:0] destination, input logic [15:0] ethertype);
    put48(0, destination);
    put48(6, HOST_MAC);
    put16(12, ethertype);
  endtask

  task automatic build_ip(input int total_length, input logic [7:0] protocol, input logic [31:0] destination,
                          input logic [7:0] version_ihl, input logic [15:0] flags, input bit bad_checksum);
    put8(14, version_ihl);
    put8(15, 8'h00);
    put16(16, 16'(total_length));
    put16(18, 16'h1234);
    put16(20, flags);
    put8(22, 8'd64);
    put8(23, protocol);
    put16(24, 16'h0000);
    put32(26, HOST_IP);
    put32(30, destination);
    put16(24, ~send_sum(14, 20, 0) ^ (bad_checksum ? 16'h0001 : 16'h0000));
  endtask

  task automatic pad_to_minimum(input int length);
    phy.send_length = length;
    while (phy.send_length < 60) begin
      phy.send_buffer[phy.send_length] = 8'h00;
      phy.send_length++;
    end
  endtask

  // UDP datagram to the card; port, IP header fields and checksum are choices
  task automatic build_udp(input logic [15:0] port, input int length, input int seed,
                           input logic [7:0] version_ihl = 8'h45, input logic [15:0] flags = 16'h4000,
                           input bit bad_ip = 1'b0, input bit bad_udp = 1'b0,
                           input logic [47:0] destination = CARD_MAC);
    logic [15:0] sum;
    build_ethernet(destination, 16'h0800);
    build_ip(28 + length, 8'd17, card_ip, version_ihl, flags, bad_ip);
    put16(34, HOST_PORT);
    put16(36, port);
    put16(38, 16'(8 + length));
    put16(40, 16'h0000);
    for (int i = 0; i < length; i++) put8(42 + i, payload_pattern(seed, i));
    sum = send_sum(26, 8, 32'h0011 + 32'(8 + length));
    sum = send_sum(34, 8 + length, {16'h0, sum});
    put16(40, (~sum == 16'h0000 ? 16'hFFFF : ~sum) ^ (bad_udp ? 16'h0100 : 16'h0000));
    pad_to_minimum(42 + length);
  endtask

  task automatic build_echo(input int data_length, input int seed, input bit bad_checksum = 1'b0);
    build_ethernet(CARD_MAC, 16'h0800);
    build_ip(28 + data_length, 8'd1, card_ip, 8'h45, 16'h0000, 1'b0);
    put8(34, 8'd8);
    put8(35, 8'd0);
    put16(36, 16'h0000);
    put16(38, 16'(16'h4000 + seed));
    put16(40, 16'(seed));
    for (int i = 0; i < data_length; i++) put8(42 + i, payload_pattern(seed, i));
    put16(36, ~send_sum(34, 8 + data_length, 0) ^ (bad_checksum ? 16'h0010 : 16'h0000));
    pad_to_minimum(42 + data_length);
  endtask

  task automatic build_arp(input logic [31:0] target_ip, input logic [15:0] operation = 16'd1);
    build_ethernet(48'hFFFF_FFFF_FFFF, 16'h0806);
    put16(14, 16'd1);
    put16(16, 16'h0800);
    put8(18, 8'd6);
    put8(19, 8'd4);
    put16(20, operation);
    put48(22, HOST_MAC);
    put32(28, HOST_IP);
    put48(32, 48'h0);
    put32(38, target_ip);
    pad_to_minimum(42);
  endtask

  // ==========================================================================
  // Card frames
  // ==========================================================================
  function automatic logic [47:0] get48(input int index, input int offset);
    logic [47:0] value;
    for (int i = 0; i < 6; i++) value = {value[39:0], phy.frames[index][offset + i]};
    return value;
  endfunction

  function automatic logic [31:0] get32(input int index, input int offset);
    return {phy.frames[index][offset], phy.frames[index][offset + 1],
            phy.frames[index][offset + 2], phy.frames[index][offset + 3]};
  endfunction

  function automatic logic [15:0] get16(input int index, input int offset);
    return {phy.frames[index][offset], phy.frames[index][offset + 1]};
  endfunction

  task automatic wait_frames(input int count, input int timeout_us);
    int waited;
    waited = 0;
    while (phy.received_frames < count && waited < timeout_us * 125) begin
      @(posedge eth_tx_clk);
      waited++;
    end
    check(phy.received_frames >= count, $sformatf("%0d frames from the card, expected %0d",
                                                   phy.received_frames, count));
  endtask

  task automatic expect_no_frame(input int count, input int wait_us);
    repeat (wait_us * 125) @(posedge eth_tx_clk);
    check(phy.received_frames == count, $sformatf("%0d frames from the card, expected %0d",
                                                   phy.received_frames, count));
  endtask

  // frame check, MAC and IPv4 header byte for byte
  task automatic check_ip_frame(input int index, input logic [47:0] destination_mac,
                                input logic [31:0] destination_ip, input logic [7:0] protocol,
                                input int total_length);
    logic [7:0]  expected [20];
    logic [31:0] sum;
    index = index % phy.MAX_FRAMES;
    check(phy.frame_fcs_ok[index], $sformatf("frame %0d FCS", index));
    check(phy.frame_preamble_ok[index], $sformatf("frame %0d preamble", index));
    check(!phy.frame_error[index], $sformatf("frame %0d TX_ER", index));
    check(phy.frame_length[index] == ((14 + total_length < 60) ? 60 : 14 + total_length),
          $sformatf("frame %0d length %0d", index, phy.frame_length[index]));
    check(get48(index, 0) == destination_mac, $sformatf("frame %0d destination MAC %h", index, get48(index, 0)));
    check(get48(index, 6) == card_mac, $sformatf("frame %0d source MAC", index));
    check(get16(index, 12) == 16'h0800, $sformatf("frame %0d ethertype", index));
    expected = '{8'h45, 8'h00, 8'(total_length >> 8), 8'(total_length), 8'h00, 8'h00, 8'h40, 8'h00,
                 8'd64, protocol, 8'h00, 8'h00,
                 card_ip[31:24], card_ip[23:16], card_ip[15:8], card_ip[7:0],
                 destination_ip[31:24], destination_ip[23:16], destination_ip[15:8], destination_ip[7:0]};
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {expected[i], expected[i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    expected[10] = ~sum[15:8];
    expected[11] = ~sum[7:0];
    for (int i = 0; i < 20; i++)
      check(phy.frames[index][14 + i] == expected[i],
            $sformatf("frame %0d IP header byte %0d = %h, expected %h", index, i,
                      phy.frames[index][14 + i], expected[i]));
  endtask

  // ==========================================================================
  // Register protocol engine
  // ==========================================================================
  localparam int PACKETS = 32;

  logic [7:0]  packets [PACKETS][600];
  int          packet_length [PACKETS];
  logic [95:0] packet_source [PACKETS];
  int          packet_count   = 0;
  int          packet_bytes   = 0;
  logic [95:0] current_source;
  int          stall_percent  = 0;

  always @(posedge ctrl_clk) begin
    if (ctrl_reset[0]) begin
      check(rx_packet_valid !== 1'b1, "rx_packet_valid in control reset");
      check(tx_packet_ready !== 1'b1, "tx_packet_ready in control reset");
      packet_bytes = 0;
    end else if (rx_packet_valid && rx_packet_ready) begin
      if (packet_bytes == 0) current_source = rx_source;
      else check(rx_source === current_source, "rx_source changed within a packet");
      if (packet_bytes < 600) packets[packet_count % PACKETS][packet_bytes] = rx_packet_byte;
      packet_bytes++;
      if (rx_packet_last) begin
        packet_length[packet_count % PACKETS] = packet_bytes;
        packet_source[packet_count % PACKETS] = current_source;
        packet_count++;
        packet_bytes = 0;
      end
    end
    rx_packet_ready <= ($urandom % 100) >= stall_percent;
  end

  task automatic wait_packets(input int count, input int timeout_us);
    int waited;
    waited = 0;
    while (packet_count < count && waited < timeout_us * 50) begin
      @(posedge ctrl_clk);
      waited++;
    end
    check(packet_count >= count, $sformatf("%0d packets on rx_packet, expected %0d", packet_count, count));
  endtask

  task automatic check_packet(input int index, input int length, input int seed, input logic [15:0] port);
    index = index % PACKETS;
    check(packet_length[index] == length, $sformatf("packet %0d length %0d, expected %0d",
                                                    index, packet_length[index], length));
    check(packet_source[index] == {HOST_MAC, HOST_IP, port},
          $sformatf("packet %0d source %h", index, packet_source[index]));
    for (int i = 0; i < length && i < 600; i++)
      if (packets[index][i] != payload_pattern(seed, i)) begin
        check(1'b0, $sformatf("packet %0d byte %0d = %h, expected %h", index, i, packets[index][i],
                              payload_pattern(seed, i)));
        break;
      end
  endtask

  bit response_abort = 1'b0;

  task automatic send_response(input logic [95:0] destination, input int length, input int seed,
                               input int gap_percent = 30);
    for (int i = 0; i < length; i++) begin
      while (($urandom % 100) < gap_percent) @(posedge ctrl_clk);
      tx_packet_valid <= 1'b1;
      tx_packet_byte  <= payload_pattern(seed, i);
      tx_packet_last  <= (i == length - 1);
      tx_dest         <= (i == 0) ? destination : 96'hx;
      @(posedge ctrl_clk);
      while (!tx_packet_ready && !response_abort) @(posedge ctrl_clk);
      if (response_abort) break;
      tx_packet_valid <= 1'b0;
      tx_packet_last  <= 1'b0;
      tx_dest         <= 96'hx;
    end
    tx_packet_valid <= 1'b0;
    tx_packet_last  <= 1'b0;
  endtask

  task automatic check_response_frame(input int index, input int length, input int seed);
    int total;
    total = 28 + length;
    check_ip_frame(index, HOST_MAC, HOST_IP, 8'd17, total);
    index = index % phy.MAX_FRAMES;
    check(get16(index, 34) == REG_UDP_PORT, "response source port");
    check(get16(index, 36) == HOST_PORT, "response destination port");
    check(get16(index, 38) == 16'(8 + length), "response UDP length");
    check(get16(index, 40) == 16'h0000, "response UDP checksum");
    for (int i = 0; i < length; i++)
      if (phy.frames[index][42 + i] != payload_pattern(seed, i)) begin
        check(1'b0, $sformatf("response byte %0d", i));
        break;
      end
    for (int i = 42 + length; i < 60; i++)
      check(phy.frames[index][i] == 8'h00, "response padding");
  endtask

  // ==========================================================================
  // Event builder
  // ==========================================================================
  localparam int EVENT_BYTES = 1056;

  int         event_available = 0;
  bit         event_reset     = 1'b0;
  int         event_number    = 0;
  int         event_reads     = 0;
  int         event_done      = 0;
  logic [7:0] event_pipe [2];
  logic [1:0] event_pipe_valid = '0;
  int         frames_at_read;

  function automatic logic [7:0] event_pattern(input int number, input int index);
    return 8'(number * 37 + index * 11 + (index >> 7));
  endfunction

  always @(posedge eth_tx_clk) begin
    if (eth_tx_reset[0] || event_reset) begin
      check(!eth_tx_reset[0] || (|tx_byte_read_copies) !== 1'b1, "tx_byte_read in transmit reset");
      check((|tx_frame_done_copies) !== 1'b1, "tx_frame_done for a datagram whose buffer was reset");
      event_reads = 0;
      event_pipe_valid <= '0;
      tx_byte <= 'x;
    end else begin
      if (tx_byte_read) begin
        check(tx_frame_ready === 1'b1, "tx_byte_read without tx_frame_ready");
        check(event_reads < EVENT_BYTES, "more than 1,056 reads in an event datagram");
        event_pipe[0] <= event_pattern(event_number, event_reads);
        event_reads++;
      end
      event_pipe_valid <= {event_pipe_valid[0], tx_byte_read};
      event_pipe[1]    <= event_pipe[0];
      tx_byte          <= event_pipe_valid[1] ? event_pipe[1] : 8'hxx;
      if (tx_frame_done) begin
        check(event_reads == EVENT_BYTES, $sformatf("tx_frame_done after %0d reads", event_reads));
        check(phy.in_frame == 1'b0, "tx_frame_done before the frame left the pins");
        event_reads = 0;
        event_number++;
        event_done++;
        event_available--;
      end
    end
    tx_frame_ready <= (event_available > 0) && !eth_tx_reset[0] && !event_reset;
  end

  task automatic check_event_frame(input int index, input int number);
    check_ip_frame(index, EVENT_MAC, EVENT_IP, 8'd17, 28 + EVENT_BYTES);
    index = index % phy.MAX_FRAMES;
    check(get16(index, 34) == EVENT_UDP_PORT, "event source port");
    check(get16(index, 36) == EVENT_PORT, "event destination port");
    check(get16(index, 38) == 16'(8 + EVENT_BYTES), "event UDP length");
    check(get16(index, 40) == 16'h0000, "event UDP checksum");
    for (int i = 0; i < EVENT_BYTES; i++)
      if (phy.frames[index][42 + i] !== event_pattern(number, i)) begin
        check(1'b0, $sformatf("event %0d byte %0d = %h, expected %h", number, i,
                              phy.frames[index][42 + i], event_pattern(number, i)));
        break;
      end
  endtask

  task automatic set_event_destination();
    reg_write(16'h200C, {16'h0, EVENT_MAC[47:32]});
    reg_write(16'h2010, EVENT_MAC[31:0]);
    reg_write(16'h2014, EVENT_IP);
    reg_write(16'h2018, {16'h0, EVENT_PORT});
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  `include "net_cases.svh"

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "none";
    plant = $test$plusargs("plant");

    // queue code against the shared SECDED definition
    for (int i = 0; i < 200; i++) begin
      logic [23:0] data;
      logic [7:0]  expected;
      data     = 24'($urandom);
      expected = secded_check(64'(data), WORD24_DATA_BITS, WORD24_HAMMING);
      check(net_pkg::word24_encode(data) == {expected[5:0], data}, $sformatf("queue code of %h", data));
    end

    repeat (8) @(posedge ctrl_clk);
    rx_reset_request   = 1'b0;
    tx_reset_request   = 1'b0;
    ctrl_reset_request = 1'b0;
    repeat (20) @(posedge ctrl_clk);

    if      (test_name == "arp")      test_arp();
    else if (test_name == "icmp")     test_icmp();
    else if (test_name == "echo_sum") test_echo_sum();
    else if (test_name == "udp_rx")   test_udp_rx();
    else if (test_name == "response") test_response();
    else if (test_name == "events")   test_events();
    else if (test_name == "bad_fcs")  test_bad_fcs();
    else if (test_name == "reset")    test_reset();
    else if (test_name == "ecc")      test_ecc();
    else if (test_name == "latency")  test_latency();
    else if (test_name == "upset")    test_upset();
    else                              check(1'b0, {"unknown test ", test_name});

    if (errors == 0) $display("PASS net_%s", test_name);
    else             $display("FAIL net_%s (%0d errors)", test_name, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL net_%s (time-out)", test_name);
    $finish;
  end

endmodule
