// ============================================================================
// net.sv : gigabit Ethernet, ARP, ICMP, IPv4 and UDP unit
// ============================================================================

module net
  import blm_pkg::*;
#(
  parameter bit TX_CLOCK_SHIFT = 1'b1
) (
  // clocks and resets
  input  logic          eth_rx_clk,
  input  logic [2:0]    eth_rx_reset,
  input  logic          eth_tx_clk,
  input  logic          eth_txc_clk,
  input  logic [2:0]    eth_tx_reset,
  input  logic          ctrl_clk,
  input  logic [2:0]    ctrl_reset,

  // RGMII pins
  input  logic          rgmii_rx_ctl,
  input  logic [3:0]    rgmii_rxd,
  output logic          rgmii_txc,
  output logic          rgmii_tx_ctl,
  output logic [3:0]    rgmii_txd,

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

  logic       rx_dv;
  logic       rx_er;
  logic [7:0] rx_byte;
  logic       gmii_en;
  logic       gmii_er;
  logic [7:0] gmii_byte;

  net_rgmii #(.TX_CLOCK_SHIFT(TX_CLOCK_SHIFT)) rgmii (
    .eth_rx_clk, .rgmii_rx_ctl, .rgmii_rxd, .rx_dv, .rx_er, .rx_byte,
    .eth_tx_clk, .eth_txc_clk, .gmii_en, .gmii_er, .gmii_byte,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd);

  net_core core (.*);

endmodule
