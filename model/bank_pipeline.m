const
  -- every transfer hashes to one bank and one set
  TRANSFERS: 3;
  WAYS: 2;
  MISS_DEPTH: 2;
  BUFFER_CREDITS: 2;
  CPL_CREDITS: 4;
  INPUT_DEPTH: 2;
  FILL_DEPTH: 2;
  LENGTH: 2;
  FRAGMENT_COUNT: 3;

type
  transfer_t: scalarset(TRANSFERS);
  way_t: 0..WAYS-1;
  way_or_none_t: 0..WAYS;
  bytes_t: 0..LENGTH;
  count_t: 0..FRAGMENT_COUNT;
  size_t: 1..LENGTH;

  line_t: record
    remaining: bytes_t;
    outstanding: count_t;
  end;

  kind_t: enum { CMD_FRAGMENT, CMD_REPLAY, CMD_OPEN, CMD_FILL };
  fill_state_t: enum { FILL_NONE, FILL_WAIT, FILL_SENT, FILL_REPLAY };
  spill_kind_t: enum { KIND_SPILL, KIND_REQUEST };

  fragment_t: record
    transfer: transfer_t;
    bytes: size_t;
  end;

  -- one pipeline register; fields that a stage does not use stay undefined
  command_t: record
    valid: boolean;
    kind: kind_t;
    transfer: transfer_t;
    bytes: size_t;
    reuse: boolean;
    hit: boolean;
    way: way_t;
    victim: boolean;
    victim_tag: transfer_t;
    line: line_t;
    word: line_t;
    write: boolean;
    complete: boolean;
  end;

  tag_register_t: record
    valid: boolean;
    way: way_t;
    tag: transfer_t;
  end;

  write_data_t: record
    valid: boolean;
    way: way_t;
    line: line_t;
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
  -- request table and network
  open_sent: array[transfer_t] of boolean;
  sent_bytes: array[transfer_t] of bytes_t;
  excess_sent: array[transfer_t] of boolean;

  -- input buffers
  open_buffer: array[0..INPUT_DEPTH-1] of transfer_t;
  open_count: 0..INPUT_DEPTH;
  fragment_buffer: array[0..INPUT_DEPTH-1] of fragment_t;
  fragment_count: 0..INPUT_DEPTH;
  fill_buffer: array[0..FILL_DEPTH-1] of fill_message_t;
  fill_count: 0..FILL_DEPTH;

  -- tags, line valid bits, LRU
  tag_sram: array[way_t] of transfer_t;
  tag_write: tag_register_t;
  line_valid: array[way_t] of boolean;
  lru: way_t;

  -- pipeline: tag read (E4), line read (E5), update register (E6)
  tag_stage: command_t;
  read_stage: command_t;
  update: command_t;
  write_data: write_data_t;
  line_sram: array[way_t] of line_t;

  -- miss queue and pending fills
  miss: array[0..MISS_DEPTH-1] of fragment_t;
  miss_count: 0..MISS_DEPTH;
  fill_state: array[transfer_t] of fill_state_t;

  -- credits
  buffer_free: 0..BUFFER_CREDITS;
  buffer_reserved: 0..BUFFER_CREDITS;
  cpl_free: 0..CPL_CREDITS;

  -- top and context memory
  spill_fifo: array[0..BUFFER_CREDITS-1] of spill_message_t;
  spill_count: 0..BUFFER_CREDITS;
  memory: array[transfer_t] of stored_line_t;
  answer: array[transfer_t] of answer_t;
  cpl_fifo: array[0..CPL_CREDITS-1] of completion_t;
  cpl_count: 0..CPL_CREDITS;

  -- observers
  owner: array[way_t] of transfer_t;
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

function is_install(c: command_t): boolean;
begin
  return c.valid & (c.kind = CMD_OPEN | c.kind = CMD_FILL);
end;

