// Direction generator

module lane_direction #(
    parameter int F = 480,
    parameter int P = 8
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        flush,
    input  logic        en,
    input  logic        spacing,
    input  logic [16:0] cq_half,

    // sequencer
    input  logic        cursor_settled,
    input  logic [4:0]  cursor_column,
    input  logic [4:0]  cursor_row,
    input  logic        take_block,
    input  logic        block_active,
    input  logic        emit,
    input  logic [3:0]  emit_x,
    output logic        take_allowed,
    output logic        row_allowed,

    // pixel at the sequencer output
    input  logic signed [17:0] a,
    input  logic signed [17:0] b,
    output logic signed [17:0] s,
    output logic signed [17:0] t,

    // pixel entering the footprint multiplier
    input  logic        footprint_row_end,
    output logic [17:0] scale
);

    // Each block's sixteen column tangents go into one of two banks. The
    // rows of a block, its tangents and footprint scales, go into two
    // sixteen-entry rings that the sequencer and the footprint stage read
    // in order.
    logic       next_bank;
    logic       emit_bank;
    logic       eval_bank;
    logic [1:0] ready;
    logic       claimed;

    logic [4:0] t_written;
    logic [4:0] rows_written;
    logic [4:0] rows_emitted;
    logic [4:0] rows_passed;

    logic        start;
    logic        busy;
    logic        row_room;
    logic        col_write;
    logic [3:0]  col_index;
    logic        cols_complete;
    logic        row_write_t;
    logic        row_write_scale;
    logic [17:0] value;

    // A bank is written only after the last pixel of its previous block has
    // read it, and a ring entry only after the footprint stage has passed
    // its row, whatever the stalls.
    assign start = spacing && !busy && cursor_settled && !claimed && !ready[eval_bank]
                   && !(block_active && emit_bank == eval_bank);
    assign row_room = 5'(t_written - rows_passed) <= 5'd12;
    assign take_allowed = !spacing || ready[next_bank];
    assign row_allowed = !spacing || rows_emitted != rows_written;

    lane_tangent #(.F(F), .P(P)) u_tangent (
        .clk, .rst, .flush,
        .cq_half,
        .start,
        .block_column(cursor_column),
        .block_row(cursor_row),
        .row_room, .busy,
        .col_write, .col_index, .cols_complete,
        .row_write_t, .row_write_scale, .value
    );

    // track banks and rows
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            next_bank <= 1'b0;
            emit_bank <= 1'b0;
            eval_bank <= 1'b0;
            ready <= '0;
            claimed <= 1'b0;
            t_written <= '0;
            rows_written <= '0;
            rows_emitted <= '0;
            rows_passed <= '0;
        end else if (flush) begin
            next_bank <= 1'b0;
            emit_bank <= 1'b0;
            eval_bank <= 1'b0;
            ready <= '0;
            claimed <= 1'b0;
            t_written <= '0;
            rows_written <= '0;
            rows_emitted <= '0;
            rows_passed <= '0;
        end else begin
            if (start) begin
                claimed <= 1'b1;
            end
            if (cols_complete) begin
                ready[eval_bank] <= 1'b1;
                eval_bank <= !eval_bank;
            end
            if (take_block) begin
                ready[next_bank] <= 1'b0;
                emit_bank <= next_bank;
                next_bank <= !next_bank;
                claimed <= 1'b0;
            end
            if (row_write_t) begin
                t_written <= t_written + 5'd1;
            end
            if (row_write_scale) begin
                rows_written <= rows_written + 5'd1;
            end
            if (emit && emit_x == 4'd15) begin
                rows_emitted <= rows_emitted + 5'd1;
            end
            if (en && footprint_row_end) begin
                rows_passed <= rows_passed + 5'd1;
            end
        end
    end

    // store the column tangents
    logic signed [17:0] s_stored;

    cell_sram_1r1w #(.DEPTH(32), .WIDTH(18), .OLD_DATA_ON_COLLISION(1'b0)) u_columns (
        .clk,
        .write_enable(col_write),
        .write_address({eval_bank, col_index}),
        .write_data(value),
        .read_enable(en),
        .read_address({emit_bank, emit_x}),
        .read_data(s_stored)
    );

    // store the row tangents and scales
    logic signed [17:0] t_stored;

    cell_sram_1r1w #(.DEPTH(16), .WIDTH(18), .OLD_DATA_ON_COLLISION(1'b0)) u_row_tangents (
        .clk,
        .write_enable(row_write_t),
        .write_address(t_written[3:0]),
        .write_data(value),
        .read_enable(en),
        .read_address(rows_emitted[3:0]),
        .read_data(t_stored)
    );

    cell_sram_1r1w #(.DEPTH(16), .WIDTH(18), .OLD_DATA_ON_COLLISION(1'b0)) u_row_scales (
        .clk,
        .write_enable(row_write_scale),
        .write_address(rows_written[3:0]),
        .write_data(value),
        .read_enable(en),
        .read_address(rows_passed[3:0]),
        .read_data(scale)
    );

    // pick the spacing
    always_ff @(posedge clk) begin
        if (en) begin
            s <= spacing ? s_stored : a;
            t <= spacing ? t_stored : b;
        end
    end

endmodule
