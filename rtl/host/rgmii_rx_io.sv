// RGMII receive pins

module rgmii_rx_io #(
  parameter logic [6:0] TAP_RESET = 7'd74
) (
  input  logic       clk_rx,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,

  // delay line controls, shared by the five pins
  input  logic       delay_loadn,
  input  logic       delay_move,
  input  logic       delay_direction,

  output logic       rx_dv,
  output logic       rx_er,
  output logic [7:0] rx_byte
);

  logic [4:0] pad;
  logic [4:0] rise_half;
  logic [4:0] fall_half;

  assign pad = {rgmii_rx_ctl, rgmii_rxd};

`ifdef SYNTHESIS
  for (genvar i = 0; i < 5; i++) begin : pin
    logic delayed;

    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (TAP_RESET)
    ) delay (
      .A         (pad[i]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move),
      .DIRECTION (delay_direction),
      .Z         (delayed),
      .CFLAG     ()
    );

    IDDRX1F register (
      .D    (delayed),
      .SCLK (clk_rx),
      .RST  (1'b0),
      .Q0   (rise_half[i]),
      .Q1   (fall_half[i])
    );
  end
`else
  logic [4:0] delayed;
  logic [4:0] rise_sample;
  logic [4:0] fall_sample;

  // Model each delay line as its own tap counter, stepped like DELAYF and
  // loaded at configuration. The pad is delayed by 25 ps a tap, as a
  // transport delay so that no pulse is swallowed.
  for (genvar i = 0; i < 5; i++) begin : pin
    logic [6:0] tap;
    logic       late;

    assign delayed[i] = late;

    initial tap = TAP_RESET;

    always @(negedge delay_loadn or negedge delay_move)
      if (!delay_loadn)                            tap <= TAP_RESET;
      else if (delay_direction && tap != 7'd0)     tap <= tap - 7'd1;
      else if (!delay_direction && tap != 7'd127)  tap <= tap + 7'd1;

    // Fork one process per change in the Verilator build, which drops a
    // delayed assignment that a later change overtakes. Icarus keeps every
    // scheduled assignment but has no automatic variables in a static block.
    // Tap 0 is a true zero delay.
`ifdef VERILATOR
    /* verilator lint_off ZERODLY */
    always @(pad[i]) begin
      automatic logic    value = pad[i];
      automatic realtime delay = tap * 25ps;
      fork
        #(delay) late <= value;
      join_none
    end
    /* verilator lint_on ZERODLY */
`else
    always @(pad[i]) late <= #(tap * 25ps) pad[i];
`endif
  end

  // sample both edges, hand over both halves at the next rising edge
  always_ff @(posedge clk_rx) rise_sample <= delayed;
  always_ff @(negedge clk_rx) fall_sample <= delayed;

  always_ff @(posedge clk_rx) begin
    rise_half <= rise_sample;
    fall_half <= fall_sample;
  end
`endif

  // RX_CTL carries RX_DV on the rising edge and RX_DV xor RX_ER on the falling edge
  assign rx_dv   = rise_half[4];
  assign rx_er   = rise_half[4] ^ fall_half[4];
  assign rx_byte = {fall_half[3:0], rise_half[3:0]};

endmodule
