# Protocol model runs

The L2 message model and the L1 tag pipeline model were run with rumur
v2025.02.02 (`make model`, 3 verifier threads, C compiled with
`cc -O2 -mcx16`). Both pass as written, and every seeded variant fails with
the message it is meant to give. The run closed with `8 passed, 0 failed`.

| Model | Variant | Outcome | States | Rules fired | Time (s) |
|---|---|---|---|---|---|
| l2_messages | as written | pass | 528,888 | 2,134,752 | 7.4 |
| l2_messages | BUG_JOIN_FILL | error | 5,086 | 13,603 | 0.0 |
| l2_messages | BUG_EARLY_READ | error | 304 | 546 | 0.0 |
| l2_messages | BUG_IGNORE_ABORT | error | 1,782 | 4,185 | 0.0 |
| l2_messages | BUG_NO_JOB_FLUSH | error | 23,648 | 68,839 | 0.1 |
| l1_pipeline | as written | pass | 193,564 | 6,849,290 | 58.9 |
| l1_pipeline | BUG_ADJACENT_ONLY | error | 1,161 | 17,268 | 0.1 |
| l1_pipeline | BUG_IGNORE_REFS | error | 14,300 | 283,468 | 0.9 |

States and rules of a failing variant are those explored up to the first
error, so they vary from run to run with the thread schedule.

## Pipeline model cut down

The first pipeline model allowed any pair of an even and an odd tile as a
two-lookup request (9 pairs). It passed with 556,858 states and 30,523,586
rules, but took 329 s, past the five-minute limit. The pairs were cut to
tiles `2p` and `2p+1` (3 pairs), which keeps every set conflict and both
lookup orders within a set.

| Pairs | States | Rules fired | Time (s) |
|---|---|---|---|
| 9 | 556,858 | 30,523,586 | 329 |
| 3 | 193,564 | 6,849,290 | 59 |

About two thirds of the time goes to the liveness proof. The same model
without the liveness property ran in 21 s.

## Counterexamples

`BUG_ADJACENT_ONLY` (forwarding from `T2` only) fails in 7 cycles: tile 3
misses in set 1, a bubble follows, then tile 1 misses in set 1. Tile 1 reads
the set word in the cycle of tile 3's write and, without the `T3` forward,
sees the old pointer. It waits on tile 3's line and then evicts it, taking
way 0 where the sequential reference takes way 1.

```
Rule "cycle", input: 3, take: false, fill: 4, consume: false fired.
Rule "cycle", input: 9, take: false, fill: 4, consume: false fired.
Rule "cycle", input: 1, take: false, fill: 4, consume: false fired.
...
Assertion failed: ... way differs from the sequential reference
```

`BUG_JOIN_FILL` (merge after the command is accepted) gives the case of
design review finding R5: lane 0's fill streams beat 0, lane 1 misses on the
same tile and joins, and its first beat is beat 1.

```
Rule "L2 streams a beat" fired.
Rule "L2 takes a miss", l: 1 fired.
Rule "SDRAM returns a beat" fired.
Rule "L2 streams a beat" fired.
Assertion failed: ... fill beat out of order or fill joined late
```

`BUG_EARLY_READ` serves a queued miss from an entry whose command has been
issued but whose beats have not landed. `BUG_IGNORE_ABORT` keeps the slot of
a dropped command, so the next command's first beat is taken for it
(finding R9). `BUG_NO_JOB_FLUSH` keeps the L2 tags over a job start and
serves the previous job's tile. `BUG_IGNORE_REFS` evicts a line that a
queued response still needs.

## Not checked

The liveness properties were proved in every passing run, but no seeded
variant fails on liveness alone. A hand edit that never lets the L2 take a
miss was caught by rumur's deadlock check (209 states) and was not kept.
Neither model covers the output buffer, the job-start walk of the tag SRAM,
the counters or requests of four lookups.
