Verification
============

The design is checked at two levels. A self-checking top-level testbench
(``tb/tb_top.sv``) runs ``davit_top`` under Verilator and drives it only at
its pins, with a video source and sink, a behavioural SDRAM and an RGMII PHY
and host model. It compares the displayed faces and the per-lane miss
counts with the bit-exact model, and all register access goes over UDP.
Unit tests run the RTL of one block, or of the SDRAM subsystem or the host
port, against the same models. The core units have their own test plan
(Core unit tests). Every test prints a ``PASS`` or ``FAIL`` line per check and
ends with ``N passed, N failed``.

Running the tests
-----------------

These targets run in CI (``make test``):

========================= ==============================================================
Command                   What it runs
========================= ==============================================================
``make test-top``         the model job at short size, then ``tb_top`` on short frames
``make test-top-equi``    ``tb_top`` with F 64 in equi-angular spacing (E1 to E3 below)
``make test-mem-units``   the SDRAM model, SDRAM subsystem, arbiter, FIFO, true dual-port
                          SRAM and video tests
``make test-host-units``  the PHY and host model self-test, the host port test and the
                          receive delay tests
``make test-cdc-units``   the word, pulse and count crossings and the reset controller
``make test-core-units``  the core units, trace capture included (Core unit tests)
``make test-overrun``     ``tb_top`` with jobs that overrun (design review R7)
``make test-framenum``    ``tb_top`` with a frame-numbered source across an abort (S2)
``make test-powerup``     ``tb_top`` from random flip-flop values on 17 seeds, up to the
                          first SDRAM access
``make test-faults``      the planted faults of ``tests/mutations.tsv``, each caught by
                          the check of its area (``tools/mutate.py``), which for
                          ``lane_tangent.sv`` is ``test-top-equi`` and for
                          ``cell_sram_2rw.sv`` is ``test-mem-units``
``make test-model``       the unit tests of the bit-exact model (model chapter)
``make test-cache``       a smoke test of four ``texel_cache`` lanes and ``tile_fetch``
``make test-docs``        the LPF against the bank plan, the pin tables of the interface
                          and board chapters, the floorplan rows, a parse of every
                          chapter, the pin settings in a packed bitstream (board
                          chapter), and seeded faults in each of these checks
``make test-lint``        Verilator lint of all RTL
``make test-icarus``      Icarus elaboration of ``davit_top`` in the four-state bench
``make test-synth``       synthesis of ``davit_top``, packed for the device, with the
                          flip-flop input check of the netlist, and the block RAM
                          and multiplier counts of the specification's unit and EBR
                          tables and of the floorplan's row tables against the
                          netlist, each with a seeded fault
``make test-lpf-nets``    the clock nets of the LPF against the synthesized top level
``make test-pnr-pack``    ``flow/pnr.sh`` with stand-ins for nextpnr and the python3
                          checks, which must fail when the committed seed's
                          configuration is missing or ``ecppack`` rejects it
========================= ==============================================================

These run outside CI:

============================== =========================================================
Command                        What it runs
============================== =========================================================
``make fullsim``               ``tb_top`` at full size up to the first job
``make r1-vsync``              four full-size jobs with an output VSYNC just before each
                               job ends (R1)
``make fullrate``              four full-size jobs at the 1080p30 input with trace and
                               face readouts running
``make r4-full``               four full-size jobs with trace and readout on and off (R4)
``make runs-short``            the three runs above on short frames
``SPACING=equiangular``        added to ``fullsim``, ``r1-vsync``, ``fullrate`` or
                               ``r4-full``, the same run in equi-angular spacing
``make runs-faults``           29 planted faults, each of which one run must catch
``make sdram-phase-window``    the SDRAM pin delays of both edges of the phase window
``make coverage``              line coverage of the RTL by the short-frame ``tb_top``
                               and its F 64 build in equi-angular spacing
``make fourstate``             four-state run of ``davit_top`` under Icarus after reset
``make netlist-smoke``         the first job on the synthesized netlist
``make netlist-smoke-equi``    the same at F 64 with the first job in equi-angular spacing
``make pnr``                   place and route on four seeds with the hold, crossing and
                               receive-window check (clock chapter)
``make hold-cases``            the planted cases of the hold and crossing check
``make model``                 the Murphi protocol models and their planted bugs
============================== =========================================================

Outputs go under ``build/``. The unit tests leave one log per test and a
``summary.txt`` in ``build/tb/units/``, ``build/host/units/`` and
``build/cdc/``, and the stressed runs leave their logs in ``build/runs/``. A test
that does not build, does not finish or prints no count line counts as
failed. ``test-top`` builds the expected faces with ``make model-build`` and
``davit_model --size short`` on the synthetic ``short_grid`` source, then
passes the source, the faces and the model summary to the testbench as
``+source=``, ``+faces=`` and ``+summary=``.

A check that fails on a known fault of the design is listed in
``tests/known_misses.txt``. The test still runs it and prints it as a listed
miss, and the run fails if a listed check passes again or an unlisted check
fails.

SDRAM model
-----------

``tb/sdram_model.sv`` models one 16M x 32 SDR SDRAM (4 banks, 8,192 rows, 512
columns) with CAS latency 2 or 3, burst lengths 1, 2, 4, 8 and full page,
sequential and interleaved order, single-location writes, DQM masking in both
directions, auto precharge, precharge all, auto refresh and burst terminate.
It runs under Verilator (``--timing``) and Icarus. Memory is allocated per
touched page, so a full-size run costs about 70 MB.

The pins of the simulation are the FPGA pins, and the model adds the board.
It delays ``sdram_clk`` to the part by ``CLOCK_DELAY`` and the other inputs by
``INPUT_DELAY``, checks ``tIS`` and ``tIH`` there, and returns read data
``READ_RETURN_DELAY`` later than a zero-delay part would, which includes the
FPGA's input buffer. A read word shows as unknown from ``CAPTURE_HOLD``
before it may change until ``CAPTURE_SETUP`` after it is valid, so the
zero-delay input register of the simulation takes X wherever the ECP5 input
register would miss its setup or hold. ``+sdram_clock_delay=``, ``+sdram_input_delay=`` and
``+sdram_read_return_delay=`` override the three delays. The model samples
the pins ``SAMPLE_LEAD`` (1 ns) before the next edge at the part, predicted
from the last period, because a sample at the edge races with the delayed
pins. ``SAMPLE_LEAD`` must stay below ``tIS``.

The timing defaults are the figures of the part table in the specification
(SDRAM budget), the IS42S32160B at the -7 speed grade, which names their
sources and marks the assumed ones (A). The model checks or applies every
figure of that table except ``tHZ``.

