-- Haar-TWE shard: wheel operations against the hazard tracker

const
  NODES : 3;
  FINE_SLOTS : 2;
  LISTS : 3;
  OPS : 2;
  CREDITS : 2;

  -- Waiting-insert entries
  WAITING : 2;

  -- Seeded protocol fault, 0 for the design (see README.rst)
  FAULT : 0;

type
  node_t : scalarset(NODES);
  list_t : 0..LISTS-1;
  fine_t : 0..FINE_SLOTS-1;
  op_t : 0..OPS-1;
  owner_t : 0..OPS;
  count_t : 0..OPS;
  credit_t : 0..CREDITS;
  entries_t : 0..NODES;

  -- PARK is a delete admitted without a credit. It moves the flow to the
  -- head of slot T, marked deleted, and the pop of slot T sends its record.
  kind_t : enum { INSERT, REFRESH, DELETE, PARK, POP, CASCADE };
  stage_t : enum { ACQUIRE, WRITE, BUCKET };
  phase_t : enum { DRAIN, CASCADING };
  wait_t : enum { READY, WAITS_OLDER, WAITS_YOUNGER };

  -- A node index or NIL (some = false)
  link_t : record
    some : boolean;
    id : node_t;
  end;

  word_t : record
    live : boolean;
    next : link_t;
    prev : link_t;
    list : list_t;
    residual : fine_t;
    deleted : boolean;
  end;

  -- An insert that found its flow parked: the placement of its admission
  -- and its record. Records are one bit. An insert that takes or updates an
  -- entry gives the complement of the record it replaces, so that a record
  -- carried from the wrong insert shows. Other stored records are false.
  entry_t : record
    valid : boolean;
    list : list_t;
    residual : fine_t;
    data : boolean;
  end;

  -- One admitted operation. Its index in op[] is its age, 0 the oldest.
  op_rec : record
    kind : kind_t;
    stage : stage_t;
    x : node_t;
    p : link_t;
    n : link_t;
    h : link_t;
    old_list : list_t;
    new_list : list_t;
    residual : fine_t;
    unlink : boolean;
    relink : boolean;
    same_list : boolean;
    credit : boolean;
    deleted : boolean;
    reason_ref : boolean;
    wait : boolean;
    complete : boolean;
    data : boolean;
    data_ref : boolean;
    write_x : boolean;
    write_prev : boolean;
    write_next : boolean;
    write_list : boolean;
    write_head : boolean;
  end;

  pop_msg : record
    full : boolean;
    kind : kind_t;
    x : link_t;
  end;

  reply_msg : record
    full : boolean;
    kind : kind_t;
    empty : boolean;
    advance : boolean;
  end;

const
  NONE : OPS;
  COARSE : FINE_SLOTS;

var
  -- node store and bucket store, seen through the tracker
  word : array [node_t] of word_t;
  head : array [list_t] of link_t;
  stored : array [node_t] of boolean;
  stored_record : array [node_t] of boolean;
  entry : array [node_t] of entry_t;

  -- tracker entry owners
  node_owner : array [node_t] of owner_t;
  head_owner : array [list_t] of owner_t;

  -- link engine
  op : array [op_t] of op_rec;
  active : count_t;

  -- popper and wheel time
  wheel_time : fine_t;
  phase : phase_t;
  popper_wait : boolean;
  pop_request : pop_msg;
  pop_reply : reply_msg;

  -- expiry credits and the merge buffer
  credits : credit_t;
  sink : credit_t;

  -- reference lists, records and entries in admission order
  ref_word : array [node_t] of word_t;
  ref_head : array [list_t] of link_t;
  ref_record : array [node_t] of boolean;
  ref_entry : array [node_t] of entry_t;

-- Links

procedure set_nil(var l : link_t);
begin
  undefine l;
  l.some := false;
end;

function link(n : node_t) : link_t;
var l : link_t;
begin
  l.some := true;
  l.id := n;
  return l;
end;

procedure free_word(var w : word_t);
begin
  undefine w;
  w.live := false;
end;

function marked_word(w : word_t) : boolean;
begin
  if w.live then
    return w.deleted;
  end;
  return false;
end;

procedure clear_entry(var t : entry_t);
begin
  undefine t;
  t.valid := false;
end;

function entries_valid() : entries_t;
var count : entries_t;
begin
  count := 0;
  for n : node_t do
    if entry[n].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Helpers

function acquiring() : boolean;
begin
  for o : op_t do
    if o < active then
      if op[o].stage = ACQUIRE then
        return true;
      end;
    end;
  end;
  return false;
end;

function reserved() : credit_t;
var count : credit_t;
begin
  count := 0;
  for o : op_t do
    if o < active then
      if op[o].credit then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- Worst wait of op o so far, given one more entry owner
