Specification
=============

davit-proto turns a stitched equirectangular video source into six cube-map
faces on one LFE5U-85F-8BG554. Every input frame is captured into SDRAM. Every
third complete source frame starts a job, in which four mapping lanes compute
the six padded faces and the face packer writes them back to SDRAM. The video
output shows the newest finished set of faces as a 3x2 layout in a
free-running 1080p30 raster. A gigabit RGMII port gives you register access
over UDP and returns trace samples and frame readouts as one tagged word
stream.

This chapter gives the rules of operation and derives the main sizes and
margins. Pins, registers, packet formats and the outcome of colliding
requests are in the interface chapter. The arithmetic of the lanes is in the
datapath arithmetic chapter, and the unit interfaces and the SDRAM memory map
are in the microarchitecture chapter. The board chapter gives the pin and
bank plan and the bring-up of a board.

Units
-----

Sizes are given in pixels, lines, 32-bit words (two pixels of 4:2:2) and
bytes. A source pixel takes 2 B. MB/s means 10^6 bytes per second.

================= ===== ============================ ==== ===========
Unit              Count Clock                        EBRs Multipliers
================= ===== ============================ ==== ===========
``map_lane``      4     core                         0    14
``texel_cache``   4     core                         18   0
``aniso_filter``  4     core                         0    9
``tile_fetch``    1     core                         20   0
``face_packer``   1     core                         16   0
``trace_capture`` 1     core                         16   0
SDRAM bridges     5     SDRAM and client             9    0
``vin_capture``   1     video in                     1    0
``vout_raster``   1     video out                    4    0
``host_port``     1     RGMII RX, TX and ``clk_ref`` 5    0
================= ===== ============================ ==== ===========

The EBR and multiplier columns count one instance of the unit, except for
the SDRAM bridges, whose row gives the five together. An EBR is a
``DP16KD`` of 512 x 36 bits. The design takes 143 EBRs of 208 (69%) and 92
multipliers of 156 (59%). These are the counts of the netlist that ``make
synth`` writes (``build/synth/davit_top.stat.txt``) and of the placed design
of runs/pnr/run11. The equi-angular change added one multiplier per lane to
the 88 of release 1.0. Every EBR belongs to one of these groups:

================================================== ========= ==== =====
EBR group                                          Instances Each Total
================================================== ========= ==== =====
L1 data banks, 16 x 2,048 x 9 (``texel_cache``)    4         16   64
L1 tags, 2 x 512 x 36 (``texel_cache``)            4         2    8
L2 tile buffer, 20 x 1,024 x 18 (``tile_fetch``)   1         20   20
block-row buffers (``face_packer``)                1         16   16
trace memory, 16 x 2,048 x 9 (``trace_capture``)   1         16   16
video-out read FIFO, 1,024 x 33 (video-out bridge) 1         2    2
video-in write FIFO, 1,024 x 32 (video-in bridge)  1         2    2
tile read FIFO, 512 x 65 (tile bridge)             1         2    2
face write FIFO, 512 x 64 (face bridge)            1         2    2
host read FIFO, 512 x 33 (host bridge)             1         1    1
line FIFO, 512 x 32 (``vin_capture``)              1         1    1
line buffer, 2,048 x 32 (``vout_raster``)          1         4    4
receive FIFO, 2,048 x 8 (``host_port``)            1         1    1
request buffer, 512 x 8 (``host_port``)            1         1    1
response RAM, 2,048 x 8 (``host_port``)            1         1    1
datagram buffers, 2 x 2,048 x 8 (``host_port``)    1         2    2
all                                                               143
================================================== ========= ==== =====

The architecture plan budgeted 146 EBRs and 96 multipliers, and the RTL
differs from it in five places. The filter queue of ``aniso_filter`` is
held in flip-flops and uses none of its 2 EBRs per lane. The video-in bridge
is 1,024 words deep, twice the depth derived under FIFO depths, and takes 2
EBRs. The video line buffers (5 EBRs) were not in the plan. The host port
needs 5 EBRs of its 6. Each lane needs 23 multipliers of the planned 24.
``map_lane`` takes 14, 13 in the stages that the floorplan puts in
multiplier row 34 and one in the tangent evaluator of the direction
generator in row 10, and the filter takes 9. The per-row budget is in the floorplan chapter.

