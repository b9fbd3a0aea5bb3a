// ============================================================================
// net_tx.sv : transmit arbiter, frame builder and MAC
// ============================================================================

// ----------------------------------------------------------------------------
// Control copy
// ----------------------------------------------------------------------------
// The copy holds the arbiter, the frame in progress and the handshakes with
// the event builder and the queues. The byte position, the frame limits and
// the header fields are datapath: an upset in them spoils the frame on the
// wire and nothing after it, because every frame ends within 2,048 bytes
// and the queue slot it came from is released by the copies.
(* keep_hierarchy *)
module net_tx_copy
  import net_pkg::*;
(
  input  logic      clk,
  input  logic      reset,
  input  tx_state_t other_1,
  input  tx_state_t other_2,
  input  logic      event_ready,
  input  logic      response_ready,
  input  logic      reply_ready,
  input  logic      reply_arp,
  input  logic      frame_end,
  input  logic      at_done,
  input  logic      before_done,
  input  logic      read_window,
  output tx_state_t state
);

  tx_state_t voted;
  tx_state_t next;
  logic      free;
  logic      choose_response;
  logic      choose_reply;
  logic      choose_event;
  logic      event_frame;

  assign voted = (state & other_1) | (state & other_2) | (other_1 & other_2);

  // arbitration: responses first, then events and replies in turn
  // A frame is chosen in one cycle and set up in the next. The two idle
  // cycles count towards the 12-byte gap.
  assign free            = !voted.busy && !voted.starting;
  assign choose_response = free && response_ready;
  assign choose_reply    = free && !choose_response && reply_ready && (!event_ready || voted.event_last);
  assign choose_event    = free && !choose_response && !choose_reply && event_ready;
  assign event_frame     = voted.busy && voted.kind == FRAME_EVENT;

  always_comb begin
    next               = voted;
    next.starting      = choose_response || choose_reply || choose_event;
    next.response_take = choose_response;
    next.reply_take    = choose_reply;
    next.response_done = 1'b0;
    next.reply_done    = 1'b0;

    if (choose_response) begin
      next.kind = FRAME_RESPONSE;
    end else if (choose_reply) begin
      next.kind       = frame_kind_t'(reply_arp ? FRAME_ARP : FRAME_ICMP);
      next.event_last = 1'b0;
    end else if (choose_event) begin
      next.kind       = FRAME_EVENT;
      next.event_last = 1'b1;
    end

    if (voted.starting) begin
      next.busy       = 1'b1;
      next.event_lost = 1'b0;
      next.done_sent  = 1'b0;
    end

    // An event buffer reset drops tx_frame_ready under a datagram. That frame
    // leaves with a bad FCS and is not reported done.
    if (event_frame && !event_ready && before_done) next.event_lost = 1'b1;

    // done exactly once per datagram sent, at the latest when its frame ends
    next.done = event_frame && !voted.event_lost && !voted.done_sent && (at_done || frame_end);
    if (next.done) next.done_sent = 1'b1;

    if (voted.busy && frame_end) begin
      next.busy          = 1'b0;
      next.response_done = (voted.kind == FRAME_RESPONSE);
      next.reply_done    = (voted.kind == FRAME_ICMP) || (voted.kind == FRAME_ARP);
    end

    // The byte read strobe leaves the unit from this register, so it is
    // decided one cycle ahead from the frame position and the next state.
    next.byte_read = voted.busy && read_window && next.busy && next.kind == FRAME_EVENT && !next.event_lost;
  end

  always_ff @(posedge clk or posedge reset)
    if (reset) state <= '0;
    else       state <= next;

endmodule

// ----------------------------------------------------------------------------
// Transmit unit
// ----------------------------------------------------------------------------
module net_tx
  import blm_pkg::*;
  import net_pkg::*;
