Cache protocols
===============

Each lane's ``texel_cache`` looks up tiles in its own L1 and sends each miss
to the shared ``tile_fetch``. The L2 in ``tile_fetch`` either holds the tile,
is about to read it from SDRAM, or is already reading it, and the beats reach
the lane over the fill bus. Both sides are given cycle by cycle below, and
the RTL follows them exactly. Field names and widths are those of the
microarchitecture chapter.

L1 lookup
---------

A request (``req_col``, ``req_row``) covers the quad of words
``(ya, ca)``, ``(ya, cb)``, ``(yb, ca)`` and ``(yb, cb)``. Its tiles are taken
in the order top-left, top-right, bottom-left, bottom-right with repeats
skipped, so a request makes one, two or four lookups. The lookups of one
request lie in different sets as long as ``W/TW`` is not one more than a
multiple of four (above 1), and the RTL refuses such a parameter set. Two
lookups of one request in one set could pick each other's line as victim and
wait on each other forever.

The set of tile ``(tx, ty)`` is ``{ty[1:0], tx[1:0]}`` and line ``n`` is way
``n[1:0]`` of set ``n[5:2]``. A tag SRAM word holds one set: four ways of
valid bit and tag ``(tx, ty)``, and the 2-bit FIFO pointer. The tag SRAM is a
``cell_sram_1r1w`` with one cycle read latency. A word read in the cycle of a
write to the same set is never used (``T1`` then merges from ``T4``), so
the wrapper needs no collision bypass.

Tag pipeline
~~~~~~~~~~~~

A lookup moves through five stages. One lookup can enter ``T0`` per cycle,
and a cycle with no lookup (a bubble) can occur anywhere.

====== ==============================================================================
Stage  What happens
====== ==============================================================================
``T0`` The set of the lookup is put on the tag SRAM read address.
``T1`` The set word arrives, is merged with the words written in ``T3`` and ``T4``
       (below) and is registered.
``T2`` The word is merged with ``T3`` once more, and the tag is compared with the
       four ways. A hit takes the matching way. A miss takes the way at the FIFO
       pointer as victim, writes the new tag and valid bit into it, advances the
       pointer, clears the line's ready bit and pushes the miss into the miss queue.
       Hit or miss, the line's reference count is incremented. The miss counter
       counts here.
``T3`` A miss writes the whole new set word into the tag SRAM (the write cycle).
``T4`` The written word is held one more cycle for forwarding only.
====== ==============================================================================

Hits write nothing, because FIFO replacement does not change on a hit.

Forwarding
~~~~~~~~~~

The word that arrives in ``T1`` was read while the lookup was in ``T0``.
Writes committed before that cycle are in the SRAM, but the write of the
lookup then in ``T3`` was not yet visible, and that lookup is now in ``T4``.
The lookup now in ``T3`` writes in this very cycle. ``T1`` therefore takes
the word from ``T3`` if its set matches, else from ``T4`` if its set matches,
else the SRAM word, and registers it. In ``T2`` only the write of the lookup
now in ``T3`` can be missing, because every older write was merged in
``T1``, so ``T2`` forwards from ``T3`` alone. A whole set word is forwarded
(tags, valid bits and pointer together), and the newer stage wins.

Merging only ``T3`` in ``T1`` is not enough. Take a miss A in set 5 that is
in ``T3`` at cycle 3, and a lookup C of set 5 that is in ``T0`` at cycle 3
and reads the old word. At cycle 4, C is in ``T1`` while A has moved to
``T4``, whether lookups of other sets or bubbles sit between them.

The register between the SRAM and the compare is there for timing. With the
compare in the cycle after the read (four stages, forwarding from the write
cycle and the one after it), the block RAM's output delay of 4.3 ns held the
unit to 52 MHz out of context.

Stalls
~~~~~~

Only ``T2`` stalls, and it holds ``T0``, ``T1`` and the request input with
it. It stalls on a miss for exactly two reasons:

* the victim line has a non-zero reference count;
* the miss queue (4 misses) is full.

