// Forwarded clock through ODDRX1F

module io_clock_out (
  input  logic clk,
  output logic pad
);

`ifdef SYNTHESIS
  ODDRX1F register (
    .SCLK (clk),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (pad)
  );
`else
  assign pad = clk;
`endif

endmodule
