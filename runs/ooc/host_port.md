# Out-of-context timing of host_port

The whole host port was synthesized with `synth_ecp5 -nowidelut` and placed
and routed out of context through the wrapper `host_port_ooc`, with
`clk_tx` and `clk_rx` at 166 MHz, `clk_core` at 66.7 MHz and `clk_ref` at
33.3 MHz (`flow/ooc/host_port_clocks.py`). The RGMII cells were read as
their RTL models, because I/O cells cannot be placed out of context. The
commit was 51a755a with uncommitted changes, and seeds 1 to 3 ran side by
side in folders of their own.

```
BUILD=build/ooc/final_s1 SEED=1 CLOCKS=flow/ooc/host_port_clocks.py UNDEFINE_SYNTHESIS=1 \
  flow/ooc.sh host_port_ooc rtl/cells/*.sv rtl/cdc/*.sv rtl/host/*.sv
```

## Before

`clk_tx` missed its target on both seeds, and the other clocks passed.

```
seed 1: ERROR: Max frequency for clock   'clk_tx': 143.58 MHz (FAIL at 166.00 MHz)
seed 2: ERROR: Max frequency for clock   'clk_tx': 134.48 MHz (FAIL at 166.00 MHz)
seed 2: Info: 1.84 ns logic, 5.60 ns routing
```

On both seeds the worst path ran through ten LUTs of the header checks in
`net_rx`. Each check compared the 11-bit offset with a constant, picked the
own MAC or IPv4 byte by an index computed from the offset, compared it with
the byte and merged the result into the flag. A count of LUT levels over the
netlist showed the next paths in `host_requests`: the address decode, a
32-bit adder (`NET_RX_DROPS`) and the local data select in front of `data`
in one cycle, and the binary state decode of the engine in front of every
wide enable.

## Fixes

Three rounds were run, each on the paths the previous one left.

1. `net_rx` decodes the offset a cycle ahead. The flags, the expected byte
   and the mask of each check follow `byte_count` in every cycle and are read
   in the cycle after a byte is taken, so each check is one compare of
   `in_data`. `host_requests` decodes the operation's address while it is
   fetched, and the drop sum is registered. `stream_readout` subtracts a
   beat from its outstanding count a cycle late, which took `host_rd_ready`
   out of an adder. Seed 1 reached 158.6 MHz, then 154.2 and 156.1 MHz on
   seeds 1 and 2 with the engine's state decode as the worst path.
2. The engine state is one-hot, one flop per step, and the client of a
   readout or trace readout start is noted a cycle after the operation is
   sent. Seed 1 reached 167.7 MHz.
3. `net_rx` pipelines the UDP length check and the zero-checksum test, and
   `host_requests` samples a local register value and settles the result
   of an operation from flags taken at the fetch. Registering the answer of
   the client store was tried as well and gave 164.0 MHz on seed 1, but it
   moved every response by a cycle. In the unit test the transmit reset of
   the readout-abort case then cut a datagram inside its first 64 bytes,
   which the host model counts as a short frame, so that change was taken
   out again.

No spec figure depends on the cycles added. A readout's client is noted
many cycles before the core starts the readout, and the end of DRAIN comes
at most one cycle later.

## After

| Clock | Target (MHz) | Before, seed 1 / 2 | After, seed 1 / 2 / 3 |
|---|---|---|---|
| `clk_tx` | 166 | 143.6 / 134.5 | 173.4 / 169.2 / 169.8 |
| `clk_rx` | 166 | 207.0 / 215.3 | 206.4 / 204.5 / 208.7 |
| `clk_core` | 66.7 | 233.4 / 192.4 | 170.8 / 190.9 / 180.4 |
| `clk_ref` | 33.3 | 81.8 / 79.0 | 75.1 / 73.3 / 76.3 |

| Resource | Before | After |
|---|---|---|
| LUTs (LUT4 + 2 x CCU2C) | 4,790 (3,774, 508) | 4,765 (3,741, 512) |
| TRELLIS_FF | 5,111 | 5,242 |
| TRELLIS_COMB | 5,284 | 5,263 |
| DP16KD | 5 | 5 |
| TRELLIS_DPR16X4 | 32 | 32 |

