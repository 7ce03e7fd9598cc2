const
  SLOTS: 5;
  WAYS: 2;
  SETS: 2;
  LINES: 4;

type
  slot_t: scalarset(SLOTS);
  way_t: 0..WAYS-1;
  set_t: 0..SETS-1;
  line_t: 0..LINES-1;
  count_t: 0..SLOTS;

  word_t: record
    tag: line_t;
    head: slot_t;
    tail: slot_t;
    count: count_t;
  end;

  way_read_t: record
    valid: boolean;
    word: word_t;
  end;

  queue_word_t: record
    line: line_t;
    prev: slot_t;
    way: way_t;
  end;

  op_kind_t: enum { EMPTY, REQUEST, CLOSE };

  op_t: record
    kind: op_kind_t;
    line: line_t;
    slot: slot_t;
    way: way_t;
    head: slot_t;
  end;

  write_t: record
    active: boolean;
    set: set_t;
    way: way_t;
    line: line_t;
    valid: boolean;
    word_written: boolean;
    word: word_t;
  end;

  completion_t: record
    valid: boolean;
    head: slot_t;
    data: queue_word_t;
  end;

  batch_t: record
    active: boolean;
    slot: slot_t;
    left: count_t;
  end;

  landing_t: record
    valid: boolean;
    slot: slot_t;
    more: boolean;
    prev: slot_t;
  end;

var
  -- grouping table: valid bits in flops, words in the two way macros
  valid: array[set_t] of array[way_t] of boolean;
  word: array[set_t] of array[way_t] of word_t;

  -- walk queue: allocated bits in flops, slots in the macro
  allocated: array[slot_t] of boolean;
  queue: array[slot_t] of queue_word_t;
  ready: array[slot_t] of boolean;
  in_walk: array[slot_t] of boolean;

  -- retry stack and the batch taken from it
  retry_top: slot_t;
  retry_count: count_t;
  batch: batch_t;
  landing: landing_t;

  -- request pipeline
  c2: op_t;
  c3: op_t;
  c3_read: array[way_t] of way_read_t;
  last_write: write_t;

  -- completion path
  e2: completion_t;
  e3: completion_t;
  first_member: completion_t;

  -- inputs of the current edge, undefined between edges
  request: boolean;
  request_line: line_t;
  request_slot: slot_t;
  completion: boolean;
  completion_head: slot_t;
  drain_read: boolean;

  -- reference
  open: array[line_t] of boolean;
  leader: array[line_t] of slot_t;
  joined: array[line_t] of count_t;
  member: array[slot_t] of boolean;
  member_line: array[slot_t] of line_t;
  stacked: array[slot_t] of boolean;
  taken: array[slot_t] of boolean;

-- lines 0 to 2 share set 0, line 3 is alone in set 1
function set_of(l: line_t): set_t;
begin
  if l = 3 then
    return 1;
  endif;
  return 0;
end;

function open_in_set(s: set_t): count_t;
var n: count_t;
begin
  n := 0;
  for l: line_t do
    if open[l] & set_of(l) = s then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function count_stacked(): count_t;
var n: count_t;
begin
  n := 0;
  for x: slot_t do
    if stacked[x] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function count_taken(): count_t;
var n: count_t;
begin
  n := 0;
  for x: slot_t do
    if taken[x] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- a chain of length slots from start along prev visits only slots of its own
-- list, each once, and never follows an undefined prev
function chain_holds(start: slot_t; length: count_t; batch_chain: boolean): boolean;
var x: slot_t;
var seen: array[slot_t] of boolean;
begin
  for y: slot_t do
    seen[y] := false;
  endfor;
  x := start;
  for i: 1..SLOTS do
    if i <= length then
      if seen[x] | !(batch_chain ? taken[x] : stacked[x]) then
        return false;
      endif;
      seen[x] := true;
      if i < length then
        if isundefined(queue[x].prev) then
          return false;
        endif;
        x := queue[x].prev;
      endif;
    endif;
  endfor;
  return true;
end;

