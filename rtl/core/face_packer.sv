// Face packer

module face_packer #(
  parameter int          F          = 480,
  parameter int          P          = 8,
  parameter int          LAYOUT_TOP = 44,
  parameter logic [23:0] FACE_BASE0 = 24'h300000,
  parameter logic [23:0] FACE_BASE1 = 24'h400000
) (
  input  logic              clk,
  input  logic              rst,

  input  logic              job_start,
  input  logic              job_abort,
  input  logic              job_face_buf,
  input  logic              face_finished,
  output logic              pack_idle,
  output logic              pack_done,
  output logic [31:0]       stall_count,
  output logic [31:0]       scan_wait,

  input  logic [3:0]        out_valid,
  output logic [3:0]        out_ready,
  input  logic [3:0][2:0]   out_face,
  input  logic [3:0][4:0]   out_brow,
  input  logic [3:0][4:0]   out_bcol,
  input  logic [3:0][6:0]   out_index,
  input  logic [3:0][31:0]  out_data,

  input  logic              disp_valid,
  input  logic [10:0]       disp_line,
  input  logic              disp_shown,
  input  logic              disp_taken,

  output logic              mem_cmd_valid,
  input  logic              mem_cmd_ready,
  output logic              mem_cmd_write,
  output logic [23:0]       mem_cmd_addr,
  output logic [6:0]        mem_cmd_count,
  output logic [8:0]        mem_cmd_stride,
  output logic              mem_wr_valid,
  input  logic              mem_wr_ready,
  output logic [63:0]       mem_wr_data,
  input  logic              mem_wr_done,
  input  logic              mem_abort
);

  localparam int FP          = F + 2 * P;
  localparam int BLOCKS      = FP / 16;
  localparam int LINE_WORDS  = FP / 2;
  localparam int LINE_BEATS  = FP / 4;
  localparam int ROW_WORDS   = BLOCKS * 128;
  localparam int BANK_DEPTH  = ((BLOCKS + 3) / 4) * 64;
  localparam int BANK_AW     = $clog2(BANK_DEPTH);
  localparam int FILL_W      = $clog2(ROW_WORDS + 1);
  localparam int BEAT_W      = $clog2(LINE_BEATS);

  typedef enum logic [2:0] {
    IDLE, WAIT_ROW, CMD, DATA, FLUSH, DONE, STOP_DATA, STOP_WAIT
  } state_t;

  state_t state;

  logic       accepting;
  logic       release_row;
  logic       last_beat;
  logic       cmd_fire;
  logic       beat_fire;

  // Block-row bookkeeping
  logic [2:0]        head_face, next_face;
  logic [4:0]        head_brow, next_brow;
  logic              head_buf;
  logic [11:0]       head_last_line;
  logic [FILL_W-1:0] fill_count [2];

  function automatic logic [7:0] row_after(input logic [2:0] face, input logic [4:0] brow);
    if (int'(brow) == BLOCKS - 1) return {face + 3'd1, 5'd0};
    return {face, brow + 5'd1};
  endfunction

  function automatic logic [6:0] first_pieces(input logic [5:0] column_piece);
    logic [6:0] to_page;
    to_page = 7'd64 - {1'b0, column_piece};
    return (to_page < 7'(BLOCKS)) ? to_page : 7'(BLOCKS);
  endfunction

  function automatic logic [11:0] row_last_line(input logic [2:0] face, input logic [4:0] brow);
    logic [11:0] top;
    top = 12'(LAYOUT_TOP) + {3'd0, brow, 4'd0};
    if (face >= 3'd3) top = top + 12'(FP);
    return top + 12'd15;
  endfunction

  logic face_buf;
  logic scan_passed;
  logic gate_open;
  logic row_ready;

  assign accepting = (state == WAIT_ROW) || (state == CMD) || (state == DATA) || (state == FLUSH);

  // Accept lane writes
  logic [3:0] lane_want;
  logic [3:0] lane_buf;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic at_head;
      at_head      = (out_face[i] == head_face) && (out_brow[i] == head_brow);
      lane_want[i] = accepting && out_valid[i] &&
                     (at_head || ((out_face[i] == next_face) && (out_brow[i] == next_brow)));
      lane_buf[i]  = at_head ? head_buf : ~head_buf;
    end

    // Discard lane output outside a job so a lane left over from an abort never hangs
    out_ready = accepting ? lane_want : 4'b1111;
  end

  // Register accepted words
  logic [3:0]               write_valid;
  logic [3:0]               write_buf;
  logic [3:0]               write_half;
  logic [3:0][BANK_AW-1:0]  write_addr;
  logic [3:0][31:0]         write_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) write_valid <= '0;
    else     write_valid <= lane_want;
  end

  for (genvar i = 0; i < 4; i++) begin : g_write
    always_ff @(posedge clk) begin
      write_buf[i]  <= lane_buf[i];
      write_half[i] <= out_index[i][0];
      write_addr[i] <= BANK_AW'({out_bcol[i][4:2], out_index[i][6:1]});
      write_data[i] <= out_data[i];
    end
  end

  // Record which lane owns each column class
  // Dealing by block number gives each lane one column class (bcol mod 4) per block row,
  // so every lane writes a bank of its own and the drain looks the owner up here.
  logic [15:0] class_lane;
  logic [11:0] lane_class;

  for (genvar i = 0; i < 4; i++) begin : g_class
    assign lane_class[3 * i +: 3] = {lane_buf[i], out_bcol[i][1:0]};
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      if (lane_want[i]) class_lane[2 * lane_class[3 * i +: 3] +: 2] <= 2'(i);
  end

  // Read pointer
  logic              read_active;
  logic [3:0]        read_line;
  logic [BEAT_W-1:0] read_beat;
  logic              read_issue;
  logic              read_pending;
  logic [2:0]        read_key;
  logic [BANK_AW-1:0] read_addr;
  logic [2:0]        fifo_count;

  logic [BEAT_W-1:0] read_block;
  assign read_block = read_beat >> 2;
  assign read_addr  = BANK_AW'({read_block >> 2, read_line, read_beat[1:0]});
  assign read_issue = read_active && (state != IDLE) &&
                      ({1'b0, fifo_count} + {3'd0, read_pending} <= 4'd2);

  // Row buffers
  logic [16*32-1:0] bank_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_buf
    for (genvar k = 0; k < 4; k++) begin : g_bank
      for (genvar h = 0; h < 2; h++) begin : g_half
        // Collision bypass is left out because a row buffer is not written while it drains
        cell_sram_1r1w #(
          .DEPTH                 (BANK_DEPTH),
          .WIDTH                 (32),
          .OLD_DATA_ON_COLLISION (1'b0)
        ) u_sram (
          .clk           (clk),
          .write_enable  (write_valid[k] && (write_buf[k] == 1'(b)) && (write_half[k] == 1'(h))),
          .write_address (write_addr[k]),
          .write_data    (write_data[k]),
          .read_enable   (read_issue && (read_key == 3'(b * 4 + k))),
          .read_address  (read_addr),
          .read_data     (bank_rdata[64 * (b * 4 + k) + 32 * h +: 32])
        );
      end
    end
  end

  assign read_key = {head_buf, class_lane[2 * {head_buf, read_block[1:0]} +: 2]};

  // Advance read pointer
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_active  <= 1'b0;
      read_line    <= '0;
      read_beat    <= '0;
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_issue;
      if (state == IDLE || mem_abort) begin
        read_active <= 1'b0;
      end else if (state == WAIT_ROW && row_ready) begin
        read_active <= 1'b1;
        read_line   <= '0;
        read_beat   <= '0;
      end else if (read_issue) begin
        if (int'(read_beat) == LINE_BEATS - 1) begin
          read_beat <= '0;
          read_line <= read_line + 4'd1;
          if (read_line == 4'd15) read_active <= 1'b0;
        end else begin
          read_beat <= read_beat + 1'b1;
        end
      end
    end
  end

  // Select the read bank one cycle later
  logic [2:0]  read_key_q;
  logic [63:0] read_word;

  always_ff @(posedge clk) read_key_q <= read_key;

  assign read_word = bank_rdata[64 * read_key_q +: 64];

  // Beat FIFO
  logic [63:0] fifo_data [4];
  logic [1:0]  fifo_head, fifo_tail;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else if (state == IDLE) begin
      fifo_head  <= '0;
      fifo_tail  <= '0;
      fifo_count <= '0;
    end else begin
      if (read_pending) fifo_tail <= fifo_tail + 2'd1;
      if (beat_fire)    fifo_head <= fifo_head + 2'd1;
      fifo_count <= fifo_count + {2'd0, read_pending} - {2'd0, beat_fire};
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) fifo_data[fifo_tail] <= read_word;
  end

  // Latch display snapshot
  logic        snap_seen;
  logic [10:0] snap_line;
  logic        snap_shown;
  logic        snap_taken;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      snap_seen  <= 1'b0;
      snap_line  <= '0;
      snap_shown <= 1'b0;
      snap_taken <= 1'b0;
    end else begin
      if (disp_valid) begin
        snap_seen  <= 1'b1;
        snap_line  <= disp_line;
        snap_shown <= disp_shown;
        snap_taken <= disp_taken;
      end
    end
  end

  // Gate head row behind the scan
  // With no buffer finished the output shows background, and before the first snapshot
  // it is taken to show nothing and to have taken the newest finished buffer.
  logic row_full;

  assign scan_passed = {1'b0, snap_line} > head_last_line;
  assign gate_open   = !face_finished || !snap_seen ||
                       ((snap_taken != face_buf) && ((snap_shown != face_buf) || scan_passed));
  assign row_full    = fill_count[head_buf] == FILL_W'(ROW_WORDS);
  assign row_ready   = row_full && gate_open;

  // Line command state
  logic [23:0] line_addr;
  logic [3:0]  line_in_row;
  logic [6:0]  second_count;
  logic [8:0]  beats_left;
  logic [15:0] outstanding;

  logic [23:0] line_addr_next;

  assign line_addr_next = line_addr + 24'(LINE_WORDS);

  assign cmd_fire    = mem_cmd_valid && mem_cmd_ready;
  assign beat_fire   = mem_wr_valid && mem_wr_ready;
  assign last_beat   = beat_fire && (beats_left == 9'd1);
  assign release_row = (state == DATA) && last_beat && (second_count == 7'd0) && (line_in_row == 4'd15);

  assign mem_cmd_valid  = (state == CMD);
  assign mem_cmd_write  = 1'b1;
  assign mem_cmd_stride = 9'd8;
  assign mem_wr_valid   = ((state == DATA) || (state == STOP_DATA)) && (fifo_count != 3'd0);
  assign mem_wr_data    = fifo_data[fifo_head];

  // Main sequence
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= IDLE;
      face_buf       <= 1'b0;
      head_face      <= '0;
      head_brow      <= '0;
      next_face      <= '0;
      next_brow      <= '0;
      head_buf       <= 1'b0;
      head_last_line <= '0;
      line_addr      <= '0;
      line_in_row    <= '0;
      mem_cmd_addr   <= '0;
      mem_cmd_count  <= '0;
      second_count   <= '0;
      beats_left     <= '0;
    end else if (mem_abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE, DONE: begin
          if (job_start) begin
            state                  <= WAIT_ROW;
            face_buf               <= job_face_buf;
            head_face              <= '0;
            head_brow              <= '0;
            {next_face, next_brow} <= row_after(3'd0, 5'd0);
            head_buf               <= 1'b0;
            head_last_line         <= row_last_line(3'd0, 5'd0);
            line_addr              <= job_face_buf ? FACE_BASE1 : FACE_BASE0;
          end
        end

        WAIT_ROW: begin
          if (head_face == 3'd6) begin
            state <= FLUSH;
          end else if (row_ready) begin
            state         <= CMD;
            line_in_row   <= '0;
            mem_cmd_addr  <= line_addr;
            mem_cmd_count <= first_pieces(line_addr[8:3]);
            second_count  <= 7'(BLOCKS) - first_pieces(line_addr[8:3]);
          end
        end

        CMD: begin
          if (cmd_fire) begin
            state      <= DATA;
            beats_left <= {mem_cmd_count, 2'b00};
          end
        end

        DATA: begin
          if (beat_fire) beats_left <= beats_left - 9'd1;
          if (last_beat) begin
            if (second_count != 7'd0) begin
              state         <= CMD;
              mem_cmd_addr  <= {line_addr[23:9] + 15'd1, 9'd0};
              mem_cmd_count <= second_count;
              second_count  <= '0;
            end else begin
              line_addr   <= line_addr_next;
              line_in_row <= line_in_row + 4'd1;
              if (line_in_row == 4'd15) begin
                state                  <= WAIT_ROW;
                head_face              <= next_face;
                head_brow              <= next_brow;
                {next_face, next_brow} <= row_after(next_face, next_brow);
                head_buf               <= ~head_buf;
                head_last_line         <= row_last_line(next_face, next_brow);
              end else begin
                state         <= CMD;
                mem_cmd_addr  <= line_addr_next;
                mem_cmd_count <= first_pieces(line_addr_next[8:3]);
                second_count  <= 7'(BLOCKS) - first_pieces(line_addr_next[8:3]);
              end
            end
          end
        end

        FLUSH: begin
          if (outstanding == 16'd0) state <= DONE;
        end

        // Send the rest of an accepted command, because the port expects its full beat count
        STOP_DATA: begin
          if (beat_fire) beats_left <= beats_left - 9'd1;
          if (last_beat) state <= STOP_WAIT;
        end

        STOP_WAIT: begin
          if (outstanding == 16'd0) state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // Stop on a job abort
      if (job_abort) begin
        case (state)
          WAIT_ROW, CMD, FLUSH: state <= STOP_WAIT;
          DATA:                 if (last_beat) state <= STOP_WAIT;
                                else           state <= STOP_DATA;
          default: ;
        endcase
      end
    end
  end

  // Count commands in flight
  always_ff @(posedge clk or posedge rst) begin
    if (rst)            outstanding <= '0;
    else if (mem_abort) outstanding <= '0;
    else                outstanding <= outstanding + {15'd0, cmd_fire} - {15'd0, mem_wr_done};
  end

  // Sum words written and lanes stalled
  logic [5:0] words_added;
  logic [2:0] lanes_stalled;

  always_comb begin
    words_added   = '0;
    lanes_stalled = '0;
    for (int i = 0; i < 4; i++) begin
      if (write_valid[i] && !write_buf[i]) words_added[2:0] = words_added[2:0] + 3'd1;
      if (write_valid[i] &&  write_buf[i]) words_added[5:3] = words_added[5:3] + 3'd1;
      if (out_valid[i] && !out_ready[i])   lanes_stalled    = lanes_stalled + 3'd1;
    end
  end

  // Track fill of both row buffers
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fill_count[0] <= '0;
      fill_count[1] <= '0;
    end else if (state == IDLE || state == DONE) begin
      fill_count[0] <= '0;
      fill_count[1] <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (release_row && (head_buf == 1'(b))) fill_count[b] <= '0;
        else                                    fill_count[b] <= fill_count[b] + FILL_W'(words_added[3 * b +: 3]);
      end
    end
  end

  // Count lane stalls
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      stall_count <= '0;
    else if (job_start && (state == IDLE || state == DONE))
      stall_count <= '0;
    else if (accepting)
      stall_count <= stall_count + 32'(lanes_stalled);
  end

  // Count cycles held back by the scan
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      scan_wait <= '0;
    else if (job_start && (state == IDLE || state == DONE))
      scan_wait <= '0;
    else if (state == WAIT_ROW && head_face != 3'd6 && row_full && !gate_open)
      scan_wait <= scan_wait + 32'd1;
  end

  assign pack_idle = (state == IDLE) || (state == DONE);
  assign pack_done = (state == DONE);

endmodule
