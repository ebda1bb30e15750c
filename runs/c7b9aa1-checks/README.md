# Checks of the mends at c7b9aa1, before and after

Each check below was run on the working tree of its test with the named RTL
or flow files taken from `38f89d1` (before) and from `c7b9aa1` (after). The
other files were those of the test's own commit. The runs were on one
machine, shared with `make pnr` and with each other.

| Check | Target | Files from `38f89d1` | Before | After |
|---|---|---|---|---|
| output sync timing at the pins | `make test-top` | `vout_raster.sv`, `mdio_master.sv` | 208 passed, 2 failed | 210 passed, 0 failed |
| the same, F 64 build | `make test-top-equi` | the same | 26 passed, 1 failed | 27 passed, 0 failed |
| `vout_raster` unit | `make test-mem-units` | `vout_raster.sv` | the timing and snapshot checks failed | 26 passed, 0 failed |
| MDC pulse width, `host_port` unit | `make test-host-units` | `mdio_master.sv` | 159 passed, 1 failed | 160 passed, 0 failed |
| `STATUS` bits 9:8 | `make test-top` | `job_control.sv`, `core_top.sv`, `vin_capture.sv`, `davit_top.sv` and the two job harnesses | 208 passed, 3 failed | 211 passed, 0 failed |
| SDRAM power-up from random values | `make test-powerup` | `davit_top.sv` | 9 of 17 seeds passed | 17 of 17 |
| bitstream pack of `flow/pnr.sh` | `make test-pnr-pack` | `flow/pnr.sh` | 1 passed, 2 failed | 3 passed, 0 failed |

## Output sync timing and MDC

```
FAIL every MDC pulse is 320 ns high and every low time inside a frame 320 ns (192 pulses, 3 high and 0 of 189 low times off)
FAIL VSYNC leads the first DE by 2296 clocks and trails the last by 712, on HSYNC edges, 2 lines wide (99 frames, 99 differ)
```

Before the mend the first DE came 1,944 clocks after VSYNC and the last
DE 1,064 clocks before it, a line off each way. After it:

```
PASS every MDC pulse is 320 ns high and every low time inside a frame 320 ns (192 pulses, 0 high and 0 of 189 low times off)
PASS VSYNC leads the first DE by 2296 clocks and trails the last by 712, on HSYNC edges, 2 lines wide (99 frames, 0 differ)
```

The low-time half of the MDC check was never seen to fail, because the
defect shortened only a high time. In the `vout_raster` unit test the
snapshot check failed on the mended RTL at first, because its own model
of the raster used the late VSYNC line; the model was corrected and the
check kept.

## STATUS bits 9:8

Each check reads `STATUS` in mid-frame with `JOB_ENABLE` clear and compares
bits 9:8 with the buffer addressed by the video-in writes of that frame
(read / written per frame):

```
FAIL ... three frames after an SDRAM reset 123 us into a frame (read/written 0/1 0/0 2/2)
FAIL ... the frame in which a source readout ends and in the two after (read/written 1/0 1/1 2/2)
FAIL ... the frame under way at a freeze, then 3 while capture is frozen (read/written 3/1 3/3 3/3)
PASS ... (read/written 1/1 0/0 2/2)
PASS ... (read/written 0/0 1/1 2/2)
PASS ... (read/written 1/1 3/3 3/3)
```

Only the first frame of each case differs before the mend, so each case
is one check.

## SDRAM power-up

Seeds 3, 5, 6, 7, 12, 13, 14 and 16 failed before the mend:

```
test-powerup: seed 3 failed in 12 s, PRECHARGE ALL at 1.492 us
    FAIL the pins carry only NOP and deselect for 200 us after the release, then PRECHARGE ALL (1.492 us, 0 other commands)
    FAIL the SDRAM model sees a whole initialization before the first ACTIVE (4 violations)
sdram_model: ERROR initialization at 3691.100 ns: command 010 3680.000 ns after power-up, needs 100000.0 ns
```

After it every seed gives PRECHARGE ALL 201.428 us after the release.
Only four-state variables start at random values, so the seeds differ in
the design's flip-flops and not in the testbench's two-state counters.

## Bitstream pack

```
pnr pack: rejected: FAILED, exit code 0, expected non-zero
pnr pack: rejected: FAILED, davit_top.bit left in seed1
pnr pack: no_config: FAILED, exit code 0, expected non-zero
pnr pack: packed: exit code 0, davit_top.bit packed, as expected
```

After the mend the two bad cases exit with 1 and leave no bitstream, and
the good one packs.
