// Netlist smoke test of davit_top
`timescale 1ns/1ps

module netlist_tb;
  import rgmii_host_pkg::*;

`ifdef NETLIST_EQUI
  // F 64 and the output raster of the equi-angular short-frame test, with
  // the first job in equi-angular spacing
  localparam int W = 128, H = 64, F = 64, P = 8;
  localparam int IN_H_ACTIVE = 128, IN_H_FRONT = 8, IN_H_SYNC = 8, IN_H_BACK = 112;
  localparam int IN_V_ACTIVE = 72, IN_V_FRONT = 4, IN_V_SYNC = 4, IN_V_BACK = 65;
  localparam int H_ACTIVE = 256, H_FRONT = 8, H_SYNC = 8, H_BACK = 80;
  localparam int V_ACTIVE = 168, V_FRONT = 2, V_SYNC = 2, V_BACK = 4;
  localparam bit EQUI = 1;
`else
  // short frames, as in the top-level testbench
  localparam int W = 128, H = 64, F = 32, P = 8;
  localparam int IN_H_ACTIVE = 128, IN_H_FRONT = 8, IN_H_SYNC = 8, IN_H_BACK = 112;
  localparam int IN_V_ACTIVE = 72, IN_V_FRONT = 4, IN_V_SYNC = 4, IN_V_BACK = 65;
  localparam int H_ACTIVE = 160, H_FRONT = 8, H_SYNC = 8, H_BACK = 16;
  localparam int V_ACTIVE = 104, V_FRONT = 2, V_SYNC = 2, V_BACK = 4;
  localparam bit EQUI = 0;
`endif
  localparam logic [15:0] CQ_REGISTER = 16'h002C;
  localparam int FP = F + 2 * P;
  localparam int unsigned FACE_BASE = 24'h300000;
  localparam int unsigned FACE_END = 24'h400000 + 6 * FP * FP / 2;
  localparam realtime TIME_LIMIT = 16.0e6;
  localparam logic [15:0] LANE_MISSES0 = 16'h0030;
  localparam logic [15:0] JOB_COUNT = 16'h0014, JOB_ABORTS = 16'h0018, FRAMES_INCOMPLETE = 16'h0024;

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

  // board clocks, each with its own drift
  logic clk_ref_25 = 0, vout_osc = 0, btn_rst_n = 0;
  real ref_ppm = 50.0, vout_ppm = -100.0;

  always #(20.0 * (1.0 + ref_ppm * 1e-6)) clk_ref_25 = ~clk_ref_25;
  always #(1000.0 / 74.25 / 2.0 * (1.0 - vout_ppm * 1e-6)) vout_osc = ~vout_osc;

  // pins
  wire        vin_clk, vin_de, vin_hsync, vin_vsync;
  wire [15:0] vin_data;
  wire        vout_clk, vout_de, vout_hsync, vout_vsync;
  wire [15:0] vout_data;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl, phy_mdc, phy_rst_n;
  wire [3:0]  rgmii_txd, rgmii_rxd;
  wire        phy_mdio;

  // The netlist was synthesized at short-frame size and has no parameters.
  davit_top dut (
    .clk_ref_25, .btn_rst_n,
    .vin_clk, .vin_data, .vin_de, .vin_hsync, .vin_vsync,
    .vout_osc, .vout_clk, .vout_data, .vout_de, .vout_hsync, .vout_vsync,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_rst_n);

  video_source #(
    .W(W), .H(H), .H_ACTIVE(IN_H_ACTIVE), .H_FRONT(IN_H_FRONT), .H_SYNC(IN_H_SYNC),
    .H_BACK(IN_H_BACK), .V_ACTIVE(IN_V_ACTIVE), .V_FRONT(IN_V_FRONT), .V_SYNC(IN_V_SYNC),
    .V_BACK(IN_V_BACK)
  ) source (.vin_clk, .vin_data, .vin_de, .vin_hsync, .vin_vsync);

  video_sink #(.FP(FP), .H_ACTIVE(H_ACTIVE), .V_ACTIVE(V_ACTIVE)) sink (
    .vout_clk, .vout_data, .vout_de, .vout_hsync, .vout_vsync);

  sdram_model #(.REFRESH_WINDOW(1.0e6), .REFRESH_COUNT(128)) memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq));

  rgmii_host_model host (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_rst_n);

  // fence the face buffers at every output frame start
  always @(posedge vout_vsync) memory.set_read_fence(FACE_BASE, FACE_END, $realtime);

  string faces_file, source_file, summary_file;
  int    model_misses [4];

  // read the per-lane misses of the model job
  task automatic read_summary(input string file);
    int    handle, lane, value;
    string line;
    foreach (model_misses[i]) model_misses[i] = -1;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("netlist_tb: ERROR cannot open %s", file);
      return;
    end
    while (!$feof(handle)) begin
      void'($fgets(line, handle));
      if ($sscanf(line, "lane_misses%d=%d", lane, value) == 2 && lane >= 0 && lane < 4)
        model_misses[lane] = value;
    end
    $fclose(handle);
  endtask

  // compare the miss counters, read over UDP, with the model
  task automatic check_misses();
    logic [31:0] value;
    logic [15:0] flags;
    bit          same;
    same = 1;
    for (int lane = 0; lane < 4; lane++) begin
      host.read(0, LANE_MISSES0 + 16'(4 * lane), value, flags);
      $display("netlist_tb: lane %0d misses %0d, model %0d, flags %h", lane, value, model_misses[lane],
               flags);
      if (flags != 0 || value != 32'(model_misses[lane])) same = 0;
    end
    check(same, "per-lane misses read over UDP equal the model");
  endtask

  // read a register over UDP; an unanswered or refused read gives all ones
  function automatic void note_flags(input logic [15:0] flags, input string name);
    if (flags != 0) $display("netlist_tb: %s read with flags %h", name, flags);
  endfunction

  task automatic read_counter(input logic [15:0] address, input string name, output logic [31:0] value);
    logic [15:0] flags;
    host.read(0, address, value, flags);
    note_flags(flags, name);
    if (flags != 0) value = '1;
  endtask

  // wait until JOB_COUNT reaches a number, polling over UDP every 100 us
  task automatic wait_jobs(input int unsigned jobs, output logic [31:0] count);
    read_counter(JOB_COUNT, "JOB_COUNT", count);
    while ((count < jobs || count == '1) && $realtime < TIME_LIMIT) begin
      #100.0e3;
      read_counter(JOB_COUNT, "JOB_COUNT", count);
    end
    // the last-job counters are published at the job end, so read them a little later
    #20.0e3;
  endtask

  initial begin
    logic [31:0] value, jobs, aborts, incomplete, incomplete_before;
    logic [15:0] flags;
    int unsigned bad_before;
    if (!$value$plusargs("source=%s", source_file)) source_file = "source.hex";
    if (!$value$plusargs("faces=%s", faces_file)) faces_file = "faces.hex";
    if (!$value$plusargs("summary=%s", summary_file)) summary_file = "summary.txt";
    source.load(source_file);
    sink.load_faces(faces_file);
    read_summary(summary_file);
    source.ppm = 80.0;
    host.ppm = -30.0;
    host.response_timeout = 100000.0;

    $display("netlist_tb: power-on reset");
    #2000;
    btn_rst_n = 1;
    wait (memory.init_done || $realtime > 2.0e6);
    check(memory.init_done, "SDRAM initialized");
    $display("netlist_tb: SDRAM initialized at %0.1f us", $realtime / 1.0e3);

    $display("netlist_tb: register read over UDP");
    host.read(0, ID, value, flags);
    check(flags == 0 && value == 32'h4441_5631, "ID reads 0x44415631 over UDP");

    // CQ of the F 64 face and the SPACING bit, written before the first job
    if (EQUI) begin
      int cq;
      if (!$value$plusargs("cq=%d", cq)) cq = 0;
      $display("netlist_tb: CQ %0d and CONTROL 0xD (SPACING set) over UDP", cq);
      host.write(0, CQ_REGISTER, 32'(cq), flags);
      check(cq > 0 && flags == RESULT_WRITE, "CQ of F 64 written over UDP");
      host.write(0, CONTROL, 32'hD, flags);
      check(flags == RESULT_WRITE, "CONTROL 0xD written over UDP");
      host.read(0, CONTROL, value, flags);
      check(flags == 0 && value == 32'hD, "CONTROL reads 0xD, SPACING set");
    end

    $display("netlist_tb: first job");
    wait (sink.face_frames >= 1 || sink.bad_frames != 0 || $realtime > TIME_LIMIT);
    check(sink.face_frames >= 1, $sformatf("output shows faces equal to the model after the first job (%s spacing)",
                                          EQUI ? "equi-angular" : "cube"));
    check(sink.first_face_frame > 1 && sink.first_frame_background(),
          "output shows the background before the first job");
    check_misses();

    // A second job of the same source, then a video-in reset alone over UDP
    // and a job after it: faces and per-lane misses stay those of the model.
    $display("netlist_tb: second job");
    read_counter(JOB_COUNT, "JOB_COUNT", jobs);
    wait_jobs(jobs + 1, value);
    check(value == jobs + 1 && sink.bad_frames == 0,
          $sformatf("a second job ends (JOB_COUNT %0d to %0d) and no output frame is bad", jobs, value));
    check_misses();

    $display("netlist_tb: video-in reset alone");
    jobs = value;
    bad_before = sink.bad_frames;
    read_counter(FRAMES_INCOMPLETE, "FRAMES_INCOMPLETE", incomplete_before);
    host.write(0, SOFT_RESET, 32'h1, flags);
    check(flags == RESULT_WRITE, "SOFT_RESET bit 0 (video in) written over UDP and answered");
    wait_jobs(jobs + 2, value);
    check(value >= jobs + 2, $sformatf("jobs end after the video-in reset (JOB_COUNT %0d to %0d)", jobs, value));
    check_misses();
    read_counter(JOB_ABORTS, "JOB_ABORTS", aborts);
    read_counter(FRAMES_INCOMPLETE, "FRAMES_INCOMPLETE", incomplete);
    $display("netlist_tb: JOB_ABORTS %0d, FRAMES_INCOMPLETE %0d before the reset and %0d after it",
             aborts, incomplete_before, incomplete);
    check(aborts == 0 && incomplete != '1 && incomplete_before != '1 && incomplete - incomplete_before <= 1,
          "no job aborted, and at most one input frame incomplete across the video-in reset");
    check(sink.bad_frames == bad_before && sink.face_frames >= 3,
          "the output keeps showing the model faces across the video-in reset");

    $display("netlist_tb: final checks");
    check(memory.fence_errors == 0, "the output never reads a face word written after its frame began");
    check(sink.bad_frames == 0, "no output frame differs from the background or the model faces");
    check(sink.raster_errors == 0, "every output frame has the configured raster");
    check(memory.errors == 0, "no SDRAM timing violation");
    check(host.link_errors() == 0, "every frame from the device is well formed");
    memory.report();
    host.report();
    $display("netlist_tb: %0d output frames (%0d background, %0d faces, %0d partial, %0d bad), %0d input frames",
             sink.frames, sink.background_frames, sink.face_frames, sink.partial_frames,
             sink.bad_frames, source.frames_sent);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "netlist_tb: %0d checks failed", failed);
    $finish;
  end

  // report progress every 100 us of simulated time
  initial
    forever begin
      #100.0e3;
      $display("netlist_tb: %0.1f ms, %0d output frames", $realtime / 1.0e6, sink.frames);
      $fflush();
    end

endmodule
