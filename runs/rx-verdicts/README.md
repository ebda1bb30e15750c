# Receive verdicts in bursts

The receiver judges every frame on `clk_rx` (`frame_good`, `frame_bad`) and
`rx_delay_control` counts the verdicts on `clk_ref` for `RX_TRIAL` and the
hunt. Up to commit `9525034` each verdict crossed in a toggle pulse
synchronizer, so two verdicts of one kind closer than a few `clk_ref`
cycles could merge or cancel. The merge of the receive crossing change
replaced both with Gray-coded event counts (`rtl/cdc/cdc_count.sv`).

The test `tests/unit/host/rx_verdicts_test.sv` drives `rx_delay_control`
alone with verdict pulses two `clk_rx` cycles apart, the shortest RX_DV
burst and gap, and checks the rules of the interface chapter (receive
delay, case C38). It was written from that chapter and run on both
versions of the unit.

## Commands

New unit, in CI:

```
make test-host-units          # rx_verdicts: 25 passed, 0 failed
```

Earlier unit, by hand on a copy of the file at `9525034`:

```
mkdir -p build/old_verdicts
git show 9525034:rtl/host/rx_delay_control.sv > build/old_verdicts/rx_delay_control.sv
verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --x-assign unique \
    --x-initial unique --output-split-cfuncs 0 --top-module rx_verdicts_test \
    -Mdir build/old_verdicts/obj -o sim rtl/cdc/cdc_sync.sv rtl/cdc/reset_sync.sv \
    rtl/cdc/cdc_pulse.sv build/old_verdicts/rx_delay_control.sv \
    tests/unit/host/rx_verdicts_test.sv
build/old_verdicts/obj/sim
```

## Results

| Unit | Result | Build and run |
|---|---|---|
| toggle pulse crossings (`9525034`) | 13 passed, 12 failed | 28 s, of it 3 s of simulation |
| Gray event counts (merge of the receive crossing change) | 25 passed, 0 failed | 10 s, of it 3 s of simulation |

Lines of the earlier unit:

```
FAIL good verdicts two clk_rx cycles apart: RX_TRIAL 40 good and 0 bad of 200 and 0 sent
FAIL bad verdicts two clk_rx cycles apart: RX_TRIAL 0 good and 40 bad of 0 and 200 sent
FAIL 5,000 random verdicts one to six cycles apart after bursts of 1 to 24: RX_TRIAL 2044 good and 2013 bad of 2618 and 2623 sent
FAIL only the 30 good and 20 bad verdicts of the hold time count (6 good, 12 bad)
FAIL 8 bad verdicts two cycles apart step the tap once: tap 40, hunt 1, moving 0, trial running 0
FAIL 16 bad verdicts in one burst step the tap once: tap 40, hunt 1, moving 0, trial running 0
FAIL 7 bad verdicts, a receive reset and one more step the tap: tap 40, hunt 1, moving 0, trial running 0
```

Four of every five verdicts two cycles apart were lost, because a second
toggle inside the synchronizer's window cancels the first. Alternating good
and bad verdicts passed, since each crossing then sees pulses four cycles
apart, and so did the saturation checks, whose verdicts come 32 cycles
apart. On the new unit every check passes.

## Not covered

The test drives the verdicts at the unit's ports, not RGMII frames at the
pins. Which cycle takes each of two verdicts less than 80 ns apart is left
free by the interface chapter, so a bad verdict followed within 80 ns by a
good one is checked only where every split gives the same tap.
