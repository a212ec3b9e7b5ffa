-- Ulysses-DIR messages between one slice, the router and two nodes

const
  NODE_COUNT: 2;
  LINE_COUNT: 2;
  REQUEST_SLOTS: 2;
  HEADER_SLOTS: 2;
  DATA_SLOTS: 2;
  LINK_SLOTS: 4;

  -- List members send LOAD_LINKED and READ_OWNED (node rules 7 and 8).
  -- Off only to cut a variant down to its time limit.
  MEMBER_REQUESTS: true;

  -- Reservation table size. With one entry per node it never fills. With
  -- one entry for both nodes a LOAD_LINKED can find it full, and that
  -- entry is then both the lowest aged one and the one at the pointer.
  -- No other size is modelled.
  RES_DEPTH: 2;

  -- Contention as in the progress guarantee. Nodes send only LOAD_LINKED
  -- and STORE_COND, and an owner its WRITEBACK. One node may give up
  -- after its LOAD_LINKED and then sends nothing more of its own.
  LLSC_ONLY: false;
  GIVE_UP: false;

  -- Node and router rules. Each is switched off in one variant to show
  -- the failure it prevents; the checked configuration has all of them.
  HOLD_RULE: true;
  PURGE_FIRST_RULE: true;
  DRAM_FIRST_RULE: true;
  DRAIN_RULE: true;
  PURGE_ROOM_RULE: true;
  STORE_RULE: true;
  REJOIN_RULE: true;
  RESEND_RULE: true;
  RESEND_HELD_RULE: true;

  -- Slice rules of release 1.2. A LOAD_LINKED that finds the table full
  -- takes an aged entry, and it does so even when its own line has an
  -- entry already.
  AGEING_RULE: true;
  AGED_FIRST_RULE: true;

type
  Node: scalarset(NODE_COUNT);
  Line: scalarset(LINE_COUNT);

  Opcode: enum { READ_SHARED, READ_OWNED, LOAD_LINKED, STORE_COND,
                 WRITEBACK, PURGE_DONE };

  Kind: enum { DATA, DATA_HEAD, HEAD, SC_OK, SC_FAIL, WB_ACK, WB_STALE,
               RETRY, PURGE, DONE_ACK };

  LineState: enum { HOME, FRESH, GONE };

  Entry: record
    state: LineState;
    tag: Line;
    head: Node;
    reserved: boolean;
  end;

  BusyEntry: record
    valid: boolean;
    line: Line;
    head: Node;
  end;

  Reservation: record
    valid: boolean;
    line: Line;
    aged: boolean;
  end;

  Request: record
    op: Opcode;
    line: Line;
    node: Node;
  end;

  Response: record
    kind: Kind;
    line: Line;
    node: Node;
    old: Node;
    current: boolean;
  end;

  -- Messages between the two nodes, always to the other one. A LINK is
  -- the forward of a node that already holds a place in the list.
  LinkKind: enum { FORWARD_SHARED, FORWARD_OWNED, LINK_SHARED, LINK_OWNED,
                   FORWARD_DATA, INVALIDATE, INVALIDATE_ACK };

  LinkMessage: record
    kind: LinkKind;
    line: Line;
    current: boolean;
    owner: boolean;
    successor: boolean;
  end;

  Link: record
    count: 0..LINK_SLOTS;
    slots: array [0..LINK_SLOTS-1] of LinkMessage;
  end;

  NodeState: enum {
    IDLE,
    WAIT_READ, WAIT_OWNED, WAIT_SC, WAIT_WB, WAIT_PD,
    WAIT_OLD_SHARED, WAIT_OLD_OWNED,
    WAIT_REJOIN, WAIT_UPGRADE, REJOINED, LINKING_OWNED,
    LINK_WAIT_SHARED, LINK_WAIT_OWNED,
    SHARED, EXCLUSIVE,
    PURGING_EXCLUSIVE, PURGING_PD, PURGING_WB,
    SEND_PD, SEND_WB
  };

  Forward: enum { NO_FORWARD, HELD_SHARED, HELD_OWNED,
                  HELD_LINK_SHARED, HELD_LINK_OWNED };

  NodeLine: record
    state: NodeState;
    owner: boolean;
    next: boolean;
    current: boolean;
    reserved: boolean;
    purge: boolean;
    forward: Forward;
    invalidate: boolean;
    purge_done_sent: boolean;
    resend: boolean;
    from_exclusive: boolean;
    store_due: boolean;
    won: boolean;
  end;

var
  directory: Entry;
  busy: BusyEntry;
  reservations: array [Node] of Reservation;

  requests: array [0..REQUEST_SLOTS-1] of Request;
  request_count: 0..REQUEST_SLOTS;
  headers: array [0..HEADER_SLOTS-1] of Response;
  header_count: 0..HEADER_SLOTS;
  data: array [0..DATA_SLOTS-1] of Response;
  data_count: 0..DATA_SLOTS;
  links: array [Node] of Link;

  nodes: array [Node] of array [Line] of NodeLine;
  stopped: array [Node] of boolean;

  -- ghost state: memory holds the last written value, live reservations,
  -- STORE_COND failures after the stale entry has aged
  memory_current: array [Line] of boolean;
  live_reservation: array [Node] of array [Line] of boolean;
  late_failures: 0..2;

-- state groups

function other(n: Node): Node;
var result: Node;
begin
  for m: Node do
    if m != n then result := m; end;
  end;
  return result;
end;