``make test-synth`` fails when the multipliers of the unit table, the EBR
groups or the row tables of the floorplan chapter no longer add up to the
counts of the netlist.

The SDRAM bridges take 9 EBRs against 16 in the requirement's estimate for
the SDRAM controller row, and 7 of those are not allocated. ``job_control``,
the register file and the clock-crossing cells outside the bridges use no
EBR.

Clocks
------

=============== ========== ===================================================
Clock           Frequency  Source
=============== ========== ===================================================
``clk_vin``     74.25 MHz  ``vin_clk`` through the UL PLL, stops with the cable
``clk_vout``    74.25 MHz  ``vout_osc``, own oscillator, drifts against the input
``clk_ref``     25 MHz     board oscillator
``clk_sdram``   125 MHz    UR PLL from ``clk_ref``
``clk_core``    50 MHz     UR PLL from ``clk_ref``
control clock   25 MHz     ``clk_core`` divided by two (a phase enable in the FPGA)
``clk_rx``      125 MHz    ``rgmii_rxc``, stops with the cable
``clk_tx``      125 MHz    UR PLL from ``clk_ref``
=============== ========== ===================================================

All domains are asynchronous to each other. Entry pins, PLL settings, every
crossing and the I/O timing budgets are in the clock chapter.

Rates
-----

=================== ================================== ===========
Traffic             Derivation                         Rate
=================== ================================== ===========
input writes        1920 x 960 x 2 B x 30/s            110.6 MB/s
output reads        6 x 496 x 496 x 2 B x 30/s         88.6 MB/s
job traffic         (2 x 3,686,400 + 2,952,192) B x 10 103.2 MB/s
host readout        capped                             45.0 MB/s
total                                                  347.4 MB/s
=================== ================================== ===========

The requirement's 350 MB/s is 70% of the 500 MB/s peak of a 32-bit bus at
125 MHz. Whether the traffic fits is shown in SDRAM cycles below.

Source and face layout
----------------------

A source buffer holds one 1920x960 frame in tiles of 16x16 pixels. A tile is
8 words wide and 16 rows high (128 words, 512 B) and lies inside one SDRAM
page, so one tile is one read command of 16 pieces. Four tiles fill a page.
The tiles of a tile row follow each other in memory, and the tile rows
follow each other. The address rule is under memory map in the
microarchitecture chapter. One source line of 960 words crosses 120 tiles and
30 pages, and the part of it in one page is four 8-word pieces at a stride of
128 words.

A face buffer holds the six padded faces of one job, 496x496 pixels each, in
raster order, face 0 first. A face line is 248 words. Because 248 does not
divide 512, 30 of every 64 face lines cross a page boundary, and such a line
is written or read as two commands.

The output shows all six padded faces, so the layout is 1488x992 pixels,
centred in the 1920x1080 active area with 216 pixels at each side and 44
lines above and below. Faces 0 to 2 form the top row and faces 3 to 5 the
bottom row. The pixel positions are given in the interface chapter.

Jobs and frame buffers
----------------------

Capture counts complete source frames from the core reset on, also while
``JOB_ENABLE`` is clear. Every third complete frame of that count is a
trigger if ``JOB_ENABLE`` is set when its report arrives. A trigger starts a job at once when no
job is running. Otherwise the job is pending, and a trigger that finds a job
already pending is dropped and counted in ``TRIGGER_DROPS``. At most one job
runs and at most one is pending.

A job holds its source buffer from its trigger to its end. It copies the job
registers at its start, renders faces 0 to 5, and is finished when the last
face line has been written to SDRAM (``wr_done`` of its last command). Its
face buffer then becomes the newest finished buffer.

Face buffers
~~~~~~~~~~~~

A job always writes the face buffer that is not the newest finished one
(F0 when none is finished). What the previous job did does not matter, so
the buffer of an aborted job is never shown, and the next job writes the
same buffer again.

