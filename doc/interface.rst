Interface
=========

Pins
----

``davit_top`` sits on an LFE5U-85F-8BG554 (CABGA554). Balls, banks and pin
functions are taken from the Trellis database, and ``constraints/davit_top.lpf``
holds the same assignment. The balls of a bus are listed from the lowest bit
up. Function names the dedicated clock input of a ball (PLL input or primary
clock input), where the design uses one.

=================== =============================== ==== ============= ======== =====
Port                Ball                            Bank Function      Standard Dir
=================== =============================== ==== ============= ======== =====
``clk_ref_25``      C25                             2    URC_GPLL0T_IN LVCMOS33 in
``btn_rst_n``       C23                             2    -             LVCMOS33 in
``vin_clk``         C2                              7    ULC_GPLL0T_IN LVCMOS33 in
``vin_data[7:0]``   C4 C3 D4 D3 B1 B3 D2 E1         7    -             LVCMOS33 in
``vin_data[15:8]``  E3 D1 F2 F1 E4 F3 F5 F4         7    -             LVCMOS33 in
``vin_de``          H6                              7    -             LVCMOS33 in
``vin_hsync``       J6                              7    -             LVCMOS33 in
``vin_vsync``       K6                              7    -             LVCMOS33 in
``vout_osc``        H3                              6    PCLKT6_1      LVCMOS33 in
``vout_clk``        J1                              6    -             LVCMOS33 out
``vout_data[7:0]``  L3 L2 M1 K1 L1 N1 N3 M3         6    -             LVCMOS33 out
``vout_data[15:8]`` P4 P5 P6 N4 R4 T5 R6 T4         6    -             LVCMOS33 out
``vout_de``         V4                              6    -             LVCMOS33 out
``vout_hsync``      U5                              6    -             LVCMOS33 out
``vout_vsync``      U6                              6    -             LVCMOS33 out
``sdram_clk``       D23                             2    -             LVCMOS33 out
``sdram_cke``       D24                             2    -             LVCMOS33 out
``sdram_cs_n``      B26                             2    -             LVCMOS33 out
``sdram_ras_n``     B24                             2    -             LVCMOS33 out
``sdram_cas_n``     D25                             2    -             LVCMOS33 out
``sdram_we_n``      E26                             2    -             LVCMOS33 out
``sdram_ba[1:0]``   E24 D26                         2    -             LVCMOS33 out
``sdram_a[7:0]``    F25 F26 E23 F24 F22 F23 H21 J21 2    -             LVCMOS33 out
``sdram_a[12:8]``   K21 H23 L22 J23 M23             2    -             LVCMOS33 out
``sdram_dqm[3:0]``  M24 V23 U24 U26                 3    -             LVCMOS33 out
``sdram_dq[7:0]``   J26 L24 L25 M26 K26 L26 N26 N24 3    -             LVCMOS33 inout
``sdram_dq[15:8]``  P23 P22 P21 N23 R23 T22 R21 T23 3    -             LVCMOS33 inout
``sdram_dq[23:16]`` U22 U21 U23 W23 V21 W22 W21 T24 3    -             LVCMOS33 inout
``sdram_dq[31:24]`` R24 P24 P25 P26 T25 R26 V26 U25 3    -             LVCMOS33 inout
``rgmii_txc``       B16                             1    -             LVCMOS25 out
``rgmii_tx_ctl``    C16                             1    -             LVCMOS25 out
``rgmii_txd[3:0]``  A16 A17 B17 C17                 1    -             LVCMOS25 out
``rgmii_rxc``       E13                             1    PCLKT1_1      LVCMOS25 in
``rgmii_rx_ctl``    B13                             1    -             LVCMOS25 in
``rgmii_rxd[3:0]``  B14 A14 A15 D16                 1    -             LVCMOS25 in
``phy_mdc``         D17                             1    -             LVCMOS25 out
``phy_mdio``        E17                             1    -             LVCMOS25 inout
``phy_rst_n``       C18                             1    -             LVCMOS25 out
=================== =============================== ==== ============= ======== =====

Bank 1 runs at 2.5 V and banks 2, 3, 6 and 7 at 3.3 V. The drive, slew and
pull of every pin, the bank supplies and what the bitstream does with the
balls that no port uses are in the board chapter.

Video ports
-----------

Both video ports carry a 1080p30 raster at 74.25 MHz with separate syncs
and a data enable. ``vin_data`` and ``vout_data`` hold Y in bits 15:8 and Cb
(even pixels) or Cr (odd pixels) in bits 7:0. The first pixel of every line
is even.

================ ======= ===========
Raster           Pixels  Lines
================ ======= ===========
active           1920    1080
front porch      88      4
sync             44      5
back porch       148     36
total            2200    1125
================ ======= ===========

Syncs are active high. A line period is 29.63 us and a frame 33.33 ms. As
in CEA-861 format 34, a line begins at the leading edge of HSYNC, and both
edges of VSYNC coincide with HSYNC leading edges. The first active pixel of
a frame therefore follows the VSYNC leading edge by 41 lines and 192 clocks
(90,392 clocks), and the last active pixel precedes it by 4 lines and 88
clocks (8,888 clocks).

Video in
~~~~~~~~

All inputs are sampled on the rising edge of ``vin_clk``. The UL PLL
cancels the clock-tree delay, and the timing budget is in the clock chapter.

A frame starts at the rising edge of ``vin_vsync``, and its phase within
the line is free. Active lines are the lines in which ``vin_de`` is high,
counted from the first after ``vin_vsync``. The source occupies the ``H``
lines from active line (``VACT`` - ``H``)/2 on, which are active lines 60 to
1019 at full size, centred among the 1,080 active lines. Capture stores these
lines, each of exactly ``W`` pixels, and ignores every other active line,
whatever its length, also when a frame has more or fewer than ``VACT``
active lines. The frame is complete when all ``H`` lines have been stored
and written before the next ``vin_vsync``. A frame with a short or long
source line or too few lines is incomplete, and it counts in
``FRAMES_INCOMPLETE``.

The source must leave at least 24 pixels of horizontal blanking in every
line and 3 lines of vertical blanking in every frame at 74.25 MHz. Less
blanking is outside this specification.

Video out
~~~~~~~~~

All outputs change on the rising edge of the internal video-out clock.
``vout_clk`` is that clock inverted (``ODDRX1F`` with ``D0 = 0`` and
``D1 = 1``), so the sink samples on the rising edge of ``vout_clk``, half a
period after the data change.

