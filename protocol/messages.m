-- Check-line message model

const
  LINES: 2;
  SLICE0_WRITTEN_LINES: 1;
  SLICE1_FIRST_LINE: 1;
  HOME: 0;
  PEER: 1;
  LOCKS: 3;
  SLICE0_CREDITS: 2;
  SLICE1_CREDITS: 1;
  HOME_CREDITS: 1;
  FILL_BUFFERS: 1;
  TRACKER_DEPTH: 2;
  WRITE_DEPTH: 1;
  LINE_BUFFERS: 1;
  PORT_DEPTH: 2;
  REQUEST_DEPTH: SLICE0_CREDITS + SLICE1_CREDITS;
  RESPONSE_DEPTH: LINE_BUFFERS + WRITE_DEPTH;
  DATA_DEPTH: LOCKS;

type
  Slice: 0..1;
  Line: 0..LINES-1;
  Value: 0..1;
  Status: enum { STATUS_CLEAN, STATUS_UNCORRECTABLE, STATUS_ERROR };
  Halves: array [Slice] of Value;
  HalfFlags: array [Slice] of boolean;

  TrackerIndex: 0..TRACKER_DEPTH-1;
  WriteIndex: 0..WRITE_DEPTH-1;
  BufferIndex: 0..LINE_BUFFERS-1;
  RequestIndex: 0..REQUEST_DEPTH-1;
  ResponseIndex: 0..RESPONSE_DEPTH-1;
  PortIndex: 0..PORT_DEPTH-1;
  DataIndex: 0..DATA_DEPTH-1;

  -- Slice 0: tracker, write buffer, check-line buffers

  ReadPhase: enum { READ_WAIT, READ_UNCORRECTABLE, READ_ISSUED };
  TrackerEntry: record
    line: Line;
    phase: ReadPhase;
    older_writes: 0..WRITE_DEPTH;
    check: Value;
    status: Status;
    expect: Value;
  end;

  WritePhase: enum { WRITE_HELD, WRITE_SENT, WRITE_ACKED, WRITE_FAILED };
  WriteEntry: record
    line: Line;
    value: Value;
    phase: WritePhase;
    older_reads: 0..TRACKER_DEPTH;
  end;

  BufferPhase: enum { BUFFER_EMPTY, BUFFER_FETCHING, BUFFER_CANCELLED, BUFFER_VALID };
  LineBuffer: record
    phase: BufferPhase;
    line: Line;
    check: Value;
    merged: boolean;
  end;

  ResponseOp: enum { READ_DATA, UPDATE_ACK };
  Response: record
    op: ResponseOp;
    line: Line;
    check: Value;
    status: Status;
  end;

  PortKind: enum { PORT_READ, PORT_FILL };
  PortEntry: record
    kind: PortKind;
    line: Line;
    data: Value;
    check: Halves;
  end;

  -- Slice 1: one read or update in flight

  PeerPhase: enum { PEER_IDLE, PEER_READ, PEER_UPDATE };
  PeerState: record
    phase: PeerPhase;
    line: Line;
  end;

  -- Bank

  RequestOp: enum { OP_READ, OP_UPDATE, OP_TOUCH };
  Request: record
    op: RequestOp;
    source: Slice;
    line: Line;
    value: Value;
    parked: boolean;
  end;

  WayPhase: enum { WAY_INVALID, WAY_VALID, WAY_RESERVED };
  Way: record
    phase: WayPhase;
    line: Line;
    check: Halves;
    dirty: HalfFlags;
  end;

  AccessPhase: enum { ACCESS_NONE, ACCESS_FILL_WAIT, ACCESS_FILL };
  Access: record
    phase: AccessPhase;
    op: RequestOp;
    source: Slice;
    value: Value;
    retried: boolean;
  end;

  VictimPhase: enum { VICTIM_NONE, VICTIM_WAIT, VICTIM_SENT };
  Victim: record
    phase: VictimPhase;
    check: Halves;
    dirty: HalfFlags;
  end;

  -- Home channel

  HomeOp: enum { FILL_REQ, WB_DATA };
  HomeMessage: record
    op: HomeOp;
    line: Line;
    check: Halves;
    dirty: HalfFlags;
  end;

  DataOp: enum { FILL, WB_ACK };
  DataMessage: record
    op: DataOp;
    line: Line;
    check: Halves;
    failed: boolean;
  end;

