// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic arst,
  output logic rst
);

  (* keep *) logic [1:0] stage;

  // assert at once, release after two edges
  always_ff @(posedge clk or posedge arst)
    if (arst) stage <= 2'b11;
    else      stage <= {stage[0], 1'b0};

  assign rst = stage[1];

endmodule
