// Four-state reset check of davit_top
`timescale 1ns/1ps

module fourstate_tb;

  localparam int W = 128, H = 64, F = 32, P = 8;
  localparam int IN_H_ACTIVE = 128, IN_H_FRONT = 8, IN_H_SYNC = 8, IN_H_BACK = 112;
  localparam int IN_V_ACTIVE = 72, IN_V_FRONT = 4, IN_V_SYNC = 4, IN_V_BACK = 65;
  localparam int H_ACTIVE = 160, H_FRONT = 8, H_SYNC = 8, H_BACK = 16;
  localparam int V_ACTIVE = 104, V_FRONT = 2, V_SYNC = 2, V_BACK = 4;

  // Run on after the last reset release for this long. An output is checked
  // at every change and at every edge of the reference clock.
  localparam realtime RUN_AFTER_RELEASE = 20.0e3;
  localparam realtime RELEASE_LIMIT = 200.0e3;
  localparam realtime INIT_LIMIT = 300.0e3;
  localparam realtime RUN_AFTER_INIT = 5.0e3;

  // board clocks
  logic clk_ref_25 = 0, vout_osc = 0, btn_rst_n = 0;

  always #20.0 clk_ref_25 = ~clk_ref_25;
  always #(1000.0 / 74.25 / 2.0) vout_osc = ~vout_osc;

  // pins
  wire        vin_clk, vin_de, vin_hsync, vin_vsync;
  wire [15:0] vin_data;
  wire        vout_clk, vout_de, vout_hsync, vout_vsync;
  wire [15:0] vout_data;
  wire        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0]  sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0]  sdram_dqm;
  wire [31:0] sdram_dq;
  wire        rgmii_txc, rgmii_tx_ctl, rgmii_rxc, rgmii_rx_ctl, phy_mdc, phy_rst_n;
  wire [3:0]  rgmii_txd, rgmii_rxd;
  wire        phy_mdio;

  davit_top #(
    .W(W), .H(H), .F(F), .P(P), .VACT(IN_V_ACTIVE),
    .H_ACTIVE(H_ACTIVE), .H_FRONT(H_FRONT), .H_SYNC(H_SYNC), .H_BACK(H_BACK),
    .V_ACTIVE(V_ACTIVE), .V_FRONT(V_FRONT), .V_SYNC(V_SYNC), .V_BACK(V_BACK)
  ) dut (
    .clk_ref_25, .btn_rst_n,
    .vin_clk, .vin_data, .vin_de, .vin_hsync, .vin_vsync,
    .vout_osc, .vout_clk, .vout_data, .vout_de, .vout_hsync, .vout_vsync,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd, .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd,
    .phy_mdc, .phy_mdio, .phy_rst_n);

  video_source #(
    .W(W), .H(H), .H_ACTIVE(IN_H_ACTIVE), .H_FRONT(IN_H_FRONT), .H_SYNC(IN_H_SYNC),
    .H_BACK(IN_H_BACK), .V_ACTIVE(IN_V_ACTIVE), .V_FRONT(IN_V_FRONT), .V_SYNC(IN_V_SYNC),
    .V_BACK(IN_V_BACK)
  ) source (.vin_clk, .vin_data, .vin_de, .vin_hsync, .vin_vsync);

  sdram_model #(.REFRESH_WINDOW(1.0e6), .REFRESH_COUNT(128)) memory (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n),
    .cas_n(sdram_cas_n), .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm),
    .dq(sdram_dq));

  rgmii_phy_stub phy (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_rst_n);

  // watched pins
  localparam int PINS = 19;
  int unsigned unknown_count [PINS];
  int unsigned reset_unknown_count [PINS];
  realtime first_unknown [PINS];
  int unsigned samples = 0, reset_samples = 0;

  // Icarus cannot initialize an array of strings, so the names come from a case.
  function automatic string pin_name(input int pin);
    case (pin)
      0:  return "sdram_clk";
      1:  return "sdram_cke";
      2:  return "sdram_cs_n";
      3:  return "sdram_ras_n";
      4:  return "sdram_cas_n";
      5:  return "sdram_we_n";
      6:  return "sdram_dqm";
      7:  return "sdram_ba";
      8:  return "sdram_a";
      9:  return "vout_clk";
      10: return "vout_de";
      11: return "vout_hsync";
      12: return "vout_vsync";
      13: return "vout_data";
      14: return "rgmii_txc";
      15: return "rgmii_tx_ctl";
      16: return "rgmii_txd";
      17: return "phy_mdc";
      default: return "phy_rst_n";
    endcase
  endfunction

  function automatic bit pin_unknown(input int pin);
    case (pin)
      0:  return $isunknown(sdram_clk);
      1:  return $isunknown(sdram_cke);
      2:  return $isunknown(sdram_cs_n);
      3:  return $isunknown(sdram_ras_n);
      4:  return $isunknown(sdram_cas_n);
      5:  return $isunknown(sdram_we_n);
      6:  return $isunknown(sdram_dqm);
      7:  return $isunknown(sdram_ba);
      8:  return $isunknown(sdram_a);
      9:  return $isunknown(vout_clk);
      10: return $isunknown(vout_de);
      11: return $isunknown(vout_hsync);
      12: return $isunknown(vout_vsync);
      13: return $isunknown(vout_data);
      14: return $isunknown(rgmii_txc);
      15: return $isunknown(rgmii_tx_ctl);
      16: return $isunknown(rgmii_txd);
      17: return $isunknown(phy_mdc);
      default: return $isunknown(phy_rst_n);
    endcase
  endfunction

  // The DQ bus may float but must never resolve to X, and MDIO is released
  // against the PHY pull-up.
  int unsigned dq_contention = 0, mdio_unknown = 0;

  bit released = 0;
  realtime release_time;

  // count unknown pins while any domain is still in reset, for the record only
  task automatic sample_in_reset();
    reset_samples++;
    for (int pin = 0; pin < PINS; pin++)
      if (pin_unknown(pin)) reset_unknown_count[pin]++;
  endtask

  task automatic sample();
    samples++;
    for (int pin = 0; pin < PINS; pin++)
      if (pin_unknown(pin)) begin
        if (unknown_count[pin] == 0) begin
          first_unknown[pin] = $realtime;
          $display("fourstate: %s is unknown at %0.3f us", pin_name(pin), $realtime / 1.0e3);
        end
        unknown_count[pin]++;
      end
    for (int b = 0; b < 32; b++)
      if (sdram_dq[b] === 1'bx) begin
        if (dq_contention == 0)
          $display("fourstate: sdram_dq[%0d] is X at %0.3f us", b, $realtime / 1.0e3);
        dq_contention++;
      end
    if (phy_mdio !== 1'b0 && phy_mdio !== 1'b1) mdio_unknown++;
  endtask

  always @(sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_dqm,
           sdram_ba, sdram_a, sdram_dq, vout_clk, vout_de, vout_hsync, vout_vsync, vout_data,
           rgmii_txc, rgmii_tx_ctl, rgmii_txd, phy_mdc, phy_rst_n, phy_mdio, clk_ref_25)
    if (released) #0 sample();
    else if ($realtime > 100.0) #0 sample_in_reset();

  // domain resets, all of which must have been released
  wire all_released = !dut.rst_ref && !dut.rst_vin && !dut.rst_vout && !dut.rst_sdram &&
                      !dut.rst_core && !dut.rst_rx && !dut.rst_tx;

  int passed = 0, failed = 0;

  function automatic void check(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endfunction

  string source_file;

  initial begin
    if (!$value$plusargs("source=%s", source_file)) source_file = "source.hex";
    source.load(source_file);

    $display("fourstate: power-on reset");
    #2000;
    btn_rst_n = 1;

    $display("fourstate: waiting for every domain reset to release");
    wait (all_released === 1'b1 || $realtime > RELEASE_LIMIT);
    check(all_released === 1'b1, "every domain reset releases");
    release_time = $realtime;
    $display("fourstate: resets released at %0.3f us (ref %b vin %b vout %b sdram %b core %b rx %b tx %b)",
             release_time / 1.0e3, dut.rst_ref, dut.rst_vin, dut.rst_vout, dut.rst_sdram,
             dut.rst_core, dut.rst_rx, dut.rst_tx);
    released = 1;
    sample();

`ifdef FOURSTATE_SEED_X
    // plant an unknown on one output to show that the check can fail
    #1000;
    $display("fourstate: planting X on vout_de");
    force dut.vout_de = 1'bx;
