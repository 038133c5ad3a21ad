// RGMII-level testbench of the Ethernet unit with the register block behind it
`timescale 1ns/1ps
module tb_ethernet;

  localparam logic [47:0] CARD_MAC    = 48'h025A_5400_0001;
  localparam logic [31:0] CARD_IP     = 32'hC0A8_0132;
  localparam logic [47:0] HOST_MAC    = 48'h0200_0000_00AA;
  localparam logic [31:0] HOST_IP     = 32'hC0A8_0101;
  localparam logic [15:0] HOST_PORT   = 16'hC000;
  localparam logic [15:0] DAQ_PORT    = 16'h6000;
  localparam logic [15:0] REG_PORT    = 16'h5A54;

  int errors = 0;
  int seed   = 1;

  // Clocks. The receive clock comes from the PHY model with its own period.
  logic eth_tx_clk = 1'b0, ctrl_clk = 1'b0, core_clk = 1'b0, phy_clk = 1'b0;
  real  rx_half = 4.0;
  logic drift = 1'b0;

  always #4.0    eth_tx_clk = ~eth_tx_clk;
  always #10.0   ctrl_clk   = ~ctrl_clk;
  always #4.1667 core_clk   = ~core_clk;
  always #(rx_half) phy_clk = ~phy_clk;

  // The drift sweeps the receive period between 7.984 and 8.016 ns (2,000 ppm)
  real drift_step = 0.0002;
  always #97.0
    if (drift) begin
      rx_half = rx_half + drift_step;
      if (rx_half > 4.008 || rx_half < 3.992)
        drift_step = -drift_step;
    end

  // PHY internal delays of 2 ns on both clocks
  wire  rgmii_rxc;
  wire  rgmii_txc;
  wire  txc_delayed;
  assign #2.0 rgmii_rxc   = phy_clk;
  assign #2.0 txc_delayed = rgmii_txc;

  // Resets as at the top level
  logic power_reset = 1'b1, rx_reset_request = 1'b0, tx_reset_request = 1'b0;
  logic ctrl_reset_request = 1'b0, core_reset_request = 1'b0;
  logic eth_rx_reset, eth_tx_reset, ctrl_reset, core_reset;

  zt_reset_sync u_rx_reset (.clk(rgmii_rxc), .async_reset(power_reset || rx_reset_request), .reset(eth_rx_reset));
  zt_reset_sync u_tx_reset (.clk(eth_tx_clk), .async_reset(power_reset || tx_reset_request), .reset(eth_tx_reset));
  zt_reset_sync u_ctrl_reset (.clk(ctrl_clk), .async_reset(power_reset || ctrl_reset_request), .reset(ctrl_reset));
  zt_reset_sync u_core_reset (.clk(core_clk), .async_reset(power_reset || core_reset_request), .reset(core_reset));

  // Device under test
  logic [3:0]  rgmii_rxd = 4'h0, rgmii_txd;
  logic        rgmii_rx_ctl = 1'b0, rgmii_tx_ctl;
  logic        mdc, phy_reset_n;
  wire         mdio;
  logic        reg_req_valid, reg_req_ready, reg_req_write, reg_rsp_valid;
  logic [15:0] reg_req_addr;
  logic [31:0] reg_req_wdata, reg_rsp_rdata;
  logic [1:0]  reg_rsp_status;
  logic [7:0][31:0] eth_config, eth_status;
  logic        readout_valid = 1'b0, readout_ready, readout_last = 1'b0, readout_reset;
  logic [31:0] readout_data = '0;

  pullup (mdio);

  zt_ethernet #(.PHY_RESET_CYCLES_LOG2(6)) u_dut (
    .rgmii_rxc, .eth_rx_reset, .rgmii_rxd, .rgmii_rx_ctl,
    .eth_tx_clk, .eth_tx_reset, .rgmii_txc, .rgmii_txd, .rgmii_tx_ctl,
    .mdc, .mdio, .phy_reset_n, .phy_int_n(1'b1),
    .ctrl_clk, .ctrl_reset,
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata, .reg_rsp_status, .eth_config, .eth_status,
    .core_clk, .core_reset, .readout_valid, .readout_ready, .readout_data, .readout_last,
    .readout_reset);

  // Register block behind the register port
  logic link_reset_request, datapath_reset_request, rx_request_unused, tx_request_unused;

  zt_registers u_registers (
    .ctrl_clk, .ctrl_reset,
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata, .reg_rsp_status,
    .pll_locked(2'b11), .link_reset_request, .datapath_reset_request,
    .eth_rx_reset_request(rx_request_unused), .eth_tx_reset_request(tx_request_unused),
    .core_clk, .core_link_reset(core_reset), .core_datapath_reset(core_reset),
    .link_locked(11'h7FF), .run_active(1'b0), .quadrant(), .link_config(), .link_status('0),
    .grid_config(), .grid_status('0), .hitmem_config(), .track_config(), .hitmem_status('0),
    .track_status('0), .copy_word(), .weights_ready(), .commit_pending());

  assign eth_config[0] = CARD_MAC[47:16];
  assign eth_config[1] = {16'h0, CARD_MAC[15:0]};
  assign eth_config[2] = CARD_IP;
  assign eth_config[3] = HOST_MAC[47:16];
  assign eth_config[4] = {16'h0, HOST_MAC[15:0]};
  assign eth_config[5] = HOST_IP;
  assign eth_config[6] = {15'h0, 1'b1, DAQ_PORT};
  logic [31:0] mdio_command = '0;
  assign eth_config[7] = mdio_command;

  function automatic logic [15:0] counter(input int number);
    logic [31:0] word;
    word = eth_status[number / 2];
    return number % 2 == 1 ? word[15:0] : word[31:16];
  endfunction

  // Frame builder
  logic [7:0] frame [0:2047];
  int         frame_length;
  logic [7:0] payload [0:2047];
  int         payload_length;

  function automatic logic [31:0] crc_bit(input logic [31:0] crc, input logic value);
    logic feedback;
    feedback = crc[31] ^ value;
    crc = {crc[30:0], 1'b0};
    if (feedback)
      crc = crc ^ 32'h04C1_1DB7;
    return crc;
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      crc = crc_bit(crc, value[i]);
    return crc;
  endfunction

  function automatic logic [7:0] reverse(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      reverse[i] = value[7 - i];
  endfunction

  task automatic put(input int at, input int width, input logic [47:0] value);
    for (int i = 0; i < width; i++)
      frame[at + i] = value[8 * (width - 1 - i) +: 8];
  endtask

  function automatic logic [15:0] ones_sum(input int first, input int count, input logic [31:0] start);
    logic [31:0] sum;
    sum = start;
    for (int i = 0; i < count; i++)
      sum = sum + (i[0] ? {24'h0, frame[first + i]} : {16'h0, frame[first + i], 8'h00});
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return sum[15:0];
  endfunction

  // fault: 0 none, 1 IP checksum, 2 fragment, 3 UDP checksum
  task automatic build_udp(input logic [15:0] dst_port, input int fault);
    logic [15:0] total, sum;
    total = 16'(28 + payload_length);
    put(0, 6, CARD_MAC);
    put(6, 6, HOST_MAC);
    put(12, 2, 16'h0800);
    put(14, 2, 16'h4500);
    put(16, 2, total);
    put(18, 2, 16'($urandom));
    put(20, 2, fault == 2 ? 16'h2000 : 16'h4000);
    put(22, 2, 16'h4011);
    put(24, 2, 16'h0000);
    put(26, 4, HOST_IP);
    put(30, 4, CARD_IP);
    put(34, 2, HOST_PORT);
    put(36, 2, dst_port);
    put(38, 2, total - 16'd20);
    put(40, 2, 16'h0000);
    for (int i = 0; i < payload_length; i++)
      frame[42 + i] = payload[i];
    sum = ~ones_sum(14, 20, 0);
    if (fault == 1)
      sum = sum ^ 16'h0100;
    put(24, 2, sum);
    sum = ~ones_sum(26, 8 + 8 + payload_length, 32'h11 + 32'(total - 16'd20));
    if (sum == 16'h0000)
      sum = 16'hFFFF;
    if (fault == 3)
      sum = sum ^ 16'h0001;
    put(40, 2, sum);
    frame_length = 42 + payload_length;
    while (frame_length < 60)
      begin
      frame[frame_length] = 8'h00;
      frame_length++;
    end
  endtask

  task automatic build_arp(input logic [31:0] target);
    put(0, 6, 48'hFFFF_FFFF_FFFF);
    put(6, 6, HOST_MAC);
    put(12, 2, 16'h0806);
    put(14, 4, 32'h0001_0800);
    put(18, 4, 32'h0604_0001);
    put(22, 6, HOST_MAC);
    put(28, 4, HOST_IP);
    put(32, 6, 48'h0);
    put(38, 4, target);
    frame_length = 42;
    while (frame_length < 60)
      begin
      frame[frame_length] = 8'h00;
      frame_length++;
    end
  endtask

  // Register request, operations given as command, address and data
  logic [7:0]  op_command [0:255];
  logic [15:0] op_addr    [0:255];
  logic [31:0] op_data    [0:255];
  logic [1:0]  expect_status [0:255];
  logic [31:0] expect_data   [0:255];
  int          op_count;

  task automatic build_request(input logic [31:0] number, input int fault);
    payload_length = 4 + 8 * op_count;
    {payload[0], payload[1], payload[2], payload[3]} = number;
    for (int k = 0; k < op_count; k++) begin
      payload[4 + 8 * k]     = op_command[k];
      payload[5 + 8 * k]     = 8'h00;
      {payload[6 + 8 * k], payload[7 + 8 * k]} = op_addr[k];
      {payload[8 + 8 * k], payload[9 + 8 * k], payload[10 + 8 * k], payload[11 + 8 * k]} = op_data[k];
    end
    build_udp(REG_PORT, fault);
  endtask

  // PHY transmit to the card, one nibble on each receive clock edge
  logic sending = 1'b0;
  int   sent_bytes = 0;

  task automatic phy_send(input logic bad_fcs);
    logic [31:0] crc;
    logic [7:0]  wire_bytes [0:2100];
    int          count;
    count = 0;
    for (int i = 0; i < 7; i++)
      wire_bytes[count++] = 8'h55;
    wire_bytes[count++] = 8'hD5;
    crc = '1;
    for (int i = 0; i < frame_length; i++) begin
      wire_bytes[count++] = frame[i];
      crc = crc_byte(crc, frame[i]);
    end
    if (bad_fcs)
      crc = crc ^ 32'h0000_0100;
    for (int k = 0; k < 4; k++)
      wire_bytes[count++] = reverse(~crc[31 - 8 * k -: 8]);
    sending = 1'b1;
    for (int i = 0; i < count; i++) begin
      @(posedge phy_clk);
      sent_bytes    = i;
      rgmii_rxd    <= wire_bytes[i][3:0];
      rgmii_rx_ctl <= 1'b1;
      @(negedge phy_clk);
      rgmii_rxd    <= wire_bytes[i][7:4];
      rgmii_rx_ctl <= 1'b1;
    end
    for (int i = 0; i < 12; i++) begin
      @(posedge phy_clk);
      rgmii_rxd    <= 4'h0;
      rgmii_rx_ctl <= 1'b0;
    end
    sending = 1'b0;
  endtask

  // PHY receive from the card. Every frame is checked for preamble, FCS,
  // length and the gap before it, and kept for the test to read.
  logic [7:0] got [0:31][0:2047];
  int         got_length [0:31];
  int         got_count = 0;
  logic [7:0] line_byte;
  logic       line_enable_rise = 1'b0, line_enable_fall;
  logic [3:0] line_low;
  int         gap = 100;
  int         position = -1;
  logic [7:0] current [0:2100];

  always @(posedge txc_delayed) begin
    line_low         <= rgmii_txd;
    line_enable_rise <= rgmii_tx_ctl;
  end

  always @(negedge txc_delayed) begin
    line_enable_fall = rgmii_tx_ctl;
    line_byte        = {rgmii_txd, line_low};
    if (line_enable_rise !== line_enable_fall) begin
      $display("ERROR: TX_EN and TX_ER disagree at %0t", $time);
      errors++;
    end
    if (line_enable_rise) begin
      if (position < 0) begin
        if (gap < 12) begin
          $display("ERROR: inter-frame gap of %0d bytes at %0t", gap, $time);
          errors++;
        end
        position = 0;
      end
      current[position] = line_byte;
      position++;
    end else begin
      if (position >= 0)
        close_frame();
      position = -1;
      gap++;
    end
  end

  task automatic close_frame();
    logic [31:0] crc;
    int          length;
    length = position - 8 - 4;
    for (int i = 0; i < 7; i++)
      if (current[i] !== 8'h55) begin
        $display("ERROR: preamble byte %0d is %h", i, current[i]);
        errors++;
      end
    if (current[7] !== 8'hD5) begin
      $display("ERROR: start frame delimiter %h", current[7]);
      errors++;
    end
    if (length < 60) begin
      $display("ERROR: frame of %0d bytes before the FCS", length);
      errors++;
    end
    crc = '1;
    for (int i = 0; i < length; i++)
      crc = crc_byte(crc, current[8 + i]);
    for (int k = 0; k < 4; k++)
      if (current[8 + length + k] !== reverse(~crc[31 - 8 * k -: 8])) begin
        $display("ERROR: FCS byte %0d of a sent frame is wrong at %0t", k, $time);
        errors++;
      end
    for (int i = 0; i < length; i++)
      got[got_count % 32][i] = current[8 + i];
    got_length[got_count % 32] = length;
    if ($test$plusargs("dump")) begin
      $write("frame %0d, %0d bytes:", got_count, length);
      for (int i = 0; i < length; i++)
        $write(" %h", current[8 + i]);
      $write("\n");
    end
    got_count++;
    gap = 0;
  endtask

  function automatic logic [47:0] got_field(input int index, input int at, input int width);
    logic [47:0] value;
    value = '0;
    for (int i = 0; i < width; i++)
      value = {value[39:0], got[index % 32][at + i]};
    return value;
  endfunction

  // Wait for the next frame from the card, or time out
  task automatic wait_frame(input int index, input int timeout_us, output logic arrived);
    arrived = 1'b0;
    for (int t = 0; t < timeout_us * 10; t++) begin
      if (got_count > index) begin
        arrived = 1'b1;
        break;
      end
      #100;
    end
  endtask

  task automatic check(input logic condition, input string what);
    if (!condition) begin
      $display("ERROR: %s at %0t", what, $time);
      errors++;
    end
  endtask

  // Write-side reset of the readout FIFO. It covers the core reset, rises
  // with the eth_tx reset, ends at most 5 core edges after it, and the FIFO
  // takes no word while it is high.
  int readout_tx_resets = 0;
  int tx_release_edges  = 0;

  always @(posedge eth_tx_reset) begin
    #1ps;
    check(readout_reset === 1'b1, "readout reset follows the eth_tx reset at once");
    if (!core_reset)
      readout_tx_resets++;
  end

  always @(posedge core_clk) begin
    tx_release_edges <= eth_tx_reset ? 5 : (tx_release_edges > 0 ? tx_release_edges - 1 : 0);
    if (core_reset)
      check(readout_reset === 1'b1, "readout reset low in a core reset");
    if (readout_reset === 1'b1 && !core_reset && !eth_tx_reset)
      check(tx_release_edges > 0, "readout reset without a reset of either side");
    if (readout_reset === 1'b1)
      check(readout_ready === 1'b0, "readout FIFO ready in its reset");
  end

  // Checks of a UDP frame from the card
  task automatic check_udp(input int index, input logic [47:0] mac, input logic [31:0] ip,
                           input logic [15:0] src_port, input logic [15:0] dst_port);
    logic [15:0] total;
    total = 16'(got_field(index, 16, 2));
    for (int i = 0; i < 20; i++)
      frame[i] = got[index % 32][14 + i];
    check(got_field(index, 0, 6) == mac, "destination MAC");
    check(got_field(index, 6, 6) == CARD_MAC, "source MAC");
    check(got_field(index, 12, 2) == 48'h0800, "type IPv4");
    check(got_field(index, 14, 1) == 48'h45, "version and header length");
    check(ones_sum(0, 20, 0) == 16'hFFFF, "IPv4 header checksum of a sent frame");
    check(got_field(index, 20, 2) == 48'h4000, "no fragment");
    check(got_field(index, 23, 1) == 48'd17, "protocol UDP");
    check(got_field(index, 26, 4) == CARD_IP, "source IP");
    check(got_field(index, 30, 4) == ip, "destination IP");
    check(got_field(index, 34, 2) == src_port, "source port");
    check(got_field(index, 36, 2) == dst_port, "destination port");
    check(got_field(index, 38, 2) == total - 16'd20, "UDP length");
    check(got_length[index % 32] >= total + 14, "frame holds the datagram");
  endtask

  // A register reply against the expected status and data
  task automatic check_reply(input int index, input logic [31:0] number);
    check_udp(index, HOST_MAC, HOST_IP, REG_PORT, HOST_PORT);
    check(got_field(index, 16, 2) == 48'(28 + 4 + 8 * op_count), "reply length");
    check(got_field(index, 42, 4) == 48'(number), "reply number");
    for (int k = 0; k < op_count; k++) begin
      if (got_field(index, 46 + 8 * k, 1) != 48'(op_command[k] & 8'h01) ||
          got_field(index, 47 + 8 * k, 1) != 48'(expect_status[k]) ||
          got_field(index, 48 + 8 * k, 2) != 48'(op_addr[k]) ||
          got_field(index, 50 + 8 * k, 4) != 48'(expect_data[k])) begin
        $display("ERROR: request %0d operation %0d: got %h %h %h %h, expected %h %h %h %h", number, k,
                 got_field(index, 46 + 8 * k, 1), got_field(index, 47 + 8 * k, 1),
                 got_field(index, 48 + 8 * k, 2), got_field(index, 50 + 8 * k, 4),
                 op_command[k] & 8'h01, expect_status[k], op_addr[k], expect_data[k]);
        errors++;
      end
    end
  endtask

  task automatic operation(input int k, input logic write, input logic [15:0] addr, input logic [31:0] data,
                           input logic [1:0] status, input logic [31:0] result);
    op_command[k]    = {7'h0, write};
    op_addr[k]       = addr;
    op_data[k]       = data;
    expect_status[k] = status;
    expect_data[k]   = result;
  endtask

  // Send a request and check its reply
  task automatic transact(input logic [31:0] number, input string name);
    logic arrived;
    int   index;
    index = got_count;
    build_request(number, 0);
    phy_send(1'b0);
    wait_frame(index, 200, arrived);
    check(arrived, {"reply to ", name});
    if (arrived)
      check_reply(index, number);
    $display("%0t: %s, request %0d, %0d operations", $time, name, number, op_count);
  endtask

  // IPv4 options. The request built last gets `words` NOP words after the
  // fixed header. sum_fault: 0 checksum right over the whole header, 1 one
  // bit off, 2 right over the fixed 20 bytes only.
  task automatic add_options(input int words, input int sum_fault);
    int          length;
    logic [15:0] sum;
    length = 42 + payload_length;
    for (int i = length - 1; i >= 34; i--)
      frame[i + 4 * words] = frame[i];
    for (int i = 0; i < 4 * words; i++)
      frame[34 + i] = 8'h01;
    put(14, 1, 48'(8'h45 + 8'(words)));
    put(16, 2, 48'(28 + 4 * words + payload_length));
    put(24, 2, 48'h0);
    sum = ~ones_sum(14, sum_fault == 2 ? 20 : 20 + 4 * words, 0);
    if (sum_fault == 1)
      sum = sum ^ 16'h0100;
    put(24, 2, sum);
    frame_length = length + 4 * words;
    while (frame_length < 60) begin
      frame[frame_length] = 8'h00;
      frame_length++;
    end
  endtask

  // A request with options is dropped and counted once, under the header
  // checksum or as malformed
  task automatic options_request(input logic [31:0] number, input int words, input int sum_fault,
                                 input logic checksum_error, input string name);
    logic [31:0] start_counts [0:4];
    int          index;
    for (int n = 0; n < 5; n++)
      start_counts[n] = eth_status[n];
    op_count = 1;
    operation(0, 1'b1, 16'h0014, 32'hDEAD_0000 + number, 2'd0, 32'h0);
    build_request(number, 0);
    add_options(words, sum_fault);
    index = got_count;
    phy_send(1'b0);
    #5000;
    check(got_count == index, {"no reply to ", name});
    check(counter(0) == 16'(start_counts[0][31:16] + 16'd1), {"good frame count of ", name});
    check(counter(1) == start_counts[0][15:0], {"FCS error count of ", name});
    check(counter(2) == 16'(start_counts[1][31:16] + 16'(checksum_error)),
          {"IPv4 header checksum error count of ", name});
    check(counter(3) == start_counts[1][15:0], {"fragment count of ", name});
    check(counter(4) == start_counts[2][31:16], {"UDP checksum error count of ", name});
    check(counter(6) == 16'(start_counts[3][31:16] + 16'(!checksum_error)),
          {"malformed count of ", name});
    check(counter(8) == start_counts[4][31:16], {"requests run after ", name});
    $display("%0t: %s, IHL %0d, counters %h %h %h %h", $time, name, 5 + words,
             eth_status[0], eth_status[1], eth_status[2], eth_status[3]);
  endtask

  // Readout record from core
  task automatic send_record(input int words, input logic [31:0] first);
    // Driven on the falling edge, where the ready of the next rising edge is settled
    for (int i = 0; i < words; i++) begin
      @(negedge core_clk);
      readout_valid = 1'b1;
      readout_data  = first + 32'(i);
      readout_last  = i == words - 1;
      while (!readout_ready && !core_reset)
        @(negedge core_clk);
      if (core_reset)
        break;
      @(posedge core_clk);
    end
    @(negedge core_clk);
    readout_valid = 1'b0;
    readout_last  = 1'b0;
  endtask

  // MDIO PHY model with one 16-bit register per address
  logic [15:0] phy_registers [0:31];
  logic        mdio_drive = 1'b0, mdio_value = 1'b1;
  logic [63:0] mdio_shift = '0;
  int          mdio_bits = 0;
  logic        mdio_read = 1'b0;

  assign mdio = mdio_drive ? mdio_value : 1'bz;

  always @(posedge mdc) begin
    mdio_shift = {mdio_shift[62:0], mdio};
    mdio_bits++;
    if (mdio_bits >= 32 && mdio_shift[31:0] == 32'hFFFF_FFFF)
      mdio_bits = 32;
    if (mdio_bits == 32 + 14 && mdio_shift[13:12] == 2'b01 && mdio_shift[11:10] == 2'b10)
      mdio_read = 1'b1;
    if (mdio_bits == 64) begin
      if (mdio_shift[29:28] == 2'b01)
        phy_registers[mdio_shift[22:18]] = mdio_shift[15:0];
      mdio_read = 1'b0;
      mdio_bits = 0;
    end
  end

  logic [4:0] mdio_register = '0;

  always @(posedge mdc) begin
    #10;
    if (mdio_bits == 46)
      mdio_register = mdio_shift[4:0];
    mdio_drive = mdio_read && mdio_bits >= 47 && mdio_bits < 64;
    if (mdio_drive)
      mdio_value = mdio_bits == 47 ? 1'b0 : phy_registers[mdio_register][63 - mdio_bits];
  end

  // Resets in mid-traffic, started by the test sequence
  logic rx_arm = 1'b0, ctrl_arm = 1'b0, core_arm = 1'b0, ctrl_followed = 1'b0;
  realtime rx_cut_delay = 300ns;
  realtime rx_cut_length = 0ns;

  // Held to the end of the frame, or released inside it after a fixed time
  always @(posedge rx_arm) begin
    #(rx_cut_delay) rx_reset_request = 1'b1;
    if (rx_cut_length > 0ns)
      #(rx_cut_length);
    else
      wait (!sending);
    rx_reset_request = 1'b0;
  end

  // The request that follows the ctrl reset is sent while its cut request is answered
  always @(posedge ctrl_arm) begin
    #8000 ctrl_reset_request = 1'b1;
    #200 ctrl_reset_request = 1'b0;
    @(negedge ctrl_reset);
    op_count = 2;
    operation(0, 1'b1, 16'h0014, 32'h0BAD_CAFE, 2'd0, 32'h0);
    operation(1, 1'b0, 16'h0014, 32'h0, 2'd0, 32'h0BAD_CAFE);
    build_request(32'h0000_0602, 0);
    phy_send(1'b0);
    ctrl_followed = 1'b1;
  end

  always @(posedge core_arm) begin
    #500 core_reset_request = 1'b1;
    #40 core_reset_request = 1'b0;
  end

  // Test sequence
  logic        arrived;
  int          index;
  logic [31:0] stored [0:1023];
  logic [31:0] counts_before [0:7];
  logic [15:0] requests_before;
  int          stored_length;
  realtime     started;
  real         rate;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 32; i++)
      phy_registers[i] = 16'(i * 16'h0101);

    #100 power_reset = 1'b0;
    #2000;

    // ARP
    index = got_count;
    build_arp(CARD_IP);
    phy_send(1'b0);
    build_arp(CARD_IP + 1);
    phy_send(1'b0);
    wait_frame(index, 20, arrived);
    check(arrived, "ARP reply");
    check(got_field(index, 0, 6) == HOST_MAC, "ARP reply destination");
    check(got_field(index, 12, 2) == 48'h0806, "ARP type");
    check(got_field(index, 14, 8) == 48'h0800_0604_0002, "ARP reply header");
    check(got_field(index, 22, 6) == CARD_MAC, "ARP sender MAC");
    check(got_field(index, 28, 4) == CARD_IP, "ARP sender IP");
    check(got_field(index, 32, 6) == HOST_MAC, "ARP target MAC");
    check(got_field(index, 38, 4) == HOST_IP, "ARP target IP");
    #3000;
    check(got_count == index + 1, "no ARP reply for another address");
    $display("%0t: ARP request and reply", $time);

    // Register writes and reads
    op_count = 4;
    operation(0, 1'b1, 16'h0014, 32'hCAFE_F00D, 2'd0, 32'h0);
    operation(1, 1'b0, 16'h0000, 32'h0, 2'd0, 32'h5A56_5458);
    operation(2, 1'b0, 16'h0014, 32'h0, 2'd0, 32'hCAFE_F00D);
    operation(3, 1'b0, 16'h2000, 32'h0, 2'd2, 32'h0);
    transact(32'h0000_0101, "write and read");
    for (int i = 0; i < got_length[index + 1]; i++)
      stored[i] = 32'(got[(index + 1) % 32][i]);
    stored_length = got_length[index + 1];

    // A second request overwrites the scratch register
    op_count = 2;
    operation(0, 1'b1, 16'h0014, 32'h1234_5678, 2'd0, 32'h0);
    operation(1, 1'b0, 16'h0014, 32'h0, 2'd0, 32'h1234_5678);
    transact(32'h0000_0102, "second request");

    // The first number again gets the stored reply, its write is not run again
    op_count = 4;
    operation(0, 1'b1, 16'h0014, 32'hCAFE_F00D, 2'd0, 32'h0);
    operation(1, 1'b0, 16'h0000, 32'h0, 2'd0, 32'h5A56_5458);
    operation(2, 1'b0, 16'h0014, 32'h0, 2'd0, 32'hCAFE_F00D);
    operation(3, 1'b0, 16'h2000, 32'h0, 2'd2, 32'h0);
    transact(32'h0000_0101, "retransmitted request");
    check(got_length[(got_count - 1) % 32] == stored_length, "stored reply length");
    for (int i = 14 + 20; i < stored_length; i++)
      check(32'(got[(got_count - 1) % 32][i]) == stored[i], "stored reply byte");
    op_count = 1;
    operation(0, 1'b0, 16'h0014, 32'h0, 2'd0, 32'h1234_5678);
    transact(32'h0000_0103, "scratch after the retransmission");
    check(counter(9) == 16'd1, "repeated request counter");

    // The replay did not renew the place of 0x101, so 0x103 pushed it out
    // and it runs again
    requests_before = counter(8);
    op_count = 4;
    operation(0, 1'b1, 16'h0014, 32'hCAFE_F00D, 2'd0, 32'h0);
    operation(1, 1'b0, 16'h0000, 32'h0, 2'd0, 32'h5A56_5458);
    operation(2, 1'b0, 16'h0014, 32'h0, 2'd0, 32'hCAFE_F00D);
    operation(3, 1'b0, 16'h2000, 32'h0, 2'd2, 32'h0);
    transact(32'h0000_0101, "number no longer kept");
    check(counter(9) == 16'd1 && counter(8) == requests_before + 16'd1, "number no longer kept runs again");
    op_count = 2;
    operation(0, 1'b1, 16'h0014, 32'h1234_5678, 2'd0, 32'h0);
    operation(1, 1'b0, 16'h0014, 32'h0, 2'd0, 32'h1234_5678);
    transact(32'h0000_0104, "scratch written back");

    // Faults: bad FCS, bad IP checksum, fragment, bad UDP checksum, none answered
    op_count = 1;
    operation(0, 1'b1, 16'h0014, 32'hDEAD_0001, 2'd0, 32'h0);
    index = got_count;
    build_request(32'h0000_0201, 0);
    phy_send(1'b1);
    build_request(32'h0000_0202, 1);
    phy_send(1'b0);
    build_request(32'h0000_0203, 2);
    phy_send(1'b0);
    build_request(32'h0000_0204, 3);
    phy_send(1'b0);
    #5000;
    check(got_count == index, "no reply to a faulty frame");
    check(counter(1) == 16'd1, "FCS error counter");
    check(counter(2) == 16'd1, "IP checksum error counter");
    check(counter(3) == 16'd1, "fragment counter");
    check(counter(4) == 16'd1, "UDP checksum error counter");
    op_count = 1;
    operation(0, 1'b0, 16'h0014, 32'h0, 2'd0, 32'h1234_5678);
    transact(32'h0000_0205, "scratch untouched by faulty frames");
    $display("%0t: bad FCS, IP checksum, fragment and UDP checksum dropped and counted", $time);

    // Requests with IPv4 options, none answered
    options_request(32'h0000_0211, 1, 0, 1'b0, "four NOP option bytes");
    options_request(32'h0000_0212, 1, 1, 1'b1, "options with a wrong checksum");
    options_request(32'h0000_0213, 1, 2, 1'b1, "options outside the checksum");
    options_request(32'h0000_0214, 10, 0, 1'b0, "a 60-byte header");
    op_count = 1;
    operation(0, 1'b0, 16'h0014, 32'h0, 2'd0, 32'h1234_5678);
    transact(32'h0000_0215, "scratch untouched by requests with options");

    // Readout record as one datagram
    index = got_count;
    send_record(64, 32'hA000_0000);
    wait_frame(index, 20, arrived);
    check(arrived, "readout datagram");
    if (arrived) begin
      check_udp(index, HOST_MAC, HOST_IP, 16'h5A55, DAQ_PORT);
      check(got_field(index, 38, 2) == 48'(8 + 4 + 4 * 64), "readout datagram length");
      check(got_field(index, 42, 4) == 48'd0, "readout sequence number");
      for (int i = 0; i < 64; i++)
        check(got_field(index, 46 + 4 * i, 4) == 48'(32'hA000_0000 + 32'(i)), "readout word");
    end
    $display("%0t: readout record sent as UDP", $time);

    // MDIO write and read back
    @(posedge ctrl_clk) mdio_command <= {1'b1, 1'b0, 4'h0, 5'd1, 5'd4, 16'hBEEF};
    repeat (4) @(posedge ctrl_clk);
    wait (eth_status[7][31] == 1'b1);
    check(phy_registers[4] == 16'hBEEF, "MDIO write");
    @(posedge ctrl_clk) mdio_command <= {1'b0, 1'b1, 4'h0, 5'd1, 5'd4, 16'h0};
    repeat (4) @(posedge ctrl_clk);
    wait (eth_status[7][31] == 1'b0);
    check(eth_status[7][15:0] == 16'hBEEF, "MDIO read");
    check(phy_reset_n == 1'b1, "PHY reset released");
    $display("%0t: MDIO write and read", $time);

    // Weight loading rate: 73 requests of 183 shadow writes, two in flight
    op_count = 1;
    operation(0, 1'b1, 16'h0300, 32'h0, 2'd0, 32'h0);
    transact(32'h0000_0300, "shadow address");
    op_count = 183;
    for (int k = 0; k < 183; k++)
      operation(k, 1'b1, 16'h0304, 32'($urandom) & 32'h3FFFF, 2'd0, 32'h0);
    index = got_count;
    started = $realtime;
    for (int n = 0; n < 73; n++) begin
      build_request(32'h0001_0000 + n, 0);
      phy_send(1'b0);
      if (n >= 1) begin
        wait_frame(index + n - 1, 200, arrived);
        check(arrived, "weight reply");
        if (arrived)
          check_reply(index + n - 1, 32'h0001_0000 + n - 1);
      end
    end
    wait_frame(index + 72, 200, arrived);
    check(arrived, "last weight reply");
    rate = 73.0 * 183.0 / (($realtime - started) * 1.0e-9);
    $display("%0t: weight loading, %0d writes in %0.1f us, %0.2f M writes a second", $time,
             73 * 183, ($realtime - started) / 1000.0, rate / 1.0e6);
    check(rate > 1.0e6, "weight loading of 1 M writes a second");

    // Reads of the shadow address show every write counted
    op_count = 1;
    operation(0, 1'b0, 16'h0300, 32'h0, 2'd0, 32'(73 * 183));
    transact(32'h0000_0301, "shadow address after loading");

    // eth_rx reset in the middle of a frame, then a request at once
    op_count = 1;
    operation(0, 1'b0, 16'h0000, 32'h0, 2'd0, 32'h5A56_5458);
    build_request(32'h0000_0401, 0);
    index = got_count;
    rx_arm = 1'b1;
    phy_send(1'b0);
    @(negedge eth_rx_reset);
    transact(32'h0000_0402, "request after an eth_rx reset");
    check(got_count == index + 1, "no reply to the frame cut by the eth_rx reset");
    check(counter(1) == 16'd1, "cut frame not counted as an FCS error");

    // eth_rx reset in the payload of a long request. The parser must drop
    // the checksum and length state of the cut frame at the next start flag.
    op_count = 183;
    for (int k = 0; k < 183; k++)
      operation(k, 1'b0, 16'h0014, 32'h0, 2'd0, 32'h1234_5678);
    build_request(32'h0000_0403, 0);
    index = got_count;
    for (int n = 0; n < 8; n++)
      counts_before[n] = eth_status[n];
    rx_arm = 1'b0;
    rx_cut_delay = 4000ns;
    #1 rx_arm = 1'b1;
    phy_send(1'b0);
    @(negedge eth_rx_reset);
    op_count = 1;
    operation(0, 1'b0, 16'h0000, 32'h0, 2'd0, 32'h5A56_5458);
    transact(32'h0000_0404, "request after a frame cut in its payload");
    check(got_count == index + 1, "no reply to the frame cut in its payload");
    #1000;
    check(counter(1) == 16'(counts_before[0][15:0]), "payload cut counted as an FCS error");
    check(counter(4) == 16'(counts_before[2][31:16]), "payload cut counted as a UDP checksum error");
    check(counter(6) == 16'(counts_before[3][31:16]), "payload cut counted as malformed");
    check(counter(0) == 16'(counts_before[0][31:16] + 16'd1), "one good frame after the payload cut");
    check(counter(8) == 16'(counts_before[4][31:16] + 16'd1), "one request run after the payload cut");

    // eth_rx reset that ends inside a frame. From the release on its bytes are
    // runs of 0x55 with 0xD5 among them, so the rest looks like a preamble and
    // delimiter, and the framer must still skip it to its end.
    op_count = 183;
    for (int k = 0; k < 183; k++)
      operation(k, 1'b0, 16'h0014, 32'h0, 2'd0, 32'h1234_5678);
    build_request(32'h0000_0405, 0);
    for (int i = 42; i < frame_length; i++)
      frame[i] = i % 16 == 15 ? 8'hD5 : 8'h55;
    index = got_count;
    for (int n = 0; n < 8; n++)
      counts_before[n] = eth_status[n];
    rx_arm        = 1'b0;
    rx_cut_delay  = 1000ns;
    rx_cut_length = 400ns;
    #1 rx_arm = 1'b1;
    fork
      phy_send(1'b0);
      begin
        @(negedge eth_rx_reset);
        check(sending === 1'b1, "eth_rx reset ends inside the frame");
        $display("%0t: eth_rx reset ends at wire byte %0d of the cut frame", $time, sent_bytes);
      end
    join
    rx_cut_length = 0ns;
    op_count = 1;
    operation(0, 1'b0, 16'h0000, 32'h0, 2'd0, 32'h5A56_5458);
    transact(32'h0000_0406, "request after a frame cut inside 0x55 runs");
    check(got_count == index + 1, "no reply to the frame cut inside 0x55 runs");
    #1000;
    check(counter(1) == 16'(counts_before[0][15:0]), "0x55 cut counted as an FCS error");
    check(counter(2) == 16'(counts_before[1][31:16]), "0x55 cut counted as an IP checksum error");
    check(counter(3) == 16'(counts_before[1][15:0]), "0x55 cut counted as a fragment");
    check(counter(4) == 16'(counts_before[2][31:16]), "0x55 cut counted as a UDP checksum error");
    check(counter(6) == 16'(counts_before[3][31:16]), "0x55 cut counted as malformed");
    check(counter(0) == 16'(counts_before[0][31:16] + 16'd1), "one good frame after the 0x55 cut");
    check(counter(8) == 16'(counts_before[4][31:16] + 16'd1), "one request run after the 0x55 cut");

    // eth_tx reset while a large request runs, then a request at once
    op_count = 183;
    for (int k = 0; k < 183; k++)
      operation(k, 1'b0, 16'h0000, 32'h0, 2'd0, 32'h5A56_5458);
    index = got_count;
    build_request(32'h0000_0501, 0);
    phy_send(1'b0);
    #5000 tx_reset_request = 1'b1;
    #40 tx_reset_request = 1'b0;
    @(negedge eth_tx_reset);
    op_count = 2;
    operation(0, 1'b0, 16'h0014, 32'h0, 2'd0, 32'h1234_5678);
    operation(1, 1'b0, 16'h0000, 32'h0, 2'd0, 32'h5A56_5458);
    transact(32'h0000_0502, "request after an eth_tx reset");
    check(got_count == index + 1, "nothing sent for the request cut by the eth_tx reset");

    // ctrl reset while a large request runs: the rest is answered with status 3
    op_count = 183;
    for (int k = 0; k < 183; k++)
      operation(k, 1'b1, 16'h0014, 32'(k), 2'd0, 32'h0);
    index = got_count;
    build_request(32'h0000_0601, 0);
    phy_send(1'b0);
    ctrl_arm = 1'b1;
    wait_frame(index, 200, arrived);
    wait (ctrl_followed);
    check(arrived, "reply to the request cut by a ctrl reset");
    if (arrived) begin
      int done_count, aborted_count;
      done_count    = 0;
      aborted_count = 0;
      for (int k = 0; k < 183; k++) begin
        if (got_field(index, 47 + 8 * k, 1) == 48'd0) begin
          check(aborted_count == 0, "done operation after an aborted one");
          done_count++;
        end else if (got_field(index, 47 + 8 * k, 1) == 48'd3)
          aborted_count++;
        else
          check(1'b0, "status other than 0 or 3 after a ctrl reset");
      end
      check(done_count > 0 && aborted_count > 0, "some operations done, the rest aborted");
      $display("%0t: ctrl reset, %0d operations done and %0d aborted", $time, done_count, aborted_count);
    end
    check(counter(10) == 16'd1, "aborted request counter");
    wait_frame(index + 1, 200, arrived);
    check(arrived, "reply to the request after a ctrl reset");
    if (arrived)
      check_reply(index + 1, 32'h0000_0602);
    $display("%0t: request after a ctrl reset", $time);

    // core reset while a record is half written, then a whole record
    index = got_count;
    core_arm = 1'b1;
    send_record(300, 32'hB000_0000);
    wait (!core_reset_request);
    @(negedge core_reset);
    #200;
    send_record(8, 32'hC000_0000);
    wait_frame(index, 40, arrived);
    check(arrived, "readout after a core reset");
    if (arrived) begin
      check(got_field(index, 38, 2) == 48'(8 + 4 + 4 * 8), "only the whole record is sent");
      check(got_field(index, 46, 4) == 48'hC000_0000, "first word of the whole record");
    end
    #5000;

    // Requests while the receive clock drifts
    drift = 1'b1;
    op_count = 183;
    for (int k = 0; k < 183; k++)
      operation(k, 1'b0, 16'h0014, 32'h0, 2'd0, 32'h0BAD_CAFE);
    for (int n = 0; n < 12; n++)
      transact(32'h0000_0700 + n, "request with a drifting receive clock");
    drift = 1'b0;

    check(readout_tx_resets > 0, "no eth_tx reset seen at the readout FIFO");
    $display("Counters: %h %h %h %h %h %h %h", eth_status[0], eth_status[1], eth_status[2],
             eth_status[3], eth_status[4], eth_status[5], eth_status[6]);
    if (errors == 0)
      $display("PASS tb_ethernet");
    else
      $display("FAIL tb_ethernet, %0d errors", errors);
    $finish;
  end

  initial begin
    #30ms;
    $display("FAIL tb_ethernet, time-out");
    $finish;
  end

endmodule
