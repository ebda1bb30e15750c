// RGMII host port

module host_port #(
  parameter int W = 1920, H = 960, FP = 496,
  parameter int MDIO_DIVIDER = 16
) (
  // clocks and resets
  input  logic clk_ref, rst_ref,
  input  logic clk_rx,  rst_rx,
  input  logic clk_tx,  rst_tx,
  input  logic clk_core, rst_core, ctrl_en,

  // RGMII and PHY pins
  input  logic       rgmii_rx_ctl, input logic [3:0] rgmii_rxd,
  output logic       rgmii_txc, rgmii_tx_ctl, output logic [3:0] rgmii_txd,
  output logic       phy_mdc, mdio_out, mdio_oe, input logic mdio_in, output logic phy_rst_n,

  // register bus of core_top
  output logic reg_valid, input logic reg_ready, output logic reg_write,
  output logic [15:0] reg_addr, output logic [31:0] reg_wdata,
  input  logic reg_rvalid, input logic [31:0] reg_rdata, input logic reg_error,

  // readout and trace ports of core_top
  input  logic core_readout_run, core_readout_kind, input logic [1:0] core_readout_buffer,
  input  logic [31:0] core_readout_tag, input logic core_readout_cancel,
  input  logic [3:0] core_readout_cancel_reason,
  output logic core_readout_end_toggle, output logic [3:0] core_readout_end_reason,
  output logic [31:0] core_readout_words,
  input  logic trace_valid, output logic trace_ready, input logic [63:0] trace_data,

  // SDRAM host port
  output logic host_cmd_valid, input logic host_cmd_ready, output logic [23:0] host_cmd_addr,
  output logic [6:0] host_cmd_count, output logic [8:0] host_cmd_stride,
  input  logic host_rd_valid, output logic host_rd_ready, input logic [31:0] host_rd_data,
  input  logic host_rd_last, input logic host_abort,

  // soft reset request into reset_control
  output logic soft_valid, output logic [5:0] soft_mask,

  // isolation before a reset of one domain alone
  input  logic [5:0] iso_req, output logic [5:0] iso_ack,

  // expired isolation waits of reset_control, for ISO_TIMEOUTS
  input  logic [7:0] iso_timeouts
);

  localparam logic [47:0] OWN_MAC   = 48'h0244_4156_4954;
  localparam logic [6:0]  TAP_RESET = 7'd74;
  localparam int VIN = 0, VOUT = 1, SDRAM = 2, CORE = 3, RX = 4, TX = 5;

  // Receive path

  logic       rx_dv, rx_er;
  logic [7:0] rx_byte;
  logic       byte_valid, frame_end, frame_good, frame_bad;
  logic [7:0] byte_data;
  logic       delay_loadn, delay_move, delay_direction;

  rgmii_rx_io #(
    .TAP_RESET (TAP_RESET)
  ) rx_io (
    .clk_rx          (clk_rx),
    .rgmii_rx_ctl    (rgmii_rx_ctl),
    .rgmii_rxd       (rgmii_rxd),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .rx_dv           (rx_dv),
    .rx_er           (rx_er),
    .rx_byte         (rx_byte)
  );

  eth_rx receiver (
    .clk        (clk_rx),
    .rst        (rst_rx),
    .rx_dv      (rx_dv),
    .rx_er      (rx_er),
    .rx_byte    (rx_byte),
    .byte_valid (byte_valid),
    .byte_data  (byte_data),
    .frame_end  (frame_end),
    .frame_good (frame_good),
    .frame_bad  (frame_bad)
  );

  logic        rxq_valid, rxq_ready, rxq_last;
  logic [7:0]  rxq_data;
  logic        rx_drop_valid;
  logic [7:0]  rx_drop_count;
  logic        fifo_iso_rx_ack, fifo_iso_tx_ack;

  rx_packet_fifo receive_buffer (
    .clk_rx        (clk_rx),
    .rst_rx        (rst_rx),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .frame_end     (frame_end),
    .frame_good    (frame_good),
    .burst_bad     (frame_bad && !frame_end),
    .clk_tx        (clk_tx),
    .rst_tx        (rst_tx),
    .rxq_valid     (rxq_valid),
    .rxq_ready     (rxq_ready),
    .rxq_data      (rxq_data),
    .rxq_last      (rxq_last),
    .rx_drop_valid (rx_drop_valid),
    .rx_drop_count (rx_drop_count),
    .iso_rx_req    (iso_req[RX]),
    .iso_rx_ack    (fifo_iso_rx_ack),
    .iso_tx_req    (iso_req[TX]),
    .iso_tx_ack    (fifo_iso_tx_ack)
  );

  logic [31:0] own_ip;
  logic        arp_valid, arp_ready;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        req_wr_en;
  logic [8:0]  req_wr_addr;
  logic [7:0]  req_wr_data;
  logic        req_valid, req_ready;
  logic [9:0]  req_length;
  logic [47:0] req_mac;
  logic [31:0] req_ip, req_crc;
  logic [15:0] req_port;
  logic        rx_taken, rx_dropped;

  net_rx network_receiver (
    .clk         (clk_tx),
    .rst         (rst_tx),
    .own_mac     (OWN_MAC),
    .own_ip      (own_ip),
    .rxq_valid   (rxq_valid),
    .rxq_ready   (rxq_ready),
    .rxq_data    (rxq_data),
    .rxq_last    (rxq_last),
    .arp_valid   (arp_valid),
    .arp_ready   (arp_ready),
    .arp_mac     (arp_mac),
    .arp_ip      (arp_ip),
    .req_wr_en   (req_wr_en),
    .req_wr_addr (req_wr_addr),
    .req_wr_data (req_wr_data),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_length  (req_length),
    .req_mac     (req_mac),
    .req_ip      (req_ip),
    .req_port    (req_port),
    .req_crc     (req_crc),
    .rx_taken    (rx_taken),
    .rx_dropped  (rx_dropped)
  );

  // Transmit path

  logic        resp_valid, resp_ready, resp_sent;
  logic [47:0] resp_mac;
  logic [31:0] resp_ip;
  logic [15:0] resp_port;
  logic [8:0]  resp_length, resp_rd_addr;
  logic [7:0]  resp_rd_data, resp_rd_head;
  logic        resp_in_head;
  logic        dgram_valid, dgram_ready, dgram_done;
  logic [47:0] dgram_mac;
  logic [31:0] dgram_ip;
  logic [15:0] dgram_port;
  logic [10:0] dgram_length, dgram_rd_addr;
  logic [15:0] dgram_rd_pair;
  logic        tx_valid, tx_ready, tx_last, tx_sent, tx_frame;
  logic [7:0]  tx_data;

  net_tx network_transmitter (
    .clk           (clk_tx),
    .rst           (rst_tx),
    .own_mac       (OWN_MAC),
    .own_ip        (own_ip),
    .arp_valid     (arp_valid),
    .arp_ready     (arp_ready),
    .arp_mac       (arp_mac),
    .arp_ip        (arp_ip),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp_mac      (resp_mac),
    .resp_ip       (resp_ip),
    .resp_port     (resp_port),
    .resp_length   (resp_length),
    .resp_rd_addr  (resp_rd_addr),
    .resp_rd_data  (resp_rd_data),
    .resp_rd_head  (resp_rd_head),
    .resp_in_head  (resp_in_head),
    .resp_sent     (resp_sent),
    .dgram_valid   (dgram_valid),
    .dgram_ready   (dgram_ready),
    .dgram_mac     (dgram_mac),
    .dgram_ip      (dgram_ip),
    .dgram_port    (dgram_port),
    .dgram_length  (dgram_length),
    .dgram_rd_addr (dgram_rd_addr),
    .dgram_rd_pair (dgram_rd_pair),
    .dgram_done    (dgram_done),
    .tx_valid      (tx_valid),
    .tx_ready      (tx_ready),
    .tx_data       (tx_data),
    .tx_last       (tx_last),
    .tx_sent       (tx_sent),
    .tx_frame      (tx_frame)
  );

  logic       tx_en, tx_er;
  logic [7:0] tx_byte;

  eth_tx transmitter (
    .clk      (clk_tx),
    .rst      (rst_tx),
    .tx_valid (tx_valid),
    .tx_ready (tx_ready),
    .tx_data  (tx_data),
    .tx_last  (tx_last),
    .tx_sent  (tx_sent),
    .tx_en    (tx_en),
    .tx_er    (tx_er),
    .tx_byte  (tx_byte)
  );

  rgmii_tx_io tx_io (
    .clk_tx       (clk_tx),
    .tx_en        (tx_en),
    .tx_er        (tx_er),
    .tx_byte      (tx_byte),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  // Request engine, register crossing, client store and registers

  logic         op_valid, op_ready, op_write, op_done, op_error, op_skipped;
  logic [15:0]  op_addr;
  logic [31:0]  op_wdata, op_rdata;
  logic         cmd_valid, cmd_ready, answer_valid;
  logic [114:0] cmd_data;
  logic [37:0]  answer_data;
  logic [47:0]  readout_mac, trace_mac;
  logic [31:0]  readout_ip, trace_ip;
  logic [15:0]  readout_port, trace_port;
  logic         drained;
  logic         tx_closed;

  host_requests #(
    .OWN_MAC (OWN_MAC)
  ) engine (
    .clk_tx        (clk_tx),
    .rst_tx        (rst_tx),
    .own_ip        (own_ip),
    .req_wr_en     (req_wr_en),
    .req_wr_addr   (req_wr_addr),
    .req_wr_data   (req_wr_data),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_length    (req_length),
    .req_mac       (req_mac),
    .req_ip        (req_ip),
    .req_port      (req_port),
    .req_crc       (req_crc),
    .rx_taken      (rx_taken),
    .rx_dropped    (rx_dropped),
    .rx_drop_valid (rx_drop_valid),
    .rx_drop_count (rx_drop_count),
    .tx_frame      (tx_frame),
    .resp_valid    (resp_valid),
    .resp_ready    (resp_ready),
    .resp_mac      (resp_mac),
    .resp_ip       (resp_ip),
    .resp_port     (resp_port),
    .resp_length   (resp_length),
    .resp_rd_addr  (resp_rd_addr),
    .resp_rd_data  (resp_rd_data),
    .resp_rd_head  (resp_rd_head),
    .resp_in_head  (resp_in_head),
    .resp_sent     (resp_sent),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_write      (op_write),
    .op_addr       (op_addr),
    .op_wdata      (op_wdata),
    .op_done       (op_done),
    .op_rdata      (op_rdata),
    .op_error      (op_error),
    .op_skipped    (op_skipped),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .answer_valid  (answer_valid),
    .answer_data   (answer_data),
    .readout_mac   (readout_mac),
    .readout_ip    (readout_ip),
    .readout_port  (readout_port),
    .trace_mac     (trace_mac),
    .trace_ip      (trace_ip),
    .trace_port    (trace_port),
    .iso_tx_req    (iso_req[TX]),
    .drained       (drained)
  );

  logic crossing_iso_core_ack, crossing_iso_tx_ack;

  reg_crossing register_crossing (
    .clk_tx       (clk_tx),
    .rst_tx       (rst_tx),
    .op_valid     (op_valid),
    .op_ready     (op_ready),
    .op_write     (op_write),
    .op_addr      (op_addr),
    .op_wdata     (op_wdata),
    .done         (op_done),
    .done_rdata   (op_rdata),
    .done_error   (op_error),
    .done_skipped (op_skipped),
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .ctrl_en      (ctrl_en),
    .reg_valid    (reg_valid),
    .reg_ready    (reg_ready),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rvalid   (reg_rvalid),
    .reg_rdata    (reg_rdata),
    .reg_error    (reg_error),
    .iso_core_req (iso_req[CORE]),
    .iso_core_ack (crossing_iso_core_ack),
    .iso_tx_req   (tx_closed),
    .iso_tx_ack   (crossing_iso_tx_ack)
  );

  logic        ref_strobe, ref_write, ref_refused, ip_apply;
  logic [2:0]  ref_select;
  logic [31:0] ref_wdata, ref_rdata, ip_value;
  logic        store_iso_tx_ack, registers_iso_tx_ack, registers_iso_rx_ack;

  client_store store (
    .clk_tx       (clk_tx),
    .rst_tx       (rst_tx),
    .clk_ref      (clk_ref),
    .rst_ref      (rst_ref),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_data     (cmd_data),
    .answer_valid (answer_valid),
    .answer_data  (answer_data),
    .soft_valid   (soft_valid),
    .soft_mask    (soft_mask),
    .ip_apply     (ip_apply),
    .ip_value     (ip_value),
    .reg_strobe   (ref_strobe),
    .reg_write    (ref_write),
    .reg_select   (ref_select),
    .reg_wdata    (ref_wdata),
    .reg_rdata    (ref_rdata),
    .reg_refused  (ref_refused),
    .iso_tx_req   (tx_closed),
    .iso_tx_ack   (store_iso_tx_ack)
  );

  host_registers #(
    .MDIO_DIVIDER (MDIO_DIVIDER),
    .TAP_RESET    (TAP_RESET)
  ) registers (
    .clk_ref         (clk_ref),
    .rst_ref         (rst_ref),
    .clk_tx          (clk_tx),
    .rst_tx          (rst_tx),
    .clk_rx          (clk_rx),
    .rst_rx          (rst_rx),
    .reg_strobe      (ref_strobe),
    .reg_write       (ref_write),
    .reg_select      (ref_select),
    .reg_wdata       (ref_wdata),
    .reg_rdata       (ref_rdata),
    .reg_refused     (ref_refused),
    .ip_apply        (ip_apply),
    .ip_value        (ip_value),
    .own_ip          (own_ip),
    .phy_mdc         (phy_mdc),
    .mdio_out        (mdio_out),
    .mdio_oe         (mdio_oe),
    .mdio_in         (mdio_in),
    .phy_rst_n       (phy_rst_n),
    .frame_good      (frame_good),
    .frame_bad       (frame_bad),
    .delay_loadn     (delay_loadn),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .iso_timeouts    (iso_timeouts),
    .iso_tx_req      (tx_closed),
    .iso_tx_ack      (registers_iso_tx_ack),
    .iso_rx_req      (iso_req[RX]),
    .iso_rx_ack      (registers_iso_rx_ack)
  );

  // Readout and trace stream

  logic stream_iso_core_ack, stream_iso_tx_ack;

  host_stream #(
    .W  (W),
    .H  (H),
    .FP (FP)
  ) stream (
    .clk_tx                     (clk_tx),
    .rst_tx                     (rst_tx),
    .clk_core                   (clk_core),
    .rst_core                   (rst_core),
    .core_readout_run           (core_readout_run),
    .core_readout_kind          (core_readout_kind),
    .core_readout_buffer        (core_readout_buffer),
    .core_readout_tag           (core_readout_tag),
    .core_readout_cancel        (core_readout_cancel),
    .core_readout_cancel_reason (core_readout_cancel_reason),
    .core_readout_end_toggle    (core_readout_end_toggle),
    .core_readout_end_reason    (core_readout_end_reason),
    .core_readout_words         (core_readout_words),
    .trace_valid                (trace_valid),
    .trace_ready                (trace_ready),
    .trace_data                 (trace_data),
    .readout_mac                (readout_mac),
    .readout_ip                 (readout_ip),
    .readout_port               (readout_port),
    .trace_mac                  (trace_mac),
    .trace_ip                   (trace_ip),
    .trace_port                 (trace_port),
    .host_cmd_valid             (host_cmd_valid),
    .host_cmd_ready             (host_cmd_ready),
    .host_cmd_addr              (host_cmd_addr),
    .host_cmd_count             (host_cmd_count),
    .host_cmd_stride            (host_cmd_stride),
    .host_rd_valid              (host_rd_valid),
    .host_rd_ready              (host_rd_ready),
    .host_rd_data               (host_rd_data),
    .host_rd_last               (host_rd_last),
    .host_abort                 (host_abort),
    .dgram_valid                (dgram_valid),
    .dgram_ready                (dgram_ready),
    .dgram_mac                  (dgram_mac),
    .dgram_ip                   (dgram_ip),
    .dgram_port                 (dgram_port),
    .dgram_length               (dgram_length),
    .dgram_rd_addr              (dgram_rd_addr),
    .dgram_rd_pair              (dgram_rd_pair),
    .dgram_done                 (dgram_done),
    .iso_core_req               (iso_req[CORE]),
    .iso_core_ack               (stream_iso_core_ack),
    .iso_tx_req                 (iso_req[TX]),
    .iso_tx_ack                 (stream_iso_tx_ack)
  );

  // Isolation

  logic [6:0] ack_seen;
  logic       drained_seen;

  cdc_sync #(.WIDTH(8)) ack_sync (
    .clk (clk_ref),
    .rst (rst_ref),
    .d   ({drained, crossing_iso_core_ack, stream_iso_core_ack, fifo_iso_rx_ack,
           crossing_iso_tx_ack, fifo_iso_tx_ack, stream_iso_tx_ack, registers_iso_tx_ack}),
    .q   ({drained_seen, ack_seen})
  );

  // Close the crossings of the request engine only after it has answered and
  // stored the request in hand, and keep them closed until the request falls,
  // because the engine's own flag clears with the transmit reset.
  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref)            tx_closed <= 1'b0;
    else if (!iso_req[TX])  tx_closed <= 1'b0;
    else if (drained_seen)  tx_closed <= 1'b1;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      iso_ack <= '0;
    end else begin
      iso_ack[VIN]   <= iso_req[VIN];
      iso_ack[VOUT]  <= iso_req[VOUT];
      iso_ack[SDRAM] <= iso_req[SDRAM];
      iso_ack[CORE]  <= iso_req[CORE] && ack_seen[6] && ack_seen[5];
      iso_ack[RX]    <= iso_req[RX] && ack_seen[4] && registers_iso_rx_ack;
      iso_ack[TX]    <= iso_req[TX] && tx_closed && store_iso_tx_ack && &ack_seen[3:0];
    end

endmodule
