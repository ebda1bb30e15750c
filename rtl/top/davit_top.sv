// davit-proto top level

module davit_top #(
  // source and face geometry
  parameter int W    = 1920,
  parameter int H    = 960,
  parameter int F    = 480,
  parameter int P    = 8,
  parameter int TW   = 16,
  parameter int TH   = 16,
  parameter int VACT = 1080,

  // output raster
  parameter int H_ACTIVE = 1920,
  parameter int H_FRONT  = 88,
  parameter int H_SYNC   = 44,
  parameter int H_BACK   = 148,
  parameter int V_ACTIVE = 1080,
  parameter int V_FRONT  = 4,
  parameter int V_SYNC   = 5,
  parameter int V_BACK   = 36,

  // reset controller, in 40 ns reference cycles
  parameter int RESET_HOLD_CYCLES    = 16,
  parameter int RESET_PULSE_CYCLES   = 16,
  parameter int CLOCK_STOP_CYCLES    = 16,
  parameter int CLOCK_RETURN_EDGES   = 1024,
  parameter int ISOLATE_LIMIT_CYCLES = 4096
) (
  input  logic        clk_ref_25,
  input  logic        btn_rst_n,

  input  logic        vin_clk,
  input  logic [15:0] vin_data,
  input  logic        vin_de,
  /* verilator lint_off UNUSEDSIGNAL */
  // capture frames on VSYNC and DE alone
  input  logic        vin_hsync,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        vin_vsync,

  input  logic        vout_osc,
  output logic        vout_clk,
  output logic [15:0] vout_data,
  output logic        vout_de,
  output logic        vout_hsync,
  output logic        vout_vsync,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  /* verilator lint_off UNUSEDSIGNAL */
  // receive data waits for the host port
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_rst_n
);

  localparam int FP = F + 2 * P;

  // clocks
  logic clk_sdram, clk_sdram_fwd, clk_core, clk_tx, clk_vin, clk_vout, clk_rx;
  logic pll_lock, vin_lock;

  clock_gen clocks (
    .clk_ref_25    (clk_ref_25),
    .vin_clk       (vin_clk),
    .clk_sdram     (clk_sdram),
    .clk_sdram_fwd (clk_sdram_fwd),
    .clk_core      (clk_core),
    .clk_tx        (clk_tx),
    .pll_lock      (pll_lock),
    .clk_vin       (clk_vin),
    .vin_lock      (vin_lock)
  );

  assign clk_vout = vout_osc;
  assign clk_rx   = rgmii_rxc;

  // resets and isolation
  logic       rst_ref, rst_vin, rst_vout, rst_sdram, rst_core, rst_tx, rst_rx;
  logic [5:0] iso_req;
  logic       soft_valid;
  logic [5:0] soft_mask;
  logic       vin_present, rx_present;
  logic       vin_lost_ref, core_vin_lost;

  // Isolation acknowledges. Each crossing answers the request of either
  // domain from its other side, so a crossing from S to D gives the pair
  // {answers S, driven by D} and {answers D, driven by S}. Domains are
  // numbered as in SOFT_RESET, and REF stands for clk_ref and the host port.
  localparam logic [2:0] VIN = 3'd0, VOUT = 3'd1, SDRAM = 3'd2, CORE = 3'd3, RX = 3'd4,
                         TX = 3'd5, REF = 3'd6;
  localparam int ACKS = 29;

  logic [4:0] iso_a_req, iso_a_ack, iso_b_ack;
  logic       iso_b_req;
  logic [1:0] capture_iso_ack, report_iso_ack, overflow_iso_ack;
  logic [1:0] finished_iso_ack, snapshot_iso_ack, underrun_iso_ack;
  logic       vin_lost_iso_ack;
  logic [5:0] host_iso_ack;
  logic [ACKS-1:0] iso_ack;

  assign iso_ack = {host_iso_ack, vin_lost_iso_ack,
                    underrun_iso_ack, snapshot_iso_ack, finished_iso_ack,
                    overflow_iso_ack, report_iso_ack, capture_iso_ack,
                    iso_b_ack, iso_a_ack};

  localparam logic [3*ACKS-1:0] ACK_RESET = {
    TX, RX, CORE, SDRAM, VOUT, VIN,
    CORE,
    VOUT, CORE,  VOUT, CORE,  CORE, VOUT,
    VIN, CORE,  VIN, CORE,  CORE, VIN,
    SDRAM, SDRAM, SDRAM, SDRAM, SDRAM,
    TX, CORE, CORE, VIN, VOUT
  };

  localparam logic [3*ACKS-1:0] ACK_LIVE = {
    REF, REF, REF, REF, REF, REF,
    REF,
    CORE, VOUT,  CORE, VOUT,  VOUT, CORE,
    CORE, VIN,  CORE, VIN,  VIN, CORE,
    TX, CORE, CORE, VIN, VOUT,
    SDRAM, SDRAM, SDRAM, SDRAM, SDRAM
  };

  // bridges, side A on the client and side B on the SDRAM
  assign iso_a_req = {iso_req[TX], iso_req[CORE], iso_req[CORE], iso_req[VIN], iso_req[VOUT]};
  assign iso_b_req = iso_req[SDRAM];

  // expiries of the isolation wait, read as ISO_TIMEOUTS
  logic [7:0] iso_timeouts;

  reset_control #(
    .HOLD_CYCLES    (RESET_HOLD_CYCLES),
    .PULSE_CYCLES   (RESET_PULSE_CYCLES),
    .STOP_CYCLES    (CLOCK_STOP_CYCLES),
    .RETURN_EDGES   (CLOCK_RETURN_EDGES),
    .ISOLATE_CYCLES (ISOLATE_LIMIT_CYCLES),
    .ACKS           (ACKS),
    .ACK_RESET      (ACK_RESET),
    .ACK_LIVE       (ACK_LIVE)
  ) resets (
    .clk_ref     (clk_ref_25),
    .button_n    (btn_rst_n),
    .pll_lock    (pll_lock),
    .vin_lock    (vin_lock),
    .rst_ref     (rst_ref),
    .domain_clk  ({clk_tx, clk_rx, clk_core, clk_sdram, clk_vout, clk_vin}),
    .domain_rst  ({rst_tx, rst_rx, rst_core, rst_sdram, rst_vout, rst_vin}),
    .soft_valid  (soft_valid),
    .soft_mask   (soft_mask),
    .iso_req      (iso_req),
    .iso_ack      (iso_ack),
    .iso_timeouts (iso_timeouts),
    .vin_clk_pin (vin_clk),
    .vin_present (vin_present),
    .rx_present  (rx_present),
    .vin_lost    (vin_lost_ref)
  );

  // video-in resets for FRAMES_INCOMPLETE
  // The reference domain is never reset alone, so its request stays low and
  // nothing waits for the answer.
  /* verilator lint_off PINCONNECTEMPTY */
  cdc_pulse vin_lost_crossing (
    .src_clk     (clk_ref_25),
    .src_rst     (rst_ref),
    .src_pulse   (vin_lost_ref),
    .dst_clk     (clk_core),
    .dst_rst     (rst_core),
    .dst_pulse   (core_vin_lost),
    .iso_src_req (1'b0),
    .iso_src_ack (),
    .iso_dst_req (iso_req[CORE]),
    .iso_dst_ack (vin_lost_iso_ack)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // declare the host-port links
  logic        host_reg_valid, host_reg_ready, host_reg_write;
  logic [15:0] host_reg_addr;
  logic [31:0] host_reg_wdata;
  logic        host_reg_rvalid, host_reg_error;
  logic [31:0] host_reg_rdata;
  logic        core_ctrl_en;

  logic        readout_run, readout_kind, readout_cancel;
  logic [1:0]  readout_buffer;
  logic [31:0] readout_tag, readout_words;
  logic [3:0]  readout_cancel_reason, readout_end_reason;
  logic        readout_end_toggle;
  logic        trace_valid, trace_ready;
  logic [63:0] trace_data;

  logic        host_cmd_valid, host_cmd_ready;
  logic [23:0] host_cmd_addr;
  logic [6:0]  host_cmd_count;
  logic [8:0]  host_cmd_stride;
  logic        host_rd_valid, host_rd_ready, host_rd_last;
  logic [31:0] host_rd_data;
  logic        host_abort;

  // SDRAM warm flag
  // The reference reset, at power-on or from the button, clears the flag, so
  // the controller's first initialization after it takes the power-up pause.
  // A reset of the SDRAM domain alone keeps the flag and skips the pause, so
  // no row stays open past tRAS.
  logic sdram_ready, sdram_ready_ref;
  logic sdram_warm;
  logic sdram_warm_local;

  cdc_sync #(.WIDTH(1)) sdram_ready_crossing (
    .clk (clk_ref_25),
    .rst (rst_ref),
    .d   (sdram_ready),
    .q   (sdram_ready_ref)
  );

  always_ff @(posedge clk_ref_25 or posedge rst_ref)
    if (rst_ref)              sdram_warm <= 1'b0;
    else if (sdram_ready_ref) sdram_warm <= 1'b1;

  cdc_sync #(.WIDTH(1)) sdram_warm_crossing (
    .clk (clk_sdram),
    .rst (1'b0),
    .d   (sdram_warm),
    .q   (sdram_warm_local)
  );

  // clock presence and video-in isolation for STATUS
  logic [1:0] core_present;
  logic       core_vin_isolated;

  cdc_sync #(.WIDTH(3)) presence_crossing (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({iso_req[VIN], rx_present, vin_present}),
    .q   ({core_vin_isolated, core_present})
  );

  // declare the memory ports

  logic        video_out_cmd_valid, video_out_cmd_ready;
  logic [23:0] video_out_cmd_addr;
  logic [6:0]  video_out_cmd_count;
  logic [8:0]  video_out_cmd_stride;
  logic        video_out_rd_valid, video_out_rd_ready;
  logic [31:0] video_out_rd_data;
  logic        video_out_abort;

  logic        video_in_cmd_valid, video_in_cmd_ready;
  logic [23:0] video_in_cmd_addr;
  logic [6:0]  video_in_cmd_count;
  logic [8:0]  video_in_cmd_stride;
  logic        video_in_wr_valid, video_in_wr_ready, video_in_wr_done;
  logic [31:0] video_in_wr_data;
  logic        video_in_abort;

  logic        tile_cmd_valid, tile_cmd_ready;
  logic [23:0] tile_cmd_addr;
  logic [6:0]  tile_cmd_count;
  logic [8:0]  tile_cmd_stride;
  logic        tile_rd_valid, tile_rd_ready, tile_rd_last;
  logic [63:0] tile_rd_data;
  logic        tile_abort;

  logic        face_cmd_valid, face_cmd_ready;
  logic [23:0] face_cmd_addr;
  logic [6:0]  face_cmd_count;
  logic [8:0]  face_cmd_stride;
  logic        face_wr_valid, face_wr_ready, face_wr_done;
  logic [63:0] face_wr_data;
  logic        face_abort;

  // capture video

  logic        capture_src_valid, capture_src_ready;
  logic [1:0]  capture_src_data;
  logic        capture_valid;
  logic [1:0]  capture_buffer;
  logic [1:0]  core_capture_buffer;

  value_publisher #(.WIDTH(2)) capture_publisher (
    .clk       (clk_core),
    .rst       (rst_core),
    .value     (core_capture_buffer),
    .src_valid (capture_src_valid),
    .src_ready (capture_src_ready),
    .src_data  (capture_src_data)
  );

  cdc_word #(.WIDTH(2)) capture_crossing (
    .src_clk     (clk_core),
    .src_rst     (rst_core),
    .src_valid   (capture_src_valid),
    .src_ready   (capture_src_ready),
    .src_data    (capture_src_data),
    .dst_clk     (clk_vin),
    .dst_rst     (rst_vin),
    .dst_valid   (capture_valid),
    .dst_data    (capture_buffer),
    .iso_src_req (iso_req[CORE]),
    .iso_src_ack (capture_iso_ack[1]),
    .iso_dst_req (iso_req[VIN]),
    .iso_dst_ack (capture_iso_ack[0])
  );

  logic        report_valid, report_ready;
  logic [10:0] report_data;
  logic [15:0] overflows;
  logic [1:0]  capture_now;
  logic        core_report_valid;
  logic [10:0] core_report_data;

  vin_capture #(
    .W    (W),
    .H    (H),
    .TW   (TW),
    .TH   (TH),
    .VACT (VACT)
  ) capture (
    .clk          (clk_vin),
    .rst          (rst_vin),
    .vin_data     (vin_data),
    .vin_de       (vin_de),
    .vin_vsync    (vin_vsync),
    .buffer_valid (capture_valid),
    .buffer_id    (capture_buffer),
    .report_valid (report_valid),
    .report_ready (report_ready),
    .report_data  (report_data),
    .overflows    (overflows),
    .capture_now  (capture_now),
    .cmd_valid    (video_in_cmd_valid),
    .cmd_ready    (video_in_cmd_ready),
    .cmd_addr     (video_in_cmd_addr),
    .cmd_count    (video_in_cmd_count),
    .cmd_stride   (video_in_cmd_stride),
    .wr_valid     (video_in_wr_valid),
    .wr_ready     (video_in_wr_ready),
    .wr_data      (video_in_wr_data),
    .wr_done      (video_in_wr_done),
    .abort        (video_in_abort)
  );

  cdc_word #(.WIDTH(11)) report_crossing (
    .src_clk     (clk_vin),
    .src_rst     (rst_vin),
    .src_valid   (report_valid),
    .src_ready   (report_ready),
    .src_data    (report_data),
    .dst_clk     (clk_core),
    .dst_rst     (rst_core),
    .dst_valid   (core_report_valid),
    .dst_data    (core_report_data),
    .iso_src_req (iso_req[VIN]),
    .iso_src_ack (report_iso_ack[1]),
    .iso_dst_req (iso_req[CORE]),
    .iso_dst_ack (report_iso_ack[0])
  );

  // overflow count for the register file and the buffer being captured for STATUS
  logic        overflow_src_valid, overflow_src_ready;
  logic [17:0] overflow_src_data;
  logic        core_overflow_valid;
  logic [17:0] core_overflow_data;
  logic [15:0] core_overflows;
  logic [1:0]  core_capture_now;

  value_publisher #(.WIDTH(18)) overflow_publisher (
    .clk       (clk_vin),
    .rst       (rst_vin),
    .value     ({capture_now, overflows}),
    .src_valid (overflow_src_valid),
    .src_ready (overflow_src_ready),
    .src_data  (overflow_src_data)
  );

  cdc_word #(.WIDTH(18)) overflow_crossing (
    .src_clk     (clk_vin),
    .src_rst     (rst_vin),
    .src_valid   (overflow_src_valid),
    .src_ready   (overflow_src_ready),
    .src_data    (overflow_src_data),
    .dst_clk     (clk_core),
    .dst_rst     (rst_core),
    .dst_valid   (core_overflow_valid),
    .dst_data    (core_overflow_data),
    .iso_src_req (iso_req[VIN]),
    .iso_src_ack (overflow_iso_ack[1]),
    .iso_dst_req (iso_req[CORE]),
    .iso_dst_ack (overflow_iso_ack[0])
  );

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      core_overflows   <= '0;
      core_capture_now <= 2'd3;
    end else begin
      if (core_overflow_valid) begin
        core_overflows   <= core_overflow_data[15:0];
        core_capture_now <= core_overflow_data[17:16];
      end

      // The crossing stays closed through a video-in reset, so the video-in
      // side cannot send 3 for the frame that the reset or a lost clock cut.
      // Drop the buffer while the clock is absent or video in is isolated.
      if (!core_present[0] || core_vin_isolated)
        core_capture_now <= 2'd3;
    end

  // drive video out

  logic        finished_src_valid, finished_src_ready;
  logic [1:0]  finished_src_data;
  logic        finished_valid;
  logic [1:0]  finished_data;
  logic [1:0]  core_finished;

  value_publisher #(.WIDTH(2)) finished_publisher (
    .clk       (clk_core),
    .rst       (rst_core),
    .value     (core_finished),
    .src_valid (finished_src_valid),
    .src_ready (finished_src_ready),
    .src_data  (finished_src_data)
  );

  cdc_word #(.WIDTH(2)) finished_crossing (
    .src_clk     (clk_core),
    .src_rst     (rst_core),
    .src_valid   (finished_src_valid),
    .src_ready   (finished_src_ready),
    .src_data    (finished_src_data),
    .dst_clk     (clk_vout),
    .dst_rst     (rst_vout),
    .dst_valid   (finished_valid),
    .dst_data    (finished_data),
    .iso_src_req (iso_req[CORE]),
    .iso_src_ack (finished_iso_ack[1]),
    .iso_dst_req (iso_req[VOUT]),
    .iso_dst_ack (finished_iso_ack[0])
  );

  logic        snapshot_valid, snapshot_ready;
  logic [22:0] snapshot_data;
  logic        core_snapshot_valid;
  logic [22:0] core_snapshot_data;
  logic [15:0] underruns;

  vout_raster #(
    .H_ACTIVE (H_ACTIVE),
    .H_FRONT  (H_FRONT),
    .H_SYNC   (H_SYNC),
    .H_BACK   (H_BACK),
    .V_ACTIVE (V_ACTIVE),
    .V_FRONT  (V_FRONT),
    .V_SYNC   (V_SYNC),
    .V_BACK   (V_BACK),
    .FP       (FP)
  ) raster (
    .clk            (clk_vout),
    .rst            (rst_vout),
    .vout_clk       (vout_clk),
    .vout_data      (vout_data),
    .vout_de        (vout_de),
    .vout_hsync     (vout_hsync),
    .vout_vsync     (vout_vsync),
    .finished_valid (finished_valid),
    .finished_data  (finished_data),
    .snapshot_valid (snapshot_valid),
    .snapshot_ready (snapshot_ready),
    .snapshot_data  (snapshot_data),
    .underruns      (underruns),
    .cmd_valid      (video_out_cmd_valid),
    .cmd_ready      (video_out_cmd_ready),
    .cmd_addr       (video_out_cmd_addr),
    .cmd_count      (video_out_cmd_count),
    .cmd_stride     (video_out_cmd_stride),
    .rd_valid       (video_out_rd_valid),
    .rd_ready       (video_out_rd_ready),
    .rd_data        (video_out_rd_data),
    .abort          (video_out_abort)
  );

  cdc_word #(.WIDTH(23)) snapshot_crossing (
    .src_clk     (clk_vout),
    .src_rst     (rst_vout),
    .src_valid   (snapshot_valid),
    .src_ready   (snapshot_ready),
    .src_data    (snapshot_data),
    .dst_clk     (clk_core),
    .dst_rst     (rst_core),
    .dst_valid   (core_snapshot_valid),
    .dst_data    (core_snapshot_data),
    .iso_src_req (iso_req[VOUT]),
    .iso_src_ack (snapshot_iso_ack[1]),
    .iso_dst_req (iso_req[CORE]),
    .iso_dst_ack (snapshot_iso_ack[0])
  );

  // underrun count for the register file
  logic        underrun_src_valid, underrun_src_ready;
  logic [15:0] underrun_src_data;
  logic        core_underrun_valid;
  logic [15:0] core_underrun_data, core_underruns;

  value_publisher #(.WIDTH(16)) underrun_publisher (
    .clk       (clk_vout),
    .rst       (rst_vout),
    .value     (underruns),
    .src_valid (underrun_src_valid),
    .src_ready (underrun_src_ready),
    .src_data  (underrun_src_data)
  );

  cdc_word #(.WIDTH(16)) underrun_crossing (
    .src_clk     (clk_vout),
    .src_rst     (rst_vout),
    .src_valid   (underrun_src_valid),
    .src_ready   (underrun_src_ready),
    .src_data    (underrun_src_data),
    .dst_clk     (clk_core),
    .dst_rst     (rst_core),
    .dst_valid   (core_underrun_valid),
    .dst_data    (core_underrun_data),
    .iso_src_req (iso_req[VOUT]),
    .iso_src_ack (underrun_iso_ack[1]),
    .iso_dst_req (iso_req[CORE]),
    .iso_dst_ack (underrun_iso_ack[0])
  );

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)                 core_underruns <= '0;
    else if (core_underrun_valid) core_underruns <= core_underrun_data;

  // instantiate the core

  // Outputs that a client does not use are left open.
  /* verilator lint_off PINCONNECTEMPTY */
  core_top #(
    .W        (W),
    .H        (H),
    .F        (F),
    .P        (P),
    .TW       (TW),
    .TH       (TH),
    .V_ACTIVE (V_ACTIVE)
  ) core (
    .clk_core          (clk_core),
    .rst_core          (rst_core),

    .reg_valid         (host_reg_valid),
    .reg_ready         (host_reg_ready),
    .reg_write         (host_reg_write),
    .reg_addr          (host_reg_addr),
    .reg_wdata         (host_reg_wdata),
    .reg_rvalid        (host_reg_rvalid),
    .reg_rdata         (host_reg_rdata),
    .reg_error         (host_reg_error),

    .tile_cmd_valid    (tile_cmd_valid),
    .tile_cmd_ready    (tile_cmd_ready),
    .tile_cmd_addr     (tile_cmd_addr),
    .tile_cmd_count    (tile_cmd_count),
    .tile_cmd_stride   (tile_cmd_stride),
    .tile_rd_valid     (tile_rd_valid),
    .tile_rd_ready     (tile_rd_ready),
    .tile_rd_data      (tile_rd_data),
    .tile_rd_last      (tile_rd_last),
    .tile_abort        (tile_abort),

    .face_cmd_valid    (face_cmd_valid),
    .face_cmd_ready    (face_cmd_ready),
    .face_cmd_addr     (face_cmd_addr),
    .face_cmd_count    (face_cmd_count),
    .face_cmd_stride   (face_cmd_stride),
    .face_wr_valid     (face_wr_valid),
    .face_wr_ready     (face_wr_ready),
    .face_wr_data      (face_wr_data),
    .face_wr_done      (face_wr_done),
    .face_abort        (face_abort),

    .capture_buffer    (core_capture_buffer),
    .frame_valid       (core_report_valid),
    .vin_lost          (core_vin_lost),
    .frame_complete    (core_report_data[10]),
    .frame_buffer      (core_report_data[9:8]),
    .frame_number      (core_report_data[7:0]),

    .disp_valid        (core_snapshot_valid),
    .disp_frame        (core_snapshot_data[22:15]),
    .disp_line         (core_snapshot_data[14:4]),
    .disp_shown_valid  (core_snapshot_data[3]),
    .disp_shown        (core_snapshot_data[2]),
    .disp_taken_valid  (core_snapshot_data[1]),
    .disp_taken        (core_snapshot_data[0]),
    .finished_any      (core_finished[1]),
    .finished_buffer   (core_finished[0]),

    .vin_clock_present (core_present[0]),
    .rx_clock_present  (core_present[1]),
    .vout_underflows   (core_underruns),
    .vin_overflows     (core_overflows),
    .vin_capture_now   (core_capture_now),

    .core_readout_run           (readout_run),
    .core_readout_kind          (readout_kind),
    .core_readout_buffer        (readout_buffer),
    .core_readout_tag           (readout_tag),
    .core_readout_cancel        (readout_cancel),
    .core_readout_cancel_reason (readout_cancel_reason),
    .core_readout_end_toggle    (readout_end_toggle),
    .core_readout_end_reason    (readout_end_reason),
    .core_readout_words         (readout_words),
    .trace_valid                (trace_valid),
    .trace_ready                (trace_ready),
    .trace_data                 (trace_data),

    .clk_ctrl          (),
    .ctrl_en           (core_ctrl_en)
  );

  // instantiate the SDRAM subsystem

  sdram_subsystem memory (
    .clk_sdram            (clk_sdram),
    .clk_sdram_fwd        (clk_sdram_fwd),
    .rst_sdram            (rst_sdram),
    .init_done            (sdram_ready),
    .warm_start           (sdram_warm_local),

    .iso_a_req            (iso_a_req),
    .iso_a_ack            (iso_a_ack),
    .iso_b_req            (iso_b_req),
    .iso_b_ack            (iso_b_ack),

    .clk_vout             (clk_vout),
    .rst_vout             (rst_vout),
    .video_out_cmd_valid  (video_out_cmd_valid),
    .video_out_cmd_ready  (video_out_cmd_ready),
    .video_out_cmd_addr   (video_out_cmd_addr),
    .video_out_cmd_count  (video_out_cmd_count),
    .video_out_cmd_stride (video_out_cmd_stride),
    .video_out_rd_valid   (video_out_rd_valid),
    .video_out_rd_ready   (video_out_rd_ready),
    .video_out_rd_data    (video_out_rd_data),
    .video_out_rd_last    (),
    .video_out_abort      (video_out_abort),

    .clk_vin              (clk_vin),
    .rst_vin              (rst_vin),
    .video_in_cmd_valid   (video_in_cmd_valid),
    .video_in_cmd_ready   (video_in_cmd_ready),
    .video_in_cmd_addr    (video_in_cmd_addr),
    .video_in_cmd_count   (video_in_cmd_count),
    .video_in_cmd_stride  (video_in_cmd_stride),
    .video_in_wr_valid    (video_in_wr_valid),
    .video_in_wr_ready    (video_in_wr_ready),
    .video_in_wr_data     (video_in_wr_data),
    .video_in_wr_done     (video_in_wr_done),
    .video_in_abort       (video_in_abort),

    .clk_core             (clk_core),
    .rst_core             (rst_core),
    .tile_cmd_valid       (tile_cmd_valid),
    .tile_cmd_ready       (tile_cmd_ready),
    .tile_cmd_addr        (tile_cmd_addr),
    .tile_cmd_count       (tile_cmd_count),
    .tile_cmd_stride      (tile_cmd_stride),
    .tile_rd_valid        (tile_rd_valid),
    .tile_rd_ready        (tile_rd_ready),
    .tile_rd_data         (tile_rd_data),
    .tile_rd_last         (tile_rd_last),
    .tile_abort           (tile_abort),
    .face_cmd_valid       (face_cmd_valid),
    .face_cmd_ready       (face_cmd_ready),
    .face_cmd_addr        (face_cmd_addr),
    .face_cmd_count       (face_cmd_count),
    .face_cmd_stride      (face_cmd_stride),
    .face_wr_valid        (face_wr_valid),
    .face_wr_ready        (face_wr_ready),
    .face_wr_data         (face_wr_data),
    .face_wr_done         (face_wr_done),
    .face_abort           (face_abort),

    .clk_tx               (clk_tx),
    .rst_tx               (rst_tx),
    .host_cmd_valid       (host_cmd_valid),
    .host_cmd_ready       (host_cmd_ready),
    .host_cmd_addr        (host_cmd_addr),
    .host_cmd_count       (host_cmd_count),
    .host_cmd_stride      (host_cmd_stride),
    .host_rd_valid        (host_rd_valid),
    .host_rd_ready        (host_rd_ready),
    .host_rd_data         (host_rd_data),
    .host_rd_last         (host_rd_last),
    .host_abort           (host_abort),

    .sdram_clk            (sdram_clk),
    .sdram_cke            (sdram_cke),
    .sdram_cs_n           (sdram_cs_n),
    .sdram_ras_n          (sdram_ras_n),
    .sdram_cas_n          (sdram_cas_n),
    .sdram_we_n           (sdram_we_n),
    .sdram_ba             (sdram_ba),
    .sdram_a              (sdram_a),
    .sdram_dqm            (sdram_dqm),
    .sdram_dq             (sdram_dq)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // instantiate the host port

  logic mdc, mdio_out, mdio_oe, mdio_in, phy_reset_n;

  host_port #(
    .W  (W),
    .H  (H),
    .FP (FP)
  ) host (
    .clk_ref                    (clk_ref_25),
    .rst_ref                    (rst_ref),
    .clk_rx                     (clk_rx),
    .rst_rx                     (rst_rx),
    .clk_tx                     (clk_tx),
    .rst_tx                     (rst_tx),
    .clk_core                   (clk_core),
    .rst_core                   (rst_core),
    .ctrl_en                    (core_ctrl_en),

    .rgmii_rx_ctl               (rgmii_rx_ctl),
    .rgmii_rxd                  (rgmii_rxd),
    .rgmii_txc                  (rgmii_txc),
    .rgmii_tx_ctl               (rgmii_tx_ctl),
    .rgmii_txd                  (rgmii_txd),
    .phy_mdc                    (mdc),
    .mdio_out                   (mdio_out),
    .mdio_oe                    (mdio_oe),
    .mdio_in                    (mdio_in),
    .phy_rst_n                  (phy_reset_n),

    .reg_valid                  (host_reg_valid),
    .reg_ready                  (host_reg_ready),
    .reg_write                  (host_reg_write),
    .reg_addr                   (host_reg_addr),
    .reg_wdata                  (host_reg_wdata),
    .reg_rvalid                 (host_reg_rvalid),
    .reg_rdata                  (host_reg_rdata),
    .reg_error                  (host_reg_error),

    .core_readout_run           (readout_run),
    .core_readout_kind          (readout_kind),
    .core_readout_buffer        (readout_buffer),
    .core_readout_tag           (readout_tag),
    .core_readout_cancel        (readout_cancel),
    .core_readout_cancel_reason (readout_cancel_reason),
    .core_readout_end_toggle    (readout_end_toggle),
    .core_readout_end_reason    (readout_end_reason),
    .core_readout_words         (readout_words),
    .trace_valid                (trace_valid),
    .trace_ready                (trace_ready),
    .trace_data                 (trace_data),

    .host_cmd_valid             (host_cmd_valid),
    .host_cmd_ready             (host_cmd_ready),
    .host_cmd_addr              (host_cmd_addr),
    .host_cmd_count             (host_cmd_count),
    .host_cmd_stride            (host_cmd_stride),
    .host_rd_valid              (host_rd_valid),
    .host_rd_ready              (host_rd_ready),
    .host_rd_data               (host_rd_data),
    .host_rd_last               (host_rd_last),
    .host_abort                 (host_abort),

    .soft_valid                 (soft_valid),
    .soft_mask                  (soft_mask),
    .iso_req                    (iso_req),
    .iso_ack                    (host_iso_ack),
    .iso_timeouts               (iso_timeouts)
  );

  // register the management pins in their I/O cells
  io_output_reg #(.WIDTH(2)) management_pins (
    .clk (clk_ref_25),
    .d   ({phy_reset_n, mdc}),
    .pad ({phy_rst_n, phy_mdc})
  );

  io_bidir_reg mdio_pin (
    .clk     (clk_ref_25),
    .out     (mdio_out),
    .enable  (mdio_oe),
    .in      (mdio_in),
    .pad     (phy_mdio)
  );

endmodule
