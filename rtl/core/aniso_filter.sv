// Anisotropic filter

module aniso_filter #(
    parameter int W = 1920,
    parameter int H = 960,
    parameter int QUEUE_DEPTH = 16
) (
    input  logic          clk,
    input  logic          rst,
    input  logic          job_start,
    input  logic          job_abort,

    input  logic          pix_valid,
    output logic          pix_ready,
    input  logic [2:0]    pix_face,
    input  logic [8:0]    pix_i,
    input  logic [8:0]    pix_j,
    input  logic signed [19:0] pix_u,
    input  logic signed [19:0] pix_v,
    input  logic [15:0]   pix_step,
    input  logic [1:0]    pix_ntap_log2,
    /* verilator lint_off UNUSEDSIGNAL */
    // the pair stream needs no end marker
    input  logic          pix_last,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic          req_valid,
    input  logic          req_ready,
    output logic [9:0]    req_col,
    output logic [9:0]    req_row,
    input  logic          rsp_valid,
    output logic          rsp_ready,
    input  logic [127:0]  rsp_data,

    output logic          out_valid,
    input  logic          out_ready,
    output logic [2:0]    out_face,
    output logic [4:0]    out_brow,
    output logic [4:0]    out_bcol,
    output logic [6:0]    out_index,
    output logic [31:0]   out_data
);

    localparam int BILINEAR_LATENCY = 6;

    logic flush;
    assign flush = job_start || job_abort;

    // expand pixels into taps
    logic        tap_room;
    logic        tap_push;
    logic [41:0] tap_data;

    filter_tap_gen #(.W(W), .H(H)) u_tap_gen (
        .clk, .rst, .flush,
        .pix_valid, .pix_ready, .pix_face, .pix_i, .pix_j, .pix_u, .pix_v,
        .pix_step, .pix_ntap_log2,
        .req_valid, .req_ready, .req_col, .req_row,
        .tap_room, .tap_push, .tap_data
    );

    // hold each tap until its quad returns
    logic        en;
    logic        accept;
    logic [41:0] head;

    assign rsp_ready = en;
    assign accept = rsp_valid && en;

    filter_queue #(.WIDTH(42), .DEPTH(QUEUE_DEPTH)) u_queue (
        .clk, .rst, .flush,
        .room(tap_room), .push(tap_push), .push_data(tap_data),
        .pop(accept), .head
    );

    logic [8:0]  head_x;
    logic [8:0]  head_frac_y;
    logic [23:0] head_pixel;

    assign {head_x, head_frac_y, head_pixel} = head;

    // interpolate
    logic [23:0] value_y;
    logic [23:0] value_cb;
    logic [23:0] value_cr;

    filter_bilinear u_bilinear (
        .clk, .en, .quad(rsp_data), .tap_x(head_x), .frac_y(head_frac_y),
        .value_y, .value_cb, .value_cr
    );

    logic [BILINEAR_LATENCY:1] valid;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            valid <= '0;
        end else if (flush) begin
            valid <= '0;
        end else if (en) begin
            valid <= {valid[BILINEAR_LATENCY-1:1], accept};
        end
    end

    logic [23:0] pixel_info;

    lane_delay #(.WIDTH(24), .DEPTH(BILINEAR_LATENCY)) u_pixel_delay (
        .clk, .en, .d(head_pixel), .q(pixel_info)
    );

    logic       last_tap;
    logic [1:0] ntap_log2;
    logic       even;
    logic [19:0] position;

    assign {last_tap, ntap_log2, even, position} = pixel_info;

    // sum the taps of a pixel
    logic        first_tap;
    logic [26:0] sum [3];
    logic [26:0] total [3];
    logic [1:0]  total_log2;
    logic        total_even;
    logic [19:0] total_position;
    logic        total_valid;

    assign sum[0] = (first_tap ? 27'd0 : total[0]) + 27'(value_y);
    assign sum[1] = (first_tap ? 27'd0 : total[1]) + 27'(value_cb);
    assign sum[2] = (first_tap ? 27'd0 : total[2]) + 27'(value_cr);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            first_tap <= 1'b1;
            total_valid <= 1'b0;
        end else if (flush) begin
            first_tap <= 1'b1;
            total_valid <= 1'b0;
        end else if (en) begin
            if (valid[BILINEAR_LATENCY]) begin
                first_tap <= last_tap;
            end
            total_valid <= valid[BILINEAR_LATENCY] && last_tap;
        end
    end

    always_ff @(posedge clk) begin
        if (en && valid[BILINEAR_LATENCY]) begin
            for (int c = 0; c < 3; c++) begin
                total[c] <= sum[c];
            end
            total_log2 <= ntap_log2;
            total_even <= even;
            total_position <= position;
        end
    end

    // divide by N with rounding
    logic [7:0] result [3];

    always_comb begin
        for (int c = 0; c < 3; c++) begin
            result[c] = 8'((total[c] + (27'd32768 << total_log2)) >> (5'd16 + 5'(total_log2)));
        end
    end

    // pair the even pixel with the odd one after it
    logic [7:0] even_y;
    logic [7:0] even_cb;
    logic [7:0] even_cr;
    logic       room;
    logic       push;

    assign en = room;
    assign push = en && total_valid && !total_even;

    always_ff @(posedge clk) begin
        if (en && total_valid && total_even) begin
            even_y <= result[0];
            even_cb <= result[1];
            even_cr <= result[2];
        end
    end

    logic [51:0] out_word;

    lane_skid #(.WIDTH(52)) u_skid (
        .clk, .rst, .flush, .room,
        .push,
        .push_data({total_position, result[0], even_cr, even_y, even_cb}),
        .out_valid, .out_ready,
        .out_data(out_word)
    );

    assign {out_face, out_brow, out_bcol, out_index, out_data} = out_word;

endmodule
