# cell_sram_2rw: unit test and planted fault 9

`davit_top` instantiates no `cell_sram_2rw`, so no output of the design
reaches it. With port B's write condition inverted in
`rtl/cells/cell_sram_2rw.sv`, so that a read on B writes and a write does
not, every CI check of `4d14bc7` passes.

| Tree | `make test-mem-units` |
|---|---|
| `4d14bc7` with the fault planted by hand | 7 passed, 0 failed (no unit instantiates the wrapper) |
| `9fd3c34` | 8 passed, 0 failed, `cell_sram_2rw` 32 passed, 0 failed |
| `9fd3c34` with the fault, as planted fault 9 by `tools/mutate.py run 9` | 7 passed, 1 failed, `cell_sram_2rw` 10 passed, 22 failed |

The first mismatch of the faulty run:

```
FAIL 1024x18 write on B is read on A: first mismatch at cycle 4616 port A reading address 0x0 expected 0x3ab83 got 0x33d4, 1024 in all
```

At each size the 5 checks that still pass are the writes on port A read
on B and on A, the disabled port B that does not write, and the two rules
over the whole run, none of which an enabled access on port B touches.

`tests/unit/mem/seeded_bugs.sh` at `9fd3c34`: 12 passed, 0 failed. Its four
new bugs invert the write condition of each port, return the new word on a
port A write and let port B load read data while disabled, and each fails
a named check of the test.

The test builds under Icarus as well (32 passed), which is not part of any
target. It does not drive the same-word accesses that the cell wrappers
section of the microarchitecture chapter leaves undefined, and it does not
run on the synthesized DP16KD, so the chapter's read-before-write mapping
rests on the yosys result alone.