While ``T2`` stalls, ``T1`` and ``T2`` keep their words in registers and
merge them again each cycle (``T1`` with ``T3`` and ``T4``, ``T2`` with
``T3``), because the SRAM output of the first ``T1`` cycle is not used
again. The lookup in ``T0`` reads the SRAM again in every cycle, so it always
enters ``T1`` with a word read in the cycle before. A stall never changes the
outcome. The victim is fixed by the pointer, and only the wait changes.

Requests are accepted into a buffer of two. A request moves from there into
``T0`` only while the response queue (8 requests) has a free place for it,
counting requests still in the tag pipeline. ``T2`` therefore never waits for
the response queue.
At most 12 requests are open at once: two in the request buffer, eight in
the response queue and two in the response output register. The filter's
tap queue (16 entries) must cover them.

Line state
~~~~~~~~~~

Every line has a reference count and a ready bit.

================ ==================================================================
State            Rule
================ ==================================================================
reference count  +1 when a lookup resolves in ``T2`` on this line (hit or miss), -1
                 when the response that holds it reads the data banks
ready            cleared when the line is allocated, set at the end of the cycle
                 that carries ``fill_last`` for the line
================ ==================================================================

A line with a non-zero reference count is never chosen as victim, so a line
cannot be reallocated while an older request still needs it. A line that
waits for its fill is always referenced by the lookup that allocated it. The
count equals the number of queued requests that hold the line, complete or
not, so the RTL keeps no counter. It marks, from registers only, the ways of
the ``T2`` set that any queued request holds, and a miss stalls when the way
at the pointer is marked.

Responses
~~~~~~~~~

A request enters the response queue when its last lookup resolves. Only the
head of the queue is served, so responses leave in request order. The head
reads the four data banks in the first cycle in which all of its lines are
ready and the output buffer (two entries) has room, and it decrements the
reference count of each of its lines once. The data reach the output buffer
one cycle later.

The ready bit is set at the end of the cycle of the last beat, so the first
read can come in the next cycle. The last beat is written at the same clock
edge, and the read sees it. A request that hits a line whose fill is still
running waits at the head for the ready bit, never for a beat count.

Fills
~~~~~

A beat with ``fill_valid`` writes words ``2b`` and ``2b+1`` of its line into
the two banks of their row parity. The cache always accepts a beat. Beats of
one line arrive in beat order, possibly with gaps, and beats of two lines
never interleave.

L2 miss and fill protocol
-------------------------

The L2 holds 80 tiles in 16 sets of 5 ways, entry ``5*set + way``, with the
set taken from the tile as in the L1 and a FIFO pointer (0 to 4) per set.
Tags and valid bits are in registers, the data in ``cell_sram_1r1w``
instances.
A tile read from SDRAM is tracked by a read slot. There are 4 slots, used in
order, so the slot of the next command and the slot of the next data beat
are found by two pointers.

Lookup
~~~~~~

Each lane's miss is taken into a one-entry input register in
``tile_fetch``. A round-robin arbiter passes one of them on when no miss is
in the lookup, so one miss at a time is looked up. In the first cycle the
tile is compared with the tags of its set and the tiles of the busy slots,
and the results and the victim are registered. In the second and any later
cycle the action below is taken, with the slot state read again, because a
slot may have had its command accepted or its last beat landed in between.
Each lane miss counts exactly one of ``TILE_READS``, ``L2_MERGES`` and
``L2_HITS``.

============================== ============================================ ==============
Tile found as                  Action                                       Counter
============================== ============================================ ==============
slot in ``WAIT`` (not issued)  lane and line added to the slot (merge)      ``L2_MERGES``
slot in ``FILL`` (issued)      queued for an L2 read, waits for the slot    ``L2_HITS``
valid entry, no busy slot      queued for an L2 read                        ``L2_HITS``
not found                      victim at the set pointer, new slot in       ``TILE_READS``
                               ``WAIT`` with this lane
============================== ============================================ ==============

The lookup stalls while its result needs a place that is taken: the L2 read
queue (4 entries) is full, no slot is free, or the victim is locked. An entry
is locked while a busy slot, an L2 read queue entry or the running L2 read
refers to it. A new tile is given a valid tag at once, so the next miss to it
finds its slot.

