-- Check-cache bank pipeline model

const
  LINES: 3;
  WAYS: 2;
  LOCKS: 4;
  REQ_CREDITS: 1;
  OUTSTANDING: 1;
  INIT_CYCLES: 1;
  QUEUE_DEPTH: 2 * REQ_CREDITS;
  RETURN_DEPTH: 2;

type
  Line: 0..LINES-1;
  WayIndex: 0..WAYS-1;
  Slice: 0..1;
  Value: 0..1;
  Halves: array [Slice] of Value;
  HalfFlags: array [Slice] of boolean;
  QueueIndex: 0..QUEUE_DEPTH-1;
  ReturnIndex: 0..RETURN_DEPTH-1;
  PendingIndex: 0..OUTSTANDING-1;

  RequestOp: enum { OP_READ, OP_UPDATE, OP_TOUCH };
  Request: record
    op: RequestOp;
    source: Slice;
    line: Line;
    value: Value;
    parked: boolean;
  end;

  TagEntry: record
    valid: boolean;
    line: Line;
    dirty: HalfFlags;
  end;
  TagSet: array [WayIndex] of TagEntry;

  -- Pipeline registers

  CompareStage: record
    full: boolean;
    request: Request;
    read: boolean;
    tags: TagSet;
    lru: WayIndex;
  end;

  CompleteStage: record
    full: boolean;
    invalidate: boolean;
    request: Request;
    way: WayIndex;
    check: Halves;
  end;

  -- Lock table, one access and one victim entry at most for each line

  AccessPhase: enum { ACCESS_NONE, ACCESS_PIPELINE, ACCESS_FILL_WAIT, ACCESS_FILL };
  Access: record
    phase: AccessPhase;
    op: RequestOp;
    source: Slice;
    value: Value;
    way: WayIndex;
  end;

  VictimPhase: enum { VICTIM_NONE, VICTIM_WAIT, VICTIM_SENT };
  Victim: record
    phase: VictimPhase;
    check: Halves;
    dirty: HalfFlags;
  end;

  -- Home channel

  HomeOp: enum { FILL_REQ, WB_DATA };
  Writeback: record
    line: Line;
    check: Halves;
    dirty: HalfFlags;
  end;

  ReturnOp: enum { FILL, WB_ACK };
  ReturnMessage: record
    op: ReturnOp;
    line: Line;
    check: Halves;
  end;

  -- Requests a slice waits on, in send order

  Pending: record
    op: RequestOp;
    line: Line;
  end;

  Outcome: enum { OUTCOME_NONE, OUTCOME_HIT, OUTCOME_MISS, OUTCOME_STALL };

var
  init_count: 0..INIT_CYCLES;
  credits: array [Slice] of 0..REQ_CREDITS;
  input: Request;
  input_full: boolean;
  queue: array [QueueIndex] of Request;
  queue_count: 0..QUEUE_DEPTH;

  tags: TagSet;
  lru: WayIndex;
  data: array [WayIndex] of Halves;
  compare: CompareStage;
  complete: CompleteStage;
  access: array [Line] of Access;
  victim: array [Line] of Victim;
  spare_entries: 0..LOCKS;

  fill_busy: boolean;
  fill_line: Line;
  writeback_busy: boolean;
  writeback: Writeback;
  returns: array [ReturnIndex] of ReturnMessage;
  return_count: 0..RETURN_DEPTH;

  pending: array [Slice] of array [PendingIndex] of Pending;
  pending_count: array [Slice] of 0..OUTSTANDING;
  dram: array [Line] of Halves;
  applied: array [Line] of Halves;

-- Lock table

function line_locked(c: Line): boolean;
begin
  return access[c].phase != ACCESS_NONE | victim[c].phase != VICTIM_NONE;
end;

function free_entries(): 0..LOCKS;
var n: 0..LOCKS;
begin
  n := LOCKS - spare_entries;
  for c: Line do
    if access[c].phase != ACCESS_NONE then
      n := n - 1;
    endif;
    if victim[c].phase != VICTIM_NONE then
      n := n - 1;
    endif;
  endfor;
  return n;
end;

function reserved(w: WayIndex): boolean;
begin
  return exists c: Line do
           (access[c].phase = ACCESS_FILL_WAIT | access[c].phase = ACCESS_FILL)
           & access[c].way = w
         endexists;
