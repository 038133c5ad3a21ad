// Receive parser in eth_tx. It reads the receive FIFO one byte a cycle, checks
// the FCS, the Ethernet, ARP, IPv4 and UDP headers and both checksums on the
// fly, and writes the payload of a register request into a free request slot.
// Four cycles after the end word the frame is either handed over as an ARP or
// register request or dropped and counted.
module zt_eth_receive
  import zt_eth_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // Receive FIFO, always read
  input  logic        in_valid,
  input  logic [10:0] in_data,

  input  logic [47:0] card_mac,
  input  logic [31:0] card_ip,

  // Request slots
  input  logic        slot_free,
  input  logic        slot_index,
  output logic        buffer_write,
  output logic [9:0]  buffer_addr,
  output logic [31:0] buffer_data,
  output logic        push,
  output logic        push_arp,
  output logic [47:0] push_mac,
  output logic [31:0] push_ip,
  output logic [15:0] push_port,
  output logic [31:0] push_number,
  output logic [7:0]  push_operations,

  // Counter increments
  output logic        count_received,
  output logic        count_fcs,
  output logic        count_ip_check,
  output logic        count_fragment,
  output logic        count_udp_check,
  output logic        count_no_slot,
  output logic        count_malformed
);

  // The FIFO memory is read without a register, so its word is registered first
  // Its position in the frame and the decoded header position are found on
  // the way in and registered with it.
  logic        word_valid;
  logic [10:0] word;
  logic        start, last, error;
  logic [7:0]  data;
  logic [10:0] position;
  logic [10:0] arriving_at;
  logic [10:0] at;
  logic [41:0] arriving_field;
  logic [41:0] at_field;
  logic [15:0] arriving_weight;
  logic [15:0] byte_weight;
  logic [16:0] udp_addend;

  assign arriving_at = in_data[10] ? 11'd0 : position;

  // Byte weight within its 16-bit word, for the one's complement sums
  assign arriving_weight = arriving_at[0] ? {8'h00, in_data[7:0]} : {in_data[7:0], 8'h00};

  // Header position as a one-hot that shifts along with the position, so the
  // FIFO word only chooses between it and position 0. A decode of the
  // position behind the FIFO read was the slowest path of eth_tx.
  logic [41:0] position_field;

  assign arriving_field = in_data[10] ? 42'd1 : position_field;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      word_valid     <= 1'b0;
      word           <= '0;
      position       <= '0;
      position_field <= 42'd1;
      at             <= '0;
      at_field       <= '0;
      byte_weight    <= '0;
      udp_addend     <= '0;
    end else begin
      word_valid  <= in_valid;
      word        <= in_data;
      at          <= arriving_at;
      at_field    <= arriving_field;
      byte_weight <= arriving_weight;
      udp_addend  <= arriving_field[38] || arriving_field[39] ? {arriving_weight, 1'b0}
                                                              : {1'b0, arriving_weight};
      if (in_valid && !in_data[9] && !(&arriving_at)) begin
        position       <= arriving_at + 1'b1;
        position_field <= {arriving_field[40:0], 1'b0};
      end
    end

  assign {start, last, error, data} = word;

  // Frame state
  logic        in_frame;
  logic [31:0] crc;
  logic        error_seen;
  logic        dst_unicast, dst_broadcast;
  logic [15:0] eth_type;
  logic        header_ok;
  logic        ip_match;
  logic        fragment;
  logic [15:0] total_length;
  logic [10:0] ip_last;
  logic [15:0] udp_expected;
  logic        udp_open;
  logic        payload_open;
  logic [10:0] payload_count;
  logic        ip_closed;
  logic [2:0]  trailer;
  logic        long_enough;
  logic        too_long;
  logic [15:0] dst_port;
  logic [15:0] udp_length;
  logic        udp_checked;
  logic [20:0] ip_sum;
  logic [6:0]  ip_header_last;
  logic        ip_options;
  logic [25:0] udp_sum;
  logic [23:0] assembly;
  logic        has_slot;
  logic        target_slot;

  logic [47:0] src_mac;
  logic [31:0] src_ip;
  logic [15:0] src_port;
  logic [31:0] number;

  logic        is_arp;
  logic        is_ip;
  logic        take;
  logic [7:0]  card_mac_byte, card_ip_byte;
  logic [1:0]  ip_index;
  logic        in_payload;

  // Hardware type 1, IPv4, lengths 6 and 4, operation 1 (request)
  function automatic logic [7:0] arp_expected(input logic [2:0] index);
    case (index)
      3'd6, 3'd1, 3'd4: return 8'h00;
      3'd7, 3'd5:       return 8'h01;
      3'd0:             return 8'h08;
      3'd2:             return 8'h06;
      default:          return 8'h04;
    endcase
  endfunction

  function automatic logic [7:0] mac_byte(input logic [47:0] mac, input logic [2:0] index);
    case (index)
      3'd0:    return mac[47:40];
      3'd1:    return mac[39:32];
      3'd2:    return mac[31:24];
      3'd3:    return mac[23:16];
      3'd4:    return mac[15:8];
      default: return mac[7:0];
    endcase
  endfunction

  assign take   = word_valid && !last && (start || in_frame);
  assign is_arp = eth_type == 16'h0806;
  assign is_ip  = eth_type == 16'h0800;

  assign card_mac_byte = mac_byte(card_mac, at[2:0]);
  assign ip_index      = at[1:0] + 2'd2;
  assign card_ip_byte  = mac_byte({16'h0, card_ip}, 3'd2 + {1'b0, ip_index});
  assign in_payload    = is_ip && payload_open && udp_open;

  // A frame cut by an eth_rx reset leaves no end word, so its flags are still
  // set when the next start flag arrives. They are masked on that byte, because
  // the updates below would otherwise override the per-frame reset.
  logic udp_running, ip_done, payload_running, options_running;

  assign udp_running     = udp_open && !start;
  assign ip_done         = ip_closed && !start;
  assign payload_running = in_payload && !start;
  assign options_running = ip_options && !start;

  // Header zones
  logic        zone_dst, zone_src_mac, zone_type, zone_arp_fixed, zone_arp_sender, zone_arp_target;
  logic        zone_ip_header, zone_ip_src, zone_ip_dst;

  assign zone_dst        = |at_field[5:0];
  assign zone_src_mac    = |at_field[11:6];
  assign zone_type       = |at_field[13:12];
  assign zone_arp_fixed  = |at_field[21:14];
  assign zone_arp_sender = |at_field[31:28];
  assign zone_arp_target = |at_field[41:38];
  assign zone_ip_header  = |at_field[33:14];
  assign zone_ip_src     = |at_field[29:26];
  assign zone_ip_dst     = |at_field[33:30];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      in_frame      <= 1'b0;
      crc           <= '1;
      error_seen    <= 1'b0;
      dst_unicast   <= 1'b0;
      dst_broadcast <= 1'b0;
      eth_type      <= '0;
      header_ok     <= 1'b0;
      ip_match      <= 1'b0;
      fragment      <= 1'b0;
      total_length  <= '0;
      ip_last       <= '0;
      udp_expected  <= '0;
      udp_open      <= 1'b0;
      payload_open  <= 1'b0;
      payload_count <= '0;
      ip_closed     <= 1'b0;
      trailer       <= '0;
      long_enough   <= 1'b0;
      too_long      <= 1'b0;
      dst_port      <= '0;
      udp_length    <= '0;
      udp_checked   <= 1'b0;
      ip_sum        <= '0;
      ip_header_last <= '0;
      ip_options    <= 1'b0;
      udp_sum       <= '0;
      assembly      <= '0;
      has_slot      <= 1'b0;
      target_slot   <= 1'b0;
      src_mac       <= '0;
      src_ip        <= '0;
      src_port      <= '0;
      number        <= '0;
    end else begin
      if (word_valid && last)
        in_frame <= 1'b0;

      if (take) begin
        in_frame <= 1'b1;
        crc      <= crc32_step(start ? '1 : crc, data);
        assembly <= {assembly[15:0], data};

        // Reset per frame
        if (start) begin
          error_seen    <= 1'b0;
          dst_unicast   <= 1'b1;
          dst_broadcast <= 1'b1;
          header_ok     <= 1'b1;
          ip_match      <= 1'b1;
          fragment      <= 1'b0;
          udp_checked   <= 1'b0;
          ip_sum        <= '0;
          ip_options    <= 1'b0;
          udp_sum       <= 26'd17;
          has_slot      <= 1'b0;
          udp_open      <= 1'b0;
          payload_open  <= 1'b0;
          ip_closed     <= 1'b0;
          trailer       <= '0;
          long_enough   <= 1'b0;
          too_long      <= 1'b0;
        end

        // Ethernet header
        if (zone_dst) begin
          if (data != card_mac_byte)
            dst_unicast <= 1'b0;
          if (data != 8'hFF)
            dst_broadcast <= 1'b0;
        end
        if (zone_src_mac)
          src_mac <= {src_mac[39:0], data};
        if (zone_type)
          eth_type <= {eth_type[7:0], data};

        // ARP request for the card address
        if (is_arp) begin
          if (zone_arp_fixed && data != arp_expected(at[2:0]))
            header_ok <= 1'b0;
          if (zone_arp_sender)
            src_ip <= {src_ip[23:0], data};
          if (zone_arp_target && data != card_ip_byte)
            ip_match <= 1'b0;
        end

        // IPv4 and UDP headers
        if (is_ip) begin
          if (at_field[14] && data != 8'h45)
            header_ok <= 1'b0;
          if (at_field[14])
            ip_header_last <= 7'd13 + {1'b0, data[3:0], 2'b00};
          if (at_field[16] || at_field[17])
            total_length <= {total_length[7:0], data};
          if (at_field[18]) begin
            ip_last      <= total_length[10:0] + 11'(IP_HEADER - 1);
            udp_expected <= total_length - 16'd20;
          end
          if (at_field[20] && (data[5] || data[4:0] != 5'd0))
            fragment <= 1'b1;
          if (at_field[21] && data != 8'h00)
            fragment <= 1'b1;
          if (at_field[23] && data != 8'd17)
            header_ok <= 1'b0;
          if (zone_ip_src)
            src_ip <= {src_ip[23:0], data};
          if (zone_ip_dst && data != card_ip_byte)
            ip_match <= 1'b0;
          if (at_field[34] || at_field[35])
            src_port <= {src_port[7:0], data};
          if (at_field[36] || at_field[37])
            dst_port <= {dst_port[7:0], data};
          if (at_field[38] || at_field[39])
            udp_length <= {udp_length[7:0], data};
          if ((at_field[40] || at_field[41]) && data != 8'h00)
            udp_checked <= 1'b1;
          if (zone_ip_header || options_running)
            ip_sum <= ip_sum + 21'(byte_weight);
          if (udp_running)
            udp_sum <= udp_sum + 26'(udp_addend);

          // Options extend the header sum to IHL words, so that a good header
          // with options is counted as unsupported, not as a bad checksum
          if (at_field[33] && ip_header_last > 7'd33)
            ip_options <= 1'b1;
          if (options_running && at[6:0] == ip_header_last)
            ip_options <= 1'b0;
        end

        // The UDP sum runs from the source address to the end of the IPv4 packet.
        // It starts at 17 and takes the UDP length twice, which completes the
        // pseudo-header.
        if (at_field[25])
          udp_open <= 1'b1;
        if (udp_running && at == ip_last) begin
          udp_open  <= 1'b0;
          ip_closed <= 1'b1;
        end
        if (ip_done && !(&trailer))
          trailer <= trailer + 1'b1;
        if (at == 11'(MIN_FRAME + 3))
          long_enough <= 1'b1;
        if (at == 11'(MAX_FRAME + 4))
          too_long <= 1'b1;
        if (at_field[41]) begin
          payload_open  <= 1'b1;
          payload_count <= '0;
        end
        if (payload_running)
          payload_count <= payload_count + 1'b1;

        // Slot for the payload
        if (at_field[41]) begin
          has_slot    <= slot_free;
          target_slot <= slot_index;
        end
        if (payload_running && payload_count == 11'd3)
          number <= {assembly, data};
      end
    end

  // Payload words, written while the slot is held
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      buffer_write <= 1'b0;
      buffer_addr  <= '0;
      buffer_data  <= '0;
    end else begin
      buffer_write <= take && payload_running && payload_count[1:0] == 2'd3 && has_slot;
      buffer_addr  <= {target_slot, payload_count[10:2]};
      buffer_data  <= {assembly, data};
    end

  // End of frame, first stage
  logic        closing;
  logic        fcs_bad;
  logic        length_bad;
  logic        good_dst;
  logic        summary_arp, summary_ip;
  logic        summary_header_ok, summary_ip_match, summary_fragment;
  logic        summary_has_slot, summary_udp_checked;
  logic        summary_length_ok, summary_port_ok, summary_request_ok;
  logic [20:0] summary_ip_sum;
  logic [25:0] summary_udp_sum;
  logic [7:0]  summary_operations;
  logic [7:0]  request_words;

  assign request_words = udp_length[10:3];

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      closing             <= 1'b0;
      fcs_bad             <= 1'b0;
      length_bad          <= 1'b0;
      good_dst            <= 1'b0;
      summary_arp         <= 1'b0;
      summary_ip          <= 1'b0;
      summary_header_ok   <= 1'b0;
      summary_ip_match    <= 1'b0;
      summary_fragment    <= 1'b0;
      summary_has_slot    <= 1'b0;
      summary_udp_checked <= 1'b0;
      summary_length_ok   <= 1'b0;
      summary_port_ok     <= 1'b0;
      summary_request_ok  <= 1'b0;
      summary_ip_sum      <= '0;
      summary_udp_sum     <= '0;
      summary_operations  <= '0;
    end else begin
      closing <= word_valid && last && in_frame;
      if (word_valid && last && in_frame) begin
        fcs_bad             <= error_seen || error || crc != CRC_RESIDUE;
        length_bad          <= !long_enough || too_long;
        good_dst            <= dst_unicast || dst_broadcast;
        summary_arp         <= is_arp;
        summary_ip          <= is_ip;
        summary_header_ok   <= header_ok;
        summary_ip_match    <= ip_match;
        summary_fragment    <= fragment;
        summary_has_slot    <= has_slot;
        summary_udp_checked <= udp_checked;
        summary_length_ok   <= (total_length[15:5] != 11'd0 || total_length[4:2] == 3'b111) &&
                               ip_closed && trailer >= 3'd4 &&
                               udp_length == udp_expected;
        summary_port_ok     <= dst_port == REGISTER_PORT;
        summary_request_ok  <= udp_length[2:0] == 3'd4 && udp_length[15:11] == 5'd0 &&
                               request_words != 8'd0 && request_words <= 8'(MAX_OPERATIONS + 1);
        summary_ip_sum      <= ip_sum;
        summary_udp_sum     <= udp_sum;
        summary_operations  <= request_words - 1'b1;
      end
    end

  // Second stage, checksum checks. A sum is a valid one's complement total
  // when its two halves add up to 0xFFFF, because neither sum can reach twice
  // that.
  logic decide;
  logic ip_sum_ok, udp_sum_ok;

  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      decide     <= 1'b0;
      ip_sum_ok  <= 1'b0;
      udp_sum_ok <= 1'b0;
    end else begin
      decide     <= closing;
      ip_sum_ok  <= 17'(summary_ip_sum[15:0]) + 17'(summary_ip_sum[20:16]) == 17'h0FFFF;
      udp_sum_ok <= !summary_udp_checked ||
                    17'(summary_udp_sum[15:0]) + 17'(summary_udp_sum[25:16]) == 17'h0FFFF;
    end

  // Third stage, verdict
  logic frame_ok, arp_request, ip_for_card, register_request;

  assign frame_ok    = decide && !fcs_bad && !length_bad;
  assign arp_request = frame_ok && good_dst && summary_arp && summary_header_ok && summary_ip_match;
  assign ip_for_card = frame_ok && good_dst && summary_ip && summary_ip_match;
  assign register_request = ip_for_card && summary_header_ok && ip_sum_ok && !summary_fragment &&
                            summary_length_ok && udp_sum_ok && summary_port_ok && summary_request_ok;

  // Checks in order, each frame is counted once
  logic after_ip_sum, after_fragment, after_header, after_udp_sum;

  assign after_ip_sum   = ip_for_card && ip_sum_ok;
  assign after_fragment = after_ip_sum && !summary_fragment;
  assign after_header   = after_fragment && summary_header_ok && summary_length_ok;
  assign after_udp_sum  = after_header && udp_sum_ok;

  // Verdict registered, three cycles after the end word
  always_ff @(posedge clk or posedge reset)
    if (reset) begin
      count_received  <= 1'b0;
      count_fcs       <= 1'b0;
      count_ip_check  <= 1'b0;
      count_fragment  <= 1'b0;
      count_udp_check <= 1'b0;
      count_malformed <= 1'b0;
      count_no_slot   <= 1'b0;
      push            <= 1'b0;
    end else begin
      count_received  <= frame_ok;
      count_fcs       <= decide && fcs_bad;
      count_ip_check  <= ip_for_card && !ip_sum_ok;
      count_fragment  <= after_ip_sum && summary_fragment;
      count_udp_check <= after_header && !udp_sum_ok;
      count_malformed <= after_fragment && !(summary_header_ok && summary_length_ok) ||
                         after_udp_sum && !(summary_port_ok && summary_request_ok) ||
                         decide && !fcs_bad && length_bad;
      count_no_slot   <= (arp_request || register_request) && !summary_has_slot;
      push            <= (arp_request || register_request) && summary_has_slot;
    end

  assign push_arp        = summary_arp;
  assign push_mac        = src_mac;
  assign push_ip         = src_ip;
  assign push_port       = src_port;
  assign push_number     = number;
  assign push_operations = summary_operations;

endmodule