========================== ==========================================
Parameter                  Figure of the part table
========================== ==========================================
``T_CK3_MIN``, ``T_AC3``   tCK and tAC at CAS latency 3
``T_CK2_MIN``, ``T_AC2``   tCK and tAC at CAS latency 2
``T_RCD``, ``T_RP``        tRCD, tRP
``T_RAS_MIN``,             tRAS, tRAS max
``T_RAS_MAX``
``T_RC``, ``T_RRD``        tRC, tRRD
``T_WR``                   tWR
``T_RFC``                  tRFC
``T_MRD_CYCLES``           tMRD
``T_OH``                   tOH
``T_IS``, ``T_IH``         tIS, tIH
``INIT_WAIT``,             power-up pause and its refreshes
``INIT_REFRESHES``
``REFRESH_COUNT``,         refresh
``REFRESH_WINDOW``
========================== ==========================================

The board delays, nominal at the forwarded-clock phase of 3.75 ns, and the
input register of the FPGA are those of the clock chapter (Clocks and
resets, section SDRAM).

========================== ====================== ================
Parameter                  Figure                 Default
========================== ====================== ================
``CLOCK_DELAY``            clock to the part      3.35 ns
``INPUT_DELAY``            inputs to the part     3.62 ns
``READ_RETURN_DELAY``      read data lateness     4.85 ns
``CAPTURE_SETUP``,         ECP5 input register    0.317, 0.258 ns
``CAPTURE_HOLD``           setup, hold
========================== ====================== ================

The clock and input delays are the ECP5 clock to pin of the Trellis
database and the assumed board trace (A) of the clock chapter, each at the
middle of its range. The read return delay adds the trace back and the
input buffer of the FPGA. The top-level testbench, the
subsystem test and the netlist and four-state runs keep the timing defaults
and scale only the refresh window (below), so the controller's cycle counts
are checked against the part table. The runs at the edges of the phase
window, and the delays they use, are described in the clock chapter
(Checking the budget in simulation), and ``make sdram-phase-window`` runs
them.

Each rule has its own counter in ``rule_errors`` (numbers in
``tb/sdram_model_pkg.sv``), and ``errors`` counts them all. The first 40
violations are printed with their time.

==================== =============================================================
Rule                 Flagged when
==================== =============================================================
tRCD                 a read or write comes too soon after its activate
tRP                  an activate, refresh or mode load comes too soon after a
                     precharge (or after an auto precharge starts)
tRAS min, max        a precharge comes too soon after the activate, or a row stays
                     open too long
tRC, tRRD            two activates of one bank, or of two banks, are too close
tWR                  a precharge comes too soon after the last write data
tRFC, tMRD           any command comes too soon after a refresh or a mode load
refresh interval     fewer than ``REFRESH_COUNT`` refreshes fall in a window of
                     ``REFRESH_WINDOW``
bank state           an activate of an open bank, a refresh or mode load with a bank
                     open, a burst with auto precharge cut by a precharge or burst
                     terminate
no open row          a read or write to a bank without an open row
initialization       a command in the power-up pause, or anything before a precharge
                     all, 2 refreshes and a mode load
data timing          write data not driven where DQM is low (four-state only), DQ
                     driven by the controller while the part drives read data, write
                     data sampled while read data are on the bus
clock period         the clock is faster than tCK for the CAS latency, or its period
                     is not above tAC
mode register        reserved mode bits or codes
unsupported          CKE low during a burst (clock suspend and self refresh are not
                     modelled)
input setup          a command, address, CKE, DQM or write data change arrives at
                     the part less than tIS before the edge that uses it
input hold           such a change arrives less than tIH after that edge
==================== =============================================================

A short run cannot wait 64 ms, so the top-level testbench and the subsystem
test scale the window to 128 refreshes in 1 ms. That keeps the average rate
and leaves about two refreshes of slack for long commands. The model self-test
uses 8 in 62.5 us.

A testbench can read and write words directly with ``backdoor_read`` and
``backdoor_write``, and ``written_at`` returns the time of the last write of a
word (negative if never written). ``set_read_fence(lo, hi, time)`` makes every
read of a word in ``[lo, hi)`` that was written after ``time`` count in
``fence_errors``. ``tb_top`` moves the fence over both face buffers to every
rising edge of ``vout_vsync``, which checks that the output never reads a line
written after its frame began (design review R1). Only reads of the output
port are fenced. For each READ command the testbench pushes an entry onto
the model's ``fence_exempt`` queue, which is set when the command belongs to
the host port. Host reads are exempt because a host readout reads a finished
buffer after the output's VSYNC by design. ``set_watch(lo, hi, words)`` counts the activations that write fewer
than ``words`` words inside ``[lo, hi)`` (design review R3).

Top-level testbench
-------------------

``tb_top`` instantiates ``davit_top`` with short frames by default, with
short frames and F 64 with ``-DTB_EQUI``, and at full size with
``-DTB_FULL``.

============= ======================== ======================== =====================
Raster        Short frames             Equi-angular short       Full size
============= ======================== ======================== =====================
source        128 x 64, F 32, P 8      128 x 64, F 64, P 8      1920 x 960, F 480, P 8
video in      128 + 8 + 8 + 112        as short frames          1080p30
              pixels, 72 + 4 + 4 + 65
              lines (0.5 ms)
video out     160 + 8 + 8 + 176        256 + 8 + 8 + 80         1080p30 (29.6 us
              pixels (4.7 us line),    pixels (4.7 us line),    line)
              104 + 2 + 2 + 4 lines    168 + 2 + 2 + 4 lines
============= ======================== ======================== =====================

The short output line is 4.7 us long so that, as on the 29.6 us line of the
full raster, the output fetches its next line in time after a host read of
32 pieces has taken the SDRAM.

At F 32 the padded face reaches past the range of the tangent table, so
the lanes treat ``SPACING`` as cube there, and equi-angular jobs need the
``TB_EQUI`` build. Its 240x160 layout needs a raster of its own, because
``vout_raster`` refuses a layout larger than the active area. The 0.5 ms
input frame is kept: a job of 38,400 pixels takes about 0.66 ms, or
0.75 ms with the held misses below, inside the 1.5 ms trigger period.

The video source drives every active line with data enable, the source lines
centred and the other lines black, and changes its pins on the falling edge
of ``vin_clk``. Its clock runs 80 ppm fast, the output oscillator 100 ppm
slow, the reference 50 ppm slow and the RGMII receive clock 30 ppm fast. The
SDRAM and core clocks come from the simulation model of ``clock_gen`` and do
not drift. The sink samples on the rising edge of ``vout_clk``, finds the 3x2
layout centred in the active area and classifies every frame as background,
faces, faces then background (allowed after an SDRAM reset) or bad. A
mismatch is printed with its face, face pixel and active position.