var
  tracker: array [TrackerIndex] of TrackerEntry;
  reads: 0..TRACKER_DEPTH;
  write_buffer: array [WriteIndex] of WriteEntry;
  writes: 0..WRITE_DEPTH;
  buffers: array [BufferIndex] of LineBuffer;
  responses: array [ResponseIndex] of Response;
  response_count: 0..RESPONSE_DEPTH;
  port: array [PortIndex] of PortEntry;
  port_count: 0..PORT_DEPTH;

  peer: PeerState;
  credits: array [Slice] of 0..SLICE0_CREDITS;

  requests: array [RequestIndex] of Request;
  request_count: 0..REQUEST_DEPTH;
  way: Way;
  access: array [Line] of Access;
  victim: array [Line] of Victim;

  home_credits: 0..HOME_CREDITS;
  home_queue: HomeMessage;
  home_count: 0..HOME_CREDITS;
  fill_reads: 0..FILL_BUFFERS;
  data_queue: array [DataIndex] of DataMessage;
  data_count: 0..DATA_DEPTH;

  dram_data: array [Line] of Value;
  dram_check: array [Line] of Halves;
  applied: array [Slice] of array [Line] of Value;

-- Lock entries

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

function line_locked(c: Line): boolean;
begin
  return access[c].phase != ACCESS_NONE | victim[c].phase != VICTIM_NONE;
end;

function free_locks(): 0..LOCKS;
var n: 0..LOCKS;
begin
  n := LOCKS;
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

function resident(c: Line): boolean;
begin
  return way.phase = WAY_VALID & way.line = c;
end;

-- Request queue

function older_same_line(i: RequestIndex): boolean;
begin
  return exists k: RequestIndex do k < i & requests[k].line = requests[i].line endexists;
end;

function at_queue_head(i: RequestIndex): boolean;
begin
  return !requests[i].parked
       & forall k: RequestIndex do k < i -> requests[k].parked endforall;
end;

-- Park requests to locked lines off the queue head
procedure park_heads();
begin
  for i: RequestIndex do
    if i < request_count then
      if at_queue_head(i) & (line_locked(requests[i].line) | older_same_line(i)) then
        requests[i].parked := true;
      endif;
    endif;
  endfor;
end;

procedure send_request(s: Slice; op: RequestOp; c: Line; value: Value);
begin
  assert credits[s] > 0 "request without credit";
  credits[s] := credits[s] - 1;
  requests[request_count].op := op;
  requests[request_count].source := s;
  requests[request_count].line := c;
  if op = OP_UPDATE then
    requests[request_count].value := value;
  endif;
  requests[request_count].parked := false;
  request_count := request_count + 1;
  park_heads();
end;

procedure remove_request(i: RequestIndex);
begin
  for k: RequestIndex do
    if k >= i & k + 1 < request_count then
      requests[k] := requests[k + 1];
    endif;
  endfor;
  undefine requests[request_count - 1];
  request_count := request_count - 1;
end;

-- Responses to the slices

procedure peer_read_data(c: Line);
begin
  if peer.phase != PEER_READ | peer.line != c then
    error "READ_DATA that slice 1 does not expect";
  endif;
  undefine peer;
  peer.phase := PEER_IDLE;
end;

procedure peer_update_ack(c: Line);
begin
  if peer.phase != PEER_UPDATE | peer.line != c then
    error "UPDATE_ACK that slice 1 does not expect";
  endif;
  undefine peer;
  peer.phase := PEER_IDLE;
end;

procedure send_read_data(s: Slice; c: Line; check: Value; status: Status);
begin
  if s = PEER then
    peer_read_data(c);
  else
    responses[response_count].op := READ_DATA;
    responses[response_count].line := c;
    if status = STATUS_CLEAN then
      responses[response_count].check := check;
    endif;
    responses[response_count].status := status;
    response_count := response_count + 1;
  endif;
end;

procedure send_update_ack(s: Slice; c: Line; status: Status);
begin
  if s = PEER then
    peer_update_ack(c);
  else
    responses[response_count].op := UPDATE_ACK;
    responses[response_count].line := c;
    responses[response_count].status := status;
    response_count := response_count + 1;
  endif;
end;

