const
  SLICES: 2;
  PARTITION: 2;
  WAYS: 2;
  -- every line maps to the one modelled set
  LINES: 3;
  QUEUE: 1;
  READY_ENTRIES: 2;
  CLOSED_ENTRIES: 2;
  WALKERS: 2;
  PIPE: 2;
  STATUSES: 2;
  SLOTS: 4;

type
  slice_t: scalarset(SLICES);
  index_t: scalarset(PARTITION);
  way_t: scalarset(WAYS);
  line_t: scalarset(LINES);
  status_t: scalarset(STATUSES);
  count_t: 0..SLOTS;

  slot_t: record
    slice: slice_t;
    index: index_t;
  end;

  entry_t: record
    valid: boolean;
    line: line_t;
    head: slot_t;
    tail: slot_t;
    count: count_t;
  end;

  -- only a head's way is ever read, so members leave it undefined
  slot_entry_t: record
    allocated: boolean;
    line: line_t;
    prev: slot_t;
    way: way_t;
  end;

  op_kind_t: enum { REQUEST, CLOSE };

  op_t: record
    kind: op_kind_t;
    slice: slice_t;
    way: way_t;
    status: status_t;
  end;

  closed_t: record
    tail: slot_t;
    remaining: count_t;
    status: status_t;
  end;

  drained_t: record
    slot: slot_t;
    retry: boolean;
    status: status_t;
  end;

  expect_t: record
    known: boolean;
    retry: boolean;
    status: status_t;
  end;

var
  -- request links
  slice_credit: array[slice_t] of 0..QUEUE;
  ingress_count: array[slice_t] of 0..QUEUE;

  -- allocator
  partition_credit: array[slice_t] of 0..PARTITION;
  ready_credit: 0..READY_ENTRIES;

  -- bank
  pipe: array[0..PIPE+WAYS-1] of op_t;
  pipe_count: 0..PIPE+WAYS;
  entry: array[way_t] of entry_t;
  slot: array[slice_t] of array[index_t] of slot_entry_t;
  ready: array[slice_t] of array[index_t] of boolean;
  in_walk: array[slice_t] of array[index_t] of boolean;
  closed_credit: 0..CLOSED_ENTRIES;
  closed_queue: array[0..CLOSED_ENTRIES-1] of closed_t;
  closed_count: 0..CLOSED_ENTRIES;
  retry_top: slot_t;
  retry_count: count_t;
  batch_slot: slot_t;
  batch_left: count_t;
  drain_buffer: array[0..1] of drained_t;
  drain_count: 0..2;

  -- walker pool
  walker_free: 0..WALKERS;
  selector_credit: 0..WALKERS;
  walking: array[slice_t] of array[index_t] of boolean;

  -- reference
  open: array[line_t] of boolean;
  leader: array[line_t] of slot_t;
  pending: array[slice_t] of array[index_t] of boolean;
  open_member: array[slice_t] of array[index_t] of boolean;
  expect: array[slice_t] of array[index_t] of expect_t;
  resets_left: 0..1;

function open_lines(): count_t;
var n: count_t;
begin
  n := 0;
  for l: line_t do
    if open[l] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function pipe_requests(): count_t;
var n: count_t;
begin
  n := 0;
  for i: 0..PIPE+WAYS-1 do
    if i < pipe_count then
      if pipe[i].kind = REQUEST then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure reset_all();
begin
  for s: slice_t do
    slice_credit[s] := QUEUE;
    ingress_count[s] := 0;
    partition_credit[s] := PARTITION;
  endfor;
  ready_credit := READY_ENTRIES;

  undefine pipe;
  pipe_count := 0;
  for w: way_t do
    entry[w].valid := false;
    undefine entry[w].line;
    undefine entry[w].head;
    undefine entry[w].tail;
    undefine entry[w].count;
  endfor;
  for s: slice_t do
    for i: index_t do
      slot[s][i].allocated := false;
      undefine slot[s][i].line;
      undefine slot[s][i].prev;
      undefine slot[s][i].way;
      ready[s][i] := false;
      in_walk[s][i] := false;
      walking[s][i] := false;
      pending[s][i] := false;
      open_member[s][i] := false;
      expect[s][i].known := false;
      undefine expect[s][i].retry;
      undefine expect[s][i].status;
    endfor;
  endfor;
  closed_credit := CLOSED_ENTRIES;
  undefine closed_queue;
  closed_count := 0;
  undefine retry_top;
  retry_count := 0;
  undefine batch_slot;
  batch_left := 0;
  undefine drain_buffer;
  drain_count := 0;

  walker_free := WALKERS;
  selector_credit := 0;

  for l: line_t do
    open[l] := false;
    undefine leader[l];
  endfor;
