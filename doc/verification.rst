Verification
============

The design is checked at two levels. A self-checking top-level testbench
(``tb/tb_top.sv``) runs ``davit_top`` under Verilator with a behavioural SDRAM,
a video source and sink, a register driver and an idle RGMII PHY, and compares
the displayed faces and the per-lane miss counts with the bit-exact model.
Unit tests of the memory side and the video units run the RTL of one block or
of the SDRAM subsystem against the same models. Every test prints a ``PASS``
or ``FAIL`` line per check and ends with ``N passed, N failed``.

Running the tests
-----------------

================================= ===========================================================
Command                           What it runs
================================= ===========================================================
``make test-mem-units``           every unit test below, with a summary line per test
``make test-top``                 the model job at short size, then ``tb_top`` on short frames
``make fullsim``                  ``tb_top`` at full size for at least one job (outside CI)
``tests/unit/mem/seeded_bugs.sh`` four unit tests against copies of one file with a planted bug
================================= ===========================================================

Outputs go to ``build/tb/``. Each unit test leaves its log in
``build/tb/units/<name>.log`` and the summary in ``build/tb/units/summary.txt``.
A test that does not build or run counts as failed. ``test-top`` builds the
expected faces with ``make model-build`` and ``davit_model --size short`` on
the synthetic ``short_grid`` source, then passes the source, the faces and the
model summary to the testbench as ``+source=``, ``+faces=`` and ``+summary=``.

SDRAM model
-----------

``tb/sdram_model.sv`` models one 16M x 32 SDR SDRAM (4 banks, 8,192 rows, 512
columns) with CAS latency 2 or 3, burst lengths 1, 2, 4, 8 and full page,
sequential and interleaved order, single-location writes, DQM masking in both
directions, auto precharge, precharge all, auto refresh and burst terminate.
It runs under Verilator (``--timing``) and Icarus. Memory is allocated per
touched page, so a full-size run costs about 70 MB.

The model samples its pins ``SAMPLE_LEAD`` (1 ns) before each edge of
``sdram_clk``, because Verilator and Icarus order a zero-delay race at the
edge differently. Read data are driven from ``tAC`` after one edge to ``tOH``
after the next, plus ``READ_RETURN_DELAY``. A zero-delay testbench leaves out
the clock-to-pin and trace delays of the forwarded clock, so the testbenches
set ``READ_RETURN_DELAY`` to 5 ns (4.0 ns clock to pin and 0.5 ns of trace
each way, the middle of the assumed figures of the clock chapter).

=================== ========= ===========================================================
Figure              Value     Source
=================== ========= ===========================================================
tRCD, tRP           22.5 ns   ISSI IS42/45VM32160D data sheet, table 12, -75
tRAS                45 ns to  same
                    100 us
tRC                 67.5 ns   same
tRRD                15 ns     same
tWR (tDPL)          15 ns     same
tRFC                110 ns    same
tMRD                2 clocks  same
tCK at CL 3 / CL 2  7.5 / 10  ISSI IS42S32160C data sheet, key timing parameters, -75
                    ns
tAC at CL 3 / CL 2  6 / 6.5   same
                    ns
tOH                 2.5 ns    smaller of IS42VM32160D and Alliance AS4C32M16SB table 16
refresh             8,192 in  IS42S32160C address table
                    64 ms
power-up pause      100 us,   assumed from the Micron 128Mb SDRAM data sheet, note 6,
                    then 2    because no ISSI power-up section could be read
                    refreshes
=================== ========= ===========================================================

The AC table of the 3.3 V IS42S32160C could not be read, so the 1.8 V part of
the same organization supplies the minimum times. Every one of them is equal
to or larger than the 3.3 V Alliance AS4C32M16SB (-7) figure, except that
tRFC is much larger there (110 ns against 63 ns). You can change each figure
with a parameter once the board part is chosen.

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
                     ``REFRESH_WINDOW`` (8,192 in 64 ms)
bank state           an activate of an open bank, a refresh or mode load with a bank
                     open, a burst with auto precharge cut by a precharge or burst
                     terminate