procedure pop_response();
begin
  for i: ResponseIndex do
    if i + 1 < response_count then
      responses[i] := responses[i + 1];
    endif;
  endfor;
  undefine responses[response_count - 1];
  response_count := response_count - 1;
end;

-- Controller port and home channel queues

procedure pop_port();
begin
  for i: PortIndex do
    if i + 1 < port_count then
      port[i] := port[i + 1];
    endif;
  endfor;
  undefine port[port_count - 1];
  port_count := port_count - 1;
end;

procedure send_data(op: DataOp; c: Line; check: Halves; failed: boolean);
begin
  data_queue[data_count].op := op;
  data_queue[data_count].line := c;
  if op = FILL then
    data_queue[data_count].check := check;
    data_queue[data_count].failed := failed;
  endif;
  data_count := data_count + 1;
end;

procedure pop_data();
begin
  for i: DataIndex do
    if i + 1 < data_count then
      data_queue[i] := data_queue[i + 1];
    endif;
  endfor;
  undefine data_queue[data_count - 1];
  data_count := data_count - 1;
end;

-- Slice 0 queues

procedure pop_tracker();
begin
  for i: TrackerIndex do
    if i + 1 < reads then
      tracker[i] := tracker[i + 1];
    endif;
  endfor;
  undefine tracker[reads - 1];
  reads := reads - 1;
end;

procedure pop_write();
begin
  for i: WriteIndex do
    if i + 1 < writes then
      write_buffer[i] := write_buffer[i + 1];
    endif;
  endfor;
  undefine write_buffer[writes - 1];
  writes := writes - 1;
end;

-- Retire acknowledged writes in acceptance order
procedure retire_writes();
var c: Line;
begin
  while writes > 0
        & (write_buffer[0].phase = WRITE_ACKED | write_buffer[0].phase = WRITE_FAILED) do
    c := write_buffer[0].line;
    if write_buffer[0].phase = WRITE_ACKED then
      dram_data[c] := write_buffer[0].value;
    endif;

    -- Release younger reads of the line
    for r: TrackerIndex do
      if r < reads then
        if tracker[r].line = c & tracker[r].older_writes > 0 then
          tracker[r].older_writes := tracker[r].older_writes - 1;
          tracker[r].expect := dram_data[c];
        endif;
      endif;
    endfor;
    pop_write();
  endwhile;
end;

procedure empty_buffer(b: BufferIndex);
begin
  undefine buffers[b];
  buffers[b].phase := BUFFER_EMPTY;
end;

-- Bank access to a resident line

procedure complete_access(op: RequestOp; s: Slice; c: Line; value: Value);
begin
  assert resident(c) "access to a line that is not resident";
  switch op
  case OP_READ:
    assert way.check[s] = applied[s][c] "bank holds other than the last applied update";
    send_read_data(s, c, way.check[s], STATUS_CLEAN);
  case OP_UPDATE:
    way.check[s] := value;
    way.dirty[s] := true;
    applied[s][c] := value;
    send_update_ack(s, c, STATUS_CLEAN);
  case OP_TOUCH:
  endswitch;
end;

function queued_requests(s: Slice): 0..REQUEST_DEPTH;
var n: 0..REQUEST_DEPTH;
begin
  n := 0;
  for i: RequestIndex do
    if i < request_count then
      if requests[i].source = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Data is abstracted to one marked write at a time: value 1 is the marked write and
-- 0 stands for every other write. A new write may be marked only when no copy of the
-- last marked one is left, so that any two writes that a bug confuses can differ.
function mark_present(): boolean;
begin
  return (exists i: TrackerIndex do i < reads
            & (tracker[i].expect = 1 | (!isundefined(tracker[i].check) & tracker[i].check = 1)) endexists)
       | (exists i: WriteIndex do i < writes & write_buffer[i].value = 1 endexists)
       | (exists b: BufferIndex do !isundefined(buffers[b].check) & buffers[b].check = 1 endexists)
       | (exists i: ResponseIndex do i < response_count
            & !isundefined(responses[i].check) & responses[i].check = 1 endexists)
       | (exists i: PortIndex do i < port_count
            & (port[i].kind = PORT_READ -> port[i].data = 1)
            & (port[i].kind = PORT_FILL -> exists h: Slice do port[i].check[h] = 1 endexists) endexists)
       | (exists i: RequestIndex do i < request_count
            & requests[i].op = OP_UPDATE & requests[i].value = 1 endexists)
       | (way.phase = WAY_VALID & exists h: Slice do way.check[h] = 1 endexists)
       | (exists c: Line do
            (access[c].phase != ACCESS_NONE & access[c].op = OP_UPDATE & access[c].value = 1)
            | (victim[c].phase != VICTIM_NONE & exists h: Slice do victim[c].check[h] = 1 endexists)
            | dram_data[c] = 1
            | (exists h: Slice do dram_check[c][h] = 1 | applied[h][c] = 1 endexists)
          endexists)
       | (home_count > 0 & home_queue.op = WB_DATA & exists h: Slice do home_queue.check[h] = 1 endexists)
       | (exists i: DataIndex do i < data_count
            & data_queue[i].op = FILL & exists h: Slice do data_queue[i].check[h] = 1 endexists endexists);
