// Source row from latitude

module lane_source_v #(
    parameter int H = 960
) (
    input  logic        clk,
    input  logic        en,
    input  logic signed [23:0] lat,
    output logic signed [19:0] v
);

    localparam logic signed [12:0] HEIGHT2 = 13'(2 * H);

    logic signed [18:0] polar;
    assign polar = 19'sd65536 - 19'(lat >>> 6);

    logic signed [31:0] product;

    always_ff @(posedge clk) begin
        if (en) begin
            product <= polar * HEIGHT2;
        end
    end

    always_ff @(posedge clk) begin
        if (en) begin
            v <= 20'(product >>> 10) - 20'sd128;
        end
    end

endmodule