-- a list member with a request or a link of its own still open
function member(state: NodeState): boolean;
begin
  return state = WAIT_REJOIN | state = WAIT_UPGRADE | state = REJOINED
       | state = LINKING_OWNED;
end;

function holds_copy(state: NodeState): boolean;
begin
  return state = SHARED | state = EXCLUSIVE | state = WAIT_SC
       | state = PURGING_EXCLUSIVE | state = PURGING_PD | state = PURGING_WB
       | state = SEND_PD | state = SEND_WB | state = WAIT_WB | member(state);
end;

function readable(state: NodeState): boolean;
begin
  return state = SHARED | state = EXCLUSIVE | state = WAIT_SC
       | state = PURGING_EXCLUSIVE | member(state);
end;

-- A member request is not modelled while the other node has a
-- STORE_COND or a member request of its own open for the line. With a
-- head pointer alone the two could not tell which of their places a
-- later message is for.
function other_open(n: Node; x: Line): boolean;
var state: NodeState;
begin
  state := nodes[other(n)][x].state;
  return state = WAIT_SC | member(state)
       | state = LINK_WAIT_SHARED | state = LINK_WAIT_OWNED;
end;

function holds_nothing(n: Node; x: Line): boolean;
begin
  return !nodes[n][x].purge & nodes[n][x].forward = NO_FORWARD
       & !nodes[n][x].invalidate;
end;

function tracked(x: Line): boolean;
begin
  return (directory.state != HOME & directory.tag = x)
       | (busy.valid & busy.line = x);
end;

-- channels

procedure send_request(op: Opcode; x: Line; n: Node);
begin
  assert request_count < REQUEST_SLOTS "request channel overflow";
  requests[request_count].op := op;
  requests[request_count].line := x;
  requests[request_count].node := n;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i := 0 to REQUEST_SLOTS - 2 do
    if i + 1 < request_count then requests[i] := requests[i + 1]; end;
  end;
  request_count := request_count - 1;
  undefine requests[request_count];
end;

procedure pop_header();
begin
  for i := 0 to HEADER_SLOTS - 2 do
    if i + 1 < header_count then headers[i] := headers[i + 1]; end;
  end;
  header_count := header_count - 1;
  undefine headers[header_count];
end;

procedure remove_data(index: 0..DATA_SLOTS-1);
begin
  for i := 0 to DATA_SLOTS - 2 do
    if i >= index & i + 1 < data_count then data[i] := data[i + 1]; end;
  end;
  data_count := data_count - 1;
  undefine data[data_count];
end;

procedure send_link(n: Node; kind: LinkKind; x: Line);
var target: Node;
begin
  target := other(n);
  assert links[target].count < LINK_SLOTS "link overflow";
  links[target].slots[links[target].count].kind := kind;
  links[target].slots[links[target].count].line := x;
  links[target].count := links[target].count + 1;
end;

-- An acknowledge hands back the ownership of a node that leaves.
procedure send_acknowledge(n: Node; x: Line; owner: boolean);
var target: Node;
begin
  target := other(n);
  assert links[target].count < LINK_SLOTS "link overflow";
  links[target].slots[links[target].count].kind := INVALIDATE_ACK;
  links[target].slots[links[target].count].line := x;
  links[target].slots[links[target].count].owner := owner;
  links[target].count := links[target].count + 1;
end;

-- successor: the sender keeps a place in the list after it has answered
procedure send_data(n: Node; x: Line; owner: boolean; successor: boolean);
var target: Node;
begin
  target := other(n);
  assert links[target].count < LINK_SLOTS "link overflow";
  links[target].slots[links[target].count].kind := FORWARD_DATA;
  links[target].slots[links[target].count].line := x;
  links[target].slots[links[target].count].current := nodes[n][x].current;
  links[target].slots[links[target].count].owner := owner;
  links[target].slots[links[target].count].successor := successor;
  links[target].count := links[target].count + 1;
end;

procedure remove_link(target: Node; index: 0..LINK_SLOTS-1);
begin
  for i := 0 to LINK_SLOTS - 2 do
    if i >= index & i + 1 < links[target].count then
      links[target].slots[i] := links[target].slots[i + 1];
    end;
  end;
  links[target].count := links[target].count - 1;
  undefine links[target].slots[links[target].count];
end;

-- node line procedures

procedure drop_line(n: Node; x: Line);
begin
  nodes[n][x].state := IDLE;
  undefine nodes[n][x].owner;
  undefine nodes[n][x].next;
  undefine nodes[n][x].current;
  undefine nodes[n][x].reserved;
  undefine nodes[n][x].from_exclusive;
  nodes[n][x].resend := false;
  nodes[n][x].store_due := false;
  nodes[n][x].won := false;
end;

-- A member that gives up its copy keeps its new place and waits for the
-- data that its link brings.
procedure give_up_copy(n: Node; x: Line);
begin
  undefine nodes[n][x].owner;
  undefine nodes[n][x].next;
  undefine nodes[n][x].current;
  if nodes[n][x].state = LINKING_OWNED then
    nodes[n][x].state := LINK_WAIT_OWNED;
  else
    nodes[n][x].state := LINK_WAIT_SHARED;
    nodes[n][x].reserved := false;
  end;
end;

procedure write_memory(n: Node; x: Line);
begin
  assert nodes[n][x].current "stale data written to DRAM";
  memory_current[x] := nodes[n][x].current;
end;

