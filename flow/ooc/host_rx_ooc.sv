// Receive path out-of-context wrapper

module host_rx_ooc (
  input  logic        clk_rx, rst_rx, clk_tx, rst_tx,
  input  logic        rx_dv, rx_er, input logic [7:0] rx_byte,
  output logic        rxq_valid, input logic rxq_ready, output logic [7:0] rxq_data, output logic rxq_last,
  output logic        rx_drop_valid, output logic [7:0] rx_drop_count,
  input  logic        iso_rx_req, output logic iso_rx_ack, input logic iso_tx_req, output logic iso_tx_ack
);
  logic byte_valid, frame_end, frame_good, frame_bad;
  logic [7:0] byte_data;
  logic burst_bad;
  assign burst_bad = frame_bad && !frame_end;
  eth_rx receiver (.clk(clk_rx), .rst(rst_rx), .*);
  rx_packet_fifo buffer (.*);
endmodule