-- every install but an open into a free way leaves its tag in the write register
function deferred(c: command_t): boolean;
begin
  return is_install(c) & (c.victim | c.kind = CMD_FILL);
end;

function is_lookup(c: command_t): boolean;
begin
  return c.valid & (c.kind = CMD_FRAGMENT | c.kind = CMD_REPLAY);
end;

-- the tag write register overrides the SRAM word of its way
function effective_tag(w: way_t): transfer_t;
begin
  if tag_write.valid & tag_write.way = w then
    return tag_write.tag;
  endif;
  return tag_sram[w];
end;

function compare(t: transfer_t): way_or_none_t;
begin
  for w: way_t do
    if line_valid[w] & effective_tag(w) = t then
      return w;
    endif;
  endfor;
  return WAYS;
end;

-- the same lookup seen by the observers
function owned_way(t: transfer_t): way_or_none_t;
begin
  for w: way_t do
    if line_valid[w] & owner[w] = t then
      return w;
    endif;
  endfor;
  return WAYS;
end;

-- compare result of the command in the tag stage
function tag_stage_way(): way_or_none_t;
begin
  if is_install(tag_stage) then
    return tag_stage.way;
  endif;
  if is_lookup(tag_stage) then
    if tag_stage.reuse then
      if tag_stage.hit then
        return tag_stage.way;
      endif;
      return WAYS;
    endif;
    return compare(tag_stage.transfer);
  endif;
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

function touches(c: command_t; w: way_t): boolean;
begin
  return c.valid & (is_install(c) | c.hit) & c.way = w;
end;

-- an update in the pipeline or a queued replay locks a line
function locked(w: way_t): boolean;
begin
  return tag_stage_way() = w
       | touches(read_stage, w)
       | touches(update, w)
       | (line_valid[w] & queued(effective_tag(w)));
end;

function install_way(): way_or_none_t;
begin
  for w: way_t do
    if !line_valid[w] then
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

function replay_index(): 0..MISS_DEPTH;
begin
  for i: 0..MISS_DEPTH-1 do
    if i < miss_count & fill_state[miss[i].transfer] = FILL_REPLAY then
      return i;
    endif;
  endfor;
  return MISS_DEPTH;
end;

function fragments_in_flight(): 0..1;
begin
  if tag_stage.valid & tag_stage.kind = CMD_FRAGMENT then
    return 1;
  endif;
  return 0;
end;

function copies(t: transfer_t): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for w: way_t do
    if line_valid[w] & owner[w] = t then
      n := n + 1;
    endif;
  endfor;
  if is_install(tag_stage) & tag_stage.victim & tag_stage.victim_tag = t then
    n := n + 1;
  endif;
  if is_install(read_stage) & read_stage.victim & read_stage.victim_tag = t then
    n := n + 1;
  endif;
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
    if i < fill_count & fill_buffer[i].present & fill_buffer[i].transfer = t then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure clear_command(var c: command_t);
begin
  undefine c;
  c.valid := false;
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

procedure pop_fill();
begin
  for i: 0..FILL_DEPTH-2 do
    if i + 1 < fill_count then
      fill_buffer[i] := fill_buffer[i + 1];
    endif;
  endfor;
  fill_count := fill_count - 1;
  undefine fill_buffer[fill_count];
end;


startstate "reset"
begin
  for t: transfer_t do
    open_sent[t] := false;
    sent_bytes[t] := 0;
    excess_sent[t] := false;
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
  undefine open_buffer;
  open_count := 0;
  undefine fragment_buffer;
  fragment_count := 0;
  undefine fill_buffer;
  fill_count := 0;
  undefine tag_sram;
  undefine tag_write;
  tag_write.valid := false;
  for w: way_t do
    line_valid[w] := false;
  endfor;
  lru := 0;
  clear_command(tag_stage);
  clear_command(read_stage);
  clear_command(update);
  undefine write_data;
  write_data.valid := false;
  undefine line_sram;
  undefine miss;
  miss_count := 0;
  buffer_free := BUFFER_CREDITS;
  buffer_reserved := 0;
  cpl_free := CPL_CREDITS;
  undefine spill_fifo;
  spill_count := 0;
  undefine cpl_fifo;
  cpl_count := 0;
  undefine owner;