-- A store makes every other copy of the line stale, in nodes, in flight
-- and in memory, so any later use of one of them is caught.
procedure store(n: Node; x: Line);
begin
  nodes[n][x].won := false;
  nodes[n][x].store_due := false;
  memory_current[x] := false;
  for m: Node do
    if m != n & !isundefined(nodes[m][x].current) then
      nodes[m][x].current := false;
    end;
    for i := 0 to LINK_SLOTS - 1 do
      if i < links[m].count then
        if links[m].slots[i].kind = FORWARD_DATA & links[m].slots[i].line = x then
          links[m].slots[i].current := false;
        end;
      end;
    end;
  end;
  for i := 0 to DATA_SLOTS - 1 do
    if i < data_count then
      if data[i].line = x then data[i].current := false; end;
    end;
  end;
end;

-- A STORE_COND winner stores as soon as it holds the line alone.
procedure hold_alone(n: Node; x: Line);
begin
  nodes[n][x].state := EXCLUSIVE;
  if nodes[n][x].store_due then store(n, x); end;
end;

procedure clear_reservations(var table: array [Node] of Reservation; x: Line);
begin
  for m: Node do
    if table[m].valid then
      if table[m].line = x then
        table[m].valid := false;
        undefine table[m].line;
        undefine table[m].aged;
      end;
    end;
    live_reservation[m][x] := false;
  end;
end;

-- Entry choice of a LOAD_LINKED, after an eviction has removed the
-- victim's entries: its own entry, a free one, an aged one, nothing when
-- its line has an entry already, else the one at the pointer. The entry
-- that gives way ends its node's reservation.
procedure enter_reservation(var table: array [Node] of Reservation;
                            n: Node; x: Line);
var
  used: 0..NODE_COUNT;
  aged: boolean;
  line_held: boolean;
begin
  used := 0;
  aged := false;
  line_held := false;
  for m: Node do
    if table[m].valid then
      used := used + 1;
      if table[m].aged then aged := true; end;
      if table[m].line = x then line_held := true; end;
    end;
  end;

  if table[n].valid | used < RES_DEPTH
     | (AGEING_RULE & AGED_FIRST_RULE & aged) | !line_held then
    for m: Node do
      if m != n & table[m].valid & used >= RES_DEPTH & !table[n].valid then
        for y: Line do live_reservation[m][y] := false; end;
        table[m].valid := false;
        undefine table[m].line;
        undefine table[m].aged;
      end;
    end;
    table[n].valid := true;
    table[n].line := x;
    table[n].aged := false;
    for y: Line do live_reservation[n][y] := y = x; end;
  else
    for y: Line do live_reservation[n][y] := false; end;
  end;
end;

-- The entry of the node that gave up has aged or is gone.
function stale_entry_aged(): boolean;
begin
  return exists m: Node do
    stopped[m] & !(reservations[m].valid & !reservations[m].aged)
  endexists;
end;

-- slice decision, section 3 of the decision table, one way and one set

rule "slice takes a request"
  request_count > 0
==>
var
  request: Request;
  entry: Entry;
  next_busy: BusyEntry;
  table: array [Node] of Reservation;
  reply: Response;
  purge: Response;
  has_purge: boolean;
  hit: boolean;
  header_need: 0..2;
  data_need: 0..1;
  saved_live: array [Node] of array [Line] of boolean;
  failed_late: boolean;
begin
  request := requests[0];
  entry := directory;
  next_busy := busy;
  table := reservations;
  saved_live := live_reservation;
  failed_late := false;
  undefine reply;
  undefine purge;
  has_purge := false;
  reply.line := request.line;
  reply.node := request.node;
  hit := directory.state != HOME;
  if hit then hit := directory.tag = request.line; end;

  if request.op = PURGE_DONE then
    if busy.valid & busy.line = request.line & busy.head = request.node then
      next_busy.valid := false;
      undefine next_busy.line;
      undefine next_busy.head;
      reply.kind := DONE_ACK;
    else
      error "PURGE_DONE with no busy entry (protocol error)";
    end;

  elsif busy.valid & busy.line = request.line then
    if request.op = WRITEBACK then
      reply.kind := WB_STALE;
    else
      reply.kind := RETRY;
    end;

  else
    switch request.op
    case READ_SHARED, LOAD_LINKED, READ_OWNED:
      if hit then
        reply.old := entry.head;
        if entry.state = FRESH then
          reply.kind := DATA_HEAD;
          reply.current := memory_current[request.line];
        else
          reply.kind := HEAD;
        end;
        entry.head := request.node;
        if request.op = READ_OWNED then
          entry.state := GONE;
          entry.reserved := false;
          clear_reservations(table, request.line);
        elsif request.op = LOAD_LINKED then
          entry.reserved := true;
        end;
      else
        if entry.state != HOME & busy.valid then
          reply.kind := RETRY;
        else
          if entry.state != HOME then
            next_busy.valid := true;
            next_busy.line := entry.tag;
            next_busy.head := entry.head;
            clear_reservations(table, entry.tag);
            has_purge := true;
            purge.kind := PURGE;
            purge.line := entry.tag;
            purge.node := entry.head;
          end;
          entry.tag := request.line;
          entry.head := request.node;
          entry.reserved := request.op = LOAD_LINKED;
          if request.op = READ_OWNED then
            entry.state := GONE;
          else
            entry.state := FRESH;
          end;
          reply.kind := DATA;
          reply.current := memory_current[request.line];
        end;
      end;
      if request.op = LOAD_LINKED & reply.kind != RETRY then
        enter_reservation(table, request.node, request.line);
      end;

    case STORE_COND:
      if hit & entry.reserved & table[request.node].valid
         & table[request.node].line = request.line then
        assert live_reservation[request.node][request.line]
          "STORE_COND won without a live reservation";
        reply.kind := SC_OK;
        reply.old := entry.head;
        entry.state := GONE;
        entry.head := request.node;
        entry.reserved := false;
        clear_reservations(table, request.line);
      else
        assert !live_reservation[request.node][request.line]
          "STORE_COND failed with a live reservation";
        reply.kind := SC_FAIL;
        failed_late := stale_entry_aged();
      end;

    case WRITEBACK:
      if hit & entry.state = GONE & entry.head = request.node then
        entry.state := HOME;
        undefine entry.tag;
        undefine entry.head;
        entry.reserved := false;
        clear_reservations(table, request.line);
        reply.kind := WB_ACK;
      else
        reply.kind := WB_STALE;
      end;
    end;
  end;

  -- output room: the slice stalls while the return path is full
  header_need := 0;
  data_need := 0;
  if reply.kind = DATA | reply.kind = DATA_HEAD then
    data_need := 1;
  else
    header_need := 1;
  end;
  if has_purge then header_need := header_need + 1; end;

  if header_count + header_need <= HEADER_SLOTS
     & data_count + data_need <= DATA_SLOTS then
    directory := entry;
    busy := next_busy;
    reservations := table;
    if reply.kind = SC_OK then nodes[request.node][request.line].won := true; end;
    if failed_late & late_failures < 2 then late_failures := late_failures + 1; end;
    pop_request();
    if data_need = 1 then
      data[data_count] := reply;
      data_count := data_count + 1;
    else
      headers[header_count] := reply;
      header_count := header_count + 1;
    end;
    if has_purge then
      headers[header_count] := purge;
      header_count := header_count + 1;
    end;
  else
    live_reservation := saved_live;
  end;
