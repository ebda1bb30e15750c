// Direction generator

module lane_direction (
    input  logic        clk,
    input  logic        en,
    input  logic        spacing,
    input  logic signed [17:0] a,
    input  logic signed [17:0] b,
    output logic signed [17:0] s,
    output logic signed [17:0] t
);

    // Equi-angular spacing (mode 1) is reserved and gives the cube result
    // until the tangent warp is added here.
    /* verilator lint_off UNUSEDSIGNAL */
    logic mode;
    /* verilator lint_on UNUSEDSIGNAL */
    assign mode = spacing;

    always_ff @(posedge clk) begin
        if (en) begin
            s <= a;
            t <= b;
        end
    end

endmodule
