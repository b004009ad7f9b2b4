-- Haar-TWE shard: link pipeline, tracker and node banks, cycle by cycle

const
  NODES : 2;
  BANKS : 4;
  FINE_SLOTS : 2;
  CREDITS : 1;
  ENTRIES : 5;

  -- Words of one write stage, and so the free entries the room rule asks for
  WRITE_PORTS : 4;

  -- Bank of the modelled nodes
  NODE_BANK : 0;

  -- Cycles from admission to the last node write of a lone operation (cycles 3 to 11)
  LONE_BOUND : 8;
  -- Cycles the oldest operation in flight may take to finish
  OP_BOUND : 8;

  -- Seeded pipeline fault, 0 for the design (see README.rst)
  FAULT : 0;

type
  node_t : scalarset(NODES);
  list_t : 0..FINE_SLOTS-1;
  bank_t : 0..BANKS-1;
  index_t : 0..ENTRIES-1;
  hit_t : 0..ENTRIES;
  rank_t : 0..ENTRIES;
  port_t : 0..WRITE_PORTS-1;
  count_t : 0..ENTRIES;
  credit_t : 0..CREDITS;
  age_t : 0..OP_BOUND;
  lone_t : 0..LONE_BOUND;

  -- OTHER is a refresh of a flow outside the modelled nodes. Its four nodes
  -- always miss, so it loads the tracker and the banks and nothing else. They
  -- share the modelled nodes' bank, or are spread over banks 1 to 3 so that
  -- its neighbours are read in one cycle.
  -- PARK is a delete admitted without a credit, a relink onto slot T with
  -- the deleted mark.
  kind_t : enum { INSERT, REFRESH, DELETE, PARK, POP, OTHER };

  -- How a neighbour in the back stage gets its word
  --   HIT   from its tracker entry, no bank cycle
  --   READ  bank read not yet granted
  --   DATA  bank read granted, word held
  role_t : enum { NO, HIT, READ, DATA };

  holds_t : enum { NOTHING, NODE_WORD, OTHER_WORD };
  candidate_t : enum { NOBODY, COMMAND, POPPER };

  -- A node, or NIL with some = false
  link_t : record
    some : boolean;
    id : node_t;
  end;

  word_t : record
    live : boolean;
    next : link_t;
    prev : link_t;
    list : list_t;
    deleted : boolean;
  end;

  -- age ranks the dirty words, 0 the oldest
  entry_t : record
    holds : holds_t;
    id : node_t;
    bank : bank_t;
    dirty : boolean;
    word : word_t;
    age : rank_t;
    watch : boolean;
  end;

  -- One operation in the read stage or the back stage (neighbours, then write)
  stage_t : record
    valid : boolean;
    kind : kind_t;
    spread : boolean;
    x : node_t;
    list : list_t;
    credit : boolean;
    reason_ref : boolean;
    complete : boolean;
    watch : boolean;
    x_hit : hit_t;
    x_have : boolean;
    x_word : word_t;
    first : boolean;
    write : boolean;
    unlink : boolean;
    relink : boolean;
    same : boolean;
    free : boolean;
    old_list : list_t;
    p : link_t;
    n : link_t;
    h : link_t;
    role_p : role_t;
    role_n : role_t;
    role_h : role_t;
    hit_p : hit_t;
    hit_n : hit_t;
    hit_h : hit_t;
    word_p : word_t;
    word_n : word_t;
    word_h : word_t;
  end;

const
  NO_HIT : ENTRIES;

var
  -- node store and tracker entries
  store : array [node_t] of word_t;
  entry : array [index_t] of entry_t;
  pointer : index_t;

  -- head registers and bucket store
  head : array [list_t] of link_t;
  stored : array [node_t] of boolean;

  -- link pipe
  rd : stage_t;
  bk : stage_t;

  -- command queue head
  queue_valid : boolean;
  queue_kind : kind_t;
  queue_spread : boolean;
  queue_x : node_t;

  -- waiting-insert entries, each placed on the slot after T as every command is
  waiting : array [node_t] of boolean;

  wheel_time : list_t;

  -- expiry credits and the merge buffer
  credits : credit_t;
  sink : credit_t;

  -- cycles since the oldest operation in flight became the oldest
  oldest_age : age_t;

  -- commit bound of a lone operation, counted from its admission
  lone_valid : boolean;
  lone_age : lone_t;

  -- reference lists and entries in admission order
  ref_word : array [node_t] of word_t;
  ref_head : array [list_t] of link_t;
  ref_waiting : array [node_t] of boolean;

  -- Values that live only within one cycle, undefined between cycles
  was_dirty : array [index_t] of boolean;
  written : array [index_t] of boolean;
  busy : array [bank_t] of boolean;
  bank_dirty : array [bank_t] of boolean;
  retiring : array [bank_t] of hit_t;
  candidate : candidate_t;
  candidate_hit : hit_t;
  wait_start : boolean;
  wait_node : node_t;
  incoming : stage_t;
  enable : array [port_t] of boolean;
  port_holds : array [port_t] of holds_t;
  port_node : array [port_t] of node_t;
  port_bank : array [port_t] of bank_t;
  port_hit : array [port_t] of hit_t;
  port_word : array [port_t] of word_t;
  direct : array [port_t] of boolean;

