-- Fantail-L1D pipeline of the derivative with 256-bit data SRAMs, with forwarding and forward disable (MODE bit 2)

-- One byte per chunk and no invalidation keep this run under five minutes.
-- With two bytes, or with one invalidation, it did not finish in five.
-- make builds the invalidation run and the refill buffer run from this file
-- with other sizes (murphi/model.mk).
const
  WAY_COUNT: 2;
  LINE_COUNT: 2;
  MISS_COUNT: 2;
  QUEUE_SIZE: 2;
  CREDIT_COUNT: 1;
  BYTE_COUNT: 1;
  STORE_LIMIT: 2;
  LOAD_LIMIT: 2;
  INV_LIMIT: 0;
  FILL_DEPTH: 5;
  DEPTH: 3;
  CHUNK_COUNT: 4;
  STORE_CHUNKS: 4;
  LOAD_CHUNK_STEP: 1;
  FULL_MASK: (1 << BYTE_COUNT) - 1;
  REMOTE_VALUE: STORE_LIMIT+1;
  FIRST_INITIAL: REMOTE_VALUE+1;
  LAST_VALUE: FIRST_INITIAL + (LINE_COUNT+1)*CHUNK_COUNT - 1;

type
  way_t: 0..WAY_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  -- tag LINE_COUNT is a line that the LSU never touches
  tag_t: 0..LINE_COUNT;
  chunk_t: 0..CHUNK_COUNT-1;
  word_t: 0..1;
  half_t: 0..1;
  miss_t: scalarset(MISS_COUNT);
  slot_t: 0..QUEUE_SIZE-1;
  fill_t: 0..QUEUE_SIZE;
  credit_t: 0..CREDIT_COUNT;
  byte_t: 0..BYTE_COUNT-1;
  value_t: 0..LAST_VALUE;
  chunk_data_t: array [byte_t] of value_t;
  word_data_t: array [half_t] of chunk_data_t;
  line_data_t: array [chunk_t] of chunk_data_t;
  mask_t: array [byte_t] of boolean;
  beat_count_t: 0..4;
  buffer_count_t: 0..8;
  depth_t: 0..DEPTH;
  kind_t: enum { LOAD, STORE, INVALIDATE };

  -- Store values are program-order numbers (1 is the oldest), REMOTE_VALUE
  -- is the write of another core behind the invalidation, and every chunk of
  -- every line starts with a value of its own, so that a half written into
  -- the wrong word or line shows. expect holds what the youngest older own
  -- store (or the initial value) left in each byte, taken at acceptance.
  request_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    chunk: chunk_t;
    mask: mask_t;
    value: value_t;
    expect: chunk_data_t;
    after_ack: boolean;
    hit: boolean;
    way: way_t;
    covered: boolean;
    forward: chunk_data_t;
  end;

  miss_state_t: enum { MISS_FREE, MISS_WAIT, MISS_SENT };

  -- arrived counts the beats of this refill that reached the refill buffer,
  -- written the words written from it; refill is the line as the L2 read it
  miss_entry_t: record
    state: miss_state_t;
    line: line_t;
    way: way_t;
    chunk: chunk_t;
    no_install: boolean;
    older_stores: fill_t;
    expect: chunk_data_t;
    after_ack: boolean;
    arrived: beat_count_t;
    written: 0..2;
    refill: line_data_t;
  end;

  queue_entry_t: record
    line: line_t;
    chunk: chunk_t;
    mask: mask_t;
    value: value_t;
    sent: boolean;
    marked: boolean;
    wait_miss: array [miss_t] of boolean;
  end;