The worst `clk_tx` paths after the fixes have five to six LUTs, with three
quarters of the delay in routing:

```
seed 1: Source port.engine.fetched ... Sink port.engine ... DI  5.77 ns, 1.65 ns logic, 4.11 ns routing
seed 2: Source port.receive_buffer.frame_count_crossing.stable ... rd_address.CE  5.91 ns
seed 3: Source port.receive_buffer.read_write_open ... rd_address.CE  5.89 ns
```

## Not met and not checked

Every clock meets its target on the three seeds, `clk_tx` by 2% to 4%.
Several `clk_tx` paths of five or six LUTs sit within a few percent of the
target, in the read side of `rx_packet_fifo`, the engine's fetch decode
and `reg_crossing`, so the full device may well take this margin back.

The port keeps 4,765 LUTs against the requirement's estimate of 3,000. The fixes
trade a few LUTs for flops, and no unit was cut down. By a synthesis of each
unit alone, the largest are `host_stream` (1,274, with `stream_packer` at
598), `host_requests` (875), `net_tx` (826) and `net_rx` (542).

The runs give setup timing of the port alone. Hold, the crossing delays and
the I/O timing are not checked here. After every change `make test-lint`
and `make test-host-units` were run, and the final code passed both
(148 host-port checks and 34 model checks).

## Command path into the host bridge

The full design missed 125 MHz on `clk_tx` after the host port was wired
into `davit_top` (130.4 MHz on seed 2 and 121.8 MHz on seed 3). The path
crosses from the host port into `sdram_subsystem`. It starts at the host
bridge's read reservation (`a_reserved`) or at `host_cmd_count`, runs
through the bridge's read-room compare, `cmd_ready` and `command_taken` in
`stream_readout`, and ends in the adder of the readout's `outstanding`
count. Neither out-of-context run times it, because the host bridge sits in
`sdram_subsystem` and the readout in `host_port`. It was reproduced with a
wrapper that joins `host_port_ooc` with a `mem_bridge` set up as the host
bridge, with `clk_sdram` at 166 MHz and the other targets of
`flow/ooc/host_port_clocks.py`. That wrapper is not in the repository.

`stream_readout` now adds a taken command to `outstanding` one cycle late,
from a registered flag (`uncounted`). The charge of the bucket holds off the
next command in that cycle, so `host_cmd_count` still belongs to the taken
command, and DRAIN does not end while the flag is set. The words, their
order, the abort rules and the pacing are unchanged.

The joined run then stops at the bridge's own reservation loop, from
`a_reserved` through the room compare, `cmd_ready` and the reservation
adder back to `a_reserved`, and behind it the client's `rd_ready` into the
same adder. `mem_bridge` is unchanged, so the joined run still misses
166 MHz. A copy of the bridge that reserves the room and frees popped room
a cycle late, and takes no read in the cycle after one, reached 161.7 and
170.7 MHz, with the worst paths back in `stream_packer` and the request
engine.

The sources were `2d71028` with uncommitted changes, and the seeds ran side
by side in folders of their own.

| Run, `clk_tx` | Seed 2 before / after (MHz) | Seed 3 before / after (MHz) |
|---|---|---|
| `host_port_ooc` (target 166) | 169.2 / 165.5 | 169.8 / 181.8 |
| host port and host bridge joined (target 166) | 131.7 / 136.9 | 130.8 / 136.1 |

Seed 2 of `host_port_ooc` misses by 0.3% on a path of six LUTs from the
request engine's fetched word into the register crossing, which the readout
change does not touch. `make test-lint`, `make test-mem-units` and
`make test-host-units` passed (148 host-port checks). The full design has
not been placed and routed with this change.

## With the calibrated receive delay

The run was repeated at commit `86806d0`, which adds `rx_delay_control`, the
frame verdicts of `eth_rx` and two registers on `clk_ref`. `flow/ooc.sh` now
reads the RTL models of the I/O cells with `--ignore-timing`, because the
model of the receive delay line has delays. Seeds 1 and 2 ran side by side.

