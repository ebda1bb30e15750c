// Four mapping lanes under test

module map_lane_harness #(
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
    input  logic          cfg_spacing,
    input  logic          cfg_block_order,

    output logic [3:0]    pix_valid,
    input  logic [3:0]    pix_ready,
    output logic [11:0]   pix_face,
    output logic [35:0]   pix_i,
    output logic [35:0]   pix_j,
    output logic [79:0]   pix_u,
    output logic [79:0]   pix_v,
    output logic [63:0]   pix_step,
    output logic [7:0]    pix_ntap_log2,
    output logic [3:0]    pix_last,
    output logic [3:0]    evaluator_computing
);

    // load the face matrices as the core does
    logic         matrix_write;
    logic [2:0]   matrix_face;
    logic [161:0] matrix_data;

    face_matrix_loader u_matrix_loader (
        .clk, .rst, .job_start, .cfg_face_m, .matrix_write, .matrix_face, .matrix_data
    );

    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
        map_lane #(.LANE(lane), .W(W), .H(H), .F(F), .P(P)) u_lane (
            .block_go(1'b1), .block_taken(), .block_pending(),
            .clk, .rst, .job_start, .job_abort,
            .matrix_write, .matrix_face, .matrix_data, .cfg_cq, .cfg_spacing, .cfg_block_order,
            .pix_valid(pix_valid[lane]),
            .pix_ready(pix_ready[lane]),
            .pix_face(pix_face[3 * lane +: 3]),
            .pix_i(pix_i[9 * lane +: 9]),
            .pix_j(pix_j[9 * lane +: 9]),
            .pix_u(pix_u[20 * lane +: 20]),
            .pix_v(pix_v[20 * lane +: 20]),
            .pix_step(pix_step[16 * lane +: 16]),
            .pix_ntap_log2(pix_ntap_log2[2 * lane +: 2]),
            .pix_last(pix_last[lane])
        );

        // Aborts and resets are placed where a multiply of the evaluator is in flight.
        assign evaluator_computing[lane] = |u_lane.u_direction.u_tangent.tag_valid;
    end

endmodule
