// Subsystem core

module core_top #(
  parameter int W        = 1920,
  parameter int H        = 960,
  parameter int F        = 480,
  parameter int P        = 8,
  parameter int TW       = 16,
  parameter int TH       = 16,
  parameter int V_ACTIVE = 1080
) (
  input  logic        clk_core,
  input  logic        rst_core,
  output logic        clk_ctrl,
  output logic        ctrl_en,

  input  logic        reg_valid,
  output logic        reg_ready,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_rvalid,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        tile_cmd_valid,
  input  logic        tile_cmd_ready,
  output logic [23:0] tile_cmd_addr,
  output logic [6:0]  tile_cmd_count,
  output logic [8:0]  tile_cmd_stride,
  input  logic        tile_rd_valid,
  output logic        tile_rd_ready,
  input  logic [63:0] tile_rd_data,
  input  logic        tile_rd_last,
  input  logic        tile_abort,

  output logic        face_cmd_valid,
  input  logic        face_cmd_ready,
  output logic [23:0] face_cmd_addr,
  output logic [6:0]  face_cmd_count,
  output logic [8:0]  face_cmd_stride,
  output logic        face_wr_valid,
  input  logic        face_wr_ready,
  output logic [63:0] face_wr_data,
  input  logic        face_wr_done,
  input  logic        face_abort,

  output logic [1:0]  capture_buffer,
  input  logic        frame_valid,
  input  logic        vin_lost,
  input  logic        frame_complete,
  input  logic [1:0]  frame_buffer,
  input  logic [7:0]  frame_number,
  /* verilator lint_off UNUSEDSIGNAL */
  // the core does not use the snapshot frame count
  input  logic [7:0]  disp_frame,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        disp_valid,
  input  logic [10:0] disp_line,
  input  logic        disp_shown_valid,
  input  logic        disp_shown,
  input  logic        disp_taken_valid,
  input  logic        disp_taken,
  output logic        finished_any,
  output logic        finished_buffer,

  input  logic        vin_clock_present,
  input  logic        rx_clock_present,
  input  logic [15:0] vout_underflows,
  input  logic [15:0] vin_overflows,
  input  logic [1:0]  vin_capture_now,

  output logic        core_readout_run,
  output logic        core_readout_kind,
  output logic [1:0]  core_readout_buffer,
  output logic [31:0] core_readout_tag,
  output logic        core_readout_cancel,
  output logic [3:0]  core_readout_cancel_reason,
  input  logic        core_readout_end_toggle,
  input  logic [3:0]  core_readout_end_reason,
  input  logic [31:0] core_readout_words,

  output logic        trace_valid,
  input  logic        trace_ready,
  output logic [63:0] trace_data
);

  localparam int          FP         = F + 2 * P;
  localparam int          LAYOUT_TOP = (V_ACTIVE - 2 * FP) / 2;

  // Control clock
  cell_clock_div2 u_divider (
    .clk_in   (clk_core),
    .rst      (rst_core),
    .clk_ctrl (clk_ctrl),
    .ctrl_en  (ctrl_en)
  );

  // Register file
  logic         job_enable, capture_freeze, block_order, spacing;
  logic [17:0]  cq;
  logic [971:0] face_m;
  logic         readout_start_face, readout_start_source, readout_stop;
  logic [10:0]  status;
  logic [31:0]  job_count, job_aborts, trigger_drops, frames_captured, frames_incomplete, job_cycles;
  logic         job_end;
  logic [3:0][31:0] lane_misses;
  logic [31:0]  l2_hits, tile_reads, l2_merges, packer_stalls, scan_wait;
  logic [15:0]  readout_status;
  logic [31:0]  readout_aborts, readout_tag;
  logic         trace_enable, trace_arm, trace_disarm, trace_force, trace_readout_start, trace_edge;
  logic [15:0]  trace_groups, trace_events;
  logic [10:0]  trace_post;
  logic [143:0] trace_mask, trace_value;
  logic [31:0]  trace_status;

  regfile u_regfile (
    .clk_ctrl             (clk_ctrl),
    .ctrl_en              (ctrl_en),
    .rst                  (rst_core),
    .reg_valid            (reg_valid),
    .reg_ready            (reg_ready),
    .reg_write            (reg_write),
    .reg_addr             (reg_addr),
    .reg_wdata            (reg_wdata),
    .reg_rvalid           (reg_rvalid),
    .reg_rdata            (reg_rdata),
    .reg_error            (reg_error),
    .job_enable           (job_enable),
    .capture_freeze       (capture_freeze),
    .block_order          (block_order),
    .spacing              (spacing),
    .trace_enable         (trace_enable),
    .cq                   (cq),
    .face_m               (face_m),
    .readout_start_face   (readout_start_face),
    .readout_start_source (readout_start_source),
    .readout_stop         (readout_stop),
    .status               (status),
    .job_count            (job_count),
    .job_aborts           (job_aborts),
    .trigger_drops        (trigger_drops),
    .frames_captured      (frames_captured),
    .frames_incomplete    (frames_incomplete),
    .job_cycles           (job_cycles),
    .vout_underflows      (vout_underflows),
    .vin_overflows        (vin_overflows),
    .job_end              (job_end),
    .lane_misses          (lane_misses),
    .l2_hits              (l2_hits),
    .tile_reads           (tile_reads),
    .l2_merges            (l2_merges),
    .packer_stalls        (packer_stalls),
    .scan_wait            (scan_wait),
    .readout_status       (readout_status),
    .readout_words        (core_readout_words),
    .readout_aborts       (readout_aborts),
    .readout_tag          (readout_tag),
    .trace_arm            (trace_arm),
    .trace_disarm         (trace_disarm),
    .trace_force          (trace_force),
    .trace_readout_start  (trace_readout_start),
    .trace_edge           (trace_edge),
    .trace_groups         (trace_groups),
    .trace_events         (trace_events),
    .trace_post           (trace_post),
    .trace_mask           (trace_mask),
    .trace_value          (trace_value),
    .trace_status         (trace_status)
  );

  // Turn frame reports into a toggle for the control clock
  logic       frame_toggle;
  logic       frame_complete_held;
  logic [1:0] frame_buffer_held;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      frame_toggle        <= 1'b0;
      frame_complete_held <= 1'b0;
      frame_buffer_held   <= '0;
    end else if (frame_valid) begin
      frame_toggle        <= ~frame_toggle;
      frame_complete_held <= frame_complete;
      frame_buffer_held   <= frame_buffer;
    end
  end

  // Turn video-in resets into a toggle as well
  logic lost_toggle;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)      lost_toggle <= 1'b0;
    else if (vin_lost) lost_toggle <= ~lost_toggle;

  // Job control
  logic       job_run, job_abort, job_face_buf;
  logic [1:0] job_source_buf;
  logic       pack_idle, pack_done;
  logic       port_abort;
  logic       readout_cancel;
  logic [3:0] readout_cancel_reason;

  job_control u_job_control (
    .clk_ctrl              (clk_ctrl),
    .ctrl_en               (ctrl_en),
    .rst                   (rst_core),
    .job_enable            (job_enable),
    .capture_freeze        (capture_freeze),
    .vin_clock_present     (vin_clock_present),
    .rx_clock_present      (rx_clock_present),
    .frame_toggle          (frame_toggle),
    .lost_toggle           (lost_toggle),
    .frame_complete        (frame_complete_held),
    .frame_buffer          (frame_buffer_held),
    .capture_buffer        (capture_buffer),
    .capture_now           (vin_capture_now),
    .job_run               (job_run),
    .job_abort             (job_abort),
    .job_end               (job_end),
    .job_face_buf          (job_face_buf),
    .job_source_buf        (job_source_buf),
    .pack_idle             (pack_idle),
    .pack_done             (pack_done),
    .port_abort            (port_abort),
    .ports_ready           (tile_cmd_ready && face_cmd_ready),
    .finished_any          (finished_any),
    .finished_buffer       (finished_buffer),
    .status                (status),
    .job_count             (job_count),
    .job_aborts            (job_aborts),
    .trigger_drops         (trigger_drops),
    .frames_captured       (frames_captured),
    .frames_incomplete     (frames_incomplete),
    .job_cycles            (job_cycles),
    .readout_start_face    (readout_start_face),
    .readout_start_source  (readout_start_source),
    .readout_stop          (readout_stop),
    .readout_end_toggle    (core_readout_end_toggle),
    .readout_end_reason    (core_readout_end_reason),
    .readout_cancel        (readout_cancel),
    .readout_cancel_reason (readout_cancel_reason),
    .readout_status        (readout_status),
    .readout_tag           (readout_tag),
    .readout_aborts        (readout_aborts)
  );

  // Register the readout state for the host port
  // The host port synchronizes these levels, so each must come straight from a flop. State 2 of
  // READOUT_STATUS covers both the running and the cancelling readout.
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      core_readout_run           <= 1'b0;
      core_readout_kind          <= 1'b0;
      core_readout_buffer        <= '0;
      core_readout_tag           <= '0;
      core_readout_cancel        <= 1'b0;
      core_readout_cancel_reason <= '0;
    end else begin
      core_readout_run           <= readout_status[1:0] == 2'd2;
      core_readout_kind          <= readout_status[2];
      core_readout_buffer        <= readout_status[5:4];
      core_readout_tag           <= readout_tag;
      core_readout_cancel        <= readout_cancel;
      core_readout_cancel_reason <= readout_cancel_reason;
    end
  end

  // Derive the job start pulse
  logic job_run_seen;
  logic job_start;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) job_run_seen <= 1'b0;
    else          job_run_seen <= job_run;
  end

  assign job_start = job_run && !job_run_seen;

  // Hold a port abort until the job is stopped
  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) port_abort <= 1'b0;
    else          port_abort <= job_run && (port_abort || tile_abort || face_abort);
  end

  // Lanes
  logic [3:0]        miss_valid, miss_ready;
  logic [3:0][6:0]   miss_tx;
  logic [3:0][5:0]   miss_ty, miss_line;
  logic [3:0]        fill_valid, fill_last, fill_abort;
  logic [3:0][5:0]   fill_line, fill_beat;
  logic [3:0][63:0]  fill_data;
  logic [3:0]        out_valid, out_ready;
  logic [3:0][2:0]   out_face;
  logic [3:0][4:0]   out_brow, out_bcol;
  logic [3:0][6:0]   out_index;
  logic [3:0][31:0]  out_data;
  logic [15:0][35:0] probes;

  // Lane skew limit
  // A lane starts its block m only after every lane with blocks left has
  // started its block m - 2, so the lanes share the L2 working set.
  logic [3:0]        block_go, block_taken, block_pending;
  logic [3:0][10:0]  blocks_started;

  always_ff @(posedge clk_core or posedge rst_core) begin
    if (rst_core) begin
      blocks_started <= '0;
      block_go       <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (job_start)              blocks_started[lane] <= '0;
        else if (block_taken[lane]) blocks_started[lane] <= blocks_started[lane] + 11'd1;

        block_go[lane] <= 1'b1;
        for (int other = 0; other < 4; other++)
          if (block_pending[other] && blocks_started[other] + 11'd1 < blocks_started[lane])
            block_go[lane] <= 1'b0;
      end
    end
  end

  // load the face matrices of the job into every lane
  logic         matrix_write;
  logic [2:0]   matrix_face;
  logic [161:0] matrix_data;

  face_matrix_loader u_matrix_loader (
    .clk          (clk_core),
    .rst          (rst_core),
    .job_start    (job_start),
    .cfg_face_m   (face_m),
    .matrix_write (matrix_write),
    .matrix_face  (matrix_face),
    .matrix_data  (matrix_data)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic              pix_valid, pix_ready, pix_last;
    logic [2:0]        pix_face;
    logic [8:0]        pix_i, pix_j;
    logic [19:0]       pix_u, pix_v;
    logic [15:0]       pix_step;
    logic [1:0]        pix_ntap_log2;
    logic              req_valid, req_ready, rsp_valid, rsp_ready;
    logic [9:0]        req_col, req_row;
    logic [127:0]      rsp_data;
    logic              l1_lookup, l1_hit, l1_stall;

    map_lane #(.LANE(lane), .W(W), .H(H), .F(F), .P(P)) u_map (
      .clk             (clk_core),
      .rst             (rst_core),
      .job_start       (job_start),
      .job_abort       (job_abort),
      .matrix_write    (matrix_write),
      .matrix_face     (matrix_face),
      .matrix_data     (matrix_data),
      .cfg_cq          (cq),
      .cfg_spacing     (spacing),
      .cfg_block_order (block_order),
      .block_go        (block_go[lane]),
      .block_taken     (block_taken[lane]),
      .block_pending   (block_pending[lane]),
      .pix_valid       (pix_valid),
      .pix_ready       (pix_ready),
      .pix_face        (pix_face),
      .pix_i           (pix_i),
      .pix_j           (pix_j),
      .pix_u           (pix_u),
      .pix_v           (pix_v),
      .pix_step        (pix_step),
      .pix_ntap_log2   (pix_ntap_log2),
      .pix_last        (pix_last)
    );

    aniso_filter #(.W(W), .H(H)) u_filter (
      .clk           (clk_core),
      .rst           (rst_core),
      .job_start     (job_start),
      .job_abort     (job_abort),
      .pix_valid     (pix_valid),
      .pix_ready     (pix_ready),
      .pix_face      (pix_face),
      .pix_i         (pix_i),
      .pix_j         (pix_j),
      .pix_u         (pix_u),
      .pix_v         (pix_v),
      .pix_step      (pix_step),
      .pix_ntap_log2 (pix_ntap_log2),
      .pix_last      (pix_last),
      .req_valid     (req_valid),
      .req_ready     (req_ready),
      .req_col       (req_col),
      .req_row       (req_row),
      .rsp_valid     (rsp_valid),
      .rsp_ready     (rsp_ready),
      .rsp_data      (rsp_data),
      .out_valid     (out_valid[lane]),
      .out_ready     (out_ready[lane]),
      .out_face      (out_face[lane]),
      .out_brow      (out_brow[lane]),
      .out_bcol      (out_bcol[lane]),
      .out_index     (out_index[lane]),
      .out_data      (out_data[lane])
    );

    texel_cache #(.W(W), .H(H), .TW(TW), .TH(TH)) u_cache (
      .clk          (clk_core),
      .rst          (rst_core),
      .job_start    (job_start),
      .req_valid    (req_valid),
      .req_ready    (req_ready),
      .req_col      (req_col),
      .req_row      (req_row),
      .rsp_valid    (rsp_valid),
      .rsp_ready    (rsp_ready),
      .rsp_data     (rsp_data),
      .miss_valid   (miss_valid[lane]),
      .miss_ready   (miss_ready[lane]),
      .miss_tx      (miss_tx[lane]),
      .miss_ty      (miss_ty[lane]),
      .miss_line    (miss_line[lane]),
      .fill_valid   (fill_valid[lane]),
      .fill_line    (fill_line[lane]),
      .fill_beat    (fill_beat[lane]),
      .fill_data    (fill_data[lane]),
      .fill_last    (fill_last[lane]),
      .fill_abort   (fill_abort[lane]),
      .miss_count   (lane_misses[lane]),
      .trace_lookup (l1_lookup),
      .trace_hit    (l1_hit),
      .trace_stall  (l1_stall)
    );

    // Register the lane probe
    // The L1 taps are flops inside the cache already, so they join the probe as they are.
    logic [26:0] probe_pixel;
    logic [5:0]  probe_ports;

    always_ff @(posedge clk_core) begin
      probe_pixel <= {req_ready, req_valid, pix_ready, pix_valid, pix_ntap_log2, pix_face, pix_i, pix_j};
      probe_ports <= {out_ready[lane], out_valid[lane], rsp_valid, fill_valid[lane], miss_ready[lane],
                      miss_valid[lane]};
    end

    assign probes[lane] = {probe_ports, l1_stall, l1_hit, l1_lookup, probe_pixel};
  end

  // Shared tile fetch
  tile_fetch #(.W(W), .H(H), .TW(TW), .TH(TH)) u_fetch (
    .clk        (clk_core),
    .rst        (rst_core),
    .job_start  (job_start),
    .src_base   ({2'd0, job_source_buf, 20'd0}),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_tx    (miss_tx),
    .miss_ty    (miss_ty),
    .miss_line  (miss_line),
    .fill_valid (fill_valid),
    .fill_line  (fill_line),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .fill_last  (fill_last),
    .fill_abort (fill_abort),
    .cmd_valid  (tile_cmd_valid),
    .cmd_ready  (tile_cmd_ready),
    .cmd_addr   (tile_cmd_addr),
    .cmd_count  (tile_cmd_count),
    .cmd_stride (tile_cmd_stride),
    .rd_valid   (tile_rd_valid),
    .rd_ready   (tile_rd_ready),
    .rd_data    (tile_rd_data),
    .rd_last    (tile_rd_last),
    .abort      (tile_abort),
    .l2_hits    (l2_hits),
    .l2_merges  (l2_merges),
    .tile_reads (tile_reads)
  );

  // Face packer
  // Map "no buffer shown or taken" to the buffer the job does not write, which the gate treats alike.
  logic packer_shown, packer_taken;

  assign packer_shown = disp_shown_valid ? disp_shown : ~job_face_buf;
  assign packer_taken = disp_taken_valid ? disp_taken : ~job_face_buf;

  /* verilator lint_off PINCONNECTEMPTY */
  // port 3 writes only, so the write flag is not carried
  face_packer #(.F(F), .P(P), .LAYOUT_TOP(LAYOUT_TOP)) u_packer (
    .clk            (clk_core),
    .rst            (rst_core),
    .job_start      (job_start),
    .job_abort      (job_abort),
    .job_face_buf   (job_face_buf),
    .face_finished  (finished_any),
    .pack_idle      (pack_idle),
    .pack_done      (pack_done),
    .stall_count    (packer_stalls),
    .scan_wait      (scan_wait),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_face       (out_face),
    .out_brow       (out_brow),
    .out_bcol       (out_bcol),
    .out_index      (out_index),
    .out_data       (out_data),
    .disp_valid     (disp_valid),
    .disp_line      (disp_line),
    .disp_shown     (packer_shown),
    .disp_taken     (packer_taken),
    .mem_cmd_valid  (face_cmd_valid),
    .mem_cmd_ready  (face_cmd_ready),
    .mem_cmd_write  (),
    .mem_cmd_addr   (face_cmd_addr),
    .mem_cmd_count  (face_cmd_count),
    .mem_cmd_stride (face_cmd_stride),
    .mem_wr_valid   (face_wr_valid),
    .mem_wr_ready   (face_wr_ready),
    .mem_wr_data    (face_wr_data),
    .mem_wr_done    (face_wr_done),
    .mem_abort      (face_abort)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Find the lowest lane of a transfer
  function automatic logic [1:0] lowest_lane(input logic [3:0] taken);
    for (int lane = 3; lane >= 0; lane--)
      if (taken[lane]) lowest_lane = 2'(lane);
    if (taken == '0) lowest_lane = 2'd0;
  endfunction

  logic [3:0] miss_taken, pair_taken;
  logic [1:0] miss_lane, pair_lane;

  assign miss_taken = miss_valid & miss_ready;
  assign pair_taken = out_valid & out_ready;
  assign miss_lane  = lowest_lane(miss_taken);
  assign pair_lane  = lowest_lane(pair_taken);

  // Register the shared probe groups
  always_ff @(posedge clk_core) begin
    probes[4]  <= {6'd0, miss_line[miss_lane], miss_ty[miss_lane], miss_tx[miss_lane], |miss_taken, miss_lane,
                   miss_ready, miss_valid};
    probes[5]  <= {tile_reads[11:0], l2_merges[11:0], l2_hits[11:0]};
    probes[6]  <= {fill_line[3], fill_line[2], fill_line[1], fill_line[0], fill_beat[0], fill_abort[0],
                   fill_last[0], fill_valid};
    probes[7]  <= {2'd0, tile_abort, tile_rd_last, tile_rd_ready, tile_rd_valid, tile_cmd_ready, tile_cmd_valid,
                   tile_cmd_count, tile_cmd_addr[23:3]};
    probes[8]  <= {1'b0, job_face_buf, finished_any, pack_done, pack_idle, out_index[pair_lane],
                   out_bcol[pair_lane], out_brow[pair_lane], out_face[pair_lane], |pair_taken, pair_lane,
                   out_ready, out_valid};
    probes[9]  <= {2'd0, face_abort, face_wr_done, face_wr_ready, face_wr_valid, face_cmd_ready, face_cmd_valid,
                   face_cmd_count, face_cmd_addr[23:3]};
    probes[10] <= {trigger_drops[3:0], job_aborts[2:0], job_count[7:0], capture_freeze, job_enable,
                   readout_cancel, readout_status[5:4], readout_status[2], readout_status[1:0], capture_buffer,
                   finished_buffer, finished_any, job_face_buf, job_source_buf, status[1], port_abort, job_abort,
                   job_end, job_start, job_run};
    probes[11] <= {frames_captured[4:0], disp_taken, disp_taken_valid, disp_shown, disp_shown_valid, disp_line,
                   disp_valid, rx_clock_present, vin_clock_present, vin_lost, frame_number, frame_buffer,
                   frame_complete, frame_valid};
    probes[12] <= {ctrl_en, reg_error, reg_rvalid, reg_write, reg_ready, reg_valid, reg_addr[15:2],
                   reg_valid ? reg_wdata[15:0] : reg_rdata[15:0]};
    probes[13] <= {blocks_started[3][5:0], blocks_started[2][5:0], blocks_started[1][5:0],
                   blocks_started[0][5:0], block_pending, block_taken, block_go};
    probes[14] <= {lane_misses[3][8:0], lane_misses[2][8:0], lane_misses[1][8:0], lane_misses[0][8:0]};
    probes[15] <= {scan_wait[17:0], packer_stalls[17:0]};
  end

  // Trace capture
  trace_capture u_trace (
    .clk           (clk_core),
    .rst           (rst_core),
    .ctrl_en       (ctrl_en),
    .enable        (trace_enable),
    .arm           (trace_arm),
    .disarm        (trace_disarm),
    .force_trigger (trace_force),
    .readout_start (trace_readout_start),
    .edge_mode     (trace_edge),
    .groups        (trace_groups),
    .events        (trace_events),
    .post          (trace_post),
    .mask          (trace_mask),
    .value         (trace_value),
    .status        (trace_status),
    .probes        (probes),
    .trace_valid   (trace_valid),
    .trace_ready   (trace_ready),
    .trace_data    (trace_data)
  );

endmodule
