// Video-in capture into tiled source buffers
`timescale 1ns/1ps

module vin_capture_test;

  localparam int W = 128, H = 64, TW = 16, TH = 16, VACT = 72;
  localparam int TWW = TW / 2;
  localparam int FRAME_WORDS = W * H / 2;

  wire        vin_clk, vin_de, vin_hsync, vin_vsync;
  wire [15:0] vin_data;
  logic       rst = 1;
  logic       buffer_valid = 0;
  logic [1:0] buffer_id = 0;
  wire        report_valid;
  wire [10:0] report_data;
  logic       report_ready = 0;
  wire        cmd_valid, wr_valid;
  wire [23:0] cmd_addr;
  wire [6:0]  cmd_count;
  wire [8:0]  cmd_stride;
  wire [31:0] wr_data;
  logic       cmd_ready = 0, wr_ready = 0, wr_done = 0, abort = 0;

  video_source #(
    .W(W), .H(H), .H_ACTIVE(W), .H_FRONT(8), .H_SYNC(8), .H_BACK(112),
    .V_ACTIVE(VACT), .V_FRONT(4), .V_SYNC(4), .V_BACK(20)
  ) source (.vin_clk, .vin_data, .vin_de, .vin_hsync, .vin_vsync);

  vin_capture #(.W(W), .H(H), .TW(TW), .TH(TH), .VACT(VACT)) dut (
    .clk(vin_clk), .rst, .vin_data, .vin_de, .vin_vsync, .buffer_valid, .buffer_id,
    .report_valid, .report_ready, .report_data,
    .cmd_valid, .cmd_ready, .cmd_addr, .cmd_count, .cmd_stride,
    .wr_valid, .wr_ready, .wr_data, .wr_done, .abort);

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

  // port statistics
  int unsigned commands = 0, short_commands = 0, page_crossings = 0, smallest = 1000;
  int unsigned stray_beats = 0, early_reports = 0;
  int unsigned accepted = 0, dones = 0, frame_commands = 0;

  // frame reports
  int unsigned reports = 0, complete = 0;
  logic [1:0] last_buffer = 0;
  bit last_complete = 0;
  int unsigned complete_in [4] = '{default: 0};

  // memory behind the port, one word per address of the four source regions
  logic [31:0] memory [4 * FRAME_WORDS];
  int unsigned pending_address [$];
  int unsigned pending_commands [$];
  longint done_due [$];
  longint cycle = 0;
  bit abort_request = 0;
  int unsigned closed_cycles = 0;

  function automatic int unsigned slot(input int unsigned address);
    return (address >> 20) * FRAME_WORDS + (address & 24'h0fffff);
  endfunction

  // drop every command still owed, as the bridge does on abort or reset
  function automatic void drop_pending();
    pending_address.delete();
    pending_commands.delete();
    done_due.delete();
    accepted = 0;
    dones = 0;
  endfunction

  // Take the address off the queue before the store. Verilator evaluates a
  // pop_front() inside the index of an assignment target twice, and would
  // consume two addresses per beat.
  always @(posedge vin_clk or posedge rst) begin
    if (rst) begin
      cmd_ready <= 0;
      wr_ready <= 0;
      wr_done <= 0;
      drop_pending();
    end else begin
      cycle++;

      // close the port for a while around an abort
      wr_done <= 0;
      abort <= abort_request;
      if (abort_request) closed_cycles = 20;
      abort_request = 0;
      if (closed_cycles != 0) closed_cycles--;
      cmd_ready <= closed_cycles == 0 && $urandom_range(3) != 0;
      wr_ready <= closed_cycles == 0 && $urandom_range(3) != 0;
      report_ready <= $urandom_range(3) != 0;

      // accept a command
      if (cmd_valid && cmd_ready) begin
        int unsigned first_page, last_page;
        commands++;
        accepted++;
        frame_commands++;
        if (cmd_count * 8 < 32) short_commands++;
        if (cmd_count * 8 < smallest) smallest = cmd_count * 8;
        first_page = cmd_addr >> 9;
        last_page = (cmd_addr + (cmd_count - 1) * cmd_stride + 7) >> 9;
        if (first_page != last_page) page_crossings++;
        for (int piece = 0; piece < cmd_count; piece++)
          for (int word = 0; word < 8; word++)
            pending_address.push_back(cmd_addr + piece * cmd_stride + word);
        pending_commands.push_back(cmd_count * 8);
      end

      // store a write beat
      if (wr_valid && wr_ready) begin
        if (pending_address.size() == 0) begin
          stray_beats++;
        end else begin
          int unsigned address;
          address = pending_address.pop_front();
          memory[slot(address)] = wr_data;
          pending_commands[0]--;
          if (pending_commands[0] == 0) begin
            void'(pending_commands.pop_front());
            done_due.push_back(cycle + $urandom_range(30, 1));
          end
        end
      end

      // confirm the oldest write once it has landed
      if (done_due.size() != 0 && done_due[0] <= cycle) begin
        void'(done_due.pop_front());
        wr_done <= 1;
      end

      // take a frame report
      if (report_valid && report_ready) begin
        reports++;
        frame_commands = 0;
        last_buffer = report_data[9:8];
        last_complete = report_data[10];
        if (report_data[10]) begin
          complete++;
          complete_in[report_data[9:8]]++;
          if (accepted != dones) early_reports++;
        end
        $display("  report at %0.1f us: frame %0d, buffer S%0d, %0s", $realtime / 1000.0,
                 report_data[7:0], report_data[9:8], report_data[10] ? "complete" : "incomplete");
      end
      if (wr_done) dones++;
      if (abort) drop_pending();
    end
  end

  // compare a captured buffer with the source frame in the tile layout
  function automatic int unsigned tile_errors(input int buffer);
    int unsigned errors = 0;
    for (int index = 0; index < FRAME_WORDS; index++) begin
      int y, wx;
      int unsigned address;
      y = index / (W / 2);
      wx = index % (W / 2);
      address = buffer * 24'h100000 + ((y / TH) * (W / TW) + wx / TWW) * TWW * TH
                + (y % TH) * TWW + wx % TWW;
      if (memory[slot(address)] !== source.frame[index]) errors++;
    end
    return errors;
  endfunction

  task automatic publish_buffer(input logic [1:0] id);
    @(posedge vin_clk);
    buffer_valid <= 1;
    buffer_id <= id;
    @(posedge vin_clk);
    buffer_valid <= 0;
  endtask

  task automatic wait_complete(input int unsigned count, input realtime limit);
    realtime deadline;
    deadline = $realtime + limit;
    wait (complete >= count || $realtime > deadline);
  endtask

  initial begin
    string file;
    int unsigned errors, earlier;

    // fill the source frame and the buffers
    if (!$value$plusargs("source=%s", file)) begin
      for (int i = 0; i < FRAME_WORDS; i++) source.frame[i] = $urandom;
      $display("vin_capture_test: random source frame");
    end else source.load(file);
    for (int i = 0; i < 4 * FRAME_WORDS; i++) memory[i] = 32'hdead0000 | i;
    source.ppm = 120.0;
    #300 rst = 0;

    // capture into S1
    $display("vin_capture_test: capture into S1");
    publish_buffer(2'd1);
    wait_complete(2, 2.0e6);
    check(complete >= 2 && complete_in[1] == complete, "frames are reported complete in S1");
    errors = tile_errors(1);
    check(errors == 0, $sformatf("buffer S1 holds the frame in the tile layout (%0d words wrong)", errors));
    check(short_commands == 0,
          $sformatf("every command writes at least 32 words of one line (smallest %0d)", smallest));
    check(page_crossings == 0, "no command leaves its page");
    check(stray_beats == 0 && early_reports == 0,
          $sformatf("write beats match their commands and frames complete after wr_done (%0d stray, %0d early)",
                    stray_beats, early_reports));

    // switch to S2 at the next frame
    $display("vin_capture_test: switch to S2");
    publish_buffer(2'd2);
    earlier = complete;
    wait_complete(earlier + 2, 2.0e6);
    check(complete_in[2] >= 1 && last_buffer == 2'd2, "capture follows the published buffer");
    errors = tile_errors(2);
    check(errors == 0, $sformatf("buffer S2 holds the frame (%0d words wrong)", errors));

    // abort from the SDRAM side in mid-frame
    $display("vin_capture_test: abort in mid-frame");
    wait (frame_commands == H);
    earlier = reports;
    abort_request = 1;
    wait (reports > earlier || $realtime > 20.0e6);
    check(reports > earlier && !last_complete, "the aborted frame is reported incomplete");
    earlier = complete;
    wait_complete(earlier + 1, 1.0e6);
    check(complete > earlier && stray_beats == 0, "the frame after the abort completes");

    // cable pull with a video-in reset after the clock returns
    $display("vin_capture_test: cable pull in mid-frame");
    wait (frame_commands == H);
    source.pull_cable(300000.0);
    rst = 1;
    #1000 rst = 0;
    publish_buffer(2'd1);
    earlier = complete;
    wait_complete(earlier + 1, 2 * 25600 * 13.47);
    check(complete > earlier, "capture completes a frame within two frames of the clock returning and a reset");
    errors = tile_errors(1);
    check(errors == 0 && stray_beats == 0, $sformatf("buffer S1 holds the frame after the reset (%0d words wrong)",
                                                     errors));

    $display("  %0d commands, %0d reports, %0d complete", commands, reports, complete);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #30.0e6;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