The output takes the newest finished buffer at each ``vout_vsync`` and shows
it for the whole frame. Until a buffer is finished it shows the background.

Write gating
~~~~~~~~~~~~

The job can start while the output still shows the buffer it writes, because
the output switches only at its next VSYNC. The packer therefore writes a
block row (16 face lines) of target buffer ``X`` only when the latest display
snapshot allows it:

* the output neither shows ``X`` nor has taken ``X`` for its next frame, or
* the output shows ``X``, has already taken another buffer for its next
  VSYNC, and its display line has passed the last line of that block row in
  the current frame.

The snapshot is older than the true scan position and the output reads SDRAM
ahead of its display line, so both conditions err on the safe side. After a
video-out reset the output shows one background frame first, and until its
first snapshot arrives the core assumes that the output shows no buffer and
has taken the newest finished one.

The wait is longest when a job starts just after the output has chosen ``X``
for its frame. The first block row of face 0 ends on active line 59, 101
lines or 2.99 ms after the start of VSYNC, and the last line of the top
layout row is passed 581 lines or 17.2 ms after it. A job at the full-window
pace (about 0.54 ms per block row) waits at most about 3.05 ms for its first
block row, including a snapshot age of one line, and never again, because the
scan moves 16 lines in 0.47 ms. A faster job is held to the scan pace during
face 0, which costs only time that it had to spare. Faces 1 and 2 start at
the top of rows that the scan has already passed, and faces 3 to 5 are
written after the output has switched away. ``SCAN_WAIT`` counts the wait.

Source buffers
~~~~~~~~~~~~~~

Capture writes a new frame into the oldest source buffer that is neither
held by the running or pending job nor pinned by a readout. A buffer's age
counts from the report of the last frame written into it, complete or not,
and a buffer that was never written since the core reset is older than every
written one. The choice is made at ``vin_vsync`` before the report of the
frame that it ends is taken, so the frame after an incomplete one usually
goes into the same buffer. Capture never overwrites a complete frame while a
buffer that is neither held nor pinned holds an older complete frame. A buffer becomes
complete when its frame is complete, and the newest complete buffer is the
one a trigger gives to the job. When every buffer other than the held ones is
pinned, capture takes the pinned buffer and the readout is aborted. Capture
never waits.

``CAPTURE_FREEZE`` stops capture at the next ``vin_vsync`` after the current
frame is finished, which leaves every source buffer stable. Clearing it
restarts capture at the next ``vin_vsync``.

Host readout
~~~~~~~~~~~~

A readout pins its buffer until its end or abort word has been sent. In
normal operation a face readout is queued until the next job finishes and
then reads that job's buffer, and a source readout reads the source buffer of
the next job, pinned from its trigger. When no job can run (no job is running
or pending, and the input is lost, capture is frozen or ``JOB_ENABLE`` is
clear), a face readout starts at once from the newest finished face buffer
and a source readout from the newest complete source buffer.

A producer never waits for a readout. The job that needs a pinned face
buffer, or capture when it needs a pinned source buffer, takes it and the
readout ends with an abort word.

A face readout of 2,952,192 B takes 65.6 ms at 45 MB/s. Because a job never
writes the newest finished buffer, the pinned buffer is next written by the
second job after the one that finished it. When jobs keep up with the
triggers, that job starts 200 ms after the trigger of the finished one, which
leaves the readout at least 100 ms. It is aborted only when jobs run back to
back.

A source readout of 3,686,400 B takes 81.9 ms at 45 MB/s. The port is last
in the arbiter, so a readout slows to about 24 MB/s while a job runs
(runs/r4-full). Capture can need its buffer
only after the job that held it has ended while the other two buffers are
held by a running and a pending job. That happens no earlier than the second
trigger after its own, 200 ms later, so a source readout completes unless the
host port is slowed.

Host requests
~~~~~~~~~~~~~

The host port keeps the key (sequence number and body CRC) and the response
of the last executed request of each of four clients, where a client is a
source address and UDP port. A resend that matches its client's entry gets
the stored response and is not executed again. A request from a fifth client
is refused with status 2 until a client frees its entry with a release
request. The formats and the full rule are in the interface chapter.

