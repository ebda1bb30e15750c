// Direction generator under test

module lane_direction_harness #(
    parameter int F = 480,
    parameter int P = 8
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        flush,
    input  logic        en,
    input  logic        spacing,
    input  logic [16:0] cq_half,

    input  logic        cursor_settled,
    input  logic [4:0]  cursor_column,
    input  logic [4:0]  cursor_row,
    input  logic        take_block,
    input  logic        block_active,
    input  logic        emit,
    input  logic [3:0]  emit_x,
    output logic        take_allowed,
    output logic        row_allowed,

    input  logic signed [17:0] a,
    input  logic signed [17:0] b,
    output logic signed [17:0] s,
    output logic signed [17:0] t,

    input  logic        footprint_row_end,
    output logic [17:0] scale,

    output logic [9:0]  face_size,
    output logic [4:0]  band,
    output logic        evaluator_computing
);

    assign face_size = 10'(F);
    assign band = 5'(P);

    lane_direction #(.F(F), .P(P)) u_direction (.*);

    // Aborts are counted by whether a multiply of the evaluator is in flight.
    assign evaluator_computing = |u_direction.u_tangent.tag_valid;

endmodule
