Microarchitecture
=================

This chapter gives the internal interfaces between the units, so that each
unit can be built and tested on its own. The arithmetic inside the lanes is
in the datapath arithmetic chapter. Top-level ports, balls and registers are
in the interface chapter.

Conventions
-----------

Every stream uses a valid and ready pair. A transfer happens on a clock edge
where both are high. Valid never waits for ready, and the payload is held
while valid is high and ready low.

Every clock domain has its own active-high reset ``rst``, asserted
asynchronously and released synchronously by that domain's synchronizer.
Control flops use ``always_ff @(posedge clk or posedge rst)``. Datapath
flops carry no reset.

The core runs on ``clk_core`` (50 MHz). The control clock is ``clk_core``
divided by two. A module on the control clock has the ports ``clk_ctrl`` and
``ctrl_en``. In the FPGA both come from the clock divider wrapper
(``clk_ctrl = clk_core`` and ``ctrl_en`` high every second cycle). In silicon
``clk_ctrl`` is the divided clock and ``ctrl_en`` is tied high. A signal that
leaves a control-clock module is held for both core cycles of a control
cycle.

Cell wrappers
-------------

The core instantiates memories, clock gates and the clock divider only
through these wrappers in ``rtl/cells/``.

======================= ==============================================================
Wrapper                 Function
======================= ==============================================================
``cell_sram_1r1w``      Simple dual-port SRAM, ``DEPTH`` x ``WIDTH``, one write and one
                        read port on one clock, one cycle read latency,
                        read-during-write to one address returns the old data
``cell_sram_2rw``       True dual-port SRAM, two read/write ports on one clock
``cell_sram_1r1w_2clk`` Simple dual-port SRAM with a write clock and a read clock, used
                        only inside ``async_fifo`` and ``rx_packet_fifo``
``cell_clock_gate``     Clock gate. The FPGA version passes the clock and returns the
                        enable as ``gclk_en``, which every flop behind the gate uses as
                        clock enable
``cell_clock_div2``     Divide-by-two control clock. The FPGA version returns
                        ``clk_ctrl`` equal to its input and the phase enable ``ctrl_en``
======================= ==============================================================

You connect the wrappers through the ports below. Every port is active high.
Read data changes only on a clock edge where its read enable is high.

======================= ==================== === =========================================
Wrapper                 Port                 Dir Meaning
======================= ==================== === =========================================
``cell_sram_1r1w``      ``clk``              in  clock of both ports
\                       ``write_enable``     in  write ``write_data`` at ``write_address``
\                       ``write_address``    in  ``$clog2(DEPTH)`` bits
\                       ``write_data``       in  ``WIDTH`` bits
\                       ``read_enable``      in  load ``read_data`` on this edge
\                       ``read_address``     in  ``$clog2(DEPTH)`` bits
\                       ``read_data``        out word at ``read_address``, one cycle later
``cell_sram_2rw``       ``clk``              in  clock of both ports
\                       ``a_enable``         in  access on port A, which always reads
\                       ``a_write_enable``   in  the access also writes ``a_write_data``
\                       ``a_address``        in  ``$clog2(DEPTH)`` bits
\                       ``a_write_data``     in  ``WIDTH`` bits
\                       ``a_read_data``      out old word at ``a_address``, one cycle later
\                       ``b_*``              \   the same for port B
``cell_sram_1r1w_2clk`` ``write_clk``        in  clock of the write port
\                       ``read_clk``         in  clock of the read port
\                       other ports          \   as in ``cell_sram_1r1w``
``cell_clock_gate``     ``clk``              in  free-running clock
\                       ``enable``           in  functional enable
\                       ``test_enable``      in  scan enable, tied low in the FPGA
\                       ``gclk``             out gated clock, equal to ``clk`` in the FPGA
\                       ``gclk_en``          out ``enable | test_enable`` in the FPGA,
                                                 high in silicon
``cell_clock_div2``     ``clk_in``           in  ``clk_core``
\                       ``rst``              in  core reset
\                       ``clk_ctrl``         out ``clk_in`` in the FPGA
\                       ``ctrl_en``          out high in every second cycle, low in the
                                                 first cycle after reset
======================= ==================== === =========================================

