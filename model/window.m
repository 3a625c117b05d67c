-- Window pipeline of gc_update, one rule firing per clock edge

const
  KEYS: 2;
  DEPTH: 2;
  QUEUE: 2;
  TABLE: 2;
  TAGS: 2;
  LOG: 1;
  WRITES: 2;

type
  key_t: 0..KEYS-1;
  notice_t: 0..KEYS;
  slot_t: 0..DEPTH-1;
  slot_count_t: 0..DEPTH;
  queue_t: 0..QUEUE-1;
  queue_count_t: 0..QUEUE;
  table_t: 0..TABLE-1;
  table_count_t: 0..TABLE;
  tag_t: 0..TAGS-1;
  confirm_t: 0..TAGS;
  log_t: 0..LOG-1;
  log_count_t: 0..LOG;
  writes_t: 0..WRITES;

  tag_state_t: enum { FREE, OPEN, CLOSED, CONFIRMED };
  location_t: enum { OLD, NEW, HOST };
  stage_t: enum { SOURCE, PENDING, READ1, READ2, QUEUED, WINDOW, RETIRED };
  outcome_t: enum { NONE, OK, FAILED, SQUASHED };
  repacker_t: enum { IDLE, OPEN_PAGE, RELOCATE, CLOSE_PAGE };

  read_stage_t: record
    valid: boolean;
    key: key_t;
  end;

  queue_entry_t: record
    valid: boolean;
    key: key_t;
    squashed: boolean;
  end;

  slot_entry_t: record
    valid: boolean;
    key: key_t;
    presented: boolean;
    answered: boolean;
    squashed: boolean;
    failed: boolean;
  end;

  response_t: record
    key: key_t;
    ok: boolean;
  end;

var
  -- index engine and host
  index: array [key_t] of location_t;
  writes: array [key_t] of writes_t;
  notices: array [key_t] of writes_t;
  engine: array [slot_t] of response_t;
  engine_count: slot_count_t;

  -- repacker and back end
  repacker_open: boolean;
  repacker_tag: tag_t;
  repacker_entries: table_count_t;
  next_key: 0..KEYS;

  -- port registers
  ovw_valid: boolean;
  ovw_key: key_t;
  pgm_valid: boolean;
  pgm_tag: tag_t;
  request_valid: boolean;
  request_lookup: boolean;
  request_key: key_t;
  response_valid: boolean;
  response_key: key_t;
  response_ok: boolean;

  -- tags and pending-update table
  tag_state: array [tag_t] of tag_state_t;
  tag_count: array [tag_t] of table_count_t;
  head_tag: tag_t;
  table: array [table_t] of key_t;
  table_head: table_t;
  table_tail: table_t;
  table_count: table_count_t;
  last_read: boolean;

  -- read pipeline, issue queue and window slots
  read1: read_stage_t;
  read2: read_stage_t;
  queue: array [queue_t] of queue_entry_t;
  queue_head: queue_t;
  queue_count: queue_count_t;
  presenting: boolean;
  slots: array [slot_t] of slot_entry_t;
  slot_alloc: slot_t;
  slot_retire: slot_t;
  slot_count: slot_count_t;

  -- dead-copy log
  log: array [log_t] of key_t;
  log_count: log_count_t;

  -- ghost state for the checks
  stage: array [key_t] of stage_t;
  outcome: array [key_t] of outcome_t;
  logged: array [key_t] of 0..2;
  squashed: array [key_t] of boolean;
  presented: array [key_t] of boolean;
  indexed: array [key_t] of boolean;
  confirmed: array [key_t] of boolean;
  page_tag: array [key_t] of tag_t;

function next_slot(s: slot_t): slot_t;
begin
  if s = DEPTH-1 then return 0; else return s+1; endif;
end;

function next_queue(q: queue_t): queue_t;
begin
  if q = QUEUE-1 then return 0; else return q+1; endif;
end;

function next_table(t: table_t): table_t;
begin
  if t = TABLE-1 then return 0; else return t+1; endif;
