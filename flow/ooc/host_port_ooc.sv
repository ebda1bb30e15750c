// Host port out-of-context wrapper

module host_port_ooc (
  input  logic        clk_ref, rst_ref,
  input  logic        clk_rx,  rst_rx,
  input  logic        clk_tx,  rst_tx,
  input  logic        clk_core, rst_core, ctrl_en,

  input  logic        rgmii_rx_ctl, input logic [3:0] rgmii_rxd,
  output logic        rgmii_tx_ctl, output logic [3:0] rgmii_txd,
  output logic        phy_mdc, mdio_out, mdio_oe, input logic mdio_in, output logic phy_rst_n,

  output logic        reg_valid, input logic reg_ready, output logic reg_write,
  output logic [15:0] reg_addr, output logic [31:0] reg_wdata,
  input  logic        reg_rvalid, input logic [31:0] reg_rdata, input logic reg_error,

  input  logic        core_readout_run, core_readout_kind, input logic [1:0] core_readout_buffer,
  input  logic [31:0] core_readout_tag, input logic core_readout_cancel,
  input  logic [3:0]  core_readout_cancel_reason,
  output logic        core_readout_end_toggle, output logic [3:0] core_readout_end_reason,
  output logic [31:0] core_readout_words,
  input  logic        trace_valid, output logic trace_ready, input logic [63:0] trace_data,

  output logic        host_cmd_valid, input logic host_cmd_ready, output logic [23:0] host_cmd_addr,
  output logic [6:0]  host_cmd_count, output logic [8:0] host_cmd_stride,
  input  logic        host_rd_valid, output logic host_rd_ready, input logic [31:0] host_rd_data,
  input  logic        host_rd_last, input logic host_abort,

  output logic        soft_valid, output logic [5:0] soft_mask,
  input  logic [5:0]  iso_req, output logic [5:0] iso_ack, input logic [7:0] iso_timeouts
);

  // Keep rgmii_txc inside. The RTL model of the transmit cells drives it
  // with clk_tx itself, and as a port it would give the clock its name.
  /* verilator lint_off UNUSEDSIGNAL */
  logic rgmii_txc;
  /* verilator lint_on UNUSEDSIGNAL */

  host_port port (.*);

endmodule
