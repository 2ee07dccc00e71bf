const
  -- every transfer hashes to one bank and one set
  TRANSFERS: 3;
  WAYS: 2;
  MISS_DEPTH: 2;
  BUFFER_CREDITS: 2;
  CPL_CREDITS: 2;
  CHANNEL_DEPTH: 2;
  FILL_DEPTH: 2;
  LENGTH: 2;
  FRAGMENT_COUNT: 3;

type
  transfer_t: scalarset(TRANSFERS);
  way_t: 0..WAYS-1;
  bytes_t: 0..LENGTH;
  count_t: 0..FRAGMENT_COUNT;
  size_t: 1..LENGTH;

  line_t: record
    remaining: bytes_t;
    outstanding: count_t;
  end;

  slot_state_t: enum { SLOT_IDLE, SLOT_STORED, SLOT_OPENED, SLOT_FREE };
  fill_state_t: enum { FILL_NONE, FILL_WAIT, FILL_SENT, FILL_REPLAY };
  spill_kind_t: enum { KIND_SPILL, KIND_REQUEST };

  fragment_t: record
    transfer: transfer_t;
    bytes: size_t;
  end;

  spill_message_t: record
    kind: spill_kind_t;
    transfer: transfer_t;
    line: line_t;
  end;

  fill_message_t: record
    transfer: transfer_t;
    present: boolean;
    line: line_t;
  end;

  completion_t: record
    transfer: transfer_t;
    outstanding: count_t;
  end;

  way_entry_t: record
    valid: boolean;
    tag: transfer_t;
    line: line_t;
  end;

  stored_line_t: record
    held: boolean;
    line: line_t;
  end;

  answer_t: record
    pending: boolean;
    present: boolean;
    line: line_t;
  end;

var
  -- get engine and network
  sent_bytes: array[transfer_t] of bytes_t;
  excess_sent: array[transfer_t] of boolean;

  -- request table
  slot: array[transfer_t] of slot_state_t;
  response: fragment_t;
  response_valid: boolean;
  retire_pending: array[transfer_t] of boolean;

  -- channels into the bank
  open_fifo: array[0..CHANNEL_DEPTH-1] of transfer_t;
  open_count: 0..CHANNEL_DEPTH;
  fragment_fifo: array[0..CHANNEL_DEPTH-1] of fragment_t;
  fragment_count: 0..CHANNEL_DEPTH;

  -- bank
  way: array[way_t] of way_entry_t;
  lru: way_t;
  miss: array[0..MISS_DEPTH-1] of fragment_t;
  miss_count: 0..MISS_DEPTH;
  fill_state: array[transfer_t] of fill_state_t;
  buffer_free: 0..BUFFER_CREDITS;
  buffer_reserved: 0..BUFFER_CREDITS;
  cpl_free: 0..CPL_CREDITS;

  -- spill/fill buffer and context memory
  spill_fifo: array[0..BUFFER_CREDITS-1] of spill_message_t;
  spill_count: 0..BUFFER_CREDITS;
  memory: array[transfer_t] of stored_line_t;
  answer: array[transfer_t] of answer_t;
  fill_fifo: array[0..FILL_DEPTH-1] of fill_message_t;
  fill_count: 0..FILL_DEPTH;
  stray_fill_sent: boolean;

  -- completion merger
  cpl_fifo: array[0..CPL_CREDITS-1] of completion_t;
  cpl_count: 0..CPL_CREDITS;

  -- observers
  opened: array[transfer_t] of boolean;
  completed: array[transfer_t] of boolean;
  accepted: array[transfer_t] of boolean;
  applied_bytes: array[transfer_t] of bytes_t;
  applied_count: array[transfer_t] of count_t;


function initial_line(): line_t;
var
  line: line_t;
begin
  line.remaining := LENGTH;
  line.outstanding := FRAGMENT_COUNT;
  return line;
end;

function line_correct(t: transfer_t; line: line_t): boolean;
begin
  return line.remaining = LENGTH - applied_bytes[t]
       & line.outstanding = FRAGMENT_COUNT - applied_count[t];
end;

function live(t: transfer_t): boolean;
begin
  return opened[t] & !completed[t];
end;

function lookup(t: transfer_t): 0..WAYS;
begin
  for w: way_t do
    if way[w].valid & way[w].tag = t then
      return w;
    endif;
  endfor;
  return WAYS;
