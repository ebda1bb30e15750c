// Source column from longitude

module lane_source_u #(
    parameter int W = 1920
) (
    input  logic        clk,
    input  logic        en,
    /* verilator lint_off UNUSEDSIGNAL */
    // angle bits below one 2^-18 turn are dropped
    input  logic [23:0] lon,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic signed [19:0] u
);

    localparam logic [11:0] WIDTH = 12'(W);

    // move the seam to the left edge: (lon18 + 2^17) mod 2^18
    logic [17:0] turn;
    assign turn = {~lon[23], lon[22:6]};

    logic [29:0] product;

    always_ff @(posedge clk) begin
        if (en) begin
            product <= turn * WIDTH;
        end
    end

    always_ff @(posedge clk) begin
        if (en) begin
            u <= 20'(product >> 10) - 20'sd128;
        end
    end

endmodule