-- Links and words

function nil_link() : link_t;
var l : link_t;
begin
  undefine l;
  l.some := false;
  return l;
end;

function link_to(n : node_t) : link_t;
var l : link_t;
begin
  l.some := true;
  l.id := n;
  return l;
end;

function points_to(l : link_t; n : node_t) : boolean;
begin
  return l.some & l.id = n;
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
  t.holds := NOTHING;
  t.dirty := false;
  t.watch := false;
end;

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- Tracker lookups

function entry_bank(e : index_t) : bank_t;
begin
  if entry[e].holds = OTHER_WORD then
    return entry[e].bank;
  end;
  return NODE_BANK;
end;

-- Bank of write port w of another flow's refresh
function other_bank(spread : boolean; w : port_t) : bank_t;
begin
  if spread then
    return w % 3 + 1;
  end;
  return NODE_BANK;
end;

function lookup(n : node_t) : hit_t;
begin
  for e : index_t do
    if entry[e].holds = NODE_WORD & entry[e].id = n then
      return e;
    end;
  end;
  return NO_HIT;
end;

-- Newest word of a node: a dirty entry's word, else the bank's
function newest(n : node_t) : word_t;
var e : hit_t;
begin
  e := lookup(n);
  if e != NO_HIT then
    if entry[e].dirty then
      return entry[e].word;
    end;
  end;
  return store[n];
end;

function any_dirty() : boolean;
begin
  for e : index_t do
    if entry[e].dirty then
      return true;
    end;
  end;
  return false;
end;

function reserved() : credit_t;
var count : credit_t;
begin
  count := 0;
  if rd.valid then
    if rd.credit then
      count := count + 1;
    end;
  end;
  if bk.valid then
    if bk.credit then
      count := count + 1;
    end;
  end;
  return count;
end;

function real_op(s : stage_t) : boolean;
begin
  return s.valid & s.kind != OTHER;
end;

-- Nodes the back stage owns, or only those it knew before this cycle
function back_owns(n : node_t; early : boolean) : boolean;
begin
  if !real_op(bk) then
    return false;
  end;
  if bk.x = n then
    return true;
  end;
  if bk.first & early then
    return false;
  end;
  return (bk.unlink & (points_to(bk.p, n) | points_to(bk.n, n)))
    | (bk.relink & points_to(bk.h, n));
end;

-- Whether the back stage will write the head register of list l. Fault 9
-- leaves out a delete that parks its flow on slot T.
function back_writes_head(l : list_t) : boolean;
begin
  if !real_op(bk) then
    return false;
  end;
  return (bk.unlink & !bk.p.some & bk.old_list = l)
    | (bk.relink & bk.list = l & !(FAULT = 9 & bk.kind = PARK));
end;

-- Reference lists

procedure ref_unlink(x : node_t);
var p : link_t;
    n : link_t;
begin
  p := ref_word[x].prev;
  n := ref_word[x].next;
  if !p.some then
    ref_head[ref_word[x].list] := n;
  else
    ref_word[p.id].next := n;
  end;
  if n.some then
    ref_word[n.id].prev := p;
  end;
end;

procedure ref_push(x : node_t; l : list_t);
var h : link_t;
begin
  h := ref_head[l];
  ref_word[x].live := true;
  ref_word[x].next := h;
  ref_word[x].prev := nil_link();
  ref_word[x].list := l;
  ref_word[x].deleted := false;
  if h.some then
    ref_word[h.id].prev := link_to(x);
  end;
  ref_head[l] := link_to(x);
end;

-- Reads

-- Word of an entry that a lookup hit, checked against the node it was hit for
function entry_word(e : hit_t; n : node_t) : word_t;
begin
  if entry[e].holds != NODE_WORD | entry[e].id != n then
    error "read took the word of an entry that another node has taken";
  end;
  return entry[e].word;
end;

function bank_word(n : node_t) : word_t;
var e : hit_t;
begin
  e := lookup(n);
  if e != NO_HIT then
    if entry[e].dirty then
      error "bank read returned a word older than the pending one";
    end;
  end;
  return store[n];
end;

-- Claim of a neighbour learned by the back stage
procedure claim(l : link_t; first : link_t; second : link_t);
var n : node_t;
begin
  if l.some then
    n := l.id;
    if n = bk.x | points_to(first, n) | points_to(second, n) then
      error "operation claims a node that it already owns";
    end;
    if real_op(rd) then
      if rd.x = n then
        error "operation waits for a younger operation";
      end;
    end;
  end;
end;

-- A neighbour that hits skips its bank.
procedure neighbour_lookup(l : link_t; var role : role_t; var hit : hit_t);
begin
  if !l.some then
    role := NO;
    undefine hit;
    return;
  end;
  hit := lookup(l.id);
  if hit != NO_HIT then
    role := HIT;
    cover "read forwarded from a pending word" entry[hit].dirty;
    cover "neighbour read skipped on a clean copy" !entry[hit].dirty;
  else
    role := READ;
  end;
end;

-- Cycle step 1: retirement, the oldest dirty word of each bank

