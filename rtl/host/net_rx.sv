// Frame receiver and classifier

module net_rx
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,

  input  logic        rxq_valid,
  output logic        rxq_ready,
  input  logic [7:0]  rxq_data,
  input  logic        rxq_last,

  output logic        arp_valid,
  input  logic        arp_ready,
  output logic [47:0] arp_mac,
  output logic [31:0] arp_ip,

  output logic        req_wr_en,
  output logic [8:0]  req_wr_addr,
  output logic [7:0]  req_wr_data,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [9:0]  req_length,
  output logic [47:0] req_mac,
  output logic [31:0] req_ip,
  output logic [15:0] req_port,
  output logic [31:0] req_crc,

  output logic        rx_taken,
  output logic        rx_dropped
);

  localparam int PAYLOAD_START = 42;
  localparam int REQUEST_BUFFER_BYTES = 512;

  typedef enum logic [1:0] {RECEIVE, CHECK, OFFER} state_t;

  state_t      state;
  logic [10:0] byte_count;
  logic [5:0]  head;
  logic [7:0]  head_high, head_low;

  // Input stage
  logic        in_valid, in_last;
  logic [7:0]  in_data;
  logic        in_odd;

  // Header flags, cleared for every frame
  logic        to_own, to_broadcast;
  logic        type_ipv4, type_arp;
  logic        ipv4_good, arp_good;
  logic [7:0]  type_high;

  // Captured fields
  logic [47:0] source_mac, sender_mac;
  logic [31:0] source_ip, sender_ip;
  logic [15:0] source_port;
  logic [15:0] total_length, udp_length, udp_checksum;
  logic [10:0] datagram_last;
  logic        datagram_complete, arp_complete;

  // Checksums and body CRC
  logic [7:0]  high_byte;
  logic        high_pending;
  logic [16:0] udp_word, udp_addend;
  logic [15:0] header_addend;
  logic        udp_add_valid, header_add_valid;
  logic [19:0] header_total;
  logic [25:0] udp_total;
  logic [31:0] crc;
  logic [9:0]  payload_count;

  // Frame end pipeline
  logic [4:0]  finish;
  logic [16:0] header_fold, udp_fold;
  logic        header_sum_ok, udp_sum_ok;
  logic        lengths_valid, lengths_match;
  logic [15:0] udp_expected;

  logic        in_payload, in_udp, in_header;
  logic        udp_zone, payload_zone, before_end;
  logic        accept, take_request, take_arp;

  // Offset decode, a cycle ahead of the byte
  logic [5:0]  field;
  logic        first_byte, at_datagram_last;
  logic        check_mac, check_ipv4, check_arp;
  logic [7:0]  expect_mac, expect_ipv4, mask_ipv4, expect_arp;
  logic        mac_equal, broadcast_byte, ipv4_equal, arp_equal;
  logic        checksum_off;

  assign accept = rxq_valid && rxq_ready;

  // The header offset counts in head, which is byte_count held at 63, and
  // in head_high and head_low, which hold its upper and lower three bits
  // one-hot, so that each offset is the AND of two flops.
  function automatic logic at(input int offset);
    return head_high[offset / 8] && head_low[offset % 8];
  endfunction

  // Register the FIFO output
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_valid     <= 1'b0;
      in_last      <= 1'b0;
      in_odd       <= 1'b0;
      byte_count   <= '0;
      head         <= '0;
      head_high    <= 8'd1;
      head_low     <= 8'd1;
      in_header    <= 1'b0;
      udp_zone     <= 1'b0;
      payload_zone <= 1'b0;
      before_end   <= 1'b0;
    end else begin
      in_valid <= accept;
      if (accept) begin
        in_last    <= rxq_last;
        in_odd     <= byte_count[0];
        byte_count <= rxq_last ? 11'd0 : byte_count + 11'd1;
        head       <= rxq_last ? 6'd0 : head + 6'(head != 6'd63);
        if (rxq_last) begin
          head_high <= 8'd1;
          head_low  <= 8'd1;
        end else if (!at(63)) begin
          head_low <= {head_low[6:0], head_low[7]};
          if (head_low[7]) head_high <= {head_high[6:0], 1'b0};
        end

        // Mark the header, UDP and payload regions
        in_header    <= at(14) || (in_header && !at(34));
        udp_zone     <= at(26) || (udp_zone && !at(0));
        payload_zone <= at(PAYLOAD_START) || (payload_zone && !at(0));
        before_end   <= byte_count <= datagram_last;
      end
    end

  always_ff @(posedge clk)
    if (accept) in_data <= rxq_data;

  // Decode the offset and the expected byte of each check a cycle ahead, so
  // that a check is one compare of in_data. The decode follows the offset in
  // every cycle and is read only in the cycle after a byte is taken, when it
  // holds the decode of that byte. The datagram length is final from offset
  // 20 on, long before the UDP zone starts at offset 26.

  always_ff @(posedge clk) begin
    field            <= head;
    first_byte       <= at(0);
    at_datagram_last <= byte_count == datagram_last;
    check_mac        <= head_high[0] && !head_low[6] && !head_low[7];
    expect_mac       <= own_mac[{3'd5 - head[2:0], 3'd0} +: 8];

    check_ipv4  <= at(14) || at(20) || at(21) || at(23) || at(30) || at(31) || at(32) || at(33)
                || at(36) || at(37);
    expect_ipv4 <= ({8{at(14)}} & 8'h45)               | ({8{at(23)}} & 8'd17)
                 | ({8{at(30)}} & own_ip[31:24])       | ({8{at(31)}} & own_ip[23:16])
                 | ({8{at(32)}} & own_ip[15:8])        | ({8{at(33)}} & own_ip[7:0])
                 | ({8{at(36)}} & REGISTER_PORT[15:8]) | ({8{at(37)}} & REGISTER_PORT[7:0]);
    mask_ipv4   <= at(20) ? 8'h3F : 8'hFF;

    check_arp  <= at(14) || at(15) || at(16) || at(17) || at(18) || at(19) || at(20) || at(21)
               || at(38) || at(39) || at(40) || at(41);
    expect_arp <= ({8{at(15) || at(21)}} & 8'h01) | ({8{at(16)}} & 8'h08)
                | ({8{at(18)}} & 8'd6)            | ({8{at(19)}} & 8'd4)
                | ({8{at(38)}} & own_ip[31:24])   | ({8{at(39)}} & own_ip[23:16])
                | ({8{at(40)}} & own_ip[15:8])    | ({8{at(41)}} & own_ip[7:0]);
  end

  assign mac_equal      = in_data == expect_mac;
  assign broadcast_byte = in_data == 8'hFF;
  assign ipv4_equal     = ((in_data ^ expect_ipv4) & mask_ipv4) == 8'h00;
  assign arp_equal      = in_data == expect_arp;

  // Cut the datagram at its total length
  assign in_udp     = udp_zone && before_end;
  assign in_payload = payload_zone && before_end;

  // Check the header bytes
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      to_own            <= 1'b0;
      to_broadcast      <= 1'b0;
      type_ipv4         <= 1'b0;
      type_arp          <= 1'b0;
      ipv4_good         <= 1'b0;
      arp_good          <= 1'b0;
      datagram_complete <= 1'b0;
      arp_complete      <= 1'b0;
    end else if (in_valid) begin
      if (first_byte) begin
        to_own            <= mac_equal;
        to_broadcast      <= broadcast_byte;
        type_ipv4         <= 1'b0;
        type_arp          <= 1'b0;
        ipv4_good         <= 1'b1;
        arp_good          <= 1'b1;
        datagram_complete <= 1'b0;
        arp_complete      <= 1'b0;
      end else if (check_mac) begin
        to_own       <= to_own && mac_equal;
        to_broadcast <= to_broadcast && broadcast_byte;
      end

      if (udp_zone && at_datagram_last) datagram_complete <= 1'b1;

      // Check the ethertype, the IPv4 header and the ARP request
      if (field == 6'd13) begin
        type_ipv4 <= {type_high, in_data} == ETHERTYPE_IPV4;
        type_arp  <= {type_high, in_data} == ETHERTYPE_ARP;
      end
      if (check_ipv4) ipv4_good <= ipv4_good && ipv4_equal;
      if (check_arp)  arp_good  <= arp_good && arp_equal;
      if (field == 6'd41) arp_complete <= 1'b1;
    end

  // Capture the fields
  always_ff @(posedge clk)
    if (in_valid) begin
      case (field)
        6'd6, 6'd7, 6'd8, 6'd9, 6'd10, 6'd11: source_mac <= {source_mac[39:0], in_data};
        6'd12: type_high <= in_data;
        6'd16, 6'd17: total_length <= {total_length[7:0], in_data};
        6'd22, 6'd23, 6'd24, 6'd25: sender_mac <= {sender_mac[39:0], in_data};
        6'd26, 6'd27: begin
          sender_mac <= {sender_mac[39:0], in_data};
          source_ip  <= {source_ip[23:0], in_data};
        end
        6'd28, 6'd29: begin
          source_ip <= {source_ip[23:0], in_data};
          sender_ip <= {sender_ip[23:0], in_data};
        end
        6'd30, 6'd31: sender_ip <= {sender_ip[23:0], in_data};
        6'd34, 6'd35: source_port <= {source_port[7:0], in_data};
        6'd38, 6'd39: udp_length <= {udp_length[7:0], in_data};
        6'd40, 6'd41: udp_checksum <= {udp_checksum[7:0], in_data};
        default: ;
      endcase
    end

  // Find the last byte of the IPv4 datagram
  always_ff @(posedge clk)
    datagram_last <= total_length[10:0] + 11'd13;

  // Pair the bytes into words
  // A high byte at the end of the datagram is summed with a zero low byte,
  // either when the next byte is padding or after the last byte of the frame.
  always_comb begin
    udp_word = {1'b0, high_byte, in_udp ? in_data : 8'h00};
    if (field == 6'd39)      udp_word = {high_byte, in_data, 1'b0};
    if (finish[0])           udp_word = {1'b0, high_byte, 8'h00};
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      high_pending     <= 1'b0;
      udp_add_valid    <= 1'b0;
      header_add_valid <= 1'b0;
    end else begin
      udp_add_valid    <= 1'b0;
      header_add_valid <= in_valid && in_odd && in_header;
      if (in_valid && first_byte) begin
        high_pending <= 1'b0;
      end else if (in_valid && !in_odd) begin
        high_pending <= in_udp;
      end else if ((in_valid || finish[0]) && high_pending) begin
        high_pending  <= 1'b0;
        udp_add_valid <= 1'b1;
      end
    end

  always_ff @(posedge clk) begin
    if (in_valid && !in_odd) high_byte <= in_data;
    udp_addend    <= udp_word;
    header_addend <= {high_byte, in_data};
  end

  // Sum the words without folding, the carries are folded after the frame
  always_ff @(posedge clk)
    if (in_valid && first_byte) begin
      header_total <= '0;
      udp_total    <= 26'd17;
    end else begin
      if (header_add_valid) header_total <= header_total + 20'(header_addend);
      if (udp_add_valid)    udp_total    <= udp_total + 26'(udp_addend);
    end

  // Update the body CRC and write the request buffer
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      req_wr_en <= 1'b0;
    end else begin
      req_wr_en <= in_valid && in_payload && to_own && type_ipv4 && ipv4_good
                   && payload_count < 10'(REQUEST_BUFFER_BYTES);
    end

  always_ff @(posedge clk) begin
    req_wr_addr <= payload_count[8:0];
    req_wr_data <= in_data;
    if (in_valid && first_byte) begin
      crc           <= CRC32_INIT;
      payload_count <= '0;
    end else if (in_valid && in_payload) begin
      crc <= crc32_update(crc, in_data);
      if (payload_count != 10'h3FF) payload_count <= payload_count + 10'd1;
    end
  end

  // Fold the sums after the last byte
  always_ff @(posedge clk) begin
    header_fold <= {1'b0, header_total[15:0]} + 17'(header_total[19:16]);
    udp_fold    <= {1'b0, udp_total[15:0]} + 17'(udp_total[25:16]);

    // Compare after one fold. It leaves at most 0x103FE, and of those values
    // only 0xFFFF folds again to 0xFFFF.
    header_sum_ok <= header_fold == 17'h0FFFF;
    udp_sum_ok    <= udp_fold == 17'h0FFFF;

    // Check the lengths
    lengths_valid <= total_length >= 16'd28 && total_length <= 16'd1500;
    udp_expected  <= total_length - 16'd20;
    lengths_match <= udp_length == udp_expected;
    checksum_off  <= udp_checksum == 16'd0;
  end

  assign take_request = to_own && type_ipv4 && ipv4_good && lengths_valid && lengths_match
                        && datagram_complete && header_sum_ok && (checksum_off || udp_sum_ok);
  assign take_arp     = (to_own || to_broadcast) && type_arp && arp_good && arp_complete;

  // Step through the frame states. The FIFO is read in RECEIVE only, and
  // its ready flag is a flop of its own, which rises a cycle after reset.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state      <= RECEIVE;
      rxq_ready  <= 1'b0;
      finish     <= '0;
      arp_valid  <= 1'b0;
      req_valid  <= 1'b0;
      rx_taken   <= 1'b0;
      rx_dropped <= 1'b0;
    end else begin
      finish     <= {finish[3:0], in_valid && in_last};
      rx_taken   <= 1'b0;
      rx_dropped <= 1'b0;

      case (state)
        RECEIVE:
          if (accept && rxq_last) begin
            state     <= CHECK;
            rxq_ready <= 1'b0;
          end else begin
            rxq_ready <= 1'b1;
          end

        CHECK:
          if (finish[4]) begin
            arp_valid  <= take_arp;
            req_valid  <= take_request;
            rx_taken   <= take_arp || take_request;
            rx_dropped <= !(take_arp || take_request);
            if (take_arp || take_request) begin
              state <= OFFER;
            end else begin
              state     <= RECEIVE;
              rxq_ready <= 1'b1;
            end
          end

        OFFER: begin
          if (arp_ready) arp_valid <= 1'b0;
          if (req_ready) req_valid <= 1'b0;
          if ((!arp_valid || arp_ready) && (!req_valid || req_ready)) begin
            state     <= RECEIVE;
            rxq_ready <= 1'b1;
          end
        end

        default: begin
          state     <= RECEIVE;
          rxq_ready <= 1'b1;
        end
      endcase
    end

  // Hold the offered fields
  always_ff @(posedge clk)
    if (state == CHECK && finish[4]) begin
      arp_mac    <= sender_mac;
      arp_ip     <= sender_ip;
      req_mac    <= source_mac;
      req_ip     <= source_ip;
      req_port   <= source_port;
      req_length <= payload_count;
      req_crc    <= ~crc;
    end

endmodule