end;

-- reservation ageing

-- Time is not modelled, so any entry may age at any moment, as it would
-- for a holder slower than the period. With one entry per node the table
-- never fills and an aged entry is never taken, so the rule is left out.
ruleset n: Node do
  rule "entry ages"
    AGEING_RULE & RES_DEPTH < NODE_COUNT
    & reservations[n].valid & !reservations[n].aged
  ==>
  begin
    reservations[n].aged := true;
  end;
end;

-- node requests

ruleset n: Node; x: Line do

  rule "read shared"
    !LLSC_ONLY & !stopped[n]
    & nodes[n][x].state = IDLE & request_count < REQUEST_SLOTS
  ==>
  begin
    send_request(READ_SHARED, x, n);
    nodes[n][x].state := WAIT_READ;
    nodes[n][x].reserved := false;
  end;

  rule "load linked"
    !stopped[n] & nodes[n][x].state = IDLE & request_count < REQUEST_SLOTS
  ==>
  begin
    send_request(LOAD_LINKED, x, n);
    nodes[n][x].state := WAIT_READ;
    nodes[n][x].reserved := true;
  end;

  rule "read owned"
    !LLSC_ONLY & !stopped[n]
    & nodes[n][x].state = IDLE & request_count < REQUEST_SLOTS
  ==>
  begin
    send_request(READ_OWNED, x, n);
    nodes[n][x].state := WAIT_OWNED;
    nodes[n][x].reserved := false;
  end;

  -- A list member that has lost its reservation takes a new one (node
  -- rule 7) and keeps its copy while the request is out.
  rule "load linked from the list"
    MEMBER_REQUESTS & !stopped[n]
    & (nodes[n][x].state = SHARED | nodes[n][x].state = EXCLUSIVE)
    & !nodes[n][x].reserved & holds_nothing(n, x) & !other_open(n, x)
    & request_count < REQUEST_SLOTS
  ==>
  begin
    send_request(LOAD_LINKED, x, n);
    nodes[n][x].from_exclusive := nodes[n][x].state = EXCLUSIVE;
    nodes[n][x].state := WAIT_REJOIN;
    nodes[n][x].reserved := true;
  end;

  -- An owner with successors asks the slice for the line before it
  -- stores (node rule 8).
  rule "read owned from the list"
    MEMBER_REQUESTS & STORE_RULE & !LLSC_ONLY & !stopped[n]
    & nodes[n][x].state = SHARED & nodes[n][x].owner
    & holds_nothing(n, x) & !other_open(n, x) & request_count < REQUEST_SLOTS
  ==>
  begin
    send_request(READ_OWNED, x, n);
    nodes[n][x].state := WAIT_UPGRADE;
    nodes[n][x].reserved := false;
  end;

  -- Without rule 8 an owner that got the line with forwarded data purges
  -- its successor itself and stores, and the slice never sees it.
  rule "take the line without the slice"
    !STORE_RULE & nodes[n][x].state = SHARED & nodes[n][x].owner
    & holds_nothing(n, x)
  ==>
  begin
    nodes[n][x].reserved := false;
    nodes[n][x].store_due := true;
    if nodes[n][x].next then
      send_link(n, INVALIDATE, x);
      nodes[n][x].state := PURGING_EXCLUSIVE;
    else
      hold_alone(n, x);
    end;
  end;

  rule "store conditional"
    !stopped[n] & nodes[n][x].state = SHARED & request_count < REQUEST_SLOTS
    & nodes[n][x].reserved & !other_open(n, x)
  ==>
  begin
    send_request(STORE_COND, x, n);
    nodes[n][x].state := WAIT_SC;
  end;

  -- A node that gives up after its LOAD_LINKED, as a failed
  -- compare-and-swap does, keeps its copy and its entry and never sends
  -- its STORE_COND. It sends nothing more of its own, but still answers
  -- what others send it. One node at most gives up, so one is left to
  -- contend.
  rule "give up"
    GIVE_UP & !(exists m: Node do stopped[m] endexists)
    & (nodes[n][x].state = SHARED | nodes[n][x].state = EXCLUSIVE)
    & nodes[n][x].reserved
  ==>
  begin
    nodes[n][x].reserved := false;
    stopped[n] := true;
  end;

  rule "send again"
    nodes[n][x].resend & request_count < REQUEST_SLOTS
  ==>
  begin
    switch nodes[n][x].state
    case WAIT_SC: send_request(STORE_COND, x, n);
    case WAIT_REJOIN: send_request(LOAD_LINKED, x, n);
    case WAIT_UPGRADE: send_request(READ_OWNED, x, n);
    else error "send again with no request to repeat";
    end;
    nodes[n][x].resend := false;
  end;

  rule "store"
    nodes[n][x].state = EXCLUSIVE & memory_current[x]
  ==>
  begin
    store(n, x);
  end;

  -- Only the owner writes back. A sharer stays in the list until purged.
  rule "writeback"
    !stopped[n]
    & (nodes[n][x].state = SHARED | nodes[n][x].state = EXCLUSIVE)
    & nodes[n][x].owner
  ==>
  begin
    if nodes[n][x].next & PURGE_FIRST_RULE then
      send_link(n, INVALIDATE, x);
      nodes[n][x].state := PURGING_WB;
    else
      nodes[n][x].state := SEND_WB;
    end;
  end;

  rule "send writeback"
    nodes[n][x].state = SEND_WB & request_count < REQUEST_SLOTS
  ==>
  begin
    if DRAM_FIRST_RULE then
      write_memory(n, x);
      nodes[n][x].owner := false;
    end;
    nodes[n][x].next := false;
    send_request(WRITEBACK, x, n);
    nodes[n][x].state := WAIT_WB;
  end;

  -- held messages, served once nothing is outstanding for the line

  rule "serve purge"
    nodes[n][x].purge
    & (nodes[n][x].state = SHARED | nodes[n][x].state = EXCLUSIVE)
  ==>
  begin
    nodes[n][x].purge := false;
    nodes[n][x].reserved := false;
    if nodes[n][x].next & PURGE_FIRST_RULE then
      send_link(n, INVALIDATE, x);
      nodes[n][x].state := PURGING_PD;
    else
      nodes[n][x].state := SEND_PD;
    end;
  end;

  rule "send purge done"
    nodes[n][x].state = SEND_PD & request_count < REQUEST_SLOTS
  ==>
  begin
    if nodes[n][x].owner & DRAM_FIRST_RULE then
      write_memory(n, x);
      nodes[n][x].owner := false;
    end;
    send_request(PURGE_DONE, x, n);
    nodes[n][x].state := WAIT_PD;
  end;

  -- A node that ignores the hold rule answers a purge before its data
  -- has arrived, since it has nothing to give back yet.
  rule "answer purge early"
    !HOLD_RULE & nodes[n][x].purge & request_count < REQUEST_SLOTS
    & (nodes[n][x].state = WAIT_READ | nodes[n][x].state = WAIT_OWNED)
  ==>
  begin
    nodes[n][x].purge := false;
    nodes[n][x].purge_done_sent := true;
    send_request(PURGE_DONE, x, n);
  end;

  -- A link moves its sender from its old place behind this node to the
  -- head. With two nodes the old place is this node's successor, so the
  -- list is left with the sender ahead and no successor here.
  rule "serve forward"
    nodes[n][x].forward != NO_FORWARD
    & (nodes[n][x].state = SHARED | nodes[n][x].state = EXCLUSIVE)
  ==>
  begin
    switch nodes[n][x].forward
    case HELD_SHARED:
      send_data(n, x, true, true);
      nodes[n][x].state := SHARED;
      nodes[n][x].owner := false;
    case HELD_LINK_SHARED:
      send_data(n, x, nodes[n][x].owner, true);
      nodes[n][x].state := SHARED;
      nodes[n][x].owner := false;
      nodes[n][x].next := false;
    else
      send_data(n, x, true, false);
      drop_line(n, x);
    end;
    nodes[n][x].forward := NO_FORWARD;
  end;

  -- A STORE_COND winner that is not the head purges the nodes that were
  -- prepended after its reservation. One of them may still wait for this
  -- node's data and hold the invalidate until then, so the forward is
  -- served now, without ownership.
  rule "serve forward while purging"
    nodes[n][x].forward = HELD_SHARED & nodes[n][x].state = PURGING_EXCLUSIVE
  ==>
  begin
    send_data(n, x, false, true);
    nodes[n][x].forward := NO_FORWARD;
  end;

  -- A member whose link is open answers a forward for its old place at
  -- once from its copy (node rule 7). A read gets the data without
  -- ownership. A read for ownership gets both, and the member gives up
  -- its copy and waits for its link's data.
  rule "serve forward as a member"
    REJOIN_RULE
    & (nodes[n][x].forward = HELD_SHARED | nodes[n][x].forward = HELD_OWNED)
    & (nodes[n][x].state = REJOINED | nodes[n][x].state = LINKING_OWNED)
  ==>
  begin
    if nodes[n][x].forward = HELD_SHARED then
      send_data(n, x, false, true);
    else
      send_data(n, x, true, false);
      give_up_copy(n, x);
    end;
    nodes[n][x].forward := NO_FORWARD;
  end;

  rule "serve invalidate"
    nodes[n][x].invalidate & nodes[n][x].state = SHARED
  ==>
  begin
    nodes[n][x].invalidate := false;
    send_acknowledge(n, x, nodes[n][x].owner);
    drop_line(n, x);
  end;

  -- The winner's old place in the list is purged by the node ahead of it,
  -- which still took itself for the owner. The winner has left that place,
  -- so it acknowledges and keeps its line.
  rule "acknowledge invalidate while purging"
    nodes[n][x].invalidate & nodes[n][x].state = PURGING_EXCLUSIVE
  ==>
  begin
    nodes[n][x].invalidate := false;
    send_acknowledge(n, x, false);
  end;

  -- An invalidate for a member's old place comes from a node that may
  -- store next. The member gives up its copy and waits for its link's
  -- data, which that node sends only after its store.
  rule "acknowledge invalidate as a member"
    nodes[n][x].invalidate
    & (nodes[n][x].state = REJOINED | nodes[n][x].state = LINKING_OWNED
       | nodes[n][x].state = LINK_WAIT_SHARED
       | nodes[n][x].state = LINK_WAIT_OWNED)
  ==>
  begin
    nodes[n][x].invalidate := false;
    if nodes[n][x].state = REJOINED | nodes[n][x].state = LINKING_OWNED then
      send_acknowledge(n, x, nodes[n][x].owner);
      give_up_copy(n, x);
    else
      send_acknowledge(n, x, false);
    end;
  end;