Every SRAM takes ``DEPTH`` and ``WIDTH``. ``cell_sram_1r1w`` also takes
``OLD_DATA_ON_COLLISION`` (default 1). With 1, a read of the word that is
written in the same cycle returns the old word. The block RAM leaves that case
undefined, so yosys delays the write by a cycle and adds a bypass, which costs
48 LUTs and 83 flops at 512x36. Set it to 0 where your logic never reads a
word in the cycle it is written, and the wrapper maps to a bare DP16KD. In
``cell_sram_2rw``, a write on one port and an access to the same word on the
other port in the same cycle give undefined read data, and two writes to one
word in one cycle leave it undefined. A read and a write of one word in
``cell_sram_1r1w_2clk`` give undefined read data.

``synth_ecp5`` maps a 512x36 ``cell_sram_1r1w`` to one DP16KD in 36-bit mode
and a 2048x9 instance to one DP16KD in 9-bit mode. A 2048x9 ``cell_sram_2rw``
maps to one DP16KD with both ports in ``READBEFOREWRITE`` mode.

Memory map
----------

SDRAM addresses are 24-bit word addresses of 32-bit words. One page is 512
words, and word address bits 8:0 are the column, 10:9 the bank and 23:11 the
row.

========= ============ ============== ======================================
Region    Base         Size (words)   Layout
========= ============ ============== ======================================
S0        ``0x000000`` 921,600        source, tiled
S1        ``0x100000`` 921,600        source, tiled
S2        ``0x200000`` 921,600        source, tiled
F0        ``0x300000`` 738,048        six padded faces, raster order
F1        ``0x400000`` 738,048        six padded faces, raster order
========= ============ ============== ======================================

The sizes are the full-size values. With short frames the same bases hold.

A source tile of ``TW`` x ``TH`` pixels is ``TWW*TH`` contiguous words
(``TWW = TW/2``), row by row. Tile ``(tx, ty)`` starts at
``base + (ty * (W/TW) + tx) * TWW*TH``. Pixel pair ``(wx, y)`` of the source
lies in tile ``(wx / TWW, y / TH)`` at word ``(y mod TH) * TWW + (wx mod TWW)``.
At full size a tile is 128 words, so four tiles fill one page, and the
pieces of one source line that lie in one page form four 8-word pieces at a
stride of 128 words.

Face ``f`` line ``l`` of a face buffer starts at ``base + (f * FP + l) * FP/2``
and holds ``FP/2`` words in raster order.

Word packing is ``{Y1, Cr, Y0, Cb}`` with ``Cb`` in bits 7:0, for source and
face words alike.

Memory ports
------------

The arbiter has five ports: 0 video-out read, 1 video-in write, 2 tile read,
3 face write, 4 host readout. Each port has a bridge from its client's clock
to ``clk_sdram``. A client sees the following port in its own clock, with data
``DW`` bits wide (64 for the core ports, 32 for the others).

================ ===== =========================================================
Signal           Dir   Meaning
================ ===== =========================================================
``cmd_valid``    in    command request
``cmd_ready``    out   command accepted; low while either side is in reset
``cmd_write``    in    1 write, 0 read
``cmd_addr``     in    word address of the first piece (multiple of 8)
``cmd_count``    in    number of 8-word pieces, 1 to 64
``cmd_stride``   in    words from one piece to the next, a multiple of 8
``wr_valid``     in    write data, ``8*count*32/DW`` beats per write command
``wr_ready``     out
``wr_data``      in
``wr_done``      out   one-cycle pulse when a write command has completed in SDRAM
``rd_valid``     out   read data in command order, lowest word first
``rd_ready``     in
``rd_data``      out
``rd_last``      out   last beat of a read command
``abort``        out   one-cycle pulse: the SDRAM side was reset, every outstanding
                       command of this port is void and no further beat or
                       ``wr_done`` of it will arrive
================ ===== =========================================================

All pieces of one command must lie in one page. The controller opens the row
once and issues one 8-word burst per piece. On a 64-bit port the lower word
of a beat is the lower address. A bridge accepts a read command only when its
read buffer has room for the whole command, so the SDRAM side never waits for
a client.

A write beat is taken only on an edge where ``wr_valid`` and ``wr_ready`` are
both high, and ``wr_ready`` stays low from the cycle of ``abort`` until the
port has reopened. When you see ``abort``, drop every beat that you still owe
to a write accepted before it. The bridge discards the beats that it already
holds, and it would take any later beat as data of your next write.

``sdram_subsystem`` has one more input, ``warm_start``, a quasi-static level
on ``clk_sdram``. The controller samples it in the first cycle after
``rst_sdram`` ends. High skips the power-up pause, and the controller waits
only 8 cycles before PRECHARGE ALL, which lets a command that the reset cut
short meet tRAS, tWR and tRFC. The top level drives it as the specification's
reset section describes.

