// Register access from ctrl into core. A request crosses as one bundle, is
// executed in core in the cycle it arrives, and its reply, taken
// REPLY_LATENCY cycles later, returns inside a state word that core sends
// without pause. A request that meets a reset of core, or arrives while core
// is in reset, is answered with status 3. A configuration write that reached
// core before the reset keeps its value, because the configuration words
// have no reset, so the host reads the word back.
module zt_register_crossing #(
  parameter int ADDR_WIDTH    = 9,
  parameter int SIDE_WIDTH    = 4,
  parameter int REPLY_LATENCY = 1
) (
  input  logic                  ctrl_clk,
  input  logic                  ctrl_reset,
  input  logic                  request_valid,
  output logic                  request_ready,
  input  logic                  request_write,
  input  logic [ADDR_WIDTH-1:0] request_addr,
  input  logic [31:0]           request_wdata,
  output logic                  reply_valid,
  output logic [1:0]            reply_status,
  output logic [31:0]           reply_rdata,
  output logic [SIDE_WIDTH-1:0] side,
  output logic                  side_valid,
  output logic                  core_in_reset,

  input  logic                  core_clk,
  input  logic                  core_reset,
  output logic                  core_request_valid,
  output logic                  core_request_write,
  output logic [ADDR_WIDTH-1:0] core_request_addr,
  output logic [31:0]           core_request_wdata,
  input  logic [1:0]            core_reply_status,
  input  logic [31:0]           core_reply_rdata,
  input  logic [SIDE_WIDTH-1:0] core_side
);

  localparam int REQUEST_WIDTH = 1 + 1 + ADDR_WIDTH + 32;
  localparam int STATE_WIDTH   = 1 + 1 + 2 + 32 + SIDE_WIDTH;

  localparam logic [1:0] STATUS_ABORTED = 2'd3;

  // Core reset seen in ctrl
  logic core_reset_at_ctrl;

  zt_reset_sync u_core_reset_bridge (
    .clk(ctrl_clk), .async_reset(core_reset), .reset(core_reset_at_ctrl));

  // The bridge output asserts asynchronously, so the state machine reads it
  // only after a synchronizer. A request sent before the synchronizer shows a
  // reset waits in the forward crossing, which is held in reset as well.
  zt_sync_bit u_core_reset_sync (
    .clk(ctrl_clk), .reset(ctrl_reset), .d(core_reset_at_ctrl), .q(core_in_reset));

  // Crossings
  logic                     forward_valid;
  logic                     forward_ready;
  logic [REQUEST_WIDTH-1:0] forward_data;
  logic                     forward_arrived;
  logic [REQUEST_WIDTH-1:0] forward_arrived_data;
  logic                     forward_core_reset;
  logic                     state_ready;
  logic [STATE_WIDTH-1:0]   state_data;
  logic                     state_arrived;
  logic [STATE_WIDTH-1:0]   state_arrived_data;

  zt_sync_bundle #(.WIDTH(REQUEST_WIDTH)) u_forward (
    .source_clk(ctrl_clk), .source_reset(ctrl_reset),
    .source_valid(forward_valid), .source_ready(forward_ready),
    .source_data(forward_data), .source_side_reset(),
    .dest_clk(core_clk), .dest_reset(core_reset),
    .dest_valid(forward_arrived), .dest_data(forward_arrived_data),
    .dest_side_reset(forward_core_reset));

  zt_sync_bundle #(.WIDTH(STATE_WIDTH)) u_state (
    .source_clk(core_clk), .source_reset(core_reset),
    .source_valid(1'b1), .source_ready(state_ready),
    .source_data(state_data), .source_side_reset(),
    .dest_clk(ctrl_clk), .dest_reset(ctrl_reset),
    .dest_valid(state_arrived), .dest_data(state_arrived_data),
    .dest_side_reset());

  // Request sequencer in ctrl
  typedef enum logic [1:0] {IDLE, SEND, WAIT} phase_e;

  phase_e                phase;
  logic                  tag;
  logic                  held_write;
  logic [ADDR_WIDTH-1:0] held_addr;
  logic [31:0]           held_wdata;

  logic                  echo_replied;
  logic                  echo_tag;
  logic [1:0]            echo_status;
  logic [31:0]           echo_rdata;
  logic [SIDE_WIDTH-1:0] echo_side;

  assign {echo_replied, echo_tag, echo_status, echo_rdata, echo_side} = state_arrived_data;

  assign request_ready = phase == IDLE;
  assign forward_valid = phase == SEND;
  assign forward_data  = {tag, held_write, held_addr, held_wdata};

  always_ff @(posedge ctrl_clk or posedge ctrl_reset)
    if (ctrl_reset) begin
      phase        <= IDLE;
      tag          <= 1'b0;
      held_write   <= 1'b0;
      held_addr    <= '0;
      held_wdata   <= '0;
      reply_valid  <= 1'b0;
      reply_status <= '0;
      reply_rdata  <= '0;
    end else begin
      reply_valid <= 1'b0;
      case (phase)
        IDLE:
          if (request_valid) begin
            held_write <= request_write;
            held_addr  <= request_addr;
            held_wdata <= request_wdata;
            if (core_in_reset) begin
              reply_valid  <= 1'b1;
              reply_status <= STATUS_ABORTED;
              reply_rdata  <= '0;
            end else begin
              tag   <= ~tag;
              phase <= SEND;
            end
          end

        SEND:
          if (core_in_reset) begin
            reply_valid  <= 1'b1;
            reply_status <= STATUS_ABORTED;
            reply_rdata  <= '0;
            phase        <= IDLE;
          end else if (forward_ready) begin
            phase <= WAIT;
          end

        default:
          if (core_in_reset) begin
            reply_valid  <= 1'b1;
            reply_status <= STATUS_ABORTED;
            reply_rdata  <= '0;
            phase        <= IDLE;
          end else if (state_arrived && echo_replied && echo_tag == tag) begin
            reply_valid  <= 1'b1;
            reply_status <= echo_status;
            reply_rdata  <= echo_rdata;
            phase        <= IDLE;
          end
      endcase
    end

  // Latest side bits
  always_ff @(posedge ctrl_clk or posedge ctrl_reset)
    if (ctrl_reset) begin
      side       <= '0;
      side_valid <= 1'b0;
    end else if (core_in_reset) begin
      side       <= '0;
      side_valid <= 1'b0;
    end else if (state_arrived) begin
      side       <= echo_side;
      side_valid <= 1'b1;
    end

  // Execution in core. The request fields stay put until the next request,
  // which is at least a round trip away, so the reply can be taken a cycle
  // after the request.
  logic                  request_tag;
  logic [REPLY_LATENCY-1:0] reply_due;
  logic                  replied;
  logic                  replied_tag;
  logic [1:0]            replied_status;
  logic [31:0]           replied_rdata;

  assign {request_tag, core_request_write, core_request_addr, core_request_wdata} =
    forward_arrived_data;
  assign core_request_valid = forward_arrived;

  // The echo registers share the reset of the forward crossing's core half,
  // so an echo from before a reset of either side never matches a new tag.
  always_ff @(posedge core_clk or posedge forward_core_reset)
    if (forward_core_reset) begin
      reply_due      <= '0;
      replied        <= 1'b0;
      replied_tag    <= 1'b0;
      replied_status <= '0;
      replied_rdata  <= '0;
    end else begin
      reply_due <= REPLY_LATENCY'({reply_due, forward_arrived});
      if (reply_due[REPLY_LATENCY-1]) begin
        replied        <= 1'b1;
        replied_tag    <= request_tag;
        replied_status <= core_reply_status;
        replied_rdata  <= core_reply_rdata;
      end
    end

  assign state_data = {replied, replied_tag, replied_status, replied_rdata, core_side};

  logic unused;
  assign unused = state_ready;

endmodule
