# davit_top pins and clocks, LFE5U-85F-8BG554

# Every pin states its PULLMODE. nextpnr writes no pull for an output without
# one, and ecppack then packs the database default, a pull-down, over the
# output type.

# Reference clock and reset (bank 2, 3.3 V)
# clk_ref_25 enters on URC_GPLL0T_IN and also clocks the reset controller directly.
LOCATE COMP "clk_ref_25" SITE "C25";
IOBUF PORT "clk_ref_25" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "clk_ref_25" 25 MHZ;
LOCATE COMP "btn_rst_n" SITE "C23";
IOBUF PORT "btn_rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# PLL outputs from clk_ref_25
# nextpnr derives these from the PLL settings as well. The names must match the top level.
FREQUENCY NET "clk_sdram" 125 MHZ;
FREQUENCY NET "clk_sdram_fwd" 125 MHZ;
FREQUENCY NET "clk_core" 50 MHZ;
FREQUENCY NET "clk_tx" 125 MHZ;

# Video in (bank 7, 3.3 V)
# vin_clk enters on ULC_GPLL0T_IN so the UL PLL can compensate the clock insertion delay.
# Pull-downs hold a pulled cable at a stopped clock and idle syncs.
LOCATE COMP "vin_clk" SITE "C2";
IOBUF PORT "vin_clk" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
FREQUENCY PORT "vin_clk" 74.25 MHZ;
FREQUENCY NET "clk_vin" 74.25 MHZ;
LOCATE COMP "vin_data[0]" SITE "C4";
IOBUF PORT "vin_data[0]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_data[1]" SITE "C3";
IOBUF PORT "vin_data[1]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_data[2]" SITE "D4";
IOBUF PORT "vin_data[2]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_data[3]" SITE "D3";
IOBUF PORT "vin_data[3]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_data[4]" SITE "B1";
IOBUF PORT "vin_data[4]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_data[5]" SITE "B3";
IOBUF PORT "vin_data[5]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_data[6]" SITE "D2";
IOBUF PORT "vin_data[6]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_data[7]" SITE "E1";
IOBUF PORT "vin_data[7]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_data[8]" SITE "E3";
IOBUF PORT "vin_data[8]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_data[9]" SITE "D1";
IOBUF PORT "vin_data[9]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_data[10]" SITE "F2";
IOBUF PORT "vin_data[10]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_data[11]" SITE "F1";
IOBUF PORT "vin_data[11]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_data[12]" SITE "E4";
IOBUF PORT "vin_data[12]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_data[13]" SITE "F3";
IOBUF PORT "vin_data[13]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_data[14]" SITE "F5";
IOBUF PORT "vin_data[14]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_data[15]" SITE "F4";
IOBUF PORT "vin_data[15]" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_de" SITE "H6";
IOBUF PORT "vin_de" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_hsync" SITE "J6";
IOBUF PORT "vin_hsync" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
LOCATE COMP "vin_vsync" SITE "K6";
IOBUF PORT "vin_vsync" IO_TYPE=LVCMOS33 PULLMODE=DOWN;

