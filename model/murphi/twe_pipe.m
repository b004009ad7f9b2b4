-- Haar-TWE shard: link pipeline, tracker and node banks, cycle by cycle

const
  NODES : 3;
  BANKS : 2;
  FINE_SLOTS : 2;
  LISTS : 3;
  OPS : 2;
  CREDITS : 2;

  -- Cycles a word without owner may wait for its bank
  COMMIT_WAIT : 1;
  -- Cycles from admission to the last node write of a lone operation (cycles 3 to 11)
  LONE_BOUND : 8;
  -- Cycles the oldest operation in flight may take to finish
  OP_BOUND : 8;

  -- Seeded pipeline fault, 0 for the design (see README.rst)
  FAULT : 0;

type
  node_t : 0..NODES-1;
  link_t : 0..NODES;
  list_t : 0..LISTS-1;
  fine_t : 0..FINE_SLOTS-1;
  bank_t : 0..BANKS-1;
  op_t : 0..OPS-1;
  owner_t : 0..OPS;
  count_t : 0..OPS;
  credit_t : 0..CREDITS;
  wait_t : 0..COMMIT_WAIT;
  age_t : 0..OP_BOUND;
  lone_t : 0..LONE_BOUND;
  offer_t : 0..3 * NODES;

  kind_t : enum { INSERT, REFRESH, DELETE, POP };

  -- Progress of one node that an operation reads and writes
  --   HEAD     pop: head of slot T still to be read
  --   CLAIM    entry still to be owned
  --   READ     owned, read not yet issued
  --   BANK     read issued to the bank, data in this cycle
  --   FORWARD  read served from the tracker entry, data in this cycle
  --   WRITE    X only: data known, new word waits for the old head H
  --   HELD     X only: new word written, entry still owned for the bucket
  role_t : enum { NO, HEAD, CLAIM, READ, BANK, FORWARD, WRITE, HELD, DONE };
  bucket_t : enum { NONE, TODO, BUSY, FINISHED };

  word_t : record
    live : boolean;
    next : link_t;
    prev : link_t;
    list : list_t;
  end;

  entry_t : record
    owner : owner_t;
    valid : boolean;
    word : word_t;
    wait : wait_t;
  end;

  -- One admitted operation. Its index in op[] is its age, 0 the oldest.
  op_rec : record
    kind : kind_t;
    x : link_t;
    p : link_t;
    n : link_t;
    h : link_t;
    old_list : list_t;
    list : list_t;
    role_x : role_t;
    role_p : role_t;
    role_n : role_t;
    role_h : role_t;
    old_head : boolean;
    new_head : boolean;
    bucket : bucket_t;
    credit : boolean;
    want : link_t;
  end;

const
  NIL : NODES;
  NONE_OWNER : OPS;
  COARSE : FINE_SLOTS;

var
  -- node store banks (node i in bank i mod BANKS) and tracker entries
  store : array [node_t] of word_t;
  entry : array [node_t] of entry_t;

  -- head registers and bucket store
  head : array [list_t] of link_t;
  stored : array [node_t] of boolean;

  -- link engine
  op : array [op_t] of op_rec;
  active : count_t;
  admit_gap : boolean;

  -- command queue head
  queue_valid : boolean;
  queue_kind : kind_t;
  queue_x : node_t;

  -- popper
  wheel_time : fine_t;
  popper_busy : boolean;

  -- expiry credits and the merge buffer
  credits : credit_t;
  sink : credit_t;

  -- cycles since the oldest operation in flight became the oldest
  oldest_age : age_t;

  -- commit bound of a lone operation, counted from its admission
  lone_valid : boolean;
  lone_age : lone_t;

  -- reference lists in admission order
  ref_word : array [node_t] of word_t;
  ref_head : array [list_t] of link_t;

  -- entry owners before this cycle's claims, kept only within a cycle (fault 4)
  early_owner : array [node_t] of owner_t;

