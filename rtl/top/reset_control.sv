// Reset controller

module reset_control #(
  parameter int HOLD_CYCLES  = 16,
  parameter int PULSE_CYCLES = 8,
  parameter int STOP_CYCLES  = 16,
  parameter int RETURN_EDGES = 1024
) (
  input  logic       clk_ref,
  input  logic       button_n,
  input  logic       pll_lock,
  input  logic       vin_lock,
  output logic       rst_ref,

  input  logic [5:0] domain_clk,
  output logic [5:0] domain_rst,

  input  logic       soft_valid,
  input  logic [5:0] soft_mask,

  output logic [4:0] iso_a_req,
  input  logic [4:0] iso_a_ack,
  output logic       iso_b_req,
  input  logic [4:0] iso_b_ack,

  input  logic       vin_clk_pin,
  output logic       vin_present,
  output logic       rx_present,
  output logic       vin_lost
);

  // number the domains in SOFT_RESET bit order
  localparam int VIN   = 0;
  localparam int VOUT  = 1;
  localparam int SDRAM = 2;
  localparam int CORE  = 3;
  localparam int RX    = 4;
  localparam int TX    = 5;

  // map each arbiter port to its client, side B is always the SDRAM
  function automatic int side_a(input int port);
    case (port)
      0: return VOUT;
      1: return VIN;
      2, 3: return CORE;
      default: return TX;
    endcase
  endfunction

  // hold everything after the button and until PLL lock
  logic                           button_rst;
  logic [$clog2(HOLD_CYCLES+1)-1:0] hold;
  logic                           pll_lock_sync, vin_lock_sync;
  logic                           global_reset;

  assign button_rst = !button_n;

  reset_sync ref_reset (
    .clk  (clk_ref),
    .arst (button_rst),
    .rst  (rst_ref)
  );

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref)                               hold <= '0;
    else if (hold != $bits(hold)'(HOLD_CYCLES)) hold <= hold + 1'b1;

  cdc_sync #(.WIDTH(2)) lock_crossing (
    .clk (clk_ref),
    .rst (rst_ref),
    .d   ({vin_lock, pll_lock}),
    .q   ({vin_lock_sync, pll_lock_sync})
  );

  assign global_reset = hold != $bits(hold)'(HOLD_CYCLES) || !pll_lock_sync;

  // watch the video-in and receive clocks
  clock_monitor #(
    .STOP_CYCLES  (STOP_CYCLES),
    .RETURN_EDGES (RETURN_EDGES)
  ) vin_monitor (
    .clk_ref     (clk_ref),
    .rst_ref     (rst_ref),
    .clk_watched (vin_clk_pin),
    .present     (vin_present)
  );

  clock_monitor #(
    .STOP_CYCLES  (STOP_CYCLES),
    .RETURN_EDGES (RETURN_EDGES)
  ) rx_monitor (
    .clk_ref     (clk_ref),
    .rst_ref     (rst_ref),
    .clk_watched (domain_clk[RX]),
    .present     (rx_present)
  );

  logic [5:0] absent;
  assign absent = {1'b0, !rx_present, 3'b000, !(vin_present && vin_lock_sync)};

  // bring acknowledges and domain resets into the reference clock
  logic [4:0] iso_a_ack_sync, iso_b_ack_sync;
  logic [5:0] domain_rst_sync;

  cdc_sync #(.WIDTH(10)) ack_crossing (
    .clk (clk_ref),
    .rst (rst_ref),
    .d   ({iso_b_ack, iso_a_ack}),
    .q   ({iso_b_ack_sync, iso_a_ack_sync})
  );

  cdc_sync #(.WIDTH(6)) reset_crossing (
    .clk (clk_ref),
    .rst (rst_ref),
    .d   (domain_rst),
    .q   (domain_rst_sync)
  );

  // step each domain through isolate, reset, release and reopen
  typedef enum logic [1:0] {
    HOLD,
    RELEASE,
    RUN,
    ISOLATE
  } domain_state_t;

  domain_state_t state [6];
  logic [$clog2(PULSE_CYCLES+1)-1:0] pulse [6];
  logic [5:0] domain_arst;
  logic [5:0] held, isolating, closed, opened;
  logic [5:0] soft_pending;

  always_comb
    for (int d = 0; d < 6; d++) begin
      held[d]      = state[d] == HOLD;
      isolating[d] = state[d] != RUN;
    end

  // A bridge counts as closed towards domain d when its live side has
  // acknowledged, or when that side is held in reset itself and has no
  // clock to answer with.
  always_comb begin
    closed = '1;
    opened = '1;
    for (int p = 0; p < 5; p++) begin
      if (!(iso_a_ack_sync[p] || held[SDRAM])) closed[side_a(p)] = 1'b0;
      if (!(iso_b_ack_sync[p] || held[side_a(p)])) closed[SDRAM] = 1'b0;
      if (iso_a_ack_sync[p]) opened[side_a(p)] = 1'b0;
      if (iso_b_ack_sync[p]) opened[SDRAM] = 1'b0;
    end
  end

  for (genvar d = 0; d < 6; d++) begin : domain
    always_ff @(posedge clk_ref or posedge rst_ref)
      if (rst_ref) begin
        state[d]        <= HOLD;
        pulse[d]        <= $bits(pulse[d])'(PULSE_CYCLES);
        domain_arst[d]  <= 1'b1;
        soft_pending[d] <= 1'b0;
      end else if (global_reset) begin
        state[d]        <= HOLD;
        pulse[d]        <= $bits(pulse[d])'(PULSE_CYCLES);
        domain_arst[d]  <= 1'b1;
        soft_pending[d] <= 1'b0;
      end else begin
        // a request for a domain already in sequence has nothing left to do
        if (state[d] == RUN && soft_valid && soft_mask[d])
          soft_pending[d] <= 1'b1;

        case (state[d])
          HOLD:
            if (pulse[d] != '0) begin
              pulse[d] <= pulse[d] - 1'b1;
            end else if (!absent[d]) begin
              state[d]       <= RELEASE;
              domain_arst[d] <= 1'b0;
            end
          RELEASE:
            if (absent[d]) begin
              state[d]       <= HOLD;
              pulse[d]       <= $bits(pulse[d])'(PULSE_CYCLES);
              domain_arst[d] <= 1'b1;
            end else if (!domain_rst_sync[d]) begin
              state[d] <= RUN;
            end
          // Start only after the acknowledges of the last sequence have
          // fallen, or a stale acknowledge would pass the isolate step.
          RUN:
            if ((absent[d] || soft_pending[d]) && opened[d]) begin
              state[d]        <= ISOLATE;
              soft_pending[d] <= 1'b0;
            end
          ISOLATE:
            if (closed[d]) begin
              state[d]       <= HOLD;
              pulse[d]       <= $bits(pulse[d])'(PULSE_CYCLES);
              domain_arst[d] <= 1'b1;
            end
        endcase
      end

    reset_sync domain_reset (
      .clk  (domain_clk[d]),
      .arst (domain_arst[d]),
      .rst  (domain_rst[d])
    );
  end

  // raise the isolation requests of every bridge next to a domain in sequence
  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) begin
      iso_a_req <= '1;
      iso_b_req <= 1'b1;
    end else begin
      for (int p = 0; p < 5; p++) iso_a_req[p] <= isolating[side_a(p)];
      iso_b_req <= isolating[SDRAM];
    end

  // report a video-in reset alone, which loses the frame being captured
  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) vin_lost <= 1'b0;
    else         vin_lost <= !global_reset && state[VIN] == RUN
                             && (absent[VIN] || soft_pending[VIN]) && opened[VIN];

endmodule
