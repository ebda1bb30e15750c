// Receive delay control

module rx_delay_control #(
  parameter logic [6:0] TAP_RESET = 7'd74
) (
  // frame verdicts (clk_rx)
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic        frame_good,
  input  logic        frame_bad,

  // RX_DELAY and RX_TRIAL (clk_ref)
  input  logic        clk_ref,
  input  logic        rst_ref,
  input  logic        write,
  input  logic [31:0] write_data,
  output logic [31:0] value,
  output logic [31:0] trial_counts,

  // delay line controls
  output logic        delay_loadn,
  output logic        delay_move,
  output logic        delay_direction,

  // isolation before a reset of clk_rx, on clk_ref
  input  logic        iso_rx_req,
  output logic        iso_rx_ack
);

  // count the verdicts across, as numbers per clk_ref cycle
  logic [3:0] good_new, bad_new;
  logic       good_iso_ack, bad_iso_ack;
  logic [1:0] ref_iso_ack;

  cdc_count #(.WIDTH(4), .SETTLE_CYCLES(24), .DRAIN_CYCLES(32)) good_crossing (
    .src_clk     (clk_rx),
    .src_rst     (rst_rx),
    .src_pulse   (frame_good),
    .dst_clk     (clk_ref),
    .dst_rst     (rst_ref),
    .dst_count   (good_new),
    .iso_src_req (iso_rx_req),
    .iso_src_ack (good_iso_ack),
    .iso_dst_req (1'b0),
    .iso_dst_ack (ref_iso_ack[0])
  );

  cdc_count #(.WIDTH(4), .SETTLE_CYCLES(24), .DRAIN_CYCLES(32)) bad_crossing (
    .src_clk     (clk_rx),
    .src_rst     (rst_rx),
    .src_pulse   (frame_bad),
    .dst_clk     (clk_ref),
    .dst_rst     (rst_ref),
    .dst_count   (bad_new),
    .iso_src_req (iso_rx_req),
    .iso_src_ack (bad_iso_ack),
    .iso_dst_req (1'b0),
    .iso_dst_ack (ref_iso_ack[1])
  );

  assign iso_rx_ack = good_iso_ack && bad_iso_ack;

  // The reference domain is never reset alone, and the reserved bits of a
  // write are dropped.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused;
  assign unused = ^ref_iso_ack ^ write_data[30] ^ (|write_data[28:24]) ^ write_data[15] ^ write_data[7];
  /* verilator lint_on UNUSEDSIGNAL */

  // RX_DELAY fields and position of the delay line
  logic [6:0]  tap_set, trial_tap, tap, target;
  logic [7:0]  trial_length;
  logic [19:0] trial_left;
  logic        hunt, trial, step, moving;
  logic [2:0]  bad_count;
  logic        hunt_step;

  assign target = trial ? trial_tap : tap_set;
  assign moving = step || tap != target;
  assign value  = {trial, moving, hunt, 5'd0, trial_length, 1'b0, trial_tap, 1'b0, tap_set};

  // Step 4 taps up on the eighth bad frame in a row. A cycle that brings a
  // good frame clears the run and drops its bad frames, because their order
  // is lost in the crossing. Bad frames beyond the eighth are dropped too.
  logic [4:0] bad_run;

  assign bad_run   = 5'(bad_count) + 5'(bad_new);
  assign hunt_step = hunt && !trial && !moving && good_new == 4'd0 && bad_run >= 5'd8;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref)                                                   bad_count <= '0;
    else if (!hunt || trial || moving || good_new != 4'd0 || hunt_step) bad_count <= '0;
    else                                                           bad_count <= bad_run[2:0];

  // Wait one longest frame after each move before a trial counts, because a
  // frame that spans the last step can be damaged by the move and its
  // verdict arrives after the move has ended.
  localparam int SETTLE_CYCLES = 400;

  logic [8:0] settle;
  logic       settled;

  assign settled = settle == 9'(SETTLE_CYCLES);

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref)                  settle <= '0;
    else if (write || moving)     settle <= '0;
    else if (!settled)            settle <= settle + 9'd1;

  // Take a write at once. The trial time runs only while the delay line
  // has settled at the trial tap, and a length of 0 counts as 1.
  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      tap_set      <= TAP_RESET;
      trial_tap    <= '0;
      trial_length <= '0;
      hunt         <= 1'b1;
      trial        <= 1'b0;
      trial_left   <= '0;
    end else if (write) begin
      tap_set      <= write_data[6:0];
      trial_tap    <= write_data[14:8];
      trial_length <= write_data[23:16];
      hunt         <= write_data[29];
      trial        <= write_data[31];
      trial_left   <= {write_data[23:16] == 8'd0 ? 8'd1 : write_data[23:16], 12'd0};
    end else begin
      if (hunt_step) tap_set <= tap_set + 7'd4;

      if (trial && !moving && settled) begin
        trial_left <= trial_left - 20'd1;
        if (trial_left == 20'd1) trial <= 1'b0;
      end
    end

  // Count the frames of the hold time, from the settle after the move to the
  // trial tap until the trial ends. Only a write that starts a trial clears
  // them.
  logic [15:0] trial_good, trial_bad;
  logic        holding;

  assign holding      = trial && !moving && settled;
  assign trial_counts = {trial_bad, trial_good};

  // add every verdict of the cycle, saturating
  logic [16:0] good_total, bad_total;

  assign good_total = 17'(trial_good) + 17'(good_new);
  assign bad_total  = 17'(trial_bad) + 17'(bad_new);

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      trial_good <= '0;
      trial_bad  <= '0;
    end else if (write && write_data[31]) begin
      trial_good <= '0;
      trial_bad  <= '0;
    end else if (holding) begin
      trial_good <= good_total[16] ? '1 : good_total[15:0];
      trial_bad  <= bad_total[16] ? '1 : bad_total[15:0];
    end

  // Step the delay line at most once in 16 cycles. DIRECTION is set in
  // phase 0 and MOVE is high in phases 2 and 3, so DIRECTION is steady from
  // four cycles before the falling edge of MOVE to twelve cycles after it.
  logic [3:0] phase;

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      phase           <= '0;
      step            <= 1'b0;
      tap             <= TAP_RESET;
      delay_loadn     <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
    end else begin
      delay_loadn <= 1'b1;
      phase       <= phase + 4'd1;
      case (phase)
        4'd0:
          if (tap != target) begin
            step            <= 1'b1;
            delay_direction <= target < tap;
          end
        4'd2:
          delay_move <= step;
        4'd4: begin
          delay_move <= 1'b0;
          step       <= 1'b0;
          if (step) tap <= delay_direction ? tap - 7'd1 : tap + 7'd1;
        end
        default: ;
      endcase
    end

endmodule
