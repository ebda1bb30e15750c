# Protocol model runs

The L2 message model and the L1 tag pipeline model were run with rumur
v2025.02.02 (`make model`, 3 verifier threads, C compiled with
`cc -O2 -mcx16`). Both pass as written, and every seeded variant fails with
the message it is meant to give. The last run closed with `8 passed, 0 failed`.

| Model | Variant | Outcome | States | Rules fired | Time (s) |
|---|---|---|---|---|---|
| l2_messages | as written | pass | 528,888 | 2,134,752 | 7.2 |
| l2_messages | BUG_JOIN_FILL | error | 4,401 | 11,552 | 0.0 |
| l2_messages | BUG_EARLY_READ | error | 2,073 | 4,535 | 0.0 |
| l2_messages | BUG_IGNORE_ABORT | error | 1,965 | 4,267 | 0.0 |
| l2_messages | BUG_NO_JOB_FLUSH | error | 16,249 | 45,815 | 0.1 |
| l1_pipeline | as written | pass | 288,799 | 9,640,934 | 87.4 |
| l1_pipeline | BUG_ADJACENT_ONLY | error | 1,761 | 27,116 | 0.1 |
| l1_pipeline | BUG_IGNORE_REFS | error | 23,336 | 474,898 | 1.5 |

States and rules of a failing variant are those explored up to the first
error, so they vary from run to run with the thread schedule.

## Pipeline model cut down

The first pipeline model allowed any pair of an even and an odd tile as a
two-lookup request (9 pairs). It passed with 556,858 states and 30,523,586
rules, but took 329 s, past the five-minute limit. The pairs were cut to
tiles `2p` and `2p+1` (3 pairs), which keeps every set conflict and both
lookup orders within a set.

| Pairs | Stages | States | Rules fired | Time (s) |
|---|---|---|---|---|
| 9 | 4 | 556,858 | 30,523,586 | 329 |
| 3 | 4 | 193,564 | 6,849,290 | 59 |
| 3 | 5 | 288,799 | 9,640,934 | 87 |

About two thirds of the time goes to the liveness proof. The 4-stage model
without the liveness property ran in 21 s.

## Pipeline changed after placement

The model first had four stages, with the compare in the cycle after the
tag SRAM read and forwarding from the write cycle and the one after it. It
passed, and the RTL was written to it. Out of context that RTL reached
52.22 MHz against the 66.7 MHz target, because the block RAM output (4.26 ns
clock to output) fed the forward mux, the compare and the stall in one
cycle.

```
Info:   clk-to-q  4.26  4.26 Source tag_sram[0].sram.bare.memory.0.0.DOB16
...
Info: Max frequency for clock 'clk': 52.22 MHz (FAIL at 66.70 MHz)
```

A register stage was put between the SRAM and the compare, which moves the
write to `T3` and needs a merge of `T3` and `T4` in `T1` and a forward of
`T3` in `T2`. The model was changed first, passed again (last row above),
and the seeded bug was moved to the new merge. The RTL then reached
82.35 MHz.

## Counterexamples

`BUG_ADJACENT_ONLY` (`T1` merges only the write cycle) fails in 8 cycles:
tile 2 misses in set 0, two bubbles follow, then tile 0 misses in set 0.
Tile 0 reads the set word in the cycle of tile 2's write and, without the
`T4` merge, sees the old pointer. It waits on tile 2's line and then evicts
it, taking way 0 where the sequential reference takes way 1.

