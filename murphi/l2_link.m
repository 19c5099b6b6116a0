-- Fantail-L1D and its L2 slice: misses, refills, store-through writes, invalidations

const
  LINE_COUNT: 2;
  MISS_COUNT: 2;
  QUEUE_SIZE: 2;
  CREDIT_COUNT: 2;
  OWN_WRITES: 1;
  OTHER_WRITES: 1;
  VALUE_COUNT: 3;
  LAST_BEAT: 3;
  STORE_TOTAL: 2;
  LOAD_LIMIT: 4;

type
  line_t: scalarset(LINE_COUNT);
  miss_t: scalarset(MISS_COUNT);
  slot_t: 0..QUEUE_SIZE-1;
  fill_t: 0..QUEUE_SIZE;
  credit_t: 0..CREDIT_COUNT;
  value_t: 0..VALUE_COUNT-1;
  order_t: 0..VALUE_COUNT;
  beat_t: 0..LAST_BEAT;
  sequence_t: 0..STORE_TOTAL;
  part_t: 0..1;
  line_data_t: array [part_t] of value_t;

  -- Ghost bounds of a load, taken when it is accepted. own_store is the
  -- youngest store to the chunk ahead of the load (the initial value when
  -- there is none), own_limit the first value created after the load, and
  -- floor the L2 order position that the load must reach.
  load_t: record
    part: part_t;
    own_store: value_t;
    own_limit: order_t;
    floor: order_t;
  end;

  request_t: record
    busy: boolean;
    is_store: boolean;
    line: line_t;
    part: part_t;
    value: value_t;
    sequence: sequence_t;
    load: load_t;
  end;

  miss_state_t: enum { MISS_FREE, MISS_WAIT, MISS_SENT };

  miss_entry_t: record
    state: miss_state_t;
    line: line_t;
    no_install: boolean;
    older_stores: fill_t;
    beat: beat_t;
    load: load_t;
  end;

  queue_entry_t: record
    line: line_t;
    part: part_t;
    value: value_t;
    sequence: sequence_t;
    sent: boolean;
    wait_miss: array [miss_t] of boolean;
  end;

  store_message_t: record
    line: line_t;
    part: part_t;
    value: value_t;
    sequence: sequence_t;
  end;

var
  -- L1 side
  present: array [line_t] of boolean;
  cache_value: array [line_t] of line_data_t;
  head: request_t;
  miss: array [miss_t] of miss_entry_t;
  queue: array [slot_t] of queue_entry_t;
  queue_count: fill_t;
  credits: credit_t;

  -- L2 side
  l2_value: array [line_t] of line_data_t;
  l2_request: array [miss_t] of boolean;
  fill_active: boolean;
  fill_id: miss_t;
  fill_beat: beat_t;
  fill_data: line_data_t;
  store_channel: array [0..CREDIT_COUNT-1] of store_message_t;
  store_count: credit_t;
  credit_channel: array [0..CREDIT_COUNT-1] of sequence_t;
  credit_count: credit_t;
  inv_outstanding: boolean;
  inv_delivered: boolean;
  inv_line: line_t;
  inv_order: order_t;
  ack_pending: boolean;

  -- history
  next_value: array [line_t] of order_t;
  own_value: array [line_t] of array [value_t] of boolean;
  performed: array [line_t] of order_t;
  order: array [line_t] of array [value_t] of order_t;
  own_count: array [line_t] of 0..OWN_WRITES;
  other_count: 0..OTHER_WRITES;
  last_store: array [line_t] of line_data_t;
  acked: array [line_t] of order_t;
  seen: array [line_t] of array [part_t] of order_t;
  store_issued: sequence_t;
  store_performed: sequence_t;
  loads_left: 0..LOAD_LIMIT;

-- Each line has two watched chunks, part 0 in beat 0 and part 1 in the last
-- beat, so a waiting load is answered both before and with the install.
function chunk_of(p: part_t): beat_t;
begin
  if p = 0 then return 0; else return LAST_BEAT; end;
end;

function max_order(a: order_t; b: order_t): order_t;
begin
  if a > b then return a; else return b; end;
end;