Lane pipeline
-------------

Each lane is a ``map_lane``, an ``aniso_filter`` and a ``texel_cache``. The
``tile_fetch`` unit is shared by the four lanes. Every one of these units takes
``job_start`` and ``job_abort`` pulses. ``job_abort`` empties every queue of
the lane at once, and the cache also drops its response queue on
``fill_abort``.

``map_lane`` to ``aniso_filter`` (``pix_*``), one transfer per output pixel:

================= ===== =========================================================
Field             Bits  Meaning
================= ===== =========================================================
``pix_face``      3     face 0 to 5
``pix_i``         9     column in the padded face
``pix_j``         9     row in the padded face
``pix_u``         20    source ``u``, Q.8, signed
``pix_v``         20    source ``v``, Q.8, signed
``pix_step``      16    tap spacing, UQ8.8
``pix_ntap_log2`` 2     ``log2(N)``
``pix_last``      1     last pixel of the lane's share of the job
================= ===== =========================================================

``aniso_filter`` to ``texel_cache`` (``req_*``), one transfer per tap, and
the response (``rsp_*``) in the same order:

================= ===== =========================================================
Field             Bits  Meaning
================= ===== =========================================================
``req_col``       10    word column ``ca`` (0 to ``W/2 - 1``)
``req_row``       10    row ``ya`` (0 to ``H - 2``)
``rsp_data``      128   words ``(ya, ca)``, ``(ya, cb)``, ``(yb, ca)``, ``(yb, cb)``
                        from bit 0 up, with ``cb = (ca + 1) mod (W/2)`` and
                        ``yb = ya + 1``
================= ===== =========================================================

The filter keeps the tap fractions and flags in its own queue, because the
response order equals the request order.

``aniso_filter`` to ``face_packer`` (``out_*``), one transfer per pixel pair:

================= ===== =========================================================
Field             Bits  Meaning
================= ===== =========================================================
``out_face``      3     face
``out_brow``      5     block row in the face
``out_bcol``      5     block column in the face
``out_index``     7     pair index inside the block, ``row * 8 + pair``
``out_data``      32    ``{Y1, Cr, Y0, Cb}``
================= ===== =========================================================

Direction generator
-------------------

In equi-angular spacing the direction generator (``lane_direction``) takes
each pixel's ``s`` and ``t`` from stores that its tangent evaluator
(``lane_tangent``) fills a block ahead. A block needs 16 column tangents, 16
row tangents and 16 row scales ``S``, and the arithmetic chapter defines
each of them.

The evaluator works on groups of four items, each a column or a row of the
block. Every cycle it issues one step of one item to its multiplier, and the
result returns four cycles later, just as the same item's next step is
issued, so the four items share the multiplier without a wait. The tangent
takes three steps. Rows take two more, the square and the scale. The first
column group also forms ``KP = CQ x pi/8`` and the third forms the scale of
column 8, so a block takes 140 cycles of the multiplier.

==================== ============================== ========= =============
Store                Contents                       Read by   Written
==================== ============================== ========= =============
``u_columns``        ``s`` of 16 columns, two banks sequencer a block ahead
``u_row_tangents``   ``t`` of 16 rows, a ring       sequencer rows ahead
``u_row_scales``     ``S`` of 16 rows, a ring       footprint rows ahead
==================== ============================== ========= =============

All three are ``cell_sram_1r1w`` instances in distributed RAM. The
hand-over follows two rules, whatever the lane's stalls:

* A column bank is written only when its ready bit is clear and no block that
  reads it is running. The bit is set when the evaluator has written the
  bank's last column and cleared when the sequencer takes the block, and by
  reset, ``job_start`` and ``job_abort``. The sequencer takes a block only on
  a ready bank.
* A row entry is written only after the footprint stage has passed the last
  pixel of the row it held before. The evaluator starts a group of four rows
  only with four free entries, and the sequencer emits a pixel only when the
  scale of its row has been written. The footprint stage counts the rows it
  has passed with the column index of the pixel that reaches it.

``job_start`` and ``job_abort`` empty both rings and stop the evaluator, which
starts again on the lane's first block once the cursor reaches it. In cube
spacing none of these conditions applies, and the sequencer runs as in
release 1.0.

