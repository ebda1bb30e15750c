// Event counter crossing across resets of either side
`timescale 1ns/1ps

module cdc_count_test;

  // The settle time covers three periods of the slowest destination here,
  // and the drain limit the settle time of the slowest source.
  localparam int WIDTH = 4;
  localparam int SETTLE_CYCLES = 40;
  localparam int DRAIN_CYCLES = 512;

  logic ref_clk = 0, src_clk = 0, dst_clk = 0;
  real  src_half = 4.0, dst_half = 20.0;
  bit   src_running = 1;

  always #20.0 ref_clk = ~ref_clk;
  initial forever begin
    #(src_half);
    if (src_running) src_clk = ~src_clk;
  end
  always #(dst_half) dst_clk = ~dst_clk;

  // resets, asserted at once and released in their own clock
  logic src_arst = 1, dst_arst = 1;
  wire  src_rst, dst_rst;

  reset_sync src_reset (.clk(src_clk), .arst(src_arst), .rst(src_rst));
  reset_sync dst_reset (.clk(dst_clk), .arst(dst_arst), .rst(dst_rst));

  logic             iso_src_req = 1, iso_dst_req = 1;
  wire              iso_src_ack, iso_dst_ack;
  logic             src_pulse = 0;
  wire [WIDTH-1:0]  dst_count;

  cdc_count #(.WIDTH(WIDTH), .SETTLE_CYCLES(SETTLE_CYCLES), .DRAIN_CYCLES(DRAIN_CYCLES)) dut (
    .src_clk, .src_rst, .src_pulse, .dst_clk, .dst_rst, .dst_count,
    .iso_src_req, .iso_src_ack, .iso_dst_req, .iso_dst_ack);

  int passed = 0, failed = 0;

  function automatic void check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // Drive an event in a share of the source cycles, every cycle at 100.
  int unsigned percent = 0;

  always @(posedge src_clk)
    src_pulse <= $urandom_range(99) < percent;

  // Count the events that the open source takes, and those it drops. A drop
  // is allowed only inside an isolation sequence.
  longint unsigned taken = 0, dropped = 0, dropped_outside = 0, lost = 0;
  bit              in_sequence = 0;

  always @(posedge src_clk)
    if (src_pulse) begin
      if (!src_rst && dut.src_open) begin
        taken++;
      end else begin
        dropped++;
        if (!in_sequence) begin
          dropped_outside++;
          if (dropped_outside < 4) $display("  event dropped outside a sequence at %0.1f ns", $realtime);
        end
      end
    end

  // add up the counts, and note any beyond those taken
  longint unsigned received = 0;
  int unsigned     extra = 0, largest = 0, phase_largest = 0, while_isolated = 0;
  bit              src_isolated = 0;

  always @(posedge dst_clk) begin
    received += dst_count;
    if (dst_count > phase_largest) phase_largest = dst_count;
    if (received + lost > taken) begin
      extra++;
      if (extra < 4) $display("  %0d received with %0d taken at %0.1f ns", received, taken, $realtime);
    end
    if (src_isolated && dst_count != 0) begin
      while_isolated++;
      if (while_isolated < 4) $display("  %0d events while the source is isolated at %0.1f ns",
                                       dst_count, $realtime);
    end
  end

  // bring the acknowledges into the reference clock
  logic [1:0] ack_meta = 0, ack_sync = 0;

  always @(posedge ref_clk) begin
    ack_meta <= {iso_src_ack, iso_dst_ack};
    ack_sync <= ack_meta;
  end

  // Isolate one side, reset it and reopen, as the reset controller does. The
  // side is 1 for the source, 0 for the destination. With stop set the
  // source clock stops before the request and runs again during the reset.
  // With again set a second sequence asks at once when the source opens,
  // before the destination can have seen it open.
  int unsigned sequences = 0, no_ack = 0, stuck_ack = 0, undrained = 0;
  int unsigned longest_ack = 0;

  task automatic reset_side(input bit side, input bit stop = 0, input bit again = 0);
    int unsigned waited;
    in_sequence = 1;

    if (stop) begin
      @(negedge src_clk);
      src_running = 0;
    end
    @(posedge ref_clk);

    for (int round = 0; round <= int'(again); round++) begin
      sequences++;
      if (side) iso_src_req = 1;
      else      iso_dst_req = 1;
      waited = 0;
      do begin
        @(posedge ref_clk);
        waited++;
      end while (!ack_sync[side] && waited < 1200);
      if (!ack_sync[side]) no_ack++;
      if (waited > longest_ack) longest_ack = waited;

      // every event taken before the source closed has arrived
      if (side) begin
        src_isolated = 1;
        if (received + lost != taken) begin
          undrained++;
          if (undrained < 4) $display("  %0d taken, %0d received at the acknowledge", taken, received);
        end
      end

      if (side) src_arst <= 1;
      else      dst_arst <= 1;
      repeat (8) @(posedge ref_clk);
      src_running = 1;

      // events that the destination has not taken are lost in its reset
      if (!side) lost = taken - received;

      if (side) src_arst <= 0;
      else      dst_arst <= 0;
      if (side) wait (!src_rst);
      else      wait (!dst_rst);
      repeat (2) @(posedge ref_clk);

      if (side) iso_src_req <= 0;
      else      iso_dst_req <= 0;
      src_isolated = 0;
      waited = 0;
      do begin
        @(posedge ref_clk);
        waited++;
      end while (ack_sync[side] && waited < 100);
      if (ack_sync[side]) stuck_ack++;

      // both sides open again
      wait (dut.src_open);
    end

    @(posedge src_clk);
    in_sequence = 0;
  endtask

  // Reset one side without isolation, as a reset of every domain but the
  // reference does. Events in flight are lost, but none may be added.
  task automatic reset_alone(input bit side);
    in_sequence = 1;
    @(posedge ref_clk);
    if (side) src_arst <= 1;
    else      dst_arst <= 1;
    repeat (8) @(posedge ref_clk);
    lost = taken - received;
    if (side) src_arst <= 0;
    else      dst_arst <= 0;
    wait (dut.src_open);
    @(posedge src_clk);
    in_sequence = 0;
  endtask

  // wait for the events in flight, then compare the counts
  int unsigned count_errors = 0;

  task automatic expect_counts(input string name);
    int unsigned rate;
    rate = percent;
    percent = 0;
    #(10.0 * dst_half + 10.0 * src_half + 200.0);
    if (received + lost != taken) begin
      count_errors++;
      $display("  %s: %0d taken, %0d received", name, taken, received);
    end
    percent = rate;
  endtask

  // A sample can hold every event of one destination period and one source
  // period, which bounds the count of one cycle.
  int unsigned over_bound = 0;

  task automatic phase(input real source_half, input real destination_half, input string name);
    int unsigned bound;
    src_half = source_half;
    dst_half = destination_half;
    bound = $floor(destination_half / source_half) + 2;
    phase_largest = 0;
    $display("cdc_count_test: %s", name);

    // events in every source cycle, with each kind of reset
    percent = 100;
    #5000;
    reset_side(1);
    expect_counts("source reset at full rate");
    reset_side(0);
    expect_counts("destination reset at full rate");
    reset_side(1, 1);
    expect_counts("source reset with its clock stopped");
    reset_side(0);
    reset_side(1);
    expect_counts("source reset right after a destination reset");
    reset_side(1, 0, 1);
    expect_counts("second source reset as the source opens");
    repeat (4) begin
      reset_alone(1);
      #($urandom_range(1000));
    end
    expect_counts("source reset without isolation");
    reset_alone(0);
    expect_counts("destination reset without isolation");

    // random rates and resets at random times
    repeat (30) begin
      percent = $urandom_range(100);
      #($urandom_range(3000));
      if ($urandom_range(1)) reset_side(1, $urandom_range(7) == 0, $urandom_range(3) == 0);
      else                   reset_side(0);
    end
    expect_counts("random resets");
    percent = 0;

    $display("  largest count in one destination cycle %0d, bound %0d", phase_largest, bound);
    if (phase_largest > bound) over_bound++;
    if (phase_largest > largest) largest = phase_largest;
  endtask

  initial begin
    #200;
    src_arst = 0;
    dst_arst = 0;
    #200;
    iso_src_req = 0;
    iso_dst_req = 0;
    #1000;

    phase(4.0, 20.0, "125 MHz source, 25 MHz destination");
    phase(4.0, 6.7, "fast source, slower destination");
    phase(37.0, 4.0, "slow source, fast destination");
    phase(4.0, 37.0, "fast source, slow destination");
    phase(10.0, 10.003, "nearly equal clocks");

    $display("cdc_count_test: %0d events taken, %0d dropped in sequences, %0d received, %0d lost in resets, %0d reset sequences",
             taken, dropped - dropped_outside, received, lost, sequences);
    $display("cdc_count_test: largest count in one destination cycle %0d, longest acknowledge %0d cycles",
             largest, longest_ack);
    check(extra == 0, "no event arrives beyond those taken, resets without isolation included");
    check(while_isolated == 0, "no event arrives while the source is isolated or in reset");
    check(count_errors == 0, "every event taken arrives once");
    check(undrained == 0, "every event taken before the source closes arrives before the acknowledge");
    check(dropped_outside == 0, "events are dropped only inside an isolation sequence");
    check(no_ack == 0, "the live side acknowledges every isolation request, stopped source clock included");
    check(stuck_ack == 0, "every acknowledge falls after its request");
    check(over_bound == 0, "no destination cycle takes more events than one period of each clock can hold");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // time-out
  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
