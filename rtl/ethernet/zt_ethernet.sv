// Gigabit Ethernet control and readout unit. RGMII bytes cross from eth_rx
// into eth_tx, where ARP, IPv4 and UDP are handled. Register requests on UDP
// port 0x5A54 run on the register port in ctrl through two FIFOs, and readout
// records from core leave as datagrams from port 0x5A55. Configuration comes
// from ctrl words and the counters go back to ctrl.
module zt_ethernet
  import zt_eth_pkg::*;
#(
  parameter int PHY_RESET_CYCLES_LOG2 = 19,
  parameter bit FABRIC_DDR            = 1'b0
) (
  // RGMII receive, eth_rx
  input  logic              rgmii_rxc,
  input  logic              eth_rx_reset,
  input  logic [3:0]        rgmii_rxd,
  input  logic              rgmii_rx_ctl,

  // RGMII transmit, eth_tx
  input  logic              eth_tx_clk,
  input  logic              eth_tx_reset,
  output logic              rgmii_txc,
  output logic [3:0]        rgmii_txd,
  output logic              rgmii_tx_ctl,

  // PHY management, ctrl
  output logic              mdc,
  inout  wire               mdio,
  output logic              phy_reset_n,
  input  logic              phy_int_n,

  // Register port and Ethernet words, ctrl
  input  logic              ctrl_clk,
  input  logic              ctrl_reset,
  output logic              reg_req_valid,
  input  logic              reg_req_ready,
  output logic              reg_req_write,
  output logic [15:0]       reg_req_addr,
  output logic [31:0]       reg_req_wdata,
  input  logic              reg_rsp_valid,
  input  logic [31:0]       reg_rsp_rdata,
  input  logic [1:0]        reg_rsp_status,
  input  logic [7:0][31:0]  eth_config,
  output logic [7:0][31:0]  eth_status,

  // Readout FIFO write port, core
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              readout_valid,
  output logic              readout_ready,
  input  logic [31:0]       readout_data,
  input  logic              readout_last,
  output logic              readout_reset
);

  // Receive pins and receive FIFO
  logic        rx_write_valid, rx_write_ready, rx_write_reset;
  logic [10:0] rx_write_data;
  logic        rx_read_valid;
  logic [10:0] rx_read_data;

  zt_rgmii_rx #(.FABRIC_DDR(FABRIC_DDR)) u_rgmii_rx (
    .clk(rgmii_rxc), .reset(rx_write_reset), .rgmii_rxd, .rgmii_rx_ctl,
    .fifo_valid(rx_write_valid), .fifo_ready(rx_write_ready), .fifo_data(rx_write_data));

  zt_async_fifo #(.WIDTH(11), .DEPTH_LOG2(4)) u_rx_fifo (
    .write_clk(rgmii_rxc), .write_reset(eth_rx_reset), .write_valid(rx_write_valid),
    .write_ready(rx_write_ready), .write_data(rx_write_data), .write_side_reset(rx_write_reset),
    .read_clk(eth_tx_clk), .read_reset(eth_tx_reset), .read_valid(rx_read_valid),
    .read_ready(1'b1), .read_data(rx_read_data), .read_side_reset());

  // Configuration, carried from ctrl as one word without pause
  localparam int CONFIG_WIDTH = 48 + 32 + 48 + 32 + 16 + 1;

  logic [CONFIG_WIDTH-1:0] config_source, config_seen;
  logic [47:0] card_mac, readout_mac;
  logic [31:0] card_ip, readout_ip;
  logic [15:0] readout_port;
  logic        readout_enable;

  assign config_source = {eth_config[0], eth_config[1][15:0], eth_config[2],
                          eth_config[3], eth_config[4][15:0], eth_config[5],
                          eth_config[6][15:0], eth_config[6][16]};
  assign {card_mac, card_ip, readout_mac, readout_ip, readout_port, readout_enable} = config_seen;

  zt_sync_bundle #(.WIDTH(CONFIG_WIDTH)) u_config (
    .source_clk(ctrl_clk), .source_reset(ctrl_reset), .source_valid(1'b1), .source_ready(),
    .source_data(config_source), .source_side_reset(),
    .dest_clk(eth_tx_clk), .dest_reset(eth_tx_reset), .dest_valid(), .dest_data(config_seen),
    .dest_side_reset());

  // Receive parser
  logic        slot_free, slot_index, buffer_write, push, push_arp;
  logic [9:0]  buffer_addr;
  logic [31:0] buffer_data, push_ip, push_number;
  logic [47:0] push_mac;
  logic [15:0] push_port;
  logic [7:0]  push_operations;
  logic [NUM_COUNTERS-1:0] increment;

  zt_eth_receive u_receive (
    .clk(eth_tx_clk), .reset(eth_tx_reset),
    .in_valid(rx_read_valid), .in_data(rx_read_data), .card_mac, .card_ip,
    .slot_free, .slot_index, .buffer_write, .buffer_addr, .buffer_data,
    .push, .push_arp, .push_mac, .push_ip, .push_port, .push_number, .push_operations,
    .count_received(increment[COUNT_RECEIVED]), .count_fcs(increment[COUNT_FCS]),
    .count_ip_check(increment[COUNT_IP_CHECK]), .count_fragment(increment[COUNT_FRAGMENT]),
    .count_udp_check(increment[COUNT_UDP_CHECK]), .count_no_slot(increment[COUNT_NO_SLOT]),
    .count_malformed(increment[COUNT_MALFORMED]));

  // Host crossing, operations to ctrl and results back
  logic        operation_valid, operation_ready, result_valid, result_ready;
  logic [48:0] operation_data;
  logic [50:0] result_data;
  logic        host_operation_valid, host_operation_ready, host_result_valid, host_result_ready;
  logic [48:0] host_operation_data;
  logic [50:0] host_result_data;
  logic        operation_tx_reset, operation_ctrl_reset, result_tx_reset, result_ctrl_reset;
  logic        host_reset_at_tx, host_reset_at_ctrl;

  zt_async_fifo #(.WIDTH(49), .DEPTH_LOG2(4)) u_operation_fifo (
    .write_clk(eth_tx_clk), .write_reset(eth_tx_reset), .write_valid(operation_valid),
    .write_ready(operation_ready), .write_data(operation_data), .write_side_reset(operation_tx_reset),
    .read_clk(ctrl_clk), .read_reset(ctrl_reset), .read_valid(host_operation_valid),
    .read_ready(host_operation_ready), .read_data(host_operation_data),
    .read_side_reset(operation_ctrl_reset));

  zt_async_fifo #(.WIDTH(51), .DEPTH_LOG2(4)) u_result_fifo (
    .write_clk(ctrl_clk), .write_reset(ctrl_reset), .write_valid(host_result_valid),
    .write_ready(host_result_ready), .write_data(host_result_data), .write_side_reset(result_ctrl_reset),
    .read_clk(eth_tx_clk), .read_reset(eth_tx_reset), .read_valid(result_valid),
    .read_ready(result_ready), .read_data(result_data), .read_side_reset(result_tx_reset));

  zt_sync_bit u_host_reset_at_tx (
    .clk(eth_tx_clk), .reset(eth_tx_reset), .d(operation_tx_reset || result_tx_reset),
    .q(host_reset_at_tx));
  zt_sync_bit u_host_reset_at_ctrl (
    .clk(ctrl_clk), .reset(ctrl_reset), .d(operation_ctrl_reset || result_ctrl_reset),
    .q(host_reset_at_ctrl));

  zt_eth_host u_host (
    .clk(ctrl_clk), .reset(ctrl_reset),
    .operation_valid(host_operation_valid), .operation_ready(host_operation_ready),
    .operation_data(host_operation_data), .result_valid(host_result_valid),
    .result_ready(host_result_ready), .result_data(host_result_data),
    .crossing_reset(host_reset_at_ctrl),
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata, .reg_rsp_status);

  // Requests
  logic        reply_valid, reply_arp, reply_entry, reply_done;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip, reply_read_word;
  logic [15:0] reply_port;
  logic [10:0] reply_length;
  logic [9:0]  reply_read_addr;

  zt_eth_requests u_requests (
    .clk(eth_tx_clk), .reset(eth_tx_reset),
    .slot_free, .slot_index, .buffer_write, .buffer_addr, .buffer_data,
    .push, .push_arp, .push_mac, .push_ip, .push_port, .push_number, .push_operations,
    .operation_valid, .operation_ready, .operation_data, .result_valid, .result_ready,
    .result_data, .crossing_reset(host_reset_at_tx),
    .send_valid(reply_valid), .send_arp(reply_arp), .send_mac(reply_mac), .send_ip(reply_ip),
    .send_port(reply_port), .send_length(reply_length), .send_entry(reply_entry),
    .send_done(reply_done), .read_addr(reply_read_addr), .read_word(reply_read_word),
    .count_arp(increment[COUNT_ARP]), .count_requests(increment[COUNT_REQUESTS]),
    .count_repeated(increment[COUNT_REPEATED]), .count_aborted(increment[COUNT_ABORTED]));

  // Readout FIFO and records
  logic        record_valid, record_ready, readout_reset_at_tx, readout_tx_reset;
  logic [32:0] record_data;
  logic        datagram_valid, datagram_done;
  logic [10:0] datagram_length;
  logic [8:0]  datagram_read_addr;
  logic [31:0] datagram_read_word;

  zt_async_fifo #(.WIDTH(33), .DEPTH_LOG2(4)) u_readout_fifo (
    .write_clk(core_clk), .write_reset(core_reset), .write_valid(readout_valid),
    .write_ready(readout_ready), .write_data({readout_last, readout_data}),
    .write_side_reset(readout_reset),
    .read_clk(eth_tx_clk), .read_reset(eth_tx_reset), .read_valid(record_valid),
    .read_ready(record_ready), .read_data(record_data), .read_side_reset(readout_tx_reset));

  zt_sync_bit u_readout_reset_at_tx (
    .clk(eth_tx_clk), .reset(eth_tx_reset), .d(readout_tx_reset), .q(readout_reset_at_tx));

  zt_eth_readout u_readout (
    .clk(eth_tx_clk), .reset(eth_tx_reset),
    .fifo_valid(record_valid), .fifo_ready(record_ready), .fifo_data(record_data),
    .crossing_reset(readout_reset_at_tx), .enable(readout_enable),
    .send_valid(datagram_valid), .send_length(datagram_length), .send_done(datagram_done),
    .read_addr(datagram_read_addr), .read_word(datagram_read_word),
    .count_lost(increment[COUNT_LOST]));

  // Transmitter and pins
  logic       tx_enable;
  logic [7:0] tx_data;

  zt_eth_transmit u_transmit (
    .clk(eth_tx_clk), .reset(eth_tx_reset), .card_mac, .card_ip,
    .reply_valid, .reply_arp, .reply_mac, .reply_ip, .reply_port, .reply_length, .reply_entry,
    .reply_done, .reply_read_addr, .reply_read_word,
    .readout_valid(datagram_valid), .readout_mac, .readout_ip, .readout_port,
    .readout_length(datagram_length), .readout_done(datagram_done),
    .readout_read_addr(datagram_read_addr), .readout_read_word(datagram_read_word),
    .tx_enable, .tx_data, .count_sent(increment[COUNT_SENT]));

  assign increment[COUNT_READOUT] = datagram_done;

  zt_rgmii_tx #(.FABRIC_DDR(FABRIC_DDR)) u_rgmii_tx (
    .clk(eth_tx_clk), .tx_enable, .tx_data, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl);

  // Counters, carried to ctrl as one word without pause
  logic [NUM_COUNTERS-1:0][15:0] counters;
  logic [NUM_COUNTERS*16-1:0]    counters_seen;

  always_ff @(posedge eth_tx_clk or posedge eth_tx_reset)
    if (eth_tx_reset)
      counters <= '0;
    else
      for (int i = 0; i < NUM_COUNTERS; i++)
        if (increment[i])
          counters[i] <= counters[i] + 1'b1;

  zt_sync_bundle #(.WIDTH(NUM_COUNTERS * 16)) u_counters (
    .source_clk(eth_tx_clk), .source_reset(eth_tx_reset), .source_valid(1'b1), .source_ready(),
    .source_data(counters), .source_side_reset(),
    .dest_clk(ctrl_clk), .dest_reset(ctrl_reset), .dest_valid(), .dest_data(counters_seen),
    .dest_side_reset());

  for (genvar n = 0; n < NUM_COUNTERS / 2; n++) begin : g_status
    assign eth_status[n] = {counters_seen[32 * n +: 16], counters_seen[32 * n + 16 +: 16]};
  end

  // PHY management
  logic mdio_out, mdio_enable;

  zt_mdio #(.RESET_CYCLES_LOG2(PHY_RESET_CYCLES_LOG2)) u_mdio (
    .clk(ctrl_clk), .reset(ctrl_reset), .phy_reset_request(eth_config[6][17]),
    .command(eth_config[7]), .status(eth_status[7]), .mdc, .mdio_out, .mdio_enable,
    .mdio_in(mdio), .phy_reset_n, .phy_int_n);

  assign mdio = mdio_enable ? mdio_out : 1'bz;

endmodule