function miss_open(x: line_t): boolean;
begin
  return exists m: miss_t do miss[m].state != MISS_FREE & miss[m].line = x end;
end;

function queued(x: line_t; p: part_t): boolean;
begin
  return exists i: slot_t do i < queue_count & queue[i].line = x & queue[i].part = p end;
end;

procedure perform(x: line_t; v: value_t);
begin
  performed[x] := performed[x] + 1;
  order[x][v] := performed[x];
end;

-- load result
procedure check_load(x: line_t; data: line_data_t; load: load_t);
var v: value_t;
begin
  v := data[load.part];
  assert order[x][v] != 0 "load returned a store that the L2 has not performed";
  assert !(own_value[x][v] & v >= load.own_limit) "load returned a younger store";
  assert order[x][load.own_store] != 0 & order[x][v] >= order[x][load.own_store]
    "load returned a value older than its own earlier store";
  assert order[x][v] >= load.floor "load returned a value older than an acknowledged invalidation or an earlier load";
  seen[x][load.part] := max_order(seen[x][load.part], order[x][v]);
end;

procedure clear_head();
begin
  head.busy := false;
  undefine head.is_store;
  undefine head.line;
  undefine head.part;
  undefine head.value;
  undefine head.sequence;
  undefine head.load;
end;

procedure free_miss(m: miss_t);
begin
  miss[m].state := MISS_FREE;
  undefine miss[m].line;
  undefine miss[m].no_install;
  undefine miss[m].older_stores;
  undefine miss[m].beat;
  undefine miss[m].load;
end;

startstate
begin
  for x: line_t do
    present[x] := false;
    undefine cache_value[x];
    l2_value[x][0] := 0;
    l2_value[x][1] := 0;
    next_value[x] := 1;
    performed[x] := 1;
    for v: value_t do
      own_value[x][v] := false;
      order[x][v] := 0;
    end;
    order[x][0] := 1;
    own_count[x] := 0;
    last_store[x][0] := 0;
    last_store[x][1] := 0;
    acked[x] := 1;
    seen[x][0] := 1;
    seen[x][1] := 1;
  end;
  clear_head();
  for m: miss_t do
    free_miss(m);
    l2_request[m] := false;
  end;
  undefine queue;
  queue_count := 0;
  credits := CREDIT_COUNT;
  fill_active := false;
  undefine fill_id;
  undefine fill_beat;
  undefine fill_data;
  undefine store_channel;
  store_count := 0;
  undefine credit_channel;
  credit_count := 0;
  inv_outstanding := false;
  inv_delivered := false;
  undefine inv_line;
  undefine inv_order;
  ack_pending := false;
  store_issued := 0;
  other_count := 0;
  loads_left := LOAD_LIMIT;
  store_performed := 0;
end;

-- LSU requests, one at a time in program order
ruleset x: line_t; p: part_t do
  rule "accept load"
    !head.busy & loads_left > 0
  ==>
  begin
    loads_left := loads_left - 1;
    head.busy := true;
    head.is_store := false;
    head.line := x;
    head.part := p;
    head.load.part := p;
    head.load.own_store := last_store[x][p];
    head.load.own_limit := next_value[x];
    head.load.floor := max_order(acked[x], seen[x][p]);
  end;

  rule "accept store"
    !head.busy & own_count[x] < OWN_WRITES
  ==>
  begin
    head.busy := true;
    head.is_store := true;
    head.line := x;
    head.part := p;
    head.value := next_value[x];
    head.sequence := store_issued;
    own_value[x][next_value[x]] := true;
    last_store[x][p] := next_value[x];
    next_value[x] := next_value[x] + 1;
    own_count[x] := own_count[x] + 1;
    store_issued := store_issued + 1;
  end;
end;

-- S3 of a load. A load waits (is replayed) while a store to its chunk is
-- queued, while its line has an open miss, and while every miss entry is busy.
rule "load hits"
  head.busy & !head.is_store & !queued(head.line, head.part) & present[head.line]
==>
begin
  check_load(head.line, cache_value[head.line], head.load);
  clear_head();
end;

