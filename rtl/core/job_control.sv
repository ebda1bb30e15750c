// Job and frame-buffer control

module job_control
  import regmap_pkg::*;
#(
  parameter int RECOVERY_CYCLES = 256
) (
  input  logic        clk_ctrl,
  input  logic        ctrl_en,
  input  logic        rst,

  input  logic        job_enable,
  input  logic        capture_freeze,
  input  logic        vin_clock_present,
  input  logic        rx_clock_present,

  input  logic        frame_toggle,
  input  logic        lost_toggle,
  input  logic        frame_complete,
  input  logic [1:0]  frame_buffer,
  output logic [1:0]  capture_buffer,
  input  logic [1:0]  capture_now,

  output logic        job_run,
  output logic        job_abort,
  output logic        job_end,
  output logic        job_face_buf,
  output logic [1:0]  job_source_buf,
  input  logic        pack_idle,
  input  logic        pack_done,
  input  logic        port_abort,
  input  logic        ports_ready,

  output logic        finished_any,
  output logic        finished_buffer,
  output logic [10:0] status,

  output logic [31:0] job_count,
  output logic [31:0] job_aborts,
  output logic [31:0] trigger_drops,
  output logic [31:0] frames_captured,
  output logic [31:0] frames_incomplete,
  output logic [31:0] job_cycles,

  input  logic        readout_start_face,
  input  logic        readout_start_source,
  input  logic        readout_stop,
  input  logic        readout_end_toggle,
  input  logic [3:0]  readout_end_reason,
  output logic        readout_cancel,
  output logic [3:0]  readout_cancel_reason,
  output logic [15:0] readout_status,
  output logic [31:0] readout_tag,
  output logic [31:0] readout_aborts
);

  localparam int GUARD_W = $clog2(RECOVERY_CYCLES + 1);

  typedef enum logic [1:0] {READOUT_IDLE, READOUT_QUEUED, READOUT_RUNNING, READOUT_CANCEL} readout_t;

  // Job state
  logic              run, pend;
  logic [1:0]        run_buf, pend_buf;
  logic              face_target;
  logic              recovering;
  logic [GUARD_W-1:0] guard;
  logic [31:0]       cycle_count;
  logic [1:0]        trigger_phase;

  // Source buffer state, oldest first
  logic [2:0][1:0]   age_order;
  logic              complete_any;
  logic [1:0]        newest_complete;

  // Readout state
  readout_t          readout;
  logic              readout_kind;
  logic [1:0]        readout_buffer;
  logic              readout_aborted;
  logic [3:0]        readout_reason;

  // Detect a new frame report
  logic frame_seen;
  logic lost_seen;
  logic frame_event;
  logic end_seen;
  logic end_event;

  assign frame_event = ctrl_en && (frame_toggle != frame_seen) && (frame_buffer != 2'd3);
  assign end_event   = ctrl_en && (readout_end_toggle != end_seen);

  // Classify the report
  logic trigger;
  logic trigger_taken;
  logic trigger_dropped;

  assign trigger         = frame_event && frame_complete && (trigger_phase == 2'd2) && job_enable;
  assign trigger_dropped = trigger && pend;
  assign trigger_taken   = trigger && !pend;

  // Start, finish and abort a job
  logic job_start;
  logic job_finish;
  logic job_fail;

  assign job_start  = ctrl_en && pend && !run && pack_idle && !recovering;
  assign job_finish = ctrl_en && run && pack_done;
  assign job_fail   = ctrl_en && run && !pack_done && port_abort;

  // Pick the capture buffer
  function automatic logic held(input logic [1:0] buffer, input logic r, input logic [1:0] rb,
                                input logic p, input logic [1:0] pb);
    return (r && rb == buffer) || (p && pb == buffer);
  endfunction

  logic       source_pinned;
  logic [1:0] selection;
  logic       selection_pinned;

  assign source_pinned = (readout == READOUT_RUNNING) && readout_kind;

  always_comb begin
    selection        = age_order[0];
    selection_pinned = 1'b0;
    for (int rank = 2; rank >= 0; rank--)
      if (!held(age_order[rank], run, run_buf, pend, pend_buf)) selection = age_order[rank];
    for (int rank = 2; rank >= 0; rank--)
      if (!held(age_order[rank], run, run_buf, pend, pend_buf) &&
          !(source_pinned && readout_buffer == age_order[rank])) selection = age_order[rank];
    selection_pinned = source_pinned && (readout_buffer == selection);
  end

  // Judge whether a job can run after this cycle
  logic run_next, pend_next;
  logic no_job;

  always_comb begin
    run_next  = run;
    pend_next = pend;
    if (trigger_taken) pend_next = 1'b1;
    if (job_finish || job_fail) run_next = 1'b0;
    if (job_start) begin
      run_next  = 1'b1;
      pend_next = 1'b0;
    end
    no_job = !run_next && !pend_next && (!vin_clock_present || capture_freeze || !job_enable);
  end

  // Run jobs and buffers
  always_ff @(posedge clk_ctrl or posedge rst) begin
    if (rst) begin
      run             <= 1'b0;
      pend            <= 1'b0;
      run_buf         <= '0;
      pend_buf        <= '0;
      face_target     <= 1'b0;
      recovering      <= 1'b0;
      guard           <= '0;
      cycle_count     <= '0;
      trigger_phase   <= '0;
      frame_seen      <= 1'b0;
      age_order       <= {2'd2, 2'd1, 2'd0};
      complete_any    <= 1'b0;
      newest_complete <= '0;
      finished_any    <= 1'b0;
      finished_buffer <= 1'b0;
      capture_buffer  <= '0;
      job_abort       <= 1'b0;
      job_end         <= 1'b0;
      job_count       <= '0;
      job_aborts      <= '0;
      trigger_drops   <= '0;
      frames_captured <= '0;
      frames_incomplete <= '0;
      lost_seen       <= 1'b0;
      job_cycles      <= '0;
    end else if (ctrl_en) begin
      job_abort      <= job_fail;
      job_end        <= job_finish || job_fail;
      capture_buffer <= capture_freeze ? 2'd3 : selection;

      // Take a frame report
      if (frame_event) begin
        frame_seen <= frame_toggle;
        if (age_order[0] == frame_buffer)      age_order <= {frame_buffer, age_order[2], age_order[1]};
        else if (age_order[1] == frame_buffer) age_order <= {frame_buffer, age_order[2], age_order[0]};
        if (frame_complete) begin
          frames_captured <= frames_captured + 32'd1;
          complete_any    <= 1'b1;
          newest_complete <= frame_buffer;
          trigger_phase   <= (trigger_phase == 2'd2) ? 2'd0 : trigger_phase + 2'd1;
        end else begin
          if (newest_complete == frame_buffer) complete_any <= 1'b0;
        end
      end

      // Count incomplete frames, reported ones and those lost to a reset
      if (lost_toggle != lost_seen) lost_seen <= lost_toggle;
      frames_incomplete <= frames_incomplete + 32'(frame_event && !frame_complete)
                           + 32'(lost_toggle != lost_seen);

      // Queue or drop a trigger
      if (trigger_taken) begin
        pend     <= 1'b1;
        pend_buf <= frame_buffer;
      end
      if (trigger_dropped) trigger_drops <= trigger_drops + 32'd1;

      // Start the pending job
      if (job_start) begin
        run         <= 1'b1;
        pend        <= 1'b0;
        run_buf     <= pend_buf;
        face_target <= finished_any ? ~finished_buffer : 1'b0;
        cycle_count <= '0;
      end else if (run) begin
        cycle_count <= cycle_count + 32'd2;
      end

      // Finish or abort the running job
      if (job_finish) begin
        run             <= 1'b0;
        job_count       <= job_count + 32'd1;
        job_cycles      <= cycle_count;
        finished_any    <= 1'b1;
        finished_buffer <= face_target;
      end
      if (job_fail) begin
        run        <= 1'b0;
        job_aborts <= job_aborts + 32'd1;
        job_cycles <= cycle_count;
      end

      // Hold the next job until both memory ports are back
      // Both ports report the same SDRAM reset a few cycles apart, so a job started between the
      // two aborts would be lost as well.
      if (job_fail) begin
        recovering <= 1'b1;
        guard      <= GUARD_W'(RECOVERY_CYCLES);
      end else if (guard != '0) begin
        guard <= guard - 1'b1;
      end else if (ports_ready) begin
        recovering <= 1'b0;
      end
    end
  end

  // Pin a buffer for a host readout
  always_ff @(posedge clk_ctrl or posedge rst) begin
    if (rst) begin
      readout               <= READOUT_IDLE;
      readout_kind          <= 1'b0;
      readout_buffer        <= '0;
      readout_tag           <= '0;
      readout_aborted       <= 1'b0;
      readout_reason        <= '0;
      readout_aborts        <= '0;
      readout_cancel_reason <= '0;
      end_seen              <= 1'b0;
    end else if (ctrl_en) begin
      if (end_event) end_seen <= readout_end_toggle;

      case (readout)
        READOUT_IDLE: begin
          if (readout_start_face || readout_start_source) begin
            readout      <= READOUT_QUEUED;
            readout_kind <= !readout_start_face;
          end
        end

        READOUT_QUEUED: begin
          if (readout_stop) begin
            readout <= READOUT_IDLE;
          end else if (!readout_kind) begin
            if (job_finish) begin
              readout        <= READOUT_RUNNING;
              readout_buffer <= {1'b0, face_target};
              readout_tag    <= job_count + 32'd1;
            end else if (no_job && finished_any) begin
              readout        <= READOUT_RUNNING;
              readout_buffer <= {1'b0, finished_buffer};
              readout_tag    <= job_count;
            end
          end else begin
            if (trigger_taken) begin
              readout        <= READOUT_RUNNING;
              readout_buffer <= frame_buffer;
              readout_tag    <= frames_captured + 32'd1;
            end else if (no_job && complete_any) begin
              readout        <= READOUT_RUNNING;
              readout_buffer <= newest_complete;
              readout_tag    <= frames_captured;
            end
          end
        end

        READOUT_RUNNING: begin
          if (end_event) begin
            readout         <= READOUT_IDLE;
            readout_aborted <= readout_end_reason != 4'd0;
            readout_reason  <= readout_end_reason;
            if (readout_end_reason != 4'd0) readout_aborts <= readout_aborts + 32'd1;
          end else if (readout_stop) begin
            readout               <= READOUT_CANCEL;
            readout_cancel_reason <= ABORT_STOPPED;
          end else if ((job_start && !readout_kind && readout_buffer[0] == (finished_any ? ~finished_buffer : 1'b0)) ||
                       (readout_kind && selection_pinned && !capture_freeze)) begin
            readout               <= READOUT_CANCEL;
            readout_cancel_reason <= ABORT_PINNED;
          end
        end

        READOUT_CANCEL: begin
          if (end_event) begin
            readout         <= READOUT_IDLE;
            readout_aborted <= 1'b1;
            readout_reason  <= (readout_end_reason != 4'd0) ? readout_end_reason : readout_cancel_reason;
            readout_aborts  <= readout_aborts + 32'd1;
          end
        end

        default: readout <= READOUT_IDLE;
      endcase
    end
  end

  assign readout_cancel = (readout == READOUT_CANCEL);

  assign readout_status = {readout_reason, 3'd0, readout_aborted, 2'd0, readout_buffer, 1'b0,
                           readout_kind, (readout == READOUT_CANCEL) ? 2'd2 : 2'(readout)};

  assign job_run        = run;
  assign job_face_buf   = face_target;
  assign job_source_buf = run_buf;

  // STATUS shows the buffer of the frame that video in is writing, 3 for none
  assign status = {capture_freeze, vin_clock_present ? capture_now : 2'd3,
                   rx_clock_present, vin_clock_present,
                   finished_buffer, finished_any, run_buf, pend, run};

endmodule