procedure choose_retirement();
var pick : hit_t;
begin
  for b : bank_t do
    pick := NO_HIT;
    for e : index_t do
      if was_dirty[e] & entry_bank(e) = b then
        if pick = NO_HIT then
          pick := e;
        elsif entry[e].age < entry[pick].age then
          pick := e;
        end;
      end;
    end;
    if pick != NO_HIT & !busy[b] then
      retiring[b] := pick;
      busy[b] := true;
    end;
  end;
end;

procedure retire();
var e : index_t;
begin
  for b : bank_t do
    if retiring[b] != NO_HIT then
      e := retiring[b];
      if entry[e].holds = OTHER_WORD then
        clear_entry(entry[e]);
      else
        store[entry[e].id] := entry[e].word;
        entry[e].dirty := false;
        undefine entry[e].age;
        entry[e].watch := false;
      end;
    end;
  end;
end;

-- Cycle step 2: the back stage learns X's neighbours from X's word

procedure learn();
var w : word_t;
    x : node_t;
begin
  bk.unlink := false;
  bk.relink := false;
  bk.same := false;
  bk.free := false;
  bk.p := nil_link();
  bk.n := nil_link();
  bk.h := nil_link();
  bk.role_p := NO;
  bk.role_n := NO;
  bk.role_h := NO;
  undefine bk.x_have;

  if bk.kind = OTHER then
    bk.role_p := READ;
    bk.role_n := READ;
    bk.role_h := READ;
    return;
  end;

  x := bk.x;
  if bk.x_hit != NO_HIT then
    w := entry_word(bk.x_hit, x);
  else
    w := bk.x_word;
  end;

  if bk.kind = POP then
    if !w.live | w.prev.some | w.list != bk.old_list then
      error "head of slot T is not a live first node of that slot";
    end;
    if w.deleted != bk.reason_ref then
      error "expiry record sent with the wrong reason";
    end;
    cover "pop sends the record of a deleted flow" w.deleted;
    bk.unlink := true;
    bk.n := w.next;

    -- A pop that completes a waiting insert links its flow, live, on the slot
    -- after T. Fault 12 frees the flow instead.
    if bk.complete & FAULT != 12 then
      if !w.deleted then
        error "pop completes a waiting insert but its flow is not parked";
      end;
      bk.relink := true;
      bk.list := (bk.old_list + 1) % FINE_SLOTS;
      cover "pop links its flow at the head of a list" head[bk.list].some;
    else
      bk.free := true;
    end;
  elsif (!w.live | marked_word(w)) & bk.kind != INSERT then
    -- A refresh or delete of a free handle is dropped, and so is one of a
    -- flow marked deleted.
    cover "refresh or delete of a deleted flow dropped" w.live;
    if bk.credit then
      bk.credit := false;
      credits := credits + 1;
    end;
  elsif marked_word(w) & FAULT != 10 then
    -- The insert writes nothing and takes an entry, valid from the next
    -- cycle. Fault 10 takes the flow as live.
    cover "insert takes a waiting-insert entry" true;
    wait_start := true;
    wait_node := x;
  elsif !w.live then
    bk.relink := true;
  elsif bk.kind != DELETE & w.list = bk.list & FAULT != 1 then
    -- Same list: only X's own word is rewritten. Fault 1 relinks it instead.
    bk.same := true;
  else
    bk.unlink := true;
    bk.old_list := w.list;
    bk.p := w.prev;
    bk.n := w.next;
    bk.free := bk.kind = DELETE;
    bk.relink := bk.kind != DELETE;
  end;
  if bk.kind = PARK & (bk.relink | bk.same) then
    cover "delete parks a flow on the slot it is on" bk.same;
  end;
  if bk.relink | bk.same then
    bk.x_word := w;
  else
    undefine bk.x_word;
  end;
  if !bk.unlink then
    undefine bk.old_list;
  end;
  if bk.relink then
    bk.h := head[bk.list];
  end;

  -- bucket record: an insert writes it unless its flow is parked, a pop or
  -- delete of a live flow reads it, and a pop that completes a waiting
  -- insert reads the old one and writes the insert's
  if bk.kind = INSERT & !wait_start then
    if marked_word(w) then
      error "bucket record replaced before a deleted flow sent it";
    end;
    if !w.live & stored[x] then
      error "bucket record replaced before an earlier pop or delete read it";
    end;
    stored[x] := true;
  elsif (bk.kind = POP | bk.kind = DELETE) & w.live & (bk.kind = POP | !w.deleted) then
    if !stored[x] then
      error "expiry record read before the record of an earlier insert was written";
    end;
    stored[x] := bk.relink;
  end;

  claim(bk.p, nil_link(), nil_link());
  claim(bk.n, bk.p, nil_link());
  claim(bk.h, bk.p, bk.n);
  neighbour_lookup(bk.p, bk.role_p, bk.hit_p);
  neighbour_lookup(bk.n, bk.role_n, bk.hit_n);
  neighbour_lookup(bk.h, bk.role_h, bk.hit_h);
end;

-- Cycle step 3: neighbour reads, at most one a bank, in the order P, N, H

procedure neighbour_read(l : link_t; var role : role_t; var w : word_t);
begin
  if role = READ then
    if !busy[NODE_BANK] then
      busy[NODE_BANK] := true;
      w := bank_word(l.id);
      role := DATA;
    end;
  end;
end;

procedure other_read(b : bank_t; var role : role_t);
begin
  if role = READ then
    if !busy[b] then
      busy[b] := true;
      role := DATA;
    end;
  end;