-- Helpers

function bank_of(n : node_t) : bank_t;
begin
  return n % BANKS;
end;

procedure free_word(var w : word_t);
begin
  undefine w;
  w.live := false;
end;

-- Newest word of a node: the pending word in its entry, else the bank's
function newest(n : node_t) : word_t;
begin
  if entry[n].valid then
    return entry[n].word;
  end;
  return store[n];
end;

function pending_writes() : boolean;
begin
  for n : node_t do
    if entry[n].valid then
      return true;
    end;
  end;
  return false;
end;

function acquiring(o : op_t) : boolean;
begin
  return op[o].role_x = HEAD | op[o].role_x = CLAIM | op[o].role_x = READ
    | op[o].role_x = BANK | op[o].role_x = FORWARD
    | op[o].role_p = CLAIM | op[o].role_n = CLAIM | op[o].role_h = CLAIM
    | op[o].old_head | op[o].new_head;
end;

function any_acquiring() : boolean;
begin
  for o : op_t do
    if o < active then
      if acquiring(o) then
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

-- Whether an older pop or delete of x has yet to read its record
function record_wanted(o : op_t; x : node_t) : boolean;
begin
  for q : op_t do
    if q < o then
      if (op[q].kind = POP | op[q].kind = DELETE) & op[q].x = x
         & op[q].bucket != FINISHED then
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
      if op[q].kind = INSERT & op[q].x = x & op[q].bucket != FINISHED then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Reference lists

procedure ref_unlink(x : node_t);
var p : link_t;
    n : link_t;
begin
  p := ref_word[x].prev;
  n := ref_word[x].next;
  if p = NIL then
    ref_head[ref_word[x].list] := n;
  else
    ref_word[p].next := n;
  end;
  if n != NIL then
    ref_word[n].prev := p;
  end;
end;

procedure ref_push(x : node_t; l : list_t);
var h : link_t;
begin
  h := ref_head[l];
  ref_word[x].live := true;
  ref_word[x].next := h;
  ref_word[x].prev := NIL;
  ref_word[x].list := l;
  if h != NIL then
    ref_word[h].prev := x;
  end;
  ref_head[l] := x;
end;

-- Tracker entries

-- Claim the entry of node n for op o, or wait
function claim(o : op_t; n : node_t) : boolean;
begin
  if entry[n].owner = o then
    error "operation claims a node that it already owns";
  end;
  if entry[n].owner = NONE_OWNER then
    entry[n].owner := o;
    return true;
  end;
  if entry[n].owner > o then
    error "operation waits for a younger operation";
  end;
  return false;
end;

-- Put a new word into the entry of n; release it unless hold
procedure put_word(o : op_t; n : node_t; w : word_t; hold : boolean);
begin
  if entry[n].owner != o then
    error "write to a node entry that the operation does not own";
  end;
  entry[n].valid := true;
  entry[n].word := w;
  entry[n].wait := 0;
  if !hold then
    entry[n].owner := NONE_OWNER;
  end;
end;

procedure release(o : op_t; n : node_t);
begin
  if entry[n].owner != o then
    error "release of a node entry that the operation does not own";
  end;
  entry[n].owner := NONE_OWNER;
  entry[n].wait := 0;
end;

-- Read data of node n, served by the bank or by the entry
function read_data(n : node_t; role : role_t) : word_t;
begin
  if role = BANK & entry[n].valid then
    error "bank read returned a word older than the pending one";
  end;
  if role = FORWARD & !entry[n].valid then
    error "forwarded read found no pending word";
  end;
  return newest(n);
end;

-- Retire op o and shift the younger operations down one place
procedure finish(o : op_t);
begin
  for n : node_t do
    if entry[n].owner = o then
      error "operation finished while owning a node entry";
    end;
    if entry[n].owner != NONE_OWNER & entry[n].owner > o then
      entry[n].owner := entry[n].owner - 1;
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

