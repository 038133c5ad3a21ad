// Control unit: register block with the weight loader, flash loader, flash clock and LEDs
module zt_control
  import zt_pkg::copy_word_t;
#(
  parameter logic [31:0]      VERSION                = 32'h0001_0000,
  parameter logic [255:0]     DAQ_CONFIG_RESET       = '0,
  parameter logic [255:0]     ETH_CONFIG_RESET       = {32'h0000_0000, 32'h0000_5A55,
                                                        32'h0000_0000, 32'h0000_0000,
                                                        32'h0000_0000, 32'hC0A8_0132,
                                                        32'h0000_0001, 32'h025A_5400},
  parameter logic [23:0]      FLASH_IMAGE_ADDR       = 24'h40_0000,
  parameter int               FLASH_WIP_TIMEOUT_LOG2 = 25,
  parameter int               LED_TICK_LOG2          = 21
) (
  input  logic              ctrl_clk,
  input  logic              ctrl_reset,

  // Register port
  input  logic              reg_req_valid,
  output logic              reg_req_ready,
  input  logic              reg_req_write,
  input  logic [15:0]       reg_req_addr,
  input  logic [31:0]       reg_req_wdata,
  output logic              reg_rsp_valid,
  output logic [31:0]       reg_rsp_rdata,
  output logic [1:0]        reg_rsp_status,

  // Card control and status in ctrl
  input  logic [1:0]        pll_locked,
  output logic              link_reset_request,
  output logic              datapath_reset_request,
  output logic              eth_rx_reset_request,
  output logic              eth_tx_reset_request,
  output logic [3:0]        led,

  // DAQ and Ethernet blocks, ctrl
  output logic [7:0][31:0]  daq_config,
  input  logic [7:0][31:0]  daq_status,
  output logic [7:0][31:0]  eth_config,
  input  logic [7:0][31:0]  eth_status,

  // Histogram read port, ctrl, and clear, core
  output logic              hist_read_valid,
  output logic [10:0]       hist_read_addr,
  input  logic [31:0]       hist_read_data,
  input  logic              hist_read_done,
  output logic              hist_clear,

  // Configuration flash
  output logic              flash_cs_n,
  output logic              flash_mosi,
  input  logic              flash_miso,

  // Core side
  input  logic              core_clk,
  input  logic              core_link_reset,
  input  logic              core_datapath_reset,
  input  logic              core_aligned,
  input  logic [10:0]       link_locked,
  input  logic              run_active,
  output logic [1:0]        quadrant,
  output logic [15:0][31:0] link_config,
  input  logic [31:0][31:0] link_status,
  output logic [15:0][31:0] grid_config,
  input  logic [15:0][31:0] grid_status,
  output logic [7:0][31:0]  hitmem_config,
  output logic [7:0][31:0]  track_config,
  input  logic [15:0][31:0] hitmem_status,
  input  logic [15:0][31:0] track_status,
  output copy_word_t        copy_word,
  output logic              weights_ready,
  output logic              commit_pending
);

  logic        flash_req_valid;
  logic        flash_req_write;
  logic [7:0]  flash_req_addr;
  logic [31:0] flash_req_wdata;
  logic        flash_rsp_valid;
  logic [1:0]  flash_rsp_status;
  logic [31:0] flash_rsp_rdata;
  logic        load_claim;
  logic        load_grant;
  logic        load_req_valid;
  logic        load_req_write;
  logic [7:0]  load_req_addr;
  logic [31:0] load_req_wdata;
  logic        load_rsp_valid;
  logic [1:0]  load_rsp_status;
  logic [31:0] load_rsp_rdata;
  logic        flash_clock;
  logic        clear_request;
  logic [31:0] card_status;
  logic [3:0]  lamp_test;
  logic [2:0]  error_clear;
  logic [2:0]  error_flags;
  logic [3:0]  fallback_result;

  zt_registers #(
    .VERSION(VERSION), .DAQ_CONFIG_RESET(DAQ_CONFIG_RESET), .ETH_CONFIG_RESET(ETH_CONFIG_RESET)
  ) u_registers (
    .ctrl_clk, .ctrl_reset,
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata, .reg_rsp_status,
    .pll_locked, .card_status, .lamp_test, .error_clear, .error_flags, .link_reset_request, .datapath_reset_request, .eth_rx_reset_request,
    .eth_tx_reset_request,
    .daq_config, .daq_status, .eth_config, .eth_status,
    .flash_req_valid, .flash_req_write, .flash_req_addr, .flash_req_wdata,
    .flash_rsp_valid, .flash_rsp_status, .flash_rsp_rdata,
    .load_claim, .load_grant, .load_req_valid, .load_req_write, .load_req_addr, .load_req_wdata,
    .load_rsp_valid, .load_rsp_status, .load_rsp_rdata,
    .hist_read_valid, .hist_read_addr, .hist_read_data, .hist_read_done,
    .hist_clear(clear_request),
    .core_clk, .core_link_reset, .core_datapath_reset, .core_aligned, .link_locked, .run_active,
    .quadrant, .link_config, .link_status, .grid_config, .grid_status, .hitmem_config,
    .track_config, .hitmem_status, .track_status, .copy_word, .weights_ready, .commit_pending);

  zt_flash_loader #(
    .IMAGE_ADDR(FLASH_IMAGE_ADDR), .WIP_TIMEOUT_LOG2(FLASH_WIP_TIMEOUT_LOG2)
  ) u_flash_loader (
    .ctrl_clk, .ctrl_reset,
    .request_valid(flash_req_valid), .request_write(flash_req_write),
    .request_addr(flash_req_addr), .request_wdata(flash_req_wdata),
    .reply_valid(flash_rsp_valid), .reply_status(flash_rsp_status),
    .reply_rdata(flash_rsp_rdata),
    .load_claim, .load_grant, .load_req_valid, .load_req_write, .load_req_addr, .load_req_wdata,
    .load_rsp_valid, .load_rsp_status, .load_rsp_rdata,
    .flash_clock, .flash_cs_n, .flash_mosi, .flash_miso, .fallback_result);

  USRMCLK u_mclk (.USRMCLKI(flash_clock), .USRMCLKTS(1'b0));

  // The clear request lasts 16 ctrl cycles, long enough for a level crossing
  zt_sync_bit u_clear_sync (
    .clk(core_clk), .reset(core_link_reset), .d(clear_request), .q(hist_clear));

  // Status LEDs
  logic [10:0] crc_count_bit;

  for (genvar s = 0; s < 9; s++) begin : g_crc_bit
    assign crc_count_bit[s] = link_status[10 + s][0];
  end
  assign crc_count_bit[9]  = link_status[19][0];
  assign crc_count_bit[10] = grid_status[1][0];

  zt_leds #(.TICK_LOG2(LED_TICK_LOG2)) u_leds (
    .clk              (ctrl_clk),
    .reset            (ctrl_reset),
    .clocks_good      (card_status[0] && card_status[1] && card_status[7]),
    .link_reset_seen  (card_status[2]),
    .link_locked_seen (card_status[26:16]),
    .run_active_seen  (card_status[4]),
    .accept_count     (daq_status[0][15:0]),
    .fallback_result  (fallback_result),
    .crc_count_bit    (crc_count_bit),
    .lamp_test        (lamp_test),
    .error_clear      (error_clear),
    .error_flags      (error_flags),
    .led              (led)
  );

  logic unused;
  assign unused = ^{card_status[31:27], card_status[15:8], card_status[6:5], card_status[3]};

endmodule