var
  -- arrays: data[way][word][half], a word being chunks 2k and 2k+1
  tag_valid: array [way_t] of boolean;
  tag_line: array [way_t] of tag_t;
  data: array [way_t] of array [word_t] of word_data_t;

  -- capture registers of each way
  capture_chunk: array [way_t] of chunk_data_t;
  capture_other: array [way_t] of chunk_data_t;

  -- pipeline
  s1: request_t;
  s2: request_t;
  s3: request_t;
  replay: array [0..DEPTH-1] of request_t;
  replay_count: depth_t;
  merge_valid: boolean;
  merge_way: way_t;
  merge_chunk: chunk_t;
  merge_data: word_data_t;
  answer_s2: boolean;
  answer_s3: boolean;

  -- store queue, miss entries and the refills in the refill buffer, oldest first
  queue: array [slot_t] of queue_entry_t;
  queue_count: fill_t;
  credits: credit_t;
  miss: array [miss_t] of miss_entry_t;
  refill_order: array [0..1] of miss_t;
  refill_count: 0..2;

  -- invalidations (offered on the port, taken at the next clock)
  inv_offered: boolean;
  inv_request: boolean;
  inv_outstanding: boolean;
  inv_line: line_t;
  inv_write_pending: boolean;
  inv_write_way: way_t;

  -- L2
  l2_memory: array [line_t] of line_data_t;
  l2_request: array [miss_t] of boolean;
  l2_unperformed: credit_t;
  credit_owed: credit_t;

  -- the other core's write: its line, how many own stores the L2 had
  -- performed before it, and the bytes it overwrote
  remote_done: boolean;
  remote_acked: boolean;
  remote_line: line_t;
  remote_position: value_t;
  remote_old: line_data_t;

  -- program-order reference and budgets
  reference: array [line_t] of line_data_t;
  outstanding: 0..DEPTH+MISS_COUNT;
  stores_accepted: value_t;
  stores_queued: value_t;
  loads_left: 0..LOAD_LIMIT;
  invalidations_left: 0..INV_LIMIT;
  finished: boolean;

function word_of(c: chunk_t): word_t;
begin
  return c / 2;
end;

function half_of(c: chunk_t): half_t;
begin
  return c % 2;
end;

function initial_value(x: tag_t; c: chunk_t): value_t;
begin
  return FIRST_INITIAL + x * CHUNK_COUNT + c;
end;

-- order of a byte's value against the other core's write (initial values first)
function position(v: value_t): value_t;
begin
  if v >= 1 & v <= STORE_LIMIT then
    return v;
  end;
  return 0;
end;

function miss_open(x: line_t): boolean;
begin
  return exists m: miss_t do miss[m].state != MISS_FREE & miss[m].line = x end;
end;

-- every store has at least one byte and a load takes the whole chunk
function queued_on(x: line_t; c: chunk_t): boolean;
begin
  return exists i: slot_t do i < queue_count & queue[i].line = x & queue[i].chunk = c end;
end;

function free_miss_exists(): boolean;
begin
  return exists m: miss_t do miss[m].state = MISS_FREE end;
end;

function victim_of_open_miss(w: way_t): boolean;
begin
  return exists m: miss_t do miss[m].state != MISS_FREE & miss[m].way = w end;
end;

-- an invalid way first, else any way (pseudo-LRU), never another miss's victim
function victim_allowed(w: way_t): boolean;
begin
  if victim_of_open_miss(w) then
    return false;
  end;
  if tag_valid[w] then
    return !(exists v: way_t do !tag_valid[v] & !victim_of_open_miss(v) end);
  end;
  return true;
end;

-- the pseudo-LRU choice when it is allowed, else the first allowed way
function pick_victim(choice: way_t): way_t;
var pick: way_t;
begin
  pick := choice;
  if !victim_allowed(choice) then
    for w: way_t do
      if victim_allowed(w) then pick := w; end;
    end;
  end;
  return pick;
end;

-- refill buffer
function buffered(): buffer_count_t;
var count: buffer_count_t;
begin
  count := 0;
  for i := 0 to 1 do
    if i < refill_count then
      count := count + miss[refill_order[i]].arrived - 2 * miss[refill_order[i]].written;
    end;
  end;
  return count;
end;

-- only a complete pair of the oldest refill takes the arrays
function pair_ready(): boolean;
begin
  return refill_count > 0
    & miss[refill_order[0]].arrived >= 2 * miss[refill_order[0]].written + 2;
end;

-- A byte as the L2 and the queued stores that it has not performed yet have
-- it. Until the invalidation is acknowledged the block may still hold the
-- bytes that the other core's write overwrote (old view).
function view_byte(x: line_t; c: chunk_t; b: byte_t; old: boolean): value_t;
var v: value_t;
begin
  v := l2_memory[x][c][b];
  if old & v = REMOTE_VALUE then
    v := remote_old[c][b];
  end;
  for i: slot_t do
    if i >= credit_owed & i < queue_count & queue[i].line = x & queue[i].chunk = c & queue[i].mask[b] then
      v := queue[i].value;
    end;
  end;
  return v;
