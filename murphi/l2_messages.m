-- L2 miss and fill messages

const
  LANES: 2;
  LINES: 2;
  TILES: 3;
  ENTRIES: 2;
  SLOTS: 2;
  QUEUE: 2;
  COMMANDS: 2;
  BEATS: 3;
  BUG_JOIN_FILL: false;
  BUG_EARLY_READ: false;
  BUG_IGNORE_ABORT: false;
  BUG_NO_JOB_FLUSH: false;

type
  lane_t: 0..LANES-1;
  line_t: 0..LINES-1;
  tile_t: 0..TILES-1;
  entry_t: 0..ENTRIES-1;
  slot_t: 0..SLOTS-1;
  slot_count_t: 0..SLOTS;
  queue_index_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  command_index_t: 0..COMMANDS-1;
  command_count_t: 0..COMMANDS;
  beat_t: 0..BEATS-1;
  epoch_t: 0..1;

  beat_r: record
    valid: boolean;
    tile: tile_t;
    epoch: epoch_t;
  end;

  line_state_t: enum { LINE_FREE, LINE_ASKED, LINE_WAITING };

  line_r: record
    state: line_state_t;
    tile: tile_t;
    next: beat_t;
  end;

  miss_r: record
    valid: boolean;
    tile: tile_t;
    line: line_t;
  end;

  lane_r: record
    line: array [line_t] of line_r;
    miss: miss_r;
    aborted: boolean;
  end;

  entry_r: record
    valid: boolean;
    tile: tile_t;
    data: array [beat_t] of beat_r;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_WAIT, SLOT_FILL };

  member_r: record
    valid: boolean;
    line: line_t;
  end;

  slot_r: record
    state: slot_state_t;
    entry: entry_t;
    tile: tile_t;
    member: array [lane_t] of member_r;
  end;

  waiter_r: record
    entry: entry_t;
    lane: lane_t;
    line: line_t;
  end;

  owner_t: enum { BUS_FREE, BUS_STREAM, BUS_L2_READ };

  bus_r: record
    owner: owner_t;
    waiter: waiter_r;
    beat: beat_t;
  end;

  command_r: record
    tile: tile_t;
    epoch: epoch_t;
  end;

  sdram_r: record
    busy: boolean;
    tile: tile_t;
    epoch: epoch_t;
    beat: beat_t;
  end;

  read_r: record
    valid: boolean;
    tile: tile_t;
    epoch: epoch_t;
    beat: beat_t;
  end;

var
  epoch: epoch_t;
  lane: array [lane_t] of lane_r;
  entry: array [entry_t] of entry_r;
  pointer: entry_t;
  slot: array [slot_t] of slot_r;
  slot_tail: slot_t;
  issue_pointer: slot_t;
  data_pointer: slot_t;
  queue: array [queue_index_t] of waiter_r;
  queue_count: queue_count_t;
  bus: bus_r;
  l2_aborted: boolean;
  commands: array [command_index_t] of command_r;
  command_count: command_count_t;
  sdram: sdram_r;
  read_beat: read_r;
  bridge_open: boolean;
  abort_pending: boolean;

procedure clear_line(var line: line_r);
begin
  line.state := LINE_FREE;
  undefine line.tile;
  undefine line.next;
end;

procedure clear_miss(var miss: miss_r);
begin
  miss.valid := false;
  undefine miss.tile;
  undefine miss.line;
end;

procedure clear_entry(var target: entry_r);
begin
  target.valid := false;
  undefine target.tile;
  for b: beat_t do
    target.data[b].valid := false;
    undefine target.data[b].tile;
    undefine target.data[b].epoch;
  endfor;
end;

procedure clear_slot(var target: slot_r);
begin
  target.state := SLOT_FREE;
  undefine target.entry;
  undefine target.tile;
  for l: lane_t do
    target.member[l].valid := false;
    undefine target.member[l].line;
  endfor;
end;

procedure clear_bus();
begin
  bus.owner := BUS_FREE;
  undefine bus.waiter;
  undefine bus.beat;
end;

procedure clear_read_beat();
begin
  read_beat.valid := false;
  undefine read_beat.tile;
  undefine read_beat.epoch;
  undefine read_beat.beat;
end;

procedure clear_sdram();
begin
  sdram.busy := false;
  undefine sdram.tile;
  undefine sdram.epoch;
  undefine sdram.beat;
end;

procedure clear_l2();
begin
  for e: entry_t do
    clear_entry(entry[e]);
  endfor;
  pointer := 0;
  for s: slot_t do
    clear_slot(slot[s]);
  endfor;
  slot_tail := 0;
  issue_pointer := 0;
  data_pointer := 0;
  undefine queue;
  queue_count := 0;
  clear_bus();
end;