function op_done(o : op_t) : boolean;
begin
  return (op[o].role_x = NO | op[o].role_x = DONE)
    & (op[o].role_p = NO | op[o].role_p = DONE)
    & (op[o].role_n = NO | op[o].role_n = DONE)
    & (op[o].role_h = NO | op[o].role_h = DONE)
    & !op[o].old_head & !op[o].new_head
    & (op[o].bucket = NONE | op[o].bucket = FINISHED);
end;

procedure stop_lone();
begin
  lone_valid := false;
  undefine lone_age;
end;

-- Cycle step 1: read data returns and the words that depend only on it are written

procedure data_x(o : op_t);
var w : word_t;
    x : node_t;
begin
  x := op[o].x;
  w := read_data(x, op[o].role_x);
  if op[o].kind = POP then
    if !w.live | w.prev != NIL | w.list != op[o].old_list then
      error "head of slot T is not a live first node of that slot";
    end;
    op[o].n := w.next;
    op[o].old_head := true;
    if w.next != NIL then
      op[o].role_n := CLAIM;
    end;
    op[o].role_x := WRITE;
  elsif !w.live & op[o].kind != INSERT then
    -- a refresh or delete of a free handle is dropped
    release(o, x);
    op[o].role_x := DONE;
    op[o].bucket := NONE;
    if op[o].credit then
      op[o].credit := false;
      credits := credits + 1;
    end;
  elsif !w.live then
    op[o].new_head := true;
    op[o].role_x := WRITE;
  elsif op[o].kind != DELETE & w.list = op[o].list & FAULT != 1 then
    -- Same list: only X's own word is rewritten. Fault 1 relinks it instead.
    put_word(o, x, w, op[o].kind = INSERT);
    if op[o].kind = INSERT then
      op[o].role_x := HELD;
    else
      op[o].role_x := DONE;
    end;
  else
    op[o].p := w.prev;
    op[o].n := w.next;
    op[o].old_list := w.list;
    if w.prev = NIL then
      op[o].old_head := true;
    else
      op[o].role_p := CLAIM;
    end;
    if w.next != NIL then
      op[o].role_n := CLAIM;
    end;
    op[o].new_head := op[o].kind != DELETE;
    op[o].role_x := WRITE;
  end;
end;

procedure data_returns(o : op_t);
var w : word_t;
begin
  if op[o].role_x = BANK | op[o].role_x = FORWARD then
    data_x(o);
  end;
  if op[o].role_p = BANK | op[o].role_p = FORWARD then
    w := read_data(op[o].p, op[o].role_p);
    w.next := op[o].n;
    put_word(o, op[o].p, w, false);
    op[o].role_p := DONE;
  end;
  if op[o].role_n = BANK | op[o].role_n = FORWARD then
    w := read_data(op[o].n, op[o].role_n);
    w.prev := op[o].p;
    put_word(o, op[o].n, w, false);
    op[o].role_n := DONE;
  end;
  if op[o].role_h = BANK | op[o].role_h = FORWARD then
    w := read_data(op[o].h, op[o].role_h);
    w.prev := op[o].x;
    put_word(o, op[o].h, w, false);
    op[o].role_h := DONE;
  end;
  if op[o].bucket = BUSY then
    op[o].bucket := FINISHED;
  end;
end;

-- Cycle step 2: claims, head reads and head writes

