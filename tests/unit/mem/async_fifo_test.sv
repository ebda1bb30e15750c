// Asynchronous FIFO under random rates
`timescale 1ns/1ps

module async_fifo_test;

  localparam int WIDTH = 16, DEPTH_LOG2 = 4;

  logic wr_clk = 0, rd_clk = 0, wr_rst = 1, rd_rst = 1;
  logic wr_valid = 0, rd_ready = 0;
  logic [WIDTH-1:0] wr_data = 0;
  wire wr_ready, rd_valid;
  wire [WIDTH-1:0] rd_data;
  wire [DEPTH_LOG2:0] wr_level, rd_level;

  real wr_half = 3.1, rd_half = 7.3;
  int wr_percent = 50, rd_percent = 50;
  int passed = 0, failed = 0;
  int unsigned sent = 0, received = 0, order_errors = 0, level_errors = 0;
  logic [WIDTH-1:0] next_expected = 0;

  always #(wr_half) wr_clk = ~wr_clk;
  always #(rd_half) rd_clk = ~rd_clk;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (
    .wr_clk, .wr_rst, .wr_clear(1'b0), .wr_valid, .wr_ready, .wr_data, .wr_level,
    .rd_clk, .rd_rst, .rd_clear(1'b0), .rd_valid, .rd_ready, .rd_data, .rd_level);

  function automatic void check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // write a counting sequence, holding data while not accepted
  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) begin
      sent++;
      wr_data <= wr_data + 1;
      wr_valid <= 0;
    end
    if ((!wr_valid || wr_ready) && !wr_rst && $urandom_range(99) < wr_percent) wr_valid <= 1;
    if (wr_level > (1 << DEPTH_LOG2) + 1) begin
      level_errors++;
      if (level_errors < 4) $display("  write level %0d at %0.1f ns", wr_level, $realtime);
    end
  end

  // read and check the order
  always @(posedge rd_clk) begin
    if (rd_valid && rd_ready) begin
      if (rd_data !== next_expected) begin
        order_errors++;
        if (order_errors < 5) $display("  read %h expected %h", rd_data, next_expected);
      end
      next_expected <= rd_data + 1;
      received++;
    end
    rd_ready <= !rd_rst && $urandom_range(99) < rd_percent;
    if (rd_level > (1 << DEPTH_LOG2) + 1) begin
      level_errors++;
      if (level_errors < 4) $display("  read level %0d at %0.1f ns", rd_level, $realtime);
    end
  end

  task automatic phase(input real write_half, input real read_half, input int write_percent,
                       input int read_percent, input string name);
    wr_half = write_half;
    rd_half = read_half;
    wr_percent = write_percent;
    rd_percent = read_percent;
    $display("async_fifo_test: %s", name);
    #50000;
  endtask

  initial begin
    #100 wr_rst = 0;
    #37 rd_rst = 0;
    phase(3.1, 7.3, 50, 90, "fast writer, slow reader");
    phase(7.3, 3.1, 90, 50, "slow writer, fast reader");
    phase(4.0, 4.0001, 100, 100, "nearly equal clocks at full rate");
    phase(5.0, 2.3, 100, 10, "full FIFO");
    phase(2.3, 5.0, 10, 100, "empty FIFO");
    phase(3.7, 6.1, 70, 70, "random rates");
    wr_percent = 0;
    #2000;
    check(order_errors == 0, "every word arrives once and in order");
    check(received + (rd_valid ? 1 : 0) >= sent - 1 && received <= sent, $sformatf("%0d words sent, %0d received", sent, received));
    check(level_errors == 0, "levels never exceed the depth plus the output word");
    check(received > 10000, "enough words crossed");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
