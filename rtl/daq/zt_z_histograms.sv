// z histograms of valid tracks, 20 sectors of 64 bins.
// Counting is a read-modify-write on the core port of a dual-clock block RAM,
// and ctrl reads bins on the other port. A ctrl read may meet a core write to
// the same word, so every bin is read twice in consecutive ctrl cycles and
// only a matching pair is returned. A clear sweeps all bins to zero from core.
module zt_z_histograms
  import zt_track_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_reset,

  // Output stage
  input  logic        result_valid,
  input  logic [15:0] result_z,
  input  track_side_t result_side,

  // Configuration and status, core
  input  logic [15:0] z_low,
  input  logic [3:0]  width_log2,
  input  logic        clear,
  input  logic        clear_request = 1'b0,
  output logic        clearing,
  output logic [15:0] count_dropped,

  // Read port, ctrl
  input  logic        ctrl_clk,
  input  logic        ctrl_reset,
  input  logic        hist_read_valid,
  input  logic [10:0] hist_read_addr,
  output logic [31:0] hist_read_data,
  output logic        hist_read_done
);

  localparam int BINS = 20 * 64;

  logic [31:0] counts [2048];

  // The bin of a valid track takes two cycles. The subtract is registered
  // in the request stage, and the shift and saturation are done on the way
  // into read_addr. width_log2 is registered beside the offset, so every
  // track is binned with the z_low and width_log2 of the cycle it arrives
  // in, and a host write of either applies from the next track on.
  logic        track_ok;
  logic [16:0] offset, request_offset;
  logic [3:0]  request_width;
  logic [4:0]  request_sector;
  logic [16:0] scaled;
  logic [5:0]  bin;

  assign track_ok = result_valid && result_side.present && result_side.flags == 9'd0 &&
                    result_side.sector < 5'd20;
  assign offset   = 17'($signed(result_z)) - 17'($signed(z_low));
  assign scaled   = 17'($signed(request_offset) >>> request_width);

  always_comb
    if (scaled[16])
      bin = 6'd0;
    else if (scaled[15:6] != '0)
      bin = 6'd63;
    else
      bin = scaled[5:0];

  // Increment pipeline: request, read, held word, write
  logic        request, reading, holding, writing;
  logic [10:0] read_addr, hold_addr, write_addr;
  logic [31:0] read_word, held_word, write_word;
  logic [1:0]  quiet;
  logic        busy;

  assign busy       = request || reading || holding || writing;
  assign write_word = &held_word ? held_word : held_word + 1'b1;

  // Clear sweep
  logic        clear_seen, request_seen, clear_pending, sweeping;
  logic [10:0] sweep_addr;

  assign clearing = clear_pending || sweeping;

  // Port A
  logic        port_a_write;
  logic [10:0] port_a_addr;
  logic [31:0] port_a_data;

  always_comb begin
    port_a_write = writing || sweeping;
    port_a_addr  = reading ? read_addr : write_addr;
    port_a_data  = write_word;
    if (sweeping) begin
      port_a_addr = sweep_addr;
      port_a_data = '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (port_a_write)
      counts[port_a_addr] <= port_a_data;
    else
      read_word <= counts[port_a_addr];
  end

  always_ff @(posedge core_clk)
    if (core_reset) begin
      request       <= 1'b0;
      reading       <= 1'b0;
      holding       <= 1'b0;
      writing       <= 1'b0;
      clear_seen    <= 1'b0;
      request_seen  <= 1'b0;
      clear_pending <= 1'b0;
      sweeping      <= 1'b0;
      quiet         <= '0;
      count_dropped <= '0;
    end else begin
      clear_seen   <= clear;
      request_seen <= clear_request;

      // A track is dropped while a clear is pending or running, and when it
      // follows the previous one by less than 4 cycles, since port A would
      // then have to read and write in one cycle.
      request        <= 1'b0;
      request_offset <= offset;
      request_width  <= width_log2;
      request_sector <= result_side.sector;
      if (track_ok) begin
        if (clear_pending || sweeping || request || reading || holding)
          count_dropped <= count_dropped + 1'b1;
        else
          request <= 1'b1;
      end

      reading   <= request;
      read_addr <= {request_sector, bin};
      holding   <= reading;
      hold_addr <= read_addr;
      held_word <= read_word;
      writing    <= holding;
      write_addr <= hold_addr;

      // The sweep starts 4 quiet cycles after the last write, so that no two
      // writes to one word come less than 33 ns apart.
      if (clear && !clear_seen || clear_request && !request_seen)
        clear_pending <= 1'b1;
      quiet <= busy ? 2'd0 : (quiet == 2'd3 ? quiet : quiet + 1'b1);
      if (clear_pending && !busy && quiet == 2'd3) begin
        clear_pending <= 1'b0;
        sweeping      <= 1'b1;
        sweep_addr    <= '0;
      end
      if (sweeping) begin
        sweep_addr <= sweep_addr + 1'b1;
        if (sweep_addr == 11'(BINS - 1))
          sweeping <= 1'b0;
      end
    end

  // Read port: read every cycle until two consecutive reads agree
  logic        read_busy, primed, first_ready;
  logic [10:0] ctrl_addr;
  logic [31:0] port_b_word, first_word;

  always_ff @(posedge ctrl_clk)
    port_b_word <= counts[ctrl_addr];

  always_ff @(posedge ctrl_clk)
    if (ctrl_reset) begin
      read_busy      <= 1'b0;
      primed         <= 1'b0;
      first_ready    <= 1'b0;
      hist_read_done <= 1'b0;
      hist_read_data <= '0;
      ctrl_addr      <= '0;
    end else begin
      hist_read_done <= 1'b0;
      if (!read_busy) begin
        if (hist_read_valid) begin
          read_busy   <= 1'b1;
          ctrl_addr   <= hist_read_addr;
          primed      <= 1'b0;
          first_ready <= 1'b0;
        end
      end else begin
        primed <= 1'b1;
        if (primed) begin
          first_word  <= port_b_word;
          first_ready <= 1'b1;
          if (first_ready && first_word == port_b_word) begin
            read_busy      <= 1'b0;
            hist_read_done <= 1'b1;
            hist_read_data <= port_b_word;
          end
        end
      end
    end

  logic unused;
  assign unused = ^{result_side.id, result_side.hit_mask, result_side.window};

endmodule