(
  input  logic                   clk,
  input  logic [2:0]             reset,

  // settings, voted
  input  logic [47:0]            card_mac_voted,
  input  logic [31:0]            card_ip_voted,
  input  logic [47:0]            event_mac_voted,
  input  logic [31:0]            event_ip_voted,
  input  logic [15:0]            event_port_voted,

  // event builder
  input  logic [2:0]             tx_frame_ready,
  output logic [2:0]             tx_byte_read,
  input  logic [7:0]             tx_byte,
  output logic [2:0]             tx_frame_done,

  // response queue, read side
  input  logic [2:0]             response_ready,
  input  logic [23:0]            response_data,
  input  logic                   response_uncorrectable,
  input  logic [LENGTH_BITS-1:0] response_length,
  input  logic [95:0]            response_peer,
  output logic [2:0]             response_take,
  output logic [2:0]             response_done,
  output logic                   response_next,

  // reply queue, read side
  input  logic [2:0]             reply_ready,
  input  logic [23:0]            reply_data,
  input  logic                   reply_uncorrectable,
  input  logic [2:0]             reply_kind,
  input  logic [LENGTH_BITS-1:0] reply_length,
  input  logic [95:0]            reply_peer,
  output logic [2:0]             reply_take,
  output logic [2:0]             reply_done,
  output logic                   reply_next,

  // to the RGMII output registers
  output logic                   gmii_en,
  output logic                   gmii_er,
  output logic [7:0]             gmii_byte,

  // events for the counters
  output logic                   datagram_sent,
  output logic                   response_sent,
  output logic                   reply_sent,
  output logic [1:0]             read_uncorrectable
);

  // ==========================================================================
  // Control copies
  // ==========================================================================
  tx_state_t state [3];
  logic      reply_arp;
  logic      frame_end;
  logic      at_done;
  logic      before_done;
  logic      read_window;

  net_tx_copy copy_a (
    .clk, .reset(reset[0]), .other_1(state[1]), .other_2(state[2]),
    .event_ready(tx_frame_ready[0]), .response_ready(response_ready[0]), .reply_ready(reply_ready[0]),
    .reply_arp, .frame_end, .at_done, .before_done, .read_window, .state(state[0]));
  net_tx_copy copy_b (
    .clk, .reset(reset[1]), .other_1(state[0]), .other_2(state[2]),
    .event_ready(tx_frame_ready[1]), .response_ready(response_ready[1]), .reply_ready(reply_ready[1]),
    .reply_arp, .frame_end, .at_done, .before_done, .read_window, .state(state[1]));
  net_tx_copy copy_c (
    .clk, .reset(reset[2]), .other_1(state[0]), .other_2(state[1]),
    .event_ready(tx_frame_ready[2]), .response_ready(response_ready[2]), .reply_ready(reply_ready[2]),
    .reply_arp, .frame_end, .at_done, .before_done, .read_window, .state(state[2]));

  // The event builder ports carry one bit per copy, straight from the copy
  // registers, because the builder sits far away in the floorplan.
  for (genvar i = 0; i < 3; i++) begin : g_commands
    // copies of array elements, which Icarus cannot select members from
    /* verilator lint_off UNUSEDSIGNAL */
    tx_state_t copy_state;
    /* verilator lint_on UNUSEDSIGNAL */
    assign copy_state       = state[i];
    assign response_take[i] = copy_state.response_take;
    assign response_done[i] = copy_state.response_done;
    assign reply_take[i]    = copy_state.reply_take;
    assign reply_done[i]    = copy_state.reply_done;
    assign tx_byte_read[i]  = copy_state.byte_read;
    assign tx_frame_done[i] = copy_state.done;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  tx_state_t voted;
  /* verilator lint_on UNUSEDSIGNAL */

  assign voted     = (state[0] & state[1]) | (state[0] & state[2]) | (state[1] & state[2]);
  assign reply_arp = (reply_kind == REPLY_ARP);

  // The voted settings are registered once for the frame builder. A register
  // reloaded every cycle holds an upset for one cycle, which can spoil one
  // frame and nothing else.
  logic [47:0] card_mac;
  logic [31:0] card_ip;
  logic [47:0] event_mac;
  logic [31:0] event_ip;
  logic [15:0] event_port;

  always_ff @(posedge clk) begin
    card_mac   <= card_mac_voted;
    card_ip    <= card_ip_voted;
    event_mac  <= event_mac_voted;
    event_ip   <= event_ip_voted;
    event_port <= event_port_voted;
  end

  // ==========================================================================
  // Frame positions
  // ==========================================================================
  // Limits are worked out during the preamble. Before that they hold all
  // ones, so no compare hits while they settle.
  logic [LENGTH_BITS-1:0] position;
  logic [LENGTH_BITS-1:0] payload_start;
  logic [LENGTH_BITS-1:0] length;
  logic [LENGTH_BITS-1:0] payload_end;
  logic [LENGTH_BITS-1:0] data_end;
  logic [LENGTH_BITS-1:0] done_at;
  logic [LENGTH_BITS-1:0] frame_last;
  logic [LENGTH_BITS-1:0] fetch_stop;
  logic                   in_fetch;
  logic [1:0]             fetch_phase;
  logic                   fetch_now;

  assign frame_end   = voted.busy && (position == frame_last);
  assign at_done     = (position == done_at);
  assign before_done = (position < done_at);
  assign fetch_now   = voted.busy && in_fetch && (fetch_phase == 2'd0) && (position < fetch_stop);
  assign read_window = (position >= LENGTH_BITS'(TX_EVENT_FIRST - 1))
                       && (position < LENGTH_BITS'(TX_EVENT_FIRST + EVENT_PAYLOAD - 1));

  always_ff @(posedge clk) begin
    if (voted.starting) begin
      position    <= '0;
      in_fetch    <= 1'b0;
      fetch_phase <= '0;
      done_at     <= '1;
      frame_last  <= '1;
      fetch_stop  <= '0;
      case (voted.kind)
        FRAME_RESPONSE: begin
          payload_start <= LENGTH_BITS'(TX_PAYLOAD_START);
          length        <= response_length;
        end
        FRAME_ICMP: begin
          payload_start <= LENGTH_BITS'(TX_ICMP_START);
          length        <= reply_length;
        end
        FRAME_ARP: begin
          payload_start <= LENGTH_BITS'(TX_PAYLOAD_START);
          length        <= '0;
        end
        default: begin
          payload_start <= LENGTH_BITS'(TX_PAYLOAD_START);
          length        <= LENGTH_BITS'(EVENT_PAYLOAD);
        end
      endcase
    end else if (voted.busy) begin
      position <= position + 1'b1;
      case (position)
        LENGTH_BITS'(1): payload_end <= payload_start + length;
        LENGTH_BITS'(2): begin
          data_end   <= (payload_end > LENGTH_BITS'(TX_DATA_MIN_END)) ? payload_end : LENGTH_BITS'(TX_DATA_MIN_END);
          fetch_stop <= payload_end - LENGTH_BITS'(TX_FETCH_LEAD - 1);
        end
        LENGTH_BITS'(3): begin
          done_at    <= data_end + LENGTH_BITS'(TX_DONE_DELAY);
          frame_last <= data_end + LENGTH_BITS'(TX_GAP_END - 1);
        end
        default: ;
      endcase

      // payload words, one every third byte, decided three bytes ahead and
      // used one cycle after their byte position
      if (position == payload_start - LENGTH_BITS'(TX_FETCH_LEAD)) in_fetch <= 1'b1;
      if (in_fetch) fetch_phase <= (fetch_phase == 2'd2) ? 2'd0 : fetch_phase + 2'd1;
    end
  end

  // queue reads leave from a register, one cycle after they are decided
  logic fetch_strobe;

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) fetch_strobe <= 1'b0;
    else          fetch_strobe <= fetch_now;

  assign response_next = fetch_strobe && (voted.kind == FRAME_RESPONSE);
  assign reply_next    = fetch_strobe && (voted.kind == FRAME_ICMP);

  // ==========================================================================
  // Frame fields
  // ==========================================================================
  // For an echo reply the port fields carry 0 and the ICMP checksum, so
  // every IP frame has one header layout.
  logic [47:0] destination_mac;
  logic [31:0] destination_ip;
  logic [15:0] destination_port;
  logic        event_source;
  logic        protocol_udp;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic        arp_frame;
  logic        load_fields;
  frame_kind_t frame_kind;

  // the fields load from the kind as it was at the start of the frame
  always_ff @(posedge clk) begin
    if (voted.starting) frame_kind <= voted.kind;
    load_fields <= voted.busy && (position == '0);
    if (load_fields) begin
      arp_frame    <= (frame_kind == FRAME_ARP);
      event_source <= (frame_kind == FRAME_EVENT);
      protocol_udp <= (frame_kind != FRAME_ICMP);
      ip_length    <= 16'(length) + ((frame_kind == FRAME_ICMP) ? 16'd24 : 16'd28);
      udp_length   <= 16'(length) + 16'd8;
      case (frame_kind)
        FRAME_EVENT: begin
          destination_mac  <= event_mac;
          destination_ip   <= event_ip;
          destination_port <= event_port;
        end
        FRAME_RESPONSE: begin
          destination_mac  <= response_peer[95:48];
          destination_ip   <= response_peer[47:16];
          destination_port <= response_peer[15:0];
        end
        default: begin
          destination_mac  <= reply_peer[95:48];
          destination_ip   <= reply_peer[47:16];
          destination_port <= reply_peer[15:0];
        end
      endcase
    end
  end

  logic [7:0]  protocol;
  logic [15:0] source_port;

  assign protocol    = protocol_udp ? PROTOCOL_UDP : PROTOCOL_ICMP;
  assign source_port = !protocol_udp ? 16'h0000 : event_source ? EVENT_UDP_PORT : REG_UDP_PORT;

  // IP header checksum, settled by position 8
  logic [17:0] sum_fixed;
  logic [16:0] sum_card;
  logic [16:0] sum_destination;
  logic [17:0] sum_addresses;
  logic [18:0] sum_total;
  logic [16:0] sum_folded;
  logic [15:0] ip_checksum;

  always_ff @(posedge clk) begin
    sum_fixed       <= 18'h4500 + 18'h4000 + {10'd0, protocol} + 18'(IP_TTL) * 18'd256 + 18'(ip_length);
    sum_card        <= 17'(card_ip[31:16]) + 17'(card_ip[15:0]);
    sum_destination <= 17'(destination_ip[31:16]) + 17'(destination_ip[15:0]);
    sum_addresses   <= 18'(sum_card) + 18'(sum_destination);
    sum_total       <= 19'(sum_fixed) + 19'(sum_addresses);
    sum_folded    <= 17'(sum_total[15:0]) + 17'(sum_total[18:16]);
    ip_checksum   <= ~(sum_folded[15:0] + 16'(sum_folded[16]));
  end

  // ==========================================================================
  // Header bytes
  // ==========================================================================
  // The byte at header index i is registered in the cycle with position
  // i + 8, in two stages: a byte from each group of eight one cycle ahead,
  // then the group. An ARP reply shares the first 13 bytes with the IP
  // frames.
  logic [7:0] header_table [48];
  logic [5:0] early_index;
  logic [2:0] late_group;
  logic [7:0] group_byte [6];
  logic [7:0] header_byte;

  always_comb begin
    header_table[0]  = destination_mac[47:40];
    header_table[1]  = destination_mac[39:32];
    header_table[2]  = destination_mac[31:24];
    header_table[3]  = destination_mac[23:16];
    header_table[4]  = destination_mac[15:8];
    header_table[5]  = destination_mac[7:0];
    header_table[6]  = card_mac[47:40];
    header_table[7]  = card_mac[39:32];
    header_table[8]  = card_mac[31:24];
    header_table[9]  = card_mac[23:16];
    header_table[10] = card_mac[15:8];
    header_table[11] = card_mac[7:0];
    header_table[12] = 8'h08;
    header_table[13] = arp_frame ? 8'h06 : 8'h00;
    header_table[14] = arp_frame ? 8'h00 : 8'h45;
    header_table[15] = arp_frame ? 8'h01 : 8'h00;
    header_table[16] = arp_frame ? 8'h08 : ip_length[15:8];
    header_table[17] = arp_frame ? 8'h00 : ip_length[7:0];
    header_table[18] = arp_frame ? 8'h06 : 8'h00;
    header_table[19] = arp_frame ? 8'h04 : 8'h00;
    header_table[20] = arp_frame ? 8'h00 : 8'h40;
    header_table[21] = arp_frame ? 8'h02 : 8'h00;
    header_table[22] = arp_frame ? card_mac[47:40] : IP_TTL;
    header_table[23] = arp_frame ? card_mac[39:32] : protocol;
    header_table[24] = arp_frame ? card_mac[31:24] : ip_checksum[15:8];
    header_table[25] = arp_frame ? card_mac[23:16] : ip_checksum[7:0];
    header_table[26] = arp_frame ? card_mac[15:8] : card_ip[31:24];
    header_table[27] = arp_frame ? card_mac[7:0] : card_ip[23:16];
    header_table[28] = arp_frame ? card_ip[31:24] : card_ip[15:8];
    header_table[29] = arp_frame ? card_ip[23:16] : card_ip[7:0];
    header_table[30] = arp_frame ? card_ip[15:8] : destination_ip[31:24];
    header_table[31] = arp_frame ? card_ip[7:0] : destination_ip[23:16];
    header_table[32] = arp_frame ? destination_mac[47:40] : destination_ip[15:8];
    header_table[33] = arp_frame ? destination_mac[39:32] : destination_ip[7:0];
    header_table[34] = arp_frame ? destination_mac[31:24] : source_port[15:8];
    header_table[35] = arp_frame ? destination_mac[23:16] : source_port[7:0];
    header_table[36] = arp_frame ? destination_mac[15:8] : destination_port[15:8];
    header_table[37] = arp_frame ? destination_mac[7:0] : destination_port[7:0];
    header_table[38] = arp_frame ? destination_ip[31:24] : udp_length[15:8];
    header_table[39] = arp_frame ? destination_ip[23:16] : udp_length[7:0];
    header_table[40] = arp_frame ? destination_ip[15:8] : 8'h00;
    header_table[41] = arp_frame ? destination_ip[7:0] : 8'h00;
    header_table[42] = 8'h00;
    header_table[43] = 8'h00;
    header_table[44] = 8'h00;
    header_table[45] = 8'h00;
    header_table[46] = 8'h00;
    header_table[47] = 8'h00;
  end

  always_ff @(posedge clk) begin
    early_index <= 6'(position - LENGTH_BITS'(TX_HEADER_START - 2));
    late_group  <= early_index[5:3];
    for (int g = 0; g < 6; g++) group_byte[g] <= header_table[{3'(g), early_index[2:0]}];
    header_byte <= group_byte[late_group];
  end

  // ==========================================================================
  // Byte select
  // ==========================================================================
  logic [23:0] payload_word;
  logic [7:0]  payload_byte;
  logic [7:0]  select_byte;
  logic        select_en;
  logic        select_data;
  logic        select_fcs;
  logic        select_preamble;
  region_t     region;
  logic [1:0]  fcs_index;

  assign payload_word = (voted.kind == FRAME_RESPONSE) ? response_data : reply_data;

  // The payload byte is chosen by a select registered one cycle ahead, from
  // the fetch phase of the next cycle. The fetch phase runs two bytes ahead
  // of the payload byte.
  logic [1:0] phase_next;
  logic [3:0] payload_select;

  always_comb
    if (voted.starting)  phase_next = 2'd0;
    else if (in_fetch)   phase_next = (fetch_phase == 2'd2) ? 2'd0 : fetch_phase + 2'd1;
    else                 phase_next = fetch_phase;

  always_ff @(posedge clk)
    if (voted.kind == FRAME_EVENT) payload_select <= 4'b1000;
    else                           payload_select <= {1'b0, phase_next == 2'd1, phase_next == 2'd0,
                                                      phase_next == 2'd2};

  always_comb begin
    payload_byte = 8'h00;
    if (payload_select[0]) payload_byte |= payload_word[23:16];
    if (payload_select[1]) payload_byte |= payload_word[15:8];
    if (payload_select[2]) payload_byte |= payload_word[7:0];
    if (payload_select[3]) payload_byte |= tx_byte;
  end

  always_ff @(posedge clk) begin
    fcs_index <= 2'(position - data_end);
    if (!voted.busy)                                         region <= REGION_IDLE;
    else if (position < LENGTH_BITS'(TX_HEADER_START - 1))   region <= REGION_PREAMBLE;
    else if (position == LENGTH_BITS'(TX_HEADER_START - 1))  region <= REGION_SFD;
    else if (position < payload_start)                       region <= REGION_HEADER;
    else if (position < payload_end)                         region <= REGION_PAYLOAD;
    else if (position < data_end)                            region <= REGION_PAD;
    else if (position < data_end + LENGTH_BITS'(4))          region <= REGION_FCS;
    else                                                     region <= REGION_IDLE;
  end

  always_comb begin
    select_byte     = 8'h00;
    select_en       = (region != REGION_IDLE);
    select_data     = (region == REGION_HEADER) || (region == REGION_PAYLOAD) || (region == REGION_PAD);
    select_fcs      = (region == REGION_FCS);
    select_preamble = (region == REGION_PREAMBLE) || (region == REGION_SFD);
    case (region)
      REGION_PREAMBLE: select_byte = PREAMBLE_BYTE;
      REGION_SFD:      select_byte = SFD_BYTE;
      REGION_HEADER:   select_byte = header_byte;
      REGION_PAYLOAD:  select_byte = payload_byte;
      REGION_FCS:      select_byte = {6'b0, fcs_index};
      default:         select_byte = 8'h00;
    endcase
  end

  // ==========================================================================
  // MAC pipeline
  // ==========================================================================
  logic [7:0]  stage_byte;
  logic        stage_en;
  logic        stage_data;
  logic        stage_fcs;
  logic        stage_preamble;
  logic [31:0] crc;
  logic [31:0] fcs;
  logic        payload_error;

  // A frame that carried an uncorrectable queue word, or whose event buffer
  // was reset under it, leaves with its FCS inverted, so every receiver drops
  // it.
  assign fcs = ~crc ^ {32{payload_error}};

  always_ff @(posedge clk) begin
    stage_byte     <= select_byte;
    stage_data     <= select_data;
    stage_fcs      <= select_fcs;
    stage_preamble <= select_preamble;

    if (stage_preamble)  crc <= '1;
    else if (stage_data) crc <= crc32_byte(crc, stage_byte);

    if (stage_preamble)
      payload_error <= 1'b0;
    else if ((voted.kind == FRAME_RESPONSE && response_uncorrectable)
             || (voted.kind == FRAME_ICMP && reply_uncorrectable)
             || (voted.kind == FRAME_EVENT && voted.event_lost))
      payload_error <= 1'b1;

    if (stage_fcs)
      case (stage_byte[1:0])
        2'd0:    gmii_byte <= fcs[7:0];
        2'd1:    gmii_byte <= fcs[15:8];
        2'd2:    gmii_byte <= fcs[23:16];
        default: gmii_byte <= fcs[31:24];
      endcase
    else
      gmii_byte <= stage_byte;
  end

  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      stage_en <= 1'b0;
      gmii_en  <= 1'b0;
    end else begin
      stage_en <= select_en;
      gmii_en  <= stage_en;
    end

  assign gmii_er = 1'b0;

  // ==========================================================================
  // Counter events
  // ==========================================================================
  always_ff @(posedge clk or posedge reset[0])
    if (reset[0]) begin
      datagram_sent      <= 1'b0;
      response_sent      <= 1'b0;
      reply_sent         <= 1'b0;
      read_uncorrectable <= '0;
    end else begin
      datagram_sent      <= frame_end && (voted.kind == FRAME_EVENT) && !voted.event_lost;
      response_sent      <= frame_end && (voted.kind == FRAME_RESPONSE);
      reply_sent         <= frame_end && (voted.kind == FRAME_ICMP || voted.kind == FRAME_ARP);
      read_uncorrectable <= {response_uncorrectable, reply_uncorrectable};
    end

endmodule
