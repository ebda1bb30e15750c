// Receive packet buffer

module rx_packet_fifo (
  // write side
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic        byte_valid,
  input  logic [7:0]  byte_data,
  input  logic        frame_end,
  input  logic        frame_good,
  input  logic        burst_bad,

  // read side
  input  logic        clk_tx,
  input  logic        rst_tx,
  output logic        rxq_valid,
  input  logic        rxq_ready,
  output logic [7:0]  rxq_data,
  output logic        rxq_last,
  output logic        rx_drop_valid,
  output logic [7:0]  rx_drop_count,

  // isolation, requests from clk_ref
  input  logic        iso_rx_req,
  output logic        iso_rx_ack,
  input  logic        iso_tx_req,
  output logic        iso_tx_ack
);

  localparam int DEPTH_LOG2 = 11;
  localparam int DEPTH      = 1 << DEPTH_LOG2;
  localparam int P          = DEPTH_LOG2 + 1;
  // At most 33 frames of 62 entries fit, so a 7-bit frame count never wraps
  // onto an unread frame.
  localparam int F          = 7;

  function automatic logic [P-1:0] to_gray(input logic [P-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [F-1:0] count_gray(input logic [F-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // Each frame is stored as a two-byte length (low byte first) and its
  // bytes. The length is written last, and the frame is then published by
  // a Gray-coded frame count, so the read side sees only whole frames.

  logic                  ram_write;
  logic [DEPTH_LOG2-1:0] ram_write_address;
  logic [7:0]            ram_write_data;
  logic                  ram_read;
  logic [DEPTH_LOG2-1:0] ram_read_address;
  logic [7:0]            ram_read_data;

  cell_sram_1r1w_2clk #(
    .DEPTH (DEPTH),
    .WIDTH (8)
  ) storage (
    .write_clk     (clk_rx),
    .write_enable  (ram_write),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_clk      (clk_tx),
    .read_enable   (ram_read),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  // write side

  logic         tx_open;
  logic         write_tx_open;
  logic         write_open, write_live;
  logic [P-1:0] rd_gray, rd_gray_sync, rd_seen;
  logic [P-1:0] wr_address, wr_address_next, wr_commit;
  logic [F-1:0] frames_written, frames_gray;
  logic [10:0]  frame_bytes;
  logic         frame_active, frame_bad, room;
  logic         take, commit, header_high, drop;
  logic [7:0]   drops_pending, drops_count;
  logic         dropped;
  logic         drops_send, drops_ready, drops_valid;

  cdc_sync #(.WIDTH(1)) write_status_crossing (
    .clk (clk_rx),
    .rst (rst_rx),
    .d   (tx_open),
    .q   (write_tx_open)
  );

  cdc_sync #(.WIDTH(P)) read_pointer_crossing (
    .clk (clk_rx),
    .rst (rst_rx),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // Convert the read pointer from Gray code in two steps, the upper half
  // first, with each bit reduced on its own. In one step the reductions were
  // mapped as chains of up to eleven LUTs, which limited clk_rx. A read
  // pointer seen a cycle later only leaves less room.
  localparam int HALF = P / 2;

  logic [P-1:0] rd_half;

  always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) begin
      rd_half <= '0;
      rd_seen <= '0;
    end else begin
      for (int i = 0; i < P; i++) begin
        rd_half[i] <= i < HALF ? rd_gray_sync[i] : ^(rd_gray_sync >> i);
        rd_seen[i] <= i < HALF ? rd_half[HALF] ^ ^(rd_half[HALF-1:0] >> i) : rd_half[i];
      end
    end

  // The write side follows the read side. It opens once the read side is
  // open and closes as soon as it sees the read side closed, so both halves
  // restart from zero together.
  assign write_live = write_open && write_tx_open;
  assign take       = byte_valid && write_live && room && !frame_bad;
  assign commit     = frame_end && frame_good && write_live && !frame_bad;
  assign drop       = frame_end && !commit;

  // pick the next write address
  always_comb begin
    wr_address_next = wr_address;
    if (write_open && !write_tx_open) wr_address_next = P'(2);
    else if (header_high)             wr_address_next = wr_address + P'(2);
    else if (drop)                    wr_address_next = wr_commit + P'(2);
    else if (take)                    wr_address_next = wr_address + P'(1);
  end

  always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx) begin
      write_open     <= 1'b0;
      wr_address     <= P'(2);
      wr_commit      <= '0;
      frames_written <= '0;
      frames_gray    <= '0;
      room           <= 1'b0;
      frame_bytes    <= '0;
      frame_active   <= 1'b0;
      frame_bad      <= 1'b0;
      header_high    <= 1'b0;
    end else begin
      wr_address <= wr_address_next;

      // The address moves by at most two before this flag is used, so keep
      // two entries spare rather than compare the next address.
      room <= wr_address - rd_seen < P'(DEPTH - 2);

      // track the frame being received
      if (drop || header_high) frame_bytes <= '0;
      else if (take)           frame_bytes <= frame_bytes + 1'b1;

      if (frame_end) begin
        frame_active <= 1'b0;
        frame_bad    <= 1'b0;
      end else begin
        if (byte_valid) frame_active <= 1'b1;
        if ((byte_valid || frame_active) && !write_live) frame_bad <= 1'b1;
        if (byte_valid && !room) frame_bad <= 1'b1;
      end

      // write the length high byte, then publish the frame
      header_high <= commit;
      if (header_high) begin
        wr_commit      <= wr_address;
        frames_written <= frames_written + 1'b1;
        frames_gray    <= count_gray(frames_written + 1'b1);
      end

      // open behind the read side, close and clear when it closes
      if (!write_open && write_tx_open) begin
        write_open <= 1'b1;
      end else if (write_open && !write_tx_open) begin
        write_open     <= 1'b0;
        wr_commit      <= '0;
        frames_written <= '0;
        frames_gray    <= '0;
        header_high    <= 1'b0;
      end
    end

  // Drive the write port. eth_rx holds back four bytes of every frame, so no
  // byte arrives in the two cycles that write the length.
  always_comb begin
    ram_write         = take || commit || header_high;
    ram_write_address = wr_address[DEPTH_LOG2-1:0];
    ram_write_data    = byte_data;
    if (commit) begin
      ram_write_address = wr_commit[DEPTH_LOG2-1:0];
      ram_write_data    = frame_bytes[7:0];
    end else if (header_high) begin
      ram_write_address = wr_commit[DEPTH_LOG2-1:0] + 1'b1;
      ram_write_data    = {5'd0, frame_bytes[10:8]};
    end
  end

  // Count dropped frames until the read side takes the count. The crossing
  // is left out of the isolation, because a count lost or repeated over a
  // reset costs only accuracy, and its source side would need clk_rx to
  // acknowledge.
  // A bad burst without a frame, as at a receive delay outside the window,
  // counts as a dropped frame too.
  assign drops_send = drops_pending != '0;
  assign dropped    = drop || burst_bad;

  always_ff @(posedge clk_rx or posedge rst_rx)
    if (rst_rx)                              drops_pending <= '0;
    else if (drops_send && drops_ready)      drops_pending <= 8'(dropped);
    else if (dropped && drops_pending != '1) drops_pending <= drops_pending + 1'b1;

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_word #(.WIDTH(8)) drop_crossing (
    .src_clk     (clk_rx),
    .src_rst     (rst_rx),
    .src_valid   (drops_send),
    .src_ready   (drops_ready),
    .src_data    (drops_pending),
    .dst_clk     (clk_tx),
    .dst_rst     (rst_tx),
    .dst_valid   (drops_valid),
    .dst_data    (drops_count),
    .iso_src_req (1'b0),
    .iso_src_ack (),
    .iso_dst_req (1'b0),
    .iso_dst_ack ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // read side

  // One flop per state, so that a state is a single flop in the read enable,
  // which drives the memory and the whole read pointer.
  localparam int CLOSED = 0, IDLE = 1, HEADER_LOW = 2, HEADER_HIGH = 3, DATA = 4;

  logic [4:0]   state;
  logic         read_rx_clear, read_tx_clear, read_write_open, iso_rx, iso_tx;
  logic [F-1:0] frames_gray_sync, frames_read, frames_read_gray;
  logic         frame_waiting;
  logic [P-1:0] rd_address;
  logic [7:0]   length_low;
  logic [2:0]   length_high;
  logic [10:0]  position;
  logic         at_end;
  logic         ram_valid, ram_last;
  logic         move, data_fetch, start, drained;

  // Cross the requests inverted, so that a synchronizer in reset reads as
  // isolated.
  cdc_sync #(.WIDTH(3)) read_status_crossing (
    .clk (clk_tx),
    .rst (rst_tx),
    .d   ({!iso_rx_req, !iso_tx_req, write_open}),
    .q   ({read_rx_clear, read_tx_clear, read_write_open})
  );

  assign iso_rx = !read_rx_clear;
  assign iso_tx = !read_tx_clear;

  cdc_sync #(.WIDTH(F)) frame_count_crossing (
    .clk (clk_tx),
    .rst (rst_tx),
    .d   (frames_gray),
    .q   (frames_gray_sync)
  );

  // Compare the frame counts a cycle before the start uses them. The read
  // count moves only at a start, three cycles or more before the next one.
  // The compare is held low while closed, so the first cycle after CLOSED
  // never starts on a count that was cleared in the same cycle.
  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) frame_waiting <= 1'b0;
    else        frame_waiting <= !state[CLOSED] && frames_gray_sync != frames_read_gray;

  // The memory output register is the first of two stages, and a header
  // is read only while that stage is empty.
  assign move       = ram_valid && (!rxq_valid || rxq_ready);
  assign data_fetch = state[DATA] && (!ram_valid || move);
  assign start      = state[IDLE] && !iso_rx && !iso_tx && !ram_valid && frame_waiting;
  assign ram_read   = data_fetch || start || state[HEADER_LOW];
  assign drained    = !ram_valid && !rxq_valid;
  assign ram_read_address = rd_address[DEPTH_LOG2-1:0];

  // The read side closes at once before a reset of clk_tx. Before a reset
  // of clk_rx it first finishes the frame being handed out, because the
  // write side starts again from address zero. It reopens only after the
  // write side has been seen closed, so that neither side keeps a pointer
  // from before. Both acknowledges come from this side, so a stopped clk_rx,
  // whose side is then held in reset and reads as closed, cannot block a
  // reset of clk_tx.
  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      state            <= 5'(1) << CLOSED;
      rd_address       <= '0;
      rd_gray          <= '0;
      frames_read      <= '0;
      frames_read_gray <= '0;
      length_low       <= '0;
      length_high      <= '0;
      position         <= '0;
      at_end           <= 1'b0;
      ram_valid        <= 1'b0;
      ram_last         <= 1'b0;
      rxq_valid        <= 1'b0;
      rxq_last         <= 1'b0;
      tx_open          <= 1'b0;
      iso_rx_ack       <= 1'b0;
      iso_tx_ack       <= 1'b0;
    end else begin
      if (ram_read) begin
        rd_address <= rd_address + 1'b1;
        rd_gray    <= to_gray(rd_address + 1'b1);
      end

      if (start) begin
        frames_read      <= frames_read + 1'b1;
        frames_read_gray <= count_gray(frames_read + 1'b1);
      end

      // hand bytes from the memory register to the output register
      if (data_fetch) ram_valid <= 1'b1;
      else if (move)  ram_valid <= 1'b0;
      if (data_fetch) ram_last  <= at_end;

      if (move) begin
        rxq_valid <= 1'b1;
        rxq_last  <= ram_last;
      end else if (rxq_ready) begin
        rxq_valid <= 1'b0;
      end

      // step through the frame
      if (state[CLOSED] && !iso_rx && !iso_tx && !read_write_open) state <= 5'(1) << IDLE;

      if (state[IDLE]) begin
        if (start)                  state <= 5'(1) << HEADER_LOW;
        else if (iso_rx && drained) state <= 5'(1) << CLOSED;
      end

      if (state[HEADER_LOW]) begin
        length_low <= ram_read_data;
        state      <= 5'(1) << HEADER_HIGH;
      end

      // Count the data bytes up from one rather than down from the length,
      // so that the memory output goes straight into flops, and flag the
      // last byte a cycle ahead. A frame has 60 bytes or more, so the
      // first byte is never the last.
      if (state[HEADER_HIGH]) begin
        length_high <= ram_read_data[2:0];
        position    <= 11'd1;
        at_end      <= 1'b0;
        state       <= 5'(1) << DATA;
      end

      if (data_fetch) begin
        position <= position + 1'b1;
        at_end   <= position + 1'b1 == {length_high, length_low};
        if (at_end) state <= 5'(1) << IDLE;
      end

      if (iso_tx || state[CLOSED]) begin
        if (iso_tx) state <= 5'(1) << CLOSED;
        rd_address       <= '0;
        rd_gray          <= '0;
        frames_read      <= '0;
        frames_read_gray <= '0;
        ram_valid        <= 1'b0;
        rxq_valid        <= 1'b0;
      end

      tx_open    <= !state[CLOSED] && !iso_tx;
      iso_rx_ack <= state[CLOSED] && iso_rx;
      iso_tx_ack <= state[CLOSED] && iso_tx && !read_write_open;
    end

  always_ff @(posedge clk_tx)
    if (move) rxq_data <= ram_read_data;

  // Pass on the dropped frames while open. A count that arrives again just
  // after a reset of this side is ignored with it.
  assign rx_drop_valid = drops_valid && !state[CLOSED];
  assign rx_drop_count = drops_count;

endmodule