The six face matrices of the job sit in a further ``cell_sram_1r1w`` of
8 x 162 bits in each lane, read with the face of the pixel into the
multiplier input registers of the rotation. ``face_matrix_loader`` takes one
copy of ``FACE_M`` at ``job_start`` and writes it to all four lanes, a face
per cycle, in the eight cycles after ``job_start``.

Texel cache and tile fetch
--------------------------

Each ``texel_cache`` holds 64 lines of one tile each, in 16 sets of 4 ways.
The set of tile ``(tx, ty)`` is ``{ty[1:0], tx[1:0]}``, the tag is the whole
``(tx, ty)`` and each set has a 2-bit FIFO replacement pointer. The data
SRAM has four banks, one for each parity of word column and row, so one
2x2 word quad is read in one cycle. Way ``w`` of set ``s`` is line
``4*s + w``. Both the L1 and the L2 start every job empty, with every FIFO
pointer at 0.

The tile columns ``W/TW`` must not be one more than a multiple of 4 (above
1), because two lookups of one request would then share a set and could wait
on each other. The ports ``job_start``, ``src_base``, ``miss_count`` and the
L2 counters are listed in the cache protocols chapter.

A tap's quad touches one, two or four tiles. The cache looks them up in the
order top-left, top-right, bottom-left, bottom-right, skipping repeats, and
each lookup that finds no valid matching tag counts one miss and allocates
the line at the set's FIFO pointer at once. The per-lane miss count is
therefore fixed by the request sequence.

``texel_cache`` to ``tile_fetch`` (``miss_*``):

================= ===== =========================================================
Field             Bits  Meaning
================= ===== =========================================================
``miss_tx``       7     tile column
``miss_ty``       6     tile row
``miss_line``     6     line allocated in the lane's cache
================= ===== =========================================================

``tile_fetch`` to each ``texel_cache`` (``fill_*``, no ready, the cache
always accepts):

================= ===== =========================================================
Field             Bits  Meaning
================= ===== =========================================================
``fill_valid``    1     one beat
``fill_line``     6     line being filled
``fill_beat``     6     beat number; beat ``b`` holds tile words ``2b`` and ``2b+1``
``fill_data``     64    lower word first
``fill_last``     1     last beat of the line
``fill_abort``    1     the job was aborted; every pending line is void
================= ===== =========================================================

Register bus
------------

The register file sits on the control clock. Its bus, driven by the host
port or by the testbench, is:

================= ===== =========================================================
Signal            Bits  Meaning
================= ===== =========================================================
``reg_valid``     1     request
``reg_ready``     1     request accepted
``reg_write``     1     1 write, 0 read
``reg_addr``      16    byte address, word aligned
``reg_wdata``     32    write data
``reg_rvalid``    1     response, for reads and writes alike
``reg_rdata``     32    read data, zero for writes
``reg_error``     1     the address is not mapped
================= ===== =========================================================

Clock crossing cells
--------------------

Every crossing goes through one of these modules in ``rtl/cdc/``, so the
list of crossings is the list of their instances. There are two exceptions.
The receive frame FIFO of the host port (``rx_packet_fifo``) keeps its own
Gray pointers and crosses them through ``cdc_sync``. It writes each frame's
length after its bytes and publishes the frame by a Gray-coded frame count,
so the read side sees only whole frames. The ``DELAYF`` controls of the
receive pins go from ``clk_ref`` flip-flops to cells without a clock (clock
chapter, clock crossings).

================= ====================================================================
Module            Use
================= ====================================================================
``reset_sync``    asynchronous assert, synchronous release, ``(clk, arst, rst)``
``cdc_sync``      two-flop synchronizer for single bits and quasi-static values,
                  ``#(WIDTH)``, ``(clk, rst, d, q)``
``cdc_pulse``     toggle pulse synchronizer, ``(src_clk, src_rst, src_pulse,
                  dst_clk, dst_rst, dst_pulse)``
``cdc_count``     Gray event counter, ``#(WIDTH, SETTLE_CYCLES, DRAIN_CYCLES)``,
                  ``(src_clk, src_rst, src_pulse, dst_clk, dst_rst, dst_count)``,
                  ``dst_count`` is the number of events in the last destination
                  cycle (clock chapter, event counts)
``cdc_word``      four-phase handshake for a multi-bit value, ``#(WIDTH)``,
                  ``(src_clk, src_rst, src_valid, src_ready, src_data, dst_clk,
                  dst_rst, dst_valid, dst_data)``