end;

procedure neighbour_reads();
begin
  if bk.kind = OTHER then
    other_read(other_bank(bk.spread, 1), bk.role_p);
    other_read(other_bank(bk.spread, 2), bk.role_n);
    other_read(other_bank(bk.spread, 3), bk.role_h);
    return;
  end;
  neighbour_read(bk.p, bk.role_p, bk.word_p);
  neighbour_read(bk.n, bk.role_n, bk.word_n);
  neighbour_read(bk.h, bk.role_h, bk.word_h);
end;

function neighbours_done() : boolean;
begin
  return bk.role_p != READ & bk.role_n != READ & bk.role_h != READ;
end;

-- Cycle step 4: room for the write stage

-- Entry held by a lookup: the read stage's X hit, or with the read stage
-- empty the admission lookup of this cycle's candidate
function held() : hit_t;
begin
  if rd.valid then
    if rd.kind != OTHER then
      return rd.x_hit;
    end;
    return NO_HIT;
  end;
  return candidate_hit;
end;

-- Entries neither dirty nor held
function free_entries() : count_t;
var count : count_t;
    hold : hit_t;
begin
  count := 0;
  hold := held();
  for e : index_t do
    if !was_dirty[e] & e != hold then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Words the back stage will write that miss the tracker
function missing_words() : count_t;
var count : count_t;
begin
  if bk.kind = OTHER then
    return WRITE_PORTS;
  end;
  count := 0;
  if (bk.relink | bk.same | bk.free) & bk.x_hit = NO_HIT then
    count := count + 1;
  end;
  if bk.unlink & bk.p.some then
    if bk.hit_p = NO_HIT then
      count := count + 1;
    end;
  end;
  if bk.unlink & bk.n.some then
    if bk.hit_n = NO_HIT then
      count := count + 1;
    end;
  end;
  if bk.relink & bk.h.some then
    if bk.hit_h = NO_HIT then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Cycle step 5: the write stage, ports X, P, N and H

procedure set_port(w : port_t; n : node_t; hit : hit_t; role : role_t; data : word_t);
begin
  enable[w] := true;
  port_holds[w] := NODE_WORD;
  port_node[w] := n;
  port_bank[w] := NODE_BANK;
  port_hit[w] := hit;
  if role = HIT then
    port_word[w] := entry_word(hit, n);
  else
    port_word[w] := data;
  end;
  if real_op(rd) then
    if rd.x = n then
      error "write to a node entry that the operation does not own";
    end;
  end;
end;

procedure prepare_write();
begin
  for w : port_t do
    enable[w] := false;
    direct[w] := false;
    port_hit[w] := NO_HIT;
  end;

  if bk.kind = OTHER then
    for w : port_t do
      enable[w] := true;
      port_holds[w] := OTHER_WORD;
      port_bank[w] := other_bank(bk.spread, w);
    end;
    return;
  end;

  if bk.relink | bk.same | bk.free then
    enable[0] := true;
    port_holds[0] := NODE_WORD;
    port_node[0] := bk.x;
    port_bank[0] := NODE_BANK;
    port_hit[0] := bk.x_hit;
    if bk.free then
      free_word(port_word[0]);
    elsif bk.relink then
      port_word[0] := bk.x_word;
      port_word[0].live := true;
      port_word[0].next := bk.h;
      port_word[0].prev := nil_link();
      port_word[0].list := bk.list;
      port_word[0].deleted := bk.kind = PARK;
    else
      port_word[0] := bk.x_word;
      port_word[0].deleted := bk.kind = PARK;
    end;
  end;
  if bk.unlink & bk.p.some then
    set_port(1, bk.p.id, bk.hit_p, bk.role_p, bk.word_p);
    port_word[1].next := bk.n;
  end;
  if bk.unlink & bk.n.some then
    set_port(2, bk.n.id, bk.hit_n, bk.role_n, bk.word_n);
    port_word[2].prev := bk.p;
  end;
  if bk.relink & bk.h.some then
    set_port(3, bk.h.id, bk.hit_h, bk.role_h, bk.word_h);
    port_word[3].prev := link_to(bk.x);
  end;
end;

function one_bank_write() : boolean;
begin
  for w : port_t do
    if !enable[w] then
      return false;
    end;
    if port_bank[w] != port_bank[0] then
      return false;
    end;
  end;
  return true;
end;

procedure write_stage(x_request : boolean; x_bank : bank_t);
var taken : array [index_t] of boolean;
    slot : array [port_t] of index_t;
    age : array [index_t] of rank_t;
    pick : hit_t;
    e : index_t;
    last : hit_t;
    wrapped : boolean;