function stack_holds(): boolean;
begin
  if retry_count = 0 then
    return true;
  endif;
  if isundefined(retry_top) then
    return false;
  endif;
  return chain_holds(retry_top, retry_count, false);
end;

function batch_holds(): boolean;
begin
  if !batch.active then
    return true;
  endif;
  if landing.valid & landing.more then
    if isundefined(landing.prev) then
      return false;
    endif;
    return chain_holds(landing.prev, batch.left, true);
  endif;
  if isundefined(batch.slot) then
    return false;
  endif;
  return chain_holds(batch.slot, batch.left, true);
end;

procedure clear_op(var op: op_t);
begin
  op.kind := EMPTY;
  undefine op.line;
  undefine op.slot;
  undefine op.way;
  undefine op.head;
end;

procedure release(x: slot_t);
begin
  assert allocated[x] "slot freed twice";
  allocated[x] := false;
  undefine queue[x];
end;

-- a way read at the edge at which it is written returns neither the old nor
-- the new word, so its word is left undefined.
procedure read_group_set(s: set_t; w_active: boolean; w_set: set_t; w_way: way_t; w_word: boolean);
begin
  for w: way_t do
    c3_read[w].valid := valid[s][w];
    if w_active & w_word & w_set = s & w_way = w then
      undefine c3_read[w].word;
    elsif !valid[s][w] then
      undefine c3_read[w].word;
    else
      c3_read[w].word := word[s][w];
    endif;
  endfor;
end;

startstate "reset"
begin
  for s: set_t do
    for w: way_t do
      valid[s][w] := false;
      undefine word[s][w];
    endfor;
  endfor;
  for x: slot_t do
    allocated[x] := false;
    undefine queue[x];
    ready[x] := false;
    in_walk[x] := false;
    member[x] := false;
    undefine member_line[x];
    stacked[x] := false;
    taken[x] := false;
  endfor;
  undefine retry_top;
  retry_count := 0;
  batch.active := false;
  undefine batch.slot;
  batch.left := 0;
  landing.valid := false;
  undefine landing.slot;
  landing.more := false;
  undefine landing.prev;

  clear_op(c2);
  clear_op(c3);
  undefine c3_read;
  last_write.active := false;
  undefine last_write.set;
  undefine last_write.way;
  undefine last_write.line;
  undefine last_write.valid;
  undefine last_write.word_written;
  undefine last_write.word;

  e2.valid := false;
  undefine e2.head;
  undefine e2.data;
  e3.valid := false;
  undefine e3.head;
  undefine e3.data;
  first_member.valid := false;
  undefine first_member.head;
  undefine first_member.data;

  for l: line_t do
    open[l] := false;
    undefine leader[l];
    joined[l] := 0;
  endfor;
  undefine request;
  undefine request_line;
  undefine request_slot;
  undefine completion;
  undefine completion_head;
  undefine drain_read;
end;