``async_fifo``    Gray-pointer FIFO, ``#(WIDTH, DEPTH_LOG2)``
``mem_bridge``    one arbiter port's bridge, with abort and isolation
================= ====================================================================

A bridge is isolated before either of its domains is reset. Side A is the
client and side B the SDRAM. The isolation signals of ``sdram_subsystem`` are:

================ ===== ==========================================================
Signal           Dir   Meaning
================ ===== ==========================================================
``iso_a_req[p]`` in    from ``clk_ref``, isolate port ``p`` before side A is reset
``iso_b_req``    in    from ``clk_ref``, isolate every port before side B is reset
``iso_a_ack[p]`` out   from side B, closed with no granted command left
``iso_b_ack[p]`` out   from side A, closed with every outstanding command aborted
================ ===== ==========================================================

Both sides close on either request, each in its own clock. Side A stops
taking commands and write beats and ends every outstanding command with
``abort``. Side B stops offering commands to the arbiter and lets the
commands already granted finish, because the controller never drops a grant.
The reset controller resets a domain only after every acknowledge towards it
is high, and it holds the request until the domain has left reset.

A closed side clears its own FIFO pointers only after the other side has gone
quiet, which means closed and, on side B, with no granted command left. A
side in reset counts as quiet. Neither side therefore sees a pointer move
while the other still works on it.

When both requests are low, a side reopens in two steps. It waits until the
other side has seen it quiet, then drops its quiet flag and waits until the
other side has seen that as well, and only then takes traffic. A quiet flag
that the other side holds can therefore never be stale, and a new request may
follow the last one at any distance, even within a few cycles of a side
reopening. A request that arrives while a side reopens sends it back to the
cleared state without ``abort``, because it has taken no command yet. The
same sequence runs when a clock monitor finds a stopped clock.

Display handshake
-----------------

``vout_raster`` publishes a snapshot through ``cdc_word`` once per line:
the frame count (8 bits), the display line (11 bits), the face buffer shown
in this frame and the newest finished buffer that it has already taken
from the core for its next VSYNC. The core publishes the newest finished
buffer and a flag that any buffer is finished. The snapshot is older than
the true scan position, which is the safe direction for write gating.

The snapshot is one 23-bit word:

====== =============== ============================================================
Bits   Name            Meaning
====== =============== ============================================================
22:15  ``frame``       frame count, incremented at every VSYNC
14:4   ``line``        display line of the active area, 0 at the first active line
3      ``shown_valid`` a face buffer is shown in this frame
2      ``shown``       face buffer shown (0 F0, 1 F1)
1      ``taken_valid`` a finished buffer has been taken for the next VSYNC
0      ``taken``       face buffer taken
====== =============== ============================================================

The capture buffer sent from the core to ``vin_capture`` is two bits: 0 to 2
select S0 to S2 for the next frame, and 3 skips frames (``CAPTURE_FREEZE``).
``vin_capture`` reports each frame as ``{complete, buffer, number}``
(1, 2 and 8 bits). Beside its overflow count it sends the buffer of the
frame that it is writing, or 3 with no frame open, as ``{buffer, count}``
(2 and 16 bits). The core keeps the buffer, or 3 while the video-in clock
is absent or video in is isolated for its reset, and shows it in ``STATUS``
bits 9:8. A frame
opens after its VSYNC once the write engine is flushed, if a buffer was given
and no source line has begun. A complete frame closes at its last write,
and an incomplete one stays open, with its buffer, until the next VSYNC.

Top-level ports
---------------

``davit_top`` has these ports. Balls and I/O standards are in the pin table
of the interface chapter, and drive, slew and pull in the board chapter.

=================== ====== =============================================
Port                Dir    Function
=================== ====== =============================================
``clk_ref_25``      in     25 MHz reference oscillator
``btn_rst_n``       in     reset button, active low
``vin_clk``         in     video-in pixel clock, 74.25 MHz
``vin_data[15:0]``  in     ``[15:8]`` Y, ``[7:0]`` Cb on even and Cr on odd pixels
``vin_de``          in     data enable
``vin_hsync``       in     horizontal sync
``vin_vsync``       in     vertical sync
``vout_osc``        in     74.25 MHz video-out oscillator
``vout_clk``        out    forwarded pixel clock
``vout_data[15:0]`` out    same packing as ``vin_data``
``vout_de``         out
``vout_hsync``      out
``vout_vsync``      out
``sdram_clk``       out    forwarded SDRAM clock
``sdram_cke``       out
``sdram_cs_n``      out
``sdram_ras_n``     out
``sdram_cas_n``     out
``sdram_we_n``      out
``sdram_ba[1:0]``   out
``sdram_a[12:0]``   out
``sdram_dqm[3:0]``  out
``sdram_dq[31:0]``  inout
``rgmii_txc``       out
``rgmii_tx_ctl``    out
``rgmii_txd[3:0]``  out
``rgmii_rxc``       in
``rgmii_rx_ctl``    in
``rgmii_rxd[3:0]``  in
``phy_mdc``         out
``phy_mdio``        inout
``phy_rst_n``       out
=================== ====== =============================================

