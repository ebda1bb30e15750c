# Full-size simulation of one job

This run shows the main path end to end at full size: a 1920x960 source in
a 1080p30 input raster is captured into the SDRAM model, the first job
renders the six 496x496 padded faces, and the output shows them in the 3x2
layout of the 1080p30 output raster.

## Command

```
make fullsim
```

`make fullsim SPACING=equiangular` runs the same job in equi-angular
spacing against `davit_model --size full --spacing equiangular`, with the
log in `build/tb/full/run-equiangular.log`. Its results are in the last
section.

It builds the model, generates `build/model/sources/full_grid.hex` (the
latitude and longitude grid), writes the expected faces with the model, and
runs `tb/tb_top.sv` under Verilator with `TB_FULL` defined. With `TB_FULL`
the testbench stops after the first job and its final checks; the cable
pull and the per-domain resets run only in the short-frame test of CI.

The first run used the RTL of commit `dba8a7f`. It was repeated from a
clean checkout of commit `7cebd0f`, after the SDRAM timing and video-out
changes, and took 12.4 minutes of simulation for 234 ms of simulated time
(318 us per second). The tables give both runs.

## Results

| Figure | `dba8a7f` | `7cebd0f` | `8a94acc` | Model or limit |
|---|---|---|---|---|
| displayed faces | equal to the model | equal to the model | equal to the model | bit-exact |
| L1 misses, lanes 0 to 3 | 5862 / 5872 / 6137 / 6123 | 5862 / 5872 / 6137 / 6123 | 5862 / 5872 / 6137 / 6123, read over UDP | 5862 / 5872 / 6137 / 6123 |
| job time (core cycles) | 1,869,638 (37.39 ms) | 1,868,190 (37.36 ms) | 1,869,114 (37.38 ms) | 5,000,000 (100 ms) |
| SDRAM tile reads | 11,109 (1.543 source reads) | 11,134 (1.546) | 11,106 (1.542) | at most 2; model estimate 11,140 |
| L2 hits / merges | 12,885 / 0 | 12,860 / 0 | 12,888 / 0 | model estimate 12,849 / 5 |
| lane cycles stalled on the packer | 0 | 0 | 0 | |
| SDRAM timing violations | 0 | 0 | 0 | |
| output frames | 6 background, 1 faces, 0 bad | 6 background, 1 faces, 0 bad | 6 background, 1 faces, 0 bad | |

The busy cycles per port of the first run count from a command's
acceptance until the controller takes the next command, over the whole
234 ms. The second run gave the same shares to 0.1%. Output reads are
low because the output shows faces only in the last frame, and the host
port is idle.

| Port | SDRAM cycles | Share |
|---|---|---|
| video out | 775,264 | 2.7% |
| video in | 6,837,690 | 23.4% |
| tile read | 1,575,702 | 5.4% |
| face write | 835,146 | 2.9% |
| host | 0 | 0.0% |
| refresh and initialization | 306,357 | 1.0% |

Video in takes 23.4%, below the 27.0% of the specification's SDRAM budget.
The difference was not analysed.

## With the host port

The third run, on commit `8a94acc`, drives every register over UDP through
the PHY and host model, so the per-lane misses are read through the RGMII
pins. Before the first job it runs the register, dropped-frame, client and
MDIO steps of the short-frame test, and its checks went from 20 to 44. It
took 46 minutes of wall time (87 us of simulated time per second) beside
other runs. The busy shares of the ports are those of the table above to
0.1%.

```
tb_top: job took 1869114 core cycles, 37.38 ms at 50 MHz
tb_top: 11106 SDRAM tile reads, 1.542 source reads
sdram_model: 0 errors, 0 fence errors, 29193345 cycles, ACT 193442 RD 277776 WR 789904 PRE 193443 REF 30385 MRS 1 BST 0
PASS per-lane misses equal the model after the first job
44 passed, 0 failed
```

## With the calibrated receive delay

The fourth run, from a clean checkout of commit `b23c8fe`, adds the RGMII
receive delay line to the RTL and the clock insertion delay to the PHY
model, and checks the reset value of `RX_DELAY`. It took 37 minutes of
Verilator time beside other full-size runs. Faces, misses, job time and
tile reads are those of `8a94acc`, and 45 checks pass.

```
tb_top: job took 1869114 core cycles, 37.38 ms at 50 MHz
tb_top: 11106 SDRAM tile reads, 1.542 source reads
45 passed, 0 failed
```

## Excerpt

```
tb_top: job took 1869638 core cycles, 37.39 ms at 50 MHz
PASS the job fits the 100 ms window of 5,000,000 core cycles
tb_top: 11109 SDRAM tile reads, 1.543 source reads
PASS the job reads the source at most twice
sdram_model: 0 errors, 0 fence errors, 29189706 cycles, ACT 193441 RD 277760 WR 789904 PRE 193442 REF 30381 MRS 1 BST 0
tb_top: 7 output frames (6 background, 1 faces, 0 partial, 0 bad), 7 input frames
20 passed, 0 failed
```

## Not covered

One job only, on one source, with the lanes in step from the start, and no
host readout or trace capture while the job runs. Several jobs with trace
and host traffic at full size are the runs of design-review findings R1 and
R4 and the full-rate run, recorded in their own folders of `runs/`.

## Release 1.0

