// ============================================================================
// net_core.sv : network unit without its I/O registers
// ============================================================================

module net_core
  import blm_pkg::*;
  import net_pkg::*;
(
  // clocks and resets
  input  logic          eth_rx_clk,
  input  logic [2:0]    eth_rx_reset,
  input  logic          eth_tx_clk,
  input  logic [2:0]    eth_tx_reset,
  input  logic          ctrl_clk,
  input  logic [2:0]    ctrl_reset,

  // RGMII registers
  input  logic          rx_dv,
  input  logic          rx_er,
  input  logic [7:0]    rx_byte,
  output logic          gmii_en,
  output logic          gmii_er,
  output logic [7:0]    gmii_byte,

  // register protocol engine, ctrl_clk
  output logic          rx_packet_valid,
  output logic [7:0]    rx_packet_byte,
  output logic          rx_packet_last,
  input  logic          rx_packet_ready,
  output logic [95:0]   rx_source,
  input  logic          tx_packet_valid,
  input  logic [7:0]    tx_packet_byte,
  input  logic          tx_packet_last,
  output logic          tx_packet_ready,
  input  logic [95:0]   tx_dest,

  // event builder, eth_tx_clk
  input  logic [2:0]    tx_frame_ready,
  output logic [2:0]    tx_byte_read,
  input  logic [7:0]    tx_byte,
  output logic [2:0]    tx_frame_done,

  // register bus, eth_tx_clk
  input  logic          reg_valid,
  input  bus_request_t  reg_request,
  output logic          reg_ready,
  output bus_response_t reg_response
);

  // ==========================================================================
  // Settings
  // ==========================================================================
  // Words: 0 card MAC high, 1 card MAC low, 2 card IP, 3 event MAC high,
  // 4 event MAC low, 5 event IP, 6 event port. The voters serve the
  // transmitter and the bank's scrub and read-back.
  logic [223:0] settings [3];
  logic [31:0]  settings_voted [7];
  logic [47:0]  card_mac;
  logic [31:0]  card_ip;
  logic [47:0]  event_mac;
  logic [31:0]  event_ip;
  logic [15:0]  event_port;

  for (genvar w = 0; w < 7; w++) begin : g_setting_vote
    tmr_vote #(.WIDTH(32)) voter (
      .a(settings[0][32*w +: 32]), .b(settings[1][32*w +: 32]), .c(settings[2][32*w +: 32]),
      .q(settings_voted[w]));
  end

  assign card_mac   = {settings_voted[0][15:0], settings_voted[1]};
  assign card_ip    = settings_voted[2];
  assign event_mac  = {settings_voted[3][15:0], settings_voted[4]};
  assign event_ip   = settings_voted[5];
  assign event_port = settings_voted[6][15:0];

  // card address into the receive clock, voted once for the frame checks
  logic [79:0] address_tx [3];
  /* verilator lint_off UNUSEDSIGNAL */
  logic [79:0] address_rx [3];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < 3; i++) begin : g_address
    assign address_tx[i] = {settings[i][15:0], settings[i][63:32], settings[i][95:64]};
  end

  tmr_sync #(.WIDTH(80)) sync_address (.clk(eth_rx_clk), .reset(eth_rx_reset), .d(address_tx), .q(address_rx));

  // ==========================================================================
  // Receive
  // ==========================================================================
  logic [2:0]  reg_start, reg_header, reg_commit, reg_abort, reg_open;
  logic        reg_word;
  logic [2:0]  reply_start, reply_header, reply_commit, reply_abort, reply_long, reply_open, reply_open_long;
  logic        reply_word;
  logic [23:0] rx_write_data;
  logic        frame_event;
  logic [2:0]  frame_code;

  net_rx receive (
    .clk(eth_rx_clk), .reset(eth_rx_reset),
    .rx_dv_in(rx_dv), .rx_er_in(rx_er), .rx_byte_in(rx_byte),
    .mac_address(address_rx[0][79:32]), .ip_address(address_rx[0][31:0]),
    .reg_start, .reg_header, .reg_commit, .reg_abort, .reg_word, .reg_open,
    .reply_start, .reply_header, .reply_commit, .reply_abort, .reply_long, .reply_word,
    .reply_open, .reply_open_long,
    .write_data(rx_write_data), .frame_event, .frame_code);

  // ==========================================================================
  // Queues
  // ==========================================================================
  logic [2:0]             request_ready, request_take, request_done;
  logic                   request_next;
  logic [23:0]            request_data;
  logic                   request_uncorrectable;
  logic [LENGTH_BITS-1:0] request_length;
  logic                   request_corrected, request_scrub_bad;

  logic [2:0]             reply_ready, reply_take, reply_done;
  logic                   reply_next;
  logic [23:0]            reply_data;
  logic                   reply_uncorrectable;
  logic [2:0]             reply_kind;
  logic [LENGTH_BITS-1:0] reply_length;
  logic [95:0]            reply_peer;
  logic                   reply_corrected, reply_scrub_bad;

  logic [2:0]             queue_start, queue_header, queue_commit, queue_abort, response_open;
  logic                   queue_word;
  logic [23:0]            queue_data;
  logic [2:0]             response_ready, response_take, response_done;
  logic                   response_next;
  logic [23:0]            response_data;
  logic                   response_uncorrectable;
  logic [LENGTH_BITS-1:0] response_length;
  logic [95:0]            response_peer;
  logic                   response_corrected, response_scrub_bad;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]             unused_open_long [2];
  logic [2:0]             unused_kind [2];
  /* verilator lint_on UNUSEDSIGNAL */

  net_fifo #(.BYTES_MAX(REG_PAYLOAD_MAX)) request_queue (
    .clk_write(eth_rx_clk), .reset_write(eth_rx_reset),
    .write_start(reg_start), .write_commit(reg_commit), .write_abort(reg_abort), .write_long(3'b000),
    .write_header(reg_header), .write_word(reg_word), .write_data(rx_write_data),
    .write_open(reg_open), .write_open_long(unused_open_long[0]),
    .scrub_corrected(request_corrected), .scrub_uncorrectable(request_scrub_bad),
    .clk_read(ctrl_clk), .reset_read(ctrl_reset),
    .read_take(request_take), .read_done(request_done), .read_next(request_next), .read_ready(request_ready),
    .read_data(request_data), .read_uncorrectable(request_uncorrectable), .read_kind(unused_kind[0]),
    .read_length(request_length), .read_peer(rx_source));

  net_fifo #(.LONG_PACKETS(1'b1), .KIND_FIRST(REPLY_ARP), .KIND_LAST(REPLY_ICMP), .BYTES_MAX(ICMP_COPY_MAX)) reply_queue (
    .clk_write(eth_rx_clk), .reset_write(eth_rx_reset),
    .write_start(reply_start), .write_commit(reply_commit), .write_abort(reply_abort), .write_long(reply_long),
    .write_header(reply_header), .write_word(reply_word), .write_data(rx_write_data),
    .write_open(reply_open), .write_open_long(reply_open_long),
    .scrub_corrected(reply_corrected), .scrub_uncorrectable(reply_scrub_bad),
    .clk_read(eth_tx_clk), .reset_read(eth_tx_reset),
    .read_take(reply_take), .read_done(reply_done), .read_next(reply_next), .read_ready(reply_ready),
    .read_data(reply_data), .read_uncorrectable(reply_uncorrectable), .read_kind(reply_kind),
    .read_length(reply_length), .read_peer(reply_peer));

  net_fifo #(.BYTES_MAX(REG_PAYLOAD_MAX)) response_queue (
    .clk_write(ctrl_clk), .reset_write(ctrl_reset),
    .write_start(queue_start), .write_commit(queue_commit), .write_abort(queue_abort), .write_long(3'b000),
    .write_header(queue_header), .write_word(queue_word), .write_data(queue_data),
    .write_open(response_open), .write_open_long(unused_open_long[1]),
    .scrub_corrected(response_corrected), .scrub_uncorrectable(response_scrub_bad),
    .clk_read(eth_tx_clk), .reset_read(eth_tx_reset),
    .read_take(response_take), .read_done(response_done), .read_next(response_next), .read_ready(response_ready),
    .read_data(response_data), .read_uncorrectable(response_uncorrectable), .read_kind(unused_kind[1]),
    .read_length(response_length), .read_peer(response_peer));

  // ==========================================================================
  // Control clock ports
  // ==========================================================================
  logic response_dropped;

  net_ctrl control (
    .clk(ctrl_clk), .reset(ctrl_reset),
    .rx_packet_valid, .rx_packet_byte, .rx_packet_last, .rx_packet_ready,
    .tx_packet_valid, .tx_packet_byte, .tx_packet_last, .tx_packet_ready, .tx_dest,
    .request_ready, .request_data, .request_length, .request_take, .request_done, .request_next,
    .response_open, .queue_start, .queue_header, .queue_commit, .queue_abort, .queue_word, .queue_data,
    .response_dropped);

  // ==========================================================================
  // Transmit
  // ==========================================================================
  logic       datagram_sent;
  logic       response_sent;
  logic       reply_sent;
  logic [1:0] tx_uncorrectable;

  net_tx transmit (
    .clk(eth_tx_clk), .reset(eth_tx_reset),
    .card_mac_voted(card_mac), .card_ip_voted(card_ip), .event_mac_voted(event_mac), .event_ip_voted(event_ip),
    .event_port_voted(event_port),
    .tx_frame_ready, .tx_byte_read, .tx_byte, .tx_frame_done,
    .response_ready, .response_data, .response_uncorrectable, .response_length, .response_peer,
    .response_take, .response_done, .response_next,
    .reply_ready, .reply_data, .reply_uncorrectable, .reply_kind, .reply_length, .reply_peer,
    .reply_take, .reply_done, .reply_next,
    .gmii_en, .gmii_er, .gmii_byte,
    .datagram_sent, .response_sent, .reply_sent, .read_uncorrectable(tx_uncorrectable));

  // ==========================================================================
  // Counter events into the transmit clock
  // ==========================================================================
  // The crossings ignore their inputs for three cycles after a transmit
  // reset, until their synchronizers hold the sources' present toggles.
  logic [1:0] settle;
  logic       settled;

  always_ff @(posedge eth_tx_clk or posedge eth_tx_reset[0])
    if (eth_tx_reset[0])   settle <= '0;
    else if (!settled)     settle <= settle + 2'd1;

  assign settled = (settle == 2'd3);

  logic       rx_frame_event;
  logic [2:0] rx_frame_code;
  logic [1:0] rx_corrected, rx_uncorrectable;
  logic       ctrl_dropped, ctrl_corrected;
  logic [1:0] ctrl_uncorrectable;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] unused_code;
  /* verilator lint_on UNUSEDSIGNAL */

  net_event_cross #(.CODE_BITS(3)) cross_frame (
    .source_clk(eth_rx_clk), .source_reset(eth_rx_reset[0]), .source_event(frame_event), .source_code(frame_code),
    .clk(eth_tx_clk), .reset(eth_tx_reset[0]), .settled, .event_out(rx_frame_event), .code(rx_frame_code));

  net_event_cross cross_request_fixed (
    .source_clk(eth_rx_clk), .source_reset(eth_rx_reset[0]), .source_event(request_corrected), .source_code(1'b0),
    .clk(eth_tx_clk), .reset(eth_tx_reset[0]), .settled, .event_out(rx_corrected[0]), .code(unused_code[0]));
  net_event_cross cross_reply_fixed (
    .source_clk(eth_rx_clk), .source_reset(eth_rx_reset[0]), .source_event(reply_corrected), .source_code(1'b0),
    .clk(eth_tx_clk), .reset(eth_tx_reset[0]), .settled, .event_out(rx_corrected[1]), .code(unused_code[1]));
  net_event_cross cross_request_bad (
    .source_clk(eth_rx_clk), .source_reset(eth_rx_reset[0]), .source_event(request_scrub_bad), .source_code(1'b0),
    .clk(eth_tx_clk), .reset(eth_tx_reset[0]), .settled, .event_out(rx_uncorrectable[0]), .code(unused_code[2]));
  net_event_cross cross_reply_bad (
    .source_clk(eth_rx_clk), .source_reset(eth_rx_reset[0]), .source_event(reply_scrub_bad), .source_code(1'b0),
    .clk(eth_tx_clk), .reset(eth_tx_reset[0]), .settled, .event_out(rx_uncorrectable[1]), .code(unused_code[3]));

  net_event_cross cross_dropped (
    .source_clk(ctrl_clk), .source_reset(ctrl_reset[0]), .source_event(response_dropped), .source_code(1'b0),
    .clk(eth_tx_clk), .reset(eth_tx_reset[0]), .settled, .event_out(ctrl_dropped), .code(unused_code[4]));
  net_event_cross cross_response_fixed (
    .source_clk(ctrl_clk), .source_reset(ctrl_reset[0]), .source_event(response_corrected), .source_code(1'b0),
    .clk(eth_tx_clk), .reset(eth_tx_reset[0]), .settled, .event_out(ctrl_corrected), .code(unused_code[5]));
  net_event_cross cross_response_bad (
    .source_clk(ctrl_clk), .source_reset(ctrl_reset[0]), .source_event(response_scrub_bad), .source_code(1'b0),
    .clk(eth_tx_clk), .reset(eth_tx_reset[0]), .settled, .event_out(ctrl_uncorrectable[0]), .code(unused_code[6]));
  net_event_cross cross_request_read_bad (
    .source_clk(ctrl_clk), .source_reset(ctrl_reset[0]), .source_event(request_uncorrectable), .source_code(1'b0),
    .clk(eth_tx_clk), .reset(eth_tx_reset[0]), .settled, .event_out(ctrl_uncorrectable[1]), .code(unused_code[7]));

  // ==========================================================================
  // Register window
  // ==========================================================================
  net_registers registers (
    .clk(eth_tx_clk), .reset(eth_tx_reset),
    .reg_valid, .reg_request, .reg_ready, .reg_response,
    .settings, .settings_voted,
    .settled, .datagram_sent, .response_sent, .reply_sent, .tx_uncorrectable,
    .frame_event(rx_frame_event), .frame_code(rx_frame_code), .rx_corrected, .rx_uncorrectable,
    .response_dropped(ctrl_dropped), .ctrl_corrected, .ctrl_uncorrectable);

endmodule
