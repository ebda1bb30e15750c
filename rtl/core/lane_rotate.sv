// Face rotation

module lane_rotate (
    input  logic          clk,
    input  logic          en,
    input  logic [161:0]  matrix,
    input  logic signed [17:0] s,
    input  logic signed [17:0] t,
    output logic signed [19:0] world_x,
    output logic signed [19:0] world_y,
    output logic signed [19:0] world_z
);

    // The matrix arrives registered, in step with s and t.
    logic signed [17:0] coeff [9];
    logic signed [17:0] s_in;
    logic signed [17:0] t_in;

    always_comb begin
        for (int k = 0; k < 9; k++) begin
            coeff[k] = matrix[k * 18 +: 18];
        end
    end

    always_ff @(posedge clk) begin
        if (en) begin
            s_in <= s;
            t_in <= t;
        end
    end

    // multiply
    logic signed [35:0] prod_s [3];
    logic signed [35:0] prod_t [3];
    logic signed [17:0] offset [3];

    always_ff @(posedge clk) begin
        if (en) begin
            for (int r = 0; r < 3; r++) begin
                prod_s[r] <= coeff[3 * r] * s_in;
                prod_t[r] <= coeff[3 * r + 1] * t_in;
                offset[r] <= coeff[3 * r + 2];
            end
        end
    end

    // add the two products
    logic signed [36:0] partial [3];
    logic signed [17:0] offset_d [3];

    always_ff @(posedge clk) begin
        if (en) begin
            for (int r = 0; r < 3; r++) begin
                partial[r] <= 37'(prod_s[r]) + 37'(prod_t[r]);
                offset_d[r] <= offset[r];
            end
        end
    end

    // add the third column with the rounding term and drop 16 bits
    logic signed [36:0] total [3];

    always_comb begin
        for (int r = 0; r < 3; r++) begin
            total[r] = partial[r] + {{3{offset_d[r][17]}}, offset_d[r], 16'h8000};
        end
    end

    always_ff @(posedge clk) begin
        if (en) begin
            world_x <= 20'(total[0] >>> 16);
            world_y <= 20'(total[1] >>> 16);
            world_z <= 20'(total[2] >>> 16);
        end
    end

endmodule