end;

function way_current(w: way_t; old: boolean): boolean;
begin
  return forall c: chunk_t do forall b: byte_t do
    data[w][word_of(c)][half_of(c)][b] = view_byte(tag_line[w], c, b, old)
  end end;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.line;
  undefine r.chunk;
  undefine r.mask;
  undefine r.value;
  undefine r.expect;
  undefine r.after_ack;
  undefine r.hit;
  undefine r.way;
  undefine r.covered;
  undefine r.forward;
end;

-- a replayed request keeps what the LSU sent and loses what it read
procedure strip_request(var r: request_t);
begin
  undefine r.hit;
  undefine r.way;
  undefine r.covered;
  undefine r.forward;
end;

-- Each byte must be the youngest older own store, or the other core's write
-- when that store (or the initial value) came before it in the L2. A load
-- accepted after the acknowledge must see the other write.
function load_value_ok(value: chunk_data_t; expect: chunk_data_t; x: line_t; after_ack: boolean): boolean;
var with_remote: value_t;
begin
  for b: byte_t do
    with_remote := expect[b];
    if remote_done & remote_line = x & position(expect[b]) <= remote_position then
      with_remote := REMOTE_VALUE;
    end;
    if value[b] != with_remote & (after_ack | value[b] != expect[b]) then
      return false;
    end;
  end;
  return true;
end;

procedure free_miss(m: miss_t);
begin
  miss[m].state := MISS_FREE;
  undefine miss[m].line;
  undefine miss[m].way;
  undefine miss[m].chunk;
  undefine miss[m].no_install;
  undefine miss[m].older_stores;
  undefine miss[m].expect;
  undefine miss[m].after_ack;
  undefine miss[m].arrived;
  undefine miss[m].written;
  undefine miss[m].refill;
end;

procedure respond();
begin
  assert outstanding > 0 "response without a request";
  outstanding := outstanding - 1;
end;

-- What the L2 may rely on once the acknowledge has left.
procedure acknowledge(x: line_t);
begin
  assert !(exists w: way_t do tag_valid[w] & tag_line[w] = x end)
    "invalidated line still valid at the acknowledge";
  assert forall m: miss_t do (miss[m].state != MISS_FREE & miss[m].line = x) -> miss[m].no_install end
    "open miss on an invalidated line may still install";
  inv_outstanding := false;
  undefine inv_line;
  remote_acked := true;
  undefine remote_old;
end;

startstate "line 0 in way 0, an unrelated line in way 1"
begin
  tag_valid[0] := true;
  tag_line[0] := 0;
  tag_valid[1] := true;
  tag_line[1] := LINE_COUNT;
  for c: chunk_t do
    for b: byte_t do
      data[0][word_of(c)][half_of(c)][b] := initial_value(0, c);
      data[1][word_of(c)][half_of(c)][b] := initial_value(LINE_COUNT, c);
    end;
  end;
  undefine capture_chunk;
  undefine capture_other;
  clear_request(s1);
  clear_request(s2);
  clear_request(s3);
  for d := 0 to DEPTH-1 do clear_request(replay[d]); end;
  replay_count := 0;
  merge_valid := false;
  undefine merge_way;
  undefine merge_chunk;
  undefine merge_data;
  answer_s2 := false;
  answer_s3 := false;
  undefine queue;
  queue_count := 0;
  credits := CREDIT_COUNT;
  for m: miss_t do
    free_miss(m);
    l2_request[m] := false;
  end;
  undefine refill_order;
  refill_count := 0;
  inv_offered := false;
  inv_request := false;
  inv_outstanding := false;
  undefine inv_line;
  inv_write_pending := false;
  undefine inv_write_way;
  for x: line_t do
    for c: chunk_t do
      for b: byte_t do
        l2_memory[x][c][b] := initial_value(x, c);
        reference[x][c][b] := initial_value(x, c);
      end;
    end;
  end;
  l2_unperformed := 0;
  credit_owed := 0;
  remote_done := false;
  remote_acked := false;
  undefine remote_line;
  undefine remote_position;
  undefine remote_old;
  outstanding := 0;
  stores_accepted := 0;
  stores_queued := 0;
  loads_left := LOAD_LIMIT;
  invalidations_left := INV_LIMIT;
  finished := false;