end;

-- member answers

-- The slice made the member head once more with nobody ahead of it: a
-- LOAD_LINKED leaves the list as it was, a READ_OWNED makes it owner.
-- An invalidate held by a new owner comes from a writeback behind it, so
-- the owner purges that node as well.
procedure member_head(n: Node; x: Line);
begin
  if nodes[n][x].state = WAIT_REJOIN then
    if nodes[n][x].from_exclusive & !nodes[n][x].invalidate then
      nodes[n][x].state := EXCLUSIVE;
    else
      nodes[n][x].state := SHARED;
    end;
    undefine nodes[n][x].from_exclusive;
  else
    nodes[n][x].owner := true;
    if nodes[n][x].next | nodes[n][x].invalidate then
      send_link(n, INVALIDATE, x);
      nodes[n][x].state := PURGING_EXCLUSIVE;
    else
      nodes[n][x].state := EXCLUSIVE;
    end;
  end;
end;

-- Another node was head. The member links to it and keeps its copy for
-- its old place. One that holds an invalidate acknowledges it and gives
-- up its copy first, so the node that sent it stores before it sees the
-- link.
procedure member_link(n: Node; x: Line);
var owned: boolean;
begin
  owned := nodes[n][x].state = WAIT_UPGRADE;
  undefine nodes[n][x].from_exclusive;
  if nodes[n][x].invalidate then
    nodes[n][x].invalidate := false;
    send_acknowledge(n, x, nodes[n][x].owner);
    undefine nodes[n][x].owner;
    undefine nodes[n][x].next;
    undefine nodes[n][x].current;
    if owned then
      nodes[n][x].state := LINK_WAIT_OWNED;
    else
      nodes[n][x].state := LINK_WAIT_SHARED;
    end;
  elsif owned then
    nodes[n][x].state := LINKING_OWNED;
  else
    nodes[n][x].next := true;
    nodes[n][x].state := REJOINED;
  end;
  if owned then
    send_link(n, LINK_OWNED, x);
  else
    send_link(n, LINK_SHARED, x);
  end;