end;

function quiescent(): boolean;
begin
  return reads = 0 & writes = 0 & response_count = 0 & port_count = 0
       & peer.phase = PEER_IDLE
       & request_count = 0 & data_count = 0 & home_count = 0 & fill_reads = 0
       & (forall c: Line do !line_locked(c) endforall)
       & (forall b: BufferIndex do
            buffers[b].phase != BUFFER_FETCHING & buffers[b].phase != BUFFER_CANCELLED
          endforall);
end;

startstate "reset"
begin
  undefine tracker;
  reads := 0;
  undefine write_buffer;
  writes := 0;
  for b: BufferIndex do
    empty_buffer(b);
  endfor;
  undefine responses;
  response_count := 0;
  undefine port;
  port_count := 0;

  undefine peer;
  peer.phase := PEER_IDLE;

  undefine requests;
  request_count := 0;
  undefine way;
  way.phase := WAY_INVALID;
  for c: Line do
    end_access(c);
    end_victim(c);
  endfor;

  home_credits := HOME_CREDITS;
  undefine home_queue;
  home_count := 0;
  fill_reads := 0;
  undefine data_queue;
  data_count := 0;

  credits[HOME] := SLICE0_CREDITS;
  credits[PEER] := SLICE1_CREDITS;
  for s: Slice do
    for c: Line do
      applied[s][c] := 0;
      dram_check[c][s] := 0;
    endfor;
  endfor;
  for c: Line do
    dram_data[c] := 0;
  endfor;
end;

-- Slice 0: NoC intake

ruleset c: Line do
  rule "accept read"
    reads < TRACKER_DEPTH
  ==>
  var n: 0..WRITE_DEPTH;
  begin
    n := 0;
    for w: WriteIndex do
      if w < writes then
        if write_buffer[w].line = c then
          n := n + 1;
        endif;
      endif;
    endfor;
    tracker[reads].line := c;
    tracker[reads].phase := READ_WAIT;
    tracker[reads].older_writes := n;
    tracker[reads].expect := dram_data[c];
    reads := reads + 1;
  end;
endruleset;

ruleset c: 0..SLICE0_WRITTEN_LINES-1; value: Value do
  rule "accept write"
    writes < WRITE_DEPTH & (value = 0 | !mark_present())
  ==>
  var n: 0..TRACKER_DEPTH;
  begin
    n := 0;
    for r: TrackerIndex do
      if r < reads then
        if tracker[r].line = c & tracker[r].phase != READ_ISSUED then
          n := n + 1;
        endif;
      endif;
    endfor;
    write_buffer[writes].line := c;
    write_buffer[writes].value := value;
    write_buffer[writes].phase := WRITE_HELD;
    write_buffer[writes].older_reads := n;
    writes := writes + 1;
  end;
endruleset;

-- Slice 0: check-line buffers

-- The oldest unissued read may take a buffer that only younger reads wait on,
-- because those reads cannot issue before it.
function oldest_waiting_read(c: Line): boolean;
begin
  return exists r: TrackerIndex do
           r < reads & tracker[r].phase = READ_WAIT & tracker[r].line = c
           & forall k: TrackerIndex do k < r -> tracker[k].phase = READ_ISSUED endforall
         endexists;
end;