The 3x2 layout is 1488x992 pixels and is centred in the active area. Face
``f`` is shown at column ``f mod 3`` and row ``f div 3`` of the layout. Pixel
``(i, j)`` of padded face ``f`` appears at active pixel
``216 + 496*(f mod 3) + i`` and active line ``44 + 496*(f div 3) + j``.
Outside the layout, and inside it while no face buffer is finished, the
output sends the background word ``0x10801080`` (Y 16, Cb and Cr 128).

An output frame shows one face buffer from its first to its last line. The
buffer is chosen at the rising edge of ``vout_vsync``, as described under
display handshake in the microarchitecture chapter.

SDRAM port
----------

The SDRAM is a 16M x 32 SDR part at 125 MHz with CAS latency 3 and burst
length 8. Its data formats are given under memory map in the microarchitecture
chapter. ``sdram_clk`` is forwarded at a fixed phase after ``clk_sdram``, and
read data are captured on ``clk_sdram`` in the I/O cells. The phase and the
pin timing are in the clock chapter.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. The register file
runs on the control clock. Configuration registers marked "job" are copied
into the core when a job starts, so a write during a job takes effect at the
next job and the running job keeps its values. Counters marked "last job"
are copied when a job finishes or is aborted. Reserved bits read as zero and
are ignored on write.

=========== ===================== ==== ============== ============================================
Address     Name                  Type Reset          Function
=========== ===================== ==== ============== ============================================
``0x0000``  ``ID``                RO   ``0x44415631`` device identifier
``0x0004``  ``VERSION``           RO   ``0x00010000`` register map version
``0x0008``  ``CONTROL``           RW   ``0x00000005`` bit 0 ``JOB_ENABLE``, bit 1 ``CAPTURE_FREEZE``,
                                                      bit 2 ``BLOCK_ORDER`` (job, 1 serpentine),
                                                      bit 3 ``SPACING`` (job, 0 cube, 1
                                                      equi-angular),
                                                      bit 4 ``TRACE_ENABLE``
``0x000C``  ``SOFT_RESET``        WO   ``0``          one bit per domain, self-clearing: bit 0 video
                                                      in, 1 video out, 2 SDRAM, 3 core, 4 RGMII
                                                      receive, 5 RGMII transmit
``0x0010``  ``STATUS``            RO                  bit 0 job running, bit 1 job pending, bits
                                                      3:2 source buffer of the running job, bit 4
                                                      a face buffer is finished, bit 5 newest
                                                      finished face buffer, bit 6 video-in clock
                                                      present, bit 7 RGMII receive clock present,
                                                      bits 9:8 source buffer of the frame under
                                                      way (an incomplete frame keeps it until the
                                                      next ``vin_vsync``), 3 while none is (from
                                                      the last write of a complete frame to the
                                                      next ``vin_vsync``, from a video-in reset to
                                                      the next frame, while capture is frozen or
                                                      the video-in clock is absent), bit 10
                                                      capture frozen
``0x0014``  ``JOB_COUNT``         RO   ``0``          jobs finished
``0x0018``  ``JOB_ABORTS``        RO   ``0``          jobs aborted
``0x001C``  ``TRIGGER_DROPS``     RO   ``0``          triggers dropped because a job was pending
``0x0020``  ``FRAMES_CAPTURED``   RO   ``0``          complete source frames captured
``0x0024``  ``FRAMES_INCOMPLETE`` RO   ``0``          source frames discarded as incomplete
``0x0028``  ``JOB_CYCLES``        RO   ``0``          core cycles of the last job
``0x002C``  ``CQ``                RW   ``83443``      footprint constant (job), UQ2.16
``0x0030``  ``LANE_MISSES0``      RO   ``0``          L1 misses of lane 0 (last job); lanes 1 to 3
                                                      follow at ``0x0034`` to ``0x003C``
``0x0040``  ``L2_HITS``           RO   ``0``          L2 hits (last job)
``0x0044``  ``TILE_READS``        RO   ``0``          SDRAM tile reads (last job)
``0x0048``  ``L2_MERGES``         RO   ``0``          misses merged into a waiting L2 read (last job)
``0x004C``  ``PACKER_STALLS``     RO   ``0``          lane cycles stalled on a full packer (last job)
``0x0050``  ``SCRATCH``           RW   ``0``          no function
``0x0054``  ``SCAN_WAIT``         RO   ``0``          core cycles the packer waited for the output
                                                      scan (last job)
``0x0058``  ``VOUT_UNDERFLOWS``   RO   ``0``          layout lines shown as background because
                                                      their data had not arrived, bits 15:0,
                                                      saturating
``0x005C``  ``VIN_OVERFLOWS``     RO   ``0``          input frames in which the write FIFO was full
                                                      (the frame is then incomplete)
``0x0100``  ``FACE_M``            RW   cube           54 matrix coefficients (job), Q1.16 in bits
                                                      17:0, sign-extended on read, at
                                                      ``0x0100 + (9*face + 3*row + column)*4``
``0x0200``  ``READOUT_CONTROL``   WO   ``0``          bit 0 start a face readout, bit 1 start a
                                                      source readout, bit 2 stop the readout
``0x0204``  ``READOUT_STATUS``    RO   ``0``          bits 1:0 state (0 idle, 1 queued, 2 running),
                                                      bit 2 kind (0 face, 1 source), bits 5:4
                                                      buffer, bit 8 the last readout was aborted,
                                                      bits 15:12 its abort reason
``0x0208``  ``READOUT_WORDS``     RO   ``0``          data words sent by the current or last readout
``0x020C``  ``READOUT_ABORTS``    RO   ``0``          readouts aborted
``0x0210``  ``READOUT_TAG``       RO   ``0``          frame tag of the buffer being read (below)
``0x0280``  ``NET_MAC_HIGH``      RO   ``0x00000244`` MAC address bits 47:32
``0x0284``  ``NET_MAC_LOW``       RO   ``0x41564954`` MAC address bits 31:0
``0x0288``  ``NET_IP``            RW   ``0xC0A80A32`` IPv4 address (192.168.10.50)
``0x028C``  ``NET_RX_FRAMES``     RO   ``0``          frames received for the device
``0x0290``  ``NET_RX_DROPS``      RO   ``0``          frames dropped (FCS, format, full buffer or a
                                                      burst without a frame)
