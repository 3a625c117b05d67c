-- Messages between gc_update, the index engine and the flash back end

const
  KEYS: 2;
  RECORDS: 4;        -- two kinds for each key
  REQUESTS: 2;       -- request channel and port register
  RESPONSES: 4;      -- response channel, including ordering marks
  WINDOW: 2;
  LOG: 1;

type
  key_t: 0..KEYS-1;
  record_t: 0..RECORDS-1;
  request_count_t: 0..REQUESTS;
  response_count_t: 0..RESPONSES;
  order_count_t: 0..RECORDS;
  log_count_t: 0..LOG;

  location_t: enum { OLD, OLD_COPY, HOST, HOST_COPY };
  stage_t: enum { UNSEEN, LOOKING, DEAD, PENDING, TAKEN, SENT, ANSWERED, RETIRED };
  request_kind_t: enum { LOOKUP, SWAP };
  response_kind_t: enum { LOOKUP_RESPONSE, SWAP_RESPONSE, MARK };
  page_t: enum { NO_PAGE, PROGRAMMING, CONFIRMING, DONE };

  request_t: record
    kind: request_kind_t;
    rec: record_t;
  end;

  response_t: record
    kind: response_kind_t;
    rec: record_t;
    ok: boolean;
    key: key_t;
  end;

var
  -- index engine
  index: array [key_t] of location_t;
  host_written: array [key_t] of boolean;
  requests: array [0..REQUESTS-1] of request_t;
  request_count: request_count_t;
  responses: array [0..RESPONSES-1] of response_t;
  response_count: response_count_t;
  notice: array [key_t] of boolean;

  -- flash back end, one page for each record
  page: array [record_t] of page_t;

  -- block
  stage: array [record_t] of stage_t;
  squashed: array [record_t] of boolean;
  failed: array [record_t] of boolean;
  confirmed: array [record_t] of boolean;
  order: array [0..RECORDS-1] of record_t;
  order_count: order_count_t;
  take_next: order_count_t;
  retire_next: order_count_t;
  log_count: log_count_t;

  -- ghost state for the checks
  logged: array [record_t] of 0..2;
  indexed: array [record_t] of boolean;

function key_of(r: record_t): key_t;
begin
  return r / 2;
end;

function home(r: record_t): location_t;
begin
  if r % 2 = 0 then return OLD; else return HOST; endif;
end;

function copy(r: record_t): location_t;
begin
  if r % 2 = 0 then return OLD_COPY; else return HOST_COPY; endif;
end;

function written(r: record_t): boolean;
begin
  return r % 2 = 0 | host_written[key_of(r)];
end;

procedure send_request(k: request_kind_t; r: record_t);
begin
  assert request_count < REQUESTS "request channel overrun";
  requests[request_count].kind := k;
  requests[request_count].rec := r;
  request_count := request_count + 1;
end;

procedure push_response(k: response_kind_t; r: record_t; ok: boolean; key: key_t);
begin
  assert response_count < RESPONSES "response channel overrun";
  responses[response_count].kind := k;
  responses[response_count].rec := r;
  responses[response_count].ok := ok;
  responses[response_count].key := key;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for i: 0..RESPONSES-2 do
    if i + 1 < response_count then responses[i] := responses[i+1]; endif;
  end;
  response_count := response_count - 1;
  undefine responses[response_count];
end;

-- Oldest record whose update is outstanding, as an index into the order
function oldest_swap(): order_count_t;
begin
  for i: 0..RECORDS-1 do
    if i >= retire_next & i < take_next then
      if stage[order[i]] = SENT then return i; endif;
    endif;
  end;
  return RECORDS;
end;

startstate
begin
  for k: key_t do
    index[k] := OLD;
    host_written[k] := false;
    notice[k] := false;
  end;
  undefine requests;
  request_count := 0;
  undefine responses;
  response_count := 0;
  for r: record_t do
    page[r] := NO_PAGE;
    stage[r] := UNSEEN;
    squashed[r] := false;
    failed[r] := false;
    confirmed[r] := false;
    logged[r] := 0;
    indexed[r] := false;
  end;
  undefine order;
  order_count := 0;
  take_next := 0;
  retire_next := 0;
  log_count := 0;
end;

-- host ----------------------------------------------------------------------

-- The engine commits the write, sends the notification and marks the
-- response stream so that no later answer overtakes the notification.
ruleset k: key_t do
  rule "host write"
    !host_written[k] & response_count < RESPONSES
  ==>
  begin
    index[k] := HOST;
    host_written[k] := true;
    notice[k] := true;
    push_response(MARK, 0, false, k);
  end;
end;

-- index engine --------------------------------------------------------------

rule "engine executes a request"
  request_count > 0 & response_count < RESPONSES
==>
var r: record_t;
    ok: boolean;
