const
  PORTS: 2;
  SLOTS: 2;
  ENTRIES: 2;
  LINES: 2;

  -- bypasses and orderings, each one that a switch removes
  TAKEOVER: true;
  LINK_BEFORE_WAKE: true;
  APPEND_BEFORE_WAKE: true;

  WAITERS: PORTS * SLOTS;
  OFFERS: (LINES + 1) * (LINES + 1);

type
  port_t: 0..PORTS-1;
  slot_t: 0..SLOTS-1;
  entry_t: 0..ENTRIES-1;
  line_t: 0..LINES-1;
  slot_state_t: enum {FREE, QUEUED, PENDED};
  entry_state_t: enum {IDLE, BUSY, WAKING};

  pointer_t: record
    port: port_t;
    slot: slot_t;
  end;

  store_slot_t: record
    state: slot_state_t;
    line: line_t;
    next_valid: boolean;
    next: pointer_t;
  end;

  -- pend, link and wake commands in one register per port
  command_t: record
    pend_valid: boolean;
    pend: boolean;
    pend_slot: slot_t;
    link_valid: boolean;
    link_slot: slot_t;
    link_next: pointer_t;
    wake_valid: boolean;
    wake_slot: slot_t;
    wake_txn: entry_t;
  end;

  wake_return_t: record
    valid: boolean;
    txn: entry_t;
    request: pointer_t;
    line: line_t;
    next_valid: boolean;
    next: pointer_t;
  end;

  request_t: record
    valid: boolean;
    request: pointer_t;
    line: line_t;
  end;

  table_entry_t: record
    state: entry_state_t;
    line: line_t;
    list_valid: boolean;
    head_pending: boolean;
    head: pointer_t;
    tail: pointer_t;
  end;

  order_t: record
    count: 0..WAITERS;
    ids: array [0..WAITERS-1] of pointer_t;
  end;

var
  store: array [port_t] of array [slot_t] of store_slot_t;
  command: array [port_t] of command_t;
  wake_return: array [port_t] of wake_return_t;
  input_queue: array [port_t] of request_t;
  arbiter_next: port_t;
  search: request_t;
  table: array [entry_t] of table_entry_t;

  -- checking state only: per line, requests searched but not yet broadcast
  admitted: array [line_t] of order_t;

function same(a: pointer_t; b: pointer_t): boolean;
begin
  return a.port = b.port & a.slot = b.slot;
end;

procedure admit(var q: order_t; id: pointer_t);
begin
  assert q.count < WAITERS "admission order overflow";
  q.ids[q.count] := id;
  q.count := q.count + 1;
end;

-- broadcast order must equal admission order for the line
procedure broadcast(var q: order_t; id: pointer_t);
begin
  if q.count = 0 | !same(q.ids[0], id) then
    error "broadcast out of admission order";
  endif;
  for i := 0 to WAITERS - 2 do
    if i + 1 < q.count then
      q.ids[i] := q.ids[i + 1];
    endif;
  endfor;
  undefine q.ids[q.count - 1];
  q.count := q.count - 1;
end;

procedure idle_command(var c: command_t);
begin
  undefine c;
  c.pend_valid := false;
  c.link_valid := false;
  c.wake_valid := false;
end;

procedure idle_wake_return(var w: wake_return_t);
begin
  undefine w;
  w.valid := false;
end;

procedure idle_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

procedure idle_entry(var t: table_entry_t);
begin
  undefine t;
  t.state := IDLE;
end;

procedure free_slot(var s: store_slot_t);
begin
  undefine s;
  s.state := FREE;
end;

function completion_legal(complete: 0..ENTRIES): boolean;
begin
  return complete = 0 | table[complete - 1].state = BUSY;
end;

-- the new request of every port in one number, a digit of base LINES + 1 per port
function offer_of(offers: 0..OFFERS-1; p: port_t): 0..LINES;
var rest: 0..OFFERS-1;
begin
  rest := offers;
  for q: port_t do
    if q < p then
      rest := rest / (LINES + 1);
    endif;
  endfor;
  return rest % (LINES + 1);
end;

function offers_legal(offers: 0..OFFERS-1): boolean;
begin
  return forall p: port_t do
    offer_of(offers, p) = 0
    | (!input_queue[p].valid & exists s: slot_t do store[p][s].state = FREE endexists)
  endforall;
end;