end;

function next_tag(t: tag_t): tag_t;
begin
  if t = TAGS-1 then return 0; else return t+1; endif;
end;

function in_window(k: key_t): boolean;
begin
  return stage[k] = QUEUED | stage[k] = WINDOW;
end;

-- Oldest slot that is presented and not answered, counted from the retire
-- pointer. DEPTH when there is none.
function awaiting_slot(): slot_count_t;
var s: slot_t;
begin
  s := slot_retire;
  for i: slot_t do
    if slots[s].valid & slots[s].presented & !slots[s].answered then
      return s;
    endif;
    s := next_slot(s);
  end;
  return DEPTH;
end;

procedure clock(ovw_in: notice_t; ready_in: boolean; lookup_in: boolean;
                response_in: boolean; pop_in: boolean; pgm_in: confirm_t;
                repacker_in: repacker_t);
var
  match_slot: array [slot_t] of boolean;
  match_queue: array [queue_t] of boolean;
  match_read: boolean;
  answered_before: array [key_t] of boolean;
  entering: array [key_t] of boolean;
  must_squash: array [key_t] of boolean;
  squashed_before: array [key_t] of boolean;
  head_dead: boolean;
  slot_free: boolean;
  update_valid: boolean;
  port_free: boolean;
  present: boolean;
  drop: boolean;
  head_key: key_t;
  rsp_slot: slot_count_t;
  retire: boolean;
  retire_dead: boolean;
  retire_key: key_t;
  read_wait: boolean;
  write_wait: boolean;
  write_grant: boolean;
  read_grant: boolean;
  free_tag: boolean;
  accepted: boolean;
  accepted_key: key_t;
  accepted_ok: boolean;
  s: slot_t;
  q: queue_t;