function wait_on(owner : owner_t; o : op_t; sofar : wait_t) : wait_t;
begin
  if owner = NONE | owner = o | sofar = WAITS_YOUNGER then
    return sofar;
  elsif owner > o then
    return WAITS_YOUNGER;
  else
    return WAITS_OLDER;
  end;
end;

function wait_link(l : link_t; o : op_t; sofar : wait_t) : wait_t;
begin
  if !l.some then
    return sofar;
  end;
  return wait_on(node_owner[l.id], o, sofar);
end;

-- Whether op o, in ACQUIRE, can take every entry it still needs
function acquire_wait(o : op_t) : wait_t;
var result : wait_t;
    x : node_t;
    l : list_t;
begin
  result := READY;
  x := op[o].x;
  if op[o].kind = POP | op[o].kind = CASCADE then
    -- X is read only once owned, so its neighbour is known only then
    result := wait_on(node_owner[x], o, result);
    if result != READY then
      return result;
    end;
    result := wait_link(word[x].next, o, result);
    if op[o].kind = CASCADE | op[o].complete then
      if op[o].kind = CASCADE then
        l := word[x].residual;
      else
        l := op[o].new_list;
      end;
      result := wait_on(head_owner[l], o, result);
      if head_owner[l] = NONE then
        result := wait_link(head[l], o, result);
      end;
    end;
    return result;
  end;
  if op[o].unlink then
    if op[o].p.some then
      result := wait_link(op[o].p, o, result);
    else
      result := wait_on(head_owner[op[o].old_list], o, result);
    end;
    result := wait_link(op[o].n, o, result);
  end;
  if op[o].relink then
    l := op[o].new_list;
    result := wait_on(head_owner[l], o, result);
    if head_owner[l] = NONE | head_owner[l] = o then
      result := wait_link(head[l], o, result);
    end;
  end;
  return result;
end;

-- Reference lists

procedure ref_unlink(x : node_t);
var p : link_t;
    n : link_t;
begin
  p := ref_word[x].prev;
  n := ref_word[x].next;
  if p.some then
    ref_word[p.id].next := n;
  else
    ref_head[ref_word[x].list] := n;
  end;
  if n.some then
    ref_word[n.id].prev := p;
  end;
end;

procedure ref_push(x : node_t; l : list_t; r : fine_t);
var h : link_t;
begin
  h := ref_head[l];
  ref_word[x].live := true;
  ref_word[x].next := h;
  set_nil(ref_word[x].prev);
  ref_word[x].list := l;
  ref_word[x].deleted := false;
  if l = COARSE then
    ref_word[x].residual := r;
  else
    undefine ref_word[x].residual;
  end;
  if h.some then
    ref_word[h.id].prev := link(x);
  end;
  ref_head[l] := link(x);
end;

-- Move x to list l, or only rewrite its word if it is already there
procedure ref_move(x : node_t; l : list_t; r : fine_t);
begin
  if ref_word[x].list != l then
    ref_unlink(x);
    ref_push(x, l, r);
  elsif l = COARSE then
    ref_word[x].residual := r;
  end;
end;

-- Whether an older pop or delete of x has yet to read its record
function record_wanted(o : op_t; x : node_t) : boolean;
begin
  for q : op_t do
    if q < o then
      if (op[q].kind = POP | op[q].kind = DELETE) & op[q].x = x
         & (op[q].write_x | FAULT = 3) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Whether an older insert of x has yet to write its record
function record_due(o : op_t; x : node_t) : boolean;
begin
  for q : op_t do
    if q < o then
      if op[q].kind = INSERT & op[q].x = x & op[q].write_x then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Entry ownership

procedure release_node(o : op_t; n : node_t);
begin
  if node_owner[n] != o then
    error "write to a node entry that the operation does not own";
  end;
  node_owner[n] := NONE;
end;

procedure release_head(o : op_t; l : list_t);
begin
  if head_owner[l] != o then
    error "write to a head entry that the operation does not own";
  end;
  head_owner[l] := NONE;
end;

-- Retire op o and shift the younger operations down one place
procedure finish(o : op_t);
begin
  for n : node_t do
    if node_owner[n] = o then
      error "operation finished while owning a node entry";
    end;
    if node_owner[n] != NONE & node_owner[n] > o then
      node_owner[n] := node_owner[n] - 1;
    end;
  end;
  for l : list_t do
    if head_owner[l] = o then
      error "operation finished while owning a head entry";
    end;
    if head_owner[l] != NONE & head_owner[l] > o then
      head_owner[l] := head_owner[l] - 1;
    end;
  end;
  for j : op_t do
    if j >= o & j + 1 < active then
      op[j] := op[j + 1];
    end;
  end;
  undefine op[active - 1];
  active := active - 1;
