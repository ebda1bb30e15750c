// Video sink
`timescale 1ns/1ps

module video_sink #(
  parameter int FP = 496,
  parameter int H_ACTIVE = 1920,
  parameter int V_ACTIVE = 1080,
  parameter int H_FRONT = 88,
  parameter int H_SYNC = 44,
  parameter int H_BACK = 148,
  parameter int V_FRONT = 4,
  parameter int V_SYNC = 5,
  parameter int V_BACK = 36,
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

  // Face sets of a frame-numbered source. Each set holds the model faces of
  // one source frame. A frame shows a set when every layout pixel equals it,
  // and shows it in part when its pixels equal the set up to a point and are
  // background after it. shown_sets gives the set number of every classified
  // frame (-1 for none), shown_kinds its kind and shown_starts its VSYNC.
  localparam int FACE_WORDS = 6 * FP * FP / 2;

  int unsigned set_count = 0;
  int set_numbers [$];
  logic [31:0] set_words [];
  logic [31:0] set_buffer [FACE_WORDS];
  int full_candidates [$], partial_candidates [$];
  int unsigned set_layout_pixels = 0;
  bit set_seen_background = 0, set_order_broken = 0;
  int shown_sets [$];
  frame_kind_t shown_kinds [$];
  realtime shown_starts [$];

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

  function automatic void load_face_set(input int number, input string file);
    set_buffer = '{default: 32'h0};
    $readmemh(file, set_buffer);
    set_words = new[(set_count + 1) * FACE_WORDS](set_words);
    foreach (set_buffer[k]) set_words[set_count * FACE_WORDS + k] = set_buffer[k];
    set_numbers.push_back(number);
    set_count++;
  endfunction

  // flip the low byte of one expected word, in the faces and every set
  function automatic void corrupt_word(input int index);
    faces[index] ^= 32'h0000_0001;
    for (int k = 0; k < set_count; k++) set_words[k * FACE_WORDS + index] ^= 32'h0000_0001;
  endfunction

  function automatic logic [15:0] set_expected(input int set, input int face, input int i, input int j);
    logic [31:0] word;
    word = set_words[set * FACE_WORDS + (face * FP + j) * FP / 2 + i / 2];
    return i[0] ? {word[31:24], word[23:16]} : {word[15:8], word[7:0]};
  endfunction

  function automatic void start_sets();
    full_candidates.delete();
    partial_candidates.delete();
    for (int k = 0; k < set_count; k++) begin
      full_candidates.push_back(k);
      partial_candidates.push_back(k);
    end
    set_layout_pixels = 0;
    set_seen_background = 0;
    set_order_broken = 0;
  endfunction

  // drop the sets that a layout pixel rules out
  function automatic void match_sets(input logic [15:0] data, input int face, input int i, input int j);
    set_layout_pixels++;
    for (int k = full_candidates.size() - 1; k >= 0; k--)
      if (data !== set_expected(full_candidates[k], face, i, j)) full_candidates.delete(k);
    if (data === BACKGROUND) begin
      set_seen_background = 1;
    end else begin
      if (set_seen_background) set_order_broken = 1;
      for (int k = partial_candidates.size() - 1; k >= 0; k--)
        if (data !== set_expected(partial_candidates[k], face, i, j)) partial_candidates.delete(k);
    end
  endfunction

  function automatic frame_kind_t record_set(input frame_kind_t kind);
    int shown;
    frame_kind_t shown_kind;
    shown = -1;
    shown_kind = kind;
    if (set_count != 0) begin
      if (set_layout_pixels == 6 * FP * FP && full_candidates.size() == 1) begin
        shown = set_numbers[full_candidates[0]];
        shown_kind = FACE_FRAME;
      end else if (layout_background == 6 * FP * FP) begin
        shown_kind = BACKGROUND_FRAME;
      end else if (!set_order_broken && partial_candidates.size() == 1) begin
        shown = set_numbers[partial_candidates[0]];
        shown_kind = PARTIAL_FRAME;
      end else begin
        shown_kind = BAD_FRAME;
      end
    end
    shown_sets.push_back(shown);
    shown_kinds.push_back(shown_kind);
    shown_starts.push_back(vsync_time);
    return shown_kind;
  endfunction

  function automatic bit is_face(input frame_kind_t kind);
    return kind == FACE_FRAME;
  endfunction

  function automatic bit is_partial(input frame_kind_t kind);
    return kind == PARTIAL_FRAME;
  endfunction

  function automatic bit is_background(input frame_kind_t kind);
    return kind == BACKGROUND_FRAME;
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

    // with face sets loaded, the sets decide the kind
    if (set_count != 0) kind = record_set(kind);
    else void'(record_set(kind));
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
    if (set_count != 0 && shown_sets[shown_sets.size() - 1] >= 0)
      $display("video_sink: frame %0d at %0.1f us is %s of source frame %0d", frames, vsync_time / 1000.0,
               kind_name(kind), shown_sets[shown_sets.size() - 1]);
    else if (set_count != 0)
      $display("video_sink: frame %0d at %0.1f us is %s", frames, vsync_time / 1000.0, kind_name(kind));
    else
      $display("video_sink: frame %0d at %0.1f us is %s (%0d matching, %0d background, %0d other in the layout)",
               frames, vsync_time / 1000.0, kind_name(kind), layout_match, layout_background, layout_other);
  endtask

  // Sync timing at the pins, in vout_clk rising edges. A line begins at the
  // HSYNC leading edge and VSYNC rises with the HSYNC that begins the first
  // sync line (CEA-861 format 34), so DE rises V_SYNC + V_BACK lines and
  // H_SYNC + H_BACK clocks after VSYNC and falls V_FRONT lines and H_FRONT
  // clocks before it.
  localparam int H_TOTAL = H_ACTIVE + H_FRONT + H_SYNC + H_BACK;
  localparam int VSYNC_TO_DE = (V_SYNC + V_BACK) * H_TOTAL + H_SYNC + H_BACK;
  localparam int DE_TO_VSYNC = V_FRONT * H_TOTAL + H_FRONT;
  localparam int VSYNC_CLOCKS = V_SYNC * H_TOTAL;
  localparam int TIMING_REPORTS = 5;

  typedef struct {
    int vsync_to_de, vsync_clocks, de_to_vsync;
    bit rise_on_hsync, fall_on_hsync;
  } sync_timing_t;

  sync_timing_t    timing, first_timing;
  longint unsigned pin_clocks = 0, vsync_rise_clock = 0, de_fall_clock = 0;
  realtime         timing_start = 0.0;
  bit              timing_open = 0, de_seen = 0, de_fell = 0;
  bit              de_pin = 0, hsync_pin = 0, vsync_pin = 0;
  int unsigned     timed_frames = 0, timing_errors = 0, timing_cuts = 0;

  function automatic bit timing_differs(input sync_timing_t t);
    return t.vsync_to_de != VSYNC_TO_DE || t.de_to_vsync != DE_TO_VSYNC || t.vsync_clocks != VSYNC_CLOCKS ||
           !t.rise_on_hsync || !t.fall_on_hsync;
  endfunction

  function automatic string timing_text(input sync_timing_t t);
    return $sformatf("VSYNC to first DE %0d clocks, last DE to VSYNC %0d, VSYNC %0d clocks (%0.2f lines), edges %0s HSYNC",
                     t.vsync_to_de, t.de_to_vsync, t.vsync_clocks, real'(t.vsync_clocks) / H_TOTAL,
                     t.rise_on_hsync && t.fall_on_hsync ? "on" : "off");
  endfunction

  function automatic void close_timing();
    if (timed_frames == 0) first_timing = timing;
    timed_frames++;
    if (timing_differs(timing)) begin
      timing_errors++;
      if (timing_errors <= TIMING_REPORTS)
        $display("video_sink: TIMING frame from %0.1f us: %s", timing_start / 1000.0, timing_text(timing));
    end
  endfunction

  // Drop the frame under way at each edge of a video-out reset, because the
  // reset cuts the raster wherever it is.
  function automatic void cut_timing();
    if (timing_open) timing_cuts++;
    timing_open = 0;
    de_fell = 0;
  endfunction

  function automatic void report_timing();
    $display("video_sink: expected VSYNC to first DE %0d clocks, last DE to VSYNC %0d, VSYNC %0d lines, edges on HSYNC",
             VSYNC_TO_DE, DE_TO_VSYNC, V_SYNC);
    if (timed_frames != 0) $display("video_sink: measured %s", timing_text(first_timing));
    $display("video_sink: %0d frames timed, %0d differ, %0d cut by a video-out reset", timed_frames,
             timing_errors, timing_cuts);
  endfunction

  always @(posedge vout_clk) begin
    bit de_rise, hsync_rise, vsync_rise, vsync_fall;
    pin_clocks++;
    de_rise = vout_de && !de_pin;
    hsync_rise = vout_hsync && !hsync_pin;
    vsync_rise = vout_vsync && !vsync_pin;
    vsync_fall = !vout_vsync && vsync_pin;
    if (!vout_de && de_pin) begin
      de_fall_clock = pin_clocks;
      de_fell = 1;
    end
    de_pin = vout_de;
    hsync_pin = vout_hsync;
    vsync_pin = vout_vsync;

    // close the frame at the next VSYNC
    if (vsync_rise) begin
      if (timing_open) begin
        timing.de_to_vsync = de_fell && de_fall_clock > vsync_rise_clock ? int'(pin_clocks - de_fall_clock) : -1;
        close_timing();
      end
      timing = '{vsync_to_de: -1, vsync_clocks: -1, de_to_vsync: -1, rise_on_hsync: hsync_rise, fall_on_hsync: 0};
      vsync_rise_clock = pin_clocks;
      timing_start = $realtime;
      timing_open = 1;
      de_seen = 0;
    end
    if (vsync_fall && timing_open) begin
      timing.vsync_clocks = int'(pin_clocks - vsync_rise_clock);
      timing.fall_on_hsync = hsync_rise;
    end
    if (de_rise && timing_open && !de_seen) begin
      timing.vsync_to_de = int'(pin_clocks - vsync_rise_clock);
      de_seen = 1;
    end
  end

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
      if (set_count != 0) start_sets();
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
        if (set_count != 0) match_sets(vout_data, face, i, j);
        if (vout_data === expected(face, i, j) && vout_data !== BACKGROUND) begin
          layout_match++;
          if (seen_background_in_layout) faces_then_background = 0;
        end else if (vout_data === BACKGROUND) begin
          layout_background++;
          seen_background_in_layout = 1;
          if (vout_data === expected(face, i, j)) layout_match++;
        end else begin
          layout_other++;
          if (set_count == 0 && mismatches_reported < MISMATCH_LIMIT && background_frames + face_frames > 0) begin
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
