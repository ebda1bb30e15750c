// SDRAM controller, arbiter and bridges with the SDRAM model
`timescale 1ns/1ps

module sdram_subsystem_test;
  import sdram_model_pkg::*;

  // clocks, each with its own drift
  logic clk_sdram = 0, clk_sdram_fwd = 0, clk_vout = 0, clk_vin = 0, clk_core = 0, clk_tx = 0;
  real vout_half = 1000.0 / 74.25 / 2.0 * (1.0 + 120e-6);
  real vin_half = 1000.0 / 74.25 / 2.0 * (1.0 - 150e-6);
  real core_half = 10.0 * (1.0 + 30e-6);
  real tx_half = 4.0 * (1.0 - 80e-6);

  // clk_sdram_fwd lags clk_sdram by 3.75 ns, as the PLL sets it
  always #4 clk_sdram = ~clk_sdram;
  initial begin
    #3.75;
    forever #4 clk_sdram_fwd = ~clk_sdram_fwd;
  end
  always #(vout_half) clk_vout = ~clk_vout;
  always #(vin_half) clk_vin = ~clk_vin;
  always #(core_half) clk_core = ~clk_core;
  always #(tx_half) clk_tx = ~clk_tx;

  logic rst_sdram = 1, rst_vout = 1, rst_vin = 1, rst_core = 1, rst_tx = 1;
  logic [4:0] iso_a_req = 0;
  logic iso_b_req = 0;
  wire [4:0] iso_a_ack, iso_b_ack;
  wire init_done;

  // mark the part warm after its first initialization, as the top level does
  logic warm = 0;
  always @(posedge clk_sdram) if (init_done) warm <= 1;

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

  // client side of the five ports
  logic enable = 0;
  logic host_only = 0;
  int pattern = 0;
  int ready_percent = 80;

  wire        p0_cmd_valid, p0_cmd_ready, p0_cmd_write, p0_rd_valid, p0_rd_ready, p0_rd_last, p0_abort;
  wire [23:0] p0_cmd_addr;
  wire [6:0]  p0_cmd_count;
  wire [8:0]  p0_cmd_stride;
  wire [31:0] p0_rd_data;
  wire        p1_cmd_valid, p1_cmd_ready, p1_cmd_write, p1_wr_valid, p1_wr_ready, p1_wr_done, p1_abort;
  wire [23:0] p1_cmd_addr;
  wire [6:0]  p1_cmd_count;
  wire [8:0]  p1_cmd_stride;
  wire [31:0] p1_wr_data;
  wire        p2_cmd_valid, p2_cmd_ready, p2_cmd_write, p2_rd_valid, p2_rd_ready, p2_rd_last, p2_abort;
  wire [23:0] p2_cmd_addr;
  wire [6:0]  p2_cmd_count;
  wire [8:0]  p2_cmd_stride;
  wire [63:0] p2_rd_data;
  wire        p3_cmd_valid, p3_cmd_ready, p3_cmd_write, p3_wr_valid, p3_wr_ready, p3_wr_done, p3_abort;
  wire [23:0] p3_cmd_addr;
  wire [6:0]  p3_cmd_count;
  wire [8:0]  p3_cmd_stride;
  wire [63:0] p3_wr_data;
  wire        p4_cmd_valid, p4_cmd_ready, p4_cmd_write, p4_rd_valid, p4_rd_ready, p4_rd_last, p4_abort;
  wire [23:0] p4_cmd_addr;
  wire [6:0]  p4_cmd_count;
  wire [8:0]  p4_cmd_stride;
  wire [31:0] p4_rd_data;

  wire        unused_wr_valid0, unused_wr_valid2, unused_wr_valid4;
  wire [31:0] unused_wr_data0, unused_wr_data4;
  wire [63:0] unused_wr_data2;
  wire        unused_rd_ready1, unused_rd_ready3;

  localparam int unsigned F0 = 24'h300000, S0 = 24'h000000, S1 = 24'h100000;
  localparam int unsigned F1 = 24'h400000, S2 = 24'h200000;

  mem_client #(.DW(32), .WRITER(0), .BASE(F0), .SEED(11), .NAME("video out")) video_out (
    .clk(clk_vout), .rst(rst_vout), .enable(enable && !host_only), .pattern, .ready_percent,
    .cmd_valid(p0_cmd_valid), .cmd_ready(p0_cmd_ready), .cmd_write(p0_cmd_write),
    .cmd_addr(p0_cmd_addr), .cmd_count(p0_cmd_count), .cmd_stride(p0_cmd_stride),
    .wr_valid(unused_wr_valid0), .wr_ready(1'b0), .wr_data(unused_wr_data0), .wr_done(1'b0),
    .rd_valid(p0_rd_valid), .rd_ready(p0_rd_ready), .rd_data(p0_rd_data), .rd_last(p0_rd_last),
    .abort(p0_abort));

  mem_client #(.DW(32), .WRITER(1), .BASE(S0), .SEED(22), .NAME("video in")) video_in (
    .clk(clk_vin), .rst(rst_vin), .enable(enable && !host_only), .pattern, .ready_percent,
    .cmd_valid(p1_cmd_valid), .cmd_ready(p1_cmd_ready), .cmd_write(p1_cmd_write),
    .cmd_addr(p1_cmd_addr), .cmd_count(p1_cmd_count), .cmd_stride(p1_cmd_stride),
    .wr_valid(p1_wr_valid), .wr_ready(p1_wr_ready), .wr_data(p1_wr_data), .wr_done(p1_wr_done),
    .rd_valid(1'b0), .rd_ready(unused_rd_ready1), .rd_data(32'h0), .rd_last(1'b0),
    .abort(p1_abort));

  mem_client #(.DW(64), .WRITER(0), .BASE(S1), .SEED(33), .NAME("tile read")) tile_read (
    .clk(clk_core), .rst(rst_core), .enable(enable && !host_only), .pattern, .ready_percent,
    .cmd_valid(p2_cmd_valid), .cmd_ready(p2_cmd_ready), .cmd_write(p2_cmd_write),
    .cmd_addr(p2_cmd_addr), .cmd_count(p2_cmd_count), .cmd_stride(p2_cmd_stride),
    .wr_valid(unused_wr_valid2), .wr_ready(1'b0), .wr_data(unused_wr_data2), .wr_done(1'b0),
    .rd_valid(p2_rd_valid), .rd_ready(p2_rd_ready), .rd_data(p2_rd_data), .rd_last(p2_rd_last),
    .abort(p2_abort));

  mem_client #(.DW(64), .WRITER(1), .BASE(F1), .SEED(44), .NAME("face write")) face_write (
    .clk(clk_core), .rst(rst_core), .enable(enable && !host_only), .pattern, .ready_percent,
    .cmd_valid(p3_cmd_valid), .cmd_ready(p3_cmd_ready), .cmd_write(p3_cmd_write),
    .cmd_addr(p3_cmd_addr), .cmd_count(p3_cmd_count), .cmd_stride(p3_cmd_stride),
    .wr_valid(p3_wr_valid), .wr_ready(p3_wr_ready), .wr_data(p3_wr_data), .wr_done(p3_wr_done),
    .rd_valid(1'b0), .rd_ready(unused_rd_ready3), .rd_data(64'h0), .rd_last(1'b0),
    .abort(p3_abort));

  mem_client #(.DW(32), .WRITER(0), .BASE(S2), .SEED(55), .NAME("host")) host (
    .clk(clk_tx), .rst(rst_tx), .enable, .pattern, .ready_percent,
    .cmd_valid(p4_cmd_valid), .cmd_ready(p4_cmd_ready), .cmd_write(p4_cmd_write),
    .cmd_addr(p4_cmd_addr), .cmd_count(p4_cmd_count), .cmd_stride(p4_cmd_stride),
    .wr_valid(unused_wr_valid4), .wr_ready(1'b0), .wr_data(unused_wr_data4), .wr_done(1'b0),
    .rd_valid(p4_rd_valid), .rd_ready(p4_rd_ready), .rd_data(p4_rd_data), .rd_last(p4_rd_last),
    .abort(p4_abort));

  // device under test
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;

  // A wrong read latency can be built in to show that the data checks see it.
`ifdef SDRAM_READ_LATENCY
  sdram_subsystem #(.READ_LATENCY(`SDRAM_READ_LATENCY)) dut (