begin
  -- Other words go straight to a bank that neither retires nor is wanted by the next X read
  for w : port_t do
    if enable[w] & !direct[w] then
      if !busy[port_bank[w]] & !(x_request & x_bank = port_bank[w]) then
        busy[port_bank[w]] := true;
        direct[w] := true;
      end;
    end;
  end;

  -- Allocation: hits merge, misses take free entries in rotation in port order
  for f : index_t do
    taken[f] := false;
  end;
  for w : port_t do
    if enable[w] & port_hit[w] != NO_HIT then
      taken[port_hit[w]] := true;
    end;
  end;
  last := NO_HIT;
  wrapped := false;
  for w : port_t do
    undefine slot[w];
    if enable[w] & port_hit[w] = NO_HIT then
      pick := NO_HIT;
      for k : index_t do
        e := (pointer + k) % ENTRIES;
        if pick = NO_HIT & !was_dirty[e] & !taken[e] then
          -- Fault 6 ignores the entry held by the read stage's lookup.
          if real_op(rd) & rd.x_hit = e & FAULT != 6 then
            cover "entry skipped because a lookup holds it" true;
          else
            pick := e;
          end;
        end;
      end;
      if pick = NO_HIT then
        error "a written word found no free entry";
      end;
      if last != NO_HIT then
        if pick < last then
          wrapped := true;
        end;
      elsif pick < pointer then
        wrapped := true;
      end;
      taken[pick] := true;
      slot[w] := pick;
      last := pick;
    elsif enable[w] then
      slot[w] := port_hit[w];
    end;
  end;
  if last != NO_HIT then
    pointer := (last + 1) % ENTRIES;
  end;

  -- Words go in after this cycle's retirement. A merge into a word that was
  -- already dirty keeps its age, as the tracker's age order does.
  for f : index_t do
    undefine age[f];
    if was_dirty[f] then
      age[f] := entry[f].age;
    end;
  end;
  retire();
  for w : port_t do
    if enable[w] then
      e := slot[w];
      written[e] := true;
      if direct[w] & port_holds[w] = OTHER_WORD then
        clear_entry(entry[e]);
      elsif direct[w] then
        -- Fault 2 leaves the clean copy that a direct write hits as it was.
        store[port_node[w]] := port_word[w];
        entry[e].holds := NODE_WORD;
        entry[e].id := port_node[w];
        undefine entry[e].bank;
        if FAULT != 2 | port_hit[w] = NO_HIT then
          entry[e].word := port_word[w];
        end;
        entry[e].dirty := false;
        undefine entry[e].age;
        entry[e].watch := false;
      else
        entry[e].holds := port_holds[w];
        if port_holds[w] = NODE_WORD then
          entry[e].id := port_node[w];
          entry[e].word := port_word[w];
          undefine entry[e].bank;
        else
          undefine entry[e].id;
          undefine entry[e].word;
          entry[e].bank := port_bank[w];
        end;
        if was_dirty[e] then
          entry[e].age := age[e];
        else
          entry[e].age := ENTRIES;
        end;
        entry[e].dirty := true;
        entry[e].watch := bk.watch;
      end;
    end;
  end;

  cover "rotation wraps past dirty words of one bank"
    wrapped & entry[ENTRIES-1].dirty & entry[0].dirty
    & entry_bank(ENTRIES-1) = entry_bank(0);

  -- head registers
  if bk.kind != OTHER then
    if bk.unlink & !bk.p.some then
      head[bk.old_list] := bk.n;
    end;
    if bk.relink then
      head[bk.list] := link_to(bk.x);
    end;
  end;

  -- records of pops and deletes of live flows
  if bk.credit then
    if sink = CREDITS then
      error "expiry record sent without a credit";
    end;
    sink := sink + 1;
  end;
end;

-- Age ranks from 0 again, words of this cycle youngest and lower entries first
procedure rank_ages();
var rank : array [index_t] of rank_t;
begin
  for e : index_t do
    undefine rank[e];
    if entry[e].dirty then
      rank[e] := 0;
      for f : index_t do
        if f != e & entry[f].dirty then
          if entry[f].age < entry[e].age | (entry[f].age = entry[e].age & f < e) then
            rank[e] := rank[e] + 1;
          end;
        end;
      end;
    end;
  end;
  for e : index_t do
    if entry[e].dirty then
      entry[e].age := rank[e];
    end;
  end;
end;

-- Cycle step 6: admission, against the back stage as it stands in this cycle

-- A delete of a handle with a waiting insert is held in the command
-- register until the pop of its flow. Fault 11 lets it through.
function command_blocked() : boolean;
begin
  if queue_valid then
    if queue_kind = DELETE then
      return waiting[queue_x] & FAULT != 11;
    end;
  end;
  return false;
end;

-- While an entry is taken, no insert is admitted in the first neighbour
-- cycle of an insert, which may take the other entry at its end.
function insert_settling() : boolean;
begin
  if queue_valid & bk.valid then
    if queue_kind = INSERT & bk.first & bk.kind = INSERT then
      return exists n : node_t do waiting[n] end;
    end;
  end;
  return false;
end;

procedure choose_candidate(command_first : boolean);
var command_ok : boolean;
    pop_ok : boolean;
begin
  command_ok := queue_valid & !command_blocked() & !insert_settling();
  cover "an insert waits for the insert ahead to learn its flow" insert_settling();
  pop_ok := credits > 0;
  if command_ok & (command_first | !pop_ok) then
    candidate := COMMAND;
    if queue_kind != OTHER then
      candidate_hit := lookup(queue_x);
    end;
  elsif pop_ok then
    candidate := POPPER;
    if head[wheel_time].some then
      candidate_hit := lookup(head[wheel_time].id);
    end;
  end;
end;

