# Trace and host traffic on and off at full size

This run covers design-review finding R4 at full size. The L1 allocates at
lookup time and forwards from every in-flight stage, so the per-lane miss
counts depend on the request sequence alone. The run gives the same source
to four jobs under four conditions and compares faces and miss counts.

| Job | Condition |
|---|---|
| 1 | plain: trace disabled, no readout |
| 2 | trace enabled and armed on all four lane groups, sampling every core cycle |
| 3 | a source readout of the job's own buffer, started at its trigger |
| 4 | trace and source readout together |

Each condition is set up after the previous job has ended and before the
next trigger, and the testbench records the trace state, the readout state
and the trace samples taken at the start and end of every job. A source
readout under job traffic runs longer than the trigger period, so the
testbench stops it over UDP after its job has ended and checks every word
sent before the abort word.

## Command

```
make r4-full
```

`make r4-full SPACING=equiangular` runs the four conditions in
equi-angular spacing, with the log in `build/runs/r4-full-equiangular.log`.
Its results are in the last section.

It shares the full-size build of `make fullrate` and runs `+run=r4` on the
grid source. The recorded run was made at commit `ee1c153` with uncommitted
changes to `tb/top_runs.svh`, `tb/video_sink.sv` and `mk/runs.mk`, so its
RTL is that of `8a94acc`. The later changes to `tb/top_runs.svh` add
planted faults and the R1 hold correction and leave the path of this run
unchanged. It simulated 542 ms in 126 min (72 us per second) beside two
other full-size runs.

## Results

```
top_runs: job  condition          trace  readout  samples  cycles   tile_reads  l2_hits  misses
top_runs:   1  plain              00     00       0        1869114  11106    12888     5862 5872 6137 6123
top_runs:   2  trace              11     00       2175760  2175758  11062    12932     5862 5872 6137 6123
top_runs:   3  readout            00     11       0        2202214  11065    12929     5862 5872 6137 6123
top_runs:   4  trace and readout  11     11       2195758  2195756  11064    12930     5862 5872 6137 6123
top_runs: source readout 1 stopped after 269780 words, every one of them right, 24.49 MB/s
PASS per-lane misses are identical under every condition
16 passed, 0 failed
```

| Job | Condition | Job time | Tile reads | L2 hits | Misses, lanes 0 to 3 |
|---|---|---|---|---|---|
| 1 | plain | 37.38 ms | 11,106 | 12,888 | 5862 / 5872 / 6137 / 6123 |
| 2 | trace | 43.52 ms | 11,062 | 12,932 | 5862 / 5872 / 6137 / 6123 |
| 3 | readout | 44.04 ms | 11,065 | 12,929 | 5862 / 5872 / 6137 / 6123 |
| 4 | trace and readout | 43.92 ms | 11,064 | 12,930 | 5862 / 5872 / 6137 / 6123 |

The job time, the tile reads and the L2 hits change with the conditions,
so the SDRAM timing seen by the lanes differs from job to job, while the
per-lane misses equal each other and the model. Every output frame after
job 1 showed faces equal to the model, so the faces of all four jobs are
bit-identical. The trace took a sample in every core cycle of jobs 2 and 4
(the sample counts equal `JOB_CYCLES` plus the two cycles of the start
edge) and none in jobs 1 and 3. Job 1 is faster because the output still
shows the background during it and reads nothing.

## Repeated with the receive delay

The run was repeated from a clean checkout of commit `b23c8fe`, which adds
the calibrated RGMII receive delay. All 16 checks passed with the figures
of the table above to the cycle, both source readouts stopped with every
word right (24.49 and 23.81 MB/s), and the per-lane misses were identical
under every condition and equal to the model.

## Earlier run

The first run (`8f10f2e`, testbench before the readout stop) failed two
checks. Its source readout for job 3 took 102.5 ms at 36.0 MB/s, past the
next trigger, so the readout for job 4 could not start and job 4 ran with
the tail of the old readout only. The testbench now stops each readout
after its job. The miss counts of that run were also identical on all
four jobs.

## Planted faults

| Fault | Check that failed |
|---|---|
| model miss count of lane 0 raised by one (`+fault=model_misses`) | per-lane misses of every job equal the model |
| job 3's read-back miss count of lane 0 raised by one (`+fault=miss_count`) | per-lane misses are identical under every condition |
| trace left off in jobs 2 and 4 (`+fault=no_trace`) | each job runs wholly under its condition |
| one received stream word flipped (`+fault=stream_word`) | every source readout returns the source word by word |
| every job given the cycles of job 1 (`+fault=same_cycles`) | the conditions change the job timing |

These ran on short frames with `make runs-faults`.

## Not covered

