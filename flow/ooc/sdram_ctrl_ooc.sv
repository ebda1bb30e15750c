// SDRAM controller out-of-context wrapper
module sdram_ctrl_ooc (
  input  logic             clk, rst, warm_start,
  input  logic [4:0]       req_valid, output logic [4:0] req_grant,
  input  logic [4:0]       req_write, input logic [4:0][23:0] req_addr,
  input  logic [4:0][6:0]  req_count, input logic [4:0][8:0] req_stride,
  input  logic [11:0]      video_out_level, video_in_level,
  output logic init_done,
  output logic wr_pop, output logic [2:0] wr_port, input logic [31:0] wr_data,
  output logic write_done, output logic [2:0] write_done_port,
  output logic rd_valid, output logic [2:0] rd_port, output logic [31:0] rd_data, output logic rd_last,
  output logic phy_cke, phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n,
  output logic [1:0] phy_ba, output logic [12:0] phy_addr, output logic [3:0] phy_dqm,
  output logic [31:0] phy_dq_out, output logic phy_dq_oe, input logic [31:0] phy_dq_in
);
  logic cmd_valid, cmd_ready, cmd_ready_soon, cmd_write;
  logic [2:0] cmd_port; logic [23:0] cmd_addr; logic [6:0] cmd_count; logic [8:0] cmd_stride;
  sdram_arbiter arbiter (.*);
  sdram_ctrl controller (.*);
endmodule
