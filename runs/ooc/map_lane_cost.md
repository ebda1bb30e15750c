# Cost of the mapping lanes

The specification allows the equi-angular change a tenth more logic in the
four mapping lanes (`map_lane`), taken separately for LUTs, flip-flops and
multipliers. This record holds the release 1.0 figures that the tenth is
taken from, and the figures after the change.

## Method

`flow/lane_cost.sh SOURCE_TREE OUT_DIR` measures a tree of `rtl/` in two
ways with yosys 0.69 and nextpnr-ecp5:

1. One `map_lane` at full size out of context, synthesized as
   `flow/ooc.sh` does (`read_slang -D SYNTHESIS`, `synth_ecp5 -nowidelut`),
   and counted by `nextpnr-ecp5 --out-of-context --pack-only`. Its "Total
   LUT4s" line counts LUT4, two per `CCU2C`, and the four RAM and two
   write-port LUTs that each `TRELLIS_DPR16X4` occupies.
2. The whole design through `flow/synth.tcl` with `HIER=1`, which keeps the
   hierarchy (`read_slang --keep-hierarchy`, `synth_ecp5 -noflatten`) and
   otherwise runs the same script as `make synth`. `flow/hier_stat.py`
   rolls the cells up per instance, and the four `g_lane[*].u_map` rows are
   summed, with six LUTs per distributed RAM.

The baseline was measured on the tree of release 1.0 (commit `8e57088`,
exported with `git archive 8e57088 rtl`), before any RTL of the change was
written:

```
git archive 8e57088 rtl | tar -x -C /var/cache/base1/src
flow/lane_cost.sh /var/cache/base1/src /var/cache/base1/cost
```

## Baseline, release 1.0

| Figure | One lane out of context | Four lanes in the whole design |
|---|---|---|
| LUT4 | 2,264 | 9,732 |
| CCU2C | 1,092 | 4,372 |
| Distributed RAM (`TRELLIS_DPR16X4`) | 0 | 0 |
| LUTs (LUT4 + 2 x CCU2C + 6 x DPR) | 4,448 | 18,476 |
| Flip-flops | 5,203 | 20,924 |
| Multipliers | 13 | 52 |
| Block RAM | 0 | 0 |

The whole-design figure of a lane (4,619 LUTs) is larger than the
out-of-context one because the hierarchy keeps each lane's logic from being
optimized with its neighbours'. A tenth above the baseline is 4,892 LUTs,
5,723 flip-flops and 14 multipliers for one lane, and 20,323 LUTs, 23,016
flip-flops and 57 multipliers for the four.
