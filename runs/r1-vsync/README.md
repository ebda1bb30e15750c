# Output VSYNC just before each job ends

This run covers design-review finding R1 at full size. A job starts on its
trigger and writes the face buffer that the output may still show, behind
the output scan. With an output VSYNC placed just before a job ends, the
output keeps the older buffer for one more frame, so the next job starts
while that buffer is on screen and its packer must follow the scan. The
SDRAM model's fence, moved over the face buffers at every output VSYNC,
counts every read of a word written after the frame began.

## Command

```
make r1-vsync
```

It shares the full-size build of `make fullrate` and runs `+run=vsync` on
the grid source. The recorded run was made at commit `b2657da` with
the change to `tb/top_runs.svh` that commit `171fc56` records (the hold
correction below), so its RTL is that of `8a94acc`. It simulated 591 ms in 107 min (92 us per
second).

A job without help takes 37 ms, far from the 100 ms window, so the
testbench shapes the jobs. Face 0 runs at full speed and every face-write
command of faces 1 to 5 is held before its bridge takes it. The first job
measures the commands (3,642 after face 0, reached after 4.7 ms), and from
job 2 the hold is corrected every half millisecond so that each job takes
93.3 ms, its window less a fifth of an output frame. The output phase is
set with two video-out soft resets after job 1 and then steered by up to
3% of the output clock, so that a VSYNC comes 417 us before each job end.
The next job then starts 7 ms into that output frame with a face 0 fast
enough to catch the scan.

## Results

```
top_runs: job  end_ms     vsync_before_end_us  output_switch_ms  next_start_ms  scan_wait_cycles
top_runs:   2    324.734        425.6            360.099        331.385            0
top_runs:   3    424.695        401.8            460.084        431.370       343195
top_runs:   4    524.681        402.0            560.079        531.355       342878
top_runs: 3 jobs start while the output still shows the buffer they write, 2 of them wait for the scan
PASS the fence check holds over every job
16 passed, 0 failed
```

| Job | Time | VSYNC before its end | Output switch | Next job starts | Its scan wait | Fence errors |
|---|---|---|---|---|---|---|
| 1 | 68.63 ms | (not placed) | 260.1 ms | 231.4 ms | | 0 |
| 2 | 93.33 ms | 425.6 us | 360.1 ms | 331.4 ms | 0 | 0 |
| 3 | 93.31 ms | 401.8 us | 460.1 ms | 431.4 ms | 343,195 cycles (6.9 ms) | 0 |
| 4 | 93.31 ms | 402.0 us | 560.1 ms | 531.4 ms | 342,878 cycles (6.9 ms) | 0 |

The scan wait is counted in the job that waits, so jobs 3 and 4 waited
6.9 ms each during face 0, and the correction of the hold kept them at
93.3 ms. The waits are longer than the 3.05 ms of the specification, which
assumes a job at the full-window pace, because face 0 runs here at full
speed. Job 2 started after the output reset and did not wait. Every job's
misses equal the model (5862 / 5872 / 6137 / 6123), every output frame
after job 1 showed the newest finished job, and no output read fell behind
the fence.

## Repeated with the receive delay

The run was repeated from a clean checkout of commit `b23c8fe`, which adds
the calibrated RGMII receive delay. All 16 checks passed with the figures
above to the microsecond: VSYNC 425.6, 401.8 and 402.0 us before the ends
of jobs 2 to 4, scan waits of 343,195 and 342,878 cycles, no fence error.
It simulated 591 ms in 101 minutes (97 us per second).

## Earlier runs

| Run | Hold | Result |
|---|---|---|
| 1 | every tile read 7 us (`8f10f2e`) | stopped after 37 min: on short frames this shape gave no scan wait, because a held packer never catches the scan |
| 2 | face writes, hold set once from job 1 | jobs 93.8 to 94.4 ms, VSYNC 0.88 to 1.50 ms before the end, so the placement check failed. Fence, scan waits (6.9 ms) and faces were right |
| 3 | face writes, hold corrected in a separate process | the hold fell to zero after job 1 and jobs took 39 to 43 ms, stopped |
| 4 | face writes, hold corrected in the steering loop | passed, the run above |

A fixed hold has a further hazard, seen on short frames: each scan wait
lengthens the job, which moves the VSYNC later and makes the next wait
longer, until the jobs overrun. The correction of the hold prevents it.

## Planted faults

