// Lane block and pixel sequencer

module lane_block_sequencer #(
    parameter int LANE = 0,
    parameter int F = 480,
    parameter int P = 8,
    parameter int ACC_W = 28
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        job_start,
    input  logic        job_abort,
    input  logic        block_order,
    input  logic        en,
    input  logic        block_go,
    output logic        block_taken,
    output logic        block_pending,

    // direction generator
    input  logic        take_allowed,
    input  logic        row_allowed,
    output logic        cursor_settled,
    output logic [4:0]  cursor_bcol,
    output logic [4:0]  cursor_brow,
    output logic        block_active,
    output logic        emit,
    output logic [3:0]  emit_x,

    output logic        seq_valid,
    output logic [2:0]  seq_face,
    output logic [8:0]  seq_i,
    output logic [8:0]  seq_j,
    output logic signed [17:0] seq_a,
    output logic signed [17:0] seq_b,
    output logic        seq_last
);

    localparam int FP = F + 2 * P;
    localparam int BLOCKS = FP / 16;
    localparam int RF = ((1 << 24) + F / 2) / F;

    // The rounding term of the face coordinate is folded into the bases,
    // so A and B are plain bit slices of the accumulators.
    localparam logic signed [ACC_W-1:0] BASE_FIRST = ACC_W'((1 - F - 2 * P) * RF + 128);
    localparam logic signed [ACC_W-1:0] BLOCK_STEP = ACC_W'(32 * RF);
    localparam logic signed [ACC_W-1:0] PIXEL_STEP = ACC_W'(2 * RF);
    localparam logic [4:0] LAST_BLOCK = 5'(BLOCKS - 1);

    // job cursor
    logic [2:0] cursor_face;
    logic signed [ACC_W-1:0] cursor_col_base;
    logic signed [ACC_W-1:0] cursor_row_base;
    logic       cursor_done;
    logic [2:0] cursor_skip;
    logic       order;

    logic       block_ready;
    logic       take_block;
    logic       reverse;
    logic       row_end;

    assign cursor_settled = cursor_skip == 3'd0 && !cursor_done;
    assign block_ready = cursor_settled && block_go && take_allowed;
    assign block_taken = take_block;
    assign block_pending = !cursor_done;
    assign reverse = order && cursor_brow[0];
    assign row_end = reverse ? cursor_bcol == 5'd0 : cursor_bcol == LAST_BLOCK;

    // step the cursor through the job order until it reaches this lane's next block
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            cursor_face <= '0;
            cursor_brow <= '0;
            cursor_bcol <= '0;
            cursor_col_base <= BASE_FIRST;
            cursor_row_base <= BASE_FIRST;
            cursor_done <= 1'b1;
            cursor_skip <= '0;
            order <= 1'b0;
        end else if (job_start || job_abort) begin
            cursor_face <= '0;
            cursor_brow <= '0;
            cursor_bcol <= '0;
            cursor_col_base <= BASE_FIRST;
            cursor_row_base <= BASE_FIRST;
            cursor_done <= job_abort;
            cursor_skip <= 3'(LANE);
            order <= block_order;
        end else if (take_block) begin
            cursor_skip <= 3'd4;
        end else if (cursor_skip != 3'd0 && !cursor_done) begin
            cursor_skip <= cursor_skip - 3'd1;
            if (!row_end) begin
                cursor_bcol <= reverse ? cursor_bcol - 5'd1 : cursor_bcol + 5'd1;
                cursor_col_base <= reverse ? cursor_col_base - BLOCK_STEP : cursor_col_base + BLOCK_STEP;
            end else if (cursor_brow != LAST_BLOCK) begin
                cursor_brow <= cursor_brow + 5'd1;
                cursor_row_base <= cursor_row_base + BLOCK_STEP;
                if (!order) begin
                    cursor_bcol <= '0;
                    cursor_col_base <= BASE_FIRST;
                end
            end else if (cursor_face != 3'd5) begin
                cursor_face <= cursor_face + 3'd1;
                cursor_brow <= '0;
                cursor_bcol <= '0;
                cursor_col_base <= BASE_FIRST;
                cursor_row_base <= BASE_FIRST;
            end else begin
                cursor_done <= 1'b1;
            end
        end
    end

    // current block
    logic [2:0] block_face;
    logic [4:0] block_brow;
    logic [4:0] block_bcol;
    logic [3:0] pixel_x;
    logic [3:0] pixel_y;
    logic signed [ACC_W-1:0] block_col_base;
    logic signed [ACC_W-1:0] acc_a;
    logic signed [ACC_W-1:0] acc_b;

    logic block_end;
    logic known;

    assign block_end = pixel_x == 4'd15 && pixel_y == 4'd15;

    // Hold the last pixel of a block until the cursor has decided whether
    // another block follows, because pix_last must be exact.
    assign known = !block_end || cursor_done || cursor_skip == 3'd0;
    assign emit = en && block_active && known && row_allowed;
    assign emit_x = pixel_x;
    assign take_block = en && block_ready && (!block_active || (emit && block_end));

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            block_active <= 1'b0;
        end else if (job_start || job_abort) begin
            block_active <= 1'b0;
        end else if (take_block) begin
            block_active <= 1'b1;
        end else if (emit && block_end) begin
            block_active <= 1'b0;
        end
    end

    // walk the pixels of a block in raster order
    always_ff @(posedge clk) begin
        if (take_block) begin
            block_face <= cursor_face;
            block_brow <= cursor_brow;
            block_bcol <= cursor_bcol;
            block_col_base <= cursor_col_base;
            pixel_x <= '0;
            pixel_y <= '0;
            acc_a <= cursor_col_base;
            acc_b <= cursor_row_base;
        end else if (emit) begin
            pixel_x <= pixel_x + 4'd1;
            if (pixel_x == 4'd15) begin
                pixel_y <= pixel_y + 4'd1;
                acc_a <= block_col_base;
                acc_b <= acc_b + PIXEL_STEP;
            end else begin
                acc_a <= acc_a + PIXEL_STEP;
            end
        end
    end

    // register the pixel
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            seq_valid <= 1'b0;
        end else if (job_start || job_abort) begin
            seq_valid <= 1'b0;
        end else if (en) begin
            seq_valid <= emit;
        end
    end

    always_ff @(posedge clk) begin
        if (en) begin
            seq_face <= block_face;
            seq_i <= {block_bcol, pixel_x};
            seq_j <= {block_brow, pixel_y};
            seq_a <= 18'(acc_a >>> 8);
            seq_b <= 18'(acc_b >>> 8);
            seq_last <= block_end && cursor_done;
        end
    end

endmodule
