// SDRAM model self-test
`timescale 1ns/1ps

module sdram_model_test;
  import sdram_model_pkg::*;

  logic clk = 0;
  logic cke = 1, cs_n = 1, ras_n = 1, cas_n = 1, we_n = 1;
  logic [1:0] ba = 0;
  logic [12:0] a = 0;
  logic [3:0] dqm = 4'hf;
  logic [31:0] dq_out = 0;
  logic dq_enable = 0;
  wire [31:0] dq;

  int passed = 0, failed = 0;

  assign dq = dq_enable ? dq_out : 'z;

  always #4 clk = ~clk;

  // The test drives the pins at the clock edge, so the part sees its clock at
  // once and every input 4 ns later, half a period from either edge.
  sdram_model #(.REFRESH_WINDOW(62500.0), .REFRESH_COUNT(8), .CLOCK_DELAY(0.0),
                .INPUT_DELAY(4.0), .READ_RETURN_DELAY(0.0)) memory (
    .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq);

  // At 8 ns a legal tRAS and tRP already give 72 ns, more than tRC. A second
  // instance with a longer tRC watches the same commands to show its rule.
  wire [31:0] probe_dq;
  sdram_model #(.T_RC(80.0), .REFRESH_WINDOW(62500.0), .REFRESH_COUNT(8), .CLOCK_DELAY(0.0),
                .INPUT_DELAY(4.0), .READ_RETURN_DELAY(0.0), .MESSAGE_LIMIT(0)) probe (
    .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq(probe_dq));

  // Three more instances watch the same pins through other boards. Inputs
  // 6.8 ns late leave 1.2 ns of setup and inputs 0.5 ns late leave 0.5 ns of
  // hold, both short of the part's 1.5 and 0.8 ns. The third board delays the
  // clock by 2 ns, the inputs by 5 ns and the read data by 1 ns on the way back.
  wire [31:0] late_dq, early_dq, board_dq;
  assign late_dq = dq_enable ? dq_out : 'z;
  assign early_dq = dq_enable ? dq_out : 'z;
  assign board_dq = dq_enable ? dq_out : 'z;

  sdram_model #(.REFRESH_WINDOW(62500.0), .REFRESH_COUNT(8), .CLOCK_DELAY(0.0),
                .INPUT_DELAY(6.8), .READ_RETURN_DELAY(0.0), .MESSAGE_LIMIT(0)) late (
    .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq(late_dq));

  sdram_model #(.REFRESH_WINDOW(62500.0), .REFRESH_COUNT(8), .CLOCK_DELAY(0.0),
                .INPUT_DELAY(0.5), .READ_RETURN_DELAY(0.0), .MESSAGE_LIMIT(0)) early (
    .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq(early_dq));

  sdram_model #(.REFRESH_WINDOW(62500.0), .REFRESH_COUNT(8), .CLOCK_DELAY(2.0),
                .INPUT_DELAY(5.0), .READ_RETURN_DELAY(3.0), .CAPTURE_SETUP(0.5), .CAPTURE_HOLD(1.0),
                .MESSAGE_LIMIT(0)) board (
    .clk, .cke, .cs_n, .ras_n, .cas_n, .we_n, .ba, .a, .dqm, .dq(board_dq));

  // command codes {ras_n, cas_n, we_n}
  localparam logic [2:0] NOP = 3'b111, ACT = 3'b011, RD = 3'b101, WR = 3'b100;
  localparam logic [2:0] BST = 3'b110, PRE = 3'b010, REF = 3'b001, MRS = 3'b000;

  task automatic issue(input logic [2:0] command, input int bank = 0, input int address = 0);
    @(posedge clk);
    cs_n <= (command == NOP);
    {ras_n, cas_n, we_n} <= command;
    ba <= bank[1:0];
    a <= address[12:0];
  endtask

  task automatic idle(input int count);
    repeat (count) issue(NOP);
  endtask

  function automatic void check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // write a burst of 8 starting at a column, data word = base + index
  task automatic write_burst(input int bank, input int column, input logic [31:0] base,
                             input logic [7:0] masked = 0);
    issue(WR, bank, column);
    dq_enable <= 1;
    dq_out <= base;
    dqm <= masked[0] ? 4'hf : 4'h0;
    for (int i = 1; i < 8; i++) begin
      issue(NOP);
      dq_out <= base + i;
      dqm <= masked[i] ? 4'hf : 4'h0;
    end
    @(posedge clk);
    dq_enable <= 0;
    dqm <= 4'h0;
  endtask

  // read a burst of 8 and compare with base + index
  task automatic read_check(input int bank, input int column, input logic [31:0] base,
                            input string name);
    int bad = 0;
    issue(RD, bank, column);
    issue(NOP);
    issue(NOP);
    issue(NOP);
    for (int i = 0; i < 8; i++) begin
      issue(NOP);
      #0.1;
      if (dq !== base + i) begin
        bad++;
        $display("  beat %0d read %h expected %h", i, dq, base + i);
      end
    end
    check(bad == 0, name);
  endtask

  // run one illegal sequence and expect exactly its rule to fire
  int baseline [R_COUNT];
  int unsigned late_before, early_before;
  realtime start;

  task automatic mark();
    foreach (baseline[r]) baseline[r] = memory.rule_errors[r];
  endtask

  // rule -1 expects no error at all, also names a second rule that may fire
  task automatic expect_rule(input int rule, input string name, input int also = -1);
    bit others = 0;
    bit fired;
    #1;
    for (int r = 0; r < R_COUNT; r++)
      if (r != rule && r != also && memory.rule_errors[r] != baseline[r]) begin
        others = 1;
        $display("  unexpected %s", memory.rule_name(r));
      end
    fired = (rule < 0) ? 1 : memory.rule_errors[rule] > baseline[rule];
    check(fired && !others, name);
  endtask

  task automatic settle();
    idle(10);
    issue(PRE, 0, 1 << 10);
    idle(10);
  endtask

  initial begin
    $display("sdram_model_test: power-up and initialization");
    idle(3);
    mark();
    issue(ACT, 0, 0);
    idle(1);
    expect_rule(R_INIT, "command during power-up wait is flagged");

    #100100;
    issue(PRE, 0, 1 << 10);
    idle(3);
    issue(REF);
    idle(14);
    issue(REF);
    idle(14);
    mark();
    issue(MRS, 0, 13'b0_0_00_011_0_011);
    idle(2);
    check(memory.init_done, "initialization completes after precharge, refreshes and mode");
    expect_rule(-1, "legal initialization raises no error");

    $display("sdram_model_test: data path");
    mark();
    issue(ACT, 1, 77);
    idle(2);
    write_burst(1, 16, 32'h1000_0000);
    memory.backdoor_write(word(1, 77, 26), 32'h5a5a_5a5a);
    write_burst(1, 24, 32'h2000_0000, 8'b0000_0100);
    idle(2);
    read_check(1, 16, 32'h1000_0000, "burst write then read returns the data");
    check(memory.backdoor_read(word(1, 77, 26)) === 32'h5a5a_5a5a, "DQM masks a write beat");
    check(memory.written_at(word(1, 77, 27)) > 0.0, "write time is kept per word");
    memory.backdoor_write(word(1, 77, 40), 32'h0bad_cafe);
    memory.backdoor_write(word(1, 77, 40) + 1, 32'h0bad_cafe + 1);
    memory.backdoor_write(word(1, 77, 40) + 2, 32'h0bad_cafe + 2);
    memory.backdoor_write(word(1, 77, 40) + 3, 32'h0bad_cafe + 3);
    memory.backdoor_write(word(1, 77, 40) + 4, 32'h0bad_cafe + 4);
    memory.backdoor_write(word(1, 77, 40) + 5, 32'h0bad_cafe + 5);
    memory.backdoor_write(word(1, 77, 40) + 6, 32'h0bad_cafe + 6);
    memory.backdoor_write(word(1, 77, 40) + 7, 32'h0bad_cafe + 7);
    read_check(1, 40, 32'h0bad_cafe, "backdoor write is read over the pins");
    idle(2);
    issue(PRE, 1);
    idle(3);
    expect_rule(-1, "legal traffic raises no error");

    $display("sdram_model_test: pin delays, setup and hold");
    mark();
    issue(ACT, 1, 77);
    idle(2);
    issue(RD, 1, 16);
    start = $realtime;
    // Unknown read data are x in Icarus and a random word in Verilator.
    #32.8;
    check(board_dq !== 32'h1000_0000 && board_dq !== 32'hzzzz_zzzz,
          "first beat is not usable before tAC, the board and capture setup");
    #0.2;
    check(board_dq === 32'h1000_0000, "first beat is usable 2 + 16 + 5.4 + 1 + 0.5 ns after the READ");
    #3.4;
    check(board_dq === 32'h1000_0000, "first beat stays until capture hold before tOH + 1 ns");
    #0.2;
    check(board_dq !== 32'h1000_0000, "first beat is not usable after its capture hold");
    idle(8);
    issue(PRE, 1);
    idle(3);
    expect_rule(-1, "read on the delayed boards raises no error on the nominal one");
    check(board.rule_errors[R_SETUP] == 0 && board.rule_errors[R_HOLD] == 0,
          "inputs 5 ns late against a clock 2 ns late meet setup and hold");
    check(late.rule_errors[R_SETUP] > 0 && late.rule_errors[R_HOLD] == 0,
          "inputs 1.2 ns before the clock break tIS");
    check(early.rule_errors[R_HOLD] > 0 && early.rule_errors[R_SETUP] == 0,
          "inputs 0.5 ns after the clock break tIH");
    late_before = late.rule_errors[R_SETUP];
    early_before = early.rule_errors[R_HOLD];
    issue(ACT, 1, 78);
    idle(2);
    write_burst(1, 64, 32'h4000_0000);
    idle(2);
    issue(PRE, 1);
    idle(3);
    check(late.rule_errors[R_SETUP] - late_before >= 8, "every late write beat breaks tIS");
    check(early.rule_errors[R_HOLD] - early_before >= 8, "every early write beat breaks tIH");

    $display("sdram_model_test: terminate, auto precharge, fence and watch");
    mark();
    memory.set_watch(word(2, 300, 0), word(2, 300, 0) + 512, 32);
    issue(ACT, 2, 300);
    idle(2);
    write_burst(2, 0, 32'h3000_0000);
    write_burst(2, 128, 32'h3100_0000);
    idle(2);
    issue(PRE, 2);
    idle(3);
    check(memory.watch_activations == 1 && memory.watch_short == 1 && memory.watch_smallest == 16,
          "activation with 16 words is counted as short");
    memory.set_read_fence(word(2, 300, 0), word(2, 300, 0) + 512, $realtime);
    issue(ACT, 2, 300);
    idle(2);
    write_burst(2, 8, 32'h7777_0000);
    read_check(2, 0, 32'h3000_0000, "read of words written before the fence");
    check(memory.fence_errors == 0, "read before the fence passes");
    read_check(2, 8, 32'h7777_0000, "read of words written after the fence");
    check(memory.fence_errors == 8, "read of words written after the fence is flagged");
    issue(RD, 2, 0);
    idle(1);
    issue(BST);
    idle(1);
    @(posedge clk) #0.1 check(dq === 32'h3000_0000, "first beat before burst terminate");
    @(posedge clk) #0.1 check(dq === 32'h3000_0001, "second beat before burst terminate");
    @(posedge clk) #0.1 check(dq === 32'hzzzz_zzzz, "bus released after burst terminate");
    idle(4);
    issue(RD, 2, 1 << 10);
    idle(14);
    issue(ACT, 2, 301);
    idle(5);
    issue(PRE, 2);
    idle(3);
    expect_rule(-1, "read with auto precharge closes the row");

    $display("sdram_model: seeded violations");
    mark();
    issue(ACT, 0, 1);
    issue(RD, 0, 0);
    idle(12);
    expect_rule(R_TRCD, "read one cycle after activate breaks tRCD");
    settle();

    mark();
    issue(ACT, 0, 1);
    idle(8);
    issue(PRE, 0);
    issue(ACT, 0, 2);
    idle(12);
    expect_rule(R_TRP, "activate right after precharge breaks tRP");
    settle();

    mark();
    issue(ACT, 0, 1);
    idle(1);
    issue(PRE, 0);
    idle(12);
    expect_rule(R_TRAS_MIN, "precharge two cycles after activate breaks tRAS");
    settle();

    mark();
    issue(ACT, 0, 1);
    idle(5);
    issue(PRE, 0);
    idle(2);
    issue(ACT, 0, 2);
    idle(12);
    expect_rule(-1, "activate 72 ns after activate meets tRC");
    check(probe.rule_errors[R_TRC] == 1, "activate 72 ns after activate breaks an 80 ns tRC");
    settle();

    mark();
    issue(ACT, 0, 1);
    issue(ACT, 1, 1);
    idle(12);
    expect_rule(R_TRRD, "activates to two banks on adjacent cycles break tRRD");
    settle();

    mark();
    issue(ACT, 2, 1);
    idle(6);
    issue(WR, 2, 0);
    dq_enable <= 1;
    idle(7);
    issue(PRE, 2);
    dq_enable <= 0;
    idle(12);
    expect_rule(R_TWR, "precharge right after the last write beat breaks tWR");
    settle();

    mark();
    issue(REF);
    idle(4);
    issue(ACT, 0, 1);
    idle(12);
    expect_rule(R_TRFC, "activate 5 cycles after refresh breaks tRFC");
    settle();

    mark();
    issue(MRS, 0, 13'b0_0_00_011_0_011);
    issue(ACT, 0, 1);
    idle(12);
    expect_rule(R_TMRD, "activate right after load mode register breaks tMRD");
    settle();

    mark();
    issue(ACT, 3, 9);
    idle(5);
    issue(ACT, 3, 10);
    idle(12);
    expect_rule(R_BANK_STATE, "activate of a bank with an open row is flagged");
    settle();

    mark();
    issue(WR, 3, 0);
    idle(12);
    expect_rule(R_NO_ROW, "write without an open row is flagged");
    settle();

    mark();
    issue(ACT, 1, 77);
    idle(3);
    issue(RD, 1, 16);
    idle(2);
    dq_enable <= 1;
    dq_out <= 32'h5555_aaaa;
    idle(3);
    dq_enable <= 0;
    idle(8);
    expect_rule(R_DATA_TIMING, "driving DQ during read data is flagged");
    settle();

`ifndef VERILATOR
    // undriven bits read as zero in a two-state simulator
    mark();
    issue(ACT, 1, 5);
    idle(3);
    issue(WR, 1, 0);
    idle(8);
    expect_rule(R_DATA_TIMING, "write burst with DQ undriven is flagged");
    settle();
`endif

    mark();
    issue(ACT, 1, 5);
    idle(3);
    issue(REF);
    idle(16);
    expect_rule(R_BANK_STATE, "auto refresh with an open bank is flagged");
    settle();

    mark();
    issue(ACT, 2, 5);
    idle(1);
    #120100;
    idle(2);
    expect_rule(R_TRAS_MAX, "row open for over 120 us breaks tRAS max", R_REFRESH);
    settle();

    mark();
    issue(MRS, 0, 13'b0_0_00_010_0_011);
    idle(4);
    expect_rule(R_CLOCK, "CAS latency 2 at 8 ns breaks tCK(2)");
    issue(MRS, 0, 13'b0_0_00_011_0_011);
    idle(4);

    mark();
    #70000;
    idle(2);
    expect_rule(R_REFRESH, "no refresh for 70 us breaks the scaled refresh window");

    memory.report();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "sdram_model_test failed");
    $finish;
  end

  function automatic int unsigned word(input int bank, input int row, input int column);
    return memory.word_address(bank, row, column);
  endfunction

endmodule
