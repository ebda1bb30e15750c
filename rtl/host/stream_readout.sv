// Frame readout engine

module stream_readout
  import host_pkg::*;
#(
  parameter int W            = 1920,
  parameter int H            = 960,
  parameter int FP           = 496,
  parameter int TOKEN_RATE   = 23592,
  parameter int BUCKET_BYTES = 2048
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        frozen,
  input  logic        iso_core,
  output logic        quiet,

  // readout state of the core, as last seen
  input  logic        snapshot_valid,
  input  logic        snapshot_gen,
  input  logic        snapshot_run,
  input  logic        snapshot_kind,
  input  logic [1:0]  snapshot_buffer,
  input  logic [31:0] snapshot_tag,
  input  logic        snapshot_cancel,
  input  logic [3:0]  snapshot_cancel_reason,
  input  logic        snapshot_begun,
  input  logic        snapshot_ended,

  // own state for the core
  output logic        status_gen,
  output logic        status_active,
  output logic        status_done,
  output logic [3:0]  status_reason,
  output logic [19:0] status_words,

  // client of the readout
  input  logic [47:0] readout_mac,
  input  logic [31:0] readout_ip,
  input  logic [15:0] readout_port,
  output logic [47:0] client_mac,
  output logic [31:0] client_ip,
  output logic [15:0] client_port,

  // SDRAM host port
  output logic        host_cmd_valid,
  input  logic        host_cmd_ready,
  output logic [23:0] host_cmd_addr,
  output logic [6:0]  host_cmd_count,
  output logic [8:0]  host_cmd_stride,
  input  logic        host_rd_valid,
  output logic        host_rd_ready,
  input  logic [31:0] host_rd_data,
  input  logic        host_rd_last,
  input  logic        host_abort,

  // stream words
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic        word_first,
  output logic        word_last
);

  localparam int FACE_WORDS    = 3 * FP * FP;
  localparam int SOURCE_WORDS  = W * H / 2;
  localparam int FACE_PIECES   = (FACE_WORDS + 7) / 8;
  localparam int SOURCE_PIECES = (SOURCE_WORDS + 7) / 8;
  localparam int TOKEN_BITS    = $clog2(BUCKET_BYTES + 1) + 16;
  localparam logic [TOKEN_BITS-1:0] TOKEN_FULL = TOKEN_BITS'(BUCKET_BYTES) << 16;

  if (FACE_WORDS >= (1 << 20) || SOURCE_WORDS >= (1 << 20)) begin : too_large
    $error("a buffer must fit the 20-bit word index");
  end
  if (BUCKET_BYTES < 1024) begin : small_bucket
    $error("the bucket must hold one command of 32 pieces");
  end

  // One flop per state, so that a state is a single flop in the read ready
  // and the word push
  localparam int IDLE = 0, TAKE = 1, START = 2, STREAM = 3, FINISH = 4, ABORT = 5, DRAIN = 6, DONE = 7;

  function automatic logic [7:0] step(input int name);
    return 8'(1) << name;
  endfunction

  logic [7:0]  state;
  logic [1:0]  fresh;
  logic        known;
  logic        own_gen;
  logic [3:0]  reason;
  logic        lost;
  logic [10:0] outstanding;
  logic [TOKEN_BITS-1:0] tokens;

  // These survive a reset of clk_tx, so the abort after that reset still
  // reaches the client at the right index. The core side tells whether
  // they belong to a readout.
  logic        kind;
  logic [1:0]  buffer;
  logic [31:0] tag;
  logic [19:0] index;
  logic        complete;
  logic        started;
  logic [19:0] size;
  logic [3:0]  base;
  logic [16:0] next_piece;
  logic [16:0] pieces_left;
  logic        pieces_done;
  logic [6:0]  next_count;

  // Trust the core snapshot from the second one on. The first one after a
  // reset or after isolation may have been taken before the change.
  always_ff @(posedge clk or posedge rst)
    if (rst)                                  fresh <= '0;
    else if (iso_core)                        fresh <= '0;
    else if (snapshot_valid && fresh != 2'd2) fresh <= fresh + 2'd1;

  assign known = fresh == 2'd2;

  // Issue reads of 32 pieces, held to the token bucket
  logic        issue;
  logic        command_taken;
  logic        charging;
  logic        settling;
  logic        affordable;
  logic [16:0] pieces_after;

  logic        taken_late;

  assign issue         = !frozen && state[STREAM] && !host_cmd_valid && !taken_late && !charging
                      && !settling && !pieces_done && affordable;
  assign command_taken = host_cmd_valid && host_cmd_ready;
  assign pieces_after  = pieces_left - 17'(next_count);

  assign host_cmd_stride = 9'd8;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_cmd_valid <= 1'b0;
    end else begin
      if (command_taken || host_abort) host_cmd_valid <= 1'b0;
      if (issue) host_cmd_valid <= 1'b1;
    end

  // Every buffer starts on a multiple of 0x100000, so the address needs no adder.
  always_ff @(posedge clk)
    if (issue) begin
      host_cmd_addr  <= {base, next_piece, 3'b000};
      host_cmd_count <= next_count;
    end

  // Refill the bucket and charge each accepted command two cycles later.
  // The acceptance is registered first, because the bridge's read-room
  // compare decides it, and the charge is then taken off the refill step and
  // off the full level, so the bucket itself needs one adder. The compare
  // with the next cost is registered as well, so no command is issued until
  // the compare has seen the charge. host_cmd_count holds until then.
  logic [TOKEN_BITS-1:0] cost, refill, full_level;

  assign cost = taken_late ? TOKEN_BITS'({host_cmd_count, 5'b00000}) << 16 : '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      taken_late <= 1'b0;
      tokens     <= TOKEN_FULL;
      refill     <= TOKEN_BITS'(TOKEN_RATE);
      full_level <= TOKEN_FULL;
      charging   <= 1'b0;
      settling   <= 1'b0;
      affordable <= 1'b0;
    end else begin
      taken_late <= command_taken;
      if (tokens >= TOKEN_FULL - TOKEN_BITS'(TOKEN_RATE)) tokens <= full_level;
      else tokens <= tokens + refill;
      refill     <= TOKEN_BITS'(TOKEN_RATE) - cost;
      full_level <= TOKEN_FULL - cost;
      charging   <= cost != '0;
      settling   <= charging;
      affordable <= tokens[TOKEN_BITS-1:16] >= (TOKEN_BITS - 16)'({next_count, 5'b00000});
    end

  // Push words through a one-word register
  logic        push;
  logic        push_ready;
  logic [65:0] push_word;
  logic        beat;
  logic        keep;

  assign beat = host_rd_valid && host_rd_ready;
  assign keep = beat && state[STREAM] && !complete;

  always_comb begin
    push      = 1'b0;
    push_word = {1'b0, 1'b0, kind ? WORD_SOURCE_DATA : WORD_FACE_DATA, LANE_NONE, index, 4'd0,
                 host_rd_data};
    unique case (1'b1)
      state[START]:  begin
        push      = !frozen;
        push_word = {1'b1, 1'b0, WORD_READOUT_START, LANE_NONE, 20'd0, 1'b0, kind, buffer, tag};
      end
      state[FINISH]: begin
        push      = !frozen;
        push_word = {1'b0, 1'b1, WORD_READOUT_END, LANE_NONE, index, 36'd0};
      end
      state[ABORT]:  begin
        push      = !frozen;
        push_word = {!started, 1'b1, WORD_ABORT, LANE_NONE, index, 32'd0, reason};
      end
      default:       push = keep;
    endcase
  end

  assign host_rd_ready = !frozen && ((state[STREAM] && push_ready) || state[DRAIN]);

  stream_stage #(
    .WIDTH (66)
  ) word_buffer (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (push),
    .in_ready  (push_ready),
    .in_data   (push_word),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  ({word_first, word_last, word_data})
  );

  // Count the beats still owed by the bridge. A beat is subtracted a cycle
  // late to keep host_rd_ready out of the adder, which only delays the end
  // of DRAIN by that cycle and never lets the count pass zero early.
  // A taken command is added a cycle late as well, to keep the bridge's
  // read-room compare out of the adder. DRAIN waits for that cycle, and the
  // charge holds off the next command, so host_cmd_count is still the
  // count of the taken command.
  logic beat_seen;
  logic uncounted;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      outstanding <= '0;
      beat_seen   <= 1'b0;
      uncounted   <= 1'b0;
    end else begin
      beat_seen <= beat && !host_abort;
      uncounted <= command_taken && !host_abort;
      if (host_abort) outstanding <= '0;
      else outstanding <= outstanding + (uncounted ? {1'b0, host_cmd_count, 3'b000} : 11'd0)
                          - 11'(beat_seen);
    end

  // Pick the cause of an abort
  logic       cause;
  logic [3:0] cause_reason;

  always_comb begin
    cause        = 1'b1;
    cause_reason = ABORT_CORE_RESET;
    if (iso_core)                            cause_reason = ABORT_CORE_RESET;
    else if (host_abort)                     cause_reason = ABORT_SDRAM_RESET;
    else if (lost)                           cause_reason = ABORT_TX_RESET;
    else if (known && snapshot_cancel)       cause_reason = snapshot_cancel_reason;
    else                                     cause        = 1'b0;
  end

  // Step through one readout
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state   <= step(IDLE);
      own_gen <= 1'b0;
      reason  <= '0;
      lost    <= 1'b0;
    end else if (frozen) begin
      // The bridge closes with this domain, so its abort here means a lost
      // readout once the isolation is withdrawn without a reset.
      if (host_abort) lost <= 1'b1;
    end else begin
      unique case (1'b1)
        state[IDLE]:
          if (known && !iso_core && snapshot_run && !snapshot_ended) begin
            own_gen <= snapshot_gen;
            if (snapshot_begun) begin
              reason <= ABORT_TX_RESET;
              state  <= step(ABORT);
            end else begin
              state <= step(TAKE);
            end
          end

        state[TAKE]:
          if (iso_core) begin
            reason <= ABORT_CORE_RESET;
            state  <= step(DONE);
          end else if (known && snapshot_begun && snapshot_gen == own_gen) begin
            state <= step(START);
          end

        state[START]:
          if (push_ready) state <= step(STREAM);

        state[STREAM]:
          if (complete) begin
            state <= step(FINISH);
          end else if (cause) begin
            reason <= cause_reason;
            state  <= step(ABORT);
          end

        state[FINISH]:
          if (push_ready) begin
            reason <= '0;
            state  <= step(DRAIN);
          end

        state[ABORT]:
          if (push_ready) state <= step(DRAIN);

        state[DRAIN]:
          if (outstanding == '0 && !host_cmd_valid && !uncounted) state <= step(DONE);

        state[DONE]:
          if (known && (!snapshot_run || snapshot_gen != own_gen)) state <= step(IDLE);

        default: ;
      endcase

      if (state[IDLE] || state[ABORT]) lost <= 1'b0;
    end

  // Latch the readout a cycle after taking it, which keeps the snapshot
  // compare off the wide enable. The snapshot of a running readout holds
  // still.
  logic taking;

  always_ff @(posedge clk or posedge rst)
    if (rst) taking <= 1'b0;
    else     taking <= !frozen && state[IDLE] && known && !iso_core && snapshot_run
                    && !snapshot_ended && !snapshot_begun;

  // Count the words and pieces of the readout
  always_ff @(posedge clk) begin
    if (taking) begin
      kind        <= snapshot_kind;
      buffer      <= snapshot_buffer;
      tag         <= snapshot_tag;
      client_mac  <= readout_mac;
      client_ip   <= readout_ip;
      client_port <= readout_port;
      index       <= '0;
      complete    <= 1'b0;
      started     <= 1'b0;
      next_piece  <= '0;
      size        <= snapshot_kind ? 20'(SOURCE_WORDS) : 20'(FACE_WORDS);
      base        <= snapshot_kind ? {2'b00, snapshot_buffer} : (snapshot_buffer[0] ? 4'h4 : 4'h3);
      pieces_left <= snapshot_kind ? 17'(SOURCE_PIECES) : 17'(FACE_PIECES);
    end
    if (!frozen && state[START] && push_ready) started <= 1'b1;
    if (keep && push_ready) begin
      index    <= index + 20'd1;
      complete <= index + 20'd1 == size;
    end
    if (issue) begin
      next_piece  <= next_piece + 17'(next_count);
      pieces_left <= pieces_after;
    end

    // Size the next command a cycle later. A command blocks the next one for
    // longer than that.
    pieces_done <= pieces_left == '0;
    next_count  <= pieces_left[16:5] != '0 ? 7'd32 : {2'b00, pieces_left[4:0]};
  end

  assign status_gen    = own_gen;
  assign status_active = !state[IDLE] && !state[DONE];
  assign status_done   = state[DONE];
  assign status_reason = reason;
  assign status_words  = index;

  // The core may be reset once the abort word is queued.
  assign quiet = state[IDLE] || state[TAKE] || state[DRAIN] || state[DONE];

  /* verilator lint_off UNUSEDSIGNAL */
  // commands are counted in beats, so the last flag is not needed
  logic unused_last;
  assign unused_last = host_rd_last;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