Host port
---------

``host_port`` holds the Ethernet MAC, the frame units, the request engine
and the stream units. Everything except the frame receiver runs on
``clk_tx``, which never stops. The client keys and the registers that must
outlive a reset of ``clk_tx`` sit on ``clk_ref``, and the register crossing
and the core side of ``host_stream`` reach into ``clk_core``.

=============================== ======================= ===============================================
Unit                            Clock                   Function
=============================== ======================= ===============================================
``rgmii_rx_io``, ``eth_rx``     ``clk_rx``              receive cells, preamble, FCS, runt and
                                                        oversize drop
``rx_packet_fifo``              ``clk_rx``, ``clk_tx``  whole good frames, 2 KB
``net_rx``                      ``clk_tx``              frame checks, ARP, request into the request
                                                        buffer with client and body CRC
``net_tx``, ``eth_tx``,         ``clk_tx``              ARP replies, responses and datagrams, IPv4 and
``rgmii_tx_io``                                         UDP headers, FCS, transmit cells
``host_requests``               ``clk_tx``              request buffer, response RAM, operations one at
                                                        a time, local decode of ``0x0280`` to
                                                        ``0x02FC`` and ``SOFT_RESET``
``reg_crossing``                ``clk_tx``,             one operation at a time on the register bus of
                                ``clk_core``            the core, time-out of 256 ``clk_tx`` cycles
``client_store``                ``clk_ref``             four client keys, soft-reset and ``NET_IP`` arm,
                                                        commands of the engine
``host_registers``,             ``clk_ref``             ``NET_IP``, ``PHY_CONTROL``, MDIO,
``mdio_master``                                         ``ISO_TIMEOUTS``
``rx_delay_control``            ``clk_ref``             ``RX_DELAY`` and ``RX_TRIAL``, receive delay
                                                        taps, trials and hunting, frame verdicts
                                                        from ``eth_rx`` through two event counts
``host_stream``                 ``clk_tx``,             readout, trace stream, datagram packer
                                ``clk_core``
=============================== ======================= ===============================================

Buffers
~~~~~~~

================= =================== =============================== ====
Buffer            Unit                Size                            EBRs
================= =================== =============================== ====
receive FIFO      ``rx_packet_fifo``  2,048 x 8                       1
request buffer    ``host_requests``   512 x 8                         1
response RAM      ``host_requests``   4 entries x 2 slots x 256 x 8   1
datagram buffers  ``stream_packer``   512 x 64                        2
================= =================== =============================== ====

The response RAM holds only results, at address ``{entry, slot, byte}``.
A response has at most 32 results of 8 bytes, so a slot of 256 bytes fits
it and the eight slots fill one EBR. The 12-byte header is not stored. A
repeat has the same body CRC as the stored request, so its sequence number
and count are the stored ones, and the engine builds the header from the
resend. The request buffer and the response RAM are written and read on
``clk_tx`` alone. No read ever meets a write to the same address, so both
use ``cell_sram_1r1w`` without the collision bypass.

Request flow
~~~~~~~~~~~~

The engine takes one request at a time. The client store answers each of
its commands, and the engine waits for the answer before it goes on.

#. ``net_rx`` writes the UDP payload into the request buffer and offers the
   request with its length, client and body CRC. The buffer stays with the
   engine until it raises ``req_ready``.
#. The engine reads the 12-byte header and registers its checks. A wrong
   magic is dropped, and a malformed request gets status 1 without a lookup.
#. A lookup goes to the client store, which answers repeat (entry and
   valid slot), new (entry and the other slot, or a free entry and slot 0),
   full, or behind. A release frees the entry in the same step.
#. For a new request the engine executes the operations in order and
   writes each 8-byte result into its slot. A core operation goes through
   ``reg_crossing``, a ``clk_ref`` register through a command to the store.
