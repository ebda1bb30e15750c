// True dual-port SRAM wrapper
`timescale 1ns/1ps

module cell_sram_2rw_bench #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 18,
  parameter int unsigned SEED = 32'h1
) (
  input  logic clk,
  input  logic start,
  output logic done,
  output int   passed,
  output int   failed
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int RANDOM_CYCLES = 4000;

  // ports as index 0 (A) and 1 (B)
  logic [1:0] enable = '0, write_enable = '0;
  logic [1:0][ADDRESS_BITS-1:0] address = '0;
  logic [1:0][WIDTH-1:0] write_data = '0;
  wire  [1:0][WIDTH-1:0] read_data;

  cell_sram_2rw #(.DEPTH(DEPTH), .WIDTH(WIDTH)) dut (
    .clk,
    .a_enable(enable[0]), .a_write_enable(write_enable[0]), .a_address(address[0]),
    .a_write_data(write_data[0]), .a_read_data(read_data[0]),
    .b_enable(enable[1]), .b_write_enable(write_enable[1]), .b_address(address[1]),
    .b_write_data(write_data[1]), .b_read_data(read_data[1]));

  string size;
  initial begin
    size = $sformatf("%0dx%0d", DEPTH, WIDTH);
    done = 0;
    passed = 0;
    failed = 0;
  end

  function automatic string port_name(input int port);
    return port == 0 ? "A" : "B";
  endfunction

  // xorshift32, so that both simulators draw the same traffic
  int unsigned random_state = SEED;
  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // reference contents, with a flag for words written since the start
  logic [WIDTH-1:0] reference [DEPTH];
  bit known [DEPTH];
  initial foreach (known[i]) known[i] = 0;

  // expected read data, captured at the clock edge
  bit running = 0, checking = 0;
  int unsigned cycle = 0;
  bit [1:0] expectation_valid = '0, expected_known = '0, holding = '0;
  logic [1:0][WIDTH-1:0] expected, observed;
  int last_address [2] = '{0, 0};
  int unsigned undefined_cycles = 0, shared_reads = 0;

  // time and enables of the last edge, for read data that moves elsewhere
  realtime edge_time = -1.0;
  logic [1:0] edge_enable = '0;
  logic [1:0][WIDTH-1:0] settled;
  int unsigned stray_changes = 0;
  string first_stray = "";

  // current check and its counters
  string check_name = "";
  int unsigned reads_checked = 0, holds_checked = 0, mismatches = 0;
  string first_mismatch = "";

  // take the old word on an enabled access, hold otherwise, then apply writes
  always @(posedge clk) if (running) begin
    cycle++;
    edge_time = $realtime;
    edge_enable = enable;
    for (int port = 0; port < 2; port++) begin
      expectation_valid[port] = 1;
      if (enable[port]) begin
        holding[port] = 0;
        last_address[port] = int'(address[port]);
        expected[port] = reference[address[port]];
        expected_known[port] = known[address[port]];
      end else begin
        holding[port] = 1;
        expected[port] = observed[port];
        expected_known[port] = 1;
      end
    end

    // The chapter leaves same-word access with a write undefined. The
    // stimulus must never drive it, and the model then expects nothing.
    if (enable[0] && enable[1] && address[0] == address[1] && (write_enable[0] || write_enable[1])) begin
      undefined_cycles++;
      expected_known = '0;
      known[address[0]] = 0;
    end else begin
      if (enable == 2'b11 && write_enable == 2'b00 && address[0] == address[1]) shared_reads++;
      for (int port = 0; port < 2; port++)
        if (enable[port] && write_enable[port]) begin
          reference[address[port]] = write_data[port];
          known[address[port]] = 1;
        end
    end
  end

  // compare read data half a cycle after each edge
  always @(negedge clk) begin
    if (running && checking)
      for (int port = 0; port < 2; port++)
        if (expectation_valid[port] && expected_known[port]) begin
          if (holding[port]) holds_checked++;
          else reads_checked++;
          if (read_data[port] !== expected[port]) begin
            mismatches++;
            if (mismatches == 1)
              first_mismatch = $sformatf("cycle %0d port %s %s address 0x%0h expected 0x%0h got 0x%0h",
                                         cycle, port_name(port), holding[port] ? "holding" : "reading",
                                         last_address[port], expected[port], read_data[port]);
          end
        end
    observed = read_data;
  end

  // flag read data that changes away from an edge where its port is enabled
  always @(read_data) begin
    if (running && checking)
      for (int port = 0; port < 2; port++)
        if (read_data[port] !== settled[port] && ($realtime != edge_time || !edge_enable[port])) begin
          stray_changes++;
          if (stray_changes == 1)
            first_stray = $sformatf("cycle %0d port %s at %0.1f ns from 0x%0h to 0x%0h", cycle,
                                    port_name(port), $realtime, settled[port], read_data[port]);
        end
    settled = read_data;
  end

  // drive one port for the next edge
  task automatic drive(input int port, input bit port_enable, input bit port_write, input int port_address,
                       input logic [WIDTH-1:0] data);
    enable[port] = port_enable;
    write_enable[port] = port_write;
    address[port] = ADDRESS_BITS'(port_address);
    write_data[port] = data;
  endtask

  task automatic idle(input int port);
    drive(port, 0, 0, random_below(DEPTH), WIDTH'(next_random()));
  endtask

  task automatic step();
    @(negedge clk);
  endtask

  // data that differs from the word now held at the address
  function automatic logic [WIDTH-1:0] fresh(input int word);
    logic [WIDTH-1:0] value = WIDTH'(next_random());
    if (known[word] && value == reference[word]) value = ~value;
    return value;
  endfunction

  function automatic logic [WIDTH-1:0] other_than(input int word);
    return known[word] ? ~reference[word] : WIDTH'(next_random());
  endfunction

  // Rewrite every word through port A, with B disabled and no comparison,
  // before each check that does not continue the last one. A check then
  // starts from a reference that matches the memory, so that a fault seen in
  // one check does not spill into the next.
  task automatic refill();
    checking = 0;
    idle(1);
    for (int i = 0; i < DEPTH; i++) begin
      drive(0, 1, 1, i, WIDTH'(next_random()));
      step();
    end
    idle(0);
    step();
    #1;
    checking = 1;
  endtask

  task automatic begin_check(input string name, input bit refill_first = 1);
    if (refill_first) refill();
    check_name = name;
    reads_checked = 0;
    holds_checked = 0;
    mismatches = 0;
    first_mismatch = "";
    $display("cell_sram_2rw_test: %s %s", size, name);
  endtask

  // idle both ports for one edge so that the last results are compared
  task automatic end_check(input int unsigned minimum_reads, input int unsigned minimum_holds = 0);
    idle(0);
    idle(1);
    step();
    #1;
    if (mismatches == 0 && reads_checked >= minimum_reads && holds_checked >= minimum_holds) begin
      passed++;
      $display("PASS %s %s (%0d reads, %0d holds checked)", size, check_name, reads_checked, holds_checked);
    end else begin
      failed++;
      if (mismatches != 0)
        $display("FAIL %s %s: first mismatch at %s, %0d in all", size, check_name, first_mismatch, mismatches);
      else
        $display("FAIL %s %s: %0d reads and %0d holds checked, fewer than %0d and %0d", size, check_name,
                 reads_checked, holds_checked, minimum_reads, minimum_holds);
    end
  endtask

  // write every word on one port and read it on the other one edge later
  task automatic fill_and_cross_read(input int writer);
    int reader = 1 - writer;
    begin_check($sformatf("write on %s is read on %s", port_name(writer), port_name(reader)));
    for (int i = 0; i <= DEPTH; i++) begin
      if (i < DEPTH) drive(writer, 1, 1, (i * 37) % DEPTH, fresh((i * 37) % DEPTH));
      else idle(writer);
      if (i > 0) drive(reader, 1, 0, ((i - 1) * 37) % DEPTH, other_than(((i - 1) * 37) % DEPTH));
      else idle(reader);
      step();
    end
    end_check(DEPTH);
  endtask

  // write a word on one port and read it back on the same port
  task automatic same_port_read(input int port);
    int word;
    begin_check($sformatf("write on %s is read on %s", port_name(port), port_name(port)));
    idle(1 - port);
    for (int i = 0; i < 256; i++) begin
      word = random_below(DEPTH);
      drive(port, 1, 1, word, fresh(word));
      step();
      drive(port, 1, 0, word, other_than(word));
      step();
    end
    end_check(512);
  endtask

  // three writes in a row to one word on each port return the older words
  task automatic old_word_on_write();
    int word [2];
    begin_check("write access returns the old word");
    for (int i = 0; i < 128; i++) begin
      word[0] = random_below(DEPTH);
      word[1] = (word[0] + 1 + random_below(DEPTH - 1)) % DEPTH;
      repeat (3) begin
        for (int port = 0; port < 2; port++) drive(port, 1, 1, word[port], fresh(word[port]));
        step();
      end
      for (int port = 0; port < 2; port++) drive(port, 1, 0, word[1 - port], other_than(word[1 - port]));
      step();
    end
    end_check(4 * 128 * 2);
  endtask

  // a read with write enable low and other data, then the word on the other port
  task automatic read_leaves_word(input int port);
    int word;
    begin_check($sformatf("read on %s with write enable low leaves the word", port_name(port)));
    idle(1 - port);
    for (int i = 0; i < 256; i++) begin
      word = random_below(DEPTH);
      drive(port, 1, 0, word, other_than(word));
      step();
      drive(1 - port, 1, 0, word, other_than(word));
      drive(port, 1, 0, word, other_than(word));
      step();
      idle(1 - port);
    end
    end_check(3 * 256);
  endtask

  // Keep the addresses shown to a disabled port in a static queue, because
  // vvp crashes on an automatic one.
  int presented [$];

  // A disabled port keeps its read data while its address, write enable and
  // data move and the other port writes the word that it last read.
  task automatic disabled_port(input int port);
    int word, target, written;
    begin_check($sformatf("disabled port %s holds its read data", port_name(port)));
    presented.delete();
    for (int i = 0; i < 64; i++) begin
      word = random_below(DEPTH);
      idle(1 - port);
      drive(port, 1, 0, word, other_than(word));
      step();
      for (int j = 0; j < 4; j++) begin
        target = random_below(DEPTH);
        written = j == 0 ? word : random_below(DEPTH);
        presented.push_back(target);
        drive(port, 0, j % 2, target, other_than(target));
        drive(1 - port, 1, 1, written, fresh(written));
        step();
      end
    end
    end_check(64, 64 * 4);

    begin_check($sformatf("disabled port %s does not write", port_name(port)), 0);
    idle(port);
    foreach (presented[i]) begin
      drive(1 - port, 1, 0, presented[i], other_than(presented[i]));
      step();
    end
    end_check(presented.size());
  endtask

  // both ports write different words in one cycle, then read them crosswise
  task automatic both_write();
    int word [2];
    begin_check("both ports write different words in one cycle");
    for (int i = 0; i < 512; i++) begin
      word[0] = random_below(DEPTH);
      if (i % 2 == 0) word[1] = word[0] ^ (1 << (i / 2 % ADDRESS_BITS));
      else word[1] = (word[0] + 1 + random_below(DEPTH - 1)) % DEPTH;
      for (int port = 0; port < 2; port++) drive(port, 1, 1, word[port], fresh(word[port]));
      step();
      for (int port = 0; port < 2; port++) drive(port, 1, 0, word[1 - port], other_than(word[1 - port]));
      step();
    end
    end_check(4 * 512);
  endtask

  // Random traffic on both ports, mostly inside a small window that moves,
  // so that words are often written and read again within a few cycles.
  task automatic random_traffic();
    int base = 0, random_address [2];
    bit random_enable [2], random_write [2];
    begin_check("random traffic on both ports");
    shared_reads = 0;
    for (int i = 0; i < RANDOM_CYCLES; i++) begin
      if (i % 64 == 0) base = random_below(DEPTH);
      for (int port = 0; port < 2; port++) begin
        random_enable[port] = random_below(100) < 80;
        random_write[port] = random_below(2) == 1;
        random_address[port] = random_below(100) < 70 ? (base + random_below(8)) % DEPTH : random_below(DEPTH);
      end

      // keep clear of same-word access with a write, by moving B or by
      // dropping both writes so that the two ports read one word
      if (random_enable[0] && random_enable[1] && random_address[0] == random_address[1] &&
          (random_write[0] || random_write[1])) begin
        if (random_below(2) == 1) random_address[1] = (random_address[0] + 1 + random_below(DEPTH - 1)) % DEPTH;
        else random_write = '{0, 0};
      end

      for (int port = 0; port < 2; port++)
        drive(port, random_enable[port], random_write[port], random_address[port], WIDTH'(next_random()));
      step();
    end
    $display("  %0d cycles with both ports reading one word", shared_reads);
    end_check(RANDOM_CYCLES);

    begin_check("every word matches the reference after random traffic", 0);
    for (int i = 0; i < DEPTH; i++) begin
      drive(0, 1, 0, i, other_than(i));
      drive(1, 1, 0, DEPTH - 1 - i, other_than(DEPTH - 1 - i));
      step();
    end
    end_check(2 * DEPTH);
  endtask

  initial begin
    wait (start);
    idle(0);
    idle(1);
    step();
    running = 1;

    $display("cell_sram_2rw_test: %s writes seen on the other port and on their own", size);
    fill_and_cross_read(0);
    same_port_read(0);
    fill_and_cross_read(1);
    same_port_read(1);

    $display("cell_sram_2rw_test: %s old word, reads and disabled ports", size);
    old_word_on_write();
    read_leaves_word(0);
    read_leaves_word(1);
    disabled_port(0);
    disabled_port(1);

    $display("cell_sram_2rw_test: %s both ports at once", size);
    both_write();
    random_traffic();

    check_name = "read data changes only at an edge where its port is enabled";
    if (stray_changes == 0) begin
      passed++;
      $display("PASS %s %s", size, check_name);
    end else begin
      failed++;
      $display("FAIL %s %s: first change at %s, %0d in all", size, check_name, first_stray, stray_changes);
    end

    check_name = "stimulus keeps clear of the undefined same-word cases";
    if (undefined_cycles == 0) begin
      passed++;
      $display("PASS %s %s", size, check_name);
    end else begin
      failed++;
      $display("FAIL %s %s: %0d cycles", size, check_name, undefined_cycles);
    end

    running = 0;
    done = 1;
  end

endmodule

module cell_sram_2rw_test;

  logic clk = 0;
  always #5 clk = ~clk;

  // default size, then the size that maps to one block RAM
  logic start_default = 0, start_block = 0;
  wire done_default, done_block;
  int passed_default, failed_default, passed_block, failed_block;

  cell_sram_2rw_bench #(.DEPTH(1024), .WIDTH(18), .SEED(32'h2f6b_91c5)) default_size (
    .clk, .start(start_default), .done(done_default), .passed(passed_default), .failed(failed_default));

  cell_sram_2rw_bench #(.DEPTH(2048), .WIDTH(9), .SEED(32'h7d13_a4e9)) block_size (
    .clk, .start(start_block), .done(done_block), .passed(passed_block), .failed(failed_block));

  initial begin
    start_default = 1;
    wait (done_default);
    start_block = 1;
    wait (done_block);
    $display("%0d passed, %0d failed", passed_default + passed_block, failed_default + failed_block);
    $finish;
  end

endmodule
