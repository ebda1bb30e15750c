// Tile fetch under test

module tile_fetch_harness #(
    parameter int W = 128,
    parameter int H = 64
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         job_start,
    input  logic [23:0]  src_base,

    input  logic [3:0]   miss_valid,
    output logic [3:0]   miss_ready,
    input  logic [27:0]  miss_tx,
    input  logic [23:0]  miss_ty,
    input  logic [23:0]  miss_line,

    output logic [3:0]   fill_valid,
    output logic [23:0]  fill_line,
    output logic [23:0]  fill_beat,
    output logic [255:0] fill_data,
    output logic [3:0]   fill_last,
    output logic [3:0]   fill_abort,

    output logic         mem_cmd_valid,
    input  logic         mem_cmd_ready,
    output logic         mem_cmd_write,
    output logic [23:0]  mem_cmd_addr,
    output logic [6:0]   mem_cmd_count,
    output logic [8:0]   mem_cmd_stride,
    input  logic         mem_rd_valid,
    output logic         mem_rd_ready,
    input  logic [63:0]  mem_rd_data,
    input  logic         mem_rd_last,
    input  logic         mem_abort,

    output logic [31:0]  l2_hits,
    output logic [31:0]  l2_merges,
    output logic [31:0]  tile_reads
);

    // tie off the write flag
    assign mem_cmd_write = 1'b0;

    tile_fetch #(.W(W), .H(H)) u_fetch (
        .clk, .rst, .job_start, .src_base,
        .miss_valid, .miss_ready, .miss_tx, .miss_ty, .miss_line,
        .fill_valid, .fill_line, .fill_beat, .fill_data, .fill_last, .fill_abort,
        .cmd_valid(mem_cmd_valid), .cmd_ready(mem_cmd_ready), .cmd_addr(mem_cmd_addr),
        .cmd_count(mem_cmd_count), .cmd_stride(mem_cmd_stride),
        .rd_valid(mem_rd_valid), .rd_ready(mem_rd_ready), .rd_data(mem_rd_data), .rd_last(mem_rd_last),
        .abort(mem_abort),
        .l2_hits, .l2_merges, .tile_reads
    );

endmodule