end;


-- request table: an open leaves no later than the first fragment of its slot

ruleset t: transfer_t do
  rule "open"
    !open_sent[t] & open_count < INPUT_DEPTH
  ==>
  begin
    open_buffer[open_count] := t;
    open_count := open_count + 1;
    open_sent[t] := true;
  end;
end;

ruleset t: transfer_t; bytes: size_t do
  rule "fragment"
    open_sent[t] & sent_bytes[t] + bytes <= LENGTH & fragment_count < INPUT_DEPTH
  ==>
  begin
    fragment_buffer[fragment_count].transfer := t;
    fragment_buffer[fragment_count].bytes := bytes;
    fragment_count := fragment_count + 1;
    sent_bytes[t] := sent_bytes[t] + bytes;
  end;
end;

-- one byte too many, while the slot is still outstanding
ruleset t: transfer_t do
  rule "excess fragment"
    sent_bytes[t] = LENGTH & !excess_sent[t] & !accepted[t] & fragment_count < INPUT_DEPTH
  ==>
  begin
    fragment_buffer[fragment_count].transfer := t;
    fragment_buffer[fragment_count].bytes := 1;
    fragment_count := fragment_count + 1;
    excess_sent[t] := true;
  end;
end;


-- top, spill port, context memory and completion port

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
    fill_buffer[fill_count].transfer := t;
    fill_buffer[fill_count].present := answer[t].present;
    if answer[t].present then
      fill_buffer[fill_count].line := answer[t].line;
    else
      undefine fill_buffer[fill_count].line;
    endif;
    fill_count := fill_count + 1;
    answer[t].pending := false;
    undefine answer[t].present;
    undefine answer[t].line;
  end;
end;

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
end;


-- bank clock edge

rule "clock"
  true
==>
var
  -- decisions taken from the state before the edge
  stage_way: way_or_none_t;
  next_tag: command_t;
  next_read: command_t;
  next_update: command_t;
  port_used: boolean;
  data: line_t;
  index: 0..MISS_DEPTH;
  w: way_or_none_t;
  t: transfer_t;
  request_index: 0..MISS_DEPTH;
  request_transfer: transfer_t;
  spilled: boolean;
