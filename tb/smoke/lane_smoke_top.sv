// Four lane datapaths for the smoke test

module lane_smoke_top #(
    parameter int W = 128,
    parameter int H = 64,
    parameter int F = 32,
    parameter int P = 8
) (
    input  logic          clk,
    input  logic          rst,
    input  logic          job_start,
    input  logic          job_abort,
    input  logic [971:0]  cfg_face_m,
    input  logic [17:0]   cfg_cq,
    input  logic          cfg_block_order,

    output logic [3:0]    pix_valid,
    output logic [3:0]    pix_ready,
    output logic [79:0]   pix_word [4],

    output logic [3:0]    req_valid,
    input  logic [3:0]    req_ready,
    output logic [19:0]   req_word [4],
    input  logic [3:0]    rsp_valid,
    output logic [3:0]    rsp_ready,
    input  logic [127:0]  rsp_data [4],

    output logic [3:0]    out_valid,
    input  logic [3:0]    out_ready,
    output logic [51:0]   out_word [4]
);

    // load the face matrices as the core does
    logic         matrix_write;
    logic [2:0]   matrix_face;
    logic [161:0] matrix_data;

    face_matrix_loader u_matrix_loader (
        .clk, .rst, .job_start, .cfg_face_m, .matrix_write, .matrix_face, .matrix_data
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        logic [2:0]  face;
        logic [8:0]  i;
        logic [8:0]  j;
        logic signed [19:0] u;
        logic signed [19:0] v;
        logic [15:0] step;
        logic [1:0]  ntap_log2;
        logic        last;

        map_lane #(.LANE(lane), .W(W), .H(H), .F(F), .P(P)) u_lane (
            .block_go(1'b1), .block_taken(), .block_pending(),
            .clk, .rst, .job_start, .job_abort,
            .matrix_write, .matrix_face, .matrix_data, .cfg_cq, .cfg_spacing(1'b0), .cfg_block_order,
            .pix_valid(pix_valid[lane]), .pix_ready(pix_ready[lane]),
            .pix_face(face), .pix_i(i), .pix_j(j), .pix_u(u), .pix_v(v),
            .pix_step(step), .pix_ntap_log2(ntap_log2), .pix_last(last)
        );

        assign pix_word[lane] = {face, i, j, u, v, step, ntap_log2, last};

        aniso_filter #(.W(W), .H(H)) u_filter (
            .clk, .rst, .job_start, .job_abort,
            .pix_valid(pix_valid[lane]), .pix_ready(pix_ready[lane]),
            .pix_face(face), .pix_i(i), .pix_j(j), .pix_u(u), .pix_v(v),
            .pix_step(step), .pix_ntap_log2(ntap_log2), .pix_last(last),
            .req_valid(req_valid[lane]), .req_ready(req_ready[lane]),
            .req_col(req_word[lane][19:10]), .req_row(req_word[lane][9:0]),
            .rsp_valid(rsp_valid[lane]), .rsp_ready(rsp_ready[lane]), .rsp_data(rsp_data[lane]),
            .out_valid(out_valid[lane]), .out_ready(out_ready[lane]),
            .out_face(out_word[lane][51:49]), .out_brow(out_word[lane][48:44]),
            .out_bcol(out_word[lane][43:39]), .out_index(out_word[lane][38:32]),
            .out_data(out_word[lane][31:0])
        );
    end

endmodule