| Fault | Check that failed |
|---|---|
| packer write gate forced open (`+fault=gate_open`) | the fence check holds over every job (384 fence errors in each of jobs 3 and 4 on short frames) |
| no output phase placement (`+fault=no_place`) | an output VSYNC comes less than 13.3 us before the end of jobs 2 to 4 |

Both ran on short frames with `make runs-faults`. With the gate forced open
every displayed frame still equalled the model, because each job writes
the same faces, so only the fence shows the fault.

## Not covered

The job shape (fast face 0, held later faces) is made by the testbench.
Real jobs of this source take 37 to 44 ms and never start while their
buffer is shown. The run has one source and no host traffic.

## Release 1.0

`make r1-vsync` ran from a clean checkout of `8e57088`
(`tools/release_runs.sh`), beside the other release targets. 18 checks
passed and none failed (the `PACKER_STALLS` and `ISO_TIMEOUTS` checks
joined since the last run). It simulated 591 ms in 142 minutes (70 us per
second).

```
top_runs: job  end_ms     vsync_before_end_us  output_switch_ms  next_start_ms  scan_wait_cycles
top_runs:   2    324.737        428.8          360.099        331.385            0
top_runs:   3    424.695        401.6          460.084        431.370       343036
top_runs:   4    524.681        402.6          560.079        531.355       345029
PASS per-lane misses of every job equal the model
18 passed, 0 failed
```

Jobs 2 to 4 took 93.31 to 93.34 ms and ended 401.6 to 428.8 us after an
output VSYNC. Jobs 3 and 4 waited 6.9 ms for the scan, no output read fell
behind the fence, and every job's misses equal the model.

## Release 1.1

`make r1-vsync` ran at the release 1.1 commit `22501d0` from a clean
clone, beside `make fullrate` and `make r4-full` in both spacings
(`runs/release-1.1`), in cube spacing only (the reason is in
`runs/release-1.1`). 18 checks passed and none failed. It simulated 591 ms
in 164 minutes (60 us per second).

```
top_runs: job  end_ms     vsync_before_end_us  output_switch_ms  next_start_ms  scan_wait_cycles
top_runs:   2    324.737        428.8          360.099        331.385            0
top_runs:   3    424.695        401.6          460.084        431.370       343036
top_runs:   4    524.681        402.6          560.079        531.355       345029
PASS an output VSYNC comes less than 833.3 us before the end of jobs 2 to 4 (3 of 3)
PASS per-lane misses of every job equal the model
18 passed, 0 failed
```

Every figure equals that of release 1.0: jobs 2 to 4 took 93.31 to
93.34 ms and ended 401.6 to 428.8 us after an output VSYNC, and jobs 3 and
4 waited 6.9 ms for the scan.

In equi-angular spacing, `make r1-vsync SPACING=equiangular` ran afterwards
in a clean clone of `22501d0` (`runs/release-1.1`): 19 checks passed, 591 ms
in 147 minutes. Jobs 2 to 4 took 93.34 to 93.35 ms and ended 426.6 to
436.4 us after an output VSYNC, jobs 3 and 4 waited 6.6 ms for the scan,
and every job's misses (6306 / 6306 / 6678 / 6661) equal the model.

## After the mends of `c7b9aa1`

`make r1-vsync` ran from a clean clone of `57c5b41` (RTL of `c7b9aa1`,
whose output VSYNC comes a line earlier than before), in cube spacing,
beside other full-size runs. 18 checks passed and none failed; it simulated
591 ms in 152 minutes (65 us per second).

```
top_runs: job  end_ms     vsync_before_end_us  output_switch_ms  next_start_ms  scan_wait_cycles
top_runs:   2    324.725        416.3          360.128        331.385            0
top_runs:   3    424.696        402.2          460.113        431.370       346080
top_runs:   4    524.697        418.0          560.109        531.355       346115
PASS an output VSYNC comes less than 833.3 us before the end of jobs 2 to 4 (3 of 3)
PASS each job after a placed VSYNC starts while the output shows its buffer (3 of 3)
18 passed, 0 failed
```

Jobs 2 to 4 took 93.31 to 93.33 ms and ended 402.2 to 418.0 us after an
output VSYNC, jobs 3 and 4 waited 6.9 ms for the scan, and every job's
misses equal the model. The placed VSYNCs and the buffer switches moved by
up to 29 us against release 1.1, because the VSYNC now comes a line
earlier in the output raster.