end;

-- header-only responses, in slice order

function purge_blocked(): boolean;
var r: Response;
begin
  if PURGE_ROOM_RULE | header_count = 0 then return false; end;
  r := headers[0];
  if r.kind != PURGE then return false; end;
  return !(nodes[r.node][r.line].state = SHARED
           | nodes[r.node][r.line].state = EXCLUSIVE);
end;

function router_open(): boolean;
begin
  return (DRAIN_RULE | request_count < REQUEST_SLOTS) & !purge_blocked();
end;

rule "deliver header"
  header_count > 0 & router_open()
==>
var
  r: Response;
  n: Node;
  x: Line;
  state: NodeState;
begin
  r := headers[0];
  n := r.node;
  x := r.line;
  state := nodes[n][x].state;
  pop_header();

  switch r.kind
  case PURGE:
    assert !nodes[n][x].purge "second purge for one line";
    if state = IDLE | state = WAIT_PD | state = PURGING_PD | state = SEND_PD then
      error "PURGE to a node that holds no list position";
    end;
    nodes[n][x].purge := true;

  case HEAD:
    if state = WAIT_READ then
      assert r.old != n "requester named as its own old head";
      send_link(n, FORWARD_SHARED, x);
      nodes[n][x].state := WAIT_OLD_SHARED;
    elsif state = WAIT_OWNED then
      assert r.old != n "requester named as its own old head";
      send_link(n, FORWARD_OWNED, x);
      nodes[n][x].state := WAIT_OLD_OWNED;
    elsif state = WAIT_REJOIN | state = WAIT_UPGRADE then
      if r.old = n then
        member_head(n, x);
      else
        member_link(n, x);
      end;
    else
      error "HEAD with no prepend outstanding";
    end;

  case SC_OK:
    assert state = WAIT_SC "SC_OK with no STORE_COND outstanding";
    nodes[n][x].owner := true;
    nodes[n][x].reserved := false;
    nodes[n][x].store_due := true;
    if r.old != n | nodes[n][x].next then
      send_link(n, INVALIDATE, x);
      nodes[n][x].state := PURGING_EXCLUSIVE;
    else
      hold_alone(n, x);
    end;

  case SC_FAIL:
    assert state = WAIT_SC "SC_FAIL with no STORE_COND outstanding";
    nodes[n][x].state := SHARED;
    nodes[n][x].reserved := false;

  case WB_ACK:
    assert state = WAIT_WB "WB_ACK with no WRITEBACK outstanding";
    if !DRAM_FIRST_RULE then write_memory(n, x); end;
    drop_line(n, x);

  case WB_STALE:
    assert state = WAIT_WB "WB_STALE with no WRITEBACK outstanding";
    if !DRAM_FIRST_RULE then
      write_memory(n, x);
      nodes[n][x].owner := false;
    end;
    nodes[n][x].state := SHARED;

  -- A node that keeps its copy sends the request again at once (node
  -- rule 4), unless it holds a PURGE, an invalidate or a forward for the
  -- line, which it answers first.
  case RETRY:
    if state = WAIT_READ | state = WAIT_OWNED then
      drop_line(n, x);
    elsif state = WAIT_SC | state = WAIT_REJOIN | state = WAIT_UPGRADE then
      if (RESEND_RULE & nodes[n][x].purge)
         | (RESEND_HELD_RULE & (nodes[n][x].invalidate
                                | nodes[n][x].forward != NO_FORWARD)) then
        if state = WAIT_REJOIN & nodes[n][x].from_exclusive
           & !nodes[n][x].invalidate then
          nodes[n][x].state := EXCLUSIVE;
        else
          nodes[n][x].state := SHARED;
        end;
        if state = WAIT_REJOIN then nodes[n][x].reserved := false; end;
        undefine nodes[n][x].from_exclusive;
      else
        nodes[n][x].resend := true;
      end;
    else
      error "RETRY with no request outstanding";
    end;

  case DONE_ACK:
    if state = WAIT_PD then
      if !DRAM_FIRST_RULE & nodes[n][x].owner then write_memory(n, x); end;
      drop_line(n, x);
    elsif nodes[n][x].purge_done_sent then
      nodes[n][x].purge_done_sent := false;
    else
      error "DONE_ACK with no PURGE_DONE outstanding";
    end;

  else
    error "data kind on the header path";
  end;