`else
  sdram_subsystem dut (
`endif
    .clk_sdram, .clk_sdram_fwd, .rst_sdram, .init_done, .warm_start(warm),
    .iso_a_req, .iso_a_ack, .iso_b_req, .iso_b_ack,
    .clk_vout, .rst_vout,
    .video_out_cmd_valid(p0_cmd_valid), .video_out_cmd_ready(p0_cmd_ready),
    .video_out_cmd_addr(p0_cmd_addr), .video_out_cmd_count(p0_cmd_count),
    .video_out_cmd_stride(p0_cmd_stride), .video_out_rd_valid(p0_rd_valid),
    .video_out_rd_ready(p0_rd_ready), .video_out_rd_data(p0_rd_data),
    .video_out_rd_last(p0_rd_last), .video_out_abort(p0_abort),
    .clk_vin, .rst_vin,
    .video_in_cmd_valid(p1_cmd_valid), .video_in_cmd_ready(p1_cmd_ready),
    .video_in_cmd_addr(p1_cmd_addr), .video_in_cmd_count(p1_cmd_count),
    .video_in_cmd_stride(p1_cmd_stride), .video_in_wr_valid(p1_wr_valid),
    .video_in_wr_ready(p1_wr_ready), .video_in_wr_data(p1_wr_data),
    .video_in_wr_done(p1_wr_done), .video_in_abort(p1_abort),
    .clk_core, .rst_core,
    .tile_cmd_valid(p2_cmd_valid), .tile_cmd_ready(p2_cmd_ready), .tile_cmd_addr(p2_cmd_addr),
    .tile_cmd_count(p2_cmd_count), .tile_cmd_stride(p2_cmd_stride), .tile_rd_valid(p2_rd_valid),
    .tile_rd_ready(p2_rd_ready), .tile_rd_data(p2_rd_data), .tile_rd_last(p2_rd_last),
    .tile_abort(p2_abort),
    .face_cmd_valid(p3_cmd_valid), .face_cmd_ready(p3_cmd_ready), .face_cmd_addr(p3_cmd_addr),
    .face_cmd_count(p3_cmd_count), .face_cmd_stride(p3_cmd_stride), .face_wr_valid(p3_wr_valid),
    .face_wr_ready(p3_wr_ready), .face_wr_data(p3_wr_data), .face_wr_done(p3_wr_done),
    .face_abort(p3_abort),
    .clk_tx, .rst_tx,
    .host_cmd_valid(p4_cmd_valid), .host_cmd_ready(p4_cmd_ready), .host_cmd_addr(p4_cmd_addr),
    .host_cmd_count(p4_cmd_count), .host_cmd_stride(p4_cmd_stride), .host_rd_valid(p4_rd_valid),
    .host_rd_ready(p4_rd_ready), .host_rd_data(p4_rd_data), .host_rd_last(p4_rd_last),
    .host_abort(p4_abort),
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq);

  // The board delays are the model's defaults unless a plusarg moves them.
