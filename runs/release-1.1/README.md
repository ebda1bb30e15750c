# Release 1.1

Release 1.1 is commit `22501d0`. `tools/release_runs.sh` cloned it three
times and ran `.ci/run` with an empty home in the first checkout, every
release target in one `make -k -j12` in the second, and the full-size runs
in equi-angular spacing in one `make -k -j6 SPACING=equiangular` in the
third, all side by side on one machine of 15 cores.

```
tools/release_runs.sh 22501d0 /var/cache/release11b
```

| Target | Result | Record |
|---|---|---|
| `.ci/run`, empty home | passed in 1,554 s, every CI target among them `test-icarus` and `test-top-equi` | |
| `make pnr` | exit 0, sign-off met on seeds 1 to 4, 0 of 164 lane sites off, seed 1 packed | `runs/pnr/run12` |
| `make fullsim` | 48 passed, 0 failed | `runs/fullsim` |
| `make fullsim SPACING=equiangular` | 49 passed, 0 failed | `runs/fullsim` |
| `make fullrate` | 32 passed, 0 failed (second go) | `runs/fullrate` |
| `make fullrate SPACING=equiangular` | 33 passed, 0 failed (second go) | `runs/fullrate` |
| `make r4-full` | 18 passed, 0 failed (second go) | `runs/r4-full` |
| `make r4-full SPACING=equiangular` | 19 passed, 0 failed (second go) | `runs/r4-full` |
| `make r1-vsync` | 18 passed, 0 failed (second go) | `runs/r1-vsync` |
| `make model` | 15 passed, 0 failed | `runs/murphi` |
| `make coverage` | 94.6% of 4,661 RTL lines, bar 90% | `runs/coverage` |
| `make netlist-smoke` | 10 passed, 0 failed | `runs/netlist` |
| `make netlist-smoke-equi` | 13 passed, 0 failed | `runs/netlist` |
| `make fourstate` | 24 passed, 0 failed | `runs/fourstate` |
| `make sdram-phase-window` | 9 passed, 0 failed | `runs/sdram-timing` |

Beside the release runs, `flow/lane_cost.sh` and `flow/ooc.sh map_lane`
(seeds 1 to 3) ran on a clean tree of `22501d0`
(`runs/ooc/map_lane_cost.md`, `runs/ooc/map_lane.md`).

## Full-size runs, second go

The four-job full-size runs of that script (`make fullrate`, `make r4-full`
and `make r1-vsync` in cube spacing, `make fullrate` and `make r4-full` in
equi-angular spacing) had simulated about 310 ms of their 500 to 590 ms
when the machine stopped, which ended them. They ran again from two new
clean clones of `22501d0` on a new machine of the same kind, side by side,
with `.ci/run` of the records commit `ce564af` beside them (passed with
an empty home in 1,383 s):

```
git clone REPOSITORY cube && git -C cube checkout 22501d0
git clone REPOSITORY equi && git -C equi checkout 22501d0
(cd cube && make -k -j6 --output-sync=target fullrate r4-full r1-vsync)
(cd equi && make -k -j6 --output-sync=target SPACING=equiangular fullrate r4-full)
```

Both makes exited 0, the cube one after 168 minutes and the equi-angular
one after 155.

| Run | Checks | Simulated | Wall time |
|---|---|---|---|
| `make fullrate` | 32 passed, 0 failed | 498 ms | 137 min |
| `make fullrate SPACING=equiangular` | 33 passed, 0 failed | 498 ms | 139 min |
| `make r4-full` | 18 passed, 0 failed | 542 ms | 152 min |
| `make r4-full SPACING=equiangular` | 19 passed, 0 failed | 544 ms | 151 min |
| `make r1-vsync` | 18 passed, 0 failed | 591 ms | 164 min |
| `make r1-vsync SPACING=equiangular` (afterwards, below) | 19 passed, 0 failed | 591 ms | 147 min |

Every job time, tile read count, per-lane miss count and port rate of
these runs equals the run of its spacing before the release (release 1.0
for cube spacing, `ffa5e08` for equi-angular spacing).

`make r1-vsync` ran in cube spacing only in the release runs. The
architecture asks for the full-size job, the full-rate run and the trace
determinism run in both spacings, and the R1 hand-over at a job's end does
not depend on how the lanes map a pixel. The equi-angular jobs take 2 to 6%
longer, which moves the job ends that the run aims at the output VSYNC.

## `make r1-vsync SPACING=equiangular`

It ran afterwards in the equi-angular clone of the second go
(`/var/cache/release11c/equi`, a clean clone of `22501d0` that had run
`make fullrate` and `make r4-full` in equi-angular spacing), on a machine
that also ran `make pnr` and CI. 19 checks passed and none failed; it
simulated 591 ms in 147 minutes (67 us per second).

```
top_runs: job  end_ms     vsync_before_end_us  output_switch_ms  next_start_ms  scan_wait_cycles
top_runs:   2    324.745        436.4          360.099        331.385            0
top_runs:   3    424.720        426.6          460.084        431.370       330689
top_runs:   4    524.706        426.9          560.079        531.355       330202
PASS an output VSYNC comes less than 833.3 us before the end of jobs 2 to 4 (3 of 3)
PASS each job after a placed VSYNC starts while the output shows its buffer (3 of 3)
PASS per-lane misses of every job equal the model
PASS every job of the run runs in equi-angular spacing (5 jobs, 0 not)
19 passed, 0 failed
```

Jobs 2 to 4 took 93.34 to 93.35 ms, because the run holds face writes as in
cube spacing, and ended 426.6 to 436.4 us after an output VSYNC while the
output still showed the buffer they wrote; jobs 3 and 4 waited 330,689 and
330,202 core cycles (6.6 ms) for the scan. The per-lane misses of every job
are 6306 / 6306 / 6678 / 6661, equal to the model.

## First attempt at `b8a0e20`

The same script ran first on `b8a0e20`, whose RTL is that of
`runs/pnr/run11`. `make fourstate` failed, because Icarus 13 aborted while
elaborating `lane_tangent.sv`:

```
  rtl/core/lane_tangent.sv:287: assert: ../elab_expr.cc:2677: failed assertion base_index.size()+1 == net->packed_dimensions()
fourstate: Icarus rejects the design, 0 messages in build/release/fourstate/build.log
0 passed, 1 failed
```

Commit `22501d0` rewrites the two constructs that Icarus rejects without
changing the logic, counts an abort among the messages, and adds
`make test-icarus` to CI (`runs/fourstate`). The other targets of that
attempt had passed or were running: `.ci/run` in 1,667 s, `make pnr` with
a netlist and four configurations byte-identical to run 11, `make model`,
`make coverage` (94.6%), both netlist smoke tests and `make fullsim` in
both spacings with the figures of `runs/fullsim`. The attempt was stopped
with the four-job full-size runs at 160 ms of simulated time, and every
target was run again at `22501d0`, because the RTL had changed.