begin
  r := requests[0].rec;
  ok := index[key_of(r)] = home(r);
  if requests[0].kind = LOOKUP then
    push_response(LOOKUP_RESPONSE, r, ok, key_of(r));
  else
    if ok then
      index[key_of(r)] := copy(r);
      indexed[r] := true;
    endif;
    push_response(SWAP_RESPONSE, r, ok, key_of(r));
  endif;
  for i: 0..REQUESTS-2 do
    if i + 1 < request_count then requests[i] := requests[i+1]; endif;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

rule "mark passes"
  response_count > 0
  & responses[0].kind = MARK
  & !notice[responses[0].key]
==>
begin
  pop_response();
end;

-- flash back end ------------------------------------------------------------

ruleset r: record_t do
  rule "back end programs a page"
    page[r] = PROGRAMMING
  ==>
  begin
    page[r] := CONFIRMING;
  end;

  rule "confirm reaches the block"
    page[r] = CONFIRMING
  ==>
  begin
    assert stage[r] = PENDING & !confirmed[r] "confirm for a page not waiting";
    confirmed[r] := true;
    page[r] := DONE;
  end;
end;

-- block ---------------------------------------------------------------------

ruleset r: record_t do
  rule "lookup"
    stage[r] = UNSEEN & written(r) & request_count < REQUESTS
  ==>
  begin
    send_request(LOOKUP, r);
    stage[r] := LOOKING;
  end;
end;

rule "response reaches the block"
  response_count > 0 & responses[0].kind != MARK
==>
var r: record_t;
    i: order_count_t;
begin
  r := responses[0].rec;
  if responses[0].kind = LOOKUP_RESPONSE then
    assert stage[r] = LOOKING "lookup response not expected";
    if responses[0].ok then
      stage[r] := PENDING;
      page[r] := PROGRAMMING;
      order[order_count] := r;
      order_count := order_count + 1;
    else
      stage[r] := DEAD;
    endif;
  else
    i := oldest_swap();
    assert i != RECORDS "update response without an update outstanding";
    assert order[i] = r "update response paired with the wrong update";
    stage[r] := ANSWERED;
    failed[r] := !responses[0].ok;
  endif;
  pop_response();
end;

ruleset k: key_t do
  rule "notification reaches the block"
    notice[k]
  ==>
  begin
    notice[k] := false;
    for r: record_t do
      if key_of(r) = k & !squashed[r] & (stage[r] = TAKEN | stage[r] = SENT) then
        squashed[r] := true;
      endif;
    end;
  end;
end;

rule "take the head of the table"
  take_next < order_count
  & take_next - retire_next < WINDOW
  & confirmed[order[take_next]]
==>
begin
  stage[order[take_next]] := TAKEN;
  take_next := take_next + 1;
end;

ruleset i: 0..RECORDS-1 do
  rule "present an update"
    i >= retire_next & i < take_next
    & stage[order[i]] = TAKEN & !squashed[order[i]]
    & request_count < REQUESTS
    & forall j: 0..RECORDS-1 do
        (j >= retire_next & j < i) -> stage[order[j]] != TAKEN | squashed[order[j]]
      end
  ==>
  begin
    send_request(SWAP, order[i]);
    stage[order[i]] := SENT;
  end;
end;

rule "retire the oldest update"
  retire_next < take_next
  & (stage[order[retire_next]] = ANSWERED
     | (stage[order[retire_next]] = TAKEN & squashed[order[retire_next]]))
  & (!(squashed[order[retire_next]] | failed[order[retire_next]]) | log_count < LOG)
==>
var r: record_t;
begin
  r := order[retire_next];
  if squashed[r] | failed[r] then
    log_count := log_count + 1;
    logged[r] := logged[r] + 1;
  endif;
  stage[r] := RETIRED;
  retire_next := retire_next + 1;
end;

rule "software pops the log"
  log_count > 0
==>
begin
  log_count := log_count - 1;
end;

-- checks --------------------------------------------------------------------

invariant "overwritten key never points at an older record's copy"
  forall k: key_t do host_written[k] -> index[k] != OLD_COPY end;

invariant "index points at a copy only once its page is programmed"
  forall r: record_t do index[key_of(r)] = copy(r) -> confirmed[r] end;

invariant "no swap before the confirm"
  forall r: record_t do
    (stage[r] = TAKEN | stage[r] = SENT | stage[r] = ANSWERED) -> confirmed[r]
  end;

invariant "logged at most once"
  forall r: record_t do logged[r] <= 1 end;

invariant "no live new copy logged"
  forall r: record_t do logged[r] = 1 -> index[key_of(r)] != copy(r) end;

invariant "every new copy that was never indexed is logged"
  forall r: record_t do (stage[r] = RETIRED & !indexed[r]) -> logged[r] = 1 end;

liveness "every record is judged and every update retires"
  forall r: record_t do
    stage[r] = DEAD | stage[r] = RETIRED | (stage[r] = UNSEEN & !written(r))
  end
  & request_count = 0 & response_count = 0;
