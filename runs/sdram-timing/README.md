# SDRAM timing at the forwarded-clock phase

## Cause

`clock_gen` forwarded `sdram_clk` 4.0 ns (180 degrees, `CLKOS_CPHASE=5`,
`CLKOS_FPHASE=0`) after `clk_sdram`, while the clock chapter set 3.5 ns and
the controller counted its `READ_LATENCY` of 5 for a phase near 0. The SDRAM
model took its AC figures from a 1.8 V part, ran with zero pin delays and
only added 5 ns to the read data. It therefore checked neither the command
and write timing at the part nor the capture of read data at the FPGA, and
every test passed at 4.0 ns.

## Fix

The SDRAM budget of the clock chapter was redone with the 3.3 V 16M x 32
figures at the -7 speed grade and a PLL phase error of ±0.2 ns (assumed).
Commands and write data need `phi >= 3.2` ns and read capture at the fourth
`clk_sdram` edge after launch needs `phi <= 3.9` ns, so the window is 3.2 to
3.9 ns and `READ_LATENCY` stays 5. At 4.0 ns the first word misses the read
setup at that edge by 0.1 ns and the hold at the next, so no latency works
there. The figures and the derivation are in the clock chapter, SDRAM.

The changes are:

* `clock_gen` sets `CLKOS_CPHASE=4` and `CLKOS_FPHASE=6` (3.5 ns) through
  `SDRAM_FWD_COARSE` and `SDRAM_FWD_FINE`, and its simulation branch follows.
  Elaboration stops with an error when the two put the lag outside 3.25 to
  3.75 ns. Verilator lint and Icarus both stopped on a lag of 4.0 ns
  (`-GSDRAM_FWD_COARSE=2 -GSDRAM_FWD_FINE=0`).
* `tb/sdram_model.sv` uses the 3.3 V figures. It delays its clock and inputs
  to the part, checks `tIS` and `tIH` there (rules `R_SETUP` and `R_HOLD`),
  returns read data after the trace, and shows them as unknown wherever the
  FPGA input register would miss setup or hold. The delays are parameters
  with plusargs, and the defaults match the 5 ns read return that `tb_top`,
  the netlist and four-state testbenches already pass, so none of them needs
  a change.
* `sdram_phy_ecp5` takes no reset in its SDRAM registers. The first run at
  the upper edge failed on the asynchronous preset of DQM when the SDRAM
  domain was reset in mid-traffic:

  ```
  sdram_model: ERROR input hold at 1279173.900 ns: DQM changed 0.550 ns after the clock, needs 0.800 ns
  FAIL no other SDRAM timing violation across the SDRAM reset
  ```

  The pins now change only at `clk_sdram` edges. The controller's reset
  values (NOP, DQM high, DQ released) reach them one cycle after the reset.
* The subsystem test checks that every read beat was captured inside its
  window at the pins, less the input register's setup and hold.
  `tests/unit/mem/sdram_phase_window.sh` runs it at both edges of the window,
  outside it and with read latencies of 4 and 6, and with `--top` runs
  `tb_top` at both edges and at 4.0 ns. `seeded_bugs.sh` gained a model
  without the setup check and a subsystem with a read latency of 6.

## Commands

The runs used `BUILD=build/memif`.

```
make test-mem-units
make test-top
tests/unit/mem/sdram_phase_window.sh --top
tests/unit/mem/seeded_bugs.sh
```

The runs at other phases pass the plusargs of the clock chapter to the same
binaries, for example the upper edge:

```
build/tb/top/sim +source=build/model/sources/short_grid.hex \
  +faces=build/tb/short_job/faces.hex +summary=build/tb/short_job/summary.txt \
  +sdram_clock_delay=5.85 +sdram_input_delay=3.9 +sdram_read_return_delay=6.45
```

## Results

Before is the committed model, controller, PHY and `clock_gen`, with the
rest of the tree unchanged.

| Run | Before | After |
|---|---|---|
| `sdram_model` (Verilator) | 33 passed, 0 failed | 43 passed, 0 failed |
| `sdram_model_icarus` | 34 passed, 0 failed | 44 passed, 0 failed |
| `sdram_subsystem` | 20 passed, 0 failed | 21 passed, 0 failed |
| `make test-mem-units` | 7 passed, 0 failed | 7 passed, 0 failed |
| `make test-top` | 95 passed, 0 failed | 95 passed, 0 failed |
| `seeded_bugs.sh` | not run | 6 passed, 0 failed |
| `sdram_phase_window.sh --top` | not present | 9 passed, 0 failed |
| `make test-synth` | not run | pack check ok, 95 `IOLOGIC` cells |