``0x0294``  ``NET_TX_FRAMES``     RO   ``0``          frames sent
``0x0298``  ``NET_CLIENTS``       RO   ``0``          bits 3:0 occupied client entries
``0x02A0``  ``MDIO_COMMAND``      WO   ``0``          bits 15:0 write data, 20:16 register, 25:21
                                                      PHY address, bit 26 write, starts a transaction
``0x02A4``  ``MDIO_STATUS``       RO   ``0``          bit 31 busy, bits 15:0 last read data
``0x02A8``  ``PHY_CONTROL``       RW   ``0``          bit 0 hold ``phy_rst_n`` low
``0x02AC``  ``RX_DELAY``          RW   ``0x2000004A`` bits 6:0 receive data delay in taps, bits
                                                      14:8 trial delay, bits 23:16 trial length in
                                                      units of 4,096 ``clk_ref`` cycles, bit 29
                                                      hunt, bit 30 reads as 1 while the delay moves,
                                                      bit 31 written as 1 starts a trial and reads
                                                      as 1 while it runs (receive delay below)
``0x02B0``  ``RX_TRIAL``          RO   ``0``          bits 15:0 good and bits 31:16 bad frames
                                                      received during the hold time of the last
                                                      trial, saturating, cleared when a trial
                                                      starts
``0x02B4``  ``ISO_TIMEOUTS``      RO   ``0``          bits 7:0 isolation waits of domain resets
                                                      that expired (clock chapter, stopped
                                                      clocks), saturating at 255, cleared only by
                                                      power-on and the button
``0x0300``  ``TRACE_CONTROL``     WO   ``0``          bit 0 arm, bit 1 disarm, bit 2 force the
                                                      trigger, bit 3 start the trace readout, bit 4
                                                      with bit 0 arm in edge mode
``0x0304``  ``TRACE_STATUS``      RO   ``0``          bits 1:0 state (0 idle, 1 armed, 2 triggered,
                                                      3 done), bit 2 trace readout running, bit 3
                                                      edge mode, bits 26:16 entry of the trigger
                                                      sample
``0x0308``  ``TRACE_GROUPS``      RW   ``0x00003210`` four 4-bit probe group numbers, bits 3:0 for
                                                      sample bits 35:0 up to bits 15:12 for sample
                                                      bits 143:108, taken when the trace is armed
``0x030C``  ``TRACE_EVENTS``      RW   ``1``          bits 15:0 the trigger fires on this matching
                                                      sample (0 acts as 1), taken when the trace is
                                                      armed
``0x0310``  ``TRACE_POST``        RW   ``1024``       bits 10:0 samples kept after the trigger
                                                      sample
``0x0320``  ``TRACE_MASK``        RW   ``0``          five words of the 144-bit mask, bits 31:0 at
                                                      ``0x0320`` up to bits 143:128 at ``0x0330``
``0x0340``  ``TRACE_VALUE``       RW   ``0``          five words of the 144-bit value, laid out as
                                                      ``TRACE_MASK``
=========== ===================== ==== ============== ============================================

Every address not listed returns ``reg_error`` and reads as zero. Addresses
from ``0x0280`` to ``0x02FC`` and ``SOFT_RESET`` are decoded by the host port
itself (``PHY_CONTROL``, ``RX_DELAY``, ``RX_TRIAL``, ``ISO_TIMEOUTS``, the
MDIO registers and ``SOFT_RESET`` sit on ``clk_ref``). A request on the
register bus of the core to one of them returns ``reg_error``. A write to
``NET_IP`` takes effect after the response of its request has been sent, so
a read of ``NET_IP`` in the same request returns the old address.

Face spacing
~~~~~~~~~~~~

``SPACING`` is a job setting like ``BLOCK_ORDER``, ``CQ`` and ``FACE_M``. Each
lane copies it when a job starts, so a write during a job takes effect at the
next job and jobs of both spacings can alternate job by job. A build without
a tangent table for its face size (every ``F`` other than 480 and 64, the
short frame with ``F`` 32 among them) keeps the bit readable and writable but
renders every job in cube spacing.

In equi-angular spacing each lane computes the tangents and footprint scales
of a block in its direction generator before the block starts, on its own
multiplier. The first block of each lane is taken about 70 cycles after the
job starts, and later blocks are computed while the previous block runs. A
``job_abort`` or a core reset clears what the evaluator had computed and
stops it, so the next job starts from its own values, whatever point the
evaluator had reached. The face matrices are copied from ``FACE_M`` when the
job starts, as before, and reach every lane within eight cycles, before any
lane renders a pixel of the face.

``READOUT_TAG`` holds ``JOB_COUNT`` after the job that finished the face
buffer, or ``FRAMES_CAPTURED`` after the frame that completed the source
buffer. The same value goes in the start word of the readout.

Trace capture
~~~~~~~~~~~~~

A sample is 144 bits, taken in every core cycle while ``TRACE_ENABLE`` is
set and the trace is armed (state 1 or 2). It is made of four 36-bit
quarters, each chosen by its field in ``TRACE_GROUPS``. Groups 0 to 3 are the
probe groups of lanes 0 to 3, and groups 4 to 15 belong to shared units. The
memory holds the last 2,048 samples. Trace never stalls any unit, so faces
and miss counts are the same with trace on or off.

You set up a capture in this order:

#. Write ``TRACE_GROUPS``, ``TRACE_EVENTS``, ``TRACE_POST``, ``TRACE_MASK``
   and ``TRACE_VALUE``, and set ``TRACE_ENABLE``.
#. Write ``TRACE_CONTROL`` bit 0 to arm (state 1). Add bit 4 for edge mode.
#. Poll ``TRACE_STATUS`` until the state is 3 (done).
#. Write ``TRACE_CONTROL`` bit 3 to read the trace out, and wait until
   ``TRACE_STATUS`` bit 2 has cleared.

Arming takes the current ``TRACE_GROUPS``, ``TRACE_EVENTS`` and edge bit for
the whole capture, and ``TRACE_STATUS`` bit 3 shows the edge bit. The four
core cycles after the arm take no sample, because the new group selection
needs them to reach the trigger compare. ``TRACE_MASK`` and
``TRACE_VALUE`` apply to each sample as it is taken, and ``TRACE_POST`` is
read when the trigger fires. While ``TRACE_ENABLE`` is clear no sample is
taken and the state and the counts hold.

