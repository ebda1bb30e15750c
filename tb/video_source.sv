// Video source
`timescale 1ns/1ps

module video_source #(
  parameter int W = 1920,
  parameter int H = 960,
  parameter int H_ACTIVE = 1920,
  parameter int H_FRONT = 88,
  parameter int H_SYNC = 44,
  parameter int H_BACK = 148,
  parameter int V_ACTIVE = 1080,
  parameter int V_FRONT = 4,
  parameter int V_SYNC = 5,
  parameter int V_BACK = 36
) (
  output logic        vin_clk,
  output logic [15:0] vin_data,
  output logic        vin_de,
  output logic        vin_hsync,
  output logic        vin_vsync
);

  localparam int FIRST_LINE = (V_ACTIVE - H) / 2;
  localparam int LEFT = (H_ACTIVE - W) / 2;

  real ppm = 0.0;
  bit cable_in = 1;
  int unsigned frames_sent = 0;
  realtime frame_started = 0.0;

  // Frame numbering. With frame_numbered set, bits 23:16 of every source word
  // carry the low byte of frame_number, as in the framenum pattern of the
  // model, and frame_log keeps the number, the time of the last source pixel
  // and the completeness of every frame begun.
`ifndef __ICARUS__
  typedef struct {
    int unsigned number;
    realtime     started;
    realtime     finished;
    bit          complete;
  } frame_record_t;
`endif

  bit frame_numbered = 0;
  int unsigned frame_number = 0;
`ifndef __ICARUS__
  frame_record_t frame_log [$];
`endif

  logic [31:0] frame [W * H / 2];

  function automatic void load(input string file);
    $readmemh(file, frame);
    $display("video_source: %0dx%0d frame from %s in a %0dx%0d raster", W, H, file,
             H_ACTIVE + H_FRONT + H_SYNC + H_BACK, V_ACTIVE + V_FRONT + V_SYNC + V_BACK);
  endfunction

  // pull the cable for a while, then start again at a frame boundary
  task automatic pull_cable(input realtime duration);
    cable_in = 0;
    #(duration);
    cable_in = 1;
  endtask

  // Send the next instance of source line `line` with `pixels` fewer
  // pixels. DE falls early, so the active line is short as well.
  int short_line = 0;
  int short_pixels = 0;

  task automatic shorten_line(input int line, input int pixels);
    short_line = line;
    short_pixels = pixels;
  endtask

  function automatic logic [15:0] pixel(input int x, input int y);
    logic [31:0] word;
    word = frame[(y * W + x) / 2];
    if (frame_numbered) word[23:16] = frame_number[7:0];
    return x[0] ? {word[31:24], word[23:16]} : {word[15:8], word[7:0]};
  endfunction

  // clock
  initial begin
    vin_clk = 0;
    forever begin
      real half;
      half = 1000.0 / 74.25 / 2.0 * (1.0 - ppm * 1e-6);
      if (cable_in) begin
        #(half) vin_clk = 1;
        #(half) vin_clk = 0;
      end else begin
        vin_clk = 0;
        #(2.0 * half);
      end
    end
  end

  // raster, driven on the falling edge: sync and back porch, active, front porch
  initial begin
    vin_data = 16'h0000;
    vin_de = 0;
    vin_hsync = 0;
    vin_vsync = 0;
    forever begin
`ifndef __ICARUS__
      frame_record_t record;
`endif
      bit shortened;
      frame_started = $realtime;
      shortened = 0;
`ifndef __ICARUS__
      record.number = frame_number;
      record.started = frame_started;
      record.finished = 0.0;
      record.complete = 0;
`endif
      for (int line = 0; line < V_SYNC + V_BACK + V_ACTIVE + V_FRONT && cable_in; line++) begin
        int active_line, active_end;
        active_line = line - V_SYNC - V_BACK;
        active_end = H_ACTIVE;
        if (short_pixels != 0 && active_line - FIRST_LINE == short_line) begin
          active_end = LEFT + W - short_pixels;
          short_pixels = 0;
          shortened = 1;
        end
        for (int column = 0; column < H_ACTIVE + H_FRONT + H_SYNC + H_BACK && cable_in; column++) begin
          @(negedge vin_clk or negedge cable_in);
          if (!cable_in) break;
          vin_vsync <= line < V_SYNC;
          vin_hsync <= column >= H_ACTIVE + H_FRONT && column < H_ACTIVE + H_FRONT + H_SYNC;
          if (active_line >= 0 && active_line < V_ACTIVE && column < active_end) begin
            int x, y;
            x = column - LEFT;
            y = active_line - FIRST_LINE;
            vin_de <= 1;
            vin_data <= (x >= 0 && x < W && y >= 0 && y < H) ? pixel(x, y) : 16'h1080;
`ifndef __ICARUS__
            if (x == W - 1 && y == H - 1) record.finished = $realtime;
`endif
          end else begin
            vin_de <= 0;
            vin_data <= 16'h0000;
          end
        end
      end
`ifndef __ICARUS__
      record.complete = cable_in && !shortened;
      frame_log.push_back(record);
`endif
      frame_number++;
      if (cable_in) frames_sent++;
      else begin
        // a pulled cable leaves the pulled-down pins idle
        vin_de <= 0;
        vin_hsync <= 0;
        vin_vsync <= 0;
        vin_data <= 16'h0000;
        wait (cable_in);
      end
    end
  end

endmodule