end;

-- One clock cycle. The rule parameters are the inputs of the cycle: an LSU
-- request (op 0 none, 1 load, 2 store with byte mask) with its line and chunk,
-- a refill beat from the L2, a store credit, the victim way that the
-- pseudo-LRU would pick, and MODE bit 2 (forward disable). The bit is free in
-- every cycle in which a load is in S2 or S3 and held at 0 in the others,
-- where both values give the same successor.
-- Stores go to line 0 only, to keep the run short.
ruleset op: 0..2; x: line_t; c: chunk_t; mask_code: 1..FULL_MASK; beat_in: boolean; credit_in: boolean;
        victim: way_t; disable_in: boolean do
rule "clock"
  !finished
  & (op = 0 -> (x = 0 & c = 0 & mask_code = FULL_MASK))
  & (op = 1 -> (mask_code = FULL_MASK & c % LOAD_CHUNK_STEP = 0 & loads_left > 0))
  & (op = 2 -> (stores_accepted < STORE_LIMIT & x = 0 & c < STORE_CHUNKS))
  & (beat_in -> (refill_count > 0 & miss[refill_order[refill_count-1]].arrived < 4))
  & (credit_in -> credit_owed > 0)
  & (disable_in -> ((s2.valid & s2.kind = LOAD) | (s3.valid & s3.kind = LOAD)))
==>
var
  next_s1: request_t;
  next_s2: request_t;
  next_s3: request_t;
  squashed: array [0..DEPTH-1] of request_t;
  squashed_count: depth_t;
  replay_s3: boolean;
  replay_s2: boolean;
  replaying: boolean;
  tag_write: boolean;
  array_op: 0..4;
  responses: 0..2;
  m: miss_t;
  k: word_t;
  install: boolean;
  beat_miss: miss_t;
  buffered_before: buffer_count_t;
  merge_word: word_t;
  merge_line: tag_t;
  merge_new: word_data_t;
  merge_old: word_data_t;
  merge_remote: boolean;
  word: word_data_t;
  next_capture_chunk: array [way_t] of chunk_data_t;
  next_capture_other: array [way_t] of chunk_data_t;
  new_merge: boolean;
  new_merge_way: way_t;
  new_merge_chunk: chunk_t;
  new_merge_data: word_data_t;
  new_answer: boolean;
  sent_count: fill_t;
  sending: boolean;
  found: boolean;
  chosen: way_t;
  acked_before: boolean;
  covered: boolean;
  forwarding: boolean;
  byte_matched: boolean;
  forward: chunk_data_t;
