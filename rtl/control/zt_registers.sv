// Register block of the card. Requests arrive one at a time on the register
// port in ctrl. The card, DAQ and Ethernet blocks are answered in ctrl,
// configuration and status words of the core units are reached through a
// register crossing into core, the weight block goes to the weight loader,
// the flash block to the flash loader and the histogram window to the
// histogram read port. Every request gets exactly one reply, in order.
module zt_registers
  import zt_pkg::copy_word_t;
#(
  parameter logic [31:0]  VERSION          = 32'h0001_0000,
  parameter logic [255:0] DAQ_CONFIG_RESET = '0,
  parameter logic [255:0] ETH_CONFIG_RESET = {32'h0000_0000, 32'h0000_5A55, 32'h0000_0000,
                                             32'h0000_0000, 32'h0000_0000, 32'hC0A8_0132,
                                             32'h0000_0001, 32'h025A_5400}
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
  output logic [31:0]       card_status,
  output logic [3:0]        lamp_test,
  output logic [2:0]        error_clear,
  input  logic [2:0]        error_flags      = '0,
  output logic              link_reset_request,
  output logic              datapath_reset_request,
  output logic              eth_rx_reset_request,
  output logic              eth_tx_reset_request,

  // Blocks of units outside core, ctrl. The inputs added with these ports
  // have idle defaults, so that an instance that leaves them open works.
  output logic [7:0][31:0]  daq_config,
  input  logic [7:0][31:0]  daq_status       = '0,
  output logic [7:0][31:0]  eth_config,
  input  logic [7:0][31:0]  eth_status       = '0,

  // Flash block, answered by the flash loader
  output logic              flash_req_valid,
  output logic              flash_req_write,
  output logic [7:0]        flash_req_addr,
  output logic [31:0]       flash_req_wdata,
  input  logic              flash_rsp_valid  = 1'b0,
  input  logic [1:0]        flash_rsp_status = 2'd0,
  input  logic [31:0]       flash_rsp_rdata  = '0,

  // Weight block requests of the flash loader
  input  logic              load_claim       = 1'b0,
  output logic              load_grant,
  input  logic              load_req_valid   = 1'b0,
  input  logic              load_req_write   = 1'b0,
  input  logic [7:0]        load_req_addr    = '0,
  input  logic [31:0]       load_req_wdata   = '0,
  output logic              load_rsp_valid,
  output logic [1:0]        load_rsp_status,
  output logic [31:0]       load_rsp_rdata,

  // Histogram read port, ctrl
  output logic              hist_read_valid,
  output logic [10:0]       hist_read_addr,
  input  logic [31:0]       hist_read_data   = '0,
  input  logic              hist_read_done   = 1'b0,
  output logic              hist_clear,

  // Core side
  input  logic              core_clk,
  input  logic              core_link_reset,
  input  logic              core_datapath_reset,
  input  logic              core_aligned     = 1'b0,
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
  localparam logic [1:0] STATUS_BUSY    = 2'd1;
  localparam logic [1:0] STATUS_MISSING = 2'd2;
  localparam logic [1:0] STATUS_ABORTED = 2'd3;

  localparam int ETH_RESET_DELAY  = 1024;
  localparam int ETH_RESET_LENGTH = 16;
  localparam int CLEAR_LENGTH     = 16;
  localparam int REPLY_TIMEOUT    = 255;
  localparam int HIST_BINS        = 20 * 64;

  // Card registers
  localparam logic [15:0] REG_IDENTITY = 16'h0000;
  localparam logic [15:0] REG_VERSION  = 16'h0004;
  localparam logic [15:0] REG_CONTROL  = 16'h0008;
  localparam logic [15:0] REG_STATUS   = 16'h000C;
  localparam logic [15:0] REG_QUADRANT = 16'h0010;
  localparam logic [15:0] REG_SCRATCH  = 16'h0014;
  localparam logic [15:0] REG_LEDS     = 16'h0018;
  localparam logic [15:0] REG_ERRORS   = 16'h001C;

  // Core word index, byte address bits [10:2]
  localparam logic [8:0] CORE_QUADRANT = 9'h004;

  // Request decode
  logic aligned;
  logic to_core;
  logic to_weights;
  logic to_flash;
  logic to_hist;
  logic hist_mapped;
  logic to_card;
  logic to_block;

  assign aligned     = reg_req_addr[1:0] == 2'b00;
  assign to_weights  = aligned && reg_req_addr[15:8] == 8'h03;
  assign to_flash    = aligned && reg_req_addr[15:8] == 8'h07;
  assign to_hist     = aligned && reg_req_addr[15:13] == 3'b010;
  assign hist_mapped = !reg_req_write && reg_req_addr[12:2] < 11'(HIST_BINS);
  assign to_card     = aligned && reg_req_addr[15:8] == 8'h00 && reg_req_addr != REG_QUADRANT;
  assign to_block    = aligned && (reg_req_addr[15:8] == 8'h05 || reg_req_addr[15:8] == 8'h06);
  assign to_core     = aligned && (reg_req_addr == REG_QUADRANT ||
                                   (reg_req_addr >= 16'h0100 && reg_req_addr < 16'h0140) ||
                                   (reg_req_addr >= 16'h0180 && reg_req_addr < 16'h0200) ||
                                   (reg_req_addr >= 16'h0200 && reg_req_addr < 16'h0240) ||
                                   (reg_req_addr >= 16'h0280 && reg_req_addr < 16'h02C0) ||
                                   (reg_req_addr >= 16'h0400 && reg_req_addr < 16'h0440) ||
                                   (reg_req_addr >= 16'h0480 && reg_req_addr < 16'h0500));

  // Status inputs into ctrl
  logic [1:0]  pll_seen;
  logic [16:0] core_seen;

  zt_sync_bit #(.WIDTH(2)) u_pll_sync (
    .clk(ctrl_clk), .reset(ctrl_reset), .d(pll_locked), .q(pll_seen));

  zt_sync_bit #(.WIDTH(17)) u_core_sync (
    .clk(ctrl_clk), .reset(ctrl_reset),
    .d({core_aligned, link_locked, commit_pending, weights_ready, run_active,
        core_datapath_reset, core_link_reset}),
    .q(core_seen));

  // Sub-ports
  logic        core_valid;
  logic        core_reply_valid;
  logic [1:0]  core_reply_status;
  logic [31:0] core_reply_rdata;
  logic        host_weights_valid;
  logic        weights_valid;
  logic        weights_write;
  logic [7:0]  weights_addr;
  logic [31:0] weights_wdata;
  logic        weights_reply_valid;
  logic [1:0]  weights_reply_status;
  logic [31:0] weights_reply_rdata;
  logic        flash_owns;

  typedef enum logic [2:0] {IDLE, WAIT_CORE, WAIT_WEIGHTS, WAIT_FLASH, WAIT_HIST, WAIT_BLOCK} phase_e;

  phase_e phase;
  logic   port_active;
  logic   taken;

  assign reg_req_ready      = phase == IDLE && port_active;
  assign taken              = reg_req_ready && reg_req_valid;
  assign core_valid         = taken && to_core;
  assign host_weights_valid = taken && to_weights && !flash_owns;
  assign flash_req_valid    = taken && to_flash;
  assign flash_req_write    = reg_req_write;
  assign flash_req_addr     = reg_req_addr[7:0];
  assign flash_req_wdata    = reg_req_wdata;

  // Weight port, shared with the flash loader. Ownership changes only while
  // no host request to the weight block is open.
  assign load_grant      = flash_owns;
  assign weights_valid   = flash_owns ? load_req_valid : host_weights_valid;
  assign weights_write   = flash_owns ? load_req_write : reg_req_write;
  assign weights_addr    = flash_owns ? load_req_addr : reg_req_addr[7:0];
  assign weights_wdata   = flash_owns ? load_req_wdata : reg_req_wdata;
  assign load_rsp_valid  = flash_owns && weights_reply_valid;
  assign load_rsp_status = weights_reply_status;
  assign load_rsp_rdata  = weights_reply_rdata;

  always_ff @(posedge ctrl_clk or posedge ctrl_reset)
    if (ctrl_reset)
      flash_owns <= 1'b0;
    else if (!load_claim)
      flash_owns <= 1'b0;
    else if (phase != WAIT_WEIGHTS && !(taken && to_weights))
      flash_owns <= 1'b1;

  // Configuration words of the DAQ and Ethernet blocks. The ports are flops,
  // and reads come from a LUT RAM copy, as in core.
  logic [3:0]        block_index;
  logic              block_config;
  logic              block_status;
  logic              block_write;
  logic [31:0]       block_copy [16];
  logic [15:0]       block_written;
  logic [511:0]      block_reset_value;
  logic [15:0][31:0] block_status_words;
  logic [15:0]       block_cold;
  logic [15:0][31:0] block_gated;
  logic [31:0]       block_config_word;
  logic [31:0]       block_status_word;

  assign block_index        = {reg_req_addr[9], reg_req_addr[4:2]};
  assign block_config       = to_block && reg_req_addr[7:5] == 3'b000;
  assign block_status       = to_block && reg_req_addr[7:5] == 3'b100;
  assign block_write        = taken && block_config && reg_req_write;
  assign block_reset_value  = {ETH_CONFIG_RESET, DAQ_CONFIG_RESET};
  assign block_status_words = {eth_status, daq_status};
  assign block_config_word  = block_written[block_index] ? block_copy[block_index]
                                                         : block_reset_value[32 * block_index +: 32];

  always_ff @(posedge ctrl_clk)
    if (block_write)
      block_copy[block_index] <= reg_req_wdata;

  always_ff @(posedge ctrl_clk or posedge ctrl_reset)
    if (ctrl_reset) begin
      block_written <= '0;
      daq_config    <= DAQ_CONFIG_RESET;
      eth_config    <= ETH_CONFIG_RESET;
    end else if (block_write) begin
      block_written[block_index] <= 1'b1;
      if (reg_req_addr[9])
        eth_config[block_index[2:0]] <= reg_req_wdata;
      else
        daq_config[block_index[2:0]] <= reg_req_wdata;
    end

  // Status words are selected as in core, by flops held clear unless their
  // word is read, so the reply comes a cycle later
  always_comb
    for (int i = 0; i < 16; i++)
      block_cold[i] = !(taken && block_status && !reg_req_write && block_index == 4'(i));

  always_ff @(posedge ctrl_clk)
    for (int i = 0; i < 16; i++)
      block_gated[i] <= block_cold[i] ? 32'd0 : block_status_words[i];

  always_comb begin
    block_status_word = '0;
    for (int i = 0; i < 16; i++)
      block_status_word = block_status_word | block_gated[i];
  end

  // Card registers and local replies
  logic [31:0] scratch;
  logic [10:0] eth_rx_count;
  logic [10:0] eth_tx_count;
  logic [4:0]  clear_count;
  logic [31:0] control_value;
  logic [31:0] status_value;
  logic [31:0] local_rdata;
  logic [1:0]  local_status;

  assign control_value = {27'd0, hist_clear, eth_tx_count != 0, eth_rx_count != 0,
                          datapath_reset_request, link_reset_request};
  assign status_value  = {5'd0, core_seen[15:5], 8'd0, core_seen[16], core_seen[4:0], pll_seen};
  assign card_status   = status_value;

  always_comb begin
    local_rdata  = '0;
    local_status = STATUS_DONE;
    if (to_card) begin
      case (reg_req_addr)
        REG_IDENTITY: local_rdata = IDENTITY;
        REG_VERSION:  local_rdata = VERSION;
        REG_CONTROL:  local_rdata = control_value;
        REG_STATUS:   local_rdata = status_value;
        REG_SCRATCH:  local_rdata = scratch;
        REG_LEDS:     local_rdata = {28'd0, lamp_test};
        REG_ERRORS:   local_rdata = {29'd0, error_flags};
        default:      local_status = STATUS_MISSING;
      endcase
      if (reg_req_write && (reg_req_addr == REG_IDENTITY || reg_req_addr == REG_VERSION ||
                            reg_req_addr == REG_STATUS))
        local_status = STATUS_MISSING;
    end else if (block_config) begin
      local_rdata = block_config_word;
    end else if (block_status && !reg_req_write) begin
      local_rdata = '0;
    end else begin
      local_status = STATUS_MISSING;
    end
    if (reg_req_write || local_status != STATUS_DONE)
      local_rdata = '0;
  end

  logic [7:0] reply_wait;

  always_ff @(posedge ctrl_clk or posedge ctrl_reset)
    if (ctrl_reset) begin
      phase                  <= IDLE;
      port_active            <= 1'b0;
      scratch                <= '0;
      lamp_test              <= '0;
      error_clear            <= '0;
      link_reset_request     <= 1'b0;
      datapath_reset_request <= 1'b0;
      eth_rx_count           <= '0;
      eth_tx_count           <= '0;
      clear_count            <= '0;
      eth_rx_reset_request   <= 1'b0;
      eth_tx_reset_request   <= 1'b0;
      hist_clear             <= 1'b0;
      hist_read_valid        <= 1'b0;
      hist_read_addr         <= '0;
      reply_wait             <= '0;
      reg_rsp_valid          <= 1'b0;
      reg_rsp_rdata          <= '0;
      reg_rsp_status         <= STATUS_DONE;
    end else begin
      reg_rsp_valid   <= 1'b0;
      hist_read_valid <= 1'b0;
      error_clear     <= '0;
      port_active     <= 1'b1;

      // The requests are flops that follow their counters, because they
      // leave the domain, and reset requests act asynchronously
      if (eth_rx_count != 0)
        eth_rx_count <= eth_rx_count - 1'b1;
      if (eth_tx_count != 0)
        eth_tx_count <= eth_tx_count - 1'b1;
      if (clear_count != 0)
        clear_count <= clear_count - 1'b1;
      eth_rx_reset_request <= eth_rx_count >= 11'd2 && eth_rx_count <= 11'(ETH_RESET_LENGTH + 1);
      eth_tx_reset_request <= eth_tx_count >= 11'd2 && eth_tx_count <= 11'(ETH_RESET_LENGTH + 1);
      hist_clear           <= clear_count >= 5'd2;

      case (phase)
        IDLE:
          if (taken) begin
            if (to_core) begin
              phase <= WAIT_CORE;
            end else if (to_weights && flash_owns) begin
              reg_rsp_valid  <= 1'b1;
              reg_rsp_rdata  <= '0;
              reg_rsp_status <= STATUS_BUSY;
            end else if (to_weights) begin
              phase <= WAIT_WEIGHTS;
            end else if (to_flash) begin
              reply_wait <= '0;
              phase      <= WAIT_FLASH;
            end else if (block_status && !reg_req_write) begin
              phase <= WAIT_BLOCK;
            end else if (to_hist && hist_mapped) begin
              hist_read_valid <= 1'b1;
              hist_read_addr  <= reg_req_addr[12:2];
              reply_wait      <= '0;
              phase           <= WAIT_HIST;
            end else begin
              reg_rsp_valid  <= 1'b1;
              reg_rsp_rdata  <= local_rdata;
              reg_rsp_status <= local_status;
              if (to_card && reg_req_write) begin
                if (reg_req_addr == REG_SCRATCH)
                  scratch <= reg_req_wdata;
                if (reg_req_addr == REG_LEDS)
                  lamp_test <= reg_req_wdata[3:0];
                if (reg_req_addr == REG_ERRORS)
                  error_clear <= reg_req_wdata[2:0];
                // The Ethernet resets start late so that the reply to this
                // write can leave the card first.
                if (reg_req_addr == REG_CONTROL) begin
                  link_reset_request     <= reg_req_wdata[0];
                  datapath_reset_request <= reg_req_wdata[1];
                  if (reg_req_wdata[2] && eth_rx_count == 0)
                    eth_rx_count <= 11'(ETH_RESET_DELAY + ETH_RESET_LENGTH);
                  if (reg_req_wdata[3] && eth_tx_count == 0)
                    eth_tx_count <= 11'(ETH_RESET_DELAY + ETH_RESET_LENGTH);
                  if (reg_req_wdata[4] && clear_count == 0) begin
                    clear_count <= 5'(CLEAR_LENGTH);
                    hist_clear  <= 1'b1;
                  end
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

        WAIT_WEIGHTS:
          if (weights_reply_valid) begin
            reg_rsp_valid  <= 1'b1;
            reg_rsp_rdata  <= weights_reply_rdata;
            reg_rsp_status <= weights_reply_status;
            phase          <= IDLE;
          end

        WAIT_BLOCK: begin
          reg_rsp_valid  <= 1'b1;
          reg_rsp_rdata  <= block_status_word;
          reg_rsp_status <= STATUS_DONE;
          phase          <= IDLE;
        end

        // A unit that never answers must not hang the port, so both waits
        // end with status 3 after REPLY_TIMEOUT cycles
        WAIT_FLASH: begin
          reply_wait <= reply_wait + 1'b1;
          if (flash_rsp_valid || reply_wait == 8'(REPLY_TIMEOUT)) begin
            reg_rsp_valid  <= 1'b1;
            reg_rsp_rdata  <= flash_rsp_valid ? flash_rsp_rdata : '0;
            reg_rsp_status <= flash_rsp_valid ? flash_rsp_status : STATUS_ABORTED;
            phase          <= IDLE;
          end
        end

        default: begin
          reply_wait <= reply_wait + 1'b1;
          if (hist_read_done || reply_wait == 8'(REPLY_TIMEOUT)) begin
            reg_rsp_valid  <= 1'b1;
            reg_rsp_rdata  <= hist_read_done ? hist_read_data : '0;
            reg_rsp_status <= hist_read_done ? STATUS_DONE : STATUS_ABORTED;
            phase          <= IDLE;
          end
        end
      endcase
    end

  // Configuration and status crossing. The reply is taken three core cycles
  // after the request, for the status word select below.
  logic        core_request_valid;
  logic        core_request_write;
  logic [8:0]  core_request_addr;
  logic [31:0] core_request_wdata;
  logic [1:0]  core_exec_status;
  logic [31:0] core_exec_rdata;

  zt_register_crossing #(.ADDR_WIDTH(9), .SIDE_WIDTH(1), .REPLY_LATENCY(3)) u_core_access (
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

  assign config_address = core_request_addr == CORE_QUADRANT ||
                          core_request_addr[8:4] == 5'h04 || core_request_addr[8:4] == 5'h08 ||
                          core_request_addr[8:4] == 5'h10;

  // The word select is registered, so that the address compare does not
  // drive the enables of 49 words in the arrival cycle
  logic [48:0] config_hot;
  logic [31:0] config_data;

  function automatic logic [8:0] config_word_address(input int n);
    if (n < 16) return 9'h040 + 9'(n);
    if (n < 32) return 9'h080 + 9'(n - 16);
    if (n < 48) return 9'h100 + 9'(n - 32);
    return CORE_QUADRANT;
  endfunction

  always_ff @(posedge core_clk or posedge core_link_reset)
    if (core_link_reset) begin
      config_hot  <= '0;
      config_data <= '0;
    end else begin
      for (int n = 0; n < 49; n++)
        config_hot[n] <= core_request_valid && core_request_write &&
                         core_request_addr == config_word_address(n);
      config_data <= core_request_wdata;
    end

  // The words keep their values through every reset and are zero after
  // configuration. A link reset also follows a PLL A unlock that the host
  // did not ask for, and the grid takes its centring offset from these words
  // at the first timing frame after the reset, before any host could write
  // them again.
  initial begin
    quadrant      = '0;
    link_config   = '0;
    grid_config   = '0;
    hitmem_config = '0;
    track_config  = '0;
  end

  always_ff @(posedge core_clk)
    begin
      if (config_hot[48])
        quadrant <= config_data[1:0];
      for (int i = 0; i < 16; i++) begin
        if (config_hot[i])
          link_config[i] <= config_data;
        if (config_hot[16 + i])
          grid_config[i] <= config_data;
      end
      for (int i = 0; i < 8; i++) begin
        if (config_hot[32 + i])
          hitmem_config[i] <= config_data;
        if (config_hot[40 + i])
          track_config[i] <= config_data;
      end
    end

  // Read-back copy of the configuration words. The ports need flops, but
  // reading 48 flop words back through a mux costs about a thousand LUTs, so
  // every write also goes into a LUT RAM that answers reads (link, grid, then
  // hit memory and track path words). A word that was never written reads
  // as zero, like its flops. The copy is written a cycle after the request,
  // from the registered select, which is early enough because the next
  // request is a round trip away.
  logic [5:0]  config_index;
  logic [5:0]  config_write_index;
  logic        config_copy_write;
  logic [5:0]  config_read_index;
  logic [31:0] config_read_data;
  logic        config_read_written;
  (* ram_style = "distributed" *)
  logic [31:0] config_copy [48];
  logic [47:0] config_written;

  initial config_written = '0;
  logic [31:0] config_word;

  assign config_index = {core_request_addr[8] ? 2'd2 : {1'b0, core_request_addr[7]},
                         core_request_addr[3:0]};
  assign config_word  = config_read_written ? config_read_data : 32'd0;

  // The read runs over three cycles (index, word, held), which the request
  // fields allow because they hold until the next request and the reply is
  // taken three cycles after it. A read in the arrival cycle missed 160 MHz
  // out of context once the weight loader grew.
  always_ff @(posedge core_clk) begin
    config_read_index   <= config_index;
    config_read_data    <= config_copy[config_read_index];
    config_read_written <= config_written[config_read_index];
  end

  always_ff @(posedge core_clk)
    config_write_index <= config_index;

  assign config_copy_write = |config_hot[47:0];

  always_ff @(posedge core_clk)
    if (config_copy_write)
      config_copy[config_write_index] <= config_data;

  always_ff @(posedge core_clk)
    if (config_copy_write)
      config_written[config_write_index] <= 1'b1;

  // Status words in the order link, grid, hit memory, track path, and the
  // word index of each in the core address space
  logic [79:0][31:0] status_words;
  logic [79:0]       status_cold;
  logic [79:0][31:0] status_gated;
  logic [4:0][31:0]  status_group;
  logic [31:0]       status_word;
  logic [31:0]       config_held;

  assign status_words = {track_status, hitmem_status, grid_status, link_status};

  function automatic logic [8:0] status_address(input int n);
    if (n < 32) return 9'h060 + 9'(n);
    if (n < 48) return 9'h0A0 + 9'(n - 32);
    if (n < 64) return 9'h120 + 9'(n - 48);
    return 9'h130 + 9'(n - 64);
  endfunction

  // Reads in core. The word select is registered when the request arrives.
  // Every status word passes a flop that is held clear unless its word is
  // selected, so the clear does the AND of the select for free in the flop's
  // synchronous reset and only an OR tree is left. The tree is cut once:
  // each group of 16 words (link status 0 to 15 and 16 to 31, grid, hit memory,
  // track path) is ORed into a flop in the cycle after the gate, and the
  // five groups are ORed into the reply as it is taken. The gated flops lie
  // next to their sources across the die, so a single cycle from them to the
  // reply held both the die crossing and the whole tree. The reply is formed
  // three cycles after the request from the words as they stood two cycles
  // after it, as before the cut.
  logic [4:0][31:0] status_group_next;

  always_comb
    for (int g = 0; g < 5; g++) begin
      status_group_next[g] = '0;
      for (int n = 0; n < 16; n++)
        status_group_next[g] = status_group_next[g] | status_gated[16 * g + n];
    end

  always_ff @(posedge core_clk or posedge core_link_reset)
    if (core_link_reset) begin
      status_cold  <= '1;
      config_held  <= '0;
      status_group <= '0;
    end else begin
      if (core_request_valid)
        for (int n = 0; n < 80; n++)
          status_cold[n] <= core_request_addr != status_address(n);
      config_held <= config_word;
      status_group <= status_group_next;
    end

  always_ff @(posedge core_clk)
    for (int n = 0; n < 80; n++)
      status_gated[n] <= status_cold[n] ? 32'd0 : status_words[n];

  assign status_word = status_group[0] | status_group[1] | status_group[2] |
                       status_group[3] | status_group[4];

  always_comb begin
    core_exec_status = STATUS_DONE;
    core_exec_rdata  = '0;
    case (core_request_addr[8:4])
      5'h00: begin
        core_exec_rdata = {30'd0, quadrant};
        if (core_request_addr != CORE_QUADRANT)
          core_exec_status = STATUS_MISSING;
      end
      5'h04, 5'h08, 5'h10:        core_exec_rdata = config_held;
      5'h06, 5'h07, 5'h0A, 5'h12,
      5'h13:                      core_exec_rdata = status_word;
      default:                    core_exec_status = STATUS_MISSING;
    endcase
    if (core_request_write && !config_address)
      core_exec_status = STATUS_MISSING;
    if (core_request_write)
      core_exec_rdata = '0;
  end

  // Weight loader
  // Grid numbered (0x0280 bit 2) rises with the first timing frame presented
  // after a link reset, which is also the first that sets run_active.
  logic grid_numbered;
  assign grid_numbered = grid_status[0][2];

  zt_weight_loader u_weight_loader (
    .ctrl_clk, .ctrl_reset,
    .request_valid(weights_valid), .request_ready(),
    .request_write(weights_write), .request_addr(weights_addr),
    .request_wdata(weights_wdata), .arm_unchecked(flash_owns),
    .reply_valid(weights_reply_valid), .reply_status(weights_reply_status),
    .reply_rdata(weights_reply_rdata),
    .core_clk, .core_link_reset, .core_datapath_reset, .run_active, .run_known(grid_numbered),
    .copy_word, .weights_ready, .commit_pending);

endmodule
