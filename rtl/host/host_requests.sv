// Register request engine

module host_requests
  import host_pkg::*;
  import host_request_pkg::*;
#(
  parameter logic [47:0] OWN_MAC = 48'h0244_4156_4954
) (
  input  logic         clk_tx,
  input  logic         rst_tx,

  // NET_IP in effect
  input  logic [31:0]  own_ip,

  // request buffer and request from net_rx
  input  logic         req_wr_en,
  input  logic [8:0]   req_wr_addr,
  input  logic [7:0]   req_wr_data,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [9:0]   req_length,
  input  logic [47:0]  req_mac,
  input  logic [31:0]  req_ip,
  input  logic [15:0]  req_port,
  input  logic [31:0]  req_crc,

  // frame counts
  input  logic         rx_taken,
  input  logic         rx_dropped,
  input  logic [15:0]  rx_drop_count,
  input  logic         tx_frame,

  // response to net_tx
  output logic         resp_valid,
  input  logic         resp_ready,
  output logic [47:0]  resp_mac,
  output logic [31:0]  resp_ip,
  output logic [15:0]  resp_port,
  output logic [8:0]   resp_length,
  input  logic [8:0]   resp_rd_addr,
  output logic [7:0]   resp_rd_data,
  input  logic         resp_sent,

  // core registers through the register crossing
  output logic         op_valid,
  input  logic         op_ready,
  output logic         op_write,
  output logic [15:0]  op_addr,
  output logic [31:0]  op_wdata,
  input  logic         op_done,
  input  logic [31:0]  op_rdata,
  input  logic         op_error,
  input  logic         op_skipped,

  // client store and registers on clk_ref
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [114:0] cmd_data,
  input  logic         answer_valid,
  input  logic [37:0]  answer_data,

  // clients of the readout and the trace readout
  output logic [47:0]  readout_mac,
  output logic [31:0]  readout_ip,
  output logic [15:0]  readout_port,
  output logic [47:0]  trace_mac,
  output logic [31:0]  trace_ip,
  output logic [15:0]  trace_port,

  // isolation before a reset of clk_tx: no request is taken, and drained
  // rises once the one in hand has been answered and stored
  input  logic         iso_tx_req,
  output logic         drained
);

  localparam logic [15:0] ADDRESS_SOFT_RESET      = 16'h000C;
  localparam logic [15:0] ADDRESS_READOUT_CONTROL = 16'h0200;
  localparam logic [15:0] ADDRESS_TRACE_CONTROL   = 16'h0300;

  // Request buffer
  logic [8:0] read_address;
  logic [7:0] read_data;
  logic       read_enable;

  cell_sram_1r1w #(
    .DEPTH                 (512),
    .WIDTH                 (8),
    .OLD_DATA_ON_COLLISION (1'b0)
  ) request_buffer (
    .clk           (clk_tx),
    .write_enable  (req_wr_en),
    .write_address (req_wr_addr),
    .write_data    (req_wr_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Response RAM, two 256-byte result slots for each of four entries
  logic        result_write;
  logic [10:0] result_address;
  logic [7:0]  result_byte;
  logic [10:0] response_address;
  logic [7:0]  response_data;

  cell_sram_1r1w #(
    .DEPTH                 (2048),
    .WIDTH                 (8),
    .OLD_DATA_ON_COLLISION (1'b0)
  ) response_ram (
    .clk           (clk_tx),
    .write_enable  (result_write),
    .write_address (result_address),
    .write_data    (result_byte),
    .read_enable   (1'b1),
    .read_address  (response_address),
    .read_data     (response_data)
  );

  // Engine, one flop per step, so that a step is a single flop in every
  // enable and select below
  typedef enum int {
    IDLE,
    HEADER,
    PARSE,
    CHECK,
    ASK,
    LOOKUP,
    OP_FETCH,
    OP_DECODE,
    OP_EXECUTE,
    OP_CORE,
    OP_REF,
    OP_RESULT,
    OP_STORE,
    COMMIT,
    RESPOND,
    WAIT_SENT,
    REPORT,
    STEPS
  } step_t;

  function automatic logic [STEPS-1:0] step(input step_t name);
    return STEPS'(1) << name;
  endfunction

  logic [STEPS-1:0] state;
  logic [STEPS-1:0] after_ask;
  logic        closing;

  // request in hand
  logic [9:0]  length;
  logic        length_short, length_fits;
  logic [6:0]  length_ops;
  logic [95:0] fetched;
  logic [7:0]  version, opcode;
  logic [31:0] sequence_number;
  logic [15:0] count;
  logic [7:0]  request_version, request_opcode;
  logic        header_magic, header_valid, header_release;
  logic [31:0] request_sequence;
  logic [5:0]  request_count;
  logic [5:0]  op_index;

  // operation in hand, as its result is laid out
  logic        write;
  logic [15:0] address;
  logic [31:0] data;
  logic        error;
  logic        skipped;
  logic [63:0] result;

  // response
  logic        from_store;
  logic [1:0]  entry;
  logic        slot;
  logic [7:0]  status;
  logic [5:0]  result_count;

  // what the request leaves on clk_ref when it is stored
  logic        soft_written;
  logic [5:0]  soft_mask;
  logic        ip_written;
  logic [31:0] ip_next;

  // command to the client store
  logic [2:0]  cmd_kind;

  // byte fetch from the request buffer and byte store of a result
  logic [3:0]  fetch_left;
  logic        fetch_pending;
  logic        fetch_done;
  logic [3:0]  store_left;

  assign version         = fetched[79:72];
  assign opcode          = fetched[71:64];
  assign sequence_number = fetched[63:32];
  assign count           = fetched[31:16];

  assign read_enable = fetch_left != 4'd0;
  assign fetch_done  = fetch_left == 4'd0 && !fetch_pending;
  assign result_byte = result[63:56];

  cdc_sync #(.WIDTH(1)) iso_sync (
    .clk (clk_tx),
    .rst (rst_tx),
    .d   (iso_tx_req),
    .q   (closing)
  );

  // check the header against the length, which was decoded when it came
  logic magic_ok, well_formed, release_request;

  assign magic_ok        = !length_short && fetched[95:80] == REGISTER_MAGIC;
  assign release_request = opcode == 8'd2;
  assign well_formed     = version == 8'd1 &&
                           ((opcode == 8'd1 && count >= 16'd1 && length_fits && count == 16'(length_ops)) ||
                            (release_request && count == 16'd0 && length == 10'd12));

  // Decode the address and sample a local register while the operation is
  // fetched, so that settling it in OP_DECODE selects between flops only
  logic        local_range, local_mapped, ref_register;
  logic        address_error, address_soft_reset, address_ip, address_local;
  logic        address_forwarded;
  logic        address_readout_control, address_trace_control;
  logic [31:0] local_value;
  logic [2:0]  ref_select;
  logic [31:0] rx_frames, rx_drops_own, rx_drops, tx_frames;
  logic [15:0] fetched_address;
  logic        fetched_unaligned;

  assign fetched_address   = fetched[47:32];
  assign fetched_unaligned = fetched_address[1:0] != 2'd0;

  always_comb begin
    local_mapped = 1'b1;
    ref_register = 1'b0;
    case (fetched_address[6:0])
      7'h00, 7'h04, 7'h08, 7'h0C, 7'h10, 7'h14: ;
      7'h18, 7'h20, 7'h24, 7'h28, 7'h2C, 7'h30, 7'h34: ref_register = 1'b1;
      default:                                         local_mapped = 1'b0;
    endcase
  end

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      address_error           <= 1'b0;
      address_soft_reset      <= 1'b0;
      address_ip              <= 1'b0;
      address_local           <= 1'b0;
      address_forwarded       <= 1'b0;
      address_readout_control <= 1'b0;
      address_trace_control   <= 1'b0;
      local_range             <= 1'b0;
      ref_select              <= SELECT_CLIENTS;
      local_value             <= '0;
    end else if (state[OP_FETCH] && fetch_done) begin
      local_range             <= fetched_address[15:7] == 9'h005;
      address_error           <= fetched_unaligned || (fetched_address[15:7] == 9'h005 && !local_mapped);
      address_soft_reset      <= fetched_address == ADDRESS_SOFT_RESET;
      address_ip              <= fetched_address[6:0] == 7'h08;
      address_local           <= !fetched_unaligned && fetched_address[15:7] == 9'h005
                              && local_mapped && !ref_register;
      address_forwarded       <= !fetched_unaligned && fetched_address != ADDRESS_SOFT_RESET
                              && (fetched_address[15:7] != 9'h005 || ref_register);
      address_readout_control <= fetched_address == ADDRESS_READOUT_CONTROL;
      address_trace_control   <= fetched_address == ADDRESS_TRACE_CONTROL;

      ref_select <= SELECT_CLIENTS;
      case (fetched_address[6:0])
        7'h20:   ref_select <= SELECT_MDIO_COMMAND;
        7'h24:   ref_select <= SELECT_MDIO_STATUS;
        7'h28:   ref_select <= SELECT_PHY_CONTROL;
        7'h2C:   ref_select <= SELECT_RX_DELAY;
        7'h30:   ref_select <= SELECT_RX_TRIAL;
        7'h34:   ref_select <= SELECT_ISO_TIMEOUTS;
        default: ;
      endcase

      case (fetched_address[6:0])
        7'h00:   local_value <= {16'd0, OWN_MAC[47:32]};
        7'h04:   local_value <= OWN_MAC[31:0];
        7'h08:   local_value <= own_ip;
        7'h0C:   local_value <= rx_frames;
        7'h10:   local_value <= rx_drops;
        7'h14:   local_value <= tx_frames;
        default: local_value <= '0;
      endcase
    end

  // Sum the drop counts a cycle ahead of any read
  always_ff @(posedge clk_tx)
    rx_drops <= rx_drops_own + 32'(rx_drop_count);

  // Decode the kind of the store's answer
  logic        answer_taken;
  logic [7:0]  answer_kind;
  logic [34:0] answer_fields;

  assign answer_taken  = answer_valid;
  assign answer_kind   = 8'(1) << answer_data[37:35];
  assign answer_fields = answer_data[34:0];

  // Build the command from registers, so only the take loads it. The client
  // and sequence above bit 41 go out with every command, because the store
  // reads them for a lookup or release alone, and that saves their gating.
  always_comb begin
    cmd_data = {cmd_kind, resp_ip, resp_port, request_sequence, req_crc};
    case (cmd_kind)
      CMD_LOOKUP, CMD_RELEASE: ;
      CMD_COMMIT:              cmd_data[41:0] = {ip_written, ip_next, soft_mask, entry, slot};
      CMD_SENT:                cmd_data[41:0] = {39'd0, entry, slot};
      default:                 cmd_data[41:0] = {7'd0, ref_select, data};
    endcase
  end

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      state         <= step(IDLE);
      after_ask     <= step(IDLE);
      req_ready     <= 1'b0;
      resp_valid    <= 1'b0;
      op_valid      <= 1'b0;
      cmd_valid     <= 1'b0;
      fetch_left    <= '0;
      fetch_pending <= 1'b0;
      store_left    <= '0;
      result_write  <= 1'b0;
      drained       <= 1'b0;
      length           <= '0;
      length_short     <= 1'b1;
      length_fits      <= 1'b0;
      length_ops       <= '0;
      fetched          <= '0;
      read_address     <= '0;
      result_address   <= '0;
      result           <= '0;
      request_version  <= '0;
      request_opcode   <= '0;
      request_sequence <= '0;
      request_count    <= '0;
      header_magic     <= 1'b0;
      header_valid     <= 1'b0;
      header_release   <= 1'b0;
      op_index         <= '0;
      write            <= 1'b0;
      address          <= '0;
      data             <= '0;
      error            <= 1'b0;
      skipped          <= 1'b0;
      from_store       <= 1'b0;
      entry            <= '0;
      slot             <= 1'b0;
      status           <= '0;
      result_count     <= '0;
      soft_written     <= 1'b0;
      soft_mask        <= '0;
      ip_written       <= 1'b0;
      ip_next          <= '0;
      resp_mac         <= '0;
      resp_ip          <= '0;
      resp_port        <= '0;
      op_write         <= 1'b0;
      op_addr          <= '0;
      op_wdata         <= '0;
      cmd_kind         <= CMD_LOOKUP;
    end else begin
      req_ready    <= 1'b0;
      result_write <= 1'b0;
      drained      <= closing && state[IDLE];

      // step the byte fetch
      fetch_pending <= read_enable;
      if (read_enable) begin
        fetch_left   <= fetch_left - 1'b1;
        read_address <= read_address + 1'b1;
      end
      if (fetch_pending) fetched <= {fetched[87:0], read_data};

      // step the byte store
      if (result_write) result_address <= result_address + 1'b1;
      if (store_left != 4'd0) begin
        result_write <= 1'b1;
        store_left   <= store_left - 1'b1;
      end
      if (result_write) result <= {result[55:0], 8'd0};

      unique case (1'b1)
        // take a request unless the transmit domain is about to be reset
        state[IDLE]:
          if (req_valid && !req_ready && !closing) begin
            length       <= req_length;
            length_short <= req_length < 10'd2;
            length_fits  <= req_length[2:0] == 3'd4 && req_length >= 10'd20 && req_length <= 10'd268;
            length_ops   <= 7'((req_length - 10'd12) >> 3);
            resp_mac     <= req_mac;
            resp_ip      <= req_ip;
            resp_port    <= req_port;
            read_address <= '0;
            fetch_left   <= 4'd12;
            state        <= step(HEADER);
          end

        state[HEADER]:
          if (fetch_done) state <= step(PARSE);

        state[PARSE]: begin
          request_version  <= version;
          request_opcode   <= opcode;
          request_sequence <= sequence_number;
          request_count    <= count[5:0];
          header_magic     <= magic_ok;
          header_valid     <= well_formed;
          header_release   <= release_request;
          state            <= step(CHECK);
        end

        // drop a wrong magic, answer a malformed request, look up the rest
        state[CHECK]: begin
          from_store   <= 1'b0;
          status       <= 8'd0;
          result_count <= 6'd0;
          soft_written <= 1'b0;
          soft_mask    <= '0;
          ip_written   <= 1'b0;
          if (!header_magic) begin
            req_ready <= 1'b1;
            state     <= step(IDLE);
          end else if (!header_valid) begin
            req_ready <= 1'b1;
            status    <= 8'd1;
            state     <= step(RESPOND);
          end else begin
            cmd_valid <= 1'b1;
            cmd_kind  <= header_release ? CMD_RELEASE : CMD_LOOKUP;
            after_ask <= step(LOOKUP);
            state     <= step(ASK);
          end
        end

        // hand a command to the client store, then wait for its answer
        state[ASK]:
          if (cmd_ready) begin
            cmd_valid <= 1'b0;
            state     <= after_ask;
          end

        state[LOOKUP]:
          if (answer_taken) begin
            entry <= answer_fields[34:33];
            slot  <= answer_fields[32];
            if (answer_kind[ANSWER_REPEAT]) begin
              req_ready    <= 1'b1;
              from_store   <= 1'b1;
              result_count <= request_count;
              state        <= step(RESPOND);
            end else if (answer_kind[ANSWER_NEW]) begin
              op_index       <= '0;
              result_count   <= request_count;
              result_address <= {answer_fields[34:32], 8'd0};
              read_address   <= 9'd12;
              fetch_left     <= 4'd8;
              state          <= step(OP_FETCH);
            end else if (answer_kind[ANSWER_STALE]) begin
              req_ready <= 1'b1;
              state     <= step(IDLE);
            end else if (answer_kind[ANSWER_FULL]) begin
              req_ready <= 1'b1;
              status    <= 8'd2;
              state     <= step(RESPOND);
            end else begin
              req_ready <= 1'b1;
              state     <= step(RESPOND);
            end
          end

        state[OP_FETCH]:
          if (fetch_done) begin
            write   <= fetched[48];
            address <= fetched[47:32];
            data    <= fetched[31:0];
            error   <= 1'b0;
            skipped <= 1'b0;
            state   <= step(OP_DECODE);
          end

        // settle everything that needs no other unit
        state[OP_DECODE]: begin
          state <= step(OP_EXECUTE);
          if (soft_written) begin
            skipped <= 1'b1;
            data    <= '0;
            state   <= step(OP_RESULT);
          end else if (!address_forwarded) begin
            error <= address_error;
            data  <= address_local && !write ? local_value : 32'd0;
            state <= step(OP_RESULT);
            if (address_soft_reset && write) begin
              soft_written <= 1'b1;
              soft_mask    <= data[5:0];
            end
            if (address_local && address_ip && write) begin
              ip_written <= 1'b1;
              ip_next    <= data;
            end
          end
        end

        // send the operation to clk_ref or to the core
        state[OP_EXECUTE]:
          if (local_range) begin
            cmd_valid <= 1'b1;
            cmd_kind  <= write ? CMD_WRITE : CMD_READ;
            after_ask <= step(OP_REF);
            state     <= step(ASK);
          end else begin
            op_valid <= 1'b1;
            op_write <= write;
            op_addr  <= address;
            op_wdata <= data;
            state    <= step(OP_CORE);
          end

        state[OP_CORE]: begin
          if (op_ready) op_valid <= 1'b0;
          if (op_done) begin
            data    <= write ? 32'd0 : op_rdata;
            error   <= op_error;
            skipped <= op_skipped;
            state   <= step(OP_RESULT);
          end
        end

        state[OP_REF]:
          if (answer_taken) begin
            data    <= answer_kind[ANSWER_DATA] ? answer_fields[31:0] : 32'd0;
            skipped <= answer_kind[ANSWER_REFUSED];
            state   <= step(OP_RESULT);
          end

        // write the eight result bytes, then fetch the next operation
        state[OP_RESULT]: begin
          result     <= {13'd0, skipped, error, write, address, data};
          store_left <= 4'd8;
          op_index   <= op_index + 1'b1;
          state      <= step(OP_STORE);
        end

        state[OP_STORE]:
          if (store_left == 4'd0 && !result_write) begin
            if (op_index == request_count) begin
              req_ready <= 1'b1;
              cmd_valid <= 1'b1;
              cmd_kind  <= CMD_COMMIT;
              after_ask <= step(COMMIT);
              state     <= step(ASK);
            end else begin
              fetch_left <= 4'd8;
              state      <= step(OP_FETCH);
            end
          end

        state[COMMIT]:
          if (answer_taken) begin
            from_store <= 1'b1;
            state      <= step(RESPOND);
          end

        // offer the response and wait until it has left
        state[RESPOND]: begin
          resp_valid <= 1'b1;
          if (resp_valid && resp_ready) begin
            resp_valid <= 1'b0;
            state      <= step(WAIT_SENT);
          end
        end

        state[WAIT_SENT]:
          if (resp_sent) begin
            if (from_store) begin
              cmd_valid <= 1'b1;
              cmd_kind  <= CMD_SENT;
              after_ask <= step(REPORT);
              state     <= step(ASK);
            end else begin
              state <= step(IDLE);
            end
          end

        state[REPORT]:
          if (answer_taken) state <= step(IDLE);

        default: ;
      endcase
    end

  // Response payload: the header from registers, the results from the RAM
  logic [8:0] header_index;
  logic       header_selected;
  logic [7:0] header_byte;

  assign header_index     = resp_rd_addr;
  assign response_address = {entry, slot, 8'(resp_rd_addr - 9'd12)};
  assign resp_length      = 9'd12 + {result_count, 3'd0};

  always_ff @(posedge clk_tx) begin
    header_selected <= header_index < 9'd12;
    case (header_index[3:0])
      4'd0:    header_byte <= REGISTER_MAGIC[15:8];
      4'd1:    header_byte <= REGISTER_MAGIC[7:0];
      4'd2:    header_byte <= request_version;
      4'd3:    header_byte <= request_opcode | 8'h80;
      4'd4:    header_byte <= request_sequence[31:24];
      4'd5:    header_byte <= request_sequence[23:16];
      4'd6:    header_byte <= request_sequence[15:8];
      4'd7:    header_byte <= request_sequence[7:0];
      4'd8:    header_byte <= 8'd0;
      4'd9:    header_byte <= {2'd0, result_count};
      4'd10:   header_byte <= 8'd0;
      default: header_byte <= status;
    endcase
  end

  assign resp_rd_data = header_selected ? header_byte : response_data;

  // NET_RX_FRAMES, the own part of NET_RX_DROPS and NET_TX_FRAMES
  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      rx_frames    <= '0;
      rx_drops_own <= '0;
      tx_frames    <= '0;
    end else begin
      if (rx_taken)   rx_frames    <= rx_frames + 1'b1;
      if (rx_dropped) rx_drops_own <= rx_drops_own + 1'b1;
      if (tx_frame)   tx_frames    <= tx_frames + 1'b1;
    end

  // Note the client of a readout or trace readout start before the write
  // reaches the core, which starts the readout. The note is taken a cycle
  // after the operation is sent, while the request is still in hand.
  logic note_readout, note_trace;

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      note_readout <= 1'b0;
      note_trace   <= 1'b0;
      readout_mac  <= '0;
      readout_ip   <= '0;
      readout_port <= '0;
      trace_mac    <= '0;
      trace_ip     <= '0;
      trace_port   <= '0;
    end else begin
      note_readout <= state[OP_EXECUTE] && !local_range && write
                   && address_readout_control && data[1:0] != 2'd0;
      note_trace   <= state[OP_EXECUTE] && !local_range && write
                   && address_trace_control && data[3];
      if (note_readout) begin
        readout_mac  <= resp_mac;
        readout_ip   <= resp_ip;
        readout_port <= resp_port;
      end
      if (note_trace) begin
        trace_mac  <= resp_mac;
        trace_ip   <= resp_ip;
        trace_port <= resp_port;
      end
    end

endmodule