end;

procedure end_access(c: Line);
begin
  undefine access[c];
  access[c].phase := ACCESS_NONE;
end;

procedure end_victim(c: Line);
begin
  undefine victim[c];
  victim[c].phase := VICTIM_NONE;
end;

-- Request queue

function older_same_line(i: QueueIndex): boolean;
begin
  return exists k: QueueIndex do k < i & queue[k].line = queue[i].line endexists;
end;

procedure remove_request(i: QueueIndex);
begin
  for k: QueueIndex do
    if k >= i & k + 1 < queue_count then
      queue[k] := queue[k + 1];
    endif;
  endfor;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

-- Responses to the slices

procedure respond(s: Slice; op: RequestOp; c: Line);
var found: boolean;
begin
  found := false;
  for i: PendingIndex do
    if !found & i < pending_count[s] then
      if pending[s][i].line = c then
        found := true;
        assert pending[s][i].op = op "response out of request order for the line";
        for k: PendingIndex do
          if k >= i & k + 1 < pending_count[s] then
            pending[s][k] := pending[s][k + 1];
          endif;
        endfor;
        undefine pending[s][pending_count[s] - 1];
        pending_count[s] := pending_count[s] - 1;
      endif;
    endif;
  endfor;
  if !found then
    error "response that the slice does not expect";
  endif;
end;

procedure push_return(op: ReturnOp; c: Line; check: Halves);
begin
  returns[return_count].op := op;
  returns[return_count].line := c;
  if op = FILL then
    returns[return_count].check := check;
  endif;
  return_count := return_count + 1;
end;

procedure pop_return();
begin
  for i: ReturnIndex do
    if i + 1 < return_count then
      returns[i] := returns[i + 1];
    endif;
  endfor;
  undefine returns[return_count - 1];
  return_count := return_count - 1;
end;

-- Data is abstracted to one marked update at a time (value 1), all others carrying 0
function mark_present(): boolean;
begin
  return (input_full & input.op = OP_UPDATE & input.value = 1)
       | (exists i: QueueIndex do i < queue_count
            & queue[i].op = OP_UPDATE & queue[i].value = 1 endexists)
       | (compare.full & compare.request.op = OP_UPDATE & compare.request.value = 1)
       | (complete.full & !complete.invalidate & exists h: Slice do complete.check[h] = 1 endexists)
       | (exists w: WayIndex do tags[w].valid & exists h: Slice do data[w][h] = 1 endexists endexists)
       | (exists c: Line do
            (access[c].phase != ACCESS_NONE & access[c].op = OP_UPDATE & access[c].value = 1)
            | (victim[c].phase != VICTIM_NONE & exists h: Slice do victim[c].check[h] = 1 endexists)
            | (exists h: Slice do dram[c][h] = 1 | applied[c][h] = 1 endexists)
          endexists)
       | (writeback_busy & exists h: Slice do writeback.check[h] = 1 endexists)
       | (exists i: ReturnIndex do i < return_count
            & returns[i].op = FILL & exists h: Slice do returns[i].check[h] = 1 endexists endexists);
end;

-- Touches need no answer, so the model lets only one at a time into the bank
function touch_in_flight(): boolean;
begin
  return (input_full & input.op = OP_TOUCH)
       | (exists i: QueueIndex do i < queue_count & queue[i].op = OP_TOUCH endexists)
       | (compare.full & compare.request.op = OP_TOUCH)
       | (complete.full & !complete.invalidate & complete.request.op = OP_TOUCH)
       | (exists c: Line do access[c].phase != ACCESS_NONE & access[c].op = OP_TOUCH endexists);
end;

function quiescent(): boolean;
begin
  return init_count = INIT_CYCLES & !input_full & queue_count = 0
       & !compare.full & !complete.full & spare_entries = 0
       & (forall c: Line do !line_locked(c) endforall)
       & !fill_busy & !writeback_busy & return_count = 0
       & (forall s: Slice do pending_count[s] = 0 endforall);
end;

-- Reset leaves random tag entries, which the initialization must clear

