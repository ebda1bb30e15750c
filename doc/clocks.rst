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
``clk_vin``         74.25 MHz UL PLL ``CLKOP`` from ``vin_clk`` on C2    primary, through the
                              (``ULC_GPLL0T_IN``)                        ``DCCA``
                                                                         ``clk_vin_buffer``
``clk_vout``        74.25 MHz ``vout_osc`` on H3 (``PCLKT6_1``)          primary
``clk_sdram``       125 MHz   UR PLL ``CLKOP``                           primary
``clk_sdram_fwd``   125 MHz   UR PLL ``CLKOS``, ``clk_sdram`` + 3.75 ns  primary, one
                                                                         ``ODDRX1F`` only
``clk_core``        50 MHz    UR PLL ``CLKOS2``                          primary
control clock       25 MHz    ``cell_clock_div2`` on ``clk_core``        ``ctrl_en`` on
                                                                         ``clk_core``
``clk_rx``          125 MHz   ``rgmii_rxc`` on E13 (``PCLKT1_1``)        primary
``clk_tx``          125 MHz   UR PLL ``CLKOS3``                          primary
video-in monitor    74.25 MHz ``vin_clk`` on C2                          primary, through the
                                                                         ``DCCA``
                                                                         ``vin_monitor_buffer``
=================== ========= ========================================== =====================

The reference pin also feeds the UR PLL directly, and its second use as a
fabric clock goes through general routing, which is acceptable at 25 MHz.
``flow/clock_sites.py`` fixes that route, as it does for ``rgmii_rxc``
(RGMII below).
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
UR        ``CLKI_DIV=1``, ``CLKFB_DIV=5``, feedback ``CLKOP``, VCO 500 MHz, no trim,
          ``CLKOP_DIV=4`` with ``CLKOP_CPHASE=3`` and ``CLKOP_FPHASE=0`` (125 MHz),
          ``CLKOS_DIV=4`` with ``CLKOS_CPHASE=4`` and ``CLKOS_FPHASE=7`` (125 MHz,
          3.75 ns after ``CLKOP``), ``CLKOS2_DIV=10`` (50 MHz), ``CLKOS3_DIV=4``
          (125 MHz)
UL        ``CLKI_DIV=1``, ``CLKFB_DIV=1``, ``CLKOP_DIV=8``, VCO 594 MHz, feedback from
          the ``clk_vin`` network behind ``clk_vin_buffer`` so that the clock at the
          I/O registers lines up with the pin
========= ============================================================================

The lag of ``clk_sdram_fwd`` behind ``clk_sdram`` is the difference of the
phase settings of ``CLKOS`` and ``CLKOP``. Each step of ``CPHASE`` is one
VCO period (2 ns) and each step of ``FPHASE`` an eighth of one (0.25 ns), so
the lag is (4 - 3) x 2 ns + (7 - 0) x 0.25 ns = 3.75 ns. The rule holds only
while both outputs divide by the same value, neither has a trim delay and
``CLKOP`` is the feedback, as in the table. The ``CLKOS`` settings alone do
not fix the phase. With ``CLKOP_CPHASE=2`` the same ``CLKOS`` settings give
5.75 ns, and with ``CLKOP_CPHASE=4`` they give 1.75 ns, both outside the
SDRAM window below. Change the phase only together with the SDRAM budget.

``flow/hold_check.py`` takes the lag from the bitstream configuration of
each seed, where it reads the six phase and divider words of the UR PLL
(tile ``PLL0_UR``). It refuses a configuration in which the dividers
differ, a trim delay is set or the feedback is not ``CLKOP``, and it prints
the settings with the lag that it derived.

I/O timing
----------

nextpnr reads only ``LOCATE``, ``IOBUF``, ``FREQUENCY`` and ``SYSCONFIG``
from an LPF, so pin timing cannot be constrained there. Every I/O register
sits in the I/O cell, so pin timing depends only on the cell, the clock
network and the board, and it is budgeted here. The cell figures are the
device's own, from the Project Trellis database of the ECP5 at speed grade
8. Figures marked (A) are assumed, because the database does not hold them.

The SDF that nextpnr writes holds none of the database figures of the I/O
cells. It gives every I/O logic cell placeholders on the pins that it times
(setup 0.1 ns, hold 0 and clock to output 0.5 ns), no arc from a register
to the pad, and the PIO cells (``TRELLIS_IO``) no arc at all. It does hold
the routing: the fixed wires between a PIO and its I/O logic (0.05 ns from
the pad's ``PADDI`` output, 0.10 ns from ``IOLDO``, 0.05 ns from ``IOLTO``
and 0.10 ns from the ``DELAYF``), the route of each clock to its ``DCCA``
and the PLL feedback. The budgets add the database figures to these routed delays, so
nothing is counted twice, and the primary network, to which the SDF gives
no delay, enters as an assumed insertion delay.

The I/O standards are those of ``constraints/davit_top.lpf``. The RGMII,
MDIO and PHY reset pins are ``LVCMOS25`` (bank 1, 2.5 V), and the SDRAM and
video pins are ``LVCMOS33``.

=============================================== ==================== ====================================
Figure                                          Value                Source
=============================================== ==================== ====================================
``LVCMOS33`` output, ``PADDO`` to pad           1.819 to 2.193 ns    Project Trellis database, ECP5,
                                                                     speed grade 8, cell timing,
                                                                     PIO ``IOTYPE=LVCMOS33``
``LVCMOS33`` output enable, ``PADDT`` to pad    2.113 to 2.542 ns    Project Trellis database, ECP5,
                                                                     speed grade 8, cell timing,
                                                                     PIO ``IOTYPE=LVCMOS33``
``LVCMOS33`` input, pad to ``PADDI``            0.921 to 0.970 ns    Project Trellis database, ECP5,
                                                                     speed grade 8, cell timing,
                                                                     PIO ``IOTYPE=LVCMOS33``
``LVCMOS25`` output, ``PADDO`` to pad           1.736 to 1.766 ns    Project Trellis database, ECP5,
                                                                     speed grade 8, cell timing,
                                                                     PIO ``IOTYPE=LVCMOS25``
``LVCMOS25`` output enable, ``PADDT`` to pad    1.747 to 1.940 ns    Project Trellis database, ECP5,
                                                                     speed grade 8, cell timing,
                                                                     PIO ``IOTYPE=LVCMOS25``
