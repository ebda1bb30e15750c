// Video-out raster on a patterned memory port
`timescale 1ns/1ps

module vout_raster_test;

  localparam int H_ACTIVE = 160, H_FRONT = 8, H_SYNC = 8, H_BACK = 16;
  localparam int V_ACTIVE = 104, V_FRONT = 2, V_SYNC = 2, V_BACK = 4;
  localparam int FP = 48;
  localparam int H_TOTAL = H_ACTIVE + H_FRONT + H_SYNC + H_BACK;
  localparam int V_TOTAL = V_ACTIVE + V_FRONT + V_SYNC + V_BACK;
  localparam int HS_START = H_ACTIVE + H_FRONT;
  // Lines count from the first active line, and VSYNC rises with the HSYNC
  // that begins the first sync line, which lies in the last front porch line.
  localparam int VS_LINE = V_ACTIVE + V_FRONT - 1;
  localparam int VSYNC_TO_DE = (V_SYNC + V_BACK) * H_TOTAL + H_SYNC + H_BACK;
  localparam int DE_TO_VSYNC = V_FRONT * H_TOTAL + H_FRONT;
  localparam int X0 = (H_ACTIVE - 3 * FP) / 2;
  localparam int Y0 = (V_ACTIVE - 2 * FP) / 2;
  localparam int LINE_WORDS = FP / 2;
  localparam int FACE_WORDS = FP * FP / 2;
  localparam int FRAME_CYCLES = H_TOTAL * V_TOTAL;
  localparam logic [15:0] BACKGROUND = 16'h1080;

  // The pins show the internal raster this many cycles late at the sampling edge.
  localparam int PIN_DELAY = 2;

  logic clk = 0, rst = 1;
  always #6.734 clk = ~clk;

  wire        vout_clk, vout_de, vout_hsync, vout_vsync;
  wire [15:0] vout_data;
  logic       finished_valid = 0;
  logic [1:0] finished_data = 0;
  wire        snapshot_valid;
  logic       snapshot_ready = 0;
  wire [22:0] snapshot_data;
  wire [15:0] underruns;
  wire        cmd_valid;
  wire        cmd_ready;
  wire [23:0] cmd_addr;
  wire [6:0]  cmd_count;
  wire [8:0]  cmd_stride;
  logic       rd_valid = 0;
  wire        rd_ready;
  logic [31:0] rd_data = 0;
  logic       abort = 0;

  vout_raster #(
    .H_ACTIVE(H_ACTIVE), .H_FRONT(H_FRONT), .H_SYNC(H_SYNC), .H_BACK(H_BACK),
    .V_ACTIVE(V_ACTIVE), .V_FRONT(V_FRONT), .V_SYNC(V_SYNC), .V_BACK(V_BACK), .FP(FP)
  ) dut (
    .clk, .rst, .vout_clk, .vout_data, .vout_de, .vout_hsync, .vout_vsync,
    .finished_valid, .finished_data, .snapshot_valid, .snapshot_ready, .snapshot_data,
    .underruns, .cmd_valid, .cmd_ready, .cmd_addr, .cmd_count, .cmd_stride,
    .rd_valid, .rd_ready, .rd_data, .abort);

  int passed = 0, failed = 0;

  function automatic void check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // Every word carries its own address, and neither half can equal the
  // background pixel inside F0 or F1.
  function automatic logic [31:0] pattern(input logic [23:0] address);
    return {address[23:16] ^ 8'h5a, address[15:8], address[7:0], address[23:16] + 8'h21};
  endfunction

  function automatic logic [23:0] base(input logic id);
    return id ? 24'h400000 : 24'h300000;
  endfunction

  function automatic logic [15:0] face_pixel(input logic id, input int face, input int i, input int j);
    logic [31:0] word;
    word = pattern(base(id) + 24'((face * FP + j) * LINE_WORDS + i / 2));
    return i[0] ? word[31:16] : word[15:0];
  endfunction

  longint cycle = 0;

  // ---------------------------------------------------------------------
  // Memory port

  typedef struct {
    longint      due;
    logic [23:0] address;
  } beat_t;

  beat_t beats [$];
  logic  port_ready = 0;
  bit    stall = 0, always_ready = 0, abort_request = 0;
  int unsigned closed_cycles = 0;
  int unsigned commands = 0, command_errors = 0, buffer_errors = 0, split_errors = 0;
  int unsigned split_lines = 0, commands_in_reset = 0;
  bit          segment_open = 0;
  logic [23:0] segment_next, segment_end;
  longint      valid_since = -1, first_wait = -1;
  bit          watch_first = 0;

  // rst changes only on the falling edge, so this never races the sampling edge
  assign cmd_ready = port_ready && !rst;

  function automatic void accept_command();
    logic [23:0] last, page_end, command_end, expected_end, offset;
    logic        id;
    int          latency;
    commands++;

    // check the shape of the command
    last = cmd_addr + 24'((cmd_count - 1) * cmd_stride + 7);
    if (cmd_count == 0 || cmd_count > 64 || cmd_stride != 9'd8 || cmd_addr[2:0] != 0
        || last[23:9] != cmd_addr[23:9]) begin
      command_errors++;
      if (command_errors <= 5)
        $display("  bad command at %0.1f us: address %h, count %0d, stride %0d", $realtime / 1000.0,
                 cmd_addr, cmd_count, cmd_stride);
    end

    // check the buffer against the frame shown
    id = cmd_addr >= 24'h400000;
    if (cmd_addr < 24'h300000 || cmd_addr + 24'(cmd_count * 8) > base(id) + 24'(6 * FACE_WORDS)
        || (check_shown && (!current_shown[1] || id != current_shown[0]))) begin
      buffer_errors++;
      if (buffer_errors <= 5)
        $display("  command at %0.1f us reads %h while the frame shows %b", $realtime / 1000.0,
                 cmd_addr, current_shown);
    end

    // check that a face line splits only at a page boundary
    offset = (cmd_addr - base(id)) % LINE_WORDS;
    if (segment_open) begin
      if (cmd_addr != segment_next || cmd_addr[8:0] != 0) split_errors++;
    end else begin
      if (offset != 0) split_errors++;
      segment_end = cmd_addr - offset + 24'(LINE_WORDS);
    end
    page_end = {cmd_addr[23:9] + 15'd1, 9'd0};
    command_end = cmd_addr + 24'(cmd_count * 8);
    expected_end = (segment_end < page_end) ? segment_end : page_end;
    if (command_end != expected_end) begin
      split_errors++;
      if (split_errors <= 5)
        $display("  command at %h ends at %h, expected %h", cmd_addr, command_end, expected_end);
    end
    if (segment_open) split_lines++;
    segment_open = command_end < segment_end;
    segment_next = command_end;

    // queue the beats behind a random latency
    latency = $urandom_range(20, 6);
    for (int piece = 0; piece < cmd_count; piece++)
      for (int word = 0; word < 8; word++)
        beats.push_back('{cycle + latency, cmd_addr + 24'(piece * cmd_stride + word)});
  endfunction

  function automatic void drop_beats();
    beats.delete();
    segment_open = 0;
  endfunction

  // ---------------------------------------------------------------------
  // Finished buffer from the core, sent again every few cycles

  typedef struct {
    longint     cycle;
    logic [1:0] value;
  } delivery_t;

  logic [1:0] core_finished = 0;
  bit         deliver_now = 0, deliver_in_reset = 0;
  longint     quiet_until = 0, taken_seen = -1;
  int unsigned publish_gap = 0;
  delivery_t  deliveries [$];

  // look up the value received by a given cycle
  function automatic logic [1:0] received_by(input longint when);
    for (int k = deliveries.size() - 1; k >= 0; k--)
      if (deliveries[k].cycle <= when) return deliveries[k].value;
    return 2'b00;
  endfunction

  // ---------------------------------------------------------------------
  // Output frames

  typedef struct {
    logic [1:0]  shown;
    longint      start, period;
    int unsigned lines, short_lines, outside_errors;
    int unsigned face_lines, background_lines, wrong_lines;
    bit          resumed;
    int unsigned underruns_start, underruns_end;
  } frame_t;

  frame_t      record [int];
  frame_t      current;
  int          frame_number = -1;
  logic [1:0]  current_shown = 2'b00;
  bit          first_after_reset = 0;
  bit          vsync_previous = 0, in_line = 0, synced = 0;
  int          x = 0, y = -1;
  int unsigned line_match, line_background, line_other, mismatches_printed = 0;
  bit          seen_background_line = 0;

  // internal raster position, counted from the last VSYNC edge
  int est_h = 0, est_v = 0;
  int unsigned raster_errors = 0;

  // sync edges and DE at the pins, in cycles
  longint vsync_rise_cycle = -1, vsync_fall_cycle = -1, de_rise_cycle = -1, de_fall_cycle = -1;
  bit     de_pin = 0, hsync_pin = 0, timing_open = 0, timing_bad = 0;
  int unsigned timed_frames = 0, timing_errors = 0;
  int     measured_to_de = -1, measured_from_de = -1, measured_width = -1;

  function automatic void time_frame_start(input bit on_hsync);
    if (timing_open) begin
      if (de_rise_cycle < 0 || vsync_fall_cycle < 0 || de_fall_cycle <= de_rise_cycle ||
          cycle - de_fall_cycle != DE_TO_VSYNC)
        timing_bad = 1;
      if (measured_from_de < 0) measured_from_de = int'(cycle - de_fall_cycle);
      timed_frames++;
      if (timing_bad) begin
        timing_errors++;
        if (timing_errors <= 5)
          $display("  frame %0d: VSYNC to first DE %0d cycles, last DE to VSYNC %0d, VSYNC %0d cycles",
                   frame_number, de_rise_cycle - vsync_rise_cycle, cycle - de_fall_cycle,
                   vsync_fall_cycle - vsync_rise_cycle);
      end
    end
    timing_open = 1;
    timing_bad = !on_hsync;
    vsync_rise_cycle = cycle;
    vsync_fall_cycle = -1;
    de_rise_cycle = -1;
  endfunction

  function automatic void finish_line();
    if (x != H_ACTIVE) current.short_lines++;
    if (y >= Y0 && y < Y0 + 2 * FP) begin
      if (current.shown[1] && line_match == 3 * FP) begin
        current.face_lines++;
        if (seen_background_line) current.resumed = 1;
      end else if (line_background == 3 * FP) begin
        current.background_lines++;
        seen_background_line = 1;
      end else begin
        current.wrong_lines++;
      end
    end
  endfunction

  function automatic void check_pixel(input logic [15:0] data);
    if (x >= X0 && x < X0 + 3 * FP && y >= Y0 && y < Y0 + 2 * FP) begin
      int face, i, j;
      logic [15:0] expected;
      face = (x - X0) / FP + 3 * ((y - Y0) / FP);
      i = (x - X0) % FP;
      j = (y - Y0) % FP;
      expected = current.shown[1] ? face_pixel(current.shown[0], face, i, j) : BACKGROUND;
      if (current.shown[1] && data === expected) line_match++;
      else if (data === BACKGROUND) line_background++;
      else begin
        line_other++;
        if (mismatches_printed < 10) begin
          mismatches_printed++;
          $display("  mismatch in frame %0d, face %0d pixel (%0d, %0d) at active (%0d, %0d): %h, expected %h",
                   frame_number, face, i, j, x, y, data, expected);
        end
      end
    end else if (data !== BACKGROUND) begin
      current.outside_errors++;
    end
  endfunction

  function automatic void finish_frame();
    if (frame_number >= 0) begin
      current.period = cycle - current.start;
      current.underruns_end = underruns;
      record[frame_number] = current;
    end
  endfunction

  function automatic void start_frame();
    frame_number++;
    current = '{default: 0};
    current.start = cycle;
    current.underruns_start = underruns;

    // The switch point is the VSYNC edge itself. Allow the pin delay and one
    // cycle of margin for the value to reach the raster.
    current.shown = received_by(cycle - PIN_DELAY - 2);

    // the first frame after a reset is background whatever was delivered
    if (first_after_reset) current.shown = 2'b00;
    first_after_reset = 0;
    current_shown = current.shown;
    seen_background_line = 0;
    y = -1;
  endfunction

  // forget the frame cut short by a video-out reset
  function automatic void cut_frame();
    frame_number++;
    current = '{default: 0};
    synced = 0;
    in_line = 0;
    vsync_previous = 0;
    current_shown = 2'b00;
    first_after_reset = 1;
    have_previous = 0;
    valid_since = -1;
    timing_open = 0;
    deliveries.push_back('{cycle, 2'b00});
  endfunction

  // ---------------------------------------------------------------------
  // Display snapshots

  int unsigned snapshots = 0, line_errors = 0, count_errors = 0, shown_errors = 0, taken_errors = 0;
  bit          check_shown = 1, have_previous = 0;
  int          previous_line;
  logic [7:0]  previous_count;

  function automatic void take_snapshot(input logic [22:0] data);
    logic [7:0]  count;
    int          line, distance, to_switch;
    logic [1:0]  shown, taken, recent, settled;
    count = data[22:15];
    line = int'(data[14:4]);
    shown = data[3:2];
    taken = data[1:0];
    snapshots++;

    // accept the current line or the one before, never a later one
    if (synced && line != est_v && line != (est_v + V_TOTAL - 1) % V_TOTAL) begin
      line_errors++;
      if (line_errors <= 5)
        $display("  snapshot line %0d while the scan is at line %0d pixel %0d", line, est_v, est_h);
    end

    // step the frame count once past the VSYNC line
    if (have_previous) begin
      distance = (line - previous_line + V_TOTAL) % V_TOTAL;
      to_switch = (VS_LINE + 1 - previous_line + V_TOTAL) % V_TOTAL;
      if (to_switch == 0) to_switch = V_TOTAL;
      if (count != previous_count + 8'(to_switch <= distance)) begin
        count_errors++;
        if (count_errors <= 5)
          $display("  snapshot count %0d at line %0d after %0d at line %0d", count, line,
                   previous_count, previous_line);
      end
    end
    have_previous = 1;
    previous_line = line;
    previous_count = count;

    // compare the buffer shown with the pixels of this frame
    if (check_shown && synced && line < V_ACTIVE
        && (shown[1] != current_shown[1] || (shown[1] && shown[0] != current_shown[0]))) begin
      shown_errors++;
      if (shown_errors <= 5)
        $display("  snapshot shows %b at line %0d, frame %0d shows %b", shown, line, frame_number,
                 current_shown);
    end

    // compare the buffer taken with the last delivery, unless it just changed
    if (taken[1] && taken_seen < 0) taken_seen = cycle;
    recent = received_by(cycle - 1);
    settled = received_by(cycle - 8);
    if (recent == settled && (taken[1] != recent[1] || (taken[1] && taken[0] != recent[0]))) begin
      taken_errors++;
      if (taken_errors <= 5)
        $display("  snapshot has taken %b, received %b", taken, recent);
    end
  endfunction

  // ---------------------------------------------------------------------
  // One clocked process, so the order of the checks is fixed

  always @(posedge clk) begin
    bit vsync_rise, vsync_fall, hsync_rise;
    cycle++;

    // advance the raster estimate
    est_h = est_h + 1;
    if (est_h == H_TOTAL) begin
      est_h = 0;
      est_v = (est_v + 1) % V_TOTAL;
    end

    // serve the memory port
    if (cmd_valid && rst) commands_in_reset++;
    if (cmd_valid && !cmd_ready && valid_since < 0) valid_since = cycle;
    if (cmd_valid && cmd_ready) begin
      if (watch_first) begin
        first_wait = valid_since < 0 ? 0 : cycle - valid_since;
        watch_first = 0;
      end
      valid_since = -1;
      accept_command();
    end
    if (rd_valid && rd_ready) void'(beats.pop_front());
    if (abort || rst) begin
      drop_beats();
      rd_valid <= 0;
    end else if (rd_valid && !rd_ready) begin
      rd_valid <= 1;
    end else if (beats.size() != 0 && beats[0].due <= cycle && $urandom_range(7) != 0) begin
      rd_valid <= 1;
      rd_data <= pattern(beats[0].address);
    end else begin
      rd_valid <= 0;
    end

    // close the port around an abort
    abort <= abort_request;

    // an aborted frame shows background to its end
    if (abort_request) current_shown = 2'b00;
    if (abort_request) closed_cycles = 3 * H_TOTAL;
    abort_request = 0;
    if (closed_cycles != 0) closed_cycles--;
    port_ready <= closed_cycles == 0 && !stall && (always_ready || $urandom_range(3) != 0);

    // publish the finished buffer
    finished_valid <= 0;
    if (publish_gap != 0) publish_gap--;
    if ((!rst || deliver_in_reset) && (deliver_now || (publish_gap == 0 && cycle >= quiet_until))) begin
      finished_valid <= 1;
      finished_data <= core_finished;
      deliveries.push_back('{cycle + 1, core_finished});
      if (deliveries.size() > 64) void'(deliveries.pop_front());
      deliver_now = 0;
      publish_gap = 12;
    end

    // check the output pins
    vsync_rise = vout_vsync && !vsync_previous;
    vsync_fall = !vout_vsync && vsync_previous;
    hsync_rise = vout_hsync && !hsync_pin;
    vsync_previous = vout_vsync;
    hsync_pin = vout_hsync;

    // time the sync edges and DE against the raster figures
    if (vout_de && !de_pin && timing_open && de_rise_cycle < 0) begin
      de_rise_cycle = cycle;
      if (cycle - vsync_rise_cycle != VSYNC_TO_DE) timing_bad = 1;
      if (measured_to_de < 0) measured_to_de = int'(cycle - vsync_rise_cycle);
    end
    if (!vout_de && de_pin) de_fall_cycle = cycle;
    de_pin = vout_de;
    if (vsync_fall && timing_open) begin
      vsync_fall_cycle = cycle;
      if (!hsync_rise || cycle - vsync_rise_cycle != V_SYNC * H_TOTAL) timing_bad = 1;
      if (measured_width < 0) measured_width = int'(cycle - vsync_rise_cycle);
    end
    if (vsync_rise) time_frame_start(hsync_rise);
    if (vsync_rise) begin
      if (synced && (est_h != HS_START + PIN_DELAY || est_v != VS_LINE)) begin
        raster_errors++;
        $display("  VSYNC at internal line %0d pixel %0d", est_v, est_h);
      end
      est_h = HS_START + PIN_DELAY;
      est_v = VS_LINE;
      synced = 1;
      finish_frame();
      start_frame();
    end
    if (vout_de && !rst && frame_number >= 0) begin
      if (!in_line) begin
        y++;
        x = 0;
        in_line = 1;
        current.lines++;
        line_match = 0;
        line_background = 0;
        line_other = 0;
      end
      check_pixel(vout_data);
      x++;
    end else if (in_line) begin
      in_line = 0;
      finish_line();
    end

    // take snapshots
    if (snapshot_valid && snapshot_ready) take_snapshot(snapshot_data);
    snapshot_ready <= $urandom_range(3) != 0;
  end

  // ---------------------------------------------------------------------
  // Sequence helpers

  task automatic wait_frames(input int count);
    int target;
    target = frame_number + count;
    wait (frame_number >= target);
  endtask

  task automatic wait_line(input int line);
    if (y >= line) wait_frames(1);
    wait (y >= line);
    @(posedge clk);
  endtask

  function automatic bit clean_frame(input int number, input logic [1:0] shown);
    frame_t f;
    if (!record.exists(number)) return 0;
    f = record[number];
    if (f.shown != shown || f.lines != V_ACTIVE || f.short_lines != 0 || f.outside_errors != 0
        || f.wrong_lines != 0 || f.period != FRAME_CYCLES) return 0;
    if (shown[1]) return f.face_lines == 2 * FP;
    return f.background_lines == 2 * FP;
  endfunction

  function automatic void describe(input int number);
    frame_t f;
    if (!record.exists(number)) begin
      $display("  frame %0d: not recorded", number);
      return;
    end
    f = record[number];
    $display("  frame %0d: shows %b, %0d lines, %0d face, %0d background, %0d wrong lines, %0d outside, period %0d%s",
             number, f.shown, f.lines, f.face_lines, f.background_lines, f.wrong_lines,
             f.outside_errors, f.period, f.resumed ? ", faces resume after background" : "");
  endfunction

  task automatic set_finished(input logic [1:0] value);
    @(posedge clk);
    core_finished = value;
    deliver_now = 1;
  endtask

  // ---------------------------------------------------------------------
  // Sequence

  initial begin
    int first, number, errors_before;
    int unsigned count_before;

    // leave reset with no buffer finished
    $display("vout_raster_test: %0dx%0d raster, %0dx%0d layout at (%0d, %0d)", H_TOTAL, V_TOTAL,
             3 * FP, 2 * FP, X0, Y0);
    repeat (20) @(negedge clk);
    rst = 0;
    $display("vout_raster_test: no buffer finished");
    wait_frames(1);
    first = frame_number;
    wait_frames(2);
    set_finished(2'b00);
    wait_frames(1);
    describe(first);
    describe(first + 1);
    check(clean_frame(first, 2'b00) && clean_frame(first + 1, 2'b00) && clean_frame(first + 2, 2'b00),
          "background inside and outside the layout while no buffer is finished");
    check(commands == 0, $sformatf("no read while no buffer is finished (%0d commands)", commands));

    // finish F0 in mid-frame
    $display("vout_raster_test: F0 finished in mid-frame");
    wait_line(50);
    number = frame_number;
    set_finished(2'b10);
    wait_frames(2);
    describe(number);
    describe(number + 1);
    check(clean_frame(number, 2'b00), "the frame under way stays background");
    check(clean_frame(number + 1, 2'b10), "the next frame shows every face of F0 at its layout position");

    // finish F1 in mid-frame
    $display("vout_raster_test: F1 finished in mid-frame");
    wait_line(30);
    number = frame_number;
    set_finished(2'b11);
    wait_frames(2);
    describe(number);
    describe(number + 1);
    check(clean_frame(number, 2'b10) && clean_frame(number + 1, 2'b11), "F1 is shown from the next VSYNC on");

    // send two updates in one frame
    $display("vout_raster_test: F0 then F1 in one frame");
    wait_line(20);
    number = frame_number;
    set_finished(2'b10);
    wait_line(70);
    set_finished(2'b11);
    wait_frames(2);
    describe(number + 1);
    check(clean_frame(number, 2'b11) && clean_frame(number + 1, 2'b11), "the switch takes the newest buffer only");
    check(split_lines != 0 && split_errors == 0 && command_errors == 0,
          $sformatf("face lines split only at page boundaries (%0d split lines, %0d errors, %0d bad commands)",
                    split_lines, split_errors, command_errors));

    // withhold grants for three lines
    $display("vout_raster_test: underrun");
    wait_line(40);
    number = frame_number;
    stall = 1;
    repeat (3 * H_TOTAL) @(posedge clk);
    stall = 0;
    wait_frames(2);
    describe(number);
    describe(number + 1);
    begin
      frame_t f;
      f = record[number];
      check(f.background_lines >= 2 && f.wrong_lines == 0 && f.outside_errors == 0
            && f.face_lines + f.background_lines == 2 * FP,
            "an underrun shows whole background lines and never a wrong pixel");
      check(f.period == FRAME_CYCLES && f.lines == V_ACTIVE && f.short_lines == 0,
            "the raster keeps its timing through the underrun");
      check(f.underruns_end > f.underruns_start && record[number + 1].underruns_end == f.underruns_end,
            $sformatf("the underrun is counted (%0d to %0d) and a clean frame adds nothing",
                      f.underruns_start, f.underruns_end));
      check(clean_frame(number + 1, 2'b11), "the frame after the underrun is whole");
    end

    // abort from the SDRAM side in mid-frame
    $display("vout_raster_test: abort in mid-frame");
    wait_line(40);
    number = frame_number;
    abort_request = 1;
    wait_frames(2);
    describe(number);
    describe(number + 1);
    check(record[number].background_lines >= 2 && record[number].wrong_lines == 0 && !record[number].resumed,
          "after an abort the rest of the frame is background");
    check(clean_frame(number + 1, 2'b11), "the frame after the abort is whole");

    // an update just before the VSYNC edge is taken at that edge
    $display("vout_raster_test: F0 finished 8 cycles before VSYNC");
    check_shown = 0;
    wait_frames(1);
    number = frame_number;
    wait (cycle == current.start + FRAME_CYCLES - 10);
    core_finished = 2'b10;
    deliver_now = 1;
    wait_frames(2);
    describe(number);
    describe(number + 1);
    check(clean_frame(number, 2'b11) && clean_frame(number + 1, 2'b10),
          "an update 8 cycles before the VSYNC edge is shown from that edge");

    // an update just after the VSYNC edge waits for the next one
    $display("vout_raster_test: F1 finished 8 cycles after VSYNC");
    wait_frames(1);
    number = frame_number;
    wait (cycle == current.start + 6);
    core_finished = 2'b11;
    deliver_now = 1;
    wait_frames(2);
    describe(number);
    describe(number + 1);
    check(clean_frame(number, 2'b10) && clean_frame(number + 1, 2'b11),
          "an update 8 cycles after the VSYNC edge waits for the next VSYNC");
    wait_frames(1);
    check_shown = 1;

    // video-out reset in mid-frame with reads in flight
    $display("vout_raster_test: video-out reset in mid-frame");
    wait_line(60);
    wait (beats.size() != 0);
    always_ready = 1;
    @(negedge clk);
    rst = 1;
    cut_frame();
    repeat (64) @(negedge clk);

    // offer the newest buffer in the first cycle after the reset, then nothing for three lines
    count_before = commands;
    watch_first = 1;
    taken_seen = -1;
    quiet_until = cycle + 3 * H_TOTAL;
    deliver_in_reset = 1;
    deliver_now = 1;
    @(negedge clk);
    deliver_in_reset = 0;
    rst = 0;
    wait_frames(1);
    number = frame_number;
    wait_frames(2);
    describe(number);
    describe(number + 1);
    check(commands_in_reset == 0, "no read command is offered during the reset");
    check(taken_seen > 0 && taken_seen < quiet_until,
          "a finished buffer offered in the first cycle after the reset is taken");
    check(commands > count_before && first_wait == 0,
          $sformatf("the first read after the reset is accepted in the cycle it is offered (waited %0d)", first_wait));
    check(clean_frame(number, 2'b00), "the first frame after the reset is background");
    check(clean_frame(number + 1, 2'b11), "the second frame after the reset shows the newest buffer");
    always_ready = 0;

    // check the totals
    wait_frames(1);
    check(buffer_errors == 0, $sformatf("every read is of the buffer shown in its frame (%0d errors)", buffer_errors));
    check(raster_errors == 0, $sformatf("VSYNC keeps the frame period (%0d errors)", raster_errors));
    $display("  VSYNC to first DE %0d cycles (%0d expected), last DE to VSYNC %0d (%0d), VSYNC %0d cycles (%0d)",
             measured_to_de, VSYNC_TO_DE, measured_from_de, DE_TO_VSYNC, measured_width, V_SYNC * H_TOTAL);
    check(timed_frames > 10 && timing_errors == 0,
          $sformatf("VSYNC leads the first DE by %0d cycles and trails the last by %0d, on HSYNC edges, %0d lines wide (%0d frames, %0d differ)",
                    VSYNC_TO_DE, DE_TO_VSYNC, V_SYNC, timed_frames, timing_errors));
    check(snapshots > 10 * V_TOTAL && line_errors == 0 && count_errors == 0,
          $sformatf("snapshot display line and frame count follow the scan (%0d snapshots, %0d line, %0d count errors)",
                    snapshots, line_errors, count_errors));
    check(shown_errors == 0, $sformatf("snapshot buffer shown matches the pixels (%0d errors)", shown_errors));
    check(taken_errors == 0, $sformatf("snapshot newest buffer taken matches the core (%0d errors)", taken_errors));

    $display("  %0d frames, %0d commands, %0d split lines, %0d snapshots", frame_number, commands, split_lines,
             snapshots);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20.0e6;
    $display("FAIL time-out at frame %0d", frame_number);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
