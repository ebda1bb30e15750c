# Wait before the hold time of a trial (review finding U2)

A trial's hold time begins 400 `clk_ref` cycles (16 us) after the delay
line has reached the trial tap and after the last write of `RX_DELAY`
(interface chapter, receive delay). Before the change, it began at the end
of the move, so a frame damaged by the last step, whose verdict comes up to
0.4 us after RX_DV falls, counted as bad.

The unit tests were written from the interface and microarchitecture
chapters. They were run at commit `9158625` on the unit with the wait (as
changed in commit `b920140`) and on a copy of the unit before it
(`rtl/host/rx_delay_control.sv` at commit `d9257a8`).

`rx_verdicts` sends one bad verdict that is taken 396 and 404 cycles after
the write that starts a trial, after the end of a move of 10 taps and after
a second write during the hold time, and 4 cycles before and after the end
of the hold time. `rx_delay` calibrates once more with the clock 1.15 ns
late, while a frame with a bad FCS spans the last step of the move to
tap 44, the tap nearest the window centre. The delay lines of the model
step without a glitch, so the test sends that frame in place of one the
step would damage. At the pins it started 0.64 us before the last step
and ended 0.90 us after it.

## Commands

Unit with the wait, in CI:

```
make test-host-units
```

Unit before the wait, by hand:

```
mkdir -p build/old-settle
git show d9257a8:rtl/host/rx_delay_control.sv > build/old-settle/rx_delay_control.sv
OLD_RTL=$(make -s --eval 'print-host-rtl: ; @echo $(HOST_RTL)' print-host-rtl |
    sed 's#rtl/host/rx_delay_control.sv#build/old-settle/rx_delay_control.sv#')
make -s HOST_DIR=build/old-settle HOST_RTL="$OLD_RTL" \
    build/old-settle/units/rx_verdicts.log build/old-settle/units/rx_delay.log
```

## Results

| Unit | `rx_verdicts` | `rx_delay` |
|---|---|---|
| with the wait (`b920140`) | 33 passed, 0 failed | 105 passed, 0 failed |
| before the wait (`d9257a8`) | 28 passed, 5 failed | 97 passed, 8 failed |

`rx_delay` simulated 28.07 ms with the wait and 26.37 ms before it, against
its time limit, which the third calibration raised from 25 to 40 ms.

Lines of the unit before the wait:

```
FAIL a bad verdict 396 cycles after the write that starts a trial is not counted (RX_TRIAL 0 good and 1 bad, ...)
FAIL a bad verdict 396 cycles after a move of 10 taps to the trial tap is not counted (RX_TRIAL 0 good and 1 bad, ...)
FAIL a bad verdict 396 cycles after a write during the hold time is not counted (RX_TRIAL 0 good and 1 bad, ...)
FAIL a bad verdict 4 cycles before the end of a hold time of 400 + 4,096 cycles is counted (RX_TRIAL 0 bad, ...)
FAIL 5 bad verdicts, a trial with 20 in its wait and 20 in its hold time, and 7 more leave the tap: ..., RX_TRIAL 40 bad
FAIL length 0: bit 31 clears after the trial length
FAIL length 2: bit 31 clears after the trial length
FAIL RX_TRIAL counts 10 good and 4 bad frames of the hold time, no frame of the wait, ... (11 good, 4 bad)
FAIL the link returns as the tap comes back after 2 units at tap 40
FAIL bit 31 set restarts the trial with the new tap and length
FAIL a receive reset during the trial: bit 31 clears after the trial length
FAIL the passing taps are those inside the model's window
FAIL calibration finds tap 28, within 4 taps of the window centre
```

Before the wait, the damaged frame failed the trial at tap 44, which split
the passing taps 16 to 72 into two runs of 7, and the procedure chose the
centre of the first, tap 28, 16 taps (0.4 ns) off the window centre. With
the wait it chose tap 44. The verdicts 404 cycles after each edge and 4
cycles after the end of the hold time pass on both units.

By hand, `rx_verdicts` was also run on copies of the unit with 392 and
with 408 cycles in place of 400 (not committed). It passed 29 and failed 4
on each, the four checks whose verdict the moved edges of the hold time
pass over.

## Not covered

The frame that stands for a damaged one is sent by the test, because the
model of the delay line does not glitch on a step. The hunt has no wait
after a step, so a frame damaged by a hunt step can start the next run of
bad frames, and no test looks at it.
