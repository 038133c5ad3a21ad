// Transmitter in eth_tx. It sends one frame at a time, request replies and
// ARP replies ahead of readout datagrams. The header is taken byte by byte
// from the latched descriptor, the payload from the owner's memory one word
// ahead, and the frame is padded to 60 bytes, closed with its FCS and followed
// by a 12-byte gap. The IPv4 header checksum is summed during the preamble.
module zt_eth_transmit
  import zt_eth_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic [47:0] card_mac,
  input  logic [31:0] card_ip,

  // Request and ARP replies
  input  logic        reply_valid,
  input  logic        reply_arp,
  input  logic [47:0] reply_mac,
  input  logic [31:0] reply_ip,
  input  logic [15:0] reply_port,
  input  logic [10:0] reply_length,
  input  logic        reply_entry,
  output logic        reply_done,
  output logic [9:0]  reply_read_addr,
  input  logic [31:0] reply_read_word,

  // Readout datagrams
  input  logic        readout_valid,
  input  logic [47:0] readout_mac,
  input  logic [31:0] readout_ip,
  input  logic [15:0] readout_port,
  input  logic [10:0] readout_length,
  output logic        readout_done,
  output logic [8:0]  readout_read_addr,
  input  logic [31:0] readout_read_word,

  // Byte stream to the RGMII pins
  output logic        tx_enable,
  output logic [7:0]  tx_data,

  output logic        count_sent
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, FRAME, FCS, GAP} phase_e;

  phase_e      phase;
  logic        owner;
  logic        arp;
  logic [47:0] dst_mac;
  logic [31:0] dst_ip;
  logic [15:0] src_port, dst_port;
  logic [10:0] length;
  logic        entry;
  logic [15:0] ident;
  logic [10:0] position;
  logic [10:0] frame_end;
  logic [10:0] payload_end;
  logic        in_header;
  logic        in_payload;
  logic [3:0]  count;
  logic [31:0] crc;
  logic        stage_valid;
  logic        stage_crc;
  logic [7:0]  stage_byte;
  logic [18:0] sum;
  logic [16:0] fold;
  logic [15:0] checksum;

  logic [15:0] total_length, udp_length;

  // Lengths follow the payload length one cycle after it is latched
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      total_length <= '0;
      udp_length   <= '0;
    end else begin
      total_length <= {5'd0, length + 11'd28};
      udp_length   <= {5'd0, length + 11'd8};
    end

  // Checksum words, one added per preamble cycle
  logic [15:0] sum_word;

  always_comb
    case (count[2:0])
      3'd0:    sum_word = 16'hC511;
      3'd1:    sum_word = total_length;
      3'd2:    sum_word = ident;
      3'd3:    sum_word = card_ip[31:16];
      3'd4:    sum_word = card_ip[15:0];
      3'd5:    sum_word = dst_ip[31:16];
      3'd6:    sum_word = dst_ip[15:0];
      default: sum_word = 16'h0000;
    endcase

  // Header bytes. One table holds the IPv4 and UDP header and, below it, the
  // ten fixed bytes of an ARP reply. The ARP fields that repeat an address
  // are read from where the UDP header keeps it, and the checksum, which is
  // ready only at the first byte, is put in at the output.
  logic [63:0][7:0] table_bytes;
  logic [5:0]       lookup;
  logic [5:0]       lookup_seen;
  logic [5:0]       table_seen;
  logic [5:0]       table_index;
  logic [7:0]       header_lookup;
  logic [7:0]       header_byte;


  always_comb begin
    table_bytes = '0;
    table_bytes[63 -: 42] = {dst_mac, card_mac, 16'h0800, 16'h4500, total_length, ident, 16'h4000,
                         16'h4011, 16'h0000, card_ip, dst_ip, src_port, dst_port, udp_length, 16'h0000};
    table_bytes[21 -: 10] = 80'h0806_0001_0800_0604_0002;
  end

  always_comb begin
    table_index = lookup;
    if (arp)
      case (lookup)
        6'd12: table_index = 6'd42;
        6'd13: table_index = 6'd43;
        6'd14: table_index = 6'd44;
        6'd15: table_index = 6'd45;
        6'd16: table_index = 6'd46;
        6'd17: table_index = 6'd47;
        6'd18: table_index = 6'd48;
        6'd19: table_index = 6'd49;
        6'd20: table_index = 6'd50;
        6'd21: table_index = 6'd51;
        6'd22: table_index = 6'd6;
        6'd23: table_index = 6'd7;
        6'd24: table_index = 6'd8;
        6'd25: table_index = 6'd9;
        6'd26: table_index = 6'd10;
        6'd27: table_index = 6'd11;
        6'd28: table_index = 6'd26;
        6'd29: table_index = 6'd27;
        6'd30: table_index = 6'd28;
        6'd31: table_index = 6'd29;
        6'd32: table_index = 6'd0;
        6'd33: table_index = 6'd1;
        6'd34: table_index = 6'd2;
        6'd35: table_index = 6'd3;
        6'd36: table_index = 6'd4;
        6'd37: table_index = 6'd5;
        6'd38: table_index = 6'd30;
        6'd39: table_index = 6'd31;
        6'd40: table_index = 6'd32;
        6'd41: table_index = 6'd33;
        default: ;
      endcase
  end

  always_comb
    if (!arp && lookup_seen == 6'd24)
      header_lookup = checksum[15:8];
    else if (!arp && lookup_seen == 6'd25)
      header_lookup = checksum[7:0];
    else
      header_lookup = table_bytes[6'd63 - table_seen];

  // The position looked up runs two bytes ahead of the frame, and its table
  // index and the byte are each registered
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      lookup      <= '0;
      lookup_seen <= '0;
      table_seen  <= '0;
      header_byte <= '0;
    end else begin
      lookup_seen <= lookup;
      table_seen  <= table_index;
      header_byte <= header_lookup;
      if (phase == FRAME)
        lookup <= lookup + 1'b1;
      else if (phase == PREAMBLE && count == 4'd7)
        lookup <= 6'd2;
      else if (phase == PREAMBLE && count == 4'd6)
        lookup <= 6'd1;
      else
        lookup <= '0;
    end

  // Payload, read two cycles ahead
  logic [10:0] next_index;
  logic [1:0]  unused;
  logic [1:0]  payload_lane;
  logic [31:0] payload_word;
  logic [7:0]  payload_byte;
  logic [7:0]  frame_byte;

  assign next_index        = position - 11'(UDP_PAYLOAD - 2);
  assign payload_lane      = position[1:0] + 2'd2;
  assign reply_read_addr   = {entry, next_index[10:2]};
  assign readout_read_addr = next_index[10:2];
  assign unused            = next_index[1:0];
  assign payload_word      = owner ? readout_read_word : reply_read_word;
  
  always_comb
    case (payload_lane)
      2'd0:    payload_byte = payload_word[31:24];
      2'd1:    payload_byte = payload_word[23:16];
      2'd2:    payload_byte = payload_word[15:8];
      default: payload_byte = payload_word[7:0];
    endcase

  always_comb
    if (in_header)
      frame_byte = header_byte;
    else if (in_payload)
      frame_byte = payload_byte;
    else
      frame_byte = 8'h00;

  assign reply_done   = phase == GAP && count == 4'd11 && !owner;
  assign readout_done = phase == GAP && count == 4'd11 && owner;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      phase      <= IDLE;
      owner      <= 1'b0;
      arp        <= 1'b0;
      dst_mac    <= '0;
      dst_ip     <= '0;
      src_port   <= '0;
      dst_port   <= '0;
      length     <= '0;
      entry      <= 1'b0;
      ident      <= '0;
      position   <= '0;
      frame_end  <= '0;
      payload_end <= '0;
      in_header  <= 1'b0;
      in_payload <= 1'b0;
      count      <= '0;
      crc        <= '1;
      stage_valid <= 1'b0;
      stage_crc  <= 1'b0;
      stage_byte <= '0;
      sum        <= '0;
      fold       <= '0;
      checksum   <= '0;
      tx_enable  <= 1'b0;
      tx_data    <= '0;
      count_sent <= 1'b0;
    end else begin
      tx_enable   <= stage_valid;
      tx_data     <= stage_valid ? stage_byte : 8'h00;
      stage_valid <= 1'b0;
      stage_crc   <= 1'b0;
      count_sent  <= 1'b0;
      if (stage_crc)
        crc <= crc32_step(crc, stage_byte);

      case (phase)
        IDLE: begin
          count <= '0;
          sum   <= '0;
          if (reply_valid) begin
            owner    <= 1'b0;
            arp      <= reply_arp;
            dst_mac  <= reply_mac;
            dst_ip   <= reply_ip;
            src_port <= REGISTER_PORT;
            dst_port <= reply_port;
            length   <= reply_arp ? 11'd0 : reply_length;
            entry    <= reply_entry;
            phase    <= PREAMBLE;
          end else if (readout_valid) begin
            owner    <= 1'b1;
            arp      <= 1'b0;
            dst_mac  <= readout_mac;
            dst_ip   <= readout_ip;
            src_port <= READOUT_PORT;
            dst_port <= readout_port;
            length   <= readout_length;
            phase    <= PREAMBLE;
          end
        end

        PREAMBLE: begin
          stage_valid <= 1'b1;
          stage_byte  <= count == 4'd7 ? 8'hD5 : 8'h55;
          count     <= count + 1'b1;
          sum       <= sum + 19'(sum_word);
          if (count == 4'd7) begin
            fold      <= 17'(sum[15:0]) + 17'(sum[18:16]);
            frame_end <= length < 11'(MIN_FRAME - UDP_PAYLOAD) ? 11'(MIN_FRAME - 1)
                                                               : length + 11'(UDP_PAYLOAD - 1);
            payload_end <= length + 11'(UDP_PAYLOAD - 1);
            position  <= '0;
            in_header <= 1'b1;
            crc       <= '1;
            phase     <= FRAME;
          end
        end

        FRAME: begin
          stage_valid <= 1'b1;
          stage_crc   <= 1'b1;
          stage_byte  <= frame_byte;
          position    <= position + 1'b1;
          if (position == 11'd0)
            checksum <= ~(fold[15:0] + 16'(fold[16]));
          if (position == 11'(UDP_PAYLOAD - 1)) begin
            in_header  <= 1'b0;
            in_payload <= length != 11'd0;
          end
          if (position == payload_end)
            in_payload <= 1'b0;
          if (position == frame_end) begin
            count <= '0;
            phase <= FCS;
          end
        end

        // The first cycle lets the last frame byte through the output stage
        FCS: begin
          if (count != 4'd0) begin
            tx_enable <= 1'b1;
            case (count[2:0])
              3'd1:    tx_data <= ~crc[7:0];
              3'd2:    tx_data <= ~crc[15:8];
              3'd3:    tx_data <= ~crc[23:16];
              default: tx_data <= ~crc[31:24];
            endcase
          end
          count <= count + 1'b1;
          if (count == 4'd4) begin
            count      <= '0;
            count_sent <= 1'b1;
            if (!arp)
              ident <= ident + 1'b1;
            phase <= GAP;
          end
        end

        default: begin
          count <= count + 1'b1;
          if (count == 4'd11)
            phase <= IDLE;
        end
      endcase
    end

endmodule
