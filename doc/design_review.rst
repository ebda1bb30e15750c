Design review
=============

The architecture plan was given, with the requirements only, to reviewers who
had no part in it. They worked concrete cases through it (rates, buffer
depths, clock crossings, resources and pins), recomputed its budgets and
reported each fault with the case that shows it. Rows R1 to R12 are that
review. A second review of the corrected plan added S1 to S5, and a review
of the calibrated RGMII receive delay added T1 to T7. A review of the
changes for pin timing, the receive verdict crossing, the SDRAM part and
the fixed lane sites added U1 to U15. A review of the plan for equi-angular
face spacing, made against the release 1.0 documents, added E1 to E5. The
plan and the specification have been changed for every row.

A check that does not exist yet is marked "not yet written". A row leaves that
state only when its test or run is in the project and named here. The twelve
S and T rows were found by reading the plan and the requirements, and no
run was made for them before the design was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The next job waited up to 33.3 ms for the output to leave its face buffer, so it had 66.7 ms. Two source reads and a face write then need 154.9 MB/s, 354.1 MB/s in total.
     - high
     - The job starts on its trigger and writes behind the output scan under the write gating of the specification.
     - Fence check of the SDRAM model (the output never reads a face word written after its frame began) over every job of ``make test-top`` and over the first job of ``make fullsim`` (runs/fullsim); scan gating in the ``face_packer`` unit test. ``make r1-vsync`` runs four full-size jobs with an output VSYNC 402 to 426 us before each job end, so three jobs start while the output still shows their buffer; no fence error (runs/r1-vsync).
   * - R2
     - The 20-EBR L2 holds 80 tiles, fewer than the 120 tiles of one polar tile row, so tiles are read about 1.8 times.
     - high
     - Tile shape and block order are chosen with a model of the L2 and the SDRAM cost before the cache RTL. The bar is two source reads per job.
     - Tile study ``make model-study`` (runs/tile-study: 1.547 source reads with 16x16 tiles in serpentine order) and the RTL's tile reads in ``make fullsim`` (runs/fullsim: 1.546). ``tb_top`` checks at most two source reads per job.
   * - R3
     - One 8-word burst per activation made 120 bursts of about 17 cycles per input line, 47% of the bus for the input alone.
     - high
     - One grant writes every piece of a line in the open row (four pieces, 32 words). Every port is budgeted in cycles, video in takes 27.0%.
     - ``vin_capture`` unit test (every command writes at least 32 words inside one page) and busy cycles per port in ``make fullsim`` (runs/fullsim: video in 23.4%).
   * - R4
     - Tag forwarding came only from the adjacent stage, so a same-set lookup two cycles behind a miss read the old tag and missed again. Miss counts then depended on bubbles.
     - high
     - Every lookup is compared with every in-flight stage up to and including the write (cache protocols chapter).
     - ``make model`` (L1 pipeline model, with the adjacent-only forwarding bug planted and caught), the ``texel_cache`` unit test with same-set pairs at distances 1 to 6, and per-lane miss counts equal to the model in ``make test-top`` and ``make fullsim``. ``make test-top`` runs jobs with trace off, with trace capture on all four lanes and with a host face readout running, and checks every displayed face set against the model and the per-lane misses after each. The full-size version is ``make r4-full`` (runs/r4-full): four jobs, plain, with trace, with a readout and with both, give identical per-lane misses equal to the model.
   * - R5
     - A miss at beat 100 of a running fill joined it and kept stale beats 0 to 99.
     - high
     - A merge closes when the read is issued. A later miss waits and is served from the L2 after the last beat.
     - ``make model`` (L2 message model, with the late-join bug planted and caught) and the ``tile_fetch`` unit test with a second miss at the first, second, middle and last beat of a fill and after it.
   * - R6
     - With 12 EBRs and first-come slots, fast lanes filled the spare slots with the next block row while a slow lane still owed blocks, and the row never completed.
     - medium
     - Two block-row buffers (16 EBRs) with slots reserved by row.
     - ``face_packer`` unit test with lane 0 and lane 3 slowed; ``PACKER_STALLS`` in ``make fullsim`` (0).
   * - R7
     - A source buffer was protected only while its job ran. A slow output clock let a waiting job slip until capture overwrote its frame, and an overrun left capture no buffer.
     - high
     - A job holds its buffer from its trigger, at most one job is pending, further triggers are dropped, and capture writes a buffer that is neither running nor pending.
     - ``job_control`` unit test (capture never writes a held buffer, one pending job, further triggers dropped and counted) and ``make test-overrun`` in CI: with the output clock 1% slow and the core's SDRAM commands held, every job overruns its trigger period, at most one job waits, a further trigger is dropped and counted in ``TRIGGER_DROPS``, capture never writes a held source buffer, and each job's faces and misses equal the model (runs/overrun).
   * - R8
     - A source readout (81.9 ms) was overwritten after 66.7 ms and silently torn, and a face readout started 5.3 ms into a job was always aborted.
     - high
     - A readout pins its buffer and a producer that needs it aborts the readout with an abort word. A face readout waits for the next job end, a source readout pins the next job's buffer, and capture can be frozen.
     - ``make test-top``: a face readout queued for the next job and a source readout queued for the next trigger each return the whole buffer in order with its tag, and a job that needs the pinned face buffer aborts a readout slowed by an ARP flood with reason 1, after which the next readout is whole (case C4). A transmit reset in mid-readout ends it with reason 4. The ``job_control`` unit test covers the pin and abort rules.
   * - R9
     - An SDRAM reset with a tile read in flight left the L2 waiting for a fill that never came and stopped all lanes, and lost a face line counted as written.
     - high
     - Every outstanding command ends with ``abort`` on the live side. The job aborts, the frame being captured is incomplete and a readout ends with an abort word.
     - ``tile_fetch`` unit test (abort with lanes waiting), ``face_packer`` port abort, ``sdram_subsystem`` test (SDRAM reset in mid-traffic, abort on every port, a command in the first ready cycle), and the SDRAM reset alone in ``make test-top`` (no bad output frame, faces equal to the model again afterwards).
   * - R10
     - A core soft reset over UDP reset the bridge before its completion crossed, so the register master hung. An RX or TX reset cleared the response store, so each resend fired another reset.
     - high
     - Soft-reset bits and client entries sit on ``clk_ref`` and are reset only by power-on and the button. The response leaves before the pulse fires.
     - ``make model`` (replay protocol model, with a pulse before its response planted and caught). ``make test-top`` resets each of the six domains alone over UDP in mid-traffic: the request is answered once, the reset happens once, a lost response is fetched by a resend, a second resend is answered from the store and resets nothing, and a register read sent as the sequence ends is answered at once.
   * - R11
     - Two host tools both starting at sequence 1: the second tool's write was answered from the cache and never executed.
     - medium
     - A repeat needs the same client, sequence number and body CRC (extended by S5).
     - ``make model`` (replay protocol model, with a sequence-only match planted and caught), the ``host_port`` unit test, and ``make test-top``: two clients with the same sequence number are both executed once.
   * - R12
     - In quadrants the lower two lanes shared multiplier row 58 (52 sites) for 48 multipliers, with no room for the 4 to 8 more per lane of the equi-angular change.
     - medium
     - Vertical lane slices at X 32, 62 and 92 with 13 multipliers and 13 EBRs per row each, checked against the device database. The row budget includes the change.
     - ``flow/lane_bels.py`` fixes every lane block RAM and multiplier to a site in its slice before placement (mapping multipliers in row 34, filter multipliers in row 58, L1 banks and tags in block RAM rows 70 and 82), and the SDRAM bridge FIFOs at the right end of block RAM row 46. ``flow/lane_sites.py`` lists every lane's sites after each ``make pnr`` and fails when one lies outside its slice or off its fixed site: 0 of 160 outside and 0 moved on all four seeds, with every clock and crossing met on all four seeds of runs/pnr/run9 and runs/pnr/run10, and hold after the skew allowance on seeds 1 to 3 of run 10. Constraining every lane cell to a region did not legalize (runs/pnr/floorplan-attempt).
   * - S1
     - With the cable pulled, capture frozen or ``JOB_ENABLE`` clear, no job ends and no trigger comes, so a queued face or source readout never starts.
     - medium
     - When no job can run, a face readout starts at once from the newest finished face buffer and a source readout from the newest complete source buffer. The abort rule stays.
     - ``make test-top``: with the cable pulled, with capture frozen and with ``JOB_ENABLE`` clear, a face and a source readout each start within 100 us of the request, the face readout from the last finished job.
   * - S2
     - Alternating face buffers after an aborted job on F0 sent the next job to F1, the buffer on screen. Writing it behind the scan showed frames that mix two jobs, and waiting for a switch that never comes stalls the job.
     - high
     - A job always writes the buffer that is not the newest finished one. A block row is written only when the output neither shows nor has taken that buffer, or has taken another buffer and its scan has passed the row.
     - ``job_control`` unit test (after an aborted job the next job writes the buffer that is not the newest finished one) and the SDRAM reset alone in ``make test-top`` with no bad output frame. ``make test-framenum`` in CI runs a frame-numbered source, aborts a job with an SDRAM reset and traces every output frame to one finished job, the job after the abort writing the aborted job's buffer again and not the one on screen (runs/framenum).
   * - S3
     - Resetting a domain before its bridges were closed let the live half sample a half-reset Gray pointer, which can deliver a phantom beat or hang the live port.
     - high
     - The ``clk_ref`` controller first isolates the live half of every crossing of the domain in the live clock, waits for the acknowledge and only then resets the domain.
     - ``sdram_subsystem`` test (SDRAM-side and client-side resets in mid-traffic behind the isolation request, the other ports unaffected) and each domain reset alone in ``make test-top`` with a register access in the first cycle after it. The ``cdc_word``, ``cdc_pulse`` and ``cdc_count`` unit tests (isolation in mid-transfer, no extra pulse or event), the ``reset_control`` unit test (time-out of 4,096 reference cycles), and in ``make test-top`` each domain reset alone with every crossing busy (frame counts, trigger drops and job aborts exact across it) and a core reset while ``vout_osc`` is stopped.
   * - S4
     - DQ was captured on a second, phase-shifted PLL output that the plan treated as asynchronous. SDR SDRAM has no read strobe, so the first word is marked only by a cycle count from the READ command in ``clk_sdram``. Through a synchronizer that marker can land a cycle early or late with phase and temperature, shifting every word of a tile by one (two pixels), and a direct transfer loses its timing check.
     - medium
     - DQ is captured on ``clk_sdram`` in the I/O cell, and the phase shift is on the forwarded clock (``ODDRX1F`` with constant data on ``clk_sdram_fwd``). Reads and writes are budgeted at that phase.
     - The SDRAM I/O budget of the clock chapter and the pack check of ``make test-synth`` (95 ``IOLOGIC`` cells hold every SDRAM register). ``make sdram-phase-window`` runs the subsystem test and ``tb_top`` with the pin delays of both edges of the 3.0 to 4.5 ns window, and fails outside it (runs/sdram-timing). ``flow/hold_check.py`` computes the budget from the routed delays on every seed of ``make pnr``, and ``make hold-cases`` shows it failing at 4.75 ns.
   * - S5
     - With one stored request, tool A's resend after tool B's request no longer matched and was executed twice, for example a soft reset firing twice.
     - high
     - One entry per client for four clients, each with its last sequence, CRC and response. A fifth client is refused with status 2 until a client releases its entry, and a release is idempotent.
     - ``make model`` (replay protocol model, with a single stored entry planted and caught), the ``host_port`` unit test, and ``make test-top``: client A's resend after client B's request is answered from A's entry and not executed again, a fifth client is refused with status 2, a release is answered twice with status 0, and the fifth client's resend then executes once.
   * - T1
     - The receive budget applied the PHY's own valid time of 1.2 ns at the FPGA balls, with no board skew. At the receiver the data are valid 1.0 ns each side, so the window shared by the five pins is 0.2 ns (8 taps), the calibrated margin is -0.10 ns, and a hunt step of 8 taps can jump over the whole window.
     - high
     - The clock chapter budgets 1.0 ns at the balls (A) and the input cell with the device's own figures (``IDDRX1F`` setup 0.305 ns, hold 0.197 ns), which leaves a shared window of 1.2 ns (48 taps). The hunt steps by 4 taps.
     - ``flow/hold_check.py`` in every ``make pnr`` and ``make hold-cases`` (with the device's own input-cell figures the committed pins keep 0.37 ns after calibration on every seed of runs/pnr/run10, and the reset tap lies inside the window over the assumed insertion range at the nominal step with 0.029 ns to spare; tap 0 fails on its reset tap). The ``rx_delay`` unit test checks the step of 4 and the wrap.
   * - T2
     - Calibration judged a tap by ``NET_RX_DROPS``, which also counts good frames for other stations, a full receive buffer and frames damaged during the moves. One broadcast frame during a trial at the window centre split the passing taps and moved the chosen tap 0.12 to 0.18 ns off centre.
     - high
     - ``RX_TRIAL`` counts good and bad frames in hardware during the hold time of the trial only, and the procedure passes a tap on no bad and at least 16 good frames.
     - The ``rx_delay`` unit test: trial counts, frames outside the hold time not counted, calibration at two clock delays within 4 taps of the window centre. The ``rx_verdicts`` unit test: every verdict of bursts two ``clk_rx`` cycles apart counted, saturation at ``0xFFFF`` (runs/rx-verdicts).
   * - T3
     - The host could not tell whether a response belonged to the trial. A lost response to the write that starts a trial, repeated from the client store after the trial had ended, and reads resent after the trial were answered at the old tap, so a bad tap passed.
     - medium
     - The counts of ``RX_TRIAL`` do not depend on which responses arrive, and the procedure starts each trial with a new sequence number and repeats a tap whose counts are too low.
     - The ``rx_delay`` unit test (calibration by ``RX_TRIAL``).
   * - T4
     - Eight good frames longer than 1,518 bytes (VLAN-tagged or jumbo) counted as bad for the hunt and moved a centred tap by a step, and a second burst moved it out of the window.
     - low
     - A frame outside 64 to 1,518 bytes counts as neither good nor bad.
     - The ``rx_delay`` unit test: runts and oversize frames count as neither.
   * - T5
     - At a tap a half period off, every nibble is taken one edge late, no SFD lies on a byte boundary, and a frame without an SFD got no verdict, so the hunt stopped there and the port stayed deaf.
     - medium
     - A fall of RX_DV without an SFD on a byte boundary counts as a bad frame.
     - The ``rx_delay`` unit test: frames without an SFD count as bad, and hunting from a clock delay that puts the reset tap outside the window.
   * - T6
     - The hunt time assumed requests every 10 ms, but a host without an ARP entry for the port sends only ARP requests, about one a second, so the hunt could take minutes.
     - low
     - The interface chapter gives the hunt as at most 256 bad frames and tells you to give the host a static ARP entry.
     - The ``rx_delay`` unit test: with steady idle lines, the window that the five pins share emulated, and the least, middle and greatest clock delay of the clock chapter, a host that sends only ARP requests (50 us apart instead of a second) gets an answer to the first one after power-on and after a receive reset, at the reset tap, and the first register request after the reply is answered (runs/rx-first-frame). On the reset tap of 95 the ends of the range needed 6 and 29 requests.
   * - T7
     - Bit 31 reads 1 while a trial runs, so writing back a value read during a trial restarts the trial.
     - low
     - The last step of the procedure writes ``RX_DELAY`` with bit 31 clear.
     - The ``rx_delay`` unit test: a write with bit 31 clear ends a trial at once.
   * - U1
     - The cell table gave ``TAP_RESET`` as 95 while ``RX_DELAY`` resets to ``0x2000004A`` (tap 74). Built from the table, the register and the delay line start 21 taps apart, and with 95 in ``DEL_VALUE`` the line resets outside the window (taps 29.9 to 77.8) at 1.0 ns of insertion delay.
     - medium
     - The cell table gives 74. One parameter of ``host_port`` sets the register's reset tap and the ``DEL_VALUE`` of the five ``DELAYF`` cells.
     - The ``rx_delay`` unit test and ``make test-top`` read ``RX_DELAY`` as ``0x2000004A`` after power-on, and the ``rx_delay`` first-frame test receives from the first frame at the reset tap (runs/rx-first-frame).
   * - U2
     - The hold time of a trial began at the end of the move, so a frame damaged by the last step, whose verdict comes up to 0.4 us after RX_DV falls, counted as bad. A trial 9 taps inside the window then failed, and calibration chose tap 80 against a centre of 74.3 (0.14 ns off), the failure of T2 again.
     - medium
     - The hold time begins 400 ``clk_ref`` cycles (16 us, one longest frame and its verdict) after the line has reached the trial tap and after the last write of ``RX_DELAY``.
     - The ``rx_verdicts`` unit test counts a bad verdict 404 ``clk_ref`` cycles, but not 396, after the write that starts a trial, after the end of its move and after a second write during the hold time, and one 4 cycles before but not after the end of the hold time. The ``rx_delay`` unit test calibrates with a bad frame across the last step of the move and still chooses the centre tap 44, where the design before the change chose tap 28 (runs/rx-settle).
   * - U3
     - The +3.75 ns of ``sdram_clk`` holds only with ``CLKOP_CPHASE=3`` and ``CLKOP_FPHASE=0``, which the PLL table did not give. Other values give 5.75 or 1.75 ns, outside the window, and no simulation models the PLL phase.
     - medium
     - The PLL table gives both settings and the phase as the difference of the ``CLKOS`` and ``CLKOP`` settings.
     - ``make hold-cases``: the case ``pins_clkop`` (``CLKOP_CPHASE=4``, 1.75 ns) fails, ``pll_trim`` and ``pll_divider`` are refused, and ``pins`` passes at 3.750 ns. ``flow/hold_check.py`` derives 3.750 ns from the packed settings on every seed of runs/pnr/run10.
   * - U4
     - The plan did not say from when the 960-cycle refresh interval counts. A timer restarted at each issue breaks 64 ms once the average wait behind a command exceeds 16.6 cycles.
     - low
     - The specification states the rule of ``sdram_ctrl``: a free-running interval of 960 cycles from the end of initialization adds one to a count of owed refreshes (at most 7), and no command is accepted while a refresh is owed, so the 8,192nd refresh comes at most 62.92 ms after initialization.
     - The ``sdram_subsystem`` unit test (``make test-mem-units``), whose SDRAM model requires 128 refreshes in every 1 ms. A seeded bug that restarts the interval at each refresh fails it (``tests/unit/mem/seeded_bugs.sh``).
   * - U5
     - The reset-tap window let the input buffers of RXC and of the data cancel and took the ``DELAYF`` step as exact. With the 0.05 ns buffer difference, tap 74 keeps 0.029 ns, and it leaves the window for a step 1.6% low.
     - low
     - The budget takes the buffers of RXC and of the data at opposite ends and a ``DELAYF`` step of 25 ps with a spread of 5% (A). It fails when the reset tap leaves the window at the nominal step, and prints the range of insertion delay that the tap serves at each end of the step range. The clock chapter names the boards that hunt at power-on.
     - ``make hold-cases``: the case ``rgmii`` passes at 0.029 ns and ``rgmii_tap0`` fails at -1.821 ns. The same rows on every seed of runs/pnr/run10.
   * - U6
     - The clock chapter said that ``make pnr`` did not yet lock the route of ``rgmii_rxc``, and on run 8's seed-4 route tap 74 lies outside the window.
     - low
     - ``make pnr`` runs ``flow/lane_bels.py`` and ``flow/clock_sites.py`` before placement, and both chapters say so.
     - The clock pad routes of every seed of runs/pnr/run10, checked by ``flow/hold_check.py``.
   * - U7
     - The video-in budget left out the routed delay from the clock network to the PLL's ``CLKFB``, which puts the network ahead of the pin. At 0.59 to 0.70 ns the setup margin is 0.55 ns, not 1.25 ns.
     - low
     - The budget subtracts the routed feedback delay.
     - The video-in rows of ``make hold-cases`` (case ``pins``) and of every seed of runs/pnr/run10: 0.546 ns of setup and 0.954 ns of hold. The SDF gives the branch to ``CLKFB`` 0 ns, so the budget takes it as 0 to 0.7 ns (A). No planted case makes these rows fail.
   * - U8
     - The SDRAM budget left out the DQ output-enable path, whose latest arrival at the part is 3.955 ns if the enable turns on with the first write word.
     - low
     - The SDRAM budget has rows for the setup of the first write word with the enable turning on and for the hold of the last word with the enable turning off. The window narrows to 2.90 to 4.53 ns.
     - ``make hold-cases``: ``pins_clkop`` fails on the enable setup (-1.147 ns) and ``pll_late`` (7.0 ns) on the enable hold (-0.610 ns). Every seed of runs/pnr/run10 keeps 0.853 and 2.640 ns. The SDRAM model has no DQ enable, so only the budget checks these rows.
   * - U9
     - The specification and the board chapter gave the old phase of 3.5 ns and 3.5 to 4.5 ns clock to pin.
     - low
     - Both refer to the clock chapter's 3.75 ns and 2.94 to 3.31 ns.
     - ``make test-docs`` (document checks).
   * - U10
     - Multiplier row 34 holds 13 of 13 sites per slice, so an equi-angular multiplier in the footprint stage stops ``make pnr``, although the floorplan chapter called the counts below budget.
     - low
     - The floorplan chapter states that row 34 is full and that an equi-angular multiplier must go in the direction generator (row 10).
     - ``flow/lane_bels.py`` stops ``make pnr`` when a slice needs more sites than its row has. Run by hand on a netlist with one filter multiplier renamed into the footprint stage, it stopped with ``lane 0 needs 14 sites in row 34, slice has 13``.
   * - U11
     - The block RAM budget did not add up: 137 or 138 accounted for against 143 placed, nine fixed bridge sites against a budget of 8.
     - low
     - The specification lists 16 block RAM groups and the floorplan chapter's plan the same 143 blocks. There are nine bridge FIFOs because the video-in bridge is 1,024 words deep, and the host port has 5.
     - ``make test-synth`` compares the block RAM and multiplier tables of both chapters with the synthesized netlist, and fails on a wrong count planted in either.
   * - U12
     - Two domain resets that expire in one cycle must raise ``ISO_TIMEOUTS`` by 2, which the plan did not state.
     - low
     - The count adds every expiry of the cycle, saturating at 255.
     - New cases of the ``reset_control`` unit test (``make test-cdc-units``): two waits that expire in one cycle raise the count by 2 in one step, and a pair at 254 saturates at 255. Seeded bugs that count one expiry per cycle or let the count wrap fail them (``make cdc-units-seeded``).
   * - U13
     - The plan did not say whether an acknowledge from a domain held in reset blocks the wait for the acknowledges to fall. Read that way, a second core reset with ``vout_osc`` still stopped would take two expiries.
     - low
     - The clock chapter states what the RTL does: every crossing cell clears its acknowledges in its own reset, so a held domain never blocks the wait, and a second core reset with ``vout_osc`` still stopped starts at once. An acknowledge left high by a clock that stopped outside a reset costs one expiry.
     - New cases of the ``reset_control`` unit test (``make test-cdc-units``). A seeded bug that lets a held side block the fall gives the two expiries and fails them (``make cdc-units-seeded``).
   * - U14
     - The board chapter listed the receive verdicts under ``cdc_pulse`` and a receive drop-count crossing that the clock chapter and the receive isolation list did not have.
     - low
     - The lists agree: the verdicts cross in ``cdc_count``, and the drop count in a ``cdc_word`` inside ``rx_packet_fifo``, left out of the isolation because a count lost or repeated over a reset costs only accuracy.
     - ``make test-docs`` (``tools/crossings.py docs``): the clock and board chapters list the same cells, with the same clocks for each cell, the board chapter names nothing under a cell that the clock chapter does not, and the microarchitecture chapter's modules are the clock chapter's cells. Seeded board chapters that move a crossing to another clock, drop a cell or name a register under the wrong cell fail it (``make test-docs-seeded``). On every seed of ``make pnr``, ``flow/hold_check.py`` lists each register input that takes data from another clock under its crossing cell and fails on one outside every crossing cell, and ``tools/crossings.py routed`` checks each cell's routed clocks against the clock chapter (``make hold-cases``: ``unsynchronized`` fails, ``synced_crossing`` passes).
   * - U15
     - A frame whose RX_DV falls about 50 ns before the isolation request of a receive reset went unjudged, against the rule that only frames ending during the reset sequence do.
     - low
     - The rule is stated at the pins: a frame whose RX_DV falls during the sequence or less than 0.2 us before it can go unjudged.
     - A new case of the ``rx_delay`` unit test (``make test-host-units``): three bad frames whose RX_DV falls 0.25, 0.4 and 1 us before the isolation request of a receive reset all count in ``RX_TRIAL``. A seeded bug that delays the bad verdicts by 0.5 us fails it (``make host-units-seeded``).
   * - E1
     - The footprint scale meets its pixel at the ``CQ x T[k]`` multiplier, about 31 stages after the sequencer. An L1 miss among the last 32 pixels of a block held them while the evaluator rewrote the bank for the next block, so rows 14 and 15 took the next block's scale (0.901 against 1.571), and faces and misses depended on SDRAM timing. The last pixel's ``s`` and ``t`` had the same race one stage earlier.
     - high
     - Column tangents sit in two banks, each written only when its ready bit is clear and no running block reads it. Row tangents and scales sit in 16-entry rings, and an entry is rewritten only after the footprint stage has passed the last pixel of its row; the sequencer emits a pixel only when its row's scale is written.
     - ``lane_direction`` and ``lane_direction_64`` unit tests check ``s``, ``t`` and the scale in every cycle a pixel spends at its stage, with 300-cycle stalls at the first pixel and among the last 32 pixels of a block; ``map_lane_256`` equi-angular cases with the same stalls, every pixel against the model; ``make test-top-equi`` with L1 misses held 300 cycles at block ends. Seeded bugs (a ring entry rewritten one row early, the scale read one stage late, the ring pointer moving during stalls) fail them (``make core-units-seeded``).
   * - E2
     - ``job_start`` latched ``SPACING`` = 1 and lane 0 took block 0 a cycle later, while the evaluator needs about 140 multiplies for it, so the first 256 pixels of each lane took the last job's values, or unknown ones after a core reset. An abort or core reset in mid-evaluation left a half-written bank.
     - medium
     - Each bank has a ready bit, cleared by reset, ``job_start`` and ``job_abort`` and set when the bank is complete. A block starts only on a ready bank. The evaluator stops on ``job_start`` and ``job_abort`` and starts again on the lane's first block, so that block waits about 66 cycles.
     - ``lane_direction`` unit tests (first block of each job, spacing alternating job by job, 60 aborts and 40 resets at random points); ``map_lane_256`` (four jobs alternating cube and equi-angular, ``SPACING`` scrambled during a job, aborts and resets with a multiply in flight, each followed by a job equal to the model from its first pixel); ``make test-top-equi`` (alternating jobs, ``SPACING`` written during a job, a job after a core reset and after an abort in the evaluator's first block).
   * - E3
     - At the short-frame ``F`` 32 and ``P`` 8, ``|tan(pi/4 x A)|`` reaches 2.26, beyond the rotation bound and the Q1.16 range of ``s``. ``F`` 64 gives a 240x160 layout, which the video-out unit refuses in the 160x104 short raster.
     - medium
     - The short equi-angular runs use ``F`` 64 with an output raster of their own that holds the layout. Builds without a tangent table for their size (``F`` 32 among them) treat ``SPACING`` as 0.
     - ``make test-top-equi`` (CI), the ``F`` 64 build of ``tb_top``; the ``map_lane`` unit test checks that an ``F`` 32 lane gives the cube result with ``SPACING`` 1.
   * - E4
     - The store of column and row values would be built in ``TRELLIS_DPR16X4`` cells, which a figure of LUT4 plus two per ``CCU2C`` does not count, so a lane could grow by about 14% and pass. The specification still allowed 420 LUTs and up to 8 multipliers per lane.
     - medium
     - The lane figure counts six LUTs per distributed RAM, and the specification takes the tenth separately for LUTs, flip-flops and multipliers. The equi-angular logic alone came to 13.3% more LUTs; the face matrices were moved from flip-flops into distributed RAM, and the lane ends at +4.7% LUTs, -12.1% flip-flops and one more multiplier.
     - ``flow/lane_cost.sh`` at release 1.0 (``8e57088``) and after the change (``7e25c98``), out of context and by hierarchy in the whole-design netlist (runs/ooc/map_lane_cost.md).
   * - E5
     - At the band edge the factor is 1.652, so with ``CQ`` a UQ2.16 register any value above 158,700 overflowed the 18-bit multiplier input, and ``CQ`` = 196,608 gave a tap step 5.2 times too small.
     - low
     - The row scale ``S`` is UQ5.13 (``CQ x G`` in units of ``2^-13``) and holds every 18-bit ``CQ`` with factors up to 8; the footprint takes the reciprocal eight times larger. Cube spacing keeps its format.
     - ``lane_direction`` unit tests at ``CQ`` = 2^18 - 1 over every block of the full-size face, and ``map_lane_256`` at the largest ``CQ``, against the model; the model's tests of ``S`` at 2^18 - 1 and at the band edge (``make test-model``).