procedure edge();
var view: array[way_t] of way_read_t;
var s: set_t;
var hit: boolean;
var hit_way: way_t;
var free: boolean;
var free_way: way_t;
var write: write_t;
var queue_write: boolean;
var queue_slot: slot_t;
var queue_data: queue_word_t;
var push: boolean;
var head_read: boolean;
var head_data: queue_word_t;
var follow: boolean;
var batch_read: boolean;
var batch_last: boolean;
var load: boolean;
var read_slot: slot_t;
var read_prev: slot_t;
var read_more: boolean;
var members: count_t;
var x: slot_t;
var y: slot_t;
var new_op: op_t;
begin
  write.active := false;
  queue_write := false;
  undefine queue_data;
  push := false;

  -- c4 compare, with the write of one edge ahead forwarded by set and way
  if c3.kind != EMPTY then
    s := set_of(c3.line);
    for w: way_t do
      view[w] := c3_read[w];
      if last_write.active & last_write.set = s & last_write.way = w then
        view[w].valid := last_write.valid;
        if last_write.word_written then
          view[w].word := last_write.word;
        endif;
      endif;
      if view[w].valid then
        assert !isundefined(view[w].word.tag) "valid way read at the edge it was written";
      endif;
      assert view[w].valid = valid[s][w] "forwarded valid bit differs from the table";
      if view[w].valid then
        assert view[w].word = word[s][w] "forwarded word differs from the table";
      endif;
    endfor;
  endif;

  if c3.kind = REQUEST then
    hit := false;
    free := false;
    for w: way_t do
      if view[w].valid & view[w].word.tag = c3.line then
        hit := true;
        hit_way := w;
      endif;
      if !view[w].valid & !free then
        free := true;
        free_way := w;
      endif;
    endfor;

    queue_write := true;
    queue_slot := c3.slot;
    queue_data.line := c3.line;

    if hit then
      assert open[c3.line] "request joined a line that has no open group";
      assert valid[s][hit_way] & word[s][hit_way].tag = c3.line "join into a way that holds another line";
      write.active := true;
      write.set := s;
      write.way := hit_way;
      write.line := c3.line;
      write.valid := true;
      write.word_written := true;
      write.word := view[hit_way].word;
      write.word.tail := c3.slot;
      write.word.count := view[hit_way].word.count + 1;
      assert write.word.count = joined[c3.line] + 1 "group count lost a member";
      queue_data.prev := view[hit_way].word.tail;
      queue_data.way := hit_way;
      joined[c3.line] := joined[c3.line] + 1;
      member[c3.slot] := true;
      member_line[c3.slot] := c3.line;

    elsif free then
      assert !open[c3.line] "request created a second group for an open line";
      assert open_in_set(s) < WAYS "request created a group in a full set";
      assert !valid[s][free_way] "two lines of one set took the same way";
      write.active := true;
      write.set := s;
      write.way := free_way;
      write.line := c3.line;
      write.valid := true;
      write.word_written := true;
      write.word.tag := c3.line;
      write.word.head := c3.slot;
      write.word.tail := c3.slot;
      write.word.count := 1;
      queue_data.way := free_way;
      ready[c3.slot] := true;
      open[c3.line] := true;
      leader[c3.line] := c3.slot;
      joined[c3.line] := 1;
      member[c3.slot] := true;
      member_line[c3.slot] := c3.line;

    else
      assert !open[c3.line] & open_in_set(s) = WAYS "request retried while its line could group";
      push := true;
    endif;

  elsif c3.kind = CLOSE then
    -- close at e7
    assert view[c3.way].valid "close of an empty way";
    assert view[c3.way].word.tag = c3.line & view[c3.way].word.head = c3.head "close of another line's group";
    write.active := true;
    write.set := s;
    write.way := c3.way;
    write.line := c3.line;
    write.valid := false;
    write.word_written := false;

    assert view[c3.way].word.count = joined[c3.line] "close missed a member";
    members := 0;
    for z: slot_t do
      if member[z] & member_line[z] = c3.line then
        members := members + 1;
      endif;
    endfor;
    assert members + 1 = view[c3.way].word.count "group count differs from its members";

    -- drain from the tail along prev, count - 1 members
    if view[c3.way].word.count > 1 then
      x := view[c3.way].word.tail;
      for i: 1..SLOTS do
        if i < view[c3.way].word.count then
          assert allocated[x] & member[x] & member_line[x] = c3.line "drain reached a slot outside the group";
          member[x] := false;
          undefine member_line[x];
          y := x;
          if i + 1 < view[c3.way].word.count then
            x := queue[y].prev;
          endif;
          release(y);
        endif;
      endfor;
    endif;
    open[c3.line] := false;
    undefine leader[c3.line];
    joined[c3.line] := 0;
  endif;

  -- c3 read of the next operation
  if c2.kind != EMPTY then
    read_group_set(set_of(c2.line), write.active, write.set, write.way, write.word_written);
  else
    undefine c3_read;
  endif;

  -- walk-queue reads see the queue before this edge's write
  head_read := false;
  if e2.valid then
    if in_walk[e2.head] then
      head_read := true;
      if queue_write & queue_slot = e2.head then
        undefine head_data;
      else
        head_data := queue[e2.head];
      endif;
    endif;
  endif;

  -- retry batch read, after the head read
  follow := landing.valid & landing.more;
  if follow then
    assert !isundefined(landing.prev) "retry drain followed an undefined prev";
  endif;
  batch_read := drain_read & batch.active & !e2.valid;
  undefine read_slot;
  undefine read_prev;
  read_more := false;
  if batch_read then
    if follow then
      read_slot := landing.prev;
    else
      read_slot := batch.slot;
    endif;
    assert taken[read_slot] "retry drain read a slot outside its batch";
    taken[read_slot] := false;
    if queue_write & queue_slot = read_slot then
      undefine read_prev;
    elsif !isundefined(queue[read_slot].prev) then
      read_prev := queue[read_slot].prev;
    endif;
    read_more := batch.left != 1;
  endif;
  batch_last := batch_read & batch.left = 1;
  load := (!batch.active | batch_last) & retry_count != 0;

  -- the member read one edge ago is freed here rather than at the crossbar
  -- take, so its slot can be reused as early as possible.
  if landing.valid then
    release(landing.slot);
  endif;

  -- the load takes the whole stack as it stood before this edge. A push at the
  -- load edge starts the new stack. The design writes the old top into its
  -- prev but never follows it, so the model leaves that prev undefined.
  if load then
    for x: slot_t do
      if stacked[x] then
        stacked[x] := false;
        taken[x] := true;
      endif;
    endfor;
    batch.slot := retry_top;
    batch.left := retry_count;
  elsif batch_last then
    undefine batch.slot;
    batch.left := 0;
  else
    if follow then
      batch.slot := landing.prev;
    endif;
    if batch_read then
      batch.left := batch.left - 1;
    endif;
  endif;
  batch.active := load | (batch.active & !batch_last);

  -- retry push
  if load then
    retry_count := 0;
  endif;
  if push then
    if retry_count > 0 then
      queue_data.prev := retry_top;
    endif;
    stacked[c3.slot] := true;
    retry_top := c3.slot;
    retry_count := retry_count + 1;
  elsif retry_count = 0 then
    undefine retry_top;
  endif;

  landing.valid := batch_read;
  landing.more := read_more;
  if batch_read then
    landing.slot := read_slot;
    if isundefined(read_prev) then
      undefine landing.prev;
    else
      landing.prev := read_prev;
    endif;
  else
    undefine landing.slot;
    undefine landing.prev;
  endif;

  -- table writes
  if queue_write then
    queue[queue_slot] := queue_data;
  endif;
  if write.active then
    valid[write.set][write.way] := write.valid;
    if write.word_written then
      word[write.set][write.way] := write.word;
    elsif !write.valid then
      undefine word[write.set][write.way];
    endif;
  endif;
  last_write := write;

  -- c2 takes the close in its reserved slot, or a request
  clear_op(new_op);
  if first_member.valid then
    new_op.kind := CLOSE;
    new_op.line := first_member.data.line;
    new_op.way := first_member.data.way;
    new_op.head := first_member.head;
  elsif request then
    new_op.kind := REQUEST;
    new_op.line := request_line;
    new_op.slot := request_slot;
    allocated[request_slot] := true;
  endif;
  c3 := c2;
  c2 := new_op;

  -- e4 first member, head slot freed
  first_member := e3;
  if e3.valid then
    assert member[e3.head] & open[e3.data.line] & leader[e3.data.line] = e3.head "first member is not its group's head";
    member[e3.head] := false;
    undefine member_line[e3.head];
    release(e3.head);
  endif;

  -- e3 in-walk check and head read
  e3.valid := head_read;
  if head_read then
    in_walk[e2.head] := false;
    e3.head := e2.head;
    e3.data := head_data;
  else
    undefine e3.head;
    undefine e3.data;
  endif;

  -- issue and walker completion of a ready group, at e2
  e2.valid := completion;
  if completion then
    ready[completion_head] := false;
    in_walk[completion_head] := true;
    e2.head := completion_head;
  else
    undefine e2.head;
  endif;

  undefine request;
  undefine request_line;
  undefine request_slot;
  undefine completion;
  undefine completion_head;
  undefine drain_read;
