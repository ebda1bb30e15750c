// Filter tap generator

module filter_tap_gen #(
    parameter int W = 1920,
    parameter int H = 960
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        flush,

    input  logic        pix_valid,
    output logic        pix_ready,
    input  logic [2:0]  pix_face,
    input  logic [8:0]  pix_i,
    input  logic [8:0]  pix_j,
    input  logic signed [19:0] pix_u,
    input  logic signed [19:0] pix_v,
    input  logic [15:0] pix_step,
    input  logic [1:0]  pix_ntap_log2,

    output logic        req_valid,
    input  logic        req_ready,
    output logic [9:0]  req_col,
    output logic [9:0]  req_row,

    input  logic        tap_room,
    output logic        tap_push,
    output logic [41:0] tap_data
);

    localparam int HALF_W = W / 2;

    // word column of a tap, (x >>> 9) mod (W/2)
    function automatic logic [9:0] word_column(input logic signed [11:0] c);
        logic [9:0] column;
        if ((HALF_W & (HALF_W - 1)) == 0) begin
            column = 10'(c & 12'(HALF_W - 1));
        end else begin
            column = '0;
            for (int q = -2048 / HALF_W - 1; q <= 2047 / HALF_W; q++) begin
                if (int'(c) >= q * HALF_W && int'(c) < (q + 1) * HALF_W) begin
                    column = 10'(int'(c) - q * HALF_W);
                end
            end
        end
        return column;
    endfunction

    // current pixel
    logic        pixel_valid;
    logic signed [20:0] tap_x;
    logic [15:0] step;
    logic [2:0]  remaining;
    logic [1:0]  ntap_log2;
    logic [9:0]  row;
    logic [8:0]  frac_y;
    logic [2:0]  face;
    logic [8:0]  column_i;
    logic [8:0]  row_j;

    logic issue;
    logic pixel_done;
    logic load;

    assign issue = pixel_valid && (!req_valid || req_ready) && tap_room;
    assign pixel_done = issue && remaining == 3'd0;
    assign pix_ready = !pixel_valid || pixel_done;
    assign load = pix_valid && pix_ready;

    // first tap at u + ((1 - N) * step >>> 1)
    logic [18:0] spread;
    logic signed [20:0] offset;
    logic signed [20:0] first_x;

    always_comb begin
        case (pix_ntap_log2)
            2'd0: spread = '0;
            2'd1: spread = 19'(pix_step);
            2'd2: spread = 19'({pix_step, 1'b0}) + 19'(pix_step);
            default: spread = 19'({pix_step, 3'b000}) - 19'(pix_step);
        endcase
        offset = -signed'(21'(spread));
        first_x = 21'(pix_u) + (offset >>> 1);
    end

    // clamp the row pair into the source
    logic signed [11:0] y0;
    logic [9:0]  first_row;
    logic [8:0]  first_frac;

    always_comb begin
        y0 = 12'(pix_v >>> 8);
        if (y0 < 0) begin
            first_row = '0;
            first_frac = '0;
        end else if (y0 >= 12'(H - 1)) begin
            first_row = 10'(H - 2);
            first_frac = 9'd256;
        end else begin
            first_row = 10'(y0);
            first_frac = {1'b0, pix_v[7:0]};
        end
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            pixel_valid <= 1'b0;
        end else if (flush) begin
            pixel_valid <= 1'b0;
        end else if (pix_ready) begin
            pixel_valid <= pix_valid;
        end
    end

    // step along u, one tap per issue
    always_ff @(posedge clk) begin
        if (load) begin
            tap_x <= first_x;
            step <= pix_step;
            remaining <= 3'((1 << pix_ntap_log2) - 1);
            ntap_log2 <= pix_ntap_log2;
            row <= first_row;
            frac_y <= first_frac;
            face <= pix_face;
            column_i <= pix_i;
            row_j <= pix_j;
        end else if (issue) begin
            tap_x <= tap_x + 21'(step);
            remaining <= remaining - 3'd1;
        end
    end

    // register the request
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            req_valid <= 1'b0;
        end else if (flush) begin
            req_valid <= 1'b0;
        end else if (issue) begin
            req_valid <= 1'b1;
        end else if (req_ready) begin
            req_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            req_col <= word_column(12'(tap_x >>> 9));
            req_row <= row;
        end
    end

    // write the queue entry when the tap is issued
    assign tap_push = issue;
    assign tap_data = {tap_x[8:0], frac_y, remaining == 3'd0, ntap_log2, !column_i[0],
                       face, row_j[8:4], column_i[8:4], row_j[3:0], column_i[3:1]};

endmodule
