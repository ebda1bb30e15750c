Core unit tests
===============

Each core unit is tested on its own under Verilator with a C++ testbench
that links the bit-exact model library. A small SystemVerilog harness in
``tb/unit_core/`` wraps the unit, flattens its packed ports and, for the
units on the control clock, adds the ``cell_clock_div2`` wrapper so that the
unit sees ``clk_ctrl`` and ``ctrl_en`` as it does in the core. The testbench
drives the unit's neighbours as behavioural models (lanes, texel store, fill
bus, memory port, display snapshots, capture and packer) and compares every
transfer with the model or with the rule of the specification that governs
it. Random delays come from fixed seeds, so a run is repeatable.

The tests run at the short-frame size (``W = 128``, ``H = 64``, ``F = 32``,
``P = 8``). The mapping lane, the texel cache and the tile fetch run a second
time at ``W = 256``, ``H = 128`` (``F = 64`` for the lane). The short source
has only two tiles per L1 set and fits in the L2, so the larger size is the
one that exercises replacement. The ``F = 64`` lane is also the one with
equi-angular spacing, because the ``F = 32`` build treats ``SPACING`` as 0.
The direction generator runs on its own at the full face size (``F = 480``)
and at ``F = 64``.

Running the tests
-----------------

You run every unit test with:

.. code-block:: text

   make test-core-units

The target builds the model library first, then builds and runs the tests,
three at a time. Each test prints one line per case and ends with
``N passed, N failed``, and the target prints a summary and fails if any
test fails, does not build or does not finish. A unit whose source file is
missing counts as a failed test with the reason ``not built``, and the other
tests still run. Results go to ``build/unit_core/main/<test>/`` (``run.log``,
``build.log`` and ``result``). The whole run takes about 70 s.

You can run a subset, or test a copy of the RTL, with the script itself:

.. code-block:: text

   tb/unit_core/run_tests.sh build/unit_core/mine --rtl path/to/rtl texel_cache tile_fetch

``--rtl`` names a folder with ``core/`` and ``cells/`` in it. Modules are
found by file name, so a unit only needs its own files and the ones it
instantiates.

Tests
-----

Every case below is one line of the test's output. A case passes only if
every compared transfer in it matches.

``map_lane`` (``map_lane`` and ``map_lane_256``)
   The four lanes are instantiated together and every pixel that each lane
   sends is compared, field by field and in order, with ``compute_pixel`` of
   the model for that lane's share of the job. ``pix_ready`` of each lane is
   random, and a pixel must stay unchanged while it is not taken.

   ================================================== ==============================================
   Case                                               Checks
   ================================================== ==============================================
   cube matrices, raster and serpentine order         default job, with and without backpressure
   random rotations                                   orthonormal matrices in Q1.16
   random non-orthonormal matrices and CQ             any 18-bit coefficients, ``CQ`` of 60000
   zero and extreme coefficients                      a zero matrix and the largest coefficients
   job registers written during the job               registers scrambled every cycle after
                                                      ``job_start`` must not change the job
   next job takes the new registers                   the following job uses the new values
   abort in mid-job, then a full job                  no pixel after ``job_abort``, then a whole job
   ================================================== ==============================================

   The ``F = 64`` build adds the equi-angular cases below, and the ``F = 32``
   build one case of its own. A long stall holds ``pix_ready`` of a lane low
   for 300 cycles when the lane's next pixel is the first pixel of a block or
   one of its last 32, the place where a block's banks and row entries are
   handed over. The cases that follow an abort or a core reset place it in a
   cycle where a multiply of lane 0's evaluator is in flight, and every pixel
   of the next job is compared from the first one on.

   ================================================== ==============================================
   Case                                               Checks
   ================================================== ==============================================
   equi-angular spacing, raster order                 default job, random backpressure, long stalls
                                                      at about 30% of block starts and block ends
   equi-angular spacing, largest CQ                   ``CQ`` of 2^18 - 1, random rotations
   jobs alternate cube and equi-angular spacing       four jobs, each mode after the other
   cfg_spacing and other registers toggled during     ``SPACING`` scrambled with the other registers
   an equi-angular job                                every cycle, then a cube job and an
                                                      equi-angular job with the new values
   abort in mid-evaluation of the first block         abort 3 cycles after ``job_start``, then a job
                                                      with another ``CQ``
   abort in mid-evaluation in mid-job                 abort after 4,000 cycles
   core reset in mid-evaluation of the first block    reset 10 cycles after ``job_start``
   core reset in mid-evaluation in mid-job            reset after 3,000 cycles
   cfg_spacing 1 in a build without equi-angular      ``F = 32`` only: the cube faces of the model,
   spacing                                            with long stalls
   ================================================== ==============================================