Trigger
^^^^^^^

A sample matches when ``(sample & mask) == (value & mask)``. In edge mode
it counts only when the previous sample taken did not match, and the first
sample after arming never counts. The trigger fires on the
``TRACE_EVENTS``-th counted match after arming, and that sample is the
trigger sample. Capture then keeps ``TRACE_POST`` more samples and stops
(state 3). With ``TRACE_POST`` at 0 it stops at the trigger sample.

``TRACE_CONTROL`` bit 2 in state 1 makes the next sample taken the trigger
sample, matching or not. Bit 2 in any other state is ignored, and bits 0 and
2 in one write trigger on the first sample after arming. Bit 1 returns the
trace to state 0 from any state and keeps the memory. An arm in any state
starts a new capture, and bits 0 and 1 in one write arm.

Entries are counted from the oldest sample in the memory, which is the
first one a trace readout sends. ``TRACE_STATUS`` bits 26:16 give the entry
of the trigger sample, so after a complete capture they read
``2047 - TRACE_POST``. They read 0 until the trigger fires after an arm.
Entries not written since the trace was armed keep older data and are read
out as well.

Trace readout
^^^^^^^^^^^^^

``TRACE_CONTROL`` bit 3 starts a trace readout in state 0 or 3. The words
are a trace start word with the entry of the trigger sample, the 2,048
samples from entry 0 as quarters 0 to 3 (indices 0 to 8,191), and a trace
end word with index 2,048. A quarter carries the lane of the group that the
last arm selected for it, for older entries as well, and the lanes of the
reset value of ``TRACE_GROUPS`` when no arm has followed a reset.
``TRACE_STATUS`` bit 2
is set from the start until the end word has been handed to the host port.
The core sends one word per core cycle while the host port accepts them.

Bit 3 in state 1 or 2, or while a trace readout runs, is ignored, so you
disarm first to read a capture that has not finished. An arm while a trace
readout runs is ignored as well, because the readout needs a stable memory.
A core reset ends the trace readout, and the host port then sends an abort
word with reason 5. The reset returns the trace registers to their reset
values and leaves the memory as it was.

Probe groups
^^^^^^^^^^^^

Every probe bit is registered once next to its source, so all bits of one
sample come from the same core cycle. Counter fields are the low bits of the
live counters behind the registers named.

Groups 0 to 3 have the same layout, each for its own lane.

====== =================== ==================================================
Bits   Signal              Meaning
====== =================== ==================================================
8:0    ``pix_j``           row of the pixel offered to the filter
17:9   ``pix_i``           column of that pixel
20:18  ``pix_face``        face of that pixel
22:21  ``pix_ntap_log2``   log2 of its tap count
23     ``pix_valid``       the lane offers a pixel
24     ``pix_ready``       the filter takes it
25     ``req_valid``       the filter offers a tap to the L1
26     ``req_ready``       the L1 takes it
27     L1 lookup           a tag lookup was resolved
28     L1 hit              that lookup hit
29     L1 stall            the tag pipeline waited on a held way or a full
                           miss queue
30     ``miss_valid``      the L1 offers a miss to the tile fetch
31     ``miss_ready``      the tile fetch takes it
32     ``fill_valid``      a fill beat for this lane
33     ``rsp_valid``       the L1 offers a tap's quad to the filter
34     ``out_valid``       the filter offers a pixel pair to the packer
35     ``out_ready``       the packer takes it
====== =================== ==================================================

The shared groups are listed from bit 0 up. A field named "lowest lane" is
the lowest lane whose transfer was taken in that cycle, or 0.

===== ======= =========================================================
Group Bits    Field
===== ======= =========================================================
4     3:0     ``miss_valid`` of lanes 0 to 3
\     7:4     ``miss_ready`` of lanes 0 to 3
\     9:8     lowest lane of a miss taken
\     10      a miss was taken
\     17:11   ``miss_tx`` of that lane
\     23:18   ``miss_ty`` of that lane
\     29:24   ``miss_line`` of that lane
\     35:30   zero
5     11:0    ``L2_HITS``
\     23:12   ``L2_MERGES``
\     35:24   ``TILE_READS``
6     3:0     ``fill_valid`` of lanes 0 to 3
\     4       ``fill_last``
\     5       ``fill_abort``
\     11:6    ``fill_beat``
\     35:12   ``fill_line`` of lanes 0 to 3, 6 bits each from lane 0 up
7     20:0    ``tile_cmd_addr`` bits 23:3
\     27:21   ``tile_cmd_count``
\     28      ``tile_cmd_valid``
\     29      ``tile_cmd_ready``
\     30      ``tile_rd_valid``
\     31      ``tile_rd_ready``
\     32      ``tile_rd_last``
\     33      ``tile_abort``
\     35:34   zero
8     3:0     ``out_valid`` of lanes 0 to 3
\     7:4     ``out_ready`` of lanes 0 to 3
\     9:8     lowest lane of a pair taken by the packer
\     10      a pair was taken
\     13:11   ``out_face`` of that lane
\     18:14   ``out_brow`` of that lane
\     23:19   ``out_bcol`` of that lane
\     30:24   ``out_index`` of that lane
\     31      the packer is idle
\     32      the packer has written the last line of the job
\     33      a face buffer is finished
\     34      face buffer of the job
\     35      zero
9     20:0    ``face_cmd_addr`` bits 23:3
\     27:21   ``face_cmd_count``
\     28      ``face_cmd_valid``
\     29      ``face_cmd_ready``
\     30      ``face_wr_valid``
\     31      ``face_wr_ready``
\     32      ``face_wr_done``
\     33      ``face_abort``
\     35:34   zero
10    0       a job is running
\     1       job start, one cycle
\     2       job end or abort, one control cycle
\     3       job abort, one control cycle
\     4       a memory port reported an abort during the job
\     5       a job is pending
\     7:6     source buffer of the running job
\     8       face buffer of the job
\     9       a face buffer is finished
\     10      newest finished face buffer
\     12:11   buffer given to capture (3 skips frames)
\     14:13   readout state as in ``READOUT_STATUS``
\     15      readout kind
\     17:16   readout buffer
\     18      the readout is being cancelled
\     19      ``JOB_ENABLE``
\     20      ``CAPTURE_FREEZE``
\     28:21   ``JOB_COUNT``
\     31:29   ``JOB_ABORTS``
\     35:32   ``TRIGGER_DROPS``
11    0       a frame report from capture
\     1       the reported frame is complete
\     3:2     its source buffer
\     11:4    its frame number
\     12      the video-in domain was reset
\     13      video-in clock present
\     14      RGMII receive clock present
\     15      a display snapshot arrived
\     26:16   snapshot display line
\     27      snapshot shown valid
\     28      snapshot shown buffer
\     29      snapshot taken valid
\     30      snapshot taken buffer
\     35:31   ``FRAMES_CAPTURED``
12    15:0    ``reg_wdata`` bits 15:0 while ``reg_valid`` is high,
              ``reg_rdata`` bits 15:0 otherwise
