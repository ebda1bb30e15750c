// Two-flop synchronizer

module cdc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* keep *) logic [WIDTH-1:0] meta;
  (* keep *) logic [WIDTH-1:0] stable;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      meta   <= '0;
      stable <= '0;
    end else begin
      meta   <= d;
      stable <= meta;
    end

  assign q = stable;

endmodule
