// Domain resets across the clock crossings

  localparam logic [15:0] TRIGGER_DROPS_ADDRESS = 16'h001C;

  // isolation time-out of the clock chapter, 4,096 reference cycles
  localparam realtime ISOLATION_LIMIT = 4096 * 40.0;

  typedef struct {
    logic [31:0] captured, incomplete, drops, aborts, timeouts;
    int unsigned background, faces, bad, raster, input_frames;
  } crossing_counts_t;

  // input frames begun, to count the frames that end between two readings
  int unsigned input_vsyncs = 0;

  always @(posedge vin_vsync) input_vsyncs++;

  task automatic read_crossing_counts(output crossing_counts_t counts);
    read_register(FRAMES_CAPTURED, counts.captured);
    read_register(FRAMES_INCOMPLETE, counts.incomplete);
    read_register(TRIGGER_DROPS_ADDRESS, counts.drops);
    read_register(JOB_ABORTS, counts.aborts);
    counts.background = sink.background_frames;
    counts.faces = sink.face_frames;
    counts.bad = sink.bad_frames;
    counts.raster = sink.raster_errors;
    read_register(ISO_TIMEOUTS, counts.timeouts);
    counts.input_frames = input_vsyncs;
  endtask

  // Note when each domain sequence starts and how often each domain reset
  // rises. A soft reset can reach the controller before or after the task
  // that requests it returns, so the waits below count rises.
  realtime     sequence_started [6];
  int unsigned reset_rises [6];

  initial foreach (reset_rises[d]) reset_rises[d] = 0;

  for (genvar d = 0; d < 6; d++) begin : sequence_watch
    always @(posedge `TB_RESETS.iso_req[d]) sequence_started[d] = $realtime;
  end

  always @(posedge `TB_RESETS.rst_vin) reset_rises[0]++;
  always @(posedge `TB_RESETS.rst_vout) reset_rises[1]++;
  always @(posedge `TB_RESETS.rst_sdram) reset_rises[2]++;
  always @(posedge `TB_RESETS.rst_core) reset_rises[3]++;
  always @(posedge `TB_RESETS.rst_rx) reset_rises[4]++;
  always @(posedge `TB_RESETS.rst_tx) reset_rises[5]++;

  function automatic logic reset_of(input int bit_number);
    case (bit_number)
      0: return `TB_RESETS.rst_vin;
      1: return `TB_RESETS.rst_vout;
      2: return `TB_RESETS.rst_sdram;
      3: return `TB_RESETS.rst_core;
      4: return `TB_RESETS.rst_rx;
      default: return `TB_RESETS.rst_tx;
    endcase
  endfunction

  // Request a soft reset and wait until its sequence has ended or the limit
  // has passed. Returns the time from the start of the sequence to the
  // release, and keeps the delay from the request to that start.
  realtime soft_reset_delay = 0.0;

  task automatic reset_and_wait(input int bit_number, input realtime limit,
                                output realtime duration);
    int unsigned rises;
    realtime     requested;
    rises = reset_rises[bit_number];
    requested = $realtime;
    soft_reset(6'(1) << bit_number);
    while (reset_rises[bit_number] == rises && $realtime - requested < limit) #10.0;
    while ((reset_of(bit_number) || `TB_RESETS.iso_req[bit_number])
           && $realtime - requested < limit) #10.0;
    duration = $realtime - sequence_started[bit_number];
    soft_reset_delay = sequence_started[bit_number] - requested;
  endtask

  // Reset one domain in the active lines of an input frame and compare the
  // counts taken a quarter into that frame and into the second one after it,
  // so two frames end inside the window. A reset during a job comes right
  // after the first counts, in a frame whose job is running a quarter of the
  // way in. The video-out domain is reset at an output VSYNC instead, because
  // the raster restarts at the top and the sink counts a cut frame as a
  // raster error. A reset that leaves the faces on screen passes its last
  // counts on, and the next reset starts from them.
  crossing_counts_t chained_counts;
  bit               chained = 0;

  task automatic crossing_reset(input int bit_number, input string name,
                                input int captured_step, input int incomplete_step,
                                input bit counts_clear, input bit faces_kept,
                                input bit during_job);
    crossing_counts_t start_counts, end_counts;
    realtime duration;
    logic [31:0] status;
    int frames;
    bit ok;

    $display("top_resets: %s reset alone with every crossing busy", name);
    if (during_job) begin
      frames = 0;
      do begin
        @(posedge vin_vsync);
        #(0.25 * input_frame());
        read_register(STATUS, status);
        frames++;
      end while (!status[0] && frames < 6);
      check(status[0], {"a job is running when the ", name, " reset comes"});
      read_crossing_counts(start_counts);
    end else if (chained) begin
      start_counts = chained_counts;
    end else begin
      @(posedge vin_vsync);
      #(0.25 * input_frame());
      read_crossing_counts(start_counts);
    end

    // aim the video-out sequence 2 us past the next output VSYNC
    if (bit_number == 1) begin
      @(posedge vout_vsync);
      #(output_frame() + 2000.0 - soft_reset_delay);
    end else if (!during_job) begin
      #(0.45 * input_frame());
    end
    reset_and_wait(bit_number, 1.0e6, duration);
    $display("top_resets: %s sequence took %0.2f us", name, duration / 1000.0);
    check(!reset_of(bit_number) && duration < 20000.0,
          {"the ", name, " reset sequence ends within 20 us"});

    repeat (2) @(posedge vin_vsync);
    #(0.25 * input_frame());
    read_crossing_counts(end_counts);
    chained_counts = end_counts;
    chained = faces_kept;
    $display("top_resets: captured %0d to %0d, incomplete %0d to %0d, aborts %0d to %0d",
             start_counts.captured, end_counts.captured, start_counts.incomplete,
             end_counts.incomplete, start_counts.aborts, end_counts.aborts);

    if (counts_clear) begin
      check(end_counts.captured == captured_step, $sformatf(
            "FRAMES_CAPTURED counts %0d frames from zero after the %s reset", captured_step, name));
      check(end_counts.incomplete == incomplete_step, $sformatf(
            "FRAMES_INCOMPLETE reads %0d after the %s reset", incomplete_step, name));
      check(end_counts.drops == 0 && end_counts.aborts == 0,
            {"no trigger dropped and no job aborted after the ", name, " reset"});
    end else begin
      // a chained window can hold one more frame than the step given
      if (end_counts.input_frames - start_counts.input_frames != captured_step + incomplete_step)
        captured_step = int'(end_counts.input_frames - start_counts.input_frames) - incomplete_step;
      check(end_counts.captured - start_counts.captured == captured_step, $sformatf(
            "FRAMES_CAPTURED goes up by %0d across the %s reset", captured_step, name));
      check(end_counts.incomplete - start_counts.incomplete == incomplete_step, $sformatf(
            "FRAMES_INCOMPLETE goes up by %0d across the %s reset", incomplete_step, name));
      check(end_counts.drops == start_counts.drops,
            {"no trigger dropped across the ", name, " reset"});
      if (during_job)
        check(end_counts.aborts - start_counts.aborts == 1,
              {"the running job aborts on the ", name, " reset"});
      else
        check(end_counts.aborts == start_counts.aborts,
              {"no job aborted across the ", name, " reset"});
    end
    check(end_counts.timeouts == start_counts.timeouts,
          {"no isolation wait expired in the ", name, " reset"});
    check(end_counts.bad == start_counts.bad && end_counts.raster == start_counts.raster,
          {"no bad or cut output frame across the ", name, " reset"});

    if (faces_kept) begin
      check(end_counts.background == start_counts.background
            && end_counts.faces > start_counts.faces,
            {"the output keeps showing faces through the ", name, " reset"});
    end else begin
      wait_face_frames(1, 4 * (3 * input_frame() + output_frame()), ok);
      check(ok, {"faces match the model again after the ", name, " reset"});
    end
  endtask

  // Stop the video-out clock right after an output VSYNC, reset the core and
  // start the clock again. The core reset must not wait for the stopped side
  // beyond the time-out, and the video-out domain is reset in turn.
  task automatic stopped_output_clock();
    crossing_counts_t start_counts;
    realtime duration;
    logic [31:0] value;
    bit ok;

    $display("top_resets: video-out clock stopped during a core reset");
    read_crossing_counts(start_counts);
    @(posedge vout_vsync);
    force vout_osc = 1'b0;
    #2000;

    reset_and_wait(3, 2.0 * ISOLATION_LIMIT + 1.0e5, duration);
    $display("top_resets: core sequence took %0.2f us", duration / 1000.0);
    check(!`TB_RESETS.rst_core && !`TB_RESETS.iso_req[3] && duration < ISOLATION_LIMIT + 20000.0,
          "the core reset ends within the isolation time-out while the video-out clock is stopped");
    read_register(ISO_TIMEOUTS, value);
    check(value == start_counts.timeouts + 1 && value == 32'(`TB_RESETS.iso_timeouts),
          $sformatf("ISO_TIMEOUTS counts the expired isolation wait once (%0d to %0d)", start_counts.timeouts,
                    value));
    check(`TB_RESETS.rst_vout, "the video-out domain is held in reset while its clock is stopped");
    read_register(ID, value);
    check(value == 32'h4441_5631, "a register read right after the core reset is answered");

    #20000;
    release vout_osc;
    wait (!`TB_RESETS.rst_vout);
    $display("top_resets: video-out clock running again");
    wait_face_frames(1, 4 * (3 * input_frame() + output_frame()), ok);
    check(ok, "faces match the model again after the video-out clock returns");
    check(sink.bad_frames == start_counts.bad && sink.raster_errors == start_counts.raster,
          "no bad or cut output frame across the stopped clock");
  endtask

  // Reset the core while the toggle of the video-in loss crossing is high,
  // which a core reset must not count as one more incomplete frame.
  task automatic reset_crossings();
    realtime duration;
    crossing_reset(0, "video-in", 1, 1, 0, 1, 0);
    crossing_reset(4, "RGMII receive", 2, 0, 0, 1, 0);
    crossing_reset(5, "RGMII transmit", 2, 0, 0, 1, 0);
    crossing_reset(1, "video-out", 2, 0, 0, 0, 0);
    crossing_reset(2, "SDRAM", 1, 1, 0, 0, 1);
    if (!`TB_RESETS.vin_lost_crossing.toggle) reset_and_wait(0, 1.0e6, duration);
    crossing_reset(3, "core", 2, 0, 1, 0, 1);
    stopped_output_clock();
  endtask
