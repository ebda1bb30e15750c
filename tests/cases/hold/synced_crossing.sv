// A bit from one clock into another through the design's two-flop synchronizer

module synced_crossing (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_b,
  input  logic d,
  output logic q
);

  logic launch, synced;

  always_ff @(posedge clk_a) launch <= d;

  cdc_sync #(.WIDTH(1)) crossing (
    .clk (clk_b),
    .rst (rst_b),
    .d   (launch),
    .q   (synced)
  );

  always_ff @(posedge clk_b) q <= synced;

endmodule