Read slots
~~~~~~~~~~

========== ======================================================================
Slot state Meaning
========== ======================================================================
``FREE``   unused
``WAIT``   the command is not yet accepted, and misses to the tile merge
``FILL``   the command is accepted, beats land in the L2 and go to the merged
           lanes, and a later miss to the tile waits in the L2 read queue
========== ======================================================================

The oldest ``WAIT`` slot drives ``cmd_valid`` with ``cmd_addr = src_base +
(ty*(W/TW) + tx)*TWW*TH``, 16 pieces and a stride of 8. It becomes ``FILL``
at the edge where ``cmd_ready`` is high. A merge in that same cycle still
gets every beat, because no beat of a command can arrive in the cycle in
which it is accepted. The slot is freed at the end of the cycle of the beat
with ``rd_last``, so its entry is readable from the next cycle.

Fill bus
~~~~~~~~

One transfer owns the fill bus at a time, and it keeps the bus until its
last beat:

* a stream takes the beats of the slot at the data pointer, writes each one
  into the L2 and sends it in the same cycle to every lane merged into that
  slot, each with its own ``fill_line``. ``rd_ready`` is high while the bus
  is free or owned by the stream;
* an L2 read serves the head of the L2 read queue, once its entry has no busy
  slot, by reading the 64 beats of the entry to that one lane.

A free bus goes to a stream when ``rd_valid`` is high, else to the L2 read
queue head. Both sources reach a common output register one cycle after the
beat is taken or read, and each lane's fill signals pass one more register
stage in ``tile_fetch``. A lane therefore always receives a whole line, beat
0 to 63 in order, from exactly one source.

Job start and abort
~~~~~~~~~~~~~~~~~~~

``job_start`` clears every L2 tag, slot, queue and counter, and in each cache
every tag (a walk of 16 cycles with ``req_ready`` low), reference count,
ready bit and the miss counter. It is given only while the lanes are idle.
The same walk runs after reset.

An ``abort`` pulse from the SDRAM port (design review finding R9) means that
no beat of any issued command will come. ``tile_fetch`` then frees every slot,
clears the L2 read queue and every L2 tag, ends the transfer on the fill bus,
raises ``fill_abort`` to all lanes for one cycle and holds every
``miss_ready`` low until ``job_start``. A cache that sees ``fill_abort`` drops
its lookups, its response queue and its miss queue (including a pending
``miss_valid``) and accepts no request until ``job_start``. A lane may have
seen some beats of a line before the abort. They are never read, because the
line never becomes ready. The port never raises ``cmd_ready`` or ``rd_valid``
in the abort cycle or later until it reopens, because the bridge closes as it
signals the abort.

Ports
-----

Both units use the fields of the microarchitecture chapter. These ports are
added.

=============== ================ === ============================================================
Unit            Port             Dir Meaning
=============== ================ === ============================================================
both            ``job_start``    in  one-cycle pulse before a job, given while the lanes are idle
``texel_cache`` ``miss_count``   out 32 bits, L1 misses of this lane since ``job_start``
``tile_fetch``  ``src_base``     in  24 bits, word address of the job's source buffer, held
                                     during the job
``tile_fetch``  ``l2_hits``      out 32 bits, misses served from the L2 or queued on a running
                                     read
``tile_fetch``  ``l2_merges``    out 32 bits, misses merged into a read not yet accepted
``tile_fetch``  ``tile_reads``   out 32 bits, tile reads started
=============== ================ === ============================================================

The SDRAM read port is the tile port of the memory ports table, without its
write signals. The three L2 counters and ``miss_count`` are cleared by
``job_start`` and by reset, and they keep their values after an abort.

Model checking
--------------

Both protocols were checked with rumur before the RTL was written, at the
smallest size at which requests collide. ``make model`` generates, compiles
and runs both models and the replay model of the host port (below), then
the seeded variants listed with each, every one of which must fail with its
own message. It closes with ``N passed, N failed``, and
its outputs go to ``build/murphi/``. The run record is in
``runs/murphi/README.md``.