``lane_direction`` (``lane_direction`` and ``lane_direction_64``)
   The testbench acts as the block sequencer and as the lane pipeline around
   ``lane_direction``. It moves the cursor through a list of blocks, holds it
   unsettled for 1 to 6 cycles after each take, holds ``block_go`` for up to
   300 cycles at random, takes a block only where ``take_allowed`` is high
   and emits a pixel only where ``row_allowed`` is high, with random
   bubbles. The enable is random, and every pixel moves through a delay line
   of 30 enabled cycles to the stage that reads the scale, as in the lane.
   ``s`` and ``t`` are compared in every cycle that a pixel spends in the
   direction stage, and the scale in every cycle that it spends at the
   footprint multiplier, stalled cycles included, against ``equi_tangent``
   and ``equi_scale`` of the model (``s = A`` and ``t = B`` in cube
   spacing). A value that changes under a stalled pixel therefore fails. In
   the first cycle of every equi-angular job ``take_allowed`` must be low.

   ================================================== ==============================================
   Case                                               Checks
   ================================================== ==============================================
   every block of the face, default and largest CQ    all 31 x 31 blocks in random order at
                                                      ``F = 480`` (every column and row, band edge
                                                      included), the 5 x 5 blocks twelve times at
                                                      ``F = 64``
   every block of the face, enable mostly low         enable 35%, 20% bubbles, random ``CQ``
   300-cycle stalls at the first pixel and among      the enable held low at block starts and ends
   the last 32 pixels of a block
   blocks back to back                                enable always high, no take delay
   first block of each job waits for its own values   the cursor settles at once after the start,
                                                      the wait is printed
   spacing alternates job by job                      cube and equi-angular jobs in turn
   job abort at a random point, then a job            60 aborts, half followed by a gap and a new
                                                      start, the count in mid-evaluation printed
   reset at a random point, then a job                40 resets, half followed by a start and half
                                                      by the blocks directly
   ================================================== ==============================================

``aniso_filter``
   Pixels come from the model. A behavioural texel store answers each
   request in order with its four words after a random delay. Every request
   is compared with the model's tap quad (``ca``, ``ya``) and every output
   word with the packed pair of the model.

   ================================================== ==============================================
   Case                                               Checks
   ================================================== ==============================================
   pixels of lanes 0 to 3                             each lane's share, clamped pixels included
   N = 1, 2, 4, 8                                     random ``u``, ``v`` and spacing per tap count
   clamped pixels                                     8 taps at the largest spacing
   column wrap at u = 0 and u = W                     taps on both sides of the seam
   clamped rows at the poles                          ``v`` around the first and last rows
   job abort with taps outstanding                    nothing leaves after the abort, then a whole
                                                      share
   ================================================== ==============================================