ruleset c: Line; b: BufferIndex do
  rule "fetch half-line"
    credits[HOME] > 0
    & (forall k: BufferIndex do
         buffers[k].phase = BUFFER_EMPTY | buffers[k].line != c
       endforall)
    & (buffers[b].phase = BUFFER_EMPTY
       | (buffers[b].phase = BUFFER_VALID
          & (oldest_waiting_read(c)
             | forall r: TrackerIndex do
                 r < reads
                 -> !(tracker[r].phase = READ_WAIT & tracker[r].line = buffers[b].line)
               endforall)))
  ==>
  begin
    undefine buffers[b];
    buffers[b].phase := BUFFER_FETCHING;
    buffers[b].line := c;
    buffers[b].merged := false;
    send_request(HOME, OP_READ, c, 0);
  end;
endruleset;

-- Slice 0: read issue and read data

ruleset r: TrackerIndex do
  rule "issue read"
    r < reads
    & (forall k: TrackerIndex do k < r -> tracker[k].phase = READ_ISSUED endforall)
    & (tracker[r].phase = READ_UNCORRECTABLE
       | (tracker[r].phase = READ_WAIT & tracker[r].older_writes = 0
          & exists b: BufferIndex do
              buffers[b].phase = BUFFER_VALID & buffers[b].line = tracker[r].line
            endexists))
    & port_count < PORT_DEPTH
  ==>
  var c: Line;
  begin
    c := tracker[r].line;

    -- Copy check bytes into the tracker
    if tracker[r].phase = READ_WAIT then
      for b: BufferIndex do
        if buffers[b].phase = BUFFER_VALID & buffers[b].line = c then
          tracker[r].check := buffers[b].check;
        endif;
      endfor;
      tracker[r].status := STATUS_CLEAN;
    endif;

    port[port_count].kind := PORT_READ;
    port[port_count].line := c;
    port[port_count].data := dram_data[c];
    port_count := port_count + 1;
    tracker[r].phase := READ_ISSUED;
    for w: WriteIndex do
      if w < writes then
        if write_buffer[w].line = c & write_buffer[w].older_reads > 0 then
          write_buffer[w].older_reads := write_buffer[w].older_reads - 1;
        endif;
      endif;
    endfor;
  end;
endruleset;

rule "return read data"
  port_count > 0 & port[0].kind = PORT_READ
==>
var c: Line;
begin
  c := port[0].line;
  assert reads > 0 & tracker[0].phase = READ_ISSUED & tracker[0].line = c
    "read data out of acceptance order";
  if tracker[0].status = STATUS_CLEAN then
    assert tracker[0].check = port[0].data "check bytes do not match the data read";
    assert port[0].data = tracker[0].expect
      "read returns other than the last acknowledged write";
  endif;
  pop_port();
  pop_tracker();
end;

-- Slice 0: write path

ruleset w: WriteIndex do
  rule "send update"
    w < writes
    & write_buffer[w].phase = WRITE_HELD
    & write_buffer[w].older_reads = 0
    & (forall k: WriteIndex do k < w -> write_buffer[k].phase != WRITE_HELD endforall)
    & credits[HOME] > 0
  ==>
  var c: Line;
  var v: Value;
  begin
    c := write_buffer[w].line;
    v := write_buffer[w].value;
    write_buffer[w].phase := WRITE_SENT;
    send_request(HOME, OP_UPDATE, c, v);

    -- Merge own update into buffers and fetches
    for b: BufferIndex do
      if buffers[b].phase = BUFFER_VALID & buffers[b].line = c then
        buffers[b].check := v;
      elsif buffers[b].phase = BUFFER_FETCHING & buffers[b].line = c then
        buffers[b].check := v;
        buffers[b].merged := true;
      endif;
    endfor;
  end;
endruleset;

-- Slice 0: responses from the bank

rule "receive read data"
  response_count > 0 & responses[0].op = READ_DATA
