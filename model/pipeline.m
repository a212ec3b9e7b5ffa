-- Ulysses-DIR slice pipeline, cycle by cycle, against an atomic reference

const
  SETS: 2;
  WAYS: 1;
  TAGS: 2;
  NODES: 2;
  BUSY_DEPTH: 1;
  RES_DEPTH: 1;

  -- Variants that must fail: the first slot rule of the plan (a read in
  -- any cycle with no write), and a bypass that stops once the write has
  -- reached the way.
  ANY_FREE_SLOT: false;
  BYPASS_UNTIL_WRITE: false;

  -- Whether a C stage that writes nothing clears the write register or
  -- leaves it as it was. Both are checked.
  KEEP_WRITE_REGISTER: false;

type
  SetIndex: scalarset(SETS);
  WayIndex: 0..WAYS-1;
  Tag: scalarset(TAGS);
  NodeId: scalarset(NODES);

  Opcode: enum { READ_SHARED, READ_OWNED, LOAD_LINKED, STORE_COND,
                 WRITEBACK, PURGE_DONE };

  Kind: enum { DATA, DATA_HEAD, HEAD, SC_OK, SC_FAIL, WB_ACK, WB_STALE,
               RETRY, DONE_ACK, PROTOCOL_ERROR };

  LineState: enum { HOME, FRESH, GONE };

  -- A HOME word is all zeros in the SRAM. Its tag and head are left
  -- undefined here so that sets, tags and nodes stay symmetric.
  Entry: record
    state: LineState;
    tag: Tag;
    head: NodeId;
    reserved: boolean;
  end;

  SetWords: array [WayIndex] of Entry;
  Directory: array [SetIndex] of SetWords;

  Request: record
    op: Opcode;
    set: SetIndex;
    tag: Tag;
    node: NodeId;
  end;

  BusyEntry: record
    valid: boolean;
    set: SetIndex;
    tag: Tag;
    head: NodeId;
  end;

  ResEntry: record
    valid: boolean;
    set: SetIndex;
    tag: Tag;
    node: NodeId;
  end;

  Tables: record
    busy: array [0..BUSY_DEPTH-1] of BusyEntry;
    res: array [0..RES_DEPTH-1] of ResEntry;
    res_pointer: 0..RES_DEPTH-1;
    victim_pointer: WayIndex;
  end;

  Outcome: record
    kind: Kind;
    old: NodeId;
    write: boolean;
    way: WayIndex;
    entry: Entry;
    purge: boolean;
    purge_tag: Tag;
    purge_head: NodeId;
  end;

  Stage: record
    valid: boolean;
    request: Request;
    words: SetWords;
  end;

  WriteRegister: record
    valid: boolean;
    pending: boolean;
    set: SetIndex;
    way: WayIndex;
    entry: Entry;
  end;

var
  ways: Directory;
  tables: Tables;
  read_stage: Stage;
  data_stage: Stage;
  write_register: WriteRegister;

  reference: Directory;
  reference_tables: Tables;

-- shared procedures

procedure clear_entry(var e: Entry);
begin
  e.state := HOME;
  undefine e.tag;
  undefine e.head;
  e.reserved := false;
end;

procedure clear_stage(var s: Stage);
begin
  s.valid := false;
  undefine s.request;
  undefine s.words;
end;

procedure remove_reservations(var t: Tables; set: SetIndex; tag: Tag);
begin
  for i: 0..RES_DEPTH-1 do
    if t.res[i].valid then
      if t.res[i].set = set & t.res[i].tag = tag then
        t.res[i].valid := false;
        undefine t.res[i].set;
        undefine t.res[i].tag;
        undefine t.res[i].node;
      end;
    end;
  end;
end;

function reserved_by(t: Tables; r: Request): boolean;
begin
  return exists i: 0..RES_DEPTH-1 do
    t.res[i].valid & t.res[i].set = r.set & t.res[i].tag = r.tag
    & t.res[i].node = r.node
  endexists;
end;

