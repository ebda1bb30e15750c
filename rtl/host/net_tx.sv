// Frame scheduler and header builder

module net_tx
  import host_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] own_mac,
  input  logic [31:0] own_ip,

  input  logic        arp_valid,
  output logic        arp_ready,
  input  logic [47:0] arp_mac,
  input  logic [31:0] arp_ip,

  input  logic        resp_valid,
  output logic        resp_ready,
  input  logic [47:0] resp_mac,
  input  logic [31:0] resp_ip,
  input  logic [15:0] resp_port,
  input  logic [8:0]  resp_length,
  output logic [8:0]  resp_rd_addr,
  input  logic [7:0]  resp_rd_data,
  input  logic [7:0]  resp_rd_head,
  input  logic        resp_in_head,
  output logic        resp_sent,

  input  logic        dgram_valid,
  output logic        dgram_ready,
  input  logic [47:0] dgram_mac,
  input  logic [31:0] dgram_ip,
  input  logic [15:0] dgram_port,
  input  logic [10:0] dgram_length,
  output logic [10:0] dgram_rd_addr,
  input  logic [15:0] dgram_rd_pair,
  output logic        dgram_done,

  output logic        tx_valid,
  input  logic        tx_ready,
  output logic [7:0]  tx_data,
  output logic        tx_last,
  input  logic        tx_sent,

  output logic        tx_frame
);

  localparam int HEADER_BYTES = 42;

  typedef enum logic [1:0] {IDLE, SETUP, STREAM, DRAIN} state_t;
  typedef enum logic [1:0] {KIND_ARP, KIND_RESPONSE, KIND_DATAGRAM} kind_t;

  state_t      state;
  kind_t       kind;
  logic [2:0]  setup_step;

  // Frame fields
  logic [47:0] dst_mac;
  logic [31:0] dst_ip, src_ip;
  logic [15:0] dst_port, src_port;
  logic [10:0] payload_length;
  logic [15:0] total_length, udp_length, identification, header_checksum;
  logic [10:0] before_last;

  // Header checksum
  logic [15:0] checksum_word;
  logic [18:0] checksum_sum;
  logic [16:0] checksum_fold;

  // Byte fetch, two cycles from issue to queue. Reserved counts the bytes
  // in the queue and in the fetch.
  logic [10:0] position, payload_address;
  logic [7:0]  column;
  logic        at_last;
  logic [2:0]  reserved;
  logic        issue;
  logic [1:0]  fetch_valid, fetch_payload, fetch_last;
  logic [5:0][7:0] header_group;
  logic [2:0]  group_select;
  logic [7:0]  header_stage, fetch_header, response_byte;
  logic [7:0]  fetched_byte;

  // Output queue, entry 0 drives the port
  localparam int QUEUE_DEPTH = 4;
  logic [QUEUE_DEPTH-1:0][7:0]  queue_data;
  logic [QUEUE_DEPTH-1:0]       queue_last;
  logic                         pop;

  // Frames handed over and not yet sent
  logic [1:0]  sent_count;
  logic [1:0]  sent_response;

  assign resp_rd_addr  = payload_address[8:0];
  assign dgram_rd_addr = payload_address;

  // Pick the next frame
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state       <= IDLE;
      kind        <= KIND_ARP;
      setup_step  <= '0;
      arp_ready   <= 1'b0;
      resp_ready  <= 1'b0;
      dgram_ready <= 1'b0;
    end else begin
      arp_ready   <= 1'b0;
      resp_ready  <= 1'b0;
      dgram_ready <= 1'b0;

      case (state)
        IDLE:
          if (sent_count != 2'd2) begin
            setup_step <= '0;
            if (arp_valid) begin
              kind      <= KIND_ARP;
              arp_ready <= 1'b1;
              state     <= SETUP;
            end else if (resp_valid) begin
              kind       <= KIND_RESPONSE;
              resp_ready <= 1'b1;
              state      <= SETUP;
            end else if (dgram_valid) begin
              kind        <= KIND_DATAGRAM;
              dgram_ready <= 1'b1;
              state       <= SETUP;
            end
          end

        SETUP: begin
          setup_step <= setup_step + 3'd1;
          if (setup_step == 3'd6) state <= STREAM;
        end

        STREAM:
          if (issue && at_last) state <= DRAIN;

        DRAIN:
          if (pop && tx_last) state <= IDLE;

        default: state <= IDLE;
      endcase
    end

  // Latch the frame fields
  always_ff @(posedge clk)
    if (state == IDLE) begin
      src_ip <= own_ip;
      if (arp_valid) begin
        dst_mac        <= arp_mac;
        dst_ip         <= arp_ip;
        dst_port       <= '0;
        src_port       <= '0;
        payload_length <= '0;
      end else if (resp_valid) begin
        dst_mac        <= resp_mac;
        dst_ip         <= resp_ip;
        dst_port       <= resp_port;
        src_port       <= REGISTER_PORT;
        payload_length <= 11'(resp_length);
      end else begin
        dst_mac        <= dgram_mac;
        dst_ip         <= dgram_ip;
        dst_port       <= dgram_port;
        src_port       <= STREAM_PORT;
        payload_length <= dgram_length;
      end
    end

  // Build the lengths
  always_ff @(posedge clk) begin
    total_length  <= 16'(payload_length) + 16'd28;
    udp_length    <= 16'(payload_length) + 16'd8;
    before_last   <= kind == KIND_ARP ? 11'(HEADER_BYTES - 2) : payload_length + 11'(HEADER_BYTES - 2);
  end

  // Sum one header word per setup step
  // Version, DF, TTL and protocol add up to the constant 0xC511. Each word
  // is registered before it is added, and the fold finishes three cycles
  // into the stream, long before byte 24 is fetched.
  always_ff @(posedge clk) begin
    checksum_word <= '0;
    if (state == SETUP)
      case (setup_step)
        3'd1:    checksum_word <= total_length;
        3'd2:    checksum_word <= identification;
        3'd3:    checksum_word <= src_ip[31:16];
        3'd4:    checksum_word <= src_ip[15:0];
        3'd5:    checksum_word <= dst_ip[31:16];
        3'd6:    checksum_word <= dst_ip[15:0];
        default: ;
      endcase

    if (state == IDLE) checksum_sum <= 19'h0C511;
    else               checksum_sum <= checksum_sum + 19'(checksum_word);
    checksum_fold   <= 17'(checksum_sum[15:0]) + 17'(checksum_sum[18:16]);
    header_checksum <= ~(checksum_fold[15:0] + 16'(checksum_fold[16]));
  end

  // Count IPv4 frames
  always_ff @(posedge clk or posedge rst)
    if (rst) identification <= '0;
    else if (state == DRAIN && pop && tx_last && kind != KIND_ARP) identification <= identification + 16'd1;

  // Look up a header byte
  function automatic logic [7:0] header_lookup(input logic arp, input logic [5:0] index);
    logic [7:0] header_byte;
    header_byte = 8'h00;
    if (arp)
      case (index)
        6'd0: header_byte = dst_mac[47:40];
        6'd1: header_byte = dst_mac[39:32];
        6'd2: header_byte = dst_mac[31:24];
        6'd3: header_byte = dst_mac[23:16];
        6'd4: header_byte = dst_mac[15:8];
        6'd5: header_byte = dst_mac[7:0];
        6'd6, 6'd22: header_byte = own_mac[47:40];
        6'd7, 6'd23: header_byte = own_mac[39:32];
        6'd8, 6'd24: header_byte = own_mac[31:24];
        6'd9, 6'd25: header_byte = own_mac[23:16];
        6'd10, 6'd26: header_byte = own_mac[15:8];
        6'd11, 6'd27: header_byte = own_mac[7:0];
        6'd12: header_byte = ETHERTYPE_ARP[15:8];
        6'd13: header_byte = ETHERTYPE_ARP[7:0];
        6'd15: header_byte = 8'h01;
        6'd16: header_byte = 8'h08;
        6'd18: header_byte = 8'd6;
        6'd19: header_byte = 8'd4;
        6'd21: header_byte = 8'h02;
        6'd28: header_byte = src_ip[31:24];
        6'd29: header_byte = src_ip[23:16];
        6'd30: header_byte = src_ip[15:8];
        6'd31: header_byte = src_ip[7:0];
        6'd32: header_byte = dst_mac[47:40];
        6'd33: header_byte = dst_mac[39:32];
        6'd34: header_byte = dst_mac[31:24];
        6'd35: header_byte = dst_mac[23:16];
        6'd36: header_byte = dst_mac[15:8];
        6'd37: header_byte = dst_mac[7:0];
        6'd38: header_byte = dst_ip[31:24];
        6'd39: header_byte = dst_ip[23:16];
        6'd40: header_byte = dst_ip[15:8];
        6'd41: header_byte = dst_ip[7:0];
        default: ;
      endcase
    else
      case (index)
        6'd0: header_byte = dst_mac[47:40];
        6'd1: header_byte = dst_mac[39:32];
        6'd2: header_byte = dst_mac[31:24];
        6'd3: header_byte = dst_mac[23:16];
        6'd4: header_byte = dst_mac[15:8];
        6'd5: header_byte = dst_mac[7:0];
        6'd6: header_byte = own_mac[47:40];
        6'd7: header_byte = own_mac[39:32];
        6'd8: header_byte = own_mac[31:24];
        6'd9: header_byte = own_mac[23:16];
        6'd10: header_byte = own_mac[15:8];
        6'd11: header_byte = own_mac[7:0];
        6'd12: header_byte = ETHERTYPE_IPV4[15:8];
        6'd13: header_byte = ETHERTYPE_IPV4[7:0];
        6'd14: header_byte = 8'h45;
        6'd16: header_byte = total_length[15:8];
        6'd17: header_byte = total_length[7:0];
        6'd18: header_byte = identification[15:8];
        6'd19: header_byte = identification[7:0];
        6'd20: header_byte = 8'h40;
        6'd22: header_byte = 8'd64;
        6'd23: header_byte = 8'd17;
        6'd24: header_byte = header_checksum[15:8];
        6'd25: header_byte = header_checksum[7:0];
        6'd26: header_byte = src_ip[31:24];
        6'd27: header_byte = src_ip[23:16];
        6'd28: header_byte = src_ip[15:8];
        6'd29: header_byte = src_ip[7:0];
        6'd30: header_byte = dst_ip[31:24];
        6'd31: header_byte = dst_ip[23:16];
        6'd32: header_byte = dst_ip[15:8];
        6'd33: header_byte = dst_ip[7:0];
        6'd34: header_byte = src_port[15:8];
        6'd35: header_byte = src_port[7:0];
        6'd36: header_byte = dst_port[15:8];
        6'd37: header_byte = dst_port[7:0];
        6'd38: header_byte = udp_length[15:8];
        6'd39: header_byte = udp_length[7:0];
        default: ;
      endcase
    return header_byte;
  endfunction

  // Select the header byte in two steps, eight bytes at a time first. The
  // column of the byte is kept one-hot, so that each group is an AND-OR of
  // its eight bytes for each kind of frame.
  logic [5:0][7:0] header_pick, arp_pick, udp_pick;

  always_comb
    for (int group = 0; group < 6; group++) begin
      arp_pick[group] = '0;
      udp_pick[group] = '0;
      for (int byte_index = 0; byte_index < 8; byte_index++) begin
        arp_pick[group] |= {8{column[byte_index]}} & header_lookup(1'b1, 6'(8 * group + byte_index));
        udp_pick[group] |= {8{column[byte_index]}} & header_lookup(1'b0, 6'(8 * group + byte_index));
      end
      header_pick[group] = kind == KIND_ARP ? arp_pick[group] : udp_pick[group];
    end

  always_ff @(posedge clk) begin
    header_group <= header_pick;
    group_select <= position[5:3];
  end

  assign header_stage = header_group[group_select];

  // Fetch ahead of the queue
  // Issue only while the queue has room for every byte in flight, so the
  // fetch never depends on tx_ready in the same cycle.
  assign issue = state == STREAM && reserved < 3'(QUEUE_DEPTH);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      position        <= '0;
      column          <= 8'd1;
      at_last         <= 1'b0;
      payload_address <= '0;
      fetch_valid     <= '0;
      fetch_payload   <= '0;
      fetch_last      <= '0;
      reserved        <= '0;
    end else begin
      fetch_valid   <= {fetch_valid[0], issue};
      fetch_payload <= {fetch_payload[0], position >= 11'(HEADER_BYTES)};
      fetch_last    <= {fetch_last[0], at_last};
      reserved      <= reserved + 3'(issue) - 3'(pop);
      if (state == SETUP) begin
        position        <= '0;
        column          <= 8'd1;
        at_last         <= 1'b0;
        payload_address <= '0;
      end else if (issue) begin
        position <= position + 11'd1;
        column   <= {column[6:0], column[7]};
        at_last  <= position == before_last;
        if (position >= 11'(HEADER_BYTES)) payload_address <= payload_address + 11'd1;
      end
    end

  // Register the buffer outputs before any logic
  // The block RAM outputs leave room for no logic in front of a flop, so
  // the response header and the byte of a datagram pair are picked here,
  // after the flops.
  logic [7:0]  response_head;
  logic        response_in_head;
  logic [15:0] datagram_pair;
  logic [1:0]  datagram_odd;

  always_ff @(posedge clk) begin
    fetch_header     <= header_stage;
    response_byte    <= resp_rd_data;
    response_head    <= resp_rd_head;
    response_in_head <= resp_in_head;
    datagram_pair    <= dgram_rd_pair;
    datagram_odd     <= {datagram_odd[0], payload_address[0]};
  end

  always_comb
    if (!fetch_payload[1])          fetched_byte = fetch_header;
    else if (kind == KIND_RESPONSE) fetched_byte = response_in_head ? response_head : response_byte;
    else if (datagram_odd[1])       fetched_byte = datagram_pair[7:0];
    else                            fetched_byte = datagram_pair[15:8];

  // Queue the fetched bytes
  // Entry i holds a byte while filled[i] is set, and the entries fill from
  // 0 up. A pop shifts every entry down, and a fetched byte goes to the
  // first free entry after that shift.
  logic [QUEUE_DEPTH-1:0] filled, above, below, load;

  assign pop   = tx_valid && tx_ready;
  assign above = {1'b0, filled[QUEUE_DEPTH-1:1]};
  assign below = {filled[QUEUE_DEPTH-2:0], 1'b1};
  assign load  = {QUEUE_DEPTH{fetch_valid[1]}} & (pop ? filled & ~above : ~filled & below);

  always_ff @(posedge clk or posedge rst)
    if (rst) filled <= '0;
    else     filled <= load | (pop ? above : filled);

  always_ff @(posedge clk)
    for (int i = 0; i < QUEUE_DEPTH; i++)
      if (load[i]) begin
        queue_data[i] <= fetched_byte;
        queue_last[i] <= fetch_last[1];
      end else if (pop && i < QUEUE_DEPTH - 1) begin
        queue_data[i] <= queue_data[(i + 1) % QUEUE_DEPTH];
        queue_last[i] <= queue_last[(i + 1) % QUEUE_DEPTH];
      end

  assign tx_valid = filled[0];
  assign tx_data  = queue_data[0];
  assign tx_last  = queue_last[0];

  // Report the datagram handed over
  always_ff @(posedge clk or posedge rst)
    if (rst) dgram_done <= 1'b0;
    else     dgram_done <= pop && tx_last && kind == KIND_DATAGRAM;

  // Match each tx_sent to its frame
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sent_count    <= '0;
      sent_response <= '0;
      resp_sent     <= 1'b0;
      tx_frame      <= 1'b0;
    end else begin
      resp_sent <= tx_sent && sent_count != 2'd0 && sent_response[0];
      tx_frame  <= tx_sent && sent_count != 2'd0;

      case ({pop && tx_last, tx_sent && sent_count != 2'd0})
        2'b10: begin
          sent_response[sent_count[0]] <= kind == KIND_RESPONSE;
          sent_count <= sent_count + 2'd1;
        end
        2'b01: begin
          sent_response <= {1'b0, sent_response[1]};
          sent_count    <= sent_count - 2'd1;
        end
        2'b11: begin
          if (sent_count == 2'd1) sent_response[0] <= kind == KIND_RESPONSE;
          else                    sent_response    <= {kind == KIND_RESPONSE, sent_response[1]};
        end
        default: ;
      endcase
    end

endmodule
