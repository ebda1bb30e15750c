Design review
=============

The architecture plan was given, with the requirements only, to reviewers who
had no part in it. They worked concrete cases through it (rates, buffer
depths, clock crossings, resources and pins), recomputed its budgets and
reported each fault with the case that shows it. Rows R1 to R12 are that
review. A second review of the corrected plan added S1 to S5. The plan and
the specification have been changed for every row.

A check that does not exist yet is marked "not yet written". A row leaves that
state only when its test or run is in the project and named here.

==== ======================================== ======== ====================================== ======================================
ID   Failing case                             Severity Fix                                    Covered by
==== ======================================== ======== ====================================== ======================================
R1   The next job waited up to 33.3 ms for    high     The job starts on its trigger and      Full-size run of several jobs with
     the output to leave its face buffer, so           writes behind the output scan under    VSYNC just before a job ends, logging
     it had 66.7 ms. Two source reads and a            the write gating of the specification. start, end and switch, with an
     face write then need 154.9 MB/s, 354.1                                                   SDRAM-model assertion that the output
     MB/s in total.                                                                           never reads a line written after its
                                                                                              frame began (not yet written).
R2   The 20-EBR L2 holds 80 tiles, fewer than high     Tile shape and block order are chosen  Tile study of the model,
     the 120 tiles of one polar tile row, so           with a model of the L2 and the SDRAM   ``make model-study`` (run record not
     tiles are read about 1.8 times.                   cost before the cache RTL. The bar is  yet written), and the tile-read count
                                                       two source reads per job.              of the full-size RTL run (not yet
                                                                                              written).
R3   One 8-word burst per activation made 120 high     One grant writes every piece of a line Full-frame run with the SDRAM model
     bursts of about 17 cycles per input               in the open row (four pieces, 32       counting busy cycles per port and
     line, 47% of the bus for the input                words). Every port is budgeted in      command type (not yet written).
     alone.                                            cycles, video in takes 27.0%.
R4   Tag forwarding came only from the        high     Every lookup is compared with every    Murphi pipeline model
     adjacent stage, so a same-set lookup two          in-flight stage up to and including    ``murphi/l1_pipeline.m`` (its make
     cycles behind a miss read the old tag             the write (cache protocols chapter).   target not yet written), directed
     and missed again. Miss counts then                                                       same-set test at every distance (not
     depended on bubbles.                                                                     yet written), two full-size runs with
                                                                                              trace and host traffic on and off (not
                                                                                              yet written).
R5   A miss at beat 100 of a running fill     high     A merge closes when the read is        Murphi message model
     joined it and kept stale beats 0 to 99.           issued. A later miss waits and is      ``murphi/l2_messages.m`` (its make
                                                       served from the L2 after the last      target not yet written), directed test
                                                       beat.                                  at the first, second, middle and last
                                                                                              beat and after (not yet written).
R6   With 12 EBRs and first-come slots, fast  medium   Two block-row buffers (16 EBRs) with   Full-size run counting
     lanes filled the spare slots with the             slots reserved by row.                 ``PACKER_STALLS`` and a directed test
     next block row while a slow lane still                                                   with one lane slowed by forced misses
     owed blocks, and the row never                                                           (not yet written).
     completed.
R7   A source buffer was protected only while high     A job holds its buffer from its        Short-frame run with the output clock
     its job ran. A slow output clock let a            trigger, at most one job is pending,   1% slow and raised SDRAM latency,
     waiting job slip until capture overwrote          further triggers are dropped, and      asserting no write into a held buffer
     its frame, and an overrun left capture            capture writes a buffer that is        and checking ``TRIGGER_DROPS`` (not
     no buffer.                                        neither running nor pending.           yet written).
