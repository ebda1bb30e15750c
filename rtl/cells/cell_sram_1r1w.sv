// Simple dual-port SRAM

module cell_sram_1r1w #(
  parameter int DEPTH = 512,
  parameter int WIDTH = 36,
  parameter bit OLD_DATA_ON_COLLISION = 1'b1,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                    clk,
  input  logic                    write_enable,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [WIDTH-1:0]        write_data,
  input  logic                    read_enable,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [WIDTH-1:0]        read_data
);

  if (OLD_DATA_ON_COLLISION) begin : old_data

    // The block RAM leaves a same-cycle collision undefined, so synthesis
    // delays the write by one cycle and bypasses it (about 50 LUTs and 80
    // flops at 512x36).
    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk)
      if (write_enable) memory[write_address] <= write_data;

    always_ff @(posedge clk)
      if (read_enable) read_data <= memory[read_address];

  end else begin : bare

    (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk)
      if (write_enable) memory[write_address] <= write_data;

    always_ff @(posedge clk)
      if (read_enable) read_data <= memory[read_address];

  end

endmodule
