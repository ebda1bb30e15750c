// Face packer under test

module face_packer_harness #(
    parameter int F = 32,
    parameter int P = 8
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         job_start,
    input  logic         job_abort,
    input  logic         job_face_buf,
    input  logic         face_finished,
    output logic         pack_idle,
    output logic         pack_done,
    output logic [31:0]  stall_count,
    output logic [31:0]  scan_wait,

    input  logic [3:0]   out_valid,
    output logic [3:0]   out_ready,
    input  logic [11:0]  out_face,
    input  logic [19:0]  out_brow,
    input  logic [19:0]  out_bcol,
    input  logic [27:0]  out_index,
    input  logic [127:0] out_data,

    input  logic         disp_valid,
    input  logic [10:0]  disp_line,
    input  logic         disp_shown,
    input  logic         disp_taken,

    output logic         mem_cmd_valid,
    input  logic         mem_cmd_ready,
    output logic         mem_cmd_write,
    output logic [23:0]  mem_cmd_addr,
    output logic [6:0]   mem_cmd_count,
    output logic [8:0]   mem_cmd_stride,
    output logic         mem_wr_valid,
    input  logic         mem_wr_ready,
    output logic [63:0]  mem_wr_data,
    input  logic         mem_wr_done,
    input  logic         mem_abort
);

    face_packer #(.F(F), .P(P)) u_packer (
        .clk, .rst, .job_start, .job_abort, .job_face_buf, .face_finished,
        .pack_idle, .pack_done, .stall_count, .scan_wait,
        .out_valid, .out_ready, .out_face, .out_brow, .out_bcol, .out_index, .out_data,
        .disp_valid, .disp_line, .disp_shown, .disp_taken,
        .mem_cmd_valid, .mem_cmd_ready, .mem_cmd_write, .mem_cmd_addr, .mem_cmd_count,
        .mem_cmd_stride, .mem_wr_valid, .mem_wr_ready, .mem_wr_data, .mem_wr_done, .mem_abort
    );

endmodule
