// Register bus crossing

module reg_crossing #(
  parameter int TIMEOUT_CYCLES = 256
) (
  input  logic        clk_tx,
  input  logic        rst_tx,

  // one operation at a time from the request engine
  input  logic        op_valid,
  output logic        op_ready,
  input  logic        op_write,
  input  logic [15:0] op_addr,
  input  logic [31:0] op_wdata,
  output logic        done,
  output logic [31:0] done_rdata,
  output logic        done_error,
  output logic        done_skipped,

  // register bus of the core on the control clock
  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        ctrl_en,
  output logic        reg_valid,
  input  logic        reg_ready,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_rvalid,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error,

  // isolation, requests on clk_ref
  input  logic        iso_core_req,
  output logic        iso_core_ack,
  input  logic        iso_tx_req,
  output logic        iso_tx_ack
);

  localparam int REQUEST_BITS = 2 + 1 + 16 + 32;
  localparam int ANSWER_BITS  = 2 + 1 + 32;
  localparam int TIMER_BITS   = $clog2(TIMEOUT_CYCLES + 1);

  logic                    request_valid, request_ready;
  logic [REQUEST_BITS-1:0] request_word, core_request_word;
  logic                    core_request_valid;
  logic                    answer_valid, answer_ready;
  logic [ANSWER_BITS-1:0]  answer_word, tx_answer_word;
  logic                    tx_answer_valid;
  logic [1:0]              request_iso_ack, answer_iso_ack;

  cdc_word #(.WIDTH(REQUEST_BITS)) request_crossing (
    .src_clk     (clk_tx),
    .src_rst     (rst_tx),
    .src_valid   (request_valid),
    .src_ready   (request_ready),
    .src_data    (request_word),
    .dst_clk     (clk_core),
    .dst_rst     (rst_core),
    .dst_valid   (core_request_valid),
    .dst_data    (core_request_word),
    .iso_src_req (iso_tx_req),
    .iso_src_ack (request_iso_ack[1]),
    .iso_dst_req (iso_core_req),
    .iso_dst_ack (request_iso_ack[0])
  );

  cdc_word #(.WIDTH(ANSWER_BITS)) answer_crossing (
    .src_clk     (clk_core),
    .src_rst     (rst_core),
    .src_valid   (answer_valid),
    .src_ready   (answer_ready),
    .src_data    (answer_word),
    .dst_clk     (clk_tx),
    .dst_rst     (rst_tx),
    .dst_valid   (tx_answer_valid),
    .dst_data    (tx_answer_word),
    .iso_src_req (iso_core_req),
    .iso_src_ack (answer_iso_ack[1]),
    .iso_dst_req (iso_tx_req),
    .iso_dst_ack (answer_iso_ack[0])
  );

  // Transmit side

  logic       core_blocked, core_isolated;
  logic [1:0] tx_status;

  // A core that is in reset or about to be reset takes no operation. The
  // status is registered once more, so that the block is a single flop in
  // front of the request handshake.
  cdc_sync #(.WIDTH(2)) core_state_sync (
    .clk (clk_tx),
    .rst (rst_tx),
    .d   ({iso_core_req, rst_core}),
    .q   (tx_status)
  );

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      core_isolated <= 1'b0;
      core_blocked  <= 1'b0;
    end else begin
      core_isolated <= tx_status[1];
      core_blocked  <= |tx_status;
    end

  typedef enum logic [1:0] {
    TX_IDLE,
    TX_OFFER,
    TX_WAIT
  } tx_state_t;

  tx_state_t             tx_state;
  logic [1:0]            tag;
  logic [TIMER_BITS-1:0] timer;
  logic                  expired;
  logic                  answered;

  assign op_ready      = tx_state == TX_IDLE;
  assign request_valid = tx_state == TX_OFFER && !core_blocked;
  assign answered      = tx_state == TX_WAIT && tx_answer_valid && tx_answer_word[34:33] == tag;

  // Flag the timeout a cycle ahead. The timer counts only outside TX_IDLE
  // and restarts from zero when an operation is taken, so the flag equals
  // the compare in every cycle that reads it.
  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) expired <= 1'b0;
    else        expired <= tx_state != TX_IDLE && timer == TIMER_BITS'(TIMEOUT_CYCLES - 1);

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      tx_state     <= TX_IDLE;
      tag          <= '0;
      timer        <= '0;
      done         <= 1'b0;
    end else begin
      done <= 1'b0;
      if (tx_state != TX_IDLE) timer <= timer + 1'b1;

      case (tx_state)
        // take the operation, or skip it at once while the core is blocked
        TX_IDLE:
          if (op_valid) begin
            timer <= '0;
            if (core_blocked) begin
              done <= 1'b1;
            end else begin
              tag      <= tag + 1'b1;
              tx_state <= TX_OFFER;
            end
          end

        TX_OFFER:
          if (core_blocked || expired) begin
            done     <= 1'b1;
            tx_state <= TX_IDLE;
          end else if (request_ready) begin
            tx_state <= TX_WAIT;
          end

        // take only the answer that carries this operation's tag
        TX_WAIT:
          if (answered || core_blocked || expired) begin
            done     <= 1'b1;
            tx_state <= TX_IDLE;
          end

        default: tx_state <= TX_IDLE;
      endcase
    end

  // Carry the answer with done, or a skip when there is none. The engine
  // reads these only in the cycle of done.
  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) begin
      done_rdata   <= '0;
      done_error   <= 1'b0;
      done_skipped <= 1'b0;
    end else begin
      done_rdata   <= answered ? tx_answer_word[31:0] : '0;
      done_error   <= answered && tx_answer_word[32];
      done_skipped <= !answered;
    end

  always_ff @(posedge clk_tx)
    if (tx_state == TX_IDLE && op_valid)
      request_word <= {tag + 1'b1, op_write, op_addr, op_wdata};

  // Core side, stepped on ctrl_en

  logic       tx_closing;
  logic       arrived;
  logic [1:0] core_tag;

  cdc_sync #(.WIDTH(1)) tx_iso_sync (
    .clk (clk_core),
    .rst (rst_core),
    .d   (iso_tx_req),
    .q   (tx_closing)
  );

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_REQUEST,
    CORE_RESULT,
    CORE_ANSWER
  } core_state_t;

  core_state_t core_state;

  assign answer_valid = core_state == CORE_ANSWER && !tx_closing;

  // hold a request that arrives between control edges
  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core)                                 arrived <= 1'b0;
    else if (core_request_valid)                  arrived <= 1'b1;
    else if (ctrl_en && core_state == CORE_IDLE)  arrived <= 1'b0;

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) begin
      core_state <= CORE_IDLE;
      reg_valid  <= 1'b0;
    end else if (core_state == CORE_ANSWER) begin
      // The answer is dropped when the transmit side is about to be reset,
      // because its tag would meet a restarted count there.
      if (answer_ready || tx_closing) core_state <= CORE_IDLE;
    end else if (ctrl_en) begin
      case (core_state)
        CORE_IDLE:
          if (arrived && !tx_closing) begin
            reg_valid  <= 1'b1;
            core_state <= CORE_REQUEST;
          end
        CORE_REQUEST:
          if (reg_ready) begin
            reg_valid  <= 1'b0;
            core_state <= CORE_RESULT;
          end
        CORE_RESULT:
          if (reg_rvalid) core_state <= CORE_ANSWER;
        default: core_state <= CORE_IDLE;
      endcase
    end

  always_ff @(posedge clk_core)
    if (ctrl_en && core_state == CORE_IDLE && arrived)
      {core_tag, reg_write, reg_addr, reg_wdata} <= core_request_word;

  always_ff @(posedge clk_core)
    if (ctrl_en && core_state == CORE_RESULT && reg_rvalid)
      answer_word <= {core_tag, reg_error, reg_rdata};

  // Acknowledge

  always_ff @(posedge clk_tx or posedge rst_tx)
    if (rst_tx) iso_core_ack <= 1'b0;
    else        iso_core_ack <= core_isolated && tx_state == TX_IDLE && request_iso_ack[0] && answer_iso_ack[1];

  always_ff @(posedge clk_core or posedge rst_core)
    if (rst_core) iso_tx_ack <= 1'b0;
    else          iso_tx_ack <= tx_closing && core_state == CORE_IDLE
                                && request_iso_ack[1] && answer_iso_ack[0];

endmodule