\     29:16   ``reg_addr`` bits 15:2
\     30      ``reg_valid``
\     31      ``reg_ready``
\     32      ``reg_write``
\     33      ``reg_rvalid``
\     34      ``reg_error``
\     35      ``ctrl_en``
13    3:0     a lane may start its next block, lanes 0 to 3
\     7:4     a lane started a block, lanes 0 to 3
\     11:8    a lane has blocks left, lanes 0 to 3
\     35:12   blocks started in this job, 6 bits per lane from lane 0 up
14    35:0    ``LANE_MISSES0`` to ``LANE_MISSES3`` of the running job,
              9 bits each from lane 0 up
15    17:0    ``PACKER_STALLS``
\     35:18   ``SCAN_WAIT``
===== ======= =========================================================

Host port
---------

The host port is a gigabit RGMII Ethernet interface with its own MAC address
(``NET_MAC_HIGH``, ``NET_MAC_LOW``) and IPv4 address (``NET_IP``). It runs
at 1000 Mb/s full duplex only, so the PHY must link at 1000BASE-T (board
chapter, PHY straps). It takes two kinds of frame, register requests in UDP
and ARP requests for its IPv4 address, and drops every other frame. Each received frame with a good FCS
is counted once, in ``NET_RX_FRAMES`` when it is taken and in
``NET_RX_DROPS`` when it is dropped. ``NET_RX_DROPS`` also counts the frames
that the receiver discards before any check (bad FCS, RX_ER asserted after
the SFD whatever the FCS, shorter than 64 or longer than 1,518 bytes with the
FCS, or no room in the receive buffer),
and every burst of RX_DV that carries no frame because it has no SFD on a
byte boundary or shows RX_ER before its SFD, as at a receive delay outside
the window.

A frame is taken as a register request when every field in the table below
holds. The checks and the body CRC cover the frame up to the IPv4 total
length, and any bytes after it are Ethernet padding and are ignored. A
request is offered to the request engine only after its last byte has been
checked, and no further frame is read until the engine has taken it. In the
same way, no frame is read after an ARP request until the transmitter has
taken its reply.

=================== =====================================================================
Field               Required for a register request
=================== =====================================================================
destination MAC     the port's MAC address, so broadcast and multicast frames are dropped
ethertype           ``0x0800``, so a frame with a VLAN tag is dropped
version and IHL     ``0x45``, so a header with options is dropped
flags and offset    MF clear and fragment offset 0 (DF is ignored)
total length        28 to 1,500, and the frame holds all of it
header checksum     correct
protocol            17 (UDP)
destination IPv4    ``NET_IP``
destination port    17490
UDP length          the total length minus 20
UDP checksum        0, or correct over the pseudo-header, the UDP header and the payload
=================== =====================================================================

An ARP request is answered when every field below holds. Any other ARP
frame, such as a reply or a request for another address, is dropped.

=================== =====================================================================
Field               Required for an ARP reply
=================== =====================================================================
destination MAC     broadcast or the port's MAC address
ethertype           ``0x0806``
hardware type       1, address length 6
protocol type       ``0x0800``, address length 4
opcode              1 (request)
target IPv4         ``NET_IP``
=================== =====================================================================

The reply goes to the sender hardware address of the request, with opcode 2,
the port's MAC and IPv4 addresses as sender, and the sender of the request
as target. Responses and stream datagrams go to the MAC address, IPv4 address
and UDP port from which the request came, so the port never sends an ARP
request. Every IPv4 frame it sends has version 4, IHL 5, TOS 0, DF set,
TTL 64, protocol 17, a correct header checksum and UDP checksum 0. The
identification starts at 0 after a reset of the transmit domain and counts
up by one with every IPv4 frame. A frame shorter than 60 bytes is padded with
zeros to 60 bytes before the FCS.

======== ======= ===================================================================
UDP port Number  Use
======== ======= ===================================================================
register 17490   destination of register requests, source of their responses
                 (``0x4452``)
stream   17491   source of stream datagrams (``0x4453``)
======== ======= ===================================================================

All fields below are big-endian.

Register requests
~~~~~~~~~~~~~~~~~

A request carries up to 32 register operations, executed one at a time in
order. A response comes back for every request that is executed, repeated or
refused. A request with a wrong magic number is dropped without a response,
and so is a late copy of a request that is older than its client's entry
(case H8 below).

============ ===== =========================================================
Field        Bytes Meaning
============ ===== =========================================================
magic        2     ``0x4452``
version      1     1
opcode       1     1 execute, 2 release
sequence     4     chosen by the host
count        2     operations that follow, 1 to 32 for execute, 0 for release
reserved     2     zero
operations   8n    one entry per operation
============ ===== =========================================================

============ ===== =========================================================
Operation    Bytes Meaning
============ ===== =========================================================
flags        2     bit 0 write
address      2     byte address, word aligned (an unaligned address gives
                   ``reg_error``)
data         4     write data, ignored for a read
============ ===== =========================================================

An execute request is exactly ``12 + 8*count`` bytes of UDP payload and a
release exactly 12. Any other length, count, version or opcode makes the
request malformed.

The response has the header of the request, with the same magic and
version (also for a request with a wrong version, answered with status 1),
its opcode with ``0x80`` added, its sequence and count, and a status in place
of the reserved field. It then carries one result per operation, in order. A response with
status 1 or 2 has count 0 and no results, and so has the response to a
release.

====== ==================================================================
Status Meaning
====== ==================================================================
0      executed (or released)
1      malformed (length, count, version or opcode wrong), nothing executed
2      no client entry free, nothing executed
====== ==================================================================

