// Clock generation

module clock_gen #(
  // lag of clk_sdram_fwd behind clk_sdram in VCO periods (2 ns) and eighths
  // of one (0.25 ns)
  parameter int SDRAM_FWD_COARSE = 1,
  parameter int SDRAM_FWD_FINE = 7
) (
  input  logic clk_ref_25,
  input  logic vin_clk,
  output logic clk_sdram,
  output logic clk_sdram_fwd,
  output logic clk_core,
  output logic clk_tx,
  output logic pll_lock,
  output logic clk_vin,
  output logic vin_lock
);

  // keep the forwarded clock inside the SDRAM phase window
  localparam real SDRAM_FWD_LAG = 2.0 * SDRAM_FWD_COARSE + 0.25 * SDRAM_FWD_FINE;

  if (SDRAM_FWD_LAG < 3.0 || SDRAM_FWD_LAG > 4.5) begin : sdram_phase_outside_window
    $error("clk_sdram_fwd lag is outside the SDRAM window of 3.0 to 4.5 ns");
  end

`ifdef SYNTHESIS
  // 25 MHz x 5 = 125 MHz at CLKOP, VCO 500 MHz, PFD 25 MHz.
  // CPHASE equal to DIV - 1 is zero phase, each step is one VCO period.
  (* FREQUENCY_PIN_CLKI = "25" *)
  (* FREQUENCY_PIN_CLKOP = "125" *)
  (* FREQUENCY_PIN_CLKOS = "125" *)
  (* FREQUENCY_PIN_CLKOS2 = "50" *)
  (* FREQUENCY_PIN_CLKOS3 = "125" *)
  EHXPLLL #(
    .CLKI_DIV       (1),
    .CLKFB_DIV      (5),
    .FEEDBK_PATH    ("CLKOP"),
    .CLKOP_ENABLE   ("ENABLED"),
    .CLKOP_DIV      (4),
    .CLKOP_CPHASE   (3),
    .CLKOP_FPHASE   (0),
    .CLKOS_ENABLE   ("ENABLED"),
    .CLKOS_DIV      (4),
    .CLKOS_CPHASE   (3 + SDRAM_FWD_COARSE),
    .CLKOS_FPHASE   (SDRAM_FWD_FINE),
    .CLKOS2_ENABLE  ("ENABLED"),
    .CLKOS2_DIV     (10),
    .CLKOS2_CPHASE  (9),
    .CLKOS2_FPHASE  (0),
    .CLKOS3_ENABLE  ("ENABLED"),
    .CLKOS3_DIV     (4),
    .CLKOS3_CPHASE  (3),
    .CLKOS3_FPHASE  (0)
  ) main_pll (
    .CLKI         (clk_ref_25),
    .CLKFB        (clk_sdram),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_sdram),
    .CLKOS        (clk_sdram_fwd),
    .CLKOS2       (clk_core),
    .CLKOS3       (clk_tx),
    .LOCK         (pll_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // 74.25 MHz x 1 with the feedback taken from the clock tree, VCO 594 MHz,
  // so the capture edge lines up with the pin. The tree's buffer is placed
  // here, because nextpnr feeds CLKFB from the PLL's own output net through
  // general routing, which leaves the tree's insertion delay uncancelled.
  logic clk_vin_pll;

  DCCA clk_vin_buffer (
    .CLKI (clk_vin_pll),
    .CE   (1'b1),
    .CLKO (clk_vin)
  );

  (* FREQUENCY_PIN_CLKI = "74.25" *)
  (* FREQUENCY_PIN_CLKOP = "74.25" *)
  EHXPLLL #(
    .CLKI_DIV     (1),
    .CLKFB_DIV    (1),
    .FEEDBK_PATH  ("CLKOP"),
    .CLKOP_ENABLE ("ENABLED"),
    .CLKOP_DIV    (8),
    .CLKOP_CPHASE (7),
    .CLKOP_FPHASE (0)
  ) vin_pll (
    .CLKI         (vin_clk),
    .CLKFB        (clk_vin),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_vin_pll),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (vin_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );
`else
  // Simulation model: free-running outputs at the nominal periods and a
  // lock after 16 reference edges. The video-in clock passes straight through.
  int ref_edges;

  always @(posedge clk_ref_25)
    if (ref_edges < 16) ref_edges <= ref_edges + 1;

  assign pll_lock = ref_edges == 16;

  always begin
    clk_sdram = 1'b0; #4ns;
    clk_sdram = 1'b1; #4ns;
  end

  always begin
    clk_sdram_fwd = 1'b0; #(4ns + 2ns * SDRAM_FWD_COARSE + 0.25ns * SDRAM_FWD_FINE);
    forever begin
      clk_sdram_fwd = 1'b1; #4ns;
      clk_sdram_fwd = 1'b0; #4ns;
    end
  end

  always begin
    clk_core = 1'b0; #10ns;
    clk_core = 1'b1; #10ns;
  end

  always begin
    clk_tx = 1'b0; #4ns;
    clk_tx = 1'b1; #4ns;
  end

  assign clk_vin  = vin_clk;
  assign vin_lock = 1'b1;
`endif

endmodule
