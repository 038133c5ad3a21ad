// Lane weight memory, one EBR of 1024 x 18 with a registered read port for
// each of two lanes
module zt_weight_ram (
  input  logic        clk,
  input  logic [9:0]  addr_a,
  input  logic [9:0]  addr_b,
  input  logic        write,
  input  logic [17:0] write_data,
  output logic [17:0] read_a,
  output logic [17:0] read_b
);

  // Both reads hold during a write, port A through the NORMAL write mode and
  // port B through its clock enable, and the output registers then load the
  // held word again. The DP16KD is instantiated because Yosys does not use
  // its output register, which takes 4 ns of clock-to-output off the weight
  // path and saves 18 fabric flops a lane.
`ifdef SYNTHESIS
  /* verilator lint_off PINMISSING */
  DP16KD #(
    .DATA_WIDTH_A (18),
    .DATA_WIDTH_B (18),
    .REGMODE_A    ("OUTREG"),
    .REGMODE_B    ("OUTREG"),
    .WRITEMODE_A  ("NORMAL"),
    .WRITEMODE_B  ("NORMAL"),
    .CSDECODE_A   ("0b000"),
    .CSDECODE_B   ("0b000"),
    .RESETMODE    ("SYNC"),
    .GSR          ("DISABLED")
  ) ram (
    .CLKA (clk), .CEA (1'b1), .OCEA (1'b1), .WEA (write), .RSTA (1'b0),
    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
    .ADA13 (addr_a[9]), .ADA12 (addr_a[8]), .ADA11 (addr_a[7]), .ADA10 (addr_a[6]),
    .ADA9 (addr_a[5]), .ADA8 (addr_a[4]), .ADA7 (addr_a[3]), .ADA6 (addr_a[2]),
    .ADA5 (addr_a[1]), .ADA4 (addr_a[0]), .ADA3 (1'b0), .ADA2 (1'b0),
    .ADA1 (write), .ADA0 (write),
    .DIA17 (write_data[17]), .DIA16 (write_data[16]), .DIA15 (write_data[15]),
    .DIA14 (write_data[14]), .DIA13 (write_data[13]), .DIA12 (write_data[12]),
    .DIA11 (write_data[11]), .DIA10 (write_data[10]), .DIA9 (write_data[9]),
    .DIA8 (write_data[8]), .DIA7 (write_data[7]), .DIA6 (write_data[6]),
    .DIA5 (write_data[5]), .DIA4 (write_data[4]), .DIA3 (write_data[3]),
    .DIA2 (write_data[2]), .DIA1 (write_data[1]), .DIA0 (write_data[0]),
    .DOA17 (read_a[17]), .DOA16 (read_a[16]), .DOA15 (read_a[15]), .DOA14 (read_a[14]),
    .DOA13 (read_a[13]), .DOA12 (read_a[12]), .DOA11 (read_a[11]), .DOA10 (read_a[10]),
    .DOA9 (read_a[9]), .DOA8 (read_a[8]), .DOA7 (read_a[7]), .DOA6 (read_a[6]),
    .DOA5 (read_a[5]), .DOA4 (read_a[4]), .DOA3 (read_a[3]), .DOA2 (read_a[2]),
    .DOA1 (read_a[1]), .DOA0 (read_a[0]),
    .CLKB (clk), .CEB (!write), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
    .ADB13 (addr_b[9]), .ADB12 (addr_b[8]), .ADB11 (addr_b[7]), .ADB10 (addr_b[6]),
    .ADB9 (addr_b[5]), .ADB8 (addr_b[4]), .ADB7 (addr_b[3]), .ADB6 (addr_b[2]),
    .ADB5 (addr_b[1]), .ADB4 (addr_b[0]), .ADB3 (1'b0), .ADB2 (1'b0),
    .ADB1 (1'b0), .ADB0 (1'b0),
    .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0),
    .DIB12 (1'b0), .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0),
    .DIB7 (1'b0), .DIB6 (1'b0), .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0),
    .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
    .DOB17 (read_b[17]), .DOB16 (read_b[16]), .DOB15 (read_b[15]), .DOB14 (read_b[14]),
    .DOB13 (read_b[13]), .DOB12 (read_b[12]), .DOB11 (read_b[11]), .DOB10 (read_b[10]),
    .DOB9 (read_b[9]), .DOB8 (read_b[8]), .DOB7 (read_b[7]), .DOB6 (read_b[6]),
    .DOB5 (read_b[5]), .DOB4 (read_b[4]), .DOB3 (read_b[3]), .DOB2 (read_b[2]),
    .DOB1 (read_b[1]), .DOB0 (read_b[0])
  );
  /* verilator lint_on PINMISSING */
`else
  logic [17:0] mem [0:1023];
  logic [17:0] latch_a;
  logic [17:0] latch_b;

  always_ff @(posedge clk) begin
    if (write) begin
      mem[addr_a] <= write_data;
    end else begin
      latch_a <= mem[addr_a];
      latch_b <= mem[addr_b];
    end
    read_a <= latch_a;
    read_b <= latch_b;
  end
`endif

endmodule

// The card flow reads only cells_bb.v, which lacks the DP16KD, so it is
// declared here as a black box for read_slang. synth_ecp5 replaces it with
// its own library cell.
`ifdef SYNTHESIS
`ifndef DP16KD_MODEL
(* blackbox *)
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter RESETMODE = "SYNC",
  parameter GSR = "ENABLED"
) (
  input DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
  input DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6,
  output DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
  input DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6,
  output DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
`endif
