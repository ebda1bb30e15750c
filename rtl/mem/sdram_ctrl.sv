// SDR SDRAM controller

module sdram_ctrl #(
  // Timing in cycles of clk_sdram, each figure of the part rounded up to
  // whole 8 ns cycles
  parameter int T_RCD = 3,
  parameter int T_RP  = 3,
  parameter int T_RAS = 6,
  parameter int T_RC  = 8,
  parameter int T_WR  = 2,
  parameter int T_RFC = 8,
  parameter int T_MRD = 2,
  // 200 us power-up wait, and one refresh every 7.68 us (8192 rows in 63 ms)
  parameter int INIT_CYCLES = 25000,
  parameter int REFRESH_INTERVAL = 960,
  // Cycles from a READ on the command register to its first word on
  // phy_dq_in. The I/O register launches the READ a cycle later, and the
  // word is valid at the pins for the fourth clk_sdram edge after that. Five
  // holds only while clk_sdram_fwd lags clk_sdram by 3.25 to 3.75 ns (the PLL
  // sets 3.75 ns). At 4 ns and above the word comes too late for that edge.
  parameter int READ_LATENCY = 5
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        warm_start,
  output logic        init_done,

  // granted command
  input  logic        cmd_valid,
  output logic        cmd_ready,
  output logic        cmd_ready_soon,
  input  logic [2:0]  cmd_port,
  input  logic        cmd_write,
  input  logic [23:0] cmd_addr,
  input  logic [6:0]  cmd_count,
  input  logic [8:0]  cmd_stride,

  // write data, registered by the bridge at each wr_pop and taken a cycle
  // later
  output logic        wr_pop,
  output logic [2:0]  wr_port,
  input  logic [31:0] wr_data,
  output logic        write_done,
  output logic [2:0]  write_done_port,

  // read data
  output logic        rd_valid,
  output logic [2:0]  rd_port,
  output logic [31:0] rd_data,
  output logic        rd_last,

  // PHY
  output logic        phy_cke,
  output logic        phy_cs_n,
  output logic        phy_ras_n,
  output logic        phy_cas_n,
  output logic        phy_we_n,
  output logic [1:0]  phy_ba,
  output logic [12:0] phy_addr,
  output logic [3:0]  phy_dqm,
  output logic [31:0] phy_dq_out,
  output logic        phy_dq_oe,
  input  logic [31:0] phy_dq_in
);

  // burst length 8, sequential, CAS latency 3, burst writes
  localparam logic [12:0] MODE_REGISTER = 13'h0033;

  // {cs_n, ras_n, cas_n, we_n}
  localparam logic [3:0] COMMAND_NOP       = 4'b0111;
  localparam logic [3:0] COMMAND_ACTIVE    = 4'b0011;
  localparam logic [3:0] COMMAND_READ      = 4'b0101;
  localparam logic [3:0] COMMAND_WRITE     = 4'b0100;
  localparam logic [3:0] COMMAND_PRECHARGE = 4'b0010;
  localparam logic [3:0] COMMAND_REFRESH   = 4'b0001;
  localparam logic [3:0] COMMAND_MODE      = 4'b0000;

  // Wait this long after a warm reset before PRECHARGE ALL, so that a
  // command cut short by the reset still meets tRAS, tWR and tRFC.
  localparam int WARM_CYCLES = T_RFC > T_RC ? T_RFC : T_RC;

  typedef enum logic [2:0] {
    INIT_START,
    INIT_WAIT,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    IDLE,
    ACCESS,
    CLOSE
  } state_t;

  state_t      state;
  logic [14:0] timer;
  logic [3:0]  ras_timer;
  logic [3:0]  rc_timer;
  logic        second_refresh;

  logic        grant_write;
  logic [2:0]  grant_port;
  logic [1:0]  grant_bank;
  logic [8:0]  grant_column;
  logic [8:0]  grant_stride;
  logic [6:0]  pieces_left;

  logic [3:0]  command;
  logic [3:0]  pop_left;
  logic        pop_start;
  logic        wr_pop_late;
  logic [2:0]  refresh_pending;
  logic [9:0]  refresh_count;

  if (T_RCD < 2) begin : short_rcd
    $error("T_RCD below 2 leaves no cycle to fetch write data");
  end
  if (READ_LATENCY < 3) begin : short_read_latency
    $error("READ_LATENCY below 3 is not supported");
  end

  assign {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} = command;

  assign cmd_ready = state == IDLE && timer == 0 && rc_timer == 0 && refresh_pending == 0;
  assign cmd_ready_soon = state == IDLE || state == CLOSE;

  // count refresh intervals from the end of initialization
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      refresh_count <= '0;
    end else if (init_done) begin
      if (refresh_count == 10'(REFRESH_INTERVAL - 1)) refresh_count <= '0;
      else refresh_count <= refresh_count + 10'd1;
    end

  // sequence commands
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state           <= INIT_START;
      timer           <= '0;
      ras_timer       <= '0;
      rc_timer        <= '0;
      second_refresh  <= 1'b0;
      init_done       <= 1'b0;
      command         <= COMMAND_NOP;
      phy_cke         <= 1'b1;
      phy_dqm         <= 4'hf;
      refresh_pending <= '0;
      pop_left        <= '0;
      wr_pop          <= 1'b0;
      wr_pop_late     <= 1'b0;
      phy_ba          <= '0;
      phy_addr        <= '0;
      phy_dq_oe       <= 1'b0;
      write_done      <= 1'b0;
      grant_write     <= 1'b0;
      grant_port      <= '0;
      grant_bank      <= '0;
      grant_column    <= '0;
      grant_stride    <= '0;
      pieces_left     <= '0;
    end else begin
      // Drive CKE in every cycle. A flop written only in its reset branch
      // was mapped with an undefined data input.
      phy_cke    <= 1'b1;
      command    <= COMMAND_NOP;
      write_done <= 1'b0;
      if (timer != 0)     timer     <= timer - 15'd1;
      if (ras_timer != 0) ras_timer <= ras_timer - 4'd1;
      if (rc_timer != 0)  rc_timer  <= rc_timer - 4'd1;

      if (refresh_count == 10'(REFRESH_INTERVAL - 1) && refresh_pending != 3'd7)
        refresh_pending <= refresh_pending + 3'd1;

      // Pop write data two cycles ahead of the WRITE. The bridge registers
      // each popped word, so the word reaches phy_dq_out a cycle after its
      // pop and the block RAM output never drives the port mux.
      if (pop_left != 0) pop_left <= pop_left - 4'd1;
      if (pop_start)     pop_left <= 4'd8;
      wr_pop      <= pop_left > 4'd1 || pop_start;
      wr_pop_late <= wr_pop;
      phy_dq_oe   <= wr_pop_late;

      unique case (state)
        // skip the power-up pause when the part kept its initialization
        INIT_START: begin
          timer <= warm_start ? 15'(WARM_CYCLES - 1) : 15'(INIT_CYCLES - 1);
          state <= INIT_WAIT;
        end

        INIT_WAIT:
          if (timer == 0) begin
            state <= INIT_PRECHARGE;
          end

        INIT_PRECHARGE: begin
          command       <= COMMAND_PRECHARGE;
          phy_addr      <= 13'h0400;
          timer         <= 15'(T_RP - 1);
          state         <= INIT_REFRESH;
        end

        INIT_REFRESH:
          if (timer == 0) begin
            command        <= COMMAND_REFRESH;
            timer          <= 15'(T_RFC - 1);
            second_refresh <= !second_refresh;
            if (second_refresh) state <= INIT_MODE;
          end

        INIT_MODE:
          if (timer == 0) begin
            command   <= COMMAND_MODE;
            phy_addr  <= MODE_REGISTER;
            phy_ba    <= 2'b00;
            timer     <= 15'(T_MRD - 1);
            phy_dqm   <= 4'h0;
            init_done <= 1'b1;
            state     <= IDLE;
          end

        IDLE:
          if (timer == 0 && rc_timer == 0 && refresh_pending != 0) begin
            command         <= COMMAND_REFRESH;
            timer           <= 15'(T_RFC - 1);
            refresh_pending <= refresh_pending - 3'd1
                             + 3'(refresh_count == 10'(REFRESH_INTERVAL - 1));
          end else if (cmd_valid && cmd_ready) begin
            command      <= COMMAND_ACTIVE;
            phy_ba       <= cmd_addr[10:9];
            phy_addr     <= cmd_addr[23:11];
            timer        <= 15'(T_RCD - 1);
            ras_timer    <= 4'(T_RAS - 1);
            rc_timer     <= 4'(T_RC - 1);
            grant_write  <= cmd_write;
            grant_port   <= cmd_port;
            grant_bank   <= cmd_addr[10:9];
            grant_column <= cmd_addr[8:0];
            grant_stride <= cmd_stride;
            pieces_left  <= cmd_count;
            state        <= ACCESS;
          end

        ACCESS: begin
          if (timer == 0) begin
            command      <= grant_write ? COMMAND_WRITE : COMMAND_READ;
            phy_ba       <= grant_bank;
            phy_addr     <= {4'b0000, grant_column};
            grant_column <= grant_column + grant_stride;
            pieces_left  <= pieces_left - 7'd1;
            if (pieces_left == 7'd1) begin
              timer <= grant_write ? 15'(6 + T_WR) : 15'd7;
              state <= CLOSE;
            end else begin
              timer <= 15'd7;
            end
          end
        end

        // Close the row after every grant. The ports rarely return to the
        // same row, and a closed bank lets refresh start without a PRECHARGE.
        CLOSE:
          if (timer == 0 && ras_timer == 0) begin
            command    <= COMMAND_PRECHARGE;
            phy_ba     <= grant_bank;
            phy_addr   <= 13'h0000;
            timer      <= 15'(T_RP - 1);
            write_done <= grant_write;
            state      <= IDLE;
          end

        default: state <= IDLE;
      endcase
    end

  // With T_RCD of 2 the first burst starts its pops at the grant itself.
  assign pop_start = state == ACCESS && timer == 2 && grant_write
                  || T_RCD == 2 && state == IDLE && cmd_valid && cmd_ready && cmd_write;

  assign wr_port         = grant_port;
  assign write_done_port = grant_port;

  // take the word that the bridge registered at the last pop
  always_ff @(posedge clk)
    if (wr_pop_late) phy_dq_out <= wr_data;

  // mark the returning words of every READ
  logic [READ_LATENCY-2:0] read_issue;
  logic [READ_LATENCY-2:0] read_issue_last;
  logic [2:0]              read_issue_port [READ_LATENCY-1];
  logic                    reading;
  logic [2:0]              read_word;
  logic                    read_last_burst;
  logic [2:0]              read_port;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      read_issue <= '0;
      reading    <= 1'b0;
      read_word  <= '0;
      read_port  <= '0;
      rd_valid   <= 1'b0;
      rd_last    <= 1'b0;
      rd_port    <= '0;
    end else begin
      read_issue <= {read_issue[READ_LATENCY-3:0], command == COMMAND_READ};

      if (read_issue[READ_LATENCY-2]) begin
        reading   <= 1'b1;
        read_word <= '0;
        read_port <= read_issue_port[READ_LATENCY-2];
      end else begin
        if (read_word == 3'd7) reading <= 1'b0;
        read_word <= read_word + 3'd1;
      end

      rd_valid <= reading;
      rd_last  <= reading && read_last_burst && read_word == 3'd7;
      rd_port  <= read_port;
    end

  always_ff @(posedge clk) begin
    read_issue_last    <= {read_issue_last[READ_LATENCY-3:0], pieces_left == 0};
    read_issue_port[0] <= grant_port;
    for (int i = 1; i < READ_LATENCY - 1; i++) read_issue_port[i] <= read_issue_port[i-1];
    if (read_issue[READ_LATENCY-2]) read_last_burst <= read_issue_last[READ_LATENCY-2];
    rd_data <= phy_dq_in;
  end

endmodule
