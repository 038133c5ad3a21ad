// Placeholder card for checking the testbench itself, never the design
`timescale 1ns/1ps

module tb_stub_host (
  input  logic        clk,
  output wire         reg_req_valid,
  input  logic        reg_req_ready,
  output wire         reg_req_write,
  output wire  [15:0] reg_req_addr,
  output wire  [31:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rsp_rdata,
  input  logic [1:0]  reg_rsp_status
);
  assign reg_req_valid = 1'b0;
  assign reg_req_write = 1'b0;
  assign reg_req_addr  = 16'h0;
  assign reg_req_wdata = 32'h0;
endmodule

// The stub replays the expected frames at a fixed latency after their 2D
// frames. +stub_shift_from=N sends frame N and later one cycle late.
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

  assign rgmii_txc    = 1'b0;
  assign rgmii_txd    = 4'h0;
  assign rgmii_tx_ctl = 1'b0;
  assign mdc          = 1'b0;
  assign phy_reset_n  = 1'b0;
  assign led          = 4'h0;
  assign flash_cs_n   = 1'b1;
  assign flash_mosi   = 1'b0;

  // Register block
  logic        clk = 1'b0;
  logic        req_valid, req_write, req_ready;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_valid = 1'b0;
  logic [31:0] rsp_rdata = 32'h0;
  logic [1:0]  rsp_status = 2'd0;
  logic        armed = 1'b0;
  logic        ready = 1'b0;
  logic [31:0] words [0:511];
  int          copy_countdown = 0;

  always #10.0 clk = ~clk;
  assign req_ready = 1'b1;

  tb_stub_host u_host (
    .clk            (clk),
    .reg_req_valid  (req_valid),
    .reg_req_ready  (req_ready),
    .reg_req_write  (req_write),
    .reg_req_addr   (req_addr),
    .reg_req_wdata  (req_wdata),
    .reg_rsp_valid  (rsp_valid),
    .reg_rsp_rdata  (rsp_rdata),
    .reg_rsp_status (rsp_status)
  );

  // Run-active bit (frame bit 78) of the timing frame now on the pins,
  // read straight from the timing source's stream
  function automatic logic run_active_now();
    int cycle;
    cycle = int'(($realtime - STREAM_START) / CORE_PERIOD);
    if (cycle < 0 || cycle >= tb_card.u_tim.cycles)
      return 1'b0;
    return tb_card.u_tim.stream[cycle - cycle % 24 + 4][2];
  endfunction

  always @(posedge clk) begin
    rsp_valid  <= req_valid;
    rsp_status <= 2'd0;
    rsp_rdata  <= 32'h0;
    if (armed && copy_countdown == 0 && !run_active_now())
      copy_countdown <= 500;
    if (copy_countdown > 0) begin
      copy_countdown <= copy_countdown - 1;
      if (copy_countdown == 1) begin
        armed <= 1'b0;
        ready <= 1'b1;
      end
    end
    if (req_valid) begin
      case (req_addr)
        16'h0304: if (armed) rsp_status <= 2'd1;
        16'h0308:
          if (req_wdata == 32'd1 && copy_countdown == 0) begin
            armed <= 1'b1;
            ready <= 1'b0;
          end else if (req_wdata == 32'd2 && copy_countdown == 0)
            armed <= 1'b0;
        16'h030C: rsp_rdata <= {29'h0, ready, copy_countdown != 0, armed && copy_countdown == 0};
        16'h000C: rsp_rdata <= 32'h0000_0010;
        default:
          if (req_write)
            words[req_addr[10:2]] <= req_wdata;
          else
            rsp_rdata <= words[req_addr[10:2]];
      endcase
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