============ ===== =========================================================
Result       Bytes Meaning
============ ===== =========================================================
flags        2     bit 0 write, bit 1 ``reg_error`` (address not mapped),
                   bit 2 not executed
address      2     as in the request
data         4     read data, zero for a write or an operation not executed
============ ===== =========================================================

An operation is not executed when its target is in reset or isolated, or
when it follows a write to ``SOFT_RESET`` in the same request. A write to
``SOFT_RESET`` should therefore be the last operation of its request. An
operation on the register bus of the core that gets no answer within 256
cycles of ``clk_tx`` (2.05 us) is not executed either. The core answers
within a few cycles while it runs, so this happens only around a core reset.
A write to ``MDIO_COMMAND`` while ``MDIO_STATUS`` bit 31 is set is not
executed, so a request never waits for an MDIO frame.

Repeats and clients
~~~~~~~~~~~~~~~~~~~

A client is a source IPv4 address and UDP port. The MAC address is not part
of it, and every response goes to the MAC address of the request that it
answers. The host port keeps one entry for each of at most four clients. An
entry holds the key of the client's last executed request, which is its
sequence number and body CRC, and the whole response to it. The body CRC is
the CRC-32 of the Ethernet FCS (same polynomial, initial value and final
inversion), taken over the whole UDP payload, so it covers the opcode, the
count and every operation. The entries sit on ``clk_ref`` and are cleared
only by power-on and the reset button. ``NET_CLIENTS`` shows which entries
are taken.

A request is behind its client's entry when the entry's sequence number
minus the request's, modulo 2\ :sup:`32`, lies between 1 and ``0x7FFFFFFF``.
A malformed request is answered before the entries are looked up.

====== ============================== ==========================================
Case   Request                        Outcome
====== ============================== ==========================================
H1     execute, client has an entry,  a repeat, the stored response is sent again
       same sequence and body CRC     and nothing is executed
H2     execute, client has an entry,  executed, the entry takes the new key and
       neither H1 nor H8              response
H3     execute, no entry, one free    the entry is taken, then as H2
H4     execute, no entry, none free   status 2, nothing executed or stored
H5     release, client has an entry   the entry is freed, status 0
H6     release, no entry              status 0, nothing changes
H7     malformed                      status 1, nothing executed or stored
H8     execute, client has an entry,  dropped without a response, nothing
       sequence behind the entry      executed or stored
====== ============================== ==========================================

A release frees the entry whatever its sequence number, and its response is
not stored. A resend of a release is therefore answered by H6 with the same
status 0.

You must keep these rules on the host:

* Give each new request of a client a sequence number ahead of the last
  one, for example one more. A new request that repeats the sequence number
  and body of the previous one is taken as a repeat and is not executed.
* Send the next request only when the response to the previous one has
  arrived, and drop any response whose sequence number is not that of the
  request you are waiting for.
* After status 2, resend the same request (same sequence number and body)
  until you get status 0. Status 2 only says that this copy was not
  executed. If an earlier copy took an entry, the resend is answered as a
  repeat.
* Send a release only when no copy of an earlier request of the client can
  still arrive, because a late copy after the release finds no entry and is
  executed again. Use the same source port again only when no copy of the
  release can still arrive either.
* A tool that starts on a port that may have been used before sends a
  release first, so that its first request is not taken as a late copy (H8)
  of an older one.

A client that stops without a release keeps its entry until the reset button
is pressed.

Requests are taken one at a time in arrival order, whoever sent them. The
response is written into the entry, and the key changes with it in one step,
before the response is sent. The next request is taken after the response
has left. A resend that arrives while its request is still executing waits in
the receive buffer and is answered as a repeat, and a copy of an older
request that arrives after a newer one is dropped (H8). A request that arrives
while the receive buffer (2 KB) is full is dropped and counted in
``NET_RX_DROPS``. Its sender gets no response and resends.

Stream
~~~~~~

Trace and readout data come back as 64-bit stream words in UDP datagrams.
A readout streams to the client whose request started it (but see case C23
below), and the trace readout to the client whose request set
``TRACE_CONTROL`` bit 3. A datagram carries the words of one readout only.

============ ===== =========================================================
Field        Bytes Meaning
============ ===== =========================================================
magic        2     ``0x4453``
count        2     words that follow, 1 to 180
sequence     4     datagram number, 0 at the start word of the readout
words        8n    stream words
============ ===== =========================================================

=========== ====== ==========================================================
Word field  Bits   Meaning
=========== ====== ==========================================================
type        63:60  word type (below)
lane        59:56  lane 0 to 3, or 15 for none
index       55:36  position of the word in its readout
data        35:0   payload
=========== ====== ==========================================================

==== =================== ======================= ====================================
Type Word                Index                   Data
==== =================== ======================= ====================================
1    face data           word offset in buffer   bits 31:0 SDRAM word
2    source data         word offset in buffer   bits 31:0 SDRAM word
3    trace data          ``4*sample + quarter``  one 36-bit quarter of a sample
8    readout start       0                       bits 31:0 frame tag, 33:32 buffer,
                                                 bit 34 kind (0 face, 1 source)
9    readout end         words sent              zero
10   trace start         0                       bits 10:0 entry of the trigger sample
11   trace end           samples sent            zero
15   abort               next index not sent     bits 3:0 reason (below)
==== =================== ======================= ====================================

Readout words, and the start, end and abort words of every readout, carry
lane 15. A trace quarter carries the lane of its probe group (groups 0 to
3), or 15. A face readout sends the whole face buffer (738,048 words) and a
source readout the whole source buffer (921,600 words), in address order and therefore in the layouts of the memory map. A trace
readout sends the 2,048 samples from the oldest, each as quarters 0 to 3.
Words of one readout are sent in index order. Words of a trace readout and
of a frame readout are merged in any order. A lost datagram is not sent
again. You can find the gap from the sequence and the index, and start the
readout again.

====== ==============================================
Reason Abort cause
====== ==============================================
1      a job or capture needed the pinned buffer
2      SDRAM domain reset
3      stopped by ``READOUT_CONTROL`` bit 2
4      RGMII transmit domain reset
5      core domain reset
====== ==============================================