| Clock | Target (MHz) | Seed 1 | Seed 2 |
|---|---|---|---|
| `clk_tx` | 166 | 154.82 | 171.61 |
| `clk_rx` | 166 | 177.46 | 201.29 |
| `clk_core` | 66.7 | 170.15 | 180.90 |
| `clk_ref` | 33.3 | 73.63 | 74.07 |

The port takes 5,035 LUTs (3,931 LUT4, 552 CCU2C, 32 distributed RAMs) and
5,365 flip-flops. Seed 1 misses 166 MHz on `clk_tx` by 7%, on a path of six
LUT levels from the clear of the receive buffer to the read pointer of
`rx_packet_fifo`, with 5.11 ns of its 6.59 ns in routing. The new logic is
not on it. On the device `clk_tx` meets 125 MHz on all seeds of
`runs/pnr/run8` with 134.3 to 147.2 MHz.

## Margin on every seed

The run was repeated at commit `9525034` on seeds 1 to 3, side by side in
folders of their own, with the command at the top of this record.
`clk_tx` missed on two of them:

```
seed 1: ERROR: Max frequency for clock   'clk_tx': 151.75 MHz (FAIL at 166.00 MHz)
seed 2: Info: Max frequency for clock   'clk_tx': 171.61 MHz (PASS at 166.00 MHz)
seed 3: ERROR: Max frequency for clock   'clk_tx': 155.62 MHz (FAIL at 166.00 MHz)
seed 1: Info: 1.48 ns logic, 5.11 ns routing
```

Seed 1 failed on the path of six LUTs from the clear of the receive buffer
to the enable of its read pointer, seed 3 on the packer's write decision in
front of the 64 flops of the sequence numbers. A count of LUT levels over
the netlist found a dozen more paths of six or seven levels: the queue and
header select of `net_tx`, the offset decode of `net_rx`, the header check
and address decode of the request engine, the readout's word push and the
time-out of `reg_crossing`. Fixing only the two failing paths would have
moved the limit to the next one, so every path of this kind was cut.

Each unit keeps its function and its port timing. The changes are:

- `rx_packet_fifo`: the read side keeps one flop per state and compares
  the frame counts a cycle ahead, so a new frame starts a cycle later. It
  counts the data bytes up from one and flags the last byte a cycle ahead,
  so that the memory output goes straight into flops. The write side
  converts the read pointer from Gray code in two `clk_rx` steps, because
  the one-step reduction had again been mapped as a chain of nine LUTs. The
  read pointer is then seen a cycle later, which only leaves less room.
- `net_rx`: `rxq_ready` is a flop, and the header offsets are decoded from
  a copy of the offset held one-hot in two groups of three bits.
- `net_tx`: the header byte is picked by a one-hot column and per kind of
  frame, the output queue is tracked by fill flags and a count of reserved
  entries, and each checksum word is registered before the adder (the fold
  ends three cycles into the stream, 21 cycles before byte 24 is fetched).
  The datagram byte pair and the response header and RAM bytes are taken
  into flops and the byte is picked after them.
- `host_requests`: the header fields are compared in the cycle before
  PARSE, and an operation's address is copied out of the shift register,
  compared and decoded in the last three cycles of its fetch. The end of a
  fetch is a flop, and the response header range is tested bit by bit.
- `stream_packer`: a channel's sequence number and client are restarted a
  cycle after its first word is written. The header of that datagram is
  started two cycles after the write at the earliest.
- `stream_readout`: one flop per state.
- `reg_crossing`: the time-out is flagged a cycle ahead, and the core block
  is registered once more, which makes its synchronizer three flops long.

No cycle count at the ports moves except where noted here, and none of
those is read by another unit: a frame leaves the receive buffer a cycle
later, the core block and the restart of a channel come a cycle later, and
the IPv4 checksum is ready a cycle later. The client of a readout is still
the one noted at its start. The packer samples it a cycle after the first
word, and it can differ only when a new start of the same kind is noted in
that cycle, a race whose outcome was free before as well.

Seeds 4 to 6 were placed and routed from the netlist of the seed 1 run with
the same `nextpnr-ecp5` options as `flow/ooc.sh`. The sources were `a488662`,
and seeds 1 to 3 gave the same figures again at `469d2f7`, which changes
only the text of the sources.