end;

-- data responses, any order

ruleset i: 0..DATA_SLOTS-1 do
  rule "deliver data"
    i < data_count & router_open()
  ==>
  var
    r: Response;
    n: Node;
    x: Line;
    state: NodeState;
  begin
    r := data[i];
    n := r.node;
    x := r.line;
    state := nodes[n][x].state;
    remove_data(i);
    assert r.current "memory data is not the last written value";
    nodes[n][x].current := true;

    if state = WAIT_REJOIN | state = WAIT_UPGRADE then
      if r.kind != DATA_HEAD then
        error "DATA to a list member";
      elsif r.old = n then
        member_head(n, x);
      elsif state = WAIT_REJOIN then
        undefine nodes[n][x].from_exclusive;
        nodes[n][x].state := SHARED;
        nodes[n][x].next := true;
      else
        assert !nodes[n][x].invalidate "invalidate held by the new owner";
        nodes[n][x].owner := true;
        send_link(n, INVALIDATE, x);
        nodes[n][x].state := PURGING_EXCLUSIVE;
      end;

    else
      if state = WAIT_READ then
        nodes[n][x].owner := false;
        nodes[n][x].state := SHARED;
      elsif state = WAIT_OWNED then
        nodes[n][x].owner := true;
        nodes[n][x].state := EXCLUSIVE;
      else
        error "data with no prepend outstanding";
      end;

      if r.kind = DATA_HEAD then
        assert r.old != n "requester named as its own old head";
        if nodes[n][x].state = EXCLUSIVE then
          send_link(n, INVALIDATE, x);
          nodes[n][x].state := PURGING_EXCLUSIVE;
        end;
        nodes[n][x].next := nodes[n][x].state = SHARED;
      else
        nodes[n][x].next := false;
      end;
    end;
  end;
end;

-- node to node, in order between the two nodes

procedure take_ownership(n: Node; x: Line; successor: boolean);
begin
  nodes[n][x].owner := true;
  nodes[n][x].next := successor;
  if successor then
    send_link(n, INVALIDATE, x);
    nodes[n][x].state := PURGING_EXCLUSIVE;
  else
    nodes[n][x].state := EXCLUSIVE;
  end;
end;