Message model
~~~~~~~~~~~~~

``murphi/l2_messages.m`` holds two lanes, the L2 and the SDRAM read port. A
lane may miss at any time on any tile that none of its lines holds or waits
for, so a miss can fall on any beat of a running fill. The port can be reset
at any time. The reset drops every command and beat in flight and sends the
abort, and the port opens again only after the L2 has taken it. A job start,
which gives the source a new content, can follow an abort or an idle state.

Every beat is checked where it arrives. A lane must be waiting on the line,
and the beat must carry the line's tile, the current job's content and the
next beat number. A beat at the port must belong to the slot at the data
pointer. A busy slot must own a valid entry of its tile, and no two busy
slots may hold one tile. The liveness property asks that from every reached
state all lanes can still get every fill, and rumur's deadlock check rejects
a state from which every rule leads back to itself.

========== ============================================================
Part       Size
========== ============================================================
lanes      2, each with 2 lines and one miss at the arbiter
tiles      3
L2         2 entries in one set, 2 read slots, L2 read queue of 2
port       2 commands, 3 beats per tile
========== ============================================================

The model leaves out the per-lane register stage (it delays every fill
signal, ``fill_abort`` included, by the same cycle, so it cannot reorder
them), the round-robin order (the model lets any lane go first), the
counters, the beat data beyond tile, job and beat number, and the cycle
timing of the lookup, which it takes as one atomic step.

Pipeline model
~~~~~~~~~~~~~~

``murphi/l1_pipeline.m`` steps one lane's tag pipeline one cycle per rule,
with the tag SRAM and its read-during-write behaviour, ``T0`` to ``T4``, the
merge, forwarding and hold registers, the reference counts, ready bits, miss
queue and response queue. In every cycle the model chooses freely between a
request and a bubble, whether the L2 takes the miss, which waiting line
lands its fill, and whether the filter takes the response.

A sequential reference, a second copy of the tags and pointers updated at
once in program order, gives every lookup its expected hit or miss and way,
and ``T2`` must agree with it. A response must read lines that hold its own
tiles and have landed. A victim must not be held by any queued or partly
resolved request. Each reference count must equal the number of requests
holding the line. The liveness property asks that the pipeline can always
drain.

================ ==================================================
Part             Size
================ ==================================================
tag SRAM         2 sets of 2 ways, 6 tiles (3 per set)
requests         1 lookup, or 2 lookups in different sets
response queue   2 requests
miss queue       1 miss
================ ==================================================

The model leaves out the data banks and output buffer (the head is read in
one step when all its lines are ready and the filter takes it), the fill
beats before the last, requests of four lookups, the job-start walk and the
abort. Its miss queue holds one miss instead of 4, which makes the full-queue
stall more frequent.

Results
~~~~~~~

Both models pass. Each seeded variant fails as expected.

===================== ==================================== ========================================
Variant               Bug                                  Failure
===================== ==================================== ========================================
``BUG_JOIN_FILL``     a miss merges into a slot in         lane 1 gets beat 1 as its first beat
                      ``FILL``
``BUG_EARLY_READ``    an L2 read starts before the last    a lane reads a beat that has not landed
                      beat of its entry
``BUG_IGNORE_ABORT``  the L2 keeps its slots on abort      the next command's beat meets a slot
                                                           whose command was dropped
``BUG_NO_JOB_FLUSH``  job start keeps the L2 tags          a lane gets the previous job's tile
``BUG_ADJACENT_ONLY`` ``T1`` merges from ``T3`` only       a same-set miss at distance 3 takes the
                                                           wrong way
``BUG_IGNORE_REFS``   a referenced victim is reallocated   a queued request loses its line
===================== ==================================== ========================================

Neither model found a fault in the protocol as written above. The rules
that had to be decided, and that the RTL must keep, are these:

* ``T1`` merges from ``T4`` as well as ``T3``, ``T2`` forwards from ``T3``,
  and a stalled stage keeps its merged word, because its SRAM read is not
  repeated.
