# Faults planted in the RTL under the short-frame test

`make test-top` checks `PACKER_STALLS` against the stalls that the
testbench sees at the packer's lane inputs, and reads `ISO_TIMEOUTS` over
UDP around the core reset with `vout_osc` stopped. Each of these checks was
made to fail once by a fault in a copy of the RTL. Both faults use the
`plus-minus` operator of `tools/mutate.py`. They are not rows of
`tests/mutations.tsv`, because each row reruns its check in CI and
`make test-top` takes 11 minutes.

## Command

The tracked files of the working tree, whose RTL and testbench were then
committed unchanged as `8bfcfa8`, were copied to `build/manual-faults/tree`,
the two faults were planted with `mutate.plant` and the test ran there:

```
python3 -c 'import sys; sys.path.insert(0, "tools"); import mutate
for row in [{"id": "A", "file": "rtl/core/face_packer.sv", "operator": "plus-minus",
             "anchor": "stall_count <= stall_count + 32'"'"'(lanes_stalled);"},
            {"id": "B", "file": "rtl/top/reset_control.sv", "operator": "plus-minus",
             "anchor": "assign timeouts_next = 9'"'"'(iso_timeouts) + 9'"'"'($countones(expired));"}]:
    print(mutate.plant(row, "build/manual-faults/tree"))'
make -C build/manual-faults/tree test-top BUILD=build
```

The two faults act on separate checks: the stall counter feeds only
`PACKER_STALLS`, and the expiry count only `ISO_TIMEOUTS`.

## Results

| Fault | Check | Clean tree | With the fault |
|---|---|---|---|
| `face_packer`: `stall_count <= stall_count - 32'(lanes_stalled);` | PACKER_STALLS equals the lane cycles stalled on the packer (three jobs) | 5,736, 6,149 and 7,235, as seen at the lanes | 4294961560, 4294961147 and 4294960061 against 5,736, 6,149 and 7,235 |
| `reset_control`: `assign timeouts_next = 9'(iso_timeouts) - 9'($countones(expired));` | ISO_TIMEOUTS counts the expired isolation wait once | 0 to 1 | 0 to 255 |

```
FAIL PACKER_STALLS equals the lane cycles stalled on the packer after the first job
FAIL PACKER_STALLS equals the lane cycles stalled on the packer with trace capture on
FAIL PACKER_STALLS equals the lane cycles stalled on the packer with a host readout running
FAIL ISO_TIMEOUTS counts the expired isolation wait once (0 to 255)
189 passed, 4 failed
```

The run took 10 min 41 s with the build. Every other check passed, so
neither fault reached another check. The rule that a lane stalls only while
the packer holds the two rows before its own was made to fail in the run
modes instead (`overrun-lane-hold` of `make runs-faults`, runs/overrun).

## Frames cut by a transmit reset (case C17)

The PHY and host model now takes a malformed frame that began before the
latest transmit domain reset as cut short by it (interface chapter, case
C17), and the final check of `make test-top` counts every other bad FCS,
which it did not count before. A new check of the transmit reset case
requires exactly the frame under way at the reset to be cut.

The bad input is the testbench without the line that tells the model of a
transmit reset (`always @(posedge ...rst_tx) host.transmit_reset();`), so
the cut frame reaches the checks as an ordinary frame with a bad FCS. The
tracked files of the working tree, committed unchanged with this section,
were copied to `/var/cache/c17-fault`, the line was deleted with `sed`, and
`make test-top` ran there beside the clean tree.

| Tree | C17 check | Final frame check | Result |
|---|---|---|---|
| clean | 1 under way, 1 cut | 0 bad FCS, 1 cut | 208 passed, 0 failed |
| without the reset notice | 0 under way, 0 cut | 1 bad FCS | 206 passed, 2 failed |

```
FAIL C17: the frame under way at the transmit reset reaches the host cut short (0 under way, 0 cut)
FAIL every frame from the device is well formed but for 0 cut by a transmit reset (C17)
206 passed, 2 failed
```

The clean tree's host model reported `12283 frames sent, 12746 received,
0 bad FCS, 0 other link errors, 1 cut by a transmit reset`.