begin
  stage_way := tag_stage_way();
  clear_command(next_tag);
  clear_command(next_read);
  clear_command(next_update);
  port_used := false;
  spilled := false;

  -- fill request candidate, from the queue as it stands
  request_index := MISS_DEPTH;
  for i: 0..MISS_DEPTH-1 do
    if request_index = MISS_DEPTH & i < miss_count & fill_state[miss[i].transfer] = FILL_WAIT then
      request_index := i;
      request_transfer := miss[i].transfer;
    endif;
  endfor;

  -- command selection: replays, then fills, then opens, then fragments
  if cpl_free > 0 then
    index := replay_index();
    w := install_way();
    if index < MISS_DEPTH then
      next_tag.valid := true;
      next_tag.kind := CMD_REPLAY;
      next_tag.transfer := miss[index].transfer;
      next_tag.bytes := miss[index].bytes;
    elsif fill_count > 0 & fill_buffer[0].present & fill_state[fill_buffer[0].transfer] = FILL_SENT
          & w < WAYS then
      next_tag.valid := true;
      next_tag.kind := CMD_FILL;
      next_tag.transfer := fill_buffer[0].transfer;
      next_tag.line := fill_buffer[0].line;
      next_tag.way := w;
      next_tag.victim := line_valid[w];
    elsif open_count > 0 & w < WAYS & (!line_valid[w] | buffer_free > 0)
          & miss_count + fragments_in_flight() < MISS_DEPTH then
      next_tag.valid := true;
      next_tag.kind := CMD_OPEN;
      next_tag.transfer := open_buffer[0];
      next_tag.line := initial_line();
      next_tag.way := w;
      next_tag.victim := line_valid[w];
    elsif open_count = 0 & fragment_count > 0
          & miss_count + fragments_in_flight() < MISS_DEPTH then
      next_tag.valid := true;
      next_tag.kind := CMD_FRAGMENT;
      next_tag.transfer := fragment_buffer[0].transfer;
      next_tag.bytes := fragment_buffer[0].bytes;
      assert opened[next_tag.transfer] "fragment taken before its open";
    endif;

    -- an install that finds the tag write register taken leaves the tag port
    -- idle for one slot, in which the register drains
    if is_install(next_tag)
       & (tag_write.valid | (deferred(next_tag) & deferred(tag_stage))) then
      clear_command(next_tag);
      cover "install waits for the tag write register" true;
    endif;
    if is_lookup(next_tag) then
      -- a fragment of the transfer looked up just before takes that result
      next_tag.reuse := tag_stage.valid & tag_stage.transfer = next_tag.transfer;
      if next_tag.reuse then
        next_tag.hit := stage_way < WAYS;
        if stage_way < WAYS then
          next_tag.way := stage_way;
        endif;
      endif;
      port_used := !next_tag.reuse;
      cover "fragment reuses the lookup before it" next_tag.reuse;
    elsif is_install(next_tag) then
      port_used := true;
    endif;
  endif;

  -- compare in the tag stage
  if is_lookup(tag_stage) then
    next_read := tag_stage;
    if !tag_stage.reuse then
      w := compare(tag_stage.transfer);
      assert w = owned_way(tag_stage.transfer) "tag compare disagrees with the cached lines";
      cover "lookup answered by the tag write register"
        tag_write.valid & line_valid[tag_write.way]
        & (tag_write.tag = tag_stage.transfer | tag_sram[tag_write.way] = tag_stage.transfer);
      next_read.hit := w < WAYS;
      if w < WAYS then
        next_read.way := w;
      endif;
    else
      assert !next_read.hit | completed[next_read.transfer]
             | owner[next_read.way] = next_read.transfer "reused lookup names another line";
    endif;
  elsif is_install(tag_stage) then
    next_read := tag_stage;
    if tag_stage.victim then
      next_read.victim_tag := effective_tag(tag_stage.way);
      assert next_read.victim_tag = tag_stage.victim_tag "victim tag read from the wrong word";
    endif;
  endif;
  if next_read.valid & (is_install(next_read) | next_read.hit) then
    next_read.word := line_sram[next_read.way];
  endif;

  -- forwarding, subtraction and zero test
  if read_stage.valid & (is_install(read_stage) | read_stage.hit) then
    if update.valid & update.write & update.way = read_stage.way then
      data := update.line;
      cover "line taken from the update register" !is_install(read_stage);
    elsif write_data.valid & write_data.way = read_stage.way then
      data := write_data.line;
      cover "line taken from the write-data register" !is_install(read_stage);
    else
      data := read_stage.word;
    endif;
  endif;
  if read_stage.valid then
    next_update := read_stage;
    undefine next_update.word;
    next_update.write := false;
    next_update.complete := false;
    t := read_stage.transfer;
    if is_install(read_stage) then
      if read_stage.victim then
        assert line_correct(read_stage.victim_tag, data) "victim line is stale";
        cover "open evicts a victim" read_stage.kind = CMD_OPEN;
        cover "fill evicts a victim" read_stage.kind = CMD_FILL;
        push_spill(KIND_SPILL, read_stage.victim_tag);
        spill_fifo[spill_count - 1].line := data;
        spilled := true;
      endif;
      assert line_correct(t, read_stage.line) "installed line is stale";
      next_update.write := true;
    elsif read_stage.hit then
      if completed[t] then
        assert data.remaining = 0 "completed line reused with bytes left";
      else
        assert line_correct(t, data) "fragment read a stale line";
      endif;
      if read_stage.bytes <= data.remaining then
        assert !completed[t] "fragment applied after the completion";
        next_update.line.remaining := data.remaining - read_stage.bytes;
        next_update.line.outstanding := data.outstanding - 1;
        next_update.write := true;
        applied_bytes[t] := applied_bytes[t] + read_stage.bytes;
        applied_count[t] := applied_count[t] + 1;
        if next_update.line.remaining = 0 then
          next_update.complete := true;
          completed[t] := true;
          line_valid[read_stage.way] := false;
          undefine owner[read_stage.way];
        endif;
      else
        assert completed[t] "underflow in a well-formed stream";
        cover "excess fragment hits its completed line" true;
      endif;
    endif;
    if !next_update.complete then
      cpl_free := cpl_free + 1;
    endif;
  endif;

  -- line write (E7), write-data register and completion output
  if update.valid & update.write then
    line_sram[update.way] := update.line;
    write_data.valid := true;
    write_data.way := update.way;
    write_data.line := update.line;
  else
    undefine write_data;
    write_data.valid := false;
  endif;
  if update.valid & update.complete then
    assert cpl_count < CPL_CREDITS "completion without a reserved entry";
    cpl_fifo[cpl_count].transfer := update.transfer;
    cpl_fifo[cpl_count].outstanding := update.line.outstanding;
    cpl_count := cpl_count + 1;
  endif;

  -- miss handling at E5
  if is_lookup(tag_stage) then
    t := tag_stage.transfer;
    if next_read.hit then
      make_mru(next_read.way);
    elsif tag_stage.kind = CMD_FRAGMENT then
      assert miss_count < MISS_DEPTH "miss queue overflow";
      miss[miss_count].transfer := t;
      miss[miss_count].bytes := tag_stage.bytes;
      miss_count := miss_count + 1;
      if fill_state[t] = FILL_NONE then
        fill_state[t] := FILL_WAIT;
      else
        cover "miss joins a pending fill" true;
      endif;
      if next_tag.valid & next_tag.kind = CMD_FILL & next_tag.transfer = t then
        cover "install-edge miss" true;
      endif;
      clear_command(next_read);
      cpl_free := cpl_free + 1;
    else
      -- drop a replay that misses, since only the completion of its own
      -- transfer can free a line that has queued replays
      assert completed[t] "replay missed a live line";
      cover "replay after its line completed" true;
      clear_command(next_read);
      cpl_free := cpl_free + 1;
    endif;
  endif;

  -- tag write register: drains in a free port cycle, loads at E5
  if !port_used & tag_write.valid then
    cover "tag write register drains" true;
    tag_sram[tag_write.way] := tag_write.tag;
    undefine tag_write;
    tag_write.valid := false;
  endif;
  if deferred(tag_stage) then
    assert !tag_write.valid "tag write register overwritten";
    tag_write.valid := true;
    tag_write.way := tag_stage.way;
    tag_write.tag := tag_stage.transfer;
  endif;

  -- selected command enters the tag stage (E4)
  if next_tag.valid then
    cpl_free := cpl_free - 1;
    t := next_tag.transfer;
    switch next_tag.kind
    case CMD_REPLAY:
      remove_miss(index);
    case CMD_FILL:
      pop_fill();
      buffer_reserved := buffer_reserved - 1;
      if !next_tag.victim then
        buffer_free := buffer_free + 1;
      endif;
      fill_state[t] := FILL_REPLAY;
    case CMD_OPEN:
      for i: 0..INPUT_DEPTH-2 do
        if i + 1 < open_count then
          open_buffer[i] := open_buffer[i + 1];
        endif;
      endfor;
      open_count := open_count - 1;
      undefine open_buffer[open_count];
      if next_tag.victim then
        buffer_free := buffer_free - 1;
      endif;
      assert !opened[t] "second open for a transfer";
      opened[t] := true;
    case CMD_FRAGMENT:
      for i: 0..INPUT_DEPTH-2 do
        if i + 1 < fragment_count then
          fragment_buffer[i] := fragment_buffer[i + 1];
        endif;
      endfor;
      fragment_count := fragment_count - 1;
      undefine fragment_buffer[fragment_count];
    endswitch;
    if is_install(next_tag) then
      if next_tag.victim then
        next_tag.victim_tag := owner[next_tag.way];
      endif;
      if !deferred(next_tag) then
        tag_sram[next_tag.way] := t;
      endif;
      line_valid[next_tag.way] := true;
      owner[next_tag.way] := t;
      make_mru(next_tag.way);
    endif;
  endif;

  -- fills with present = 0 and unexpected fills do not use the pipeline
  if fill_count > 0 & !(next_tag.valid & next_tag.kind = CMD_FILL) then
    t := fill_buffer[0].transfer;
    if fill_state[t] != FILL_SENT then
      error "fill without a pending request";
    elsif !fill_buffer[0].present then
      assert completed[t] "fill with present = 0 for a live transfer";
      cover "fill with present = 0" true;
      pop_fill();
      buffer_reserved := buffer_reserved - 1;
      buffer_free := buffer_free + 1;
      fill_state[t] := FILL_REPLAY;
    endif;
  endif;

  -- one fill request, in a cycle without a spill
  if request_index < MISS_DEPTH & !spilled & buffer_free >= 2 then
    t := request_transfer;
    buffer_free := buffer_free - 2;
    buffer_reserved := buffer_reserved + 1;
    push_spill(KIND_REQUEST, t);
    fill_state[t] := FILL_SENT;
  endif;

  -- a fill stays pending until its last replay has left
  for u: transfer_t do
    if fill_state[u] = FILL_REPLAY & !queued(u) then
      fill_state[u] := FILL_NONE;
    endif;
  endfor;

  tag_stage := next_tag;
  read_stage := next_read;
  update := next_update;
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