* The L1 compare is one cycle after the SRAM output is registered, and the
  L2 lookup takes two cycles with one miss at a time, both for timing.
* A miss never skips a referenced victim. It waits, so the outcome stays a
  function of the request sequence.
* A late miss to a filling tile is queued as an L2 read and waits at the head
  of that queue for the slot to finish. Merging stops at the command edge.
* The fill bus carries one whole line at a time, the stream first.
* The L2 is cleared at every job start, because tiles are named by their
  coordinates only and the source buffer changes between jobs.
* After an abort nothing is accepted on either side until ``job_start``.

Directed tests
--------------

Each counterexample above, and the failing case of each design review
finding that these protocols cover, is a directed test that the RTL must
pass.

=== ============================================================ ====================================
No. Stimulus                                                     Expected
=== ============================================================ ====================================
1   L1: miss on tile A of set 5, then tile A again at distances  one miss, the second lookup hits
    1, 2, 3 and 4, with lookups of set 9 or bubbles between
2   L1: miss on tile A, then tile B of the same set at distances B takes the way after A every time
    1, 2, 3 and 4, with the fill of A held back
3   L1: fill the four ways of a set, keep the oldest line        the miss waits until the response is
    referenced by a response that the filter does not take, then taken, then replaces that way
    miss in that set
4   L1: a request of two or four tiles that all miss, with the   data of the right tiles, in request
    fills landing in reverse order                               order
5   L2: lanes 0 and 1 miss on one tile before its command is     one tile read, one merge, both lanes
    accepted, and in the cycle it is accepted                    get beats 0 to 63
6   L2: lane 1 misses on a tile at the first, second, middle and lane 1 gets the whole line from the
    last beat of lane 0's fill, and one cycle after it           L2 after the last beat, counted as
                                                                 an L2 hit
7   L2: abort while a command waits, while a stream runs and     ``fill_abort`` to all lanes, no
    while an L2 read runs, then ``job_start`` and a miss in its  further beat, the miss after
    first cycle                                                  ``job_start`` is served
8   L2: a tile served in one job, ``job_start`` with a new       a new tile read from the new buffer
    ``src_base``, then a miss on the same tile
9   L1: a request in the first cycle in which ``req_ready`` is   served with the right data
    high after reset, after ``job_start`` and after an abort and
    ``job_start``
10  both: random traffic of four lanes                           per-lane ``miss_count`` equal to the
                                                                 sequential reference, and ``L2_HITS
                                                                 + L2_MERGES + TILE_READS`` equal to
                                                                 the sum of the lane misses
=== ============================================================ ====================================

Replay protocol model
---------------------

``murphi/host_replay.m`` checks the replay rules of the register requests
(interface chapter, Repeats and clients) at the smallest size at which
requests collide. Three clients share a store of two entries, so one client
is refused while the other two hold entries. Client 0 sends two execute
requests, the second with a write to ``SOFT_RESET`` bit 5, and clients 1 and
2 send one each. Every client ends with a release. The network keeps a count
of copies for every request and response, so it delivers in any order, and
it can lose one message and duplicate one. A client resends after a loss or a
status 2, and sends its release only when no copy of an earlier request is
left.

The request engine takes one request at a time and steps through lookup,
execution with the first half of the results, the second half, the commit of
key and valid slot on ``clk_ref``, the response and the report that it has
left. The reset controller isolates and resets the transmit domain after the
pulse, and a loss of PLL lock can reset it once at any step. A message that a
state does not expect fails an assertion.

================================ ==================================================
Check                            Failure message
================================ ==================================================
each request executes once       ``request executed twice``
status 0 means executed once     ``status 0 but the request did not execute once``
own, whole response              ``response of another request or torn``
pulse after its response         ``soft-reset pulse before its response left``
pulse once                       ``soft-reset pulse fired twice``, and ``soft reset
                                 never fired`` when the clients finish
release frees the entry          ``a client that has released holds no entry``
no deadlock                      liveness ``every client finishes``
================================ ==================================================

A request cut by the PLL loss after it executed is exempt from the two
execution checks, because it runs again on its resend.