``LVCMOS25`` input, pad to ``PADDI``            0.826 to 0.876 ns    Project Trellis database, ECP5,
                                                                     speed grade 8, cell timing,
                                                                     PIO ``IOTYPE=LVCMOS25``
output register, clock to ``IOLDO``             1.018 ns             Project Trellis database, ECP5,
                                                                     speed grade 8, cell timing,
                                                                     IOLOGIC ``MODE=OREG``
enable register, clock to ``IOLTO``             0.763 ns             Project Trellis database, ECP5,
                                                                     speed grade 8, cell timing,
                                                                     IOLOGIC ``MODE=TSREG``
``ODDRX1F``, clock to ``IOLDO``                 0.739 to 0.743 ns    Project Trellis database, ECP5,
                                                                     speed grade 8, cell timing,
                                                                     IOLOGIC ``MODE=ODDRX1F``
input register, ``DI`` setup / hold             0.317 / 0.258 ns     Project Trellis database, ECP5,
                                                                     speed grade 8, cell timing,
                                                                     IOLOGIC ``MODE=IREG``
``IDDRX1F``, ``DI`` setup / hold                0.305 / 0.197 ns     Project Trellis database, ECP5,
                                                                     speed grade 8, cell timing,
                                                                     IOLOGIC ``MODE=IDDRX1F``
primary network, ``DCCA`` to an I/O cell        1.0 to 2.0 ns (A)
skew between two sinks of the primary network   0.3 ns (A)
``DELAYF`` step                                 25 ps (A)
spread of the ``DELAYF`` step                   ±5% (A)
board trace, each way                           0.4 to 0.6 ns (A)
trace mismatch inside the RGMII transmit group  0.1 ns (A)
phase error of ``CLKOS`` against ``CLKOP``      ±0.2 ns (A)
phase error of the UL PLL, input to feedback    ±0.3 ns (A)
primary network out to ``CLKFB`` of the UL PLL  0 to 0.7 ns (A)
video source data valid before and after edge   2.0 / 2.0 ns (A)
video sink setup and hold                       1.5 / 1.0 ns (A)
RGMII RX data valid around RXC at the balls     1.0 / 1.0 ns (A)
PHY TX skew tolerance at its pins (RGMII-ID)    ±0.5 ns (A)
RGMII RX drift after delay calibration          ±0.15 ns (A)
=============================================== ==================== ====================================

The database gives a minimum and a maximum for each figure. A budget takes
the minimum for every earliest arrival and the maximum for every latest
one, and it credits no tracking between two cells of one die. The skew
figure is kept from the earlier budget, because no ECP5 data-sheet value
for it was found.

``flow/hold_check.py`` computes every budget below on each seed of ``make
pnr``, from the routed delays of the SDF and the database figures, which it
reads from ``/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json``
at run time. It prints the worst margin of each check and fails on a
negative margin, on a pin without an I/O register, and on a missing
database file or entry. The margins below are those that it gave, as
committed with this chapter, on the routed outputs (``routed.sdf`` and the
bitstream configuration) of every seed of ``runs/pnr/run10``. ``make
hold-cases`` (``runs/hold``) gives the same margins for the committed pins
of a small design with every port.

========================================== ======= ======= ======= =======
Worst margin in ``runs/pnr/run10`` (ns)    Seed 1  Seed 2  Seed 3  Seed 4
========================================== ======= ======= ======= =======
RGMII receive, after calibration           0.371   0.371   0.371   0.371
RGMII receive, reset tap 74                0.029   0.029   0.029   0.029
RGMII transmit, skew against TXC           0.066   0.066   0.066   0.066
SDRAM, command setup                       0.897   0.897   0.897   0.897
SDRAM, first write word with the enable    0.853   0.853   0.853   0.853
SDRAM, last write word with the enable     2.640   2.640   2.640   2.640
SDRAM, read setup                          0.777   0.777   0.777   0.777
SDRAM, read hold                           1.921   1.921   1.921   1.921
video in, setup                            0.546   0.546   0.546   0.546
video in, hold                             0.954   0.954   0.954   0.954
video out, setup at the sink               4.356   4.356   4.356   4.356
MDIO, read setup                           134.648 134.648 134.648 134.648
========================================== ======= ======= ======= =======

The I/O cells and the clock routes that the budgets use are placed and
routed the same way on every seed, so the margins do not depend on the
seed. Every seed has the forwarded clock at 3.750 ns, ``rgmii_rxc`` at
0.550 to 0.574 ns from its pad to its ``DCCA`` and no delay from
``clk_vin_buffer`` to ``CLKFB``.

SDRAM
~~~~~

Commands, addresses, DQM and write data leave from ``OFS1P3BX`` cells on
``clk_sdram``, and read data are captured in ``IFS1P3BX`` cells on
``clk_sdram``. The output enable of each DQ pin leaves from an
``OFS1P3BX`` cell in ``TSREG`` mode in the same I/O cell. ``sdram_clk``
leaves from an ``ODDRX1F`` with ``D0 = 1`` and ``D1 = 0`` on
``clk_sdram_fwd``, which lags ``clk_sdram`` by ``phi``. None of
these registers takes a reset, so every SDRAM pin changes only at a
``clk_sdram`` edge, in reset too. Time 0 is the ``clk_sdram`` edge at which
the I/O cells launch a command. Both clocks come from the UR PLL through a
``DCCA`` each (0.15 ns routed), so their insertion delays cancel apart from
the skew of 0.3 ns, which is taken on both sides of the forwarded edge.

The budget uses the figures of the SDRAM part (IS42S32160B, -7) from the
part table of the specification (SDRAM budget), which gives their sources,
together with the ECP5 and board figures of the table above.

A command leaves its ball 2.94 to 3.31 ns after time 0 (output register,
``IOLDO`` wire and ``LVCMOS33`` buffer) and reaches the part between 3.34
and 3.91 ns. The forwarded clock leaves its ball ``phi + 2.66`` to ``phi +
3.04`` ns after time 0 and reaches the part between ``phi + 2.56`` and
``phi + 4.14`` ns, which includes the trace, the skew and the PLL phase
error. The first word of a READ is driven from ``tAC`` after the second
edge that follows to ``tOH`` after the third. It takes 1.37 to 1.62 ns back
to the input register (trace, ``LVCMOS33`` input and ``PADDI`` wire), which
captures it at the fourth ``clk_sdram`` edge after launch (32 ns).

