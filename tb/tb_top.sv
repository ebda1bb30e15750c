// davit_top testbench
`timescale 1ns/1ps

// Hierarchical paths into the design, until the host port carries register
// access. Each can be overridden with a define.
`ifndef TB_REG_BUS
  `define TB_REG_BUS dut.core
`endif
`ifndef TB_CTRL_EN
  `define TB_CTRL_EN dut.core.ctrl_en
`endif
`ifndef TB_RESETS
  `define TB_RESETS dut
`endif

module tb_top;
  import sdram_model_pkg::*;

`ifdef TB_FULL
  localparam int W = 1920, H = 960, F = 480, P = 8;
  localparam int IN_H_ACTIVE = 1920, IN_H_FRONT = 88, IN_H_SYNC = 44, IN_H_BACK = 148;
  localparam int IN_V_ACTIVE = 1080, IN_V_FRONT = 4, IN_V_SYNC = 5, IN_V_BACK = 36;
  localparam int H_ACTIVE = 1920, H_FRONT = 88, H_SYNC = 44, H_BACK = 148;
  localparam int V_ACTIVE = 1080, V_FRONT = 4, V_SYNC = 5, V_BACK = 36;
  localparam realtime TIME_LIMIT = 2.0e9;
  // 8192 refreshes in 64 ms
  localparam real REFRESH_WINDOW = 64.0e6;
  localparam int REFRESH_COUNT = 8192;
`else
  // Short frames. The input frame is long enough (0.5 ms) that a job of
  // 13,824 pixels fits between triggers.
  localparam int W = 128, H = 64, F = 32, P = 8;
  localparam int IN_H_ACTIVE = 128, IN_H_FRONT = 8, IN_H_SYNC = 8, IN_H_BACK = 112;
  localparam int IN_V_ACTIVE = 72, IN_V_FRONT = 4, IN_V_SYNC = 4, IN_V_BACK = 65;
  localparam int H_ACTIVE = 160, H_FRONT = 8, H_SYNC = 8, H_BACK = 16;
  localparam int V_ACTIVE = 104, V_FRONT = 2, V_SYNC = 2, V_BACK = 4;
  localparam realtime TIME_LIMIT = 60.0e6;
  // the same average rate, 128 refreshes in 1 ms
  localparam real REFRESH_WINDOW = 1.0e6;
  localparam int REFRESH_COUNT = 128;