ruleset garbage0: 0..LINES; garbage1: 0..LINES; dirty: boolean do
startstate "reset"
begin
  init_count := 0;
  for s: Slice do
    credits[s] := 0;
    pending_count[s] := 0;
  endfor;
  undefine pending;
  undefine input;
  input_full := false;
  undefine queue;
  queue_count := 0;

  undefine tags;
  for w: WayIndex do
    if (w = 0 ? garbage0 : garbage1) < LINES then
      tags[w].valid := true;
      tags[w].line := (w = 0 ? garbage0 : garbage1);
      for h: Slice do
        tags[w].dirty[h] := dirty;
      endfor;
    else
      tags[w].valid := false;
    endif;
  endfor;
  lru := 0;
  undefine data;
  undefine compare;
  compare.full := false;
  undefine complete;
  complete.full := false;
  for c: Line do
    end_access(c);
    end_victim(c);
    for h: Slice do
      dram[c][h] := 0;
      applied[c][h] := 0;
    endfor;
  endfor;
  spare_entries := 0;

  fill_busy := false;
  undefine fill_line;
  writeback_busy := false;
  undefine writeback;
  undefine returns;
  return_count := 0;
end;
endruleset;

-- Bank clock

rule "clock"
  true
==>
var
  candidate: 0..QUEUE_DEPTH;
  park: 0..QUEUE_DEPTH;
  head: 0..QUEUE_DEPTH;
  outcome: Outcome;
  way: WayIndex;
  view: TagSet;
  eligible: array [WayIndex] of boolean;
  victim_line: Line;
  victim_dirty: boolean;
  request: Request;
  return_line: Line;
  send_line: Line;
  send_op: HomeOp;
  send_any: boolean;
  start_tags: TagSet;
  start_lru: WayIndex;
  start_data: array [WayIndex] of Halves;
  tag_write: boolean;
