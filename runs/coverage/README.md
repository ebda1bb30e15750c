# Line coverage of the RTL

Line coverage is measured with `--coverage-line` in Verilator 5.046 and read
with `verilator_coverage --write-info`. A line counts as covered when any
instance executed it. Only files under `rtl/` count, so the testbench, the
SDRAM model, the video source and sink and the PHY and host model are left out. The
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

Run on commit `8ebde29` with the uncommitted stressed-run files of the
testbench (`tb/top_runs.svh`, which the short-frame test compiles out), in
13.3 minutes of wall time.

```
coverage: tb_top 185 passed, 0 failed
coverage: tb_top        total                               4028  4278   94.2%
coverage: with units    total                               4031  4278   94.2%
coverage: tb_top covers 94.2% of the RTL lines, bar 90.0%
1 passed, 0 failed
```

| Area | Covered | Lines | Share |
|---|---|---|---|
| `rtl/cdc/*` | 146 | 147 | 99.3% |
| `rtl/cells/*` | 15 | 15 | 100.0% |
| `rtl/core/*` | 1540 | 1692 | 91.0% |
| `rtl/host/*` | 1546 | 1630 | 94.8% |
| `rtl/mem/*` | 297 | 302 | 98.3% |
| `rtl/top/*` | 149 | 155 | 96.1% |
| `rtl/video/*` | 335 | 337 | 99.4% |
| total | 4028 | 4278 | 94.2% |

These files stay below 90%:

| File | Covered | Lines | Share |
|---|---|---|---|
| `rtl/core/cordic_vector.sv` | 54 | 146 | 37.0% |
| `rtl/core/lane_footprint.sv` | 44 | 61 | 72.1% |
| `rtl/host/reg_crossing.sv` | 69 | 86 | 80.2% |
| `rtl/host/stream_trace.sv` | 10 | 12 | 83.3% |
| `rtl/core/filter_tap_gen.sv` | 53 | 63 | 84.1% |
| `rtl/host/eth_tx.sv` | 60 | 71 | 84.5% |
| `rtl/top/clock_gen.sv` | 14 | 16 | 87.5% |
| `rtl/host/stream_core_side.sv` | 52 | 59 | 88.1% |
| `rtl/host/client_store.sv` | 105 | 118 | 89.0% |

`regmap_pkg.sv`, `host_pkg.sv`, `host_request_pkg.sv`, `cell_clock_gate.sv`
and `cell_sram_2rw.sv` have no coverage points, because the packages hold
only constants and `davit_top` instantiates neither cell. The synthesis
branches of `clock_gen`, the `io_*` cells, the RGMII cells and
`sdram_phy_ecp5` are not compiled in simulation and do not count.

## With the receive delay

From a clean checkout of commit `b23c8fe`, which adds `rx_delay_control`
and the frame verdicts of `eth_rx`, the short-frame test covers 4,103 of
4,371 lines (93.9%). The receive-delay control runs only at its reset tap
in `tb_top`, and its moves, trials and hunting are covered by the `rx_delay`
unit test, which `make coverage` does not count.

## Uncovered lines

This version of Verilator never counts a `case` item that ends in `return`
inside a function, even when the function runs every cycle. A ten-line
example gave zero counts on every item of a table function called with all
its inputs. Such tables are most of the uncovered lines of
`cordic_vector.sv` (`y_bits` and the `angle_0` to `angle_4` tables) and 17
lines of `lane_footprint.sv`. Rebuilding with `-fno-table` did not change the
figure.

The host readout, register and reset lines that the earlier run of 2,371
lines (90.8%, commit `7cebd0f`) left uncovered are now reached, because the
testbench drives every register over UDP and runs readouts. The remaining
uncovered lines of the host files were not analyzed line by line. The
annotated sources in `build/release/coverage/annotate/` show them.

## Seeded failure

With the bar raised above the figure, the run of commit `7cebd0f` failed as
it should. It was not repeated on this run.