-- one clock cycle; the ruleset chooses the new requests and the completing entry
ruleset offers: 0..OFFERS-1; complete: 0..ENTRIES do
  rule "cycle"
    offers_legal(offers) & completion_legal(complete)
  ==>
  var old_store: array [port_t] of array [slot_t] of store_slot_t;
  var old_command: array [port_t] of command_t;
  var old_wake_return: array [port_t] of wake_return_t;
  var old_queue: array [port_t] of request_t;
  var old_search: request_t;
  var old_table: array [entry_t] of table_entry_t;
  var offer: array [port_t] of 0..LINES;
  var stall: boolean;
  var taken_over: boolean;
  var found: boolean;
  var hit: entry_t;
  var free_found: boolean;
  var free_entry: entry_t;
  var id: pointer_t;
  var list_valid: boolean;
  var last: boolean;
  var picked: boolean;
  var p: port_t;
  var fresh: slot_t;
  var e: entry_t;
  var has_fresh: boolean;
  begin
    old_store := store;
    old_command := command;
    old_wake_return := wake_return;
    old_queue := input_queue;
    old_search := search;
    old_table := table;
    for q: port_t do
      offer[q] := offer_of(offers, q);
    endfor;

    for q: port_t do
      idle_command(command[q]);
      idle_wake_return(wake_return[q]);
    endfor;

    -- ports: disposition, then link write, then wake read
    for q: port_t do
      alias c: old_command[q] do
      if c.pend_valid then
        assert store[q][c.pend_slot].state = QUEUED "disposition for a slot not offered";
        if c.pend then
          store[q][c.pend_slot].state := PENDED;
          store[q][c.pend_slot].next_valid := false;
          undefine store[q][c.pend_slot].next;
        else
          free_slot(store[q][c.pend_slot]);
        endif;
      endif;

      if c.wake_valid & !LINK_BEFORE_WAKE then
        alias s: store[q][c.wake_slot] do
        assert s.state = PENDED "wake of a slot that holds no waiter";
        wake_return[q].valid := true;
        wake_return[q].txn := c.wake_txn;
        wake_return[q].request.port := q;
        wake_return[q].request.slot := c.wake_slot;
        wake_return[q].line := s.line;
        wake_return[q].next_valid := s.next_valid;
        if s.next_valid then
          wake_return[q].next := s.next;
        endif;
        endalias;
      endif;

      if c.link_valid then
        assert store[q][c.link_slot].state = PENDED "link to a slot that holds no waiter";
        store[q][c.link_slot].next_valid := true;
        store[q][c.link_slot].next := c.link_next;
      endif;

      if c.wake_valid then
        alias s: store[q][c.wake_slot] do
        if LINK_BEFORE_WAKE then
          assert s.state = PENDED "wake of a slot that holds no waiter";
          wake_return[q].valid := true;
          wake_return[q].txn := c.wake_txn;
          wake_return[q].request.port := q;
          wake_return[q].request.slot := c.wake_slot;
          wake_return[q].line := s.line;
          wake_return[q].next_valid := s.next_valid;
          if s.next_valid then
            wake_return[q].next := s.next;
          endif;
        endif;
        free_slot(s);
        endalias;
      endif;
      endalias;
    endfor;

    -- ports: new requests take the lowest slot free at the start of the cycle
    for q: port_t do
      if offer[q] != 0 then
        has_fresh := false;
        for s: slot_t do
          if !has_fresh & old_store[q][s].state = FREE then
            fresh := s;
            has_fresh := true;
          endif;
        endfor;
        store[q][fresh].state := QUEUED;
        store[q][fresh].line := offer[q] - 1;
        store[q][fresh].next_valid := false;
        input_queue[q].valid := true;
        input_queue[q].request.port := q;
        input_queue[q].request.slot := fresh;
        input_queue[q].line := offer[q] - 1;
      endif;
    endfor;

    -- wake return: broadcast as the entry's new owner; it takes the broadcast slot
    stall := false;
    for q: port_t do
      alias w: old_wake_return[q] do
      if w.valid then
        assert !stall "two wake returns in one cycle";
        stall := true;
        assert old_table[w.txn].state = WAKING "wake return for an entry not waking";
        assert old_table[w.txn].line = w.line "woken request for another line";
        broadcast(admitted[w.line], w.request);
        table[w.txn].state := BUSY;
        if old_table[w.txn].head_pending then
          if !w.next_valid then
            error "next pointer read before it was written";
          endif;
          table[w.txn].head := w.next;
          table[w.txn].head_pending := false;
        endif;
      endif;
      endalias;
    endfor;

    -- serializer: search and allocate or append
    taken_over := false;
    if old_search.valid & !stall then
      id := old_search.request;
      found := false;
      free_found := false;
      for e: entry_t do
        if old_table[e].state != IDLE & old_table[e].line = old_search.line then
          found := true;
          hit := e;
        endif;
        if old_table[e].state = IDLE & !free_found then
          free_found := true;
          free_entry := e;
        endif;
      endfor;

      if found & TAKEOVER & complete = hit + 1 & !old_table[hit].list_valid then
        -- a completing entry with an empty list is handed to the new request
        admit(admitted[old_search.line], id);
        broadcast(admitted[old_search.line], id);
        taken_over := true;
        command[id.port].pend_valid := true;
        command[id.port].pend := false;
        command[id.port].pend_slot := id.slot;
        idle_request(search);
      elsif found then
        admit(admitted[old_search.line], id);
        command[id.port].pend_valid := true;
        command[id.port].pend := true;
        command[id.port].pend_slot := id.slot;
        if table[hit].list_valid then
          assert !command[table[hit].tail.port].link_valid "two links to one port";
          command[table[hit].tail.port].link_valid := true;
          command[table[hit].tail.port].link_slot := table[hit].tail.slot;
          command[table[hit].tail.port].link_next := id;
          table[hit].tail := id;
        else
          table[hit].list_valid := true;
          table[hit].head := id;
          table[hit].tail := id;
        endif;
        idle_request(search);
      elsif free_found then
        admit(admitted[old_search.line], id);
        broadcast(admitted[old_search.line], id);
        table[free_entry].state := BUSY;
        table[free_entry].line := old_search.line;
        table[free_entry].list_valid := false;
        table[free_entry].head_pending := false;
        command[id.port].pend_valid := true;
        command[id.port].pend := false;
        command[id.port].pend_slot := id.slot;
        idle_request(search);
      else
        stall := true;
      endif;
    endif;

    -- completion: free the entry or wake its head waiter
    if complete != 0 & !taken_over then
      e := complete - 1;
      if APPEND_BEFORE_WAKE then
        list_valid := table[e].list_valid;
        last := list_valid & same(table[e].head, table[e].tail);
      else
        list_valid := old_table[e].list_valid;
        last := list_valid & same(old_table[e].head, old_table[e].tail);
      endif;

      if !list_valid then
        idle_entry(table[e]);
      else
        assert !command[table[e].head.port].wake_valid "two wakes to one port";
        command[table[e].head.port].wake_valid := true;
        command[table[e].head.port].wake_slot := table[e].head.slot;
        command[table[e].head.port].wake_txn := e;
        table[e].state := WAKING;
        undefine table[e].head;
        if last then
          table[e].list_valid := false;
          table[e].head_pending := false;
          undefine table[e].tail;
        else
          table[e].head_pending := true;
        endif;
      endif;
    endif;

    -- ingress arbiter, round robin, held while the search stage is stalled
    if !stall then
      picked := false;
      for k := 0 to PORTS - 1 do
        p := (arbiter_next + k) % PORTS;
        if !picked & old_queue[p].valid then
          picked := true;
          search := old_queue[p];
          if offer[p] = 0 then
            idle_request(input_queue[p]);
          endif;
          arbiter_next := (p + 1) % PORTS;
        endif;
      endfor;
    endif;
  end;
