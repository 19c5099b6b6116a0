-- Fantail-L1D pipeline of the final revision, with store-to-load forwarding and its forward disable (MODE bit 2)

const
  WAY_COUNT: 2;
  LINE_COUNT: 2;
  MISS_COUNT: 2;
  QUEUE_SIZE: 2;
  CREDIT_COUNT: 1;
  BYTE_COUNT: 2;
  STORE_LIMIT: 2;
  LOAD_LIMIT: 2;
  INV_LIMIT: 1;
  REMOTE_VALUE: STORE_LIMIT+1;
  WATCHED_BEAT: 0;
  LAST_BEAT: 3;
  DEPTH: 3;

type
  way_t: 0..WAY_COUNT-1;
  line_t: 0..LINE_COUNT-1;
  -- tag LINE_COUNT is a line that the LSU never touches
  tag_t: 0..LINE_COUNT;
  miss_t: scalarset(MISS_COUNT);
  slot_t: 0..QUEUE_SIZE-1;
  fill_t: 0..QUEUE_SIZE;
  credit_t: 0..CREDIT_COUNT;
  byte_t: 0..BYTE_COUNT-1;
  value_t: 0..REMOTE_VALUE;
  chunk_t: array [byte_t] of value_t;
  mask_t: array [byte_t] of boolean;
  beat_t: 0..LAST_BEAT;
  beat_count_t: 0..LAST_BEAT+1;
  depth_t: 0..DEPTH;
  kind_t: enum { LOAD, STORE, INVALIDATE };

  -- The store value is also its program-order number (1 is the oldest), and
  -- REMOTE_VALUE is the write of another core behind the invalidation.
  -- expect holds the youngest older own store of each byte (0 for none),
  -- taken at acceptance, and after_ack tells that the load was accepted after
  -- the acknowledge of that invalidation, so it must see the other write.
  -- forward holds the bytes that a covered load took from the stores in S2.
  request_t: record
    valid: boolean;
    kind: kind_t;
    line: line_t;
    mask: mask_t;
    value: value_t;
    expect: chunk_t;
    after_ack: boolean;
    hit: boolean;
    way: way_t;
    data: chunk_t;
    covered: boolean;
    forward: chunk_t;
  end;

  miss_state_t: enum { MISS_FREE, MISS_WAIT, MISS_SENT };

  miss_entry_t: record
    state: miss_state_t;
    line: line_t;
    way: way_t;
    no_install: boolean;
    older_stores: fill_t;
    beat: beat_t;
    expect: chunk_t;
    after_ack: boolean;
  end;

  queue_entry_t: record
    line: line_t;
    mask: mask_t;
    value: value_t;
    sent: boolean;
    marked: boolean;
    wait_miss: array [miss_t] of boolean;
  end;

var
  -- arrays
  tag_valid: array [way_t] of boolean;
  tag_line: array [way_t] of tag_t;
  data: array [way_t] of chunk_t;

  -- pipeline
  s1: request_t;
  s2: request_t;
  s3: request_t;
  replay: array [0..DEPTH-1] of request_t;
  replay_count: depth_t;
  merge_valid: boolean;
  merge_way: way_t;
  merge_data: chunk_t;
  answer_s2: boolean;
  answer_s3: boolean;

  -- store queue and miss entries
  queue: array [slot_t] of queue_entry_t;
  queue_count: fill_t;
  credits: credit_t;
  miss: array [miss_t] of miss_entry_t;
  fill_active: boolean;
  fill_id: miss_t;
  fill_sent: beat_count_t;
  fill_buffered: beat_count_t;
  fill_data: chunk_t;

  -- invalidations (offered on the port, taken at the next clock)
  inv_offered: boolean;
  inv_request: boolean;
  inv_outstanding: boolean;
  inv_line: line_t;
  inv_write_pending: boolean;
  inv_write_way: way_t;

  -- L2
  l2_memory: array [line_t] of chunk_t;
  l2_request: array [miss_t] of boolean;
  l2_unperformed: credit_t;
  credit_owed: credit_t;

  -- the other core's write: its line, how many own stores the L2 had
  -- performed before it, and the bytes it overwrote
  remote_done: boolean;
  remote_acked: boolean;
  remote_line: line_t;
  remote_position: value_t;
  remote_old: chunk_t;

  -- program-order reference and budgets
  reference: array [line_t] of chunk_t;
  outstanding: 0..DEPTH+MISS_COUNT;
  stores_accepted: value_t;
  stores_queued: value_t;
  loads_left: 0..LOAD_LIMIT;
  invalidations_left: 0..INV_LIMIT;
  finished: boolean;

function miss_open(x: line_t): boolean;
begin
  return exists m: miss_t do miss[m].state != MISS_FREE & miss[m].line = x end;
end;

-- every store has at least one byte and a load takes the whole chunk
function queued_on(x: line_t): boolean;
begin
  return exists i: slot_t do i < queue_count & queue[i].line = x end;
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