end;

procedure clear_writes(o : op_t);
begin
  op[o].write_x := false;
  op[o].write_prev := false;
  op[o].write_next := false;
  op[o].write_list := false;
  op[o].write_head := false;
end;

function writes_left(o : op_t) : boolean;
begin
  return op[o].write_x | op[o].write_prev | op[o].write_next
    | op[o].write_list | op[o].write_head;
end;

-- Bucket read and expiry record, on the reserved credit
procedure read_record(o : op_t; x : node_t);
var sent : boolean;
begin
  if !stored[x] | record_due(o, x) then
    error "expiry record read before the record of an earlier insert was written";
  end;

  -- Fault 10 sends the waiting insert's record instead of the stored one.
  sent := stored_record[x];
  if FAULT = 10 & op[o].complete then
    sent := op[o].data;
  end;
  if sent != op[o].data_ref then
    error "expiry record carries the wrong record";
  end;
  stored[x] := false;
  undefine stored_record[x];
  if sink = CREDITS then
    error "expiry record sent without a credit";
  end;
  sink := sink + 1;
  op[o].credit := false;

  -- A pop gives reason 1 for a flow marked deleted. Fault 7 gives reason 0.
  if op[o].kind = POP then
    if (op[o].deleted & FAULT != 7) != op[o].reason_ref then
      error "expiry record sent with the wrong reason";
    end;
    cover "pop sends the record of a deleted flow" op[o].deleted;
  end;
end;

procedure after_write(o : op_t);
begin
  if !writes_left(o) then
    if FAULT = 3 & (op[o].kind = DELETE | op[o].kind = POP) then
      op[o].stage := BUCKET;
    else
      finish(o);
    end;
  end;
end;

-- Admission of a command
--
-- The command queue is not modelled. A command appears in the step that
-- admits it. Its target list comes from the deadline, which is computed in
-- the admission cycle from the wheel time of that cycle, so it is never the
-- fine slot being drained, nor the coarse slot while it is being cascaded.

procedure admit_command(asked : kind_t; x : node_t; l : list_t; r : fine_t);
var o : op_t;
    w : word_t;
    k : kind_t;
begin
  if ref_entry[x].valid then
    if asked = DELETE then
      error "delete admitted while an insert of its handle waits";
    end;
    error "command of a waiting handle entered the pipe";
  end;
  k := asked;
  o := active;
  active := active + 1;
  undefine op[o];
  op[o].kind := k;
  op[o].x := x;
  op[o].new_list := l;
  if l = COARSE then
    op[o].residual := r;
  end;
  op[o].credit := false;
  op[o].wait := false;
  op[o].complete := false;

  -- A delete reserves a credit if one is free and parks its flow otherwise.
  -- Fault 4 takes no credit and never parks.
  if k = DELETE & FAULT != 4 then
    if credits > 0 then
      credits := credits - 1;
      op[o].credit := true;
    else
      k := PARK;
      op[o].kind := PARK;
      op[o].new_list := wheel_time;
    end;
  end;
  node_owner[x] := o;

  -- reference copy, in which a flow marked deleted counts as free and an
  -- insert of it waits in an entry
  if k = INSERT then
    if !ref_word[x].live then
      ref_push(x, l, r);
      ref_record[x] := false;
    elsif !ref_word[x].deleted then
      ref_move(x, l, r);
      ref_record[x] := false;
    else
      ref_entry[x].valid := true;
      ref_entry[x].list := l;
      if l = COARSE then
        ref_entry[x].residual := r;
      end;
      ref_entry[x].data := !ref_record[x];
    end;
    if ref_entry[x].valid then
      op[o].data := ref_entry[x].data;
    else
      op[o].data := ref_record[x];
    end;
  elsif ref_word[x].live & !marked_word(ref_word[x]) then
    if k = REFRESH then
      ref_move(x, l, r);
    elsif k = DELETE then
      op[o].data_ref := ref_record[x];
      ref_unlink(x);
      free_word(ref_word[x]);
      undefine ref_record[x];
    elsif k = PARK then
      ref_move(x, wheel_time, 0);
      ref_word[x].deleted := true;
    end;
  end;

  -- X is owned from here on, and read
  w := word[x];
  clear_writes(o);
  op[o].write_x := true;
  op[o].unlink := false;
  op[o].relink := false;
  op[o].same_list := false;
  op[o].stage := ACQUIRE;
  if (!w.live | (marked_word(w) & !(FAULT = 8 & k = REFRESH))) & k != INSERT then
    -- A refresh or delete of a free handle is dropped, and so is one of a
    -- handle whose flow is marked deleted. Fault 8 takes that flow as live
    -- for a refresh.
    cover "refresh or delete of a deleted flow dropped" w.live;
    node_owner[x] := NONE;
    if op[o].credit then
      credits := credits + 1;
    end;
    clear_writes(o);
    finish(o);
  elsif k = INSERT & marked_word(w) & FAULT != 6 then
    -- It writes nothing but the entry, which it takes while it still owns X.
    -- Fault 6 takes the flow as live and writes its record.
    op[o].wait := true;
    op[o].stage := WRITE;
  elsif !w.live then
    op[o].relink := true;
  elsif k != DELETE & w.list = op[o].new_list & FAULT != 1 then
    op[o].same_list := true;
    op[o].stage := WRITE;
  else
    op[o].p := w.prev;
    op[o].n := w.next;
    op[o].old_list := w.list;
    op[o].unlink := true;
    op[o].relink := k != DELETE;
  end;
  if k = PARK & w.live & !marked_word(w) then
    cover "delete parks a flow on the slot it is on" op[o].same_list;
  end;
