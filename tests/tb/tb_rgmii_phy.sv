// Behavioural RGMII PHY with internal delays on both clocks (RGMII-ID)
`timescale 1ns/1ps

module tb_rgmii_phy #(
  parameter int  MAX_FRAMES = 256,
  parameter int  MAX_BYTES  = 2048,
  parameter real DELAY      = 2.0
) (
  // Towards the card's receive pins
  output logic       rgmii_rxc,
  output logic [3:0] rgmii_rxd,
  output logic       rgmii_rx_ctl,

  // From the card's transmit pins
  input  logic       rgmii_txc,
  input  logic [3:0] rgmii_txd,
  input  logic       rgmii_tx_ctl
);

  localparam real NOMINAL_PERIOD = 8.0;
  localparam int  PREAMBLE_BYTES = 7;
  localparam int  GAP_BYTES      = 12;

  // Oscillator: offset and a sine drift in ppm, both set per case
  real offset_ppm      = 0.0;
  real drift_ppm       = 0.0;
  real drift_period_us = 1000.0;
  real start_phase     = 0.0;
  logic line_clock = 1'b0;

  function automatic real ppm_now();
    return offset_ppm + drift_ppm * $sin(6.283185307 * $realtime / (drift_period_us * 1000.0));
  endfunction

  initial begin : oscillator
    real half;
    #(start_phase);
    forever begin
      half = NOMINAL_PERIOD / 2.0 / (1.0 + ppm_now() * 1.0e-6);
      #(half);
      line_clock = ~line_clock;
    end
  end

  // The receive clock leaves 2 ns after the data, so it is centred in the eye
  assign #(DELAY) rgmii_rxc = line_clock;

  // Frames to the card, bytes after the start frame delimiter
  logic [7:0] send_data [$];
  int         send_length [$];
  int         frames_sent = 0;

  task automatic queue_frame(input logic [7:0] bytes [$]);
    foreach (bytes[i])
      send_data.push_back(bytes[i]);
    send_length.push_back(bytes.size());
  endtask

  initial begin : transmit
    int length;
    logic [7:0] value;
    rgmii_rxd    = 4'h0;
    rgmii_rx_ctl = 1'b0;
    forever begin
      @(posedge line_clock);
      if (send_length.size() != 0) begin
        length = send_length.pop_front();
        for (int n = 0; n < PREAMBLE_BYTES + 1 + length; n++) begin
          if (n < PREAMBLE_BYTES)
            value = 8'h55;
          else if (n == PREAMBLE_BYTES)
            value = 8'hD5;
          else
            value = send_data.pop_front();
          if (n > 0)
            @(posedge line_clock);
          rgmii_rxd    = value[3:0];
          rgmii_rx_ctl = 1'b1;
          @(negedge line_clock);
          rgmii_rxd    = value[7:4];
        end
        @(posedge line_clock);
        rgmii_rxd    = 4'h0;
        rgmii_rx_ctl = 1'b0;
        frames_sent++;
        repeat (GAP_BYTES - 1)
          @(posedge line_clock);
      end
    end
  end

  // Frames from the card, sampled on the transmit clock delayed inside the PHY
  logic       txc_delayed;
  logic [3:0] low_nibble;
  logic       enable_rise = 1'b0;
  logic [7:0] current [MAX_BYTES];
  int         position = -1;
  int         gap = GAP_BYTES;

  logic [7:0] received [MAX_FRAMES][MAX_BYTES];
  int         received_length [MAX_FRAMES];
  real        received_time   [MAX_FRAMES];
  int         received_count = 0;
  int         fetched_count  = 0;
  int         line_errors    = 0;
  real        frame_start;

  assign #(DELAY) txc_delayed = rgmii_txc;

  task automatic line_error(input string what);
    line_errors++;
    if (line_errors <= 5)
      $display("PHY ERROR: %s at %0.1f ns", what, $realtime);
  endtask

  always @(posedge txc_delayed) begin
    low_nibble  <= rgmii_txd;
    enable_rise <= rgmii_tx_ctl;
  end

  always @(negedge txc_delayed) begin
    logic enable_fall;
    enable_fall = rgmii_tx_ctl;
    if (enable_rise !== enable_fall && enable_rise === 1'b1)
      line_error("transmit error asserted");
    if (enable_rise === 1'b1) begin
      if (position < 0) begin
        if (gap < GAP_BYTES)
          line_error($sformatf("inter-frame gap of %0d bytes", gap));
        position = 0;
        frame_start = $realtime;
      end
      if (position < MAX_BYTES)
        current[position] = {rgmii_txd, low_nibble};
      position++;
    end else begin
      if (position >= 0)
        close_frame();
      position = -1;
      gap++;
    end
  end

  task automatic close_frame();
    int length, slot;
    length = position - PREAMBLE_BYTES - 1;
    gap = 0;
    for (int n = 0; n < PREAMBLE_BYTES; n++)
      if (current[n] !== 8'h55) begin
        line_error($sformatf("preamble byte %0d is %h", n, current[n]));
        return;
      end
    if (current[PREAMBLE_BYTES] !== 8'hD5) begin
      line_error($sformatf("start frame delimiter %h", current[PREAMBLE_BYTES]));
      return;
    end
    if (position > MAX_BYTES) begin
      line_error($sformatf("frame of %0d bytes", position));
      return;
    end
    if (received_count - fetched_count == MAX_FRAMES) begin
      line_error("receive queue full");
      return;
    end
    slot = received_count % MAX_FRAMES;
    for (int n = 0; n < length; n++)
      received[slot][n] = current[PREAMBLE_BYTES + 1 + n];
    received_length[slot] = length;
    received_time[slot]   = frame_start;
    received_count++;
  endtask

endmodule