==>
var c: Line;
var found: boolean;
begin
  c := responses[0].line;
  found := false;
  for b: BufferIndex do
    if !found & buffers[b].phase = BUFFER_CANCELLED & buffers[b].line = c then
      found := true;
      empty_buffer(b);
    elsif !found & buffers[b].phase = BUFFER_FETCHING & buffers[b].line = c then
      found := true;
      if responses[0].status = STATUS_UNCORRECTABLE then
        empty_buffer(b);
        for r: TrackerIndex do
          if r < reads then
            if tracker[r].line = c & tracker[r].phase = READ_WAIT & tracker[r].older_writes = 0 then
              tracker[r].status := STATUS_UNCORRECTABLE;
              tracker[r].phase := READ_UNCORRECTABLE;
            endif;
          endif;
        endfor;
      else
        if !buffers[b].merged then
          buffers[b].check := responses[0].check;
        endif;
        undefine buffers[b].merged;
        buffers[b].phase := BUFFER_VALID;
      endif;
    endif;
  endfor;
  if !found then
    error "READ_DATA without a fetch in flight";
  endif;
  pop_response();
end;

rule "receive update acknowledgement"
  response_count > 0 & responses[0].op = UPDATE_ACK
==>
var c: Line;
var found: boolean;
begin
  c := responses[0].line;
  found := false;
  for w: WriteIndex do
    if w < writes then
      if !found & write_buffer[w].line = c & write_buffer[w].phase = WRITE_SENT then
        found := true;
        if responses[0].status = STATUS_CLEAN then
          write_buffer[w].phase := WRITE_ACKED;
        else
          write_buffer[w].phase := WRITE_FAILED;
        endif;
      endif;
    endif;
  endfor;
  if !found then
    error "UPDATE_ACK without an update in flight";
  endif;

  -- Drop rejected check bytes from buffers and fetches
  if responses[0].status = STATUS_ERROR then
    for b: BufferIndex do
      if buffers[b].phase = BUFFER_VALID & buffers[b].line = c then
        empty_buffer(b);
      elsif buffers[b].phase = BUFFER_FETCHING & buffers[b].line = c then
        buffers[b].phase := BUFFER_CANCELLED;
        undefine buffers[b].check;
        undefine buffers[b].merged;
      endif;
    endfor;
  endif;
  pop_response();
  retire_writes();
end;

-- Slice 1: bank traffic for its own half

ruleset c: SLICE1_FIRST_LINE..LINES-1 do
  rule "slice 1 reads"
    peer.phase = PEER_IDLE & credits[PEER] > 0
  ==>
  begin
    peer.phase := PEER_READ;
    peer.line := c;
    send_request(PEER, OP_READ, c, 0);
  end;
endruleset;

ruleset c: 0..SLICE1_FIRST_LINE-1 do
  rule "slice 1 touches"
    credits[PEER] > 0
  ==>
  begin
    send_request(PEER, OP_TOUCH, c, 0);
  end;
endruleset;

ruleset c: SLICE1_FIRST_LINE..LINES-1; value: Value do
  rule "slice 1 updates"
    peer.phase = PEER_IDLE & credits[PEER] > 0 & (value = 0 | !mark_present())
  ==>
  begin
    peer.phase := PEER_UPDATE;
    peer.line := c;
    send_request(PEER, OP_UPDATE, c, value);
  end;
endruleset;

-- Home agent and controller port of slice 0

rule "home takes fill request"
  home_count > 0 & home_queue.op = FILL_REQ
  & fill_reads < FILL_BUFFERS & port_count < PORT_DEPTH
==>
begin
  port[port_count].kind := PORT_FILL;
  port[port_count].line := home_queue.line;
  port[port_count].check := dram_check[home_queue.line];
  port_count := port_count + 1;
  fill_reads := fill_reads + 1;
  undefine home_queue;
  home_count := 0;
  home_credits := home_credits + 1;
end;

rule "home writes back"
  home_count > 0 & home_queue.op = WB_DATA
==>
var c: Line;
begin
  c := home_queue.line;
  for h: Slice do
    if home_queue.dirty[h] then
      dram_check[c][h] := home_queue.check[h];
    else
      assert home_queue.check[h] = dram_check[c][h] "clean half differs from memory";
    endif;
  endfor;
  send_data(WB_ACK, c, home_queue.check, false);
  undefine home_queue;
  home_count := 0;
  home_credits := home_credits + 1;
end;

ruleset failed: boolean do
  rule "home returns fill"
    port_count > 0 & port[0].kind = PORT_FILL
  ==>
  begin
    send_data(FILL, port[0].line, port[0].check, failed);
    fill_reads := fill_reads - 1;
    pop_port();
  end;
endruleset;

-- Bank: lookup and grant

