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
  logic [P-1:0] rd_binary_seen, wr_binary_seen;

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
  // reset or cleared at the same time is never seen half way. The far
  // pointer and its binary value are registered once more after the
  // synchronizer, which keeps the Gray decode off the level and flag paths.
  // The extra cycle only makes the far side look later, which is safe.
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      rd_gray_seen   <= '0;
      rd_binary_seen <= '0;
    end else if (wr_clear) begin
      rd_gray_seen   <= '0;
      rd_binary_seen <= '0;
    end else begin
      rd_gray_seen   <= rd_gray_sync;
      rd_binary_seen <= from_gray(rd_gray_sync);
    end

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      wr_gray_seen   <= '0;
      wr_binary_seen <= '0;
    end else if (rd_clear) begin
      wr_gray_seen   <= '0;
      wr_binary_seen <= '0;
    end else begin
      wr_gray_seen   <= wr_gray_sync;
      wr_binary_seen <= from_gray(wr_gray_sync);
    end

  // Write side. The stepped pointers are kept in flops beside the pointers,
  // so both outcomes of the full compare come from flops and a late push
  // only selects between them.
  logic         push;
  logic [P-1:0] wr_binary_step, wr_gray_step, full_gray;
  logic         full_next;

  assign push           = wr_valid && wr_ready;
  assign full_gray      = {~rd_gray_seen[P-1:P-2], rd_gray_seen[P-3:0]};
  assign full_next      = push ? wr_gray_step == full_gray : wr_gray == full_gray;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      wr_binary      <= '0;
      wr_gray        <= '0;
      wr_binary_step <= P'(1);
      wr_gray_step   <= P'(1);
      wr_ready       <= 1'b0;
      wr_level       <= '0;
    end else if (wr_clear) begin
      wr_binary      <= '0;
      wr_gray        <= '0;
      wr_binary_step <= P'(1);
      wr_gray_step   <= P'(1);
      wr_ready       <= 1'b0;
      wr_level       <= '0;
    end else begin
      if (push) begin
        wr_binary      <= wr_binary_step;
        wr_gray        <= wr_gray_step;
        wr_binary_step <= wr_binary_step + P'(1);
        wr_gray_step   <= to_gray(wr_binary_step + P'(1));
      end
      wr_ready  <= !full_next;
      wr_level  <= wr_binary - rd_binary_seen + P'(push);
    end

  // Read side, first word held in the memory output register. As on the
  // write side, a late fetch only selects between outcomes from flops.
  logic         fetch;
  logic         empty;
  logic [P-1:0] rd_binary_step, rd_gray_step;
  logic         hold;

  assign fetch          = !empty && (!rd_valid || rd_ready);
  assign hold           = rd_valid && !rd_ready;

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      rd_binary      <= '0;
      rd_gray        <= '0;
      rd_binary_step <= P'(1);
      rd_gray_step   <= P'(1);
      empty          <= 1'b1;
      rd_valid       <= 1'b0;
      rd_level       <= '0;
    end else if (rd_clear) begin
      rd_binary      <= '0;
      rd_gray        <= '0;
      rd_binary_step <= P'(1);
      rd_gray_step   <= P'(1);
      empty          <= 1'b1;
      rd_valid       <= 1'b0;
      rd_level       <= '0;
    end else begin
      if (fetch) begin
        rd_binary      <= rd_binary_step;
        rd_gray        <= rd_gray_step;
        rd_binary_step <= rd_binary_step + P'(1);
        rd_gray_step   <= to_gray(rd_binary_step + P'(1));
      end
      empty     <= fetch ? rd_gray_step == wr_gray_seen : rd_gray == wr_gray_seen;
      if (fetch)         rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
      rd_level  <= wr_binary_seen - rd_binary + P'(!fetch && hold);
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