-- A valid way must hold the L2 memory with every queued store that the L2
-- has not performed yet. Until the invalidation is acknowledged it may
-- still hold the bytes that the other core's write overwrote (old view).
-- (A boolean function: rumur cannot compare the array result of a function
-- inside an invariant.)
function way_current(w: way_t; old: boolean): boolean;
var view: chunk_t;
    x: line_t;
begin
  x := tag_line[w];
  view := l2_memory[x];
  if old then
    for b: byte_t do
      if view[b] = REMOTE_VALUE then view[b] := remote_old[b]; end;
    end;
  end;
  for i: slot_t do
    if i >= credit_owed & i < queue_count & queue[i].line = x then
      for b: byte_t do
        if queue[i].mask[b] then view[b] := queue[i].value; end;
      end;
    end;
  end;
  return forall b: byte_t do data[w][b] = view[b] end;
end;

procedure clear_request(var r: request_t);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.line;
  undefine r.mask;
  undefine r.value;
  undefine r.expect;
  undefine r.after_ack;
  undefine r.hit;
  undefine r.way;
  undefine r.data;
  undefine r.covered;
  undefine r.forward;
end;

-- a replayed request keeps what the LSU sent and loses what it read
procedure strip_request(var r: request_t);
begin
  undefine r.hit;
  undefine r.way;
  undefine r.data;
  undefine r.covered;
  undefine r.forward;
end;

-- Each byte must be the youngest older own store, or the other core's write
-- when that store (or the initial value) came before it in the L2. A load
-- accepted after the acknowledge must see the other write.
function load_value_ok(value: chunk_t; expect: chunk_t; x: line_t; after_ack: boolean): boolean;
var with_remote: value_t;
begin
  for b: byte_t do
    with_remote := expect[b];
    if remote_done & remote_line = x & expect[b] <= remote_position then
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
  undefine miss[m].no_install;
  undefine miss[m].older_stores;
  undefine miss[m].beat;
  undefine miss[m].expect;
  undefine miss[m].after_ack;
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
  for w: way_t do
    for b: byte_t do data[w][b] := 0; end;
  end;
  clear_request(s1);
  clear_request(s2);
  clear_request(s3);
  for d := 0 to DEPTH-1 do clear_request(replay[d]); end;
  replay_count := 0;
  merge_valid := false;
  undefine merge_way;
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
  fill_active := false;
  undefine fill_id;
  fill_sent := 0;
  fill_buffered := 0;
  undefine fill_data;
  inv_offered := false;
  inv_request := false;
  inv_outstanding := false;
  undefine inv_line;
  inv_write_pending := false;
  undefine inv_write_way;
  for x: line_t do
    for b: byte_t do
      l2_memory[x][b] := 0;
      reference[x][b] := 0;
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
-- request (op 0 none, 1 load, 2 store with byte mask), a refill beat from the
-- L2, a store credit, the victim way that the pseudo-LRU would pick, and the
-- value of MODE bit 2 (forward disable) in this cycle. A write can change the
-- bit in any cycle, so its value is free in every cycle and is not kept in
-- the state. It is only read for a load in S2 or S3, and in other cycles it
-- stays 0, since both values give the same successor there.
-- Stores go to line 0 only, to keep the run short. Line 1 still brings its
-- own misses, victims and invalidations, which mark line 0's stores too.
ruleset op: 0..2; x: line_t; mask_code: 1..3; beat_in: boolean; credit_in: boolean; victim: way_t;
        disable_in: boolean do
rule "clock"
  !finished
  & (op = 0 -> (x = 0 & mask_code = 3))
  & (op = 1 -> (mask_code = 3 & loads_left > 0))
  & (op = 2 -> (stores_accepted < STORE_LIMIT & x = 0))
  & (beat_in -> (fill_active & fill_sent <= LAST_BEAT))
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
  base: chunk_t;
  b: beat_t;
  m: miss_t;
  install: boolean;
  new_merge: boolean;
  new_merge_way: way_t;
  new_merge_data: chunk_t;
  new_answer: boolean;
  start_count: fill_t;
  sent_count: fill_t;
  sending: boolean;
  request_mask: mask_t;
  found: boolean;
  chosen: way_t;
  acked_before: boolean;
  covered: boolean;
  forwarding: boolean;
  byte_matched: boolean;
  forward: chunk_t;
