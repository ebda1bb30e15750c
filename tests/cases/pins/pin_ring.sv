// Every top-level pin on its I/O cell

module pin_ring (
  input  logic        clk_ref_25,
  input  logic        btn_rst_n,

  input  logic        vin_clk,
  input  logic [15:0] vin_data,
  input  logic        vin_de,
  input  logic        vin_hsync,
  input  logic        vin_vsync,

  input  logic        vout_osc,
  output logic        vout_clk,
  output logic [15:0] vout_data,
  output logic        vout_de,
  output logic        vout_hsync,
  output logic        vout_vsync,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [12:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_rst_n
);

  logic clk_sdram, clk_sdram_fwd, clk_core, clk_tx, clk_vin;
  logic pll_lock, vin_lock;

  clock_gen clocks (
    .clk_ref_25    (clk_ref_25),
    .vin_clk       (vin_clk),
    .clk_sdram     (clk_sdram),
    .clk_sdram_fwd (clk_sdram_fwd),
    .clk_core      (clk_core),
    .clk_tx        (clk_tx),
    .pll_lock      (pll_lock),
    .clk_vin       (clk_vin),
    .vin_lock      (vin_lock)
  );

  // video in, folded into one flop
  logic [18:0] vin_q;
  logic        vin_fold;

  io_input_reg #(.WIDTH(19)) video_in (
    .clk (clk_vin),
    .pad ({vin_vsync, vin_hsync, vin_de, vin_data}),
    .q   (vin_q)
  );

  always_ff @(posedge clk_vin) vin_fold <= ^vin_q ^ vin_lock;

  // video out from a counter
  logic [18:0] vout_count;

  always_ff @(posedge vout_osc) vout_count <= vout_count + 19'd1;

  io_output_reg #(.WIDTH(19)) video_out (
    .clk (vout_osc),
    .d   (vout_count),
    .pad ({vout_vsync, vout_hsync, vout_de, vout_data})
  );

  io_clock_out #(.INVERT(1'b1)) video_clock (.clk(vout_osc), .pad(vout_clk));

  // SDRAM command and data from a counter, data read back into it
  logic [31:0] sdram_count;
  logic [31:0] dq_in;
  logic        dq_fold;

  always_ff @(posedge clk_sdram) begin
    sdram_count <= sdram_count + 32'd1;
    dq_fold     <= ^dq_in ^ pll_lock;
  end

  io_output_reg #(.WIDTH(24)) sdram_command (
    .clk (clk_sdram),
    .d   ({sdram_count[23:1], dq_fold}),
    .pad ({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a,
           sdram_dqm})
  );

  for (genvar i = 0; i < 32; i++) begin : dq
    io_bidir_reg pin (
      .clk    (clk_sdram),
      .out    (sdram_count[i]),
      .enable (sdram_count[31]),
      .in     (dq_in[i]),
      .pad    (sdram_dq[i])
    );
  end

  io_clock_out sdram_clock (.clk(clk_sdram_fwd), .pad(sdram_clk));

  // RGMII receive folded, transmit from a counter
  logic       rx_dv, rx_er;
  logic [7:0] rx_byte;
  logic       rx_fold;
  logic [9:0] tx_count;

  rgmii_rx_io receive (
    .clk_rx          (rgmii_rxc),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .delay_loadn     (1'b1),
    .delay_move      (1'b0),
    .delay_direction (1'b0),
    .rx_dv           (rx_dv),
    .rx_er           (rx_er),
    .rx_byte         (rx_byte)
  );

  always_ff @(posedge rgmii_rxc) rx_fold <= ^{rx_dv, rx_er, rx_byte};

  always_ff @(posedge clk_tx) tx_count <= tx_count + 10'd1;

  rgmii_tx_io transmit (
    .clk_tx       (clk_tx),
    .tx_en        (tx_count[9]),
    .tx_er        (tx_count[8]),
    .tx_byte      (tx_count[7:0]),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  // management pins on the reference clock, every other fold merged there
  logic [3:0] ref_count;
  logic [3:0] core_count;
  logic       mdio_in;
  logic       ref_fold;

  always_ff @(posedge clk_core) core_count <= core_count + 4'd1;

  always_ff @(posedge clk_ref_25) begin
    ref_count <= ref_count + 4'd1;
    ref_fold  <= vin_fold ^ rx_fold ^ mdio_in ^ btn_rst_n ^ core_count[3];
  end

  io_output_reg #(.WIDTH(2)) management (
    .clk (clk_ref_25),
    .d   ({ref_fold, ref_count[3]}),
    .pad ({phy_rst_n, phy_mdc})
  );

  io_bidir_reg mdio (
    .clk    (clk_ref_25),
    .out    (ref_count[0]),
    .enable (ref_count[1]),
    .in     (mdio_in),
    .pad    (phy_mdio)
  );

endmodule