procedure reserve(var t: Tables; r: Request);
var slot: 0..RES_DEPTH;
begin
  slot := RES_DEPTH;
  for i: 0..RES_DEPTH-1 do
    if slot = RES_DEPTH & t.res[i].valid then
      if t.res[i].node = r.node then slot := i; end;
    end;
  end;
  for i: 0..RES_DEPTH-1 do
    if slot = RES_DEPTH & !t.res[i].valid then slot := i; end;
  end;
  if slot = RES_DEPTH then
    slot := t.res_pointer;
    t.res_pointer := (t.res_pointer + 1) % RES_DEPTH;
  end;
  t.res[slot].valid := true;
  t.res[slot].set := r.set;
  t.res[slot].tag := r.tag;
  t.res[slot].node := r.node;
end;

-- the C-stage decision, shared by the pipeline and the reference

procedure decide(r: Request; words: SetWords; var t: Tables; var o: Outcome);
var
  hit: boolean;
  hit_way: WayIndex;
  free: boolean;
  free_way: WayIndex;
  busy_hit: boolean;
  busy_slot: 0..BUSY_DEPTH;
  e: Entry;
  w: WayIndex;
begin
  undefine o;
  o.write := false;
  o.purge := false;

  -- purge done looks at the busy table only
  if r.op = PURGE_DONE then
    o.kind := PROTOCOL_ERROR;
    for i: 0..BUSY_DEPTH-1 do
      if t.busy[i].valid then
        if t.busy[i].set = r.set & t.busy[i].tag = r.tag & t.busy[i].head = r.node then
          t.busy[i].valid := false;
          undefine t.busy[i].set;
          undefine t.busy[i].tag;
          undefine t.busy[i].head;
          o.kind := DONE_ACK;
        end;
      end;
    end;
    return;
  end;

  busy_hit := exists i: 0..BUSY_DEPTH-1 do
    t.busy[i].valid & t.busy[i].set = r.set & t.busy[i].tag = r.tag
  endexists;
  if busy_hit then
    if r.op = WRITEBACK then o.kind := WB_STALE; else o.kind := RETRY; end;
    return;
  end;

  hit := false;
  free := false;
  for i: WayIndex do
    if !hit & words[i].state != HOME & words[i].tag = r.tag then
      hit := true;
      hit_way := i;
    end;
    if !free & words[i].state = HOME then
      free := true;
      free_way := i;
    end;
  end;

  switch r.op
  case READ_SHARED, LOAD_LINKED, READ_OWNED:
    if hit then
      w := hit_way;
      e := words[w];
      o.old := e.head;
      if e.state = FRESH then o.kind := DATA_HEAD; else o.kind := HEAD; end;
      e.head := r.node;
      if r.op = READ_OWNED then
        e.state := GONE;
        e.reserved := false;
        remove_reservations(t, r.set, r.tag);
      elsif r.op = LOAD_LINKED then
        e.reserved := true;
      end;
    else
      if free then
        w := free_way;
      else
        busy_slot := BUSY_DEPTH;
        for i: 0..BUSY_DEPTH-1 do
          if busy_slot = BUSY_DEPTH & !t.busy[i].valid then busy_slot := i; end;
        end;
        if busy_slot = BUSY_DEPTH then
          o.kind := RETRY;
          return;
        end;
        w := t.victim_pointer;
        t.victim_pointer := (t.victim_pointer + 1) % WAYS;
        t.busy[busy_slot].valid := true;
        t.busy[busy_slot].set := r.set;
        t.busy[busy_slot].tag := words[w].tag;
        t.busy[busy_slot].head := words[w].head;
        remove_reservations(t, r.set, words[w].tag);
        o.purge := true;
        o.purge_tag := words[w].tag;
        o.purge_head := words[w].head;
      end;
      e.tag := r.tag;
      e.head := r.node;
      e.reserved := r.op = LOAD_LINKED;
      if r.op = READ_OWNED then e.state := GONE; else e.state := FRESH; end;
      o.kind := DATA;
    end;
    if r.op = LOAD_LINKED then reserve(t, r); end;

  case STORE_COND:
    if !hit then
      o.kind := SC_FAIL;
      return;
    end;
    w := hit_way;
    e := words[w];
    if e.reserved & reserved_by(t, r) then
      o.kind := SC_OK;
      o.old := e.head;
      e.state := GONE;
      e.head := r.node;
      e.reserved := false;
      remove_reservations(t, r.set, r.tag);
    else
      o.kind := SC_FAIL;
      return;
    end;

  case WRITEBACK:
    if hit & words[hit_way].state = GONE & words[hit_way].head = r.node then
      w := hit_way;
      clear_entry(e);
      remove_reservations(t, r.set, r.tag);
      o.kind := WB_ACK;
    else
      o.kind := WB_STALE;
      return;
    end;
  end;

  if e != words[w] then
    o.write := true;
    o.way := w;
    o.entry := e;
  end;