``tb/rgmii_host_model.sv`` is the PHY and the host. It drives the receive
pins with each nibble in the centre of its half period, as an RGMII-ID PHY
does, and delays RXC by 1.91 ns, which stands for the routed clock delay and
the assumed insertion delay of the clock chapter, less the route of the
data, that the RTL does not model. On request it also drives random values
on the data pins outside a window around each RXC edge (0.695 ns before and
0.803 ns after it), which stands for the setup and hold of the input cells.
It does so only next to a frame nibble. Between frames the lines stay
steady at the idle pattern of a PHY (RX_CTL low, RXD at the in-band status
``0xD``). It sends whole Ethernet frames with preamble and FCS carrying
ARP, IPv4 and UDP. It serves six clients on two host MAC addresses, each
with its own address, port and sequence numbers, resends a request after a
time-out, and can drop a response on purpose. It checks each frame that the device
sends, decodes the stream words per client and counts datagram sequence gaps.
It also models the MDIO registers of the PHY and checks MDC and the MDIO
setup and hold.

The testbench drives only the pins. It watches a few internal signals
through the hierarchy, named by the defines ``TB_REG_BUS`` (``dut.core``, the
core register bus, to count the writes that reach it and to record the trace
reference), ``TB_RESETS`` (``dut``, the domain resets, isolation requests
and soft-reset pulses, and the expiry count that ``ISO_TIMEOUTS`` must
equal) and ``TB_PACKER`` (``dut.core.u_packer``, the lane inputs and write
port of the packer), and it reads the controller's commands in
``dut.memory`` for the fence, the busy cycles per port and the source buffer
that each video-in write goes to. It also compares ``STATUS`` as
``job_control`` drives it (``dut.core.u_job_control.status``) with
``capture_now`` of ``vin_capture`` (``dut.capture``) on every core cycle.

The test runs these steps in order. At full size it stops after step 5 and
runs the final checks.

#. Power-on reset. The button holds ``phy_rst_n`` low, and the SDRAM is
   initialized.
#. Registers over UDP. ``ID``, ``VERSION`` and ``CONTROL`` read their reset
   values, a ``SCRATCH`` write reaches the core bus once and reads back, an
   unmapped address answers ``reg_error``, ``NET_MAC_LOW`` and ``NET_IP``
   read the device address, and ``ISO_TIMEOUTS`` reads 0. An ARP request
   for the device is answered and
   one for another address is not. Requests with a bad FCS, a bad IPv4
   checksum, a wrong MAC, IP address or UDP port, a runt, an oversize frame
   and a VLAN tag are dropped, not executed, and counted in ``NET_RX_DROPS``.
#. Clients. Two clients with one sequence number are both executed once
   (R11). Client A's resend after client B's request is answered from A's
   entry, a fifth client is refused with status 2, a release is answered
   twice with status 0, and the fifth client's resend then executes once
   (S5). ``NET_CLIENTS`` shows the entries left.
#. MDIO and ``PHY_CONTROL``. A write and two reads reach the PHY registers
   with clean MDIO timing, and ``PHY_CONTROL`` bit 0 holds ``phy_rst_n`` low.
   The PHY model times every MDC pulse, and each must be 320 ns high, as
   must each low time inside a frame, within 1 ns.
#. First job. Background frames come first, then a frame equal to the model
   faces. ``LANE_MISSES0`` to ``3`` equal ``lane_misses0`` to ``3`` of the model
   summary, ``JOB_ABORTS`` is 0 and the job reads the source at most twice.
   ``PACKER_STALLS`` equals the stalls seen at the lanes and obeys the rule
   of the packer (Packer stalls below). At full size the job must fit
   5,000,000 core cycles.
#. Readouts (R8). A face readout queued for the next job and a source
   readout queued for the next trigger each return the whole buffer in
   order, with ``READOUT_TAG`` in the start word and no datagram sequence
   gap. The face readout reads the buffer of a later job.
#. Trace capture. The register bus is traced (probe group 12) with a trigger
   on a ``SCRATCH`` write and ``TRACE_POST`` 1,024. The trace stops at
   entry 1,023, its readout sends a start word, 8,192 quarters and an end
   word, and each sample equals the bus as the testbench recorded it.
#. Trace and host traffic (R4). One job runs with trace capture on all four
   lanes and one with a host face readout running. The miss counts equal the
   model after each, ``PACKER_STALLS`` is checked as after the first job,
   and the sink checks the displayed faces.
#. Cable pull of five input frames. The output keeps running, capture
   resumes within two frames of the clock returning and the pulled frame
   counts in ``FRAMES_INCOMPLETE``. With the cable pulled, with capture frozen
   and with ``JOB_ENABLE`` clear, a face and a source readout each start
   within 100 us, the face readout from the last job (S1).
#. Readout abort (C4). A face readout slowed by an ARP flood is aborted with
   reason 1 by the job that needs its buffer. ``READOUT_STATUS`` and
   ``READOUT_ABORTS`` show it, and the next readout is whole.
#. Readout requests that meet (``tb/top_conflicts.svh``). A face readout
   started by one client and again by a second while it waits for the next
   job streams to the second client, and further starts while it runs
   change nothing (C23). A stop from the first client ends it with an abort
   word of reason 3, shown in ``READOUT_STATUS`` and counted (C21).
   ``READOUT_CONTROL`` written with bits 0 and 1, then 1 and 2, then 0 and 2
   queues a face readout, cancels it and queues one again (C24, C25). With
   ``JOB_ENABLE`` clear a face readout of the buffer on screen is whole at
   more than 38 MB/s, while an output frame begins with no underflow and no
   bad frame (C26). A stop is then timed to reach the core just after the
   last data word, from the spacing of the last SDRAM command and that word
   and the latency of a stop written over UDP, moved by 100 ns after a miss
   in up to three readouts. Each outcome must be an abort word, an end word
   with reason 3 shown, or a whole readout, and the end word with reason 3
   must be reached (C22).
#. Domain resets over UDP (R10). Video in, video out, SDRAM, core, RGMII
   receive and RGMII transmit are each reset alone in mid-traffic by a
   ``SOFT_RESET`` write. The request is answered and the reset happens once,
   a lost response (core, receive, transmit) is fetched by a resend, a second
   resend is answered from the store and resets nothing, and a register read
   sent as the sequence ends is answered at once. Two face frames equal to
   the model follow each reset. A second client reads across the receive
   reset, and the transmit reset cuts a running readout, which ends with
   reason 4.