At each phase the runs take the delays that bind at that edge (table in the
clock chapter). Every passing subsystem run captured 53,711 read beats, all
inside their windows, and every passing `tb_top` run showed 49 face frames, no
bad frame and no SDRAM timing violation.

| Run | Phase | Subsystem test | `tb_top` |
|---|---|---|---|
| nominal | 3.5 ns | 21 passed, 0 failed | 95 passed, 0 failed |
| lower edge | 3.25 ns | 21 passed, 0 failed | 95 passed, 0 failed |
| upper edge | 3.75 ns | 21 passed, 0 failed | 95 passed, 0 failed |
| below the window | 3.0 ns | 17 passed, 4 failed | not run |
| above the window | 4.0 ns | 19 passed, 2 failed | 21 passed, 13 failed |
| read latency 4 | 3.5 ns | 19 passed, 2 failed | not run |
| read latency 6 | 3.5 ns | 19 passed, 2 failed | not run |

Below the window the commands arrive too late at the part:

```
sdram_model: ERROR input setup at 200226.400 ns: command, address or CKE arrived 1.300 ns before the clock, needs 1.500 ns
sdram_model: 87079 errors, 0 fence errors, 202213 cycles, ACT 657 RD 6715 WR 7064 PRE 658 REF 187 MRS 2 BST 0
```

Above it every read word comes 0.1 ns too late for its capture edge:

```
  read beat captured at 201604.000 ns, usable from 201604.100 to 201607.700 ns, data 646d399d
  53711 read beats captured, 53711 outside their window or wrong
FAIL every read beat is captured inside its window at the pins
```

and `tb_top` times out with wrong faces after every reset:

```
check_log: test-top failed: output shows faces equal to the model after the first job
check_log: test-top failed: time-out after 60.0 ms
check_log: test-top: 21 passed, 13 failed, 0 of them listed misses
```

The first run of `sdram_phase_window.sh --top` reported 7 passed, 2 failed,
although every run behaved as expected. It looked for the failure message of
`tb_top` in the two runs that had to pass. The script now looks for a cause
only in runs that must fail, and the rerun is the one in the table.

A read latency one cycle off takes the neighbouring word:

```
host: ERROR word 00201a38 read 488c1269 expected 2ec498b8
FAIL every read beat is captured inside its window at the pins
```

## Repeated with the receive delay

`make sdram-phase-window` was repeated from a clean checkout of commit
`b23c8fe`. All 9 checks passed as before: the subsystem test and `tb_top`
(186 checks) pass at 3.25 and 3.75 ns, and fail at 3.00 and 4.00 ns and
with read latencies 4 and 6.

```
  tb_top lower: 186 passed, 0 failed, as expected
  tb_top upper: 186 passed, 0 failed, as expected
  tb_top above: 116 passed, 34 failed, as expected
9 passed, 0 failed
```

## Not checked

* nextpnr times no pin, so the routed design is never checked against the
  budget. The ECP5 clock to pin, input register, skew, PLL phase error and
  board figures are assumed, and so are `tOH`, `tIS`, `tIH` and `tHZ`, which
  come from a 3.3 V part of another organization.
* `make test-top` runs at the nominal delays, where 4.0 ns passes as well.
  Only the edge runs and the elaboration check of `clock_gen` catch a phase
  outside the window.
* Each run applies one value per delay. The edge runs combine the earliest
  clock with the latest commands, and the latest clock with the latest read
  data. Other combinations at the same phase were not run.
* `tb_top` was not run below the window or with a wrong read latency. The
  netlist smoke test was not repeated with the new model and PHY. `make
  fourstate` stopped before simulation, because Icarus rejects
  `rtl/core/trace_capture.sv` (a constant index that uses a variable).
* The `tb_top` runs used the binary that `make test-top` built before the
  elaboration check went into `clock_gen`. A later `make test-top` stopped in
  `tb/tb_top.sv` on an import of `rgmii_host_pkg`, which is not in the build
  list, so the final `clock_gen` was checked by lint, Icarus and `read_slang`
  only.
* The capture check of the model relies on the zero-delay input register of
  the simulation branch. The `IFS1P3BX` cells of the synthesis branch are not
  simulated here.

## Window with the device's cell timing

The budget of the clock chapter was redone with the I/O cell figures of the
Project Trellis database (speed grade 8) in place of the assumed clock to
pin and input register figures: an output register with its `LVCMOS33`
buffer takes 2.94 to 3.31 ns to the ball, the forwarded clock's `ODDRX1F`
2.66 to 3.04 ns, and the input buffer 0.92 to 0.97 ns, and the input
register needs 0.317 ns of setup and 0.258 ns of hold. The part's figures
are unchanged. The window grows from 3.2 to 3.9 ns to 2.85 to 4.53 ns, so
`phi` moves to 3.75 ns (`CLKOS_FPHASE=7`), the PLL step nearest its centre,
and `READ_LATENCY` stays 5. At 3.75 ns the margins are 0.90 ns of command
setup, 2.65 ns of command hold, 0.78 ns of read setup and 1.92 ns of read
hold.