begin
  -- response pairing
  rsp_slot := DEPTH;
  if response_valid then
    rsp_slot := awaiting_slot();
    assert rsp_slot != DEPTH "update response without a presented entry";
    assert slots[rsp_slot].key = response_key "response paired with the wrong entry";
  endif;

  -- overwrite compare against the registered notification; a slot whose
  -- response sits in the port register has its answer already
  for i: slot_t do
    match_slot[i] := ovw_valid & slots[i].valid & !slots[i].squashed
                     & !slots[i].answered & rsp_slot != i & slots[i].key = ovw_key;
  end;
  for i: queue_t do
    match_queue[i] := ovw_valid & queue[i].valid & !queue[i].squashed
                      & queue[i].key = ovw_key;
  end;
  match_read := ovw_valid & read2.valid & read2.key = ovw_key;
  for k: key_t do
    entering[k] := read2.valid & read2.key = k;
    answered_before[k] := false;
  end;
  for i: slot_t do
    if slots[i].valid & slots[i].answered then
      answered_before[slots[i].key] := true;
    endif;
  end;
  for k: key_t do
    squashed_before[k] := squashed[k];
    must_squash[k] := ovw_valid & ovw_key = k & (in_window(k) | entering[k])
                      & !answered_before[k] & !(response_valid & response_key = k);
  end;

  -- issue queue head: present it, or drop it into a slot when squashed; a
  -- presented head moves into its slot on the next edge
  slot_free := slot_count < DEPTH;
  head_dead := false;
  update_valid := false;
  if queue_count > 0 then
    head_key := queue[queue_head].key;
    head_dead := queue[queue_head].squashed | match_queue[queue_head];
    update_valid := !head_dead & slot_free & !presenting;
  endif;
  port_free := !request_valid | ready_in;
  present := update_valid & port_free & !lookup_in;
  drop := head_dead & slot_free & !presenting;

  -- retirement
  retire := false;
  retire_dead := false;
  if slots[slot_retire].valid then
    retire_key := slots[slot_retire].key;
    retire_dead := slots[slot_retire].squashed | slots[slot_retire].failed;
    retire := (slots[slot_retire].answered
               | (slots[slot_retire].squashed & !slots[slot_retire].presented))
              & (!retire_dead | log_count < LOG);
  endif;

  -- table arbitration
  read_wait := tag_state[head_tag] = CONFIRMED & tag_count[head_tag] > 0
               & queue_count + (read1.valid ? 1 : 0) + (read2.valid ? 1 : 0) < QUEUE;
  write_wait := repacker_in = RELOCATE;
  write_grant := write_wait & table_count < TABLE & (!read_wait | last_read);
  read_grant := read_wait & !write_grant;
  free_tag := tag_state[head_tag] = CONFIRMED & tag_count[head_tag] = 0;

  -- index engine takes the request held at the port
  accepted := request_valid & ready_in;
  if accepted & !request_lookup then
    accepted_key := request_key;
    accepted_ok := index[request_key] = OLD;
    if accepted_ok then
      index[request_key] := NEW;
      indexed[request_key] := true;
    endif;
    assert engine_count < DEPTH "more updates outstanding than slots";
    engine[engine_count].key := accepted_key;
    engine[engine_count].ok := accepted_ok;
    engine_count := engine_count + 1;
  endif;

  -- request port register
  if present then
    assert !squashed[head_key] & !must_squash[head_key] "squashed update presented";
    request_valid := true;
    request_lookup := false;
    request_key := head_key;
    presented[head_key] := true;
  elsif port_free & lookup_in then
    request_valid := true;
    request_lookup := true;
    undefine request_key;
  elsif accepted then
    request_valid := false;
    request_lookup := false;
    undefine request_key;
  endif;

  -- window slots: squash, response, retirement, allocation
  for i: slot_t do
    if match_slot[i] then
      slots[i].squashed := true;
      squashed[slots[i].key] := true;
    endif;
  end;
  if rsp_slot != DEPTH then
    slots[rsp_slot].answered := true;
    slots[rsp_slot].failed := !response_ok;
  endif;
  if retire then
    if slots[slot_retire].squashed then
      outcome[retire_key] := SQUASHED;
    elsif slots[slot_retire].failed then
      outcome[retire_key] := FAILED;
    else
      outcome[retire_key] := OK;
    endif;
    if retire_dead then
      log[log_count] := retire_key;
      log_count := log_count + 1;
      logged[retire_key] := logged[retire_key] + 1;
    endif;
    stage[retire_key] := RETIRED;
    undefine slots[slot_retire];
    slots[slot_retire].valid := false;
    slot_retire := next_slot(slot_retire);
    slot_count := slot_count - 1;
  endif;
  for i: queue_t do
    if match_queue[i] then
      queue[i].squashed := true;
      squashed[queue[i].key] := true;
    endif;
  end;
  if presenting | drop then
    assert slot_count < DEPTH "window slot taken twice";
    s := slot_alloc;
    slots[s].valid := true;
    slots[s].key := head_key;
    slots[s].presented := presenting;
    slots[s].answered := false;
    slots[s].squashed := head_dead;
    slots[s].failed := false;
    slot_alloc := next_slot(slot_alloc);
    slot_count := slot_count + 1;
    stage[head_key] := WINDOW;
    undefine queue[queue_head];
    queue[queue_head].valid := false;
    queue_head := next_queue(queue_head);
    queue_count := queue_count - 1;
  endif;

  presenting := present;

  -- issue queue: entry from the table read
  if read2.valid then
    assert queue_count < QUEUE "issue queue overrun";
    q := queue_head;
    for i: queue_t do
      if i < queue_count then q := next_queue(q); endif;
    end;
    queue[q].valid := true;
    queue[q].key := read2.key;
    queue[q].squashed := match_read;
    if match_read then
      squashed[read2.key] := true;
    endif;
    queue_count := queue_count + 1;
    stage[read2.key] := QUEUED;
  endif;

  -- read pipeline of the table macros
  read2 := read1;
  if read_grant then
    read1.valid := true;
    read1.key := table[table_head];
    stage[table[table_head]] := READ1;
    undefine table[table_head];
    table_head := next_table(table_head);
    table_count := table_count - 1;
    tag_count[head_tag] := tag_count[head_tag] - 1;
    last_read := true;
  else
    undefine read1;
    read1.valid := false;
  endif;
  if read2.valid then
    stage[read2.key] := READ2;
  endif;

  -- tags: confirm, free, open, close
  if pgm_valid & tag_state[pgm_tag] = CLOSED then
    tag_state[pgm_tag] := CONFIRMED;
    for k: key_t do
      if stage[k] = PENDING then
        if page_tag[k] = pgm_tag then
          confirmed[k] := true;
        endif;
      endif;
    end;
  endif;
  if free_tag then
    tag_state[head_tag] := FREE;
    head_tag := next_tag(head_tag);
  endif;

  -- repacker
  switch repacker_in
  case OPEN_PAGE:
    tag_state[repacker_tag] := OPEN;
    repacker_open := true;
    repacker_entries := 0;
  case RELOCATE:
    if write_grant then
      table[table_tail] := next_key;
      table_tail := next_table(table_tail);
      table_count := table_count + 1;
      tag_count[repacker_tag] := tag_count[repacker_tag] + 1;
      stage[next_key] := PENDING;
      page_tag[next_key] := repacker_tag;
      repacker_entries := repacker_entries + 1;
      next_key := next_key + 1;
      last_read := false;
    endif;
  case CLOSE_PAGE:
    tag_state[repacker_tag] := CLOSED;
    repacker_open := false;
    repacker_tag := next_tag(repacker_tag);
    repacker_entries := 0;
  endswitch;

  -- ovw and pgm port registers
  if ovw_in != 0 then
    ovw_valid := true;
    ovw_key := ovw_in - 1;
    notices[ovw_in - 1] := notices[ovw_in - 1] - 1;
  else
    ovw_valid := false;
    undefine ovw_key;
  endif;
  if pgm_in != 0 then
    pgm_valid := true;
    pgm_tag := pgm_in - 1;
  else
    pgm_valid := false;
    undefine pgm_tag;
  endif;

  -- response port register
  if response_in then
    response_valid := true;
    response_key := engine[0].key;
    response_ok := engine[0].ok;
    for i: slot_t do
      if i + 1 < engine_count then
        engine[i] := engine[i+1];
      endif;
    end;
    engine_count := engine_count - 1;
    undefine engine[engine_count];
  else
    response_valid := false;
    undefine response_key;
    undefine response_ok;
  endif;

  -- software pops the log
  if pop_in then
    for i: log_t do
      if i + 1 < log_count then log[i] := log[i+1]; endif;
    end;
    log_count := log_count - 1;
    undefine log[log_count];
  endif;

  -- squash on edge N+1 of a notification sampled on edge N
  for k: key_t do
    if must_squash[k] then
      assert squashed[k] "matching update not squashed on the next edge";
    endif;
    if squashed[k] & !squashed_before[k] then
      assert must_squash[k] "update squashed outside the rule";
    endif;
  end;
