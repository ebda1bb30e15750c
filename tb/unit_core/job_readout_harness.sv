// Host readout state of job control behind the register file

module job_readout_harness (
    input  logic          clk,
    input  logic          rst,
    output logic          ctrl_en,

    input  logic          reg_valid,
    output logic          reg_ready,
    input  logic          reg_write,
    input  logic [15:0]   reg_addr,
    input  logic [31:0]   reg_wdata,
    output logic          reg_rvalid,
    output logic [31:0]   reg_rdata,
    output logic          reg_error,

    input  logic          frame_toggle,
    input  logic          frame_complete,
    input  logic [1:0]    frame_buffer,
    output logic [1:0]    capture_buffer,
    output logic          job_run,
    output logic          job_face_buf,
    input  logic          pack_idle,
    input  logic          pack_done,

    input  logic          readout_end_toggle,
    input  logic [3:0]    readout_end_reason,
    output logic          readout_cancel,
    output logic [3:0]    readout_cancel_reason,
    output logic [15:0]   readout_status
);

    logic clk_ctrl;

    cell_clock_div2 u_divider (.clk_in(clk), .rst, .clk_ctrl, .ctrl_en);

    // Registers and job control as wired in the core
    logic        job_enable, capture_freeze, readout_start_face, readout_start_source, readout_stop;
    logic        job_end, finished_any, finished_buffer;
    logic [10:0] status;
    logic [31:0] job_count, job_aborts, trigger_drops, frames_captured, frames_incomplete, job_cycles;
    logic [31:0] readout_tag, readout_aborts;

    /* verilator lint_off PINCONNECTEMPTY */
    regfile u_regfile (
        .clk_ctrl, .ctrl_en, .rst,
        .reg_valid, .reg_ready, .reg_write, .reg_addr, .reg_wdata,
        .reg_rvalid, .reg_rdata, .reg_error,
        .job_enable, .capture_freeze, .block_order (), .spacing (), .trace_enable (),
        .cq (), .face_m (),
        .readout_start_face, .readout_start_source, .readout_stop,
        .trace_arm (), .trace_disarm (), .trace_force (), .trace_readout_start (), .trace_edge (),
        .trace_groups (), .trace_events (), .trace_post (), .trace_mask (), .trace_value (),
        .trace_status ('0),
        .status, .job_count, .job_aborts, .trigger_drops, .frames_captured,
        .frames_incomplete, .job_cycles, .vout_underflows ('0), .vin_overflows ('0),
        .job_end, .lane_misses ('0), .l2_hits ('0), .tile_reads ('0), .l2_merges ('0),
        .packer_stalls ('0), .scan_wait ('0),
        .readout_status, .readout_words ('0), .readout_aborts, .readout_tag
    );

    job_control u_job_control (
        .clk_ctrl, .ctrl_en, .rst,
        .job_enable, .capture_freeze,
        .vin_clock_present (1'b1), .rx_clock_present (1'b1),
        .frame_toggle, .lost_toggle (1'b0), .frame_complete, .frame_buffer, .capture_buffer, .capture_now (2'd3),
        .job_run, .job_abort (), .job_end, .job_face_buf, .job_source_buf (),
        .pack_idle, .pack_done, .port_abort (1'b0), .ports_ready (1'b1),
        .finished_any, .finished_buffer, .status,
        .job_count, .job_aborts, .trigger_drops, .frames_captured, .frames_incomplete, .job_cycles,
        .readout_start_face, .readout_start_source, .readout_stop,
        .readout_end_toggle, .readout_end_reason,
        .readout_cancel, .readout_cancel_reason, .readout_status, .readout_tag, .readout_aborts
    );
    /* verilator lint_on PINCONNECTEMPTY */

endmodule