end;

-- A refresh or insert of a handle with a waiting insert updates the entry in
-- its admission step and does not enter the pipe. Fault 12 leaves the record
-- of the entry as it was.
procedure update_entry(k : kind_t; x : node_t; l : list_t; r : fine_t);
begin
  if !ref_entry[x].valid then
    error "entry updated for a handle with no waiting insert";
  end;
  ref_entry[x].list := l;
  entry[x].list := l;
  undefine ref_entry[x].residual;
  undefine entry[x].residual;
  if l = COARSE then
    ref_entry[x].residual := r;
    entry[x].residual := r;
  end;
  if k = INSERT then
    ref_entry[x].data := !ref_entry[x].data;
    if FAULT != 12 then
      entry[x].data := !entry[x].data;
    end;
  end;
  cover "refresh updates a waiting insert" k = REFRESH;
  cover "insert updates a waiting insert" k = INSERT;
end;

-- The command queue is not modelled, so a held command does not hold the
-- commands behind it here. Nothing but commands waits for a command, so this
-- only adds orders.
function may_admit(x : node_t) : boolean;
begin
  return active < OPS & (FAULT = 5 | !acquiring()) & node_owner[x] = NONE;
end;

function target_ok(l : list_t; r : fine_t) : boolean;
begin
  if l = COARSE then
    return phase = DRAIN;
  else
    return l != wheel_time & r = 0;
  end;
end;

-- Whether an insert has read its parked flow and not yet taken its entry
function insert_settling() : boolean;
begin
  for o : op_t do
    if o < active then
      if op[o].wait then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A delete of a handle with a waiting insert waits in the command register
-- for the pop of its flow, and so does an insert of another handle while
-- both entries are taken. While one is taken, an insert also waits for the
-- insert ahead to take its entry. Fault 13 lets the delete through, and
-- fault 14 the insert behind one that takes an entry.
function blocked(k : kind_t; x : node_t) : boolean;
begin
  if k = DELETE then
    return entry[x].valid & FAULT != 13;
  end;
  if k = INSERT then
    if entries_valid() = 1 & insert_settling() & FAULT != 14 then
      return true;
    end;
    return !entry[x].valid & entries_valid() >= WAITING;
  end;
  return false;
end;

procedure insert_or_update(x : node_t; l : list_t; r : fine_t);
begin
  if entry[x].valid then
    update_entry(INSERT, x, l, r);
  else
    admit_command(INSERT, x, l, r);
  end;
end;

-- A waiting insert is placed on the fine slot after T only, which keeps the
-- state count within the budget. Its pop is a pop like the others wherever
-- the flow goes, and a coarse placement changes only the list it joins.
ruleset x : node_t; l : list_t; r : fine_t do
  rule "admit insert"
    may_admit(x) & target_ok(l, r) & !blocked(INSERT, x)
    & ((entry[x].valid | marked_word(word[x])) -> l != COARSE)
  ==>
  begin
    insert_or_update(x, l, r);
  end;
end;

ruleset x : node_t; l : list_t; r : fine_t do
  rule "admit refresh"
    may_admit(x) & target_ok(l, r) & (entry[x].valid -> l != COARSE)
  ==>
  begin
    if entry[x].valid then
      update_entry(REFRESH, x, l, r);
    else
      admit_command(REFRESH, x, l, r);
    end;
  end;
end;

ruleset x : node_t do
  rule "admit delete"
    may_admit(x) & !blocked(DELETE, x)
  ==>
  begin
    admit_command(DELETE, x, 0, 0);
  end;
end;

-- Popper
--
-- The popper keeps one request outstanding and sends the next one when the
-- reply comes, which is in the step that admits its pop or cascade move. A
-- tick is not a state of its own. A void pop is admitted with or without one
-- pending, which is the only moment it matters.