begin
  acked_before := remote_acked;

  -- The queue is a register, so the store-through write of this cycle is
  -- chosen from the entries as they were at its start.
  sent_count := 0;
  for i: slot_t do
    if i < queue_count & queue[i].sent then sent_count := sent_count + 1; end;
  end;
  sending := sent_count < queue_count & credits > 0
    & !(exists n: miss_t do queue[sent_count].wait_miss[n] end);

  responses := 0;
  new_merge := false;
  new_answer := false;
  clear_request(next_s2);
  clear_request(next_s3);

  -- array arbitration: merge, refill beat, invalidation tag write, S1 read
  if merge_valid then
    array_op := 1;
  elsif fill_buffered > 0 then
    array_op := 2;
  elsif inv_write_pending then
    array_op := 3;
  elsif s1.valid then
    array_op := 4;
  else
    array_op := 0;
  end;

  tag_write := false;
  if array_op = 2 then
    m := fill_id;
    b := miss[m].beat;
    install := !miss[m].no_install;
    tag_write := install & (b = 0 | b = LAST_BEAT);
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
        replay_s3 := queued_on(s3.line)
          | (!s3.hit & (miss_open(s3.line) | !free_miss_exists() | !victim_allowed(pick_victim(victim))));
      end;
    elsif s3.kind = STORE then
      replay_s3 := queue_count = QUEUE_SIZE;
    end;
  end;
  replay_s2 := s2.valid & (replay_s3 | tag_write);
  replaying := replay_s3 | replay_s2;

  -- S2: tag result, forwarding compare, store merge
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
          if i < queue_count & queue[i].line = s2.line & queue[i].mask[b] then
            forward[b] := queue[i].value;
            byte_matched := true;
            if queue[i].marked then covered := false; end;
          end;
        end;
        if s3.valid & s3.kind = STORE & s3.line = s2.line & s3.mask[b] then
          forward[b] := s3.value;
          byte_matched := true;
        end;
        if !byte_matched then covered := false; end;
      end;
      next_s3.covered := covered;
      if covered then
        next_s3.forward := forward;
      end;
    elsif s2.kind = STORE & s2.hit then
      -- R1: merge onto the newest copy of the chunk in flight. With one set
      -- and one watched chunk, the way alone tells whether it is the same chunk.
      base := s2.data;
      if s3.valid & s3.kind = STORE & s3.hit & s3.way = s2.way then
        base := s3.data;
      elsif merge_valid & merge_way = s2.way then
        base := merge_data;
      end;
      for i: byte_t do
        if s2.mask[i] then base[i] := s2.value; end;
      end;
      next_s3.data := base;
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
        assert load_value_ok(s3.data, s3.expect, s3.line, s3.after_ack) "load hit returned a wrong value";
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
            miss[n].no_install := false;
            miss[n].older_stores := queue_count;
            miss[n].beat := 0;
            miss[n].expect := s3.expect;
            miss[n].after_ack := s3.after_ack;
          end;
        end;
      end;
    elsif s3.kind = STORE then
      assert s3.value = stores_queued + 1 "stores enter the queue out of program order";
      stores_queued := stores_queued + 1;
      queue[queue_count].line := s3.line;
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
      if s3.hit then
        new_merge := true;
        new_merge_way := s3.way;
        new_merge_data := s3.data;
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
    data[merge_way] := merge_data;
  elsif array_op = 2 then
    if install & b = 0 then
      tag_valid[miss[m].way] := false;
    end;
    if b = WATCHED_BEAT then
      if install then
        data[miss[m].way] := fill_data;
      end;
      assert load_value_ok(fill_data, miss[m].expect, miss[m].line, miss[m].after_ack)
        "refill answered a load with a wrong value";
      new_answer := true;
    end;
    if b = LAST_BEAT then
      if install then
        tag_valid[miss[m].way] := true;
        tag_line[miss[m].way] := miss[m].line;
      end;
      for i: slot_t do
        if i < queue_count then queue[i].wait_miss[m] := false; end;
      end;
      free_miss(m);
      fill_active := false;
      undefine fill_id;
      fill_sent := 0;
      undefine fill_data;
    else
      miss[m].beat := b + 1;
    end;
    fill_buffered := fill_buffered - 1;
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
        next_s2.data := data[w];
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
      outstanding := outstanding + 1;
      if op = 1 then
        next_s1.kind := LOAD;
        next_s1.expect := reference[x];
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
          if next_s1.mask[i] then reference[x][i] := stores_accepted; end;
        end;
      end;
    end;
  end;
  s1 := next_s1;
  s2 := next_s2;
  s3 := next_s3;

  merge_valid := new_merge;
  if new_merge then
    merge_way := new_merge_way;
    merge_data := new_merge_data;
  else
    undefine merge_way;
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

  -- refill beat from the L2 into the refill buffer
  if beat_in then
    if fill_sent = WATCHED_BEAT then
      fill_data := l2_memory[miss[fill_id].line];
    end;
    fill_sent := fill_sent + 1;
    fill_buffered := fill_buffered + 1;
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

  rule "L2 starts refill"
    !fill_active & l2_request[m]
  ==>
  begin
    l2_request[m] := false;
    fill_active := true;
    fill_id := m;
    fill_sent := 0;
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
      l2_memory[queue[i].line][b] := queue[i].value;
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
    for b: byte_t do l2_memory[x][b] := REMOTE_VALUE; end;
  end;
end;

-- Every run is finite. The clock stops once all work is done, and the final
-- state toggles here so that stuttering detection reports only real stalls.
rule "finished"
  !s1.valid & !s2.valid & !s3.valid & replay_count = 0 & !merge_valid & !answer_s2 & !answer_s3
  & queue_count = 0 & !fill_active & !inv_outstanding & outstanding = 0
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
