# Fifteenth full place and route: run 14 again from a clean checkout

`make pnr` ran on seeds 1 to 4 at `698d7fc`, inside
`tools/release_runs.sh` (`runs/698d7fc-release-targets`). Its RTL and flow
are those of run 14 (`c7b9aa1`). It exited with status 0, signs off on all
four seeds, and the bitstream of seed 1 packed.

```
pnr: seeds meeting every clock, hold, crossing and pin budget: ['1', '2', '3', '4']; sign-off met
pnr: bitstream packed for seed 1
```

Every maximum frequency of every clock on every seed is equal to run 14
(`clk_core` 73.99, 70.24, 67.53 and 67.90 MHz, `clk_tx` 125.53, 129.42,
129.37 and 130.51 MHz on seeds 1 to 4). The flow gives the same layout
from the same inputs on another day, beside other runs. No placement
picture is kept, because it is that of run 14.