end;

-- completion to a slice and release of its slot
procedure deliver(x: slot_t; retry: boolean; status: status_t);
begin
  assert pending[x.slice][x.index] "completion for a slot that holds no request";
  assert expect[x.slice][x.index].known "member completed before its group was closed";
  assert expect[x.slice][x.index].retry = retry "retried request completed by a walk, or the reverse";
  if !retry then
    assert expect[x.slice][x.index].status = status "completion carries another group's status";
  endif;
  pending[x.slice][x.index] := false;
  expect[x.slice][x.index].known := false;
  undefine expect[x.slice][x.index].retry;
  undefine expect[x.slice][x.index].status;

  assert slot[x.slice][x.index].allocated "slot freed twice";
  slot[x.slice][x.index].allocated := false;
  undefine slot[x.slice][x.index].line;
  undefine slot[x.slice][x.index].prev;
  undefine slot[x.slice][x.index].way;
  partition_credit[x.slice] := partition_credit[x.slice] + 1;

  -- a link to a freed slot must never be followed, so it is dropped here
  for s: slice_t do
    for i: index_t do
      if !isundefined(slot[s][i].prev.slice) then
        if slot[s][i].prev = x then
          undefine slot[s][i].prev;
        endif;
      endif;
    endfor;
  endfor;
  for w: way_t do
    if !isundefined(entry[w].head.slice) then
      if entry[w].head = x then
        undefine entry[w].head;
      endif;
    endif;
    if !isundefined(entry[w].tail.slice) then
      if entry[w].tail = x then
        undefine entry[w].tail;
      endif;
    endif;
  endfor;
end;

procedure update_request(s: slice_t; i: index_t; l: line_t; new_way: way_t);
var x: slot_t;
var hit: boolean;
var hit_way: way_t;
begin
  assert !slot[s][i].allocated "partition credit granted without a free slot";
  x.slice := s;
  x.index := i;

  hit := false;
  for w: way_t do
    if entry[w].valid & entry[w].line = l then
      hit := true;
      hit_way := w;
    endif;
  endfor;

  pending[s][i] := true;
  slot[s][i].allocated := true;
  slot[s][i].line := l;

  if hit then
    assert open[l] "request joined a group that is not open";
    if !isundefined(entry[hit_way].tail.slice) then
      slot[s][i].prev := entry[hit_way].tail;
    endif;
    entry[hit_way].tail := x;
    entry[hit_way].count := entry[hit_way].count + 1;
    ready_credit := ready_credit + 1;
    open_member[s][i] := true;

  elsif !entry[new_way].valid then
    assert !open[l] "request created a second group for an open line";
    entry[new_way].valid := true;
    entry[new_way].line := l;
    entry[new_way].head := x;
    entry[new_way].tail := x;
    entry[new_way].count := 1;
    slot[s][i].way := new_way;
    ready[s][i] := true;
    open[l] := true;
    leader[l] := x;
    open_member[s][i] := true;

  else
    assert !open[l] & open_lines() = WAYS "request retried while its line could group";
    if retry_count > 0 then
      slot[s][i].prev := retry_top;
    endif;
    retry_top := x;
    retry_count := retry_count + 1;
    ready_credit := ready_credit + 1;
    expect[s][i].known := true;
    expect[s][i].retry := true;
  endif;
end;

procedure update_close(w: way_t; status: status_t);
var l: line_t;
var tail: slot_t;
var count: count_t;
var members: count_t;
begin
  assert entry[w].valid "close of an empty way";
  l := entry[w].line;
  count := entry[w].count;
  if count > 1 then
    tail := entry[w].tail;
  endif;
  entry[w].valid := false;
  undefine entry[w].line;
  undefine entry[w].head;
  undefine entry[w].tail;
  undefine entry[w].count;

  assert open[l] "close of a group that is not open";
  members := 0;
  for s: slice_t do
    for i: index_t do
      if open_member[s][i] & slot[s][i].line = l then
        open_member[s][i] := false;
        expect[s][i].known := true;
        expect[s][i].retry := false;
        expect[s][i].status := status;
        members := members + 1;
      endif;
    endfor;
  endfor;
  assert members + 1 = count "group count differs from its members";
  open[l] := false;

  if count > 1 then
    assert closed_count < CLOSED_ENTRIES "closed-group queue overflow";
    closed_queue[closed_count].tail := tail;
    closed_queue[closed_count].remaining := count - 1;
    closed_queue[closed_count].status := status;
    closed_count := closed_count + 1;
  else
    closed_credit := closed_credit + 1;
  endif;
end;