procedure admit(kind : kind_t; x : node_t; l : list_t; idle : boolean);
begin
  incoming.valid := true;
  incoming.kind := kind;
  incoming.watch := idle & kind != POP;
  incoming.x_have := false;
  incoming.x := x;
  incoming.x_hit := NO_HIT;
  if candidate_hit != NO_HIT then
    -- a clean entry taken by this cycle's write stage loses its hit
    if !written[candidate_hit] then
      incoming.x_hit := candidate_hit;
      incoming.x_have := true;
      cover "X read forwarded from a pending word" entry[candidate_hit].dirty;
    end;
  end;
  if real_op(rd) then
    if rd.x = x then
      error "node entry given to a second owner";
    end;
  end;
  if back_owns(x, false) then
    error "node entry given to a second owner";
  end;
  incoming.credit := kind = POP | kind = DELETE;
  incoming.complete := false;
  if incoming.credit then
    credits := credits - 1;
  end;
  if kind = POP then
    incoming.old_list := l;
  else
    incoming.list := l;
  end;
end;

procedure admission(tick : boolean; open : boolean; idle : boolean);
var x : node_t;
    k : kind_t;
    l : list_t;
    blocked : boolean;
    pop_head : link_t;
begin
  if !open | candidate = NOBODY then
    return;
  end;

  if candidate = COMMAND & queue_kind = OTHER then
    incoming.valid := true;
    incoming.kind := OTHER;
    incoming.spread := queue_spread;
    incoming.watch := idle;
    incoming.x_have := false;
    incoming.credit := false;
    incoming.x_hit := NO_HIT;
    queue_valid := false;
    undefine queue_kind;
    undefine queue_spread;
    return;
  end;

  if candidate = COMMAND then
    -- X against every node the back stage owns, learned in this cycle included.
    -- Fault 4 compares X only with the nodes known before this cycle.
    x := queue_x;
    k := queue_kind;
    blocked := back_owns(x, FAULT = 4);
    if real_op(rd) then
      blocked := blocked | rd.x = x;
    end;
    if blocked then
      return;
    end;

    -- A refresh or insert of a handle with a waiting insert updates the entry
    -- and does not enter the pipe. Every command goes to the slot after T, so
    -- the entry keeps only its place.
    if waiting[x] & k != DELETE then
      if !ref_waiting[x] then
        error "entry updated for a handle with no waiting insert";
      end;
      cover "refresh updates a waiting insert" k = REFRESH;
      cover "insert updates a waiting insert" k = INSERT;
      queue_valid := false;
      undefine queue_kind;
      undefine queue_x;
      return;
    end;
    if ref_waiting[x] then
      if k = DELETE then
        error "delete admitted while an insert of its handle waits";
      end;
      error "command of a waiting handle entered the pipe";
    end;

    -- A delete without a credit parks its flow on slot T.
    l := (wheel_time + 1) % FINE_SLOTS;
    if k = DELETE & credits = 0 then
      k := PARK;
      l := wheel_time;
    end;
    admit(k, x, l, idle);
    incoming.reason_ref := false;

    -- reference copy, in which a flow marked deleted counts as free and an
    -- insert of it waits in an entry
    if k = INSERT then
      if !ref_word[x].live then
        ref_push(x, l);
      elsif ref_word[x].deleted then
        ref_waiting[x] := true;
      elsif ref_word[x].list != l then
        ref_unlink(x);
        ref_push(x, l);
      end;
    elsif ref_word[x].live & !marked_word(ref_word[x]) then
      incoming.reason_ref := k = PARK;
      if k = REFRESH & ref_word[x].list != l then
        ref_unlink(x);
        ref_push(x, l);
      elsif k = DELETE then
        ref_unlink(x);
        free_word(ref_word[x]);
      elsif k = PARK then
        if ref_word[x].list != l then
          ref_unlink(x);
          ref_push(x, l);
        end;
        ref_word[x].deleted := true;
      end;
    end;
    queue_valid := false;
    undefine queue_kind;
    undefine queue_x;
    return;
  end;

  -- A pop is admitted against the head register of slot T, which must be final.
  pop_head := head[wheel_time];
  if back_writes_head(wheel_time) then
    return;
  end;
  if pop_head.some then
    if back_owns(pop_head.id, false) then
      cover "pop waits for a command that owns the head node" bk.kind != POP;
      return;
    end;
  end;
  if pop_head != ref_head[wheel_time] then
    error "pop took a node other than the head of slot T at its admission";
  end;
  if !pop_head.some then
    -- empty slot: the pop is void, and T advances if a tick is pending and
    -- no command is held
    if tick & !command_blocked() then
      wheel_time := (wheel_time + 1) % FINE_SLOTS;
    end;
    return;
  end;
  x := pop_head.id;
  admit(POP, x, wheel_time, idle);
  incoming.reason_ref := ref_word[x].deleted;

  -- The pop of a flow with a waiting insert takes the entry, freed here.
  incoming.complete := waiting[x];
  waiting[x] := false;
  if incoming.complete != ref_waiting[x] then
    error "pop and the admission-order copy disagree on a waiting insert";
  end;
  cover "pop completes a waiting insert" incoming.complete;
  ref_unlink(x);
  if ref_waiting[x] then
    ref_waiting[x] := false;
    ref_push(x, (wheel_time + 1) % FINE_SLOTS);
  else
    free_word(ref_word[x]);
  end;