begin
  if init_count < INIT_CYCLES then

    -- Write every tag entry invalid, then return the first credits
    for w: WayIndex do
      undefine tags[w];
      tags[w].valid := false;
    endfor;
    init_count := init_count + 1;
    if init_count = INIT_CYCLES then
      for s: Slice do
        credits[s] := REQ_CREDITS;
      endfor;
    endif;

  else
    start_tags := tags;
    start_lru := lru;
    start_data := data;

    -- Tag writes this cycle take the tag SRAM port
    tag_write := (complete.full & (complete.invalidate | complete.request.op = OP_UPDATE))
                 | (return_count > 0 & returns[0].op = FILL);

    -- Pick the request to grant, or the head to park
    candidate := QUEUE_DEPTH;
    park := QUEUE_DEPTH;
    head := QUEUE_DEPTH;
    if free_entries() >= 2 then
      for i: QueueIndex do
        if candidate = QUEUE_DEPTH & i < queue_count then
          if queue[i].parked & !line_locked(queue[i].line) & !older_same_line(i) then
            candidate := i;
          endif;
        endif;
      endfor;
    endif;
    for i: QueueIndex do
      if head = QUEUE_DEPTH & i < queue_count then
        if !queue[i].parked then
          head := i;
        endif;
      endif;
    endfor;
    if candidate = QUEUE_DEPTH & head < QUEUE_DEPTH then
      if line_locked(queue[head].line) | older_same_line(head) then
        park := head;
      elsif free_entries() >= 2 then
        candidate := head;
      endif;
    endif;

    -- Tag compare on the tag entries read in the lookup cycle
    outcome := OUTCOME_NONE;
    if compare.full & !compare.read then
      outcome := OUTCOME_STALL;
    elsif compare.full then
      request := compare.request;
      view := compare.tags;
      outcome := OUTCOME_STALL;
      for w: WayIndex do
        if view[w].valid & view[w].line = request.line & !reserved(w) then
          outcome := OUTCOME_HIT;
          way := w;
        endif;
      endfor;
      if outcome != OUTCOME_HIT then

        -- Never choose a reserved way, a locked line or the line being granted
        for w: WayIndex do
          eligible[w] := !reserved(w)
                         & !(view[w].valid
                             & (line_locked(view[w].line)
                                | (candidate < QUEUE_DEPTH & view[w].line = queue[candidate].line)));
        endfor;
        for w: WayIndex do
          if outcome = OUTCOME_STALL & eligible[w] & !view[w].valid then
            outcome := OUTCOME_MISS;
            way := w;
          endif;
        endfor;
        if outcome = OUTCOME_STALL & eligible[compare.lru] then
          outcome := OUTCOME_MISS;
          way := compare.lru;
        endif;
        for w: WayIndex do
          if outcome = OUTCOME_STALL & eligible[w] then
            outcome := OUTCOME_MISS;
            way := w;
          endif;
        endfor;
      endif;
    endif;

    -- Choose the home message to send this cycle
    send_any := false;
    for c: Line do
      if !send_any & !writeback_busy & victim[c].phase = VICTIM_WAIT then
        send_any := true;
        send_op := WB_DATA;
        send_line := c;
      endif;
    endfor;
    for c: Line do
      if !send_any & !fill_busy & access[c].phase = ACCESS_FILL_WAIT then
        send_any := true;
        send_op := FILL_REQ;
        send_line := c;
      endif;
    endfor;

    -- Complete stage: invalidate a victim, or write merged rows, answer and unlock
    if complete.full & complete.invalidate then
      assert reserved(complete.way) "victim way lost its reservation";
      undefine tags[complete.way];
      tags[complete.way].valid := false;
      undefine data[complete.way];
      undefine complete;
      complete.full := false;
    elsif complete.full then
      alias done: complete.request do
        assert tags[complete.way].valid & tags[complete.way].line = done.line
          "way of a completing access was replaced";
        switch done.op
        case OP_READ:
          assert complete.check[done.source] = applied[done.line][done.source]
            "READ_DATA other than the last acknowledged update";
          respond(done.source, OP_READ, done.line);
        case OP_UPDATE:
          data[complete.way] := complete.check;
          tags[complete.way].dirty[done.source] := true;
          applied[done.line][done.source] := done.value;
          respond(done.source, OP_UPDATE, done.line);
        case OP_TOUCH:
        endswitch;
        end_access(done.line);
      endalias;
      undefine complete;
      complete.full := false;
    endif;

    -- Compare stage outcome
    switch outcome
    case OUTCOME_HIT:
      spare_entries := spare_entries - 1;
      complete.full := true;
      complete.invalidate := false;
      complete.request := request;
      complete.way := way;
      complete.check := start_data[way];
      if request.op = OP_UPDATE then
        complete.check[request.source] := request.value;
      endif;
      lru := 1 - way;
      undefine compare;
      compare.full := false;

    case OUTCOME_MISS:
      spare_entries := spare_entries - 1;
      if view[way].valid then
        victim_line := view[way].line;
        victim_dirty := exists h: Slice do view[way].dirty[h] endexists;
        if victim_dirty then
          victim[victim_line].phase := VICTIM_WAIT;
          victim[victim_line].check := start_data[way];
          victim[victim_line].dirty := view[way].dirty;
        endif;
      endif;
      complete.full := true;
      complete.invalidate := true;
      complete.way := way;
      access[request.line].phase := ACCESS_FILL_WAIT;
      access[request.line].way := way;
      lru := 1 - way;
      undefine compare;
      compare.full := false;

    case OUTCOME_STALL:
      compare.read := !tag_write;
      if tag_write then
        undefine compare.tags;
        undefine compare.lru;
      else
        compare.tags := start_tags;
        compare.lru := start_lru;
      endif;

    case OUTCOME_NONE:
    endswitch;

    -- Lookup and grant, tag read launched
    if candidate < QUEUE_DEPTH & !compare.full & !tag_write then
      assert !older_same_line(candidate) "request granted ahead of an older one to its line";
      request := queue[candidate];
      request.parked := false;
      compare.full := true;
      compare.request := request;
      compare.read := true;
      compare.tags := start_tags;
      compare.lru := start_lru;
      access[request.line].phase := ACCESS_PIPELINE;
      access[request.line].op := request.op;
      access[request.line].source := request.source;
      if request.op = OP_UPDATE then
        access[request.line].value := request.value;
      endif;
      spare_entries := spare_entries + 1;
      credits[request.source] := credits[request.source] + 1;
      remove_request(candidate);
    elsif park < QUEUE_DEPTH then
      queue[park].parked := true;
    endif;

    -- Fills and writeback acknowledgements, one a cycle
    if return_count > 0 then
      return_line := returns[0].line;
      switch returns[0].op
      case FILL:
        if access[return_line].phase != ACCESS_FILL then
          error "FILL without a fill in flight";
        endif;
        alias entry: access[return_line] do
          for h: Slice do
            assert returns[0].check[h] = applied[return_line][h] "fill returns stale check bytes";
          endfor;
          assert !tags[entry.way].valid "reserved way was overwritten";
          data[entry.way] := returns[0].check;
          tags[entry.way].valid := true;
          tags[entry.way].line := return_line;
          for h: Slice do
            tags[entry.way].dirty[h] := false;
          endfor;
          switch entry.op
          case OP_READ:
            respond(entry.source, OP_READ, return_line);
          case OP_UPDATE:
            data[entry.way][entry.source] := entry.value;
            tags[entry.way].dirty[entry.source] := true;
            applied[return_line][entry.source] := entry.value;
            respond(entry.source, OP_UPDATE, return_line);
          case OP_TOUCH:
          endswitch;
          end_access(return_line);
        endalias;
      case WB_ACK:
        if victim[return_line].phase != VICTIM_SENT then
          error "WB_ACK without a writeback in flight";
        endif;
        end_victim(return_line);
      endswitch;
      pop_return();
    endif;

    -- Home message chosen at the start of the cycle
    if send_any & send_op = WB_DATA then
      writeback_busy := true;
      writeback.line := send_line;
      writeback.check := victim[send_line].check;
      writeback.dirty := victim[send_line].dirty;
      victim[send_line].phase := VICTIM_SENT;
    elsif send_any then
      fill_busy := true;
      fill_line := send_line;
      access[send_line].phase := ACCESS_FILL;
    endif;

    -- Bank input register into the request queue
    if input_full then
      queue[queue_count] := input;
      queue_count := queue_count + 1;
      undefine input;
      input_full := false;
    endif;

  endif;
