# Overrunning jobs

This run covers design-review finding R7. A job holds its source buffer from
its trigger, at most one job waits, a further trigger is dropped and counted
in `TRIGGER_DROPS`, and capture writes only the buffer that is neither
running nor pending. The run makes every job overrun its trigger period and
checks that these rules hold while capture keeps writing.

## Command

```
make test-overrun
```

It is part of `make test` and shares the short-frame build of `tb_top`
(`build/runs/short`, `TB_RUN` defined) with `make test-framenum`. The run
uses the frame-numbered short source (`tests/cases/short_framenum.hex`),
whose words carry the frame number in bits 23:16, and the model faces of
frames 0 to 63. The output clock runs 1% slow, every tile-read command
waits 10 us and every face-write command 8 us before its bridge takes it,
so a job takes 2.55 ms against the trigger period of 1.50 ms.

The recorded run was made at commit `b2657da` with the change to
`tb/top_runs.svh` that commit `171fc56` records (the R1 hold correction,
which this run does not use). At `171fc56` the same 20 checks passed again.
The run took 100 s, and the pair with `make test-framenum` 1 min 40 s
with the build up to date. A build from scratch takes 1 min 55 s to
3 min 20 s with three compile jobs, depending on the load of the shared
machine, so the pair takes 3.6 to 5 minutes in CI.

## Results

```
top_runs: job 1 starts at 1971.3 us on S2 into F0, source frame 3
top_runs: job 2 starts at 4518.7 us on S0 into F1, source frame 6
top_runs: trigger dropped at 6469.9 us, a job runs and one is pending
top_runs: job 3 starts at 7066.1 us on S1 into F0, source frame 9
top_runs: 15 complete frames, 5 triggers, 3 jobs started, 1 dropped, 1 pending
PASS capture never writes a source buffer held by a job (0 writes)
20 passed, 0 failed
```

| Job | Trigger (frame) | Start | Time | Source | Face | Misses | Shown |
|---|---|---|---|---|---|---|---|
| 1 | 3 | 1.971 ms | 2.547 ms | S2 | F0 | 30 / 28 / 31 / 29, as the model | 5 frames |
| 2 | 6 | 4.519 ms | 2.547 ms | S0 | F1 | 30 / 28 / 31 / 29, as the model | 1 frame |
| 3 | 9 | 7.066 ms | running at the end | S1 | F0 | | |

Job 3 waited as the pending job from the trigger of frame 9 (4.97 ms) to
7.07 ms, while job 2 held S0. Capture wrote frames 10 to 13 into S2, the
trigger of frame 12 was dropped, and every job read one whole source frame
that stayed unchanged until it ended. Every output frame after the first
job showed the faces of the newest finished job, identified by frame
number.

## Planted faults

`make runs-faults` runs the same mode with one fault at a time and passes
only when the named check fails. Its last run of the 29 faults of the
five run modes caught every one in 49 min on one core, and the 14 faults of
the shared checks below were caught in later runs.

| Fault | Check that failed |
|---|---|
| capture forced into the running job's buffer during job 2 (`+fault=capture_held`) | capture never writes a source buffer held by a job (512 writes) |
| `TRIGGER_DROPS` forced up with no job pending (`+fault=drop_count`) | a trigger is dropped only while a job runs and another is pending |
| no held commands (`+tile_hold_ns=0 +face_hold_ns=0`) | every job overruns the trigger period |
| face sets loaded one frame number off (`+fault=face_set_shift`) | every output frame shows the newest finished job |
| model miss count of lane 0 raised by one (`+fault=model_misses`) | per-lane misses of every job equal the model |
| expected frame numbers one lower (`+fault=stale_frame`) | every job reads the newest complete frame at its trigger |
| input port held for one input frame after job 1 (`+fault=input_hold`) | no input frame overflows |

## Planted faults in the shared checks

The setup checks, the job-count checks and the final checks are common to
every run mode. Each got its own fault in `make runs-faults`, planted by
`+fault=` in `tb/top_runs.svh` or by a wrong argument, and each named check
failed. They ran on short frames, two runs side by side, in 32.5 minutes
and a rerun of four cases in 7 minutes. The tile-port stop alone took 26 minutes,
because the run waits until 90 ms of simulated time for the second job.
Four faults did not trip their check at first: a refresh on an idle bus, a
flipped nibble that only spoils the FCS (which the check did not count), a
lane held before it had any output, and write gating held open in the
overrun mode, where no job wrote ahead of the scan. They were moved to the
places listed, the FCS was added to the check, and the rerun caught them.

| Fault (`make runs-faults` case) | Mode | Check that failed |
|---|---|---|
| SDRAM chip select held high (`setup-sdram`) | overrun | SDRAM initialized |
| RX_CTL held low from power-on (`setup-link`) | overrun | the host port answers register reads over UDP |
| one face set's lane 1 misses raised by one (`setup-set-misses`) | overrun | the model gives the same per-lane misses for every source frame number |
| face sets not loaded (`setup-face-sets`) | framenum | the run has one face set per source frame number |
| run name misspelt (`setup-run-name`) | none | a known run is selected with +run= (overrun_typo) |
| `JOB_COUNT` forced up once after job 1 (`overrun-job-count`, `framenum-job-count`) | overrun, framenum | every third complete frame starts a job, waits as the one pending job or is dropped |
| tile-read port stopped after job 1 (`overrun-tile-stop`) | overrun | 2 jobs finish (1) |
| AUTO REFRESH forced in the cycle after an ACTIVATE (`overrun-sdram-command`) | overrun | no SDRAM timing violation |
| write gating held open (`vsync-fence-final`) | vsync | the output never reads a face word written after its frame began |
| `vout_de` held low for 500 ns in an active line (`overrun-output-line`) | overrun | every output frame has the configured raster |
| RX_CTL held low for 1 ms after job 1 (`overrun-rx-blackout`) | overrun | every one of 11 register accesses was answered |
| one transmit nibble inverted in a frame (`overrun-tx-nibble`) | overrun | every frame from the device is well formed (1 with a bad FCS) |
| lane 2's `out_ready` held low for 50 cycles early in job 1 (`overrun-lane-hold`) | overrun | a lane stalls only while the packer holds the two block rows before its own, and PACKER_STALLS of every finished job equals the lane cycles stalled on the packer |

The check that every frame from the device is well formed counted no FCS
error before, because the short-frame test allows the one frame that its
transmit reset cuts (case C17). The run modes reset no transmit domain, so
their final check now requires a good FCS on every frame as well.
`capture never writes a source buffer held by a job` was already caught by
`overrun-capture-held`.

## Not covered

The holds act on the command handshake of the two core ports, so the core
sees a slow SDRAM, but the read latency of each command is unchanged. Two
jobs finish and one trigger is dropped, which keeps the run inside the CI
time. The output underrun counter is not checked here, because the output
port is not slowed. The planted faults of the shared checks act on pins
and registers from the testbench. None of them is an RTL fault of the
table of `tests/mutations.tsv`, because each would rerun a run of several
minutes in CI.

## Release 1.0

`make -j6 runs-faults` ran from a clean checkout of `8e57088`, beside the
release targets, and every one of the 43 planted faults failed its check
(`runs-faults: 43 planted faults caught`) in about 32 minutes.

## After the mends of `c7b9aa1`

`make -j6 runs-faults` ran from a clean clone of `12c3caf`, whose run modes
have the output sync check in their final checks and the power-up mode, in
about 46 minutes beside `make core-units-seeded` (27 of 27 caught). Every
one of the 43 planted faults failed its check
(`runs-faults: 43 planted faults caught`).
