// Capture buffer in STATUS

  // Source buffers written by the video-in port in each input frame, from
  // its commands at the SDRAM controller. Bit 3 marks an address outside S0
  // to S2.
  logic [3:0] frame_writes [int unsigned];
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
    end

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
  } capture_reading_t;

  // read STATUS and note the input frame that the read began and ended in
  task automatic read_capture_buffer(ref capture_reading_t readings [$]);
    capture_reading_t reading;
    logic [31:0] status;
    reading.frame = input_vsyncs;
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

  task automatic capture_buffer_in_status();
    bit ok;
    capture_buffer_after_sdram_reset();
    capture_buffer_after_source_readout();
    capture_buffer_frozen();
    write_register(CONTROL, 32'h5);
    wait_face_frames(1, 4 * (3 * input_frame() + output_frame()), ok);
    if (ok) $display("top_capture: jobs enabled again and faces back on the output");
    else $display("top_capture: jobs enabled again, no faces on the output yet");
  endtask