no open row          a read or write to a bank without an open row
initialization       a command in the power-up pause, or anything before a precharge
                     all, 2 refreshes and a mode load
data timing          write data not driven where DQM is low (four-state only), DQ
                     driven by the controller while the part drives read data, write
                     data sampled while read data are on the bus
clock period         the clock is faster than tCK for the CAS latency
mode register        reserved mode bits or codes
unsupported          CKE low during a burst (clock suspend and self refresh are not
                     modelled)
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
written after its frame began (design review R1). ``set_watch(lo, hi, words)``
counts the activations that write fewer than ``words`` words inside
``[lo, hi)`` (design review R3).

Top-level testbench
-------------------

``tb_top`` instantiates ``davit_top`` with short frames by default and full
size with ``-DTB_FULL``.

============= ============================== ================================
Raster        Short frames                   Full size
============= ============================== ================================
source        128 x 64, F 32, P 8            1920 x 960, F 480, P 8
video in      128 + 8 + 8 + 112 pixels,      1080p30
              72 + 4 + 4 + 65 lines (0.5 ms)
video out     160 + 8 + 8 + 16 pixels,       1080p30
              104 + 2 + 2 + 4 lines
============= ============================== ================================

The video source drives every active line with data enable, the source lines
centred and the other lines black, and changes its pins on the falling edge
of ``vin_clk``. Its clock runs 80 ppm fast, the output oscillator 100 ppm
slow, the reference 50 ppm slow and the RGMII receive clock 30 ppm fast. The
SDRAM and core clocks come from the simulation model of ``clock_gen`` and do
not drift. The sink samples on the rising edge of ``vout_clk``, finds the 3x2
layout centred in the active area and classifies every frame as background,
faces, faces then background (allowed after an SDRAM reset) or bad. A
mismatch is printed with its face, face pixel and active position.

Until the host port carries register access, the register bus of the core is
forced through the hierarchy. The paths are set by the defines
``TB_REG_BUS`` (``dut.core``), ``TB_CTRL_EN`` (``dut.core.ctrl_en``) and
``TB_RESETS`` (``dut``, whose ``soft_valid``, ``soft_mask`` and ``rst_*``
signals give the domain resets).

The test runs these steps in order:

#. Power-on reset and SDRAM initialization.
#. Register reads of ``ID``, ``VERSION`` and ``CONTROL``, a ``SCRATCH`` write
   and read, and an unmapped address that must answer ``reg_error``.
#. Background frames before the first job, then a frame equal to the model
   faces. ``LANE_MISSES0`` to ``3`` must equal ``lane_misses0`` to ``3`` of
   the model summary, and ``JOB_ABORTS`` must be 0.
#. A cable pull of two input frames. The output must keep running, capture
   must resume and the pulled frame must count in ``FRAMES_INCOMPLETE``.
#. A reset of each domain alone (video in, video out, SDRAM during a job,
   core, RGMII receive and transmit), each followed by a register read in the
   first control cycle after the reset ends and two more face frames equal
   to the model.
#. Final checks: no fence error, no bad frame, every frame of the configured
   raster, no SDRAM violation and every register access answered.

A time-out (60 ms of simulated time at short size) fails the test.

Unit tests
----------

====================== =================================================== =========================
Test                   Checks                                              Seeded bug that it catches
====================== =================================================== =========================
``sdram_model``        every rule above fires on one illegal sequence and  tRCD no longer checked
(Icarus and Verilator) on nothing else, legal traffic, DQM, backdoor,      in the model
                       fence, watch, burst terminate, auto precharge
``sdram_subsystem``    controller, arbiter and five bridges with the       controller ``T_RCD`` 2
                       model. Random and fixed command patterns (4 pieces
                       at stride 128, tile, face line, 32 and 64 pieces,
                       single piece) on all ports at drifting clocks,
                       every read word and ``rd_last``, one ``wr_done``
                       per write, every confirmed write in memory, no
                       timing violation under load with refresh, the host
                       port alone at 40 to 45 MB/s, an SDRAM reset and
                       each client domain reset alone in mid-traffic
                       behind its isolation request, ``abort`` on the
                       live side, ``cmd_ready`` low during every reset and
                       a command accepted in the first cycle ready returns
