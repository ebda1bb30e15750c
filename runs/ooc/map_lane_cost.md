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

## After the change

The change was measured the same way at commit `7e25c98`:

```
git archive 7e25c98 rtl | tar -x -C /var/cache/eq3/src
flow/lane_cost.sh /var/cache/eq3/src /var/cache/eq3/cost
```

| Figure | One lane, before | One lane, after | Change | Four lanes, before | Four lanes, after | Change |
|---|---|---|---|---|---|---|
| LUT4 | 2,264 | 2,030 | | 9,732 | 9,116 | |
| CCU2C | 1,092 | 1,131 | | 4,372 | 4,528 | |
| Distributed RAM | 0 | 61 | | 0 | 244 | |
| LUTs | 4,448 | 4,658 | +4.7% | 18,476 | 19,636 | +6.3% |
| Flip-flops | 5,203 | 4,572 | -12.1% | 20,924 | 18,408 | -12.0% |
| Multipliers | 13 | 14 | +1 | 52 | 56 | +4 |
| Block RAM | 0 | 0 | | 0 | 0 | |

Every figure is within a tenth of its baseline, and no block RAM was added
to the lanes.

## How the tenth was met

The change does two things, and their costs are given apart so that
neither hides the other.

The equi-angular logic alone, measured out of context on an intermediate
tree that had it but still kept the face matrices as before (not
committed), took the lane from 4,448 to 5,039 LUTs (+591, +13.3%), from
5,203 to 5,548 flip-flops (+6.6%) and from 13 to 14 multipliers. That missed
the tenth in LUTs. In a synthesis of that lane alone with its hierarchy kept
(`synth_ecp5 -noflatten`), the tangent evaluator took 323 LUTs, the rest of the direction generator 135 (the spacing select of `s`
and `t`, the bank and ring bookkeeping, the bank select of the column
store), its three stores 120 as distributed RAM, and the footprint's scale
select and wider product 49.

An earlier form of the evaluator walked the face coordinate `A` with its
own 28-bit accumulator, took its magnitude, and formed the scale from a
second derivative chain. It took 486 LUTs. Evaluating from the pixel index
(`|na|` needs no adder because `na` is odd) and forming the scale from
squares brought it to 323.

The reports also showed that the lane spent 648 LUT4 and 972 flip-flops on
holding the six face matrices of the job and selecting one per pixel with
a one-hot mask. The matrices now sit in an 8 x 162-bit distributed RAM in
each lane (41 `TRELLIS_DPR16X4`, 246 LUTs), read with the pixel's face into
the rotation's multiplier input registers, which the RAM's read register
replaces. One `face_matrix_loader` in `core_top` takes the job's copy of
`FACE_M` at `job_start` and writes it to the four lanes, a face per cycle
(659 LUT4 and 1,147 flip-flops once, outside the lanes). Out of context this
saved 391 LUTs and 978 flip-flops per lane.

In the whole-design hierarchy at `7e25c98` a lane holds the evaluator (`lane_tangent`, 387
LUTs, 260 flip-flops, one multiplier), the rest of the direction generator
(135 LUTs and 120 LUTs of distributed RAM), the matrix store (246 LUTs of
distributed RAM, 162 flip-flops) and the rotation without its select (174
LUTs).

## Timing out of context

`flow/ooc.sh map_lane` at `7e25c98` (full size, `--placer static`, 50 MHz
target) reached 124.6, 120.8 and 119.1 MHz on seeds 1 to 3, against 66.7
MHz. The worst path is unchanged from release 1.0, from the latitude
through `2^16 - lat18` into the multiplier of `lane_source_v`.

```
ooc: map_lane clock clk fmax 124.6 MHz (target 50.0 MHz) PASS
ooc: map_lane LUT 4292 (LUT4 2030, CCU2C 1131, DPR16X4 61), FF 4572, COMB 5114, DSP 14, EBR 0
```

`ooc.sh` counts LUT4 and `CCU2C` in its LUT figure and lists the 61
distributed RAMs apart. Their 366 LUTs make the 4,658 of the table.

## Release 1.1

Commit `22501d0` changes `lane_tangent.sv` so that Icarus can elaborate it
(the third tag stage becomes a register of its own, `runs/fourstate`).
`flow/lane_cost.sh` ran again on a clean tree of that commit:

```
one lane out of context: LUTs 4656, logic 2028, carry 2262, RAM 366, FF 4572, MULT 14, EBR 0
four lanes in the whole design: LUT4 9026, CCU2C 4528, DPR 244, RAM 1464, FF 18408, EBR 0, MULT 56, LUTs 19546
```

| Figure | Baseline `8e57088` | `7e25c98` | `22501d0` | Change against the baseline |
|---|---|---|---|---|
| LUTs, one lane | 4,448 | 4,658 | 4,656 | +4.7% |
| LUTs, four lanes | 18,476 | 19,636 | 19,546 | +5.8% |
| Flip-flops, one lane / four | 5,203 / 20,924 | 4,572 / 18,408 | 4,572 / 18,408 | -12.1% / -12.0% |
| Multipliers, one lane / four | 13 / 52 | 14 / 56 | 14 / 56 | +1 / +4 |
| Block RAM | 0 | 0 | 0 | |

The lanes stay within the tenth. The whole flat design grew by 654 LUT4 at
this commit (`runs/pnr/run12`), but not in the lanes, which lost 90 LUTs.
ABC maps the flat netlist differently after the change, and where the
difference lies outside the lanes was not traced.
