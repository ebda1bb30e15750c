// Texel cache under test

module texel_cache_harness #(
    parameter int W = 128,
    parameter int H = 64
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         job_start,

    input  logic         req_valid,
    output logic         req_ready,
    input  logic [9:0]   req_col,
    input  logic [9:0]   req_row,
    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [127:0] rsp_data,

    output logic         miss_valid,
    input  logic         miss_ready,
    output logic [6:0]   miss_tx,
    output logic [5:0]   miss_ty,
    output logic [5:0]   miss_line,

    input  logic         fill_valid,
    input  logic [5:0]   fill_line,
    input  logic [5:0]   fill_beat,
    input  logic [63:0]  fill_data,
    input  logic         fill_last,
    input  logic         fill_abort,

    output logic [31:0]  miss_count
);

    texel_cache #(.W(W), .H(H)) u_cache (
        .clk, .rst, .job_start,
        .req_valid, .req_ready, .req_col, .req_row,
        .rsp_valid, .rsp_ready, .rsp_data,
        .miss_valid, .miss_ready, .miss_tx, .miss_ty, .miss_line,
        .fill_valid, .fill_line, .fill_beat, .fill_data, .fill_last, .fill_abort,
        .miss_count
    );

endmodule
