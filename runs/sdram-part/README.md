# SDRAM part and speed grade

## Cause

The specification's SDRAM budget used the row timings of a -6 part (tRCD
and tRP 18 ns, tRC 66 ns, tRFC 110 ns), while the clock chapter and
`tb/sdram_model.sv` used the -7 figures (21, 21, 63 and 63 ns) of the part
that the I/O budget already named, the IS42S32160B. `sdram_ctrl` counted
9 cycles of tRC and 14 of tRFC, enough for both, and `tb_top`, the subsystem
test and the netlist run set the model's tRFC to 110 ns, so no run checked
the controller against the -7 figures.

## Fix

The specification's SDRAM budget now holds the one table of the part's
figures, and the clock chapter, the verification chapter and the model refer
to it. tCK, tAC and the 8K/64 ms refresh come from the IS42S32160B data
sheet (key timing parameters and address table). Its AC characteristics
table could not be read, so the row timings, tWR, tOH, tIS, tIH and tHZ keep
the -7 figures of the Alliance AS4C32M16SB data sheet (table 16), marked
assumed. Each cycle count is the figure rounded up to whole 8 ns cycles.

| Count | Figure | Before | After |
|---|---|---|---|
| `T_RCD` | 21 ns (A) | 3 | 3 |
| `T_RP` | 21 ns (A) | 3 | 3 |
| `T_RAS` | 42 ns (A) | 6 | 6 |
| `T_RC` | 63 ns (A) | 9 | 8 |
| `T_WR` | 14 ns (A) | 2 | 2 |
| `T_RFC` | 63 ns (A) | 14 | 8 |
| `T_MRD` | 2 clocks (A) | 2 | 2 |
| `REFRESH_INTERVAL` | 7.8 us maximum | 960 | 960 |

tRC never binds, because the shortest command takes 14 cycles, so only the
refresh became cheaper. The command lengths stay `8n + 6` (read) and
`8n + 7` (write).

| Budget figure | Before | After |
|---|---|---|
| refresh | 14 cycles, 1.5% | 8 cycles, 0.8% |
| total share | 77.6% | 76.9% |
| spare | 22.4% | 23.1% |
| cycles left for a job per 100 ms | 6.66 M | 6.73 M |
| SDRAM time of a job | 41 ms | 40 ms |
| worst wait, video out | 572 cycles, 170 words | 566 cycles, 168 words |
| worst wait, video in | 787 cycles, 234 words | 781 cycles, 232 words |

Per port nothing changed: video in 39 cycles per command, 9.75 per burst,
82%, 110.6 MB/s; video out 8.28 per burst, 97%, 88.6 MB/s; tile read 8.38,
96%, 73.7 MB/s; face write 8.33, 96%, 29.5 MB/s; host 8.19, 98%, 45.0 MB/s.

The testbenches no longer override tRFC, so the model checks the table's
figures everywhere. `tests/unit/mem/seeded_bugs.sh` gained a controller with
`T_RFC = 7`, and its host-bucket bug, which no longer applied after the
arbiter line was rewritten in `8a94acc`, now edits that line again.

## Commands

```
make test-mem-units
tests/unit/mem/seeded_bugs.sh
make sdram-phase-window          # runs make test-top first
python3 tools/mutate.py run --build build/faults --jobs 1 3
make test-lint
make test-docs
```

## Results

| Run | Before | After |
|---|---|---|
| `make test-mem-units` | 7 passed, 0 failed | 7 passed, 0 failed |
| `sdram_subsystem` | 21 passed, 0 failed | 21 passed, 0 failed |
| `seeded_bugs.sh` | 6 passed, 1 failed | 7 passed, 0 failed |
| `make test-top` | 186 passed, 0 failed | 186 passed, 0 failed in 577 s |
| `make sdram-phase-window` | 9 passed, 0 failed | 9 passed, 0 failed |
| planted fault 3 (`sdram_ctrl` timer) | caught | caught |
| `make test-lint`, `make test-docs` | not run | clean, 8 passed |

The before column of `make test-mem-units`, `make test-top`, the phase
window and fault 3 is what the README reported for the earlier counts. That
of `seeded_bugs.sh` is its first run on this branch, in which the host-bucket
edit did not apply and the new `T_RFC` bug was caught.

The seeded controller with one cycle of tRFC too few fails the subsystem
test:

```
sdram_model: ERROR tRFC at 200308.000 ns: auto refresh after 56.000 ns, needs 63.000 ns
```

In `make test-top` the model saw no violation:

```
sdram_model: 0 errors, 0 fence errors, 6270996 cycles, ACT 43349 RD 89479 WR 68068 PRE 43350 REF 6509 MRS 3 BST 0
```

Planted fault 3 (`timer == 0`) made the subsystem test time out
(`FAIL time-out`). Above the phase window `tb_top` failed as expected
(116 passed, 34 failed), and at both edges it passed 186 checks.

## Not checked

The assumed figures are not those of the IS42S32160B, and tRFC is the one
that matters: at 8 cycles the controller gives 64 ns, and a part that asks
for more (the 1.8 V ISSI part of this organization asks for 110 ns) would
lose data. The full-size runs, the netlist smoke test and the four-state run
were not repeated with the new counts.
