// Small register FIFO

module texel_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  flush,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic                  empty,
  output logic                  full,
  output logic [POINTER_BITS:0] count,
  output logic [WIDTH-1:0]      head
);

  logic [WIDTH-1:0]        entry [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;

  assign empty = count == '0;
  assign full  = count == (POINTER_BITS + 1)'(DEPTH);
  assign head  = entry[read_pointer];

  function automatic logic [POINTER_BITS-1:0] next(input logic [POINTER_BITS-1:0] pointer);
    return pointer == (POINTER_BITS)'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      count         <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else if (flush) begin
      count         <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
    end else begin
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(pop);
      if (push) write_pointer <= next(write_pointer);
      if (pop)  read_pointer  <= next(read_pointer);
    end

  always_ff @(posedge clk)
    if (push) entry[write_pointer] <= push_data;

endmodule