``sdram_ctrl`` raises the DQ enable at the edge that launches the first
word of a write and drops it at the edge after the last word. The enable
leaves its ball 2.93 to 3.36 ns after its edge (enable register, ``IOLTO``
wire and ``LVCMOS33`` enable) and reaches the part between 3.33 and
3.96 ns. The part therefore sees the first word only once the later of the
word and the enable has arrived, and the last word until the enable turns
off one period later.

============================= ================================================== ===============
Check                         Condition                                          Window
============================= ================================================== ===============
command and write setup       ``phi + 2.558 - 3.911 >= 1.5``                     ``phi >= 2.853``
command and write hold        ``8 + 3.337 - (phi + 4.136) >= 0.8``               ``phi <= 6.401``
first write word, enable on   ``phi + 2.558 - 3.955 >= 1.5``                     ``phi >= 2.897``
last write word, enable off   ``8 + 3.326 - (phi + 4.136) >= 0.8``               ``phi <= 6.390``
read setup at 32 ns           ``phi + 4.136 + 16 + 5.4 + 1.620 <= 32 - 0.317``   ``phi <= 4.527``
read hold at 32 ns            ``phi + 2.558 + 24 + 2.5 + 1.371 >= 32 + 0.258``   ``phi >= 1.829``
============================= ================================================== ===============

The common window is 2.90 to 4.53 ns, and the PLL can set every step from
3.0 to 4.5 ns inside it. ``phi`` is set to 3.75 ns (PLL settings above), the
step nearest the centre of the window (3.71 ns). That leaves 0.90 ns of
command setup, 0.85 ns of setup for the first write word, 2.65 ns of
command hold, 2.64 ns of hold for the last write word, 0.78 ns of read
setup and 1.92 ns of read hold margin. A capture at 40 ns would need
``phi`` from 9.83 to 12.53 ns, which is the same clock one period later and
therefore the same capture. The command register of ``sdram_ctrl`` is a
cycle ahead of the launch, so the first word is on ``phy_dq_in`` five
cycles after the READ is on the command register. This is the controller's
``READ_LATENCY`` of 5, and it holds only inside the window. At 4.75 ns the
first word misses the read setup at 32 ns by 0.22 ns and the hold at 40
ns, so no read latency works there. At 2.75 ns the first write word misses
its setup by 0.15 ns and the commands miss theirs by 0.10 ns.

The budget holds for reads and writes at the same ``phi``, so no second
capture clock is needed. The DQ turnaround is not budgeted. Every command
closes its row, so a PRECHARGE, an ACTIVE and ``tRCD`` separate the last read
word from the next write word, which leaves more than 10 ns between the part
releasing DQ at ``tHZ`` and the FPGA driving it.

Checking the budget in simulation
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The testbenches run the PHY with zero delay and ``sdram_clk`` at the set
3.75 ns, with every ``clk_sdram`` edge at the I/O cells. ``tb/sdram_model.sv``
adds the I/O cells and the board. It delays its clock by ``CLOCK_DELAY`` and
the other inputs by ``INPUT_DELAY``, checks ``tIS`` and ``tIH`` at the part,
and returns read data ``READ_RETURN_DELAY`` late against a zero-delay part
(clock delay, trace back and input buffer). Read data show as unknown
wherever the input register's setup (0.317 ns) or hold (0.258 ns) would
fail. The defaults are the typical 3.35, 3.62 and 4.85 ns, and
``+sdram_clock_delay=``, ``+sdram_input_delay=`` and
``+sdram_read_return_delay=`` override them. A run at another phase moves
the clock delay by the difference from 3.75 ns and takes the delays that
bind at that edge.

================ ========== ================ ================ ====================== ========
Run              Phase (ns) Clock delay (ns) Input delay (ns) Read return delay (ns) Expected
================ ========== ================ ================ ====================== ========
lower edge       3.00       1.808            3.911            3.179                  pass
upper edge       4.50       4.886            3.337            6.506                  pass
below the window 2.75       1.558            3.911            2.929                  fail
above the window 4.75       5.136            3.337            6.756                  fail
================ ========== ================ ================ ====================== ========

``tests/unit/mem/sdram_phase_window.sh`` runs the SDRAM subsystem test at the
four phases and with read latencies of 4 and 6. With ``--top`` it also runs
the short-frame ``tb_top`` that ``make test-top`` built at both edges and
above the window.

What is not checked
^^^^^^^^^^^^^^^^^^^

The insertion delay and skew of the primary network, the PLL phase error,
the trace lengths, loading, drive strength and signal integrity of the
board are assumed. The hold check computes the budget from the routed
design but cannot see these. Each simulation applies one value per delay.
The edge runs combine the earliest clock with the latest commands and the
latest clock with the latest read data, and other combinations at the same
phase are not run. The SDRAM model delays write data like the commands
and does not model the DQ enable, so the two rows of the enable are checked
by the budget alone. The budget does not credit the tracking of clock and
data outputs on one die, which makes it pessimistic.

Video
~~~~~

``vin_clk`` enters on C2 (``ULC_GPLL0T_IN``) and feeds the UL PLL, whose
``CLKOP`` drives the primary network through the ``DCCA`` ``clk_vin_buffer``
of ``clock_gen``. ``CLKFB`` is taken from that network, so the PLL lines up
the clock at ``CLKFB`` with the clock at its input, and the insertion delay
cancels apart from the skew between the feedback and the I/O cells
(0.3 ns). The branch of the network that leaves it for ``CLKFB`` is not
cancelled, because the I/O cells do not see it, so the network runs ahead
of the pin by the delay of that branch. The SDF gives it no delay, as it
gives none to any branch of the primary network (0 ns on every seed of
``runs/pnr/run10``). The general route from a PLL output to its ``CLKFB``
took 0.586 to 0.696 ns (UR PLL on every seed), and the budget takes the
branch as 0 to 0.7 ns (A). The data pass the ``LVCMOS33`` input and the
``PADDI`` wire to ``IDDRX1F`` cells, whose rising half is used, and reach
them 0.97 to 1.02 ns after their balls. The clock passes the same kind of
input buffer and 0.25 ns of dedicated routing to ``CLKI``. With the
feedback branch, the skew and the PLL phase error (0.3 ns, A) the registers
sample -0.13 to 1.82 ns after the ``vin_clk`` edge at its ball. That leaves
0.55 ns of setup and 0.95 ns of hold margin.