| Clock | Target (MHz) | Before, seeds 1 / 2 / 3 | After, seeds 1 / 2 / 3 | After, seeds 4 / 5 / 6 |
|---|---|---|---|---|
| `clk_tx` | 166 | 151.7 / 171.6 / 155.6 | 178.9 / 181.3 / 184.4 | 189.8 / 186.0 / 186.9 |
| `clk_rx` | 166 | 198.1 / 201.3 / 202.9 | 202.9 / 210.6 / 187.7 | 206.0 / 200.3 / 202.6 |
| `clk_core` | 66.7 | 174.9 / 180.9 / 201.0 | 248.6 / 228.0 / 220.7 | 208.9 / 259.9 / 256.0 |
| `clk_ref` | 33.3 | 74.3 / 73.6 / 73.2 | 76.5 / 75.3 / 75.9 | 72.8 / 71.0 / 73.5 |

| Resource | Before | After |
|---|---|---|
| LUTs (LUT4 + 2 x CCU2C) | 5,035 (3,931, 552) | 4,800 (3,764, 518) |
| TRELLIS_DPR16X4 | 32 | 32 |
| TRELLIS_FF | 5,365 | 5,370 |
| TRELLIS_COMB | 5,561 | 5,314 |
| DP16KD | 5 | 5 |

The worst `clk_tx` paths now either start at a block RAM output and go
straight into a flop, or are logic paths of five or six LUTs with 4.0 to
4.3 ns of routing:

```
seed 1: Source port.stream.readout.complete ... Sink port.stream.readout.status_done  5.59 ns, 1.29 ns logic, 4.30 ns routing
seed 2: Source port.receive_buffer.storage.memory.0.0.DOB3 ... Sink port.receive_buffer.rxq_data .M  5.52 ns
```

The block RAM's clock to output of 4.26 ns leaves no room for a LUT in front
of the flop that takes it, so a read path with logic behind the RAM is the
first thing to check after any later change in these units.

## Where the LUTs go

The port was synthesized with `synth_ecp5 -nowidelut -noflatten` from
`read_slang --keep-hierarchy`, and `flow/hier_stat.py` rolled the cells up
per instance:

```
yosys -p "read_slang --keep-hierarchy -U SYNTHESIS --ignore-timing --top host_port_ooc <sources of flow/ooc.sh>; \
  synth_ecp5 -nowidelut -noflatten -top host_port_ooc; write_json build/hier/host_port_ooc.json"
python3 flow/hier_stat.py build/hier/host_port_ooc.json --top host_port_ooc --depth 3
```

Each unit is optimized alone there, so the units add up to 5,125 LUTs after
(5,342 before) against 4,800 (5,035) for the flattened port. A row counts
the unit with its submodules. Every `cdc_word` takes 11 LUTs and 40 to 254
flops, and a `cdc_sync` no LUTs.

| Unit | LUTs before | LUTs after | FFs after | EBRs | What takes the LUTs |
|---|---|---|---|---|---|
| `host_stream` | 1,398 | 1,255 | 1,354 | 2 | packer 494 (two datagram slots, a client and a 32-bit sequence number per readout, the 96-bit client select of the slot being sent, the 64-bit row and its 16-bit pair select), readout 348 (28-bit token bucket, 20-bit word index, 17-bit piece counts, the 66-bit word select), trace FIFO 137 (16 x 64 in distributed RAM), core side 128, trace filter 123, two crossings 22 |
| `net_tx` | 829 | 829 | 451 | 0 | the 42-byte ARP and IPv4/UDP header picked per byte (about 300), the frame fields latched from three sources (about 190, measured with the latch tied to one source), the IPv4 checksum, the lengths and the 4-entry queue |
| `host_requests` | 845 | 786 | 869 | 2 | 17-step engine, three 32-bit counters (about 100), address decode and local register select, the 115-bit command to the client store with its four layouts, the 12-byte response header |
| `net_rx` | 544 | 567 | 763 | 0 | body CRC-32 a byte a cycle, IPv4 header and UDP sums with their folds, length checks, field capture, per-byte header checks |
| `client_store` | 503 | 504 | 826 | 0 | four client keys compared at once (4 x 48 bits), the sequence and CRC compare and the behind subtract on the hit entry, answers, two crossings |
| `host_registers` | 423 | 394 | 362 | 0 | `rx_delay_control` 228, MDIO 78, `NET_IP` crossing 11, read select |
| `rx_packet_fifo` | 386 | 379 | 252 | 1 | Gray pointers and their conversion on both sides, the commit and drop of a frame, the room compare, the read side |
| `eth_tx`, `eth_rx` | 288 | 288 | 162 | 0 | an FCS CRC-32 each, preamble, pad and length checks |
| `reg_crossing` | 114 | 111 | 422 | 0 | two word crossings, time-out, tags |
| others | 12 | 12 | 58 | 0 | RGMII cells, isolation |