end;

-- one clock edge of the slice

procedure clock_edge(read: boolean; r: Request);
var
  view: SetWords;
  result: Outcome;
  expected: Outcome;
  request: Request;
  bypass: boolean;
begin
  -- C: decide from the registered read data and the write register
  if data_stage.valid then
    request := data_stage.request;
    view := data_stage.words;
    bypass := write_register.valid & write_register.set = request.set;
    if BYPASS_UNTIL_WRITE then bypass := bypass & write_register.pending; end;
    if bypass then view[write_register.way] := write_register.entry; end;
    decide(request, view, tables, result);

    decide(request, reference[request.set], reference_tables, expected);
    if expected.write then
      reference[request.set][expected.way] := expected.entry;
    end;
    assert result.kind = expected.kind "response kind differs from the reference";
    if !isundefined(expected.old) then
      assert result.old = expected.old "old head differs from the reference";
    end;
    assert result.purge = expected.purge "purge differs from the reference";
    if expected.purge then
      assert result.purge_tag = expected.purge_tag & result.purge_head = expected.purge_head
        "purged line differs from the reference";
    end;
  end;

  -- W: the way is written from the write register
  if write_register.pending then
    ways[write_register.set][write_register.way] := write_register.entry;
    write_register.pending := false;
  end;

  if data_stage.valid then
    if result.write then
      write_register.valid := true;
      write_register.pending := true;
      write_register.set := request.set;
      write_register.way := result.way;
      write_register.entry := result.entry;
    elsif !KEEP_WRITE_REGISTER then
      write_register.valid := false;
      undefine write_register.set;
      undefine write_register.way;
      undefine write_register.entry;
    end;
  end;

  -- Q: read data registered
  data_stage := read_stage;

  -- R: address the ways
  if read then
    read_stage.valid := true;
    read_stage.request := r;
    read_stage.words := ways[r.set];
  else
    clear_stage(read_stage);
  end;
end;

-- The slot rule: a read only in a cycle with no write that follows a cycle
-- with no read. The write of the request in C is due at the next edge.
function read_allowed(): boolean;
begin
  if ANY_FREE_SLOT then
    return !write_register.pending;
  end;
  return !write_register.pending & !read_stage.valid;
end;

ruleset op: Opcode; set: SetIndex; tag: Tag; node: NodeId do
  rule "request read"
    read_allowed()
  ==>
  var r: Request;
  begin
    r.op := op;
    r.set := set;
    r.tag := tag;
    r.node := node;
    clock_edge(true, r);
  end;
end;

rule "no read"
  read_stage.valid | data_stage.valid | write_register.pending
==>
var r: Request;
begin
  undefine r;
  clock_edge(false, r);
end;

startstate "after init"
begin
  for s: SetIndex do
    for w: WayIndex do
      clear_entry(ways[s][w]);
      clear_entry(reference[s][w]);
    end;
  end;
  for i: 0..BUSY_DEPTH-1 do
    undefine tables.busy[i];
    tables.busy[i].valid := false;
  end;
  for i: 0..RES_DEPTH-1 do
    undefine tables.res[i];
    tables.res[i].valid := false;
  end;
  tables.res_pointer := 0;
  tables.victim_pointer := 0;
  reference_tables := tables;
  clear_stage(read_stage);
  clear_stage(data_stage);
  undefine write_register;
  write_register.valid := false;
  write_register.pending := false;
end;

invariant "tables agree with the reference"
  tables = reference_tables;

invariant "directory agrees with the reference once the pipeline drains"
  (!read_stage.valid & !data_stage.valid & !write_register.pending)
    -> ways = reference;
