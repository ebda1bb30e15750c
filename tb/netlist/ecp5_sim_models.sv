// ECP5 I/O, PLL and multiplier models for netlist simulation
`timescale 1ns/1ps

// Every output runs from the measured CLKI period. A PLL whose CLKOP equals
// CLKI at zero phase passes CLKI straight through, so a stopped or drifting
// input clock reaches the logic as it would on the board.
module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED"
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  localparam int LOCK_EDGES = 16;
  localparam bit PASS_THROUGH = CLKI_DIV == CLKFB_DIV && CLKOP_CPHASE == CLKOP_DIV - 1 &&
                                CLKOP_FPHASE == 0 && FEEDBK_PATH == "CLKOP";

  logic op = 0, os = 0, os2 = 0, os3 = 0, locked = 0;
  realtime first_edge, vco_period;
  int edges = 0;

  assign CLKOP    = PASS_THROUGH ? CLKI : op;
  assign CLKOS    = os;
  assign CLKOS2   = os2;
  assign CLKOS3   = os3;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // measure the reference and lock
  always @(posedge CLKI) begin
    if (edges == 0) first_edge = $realtime;
    if (edges < LOCK_EDGES) edges++;
    if (edges == LOCK_EDGES && !locked) begin
      vco_period = ($realtime - first_edge) / (LOCK_EDGES - 1) * CLKI_DIV /
                   (CLKFB_DIV * CLKOP_DIV);
      locked = 1;
    end
  end

  // delay of an output from the lock edge, one VCO period per CPHASE step
  function automatic realtime offset(input int divider, input int cphase, input int fphase);
    return (cphase - (divider - 1) + fphase / 8.0) * vco_period;
  endfunction

  initial begin
    wait (locked);
    if (!PASS_THROUGH && CLKOP_ENABLE == "ENABLED") begin
      #(offset(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE));
      forever #(CLKOP_DIV * vco_period / 2.0) op = ~op;
    end
  end

  initial begin
    wait (locked);
    if (CLKOS_ENABLE == "ENABLED") begin
      #(offset(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE));
      forever #(CLKOS_DIV * vco_period / 2.0) os = ~os;
    end
  end

  initial begin
    wait (locked);
    if (CLKOS2_ENABLE == "ENABLED") begin
      #(offset(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE));
      forever #(CLKOS2_DIV * vco_period / 2.0) os2 = ~os2;
    end
  end

  initial begin
    wait (locked);
    if (CLKOS3_ENABLE == "ENABLED") begin
      #(offset(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE));
      forever #(CLKOS3_DIV * vco_period / 2.0) os3 = ~os3;
    end
  end

endmodule

// D0 leaves while SCLK is high and D1 while it is low, both taken at the
// rising edge.
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D0,
  input  D1,
  input  SCLK,
  input  RST,
  output Q
);

  logic rise_data = 0, fall_data = 0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_data <= 0;
      fall_data <= 0;
    end else begin
      rise_data <= D0;
      fall_data <= D1;
    end

  assign Q = SCLK ? rise_data : fall_data;

endmodule

// Both halves are sampled on their own edge and presented together at the
// next rising edge.
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output logic Q0 = 0,
  output logic Q1 = 0
);

  logic rise_data = 0, fall_data = 0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_data <= 0;
      Q0 <= 0;
      Q1 <= 0;
    end else begin
      rise_data <= D;
      Q0 <= rise_data;
      Q1 <= fall_data;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) fall_data <= 0;
    else fall_data <= D;

endmodule

// The netlist uses the multiplier without registers, cascade or accumulator.
module MULT18X18D (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
  output P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0
);

  logic [17:0] a, b;
  logic [35:0] product;

  assign a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  assign b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  // extend each operand by its sign pin
  assign product = 36'($signed({SIGNEDA & a[17], a}) * $signed({SIGNEDB & b[17], b}));

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19,
          P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product;

endmodule

// Put this model ahead of the yosys library on the command line, where the
// first definition wins. The yosys model tests T === 1'bz, which the tristate
// pass of Verilator rejects.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  if (DIR == "INPUT") begin : input_pad
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : bidirectional_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule

// tristate driver that yosys leaves for the released MDIO pin
module \$_TBUF_ (
  input  A,
  input  E,
  output Y
);

  assign Y = E ? A : 1'bz;

endmodule