end;

startstate
begin
  for k: key_t do
    index[k] := OLD;
    writes[k] := 0;
    notices[k] := 0;
    stage[k] := SOURCE;
    outcome[k] := NONE;
    logged[k] := 0;
    squashed[k] := false;
    presented[k] := false;
    indexed[k] := false;
    confirmed[k] := false;
    undefine page_tag[k];
  end;
  undefine engine;
  engine_count := 0;
  repacker_open := false;
  repacker_tag := 0;
  repacker_entries := 0;
  next_key := 0;
  for t: tag_t do
    tag_state[t] := FREE;
    tag_count[t] := 0;
  end;
  ovw_valid := false;
  undefine ovw_key;
  pgm_valid := false;
  undefine pgm_tag;
  request_valid := false;
  request_lookup := false;
  undefine request_key;
  response_valid := false;
  undefine response_key;
  undefine response_ok;
  head_tag := 0;
  undefine table;
  table_head := 0;
  table_tail := 0;
  table_count := 0;
  last_read := false;
  undefine read1;
  read1.valid := false;
  undefine read2;
  read2.valid := false;
  undefine queue;
  for i: queue_t do queue[i].valid := false; end;
  queue_head := 0;
  queue_count := 0;
  presenting := false;
  undefine slots;
  for i: slot_t do slots[i].valid := false; end;
  slot_alloc := 0;
  slot_retire := 0;
  slot_count := 0;
  undefine log;
  log_count := 0;