#. Resets with every crossing busy (``tb/top_resets.svh``). Each domain is
   reset again, timed inside an input frame, the video-out reset 2 us after
   an output VSYNC and the SDRAM and core resets during a job. Each sequence
   ends within 20 us, and across it ``FRAMES_CAPTURED``,
   ``FRAMES_INCOMPLETE``, ``TRIGGER_DROPS`` and ``JOB_ABORTS`` change by
   exactly the expected counts, no isolation wait expires (``ISO_TIMEOUTS``
   read over UDP) and no output frame is bad or cut. A core reset with
   ``vout_osc`` stopped then ends within the isolation time-out of 4,096
   reference cycles, ``ISO_TIMEOUTS`` goes up by exactly one,
   the video-out domain stays in reset until its clock returns, and faces
   come back.
#. Capture buffer in ``STATUS`` (``tb/top_capture.svh``). With ``JOB_ENABLE``
   clear, bits 9:8 read in mid-frame must equal the source buffer that the
   video-in writes of that frame address. They are read in the three frames
   after an SDRAM reset 100 to 200 us into a frame, and in the frame in which
   a source readout ends and the two after it. An ARP flood holds the
   readout past two frame ends, so its pinned buffer is the oldest when it
   is released. After ``CAPTURE_FREEZE`` is set in mid-frame they show the
   frame under way, then 3. In the next frame, which is complete, they show
   its buffer in mid-frame and 3 three input lines (10.3 us) after its last
   source line, which is later than its last video-in write. In the frame
   after it, source line 32 ends 3 pixels early (``shorten_line`` of the
   video source), so the frame is incomplete. At the same point they show
   the buffer that its writes address, and ``FRAMES_INCOMPLETE`` goes up by
   exactly one across it. Each of these reads must end before the next
   ``vin_vsync``. The cable is then pulled for 50 us while a frame is open,
   and the first read with bit 6 clear must show 3. ``FRAMES_CAPTURED`` must
   go up within three frames of the clock returning.
#. Final checks. No fence error, no bad frame, every frame of the configured
   raster, no SDRAM violation, every register access answered and every
   frame from the device well formed.
   Over the whole run, whenever ``STATUS`` bit 6 is set and bits 9:8 show a
   buffer, ``capture_now`` of ``vin_capture`` must have shown that buffer
   within the last 508.6 ns. That bound is two handshakes of
   ``overflow_crossing`` (the value just misses the publisher's sample, and
   each handshake takes at most 6 core and 7 video-in cycles) and the 4 core
   cycles from its request to ``core_capture_now``, 16 core and 14 video-in
   cycles in all. Cycles in which the core is isolated or in reset are
   skipped, because the host port executes no core read then. A new frame
   while bits 9:8 still read 3 is allowed. The check fails if no cycle with
   a buffer was examined, and the stressed runs leave this monitor off.
   The sink also times the syncs of every output frame at the pins in
   ``vout_clk`` cycles, leaving out the frames that a video-out reset cuts.
   As in CEA-861 format 34, VSYNC must rise and fall with an HSYNC leading
   edge and stay high for ``V_SYNC`` lines. DE must rise
   ``(V_SYNC + V_BACK)`` lines and ``H_SYNC + H_BACK`` cycles after VSYNC
   rises, and fall ``V_FRONT`` lines and ``H_FRONT`` cycles before it. That
   is 2,296 and 712 cycles on short frames, 2,200 and 712 at F 64 and
   90,392 and 8,888 at full size. The stressed runs make the same check.

A time-out (100 ms of simulated time at short size, 2 s at full size) fails
the test.

Packer stalls
~~~~~~~~~~~~~

The specification gives no figure for ``PACKER_STALLS``, so the testbench
checks it against a bound that follows from the packer's rules. The packer
holds two block rows, reserved in row order, and frees the older one when
its last beat has gone to the face-write port. A lane therefore stalls on
the packer only on a pixel whose block row is at least two rows past the
oldest row not yet written, and ``PACKER_STALLS`` can be at most four times
the core cycles in which the packer holds two rows. ``tb_top`` counts the
lane cycles with ``out_valid`` high and ``out_ready`` low at the packer's
lane inputs (through the hierarchy), checks every such cycle against the
rule, and compares their sum over the job with ``PACKER_STALLS``. The rows
written are taken 16 core cycles back, which allows for the packer's own
latency, and the whole job must have been seen.

On short frames a block row has only two blocks, fewer than the four
lanes, so lanes 0 and 1 wait at the end of each block for their partner
and for the row to drain. The first job of ``make test-top`` stalls 5,736
lane cycles of its 13,916 core cycles. The full-size job of
``runs/fullsim`` stalled none.

Stressed and full-size runs
---------------------------

``tb/top_runs.svh`` adds seven runs to ``tb_top``, built with ``-DTB_RUN`` and
chosen with ``+run=`` (``mk/runs.mk``). Each run reads the counters of each
job over UDP as it ends and keeps a table of jobs with their source and face
buffers. It traces each output frame to the newest job that had finished at
its VSYNC. Each run ends with the SDRAM, fence, raster and link checks of
``tb_top`` and checks that capture never writes a source buffer that a
running or pending job holds. A slow SDRAM is made by holding the tile-read
or face-write commands at their bridges for a set time (``+tile_hold_ns=``,
``+face_hold_ns=``).

=================== ======== ========================================================
Target              Size     What it checks
=================== ======== ========================================================
``test-overrun``    short    R7. The output runs 1% slow and tile-read and face-write
                             commands are held 10 and 8 us. Every job overruns the
                             trigger period, further triggers are dropped and counted
                             in ``TRIGGER_DROPS`` only while a job runs and one is
                             pending, and every third complete frame starts, waits or
                             is dropped. Every job reads one whole source frame, the
                             newest complete one at its trigger, unchanged until it
                             ends, with misses equal to the model, and every output
                             frame shows the newest finished job.
``test-framenum``   short    S2. Each source word carries its frame number (bits 23:16),
                             and the model gives one face set per number. An SDRAM
                             reset aborts the second job a quarter of the way in. The
                             next job writes the aborted job's face buffer, not the one
                             on screen, and reads the newest complete frame. No output
                             frame shows the aborted job's source frame.
``test-powerup``    short    Seventeen starts from random flip-flop values (fixed seeds
                             of ``+verilator+rand+reset+2``), the button pressed at
                             200 ns for 2 us. After the release the SDRAM pins carry
                             only NOP and deselect for 200 us, then PRECHARGE ALL, and
                             the SDRAM model sees a whole initialization. The run stops
                             at the first ACTIVE.
``r1-vsync``        full     R1. Tile reads are held so that a job fills most of its
                             window. A video-out reset places the output phase, and
                             the output clock is then steered so that a VSYNC comes
                             just before each of jobs 2 to 4 ends. Each following job
                             starts while the output still shows the buffer it writes,
                             and the fence holds throughout.
