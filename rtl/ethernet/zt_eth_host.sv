// Host side of the register port in ctrl. Operations arrive from eth_tx
// through one FIFO and run one at a time on the register port, and each reply
// goes back through a second FIFO. A reply to an operation taken before a reset
// of the crossing is dropped, because the eth_tx side has already answered that
// operation with status 3.
module zt_eth_host (
  input  logic        clk,
  input  logic        reset,

  // Host crossing, ctrl halves
  input  logic        operation_valid,
  output logic        operation_ready,
  input  logic [48:0] operation_data,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [50:0] result_data,
  input  logic        crossing_reset,

  // Register port
  output logic        reg_req_valid,
  input  logic        reg_req_ready,
  output logic        reg_req_write,
  output logic [15:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rsp_rdata,
  input  logic [1:0]  reg_rsp_status
);

  typedef enum logic [1:0] {IDLE, ISSUE, WAIT} phase_e;

  phase_e phase;
  logic   stale;

  // Take an operation only when its reply will find room
  assign operation_ready = phase == IDLE && result_ready && !crossing_reset;
  assign reg_req_valid   = phase == ISSUE;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      phase         <= IDLE;
      stale         <= 1'b0;
      reg_req_write <= 1'b0;
      reg_req_addr  <= '0;
      reg_req_wdata <= '0;
      result_valid  <= 1'b0;
      result_data   <= '0;
    end else begin
      result_valid <= 1'b0;
      if (crossing_reset)
        stale <= 1'b1;

      case (phase)
        IDLE:
          if (operation_valid && operation_ready) begin
            {reg_req_write, reg_req_addr, reg_req_wdata} <= operation_data;
            stale <= 1'b0;
            phase <= ISSUE;
          end

        ISSUE:
          if (reg_req_ready)
            phase <= WAIT;

        default:
          if (reg_rsp_valid) begin
            result_valid <= !(stale || crossing_reset);
            result_data  <= {reg_req_write, reg_req_addr, reg_rsp_status, reg_rsp_rdata};
            phase        <= IDLE;
          end
      endcase
    end

endmodule