The response RAM holds two slots per entry and sits on ``clk_tx``, and the
keys sit on ``clk_ref``. A new response is written into the slot that the
key does not name. When it is complete, the sequence number, the body CRC
and the valid slot change together in one ``clk_ref`` cycle, and only then is
the response sent. A reset of ``clk_tx`` at any point leaves the old response
or the new one, never a mix.

A write to ``SOFT_RESET`` is decoded by the host port, and the operations
after it in the same request are not executed. Its mask is armed on
``clk_ref`` in the same cycle as the entry, together with the slot that holds
the response. The pulse to the reset controller fires when the transmitter
reports that a response from that slot has left. This is normally the first
response, and otherwise the repeat that answers a resend. A new response or a
release of that entry drops a mask that has not fired, and so does a later
soft reset. A write to ``NET_IP`` is armed in the same way, and it takes
effect when the armed response has left or when the arm is dropped.

Before a reset of the transmit domain alone, the request engine takes no new
request. It finishes the request it holds, stores its entry, waits until the
response has left and then acknowledges the isolation request. This takes
at most 32 operations of 2.05 us each and one frame behind a stream datagram,
well inside the 164 us that the reset controller waits. A soft reset
therefore never cuts a request half way. A loss of lock of the UR PLL resets
``clk_tx`` without isolation. A request cut by it may have executed part of
its operations without storing a response, and its resend executes it
again. That reset also clears the core and its registers.

Lost input
----------

A clock-activity monitor on ``clk_ref`` watches the pad clock ``vin_clk``
and the lock of the UL PLL. When the clock stops, the video-in domain is
isolated and reset, the partial frame is discarded and counted in
``FRAMES_INCOMPLETE``, and its buffer is not complete. Every reset of the
video-in domain alone, by a lost clock or by ``SOFT_RESET``, counts one
incomplete frame, also when it comes in vertical blanking, because the
capture logic keeps no state across its own reset. The job, the output
and the host port go on. STATUS bit 6 is clear while the clock is absent.

When the clock returns, the monitor waits for PLL lock and for 1,024 toggles
of the watched clock divided by 16, which is 8,192 cycles of that clock
(110 us of ``vin_clk``). It then releases the reset, and capture starts with
the next ``vin_vsync``. With an assumed PLL lock time of 15 ms, capture starts
at most 48.4 ms (15 + 0.11 + 33.33 ms, less than two frames) after the clock
returns, and the first complete frame follows one frame later. The RGMII
receive clock is watched in the same way, without a PLL, and its wait is
65.5 us. A request that arrives before the receive domain leaves reset is
lost. A request sent 55 us after ``rgmii_rxc`` returns is lost, and the
first request answered is one sent 64 to 68 us after the return, depending
on the phase of the monitor's divider.

Resets
------

Each domain has its own reset synchronizer. The button and power-on reset
every domain, and a loss of lock of the UR PLL every domain but ``clk_ref``.
A soft reset (``SOFT_RESET``) or a lost clock resets one domain
alone in this order:

#. The reset controller on ``clk_ref`` raises the isolation request of every
   crossing of the domain (bridges, handshakes and FIFOs), towards the live
   side.
#. Each live side closes synchronously in its own clock. It stops accepting
   transfers, ends every outstanding one with an abort status and
   acknowledges. A side whose clock has stopped cannot acknowledge, so after
   the time-out of the clock chapter its own domain is reset as well. Every
   expiry of the time-out counts in ``ISO_TIMEOUTS``.
#. After every acknowledge has been seen, the controller asserts the domain
   reset for at least 16 reference cycles and until the domain clock runs.
#. The reset is released, and the isolation requests are dropped after the
   domain has left reset. The crossings open with both halves empty, and
   every crossing that carries a value sends it again.

