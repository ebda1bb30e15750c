// Input register in the I/O cell

module io_input_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] pad,
  output logic [WIDTH-1:0] q
);

`ifdef SYNTHESIS
  // Use the rising-edge half of an IDDRX1F, which holds the register in the
  // I/O cell and adds one cycle of latency.
  for (genvar i = 0; i < WIDTH; i++) begin : bit_register
    IDDRX1F register (
      .D    (pad[i]),
      .SCLK (clk),
      .RST  (1'b0),
      .Q0   (q[i]),
      .Q1   ()
    );
  end
`else
  logic [WIDTH-1:0] sampled;

  always_ff @(posedge clk) begin
    sampled <= pad;
    q       <= sampled;
  end
`endif

endmodule
