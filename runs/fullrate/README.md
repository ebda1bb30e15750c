# Full-rate run

This run puts every port under load at full size. The input runs at
1080p30 for four consecutive jobs, the output shows the newest finished
faces in every frame, the trace is armed and samples all four lane groups
through every job, and face readouts run back to back over UDP. The
testbench counts the bytes of every SDRAM grant per arbiter port and the
busy cycles of the controller, and compares them with the rate table and
the SDRAM budget of the specification.

## Command

```
make fullrate
```

`make fullrate SPACING=equiangular` runs the same jobs in equi-angular
spacing against the model's equi-angular faces and misses, and checks
that every job started with `SPACING` set. Its log is
`build/runs/fullrate-equiangular.log`. Its results are in the last section.

It builds `tb_top` at full size with `TB_RUN` (`build/runs/full`), writes
the model faces of `build/model/sources/full_grid.hex` and runs
`+run=fullrate`. The recorded run was made at commit `ee1c153` with
uncommitted changes to `tb/top_runs.svh`, `tb/video_sink.sv` and
`mk/runs.mk`, so its RTL is that of `8a94acc`. The later changes to
`tb/top_runs.svh` add planted faults and the R1 hold correction and leave
the path of this run unchanged. It simulated 498 ms in 115 min (72 us per
second) on one core, beside two other full-size runs.

The trace is armed on a sample that cannot occur (pixel row 511), so it
samples every core cycle and never fires. Each face readout is queued
until the next job ends and then reads that job's buffer, so the host port
reads only for about two thirds of each trigger period. The rates are
taken over the 200 ms from the start of job 2 to the start of job 4, and
the output rate over the whole output frames in that window.

## Results

| Port | MB/s | Budget MB/s | Busy cycles | Budget share |
|---|---|---|---|---|
| video out | 88.55 | 88.6 | 18.6% | 18.3% |
| video in | 110.61 | 110.6 | 27.4% | 27.0% |
| tile read | 56.75 | | 12.1% | 15.4% (two source reads) |
| face write | 29.53 | | 6.2% | 6.1% |
| tile read and face write | 86.27 | 103.3 | | |
| host readout | 28.14 | 45.0 | 5.8% | 9.2% |
| refresh | | | 0.4% | 1.5% |
| total | 313.58 | 350 | 70.6% | 77.6% |

With the host at its full 45 MB/s the total would be 330.4 MB/s. The words
on the SDRAM pins (313.57 MB/s) match the granted commands.

| Job | Time | Window | Source reads | Misses, lanes 0 to 3 | Trace samples |
|---|---|---|---|---|---|
| 1 | 37.38 ms | 100 ms | 1.542 | 5862 / 5872 / 6137 / 6123 | 1,869,116 |
| 2 | 43.39 ms | 100 ms | 1.538 | 5862 / 5872 / 6137 / 6123 | 2,169,522 |
| 3 | 43.54 ms | 100 ms | 1.540 | 5862 / 5872 / 6137 / 6123 | 2,177,098 |
| 4 | 43.42 ms | 100 ms | 1.540 | 5862 / 5872 / 6137 / 6123 | 2,171,174 |

The model gives 5862 / 5872 / 6137 / 6123. `VIN_OVERFLOWS` and
`VOUT_UNDERFLOWS` stayed 0, `FRAMES_INCOMPLETE` did not change after
capture started, so no input line was lost, and no trigger was dropped.
Every output frame after job 1 showed faces equal to the model, and every
face readout returned the 738,048 words of the model faces in order.

```
top_runs: face readout 1 whole, tag 1, 65.756 ms from start word to end word, 44.90 MB/s
top_runs: face readout 2 whole, tag 2, 70.598 ms from start word to end word, 41.82 MB/s
top_runs: face readout 3 whole, tag 3, 70.914 ms from start word to end word, 41.63 MB/s
30 passed, 0 failed
```

Jobs 2 to 4 take 43.4 ms against 37.4 ms for job 1, because job 1 runs
while the output still shows the background and reads nothing. A job
itself moves about 199 MB/s while it runs, so with both video ports the
bus is full, and the host port, last in the arbiter, falls below its cap.
Readout 1 ran mostly between jobs at 44.9 MB/s, and readouts 2 and 3, which
overlap the start of a job, at 41.8 and 41.6 MB/s.

## Earlier run

