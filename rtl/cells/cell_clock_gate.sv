// Clock gate, FPGA version

module cell_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk,
  output logic gclk_en
);

  // keep the clock running and hand the enable to the flops behind the gate
  assign gclk    = clk;
  assign gclk_en = enable | test_enable;

endmodule
