// Four engines on one copy broadcast, for out-of-context routing
module zt_engine_quad_ooc
  import zt_pkg::*;
#(
  parameter int SIDE_WIDTH = 16
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic [3:0][5:0]            start,
  input  word18_t [3:0]              x_in,
  input  logic [3:0][4:0]            set_in,
  input  logic [3:0][SIDE_WIDTH-1:0] side_in,
  input  copy_word_t                 copy_in,
  output logic [3:0]                 out_valid,
  output logic [3:0][27:0]           out_sum0,
  output logic [3:0][27:0]           out_sum1,
  output logic [3:0][3:0][17:0]      out_range,
  output logic [3:0][SIDE_WIDTH-1:0] out_side,
  output logic [3:0]                 copy_error
);

  for (genvar k = 0; k < 4; k++) begin : gen_engine
    zt_engine #(.SIDE_WIDTH(SIDE_WIDTH)) engine (
      .clk        (clk),
      .rst        (rst),
      .start      (start[k]),
      .x_in       (x_in[k]),
      .set_in     (set_in[k]),
      .side_in    (side_in[k]),
      .copy_in    (copy_in),
      .out_valid  (out_valid[k]),
      .out_sum0   (out_sum0[k]),
      .out_sum1   (out_sum1[k]),
      .out_range  (out_range[k]),
      .out_side   (out_side[k]),
      .copy_error (copy_error[k])
    );
  end

endmodule
