// Handshake word synchronizer

module cdc_word #(
  parameter int WIDTH = 8
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_valid,
  output logic             src_ready,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  logic             request;
  logic             request_sync;
  logic             request_seen;
  logic             acknowledge_sync;
  logic [WIDTH-1:0] hold;

  // source: load the word, raise request, wait for the acknowledge to fall
  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) begin
      request   <= 1'b0;
      src_ready <= 1'b0;
    end else begin
      if (src_valid && src_ready) begin
        request   <= 1'b1;
        src_ready <= 1'b0;
      end else if (request && acknowledge_sync) begin
        request   <= 1'b0;
      end else if (!request && !acknowledge_sync) begin
        src_ready <= 1'b1;
      end
    end

  always_ff @(posedge src_clk)
    if (src_valid && src_ready) hold <= src_data;

  cdc_sync #(.WIDTH(1)) request_crossing (
    .clk (dst_clk),
    .rst (dst_rst),
    .d   (request),
    .q   (request_sync)
  );

  cdc_sync #(.WIDTH(1)) acknowledge_crossing (
    .clk (src_clk),
    .rst (src_rst),
    .d   (request_sync),
    .q   (acknowledge_sync)
  );

  // destination: take the word on the rising request
  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) begin
      request_seen <= 1'b0;
      dst_valid    <= 1'b0;
    end else begin
      request_seen <= request_sync;
      dst_valid    <= request_sync && !request_seen;
    end

  // The hold register is static while the request is high, so it is sampled
  // here without a synchronizer.
  always_ff @(posedge dst_clk)
    if (request_sync && !request_seen) dst_data <= hold;

endmodule
