// Register bus driver
`timescale 1ns/1ps

module reg_driver #(
  parameter int TIMEOUT_CYCLES = 20000
) (
  input  logic        clk,
  input  logic        ctrl_en,
  output logic        reg_valid,
  input  logic        reg_ready,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_rvalid,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  int unsigned timeouts = 0;
  int unsigned accesses = 0;

  initial begin
    reg_valid = 0;
    reg_write = 0;
    reg_addr = 0;
    reg_wdata = 0;
  end

  // wait for the next control-clock edge
  task automatic control_edge();
    do @(posedge clk); while (!ctrl_en);
  endtask

  // one access, held until accepted, then wait for the response
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error);
    int cycles;
    control_edge();
    reg_valid <= 1;
    reg_write <= write;
    reg_addr <= address;
    reg_wdata <= data;
    cycles = 0;
    do begin
      control_edge();
      cycles++;
    end while (!reg_ready && cycles < TIMEOUT_CYCLES);
    reg_valid <= 0;
    while (!reg_rvalid && cycles < TIMEOUT_CYCLES) begin
      control_edge();
      cycles++;
    end
    accesses++;
    read_data = reg_rdata;
    error = reg_error;
    if (cycles >= TIMEOUT_CYCLES) begin
      timeouts++;
      error = 1;
      $display("reg_driver: ERROR no response to %s of %h", write ? "write" : "read", address);
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    access(1, address, data, unused, error);
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data, output bit error);
    access(0, address, 32'h0, data, error);
  endtask

endmodule