ruleset target: Node do
  rule "deliver link"
    links[target].count > 0
  ==>
  var
    m: LinkMessage;
    x: Line;
    state: NodeState;
  begin
    m := links[target].slots[0];
    x := m.line;
    state := nodes[target][x].state;
    remove_link(target, 0);

    switch m.kind
    case FORWARD_SHARED, FORWARD_OWNED, LINK_SHARED, LINK_OWNED:
      assert nodes[target][x].forward = NO_FORWARD "second forwarded request";

      if state = IDLE | state = WAIT_PD | state = PURGING_PD | state = SEND_PD then
        error "forwarded request to a node that holds no data";
      end;
      switch m.kind
      case FORWARD_SHARED: nodes[target][x].forward := HELD_SHARED;
      case FORWARD_OWNED: nodes[target][x].forward := HELD_OWNED;
      case LINK_SHARED: nodes[target][x].forward := HELD_LINK_SHARED;
      case LINK_OWNED: nodes[target][x].forward := HELD_LINK_OWNED;
      end;

    case FORWARD_DATA:
      assert m.current "forwarded data is not the last written value";
      nodes[target][x].current := true;
      switch state
      case WAIT_OLD_SHARED, LINK_WAIT_SHARED:
        nodes[target][x].owner := m.owner;
        nodes[target][x].state := SHARED;
        nodes[target][x].next := true;
      case REJOINED:
        nodes[target][x].owner := nodes[target][x].owner | m.owner;
        nodes[target][x].state := SHARED;
      case WAIT_OLD_OWNED, LINKING_OWNED, LINK_WAIT_OWNED:
        take_ownership(target, x, m.successor);
      else
        error "forwarded data with no forward outstanding";
      end;

    case INVALIDATE:
      assert !nodes[target][x].invalidate "second invalidate";

      if !(state = SHARED | state = WAIT_READ | state = WAIT_OWNED
           | state = WAIT_SC | state = WAIT_WB | state = PURGING_WB
           | state = SEND_WB | state = WAIT_OLD_SHARED
           | state = PURGING_EXCLUSIVE | member(state)
           | state = LINK_WAIT_SHARED | state = LINK_WAIT_OWNED) then
        error "invalidate in a state that cannot take it";
      end;
      nodes[target][x].invalidate := true;

    case INVALIDATE_ACK:
      nodes[target][x].next := false;
      nodes[target][x].owner := nodes[target][x].owner | m.owner;
      if state = PURGING_EXCLUSIVE then
        hold_alone(target, x);
      elsif state = PURGING_PD then
        nodes[target][x].state := SEND_PD;
      elsif state = PURGING_WB then
        nodes[target][x].state := SEND_WB;
      else
        error "invalidate acknowledge with no purge outstanding";
      end;
    end;
  end;
end;

startstate "reset"
begin
  undefine directory;
  directory.state := HOME;
  directory.reserved := false;
  undefine busy;
  busy.valid := false;
  for n: Node do
    undefine reservations[n];
    reservations[n].valid := false;
  end;

  undefine requests;
  request_count := 0;
  undefine headers;
  header_count := 0;
  undefine data;
  data_count := 0;
  for n: Node do
    undefine links[n].slots;
    links[n].count := 0;
  end;

  for n: Node do
    for x: Line do
      undefine nodes[n][x];
      nodes[n][x].state := IDLE;
      nodes[n][x].purge := false;
      nodes[n][x].forward := NO_FORWARD;
      nodes[n][x].invalidate := false;
      nodes[n][x].purge_done_sent := false;
      nodes[n][x].resend := false;
      nodes[n][x].store_due := false;
      nodes[n][x].won := false;
      live_reservation[n][x] := false;
    end;
    stopped[n] := false;
  end;
  for x: Line do
    memory_current[x] := true;
  end;
  late_failures := 0;
end;

-- LL/SC

invariant "a winning STORE_COND stores onto the value its LOAD_LINKED read"
  forall x: Line do forall n: Node do
    nodes[n][x].won -> nodes[n][x].current
  endforall endforall;

-- ownership

invariant "at most one exclusive copy, and no other copy beside it"
  forall x: Line do forall n: Node do
    nodes[n][x].state = EXCLUSIVE ->
      forall m: Node do m = n | !readable(nodes[m][x].state) endforall
  endforall endforall;

invariant "no copy that the directory does not track"
  forall x: Line do forall n: Node do
    readable(nodes[n][x].state) -> tracked(x)
  endforall endforall;

invariant "busy line is not in the way"
  busy.valid & directory.state != HOME -> busy.line != directory.tag;

-- data

invariant "every readable copy holds the last written value"
  forall x: Line do forall n: Node do
    readable(nodes[n][x].state) -> nodes[n][x].current
  endforall endforall;

-- Ownership may also be on its way, with forwarded data or with the
-- acknowledge of a node that left.
function ownership_in_flight(x: Line): boolean;
begin
  return exists n: Node do
           nodes[n][x].state = WAIT_OLD_SHARED | nodes[n][x].state = WAIT_OLD_OWNED
         | nodes[n][x].state = LINK_WAIT_SHARED | nodes[n][x].state = LINK_WAIT_OWNED
         | exists i: 0..LINK_SLOTS-1 do
             i < links[n].count
             & links[n].slots[i].line = x
             & (links[n].slots[i].kind = FORWARD_DATA
                | (links[n].slots[i].kind = INVALIDATE_ACK & links[n].slots[i].owner))
           endexists
         endexists;
end;

invariant "memory is current when no node owns the line"
  forall x: Line do
    (forall n: Node do !(holds_copy(nodes[n][x].state) & nodes[n][x].owner) endforall
     & !ownership_in_flight(x))
    -> memory_current[x]
  endforall;

-- liveness: from every state these stay reachable

liveness "every purge can be answered"
  !busy.valid;

-- progress

-- A STORE_COND whose LOAD_LINKED entered nothing before the stale entry
-- aged may still fail once. The next round must win.
invariant "a contender fails at most once after the stale entry has aged"
  late_failures <= 1;

liveness "some STORE_COND can win"
  exists n: Node do exists x: Line do nodes[n][x].won endexists endexists;

liveness "the system can always drain"
  request_count = 0 & header_count = 0 & data_count = 0
  & forall n: Node do links[n].count = 0 endforall
  & forall n: Node do forall x: Line do
      (nodes[n][x].state = IDLE | nodes[n][x].state = SHARED
       | nodes[n][x].state = EXCLUSIVE)
      & holds_nothing(n, x)
    endforall endforall;
