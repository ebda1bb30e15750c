// SDR SDRAM model, 16M x 32
`timescale 1ns/1ps

// The defaults are 3.3 V figures at the -7 speed grade. tCK and tAC come
// from the ISSI IS42S32160B data sheet (16M x 32, 3.3 V), key timing
// parameters, -7. The row timings, tOH, tIS and tIH come
// from the Alliance AS4C32M16SB data sheet (3.3 V, 512 Mb), table 16, -7
// column. The power-up pause and the two initial refreshes are assumed from
// the Micron 128Mb SDRAM data sheet, note 6 of the AC tables.
//
// The pins of the simulation are the FPGA pins. The model delays its clock,
// the commands and the write data to the part, checks setup and hold there,
// and returns read data after the trace and the FPGA's input buffer.
module sdram_model
  import sdram_model_pkg::*;
#(
  parameter real T_RCD = 21.0,
  parameter real T_RP = 21.0,
  parameter real T_RAS_MIN = 42.0,
  parameter real T_RAS_MAX = 120000.0,
  parameter real T_RC = 63.0,
  parameter real T_RRD = 14.0,
  parameter real T_WR = 14.0,
  parameter real T_RFC = 63.0,
  parameter int T_MRD_CYCLES = 2,
  parameter real T_CK3_MIN = 7.0,
  parameter real T_CK2_MIN = 10.0,
  parameter real T_AC3 = 5.4,
  parameter real T_AC2 = 6.5,
  parameter real T_OH = 2.5,
  parameter real T_IS = 1.5,
  parameter real T_IH = 0.8,
  parameter real INIT_WAIT = 100000.0,
  parameter int INIT_REFRESHES = 2,
  // 8192 refreshes in any 64 ms window. A short run can shrink both by the
  // same factor (for example 8 in 62.5 us) to keep the average rate.
  parameter real REFRESH_WINDOW = 64.0e6,
  parameter int REFRESH_COUNT = 8192,
  parameter real SAMPLE_LEAD = 1.0,
  // Board and I/O cells, from the clk_sdram edge at the I/O cells. CLOCK_DELAY
  // takes sdram_clk to the part and INPUT_DELAY takes the other inputs there.
  // READ_RETURN_DELAY is the lateness of read data at the FPGA input
  // registers against a zero-delay part, so the clock's way out, the trace
  // back and the input buffer. +sdram_clock_delay=, +sdram_input_delay= and
  // +sdram_read_return_delay= override the three.
  parameter real CLOCK_DELAY = 3.35,
  parameter real INPUT_DELAY = 3.62,
  parameter real READ_RETURN_DELAY = 4.85,
  // setup and hold of the FPGA input register (IOLOGIC in IREG mode)
  parameter real CAPTURE_SETUP = 0.317,
  parameter real CAPTURE_HOLD = 0.258,
  parameter int MESSAGE_LIMIT = 40,
  parameter bit TRACE = 0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [12:0] a,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  function automatic real setting(input string name, input real value);
    real given;
    if ($value$plusargs({name, "=%f"}, given)) return given;
    return value;
  endfunction

  // board delays of this run
  realtime clock_delay = setting("sdram_clock_delay", CLOCK_DELAY);
  realtime input_delay = setting("sdram_input_delay", INPUT_DELAY);
  realtime read_return_delay = setting("sdram_read_return_delay", READ_RETURN_DELAY);
  realtime return_delay = read_return_delay - clock_delay;

  int unsigned errors = 0;
  int unsigned rule_errors [R_COUNT];
  int unsigned fence_errors = 0;

  // command counts
  longint unsigned cycles = 0;
  int unsigned n_activate = 0, n_read = 0, n_write = 0, n_precharge = 0;
  int unsigned n_refresh = 0, n_mode = 0, n_terminate = 0;
  longint unsigned read_beats = 0, write_beats = 0;

  // per-activation write words inside a watched region
  int unsigned watch_lo = 0, watch_hi = 0, watch_min_words = 32;
  int unsigned watch_activations = 0, watch_short = 0;
  int unsigned watch_smallest = 32'hffff_ffff;

  // output read fence: words in [fence_lo, fence_hi) written after fence_time
  int unsigned fence_lo = 0, fence_hi = 0;
  realtime fence_time = 0;

  // One entry per READ command, in order, set by the testbench. A read whose
  // entry is set is not fenced (host readout reads of a finished buffer).
  bit fence_exempt [$];
  bit burst_exempt = 0;

  // sparse memory, page_slot holds one plus the pool page of a touched page
  int page_slot [32768];
  logic [31:0] pool_data [];
  realtime pool_time [];
  int pages_used = 0;

  // mode register
  int burst_length = 0;
  bit burst_interleaved = 0;
  int cas_latency = 0;
  bit single_write = 0;
  bit mode_set = 0;

  // bank state
  bit      bank_open [4];
  int      bank_row [4];
  realtime bank_activated [4];
  realtime bank_precharged [4];
  realtime bank_written [4];
  bit      bank_ras_flagged [4];
  bit      bank_closing [4];
  int      bank_words [4];

  // global timing state
  realtime last_activate = -1.0e9;
  int      last_activate_bank = -1;
  realtime last_refresh = -1.0e9;
  longint  last_mode_cycle = -1000;
  realtime last_edge = -1.0;
  realtime period = 0.0;
  realtime first_edge = -1.0;

  // initialization
  bit init_done = 0;
  bit init_precharged = 0;
  int init_refreshes = 0;
  bit cke_previous = 0;

  // refresh window
  realtime refresh_ring [];
  int refresh_head = 0;

  // burst in progress
  typedef enum int {B_NONE, B_READ, B_WRITE} burst_t;
  burst_t  burst_kind = B_NONE;
  int      burst_bank, burst_row, burst_col, burst_index, burst_count;
  bit      burst_auto_precharge;

  // read output pipeline, indexed by edge number modulo 8
  bit          pipe_valid [8];
  logic [31:0] pipe_data [8];
  logic [3:0]  dqm_history [8];

  // pin drive
  logic [31:0] drive_data = '0;
  logic [3:0]  drive_enable = '0;

  // recent read beats and their valid windows at the FPGA pins, oldest first
  logic [31:0] beat_word [$];
  realtime     beat_from [$];
  realtime     beat_until [$];

  // pins at the part, {cke, cs_n, ras_n, cas_n, we_n, ba, a} for the command
  logic        part_clk = 0;
  logic [19:0] part_command;
  logic [3:0]  part_dqm;
  logic [31:0] part_dq;

  // arrival of the last change at the part, and what the last edge used
  realtime     command_changed = -1.0e9;
  realtime     mask_changed = -1.0e9;
  realtime     data_changed = -1.0e9;
  realtime     part_edge = -1.0e9;
  bit          timing_armed = 0;
  bit          mask_used = 0;
  bit          data_used = 0;

  // pins sampled just before each edge
  logic        sample_valid = 0;
  logic        sample_cke, sample_cs_n, sample_ras_n, sample_cas_n, sample_we_n;
  logic [1:0]  sample_ba;
  logic [12:0] sample_a;
  logic [3:0]  sample_dqm;
  logic [31:0] sample_dq;
  logic [31:0] sample_bus;
  logic [31:0] sample_drive_data;
  logic [3:0]  sample_drive_enable = '0;

  for (genvar lane = 0; lane < 4; lane++) begin : g_dq
    assign dq[8*lane +: 8] = drive_enable[lane] ? drive_data[8*lane +: 8] : 8'hzz;
  end

  initial begin
    foreach (rule_errors[i]) rule_errors[i] = 0;
    foreach (pipe_valid[i]) pipe_valid[i] = 0;
    foreach (dqm_history[i]) dqm_history[i] = '0;
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 0;
      bank_precharged[b] = -1.0e9;
      bank_activated[b] = -1.0e9;
      bank_written[b] = -1.0e9;
      bank_closing[b] = 0;
    end
    refresh_ring = new[REFRESH_COUNT];
  end

  function automatic string rule_name(input int rule);
    case (rule)
      R_TRCD:        return "tRCD";
      R_TRP:         return "tRP";
      R_TRAS_MIN:    return "tRAS min";
      R_TRAS_MAX:    return "tRAS max";
      R_TRC:         return "tRC";
      R_TRRD:        return "tRRD";
      R_TWR:         return "tWR";
      R_TRFC:        return "tRFC";
      R_TMRD:        return "tMRD";
      R_REFRESH:     return "refresh interval";
      R_BANK_STATE:  return "bank state";
      R_NO_ROW:      return "no open row";
      R_INIT:        return "initialization";
      R_DATA_TIMING: return "data timing";
      R_CLOCK:       return "clock period";
      R_MODE:        return "mode register";
      R_SETUP:       return "input setup";
      R_HOLD:        return "input hold";
      default:       return "unsupported";
    endcase
  endfunction

  function automatic void violation(input int rule, input string detail);
    errors++;
    rule_errors[rule]++;
    if (errors <= MESSAGE_LIMIT)
      $display("sdram_model: ERROR %s at %0.3f ns: %s", rule_name(rule), $realtime, detail);
    else if (errors == MESSAGE_LIMIT + 1)
      $display("sdram_model: further errors are counted but not printed");
  endfunction

  // check setup and hold of the inputs at the part
  function automatic void need_setup(input realtime changed, input string what);
    if (timing_armed && $realtime - changed < T_IS - 0.001)
      violation(R_SETUP, $sformatf("%s arrived %0.3f ns before the clock, needs %0.3f ns", what,
                                   $realtime - changed, T_IS));
  endfunction

  function automatic void need_hold(input bit used, input string what);
    if (timing_armed && used && $realtime - part_edge < T_IH - 0.001)
      violation(R_HOLD, $sformatf("%s changed %0.3f ns after the clock, needs %0.3f ns", what,
                                  $realtime - part_edge, T_IH));
  endfunction

  // Time a change only when it moves CKE or has a command on either side.
  // The part ignores a move between NOP and deselect, or of the address
  // under them, at any time.
  function automatic bit is_command(input logic [19:0] pins);
    return pins[18] === 1'b0 && pins[17:15] !== 3'b111;
  endfunction

  // check one minimum interval
  function automatic void need(input int rule, input realtime since, input real limit,
                               input string what);
    if ($realtime - since < limit - 0.001)
      violation(rule, $sformatf("%s after %0.3f ns, needs %0.3f ns", what, $realtime - since, limit));
  endfunction

  // sparse store
  function automatic int slot_of(input int unsigned word, input bit allocate);
    int page;
    page = int'(word >> 9) & 32767;
    if (page_slot[page] == 0 && allocate) begin
      if ((pages_used + 1) * 512 > pool_data.size()) begin
        pool_data = new[pool_data.size() * 2 + 512 * 64](pool_data);
        pool_time = new[pool_time.size() * 2 + 512 * 64](pool_time);
      end
      page_slot[page] = pages_used + 1;
      for (int i = 0; i < 512; i++) begin
        pool_data[pages_used * 512 + i] = 'x;
        pool_time[pages_used * 512 + i] = -1.0;
      end
      pages_used++;
    end
    if (page_slot[page] == 0) return -1;
    return (page_slot[page] - 1) * 512 + int'(word & 511);
  endfunction

  function automatic void store(input int unsigned word, input logic [31:0] data,
                                input logic [3:0] mask, input realtime stamp);
    int slot;
    logic [31:0] merged;
    slot = slot_of(word, 1);
    merged = pool_data[slot];
    for (int lane = 0; lane < 4; lane++)
      if (!mask[lane]) merged[8*lane +: 8] = data[8*lane +: 8];
    pool_data[slot] = merged;
    pool_time[slot] = stamp;
  endfunction

  function automatic logic [31:0] fetch(input int unsigned word);
    int slot;
    slot = slot_of(word, 0);
    if (slot < 0) return 'x;
    return pool_data[slot];
  endfunction

  // backdoor access for testbenches
  function automatic void backdoor_write(input int unsigned word, input logic [31:0] data);
    store(word, data, 4'b0000, $realtime);
  endfunction

  function automatic logic [31:0] backdoor_read(input int unsigned word);
    return fetch(word);
  endfunction

  // write time of a word, negative if never written
  function automatic realtime written_at(input int unsigned word);
    int slot;
    slot = slot_of(word, 0);
    if (slot < 0) return -1.0;
    return pool_time[slot];
  endfunction

  function automatic void set_read_fence(input int unsigned lo, input int unsigned hi,
                                         input realtime stamp);
    fence_lo = lo;
    fence_hi = hi;
    fence_time = stamp;
  endfunction

  function automatic void set_watch(input int unsigned lo, input int unsigned hi,
                                    input int unsigned min_words);
    watch_lo = lo;
    watch_hi = hi;
    watch_min_words = min_words;
  endfunction

  function automatic int unsigned word_address(input int bank, input int row, input int col);
    return (int'(row) << 11) | (int'(bank) << 9) | (col & 511);
  endfunction

  // column of beat n of the running burst
  function automatic int burst_column(input int start, input int index);
    int length;
    length = burst_count;
    if (length >= 512) return (start + index) & 511;
    if (burst_interleaved) return (start & ~(length - 1)) | ((start ^ index) & (length - 1));
    return (start & ~(length - 1)) | ((start + index) & (length - 1));
  endfunction

  // close the activation of one bank
  function automatic void close_bank(input int bank, input realtime start);
    int unsigned base;
    base = word_address(bank, bank_row[bank], 0);
    if (bank_words[bank] > 0 && base >= watch_lo && base < watch_hi) begin
      watch_activations++;
      if (bank_words[bank] < watch_min_words) watch_short++;
      if (bank_words[bank] < watch_smallest) watch_smallest = bank_words[bank];
    end
    bank_open[bank] = 0;
    bank_closing[bank] = 0;
    bank_precharged[bank] = start;
  endfunction

  function automatic void precharge_bank(input int bank);
    if (!bank_open[bank]) return;
    if (bank_closing[bank])
      violation(R_BANK_STATE, $sformatf("precharge of bank %0d during auto precharge", bank));
    need(R_TRAS_MIN, bank_activated[bank], T_RAS_MIN, $sformatf("precharge of bank %0d", bank));
    need(R_TWR, bank_written[bank], T_WR, $sformatf("precharge of bank %0d after write data", bank));
    close_bank(bank, $realtime);
  endfunction

  function automatic void end_burst();
    realtime start;
    if (burst_kind != B_NONE && burst_auto_precharge) begin
      start = $realtime;
      if (burst_kind == B_WRITE) start = start + T_WR;
      if (start < bank_activated[burst_bank] + T_RAS_MIN)
        start = bank_activated[burst_bank] + T_RAS_MIN;
      close_bank(burst_bank, start);
    end
    burst_kind = B_NONE;
  endfunction

  // stop a burst early. Only a read or write to another bank may cut a burst
  // with auto precharge (concurrent auto precharge), which starts its precharge.
  function automatic void interrupt_burst(input bit column_command, input string by);
    if (burst_kind == B_NONE) return;
    if (burst_auto_precharge && column_command) begin
      end_burst();
      return;
    end
    if (burst_auto_precharge)
      violation(R_BANK_STATE, $sformatf("%s interrupts a burst with auto precharge", by));
    burst_kind = B_NONE;
  endfunction

  function automatic bit all_banks_idle();
    for (int b = 0; b < 4; b++) if (bank_open[b]) return 0;
    return 1;
  endfunction

  function automatic void need_precharged_all(input string what);
    for (int b = 0; b < 4; b++) need(R_TRP, bank_precharged[b], T_RP, what);
  endfunction

  function automatic void need_quiet(input string what);
    need(R_TRFC, last_refresh, T_RFC, what);
    if (cycles - last_mode_cycle < T_MRD_CYCLES)
      violation(R_TMRD, $sformatf("%s %0d cycles after load mode register", what,
                                  cycles - last_mode_cycle));
  endfunction

  function automatic void refresh_done();
    refresh_ring[refresh_head] = $realtime;
    refresh_head = (refresh_head + 1) % REFRESH_COUNT;
  endfunction

  // command handlers
  function automatic void do_activate(input int bank, input int row);
    n_activate++;
    need_quiet("activate");
    if (bank_open[bank]) begin
      violation(R_BANK_STATE, $sformatf("activate of bank %0d with row %0d open", bank, bank_row[bank]));
      return;
    end
    need(R_TRP, bank_precharged[bank], T_RP, $sformatf("activate of bank %0d", bank));
    need(R_TRC, bank_activated[bank], T_RC, $sformatf("activate of bank %0d", bank));
    if (last_activate_bank >= 0 && last_activate_bank != bank)
      need(R_TRRD, last_activate, T_RRD, $sformatf("activate of bank %0d", bank));
    bank_open[bank] = 1;
    bank_row[bank] = row;
    bank_activated[bank] = $realtime;
    bank_ras_flagged[bank] = 0;
    bank_words[bank] = 0;
    last_activate = $realtime;
    last_activate_bank = bank;
  endfunction

  function automatic void do_column(input bit write, input int bank, input int col,
                                    input bit auto_precharge);
    string what;
    what = write ? "write" : "read";
    if (write) n_write++; else n_read++;
    if (!write) burst_exempt = fence_exempt.size() != 0 ? fence_exempt.pop_front() : 0;
    need_quiet(what);
    if (!bank_open[bank] || bank_closing[bank]) begin
      violation(R_NO_ROW, $sformatf("%s to bank %0d without an open row", what, bank));
      interrupt_burst(1, what);
      return;
    end
    need(R_TRCD, bank_activated[bank], T_RCD, $sformatf("%s to bank %0d", what, bank));
    interrupt_burst(1, what);
    burst_kind = write ? B_WRITE : B_READ;
    burst_bank = bank;
    burst_row = bank_row[bank];
    burst_col = col;
    burst_index = 0;
    burst_count = (write && single_write) ? 1 : burst_length;
    burst_auto_precharge = auto_precharge;
    if (auto_precharge) bank_closing[bank] = 1;
  endfunction

  function automatic void do_precharge(input int bank, input bit all);
    n_precharge++;
    need_quiet("precharge");
    if (!init_done && all) init_precharged = 1;
    if (burst_kind != B_NONE && (all || burst_bank == bank)) interrupt_burst(0, "precharge");
    for (int b = 0; b < 4; b++)
      if (all || b == bank) precharge_bank(b);
  endfunction

  function automatic void do_refresh();
    n_refresh++;
    need_quiet("auto refresh");
    if (!all_banks_idle()) violation(R_BANK_STATE, "auto refresh with a bank open");
    need_precharged_all("auto refresh");
    if (!init_done) begin
      if (!init_precharged) violation(R_INIT, "auto refresh before precharge all");
      init_refreshes++;
    end
    last_refresh = $realtime;
    refresh_done();
  endfunction

  function automatic void do_mode(input logic [1:0] bank_bits, input logic [12:0] op);
    n_mode++;
    need_quiet("load mode register");
    if (!all_banks_idle()) violation(R_BANK_STATE, "load mode register with a bank open");
    if (burst_kind != B_NONE) violation(R_BANK_STATE, "load mode register during a burst");
    need_precharged_all("load mode register");
    if (!init_done && !init_precharged) violation(R_INIT, "load mode register before precharge all");
    if (bank_bits != 2'b00 || op[12:10] != 3'b000 || op[8:7] != 2'b00)
      violation(R_MODE, $sformatf("reserved mode bits set (ba %b, a %b)", bank_bits, op));
    case (op[2:0])
      3'd0: burst_length = 1;
      3'd1: burst_length = 2;
      3'd2: burst_length = 4;
      3'd3: burst_length = 8;
      3'd7: burst_length = 512;
      default: begin
        burst_length = 1;
        violation(R_MODE, $sformatf("reserved burst length code %0d", op[2:0]));
      end
    endcase
    burst_interleaved = op[3];
    if (op[3] && burst_length == 512) violation(R_MODE, "interleaved full-page burst");
    case (op[6:4])
      3'd2: cas_latency = 2;
      3'd3: cas_latency = 3;
      default: begin
        cas_latency = 3;
        violation(R_MODE, $sformatf("reserved CAS latency code %0d", op[6:4]));
      end
    endcase
    single_write = op[9];
    mode_set = 1;
    last_mode_cycle = cycles;
    if (TRACE)
      $display("sdram_model: mode BL %0d CL %0d %s%s", burst_length, cas_latency,
               burst_interleaved ? "interleaved" : "sequential",
               single_write ? ", single writes" : "");
  endfunction

  // carry each pin to the part, one process per change so that changes
  // closer than the delay all arrive
  task automatic arrive_clock(input logic value);
    #(clock_delay);
    part_clk = value;
  endtask

  task automatic arrive_command(input logic [19:0] value);
    logic [19:0] previous;
    #(input_delay);
    previous = part_command;
    part_command = value;
    if (previous[19] !== value[19] || is_command(previous) || is_command(value)) begin
      command_changed = $realtime;
      need_hold(1, "command, address or CKE");
    end
  endtask

  task automatic arrive_mask(input logic [3:0] value);
    #(input_delay);
    part_dqm = value;
    mask_changed = $realtime;
    need_hold(mask_used, "DQM");
  endtask

  task automatic arrive_data(input logic [31:0] value);
    #(input_delay);
    part_dq = value;
    data_changed = $realtime;
    need_hold(data_used, "write data");
  endtask

  // Send the values at time 0 first, since a pin that never changes gives no
  // event.
  always begin
    fork arrive_clock(clk); join_none
    @(clk);
  end

  always begin
    fork arrive_command({cke, cs_n, ras_n, cas_n, we_n, ba, a}); join_none
    @(cke or cs_n or ras_n or cas_n or we_n or ba or a);
  end

  always begin
    fork arrive_mask(dqm); join_none
    @(dqm);
  end

  // only the FPGA's own drive of DQ travels to the part
  always begin
    if (drive_enable == 4'b0000) fork arrive_data(dq); join_none
    @(dq);
  end

  initial begin
    if (return_delay < 0.0)
      $fatal(1, "sdram_model: read return delay %0.3f ns is below the clock delay %0.3f ns",
             read_return_delay, clock_delay);
    if (SAMPLE_LEAD >= T_IS)
      $fatal(1, "sdram_model: SAMPLE_LEAD must stay below tIS");
    $display("sdram_model: clock %0.3f ns, inputs %0.3f ns and read data %0.3f ns on the board",
             clock_delay, input_delay, return_delay);
  end

  // Sample the pins SAMPLE_LEAD before the next edge at the part, predicted
  // from the last period. Whenever setup is met they are stable there, and a
  // sample at the edge itself would race with the arrival processes.
  always @(posedge part_clk) begin : pin_sample
    if (period > SAMPLE_LEAD) begin
      #(period - SAMPLE_LEAD);
      {sample_cke, sample_cs_n, sample_ras_n, sample_cas_n, sample_we_n, sample_ba, sample_a} =
        part_command;
      sample_dqm = part_dqm;
      sample_dq = part_dq;
      sample_bus = dq;
      sample_drive_data = drive_data;
      sample_drive_enable = drive_enable;
      sample_valid = 1;
    end
  end

  // clock edge at the part
  always @(posedge part_clk) begin : edge_step
    realtime now;
    logic [2:0] command;
    int slot_now, slot_next;
    bit write_beat;
    logic [3:0] next_mask;
    logic [31:0] word;
    logic [31:0] bus;
    int unsigned address;
    real access;

    now = $realtime;
    cycles++;
    if (first_edge < 0) first_edge = now;
    if (last_edge >= 0) period = now - last_edge;
    last_edge = now;
    slot_now = int'(cycles % 8);
    slot_next = int'((cycles + 1) % 8);
    dqm_history[slot_now] = sample_valid ? sample_dqm : 4'hf;
    write_beat = 0;

    // check the clock against the CAS latency
    if (mode_set && period > 0) begin
      if (cas_latency == 2 && period < T_CK2_MIN - 0.001)
        violation(R_CLOCK, $sformatf("period %0.3f ns below tCK(2) %0.1f ns", period, T_CK2_MIN));
      if (cas_latency == 3 && period < T_CK3_MIN - 0.001)
        violation(R_CLOCK, $sformatf("period %0.3f ns below tCK(3) %0.1f ns", period, T_CK3_MIN));
    end

    // decode the command
    command = {sample_ras_n, sample_cas_n, sample_we_n};
    if (!sample_valid || !sample_cke || !cke_previous) begin
      if (init_done && burst_kind != B_NONE)
        violation(R_UNSUPPORTED, "CKE low during a burst (clock suspend)");
    end else if (!sample_cs_n && command != 3'b111) begin
      if (!init_done && now - first_edge < INIT_WAIT - 0.001)
        violation(R_INIT, $sformatf("command %b %0.3f ns after power-up, needs %0.1f ns",
                                    command, now - first_edge, INIT_WAIT));
      if (!init_done && !init_precharged && !(command == 3'b010 && sample_a[10]))
        violation(R_INIT, $sformatf("command %b before the first precharge all", command));
      if (!init_done && (command == 3'b011 || command == 3'b101 || command == 3'b100 || command == 3'b110))
        violation(R_INIT, $sformatf("command %b before initialization completed", command));
      if (TRACE)
        $display("sdram_model: %0.3f cmd %b ba %0d a %h dqm %b", now, command, sample_ba,
                 sample_a, sample_dqm);
      if (!init_done && (command == 3'b011 || command == 3'b101 || command == 3'b100 || command == 3'b110))
        command = 3'b111;
      case (command)
        3'b011: do_activate(int'(sample_ba), int'(sample_a));
        3'b101: do_column(0, int'(sample_ba), int'(sample_a[8:0]), sample_a[10]);
        3'b100: do_column(1, int'(sample_ba), int'(sample_a[8:0]), sample_a[10]);
        3'b110: begin
          n_terminate++;
          interrupt_burst(0, "burst terminate");
        end
        3'b010: do_precharge(int'(sample_ba), sample_a[10]);
        3'b001: do_refresh();
        3'b000: do_mode(sample_ba, sample_a);
        default: ;
      endcase
      if (!init_done && init_precharged && mode_set && init_refreshes >= INIT_REFRESHES) begin
        init_done = 1;
        foreach (refresh_ring[i]) refresh_ring[i] = now;
        if (TRACE) $display("sdram_model: initialization complete at %0.3f ns", now);
      end
    end
    cke_previous = sample_valid && sample_cke;

    // write beat or read column access at this edge
    if (burst_kind == B_WRITE) begin
      address = word_address(burst_bank, burst_row, burst_column(burst_col, burst_index));
      write_beat = 1;
      bus = sample_dq;
      for (int lane = 0; lane < 4; lane++)
        if (!sample_dqm[lane] && (^bus[8*lane +: 8]) === 1'bx)
          violation(R_DATA_TIMING, $sformatf("write data byte %0d not driven at word %h", lane, address));
      store(address, sample_dq, sample_dqm, now);
      write_beats++;
      bank_written[burst_bank] = now;
      bank_words[burst_bank]++;
      burst_index++;
      if (burst_index >= burst_count) end_burst();
    end else if (burst_kind == B_READ) begin
      address = word_address(burst_bank, burst_row, burst_column(burst_col, burst_index));
      pipe_valid[int'((cycles + cas_latency) % 8)] = 1;
      pipe_data[int'((cycles + cas_latency) % 8)] = fetch(address);
      if (!burst_exempt && address >= fence_lo && address < fence_hi &&
          written_at(address) > fence_time) begin
        fence_errors++;
        if (fence_errors <= MESSAGE_LIMIT)
          $display("sdram_model: FENCE read of word %h at %0.3f ns, written at %0.3f ns after fence %0.3f ns",
                   address, now, written_at(address), fence_time);
      end
      read_beats++;
      bank_words[burst_bank]++;
      burst_index++;
      if (burst_index >= burst_count) end_burst();
    end

    // check setup of the inputs that this edge uses
    need_setup(command_changed, "command, address or CKE");
    mask_used = write_beat || pipe_valid[int'((cycles + 2) % 8)];
    if (mask_used) need_setup(mask_changed, "DQM");
    data_used = write_beat;
    if (data_used) need_setup(data_changed, "write data");
    part_edge = now;
    timing_armed = cycles >= 2;

    // check the bus as sampled before this edge
    if (sample_valid && sample_drive_enable != 4'b0000) begin
      if (write_beat)
        violation(R_DATA_TIMING, "write data sampled while read data is on the bus");
      bus = sample_bus;
      for (int lane = 0; lane < 4; lane++)
        if (sample_drive_enable[lane] && bus[8*lane +: 8] !== sample_drive_data[8*lane +: 8])
          violation(R_DATA_TIMING, $sformatf("contention on DQ byte %0d during read data", lane));
    end
    pipe_valid[slot_now] = 0;

    // watch open rows
    for (int b = 0; b < 4; b++)
      if (bank_open[b] && !bank_ras_flagged[b] && now - bank_activated[b] > T_RAS_MAX) begin
        bank_ras_flagged[b] = 1;
        violation(R_TRAS_MAX, $sformatf("bank %0d open for %0.3f ns", b, now - bank_activated[b]));
      end
    if (init_done && now - refresh_ring[refresh_head] > REFRESH_WINDOW) begin
      violation(R_REFRESH, $sformatf("fewer than %0d auto refreshes in %0.1f ns", REFRESH_COUNT,
                                     REFRESH_WINDOW));
      refresh_done();
    end

    // drive the beat due at the next edge, masked by DQM two edges before it
    next_mask = pipe_valid[slot_next] ? ~dqm_history[int'((cycles + 7) % 8)] : 4'b0000;
    word = pipe_data[slot_next];
    access = (cas_latency == 2) ? T_AC2 : T_AC3;
    if (period > 0 && period <= access) begin
      violation(R_CLOCK, $sformatf("period %0.3f ns not above tAC %0.1f ns", period, access));
    end else begin
      fork
        drive_beat(next_mask, word, access);
      join_none
      if (next_mask != 4'b0000) begin
        beat_word.push_back(word);
        beat_from.push_back(now + access + return_delay);
        beat_until.push_back(now + period + T_OH + return_delay);
        if (beat_word.size() > 64) begin
          void'(beat_word.pop_front());
          void'(beat_from.pop_front());
          void'(beat_until.pop_front());
        end
      end
    end
  end

  // Drive one beat from tAC after this edge until tOH after the next, both
  // moved by the way back to the input registers. The word reads as unknown from
  // CAPTURE_HOLD before it may change until CAPTURE_SETUP after it is valid, so
  // the zero-delay input register of the simulation takes x wherever the
  // FPGA's register would miss its setup or hold. A separate process per beat
  // lets the return delay exceed a clock period.
  task automatic drive_beat(input logic [3:0] mask, input logic [31:0] word, input real access);
    realtime release_time, unknown_time;
    release_time = T_OH + return_delay;
    unknown_time = release_time > CAPTURE_HOLD ? release_time - CAPTURE_HOLD : 0.0;
    #(unknown_time);
    drive_data = 'x;
    #(release_time - unknown_time);
    drive_enable = mask;
    #(access - T_OH + CAPTURE_SETUP);
    drive_data = word;
  endtask

  // summary
  function automatic void report();
    $display("sdram_model: %0d errors, %0d fence errors, %0d cycles, ACT %0d RD %0d WR %0d PRE %0d REF %0d MRS %0d BST %0d",
             errors, fence_errors, cycles, n_activate, n_read, n_write, n_precharge, n_refresh,
             n_mode, n_terminate);
    for (int r = 0; r < R_COUNT; r++)
      if (rule_errors[r] != 0) $display("sdram_model:   %s: %0d", rule_name(r), rule_errors[r]);
  endfunction

endmodule
