// Reset controller

module reset_control #(
  parameter int HOLD_CYCLES    = 16,
  parameter int PULSE_CYCLES   = 16,
  parameter int STOP_CYCLES    = 16,
  parameter int RETURN_EDGES   = 1024,
  parameter int ISOLATE_CYCLES = 4096,
  parameter int ACKS           = 1,

  // Each acknowledge has two 3-bit fields here, the domain that it answers
  // for and the domain whose clock drives it. Code 6 stands for a driver that
  // is never reset alone (clk_ref, or a unit that sees its own resets).
  parameter logic [3*ACKS-1:0] ACK_RESET = '0,
  parameter logic [3*ACKS-1:0] ACK_LIVE  = {ACKS{3'd6}}
) (
  input  logic            clk_ref,
  input  logic            button_n,
  input  logic            pll_lock,
  input  logic            vin_lock,
  output logic            rst_ref,

  input  logic [5:0]      domain_clk,
  output logic [5:0]      domain_rst,

  input  logic            soft_valid,
  input  logic [5:0]      soft_mask,

  output logic [5:0]      iso_req,
  input  logic [ACKS-1:0] iso_ack,
  output logic [7:0]      iso_timeouts,

  input  logic            vin_clk_pin,
  output logic            vin_present,
  output logic            rx_present,
  output logic            vin_lost
);

  // domains are numbered in SOFT_RESET bit order
  localparam int VIN = 0;
  localparam int RX  = 4;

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

  // The video-in monitor counts on the pad clock itself. Put that clock on a
  // primary network, because through general routing it reached the divider
  // late enough on one seed to miss hold (runs/pnr/run10).
  logic vin_monitor_clk;

`ifdef SYNTHESIS
  DCCA vin_monitor_buffer (
    .CLKI (vin_clk_pin),
    .CE   (1'b1),
    .CLKO (vin_monitor_clk)
  );
`else
  assign vin_monitor_clk = vin_clk_pin;
`endif

  // watch the video-in and receive clocks
  clock_monitor #(
    .STOP_CYCLES  (STOP_CYCLES),
    .RETURN_EDGES (RETURN_EDGES)
  ) vin_monitor (
    .clk_ref     (clk_ref),
    .rst_ref     (rst_ref),
    .clk_watched (vin_monitor_clk),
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
  logic [ACKS-1:0] iso_ack_sync;
  logic [5:0]      domain_rst_sync;

  cdc_sync #(.WIDTH(ACKS)) ack_crossing (
    .clk (clk_ref),
    .rst (rst_ref),
    .d   (iso_ack),
    .q   (iso_ack_sync)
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

  localparam int WAIT_BITS = $clog2(ISOLATE_CYCLES + 1);

  domain_state_t state [6];
  logic [$clog2(PULSE_CYCLES+1)-1:0] pulse [6];
  logic [WAIT_BITS-1:0] waited [6];
  logic [5:0] domain_arst;
  logic [5:0] held, isolating, closed, opened;
  logic [5:0] pending, start, waiting, expired, forced;
  logic [5:0] late [6];
  logic [5:0] silent;

  always_comb
    for (int d = 0; d < 6; d++) begin
      held[d]      = state[d] == HOLD || state[d] == RELEASE;
      isolating[d] = state[d] != RUN;
    end

  // A crossing counts as closed towards domain d when its live side has
  // acknowledged, or when that side is in reset itself or closed by its own
  // request and has no clock to answer with. late[d] marks the live domains
  // that have not answered: no acknowledge while d isolates, or one left
  // standing before d can start.
  always_comb begin
    closed = '1;
    opened = '1;
    for (int d = 0; d < 6; d++) late[d] = '0;
    for (int k = 0; k < ACKS; k++) begin
      int reset_domain, live_domain;
      logic live_held;
      reset_domain = int'(ACK_RESET[3*k +: 3]);
      live_domain  = int'(ACK_LIVE[3*k +: 3]);
      live_held    = live_domain < 6 && held[live_domain % 6];
      if (reset_domain < 6) begin
        if (!(iso_ack_sync[k] || live_held)) closed[reset_domain % 6] = 1'b0;
        if (iso_ack_sync[k]) opened[reset_domain % 6] = 1'b0;
        if (live_domain < 6 && !live_held
            && (state[reset_domain % 6] == ISOLATE ? !iso_ack_sync[k] : iso_ack_sync[k]))
          late[reset_domain % 6][live_domain % 6] = 1'b1;
      end
    end
  end

  // Time the wait for the acknowledges. At the first expiry the domains that
  // have not answered are reset in turn, which also counts them as closed.
  // A second expiry gives up on the acknowledges and goes on.
  always_comb
    for (int d = 0; d < 6; d++) begin
      waiting[d] = state[d] == ISOLATE ? !closed[d]
                 : state[d] == RUN && (absent[d] || pending[d]) && !opened[d];
      expired[d] = waiting[d] && waited[d] == WAIT_BITS'(ISOLATE_CYCLES);
      start[d]   = state[d] == RUN && (absent[d] || pending[d])
                && (opened[d] || (expired[d] && forced[d]));
    end

  always_comb begin
    silent = '0;
    for (int d = 0; d < 6; d++)
      if (expired[d] && !forced[d]) silent = silent | late[d];
  end

  for (genvar d = 0; d < 6; d++) begin : domain
    always_ff @(posedge clk_ref or posedge rst_ref)
      if (rst_ref) begin
        state[d]       <= HOLD;
        pulse[d]       <= $bits(pulse[d])'(PULSE_CYCLES);
        waited[d]      <= '0;
        forced[d]      <= 1'b0;
        domain_arst[d] <= 1'b1;
        pending[d]     <= 1'b0;
      end else if (global_reset) begin
        state[d]       <= HOLD;
        pulse[d]       <= $bits(pulse[d])'(PULSE_CYCLES);
        waited[d]      <= '0;
        forced[d]      <= 1'b0;
        domain_arst[d] <= 1'b1;
        pending[d]     <= 1'b0;
      end else begin
        // a request for a domain already in sequence has nothing left to do
        if (state[d] == RUN && ((soft_valid && soft_mask[d]) || silent[d]))
          pending[d] <= 1'b1;

        // time the wait, and mark the second expiry
        if (!waiting[d]) begin
          waited[d] <= '0;
          forced[d] <= 1'b0;
        end else if (expired[d]) begin
          waited[d] <= '0;
          forced[d] <= 1'b1;
        end else begin
          waited[d] <= waited[d] + 1'b1;
        end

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
            if (start[d]) begin
              state[d]   <= ISOLATE;
              pending[d] <= 1'b0;
              waited[d]  <= '0;
              forced[d]  <= 1'b0;
            end
          ISOLATE:
            if (closed[d] || (expired[d] && forced[d])) begin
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

  // count the expiries, saturating
  logic [8:0] timeouts_next;

  assign timeouts_next = 9'(iso_timeouts) + 9'($countones(expired));

  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) iso_timeouts <= '0;
    else         iso_timeouts <= timeouts_next[8] ? 8'hff : timeouts_next[7:0];

  // raise the isolation request of every domain in sequence
  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) iso_req <= '1;
    else         iso_req <= isolating;

  // report a video-in reset alone, which loses the frame being captured
  always_ff @(posedge clk_ref or posedge rst_ref)
    if (rst_ref) vin_lost <= 1'b0;
    else         vin_lost <= !global_reset && start[VIN];

endmodule