procedure claims(o : op_t; tick : boolean);
var x : link_t;
begin
  if op[o].role_x = HEAD then
    x := head[op[o].old_list];
    if x != op[o].want then
      error "pop took a node other than the head of slot T at its admission";
    end;
    popper_busy := false;
    if x = NIL then
      -- empty slot: the pop is void, and T advances if a tick is pending
      op[o].role_x := NO;
      op[o].bucket := NONE;
      op[o].credit := false;
      credits := credits + 1;
      if tick then
        wheel_time := (wheel_time + 1) % FINE_SLOTS;
      end;
    else
      op[o].x := x;
      op[o].role_x := CLAIM;
      op[o].bucket := TODO;
      stop_lone();
    end;
  end;
  if op[o].role_x = CLAIM then
    if claim(o, op[o].x) then
      op[o].role_x := READ;
    end;
  end;
  if op[o].old_head then
    head[op[o].old_list] := op[o].n;
    op[o].old_head := false;
  end;
  if op[o].new_head then
    op[o].h := head[op[o].list];
    head[op[o].list] := op[o].x;
    op[o].new_head := false;
    if op[o].h != NIL then
      op[o].role_h := CLAIM;
    end;
  end;
  if op[o].role_p = CLAIM then
    if claim(o, op[o].p) then
      op[o].role_p := READ;
    end;
  end;
  if op[o].role_n = CLAIM then
    if claim(o, op[o].n) then
      op[o].role_n := READ;
    end;
  end;
  if op[o].role_h = CLAIM then
    if claim(o, op[o].h) then
      op[o].role_h := READ;
    end;
  end;
end;

-- Cycle step 3: X's new word, once the old head is known

procedure write_x(o : op_t);
var w : word_t;
    hold : boolean;
begin
  if op[o].role_x = WRITE & !op[o].new_head then
    if op[o].kind = POP | op[o].kind = DELETE then
      free_word(w);
    else
      w.live := true;
      w.next := op[o].h;
      w.prev := NIL;
      w.list := op[o].list;
    end;
    hold := op[o].kind != REFRESH;
    put_word(o, op[o].x, w, hold);
    if hold then
      op[o].role_x := HELD;
    else
      op[o].role_x := DONE;
    end;
  end;
end;

-- Cycle step 4: reads go to the entry when it holds a word, else they
-- compete for the bank port with the words waiting to retire

-- Fault 2 sends every read to the bank.
procedure forward(var role : role_t; n : link_t);
begin
  if role = READ & FAULT != 2 then
    if entry[n].valid then
      role := FORWARD;
    end;
  end;
end;

function bank_read(var role : role_t; n : link_t; b : bank_t) : boolean;
begin
  if role = READ then
    if bank_of(n) = b then
      role := BANK;
      return true;
    end;
  end;
  return false;
end;

-- Oldest word without owner in bank b, fresh ones only if allowed
function retire_pick(b : bank_t; fresh : boolean) : link_t;
var pick : link_t;
begin
  pick := NIL;
  for n : node_t do
    if bank_of(n) = b & entry[n].valid & entry[n].owner = NONE_OWNER
       & (fresh | entry[n].wait > 0) then
      if pick = NIL then
        pick := n;
      elsif entry[n].wait > entry[pick].wait then
        pick := n;
      end;
    end;
  end;
  return pick;
end;

procedure retire(n : node_t);
begin
  store[n] := entry[n].word;
  entry[n].valid := false;
  undefine entry[n].word;
  entry[n].wait := 0;
end;

procedure bank_ports();
var used : boolean;
    pick : link_t;
begin
  for o : op_t do
    if o < active then
      forward(op[o].role_x, op[o].x);
      forward(op[o].role_p, op[o].p);
      forward(op[o].role_n, op[o].n);
      forward(op[o].role_h, op[o].h);
    end;
  end;
  for b : bank_t do
    used := false;

    -- Words that have waited a cycle go before new reads. Fault 3 drops that.
    if FAULT != 3 then
      pick := retire_pick(b, false);
      if pick != NIL then
        retire(pick);
        used := true;
      end;
    end;

    -- new reads, oldest operation first
    for o : op_t do
      if o < active & !used then
        if bank_read(op[o].role_x, op[o].x, b) then
          used := true;
        elsif bank_read(op[o].role_p, op[o].p, b) then
          used := true;
        elsif bank_read(op[o].role_n, op[o].n, b) then
          used := true;
        elsif bank_read(op[o].role_h, op[o].h, b) then
          used := true;
        end;
      end;
    end;

    -- otherwise any word without owner
    if !used then
      pick := retire_pick(b, true);
      if pick != NIL then
        retire(pick);
      end;
    end;
  end;
