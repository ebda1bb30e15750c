// Video-in capture

module vin_capture #(
  parameter int W    = 1920,
  parameter int H    = 960,
  parameter int TW   = 16,
  parameter int TH   = 16,
  parameter int VACT = 1080,
  // 512 words cover a 12.1 us wait for a grant, against a worst case of 8.7 us
  parameter int FIFO_DEPTH_LOG2 = 9
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] vin_data,
  input  logic        vin_de,
  input  logic        vin_vsync,

  input  logic        buffer_valid,
  input  logic [1:0]  buffer_id,

  output logic        report_valid,
  input  logic        report_ready,
  output logic [10:0] report_data,
  output logic [15:0] overflows,
  output logic [1:0]  capture_now,

  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [23:0] cmd_addr,
  output logic [6:0]  cmd_count,
  output logic [8:0]  cmd_stride,
  output logic        wr_valid,
  input  logic        wr_ready,
  output logic [31:0] wr_data,
  input  logic        wr_done,
  input  logic        abort
);

  localparam int V0        = (VACT - H) / 2;
  localparam int TWW       = TW / 2;
  localparam int TX        = W / TW;
  localparam int TS        = TWW * TH;
  localparam int TPP       = 512 / TS;
  localparam int TS_LOG2   = $clog2(TS);
  localparam int TPP_BITS  = $clog2(TPP) + 1;
  localparam int TILES     = TX * (H / TH);
  localparam int TILE_BITS = $clog2(TILES + 1);
  localparam int X_BITS    = $clog2(TX + 1);
  localparam int Y_BITS    = $clog2(H + 1);
  localparam int PX_BITS   = $clog2(W + 2);
  localparam int LINE_BITS = $clog2(VACT + 2);

  if (TWW != 8 || TS > 512 || (1 << TS_LOG2) != TS || W % TW != 0 || H % TH != 0
      || VACT < H) begin : bad_geometry
    $error("vin_capture: needs 16-pixel tiles of at most one page and H <= VACT");
  end

  // register the pins

  logic [15:0] pin_data, data_q;
  logic        pin_de, pin_vsync;
  logic        de_q, de_prev, vsync_q, vsync_prev;

  io_input_reg #(.WIDTH(18)) pins (
    .clk (clk),
    .pad ({vin_vsync, vin_de, vin_data}),
    .q   ({pin_vsync, pin_de, pin_data})
  );

  always_ff @(posedge clk) data_q <= pin_data;

  // Start with VSYNC seen high, so a frame already under way at reset
  // release is skipped.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      de_q       <= 1'b0;
      de_prev    <= 1'b0;
      vsync_q    <= 1'b1;
      vsync_prev <= 1'b1;
    end else begin
      de_q       <= pin_de;
      de_prev    <= de_q;
      vsync_q    <= pin_vsync;
      vsync_prev <= vsync_q;
    end

  logic vsync_rise, de_fall;
  assign vsync_rise = vsync_q && !vsync_prev;
  assign de_fall    = de_prev && !de_q;

  // count lines and pixels

  logic [LINE_BITS-1:0] line;
  logic [PX_BITS-1:0]   pixel;
  logic                 source_line;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      line  <= '0;
      pixel <= '0;
    end else begin
      if (vsync_rise)
        line <= '0;
      else if (de_fall && line != '1)
        line <= line + 1'b1;

      if (!de_q)
        pixel <= '0;
      else if (pixel != '1)
        pixel <= pixel + 1'b1;
    end

  assign source_line = line >= LINE_BITS'(V0) && line < LINE_BITS'(V0 + H);

  // pair the pixels

  logic        capture_on;
  logic [15:0] first_pixel;
  logic        push, fifo_full;
  logic [31:0] push_word;

  always_ff @(posedge clk)
    if (de_q && !pixel[0]) first_pixel <= data_q;

  assign push      = capture_on && de_q && source_line && pixel[0] && pixel < PX_BITS'(W);
  assign push_word = {data_q, first_pixel};

  // write each page of a line

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_COMMAND,
    ENGINE_DATA,
    ENGINE_HALT
  } engine_state_t;

  engine_state_t          engine;
  logic [Y_BITS-1:0]      engine_line;
  logic [X_BITS-1:0]      engine_tile;
  logic [TILE_BITS-1:0]   row_tile;
  logic [$clog2(TH)-1:0]  tile_line;
  logic [1:0]             engine_buffer;
  logic [9:0]             beats_left;
  logic [1:0]             buffer_next;
  logic                   frame_open, frame_ok;
  logic [X_BITS-1:0]      command_tiles;
  logic                   engine_flush;
  logic                   engine_go;
  logic                   fifo_valid, fifo_pop;
  logic [FIFO_DEPTH_LOG2+1:0] fifo_level;

  // tiles of the next command: up to the page end or the line end
  logic [TILE_BITS-1:0] tile_index;
  logic [TPP_BITS-1:0]  page_tiles;
  logic [X_BITS-1:0]    line_tiles, next_tiles;
  logic [23:0]          next_addr;

  assign tile_index = row_tile + TILE_BITS'(engine_tile);
  assign page_tiles = TPP_BITS'(TPP) - TPP_BITS'(tile_index & TILE_BITS'(TPP - 1));
  assign line_tiles = X_BITS'(TX) - engine_tile;
  assign next_tiles = (X_BITS'(page_tiles) < line_tiles) ? X_BITS'(page_tiles) : line_tiles;
  assign next_addr  = (24'(engine_buffer) << 20)
                    + (24'(tile_index) << TS_LOG2)
                    + 24'(tile_line) * 24'(TWW);

  assign engine_go = engine == ENGINE_IDLE && engine_line != Y_BITS'(H)
                  && fifo_level >= (FIFO_DEPTH_LOG2+2)'(next_tiles) * (FIFO_DEPTH_LOG2+2)'(TWW);

  assign cmd_stride = 9'(TS);
  assign wr_valid   = engine == ENGINE_DATA && fifo_valid;
  assign fifo_pop   = wr_valid && wr_ready;


  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      engine        <= ENGINE_IDLE;
      engine_line   <= Y_BITS'(H);
      engine_tile   <= '0;
      row_tile      <= '0;
      tile_line     <= '0;
      engine_buffer <= '0;
      beats_left    <= '0;
      command_tiles <= '0;
      cmd_valid     <= 1'b0;
      cmd_addr      <= '0;
      cmd_count     <= '0;
    end else if (engine_flush) begin
      engine        <= ENGINE_IDLE;
      engine_line   <= '0;
      engine_tile   <= '0;
      row_tile      <= '0;
      tile_line     <= '0;
      engine_buffer <= buffer_next;
      cmd_valid     <= 1'b0;
    end else if (abort && engine != ENGINE_IDLE) begin
      // drop a command that was not taken, the port is closing
      engine    <= ENGINE_HALT;
      cmd_valid <= 1'b0;
    end else begin
      case (engine)
        ENGINE_IDLE:
          if (engine_go && frame_open && frame_ok) begin
            engine        <= ENGINE_COMMAND;
            cmd_valid     <= 1'b1;
            cmd_addr      <= next_addr;
            cmd_count     <= 7'(next_tiles);
            command_tiles <= next_tiles;
            beats_left    <= 10'(next_tiles) * 10'(TWW);
          end
        ENGINE_COMMAND:
          if (cmd_ready) begin
            engine    <= ENGINE_DATA;
            cmd_valid <= 1'b0;
          end
        ENGINE_DATA:
          if (fifo_pop) begin
            beats_left <= beats_left - 1'b1;
            if (beats_left == 10'd1) begin
              engine <= ENGINE_IDLE;

              // step to the next command or line
              if (engine_tile + command_tiles == X_BITS'(TX)) begin
                engine_tile <= '0;
                engine_line <= engine_line + 1'b1;
                tile_line   <= tile_line + 1'b1;
                if (tile_line == $clog2(TH)'(TH - 1))
                  row_tile <= row_tile + TILE_BITS'(TX);
              end else begin
                engine_tile <= engine_tile + command_tiles;
              end
            end
          end
        default: ;
      endcase
    end

  video_line_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (FIFO_DEPTH_LOG2)
  ) line_fifo (
    .clk       (clk),
    .rst       (rst),
    .flush     (engine_flush),
    .push      (push),
    .push_data (push_word),
    .full      (fifo_full),
    .level     (fifo_level),
    .out_valid (fifo_valid),
    .out_ready (fifo_pop),
    .out_data  (wr_data)
  );

  // count frames lost to a full line FIFO, at most one per frame
  always_ff @(posedge clk or posedge rst)
    if (rst)                                          overflows <= '0;
    else if (push && fifo_full && overflows != '1) overflows <= overflows + 1'b1;

  // count writes in flight

  logic [7:0] outstanding;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      outstanding <= '0;
    else if (abort)
      outstanding <= '0;
    else
      outstanding <= outstanding + 8'(cmd_valid && cmd_ready)
                   - 8'(wr_done && outstanding != '0);

  // open, finish and report frames

  logic       buffer_known;
  logic [1:0] buffer_latest;
  logic       restart_pending;
  logic       buffer_next_ok;
  logic       source_seen;
  logic [7:0] frame_number;
  logic       frame_bad, frame_done;

  // keep the newest buffer id from the core
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      buffer_known  <= 1'b0;
      buffer_latest <= 2'd3;
    end else if (buffer_valid) begin
      buffer_known  <= 1'b1;
      buffer_latest <= buffer_id;
    end

  assign engine_flush = restart_pending && (engine == ENGINE_IDLE || engine == ENGINE_HALT);

  assign frame_bad = (push && fifo_full)
                  || (capture_on && de_q && source_line && pixel >= PX_BITS'(W))
                  || (capture_on && de_fall && source_line && pixel != PX_BITS'(W))
                  || abort;

  // the buffer of the frame under way, 3 with no frame open
  assign capture_now = frame_open ? engine_buffer : 2'd3;

  assign frame_done = frame_open && frame_ok && engine == ENGINE_IDLE
                   && engine_line == Y_BITS'(H) && outstanding == '0
                   && !(cmd_valid && cmd_ready) && !engine_flush;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      frame_open      <= 1'b0;
      frame_ok        <= 1'b0;
      capture_on      <= 1'b0;
      source_seen     <= 1'b0;
      restart_pending <= 1'b0;
      buffer_next_ok  <= 1'b0;
      buffer_next     <= '0;
      frame_number    <= '0;
      report_valid    <= 1'b0;
      report_data     <= '0;
    end else begin
      if (report_valid && report_ready)
        report_valid <= 1'b0;

      if (de_q && source_line)
        source_seen <= 1'b1;

      if (frame_bad) begin
        frame_ok   <= 1'b0;
        capture_on <= 1'b0;
      end

      // report a finished frame
      if (frame_done) begin
        frame_open <= 1'b0;
        if (!report_valid) begin
          report_valid <= 1'b1;
          report_data  <= {1'b1, engine_buffer, frame_number};
        end
      end

      // close the frame under way and take the buffer for the next one
      if (vsync_rise) begin
        if (frame_open && !frame_done) begin
          frame_open <= 1'b0;
          if (!report_valid) begin
            report_valid <= 1'b1;
            report_data  <= {1'b0, engine_buffer, frame_number};
          end
        end
        capture_on      <= 1'b0;
        source_seen     <= 1'b0;
        restart_pending <= 1'b1;
        buffer_next_ok  <= buffer_known && buffer_latest != 2'd3;
        buffer_next     <= buffer_latest;
      end

      // open the frame once the engine is flushed and no source line was missed
      if (engine_flush && !vsync_rise) begin
        restart_pending <= 1'b0;
        if (buffer_next_ok && !source_seen && !(de_q && source_line)) begin
          frame_open   <= 1'b1;
          frame_ok     <= 1'b1;
          capture_on   <= 1'b1;
          frame_number <= frame_number + 1'b1;
        end
      end
    end

endmodule