``texel_cache`` (``texel_cache`` and ``texel_cache_256``)
   The testbench acts as the lane and as ``tile_fetch``. Each run feeds the
   model's ``L1Cache`` the same request stream, so every miss (tile and
   allocated line) is compared in order, the miss counter is compared at the
   end, and a hit is every lookup that does not appear as a miss. Fills come
   back after a random latency, out of order and with random gaps between
   beats. Every word is unique in the texel store, so a response that reads a
   wrong, stale or half-filled line shows as a data mismatch. A miss on a line
   whose fill is still pending is an error of its own.

   ================================================== ==============================================
   Case                                               Checks
   ================================================== ==============================================
   request stream of a lane                           the model's taps of one lane, random bubbles,
                                                      ``rsp_ready``, ``miss_ready`` and fill timing
   R4 same set at distance 1 to 6, same tile          a miss and a lookup of the same tile with 0 to
                                                      5 bubbles, hits of another set, or misses of
                                                      another set between them (tags)
   R4 same set at distance 1 to 6, other tile         the same with a second tile of the set, which
                                                      must take the next way (replacement state)
   same-set misses while the miss queue is full       forwarding while the compare stage stalls
   victim held by a waiting response                  a victim referenced by a queued request is
                                                      not reallocated (``W = 256`` only)
   random conflicts in two sets                       3,000 requests over eight tiles per set, slow
                                                      responses (``W = 256`` only)
   hit on a line whose fill is running                hits wait for the last beat
   quads on tile corners and the column wrap          two- and four-lookup requests
   requests open at once                              at most 12 requests are taken while no
                                                      response can leave (2 in the request buffer,
                                                      8 in the response queue, 2 in the output
                                                      buffer)
   fill_abort with misses outstanding                 ``req_ready``, ``miss_valid`` and ``rsp_valid``
                                                      stay low until ``job_start``, then a stream
   ================================================== ==============================================

   The distance of each R4 case is measured on the accepted requests and
   printed with the result.

``tile_fetch`` (``tile_fetch`` and ``tile_fetch_256``)
   Four behavioural lanes issue misses, each lane with at most a few lines
   open and never two misses on one line. A behavioural read port accepts
   commands at random, returns the 64 beats of the tile with random gaps and
   holds a beat until ``rd_ready``. Each lane must receive every line whole,
   beats 0 to 63 in order with ``fill_last`` on beat 63, from one source and
   with the source data. At the end of every case ``TILE_READS`` must equal
   the commands seen, and ``L2_HITS + L2_MERGES + TILE_READS`` the lane
   misses taken.

   ================================================== ==============================================
   Case                                               Checks
   ================================================== ==============================================
   miss streams of a short job from four lanes        the model's L1 misses of each lane, counters
                                                      printed next to the model's estimate
   random misses on a small tile pool                 twelve tiles, slow port, frequent collisions
   four lanes miss one tile in one cycle (C1)         one read and three merges
   R5 second miss well before the read is issued      merged, one read
   R5 second miss around the issue cycle              two cycles before to one after, merged or
                                                      an L2 hit, whole line either way
   R5 second miss during and after the fill           at the first, second, middle and last beat
                                                      and just after it, an L2 hit served after
                                                      the last beat (C2)
   R9 abort during a fill or before the read          ``fill_abort`` on all four lanes, no beat and
                                                      no miss taken until ``job_start``, no read
                                                      issued, then a new job runs to the end
   ================================================== ==============================================

``face_packer``
   The lanes are driven with the model's face words in each lane's block
   order. A behavioural write port checks every command (write, legal count
   and stride, one page), stores the beats and answers ``wr_done`` after a
   random latency. At the end every word of the target buffer must be written
   exactly once with the model's value, and nothing outside it.

   ================================================== ==============================================
   Case                                               Checks
   ================================================== ==============================================
   job into F0 and into F1                            fast lanes, then lane gaps and a slow port,
                                                      ``pack_done`` only after the last ``wr_done``
   lane 0 or lane 3 slowed to 3% (R6)                 no deadlock, ``stall_count`` equal to the lane
                                                      cycles with ``out_valid`` high and
                                                      ``out_ready`` low
   write gating behind the output scan                snapshots every 8 cycles, the output shows
                                                      and has taken the target, then takes the
                                                      other buffer. Each command is checked against
                                                      the gating rule of the specification,
                                                      ``SCAN_WAIT`` must cover the wait of the first
                                                      block row
   write gating, job starts late in the frame         the scan has passed some rows already
   write gating, output neither shows nor has taken   no wait
   job abort in mid-job                               accepted commands finish their data, no new
                                                      command, idle, then a full job
   memory port abort in mid-job                       idle at once, no new command, then a full job
   ================================================== ==============================================