end;

-- Bucket store, one port per bank, oldest operation first
procedure bucket_ports();
var used : array [bank_t] of boolean;
    x : node_t;
begin
  for b : bank_t do
    used[b] := false;
  end;
  for o : op_t do
    if o < active then
      -- an insert writes while it owns X, a pop or delete reads once X is known live
      if op[o].bucket = TODO
         & ((op[o].kind = INSERT & op[o].role_x != CLAIM)
            | op[o].role_x = WRITE | op[o].role_x = HELD) then
        x := op[o].x;
        if !used[bank_of(x)] then
          used[bank_of(x)] := true;
          if op[o].kind = INSERT then
            if record_wanted(o, x) then
              error "bucket record replaced before an earlier pop or delete read it";
            end;
            stored[x] := true;
            op[o].bucket := FINISHED;
          else
            if !stored[x] | record_due(o, x) then
              error "expiry record read before the record of an earlier insert was written";
            end;
            stored[x] := false;
            op[o].bucket := BUSY;
          end;
        end;
      end;
    end;
  end;
end;

-- Cycle step 5: waits, completion and ages

procedure wrap_up();
var o : count_t;
begin
  for n : node_t do
    if entry[n].valid & entry[n].owner = NONE_OWNER then
      if entry[n].wait = COMMIT_WAIT then
        error "a word without owner waited past the commit bound";
      end;
      entry[n].wait := entry[n].wait + 1;
    end;
  end;

  o := 0;
  while o < active do
    if op[o].role_x = HELD & op[o].bucket = FINISHED then
      release(o, op[o].x);
      op[o].role_x := DONE;
    end;
    if op_done(o) then
      if op[o].credit then
        if sink = CREDITS then
          error "expiry record sent without a credit";
        end;
        sink := sink + 1;
      end;
      if o = 0 then
        oldest_age := 0;
      end;
      finish(o);
    else
      o := o + 1;
    end;
  end;

  -- The oldest operation waits for no claim, so it bounds them all.
  if active = 0 then
    oldest_age := 0;
  elsif oldest_age = OP_BOUND then
    error "oldest operation did not finish within its bound";
  else
    oldest_age := oldest_age + 1;
  end;

  if lone_valid then
    lone_age := lone_age + 1;
    if lone_age = LONE_BOUND then
      if active != 0 | pending_writes() then
        error "lone operation missed the commit bound";
      end;
      stop_lone();
    end;
  end;
end;

-- Cycle step 6: admission, one operation every two cycles

procedure admit_command(coarse : boolean);
var o : op_t;
    x : node_t;
    l : list_t;
begin
  x := queue_x;
  if coarse then
    l := COARSE;
  else
    l := (wheel_time + 1) % FINE_SLOTS;
  end;
  o := active;
  active := active + 1;
  undefine op[o];
  op[o].kind := queue_kind;
  op[o].x := x;
  op[o].list := l;
  op[o].role_x := READ;
  op[o].role_p := NO;
  op[o].role_n := NO;
  op[o].role_h := NO;
  op[o].old_head := false;
  op[o].new_head := false;
  op[o].credit := queue_kind = DELETE;
  if queue_kind = DELETE then
    credits := credits - 1;
  end;
  if queue_kind = REFRESH then
    op[o].bucket := NONE;
  else
    op[o].bucket := TODO;
  end;
  if entry[x].owner != NONE_OWNER then
    error "node entry given to a second owner";
  end;
  entry[x].owner := o;

  -- reference copy
  if queue_kind = INSERT | (queue_kind = REFRESH & ref_word[x].live) then
    if !ref_word[x].live then
      ref_push(x, l);
    elsif ref_word[x].list != l then
      ref_unlink(x);
      ref_push(x, l);
    end;
  elsif queue_kind = DELETE & ref_word[x].live then
    ref_unlink(x);
    free_word(ref_word[x]);
  end;

  queue_valid := false;
  undefine queue_kind;
  undefine queue_x;
