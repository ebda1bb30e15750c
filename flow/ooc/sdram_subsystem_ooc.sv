// SDRAM subsystem out-of-context wrapper

module sdram_subsystem_ooc (
  input  logic        clk_sdram,
  input  logic        clk_sdram_fwd,
  input  logic        rst_sdram,
  input  logic        warm_start,
  output logic        init_done,
  input  logic [4:0]  iso_a_req,
  output logic [4:0]  iso_a_ack,
  input  logic        iso_b_req,
  output logic [4:0]  iso_b_ack,

  input  logic        clk_vout,
  input  logic        rst_vout,
  input  logic        video_out_cmd_valid,
  output logic        video_out_cmd_ready,
  input  logic [23:0] video_out_cmd_addr,
  input  logic [6:0]  video_out_cmd_count,
  input  logic [8:0]  video_out_cmd_stride,
  output logic        video_out_rd_valid,
  input  logic        video_out_rd_ready,
  output logic [31:0] video_out_rd_data,
  output logic        video_out_rd_last,
  output logic        video_out_abort,

  input  logic        clk_vin,
  input  logic        rst_vin,
  input  logic        video_in_cmd_valid,
  output logic        video_in_cmd_ready,
  input  logic [23:0] video_in_cmd_addr,
  input  logic [6:0]  video_in_cmd_count,
  input  logic [8:0]  video_in_cmd_stride,
  input  logic        video_in_wr_valid,
  output logic        video_in_wr_ready,
  input  logic [31:0] video_in_wr_data,
  output logic        video_in_wr_done,
  output logic        video_in_abort,

  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        tile_cmd_valid,
  output logic        tile_cmd_ready,
  input  logic [23:0] tile_cmd_addr,
  input  logic [6:0]  tile_cmd_count,
  input  logic [8:0]  tile_cmd_stride,
  output logic        tile_rd_valid,
  input  logic        tile_rd_ready,
  output logic [63:0] tile_rd_data,
  output logic        tile_rd_last,
  output logic        tile_abort,
  input  logic        face_cmd_valid,
  output logic        face_cmd_ready,
  input  logic [23:0] face_cmd_addr,
  input  logic [6:0]  face_cmd_count,
  input  logic [8:0]  face_cmd_stride,
  input  logic        face_wr_valid,
  output logic        face_wr_ready,
  input  logic [63:0] face_wr_data,
  output logic        face_wr_done,
  output logic        face_abort,

  input  logic        clk_tx,
  input  logic        rst_tx,
  input  logic        host_cmd_valid,
  output logic        host_cmd_ready,
  input  logic [23:0] host_cmd_addr,
  input  logic [6:0]  host_cmd_count,
  input  logic [8:0]  host_cmd_stride,
  output logic        host_rd_valid,
  input  logic        host_rd_ready,
  output logic [31:0] host_rd_data,
  output logic        host_rd_last,
  output logic        host_abort,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  sdram_subsystem memory (.*);

endmodule

// Stand in for the I/O cells, which cannot be placed out of context. Read
// this file instead of rtl/mem/sdram_phy_ecp5.sv. Its registers sit in the
// fabric, and the data pins are only read, because nextpnr cannot place a
// tristate buffer here. The output registers are kept so that the write data
// path stays in the netlist.
/* verilator lint_off DECLFILENAME */
// the stand-in takes the name of the module that it replaces
module sdram_phy_ecp5 (
  input  logic        clk,
  input  logic        clk_sdram_fwd,
  input  logic        rst,
  input  logic        phy_cke,
  input  logic        phy_cs_n,
  input  logic        phy_ras_n,
  input  logic        phy_cas_n,
  input  logic        phy_we_n,
  input  logic [1:0]  phy_ba,
  input  logic [12:0] phy_addr,
  input  logic [3:0]  phy_dqm,
  input  logic [31:0] phy_dq_out,
  input  logic        phy_dq_oe,
  output logic [31:0] phy_dq_in,
  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);

  /* verilator lint_off UNUSEDSIGNAL */
  // kept for synthesis only
  (* keep *) logic [31:0] dq_out;
  (* keep *) logic        dq_enable;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sdram_clk = clk_sdram_fwd;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <= '1;
      sdram_dqm <= '1;
      dq_enable <= 1'b0;
    end else begin
      {sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n} <=
        {phy_cke, phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n};
      sdram_dqm <= phy_dqm;
      dq_enable <= phy_dq_oe;
    end

  always_ff @(posedge clk) begin
    sdram_ba  <= phy_ba;
    sdram_a   <= phy_addr;
    dq_out    <= phy_dq_out;
    phy_dq_in <= sdram_dq;
  end

endmodule
/* verilator lint_on DECLFILENAME */