Without the buffer in ``clock_gen``, nextpnr feeds ``CLKFB`` from the PLL's
own output net through general routing, which took 0.586 to 0.696 ns in
``runs/pnr/run8``. The PLL then cancels that route instead of the network,
the registers sample up to 3.08 ns after the pin edge, and the hold margin
was -0.31 ns at the greatest insertion delay.

The video-out data leave from ``ODDRX1F`` cells on ``vout_osc`` with both
halves equal, 2.66 to 3.04 ns after a ``clk_vout`` edge at the I/O cells.
The inverted ``vout_clk`` leaves from an ``ODDRX1F`` with ``D0 = 0`` and
``D1 = 1``, so it rises half a period (6.73 ns) later through the same kind
of cell. With the trace of each pin and the skew between the cells, the
sink sees 4.36 ns of setup and 4.86 ns of hold margin.

RGMII
~~~~~

The PHY is strapped for internal delays (RGMII-ID), so the RXC edge sits in
the middle of the data window. The PHY drives the data 1.2 ns before and
after the edge, and after the skew of the board traces the data are valid
1.0 ns before and after it at the FPGA balls (A). ``rgmii_rxc`` enters on
E13 (``PCLKT1_1``) and reaches the ``IDDRX1F`` cells through a ``DCCA`` and
the primary network. ``rgmii_rxd`` and ``rgmii_rx_ctl`` pass a ``DELAYF``
before their ``IDDRX1F`` cells, whose tap is set by ``RX_DELAY`` (interface
chapter, receive delay). Clock and data pass an ``LVCMOS25`` input buffer
each (0.826 to 0.876 ns). Nothing makes two buffers track, so the budget
takes the clock's buffer at one end of that range and the data's at the
other. The routed delays are the same for all five data pins.

========================================== ==================
Path (nextpnr grade 8, min to max)         Delay
========================================== ==================
``rgmii_rxc`` pad to ``DCCA``              0.550 to 0.574 ns
data pad to ``IDDRX1F`` data, tap 0        0.150 ns
========================================== ==================

With the data delay ``d`` and the clock delay ``c`` from the balls to the
cell, the data are valid from ``-1.0 + d - c`` to ``1.0 + d - c`` around the
sampling edge. The setup margin is ``1.0 - 0.305 - (d - c)`` and the hold
margin ``1.0 - 0.197 + (d - c)``, so ``d - c`` may run from -0.803 to 0.695
ns. The skew of 0.3 ns between the five cells narrows the window that they
share to -0.653 to 0.545 ns, which is 1.198 ns or 47.9 taps.

``c`` is the buffer and the routed delay of the clock, 1.376 to 1.450 ns,
plus the insertion delay of 1.0 to 2.0 ns (A). ``d`` is the buffer and the
routed delay of the data, 0.976 to 1.026 ns, plus one ``DELAYF`` step a
tap. At tap 0 and without the insertion delay, ``d - c`` runs from -0.474
to -0.350 ns, and the five pins of one board differ by up to 0.050 ns. At
the nominal step of 25 ps the shared window holds taps 72.8 to 75.8 over
the whole range of insertion delay. The reset tap of 74 lies inside it with
0.029 ns to the nearer edge (tap 72.8, at 2.0 ns of insertion delay), so
the port receives from the first frame without a hunt on any board whose
insertion delay lies in the assumed range. ``RX_DELAY`` resets to
``0x2000004A``.

The step itself is assumed, and its spread (±5%, A) moves the range of
insertion delay that tap 74 serves:

========== ======================================= ======================
Step (ps)  Insertion delay served by tap 74 (ns)   Reset tap margin (ns)
========== ======================================= ======================
23.75      0.862 to 1.936                          -0.064
25.00      0.955 to 2.029                          0.029
26.25      1.047 to 2.122                          -0.048
========== ======================================= ======================

Tap 74 serves the whole assumed range of insertion delay only for steps
from 24.61 to 25.61 ps, 1.6% below to 2.4% above the nominal step. A board
whose step lies below that range and whose insertion delay is near 2.0 ns,
or whose step lies above it and whose insertion delay is near 1.0 ns,
starts outside the window, by up to 0.064 ns at the ends of the step range. Such a board hunts for the window at power-on, in steps of 4
taps (a twelfth of the shared window), before it receives. No tap avoids
this, because the windows shared over the range of insertion delay at the
two ends of the step range (taps 76.7 to 79.8 at 23.75 ps and 69.4 to 72.2
at 26.25 ps) do not overlap. Tap 74 lies nearest the centre of the window
at the nominal step (74.3) and is kept.

Calibration still earns its place. A fixed tap has to serve the whole
assumed range of insertion delay, which leaves it 0.029 ns at the nominal
step and nothing for the drift of the paths or an error in the assumed
figures. After calibration the tap sits at the centre of the window
measured on the board, to within 2 taps (0.05 ns) with the procedure of the
interface chapter, which steps by 4 taps. The pins of the board differ by
up to 0.050 ns, which narrows that window. With the drift of the clock and
data paths after calibration (±0.15 ns, A) that leaves
(1.198 - 0.050) / 2 - 0.05 - 0.15 = 0.374 ns of setup and of hold margin on
any insertion delay, and 0.371 ns at the greatest step.

E13 is a dedicated clock pin, but the routing graph of nextpnr has no wire
from its pad to the clock entry ``G_JPCLKT11``, which it reaches only
through the site's ``DLLDELD``. nextpnr therefore takes the clock into the
primary network through general routing and a ``PCLKCIB`` entry, and its
router chose that route anew on every seed. In ``runs/pnr/run8`` the route
took 0.550 to 0.574 ns on seeds 1 to 3 and 0.784 to 0.946 ns on seed 4,
where the reset tap would have had to lie between taps 85.7 and 87.2. No
single tap served all four seeds. ``flow/clock_sites.py``, run with
``--pre-place``, places every ``DCCA`` fed from a pad at the site with the
quickest path and locks that path. ``rgmii_rxc`` then reaches a ``DCCA`` on
the top edge behind ``TLQPCLKCIB0`` (``TDCC1`` or ``TDCC8``, as the other
clocks leave them free) in 0.550 to 0.574 ns on every seed. ``make pnr``
gives nextpnr ``flow/lane_bels.py`` and then ``flow/clock_sites.py`` with
``--pre-place`` (``PNR_PRE_PLACE`` in ``mk/pnr.mk``), and nextpnr 0.11.1
runs both in the order given. The route took 0.550 to 0.574 ns on all four
seeds of ``runs/pnr/run10``.

