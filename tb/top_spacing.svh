// Spacing changes, held misses and resets in equi-angular jobs

  // ---------------------------------------------------------------------
  // Held misses

  // The model lists the pixels whose first tap misses in L1. When a lane's
  // tap generator takes a listed pixel at the first pixel of a block or in
  // its last two rows, the tile fetch stops taking misses until that
  // pixel's miss has waited HOLD_CYCLES. The force covers every lane, so a
  // miss of another lane in the same window waits too.
  localparam int HOLD_CYCLES = 300, HOLD_WAIT_LIMIT = 64;

  bit          holds_on = 0;
  bit [3:0]    hold_request = '0;
  bit          hold_forced = 0;
  bit          hold_target [int];
  int unsigned holds_first = 0, holds_last = 0, holds_short = 0, holds_unmatched = 0;
  int unsigned targets_first = 0, targets_last = 0;

  function automatic int pixel_key(input int lane, input int face, input int i, input int j);
    return ((lane * 8 + face) * 512 + j) * 512 + i;
  endfunction

  // read the lines "face i j lane" of the model's miss list
  task automatic load_hold_targets(input string file);
    int handle, face, i, j, lane;
    string line;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("top_spacing: ERROR cannot open %s", file);
      return;
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, "%d %d %d %d", face, i, j, lane) != 4) continue;
      if (i % 16 == 0 && j % 16 == 0) begin
        hold_target[pixel_key(lane, face, i, j)] = 0;
        targets_first++;
      end else if (j % 16 >= 14) begin
        hold_target[pixel_key(lane, face, i, j)] = 1;
        targets_last++;
      end
    end
    $fclose(handle);
    $display("top_spacing: %0d misses at the first pixel of a block and %0d in its last 32 pixels to hold",
             targets_first, targets_last);
  endtask

  always @(negedge dut.clk_core)
    if (hold_request != 0 && !hold_forced) begin
      force `TB_CORE.u_fetch.miss_ready = '0;
      hold_forced = 1;
    end else if (hold_request == 0 && hold_forced) begin
      release `TB_CORE.u_fetch.miss_ready;
      hold_forced = 0;
    end

  for (genvar lane = 0; lane < 4; lane++) begin : miss_hold
    initial forever begin
      int key, waited, held;
      bit last_rows;
      @(posedge dut.clk_core);
      if (!holds_on || !`TB_CORE.g_lane[lane].u_filter.u_tap_gen.load) continue;
      key = pixel_key(lane, int'(`TB_CORE.g_lane[lane].u_filter.u_tap_gen.pix_face),
                      int'(`TB_CORE.g_lane[lane].u_filter.u_tap_gen.pix_i),
                      int'(`TB_CORE.g_lane[lane].u_filter.u_tap_gen.pix_j));
      if (!hold_target.exists(key)) continue;
      last_rows = hold_target[key];
      hold_request[lane] = 1;

      // wait for the pixel's miss, then hold it
      waited = 0;
      while (!`TB_CORE.g_lane[lane].u_cache.miss_valid && waited < HOLD_WAIT_LIMIT) begin
        @(posedge dut.clk_core);
        waited++;
      end
      held = 0;
      while (`TB_CORE.g_lane[lane].u_cache.miss_valid && !`TB_CORE.u_fetch.miss_ready[lane] && held < HOLD_CYCLES) begin
        @(posedge dut.clk_core);
        held++;
      end
      hold_request[lane] = 0;
      if (waited >= HOLD_WAIT_LIMIT) begin
        holds_unmatched++;
        $display("top_spacing: ERROR lane %0d pixel %0d (%0d, %0d) of face %0d sends no miss", lane, key,
                 key % 512, (key / 512) % 512, (key / 262144) % 8);
      end else if (held < HOLD_CYCLES) begin
        holds_short++;
        $display("top_spacing: ERROR lane %0d miss held %0d cycles only", lane, held);
      end else if (last_rows) begin
        holds_last++;
      end else begin
        holds_first++;
      end
      if (waited < HOLD_WAIT_LIMIT)
        $display("top_spacing: lane %0d miss of face %0d pixel (%0d, %0d) held %0d cycles at %0.1f us",
                 lane, (key / 262144) % 8, key % 512, (key / 512) % 512, held, $realtime / 1000.0);
    end
  end

  // ---------------------------------------------------------------------
  // Evaluator state at a core reset and at a job abort

  // The evaluator is busy nearly all through a job, because it works a row
  // ahead, so a bank counts as half written when some but not all of its
  // sixteen column tangents have been written.
  bit [3:0] evaluator_busy;
  int       columns_written [4];

  for (genvar lane = 0; lane < 4; lane++) begin : evaluator_watch
    always @(posedge dut.clk_core) begin
      evaluator_busy[lane] <= `TB_CORE.g_lane[lane].u_map.u_direction.busy;
      if (`TB_CORE.job_start || `TB_CORE.job_abort || `TB_CORE.g_lane[lane].u_map.u_direction.cols_complete)
        columns_written[lane] <= 0;
      else if (`TB_CORE.g_lane[lane].u_map.u_direction.col_write)
        columns_written[lane] <= columns_written[lane] + 1;
    end
  end

  // cycles from job_start to the first column write and to the end of the
  // first bank of lane 0, taken once from the first job that completes it
  int job_cycles_now = 0, first_column = -1, first_complete = -1;
  int bank_from = -1, bank_to = -1;

  always @(posedge dut.clk_core) begin
    if (`TB_CORE.job_start) begin
      job_cycles_now <= 0;
      first_column <= -1;
      first_complete <= -1;
    end else begin
      job_cycles_now <= job_cycles_now + 1;
      if (`TB_CORE.g_lane[0].u_map.u_direction.col_write && first_column < 0) first_column <= job_cycles_now;
      if (`TB_CORE.g_lane[0].u_map.u_direction.cols_complete && first_complete < 0) begin
        first_complete <= job_cycles_now;
        if (bank_to < 0) begin
          bank_from = first_column;
          bank_to = job_cycles_now;
        end
      end
    end
  end

  function automatic bit [3:0] half_written();
    foreach (columns_written[lane]) half_written[lane] = columns_written[lane] > 0 && columns_written[lane] < 16;
  endfunction

  realtime core_reset_at = 0.0, abort_at = 0.0;
  bit [3:0] busy_at_reset, busy_at_abort, half_at_abort;
  realtime  start_to_abort;

  always @(posedge `TB_RESETS.rst_core) begin
    core_reset_at = $realtime;
    busy_at_reset = evaluator_busy;
  end

  // job_abort can stay high for several cycles, so take its first one
  bit abort_before = 0;

  always @(posedge dut.clk_core) begin
    abort_before <= `TB_CORE.job_abort;
    if (`TB_CORE.job_abort && !abort_before) begin
      abort_at = $realtime;
      busy_at_abort = evaluator_busy;
      half_at_abort = half_written();
      start_to_abort = job_starts.size() != 0 ? $realtime - job_starts[job_starts.size() - 1] : 0.0;
    end
  end

  // Request a soft reset so that the job abort it causes lands half way
  // through the column writes of the first bank of the next job. Jobs start on
  // their triggers, one trigger period apart. The delay from the request to
  // the abort is measured on every try, and a try that finds no job running
  // corrects it from the start of the reset sequence.
  realtime sequence_to_abort = 500.0;

  task automatic reset_at_job_start(input int bit_number, inout realtime delay, output bit fresh);
    realtime predicted, request_time, requested, duration, landed, aim;
    int      index;
    index = jobs.size();
    predicted = jobs[index - 1].started + trigger_period();
    aim = bank_to > 0 ? 20.0 * (bank_from + bank_to) / 2.0 : 1200.0;
    request_time = predicted + aim - delay - (planted("early_reset") ? 100000.0 : 0.0);
    if (request_time > $realtime) #(request_time - $realtime);
    requested = $realtime;
    reset_and_wait(bit_number, 1.0e6, duration);
    fresh = abort_at > requested;
    if (fresh) begin
      landed = abort_at;
      sequence_to_abort = abort_at - sequence_started[bit_number];
    end else begin
      landed = sequence_started[bit_number] + sequence_to_abort;
    end
    delay = landed - requested;
    $display("top_spacing: %s reset requested %0.2f us before the predicted start of job %0d, %s %0.2f us after it",
             pick(bit_number == 3, "core", "SDRAM"), (predicted - requested) / 1000.0, index + 1,
             pick(fresh, "job abort", "no job abort, sequence"), (landed - predicted) / 1000.0);
  endtask

  // trace each job to the face set of the spacing it started with
  function automatic void settle_spacing();
    foreach (jobs[j]) jobs[j].number = j < job_spacings.size() ? int'(job_spacings[j]) : -1;
  endfunction

  // ---------------------------------------------------------------------
  // E1 and E2: jobs alternating cube and equi-angular spacing, SPACING
  // written during a job, misses held at block ends, and jobs after a core
  // reset and after an abort in mid-evaluation

  task automatic run_spacing();
    string       cube_faces, cube_summary, miss_file;
    realtime     quiet_from [$], quiet_to [$];
    realtime     delay;
    int          expected [$];
    int          misses_wrong = 0, unshown = 0, wrong_spacing = 0, reset_job, after_reset, abort_job, after_abort;
    int          tries, last_job;
    bit          hit, fresh;
    logic [31:0] value;
    $display("top_runs: spacing changes in equi-angular jobs");

    // face sets of both spacings
    if (!$value$plusargs("cube_faces=%s", cube_faces)) cube_faces = "cube/faces.hex";
    if (!$value$plusargs("cube_summary=%s", cube_summary)) cube_summary = "cube/summary.txt";
    if (!$value$plusargs("miss_pixels=%s", miss_file)) miss_file = "misses.txt";
    if (!$value$plusargs("summary=%s", summary_file)) summary_file = "summary.txt";
    if (!$value$plusargs("faces=%s", faces_file)) faces_file = "faces.hex";
    sink.load_face_set(0, cube_faces);
    read_summary(cube_summary);
    foreach (model_misses[lane]) set_misses[0][lane] = model_misses[lane];
    sink.load_face_set(1, planted("swap_sets") ? cube_faces : faces_file);
    read_summary(summary_file);
    foreach (model_misses[lane]) set_misses[1][lane] = model_misses[lane];
    spacing_sets = 1;
    $display("top_spacing: model misses cube %0d %0d %0d %0d, equi-angular %0d %0d %0d %0d", set_misses[0][0],
             set_misses[0][1], set_misses[0][2], set_misses[0][3], set_misses[1][0], set_misses[1][1],
             set_misses[1][2], set_misses[1][3]);
    load_hold_targets(miss_file);
    holds_on = !planted("no_holds");
    run_power_on();
    check(spacing_wanted == 1 && cq_wanted > 0, "the run starts in equi-angular spacing with the CQ of its size");

    // job 1 in equi-angular spacing with its misses held
    expected = '{1};
    wait_jobs(1, TIME_LIMIT - 0.5 * TIME_LIMIT);
    holds_on = 0;
    $display("top_spacing: %0d misses held at the first pixel of a block, %0d in its last 32 pixels",
             holds_first, holds_last);
    check(holds_first == targets_first && holds_last == targets_last && targets_first > 0 && targets_last > 0 &&
          holds_short == 0 && holds_unmatched == 0,
          $sformatf("E1: every listed miss at the first pixel or in the last 32 pixels of a block waits %0d cycles (%0d of %0d, %0d of %0d)",
                    HOLD_CYCLES, holds_first, targets_first, holds_last, targets_last));

    // jobs 2 and 3 alternate, set between jobs
    write_register(CONTROL, 32'h5);
    check(jobs.size() == 1, "E2: SPACING is cleared between jobs 1 and 2");
    expected.push_back(0);
    wait_jobs(2, TIME_LIMIT - 0.5 * TIME_LIMIT);
    write_register(CONTROL, 32'hD);
    check(jobs.size() == 2, "E2: SPACING is set between jobs 2 and 3");
    expected.push_back(1);

    // jobs 4 and 5 take a SPACING written while the job before runs
    for (int k = 3; k <= 4; k++) begin
      wait (jobs.size() >= k || $realtime > TIME_LIMIT - 0.4 * TIME_LIMIT);
      #(150000.0);
      write_register(CONTROL, k == 3 ? 32'h5 : 32'hD);
      check(jobs.size() == k && `TB_JOBS.run && jobs[k - 1].ended == 0.0,
            $sformatf("E2: SPACING is written %s in the middle of job %0d", pick(k == 3, "clear", "set"), k));
      expected.push_back(k == 3 ? 0 : 1);
    end

    $display("top_spacing: lane 0 writes the columns of its first bank from cycle %0d to %0d of a job", bank_from,
             bank_to);

    // Core resets aimed at the first 150 cycles of a job. The reset
    // sequence aborts the running job before the core reset rises.
    delay = 3200.0;
    hit = 0;
    tries = 0;
    reset_job = -1;
    after_reset = -1;
    while (!hit && tries < 4) begin
      wait (jobs.size() >= expected.size() || $realtime > TIME_LIMIT - 0.3 * TIME_LIMIT);
      reset_at_job_start(3, delay, fresh);
      hit = fresh && half_at_abort != 0 && abort_at < core_reset_at;
      $display("top_spacing: core reset sequence aborts job %0d after %0d cycles, banks half written %b, evaluators busy %b at the abort and %b at the reset",
               jobs.size(), int'(start_to_abort / 20.0), half_at_abort, busy_at_abort, busy_at_reset);
      if (fresh) reset_job = jobs.size() - 1;
      while (expected.size() < jobs.size()) expected.push_back(1);
      after_reset = jobs.size();
      quiet_from.push_back(core_reset_at - output_frame());
      set_job_registers();
      check(jobs.size() == after_reset, "the registers are written again before the job after the core reset");

      // the job after the reset
      wait_jobs(after_reset + 1, TIME_LIMIT - 0.2 * TIME_LIMIT);
      while (expected.size() < jobs.size()) expected.push_back(1);
      quiet_to.push_back($realtime + 2.0 * output_frame());
      tries++;
    end
    check(hit, $sformatf("E2: a core reset ends a job while the evaluator has a bank half written, %0d cycles in (%0d tries)",
                         int'(start_to_abort / 20.0), tries));
    settle_spacing();
    check(reset_job >= 0 && after_reset > 0 && after_reset < jobs.size() && jobs[reset_job].reset &&
          jobs[after_reset].finished && misses_equal(after_reset),
          "E2: the job after the core reset finishes with per-lane misses equal to the model");

    // SDRAM resets, which abort the job, aimed the same way
    delay = 3200.0;
    hit = 0;
    tries = 0;
    abort_job = -1;
    after_abort = -1;
    while (!hit && tries < 4) begin
      wait (jobs.size() >= expected.size() || $realtime > TIME_LIMIT - 0.15 * TIME_LIMIT);
      reset_at_job_start(2, delay, fresh);
      hit = fresh && half_at_abort != 0;
      $display("top_spacing: SDRAM reset aborts job %0d after %0d cycles, banks half written %b, evaluators busy %b",
               jobs.size(), int'(start_to_abort / 20.0), half_at_abort, busy_at_abort);
      if (fresh) abort_job = jobs.size() - 1;
      while (expected.size() < jobs.size()) expected.push_back(1);
      after_abort = jobs.size();
      quiet_from.push_back(abort_at - output_frame());
      quiet_to.push_back(abort_at + 2.0 * output_frame());
      wait_jobs(after_abort + 1, TIME_LIMIT - 0.1 * TIME_LIMIT);
      while (expected.size() < jobs.size()) expected.push_back(1);
      tries++;
    end
    check(hit, $sformatf("E2: an SDRAM reset aborts a job while the evaluator has a bank half written, %0d cycles in (%0d tries)",
                         int'(start_to_abort / 20.0), tries));
    settle_spacing();
    check(abort_job >= 0 && after_abort > 0 && after_abort < jobs.size() && jobs[abort_job].aborted &&
          jobs[after_abort].finished && misses_equal(after_abort),
          "E2: the job after the abort finishes with per-lane misses equal to the model");
    #(2.0 * output_frame());

    // each job against the face set of its spacing
    // Jobs after the last one waited for may start before the run ends and
    // are left out.
    last_job = after_abort;
    if (planted("spacing_flip") && job_spacings.size() > 1) job_spacings[1] = !job_spacings[1];
    settle_spacing();
    for (int j = 0; j <= last_job && j < jobs.size(); j++) begin
      if (j >= expected.size() || jobs[j].number != expected[j]) wrong_spacing++;
      if (jobs[j].finished && (!jobs[j].read_back || !misses_equal(j))) misses_wrong++;
    end
    $display("top_spacing: job  spacing        result    misses                   model");
    for (int j = 0; j <= last_job && j < jobs.size(); j++)
      $display("top_spacing: %3d  %-13s  %-8s  %5d %5d %5d %5d  %5d %5d %5d %5d", j + 1,
               pick(jobs[j].number == 1, "equi-angular", pick(jobs[j].number == 0, "cube", "-")), job_result(j),
               jobs[j].misses[0], jobs[j].misses[1], jobs[j].misses[2], jobs[j].misses[3],
               jobs[j].number >= 0 ? set_misses[jobs[j].number][0] : -1,
               jobs[j].number >= 0 ? set_misses[jobs[j].number][1] : -1,
               jobs[j].number >= 0 ? set_misses[jobs[j].number][2] : -1,
               jobs[j].number >= 0 ? set_misses[jobs[j].number][3] : -1);
    check(job_spacings.size() == jobs.size() && wrong_spacing == 0 && expected.size() > last_job && last_job >= 6,
          $sformatf("E2: jobs run in the spacing written before they start, alternating (%0d jobs)", jobs.size()));
    check(misses_wrong == 0, "per-lane misses of every finished job equal the model of its spacing");
    check_frames(jobs[0].ended, quiet_from, quiet_to, "in either spacing");
    unshown = jobs_not_shown(0, last_job);
    check(unshown == 0, "the faces of every finished job are shown whole and equal the model of its spacing");
    job_table(0, last_job);
    read_register(RUN_VIN_OVERFLOWS, value);
    check(value == 0, "no input frame overflows");
    final_run_checks();
  endtask