R8   A source readout (81.9 ms) was           high     A readout pins its buffer and a        Readouts started at ten phases of the
     overwritten after 66.7 ms and silently            producer that needs it aborts the      job period with a frame-numbered
     torn, and a face readout started 5.3 ms           readout with an abort word. A face     source, each completed readout
     into a job was always aborted.                    readout waits for the next job end, a  carrying one frame number (not yet
                                                       source readout pins the next job's     written).
                                                       buffer, and capture can be frozen.
R9   An SDRAM reset with a tile read in       high     Every outstanding command ends with    SDRAM reset alone at a tile-read grant
     flight left the L2 waiting for a fill             ``abort`` on the live side. The job    and with a face line in the bridge,
     that never came and stopped all lanes,            aborts, the frame being captured is    checking the job abort, that no
     and lost a face line counted as written.          incomplete and a readout ends with an  aborted buffer is shown and that the
                                                       abort word.                            next job matches the model (not yet
                                                                                              written). The Murphi message model
                                                                                              includes a bridge reset.
R10  A core soft reset over UDP reset the     high     Soft-reset bits and client entries sit UDP test of each domain's soft-reset
     bridge before its completion crossed, so          on ``clk_ref`` and are reset only by   bit with one pulse and one response,
     the register master hung. An RX or TX             power-on and the button. The response  then a dropped response and a resend
     reset cleared the response store, so              leaves before the pulse fires.         answered from the store with no second
     each resend fired another reset.                                                         pulse, and a register read in the
                                                                                              first cycle after each reset (not yet
                                                                                              written).
R11  Two host tools both starting at sequence medium   A repeat needs the same client,        Two different requests with one
     1: the second tool's write was answered           sequence number and body CRC (extended sequence number from two ports, both
     from the cache and never executed.                by S5).                                executed, and an exact resend answered
                                                                                              from the store with a write counter
                                                                                              advancing once (not yet written).
R12  In quadrants the lower two lanes shared  medium   Vertical lane slices at X 32, 62 and   Listing of every lane's ``MULT18X18D``
     multiplier row 58 (52 sites) for 48               92 with 13 multipliers and 13 EBRs per and ``DP16KD`` sites against its slice
     multipliers, with no room for the 4 to 8          row each, checked against the device   after placement, both releases (not
     more per lane of the equi-angular                 database. The row budget includes the  yet written).
     change.                                           change.
S1   With the cable pulled, capture frozen or medium   When no job can run, a face readout    Readouts with the cable pulled, with
     ``JOB_ENABLE`` clear, no job ends and no          starts at once from the newest         capture frozen and with jobs disabled,
     trigger comes, so a queued face or                finished face buffer and a source      each completing with the expected
     source readout never starts.                      readout from the newest complete       frame tag, then input restored during
                                                       source buffer. The abort rule stays.   a source readout (not yet written).
S2   Alternating face buffers after an        high     A job always writes the buffer that is A job aborted by an SDRAM reset
     aborted job on F0 sent the next job to            not the newest finished one. A block   followed by a full job, with
     F1, the buffer on screen. Writing it              row is written only when the output    frame-numbered faces, checking that no
     behind the scan showed frames that mix            neither shows nor has taken that       output frame mixes two jobs and that
     two jobs, and waiting for a switch that           buffer, or has taken another buffer    the buffer of the aborted job is
     never comes stalls the job.                       and its scan has passed the row.       written next (not yet written).
S3   Resetting a domain before its bridges    high     The ``clk_ref`` controller first       Each domain reset alone and each clock
     were closed let the live half sample a            isolates the live half of every        stop in mid-traffic, with assertions
     half-reset Gray pointer, which can                crossing of the domain in the live     on the live-side pointers, and an
     deliver a phantom beat or hang the live           clock, waits for the acknowledge and   access in the first cycle after each
     port.                                             only then resets the domain.           reset (not yet written).
S4   Capturing DQ on a second, phase-adjusted medium   DQ is captured on ``clk_sdram`` in the The SDRAM budget of the clock chapter
     PLL output needed a transfer from that            I/O cell, and the phase shift is on    (window 3.0 to 4.1 ns, set to 3.5 ns).
     clock into ``clk_sdram``. At phase                the forwarded clock (``ODDRX1F`` with  Packing check that every ``sdram_dq``
     settings near 0 or 8 ns that transfer             constant data on ``clk_sdram_fwd``).   register sits in its I/O cell, and an
     has no setup or hold window, so tuning            Reads and writes are budgeted at that  SDRAM-model run at both window edges
     the pins breaks the internal path.                phase.                                 (not yet written).
S5   With one stored request, tool A's resend high     One entry per client for four clients, Two clients interleaving with a
     after tool B's request no longer matched          each with its last sequence, CRC and   dropped response, each request
     and was executed twice, for example a             response. A fifth client is refused    executed once, a fifth client refused
     soft reset firing twice.                          with status 2 until a client releases  and then accepted after a release, and
                                                       its entry, and a release is            a resent release (not yet written).
                                                       idempotent.
==== ======================================== ======== ====================================== ======================================