`make fullsim` ran again from a clean checkout of `8e57088`
(`tools/release_runs.sh`), beside the other release targets on a shared
machine, and took 42 minutes of simulation for 234 ms of simulated time
(95 us per second). 48 checks passed and none failed.

| Figure | `8e57088` | Model or limit |
|---|---|---|
| displayed faces | equal to the model | bit-exact |
| L1 misses, lanes 0 to 3 | equal to the model, read over UDP | 5862 / 5872 / 6137 / 6123 |
| job time (core cycles) | 1,866,794 (37.34 ms) | 5,000,000 (100 ms) |
| SDRAM tile reads | 11,130 (1.546 source reads) | at most 2; model estimate 11,140 |
| L2 hits / merges | 12,864 / 0 | model estimate 12,849 / 5 |
| lane cycles stalled on the packer | 0 (`PACKER_STALLS` checked) | |
| SDRAM timing violations | 0 | |
| output frames | 6 background, 1 faces, 0 bad | |

## Equi-angular spacing

`make fullsim` and `make fullsim SPACING=equiangular` ran at commit
`ffa5e08` from two clean clones side by side, beside three other full-size
runs. The RTL of that commit is the one of `7e25c98`.

```
git clone /work/main cube && cd cube && git checkout ffa5e08 && make fullsim r4-full
git clone /work/main equi && cd equi && git checkout ffa5e08 && make SPACING=equiangular fullsim r4-full fullrate
```

| Figure | Cube, `ffa5e08` | Equi-angular, `ffa5e08` | Model or limit |
|---|---|---|---|
| displayed faces | equal to the model | equal to the model | bit-exact |
| L1 misses, lanes 0 to 3 | 5862 / 5872 / 6137 / 6123, equal to the model | 6306 / 6306 / 6678 / 6661, equal to the model | read over UDP |
| job time (core cycles) | 1,866,794 (37.34 ms) | 1,979,486 (39.59 ms) | 5,000,000 (100 ms) |
| SDRAM tile reads | 11,130 (1.546 source reads) | 11,877 (1.650 source reads) | at most 2; model estimates 11,140 and 12,292 |
| checks | 48 passed, 0 failed | 49 passed, 0 failed | |

The cube job gives the figures of release 1.0 exactly, faces, misses, job
cycles and tile reads. The equi-angular run also checks that every job up
to the first end ran with `SPACING` set (2 jobs, 0 not). The equi-angular
simulation took 51 minutes (78 us per second).

## Release 1.1

`make fullsim` and `make fullsim SPACING=equiangular` ran from two clean
checkouts of `22501d0` (`tools/release_runs.sh`), beside the other release
targets. Each simulated 234 ms in 47 minutes (89 us per second).

| Figure | Cube, `22501d0` | Equi-angular, `22501d0` | Model or limit |
|---|---|---|---|
| displayed faces | equal to the model | equal to the model | bit-exact |
| L1 misses, lanes 0 to 3 | 5862 / 5872 / 6137 / 6123, equal to the model | 6306 / 6306 / 6678 / 6661, equal to the model | read over UDP |
| job time (core cycles) | 1,866,794 (37.34 ms) | 1,979,486 (39.59 ms) | 5,000,000 (100 ms) |
| SDRAM tile reads | 11,130 (1.546 source reads) | 11,877 (1.650 source reads) | at most 2 |
| checks | 48 passed, 0 failed | 49 passed, 0 failed | |

Both give the figures of `ffa5e08` exactly, and the cube job those of
release 1.0. The first release attempt at `b8a0e20` gave the same figures
and checks before it was stopped (`runs/release-1.1`).

## After the mends of `c7b9aa1`

`make fullsim` ran from a clean clone of `57c5b41` (RTL of `c7b9aa1`, 48
checks) and again from a clean clone of `ac381cc`, whose testbench also
times the output syncs and the MDC pulses (50 checks). Each simulated
234 ms in 45 minutes (86 us per second) beside other full-size runs. Both
give the job of release 1.1 exactly: faces and misses 5862 / 5872 / 6137 /
6123 equal to the model, 1,866,794 core cycles (37.34 ms) and 11,130 tile
reads (1.546 source reads). At full size the output syncs are those of the
interface chapter:

```
video_sink: measured VSYNC to first DE 90392 clocks, last DE to VSYNC 8888, VSYNC 11000 clocks (5.00 lines), edges on HSYNC
PASS VSYNC leads the first DE by 90392 clocks and trails the last by 8888, on HSYNC edges, 5 lines wide (7 frames, 0 differ)
host: MDC 192 pulses, 0 high times and 0 of 189 low times in a frame off 320 ns
50 passed, 0 failed
```

## After the STATUS mends

`make fullsim` ran from a clean clone of `0dc9dfd` (RTL of `830169f`),
whose testbench also runs the `STATUS` monitor of the short-frame test. It
simulated 234 ms in 1,887 s of Verilator (127 us per second, models at
-O2) beside `make pnr` and `.ci/run`. The job is that of release 1.1
again, 1,866,794 core cycles with faces and misses equal to the model.

```
tb_top: job took 1866794 core cycles, 37.34 ms at 50 MHz
PASS STATUS bits 9:8 show a buffer only within 508.6 ns of video in having it open (9440307 of 11676131 core cycles with a buffer, 0 stale in 0 runs)
51 passed, 0 failed
```

In `runs/698d7fc-release-targets` the same target, on the RTL of
`c7b9aa1` and without the monitor, passed 50 checks.
