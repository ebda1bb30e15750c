// Job control under test

module job_control_harness (
    input  logic        clk,
    input  logic        rst,
    output logic        ctrl_en,

    input  logic        job_enable,
    input  logic        capture_freeze,
    input  logic        frame_toggle,
    input  logic        frame_complete,
    input  logic [1:0]  frame_buffer,
    output logic [1:0]  capture_buffer,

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
    output logic [31:0] frames_incomplete
);

    logic clk_ctrl;

    cell_clock_div2 u_divider (.clk_in(clk), .rst, .clk_ctrl, .ctrl_en);

    job_control u_job_control (
        .clk_ctrl, .ctrl_en, .rst,
        .job_enable, .capture_freeze,
        .vin_clock_present(1'b1), .rx_clock_present(1'b1),
        .frame_toggle, .lost_toggle(1'b0), .frame_complete, .frame_buffer, .capture_buffer, .capture_now(2'd3),
        .job_run, .job_abort, .job_end, .job_face_buf, .job_source_buf,
        .pack_idle, .pack_done, .port_abort, .ports_ready,
        .finished_any, .finished_buffer, .status,
        .job_count, .job_aborts, .trigger_drops, .frames_captured, .frames_incomplete,
        .job_cycles(),
        .readout_start_face(1'b0), .readout_start_source(1'b0), .readout_stop(1'b0),
        .readout_end_toggle(1'b0), .readout_end_reason(4'd0),
        .readout_cancel(), .readout_cancel_reason(), .readout_status(), .readout_tag(), .readout_aborts()
    );

endmodule
