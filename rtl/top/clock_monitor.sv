// Clock activity monitor

module clock_monitor #(
  parameter int STOP_CYCLES  = 16,
  parameter int RETURN_EDGES = 1024
) (
  input  logic clk_ref,
  input  logic rst_ref,
  input  logic clk_watched,
  output logic present
);

  // The divider leaves reset two edges of the watched clock after the
  // reference reset falls, so its release crosses in a reset synchronizer
  // (clock chapter, clock crossings). A stopped clock keeps it in reset.
  logic rst_watched;

  reset_sync watched_reset (
    .clk  (clk_watched),
    .arst (rst_ref),
    .rst  (rst_watched)
  );

  // Divide by 16 first, so each level of the crossed bit lasts longer than
  // one reference period for clocks up to 200 MHz.
  logic [3:0] divider;

  always_ff @(posedge clk_watched or posedge rst_watched)
    if (rst_watched) divider <= '0;
    else             divider <= divider + 1'b1;

  logic divided, divided_seen;

  cdc_sync #(.WIDTH(1)) crossing (
    .clk (clk_ref),
    .rst (rst_ref),
    .d   (divider[3]),
    .q   (divided)
  );

  // time the gaps between edges and count edges since the last gap
  localparam int QUIET_BITS = $clog2(STOP_CYCLES + 1);
  localparam int EDGE_BITS  = $clog2(RETURN_EDGES + 1);

  logic [QUIET_BITS-1:0] quiet;
  logic [EDGE_BITS-1:0]  edges;
  logic                  toggled;

  assign toggled = divided != divided_seen;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      divided_seen <= 1'b0;
      quiet        <= '0;
      edges        <= '0;
      present      <= 1'b0;
    end else begin
      divided_seen <= divided;
      if (toggled) begin
        quiet <= '0;
        if (edges != EDGE_BITS'(RETURN_EDGES))
          edges <= edges + 1'b1;
        else
          present <= 1'b1;
      end else if (quiet != QUIET_BITS'(STOP_CYCLES)) begin
        quiet <= quiet + 1'b1;
      end else begin
        edges   <= '0;
        present <= 1'b0;
      end
    end

endmodule
