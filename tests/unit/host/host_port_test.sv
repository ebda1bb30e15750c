// Host port unit test
`timescale 1ns/1ps

module host_port_test;
  import rgmii_host_pkg::*;

  localparam int W = 256, H = 128, FP = 32;
  localparam int FACE_WORDS = 6 * FP * FP / 2;
  localparam int SOURCE_WORDS = W * H / 2;
  localparam int TRACE_SAMPLES = 2048;
  localparam int MDIO_DIVIDER = 16;
  localparam logic [47:0] DEVICE_MAC = 48'h0244_4156_4954;
  localparam logic [31:0] DEVICE_IP = 32'hC0A8_0A32;
  localparam realtime TIME_LIMIT = 30.0e6;

  // the reset controller's wait for an acknowledge, 4,096 reference cycles
  localparam realtime ISOLATE_TIME = 163840.0;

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

  // The reference runs 50 ppm slow and the transmit clock is not locked to
  // it here, so every crossing sees a drifting phase.
  logic clk_ref = 0, clk_tx = 0, clk_core = 0, ctrl_en = 0;
  always #20.001 clk_ref = ~clk_ref;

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
  logic [7:0] expiry_count = 0;
  wire        soft_valid;
  wire  [5:0] soft_mask;

  wire        reg_valid, reg_write;
  wire [15:0] reg_addr;
  wire [31:0] reg_wdata;
  logic       reg_ready = 0, reg_rvalid = 0, reg_error = 0;
  logic [31:0] reg_rdata = 0;

  logic        core_readout_run = 0, core_readout_kind = 0, core_readout_cancel = 0;
  logic [1:0]  core_readout_buffer = 0;
  logic [31:0] core_readout_tag = 0;
  logic [3:0]  core_readout_cancel_reason = 0;
  wire         core_readout_end_toggle;
  wire [3:0]   core_readout_end_reason;
  wire [31:0]  core_readout_words;
  logic        trace_valid = 0;
  logic [63:0] trace_data = 0;
  wire         trace_ready;

  wire         host_cmd_valid, host_rd_ready;
  wire [23:0]  host_cmd_addr;
  wire [6:0]   host_cmd_count;
  wire [8:0]   host_cmd_stride;
  logic        host_cmd_ready = 0, host_rd_valid = 0, host_rd_last = 0, host_abort = 0;
  logic [31:0] host_rd_data = 0;

  host_port #(.W(W), .H(H), .FP(FP), .MDIO_DIVIDER(MDIO_DIVIDER)) dut (
    .clk_ref, .rst_ref, .clk_rx(rgmii_rxc), .rst_rx, .clk_tx, .rst_tx, .clk_core, .rst_core, .ctrl_en,
    .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .mdio_out, .mdio_oe, .mdio_in, .phy_rst_n,
    .reg_valid, .reg_ready, .reg_write, .reg_addr, .reg_wdata, .reg_rvalid, .reg_rdata, .reg_error,
    .core_readout_run, .core_readout_kind, .core_readout_buffer, .core_readout_tag,
    .core_readout_cancel, .core_readout_cancel_reason, .core_readout_end_toggle,
    .core_readout_end_reason, .core_readout_words, .trace_valid, .trace_ready, .trace_data,
    .host_cmd_valid, .host_cmd_ready, .host_cmd_addr, .host_cmd_count, .host_cmd_stride,
    .host_rd_valid, .host_rd_ready, .host_rd_data, .host_rd_last, .host_abort,
    .soft_valid, .soft_mask, .iso_req, .iso_ack, .iso_timeouts(expiry_count));

  // ---------------------------------------------------------------------
  // Reset controller

  int unsigned domain_resets [6];
  int unsigned iso_timeouts = 0;
  logic [5:0]  resetting = 0;
  realtime     reset_end_time [6];

  initial foreach (domain_resets[d]) domain_resets[d] = 0;

  function automatic void sdram_reset_start();
    abort_request = 1;
    sdram_closed = 1;
  endfunction

  // Isolate, reset for hold reference cycles and release, in the order of
  // the specification. Domains 0 to 2 have no logic here.
  task automatic domain_reset(input logic [5:0] mask, input int hold = 16);
    realtime deadline;
    resetting |= mask;
    @(posedge clk_ref);
    #0.5 iso_req = iso_req | mask;
    deadline = $realtime + ISOLATE_TIME;
    do @(posedge clk_ref); while ((iso_ack & mask) != mask && $realtime < deadline);
    if ((iso_ack & mask) != mask) begin
      iso_timeouts++;
      $display("  no isolation acknowledge for mask %b", mask);
    end
    #0.5;
    if (mask[2]) sdram_reset_start();
    if (mask[3]) rst_core = 1;
    if (mask[4]) rst_rx = 1;
    if (mask[5]) rst_tx = 1;
    repeat (hold) @(posedge clk_ref);

    // release each reset just after an edge of its own clock
    fork
      begin
        if (mask[3]) begin
          @(posedge clk_core);
          #0.5 rst_core = 0;
        end
      end
      begin
        if (mask[4]) begin
          wait (host.running);
          @(posedge rgmii_rxc);
          #0.5 rst_rx = 0;
        end
      end
      begin
        if (mask[5]) begin
          @(posedge clk_tx);
          #0.5 rst_tx = 0;
        end
      end
    join
    sdram_closed = 0;
    for (int d = 0; d < 6; d++)
      if (mask[d]) begin
        domain_resets[d]++;
        reset_end_time[d] = $realtime;
      end
    repeat (2) @(posedge clk_ref);
    #0.5 iso_req = iso_req & ~mask;
    deadline = $realtime + ISOLATE_TIME;
    do @(posedge clk_ref); while ((iso_ack & mask) != 0 && $realtime < deadline);
    if ((iso_ack & mask) != 0) begin
      iso_timeouts++;
      $display("  isolation acknowledge stays up for mask %b", mask);
    end
    resetting &= ~mask;
  endtask

  // soft resets, taken like the reset controller takes them
  int unsigned soft_pulses = 0;
  logic [5:0]  last_soft_mask = 0;
  realtime     last_soft_time = 0.0;
  logic        soft_previous = 0;
  logic [5:0]  soft_requests [$];

  always @(posedge clk_ref) begin
    if (soft_valid && !soft_previous) begin
      soft_pulses++;
      last_soft_mask = soft_mask;
      last_soft_time = $realtime;
    end
    soft_previous = soft_valid;
    if (soft_valid && !rst_ref && (soft_mask & ~resetting) != 0) begin
      soft_requests.push_back(soft_mask & ~resetting);
      resetting |= soft_mask;
    end
  end

  initial forever begin
    @(posedge clk_ref);
    if (soft_requests.size() != 0) domain_reset(soft_requests.pop_front());
  end

  // ---------------------------------------------------------------------
  // SDRAM host port

  logic [23:0] beat_address [$];
  bit          beat_last [$];
  realtime     beat_time [$];
  bit          abort_request = 0, sdram_closed = 0;
  int          ready_percent = 90;
  int unsigned sdram_commands = 0, command_errors = 0, range_errors = 0, commands_in_reset = 0;
  logic [23:0] region_base = 0, next_command = 0;
  int          region_words = 0;
  realtime     command_time [$];
  int unsigned command_readout [$];
  int unsigned readout_starts = 0;
  int unsigned shape_errors = 0;

  function automatic logic [31:0] pattern(input logic [23:0] address);
    return {address[7:0] ^ 8'h3C, address[23:16], address[15:8] ^ 8'hA5, address[7:0]};
  endfunction

  function automatic void accept_command();
    logic [23:0] last;
    sdram_commands++;
    command_time.push_back($realtime);
    command_readout.push_back(readout_starts);

    // a readout reads its buffer in address order, 32 pieces at a time
    if (host_cmd_count != 7'd32 || host_cmd_stride != 9'd8 ||
        (host_cmd_addr != region_base && host_cmd_addr != next_command)) begin
      shape_errors++;
      if (shape_errors <= 5)
        $display("  readout command out of order: address %h (expected %h), count %0d, stride %0d",
                 host_cmd_addr, next_command, host_cmd_count, host_cmd_stride);
    end
    next_command = host_cmd_addr + 24'(8 * int'(host_cmd_count));
    last = host_cmd_addr + 24'((int'(host_cmd_count) - 1) * int'(host_cmd_stride) + 7);
    if (host_cmd_count == 0 || host_cmd_count > 64 || host_cmd_stride[2:0] != 0 ||
        host_cmd_addr[2:0] != 0 || last[23:9] != host_cmd_addr[23:9]) begin
      command_errors++;
      if (command_errors <= 5)
        $display("  bad SDRAM command: address %h, count %0d, stride %0d", host_cmd_addr,
                 host_cmd_count, host_cmd_stride);
    end
    if (host_cmd_addr < region_base || int'(last - region_base) >= region_words) begin
      range_errors++;
      if (range_errors <= 5)
        $display("  SDRAM command at %h outside the buffer %h + %0d", host_cmd_addr, region_base,
                 region_words);
    end
    for (int piece = 0; piece < int'(host_cmd_count); piece++)
      for (int k = 0; k < 8; k++) begin
        beat_address.push_back(host_cmd_addr + 24'(piece * int'(host_cmd_stride) + k));
        beat_last.push_back(piece == int'(host_cmd_count) - 1 && k == 7);
      end
  endfunction

  always @(posedge clk_tx) begin
    host_abort <= 0;
    if (host_rd_valid && host_rd_ready) begin
      void'(beat_address.pop_front());
      void'(beat_last.pop_front());
      beat_time.push_back($realtime);
    end
    if (host_cmd_valid && host_cmd_ready) accept_command();
    if (host_cmd_valid && rst_tx) commands_in_reset++;

    // the bridge drops its data when the transmit side is reset
    if (rst_tx) begin
      beat_address.delete();
      beat_last.delete();
    end

    // The bridge voids every outstanding command at an SDRAM reset.
    if (abort_request) begin
      abort_request = 0;
      host_abort <= 1;
      beat_address.delete();
      beat_last.delete();
      host_rd_valid <= 0;
    end else if (beat_address.size() == 0) begin
      host_rd_valid <= 0;
    end else if (!(host_rd_valid && !host_rd_ready)) begin
      host_rd_valid <= $urandom_range(99) < 85;
      host_rd_data <= pattern(beat_address[0]);
      host_rd_last <= beat_last[0];
    end
    host_cmd_ready <= !sdram_closed && !iso_req[5] && !rst_tx && beat_address.size() <= 256 &&
                      $urandom_range(99) < ready_percent;
  end

  // Bytes of the commands issued in any interval, against a bucket of
  // 2,048 B refilled at 45 MB/s. The slack covers the ready stalls of the
  // model.
  function automatic int bucket_violations();
    int count = 0;
    real allowed;
    for (int i = 0; i < command_time.size(); i++)
      for (int j = i; j < command_time.size() && command_readout[j] == command_readout[i]; j++) begin
        allowed = 2048.0 + 64.0 + 0.045 * (command_time[j] - command_time[i]);
        if (1024.0 * (j - i + 1) > allowed) begin
          count++;
          if (count <= 3)
            $display("  commands %0d to %0d of readout %0d read %0d B in %0.3f us, %0.0f B allowed", i, j,
                     command_readout[i], 1024 * (j - i + 1), (command_time[j] - command_time[i]) / 1000.0,
                     allowed);
        end
      end
    return count;
  endfunction

  // ---------------------------------------------------------------------
  // Core register bus, readout and trace

  int          accept_delay = 0, response_delay = 0;
  int          wait_count = 0, countdown = 0;
  bit          busy = 0, waiting = 0;
  logic [48:0] held_request;
  logic [31:0] answer_data;
  bit          answer_error;
  logic [31:0] core_control = 5, core_scratch = 0;
  logic [48:0] core_log [$];
  realtime     core_time [$];
  int unsigned bus_errors = 0, host_addresses_on_core = 0, valid_in_reset = 0;
  realtime     first_accept_time = 0.0;

  // readout requests from READOUT_CONTROL and TRACE_CONTROL
  bit          start_face = 0, start_source = 0, stop_readout = 0, start_trace = 0;
  logic [1:0]  face_buffer = 1, source_buffer = 2;
  logic [31:0] next_tag = 32'h0000_0100;
  bit          cancel_request = 0, cancel_at_start = 0;
  logic [3:0]  cancel_reason = 1;
  int unsigned readout_ends = 0;
  logic [3:0]  last_end_reason = 0;
  logic [31:0] last_end_words = 0;
  logic        end_seen = 0;

  function automatic void core_access(input bit write, input logic [15:0] address,
                                      input logic [31:0] data, output logic [31:0] read_data,
                                      output bit error);
    read_data = 0;
    error = 0;
    core_log.push_back({write, address, data});
    core_time.push_back($realtime);
    if ((address >= 16'h0280 && address <= 16'h02FC) || address == SOFT_RESET) begin
      host_addresses_on_core++;
      error = 1;
    end else if (address[1:0] != 0) begin
      error = 1;
    end else begin
      case (address)
        ID:       read_data = 32'h4441_5631;
        16'h0004: read_data = 32'h0001_0000;
        CONTROL:  if (write) core_control = data & 32'h1F; else read_data = core_control;
        SCRATCH:  if (write) core_scratch = data; else read_data = core_scratch;
        STATUS:   read_data = 32'h0000_00C0;
        READOUT_CONTROL: if (write) begin
          start_face |= data[0];
          start_source |= data[1];
          stop_readout |= data[2];
        end
        READOUT_STATUS: read_data = {30'h0, core_readout_run, 1'b0};
        TRACE_CONTROL:  if (write) start_trace |= data[3];
        default: error = 1;
      endcase
    end
  endfunction

  function automatic int core_writes(input logic [15:0] address, input logic [31:0] data);
    int count = 0;
    foreach (core_log[i]) if (core_log[i] == {1'b1, address, data}) count++;
    return count;
  endfunction

  always @(posedge clk_core) begin
    if (reg_valid && rst_core) valid_in_reset++;
    if (rst_core) begin
      reg_ready <= 0;
      reg_rvalid <= 0;
      busy = 0;
      waiting = 0;
      wait_count = 0;
      core_control = 5;
      core_scratch = 0;
      start_face = 0;
      start_source = 0;
      stop_readout = 0;
      cancel_request = 0;
      core_readout_run <= 0;
      core_readout_cancel <= 0;
      end_seen = core_readout_end_toggle;
    end else if (ctrl_en) begin

      // the request must stay put until it is taken
      if (waiting && !iso_req[3] && (!reg_valid || {reg_write, reg_addr, reg_wdata} != held_request))
        bus_errors++;
      waiting = reg_valid && !reg_ready;
      held_request = {reg_write, reg_addr, reg_wdata};

      // respond, accept, or hold ready low for the set delay
      reg_rvalid <= 0;
      reg_rdata <= 0;
      reg_error <= 0;
      if (busy) begin
        if (countdown == 0) begin
          reg_rvalid <= 1;
          reg_rdata <= answer_data;
          reg_error <= answer_error;
          busy = 0;
          wait_count = 0;
          reg_ready <= accept_delay == 0;
        end else countdown--;
      end else if (reg_valid && reg_ready) begin
        core_access(reg_write, reg_addr, reg_wdata, answer_data, answer_error);
        busy = 1;
        countdown = response_delay;
        reg_ready <= 0;
      end else if (reg_valid) begin
        wait_count++;
        if (wait_count >= accept_delay) reg_ready <= 1;
      end else if (accept_delay == 0) begin
        reg_ready <= 1;
      end

      // readout state as job_control keeps it
      if (core_readout_end_toggle != end_seen) begin
        end_seen = core_readout_end_toggle;
        readout_ends++;
        $display("  readout end at the core: reason %0d, %0d words, %0.3f us", core_readout_end_reason,
                 core_readout_words, $realtime / 1000.0);
        last_end_reason = core_readout_end_reason;
        last_end_words = core_readout_words;
        core_readout_run <= 0;
        core_readout_cancel <= 0;
      end else if (!core_readout_run && (start_face || start_source)) begin
        core_readout_run <= 1;
        core_readout_kind <= start_source;
        core_readout_buffer <= start_source ? source_buffer : face_buffer;
        core_readout_tag <= next_tag;
        core_readout_cancel <= cancel_at_start;
        core_readout_cancel_reason <= 4'd1;
        region_base = start_source ? 24'(source_buffer) << 20 : 24'h300000 + (24'(face_buffer) << 20);
        region_words = start_source ? SOURCE_WORDS : FACE_WORDS;
        readout_starts++;
      end else if (core_readout_run && !core_readout_cancel && (stop_readout || cancel_request)) begin
        core_readout_cancel <= 1;
        core_readout_cancel_reason <= stop_readout ? 4'd3 : cancel_reason;
      end
      start_face = 0;
      start_source = 0;
      stop_readout = 0;
      cancel_request = 0;
    end
  end

  // trace words as trace_capture builds them
  logic [63:0] trace_queue [$];
  int unsigned trace_words_taken = 0;

  function automatic logic [63:0] trace_word(input int position);
    int sample, quarter;
    if (position == 0) return make_word(WORD_TRACE_START, 4'hF, 0, 36'h123);
    if (position == 4 * TRACE_SAMPLES + 1) return make_word(WORD_TRACE_END, 4'hF, TRACE_SAMPLES, 36'h0);
    sample = (position - 1) / 4;
    quarter = (position - 1) % 4;
    return make_word(WORD_TRACE, sample % 3 == 0 ? 4'hF : 4'(quarter), position - 1,
                     {4'(quarter), 12'(sample), 20'(sample * 7 + quarter) ^ 20'hABCDE});
  endfunction

  always @(posedge clk_core) begin
    if (rst_core) begin
      trace_valid <= 0;
      trace_queue.delete();
      start_trace = 0;
    end else begin
      if (start_trace && trace_queue.size() == 0)
        for (int i = 0; i < 4 * TRACE_SAMPLES + 2; i++) trace_queue.push_back(trace_word(i));
      start_trace = 0;
      if (trace_valid && trace_ready) begin
        void'(trace_queue.pop_front());
        trace_words_taken++;
      end
      if (trace_queue.size() == 0) trace_valid <= 0;
      else if (!(trace_valid && !trace_ready)) begin
        trace_valid <= $urandom_range(3) != 0;
        trace_data <= trace_queue[0];
      end
    end
  end

  // MDC period, from the last two rising edges
  realtime mdc_rise = 0.0, mdc_period = 0.0;

  always @(posedge phy_mdc) begin
    mdc_period = $realtime - mdc_rise;
    mdc_rise = $realtime;
  end

  // ---------------------------------------------------------------------
  // Helpers

  logic [63:0] ops [32], other_ops [32];
  response_t   response;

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

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    logic [15:0] flags;
    host.read(0, address, value, flags);
    if (flags != 0) $display("  read of %h answered with flags %h", address, flags);
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] value);
    logic [15:0] flags;
    host.write(0, address, value, flags);
    if (flags != RESULT_WRITE) $display("  write of %h answered with flags %h", address, flags);
  endtask

  function automatic bit clients_are(input logic [31:0] value, input int count);
    return value[31:4] == 0 && $countones(value[3:0]) == count;
  endfunction

  // send a prepared request without retries and wait for its response
  task automatic send_once(input int client, input logic [31:0] number, input realtime timeout,
                           output response_t answer, output bit ok);
    host.send_payload(client);
    host.wait_response(client, number, timeout, answer, ok);
  endtask

  task automatic prepare(input int client, input int count, output logic [31:0] number);
    number = host.next_sequence[client];
    host.next_sequence[client]++;
    host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_EXECUTE, number, 16'(count), count, ops);
  endtask

  function automatic bit same_response(input response_t a, input response_t b);
    return a.opcode == b.opcode && a.sequence_number == b.sequence_number && a.count == b.count &&
           a.status == b.status && a.length == b.length && a.results == b.results;
  endfunction

  // A network port reopens when the isolation request falls, so the first
  // frame starts in the first receive cycle after that.
  task automatic first_access_after(input int domain, input string name);
    logic [31:0] first_number;
    response_t   answer;
    bit          answered;
    fork
      domain_reset(6'(1) << domain);
      begin
        wait (iso_req[domain]);
        wait (!iso_req[domain]);
        clear_ops();
        ops[0] = op_read(ID);
        prepare(3, 1, first_number);
        host.send_payload(3);
      end
    join
    host.wait_response(3, first_number, 40000.0, answer, answered);
    check(answered && read_data(answer, 0) == 32'h4441_5631,
          {name, " reset: a request starting in the first cycle after the isolation ends is answered at once"});
  endtask

  // collect one readout of a client up to its end or abort word
  task automatic collect_readout(input int client, input realtime timeout, ref logic [63:0] words [$]);
    logic [63:0] word;
    realtime     deadline;
    deadline = $realtime + timeout;
    words.delete();
    forever begin
      if (host.pop_word(client, STREAM_FRAME, word)) begin
        words.push_back(word);
        if (word_type(word) == WORD_END || word_type(word) == WORD_ABORT) break;
      end else if ($realtime > deadline) begin
        break;
      end else begin
        #200.0;
      end
    end
  endtask

  // Check a readout word by word. The data words must be contiguous from
  // index 0, and an aborted readout ends with its reason.
  function automatic string readout_fault(input logic [63:0] words [$], input bit kind,
                                          input logic [1:0] buffer, input logic [31:0] tag,
                                          input int total, input int reason, output int data_words);
    logic [23:0] base;
    logic [63:0] word, last;
    data_words = 0;
    base = kind ? 24'(buffer) << 20 : 24'h300000 + (24'(buffer) << 20);
    if (words.size() < 2) return $sformatf("only %0d words", words.size());
    if (words[0] != make_word(WORD_START, 4'hF, 0, {1'b0, kind, buffer, tag}))
      return $sformatf("start word %h", words[0]);
    for (int i = 1; i < words.size() - 1; i++) begin
      word = words[i];
      if (word != make_word(kind ? WORD_SOURCE : WORD_FACE, 4'hF, i - 1, {4'h0, pattern(base + 24'(i - 1))}))
        return $sformatf("word %0d is %h", i, word);
      data_words++;
    end
    last = words[words.size() - 1];
    if (reason == 0) begin
      if (last != make_word(WORD_END, 4'hF, total, 36'h0) || data_words != total)
        return $sformatf("%0d data words, then %h", data_words, last);
    end else begin
      if (word_type(last) != WORD_ABORT || word_lane(last) != 4'hF || word_data(last) != 36'(reason))
        return $sformatf("last word %h is no abort with reason %0d", last, reason);
      if (word_index(last) < data_words || (reason != 4 && word_index(last) != data_words))
        return $sformatf("abort index %0d after %0d data words", word_index(last), data_words);
    end
    return "";
  endfunction

  // start a readout from a client and wait for its first words
  task automatic start_readout(input int client, input bit source, output bit ok);
    logic [15:0] flags;
    host.write(client, READOUT_CONTROL, source ? 32'h2 : 32'h1, flags);
    ok = flags == RESULT_WRITE;
  endtask

  task automatic run_readout(input int client, input bit source, input string name);
    logic [63:0] words [$];
    logic [31:0] tag;
    logic [1:0]  buffer;
    string       fault;
    int          data_words, total, ends, gaps;
    bit          ok;
    realtime     first, last;
    ends = readout_ends;
    gaps = host.sequence_gaps[client][STREAM_FRAME];
    next_tag++;
    tag = next_tag;
    buffer = source ? source_buffer : face_buffer;
    total = source ? SOURCE_WORDS : FACE_WORDS;
    beat_time.delete();
    start_readout(client, source, ok);
    collect_readout(client, 3.0e6, words);
    fault = readout_fault(words, source, buffer, tag, total, 0, data_words);
    check(ok && fault == "", {name, " arrives whole and in order", fault == "" ? "" : ": ", fault});
    #2000.0;
    check(readout_ends == ends + 1 && last_end_reason == 0 && last_end_words == 32'(total),
          $sformatf("%s ends at the core with reason 0 and %0d words", name, last_end_words));
    check(host.sequence_gaps[client][STREAM_FRAME] == gaps, {name, " has no datagram sequence gap"});

    // the cap holds over the steady part of a long readout
    if (source && beat_time.size() == total) begin
      first = beat_time[total / 4];
      last = beat_time[total - 1];
      $display("  SDRAM reads at %0.2f MB/s over %0d words",
               4.0 * (total - 1 - total / 4) / (last - first) * 1000.0, total - 1 - total / 4);
      check(4.0 * (total - 1 - total / 4) / (last - first) * 1000.0 <= 45.9,
            "SDRAM reads are held to 45 MB/s");
      check(4.0 * (total - 1 - total / 4) / (last - first) * 1000.0 >= 40.0,
            "SDRAM reads reach at least 40 MB/s");
    end
  endtask

  // ---------------------------------------------------------------------
  // Test

  // test scratch
  logic [31:0] value, earlier, number, other_number, drops, tx_frames, model_frames;
  logic [15:0] flags;
  logic [47:0] mac;
  logic [63:0] words [$];
  logic [63:0] trace_words [$];
  logic [63:0] word;
  response_t   first_response, second_response;
  bit          ok, ok_other, same;
  int          data_words, count, executed, skipped, ends;
  int unsigned pulses, resets, taken;
  realtime     start;
  string       fault;
  byte unsigned saved [$];

  task automatic test_power_on_reset();
    $display("host_port_test: power-on reset");
    repeat (4) @(posedge clk_ref);
    check(phy_rst_n === 1'b0, "phy_rst_n is low while the reference domain is in reset");
    repeat (12) @(posedge clk_ref);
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
    check(phy_rst_n === 1'b1, "phy_rst_n is high after the reset with PHY_CONTROL clear");
    check(soft_valid === 1'b0 && iso_ack === 6'b0, "no soft reset and no acknowledge after power-on");
  endtask

  task automatic test_registers();
    $display("host_port_test: registers");
    host.read(0, ID, value, flags);
    check(flags == 0 && value == 32'h4441_5631, "ID reads over UDP through the core bus");
    host.write(0, SCRATCH, 32'h1234_5678, flags);
    check(flags == RESULT_WRITE && core_writes(SCRATCH, 32'h1234_5678) == 1,
          "a SCRATCH write reaches the core bus once");
    host.read(0, SCRATCH, value, flags);
    check(flags == 0 && value == 32'h1234_5678, "SCRATCH reads back");
    host.read(0, NET_MAC_HIGH, value, flags);
    check(flags == 0 && value == 32'h0000_0244, "NET_MAC_HIGH reads 0x00000244");
    host.read(0, NET_MAC_LOW, value, flags);
    check(flags == 0 && value == 32'h4156_4954, "NET_MAC_LOW reads 0x41564954");
    host.read(0, NET_IP, value, flags);
    check(flags == 0 && value == DEVICE_IP, "NET_IP resets to 192.168.10.50");
    host.read(0, 16'h0FFC, value, flags);
    check(flags == RESULT_ERROR && value == 0, "an unmapped address answers reg_error and zero");
    host.read(0, 16'h0052, value, flags);
    check(flags == RESULT_ERROR && value == 0, "an unaligned address answers reg_error");

    // a full request with slow core answers
    accept_delay = 3;
    response_delay = 5;
    clear_ops();
    for (int i = 0; i < 32; i++)
      case (i % 4)
        0: ops[i] = op_write(SCRATCH, 32'hA000_0000 + 32'(i));
        1: ops[i] = op_read(SCRATCH);
        2: ops[i] = op_read(NET_IP);
        default: ops[i] = op_read(16'h0FF0);
      endcase
    host.execute(0, 32, ops, response, ok);
    same = ok && response.status == 0 && response.count == 32 && response.opcode == 8'h81 &&
           response.magic == REGISTER_MAGIC && response.version == 8'd1;
    for (int i = 0; i < 32 && same; i++)
      case (i % 4)
        0: same = result(response, i) == {RESULT_WRITE, SCRATCH, 32'h0};
        1: same = result(response, i) == {16'h0, SCRATCH, 32'hA000_0000 + 32'(i - 1)};
        2: same = result(response, i) == {16'h0, NET_IP, DEVICE_IP};
        default: same = result(response, i) == {RESULT_ERROR, 16'h0FF0, 32'h0};
      endcase
    check(same, "32 operations run in order with the core slowed, each with its result");
    accept_delay = 0;

    // answers later than 256 transmit cycles
    response_delay = 60;
    clear_ops();
    ops[0] = op_write(SCRATCH, 32'h0000_7001);
    ops[1] = op_read(ID);
    host.execute(0, 2, ops, response, ok);
    check(ok && result_flags(response, 0) == (RESULT_WRITE | RESULT_SKIPPED) &&
          result_flags(response, 1) == RESULT_SKIPPED && read_data(response, 1) == 0,
          "operations the core answers after 2.05 us are reported as not executed");
    response_delay = 0;
    host.read(0, SCRATCH, value, flags);
    check(flags == 0 && value == 32'h0000_7001, "a late core answer does not shift the next result");
    response_delay = 0;
    check(host_addresses_on_core == 0, "host-port registers never reach the core bus");
  endtask

  task automatic test_arp();
    $display("host_port_test: ARP");
    host.arp_request(4, DEVICE_IP, mac, ok);
    check(ok && mac == DEVICE_MAC, "an ARP request for the device IP is answered with its MAC");
    host.arp_request(4, DEVICE_IP + 32'd1, mac, ok);
    check(!ok, "an ARP request for another address gets no answer");
  endtask

  task automatic test_frame_counters();
    $display("host_port_test: frame counters");
    read_register(NET_RX_FRAMES, earlier);
    read_register(NET_TX_FRAMES, tx_frames);
    model_frames = host.frames_received;
    for (int i = 0; i < 3; i++) read_register(SCRATCH, value);
    read_register(NET_RX_FRAMES, value);
    check(value == earlier + 5, $sformatf("NET_RX_FRAMES counts every request (%0d after %0d)", value, earlier));
    read_register(NET_TX_FRAMES, value);
    check(value - tx_frames == host.frames_received - model_frames,
          "NET_TX_FRAMES counts every frame that reached the host");
  endtask

  task automatic test_dropped_frames();
    $display("host_port_test: dropped frames");
    begin
      frame_variant_t variants [13] = '{FRAME_BAD_FCS, FRAME_BAD_IP_CHECKSUM, FRAME_WRONG_MAC,
                                        FRAME_WRONG_IP, FRAME_WRONG_PORT, FRAME_RUNT, FRAME_OVERSIZE,
                                        FRAME_VLAN, FRAME_FRAGMENT, FRAME_IP_OPTIONS,
                                        FRAME_BAD_UDP_CHECKSUM, FRAME_RX_ERROR, FRAME_BROADCAST};
      string names [13] = '{"a bad FCS", "a bad IPv4 checksum", "a wrong MAC", "a wrong IP",
                            "a wrong UDP port", "a runt", "an oversize frame", "a VLAN tag",
                            "a fragment", "IPv4 options", "a bad UDP checksum", "RX_ER",
                            "a broadcast MAC"};
      foreach (variants[v]) begin
        read_register(NET_RX_DROPS, drops);
        clear_ops();
        ops[0] = op_write(SCRATCH, 32'hD0D0_0000 + 32'(v));
        prepare(0, 1, number);
        host.send_payload(0, variants[v]);
        host.wait_response(0, number, 20000.0, response, ok);
        read_register(NET_RX_DROPS, value);
        check(!ok && core_writes(SCRATCH, 32'hD0D0_0000 + 32'(v)) == 0 && value == drops + 1,
              $sformatf("a request with %s is dropped and counted (NET_RX_DROPS %0d to %0d)",
                        names[v], drops, value));
      end
    end
    clear_ops();
    ops[0] = op_write(SCRATCH, 32'hD0D0_00FF);
    prepare(0, 1, number);
    host.send_payload(0, FRAME_UDP_CHECKSUM);
    host.wait_response(0, number, 20000.0, response, ok);
    check(ok && core_writes(SCRATCH, 32'hD0D0_00FF) == 1, "a request with a correct UDP checksum is executed");
    number = host.next_sequence[0]++;
    host.build_payload(16'h4453, 8'd1, OPCODE_EXECUTE, number, 16'd1, 1, ops);
    host.send_payload(0);
    host.wait_response(0, number, 20000.0, response, ok);
    check(!ok && core_writes(SCRATCH, 32'hD0D0_00FF) == 1, "a request with a wrong magic number gets no response");
  endtask

  task automatic test_malformed_requests();
    $display("host_port_test: malformed requests (H7)");
    clear_ops();
    ops[0] = op_write(SCRATCH, 32'h0000_0E01);
    host.execute(1, 1, ops, first_response, ok);
    saved = host.last_payload[1];
    check(ok && first_response.status == 0, "client 1 takes an entry with a SCRATCH write");
    begin
      string names [8] = '{"version 2", "opcode 3", "count 0", "count 33", "a payload short of its count",
                           "a payload longer than its count", "a release with count 1",
                           "a payload of 600 bytes"};
      foreach (names[m]) begin
        clear_ops();
        foreach (ops[i]) ops[i] = op_write(SCRATCH, 32'h0000_0E80 + 32'(m));
        number = host.next_sequence[1]++;
        case (m)
          0: host.build_payload(REGISTER_MAGIC, 8'd2, OPCODE_EXECUTE, number, 16'd1, 1, ops);
          1: host.build_payload(REGISTER_MAGIC, 8'd1, 8'd3, number, 16'd1, 1, ops);
          2: host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_EXECUTE, number, 16'd0, 0, ops);
          3: host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_EXECUTE, number, 16'd33, 33, ops);
          4: host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_EXECUTE, number, 16'd2, 1, ops);
          5: host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_EXECUTE, number, 16'd1, 1, ops, 4);
          6: host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_RELEASE, number, 16'd1, 1, ops);
          default: host.build_payload(REGISTER_MAGIC, 8'd1, OPCODE_EXECUTE, number, 16'd32, 32, ops, 332);
        endcase
        send_once(1, number, 20000.0, response, ok);
        check(ok && response.status == STATUS_MALFORMED && response.count == 0 && response.length == 12 &&
              response.opcode == (m == 1 ? 8'h83 : m == 6 ? 8'h82 : 8'h81) &&
              core_writes(SCRATCH, 32'h0000_0E80 + 32'(m)) == 0,
              {"a request with ", names[m], " is answered with status 1 and not executed"});
      end
    end
    host.payload = saved;
    host.send_payload(1);
    host.wait_response(1, first_response.sequence_number, 20000.0, response, ok);
    check(ok && same_response(response, first_response) && core_writes(SCRATCH, 32'h0000_0E01) == 1,
          "the malformed requests left the client's entry unchanged");
  endtask

  task automatic test_repeats_and_clients();
    $display("host_port_test: repeats and clients (H1 to H6, R11, S5)");
    clear_ops();
    ops[0] = op_write(SCRATCH, 32'h0000_00A0);
    prepare(0, 1, number);
    send_once(0, number, 20000.0, first_response, ok);
    check(ok && core_writes(SCRATCH, 32'h0000_00A0) == 1, "H3/H2: a new request is executed");
    host.resend(0);
    host.wait_response(0, number, 20000.0, second_response, ok);
    check(ok && same_response(first_response, second_response) && core_writes(SCRATCH, 32'h0000_00A0) == 1,
          "H1: an exact resend gets the stored response and is not executed");

    // one sequence number from three clients (R11, C11)
    host.next_sequence[1] = number;
    ops[0] = op_write(SCRATCH, 32'h0000_00A1);
    prepare(1, 1, other_number);
    send_once(1, other_number, 20000.0, response, ok);
    check(ok && response.status == 0 && core_writes(SCRATCH, 32'h0000_00A1) == 1,
          "R11: another port of the same host with the same sequence number is executed");
    host.next_sequence[2] = number;
    ops[0] = op_write(SCRATCH, 32'h0000_00A0);
    prepare(2, 1, other_number);
    send_once(2, other_number, 20000.0, response, ok);
    check(ok && response.status == 0 && core_writes(SCRATCH, 32'h0000_00A0) == 2,
          "R11: another host with the same sequence number and body is executed");
    host.next_sequence[0] = number;
    ops[0] = op_write(SCRATCH, 32'h0000_00A2);
    prepare(0, 1, other_number);
    send_once(0, other_number, 20000.0, response, ok);
    check(ok && response.status == 0 && core_writes(SCRATCH, 32'h0000_00A2) == 1,
          "H2: the same sequence number with another body is executed");

    // two clients at once with one sequence number
    host.next_sequence[0] = 32'h5000;
    host.next_sequence[1] = 32'h5000;
    clear_ops();
    ops[0] = op_write(SCRATCH, 32'h0000_00C0);
    other_ops = ops;
    other_ops[0] = op_write(SCRATCH, 32'h0000_00C1);
    fork
      host.execute(0, 1, ops, first_response, ok);
      host.execute(1, 1, other_ops, second_response, ok_other);
    join
    check(ok && ok_other && core_writes(SCRATCH, 32'h0000_00C0) == 1 && core_writes(SCRATCH, 32'h0000_00C1) == 1,
          "C11: two clients sending one sequence number at once are both executed once");

    // S5: A's retry after B's request
    clear_ops();
    ops[0] = op_write(SCRATCH, 32'h0000_00B0);
    prepare(0, 1, number);
    send_once(0, number, 20000.0, first_response, ok);
    ops[0] = op_write(SCRATCH, 32'h0000_00B3);
    prepare(3, 1, other_number);
    send_once(3, other_number, 20000.0, response, ok_other);
    host.resend(0);
    host.wait_response(0, number, 20000.0, second_response, ok);
    check(ok && ok_other && same_response(first_response, second_response) &&
          core_writes(SCRATCH, 32'h0000_00B0) == 1,
          "S5: client A's resend after client B's request is answered from A's entry");
    host.resend(3);
    host.wait_response(3, other_number, 20000.0, response, ok);
    check(ok && core_writes(SCRATCH, 32'h0000_00B3) == 1, "S5: client B's resend is answered from B's entry");
    // H8: a late copy of an older request
    clear_ops();
    ops[0] = op_write(SCRATCH, 32'h0000_00E1);
    host.execute(0, 1, ops, response, ok);
    saved = host.last_payload[0];
    number = response.sequence_number;
    ops[0] = op_write(SCRATCH, 32'h0000_00E2);
    host.execute(0, 1, ops, response, ok_other);
    host.payload = saved;
    host.send_payload(0);
    host.wait_response(0, number, 20000.0, response, ok_other);
    check(ok && !ok_other && core_writes(SCRATCH, 32'h0000_00E1) == 1 && core_writes(SCRATCH, 32'h0000_00E2) == 1,
          "H8: a late copy of a request older than the entry is dropped without a response");
    read_register(NET_CLIENTS, value);
    check(clients_are(value, 4), $sformatf("NET_CLIENTS shows four entries (%h)", value));

    // H4 to H6
    ops[0] = op_write(SCRATCH, 32'h0000_00C4);
    host.execute(4, 1, ops, response, ok);
    check(ok && response.status == STATUS_REFUSED && response.count == 0 && response.length == 12 &&
          core_writes(SCRATCH, 32'h0000_00C4) == 0, "H4: a fifth client is refused with status 2");
    host.resend(4);
    host.wait_response(4, response.sequence_number, 20000.0, response, ok);
    check(ok && response.status == STATUS_REFUSED && core_writes(SCRATCH, 32'h0000_00C4) == 0,
          "H4: its resend is refused again, so nothing was stored");
    host.release_entry(3, response, ok);
    check(ok && response.status == 0 && response.opcode == 8'h82 && response.count == 0,
          "H5: a release frees the entry with status 0");
    read_register(NET_CLIENTS, value);
    check(clients_are(value, 3), $sformatf("NET_CLIENTS shows three entries (%h)", value));
    host.resend(3);
    host.wait_response(3, response.sequence_number, 20000.0, response, ok);
    check(ok && response.status == 0, "H6: a resend of the release is answered with status 0");
    host.release_entry(3, response, ok);
    check(ok && response.status == 0, "H6: a second release is answered with status 0");
    read_register(NET_CLIENTS, value);
    check(clients_are(value, 3), "H6: the second release changes nothing");
    ops[0] = op_write(SCRATCH, 32'h0000_00C5);
    host.execute(4, 1, ops, response, ok);
    check(ok && response.status == 0 && core_writes(SCRATCH, 32'h0000_00C5) == 1,
          "H3: the fifth client is served once an entry is free");

    // C12 and duplicates
    ops[0] = op_write(SCRATCH, 32'h0000_00C6);
    host.drop_responses[2] = 1;
    host.execute(2, 1, ops, response, ok);
    check(ok && host.attempts[2] == 2 && host.responses_dropped[2] == 1 &&
          core_writes(SCRATCH, 32'h0000_00C6) == 1,
          "C12: a lost response is fetched by a resend without a second execution");
    ops[0] = op_write(SCRATCH, 32'h0000_00C7);
    prepare(1, 1, number);
    host.send_payload(1);
    host.resend(1);
    #40000.0;
    check(host.count_responses(1, number) == 2 && core_writes(SCRATCH, 32'h0000_00C7) == 1,
          "a request that arrives twice is answered twice and executed once");
    host.flush_responses(1);

    // free every entry but client 0's
    foreach (ops[i]) ops[i] = '0;
    for (int c = 1; c <= 4; c++) host.release_entry(c, response, ok);
    read_register(NET_CLIENTS, value);
    check(clients_are(value, 1), $sformatf("releases leave one entry (%h)", value));
  endtask

  task automatic test_soft_resets();
    $display("host_port_test: soft resets (R10, C13)");
    for (int d = 0; d < 6; d++) begin
      pulses = soft_pulses;
      resets = domain_resets[d];
      clear_ops();
      ops[0] = op_write(SOFT_RESET, 32'(1) << d);
      prepare(0, 1, number);
      send_once(0, number, 40000.0, first_response, ok);
      wait (resetting == 0);
      #20000.0;
      check(ok && first_response.status == 0 && result_flags(first_response, 0) == RESULT_WRITE &&
            soft_pulses == pulses + 1 && last_soft_mask == 6'(1) << d && domain_resets[d] == resets + 1,
            $sformatf("R10: a soft reset of domain %0d is answered and fires one pulse", d));
      check(ok && real'(first_response.arrival_ps) / 1000.0 < last_soft_time,
            $sformatf("R10: the response of domain %0d's reset arrives before its pulse", d));
      host.resend(0);
      host.wait_response(0, number, 40000.0, second_response, ok);
      #20000.0;
      check(ok && same_response(first_response, second_response) && soft_pulses == pulses + 1 &&
            domain_resets[d] == resets + 1,
            $sformatf("R10: the resend of domain %0d's reset is a repeat with no second pulse", d));
    end
    for (int d = 3; d < 6; d++) begin
      pulses = soft_pulses;
      resets = domain_resets[d];
      clear_ops();
      ops[0] = op_write(SOFT_RESET, 32'(1) << d);
      host.drop_responses[0] = 1;
      host.execute(0, 1, ops, response, ok);
      wait (resetting == 0);
      #20000.0;
      check(ok && host.attempts[0] == 2 && soft_pulses == pulses + 1 && domain_resets[d] == resets + 1,
            $sformatf("R10: domain %0d's reset with its response lost fires once and is answered from the store", d));
    end
    clear_ops();
    ops[0] = op_write(SOFT_RESET, 32'h2);
    ops[1] = op_write(SCRATCH, 32'h0000_0D01);
    ops[2] = op_read(NET_IP);
    pulses = soft_pulses;
    host.execute(0, 3, ops, response, ok);
    #20000.0;
    wait (resetting == 0);
    check(ok && result_flags(response, 1) == (RESULT_WRITE | RESULT_SKIPPED) &&
          result_flags(response, 2) == RESULT_SKIPPED && read_data(response, 2) == 0 &&
          core_writes(SCRATCH, 32'h0000_0D01) == 0 && soft_pulses == pulses + 1,
          $sformatf("operations after a SOFT_RESET write in one request are not executed (flags %h %h %h, %0d pulses)",
                    result_flags(response, 0), result_flags(response, 1), result_flags(response, 2),
                    soft_pulses - pulses));
  endtask

  task automatic test_core_domain_in_reset();
    $display("host_port_test: core domain in reset (C14)");
    fork
      domain_reset(6'b001000, 1000);
      begin
        wait (rst_core);
        #2000.0;
        clear_ops();
        ops[0] = op_read(ID);
        ops[1] = op_read(NET_IP);
        ops[2] = op_write(SCRATCH, 32'h0000_0D02);
        host.execute(0, 3, ops, response, ok);
        check(ok && rst_core && result_flags(response, 0) == RESULT_SKIPPED &&
              result_flags(response, 1) == 0 && read_data(response, 1) == DEVICE_IP &&
              result_flags(response, 2) == (RESULT_WRITE | RESULT_SKIPPED) &&
              core_writes(SCRATCH, 32'h0000_0D02) == 0,
              "C14: core operations are not executed while the core is in reset, the others are");
      end
    join
    // A slow request runs through a core reset. Its operations before the
    // isolation execute, those in the reset are skipped, and the first one
    // after the reset must reach the core bus at once.
    clear_ops();
    for (int i = 0; i < 32; i++) ops[i] = op_read(ID);
    response_delay = 40;
    prepare(0, 32, number);
    count = core_log.size();
    reset_end_time[3] = 0.0;
    host.send_payload(0);
    while (core_log.size() < count + 8) #100.0;
    domain_reset(6'b001000);
    host.wait_response(0, number, 200000.0, response, ok);
    response_delay = 0;
    executed = 0;
    skipped = 0;
    same = ok && response.count == 32;
    for (int i = 0; i < 32 && same; i++) begin
      if (result_flags(response, i) == RESULT_SKIPPED) skipped++;
      else if (result_flags(response, i) == 0 && read_data(response, i) == 32'h4441_5631) executed++;
      else same = 0;
    end
    first_accept_time = 0.0;
    foreach (core_time[i])
      if (first_accept_time == 0.0 && core_time[i] > reset_end_time[3]) first_accept_time = core_time[i];
    $display("  %0d operations executed, %0d skipped, first core access %0.0f ns after the reset ended",
             executed, skipped, first_accept_time - reset_end_time[3]);
    check(same && skipped > 0 && executed + skipped == 32 &&
          (core_log.size() - count == executed || core_log.size() - count == executed + 1),
          $sformatf("a request running through a core reset skips the operations in the reset and executes the rest (%0d core accesses)",
                    core_log.size() - count));
    check(first_accept_time > reset_end_time[3] && first_accept_time - reset_end_time[3] < 1000.0,
          $sformatf("the core bus is used within 1 us of the end of its reset (%0.0f ns)",
                    first_accept_time - reset_end_time[3]));
  endtask

  task automatic test_mdio_and_phy_control();
    $display("host_port_test: MDIO, PHY_CONTROL and ISO_TIMEOUTS");
    write_register(MDIO_COMMAND, {5'h0, 1'b1, 5'd1, 5'd9, 16'h1234});
    start = $realtime;
    do read_register(MDIO_STATUS, value); while (value[31] && $realtime - start < 200000.0);
    check(!value[31] && host.phy_registers[1][9] == 16'h1234, "an MDIO write reaches register 9 of PHY 1");
    write_register(MDIO_COMMAND, {5'h0, 1'b0, 5'd1, 5'd2, 16'h0});
    start = $realtime;
    do read_register(MDIO_STATUS, value); while (value[31] && $realtime - start < 200000.0);
    check(!value[31] && value[15:0] == host.phy_default(1, 2), $sformatf("an MDIO read returns register 2 of PHY 1 (%h)", value));
    write_register(MDIO_COMMAND, {5'h0, 1'b0, 5'd1, 5'd9, 16'h0});
    do read_register(MDIO_STATUS, value); while (value[31] && $realtime - start < 400000.0);
    check(value[15:0] == 16'h1234, "an MDIO read returns the written value");
    check(host.mdio_errors == 0 && host.mdio_setup_errors == 0 && host.mdio_hold_errors == 0 &&
          host.mdc_errors == 0, "MDIO frames and timing are clean at the PHY");
    check(host.mdio_reads != 0 && host.mdio_writes != 0 &&
          host.mdc_pulses >= 64 * (host.mdio_reads + host.mdio_writes) &&
          host.mdc_high_errors == 0 && host.mdc_low_errors == 0,
          $sformatf("every MDC pulse is 320 ns high and every low time inside a frame 320 ns (%0d pulses, %0d high and %0d of %0d low times off)",
                    host.mdc_pulses, host.mdc_high_errors, host.mdc_low_errors, host.mdc_low_times));
    check(mdc_period > 0.99 * MDIO_DIVIDER * 40.0 && mdc_period < 1.01 * MDIO_DIVIDER * 40.0,
          $sformatf("MDC runs at the reference divided by %0d (%0.1f ns)", MDIO_DIVIDER, mdc_period));
    resets = host.phy_resets;
    write_register(PHY_CONTROL, 32'h1);
    #1000.0;
    check(phy_rst_n === 1'b0 && host.phy_resets == resets + 1, "PHY_CONTROL bit 0 holds phy_rst_n low");
    read_register(PHY_CONTROL, value);
    check(value == 32'h1, "PHY_CONTROL reads back");
    write_register(PHY_CONTROL, 32'h0);
    #1000.0;
    check(phy_rst_n === 1'b1, "clearing PHY_CONTROL releases phy_rst_n");

    // show an expiry count of the reset controller
    expiry_count = 8'hA5;
    host.read(0, ISO_TIMEOUTS, value, flags);
    check(flags == 0 && value == 32'h0000_00A5, $sformatf("ISO_TIMEOUTS reads the expiry count (%h)", value));
    write_register(ISO_TIMEOUTS, 32'hFFFF_FF00);
    read_register(ISO_TIMEOUTS, value);
    check(value == 32'h0000_00A5, $sformatf("a write to ISO_TIMEOUTS changes nothing (%h)", value));
    expiry_count = 8'h00;
  endtask

  task automatic test_readouts();
    $display("host_port_test: readouts");
    run_readout(0, 0, "a face readout");
    run_readout(1, 1, "a source readout");

    // trace and frame readout at once (C19)
    host.write(2, TRACE_CONTROL, 32'h8, flags);
    fork
      run_readout(0, 0, "a face readout during a trace readout");
      begin
        start = $realtime;
        trace_words.delete();
        while (trace_words.size() < 4 * TRACE_SAMPLES + 2 && $realtime - start < 3.0e6) begin
          if (host.pop_word(2, STREAM_TRACE, word)) trace_words.push_back(word);
          else #200.0;
        end
      end
    join
    same = trace_words.size() == 4 * TRACE_SAMPLES + 2;
    for (int i = 0; i < trace_words.size() && same; i++) same = trace_words[i] == trace_word(i);
    check(same && trace_words_taken == 4 * TRACE_SAMPLES + 2 && host.sequence_gaps[2][STREAM_TRACE] == 0,
          $sformatf("C19: the trace readout reaches its own client whole and in order (%0d words)",
                    trace_words.size()));

    // a core reset during a trace readout
    host.write(2, TRACE_CONTROL, 32'h8, flags);
    start = $realtime;
    while (host.stream_size(2, STREAM_TRACE) < 1000 && $realtime - start < 1.0e6) #500.0;
    domain_reset(6'b001000);
    #40000.0;
    trace_words.delete();
    while (host.pop_word(2, STREAM_TRACE, word)) trace_words.push_back(word);
    same = trace_words.size() >= 2;
    for (int i = 0; i < trace_words.size() - 1 && same; i++) same = trace_words[i] == trace_word(i);
    check(same && trace_words[trace_words.size() - 1] ==
                  make_word(WORD_ABORT, 4'hF, trace_words.size() - 2, 36'd5),
          $sformatf("a core reset ends the trace readout with reason 5 at the next quarter (%0d words)",
                    trace_words.size()));

    // stopped before its start word
    ends = readout_ends;
    next_tag++;
    cancel_at_start = 1;
    start_readout(0, 0, ok);
    collect_readout(0, 200000.0, words);
    cancel_at_start = 0;
    #20000.0;
    check(readout_ends == ends + 1 && last_end_reason == 4'd1 && last_end_words == 0,
          "the core sees that readout end with reason 1 and no word");
    check(words.size() == 2 && words[0] == make_word(WORD_START, 4'hF, 0, {3'b000, face_buffer, next_tag}) &&
          words[1] == make_word(WORD_ABORT, 4'hF, 0, 36'd1),
          "a readout that loses its buffer before its start word sends the start word and an abort at index 0");

    // aborts, each followed by the next readout
    for (int reason = 1; reason <= 5; reason++) begin
      int unsigned size_at_reset;
      ends = readout_ends;
      next_tag++;
      start_readout(0, 0, ok);
      start = $realtime;
      while (host.stream_size(0, STREAM_FRAME) < 600 && $realtime - start < 1.0e6) #500.0;
      size_at_reset = 0;
      case (reason)
        1: cancel_request = 1;
        2: domain_reset(6'b000100);
        3: host.write(1, READOUT_CONTROL, 32'h4, flags);
        4: begin
          fork
            domain_reset(6'b100000);
            begin
              wait (rst_tx);
              wait (!rst_tx);
              size_at_reset = host.stream_size(0, STREAM_FRAME);
            end
          join
        end
        default: domain_reset(6'b001000);
      endcase
      collect_readout(0, 200000.0, words);
      fault = readout_fault(words, 0, face_buffer, next_tag, FACE_WORDS, reason, data_words);
      check(fault == "", $sformatf("a readout aborted with reason %0d ends with its abort word%s%s", reason,
                                   fault == "" ? "" : ": ", fault));
      if (reason == 4)
        check(words.size() == size_at_reset + 1,
              "the abort word is the first word sent after the transmit reset");
      #20000.0;
      check(host.stream_size(0, STREAM_FRAME) == 0,
            $sformatf("no word of the readout follows its abort word (reason %0d)", reason));
      if (reason != 5)
        check(readout_ends == ends + 1 && last_end_reason == 4'(reason),
              $sformatf("the core sees the end with reason %0d (%0d ends, reason %0d)", reason,
                        readout_ends - ends, last_end_reason));
    end
    run_readout(0, 0, "a face readout after the aborts");
  endtask

  task automatic test_receive_domain_reset();
    $display("host_port_test: receive domain reset (C16)");
    begin
      logic [31:0] slow_number, cut_number, first_number;
      clear_ops();
      for (int i = 0; i < 32; i++) ops[i] = op_read(ID);
      response_delay = 20;
      prepare(0, 32, slow_number);
      host.send_payload(0);
      clear_ops();
      for (int i = 0; i < 32; i++) ops[i] = op_write(SCRATCH, 32'h0000_0F00 + 32'(i));
      prepare(1, 32, cut_number);
      taken = host.frames_started;
      host.send_payload(1);
      wait (host.frames_started == taken + 2);
      #1500.0;
      fork
        domain_reset(6'b010000);
        begin
          wait (rst_rx);
          wait (!rst_rx);
          clear_ops();
          ops[0] = op_read(SCRATCH);
          prepare(2, 1, first_number);
          host.attempts[2] = 0;
          host.send_payload(2);
        end
      join
      host.wait_response(2, first_number, 40000.0, response, ok);
      if (!ok) begin
        host.resend(2);
        host.wait_response(2, first_number, 40000.0, response, ok);
      end
      check(ok && response.status == 0,
            $sformatf("RX reset: a request starting in the first cycle after the reset is answered (%0d sends)",
                      host.attempts[2]));
      host.wait_response(0, slow_number, 100000.0, response, ok);
      response_delay = 0;
      check(ok && response.count == 32 && read_data(response, 31) == 32'h4441_5631,
            "C16: a request taken before the receive reset is still executed and answered");
      host.wait_response(1, cut_number, 40000.0, response, ok);
      check(!ok && core_writes(SCRATCH, 32'h0000_0F00) == 0, "C16: the frame cut by the receive reset is dropped");
    end
    first_access_after(4, "RX");
  endtask

  task automatic test_transmit_domain_reset();
    $display("host_port_test: transmit domain reset (C17)");

    // the reset waits for the request in hand and its response
    clear_ops();
    for (int i = 0; i < 32; i++) ops[i] = op_read(ID);
    response_delay = 20;
    prepare(0, 32, number);
    count = core_log.size();
    host.attempts[0] = 0;
    host.send_payload(0);
    while (core_log.size() <= count + 2) #100.0;
    domain_reset(6'b100000);
    response_delay = 0;
    host.wait_response(0, number, 100000.0, response, ok);
    same = ok && response.count == 32 && core_log.size() == count + 32;
    for (int i = 0; i < 32 && same; i++) same = result(response, i) == {16'h0, ID, 32'h4441_5631};
    check(same && host.attempts[0] == 1,
          $sformatf("a transmit reset during a request lets it finish and answer once, without a resend (%0d results, %0d core accesses, %0d sends)",
                    response.count, core_log.size() - count, host.attempts[0]));

    first_access_after(5, "TX");
    host.release_entry(3, response, ok);
  endtask

  task automatic test_ipv4_address_change();
    $display("host_port_test: IPv4 address change");
    clear_ops();
    ops[0] = op_write(NET_IP, 32'hC0A8_0A3C);
    prepare(0, 1, number);
    earlier = host.source_errors;
    send_once(0, number, 40000.0, response, ok);
    check(ok && host.source_errors == earlier, "the response to a NET_IP write still comes from the old address");
    host.device_ip = 32'hC0A8_0A3C;
    host.read(0, NET_IP, value, flags);
    check(flags == 0 && value == 32'hC0A8_0A3C, "requests to the new address are answered");
    host.write(0, NET_IP, DEVICE_IP, flags);
    host.device_ip = DEVICE_IP;
    host.read(0, NET_IP, value, flags);
    check(flags == 0 && value == DEVICE_IP, "the address can be set back");
  endtask

  // frames from the device in their order, by kind
  string   frame_kinds [$];
  bit      listing_frames = 0;

  always @(host.good_frames)
    if (listing_frames)
      frame_kinds.push_back(host.get16(12) == 16'h0806 ? "ARP" :
                            host.get16(34) == 16'd17490 ? "response" :
                            host.get16(34) == 16'd17491 ? "datagram" : "other");

  task automatic test_conflicts();
    logic [31:0] before_drops, status, mdio_value, new_number, old_number, late_number;
    logic [15:0] register_nine;
    response_t   late_response;
    realtime     started;
    bit          late_ok;
    $display("host_port_test: requests that meet (C31, C32, C36, C37)");

    // C31: a second MDIO command while a frame runs
    register_nine = host.phy_registers[1][9];
    host.write(0, MDIO_COMMAND, {5'h0, 1'b0, 5'd1, 5'd2, 16'h0}, flags);
    host.write(1, MDIO_COMMAND, {5'h0, 1'b1, 5'd1, 5'd9, 16'hBEEF}, flags);
    check(flags == (RESULT_WRITE | RESULT_SKIPPED),
          $sformatf("C31: an MDIO_COMMAND write from another client while a frame runs is not executed (flags %h)",
                    flags));
    started = $realtime;
    do host.read(1, MDIO_STATUS, mdio_value, flags); while (mdio_value[31] && $realtime - started < 200000.0);
    check(!mdio_value[31] && mdio_value[15:0] == host.phy_default(1, 2) &&
          host.phy_registers[1][9] == register_nine && host.mdio_errors == 0,
          $sformatf("C31: the running read ends and MDIO_STATUS holds its value for the other client too (%h)",
                    mdio_value));

    // C32: the PHY reset held while a read runs
    resets = host.phy_resets;
    host.write(0, MDIO_COMMAND, {5'h0, 1'b0, 5'd1, 5'd3, 16'h0}, flags);
    started = $realtime;
    host.write(1, PHY_CONTROL, 32'h1, flags);
    do host.read(1, MDIO_STATUS, mdio_value, flags); while (mdio_value[31] && $realtime - started < 200000.0);
    check(host.phy_resets == resets + 1 && !mdio_value[31] && mdio_value[15:0] == 16'hFFFF &&
          $realtime - started > 60.0 * MDIO_DIVIDER * 40.0,
          $sformatf("C32: a read cut by PHY_CONTROL bit 0 runs to its end and returns 0xFFFF (%h after %0.1f us)",
                    mdio_value, ($realtime - started) / 1000.0));
    host.write(1, PHY_CONTROL, 32'h0, flags);
    check(host.mdc_errors == 0, "C32: MDC keeps its timing through the PHY reset");

    // C36: an ARP reply and a response wait behind a trace datagram
    host.write(2, TRACE_CONTROL, 32'h8, flags);
    started = $realtime;
    while (host.stream_size(2, STREAM_TRACE) < 1000 && $realtime - started < 1.0e6) #200.0;
    @(posedge host.rx_active);
    frame_kinds.delete();
    listing_frames = 1;
    clear_ops();
    ops[0] = op_read(ID);
    prepare(0, 1, number);
    host.send_payload(0);
    host.build_arp_frame(16'd1, 48'hFFFF_FFFF_FFFF, host.client_mac[4], host.client_ip[4], 48'h0, DEVICE_IP);
    host.queue_frame();
    host.wait_response(0, number, 100000.0, response, ok);
    #20000.0;
    listing_frames = 0;
    host.arp_replies.delete();
    $display("  frames after the request: %p", frame_kinds);
    check(ok && frame_kinds.size() >= 4 && frame_kinds[0] == "datagram" && frame_kinds[1] == "ARP" &&
          frame_kinds[2] == "response" && frame_kinds[3] == "datagram",
          "C36: the ARP reply leaves first, then the response, then the next datagram");
    start = $realtime;
    while (host.stream_size(2, STREAM_TRACE) < 4 * TRACE_SAMPLES + 2 && $realtime - start < 3.0e6) #1000.0;
    check(host.stream_size(2, STREAM_TRACE) == 4 * TRACE_SAMPLES + 2 && host.sequence_gaps[2][STREAM_TRACE] == 0,
          "C36: the trace readout goes on whole after the two frames");
    while (host.pop_word(2, STREAM_TRACE, word)) ;

    // C37: frames to the old address around a NET_IP write
    read_register(NET_RX_DROPS, before_drops);
    clear_ops();
    ops[0] = op_write(NET_IP, 32'hC0A8_0A3D);
    prepare(0, 1, new_number);
    host.send_payload(0);
    ops[0] = op_write(SCRATCH, 32'h0000_3701);
    prepare(1, 1, old_number);
    host.send_payload(1);
    host.wait_response(0, new_number, 40000.0, response, ok);
    host.device_ip = 32'hC0A8_0A3D;
    #2000.0;
    ops[0] = op_write(SCRATCH, 32'h0000_3702);
    prepare(2, 1, late_number);

    // address this one frame to the old IPv4 address, and follow the new one after it
    host.device_ip = DEVICE_IP;
    host.send_payload(2);
    host.device_ip = 32'hC0A8_0A3D;
    host.wait_response(1, old_number, 40000.0, response, ok_other);
    host.wait_response(2, late_number, 40000.0, late_response, late_ok);
    read_register(NET_RX_DROPS, value);
    check(ok && ok_other && core_writes(SCRATCH, 32'h0000_3701) == 1,
          "C37: a frame to the old address checked before the change is taken and answered");
    check(!late_ok && core_writes(SCRATCH, 32'h0000_3702) == 0 && value == before_drops + 1,
          $sformatf("C37: a frame to the old address after the response is dropped and counted (NET_RX_DROPS %0d to %0d)",
                    before_drops, value));
    host.write(0, NET_IP, DEVICE_IP, flags);
    host.device_ip = DEVICE_IP;
    read_register(NET_IP, value);
    check(value == DEVICE_IP, "C37: the address is set back");
  endtask

  task automatic test_final_checks();
    $display("host_port_test: final checks");
    check(bus_errors == 0, "the core bus request stays put until it is taken");
    check(host_addresses_on_core == 0, "host-port registers never reach the core bus");
    check(command_errors == 0 && range_errors == 0, "every SDRAM command is legal and inside its buffer");
    check(shape_errors == 0, "every readout reads its buffer in address order, 32 pieces per command");
    check(bucket_violations() == 0 && command_time.size() > 100,
          $sformatf("no interval of the %0d commands reads more than 2,048 B + 45 MB/s x T",
                    command_time.size()));
    check(commands_in_reset == 0, "no SDRAM command is offered while the transmit domain is in reset");
    check(iso_timeouts == 0, "every isolation request is acknowledged and released");
    check(host.link_errors() == 0, "every frame from the device is well formed");
    host.report();
    $display("  %0d SDRAM commands, %0d core bus accesses, %0d requests offered to the core in reset",
             sdram_commands, core_log.size(), valid_in_reset);
  endtask

  // Each section runs in its own process, which keeps every generated
  // coroutine small enough to compile quickly.
  int phase = 0;

  initial begin
    host.ppm = 30.0;
    host.response_timeout = 40000.0;
    test_power_on_reset();
    phase = 1;
  end

  initial begin
    wait (phase == 1);
    test_registers();
    phase = 2;
  end

  initial begin
    wait (phase == 2);
    test_arp();
    phase = 3;
  end

  initial begin
    wait (phase == 3);
    test_frame_counters();
    phase = 4;
  end

  initial begin
    wait (phase == 4);
    test_dropped_frames();
    phase = 5;
  end

  initial begin
    wait (phase == 5);
    test_malformed_requests();
    phase = 6;
  end

  initial begin
    wait (phase == 6);
    test_repeats_and_clients();
    phase = 7;
  end

  initial begin
    wait (phase == 7);
    test_soft_resets();
    phase = 8;
  end

  initial begin
    wait (phase == 8);
    test_core_domain_in_reset();
    phase = 9;
  end

  initial begin
    wait (phase == 9);
    test_mdio_and_phy_control();
    phase = 10;
  end

  initial begin
    wait (phase == 10);
    test_readouts();
    phase = 11;
  end

  initial begin
    wait (phase == 11);
    test_receive_domain_reset();
    phase = 12;
  end

  initial begin
    wait (phase == 12);
    test_transmit_domain_reset();
    phase = 13;
  end

  initial begin
    wait (phase == 13);
    test_ipv4_address_change();
    test_conflicts();
    phase = 14;
  end

  initial begin
    wait (phase == 14);
    test_final_checks();
    phase = 15;
  end

  initial begin
    wait (phase == 15);
    conclude();
  end

  task automatic conclude();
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