ruleset i: RequestIndex do
  rule "grant request"
    i < request_count
    & (requests[i].parked | at_queue_head(i))
    & !line_locked(requests[i].line)
    & !older_same_line(i)
    & free_locks() >= 2
    & (resident(requests[i].line) | way.phase != WAY_RESERVED)
  ==>
  var c: Line;
  var s: Slice;
  begin
    c := requests[i].line;
    s := requests[i].source;
    if resident(c) then
      if requests[i].op = OP_UPDATE then
        complete_access(OP_UPDATE, s, c, requests[i].value);
      else
        complete_access(requests[i].op, s, c, 0);
      endif;
    else
      -- Take the access entry
      access[c].phase := ACCESS_FILL_WAIT;
      access[c].op := requests[i].op;
      access[c].source := s;
      if requests[i].op = OP_UPDATE then
        access[c].value := requests[i].value;
      endif;
      access[c].retried := false;

      -- Evict the victim at once
      if way.phase = WAY_VALID then
        assert !line_locked(way.line) "victim line holds a lock entry";
        if exists h: Slice do way.dirty[h] endexists then
          victim[way.line].phase := VICTIM_WAIT;
          victim[way.line].check := way.check;
          victim[way.line].dirty := way.dirty;
        endif;
      endif;
      undefine way;
      way.phase := WAY_RESERVED;
      way.line := c;
    endif;
    credits[s] := credits[s] + 1;
    remove_request(i);
    park_heads();
  end;
endruleset;

-- Bank: messages to the home agent

ruleset c: Line do
  rule "send fill request"
    home_credits > 0 & access[c].phase = ACCESS_FILL_WAIT
  ==>
  begin
    home_queue.op := FILL_REQ;
    home_queue.line := c;
    home_count := 1;
    home_credits := home_credits - 1;
    access[c].phase := ACCESS_FILL;
  end;

  rule "send writeback"
    home_credits > 0 & victim[c].phase = VICTIM_WAIT
  ==>
  begin
    home_queue.op := WB_DATA;
    home_queue.line := c;
    home_queue.check := victim[c].check;
    home_queue.dirty := victim[c].dirty;
    home_count := 1;
    home_credits := home_credits - 1;
    victim[c].phase := VICTIM_SENT;
  end;
endruleset;

-- Bank: fills and writeback acknowledgements

rule "receive fill or writeback acknowledgement"
  data_count > 0
==>
var c: Line;
begin
  c := data_queue[0].line;
  switch data_queue[0].op
  case FILL:
    if access[c].phase != ACCESS_FILL then
      error "FILL without a fill in flight";
    endif;
    assert way.phase = WAY_RESERVED & way.line = c "fill for a way that is not reserved";
    if data_queue[0].failed & !access[c].retried then
      access[c].retried := true;
      access[c].phase := ACCESS_FILL_WAIT;
    elsif data_queue[0].failed then
      undefine way;
      way.phase := WAY_INVALID;
      switch access[c].op
      case OP_READ:
        send_read_data(access[c].source, c, 0, STATUS_UNCORRECTABLE);
      case OP_UPDATE:
        send_update_ack(access[c].source, c, STATUS_ERROR);
      case OP_TOUCH:
      endswitch;
      end_access(c);
    else
      for h: Slice do
        assert data_queue[0].check[h] = applied[h][c] "fill returns stale check bytes";
      endfor;
      way.phase := WAY_VALID;
      way.check := data_queue[0].check;
      for h: Slice do
        way.dirty[h] := false;
      endfor;
      if access[c].op = OP_UPDATE then
        complete_access(OP_UPDATE, access[c].source, c, access[c].value);
      else
        complete_access(access[c].op, access[c].source, c, 0);
      endif;
      end_access(c);
    endif;

  case WB_ACK:
    if victim[c].phase != VICTIM_SENT then
      error "WB_ACK without a writeback in flight";
    endif;
    end_victim(c);
  endswitch;
  pop_data();
end;

-- Properties

invariant "request credits balance"
  forall s: Slice do
    credits[s] + queued_requests(s) = (s = HOME ? SLICE0_CREDITS : SLICE1_CREDITS)
  endforall;

invariant "evicted line not resident"
  forall c: Line do
    victim[c].phase != VICTIM_NONE -> !(way.phase != WAY_INVALID & way.line = c)
  endforall;

liveness "traffic drains" quiescent();
