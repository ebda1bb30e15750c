// Video-in capture into tiled source buffers
`timescale 1ns/1ps

module vin_capture_test;

  localparam int W = 128, H = 64, TW = 16, TH = 16, VACT = 72;
  localparam int TWW = TW / 2;

  wire        vin_clk, vin_de, vin_hsync, vin_vsync;
  wire [15:0] vin_data;
  logic       rst = 1;
  logic       buffer_valid = 0;
  logic [1:0] buffer_id = 0;
  wire        report_valid;
  wire [10:0] report_data;
  wire        cmd_valid, wr_valid;
  wire [23:0] cmd_addr;
  wire [6:0]  cmd_count;
  wire [8:0]  cmd_stride;
  wire [31:0] wr_data;
  logic       cmd_ready = 0, wr_ready = 0, wr_done = 0;

  video_source #(
    .W(W), .H(H), .H_ACTIVE(W), .H_FRONT(8), .H_SYNC(8), .H_BACK(112),
    .V_ACTIVE(VACT), .V_FRONT(4), .V_SYNC(4), .V_BACK(20)
  ) source (.vin_clk, .vin_data, .vin_de, .vin_hsync, .vin_vsync);

  vin_capture #(.W(W), .H(H), .TW(TW), .TH(TH), .VACT(VACT)) dut (
    .clk(vin_clk), .rst, .vin_data, .vin_de, .vin_vsync, .buffer_valid, .buffer_id,
    .report_valid, .report_ready(1'b1), .report_data,
    .cmd_valid, .cmd_ready, .cmd_addr, .cmd_count, .cmd_stride,
    .wr_valid, .wr_ready, .wr_data, .wr_done, .abort(1'b0));

  int passed = 0, failed = 0;
  int unsigned commands = 0, short_commands = 0, page_crossings = 0, reports = 0, complete = 0;
  int unsigned smallest = 1000;

  function automatic void check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  // memory behind the port, one word per address of the three source buffers
  logic [31:0] memory [3 * 24'h100000 / 64];
  int unsigned pending_address [$];
  int unsigned pending_commands [$];

  function automatic int unsigned slot(input int unsigned address);
    return (address >> 20) * (W * H / 2) + (address & 24'h0fffff);
  endfunction

  always @(posedge vin_clk) begin
    wr_done <= 0;
    cmd_ready <= $urandom_range(3) != 0;
    wr_ready <= $urandom_range(3) != 0;
    if (cmd_valid && cmd_ready) begin
      int unsigned first_page, last_page;
      commands++;
      if (cmd_count * 8 < 32) short_commands++;
      if (cmd_count * 8 < smallest) smallest = cmd_count * 8;
      first_page = cmd_addr >> 9;
      last_page = (cmd_addr + (cmd_count - 1) * cmd_stride + 7) >> 9;
      if (first_page != last_page) page_crossings++;
      for (int piece = 0; piece < cmd_count; piece++)
        for (int word = 0; word < 8; word++)
          pending_address.push_back(cmd_addr + piece * cmd_stride + word);
      pending_commands.push_back(cmd_count * 8);
    end
    if (wr_valid && wr_ready && pending_address.size() != 0) begin
      memory[slot(pending_address.pop_front())] = wr_data;
      pending_commands[0]--;
      if (pending_commands[0] == 0) begin
        void'(pending_commands.pop_front());
        wr_done <= 1;
      end
    end
    if (dut.frame_bad && reports < 3)
      $display("  frame marked bad at %0.1f us: fifo full %b, de %b, pixel %0d",
               $realtime / 1000.0, dut.fifo_full, dut.de_q, dut.pixel);
    if (report_valid) begin
      reports++;
      if (report_data[10]) complete++;
    end
  end

  // compare a captured buffer with the source frame in the tile layout
  function automatic int unsigned tile_errors(input int buffer);
    int unsigned errors = 0;
    for (int y = 0; y < H; y++)
      for (int wx = 0; wx < W / 2; wx++) begin
        int unsigned address;
        address = buffer * 24'h100000 + ((y / TH) * (W / TW) + wx / TWW) * TWW * TH
                  + (y % TH) * TWW + wx % TWW;
        if (memory[slot(address)] !== source.frame[y * W / 2 + wx]) errors++;
      end
    return errors;
  endfunction

  initial begin
    string file;
    if (!$value$plusargs("source=%s", file)) begin
      for (int i = 0; i < W * H / 2; i++) source.frame[i] = $urandom;
      $display("vin_capture_test: random source frame");
    end else source.load(file);
    source.ppm = 120.0;
    #300 rst = 0;
    @(posedge vin_clk);
    buffer_valid <= 1;
    buffer_id <= 2'd1;
    @(posedge vin_clk);
    buffer_valid <= 0;
    wait (complete >= 2 || $realtime > 4.0e6);
    check(complete >= 2, "frames are reported complete");
    check(tile_errors(1) == 0, $sformatf("buffer S1 holds the frame in the tile layout (%0d words wrong)",
                                         tile_errors(1)));
    check(short_commands == 0, $sformatf("every command writes at least 32 words of one line (smallest %0d)",
                                         smallest));
    check(page_crossings == 0, "no command leaves its page");

    $display("vin_capture_test: cable pull in mid-frame");
    #(100000.0);
    source.pull_cable(300000.0);
    rst = 1;
    #1000 rst = 0;
    begin
      int unsigned earlier;
      earlier = complete;
      wait (complete >= earlier + 1 || $realtime > 12.0e6);
      check(complete >= earlier + 1, "capture completes a frame after the clock returns and a reset");
    end
    $display("  %0d commands, %0d reports, %0d complete", commands, reports, complete);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
