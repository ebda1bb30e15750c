// Video-out raster

module vout_raster #(
  parameter int H_ACTIVE = 1920,
  parameter int H_FRONT  = 88,
  parameter int H_SYNC   = 44,
  parameter int H_BACK   = 148,
  parameter int V_ACTIVE = 1080,
  parameter int V_FRONT  = 4,
  parameter int V_SYNC   = 5,
  parameter int V_BACK   = 36,
  parameter int FP       = 496
) (
  input  logic        clk,
  input  logic        rst,

  output logic        vout_clk,
  output logic [15:0] vout_data,
  output logic        vout_de,
  output logic        vout_hsync,
  output logic        vout_vsync,

  input  logic        finished_valid,
  input  logic [1:0]  finished_data,

  output logic        snapshot_valid,
  input  logic        snapshot_ready,
  output logic [22:0] snapshot_data,

  output logic [15:0] underruns,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [23:0] cmd_addr,
  output logic [6:0]  cmd_count,
  output logic [8:0]  cmd_stride,
  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic [31:0] rd_data,
  input  logic        abort
);

  localparam int H_TOTAL    = H_ACTIVE + H_FRONT + H_SYNC + H_BACK;
  localparam int V_TOTAL    = V_ACTIVE + V_FRONT + V_SYNC + V_BACK;
  localparam int HS_START   = H_ACTIVE + H_FRONT;
  // Lines count from the first active pixel, so the HSYNC that begins a
  // line lies in the line before it, and VSYNC starts at the HSYNC of the
  // line before the first sync line (CEA-861 format 34).
  localparam int VS_LINE    = V_ACTIVE + V_FRONT - 1;
  localparam int X0         = (H_ACTIVE - 3 * FP) / 2;
  localparam int Y0         = (V_ACTIVE - 2 * FP) / 2;
  localparam int SEG_WORDS  = FP / 2;
  localparam int SEG_BITS   = $clog2(SEG_WORDS);
  localparam int FACE_WORDS = FP * FP / 2;
  localparam int H_BITS     = $clog2(H_TOTAL);
  localparam int V_BITS     = 11;
  localparam int PX_BITS    = $clog2(FP);
  localparam int TAG_BITS   = 8 + V_BITS;

  if (FP % 16 != 0 || 3 * FP > H_ACTIVE || 2 * FP > V_ACTIVE || X0 % 2 != 0
      || SEG_WORDS > 256 || V_TOTAL > 2048 || V_SYNC + V_BACK < 2) begin : bad_layout
    $error("vout_raster: layout does not fit the raster");
  end

  // run the raster

  logic [H_BITS-1:0] h, h_next;
  logic [V_BITS-1:0] v;
  logic              line_start, frame_switch;

  assign h_next       = (h == H_BITS'(H_TOTAL - 1)) ? '0 : h + 1'b1;
  assign line_start   = h == '0;
  assign frame_switch = h == H_BITS'(HS_START) && v == V_BITS'(VS_LINE);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      h <= '0;
      v <= V_BITS'(V_ACTIVE);
    end else begin
      h <= h_next;
      if (h == H_BITS'(H_TOTAL - 1))
        v <= (v == V_BITS'(V_TOTAL - 1)) ? '0 : v + 1'b1;
    end

  logic active, hsync, vsync;
  logic layout_h, layout_v;

  assign active   = h < H_BITS'(H_ACTIVE) && v < V_BITS'(V_ACTIVE);
  assign hsync    = h >= H_BITS'(HS_START) && h < H_BITS'(HS_START + H_SYNC);
  assign vsync    = (v == V_BITS'(VS_LINE) && h >= H_BITS'(HS_START))
                 || (v > V_BITS'(VS_LINE) && v < V_BITS'(VS_LINE + V_SYNC))
                 || (v == V_BITS'(VS_LINE + V_SYNC) && h < H_BITS'(HS_START));
  assign layout_h = h >= H_BITS'(X0) && h < H_BITS'(X0 + 3 * FP);
  assign layout_v = v >= V_BITS'(Y0) && v < V_BITS'(Y0 + 2 * FP);

  // face slot and pixel inside the slot
  logic [1:0]         slot;
  logic [PX_BITS-1:0] slot_pixel;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot       <= '0;
      slot_pixel <= '0;
    end else if (h_next == H_BITS'(X0)) begin
      slot       <= '0;
      slot_pixel <= '0;
    end else if (layout_h) begin
      if (slot_pixel == PX_BITS'(FP - 1)) begin
        slot       <= slot + 1'b1;
        slot_pixel <= '0;
      end else begin
        slot_pixel <= slot_pixel + 1'b1;
      end
    end

  // take the face buffer at VSYNC

  logic       taken_valid, taken;
  logic       shown_valid, shown;
  logic [7:0] frame;

  logic after_reset;

  // Show background in the first frame after a reset and for the rest of a
  // frame whose port was aborted, because its lines may be lost.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      taken_valid <= 1'b0;
      taken       <= 1'b0;
      shown_valid <= 1'b0;
      shown       <= 1'b0;
      frame       <= '0;
      after_reset <= 1'b1;
    end else begin
      if (finished_valid) begin
        taken_valid <= finished_data[1];
        taken       <= finished_data[0];
      end
      if (frame_switch) begin
        shown_valid <= taken_valid && !after_reset;
        shown       <= taken;
        frame       <= frame + 1'b1;
        after_reset <= 1'b0;
      end else if (abort) begin
        shown_valid <= 1'b0;
      end
    end

  // publish the display state once per line
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      snapshot_valid <= 1'b0;
      snapshot_data  <= '0;
    end else if (snapshot_valid) begin
      if (snapshot_ready) snapshot_valid <= 1'b0;
    end else if (line_start) begin
      snapshot_valid <= 1'b1;
      snapshot_data  <= {frame, v, shown_valid, shown, taken_valid, taken};
    end

  // fetch one line ahead of the scan

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_PREPARE,
    FETCH_ISSUE
  } fetch_state_t;

  fetch_state_t       fetch;
  logic               pending_valid;
  logic [V_BITS-1:0]  pending_line;
  logic [V_BITS-1:0]  target;
  logic               target_layout;
  logic [TAG_BITS-1:0] fetch_tag;
  logic [11:0]        fetch_index;
  logic [23:0]        fetch_addend, fetch_product;
  logic [23:0]        face_addr, fetch_addr;
  logic [9:0]         seg_left;
  logic [1:0]         fetch_slot;
  logic [9:0]         page_left, chunk;
  logic               record_push, record_pop, record_full, record_empty;
  logic [TAG_BITS-1:0] record_head;

  assign target        = (v == V_BITS'(V_TOTAL - 1)) ? '0 : v + 1'b1;
  assign target_layout = target >= V_BITS'(Y0) && target < V_BITS'(Y0 + 2 * FP);

  // A request that has not started by the next line start is replaced, so
  // the fetch never falls more than one line behind.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending_valid <= 1'b0;
      pending_line  <= '0;
    end else if (line_start) begin
      pending_valid <= target_layout && shown_valid;
      pending_line  <= target;
    end else if (fetch == FETCH_IDLE && !record_full && !abort) begin
      pending_valid <= 1'b0;
    end

  assign page_left = 10'd512 - 10'(fetch_addr[8:0]);
  assign chunk     = (seg_left < page_left) ? seg_left : page_left;

  assign cmd_stride = 9'd8;
  assign cmd_addr   = fetch_addr;
  assign cmd_count  = 7'(chunk >> 3);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fetch         <= FETCH_IDLE;
      fetch_tag     <= '0;
      fetch_index   <= '0;
      fetch_addend  <= '0;
      fetch_product <= '0;
      face_addr     <= '0;
      fetch_addr    <= '0;
      seg_left      <= '0;
      fetch_slot    <= '0;
      cmd_valid     <= 1'b0;
    end else if (abort) begin
      // give up the line, the port is closing
      fetch     <= FETCH_IDLE;
      cmd_valid <= 1'b0;
    end else begin
      case (fetch)
        FETCH_IDLE:
          if (pending_valid && !record_full && !line_start) begin
            fetch         <= FETCH_PREPARE;
            fetch_tag     <= {frame, pending_line};
            fetch_addend  <= 24'(SEG_WORDS);
            fetch_product <= '0;
            if (pending_line >= V_BITS'(Y0 + FP))
              fetch_index <= 12'(pending_line - V_BITS'(Y0 + FP)) + 12'(3 * FP);
            else
              fetch_index <= 12'(pending_line - V_BITS'(Y0));
          end
        // Multiply by shift and add, one index bit per cycle, to keep the
        // multipliers for the lanes.
        FETCH_PREPARE:
          if (fetch_index != '0) begin
            if (fetch_index[0]) fetch_product <= fetch_product + fetch_addend;
            fetch_index  <= fetch_index >> 1;
            fetch_addend <= fetch_addend << 1;
          end else begin
            fetch      <= FETCH_ISSUE;
            face_addr  <= (shown ? 24'h400000 : 24'h300000) + fetch_product;
            fetch_addr <= (shown ? 24'h400000 : 24'h300000) + fetch_product;
            seg_left   <= 10'(SEG_WORDS);
            fetch_slot <= '0;
            cmd_valid  <= 1'b1;
          end
        FETCH_ISSUE:
          if (cmd_ready) begin
            if (seg_left != chunk) begin
              fetch_addr <= fetch_addr + 24'(chunk);
              seg_left   <= seg_left - chunk;
            end else if (fetch_slot != 2'd2) begin
              face_addr  <= face_addr + 24'(FACE_WORDS);
              fetch_addr <= face_addr + 24'(FACE_WORDS);
              seg_left   <= 10'(SEG_WORDS);
              fetch_slot <= fetch_slot + 1'b1;
            end else begin
              fetch     <= FETCH_IDLE;
              cmd_valid <= 1'b0;
            end
          end
        default: fetch <= FETCH_IDLE;
      endcase
    end

  // track lines in flight in command order

  localparam int RECORDS = 4;

  logic [RECORDS-1:0][TAG_BITS-1:0] records;
  logic [1:0]          record_write, record_read;
  logic [2:0]          record_count;

  assign record_push  = fetch == FETCH_PREPARE && fetch_index == '0 && !abort;
  assign record_full  = record_count == 3'(RECORDS);
  assign record_empty = record_count == '0;
  assign record_head  = records[record_read];

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      record_write <= '0;
      record_read  <= '0;
      record_count <= '0;
    end else if (abort) begin
      record_write <= '0;
      record_read  <= '0;
      record_count <= '0;
    end else begin
      record_write <= record_write + 2'(record_push);
      record_read  <= record_read + 2'(record_pop);
      record_count <= record_count + 3'(record_push) - 3'(record_pop);
    end

  always_ff @(posedge clk)
    if (record_push) records[record_write] <= fetch_tag;

  // store returned words

  logic [1:0]          return_slot;
  logic [SEG_BITS-1:0] return_word;
  logic                return_last;
  logic                return_write;
  logic [1:0]          ready_valid;
  logic [TAG_BITS-1:0] ready_tag [2];

  assign rd_ready     = 1'b1;
  assign return_write = rd_valid && !record_empty && !abort;
  assign return_last  = return_slot == 2'd2 && return_word == SEG_BITS'(SEG_WORDS - 1);
  assign record_pop   = return_write && return_last;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      return_slot <= '0;
      return_word <= '0;
      ready_valid <= '0;
      ready_tag[0] <= '0;
      ready_tag[1] <= '0;
    end else if (abort) begin
      return_slot <= '0;
      return_word <= '0;
    end else if (return_write) begin
      if (return_word == SEG_BITS'(SEG_WORDS - 1)) begin
        return_word <= '0;
        return_slot <= return_last ? 2'd0 : return_slot + 1'b1;
      end else begin
        return_word <= return_word + 1'b1;
      end

      // mark the half ready once the whole line is in
      if (return_last) begin
        ready_valid[record_head[0]] <= 1'b1;
        ready_tag[record_head[0]]   <= record_head;
      end
    end

  // scan out

  logic        line_match, line_show, show;
  logic [31:0] buffer_word;

  assign line_match = ready_valid[v[0]] && ready_tag[v[0]] == {frame, v};
  assign show       = shown_valid && layout_v && layout_h
                   && (h == H_BITS'(X0) ? line_match : line_show);

  // decide the whole line at its first layout pixel
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      line_show <= 1'b0;
      underruns <= '0;
    end else if (h == H_BITS'(X0)) begin
      line_show <= line_match;
      if (shown_valid && layout_v && !line_match && underruns != '1)
        underruns <= underruns + 1'b1;
    end

  cell_sram_1r1w #(
    .DEPTH (2 * 4 * (1 << SEG_BITS)),
    .WIDTH (32)
  ) line_buffer (
    .clk           (clk),
    .write_enable  (return_write),
    .write_address ({record_head[0], return_slot, return_word}),
    .write_data    (rd_data),
    .read_enable   (show),
    .read_address  ({v[0], slot, slot_pixel[PX_BITS-1:1]}),
    .read_data     (buffer_word)
  );

  // align the controls with the buffer read
  logic        active_q, hsync_q, vsync_q, show_q, odd_q;
  logic [15:0] pixel;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      active_q <= 1'b0;
      hsync_q  <= 1'b0;
      vsync_q  <= 1'b0;
      show_q   <= 1'b0;
      odd_q    <= 1'b0;
    end else begin
      active_q <= active;
      hsync_q  <= hsync;
      vsync_q  <= vsync;
      show_q   <= show;
      odd_q    <= slot_pixel[0];
    end

  assign pixel = !show_q ? 16'h1080 : odd_q ? buffer_word[31:16] : buffer_word[15:0];

  io_output_reg #(.WIDTH(19)) pins (
    .clk (clk),
    .d   ({vsync_q, hsync_q, active_q, pixel}),
    .pad ({vout_vsync, vout_hsync, vout_de, vout_data})
  );

  // Invert the forwarded clock, so the sink's rising edge falls half a
  // period after the data change.
  io_clock_out #(.INVERT(1'b1)) clock_pin (
    .clk (clk),
    .pad (vout_clk)
  );

endmodule