invariant "stored lines are correct"
  forall t: transfer_t do
    (memory[t].held -> line_correct(t, memory[t].line))
    & (answer[t].pending & answer[t].present -> line_correct(t, answer[t].line))
  endforall;

invariant "credits are conserved"
  buffer_free + buffer_reserved + spill_count
    + (is_install(tag_stage) & tag_stage.victim ? 1 : 0)
    + (is_install(read_stage) & read_stage.victim ? 1 : 0)
    = BUFFER_CREDITS
  & cpl_free + cpl_count
    + (tag_stage.valid ? 1 : 0) + (read_stage.valid ? 1 : 0)
    + (update.valid & update.complete ? 1 : 0)
    = CPL_CREDITS;


-- collisions that must be reached

cover "open waits for a way"
  open_count > 0 & install_way() = WAYS;

cover "open waits for a spill credit"
  open_count > 0 & install_way() < WAYS & line_valid[install_way()] & buffer_free = 0;

cover "fill waits for an unlocked way"
  fill_count > 0 & fill_buffer[0].present & install_way() = WAYS;

cover "miss queue admission holds a fragment"
  open_count = 0 & fragment_count > 0 & replay_index() = MISS_DEPTH
  & miss_count + fragments_in_flight() = MISS_DEPTH;

cover "completion port back-pressure"
  cpl_free = 0 & fragment_count > 0;


-- progress

liveness "every transfer with all its bytes sent completes"
  forall t: transfer_t do
    sent_bytes[t] = LENGTH -> accepted[t]
  endforall;

liveness "the bank drains"
  miss_count = 0 & open_count = 0 & fragment_count = 0 & fill_count = 0
  & spill_count = 0 & cpl_count = 0 & !tag_stage.valid & !read_stage.valid
  & !update.valid & !tag_write.valid
  & forall t: transfer_t do
    fill_state[t] = FILL_NONE & !answer[t].pending
  endforall;