endruleset;

startstate
var choices: 1..OFFERS;
begin
  choices := 1;
  for q: port_t do
    choices := choices * (LINES + 1);
  endfor;
  assert choices = OFFERS "OFFERS must be (LINES + 1) to the power PORTS";
  for q: port_t do
    for s: slot_t do
      free_slot(store[q][s]);
    endfor;
    idle_command(command[q]);
    idle_wake_return(wake_return[q]);
    idle_request(input_queue[q]);
  endfor;
  arbiter_next := 0;
  idle_request(search);
  for e: entry_t do
    idle_entry(table[e]);
  endfor;
  for l: line_t do
    undefine admitted[l];
    admitted[l].count := 0;
  endfor;
end;

-- properties

invariant "one entry per line"
  forall a: entry_t do
    forall b: entry_t do
      a = b | table[a].state = IDLE | table[b].state = IDLE | table[a].line != table[b].line
    endforall
  endforall;

invariant "every waiter has an entry for its line"
  forall l: line_t do
    admitted[l].count = 0
    | exists e: entry_t do table[e].state != IDLE & table[e].line = l endexists
  endforall;

invariant "an empty list has no waiters"
  forall e: entry_t do
    table[e].state = IDLE
    | table[e].list_valid | table[e].head_pending
    | admitted[table[e].line].count = 0
    | (table[e].state = WAKING & admitted[table[e].line].count = 1)
  endforall;

liveness "every request is broadcast and every slot freed"
  !search.valid
  & forall q: port_t do
      !input_queue[q].valid & !wake_return[q].valid
      & forall s: slot_t do store[q][s].state = FREE endforall
    endforall
  & forall e: entry_t do table[e].state = IDLE endforall;

cover "three waiters on one line"
  exists l: line_t do admitted[l].count >= 3 endexists;

cover "head pending"
  exists e: entry_t do table[e].state = WAKING & table[e].head_pending endexists;
