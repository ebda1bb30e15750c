// Host port registers

module host_registers
  import host_request_pkg::*;
#(
  parameter int          MDIO_DIVIDER = 16,
  parameter logic [31:0] IP_RESET     = 32'hC0A8_0A32,
  parameter logic [6:0]  TAP_RESET    = 7'd74
) (
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic        clk_tx,
  input  logic        rst_tx,
  input  logic        clk_rx,
  input  logic        rst_rx,

  // access from the client store (clk_ref)
  input  logic        reg_strobe,
  input  logic        reg_write,
  input  logic [2:0]  reg_select,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_refused,
  input  logic        ip_apply,
  input  logic [31:0] ip_value,

  // NET_IP in effect, for the frame units (clk_tx)
  output logic [31:0] own_ip,

  // PHY management pins
  output logic        phy_mdc,
  output logic        mdio_out,
  output logic        mdio_oe,
  input  logic        mdio_in,
  output logic        phy_rst_n,

  // receive verdicts for the delay hunt and trials (clk_rx)
  input  logic        frame_good,
  input  logic        frame_bad,

  // receive delay line controls
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,

  // expired isolation waits of the reset controller (clk_ref)
  input  logic [7:0]  iso_timeouts,

  // isolation before a reset of clk_tx or clk_rx, on clk_ref
  input  logic        iso_tx_req,
  output logic        iso_tx_ack,
  input  logic        iso_rx_req,
  output logic        iso_rx_ack
);

  // PHY_CONTROL and NET_IP
  logic        phy_hold;
  logic [31:0] net_ip;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      phy_hold <= 1'b0;
      net_ip   <= IP_RESET;
    end else begin
      if (reg_strobe && reg_write && reg_select == SELECT_PHY_CONTROL) phy_hold <= reg_wdata[0];
      if (ip_apply) net_ip <= ip_value;
    end

  // hold the PHY in reset with the button and with PHY_CONTROL bit 0
  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) phy_rst_n <= 1'b0;
    else         phy_rst_n <= !phy_hold;

  // MDIO master
  logic        mdio_ready, mdio_busy;
  logic [15:0] mdio_read_data;
  logic        mdio_start;

  assign mdio_start = reg_strobe && reg_write && reg_select == SELECT_MDIO_COMMAND;

  mdio_master #(
    .DIVIDER (MDIO_DIVIDER)
  ) mdio (
    .clk       (clk_ref),
    .rst       (rst_ref),
    .cmd_valid (mdio_start),
    .cmd_ready (mdio_ready),
    .cmd_write (reg_wdata[26]),
    .cmd_phy   (reg_wdata[25:21]),
    .cmd_reg   (reg_wdata[20:16]),
    .cmd_data  (reg_wdata[15:0]),
    .busy      (mdio_busy),
    .read_data (mdio_read_data),
    .mdc       (phy_mdc),
    .mdio_out  (mdio_out),
    .mdio_oe   (mdio_oe),
    .mdio_in   (mdio_in)
  );

  // A command while the master is busy is refused and reported as not
  // executed, so a request never waits for a whole MDIO frame.
  assign reg_refused = mdio_start && !mdio_ready;

  // RX_DELAY and RX_TRIAL
  logic [31:0] rx_delay_value, rx_trial_value;

  rx_delay_control #(
    .TAP_RESET (TAP_RESET)
  ) rx_delay (
    .clk_rx          (clk_rx),
    .rst_rx          (rst_rx),
    .frame_good      (frame_good),
    .frame_bad       (frame_bad),
    .clk_ref         (clk_ref),
    .rst_ref         (rst_ref),
    .write           (reg_strobe && reg_write && reg_select == SELECT_RX_DELAY),
    .write_data      (reg_wdata),
    .value           (rx_delay_value),
    .trial_counts    (rx_trial_value),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .iso_rx_req      (iso_rx_req),
    .iso_rx_ack      (iso_rx_ack)
  );

  always_comb
    case (reg_select)
      SELECT_MDIO_STATUS:  reg_rdata = {mdio_busy, 15'd0, mdio_read_data};
      SELECT_PHY_CONTROL:  reg_rdata = {31'd0, phy_hold};
      SELECT_RX_DELAY:     reg_rdata = rx_delay_value;
      SELECT_RX_TRIAL:     reg_rdata = rx_trial_value;
      SELECT_ISO_TIMEOUTS: reg_rdata = {24'd0, iso_timeouts};
      default:             reg_rdata = '0;
    endcase

  // Send NET_IP to clk_tx over and over, so a restarted transmit domain
  // picks it up again a few cycles after its reset.
  logic        ip_ready, ip_arrived;
  logic [31:0] ip_word;
  logic [1:0]  ip_iso_ack;

  cdc_word #(.WIDTH(32)) ip_crossing (
    .src_clk     (clk_ref),
    .src_rst     (rst_ref),
    .src_valid   (1'b1),
    .src_ready   (ip_ready),
    .src_data    (net_ip),
    .dst_clk     (clk_tx),
    .dst_rst     (rst_tx),
    .dst_valid   (ip_arrived),
    .dst_data    (ip_word),
    .iso_src_req (1'b0),
    .iso_src_ack (ip_iso_ack[1]),
    .iso_dst_req (iso_tx_req),
    .iso_dst_ack (ip_iso_ack[0])
  );

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx)          own_ip <= IP_RESET;
    else if (ip_arrived) own_ip <= ip_word;

  assign iso_tx_ack = ip_iso_ack[0];

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ip_ready ^ ip_iso_ack[1];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