``job_control``
   A behavioural capture takes ``capture_buffer`` at the start of each frame
   and reports the frame after it, with a blanking gap. A behavioural packer
   answers ``job_run`` with ``pack_done`` after a random job length, or with
   a port abort. A reference of the specification's rules follows the frame
   reports and job starts, and checks at every frame start that capture does
   not use a held buffer and takes the oldest free one, at every job start
   that the source buffer is the trigger's and the face buffer is not the
   newest finished one (F0 when none is finished), and at the end
   ``JOB_COUNT``, ``JOB_ABORTS``, ``TRIGGER_DROPS``, ``FRAMES_CAPTURED``,
   ``FRAMES_INCOMPLETE``, the number of ``job_end`` pulses and the finished
   buffer. A pending job that does not start within 3,000 cycles is a hang.

   ================================================== ==============================================
   Case                                               Checks
   ================================================== ==============================================
   jobs keep up with every third complete frame       no drop, alternating face buffers
   R7 jobs overrun the trigger period                 pending jobs, dropped and counted triggers
   incomplete frames among complete ones              30% incomplete frames, overrunning jobs
   S2 aborted jobs are written again                  40% of jobs aborted by the port
   C8 JOB_ENABLE cleared                              the running and pending jobs finish, no more
   CAPTURE_FREEZE                                     no capture while frozen, jobs resume after
   core reset in mid-job                              counters and finished state clear, a frame
                                                      report in the first cycle after reset, the
                                                      next job writes F0
   ================================================== ==============================================

``regfile``
   The bus is driven as a control-clock port, so a transfer or response
   counts only on an edge where ``ctrl_en`` is high. The register file passes
   the job registers through, and ``map_lane`` copies them at ``job_start``,
   so the rule that a write takes effect at the next job is checked in the
   ``map_lane`` cases on job registers.

   ================================================== ==============================================
   Case                                               Checks
   ================================================== ==============================================
   read or write in the first cycle after reset       accepted and answered correctly
   reset values                                       every register of the interface chapter
                                                      decoded by the core bus
   RW registers                                       all ones, zero and random values, reserved
                                                      bits read as zero
   FACE_M sign extension                              18-bit coefficients read sign-extended
   RO registers ignore writes                         value unchanged, no ``reg_error``
   WO registers read as zero                          ``READOUT_CONTROL``
   unmapped, host-side and unaligned addresses        ``reg_error`` and zero data, for reads and
                                                      writes
   writes to unmapped addresses                       no register changes
   reset in mid-traffic                               reset values, access in the first cycle
   one response per request                           400 accesses with random gaps
   configuration outputs                              ``CONTROL`` bits, ``cq`` and the ``face_m``
                                                      layout that ``map_lane`` expects
   last-job counters                                  copied on ``job_end`` only
   status and live counters                           read through unchanged
   READOUT_CONTROL bits                               one pulse per written bit
   trace registers on the core bus                    reset values and read-back of ``TRACE_*``
   ================================================== ==============================================