Waste that was taken out is listed below. Each saving was measured by
synthesizing the unit alone before and after the change, the first one in
the hierarchical synthesis above. A negative figure is a cost.

| Removed | LUTs | FFs |
|---|---|---|
| `NET_RX_DROPS` kept as a 16-bit sum in the receive buffer, a 32-bit own count and a 32-bit adder, now one 32-bit counter fed by both (the 16-bit sum also wrapped after 65,536 drops) | 16 | 39 |
| MDIO frame register of 64 bits, of which 32 held the preamble, now 32 bits with the preamble driven from the bit count | 29 | 32 |
| 64-bit result shift register of the engine, now a byte select of the result fields, which hold still while they are stored | 35 | 64 |
| per-state loads of the answer in `reg_crossing`, now loaded every cycle, since the engine reads it only with `done` | 32 | 0 |
| second adder and 28-bit compare chain of the token bucket, now the charge taken off the refill step when a command is accepted | 29 | -12 |
| the kind select inside every header byte of `net_tx`, now once per group | 21 | 0 |

The timing changes cost LUTs in `net_rx` (23, for the one-hot offset) and
saved 106 in the packer, where the restart a cycle late simplified the
sequence and client loads. No function was cut. The port stays above the
estimate of 3,000 LUTs. What adds most to it is the register protocol
(request engine, client store and register crossing, 1,401 LUTs), the
stream with its token bucket and two-slot packer (1,255) and the header
generator and checksums of `net_tx` (829).

## Not checked

The runs give setup timing of the port alone on six seeds. Hold, the
crossing delays and the I/O timing are not checked here, and the full
design was not placed and routed with these changes. `make test-lint` and
`make test-host-units` passed after every round (148 host-port, 79
receive-delay and 44 model checks), `make test-top` passed at `a488662`
(186 checks), and `make test-synth` packed the whole design and found no
undefined flip-flop input.

## Repeat at the release commit

The port changed after these runs: the receive verdicts cross in Gray
event counts, a trial's hold time waits 400 `clk_ref` cycles after a move
(review U2), a bad burst without a frame counts as a drop, and
`stream_readout` registers the acceptance of a command before the token
bucket charges it. The last change came from the whole design, where seed
1 of a `make pnr` run at `f3abeb9` met `clk_tx` at only 123.64 MHz on a path
from `host_cmd_count` through the bridge's read-room compare into the
bucket. The port was run again out of context on seeds 1 to 3, side by
side, from a clean tree at `8e57088`, with the command above.

| Clock | Target (MHz) | Seeds 1 / 2 / 3 |
|---|---|---|
| `clk_tx` | 166 | 181.1 / 176.8 / 170.9 |
| `clk_rx` | 166 | 193.4 / 170.9 / 201.6 |
| `clk_core` | 66.7 | 190.3 / 183.1 / 190.8 |
| `clk_ref` | 33.3 | 71.5 / 73.5 / 68.3 |

```
ooc: host_port_ooc LUT 4895 (LUT4 3815, CCU2C 540, DPR16X4 32), FF 5465, COMB 5433, DSP 0, EBR 5
```

The port now takes 4,895 LUTs, 95 more than after the rounds above, for the
event counts, the settle timer of the receive delay and the drop of a bad
burst. In the whole design `clk_tx` met 125 MHz on all four seeds of
`runs/pnr/run10`.
