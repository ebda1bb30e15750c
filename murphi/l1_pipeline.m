-- L1 tag pipeline

const
  SETS: 2;
  WAYS: 2;
  TILES: 6;
  DEPTH: 2;
  PAIRS: 3;
  BUG_ADJACENT_ONLY: false;
  BUG_IGNORE_REFS: false;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  tile_t: 0..TILES-1;
  line_t: 0..SETS*WAYS-1;
  refs_t: 0..DEPTH;
  index_t: 0..DEPTH-1;
  part_t: 0..1;
  input_t: 0..TILES+PAIRS;
  fill_t: 0..SETS*WAYS;

  way_r: record
    valid: boolean;
    tag: tile_t;
  end;

  word_r: record
    way: array [way_t] of way_r;
    pointer: way_t;
  end;

  lookup_r: record
    valid: boolean;
    tile: tile_t;
    last: boolean;
    hit: boolean;
    way: way_t;
    word: word_r;
  end;

  write_r: record
    valid: boolean;
    set: set_t;
    word: word_r;
  end;

  request_r: record
    parts: 1..2;
    tile: array [part_t] of tile_t;
    line: array [part_t] of line_t;
  end;

  miss_r: record
    valid: boolean;
    line: line_t;
  end;

var
  tag_sram: array [set_t] of word_r;
  reference: array [set_t] of word_r;
  second: lookup_r;
  t0: lookup_r;
  t1: lookup_r;
  t2: lookup_r;
  t3: write_r;
  t4: write_r;
  partial: request_r;
  partial_valid: boolean;
  refs: array [line_t] of refs_t;
  ready: array [line_t] of boolean;
  allocated: array [line_t] of tile_t;
  content: array [line_t] of tile_t;
  pending: array [line_t] of boolean;
  miss_queue: miss_r;
  queue: array [index_t] of request_r;
  queue_count: refs_t;
  credits_used: refs_t;

-- even tiles share set 0 and odd tiles set 1, three tiles for two ways in each
function set_of(tile: tile_t): set_t;
begin
  return tile % SETS;
end;

function line_of(set: set_t; way: way_t): line_t;
begin
  return set * WAYS + way;
end;

-- t1 merges the write cycle and the cycle after it, newer first
function merge(set: set_t; word: word_r): word_r;
begin
  if t3.valid & t3.set = set then
    return t3.word;
  endif;
  if !BUG_ADJACENT_ONLY & t4.valid & t4.set = set then
    return t4.word;
  endif;
  return word;
end;

-- t2 forwards the write cycle
function forward(set: set_t; word: word_r): word_r;
begin
  if t3.valid & t3.set = set then
    return t3.word;
  endif;
  return word;
end;

function holds(word: word_r; tile: tile_t): boolean;
begin
  for w: way_t do
    if word.way[w].valid & word.way[w].tag = tile then
      return true;
    endif;
  endfor;
  return false;
end;

function find(word: word_r; tile: tile_t): way_t;
begin
  for w: way_t do
    if word.way[w].valid & word.way[w].tag = tile then
      return w;
    endif;
  endfor;
  return word.pointer;
end;

function allocate(word: word_r; tile: tile_t): word_r;
var next: word_r;
begin
  next := word;
  next.way[word.pointer].valid := true;
  next.way[word.pointer].tag := tile;
  next.pointer := (word.pointer + 1) % WAYS;
  return next;
end;

procedure clear_lookup(var stage: lookup_r);
begin
  stage.valid := false;
  undefine stage.tile;
  undefine stage.last;
  undefine stage.hit;
  undefine stage.way;
  undefine stage.word;
end;

procedure clear_write(var stage: write_r);
begin
  stage.valid := false;
  undefine stage.set;
  undefine stage.word;
end;

-- sequential reference: the lookup is done at once in program order
procedure expect(var stage: lookup_r; tile: tile_t; last: boolean);
var set: set_t;
begin
  set := set_of(tile);
  stage.valid := true;
  stage.tile := tile;
  stage.last := last;
  stage.hit := holds(reference[set], tile);
  stage.way := find(reference[set], tile);
  if !stage.hit then
    reference[set] := allocate(reference[set], tile);
  endif;
  undefine stage.word;
end;

-- pair p is tiles 2p and 2p+1, as a quad across a tile edge
function pair_first(p: input_t): tile_t;
begin
  return (p - TILES) * 2;
end;

function pair_second(p: input_t): tile_t;
begin
  return (p - TILES) * 2 + 1;
end;

function queued(line: line_t): refs_t;
var count: refs_t;
begin
  count := 0;
  for i: index_t do
    if i < queue_count then
      for k: part_t do
        if k < queue[i].parts & queue[i].line[k] = line then
          count := count + 1;
        endif;
      endfor;
    endif;
  endfor;
  return count;
end;

startstate
begin
  for s: set_t do
    for w: way_t do
      tag_sram[s].way[w].valid := false;
      undefine tag_sram[s].way[w].tag;
    endfor;
    tag_sram[s].pointer := 0;
  endfor;
  reference := tag_sram;
  clear_lookup(second);
  clear_lookup(t0);
  clear_lookup(t1);
  clear_lookup(t2);
  clear_write(t3);
  clear_write(t4);
  undefine partial;
  partial_valid := false;
  for l: line_t do
    refs[l] := 0;
    ready[l] := false;
    pending[l] := false;
    undefine allocated[l];
    undefine content[l];
  endfor;
  miss_queue.valid := false;
  undefine miss_queue.line;
  undefine queue;
  queue_count := 0;
  credits_used := 0;
