// Placeholder card for checking the testbench itself, never the design
`timescale 1ns/1ps

// The stub replays the expected frames at a fixed latency after their 2D
// frames and answers register requests over Ethernet. Planted faults for
// checking the testbench: +stub_shift_from=N sends frame N and later one
// cycle late, +stub_bad_readback=A reads address A (hex) with bit 0
// inverted, +stub_bad_fcs=N sends Ethernet frame N with a wrong FCS.
module tb_stub_card (
  input  logic        ref_clk,
  input  logic [17:0] sl_rx,
  input  logic [3:0]  trk_rx,
  input  logic        tim_rx,
  output logic [3:0]  res_tx,
  output logic        res_clk,
  input  logic        rgmii_rxc,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,
  output logic        rgmii_txc,
  output logic [3:0]  rgmii_txd,
  output logic        rgmii_tx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,
  input  logic        phy_int_n,
  output logic [3:0]  led,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);

  localparam real REF_PERIOD   = 1000.0 / 60.0;
  localparam real CORE_PERIOD  = REF_PERIOD / 2.0;
  localparam real BIT_PERIOD   = REF_PERIOD / 8.0;
  localparam real STREAM_START = 1000.0;
  localparam int  LATENCY      = 104;
  localparam int  MAX_FRAMES   = 1 << 14;

  assign mdc          = 1'b0;
  assign phy_reset_n  = 1'b0;
  assign led          = 4'h0;
  assign flash_cs_n   = 1'b1;
  assign flash_mosi   = 1'b0;

  // Registers: identity, weight status with a 10 us copy, and plain words
  logic        armed = 1'b0;
  logic        ready = 1'b0;
  logic [31:0] words [0:511];
  real         copy_end = -1.0;

  // Run-active bit (frame bit 78) of the timing frame now on the pins,
  // read straight from the timing source's stream
  function automatic logic run_active_now();
    int cycle;
    cycle = int'(($realtime - STREAM_START) / CORE_PERIOD);
    if (cycle < 0 || cycle >= tb_card.u_tim.cycles)
      return 1'b0;
    return tb_card.u_tim.stream[cycle - cycle % 24 + 4][2];
  endfunction

  always #1000.0
    if (armed && copy_end < 0.0 && !run_active_now())
      copy_end = $realtime + 10000.0;
    else if (copy_end >= 0.0 && $realtime >= copy_end) begin
      armed    = 1'b0;
      ready    = 1'b1;
      copy_end = -1.0;
    end

  logic [31:0] bad_readback = 32'hFFFF_FFFF;
  int          bad_fcs = -1;
  int          frames_sent = 0;

  initial begin
    void'($value$plusargs("stub_bad_readback=%h", bad_readback));
    void'($value$plusargs("stub_bad_fcs=%d", bad_fcs));
  end

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [1:0] status, output logic [31:0] rdata);
    status = 2'd0;
    rdata  = 32'h0;
    case (addr)
      16'h0000: rdata = write ? 32'h0 : 32'h5A56_5458;
      16'h000C: rdata = write ? 32'h0 : 32'h0000_0010;
      16'h0304: if (armed) status = 2'd1;
      16'h0308:
        if (wdata == 32'd1 && copy_end < 0.0) begin
          armed = 1'b1;
          ready = 1'b0;
        end else if (wdata == 32'd2 && copy_end < 0.0)
          armed = 1'b0;
      16'h030C: rdata = {29'h0, ready, copy_end >= 0.0, armed && copy_end < 0.0};
      default:
        if (write)
          words[addr[10:2]] = wdata;
        else
          rdata = words[addr[10:2]];
    endcase
    if (!write && addr == bad_readback[15:0])
      rdata = rdata ^ 32'h1;
  endtask

  // Ethernet: ARP and register requests, answered when the frame ends
  localparam logic [47:0] CARD_MAC = 48'h025A_5400_0001;
  localparam logic [31:0] CARD_IP  = 32'hC0A8_0132;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    crc = crc ^ {24'h0, value};
    for (int n = 0; n < 8; n++)
      crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] field(input logic [7:0] bytes [$], input int at, input int width);
    logic [31:0] value;
    value = 0;
    for (int n = 0; n < width; n++)
      value = {value[23:0], bytes[at + n]};
    return value;
  endfunction

  task automatic put(inout logic [7:0] bytes [$], input logic [47:0] value, input int width);
    for (int n = width - 1; n >= 0; n--)
      bytes.push_back(value[8 * n +: 8]);
  endtask

  logic [7:0] transmit_queue [$];
  int         transmit_lengths [$];

  task automatic send(input logic [7:0] frame [$]);
    logic [31:0] crc;
    while (frame.size() < 60)
      frame.push_back(8'h00);
    crc = '1;
    foreach (frame[n])
      crc = crc_byte(crc, frame[n]);
    crc = ~crc;
    if (frames_sent++ == bad_fcs)
      crc = crc ^ 32'h0000_0100;
    for (int n = 0; n < 4; n++)
      frame.push_back(crc[8 * n +: 8]);
    foreach (frame[n])
      transmit_queue.push_back(frame[n]);
    transmit_lengths.push_back(frame.size());
  endtask

  task automatic answer(input logic [7:0] bytes [$]);
    logic [7:0]  reply [$];
    logic [7:0]  payload [$];
    logic [31:0] crc, sum, rdata;
    logic [1:0]  status;
    int          start, length, operations;

    // Preamble and FCS
    start = 0;
    while (start < bytes.size() && bytes[start] == 8'h55)
      start++;
    if (start >= bytes.size() || bytes[start] != 8'hD5)
      return;
    bytes = bytes[start + 1:$];
    crc = '1;
    foreach (bytes[n])
      crc = crc_byte(crc, bytes[n]);
    if (bytes.size() < 64 || crc != 32'hDEBB_20E3)
      return;

    if (field(bytes, 12, 2) == 32'h0806 && field(bytes, 20, 2) == 32'd1 && field(bytes, 38, 4) == CARD_IP) begin
      reply = bytes[6:11];
      put(reply, CARD_MAC, 6);
      put(reply, 48'h0806_0001_0800, 6);
      put(reply, 48'h0604_0002, 4);
      put(reply, CARD_MAC, 6);
      put(reply, CARD_IP, 4);
      reply = {reply, bytes[22:31]};
      send(reply);
    end

    if (field(bytes, 12, 2) == 32'h0800 && bytes[23] == 8'd17 && field(bytes, 30, 4) == CARD_IP
        && field(bytes, 36, 2) == 32'h5A54) begin
      length = field(bytes, 38, 2) - 8;
      if (length < 4 || (length - 4) % 8 != 0)
        return;
      operations = (length - 4) / 8;
      payload = bytes[42:45];
      for (int k = 0; k < operations; k++) begin
        access(bytes[46 + 8 * k][0], 16'(field(bytes, 48 + 8 * k, 2)), field(bytes, 50 + 8 * k, 4), status, rdata);
        put(payload, {7'h0, bytes[46 + 8 * k][0], 6'h0, status}, 2);
        payload = {payload, bytes[48 + 8 * k], bytes[49 + 8 * k]};
        put(payload, rdata, 4);
      end

      reply = bytes[6:11];
      put(reply, CARD_MAC, 6);
      put(reply, 48'h0800_4500, 4);
      put(reply, 28 + payload.size(), 2);
      put(reply, 48'h0000_4000_4011_0000, 8);
      put(reply, CARD_IP, 4);
      reply = {reply, bytes[26:29]};
      sum = 0;
      for (int n = 14; n < 34; n += 2)
        sum += {reply[n], reply[n + 1]};
      sum = sum[15:0] + sum[31:16];
      sum = sum[15:0] + sum[31:16];
      reply[24] = ~sum[15:8];
      reply[25] = ~sum[7:0];
      put(reply, 16'h5A54, 2);
      reply = {reply, bytes[34:35]};
      put(reply, 8 + payload.size(), 2);
      put(reply, 0, 2);
      reply = {reply, payload};
      send(reply);
    end
  endtask

  // Receive, sampled on the PHY's receive clock, which is centred in the data
  logic [7:0] received [$];
  logic [3:0] low_nibble;
  logic       data_valid = 1'b0;

  always @(posedge rgmii_rxc) begin
    low_nibble = rgmii_rxd;
    data_valid = rgmii_rx_ctl;
  end

  always @(negedge rgmii_rxc)
    if (data_valid)
      received.push_back({rgmii_rxd, low_nibble});
    else if (received.size() != 0) begin
      answer(received);
      received.delete();
    end

  // Transmit, clock and data edge aligned as the card sends them
  logic transmit_clock = 1'b0;

  always #4.0 transmit_clock = ~transmit_clock;
  assign rgmii_txc = transmit_clock;

  initial begin : ethernet_transmit
    logic [7:0] value;
    int length;
    rgmii_txd    = 4'h0;
    rgmii_tx_ctl = 1'b0;
    forever begin
      @(posedge transmit_clock);
      if (transmit_lengths.size() != 0) begin
        length = transmit_lengths.pop_front();
        for (int n = 0; n < 8 + length; n++) begin
          value = n < 7 ? 8'h55 : n == 7 ? 8'hD5 : transmit_queue.pop_front();
          if (n > 0)
            @(posedge transmit_clock);
          rgmii_txd    = value[3:0];
          rgmii_tx_ctl = 1'b1;
          @(negedge transmit_clock);
          rgmii_txd    = value[7:4];
        end
        @(posedge transmit_clock);
        rgmii_txd    = 4'h0;
        rgmii_tx_ctl = 1'b0;
        repeat (12)
          @(posedge transmit_clock);
      end
    end
  end

  // Result link
  logic [63:0] frames [0:6*MAX_FRAMES-1];
  int          frame_cycle [MAX_FRAMES];
  int          frame_count;
  int          shift_from;

  initial begin : transmit
    logic [8*512-1:0] dir_raw;
    string dir, text;
    int fd, n, w, b, value, cycle;
    longint bit_number;
    real t;
    res_tx  = 4'h0;
    res_clk = 1'b0;
    if ($value$plusargs("dir=%s", dir_raw))
      dir = string'(dir_raw);
    if (!$value$plusargs("stub_shift_from=%d", shift_from))
      shift_from = MAX_FRAMES;
    fd = $fopen({dir, "/expect_class.txt"}, "r");
    frame_count = 0;
    while ($fscanf(fd, "%s", text) == 1)
      frame_count++;
    $fclose(fd);
    if ($value$plusargs("stub_source=%s", dir_raw))
      $readmemh(string'(dir_raw), frames, 0, 6 * frame_count - 1);
    else
      $readmemh({dir, "/expect.hex"}, frames, 0, 6 * frame_count - 1);
    fd = $fopen({dir, "/tb_frames.txt"}, "r");
    for (n = 0; n < frame_count; n++) begin
      void'($fscanf(fd, "%d", value));
      frame_cycle[n] = value;
    end
    $fclose(fd);

    bit_number = 0;
    for (n = 0; n < frame_count; n++) begin
      cycle = frame_cycle[n] + LATENCY + (n >= shift_from ? 1 : 0);
      // Clock runs between frames
      while (STREAM_START + bit_number * BIT_PERIOD < STREAM_START + cycle * CORE_PERIOD - 0.01) begin
        t = STREAM_START + bit_number * BIT_PERIOD;
        #(t - $realtime);
        res_clk = ~bit_number[0];
        res_tx  = 4'h0;
        bit_number++;
      end
      for (w = 0; w < 6; w++)
        for (b = 15; b >= 0; b--) begin
          t = STREAM_START + bit_number * BIT_PERIOD;
          #(t - $realtime);
          res_clk = ~bit_number[0];
          res_tx  = {frames[6*n+w][b], frames[6*n+w][16+b], frames[6*n+w][32+b], frames[6*n+w][48+b]};
          bit_number++;
        end
    end
    forever begin
      t = STREAM_START + bit_number * BIT_PERIOD;
      #(t - $realtime);
      res_clk = ~bit_number[0];
      res_tx  = 4'h0;
      bit_number++;
    end
  end

endmodule