No port accepts a transfer while the logic behind it is in reset, and no
live side takes a value or an event from a domain in reset. A stopped
``vout_osc`` delays the first reset of the core or the SDRAM after it stops
by the isolation time-out and holds the video-out domain in reset until the
clock returns. Later resets while it stays stopped are not delayed. The output then
starts again with a background frame.

================= ==============================================================
Domain reset      Effect
================= ==============================================================
video in          Capture stops and the partial frame is discarded and counted.
                  Capture starts again with the first ``vin_vsync`` after the
                  reset. Jobs, output and host port go on.
video out         The raster restarts at the top of a frame and its FIFO is
                  emptied. The first frame after the reset is background, and
                  the newest finished buffer is shown from the second frame.
SDRAM             Every port's outstanding commands end with ``abort``. The
                  running job aborts (``JOB_ABORTS``) and its buffer is not
                  finished. The pending job stays pending and starts as soon
                  as the aborted job has ended. The frame being
                  captured is incomplete. A readout ends with reason 2. The
                  output shows background for the rest of its frame. The
                  controller runs its initialization again. Finished face
                  buffers and complete source buffers stay valid, because the
                  reset lasts microseconds and the SDRAM keeps its data for
                  its 64 ms refresh period.
core              The register file returns to its reset values and the
                  counters clear. The running and pending jobs are dropped and
                  every source and face buffer is released, so no face buffer
                  is finished and the output shows background from its next
                  VSYNC until a job finishes. A readout ends with reason 5.
                  Capture goes on, and the trigger count starts from zero.
                  A frame cut by an SDRAM reset in the same ``SOFT_RESET``
                  write is counted in ``FRAMES_INCOMPLETE`` after the
                  counters clear.
RGMII receive     A frame being received is dropped. A request already taken
                  is executed and answered. The client entries, ``RX_DELAY``
                  and ``RX_TRIAL`` survive.
RGMII transmit    A frame being sent is cut short. A running readout ends with
                  reason 4, sent as the first word after the reset. The client
                  entries survive, so a resend fetches the lost response.
reference         Only power-on and the button reset ``clk_ref``, and they
                  reset every other domain with it. The client entries,
                  ``RX_DELAY``, ``RX_TRIAL``, ``NET_IP``, the MDIO master,
                  ``PHY_CONTROL`` and ``ISO_TIMEOUTS`` return to their reset
                  values.
================= ==============================================================

The top level holds ``warm_start`` high once the SDRAM has been initialized
after the last reset of ``clk_ref``, so after a reset of the SDRAM domain
alone the controller skips the power-up pause and issues PRECHARGE ALL, two
AUTO REFRESH and LOAD MODE REGISTER at once, before an open row can exceed
tRAS or a refresh falls due. The flag is cleared by the reset of ``clk_ref``
and holds no value from power-up, so power-on and the button always give the
full initialization with its pause, whatever state the flip-flops power up
in. A loss of lock of the UR PLL keeps the flag.

The button leaves open the row that was open when it was pressed. The
controller is held in reset with CKE high and NOP on the command pins, so
the row stays open for the press and then for the 200 us pause, longer than
tRAS max (120 us, assumed). No refresh is issued in that time either. This
is outside the part's figures, but no data is lost that the design still
uses: the button also resets the core, which releases every source and face
buffer, and every buffer is written again before it is read.

A write to ``SOFT_RESET`` is answered first. The pulse fires after the
transmitter reports that the response has left, and a resend of the request
is a repeat, so the pulse fires once. A soft reset of the transmit domain
therefore never cuts its own response.

SDRAM budget
------------

The SDRAM pins are timed against one clock. DQ is captured on ``clk_sdram``
in the I/O cell, and the adjustable phase is on the forwarded clock
``sdram_clk``, an ``ODDRX1F`` with constant data on ``clk_sdram_fwd``, which
is a phase-shifted output of the UR PLL. Reads and writes are budgeted at
that one phase (3.75 ns, clock chapter), and read data reach the controller
five cycles after the read command.

The controller opens a row per command, issues one 8-word burst per piece and
closes the row with the last burst. Commands do not overlap. This is the
simplest controller, and the budget holds for it, so a controller that
overlaps activations with data only gains margin.