The first run of the same mode (`8f10f2e`, testbench before the R1 and R4
changes) gave the same rates, job times and miss counts and passed, but
its busy shares were taken at the end of the run rather than at the end
of the window, which overstated them by a third. The window is now closed
at the same time for bytes and cycles.

## Planted faults

These faults run on short frames (`make runs-faults`), where the rates are
those of the short raster.

| Fault | Check that failed |
|---|---|
| input cable pulled for one frame (`+fault=cable`) | no input frame incomplete after capture started |
| input port held after job 1 (`+fault=input_hold`) | no input line lost to a full FIFO |
| output port held for a quarter frame (`+fault=output_hold`) | no output underrun (19) |
| trace trigger forced (`+fault=trace_fire`) | the trace stays armed through the run |
| trace not armed (`+fault=no_arm`) | the trace is armed |
| budgets at a quarter (`+fault=budget_quarter`) | total traffic, job traffic, host and input rate checks |
| tile reads held 60 us (`+tile_hold_ns=60000`) | every job fits its window |
| one model face word flipped (`+fault=face_word`) | output frames and every face readout |
| one received stream word flipped (`+fault=stream_word`) | every face readout returns the model faces word by word |
| pin count reduced by 1% (`+fault=pins_lost`) | the words on the SDRAM pins match the granted commands |

## Repeated with the receive delay

The run was repeated from a clean checkout of commit `b23c8fe`, which adds
the calibrated RGMII receive delay. All 30 checks passed, with the same job
times, tile reads, misses and port rates as above: video out 88.55 MB/s,
video in 110.61, jobs 86.27, host 28.14 and 313.58 in all over the 200 ms
from job 2, face readouts at 41.63 to 44.90 MB/s. It simulated 498 ms in
86 minutes (97 us per second) beside three other full-size runs.

## Not covered

The host port cannot read at 45 MB/s the whole time. A face readout waits
for the next job end and takes about 66 ms, and while a job runs the port
gets less than its cap. The rates come from one source (the grid), whose
misses set the tile reads. `VOUT_UNDERFLOWS` counts layout lines shown as
background, not frames as the interface chapter says (19 for the one frame
cut by the planted output hold).

## Release 1.0

`make fullrate` ran from a clean checkout of `8e57088`
(`tools/release_runs.sh`), beside the other release targets. 32 checks
passed and none failed (the checks of `PACKER_STALLS` and `ISO_TIMEOUTS`
joined since the last run). It simulated 498 ms in 120 minutes (70 us per
second).

| Port, over the 200 ms from job 2 | MB/s | Budget | Busy | Share of the budget |
|---|---|---|---|---|
| video out | 88.55 | 88.6 | 18.5% | 18.3% |
| video in | 110.61 | 110.6 | 27.2% | 27.0% |
| tile read | 56.71 | | 12.0% | 15.4% |
| face write | 29.53 | | 6.2% | 6.1% |
| tile read and face write | 86.24 | 103.3 | | |
| host readout | 28.19 | 45.0 | 5.8% | 9.2% |
| refresh | | | 0.3% | 0.8% |
| total | 313.59 | 350 | 69.9% | 77.6% |

| Job | Time | Tile reads | Misses, lanes 0 to 3 |
|---|---|---|---|
| 1 | 37.34 ms | 11,130 | 5862 / 5872 / 6137 / 6123 |
| 2 | 43.11 ms | 11,091 | 5862 / 5872 / 6137 / 6123 |
| 3 | 43.28 ms | 11,058 | 5862 / 5872 / 6137 / 6123 |
| 4 | 43.33 ms | 11,110 | 5862 / 5872 / 6137 / 6123 |

```
top_runs: face readout 1 whole, tag 1, 65.752 ms from start word to end word, 44.90 MB/s
top_runs: face readout 2 whole, tag 2, 69.946 ms from start word to end word, 42.21 MB/s
top_runs: face readout 3 whole, tag 3, 70.178 ms from start word to end word, 42.07 MB/s
32 passed, 0 failed
```

The packer stalled no lane in any job. The host readouts ran at 42.07 to
44.90 MB/s, against 41.63 to 44.90 MB/s in the run before. The refresh
became cheaper (8 cycles of tRFC instead of 14) and the readout's token
bucket charges a cycle later since then, and which of them made the
difference was not measured.

## Equi-angular spacing

