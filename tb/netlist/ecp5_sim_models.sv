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

// primary clock buffer
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  assign CLKO = CLKI && CE;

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

// The fixed input delay is left at zero.
module DELAYG #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);

  assign Z = A;

endmodule

// LOADN low loads DEL_VALUE, and each falling edge of MOVE steps one tap,
// up for DIRECTION low and down for DIRECTION high, stopping at 0 and 127.
// The input reaches Z 25 ps a tap later as a transport delay.
module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output logic Z,
  output CFLAG
);

  logic [6:0] tap;

  initial tap = 7'(DEL_VALUE);

  always @(negedge LOADN or negedge MOVE)
    if (!LOADN)                           tap <= 7'(DEL_VALUE);
    else if (DIRECTION && tap != 7'd0)    tap <= tap - 7'd1;
    else if (!DIRECTION && tap != 7'd127) tap <= tap + 7'd1;

  // fork one process per change, so that no change is overtaken and lost
  always @(A) begin
    automatic logic    value = A;
    automatic realtime delay = tap * 25ps;
    fork
      #(delay) Z <= value;
    join_none
  end

  assign CFLAG = DIRECTION ? tap == 7'd0 : tap == 7'd127;

endmodule

// The yosys library declares DP16KD as a black box, whose outputs would read
// zero. This model covers what synth_ecp5 instantiates: the same width on
// both ports, no output register, and a 36-bit mode that writes through
// port A and reads through port B. Any other setting stops the run.
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4,
  input  DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
  output DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4,
  input  DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
  output DOB3, DOB2, DOB1, DOB0
);

  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter [319:0] INITVAL_00 = 0, INITVAL_01 = 0, INITVAL_02 = 0, INITVAL_03 = 0, INITVAL_04 = 0;
  parameter [319:0] INITVAL_05 = 0, INITVAL_06 = 0, INITVAL_07 = 0, INITVAL_08 = 0, INITVAL_09 = 0;
  parameter [319:0] INITVAL_0A = 0, INITVAL_0B = 0, INITVAL_0C = 0, INITVAL_0D = 0, INITVAL_0E = 0;
  parameter [319:0] INITVAL_0F = 0, INITVAL_10 = 0, INITVAL_11 = 0, INITVAL_12 = 0, INITVAL_13 = 0;
  parameter [319:0] INITVAL_14 = 0, INITVAL_15 = 0, INITVAL_16 = 0, INITVAL_17 = 0, INITVAL_18 = 0;
  parameter [319:0] INITVAL_19 = 0, INITVAL_1A = 0, INITVAL_1B = 0, INITVAL_1C = 0, INITVAL_1D = 0;
  parameter [319:0] INITVAL_1E = 0, INITVAL_1F = 0, INITVAL_20 = 0, INITVAL_21 = 0, INITVAL_22 = 0;
  parameter [319:0] INITVAL_23 = 0, INITVAL_24 = 0, INITVAL_25 = 0, INITVAL_26 = 0, INITVAL_27 = 0;
  parameter [319:0] INITVAL_28 = 0, INITVAL_29 = 0, INITVAL_2A = 0, INITVAL_2B = 0, INITVAL_2C = 0;
  parameter [319:0] INITVAL_2D = 0, INITVAL_2E = 0, INITVAL_2F = 0, INITVAL_30 = 0, INITVAL_31 = 0;
  parameter [319:0] INITVAL_32 = 0, INITVAL_33 = 0, INITVAL_34 = 0, INITVAL_35 = 0, INITVAL_36 = 0;
  parameter [319:0] INITVAL_37 = 0, INITVAL_38 = 0, INITVAL_39 = 0, INITVAL_3A = 0, INITVAL_3B = 0;
  parameter [319:0] INITVAL_3C = 0, INITVAL_3D = 0, INITVAL_3E = 0, INITVAL_3F = 0;

  localparam int WIDTH = DATA_WIDTH_A;
  localparam int SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 :
                         WIDTH == 2 ? 1 : 0;
  localparam int DEPTH = 1 << (14 - SHIFT);
  localparam int BYTES = WIDTH == 36 ? 4 : WIDTH == 18 ? 2 : 1;

  // stop on settings the model does not cover
  initial begin
    if (DATA_WIDTH_A != DATA_WIDTH_B || !(WIDTH inside {1, 2, 4, 9, 18, 36}) ||
        REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB" ||
        CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "DP16KD %m: unsupported setting, widths %0d and %0d, %s, %s, %s, %s", DATA_WIDTH_A,
             DATA_WIDTH_B, REGMODE_A, REGMODE_B, CLKAMUX, CLKBMUX);
    if ({
         INITVAL_00, INITVAL_01, INITVAL_02, INITVAL_03, INITVAL_04, INITVAL_05, INITVAL_06, INITVAL_07,
         INITVAL_08, INITVAL_09, INITVAL_0A, INITVAL_0B, INITVAL_0C, INITVAL_0D, INITVAL_0E, INITVAL_0F,
         INITVAL_10, INITVAL_11, INITVAL_12, INITVAL_13, INITVAL_14, INITVAL_15, INITVAL_16, INITVAL_17,
         INITVAL_18, INITVAL_19, INITVAL_1A, INITVAL_1B, INITVAL_1C, INITVAL_1D, INITVAL_1E, INITVAL_1F,
         INITVAL_20, INITVAL_21, INITVAL_22, INITVAL_23, INITVAL_24, INITVAL_25, INITVAL_26, INITVAL_27,
         INITVAL_28, INITVAL_29, INITVAL_2A, INITVAL_2B, INITVAL_2C, INITVAL_2D, INITVAL_2E, INITVAL_2F,
         INITVAL_30, INITVAL_31, INITVAL_32, INITVAL_33, INITVAL_34, INITVAL_35, INITVAL_36, INITVAL_37,
         INITVAL_38, INITVAL_39, INITVAL_3A, INITVAL_3B, INITVAL_3C, INITVAL_3D, INITVAL_3E, INITVAL_3F} != 0)
      $fatal(1, "DP16KD %m: initial contents are not modelled");
  end

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6,
                     DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6,
                     DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1,
                     ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1,
                     ADB0};
  wire        select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire        select_b = {CSB2, CSB1, CSB0} == 3'b000;

  logic [WIDTH-1:0] memory [DEPTH];
  logic [35:0]      out_a = '0, out_b = '0;

  initial foreach (memory[i]) memory[i] = '0;

  // byte enables sit in the low address bits of the 18- and 36-bit modes
  function automatic logic [WIDTH-1:0] merge(input logic [WIDTH-1:0] old, input logic [WIDTH-1:0] data,
                                             input logic [3:0] enables);
    logic [WIDTH-1:0] result;
    result = old;
    for (int i = 0; i < WIDTH; i++)
      if (BYTES == 1 || enables[i / 9]) result[i] = data[i];
    return result;
  endfunction

  // port A, the write port of the 36-bit mode
  always @(posedge CLKA or posedge RSTA)
    if (RSTA && RESETMODE == "ASYNC") begin
      out_a <= '0;
    end else if (CEA && select_a) begin
      logic [WIDTH-1:0] old, data;
      int address;
      address = int'(ada >> SHIFT);
      old = memory[address];
      data = WIDTH == 36 ? WIDTH'({dib, dia}) : WIDTH'(dia);
      if (WEA) memory[address] <= merge(old, data, ada[3:0]);
      if (WIDTH != 36) begin
        if (RSTA) out_a <= '0;
        else if (!WEA || WRITEMODE_A == "READBEFOREWRITE") out_a <= 36'(old);
        else if (WRITEMODE_A == "WRITETHROUGH") out_a <= 36'(merge(old, data, ada[3:0]));
      end
    end

  // port B, the read port of the 36-bit mode
  always @(posedge CLKB or posedge RSTB)
    if (RSTB && RESETMODE == "ASYNC") begin
      out_b <= '0;
    end else if (CEB && select_b) begin
      logic [WIDTH-1:0] old, data;
      int address;
      address = int'(adb >> SHIFT);
      old = memory[address];
      data = WIDTH'(dib);
      if (WEB && WIDTH != 36) memory[address] <= merge(old, data, adb[3:0]);
      if (RSTB) out_b <= '0;
      else if (!WEB || WIDTH == 36 || WRITEMODE_B == "READBEFOREWRITE") out_b <= 36'(old);
      else if (WRITEMODE_B == "WRITETHROUGH") out_b <= 36'(merge(old, data, adb[3:0]));
    end

  wire [17:0] doa = WIDTH == 36 ? out_b[17:0] : out_a[17:0];
  wire [17:0] dob = WIDTH == 36 ? out_b[35:18] : out_b[17:0];

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4,
          DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4,
          DOB3, DOB2, DOB1, DOB0} = dob;

endmodule