end;

-- host write: commits at the index engine, notification follows
ruleset k: key_t do
  rule "host write"
    writes[k] < WRITES
  ==>
  begin
    index[k] := HOST;
    writes[k] := writes[k] + 1;
    notices[k] := notices[k] + 1;
  end;
end;

ruleset ovw_in: notice_t do
ruleset ready_in: boolean do
ruleset lookup_in: boolean do
ruleset response_in: boolean do
ruleset pop_in: boolean do
ruleset pgm_in: confirm_t do
ruleset repacker_in: repacker_t do
  rule "clock"
    (ovw_in = 0 | notices[ovw_in - 1] > 0)
    & (!ready_in | request_valid)
    & (!lookup_in | !request_valid | ready_in)
    & (!response_in | engine_count > 0)
    & (!pop_in | log_count > 0)
    & (repacker_in != OPEN_PAGE
       | (!repacker_open & next_key < KEYS & tag_state[repacker_tag] = FREE))
    & (repacker_in != RELOCATE | (repacker_open & next_key < KEYS))
    & (repacker_in != CLOSE_PAGE | (repacker_open & repacker_entries > 0))
  ==>
  begin
    clock(ovw_in, ready_in, lookup_in, response_in, pop_in, pgm_in, repacker_in);
  end;
end; end; end; end; end; end; end;

-- ownership: each record sits in exactly one place
function places(k: key_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for i: table_t do
    if (i + TABLE - table_head) % TABLE < table_count then
      if table[i] = k then n := n + 1; endif;
    endif;
  end;
  if read1.valid & read1.key = k then n := n + 1; endif;
  if read2.valid & read2.key = k then n := n + 1; endif;
  for i: queue_t do
    if queue[i].valid & queue[i].key = k then n := n + 1; endif;
  end;
  for i: slot_t do
    if slots[i].valid & slots[i].key = k then n := n + 1; endif;
  end;
  return n;
end;

invariant "one place per record"
  forall k: key_t do
    places(k) = ((stage[k] = SOURCE | stage[k] = RETIRED) ? 0 : 1)
  end;

invariant "host write wins"
  forall k: key_t do writes[k] > 0 -> index[k] = HOST end;

invariant "new copy indexed only after its confirm"
  forall k: key_t do index[k] = NEW -> confirmed[k] end;

invariant "logged at most once"
  forall k: key_t do logged[k] <= 1 end;

invariant "no live new copy logged"
  forall k: key_t do logged[k] = 1 -> index[k] != NEW end;

invariant "every dead new copy logged"
  forall k: key_t do stage[k] = RETIRED & logged[k] = 0 -> indexed[k] end;

invariant "logged exactly when squashed or failed"
  forall k: key_t do
    stage[k] = RETIRED
    -> ((logged[k] = 1) = (outcome[k] = SQUASHED | outcome[k] = FAILED))
  end;

invariant "squash counted as squash"
  forall k: key_t do
    stage[k] = RETIRED -> ((outcome[k] = SQUASHED) = squashed[k])
  end;

invariant "log holds logged copies in window order"
  forall i: log_t do
    i < log_count -> logged[log[i]] = 1
  end
  & forall i: log_t do forall j: log_t do
    (i < j & j < log_count) -> log[i] < log[j]
  end end;

liveness "every update retires and the log drains"
  forall k: key_t do stage[k] = RETIRED end & log_count = 0;
