// Cache and tile fetch smoke test

module tile_cache_smoke_sim;

`ifdef TILE_CACHE_FULL_SIZE
  localparam int W        = 1920;
  localparam int H        = 960;
`else
  localparam int W        = 512;
  localparam int H        = 256;
`endif
  localparam int TW       = 16;
  localparam int TH       = 16;
  localparam int LANES    = 4;
  localparam int REQUESTS = 4000;
  localparam int COLUMNS  = W / 2;
  localparam int TILES_X  = W / TW;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #10 clk = !clk;

  logic        job_start;
  logic [23:0] src_base;

  logic [LANES-1:0]         req_valid, req_ready, rsp_valid, rsp_ready;
  logic [LANES-1:0][9:0]    req_col, req_row;
  logic [LANES-1:0][127:0]  rsp_data;
  logic [LANES-1:0]         miss_valid, miss_ready;
  logic [LANES-1:0][6:0]    miss_tx;
  logic [LANES-1:0][5:0]    miss_ty, miss_line;
  logic [LANES-1:0]         fill_valid, fill_last, fill_abort;
  logic [LANES-1:0][5:0]    fill_line, fill_beat;
  logic [LANES-1:0][63:0]   fill_data;
  logic [LANES-1:0][31:0]   miss_count;

  logic        cmd_valid, cmd_ready;
  logic [23:0] cmd_addr;
  logic [6:0]  cmd_count;
  logic [8:0]  cmd_stride;
  logic        rd_valid, rd_ready, rd_last;
  logic [63:0] rd_data;
  logic        abort;
  logic [31:0] l2_hits, l2_merges, tile_reads;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_cache
    texel_cache #(.W(W), .H(H), .TW(TW), .TH(TH)) cache (
      .clk        (clk),
      .rst        (rst),
      .job_start  (job_start),
      .req_valid  (req_valid[lane]),
      .req_ready  (req_ready[lane]),
      .req_col    (req_col[lane]),
      .req_row    (req_row[lane]),
      .rsp_valid  (rsp_valid[lane]),
      .rsp_ready  (rsp_ready[lane]),
      .rsp_data   (rsp_data[lane]),
      .miss_valid (miss_valid[lane]),
      .miss_ready (miss_ready[lane]),
      .miss_tx    (miss_tx[lane]),
      .miss_ty    (miss_ty[lane]),
      .miss_line  (miss_line[lane]),
      .fill_valid (fill_valid[lane]),
      .fill_line  (fill_line[lane]),
      .fill_beat  (fill_beat[lane]),
      .fill_data  (fill_data[lane]),
      .fill_last  (fill_last[lane]),
      .fill_abort (fill_abort[lane]),
      .miss_count (miss_count[lane])
    );
  end

  // the netlist test runs this bench on a netlist synthesized with these sizes
`ifdef TILE_FETCH_NETLIST
  tile_fetch fetch (
`else
  tile_fetch #(.W(W), .H(H), .TW(TW), .TH(TH)) fetch (
`endif
    .clk        (clk),
    .rst        (rst),
    .job_start  (job_start),
    .src_base   (src_base),
    .miss_valid (miss_valid),
    .miss_ready (miss_ready),
    .miss_tx    (miss_tx),
    .miss_ty    (miss_ty),
    .miss_line  (miss_line),
    .fill_valid (fill_valid),
    .fill_line  (fill_line),
    .fill_beat  (fill_beat),
    .fill_data  (fill_data),
    .fill_last  (fill_last),
    .fill_abort (fill_abort),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_addr   (cmd_addr),
    .cmd_count  (cmd_count),
    .cmd_stride (cmd_stride),
    .rd_valid   (rd_valid),
    .rd_ready   (rd_ready),
    .rd_data    (rd_data),
    .rd_last    (rd_last),
    .abort      (abort),
    .l2_hits    (l2_hits),
    .l2_merges  (l2_merges),
    .tile_reads (tile_reads)
  );

  // ------------------------------------------------------------------
  // source content and expected quads

  function automatic logic [31:0] memory_word(input logic [23:0] address);
    logic [31:0] value;
    value = {8'h5a, address} * 32'd2654435761;
    return value ^ (value >> 13);
  endfunction

  function automatic logic [23:0] word_address(input logic [23:0] base, input int row, input int col);
    return base + 24'(((row / TH) * TILES_X + col / (TW / 2)) * 128 + (row % TH) * (TW / 2) + col % (TW / 2));
  endfunction

  function automatic logic [127:0] expected_quad(input logic [23:0] base, input int row, input int col);
    int col_b;
    col_b = (col + 1) % COLUMNS;
    return {memory_word(word_address(base, row + 1, col_b)), memory_word(word_address(base, row + 1, col)),
            memory_word(word_address(base, row, col_b)), memory_word(word_address(base, row, col))};
  endfunction

  // ------------------------------------------------------------------
  // sequential reference of the L1 tags

  int reference_tag [LANES][16][4];
  int reference_pointer [LANES][16];
  int reference_misses [LANES];

  task automatic reference_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      reference_misses[lane] = 0;
      for (int set = 0; set < 16; set++) begin
        reference_pointer[lane][set] = 0;
        for (int way = 0; way < 4; way++) reference_tag[lane][set][way] = -1;
      end
    end
  endtask

  task automatic reference_lookup(input int lane, input int tx, input int ty);
    int set;
    int tile;
    bit hit;
    set  = (ty % 4) * 4 + tx % 4;
    tile = ty * 128 + tx;
    hit  = 0;
    for (int way = 0; way < 4; way++)
      if (reference_tag[lane][set][way] == tile) hit = 1;
    if (!hit) begin
      reference_misses[lane]++;
      reference_tag[lane][set][reference_pointer[lane][set]] = tile;
      reference_pointer[lane][set] = (reference_pointer[lane][set] + 1) % 4;
    end
  endtask

  task automatic reference_request(input int lane, input int row, input int col);
    int tx_a, tx_b, ty_a, ty_b;
    tx_a = col / (TW / 2);
    tx_b = ((col + 1) % COLUMNS) / (TW / 2);
    ty_a = row / TH;
    ty_b = (row + 1) / TH;
    reference_lookup(lane, tx_a, ty_a);
    if (tx_b != tx_a) reference_lookup(lane, tx_b, ty_a);
    if (ty_b != ty_a) reference_lookup(lane, tx_a, ty_b);
    if (tx_b != tx_a && ty_b != ty_a) reference_lookup(lane, tx_b, ty_b);
  endtask

  // ------------------------------------------------------------------
  // SDRAM read port: in-order commands, random latency and gaps

  logic [23:0] port_queue [$];
  logic [23:0] port_address;
  int          port_beat;
  bit          port_busy;
  bit          port_open;
  int          port_wait;
  int          fail_count;
  int          pass_count;
  int          mismatch_count;

  always_ff @(posedge clk) begin
    if (rst || !port_open) begin
      port_queue.delete();
      port_busy <= 0;
      rd_valid  <= 0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        if (cmd_count != 7'd16 || cmd_stride != 9'd8 || cmd_addr[2:0] != 3'd0) begin
          $display("FAIL: bad tile command addr %h count %0d stride %0d", cmd_addr, cmd_count, cmd_stride);
          fail_count++;
        end
        port_queue.push_back(cmd_addr);
      end

      if (rd_valid && rd_ready) rd_valid <= 0;

      if (!port_busy && port_queue.size() > 0) begin
        port_address <= port_queue.pop_front();
        port_busy    <= 1;
        port_beat    <= 0;
        port_wait    <= 3 + $urandom_range(0, 20);
      end else if (port_busy && port_wait > 0) begin
        port_wait <= port_wait - 1;
      end else if (port_busy && (!rd_valid || rd_ready) && $urandom_range(0, 3) != 0) begin
        rd_valid  <= 1;
        rd_data   <= {memory_word(port_address + 24'(2 * port_beat + 1)), memory_word(port_address + 24'(2 * port_beat))};
        rd_last   <= port_beat == 63;
        port_beat <= port_beat + 1;
        if (port_beat == 63) port_busy <= 0;
      end
    end
  end

  bit accept_random;
  always_ff @(posedge clk) accept_random <= $urandom_range(0, 1) == 0;
  assign cmd_ready = port_open && !rst && port_queue.size() < 4 && accept_random;

  // ------------------------------------------------------------------
  // lane traffic

  logic [127:0] expected [LANES][$];
  int           issued   [LANES];
  int           answered [LANES];
  int           position_row [LANES];
  int           position_col [LANES];
  int           common_row;
  int           common_col;
  logic [23:0]  job_base;
  bit           traffic_on;
  int           request_limit;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_traffic
    always_ff @(posedge clk) begin
      if (rst || !traffic_on) begin
        req_valid[lane] <= 0;
        rsp_ready[lane] <= 0;
      end else begin
        if (req_valid[lane] && req_ready[lane]) begin
          expected[lane].push_back(expected_quad(job_base, int'(req_row[lane]), int'(req_col[lane])));
          reference_request(lane, int'(req_row[lane]), int'(req_col[lane]));
          issued[lane]++;
          req_valid[lane] <= 0;
        end
        if ((!req_valid[lane] || req_ready[lane]) && issued[lane] + int'(req_valid[lane] && req_ready[lane]) < request_limit
            && $urandom_range(0, 3) != 0) begin
          // lanes stay near a common point that jumps now and then, so their misses meet
          if ($urandom_range(0, 15) == 0) begin
            if ($urandom_range(0, 7) == 0) begin
              common_row = $urandom_range(0, H - 2);
              common_col = $urandom_range(0, COLUMNS - 1);
            end
            position_row[lane] = common_row + $urandom_range(0, 16) - 8;
            position_col[lane] = (common_col + COLUMNS + $urandom_range(0, 16) - 8) % COLUMNS;
            if (position_row[lane] < 0) position_row[lane] = 0;
            if (position_row[lane] > H - 2) position_row[lane] = H - 2;
          end else begin
            position_row[lane] = position_row[lane] + $urandom_range(0, 6) - 3;
            position_col[lane] = (position_col[lane] + COLUMNS + $urandom_range(0, 8) - 4) % COLUMNS;
            if (position_row[lane] < 0) position_row[lane] = 0;
            if (position_row[lane] > H - 2) position_row[lane] = H - 2;
          end
          req_valid[lane] <= 1;
          req_row[lane]   <= 10'(position_row[lane]);
          req_col[lane]   <= 10'(position_col[lane]);
        end
        if (rsp_valid[lane] && rsp_ready[lane]) begin
          if (expected[lane].size() == 0) begin
            $display("FAIL: lane %0d response without a request", lane);
            fail_count++;
          end else begin
            if (rsp_data[lane] !== expected[lane][0]) begin
              if (mismatch_count < 10)
                $display("FAIL: lane %0d response %0d is %h, expected %h", lane, answered[lane], rsp_data[lane], expected[lane][0]);
              mismatch_count++;
            end
            void'(expected[lane].pop_front());
          end
          answered[lane]++;
        end
        rsp_ready[lane] <= $urandom_range(0, 4) != 0;
      end
    end
  end

  // ------------------------------------------------------------------
  // sequence

  task automatic check(input bit condition, input string what);
    if (condition) begin
      pass_count++;
      $display("ok: %s", what);
    end else begin
      fail_count++;
      $display("FAIL: %s", what);
    end
  endtask

  task automatic start_job(input logic [23:0] base);
    job_base = base;
    src_base = base;
    for (int lane = 0; lane < LANES; lane++) begin
      expected[lane].delete();
      issued[lane]   = 0;
      answered[lane] = 0;
      position_row[lane] = $urandom_range(0, H - 2);
      position_col[lane] = $urandom_range(0, COLUMNS - 1);
    end
    reference_clear();
    @(posedge clk);
    job_start <= 1;
    @(posedge clk);
    job_start <= 0;
    repeat (20) @(posedge clk);
    traffic_on = 1;
  endtask

  task automatic wait_done(input string job);
    int cycles;
    bit done;
    cycles = 0;
    done = 0;
    while (!done && cycles < 2000000) begin
      @(posedge clk);
      cycles++;
      done = 1;
      for (int lane = 0; lane < LANES; lane++)
        if (answered[lane] < request_limit) done = 0;
    end
    check(done, $sformatf("%s: all %0d responses per lane within %0d cycles", job, request_limit, cycles));
  endtask

  int misses_total;

  initial begin
    if (!$value$plusargs("seed=%d", misses_total)) misses_total = 1;
    void'($urandom(misses_total));
    fail_count     = 0;
    pass_count     = 0;
    mismatch_count = 0;
    job_start     = 0;
    src_base      = 0;
    traffic_on    = 0;
    port_open     = 1;
    abort         = 0;
    request_limit = REQUESTS;
    repeat (5) @(posedge clk);
    rst = 0;
    repeat (30) @(posedge clk);

    // job 1: full traffic
    $display("smoke: job 1, %0d requests per lane from 0x100000", REQUESTS);
    start_job(24'h100000);
    wait_done("job 1");
    misses_total = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      check(miss_count[lane] == 32'(reference_misses[lane]),
            $sformatf("job 1: lane %0d misses %0d, reference %0d", lane, miss_count[lane], reference_misses[lane]));
      misses_total += int'(miss_count[lane]);
    end
    check(int'(l2_hits + l2_merges + tile_reads) == misses_total,
          $sformatf("job 1: L2 hits %0d + merges %0d + tile reads %0d = lane misses %0d",
                    l2_hits, l2_merges, tile_reads, misses_total));
    traffic_on = 0;
    repeat (10) @(posedge clk);

    // job 2: SDRAM-side abort in mid-traffic
    $display("smoke: job 2, abort after 3000 cycles");
    start_job(24'h200000);
    repeat (3000) @(posedge clk);
    port_open = 0;
    abort     = 1;
    @(posedge clk);
    abort     = 0;
    traffic_on = 0;
    repeat (5) @(posedge clk);
    check(fill_valid == '0 && miss_ready == '0 && req_ready == '0 && rsp_valid == '0,
          "job 2: after the abort no fill, miss_ready, req_ready or rsp_valid");
    repeat (50) @(posedge clk);
    port_open = 1;

    // job 3: new buffer after the abort, a miss in the first cycles
    $display("smoke: job 3, %0d requests per lane from 0x000000", REQUESTS / 2);
    request_limit = REQUESTS / 2;
    start_job(24'h000000);
    wait_done("job 3");
    for (int lane = 0; lane < LANES; lane++)
      check(miss_count[lane] == 32'(reference_misses[lane]),
            $sformatf("job 3: lane %0d misses %0d, reference %0d", lane, miss_count[lane], reference_misses[lane]));
    check(mismatch_count == 0, $sformatf("%0d data mismatches", mismatch_count));

    $display("%0d passed, %0d failed", pass_count, fail_count);
    $finish;
  end

endmodule