The SDRAM model's defaults follow: `CLOCK_DELAY` 3.35 ns, `INPUT_DELAY`
3.62 ns, `READ_RETURN_DELAY` 4.85 ns (now including the input buffer) and
capture setup and hold 0.317 and 0.258 ns. The subsystem test forwards its
clock at 3.75 ns. The phase-window runs move to the new edges, 3.0 and
4.5 ns, and just outside them, 2.75 and 4.75 ns (delays in the clock
chapter). `flow/hold_check.py` now computes the same budget from the routed
delays, and `make hold-cases` fails it at 4.75 ns (`runs/hold`).

`tests/unit/mem/sdram_phase_window.sh --top` ran after `make test-top`
(186 passed, 0 failed) with `BUILD=build`:

| Run | Phase | Subsystem test | `tb_top` |
|---|---|---|---|
| lower edge | 3.00 ns | 21 passed, 0 failed | 186 passed, 0 failed |
| upper edge | 4.50 ns | 21 passed, 0 failed | 186 passed, 0 failed |
| below the window | 2.75 ns | 17 passed, 4 failed | not run |
| above the window | 4.75 ns | 19 passed, 2 failed | 116 passed, 34 failed |
| read latency 4 | 3.75 ns | 19 passed, 2 failed | not run |
| read latency 6 | 3.75 ns | 19 passed, 2 failed | not run |

The script ended with `9 passed, 0 failed` after 41 minutes on a loaded
machine. Every passing subsystem run captured 53,520 read beats, all inside
their windows. `tb_top` above the window timed out after 100 ms with wrong
faces (`FAIL output shows faces equal to the model after the first job`).
`make test-mem-units` passed 7 of 7 and `make test-host-units` 3 of 3 with
the new defaults.

The subsystem test at 2.75 ns fails on the commands, as the budget has it:

```
sdram_model: ERROR input setup at 200225.308 ns: command, address or CKE arrived 1.397 ns before the clock, needs 1.500 ns
```

and at 4.75 ns every first word is 0.223 ns late for its capture edge:

```
  read beat captured at 201612.000 ns, usable from 201612.223 to 201616.748 ns, data 646d399d
FAIL every read beat is captured inside its window at the pins
```

The first attempt of the run failed at both edges, because the subsystem
test forwarded its own clock at a fixed 3.5 ns and not through
`clock_gen`. It now forwards it at 3.75 ns.

`tb_top`, the netlist and the four-state testbenches still set
`READ_RETURN_DELAY` to 5.0 ns, 0.15 ns later than the new nominal and 0.03 ns
beyond the budget's latest return. The tests pass with it, and the override
is left for the change of those testbenches' row timings.

## Release 1.0

`make sdram-phase-window` ran from a clean checkout of `8e57088`
(`tools/release_runs.sh`). The testbenches now take the model's read return
delay (the `READ_RETURN_DELAY` override of 5.0 ns is gone), and the window
of the clock chapter, with the DQ enable rows, is 2.90 to 4.53 ns. Every
run gave its expected outcome (9 of 9):

| Run | Phase (ns) | Subsystem test | `tb_top` |
|---|---|---|---|
| lower edge | 3.00 | 21 passed | 193 passed |
| upper edge | 4.50 | 21 passed | 193 passed |
| below the window | 2.75 | 4 failed (command input setup, 1.397 ns against 1.5) | not run |
| above the window | 4.75 | 2 failed (read beat outside its window) | 34 failed |
| read latency 4 | 3.75 | 2 failed (read beat outside its window) | not run |
| read latency 6 | 3.75 | 2 failed (read beat outside its window) | not run |

The model has no DQ output enable, so the two enable rows of the budget are
checked only by `flow/hold_check.py`.

## Release 1.1

`make sdram-phase-window` ran again from a clean checkout of `22501d0` with
the other release targets (`tools/release_runs.sh`). Every run gave its
expected outcome (9 of 9). The short-frame `tb_top` now has 207 checks.

| Run | Phase (ns) | Subsystem test | `tb_top` |
|---|---|---|---|
| lower edge | 3.00 | 21 passed | 207 passed |
| upper edge | 4.50 | 21 passed | 207 passed |
| below the window | 2.75 | 4 failed (command input setup, 1.397 ns against 1.5) | not run |
| above the window | 4.75 | 2 failed (read beat outside its window) | 35 failed |
| read latency 4 | 3.75 | 2 failed (read beat outside its window) | not run |
| read latency 6 | 3.75 | 2 failed (read beat outside its window) | not run |