``flow/hold_check.py`` computes these figures for every seed of ``make pnr``
from the routed delays of each pin and the ``DEL_VALUE`` of the bitstream
configuration, at the least, the nominal and the greatest insertion delay
and step, with the window cut to the tap range. It prints the insertion
delays that the reset tap serves at each step and the steps at which it
serves the whole range. It fails when a calibrated margin is negative or
when the reset tap lies outside the window at the nominal step for any
insertion delay of the range. A reset tap outside the window only at the
ends of the step range is reported as a board that hunts at power-on, and
the check does not fail on it.

``rgmii_txd``, ``rgmii_tx_ctl`` and ``rgmii_txc`` leave from ``ODDRX1F``
cells on ``clk_tx``, with ``D0 = 1`` and ``D1 = 0`` for the clock, so TXC is
edge-aligned with its data. The PHY adds the delay, and it takes a skew of
±0.5 ns (A) at its pins. Every pin leaves its ball 2.58 to 2.61 ns after the
``clk_tx`` edge at its cell. With the skew of 0.3 ns between the cells and
a trace mismatch of 0.1 ns (A), data and clock differ by at most 0.434 ns,
which leaves 0.066 ns of margin. The board must therefore match the traces
of the transmit group to within 0.1 ns.

On both sides the rising edge carries data bits 3:0 and the enable (RX_DV or
TX_EN), and the falling edge carries bits 7:4 and the enable XOR the error
bit. ``IDDRX1F`` hands both halves of a byte to ``clk_rx`` at the next rising
edge, so a byte reaches the fabric one cycle after its rising half.

Every RGMII ball sits on the top edge in bank 1, and the Trellis database
gives each of them an I/O logic site with a ``DELAY`` element and the
``IDDRX1_ODDRX1`` mode. It lists E13 as ``PCLKT1_1``. nextpnr packs each
``DELAYF`` with its ``IDDRX1F`` into one I/O logic site on these balls and
promotes ``rgmii_rxc`` to a global clock.

Note that nextpnr writes the same bits for ``DEL_MODE="SCLK_CENTERED"`` as
for ``DEL_MODE="USER_DEFINED"`` with ``DEL_VALUE=0``, because the database
holds only the ``DEL_VALUE`` field, so ``SCLK_CENTERED`` programs tap 0. A
``USER_DEFINED`` value reaches the bitstream as the 7-bit word
``IOLOGICA.DELAY.DEL_VALUE`` or ``IOLOGICB.DELAY.DEL_VALUE`` of each pin
(``1001010`` for 74 taps). The SDF is the same at every tap.

MDIO
~~~~

The MDIO master runs on ``clk_ref`` and divides it by 16 for ``phy_mdc``
(1.5625 MHz, 640 ns with 320 ns high). MDC stays low between transactions.
A transaction is one clause 22 frame of 64 MDC periods: a preamble of 32
ones, start ``01``, opcode ``01`` for a write or ``10`` for a read, the PHY
and register addresses, the turnaround and 16 data bits, most significant
bit first. It takes 1,024 ``clk_ref`` cycles (40.96 µs), and ``MDIO_STATUS``
bit 31 is set for all of them.

The master changes ``phy_mdio`` in the same cycle as it lowers MDC, so the
PHY sees 320 ns of setup and 320 ns of hold around each rising edge at the
registers. This holds at the pins only while ``phy_mdc``, the MDIO output
and its enable pass the same number of registers on the way out. For a
read it releases ``phy_mdio`` from the first turnaround bit to the end of
the frame. It takes each read bit 15 cycles (600 ns) after it raised MDC,
one cycle before the next rising edge. The input passes a two-flop
synchronizer, so the value taken was on the pin 520 ns after the rising
edge. The output register of ``phy_mdc`` and the input register of
``phy_mdio`` in the I/O cells take one cycle more each, which moves this
point to 440 ns after the rising edge at the cells.

``phy_mdc`` leaves from an ``ODDRX1F``, and ``phy_mdio`` from an output and
an enable register, all ``LVCMOS25``. The PHY needs 10 ns of setup and hold
and drives MDIO within 300 ns of a rising MDC (IEEE 802.3, clause 22.3.4).
With the cell, trace and skew figures the PHY sees 309.2 ns of setup and
309.5 ns of hold margin, and the read has 134.6 ns of setup and 203.7 ns of
hold margin.

Hold timing
-----------

``make pnr`` checks hold twice on every seed. nextpnr checks it between
registers of one clock net, with the routing of both clock arcs included, and
fails the run with ``Hold/min time violation for clock ...`` when a path is
too short. A clean run prints no hold line. nextpnr does not check hold
correctly between a clock and a copy of it delayed through logic. In a
planted case it added the logic delay to the setup path and reported no hold
violation, although the capture edge came 5 to 7 ns after the data changed.
It times no pin either.

``flow/hold_check.py`` therefore reads the SDF that nextpnr writes for each
seed (``routed.sdf``). It traces every clock pin back through ``DCCA``
buffers and logic to its pad, PLL output or register, and for every register
input it takes the earliest data from registers on the same source. The hold
slack is the launch clock arrival plus clock to output plus data delay, less
the capture clock arrival and the hold time. It is computed at the min, typ
and max corners of the SDF separately, and the worst slack of each clock is
reported. Pairs on different sources are left to the crossing cells below.

The I/O logic cells enter with the database figures of their mode in place
of nextpnr's placeholders, for example 0.281 ns from clock to output of an
``IDDRX1F`` and 0.364 ns of an input register, against 0.5 ns in the SDF.
nextpnr gives the primary network no delay and therefore no skew between two
sinks of one clock. The check takes the assumed skew of 0.3 ns (A) off every
hold slack, and it fails the run on a slack that is negative after it, on a
line that it cannot parse, on a missing SDF or database and on a design
without any register pair. The check also bounds every path between two
clocks, where clock to output, data and setup at the max corner must stay
below the 8 ns of the crossing section below, and it computes the pin
budgets above.