end;

-- One clock cycle

procedure cycle(command_first : boolean; tick : boolean);
var rd_start : boolean;
    bk_start : boolean;
    idle : boolean;
    finished : boolean;
    x_request : boolean;
    x_bank : bank_t;
    x_grant : boolean;
    read_go : boolean;
    move : boolean;
    room : boolean;
    open : boolean;
begin
  rd_start := rd.valid;
  bk_start := bk.valid;
  idle := !rd.valid & !bk.valid & !any_dirty();
  for e : index_t do
    was_dirty[e] := entry[e].dirty;
    written[e] := false;
  end;
  for b : bank_t do
    busy[b] := false;
    bank_dirty[b] := false;
    retiring[b] := NO_HIT;
  end;
  for e : index_t do
    if was_dirty[e] then
      bank_dirty[entry_bank(e)] := true;
    end;
  end;
  candidate := NOBODY;
  candidate_hit := NO_HIT;
  wait_start := false;
  choose_candidate(command_first);

  -- Retirement wins its bank. Fault 3 lets reads go first.
  if FAULT != 3 then
    choose_retirement();
  end;
  if bk.valid & bk.first then
    learn();
  end;
  if bk.valid & !bk.write then
    neighbour_reads();
  end;

  -- X read of the read stage, unless its word is known
  x_request := false;
  undefine x_bank;
  if rd.valid then
    x_request := !rd.x_have;
    if rd.kind = OTHER then
      x_bank := other_bank(rd.spread, 0);
    else
      x_bank := NODE_BANK;
    end;
  end;

  -- The first word of a four-word write to one bank goes ahead of the next
  -- X read of that bank. Fault 7 lets that read go first.
  if bk.valid & bk.write then
    prepare_write();
    if one_bank_write() & !busy[port_bank[0]] & FAULT != 7 then
      busy[port_bank[0]] := true;
      direct[0] := true;
      cover "first word of a one-bank write goes ahead of the next X read"
        x_request & x_bank = port_bank[0];
    end;
  end;

  x_grant := false;
  if x_request then
    if !busy[x_bank] then
      busy[x_bank] := true;
      x_grant := true;
      if rd.kind != OTHER then
        rd.x_word := bank_word(rd.x);
      end;
    end;
  end;
  if FAULT = 3 then
    choose_retirement();
  end;

  read_go := rd.valid & (!bk.valid | bk.write) & (rd.x_have | x_grant);

  -- move to the write stage
  move := false;
  if bk.valid & !bk.write & neighbours_done() then
    room := free_entries() >= WRITE_PORTS;
    cover "room rule holds an operation whose words would not fit"
      !room & missing_words() > free_entries();

    -- Fault 8 drops the room rule.
    move := room | FAULT = 8;
  end;

  finished := false;
  if bk.valid & bk.write then
    write_stage(x_request, x_bank);
    finished := true;
  else
    retire();
  end;

  -- Admission opens once the read stage is empty. Fault 5 opens it to a
  -- command in the cycle that the read stage moves on, before its operation
  -- learns its nodes.
  clear_stage(incoming);
  open := !rd_start | (FAULT = 5 & read_go & candidate = COMMAND);
  admission(tick, open, idle);

  -- The entry an insert takes in its first neighbour cycle is valid from
  -- the next cycle, so admission in this cycle still sees it missing.
  if wait_start then
    if waiting[wait_node] then
      error "second waiting-insert entry for a handle";
    end;
    waiting[wait_node] := true;
  end;

  -- stage registers
  if read_go then
    bk := rd;
    bk.first := true;
    bk.write := false;
    if x_grant then
      bk.x_have := true;
    end;
    clear_stage(rd);
  elsif finished then
    clear_stage(bk);
  elsif bk.valid then
    bk.first := false;
    bk.write := move;
  end;
  if x_grant & rd.valid then
    rd.x_have := true;
  end;
  if incoming.valid then
    rd := incoming;
  end;

  -- A bank that held a dirty word retires one in every cycle.
  for b : bank_t do
    if bank_dirty[b] & retiring[b] = NO_HIT then
      error "a dirty word missed a retirement cycle of its bank";
    end;
  end;
  cover "a word waits a cycle for its bank"
    exists e : index_t do was_dirty[e] & entry[e].dirty end;
  rank_ages();

  -- The oldest operation waits for nothing but banks and room, so it bounds them all.
  if !rd.valid & !bk.valid then
    oldest_age := 0;
  elsif finished | !(rd_start | bk_start) then
    oldest_age := 0;
  elsif oldest_age = OP_BOUND then
    error "oldest operation did not finish within its bound";
  else
    oldest_age := oldest_age + 1;
  end;

  -- A command admitted into an idle pipe with no dirty word starts the commit bound count.
  if incoming.valid & incoming.watch then
    lone_valid := true;
    lone_age := 0;
  elsif lone_valid then
    lone_age := lone_age + 1;
    if lone_age = LONE_BOUND then
      if (rd.valid & rd.watch) | (bk.valid & bk.watch)
         | exists e : index_t do entry[e].dirty & entry[e].watch end then
        error "lone operation missed the commit bound";
      end;
      lone_valid := false;
      undefine lone_age;
    end;
  end;

  undefine was_dirty;
  undefine written;
  undefine busy;
  undefine bank_dirty;
  undefine retiring;
  undefine candidate;
  undefine candidate_hit;
  undefine wait_start;
  undefine wait_node;
  undefine incoming;
  undefine enable;
  undefine port_holds;
  undefine port_node;
  undefine port_bank;
  undefine port_hit;
  undefine port_word;
  undefine direct;
