# First frame after a reset (review finding T6)

A host without an ARP entry for the port sends only ARP requests, about one
a second. If the reset tap lies outside the receive window, the port has to
hunt for it on those requests, up to 256 bad frames. The `rx_delay` unit
test now powers the port on, and resets its receive domain, with the PHY
model's window emulation on and steady idle lines between frames, and sends
only ARP requests until one is answered. It expects the first request to
be answered, the first register request after the reply to be answered,
`RX_DELAY` to hold the reset tap with hunting on, and no dropped frame
after power-on. The requests are sent every 50 us instead of every second,
which keeps the order of the frames but not their spacing. The model's
window is narrowed to the one that the five pins share (0.545 ns before
and 0.653 ns after the edge, clock chapter), and RXC comes as late as the
least and the greatest clock delay of the clock chapter allow (routed
0.550 ns plus 1.0 ns of insertion, and 0.574 ns plus 2.0 ns, each less the
0.150 ns of the data's route), and in the middle.

## Command

```
make test-host-units          # rx_delay
```

## Results

| Design | Window of the model | RXC delays of the model | Result |
|---|---|---|---|
| reset tap 95, before the merge of the pin change (0.78 ns routed) | 0.5 ns before, 0 ns after | 1.78, 2.28, 2.78 ns | 92 passed, 8 failed |
| reset tap 74, after the merge | 0.695 and 0.803 ns, one pin | 1.41, 1.91, 2.41 ns | 99 passed, 1 failed, the listed miss below |
| reset tap 74, after the merge | 0.545 and 0.653 ns, shared | 1.400, 1.910, 2.424 ns | 99 passed, 1 failed, the listed miss below |
| reset tap 74, delays 0.11 ns beyond both ends (by hand, not committed) | 0.545 and 0.653 ns, shared | 1.290, 1.910, 2.520 ns | 92 passed, 8 failed |

The committed test is the third row. The fourth shows that it fails just
outside the range: at 1.29 ns the port needed 15 requests and hunted to
tap 2, at 2.52 ns two requests and tap 78.

On the tap of 95 only the nominal delay worked from the first frame:

```
FAIL after power-on with RXC 1.78 ns late the first ARP request is answered (29 sent, answered)
FAIL after power-on with RXC 1.78 ns late the port is still at the reset tap with hunting on: tap 75, ...
FAIL no frame is dropped after power-on (NET_RX_DROPS 1)
FAIL after power-on with RXC 2.78 ns late the first ARP request is answered (6 sent, answered)
FAIL after power-on with RXC 2.78 ns late the port is still at the reset tap with hunting on: tap 115, ...
```

The hunt from 95 to 75 took 26 steps, or 208 bad frames, but only 29 ARP
requests, because the model drives random values on RX_CTL outside the
window, so one request gives several bursts and so several bad frames. A
line that is only late by a fraction of a nibble would give about one bad
frame per request, which is about 200 requests or three minutes for a host
that sends one a second. After the receive reset the port answered the
first request at once, at the tap it had hunted to, because a receive
reset keeps `RX_DELAY`.

## Idle lines of the PHY model

The model's self-test (`rgmii_host_model`) checks that with the window on
the pins hold RX_CTL low and RXD at `0xD` for 2 us without a frame. On the
model before the change (that of commit `b346cd2`, built by hand with the
new self-test) it fails:

```
FAIL between frames the pins hold RX_CTL low and RXD at 0xD (961 changes in 2 us)
44 passed, 1 failed
```

## Findings

With steady idle lines, the check of the trial outside the window that
`NET_RX_DROPS` counts the 8 requests sent there fails (`NET_RX_DROPS 6 to 6,
RX_TRIAL 0 good and 219 bad`). The receiver judges a burst without an SFD
on a byte boundary as a bad frame for `RX_TRIAL` and the hunt, but does not
count it in `NET_RX_DROPS`, which the interface chapter describes as frames
dropped for FCS, format or a full buffer. The check passed before only
because the random idle data of the model made bursts of their own. It was
listed in `tests/known_misses.txt`.

The receive buffer now counts a bad burst that carries no frame in
`NET_RX_DROPS` as well (`rx_packet_fifo`, input `burst_bad`), and the
interface chapter says so. With that change the check passes and `make
test-host-units` gives `rx_delay` 100 passed, 0 failed. The line was removed
from the listed misses. Before the removal, `make test-host-units` failed on
the listed miss that passed again (`rx_delay: 100 passed, 0 failed, against
the listed misses`), which the target had not checked for a unit without
failures before.

The hunt of `test_hunting_window` ended once at a tap outside the window,
because a request taken while the move crossed the window was answered
after the move had ended. The test now waits for two answered reads in a
row at one tap.