On the routing of ``runs/pnr/run11`` the worst hold slack on a primary
clock is 0.394 ns, or 0.094 ns after the skew, on seeds 2 to 4, and
0.314 ns (0.014 ns after the skew) on seed 1, at an address input of a
distributed RAM of the tile fetch on ``clk_core``. The four flip-flops of
the ``vin_clk`` activity monitor take the pad clock through their own
``DCCA`` (``vin_monitor_buffer``) and keep 0.488 ns, 0.188 ns after the
skew, on every seed. In ``runs/pnr/run10`` they ran on the pad clock through
general routing and kept only 0.218 ns on seed 4, which failed the check
there by 0.082 ns after the skew, so the allowance was not changed but the
clock was put on a primary network. On ``runs/pnr/run12``, the run of
release 1.1, the worst is 0.017 ns after the skew (``clk_vin``, seed 2),
and the monitor keeps 0.188 to 0.220 ns. On ``runs/pnr/run13``, with the
monitors' ``reset_sync``, the worst is 0.014 ns (``clk_core``, seed 1) and
the nine flip-flops on the monitor clock keep 0.096 to 0.162 ns. ``make hold-cases`` runs nextpnr and the check on
the planted designs of ``tests/cases/hold``, among them every pin of the top
level with its own I/O cells, and ``make pnr-smoke`` runs the whole
place-and-route flow on a small design with both PLLs.

Hold is not checked in the following places:

- a skew of the primary network above the assumed 0.3 ns, because no ECP5
  data-sheet figure for it was found;
- the data inputs of ``ODDRX1F`` cells, the reset inputs of ``IDDRX1F`` and
  ``ODDRX1F`` cells and the ``DELAYF`` controls, where the database has no
  figure and nextpnr's placeholder (hold 0) remains;
- variation between launch and capture within one corner, and a capture on
  a falling edge, which is compared with the launch edge itself.

The pin budgets rest on the assumed figures of the I/O timing table. The
check sees the routed delays and the database figures of every pin, but not
the board, the primary network or the PLL phase error.

Clock crossings
---------------

