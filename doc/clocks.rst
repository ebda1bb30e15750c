Clocks and resets
=================

The design has seven clock domains and a control clock that is a phase
enable of the core clock. Two PLLs are used, both ``EHXPLLL``. The UR PLL
makes every internal clock from the 25 MHz reference, and the UL PLL cleans
up the video-in clock. The LL and LR PLLs are free.

Clocks
------

=================== ========= ========================================== =====================
Clock (net)         Frequency Source and entry                           Network
=================== ========= ========================================== =====================
``clk_ref``         25 MHz    ``clk_ref_25`` on C25 (``URC_GPLL0T_IN``)  primary, through
                                                                         fabric routing
``clk_vin``         74.25 MHz UL PLL ``CLKOP`` from ``vin_clk`` on C2    primary
                              (``ULC_GPLL0T_IN``)
``clk_vout``        74.25 MHz ``vout_osc`` on H3 (``PCLKT6_1``)          primary
``clk_sdram``       125 MHz   UR PLL ``CLKOP``                           primary
``clk_sdram_fwd``   125 MHz   UR PLL ``CLKOS``, ``clk_sdram`` + 3.5 ns   primary, one
                                                                         ``ODDRX1F`` only
``clk_core``        50 MHz    UR PLL ``CLKOS2``                          primary
control clock       25 MHz    ``cell_clock_div2`` on ``clk_core``        ``ctrl_en`` on
                                                                         ``clk_core``
``clk_rx``          125 MHz   ``rgmii_rxc`` on E13 (``PCLKT1_1``)        primary
``clk_tx``          125 MHz   UR PLL ``CLKOS3``                          primary
=================== ========= ========================================== =====================

The reference pin also feeds the UR PLL directly, and its second use as a
fabric clock goes through general routing, which is acceptable at 25 MHz.
nextpnr places the PLL fed from C2 at ``EHXPLL_UL`` and the one fed from C25
at ``EHXPLL_UR``, and derives the output frequencies from the input
constraint. The LPF also names every PLL output net with ``FREQUENCY NET``,
so the top level must keep the net names of this table.

A module on the control clock receives ``clk_ctrl`` and ``ctrl_en`` at its
ports. In the FPGA ``clk_ctrl`` is ``clk_core`` and ``ctrl_en`` is high every
second cycle, so paths inside the register file are two-cycle paths that
nextpnr times as one cycle at 50 MHz. No crossing exists between the core
and control clocks.

PLL settings
~~~~~~~~~~~~

========= ============================================================================
PLL       Settings
========= ============================================================================
UR        ``CLKI_DIV=1``, ``CLKFB_DIV=5``, feedback ``CLKOP``, VCO 500 MHz,
          ``CLKOP_DIV=4`` (125 MHz), ``CLKOS_DIV=4`` with ``CLKOS_CPHASE=4`` and
          ``CLKOS_FPHASE=6`` (+3.5 ns), ``CLKOS2_DIV=10`` (50 MHz), ``CLKOS3_DIV=4``
          (125 MHz)
UL        ``CLKI_DIV=1``, ``CLKFB_DIV=1``, ``CLKOP_DIV=8``, VCO 594 MHz, feedback from
          the ``clk_vin`` clock net so that the clock at the I/O registers lines up
          with the pin
========= ============================================================================

The phase of ``clk_sdram_fwd`` moves in steps of 0.25 ns (one eighth of the
VCO period) through ``CLKOS_FPHASE`` and ``CLKOS_CPHASE``. Change it only
together with the SDRAM budget below.

I/O timing
----------

nextpnr reads only ``LOCATE``, ``IOBUF``, ``FREQUENCY`` and ``SYSCONFIG``
from an LPF, so pin timing cannot be constrained there. Every I/O register
sits in the I/O cell, so pin timing depends only on the cell, the clock
network and the board, and it is budgeted here. Figures marked (A) are assumed and must be replaced by
the datasheet figures of the chosen parts and of the ECP5 grade 8.

================================================= =============
Figure                                            Value
================================================= =============
ECP5 clock to pin, ``OFS1P3`` or ``ODDRX1F``, 3.3 V 3.5 to 4.5 ns (A)
ECP5 input register setup and hold at the cell    0.5 / 1.0 ns (A)
skew between I/O cells of one clock               0.3 ns (A)
board trace, each way                             0.4 to 0.6 ns (A)
SDRAM ``tAC`` (CL 3), ``tOH``                     5.4 / 2.7 ns (A)
SDRAM ``tIS``/``tDS``, ``tIH``/``tDH``            1.5 / 0.8 ns (A)
video source data valid before and after edge     2.0 / 2.0 ns (A)
video sink setup and hold                         1.5 / 1.0 ns (A)
PHY RX data valid before and after RXC (RGMII-ID) 1.2 / 1.2 ns (A)
PHY TX skew tolerance at its pins (RGMII-ID)      ±0.5 ns (A)
residual after ``DELAYG`` on RGMII RX data        ±0.5 ns (A)
================================================= =============