procedure send_request();
begin
  pop_request.full := true;
  if phase = CASCADING then
    pop_request.kind := CASCADE;
  else
    pop_request.kind := POP;
  end;

  -- The design reads the head only after admission. Fault 2 reads it here.
  if FAULT = 2 then
    if phase = CASCADING then
      pop_request.x := head[COARSE];
    else
      pop_request.x := head[wheel_time];
    end;
  end;
  popper_wait := true;
end;

-- Startstate

startstate "reset"
begin
  for n : node_t do
    free_word(word[n]);
    free_word(ref_word[n]);
    stored[n] := false;
    undefine stored_record[n];
    undefine ref_record[n];
    clear_entry(entry[n]);
    clear_entry(ref_entry[n]);
    node_owner[n] := NONE;
  end;
  for l : list_t do
    set_nil(head[l]);
    set_nil(ref_head[l]);
    head_owner[l] := NONE;
  end;
  undefine op;
  active := 0;
  wheel_time := 0;
  phase := DRAIN;
  popper_wait := false;
  undefine pop_request;
  pop_request.full := false;
  undefine pop_reply;
  pop_reply.full := false;
  credits := CREDITS;
  sink := 0;
  send_request();
end;

procedure advance_wheel();
begin
  if head[wheel_time].some | ref_head[wheel_time].some then
    error "wheel time advanced past a slot that is not empty";
  end;
  wheel_time := (wheel_time + 1) % FINE_SLOTS;
  if wheel_time = 0 then
    phase := CASCADING;
  end;
end;

procedure take_reply();
begin
  if !popper_wait then
    error "pop reply without a request";
  end;
  if pop_reply.kind = CASCADE & phase != CASCADING then
    error "pop reply for the wrong phase";
  end;
  if pop_reply.empty & pop_reply.kind = CASCADE then
    phase := DRAIN;
  elsif pop_reply.advance then
    advance_wheel();
  end;
  undefine pop_reply;
  pop_reply.full := false;
  send_request();
end;

rule "popper reply"
  pop_reply.full
==>
begin
  take_reply();
end;

-- Admission of a pop or cascade move, against the head entry of its slot

-- A void pop with a tick pending advances T in its own admission step, so a
-- delete admitted after it parks on the new slot T. Fault 9 takes the reply,
-- and advances T, in a later step.

-- A pop knows its node from the head register of slot T and is compared with
-- the nodes that older operations own, so it owns X from its admission and
-- sees a waiting insert's entry only once the insert has taken it. Fault 15
-- admits the pop against the head entry alone and takes X when it acquires,
-- as the model did before waiting inserts.
function pop_head_free() : boolean;
var h : link_t;
begin
  h := head[wheel_time];
  if h.some then
    return node_owner[h.id] = NONE | FAULT = 15;
  end;
  return true;
end;

