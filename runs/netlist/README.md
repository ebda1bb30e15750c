# Netlist smoke test

The smoke test synthesizes `davit_top` at short-frame size with the release
flow and runs the first job of the top-level test on the netlist. It passes
when the output shows faces equal to the model.

## Command

```
make netlist-smoke
```

| Step | Tool and input | Output under `build/release/netlist/` |
|---|---|---|
| synthesis | yosys, `tb/netlist/synth_short.tcl`: `read_slang` of `flow/ecp5_cells.sv` and the RTL with `-G` for the short-frame parameters, `synth_ecp5 -nowidelut`, `write_verilog -noattr` | `davit_top_short.v`, `stat.txt`, `synth.log` |
| build | Verilator 5.046, `tb/netlist/ecp5_sim_models.sv`, then `cells_sim_ecp5.v` read from `yosys-config --datdir`, the netlist and `tb/netlist/netlist_tb.sv` | `sim/sim`, `build.log` |
| run | `sim +source=short_grid.hex +faces=faces.hex` | `run.log` |

The short-frame parameters are those of `tb_top` (W 128, H 64, F 32, P 8,
VACT 72 and the 160 x 104 output raster). The netlist has 22,246 LUT4,
28,005 TRELLIS_FF, 5,683 CCU2C, 118 DP16KD, 232 TRELLIS_DPR16X4, 80
MULT18X18D, 2 EHXPLLL, 22 ODDRX1F, 18 IDDRX1F and 32 TRELLIS_IO.

The yosys library has no simulation model of EHXPLLL, ODDRX1F, IDDRX1F and
MULT18X18D, so `tb/netlist/ecp5_sim_models.sv` provides them:

| Cell | Model |
|---|---|
| EHXPLLL | measures the CLKI period over 16 edges, then runs each enabled output at CLKI x CLKFB_DIV x CLKOP_DIV / (CLKI_DIV x CLKx_DIV), delayed by CPHASE and FPHASE in VCO periods. A PLL whose CLKOP equals CLKI at zero phase (the video-in PLL) passes CLKI straight through, so drift and a pulled cable reach the logic |
| ODDRX1F | D0 and D1 taken at the rising edge, Q shows D0 while SCLK is high and D1 while it is low |
| IDDRX1F | D sampled on both edges, both halves presented at the next rising edge (two cycles of latency on Q0, as in the simulation branch of `io_input_reg`) |
| MULT18X18D | the combinational multiplier that `synth_ecp5` instantiates (all registers `NONE`), signed by SIGNEDA and SIGNEDB |
| TRELLIS_IO | the yosys model tests `T === 1'bz`, which the Verilator tristate pass rejects, so a plain model is placed first on the command line (the first definition wins) |
| `$_TBUF_` | the tristate driver of the released MDIO pin, which `write_verilog` leaves as an internal yosys cell |

OFS1P3BX and IFS1P3BX never reach the netlist, because `synth_ecp5` maps them
to TRELLIS_FF through its own cell library. They need no model.

## Result

The steps were run by hand with the commands of the target, not yet through
`make netlist-smoke` end to end. In the first netlist the `$_TBUF_` cell was
replaced by hand with `assign phy_mdio = 1'bz;`, before its model was added.

The netlist builds and runs, but the first job never starts, so the smoke
test fails.

| Step | Wall time | Result |
|---|---|---|
| synthesis | 313 s | 56,441 cells |
| Verilator build | 14.5 min (3 jobs) | 121 MB of C++ in 99 files |
| run to the 8 ms time-out | 3.6 min (37 us per second) | 4 passed, 3 failed |

```
FAIL SDRAM initialized
netlist_tb: SDRAM initialized at 2000.0 us
FAIL output shows faces equal to the model after the first job
FAIL output shows the background before the first job
sdram_model: 0 errors, 0 fence errors, 999922 cycles, ACT 0 RD 0 WR 0 PRE 0 REF 0 MRS 0 BST 0
netlist_tb: 27 output frames (27 background, 0 faces, 0 partial, 0 bad), 16 input frames
4 passed, 3 failed
```

The video output, its raster and the background are right on the netlist.
The SDRAM model saw no command at all. An Icarus run of the same netlist
(a debug copy of the testbench, not kept) showed `sdram_cke` as X from the
release of `rst_sdram`, and the netlist ties the data input of the CKE output
register to X:

```
  ) \memory.phy.control[4].register  (
    .CE(1'h1),
    .CLK(\clocks.clk_sdram ),
    .DI(1'hx),
    .LSR(\memory.arbiter.rst ),
    .Q(sdram_cke)
```

The cause is in the RTL. `rtl/mem/sdram_ctrl.sv` assigns `phy_cke` only in
the reset branch of its `always_ff` (line 142, `phy_cke <= 1'b1;`). RTL
simulation holds the reset value, so `tb_top` and the four-state run see CKE
high. Synthesis finds no value for the register outside reset and leaves its
input undefined, so the pin is free to go low once the reset releases. On
the board the SDRAM would be held in clock suspend. The proposed fix is to
drive `phy_cke` to 1 in the `else` branch as well (or to make it a constant
`assign`), because CKE is never lowered.

To see how far the netlist gets past this, a scratch copy of `rtl/` with
`phy_cke <= 1'b1;` added to the `else` branch was synthesized and run the same
way (`build/release/netlist/patched/`). The CKE register input then became
`1'h1`, the SDRAM initialized and capture wrote the source, but still no job
finished within 8 ms (the RTL shows faces at 2.3 ms):

```
sdram_model: 0 errors, 0 fence errors, 999922 cycles, ACT 1924 RD 64 WR 7680 PRE 1925 REF 1017 MRS 1 BST 0
netlist_tb: 27 output frames (27 background, 0 faces, 0 partial, 0 bad), 16 input frames
5 passed, 2 failed
```

Only 64 words were read, so the job stalls early, in its first tile reads or
before. That second mismatch between RTL and netlist was not found in the
time available. It is the next thing to trace, for example by comparing the
tile-read port of the core with an RTL run.

The other `'hx` connections in the netlist (2,229) are unused data inputs of
block RAM ports and do not reach an output.

## Not covered

* The register bus of the core is tied off in `davit_top` until the host
  port is built, so synthesis removes the register file reads. The netlist
  test therefore checks faces and the output only, not the lane miss
  counters, and runs no domain reset or cable pull.
* The run has zero delays. It checks the mapping, not timing.
* The seeded failure (a source that does not match the expected faces,
  `NETLIST_SOURCE=build/model/sources/short_zoneplate.hex`) has not been run,
  because the unseeded run does not pass yet.

## Fix that followed

`rtl/mem/sdram_ctrl.sv` now drives `phy_cke` high in every cycle, not only in
its reset branch, in the same commit as this record. The netlist smoke test
was not run again on the committed tree. On the scratch copy with the same
fix, the SDRAM initialized and capture wrote the source, but no job finished
(`5 passed, 2 failed`), so a second difference between the RTL and the
netlist remains to be found.
