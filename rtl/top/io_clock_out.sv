// Forwarded clock through ODDRX1F

module io_clock_out #(
  parameter bit INVERT = 1'b0
) (
  input  logic clk,
  output logic pad
);

`ifdef SYNTHESIS
  ODDRX1F register (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (!INVERT),
    .D1   (INVERT),
    .Q    (pad)
  );
`else
  assign pad = INVERT ? !clk : clk;
`endif

endmodule