``job_readout``
   The harness joins the register file and ``job_control`` as the core wires
   them, so every readout request is a write of ``READOUT_CONTROL`` and
   ``READOUT_STATUS`` and ``READOUT_ABORTS`` are read over the register bus.
   A behavioural capture reports complete frames, so every third one starts
   a job, and a behavioural packer ends the job on request. The testbench
   stands in for the host port and returns the end of a readout with a
   reason of its choice.

   ================================================== ==============================================
   Case                                               Checks
   ================================================== ==============================================
   C24 bits 0 and 1 in one write                      a face readout is queued
   C20 a stop of a queued readout                     idle, no abort shown or counted, never running
   C25 bits 0 and 2 with no readout                   queued, the stop ignored
   C25 bits 1 and 2 with a queued readout             cancelled as in C20
   C23 starts while queued and while running          kind, buffer, tag and state unchanged, the
                                                      readout runs on the next job's buffer
   C25 and C21 a stop while the readout runs          cancel with reason 3, then aborted, reason 3
                                                      and one count after the abort word
   C22 a stop, then the end word                      aborted with reason 3 and counted
   C22 a job needs the buffer, then the end word      no cancel for the job that writes the other
                                                      buffer, cancel with reason 1 at the next,
                                                      aborted with reason 1 and counted
   ================================================== ==============================================

``trace_capture``
   The harness joins the register file and ``trace_capture`` as the core
   wires them, so every setting and command goes over the register bus and
   ``TRACE_STATUS`` is read back there. The testbench drives all 16 probe
   groups in every cycle with values that it can rebuild for any cycle (a
   cycle stamp with random bits, random data or counters), and places chosen
   patterns on single cycles to make or miss a match. A model of the memory
   holds the probe cycle of every entry. Each readout is compared word by
   word: the start word with the trigger entry, the 8,192 data words with
   their index, their lane and the quarter of the probes of that cycle, and
   the end word with index 2,048. ``trace_ready`` is random, from 5% to
   100%. A word must be held while it is not taken, ``TRACE_STATUS`` bit 2
   must stay set while the readout runs, and with ``trace_ready`` high the
   words must come one per cycle.

   The collision cases C27 to C29 each have a case of their own. Bits 0 and
   3 in one write in state 3 arm and send no word. Bits 1 and 3 in one
   write start a whole readout in states 0 and 3 and none in states 1 and
   2. A disarm during a readout shows state 0 while the readout goes on
   whole. The cases on ``TRACE_GROUPS``, ``TRACE_EVENTS``, ``TRACE_POST``,
   ``TRACE_MASK`` and ``TRACE_VALUE`` written while armed cover C30.

   The interface chapter gives no delay from a register write to the probe
   cycle that it acts on. The first case therefore measures the delays of an
   arm and of a force, and the enable case measures that of
   ``TRACE_ENABLE``. Every later capture must follow the same delays, and the
   arm must come exactly four cycles after the force.

   ================================================== ==============================================
   Case                                               Checks
   ================================================== ==============================================
   reset values                                       ``TRACE_*`` and ``TRACE_ENABLE`` read in the
                                                      first cycle after reset, no stream word
   arm, then force in state 1, TRACE_POST 0           the force picks the trigger, entry 2047, the
                                                      delays printed with the result
   four core cycles after an arm take no sample       a re-arm in state 1 leaves exactly four probe
                                                      cycles unsampled
   bits 0 and 2 in one write                          trigger on the first sample after arming
   disarm in state 1                                  state 0 at once, samples up to the cycle of the
                                                      disarm, entry 0
   level trigger, TRACE_EVENTS 1, 2, 0 and 13         the trigger on exactly that match, back-to-back
                                                      matches and a match on the first sample
   TRACE_EVENTS 65535 and 3000                        every sample matching, one random bit compared
   every one of the 144 bits                          full mask, one sample per flipped bit must
                                                      miss before the match
   bits outside TRACE_MASK                            random masks, sample and value bits outside the
                                                      mask inverted
   edge mode                                          no count on the first sample, runs of matches,
                                                      all samples matching never triggers, bit 3
   TRACE_POST 0, 1, 1024 and 2047                     exactly that many samples after the trigger,
                                                      entry ``2047 - TRACE_POST``, none after state 3
   TRACE_POST is read when the trigger fires          a write before the trigger counts, one after
                                                      it does not
   TRACE_GROUPS, every group in every quarter         19 selections, repeated groups included, data
                                                      and lanes
   TRACE_GROUPS and TRACE_EVENTS taken at the arm     writes after the arm change nothing
   older entries carry the lanes of the last arm      a short capture over one with other groups
   TRACE_MASK and TRACE_VALUE apply as taken          a change during state 1
   TRACE_ENABLE clear                                 a gap as long as the enable was clear, no
                                                      count, force waits for the next sample, state
                                                      2 holds, edge mode across the gap
   the memory keeps the last 2048 samples             8,000 samples before the end of the capture
   force outside state 1                              ignored in states 0, 2 and 3
   disarm in states 2 and 3, arm in states 2 and 3    trigger entry kept, new capture, bits 0 and 1
                                                      arm
   readout start in state 1 or 2                      no word
   readout start and arm during a readout             ignored, also while the end word waits, an arm
                                                      as soon as bit 2 clears is taken
   readout under slow random back-pressure            5% ``trace_ready``
   core reset in mid-readout                          no word in or after reset, reset values read in
                                                      the first cycle after it
   the memory is kept through a core reset            readout in state 0, lanes of the reset value
                                                      of ``TRACE_GROUPS``
   core reset in mid-capture                          state 0, then a full capture
   ================================================== ==============================================