The part is the IS42S32160B, a 3.3 V 16M x 32 SDR SDRAM, at the -7 speed
grade (143 MHz at CAS latency 3). The design runs it at 125 MHz with CAS
latency 3 and sequential bursts of 8 words. The table below gives every
figure of the part that the design and its testbenches use, and the clock
chapter and the SDRAM model take theirs from it. Each cycle count is the
figure divided by the 8 ns clock period and rounded up to whole cycles, and
``sdram_ctrl`` uses exactly these counts. The refresh interval is a maximum,
so its count is rounded down instead, to 960 cycles (7.68 us) against 976.

========================= ================ ====== =========================================
Figure (IS42S32160B, -7)  Value            Cycles Use
========================= ================ ====== =========================================
tCK at CAS latency 3, min 7.0 ns           1      the 8 ns clock
tAC at CAS latency 3, max 5.4 ns                  read capture (clock chapter)
tCK, tAC at CAS latency 2 10, 6.5 ns              not used
refresh                   8,192 in 64 ms   960    one AUTO REFRESH per interval
tRCD                      21 ns (A)        3      activate to read or write
tRP                       21 ns (A)        3      precharge to activate or refresh
tRAS                      42 ns (A)        6      activate to precharge
tRAS, max                 120 us (A)              a row stays open for at most 4.2 us
tRC                       63 ns (A)        8      activate to activate
tRFC                      63 ns (A)        8      refresh to any command
tRRD                      14 ns (A)        2      met, one bank is open at a time
tWR (tDPL)                14 ns (A)        2      last write data to precharge
tMRD                      2 clocks (A)     2      mode load to any command
tOH                       2.5 ns (A)              read capture (clock chapter)
tIS, tIH                  1.5, 0.8 ns (A)         commands and write data (clock chapter)
tHZ at CAS latency 3, max 5.4 ns (A)              DQ turnaround (clock chapter)
power-up pause            100 us (A)       25,000 then PRECHARGE ALL, 2 AUTO REFRESH
                                                  (A) and the mode load
========================= ================ ====== =========================================

tCK, tAC and the refresh count come from the data sheet of the part
(IS42S32160B, IS45S32160B 16M x 32 512Mb Synchronous DRAM), tables Key
Timing Parameters (-7 column) and Address Table (commercial and industrial
grades). Its AC characteristics table could not be read, so the figures
marked (A) are assumed. The row timings, tWR, tOH, tIS, tIH and tHZ are those
of a 3.3 V 512 Mb part of the same speed grade in another organization
(Alliance Memory AS4C32M16SB data sheet, table 16, -7 column). tMRD is
assumed, and the power-up pause and its two refreshes follow the Micron
128Mb SDRAM data sheet (note 6 of the AC tables). The controller waits
200 us, twice that pause, so a part that asks for 200 us is covered too.

Replace the assumed figures with those of the IS42S32160B before the board
is built, and derive the counts again. tRFC needs the most care, because it
differs most between parts of this size. The 1.8 V ISSI part of this
organization asks for 110 ns (IS42VM32160D data sheet, table 12), which
would take 14 cycles.

Counted from one activate to the next, a read command of ``n`` pieces takes
``8n + 6`` cycles: tRCD (3 cycles), 8 cycles per burst, and tRP (3 cycles)
after a PRECHARGE that is issued two cycles before the last data word, so
the CAS latency costs nothing more. A write command takes ``8n + 7`` cycles:
tRCD, 8 cycles per burst, one cycle more so that tWR (2 cycles) has passed
since the last data word, and tRP. A lone burst therefore costs 14 cycles to
read and 15 to write, and the cost per burst falls toward 8 cycles as a
command grows. tRC (8 cycles) never binds, because the shortest command
takes 14. The read-to-write turnaround is covered, because a write can start
only after its own activate and tRCD. Every row is closed between commands,
so a refresh needs no PRECHARGE and takes tRFC, 8 cycles.