`endif
  localparam int FP = F + 2 * P;
  localparam int unsigned FACE_BASE = 24'h300000;
  localparam int unsigned FACE_END = 24'h400000 + 6 * FP * FP / 2;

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

  davit_top #(
    .W(W), .H(H), .F(F), .P(P), .VACT(IN_V_ACTIVE),
    .H_ACTIVE(H_ACTIVE), .H_FRONT(H_FRONT), .H_SYNC(H_SYNC), .H_BACK(H_BACK),
    .V_ACTIVE(V_ACTIVE), .V_FRONT(V_FRONT), .V_SYNC(V_SYNC), .V_BACK(V_BACK)
  ) dut (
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

  // The clock reaches the part about 4.5 ns late on the board and read data
  // take 0.5 ns back, which a zero-delay run leaves out.
`ifndef SDRAM_T_RFC
  `define SDRAM_T_RFC 110.0
`endif
  sdram_model #(.T_RFC(`SDRAM_T_RFC), .REFRESH_WINDOW(REFRESH_WINDOW),
                .REFRESH_COUNT(REFRESH_COUNT), .READ_RETURN_DELAY(5.0)) memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq));

  rgmii_phy_stub phy (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_rst_n);

  // register bus, driven into the core through its hierarchy
  wire        reg_valid, reg_write;
  wire [15:0] reg_addr;
  wire [31:0] reg_wdata;

  reg_driver registers (
    .clk(dut.clk_core), .ctrl_en(`TB_CTRL_EN),
    .reg_valid, .reg_ready(`TB_REG_BUS.reg_ready), .reg_write, .reg_addr, .reg_wdata,
    .reg_rvalid(`TB_REG_BUS.reg_rvalid), .reg_rdata(`TB_REG_BUS.reg_rdata),
    .reg_error(`TB_REG_BUS.reg_error));

  initial begin
    force `TB_REG_BUS.reg_valid = reg_valid;
    force `TB_REG_BUS.reg_write = reg_write;
    force `TB_REG_BUS.reg_addr = reg_addr;
    force `TB_REG_BUS.reg_wdata = reg_wdata;
  end

  // register helpers
  localparam logic [15:0] ID = 16'h0000, VERSION = 16'h0004, CONTROL = 16'h0008;
  localparam logic [15:0] STATUS = 16'h0010, JOB_COUNT = 16'h0014, JOB_ABORTS = 16'h0018;
  localparam logic [15:0] FRAMES_CAPTURED = 16'h0020, FRAMES_INCOMPLETE = 16'h0024;
  localparam logic [15:0] LANE_MISSES0 = 16'h0030, SCRATCH = 16'h0050;
  localparam logic [15:0] JOB_CYCLES = 16'h0028, L2_HITS = 16'h0040, TILE_READS = 16'h0044;
  localparam logic [15:0] L2_MERGES = 16'h0048, PACKER_STALLS = 16'h004c;

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    bit error;
    registers.read(address, value, error);
    if (error) $display("tb_top: register %h answered with an error", address);
  endtask

  // soft reset of some domains, through the request into the reset controller
  task automatic soft_reset(input logic [5:0] mask);
    @(posedge clk_ref_25);
    force `TB_RESETS.soft_valid = 1'b1;
    force `TB_RESETS.soft_mask = mask;
    @(posedge clk_ref_25);
    release `TB_RESETS.soft_valid;
    release `TB_RESETS.soft_mask;
  endtask

  // fence the face buffers at every output frame start (design review R1)
  always @(posedge vout_vsync) memory.set_read_fence(FACE_BASE, FACE_END, $realtime);

  // model figures
  int model_misses [4];
  string faces_file, source_file, summary_file;

  task automatic read_summary(input string file);
    int handle, value, lane;
    string line, key;
    foreach (model_misses[i]) model_misses[i] = -1;
    handle = $fopen(file, "r");
    if (handle == 0) begin
      $display("tb_top: ERROR cannot open %s", file);
      return;
    end
    while (!$feof(handle)) begin
      void'($fgets(line, handle));
      if ($sscanf(line, "lane_misses%d=%d", lane, value) == 2 && lane >= 0 && lane < 4)
        model_misses[lane] = value;
    end
    $fclose(handle);
  endtask

  task automatic wait_face_frames(input int count, input realtime limit, output bit ok);
    int unsigned start;
    realtime begun;
    start = sink.face_frames;
    begun = $realtime;
    wait (sink.face_frames >= start + count || $realtime - begun > limit);
    ok = sink.face_frames >= start + count;
  endtask

  function automatic realtime input_frame();
    return (IN_H_ACTIVE + IN_H_FRONT + IN_H_SYNC + IN_H_BACK) *
           (IN_V_ACTIVE + IN_V_FRONT + IN_V_SYNC + IN_V_BACK) * 1000.0 / 74.25;
  endfunction

  function automatic realtime output_frame();
    return (H_ACTIVE + H_FRONT + H_SYNC + H_BACK) * (V_ACTIVE + V_FRONT + V_SYNC + V_BACK) *
           1000.0 / 74.25;
  endfunction

  // check the register path in the first control cycle after a domain reset
  task automatic reset_domain(input int bit_number, input string name);
    logic [31:0] value;
    bit error, ok;
    int unsigned bad_before;
    $display("tb_top: %s reset alone in mid-traffic", name);
    bad_before = sink.bad_frames;
    soft_reset(6'(1) << bit_number);
    case (bit_number)
      0: begin wait (`TB_RESETS.rst_vin); wait (!`TB_RESETS.rst_vin); end
      1: begin wait (`TB_RESETS.rst_vout); wait (!`TB_RESETS.rst_vout); end
      2: begin wait (`TB_RESETS.rst_sdram); wait (!`TB_RESETS.rst_sdram); end
      3: begin wait (`TB_RESETS.rst_core); wait (!`TB_RESETS.rst_core); end
      4: begin wait (`TB_RESETS.rst_rx); wait (!`TB_RESETS.rst_rx); end
      default: begin wait (`TB_RESETS.rst_tx); wait (!`TB_RESETS.rst_tx); end
    endcase
    registers.read(ID, value, error);
    check(!error && value == 32'h4441_5631, {"register read in the first cycle after the ", name,
                                             " reset"});
    wait_face_frames(2, 4 * (3 * input_frame() + output_frame()), ok);
    check(ok, {"faces match the model again after the ", name, " reset"});
    check(sink.bad_frames == bad_before, {"no bad output frame across the ", name, " reset"});
  endtask

  logic [31:0] value;
  bit error, ok;
  int unsigned captured, incomplete, frames_before;

  // SDRAM busy cycles per arbiter port, from command accept until the
  // controller takes the next command; other cycles without ready are refresh
  // and initialization
  longint unsigned busy_cycles [6];
  longint unsigned sdram_cycles = 0;
  bit serving = 0;
  logic [2:0] serving_port = 0;

  always @(posedge dut.memory.clk_sdram) begin
    sdram_cycles++;
    if (dut.memory.controller.cmd_valid && dut.memory.controller.cmd_ready) begin
      serving = 1;
      serving_port = dut.memory.controller.cmd_port;
    end else if (dut.memory.controller.cmd_ready) begin
      serving = 0;
    end
    if (serving) busy_cycles[serving_port]++;
    else if (!dut.memory.controller.cmd_ready) busy_cycles[5]++;
  end

  function automatic void report_busy();
    string names [6] = '{"video out", "video in", "tile read", "face write", "host", "refresh+init"};
    for (int port = 0; port < 6; port++)
      $display("tb_top: SDRAM busy %-10s %10d cycles, %5.1f%%", names[port], busy_cycles[port],
               100.0 * busy_cycles[port] / (sdram_cycles == 0 ? 1 : sdram_cycles));
  endfunction

  initial begin
    if (!$value$plusargs("source=%s", source_file)) source_file = "source.hex";
    if (!$value$plusargs("faces=%s", faces_file)) faces_file = "faces.hex";
    if (!$value$plusargs("summary=%s", summary_file)) summary_file = "summary.txt";
    source.load(source_file);
    sink.load_faces(faces_file);
    read_summary(summary_file);
    source.ppm = 80.0;
    phy.ppm = -30.0;

    $display("tb_top: power-on reset");
    #2000;
    btn_rst_n = 1;
    wait (memory.init_done || $realtime > 2.0e6);
    check(memory.init_done, "SDRAM initialized");

    $display("tb_top: registers");
    registers.read(ID, value, error);
    check(!error && value == 32'h4441_5631, "ID reads 0x44415631");
    registers.read(VERSION, value, error);
    check(!error && value == 32'h0001_0000, "VERSION reads 0x00010000");
    registers.read(CONTROL, value, error);
    check(!error && value == 32'h0000_0005, "CONTROL resets to 0x5");
    registers.write(SCRATCH, 32'h1234_5678, error);
    registers.read(SCRATCH, value, error);
    check(!error && value == 32'h1234_5678, "SCRATCH keeps a written value");
    registers.read(16'h0ffc, value, error);
    check(error && value == 0, "an unmapped address answers reg_error and zero");

    $display("tb_top: first job");
    wait_face_frames(1, 10 * (3 * input_frame()) + 5.0e6, ok);
    check(ok, "output shows faces equal to the model after the first job");
    check(sink.first_face_frame > 1 && sink.first_frame_background(),
          "output shows the background before the first job");
    for (int lane = 0; lane < 4; lane++) begin
      read_register(LANE_MISSES0 + 16'(4 * lane), value);
      check(value == model_misses[lane], $sformatf("lane %0d misses %0d, model %0d", lane, value,
                                                   model_misses[lane]));
    end
    read_register(JOB_ABORTS, value);
    check(value == 0, "no job aborted in normal operation");

    // job rates of the first job
    read_register(JOB_CYCLES, value);
    $display("tb_top: job took %0d core cycles, %0.2f ms at 50 MHz", value, value / 50.0e3);
`ifdef TB_FULL
    check(value != 0 && value <= 5_000_000, "the job fits the 100 ms window of 5,000,000 core cycles");
`endif
    read_register(TILE_READS, value);
    $display("tb_top: %0d SDRAM tile reads, %0.3f source reads", value,
             real'(value) / real'((W / 16) * (H / 16)));
    check(value <= 2 * (W / 16) * (H / 16), "the job reads the source at most twice");
    read_register(L2_HITS, value);
    $display("tb_top: %0d L2 hits", value);
    read_register(L2_MERGES, value);
    $display("tb_top: %0d L2 merges", value);
    read_register(PACKER_STALLS, value);
    $display("tb_top: %0d lane cycles stalled on the packer", value);
    memory.report();
    report_busy();

`ifndef TB_FULL

    $display("tb_top: cable pull");
    read_register(FRAMES_INCOMPLETE, incomplete);
    frames_before = sink.frames;
    #(input_frame() / 2.0);
    source.pull_cable(2.0 * input_frame());
    check(sink.frames >= frames_before + int'(2.0 * input_frame() / output_frame()) - 1,
          "output keeps running while the input cable is out");
    read_register(FRAMES_CAPTURED, captured);
    #(2.0 * input_frame() + 100000.0);
    read_register(FRAMES_CAPTURED, value);
    check(value > captured, "capture resumes within two frames of the clock returning");
    read_register(FRAMES_INCOMPLETE, value);
    check(value > incomplete, "the pulled frame counts as incomplete");

    reset_domain(0, "video-in");
    reset_domain(1, "video-out");
    do read_register(STATUS, value); while (!value[0] && $realtime < TIME_LIMIT);
    reset_domain(2, "SDRAM");
    reset_domain(3, "core");
    reset_domain(4, "RGMII receive");
    reset_domain(5, "RGMII transmit");
`endif

    $display("tb_top: final checks");
    check(memory.fence_errors == 0, "the output never reads a face word written after its frame began");
    check(sink.bad_frames == 0, "no output frame differs from the background or the model faces");
    check(sink.raster_errors == 0, "every output frame has the configured raster");
    check(memory.errors == 0, "no SDRAM timing violation");
    check(registers.timeouts == 0, "every register access was answered");
    memory.report();
    $display("tb_top: %0d output frames (%0d background, %0d faces, %0d partial, %0d bad), %0d input frames",
             sink.frames, sink.background_frames, sink.face_frames, sink.partial_frames,
             sink.bad_frames, source.frames_sent);
    conclude();
  end

  task automatic conclude();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "tb_top: %0d checks failed", failed);
    $finish;
  endtask

  // time-out
  initial begin
    #(TIME_LIMIT);
    failed++;
    $display("FAIL time-out after %0.1f ms", TIME_LIMIT / 1.0e6);
    conclude();
  end

endmodule