end;

-- one clock cycle: a request or a bubble, the L2 taking the miss, one fill landing, the filter ready or not
ruleset input: input_t; take: boolean; fill: fill_t; consume: boolean do
rule "cycle"
  (take -> miss_queue.valid) & (fill = SETS*WAYS | pending[fill])
  & (second.valid -> input = TILES + PAIRS)
==>
var
  word: word_r;
  set: set_t;
  way: way_t;
  line: line_t;
  hit: boolean;
  stall: boolean;
  resolve: boolean;
  pop: boolean;
  head: request_r;
  done: request_r;
  next_t0: lookup_r;
  next_t1: lookup_r;
  next_t2: lookup_r;
  next_t3: write_r;
  next_count: refs_t;
begin
  -- response head reads the banks once all its lines are ready
  pop := false;
  if queue_count > 0 & consume then
    head := queue[0];
    pop := true;
    for k: part_t do
      if k < head.parts & !ready[head.line[k]] then
        pop := false;
      endif;
    endfor;
    if pop then
      for k: part_t do
        if k < head.parts then
          assert content[head.line[k]] = head.tile[k] "response reads stale or foreign line data";
        endif;
      endfor;
    endif;
  endif;

  -- t2 compare
  stall := false;
  resolve := false;
  clear_write(next_t3);
  if t2.valid then
    set := set_of(t2.tile);
    word := forward(set, t2.word);
    hit := holds(word, t2.tile);
    way := find(word, t2.tile);
    line := line_of(set, way);
    if !hit & (refs[line] > 0 & !BUG_IGNORE_REFS | miss_queue.valid) then
      stall := true;
    else
      resolve := true;
      assert hit = t2.hit "hit or miss differs from the sequential reference";
      assert way = t2.way "way differs from the sequential reference";
      if !hit then
        assert queued(line) = 0 & !(partial_valid & partial.line[0] = line)
          "line reallocated while referenced";
        next_t3.valid := true;
        next_t3.set := set;
        next_t3.word := allocate(word, t2.tile);
      endif;
    endif;
  endif;

  -- t1 into t2 with its merged word, t1 holding on a stall
  if stall then
    next_t2 := t2;
    next_t2.word := word;
    next_t1 := t1;
    if t1.valid then
      next_t1.word := merge(set_of(t1.tile), t1.word);
    endif;
  else
    next_t2 := t1;
    if t1.valid then
      next_t2.word := merge(set_of(t1.tile), t1.word);
    endif;

    -- t0 into t1, reading the tag SRAM before this cycle's write
    if t0.valid then
      next_t1 := t0;
      next_t1.word := tag_sram[set_of(t0.tile)];
    else
      clear_lookup(next_t1);
    endif;
  endif;

  -- expander or a new request into t0
  if stall then
    next_t0 := t0;
  elsif second.valid then
    next_t0 := second;
    clear_lookup(second);
  else
    clear_lookup(next_t0);
    if input < TILES + PAIRS & credits_used < DEPTH then
      credits_used := credits_used + 1;
      if input < TILES then
        expect(next_t0, input, true);
      else
        expect(next_t0, pair_first(input), false);
        expect(second, pair_second(input), true);
      endif;
    endif;
  endif;

  -- clock edge
  if t3.valid then
    tag_sram[t3.set] := t3.word;
  endif;
  t4 := t3;
  t3 := next_t3;

  if take then
    pending[miss_queue.line] := true;
    miss_queue.valid := false;
    undefine miss_queue.line;
  endif;

  if fill < SETS*WAYS then
    pending[fill] := false;
    ready[fill] := true;
    content[fill] := allocated[fill];
  endif;

  next_count := queue_count;
  if pop then
    for k: part_t do
      if k < head.parts then
        refs[head.line[k]] := refs[head.line[k]] - 1;
      endif;
    endfor;
    for i: index_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      endif;
    endfor;
    undefine queue[queue_count - 1];
    next_count := queue_count - 1;
    credits_used := credits_used - 1;
  endif;

  if resolve then
    refs[line] := refs[line] + 1;
    if !hit then
      ready[line] := false;
      allocated[line] := t2.tile;
      undefine content[line];
      miss_queue.valid := true;
      miss_queue.line := line;
    endif;
    if t2.last then
      if partial_valid then
        done := partial;
        done.parts := 2;
        done.tile[1] := t2.tile;
        done.line[1] := line;
      else
        done.parts := 1;
        done.tile[0] := t2.tile;
        done.line[0] := line;
        undefine done.tile[1];
        undefine done.line[1];
      endif;
      queue[next_count] := done;
      next_count := next_count + 1;
      undefine partial;
      partial_valid := false;
    else
      partial_valid := true;
      partial.parts := 1;
      partial.tile[0] := t2.tile;
      partial.line[0] := line;
      undefine partial.tile[1];
      undefine partial.line[1];
    endif;
  endif;
  queue_count := next_count;

  t2 := next_t2;
  t1 := next_t1;
  t0 := next_t0;
end;
endruleset;

invariant "reference count equals the requests holding the line"
  forall l: line_t do
    refs[l] = queued(l) + (partial_valid & partial.line[0] = l ? 1 : 0)
  end;

invariant "a line waiting for its fill is referenced and not ready"
  forall l: line_t do
    (pending[l] | miss_queue.valid & miss_queue.line = l) -> refs[l] > 0 & !ready[l]
  end;

liveness "pipeline drains"
  !second.valid & !t0.valid & !t1.valid & !t2.valid & queue_count = 0;
