// Host side of the register port until the Ethernet unit exists
module zt_host_stub (
  input  logic        clk,
  output logic        reg_req_valid,
  input  logic        reg_req_ready,
  output logic        reg_req_write,
  output logic [15:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rsp_rdata,
  input  logic [1:0]  reg_rsp_status
);

  // The testbench forces the request outputs
  assign reg_req_valid = 1'b0;
  assign reg_req_write = 1'b0;
  assign reg_req_addr  = 16'h0000;
  assign reg_req_wdata = 32'h0000_0000;

  logic unused;
  assign unused = ^{clk, reg_req_ready, reg_rsp_valid, reg_rsp_rdata, reg_rsp_status};

endmodule
