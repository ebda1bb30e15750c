// Reset controller sequencing and isolation time-out
`timescale 1ns/1ps

module reset_control_test;

  localparam int VIN = 0, VOUT = 1, SDRAM = 2, CORE = 3, RX = 4, TX = 5, NONE = 6;
  localparam int LIMIT = 64;
  localparam int ACKS = 6;

  // acknowledge k answers RESET_OF[k] and is driven from LIVE_OF[k]
  localparam int RESET_OF [ACKS] = '{CORE, VOUT, SDRAM, CORE, TX, VIN};
  localparam int LIVE_OF  [ACKS] = '{VOUT, CORE, CORE, SDRAM, NONE, CORE};

  function automatic logic [3*ACKS-1:0] pack(input int table_in [ACKS]);
    logic [3*ACKS-1:0] packed_table;
    for (int k = 0; k < ACKS; k++) packed_table[3*k +: 3] = 3'(table_in[k]);
    return packed_table;
  endfunction

  // clocks, each of which can be stopped
  logic clk_ref = 0, vin_pin = 0;
  logic [5:0] domain_clk = '0;
  bit   [5:0] stopped = '0;
  real  half [6] = '{6.7, 6.7, 4.0, 10.0, 4.0, 4.0};

  always #20.0 clk_ref = ~clk_ref;
  always #6.7 vin_pin = ~vin_pin;

  for (genvar d = 0; d < 6; d++) begin : clocks
    always #(half[d]) if (!stopped[d]) domain_clk[d] = ~domain_clk[d];
  end

  logic       button_n = 0, soft_valid = 0;
  logic [5:0] soft_mask = '0;
  wire        rst_ref, vin_present, rx_present, vin_lost;
  wire  [5:0] domain_rst, iso_req;
  wire  [7:0] iso_timeouts;
  logic [ACKS-1:0] iso_ack;

  reset_control #(
    .HOLD_CYCLES    (16),
    .PULSE_CYCLES   (16),
    .STOP_CYCLES    (16),
    .RETURN_EDGES   (16),
    .ISOLATE_CYCLES (LIMIT),
    .ACKS           (ACKS),
    .ACK_RESET      (pack(RESET_OF)),
    .ACK_LIVE       (pack(LIVE_OF))
  ) dut (
    .clk_ref, .button_n, .pll_lock(1'b1), .vin_lock(1'b1), .rst_ref,
    .domain_clk, .domain_rst, .soft_valid, .soft_mask,
    .iso_req, .iso_ack, .iso_timeouts,
    .vin_clk_pin(vin_pin), .vin_present, .rx_present, .vin_lost);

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

  // Model each live side: it answers the request three of its own cycles
  // later, drops the answer in its own reset, and freezes when its clock
  // stops. The host-like side answers from clk_ref and can be silenced.
  bit [ACKS-1:0] silent = '0;

  for (genvar k = 0; k < ACKS; k++) begin : sides
    if (LIVE_OF[k] == NONE) begin : host
      always @(posedge clk_ref) iso_ack[k] <= iso_req[RESET_OF[k]] && !silent[k];
    end else begin : crossing
      logic [2:0] seen;
      always @(posedge domain_clk[LIVE_OF[k]] or posedge domain_rst[LIVE_OF[k]])
        if (domain_rst[LIVE_OF[k]]) begin
          seen       <= '0;
          iso_ack[k] <= 1'b0;
        end else begin
          seen       <= {seen[1:0], iso_req[RESET_OF[k]] && !silent[k]};
          iso_ack[k] <= seen[2];
        end
    end
  end

  // A domain reset may rise only when every answer for the domain is in, or
  // its live side is in reset, or a wait expired since the request rose.
  int unsigned early_resets = 0, vin_lost_pulses = 0;
  int unsigned timeouts_at_request [6];
  bit          running = 0;

  for (genvar d = 0; d < 6; d++) begin : watch
    always @(posedge iso_req[d]) timeouts_at_request[d] = iso_timeouts;

    always @(posedge domain_rst[d])
      if (running) begin
        bit answered;
        answered = 1;
        for (int k = 0; k < ACKS; k++)
          if (RESET_OF[k] == d && !iso_ack[k] && !(LIVE_OF[k] != NONE && domain_rst[LIVE_OF[k] % 6]))
            answered = 0;
        if (!answered && iso_timeouts == timeouts_at_request[d]) begin
          early_resets++;
          $display("  domain %0d reset before its answers at %0.1f ns", d, $realtime);
        end
      end
  end

  always @(posedge clk_ref) if (vin_lost) vin_lost_pulses++;

  task automatic soft_reset(input logic [5:0] mask);
    @(posedge clk_ref);
    soft_valid <= 1;
    soft_mask  <= mask;
    @(posedge clk_ref);
    soft_valid <= 0;
    soft_mask  <= '0;
  endtask

  // wait for a domain reset to rise and fall, at most the given time
  task automatic wait_reset(input int d, input realtime limit, output realtime rose,
                            output realtime fell);
    realtime start;
    start = $realtime;
    wait (domain_rst[d] || $realtime - start > limit);
    rose = $realtime - start;
    wait (!domain_rst[d] || $realtime - start > limit);
    fell = $realtime - start;
  endtask

  realtime rose, fell, lone_hold;
  int unsigned timeouts, saturated;

  // edges of the requests, the resets and the count since clear_edges
  int unsigned request_rises [6], reset_rises [6];
  realtime     request_rise_time [6], reset_rise_time [6], reset_fall_time [6];
  realtime     edges_from = 0.0;
  int unsigned late_opens = 0, count_steps = 0;

  function automatic void clear_edges();
    for (int d = 0; d < 6; d++) begin
      request_rises[d] = 0;
      reset_rises[d] = 0;
    end
    late_opens = 0;
    count_steps = 0;
    edges_from = $realtime;
  endfunction

  for (genvar d = 0; d < 6; d++) begin : edges
    always @(posedge iso_req[d]) begin
      request_rises[d]++;
      request_rise_time[d] = $realtime;
    end
    always @(negedge iso_req[d]) if (domain_rst[d]) late_opens++;
    always @(posedge domain_rst[d]) begin
      reset_rises[d]++;
      reset_rise_time[d] = $realtime;
    end
    always @(negedge domain_rst[d]) reset_fall_time[d] = $realtime;
  end

  always @(iso_timeouts) count_steps++;

  // reset video in and SDRAM together while their core sides stay silent
  task automatic double_expiry();
    realtime start;
    start = $realtime;
    soft_reset((6'(1) << VIN) | (6'(1) << SDRAM));
    wait (iso_req[VIN] || $realtime - start > 100000.0);
    wait (iso_req == '0 && domain_rst == '0 || $realtime - start > 100000.0);
  endtask

  initial begin
    $display("reset_control_test: power-on");
    #200;
    button_n = 1;
    wait (iso_req == '0 || $realtime > 50000.0);
    check(iso_req == '0 && domain_rst == '0, "every domain leaves reset and reopens after power-on");
    running = 1;

    $display("reset_control_test: core reset with every side answering");
    timeouts = iso_timeouts;
    soft_reset(6'(1) << CORE);
    wait_reset(CORE, 20000.0, rose, fell);
    check(fell < 20000.0 && fell - rose >= 16 * 40.0,
          $sformatf("the core reset is held %0.0f ns, at least 16 reference cycles", fell - rose));
    check(domain_rst[VOUT:VIN] == '0 && !domain_rst[SDRAM],
          "no other domain is reset with the core");
    wait (iso_req == '0);

    $display("reset_control_test: video-out clock stopped during a core reset");
    stopped[VOUT] = 1;
    soft_reset(6'(1) << CORE);
    wait_reset(CORE, 4 * LIMIT * 40.0, rose, fell);
    check(rose > LIMIT * 40.0 && rose < (LIMIT + 40) * 40.0,
          $sformatf("the core reset comes %0.0f ns after its request, after one time-out", rose));
    check(domain_rst[VOUT], "the silent video-out domain is reset and held");
    check(iso_timeouts == timeouts + 1, "one expiry is counted");

    $display("reset_control_test: second core reset with the video-out clock still stopped");
    wait (!iso_req[CORE]);
    timeouts = iso_timeouts;
    soft_reset(6'(1) << CORE);
    wait_reset(CORE, 4 * LIMIT * 40.0, rose, fell);
    check(rose < 40 * 40.0,
          $sformatf("the second core reset comes %0.0f ns after its request, without a time-out", rose));
    check(iso_timeouts == timeouts, "no expiry is counted for the held video-out domain");
    check(domain_rst[VOUT], "the video-out domain stays in reset");
    #2000;
    stopped[VOUT] = 0;
    wait (iso_req == '0 || $realtime > 200000.0);
    check(iso_req == '0 && !domain_rst[VOUT], "the video-out domain leaves reset when its clock returns");

    $display("reset_control_test: transmit reset with a silent host side");
    timeouts = iso_timeouts;
    silent[4] = 1;
    soft_reset(6'(1) << TX);
    wait_reset(TX, 4 * LIMIT * 40.0, rose, fell);
    check(rose > 2 * LIMIT * 40.0 && rose < (2 * LIMIT + 40) * 40.0,
          $sformatf("the transmit reset goes on %0.0f ns after its request, after two time-outs",
                    rose));
    check(iso_timeouts == timeouts + 2, "both expiries are counted");
    check(domain_rst[CORE:VIN] == '0, "no other domain is reset for the silent host side");
    silent[4] = 0;
    wait (iso_req == '0);

    $display("reset_control_test: answer left high by a stopped core clock");
    timeouts = iso_timeouts;
    soft_reset(6'(1) << SDRAM);
    wait (iso_ack[2]);
    stopped[CORE] = 1;
    wait_reset(SDRAM, 20000.0, rose, fell);
    wait (iso_req[SDRAM] == 0);
    #1000;
    check(iso_ack[2], "the stopped core side still answers the last SDRAM reset");
    soft_reset(6'(1) << SDRAM);
    wait_reset(SDRAM, 4 * LIMIT * 40.0, rose, fell);
    check(rose > LIMIT * 40.0 && rose < (LIMIT + 40) * 40.0,
          $sformatf("the next SDRAM reset starts %0.0f ns after its request, after one time-out",
                    rose));
    check(domain_rst[CORE], "the core, whose answer stayed high, is reset and held");
    #2000;
    stopped[CORE] = 0;
    wait (iso_req == '0 || $realtime > 400000.0);
    check(iso_req == '0 && domain_rst == '0, "every domain runs again once the core clock returns");

    $display("reset_control_test: video-in reset");
    vin_lost_pulses = 0;
    soft_reset(6'(1) << VIN);
    wait_reset(VIN, 20000.0, rose, fell);
    #2000;
    check(vin_lost_pulses == 1, $sformatf("one video-in loss is reported (%0d)", vin_lost_pulses));

    $display("reset_control_test: SOFT_RESET with three bits set (C33)");
    timeouts = iso_timeouts;
    clear_edges();
    soft_reset((6'(1) << CORE) | (6'(1) << SDRAM) | (6'(1) << VOUT));
    wait (iso_req[CORE] || $realtime - edges_from > 40000.0);
    wait (iso_req == '0 && domain_rst == '0 || $realtime - edges_from > 40000.0);
    #2000;
    check(request_rises[CORE] == 1 && request_rises[SDRAM] == 1 && request_rises[VOUT] == 1 &&
          request_rise_time[CORE] == request_rise_time[SDRAM] &&
          request_rise_time[CORE] == request_rise_time[VOUT],
          "C33: the three isolation requests rise once each, in one reference cycle");
    check(reset_rises[CORE] == 1 && reset_rises[SDRAM] == 1 && reset_rises[VOUT] == 1 &&
          reset_rises[VIN] == 0 && reset_rises[RX] == 0 && reset_rises[TX] == 0,
          "C33: each of the three domains is reset once and no other domain is reset");
    check(late_opens == 0 && iso_timeouts == timeouts,
          "C33: each request falls only after its domain has left reset, with no expiry");

    $display("reset_control_test: soft reset of a domain already in its sequence (C34)");
    clear_edges();
    soft_reset(6'(1) << CORE);
    wait_reset(CORE, 20000.0, rose, fell);
    lone_hold = fell - rose;
    wait (iso_req == '0);
    #2000;
    clear_edges();
    fork
      soft_reset(6'(1) << CORE);
      begin
        wait (iso_req[CORE]);
        @(posedge clk_ref);
        soft_reset(6'(1) << CORE);
      end
      begin
        wait (domain_rst[CORE]);
        repeat (4) @(posedge clk_ref);
        soft_reset(6'(1) << CORE);
      end
    join
    wait (iso_req == '0 && domain_rst == '0 || $realtime - edges_from > 40000.0);
    #(4 * LIMIT * 40.0);
    check(request_rises[CORE] == 1 && reset_rises[CORE] == 1,
          $sformatf("C34: requests during the isolation and the hold add no reset (%0d requests, %0d resets)",
                    request_rises[CORE], reset_rises[CORE]));
    check(reset_fall_time[CORE] - reset_rise_time[CORE] < lone_hold + 3 * 40.0,
          $sformatf("C34: the core leaves reset once the running sequence ends (%0.0f ns, alone %0.0f ns)",
                    reset_fall_time[CORE] - reset_rise_time[CORE], lone_hold));

    $display("reset_control_test: two isolation waits expiring in one cycle (U12)");
    clear_edges();
    timeouts = iso_timeouts;
    silent[2] = 1;
    silent[5] = 1;
    soft_reset((6'(1) << VIN) | (6'(1) << SDRAM));
    wait (iso_req[VIN] || $realtime - edges_from > 100000.0);
    wait (iso_req == '0 && domain_rst == '0 || $realtime - edges_from > 100000.0);
    check(request_rise_time[VIN] == request_rise_time[SDRAM] && reset_rises[VIN] == 1 &&
          reset_rises[SDRAM] == 1, "U12: both waits start in one cycle and both domains are reset");
    check(iso_timeouts == timeouts + 2 && count_steps == 1,
          $sformatf("U12: ISO_TIMEOUTS rises by 2 in one step (%0d to %0d in %0d steps)", timeouts,
                    iso_timeouts, count_steps));

    // climb to 254 with pairs and single expiries, then saturate
    for (int pair = 0; pair < 130 && iso_timeouts < 8'd253; pair++) begin
      timeouts = iso_timeouts;
      double_expiry();
      if (iso_timeouts == timeouts) break;
    end
    if (iso_timeouts == 8'd253) begin
      soft_reset(6'(1) << VIN);
      wait (iso_timeouts != 8'd253 || $realtime - edges_from > 100000.0);
      wait (iso_req == '0 && domain_rst == '0 || $realtime - edges_from > 100000.0);
    end
    timeouts = iso_timeouts;
    double_expiry();
    saturated = iso_timeouts;
    double_expiry();
    check(timeouts == 254 && saturated == 255 && iso_timeouts == 255,
          $sformatf("U12: a pair of expiries at 254 saturates at 255 and stays there (%0d, %0d, %0d)",
                    timeouts, saturated, iso_timeouts));
    silent[2] = 0;
    silent[5] = 0;
    wait (iso_req == '0);

    check(early_resets == 0, "no domain is reset before its answers are in or a wait expires");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // time-out
  initial begin
    #5ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