SDRAM
~~~~~

Commands, addresses and write data leave from ``OFS1P3`` cells on
``clk_sdram``. ``sdram_clk`` leaves from an ``ODDRX1F`` with ``D0 = 1`` and
``D1 = 0`` on ``clk_sdram_fwd``, which runs ``phi`` after ``clk_sdram``. Read
data are captured in ``IFS1P3`` cells on ``clk_sdram``. Time 0 is a
``clk_sdram`` edge at the I/O cells. Each condition adds clock to pin and
board delay, I/O skew, the SDRAM figures and the input register figures from
the table above.

========================== =============================================== ==============
Check                      Condition                                       Window
========================== =============================================== ==============
write and command setup    ``phi + 3.9 - 0.3 >= 5.1 + 1.5``                ``phi >= 3.0``
write and command hold     ``phi + 5.1 + 0.3 + 0.8 <= 8 + 3.9``            ``phi <= 5.7``
read setup, capture at +16 ``phi + 5.1 + 5.4 + 0.6 + 0.5 + 0.3 <= 16``     ``phi <= 4.1``
read hold, capture at +16  ``16 + 1.0 + 0.3 <= phi + 3.9 + 8 + 2.7 + 0.4`` ``phi >= 2.3``
========================== =============================================== ==============

The common window is 3.0 to 4.1 ns, and ``phi`` is set to 3.5 ns. This leaves
0.5 ns of write setup margin and 0.6 ns of read setup margin, which makes
this the tightest interface of the design. Read data of a command issued at
edge ``c`` are in the input registers at edge ``c + 5`` (CAS latency plus
two), which is the controller's ``READ_LATENCY``. The budget holds for reads
and writes at the same ``phi``, so no second capture clock is needed.

Video
~~~~~

The UL PLL cancels the clock-tree delay of ``clk_vin``, so the video-in
registers sample at the pin edge within the PLL phase error (0.3 ns, A).
That leaves 2.0 - 0.5 - 0.3 = 1.2 ns of setup and 2.0 - 1.0 - 0.3 = 0.7 ns of
hold margin.

The video-out data leave 3.5 to 4.5 ns after a ``clk_vout`` edge, and the
inverted ``vout_clk`` rises 6.73 ns later through the same kind of cell. The
sink sees 10.23 - 4.5 - 1.5 = 4.2 ns of setup and
(13.47 + 3.5) - (6.73 + 4.5) - 1.0 = 4.7 ns of hold margin.

RGMII
~~~~~

The PHY is strapped for internal delays (RGMII-ID). ``rgmii_rxc`` enters on a
primary clock pin, and its clock-tree delay is matched by a ``DELAYG`` on
``rgmii_rxd`` and ``rgmii_rx_ctl`` (``DEL_MODE="SCLK_CENTERED"``) before the
``IDDRX1F`` cells. The PHY gives a valid window of 2.4 ns. The cell needs
1.5 ns of it (setup plus hold as for the input register above) and the
residual after ``DELAYG`` takes 1.0 ns, so on the assumed figures the receive
budget is 0.1 ns short. It closes if the cell needs 1.4 ns or less, or if the
residual is 0.45 ns or less. This is an open item until the grade 8 figures
are known, and the fallback is a zero-delay PLL on ``clk_rx`` (the LL and LR
PLLs are free).

``rgmii_txd``, ``rgmii_tx_ctl`` and ``rgmii_txc`` leave from ``ODDRX1F``
cells on ``clk_tx``, with ``D0 = 1`` and ``D1 = 0`` for the clock, so TXC is
edge-aligned with its data. The PHY adds the delay, and the budget holds
while the output skew of the three groups stays within 0.5 ns (A).

MDIO
~~~~

The MDIO master runs on ``clk_ref`` with ``phy_mdc`` at 25 MHz / 16
(1.5625 MHz, 640 ns). It changes ``phy_mdio`` at the falling edge of MDC and
samples it 600 ns after the rising edge. The input passes a two-flop
synchronizer, so the pin value used is at least 520 ns old, and it is valid
because the PHY drives MDIO within 300 ns of the rising edge.

