// Gray-pointer asynchronous FIFO

module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst,
  input  logic                  wr_clear,
  input  logic                  wr_valid,
  output logic                  wr_ready,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_level,

  input  logic                  rd_clk,
  input  logic                  rd_rst,
  input  logic                  rd_clear,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [WIDTH-1:0]      rd_data,
  output logic [DEPTH_LOG2:0]   rd_level
);

  localparam int P = DEPTH_LOG2 + 1;

  function automatic logic [P-1:0] to_gray(input logic [P-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [P-1:0] from_gray(input logic [P-1:0] value);
    logic [P-1:0] result;
    result[P-1] = value[P-1];
    for (int i = P - 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [P-1:0] wr_binary, wr_gray;
  logic [P-1:0] rd_binary, rd_gray;
  logic [P-1:0] rd_gray_sync, wr_gray_sync;
  logic [P-1:0] rd_gray_seen, wr_gray_seen;

  cdc_sync #(.WIDTH(P)) rd_pointer_crossing (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  cdc_sync #(.WIDTH(P)) wr_pointer_crossing (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  // A side under clear ignores the far pointer, so a far side that is being
  // reset or cleared at the same time is never seen half way.
  assign rd_gray_seen = wr_clear ? '0 : rd_gray_sync;
  assign wr_gray_seen = rd_clear ? '0 : wr_gray_sync;

  // write side
  logic         push;
  logic [P-1:0] wr_binary_next, wr_gray_next;
  logic         full_next;

  assign push           = wr_valid && wr_ready;
  assign wr_binary_next = wr_binary + P'(push);
  assign wr_gray_next   = to_gray(wr_binary_next);
  assign full_next      = wr_gray_next == {~rd_gray_seen[P-1:P-2], rd_gray_seen[P-3:0]};

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      wr_ready  <= 1'b0;
      wr_level  <= '0;
    end else if (wr_clear) begin
      wr_binary <= '0;
      wr_gray   <= '0;
      wr_ready  <= 1'b0;
      wr_level  <= '0;
    end else begin
      wr_binary <= wr_binary_next;
      wr_gray   <= wr_gray_next;
      wr_ready  <= !full_next;
      wr_level  <= wr_binary_next - from_gray(rd_gray_seen);
    end

  // read side, first word held in the memory output register
  logic         fetch;
  logic         empty;
  logic [P-1:0] rd_binary_next, rd_gray_next;

  assign fetch          = !empty && (!rd_valid || rd_ready);
  assign rd_binary_next = rd_binary + P'(fetch);
  assign rd_gray_next   = to_gray(rd_binary_next);

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      empty     <= 1'b1;
      rd_valid  <= 1'b0;
      rd_level  <= '0;
    end else if (rd_clear) begin
      rd_binary <= '0;
      rd_gray   <= '0;
      empty     <= 1'b1;
      rd_valid  <= 1'b0;
      rd_level  <= '0;
    end else begin
      rd_binary <= rd_binary_next;
      rd_gray   <= rd_gray_next;
      empty     <= rd_gray_next == wr_gray_seen;
      if (fetch)         rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
      rd_level  <= from_gray(wr_gray_seen) - rd_binary_next
                 + P'(fetch || (rd_valid && !rd_ready));
    end

  cell_sram_1r1w_2clk #(
    .DEPTH (1 << DEPTH_LOG2),
    .WIDTH (WIDTH)
  ) storage (
    .write_clk     (wr_clk),
    .write_enable  (push),
    .write_address (wr_binary[DEPTH_LOG2-1:0]),
    .write_data    (wr_data),
    .read_clk      (rd_clk),
    .read_enable   (fetch),
    .read_address  (rd_binary[DEPTH_LOG2-1:0]),
    .read_data     (rd_data)
  );

endmodule
