// davit_top testbench
`timescale 1ns/1ps

// Hierarchical paths that the testbench watches. Each can be overridden with
// a define.
`ifndef TB_REG_BUS
  `define TB_REG_BUS dut.core
`endif
`ifndef TB_RESETS
  `define TB_RESETS dut
`endif
`ifndef TB_PACKER
  `define TB_PACKER dut.core.u_packer
`endif

module tb_top;
  import sdram_model_pkg::*;
  import rgmii_host_pkg::*;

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
`elsif TB_EQUI
  // Short frames with F 64, the smallest face of the tangent table. The
  // 0.5 ms input frame of the short test still holds a job of 38,400 pixels
  // (about 0.8 ms) and its held misses inside the 1.5 ms trigger period. The
  // output raster grows to hold the 240x160 layout at the same line time.
  localparam int W = 128, H = 64, F = 64, P = 8;
  localparam int IN_H_ACTIVE = 128, IN_H_FRONT = 8, IN_H_SYNC = 8, IN_H_BACK = 112;
  localparam int IN_V_ACTIVE = 72, IN_V_FRONT = 4, IN_V_SYNC = 4, IN_V_BACK = 65;
  localparam int H_ACTIVE = 256, H_FRONT = 8, H_SYNC = 8, H_BACK = 80;
  localparam int V_ACTIVE = 168, V_FRONT = 2, V_SYNC = 2, V_BACK = 4;
  localparam realtime TIME_LIMIT = 60.0e6;
  localparam real REFRESH_WINDOW = 1.0e6;
  localparam int REFRESH_COUNT = 128;
`else
  // Short frames. The input frame is long enough (0.5 ms) that a job of
  // 13,824 pixels fits between triggers.
  localparam int W = 128, H = 64, F = 32, P = 8;
  localparam int IN_H_ACTIVE = 128, IN_H_FRONT = 8, IN_H_SYNC = 8, IN_H_BACK = 112;
  localparam int IN_V_ACTIVE = 72, IN_V_FRONT = 4, IN_V_SYNC = 4, IN_V_BACK = 65;
  // The output line is 4.7 us, long enough to fetch the next line after a
  // host read of 32 pieces, as the 29.6 us line of the full raster is.
  localparam int H_ACTIVE = 160, H_FRONT = 8, H_SYNC = 8, H_BACK = 176;
  localparam int V_ACTIVE = 104, V_FRONT = 2, V_SYNC = 2, V_BACK = 4;
  localparam realtime TIME_LIMIT = 100.0e6;
  // the same average rate, 128 refreshes in 1 ms
  localparam real REFRESH_WINDOW = 1.0e6;
  localparam int REFRESH_COUNT = 128;
