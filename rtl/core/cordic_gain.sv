// CORDIC gain correction

module cordic_gain (
    input  logic        clk,
    input  logic        en,
    input  logic signed [23:0] x,
    output logic signed [23:0] magnitude
);

    localparam logic signed [16:0] KINV = 17'sd39797;

    logic signed [40:0] product;

    always_ff @(posedge clk) begin
        if (en) begin
            product <= x * KINV;
        end
    end

    // round and return to Q5.18
    logic signed [40:0] rounded;
    assign rounded = product + 41'sd32768;

    always_ff @(posedge clk) begin
        if (en) begin
            magnitude <= 24'(rounded >>> 16);
        end
    end

endmodule