end;

procedure admit_pop();
var o : op_t;
    want : link_t;
begin
  o := active;
  active := active + 1;
  undefine op[o];
  op[o].kind := POP;
  op[o].old_list := wheel_time;
  op[o].p := NIL;
  op[o].role_x := HEAD;
  op[o].role_p := NO;
  op[o].role_n := NO;
  op[o].role_h := NO;
  op[o].old_head := false;
  op[o].new_head := false;
  op[o].bucket := NONE;
  op[o].credit := true;
  credits := credits - 1;
  popper_busy := true;

  -- reference copy
  want := ref_head[wheel_time];
  op[o].want := want;
  if want != NIL then
    ref_unlink(want);
    free_word(ref_word[want]);
  end;
end;

procedure admission(coarse : boolean; command_first : boolean);
var command_ok : boolean;
    pop_ok : boolean;
    was_idle : boolean;
    owner : owner_t;
begin
  if admit_gap then
    admit_gap := false;
    return;
  end;
  admit_gap := false;

  -- The previous operation must own all its entries. Fault 5 drops that.
  if active = OPS | (any_acquiring() & FAULT != 5) then
    return;
  end;
  was_idle := active = 0 & !pending_writes();
  command_ok := false;
  if queue_valid then
    -- X is compared after this cycle's claims. Fault 4 compares before them.
    if FAULT = 4 then
      owner := early_owner[queue_x];
    else
      owner := entry[queue_x].owner;
    end;
    command_ok := owner = NONE_OWNER & (queue_kind != DELETE | credits > 0);
  end;
  pop_ok := !popper_busy & credits > 0;
  if command_ok & (command_first | !pop_ok) then
    admit_command(coarse);

    -- A command admitted into an idle tracker starts the commit bound
    -- count. Any other command, or a pop that finds a node, stops it.
    if was_idle then
      lone_valid := true;
      lone_age := 0;
    else
      stop_lone();
    end;
  elsif pop_ok then
    admit_pop();
  else
    return;
  end;
  admit_gap := true;
end;

-- Startstate

startstate "reset"
begin
  for n : node_t do
    free_word(store[n]);
    free_word(ref_word[n]);
    entry[n].owner := NONE_OWNER;
    entry[n].valid := false;
    undefine entry[n].word;
    entry[n].wait := 0;
    stored[n] := false;
    early_owner[n] := NONE_OWNER;
  end;
  for l : list_t do
    head[l] := NIL;
    ref_head[l] := NIL;
  end;
  undefine op;
  active := 0;
  admit_gap := false;
  queue_valid := false;
  undefine queue_kind;
  undefine queue_x;
  wheel_time := 0;
  popper_busy := false;
  credits := CREDITS;
  sink := 0;
  lone_valid := false;
  undefine lone_age;
  oldest_age := 0;
end;

-- One clock cycle
--
-- offer is 0 for no new command, else the kind and node of the command that
-- enters the empty queue head. coarse sends the admitted command to the
-- coarse slot, else it goes to the fine slot after T. The parameters are
-- enumerated only where they can change the outcome. Within the cycle, read
-- data returns first, then claims, node writes and the bank ports, and
-- admission comes last so that it sees the neighbours claimed in the same
-- cycle.

function offer_kind(offer : offer_t) : kind_t;
begin
  if offer <= NODES then
    return INSERT;
  elsif offer <= 2 * NODES then
    return REFRESH;
  end;
  return DELETE;
end;