Every crossing uses a cell from ``rtl/cdc/`` or the receive buffer
``rx_packet_fifo``, whose pointers and counts cross through ``cdc_sync``,
except the controls of the receive delay cells (below). The table lists
them by cell.
Every net that crosses between two clocks must have a routed delay below
8 ns (one period of the fastest clock), so Gray pointers and handshake data
settle within one destination cycle. The bits of a Gray pointer or count
then also differ in delay by less than one period of their source clock,
which a Gray code needs because it changes one bit per source cycle. The
release checks this bound on the routed design. With the routed netlist and
the module of every instance, ``flow/hold_check.py`` also lists each
register input that takes data from another clock under its crossing cell
(the outermost cell of the table that holds it, and the cell of its
register's RTL file) and fails on an input whose register comes from the
RTL of no crossing cell. The ``DELAYF`` controls are the listed exception.
``tools/crossings.py routed`` then checks that each cell of the routed
design is in this table with its clocks and that each cell of the table
crosses somewhere. On every seed of ``runs/pnr/run13`` all 780 such inputs
lie in crossing cells; the check first found the eight divider resets of
the clock monitors outside them (``runs/hold``, crossing inventory).

================== ===================================================== ====================
Cell               Crossing                                              Clocks
================== ===================================================== ====================
``reset_sync``     button into the reference domain                      pin to ``clk_ref``
``reset_sync``     domain reset, one per domain                          ``clk_ref`` to each
``reset_sync``     release of the activity dividers of ``vin_clk`` and   ``clk_ref`` to pad and
                   ``clk_rx`` (clock monitors)                           ``clk_rx``
``cdc_sync``       lock of the UL and UR PLLs                            PLL to ``clk_ref``
``cdc_sync``       activity toggles of ``vin_clk`` (pad clock, divided   pad and ``clk_rx``
                   by 16) and ``clk_rx`` (divided by 16)                 to ``clk_ref``
``cdc_sync``       isolation request and acknowledge, per crossing side  ``clk_ref`` and side
``cdc_sync``       clock present bits of STATUS, and the video-in        ``clk_ref`` to core
                   isolation request, which sets bits 9:8 to 3
``cdc_sync``       SDRAM initialized, and the warm-start flag back       ``clk_sdram`` and
                                                                         ``clk_ref``
``cdc_sync``       ``phy_mdio`` input of the MDIO master                 pin to ``clk_ref``
``cdc_pulse``      video-in reset alone (``FRAMES_INCOMPLETE``)          ``clk_ref`` to core
``cdc_count``      good and bad receive frames for the receive delay     ``clk_rx`` to
                   (hunting and ``RX_TRIAL``), one count each            ``clk_ref``
``cdc_word``       buffer for the next captured frame, 3 while           core to ``clk_vin``
                   ``CAPTURE_FREEZE`` is set
``cdc_word``       frame end (complete, buffer, frame number)            ``clk_vin`` to core
``cdc_word``       input overflow count (``VIN_OVERFLOWS``) and the      ``clk_vin`` to core
                   buffer being captured (``STATUS`` bits 9:8)
``cdc_word``       display snapshot (frame, line, shown, taken)          ``clk_vout`` to core
``cdc_word``       output underflow count (``VOUT_UNDERFLOWS``)          ``clk_vout`` to core
``cdc_word``       newest finished face buffer and its valid flag        core to ``clk_vout``
``cdc_sync``       core reset, so the register crossing skips operations core to ``clk_tx``
``cdc_word``       register request and its result, with a 2-bit tag     ``clk_tx`` and core
``cdc_word``       readout start (kind, buffer, tag) and abort reason    core to ``clk_tx``
``cdc_word``       readout end, releases the pin                         ``clk_tx`` to core
``cdc_word``       request engine commands (lookup, release, commit,     ``clk_tx`` and
                   response sent, ``clk_ref`` registers) and answers     ``clk_ref``
``cdc_word``       ``NET_IP`` in effect, sent again without a pause      ``clk_ref`` to
                                                                         ``clk_tx``
``rx_packet_fifo`` received frames, a byte memory with its write and     ``clk_rx`` and
                   read pointers and frame counts in Gray code through   ``clk_tx``
                   ``cdc_sync``
``cdc_word``       receive drop count (``NET_RX_DROPS``), inside         ``clk_rx`` to
                   ``rx_packet_fifo``, not isolated                      ``clk_tx``
``async_fifo``     trace quarters for the trace readout                  core to ``clk_tx``
``mem_bridge``     video-out read port                                   ``clk_vout``, SDRAM
``mem_bridge``     video-in write port                                   ``clk_vin``, SDRAM
``mem_bridge``     tile read and face write ports                        ``clk_core``, SDRAM
``mem_bridge``     host readout port                                     ``clk_tx``, SDRAM
none               ``LOADN``, ``MOVE`` and ``DIRECTION`` of the five     ``clk_ref`` to the
                   receive ``DELAYF`` cells, whose delayed data are      ``DELAYF`` cells
                   sampled on ``clk_rx``
================== ===================================================== ====================

The ``DELAYF`` controls come from ``clk_ref`` flip-flops of
``rx_delay_control`` and enter cells that have no clock, so they take no
synchronizer and nextpnr does not time them. ``DIRECTION`` is held from four
``clk_ref`` cycles before the falling edge of ``MOVE`` to twelve after it,
and the tap moves at most once in 16 cycles. A frame that is sampled while
the tap moves can be damaged, and the hold time of a trial therefore begins
400 ``clk_ref`` cycles after the last move (interface chapter, receive
delay).

The activity monitor of the video input counts a divider on the pad clock
itself, through a primary clock buffer of its own, not on ``clk_vin``. Each
monitor's divider leaves reset through a ``reset_sync`` on its watched clock,
two edges after the reference reset falls; a stopped clock keeps it in
reset. When the input stops, a PLL output can keep
running on its VCO for a while, so a monitor on ``clk_vin`` could miss a lost
cable.

The register bus, the host readout and the request engine run on
``clk_tx``, which never stops, and only the frame receiver runs on
``clk_rx``. A lost receive clock therefore stops no request that has been
taken.

Event counts
~~~~~~~~~~~~

Frame verdicts can come every two ``clk_rx`` cycles, closer than a pulse
crossing can separate them, so they cross as counts. The source of a
``cdc_count`` counts its events, at most one per source cycle, in a Gray
code register of ``WIDTH`` bits. The destination synchronizes it, passes
it through two more registers, converts it to binary and subtracts the
value it took one cycle earlier. The difference is the number of events in
that destination cycle (``dst_count``), and it can be more than one. No
event is lost or merged as long as the count cannot wrap between two
samples.

A sample takes the events of at most one destination period and one source
period. With ``clk_rx`` at most 125 MHz and ``clk_ref`` at least 25 MHz,
each within 100 ppm, a destination period of 40.004 ns holds at most 5
source periods of 7.999 ns, so one sample takes at most 5 + 2 = 7 events,
even with an event in every ``clk_rx`` cycle. A count of 4 bits holds 15.
``eth_rx`` gives at most one verdict in two cycles, or 4 per sample. The unit test saw at most 5 per destination cycle with an event in
every cycle of a 125 MHz source and a 25 MHz destination (``make
test-cdc-units``).

The isolation of a ``cdc_count`` must keep every event that its source has
taken, so its destination closes on a signal of the source (``held``)
rather than on the request alone.

- The source closes on either request, or while the destination is closed,
  and freezes its count. If it sees a request, it raises ``held``
  ``SETTLE_CYCLES`` later, when the last count has passed the destination's
  pipeline. The settle time
  must cover three destination periods and the skew, which is 128 ns for
  ``clk_ref``, so ``rx_delay_control`` uses 24 cycles of ``clk_rx``
  (192 ns). ``held`` is also high in reset, and it falls once the source
  sees no request.
- ``held`` takes two registers fewer than the count on the destination
  side. A source reset, isolated or not, therefore closes the destination
  before the reset count reaches the subtraction, and no event is added.
- The destination closes on ``held``, at once on its own request, and
  ``DRAIN_CYCLES`` (32 for ``rx_delay_control``) after a source request
  without ``held``, because a stopped source clock never raises it. The
  count of a stopped clock cannot change, so nothing is lost then. At
  125 MHz ``held`` closes the destination about 9 ``clk_ref`` cycles after
  the request, and the limit of 32 cycles waits long enough for a source
  clock down to about 23 MHz.
- A closed destination follows the count without taking events, so its
  last sample always equals the source count when it opens. It opens when
  it sees no request and ``held`` low, and after its own reset only once
  its pipeline has filled. The source counts again when it sees the
  destination open.

Events that reach a closed source or a source in reset are dropped. A
destination reset loses the events that it has not taken yet.

Resets
------

================= ================================================ ============================
Domain            Reset sources                                    Held after power-on or the
                                                                   button
================= ================================================ ============================
``clk_ref``       power-on, button                                 2 cycles
``clk_vin``       button, UR PLL unlocked, UL PLL unlocked,        as ``clk_vout``, and until
                  video-in monitor, soft bit 0                     the UL PLL is locked and the
                                                                   input is active
``clk_vout``      button, UR PLL unlocked, soft bit 1              32 cycles after ``clk_ref``,
                                                                   and 16 after the UR PLL locks
``clk_sdram``     button, UR PLL unlocked, soft bit 2              as ``clk_vout``
``clk_core``      button, UR PLL unlocked, soft bit 3              as ``clk_vout``
``clk_rx``        button, UR PLL unlocked, receive monitor, soft   as ``clk_vout``, and until
                  bit 4                                            ``clk_rx`` is active
``clk_tx``        button, UR PLL unlocked, soft bit 5              as ``clk_vout``
================= ================================================ ============================

A loss of lock of the UR PLL resets every domain but ``clk_ref``. The reset
controller runs on ``clk_ref`` and holds every other domain while the lock
is low. A soft reset or a monitor holds its domain for at least 16
``clk_ref`` cycles. A domain is also reset when a wait for its
acknowledges expires (stopped clocks below), and every domain leaves reset
only once its own clock runs.

Every reset is asserted asynchronously and released synchronously in its own
domain by ``reset_sync``. The reset controller on ``clk_ref`` sequences a
reset of one domain alone as the specification chapter describes. The
isolation covers every crossing whose two sides can be reset apart, which is
every ``mem_bridge``, ``cdc_word``, ``cdc_pulse``, ``cdc_count``,
``async_fifo`` and ``rx_packet_fifo`` but one. The ``cdc_word`` inside
``rx_packet_fifo`` that carries the receive drop count to ``NET_RX_DROPS``
is left out, because a count lost or repeated over a reset costs only the
accuracy of that counter, and its source side would need ``clk_rx`` to
acknowledge. The ``clk_ref`` side of a crossing never asks for isolation,
because ``clk_ref`` is reset together with every other domain.

The button also holds ``phy_rst_n`` low. Power-on and the button reset the
host-port state on ``clk_ref``, which no other reset reaches: the client
entries, ``RX_DELAY`` (to ``0x2000004A``) and ``RX_TRIAL``, ``NET_IP``,
``PHY_CONTROL``, the MDIO master and ``ISO_TIMEOUTS``.

Isolation
~~~~~~~~~

The controller drives one isolation request per domain, numbered as the bits
of ``SOFT_RESET``. A request rises when the sequence of its domain starts and
falls once the domain has left reset. Every crossing takes the requests of
both of its domains. Each of its sides closes on either request in its own
clock and acknowledges the request of the far domain once it is closed. A
side that leaves its own reset starts closed, and it opens only when both
requests are low.

================= ======================================= =======================================
Side              While closed                            When it opens
================= ======================================= =======================================
``cdc_word``      takes no word and drops its request     loads a word once the destination has
source                                                    seen the request low
``cdc_word``      takes no word, keeps its last word and  takes a request that it has not
destination       freezes its acknowledge                 acknowledged
``cdc_pulse``     holds the toggle and keeps one pending  sends the pending event once the
source            event                                   destination is open
``cdc_pulse``     follows the toggle without a pulse      pulses on every toggle change
destination
``cdc_count``     freezes the count, drops events and     counts once the destination is open
source            raises ``held`` after the settle time
``cdc_count``     follows the count without taking        takes every change of the count,
destination       events, closes only on ``held``, its    opens once ``held`` is low
                  own request or the drain limit
``mem_bridge``    as the microarchitecture chapter        both FIFOs empty
                  describes
================= ======================================= =======================================

So a live side never samples a value from a side in reset, and a
``cdc_pulse`` or ``cdc_count`` never adds an event. A ``cdc_count`` also
loses no event that its source took before closing (event counts above). Each counter and buffer value crosses
through a ``value_publisher``, which sends the current value again after
every transfer, so the live side learns the new value within one handshake
of the reopening. The frame report is an event. A report still in flight
when either side closes can be lost, but it is never taken twice. Events
that reach a closed ``cdc_pulse`` source are sent as one.

The controller brings every acknowledge into ``clk_ref`` through one
``cdc_sync`` each and asserts the reset once all acknowledges of the domain
are high. An acknowledge also counts as given while its driving domain is in
reset or waiting to leave it, because that side is then closed. Before a
sequence starts, every acknowledge of the domain must be low again, so that
no acknowledge of the last sequence can pass the isolation step.

====================== ====== ==========================================================
Port or parameter      Dir    Meaning
====================== ====== ==========================================================
``iso_req[5:0]``       out    domain ``d`` is about to be reset or has not left reset
``iso_ack[ACKS-1:0]``  in     one per crossing side, high when the side is closed
                              towards the domain that the acknowledge answers for
``iso_timeouts[7:0]``  out    expiries of the isolation wait, saturating
``ISOLATE_CYCLES``     param  isolation time-out, 4,096 reference cycles
``ACK_RESET``          param  per acknowledge, 3 bits, the domain that it answers for
``ACK_LIVE``           param  per acknowledge, 3 bits, the domain whose clock drives
                              it, 6 for ``clk_ref`` and the host port
====================== ====== ==========================================================

A crossing from domain ``S`` to domain ``D`` gives two acknowledges. The one
driven by ``D`` answers ``S``, and the one driven by ``S`` answers ``D``. The
host port gives one acknowledge per domain (``iso_ack[5:0]`` of the host
port). The controller cannot tell which host clock drives it, so the host
port must raise it itself while its own side of a crossing is in reset.

Stopped clocks
~~~~~~~~~~~~~~

A live side whose clock has stopped cannot acknowledge. ``vout_osc`` has no
monitor, and a PLL output can stop before its loss of lock is seen.
Therefore the controller times every wait for acknowledges, for the rise
before a reset and for the fall before the next sequence, against 4,096
reference cycles (163.84 us). The longest wait of a running side is far
shorter. The SDRAM side of a bridge finishes at most two granted commands of
64 pieces, 2 x (8 x 64 + 7) cycles or 8.3 us, and the request engine
finishes its request and sends the response within 32 x 2.05 us plus one
frame, about 78 us.

At the first expiry, every domain whose side has not answered is reset as
well, through its own isolation step. Its reset is asserted without its
clock and holds until the clock runs again, and its crossings stay closed on
the far side meanwhile. Once that domain is in reset, its acknowledges count
as given, and the waiting sequence goes on. When the clock returns, the
domain leaves reset with its crossings empty. For example, with ``vout_osc``
stopped a core reset ends about 165 us after its request, and the output
starts again with a background frame when the clock returns.

The wait for the acknowledges to fall before a sequence makes no exception
for a domain in reset, and it needs none. Every crossing cell clears its
acknowledges in its own reset, which is asserted without a clock, so a
domain held in reset leaves no acknowledge high. A second core reset while
``vout_osc`` is still stopped therefore starts at once, without an expiry,
and the video-out domain stays in reset. An acknowledge left high by a clock
that stopped outside a reset does hold the next sequence back. At the first
expiry its domain is reset as above, the acknowledge falls, and the
sequence starts after that one expiry. The ``reset_control`` unit test runs
both cases.

A second expiry ends the wait without the acknowledge. This happens only
when the silent side cannot be reset on its own, which is the case for the
host port. That crossing is then reset without isolation, so a second expiry
is a fault to look into.

Every expiry adds one to ``iso_timeouts``, which you read as
``ISO_TIMEOUTS`` (interface chapter). The count saturates at 255, and only
power-on and the button clear it.