begin
  acked_before := remote_acked;
  buffered_before := buffered();
  if beat_in then
    beat_miss := refill_order[refill_count-1];
  end;

  -- The queue is a register, so the store-through write of this cycle is
  -- chosen from the entries as they were at its start.
  sent_count := 0;
  for i: slot_t do
    if i < queue_count & queue[i].sent then sent_count := sent_count + 1; end;
  end;
  sending := sent_count < queue_count & credits > 0
    & !(exists n: miss_t do queue[sent_count].wait_miss[n] end);

  -- The word that a merge write must leave, taken before this cycle's store
  -- enters the queue. Its store hit in the last cycle, and a tag write then
  -- would have replayed it, so the way still holds the same line.
  if merge_valid then
    merge_word := word_of(merge_chunk);
    merge_line := tag_line[merge_way];
    assert tag_valid[merge_way] & merge_line != LINE_COUNT "merge write to a way without its line";
    merge_remote := remote_done & !remote_acked & remote_line = merge_line;
    for h: half_t do
      for b: byte_t do
        merge_new[h][b] := view_byte(merge_line, 2 * merge_word + h, b, false);
        if merge_remote then
          merge_old[h][b] := view_byte(merge_line, 2 * merge_word + h, b, true);
        end;
      end;
    end;
  end;

  responses := 0;
  new_merge := false;
  new_answer := false;
  clear_request(next_s2);
  clear_request(next_s3);

  -- array arbitration: merge, refill word, invalidation tag write, S1 read
  if merge_valid then
    array_op := 1;
  elsif pair_ready() then
    array_op := 2;
  elsif inv_write_pending then
    array_op := 3;
  elsif s1.valid then
    array_op := 4;
  else
    array_op := 0;
  end;

  -- The first word of an installing refill clears the victim's tag and the
  -- second writes the new one, so both are tag writes.
  tag_write := false;
  if array_op = 2 then
    m := refill_order[0];
    k := miss[m].written;
    install := !miss[m].no_install;
    tag_write := install;
  elsif array_op = 3 then
    tag_write := true;
  end;

  -- replay causes in S3
  -- Forward disable gates the covered bit once, for every reader in S3.
  forwarding := s3.valid & s3.kind = LOAD & s3.covered & !disable_in;
  replay_s3 := false;
  if s3.valid then
    if tag_write then
      replay_s3 := true;
    elsif s3.kind = LOAD then
      if !forwarding then
        replay_s3 := queued_on(s3.line, s3.chunk)
          | (!s3.hit & (miss_open(s3.line) | !free_miss_exists() | !victim_allowed(pick_victim(victim))));
      end;
    elsif s3.kind = STORE then
      replay_s3 := queue_count = QUEUE_SIZE;
    end;
  end;
  replay_s2 := s2.valid & (replay_s3 | tag_write);
  replaying := replay_s3 | replay_s2;

  -- S2: chunk select, bypass, store merge and capture in every way
  -- S2 reads the arrays as they stand at the start of its cycle, which is
  -- what S1 read, because that read took the array cycle.
  undefine next_capture_chunk;
  undefine next_capture_other;
  if s2.valid & s2.kind != INVALIDATE then
    for w: way_t do
      word := data[w][word_of(s2.chunk)];
      -- newest copy of the word: the store hit in S3, then the merge write
      if s3.valid & s3.kind = STORE & s3.hit & s3.way = w & word_of(s3.chunk) = word_of(s2.chunk) then
        word[half_of(s3.chunk)] := capture_chunk[w];
        word[1 - half_of(s3.chunk)] := capture_other[w];
      elsif merge_valid & merge_way = w & word_of(merge_chunk) = word_of(s2.chunk) then
        word := merge_data;
      end;
      next_capture_chunk[w] := word[half_of(s2.chunk)];
      if s2.kind = STORE then
        for b: byte_t do
          if s2.mask[b] then next_capture_chunk[w][b] := s2.value; end;
        end;
        next_capture_other[w] := word[1 - half_of(s2.chunk)];
      end;
    end;
  end;

  -- S2: forwarding compare
  if s2.valid & !replay_s2 then
    next_s3 := s2;
    if s2.kind = LOAD then
      -- Queue entries are scanned from the head, so the last match of a byte
      -- is its youngest queued store. The S3 store is younger than all of them.
      covered := true;
      undefine forward;
      for b: byte_t do
        byte_matched := false;
        for i: slot_t do
          if i < queue_count & queue[i].line = s2.line & queue[i].chunk = s2.chunk & queue[i].mask[b] then
            forward[b] := queue[i].value;
            byte_matched := true;
            if queue[i].marked then covered := false; end;
          end;
        end;
        if s3.valid & s3.kind = STORE & s3.line = s2.line & s3.chunk = s2.chunk & s3.mask[b] then
          forward[b] := s3.value;
          byte_matched := true;
        end;
        if !byte_matched then covered := false; end;
      end;
      next_s3.covered := covered;
      if covered then
        next_s3.forward := forward;
      end;
    end;
  end;

  -- S3: answer, queue, miss allocation
  if s3.valid & !replay_s3 then
    if s3.kind = LOAD then
      if forwarding then
        assert load_value_ok(s3.forward, s3.expect, s3.line, s3.after_ack) "forwarded load returned a wrong value";
        respond();
        responses := responses + 1;
      elsif s3.hit then
        assert load_value_ok(capture_chunk[s3.way], s3.expect, s3.line, s3.after_ack) "load hit returned a wrong value";
        respond();
        responses := responses + 1;
      else
        chosen := pick_victim(victim);
        found := false;
        for n: miss_t do
          if !found & miss[n].state = MISS_FREE then
            found := true;
            miss[n].state := MISS_WAIT;
            miss[n].line := s3.line;
            miss[n].way := chosen;
            miss[n].chunk := s3.chunk;
            miss[n].no_install := false;
            miss[n].older_stores := queue_count;
            miss[n].expect := s3.expect;
            miss[n].after_ack := s3.after_ack;
            miss[n].arrived := 0;
            miss[n].written := 0;
          end;
        end;
      end;
    elsif s3.kind = STORE then
      assert s3.value = stores_queued + 1 "stores enter the queue out of program order";
      stores_queued := stores_queued + 1;
      queue[queue_count].line := s3.line;
      queue[queue_count].chunk := s3.chunk;
      queue[queue_count].mask := s3.mask;
      queue[queue_count].value := s3.value;
      queue[queue_count].sent := false;
      queue[queue_count].marked := false;
      for n: miss_t do
        queue[queue_count].wait_miss[n] := miss[n].state != MISS_FREE & miss[n].line = s3.line;
        if miss[n].state != MISS_FREE & miss[n].line = s3.line then
          miss[n].no_install := true;
        end;
      end;
      queue_count := queue_count + 1;
      respond();
      responses := responses + 1;
      -- design review R57: the whole word of the hit way, in word order
      if s3.hit then
        new_merge := true;
        new_merge_way := s3.way;
        new_merge_chunk := s3.chunk;
        new_merge_data[half_of(s3.chunk)] := capture_chunk[s3.way];
        new_merge_data[1 - half_of(s3.chunk)] := capture_other[s3.way];
      end;
    else
      for n: miss_t do
        if miss[n].state != MISS_FREE & miss[n].line = s3.line then
          miss[n].no_install := true;
        end;
      end;
      if s3.hit then
        inv_write_pending := true;
        inv_write_way := s3.way;
      else
        acknowledge(s3.line);
      end;
    end;
  end;

  -- squashed requests, oldest first, ahead of what is still waiting
  squashed_count := 0;
  for d := 0 to DEPTH-1 do clear_request(squashed[d]); end;
  if replay_s3 then
    squashed[squashed_count] := s3;
    strip_request(squashed[squashed_count]);
    squashed_count := squashed_count + 1;
  end;
  if replay_s2 then
    squashed[squashed_count] := s2;
    strip_request(squashed[squashed_count]);
    squashed_count := squashed_count + 1;
  end;
  if replaying & s1.valid then
    squashed[squashed_count] := s1;
    strip_request(squashed[squashed_count]);
    squashed_count := squashed_count + 1;
  end;

  -- array operation of the cycle
  if array_op = 1 then
    data[merge_way][merge_word] := merge_data;
    assert (forall h: half_t do forall b: byte_t do data[merge_way][merge_word][h][b] = merge_new[h][b] end end)
      | (merge_remote & forall h: half_t do forall b: byte_t do data[merge_way][merge_word][h][b] = merge_old[h][b] end end)
      "merge write left a wrong value in its word";
  elsif array_op = 2 then
    if install then
      if k = 0 then
        tag_valid[miss[m].way] := false;
      end;
      for h: half_t do
        data[miss[m].way][k][h] := miss[m].refill[2 * k + h];
      end;
    end;
    -- the waiting load is answered from the word that carries its chunk
    if word_of(miss[m].chunk) = k then
      assert load_value_ok(miss[m].refill[miss[m].chunk], miss[m].expect, miss[m].line, miss[m].after_ack)
        "refill answered a load with a wrong value";
      new_answer := true;
    end;
    if k = 1 then
      if install then
        tag_valid[miss[m].way] := true;
        tag_line[miss[m].way] := miss[m].line;
      end;
      for i: slot_t do
        if i < queue_count then queue[i].wait_miss[m] := false; end;
      end;
      free_miss(m);
      if refill_count = 2 then
        refill_order[0] := refill_order[1];
      else
        undefine refill_order[0];
      end;
      undefine refill_order[1];
      refill_count := refill_count - 1;
    else
      miss[m].written := 1;
    end;
  elsif array_op = 3 then
    tag_valid[inv_write_way] := false;
    inv_write_pending := false;
    undefine inv_write_way;
    acknowledge(inv_line);
  elsif array_op = 4 & !replaying then
    next_s2 := s1;
    next_s2.hit := false;
    for w: way_t do
      if tag_valid[w] & tag_line[w] = s1.line then
        next_s2.hit := true;
        next_s2.way := w;
      end;
    end;
  end;

  -- S1 loads from the replay buffer, then an invalidation, then the LSU
  if array_op = 4 | replaying | !s1.valid then
    clear_request(next_s1);
  else
    next_s1 := s1;
  end;
  for d := 0 to DEPTH-1 do
    if d >= squashed_count & d - squashed_count < replay_count then
      squashed[d] := replay[d - squashed_count];
    end;
  end;
  squashed_count := squashed_count + replay_count;
  if !next_s1.valid & squashed_count > 0 then
    next_s1 := squashed[0];
    for d := 0 to DEPTH-1 do
      if d + 1 < squashed_count then
        replay[d] := squashed[d + 1];
      else
        clear_request(replay[d]);
      end;
    end;
    replay_count := squashed_count - 1;
  else
    for d := 0 to DEPTH-1 do replay[d] := squashed[d]; end;
    replay_count := squashed_count;
    if !next_s1.valid & inv_request then
      inv_request := false;
      next_s1.valid := true;
      next_s1.kind := INVALIDATE;
      next_s1.line := inv_line;
    elsif !next_s1.valid & op != 0 then
      next_s1.valid := true;
      next_s1.line := x;
      next_s1.chunk := c;
      outstanding := outstanding + 1;
      if op = 1 then
        next_s1.kind := LOAD;
        next_s1.expect := reference[x][c];
        next_s1.after_ack := acked_before;
        loads_left := loads_left - 1;
      else
        next_s1.kind := STORE;
        for i: byte_t do
          next_s1.mask[i] := (mask_code >> i) % 2 = 1;
        end;
        stores_accepted := stores_accepted + 1;
        next_s1.value := stores_accepted;
        for i: byte_t do
          if next_s1.mask[i] then reference[x][c][i] := stores_accepted; end;
        end;
      end;
    end;
  end;

  -- capture registers
  -- The chunk registers load on every access and the other-chunk registers on
  -- a store, squashed or not. Only the hit way's registers are read in S3, so
  -- the others are dropped, except that the other chunks stay while a merge
  -- write is pending: a merge that took its other half there at write time
  -- would read them then.
  if s2.valid & s2.kind != INVALIDATE then
    capture_chunk := next_capture_chunk;
    if s2.kind = STORE then
      capture_other := next_capture_other;
    end;
  end;
  for w: way_t do
    if !(next_s3.valid & next_s3.kind != INVALIDATE & next_s3.hit & next_s3.way = w) then
      undefine capture_chunk[w];
    end;
    if !(next_s3.valid & next_s3.kind = STORE & next_s3.hit & next_s3.way = w) & !new_merge then
      undefine capture_other[w];
    end;
  end;

  s1 := next_s1;
  s2 := next_s2;
  s3 := next_s3;

  merge_valid := new_merge;
  if new_merge then
    merge_way := new_merge_way;
    merge_chunk := new_merge_chunk;
    merge_data := new_merge_data;
  else
    undefine merge_way;
    undefine merge_chunk;
    undefine merge_data;
  end;

  -- R4: one response register
  if answer_s3 then
    respond();
    responses := responses + 1;
  end;
  assert responses <= 1 "two responses in one cycle";
  answer_s3 := answer_s2;
  answer_s2 := new_answer;

  -- store-through write of the oldest unsent entry
  if sending then
    queue[sent_count].sent := true;
    credits := credits - 1;
    l2_unperformed := l2_unperformed + 1;
  end;

  -- An accepted invalidation marks every entry written to the L2, the one
  -- written in this cycle included, whatever its line. The store that came
  -- in from S3 in this cycle is not written yet and stays unmarked.
  if inv_offered then
    for i: slot_t do
      if i < queue_count & queue[i].sent then queue[i].marked := true; end;
    end;
    inv_offered := false;
  end;

  -- credit frees the oldest entry
  if credit_in then
    assert queue_count > 0 & queue[0].sent "credit with no store sent";
    credit_owed := credit_owed - 1;
    credits := credits + 1;
    for i: slot_t do
      if i + 1 < queue_count then
        queue[i] := queue[i + 1];
      else
        undefine queue[i];
      end;
    end;
    queue_count := queue_count - 1;
    for n: miss_t do
      if miss[n].state != MISS_FREE & miss[n].older_stores > 0 then
        miss[n].older_stores := miss[n].older_stores - 1;
      end;
    end;
  end;

  -- design review R58: a beat is never taken with FILL_DEPTH beats waiting and no pair leaving
  if beat_in then
    assert buffered_before < FILL_DEPTH | array_op = 2 "refill beat arrived at a full refill buffer";
    miss[beat_miss].arrived := miss[beat_miss].arrived + 1;
  end;