ruleset tick : boolean do
  rule "admit pop"
    pop_request.full & active < OPS
    & (tick -> (pop_request.kind = POP & !head[wheel_time].some))
    & (FAULT = 5 | !acquiring())
    & (pop_request.kind = CASCADE | credits > 0 | FAULT = 4)
    & ((pop_request.kind = POP & head_owner[wheel_time] = NONE & pop_head_free())
       | (pop_request.kind = CASCADE & head_owner[COARSE] = NONE))
  ==>
  var o : op_t;
      slot : list_t;
      x : link_t;
      want : link_t;
  begin
    if pop_request.kind = POP then
      slot := wheel_time;
    else
      slot := COARSE;
    end;
    o := active;
    active := active + 1;
    undefine op[o];
    op[o].kind := pop_request.kind;
    op[o].old_list := slot;
    set_nil(op[o].p);
    op[o].credit := false;
    op[o].wait := false;
    op[o].complete := false;
    if pop_request.kind = POP & FAULT != 4 then
      credits := credits - 1;
      op[o].credit := true;
    end;
    head_owner[slot] := o;

    -- reference copy: the pop of a parked flow with a waiting insert sends the
    -- old record and links the flow with the entry's placement and record
    want := ref_head[slot];
    op[o].reason_ref := false;
    if want.some then
      if pop_request.kind = POP then
        op[o].reason_ref := ref_word[want.id].deleted;
        op[o].data_ref := ref_record[want.id];
        ref_unlink(want.id);
        if ref_entry[want.id].valid then
          if ref_entry[want.id].list = COARSE then
            ref_push(want.id, COARSE, ref_entry[want.id].residual);
          else
            ref_push(want.id, ref_entry[want.id].list, 0);
          end;
          ref_record[want.id] := ref_entry[want.id].data;
          clear_entry(ref_entry[want.id]);
        else
          free_word(ref_word[want.id]);
          undefine ref_record[want.id];
        end;
      else
        ref_unlink(want.id);
        ref_push(want.id, ref_word[want.id].residual, 0);
      end;
    end;

    -- the head entry is owned from here on, and read
    if FAULT = 2 then
      x := pop_request.x;
    else
      x := head[slot];
    end;
    if x != want then
      error "pop or cascade move took a node other than the head of its slot at admission";
    end;
    pop_reply.full := true;
    pop_reply.kind := pop_request.kind;
    pop_reply.empty := !x.some;
    pop_reply.advance := false;
    if tick & !x.some then
      if FAULT = 9 then
        pop_reply.advance := true;
      else
        advance_wheel();
      end;
    end;
    undefine pop_request;
    pop_request.full := false;
    if FAULT != 9 then
      take_reply();
    end;

    clear_writes(o);
    if !x.some then
      head_owner[slot] := NONE;
      if op[o].credit then
        credits := credits + 1;
      end;
      finish(o);
    else
      op[o].x := x.id;
      op[o].unlink := true;
      op[o].relink := op[o].kind = CASCADE;
      op[o].same_list := false;
      op[o].write_x := true;
      op[o].write_prev := true;
      op[o].stage := ACQUIRE;
      if op[o].kind = POP & FAULT != 15 then
        node_owner[x.id] := o;
      end;
      if op[o].kind = POP then

        -- The pop takes the waiting insert's entry, which is freed here.
        if entry[x.id].valid then
          op[o].complete := true;
          op[o].relink := true;
          op[o].new_list := entry[x.id].list;
          if entry[x.id].list = COARSE then
            op[o].residual := entry[x.id].residual;
          end;
          op[o].data := entry[x.id].data;
          clear_entry(entry[x.id]);
          cover "pop completes a waiting insert" true;
        end;
        if op[o].complete != (ref_word[x.id].live & !ref_word[x.id].deleted) then
          error "pop and the admission-order copy disagree on a waiting insert";
        end;
      end;
    end;
  end;
end;

-- Link engine: acquisition
--
-- Only the newest operation can be in ACQUIRE, since the next one is
-- admitted only after it owns all its entries. Taking the entries one by
-- one or all at once then reaches the same states, so it is one step here.

ruleset o : op_t do
  rule "acquire"
    o < active & op[o].stage = ACQUIRE & acquire_wait(o) = READY
  ==>
  var x : node_t;
      w : word_t;
  begin
    x := op[o].x;
    if op[o].kind = POP | op[o].kind = CASCADE then
      node_owner[x] := o;
      w := word[x];
      if !w.live | w.prev.some | w.list != op[o].old_list then
        error "head of a slot is not a live first node of that slot";
      end;
      op[o].n := w.next;
      op[o].deleted := w.deleted;
      if op[o].kind = CASCADE then
        op[o].new_list := w.residual;
      end;
      if op[o].complete & !w.deleted then
        error "pop completes a waiting insert but its flow is not parked";
      end;
    elsif op[o].unlink then
      if op[o].p.some then
        node_owner[op[o].p.id] := o;
      else
        head_owner[op[o].old_list] := o;
      end;
      op[o].write_prev := true;
    end;
    if op[o].unlink & op[o].n.some then
      node_owner[op[o].n.id] := o;
      op[o].write_next := true;
    end;
    if op[o].relink then
      head_owner[op[o].new_list] := o;
      op[o].h := head[op[o].new_list];
      op[o].write_list := true;
      if op[o].h.some then
        node_owner[op[o].h.id] := o;
        op[o].write_head := true;
      end;
    end;
    op[o].stage := WRITE;
  end;
end;

-- Link engine: writes, in any order, each releasing its entry