end;

function allocated_slots(): count_t;
var n: count_t;
begin
  n := 0;
  for x: slot_t do
    if allocated[x] then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- the fifth slot is taken only by a request to the line of the full set 0 that
-- neither way holds while two retried requests hold slots, the least that
-- forms a batch of two. Below that, the stack and the batch hold one slot each
-- at most, as with four slots, and line 3 is captured only while no retried
-- request holds a slot. These limits bound the state space.
function may_capture(l: line_t): boolean;
begin
  if allocated_slots() < SLOTS - 1 then
    return retry_count <= 1 & batch.left <= 1
           & (l != 3 | (retry_count = 0 & !batch.active & !landing.valid));
  endif;
  return l != 3 & valid[0][0] & valid[0][1] & word[0][0].tag != l & word[0][1].tag != l
         & count_stacked() + count_taken() + (landing.valid ? 1 : 0) = 2;
end;

-- a drain read changes nothing while no batch can use the port
function drain_possible(drain: boolean): boolean;
begin
  return !drain | (batch.active & !e2.valid);
end;

function owners_hold(): boolean;
var owners: array[slot_t] of 0..6;
begin
  for x: slot_t do
    owners[x] := (member[x] ? 1 : 0) + (stacked[x] ? 1 : 0) + (taken[x] ? 1 : 0);
  endfor;
  if c2.kind = REQUEST then
    owners[c2.slot] := owners[c2.slot] + 1;
  endif;
  if c3.kind = REQUEST then
    owners[c3.slot] := owners[c3.slot] + 1;
  endif;
  if landing.valid then
    owners[landing.slot] := owners[landing.slot] + 1;
  endif;
  for x: slot_t do
    if owners[x] != (allocated[x] ? 1 : 0) then
      return false;
    endif;
  endfor;
  return true;