end;

function queued(t: transfer_t): boolean;
begin
  for i: 0..MISS_DEPTH-1 do
    if i < miss_count & miss[i].transfer = t then
      return true;
    endif;
  endfor;
  return false;
end;

-- a line is locked while its own fragments wait in the miss queue
function locked(w: way_t): boolean;
begin
  return way[w].valid & queued(way[w].tag);
end;

-- the way an install takes, or WAYS when every way is locked
function install_way(): 0..WAYS;
begin
  for w: way_t do
    if !way[w].valid then
      return w;
    endif;
  endfor;
  if !locked(lru) then
    return lru;
  endif;
  for w: way_t do
    if !locked(w) then
      return w;
    endif;
  endfor;
  return WAYS;
end;

-- a fill that must install waits until a way unlocks
function fill_install_blocked(): boolean;
begin
  return fill_fifo[0].present & fill_state[fill_fifo[0].transfer] = FILL_SENT
       & install_way() = WAYS;
end;

function replay_ready(): boolean;
begin
  for i: 0..MISS_DEPTH-1 do
    if i < miss_count & fill_state[miss[i].transfer] = FILL_REPLAY then
      return true;
    endif;
  endfor;
  return false;
end;

function copies(t: transfer_t): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for w: way_t do
    if way[w].valid & way[w].tag = t then
      n := n + 1;
    endif;
  endfor;
  if memory[t].held then
    n := n + 1;
  endif;
  for i: 0..BUFFER_CREDITS-1 do
    if i < spill_count & spill_fifo[i].kind = KIND_SPILL & spill_fifo[i].transfer = t then
      n := n + 1;
    endif;
  endfor;
  if answer[t].pending & answer[t].present then
    n := n + 1;
  endif;
  for i: 0..FILL_DEPTH-1 do
    if i < fill_count & fill_fifo[i].present & fill_fifo[i].transfer = t then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure make_mru(w: way_t);
begin
  if w = 0 then
    lru := 1;
  else
    lru := 0;
  endif;
end;

procedure remove_miss(index: 0..MISS_DEPTH-1);
begin
  for i: 0..MISS_DEPTH-2 do
    if i >= index & i + 1 < miss_count then
      miss[i] := miss[i + 1];
    endif;
  endfor;
  miss_count := miss_count - 1;
  undefine miss[miss_count];
end;

procedure push_spill(kind: spill_kind_t; t: transfer_t);
begin
  assert spill_count < BUFFER_CREDITS "spill/fill buffer overflow";
  spill_fifo[spill_count].kind := kind;
  spill_fifo[spill_count].transfer := t;
  undefine spill_fifo[spill_count].line;
  spill_count := spill_count + 1;
end;

procedure evict(w: way_t);
begin
  push_spill(KIND_SPILL, way[w].tag);
  spill_fifo[spill_count - 1].line := way[w].line;
  way[w].valid := false;
  undefine way[w].tag;
  undefine way[w].line;
end;

procedure install(w: way_t; t: transfer_t; line: line_t);
begin
  way[w].valid := true;
  way[w].tag := t;
  way[w].line := line;
  make_mru(w);
end;

-- apply one fragment to a cached line
procedure apply(w: way_t; f: fragment_t);
var
  t: transfer_t;
begin
  t := f.transfer;
  assert opened[t] "fragment applied before its open";
  assert !completed[t] "fragment applied after the completion";
  assert f.bytes <= way[w].line.remaining "underflow in a well-formed stream";
  way[w].line.remaining := way[w].line.remaining - f.bytes;
  way[w].line.outstanding := way[w].line.outstanding - 1;
  applied_bytes[t] := applied_bytes[t] + f.bytes;
  applied_count[t] := applied_count[t] + 1;
  make_mru(w);
  if way[w].line.remaining = 0 then
    assert cpl_count < CPL_CREDITS "completion without a reserved entry";
    cpl_fifo[cpl_count].transfer := t;
    cpl_fifo[cpl_count].outstanding := way[w].line.outstanding;
    cpl_count := cpl_count + 1;
    cpl_free := cpl_free - 1;
    completed[t] := true;
    way[w].valid := false;
    undefine way[w].tag;
    undefine way[w].line;
  endif;
end;


