// Control unit with every status word tied to zero, for the size figure
module zt_control_tied
  import zt_pkg::copy_word_t;
(
  input  logic              ctrl_clk,
  input  logic              ctrl_reset,
  input  logic              reg_req_valid,
  output logic              reg_req_ready,
  input  logic              reg_req_write,
  input  logic [15:0]       reg_req_addr,
  input  logic [31:0]       reg_req_wdata,
  output logic              reg_rsp_valid,
  output logic [31:0]       reg_rsp_rdata,
  output logic [1:0]        reg_rsp_status,
  input  logic [1:0]        pll_locked,
  output logic [3:0]        reset_request,
  output logic [7:0][31:0]  daq_config,
  output logic [7:0][31:0]  eth_config,
  output logic              hist_read_valid,
  output logic [10:0]       hist_read_addr,
  input  logic [31:0]       hist_read_data,
  input  logic              hist_read_done,
  output logic              hist_clear,
  output logic              flash_cs_n,
  output logic              flash_mosi,
  input  logic              flash_miso,
  input  logic              core_clk,
  input  logic              core_link_reset,
  input  logic              core_datapath_reset,
  input  logic [10:0]       link_locked,
  input  logic              run_active,
  output logic [1:0]        quadrant,
  output logic [15:0][31:0] link_config,
  output logic [15:0][31:0] grid_config,
  output logic [7:0][31:0]  hitmem_config,
  output logic [7:0][31:0]  track_config,
  output copy_word_t        copy_word,
  output logic              weights_ready,
  output logic              commit_pending
);

  zt_control u_control (
    .ctrl_clk, .ctrl_reset,
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata, .reg_rsp_status,
    .pll_locked, .link_reset_request(reset_request[0]),
    .datapath_reset_request(reset_request[1]), .eth_rx_reset_request(reset_request[2]),
    .eth_tx_reset_request(reset_request[3]),
    .daq_config, .daq_status('0), .eth_config, .eth_status('0),
    .hist_read_valid, .hist_read_addr, .hist_read_data, .hist_read_done, .hist_clear,
    .flash_cs_n, .flash_mosi, .flash_miso,
    .core_clk, .core_link_reset, .core_datapath_reset, .link_locked, .run_active, .quadrant,
    .link_config, .link_status('0), .grid_config, .grid_status('0),
    .hitmem_config, .track_config, .hitmem_status('0), .track_status('0),
    .copy_word, .weights_ready, .commit_pending);

endmodule