ruleset m: miss_t do
  ruleset disable: boolean do
    rule "load allocates a miss"
      head.busy & !head.is_store & !queued(head.line, head.part) & !present[head.line]
      & !miss_open(head.line) & miss[m].state = MISS_FREE
    ==>
    begin
      miss[m].state := MISS_WAIT;
      miss[m].line := head.line;
      miss[m].no_install := disable;
      miss[m].older_stores := queue_count;
      miss[m].beat := 0;
      miss[m].load := head.load;
      clear_head();
    end;
  end;
end;

-- S3 of a store
rule "store enters the queue"
  head.busy & head.is_store & queue_count < QUEUE_SIZE
==>
var x: line_t;
begin
  x := head.line;
  queue[queue_count].line := x;
  queue[queue_count].part := head.part;
  queue[queue_count].value := head.value;
  queue[queue_count].sequence := head.sequence;
  queue[queue_count].sent := false;
  for m: miss_t do
    queue[queue_count].wait_miss[m] := miss[m].state != MISS_FREE & miss[m].line = x;
    if miss[m].state != MISS_FREE & miss[m].line = x then
      miss[m].no_install := true;
    end;
  end;
  queue_count := queue_count + 1;
  if present[x] then
    cache_value[x][head.part] := head.value;
  end;
  clear_head();
end;

-- miss request, held back by older stores to the line
ruleset m: miss_t do
  rule "send miss"
    miss[m].state = MISS_WAIT
    & !(exists i: slot_t do i < miss[m].older_stores & queue[i].line = miss[m].line end)
  ==>
  begin
    miss[m].state := MISS_SENT;
    l2_request[m] := true;
  end;
end;

-- refills, one at a time, with the line as the L2 read it at the start
ruleset m: miss_t do
  rule "L2 starts refill"
    !fill_active & l2_request[m]
  ==>
  begin
    l2_request[m] := false;
    fill_active := true;
    fill_id := m;
    fill_beat := 0;
    fill_data := l2_value[miss[m].line];
  end;
end;

rule "refill beat"
  fill_active
==>
var m: miss_t;
    x: line_t;
begin
  m := fill_id;
  if miss[m].state != MISS_SENT | miss[m].beat != fill_beat then
    error "refill beat that no miss entry expects";
  end;
  x := miss[m].line;

  if fill_beat = chunk_of(miss[m].load.part) then
    check_load(x, fill_data, miss[m].load);
  end;

  if fill_beat = LAST_BEAT then
    if !miss[m].no_install then
      assert !present[x] "refill installs a line that is already present";
      present[x] := true;
      cache_value[x] := fill_data;
    end;
    for i: slot_t do
      if i < queue_count then
        queue[i].wait_miss[m] := false;
      end;
    end;
    free_miss(m);
    fill_active := false;
    undefine fill_id;
    undefine fill_beat;
    undefine fill_data;
  else
    miss[m].beat := miss[m].beat + 1;
    fill_beat := fill_beat + 1;
  end;
end;

-- store-through writes, in queue order with credits
ruleset i: slot_t do
  rule "send store"
    i < queue_count & !queue[i].sent & (i = 0 | queue[i-1].sent) & credits > 0
    & !(exists m: miss_t do queue[i].wait_miss[m] end)
  ==>
  begin
    if store_count = CREDIT_COUNT then
      error "store sent without a free L2 buffer";
    end;
    queue[i].sent := true;
    credits := credits - 1;
    store_channel[store_count].line := queue[i].line;
    store_channel[store_count].part := queue[i].part;
    store_channel[store_count].value := queue[i].value;
    store_channel[store_count].sequence := queue[i].sequence;
    store_count := store_count + 1;
  end;
end;

rule "L2 performs store"
  store_count > 0
==>
begin
  assert store_channel[0].sequence = store_performed "stores reach the L2 out of program order";
  store_performed := store_performed + 1;
  l2_value[store_channel[0].line][store_channel[0].part] := store_channel[0].value;
  perform(store_channel[0].line, store_channel[0].value);
  credit_channel[credit_count] := store_channel[0].sequence;
  credit_count := credit_count + 1;
  for k := 0 to CREDIT_COUNT - 1 do
    if k + 1 < store_count then
      store_channel[k] := store_channel[k + 1];
    else
      undefine store_channel[k];
    end;
  end;
  store_count := store_count - 1;
