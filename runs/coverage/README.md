# Line coverage of the RTL

Line coverage is measured with `--coverage-line` in Verilator 5.046 and read
with `verilator_coverage --write-info`. A line counts as covered when any
instance executed it. Only files under `rtl/` count, so the testbench, the
SDRAM model, the video source and sink and the PHY stub are left out. The
release bar is 90% of the RTL lines, judged on the short-frame top-level
testbench alone.

## Command

```
make coverage
```

The target builds `tb_top` with the flags of `test-top` plus `--coverage-line`,
runs the short-frame test and applies the list of known misses of `test-top`.
It also builds and runs five unit tests (`sdram_subsystem`, `sdram_arbiter`,
`async_fifo`, `vin_capture` and `vout_raster`) with coverage and merges them
into a second figure. The core unit tests are not included, because their
script builds with fixed flags. Annotated sources are written to
`build/release/coverage/annotate/`, where an uncovered line starts with
`%000000`.

## Result

```
coverage: tb_top 40 passed, 0 failed
coverage: sdram_subsystem 20 passed, 0 failed
coverage: tb_top        total                               2153  2371   90.8%
coverage: with units    total                               2164  2371   91.3%
coverage: tb_top covers 90.8% of the RTL lines, bar 90.0%
1 passed, 0 failed
```

| File | Covered | Lines | Share |
|---|---|---|---|
| `rtl/cdc/*` (5 files) | 121 | 121 | 100.0% |
| `rtl/cells/*` (3 files in use) | 15 | 15 | 100.0% |
| `rtl/core/cordic_vector.sv` | 48 | 140 | 34.3% |
| `rtl/core/face_packer.sv` | 186 | 196 | 94.9% |
| `rtl/core/filter_tap_gen.sv` | 53 | 63 | 84.1% |
| `rtl/core/job_control.sv` | 108 | 153 | 70.6% |
| `rtl/core/lane_block_sequencer.sv` | 81 | 83 | 97.6% |
| `rtl/core/lane_footprint.sv` | 44 | 61 | 72.1% |
| `rtl/core/regfile.sv` | 81 | 95 | 85.3% |
| `rtl/core/texel_cache.sv` | 193 | 197 | 98.0% |
| `rtl/core/tile_fetch.sv` | 233 | 236 | 98.7% |
| other `rtl/core` files (15) | 283 | 283 | 100.0% |
| `rtl/mem/mem_bridge.sv` | 77 | 79 | 97.5% |
| `rtl/mem/sdram_arbiter.sv` | 56 | 59 | 94.9% |
| `rtl/mem/sdram_ctrl.sv` | 140 | 141 | 99.3% |
| `rtl/mem/sdram_phy_ecp5.sv`, `sdram_subsystem.sv` | 28 | 28 | 100.0% |
| `rtl/top/clock_gen.sv` | 14 | 16 | 87.5% |
| `rtl/top/reset_control.sv` | 60 | 64 | 93.8% |
| other `rtl/top` files (6) | 41 | 41 | 100.0% |
| `rtl/video/video_line_fifo.sv` | 28 | 28 | 100.0% |
| `rtl/video/vin_capture.sv` | 133 | 140 | 95.0% |
| `rtl/video/vout_raster.sv` | 166 | 168 | 98.8% |
| total | 2153 | 2371 | 90.8% |

`regmap_pkg.sv`, `cell_clock_gate.sv` and `cell_sram_2rw.sv` have no
coverage points, because the package holds only constants and `davit_top`
instantiates neither cell. The synthesis branches of `clock_gen`, the `io_*`
cells and `sdram_phy_ecp5` are not compiled in simulation and do not count.

## Uncovered lines

Half of the 218 uncovered lines are not a gap in the test. This version of
Verilator never counts a `case` item that ends in `return` inside a function,
even when the function runs every cycle. A ten-line example gave zero counts
on every item of a table function called with all its inputs. Such tables are
all 109 uncovered lines of `cordic_vector.sv` (`y_bits` and the `angle_0` to
`angle_4` tables, 92 lines) and `lane_footprint.sv` (17 lines). Rebuilding
with `-fno-table` did not change the figure.

The other uncovered lines are these.

| Area | Lines | Why `tb_top` does not reach them |
|---|---|---|
| host readout in `job_control.sv` (queued, running and cancel states) and the readout registers of `regfile.sv` | 48 | the host port is not built, and the testbench writes no readout request |
| other registers of `regfile.sv` (`JOB_COUNT`, `TRIGGER_DROPS`, `CQ`, `SCAN_WAIT`, the underflow and overflow counts, and writes of `CONTROL` and `CQ`) | 8 | the testbench never accesses them |
| a frame closed at VSYNC before it was complete (`job_control.sv:192`, `vin_capture.sv:339` to `342`) and the capture halt on abort (`vin_capture.sv:198`) | 8 | a cable pull stops the clock, which resets the video-in domain instead |
| `face_packer.sv` stop path (`STOP_DATA`, `STOP_WAIT`) and `scan_wait` | 9 | no job is stopped during a face write, and the job never waits for the output scan |
| `filter_tap_gen.sv` column wrap for a width that is not a power of two | 5 | unreachable at W 128, but it is the path used at full size (W 1920) |
| `filter_tap_gen.sv` row clamps above the first and below the last source row | 5 | the short grid job never samples outside the source rows |
| `lane_block_sequencer.sv:92` and `93`, row start when `order` is low | 2 | the short job runs every lane with `order` high |
| `tile_fetch.sv:353`, merge of a second lane into a waiting L2 slot | 1 | no two lanes miss the same tile close enough in the short job (0 L2 merges) |
| `texel_cache.sv:356` to `359`, hold of the read stages on a stall | 4 | the filter never stalls the cache in the short job |
| `sdram_arbiter.sv`, urgent video-in and host picks | 3 | the video-in FIFO never reaches its promotion level, and the host port is idle |
| `mem_bridge.sv:105` and `157`, isolation requested again while a bridge reopens | 2 | no reset arrives while a bridge is reopening |
| `reset_control.sv:173` to `176`, reset of a domain whose clock is absent | 4 | the RGMII receive clock is never stopped |
| `default` items of fully decoded state machines (`face_packer`, `tile_fetch`, `sdram_ctrl`, `vout_raster`, `vin_capture`, `regfile`) | 7 | unreachable |
| `clock_gen.sv:123` and `124` (start of the simulation clock) and `vout_raster.sv:354` (underrun count) | 3 | the clock start runs once at time 0 but reads as zero, and no underrun occurs |

The trace capture is not built, so it has no RTL lines to count.

Without the uncounted table items the figure would be 2153 of 2262 lines
(95.2%). The bar is judged on the figure that the tool reports, 90.8%.

## Seeded failure

With the bar raised above the figure, the same run fails as it should:

```
make coverage COVERAGE_BAR=95
coverage: tb_top covers 90.8% of the RTL lines, below the bar of 95%
0 passed, 1 failed
```

Both runs used `-j 2` and `-j 1` in place of the `-j 3` of `TB_VERILATOR`
to share the machine. That changes only the build time.
