// ============================================================================
// net_rx.sv : receive MAC, frame checks and queue writers
// ============================================================================

// ----------------------------------------------------------------------------
// Control copy
// ----------------------------------------------------------------------------
// The copy holds the MAC states, the choice of queue and the end-of-frame
// sequence. Byte position, copy counts and byte packing are datapath: an
// upset in them spoils only the frame being received, because the queue
// slot that takes the frame is fixed when the copy starts.
(* keep_hierarchy *)
module net_rx_copy
  import net_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  rx_state_t other_1,
  input  rx_state_t other_2,
  input  logic      dv,
  input  logic      preamble_byte,
  input  logic      sfd_byte,
  input  logic      icmp_start,
  input  logic      udp_start,
  input  logic      icmp_long,
  input  logic      copy_short,
  input  logic      packing,
  input  verdict_t  verdict,
  input  logic      reg_open,
  input  logic      reply_open,
  input  logic      reply_open_long,
  output rx_state_t state
);

  rx_state_t voted;
  rx_state_t next;
  logic      finished;

  assign voted = (state & other_1) | (state & other_2) | (other_1 & other_2);

  always_comb begin
    next        = voted;
    finished    = 1'b0;
    next.start  = 1'b0;
    next.header = 1'b0;
    next.commit = 1'b0;
    next.cancel = 1'b0;

    case (voted.mac)
      RX_WAIT_IDLE: if (!dv) next.mac = RX_IDLE;

      RX_IDLE: if (dv && preamble_byte) next.mac = RX_PREAMBLE;

      RX_PREAMBLE:
        if (!dv) begin
          next.mac = RX_IDLE;
        end else if (sfd_byte) begin
          next.mac       = RX_BODY;
          next.target    = TARGET_NONE;
          next.arp       = 1'b0;
          next.writing   = 1'b0;
          next.full      = 1'b0;
          next.long_copy = 1'b0;
        end else if (!preamble_byte) begin
          next.mac = RX_WAIT_IDLE;
        end

      RX_BODY:
        if (!dv) begin
          next.mac  = RX_FINISH;
          next.step = '0;
        end else if (voted.target == TARGET_NONE) begin
          // payload start, flagged by the datapath one byte ahead
          if (icmp_start) begin
            next.target = TARGET_REPLY;
            if (icmp_long ? reply_open_long : reply_open) begin
              next.start     = 1'b1;
              next.writing   = 1'b1;
              next.long_copy = icmp_long;
            end else begin
              next.full = 1'b1;
            end
          end else if (udp_start) begin
            next.target = TARGET_REG;
            if (reg_open) begin
              next.start   = 1'b1;
              next.writing = 1'b1;
            end else begin
              next.full = 1'b1;
            end
          end
        end

      // The verdict settles in steps 0 to 3 and is taken at step 4. The
      // header words follow at steps 6 to 10, the continuation mark of a
      // long echo at step 11, and the commit at step 12.
      RX_FINISH:
        if (!packing) begin
          next.step = voted.step + 4'd1;
          case (voted.step)
            4'd0, 4'd1, 4'd2, 4'd3, 4'd5: ;
            4'd4:
              if (verdict == VERDICT_ACCEPT && voted.writing && !copy_short) begin
                // header and commit follow
              end else if (verdict == VERDICT_ARP && reply_open && !voted.writing) begin
                next.start     = 1'b1;
                next.target    = TARGET_REPLY;
                next.arp       = 1'b1;
                next.writing   = 1'b1;
                next.long_copy = 1'b0;
              end else begin
                next.cancel = voted.writing;
                finished   = 1'b1;
              end
            4'd11: next.header = voted.long_copy;
            4'd12: begin
              next.commit = 1'b1;
              finished    = 1'b1;
            end
            default: next.header = 1'b1;
          endcase
        end

      default: next.mac = RX_WAIT_IDLE;
    endcase

    if (finished) begin
      next.writing = 1'b0;
      if (!dv)                next.mac = RX_IDLE;
      else if (preamble_byte) next.mac = RX_PREAMBLE;
      else                    next.mac = RX_WAIT_IDLE;
    end

    // the body state once more as a flag of its own, for the byte packer
    next.body = (next.mac == RX_BODY);
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) state <= '0;
    else       state <= next;

