// Host stream

module host_stream
  import host_pkg::*;
#(
  parameter int W             = 1920,
  parameter int H             = 960,
  parameter int FP            = 496,
  // bucket refill in 2^-16 bytes per clk_tx cycle (23592 gives 44.998 MB/s
  // at 125 MHz) and its depth in bytes
  parameter int TOKEN_RATE    = 23592,
  parameter int BUCKET_BYTES  = 2048,
  parameter int FLUSH_CYCLES  = 4096,
  parameter int SWITCH_CYCLES = 64
) (
  input  logic        clk_tx,
  input  logic        rst_tx,
  input  logic        clk_core,
  input  logic        rst_core,

  // readout and trace ports of the core (clk_core)
  input  logic        core_readout_run,
  input  logic        core_readout_kind,
  input  logic [1:0]  core_readout_buffer,
  input  logic [31:0] core_readout_tag,
  input  logic        core_readout_cancel,
  input  logic [3:0]  core_readout_cancel_reason,
  output logic        core_readout_end_toggle,
  output logic [3:0]  core_readout_end_reason,
  output logic [31:0] core_readout_words,
  input  logic        trace_valid,
  output logic        trace_ready,
  input  logic [63:0] trace_data,

  // clients from the request engine (clk_tx)
  input  logic [47:0] readout_mac,
  input  logic [31:0] readout_ip,
  input  logic [15:0] readout_port,
  input  logic [47:0] trace_mac,
  input  logic [31:0] trace_ip,
  input  logic [15:0] trace_port,

  // SDRAM host port (clk_tx)
  output logic        host_cmd_valid,
  input  logic        host_cmd_ready,
  output logic [23:0] host_cmd_addr,
  output logic [6:0]  host_cmd_count,
  output logic [8:0]  host_cmd_stride,
  input  logic        host_rd_valid,
  output logic        host_rd_ready,
  input  logic [31:0] host_rd_data,
  input  logic        host_rd_last,
  input  logic        host_abort,

  // datagrams to net_tx (clk_tx)
  output logic        dgram_valid,
  input  logic        dgram_ready,
  output logic [47:0] dgram_mac,
  output logic [31:0] dgram_ip,
  output logic [15:0] dgram_port,
  output logic [10:0] dgram_length,
  input  logic [10:0] dgram_rd_addr,
  output logic [15:0] dgram_rd_pair,
  input  logic        dgram_done,

  // isolation before a reset of the core (3) or of clk_tx (5), requests on
  // clk_ref, acknowledges from flops of the live side
  input  logic        iso_core_req,
  output logic        iso_core_ack,
  input  logic        iso_tx_req,
  output logic        iso_tx_ack
);

  localparam int SNAPSHOT_BITS = 44;
  localparam int STATUS_BITS   = 28;

  // Isolation requests in each live domain
  logic iso_core;
  logic frozen;
  logic iso_tx_core;
  logic iso_core_core;

  cdc_sync #(.WIDTH(1)) iso_core_crossing (
    .clk (clk_tx),
    .rst (rst_tx),
    .d   (iso_core_req),
    .q   (iso_core)
  );

  cdc_sync #(.WIDTH(1)) iso_tx_tx_crossing (
    .clk (clk_tx),
    .rst (rst_tx),
    .d   (iso_tx_req),
    .q   (frozen)
  );

  cdc_sync #(.WIDTH(2)) iso_core_side_crossing (
    .clk (clk_core),
    .rst (rst_core),
    .d   ({iso_tx_req, iso_core_req}),
    .q   ({iso_tx_core, iso_core_core})
  );

  // Core side
  logic                     readout_gen, readout_begun, readout_ended;
  logic                     tx_closed;
  logic                     status_valid;
  logic [STATUS_BITS-1:0]   status_core;
  logic                     fifo_write_valid, fifo_write_ready, fifo_write_clear;
  logic [63:0]              fifo_write_data;

  stream_core_side core_side (
    .clk           (clk_core),
    .rst           (rst_core),
    .run           (core_readout_run),
    .end_toggle    (core_readout_end_toggle),
    .end_reason    (core_readout_end_reason),
    .words         (core_readout_words),
    .readout_gen   (readout_gen),
    .readout_begun (readout_begun),
    .readout_ended (readout_ended),
    .status_valid  (status_valid),
    .status_frozen (status_core[27]),
    .status_gen    (status_core[26]),
    .status_active (status_core[25]),
    .status_done   (status_core[24]),
    .status_reason (status_core[23:20]),
    .status_words  (status_core[19:0]),
    .iso_tx        (iso_tx_core),
    .iso_core      (iso_core_core),
    .closed        (tx_closed),
    .trace_valid   (trace_valid),
    .trace_ready   (trace_ready),
    .trace_data    (trace_data),
    .fifo_valid    (fifo_write_valid),
    .fifo_ready    (fifo_write_ready),
    .fifo_data     (fifo_write_data),
    .fifo_clear    (fifo_write_clear)
  );

  // Acknowledges of the two handshakes, named by the domain that is reset
  logic snapshot_core_ack, snapshot_tx_ack, status_core_ack, status_tx_ack;

  // Readout state into clk_tx, resent without pause
  logic                     snapshot_valid;
  logic [SNAPSHOT_BITS-1:0] snapshot;
  logic                     snapshot_ready;

  cdc_word #(
    .WIDTH (SNAPSHOT_BITS)
  ) snapshot_crossing (
    .src_clk     (clk_core),
    .src_rst     (rst_core),
    .src_valid   (1'b1),
    .src_ready   (snapshot_ready),
    .src_data    ({readout_gen, core_readout_run, core_readout_kind, core_readout_buffer,
                   core_readout_tag, core_readout_cancel, core_readout_cancel_reason,
                   readout_begun, readout_ended}),
    .dst_clk     (clk_tx),
    .dst_rst     (rst_tx),
    .dst_valid   (snapshot_valid),
    .dst_data    (snapshot),
    .iso_src_req (iso_core_req),
    .iso_src_ack (snapshot_core_ack),
    .iso_dst_req (iso_tx_req),
    .iso_dst_ack (snapshot_tx_ack)
  );

  // Transmit state into clk_core, resent without pause
  logic                     status_gen, status_active, status_done;
  logic [3:0]               status_reason;
  logic [19:0]              status_words;
  logic                     status_ready;

  cdc_word #(
    .WIDTH (STATUS_BITS)
  ) status_crossing (
    .src_clk     (clk_tx),
    .src_rst     (rst_tx),
    .src_valid   (1'b1),
    .src_ready   (status_ready),
    .src_data    ({frozen, status_gen, status_active, status_done, status_reason, status_words}),
    .dst_clk     (clk_core),
    .dst_rst     (rst_core),
    .dst_valid   (status_valid),
    .dst_data    (status_core),
    .iso_src_req (tx_closed),
    .iso_src_ack (status_tx_ack),
    .iso_dst_req (iso_core_req),
    .iso_dst_ack (status_core_ack)
  );

  // Trace words into clk_tx
  logic        fifo_read_valid, fifo_read_ready, fifo_read_clear;
  logic [63:0] fifo_read_data;

  /* verilator lint_off PINCONNECTEMPTY */
  async_fifo #(
    .WIDTH      (64),
    .DEPTH_LOG2 (4)
  ) trace_fifo (
    .wr_clk   (clk_core),
    .wr_rst   (rst_core),
    .wr_clear (fifo_write_clear),
    .wr_valid (fifo_write_valid),
    .wr_ready (fifo_write_ready),
    .wr_data  (fifo_write_data),
    .wr_level (),
    .rd_clk   (clk_tx),
    .rd_rst   (rst_tx),
    .rd_clear (fifo_read_clear),
    .rd_valid (fifo_read_valid),
    .rd_ready (fifo_read_ready),
    .rd_data  (fifo_read_data),
    .rd_level ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Frame readout
  logic        readout_quiet;
  logic        frame_valid, frame_ready, frame_first, frame_last;
  logic [63:0] frame_data;
  logic [47:0] frame_mac;
  logic [31:0] frame_ip;
  logic [15:0] frame_port;

  stream_readout #(
    .W            (W),
    .H            (H),
    .FP           (FP),
    .TOKEN_RATE   (TOKEN_RATE),
    .BUCKET_BYTES (BUCKET_BYTES)
  ) readout (
    .clk                    (clk_tx),
    .rst                    (rst_tx),
    .frozen                 (frozen),
    .iso_core               (iso_core),
    .quiet                  (readout_quiet),
    .snapshot_valid         (snapshot_valid),
    .snapshot_gen           (snapshot[43]),
    .snapshot_run           (snapshot[42]),
    .snapshot_kind          (snapshot[41]),
    .snapshot_buffer        (snapshot[40:39]),
    .snapshot_tag           (snapshot[38:7]),
    .snapshot_cancel        (snapshot[6]),
    .snapshot_cancel_reason (snapshot[5:2]),
    .snapshot_begun         (snapshot[1]),
    .snapshot_ended         (snapshot[0]),
    .status_gen             (status_gen),
    .status_active          (status_active),
    .status_done            (status_done),
    .status_reason          (status_reason),
    .status_words           (status_words),
    .readout_mac            (readout_mac),
    .readout_ip             (readout_ip),
    .readout_port           (readout_port),
    .client_mac             (frame_mac),
    .client_ip              (frame_ip),
    .client_port            (frame_port),
    .host_cmd_valid         (host_cmd_valid),
    .host_cmd_ready         (host_cmd_ready),
    .host_cmd_addr          (host_cmd_addr),
    .host_cmd_count         (host_cmd_count),
    .host_cmd_stride        (host_cmd_stride),
    .host_rd_valid          (host_rd_valid),
    .host_rd_ready          (host_rd_ready),
    .host_rd_data           (host_rd_data),
    .host_rd_last           (host_rd_last),
    .host_abort             (host_abort),
    .word_valid             (frame_valid),
    .word_ready             (frame_ready),
    .word_data              (frame_data),
    .word_first             (frame_first),
    .word_last              (frame_last)
  );

  // Trace readout
  logic        trace_quiet;
  logic        trace_word_valid, trace_word_ready, trace_word_first, trace_word_last;
  logic [63:0] trace_word_data;

  stream_trace trace (
    .clk        (clk_tx),
    .rst        (rst_tx),
    .frozen     (frozen),
    .iso_core   (iso_core),
    .quiet      (trace_quiet),
    .fifo_valid (fifo_read_valid),
    .fifo_ready (fifo_read_ready),
    .fifo_data  (fifo_read_data),
    .word_valid (trace_word_valid),
    .word_ready (trace_word_ready),
    .word_data  (trace_word_data),
    .word_first (trace_word_first),
    .word_last  (trace_word_last)
  );

  // Close the core crossings once both readouts have queued their abort.
  // A frozen side is about to be reset itself and owes nothing.
  logic core_closed;

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      core_closed  <= 1'b0;
      iso_core_ack <= 1'b0;
    end else begin
      core_closed  <= iso_core && (frozen || (readout_quiet && trace_quiet));
      iso_core_ack <= core_closed && snapshot_core_ack && status_core_ack;
    end

  assign fifo_read_clear = core_closed;

  // Acknowledge a transmit reset once the core side has the last report and
  // both handshakes are closed
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) iso_tx_ack <= 1'b0;
    else          iso_tx_ack <= tx_closed && snapshot_tx_ack && status_tx_ack;

  // Datagrams
  stream_packer #(
    .FLUSH_CYCLES  (FLUSH_CYCLES),
    .SWITCH_CYCLES (SWITCH_CYCLES)
  ) packer (
    .clk           (clk_tx),
    .rst           (rst_tx),
    .frozen        (frozen),
    .word_valid    ({trace_word_valid, frame_valid}),
    .word_ready    ({trace_word_ready, frame_ready}),
    .word_data     ({trace_word_data, frame_data}),
    .word_first    ({trace_word_first, frame_first}),
    .word_last     ({trace_word_last, frame_last}),
    .client_mac    ({trace_mac, frame_mac}),
    .client_ip     ({trace_ip, frame_ip}),
    .client_port   ({trace_port, frame_port}),
    .dgram_valid   (dgram_valid),
    .dgram_ready   (dgram_ready),
    .dgram_mac     (dgram_mac),
    .dgram_ip      (dgram_ip),
    .dgram_port    (dgram_port),
    .dgram_length  (dgram_length),
    .dgram_rd_addr (dgram_rd_addr),
    .dgram_rd_pair (dgram_rd_pair),
    .dgram_done    (dgram_done)
  );

  /* verilator lint_off UNUSEDSIGNAL */
  // both crossings resend at once, so their ready flags are not needed
  logic unused_ready;
  assign unused_ready = snapshot_ready ^ status_ready;
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