startstate "reset"
begin
  for t: transfer_t do
    sent_bytes[t] := 0;
    excess_sent[t] := false;
    slot[t] := SLOT_IDLE;
    retire_pending[t] := false;
    fill_state[t] := FILL_NONE;
    memory[t].held := false;
    undefine memory[t].line;
    answer[t].pending := false;
    undefine answer[t].present;
    undefine answer[t].line;
    opened[t] := false;
    completed[t] := false;
    accepted[t] := false;
    applied_bytes[t] := 0;
    applied_count[t] := 0;
  endfor;
  undefine response;
  response_valid := false;
  undefine open_fifo;
  open_count := 0;
  undefine fragment_fifo;
  fragment_count := 0;
  for w: way_t do
    way[w].valid := false;
    undefine way[w].tag;
    undefine way[w].line;
  endfor;
  lru := 0;
  undefine miss;
  miss_count := 0;
  buffer_free := BUFFER_CREDITS;
  buffer_reserved := 0;
  cpl_free := CPL_CREDITS;
  undefine spill_fifo;
  spill_count := 0;
  undefine fill_fifo;
  fill_count := 0;
  stray_fill_sent := false;
  undefine cpl_fifo;
  cpl_count := 0;
end;


-- get engine and network

ruleset t: transfer_t do
  rule "request"
    slot[t] = SLOT_IDLE
  ==>
  begin
    slot[t] := SLOT_STORED;
  end;
end;

ruleset t: transfer_t; bytes: size_t do
  rule "fragment"
    slot[t] != SLOT_IDLE & !response_valid & sent_bytes[t] + bytes <= LENGTH
  ==>
  begin
    response.transfer := t;
    response.bytes := bytes;
    response_valid := true;
    sent_bytes[t] := sent_bytes[t] + bytes;
  end;
end;

-- one byte too many, after the last byte of the transfer was accepted
ruleset t: transfer_t do
  rule "excess fragment"
    sent_bytes[t] = LENGTH & !excess_sent[t] & !response_valid
  ==>
  begin
    response.transfer := t;
    response.bytes := 1;
    response_valid := true;
    excess_sent[t] := true;
  end;
end;


-- request table

ruleset t: transfer_t do
  rule "send open"
    slot[t] = SLOT_STORED & open_count < CHANNEL_DEPTH
  ==>
  begin
    open_fifo[open_count] := t;
    open_count := open_count + 1;
    slot[t] := SLOT_OPENED;
  end;
end;

-- a fragment of a stored but unopened slot is held here
rule "forward fragment"
  response_valid & slot[response.transfer] = SLOT_OPENED & fragment_count < CHANNEL_DEPTH
==>
begin
  fragment_fifo[fragment_count] := response;
  fragment_count := fragment_count + 1;
  response_valid := false;
  undefine response;
end;

rule "drop stale fragment"
  response_valid & slot[response.transfer] = SLOT_FREE
==>
begin
  cover "stale fragment dropped" true;
  response_valid := false;
  undefine response;
end;

ruleset t: transfer_t do
  rule "retire"
    retire_pending[t]
  ==>
  begin
    assert slot[t] = SLOT_OPENED "retire of a slot that is not outstanding";
    slot[t] := SLOT_FREE;
    retire_pending[t] := false;
  end;
end;


-- bank

rule "replay"
  replay_ready() & cpl_free > 0
==>
var
  index: 0..MISS_DEPTH;
  f: fragment_t;
  w: 0..WAYS;
begin
  index := MISS_DEPTH;
  for i: 0..MISS_DEPTH-1 do
    if index = MISS_DEPTH & i < miss_count & fill_state[miss[i].transfer] = FILL_REPLAY then
      index := i;
    endif;
  endfor;
  f := miss[index];
  remove_miss(index);
  w := lookup(f.transfer);
  if w < WAYS then
    apply(w, f);
  else
    -- drop a replay that misses, since only the completion of its own
    -- transfer can free a line that has queued replays
    assert completed[f.transfer] "replay missed a live line";
    cover "replay after its line completed" true;
  endif;
  if !queued(f.transfer) then
    fill_state[f.transfer] := FILL_NONE;
  endif;
end;

rule "take open"
  open_count > 0 & !replay_ready() & cpl_free > 0
  & install_way() < WAYS
  & (!way[install_way()].valid | buffer_free > 0)
==>
var
  t: transfer_t;
  w: way_t;