`make fullrate SPACING=equiangular` ran at commit `ffa5e08` (RTL of
`7e25c98`) from a clean clone, beside `make r4-full` in both spacings and
the two full-size jobs of `runs/fullsim`. It simulated 498 ms in 139 minutes
(60 us per second). 33 checks passed and none failed, among them that every
job of the run started with `SPACING` set (4 jobs, 0 not).

| Port, over the 200 ms from job 2 | MB/s | Budget | Busy | Share of the budget |
|---|---|---|---|---|
| video out | 88.55 | 88.6 | 18.5% | 18.3% |
| video in | 110.61 | 110.6 | 27.2% | 27.0% |
| tile read | 59.43 | | 12.5% | 15.4% |
| face write | 29.53 | | 6.2% | 6.1% |
| tile read and face write | 88.96 | 103.3 | | |
| host readout | 28.09 | 45.0 | 5.8% | 9.2% |
| refresh | | | 0.3% | 0.8% |
| total | 316.21 | 350 | 70.5% | 77.6% |

| Job | Time | Window | Source reads | Misses, lanes 0 to 3 |
|---|---|---|---|---|
| 1 | 39.59 ms | 100 ms | 1.650 | 6306 / 6306 / 6678 / 6661 |
| 2 | 45.62 ms | 100 ms | 1.610 | 6306 / 6306 / 6678 / 6661 |
| 3 | 45.97 ms | 100 ms | 1.614 | 6306 / 6306 / 6678 / 6661 |
| 4 | 45.87 ms | 100 ms | 1.609 | 6306 / 6306 / 6678 / 6661 |

No input line was lost (`VIN_OVERFLOWS` 0), no output frame underran
(`VOUT_UNDERFLOWS` 0), every job fitted its 100 ms window, and the faces of
every job and the per-lane misses equal the model's equi-angular job. The
three face readouts ran at 41.23 to 44.53 MB/s while running. Against the
cube run of release 1.0 the jobs take 2 to 6% longer (39.6 to 46.0 ms against
37.3 to 43.3 ms) and the tile reads rise from 56.71 to 59.43 MB/s, the
model's 8% more L1 misses and 10% more tile reads in equi-angular spacing.

## Release 1.1

`make fullrate` and `make fullrate SPACING=equiangular` ran at the release
1.1 commit `22501d0` from two clean clones side by side, beside
`make r4-full` in both spacings and `make r1-vsync` (`runs/release-1.1`).
The cube run passed 32 checks and the equi-angular run 33; none failed.
Each simulated 498 ms, in 137 and 139 minutes (61 and 60 us per second).

| Port, over the 200 ms from job 2 | Cube MB/s | Equi-angular MB/s | Budget |
|---|---|---|---|
| video out | 88.55 | 88.55 | 88.6 |
| video in | 110.61 | 110.61 | 110.6 |
| tile read | 56.71 | 59.43 | |
| face write | 29.53 | 29.53 | |
| tile read and face write | 86.24 | 88.96 | 103.3 |
| host readout | 28.19 | 28.09 | 45.0 |
| total | 313.59 | 316.21 | 350 |

| Job | Cube: time, source reads | Equi-angular: time, source reads |
|---|---|---|
| 1 | 37.34 ms, 1.546 | 39.59 ms, 1.650 |
| 2 | 43.11 ms, 1.540 | 45.62 ms, 1.610 |
| 3 | 43.28 ms, 1.536 | 45.97 ms, 1.614 |
| 4 | 43.33 ms, 1.543 | 45.87 ms, 1.609 |

```
cube:         top_runs: 3 face readouts whole, 0 bad, 42.07 to 44.90 MB/s while running, 43.06 on average
cube:         32 passed, 0 failed
equi-angular: top_runs: 3 face readouts whole, 0 bad, 41.23 to 44.53 MB/s while running, 42.49 on average
equi-angular: PASS every job of the run runs in equi-angular spacing (4 jobs, 0 not)
equi-angular: 33 passed, 0 failed
```

Every figure of both runs equals the run of its spacing before it: the
cube run that of release 1.0 and the equi-angular run that of `ffa5e08`.
The misses of every job equal the model (5862 / 5872 / 6137 / 6123 cube,
6306 / 6306 / 6678 / 6661 equi-angular), no input line was lost, no output
frame underran and every job fitted its 100 ms window.