procedure pop_pipe();
begin
  for i: 0..PIPE+WAYS-1 do
    if i + 1 < pipe_count then
      pipe[i] := pipe[i + 1];
    endif;
  endfor;
  undefine pipe[pipe_count - 1];
  pipe_count := pipe_count - 1;
end;

function credits_conserved(): boolean;
var requests: array[slice_t] of count_t;
var slots: array[slice_t] of count_t;
var closes: count_t;
var ready_groups: count_t;
var walk_heads: count_t;
var walks: count_t;
begin
  closes := 0;
  ready_groups := 0;
  walk_heads := 0;
  walks := 0;
  for s: slice_t do
    requests[s] := 0;
    slots[s] := 0;
  endfor;

  for i: 0..PIPE+WAYS-1 do
    if i < pipe_count then
      if pipe[i].kind = REQUEST then
        requests[pipe[i].slice] := requests[pipe[i].slice] + 1;
      else
        closes := closes + 1;
      endif;
    endif;
  endfor;
  for s: slice_t do
    for i: index_t do
      if slot[s][i].allocated then
        slots[s] := slots[s] + 1;
      endif;
      if ready[s][i] then
        ready_groups := ready_groups + 1;
      endif;
      if in_walk[s][i] then
        walk_heads := walk_heads + 1;
      endif;
      if walking[s][i] then
        walks := walks + 1;
      endif;
    endfor;
  endfor;

  for s: slice_t do
    if slice_credit[s] + ingress_count[s] != QUEUE then
      return false;
    endif;
    if partition_credit[s] + requests[s] + slots[s] != PARTITION then
      return false;
    endif;
  endfor;
  return ready_credit + pipe_requests() + ready_groups = READY_ENTRIES
       & closed_credit + walk_heads + closes + closed_count = CLOSED_ENTRIES
       & walker_free + selector_credit + walks = WALKERS;
end;

function slots_owned_once(): boolean;
var owned: 0..SLOTS+WAYS+CLOSED_ENTRIES;
var allocated: count_t;
begin
  owned := retry_count + batch_left + drain_count;
  for w: way_t do
    if entry[w].valid then
      owned := owned + entry[w].count;
    endif;
  endfor;
  for i: 0..PIPE+WAYS-1 do
    if i < pipe_count then
      if pipe[i].kind = CLOSE then
        owned := owned - 1;
      endif;
    endif;
  endfor;
  for i: 0..CLOSED_ENTRIES-1 do
    if i < closed_count then
      owned := owned + closed_queue[i].remaining;
    endif;
  endfor;

  allocated := 0;
  for s: slice_t do
    for i: index_t do
      if slot[s][i].allocated then
        allocated := allocated + 1;
      endif;
      if slot[s][i].allocated != pending[s][i] then
        return false;
      endif;
    endfor;
  endfor;
  return owned = allocated;
end;

startstate "power-up"
begin
  reset_all();
  resets_left := 1;
end;

-- slices, credit links and capture
ruleset s: slice_t do

  rule "slice sends request"
    slice_credit[s] > 0
  ==>
  begin
    slice_credit[s] := slice_credit[s] - 1;
    assert ingress_count[s] < QUEUE "request arrived at a full ingress queue";
    ingress_count[s] := ingress_count[s] + 1;
  end;

  rule "capture"
    ingress_count[s] > 0 & partition_credit[s] > 0 & ready_credit > 0 & pipe_requests() < PIPE
  ==>
  begin
    pipe[pipe_count].kind := REQUEST;
    pipe[pipe_count].slice := s;
    pipe_count := pipe_count + 1;
    ingress_count[s] := ingress_count[s] - 1;

    partition_credit[s] := partition_credit[s] - 1;
    ready_credit := ready_credit - 1;
    assert slice_credit[s] < QUEUE "slice holds more credits than ingress entries";
    slice_credit[s] := slice_credit[s] + 1;
  end;

endruleset;

-- group update at c4
-- nothing looks at the line before the update, so the line is chosen here. The
-- slot and the way of a new group may be any free one.
ruleset l: line_t; i: index_t; w: way_t do
  rule "request update"
    pipe_count > 0 & pipe[0].kind = REQUEST
    & !slot[pipe[0].slice][i].allocated
    & (!entry[w].valid | forall v: way_t do entry[v].valid endforall)
  ==>
  var s: slice_t;
  begin
    s := pipe[0].slice;
    pop_pipe();
    update_request(s, i, l, w);
  end;
endruleset;

rule "close in the reserved slot"
  pipe_count > 0 & pipe[0].kind = CLOSE
==>
var w: way_t;
var status: status_t;
begin
  w := pipe[0].way;
  status := pipe[0].status;
  pop_pipe();
  update_close(w, status);