``fullrate``        full     Four consecutive jobs at the 1080p30 input, with the
                             trace armed for the whole run and face readouts back to
                             back, rates taken from the start of job 2 to that of
                             job 4. Input and output rates within 1% of the rasters,
                             job traffic within two source reads and one face write per
                             trigger, the host within 45 MB/s and each readout near
                             that cap, 350 MB/s in total, no input overflow, no
                             incomplete frame, no output underrun, no dropped trigger,
                             and each job within 5,000,000 core cycles and two source
                             reads.
``r4-full``         full     R4. Four jobs on one source, plain, with trace, with a
                             source readout and with both. Each job runs wholly under
                             its condition, each readout is whole, and the per-lane
                             misses are identical and equal to the model although
                             ``JOB_CYCLES`` differ.
``test-top-equi``   F 64     E1 to E3, the run ``spacing`` of ``tb/top_spacing.svh``
                             (below).
=================== ======== ========================================================

``make runs-short`` runs the three full-size modes on short frames.
Each run also compares ``PACKER_STALLS`` of every finished job with the
stalls seen at the lanes and checks each stall against the packer's rule
(Packer stalls above). Its final checks count a frame from the device with
a bad FCS as malformed, because no run resets the transmit domain.

With ``SPACING=equiangular`` the full-size runs and ``fullsim`` pass
``+spacing=equiangular``. The testbench then writes ``SPACING`` (and ``CQ``
when ``+cq=`` is given) before the first trigger, keeps it set in every
later ``CONTROL`` write, compares with the model's equi-angular faces and
misses (``davit_model --size full --spacing equiangular``), and checks that
every job started with ``SPACING`` set. The testbench takes the spacing of
each job from the ``CONTROL`` writes on the core register bus before its
``job_start``, and a core reset returns it to cube. Logs and model folders
carry the suffix ``-equiangular`` (for example ``build/runs/fullrate-equiangular.log``).

Equi-angular spacing
~~~~~~~~~~~~~~~~~~~~

``make test-top-equi`` writes the model's faces and summaries of the
``short_grid`` source at ``--size short-f64 --cq 41722`` in both spacings,
and a list of the pixels whose taps miss in L1, taken from the model's
pixel trace. The run loads the cube faces as face set 0 and the
equi-angular faces as set 1, writes ``CQ`` 41,722 (the model's value for
W 128 and F 64) and ``SPACING`` before the first trigger, and traces every
output frame to the job that should be on screen and to the set of the
spacing that job started with. Each finished job must be shown whole and
equal to its set, with per-lane misses equal to that set's summary.

#. Held misses (E1). During job 1 every listed miss at the first pixel of a
   block, or among its last 32 pixels (rows 14 and 15 of the block), waits
   300 core cycles. When the lane's tap generator takes such a pixel, the
   testbench forces ``miss_ready`` of ``tile_fetch`` low until the pixel's
   miss has waited 300 cycles, which holds the misses of the other lanes
   in that window as well. Every listed miss must be held exactly so.
#. Alternating spacing (E2). ``SPACING`` is cleared between jobs 1 and 2 and
   set between jobs 2 and 3. It is cleared 150 us into job 3 and set 150 us
   into job 4, so job 3 stays equi-angular, job 4 stays cube and job 5 is
   equi-angular.
#. Core reset in mid-evaluation (E2). The evaluator writes the sixteen
   column tangents of a lane's first block in about the first 150 cycles of
   a job, and it stays busy for most of the job because it works a row
   ahead. The testbench measures, in job 1, the cycles in which lane 0
   writes the columns of its first bank, and requests a core reset so that
   the job abort of its reset sequence lands half way through them in the
   next job, with the request-to-abort delay measured on each try. At the abort some lane
   must have written some but not all columns of its bank, and the job
   after the reset, with ``CQ`` and ``SPACING`` written again, must equal
   the model. Up to four tries are made.
#. Abort in mid-evaluation (E2). An SDRAM reset is aimed in the same way and
   must abort a job while a bank is half written. The next job must equal
   the model.

Output frames within a frame of the core reset up to two frames after the
next job, and around the SDRAM reset, may show background. Every job after
the last one waited for is left out. ``+fault=``, given as
``make test-top-equi TB_EQUI_EXTRA=+fault=NAME``, plants ``no_holds``
(nothing held), ``early_reset`` (resets aimed 100 us before the job),
``spacing_flip`` (job 2 taken as equi-angular) or ``swap_sets`` (the cube
faces expected in equi-angular jobs), and each makes its check fail.

``make runs-faults`` plants 43 faults in these runs (a shifted face set,
a changed miss count, a capture forced into a held buffer, a held output
port, a halved budget and others, listed in ``mk/runs.mk``) and passes only
if each one makes its named check print ``FAIL``. Fourteen of them trip the
setup, job-count and final checks that all run modes share (an SDRAM that
is never initialized, a dead receive line, a forced refresh, a cut output
line, a flipped transmit nibble, a held lane and others, runs/overrun). The
record of each run is kept in ``runs/`` under the name of its target.

Netlist smoke test
------------------

``make netlist-smoke`` runs three or more jobs on the synthesized netlist.
``tb/netlist/synth_short.tcl`` synthesizes ``davit_top`` at short-frame size
with ``synth_ecp5``, mapping LUTs with the ABC9 script of the release flow.
Before the run, ``make netlist-ff-cases`` shows that the flip-flop check
fails on a flop written only in its reset branch and on a truncated netlist,
``make netlist-ff`` checks that no flip-flop, DDR register or output pad
input of the netlist is undefined, and ``make netlist-models`` checks the
block RAM model against the RTL memories in each mode that ``synth_ecp5``
uses. Verilator then builds the netlist with the yosys ECP5 cell library and
``tb/netlist/ecp5_sim_models.sv``, which models the cells that the library
leaves out (PLL, DDR registers, multiplier, block RAM, input delay, I/O and
tristate buffers).

``tb/netlist/netlist_tb.sv`` uses the source, sink, SDRAM model and host
model of ``tb_top``. It initializes the SDRAM, reads ``ID`` over UDP, waits
for the first face frame and reads the miss counters over UDP. It then
polls ``JOB_COUNT`` over UDP until a second job has ended and reads the
miss counters again, writes ``SOFT_RESET`` bit 0 (video in), waits for two
more jobs and reads the miss counters, ``JOB_ABORTS`` and
``FRAMES_INCOMPLETE``. It passes when the faces and misses of every job
read equal the model, no job aborts, at most one input frame is
incomplete across the reset, and the fence, frame, raster, SDRAM and link
checks of ``tb_top`` hold. The record is ``runs/netlist``.

