// Two-entry output buffer

module lane_skid #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             flush,
    output logic             room,
    input  logic             push,
    input  logic [WIDTH-1:0] push_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic [1:0] count;
    logic       pop;
    logic [WIDTH-1:0] spare;

    // Room comes from the count register alone, so the pipeline enable
    // does not depend on the ready input in the same cycle.
    assign room = count != 2'd2;
    assign out_valid = count != 2'd0;
    assign pop = out_valid && out_ready;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            count <= '0;
        end else if (flush) begin
            count <= '0;
        end else begin
            count <= count + {1'b0, push} - {1'b0, pop};
        end
    end

    // head register feeds the port, spare catches one push behind it
    always_ff @(posedge clk) begin
        if (count == 2'd0 || (count == 2'd1 && pop)) begin
            if (push) begin
                out_data <= push_data;
            end
        end else if (pop) begin
            out_data <= spare;
        end
        if (push && count == 2'd1 && !pop) begin
            spare <= push_data;
        end
    end

endmodule