function pop_at_head() : boolean;
begin
  for o : op_t do
    if o < active then
      if op[o].role_x = HEAD then
        return true;
      end;
    end;
  end;
  return false;
end;

ruleset offer : offer_t; coarse : boolean; command_first : boolean;
        tick : boolean do
  rule "cycle"
    (offer != 0 -> !queue_valid)
    & (coarse -> (!admit_gap & ((queue_valid & queue_kind != DELETE)
                                | (offer != 0 & offer_kind(offer) != DELETE))))
    & (command_first -> (!admit_gap & !popper_busy & (queue_valid | offer != 0)))
    & (tick -> pop_at_head())
  ==>
  begin
    -- The merge buffer returns a credit only once the shard has none left,
    -- which keeps the state count down and still uses every credit.
    if credits = 0 & sink > 0 then
      sink := sink - 1;
      credits := credits + 1;
    end;

    -- a new command enters the queue head
    if offer != 0 then
      queue_valid := true;
      queue_kind := offer_kind(offer);
      queue_x := (offer - 1) % NODES;
    end;

    for n : node_t do
      early_owner[n] := entry[n].owner;
    end;

    for o : op_t do
      if o < active then
        data_returns(o);
      end;
    end;
    for o : op_t do
      if o < active then
        claims(o, tick);
      end;
    end;
    for o : op_t do
      if o < active then
        write_x(o);
      end;
    end;
    bank_ports();
    bucket_ports();
    wrap_up();
    admission(coarse, command_first);

    for n : node_t do
      early_owner[n] := NONE_OWNER;
    end;
  end;
end;

-- Properties

invariant "credits are conserved"
  credits + sink + reserved() = CREDITS;

-- When no operation is in flight, the newest words and the heads equal the
-- reference lists, and every list is intact.
function lists_intact() : boolean;
var seen : array [node_t] of boolean;
    cur : link_t;
    last : link_t;
    steps : 0..NODES;
    w : word_t;
begin
  for n : node_t do
    seen[n] := false;
  end;
  for l : list_t do
    cur := head[l];
    last := NIL;
    steps := 0;
    while cur != NIL do
      if steps = NODES | seen[cur] then
        return false;
      end;
      w := newest(cur);
      if !w.live | w.prev != last | w.list != l then
        return false;
      end;
      seen[cur] := true;
      last := cur;
      cur := w.next;
      steps := steps + 1;
    end;
  end;
  for n : node_t do
    w := newest(n);
    if w.live != seen[n] then
      return false;
    end;
  end;
  return true;
end;

function idle_matches() : boolean;
var w : word_t;
begin
  for n : node_t do
    w := newest(n);
    if w != ref_word[n] | w.live != stored[n] then
      return false;
    end;
  end;
  for l : list_t do
    if head[l] != ref_head[l] then
      return false;
    end;
  end;
  return true;
end;

invariant "newest words equal the admission-order copy when idle"
  active = 0 -> idle_matches();

invariant "lists intact when idle"
  active = 0 -> lists_intact();

invariant "no write is lost when the tracker is empty"
  (active = 0 & !pending_writes()) ->
    forall n : node_t do store[n] = ref_word[n] end;

-- Collisions that the run must reach
cover "read forwarded from a pending word"
  exists o : op_t do
    o < active & (op[o].role_p = FORWARD | op[o].role_n = FORWARD
                  | op[o].role_h = FORWARD | op[o].role_x = FORWARD)
  end;

cover "pop waits for a command that owns the head node"
  exists o : op_t do
    o < active & op[o].kind = POP & op[o].role_x = CLAIM
    & entry[op[o].x].owner != NONE_OWNER & entry[op[o].x].owner != o
  end;

cover "two operations in flight"
  active = OPS;

cover "a word waits a cycle for its bank"
  exists n : node_t do entry[n].valid & entry[n].owner = NONE_OWNER & entry[n].wait > 0 end;