An abort word ends the readout, and no word of that readout follows it. Its
index is the number of data words sent before it. When the transmitter
itself was reset (reason 4), the abort word is the first word of that
readout sent after its reset ends. The words that were waiting in the
transmitter are lost with the reset, so this abort word carries the index
that follows the last word read before the reset, and the datagrams that
were lost show as a gap in the sequence numbers. The client and the
datagram count of each readout are kept through the reset, so the abort
word goes to the same client as the rest of the readout.

A trace readout ends in the same way. When the core is reset during a
trace readout, it ends with reason 5 at the index of the next quarter, and
when the transmitter is reset, with reason 4 as above. The rest of that
trace readout is dropped.

Each readout numbers its datagrams from 0, and the frame readout and the
trace readout count separately. A datagram is closed and sent when it holds
180 words, after an end or abort word, after 4,096 cycles of ``clk_tx``
(32.8 us) in which its readout sent no word, or after 64 cycles without a
word while words of the other readout wait. A frame readout at 45 MB/s
reads 1 KB every 22.8 us, well within 32.8 us, so its datagrams are full
except the last one.

Host readout
~~~~~~~~~~~~

Host readout reads SDRAM at the lowest priority and is held to 45 MB/s. A
readout pins its buffer, and no producer ever waits for it.

====== ================================== =================================================
Kind   Condition                          Buffer read
====== ================================== =================================================
face   a job can run                      queued until the next job finishes, then the
                                          buffer of that job
source a job can run                      queued until the next trigger, then the source
                                          buffer of that job
face   no job can run                     at once, the newest finished face buffer
source no job can run                     at once, the newest complete source buffer
====== ================================== =================================================

No job can run when no job is running or pending and the input is lost,
capture is frozen or ``JOB_ENABLE`` is clear. A readout queued while a job
could run starts at once when no job can run any more, from the newest
buffer of its kind.
A start while a readout is queued or running has no effect on the readout
(case C23 below). When no job
can run and no buffer of the kind is finished or complete, the readout stays
queued. The pin is released when the end or abort word has been queued for
sending, because every data word has been read from SDRAM by then.

The readout reads its buffer in address order, in commands of 32 pieces
(1 KB). A token bucket on ``clk_tx`` is charged for every command. It holds
2,048 B (two commands) and refills at 45 MB/s, so in any interval of length
T a readout reads at most 2,048 B + 45 MB/s x T. Data words count as sent
once they are queued for sending, and ``READOUT_WORDS`` follows that count
while the readout runs.

A readout that is stopped or loses its buffer before its start word has
been sent still sends the start word, followed by the abort word at index 0.
A core reset before the start word has been sent ends the readout without
any word. A transmit reset between the start of the readout and its start
word gives the abort word alone, in a datagram with sequence number 0.

Receive delay
~~~~~~~~~~~~~

``rgmii_rxd`` and ``rgmii_rx_ctl`` pass a delay line before their input
registers. It has 128 taps of about 25 ps, and ``RX_DELAY`` bits 6:0 set
the tap in use. The reset value of 74 lies inside the receive window over
the whole assumed range of clock insertion delay (clock chapter, RGMII), so
the port receives from the first frame. The port corrects a wrong tap by
itself (hunting), and you set the exact tap of your board by calibration
after every power-on or button reset. Only these two resets restore
``RX_DELAY``. A reset of the receive domain (``SOFT_RESET`` bit 4 or
the receive clock monitor) changes neither register nor the hunt's count
of bad frames, and it adds no verdict. A frame whose RX_DV falls during the reset
sequence, or less than 0.2 us before it starts, can go unjudged. Frames
that end earlier are judged.

A change of the tap moves the delay line by one tap every 16 ``clk_ref``
cycles (640 ns), so a move over the whole range takes 81 us. ``RX_DELAY``
bit 30 is set while it moves. Frames received during a move can be damaged
and are then dropped and counted in ``NET_RX_DROPS``. The transmit side is
never affected.

Hunting and trials judge a tap by the frames received at it, whatever their
destination:

- a frame is good when its FCS is right and it is 64 to 1,518 bytes long;
- a frame is bad when its FCS is wrong at that length, when RX_ER is
  asserted in it, or when RX_DV falls without an SFD on a byte boundary;
- any other frame counts as neither.

Every frame is judged, however short the frames and the gaps between
them. The port takes the verdicts on ``clk_ref``, all those of one cycle
(40 ns) together. Frames whose RX_DV falls at least two cycles (80 ns)
apart are taken in different cycles and in their order. Closer frames can
be taken in one cycle, and their order is then lost.

While bit 29 (hunt) is set, as it is after reset, the port hunts for the
window. It counts bad frames in a row. A cycle that brings a good frame
clears the count and drops the bad frames of that cycle, whatever their
order against the good one. When the count reaches 8 and the cycle has
no good frame, bits 6:0 go up by 4 taps, from 124 and above back to 0 to 3,
and the delay moves. The count starts again at 0 after every move, so bad
frames beyond the eighth in that cycle are dropped, and it never runs
during a trial or a move. The port thus reaches the window after at most
32 steps, or 256 bad frames. Note that a host without an ARP entry for the
port sends only ARP requests, so give it a static entry. Clear bit 29
after calibration, so that a burst of line errors cannot move a good tap.

A trial lets you try a tap without losing the link. A write with bit 31
set moves the delay line to the trial delay (bits 14:8), waits 400
``clk_ref`` cycles (16 us, one longest frame and its verdict) after the end
of the move, keeps it there for the trial length (bits 23:16, in units of
163.84 us, 0 acting as 1), and then moves it back to bits 6:0. The hold
time is that trial length after the wait. ``RX_TRIAL`` is cleared when the
trial starts and counts the good and bad frames of the hold time only,
every one of them. A frame belongs to the hold time when its verdict is
taken during it, which is at most 0.4 us after RX_DV falls at the pins, so
a frame that the last step of the move can damage is never counted. The
wait starts again with every write to ``RX_DELAY``, also one that does not
move the delay line. The response to the write that starts the trial is sent as
for any write. A write during a trial takes effect at once, so bit 31 clear
ends the trial and bit 31 set starts it again with the new fields.

You calibrate in this order:

1. Clear bit 29, and start a trial at one tap with a length of a few
   milliseconds.
2. During the hold time, send register reads (``SCRATCH``) under the rules
   of repeats and clients above, with a time-out of 100 us before each
   resend, until 16 frames have left the host.
3. Read ``RX_DELAY`` until bits 31 and 30 are clear, then read
   ``RX_TRIAL``. The tap passes when no frame was bad and at least 16 were
   good.