end;

-- The merge buffer returns a credit only once the shard has none left,
-- which keeps the state count down and still uses every credit.
procedure return_credit();
begin
  if credits = 0 & sink > 0 then
    sink := sink - 1;
    credits := credits + 1;
  end;
end;

-- Startstate

startstate "reset"
begin
  for n : node_t do
    free_word(store[n]);
    free_word(ref_word[n]);
    stored[n] := false;
  end;
  for e : index_t do
    clear_entry(entry[e]);
  end;
  pointer := 0;
  for l : list_t do
    head[l] := nil_link();
    ref_head[l] := nil_link();
  end;
  clear_stage(rd);
  clear_stage(bk);
  queue_valid := false;
  undefine queue_kind;
  undefine queue_spread;
  undefine queue_x;
  for n : node_t do
    waiting[n] := false;
    ref_waiting[n] := false;
  end;
  wheel_time := 0;
  credits := CREDITS;
  sink := 0;
  lone_valid := false;
  undefine lone_age;
  oldest_age := 0;
  undefine was_dirty;
  undefine written;
  undefine busy;
  undefine bank_dirty;
  undefine retiring;
  undefine candidate;
  undefine candidate_hit;
  undefine wait_start;
  undefine wait_node;
  undefine incoming;
  undefine enable;
  undefine port_holds;
  undefine port_node;
  undefine port_bank;
  undefine port_hit;
  undefine port_word;
  undefine direct;
end;

-- One rule is one clock cycle. A command of a modelled flow or of another
-- flow may enter the empty queue head first, and every command goes to the
-- fine slot after T. command_first picks the command when it and the popper
-- both wait, and tick says whether a tick is pending when a pop finds slot T
-- empty. The parameters are enumerated only where they can change the outcome.

ruleset kind : 0..2; n : node_t; command_first : boolean; tick : boolean do
  rule "cycle with a new command"
    !queue_valid
    & (command_first -> !rd.valid)
    & (tick -> (!rd.valid & !head[wheel_time].some))
  ==>
  begin
    return_credit();
    queue_valid := true;
    if kind = 0 then
      queue_kind := INSERT;
    elsif kind = 1 then
      queue_kind := REFRESH;
    else
      queue_kind := DELETE;
    end;
    queue_x := n;
    cycle(command_first, tick);
  end;
end;

ruleset other : 0..2; command_first : boolean; tick : boolean do
  rule "cycle"
    (other != 0 -> !queue_valid)
    & (command_first -> (!rd.valid & (queue_valid | other != 0)))
    & (tick -> (!rd.valid & !head[wheel_time].some))
  ==>
  begin
    return_credit();
    if other != 0 then
      queue_valid := true;
      queue_kind := OTHER;
      queue_spread := other = 2;
      undefine queue_x;
    end;
    cycle(command_first, tick);
  end;
end;

-- Properties

invariant "credits are conserved"
  credits + sink + reserved() = CREDITS;

invariant "no node is held by two entries"
  forall e : index_t do
    forall f : index_t do
      (e < f & entry[e].holds = NODE_WORD & entry[f].holds = NODE_WORD)
        -> entry[e].id != entry[f].id
    end
  end;

invariant "a clean copy equals its bank"
  forall e : index_t do
    (entry[e].holds = NODE_WORD & !entry[e].dirty) -> entry[e].word = store[entry[e].id]
  end;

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
    last := nil_link();
    steps := 0;
    while cur.some do
      if steps = NODES | seen[cur.id] then
        return false;
      end;
      w := newest(cur.id);
      if !w.live | w.prev != last | w.list != l then
        return false;
      end;
      seen[cur.id] := true;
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
  (!rd.valid & !bk.valid) -> idle_matches();

invariant "lists intact when idle"
  (!rd.valid & !bk.valid) -> lists_intact();

invariant "no write is lost when the tracker is clean"
  (!rd.valid & !bk.valid & !any_dirty()) ->
    forall n : node_t do store[n] = ref_word[n] end;

cover "two operations in flight"
  rd.valid & bk.valid;

-- Deleted flows
invariant "deleted flows wait on slot T"
  forall n : node_t do
    marked_word(ref_word[n]) -> ref_word[n].list = wheel_time
  end;

invariant "waiting entries equal the admission-order copy when idle"
  (!rd.valid & !bk.valid) -> forall n : node_t do waiting[n] = ref_waiting[n] end;

invariant "a waiting insert's flow is parked on slot T"
  forall n : node_t do
    ref_waiting[n] -> marked_word(ref_word[n])
  end;

liveness "a waiting insert is linked"
  forall n : node_t do !waiting[n] end;

cover "a delete of a handle with a waiting insert is held"
  command_blocked();

cover "pop waits for a delete that parks on slot T"
  bk.valid & bk.kind = PARK & !bk.first & bk.relink & !rd.valid & credits > 0;