end;

-- one rule is one rising edge of clk
ruleset drain: boolean do
  rule "edge"
    drain_possible(drain)
  ==>
  begin
    request := false;
    completion := false;
    drain_read := drain;
    edge();
  end;

  -- a request takes any free slot, and never the close's reserved slot
  ruleset l: line_t; x: slot_t do
    rule "edge with request"
      !allocated[x] & !first_member.valid & drain_possible(drain) & may_capture(l)
    ==>
    begin
      request := true;
      request_line := l;
      request_slot := x;
      completion := false;
      drain_read := drain;
      edge();
    end;
  endruleset;

  ruleset h: slot_t do
    rule "edge with walker completion"
      ready[h] & drain_possible(drain)
    ==>
    begin
      request := false;
      completion := true;
      completion_head := h;
      drain_read := drain;
      edge();
    end;

    ruleset l: line_t; x: slot_t do
      rule "edge with request and walker completion"
        ready[h] & !allocated[x] & !first_member.valid & drain_possible(drain) & may_capture(l)
      ==>
      begin
        request := true;
        request_line := l;
        request_slot := x;
        completion := true;
        completion_head := h;
        drain_read := drain;
        edge();
      end;
    endruleset;
  endruleset;
endruleset;

invariant "every allocated slot is owned once and a free slot by none"
  owners_hold();

invariant "retry stack links exactly its stacked slots"
  retry_count = count_stacked() & stack_holds();

invariant "retry batch links exactly its taken slots"
  batch.left = count_taken() & batch_holds();

invariant "no line is held by two ways"
  forall s: set_t do
    (valid[s][0] & valid[s][1]) -> word[s][0].tag != word[s][1].tag
  endforall;

invariant "valid ways match the open groups"
  forall l: line_t do
    open[l] = exists w: way_t do valid[set_of(l)][w] & word[set_of(l)][w].tag = l endexists
  endforall;

ruleset x: slot_t do
  liveness "every slot is freed again"
    !allocated[x];
endruleset;
