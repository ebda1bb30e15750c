// True dual-port SRAM

module cell_sram_2rw #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 18,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    a_enable,
  input  logic                    a_write_enable,
  input  logic [ADDRESS_BITS-1:0] a_address,
  input  logic [WIDTH-1:0]        a_write_data,
  output logic [WIDTH-1:0]        a_read_data,
  input  logic                    b_enable,
  input  logic                    b_write_enable,
  input  logic [ADDRESS_BITS-1:0] b_address,
  input  logic [WIDTH-1:0]        b_write_data,
  output logic [WIDTH-1:0]        b_read_data
);

  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  // An enabled access always reads, and a write reads the old word.
  always_ff @(posedge clk)
    if (a_enable) begin
      if (a_write_enable) memory[a_address] <= a_write_data;
      a_read_data <= memory[a_address];
    end

  always_ff @(posedge clk)
    if (b_enable) begin
      if (b_write_enable) memory[b_address] <= b_write_data;
      b_read_data <= memory[b_address];
    end

endmodule