#. A commit gives the store the entry, the slot, the soft-reset mask and a
   ``NET_IP`` write. The store takes the key saved at the lookup, and the key
   and valid slot change in one ``clk_ref`` cycle.
#. The engine offers the response to ``net_tx`` and serves its payload from
   the header registers and the slot, one cycle after each address.
#. After ``resp_sent`` the engine reports the entry and slot as sent and
   takes the next request when the store has answered.

================ ================================================ ==================
Command          Fields                                           Answer
================ ================================================ ==================
lookup, release  client address and port, sequence, body CRC      repeat, new, full,
                                                                  behind, released
commit           entry, slot, soft-reset mask, ``NET_IP`` write   done
sent             entry, slot                                      done
read, write      register select, data                            data, done or
                                                                  refused
================ ================================================ ==================

Soft reset and isolation
~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``SOFT_RESET`` is executed by the engine, and every operation
after it in the request is marked not executed. The mask travels in the
commit, and the store arms it on the entry and slot in the same cycle. When
the sent report names that slot, the store raises ``soft_valid`` for one
``clk_ref`` cycle with ``soft_mask``. A ``NET_IP`` write is armed and applied
in the same way, and ``host_registers`` sends the value in effect to
``clk_tx`` over and over, so ``net_rx`` and ``net_tx`` have it again a few
cycles after a transmit reset.

``iso_ack[d]`` is a ``clk_ref`` flop. Every acknowledge below is
synchronized into ``clk_ref`` first.

====== ============================================================== =========================================
Domain Crossings that close                                           ``iso_ack`` rises when
====== ============================================================== =========================================
0 to 2 none                                                           at once, one cycle after ``iso_req``
core   both words of ``reg_crossing``, the core side of               ``reg_crossing`` has no operation
       ``host_stream``                                                outstanding and both units acknowledge
RGMII  ``rx_packet_fifo`` (not its drop-count ``cdc_word``), the       the FIFO acknowledges and both counts
rx     verdict counts of ``rx_delay_control``                         have closed
RGMII  first the engine, then the crossings of ``reg_crossing``,      the engine is idle, then every crossing
tx     ``client_store`` and the ``NET_IP`` word, and the clk_tx       acknowledges
       sides of ``rx_packet_fifo`` and ``host_stream``
====== ============================================================== =========================================

For a transmit reset the engine takes no new request once it sees
``iso_req[5]``. It finishes the request in hand, including the commit, the
response and the sent report, and then raises ``drained``. Only then does
``host_port`` pass the request on to the crossings that the engine uses,
because they would otherwise close under a request that still needs them.
The request to them stays up until ``iso_req[5]`` falls, since ``drained``
clears with the reset.

The counters ``NET_RX_FRAMES``, ``NET_RX_DROPS`` and ``NET_TX_FRAMES`` sit
in the engine on ``clk_tx`` and clear with a transmit reset. The receive
buffer hands its drop counts to the engine as they arrive, through a
``cdc_word`` from ``clk_rx`` to ``clk_tx`` that no isolation closes. A
count lost or repeated over a receive or transmit reset costs only the
accuracy of ``NET_RX_DROPS``.

Receive delay control
~~~~~~~~~~~~~~~~~~~~~

``rx_delay_control`` holds ``RX_DELAY`` and ``RX_TRIAL`` on ``clk_ref``
and steps the ``DELAYF`` cells of the receive pins. The interface chapter
(receive delay) gives the register fields, hunting and trials. Its ports
are:

===================== ==== =========== ================================================
Port                  Dir  Clock       Meaning
===================== ==== =========== ================================================
``TAP_RESET``         par              tap after ``rst_ref``, 74, also the ``DEL_VALUE``
                                       of the ``DELAYF`` cells
``frame_good``        in   ``clk_rx``  one-cycle pulse per good frame (``eth_rx``)
``frame_bad``         in   ``clk_rx``  one-cycle pulse per bad frame, may be high with
                                       ``frame_good`` in one cycle
