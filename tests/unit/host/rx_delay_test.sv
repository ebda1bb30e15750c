// Receive delay unit test
`timescale 1ns/1ps

module rx_delay_test;
  import rgmii_host_pkg::*;

  localparam int W = 256, H = 128, FP = 32;
  localparam int MDIO_DIVIDER = 16;
  localparam realtime TIME_LIMIT = 40.0e6;
  localparam realtime ISOLATE_TIME = 163840.0;

  // reference period, one tap step and one trial unit
  localparam realtime REF_PERIOD = 40.002;
  localparam realtime TAP_TIME = 16 * REF_PERIOD;
  localparam realtime UNIT_TIME = 4096 * REF_PERIOD;

  // wait of a trial from the end of its move to the start of its hold time
  localparam realtime TRIAL_WAIT = 400 * REF_PERIOD;

  // Move and trial figures may be off by two reference cycles for the
  // crossings. A poll takes about 4 us from its request to its response,
  // so a timed interval is known to within 10 us.
  localparam realtime SLACK = 2 * REF_PERIOD;
  localparam realtime RESOLUTION = 10000.0;

  // clients: registers, polls, bad frames, first request after a reset
  localparam int MAIN = 0, POLL = 1, BAD = 2, FIRST = 3;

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

  // ---------------------------------------------------------------------
  // Clocks and pins

  logic clk_ref = 0, clk_tx = 0, clk_core = 0, ctrl_en = 0;
  always #(REF_PERIOD / 2) clk_ref = ~clk_ref;

  initial begin
    #1.3;
    forever #4.0 clk_tx = ~clk_tx;
  end

  initial begin
    #2.7;
    forever #10.0 clk_core = ~clk_core;
  end

  always @(posedge clk_core) ctrl_en <= !ctrl_en;

  wire       rgmii_rxc, rgmii_rx_ctl, rgmii_txc, rgmii_tx_ctl;
  wire [3:0] rgmii_rxd, rgmii_txd;
  wire       phy_mdc, mdio_out, mdio_oe, phy_rst_n, phy_mdio, mdio_in;

  assign phy_mdio = mdio_oe ? mdio_out : 1'bz;
  assign mdio_in = phy_mdio;

  rgmii_host_model host (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_rst_n);

  logic       rst_ref = 1, rst_rx = 1, rst_tx = 1, rst_core = 1;
  logic [5:0] iso_req = 0;
  wire  [5:0] iso_ack;
  wire        soft_valid;
  wire  [5:0] soft_mask;

  wire        reg_valid, reg_write;
  wire [15:0] reg_addr;
  wire [31:0] reg_wdata;
  logic       reg_ready = 0, reg_rvalid = 0, reg_error = 0;
  logic [31:0] reg_rdata = 0;

  wire         core_readout_end_toggle;
  wire [3:0]   core_readout_end_reason;
  wire [31:0]  core_readout_words;
  wire         trace_ready;
  wire         host_cmd_valid, host_rd_ready;
  wire [23:0]  host_cmd_addr;
  wire [6:0]   host_cmd_count;
  wire [8:0]   host_cmd_stride;

  host_port #(.W(W), .H(H), .FP(FP), .MDIO_DIVIDER(MDIO_DIVIDER)) dut (
    .clk_ref, .rst_ref, .clk_rx(rgmii_rxc), .rst_rx, .clk_tx, .rst_tx, .clk_core, .rst_core, .ctrl_en,
    .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_rst_n,
    .reg_valid, .reg_ready, .reg_write, .reg_addr, .reg_wdata, .reg_rvalid, .reg_rdata, .reg_error,
    .core_readout_run(1'b0), .core_readout_kind(1'b0), .core_readout_buffer(2'd0),
    .core_readout_tag(32'd0), .core_readout_cancel(1'b0), .core_readout_cancel_reason(4'd0),
    .core_readout_end_toggle, .core_readout_end_reason, .core_readout_words,
    .trace_valid(1'b0), .trace_ready, .trace_data(64'd0),
    .host_cmd_valid, .host_cmd_ready(1'b0), .host_cmd_addr, .host_cmd_count, .host_cmd_stride,
    .host_rd_valid(1'b0), .host_rd_ready, .host_rd_data(32'd0), .host_rd_last(1'b0), .host_abort(1'b0),
    .soft_valid, .soft_mask, .iso_req, .iso_ack, .iso_timeouts(8'd0));

  // ---------------------------------------------------------------------
  // Reset controller

  int unsigned iso_timeouts = 0, rx_resets = 0;
  logic [5:0]  resetting = 0;

  // isolate, reset for hold reference cycles and release
  task automatic domain_reset(input logic [5:0] mask, input int hold = 16);
    realtime deadline;
    resetting |= mask;
    @(posedge clk_ref);
    #0.5 iso_req = iso_req | mask;
    deadline = $realtime + ISOLATE_TIME;
    do @(posedge clk_ref); while ((iso_ack & mask) != mask && $realtime < deadline);
    if ((iso_ack & mask) != mask) iso_timeouts++;
    #0.5;
    if (mask[3]) rst_core = 1;
    if (mask[4]) rst_rx = 1;
    if (mask[5]) rst_tx = 1;
    repeat (hold) @(posedge clk_ref);
    fork
      begin
        if (mask[3]) begin
          @(posedge clk_core);
          #0.5 rst_core = 0;
        end
      end
      begin
        if (mask[4]) begin
          @(posedge rgmii_rxc);
          #0.5 rst_rx = 0;
          rx_resets++;
        end
      end
      begin
        if (mask[5]) begin
          @(posedge clk_tx);
          #0.5 rst_tx = 0;
        end
      end
    join
    repeat (2) @(posedge clk_ref);
    #0.5 iso_req = iso_req & ~mask;
    deadline = $realtime + ISOLATE_TIME;
    do @(posedge clk_ref); while ((iso_ack & mask) != 0 && $realtime < deadline);
    if ((iso_ack & mask) != 0) iso_timeouts++;
    resetting &= ~mask;
  endtask

  logic [5:0] soft_requests [$];

  always @(posedge clk_ref) begin
    if (soft_valid && !rst_ref && (soft_mask & ~resetting) != 0) begin
      soft_requests.push_back(soft_mask & ~resetting);
      resetting |= soft_mask;
    end
  end

  initial forever begin
    @(posedge clk_ref);
    if (soft_requests.size() != 0) domain_reset(soft_requests.pop_front());
  end

  // power-on or button reset of every domain
  task automatic full_reset();
    rst_ref = 1;
    rst_rx = 1;
    rst_tx = 1;
    rst_core = 1;
    repeat (16) @(posedge clk_ref);
    #0.5 rst_ref = 0;
    repeat (4) @(posedge clk_ref);
    fork
      begin
        @(posedge clk_core);
        #0.5 rst_core = 0;
      end
      begin
        @(posedge rgmii_rxc);
        #0.5 rst_rx = 0;
      end
      begin
        @(posedge clk_tx);
        #0.5 rst_tx = 0;
      end
    join
    #5000.0;
  endtask

  // ---------------------------------------------------------------------
  // Core register bus with ID and SCRATCH

  bit          busy = 0;
  logic [31:0] answer_data, core_scratch = 0;
  bit          answer_error;

  always @(posedge clk_core) begin
    if (rst_core) begin
      reg_ready <= 0;
      reg_rvalid <= 0;
      busy = 0;
    end else if (ctrl_en) begin
      reg_rvalid <= 0;
      reg_rdata <= 0;
      reg_error <= 0;
      if (busy) begin
        reg_rvalid <= 1;
        reg_rdata <= answer_data;
        reg_error <= answer_error;
        busy = 0;
        reg_ready <= 1;
      end else if (reg_valid && reg_ready) begin
        answer_data = 0;
        answer_error = 0;
        case (reg_addr)
          ID:      answer_data = 32'h4441_5631;
          SCRATCH: if (reg_write) core_scratch = reg_wdata; else answer_data = core_scratch;
          default: answer_error = 1;
        endcase
        busy = 1;
        reg_ready <= 0;
      end else begin
        reg_ready <= 1;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Helpers

  logic [63:0] ops [32];

  function automatic void clear_ops();
    foreach (ops[i]) ops[i] = '0;
  endfunction

  function automatic logic [31:0] read_data(input response_t r, input int i);
    logic [63:0] entry;
    entry = result(r, i);
    return entry[31:0];
  endfunction

  function automatic logic [15:0] result_flags(input response_t r, input int i);
    logic [63:0] entry;
    entry = result(r, i);
    return entry[63:48];
  endfunction

  function automatic logic [31:0] setting(input int tap, input int trial = 0, input int length = 0,
                                          input bit hunt = 0, input bit start = 0);
    return {start, 1'b0, hunt, 5'b0, 8'(length), 1'b0, 7'(trial), 1'b0, 7'(tap)};
  endfunction

  function automatic string fields(input logic [31:0] value);
    return $sformatf("tap %0d, trial %0d, length %0d, hunt %0d, moving %0d, trial running %0d",
                     value[6:0], value[14:8], value[23:16], value[29], value[30], value[31]);
  endfunction

  function automatic int distance(input int a, input int b);
    return a > b ? a - b : b - a;
  endfunction

  function automatic realtime distance_time(input realtime a, input realtime b);
    return a > b ? a - b : b - a;
  endfunction

  // Taps at which the model's window holds the sample point, with the
  // RTL's 25 ps per tap.
  function automatic bit model_inside(input int tap);
    realtime offset;
    offset = host.rxc_delay - 0.025 * tap;
    return offset >= -host.valid_before && offset <= host.valid_after;
  endfunction

  task automatic model_window(output int first, output int last);
    first = -1;
    last = -1;
    for (int tap = 0; tap < 128; tap++)
      if (model_inside(tap)) begin
        if (first < 0) first = tap;
        last = tap;
      end
  endtask

  // Compare the tap of each of the five delay lines in the simulation model
  // of rgmii_rx_io with the tap that the registers report.
  int unsigned tap_compares = 0, tap_mismatches = 0;

  function automatic bit taps_at(input int expected, input string where);
    logic [6:0] taps [5];
    bit         same;
    taps = '{dut.rx_io.pin[0].tap, dut.rx_io.pin[1].tap, dut.rx_io.pin[2].tap, dut.rx_io.pin[3].tap,
             dut.rx_io.pin[4].tap};
    same = 1;
    foreach (taps[i]) if (int'(taps[i]) != expected) same = 0;
    tap_compares++;
    if (!same) begin
      tap_mismatches++;
      if (tap_mismatches <= 5)
        $display("  delay lines at taps %0d %0d %0d %0d %0d, expected %0d (%s)", taps[0], taps[1], taps[2],
                 taps[3], taps[4], expected, where);
    end
    return same;
  endfunction

  // A read of RX_DELAY with bits 31 and 30 clear finds the delay line at
  // bits 6:0. Nothing moves it before the response arrives, because the
  // test sends one request at a time and no trial is running.
  function automatic void watch_taps(input logic [31:0] value, input bit answered);
    if (answered && value[31:30] == 0) void'(taps_at(value[6:0], fields(value)));
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic set_model(input realtime delay, input bit window);
    host.rxc_delay = delay;
    host.window_enable = window;
    #200.0;
    $display("  model: RXC %0.2f ns late, window %s", delay, window ? "on" : "off");
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value, output bit ok);
    logic [15:0] flags;
    host.read(MAIN, address, value, flags);
    ok = flags == 0;
    if (address == RX_DELAY) watch_taps(value, ok);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value, output bit ok);
    logic [15:0] flags;
    host.write(MAIN, address, value, flags);
    ok = flags == RESULT_WRITE;
  endtask

  // read RX_DELAY until the delay line stands still
  task automatic settle(output logic [31:0] value, output bit ok);
    realtime deadline;
    deadline = $realtime + 200000.0;
    do read_register(RX_DELAY, value, ok); while ((!ok || value[30]) && $realtime < deadline);
    ok = ok && !value[30];
  endtask

  task automatic write_and_settle(input logic [31:0] setting_value);
    logic [31:0] value;
    bit          ok;
    write_register(RX_DELAY, setting_value, ok);
    settle(value, ok);
  endtask

  // Poll RX_DELAY until two reads in a row are answered with the delay line
  // standing still at one tap, which happens only inside the window. A move
  // can cross the window, so reads answered with bit 30 set do not count,
  // and a request taken during such a move can still be answered after the
  // move has ended outside the window.
  task automatic wait_for_window(input realtime limit, output bit ok, output logic [31:0] value,
                                 output int unanswered, output int crossings);
    realtime     sent, back, deadline;
    logic [31:0] last;
    bit          answered, still;
    deadline = $realtime + limit;
    unanswered = 0;
    crossings = 0;
    still = 0;
    ok = 0;
    while (!ok && $realtime < deadline) begin
      once(op_read(RX_DELAY), 4000.0, answered, value, sent, back);
      if (!answered || value[30]) begin
        if (!answered) unanswered++;
        else crossings++;
        still = 0;
      end else begin
        ok = still && value == last;
        still = 1;
        last = value;
      end
    end
  endtask

  // Send one operation once. It runs after its request has left the pins
  // (sent) and before its response has arrived (back).
  task automatic once(input logic [63:0] operation, input realtime timeout, output bit answered,
                      output logic [31:0] value, output realtime sent, output realtime back);
    logic [31:0] number;
    response_t   answer;
    int unsigned frames;
    clear_ops();
    ops[0] = operation;
    number = host.next_sequence[POLL];
    host.next_sequence[POLL]++;
    host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_EXECUTE, number, 16'd1, 1, ops);
    frames = host.frames_sent;
    host.send_payload(POLL);
    wait (host.frames_sent != frames);
    sent = $realtime;
    host.wait_response(POLL, number, timeout, answer, answered);
    answered = answered && answer.status == 0 && answer.count == 1 &&
               (result_flags(answer, 0) & ~RESULT_WRITE) == 0;
    value = read_data(answer, 0);
    back = answered ? real'(answer.arrival_ps) / 1000.0 : $realtime;
    if (operation == op_read(RX_DELAY)) watch_taps(value, answered);
  endtask

  // poll reads until one is answered
  task automatic wait_for_link(input realtime limit, output bit ok, output realtime sent,
                               output int unanswered);
    logic [31:0] value;
    realtime     deadline, back;
    deadline = $realtime + limit;
    unanswered = 0;
    ok = 0;
    while (!ok && $realtime < deadline) begin
      once(op_read(SCRATCH), 4000.0, ok, value, sent, back);
      if (!ok) unanswered++;
    end
  endtask

  // requests with a chosen fault from the bad-frame client
  task automatic send_frames(input frame_variant_t variant, input int count);
    repeat (count) begin
      clear_ops();
      ops[0] = op_read(SCRATCH);
      host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_EXECUTE, host.next_sequence[BAD], 16'd1, 1, ops);
      host.next_sequence[BAD]++;
      host.send_payload(BAD, variant);
      host.wait_idle();
      #3000.0;
    end
  endtask

  // Write RX_DELAY and poll bit 30 until it clears. The move ends between
  // the last poll that saw it set and the first that saw it clear.
  task automatic timed_move(input logic [31:0] value, input int taps, input string name);
    realtime     write_sent, write_back, sent, back, shortest, longest, expected;
    logic [31:0] read_value;
    bit          answered, written, seen;
    int          unanswered;
    once(op_write(RX_DELAY, value), 20000.0, written, read_value, write_sent, write_back);
    shortest = 0.0;
    longest = -1.0;
    seen = 0;
    unanswered = 0;
    for (int i = 0; i < 400 && longest < 0.0; i++) begin
      once(op_read(RX_DELAY), 4000.0, answered, read_value, sent, back);
      if (!answered) unanswered++;
      else if (read_value[30]) begin
        seen = 1;
        shortest = sent - write_back;
      end else longest = back - write_sent;
    end
    expected = taps * TAP_TIME;
    $display("  %0d taps: bit 30 set for %0.2f to %0.2f us, expected %0.2f us, %0d polls unanswered",
             taps, shortest / 1000.0, longest / 1000.0, expected / 1000.0, unanswered);
    check(written && seen && longest > 0.0 && shortest <= expected + SLACK &&
          expected - SLACK <= longest && longest - shortest < RESOLUTION, name);
  endtask

  // Start a trial with a write and return when the write ran.
  task automatic start_trial(input logic [31:0] value, output bit ok, output realtime write_sent,
                             output realtime write_back);
    logic [31:0] read_value;
    once(op_write(RX_DELAY, value), 20000.0, ok, read_value, write_sent, write_back);
  endtask

  // Poll bit 31 of a trial inside the window until it clears. The trial
  // runs for the moves, the wait and the length, and the move back may
  // count as part of it.
  task automatic finish_trial(input logic [31:0] value, input int taps, input realtime write_sent,
                              input realtime write_back, input string name);
    realtime     sent, back, shortest, longest, earliest, latest;
    logic [31:0] read_value;
    bit          answered, seen, same;
    int          unanswered, length;
    shortest = 0.0;
    longest = -1.0;
    seen = 0;
    same = 1;
    unanswered = 0;
    for (int i = 0; i < 2000 && longest < 0.0; i++) begin
      once(op_read(RX_DELAY), 4000.0, answered, read_value, sent, back);
      if (!answered) unanswered++;
      else if (read_value[31]) begin
        if ((read_value & 32'hBFFF_FFFF) != value) same = 0;
        seen = 1;
        shortest = sent - write_back;
      end else longest = back - write_sent;
    end
    length = int'(value[23:16]);
    if (length == 0) length = 1;
    earliest = taps * TAP_TIME + TRIAL_WAIT + length * UNIT_TIME;
    latest = earliest + taps * TAP_TIME;
    $display("  trial of %0d units at %0d taps away: bit 31 set for %0.2f to %0.2f us, expected %0.2f to %0.2f us",
             value[23:16], taps, shortest / 1000.0, longest / 1000.0, earliest / 1000.0, latest / 1000.0);
    check(seen && same, {name, ": RX_DELAY reads its fields with bit 31 set during the trial"});
    check(longest > 0.0 && shortest <= latest + SLACK && earliest - SLACK <= longest &&
          longest - shortest < RESOLUTION, {name, ": bit 31 clears after the trial length"});
  endtask

  // ---------------------------------------------------------------------
  // Test

  logic [31:0] value, drops, trial_counts, later_counts;
  logic [15:0] flags;
  response_t   response;
  bit          ok, answered;
  realtime     write_sent, write_back, sent, back, expected;
  int          unanswered;

  task automatic test_reset_value();
    $display("rx_delay_test: power-on reset");
    host.ppm = 30.0;
    host.response_timeout = 40000.0;
    set_model(1.91, 1);
    full_reset();
    read_register(RX_DELAY, value, ok);
    check(ok && value == 32'h2000_004A, $sformatf("RX_DELAY resets to 0x2000004A (%h)", value));
    check(taps_at(74, "power-on reset"), "the five delay lines start at tap 74");
    read_register(RX_TRIAL, value, ok);
    check(ok && value == 0, $sformatf("RX_TRIAL resets to 0 (%h)", value));
    read_register(SCRATCH, value, ok);
    check(ok, "the link works at the reset tap with the window emulated");
  endtask

  task automatic test_fields();
    $display("rx_delay_test: fields");
    write_register(RX_DELAY, 32'h7F5C_AAE4, ok);
    #20000.0;
    read_register(RX_DELAY, value, ok);
    check(ok && value == 32'h205C_2A64,
          $sformatf("bits 6:0, 14:8, 23:16 and 29 keep a write, the other bits read zero (%h)", value));
    write_register(RX_DELAY, 32'h005C_2A64, ok);
    read_register(RX_DELAY, value, ok);
    check(ok && value == 32'h005C_2A64, $sformatf("bit 29 clears (%h)", value));
  endtask

  // The window of a clock 1.91 ns late holds taps 45 to 104.
  task automatic test_moves();
    $display("rx_delay_test: moves inside the window");
    timed_move(setting(93), 7, "a move of 7 taps sets bit 30 for 7 x 16 reference cycles");
    timed_move(setting(103), 10, "a move of 10 taps up sets bit 30 for 10 x 16 reference cycles");
    for (int i = 0; i < 4; i++) begin
      write_register(SCRATCH, 32'h5A00_0000 + 32'(i), ok);
      read_register(SCRATCH, value, ok);
      if (value != 32'h5A00_0000 + 32'(i)) ok = 0;
    end
    read_register(RX_DELAY, value, ok);
    check(ok && value == setting(103), "registers read and write at tap 103, inside the window");
    timed_move(setting(93), 10, "a move of 10 taps down sets bit 30 for 10 x 16 reference cycles");
    read_register(RX_DELAY, value, ok);
    check(ok && value == setting(93), "registers work at tap 93, inside the window");

    $display("rx_delay_test: moves over the whole range");
    set_model(1.5, 0);
    timed_move(setting(0), 93, "a move from 93 to 0 sets bit 30 for 93 x 16 reference cycles");
    timed_move(setting(127), 127, "a move from 0 to 127 sets bit 30 for 127 x 16 reference cycles");
    read_register(RX_DELAY, value, ok);
    check(ok && value == setting(127), "registers work at tap 127");
    write_and_settle(setting(74, 0, 0, 1));
    set_model(1.91, 1);
    read_register(RX_DELAY, value, ok);
    check(ok && value == 32'h2000_004A, "back at tap 74 with hunting on");
  endtask

  task automatic test_trials_inside();
    $display("rx_delay_test: trials inside the window");
    start_trial(setting(74, 78, 0, 1, 1), ok, write_sent, write_back);
    check(ok, "the write that starts a trial is answered");
    finish_trial(setting(74, 78, 0, 1, 1), 4, write_sent, write_back, "length 0");
    start_trial(setting(74, 83, 2, 1, 1), ok, write_sent, write_back);
    finish_trial(setting(74, 83, 2, 1, 1), 9, write_sent, write_back, "length 2");
    settle(value, ok);
    check(ok && value == setting(74, 83, 2, 1), $sformatf("after the trial: %s", fields(value)));

    // One read in the wait after the move, then frames of the hold time: 10
    // good, 4 bad and 3 of neither kind. The read's request has left the
    // pins at least 10 us before the hold time begins.
    start_trial(setting(74, 78, 1, 1, 1), ok, write_sent, write_back);
    wait_until(write_back + 4 * TAP_TIME + 1000.0);
    once(op_read(SCRATCH), 4000.0, answered, value, sent, back);
    check(answered && sent < write_sent + 4 * TAP_TIME + TRIAL_WAIT - 10000.0, "a read in the wait is answered");
    wait_until(write_back + 4 * TAP_TIME + TRIAL_WAIT + 1000.0);
    for (int i = 0; i < 10; i++) read_register(SCRATCH, value, ok);
    send_frames(FRAME_BAD_FCS, 3);
    send_frames(FRAME_NO_SFD, 1);
    send_frames(FRAME_RUNT, 2);
    send_frames(FRAME_OVERSIZE, 1);
    check($realtime < write_sent + 4 * TAP_TIME + TRIAL_WAIT + UNIT_TIME, "the frames fit in the hold time");
    wait_until(write_back + 8 * TAP_TIME + TRIAL_WAIT + UNIT_TIME + 5000.0);
    read_register(RX_TRIAL, trial_counts, ok);
    check(ok && trial_counts == {16'd4, 16'd10},
          $sformatf("%s, runts and long frames neither (%0d good, %0d bad)",
                    "RX_TRIAL counts 10 good and 4 bad frames of the hold time, no frame of the wait",
                    trial_counts[15:0], trial_counts[31:16]));

    // a new trial clears the counts
    clear_ops();
    ops[0] = op_write(RX_DELAY, setting(74, 78, 0, 1, 1));
    ops[1] = op_read(RX_TRIAL);
    host.execute(FIRST, 2, ops, response, ok);
    check(ok && response.count == 2 && read_data(response, 1) == 0,
          $sformatf("RX_TRIAL is cleared when a trial starts (%h)", read_data(response, 1)));
    do read_register(RX_DELAY, value, ok); while (ok && value[31:30] != 0);
    read_register(RX_TRIAL, trial_counts, ok);
    host.resend(FIRST);
    host.wait_response(FIRST, response.sequence_number, 40000.0, response, answered);
    read_register(RX_DELAY, value, ok);
    read_register(RX_TRIAL, later_counts, ok);
    check(answered && value[31:30] == 0 && later_counts == trial_counts,
          $sformatf("a repeated start of a trial runs no trial: %s, RX_TRIAL %h then %h", fields(value),
                    trial_counts, later_counts));
  endtask

  task automatic test_trial_outside();
    logic [31:0] numbers [$];
    int          responses;
    $display("rx_delay_test: trial outside the window");
    read_register(NET_RX_DROPS, drops, ok);
    start_trial(setting(74, 40, 2, 1, 1), ok, write_sent, write_back);
    check(ok, "the write that starts a trial at tap 40 is answered");

    // requests after the move to tap 40
    #(34 * TAP_TIME + 2000.0);
    numbers.delete();
    for (int i = 0; i < 8; i++) begin
      clear_ops();
      ops[0] = op_write(SCRATCH, 32'h7700_0000 + 32'(i));
      numbers.push_back(host.next_sequence[BAD]);
      host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_EXECUTE, host.next_sequence[BAD], 16'd1, 1, ops);
      host.next_sequence[BAD]++;
      host.send_payload(BAD);
      #30000.0;
    end

    // The link returns when the move back reaches tap 45, the first tap
    // inside the window.
    expected = (34 + 5) * TAP_TIME + TRIAL_WAIT + 2 * UNIT_TIME;
    wait_until(write_back + expected - 20000.0);
    wait_for_link(100000.0, ok, sent, unanswered);
    $display("  link back %0.2f to %0.2f us after the write, expected %0.2f us",
             (sent - write_back) / 1000.0, (sent - write_sent) / 1000.0, expected / 1000.0);
    check(ok && unanswered >= 3 && sent - write_sent >= expected - 1000.0 &&
          sent - write_back <= expected + 8000.0,
          "the link returns as the tap comes back after 2 units at tap 40");
    responses = 0;
    foreach (numbers[i]) responses += host.count_responses(BAD, numbers[i]);
    check(responses == 0 && core_scratch[31:24] != 8'h77, "requests during the trial get no response");
    settle(value, ok);
    check(ok && value == setting(74, 40, 2, 1),
          $sformatf("the tap is back and hunting did not run during the trial: %s", fields(value)));
    read_register(NET_RX_DROPS, value, ok);
    read_register(RX_TRIAL, trial_counts, ok);
    $display("  NET_RX_DROPS %0d to %0d, RX_TRIAL %0d good and %0d bad", drops, value, trial_counts[15:0],
             trial_counts[31:16]);
    check(ok && value >= drops + 8, "NET_RX_DROPS counts the requests dropped during the trial");
    check(ok && trial_counts[15:0] == 0 && trial_counts[31:16] >= 8,
          "RX_TRIAL counts no good frame and at least the 8 requests as bad");
    write_register(SCRATCH, 32'h1234_0001, ok);
    read_register(SCRATCH, value, ok);
    check(ok && value == 32'h1234_0001, "the link works after the trial");
  endtask

  task automatic test_write_during_trial();
    $display("rx_delay_test: writes during a trial");
    write_and_settle(setting(93, 0, 0, 1));
    start_trial(setting(93, 103, 200, 1, 1), ok, write_sent, write_back);
    #(10 * TAP_TIME + 5000.0);
    read_register(RX_DELAY, value, ok);
    check(ok && value == setting(93, 103, 200, 1, 1), $sformatf("a long trial runs: %s", fields(value)));
    timed_move(setting(93, 103, 200, 1, 0), 10, "bit 31 clear ends the trial at once and moves back 10 taps");
    read_register(RX_DELAY, value, ok);
    check(ok && value == setting(93, 103, 200, 1), $sformatf("after the end: %s", fields(value)));

    // a restart at tap 40 for one unit instead of 200
    start_trial(setting(93, 103, 200, 1, 1), ok, write_sent, write_back);
    #(10 * TAP_TIME + 5000.0);
    start_trial(setting(93, 40, 1, 1, 1), ok, write_sent, write_back);
    check(ok, "a write with bit 31 set during a trial is answered");
    expected = (63 + 5) * TAP_TIME + TRIAL_WAIT + UNIT_TIME;
    wait_until(write_back + expected - 20000.0);
    wait_for_link(100000.0, ok, sent, unanswered);
    $display("  link back %0.2f to %0.2f us after the restart, expected %0.2f us",
             (sent - write_back) / 1000.0, (sent - write_sent) / 1000.0, expected / 1000.0);
    check(ok && unanswered >= 3 && sent - write_sent >= expected - 1000.0 &&
          sent - write_back <= expected + 8000.0,
          "bit 31 set restarts the trial with the new tap and length");
    settle(value, ok);

    // start and end in one request, at a tap outside the window
    clear_ops();
    ops[0] = op_write(RX_DELAY, setting(93, 20, 255, 1, 1));
    ops[1] = op_write(RX_DELAY, setting(93, 20, 255, 1, 0));
    ops[2] = op_read(RX_DELAY);
    host.execute(MAIN, 3, ops, response, ok);
    check(ok && response.count == 3 && (read_data(response, 2) & 32'hBFFF_FFFF) == setting(93, 20, 255, 1),
          $sformatf("a trial ended in the request that started it reads %s", fields(read_data(response, 2))));
    #(70 * TAP_TIME);
    read_register(RX_DELAY, value, ok);
    check(ok && value == setting(93, 20, 255, 1), "the link stays up instead of a trial of 255 units at tap 20");
  endtask

  task automatic test_reset_during_trial();
    logic [31:0] first_number;
    $display("rx_delay_test: receive reset during a trial");
    write_and_settle(setting(74, 0, 0, 1));
    start_trial(setting(74, 83, 2, 1, 1), ok, write_sent, write_back);
    #(9 * TAP_TIME + 20000.0);
    fork
      host.write(MAIN, SOFT_RESET, 32'h10, flags);
      begin
        wait (iso_req[4]);
        wait (!iso_req[4]);
        clear_ops();
        ops[0] = op_read(ID);
        first_number = host.next_sequence[FIRST];
        host.next_sequence[FIRST]++;
        host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_EXECUTE, first_number, 16'd1, 1, ops);
        host.send_payload(FIRST);
      end
    join
    host.wait_response(FIRST, first_number, 40000.0, response, answered);
    check(flags == RESULT_WRITE && rx_resets == 1, "SOFT_RESET bit 4 during a trial is answered and resets RX");
    check(answered && read_data(response, 0) == 32'h4441_5631,
          "a request in the first cycle after the receive reset is answered");
    finish_trial(setting(74, 83, 2, 1, 1), 9, write_sent, write_back, "a receive reset during the trial");
  endtask

  // U15: a frame whose RX_DV falls 0.2 us or more before the isolation
  // request of a receive reset is judged. Bad frames in the hold time of a
  // trial at the tap that the hunt found are followed by a reset at 0.25, 0.4 and 1 us.
  task automatic test_frames_before_reset();
    realtime gaps [3] = '{250.0, 400.0, 1000.0};
    realtime ended, request_after;
    int      resets, tap;
    $display("rx_delay_test: frames that end just before a receive reset (U15)");
    read_register(RX_DELAY, value, ok);
    tap = int'(value[6:0]);
    write_and_settle(setting(tap, 0, 0, 0));
    start_trial(setting(tap, tap, 1, 0, 1), ok, write_sent, write_back);
    #(TRIAL_WAIT + 2000.0);
    resets = rx_resets;
    request_after = 1.0e9;
    foreach (gaps[i]) begin
      clear_ops();
      ops[0] = op_read(SCRATCH);
      host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_EXECUTE, host.next_sequence[BAD], 16'd1, 1, ops);
      host.next_sequence[BAD]++;
      ended = host.last_frame_end;
      host.send_payload(BAD, FRAME_BAD_FCS);
      wait (host.last_frame_end != ended);
      ended = host.last_frame_end + 8.0;
      wait_until(ended + gaps[i]);
      fork
        domain_reset(6'b010000);
        begin
          wait (iso_req[4]);
          if ($realtime - ended < request_after) request_after = $realtime - ended;
        end
      join
      #3000.0;
    end
    wait_until(write_back + TRIAL_WAIT + UNIT_TIME + 20000.0);
    read_register(RX_TRIAL, trial_counts, ok);
    $display("  isolation requests at least %0.0f ns after RX_DV fell", request_after);
    check(ok && rx_resets == resets + 3 && request_after >= 200.0 && trial_counts == {16'd3, 16'd0},
          $sformatf("U15: three bad frames that end 0.25, 0.4 and 1 us before a receive reset are judged (RX_TRIAL %h)",
                    trial_counts));
  endtask

  // bad frames, then RX_DELAY once the move they cause has ended
  task automatic bad_frames(input frame_variant_t variant, input int count);
    send_frames(variant, count);
    #(8 * TAP_TIME);
  endtask

  task automatic test_hunting_counts();
    $display("rx_delay_test: hunting by frame counts");
    set_model(1.91, 0);
    write_and_settle(setting(40, 0, 0, 1));
    bad_frames(FRAME_BAD_FCS, 7);
    settle(value, ok);
    check(ok && value == setting(40, 0, 0, 1), $sformatf("7 bad frames leave the tap: %s", fields(value)));
    bad_frames(FRAME_BAD_FCS, 7);
    settle(value, ok);
    check(ok && value == setting(40, 0, 0, 1),
          $sformatf("a good frame starts the count again: %s", fields(value)));
    bad_frames(FRAME_BAD_FCS, 8);
    settle(value, ok);
    check(ok && value == setting(44, 0, 0, 1),
          $sformatf("8 frames with a bad FCS move the tap up by 4: %s", fields(value)));
    write_and_settle(setting(40, 0, 0, 1));
    bad_frames(FRAME_RX_ERROR, 8);
    settle(value, ok);
    check(ok && value == setting(44, 0, 0, 1), $sformatf("8 frames with RX_ER move the tap by 4: %s", fields(value)));
    write_and_settle(setting(40, 0, 0, 1));
    bad_frames(FRAME_NO_SFD, 8);
    settle(value, ok);
    check(ok && value == setting(44, 0, 0, 1),
          $sformatf("8 frames without an SFD move the tap by 4: %s", fields(value)));
    write_and_settle(setting(40, 0, 0, 1));
    bad_frames(FRAME_RUNT, 4);
    bad_frames(FRAME_OVERSIZE, 4);
    settle(value, ok);
    check(ok && value == setting(40, 0, 0, 1),
          $sformatf("8 frames too short or too long leave the tap: %s", fields(value)));
    write_and_settle(setting(40, 0, 0, 1));
    bad_frames(FRAME_BAD_FCS, 4);
    bad_frames(FRAME_RUNT, 2);
    bad_frames(FRAME_OVERSIZE, 1);
    bad_frames(FRAME_BAD_FCS, 4);
    settle(value, ok);
    check(ok && value == setting(44, 0, 0, 1),
          $sformatf("frames of neither kind do not break a run of 8 bad frames: %s", fields(value)));
    write_and_settle(setting(40, 0, 0, 1));
    bad_frames(FRAME_BAD_FCS, 7);
    bad_frames(FRAME_WRONG_MAC, 1);
    bad_frames(FRAME_BAD_FCS, 7);
    settle(value, ok);
    check(ok && value == setting(40, 0, 0, 1),
          $sformatf("a frame for another MAC address with a good FCS counts as good: %s", fields(value)));

    $display("rx_delay_test: hunting wraps");
    set_model(1.5, 0);
    write_and_settle(setting(122, 0, 0, 1));
    bad_frames(FRAME_BAD_FCS, 8);
    settle(value, ok);
    check(ok && value == setting(126, 0, 0, 1), $sformatf("122 goes to 126: %s", fields(value)));
    bad_frames(FRAME_BAD_FCS, 8);
    settle(value, ok);
    check(ok && value == setting(2, 0, 0, 1), $sformatf("126 wraps to 2: %s", fields(value)));

    $display("rx_delay_test: hunting off");
    write_and_settle(setting(60));
    bad_frames(FRAME_BAD_FCS, 20);
    settle(value, ok);
    check(ok && value == setting(60), $sformatf("20 bad frames with bit 29 clear leave the tap: %s", fields(value)));
  endtask

  // With the clock 0.866 ns late the window holds taps 3 to 62, so steps of
  // 4 from 74 end at 6, where steps of 8 would end at 10.
  task automatic test_hunting_window();
    realtime start;
    int      crossings;
    $display("rx_delay_test: hunting for the window");
    set_model(0.866, 1);
    settle(value, ok);
    check(ok && value == setting(60), "tap 60 is inside the window of a clock 0.866 ns late");
    write_register(RX_DELAY, setting(74, 0, 0, 1), ok);
    check(ok, "a write of tap 74 with hunting on is answered");
    start = $realtime;
    #(14 * TAP_TIME + 2000.0);
    wait_for_window(2.0e6, ok, value, unanswered, crossings);
    $display("  settled %0.2f us after the write, %0d reads unanswered, %0d answered while moving",
             ($realtime - start) / 1000.0, unanswered, crossings);
    check(ok && value == setting(6, 0, 0, 1),
          $sformatf("the port hunts from 74 through 126 and 2 to tap 6: %s", fields(value)));
    for (int i = 0; i < 20; i++) begin
      read_register(SCRATCH, value, ok);
      if (!ok) break;
      #5000.0;
    end
    settle(value, ok);
    check(ok && value == setting(6, 0, 0, 1), $sformatf("the port stays there: %s", fields(value)));
  endtask

  task automatic test_reset_during_hunt();
    realtime start;
    int      crossings;
    $display("rx_delay_test: receive reset during a hunt");
    write_and_settle(setting(60));
    write_register(RX_DELAY, setting(74, 0, 0, 1), ok);
    start = $realtime;
    #(14 * TAP_TIME + 10000.0);
    domain_reset(6'b010000);
    $display("  receive domain reset ended %0.2f us after the write", ($realtime - start) / 1000.0);
    wait_for_window(2.0e6, ok, value, unanswered, crossings);
    check(rx_resets == 2 && ok && value == setting(6, 0, 0, 1),
          $sformatf("the hunt goes on through a receive reset to tap 6: %s", fields(value)));
  endtask

  // The procedure of the interface chapter, with trials of one unit. The
  // model answers a read within 5 us, so the reads time out after 6 us
  // instead of 100 us, which lets 16 frames leave within one unit.
  localparam realtime READ_TIMEOUT = 6000.0;

  // A frame with a bad FCS that spans the last step of the move to the
  // trial tap stands for one that the step damaged, because the delay lines
  // of the model step cleanly. It has 16 operations (1.6 us at the pins) and
  // leaves the host when the delay line is one tap short of the trial tap,
  // so its verdict comes after the move has ended.
  realtime damaged_start, damaged_end, last_step;

  task automatic damage_last_step(input int base, input int tap);
    logic [63:0] reads [32];
    int unsigned frames;
    foreach (reads[i]) reads[i] = op_read(SCRATCH);
    wait (int'(dut.rx_io.pin[0].tap) == (tap > base ? tap - 1 : tap + 1));
    host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_EXECUTE, host.next_sequence[BAD], 16'd16, 16, reads);
    host.next_sequence[BAD]++;
    frames = host.frames_sent;
    host.send_payload(BAD, FRAME_BAD_FCS);
    fork
      begin
        wait (int'(dut.rx_io.pin[0].tap) == tap);
        last_step = $realtime;
      end
      begin
        wait (host.frames_sent != frames);
        damaged_start = host.last_frame_start;
        damaged_end = host.last_frame_end;
      end
    join
  endtask

  // Run a trial of one unit at a tap and return its RX_TRIAL counts. The
  // delay lines are compared with the trial tap early in the wait, and the
  // reads begin in the hold time.
  task automatic trial_at(input int base, input int tap, output logic [31:0] counts, output bit ok,
                          input bit damage = 0);
    logic [31:0] number, read_value;
    response_t   answer;
    int          frames;
    realtime     deadline, write_sent, write_back, sent, back;
    bit          answered, started;
    fork
      start_trial(setting(base, tap, 1, 0, 1), started, write_sent, write_back);
      if (damage) damage_last_step(base, tap);
    join
    wait_until(write_back + distance(tap, base) * TAP_TIME + 1000.0);
    void'(taps_at(tap, $sformatf("wait of a trial at tap %0d", tap)));
    wait_until(write_back + distance(tap, base) * TAP_TIME + TRIAL_WAIT + 1000.0);

    // reads until 16 frames have left the host
    frames = 0;
    while (frames < 16) begin
      clear_ops();
      ops[0] = op_read(SCRATCH);
      number = host.next_sequence[POLL];
      host.next_sequence[POLL]++;
      host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_EXECUTE, number, 16'd1, 1, ops);
      host.send_payload(POLL);
      frames++;
      host.wait_response(POLL, number, READ_TIMEOUT, answer, answered);
      while (!answered && frames < 16) begin
        host.resend(POLL);
        frames++;
        host.wait_response(POLL, number, READ_TIMEOUT, answer, answered);
      end
    end

    // the trial is over when bits 31 and 30 read clear
    deadline = $realtime + 1.0e6;
    do once(op_read(RX_DELAY), READ_TIMEOUT, answered, read_value, sent, back);
    while (!(answered && read_value[31:30] == 0) && $realtime < deadline);
    read_register(RX_TRIAL, counts, ok);
    ok = ok && started && answered;
  endtask

  task automatic calibrate(input int base, input int damaged, output int centre, output int first_good,
                           output int last_good, output bit contiguous);
    bit          good [32];
    logic [31:0] counts;
    int          run, best, best_start;
    for (int i = 0; i < 32; i++) begin
      trial_at(base, 4 * i, counts, ok, 4 * i == damaged);
      good[i] = ok && counts[31:16] == 0 && counts[15:0] >= 16;
    end

    // centre of the widest run of passing taps
    best = 0;
    best_start = 0;
    run = 0;
    first_good = -1;
    last_good = -1;
    for (int i = 0; i < 32; i++) begin
      run = good[i] ? run + 1 : 0;
      if (run > best) begin
        best = run;
        best_start = i - run + 1;
      end
      if (good[i]) begin
        if (first_good < 0) first_good = 4 * i;
        last_good = 4 * i;
      end
    end
    contiguous = 4 * (best - 1) == last_good - first_good;
    centre = 2 * (2 * best_start + best - 1);
    write_and_settle(setting(centre));
  endtask

  // With damage set, a frame damaged by the last step of the move arrives
  // late in the trial at the tap nearest the window centre. Counted, it
  // would split the passing taps there.
  task automatic test_calibration(input realtime delay, input int base, input bit damage = 0);
    int      first, last, centre, first_good, last_good, damaged;
    bit      contiguous;
    realtime window_centre;
    string   case_name;
    case_name = $sformatf("calibration with the clock %0.2f ns late", delay);
    if (damage) case_name = {case_name, " and a frame damaged by the last step of the move to the centre tap"};
    $display("rx_delay_test: %s", case_name);
    set_model(delay, 0);
    write_and_settle(setting(base));
    set_model(delay, 1);
    model_window(first, last);
    window_centre = (delay + (host.valid_before - host.valid_after) / 2.0) / 0.025;
    damaged = damage ? 4 * int'(window_centre / 4.0) : -1;
    damaged_end = 0.0;
    calibrate(base, damaged, centre, first_good, last_good, contiguous);
    $display("  passing taps %0d to %0d, calibrated tap %0d, model window %0d to %0d (centre %0.1f)",
             first_good, last_good, centre, first, last, window_centre);
    if (damage) begin
      $display("  damaged frame at tap %0d from %0.2f us before to %0.2f us after the last step", damaged,
               (last_step - damaged_start) / 1000.0, (damaged_end - last_step) / 1000.0);
      check(damaged_start < last_step && damaged_end > last_step && damaged_end < last_step + 2000.0,
            $sformatf("a frame with a bad FCS spans the last step of the move to tap %0d", damaged));
    end
    check(contiguous && first_good >= first && first_good - first < 4 && last_good <= last &&
          last - last_good < 4, "the passing taps are those inside the model's window");
    check(centre >= window_centre - 4.0 && centre <= window_centre + 4.0,
          $sformatf("calibration finds tap %0d, within 4 taps of the window centre", centre));
    settle(value, ok);
    check(ok && value == setting(centre), $sformatf("the link works at the calibrated tap: %s", fields(value)));
  endtask

  // The clock is 1.816 ns late, so the sample point lies 11 or 12 ps inside
  // the window at its first and last taps and 13 or 14 ps outside at their
  // neighbours.
  // An error of one tap moves one of the four outcomes.
  localparam realtime EDGE_DELAY = 1.816;

  task automatic test_window_edges();
    int          first, last, taps [4];
    logic [31:0] counts;
    realtime     offset, margin;
    bit          in_window, pass, fail;
    $display("rx_delay_test: trials next to the window edges");
    set_model(EDGE_DELAY, 0);
    write_and_settle(setting(70));
    set_model(EDGE_DELAY, 1);
    model_window(first, last);

    // nearest approach of a tap to either window edge
    margin = 1.0;
    for (int tap = 0; tap < 128; tap++) begin
      offset = host.rxc_delay - 0.025 * tap;
      if (distance_time(offset, -host.valid_before) < margin) margin = distance_time(offset, -host.valid_before);
      if (distance_time(offset, host.valid_after) < margin) margin = distance_time(offset, host.valid_after);
    end
    $display("  model window taps %0d to %0d, every tap at least %0.1f ps from a window edge", first, last,
             margin * 1000.0);
    check(first > 0 && last < 127 && margin >= 0.010, "the window lies inside the range, its edges clear of the taps");

    taps = '{first - 1, first, last, last + 1};
    foreach (taps[i]) begin
      trial_at(70, taps[i], counts, ok);
      in_window = model_inside(taps[i]);
      pass = ok && counts[31:16] == 0 && counts[15:0] >= 16;
      fail = ok && counts[15:0] == 0 && counts[31:16] > 0;
      check(in_window ? pass : fail, $sformatf("a trial at tap %0d %s (%0d good, %0d bad)", taps[i],
                                            in_window ? "inside the window passes" : "outside the window fails",
                                            counts[15:0], counts[31:16]));
    end
    settle(value, ok);
    check(ok && value == setting(70, last + 1, 1), $sformatf("the tap is back at 70: %s", fields(value)));
    set_model(1.91, 1);
  endtask

  task automatic test_hunting_off_and_button();
    $display("rx_delay_test: hunting off outside the window");
    write_register(RX_DELAY, setting(40), ok);
    check(ok, "a write of tap 40 with hunting off is answered");
    #(90 * TAP_TIME);
    check(taps_at(40, "write of tap 40 without a link"), "the five delay lines sit at tap 40");
    wait_for_link(400000.0, ok, sent, unanswered);
    check(!ok && unanswered > 50, $sformatf("%0d reads in 400 us get no response, the tap stays outside",
                                            unanswered));

    $display("rx_delay_test: button reset");
    set_model(1.91, 1);
    full_reset();
    read_register(RX_DELAY, value, ok);
    check(ok && value == 32'h2000_004A, $sformatf("the button returns RX_DELAY to 0x2000004A (%h)", value));
    check(taps_at(74, "button reset"), "the button returns the five delay lines to tap 74");
    read_register(RX_TRIAL, value, ok);
    check(ok && value == 0, $sformatf("and RX_TRIAL to 0 (%h)", value));
  endtask

  // Review finding T6. A host without an ARP entry for the port sends only
  // ARP requests, about one a second, and a port that had to hunt would need
  // up to 256 of them. The test sends one every 50 us instead, which keeps
  // the order of the frames but not their spacing, and expects the first to
  // be answered at the reset tap, after power-on and after a receive reset.
  // The model's window is narrowed to the one that the five pins share
  // (0.545 ns before and 0.653 ns after the edge), and RXC comes as late as
  // the least and greatest clock delays of the clock chapter allow, routed
  // 0.550 ns plus 1.0 ns and 0.574 ns plus 2.0 ns, less 0.150 ns of data
  // route, and in the middle.
  localparam realtime ARP_INTERVAL = 50000.0;
  localparam int ARP_LIMIT = 300;
  localparam logic [31:0] RESET_SETTING = 32'h2000_004A;
  localparam realtime INSERTION_DELAYS [3] = '{1.400, 1.910, 2.424};
  localparam realtime SHARED_BEFORE = 0.545, SHARED_AFTER = 0.653;

  task automatic arp_until_answered(output int requests, output bit replied);
    logic [47:0] mac;
    realtime     timeout;
    timeout = host.response_timeout;
    host.response_timeout = ARP_INTERVAL;
    requests = 0;
    do begin
      host.arp_request(FIRST, host.device_ip, mac, replied);
      requests++;
    end while (!replied && requests < ARP_LIMIT);
    host.response_timeout = timeout;
  endtask

  task automatic first_frame_after(input string reset_name, input realtime delay);
    int          requests;
    bit          replied;
    logic [31:0] read_value;
    realtime     read_sent, read_back;
    string       where;
    where = $sformatf("after %s with RXC %0.2f ns late", reset_name, delay);
    arp_until_answered(requests, replied);
    check(replied && requests == 1, $sformatf("%s the first ARP request is answered (%0d sent, the last %0s)",
                                              where, requests, replied ? "answered" : "not answered"));
    once(op_read(ID), 20000.0, answered, read_value, read_sent, read_back);
    check(answered && read_value == 32'h4441_5631,
          $sformatf("%s the first register request after the ARP reply is answered", where));
    read_register(RX_DELAY, read_value, ok);
    check(ok && read_value == RESET_SETTING,
          $sformatf("%s the port is still at the reset tap with hunting on: %s", where, fields(read_value)));
  endtask

  task automatic test_first_frame();
    logic [31:0] drops;
    realtime     usual_before, usual_after;
    usual_before = host.valid_before;
    usual_after = host.valid_after;
    host.valid_before = SHARED_BEFORE;
    host.valid_after = SHARED_AFTER;
    foreach (INSERTION_DELAYS[i]) begin
      $display("rx_delay_test: a host without an ARP entry, RXC %0.2f ns late", INSERTION_DELAYS[i]);
      set_model(INSERTION_DELAYS[i], 1);
      full_reset();
      first_frame_after("power-on", INSERTION_DELAYS[i]);
      read_register(NET_RX_DROPS, drops, ok);
      check(ok && drops == 0, $sformatf("no frame is dropped after power-on (NET_RX_DROPS %0d)", drops));
      domain_reset(6'b010000);
      first_frame_after("a receive reset", INSERTION_DELAYS[i]);
    end
    host.valid_before = usual_before;
    host.valid_after = usual_after;
  endtask

  // Each section runs in its own process, which keeps every generated
  // coroutine small enough to compile quickly.
  int phase = 0;

  initial begin
    test_reset_value();
    test_window_edges();
    phase = 1;
  end

  initial begin
    wait (phase == 1);
    test_fields();
    test_moves();
    phase = 2;
  end

  initial begin
    wait (phase == 2);
    test_trials_inside();
    test_trial_outside();
    phase = 3;
  end

  initial begin
    wait (phase == 3);
    test_write_during_trial();
    phase = 4;
  end

  initial begin
    wait (phase == 4);
    test_reset_during_trial();
    phase = 5;
  end

  initial begin
    wait (phase == 5);
    test_hunting_counts();
    phase = 6;
  end

  initial begin
    wait (phase == 6);
    test_hunting_window();
    test_reset_during_hunt();
    test_frames_before_reset();
    phase = 7;
  end

  initial begin
    wait (phase == 7);
    test_calibration(1.153, 40);
    test_calibration(2.353, 100);
    phase = 8;
  end

  initial begin
    wait (phase == 8);
    test_calibration(1.153, 40, 1);
    phase = 9;
  end

  initial begin
    wait (phase == 9);
    test_first_frame();
    phase = 10;
  end

  initial begin
    wait (phase == 10);
    test_hunting_off_and_button();
    check(iso_timeouts == 0, "every isolation request is acknowledged and released");
    check(tap_compares > 100 && tap_mismatches == 0,
          $sformatf("the delay lines sat at the reported tap in %0d of %0d comparisons",
                    tap_compares - tap_mismatches, tap_compares));
    phase = 11;
  end

  initial begin
    wait (phase == 11);
    conclude();
  end

  task automatic conclude();
    $display("rx_delay_test: %0.2f ms simulated", $realtime / 1.0e6);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

  initial begin
    #(TIME_LIMIT);
    failed++;
    $display("FAIL time-out after %0.1f ms", TIME_LIMIT / 1.0e6);
    conclude();
  end

endmodule
