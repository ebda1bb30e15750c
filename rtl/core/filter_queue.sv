// Tap queue

module filter_queue #(
    parameter int WIDTH = 42,
    parameter int DEPTH = 16
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             flush,
    output logic             room,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    input  logic             pop,
    output logic [WIDTH-1:0] head
);

    localparam int PTR_W = $clog2(DEPTH);

    // Entries are a packed array with one enable each, so the queue stays
    // in flops and is not inferred as a memory.
    logic [DEPTH-1:0][WIDTH-1:0] entry;
    logic [PTR_W-1:0] write_ptr;
    logic [PTR_W-1:0] read_ptr;
    logic [PTR_W:0]   count;

    assign room = count != (PTR_W + 1)'(DEPTH);
    assign head = entry[read_ptr];

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            write_ptr <= '0;
            read_ptr <= '0;
            count <= '0;
        end else if (flush) begin
            write_ptr <= '0;
            read_ptr <= '0;
            count <= '0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 1'b1;
            end
            if (pop) begin
                read_ptr <= read_ptr + 1'b1;
            end
            count <= count + (PTR_W + 1)'(push) - (PTR_W + 1)'(pop);
        end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
        always_ff @(posedge clk) begin
            if (push && write_ptr == PTR_W'(e)) begin
                entry[e] <= push_data;
            end
        end
    end

endmodule