end;

-- Slices

procedure send_request(s: Slice; op: RequestOp; c: Line; value: Value);
begin
  credits[s] := credits[s] - 1;
  input.op := op;
  input.source := s;
  input.line := c;
  if op = OP_UPDATE then
    input.value := value;
  endif;
  input.parked := false;
  input_full := true;
  if op != OP_TOUCH then
    pending[s][pending_count[s]].op := op;
    pending[s][pending_count[s]].line := c;
    pending_count[s] := pending_count[s] + 1;
  endif;
end;

ruleset c: Line do
  rule "slice 0 reads"
    credits[0] > 0 & !input_full & pending_count[0] < OUTSTANDING
  ==>
  begin
    send_request(0, OP_READ, c, 0);
  end;

  rule "slice 1 touches"
    credits[1] > 0 & !input_full & !touch_in_flight()
  ==>
  begin
    send_request(1, OP_TOUCH, c, 0);
  end;
endruleset;

-- Only line 0 carries a marked update, since the lines of the set are interchangeable
ruleset s: Slice; c: Line; value: Value do
  rule "slice updates"
    credits[s] > 0 & !input_full & pending_count[s] < OUTSTANDING
    & (value = 0 | (c = 0 & !mark_present()))
  ==>
  begin
    send_request(s, OP_UPDATE, c, value);
  end;
endruleset;

-- Home agent and its controller

-- The home agent serves fill reads and writebacks on separate controller ports, so a
-- fill read can pass a writeback that it received earlier
rule "controller returns fill"
  fill_busy
==>
begin
  push_return(FILL, fill_line, dram[fill_line]);
  fill_busy := false;
  undefine fill_line;
end;

rule "controller writes back"
  writeback_busy
==>
var c: Line;
begin
  c := writeback.line;
  for h: Slice do
    if writeback.dirty[h] then
      dram[c][h] := writeback.check[h];
    else
      assert writeback.check[h] = dram[c][h] "clean half differs from memory";
    endif;
  endfor;
  push_return(WB_ACK, c, writeback.check);
  writeback_busy := false;
  undefine writeback;
end;

-- Properties

invariant "no acknowledged update lost"
  forall c: Line do
    (exists w: WayIndex do tags[w].valid & tags[w].line = c endexists)
    | victim[c].phase != VICTIM_NONE
    | dram[c] = applied[c]
  endforall;

invariant "resident line holds the last acknowledged update"
  forall w: WayIndex do
    (init_count = INIT_CYCLES & tags[w].valid)
    -> data[w] = applied[tags[w].line]
  endforall;

invariant "one way a line"
  (init_count = INIT_CYCLES & tags[0].valid & tags[1].valid) -> tags[0].line != tags[1].line;

liveness "traffic drains" quiescent();
