// Bilinear tap value

module filter_bilinear (
    input  logic         clk,
    input  logic         en,
    input  logic [127:0] quad,
    input  logic [8:0]   tap_x,
    input  logic [8:0]   frac_y,
    output logic [23:0]  value_y,
    output logic [23:0]  value_cb,
    output logic [23:0]  value_cr
);

    // channel order is Y, Cb, Cr and row order top, bottom
    logic [7:0] sample_a [3][2];
    logic [7:0] sample_b [3][2];
    logic [31:0] word [4];

    assign word[0] = quad[31:0];
    assign word[1] = quad[63:32];
    assign word[2] = quad[95:64];
    assign word[3] = quad[127:96];

    // pick the luma pair from the pixel parity, chroma from the two words
    always_comb begin
        for (int r = 0; r < 2; r++) begin
            if (tap_x[8]) begin
                sample_a[0][r] = word[2 * r][31:24];
                sample_b[0][r] = word[2 * r + 1][15:8];
            end else begin
                sample_a[0][r] = word[2 * r][15:8];
                sample_b[0][r] = word[2 * r][31:24];
            end
            sample_a[1][r] = word[2 * r][7:0];
            sample_b[1][r] = word[2 * r + 1][7:0];
            sample_a[2][r] = word[2 * r][23:16];
            sample_b[2][r] = word[2 * r + 1][23:16];
        end
    end

    // first multiplier inputs: p(a) and p(b) - p(a)
    logic [7:0]        base [3][2];
    logic signed [8:0] delta [3][2];
    logic [7:0]        frac [3];
    logic [8:0]        frac_y_1;

    always_ff @(posedge clk) begin
        if (en) begin
            for (int c = 0; c < 3; c++) begin
                for (int r = 0; r < 2; r++) begin
                    base[c][r] <= sample_a[c][r];
                    delta[c][r] <= signed'({1'b0, sample_b[c][r]}) - signed'({1'b0, sample_a[c][r]});
                end
            end
            frac[0] <= tap_x[7:0];
            frac[1] <= tap_x[8:1];
            frac[2] <= tap_x[8:1];
            frac_y_1 <= frac_y;
        end
    end

    // multiply along x
    logic signed [16:0] prod_x [3][2];
    logic [7:0]         base_2 [3][2];
    logic [8:0]         frac_y_2;

    always_ff @(posedge clk) begin
        if (en) begin
            for (int c = 0; c < 3; c++) begin
                for (int r = 0; r < 2; r++) begin
                    prod_x[c][r] <= delta[c][r] * signed'({1'b0, frac[c]});
                    base_2[c][r] <= base[c][r];
                end
            end
            frac_y_2 <= frac_y_1;
        end
    end

    // top = p(a) * 256 + fx * (p(b) - p(a)), bottom likewise
    logic [15:0] edge_value [3][2];
    logic [8:0]  frac_y_3;

    always_ff @(posedge clk) begin
        if (en) begin
            for (int c = 0; c < 3; c++) begin
                for (int r = 0; r < 2; r++) begin
                    edge_value[c][r] <= 16'(signed'({2'b00, base_2[c][r], 8'd0}) + 18'(prod_x[c][r]));
                end
            end
            frac_y_3 <= frac_y_2;
        end
    end

    // second multiplier inputs: top and bottom - top
    logic [15:0]        top [3];
    logic signed [16:0] rise [3];
    logic [8:0]         frac_y_4;

    always_ff @(posedge clk) begin
        if (en) begin
            for (int c = 0; c < 3; c++) begin
                top[c] <= edge_value[c][0];
                rise[c] <= signed'({1'b0, edge_value[c][1]}) - signed'({1'b0, edge_value[c][0]});
            end
            frac_y_4 <= frac_y_3;
        end
    end

    // multiply along y
    logic signed [26:0] prod_y [3];
    logic [15:0]        top_5 [3];

    always_ff @(posedge clk) begin
        if (en) begin
            for (int c = 0; c < 3; c++) begin
                prod_y[c] <= rise[c] * signed'({1'b0, frac_y_4});
                top_5[c] <= top[c];
            end
        end
    end

    // value = top * 256 + fy * (bottom - top)
    always_ff @(posedge clk) begin
        if (en) begin
            value_y <= 24'(signed'({3'b000, top_5[0], 8'd0}) + prod_y[0]);
            value_cb <= 24'(signed'({3'b000, top_5[1], 8'd0}) + prod_y[1]);
            value_cr <= 24'(signed'({3'b000, top_5[2], 8'd0}) + prod_y[2]);
        end
    end

endmodule