ruleset o : op_t do
  rule "write x"
    o < active & op[o].stage = WRITE & op[o].write_x
  ==>
  var x : node_t;
  begin
    x := op[o].x;
    op[o].write_x := false;
    if op[o].wait then
      -- The entry becomes valid in the step that releases X, so no command
      -- of the handle finds neither.
      if entry[x].valid then
        error "second waiting-insert entry for a handle";
      end;
      if entries_valid() = WAITING then
        error "insert found its flow parked with no entry free";
      end;
      cover "both waiting-insert entries taken" entries_valid() = 1;
      entry[x].valid := true;
      entry[x].list := op[o].new_list;
      undefine entry[x].residual;
      if op[o].new_list = COARSE then
        entry[x].residual := op[o].residual;
      end;
      entry[x].data := op[o].data;
      release_node(o, x);
    elsif op[o].complete then
      -- old record out with reason 1, then the flow linked live with the
      -- entry's record. Fault 11 leaves the old record in the bucket store.
      read_record(o, x);
      stored[x] := true;
      if FAULT = 11 then
        stored_record[x] := op[o].data_ref;
      else
        stored_record[x] := op[o].data;
      end;

      -- X is owned, so the copy has no younger change of the record. Both
      -- go back to false once compared, which keeps the state count down.
      if stored_record[x] != ref_record[x] then
        error "bucket record differs from the admission-order copy";
      end;
      stored_record[x] := false;
      ref_record[x] := false;
      word[x].live := true;
      word[x].next := op[o].h;
      set_nil(word[x].prev);
      word[x].list := op[o].new_list;
      if op[o].new_list = COARSE then
        word[x].residual := op[o].residual;
      else
        undefine word[x].residual;
      end;
      word[x].deleted := false;
      cover "pop links its flow at the head of a list" op[o].h.some;
      release_node(o, x);
    elsif op[o].kind = DELETE | op[o].kind = POP then
      if node_owner[x] != o then
        error "write to a node entry that the operation does not own";
      end;
      free_word(word[x]);

      -- The handle stays owned until its bucket record is read. Fault 3
      -- lets it go here and reads the record after the last link write.
      if FAULT = 3 then
        node_owner[x] := NONE;
      else
        read_record(o, x);
        release_node(o, x);
      end;
    else
      if op[o].same_list then
        if op[o].new_list = COARSE then
          word[x].residual := op[o].residual;
        end;
      else
        word[x].live := true;
        word[x].next := op[o].h;
        set_nil(word[x].prev);
        word[x].list := op[o].new_list;
        if op[o].new_list = COARSE then
          word[x].residual := op[o].residual;
        else
          undefine word[x].residual;
        end;
      end;
      word[x].deleted := op[o].kind = PARK;

      -- A flow marked deleted keeps its place on slot T and its record until
      -- the pop has sent that record.
      if op[o].kind = INSERT then
        if record_wanted(o, x) then
          error "bucket record replaced before an earlier pop or delete read it";
        end;
        if marked_word(ref_word[x]) then
          error "bucket record replaced before a deleted flow sent it";
        end;
        stored[x] := true;
        stored_record[x] := op[o].data;
      elsif op[o].kind = REFRESH then
        if marked_word(ref_word[x]) then
          error "deleted flow moved before it sent its record";
        end;
      end;
      release_node(o, x);
    end;
    after_write(o);
  end;

  rule "write prev"
    o < active & op[o].stage = WRITE & op[o].write_prev
  ==>
  begin
    op[o].write_prev := false;
    if op[o].p.some then
      word[op[o].p.id].next := op[o].n;
      release_node(o, op[o].p.id);
    else
      head[op[o].old_list] := op[o].n;
      release_head(o, op[o].old_list);
    end;
    after_write(o);
  end;

  rule "write next"
    o < active & op[o].stage = WRITE & op[o].write_next
  ==>
  begin
    op[o].write_next := false;
    word[op[o].n.id].prev := op[o].p;
    release_node(o, op[o].n.id);
    after_write(o);
  end;

  rule "write list head"
    o < active & op[o].stage = WRITE & op[o].write_list
  ==>
  begin
    op[o].write_list := false;
    head[op[o].new_list] := link(op[o].x);
    release_head(o, op[o].new_list);
    after_write(o);
  end;

  rule "write old head node"
    o < active & op[o].stage = WRITE & op[o].write_head
  ==>
  begin
    op[o].write_head := false;
    word[op[o].h.id].prev := link(op[o].x);
    release_node(o, op[o].h.id);
    after_write(o);
  end;

  rule "late bucket read"
    o < active & op[o].stage = BUCKET
  ==>
  begin
    read_record(o, op[o].x);
    finish(o);
  end;
end;

-- Merge buffer
--
-- It drains only when the shard has run out of credits. That keeps the
-- state count down and still lets every credit be in use at once.

rule "merge drain"
  sink > 0 & (credits = 0 | FAULT = 4)
==>
begin
  sink := sink - 1;
  if FAULT != 4 then
    credits := credits + 1;
  end;
end;

-- Properties

-- An unowned live node agrees with each unowned neighbour and head entry
function node_agrees(a : node_t) : boolean;
var w : word_t;
begin
  w := word[a];
  if !w.live | node_owner[a] != NONE then
    return true;
  end;
  if w.next.some then
    if node_owner[w.next.id] = NONE then
      if !word[w.next.id].live | word[w.next.id].prev != link(a)
         | word[w.next.id].list != w.list then
        return false;
      end;
    end;
  end;
  if w.prev.some then
    if node_owner[w.prev.id] = NONE then
      if !word[w.prev.id].live | word[w.prev.id].next != link(a)
         | word[w.prev.id].list != w.list then
        return false;
      end;
    end;
  elsif head_owner[w.list] = NONE then
    if head[w.list] != link(a) then
      return false;
    end;
  end;
  return true;