The short-frame netlist (F 32) holds no equi-angular tangent table, so
``make netlist-smoke-equi`` synthesizes ``davit_top`` again at F 64 with the
output raster of ``make test-top-equi`` (``NETLIST_SIZE=f64``), checks its
flip-flop inputs, and builds ``netlist_tb`` with ``NETLIST_EQUI``. The
testbench writes the ``CQ`` of F 64 and ``CONTROL`` = 0xD (``SPACING`` set)
over UDP after reading ``ID``, reads ``CONTROL`` back, and then makes the
checks above against the equi-angular faces and misses of the model that
``make test-top-equi`` uses.

Unit tests
----------

============================ ===================================================
Test (target)                Checks
============================ ===================================================
``sdram_model``,             every rule above fires on one illegal sequence and
``sdram_model_icarus``       on nothing else, setup and hold at the part with
(``test-mem-units``)         late, early and board-delayed instances, legal
                             traffic, DQM, backdoor, fence, watch, burst
                             terminate, auto precharge
``sdram_subsystem``          controller, arbiter and five bridges with the
(``test-mem-units``)         model. Random and fixed command patterns (4 pieces
                             at stride 128, tile, face line, 32 and 64 pieces,
                             single piece) on all ports at drifting clocks,
                             every read word and ``rd_last``, every read beat
                             captured inside its window at the pins, one
                             ``wr_done`` per write, every confirmed write in
                             memory, no timing violation under load with
                             refresh (at least 128 AUTO REFRESH in every 1 ms,
                             which fails a controller that restarts the
                             refresh interval at each refresh), the host port
                             alone at 40 to 45 MB/s, an
                             SDRAM reset and each client domain reset alone in
                             mid-traffic behind its isolation request,
                             ``abort`` on the live side, ``cmd_ready`` low during
                             every reset and a command accepted in the first
                             cycle ready returns
