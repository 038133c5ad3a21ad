// Behavioural model of the ECP5 MULT18X18D for simulation. Every register is
// clocked by CLK0 with its own CE and RST pin (reset is synchronous). The C
// port, shift chains and register taps are not modelled.
/* verilator lint_off UNDRIVEN */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
(* blackbox *)
module MULT18X18D (
  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6,
  A5, A4, A3, A2, A1, A0, B17, B16, B15, B14, B13, B12,
  B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6,
  C5, C4, C3, C2, C1, C0, SIGNEDA, SIGNEDB, SOURCEA, SOURCEB, CLK3, CLK2,
  CLK1, CLK0, CE3, CE2, CE1, CE0, RST3, RST2, RST1, RST0, SRIA17, SRIA16,
  SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4,
  SRIA3, SRIA2, SRIA1, SRIA0, SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10,
  SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0, SROA17, SROA16,
  SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4,
  SROA3, SROA2, SROA1, SROA0, SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10,
  SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0, ROA17, ROA16,
  ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4,
  ROA3, ROA2, ROA1, ROA0, ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10,
  ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0, ROC17, ROC16,
  ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4,
  ROC3, ROC2, ROC1, ROC0, P35, P34, P33, P32, P31, P30, P29, P28,
  P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16,
  P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4,
  P3, P2, P1, P0, SIGNEDP
);
  parameter REG_INPUTA_CLK = "NONE";
  parameter REG_INPUTA_CE = "CE0";
  parameter REG_INPUTA_RST = "RST0";
  parameter REG_INPUTB_CLK = "NONE";
  parameter REG_INPUTB_CE = "CE0";
  parameter REG_INPUTB_RST = "RST0";
  parameter REG_INPUTC_CLK = "NONE";
  parameter REG_INPUTC_CE = "CE0";
  parameter REG_INPUTC_RST = "RST0";
  parameter REG_PIPELINE_CLK = "NONE";
  parameter REG_PIPELINE_CE = "CE0";
  parameter REG_PIPELINE_RST = "RST0";
  parameter REG_OUTPUT_CLK = "NONE";
  parameter REG_OUTPUT_CE = "CE0";
  parameter REG_OUTPUT_RST = "RST0";
  parameter CLK0_DIV = "ENABLED";
  parameter CLK1_DIV = "ENABLED";
  parameter CLK2_DIV = "ENABLED";
  parameter CLK3_DIV = "ENABLED";
  parameter HIGHSPEED_CLK = "NONE";
  parameter GSR = "ENABLED";
  parameter CAS_MATCH_REG = "FALSE";
  parameter SOURCEB_MODE = "B_SHIFT";
  parameter MULT_BYPASS = "DISABLED";
  parameter RESETMODE = "SYNC";

  input A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0;
  input B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0;
  input C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0;
  input SIGNEDA, SIGNEDB, SOURCEA, SOURCEB;
  input CLK3, CLK2, CLK1, CLK0;
  input CE3, CE2, CE1, CE0;
  input RST3, RST2, RST1, RST0;
  input SRIA17, SRIA16, SRIA15, SRIA14, SRIA13, SRIA12, SRIA11, SRIA10, SRIA9, SRIA8, SRIA7, SRIA6, SRIA5, SRIA4, SRIA3, SRIA2, SRIA1, SRIA0;
  input SRIB17, SRIB16, SRIB15, SRIB14, SRIB13, SRIB12, SRIB11, SRIB10, SRIB9, SRIB8, SRIB7, SRIB6, SRIB5, SRIB4, SRIB3, SRIB2, SRIB1, SRIB0;
  output SROA17, SROA16, SROA15, SROA14, SROA13, SROA12, SROA11, SROA10, SROA9, SROA8, SROA7, SROA6, SROA5, SROA4, SROA3, SROA2, SROA1, SROA0;
  output SROB17, SROB16, SROB15, SROB14, SROB13, SROB12, SROB11, SROB10, SROB9, SROB8, SROB7, SROB6, SROB5, SROB4, SROB3, SROB2, SROB1, SROB0;
  output ROA17, ROA16, ROA15, ROA14, ROA13, ROA12, ROA11, ROA10, ROA9, ROA8, ROA7, ROA6, ROA5, ROA4, ROA3, ROA2, ROA1, ROA0;
  output ROB17, ROB16, ROB15, ROB14, ROB13, ROB12, ROB11, ROB10, ROB9, ROB8, ROB7, ROB6, ROB5, ROB4, ROB3, ROB2, ROB1, ROB0;
  output ROC17, ROC16, ROC15, ROC14, ROC13, ROC12, ROC11, ROC10, ROC9, ROC8, ROC7, ROC6, ROC5, ROC4, ROC3, ROC2, ROC1, ROC0;
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0;
  output SIGNEDP;

  wire [17:0] a_pin = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_pin = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  reg  [17:0] a_reg, b_reg;
  reg         sa_reg, sb_reg;
  reg  [35:0] pipe_reg, out_reg;
  wire [17:0] a_val = (REG_INPUTA_CLK == "NONE") ? a_pin : a_reg;
  wire [17:0] b_val = (REG_INPUTB_CLK == "NONE") ? b_pin : b_reg;
  wire        sa_val = (REG_INPUTA_CLK == "NONE") ? SIGNEDA : sa_reg;
  wire        sb_val = (REG_INPUTB_CLK == "NONE") ? SIGNEDB : sb_reg;
  wire [35:0] a_ext = {{18{sa_val & a_val[17]}}, a_val};
  wire [35:0] b_ext = {{18{sb_val & b_val[17]}}, b_val};
  wire [35:0] product = a_ext * b_ext;
  wire [35:0] pipe_val = (REG_PIPELINE_CLK == "NONE") ? product : pipe_reg;
  wire [35:0] p_val = (REG_OUTPUT_CLK == "NONE") ? pipe_val : out_reg;

  // Register controls by name
  wire [3:0] ce_pins  = {CE3, CE2, CE1, CE0};
  wire [3:0] rst_pins = {RST3, RST2, RST1, RST0};

  function pick;
    input [3:0] pins;
    input [8*4-1:0] name;
    begin
      case (name[7:0])
        "1":     pick = pins[1];
        "2":     pick = pins[2];
        "3":     pick = pins[3];
        default: pick = pins[0];
      endcase
    end
  endfunction

  wire a_ce = pick(ce_pins, REG_INPUTA_CE);
  wire a_rst = pick(rst_pins, REG_INPUTA_RST);
  wire b_ce = pick(ce_pins, REG_INPUTB_CE);
  wire b_rst = pick(rst_pins, REG_INPUTB_RST);
  wire pipe_ce = pick(ce_pins, REG_PIPELINE_CE);
  wire pipe_rst = pick(rst_pins, REG_PIPELINE_RST);
  wire out_ce = pick(ce_pins, REG_OUTPUT_CE);
  wire out_rst = pick(rst_pins, REG_OUTPUT_RST);

  always @(posedge CLK0) begin
    if (a_rst) begin
      a_reg <= 18'd0;
      sa_reg <= 1'b0;
    end else if (a_ce) begin
      a_reg <= a_pin;
      sa_reg <= SIGNEDA;
    end
    if (b_rst) begin
      b_reg <= 18'd0;
      sb_reg <= 1'b0;
    end else if (b_ce) begin
      b_reg <= b_pin;
      sb_reg <= SIGNEDB;
    end
    if (pipe_rst)
      pipe_reg <= 36'd0;
    else if (pipe_ce)
      pipe_reg <= product;
    if (out_rst)
      out_reg <= 36'd0;
    else if (out_ce)
      out_reg <= pipe_val;
  end

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p_val;
  assign SIGNEDP = sa_val | sb_val;
endmodule
