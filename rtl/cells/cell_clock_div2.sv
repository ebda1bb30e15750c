// Divide-by-two control clock, FPGA version

module cell_clock_div2 (
  input  logic clk_in,
  input  logic rst,
  output logic clk_ctrl,
  output logic ctrl_en
);

  assign clk_ctrl = clk_in;

  // mark every second cycle as the control edge
  always_ff @(posedge clk_in or posedge rst)
    if (rst) ctrl_en <= 1'b0;
    else     ctrl_en <= ~ctrl_en;

endmodule
