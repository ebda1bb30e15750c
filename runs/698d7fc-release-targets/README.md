# Release targets at 698d7fc

`tools/release_runs.sh` cloned `698d7fc` three times and ran `.ci/run` with
an empty home, every release target in one `make -k -j12`, and the
full-size runs in equi-angular spacing in one `make -k -j6
SPACING=equiangular`, side by side on one machine of 15 cores. The RTL is
that of `c7b9aa1`, so these runs repeat, after the mends, the full-size
runs, the protocol models and the layout that had not been repeated. It
was the first release run with the Verilator models at -O2.

```
tools/release_runs.sh 698d7fc /var/cache/rel-698d7fc
release: .ci/run status 0 in 1032 s, release targets status 0 in 6730 s, equi-angular targets status 0 in 6384 s
```

| Target | Result | Compared with |
|---|---|---|
| `.ci/run`, empty home | passed in 1,032 s beside the release targets | 603 s alone at `c4951ba` (`runs/ci-time`) |
| `make pnr` | exit 0, sign-off met on seeds 1 to 4, seed 1 packed; every clock figure of every seed equal to run 14 | `runs/pnr/run14` |
| `make fullsim` | 50 passed, 0 failed, misses 5862 / 5872 / 6137 / 6123, 37.34 ms | equal to `ac381cc` |
| `make fullsim SPACING=equiangular` | 51 passed, 0 failed, misses 6306 / 6306 / 6678 / 6661, 39.59 ms | equal to `ffa5e08` |
| `make fullrate` | 33 passed, 0 failed, total 313.59 MB/s (330.40 with the host at its cap), no lost line, no underrun | `runs/fullrate` (313.58 MB/s) |
| `make fullrate SPACING=equiangular` | 34 passed, 0 failed, total 316.21 MB/s | `runs/fullrate` (316.21 MB/s) |
| `make r4-full` | 19 passed, 0 failed, misses identical under all four conditions and equal to the model | `runs/r4-full` |
| `make r4-full SPACING=equiangular` | 20 passed, 0 failed, the same | `runs/r4-full` |
| `make r1-vsync` | 19 passed, 0 failed, an output VSYNC placed 416.7 us before the end of jobs 2 to 4 (3 of 3) | `runs/r1-vsync` |
| `make model` | 15 passed, 0 failed, every planted protocol bug found | `runs/murphi` |
| `make coverage` | 94.6% of 4,665 RTL lines (4,415 covered), bar 90% | `runs/coverage` |
| `make netlist-smoke` | 17 passed, 0 failed | `runs/netlist` |
| `make netlist-smoke-equi` | 20 passed, 0 failed | `runs/netlist` |
| `make fourstate` | 24 passed, 0 failed | `runs/fourstate` |
| `make sdram-phase-window` | 9 passed, 0 failed (the four windows fail outside as expected) | `runs/sdram-timing` |

Each full-size run has one check more than its last record, the output
sync timing at the pins, which came in after those records.

## Time

The three four-job full-size runs in cube spacing ended 98, 106 and 112
minutes after the start, and the equi-angular ones 97 and 106 minutes,
beside the layout and the other targets. At release 1.1, with the models
at -Os, the same runs took 137 to 164 minutes side by side.

## Not covered

The RTL changed again after this run, in the `STATUS` capture buffer of
`davit_top` (`8d10bca`, `830169f`). The full-size runs were not repeated on
that RTL apart from `make fullsim`.
