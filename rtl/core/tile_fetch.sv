// Tile fetch and L2 tile buffer

module tile_fetch #(
  parameter int W  = 1920,
  parameter int H  = 960,
  parameter int TW = 16,
  parameter int TH = 16,
  localparam int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   job_start,
  input  logic [23:0]            src_base,

  input  logic [LANES-1:0]       miss_valid,
  output logic [LANES-1:0]       miss_ready,
  input  logic [LANES-1:0][6:0]  miss_tx,
  input  logic [LANES-1:0][5:0]  miss_ty,
  input  logic [LANES-1:0][5:0]  miss_line,

  output logic [LANES-1:0]       fill_valid,
  output logic [LANES-1:0][5:0]  fill_line,
  output logic [LANES-1:0][5:0]  fill_beat,
  output logic [LANES-1:0][63:0] fill_data,
  output logic [LANES-1:0]       fill_last,
  output logic [LANES-1:0]       fill_abort,

  output logic                   cmd_valid,
  input  logic                   cmd_ready,
  output logic [23:0]            cmd_addr,
  output logic [6:0]             cmd_count,
  output logic [8:0]             cmd_stride,
  input  logic                   rd_valid,
  output logic                   rd_ready,
  input  logic [63:0]            rd_data,
  input  logic                   rd_last,
  // port name fixed by the memory port interface
  /* verilator lint_off SYMRSVDWORD */
  input  logic                   abort,
  /* verilator lint_on SYMRSVDWORD */

  output logic [31:0]            l2_hits,
  output logic [31:0]            l2_merges,
  output logic [31:0]            tile_reads
);

  localparam int TILES_X    = W / TW;
  localparam int TILE_WORDS = TW / 2 * TH;
  localparam int SETS       = 16;
  localparam int WAYS       = 5;
  localparam int ENTRIES    = SETS * WAYS;
  localparam int SLOTS      = 4;
  localparam int QUEUE      = 4;
  localparam int GROUPS     = ENTRIES / 16;

  if (TILE_WORDS != 128 || W % TW != 0 || H % TH != 0 || TILES_X > 128 || H / TH > 64)
  begin : bad_parameters
    $error("tile_fetch: unsupported W, H, TW, TH");
  end

  typedef enum logic [1:0] {SLOT_FREE, SLOT_WAIT, SLOT_FILL} slot_state_t;
  typedef enum logic [1:0] {BUS_FREE, BUS_STREAM, BUS_READ} bus_owner_t;

  logic running;
  logic flush;

  // ------------------------------------------------------------------
  // job state: after an abort nothing is taken until the next job

  logic awake;
  logic aborted;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      awake   <= 1'b0;
      aborted <= 1'b0;
    end else begin
      awake <= 1'b1;
      if (job_start)  aborted <= 1'b0;
      else if (abort) aborted <= 1'b1;
    end

  assign running = awake && !aborted;
  assign flush   = job_start || abort || !running;

  // ------------------------------------------------------------------
  // per-lane input registers

  logic [LANES-1:0]      input_valid;
  logic [LANES-1:0][6:0] input_tx;
  logic [LANES-1:0][5:0] input_ty;
  logic [LANES-1:0][5:0] input_line;
  logic [LANES-1:0]      grant;
  logic [1:0]            grant_lane;
  logic [1:0]            last_lane;

  logic                  lookup_valid;
  logic [1:0]            lookup_lane;
  logic [6:0]            lookup_tx;
  logic [5:0]            lookup_ty;
  logic [5:0]            lookup_line;
  logic                  lookup_done;
  logic                  decide_valid;

  assign miss_ready = running ? ~input_valid : '0;

  // round robin, starting after the lane taken last
  always_comb begin
    grant      = '0;
    grant_lane = '0;
    for (int step = LANES; step >= 1; step--) begin
      logic [1:0] lane;
      lane = 2'(last_lane + 2'(step));
      if (input_valid[lane]) begin
        grant      = '0;
        grant[lane] = 1'b1;
        grant_lane = lane;
      end
    end
    if (lookup_valid || decide_valid) grant = '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      input_valid  <= '0;
      lookup_valid <= 1'b0;
      decide_valid <= 1'b0;
      last_lane    <= '0;
    end else if (flush) begin
      input_valid  <= '0;
      lookup_valid <= 1'b0;
      decide_valid <= 1'b0;
    end else begin
      input_valid <= input_valid & ~grant | miss_valid & miss_ready;
      lookup_valid <= |grant;
      if (|grant) last_lane <= grant_lane;
      if (lookup_valid)     decide_valid <= 1'b1;
      else if (lookup_done) decide_valid <= 1'b0;
    end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (miss_valid[lane] && miss_ready[lane]) begin
        input_tx[lane]   <= miss_tx[lane];
        input_ty[lane]   <= miss_ty[lane];
        input_line[lane] <= miss_line[lane];
      end
    if (|grant) begin
      lookup_lane <= grant_lane;
      lookup_tx   <= input_tx[grant_lane];
      lookup_ty   <= input_ty[grant_lane];
      lookup_line <= input_line[grant_lane];
    end
  end

  // ------------------------------------------------------------------
  // L2 tags: the set bits are implied, so a tag keeps the upper tile bits

  logic [ENTRIES-1:0] tag_valid;
  logic [WAYS*9-1:0]  set_tags  [SETS];
  logic [2:0]         pointer   [SETS];

  // read slots
  slot_state_t        slot_state  [SLOTS];
  logic [6:0]         slot_entry  [SLOTS];
  logic [6:0]         slot_tx     [SLOTS];
  logic [5:0]         slot_ty     [SLOTS];
  logic [LANES-1:0]   slot_member [SLOTS];
  logic [5:0]         slot_line   [SLOTS][LANES];
  logic [1:0]         slot_tail, issue_pointer, data_pointer;

  // L2 read queue
  logic [2:0]         queue_used;
  logic [QUEUE-1:0]   queue_valid;
  logic [1:0]         queue_head_index, queue_tail_index;
  logic [6:0]         queue_entry [QUEUE];
  logic [1:0]         queue_lane  [QUEUE];
  logic [5:0]         queue_line  [QUEUE];

  // fill bus
  bus_owner_t         bus_owner;
  logic [5:0]         bus_beat;
  logic [6:0]         read_entry;
  logic [1:0]         read_lane;
  logic [5:0]         read_line;

  // ------------------------------------------------------------------
  // lookup, first cycle: tags of the set and busy slots of the tile

  logic [3:0]       lookup_set;
  logic [8:0]       lookup_tag;
  logic [6:0]       set_base;
  logic [WAYS-1:0]  way_match;
  logic [6:0]       way_entry;
  logic [SLOTS-1:0] slot_match;

  logic [1:0]       decide_lane;
  logic [6:0]       decide_tx;
  logic [5:0]       decide_ty;
  logic [5:0]       decide_line;
  logic [3:0]       decide_set;
  logic [8:0]       decide_tag;
  logic [WAYS*9-1:0] lookup_tags;
  logic [WAYS*9-1:0] decide_tags;
  logic [2:0]       decide_way;
  logic             tag_hit;
  logic [6:0]       hit_entry;
  logic [6:0]       victim;
  logic             slot_hit;
  logic [1:0]       hit_slot;

  always_comb begin
    lookup_set = {lookup_ty[1:0], lookup_tx[1:0]};
    lookup_tag = {lookup_ty[5:2], lookup_tx[6:2]};
    set_base   = {1'b0, lookup_set, 2'b00} + {3'b000, lookup_set};
    lookup_tags = set_tags[lookup_set];
    for (int way = 0; way < WAYS; way++)
      way_match[way] = tag_valid[set_base + 7'(way)] && lookup_tags[way*9 +: 9] == lookup_tag;
    way_entry = set_base;
    for (int way = WAYS - 1; way >= 0; way--)
      if (way_match[way]) way_entry = set_base + 7'(way);
    for (int slot = 0; slot < SLOTS; slot++)
      slot_match[slot] = slot_state[slot] != SLOT_FREE
                         && slot_tx[slot] == lookup_tx && slot_ty[slot] == lookup_ty;
  end

  // Only one miss is in the two lookup cycles at a time, so the registered
  // tag result cannot go stale. A slot can move on in between, and its
  // state is read again in the second cycle.
  always_ff @(posedge clk)
    if (lookup_valid) begin
      decide_lane <= lookup_lane;
      decide_tx   <= lookup_tx;
      decide_ty   <= lookup_ty;
      decide_line <= lookup_line;
      decide_set  <= lookup_set;
      decide_tag  <= lookup_tag;
      decide_tags <= lookup_tags;
      decide_way  <= pointer[lookup_set];
      tag_hit     <= |way_match;
      hit_entry   <= way_entry;
      victim      <= set_base + 7'(pointer[lookup_set]);
      slot_hit    <= |slot_match;
      hit_slot    <= '0;
      for (int slot = SLOTS - 1; slot >= 0; slot--)
        if (slot_match[slot]) hit_slot <= 2'(slot);
    end

  // ------------------------------------------------------------------
  // lookup, second cycle: merge, queue or read

  logic victim_locked;
  logic do_merge, do_queue, do_read;

  always_comb begin
    victim_locked = bus_owner == BUS_READ && read_entry == victim;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_state[slot] != SLOT_FREE && slot_entry[slot] == victim) victim_locked = 1'b1;
    for (int index = 0; index < QUEUE; index++)
      if (queue_valid[index] && queue_entry[index] == victim) victim_locked = 1'b1;

    // merge only before the command is accepted
    do_merge = decide_valid && slot_hit && slot_state[hit_slot] == SLOT_WAIT;
    do_queue = decide_valid && !do_merge && tag_hit && queue_used != 3'(QUEUE);
    do_read  = decide_valid && !tag_hit && !victim_locked && slot_state[slot_tail] == SLOT_FREE;
    lookup_done = do_merge || do_queue || do_read;
  end

  // ------------------------------------------------------------------
  // command issue

  logic [23:0] tile_offset;

  // shift and add, so that the constant product takes no multiplier
  function automatic logic [23:0] tile_number(input logic [5:0] ty, input logic [6:0] tx);
    logic [23:0] sum;
    sum = 24'(tx);
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (((TILES_X >> bit_index) & 1) != 0) sum = sum + (24'(ty) << bit_index);
    return sum;
  endfunction

  assign cmd_valid   = running && slot_state[issue_pointer] == SLOT_WAIT;
  assign tile_offset = tile_number(slot_ty[issue_pointer], slot_tx[issue_pointer]) << 7;
  assign cmd_addr    = src_base + tile_offset;
  assign cmd_count   = 7'd16;
  assign cmd_stride  = 9'd8;

  // ------------------------------------------------------------------
  // fill bus ownership

  logic stream_beat;
  logic queue_ready;
  logic read_start;
  logic read_beat;
  logic stream_end;

  always_comb begin
    queue_ready = queue_used != 3'd0;
    for (int slot = 0; slot < SLOTS; slot++)
      if (slot_state[slot] != SLOT_FREE && slot_entry[slot] == queue_entry[queue_head_index])
        queue_ready = 1'b0;
    rd_ready    = running && (bus_owner == BUS_FREE || bus_owner == BUS_STREAM);
    stream_beat = rd_valid && rd_ready;
    stream_end  = stream_beat && rd_last;
    read_start  = running && bus_owner == BUS_FREE && !rd_valid && queue_ready;
    read_beat   = bus_owner == BUS_READ;
  end

  // ------------------------------------------------------------------
  // state updates

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tag_valid        <= '0;
      for (int set = 0; set < SETS; set++) pointer[set] <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_state[slot]  <= SLOT_FREE;
        slot_member[slot] <= '0;
      end
      slot_tail        <= '0;
      issue_pointer    <= '0;
      data_pointer     <= '0;
      queue_used       <= '0;
      queue_valid      <= '0;
      queue_head_index <= '0;
      queue_tail_index <= '0;
      bus_owner        <= BUS_FREE;
      bus_beat         <= '0;
    end else if (flush) begin
      if (job_start || abort) begin
        tag_valid <= '0;
        for (int set = 0; set < SETS; set++) pointer[set] <= '0;
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_state[slot]  <= SLOT_FREE;
        slot_member[slot] <= '0;
      end
      slot_tail        <= '0;
      issue_pointer    <= '0;
      data_pointer     <= '0;
      queue_used       <= '0;
      queue_valid      <= '0;
      queue_head_index <= '0;
      queue_tail_index <= '0;
      bus_owner        <= BUS_FREE;
      bus_beat         <= '0;
    end else begin

      // merge into a waiting slot
      if (do_merge) begin
        slot_member[hit_slot][decide_lane] <= 1'b1;
      end

      // new tile read
      if (do_read) begin
        tag_valid[victim]          <= 1'b1;
        pointer[decide_set]        <= pointer[decide_set] == 3'(WAYS - 1) ? 3'd0 : pointer[decide_set] + 3'd1;
        slot_state[slot_tail]      <= SLOT_WAIT;
        slot_member[slot_tail]     <= LANES'(1) << decide_lane;
        slot_tail                  <= slot_tail + 2'd1;
      end

      // command accepted
      if (cmd_valid && cmd_ready) begin
        slot_state[issue_pointer] <= SLOT_FILL;
        issue_pointer             <= issue_pointer + 2'd1;
      end

      // L2 read queue
      queue_used <= queue_used + 3'(do_queue) - 3'(read_start);
      if (do_queue) begin
        queue_tail_index              <= queue_tail_index + 2'd1;
        queue_valid[queue_tail_index] <= 1'b1;
      end
      if (read_start) begin
        queue_head_index              <= queue_head_index + 2'd1;
        queue_valid[queue_head_index] <= 1'b0;
      end

      // fill bus
      unique case (bus_owner)
        BUS_FREE:
          if (stream_beat) begin
            bus_owner <= bus_owner_t'(rd_last ? BUS_FREE : BUS_STREAM);
            bus_beat  <= bus_beat + 6'd1;
          end else if (read_start) begin
            bus_owner <= BUS_READ;
            bus_beat  <= '0;
          end
        BUS_STREAM:
          if (stream_beat) begin
            bus_owner <= bus_owner_t'(rd_last ? BUS_FREE : BUS_STREAM);
            bus_beat  <= bus_beat + 6'd1;
          end
        BUS_READ: begin
          bus_beat <= bus_beat + 6'd1;
          if (bus_beat == 6'd63) bus_owner <= BUS_FREE;
        end
        default:
          bus_owner <= BUS_FREE;
      endcase

      // last beat frees the slot, so its entry is readable next cycle
      if (stream_end) begin
        slot_state[data_pointer]  <= SLOT_FREE;
        slot_member[data_pointer] <= '0;
        data_pointer              <= data_pointer + 2'd1;
      end
    end

  always_ff @(posedge clk) begin
    if (do_merge) slot_line[hit_slot][decide_lane] <= decide_line;
    if (do_read) begin
      for (int way = 0; way < WAYS; way++)
        set_tags[decide_set][way*9 +: 9] <= 3'(way) == decide_way ? decide_tag : decide_tags[way*9 +: 9];
      slot_entry[slot_tail]             <= victim;
      slot_tx[slot_tail]                <= decide_tx;
      slot_ty[slot_tail]                <= decide_ty;
      slot_line[slot_tail][decide_lane] <= decide_line;
    end
    if (do_queue) begin
      queue_entry[queue_tail_index] <= hit_entry;
      queue_lane[queue_tail_index]  <= decide_lane;
      queue_line[queue_tail_index]  <= decide_line;
    end
    if (read_start) begin
      read_entry <= queue_entry[queue_head_index];
      read_lane  <= queue_lane[queue_head_index];
      read_line  <= queue_line[queue_head_index];
    end
  end

  // ------------------------------------------------------------------
  // counters

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      l2_hits    <= '0;
      l2_merges  <= '0;
      tile_reads <= '0;
    end else if (job_start) begin
      l2_hits    <= '0;
      l2_merges  <= '0;
      tile_reads <= '0;
    end else if (!flush) begin
      if (do_queue) l2_hits    <= l2_hits + 1'b1;
      if (do_merge) l2_merges  <= l2_merges + 1'b1;
      if (do_read)  tile_reads <= tile_reads + 1'b1;
    end

  // ------------------------------------------------------------------
  // L2 data: entry e is SRAM group e/16, rows (e mod 16)*64 + beat

  logic [6:0]  write_entry;
  logic [2:0]  read_group;
  logic [63:0] group_data [GROUPS];
  logic [63:0] l2_data;

  assign write_entry = slot_entry[data_pointer];

  // the spare bits of each SRAM group are never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] sram_data [GROUPS];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar group = 0; group < GROUPS; group++) begin : l2_group
    for (genvar part = 0; part < 4; part++) begin : l2_sram
      cell_sram_1r1w #(.DEPTH(1024), .WIDTH(18), .OLD_DATA_ON_COLLISION(1'b0)) sram (
        .clk           (clk),
        .write_enable  (stream_beat && write_entry[6:4] == 3'(group)),
        .write_address ({write_entry[3:0], bus_beat}),
        .write_data    ({2'd0, rd_data[part*16 +: 16]}),
        .read_enable   (read_beat && read_entry[6:4] == 3'(group)),
        .read_address  ({read_entry[3:0], bus_beat}),
        .read_data     (sram_data[group][part*18 +: 18])
      );
      assign group_data[group][part*16 +: 16] = sram_data[group][part*18 +: 16];
    end
  end

  always_ff @(posedge clk)
    if (read_beat) read_group <= read_entry[6:4];

  assign l2_data = group_data[read_group];

  // ------------------------------------------------------------------
  // common output register, one cycle after the beat is taken or read

  logic             out_valid;
  logic             out_stream;
  logic [LANES-1:0] out_lanes;
  logic [5:0]       out_line [LANES];
  logic [5:0]       out_beat;
  logic             out_last;
  logic [63:0]      out_stream_data;
  logic [63:0]      out_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) out_valid <= 1'b0;
    else     out_valid <= !flush && (stream_beat || read_beat);

  always_ff @(posedge clk) begin
    out_stream      <= stream_beat;
    out_beat        <= bus_beat;
    out_stream_data <= rd_data;
    if (stream_beat) begin
      out_lanes <= slot_member[data_pointer];
      out_last  <= rd_last;
      for (int lane = 0; lane < LANES; lane++) out_line[lane] <= slot_line[data_pointer][lane];
    end else begin
      out_lanes <= LANES'(1) << read_lane;
      out_last  <= bus_beat == 6'd63;
      for (int lane = 0; lane < LANES; lane++) out_line[lane] <= read_line;
    end
  end

  assign out_data = out_stream ? out_stream_data : l2_data;

  // ------------------------------------------------------------------
  // per-lane register stage toward each lane's slice

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fill_valid <= '0;
      fill_abort <= '0;
    end else begin
      fill_valid <= out_valid && !abort ? out_lanes : '0;
      fill_abort <= {LANES{abort}};
    end

  always_ff @(posedge clk)
    for (int lane = 0; lane < LANES; lane++) begin
      fill_line[lane] <= out_line[lane];
      fill_beat[lane] <= out_beat;
      fill_data[lane] <= out_data;
      fill_last[lane] <= out_last;
    end

endmodule