endmodule

// ----------------------------------------------------------------------------
// Receive unit
// ----------------------------------------------------------------------------
module net_rx
  import blm_pkg::*;
  import net_pkg::*;
(
  input  logic        clk,
  input  logic [2:0]  reset,

  // bytes from the RGMII input registers
  input  logic        rx_dv_in,
  input  logic        rx_er_in,
  input  logic [7:0]  rx_byte_in,

  // card address, voted after its synchronizer
  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,

  // register packet queue
  output logic [2:0]  reg_start,
  output logic [2:0]  reg_header,
  output logic [2:0]  reg_commit,
  output logic [2:0]  reg_abort,
  output logic        reg_word,
  input  logic [2:0]  reg_open,

  // reply queue
  output logic [2:0]  reply_start,
  output logic [2:0]  reply_header,
  output logic [2:0]  reply_commit,
  output logic [2:0]  reply_abort,
  output logic [2:0]  reply_long,
  output logic        reply_word,
  input  logic [2:0]  reply_open,
  input  logic [2:0]  reply_open_long,

  // shared by both queues
  output logic [23:0] write_data,

  // one event per frame for the counters
  output logic        frame_event,
  output logic [2:0]  frame_code
);

  // ==========================================================================
  // Control copies
  // ==========================================================================
  rx_state_t              state [3];

  logic                   icmp_start;
  logic                   udp_start;
  logic                   icmp_long;
  logic                   copy_short;
  logic                   packing;
  logic [LENGTH_BITS-1:0] icmp_length;
  logic [LENGTH_BITS-1:0] udp_length;
  verdict_t               verdict;

  logic                   preamble_byte;
  logic                   sfd_byte;

  // one more register stage, with the byte compares taken before it
  logic       rx_dv;
  logic       rx_er;
  logic [7:0] rx_byte;

  always_ff @(posedge clk) begin
    rx_dv         <= rx_dv_in;
    rx_er         <= rx_er_in;
    rx_byte       <= rx_byte_in;
    preamble_byte <= (rx_byte_in == PREAMBLE_BYTE);
    sfd_byte      <= (rx_byte_in == SFD_BYTE);
  end

  net_rx_copy copy_a (
    .clk, .reset(reset[0]), .other_1(state[1]), .other_2(state[2]),
    .dv(rx_dv), .preamble_byte, .sfd_byte, .icmp_start, .udp_start, .icmp_long, .copy_short, .packing,
    .verdict, .reg_open(reg_open[0]), .reply_open(reply_open[0]), .reply_open_long(reply_open_long[0]),
    .state(state[0]));
  net_rx_copy copy_b (
    .clk, .reset(reset[1]), .other_1(state[0]), .other_2(state[2]),
    .dv(rx_dv), .preamble_byte, .sfd_byte, .icmp_start, .udp_start, .icmp_long, .copy_short, .packing,
    .verdict, .reg_open(reg_open[1]), .reply_open(reply_open[1]), .reply_open_long(reply_open_long[1]),
    .state(state[1]));
  net_rx_copy copy_c (
    .clk, .reset(reset[2]), .other_1(state[0]), .other_2(state[1]),
    .dv(rx_dv), .preamble_byte, .sfd_byte, .icmp_start, .udp_start, .icmp_long, .copy_short, .packing,
    .verdict, .reg_open(reg_open[2]), .reply_open(reply_open[2]), .reply_open_long(reply_open_long[2]),
    .state(state[2]));

  // queue commands, one per copy
  for (genvar i = 0; i < 3; i++) begin : g_commands
    // copies of array elements, which Icarus cannot select members from
    /* verilator lint_off UNUSEDSIGNAL */
    rx_state_t copy_state;
    /* verilator lint_on UNUSEDSIGNAL */
    logic      to_reg;
    logic      to_reply;
    assign copy_state      = state[i];
    assign to_reg          = (copy_state.target == TARGET_REG);
    assign to_reply        = (copy_state.target == TARGET_REPLY);
    assign reg_start[i]    = copy_state.start && to_reg;
    assign reg_header[i]   = copy_state.header && to_reg;
    assign reg_commit[i]   = copy_state.commit && to_reg;
    assign reg_abort[i]    = copy_state.cancel && to_reg;
    assign reply_start[i]  = copy_state.start && to_reply;
    assign reply_header[i] = copy_state.header && to_reply;
    assign reply_commit[i] = copy_state.commit && to_reply;
    assign reply_abort[i]  = copy_state.cancel && to_reply;
    assign reply_long[i]   = copy_state.long_copy;
  end

  // ==========================================================================
  // Voted control for the datapath
  // ==========================================================================
  /* verilator lint_off UNUSEDSIGNAL */
  rx_state_t  voted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       open_voted;

  assign voted = (state[0] & state[1]) | (state[0] & state[2]) | (state[1] & state[2]);

  tmr_vote #(.WIDTH(1)) vote_open (.a(reply_open[0]), .b(reply_open[1]), .c(reply_open[2]), .q(open_voted));

  logic in_body;
  logic body_byte;
  logic frame_start;
  logic [LENGTH_BITS-1:0] position;

  assign in_body     = voted.body;
  assign body_byte   = in_body && rx_dv;
  // The SFD after a preamble byte, outside a body, starts the datapath's
  // frame. The copies' own preamble state decides whether the MAC takes it.
  logic preamble_before;

  always_ff @(posedge clk) preamble_before <= rx_dv && preamble_byte;

  assign frame_start = !voted.body && preamble_before && rx_dv && sfd_byte;

  // byte position in the frame, saturating
  always_ff @(posedge clk)
    if (frame_start)                      position <= '0;
    else if (body_byte && position != '1) position <= position + 1'b1;

  // ==========================================================================
  // Header capture
  // ==========================================================================
  // The capture keeps its own byte index, so its write enables come from a
  // short decode. An upset in it spoils only the frame in progress.
  logic [7:0] header [HEADER_BYTES];
  logic [5:0] capture_index;
  logic       capture_on;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      capture_on    <= 1'b0;
      capture_index <= '0;
    end else if (frame_start) begin
      capture_on    <= 1'b1;
      capture_index <= '0;
    end else if (!rx_dv || capture_index == 6'(HEADER_BYTES - 1)) begin
      capture_on    <= 1'b0;
    end else if (capture_on) begin
      capture_index <= capture_index + 1'b1;
    end

  always_ff @(posedge clk)
    if (capture_on && rx_dv) header[capture_index] <= rx_byte;

  logic [47:0] destination_mac;
  logic [47:0] source_mac;
  logic [15:0] ethertype;
  logic [15:0] total_length;
  logic [7:0]  protocol;
  logic [31:0] source_ip;
  logic [31:0] destination_ip;
  logic [15:0] source_port;
  logic [15:0] destination_port;
  logic [15:0] datagram_length;
  logic [15:0] datagram_checksum;
  logic [15:0] icmp_checksum;
  logic [47:0] arp_sender_mac;
  logic [31:0] arp_sender_ip;
  logic [31:0] arp_target_ip;

  assign destination_mac   = {header[0], header[1], header[2], header[3], header[4], header[5]};
  assign source_mac        = {header[6], header[7], header[8], header[9], header[10], header[11]};
  assign ethertype         = {header[12], header[13]};
  assign total_length      = {header[16], header[17]};
  assign protocol          = header[23];
  assign source_ip         = {header[26], header[27], header[28], header[29]};
  assign destination_ip    = {header[30], header[31], header[32], header[33]};
  assign source_port       = {header[34], header[35]};
  assign destination_port  = {header[36], header[37]};
  assign datagram_length   = {header[38], header[39]};
  assign datagram_checksum = {header[40], header[41]};
  assign icmp_checksum     = {header[36], header[37]};
  assign arp_sender_mac    = {header[22], header[23], header[24], header[25], header[26], header[27]};
  assign arp_sender_ip     = {header[28], header[29], header[30], header[31]};
  assign arp_target_ip     = {header[38], header[39], header[40], header[41]};

  // ==========================================================================
  // FCS and checksums
  // ==========================================================================
  logic [31:0] crc;
  logic        receive_error;
  logic [16:0] ip_total;
  logic [16:0] l4_total;
  logic [15:0] ip_sum;
  logic [15:0] l4_sum;
  logic [15:0] pseudo_sum;
  logic [15:0] udp_sum;
  logic [15:0] byte_word;
  logic [LENGTH_BITS-1:0] l4_first;
  logic [16:0]            ip_end;

  assign byte_word = position[0] ? {8'h00, rx_byte} : {rx_byte, 8'h00};
  // bounds of the ICMP or UDP sum, registered once their header bytes are in
  always_ff @(posedge clk) begin
    l4_first <= (protocol == PROTOCOL_UDP) ? LENGTH_BITS'(26) : LENGTH_BITS'(34);
    ip_end   <= 17'd14 + 17'(total_length);
  end

  always_ff @(posedge clk)
    if (frame_start) begin
      crc           <= '1;
      receive_error <= 1'b0;
      ip_total      <= '0;
      l4_total      <= '0;
    end else if (body_byte) begin
      crc <= crc32_byte(crc, rx_byte);
      if (rx_er) receive_error <= 1'b1;
      if (position >= LENGTH_BITS'(14) && position < LENGTH_BITS'(34))
        ip_total <= {1'b0, ip_total[15:0]} + 17'(byte_word) + 17'(ip_total[16]);
      if (position >= l4_first && 17'(position) < ip_end)
        l4_total <= {1'b0, l4_total[15:0]} + 17'(byte_word) + 17'(l4_total[16]);
    end

  // Each sum carries its end-around carry into the next byte and adds the
  // last one a cycle after its last byte: the IP header sum by byte 35, the
  // ICMP or UDP sum one cycle after the end of the frame.
  always_ff @(posedge clk) begin
    ip_sum     <= ip_total[15:0] + 16'(ip_total[16]);
    l4_sum     <= l4_total[15:0] + 16'(l4_total[16]);
    pseudo_sum <= ones_add(16'(PROTOCOL_UDP), datagram_length);
    udp_sum    <= ones_add(l4_sum, pseudo_sum);
  end

  // ==========================================================================
  // Frame checks
  // ==========================================================================
  logic mac_for_card;
  logic mac_match;
  logic mac_broadcast;
  logic ip_for_card;
  logic icmp_echo;
  logic arp_request;

  // the address compares are registered, final from byte 6 on
  always_ff @(posedge clk) begin
    mac_match     <= (destination_mac == mac_address);
    mac_broadcast <= (destination_mac == '1);
  end

  assign mac_for_card   = mac_match || (mac_broadcast && ethertype == ETHERTYPE_ARP);
  assign ip_for_card    = (destination_ip == ip_address);
  assign icmp_echo      = (protocol == PROTOCOL_ICMP) && (header[34] == 8'd8) && (header[35] == 8'd0);
  assign arp_request    = ({header[14], header[15]} == 16'd1) && ({header[16], header[17]} == ETHERTYPE_IPV4)
                          && (header[18] == 8'd6) && (header[19] == 8'd4)
                          && ({header[20], header[21]} == 16'd1) && (arp_target_ip == ip_address);

  // Header checks that are final well before the payload are registered as
  // their bytes arrive, so the start flags below need only a short decode.
  logic        common_good;
  logic        ip_static_good;
  logic        protocol_is_icmp;
  logic        protocol_is_udp;
  logic        port_good;
  logic        icmp_length_good;
  logic        udp_range_good;
  logic        udp_long;
  logic [15:0] udp_expected;
  logic [16:0] frame_needed;

  always_ff @(posedge clk) begin
    common_good      <= mac_for_card && ethertype == ETHERTYPE_IPV4 && ip_for_card;
    ip_static_good   <= (header[14] == 8'h45) && (header[20][5:0] == '0) && (header[21] == '0);
    protocol_is_icmp <= (protocol == PROTOCOL_ICMP);
    protocol_is_udp  <= (protocol == PROTOCOL_UDP);
    port_good        <= (destination_port == REG_UDP_PORT);
    icmp_length_good <= (total_length >= 16'd28) && (total_length <= 16'(28 + ICMP_DATA_MAX));
    udp_range_good   <= (total_length > 16'd28) && (total_length <= 16'(28 + UDP_PAYLOAD_MAX));
    udp_long         <= (total_length > 16'(28 + REG_PAYLOAD_MAX));
    udp_expected     <= total_length - 16'd20;
    frame_needed     <= ip_end + 17'd4;
  end

  // The start flags are one-cycle pulses on the byte before the payload.
  // ICMP copies from byte 38 and needs nothing past byte 35; UDP copies from
  // byte 42 and needs nothing past byte 39.
  always_ff @(posedge clk) begin
    icmp_start  <= capture_on && rx_dv && capture_index == 6'(ICMP_COPY_START - 2)
                   && common_good && ip_static_good && ip_sum == 16'hFFFF && protocol_is_icmp
                   && header[34] == 8'd8 && header[35] == 8'd0 && icmp_length_good;
    udp_start   <= capture_on && rx_dv && capture_index == 6'(UDP_PAYLOAD_START - 2)
                   && common_good && ip_static_good && ip_sum == 16'hFFFF && protocol_is_udp
                   && port_good && udp_range_good && datagram_length == udp_expected;
    icmp_length <= LENGTH_BITS'(total_length - 16'd24);
    udp_length  <= udp_long ? LENGTH_BITS'(REG_CUT_BYTES) : LENGTH_BITS'(datagram_length - 16'd8);
  end

  // Verdict at the end of the frame, in two register stages. The frame
  // fields are stable from the cycle RX_DV falls, the ICMP or UDP sum two
  // cycles later, and the verdict is used five cycles after RX_DV falls. A
  // UDP length that matches the IP length makes the payload range of the
  // start flag the size check.
  logic fcs_bad;
  logic length_bad;
  logic ethertype_arp;
  logic ethertype_ipv4;
  logic ip_length_bad;
  logic icmp_sum_bad;
  logic udp_length_bad;
  logic udp_sum_bad;
  logic mac_for_card_end;
  logic ip_header_good_end;
  logic ip_for_card_end;
  logic icmp_echo_end;
  logic arp_request_end;

  always_ff @(posedge clk) begin
    fcs_bad            <= (crc != CRC_RESIDUE) || receive_error;
    length_bad         <= (position < LENGTH_BITS'(FRAME_MIN)) || (position > LENGTH_BITS'(FRAME_MAX));
    mac_for_card_end   <= mac_for_card;
    ethertype_arp      <= (ethertype == ETHERTYPE_ARP);
    ethertype_ipv4     <= (ethertype == ETHERTYPE_IPV4);
    arp_request_end    <= arp_request;
    ip_header_good_end <= ip_static_good && ip_sum == 16'hFFFF;
    ip_length_bad      <= (total_length < 16'd20) || (frame_needed > 17'(position));
    ip_for_card_end    <= ip_for_card;
    icmp_echo_end      <= icmp_echo;
    icmp_sum_bad       <= (l4_sum != 16'hFFFF);
    udp_length_bad     <= (datagram_length[15:3] == '0) || (datagram_length != udp_expected);
    udp_sum_bad        <= (datagram_checksum != '0) && (udp_sum != 16'hFFFF);
  end

  always_ff @(posedge clk)
    if (fcs_bad)                               verdict <= VERDICT_BAD;
    else if (!mac_for_card_end)                verdict <= VERDICT_IGNORED;
    else if (length_bad)                       verdict <= VERDICT_LENGTH;
    else if (ethertype_arp && arp_request_end) verdict <= VERDICT_ARP;
    else if (ethertype_arp)                    verdict <= VERDICT_IGNORED;
    else if (!ethertype_ipv4)                  verdict <= VERDICT_PROTOCOL;
    else if (!ip_header_good_end)              verdict <= VERDICT_HEADER;
    else if (ip_length_bad)                    verdict <= VERDICT_LENGTH;
    else if (!ip_for_card_end)                 verdict <= VERDICT_IGNORED;
    else if (protocol_is_icmp) begin
      if (!icmp_echo_end)                      verdict <= VERDICT_PROTOCOL;
      else if (!icmp_length_good)              verdict <= VERDICT_LENGTH;
      else if (icmp_sum_bad)                   verdict <= VERDICT_HEADER;
      else                                     verdict <= VERDICT_ACCEPT;
    end else if (protocol_is_udp) begin
      if (udp_length_bad)                      verdict <= VERDICT_LENGTH;
      else if (!port_good)                     verdict <= VERDICT_PORT;
      else if (!udp_range_good)                verdict <= VERDICT_LENGTH;
      else if (udp_sum_bad)                    verdict <= VERDICT_HEADER;
      else                                     verdict <= VERDICT_ACCEPT;
    end else                                   verdict <= VERDICT_PROTOCOL;

  // ==========================================================================
  // Byte packing
  // ==========================================================================
  // The copy count is loaded at each start flag and used only if a copy
  // starts. A packed byte reaches the assembly register one cycle later and
  // its word is written the cycle after that.
  logic [LENGTH_BITS-1:0] left;
  logic                   left_zero;
  logic                   left_one;
  logic [1:0]             phase;
  logic                   pack;
  logic [1:0]             pack_phase;
  logic                   complete;
  logic                   pending;
  logic [7:0]             byte_delayed;
  logic [23:0]            assembly;

  always_ff @(posedge clk) begin
    pack     <= 1'b0;
    complete <= 1'b0;
    pending  <= complete;
    if (icmp_start || udp_start) begin
      left      <= icmp_start ? icmp_length : udp_length;
      left_zero <= 1'b0;
      left_one  <= (icmp_start ? icmp_length : udp_length) == LENGTH_BITS'(1);
      phase     <= '0;
    end else if (body_byte && voted.writing && !left_zero) begin
      pack       <= 1'b1;
      pack_phase <= phase;
      complete   <= (phase == 2'd2) || left_one;
      phase      <= ((phase == 2'd2) || left_one) ? 2'd0 : phase + 2'd1;
      left       <= left - 1'b1;
      left_zero  <= left_one;
      left_one   <= (left == LENGTH_BITS'(2));
    end
  end

  always_ff @(posedge clk) begin
    byte_delayed <= rx_byte;
    if (pack)
      case (pack_phase)
        2'd0:    assembly <= {byte_delayed, 16'h0000};
        2'd1:    assembly[15:8] <= byte_delayed;
        default: assembly[7:0] <= byte_delayed;
      endcase
  end

  assign copy_short = !left_zero;
  assign packing    = pending || complete;
  assign reg_word   = pending && (voted.target == TARGET_REG);
  assign reply_word = pending && (voted.target == TARGET_REPLY);

  always_ff @(posedge clk)
    icmp_long <= total_length > 16'(SHORT_COPY_MAX + 24);

  // ==========================================================================
  // Queue header words
  // ==========================================================================
  logic [23:0]            header_word;
  logic [2:0]             header_index;
  logic [15:0]            reply_checksum;
  logic [47:0]            peer_mac;
  logic [31:0]            peer_ip;
  logic [15:0]            peer_field;
  logic [2:0]             packet_kind;
  logic [LENGTH_BITS-1:0] packet_length;

  // The header words are written on consecutive cycles, so each is prepared
  // one step ahead and registered.
  assign header_index = 3'(voted.step - 4'd6);

  // Incremental update for the type change from 8 to 0. The end-around
  // carry is added a cycle later, long before the header words are written.
  // A folded sum of 0xFFFF gives 0xFFFF, not 0x0000, because only 0xFFFF
  // verifies when the rest of the message is all zero.
  logic [16:0] reply_sum;
  logic [15:0] reply_folded;

  assign reply_folded = reply_sum[15:0] + 16'(reply_sum[16]);

  always_ff @(posedge clk) begin
    reply_sum      <= {1'b0, ~icmp_checksum} + 17'h0F7FF;
    reply_checksum <= (reply_folded == 16'hFFFF) ? 16'hFFFF : ~reply_folded;
  end

  // The peer fields are stable from step 5 and registered, so the word
  // multiplexer below sees registers only.
  always_ff @(posedge clk) begin
    if (voted.arp) begin
      packet_kind   <= REPLY_ARP;
      packet_length <= '0;
      peer_mac      <= arp_sender_mac;
      peer_ip       <= arp_sender_ip;
      peer_field    <= '0;
    end else if (voted.target == TARGET_REPLY) begin
      packet_kind   <= REPLY_ICMP;
      packet_length <= icmp_length;
      peer_mac      <= source_mac;
      peer_ip       <= source_ip;
      peer_field    <= reply_checksum;
    end else begin
      packet_kind   <= KIND_PLAIN;
      packet_length <= udp_length;
      peer_mac      <= source_mac;
      peer_ip       <= source_ip;
      peer_field    <= source_port;
    end
  end

  always_comb begin
    case (header_index)
      3'd0:    header_word = {packet_kind, 10'd0, packet_length};
      3'd1:    header_word = peer_mac[47:24];
      3'd2:    header_word = peer_mac[23:0];
      3'd3:    header_word = peer_ip[31:8];
      3'd4:    header_word = {peer_ip[7:0], peer_field};
      default: header_word = {KIND_CONTINUED, 21'd0};
    endcase
  end

  logic [23:0] header_next;

  always_ff @(posedge clk) header_next <= header_word;

  assign write_data = pending ? assembly : header_next;

  // ==========================================================================
  // Frame event
  // ==========================================================================
  // Every frame is counted once, in the cycle the copies take the verdict.
  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      frame_event <= 1'b0;
      frame_code  <= COUNT_NONE;
    end else begin
      frame_event <= (voted.mac == RX_FINISH) && !packing && (voted.step == 4'd4);
      if (verdict == VERDICT_BAD)
        frame_code <= COUNT_FCS;
      else if (verdict == VERDICT_LENGTH
               || (verdict == VERDICT_ACCEPT && !voted.full && (!voted.writing || copy_short)))
        frame_code <= COUNT_LENGTH;
      else if (verdict == VERDICT_HEADER)
        frame_code <= COUNT_HEADER;
      else if (verdict == VERDICT_PROTOCOL)
        frame_code <= COUNT_PROTOCOL;
      else if (verdict == VERDICT_PORT)
        frame_code <= COUNT_PORT;
      else if ((verdict == VERDICT_ACCEPT && voted.full) || (verdict == VERDICT_ARP && !open_voted))
        frame_code <= COUNT_FULL;
      else
        frame_code <= COUNT_NONE;
    end

endmodule
