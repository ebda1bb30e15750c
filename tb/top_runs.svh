// Long and stressed runs of the top level

`ifdef TB_RUN

`ifndef TB_JOBS
  `define TB_JOBS dut.core.u_job_control
`endif
`ifndef TB_ARBITER
  `define TB_ARBITER dut.memory.controller
`endif
`ifndef TB_MEMORY
  `define TB_MEMORY dut.memory
`endif
`ifndef TB_CORE
  `define TB_CORE dut.core
`endif

  localparam logic [15:0] RUN_STATUS = 16'h0010, RUN_JOB_COUNT = 16'h0014, RUN_JOB_ABORTS = 16'h0018;
  localparam logic [15:0] RUN_TRIGGER_DROPS = 16'h001C, RUN_FRAMES_CAPTURED = 16'h0020;
  localparam logic [15:0] RUN_FRAMES_INCOMPLETE = 16'h0024, RUN_JOB_CYCLES = 16'h0028;
  localparam logic [15:0] RUN_LANE_MISSES0 = 16'h0030, RUN_L2_HITS = 16'h0040, RUN_TILE_READS = 16'h0044;
  localparam logic [15:0] RUN_L2_MERGES = 16'h0048, RUN_PACKER_STALLS = 16'h004C, RUN_SCAN_WAIT = 16'h0054;
  localparam logic [15:0] RUN_VOUT_UNDERFLOWS = 16'h0058, RUN_VIN_OVERFLOWS = 16'h005C;
  localparam logic [15:0] RUN_TRACE_STATUS = 16'h0304, RUN_TRACE_GROUPS = 16'h0308;
  localparam logic [15:0] RUN_TRACE_EVENTS = 16'h030C, RUN_TRACE_MASK = 16'h0320, RUN_TRACE_VALUE = 16'h0340;
  localparam longint unsigned RUN_FACE_BYTES = 6 * FP * FP * 2;
  localparam longint unsigned RUN_SOURCE_BYTES = W * H * 2;

  // host clients besides client 0 of read_register and write_register
  localparam int FRAME_CLIENT = 1, COUNTER_CLIENT = 2;

  // ---------------------------------------------------------------------
  // Sizes of the run

  // one trigger period of the drifting source
  function automatic realtime trigger_period();
    return 3.0 * input_frame() * (1.0 - source.ppm * 1e-6);
  endfunction

  // core cycles of the job window, 100 ms at full size
  function automatic longint job_window();
`ifdef TB_FULL
    return 5_000_000;
