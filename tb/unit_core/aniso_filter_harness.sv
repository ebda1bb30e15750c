// Anisotropic filter under test

module aniso_filter_harness #(
    parameter int W = 128,
    parameter int H = 64
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         job_start,
    input  logic         job_abort,

    input  logic         pix_valid,
    output logic         pix_ready,
    input  logic [2:0]   pix_face,
    input  logic [8:0]   pix_i,
    input  logic [8:0]   pix_j,
    input  logic [19:0]  pix_u,
    input  logic [19:0]  pix_v,
    input  logic [15:0]  pix_step,
    input  logic [1:0]   pix_ntap_log2,
    input  logic         pix_last,

    output logic         req_valid,
    input  logic         req_ready,
    output logic [9:0]   req_col,
    output logic [9:0]   req_row,
    input  logic         rsp_valid,
    output logic         rsp_ready,
    input  logic [127:0] rsp_data,

    output logic         out_valid,
    input  logic         out_ready,
    output logic [2:0]   out_face,
    output logic [4:0]   out_brow,
    output logic [4:0]   out_bcol,
    output logic [6:0]   out_index,
    output logic [31:0]  out_data
);

    aniso_filter #(.W(W), .H(H)) u_filter (
        .clk, .rst, .job_start, .job_abort,
        .pix_valid, .pix_ready, .pix_face, .pix_i, .pix_j, .pix_u, .pix_v, .pix_step, .pix_ntap_log2, .pix_last,
        .req_valid, .req_ready, .req_col, .req_row, .rsp_valid, .rsp_ready, .rsp_data,
        .out_valid, .out_ready, .out_face, .out_brow, .out_bcol, .out_index, .out_data
    );

endmodule