``rst_rx``            in   ``clk_rx``  receive domain reset
``write``             in   ``clk_ref`` write of ``RX_DELAY``, one cycle
``write_data``        in   ``clk_ref`` the written value
``value``             out  ``clk_ref`` ``RX_DELAY`` as read
``trial_counts``      out  ``clk_ref`` ``RX_TRIAL`` as read
``delay_loadn``,      out  ``clk_ref`` ``DELAYF`` controls, ``LOADN`` low in reset only
``delay_move``,
``delay_direction``
``iso_rx_req``        in   ``clk_ref`` isolation request of the receive domain
``iso_rx_ack``        out  ``clk_ref`` both verdict counts have closed
``rst_ref``           in   ``clk_ref`` power-on and button
===================== ==== =========== ================================================

Each verdict crosses in a ``cdc_count`` of 4 bits (clock chapter, event
counts), so every pulse counts once, however close the pulses come. A
pulse takes effect at the sixth or seventh ``clk_ref`` edge after the
``clk_rx`` edge that samples it (200 to 280 ns). Pulses sampled at least
two ``clk_ref`` cycles apart take effect in different cycles and in their
order. Closer pulses can take effect in one cycle, and the interface
chapter gives what hunting does then. The trial counts add every count of
a cycle of the hold time, which begins 400 ``clk_ref`` cycles after the
delay line has reached the trial tap and after the last write of
``RX_DELAY``.

A receive reset with isolation keeps the counts.

#. A pulse sampled at one of the first three ``clk_rx`` edges after
   ``iso_rx_req`` rises is counted. From the fifth edge on, pulses are
   dropped until the crossing has opened again.
#. ``iso_rx_ack`` rises 9 to 11 ``clk_ref`` cycles after the request while
   ``clk_rx`` runs at 125 MHz, after every pulse counted in step 1 has
   taken effect. Without ``clk_rx`` it rises after 36 to 37 cycles.
#. ``rst_rx`` may then be asserted. It changes no count, tap or trial,
   and the trial time and the moves of the delay line go on.
#. ``iso_rx_ack`` falls 3 to 4 cycles after ``iso_rx_req`` falls. The
   ``clk_rx`` side counts again about 150 ns after the fall, once both
   sides have seen it and ``rst_rx`` is low.

A ``clk_rx`` reset without isolation adds no count either, but the pulses
of the last 120 ns before it can be lost.

Resources and timing
~~~~~~~~~~~~~~~~~~~~

The figures below come from ``synth_ecp5 -nowidelut`` and out-of-context
``nextpnr-ecp5`` runs with ``clk_tx`` and ``clk_rx`` at 166 MHz, ``clk_core``
at 66.7 MHz and ``clk_ref`` at 33.3 MHz (``runs/ooc/host_port.md``). The
RGMII cells were replaced by their RTL models, because I/O cells cannot be
placed out of context. A LUT count is ``LUT4`` plus two per ``CCU2C``. The
units were counted in a synthesis that keeps the hierarchy, where each unit
is optimized alone, so they add up to 5,125 LUTs against 4,800 for the port.

=================== ====== ===== ==== ==============================================
Part                LUTs   FFs   EBRs Largest items
=================== ====== ===== ==== ==============================================
``host_stream``     1,255  1,354 2    packer 494, readout 348, trace FIFO 137
``net_tx``          829    451   0    header pick, field latch, checksum
``host_requests``   786    869   2    engine, counters, address decode, command
``net_rx``          567    763   0    body CRC, sums, checks
``client_store``    504    826   0    four key compares
``host_registers``  394    362   0    ``rx_delay_control`` 228, MDIO 78
``rx_packet_fifo``  379    252   1    Gray pointers, read side
``eth_tx, eth_rx``  288    162   0    FCS
``reg_crossing``    111    422   0    two word crossings
whole host port     4,800  5,370 5    ``clk_tx`` 178.9 to 189.8 MHz, ``clk_rx`` 187.7
                                      to 210.6 MHz, ``clk_core`` 208.9 to 259.9 MHz,
                                      ``clk_ref`` 71.0 to 76.5 MHz, seeds 1 to 6
=================== ====== ===== ==== ==============================================

Every clock of the port meets its target on the six seeds. At the release
commit ``8e57088``, after the receive verdict and trial changes and the
registered charge of the token bucket, the port takes 4,895 LUTs and
``clk_tx`` reaches 170.9 to 181.1 MHz on seeds 1 to 3. The worst
``clk_tx`` paths start at a block RAM output, whose clock to output of
4.26 ns leaves no room for a LUT in front of the flop that takes it. Every
block RAM read in the port therefore goes straight into a flop, and
``net_tx`` picks the datagram byte and the response header after its own
flops. The port fits its budget of 6 EBRs but not its estimate of 3,000
LUTs.
