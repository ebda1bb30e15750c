// Memory port client
`timescale 1ns/1ps

module mem_client #(
  parameter int DW = 32,
  parameter bit WRITER = 0,
  parameter int unsigned BASE = 0,
  parameter int unsigned PAGES = 16,
  parameter int SEED = 1,
  parameter string NAME = "port"
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          enable,
  // 0 random, 1 video-in line piece, 2 tile, 3 face line, 4 host, 5 single, 6 full page
  input  int            pattern,
  input  int            ready_percent,

  output logic          cmd_valid,
  input  logic          cmd_ready,
  output logic          cmd_write,
  output logic [23:0]   cmd_addr,
  output logic [6:0]    cmd_count,
  output logic [8:0]    cmd_stride,
  output logic          wr_valid,
  input  logic          wr_ready,
  output logic [DW-1:0] wr_data,
  input  logic          wr_done,
  input  logic          rd_valid,
  output logic          rd_ready,
  input  logic [DW-1:0] rd_data,
  input  logic          rd_last,
  input  logic          abort
);

  localparam int WORDS_PER_BEAT = DW / 32;

  int unsigned commands = 0, beats_checked = 0, errors = 0, aborts = 0, writes_done = 0;
  int unsigned first_cycle_accepts = 0;
  int unsigned read_words = 0;
  int unsigned outstanding_writes = 0;
  bit          ready_seen_low = 0;
  int          random_state;

  // expected read beats, as word addresses
  int unsigned expected_address [$];
  bit          expected_last [$];

  // write data still to send
  int unsigned write_address [$];

  int unsigned generation = 0;

  function automatic logic [31:0] pattern_word(input int unsigned address);
    return (address * 32'h9e37_79b1) ^ 32'h5a5a_0000;
  endfunction

  function automatic logic [31:0] write_word(input int unsigned address);
    return pattern_word(address) ^ (generation << 24) ^ 32'h00c3_0000;
  endfunction

  function automatic int next_random(input int range);
    random_state = random_state * 1103515245 + 12345;
    return int'((random_state >>> 8) & 32'h7fff_ffff) % range;
  endfunction

  initial random_state = SEED;

  // choose a command inside one page of the region
  task automatic choose(output int unsigned address, output int count, output int stride);
    int page, column, kind;
    kind = pattern;
    if (kind == 0) kind = 1 + next_random(7);
    page = next_random(PAGES);
    case (kind)
      1: begin count = 4; stride = 128; column = 8 * next_random(16); end
      2: begin count = 16; stride = 8; column = 128 * next_random(4); end
      3: begin count = 31; stride = 8; column = 8 * next_random(34); end
      4: begin count = 32; stride = 8; column = 256 * next_random(2); end
      5: begin count = 1; stride = 8; column = 8 * next_random(64); end
      6: begin count = 64; stride = 8; column = 0; end
      default: begin
        count = 1 + next_random(64);
        stride = 8 * (1 + next_random(64 / count > 8 ? 8 : 64 / count));
        if ((count - 1) * stride + 8 > 512) stride = 8;
        column = 8 * next_random((512 - (count - 1) * stride - 8) / 8 + 1);
      end
    endcase
    address = BASE + page * 512 + column;
  endtask

  // command issue
  initial begin
    cmd_valid = 0;
    cmd_write = WRITER;
    cmd_addr = 0;
    cmd_count = 0;
    cmd_stride = 0;
    forever begin
      int unsigned address;
      int count, stride;
      @(posedge clk);
      if (rst || !enable || (WRITER && write_address.size() > 2048) || expected_address.size() > 4096)
        continue;
      choose(address, count, stride);
      cmd_valid <= 1;
      cmd_addr <= address[23:0];
      cmd_count <= count[6:0];
      cmd_stride <= stride[8:0];
      ready_seen_low = 0;
      do @(posedge clk); while (!(cmd_valid && cmd_ready) && !rst);
      if (rst) begin
        cmd_valid <= 0;
        continue;
      end
      if (ready_seen_low) first_cycle_accepts++;
      cmd_valid <= 0;
      commands++;
      generation++;
      for (int piece = 0; piece < count; piece++)
        for (int word = 0; word < 8; word += WORDS_PER_BEAT) begin
          if (WRITER) write_address.push_back(address + piece * stride + word);
          else begin
            expected_address.push_back(address + piece * stride + word);
            expected_last.push_back(piece == count - 1 && word + WORDS_PER_BEAT == 8);
          end
        end
      if (WRITER) begin
        outstanding_writes++;
        close_group(count * 8);
      end
    end
  end

  // note a command held through a low ready, to count first-cycle accepts
  always @(posedge clk)
    if (cmd_valid && !cmd_ready) ready_seen_low = 1;

  // write data, and the state of every word of the region
  localparam int REGION_WORDS = PAGES * 512;
  logic [31:0] word_value [REGION_WORDS];
  bit          word_written [REGION_WORDS];
  bit          word_confirmed [REGION_WORDS];
  int unsigned group_size [$];
  int unsigned group_words [$];
  logic [31:0] group_values [$];

  initial begin
    wr_valid = 0;
    wr_data = 0;
    foreach (word_written[i]) begin
      word_written[i] = 0;
      word_confirmed[i] = 0;
    end
  end

  always @(posedge clk) begin
    if (abort || rst) begin
      write_address.delete();
      group_size.delete();
      group_words.delete();
      group_values.delete();
      wr_valid <= 0;
    end else begin
      if (wr_valid && wr_ready) begin
        for (int i = 0; i < WORDS_PER_BEAT; i++) begin
          int unsigned index;
          index = write_address[0] + i - BASE;
          word_value[index] = wr_data[32*i +: 32];
          word_written[index] = 1;
          word_confirmed[index] = 0;
          group_words.push_back(index);
          group_values.push_back(wr_data[32*i +: 32]);
        end
        void'(write_address.pop_front());
        wr_valid <= 0;
      end
      if (!rst && write_address.size() != 0 && next_random(100) < ready_percent) begin
        logic [DW-1:0] beat;
        for (int i = 0; i < WORDS_PER_BEAT; i++) beat[32*i +: 32] = write_word(write_address[0] + i);
        wr_valid <= 1;
        wr_data <= beat;
      end
    end
  end

  // close a group of words per command as its data is sent
  task automatic close_group(input int words);
    group_size.push_back(words);
  endtask

  // read data and completions
  always @(posedge clk) begin
    if (rst) begin
      rd_ready <= 0;
    end else begin
      if (rd_valid && rd_ready) begin
        if (expected_address.size() == 0) begin
          errors++;
          $display("%s: ERROR read beat with no command outstanding", NAME);
        end else begin
          int unsigned address;
          bit last;
          address = expected_address.pop_front();
          last = expected_last.pop_front();
          for (int i = 0; i < WORDS_PER_BEAT; i++)
            if (rd_data[32*i +: 32] !== pattern_word(address + i)) begin
              errors++;
              if (errors < 10)
                $display("%s: ERROR word %h read %h expected %h", NAME, address + i,
                         rd_data[32*i +: 32], pattern_word(address + i));
            end
          if (rd_last !== last) begin
            errors++;
            if (errors < 10) $display("%s: ERROR rd_last %b at word %h", NAME, rd_last, address);
          end
          beats_checked++;
          read_words += WORDS_PER_BEAT;
        end
      end
      rd_ready <= next_random(100) < ready_percent;
    end
    if (wr_done) begin
      writes_done++;
      if (outstanding_writes == 0) begin
        errors++;
        $display("%s: ERROR wr_done with no write outstanding", NAME);
      end else begin
        outstanding_writes--;
        if (group_size.size() != 0) begin
          int words;
          words = group_size.pop_front();
          for (int i = 0; i < words && group_words.size() != 0; i++) begin
            int unsigned index;
            logic [31:0] value;
            index = group_words.pop_front();
            value = group_values.pop_front();
            if (word_value[index] === value) word_confirmed[index] = 1;
          end
        end
      end
    end
    if (abort || rst) begin
      if (abort) aborts++;
      expected_address.delete();
      expected_last.delete();
      outstanding_writes = 0;
    end
  end

  function automatic bit idle();
    return !cmd_valid && expected_address.size() == 0 && write_address.size() == 0
           && outstanding_writes == 0;
  endfunction

endmodule
