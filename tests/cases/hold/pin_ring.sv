// Every pin of davit_top with its own I/O cells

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

  logic clk_sdram, clk_sdram_fwd, clk_core, clk_tx, clk_vin, pll_lock, vin_lock;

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

  // SDRAM pins, driven from a counter and folded back into the write data
  logic [47:0] sdram_count;
  logic [31:0] read_data, read_fold;

  always_ff @(posedge clk_sdram) begin
    sdram_count <= sdram_count + 48'd1;
    read_fold   <= read_fold ^ read_data;
  end

  sdram_phy_ecp5 phy (
    .clk           (clk_sdram),
    .clk_sdram_fwd (clk_sdram_fwd),
    .rst           (1'b0),
    .phy_cke       (sdram_count[0]),
    .phy_cs_n      (sdram_count[1]),
    .phy_ras_n     (sdram_count[2]),
    .phy_cas_n     (sdram_count[3]),
    .phy_we_n      (sdram_count[4]),
    .phy_ba        (sdram_count[6:5]),
    .phy_addr      (sdram_count[19:7]),
    .phy_dqm       (sdram_count[23:20]),
    .phy_dq_out    (read_fold ^ {sdram_count[47:24], 8'd0}),
    .phy_dq_oe     (sdram_count[24]),
    .phy_dq_in     (read_data),
    .sdram_clk     (sdram_clk),
    .sdram_cke     (sdram_cke),
    .sdram_cs_n    (sdram_cs_n),
    .sdram_ras_n   (sdram_ras_n),
    .sdram_cas_n   (sdram_cas_n),
    .sdram_we_n    (sdram_we_n),
    .sdram_ba      (sdram_ba),
    .sdram_a       (sdram_a),
    .sdram_dqm     (sdram_dqm),
    .sdram_dq      (sdram_dq)
  );

  // video in, folded on its own clock and passed to the output clock
  logic [17:0] video_in, video_fold, video_meta, video_out;

  io_input_reg #(.WIDTH(18)) video_in_pins (
    .clk (clk_vin),
    .pad ({vin_vsync, vin_de, vin_data}),
    .q   (video_in)
  );

  always_ff @(posedge clk_vin) video_fold <= video_fold ^ video_in ^ {17'd0, vin_hsync ^ vin_lock};

  always_ff @(posedge vout_osc) begin
    video_meta <= video_fold;
    video_out  <= video_meta + 18'd1;
  end

  io_output_reg #(.WIDTH(19)) video_out_pins (
    .clk (vout_osc),
    .d   ({video_out, ^video_out}),
    .pad ({vout_vsync, vout_hsync, vout_de, vout_data})
  );

  io_clock_out #(.INVERT(1'b1)) video_clock_pin (
    .clk (vout_osc),
    .pad (vout_clk)
  );

  // RGMII receive into transmit
  logic       rx_dv, rx_er;
  logic [7:0] rx_byte;
  logic [9:0] rx_sample, tx_meta, tx_word;

  rgmii_rx_io receive (
    .clk_rx          (rgmii_rxc),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .delay_loadn     (btn_rst_n),
    .delay_move      (1'b0),
    .delay_direction (1'b0),
    .rx_dv           (rx_dv),
    .rx_er           (rx_er),
    .rx_byte         (rx_byte)
  );

  always_ff @(posedge rgmii_rxc) rx_sample <= {rx_dv, rx_er, rx_byte};

  always_ff @(posedge clk_tx) begin
    tx_meta <= rx_sample;
    tx_word <= tx_meta ^ {9'd0, pll_lock};
  end

  rgmii_tx_io transmit (
    .clk_tx       (clk_tx),
    .tx_en        (tx_word[9]),
    .tx_er        (tx_word[8]),
    .tx_byte      (tx_word[7:0]),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  // management pins on the reference clock, with the core clock folded in
  logic [3:0] ref_count;
  logic       core_toggle, core_meta, mdio_in, mdio_seen;

  always_ff @(posedge clk_core) core_toggle <= !core_toggle;

  always_ff @(posedge clk_ref_25) begin
    ref_count <= ref_count + 4'd1;
    core_meta <= core_toggle;
    mdio_seen <= mdio_in ^ core_meta;
  end

  io_output_reg #(.WIDTH(2)) management_pins (
    .clk (clk_ref_25),
    .d   ({mdio_seen, ref_count[3]}),
    .pad ({phy_rst_n, phy_mdc})
  );

  io_bidir_reg mdio_pin (
    .clk    (clk_ref_25),
    .out    (ref_count[1]),
    .enable (ref_count[2]),
    .in     (mdio_in),
    .pad    (phy_mdio)
  );

endmodule