```
make coverage COVERAGE_BAR=95
coverage: tb_top covers 90.8% of the RTL lines, below the bar of 95%
0 passed, 1 failed
```

## Release 1.0

The target ran again from a clean checkout of `8e57088` with the other
release targets (`tools/release_runs.sh`).

```
coverage: tb_top        total                               4228  4487   94.2%
coverage: with units    total                               4233  4487   94.3%
coverage: tb_top covers 94.2% of the RTL lines, bar 90.0%
```

The short-frame test passed its 193 checks under coverage.

## Release 1.1

The short-frame build (F 32) elaborates the equi-angular evaluator but
never runs it, so `make coverage` now also builds `tb_top` at F 64 with
coverage and runs the equi-angular short-frame test of `make test-top-equi`
(26 checks). The bar applies to both runs of `tb_top` merged, and the
target fails when `rtl/core/lane_tangent.sv` or
`rtl/core/lane_direction.sv` has no coverage points. With a file name that
does not exist added to that list it failed:

```
coverage: ERROR rtl/core/no_such_file.sv has no coverage points
0 passed, 1 failed
```

The target ran from a clean checkout of `22501d0` with the other release
targets (`tools/release_runs.sh`):

```
coverage: tb_top F 64 26 passed, 0 failed
coverage: tb_top 207 passed, 0 failed
coverage: tb_top F 32   total                               4349  4661   93.3%
coverage: tb_top both   total                               4411  4661   94.6%
coverage: with units    total                               4416  4661   94.7%
coverage: tb_top covers 94.6% of the RTL lines, bar 90.0%
1 passed, 0 failed
```

| Area | Covered | Lines | Share |
|---|---|---|---|
| `rtl/cdc/*` | 194 | 195 | 99.5% |
| `rtl/cells/*` | 15 | 15 | 100.0% |
| `rtl/core/*` | 1721 | 1866 | 92.2% |
| `rtl/host/*` | 1693 | 1782 | 95.0% |
| `rtl/mem/*` | 307 | 311 | 98.7% |
| `rtl/top/*` | 149 | 155 | 96.1% |
| `rtl/video/*` | 332 | 337 | 98.5% |
| total | 4411 | 4661 | 94.6% |

The new RTL of the equi-angular spacing:

| File | F 32 alone | Both runs |
|---|---|---|
| `rtl/core/lane_tangent.sv` | 57 of 111 (51.4%) | 103 of 111 (92.8%) |
| `rtl/core/lane_direction.sv` | 39 of 44 (88.6%) | 44 of 44 (100.0%) |
| `rtl/core/face_matrix_loader.sv` | 25 of 25 | 25 of 25 |

The eight lines of `lane_tangent.sv` left uncovered are the F 480 rows of
its tangent table, which only the full-size build selects. The files below
90% are those of release 1.0 (`cordic_vector.sv` 37.0%, `lane_footprint.sv`
73.0%, `rx_delay_control.sv` 74.2%, and seven host and clock files between
83% and 89%).

## After release 1.1

`make coverage` ran on commit `046bfc3`, whose RTL adds the clock
monitors' `reset_sync` and whose short-frame test has the C17 check: 94.6%
of 4,661 lines by the short-frame test (208 passed) and its F 64
equi-angular build (26 passed), 93.3% by the first alone, 94.7% with the
unit tests, in 1,177 s. `rtl/top/clock_monitor.sv` has 21 of 21 lines
covered.

## After the mends of `c7b9aa1`

`make coverage` ran from a clean clone of `ac381cc`, whose RTL is that of
`c7b9aa1` and whose short-frame test has the sync, MDC and `STATUS` checks:
94.6% of 4,665 lines by the short-frame test (213 passed) and its F 64
equi-angular build (27 passed), 93.3% by the first alone, 94.7% with the unit tests.
Of the files that changed, `job_control.sv` has 152 of 153 lines covered,
`vin_capture.sv` 138 of 141, `vout_raster.sv` 167 of 169, and
`mdio_master.sv` and `davit_top.sv` all of theirs.
