// SDRAM five-port arbiter

module sdram_arbiter #(
  // Port 0 is urgent below this many words in its read buffer, port 1 at or
  // above this many words in its write buffer.
  parameter int VIDEO_OUT_WATERMARK = 384,
  parameter int VIDEO_IN_WATERMARK  = 128,
  // host bucket in words, refilled by HOST_TOKEN_RATE / 65536 words a cycle
  // (5898 gives 44.99 MB/s at 125 MHz)
  parameter int HOST_TOKEN_RATE   = 5898,
  parameter int HOST_BUCKET_WORDS = 512
) (
  input  logic             clk,
  input  logic             rst,

  // requests of ports 0 to 4
  input  logic [4:0]       req_valid,
  output logic [4:0]       req_grant,
  input  logic [4:0]       req_write,
  input  logic [4:0][23:0] req_addr,
  input  logic [4:0][6:0]  req_count,
  input  logic [4:0][8:0]  req_stride,
  input  logic [11:0]      video_out_level,
  input  logic [11:0]      video_in_level,

  // next command for the controller
  output logic             cmd_valid,
  input  logic             cmd_ready,
  input  logic             cmd_ready_soon,
  output logic [2:0]       cmd_port,
  output logic             cmd_write,
  output logic [23:0]      cmd_addr,
  output logic [6:0]       cmd_count,
  output logic [8:0]       cmd_stride
);

  localparam int TOKEN_BITS = $clog2(HOST_BUCKET_WORDS + 1) + 17;
  localparam logic [TOKEN_BITS-1:0] TOKEN_FULL = TOKEN_BITS'(HOST_BUCKET_WORDS) << 16;

  if (HOST_BUCKET_WORDS < 512) begin : small_bucket
    $error("the host bucket must hold a command of 64 pieces");
  end

  logic                  choose;
  logic [2:0]            pick;
  logic                  pick_valid;
  logic                  pending;
  logic [2:0]            pending_port;
  logic [4:0]            pending_select;
  logic                  urgent_out, urgent_in;
  logic                  urgent_turn;
  logic [1:0]            last_shared;
  logic [3:0]            shared_valid;
  logic [TOKEN_BITS-1:0] tokens;
  logic [TOKEN_BITS-1:0] host_cost;
  logic                  host_allowed;

  // Choose in one cycle and grant in the next, only into an empty register
  // and from registered watermark flags. This keeps the controller timers,
  // the level compares and the port mux on separate paths. The controller
  // spends at least 11 cycles on a grant, so the two cycles are hidden.
  logic below_out_watermark, above_in_watermark;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      below_out_watermark <= 1'b0;
      above_in_watermark  <= 1'b0;
    end else begin
      below_out_watermark <= video_out_level < 12'(VIDEO_OUT_WATERMARK);
      above_in_watermark  <= video_in_level >= 12'(VIDEO_IN_WATERMARK);
    end

  assign shared_valid = req_valid[3:0];
  assign choose     = !cmd_valid && !pending && cmd_ready_soon;
  assign urgent_out = req_valid[0] && below_out_watermark;
  assign urgent_in  = req_valid[1] && above_in_watermark;

  assign host_cost    = TOKEN_BITS'({req_count[4], 3'b000}) << 16;
  assign host_allowed = req_valid[4] && tokens >= host_cost;

  // urgent video first, then ports 0 to 3 in turn, then the host
  always_comb begin
    pick       = 3'd0;
    pick_valid = 1'b1;
    if (urgent_out && (!urgent_in || !urgent_turn)) begin
      pick = 3'd0;
    end else if (urgent_in) begin
      pick = 3'd1;
    end else if (shared_valid != 0) begin
      for (int k = 4; k >= 1; k--)
        if (shared_valid[last_shared + 2'(k)]) pick = {1'b0, last_shared + 2'(k)};
    end else if (host_allowed) begin
      pick = 3'd4;
    end else begin
      pick_valid = 1'b0;
    end
  end

  // A port that closed between choice and grant is skipped. The choice is
  // also kept one-hot, so that each grant is one gate from flops.
  assign req_grant = pending_select & req_valid;

  // remember the choice, then hold the granted command until it is taken
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      pending        <= 1'b0;
      pending_port   <= '0;
      pending_select <= '0;
      cmd_valid      <= 1'b0;
      cmd_port       <= '0;
      urgent_turn    <= 1'b0;
      last_shared    <= 2'd3;
    end else begin
      if (cmd_ready) cmd_valid <= 1'b0;
      if (choose && pick_valid) begin
        pending        <= 1'b1;
        pending_port   <= pick;
        pending_select <= 5'(1) << pick;
        if (urgent_out && urgent_in) urgent_turn <= !urgent_turn;
        if (!pick[2]) last_shared <= pick[1:0];
      end
      if (pending) begin
        pending        <= 1'b0;
        pending_select <= '0;
        cmd_valid      <= req_grant != 0;
        cmd_port       <= pending_port;
      end
    end

  always_ff @(posedge clk)
    if (pending) begin
      cmd_write  <= req_write[pending_port];
      cmd_addr   <= req_addr[pending_port];
      cmd_count  <= req_count[pending_port];
      cmd_stride <= req_stride[pending_port];
    end

  // Refill the host bucket and charge it one cycle after each host grant.
  // The register holds that grant for at least a cycle, so no second host
  // grant can see the uncharged bucket.
  logic [TOKEN_BITS-1:0] filled;
  logic [TOKEN_BITS-1:0] charge;

  always_comb begin
    filled = tokens + TOKEN_BITS'(HOST_TOKEN_RATE);
    if (filled > TOKEN_FULL) filled = TOKEN_FULL;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      tokens <= TOKEN_FULL;
      charge <= '0;
    end else begin
      tokens <= filled - charge;
      charge <= req_grant[4] ? host_cost : '0;
    end

endmodule