The model leaves out the operations and their results (a request executes in
one step and its response has two halves), malformed requests, the
register crossing and its time-out, the receive buffer (a full buffer is a
loss), sequence numbers that wrap, more than one soft reset and any other
domain's reset. It has two entries instead of four. A client never comes
back after its release, so late copies after a release are excluded by the
host rule and not checked. The model runs in about 100 s, and its figures
are in the run record of the models.

============================ ==================================== ==========================================
Variant                      Bug                                  Counterexample
============================ ==================================== ==========================================
``BUG_NO_STALE_CHECK``       a request behind the entry is        a duplicate of request 0 arrives after
                             executed                             request 1 and is executed again
``BUG_ONE_SLOT``             the new response overwrites the      a PLL loss halfway through request 1's
                             valid slot                           results, then a copy of request 0 gets
                                                                  half of each response
``BUG_EARLY_PULSE``          the pulse fires when the write       the pulse fires before the response exists
                             executes
``BUG_NO_DRAIN``             the transmit reset does not wait     client 1's request executes, the reset
                             for the request in hand              drops it before its commit, and the resend
                                                                  executes it again
``BUG_SEQUENCE_ONLY``        the key ignores the client           client 1 gets client 0's response to the
                                                                  same sequence number
``BUG_NO_RELEASE``           a release answers status 0 but       client 1 is done and still holds its
                             keeps the entry                      entry, so the third client waits for ever
============================ ==================================== ==========================================

The rules that the model settled, and that the RTL keeps, are these:

* A request behind its client's entry is dropped without a response (H8).
  Without this, a late duplicate runs a second time and then takes the
  entry from the newer request.
* The response goes into the slot that the key does not name, and the key
  and the valid slot change in one ``clk_ref`` cycle before the response is
  sent.
* A soft reset is armed with the commit on the slot of its response and fires
  on the report that a response from that slot has left.
* Before a transmit reset the engine finishes and stores the request it holds
  and waits for its response to leave, then acknowledges the isolation.
* A release frees the entry whatever its sequence number and is answered with
  status 0 in every case. A status 2 only says that this copy was not
  executed.

Each counterexample and each of these rules is a test of ``host_port`` or
of the top level.

====== ================================================================ ==========================================
Test   Stimulus                                                         Expected
====== ================================================================ ==========================================
H-R1   client A sends request n (``SCRATCH`` = 1) and the testbench     no response to the late copy, ``SCRATCH``
       keeps a copy, then request n+1 (``SCRATCH`` = 2), then the       reads 2, a resend of n+1 is a repeat
       copy of request n
H-R2   request n of one read is answered, then request n+1 of 32        the copy gets the first response byte for
       operations, ``rst_tx`` asserted without isolation while its      byte, and the resend of n+1 is executed
       results are written, then a copy of request n and a resend of    and answered in full
       request n+1
H-R3   a write to each ``SOFT_RESET`` bit, its response dropped once    the whole response frame with a good FCS
       and the request resent                                           leaves before ``soft_valid``, one pulse,
                                                                        the resend is a repeat with no pulse
H-R4   client A writes ``SOFT_RESET`` bit 5, and client B's request of  ``iso_ack[5]`` rises only after B's
       32 core writes follows at once, so that it executes while        response has left, the core bus sees 32
       ``iso_req[5]`` rises                                             writes, B's resend after the reset is a
                                                                        repeat
H-R5   two clients on two source ports with one sequence number and     both executed with their own results, an
       different writes                                                 exact resend of one is a repeat and its
                                                                        write lands once
H-R6   four clients take entries, a fifth gets status 2, one client     ``NET_CLIENTS`` reads ``0xF``, then the
       releases, the fifth resends, the release is resent               fifth is executed, the second release gets
                                                                        status 0 and changes nothing
H-R7   a release from a client with no entry, with any sequence         status 0, count 0, ``NET_CLIENTS``
       number                                                           unchanged
H-R8   a request of 32 core reads and a copy of it back to back         the core bus sees 32 reads, both
                                                                        responses are identical
====== ================================================================ ==========================================