-- deliver one fill beat to a lane and check it against what the lane waits for
procedure deliver(l: lane_t; n: line_t; b: beat_t; data: beat_r);
begin
  assert lane[l].line[n].state = LINE_WAITING "fill beat for a line that waits for none";
  assert data.valid "fill beat read from an L2 beat that has not landed";
  assert data.tile = lane[l].line[n].tile "fill beat of another tile";
  assert data.epoch = epoch "fill beat from a previous job";
  assert b = lane[l].line[n].next "fill beat out of order or fill joined late";
  if b = BEATS - 1 then
    clear_line(lane[l].line[n]);
  else
    lane[l].line[n].next := b + 1;
  endif;
end;

function slot_busy(s: slot_t): boolean;
begin
  return slot[s].state != SLOT_FREE;
end;

function locked(e: entry_t): boolean;
begin
  for s: slot_t do
    if slot_busy(s) & slot[s].entry = e then
      return true;
    endif;
  endfor;
  for i: queue_index_t do
    if i < queue_count & queue[i].entry = e then
      return true;
    endif;
  endfor;
  return bus.owner = BUS_L2_READ & bus.waiter.entry = e;
end;

function entry_filling(e: entry_t): boolean;
begin
  for s: slot_t do
    if (slot[s].state = SLOT_WAIT | slot[s].state = SLOT_FILL & !BUG_EARLY_READ) & slot[s].entry = e then
      return true;
    endif;
  endfor;
  return false;
end;

procedure push_waiter(e: entry_t; l: lane_t; n: line_t);
begin
  queue[queue_count].entry := e;
  queue[queue_count].lane := l;
  queue[queue_count].line := n;
  queue_count := queue_count + 1;
end;

startstate
begin
  epoch := 0;
  for l: lane_t do
    for n: line_t do
      clear_line(lane[l].line[n]);
    endfor;
    clear_miss(lane[l].miss);
    lane[l].aborted := false;
  endfor;
  clear_l2();
  l2_aborted := false;
  undefine commands;
  command_count := 0;
  clear_sdram();
  clear_read_beat();
  bridge_open := true;
  abort_pending := false;
end;

-- a lane misses on a tile that none of its lines holds or waits for
ruleset l: lane_t; n: line_t; t: tile_t do
rule "lane misses"
  !lane[l].aborted & !lane[l].miss.valid & lane[l].line[n].state = LINE_FREE
  & forall m: line_t do lane[l].line[m].state = LINE_FREE | lane[l].line[m].tile != t end
==>
begin
  lane[l].line[n].state := LINE_ASKED;
  lane[l].line[n].tile := t;
  lane[l].line[n].next := 0;
  lane[l].miss.valid := true;
  lane[l].miss.tile := t;
  lane[l].miss.line := n;
end;
endruleset;

-- L2 lookup of one lane miss
ruleset l: lane_t do
rule "L2 takes a miss"
  lane[l].miss.valid & !l2_aborted
==>
var
  t: tile_t;
  n: line_t;
  found: boolean;
  victim: entry_t;
begin
  t := lane[l].miss.tile;
  n := lane[l].miss.line;
  found := false;

  -- busy slot of the tile
  for s: slot_t do
    if !found & slot_busy(s) & slot[s].tile = t then
      if slot[s].state = SLOT_WAIT | BUG_JOIN_FILL then
        found := true;
        slot[s].member[l].valid := true;
        slot[s].member[l].line := n;
        lane[l].line[n].state := LINE_WAITING;
        clear_miss(lane[l].miss);
      elsif queue_count < QUEUE then
        found := true;
        push_waiter(slot[s].entry, l, n);
        lane[l].line[n].state := LINE_WAITING;
        clear_miss(lane[l].miss);
      else
        found := true;
      endif;
    endif;
  endfor;

  -- valid entry of the tile
  if !found then
    for e: entry_t do
      if !found & entry[e].valid & entry[e].tile = t then
        found := true;
        if queue_count < QUEUE then
          push_waiter(e, l, n);
          lane[l].line[n].state := LINE_WAITING;
          clear_miss(lane[l].miss);
        endif;
      endif;
    endfor;
  endif;

  -- new tile read
  if !found then
    victim := pointer;
    if !locked(victim) & !slot_busy(slot_tail) then
      clear_entry(entry[victim]);
      entry[victim].valid := true;
      entry[victim].tile := t;
      pointer := (pointer + 1) % ENTRIES;
      slot[slot_tail].state := SLOT_WAIT;
      slot[slot_tail].entry := victim;
      slot[slot_tail].tile := t;
      slot[slot_tail].member[l].valid := true;
      slot[slot_tail].member[l].line := n;
      slot_tail := (slot_tail + 1) % SLOTS;
      lane[l].line[n].state := LINE_WAITING;
      clear_miss(lane[l].miss);
    endif;
  endif;
end;
endruleset;

-- oldest waiting slot issues its read
rule "L2 issues a read"
  !l2_aborted & slot[issue_pointer].state = SLOT_WAIT & bridge_open & command_count < COMMANDS
==>
begin
  commands[command_count].tile := slot[issue_pointer].tile;
  commands[command_count].epoch := epoch;
  command_count := command_count + 1;
  slot[issue_pointer].state := SLOT_FILL;
  issue_pointer := (issue_pointer + 1) % SLOTS;