end;

function head_agrees(l : list_t) : boolean;
var h : link_t;
begin
  h := head[l];
  if !h.some | head_owner[l] != NONE then
    return true;
  end;
  if node_owner[h.id] != NONE then
    return true;
  end;
  return word[h.id].live & !word[h.id].prev.some & word[h.id].list = l;
end;

invariant "unowned links agree"
  (forall a : node_t do node_agrees(a) end)
  & (forall l : list_t do head_agrees(l) end);

invariant "waits only for older operations"
  forall o : op_t do
    (o < active & op[o].stage = ACQUIRE) -> acquire_wait(o) != WAITS_YOUNGER
  end;

invariant "credits are conserved"
  FAULT = 4 | credits + sink + reserved() = CREDITS;

invariant "lists equal the admission-order copy when idle"
  active = 0 ->
    ((forall n : node_t do
       word[n] = ref_word[n] & word[n].live = stored[n]
     end)
     & (forall l : list_t do head[l] = ref_head[l] end));

-- Walk every list from its head: each live node once, in its own list, no cycle
function lists_intact() : boolean;
var seen : array [node_t] of boolean;
    cur : link_t;
    last : link_t;
    steps : 0..NODES;
begin
  for n : node_t do
    seen[n] := false;
  end;
  for l : list_t do
    cur := head[l];
    set_nil(last);
    steps := 0;
    while cur.some do
      if steps = NODES then
        return false;
      end;
      if seen[cur.id] | !word[cur.id].live then
        return false;
      end;
      if word[cur.id].prev != last | word[cur.id].list != l then
        return false;
      end;
      seen[cur.id] := true;
      last := cur;
      cur := word[cur.id].next;
      steps := steps + 1;
    end;
  end;
  for n : node_t do
    if word[n].live != seen[n] then
      return false;
    end;
  end;
  return true;
end;

invariant "lists intact when idle"
  active = 0 -> lists_intact();

-- Deleted flows wait on slot T
invariant "deleted flows wait on slot T"
  forall n : node_t do
    marked_word(ref_word[n]) -> ref_word[n].list = wheel_time
  end;

-- Records and waiting inserts
invariant "waiting entries equal the admission-order copy when idle"
  active = 0 -> forall n : node_t do entry[n] = ref_entry[n] end;

invariant "a waiting insert's flow is parked on slot T"
  forall n : node_t do
    ref_entry[n].valid -> marked_word(ref_word[n])
  end;

-- A command is held only while an entry is valid, so T cannot advance then.
invariant "a waiting insert keeps its flow on slot T"
  forall n : node_t do
    entry[n].valid -> (head[wheel_time].some | ref_head[wheel_time].some)
  end;

liveness "a waiting insert is linked"
  forall n : node_t do !entry[n].valid end;

-- Collisions that the run must reach
cover "command waits for an older operation"
  exists o : op_t do
    o < active & op[o].stage = ACQUIRE & op[o].kind != POP & op[o].kind != CASCADE
    & acquire_wait(o) = WAITS_OLDER
  end;

cover "pop waits at admission for a command that owns the head node"
  pop_request.full & pop_request.kind = POP & head[wheel_time].some
  & (exists o : op_t do o < active & node_owner[head[wheel_time].id] = o end);

cover "pop that completes a waiting insert waits for an older operation"
  exists o : op_t do
    o < active & op[o].stage = ACQUIRE & op[o].kind = POP & op[o].complete
    & acquire_wait(o) = WAITS_OLDER
  end;

cover "cascade move waits for an older operation"
  exists o : op_t do
    o < active & op[o].stage = ACQUIRE & op[o].kind = CASCADE & acquire_wait(o) = WAITS_OLDER
  end;

cover "pop and refresh in flight together"
  exists o : op_t do
    exists q : op_t do
      o < active & q < active & op[o].kind = REFRESH & op[q].kind = POP
    end
  end;

cover "insert takes a waiting-insert entry"
  exists o : op_t do o < active & op[o].wait end;

cover "a delete of a handle with a waiting insert is held"
  exists n : node_t do entry[n].valid & node_owner[n] = NONE end;

cover "an insert of another handle is held while two wait"
  exists n : node_t do !entry[n].valid & node_owner[n] = NONE & entries_valid() >= 2 end;

cover "an insert waits for the insert ahead to take its entry"
  entries_valid() = 1 & insert_settling()
  & exists n : node_t do !entry[n].valid & node_owner[n] = NONE end;

cover "pop waits for a delete that parks on slot T"
  pop_request.full & pop_request.kind = POP
  & exists o : op_t do o < active & op[o].kind = PARK & head_owner[wheel_time] = o end;