end;
end;

-- L2 side, between clock edges
ruleset m: miss_t do
  rule "L2 takes miss request"
    miss[m].state = MISS_WAIT
    & !(exists i: slot_t do i < miss[m].older_stores & queue[i].line = miss[m].line end)
  ==>
  begin
    miss[m].state := MISS_SENT;
    l2_request[m] := true;
  end;

  -- The next refill may follow the last beat of the previous one at once.
  -- The L2 reads the line when it starts.
  rule "L2 starts refill"
    l2_request[m]
    & (refill_count = 0 | miss[refill_order[refill_count-1]].arrived = 4)
  ==>
  begin
    assert refill_count < 2 "beats of three refills in the refill buffer";
    l2_request[m] := false;
    refill_order[refill_count] := m;
    refill_count := refill_count + 1;
    miss[m].refill := l2_memory[miss[m].line];
  end;
end;

rule "L2 performs store"
  l2_unperformed > 0
==>
var i: slot_t;
begin
  i := credit_owed;
  for b: byte_t do
    if queue[i].mask[b] then
      l2_memory[queue[i].line][queue[i].chunk][b] := queue[i].value;
    end;
  end;
  l2_unperformed := l2_unperformed - 1;
  credit_owed := credit_owed + 1;
end;

ruleset x: line_t do
  rule "L2 sends invalidation"
    invalidations_left > 0 & !inv_outstanding
  ==>
  begin
    invalidations_left := invalidations_left - 1;
    inv_outstanding := true;
    inv_offered := true;
    inv_request := true;
    inv_line := x;
    remote_done := true;
    remote_line := x;
    remote_position := stores_queued - queue_count + credit_owed;
    remote_old := l2_memory[x];
    for c: chunk_t do
      for b: byte_t do l2_memory[x][c][b] := REMOTE_VALUE; end;
    end;
  end;