Seeded bugs
-----------

``make core-units-seeded`` (outside CI) copies ``rtl/core`` and
``rtl/cells`` into ``build/unit_core/seeded/``, plants each bug of its list
by an exact text replacement, and expects the named test to build and fail.
A failure of a check that ``tests/known_misses.txt`` lists does not count,
and a further seed of a test also names the case that must fail.
A seed whose text no longer occurs in the RTL is reported as not planted and
fails the target, so the list must follow the RTL.

================= ========================== ============================================ ================================
Test              File                       Planted bug                                  First failing case
================= ========================== ============================================ ================================
map_lane          ``lane_rotate.sv``         rotation drops its rounding term             random rotations
map_lane          ``map_lane.sv``            the F = 32 build takes ``SPACING`` 1         cfg_spacing 1 in a build without
                                                                                          equi-angular spacing
map_lane_256      ``face_matrix_loader.sv``  face matrices follow the registers during a  job registers written during the
                                             job                                          job
map_lane_256      ``map_lane.sv``            row scale read one stage late (E1)           equi-angular spacing, raster
                                                                                          order
map_lane_256      ``lane_direction.sv``      scale ring read pointer moves during stalls  equi-angular spacing, raster
                                             (E1)                                         order
map_lane_256      ``lane_direction.sv``      a block starts on a bank that is not ready   equi-angular spacing, raster
                                             (E2)                                         order (stops after 2,048 pixels)
lane_direction    ``lane_direction.sv``      row ring entry overwritten one row early     every block of the face
                                             (E1)
lane_direction    ``lane_tangent.sv``        evaluator not restarted at job start and     job abort at a random point
                                             abort (E2)
lane_direction_64 ``lane_direction.sv``      bank ready bits kept at job start and abort  job abort at a random point
                                             (E2)
texel_cache       ``texel_cache.sv``         no forwarding from the stage after the tag   request stream, R4 at distance 3
                                             write (the adjacent-only counterexample)
texel_cache_256   ``texel_cache.sv``         victim chosen while referenced               request stream, victim held by a
                                                                                          waiting response
tile_fetch        ``tile_fetch.sv``          a late miss joins a running fill             R5 cases
tile_fetch_256    ``tile_fetch.sv``          the port abort never reaches the lanes       R9 cases
aniso_filter      ``filter_tap_gen.sv``      bottom rows clamp with a fraction of 255     N = 4
face_packer       ``face_packer.sv``         write gating one block row ahead of the scan write gating behind the output
                                                                                          scan
job_control       ``job_control.sv``         face buffers alternate whatever the last job jobs keep up, S2
                                             did
regfile           ``regfile.sv``             unmapped addresses answer without            unmapped addresses
                                             ``reg_error``