`else
    return longint'(trigger_period() / 20.0);
`endif
  endfunction

  // ---------------------------------------------------------------------
  // Planted faults

  // +fault=NAME plants one fault, so that a check can be seen to fail. The
  // names are listed in mk/runs.mk with the check that each one trips.
  string fault = "";

  initial if (!$value$plusargs("fault=%s", fault)) fault = "";

  function automatic bit planted(input string name);
    return fault == name;
  endfunction

  // budget figures are scaled by this, 0.25 under the budget fault
  real budget_scale = 1.0;

  // ---------------------------------------------------------------------
  // Held commands

  // Each tile-read or face-write command waits this long before its bridge
  // may take it, so the core sees a slow SDRAM. The force sits on the
  // bridge's own ready, which the bridge also uses to push the command, so
  // both sides agree on every handshake. With hold_from_face above 0 the
  // first faces of a job run at full speed and only the later ones are
  // held.
  realtime tile_hold = 0.0, face_hold = 0.0, face_held = 0.0;
  longint unsigned tile_holds = 0, face_holds = 0;
  int hold_from_face = 0;

  initial forever begin
    wait (tile_hold > 0.0 && `TB_MEMORY.tile_bridge.cmd_valid && int'(`TB_CORE.u_packer.head_face) >= hold_from_face);
    @(negedge dut.clk_core);
    if (`TB_MEMORY.tile_bridge.cmd_valid) begin
      force `TB_MEMORY.tile_bridge.cmd_ready = 1'b0;
      tile_holds++;
      #(tile_hold);
      @(negedge dut.clk_core);
      release `TB_MEMORY.tile_bridge.cmd_ready;
      do @(posedge dut.clk_core);
      while (`TB_MEMORY.tile_bridge.cmd_valid && !`TB_MEMORY.tile_bridge.cmd_ready);
    end
  end

  initial forever begin
    wait (face_hold > 0.0 && `TB_MEMORY.face_bridge.cmd_valid && int'(`TB_CORE.u_packer.head_face) >= hold_from_face);
    @(negedge dut.clk_core);
    if (`TB_MEMORY.face_bridge.cmd_valid) begin
      force `TB_MEMORY.face_bridge.cmd_ready = 1'b0;
      face_holds++;
      face_held += face_hold;
      #(face_hold);
      @(negedge dut.clk_core);
      release `TB_MEMORY.face_bridge.cmd_ready;
      do @(posedge dut.clk_core);
      while (`TB_MEMORY.face_bridge.cmd_valid && !`TB_MEMORY.face_bridge.cmd_ready);
    end
  end

  // ---------------------------------------------------------------------
  // SDRAM traffic per port, from the arbiter grants

  // Port numbers are those of the arbiter: 0 video out, 1 video in, 2 tile
  // read, 3 face write, 4 host readout. A piece is eight words.
  longint unsigned port_bytes [5];
  int unsigned held_writes = 0;
  int          output_buffer = -1;
  realtime     output_switches [$];
  int          output_switch_buffers [$];

  initial foreach (port_bytes[p]) port_bytes[p] = 0;

  function automatic bit source_held(input int buffer);
    return (`TB_JOBS.run && `TB_JOBS.run_buf == 2'(buffer)) ||
           (`TB_JOBS.pend && `TB_JOBS.pend_buf == 2'(buffer));
  endfunction

  always @(posedge dut.memory.clk_sdram)
    if (`TB_ARBITER.cmd_valid && `TB_ARBITER.cmd_ready) begin
      int port, buffer;
      port = int'(`TB_ARBITER.cmd_port);
      buffer = int'(`TB_ARBITER.cmd_addr[23:20]);
      if (port < 5) port_bytes[port] += 32 * longint'(`TB_ARBITER.cmd_count);

      // check that capture never writes a held source buffer
      if (port == 1 && source_held(buffer)) begin
        held_writes++;
        if (held_writes <= 5)
          $display("top_runs: ERROR capture writes %h in source buffer S%0d, held by a job", `TB_ARBITER.cmd_addr,
                   buffer);
      end

      // log the output's buffer switches
      if (port == 0 && buffer != output_buffer) begin
        output_buffer = buffer;
        output_switches.push_back($realtime);
        output_switch_buffers.push_back(buffer - 3);
      end
    end

  // trace samples taken while a job runs
  longint unsigned trace_samples = 0;

  always @(posedge dut.clk_core)
    if (`TB_CORE.u_trace.take && `TB_JOBS.run) trace_samples++;

  // ---------------------------------------------------------------------
  // Jobs

  typedef struct {
    realtime     triggered, started, ended, held_from, held_total;
    longint unsigned held_commands;
    int          source_buffer, face_buffer;
    bit          finished, aborted, reset;
    int          number, expected_number;
    bit          kept;
    int unsigned fence_errors;
    logic [31:0] cycles, scan_wait, tile_reads, l2_hits, l2_merges, packer_stalls;
    packer_job_t packer;
    logic [3:0][31:0] misses;
    bit          read_back;
    bit          trace_at_start, trace_at_end, readout_at_start, readout_at_end;
    longint unsigned samples;
  } job_t;

  job_t        jobs [$];
  realtime     trigger_times [$];
  bit          numbered = 0;
  int unsigned drop_faults = 0, drops_seen = 0;
  bit          was_running = 0, was_pending = 0;
  logic [31:0] count_seen = 0, aborts_seen = 0;

  // frame number of a whole source buffer, -1 when its words disagree
  function automatic int buffer_number(input int buffer);
    logic [31:0] first, word;
    first = memory.backdoor_read(32'(buffer) << 20);
    for (int unsigned i = 1; i < SOURCE_WORDS; i++) begin
      word = memory.backdoor_read((32'(buffer) << 20) + i);
      if (word[23:16] != first[23:16]) return -1;
    end
    return int'(first[23:16]);
  endfunction

  // the newest source frame that had ended before a time
  function automatic int newest_frame_before(input realtime time_limit);
    int number = -1;
    foreach (source.frame_log[i])
      if (source.frame_log[i].complete && source.frame_log[i].finished < time_limit)
        number = int'(source.frame_log[i].number & 255);
    return number;
  endfunction

  function automatic string pick(input bit condition, input string yes, input string no);
    if (condition) return yes;
    return no;
  endfunction

  function automatic bit trace_sampling();
    return `TB_CORE.trace_enable && `TB_CORE.trace_status[1:0] == 2'd1;
  endfunction

  function automatic bit readout_running();
    return `TB_JOBS.readout == 2'd2;
  endfunction

  // Sample 2 ns after any change of the job state, when every counter of
  // the same clock edge has settled. The power-up run clears jobs_watched
  // until the button has reset the core, because the job state starts at
  // random values there.
  bit jobs_watched = 1;

  always @(`TB_JOBS.run or `TB_JOBS.pend or `TB_JOBS.trigger_drops) begin : job_watch
    #2.0;
    if (!jobs_watched) disable job_watch;

    // trigger taken
    if (`TB_JOBS.pend && !was_pending) trigger_times.push_back($realtime);

    // a drop needs a running and a pending job
    if (`TB_JOBS.trigger_drops != drops_seen) begin
      if (!(`TB_JOBS.run && `TB_JOBS.pend)) begin
        drop_faults++;
        $display("top_runs: ERROR trigger dropped at %0.1f us without a running and a pending job",
                 $realtime / 1000.0);
      end else begin
        $display("top_runs: trigger dropped at %0.1f us, a job runs and one is pending", $realtime / 1000.0);
      end
      drops_seen = `TB_JOBS.trigger_drops;
    end

    // job start
    if (`TB_JOBS.run && !was_running) begin
      job_t  job;
      string notes;
      job.triggered = trigger_times.size() != 0 ? trigger_times[trigger_times.size() - 1] : 0.0;
      job.started = $realtime;
      job.ended = 0.0;
      job.source_buffer = int'(`TB_JOBS.run_buf);
      job.face_buffer = int'(`TB_JOBS.face_target);
      job.finished = 0;
      job.aborted = 0;
      job.reset = 0;
      job.number = numbered ? buffer_number(job.source_buffer) : -1;
      job.expected_number = -1;
      job.kept = 1;
      job.fence_errors = memory.fence_errors;
      job.read_back = 0;
      job.trace_at_start = trace_sampling();
      job.readout_at_start = readout_running();
      job.samples = trace_samples;
      job.held_from = hold_from_face == 0 ? $realtime : 0.0;
      job.held_commands = face_holds;
      jobs.push_back(job);
      notes = "";
      if (numbered) notes = {notes, $sformatf(", source frame %0d", job.number)};
      if (job.trace_at_start) notes = {notes, ", trace sampling"};
      if (job.readout_at_start) notes = {notes, ", readout running"};
      $display("top_runs: job %0d starts at %0.1f us on S%0d into F%0d%s", jobs.size(), $realtime / 1000.0,
               job.source_buffer, job.face_buffer, notes);
    end

    // job end
    if (!`TB_JOBS.run && was_running && jobs.size() != 0) begin
      int last;
      last = jobs.size() - 1;
      jobs[last].ended = $realtime;
      jobs[last].reset = `TB_RESETS.rst_core;
      jobs[last].finished = !`TB_RESETS.rst_core && `TB_JOBS.job_count != count_seen;
      jobs[last].aborted = !`TB_RESETS.rst_core && `TB_JOBS.job_aborts != aborts_seen;
      jobs[last].fence_errors = memory.fence_errors - jobs[last].fence_errors;
      jobs[last].trace_at_end = trace_sampling();
      jobs[last].readout_at_end = readout_running();
      jobs[last].samples = trace_samples - jobs[last].samples;
      jobs[last].held_commands = face_holds - jobs[last].held_commands;
      jobs[last].packer = packer_jobs.size() != 0 ? packer_jobs[packer_jobs.size() - 1] : '{0, 0, -1};
      if (numbered) jobs[last].kept = buffer_number(jobs[last].source_buffer) == jobs[last].number;
      $display("top_runs: job %0d %s at %0.1f us after %0.3f ms", last + 1,
               pick(jobs[last].finished, "finishes", pick(jobs[last].aborted, "aborts", "stops")), $realtime / 1000.0,
               (jobs[last].ended - jobs[last].started) / 1.0e6);
    end

    was_running = `TB_JOBS.run;
    was_pending = `TB_JOBS.pend;
    count_seen = `TB_JOBS.job_count;
    aborts_seen = `TB_JOBS.job_aborts;
  end

  // The core reset sequence aborts the running job before the reset rises,
  // and the reset then clears the counters, so such a job counts as reset.
  always @(posedge `TB_RESETS.rst_core)
    if (jobs.size() != 0 && (jobs[jobs.size() - 1].ended == 0.0 || $realtime - jobs[jobs.size() - 1].ended < 20000.0)) begin
      jobs[jobs.size() - 1].reset = 1;
      jobs[jobs.size() - 1].finished = 0;
      jobs[jobs.size() - 1].aborted = 0;
    end

  // With servo_commands set, the steering loop sets the hold of each job
  // so that it takes servo_target from its start.
  realtime servo_target = 0.0, servo_overhead = 0.0;
  longint unsigned servo_commands = 0;

  // time at which the packer of the running job reaches the held faces
  always @(`TB_CORE.u_packer.head_face)
    if (`TB_JOBS.run && jobs.size() != 0 && jobs[jobs.size() - 1].held_from == 0.0 &&
        int'(`TB_CORE.u_packer.head_face) >= hold_from_face && `TB_CORE.u_packer.head_face != 3'd6) begin
      jobs[jobs.size() - 1].held_from = $realtime;
      jobs[jobs.size() - 1].held_commands = face_holds;
      jobs[jobs.size() - 1].held_total = face_held;
    end

  // Read the last-job counters after every job end, all in one request so
  // that they come from one job. They hold until the next job ends.
  int unsigned jobs_read = 0;

  initial forever begin
    logic [63:0] ops [32];
    response_t   response;
    bit          ok;
    int          index;
    logic [15:0] addresses [10];
    wait (jobs.size() > jobs_read && jobs[jobs_read].ended != 0.0);
    #2000.0;

    // a core reset clears the counters of the job it ends
    if (jobs[jobs_read].reset) begin
      $display("top_runs: job %0d ended by a core reset, counters not read", jobs_read + 1);
      jobs_read++;
      continue;
    end
    index = jobs_read;
    addresses = '{RUN_JOB_CYCLES, RUN_SCAN_WAIT, RUN_TILE_READS, RUN_L2_HITS, RUN_L2_MERGES, RUN_PACKER_STALLS,
                  RUN_LANE_MISSES0, RUN_LANE_MISSES0 + 16'd4, RUN_LANE_MISSES0 + 16'd8, RUN_LANE_MISSES0 + 16'd12};
    foreach (ops[i]) ops[i] = '0;
    foreach (addresses[i]) ops[i] = op_read(addresses[i]);
    host.execute(COUNTER_CLIENT, 10, ops, response, ok);
    register_accesses++;
    if (!ok || response.status != 0) begin
      unanswered++;
      $display("top_runs: ERROR the counters of job %0d were not read", index + 1);
    end else begin
      logic [63:0] results [10];
      foreach (results[i]) results[i] = result(response, i);
      jobs[index].cycles = results[0][31:0];
      jobs[index].scan_wait = results[1][31:0];
      jobs[index].tile_reads = results[2][31:0];
      jobs[index].l2_hits = results[3][31:0];
      jobs[index].l2_merges = results[4][31:0];
      jobs[index].packer_stalls = results[5][31:0];
      for (int lane = 0; lane < 4; lane++) jobs[index].misses[lane] = results[6 + lane][31:0];
      jobs[index].read_back = 1;
      $display("top_runs: job %0d took %0d core cycles (%0.2f ms), %0d tile reads, %0d L2 hits, scan wait %0d, %0d packer stalls, misses %0d %0d %0d %0d",
               index + 1, jobs[index].cycles, jobs[index].cycles / 50.0e3, jobs[index].tile_reads,
               jobs[index].l2_hits, jobs[index].scan_wait, jobs[index].packer_stalls, jobs[index].misses[0], jobs[index].misses[1],
               jobs[index].misses[2], jobs[index].misses[3]);
    end
    jobs_read++;
  end

  // progress
  initial forever begin
`ifdef TB_FULL
    #(10.0e6);
`else
    #(1.0e6);
`endif
    $display("top_runs: %0.1f ms simulated, %0d jobs started, %0d output frames", $realtime / 1.0e6, jobs.size(),
             sink.frames);
  end

  // ---------------------------------------------------------------------
  // Model faces and miss counts

  // A frame-numbered run loads one face set per frame number. Miss counts
  // follow the addresses alone, so every set must give the same counts.
  task automatic load_face_sets(input string directory, input int count);
    int first [4];
    bit same;
    same = 1;
    for (int number = 0; number < count; number++) begin
      string folder;
      folder = $sformatf("%s/%0d", directory, planted("face_set_shift") ? (number + 1) % count : number);
      sink.load_face_set(number, {folder, "/faces.hex"});
      read_summary({folder, "/summary.txt"});
      if (planted("set_misses") && number == count / 2) model_misses[1]++;
      if (number == 0) foreach (first[lane]) first[lane] = model_misses[lane];
      foreach (first[lane]) if (model_misses[lane] != first[lane] || first[lane] < 0) same = 0;
    end
    $display("top_runs: %0d face sets from %s", count, directory);
    check(same, "the model gives the same per-lane misses for every source frame number");
  endtask

  // the expected source frame of each job, once the source has logged it
  function automatic void settle_expected();
    foreach (jobs[j]) jobs[j].expected_number = numbered ? newest_frame_before(jobs[j].triggered) : -1;
    if (planted("stale_frame")) foreach (jobs[j]) jobs[j].expected_number--;
  endfunction

  // With spacing_sets set, face set 0 holds the cube faces and set 1 the
  // equi-angular ones, and each job is traced to the set of its spacing.
  bit spacing_sets = 0;
  int set_misses [2][4];

  function automatic bit misses_equal(input int index);
    if (spacing_sets) begin
      if (jobs[index].number < 0) return 0;
      foreach (model_misses[lane])
        if (jobs[index].misses[lane] != 32'(set_misses[jobs[index].number][lane])) return 0;
      return 1;
    end
    foreach (model_misses[lane]) if (jobs[index].misses[lane] != 32'(model_misses[lane])) return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------------
  // Common steps

  task automatic run_power_on();
    string       sets;
    int          set_count;
    logic [31:0] value;
    logic [15:0] flags;
    if (!$value$plusargs("source=%s", source_file)) source_file = "source.hex";
    if (!$value$plusargs("faces=%s", faces_file)) faces_file = "faces.hex";
    if (!$value$plusargs("summary=%s", summary_file)) summary_file = "summary.txt";
    source.load(source_file);
    sink.load_faces(faces_file);
    if ($value$plusargs("face_sets=%s", sets) && !planted("no_face_sets")) begin
      if (!$value$plusargs("face_set_count=%d", set_count)) set_count = 64;
      load_face_sets(sets, set_count);
      numbered = 1;
      source.frame_numbered = 1;
    end
    read_summary(summary_file);
    spacing_arguments();
    source.ppm = 80.0;
    host.ppm = 30.0;
    host.response_timeout = 100000.0;

    // plant a fault in the expected figures
    if (fault != "") $display("top_runs: fault %s planted", fault);
    if (planted("model_misses")) model_misses[0]++;
    if (planted("face_word")) sink.corrupt_word(FACE_WORDS / 2);
    if (planted("budget_quarter")) budget_scale = 0.25;
    if (planted("input_hold"))
      fork
        begin
          wait (jobs.size() >= 1 && jobs[0].ended != 0.0);
          force `TB_MEMORY.video_in_bridge.cmd_ready = 1'b0;
          #(input_frame());
          release `TB_MEMORY.video_in_bridge.cmd_ready;
        end
      join_none

    plant_run_faults();

    $display("top_runs: power-on reset");
    if (planted("no_sdram_init")) force sdram_cs_n = 1'b1;
    if (planted("no_link")) force rgmii_rx_ctl = 1'b0;
    #2000;
    btn_rst_n = 1;
    wait (memory.init_done || $realtime > 2.0e6);
    check(memory.init_done, "SDRAM initialized");
    host.read(0, ID, value, flags);
    register_accesses++;
    check(flags == 0 && value == 32'h4441_5631, "the host port answers register reads over UDP");
    if (flags != 0 || !memory.init_done) conclude();
    set_job_registers();
  endtask

  logic [31:0] forced_count;
  logic [3:0]  flipped_nibble;

  // Plant faults on the pins and in the job counters: write gating held
  // open, a refresh right after an activate, a receive line held low across
  // register accesses, one transmit nibble inverted, an output line cut
  // short, one job counted that never ran, a lane held early in a job, and
  // a tile port that stops after the first job.
  task automatic plant_run_faults();
    if (planted("gate_open")) force `TB_CORE.u_packer.gate_open = 1'b1;
    fork
      if (planted("sdram_command")) begin
        wait (jobs.size() >= 1 && jobs[0].ended == 0.0);
        #(20000.0);
        do @(negedge sdram_clk); while (!(!sdram_cs_n && !sdram_ras_n && sdram_cas_n && sdram_we_n));
        @(negedge sdram_clk);
        force sdram_cs_n = 1'b0;
        force sdram_ras_n = 1'b0;
        force sdram_cas_n = 1'b0;
        force sdram_we_n = 1'b1;
        @(negedge sdram_clk);
        release sdram_cs_n;
        release sdram_ras_n;
        release sdram_cas_n;
        release sdram_we_n;
      end
      if (planted("rx_blackout")) begin
        wait (jobs.size() >= 1 && jobs[0].ended != 0.0);
        force rgmii_rx_ctl = 1'b0;
        #(1.0e6);
        release rgmii_rx_ctl;
      end
      if (planted("tx_nibble")) begin
        wait (jobs.size() >= 1 && jobs[0].ended != 0.0);
        @(posedge rgmii_tx_ctl);
        #(100.0);
        flipped_nibble = ~rgmii_txd;
        force rgmii_txd = flipped_nibble;
        #(8.0);
        release rgmii_txd;
      end
      if (planted("output_line")) begin
        wait (jobs.size() >= 1);
        @(posedge vout_de);
        #(500.0);
        force vout_de = 1'b0;
        #(500.0);
        release vout_de;
      end
      if (planted("job_count")) begin
        wait (jobs.size() >= 1 && jobs[0].ended != 0.0);
        @(posedge dut.clk_core);
        forced_count = `TB_JOBS.job_count + 32'd1;
        force `TB_JOBS.job_count = forced_count;
        @(posedge dut.clk_core);
        release `TB_JOBS.job_count;
      end
      if (planted("lane_hold")) begin
        wait (jobs.size() >= 1);
        do @(posedge dut.clk_core); while (!`TB_PACKER.out_valid[2]);
        force `TB_PACKER.out_ready[2] = 1'b0;
        repeat (50) @(posedge dut.clk_core);
        release `TB_PACKER.out_ready[2];
      end
      if (planted("tile_stop")) begin
        wait (jobs.size() >= 1 && jobs[0].ended != 0.0);
        force `TB_MEMORY.tile_bridge.cmd_ready = 1'b0;
      end
    join_none
  endtask

  task automatic wait_jobs(input int count, input realtime limit);
    wait (jobs_read >= count || $realtime > limit);
  endtask

  // Trace every output frame to the job that finished last before its
  // VSYNC. The output takes its buffer in its own clock, so a job that
  // ended less than SWITCH_MARGIN before the VSYNC may show one frame later.
  localparam realtime SWITCH_MARGIN = 5000.0;

  int frame_jobs [$];

  function automatic int job_shown_at(input realtime vsync, input realtime margin);
    int shown = -1;
    foreach (jobs[j]) if (jobs[j].finished && jobs[j].ended < vsync - margin) shown = j;
    return shown;
  endfunction

  // Check every output frame from the first one after first_vsync. A frame
  // that begins in one of the given windows may be background or cut to
  // background.
  task automatic check_frames(input realtime first_vsync, input realtime quiet_from [$],
                              input realtime quiet_to [$], input string when);
    int unsigned traced = 0, wrong = 0, allowed = 0;
    frame_jobs.delete();
    foreach (sink.shown_starts[f]) begin
      int early, late, shown;
      bit quiet, good;
      realtime vsync;
      vsync = sink.shown_starts[f];
      early = job_shown_at(vsync, SWITCH_MARGIN);
      late = job_shown_at(vsync, -SWITCH_MARGIN);
      shown = -1;
      quiet = 0;
      foreach (quiet_from[q]) if (vsync >= quiet_from[q] && vsync < quiet_to[q]) quiet = 1;
      if (sink.is_face(sink.shown_kinds[f]) || sink.is_partial(sink.shown_kinds[f])) begin
        if (numbered || spacing_sets) begin
          if (early >= 0 && sink.shown_sets[f] == jobs[early].number) shown = early;
          else if (late >= 0 && sink.shown_sets[f] == jobs[late].number) shown = late;
        end else begin
          shown = early >= 0 ? early : late;
        end
      end
      if (vsync < first_vsync) begin
        good = 1;
      end else if (sink.is_face(sink.shown_kinds[f])) begin
        good = shown >= 0;
      end else if (sink.is_background(sink.shown_kinds[f])) begin
        good = late < 0 || quiet;
      end else if (sink.is_partial(sink.shown_kinds[f])) begin
        good = quiet && shown >= 0;
      end else begin
        good = 0;
      end
      if (vsync >= first_vsync) begin
        if (shown >= 0) traced++;
        if (!good) begin
          wrong++;
          if (wrong <= 8)
            $display("top_runs: ERROR output frame %0d at %0.1f us shows %s%s, the newest finished job is %0d",
                     f + 1, vsync / 1000.0, sink.kind_name(sink.shown_kinds[f]),
                     pick(numbered, $sformatf(" of source frame %0d", sink.shown_sets[f]),
                          pick(spacing_sets, $sformatf(" of face set %0d", sink.shown_sets[f]), "")), early + 1);
        end else if (quiet && !sink.is_face(sink.shown_kinds[f])) begin
          allowed++;
        end
      end
      frame_jobs.push_back(shown);
    end
    $display("top_runs: %0d output frames traced to a job, %0d background or cut frames allowed, %0d wrong",
             traced, allowed, wrong);
    check(wrong == 0, {"every output frame shows the newest finished job or an allowed background ", when});
  endtask

  // every finished job is seen whole in at least one output frame
  function automatic int unsigned jobs_not_shown(input int first, input int last);
    int unsigned missing = 0;
    for (int j = first; j <= last && j < jobs.size(); j++) begin
      bit seen = 0;
      if (!jobs[j].finished) continue;
      foreach (frame_jobs[f]) if (frame_jobs[f] == j && sink.is_face(sink.shown_kinds[f])) seen = 1;
      if (!seen) begin
        missing++;
        $display("top_runs: job %0d is never shown whole", j + 1);
      end
    end
    return missing;
  endfunction

  function automatic string job_result(input int j);
    return pick(jobs[j].finished, "finished", pick(jobs[j].aborted, "aborted", pick(jobs[j].reset, "reset",
                pick(jobs[j].ended == 0.0, "running", "stopped"))));
  endfunction

  task automatic job_table(input int first, input int last);
    $display("top_runs: job  start_ms   end_ms  time_ms  S  F  frame  result   shown  misses_ok  fence");
    for (int j = first; j <= last && j < jobs.size(); j++) begin
      int unsigned frames = 0;
      foreach (frame_jobs[f]) if (frame_jobs[f] == j && sink.is_face(sink.shown_kinds[f])) frames++;
      $display("top_runs: %3d %9.3f %8s %8s %2d %2d %6s  %-8s %5d  %-9s  %0d", j + 1,
               jobs[j].started / 1.0e6,
               pick(jobs[j].ended == 0.0, "-", $sformatf("%0.3f", jobs[j].ended / 1.0e6)),
               pick(jobs[j].ended == 0.0, "-", $sformatf("%0.3f", (jobs[j].ended - jobs[j].started) / 1.0e6)),
               jobs[j].source_buffer, jobs[j].face_buffer,
               pick(jobs[j].number >= 0, $sformatf("%0d", jobs[j].number), "-"), job_result(j), frames,
               pick(jobs[j].read_back, pick(misses_equal(j), "yes", "no"), "-"), jobs[j].fence_errors);
    end
  endtask

  // frames cut short by a video-out reset of the run itself
  int unsigned raster_allowed = 0;

  task automatic final_run_checks();
    $display("top_runs: final checks");
    check(memory.errors == 0, "no SDRAM timing violation");
    check(memory.fence_errors == 0, "the output never reads a face word written after its frame began");
    check(held_writes == 0, $sformatf("capture never writes a source buffer held by a job (%0d writes)",
                                      held_writes));
    check(sink.raster_errors == raster_allowed, $sformatf("every output frame has the configured raster (%0d cut by a video-out reset)",
                                                         raster_allowed));
    check_output_timing();
    check(unanswered == 0, $sformatf("every one of %0d register accesses was answered", register_accesses));
    check(host.link_errors() == 0 && host.fcs_errors == 0,
          $sformatf("every frame from the device is well formed (%0d with a bad FCS)", host.fcs_errors));
    check_run_stalls();
    if (!spacing_sets) check_job_spacing("of the run");
    memory.report();
    report_busy();
    $display("top_runs: %0d output frames (%0d background, %0d faces, %0d partial, %0d bad), %0d input frames",
             sink.frames, sink.background_frames, sink.face_frames, sink.partial_frames,
             sink.bad_frames, source.frames_sent);
  endtask

  // PACKER_STALLS of every finished job against the stalls seen at the lanes
  task automatic check_run_stalls();
    int unsigned compared = 0, unequal = 0, faults = 0;
    foreach (jobs[j]) begin
      if (!jobs[j].finished || !jobs[j].read_back) continue;
      compared++;
      if (longint'(jobs[j].packer_stalls) != jobs[j].packer.stalls ||
          jobs[j].packer.highest_row != 6 * (FP / 16) - 1) begin
        unequal++;
        $display("top_runs: job %0d PACKER_STALLS %0d, %0d stalled lane cycles seen", j + 1,
                 jobs[j].packer_stalls, jobs[j].packer.stalls);
      end
      faults += int'(jobs[j].packer.faults);
    end
    check(compared > 0 && unequal == 0,
          $sformatf("PACKER_STALLS of every finished job equals the lane cycles stalled on the packer (%0d jobs)",
                    compared));
    check(faults == 0, "a lane stalls only while the packer holds the two block rows before its own");
  endtask

  // jobs started = finished + aborted + running; triggers = started + dropped + pending
  task automatic check_trigger_count(input string when);
    logic [31:0] captured, count, aborts, drops, status, again;
    int unsigned triggers, started;

    // read again when a frame completes between the reads
    do begin
      read_register(RUN_FRAMES_CAPTURED, captured);
      read_register(RUN_JOB_COUNT, count);
      read_register(RUN_JOB_ABORTS, aborts);
      read_register(RUN_TRIGGER_DROPS, drops);
      read_register(RUN_STATUS, status);
      read_register(RUN_FRAMES_CAPTURED, again);
    end while (again != captured);
    triggers = captured / 3;
    started = count + aborts + 32'(status[0]);
    $display("top_runs: %0d complete frames, %0d triggers, %0d jobs started, %0d dropped, %0d pending",
             captured, triggers, started, drops, status[1]);
    check(triggers == started + drops + status[1] && started == jobs.size(),
          {"every third complete frame starts a job, waits as the one pending job or is dropped ", when});
  endtask

  // ---------------------------------------------------------------------
  // R7: jobs overrun with a slow output and slow core ports

  logic [31:0] forced_drops;

  task automatic run_overrun();
    logic [31:0] drops, value;
    realtime     none [$];
    int          count, finished = 0, overruns = 0, misses_wrong = 0, torn = 0, wrong_frame = 0;
    real         hold;
    $display("top_runs: R7 overrunning jobs");
    vout_ppm = -10000.0;
    if (!$value$plusargs("tile_hold_ns=%f", hold)) hold = 10000.0;
    tile_hold = hold;
    if (!$value$plusargs("face_hold_ns=%f", hold)) hold = 8000.0;
    face_hold = hold;
    if (!$value$plusargs("jobs=%d", count)) count = 2;
    run_power_on();
    $display("top_runs: output 1%% slow, tile-read commands held %0.1f us, face-write commands held %0.1f us",
             tile_hold / 1000.0, face_hold / 1000.0);

    // plant a capture into the buffer of the second job while it runs
    if (planted("capture_held")) begin
      wait (jobs.size() >= 2 || $realtime > TIME_LIMIT - 10.0e6);
      force `TB_JOBS.capture_buffer = `TB_JOBS.run_buf;
      wait (jobs.size() >= 3 || $realtime > TIME_LIMIT - 10.0e6);
      release `TB_JOBS.capture_buffer;
    end

    // plant a drop count with no job pending
    if (planted("drop_count")) begin
      wait (jobs.size() >= 1 && !`TB_JOBS.pend);
      @(posedge dut.clk_core);
      forced_drops = `TB_JOBS.trigger_drops + 32'd1;
      force `TB_JOBS.trigger_drops = forced_drops;
      @(posedge dut.clk_core);
      release `TB_JOBS.trigger_drops;
    end

    wait_jobs(count, TIME_LIMIT - 10.0e6);
    #(2.0 * output_frame());
    settle_expected();
    check(jobs_read >= count, $sformatf("%0d jobs finish (%0d)", count, jobs_read));

    // overrun, drops and the single pending job
    read_register(RUN_TRIGGER_DROPS, drops);
    foreach (jobs[j]) begin
      if (jobs[j].ended == 0.0) continue;
      finished++;
      if (jobs[j].ended - jobs[j].started > trigger_period()) overruns++;
    end
    $display("top_runs: %0d of %0d jobs ran past the next trigger, %0d triggers dropped", overruns, finished, drops);
    check(overruns == finished && finished > 0, "every job overruns the trigger period");
    check(drops > 0 && drops == drops_seen, $sformatf("further triggers are dropped and counted in TRIGGER_DROPS (%0d)",
                                                     drops));
    check(drop_faults == 0, "a trigger is dropped only while a job runs and another is pending");
    check_trigger_count("under overrun");

    // source buffers and faces
    foreach (jobs[j]) begin
      if (jobs[j].ended == 0.0) continue;
      if (jobs[j].number < 0 || !jobs[j].kept) torn++;
      if (jobs[j].number != jobs[j].expected_number) wrong_frame++;
      if (jobs[j].read_back && !misses_equal(j)) misses_wrong++;
    end
    check(torn == 0, "every job reads one whole source frame, unchanged until the job ends");
    check(wrong_frame == 0, "every job reads the newest complete frame at its trigger");
    check(misses_wrong == 0, "per-lane misses of every job equal the model");
    check_frames(0.0, none, none, "under overrun");
    check(jobs_not_shown(0, jobs_read - 1) == 0, "the faces of every finished job are shown and equal the model");
    job_table(0, jobs.size() - 1);
    read_register(RUN_VIN_OVERFLOWS, value);
    check(value == 0, "no input frame overflows");
    $display("top_runs: %0d tile-read and %0d face-write commands held", tile_holds, face_holds);
    final_run_checks();
  endtask

  // ---------------------------------------------------------------------
  // S2: a frame-numbered source across an aborted job

  // The SDRAM reset aborts the second job, which writes F1 while F0 is the
  // newest finished buffer on screen. The next job must write F1 again.
  task automatic run_framenum();
    logic [31:0] aborts;
    realtime     quiet_from [$], quiet_to [$];
    realtime     reset_time, limit;
    int          aborted, next, wrong_frame = 0, misses_wrong = 0, torn = 0;
    $display("top_runs: S2 frame-numbered source");
    run_power_on();
    check(numbered, "the run has one face set per source frame number");
    wait_jobs(1, TIME_LIMIT - 20.0e6);

    // abort a job with an SDRAM reset a quarter of the way in
    aborted = 1;
    limit = $realtime + 2.0 * trigger_period();
    wait (jobs.size() > aborted || $realtime > limit);
    #((jobs[0].ended - jobs[0].started) / 4.0);
    reset_time = $realtime;
    if (planted("no_abort")) begin
      $display("top_runs: no SDRAM reset");
    end else begin
      $display("top_runs: SDRAM reset alone during job %0d", aborted + 1);
      soft_reset(6'b000100);
    end
    quiet_from.push_back(reset_time - output_frame());
    quiet_to.push_back(reset_time + 200000.0);

    // plant the next job into the buffer on screen
    next = aborted + 1;
    if (planted("shown_target")) begin
      wait (jobs.size() > next || $realtime > TIME_LIMIT - 5.0e6);
      force `TB_JOBS.face_target = `TB_JOBS.finished_buffer;
    end

    wait_jobs(next + 1, $realtime + 3.0 * trigger_period());
    #(2.0 * output_frame());
    settle_expected();
    read_register(RUN_JOB_ABORTS, aborts);
    check(aborts == 1 && jobs.size() > aborted && jobs[aborted].aborted, "the SDRAM reset aborts the running job");

    // the job after the aborted one
    check(jobs.size() > next && jobs[next].finished && jobs[next].face_buffer == jobs[aborted].face_buffer &&
          jobs[aborted].face_buffer != jobs[aborted - 1].face_buffer,
          "the next job finishes and writes the face buffer of the aborted job again, not the one on screen");
    check(jobs.size() > next && jobs[next].number == jobs[next].expected_number && jobs[next].number >= 0,
          "the next job reads the newest complete frame at its trigger");

    foreach (jobs[j]) begin
      if (jobs[j].ended == 0.0) continue;
      if (jobs[j].number < 0 || (jobs[j].finished && !jobs[j].kept)) torn++;
      if (jobs[j].number != jobs[j].expected_number) wrong_frame++;
      if (jobs[j].read_back && jobs[j].finished && !misses_equal(j)) misses_wrong++;
    end
    check(torn == 0, "every job reads one whole source frame");
    check(wrong_frame == 0, "every job reads the newest complete frame at its trigger");
    check(misses_wrong == 0, "per-lane misses of every finished job equal the model");
    check_frames(0.0, quiet_from, quiet_to, "across the aborted job");
    begin
      int unsigned shown_aborted = 0, shown_next = 0;
      foreach (sink.shown_sets[f]) begin
        if (jobs.size() > aborted && sink.shown_sets[f] == jobs[aborted].number) shown_aborted++;
        if (frame_jobs[f] == next && sink.is_face(sink.shown_kinds[f])) shown_next++;
      end
      check(shown_aborted == 0, "no output frame shows the source frame of the aborted job");
      check(shown_next > 0, $sformatf("output frames show the source frame of the job after the abort (%0d frames)",
                                      shown_next));
    end
    check(jobs_not_shown(0, jobs_read - 1) == 0, "the faces of every finished job are shown and equal the model");
    job_table(0, jobs.size() - 1);
    check_trigger_count("across the aborted job");
    final_run_checks();
  endtask

  // ---------------------------------------------------------------------
  // R1: output VSYNC just before each job ends

  // The output phase is set once with a video-out reset after the first
  // job and then steered by the output clock within STEER_PPM of its
  // nominal drift, so that a VSYNC comes vsync_lead before every job end.
  // Tile reads are held so that a job takes most of its window, and the
  // next job then starts while the output still shows the buffer it writes.
`ifdef TB_FULL
  localparam real STEER_PPM = 30000.0;
`else
  localparam real STEER_PPM = 150000.0;
`endif
  realtime vsync_lead;
  real vout_base_ppm = -100.0;

  function automatic realtime output_period(input real ppm);
    return output_frame() * (1.0 - ppm * 1e-6);
  endfunction

  function automatic realtime last_vsync();
    return sink.vsync_times.size() != 0 ? sink.vsync_times[sink.vsync_times.size() - 1] : 0.0;
  endfunction

  // output clocks since the last output VSYNC
  int unsigned vout_clocks = 0;

  always @(posedge vout_osc) vout_clocks++;
  always @(posedge vout_vsync) vout_clocks = 0;

  // Jobs on one source with the same holds take the same time to within a
  // few microseconds once they reach the held faces, so the end of a job is
  // predicted from that point and the job before it. A scan wait before
  // that point is not known in advance, so the first prediction, from the
  // trigger, is corrected when the point is reached. Steering starts as
  // soon as the job before has ended. The clock is set so that the rest of
  // the current frame, and any whole frames up to the target, end on the
  // target.
  task automatic steer_to(input int index, input realtime duration, input realtime period);
    real     frame_clocks;
    realtime ending, target;
    frame_clocks = output_frame() * 74.25e-3;
    forever begin
      realtime next, remaining;
      real ppm;

      // Correct the hold as the commands go, because the time a command
      // waits besides its hold depends on the traffic of the other ports.
      if (servo_commands != 0 && jobs.size() > index && jobs[index].held_from != 0.0 &&
          jobs[index].ended == 0.0 && face_holds - jobs[index].held_commands < servo_commands) begin
        longint unsigned done;
        done = face_holds - jobs[index].held_commands;
        if (done >= 16)
          servo_overhead = ($realtime - jobs[index].held_from - (face_held - jobs[index].held_total)) / real'(done);
        face_hold = (jobs[index].started + servo_target - $realtime) / real'(servo_commands - done) - servo_overhead;
        if (face_hold < 0.0) face_hold = 0.0;
      end

      ending = (jobs.size() > index ? jobs[index].started : jobs[index - 1].started + period) + duration;
      target = ending - vsync_lead;
      if (last_vsync() > target - output_frame() / 2.0 || $realtime >= TIME_LIMIT) break;
      next = $realtime + (frame_clocks - real'(vout_clocks)) * output_period(vout_base_ppm) / frame_clocks;
      while (next + output_period(vout_base_ppm) < target + output_period(vout_base_ppm) / 2.0)
        next += output_period(vout_base_ppm);
      remaining = next - $realtime;
      if (remaining > output_frame() / 20.0) begin
        ppm = vout_base_ppm - (target - next) / remaining * 1.0e6;
        if (ppm > vout_base_ppm + STEER_PPM) ppm = vout_base_ppm + STEER_PPM;
        if (ppm < vout_base_ppm - STEER_PPM) ppm = vout_base_ppm - STEER_PPM;
        vout_ppm = ppm;
      end
      #(output_frame() / 64.0);
    end
    vout_ppm = vout_base_ppm;
  endtask

  task automatic run_vsync();
    realtime quiet_from [$], quiet_to [$];
    realtime period, started, restart, target, duration, span, lead_in, per_command, wanted;
    int      count, placed = 0, misses_wrong = 0, fence_wrong = 0, behind = 0, followed = 0, waited = 0;
    int unsigned raster_before;
    real     hold;
    bit      calibrate;
    $display("top_runs: R1 VSYNC just before each job ends");

    // By default face 0 runs at full speed and the face writes of faces 1
    // to 5 are held. From the second job the hold is set when a job reaches
    // face 1, so that every job takes its window less a fifth of an output
    // frame whatever its scan wait was. The next job then starts just after
    // the VSYNC at which the output kept the buffer that it writes, and its
    // fast face 0 must wait for the scan. A fixed hold would let each scan
    // wait lengthen the job, move the VSYNC later and lengthen the next
    // wait, until the jobs overrun. With +tile_hold_ns every tile read is
    // held by that fixed time instead.
    calibrate = !$value$plusargs("tile_hold_ns=%f", hold);
    if (calibrate) begin
`ifdef TB_FULL
      face_hold = 15000.0;
`else
      face_hold = 3000.0;
`endif
      hold_from_face = 1;
    end else begin
      tile_hold = hold;
    end
    if ($value$plusargs("face_hold_ns=%f", hold)) face_hold = hold;
    void'($value$plusargs("hold_from_face=%d", hold_from_face));
    if (!$value$plusargs("jobs=%d", count)) count = 4;
    vsync_lead = output_frame() / 80.0;
    run_power_on();
    $display("top_runs: tile-read commands held %0.1f us and face-write commands %0.1f us from face %0d, %0d jobs, VSYNC %0.1f us before each job end",
             tile_hold / 1000.0, face_hold / 1000.0, hold_from_face, count, vsync_lead / 1000.0);
    wait_jobs(1, TIME_LIMIT - 0.1 * TIME_LIMIT);
    check(jobs_read >= 1 && jobs[0].finished, "the first job finishes");
    period = trigger_period();
    $display("top_runs: job 1 took %0.3f ms, trigger period %0.3f ms", (jobs[0].ended - jobs[0].started) / 1.0e6,
             period / 1.0e6);
    duration = jobs[0].ended - jobs[0].started;
    span = jobs[0].ended - jobs[0].held_from;

    // set the face-write hold from the commands of the first job
    if (calibrate && jobs[0].held_commands != 0) begin
      lead_in = jobs[0].held_from - jobs[0].started;
      per_command = span / real'(jobs[0].held_commands);
      wanted = period - output_frame() / 5.0;
      $display("top_runs: job 1 reached face %0d after %0.3f ms, then %0d face-write commands of %0.2f us each",
               hold_from_face, lead_in / 1.0e6, jobs[0].held_commands, per_command / 1000.0);
      servo_overhead = per_command - face_hold;
      servo_target = wanted;
      servo_commands = jobs[0].held_commands;
      duration = wanted;
      $display("top_runs: from job 2 the face-write hold is set at face %0d so that a job takes %0.3f ms",
               hold_from_face, duration / 1.0e6);
    end

    if (!planted("no_place")) begin
      // measure the restart of the output after a video-out reset
      raster_before = sink.raster_errors;
      started = $realtime;
      soft_reset(6'b000010);
      wait (`TB_RESETS.rst_vout);
      wait (!`TB_RESETS.rst_vout);
      restart = $realtime;
      wait (last_vsync() > restart);
      restart = last_vsync() - started;
      $display("top_runs: the output restarts %0.1f us after the reset request", restart / 1000.0);

      // place the output phase for the second job with a second reset
      target = jobs[0].started + period + duration - vsync_lead - restart;
      while (target - output_period(vout_ppm) > $realtime + output_frame() / 30.0) target -= output_period(vout_ppm);
      if (target > $realtime) #(target - $realtime);
      soft_reset(6'b000010);
      quiet_from.push_back(jobs[0].ended);
      quiet_to.push_back($realtime + 2.0 * output_frame());
      fork
        begin
          #(2.0 * output_frame());
          raster_allowed = sink.raster_errors - raster_before;
        end
      join_none

      // steer each later job
      for (int k = 1; k < count; k++) begin
        wait ((jobs.size() >= k && jobs[k - 1].ended != 0.0) || $realtime > TIME_LIMIT - 0.05 * TIME_LIMIT);
        if (jobs.size() < k || jobs[k - 1].ended == 0.0) break;
        steer_to(k, calibrate || k == 1 ? duration : jobs[k - 1].ended - jobs[k - 1].started, period);
      end
    end
    wait_jobs(count, TIME_LIMIT - 0.05 * TIME_LIMIT);
    #(2.0 * output_frame());
    settle_expected();

    // VSYNC placement and per-job checks
    $display("top_runs: job  end_ms     vsync_before_end_us  output_switch_ms  next_start_ms  scan_wait_cycles");
    for (int k = 0; k < jobs.size() && k < count; k++) begin
      realtime preceding, switched;
      string   next_start;
      preceding = 0.0;
      foreach (sink.vsync_times[v]) if (sink.vsync_times[v] < jobs[k].ended) preceding = sink.vsync_times[v];
      switched = 0.0;
      foreach (output_switches[s]) if (switched == 0.0 && output_switches[s] > jobs[k].ended &&
                                       output_switch_buffers[s] == jobs[k].face_buffer) switched = output_switches[s];
      next_start = "-";
      if (jobs.size() > k + 1) next_start = $sformatf("%0.3f", jobs[k + 1].started / 1.0e6);
      $display("top_runs: %3d %10.3f %12.1f %16.3f %14s %12d", k + 1, jobs[k].ended / 1.0e6,
               (jobs[k].ended - preceding) / 1000.0, switched / 1.0e6, next_start, jobs[k].scan_wait);
      if (k > 0 && jobs[k].ended - preceding <= 2.0 * vsync_lead && jobs[k].ended > preceding) placed++;
      if (k > 0 && jobs.size() > k + 1) followed++;
      if (k > 0 && jobs.size() > k + 1 && jobs[k + 1].started < switched) behind++;
      if (k > 0 && jobs[k].scan_wait != 0) waited++;
      if (jobs[k].read_back && !misses_equal(k)) misses_wrong++;
      if (jobs[k].fence_errors != 0) fence_wrong++;
    end
    check(jobs_read >= count, $sformatf("%0d jobs finish (%0d)", count, jobs_read));
    check(placed >= count - 1, $sformatf("an output VSYNC comes less than %0.1f us before the end of jobs 2 to %0d (%0d of %0d)",
                                         2.0 * vsync_lead / 1000.0, count, placed, count - 1));
    $display("top_runs: %0d jobs start while the output still shows the buffer they write, %0d of them wait for the scan",
             behind, waited);
    check(behind == followed && followed >= count - 2,
          $sformatf("each job after a placed VSYNC starts while the output shows its buffer (%0d of %0d)",
                    behind, followed));
    check(fence_wrong == 0, "the fence check holds over every job");
    check(misses_wrong == 0, "per-lane misses of every job equal the model");
    check_frames(jobs[0].ended, quiet_from, quiet_to, "with VSYNC before the job ends");
    check(jobs_not_shown(0, count - 1) == 0, "the faces of every job are shown and equal the model");
    job_table(0, jobs.size() - 1);
    final_run_checks();
  endtask

  // ---------------------------------------------------------------------
  // Readouts

  // Collect one readout of a client with the arrival times of its first and
  // last words.
  task automatic collect_timed(input int client, input realtime timeout, ref logic [63:0] words [$],
                               output realtime first, output realtime last);
    logic [63:0] word;
    realtime     deadline;
    bit          done;
    deadline = $realtime + timeout;
    words.delete();
    first = 0.0;
    last = 0.0;
    done = 0;
    while (!done && $realtime <= deadline) begin
      while (!done && host.pop_word(client, STREAM_FRAME, word)) begin
        if (words.size() == 0) first = $realtime;
        words.push_back(word);
        if (word_type(word) == WORD_END || word_type(word) == WORD_ABORT) begin
          last = $realtime;
          done = 1;
        end
      end
      if (!done) #1000.0;
    end
  endtask

  bit          readouts_on = 0;
  int unsigned readouts_started = 0, readouts_done = 0, readouts_stopped = 0, readouts_bad = 0;
  real         readout_rates [$];

  // Run readouts of one kind back to back on the frame client while
  // readouts_on is set. Each one is checked word by word.
  // A readout that the run stops ends with an abort word of reason 3, and
  // its words up to that point are checked.
  task automatic run_readouts(input bit source_kind, input int limit);
    logic [63:0] words [$];
    logic [31:0] tag;
    realtime     answered, first, last;
    string       fault_text;
    int          data_words, started;
    longint unsigned bytes;
    started = 0;
    while (readouts_on && (limit == 0 || started < limit)) begin
      start_readout(FRAME_CLIENT, source_kind, answered);
      started++;
      readouts_started++;
      collect_timed(FRAME_CLIENT, 4.0 * trigger_period(), words, first, last);
      if (planted("stream_word") && words.size() > 8) words[5] ^= 64'h1;
      if (words.size() != 0 && word_type(words[words.size() - 1]) == WORD_ABORT &&
          word_data(words[words.size() - 1]) == 36'd3) begin
        fault_text = readout_fault(words, source_kind, 3, tag, data_words);
        if (fault_text == "") begin
          readouts_stopped++;
          $display("top_runs: %s readout %0d stopped after %0d words, every one of them right, %0.2f MB/s",
                   pick(source_kind, "source", "face"), started, data_words,
                   real'(data_words) * 4.0 / ((last - first) * 1.0e-9) / 1.0e6);
        end else begin
          readouts_bad++;
          $display("top_runs: ERROR %s readout %0d: %s", pick(source_kind, "source", "face"), started, fault_text);
        end
        continue;
      end
      fault_text = readout_fault(words, source_kind, 0, tag, data_words);
      bytes = source_kind ? RUN_SOURCE_BYTES : RUN_FACE_BYTES;
      if (fault_text == "") begin
        readouts_done++;
        readout_rates.push_back(real'(bytes) / ((last - first) * 1.0e-9) / 1.0e6);
        $display("top_runs: %s readout %0d whole, tag %0d, %0.3f ms from start word to end word, %0.2f MB/s",
                 pick(source_kind, "source", "face"), started, tag, (last - first) / 1.0e6,
                 readout_rates[readout_rates.size() - 1]);
      end else begin
        readouts_bad++;
        $display("top_runs: ERROR %s readout %0d: %s", pick(source_kind, "source", "face"), started, fault_text);
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Full rate: consecutive jobs at the 1080p30 input with trace armed and
  // face readouts back to back

  // budget of the specification's SDRAM share table, in percent
  real share_budget [6] = '{18.3, 27.0, 15.4, 6.1, 9.2, 0.8};
  string port_names [5] = '{"video out", "video in", "tile read", "face write", "host"};
  localparam real HOST_CAP = 45.0, TOTAL_BUDGET = 350.0;

  // output reads at each output VSYNC
  longint unsigned vsync_bytes [$];
  realtime vsync_at [$];

  always @(posedge vout_vsync) begin
    vsync_bytes.push_back(port_bytes[0]);
    vsync_at.push_back($realtime);
  end

  // Arm the trace on a sample that never comes, so that it samples the
  // whole run. Pixel row 511 lies outside every padded face.
  task automatic arm_quiet_trace();
    write_register(RUN_TRACE_GROUPS, 32'h0000_3210);
    write_register(RUN_TRACE_EVENTS, 32'hFFFF);
    for (int i = 0; i < 5; i++) begin
      write_register(RUN_TRACE_MASK + 16'(4 * i), i == 4 ? 32'h0000_FFFF : 32'hFFFF_FFFF);
      write_register(RUN_TRACE_VALUE + 16'(4 * i), i == 4 ? 32'h0000_FFFF : 32'hFFFF_FFFF);
    end
    write_register(CONTROL, control_base | 32'h10);
    write_register(TRACE_CONTROL, 32'h1);
  endtask

  task automatic run_fullrate();
    logic [31:0] value, incomplete_before, captured_before, captured;
    longint unsigned bytes_from [5], bytes_window [5], pins_from, pins_window;
    longint unsigned busy_from [6], busy_window [6], cycles_from, cycles_window;
    realtime window_from, window_to;
    realtime none [$];
    real     seconds, rate, job_rate, total_rate, output_rate, input_rate, host_rate, capped_total;
    real     input_expected, output_expected, job_budget, running_rate, slowest_readout, fastest_readout;
    int      count, first, last, misses_wrong = 0, slow_jobs = 0, reads_over = 0;
    $display("top_runs: full rate");
    if (!$value$plusargs("jobs=%d", count)) count = 3;
    begin
      real hold;
      if ($value$plusargs("tile_hold_ns=%f", hold)) tile_hold = hold;
    end
    run_power_on();
    if (!planted("no_arm")) arm_quiet_trace();
    read_register(RUN_TRACE_STATUS, value);
    check(value[1:0] == 2'd1, $sformatf("the trace is armed (TRACE_STATUS %h)", value));

    readouts_on = 1;
    fork
      run_readouts(0, 0);
    join_none
    $display("top_runs: face readouts run back to back on client %0d", FRAME_CLIENT);

    read_register(RUN_FRAMES_INCOMPLETE, incomplete_before);
    wait_jobs(1, TIME_LIMIT - 0.25 * TIME_LIMIT);
    read_register(RUN_FRAMES_CAPTURED, captured_before);

    // measure whole trigger periods from the start of the second job
    wait (jobs.size() >= 2 || $realtime > TIME_LIMIT - 0.2 * TIME_LIMIT);
    window_from = $realtime;
    foreach (bytes_from[p]) bytes_from[p] = port_bytes[p];
    foreach (busy_from[p]) busy_from[p] = busy_cycles[p];
    cycles_from = sdram_cycles;
    pins_from = (memory.read_beats + memory.write_beats) * 4;

    // plant a pulled cable, a held output port or a fired trace
    if (planted("cable")) begin
      #(input_frame() / 2.0);
      source.pull_cable(input_frame());
    end
    if (planted("output_hold")) begin
      #(output_frame() / 4.0);
      force `TB_MEMORY.video_out_bridge.cmd_ready = 1'b0;
      #(output_frame() / 4.0);
      release `TB_MEMORY.video_out_bridge.cmd_ready;
    end
    if (planted("trace_fire")) write_register(TRACE_CONTROL, 32'h4);

    wait (jobs.size() >= count + 1 || $realtime > TIME_LIMIT - 0.1 * TIME_LIMIT);
    window_to = $realtime;
    foreach (bytes_window[p]) bytes_window[p] = port_bytes[p] - bytes_from[p];
    pins_window = (memory.read_beats + memory.write_beats) * 4 - pins_from;
    cycles_window = sdram_cycles - cycles_from;
    foreach (busy_window[p]) busy_window[p] = busy_cycles[p] - busy_from[p];
    seconds = (window_to - window_from) * 1.0e-9;
    wait_jobs(count, TIME_LIMIT - 0.05 * TIME_LIMIT);
    #(2.0 * output_frame());
    readouts_on = 0;

    // The output reads only inside the layout, so its rate is taken over
    // whole output frames inside the window.
    first = -1;
    last = -1;
    foreach (vsync_at[v]) begin
      if (first < 0 && vsync_at[v] >= window_from) first = v;
      if (vsync_at[v] <= window_to) last = v;
    end
    output_rate = first >= 0 && last > first ?
                  real'(vsync_bytes[last] - vsync_bytes[first]) / ((vsync_at[last] - vsync_at[first]) * 1.0e-9) / 1.0e6 :
                  0.0;

    // expected rates at this size
    input_expected = real'(RUN_SOURCE_BYTES) / (input_frame() * (1.0 - source.ppm * 1e-6) * 1.0e-9) / 1.0e6;
    output_expected = real'(RUN_FACE_BYTES) / (output_period(vout_ppm) * 1.0e-9) / 1.0e6;
    job_budget = real'(2 * RUN_SOURCE_BYTES + RUN_FACE_BYTES) / (trigger_period() * 1.0e-9) / 1.0e6;

    // rates against the budget
    $display("top_runs: SDRAM traffic over %0.1f ms from the start of job 2, output over %0d whole frames",
             seconds * 1.0e3, last - first);
    $display("top_runs: port         MB/s   budget  busy%%  share budget%%");
    job_rate = 0.0;
    total_rate = 0.0;
    foreach (bytes_window[p]) begin
      real budget;
      rate = p == 0 ? output_rate : real'(bytes_window[p]) / seconds / 1.0e6;
      total_rate += rate;
      if (p == 2 || p == 3) job_rate += rate;
      budget = p == 0 ? output_expected : p == 1 ? input_expected : p == 4 ? HOST_CAP : 0.0;
      $display("top_runs: %-10s %7.2f %8s %6.1f %8.1f", port_names[p], rate,
               pick(budget == 0.0, "-", $sformatf("%0.1f", budget * budget_scale)),
               100.0 * real'(busy_window[p]) / real'(cycles_window), share_budget[p]);
    end
    $display("top_runs: %-10s %7s %8s %6.1f %8.1f", "refresh", "-", "-",
             100.0 * real'(busy_window[5]) / real'(cycles_window), share_budget[5]);
    $display("top_runs: %-10s %7.2f %8.1f", "job", job_rate, job_budget * budget_scale);
    begin
      longint unsigned busy_total = 0;
      foreach (busy_window[p]) busy_total += busy_window[p];
      $display("top_runs: %-10s %7.2f %8.1f %6.1f %8.1f", "total", total_rate, TOTAL_BUDGET * budget_scale,
               100.0 * real'(busy_total) / real'(cycles_window), 77.6);
    end
    $display("top_runs: %-10s %7.2f          read and write words on the SDRAM pins", "pins",
             real'(pins_window) / seconds / 1.0e6);

    input_rate = real'(bytes_window[1]) / seconds / 1.0e6;
    host_rate = real'(bytes_window[4]) / seconds / 1.0e6;
    check(input_rate > 0.99 * input_expected && input_rate < 1.01 * input_expected * budget_scale,
          $sformatf("input writes run at the input rate of %0.1f MB/s (%0.2f)", input_expected, input_rate));
    check(output_rate > 0.99 * output_expected && output_rate < 1.01 * output_expected * budget_scale,
          $sformatf("output reads run at the output rate of %0.1f MB/s (%0.2f)", output_expected, output_rate));
    check(job_rate <= job_budget * budget_scale,
          $sformatf("job traffic stays within %0.1f MB/s (%0.2f)", job_budget, job_rate));
    check(host_rate <= HOST_CAP * budget_scale, $sformatf("host readout stays within 45 MB/s (%0.2f)", host_rate));

    // Each readout waits for the next job end, and the host port is last in
    // the arbiter, so a readout reads below its cap while a job runs. The
    // bucket's 2 KB start is allowed above the cap.
    running_rate = 0.0;
    slowest_readout = 0.0;
    fastest_readout = 0.0;
    foreach (readout_rates[r]) begin
      running_rate += readout_rates[r] / readout_rates.size();
      if (slowest_readout == 0.0 || readout_rates[r] < slowest_readout) slowest_readout = readout_rates[r];
      if (readout_rates[r] > fastest_readout) fastest_readout = readout_rates[r];
    end
    $display("top_runs: %0d face readouts whole, %0d bad, %0.2f to %0.2f MB/s while running, %0.2f on average",
             readouts_done, readouts_bad, slowest_readout, fastest_readout, running_rate);
    check(readouts_done >= 2 && readouts_bad == 0, "every face readout returns the model faces word by word");
    check(slowest_readout > 0.9 * HOST_CAP && fastest_readout <= 1.001 * HOST_CAP * budget_scale +
          2048.0 / (real'(RUN_FACE_BYTES) / (HOST_CAP * 1.0e6)) / 1.0e6,
          $sformatf("every face readout stays within its 45 MB/s cap and above 90%% of it (%0.2f to %0.2f)",
                    slowest_readout, fastest_readout));
    capped_total = total_rate - host_rate + HOST_CAP;
    check(total_rate <= TOTAL_BUDGET * budget_scale && capped_total <= TOTAL_BUDGET * budget_scale,
          $sformatf("total traffic stays within %0.0f MB/s (%0.2f, %0.2f with the host at its cap)", TOTAL_BUDGET,
                    total_rate, capped_total));
    if (planted("pins_lost")) pins_window -= pins_window / 100;
    check(real'(pins_window) >= 0.999 * real'(bytes_window.sum()) && real'(pins_window) <= 1.001 * real'(bytes_window.sum()),
          "the words on the SDRAM pins match the granted commands");

    // lost input and output underruns
    read_register(RUN_VIN_OVERFLOWS, value);
    check(value == 0, $sformatf("no input line lost to a full FIFO (VIN_OVERFLOWS %0d)", value));
    read_register(RUN_FRAMES_INCOMPLETE, value);
    check(value == incomplete_before, $sformatf("no input frame incomplete after capture started (FRAMES_INCOMPLETE %0d to %0d)",
                                                incomplete_before, value));
    read_register(RUN_FRAMES_CAPTURED, captured);
    $display("top_runs: %0d frames captured from the first job end to the end", captured - captured_before);
    read_register(RUN_VOUT_UNDERFLOWS, value);
    check(value == 0, $sformatf("no output underrun (VOUT_UNDERFLOWS %0d)", value));
    read_register(RUN_TRACE_STATUS, value);
    check(value[1:0] == 2'd1, $sformatf("the trace stays armed through the run (TRACE_STATUS %h)", value));

    // jobs
    check(jobs_read >= count, $sformatf("%0d consecutive jobs finish (%0d)", count, jobs_read));
    foreach (jobs[j]) begin
      if (!jobs[j].read_back) continue;
      if (!misses_equal(j)) misses_wrong++;
      if (jobs[j].cycles > job_window()) slow_jobs++;
      if (real'(jobs[j].tile_reads) > 2.0 * budget_scale * real'((W / TW) * (H / TH))) reads_over++;
      $display("top_runs: job %0d: %0.2f ms of the %0.2f ms window, %0.3f source reads, %0d trace samples", j + 1,
               jobs[j].cycles / 50.0e3, job_window() / 50.0e3, real'(jobs[j].tile_reads) / real'((W / TW) * (H / TH)),
               jobs[j].samples);
    end
    check(slow_jobs == 0, $sformatf("every job fits its window of %0d core cycles", job_window()));
    check(reads_over == 0, "every job reads the source at most twice");
    check(misses_wrong == 0, "per-lane misses of every job equal the model");
    read_register(RUN_TRIGGER_DROPS, value);
    check(value == 0, "no trigger is dropped");
    check_trigger_count("at full rate");
    check_frames(jobs[0].ended, none, none, "at full rate");
    begin
      int unsigned not_faces = 0;
      foreach (sink.shown_starts[f])
        if (sink.shown_starts[f] > jobs[0].ended + SWITCH_MARGIN && !sink.is_face(sink.shown_kinds[f])) not_faces++;
      check(not_faces == 0, "every output frame after the first job shows faces equal to the model");
    end
    check(jobs_not_shown(0, count - 1) == 0, "the faces of every job are shown");
    job_table(0, jobs.size() - 1);
    final_run_checks();
  endtask

  // ---------------------------------------------------------------------
  // R4: the same source with trace and host traffic on and off

  // Job k runs under condition k mod 4: 0 plain, 1 trace sampling, 2 a
  // source readout of its own buffer running, 3 both. Each condition is
  // set up after the previous job has ended and before the next trigger.
  string condition_names [4] = '{"plain", "trace", "readout", "trace and readout"};

  // A source readout under job traffic takes longer than the 100 ms window,
  // so the readout of a job is stopped after that job, and the next one
  // can start.
  task automatic stop_readout();
    if (readouts_done + readouts_stopped + readouts_bad == readouts_started) return;
    if (readout_running()) write_register(READOUT_CONTROL, 32'h4);
    wait (readouts_done + readouts_stopped + readouts_bad == readouts_started || $realtime > TIME_LIMIT - 0.1 * TIME_LIMIT);
  endtask

  task automatic run_r4();
    realtime     none [$];
    int          count, wrong_setup = 0, misses_wrong = 0, unequal = 0, distinct = 0;
    $display("top_runs: R4 trace and host traffic on and off");
    if (!$value$plusargs("jobs=%d", count)) count = 4;
    run_power_on();
    for (int k = 0; k < count; k++) begin
      int condition;
      condition = k % 4;

      // set up job k after job k-1 has been read back
      wait_jobs(k, TIME_LIMIT - 0.2 * TIME_LIMIT);
      stop_readout();
      if ((condition == 1 || condition == 3) && !planted("no_trace")) begin
        arm_quiet_trace();
      end else begin
        write_register(TRACE_CONTROL, 32'h2);
        write_register(CONTROL, control_base);
      end
      if (condition >= 2) begin
        readouts_on = 1;
        fork
          run_readouts(1, 1);
        join_none
      end
      $display("top_runs: job %0d set up for %s at %0.1f us, %0d jobs started", k + 1, condition_names[condition],
               $realtime / 1000.0, jobs.size());
      if (jobs.size() > k) begin
        wrong_setup++;
        $display("top_runs: ERROR job %0d started before its setup", k + 1);
      end
    end
    wait_jobs(count, TIME_LIMIT - 0.05 * TIME_LIMIT);
    stop_readout();
    #(2.0 * output_frame());
    readouts_on = 0;

    // conditions as seen by each job
    $display("top_runs: job  condition          trace  readout  samples  cycles   tile_reads  l2_hits  misses");
    if (planted("miss_count") && jobs.size() > 2) jobs[2].misses[0]++;
    if (planted("same_cycles")) foreach (jobs[j]) jobs[j].cycles = jobs[0].cycles;
    for (int k = 0; k < count && k < jobs.size(); k++) begin
      int condition;
      bit trace_wanted, readout_wanted;
      condition = k % 4;
      trace_wanted = condition == 1 || condition == 3;
      readout_wanted = condition >= 2;
      $display("top_runs: %3d  %-17s  %0d%0d     %0d%0d       %8d %8d %8d %8d  %0d %0d %0d %0d", k + 1,
               condition_names[condition], jobs[k].trace_at_start, jobs[k].trace_at_end, jobs[k].readout_at_start,
               jobs[k].readout_at_end, jobs[k].samples, jobs[k].cycles, jobs[k].tile_reads, jobs[k].l2_hits,
               jobs[k].misses[0], jobs[k].misses[1], jobs[k].misses[2], jobs[k].misses[3]);
      if (jobs[k].trace_at_start != trace_wanted || jobs[k].trace_at_end != trace_wanted ||
          jobs[k].readout_at_start != readout_wanted || jobs[k].readout_at_end != readout_wanted ||
          (trace_wanted && jobs[k].samples < longint'(jobs[k].cycles) - 64) || (!trace_wanted && jobs[k].samples != 0))
        wrong_setup++;
      if (!jobs[k].read_back || !misses_equal(k)) misses_wrong++;
      if (k > 0 && jobs[k].misses != jobs[0].misses) unequal++;
      if (k > 0 && jobs[k].cycles != jobs[0].cycles) distinct++;
    end
    check(jobs_read >= count, $sformatf("%0d jobs finish (%0d)", count, jobs_read));
    check(wrong_setup == 0, "each job runs wholly under its condition, the trace sampling every cycle when on");
    check(readouts_done + readouts_stopped == count / 2 && readouts_bad == 0,
          $sformatf("every source readout returns the source word by word up to its end or stop (%0d whole, %0d stopped, %0d bad)",
                    readouts_done, readouts_stopped, readouts_bad));
    check(distinct > 0, "the conditions change the job timing (JOB_CYCLES differ)");
    check(unequal == 0, "per-lane misses are identical under every condition");
    check(misses_wrong == 0, "per-lane misses of every job equal the model");
    check_frames(jobs[0].ended, none, none, "under every condition");
    check(jobs_not_shown(0, count - 1) == 0, "the faces of every job are shown and equal the model");
    job_table(0, jobs.size() - 1);
    final_run_checks();
  endtask

  // ---------------------------------------------------------------------

`include "tb/top_spacing.svh"
`include "tb/top_power.svh"

  task automatic run_selected();
    string name;
    if (!$value$plusargs("run=%s", name)) name = "";
    case (name)
      "overrun":  run_overrun();
      "framenum": run_framenum();
      "vsync":    run_vsync();
      "fullrate": run_fullrate();
      "r4":       run_r4();
      "spacing":  run_spacing();
      "powerup":  run_power_up();
      default: check(0, {"a known run is selected with +run= (", name, ")"});
    endcase
    conclude();
  endtask

`endif
