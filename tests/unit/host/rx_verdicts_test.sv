// Receive verdicts in bursts
`timescale 1ns/1ps

module rx_verdicts_test;

  // reference and receive clocks, the receive clock 30 ppm fast
  localparam realtime REF_PERIOD = 40.002;
  localparam realtime RX_PERIOD = 8.0 * (1.0 - 30e-6);
  localparam realtime TAP_TIME = 16 * REF_PERIOD;
  localparam realtime UNIT_TIME = 4096 * REF_PERIOD;

  // verdicts are left this long to cross before a result is read
  localparam realtime SETTLE = 20 * REF_PERIOD;

  // The hold time of a trial begins this many reference cycles after the
  // end of the move to the trial tap and after the last write of RX_DELAY.
  localparam int TRIAL_WAIT_CYCLES = 400;
  localparam realtime TRIAL_WAIT = TRIAL_WAIT_CYCLES * REF_PERIOD;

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

  logic clk_ref = 0, clk_rx = 0;
  always #(REF_PERIOD / 2) clk_ref = ~clk_ref;

  initial begin
    #3.1;
    forever #(RX_PERIOD / 2) clk_rx = ~clk_rx;
  end

  logic        rst_ref = 1, rst_rx = 1, write = 0, iso_rx_req = 0;
  logic        frame_good = 0, frame_bad = 0;
  logic [31:0] write_data = 0;
  wire  [31:0] value, trial_counts;
  wire         delay_loadn, delay_move, delay_direction, iso_rx_ack;

  rx_delay_control dut (
    .clk_rx, .rst_rx, .frame_good, .frame_bad,
    .clk_ref, .rst_ref, .write, .write_data, .value, .trial_counts,
    .delay_loadn, .delay_move, .delay_direction, .iso_rx_req, .iso_rx_ack);

  // ---------------------------------------------------------------------
  // Register side

  function automatic logic [31:0] setting(input int tap, input int trial = 0, input int length = 0,
                                          input bit hunt = 0, input bit start = 0);
    return {start, 1'b0, hunt, 5'b0, 8'(length), 1'b0, 7'(trial), 1'b0, 7'(tap)};
  endfunction

  function automatic string fields(input logic [31:0] word);
    return $sformatf("tap %0d, hunt %0d, moving %0d, trial running %0d", word[6:0], word[29], word[30],
                     word[31]);
  endfunction

  // the reference edge that took the last write
  realtime write_edge = 0.0;

  task automatic write_register(input logic [31:0] data);
    @(posedge clk_ref);
    #1.0;
    write = 1;
    write_data = data;
    @(posedge clk_ref);
    write_edge = $realtime;
    #1.0;
    write = 0;
  endtask

  // wait until the delay line stands still
  task automatic settle();
    realtime deadline;
    deadline = $realtime + 200 * TAP_TIME;
    do @(posedge clk_ref); while (value[30] && $realtime < deadline);
    repeat (2) @(posedge clk_ref);
  endtask

  // ---------------------------------------------------------------------
  // Receive side

  // Each verdict is a one-cycle pulse on clk_rx. A gap of g cycles puts the
  // next verdict g + 1 cycles after this one, and a frame of the shortest
  // RX_DV burst gives verdicts two cycles apart.
  int unsigned sent_good = 0, sent_bad = 0;

  task automatic verdict(input bit good, input int gap = 1);
    @(posedge clk_rx);
    #0.5;
    frame_good = good;
    frame_bad = !good;
    @(posedge clk_rx);
    #0.5;
    frame_good = 0;
    frame_bad = 0;
    if (good) sent_good++;
    else sent_bad++;
    repeat (gap - 1) @(posedge clk_rx);
  endtask

  task automatic burst(input int count, input bit good, input int gap = 1);
    repeat (count) verdict(good, gap);
  endtask

  // random verdicts at random gaps of up to max_gap cycles
  task automatic random_burst(input int count, input int max_gap);
    repeat (count) verdict(1'($urandom), $urandom_range(max_gap, 1));
  endtask

  // ---------------------------------------------------------------------
  // Trials

  // Start a trial at the tap in use, wait for its hold time, send the
  // verdicts inside it and compare RX_TRIAL at its end.
  task automatic trial_start(input int tap, input int length);
    if (value[6:0] != 7'(tap) || value[30]) begin
      write_register(setting(tap));
      settle();
    end
    write_register(setting(tap, tap, length, 0, 1));
    #(TRIAL_WAIT);
    repeat (4) @(posedge clk_ref);
    sent_good = 0;
    sent_bad = 0;
  endtask

  task automatic trial_end(input string name);
    realtime deadline;
    #(SETTLE);
    write_register(setting(value[6:0]));
    repeat (4) @(posedge clk_ref);
    check(trial_counts[15:0] == 16'(sent_good > 65535 ? 65535 : sent_good) &&
          trial_counts[31:16] == 16'(sent_bad > 65535 ? 65535 : sent_bad),
          $sformatf("%s: RX_TRIAL %0d good and %0d bad of %0d and %0d sent", name, trial_counts[15:0],
                    trial_counts[31:16], sent_good, sent_bad));
  endtask

  task automatic test_trial_bursts();
    $display("rx_verdicts_test: RX_TRIAL during bursts");
    trial_start(60, 8);
    burst(200, 1, 2);
    trial_end("good verdicts two clk_rx cycles apart");

    trial_start(60, 8);
    burst(200, 0, 2);
    trial_end("bad verdicts two clk_rx cycles apart");

    trial_start(60, 8);
    repeat (100) begin
      verdict(1, 2);
      verdict(0, 2);
    end
    trial_end("good and bad verdicts alternating two cycles apart");

    // a good and a bad verdict inside one reference cycle, at every phase
    trial_start(60, 8);
    for (int phase = 0; phase < 40; phase++) begin
      @(posedge clk_ref);
      #(1.0 * phase);
      verdict(phase[0], 2);
      verdict(!phase[0], 1);
      #(4 * REF_PERIOD);
    end
    trial_end("a good and a bad verdict in one clk_ref cycle, 40 phases");

    trial_start(60, 16);
    repeat (20) begin
      burst($urandom_range(24, 1), 1'($urandom), 2);
      #($urandom_range(400));
    end
    random_burst(5000, 6);
    trial_end("5,000 random verdicts one to six cycles apart after bursts of 1 to 24");
  endtask

  // Frames outside the hold time are not counted.
  task automatic test_trial_edges();
    $display("rx_verdicts_test: verdicts around a trial");
    write_register(setting(60));
    burst(50, 0, 2);
    #(SETTLE);
    trial_start(60, 1);
    burst(30, 1, 2);
    burst(20, 0, 3);
    #(UNIT_TIME);
    check(!value[31], "the trial of one unit has ended");
    burst(40, 1, 2);
    #(SETTLE);
    check(trial_counts == {16'd20, 16'd30},
          $sformatf("only the 30 good and 20 bad verdicts of the hold time count (%0d good, %0d bad)",
                    trial_counts[15:0], trial_counts[31:16]));
  endtask

  // Both counts stop at 0xFFFF. The verdicts come 32 cycles apart, which is
  // wider than any crossing needs.
  task automatic test_saturation();
    $display("rx_verdicts_test: saturation");
    trial_start(60, 128);
    burst(65540, 1, 32);
    burst(3, 0, 32);
    #(SETTLE);
    check(trial_counts == {16'd3, 16'hFFFF},
          $sformatf("65,540 good verdicts stop the good count at 0xFFFF (%h)", trial_counts));
    trial_start(60, 128);
    check(trial_counts == 0, "a new trial clears both counts");
    burst(65540, 0, 32);
    burst(3, 1, 32);
    #(SETTLE);
    check(trial_counts == {16'hFFFF, 16'd3},
          $sformatf("65,540 bad verdicts stop the bad count at 0xFFFF (%h)", trial_counts));
    write_register(setting(60));
  endtask

  // ---------------------------------------------------------------------
  // Edges of the hold time

  // A verdict is taken at the sixth or seventh reference edge after the
  // clk_rx edge that samples it. Each case puts one bad verdict MARGIN
  // cycles to either side of an edge of the hold time, which leaves room
  // for that spread and for one cycle of rounding in the count.
  localparam int MARGIN = 4;

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  // send a bad verdict that is taken cycles - 1 or cycles after a reference edge
  task automatic bad_verdict_at(input realtime reference_edge, input int cycles);
    wait_until(reference_edge + (cycles - 7) * REF_PERIOD + 1.0);
    verdict(0, 1);
  endtask

  // wait for the reference edge after which bit 30 reads clear
  task automatic move_end(output realtime reference_edge);
    do begin
      @(posedge clk_ref);
      reference_edge = $realtime;
      #1.0;
    end while (value[30]);
  endtask

  // Start a trial of one unit from tap 60 at a tap taps_away higher, or
  // start it at tap 60 and write it again once its hold time runs, and
  // send one bad verdict cycles after the edge that begins the wait.
  task automatic hold_start_case(input int taps_away, input bit rewrite, input int cycles, input bit counted,
                                 input string name);
    realtime     reference_edge;
    logic [31:0] earlier = {16'd0, 16'd1};
    write_register(setting(60));
    settle();
    write_register(setting(60, 60 + taps_away, 1, 0, 1));
    reference_edge = write_edge;
    if (taps_away != 0) move_end(reference_edge);

    // send a good verdict that the hold time counts, then write the trial again
    if (rewrite) begin
      #(TRIAL_WAIT + SETTLE);
      verdict(1);
      #(SETTLE);
      earlier = trial_counts;
      write_register(setting(60, 60, 1, 0, 1));
      reference_edge = write_edge;
    end

    bad_verdict_at(reference_edge, cycles);
    #(SETTLE);
    check(earlier == {16'd0, 16'd1} && value[31] && trial_counts == {16'(counted), 16'd0},
          $sformatf("%s (RX_TRIAL %0d good and %0d bad, trial running %0d%s)", name, trial_counts[15:0],
                    trial_counts[31:16], value[31],
                    rewrite ? $sformatf(", %0d good before the write", earlier[15:0]) : ""));
    write_register(setting(60));
  endtask

  // Start a trial of one unit at tap 60 and send one bad verdict cycles
  // after the end of its hold time. Bit 31 reads 1 until that end.
  task automatic hold_end_case(input int cycles, input bit counted, input string name);
    realtime hold_end;
    bit      running;
    write_register(setting(60));
    settle();
    write_register(setting(60, 60, 1, 0, 1));
    hold_end = write_edge + (TRIAL_WAIT_CYCLES + 4096) * REF_PERIOD;
    bad_verdict_at(hold_end, cycles);
    wait_until(hold_end + (cycles < 0 ? cycles + 2 : cycles - 2) * REF_PERIOD + 1.0);
    running = value[31];
    #(SETTLE);
    check(running == (cycles < 0) && trial_counts == {16'(counted), 16'd0},
          $sformatf("%s (RX_TRIAL %0d bad, bit 31 reads %0d at %0d cycles from the end)", name,
                    trial_counts[31:16], running, cycles < 0 ? cycles + 2 : cycles - 2));
    write_register(setting(60));
  endtask

  task automatic test_hold_edges();
    $display("rx_verdicts_test: edges of the hold time");
    hold_start_case(0, 0, TRIAL_WAIT_CYCLES - MARGIN, 0,
                    "a bad verdict 396 cycles after the write that starts a trial is not counted");
    hold_start_case(0, 0, TRIAL_WAIT_CYCLES + MARGIN, 1,
                    "a bad verdict 404 cycles after the write that starts a trial is counted");
    hold_start_case(10, 0, TRIAL_WAIT_CYCLES - MARGIN, 0,
                    "a bad verdict 396 cycles after a move of 10 taps to the trial tap is not counted");
    hold_start_case(10, 0, TRIAL_WAIT_CYCLES + MARGIN, 1,
                    "a bad verdict 404 cycles after a move of 10 taps to the trial tap is counted");
    hold_start_case(0, 1, TRIAL_WAIT_CYCLES - MARGIN, 0,
                    "a bad verdict 396 cycles after a write during the hold time is not counted");
    hold_start_case(0, 1, TRIAL_WAIT_CYCLES + MARGIN, 1,
                    "a bad verdict 404 cycles after a write during the hold time is counted");
    hold_end_case(-MARGIN, 1,
                  "a bad verdict 4 cycles before the end of a hold time of 400 + 4,096 cycles is counted");
    hold_end_case(MARGIN, 0,
                  "a bad verdict 4 cycles after the end of a hold time of 400 + 4,096 cycles is not counted");
  endtask

  // ---------------------------------------------------------------------
  // Hunting

  // Play a pattern of verdicts: b and g are a bad and a good verdict two
  // clk_rx cycles after the one before, B and G one cycle after it, a plus
  // adds 8 cycles, so that the next verdict comes 80 ns later, a space
  // waits for the crossing, a slash for a move of 4 taps and r resets the
  // receive domain.
  task automatic play(input string pattern);
    foreach (pattern[i])
      case (pattern[i])
        "b": verdict(0, 2);
        "g": verdict(1, 2);
        "B": verdict(0, 1);
        "G": verdict(1, 1);
        "+": repeat (8) @(posedge clk_rx);
        " ": #(SETTLE);
        "/": #(6 * TAP_TIME);
        "r": receive_reset();
        default: $display("rx_verdicts_test: unknown pattern character %s", pattern[i]);
      endcase
  endtask

  // Start at tap 40 with hunting on and play a pattern. A good verdict
  // first clears the count of bad ones, which a write of RX_DELAY that does
  // not move the tap keeps. The tap must settle steps x 4 taps higher.
  task automatic hunt_case(input string pattern, input int steps, input string name);
    write_register(setting(40, 0, 0, 1));
    settle();
    play({"g ", pattern});
    #(SETTLE);
    settle();
    check(value == setting(40 + 4 * steps, 0, 0, 1), $sformatf("%s: %s", name, fields(value)));
  endtask

  // isolate, reset and release the receive domain, as the reset controller does
  int unsigned isolation_faults = 0;

  task automatic receive_reset();
    realtime deadline;
    @(posedge clk_ref);
    #1.0 iso_rx_req = 1;
    deadline = $realtime + 200 * REF_PERIOD;
    do @(posedge clk_ref); while (!iso_rx_ack && $realtime < deadline);
    if (!iso_rx_ack) isolation_faults++;
    #1.0 rst_rx = 1;
    repeat (16) @(posedge clk_ref);
    @(posedge clk_rx);
    #0.5 rst_rx = 0;
    repeat (2) @(posedge clk_ref);
    #1.0 iso_rx_req = 0;
    deadline = $realtime + 200 * REF_PERIOD;
    do @(posedge clk_ref); while (iso_rx_ack && $realtime < deadline);
    if (iso_rx_ack) isolation_faults++;
  endtask

  task automatic test_hunt_bursts();
    $display("rx_verdicts_test: hunting on bursts");
    hunt_case("bbbbbbbb", 1, "8 bad verdicts two cycles apart step the tap once");
    hunt_case("bbbbbbb b", 1, "7 bad verdicts in a burst and one more step the tap once");
    hunt_case("bbbbbbb", 0, "7 bad verdicts in a burst leave the tap");
    hunt_case("bbbbbbbgbbbbbbb", 0, "7 bad, 1 good and 7 bad in one burst leave the tap");
    hunt_case("bbbbbbbbbbbbbbbb", 1, "16 bad verdicts in one burst step the tap once");
    hunt_case("bbbbbbb gBbbbbbb", 0, "a good verdict among 14 bad ones, all close, leaves the tap");
    hunt_case("bbbbbbbb/bbbbbbbb/bbbbbbbb/bbbbbbbb/", 4,
              "four bursts of 8 bad verdicts, each after the move, step the tap 4 times");
    hunt_case("bbbbbbbb/bbbbbbb", 1, "the count starts again after a move");

    // verdicts 80 ns apart are taken in their order
    hunt_case("bbbbbbb+b+g", 1, "a good verdict 80 ns after the eighth bad one comes too late to stop the step");
    hunt_case("bbbbbbb+g+b", 0, "a good verdict 80 ns before the eighth bad one clears the count");

    // a receive reset neither clears the count nor adds a verdict
    hunt_case("bbbbbbb r b", 1, "7 bad verdicts, a receive reset and one more step the tap");
    hunt_case("bbbbbb r b", 0, "6 bad verdicts, a receive reset and one more leave the tap");
    check(isolation_faults == 0, "the receive side acknowledges and releases every isolation request");
  endtask

  // The count never runs during a trial, its wait included, and the move
  // back starts it again.
  task automatic test_hunt_and_trial();
    $display("rx_verdicts_test: hunting around a trial");
    write_register(setting(40, 0, 0, 1));
    settle();
    play("g bbbbb ");
    write_register(setting(40, 44, 1, 1, 1));
    wait (!value[30]);
    play("bbbbbbbbbbbbbbbbbbbb");
    #(TRIAL_WAIT);
    play("bbbbbbbbbbbbbbbbbbbb");
    wait (!value[31]);
    settle();
    play("bbbbbbb");
    #(SETTLE);
    settle();
    check(value == setting(40, 44, 1, 1) && trial_counts == {16'd20, 16'd0},
          $sformatf("%s leave the tap: %s, RX_TRIAL %0d bad",
                    "5 bad verdicts, a trial with 20 in its wait and 20 in its hold time, and 7 more",
                    fields(value), trial_counts[31:16]));
  endtask

  // ---------------------------------------------------------------------
  // Writes that meet a move or a hunt step (C35)

  // the tap of the delay line, stepped as DELAYF steps
  int      line_tap = 74;
  int      moves_up = 0;
  realtime last_up = 0.0;

  always @(negedge delay_loadn or negedge delay_move)
    if (!delay_loadn) line_tap = 74;
    else if (delay_direction) line_tap = line_tap - 1;
    else begin
      line_tap = line_tap + 1;
      moves_up++;
      last_up = $realtime;
    end

  task automatic test_write_conflicts();
    realtime written, step_delay, lead;
    int      wrong, ups;
    $display("rx_verdicts_test: writes during a move and in the cycle of a hunt step (C35)");
    write_register(setting(40));
    settle();
    write_register(setting(100));
    wait (line_tap == 50);
    write_register(setting(20));
    written = write_edge;
    ups = moves_up;
    settle();
    check(value == setting(20) && line_tap == 20 && moves_up <= ups + 1 && last_up < written + TAP_TIME,
          $sformatf("C35: a write during a move turns the line at once from its tap towards the new one (%s, line %0d)",
                    fields(value), line_tap));

    // time a hunt step alone, from the eighth bad verdict to the change of RX_DELAY
    write_register(setting(40, 0, 0, 1));
    settle();
    play("g bbbbbbb ");
    fork
      verdict(0, 2);
      begin
        written = $realtime;
        wait (value[6:0] != 7'd40);
        step_delay = $realtime - written;
      end
    join
    settle();
    $display("  a hunt step shows %0.0f ns after the eighth bad verdict", step_delay);

    // write tap 60 with the write edge from 8 cycles before to 8 after the step
    wrong = 0;
    for (int offset = -8; offset <= 8; offset++) begin
      write_register(setting(40, 0, 0, 1));
      settle();
      play("g bbbbbbb ");
      lead = step_delay + offset * REF_PERIOD - 1.5 * REF_PERIOD;
      fork
        begin
          if (lead < 0.0) #(-lead);
          verdict(0, 2);
        end
        begin
          if (lead > 0.0) #(lead);
          write_register(setting(60, 0, 0, 1));
        end
      join
      #(SETTLE);
      settle();
      if (value != setting(60, 0, 0, 1) || line_tap != 60) begin
        wrong++;
        $display("  write %0d cycles from the step: %s, line %0d", offset, fields(value), line_tap);
      end
    end
    check(wrong == 0, "C35: a write of the tap at any cycle around a hunt step wins, the line ends at the written tap");
  endtask

  // ---------------------------------------------------------------------

  initial begin
    repeat (8) @(posedge clk_ref);
    #1.0 rst_ref = 0;
    @(posedge clk_rx);
    #0.5 rst_rx = 0;
    repeat (8) @(posedge clk_ref);
    write_register(setting(60));
    settle();
    check(value == setting(60), $sformatf("the tap moves to 60 with hunting off: %s", fields(value)));
    test_trial_bursts();
    test_trial_edges();
    test_hold_edges();
    test_hunt_bursts();
    test_hunt_and_trial();
    test_saturation();
    test_write_conflicts();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(200.0e6);
    failed++;
    $display("FAIL time-out after 200 ms");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