One source, so one request sequence per lane. The readout condition uses a
source readout, which runs at 24 MB/s while a job runs, because the host
port is last in the arbiter. A face readout would run only between jobs.
The trace never fires during a job, so a trace readout running during a
job is not part of the run.

## Release 1.0

`make r4-full` ran from a clean checkout of `8e57088`
(`tools/release_runs.sh`), beside the other release targets. 18 checks
passed and none failed. It simulated 542 ms in 129 minutes (71 us per
second).

```
top_runs: job  condition          trace  readout  samples  cycles   tile_reads  l2_hits  misses
top_runs:   1  plain              00     00       0        1866794  11130    12864     5862 5872 6137 6123
top_runs:   2  trace              11     00       2155694  2155692  11086    12908     5862 5872 6137 6123
top_runs:   3  readout            00     11       0        2192080  11077    12917     5862 5872 6137 6123
top_runs:   4  trace and readout  11     11       2185854  2185852  11091    12903     5862 5872 6137 6123
PASS per-lane misses are identical under every condition
18 passed, 0 failed
```

The job time, tile reads and L2 hits again differ from condition to
condition while the per-lane misses equal each other and the model
(5862 / 5872 / 6137 / 6123), and every output frame after job 1 showed
faces equal to the model. Both source readouts were stopped over UDP after
their jobs, at 24.93 and 24.65 MB/s, with every word sent right.

## Both spacings at `ffa5e08`

`make r4-full` and `make r4-full SPACING=equiangular` ran at commit
`ffa5e08` (RTL of `7e25c98`) from two clean clones side by side, beside
`make fullrate SPACING=equiangular` and the two jobs of `runs/fullsim`.
Each simulated about 543 ms in 147 minutes (62 us per second). The cube run
passed 18 checks and the equi-angular run 19, the extra one that every job
ran in equi-angular spacing; none failed.

| Job | Condition | Cube: time, tile reads | Cube misses | Equi-angular: time, tile reads | Equi-angular misses |
|---|---|---|---|---|---|
| 1 | plain | 37.34 ms, 11,130 | 5862 / 5872 / 6137 / 6123 | 39.59 ms, 11,877 | 6306 / 6306 / 6678 / 6661 |
| 2 | trace | 43.11 ms, 11,086 | 5862 / 5872 / 6137 / 6123 | 45.58 ms, 11,630 | 6306 / 6306 / 6678 / 6661 |
| 3 | readout | 43.84 ms, 11,077 | 5862 / 5872 / 6137 / 6123 | 46.15 ms, 11,562 | 6306 / 6306 / 6678 / 6661 |
| 4 | trace and readout | 43.72 ms, 11,091 | 5862 / 5872 / 6137 / 6123 | 46.27 ms, 11,617 | 6306 / 6306 / 6678 / 6661 |

In both spacings the per-lane misses are identical under every condition
and equal the model, and the faces of every job equal the model, while job
times and tile reads change with trace and readout. The cube misses are
those of release 1.0.

## Release 1.1

`make r4-full` and `make r4-full SPACING=equiangular` ran at the release
1.1 commit `22501d0` from two clean clones side by side, beside
`make fullrate` in both spacings and `make r1-vsync` (`runs/release-1.1`).
The cube run passed 18 checks and the equi-angular run 19; none failed.
They simulated 542 and 544 ms in 152 and 151 minutes (59 and 60 us per
second).

| Job | Condition | Cube: time, tile reads | Cube misses | Equi-angular: time, tile reads | Equi-angular misses |
|---|---|---|---|---|---|
| 1 | plain | 37.34 ms, 11,130 | 5862 / 5872 / 6137 / 6123 | 39.59 ms, 11,877 | 6306 / 6306 / 6678 / 6661 |
| 2 | trace | 43.11 ms, 11,086 | 5862 / 5872 / 6137 / 6123 | 45.58 ms, 11,630 | 6306 / 6306 / 6678 / 6661 |
| 3 | readout | 43.84 ms, 11,077 | 5862 / 5872 / 6137 / 6123 | 46.15 ms, 11,562 | 6306 / 6306 / 6678 / 6661 |
| 4 | trace and readout | 43.72 ms, 11,091 | 5862 / 5872 / 6137 / 6123 | 46.27 ms, 11,617 | 6306 / 6306 / 6678 / 6661 |

```
cube:         PASS per-lane misses are identical under every condition
cube:         PASS per-lane misses of every job equal the model
cube:         18 passed, 0 failed
equi-angular: PASS per-lane misses are identical under every condition
equi-angular: PASS per-lane misses of every job equal the model
equi-angular: 19 passed, 0 failed
```

Every job time, tile read count and miss count equals the run of its
spacing at `ffa5e08`. The source readouts were stopped over UDP after their
jobs with every word right, at 24.93 and 24.65 MB/s in cube spacing and
26.92 and 27.07 MB/s in equi-angular spacing.
