// Stream datagram packer

module stream_packer
  import host_pkg::*;
#(
  parameter int FLUSH_CYCLES  = 4096,
  parameter int SWITCH_CYCLES = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             frozen,

  // words of the frame readout (0) and the trace readout (1)
  input  logic [1:0]       word_valid,
  output logic [1:0]       word_ready,
  input  logic [1:0][63:0] word_data,
  input  logic [1:0]       word_first,
  input  logic [1:0]       word_last,
  input  logic [1:0][47:0] client_mac,
  input  logic [1:0][31:0] client_ip,
  input  logic [1:0][15:0] client_port,

  // datagrams to net_tx
  output logic             dgram_valid,
  input  logic             dgram_ready,
  output logic [47:0]      dgram_mac,
  output logic [31:0]      dgram_ip,
  output logic [15:0]      dgram_port,
  output logic [10:0]      dgram_length,
  input  logic [10:0]      dgram_rd_addr,
  output logic [15:0]      dgram_rd_pair,
  input  logic             dgram_done
);

  localparam int MAX_WORDS = 180;
  localparam int IDLE_BITS = $clog2(FLUSH_CYCLES + 1);

  // Datagram being filled
  logic                 fill_slot;
  logic                 fill_channel;
  logic [7:0]           fill_count;
  logic                 header_pending;
  logic                 last_channel;
  logic [IDLE_BITS-1:0] idle;
  logic                 idle_long, idle_short;

  // Datagrams waiting or being sent. A slot is full from its close and
  // sealed once its header is in the memory.
  logic [1:0]           slot_full;
  logic [1:0]           slot_sealed;
  logic                 send_slot;
  logic                 send_busy;
  logic [1:0][10:0]     slot_length;
  logic [1:0]           slot_channel;

  // Per readout, kept through a reset of clk_tx so that the abort sent
  // after it goes to the same client with the next sequence number. A slot
  // takes its client from here when it is sent, so no readout starts while
  // a datagram of the previous one still waits.
  logic [1:0][31:0]     sequence_number;
  logic [1:0][47:0]     channel_mac;
  logic [1:0][31:0]     channel_ip;
  logic [1:0][15:0]     channel_port;

  // One word is staged between the readouts and the serializer. The stage
  // is loaded only when empty, which leaves every decision one cycle of
  // flops.
  logic                 stage_valid;
  logic                 stage_channel;
  logic                 stage_first;
  logic                 stage_last;
  logic [63:0]          stage_data;

  // Serializer, one row of four byte pairs at a time
  logic                 row_busy;
  logic                 row_header;
  logic [1:0]           row_pair;
  logic                 row_slot;
  logic [7:0]           row_number;
  logic [63:0]          row_data;

  // The conditions of a write are kept in flops of their own, each loaded
  // from the next state of what it is made of, so that the write is an AND
  // of flops in front of its wide fanout.
  logic                 fill_open;
  logic                 fill_last;
  logic                 row_free;
  logic                 room;
  logic                 waiting;

  logic                 write;
  logic                 header_start;
  logic                 close;

  // Choose the channel, staying with the open datagram
  logic channel;
  logic load;

  always_comb begin
    if (fill_open)                       channel = fill_channel;
    else if (word_valid[!last_channel])  channel = !last_channel;
    else                                 channel = last_channel;
  end

  assign load = !frozen && !stage_valid && !header_pending && word_valid[channel];

  always_comb begin
    word_ready          = '0;
    word_ready[channel] = load;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) stage_valid <= 1'b0;
    else     stage_valid <= load || (stage_valid && !write);

  always_ff @(posedge clk)
    if (load) begin
      stage_channel <= channel;
      stage_first   <= word_first[channel];
      stage_last    <= word_last[channel];
      stage_data    <= word_data[channel];
    end

  // Write the staged word, or close the datagram before a first word, after
  // a long gap, or after a short one while the other readout waits
  assign write        = stage_valid && !header_pending && room && row_free
                     && !(stage_first && (fill_open || waiting));
  assign header_start = header_pending && row_free;
  assign close        = !header_pending && fill_open
                     && ((stage_valid && stage_first)
                      || (!stage_valid && !frozen
                          && (idle_long || (idle_short && word_valid[!fill_channel]))));

  // Track the write conditions
  logic [1:0] slot_full_next, slot_channel_next;
  logic       fill_slot_next, stage_channel_next;

  always_comb begin
    slot_full_next    = slot_full;
    slot_channel_next = slot_channel;
    if (header_start) begin
      slot_full_next[fill_slot]    = 1'b1;
      slot_channel_next[fill_slot] = fill_channel;
    end
    if (send_busy && dgram_done) slot_full_next[send_slot] = 1'b0;
    fill_slot_next     = header_start ? !fill_slot : fill_slot;
    stage_channel_next = load ? channel : stage_channel;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill_open <= 1'b0;
      fill_last <= 1'b0;
      row_free  <= 1'b1;
      room      <= 1'b1;
      waiting   <= 1'b0;
    end else begin
      if (header_start) begin
        fill_open <= 1'b0;
        fill_last <= 1'b0;
      end else if (write) begin
        fill_open <= 1'b1;
        fill_last <= fill_count == 8'(MAX_WORDS - 2);
      end
      row_free <= !(write || header_start) && (!row_busy || row_pair[1]);
      room     <= !slot_full_next[fill_slot_next];
      waiting  <= (slot_full_next[0] && slot_channel_next[0] == stage_channel_next)
               || (slot_full_next[1] && slot_channel_next[1] == stage_channel_next);
    end

  // Hand words from row 1 on and the header in row 0 of the slot to the
  // serializer. It starts the next row right after the last pair of the one
  // before, so a word takes four cycles, twice the line rate.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      row_busy   <= 1'b0;
      row_header <= 1'b0;
      row_pair   <= '0;
    end else begin
      if (row_busy) row_pair <= row_pair + 2'd1;
      if (row_busy && row_pair == 2'd3) row_busy <= 1'b0;
      if (write || header_start) begin
        row_busy   <= 1'b1;
        row_header <= header_start;
        row_pair   <= '0;
      end
    end

  always_ff @(posedge clk)
    if (header_start) begin
      row_slot   <= fill_slot;
      row_number <= 8'd0;
      row_data   <= {STREAM_MAGIC, 8'd0, fill_count, sequence_number[fill_channel]};
    end else if (write) begin
      row_slot   <= fill_slot;
      row_number <= fill_count + 8'd1;
      row_data   <= stage_data;
    end

  // Register the pair write, first byte of the row first
  logic        write_enable;
  logic [10:0] write_address;
  logic [15:0] write_data;
  logic        write_seal;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_enable <= 1'b0;
      write_seal   <= 1'b0;
    end else begin
      write_enable <= row_busy;
      write_seal   <= row_busy && row_header && row_pair == 2'd3;
    end

  always_ff @(posedge clk) begin
    write_address <= {row_slot, row_number, row_pair};
    write_data    <= row_data[16 * (3 - int'(row_pair)) +: 16];
  end

  // Fill and close datagrams
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill_slot      <= 1'b0;
      fill_channel   <= 1'b0;
      fill_count     <= '0;
      header_pending <= 1'b0;
      last_channel   <= 1'b1;
      idle           <= '0;
      idle_long      <= 1'b0;
      idle_short     <= 1'b0;
    end else if (header_start) begin
      header_pending <= 1'b0;
      fill_slot      <= !fill_slot;
      fill_count     <= '0;
      last_channel   <= fill_channel;
      idle           <= '0;
      idle_long      <= 1'b0;
      idle_short     <= 1'b0;
    end else begin
      if (write || row_busy) begin
        idle <= '0;
      end else if (fill_open && !frozen && !idle_long) begin
        idle <= idle + 1'b1;
      end
      if (write) begin
        fill_count <= fill_count + 8'd1;
        if (!fill_open) fill_channel <= stage_channel;
        if (stage_last || fill_last) header_pending <= 1'b1;
      end
      if (close) header_pending <= 1'b1;
      idle_long  <= idle >= IDLE_BITS'(FLUSH_CYCLES);
      idle_short <= idle >= IDLE_BITS'(SWITCH_CYCLES);
    end

  // Restart the channel a cycle after its first word is written, which
  // keeps the write decision off the wide enable. The header of that
  // datagram is started two cycles after the write at the earliest.
  logic [1:0] restart;

  always_ff @(posedge clk or posedge rst)
    if (rst) restart <= '0;
    else     restart <= {2{write && stage_first}} & {stage_channel, !stage_channel};

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++)
      if (restart[c]) begin
        sequence_number[c] <= '0;
        channel_mac[c]     <= client_mac[c];
        channel_ip[c]      <= client_ip[c];
        channel_port[c]    <= client_port[c];
      end
    if (header_start) begin
      sequence_number[fill_channel] <= sequence_number[fill_channel] + 32'd1;
      slot_length[fill_slot]        <= 11'(8 + 8 * int'(fill_count));
      slot_channel[fill_slot]       <= fill_channel;
    end
  end

  // Hand full slots to net_tx in the order they were filled
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      slot_full   <= '0;
      slot_sealed <= '0;
      send_slot   <= 1'b0;
      send_busy   <= 1'b0;
    end else begin
      slot_full <= slot_full_next;
      if (write_seal) slot_sealed[write_address[10]] <= 1'b1;
      if (dgram_valid && dgram_ready) send_busy <= 1'b1;
      if (send_busy && dgram_done) begin
        slot_sealed[send_slot] <= 1'b0;
        send_slot              <= !send_slot;
        send_busy              <= 1'b0;
      end
    end

  assign dgram_valid  = slot_sealed[send_slot] && !send_busy;
  assign dgram_mac    = channel_mac[slot_channel[send_slot]];
  assign dgram_ip     = channel_ip[slot_channel[send_slot]];
  assign dgram_port   = channel_port[slot_channel[send_slot]];
  assign dgram_length = slot_length[send_slot];

  // Keep the even bytes in one block RAM and the odd bytes in the other, and
  // hand both to net_tx, which picks the byte after its own flops. The RAM's
  // clock to output leaves room for no logic in front of those flops.
  logic [1:0][7:0] read_pair;

  for (genvar half = 0; half < 2; half++) begin : bank
    cell_sram_1r1w #(
      .DEPTH                 (2048),
      .WIDTH                 (8),
      .OLD_DATA_ON_COLLISION (1'b0)
    ) datagram_memory (
      .clk           (clk),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data[8 * half +: 8]),
      .read_enable   (1'b1),
      .read_address  ({send_slot, dgram_rd_addr[10:1]}),
      .read_data     (read_pair[half])
    );
  end

  assign dgram_rd_pair = read_pair;

  /* verilator lint_off UNUSEDSIGNAL */
  // net_tx picks the byte of a pair itself
  logic unused_odd;
  assign unused_odd = dgram_rd_addr[0];
  /* verilator lint_on UNUSEDSIGNAL */

endmodule
