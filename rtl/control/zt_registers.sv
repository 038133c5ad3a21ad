// Register block of the card. Requests arrive one at a time on the register
// port in ctrl. The card registers are answered in ctrl, configuration and
// status words of the core units are reached through a register crossing
// into core, and the weight block is handed to the weight loader. Every
// request gets exactly one reply, in order.
module zt_registers
  import zt_pkg::copy_word_t;
#(
  parameter logic [31:0] VERSION = 32'h0001_0000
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

  // Core side
  input  logic              core_clk,
  input  logic              core_link_reset,
  input  logic              core_datapath_reset,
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

  localparam logic [31:0] IDENTITY = 32'h5A56_5458;

  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_MISSING = 2'd2;

  localparam int ETH_RESET_DELAY  = 1024;
  localparam int ETH_RESET_LENGTH = 16;

  // Card registers
  localparam logic [15:0] REG_IDENTITY = 16'h0000;
  localparam logic [15:0] REG_VERSION  = 16'h0004;
  localparam logic [15:0] REG_CONTROL  = 16'h0008;
  localparam logic [15:0] REG_STATUS   = 16'h000C;
  localparam logic [15:0] REG_QUADRANT = 16'h0010;
  localparam logic [15:0] REG_SCRATCH  = 16'h0014;

  // Core word index, byte address bits [10:2]
  localparam logic [8:0] CORE_QUADRANT = 9'h004;

  // Request decode
  logic aligned;
  logic to_core;
  logic to_weights;
  logic to_card;

  assign aligned    = reg_req_addr[1:0] == 2'b00;
  assign to_weights = aligned && reg_req_addr[15:8] == 8'h03;
  assign to_card    = aligned && reg_req_addr[15:8] == 8'h00 && reg_req_addr != REG_QUADRANT;
  assign to_core    = aligned && (reg_req_addr == REG_QUADRANT ||
                                  (reg_req_addr >= 16'h0100 && reg_req_addr < 16'h0140) ||
                                  (reg_req_addr >= 16'h0180 && reg_req_addr < 16'h0200) ||
                                  (reg_req_addr >= 16'h0200 && reg_req_addr < 16'h0240) ||
                                  (reg_req_addr >= 16'h0280 && reg_req_addr < 16'h02C0) ||
                                  (reg_req_addr >= 16'h0400 && reg_req_addr < 16'h0440) ||
                                  (reg_req_addr >= 16'h0480 && reg_req_addr < 16'h0500));

  // Status inputs into ctrl
  logic [1:0]  pll_seen;
  logic [15:0] core_seen;

  zt_sync_bit #(.WIDTH(2)) u_pll_sync (
    .clk(ctrl_clk), .reset(ctrl_reset), .d(pll_locked), .q(pll_seen));

  zt_sync_bit #(.WIDTH(16)) u_core_sync (
    .clk(ctrl_clk), .reset(ctrl_reset),
    .d({link_locked, commit_pending, weights_ready, run_active, core_datapath_reset,
        core_link_reset}),
    .q(core_seen));

  // Sub-ports
  logic        core_valid;
  logic        core_reply_valid;
  logic [1:0]  core_reply_status;
  logic [31:0] core_reply_rdata;
  logic        weights_valid;
  logic        weights_reply_valid;
  logic [1:0]  weights_reply_status;
  logic [31:0] weights_reply_rdata;

  typedef enum logic [1:0] {IDLE, WAIT_CORE, WAIT_WEIGHTS} phase_e;

  phase_e phase;
  logic   port_active;

  assign reg_req_ready = phase == IDLE && port_active;
  assign core_valid    = reg_req_ready && reg_req_valid && to_core;
  assign weights_valid = reg_req_ready && reg_req_valid && to_weights;

  // Card registers and reply
  logic [31:0] scratch;
  logic [10:0] eth_rx_count;
  logic [10:0] eth_tx_count;
  logic [31:0] control_value;
  logic [31:0] status_value;
  logic [31:0] card_rdata;
  logic [1:0]  card_status;

  assign eth_rx_reset_request = eth_rx_count != 0 && eth_rx_count <= 11'(ETH_RESET_LENGTH);
  assign eth_tx_reset_request = eth_tx_count != 0 && eth_tx_count <= 11'(ETH_RESET_LENGTH);

  assign control_value = {28'd0, eth_tx_count != 0, eth_rx_count != 0, datapath_reset_request,
                          link_reset_request};
  assign status_value  = {5'd0, core_seen[15:5], 9'd0, core_seen[4:0], pll_seen};

  always_comb begin
    card_rdata  = '0;
    card_status = STATUS_DONE;
    case (reg_req_addr)
      REG_IDENTITY: card_rdata = IDENTITY;
      REG_VERSION:  card_rdata = VERSION;
      REG_CONTROL:  card_rdata = control_value;
      REG_STATUS:   card_rdata = status_value;
      REG_SCRATCH:  card_rdata = scratch;
      default:      card_status = STATUS_MISSING;
    endcase
    if (reg_req_write && (reg_req_addr == REG_IDENTITY || reg_req_addr == REG_VERSION ||
                          reg_req_addr == REG_STATUS))
      card_status = STATUS_MISSING;
    if (reg_req_write)
      card_rdata = '0;
  end

  always_ff @(posedge ctrl_clk or posedge ctrl_reset)
    if (ctrl_reset) begin
      phase                  <= IDLE;
      port_active            <= 1'b0;
      scratch                <= '0;
      link_reset_request     <= 1'b0;
      datapath_reset_request <= 1'b0;
      eth_rx_count           <= '0;
      eth_tx_count           <= '0;
      reg_rsp_valid          <= 1'b0;
      reg_rsp_rdata          <= '0;
      reg_rsp_status         <= STATUS_DONE;
    end else begin
      reg_rsp_valid <= 1'b0;
      port_active   <= 1'b1;

      if (eth_rx_count != 0)
        eth_rx_count <= eth_rx_count - 1'b1;
      if (eth_tx_count != 0)
        eth_tx_count <= eth_tx_count - 1'b1;

      case (phase)
        IDLE:
          if (reg_req_valid && port_active) begin
            if (to_core) begin
              phase <= WAIT_CORE;
            end else if (to_weights) begin
              phase <= WAIT_WEIGHTS;
            end else begin
              reg_rsp_valid  <= 1'b1;
              reg_rsp_rdata  <= to_card ? card_rdata : '0;
              reg_rsp_status <= to_card ? card_status : STATUS_MISSING;
              if (to_card && reg_req_write) begin
                if (reg_req_addr == REG_SCRATCH)
                  scratch <= reg_req_wdata;
                // The Ethernet resets start late so that the reply to this
                // write can leave the card first.
                if (reg_req_addr == REG_CONTROL) begin
                  link_reset_request     <= reg_req_wdata[0];
                  datapath_reset_request <= reg_req_wdata[1];
                  if (reg_req_wdata[2] && eth_rx_count == 0)
                    eth_rx_count <= 11'(ETH_RESET_DELAY + ETH_RESET_LENGTH);
                  if (reg_req_wdata[3] && eth_tx_count == 0)
                    eth_tx_count <= 11'(ETH_RESET_DELAY + ETH_RESET_LENGTH);
                end
              end
            end
          end

        WAIT_CORE:
          if (core_reply_valid) begin
            reg_rsp_valid  <= 1'b1;
            reg_rsp_rdata  <= core_reply_rdata;
            reg_rsp_status <= core_reply_status;
            phase          <= IDLE;
          end

        default:
          if (weights_reply_valid) begin
            reg_rsp_valid  <= 1'b1;
            reg_rsp_rdata  <= weights_reply_rdata;
            reg_rsp_status <= weights_reply_status;
            phase          <= IDLE;
          end
      endcase
    end

  // Configuration and status crossing
  logic        core_request_valid;
  logic        core_request_write;
  logic [8:0]  core_request_addr;
  logic [31:0] core_request_wdata;
  logic [1:0]  core_exec_status;
  logic [31:0] core_exec_rdata;

  zt_register_crossing #(.ADDR_WIDTH(9), .SIDE_WIDTH(1)) u_core_access (
    .ctrl_clk, .ctrl_reset,
    .request_valid(core_valid), .request_ready(),
    .request_write(reg_req_write), .request_addr(reg_req_addr[10:2]),
    .request_wdata(reg_req_wdata),
    .reply_valid(core_reply_valid), .reply_status(core_reply_status),
    .reply_rdata(core_reply_rdata),
    .side(), .side_valid(), .core_in_reset(),
    .core_clk, .core_reset(core_link_reset),
    .core_request_valid, .core_request_write, .core_request_addr, .core_request_wdata,
    .core_reply_status(core_exec_status), .core_reply_rdata(core_exec_rdata),
    .core_side(1'b0));

  // Configuration words in core
  logic config_address;
  logic config_write;

  assign config_address = core_request_addr == CORE_QUADRANT ||
                          core_request_addr[8:4] == 5'h04 || core_request_addr[8:4] == 5'h08 ||
                          core_request_addr[8:4] == 5'h10;
  assign config_write   = core_request_valid && core_request_write && config_address;

  always_ff @(posedge core_clk or posedge core_link_reset)
    if (core_link_reset) begin
      quadrant      <= '0;
      link_config   <= '0;
      grid_config   <= '0;
      hitmem_config <= '0;
      track_config  <= '0;
    end else if (config_write) begin
      if (core_request_addr == CORE_QUADRANT)
        quadrant <= core_request_wdata[1:0];
      for (int i = 0; i < 16; i++) begin
        if (core_request_addr == 9'h040 + 9'(i))
          link_config[i] <= core_request_wdata;
        if (core_request_addr == 9'h080 + 9'(i))
          grid_config[i] <= core_request_wdata;
      end
      for (int i = 0; i < 8; i++) begin
        if (core_request_addr == 9'h100 + 9'(i))
          hitmem_config[i] <= core_request_wdata;
        if (core_request_addr == 9'h108 + 9'(i))
          track_config[i] <= core_request_wdata;
      end
    end

  // Read-back copy of the configuration words. The ports need flops, but
  // reading 48 flop words back through a mux costs about a thousand LUTs, so
  // every write also goes into a LUT RAM that answers reads. A word that was
  // not written since the last link reset reads as zero, like its flops.
  logic [5:0]  config_index;
  logic [31:0] config_copy [64];
  logic [63:0] config_written;
  logic [31:0] config_word;

  assign config_index = {core_request_addr[8] ? 2'd2 : {1'b0, core_request_addr[7]},
                         core_request_addr[3:0]};
  assign config_word  = config_written[config_index] ? config_copy[config_index] : 32'd0;

  always_ff @(posedge core_clk)
    if (config_write && core_request_addr != CORE_QUADRANT)
      config_copy[config_index] <= core_request_wdata;

  always_ff @(posedge core_clk or posedge core_link_reset)
    if (core_link_reset)
      config_written <= '0;
    else if (config_write && core_request_addr != CORE_QUADRANT)
      config_written[config_index] <= 1'b1;

  // Reads in core. The group words are taken in the cycle the request
  // arrives, and the reply is formed from them in the next cycle.
  logic [31:0] link_status_word;
  logic [31:0] grid_status_word;
  logic [31:0] path_status_word;
  logic [3:0][31:0] group_word;

  zt_word_select #(.INDEX_BITS(5)) u_link_status_select (
    .words(link_status), .index(core_request_addr[4:0]), .word(link_status_word));
  zt_word_select #(.INDEX_BITS(4)) u_grid_status_select (
    .words(grid_status), .index(core_request_addr[3:0]), .word(grid_status_word));
  zt_word_select #(.INDEX_BITS(5)) u_path_status_select (
    .words({track_status, hitmem_status}), .index(core_request_addr[4:0]),
    .word(path_status_word));

  always_ff @(posedge core_clk or posedge core_link_reset)
    if (core_link_reset)
      group_word <= '0;
    else if (core_request_valid)
      group_word <= {path_status_word, grid_status_word, link_status_word, config_word};

  always_comb begin
    core_exec_status = STATUS_DONE;
    core_exec_rdata  = '0;
    case (core_request_addr[8:4])
      5'h00: begin
        core_exec_rdata = {30'd0, quadrant};
        if (core_request_addr != CORE_QUADRANT)
          core_exec_status = STATUS_MISSING;
      end
      5'h04, 5'h08, 5'h10: core_exec_rdata = group_word[0];
      5'h06, 5'h07: core_exec_rdata = group_word[1];
      5'h0A:        core_exec_rdata = group_word[2];
      5'h12, 5'h13: core_exec_rdata = group_word[3];
      default:      core_exec_status = STATUS_MISSING;
    endcase
    if (core_request_write && !config_address)
      core_exec_status = STATUS_MISSING;
    if (core_request_write)
      core_exec_rdata = '0;
  end

  // Weight loader
  zt_weight_loader u_weight_loader (
    .ctrl_clk, .ctrl_reset,
    .request_valid(weights_valid), .request_ready(),
    .request_write(reg_req_write), .request_addr(reg_req_addr[7:0]),
    .request_wdata(reg_req_wdata),
    .reply_valid(weights_reply_valid), .reply_status(weights_reply_status),
    .reply_rdata(weights_reply_rdata),
    .core_clk, .core_link_reset, .core_datapath_reset, .run_active,
    .copy_word, .weights_ready, .commit_pending);

endmodule