`ifndef SDRAM_T_RFC
  `define SDRAM_T_RFC 110.0
`endif
  sdram_model #(.T_RFC(`SDRAM_T_RFC), .REFRESH_WINDOW(1.0e6), .REFRESH_COUNT(128)) memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq));

  // no transfer while either side of a port is in reset
  int unsigned reset_accepts [5];
  initial foreach (reset_accepts[i]) reset_accepts[i] = 0;
  always @(posedge clk_vout) if ((rst_vout || rst_sdram) && p0_cmd_ready) reset_accepts[0]++;
  always @(posedge clk_vin)  if ((rst_vin || rst_sdram) && p1_cmd_ready) reset_accepts[1]++;
  always @(posedge clk_core) if ((rst_core || rst_sdram) && p2_cmd_ready) reset_accepts[2]++;
  always @(posedge clk_core) if ((rst_core || rst_sdram) && p3_cmd_ready) reset_accepts[3]++;
  always @(posedge clk_tx)   if ((rst_tx || rst_sdram) && p4_cmd_ready) reset_accepts[4]++;

  // Check that the input register took every read beat inside its window at
  // the pins, less the register's setup and hold. The controller shows a word
  // on rd_data one cycle after the capture edge, so the edge was 12 ns before
  // the falling edge that samples it.
  int unsigned beats_captured = 0, capture_errors = 0;

  always @(negedge clk_sdram) begin
    realtime captured, earliest, latest;
    logic [31:0] expected;
    if (rst_sdram) begin
      memory.beat_word.delete();
      memory.beat_from.delete();
      memory.beat_until.delete();
    end else if (dut.controller.rd_valid) begin
      captured = $realtime - 12.0;
      if (memory.beat_word.size() == 0) begin
        capture_errors++;
        if (capture_errors <= 10)
          $display("  read beat at %0.3f ns has no word on the pins", captured);
      end else begin
        earliest = memory.beat_from.pop_front() + memory.CAPTURE_SETUP;
        latest = memory.beat_until.pop_front() - memory.CAPTURE_HOLD;
        expected = memory.beat_word.pop_front();
        if (captured < earliest - 0.001 || captured > latest + 0.001 ||
            dut.controller.rd_data !== expected) begin
          capture_errors++;
          if (capture_errors <= 10)
            $display("  read beat captured at %0.3f ns, usable from %0.3f to %0.3f ns, data %h",
                     captured, earliest, latest, dut.controller.rd_data);
        end
        beats_captured++;
      end
    end
  end

  // preload the regions that are read
  task automatic preload(input int unsigned base);
    for (int unsigned i = 0; i < 16 * 512; i++)
      memory.backdoor_write(base + i, video_out.pattern_word(base + i));
  endtask

  task automatic run(input realtime duration, input int kind);
    pattern = kind;
    #(duration);
  endtask

  task automatic quiesce(input string name);
    realtime start;
    enable = 0;
    start = $realtime;
    wait (video_out.idle() && video_in.idle() && tile_read.idle() && face_write.idle() && host.idle()
          || $realtime - start > 1500000.0);
    if (!(video_out.idle() && video_in.idle() && tile_read.idle() && face_write.idle() && host.idle()))
      $display("  still busy: video out %0d, video in %0d, tile %0d, face %0d, host %0d (reads, writes owed)",
               video_out.expected_address.size(), video_in.outstanding_writes,
               tile_read.expected_address.size(), face_write.outstanding_writes,
               host.expected_address.size());
    check(video_out.idle() && video_in.idle() && tile_read.idle() && face_write.idle() && host.idle(),
          {"every port drains after ", name});
    enable = 1;
  endtask

  // reset one client domain alone behind its isolation request
  task automatic reset_client(input int port, input string name);
    int unsigned errors_before;
    $display("sdram_subsystem_test: %s reset alone in mid-traffic", name);
    iso_a_req[port] = 1;
    if (port == 2) iso_a_req[3] = 1;
    wait (iso_a_ack[port] && (port != 2 || iso_a_ack[3]));
    case (port)
      0: rst_vout = 1;
      1: rst_vin = 1;
      2: rst_core = 1;
      default: rst_tx = 1;
    endcase
    #500;
    rst_vout = 0;
    rst_vin = 0;
    rst_core = 0;
    rst_tx = 0;
    #500;
    iso_a_req = 0;
    #20000;
  endtask

  int unsigned start_errors;
  int unsigned refresh_before;
  realtime host_start;
  int unsigned host_words_start;

  initial begin
    $display("sdram_subsystem_test: preload and initialization");
    preload(F0);
    preload(S1);
    preload(S2);
    #200;
    rst_sdram = 0;
    #100;
    rst_vout = 0;
    rst_vin = 0;
    rst_core = 0;
    rst_tx = 0;
    wait (init_done);
    #1000;
    check(memory.init_done && memory.errors == 0, "controller initializes the part without error");

    $display("sdram_subsystem_test: random commands on all ports");
    enable = 1;
    host_start = $realtime;
    host_words_start = host.read_words;
    run(300000.0, 0);
    check(video_out.commands > 0 && video_in.commands > 0 && tile_read.commands > 0 &&
          face_write.commands > 0 && host.commands > 0, "every port is served under load");

    $display("sdram_subsystem_test: host port alone, full-page reads");
    quiesce("the random commands");
    host_only = 1;
    ready_percent = 100;
    pattern = 6;
    #50000;
    host_start = $realtime;
    host_words_start = host.read_words;
    #400000;
    begin
      real rate;
      rate = (host.read_words - host_words_start) * 4.0 / (($realtime - host_start) * 1e-9) / 1e6;
      $display("  host readout %0.2f MB/s", rate);
      check(rate <= 45.0 + 2048.0 / (($realtime - host_start) * 1e-3) && rate >= 40.0,
            "host readout alone is held to 45 MB/s by its token bucket");
    end
    host_only = 0;
    ready_percent = 80;

    for (int kind = 1; kind <= 6; kind++) begin
      $display("sdram_subsystem_test: command pattern %0d on all ports", kind);
      run(20000.0, kind);
    end
    quiesce("the command patterns");
    check(memory.errors == 0, "no SDRAM timing violation under load, refresh included");

    $display("sdram_subsystem_test: SDRAM reset alone in mid-traffic");
    pattern = 0;
    #20000;
    start_errors = memory.errors;
    refresh_before = memory.rule_errors[R_REFRESH];
    iso_b_req = 1;
    wait (&iso_b_ack);
    rst_sdram = 1;
    #400;
    rst_sdram = 0;
    #400;
    iso_b_req = 0;
    wait (init_done);
    #80000;
    check(video_out.aborts + video_in.aborts + tile_read.aborts + face_write.aborts + host.aborts > 0,
          "SDRAM reset ends outstanding commands with abort");
    $display("  refresh window broken %0d times across the SDRAM reset and its initialization",
             memory.rule_errors[R_REFRESH] - refresh_before);
    check(memory.errors - (memory.rule_errors[R_REFRESH] - refresh_before) == start_errors,
          "no other SDRAM timing violation across the SDRAM reset");
    start_errors = memory.errors;
    quiesce("the SDRAM reset");

    reset_client(0, "video-out domain");
    reset_client(1, "video-in domain");
    reset_client(2, "core domain");
    reset_client(4, "RGMII transmit domain");
    quiesce("the client resets");

    foreach (reset_accepts[i])
      check(reset_accepts[i] == 0, $sformatf("port %0d has cmd_ready low while either side is in reset", i));
    check(video_out.first_cycle_accepts > 0 && video_in.first_cycle_accepts > 0 &&
          tile_read.first_cycle_accepts > 0 && face_write.first_cycle_accepts > 0 &&
          host.first_cycle_accepts > 0,
          "every port accepts a command in the first cycle its ready returns");

    check(video_out.errors == 0 && tile_read.errors == 0 && host.errors == 0,
          "every read beat carries the right word and rd_last");
    $display("  %0d read beats captured, %0d outside their window or wrong", beats_captured,
             capture_errors);
    check(beats_captured > 0 && capture_errors == 0,
          "every read beat is captured inside its window at the pins");
    check(video_in.errors == 0 && face_write.errors == 0, "every write gives exactly one wr_done");
    check(memory.errors == start_errors, "no SDRAM timing violation after the SDRAM reset");
    begin
      int bad = 0;
      for (int unsigned i = 0; i < 16 * 512; i++) begin
        if (video_in.word_confirmed[i] && memory.backdoor_read(S0 + i) !== video_in.word_value[i]) bad++;
        if (face_write.word_confirmed[i] && memory.backdoor_read(F1 + i) !== face_write.word_value[i]) bad++;
      end
      check(bad == 0, $sformatf("every confirmed write is in memory (%0d wrong)", bad));
    end

    memory.report();
    $display("  commands: video out %0d, video in %0d, tile %0d, face %0d, host %0d",
             video_out.commands, video_in.commands, tile_read.commands, face_write.commands,
             host.commands);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // time-out
  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
