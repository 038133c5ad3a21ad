// Readout records in eth_tx. Words are taken from the readout FIFO into the
// record buffer behind a sequence word, and a record that is complete is sent
// as one datagram while the FIFO waits. A record is dropped and counted when
// readout is disabled, when it is longer than the buffer, or when a reset of
// the crossing cuts it short.
module zt_eth_readout (
  input  logic        clk,
  input  logic        reset,

  // Readout FIFO, eth_tx half, {last, word}
  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [32:0] fifo_data,
  input  logic        crossing_reset,

  input  logic        enable,

  // Transmitter
  output logic        send_valid,
  output logic [10:0] send_length,
  input  logic        send_done,
  input  logic [8:0]  read_addr,
  output logic [31:0] read_word,

  output logic        count_lost
);

  localparam int MAX_WORDS = 367;

  typedef enum logic [1:0] {CAPTURE, CLOSE, SEND} phase_e;

  phase_e      phase;
  logic [8:0]  words;
  logic        too_long;
  logic [31:0] sequence_number;

  // Record buffer, word 0 holds the sequence number
  logic [31:0] memory [512];
  logic        write;
  logic [8:0]  write_addr;
  logic [31:0] write_data;

  logic [31:0] early_word;

  always_ff @(posedge clk) begin
    if (write)
      memory[write_addr] <= write_data;
    early_word <= memory[read_addr];
    read_word  <= early_word;
  end

  assign fifo_ready  = phase == CAPTURE && !crossing_reset;
  assign send_valid  = phase == SEND;
  assign send_length = {words, 2'b00} + 11'd4;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      phase           <= CAPTURE;
      words           <= '0;
      too_long        <= 1'b0;
      sequence_number <= '0;
      write           <= 1'b0;
      write_addr      <= '0;
      write_data      <= '0;
      count_lost      <= 1'b0;
    end else begin
      write      <= 1'b0;
      count_lost <= 1'b0;

      case (phase)
        CAPTURE:
          if (crossing_reset) begin
            if (words != '0 || too_long)
              count_lost <= 1'b1;
            words    <= '0;
            too_long <= 1'b0;
          end else if (fifo_valid) begin
            if (words == 9'(MAX_WORDS))
              too_long <= 1'b1;
            else begin
              write      <= 1'b1;
              write_addr <= words + 1'b1;
              write_data <= fifo_data[31:0];
              words      <= words + 1'b1;
            end
            if (fifo_data[32]) begin
              if (!enable || too_long || words == 9'(MAX_WORDS)) begin
                count_lost <= 1'b1;
                words      <= '0;
                too_long   <= 1'b0;
              end else
                phase <= CLOSE;
            end
          end

        CLOSE: begin
          write      <= 1'b1;
          write_addr <= '0;
          write_data <= sequence_number;
          phase      <= SEND;
        end

        default:
          if (send_done) begin
            sequence_number <= sequence_number + 1'b1;
            words           <= '0;
            phase           <= CAPTURE;
          end
      endcase
    end

endmodule
