// Toggle pulse synchronizer

module cdc_pulse (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  // flip on every source pulse
  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst)        toggle <= 1'b0;
    else if (src_pulse) toggle <= ~toggle;

  cdc_sync #(.WIDTH(1)) sync (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (toggle),
    .q   (toggle_sync)
  );

  // Pulses closer than two destination cycles merge. A reset of the source
  // side alone while the toggle is high gives one extra destination pulse.
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      toggle_seen <= 1'b0;
      dst_pulse   <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      dst_pulse   <= toggle_sync ^ toggle_seen;
    end

endmodule
