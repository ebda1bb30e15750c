// Repeated value publisher for cdc_word

module value_publisher #(
  parameter int WIDTH = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] value,
  output logic             src_valid,
  input  logic             src_ready,
  output logic [WIDTH-1:0] src_data
);

  // Send the current value again after every transfer, so a far side that
  // has been reset alone learns it within one handshake.
  always_ff @(posedge clk or posedge rst)
    if (rst) src_valid <= 1'b0;
    else     src_valid <= 1'b1;

  always_ff @(posedge clk)
    if (!src_valid || src_ready) src_data <= value;

endmodule