# Video out (bank 6, 3.3 V)
LOCATE COMP "vout_osc" SITE "H3";
IOBUF PORT "vout_osc" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "vout_osc" 74.25 MHZ;
LOCATE COMP "vout_clk" SITE "J1";
IOBUF PORT "vout_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[0]" SITE "L3";
IOBUF PORT "vout_data[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[1]" SITE "L2";
IOBUF PORT "vout_data[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[2]" SITE "M1";
IOBUF PORT "vout_data[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[3]" SITE "K1";
IOBUF PORT "vout_data[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[4]" SITE "L1";
IOBUF PORT "vout_data[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[5]" SITE "N1";
IOBUF PORT "vout_data[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[6]" SITE "N3";
IOBUF PORT "vout_data[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[7]" SITE "M3";
IOBUF PORT "vout_data[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[8]" SITE "P4";
IOBUF PORT "vout_data[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[9]" SITE "P5";
IOBUF PORT "vout_data[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[10]" SITE "P6";
IOBUF PORT "vout_data[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[11]" SITE "N4";
IOBUF PORT "vout_data[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[12]" SITE "R4";
IOBUF PORT "vout_data[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[13]" SITE "T5";
IOBUF PORT "vout_data[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[14]" SITE "R6";
IOBUF PORT "vout_data[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_data[15]" SITE "T4";
IOBUF PORT "vout_data[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_de" SITE "V4";
IOBUF PORT "vout_de" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_hsync" SITE "U5";
IOBUF PORT "vout_hsync" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "vout_vsync" SITE "U6";
IOBUF PORT "vout_vsync" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# SDRAM command and address (bank 2, 3.3 V)
LOCATE COMP "sdram_clk" SITE "D23";
IOBUF PORT "sdram_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_cke" SITE "D24";
IOBUF PORT "sdram_cke" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_cs_n" SITE "B26";
IOBUF PORT "sdram_cs_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_ras_n" SITE "B24";
IOBUF PORT "sdram_ras_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_cas_n" SITE "D25";
IOBUF PORT "sdram_cas_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_we_n" SITE "E26";
IOBUF PORT "sdram_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_ba[0]" SITE "E24";
IOBUF PORT "sdram_ba[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_ba[1]" SITE "D26";
IOBUF PORT "sdram_ba[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[0]" SITE "F25";
IOBUF PORT "sdram_a[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[1]" SITE "F26";
IOBUF PORT "sdram_a[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[2]" SITE "E23";
IOBUF PORT "sdram_a[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[3]" SITE "F24";
IOBUF PORT "sdram_a[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[4]" SITE "F22";
IOBUF PORT "sdram_a[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[5]" SITE "F23";
IOBUF PORT "sdram_a[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[6]" SITE "H21";
IOBUF PORT "sdram_a[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[7]" SITE "J21";
IOBUF PORT "sdram_a[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[8]" SITE "K21";
IOBUF PORT "sdram_a[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[9]" SITE "H23";
IOBUF PORT "sdram_a[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[10]" SITE "L22";
IOBUF PORT "sdram_a[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[11]" SITE "J23";
IOBUF PORT "sdram_a[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_a[12]" SITE "M23";
IOBUF PORT "sdram_a[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# SDRAM data, one byte lane per group (bank 3, 3.3 V)
LOCATE COMP "sdram_dq[0]" SITE "J26";
IOBUF PORT "sdram_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[1]" SITE "L24";
IOBUF PORT "sdram_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[2]" SITE "L25";
IOBUF PORT "sdram_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[3]" SITE "M26";
IOBUF PORT "sdram_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[4]" SITE "K26";
IOBUF PORT "sdram_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[5]" SITE "L26";
IOBUF PORT "sdram_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[6]" SITE "N26";
IOBUF PORT "sdram_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[7]" SITE "N24";
IOBUF PORT "sdram_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[0]" SITE "M24";
IOBUF PORT "sdram_dqm[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[8]" SITE "P23";
IOBUF PORT "sdram_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[9]" SITE "P22";
IOBUF PORT "sdram_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[10]" SITE "P21";
IOBUF PORT "sdram_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[11]" SITE "N23";
IOBUF PORT "sdram_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[12]" SITE "R23";
IOBUF PORT "sdram_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[13]" SITE "T22";
IOBUF PORT "sdram_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[14]" SITE "R21";
IOBUF PORT "sdram_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[15]" SITE "T23";
IOBUF PORT "sdram_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[1]" SITE "V23";
IOBUF PORT "sdram_dqm[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[16]" SITE "U22";
IOBUF PORT "sdram_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[17]" SITE "U21";
IOBUF PORT "sdram_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[18]" SITE "U23";
IOBUF PORT "sdram_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[19]" SITE "W23";
IOBUF PORT "sdram_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[20]" SITE "V21";
IOBUF PORT "sdram_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[21]" SITE "W22";
IOBUF PORT "sdram_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[22]" SITE "W21";
IOBUF PORT "sdram_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[23]" SITE "T24";
IOBUF PORT "sdram_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[2]" SITE "U24";
IOBUF PORT "sdram_dqm[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[24]" SITE "R24";
IOBUF PORT "sdram_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[25]" SITE "P24";
IOBUF PORT "sdram_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[26]" SITE "P25";
IOBUF PORT "sdram_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[27]" SITE "P26";
IOBUF PORT "sdram_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[28]" SITE "T25";
IOBUF PORT "sdram_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[29]" SITE "R26";
IOBUF PORT "sdram_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[30]" SITE "V26";
IOBUF PORT "sdram_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dq[31]" SITE "U25";
IOBUF PORT "sdram_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "sdram_dqm[3]" SITE "U26";
IOBUF PORT "sdram_dqm[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=NONE;

# RGMII receive (bank 1, 2.5 V)
LOCATE COMP "rgmii_rxc" SITE "E13";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
LOCATE COMP "rgmii_rx_ctl" SITE "B13";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[0]" SITE "B14";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[1]" SITE "A14";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[2]" SITE "A15";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[3]" SITE "D16";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;

# RGMII transmit (bank 1, 2.5 V)
# Leave DRIVE at its default on 2.5 V pins because Trellis sets it only on 3.3 V banks.
LOCATE COMP "rgmii_txc" SITE "B16";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_tx_ctl" SITE "C16";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[0]" SITE "A16";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[1]" SITE "A17";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[2]" SITE "B17";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;
LOCATE COMP "rgmii_txd[3]" SITE "C17";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST PULLMODE=NONE;

# PHY management and reset (bank 1, 2.5 V)
LOCATE COMP "phy_mdc" SITE "D17";
IOBUF PORT "phy_mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
LOCATE COMP "phy_mdio" SITE "E17";
IOBUF PORT "phy_mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "phy_rst_n" SITE "C18";
IOBUF PORT "phy_rst_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=NONE;
