// Output register in the I/O cell

module io_output_reg #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] pad
);

`ifdef SYNTHESIS
  // drive both halves of an ODDRX1F with the same bit
  for (genvar i = 0; i < WIDTH; i++) begin : bit_register
    ODDRX1F register (
      .SCLK (clk),
      .RST  (1'b0),
      .D0   (d[i]),
      .D1   (d[i]),
      .Q    (pad[i])
    );
  end
`else
  always_ff @(posedge clk) pad <= d;
`endif

endmodule