trace_capture     ``trace_capture.sv``       ``TRACE_EVENTS`` of 0 no longer acts as 1    level trigger, TRACE_EVENTS 0
                                                                                          acts as 1
trace_capture     ``trace_capture.sv``       a readout start with an arm is taken         C27
trace_capture     ``trace_capture.sv``       a readout start with a disarm is taken in    C28 in state 1 or 2
                                             state 1 or 2
trace_capture     ``trace_capture.sv``       a disarm during a readout is ignored         C29
job_readout       ``job_control.sv``         a cancelled readout that sent its end word   C22 stop
                                             shows no abort
job_readout       ``job_control.sv``         bits 0 and 1 queue a source readout          C24
job_readout       ``job_control.sv``         a source start changes a queued face readout C23
job_readout       ``job_control.sv``         a start with a stop in one write is dropped  C25 with no readout
job_readout       ``job_control.sv``         a stop of a queued readout counts            C20
job_readout       ``job_control.sv``         a stop cancels with reason 1                 C25 while running
================= ========================== ============================================ ================================

The script counts a seed as caught when its test builds and fails, and it
prints the first failing cases, which must be ones that pass on the RTL as
it stands.

The counterexamples of the protocol models map to these cases:

======================= ========================================================
Model variant           Directed case
======================= ========================================================
adjacent-only           ``texel_cache`` R4 same set at distance 1 to 6
ignore references       ``texel_cache`` victim held by a waiting response
join a running fill     ``tile_fetch`` R5 second miss at a beat of the fill
early L2 read           ``tile_fetch`` R5 at the last beat, ``texel_cache`` hit on
                        a line whose fill is running
ignore the abort        ``tile_fetch`` R9 cases, ``texel_cache`` fill_abort
======================= ========================================================

Known failures
--------------

No case fails. The nine equi-angular cases of ``map_lane_256`` failed in
``pix_step`` alone on their first runs, because ``lane_footprint`` multiplied
the row scale ``S`` by ``4*T[k]`` where the arithmetic chapter takes
``8*T[k]`` (pixel (0, 0) of face 0 gave 92 against 183). They pass since the
product is taken eight times larger (commit ``7e25c98``). The texel cache takes up to 12 requests while no response can leave,
which the cache protocols chapter allows, and the trace capture skips
exactly the four cycles after an arm, stores the sample of the cycle of a
disarm and reads out from the oldest sample after a core reset.

Not covered
-----------

These parts of the units are not checked by the unit tests:

* The direction generator is driven by a behavioural sequencer with the
  scale read 30 stages after the sequencer output, the depth of the lane
  with two CORDIC iterations per stage. Other depths are not run.
* ``block_go`` of the lanes is always high in ``map_lane``, so a late take
  is exercised only in ``lane_direction``.
* Equi-angular spacing at full size in the whole lane. Only the direction
  generator runs at ``F = 480``.
* ``SCAN_WAIT`` is checked against the wait of the first block row only, not
  cycle for cycle. The default assumed before a first snapshot after a
  video-out reset is not tested at the packer.
* The split of L2 lookups between merges and hits is exact only in the
  directed cases, because it depends on timing. L2 replacement with a full
  read queue and locked victims is reached only by the random pool case.
* The readout queue and pin rules of ``job_control`` (R8, S1, C3 to C5),
  except the collision cases of ``job_readout``, the lost video-in clock and
  the recovery guard after a port abort.
* Whether the trigger count advances while ``JOB_ENABLE`` is clear, because
  the specification does not say.
* The soft-reset, host and MDIO registers, which the host port decodes.
* The delay from a register write to the probe cycle that it acts on, and
  from a probe input to its sample. The trace test measures them and checks
  only that they stay the same, because the interface chapter gives no
  figure.
* A write to ``TRACE_MASK`` or ``TRACE_VALUE`` during a capture is checked
  only on samples well away from the write.
* The abort word with reason 5 after a core reset, which the host port sends.
* Line or toggle coverage. Coverage is measured on the top-level testbench.