begin
  t := open_fifo[0];
  for i: 0..CHANNEL_DEPTH-2 do
    if i + 1 < open_count then
      open_fifo[i] := open_fifo[i + 1];
    endif;
  endfor;
  open_count := open_count - 1;
  undefine open_fifo[open_count];
  assert !opened[t] "second open for a transfer";
  w := install_way();
  if way[w].valid then
    buffer_free := buffer_free - 1;
    evict(w);
    cover "open evicts a victim" true;
  endif;
  install(w, t, initial_line());
  opened[t] := true;
end;

-- opens go first, and a waiting open stops the fragment stream
rule "take fragment"
  fragment_count > 0 & open_count = 0 & !replay_ready() & cpl_free > 0
  & miss_count < MISS_DEPTH
==>
var
  f: fragment_t;
  w: 0..WAYS;
begin
  f := fragment_fifo[0];
  for i: 0..CHANNEL_DEPTH-2 do
    if i + 1 < fragment_count then
      fragment_fifo[i] := fragment_fifo[i + 1];
    endif;
  endfor;
  fragment_count := fragment_count - 1;
  undefine fragment_fifo[fragment_count];
  assert opened[f.transfer] "fragment reached the bank before its open";
  w := lookup(f.transfer);
  if w < WAYS then
    apply(w, f);
  else
    miss[miss_count] := f;
    miss_count := miss_count + 1;
    if fill_state[f.transfer] = FILL_NONE then
      fill_state[f.transfer] := FILL_WAIT;
    else
      cover "miss joins a pending fill" true;
    endif;
    assert fill_state[f.transfer] != FILL_REPLAY "miss of a line under replay";
  endif;
end;

-- a fill request also reserves the entry for the victim of its install
ruleset t: transfer_t do
  rule "send fill request"
    fill_state[t] = FILL_WAIT & buffer_free >= 2
  ==>
  begin
    buffer_free := buffer_free - 2;
    buffer_reserved := buffer_reserved + 1;
    push_spill(KIND_REQUEST, t);
    fill_state[t] := FILL_SENT;
  end;
end;

rule "take fill"
  fill_count > 0 & !fill_install_blocked()
==>
var
  m: fill_message_t;
  t: transfer_t;
  w: way_t;
begin
  m := fill_fifo[0];
  for j: 0..FILL_DEPTH-2 do
    if j + 1 < fill_count then
      fill_fifo[j] := fill_fifo[j + 1];
    endif;
  endfor;
  fill_count := fill_count - 1;
  undefine fill_fifo[fill_count];
  t := m.transfer;
  if fill_state[t] != FILL_SENT then
    -- no request pending, so the fill is discarded
    assert stray_fill_sent & !m.present "fill without a pending request";
    cover "stray fill discarded" true;
  else
    buffer_reserved := buffer_reserved - 1;
    if m.present then
      assert live(t) "fill of a line that is not live";
      assert lookup(t) = WAYS "fill of a line that is already cached";
      w := install_way();
      if way[w].valid then
        evict(w);
        cover "fill evicts a victim" true;
      else
        buffer_free := buffer_free + 1;
      endif;
      install(w, t, m.line);
      fill_state[t] := FILL_REPLAY;
    else
      -- the queued fragments leave as replays that miss
      assert completed[t] "fill with present = 0 for a live transfer";
      cover "fill with present = 0" true;
      buffer_free := buffer_free + 1;
      fill_state[t] := FILL_REPLAY;
    endif;
  endif;
end;


-- spill/fill buffer, context memory and fill port

rule "memory takes spill port"
  spill_count > 0
==>
var
  m: spill_message_t;
  t: transfer_t;
begin
  m := spill_fifo[0];
  for i: 0..BUFFER_CREDITS-2 do
    if i + 1 < spill_count then
      spill_fifo[i] := spill_fifo[i + 1];
    endif;
  endfor;
  spill_count := spill_count - 1;
  undefine spill_fifo[spill_count];
  buffer_free := buffer_free + 1;
  t := m.transfer;
  if m.kind = KIND_SPILL then
    assert !memory[t].held "spill of a line that memory already holds";
    memory[t].held := true;
    memory[t].line := m.line;
  else
    assert !answer[t].pending "second fill request for one transfer";
    answer[t].pending := true;
    answer[t].present := memory[t].held;
    if memory[t].held then
      answer[t].line := memory[t].line;
    else
      undefine answer[t].line;
    endif;
    memory[t].held := false;
    undefine memory[t].line;
  endif;