``sdram_arbiter``      round robin of the core ports, promotion of video   token bucket ignored
                       out below 384 words and video in at 128 words
                       (specification's FIFO depth table), both promoted
                       ports in turn, host held to 45 MB/s and last in
                       line, single grants, no command replaced
``async_fifo``         order and count of 16-bit words over six phases of  full flag one pointer
                       unrelated clocks and random rates, levels           bit short
``vin_capture``        a frame captured into S1 in the tile layout, every  frame reported complete
                       command at least 32 words inside one page (design   before its ``wr_done``
                       review R3), complete frames reported only after
                       their ``wr_done``, capture after a cable pull,
                       abort and reset
``vout_raster``        layout position of every face, background, buffer   face line read across a
                       switch at the VSYNC edge only, snapshot contents,   page, switch to the next
                       page splits, underruns, abort, first frame after    frame's buffer, snapshot
                       a reset, a read in the first cycle after reset      of the fetched line
====================== =================================================== =========================

Results
-------

These are the results at the commit of the README's status section.

=================== ================ ====================================================
Test                Result           Note
=================== ================ ====================================================
``sdram_model``     34 and 33 passed Icarus runs one check more (undriven write data)
``sdram_subsystem`` 20 passed
``sdram_arbiter``   13 passed
``async_fifo``      4 passed
``vin_capture``     11 passed        the first runs failed on a responder that popped
                                     its address queue twice per beat
``vout_raster``     25 passed        its first run found three RTL faults (faces after
                                     an abort, the buffer taken before the VSYNC edge,
                                     faces in the first frame after a reset), now fixed
``tb_top``          40 passed        short frames, in CI
``tb_top`` full     20 passed        ``make fullsim``, one job at full size, outside CI
=================== ================ ====================================================

``tests/unit/mem/seeded_bugs.sh`` copies one file, applies the edit of the unit
test table and expects a named message in the run. Its last run caught all
four (``4 passed, 0 failed``). ``tests/unit/video/seeded_bugs.sh`` does the
same for the two video tests (``4 passed, 0 failed``).

A check that fails on a known fault of the design is listed in
``tests/known_misses.txt``. The test still runs it and prints it as a listed
miss, and the run fails if a listed check passes again or an unlisted check
fails.

Test plan for units not built
-----------------------------

The host port and trace capture are not built. Their tests are planned as
follows and belong to the top-level testbench.

===== ====================================================================
Case  Test
===== ====================================================================
R8    readouts started at ten phases of the job period with a
      frame-numbered source, each completed readout carrying one frame
      number, every face readout completing
R10   each domain's soft-reset bit written over UDP: one pulse and one
      response, then the response dropped and the request resent, answered
      from the store with no second pulse
R11   two different requests with one sequence number from two source
      ports, both executed, and an exact resend answered from the store
S1    a face readout and a source readout with the cable pulled, with
      capture frozen and with ``JOB_ENABLE`` clear, each starting at once
      and completing with the expected frame tag
S5    two clients interleaving with a dropped response, each request
      executed once; a fifth client refused until an entry is released
R4    the same job with trace capture and host traffic on and off, with
      identical faces and per-lane miss counts
===== ====================================================================

Not covered yet
---------------

* Stalls are only the cable pull and the drift. No test slows the SDRAM on
  purpose, so the short-frame run of design-review finding R7 (output clock
  1% slow, raised SDRAM latency, overrunning jobs) is not run. The packer
  stall case of R6 is covered by the core unit test only.
* The host port, readouts (R8), repeats (R10, R11), trace on and off (R4)
  are not tested, because the units are not built.
* Setup and hold at the SDRAM pins are not checked, because the runs have
  zero delays. They are covered only by the budget of the clock chapter.
* Under Verilator undriven write data read as zero, so that rule needs an
  Icarus run.
* The fence for R1 assumes that the output reads nothing of a frame before
  its VSYNC and that no host readout runs. The full-size run of several jobs
  with VSYNC placed just before a job ends is not written.
* Isolation requests back to back and the write-beat gating after an abort
  have no directed test.