The refresh interval runs freely from the end of initialization, and
neither a refresh nor a command restarts it. At the end of every interval
of 960 cycles ``sdram_ctrl`` adds one to a count of owed refreshes (at most
7). While that count is not zero the controller accepts no new command, and
it issues AUTO REFRESH as soon as the command in progress has closed its row
and tRP and tRC have passed. Each refresh takes one from the count. A
refresh therefore waits for at most one command, whose longest form takes
519 cycles including its tRP (FIFO depths below), and the waits do not add
up, because the next interval ends 960 cycles after the last one ended, not
after the refresh. No command is longer than an interval, so at most one
refresh is owed at a time. The 8,192nd refresh after initialization is
issued at most 8,192 x 960 + 520 cycles after it, 62.92 ms, inside the
64 ms of the part whatever the traffic. A timer restarted at each refresh would instead
exceed 64 ms once the average wait exceeded 16.6 cycles. A reset of the
SDRAM domain restarts the interval, and the controller issues two AUTO
REFRESH right after it (resets above).

=============== ============================= ======== ============ ========== ===== ========== =====
Port            Command                       Cycles   Cycles/burst Commands/s Share Efficiency MB/s
=============== ============================= ======== ============ ========== ===== ========== =====
video in        write, 4 pieces at stride 128 39       9.75         864,000    27.0% 82%        110.6
video out       read, face line, 31 pieces    248 + 6c 8.28         131,130    18.3% 97%        88.6
tile read       read, one tile, 16 pieces     134      8.38         144,000    15.4% 96%        73.7
face write      write, face line, 31 pieces   248 + 7c 8.33         43,710     6.1%  96%        29.5
host readout    read, 32 pieces               262      8.19         43,945     9.2%  98%        45.0
refresh                                       8                     130,208    0.8%
total                                                                          76.9%            347.4
=============== ============================= ======== ============ ========== ===== ========== =====

``c`` is the number of commands of a face line, 1.47 on average (30 of 64
lines split). The video-in row writes 30 commands per line for 28,800 lines
per second. The tile row counts two source reads per job (14,400 tiles). The
face and output rows count 2,976 face lines per job and per output frame.
Efficiency is the share of a command's cycles that carry data, 8 over the
cycles per burst. Refresh costs 8 cycles every 960, 0.8% of the bus.

The traffic of the requirement needs 76.9% of the SDRAM cycles, so 350 MB/s
holds with the host at 45 MB/s, and 23.1% of the cycles are spare. A job
needs 2.70 M cycles per 100 ms, and 6.73 M cycles are left after the video
ports and refresh, so the SDRAM alone would let a job finish in 40 ms. Each
further source read per job costs 7.7% of the bus, so the spare cycles would
carry close to three more with the host at 45 MB/s. The lanes, not the SDRAM,
set the job time.

Inside an active line the video ports need 1,170 cycles (video in) and at
most 780 cycles (video out) of the 3,704 cycles of a line, 52.6% together.

FIFO depths
-----------

The arbiter serves, in this order: refresh when due, the real-time ports
(video in, video out) that have crossed their watermark, in turn, then the
core ports and the real-time ports below their watermark in round robin,
and last the host port through its 45 MB/s token bucket. A granted command
is never preempted.

A promoted real-time port therefore waits at most for the longest command in
progress, one refresh (8 cycles) and one command of the other real-time
port. The bridges accept up to 64 pieces, so the longest command is a
64-piece write of 519 cycles, even though no port plans more than 32.

========= ========== ============= ============== ========== ============ =====
Port      Client     Worst wait    Words in wait  Watermark  Depth        EBRs
========= ========== ============= ============== ========== ============ =====
video out 37.1 Mw/s  566 cy, 4.5us 168            384 words  1,024 words  2
video in  37.1 Mw/s  781 cy, 6.2us 232            128 words  1,024 words  2
========= ========== ============= ============== ========== ============ =====

The video-out port requests a face-line command when the FIFO has room for
it (up to 248 words) and is promoted when fewer than 384 words remain. In the
worst wait, plus 6 cycles of read latency and the crossing, about 173 words
are taken, so the FIFO never runs dry. Reads for a frame start only after the
VSYNC that fixes its buffer, and the 85 lines before the layout are ample to
fill the FIFO.