`endif
  localparam int FP = F + 2 * P;
  localparam int TW = 16, TH = 16;
  localparam int FACE_WORDS = 6 * FP * FP / 2;
  localparam int SOURCE_WORDS = W * H / 2;
  localparam int unsigned FACE_BASE = 24'h300000;
  localparam int unsigned FACE_END = 24'h400000 + 6 * FP * FP / 2;
  localparam logic [47:0] DEVICE_MAC = 48'h0244_4156_4954;
  localparam logic [31:0] DEVICE_IP = 32'hC0A8_0A32;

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

  video_sink #(
    .FP(FP), .H_ACTIVE(H_ACTIVE), .H_FRONT(H_FRONT), .H_SYNC(H_SYNC), .H_BACK(H_BACK),
    .V_ACTIVE(V_ACTIVE), .V_FRONT(V_FRONT), .V_SYNC(V_SYNC), .V_BACK(V_BACK)
  ) sink (.vout_clk, .vout_data, .vout_de, .vout_hsync, .vout_vsync);

  // The clock reaches the part about 4.5 ns late on the board and read data
  // take 0.5 ns back, which a zero-delay run leaves out.
  sdram_model #(.REFRESH_WINDOW(REFRESH_WINDOW),
                .REFRESH_COUNT(REFRESH_COUNT)) memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq));

  rgmii_host_model host (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_rst_n);

  // register names of the core that the host package leaves out
  localparam logic [15:0] VERSION = 16'h0004, JOB_COUNT = 16'h0014, JOB_ABORTS = 16'h0018;
  localparam logic [15:0] FRAMES_CAPTURED = 16'h0020, FRAMES_INCOMPLETE = 16'h0024;
  localparam logic [15:0] LANE_MISSES0 = 16'h0030;
  localparam logic [15:0] JOB_CYCLES = 16'h0028, L2_HITS = 16'h0040, TILE_READS = 16'h0044;
  localparam logic [15:0] L2_MERGES = 16'h0048, PACKER_STALLS = 16'h004c, SCAN_WAIT = 16'h0054;
  localparam logic [15:0] TRACE_GROUPS = 16'h0308, TRACE_EVENTS = 16'h030C, TRACE_POST = 16'h0310;
  localparam logic [15:0] TRACE_MASK = 16'h0320, TRACE_VALUE = 16'h0340;
  localparam logic [15:0] CQ = 16'h002C;

  // ---------------------------------------------------------------------
  // Register access over UDP

  // Client 0 carries read_register, write_register and soft_reset, so call
  // them from one process at a time. Other processes use their own client.
  int unsigned register_accesses = 0, unanswered = 0;

  task automatic access_register(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] value, output logic [15:0] flags);
    value = 0;
    if (write) host.write(0, address, data, flags);
    else host.read(0, address, value, flags);
    register_accesses++;
    if (flags[15]) begin
      unanswered++;
      $display("tb_top: ERROR no response to the %s of %h", write ? "write" : "read", address);
    end
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [15:0] flags;
    access_register(0, address, 32'h0, value, flags);
    if (flags != 0) $display("tb_top: register %h answered with flags %h", address, flags);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic [15:0] flags;
    access_register(1, address, value, unused, flags);
    if (flags != RESULT_WRITE) $display("tb_top: write of %h answered with flags %h", address, flags);
  endtask

  // soft reset of some domains, written to SOFT_RESET over UDP; the reset
  // follows the response
  task automatic soft_reset(input logic [5:0] mask);
    write_register(SOFT_RESET, 32'(mask));
  endtask

  // ---------------------------------------------------------------------
  // Watching the design

  // writes taken by the core register bus
  logic [47:0] core_writes [$];

  always @(posedge dut.clk_core)
    if (`TB_REG_BUS.ctrl_en && `TB_REG_BUS.reg_valid && `TB_REG_BUS.reg_ready && `TB_REG_BUS.reg_write)
      core_writes.push_back({`TB_REG_BUS.reg_addr, `TB_REG_BUS.reg_wdata});

  function automatic int writes_of(input logic [15:0] address, input logic [31:0] data);
    int count = 0;
    foreach (core_writes[i]) if (core_writes[i] == {address, data}) count++;
    return count;
  endfunction

  // Face spacing of every job, from the CONTROL writes on the core bus. A job
  // takes the value held when it starts, and a core reset returns it to cube.
  bit spacing_held = 0;
  bit job_spacings [$];
  realtime job_starts [$];

  always @(posedge dut.clk_core or posedge `TB_RESETS.rst_core)
    if (`TB_RESETS.rst_core) begin
      spacing_held = 0;
    end else begin
      if (dut.core.job_start) begin
        job_spacings.push_back(spacing_held);
        job_starts.push_back($realtime);
      end
      if (`TB_REG_BUS.ctrl_en && `TB_REG_BUS.reg_valid && `TB_REG_BUS.reg_ready && `TB_REG_BUS.reg_write &&
          `TB_REG_BUS.reg_addr == CONTROL)
        spacing_held = `TB_REG_BUS.reg_wdata[3];
    end

  // CONTROL as the run wants it, with SPACING set by +spacing=equiangular
  logic [31:0] control_base = 32'h5;
  int          spacing_wanted = -1;
  int          cq_wanted = -1;

  task automatic spacing_arguments();
    string text;
    if ($value$plusargs("spacing=%s", text)) begin
      spacing_wanted = text == "equiangular" ? 1 : text == "cube" ? 0 : -2;
      if (spacing_wanted == -2) $display("tb_top: ERROR unknown spacing %s", text);
    end
    if (!$value$plusargs("cq=%d", cq_wanted)) cq_wanted = -1;
    if (spacing_wanted == 1) control_base = 32'hD;
  endtask

  // write CQ and CONTROL before the first trigger
  task automatic set_job_registers();
    if (cq_wanted >= 0) write_register(CQ, 32'(cq_wanted));
    if (spacing_wanted >= 0) write_register(CONTROL, control_base);
    if (spacing_wanted >= 0 || cq_wanted >= 0)
      $display("tb_top: CONTROL %h, CQ %0d, %0d jobs started before", control_base,
               cq_wanted >= 0 ? cq_wanted : 83443, job_spacings.size());
  endtask

  // every job ran in the wanted spacing
  task automatic check_job_spacing(input string when);
    int unsigned wrong = 0;
    if (spacing_wanted < 0) return;
    foreach (job_spacings[j]) if (job_spacings[j] != spacing_wanted[0]) wrong++;
    check(spacing_wanted >= 0 && job_spacings.size() != 0 && wrong == 0,
          $sformatf("every job %s runs in %s spacing (%0d jobs, %0d not)", when,
                    spacing_wanted == 1 ? "equi-angular" : "cube", job_spacings.size(), wrong));
  endtask

  // domain resets and soft-reset requests
  int unsigned domain_resets [6];
  int unsigned soft_pulses = 0;
  logic        soft_previous = 0;

  initial foreach (domain_resets[d]) domain_resets[d] = 0;
  always @(posedge `TB_RESETS.rst_vin) domain_resets[0]++;
  always @(posedge `TB_RESETS.rst_vout) domain_resets[1]++;
  always @(posedge `TB_RESETS.rst_sdram) domain_resets[2]++;
  always @(posedge `TB_RESETS.rst_core) domain_resets[3]++;
  always @(posedge `TB_RESETS.rst_rx) domain_resets[4]++;
  always @(posedge `TB_RESETS.rst_tx) domain_resets[5]++;
  always @(posedge `TB_RESETS.rst_tx) host.transmit_reset();
  always @(`TB_RESETS.rst_vout) sink.cut_timing();

  always @(posedge clk_ref_25) begin
    if (`TB_RESETS.soft_valid && !soft_previous) soft_pulses++;
    soft_previous = `TB_RESETS.soft_valid;
  end

  function automatic logic domain_in_reset(input int domain);
    case (domain)
      0: return `TB_RESETS.rst_vin;
      1: return `TB_RESETS.rst_vout;
      2: return `TB_RESETS.rst_sdram;
      3: return `TB_RESETS.rst_core;
      4: return `TB_RESETS.rst_rx;
      default: return `TB_RESETS.rst_tx;
    endcase
  endfunction

  // fence the face buffers at every output frame start (design review R1)
  always @(posedge vout_vsync) memory.set_read_fence(FACE_BASE, FACE_END, $realtime);

  // only the output port is fenced, so mark each READ of the host port
  always @(posedge dut.memory.clk_sdram)
    if (dut.memory.controller.command == dut.memory.controller.COMMAND_READ)
      memory.fence_exempt.push_back(dut.memory.controller.grant_port == 3'd4);

  // Packer stalls (design review R6). The packer holds two block rows and
  // frees the older one when its last beat has gone to the face-write port,
  // so a lane may stall only on a pixel two or more block rows past the
  // oldest row not yet written. The rows written are taken PACKER_SLACK
  // cycles back, which covers the packer's own latency.
  localparam int ROW_BEATS = 4 * FP, PACKER_SLACK = 16;

  typedef struct {
    longint unsigned stalls, faults;
    int              highest_row;
  } packer_job_t;

  packer_job_t     packer_jobs [$];
  packer_job_t     packer_now;
  longint unsigned packer_beats = 0;
  int              rows_written [PACKER_SLACK];
  bit              packer_busy = 0;

  always @(posedge dut.clk_core) begin
    int row;
    if (`TB_PACKER.job_start) begin
      packer_now = '{0, 0, -1};
      packer_beats = 0;
      foreach (rows_written[i]) rows_written[i] = 0;
      packer_busy = 1;
    end else if (packer_busy) begin
      for (int lane = 0; lane < 4; lane++) begin
        row = int'(`TB_PACKER.out_face[lane]) * (FP / 16) + int'(`TB_PACKER.out_brow[lane]);
        if (`TB_PACKER.out_valid[lane] && row > packer_now.highest_row) packer_now.highest_row = row;
        if (`TB_PACKER.out_valid[lane] && !`TB_PACKER.out_ready[lane]) begin
          packer_now.stalls++;
          if (row < rows_written[PACKER_SLACK - 1] + 2) begin
            packer_now.faults++;
            if (packer_now.faults <= 4)
              $display("tb_top: ERROR lane %0d stalls on block row %0d at %0.1f us with %0d rows written",
                       lane, row, $realtime / 1000.0, rows_written[PACKER_SLACK - 1]);
          end
        end
      end
      if (`TB_PACKER.mem_wr_valid && `TB_PACKER.mem_wr_ready) packer_beats++;
      for (int i = PACKER_SLACK - 1; i > 0; i--) rows_written[i] = rows_written[i - 1];
      rows_written[0] = int'(packer_beats / ROW_BEATS);
    end
  end

  // keep the figures of each job as it ends
  always @(negedge dut.core.job_run)
    if (packer_busy) begin
      packer_jobs.push_back(packer_now);
      packer_busy = 0;
    end

  // Read PACKER_STALLS after a job and compare it with the stalls seen at
  // the lanes. JOB_COUNT is read around it, so that the figure belongs to
  // the last job that ended.
  task automatic check_packer_stalls(input string when);
    logic [31:0] count, again, stalls, wait_cycles;
    packer_job_t job;
    do begin
      read_register(JOB_COUNT, count);
      read_register(PACKER_STALLS, stalls);
      read_register(SCAN_WAIT, wait_cycles);
      read_register(JOB_COUNT, again);
    end while (again != count);
    job = packer_jobs.size() != 0 ? packer_jobs[packer_jobs.size() - 1] : '{0, 0, -1};
    $display("tb_top: %0d lane cycles stalled on the packer, %0d seen at the lanes, scan wait %0d cycles",
             stalls, job.stalls, wait_cycles);
    check(packer_jobs.size() != 0 && job.highest_row == 6 * (FP / 16) - 1 && longint'(stalls) == job.stalls,
          {"PACKER_STALLS equals the lane cycles stalled on the packer ", when});
    check(job.faults == 0,
          {"a lane stalls only while the packer holds the two block rows before its own ", when});
  endtask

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

  // per-lane misses of the last job against the model
  task automatic check_misses(input string when);
    logic [31:0] value;
    bit          same;
    same = 1;
    for (int lane = 0; lane < 4; lane++) begin
      read_register(LANE_MISSES0 + 16'(4 * lane), value);
      if (value != model_misses[lane]) begin
        same = 0;
        $display("tb_top: lane %0d misses %0d, model %0d", lane, value, model_misses[lane]);
      end
    end
    check(same, {"per-lane misses equal the model ", when});
  endtask

  // wait until a job has run from its start to its end
  task automatic wait_whole_job();
    logic [31:0] count, value;
    read_register(JOB_COUNT, count);
    do read_register(JOB_COUNT, value); while (value == count && $realtime < TIME_LIMIT);
    count = value;
    do read_register(JOB_COUNT, value); while (value == count && $realtime < TIME_LIMIT);
  endtask

  // ---------------------------------------------------------------------
  // Readouts

  // expected words of each buffer kind, from the model faces and the source
  function automatic logic [31:0] face_word(input int index);
    return sink.faces[index];
  endfunction

  function automatic logic [31:0] source_word(input int index);
    int tile, offset, wx, y;
    tile = index / (TW / 2 * TH);
    offset = index % (TW / 2 * TH);
    wx = (tile % (W / TW)) * TW / 2 + offset % (TW / 2);
    y = (tile / (W / TW)) * TH + offset / (TW / 2);
    return source.frame[y * W / 2 + wx];
  endfunction

  // collect one readout of a client up to its end or abort word
  task automatic collect_readout(input int client, input realtime timeout, ref logic [63:0] words [$]);
    logic [63:0] word;
    realtime     deadline;
    deadline = $realtime + timeout;
    words.delete();
    forever begin
      if (host.pop_word(client, STREAM_FRAME, word)) begin
        words.push_back(word);
        if (word_type(word) == WORD_END || word_type(word) == WORD_ABORT) break;
      end else if ($realtime > deadline) begin
        break;
      end else begin
        #500.0;
      end
    end
  endtask

  // Check a readout word by word. Returns an empty string when the readout
  // is whole, or ends with the abort word of reason.
  function automatic string readout_fault(input logic [63:0] words [$], input bit kind, input int reason,
                                          output logic [31:0] tag, output int data_words);
    logic [63:0] word, last;
    logic [31:0] expected;
    int          total;
    data_words = 0;
    tag = 0;
    total = kind ? SOURCE_WORDS : FACE_WORDS;
    if (words.size() < 2) return $sformatf("only %0d words", words.size());
    word = words[0];
    tag = word[31:0];
    if (word_type(word) != WORD_START || word_lane(word) != 4'hF || word_index(word) != 0 ||
        word[34] != kind || word[35] != 0)
      return $sformatf("start word %h", word);
    for (int i = 1; i < words.size() - 1; i++) begin
      expected = kind ? source_word(i - 1) : face_word(i - 1);
      if (words[i] != make_word(kind ? WORD_SOURCE : WORD_FACE, 4'hF, i - 1, {4'h0, expected}))
        return $sformatf("word %0d is %h, expected data %h", i, words[i], expected);
      data_words++;
    end
    last = words[words.size() - 1];
    if (reason == 0) begin
      if (last != make_word(WORD_END, 4'hF, total, 36'h0) || data_words != total)
        return $sformatf("%0d data words, then %h", data_words, last);
    end else if (word_type(last) != WORD_ABORT || word_lane(last) != 4'hF || word_data(last) != 36'(reason) ||
                 word_index(last) < data_words || (reason != 4 && word_index(last) != data_words)) begin
      // the datagrams lost with a transmit reset leave the index ahead
      return $sformatf("%0d data words, then %h instead of an abort with reason %0d", data_words, last,
                       reason);
    end
    return "";
  endfunction

  // start a readout from a client; returns the time its request was answered
  task automatic start_readout(input int client, input bit source_kind, output realtime answered);
    logic [15:0] flags;
    host.write(client, READOUT_CONTROL, source_kind ? 32'h2 : 32'h1, flags);
    answered = $realtime;
    if (flags != RESULT_WRITE) $display("tb_top: readout start answered with flags %h", flags);
  endtask

  // a whole readout of either kind, checked word by word
  task automatic run_readout(input int client, input bit source_kind, input string name,
                             input realtime start_limit, output logic [31:0] tag);
    logic [63:0] words [$];
    logic [31:0] value;
    realtime     answered, first;
    string       fault;
    int          data_words, gaps;
    gaps = host.sequence_gaps[client][STREAM_FRAME];
    start_readout(client, source_kind, answered);
    while (host.stream_size(client, STREAM_FRAME) == 0 && $realtime - answered < 10.0e6) #500.0;
    first = $realtime;
    read_register(READOUT_TAG, value);
    collect_readout(client, 10.0e6, words);
    fault = readout_fault(words, source_kind, 0, tag, data_words);
    $display("tb_top: %s started %0.1f us after its request, tag %0d, %0d words", name,
             (first - answered) / 1000.0, tag, data_words);
    check(fault == "", {name, " returns the whole buffer in order", fault == "" ? "" : ": ", fault});
    check(tag == value, $sformatf("%s carries READOUT_TAG (%0d) in its start word", name, value));
    check(host.sequence_gaps[client][STREAM_FRAME] == gaps, {name, " has no datagram sequence gap"});
    if (start_limit > 0.0)
      check(first - answered < start_limit, $sformatf("%s starts at once", name));
  endtask

  // ---------------------------------------------------------------------
  // Trace samples of the register bus (probe group 12)

  logic [35:0] bus_samples [$];
  bit          recording = 0;

  always @(posedge dut.clk_core)
    if (recording)
      bus_samples.push_back({`TB_REG_BUS.ctrl_en, `TB_REG_BUS.reg_error, `TB_REG_BUS.reg_rvalid,
                             `TB_REG_BUS.reg_write, `TB_REG_BUS.reg_ready, `TB_REG_BUS.reg_valid,
                             `TB_REG_BUS.reg_addr[15:2],
                             `TB_REG_BUS.reg_valid ? `TB_REG_BUS.reg_wdata[15:0] : `TB_REG_BUS.reg_rdata[15:0]});

  // ---------------------------------------------------------------------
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

  // ---------------------------------------------------------------------
  // Steps

  // Each step runs in its own process, which keeps every generated
  // coroutine small.
  int step = 0;

  task automatic power_on();
    logic [31:0] value;
    if (!$value$plusargs("source=%s", source_file)) source_file = "source.hex";
    if (!$value$plusargs("faces=%s", faces_file)) faces_file = "faces.hex";
    if (!$value$plusargs("summary=%s", summary_file)) summary_file = "summary.txt";
    source.load(source_file);
    sink.load_faces(faces_file);
    read_summary(summary_file);
    spacing_arguments();
    source.ppm = 80.0;
    host.ppm = 30.0;
    host.response_timeout = 100000.0;

    $display("tb_top: power-on reset");
    #2000;
    check(phy_rst_n === 1'b0, "the button holds phy_rst_n low");
    btn_rst_n = 1;
    wait (memory.init_done || $realtime > 2.0e6);
    check(memory.init_done, "SDRAM initialized");
  endtask

  task automatic registers_over_udp();
    logic [31:0] value;
    logic [15:0] flags;
    logic [47:0] mac;
    bit          ok;
    $display("tb_top: registers over UDP");
    check(phy_rst_n === 1'b1, "phy_rst_n is high after the reset");
    access_register(0, ID, 0, value, flags);
    check(flags == 0 && value == 32'h4441_5631, "ID reads 0x44415631");
    access_register(0, VERSION, 0, value, flags);
    check(flags == 0 && value == 32'h0001_0000, "VERSION reads 0x00010000");
    access_register(0, CONTROL, 0, value, flags);
    check(flags == 0 && value == 32'h0000_0005, "CONTROL resets to 0x5");
    set_job_registers();
    write_register(SCRATCH, 32'h1234_5678);
    access_register(0, SCRATCH, 0, value, flags);
    check(flags == 0 && value == 32'h1234_5678 && writes_of(SCRATCH, 32'h1234_5678) == 1,
          "SCRATCH keeps a written value, written once on the core bus");
    access_register(0, 16'h0ffc, 0, value, flags);
    check(flags == RESULT_ERROR && value == 0, "an unmapped address answers reg_error and zero");
    access_register(0, NET_MAC_LOW, 0, value, flags);
    check(flags == 0 && value == DEVICE_MAC[31:0], "NET_MAC_LOW reads the MAC address");
    access_register(0, NET_IP, 0, value, flags);
    check(flags == 0 && value == DEVICE_IP, "NET_IP reads 192.168.10.50");
    access_register(0, RX_DELAY, 0, value, flags);
    check(flags == 0 && value == 32'h2000_004A, "RX_DELAY reads 0x2000004A");
    access_register(0, ISO_TIMEOUTS, 0, value, flags);
    check(flags == 0 && value == 0, "ISO_TIMEOUTS reads 0 after power-on");
    host.arp_request(4, DEVICE_IP, mac, ok);
    check(ok && mac == DEVICE_MAC, "an ARP request for the device is answered with its MAC");
    host.arp_request(4, DEVICE_IP + 32'd1, mac, ok);
    check(!ok, "an ARP request for another address is not answered");
  endtask

  task automatic dropped_frames();
    frame_variant_t variants [8] = '{FRAME_BAD_FCS, FRAME_BAD_IP_CHECKSUM, FRAME_WRONG_MAC,
                                     FRAME_WRONG_IP, FRAME_WRONG_PORT, FRAME_RUNT, FRAME_OVERSIZE,
                                     FRAME_VLAN};
    string names [8] = '{"a bad FCS", "a bad IPv4 checksum", "a wrong MAC", "a wrong IP",
                         "a wrong UDP port", "a runt", "an oversize frame", "a VLAN tag"};
    logic [63:0] ops [32];
    logic [31:0] drops, value, number;
    response_t   response;
    bit          ok;
    $display("tb_top: dropped frames");
    foreach (ops[i]) ops[i] = '0;
    foreach (variants[v]) begin
      read_register(NET_RX_DROPS, drops);
      ops[0] = op_write(SCRATCH, 32'hD0D0_0000 + 32'(v));
      number = host.next_sequence[1]++;
      host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_EXECUTE, number, 16'd1, 1, ops);
      host.send_payload(1, variants[v]);
      host.wait_response(1, number, 20000.0, response, ok);
      read_register(NET_RX_DROPS, value);
      check(!ok && writes_of(SCRATCH, 32'hD0D0_0000 + 32'(v)) == 0 && value == drops + 1,
            $sformatf("a request with %s is dropped and counted in NET_RX_DROPS (%0d to %0d)",
                      names[v], drops, value));
    end
  endtask

  task automatic repeats_and_clients();
    logic [63:0] ops [32], other_ops [32];
    logic [31:0] number, value;
    response_t   first, second, response;
    bit          ok, ok_other, done;
    $display("tb_top: repeats and clients");
    foreach (ops[i]) ops[i] = '0;

    // R11: one sequence number from two clients at once
    other_ops = ops;
    ops[0] = op_write(SCRATCH, 32'h0000_0A01);
    other_ops[0] = op_write(SCRATCH, 32'h0000_0A02);
    host.next_sequence[1] = 32'h100;
    host.next_sequence[2] = 32'h100;
    done = 0;
    fork
      begin
        host.execute(2, 1, other_ops, second, ok_other);
        done = 1;
      end
    join_none
    host.execute(1, 1, ops, first, ok);
    wait (done);
    check(ok && ok_other && writes_of(SCRATCH, 32'h0000_0A01) == 1 && writes_of(SCRATCH, 32'h0000_0A02) == 1,
          "R11: two clients with the same sequence number are both executed once");

    // S5: client A's resend after client B's request
    ops[0] = op_write(SCRATCH, 32'h0000_0B01);
    host.execute(1, 1, ops, first, ok);
    other_ops[0] = op_write(SCRATCH, 32'h0000_0B02);
    host.execute(2, 1, other_ops, response, ok_other);
    host.resend(1);
    host.wait_response(1, first.sequence_number, 50000.0, second, ok);
    check(ok && ok_other && second.results == first.results && second.status == first.status &&
          writes_of(SCRATCH, 32'h0000_0B01) == 1,
          "S5: client A's resend after client B's request is answered from A's entry, not executed");

    // S5: a fifth client waits for a release
    host.execute(3, 1, other_ops, response, ok);
    ops[0] = op_write(SCRATCH, 32'h0000_0C05);
    host.execute(4, 1, ops, response, ok);
    check(ok && response.status == STATUS_REFUSED && writes_of(SCRATCH, 32'h0000_0C05) == 0,
          "S5: a fifth client is refused with status 2");
    host.release_entry(3, response, ok);
    host.release_entry(3, second, ok_other);
    check(ok && ok_other && response.status == 0 && second.status == 0,
          "S5: a release is answered with status 0, and so is a second one");
    host.resend(4);
    host.wait_response(4, host.next_sequence[4] - 1, 50000.0, response, ok);
    check(ok && response.status == 0 && writes_of(SCRATCH, 32'h0000_0C05) == 1,
          "S5: the fifth client's resend is executed once an entry is free");
    for (int c = 1; c <= 4; c++) host.release_entry(c, response, ok);
    read_register(NET_CLIENTS, value);
    check($countones(value[3:0]) == 1 && value[31:4] == 0, $sformatf("NET_CLIENTS shows one entry (%h)", value));
  endtask

  task automatic phy_management();
    logic [31:0] value;
    realtime     start;
    $display("tb_top: MDIO and PHY_CONTROL");
    write_register(MDIO_COMMAND, {5'h0, 1'b1, 5'd1, 5'd9, 16'hC0DE});
    start = $realtime;
    do read_register(MDIO_STATUS, value); while (value[31] && $realtime - start < 500000.0);
    check(!value[31] && host.phy_registers[1][9] == 16'hC0DE, "an MDIO write reaches the PHY register");
    write_register(MDIO_COMMAND, {5'h0, 1'b0, 5'd1, 5'd9, 16'h0});
    do read_register(MDIO_STATUS, value); while (value[31] && $realtime - start < 500000.0);
    check(!value[31] && value[15:0] == 16'hC0DE, "an MDIO read returns the PHY register");
    write_register(MDIO_COMMAND, {5'h0, 1'b0, 5'd1, 5'd3, 16'h0});
    do read_register(MDIO_STATUS, value); while (value[31] && $realtime - start < 500000.0);
    check(!value[31] && value[15:0] == host.phy_default(1, 3), "an MDIO read returns a PHY default");
    check(host.mdio_errors == 0 && host.mdio_setup_errors == 0 && host.mdio_hold_errors == 0 &&
          host.mdc_errors == 0, "MDIO frames and timing are clean at the PHY");
    check(host.mdio_reads != 0 && host.mdio_writes != 0 &&
          host.mdc_pulses >= 64 * (host.mdio_reads + host.mdio_writes) &&
          host.mdc_high_errors == 0 && host.mdc_low_errors == 0,
          $sformatf("every MDC pulse is 320 ns high and every low time inside a frame 320 ns (%0d pulses, %0d high and %0d of %0d low times off)",
                    host.mdc_pulses, host.mdc_high_errors, host.mdc_low_errors, host.mdc_low_times));
    write_register(PHY_CONTROL, 32'h1);
    #1000.0;
    check(phy_rst_n === 1'b0, "PHY_CONTROL bit 0 holds phy_rst_n low");
    write_register(PHY_CONTROL, 32'h0);
    #1000.0;
    check(phy_rst_n === 1'b1, "clearing PHY_CONTROL releases phy_rst_n");
  endtask

  task automatic first_job();
    logic [31:0] value;
    bit          ok;
    $display("tb_top: first job");
    wait_face_frames(1, 10 * (3 * input_frame()) + 5.0e6, ok);
    check(ok, "output shows faces equal to the model after the first job");
    check(sink.first_face_frame > 1 && sink.first_frame_background(),
          "output shows the background before the first job");
    check_misses("after the first job");
    check_job_spacing("up to the first end");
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
    check_packer_stalls("after the first job");
    memory.report();
    report_busy();
  endtask

  // R8: readouts while jobs run
  task automatic readouts();
    logic [31:0] tag, jobs;
    $display("tb_top: readouts");
    read_register(JOB_COUNT, jobs);
    run_readout(1, 0, "R8: a face readout queued for the next job", 0.0, tag);
    check(tag > jobs, "R8: the face readout reads the buffer of a later job");
    run_readout(1, 1, "R8: a source readout queued for the next trigger", 0.0, tag);
  endtask

  // Trace the register bus, trigger on a SCRATCH write and compare the
  // samples with the bus as the testbench saw it.
  task automatic trace_capture();
    logic [63:0] words [$];
    logic [63:0] word;
    logic [31:0] value;
    logic [35:0] expected;
    logic [15:0] flags;
    realtime     start;
    int          trigger, mismatches, lanes_wrong;
    $display("tb_top: trace capture");
    write_register(TRACE_GROUPS, 32'h0000_0C2C);
    write_register(TRACE_EVENTS, 32'd1);
    write_register(TRACE_POST, 32'd1024);
    for (int i = 0; i < 5; i++) begin
      write_register(TRACE_MASK + 16'(4 * i), i == 0 ? 32'h7FFF_FFFF : i == 1 ? 32'h1 : 32'h0);
      write_register(TRACE_VALUE + 16'(4 * i), i == 0 ? 32'h4014_BEEF : i == 1 ? 32'h1 : 32'h0);
    end
    write_register(CONTROL, 32'h15);
    bus_samples.delete();
    recording = 1;
    write_register(TRACE_CONTROL, 32'h1);
    #60000.0;
    write_register(SCRATCH, 32'h0000_BEEF);
    start = $realtime;
    do read_register(TRACE_STATUS, value); while (value[1:0] != 2'd3 && $realtime - start < 500000.0);
    recording = 0;
    check(value[1:0] == 2'd3 && value[26:16] == 11'd1023,
          $sformatf("the trace stops 1,024 samples after the trigger at entry 1,023 (status %h)", value));

    // read it out to client 2
    host.write(2, TRACE_CONTROL, 32'h8, flags);
    start = $realtime;
    words.delete();
    while (words.size() < 4 * 2048 + 2 && $realtime - start < 5.0e6)
      if (host.pop_word(2, STREAM_TRACE, word)) words.push_back(word);
      else #500.0;
    check(words.size() == 4 * 2048 + 2 && words[0] == make_word(WORD_TRACE_START, 4'hF, 0, 36'd1023) &&
          words[words.size() - 1] == make_word(WORD_TRACE_END, 4'hF, 2048, 36'h0),
          $sformatf("the trace readout sends a start word, 8,192 quarters and an end word (%0d words)",
                    words.size()));

    // find the trigger cycle in the testbench's own record
    trigger = -1;
    foreach (bus_samples[i])
      if (trigger < 0 && bus_samples[i][30] && bus_samples[i][32] && bus_samples[i][29:16] == 14'h14 &&
          bus_samples[i][15:0] == 16'hBEEF)
        trigger = i;
    mismatches = 0;
    lanes_wrong = 0;
    for (int entry = 0; entry < 2048 && words.size() == 4 * 2048 + 2; entry++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        word = words[1 + 4 * entry + quarter];
        if (word_type(word) != WORD_TRACE || word_index(word) != 4 * entry + quarter ||
            word_lane(word) != (quarter == 1 ? 4'd2 : quarter == 3 ? 4'd0 : 4'hF))
          lanes_wrong++;
        if ((quarter == 0 || quarter == 2) && trigger >= 1023 && trigger - 1023 + entry < bus_samples.size()) begin
          expected = bus_samples[trigger - 1023 + entry];
          if (word_data(word) != expected) begin
            mismatches++;
            if (mismatches <= 3)
              $display("tb_top: trace entry %0d quarter %0d is %h, the bus was %h", entry, quarter,
                       word_data(word), expected);
          end
        end
      end
    end
    check(trigger >= 1023 && mismatches == 0,
          $sformatf("every traced register-bus sample equals the bus the testbench saw (%0d mismatches)",
                    mismatches));
    check(lanes_wrong == 0, "trace quarters carry their type, index and the lane of their group");
    write_register(CONTROL, 32'h5);
  endtask

  // R4: the same job with trace on, and with a readout running
  task automatic trace_and_host_traffic();
    logic [31:0] tag;
    bit          done;
    $display("tb_top: R4 jobs with trace and host traffic");
    write_register(TRACE_GROUPS, 32'h0000_3210);
    write_register(TRACE_EVENTS, 32'd1);
    for (int i = 0; i < 5; i++) begin
      write_register(TRACE_MASK + 16'(4 * i), i == 0 ? 32'h001C_0000 : 32'h0);
      write_register(TRACE_VALUE + 16'(4 * i), i == 0 ? 32'h001C_0000 : 32'h0);
    end
    write_register(CONTROL, 32'h15);
    write_register(TRACE_CONTROL, 32'h1);
    wait_whole_job();
    check_misses("R4: with trace capture on all four lanes");
    check_packer_stalls("with trace capture on");
    write_register(TRACE_CONTROL, 32'h2);
    write_register(CONTROL, 32'h5);
    done = 0;
    fork
      begin
        run_readout(1, 0, "R4: a face readout during a job", 0.0, tag);
        done = 1;
      end
    join_none
    wait_whole_job();
    wait (done);
    check_misses("R4: with a host readout running");
    check_packer_stalls("with a host readout running");
  endtask

  // S1: with no job able to run, readouts start at once
  task automatic readouts_without_jobs(input string condition);
    logic [31:0] value, tag, jobs;
    realtime     start;
    start = $realtime;
    do read_register(STATUS, value); while (value[1:0] != 0 && $realtime - start < 5.0e6);
    read_register(JOB_COUNT, jobs);
    run_readout(1, 0, {"S1: a face readout ", condition}, 100000.0, tag);
    check(tag == jobs, $sformatf("S1: it reads the buffer of the last job (%0d, JOB_COUNT %0d)", tag, jobs));
    run_readout(1, 1, {"S1: a source readout ", condition}, 100000.0, tag);
  endtask

  task automatic cable_pull();
    logic [31:0] value;
    int unsigned captured, incomplete, frames_before;
    $display("tb_top: cable pull");
    read_register(FRAMES_INCOMPLETE, incomplete);
    frames_before = sink.frames;
    #(input_frame() / 2.0);
    fork
      source.pull_cable(5.0 * input_frame());
    join_none
    readouts_without_jobs("with the cable pulled");
    wait (source.cable_in);
    check(sink.frames >= frames_before + int'(5.0 * input_frame() / output_frame()) - 1,
          "output keeps running while the input cable is out");
    read_register(FRAMES_CAPTURED, captured);
    #(2.0 * input_frame() + 100000.0);
    read_register(FRAMES_CAPTURED, value);
    check(value > captured, "capture resumes within two frames of the clock returning");
    read_register(FRAMES_INCOMPLETE, value);
    check(value > incomplete, "the pulled frame counts as incomplete");

    $display("tb_top: capture frozen");
    write_register(CONTROL, 32'h7);
    readouts_without_jobs("with capture frozen");
    $display("tb_top: jobs disabled");
    write_register(CONTROL, 32'h4);
    readouts_without_jobs("with JOB_ENABLE clear");
    write_register(CONTROL, 32'h5);
  endtask

  // C4: a job takes the face buffer of a readout that an ARP flood has
  // slowed down, and the readout ends with reason 1
  task automatic readout_abort();
    logic [63:0] words [$];
    logic [31:0] value, tag, aborts;
    realtime     answered;
    string       fault;
    int          data_words, sent;
    $display("tb_top: readout aborted by a job");
    read_register(READOUT_ABORTS, aborts);
    start_readout(1, 0, answered);
    while (host.stream_size(1, STREAM_FRAME) == 0 && $realtime - answered < 5.0e6) #500.0;
    sent = 0;
    while (host.stream_size(1, STREAM_FRAME) < FACE_WORDS + 2 && $realtime - answered < 8.0e6) begin
      logic [63:0] last;
      if (host.tx_lengths.size() < 4) begin
        host.build_arp_frame(16'd1, 48'hFFFF_FFFF_FFFF, host.client_mac[4], host.client_ip[4], 48'h0,
                             DEVICE_IP);
        host.queue_frame();
        sent++;
      end
      if (host.stream_size(1, STREAM_FRAME) != 0) begin
        last = host.stream_words[host.stream_words.size() - 1][63:0];
        if (word_type(last) == WORD_ABORT || word_type(last) == WORD_END) break;
      end
      #100.0;
    end
    host.wait_idle();
    #20000.0;
    host.arp_replies.delete();
    collect_readout(1, 100000.0, words);
    fault = readout_fault(words, 0, 1, tag, data_words);
    $display("tb_top: %0d ARP requests sent, the readout ended after %0d data words", sent, data_words);
    check(fault == "", {"C4: a job that needs the pinned face buffer aborts the readout with reason 1",
                        fault == "" ? "" : ": ", fault});
    read_register(READOUT_STATUS, value);
    check(value[8] && value[15:12] == 4'd1, $sformatf("READOUT_STATUS shows the abort and reason 1 (%h)", value));
    read_register(READOUT_ABORTS, value);
    check(value == aborts + 1, "READOUT_ABORTS counts the abort");
    run_readout(1, 0, "C4: the next face readout", 0.0, tag);
  endtask

  // reset a domain over UDP in mid-traffic, then access the registers as
  // soon as the reset sequence ends
  task automatic reset_domain(input int domain, input string name, input bit drop_response);
    logic [63:0] ops [32];
    logic [31:0] value, number;
    logic [15:0] flags;
    response_t   first, again;
    int unsigned bad_before, pulses, resets;
    bit          ok;
    $display("tb_top: %s reset alone in mid-traffic", name);
    bad_before = sink.bad_frames;
    pulses = soft_pulses;
    resets = domain_resets[domain];
    foreach (ops[i]) ops[i] = '0;
    ops[0] = op_write(SOFT_RESET, 32'(1) << domain);
    host.drop_responses[1] = drop_response;
    host.execute(1, 1, ops, first, ok);
    while (domain_resets[domain] == resets && $realtime < TIME_LIMIT) #100.0;
    while (domain_in_reset(domain) || `TB_RESETS.iso_req[domain]) #2.0;
    host.attempts[3] = 0;
    host.read(3, ID, value, flags);
    check(flags == 0 && value == 32'h4441_5631 && host.attempts[3] == 1,
          {"a register read sent as the ", name, " reset ends is answered at once"});
    #20000.0;
    check(ok && first.status == 0 && soft_pulses == pulses + 1 && domain_resets[domain] == resets + 1 &&
          host.attempts[1] == (drop_response ? 2 : 1),
          {"R10: the ", name, " reset over UDP is answered and happens once",
           drop_response ? ", its lost response fetched by a resend" : ""});
    host.resend(1);
    host.wait_response(1, first.sequence_number, 50000.0, again, ok);
    #20000.0;
    check(ok && again.results == first.results && soft_pulses == pulses + 1 &&
          domain_resets[domain] == resets + 1,
          {"R10: a resend of the ", name, " reset is answered from the store and resets nothing"});
    wait_face_frames(2, 4 * (3 * input_frame() + output_frame()), ok);
    check(ok, {"faces match the model again after the ", name, " reset"});
    check(sink.bad_frames == bad_before, {"no bad output frame across the ", name, " reset"});
  endtask

`include "tb/top_resets.svh"
`include "tb/top_conflicts.svh"
`include "tb/top_capture.svh"

  task automatic domain_resets_alone();
    logic [31:0] value;
    bit          done;
    reset_domain(0, "video-in", 0);
    reset_domain(1, "video-out", 0);
    do read_register(STATUS, value); while (!value[0] && $realtime < TIME_LIMIT);
    reset_domain(2, "SDRAM", 0);
    reset_domain(3, "core", 1);
    done = 0;
    fork
      begin
        requests_during_reset();
        done = 1;
      end
    join_none
    reset_domain(4, "RGMII receive", 1);
    wait (done);
    transmit_reset_during_readout();
  endtask

  // requests from another client while the receiver is reset
  task automatic requests_during_reset();
    logic [31:0] value;
    logic [15:0] flags;
    bit          same;
    same = 1;
    for (int i = 0; i < 8; i++) begin
      host.read(2, ID, value, flags);
      same &= flags == 0 && value == 32'h4441_5631;
    end
    check(same, "reads from a second client across the receive reset are all answered");
  endtask

  // the transmitter is reset while a readout streams
  task automatic transmit_reset_during_readout();
    logic [63:0] words [$];
    logic [31:0] tag;
    realtime     answered;
    string       fault;
    int          data_words;
    int unsigned cut_before, under_way_before, fcs_before;
    start_readout(2, 0, answered);
    while (host.stream_size(2, STREAM_FRAME) < 200 && $realtime - answered < 5.0e6) #500.0;
    cut_before = host.cut_frames;
    under_way_before = host.frames_at_reset;
    fcs_before = host.fcs_errors;
    reset_domain(5, "RGMII transmit", 1);
    collect_readout(2, 5.0e6, words);
    fault = readout_fault(words, 0, 4, tag, data_words);
    check(fault == "", {"the readout cut by the transmit reset ends with reason 4", fault == "" ? "" : ": ",
                        fault});
    // C17: the frame under way at the reset is cut short with a bad FCS, and no other frame is
    check(host.frames_at_reset - under_way_before == 1 && host.cut_frames - cut_before == 1 &&
          host.fcs_errors == fcs_before,
          $sformatf("C17: the frame under way at the transmit reset reaches the host cut short (%0d under way, %0d cut)",
                    host.frames_at_reset - under_way_before, host.cut_frames - cut_before));
    run_readout(2, 0, "the face readout after the transmit reset", 0.0, tag);
  endtask

  // sync edges and DE of every output frame not cut by a video-out reset
  task automatic check_output_timing();
    sink.report_timing();
    check(sink.timed_frames != 0 && sink.timing_errors == 0,
          $sformatf("VSYNC leads the first DE by %0d clocks and trails the last by %0d, on HSYNC edges, %0d lines wide (%0d frames, %0d differ)",
                    sink.VSYNC_TO_DE, sink.DE_TO_VSYNC, V_SYNC, sink.timed_frames, sink.timing_errors));
  endtask

  task automatic final_checks();
    $display("tb_top: final checks");
    check(memory.fence_errors == 0, "the output never reads a face word written after its frame began");
    check(sink.bad_frames == 0, "no output frame differs from the background or the model faces");
    check(sink.raster_errors == 0, "every output frame has the configured raster");
    check_output_timing();
    check(memory.errors == 0, "no SDRAM timing violation");
    check(unanswered == 0, $sformatf("every one of %0d register accesses was answered", register_accesses));
    check_capture_status();
    check(host.link_errors() == 0 && host.fcs_errors == 0,
          $sformatf("every frame from the device is well formed but for %0d cut by a transmit reset (C17)",
                    host.cut_frames));
    memory.report();
    host.report();
    $display("tb_top: %0d output frames (%0d background, %0d faces, %0d partial, %0d bad), %0d input frames",
             sink.frames, sink.background_frames, sink.face_frames, sink.partial_frames,
             sink.bad_frames, source.frames_sent);
  endtask

`include "tb/top_runs.svh"

`ifdef TB_RUN
  initial run_selected();
`else
  initial begin
    power_on();
    step = 1;
  end

  initial begin
    wait (step == 1);
    registers_over_udp();
    dropped_frames();
    step = 2;
  end

  initial begin
    wait (step == 2);
    repeats_and_clients();
    phy_management();
    step = 3;
  end

  initial begin
    wait (step == 3);
    first_job();
`ifndef TB_FULL
    step = 4;
`else
    step = 9;
`endif
  end

  initial begin
    wait (step == 4);
    readouts();
    trace_capture();
    step = 5;
  end

  initial begin
    wait (step == 5);
    trace_and_host_traffic();
    step = 6;
  end

  initial begin
    wait (step == 6);
    cable_pull();
    step = 7;
  end

  initial begin
    wait (step == 7);
    readout_abort();
    readout_conflicts();
    step = 8;
  end

  initial begin
    wait (step == 8);
    domain_resets_alone();
    reset_crossings();
    capture_buffer_in_status();
    step = 9;
  end

  initial begin
    wait (step == 9);
    final_checks();
    conclude();
  end
`endif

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