``sdram_arbiter``            round robin of the core ports, promotion of video
(``test-mem-units``)         out below 384 words and video in at 128 words
                             (specification's FIFO depth table), both promoted
                             ports in turn, host held to 45 MB/s and last in
                             line, single grants, no command replaced
``async_fifo``               order and count of 16-bit words over six phases of
(``test-mem-units``)         unrelated clocks and random rates, levels
``cell_sram_2rw``            the wrapper at 1024x18 and 2048x9 against a
(``test-mem-units``)         reference array, both read ports compared every
                             cycle. A write on either port is read on the
                             other and on its own, a write returns the old
                             word, an access with write enable low leaves the
                             word, a disabled port holds its read data and
                             never writes, both ports write in one cycle, and
                             4,000 cycles of random traffic end in a readback
                             of every word. Read data must change only at an
                             edge where its port is enabled. The stimulus
                             never makes the same-word accesses that the cell
                             wrappers section leaves undefined. ``davit_top``
                             does not instantiate this wrapper, so no output
                             of the design shows a fault in it and this test
                             is its only check
``vin_capture``              a frame captured into S1 in the tile layout, every
(``test-mem-units``)         command at least 32 words inside one page (design
                             review R3), complete frames reported only after
                             their ``wr_done``, capture after a cable pull,
                             abort and reset
``vout_raster``              layout position of every face, background, buffer
(``test-mem-units``)         switch at the VSYNC edge only, snapshot contents,
                             page splits, underruns, abort, first frame after
                             a reset, a read in the first cycle after reset,
                             VSYNC on HSYNC edges and its distance to the
                             first and last DE of every frame, as in
                             ``tb_top``
``rgmii_host_model``         CRC-32, ARP, requests from several clients, resends
(``test-host-units``)        after an ignored request and a dropped response,
                             the flags for bad FCS, receive error, runt, bad IPv4
                             checksum, fragment, oversize and UDP checksum,
                             stream decoding and sequence gaps, MDIO reads and
                             writes with their timing checks, receive timing,
                             the clock stopping with the cable
``host_port``                the host port RTL with the PHY and host model.
(``test-host-units``)        Register access through the core bus, 32
                             operations with the core slowed, host registers
                             kept off the core bus, ARP, frame counters, each
                             drop case, client entries, resends and releases
                             (R11, S5), each soft reset answered before its
                             pulse and fired once, domain resets with requests
                             in flight, MDIO with 320 ns MDC high and low
                             times, ``PHY_CONTROL`` and
                             ``ISO_TIMEOUTS``, trace readout,
                             each readout abort reason, readout rate between
                             40 and 45.9 MB/s, a change of ``NET_IP``, legal
                             SDRAM commands inside their buffer and none during
                             a transmit reset. Collision cases: a second
                             client's ``MDIO_COMMAND`` during a frame is not
                             executed and reads the first client's result
                             (C31), ``PHY_CONTROL`` bit 0 during a read lets
                             it end with ``0xFFFF`` (C32), an ARP reply and a
                             response that wait behind a trace datagram leave
                             in that order before the next one (C36), and a
                             frame to the old address queued behind a
                             ``NET_IP`` write is answered while one sent after
                             its response is dropped and counted (C37)
``rx_delay``                 ``RX_DELAY`` and ``RX_TRIAL`` over UDP: reset
(``test-host-units``)        value, move time per tap, trials and their length,
                             writes during a trial, frame verdicts for hunting,
                             hunt steps and wrap, hunting into the window from
                             a clock delay that puts the reset tap outside it,
                             the calibration procedure of the interface chapter
                             at two clock delays, and once more with a frame
                             damaged by the last step of the move to the centre
                             tap (review finding U2), receive and button resets,
                             the tap of every delay line against ``RX_DELAY``
                             after each move (through the hierarchy), the
                             window edges to one tap, and a host without an ARP
                             entry after power-on and after a receive reset,
                             with the window that the five pins share and the
                             least, middle and greatest clock delay:
                             the first ARP request is answered at the reset tap
                             and so is the first register request after it
                             (review finding T6). Three bad frames whose RX_DV
                             falls 0.25, 0.4 and 1 us before the isolation
                             request of a receive reset all count in
                             ``RX_TRIAL`` (review finding U15)
``rx_verdicts``               ``rx_delay_control`` alone, with verdict pulses on
(``test-host-units``)        ``clk_rx`` and ``RX_DELAY`` written on ``clk_ref``.
                             ``RX_TRIAL`` counts every verdict of bursts two
                             ``clk_rx`` cycles apart, good and bad alternating,
                             a good and a bad verdict in one ``clk_ref`` cycle
                             at 40 phases, 5,000 random verdicts one to six
                             cycles apart, and none outside the hold time. The
                             hold time begins 400 cycles after a write, after a
                             move and after a write during the hold time, and a
                             bad verdict taken 4 cycles before it begins is not
                             counted and one 4 cycles after is. At its end one
                             4 cycles before is counted and one 4 cycles after
                             is not (review finding U2). Both
                             counts stop at ``0xFFFF`` after 65,540 verdicts.
                             The hunt steps once on 8 and on 16 bad verdicts in
                             a burst, not on 7 or on 14 with a good one among
                             them, takes verdicts 80 ns apart in their order,
                             starts its count again after a move and a trial,
                             and keeps it across a receive reset, which adds
                             no verdict (interface chapter, receive delay, and
                             case C38). A write during a move turns the delay
                             line at once, and a write timed from 8 cycles
                             before to 8 after a hunt step always ends at the
                             written tap (C35)
``cdc_word``, ``cdc_pulse``  words and pulses over unrelated clocks with resets
(``test-cdc-units``)         and isolation in mid-transfer. Every word arrives
                             whole, once and in order, no word or pulse arrives
                             while the source is isolated or in reset, every
                             isolation request is acknowledged, and at most one
                             word per reset is lost
``cdc_count``                events at up to one per source cycle over
(``test-cdc-units``)         unrelated clocks (125 and 25 MHz among them) with
                             isolated resets of either side at full rate, with
                             the source clock stopped, a second source reset
                             as the source opens and resets without
                             isolation. Every event taken arrives once, none
                             arrives while the source is isolated or in reset
                             or beyond those taken, the events taken before the
                             source closes arrive before the acknowledge, and
                             no cycle takes more than one period of each clock
                             can hold
``reset_control``            power-on, a domain sequence of isolation then
(``test-cdc-units``)         reset, the isolation time-out on a silent domain
                             with each expiry counted, a second core reset
                             with the video-out clock still stopped (no
                             expiry), an acknowledge left high by a stopped
                             clock (one expiry), the video-in loss reported
                             once, and no domain reset before its
                             acknowledges are in or its wait expires.
                             ``SOFT_RESET`` with three bits starts the three
                             sequences in one cycle, and each request falls
                             after its domain has left reset (C33). Soft resets
                             during the isolation and the hold add no reset
                             and no hold time (C34). Two waits that expire in
                             one cycle add 2 to ``iso_timeouts`` in one step,
                             and a pair at 254 saturates at 255 (review
                             finding U12)
============================ ===================================================

Each seeded-bug script copies one file, applies one edit and expects a named
message in the run.

====================================== ===== ==================================================
Script or target                       Bugs  Files
====================================== ===== ==================================================
``tests/unit/mem/seeded_bugs.sh``      12    SDRAM model (tRCD, setup), subsystem read latency,
                                             controller ``T_RCD``, ``T_RFC`` and refresh
                                             interval restarted at each refresh, arbiter token
                                             bucket, FIFO full flag, ``cell_sram_2rw`` (write
                                             condition inverted on each port, new word
                                             returned on a write, read data loaded by a
                                             disabled port)
``tests/unit/video/seeded_bugs.sh``    5     ``vin_capture``, ``vout_raster``
``make cdc-units-seeded``              21    ``cdc_word``, ``cdc_pulse``, ``cdc_count``,
                                             ``reset_control``
``make host-units-seeded``             8     ``host_registers`` (C31, C37), ``mdio_master``
                                             (C32, MDC pulse), ``net_tx`` (C36), ``rx_delay_control``
                                             (C35, U15)
``make core-units-seeded``             27    every core unit test, seven of them in the
                                             mapping lane's equi-angular spacing, three more
                                             for ``trace_capture`` and six for
                                             ``job_readout`` (Core unit tests)
====================================== ===== ==================================================

Results
-------

Each figure below names the run that made it.

========================= ====================== ==============================================
Test                      Result                 Run and note
========================= ====================== ==============================================
``tb_top``, short frames  218 passed, 0 failed   ``make test-top`` at ``28a7361`` with the
                                                 ``STATUS`` monitor of the final checks, 63 ms
                                                 of simulated time in 443 s of Verilator
                                                 (2,657,961 of 3,136,313 core cycles with a
                                                 buffer, none stale). With the RTL of
                                                 ``8d10bca`` the monitor fails after each
                                                 video-in reset alone (28,675.650 and
                                                 40,394.870 us). Bits 9:8 show the buffer of
                                                 the discarded frame with bit 6 set for 0.48 us
                                                 past the 508.6 ns bound, because
                                                 ``overflow_crossing`` stays closed until the
                                                 sequence ends (217 passed, 1 failed). With the
                                                 ``davit_top`` change of ``8d10bca`` also
                                                 reverted, it fails for 0.36 us after each
                                                 cable pull (14,144.170 and 61,739.710 us) as
                                                 well. At
                                                 ``78faef6``, 217 passed, 0 failed, 63 ms of
                                                 simulated time in 442 s of Verilator,
                                                 against 61 ms in 406 s with the 213 checks
                                                 of ``698d7fc`` on the same machine. In a
                                                 copy of ``78faef6``, each new capture check
                                                 fails alone with its fault: ``capture_now``
                                                 of ``vin_capture`` gated by ``frame_ok``
                                                 (short line), or never 3 (complete frame),
                                                 the clock-present gate of ``STATUS`` in
                                                 ``job_control`` removed (clock absent), and
                                                 a source whose VSYNC stays low after the
                                                 pull (capture resumes). At ``ac381cc``,
                                                 ``.ci/run`` took 670 s of Verilator. With the
                                                 ``vout_raster`` and ``mdio_master`` of
                                                 ``38f89d1`` the VSYNC and MDC checks fail
                                                 (every one of 99 frames 1,944 and 1,064
                                                 cycles, 3 of 192 MDC pulses short), and
                                                 with its ``job_control``, ``core_top``,
                                                 ``vin_capture`` and ``davit_top`` the three
                                                 ``STATUS`` checks fail, each run on a
                                                 working tree before the capture case and
                                                 the sync checks were merged
``test-powerup``          17 of 17 seeds         ``.ci/run`` at ``ac381cc``, PRECHARGE ALL
                                                 201.428 us after the release on every seed.
                                                 With the ``davit_top`` of ``38f89d1``, 8 of
                                                 17 seeds fail (PRECHARGE ALL 1.492 us after
                                                 the release on seed 3)
``tb_top``, equi-angular  27 passed, 0 failed    ``make test-top-equi``, about 16 ms of simulated
short frames, F 64                               time in 180 s beside the other targets
                                                 (``.ci/run`` at ``c4951ba``). Before the
                                                 model's revised arithmetic was merged,
                                                 every equi-angular job showed faces unlike
                                                 the model (misses equal, 23 passed, 3
                                                 failed). With planted fault 8 it adds
                                                 191 s to ``make -j4 test`` (1,419 s at
                                                 ``6edf58b`` against 1,228 s at
                                                 ``acd83fe``, run side by side)
``tb_top``, full size     48 passed, 0 failed    ``make fullsim``, ``runs/fullsim``, from a
                                                 clean checkout of ``8e57088``
``sdram_model``           43 passed, 0 failed    ``make test-mem-units``
``sdram_model_icarus``    44 passed, 0 failed    ``make test-mem-units``, one check more
                                                 (undriven write data)
``sdram_subsystem``       21 passed, 0 failed    ``make test-mem-units``
``sdram_arbiter``         17 passed, 0 failed    ``make test-mem-units``
``async_fifo``            4 passed, 0 failed     ``make test-mem-units``
``cell_sram_2rw``         32 passed, 0 failed    ``make test-mem-units`` at ``9fd3c34``, 16
                                                 checks at each size. Planted fault 9 (port
                                                 B's write condition inverted) fails 22 of
                                                 them
``vin_capture``           11 passed, 0 failed    ``make test-mem-units``. The first runs failed
                                                 on a responder that popped its address queue
                                                 twice per beat
``vout_raster``           26 passed, 0 failed    ``make test-mem-units``. Its first run found
                                                 three RTL faults (faces after an abort, the
                                                 buffer taken before the VSYNC edge, faces in
                                                 the first frame after a reset), now fixed.
                                                 Its raster model once put VSYNC a line
                                                 late, as the RTL did, so the snapshot
                                                 frame count failed (48 errors) once the
                                                 RTL was mended, until the model followed
``rgmii_host_model``      45 passed, 0 failed    ``make test-host-units``
``host_port``             160 passed, 0 failed   ``make test-host-units``
``rx_delay``              106 passed, 0 failed   ``make test-host-units``. A listed miss
                                                 (``NET_RX_DROPS`` missed bursts without an
                                                 SFD) passes since the receive buffer counts
                                                 them (``runs/rx-first-frame``). Its first run
                                                 failed on the simulation model of the delay
                                                 line, which lost pin changes closer than the
                                                 delay. The first-frame checks failed at both
                                                 ends of the insertion range on the reset tap
                                                 of 95
``rx_verdicts``           35 passed, 0 failed    ``make test-host-units``. On the toggle
                                                 pulse crossings of the earlier
                                                 ``rx_delay_control`` it failed 12 of 25
                                                 checks (``runs/rx-verdicts``), and before
                                                 the trial's wait 5 of 33
                                                 (``runs/rx-settle``)
``cdc_word``              8 passed, 0 failed     ``make test-cdc-units``
``cdc_pulse``             6 passed, 0 failed     ``make test-cdc-units``
``cdc_count``             8 passed, 0 failed     ``make test-cdc-units``, 213 reset sequences
``reset_control``         27 passed, 0 failed    ``make test-cdc-units``
core units                14 of 14 tests pass    ``make test-core-units``, ``trace_capture``
                                                 45 passed, ``job_readout`` 10 passed,
                                                 ``map_lane_256`` 18 passed (Core unit tests)
core seeded bugs          27 passed, 0 failed    ``make core-units-seeded``
SDRAM phase window        9 passed, 0 failed     ``runs/sdram-timing``
memory seeded bugs        12 passed, 0 failed    ``tests/unit/mem/seeded_bugs.sh`` at ``9fd3c34``
video seeded bugs         5 passed, 0 failed     ``tests/unit/video/seeded_bugs.sh``
crossing seeded bugs      21 passed, 0 failed    ``make cdc-units-seeded``
host seeded bugs          8 passed, 0 failed     ``make host-units-seeded``
========================= ====================== ==============================================

The stressed and full-size runs, coverage, the four-state run and the
netlist smoke test report in their records in ``runs/``.

Not covered yet
---------------

* ``PACKER_STALLS`` is checked against a bound derived from the packer's
  rules, because the specification states none, and the slow-lane case of
  R6 runs in the ``face_packer`` unit test only.
* The testbench tells the PHY and host model of every transmit domain
  reset. A malformed frame (short, bad FCS, bad preamble or ``TX_ER``) that
  began before the latest one counts as cut short by it (case C17), and
  every other malformed frame fails the final check of ``tb_top`` and of
  the run modes. The transmit reset of the short-frame test checks that the
  one frame under way at the reset is cut and no other. A frame cut so late
  that it still ends well formed is taken as a good frame.
* Setup and hold at the SDRAM pins are checked in simulation with one value
  per delay, and the model has no DQ output enable. ``flow/hold_check.py``
  compares the routed delays with the budget of the clock chapter on every
  seed of ``make pnr``.
* Under Verilator undriven write data read as zero, so that rule needs an
  Icarus run.
* Host reads are not fenced. A readout is checked word by word against the
  model instead, so a torn buffer shows only in a readout's contents.
* Isolation requests back to back and the write-beat gating after an abort
  have no directed test.
* The collision cases C21 to C37 have the directed tests below. C30 is
  covered by the ``trace_capture`` cases on registers written while armed,
  and the writes during a trial of C35 by ``rx_delay``. Two parts are not
  reached. The crossing rule of C33 (a cell closes on either request and
  opens when both domains have left reset) is checked at the reset
  controller only, because no crossing test raises both requests at once.
  C22 with a job that needs the pinned buffer is checked at ``job_readout``
  only, because the job start cannot be timed into the few hundred
  nanoseconds after the last data word at the top level.

  ===== ======================================================= ========
  Case  Test                                                    Checks
  ===== ======================================================= ========
  C21   ``tb_top`` (``top_conflicts``), ``job_readout``         3, 1
  C22   ``tb_top``, ``job_readout``                             2, 2
  C23   ``tb_top``, ``job_readout``                             3, 1
  C24   ``tb_top``, ``job_readout``                             1, 1
  C25   ``tb_top``, ``job_readout``                             2, 3
  C26   ``tb_top``                                              3
  C27   ``trace_capture``                                       1
  C28   ``trace_capture``                                       3
  C29   ``trace_capture``                                       1
  C30   ``trace_capture`` (earlier cases)                       3
  C31   ``host_port``                                           2
  C32   ``host_port``                                           2
  C33   ``reset_control``                                       3
  C34   ``reset_control``                                       2
  C35   ``rx_verdicts``, ``rx_delay`` (trial)                   2
  C36   ``host_port``                                           2
  C37   ``host_port``                                           3
  ===== ======================================================= ========
* A host without an ARP entry sends a request about once a second. The
  ``rx_delay`` test sends them 50 us apart, so it shows that the first one is
  answered but not the time a hunt would take on the board.
* The saturation of ``RX_TRIAL`` is tested on ``rx_delay_control`` alone
  (``rx_verdicts``), because 65,535 frames at the pins take 44 ms of
  simulated time.
* Which of two verdicts less than 80 ns apart a cycle takes is free, so
  the ``rx_verdicts`` test checks a bad verdict followed within 80 ns by a
  good one while hunting only where every split of the pair gives the same
  tap.