4. Repeat for every fourth tap from 0 to 127, then write ``RX_DELAY`` with
   bit 31 clear and bits 6:0 at the centre of the widest run of passing
   taps.

A trial whose starting write is repeated from the client store (repeats and
clients above) does not run again, so its ``RX_TRIAL`` shows the earlier
hold time. Start each trial with a new sequence number, and repeat a tap
whose counts are too low.

Concurrent requests
-------------------

This table gives the outcome wherever two requests can meet on one address or
resource.

==== ====================================== ==================================================
Case Requests                               Outcome
==== ====================================== ==================================================
C1   two lanes miss on one tile             one SDRAM read, the later miss is merged and
                                            counts in ``L2_MERGES`` (cache protocols chapter)
C2   a miss to a tile whose fill is running waits for the last beat, then is served from the
                                            L2 and counts in ``L2_HITS``
C3   capture needs the source buffer pinned capture takes it, the readout ends with abort
     by a readout and no other buffer is    reason 1
     free
C4   a job needs the face buffer pinned by  the job takes it at its start, the readout ends
     a readout                              with abort reason 1
C5   a readout start and a job start in one the job start is taken first, then the readout
     cycle                                  rule
C6   a trigger while a job is pending       dropped and counted in ``TRIGGER_DROPS``
C7   a write to a job register during a job the running job keeps its copy, the next job uses
                                            the new value
C8   ``JOB_ENABLE`` cleared during a job    no new trigger, the running and pending jobs
                                            finish
C9   a write to ``CAPTURE_FREEZE``          takes effect at the next ``vin_vsync``, the frame
                                            being captured is finished
C10  two clients write one register         the request taken later wins, the order between
                                            clients is free
C11  two clients use one sequence number    separate entries, both requests are executed
C12  a response is lost and the request     the stored response is sent, nothing is executed
     resent                                 again
C13  a write to ``SOFT_RESET`` and its      the response is sent before the reset pulse, the
     resend                                 resend is a repeat, so the pulse fires once
C14  a register operation while its target  not executed (result flag bit 2), the rest of the
     domain is in reset                     request goes on
C15  an SDRAM domain reset during a         every outstanding command of every port ends with
     transfer                               ``abort``, the job aborts, a readout ends with
                                            reason 2 and the frame being captured is
                                            incomplete
C16  a receive domain reset during a frame  the frame is dropped, a request already taken is
                                            still executed and answered
C17  a transmit domain reset during a frame the frame is cut short and reaches the host with a
                                            bad FCS, a lost response can be fetched by a
                                            resend
C18  a read of a last-job counter in the    the old or the new value, never a mix, the order
     cycle it is updated                    is free
C19  a trace readout and a frame readout at datagrams of the two interleave, the order between
     once                                   them is free
C20  a stop while a readout is queued       the readout is cancelled, no word is sent and
                                            ``READOUT_ABORTS`` does not count
C21  a stop while a readout runs            the readout ends with an abort word of reason 3
                                            and counts in ``READOUT_ABORTS``
C22  a stop or a job that needs the pinned  the stream ends with its end word, but
     buffer after the last data word of the ``READOUT_STATUS`` shows an abort (reason 3 or
     readout has been queued                1) and ``READOUT_ABORTS`` counts it
C23  a readout start while a readout is     the start has no effect on the readout. The
     queued or running, from any client     stream goes to the client of the last start
                                            written before the readout left the queue, so a
                                            second client's start during the queue takes
                                            the stream
C24  ``READOUT_CONTROL`` bits 0 and 1 in    a face readout
     one write
C25  ``READOUT_CONTROL`` bit 2 with bit 0   with no readout, the readout is started and the
     or 1 in one write                      stop ignored. With one queued or running, the
                                            stop acts as in C20 or C21
C26  a face readout and the output scan on  both read it, in any order, and neither waits
     one face buffer
C27  ``TRACE_CONTROL`` bit 3 with bit 0 in  the trace is armed and the readout start is
     one write                              ignored
C28  ``TRACE_CONTROL`` bit 3 with bit 1 in  the trace is disarmed, and the readout starts
     one write                              only if the state was 0 or 3 before the write
C29  an arm or a trace readout start while  ignored, the readout goes on. A disarm returns
     a trace readout runs                   the state to 0 and the readout goes on
C30  a write to a trace register while the  ``TRACE_GROUPS`` and ``TRACE_EVENTS`` apply from
     trace is armed                         the next arm, ``TRACE_MASK`` and ``TRACE_VALUE``
                                            from the next sample, ``TRACE_POST`` if the
                                            trigger has not fired yet
C31  a write to ``MDIO_COMMAND`` while an   not executed (result flag bit 2), the running
     MDIO frame runs, from any client       frame goes on. ``MDIO_STATUS`` bits 15:0 hold the
                                            last read that ended, whoever started it
C32  ``PHY_CONTROL`` bit 0 set while an     the frame runs to its end unanswered. A read then
     MDIO frame runs                        returns the idle level of the line (``0xFFFF``
                                            with the board's pull-up)
C33  ``SOFT_RESET`` with several bits set   each domain runs its own reset sequence, all at
                                            once. A crossing between two of them closes on
                                            either request and opens when both have left
                                            reset
C34  a soft reset of a domain that is       no further reset, the domain leaves reset once
     already in its reset sequence (soft    the running sequence ends
     reset, lost clock or lost PLL lock)
C35  a write to ``RX_DELAY`` while the      taken at once. The delay line moves on from its
     delay moves, during a trial, or in the tap of that moment towards the new tap, and the
     cycle of a hunt step                   write wins over the hunt step
C36  an ARP reply, a response and a stream  each frame leaves whole, one at a time, the ARP
     datagram ready at once                 reply first, then the response, then the
                                            datagram
C37  a write to ``NET_IP`` and frames of    a frame that the receiver checks before the new
     other clients to the old address       address reaches it, a few cycles after the
                                            response to the write has left, is taken. A
                                            later one is dropped and counted in
                                            ``NET_RX_DROPS``
C38  a good and a bad frame taken in one    the good frame clears the hunt's count of bad
     ``clk_ref`` cycle                      frames and the bad frame is dropped (receive
                                            delay above), ``RX_TRIAL`` counts both
==== ====================================== ==================================================

The effect of each domain's reset alone is given in the specification chapter.