```
Rule "cycle", input: 2, take: false, fill: 4, consume: false fired.
Rule "cycle", input: 9, take: false, fill: 4, consume: false fired.
Rule "cycle", input: 9, take: false, fill: 4, consume: false fired.
Rule "cycle", input: 0, take: false, fill: 4, consume: false fired.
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
variant fails on liveness alone. A hand edit of the 4-stage pipeline model
that never lets the L2 take a miss was caught by rumur's deadlock check
(209 states) and was not kept. Neither model covers the output buffer, the
job-start walk of the tag SRAM, the counters or requests of four lookups.

## Host replay model

`murphi/host_replay.m` was added with six seeded variants. `make model` then
ran all three models and closed with `15 passed, 0 failed`. The two other
models passed with the same state counts as above.

| Variant | Outcome | States | Rules fired | Time (s) |
|---|---|---|---|---|
| as written | pass | 3,050,610 | 12,107,785 | 96.1 |
| BUG_NO_STALE_CHECK | error | 15,201 | 41,830 | 0.1 |
| BUG_ONE_SLOT | error | 63,100 | 193,062 | 0.7 |
| BUG_EARLY_PULSE | error | 1,700 | 4,159 | 0.0 |
| BUG_NO_DRAIN | error | 44,541 | 120,236 | 0.4 |
| BUG_SEQUENCE_ONLY | error | 485 | 992 | 0.0 |
| BUG_NO_RELEASE | error | 5,297 | 14,407 | 0.1 |

The first version let the network lose any number of messages and let a
client resend at any time. It had explored 24.6 million states, with 1.6
million still queued, when the five-minute limit stopped it. A client now
resends only when neither its request nor the response is anywhere in the
network or the engine, which is the case after a loss, a refusal or a reset
that dropped the request. The network loses at most one message.

| Losses | Resend | States | Rules fired | Time (s) |
|---|---|---|---|---|
| any | at any time | over 24,600,000 | over 70,000,000 | 300, stopped |
| 2 | after a loss | 5,982,654 | 26,570,209 | 203 |
| 1 | after a loss | 3,050,610 | 12,107,785 | 96 |

A resend while the request is still in the network is the same as a
duplicate to the device, and the one duplicate covers it.

Counterexamples, shortest first as found with one thread:

- `BUG_NO_STALE_CHECK`: request 0 of client 0 is duplicated, request 1
  executes and its response is lost, and the held copy of request 0 executes
  a second time.
- `BUG_ONE_SLOT`: request 0 is duplicated, request 1 writes half of its
  results over request 0's stored response, a PLL loss cuts it, and the copy
  of request 0 is answered from the torn slot.
- `BUG_EARLY_PULSE`: the soft-reset request fires the pulse as it executes,
  before its response exists.
- `BUG_NO_DRAIN`: after client 0's soft-reset response leaves, client 1's
  request executes, the transmit reset drops it before its commit, and the
  resend executes it again.
- `BUG_SEQUENCE_ONLY`: client 1's first request carries the sequence number
  of client 0's stored request and gets client 0's response.
- `BUG_NO_RELEASE`: client 1 has its release answered and still holds its
  entry.

```
Rule "engine takes a request", c: 1, r: 0 fired.
Rule "store looks up the client" fired.
Rule "engine executes" fired.
Rule "transmit domain isolates" fired.
Rule "transmit domain resets" fired.
Rule "engine takes a request", c: 1, r: 0 fired.
Rule "store looks up the client" fired.
Rule "engine executes" fired.
Assertion failed: ... request executed twice
```

The liveness property held, but no seeded variant fails on it alone.
`BUG_NO_RELEASE` first failed only the liveness check, whose report the run
script cannot read, so the invariant on released clients was added and is
what now catches it. The refusal, the late-copy drop, the transmit reset and
the end of all three clients were each shown reachable by a temporary
`assert false` in the branch, which fired every time.

## Release 1.0

The target ran again from a clean checkout of `8e57088` with the other
release targets (`tools/release_runs.sh`).

```
model        variant            outcome      states        rules seconds
l2_messages  as-written         pass         528888      2134752    7.4
l1_pipeline  as-written         pass         288799      9640934   73.8
host_replay  as-written         pass        3050610     12107785   67.0
15 passed, 0 failed
```

The three models passed and each of the 12 planted protocol bugs gave its
counterexample.

## Release 1.1

`make model` ran again from a clean checkout of `22501d0` with the other
release targets (`tools/release_runs.sh`).

```
model        variant            outcome      states        rules seconds
l2_messages  as-written         pass         528888      2134752    7.7
l1_pipeline  as-written         pass         288799      9640934   94.5
host_replay  as-written         pass        3050610     12107785   77.5
15 passed, 0 failed
```

The three models passed with the state counts of release 1.0, and each of
the 12 planted protocol bugs gave its counterexample.