end;

rule "credit returns"
  credit_count > 0
==>
begin
  if queue_count = 0 | !queue[0].sent then
    error "credit with no store sent";
  end;
  assert queue[0].sequence = credit_channel[0] "credit freed the wrong queue entry";
  for k := 0 to CREDIT_COUNT - 1 do
    if k + 1 < credit_count then
      credit_channel[k] := credit_channel[k + 1];
    else
      undefine credit_channel[k];
    end;
  end;
  credit_count := credit_count - 1;

  for k := 0 to QUEUE_SIZE - 1 do
    if k + 1 < queue_count then
      queue[k] := queue[k + 1];
    else
      undefine queue[k];
    end;
  end;
  queue_count := queue_count - 1;
  credits := credits + 1;
  for m: miss_t do
    if miss[m].state != MISS_FREE & miss[m].older_stores > 0 then
      miss[m].older_stores := miss[m].older_stores - 1;
    end;
  end;
end;

-- a second core writes a line through the L2, which invalidates our copy
ruleset x: line_t do
  rule "other core writes"
    other_count < OTHER_WRITES & !inv_outstanding
  ==>
  begin
    own_value[x][next_value[x]] := false;
    l2_value[x][0] := next_value[x];
    l2_value[x][1] := next_value[x];
    perform(x, next_value[x]);
    next_value[x] := next_value[x] + 1;
    other_count := other_count + 1;
    inv_outstanding := true;
    inv_delivered := false;
    inv_line := x;
    inv_order := performed[x];
  end;
end;

rule "invalidation"
  inv_outstanding & !inv_delivered
==>
begin
  if present[inv_line] then
    present[inv_line] := false;
    undefine cache_value[inv_line];
  end;
  for m: miss_t do
    if miss[m].state != MISS_FREE & miss[m].line = inv_line then
      miss[m].no_install := true;
    end;
  end;
  acked[inv_line] := max_order(acked[inv_line], inv_order);
  inv_delivered := true;
  ack_pending := true;
end;

rule "L2 takes acknowledge"
  ack_pending
==>
begin
  if !inv_outstanding | !inv_delivered then
    error "invalidation acknowledge that the L2 does not expect";
  end;
  ack_pending := false;
  inv_outstanding := false;
  inv_delivered := false;
  undefine inv_line;
  undefine inv_order;
end;

-- victim of another line's refill, or any other eviction
ruleset x: line_t do
  rule "evict"
    present[x]
  ==>
  begin
    present[x] := false;
    undefine cache_value[x];
  end;
end;

-- properties
invariant "valid line holds the L2 value or a queued store"
  forall x: line_t do forall p: part_t do
    present[x] & !(inv_outstanding & !inv_delivered & inv_line = x)
    ->
    (cache_value[x][p] = l2_value[x][p]
     | exists i: slot_t do
         i < queue_count & queue[i].line = x & queue[i].part = p & queue[i].value = cache_value[x][p]
       end)
  end end;

invariant "no line is present while a miss on it is open"
  forall m: miss_t do miss[m].state != MISS_FREE -> !present[miss[m].line] end;

invariant "at most one open miss per line"
  forall m: miss_t do forall n: miss_t do
    (m != n & miss[m].state != MISS_FREE & miss[n].state != MISS_FREE) -> miss[m].line != miss[n].line
  end end;

invariant "credits match stores in flight"
  credits + store_count + credit_count = CREDIT_COUNT
  & (forall i: slot_t do (i < queue_count & queue[i].sent) -> (i < store_count + credit_count) end)
  & (forall i: slot_t do i < store_count + credit_count -> (i < queue_count & queue[i].sent) end);

-- Every run is finite, so a state that has work left and no enabled rule is
-- a deadlock (the checker runs with stuck detection). The finished state
-- loops here to keep it from being reported.
rule "finished"
  !head.busy & queue_count = 0 & (forall m: miss_t do miss[m].state = MISS_FREE end)
  & !fill_active & store_count = 0 & credit_count = 0 & !inv_outstanding & !ack_pending
  & loads_left = 0
==>
begin
end;
