// RGMII PHY stub
`timescale 1ns/1ps

// An idle link: the receive clock runs, nothing is received, and transmitted
// frames are only counted.
module rgmii_phy_stub (
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd,
  input  logic       phy_mdc,
  inout  wire        phy_mdio,
  input  logic       phy_rst_n
);

  real ppm = 0.0;
  bit running = 1;
  int unsigned tx_frames = 0;
  bit tx_previous = 0;

  assign rgmii_rx_ctl = 1'b0;
  assign rgmii_rxd = 4'h0;

  // MDIO pull-up
  assign (weak0, weak1) phy_mdio = 1'b1;

  initial begin
    rgmii_rxc = 0;
    forever begin
      if (running) #(4.0 * (1.0 - ppm * 1e-6)) rgmii_rxc = ~rgmii_rxc;
      else #4.0 rgmii_rxc = 0;
    end
  end

  always @(posedge rgmii_txc) begin
    if (rgmii_tx_ctl && !tx_previous) tx_frames++;
    tx_previous <= rgmii_tx_ctl;
  end

endmodule
