  // Readout requests that meet

  localparam logic [15:0] VOUT_UNDERFLOWS = 16'h0058;

  // times of the stop writes on the core bus, of the readout's SDRAM
  // commands and of its last data word
  realtime stop_write_times [$];
  realtime readout_command_times [$];
  realtime last_word_time = 0.0;
  int unsigned output_vsyncs = 0;

  always @(posedge dut.clk_core)
    if (`TB_REG_BUS.ctrl_en && `TB_REG_BUS.reg_valid && `TB_REG_BUS.reg_ready && `TB_REG_BUS.reg_write &&
        `TB_REG_BUS.reg_addr == READOUT_CONTROL && `TB_REG_BUS.reg_wdata[2])
      stop_write_times.push_back($realtime);

  always @(posedge dut.host.clk_tx)
    if (dut.host.stream.readout.host_cmd_valid && dut.host.stream.readout.host_cmd_ready)
      readout_command_times.push_back($realtime);

  always @(posedge dut.host.stream.readout.complete) last_word_time = $realtime;

  always @(posedge vout_vsync) output_vsyncs++;

  // wait until a client's stream holds words, or the limit passes
  task automatic wait_stream(input int client, input int words, input realtime limit);
    realtime start;
    start = $realtime;
    while (host.stream_size(client, STREAM_FRAME) < words && $realtime - start < limit) #500.0;
  endtask

  task automatic readout_conflicts();
    logic [63:0] words [$];
    logic [31:0] value, status, aborts, underflows, underflows_after, tag;
    logic [15:0] flags;
    realtime     sent, first, offset, latency, tail;
    string       fault;
    int          data_words, bad_before, vsyncs, kind;
    bit          reached, outcomes_legal;
    $display("tb_top: readout requests that meet");

    // C23: a second client's start during the queue takes the stream
    read_register(READOUT_ABORTS, aborts);
    host.clear_stream(1);
    host.clear_stream(2);
    host.write(1, READOUT_CONTROL, 32'h1, flags);
    read_register(READOUT_STATUS, status);
    host.write(2, READOUT_CONTROL, 32'h1, flags);
    check(status[1:0] == 2'd1, $sformatf("C23: the face readout waits for the next job (%h)", status));
    wait_stream(2, 300, 5.0e6);
    read_register(READOUT_STATUS, status);
    host.write(1, READOUT_CONTROL, 32'h2, flags);
    host.write(1, READOUT_CONTROL, 32'h1, flags);
    read_register(READOUT_STATUS, value);
    check(host.stream_size(2, STREAM_FRAME) >= 300 && host.stream_size(1, STREAM_FRAME) == 0,
          "C23: the stream goes to the client whose start came last while the readout was queued");
    check(status[1:0] == 2'd2 && value[15:0] == status[15:0],
          $sformatf("C23: starts while the readout runs leave READOUT_STATUS as it was (%h, %h)", status, value));

    // C21: a stop while it runs
    sent = $realtime;
    host.write(1, READOUT_CONTROL, 32'h4, flags);
    latency = stop_write_times.size() != 0 ? stop_write_times[stop_write_times.size() - 1] - sent : 0.0;
    collect_readout(2, 200000.0, words);
    fault = readout_fault(words, 0, 3, tag, data_words);
    check(fault == "", {"C21: a stop while the readout runs ends it with an abort word of reason 3",
                        fault == "" ? "" : ": ", fault});
    read_register(READOUT_STATUS, status);
    read_register(READOUT_ABORTS, value);
    check(status[1:0] == 0 && status[8] && status[15:12] == 4'd3 && value == aborts + 1,
          $sformatf("C21: READOUT_STATUS shows reason 3 (%h) and READOUT_ABORTS counts it (%0d to %0d)",
                    status, aborts, value));
    #20000.0;
    check(host.stream_size(1, STREAM_FRAME) == 0 && host.stream_size(2, STREAM_FRAME) == 0,
          "C21: no word follows the abort word, and the first client got none");

    // C24 and C25: bits in one write
    host.write(1, READOUT_CONTROL, 32'h3, flags);
    read_register(READOUT_STATUS, status);
    check(status[1:0] == 2'd1 && !status[2], $sformatf("C24: bits 0 and 1 queue a face readout (%h)", status));
    host.write(1, READOUT_CONTROL, 32'h6, flags);
    read_register(READOUT_STATUS, status);
    read_register(READOUT_ABORTS, value);
    check(status[1:0] == 2'd0 && value == aborts + 1,
          $sformatf("C25: bits 1 and 2 stop the queued readout as in C20 (%h, %0d aborts)", status, value));
    host.write(1, READOUT_CONTROL, 32'h5, flags);
    read_register(READOUT_STATUS, status);
    check(status[1:0] == 2'd1 && !status[2],
          $sformatf("C25: bits 0 and 2 with no readout start it and ignore the stop (%h)", status));
    host.write(1, READOUT_CONTROL, 32'h4, flags);

    // With JOB_ENABLE clear a face readout starts at once on the buffer
    // that the output shows.
    write_register(CONTROL, 32'h4);
    sent = $realtime;
    do read_register(STATUS, status); while (status[1:0] != 0 && $realtime - sent < 5.0e6);

    // C26: the readout and the output scan read one face buffer
    read_register(VOUT_UNDERFLOWS, underflows);
    bad_before = sink.bad_frames;
    vsyncs = output_vsyncs;
    readout_command_times.delete();
    host.write(1, READOUT_CONTROL, 32'h1, flags);
    wait_stream(1, 1, 200000.0);
    first = $realtime;
    collect_readout(1, 2.0e6, words);
    fault = readout_fault(words, 0, 0, tag, data_words);
    offset = readout_command_times.size() != 0 ?
             last_word_time - readout_command_times[readout_command_times.size() - 1] : 0.0;
    $display("tb_top: face readout of %0d words in %0.1f us, %0d output frames began during it",
             data_words, ($realtime - first) / 1000.0, output_vsyncs - vsyncs);
    read_register(STATUS, status);
    read_register(READOUT_STATUS, value);
    read_register(VOUT_UNDERFLOWS, underflows_after);
    check(fault == "", {"C26: a face readout of the buffer on screen returns it whole",
                        fault == "" ? "" : ": ", fault});
    check(output_vsyncs > vsyncs && status[4] && status[5] == value[4] && underflows_after == underflows &&
          sink.bad_frames == bad_before,
          $sformatf("C26: the output shows that buffer meanwhile with no underflow (%0d to %0d) and no bad frame",
                    underflows, underflows_after));
    check(4.0 * data_words / ($realtime - first) * 1000.0 > 38.0,
          $sformatf("C26: the readout does not wait for the output (%0.1f MB/s)",
                    4.0 * data_words / ($realtime - first) * 1000.0));

    // C22: a stop timed to reach the core just after the last data word,
    // from the spacing of the last command and that word in C26 and the
    // latency of the stop in C21, moved by 100 ns after each miss
    $display("tb_top: last data word %0.0f ns after the last command, stop write %0.0f ns after its send",
             offset, latency);
    tail = offset - latency + 40.0;
    reached = 0;
    outcomes_legal = 1;
    for (int attempt = 0; attempt < 3 && !reached; attempt++) begin
      read_register(READOUT_ABORTS, aborts);
      readout_command_times.delete();
      host.write(1, READOUT_CONTROL, 32'h1, flags);
      wait_stream(1, 1, 200000.0);
      while (readout_command_times.size() < FACE_WORDS / 256 && host.stream_size(1, STREAM_FRAME) < FACE_WORDS + 2)
        #10.0;
      if (tail > 0.0) #(tail);
      host.write(2, READOUT_CONTROL, 32'h4, flags);
      collect_readout(1, 2.0e6, words);
      read_register(READOUT_STATUS, status);
      read_register(READOUT_ABORTS, value);
      kind = words.size() == 0 ? 0 : word_type(words[words.size() - 1]) == WORD_ABORT ? 1 : status[8] ? 2 : 3;
      fault = readout_fault(words, 0, kind == 1 ? 3 : 0, tag, data_words);
      if (fault == "" && kind != 3 && !(status[8] && status[15:12] == 4'd3 && value == aborts + 1))
        fault = $sformatf("READOUT_STATUS %h, READOUT_ABORTS %0d to %0d", status, aborts, value);
      if (fault == "" && kind == 3 && value != aborts) fault = "READOUT_ABORTS counts a whole readout";
      $display("tb_top: stop written %0.0f ns after the last data word, outcome %0d %s",
               stop_write_times[stop_write_times.size() - 1] - last_word_time, kind, fault);
      if (fault != "") outcomes_legal = 0;
      reached = kind == 2;
      tail += kind == 1 ? 100.0 : -100.0;
    end
    write_register(CONTROL, 32'h5);
    check(outcomes_legal, "C22: each stop near the end gives an abort word, an end word with reason 3 shown, or a whole readout");
    check(reached, "C22: a stop after the last data word lets the stream end with its end word and READOUT_STATUS shows reason 3");
  endtask