end;

-- SDRAM side takes the next command
rule "SDRAM starts a read"
  bridge_open & !sdram.busy & command_count > 0
==>
begin
  sdram.busy := true;
  sdram.tile := commands[0].tile;
  sdram.epoch := commands[0].epoch;
  sdram.beat := 0;
  for i: command_index_t do
    if i + 1 < command_count then
      commands[i] := commands[i + 1];
    endif;
  endfor;
  undefine commands[command_count - 1];
  command_count := command_count - 1;
end;

rule "SDRAM returns a beat"
  bridge_open & sdram.busy & !read_beat.valid
==>
begin
  read_beat.valid := true;
  read_beat.tile := sdram.tile;
  read_beat.epoch := sdram.epoch;
  read_beat.beat := sdram.beat;
  if sdram.beat = BEATS - 1 then
    clear_sdram();
  else
    sdram.beat := sdram.beat + 1;
  endif;
end;

-- stream: the beat lands in the L2 and goes to every merged lane
rule "L2 streams a beat"
  read_beat.valid & (bus.owner = BUS_FREE | bus.owner = BUS_STREAM)
==>
var
  s: slot_t;
  e: entry_t;
  b: beat_t;
  data: beat_r;
begin
  s := data_pointer;
  assert !l2_aborted & slot[s].state = SLOT_FILL "read beat without an issued read";
  assert slot[s].tile = read_beat.tile "read beat of another tile";
  e := slot[s].entry;
  b := read_beat.beat;
  data.valid := true;
  data.tile := read_beat.tile;
  data.epoch := read_beat.epoch;
  entry[e].data[b] := data;
  for l: lane_t do
    if slot[s].member[l].valid then
      deliver(l, slot[s].member[l].line, b, data);
    endif;
  endfor;
  clear_read_beat();
  if b = BEATS - 1 then
    clear_slot(slot[s]);
    data_pointer := (data_pointer + 1) % SLOTS;
    clear_bus();
  else
    bus.owner := BUS_STREAM;
  endif;
end;

-- L2 read of a landed tile for the queue head; a free bus goes to the stream first
rule "L2 starts a read fill"
  bus.owner = BUS_FREE & !read_beat.valid & queue_count > 0 & !entry_filling(queue[0].entry)
==>
begin
  bus.owner := BUS_L2_READ;
  bus.waiter := queue[0];
  bus.beat := 0;
  for i: queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

rule "L2 sends a read fill beat"
  bus.owner = BUS_L2_READ
==>
var b: beat_t;
begin
  b := bus.beat;
  deliver(bus.waiter.lane, bus.waiter.line, b, entry[bus.waiter.entry].data[b]);
  if b = BEATS - 1 then
    clear_bus();
  else
    bus.beat := b + 1;
  endif;
end;

-- SDRAM-side reset drops every command and beat in flight
rule "bridge reset"
  bridge_open
==>
begin
  bridge_open := false;
  abort_pending := true;
  undefine commands;
  command_count := 0;
  clear_sdram();
  clear_read_beat();
end;

rule "L2 takes the abort"
  abort_pending
==>
begin
  abort_pending := false;
  if BUG_IGNORE_ABORT then
    return;
  endif;
  clear_l2();
  l2_aborted := true;
  for l: lane_t do
    for n: line_t do
      clear_line(lane[l].line[n]);
    endfor;
    clear_miss(lane[l].miss);
    lane[l].aborted := true;
  endfor;
end;

rule "bridge opens"
  !bridge_open & !abort_pending
==>
begin
  bridge_open := true;
end;

-- next job, after an abort or once everything is idle
rule "job starts"
  l2_aborted
  | forall l: lane_t do forall n: line_t do lane[l].line[n].state = LINE_FREE end end
    & forall s: slot_t do !slot_busy(s) end & queue_count = 0 & bus.owner = BUS_FREE
==>
begin
  epoch := 1 - epoch;
  if !BUG_NO_JOB_FLUSH then
    clear_l2();
  endif;
  l2_aborted := false;
  for l: lane_t do
    lane[l].aborted := false;
  endfor;
end;

invariant "a read beat belongs to the slot at the data pointer"
  read_beat.valid ->
    slot[data_pointer].state = SLOT_FILL & slot[data_pointer].tile = read_beat.tile
    & read_beat.epoch = epoch;

invariant "a busy slot owns a valid entry of its tile"
  forall s: slot_t do
    slot_busy(s) -> entry[slot[s].entry].valid & entry[slot[s].entry].tile = slot[s].tile
  end;

invariant "one busy slot per tile"
  forall s: slot_t do forall r: slot_t do
    s != r & slot_busy(s) & slot_busy(r) -> slot[s].tile != slot[r].tile
  end end;

liveness "every lane gets its fills"
  forall l: lane_t do forall n: line_t do lane[l].line[n].state = LINE_FREE end end;