end;

-- issue from the window
ruleset s: slice_t; i: index_t do
  rule "issue"
    ready[s][i] & selector_credit > 0 & closed_credit > 0
  ==>
  var l: line_t;
  begin
    ready[s][i] := false;
    l := slot[s][i].line;
    assert open[l] & leader[l].slice = s & leader[l].index = i "issued group is not the open group of its line";
    assert !in_walk[s][i] "group issued twice";
    assert !walking[s][i] "walk issued for a head that the walker still holds";
    in_walk[s][i] := true;
    walking[s][i] := true;
    selector_credit := selector_credit - 1;
    closed_credit := closed_credit - 1;
    ready_credit := ready_credit + 1;
  end;
endruleset;

-- walker pool
rule "walker returns credit"
  walker_free > 0
==>
begin
  walker_free := walker_free - 1;
  selector_credit := selector_credit + 1;
end;

-- walker completion, first member and close reservation
ruleset s: slice_t; i: index_t; status: status_t do
  rule "walker completion"
    walking[s][i]
  ==>
  var l: line_t;
  var h: slot_t;
  begin
    walking[s][i] := false;
    walker_free := walker_free + 1;

    if in_walk[s][i] then
      in_walk[s][i] := false;
      h.slice := s;
      h.index := i;
      l := slot[s][i].line;
      assert open[l] & leader[l] = h "walker completion for a group that is not open";
      undefine leader[l];

      pipe[pipe_count].kind := CLOSE;
      pipe[pipe_count].way := slot[s][i].way;
      pipe[pipe_count].status := status;
      pipe_count := pipe_count + 1;

      open_member[s][i] := false;
      expect[s][i].known := true;
      expect[s][i].retry := false;
      expect[s][i].status := status;
      deliver(h, false, status);
    endif;
  end;
endruleset;

-- drain
rule "drain closed group"
  closed_count > 0 & drain_count < 2
==>
var x: slot_t;
begin
  x := closed_queue[0].tail;
  drain_buffer[drain_count].slot := x;
  drain_buffer[drain_count].retry := false;
  drain_buffer[drain_count].status := closed_queue[0].status;
  drain_count := drain_count + 1;

  closed_queue[0].remaining := closed_queue[0].remaining - 1;
  if closed_queue[0].remaining = 0 then
    for i: 0..CLOSED_ENTRIES-1 do
      if i + 1 < closed_count then
        closed_queue[i] := closed_queue[i + 1];
      endif;
    endfor;
    undefine closed_queue[closed_count - 1];
    closed_count := closed_count - 1;
    closed_credit := closed_credit + 1;
  else
    closed_queue[0].tail := slot[x.slice][x.index].prev;
  endif;
end;

-- the batch takes the whole stack, top and count. A RETRY pushed later starts
-- a new stack, and the prev that the bank writes for it is never followed, so
-- it stays undefined here.
rule "retry batch load"
  retry_count > 0 & batch_left = 0
==>
begin
  batch_slot := retry_top;
  batch_left := retry_count;
  undefine retry_top;
  retry_count := 0;
end;

rule "drain retry batch"
  batch_left > 0 & drain_count < 2
==>
var x: slot_t;
begin
  x := batch_slot;
  drain_buffer[drain_count].slot := x;
  drain_buffer[drain_count].retry := true;
  drain_count := drain_count + 1;

  batch_left := batch_left - 1;
  if batch_left > 0 then
    batch_slot := slot[x.slice][x.index].prev;
  else
    undefine batch_slot;
  endif;
end;

rule "crossbar takes drained member"
  drain_count > 0
==>
var member: drained_t;
begin
  member := drain_buffer[0];
  if drain_count = 2 then
    drain_buffer[0] := drain_buffer[1];
  endif;
  undefine drain_buffer[drain_count - 1];
  drain_count := drain_count - 1;
  deliver(member.slot, member.retry, member.status);
end;

-- core reset of the block, the slices and the walker pool together
rule "core reset"
  resets_left > 0
==>
begin
  reset_all();
  resets_left := 0;
end;

invariant "every slot is owned once"
  slots_owned_once();

invariant "credits conserved"
  credits_conserved();

invariant "no line is held by two ways"
  forall v: way_t do forall w: way_t do
    (v != w & entry[v].valid & entry[w].valid) -> entry[v].line != entry[w].line
  endforall endforall;

invariant "group entries match the reference"
  forall l: line_t do
    open[l] = exists w: way_t do entry[w].valid & entry[w].line = l endexists
  endforall;

ruleset s: slice_t; i: index_t do
  liveness "every request completes"
    !pending[s][i];
endruleset;
