// RGMII host model in loopback
`timescale 1ns/1ps

module rgmii_host_model_test;
  import rgmii_host_pkg::*;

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

  wire       rgmii_rxc, rgmii_rx_ctl;
  wire [3:0] rgmii_rxd;
  logic      loop_txc = 0;
  wire       phy_mdio;
  logic      phy_mdc = 0, phy_rst_n = 0, mdio_out = 1, mdio_oe = 0;

  assign phy_mdio = mdio_oe ? mdio_out : 1'bz;

  // Delay the clock at the pins by three quarters of a period, so the
  // centred receive data look like edge-aligned transmit data to the model's
  // own sampler.
  always @(posedge host.pin_rxc) begin
    #6.0;
    loop_txc = 1;
  end

  always @(negedge host.pin_rxc) begin
    #6.0;
    loop_txc = 0;
  end

  rgmii_host_model host (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .rgmii_txc(loop_txc), .rgmii_tx_ctl(rgmii_rx_ctl), .rgmii_txd(rgmii_rxd),
    .phy_mdc, .phy_mdio, .phy_rst_n);

  // ---------------------------------------------------------------------
  // Device stand-in

  // Answers every register request with read data of three times the
  // address, and ignores the first copy of one chosen sequence.
  logic [31:0] ignore_sequence = 32'hFFFF_FFFF;
  int unsigned requests_seen = 0, requests_ignored = 0;
  byte unsigned seen [$];

  function automatic logic [15:0] seen16(input int i);
    return {seen[i], seen[i + 1]};
  endfunction

  function automatic logic [31:0] seen32(input int i);
    return {seen16(i), seen16(i + 2)};
  endfunction

  always @(host.good_frames) begin
    logic [47:0] mac;
    logic [31:0] ip, sequence_number, data;
    logic [15:0] port, count, flags, address;
    seen = host.last_frame;
    if (host.rx_error || seen.size() < 60) seen.delete();

    // ARP request for the device
    if (seen.size() != 0 && seen16(12) == 16'h0806 && seen16(20) == 16'd1 && seen32(38) == host.device_ip) begin
      mac = {seen16(22), seen32(24)};
      host.build_arp_frame(16'd2, mac, host.device_mac, host.device_ip, mac, seen32(28));
      host.queue_frame();
    end

    // register request
    if (seen.size() != 0 && seen16(12) == 16'h0800 && seen32(30) == host.device_ip && seen16(36) == REGISTER_PORT) begin
      requests_seen++;
      mac = {seen16(6), seen32(8)};
      ip = seen32(26);
      port = seen16(34);
      sequence_number = seen32(46);
      count = seen16(50);
      if (sequence_number == ignore_sequence) begin
        ignore_sequence = 32'hFFFF_FFFF;
        requests_ignored++;
      end else begin
        host.payload.delete();
        host.put16(host.payload, REGISTER_MAGIC);
        host.put8(host.payload, 8'd1);
        host.put8(host.payload, seen[45] + 8'h80);
        host.put32(host.payload, sequence_number);
        host.put16(host.payload, count);
        host.put16(host.payload, 16'd0);
        for (int i = 0; i < int'(count); i++) begin
          flags = seen16(54 + 8*i);
          address = seen16(56 + 8*i);
          data = flags[0] ? 32'h0 : 32'(address) * 3;
          host.put16(host.payload, flags);
          host.put16(host.payload, address);
          host.put32(host.payload, data);
        end
        host.build_udp_frame(mac, host.device_mac, host.device_ip, ip, REGISTER_PORT, port,
                             FRAME_GOOD);
        host.queue_frame();
      end
    end
  end

  // send stream words to a client as the device would
  task automatic send_datagram(input int client, input logic [31:0] sequence_number,
                               input logic [63:0] words [$]);
    host.payload.delete();
    host.put16(host.payload, STREAM_MAGIC);
    host.put16(host.payload, 16'(words.size()));
    host.put32(host.payload, sequence_number);
    foreach (words[i]) begin
      host.put32(host.payload, words[i][63:32]);
      host.put32(host.payload, words[i][31:0]);
    end
    host.build_udp_frame(host.client_mac[client], host.device_mac, host.device_ip,
                         host.client_ip[client], STREAM_PORT, host.client_port[client], FRAME_GOOD);
    host.queue_frame();
  endtask

  // ---------------------------------------------------------------------
  // Pin timing

  realtime last_edge = 0.0, last_change = 0.0, rxc_lag = 0.0;
  realtime shortest_lead = 1.0e9, shortest_lag = 1.0e9;
  int unsigned timing_errors = 0, rxc_edges = 0;
  int unsigned window_edges = 0, scrambled_edges = 0;

  always @(posedge rgmii_rxc) rxc_edges++;

  // With the window on, the last change before an edge and the first after
  // it mark the window.
  always @(host.pin_rxc) begin
    if (host.running && !host.window_enable && $realtime - last_change < 1.9) timing_errors++;
    if (host.running && host.window_enable && $realtime - last_change < shortest_lead)
      shortest_lead = $realtime - last_change;
    last_edge = $realtime;
  end

  always @(rgmii_rxd or rgmii_rx_ctl) begin
    if (host.running && !host.window_enable && $realtime - last_edge < 1.9) timing_errors++;
    if (host.running && host.window_enable && $realtime - last_edge < shortest_lag)
      shortest_lag = $realtime - last_edge;
    last_change = $realtime;
  end

  // pin changes while no frame is on the pins
  bit          watch_idle = 0;
  int unsigned idle_changes = 0;

  always @(rgmii_rxd or rgmii_rx_ctl)
    if (watch_idle && host.pin_frame.size() == 0 && host.tx_lengths.size() == 0) idle_changes++;

  // lag of RXC behind the pins
  always @(rgmii_rxc) rxc_lag = $realtime - last_edge;

  // pins 1 ns after an edge inside a frame, against the value at the edge
  always @(host.pin_rxc) begin
    logic [4:0] at_edge;
    bit         in_frame;
    at_edge = {rgmii_rx_ctl, rgmii_rxd};
    in_frame = host.pin_frame.size() != 0;
    #1.0;
    if (host.window_enable && host.running && in_frame) begin
      window_edges++;
      if ({rgmii_rx_ctl, rgmii_rxd} != at_edge) scrambled_edges++;
    end
  end

  // ---------------------------------------------------------------------
  // MDIO master

  // one MDC cycle of 640 ns, changing MDIO at the falling edge and sampling
  // just before the rising edge
  task automatic mdc_cycle(input bit drive, input logic value, output logic sampled,
                           input realtime setup = 320.0);
    phy_mdc = 0;
    if (setup >= 10.0) begin
      #(320.0 - setup);
      mdio_oe = drive;
      mdio_out = value;
      #(setup - 10.0);
      sampled = phy_mdio;
      #10.0;
    end else begin
      #310.0;
      sampled = phy_mdio;
      #(10.0 - setup);
      mdio_oe = drive;
      mdio_out = value;
      #(setup);
    end
    phy_mdc = 1;
    #320.0;
  endtask

  task automatic mdio_frame(input bit write, input logic [4:0] phy, input logic [4:0] register_number,
                            input logic [15:0] data, output logic [15:0] read_data,
                            output bit turnaround_ok, input realtime setup = 320.0);
    logic [31:0] header;
    logic        sampled;
    header = {2'b01, write ? 2'b01 : 2'b10, phy, register_number, write ? 2'b10 : 2'b00, data};
    read_data = '0;
    turnaround_ok = 1;
    repeat (32) mdc_cycle(1, 1'b1, sampled);
    for (int i = 31; i >= 0; i--) begin
      if (write || i >= 18) begin
        mdc_cycle(1, header[i], sampled, setup);
      end else begin
        mdc_cycle(0, 1'b1, sampled);
        if (i == 16 && sampled !== 1'b0) turnaround_ok = 0;
        if (i < 16) read_data[i] = sampled;
      end
    end
    mdc_cycle(0, 1'b1, sampled);
    mdio_oe = 0;
  endtask

  // ---------------------------------------------------------------------
  // Test

  logic [7:0] arp_frame [60] = '{
    8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'hff, 8'h02, 8'ha0, 8'h00, 8'h00, 8'h00, 8'h01,
    8'h08, 8'h06, 8'h00, 8'h01, 8'h08, 8'h00, 8'h06, 8'h04, 8'h00, 8'h01,
    8'h02, 8'ha0, 8'h00, 8'h00, 8'h00, 8'h01, 8'hc0, 8'ha8, 8'h0a, 8'h64,
    8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'hc0, 8'ha8, 8'h0a, 8'h32,
    8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
    8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};

  initial begin
    logic [31:0] crc, data;
    logic [15:0] flags, read_data;
    logic [47:0] mac;
    logic [63:0] ops [32];
    logic [63:0] words [$];
    logic [63:0] word;
    response_t   response;
    bit          ok, same, turnaround_ok;
    int unsigned earlier, count;
    realtime     start;
    string       text;

    #100.0;
    timing_errors = 0;
    $display("rgmii_host_model_test: CRC");
    text = "123456789";
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < text.len(); i++) crc = crc32_byte(crc, text[i]);
    check(~crc == 32'hCBF4_3926, "CRC-32 of '123456789' is 0xCBF43926 (zlib.crc32)");

    $display("rgmii_host_model_test: ARP loopback");
    host.response_timeout = 20000.0;
    host.build_arp_frame(16'd1, 48'hFFFF_FFFF_FFFF, host.client_mac[0], host.client_ip[0], 48'h0,
                         host.device_ip);
    earlier = host.good_frames;
    host.queue_frame();
    wait (host.good_frames != earlier);
    same = host.last_frame.size() == 60;
    for (int i = 0; i < 60 && same; i++) same = host.last_frame[i] == arp_frame[i];
    check(same, "an ARP request is sent and received byte for byte");
    check({host.rx_frame[71], host.rx_frame[70], host.rx_frame[69], host.rx_frame[68]} ==
          32'h971D_B0AA, "its FCS on the pins equals zlib.crc32 of the frame, 0x971DB0AA");
    check(host.rx_frame.size() == 72 && host.rx_frame[6] == 8'h55 && host.rx_frame[7] == 8'hD5,
          "seven preamble bytes and the SFD lead the frame");
    #2000.0;
    host.arp_replies.delete();
    host.arp_request(4, host.device_ip, mac, ok);
    check(ok && mac == host.device_mac, "an ARP request is answered by the stand-in with its MAC");

    $display("rgmii_host_model_test: register requests");
    foreach (ops[i]) ops[i] = op_read(16'(4 * i));
    host.execute(0, 32, ops, response, ok);
    same = ok && response.status == 0 && response.count == 32 && response.opcode == 8'h81 &&
           response.length == 12 + 32 * 8;
    for (int i = 0; i < 32 && same; i++) same = result(response, i) == {16'h0, 16'(4 * i), 32'(12 * i)};
    check(same, "a request of 32 reads is answered with 32 results in order");
    host.write(2, 16'h0050, 32'h1234_5678, flags);
    check(flags == RESULT_WRITE, "a write is answered with the write flag");
    host.read(3, 16'h0050, data, flags);
    check(flags == 0 && data == 32'hF0, "a read from client 3 is answered to client 3");

    $display("rgmii_host_model_test: retries");
    ignore_sequence = host.next_sequence[4];
    host.read(4, 16'h0010, data, flags);
    check(flags == 0 && data == 32'h30 && host.attempts[4] == 2 && requests_ignored == 1,
          "a lost request is resent after the time-out and answered");
    host.drop_responses[5] = 1;
    host.read(5, 16'h0020, data, flags);
    check(flags == 0 && data == 32'h60 && host.attempts[5] == 2 && host.responses_dropped[5] == 1,
          "a dropped response makes the client resend the exact request");
    earlier = requests_seen;
    host.resend(5);
    host.resend(5);
    #30000.0;
    check(requests_seen == earlier + 2 && host.count_responses(5, host.next_sequence[5] - 1) == 2,
          "two exact copies reach the device and both responses are kept");
    host.flush_responses(5);
    check(host.count_responses(5, host.next_sequence[5] - 1) == 0, "responses can be flushed");

    $display("rgmii_host_model_test: frame faults");
    earlier = host.fcs_errors;
    foreach (ops[i]) ops[i] = op_read(16'h0);
    host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_EXECUTE, 32'd77, 16'd1, 1, ops);
    host.send_payload(0, FRAME_BAD_FCS);
    #20000.0;
    check(host.fcs_errors == earlier + 1 && host.count_responses(0, 77) == 0,
          "a frame with a bad FCS is flagged and not decoded");
    earlier = host.rx_er_frames;
    host.send_payload(0, FRAME_RX_ERROR);
    #20000.0;
    check(host.rx_er_frames == earlier + 1 && host.count_responses(0, 77) == 0,
          "a frame with RX_ER in its middle is flagged and not decoded");
    earlier = host.short_frames;
    host.send_payload(0, FRAME_RUNT);
    #2000.0;
    check(host.short_frames == earlier + 1, "a runt is flagged as a short frame");
    earlier = host.ip_errors;
    host.send_payload(0, FRAME_BAD_IP_CHECKSUM);
    #2000.0;
    check(host.ip_errors == earlier + 1, "a bad IPv4 header checksum is flagged");
    earlier = host.ip_errors;
    host.send_payload(0, FRAME_FRAGMENT);
    #2000.0;
    check(host.ip_errors == earlier + 1, "a fragment is flagged");
    earlier = host.long_frames;
    host.send_payload(0, FRAME_OVERSIZE);
    #20000.0;
    check(host.long_frames == earlier + 1, "an oversize frame is flagged");
    earlier = host.preamble_errors;
    host.send_payload(0, FRAME_NO_SFD);
    #2000.0;
    check(host.preamble_errors == earlier + 1 && host.rx_frame[7] == 8'h55,
          "a frame without SFD carries 0x55 in its place and is flagged");
    earlier = host.udp_errors;
    host.send_payload(0, FRAME_UDP_CHECKSUM);
    #2000.0;
    check(host.udp_errors == earlier + 1, "a non-zero UDP checksum is flagged");

    $display("rgmii_host_model_test: stream");
    words = {make_word(WORD_START, 4'hF, 0, 36'h1_0000_0007), make_word(WORD_FACE, 4'hF, 0, 36'hA)};
    send_datagram(1, 0, words);
    words = {make_word(WORD_FACE, 4'hF, 1, 36'hB)};
    send_datagram(1, 1, words);
    words = {make_word(WORD_TRACE_START, 4'hF, 0, 36'h12), make_word(WORD_TRACE, 4'h2, 0, 36'h9_8765_4321)};
    send_datagram(1, 0, words);
    words = {make_word(WORD_FACE, 4'hF, 2, 36'hC), make_word(WORD_END, 4'hF, 3, 36'h0)};
    send_datagram(1, 3, words);
    host.wait_idle();
    #2000.0;
    check(host.sequence_gaps[1][STREAM_FRAME] == 1 && host.sequence_gaps[1][STREAM_TRACE] == 0,
          "a missing datagram counts one sequence gap in its own stream");
    check(host.stream_size(1, STREAM_FRAME) == 5 && host.stream_size(1, STREAM_TRACE) == 2,
          "words are sorted into the frame and trace streams");
    same = 1;
    for (int i = 0; i < 5; i++) begin
      void'(host.pop_word(1, STREAM_FRAME, word));
      if (i == 0) same &= word_type(word) == WORD_START && word_data(word) == 36'h1_0000_0007;
      if (i >= 1 && i <= 3) same &= word_type(word) == WORD_FACE && word_index(word) == i - 1 &&
                                    word_lane(word) == 4'hF;
      if (i == 4) same &= word_type(word) == WORD_END && word_index(word) == 3;
    end
    void'(host.pop_word(1, STREAM_TRACE, word));
    void'(host.pop_word(1, STREAM_TRACE, word));
    same &= word_type(word) == WORD_TRACE && word_lane(word) == 4'h2 && word_data(word) == 36'h9_8765_4321;
    check(same, "stream words decode into type, lane, index and data in order");

    $display("rgmii_host_model_test: MDIO");
    #1000.0 phy_rst_n = 1;
    mdio_frame(0, 5'd1, 5'd2, 16'h0, read_data, turnaround_ok);
    check(turnaround_ok && read_data == host.phy_default(1, 2),
          "a clause 22 read returns the register with the PHY's turnaround zero");
    mdio_frame(1, 5'd1, 5'd4, 16'hBEEF, read_data, turnaround_ok);
    check(host.phy_registers[1][4] == 16'hBEEF && host.mdio_writes == 1, "a clause 22 write is stored");
    mdio_frame(0, 5'd1, 5'd4, 16'h0, read_data, turnaround_ok);
    check(read_data == 16'hBEEF && host.mdio_reads == 2, "the written value reads back");
    host.phy_present = 32'h2;
    mdio_frame(0, 5'd3, 5'd4, 16'h0, read_data, turnaround_ok);
    check(read_data == 16'hFFFF, "an absent PHY address reads as all ones");
    earlier = host.phy_resets;
    phy_rst_n = 0;
    #1000.0 phy_rst_n = 1;
    check(host.phy_registers[1][4] == host.phy_default(1, 4) && host.phy_resets == earlier + 1,
          "phy_rst_n low restores the register defaults");
    check(host.mdio_setup_errors == 0 && host.mdio_hold_errors == 0 && host.mdc_errors == 0 &&
          host.mdio_errors == 0, "no MDIO timing or frame error on a legal master");
    mdio_frame(1, 5'd1, 5'd4, 16'h5555, read_data, turnaround_ok, 5.0);
    check(host.mdio_setup_errors != 0, "a data change 5 ns before MDC rises is flagged");
    phy_mdc = 1;
    #100.0 phy_mdc = 0;
    #100.0 phy_mdc = 1;
    #100.0 phy_mdc = 0;
    check(host.mdc_errors != 0, "an MDC pulse of 100 ns is flagged");

    $display("rgmii_host_model_test: receive clock");
    check(timing_errors == 0, "receive data change at least 1.9 ns from every RXC edge at the pins");
    @(posedge rgmii_rxc);
    check(rxc_lag > 1.9095 && rxc_lag < 1.9105,
          $sformatf("RXC leaves the model %0.3f ns after the edge at the pins", rxc_lag));
    host.rxc_delay = 1.78;
    repeat (2) @(posedge rgmii_rxc);
    check(rxc_lag > 1.7795 && rxc_lag < 1.7805, $sformatf("a delay set to 1.78 ns gives %0.3f ns", rxc_lag));

    $display("rgmii_host_model_test: receive window");
    check(host.valid_before == 0.695 && host.valid_after == 0.803,
          "the window defaults to 0.695 ns before and 0.803 ns after the edge");
    host.window_enable = 1;
    #200.0;
    idle_changes = 0;
    watch_idle = 1;
    #2000.0;
    watch_idle = 0;
    check(idle_changes == 0 && rgmii_rx_ctl === 1'b0 && rgmii_rxd === 4'hD,
          $sformatf("between frames the pins hold RX_CTL low and RXD at 0xD (%0d changes in 2 us)", idle_changes));
    shortest_lead = 1.0e9;
    host.read(1, 16'h0024, data, flags);
    check(flags == 0 && shortest_lead > 0.6945 && shortest_lead < 0.6955,
          $sformatf("by default the pins hold from %0.3f ns before the edges", shortest_lead));

    // The loopback samples at the edge at the pins, so give it room after it.
    host.valid_before = 0.7;
    host.valid_after = 0.2;
    #100.0;
    shortest_lead = 1.0e9;
    shortest_lag = 1.0e9;
    window_edges = 0;
    scrambled_edges = 0;
    host.read(1, 16'h0024, data, flags);
    check(flags == 0 && data == 32'h6C, "requests go through a sampler at the pin edge with the window on");
    check(shortest_lead > 0.6995 && shortest_lead < 0.7005 && shortest_lag > 0.1995 && shortest_lag < 0.2005,
          $sformatf("a window set to 0.7 and 0.2 ns holds from %0.3f ns before to %0.3f ns after",
                    shortest_lead, shortest_lag));
    check(window_edges > 200 && scrambled_edges > window_edges * 9 / 10,
          $sformatf("outside the window the pins change after %0d of %0d edges in frames", scrambled_edges,
                    window_edges));
    host.valid_before = 0.3;
    host.valid_after = 0.9;
    #100.0;
    shortest_lead = 1.0e9;
    shortest_lag = 1.0e9;
    host.read(1, 16'h0024, data, flags);
    check(flags == 0 && shortest_lead > 0.2995 && shortest_lead < 0.3005 && shortest_lag > 0.8995 && shortest_lag < 0.9005,
          $sformatf("a window set to 0.3 and 0.9 ns holds from %0.3f ns before to %0.3f ns after",
                    shortest_lead, shortest_lag));
    host.valid_before = 0.695;
    host.valid_after = 0.803;
    host.window_enable = 0;
    host.rxc_delay = 1.91;
    #100.0;
    timing_errors = 0;
    #2000.0;
    check(timing_errors == 0, "with the window off the pins change only in the centre of the half periods");
    host.ppm = 100.0;
    @(posedge rgmii_rxc);
    start = $realtime;
    repeat (1000) @(posedge rgmii_rxc);
    check(($realtime - start) > 7999.19 && ($realtime - start) < 7999.21,
          $sformatf("1,000 RXC periods at +100 ppm take %0.3f ns", $realtime - start));
    host.running = 0;
    #100.0;
    count = rxc_edges;
    #1000.0;
    check(rxc_edges == count, "the receive clock stops with the cable");
    host.running = 1;
    #100.0;
    host.read(0, 16'h0008, data, flags);
    check(flags == 0 && data == 32'h18, "requests go through again after the clock returns");

    host.report();
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20.0e6;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