end;

-- Every run is finite. The clock stops once all work is done, and the final
-- state toggles here so that stuttering detection reports only real stalls.
rule "finished"
  !s1.valid & !s2.valid & !s3.valid & replay_count = 0 & !merge_valid & !answer_s2 & !answer_s3
  & queue_count = 0 & refill_count = 0 & !inv_outstanding & outstanding = 0
  & (forall n: miss_t do miss[n].state = MISS_FREE end)
  & loads_left = 0 & stores_accepted = STORE_LIMIT & invalidations_left = 0
==>
begin
  finished := !finished;
end;

-- properties
invariant "valid way holds its line as the L2 and the queue have it"
  forall w: way_t do
    (tag_valid[w] & tag_line[w] != LINE_COUNT & !(merge_valid & merge_way = w))
    -> (way_current(w, false)
        | (remote_done & !remote_acked & remote_line = tag_line[w] & way_current(w, true)))
  end;

invariant "a line is in one way at most"
  forall v: way_t do forall w: way_t do
    (v != w & tag_valid[v] & tag_valid[w]) -> tag_line[v] != tag_line[w]
  end end;

invariant "no valid line has an open miss"
  forall m: miss_t do
    miss[m].state != MISS_FREE
    -> !(exists w: way_t do tag_valid[w] & tag_line[w] = miss[m].line end)
  end;

invariant "victims of open misses differ"
  forall m: miss_t do forall n: miss_t do
    (m != n & miss[m].state != MISS_FREE & miss[n].state != MISS_FREE) -> miss[m].way != miss[n].way
  end end;