end;

ruleset t: transfer_t do
  rule "memory returns fill"
    answer[t].pending & fill_count < FILL_DEPTH
  ==>
  begin
    fill_fifo[fill_count].transfer := t;
    fill_fifo[fill_count].present := answer[t].present;
    if answer[t].present then
      fill_fifo[fill_count].line := answer[t].line;
    else
      undefine fill_fifo[fill_count].line;
    endif;
    fill_count := fill_count + 1;
    answer[t].pending := false;
    undefine answer[t].present;
    undefine answer[t].line;
  end;
end;

-- one fill that no request asked for, as after a core reset
ruleset t: transfer_t do
  rule "stray fill"
    !stray_fill_sent & completed[t] & fill_count < FILL_DEPTH
  ==>
  begin
    fill_fifo[fill_count].transfer := t;
    fill_fifo[fill_count].present := false;
    undefine fill_fifo[fill_count].line;
    fill_count := fill_count + 1;
    stray_fill_sent := true;
  end;
end;


-- completion port

rule "completion port"
  cpl_count > 0
==>
var
  c: completion_t;
begin
  c := cpl_fifo[0];
  for i: 0..CPL_CREDITS-2 do
    if i + 1 < cpl_count then
      cpl_fifo[i] := cpl_fifo[i + 1];
    endif;
  endfor;
  cpl_count := cpl_count - 1;
  undefine cpl_fifo[cpl_count];
  cpl_free := cpl_free + 1;
  assert !accepted[c.transfer] "second completion for a transfer";
  assert applied_bytes[c.transfer] = LENGTH "completion before the last byte";
  assert c.outstanding = FRAGMENT_COUNT - applied_count[c.transfer] "wrong fragment count in the completion";
  accepted[c.transfer] := true;
  retire_pending[c.transfer] := true;
end;


-- ownership and data

invariant "one copy of every live line"
  forall t: transfer_t do
    live(t) -> copies(t) = 1
  endforall;

invariant "no copy of other lines"
  forall t: transfer_t do
    !live(t) -> copies(t) = 0
  endforall;

invariant "cached lines are correct"
  forall w: way_t do
    way[w].valid -> line_correct(way[w].tag, way[w].line)
  endforall;

invariant "stored lines are correct"
  forall t: transfer_t do
    (memory[t].held -> line_correct(t, memory[t].line))
    & (answer[t].pending & answer[t].present -> line_correct(t, answer[t].line))
  endforall;

invariant "lines in flight are correct"
  (forall i: 0..BUFFER_CREDITS-1 do
    i < spill_count & spill_fifo[i].kind = KIND_SPILL
      -> line_correct(spill_fifo[i].transfer, spill_fifo[i].line)
  endforall)
  & (forall i: 0..FILL_DEPTH-1 do
    i < fill_count & fill_fifo[i].present
      -> line_correct(fill_fifo[i].transfer, fill_fifo[i].line)
  endforall);

invariant "credits are conserved"
  buffer_free + buffer_reserved + spill_count = BUFFER_CREDITS
  & cpl_free + cpl_count = CPL_CREDITS;


-- collisions that must be reached

cover "fragment held behind its open"
  response_valid & slot[response.transfer] = SLOT_STORED;

cover "open waits for a spill credit"
  open_count > 0 & install_way() < WAYS & buffer_free = 0;

cover "fill request waits for credits"
  exists t: transfer_t do fill_state[t] = FILL_WAIT endexists & buffer_free < 2;

cover "miss queue full with a fragment waiting"
  miss_count = MISS_DEPTH & fragment_count > 0;

cover "completion port back-pressure"
  cpl_free = 0 & (fragment_count > 0 | replay_ready());


-- progress

liveness "every transfer with all its bytes accepted completes"
  forall t: transfer_t do
    sent_bytes[t] = LENGTH -> accepted[t]
  endforall;

liveness "the bank drains"
  miss_count = 0 & open_count = 0 & fragment_count = 0 & !response_valid
  & spill_count = 0 & fill_count = 0 & cpl_count = 0
  & forall t: transfer_t do
    fill_state[t] = FILL_NONE & !answer[t].pending
  endforall;
