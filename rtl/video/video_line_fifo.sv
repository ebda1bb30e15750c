// Line FIFO on one SRAM

module video_line_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 9
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  output logic                  full,
  output logic [DEPTH_LOG2+1:0] level,

  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [WIDTH-1:0]      out_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [DEPTH_LOG2-1:0] write_pointer, read_pointer;
  logic [DEPTH_LOG2:0]   stored;
  logic                  read_pending;
  logic [1:0]            held;
  logic [WIDTH-1:0]      head, second;
  logic [WIDTH-1:0]      read_data;
  logic                  pop, fetch, accept;

  assign full      = stored == (DEPTH_LOG2+1)'(DEPTH);
  assign accept    = push && !full;
  assign out_valid = held != 2'd0;
  assign out_data  = head;
  assign pop       = out_valid && out_ready;

  // keep at most two words in the output stage, counting the read in flight
  assign fetch = stored != '0
              && ({1'b0, held} + {2'b00, read_pending} - {2'b00, pop}) < 3'd2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
      held          <= 2'd0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      read_pending  <= 1'b0;
      held          <= 2'd0;
    end else begin
      write_pointer <= write_pointer + DEPTH_LOG2'(accept);
      read_pointer  <= read_pointer + DEPTH_LOG2'(fetch);
      stored        <= stored + (DEPTH_LOG2+1)'(accept) - (DEPTH_LOG2+1)'(fetch);
      read_pending  <= fetch;
      held          <= held + 2'(read_pending) - 2'(pop);
    end

  // shift the output stage
  always_ff @(posedge clk)
    if (pop) begin
      if (read_pending && held == 2'd1) head <= read_data;
      else                              head <= second;
      if (read_pending && held == 2'd2) second <= read_data;
    end else if (read_pending) begin
      if (held == 2'd0) head   <= read_data;
      else              second <= read_data;
    end

  always_comb level = (DEPTH_LOG2+2)'(stored) + (DEPTH_LOG2+2)'(held) + (DEPTH_LOG2+2)'(read_pending);

  cell_sram_1r1w #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) storage (
    .clk           (clk),
    .write_enable  (accept),
    .write_address (write_pointer),
    .write_data    (push_data),
    .read_enable   (fetch),
    .read_address  (read_pointer),
    .read_data     (read_data)
  );

endmodule