`endif

    for (int step = 1; step <= 4; step++) begin
      #(RUN_AFTER_RELEASE / 4);
      $display("fourstate: %0.1f us after release, %0d samples", step * RUN_AFTER_RELEASE / 4.0e3,
               samples);
    end

    // go on through the SDRAM power-up pause to see the first commands
    $display("fourstate: running on to the end of SDRAM initialization");
    wait (memory.init_done || $realtime > release_time + INIT_LIMIT);
    check(memory.init_done, "SDRAM initialization completes");
    #(RUN_AFTER_INIT);
    $display("fourstate: %0.1f us after release, %0d samples", ($realtime - release_time) / 1.0e3,
             samples);

    $display("fourstate: %0d samples before the last reset release, %0d after", reset_samples,
             samples);
    for (int pin = 0; pin < PINS; pin++)
      if (reset_unknown_count[pin] != 0)
        $display("fourstate: %s was unknown in %0d samples between power-on and the last reset release",
                 pin_name(pin), reset_unknown_count[pin]);

    // Build each name with $sformatf, because vvp crashes on a string
    // concatenation inside a conditional expression.
    for (int pin = 0; pin < PINS; pin++)
      if (unknown_count[pin] == 0)
        check(1'b1, $sformatf("%s known after reset", pin_name(pin)));
      else
        check(1'b0, $sformatf("%s known after reset (unknown in %0d samples from %0.3f us)",
                              pin_name(pin), unknown_count[pin], first_unknown[pin] / 1.0e3));
    check(dq_contention == 0, "sdram_dq never X after reset");
    check(mdio_unknown == 0, "phy_mdio known after reset");
    check(memory.errors == 0, "no SDRAM command error after reset");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