Clock crossings
---------------

Every crossing uses a cell from ``rtl/cdc/``. The table lists them by cell.
Every net that crosses between two clocks must have a routed delay below
8 ns (one period of the fastest clock), so Gray pointers and handshake data
settle within one destination cycle. The release checks this bound on the
routed design.

=============== ===================================================== ==================
Cell            Crossing                                              Clocks
=============== ===================================================== ==================
``reset_sync``  button into the reference domain                      pin to ``clk_ref``
``reset_sync``  domain reset, one per domain                          ``clk_ref`` to each
``cdc_sync``    lock of the UL and UR PLLs                            PLL to ``clk_ref``
``cdc_sync``    activity toggles of ``vin_clk`` (pad clock, divided   pad and ``clk_rx``
                by 16) and ``clk_rx`` (divided by 16)                 to ``clk_ref``
``cdc_sync``    isolation request and acknowledge, per bridge side    ``clk_ref`` and side
``cdc_sync``    clock present bits of STATUS                          ``clk_ref`` to core
``cdc_sync``    ``CAPTURE_FREEZE``, read at ``vin_vsync``             core to ``clk_vin``
``cdc_pulse``   output underflow event (``VOUT_UNDERFLOWS``)          ``clk_vout`` to core
``cdc_pulse``   response sent, fires a pending soft reset             ``clk_tx`` to ``clk_ref``
``cdc_word``    held source buffers (running, pending, pinned)        core to ``clk_vin``
``cdc_word``    frame end (buffer, complete, overflow)                ``clk_vin`` to core
``cdc_word``    display snapshot (frame, line, shown, taken)          ``clk_vout`` to core
``cdc_word``    newest finished face buffer and its valid flag        core to ``clk_vout``
``cdc_word``    register request and its result                       ``clk_tx`` and core
``cdc_word``    readout start (kind, buffer, tag) and abort reason    core to ``clk_tx``
``cdc_word``    readout end, releases the pin                         ``clk_tx`` to core
``cdc_word``    soft-reset request, MDIO command and status,          ``clk_tx`` and
                ``PHY_CONTROL``, client lookup                        ``clk_ref``
``async_fifo``  received frame bytes with end and error flags         ``clk_rx`` to ``clk_tx``
``async_fifo``  trace quarters for the trace readout                  core to ``clk_tx``
``async_fifo``  response bytes into and out of the client store       ``clk_tx`` and
                                                                      ``clk_ref``
``mem_bridge``  video-out read port                                   ``clk_vout``, SDRAM
``mem_bridge``  video-in write port                                   ``clk_vin``, SDRAM
``mem_bridge``  tile read and face write ports                        ``clk_core``, SDRAM
``mem_bridge``  host readout port                                     ``clk_tx``, SDRAM
=============== ===================================================== ==================

The activity monitor of the video input counts a divider on the pad clock
itself, not on ``clk_vin``. When the input stops, a PLL output can keep
running on its VCO for a while, so a monitor on ``clk_vin`` could miss a lost
cable.

The register bus, the host readout and the request engine run on
``clk_tx``, which never stops, and only the frame receiver runs on
``clk_rx``. A lost receive clock therefore stops no request that has been
taken.

Resets
------

================= ======================================================== ==============
Domain            Reset sources                                            Hold
================= ======================================================== ==============
``clk_ref``       power-on, button                                         16 cycles
``clk_vin``       button, UL PLL unlocked, video-in monitor, soft bit 0    until locked
                                                                           and active
``clk_vout``      button, soft bit 1                                       16 ref cycles
``clk_sdram``     button, UR PLL unlocked, soft bit 2                      until locked
``clk_core``      button, UR PLL unlocked, soft bit 3                      until locked
``clk_rx``        button, receive monitor, soft bit 4                      until active
``clk_tx``        button, UR PLL unlocked, soft bit 5                      until locked
================= ======================================================== ==============

Every reset is asserted asynchronously and released synchronously in its own
domain by ``reset_sync``. The reset controller on ``clk_ref`` sequences a
reset of one domain alone as the specification chapter describes, and the
isolation covers every crossing whose two sides can be reset apart
(``mem_bridge``, the ``cdc_word`` handshakes and the ``async_fifo`` cells).
The live half of such a crossing closes in its own clock before the other
domain is reset. A ``cdc_pulse`` whose source is reset can lose or add one
event, which only ever changes a counter by one.

The button also holds ``phy_rst_n`` low. Power-on clears the client entries
of the host port, and so does the button.