The video-in port requests a command when 32 words of a line are ready and is
promoted at 128 words. After the worst wait it holds at most about 368
words, so 512 words would do, and the bridge has 1,024. The line FIFO of
``vin_capture`` (512 words, 1 EBR) feeds the bridge. When it is full the
frame is discarded (``VIN_OVERFLOWS``), and the source is never stalled.

The tile-read bridge (64 bits x 512, 2 EBRs) holds eight tiles, and the face
write bridge (64 bits x 512, 2 EBRs) four face lines. The host bridge
(32 bits x 512, 1 EBR) holds two host commands. These ports are not real time
and their depth only sets how many commands can be in flight.

Job window
----------

A trigger comes every third input frame, 100 ms apart, and the core has
5,000,000 cycles in that time. A job renders 6 x 496 x 496 = 1,476,096
pixels, 369,024 per lane, so each lane has 13.55 cycles per pixel, including
miss stalls and the scan wait.

The tap count follows the footprint (datapath arithmetic chapter). Over the
six padded faces the rule gives 2 taps on the side faces and 2.69 taps on the
top and bottom faces, 2.23 taps per pixel on average. A tap makes 1.2 tag
lookups on average, because its quad crosses a tile column in 1 of 8 cases
and a tile row in 1 of 16. The tag pipeline takes one lookup per cycle, so a
lane with no miss needs about 2.7 cycles per pixel, and about 10.9 cycles per
pixel (4.0 M cycles per lane and job) remain for miss stalls and the scan
wait (at most 0.15 M).

The fill bus carries one tile (64 beats) in 64 cycles, so it can deliver at
most 78,125 tile fills per job, or 19,500 per lane when no fill is shared.
The per-lane miss counts of the model must stay below this bound with margin
for the job to finish within 100 ms. A job that runs longer leaves the next
trigger pending, and a further trigger is dropped.

The L2 saves tile reads only while the four lanes work on neighbouring
blocks. In the tile study the model gives 1.55 source reads per job with the
lanes in step, 1.73 with 1,000 lookups of skew from one lane to the next and
2.34 with 4,000. A lane therefore starts its block ``m`` only after every lane
has started its block ``m - 2``. This bounds the skew to about two blocks,
about 1,400 lookups, while the packer's two block rows alone would allow
about fifteen.

Note that the tap rule gives one tap only where the latitude is exactly zero,
because ``n/rho = 1/cos(lat)`` exceeds 1 everywhere else. Pixels near the
equator therefore take two taps spaced about half a source pixel apart, which
costs throughput but no image quality.

Contradictions in the requirements
----------------------------------

The output reads of 89 MB/s and the 480x480 face size do not agree, because
6 x 480 x 480 x 2 B x 30 = 82.9 MB/s, while the padded faces give
6 x 496 x 496 x 2 B x 30 = 88.6 MB/s. The external figure, 89 MB/s at the
output port, is kept, so the output shows the 496x496 padded faces.

The RAM estimate gives the packer 12 EBRs (24,576 B), but the packer must
hold one finished block row of 16 x 496 x 2 B = 15,872 B while the next one
fills, 31,744 B or 16 EBRs. The face size is fixed and the RAM figure is an
estimate, so the packer takes 16 EBRs. The design takes 143 EBRs in all
against the estimate of 150 (units above).

The equi-angular change must fit within a tenth more logic in the mapping
lanes (``map_lane``). The tenth applies to each of LUTs, flip-flops and
multipliers of the four lanes, because a multiplier is logic in a later
silicon version of the same RTL. The LUTs count LUT4, two per ``CCU2C`` and
the six that each ``TRELLIS_DPR16X4`` of distributed RAM occupies. Both
figures are taken with ``flow/lane_cost.sh``, out of context and by hierarchy
in the whole-design netlist, at release 1.0 (commit ``8e57088``) and after the
change. This allows one more multiplier per lane (13 to 14), in multiplier
row 10, and no block RAM in the lanes. runs/ooc/map_lane.md records the
figures.
