# CI time: make -j8, Verilator models at -O2, the model first

`.ci/run` passed at `002e32d` in 1,410 s (23.5 minutes) with `make -j4
test`, above the twenty minutes that CI aims at. The file times of that
run's `build/` show where the time went:

| From the start | Event |
|---|---|
| 482 s | the model linked: its objects were compiled at once, but the `ar` and link steps waited for a job slot while `make test-faults`, `make test-host-units` and the short-frame runs held all four |
| 494 to 702 s | the `tb_top` build of `make test-top`, which waited for the model |
| 702 to 1,410 s | the short-frame run of `make test-top`, 61 ms simulated |
| 0 to 1,071 s | `make test-faults`, two faults at a time; fault 8 (`make test-top-equi`) started last, at 599 s |

## Verilator's C++ optimization

`make test-top` alone, three clean clones of `002e32d` side by side, the
only change being the flags passed to the make that Verilator calls:

| Flags | Wall time (build and run) | Result |
|---|---|---|
| Verilator's default (`OPT_FAST` and `OPT_GLOBAL` -Os) | 13 min 21 s | 213 passed, 0 failed |
| `OPT_FAST=-O2 OPT_GLOBAL=-O2` | 8 min 43 s | 213 passed, 0 failed |
| `-O3` and `OPT_FAST=-O3 OPT_GLOBAL=-O2` | 8 min 45 s | 213 passed, 0 failed |

-O3 gains nothing over -O2, so the models of `tb_top` (test-top, its F 64
build, the run modes and the full-size runs) and of the host-port unit
tests build at -O2 (`VERILATOR_OPT` in the Makefile).

## The changes and the CI runs after them

`1c2a971`: Verilator models at -O2; the `tb_top` build of `make test-top`
no longer waits for the model; `make test-faults` starts the faults with the
longest checks first and runs three at a time; `make test-top`,
`make test-faults` and `make test-top-equi` start first; `make -j8 test`
(the machine has 15 cores).

`c4951ba`: `make test` builds the model and the short-frame faces first,
about 2 s, behind a `.WAIT`, so that no long target holds the job slot that
the short-frame run waits on.

| Commit | `.ci/run`, empty home, clean clone, machine otherwise idle | Short-frame run of `make test-top` |
|---|---|---|
| `002e32d` | passed in 1,410 s | 702 to 1,410 s |
| `1c2a971` | passed in 730 s | 272 to 730 s (the build ended at 146 s; the run waited for the faces at 272 s) |
| `c4951ba` | passed in 603 s | 193 to 603 s |

Every run had the same checks: `make test-top` 213 passed, `make
test-top-equi` 27, `make test-powerup` 17 of 17 seeds, `make test-pnr-pack`
3 of 3, `make test-faults` 8 of 8 caught, 18 of 18 targets passed.

At `c4951ba` the short-frame run of `make test-top` is the longest chain:
its build takes about 190 s beside the other targets and its run about
410 s. `make test-faults` ends at about 430 s.
