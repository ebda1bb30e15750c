// Video sink
`timescale 1ns/1ps

module video_sink #(
  parameter int FP = 496,
  parameter int H_ACTIVE = 1920,
  parameter int V_ACTIVE = 1080,
  parameter int MISMATCH_LIMIT = 10
) (
  input logic        vout_clk,
  input logic [15:0] vout_data,
  input logic        vout_de,
  input logic        vout_hsync,
  input logic        vout_vsync
);

  localparam int X0 = (H_ACTIVE - 3 * FP) / 2;
  localparam int Y0 = (V_ACTIVE - 2 * FP) / 2;
  localparam logic [15:0] BACKGROUND = 16'h1080;

  typedef enum int {EMPTY, BACKGROUND_FRAME, FACE_FRAME, PARTIAL_FRAME, BAD_FRAME} frame_kind_t;

  logic [31:0] faces [6 * FP * FP / 2];
  bit faces_loaded = 0;

  // frame statistics
  int unsigned frames = 0;
  int unsigned background_frames = 0, face_frames = 0, partial_frames = 0, bad_frames = 0;
  int unsigned raster_errors = 0;
  int unsigned first_face_frame = 0;
  int unsigned mismatches_reported = 0;
  frame_kind_t last_kind = EMPTY;
  frame_kind_t kinds [$];
  realtime vsync_time = 0.0;
  realtime vsync_times [$];

  // current frame
  int x = 0, y = -1;
  bit in_line = 0;
  int unsigned layout_match, layout_background, layout_other, outside_bad;
  int unsigned lines_seen, line_pixels;
  bit vsync_previous = 0;
  bit faces_then_background, seen_background_in_layout;

  function automatic void load_faces(input string file);
    $readmemh(file, faces);
    faces_loaded = 1;
    $display("video_sink: expected faces from %s, layout at (%0d, %0d)", file, X0, Y0);
  endfunction

  function automatic logic [15:0] expected(input int face, input int i, input int j);
    logic [31:0] word;
    word = faces[(face * FP + j) * FP / 2 + i / 2];
    return i[0] ? {word[31:24], word[23:16]} : {word[15:8], word[7:0]};
  endfunction

  function automatic frame_kind_t classify();
    int unsigned layout;
    layout = 6 * FP * FP;
    if (lines_seen == 0) return EMPTY;
    if (outside_bad != 0) return BAD_FRAME;
    if (layout_background == layout) return BACKGROUND_FRAME;
    if (layout_match == layout) return FACE_FRAME;
    if (layout_other == 0 && faces_then_background) return PARTIAL_FRAME;
    return BAD_FRAME;
  endfunction

  function automatic string kind_name(input frame_kind_t kind);
    case (kind)
      BACKGROUND_FRAME: return "background";
      FACE_FRAME:       return "faces";
      PARTIAL_FRAME:    return "faces then background";
      BAD_FRAME:        return "bad";
      default:          return "empty";
    endcase
  endfunction

  // Compare inside the sink, where the enum item is in scope. The same
  // comparison through a hierarchical enum reference failed under Verilator.
  function automatic bit first_frame_background();
    return kinds.size() > 0 && kinds[0] == BACKGROUND_FRAME;
  endfunction

  task automatic end_frame();
    frame_kind_t kind;
    kind = classify();
    if (kind == EMPTY) return;
    frames++;
    case (kind)
      BACKGROUND_FRAME: background_frames++;
      FACE_FRAME: begin
        face_frames++;
        if (first_face_frame == 0) first_face_frame = frames;
      end
      PARTIAL_FRAME: partial_frames++;
      default: bad_frames++;
    endcase
    if (lines_seen != V_ACTIVE) raster_errors++;
    kinds.push_back(kind);
    last_kind = kind;
    $display("video_sink: frame %0d at %0.1f us is %s (%0d matching, %0d background, %0d other in the layout)",
             frames, vsync_time / 1000.0, kind_name(kind), layout_match, layout_background, layout_other);
  endtask

  // sample on the rising edge of the forwarded clock
  always @(posedge vout_clk) begin
    if (vout_vsync && !vsync_previous) begin
      end_frame();
      vsync_time = $realtime;
      vsync_times.push_back(vsync_time);
      y = -1;
      layout_match = 0;
      layout_background = 0;
      layout_other = 0;
      outside_bad = 0;
      lines_seen = 0;
      faces_then_background = 1;
      seen_background_in_layout = 0;
    end
    vsync_previous = vout_vsync;

    if (vout_de) begin
      if (!in_line) begin
        y++;
        x = 0;
        lines_seen++;
        in_line = 1;
      end
      if (x >= X0 && x < X0 + 3 * FP && y >= Y0 && y < Y0 + 2 * FP) begin
        int face, i, j;
        face = (x - X0) / FP + 3 * ((y - Y0) / FP);
        i = (x - X0) % FP;
        j = (y - Y0) % FP;
        if (vout_data === expected(face, i, j) && vout_data !== BACKGROUND) begin
          layout_match++;
          if (seen_background_in_layout) faces_then_background = 0;
        end else if (vout_data === BACKGROUND) begin
          layout_background++;
          seen_background_in_layout = 1;
          if (vout_data === expected(face, i, j)) layout_match++;
        end else begin
          layout_other++;
          if (mismatches_reported < MISMATCH_LIMIT && background_frames + face_frames > 0) begin
            mismatches_reported++;
            $display("video_sink: MISMATCH face %0d pixel (%0d, %0d) at active (%0d, %0d): %h, expected %h",
                     face, i, j, x, y, vout_data, expected(face, i, j));
          end
        end
      end else if (vout_data !== BACKGROUND) begin
        outside_bad++;
      end
      x++;
    end else if (in_line) begin
      in_line = 0;
      if (x != H_ACTIVE) raster_errors++;
    end
  end

endmodule
