// Capture buffer in STATUS

  // Source buffers written by the video-in port in each input frame, from
  // its commands at the SDRAM controller. Bit 3 marks an address outside S0
  // to S2.
  logic [3:0] frame_writes [int unsigned];
  realtime    frame_last_write [int unsigned];
  realtime    vsync_time = 0.0;
  realtime    soft_request_time = 0.0;
  realtime    sdram_reset_time = 0.0;

  always @(posedge vin_vsync) vsync_time = $realtime;
  always @(posedge `TB_RESETS.soft_valid) soft_request_time = $realtime;
  always @(posedge `TB_RESETS.rst_sdram) sdram_reset_time = $realtime;

  always @(posedge dut.memory.clk_sdram)
    if (dut.memory.controller.cmd_valid && dut.memory.controller.cmd_ready &&
        dut.memory.controller.cmd_port == 3'd1 && dut.memory.controller.cmd_write) begin
      logic [3:0] buffer;
      buffer = dut.memory.controller.cmd_addr[23:20] < 4'd3 ? 4'(1) << dut.memory.controller.cmd_addr[21:20]
                                                            : 4'b1000;
      if (!frame_writes.exists(input_vsyncs)) frame_writes[input_vsyncs] = 4'b0000;
      frame_writes[input_vsyncs] |= buffer;
      frame_last_write[input_vsyncs] = $realtime;
    end

  // STATUS bits 9:8 against the open frame of vin_capture

  // Oldest age of a buffer in STATUS. A change of capture_now just misses
  // the publisher's sample, is sampled at the next load of overflow_crossing
  // and enters its hold register at the load after that. A handshake lasts
  // at most 6 core and 7 video-in cycles (request and acknowledge through
  // two flops each, plus up to a period of phase at each crossing, taken,
  // the request fall and src_ready), and the destination adds 4 core cycles
  // to core_capture_now. Two handshakes and that come to 16 core and 14
  // video-in cycles, 508.6 ns at the nominal clocks, which the testbench
  // clocks only shorten.
  localparam realtime CAPTURE_LAG = 16 * 20.0 + 14 * 1000.0 / 74.25;

  // watch in the default sequence only
`ifdef TB_RUN
  bit capture_watch = 0;
`else
  bit capture_watch = 1;
`endif
  logic [1:0]      capture_open = 2'd3;
  realtime         capture_left [3] = '{-1.0e12, -1.0e12, -1.0e12};
  longint unsigned status_cycles = 0, status_buffers = 0;
  longint unsigned stale_cycles = 0, stale_runs = 0;
  realtime         stale_start = 0.0, longest_lag = 0.0;
  string           stale_list = "";

  // note when video in last showed each buffer
  always @(dut.capture.capture_now) begin
    if (capture_open != 2'd3) capture_left[capture_open] = $realtime;
    capture_open = dut.capture.capture_now;
  end

  // Check the value that STATUS held up to each core edge. The host port
  // executes no core read while the core is isolated or in reset, so those
  // cycles are skipped. A new frame open while STATUS still reads 3 is
  // ordinary lag.
  always @(posedge dut.clk_core)
    if (capture_watch && !`TB_RESETS.iso_req[3] && !`TB_RESETS.rst_core) begin
      logic [10:0] status;
      realtime     lag;
      bit          stale;
      status = dut.core.u_job_control.status;
      status_cycles++;
      stale = 0;
      if (status[6] && status[9:8] != 2'd3) begin
        status_buffers++;
        lag = capture_open == status[9:8] ? 0.0 : $realtime - capture_left[status[9:8]];
        stale = lag > CAPTURE_LAG;
        if (!stale && lag > longest_lag) longest_lag = lag;
      end

      // report each run of stale cycles as it ends
      if (stale) begin
        if (stale_start == 0.0) stale_start = $realtime;
        stale_cycles++;
      end else if (stale_start != 0.0) begin
        stale_runs++;
        if (stale_runs <= 8) begin
          $display("top_capture: ERROR STATUS bits 9:8 stale from %0.3f us for %0.2f us",
                   stale_start / 1000.0, ($realtime - stale_start) / 1000.0);
          stale_list = {stale_list, stale_runs == 1 ? "" : ", ", $sformatf("%0.3f", stale_start / 1000.0)};
        end
        stale_start = 0.0;
      end
    end

  task automatic check_capture_status();
    $display("top_capture: %0d core cycles watched, %0d with bit 6 set and a buffer in bits 9:8, longest lag %0.1f ns",
             status_cycles, status_buffers, longest_lag);
    check(status_buffers != 0 && stale_cycles == 0,
          $sformatf("STATUS bits 9:8 show a buffer only within %0.1f ns of video in having it open (%0d of %0d core cycles with a buffer, %0d stale in %0d runs%s)",
                    CAPTURE_LAG, status_buffers, status_cycles, stale_cycles, stale_runs,
                    stale_runs != 0 ? {", from ", stale_list, " us"} : ""));
  endtask

  // buffer written in a frame, 3 for none and -1 for more than one
  function automatic int written_buffer(input int unsigned frame);
    logic [3:0] mask;
    mask = frame_writes.exists(frame) ? frame_writes[frame] : 4'b0000;
    case (mask)
      4'b0000: return 3;
      4'b0001: return 0;
      4'b0010: return 1;
      4'b0100: return 2;
      default: return -1;
    endcase
  endfunction

  typedef struct {
    int unsigned frame;
    bit          in_frame;
    logic [1:0]  shown;
    realtime     started;
  } capture_reading_t;

  // read STATUS and note the input frame that the read began and ended in
  task automatic read_capture_buffer(ref capture_reading_t readings [$]);
    capture_reading_t reading;
    logic [31:0] status;
    reading.frame = input_vsyncs;
    reading.started = $realtime;
    read_register(STATUS, status);
    reading.in_frame = input_vsyncs == reading.frame;
    reading.shown = status[9:8];
    readings.push_back(reading);
  endtask

  task automatic read_mid_frames(input int count, ref capture_reading_t readings [$]);
    repeat (count) begin
      @(posedge vin_vsync);
      #(0.5 * input_frame());
      read_capture_buffer(readings);
    end
  endtask

  // Compare every reading with the buffer written in its frame once the last
  // of those frames has ended.
  task automatic compare_readings(input capture_reading_t readings [$], output string pairs, output bit same);
    int written;
    same = readings.size() != 0;
    pairs = "";
    if (same) wait (input_vsyncs > readings[readings.size() - 1].frame);
    foreach (readings[i]) begin
      written = written_buffer(readings[i].frame);
      if (i != 0) pairs = {pairs, " "};
      pairs = {pairs, $sformatf("%0d/%0d", readings[i].shown, written)};
      if (!readings[i].in_frame) pairs = {pairs, " across a VSYNC"};
      if (!readings[i].in_frame || written != int'(readings[i].shown)) same = 0;
    end
  endtask

  task automatic stop_jobs();
    logic [31:0] status;
    realtime     start;
    write_register(CONTROL, 32'h4);
    start = $realtime;
    do read_register(STATUS, status); while (status[1:0] != 0 && $realtime - start < 5.0e6);
  endtask

  // A frame that an SDRAM reset cuts is reported at the next VSYNC, after
  // capture has already chosen the buffer for the next frame.
  task automatic capture_buffer_after_sdram_reset();
    capture_reading_t readings [$];
    realtime     frame_start, request, reset;
    string       pairs;
    bit          same;
    $display("top_capture: SDRAM reset early in a frame with JOB_ENABLE clear");
    stop_jobs();
    repeat (2) @(posedge vin_vsync);
    frame_start = $realtime;
    #(120000.0);
    soft_reset(6'h4);
    while (sdram_reset_time < frame_start && $realtime - frame_start < input_frame()) #1000.0;
    request = soft_request_time - frame_start;
    reset = sdram_reset_time - frame_start;
    $display("top_capture: SOFT_RESET taken %0.1f us and the SDRAM reset %0.1f us into the frame",
             request / 1000.0, reset / 1000.0);

    read_mid_frames(3, readings);
    compare_readings(readings, pairs, same);
    $display("top_capture: read/written %s", pairs);
    check(request >= 100000.0 && request <= 200000.0 && reset > request && reset < input_frame() && same,
          $sformatf("STATUS bits 9:8 show the buffer written in each of three frames after an SDRAM reset %0.0f us into a frame (read/written %s)",
                    request / 1000.0, pairs));
  endtask

  // ARP replies go out ahead of datagrams, so a flood holds the readout
  // near its end. Held past two frame ends, its pinned buffer is the oldest
  // when it is released, and capture takes it for the next frame.
  task automatic capture_buffer_after_source_readout();
    capture_reading_t readings [$];
    logic [63:0] words [$];
    logic [31:0] tag;
    realtime     answered;
    int unsigned first, release_frame;
    int          data_words, sent, held;
    string       fault, pairs;
    bit          same;
    $display("top_capture: source readout released while capture writes another buffer");
    host.clear_stream(1);
    @(posedge vin_vsync);
    #(0.1 * input_frame());
    first = input_vsyncs;
    start_readout(1, 1, answered);

    // hold it from three quarters until just after the second VSYNC
    wait_stream(1, 3 * SOURCE_WORDS / 4, 2.0e6);
    held = host.stream_size(1, STREAM_FRAME);
    sent = 0;
    while ((input_vsyncs < first + 2 || $realtime - vsync_time < 0.1 * input_frame()) &&
           $realtime - answered < 4.0 * input_frame()) begin
      if (host.tx_lengths.size() < 4) begin
        host.build_arp_frame(16'd1, 48'hFFFF_FFFF_FFFF, host.client_mac[4], host.client_ip[4], 48'h0,
                             DEVICE_IP);
        host.queue_frame();
        sent++;
      end
      #100.0;
    end
    host.wait_idle();
    collect_readout(1, 1.0e6, words);
    release_frame = input_vsyncs;
    host.arp_replies.delete();
    fault = readout_fault(words, 1, 0, tag, data_words);
    $display("top_capture: %0d ARP requests held the readout at %0d words, it ended %0d frames after its start",
             sent, held, release_frame - first);

    // read in the frame of the release, after it, then in the next two
    if (release_frame == first + 2 && $realtime < vsync_time + 0.5 * input_frame())
      #(vsync_time + 0.5 * input_frame() - $realtime);
    read_capture_buffer(readings);
    read_mid_frames(2, readings);
    compare_readings(readings, pairs, same);
    $display("top_capture: read/written %s", pairs);
    check(fault == "" && release_frame == first + 2 && readings[0].frame == release_frame && same,
          {$sformatf("STATUS bits 9:8 show the buffer written in the frame in which a source readout ends and in the two after (read/written %s)",
                     pairs), fault == "" ? "" : ": ", fault});
  endtask

  // C9: the frame under way at a freeze is finished, then nothing is captured
  task automatic capture_buffer_frozen();
    capture_reading_t readings [$];
    string pairs;
    bit    same;
    $display("top_capture: capture frozen in mid-frame");
    @(posedge vin_vsync);
    #(0.3 * input_frame());
    write_register(CONTROL, 32'h6);
    read_capture_buffer(readings);
    read_mid_frames(2, readings);
    write_register(CONTROL, 32'h4);
    compare_readings(readings, pairs, same);
    $display("top_capture: read/written %s", pairs);
    check(same && readings[1].shown == 2'd3 && readings[2].shown == 2'd3,
          $sformatf("STATUS bits 9:8 show the frame under way at a freeze, then 3 while capture is frozen (read/written %s)",
                    pairs));
  endtask

  function automatic realtime input_line();
    return (IN_H_ACTIVE + IN_H_FRONT + IN_H_SYNC + IN_H_BACK) * 1000.0 / 74.25;
  endfunction

  // end of the last source line, from the rising edge of vin_vsync
  function automatic realtime source_end();
    return (IN_V_SYNC + IN_V_BACK + (IN_V_ACTIVE - H) / 2 + H - 1) * input_line() +
           IN_H_ACTIVE * 1000.0 / 74.25;
  endfunction

  // Read STATUS three input lines after the last source line of the frame
  // under way. Three lines (10.3 us in the short raster) outlast the longest
  // wait of a video-in write for its grant, 8.7 us at full size.
  task automatic read_after_source(ref capture_reading_t readings [$]);
    wait_until(vsync_time + source_end() + 3.0 * input_line());
    read_capture_buffer(readings);
  endtask

  task automatic wait_until(input realtime due);
    if ($realtime < due) #(due - $realtime);
  endtask

  // wait for the next frame unless the one under way has only just begun
  task automatic frame_start();
    if ($realtime - vsync_time > 0.1 * input_frame()) begin
      @(posedge vin_vsync);
      wait (vsync_time == $realtime);
    end
  endtask

  task automatic capture_buffer_complete_frame();
    capture_reading_t readings [$];
    realtime     started, last_write;
    int          written;
    $display("top_capture: a complete frame with JOB_ENABLE clear");
    frame_start();
    started = vsync_time;

    // read in mid-frame and after the last write
    wait_until(started + 0.5 * input_frame());
    read_capture_buffer(readings);
    read_after_source(readings);
    wait (input_vsyncs > readings[1].frame);
    written = written_buffer(readings[0].frame);
    last_write = frame_last_write.exists(readings[0].frame) ? frame_last_write[readings[0].frame] : 0.0;
    $display("top_capture: last write %0.1f us and second read %0.1f us after the last source line, read/written %0d/%0d %0d/%0d",
             (last_write - started - source_end()) / 1000.0,
             (readings[1].started - started - source_end()) / 1000.0,
             readings[0].shown, written, readings[1].shown, written);
    check(readings[0].in_frame && readings[1].in_frame && readings[1].frame == readings[0].frame &&
          written >= 0 && written < 3 && readings[0].shown == written && readings[1].shown == 2'd3 &&
          readings[1].started > last_write,
          $sformatf("STATUS bits 9:8 show the buffer of a complete frame in mid-frame, then 3 after its last write (read %0d then %0d, written %0d)",
                    readings[0].shown, readings[1].shown, written));
  endtask

  // one source line ends early, so the frame is incomplete
  task automatic capture_buffer_short_line();
    capture_reading_t readings [$];
    logic [31:0] earlier, later;
    int          written;
    bit          sent;
    $display("top_capture: source line %0d of a frame 3 pixels short", H / 2);
    frame_start();
    read_register(FRAMES_INCOMPLETE, earlier);
    source.shorten_line(H / 2, 3);
    read_after_source(readings);
    sent = source.short_pixels == 0;

    // count it once its report has crossed at the next VSYNC
    wait (input_vsyncs > readings[0].frame);
    #(0.1 * input_frame());
    read_register(FRAMES_INCOMPLETE, later);
    written = written_buffer(readings[0].frame);
    $display("top_capture: read/written %0d/%0d, FRAMES_INCOMPLETE %0d to %0d", readings[0].shown, written,
             earlier, later);
    check(sent && readings[0].in_frame && written >= 0 && written < 3 && readings[0].shown == written &&
          later == earlier + 1,
          $sformatf("STATUS bits 9:8 keep the buffer of a frame with a short source line until the next VSYNC, and FRAMES_INCOMPLETE counts it (read %0d, written %0d, FRAMES_INCOMPLETE %0d to %0d)",
                    readings[0].shown, written, earlier, later));
  endtask

  // The cable is pulled while a frame is open, and put back at once.
  task automatic capture_buffer_without_clock();
    logic [31:0] open_status, status, captured, value;
    realtime     pulled, returned;
    $display("top_capture: video-in clock stopped in mid-frame");
    read_register(FRAMES_CAPTURED, captured);
    read_register(STATUS, open_status);
    fork
      source.pull_cable(0.1 * input_frame());
    join_none
    #0;
    pulled = $realtime;

    // poll until bit 6 falls
    do read_register(STATUS, status); while (status[6] && !source.cable_in);
    $display("top_capture: STATUS %h before the pull, %h %0.1f us after it", open_status, status,
             ($realtime - pulled) / 1000.0);
    check(open_status[6] && open_status[9:8] != 2'd3 && !status[6] && status[9:8] == 2'd3,
          $sformatf("STATUS bits 9:8 read 3 once bit 6 shows the video-in clock absent (%0d before the pull, then %0d)",
                    open_status[9:8], status[9:8]));

    // wait for a whole frame after the clock returns
    wait (source.cable_in);
    returned = $realtime;
    do begin
      #(0.05 * input_frame());
      read_register(FRAMES_CAPTURED, value);
    end while (value == captured && $realtime - returned < 3.0 * input_frame());
    check(value > captured,
          $sformatf("capture resumes after the video-in clock returns (FRAMES_CAPTURED %0d to %0d, %0.1f us after)",
                    captured, value, ($realtime - returned) / 1000.0));
  endtask

  task automatic capture_buffer_in_status();
    bit ok;
    capture_buffer_after_sdram_reset();
    capture_buffer_after_source_readout();
    capture_buffer_frozen();
    capture_buffer_complete_frame();
    capture_buffer_short_line();
    capture_buffer_without_clock();
    write_register(CONTROL, 32'h5);
    wait_face_frames(1, 4 * (3 * input_frame() + output_frame()), ok);
    if (ok) $display("top_capture: jobs enabled again and faces back on the output");
    else $display("top_capture: jobs enabled again, no faces on the output yet");
  endtask
