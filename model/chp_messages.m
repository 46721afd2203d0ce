const
  SOCKETS: 3;
  REQUESTERS: 2;
  LINES: 1;
  VALUES: 2;
  RESETS: 1;
  CHANNEL_DEPTH: 3;
  DATA_SLOTS: 4;

  -- protocol rules, each one that a switch removes
  FACK_IN_ORDER: true;
  WB_DATA_AFTER_FACK: true;
  WB_CANCEL: true;
  HOME_WAITS_FOR_LINE: true;
  ABANDON_ON_READY_LOW: true;

  HOME: SOCKETS - 1;

type
  socket_t: 0..SOCKETS-1;
  line_t: 0..LINES-1;
  value_t: 0..VALUES-1;
  epoch_t: 0..RESETS;
  gen_t: 0..1;
  depth_t: 0..CHANNEL_DEPTH;
  slot_t: 0..DATA_SLOTS-1;
  cache_t: enum {I, S, E, O, M};
  opcode_t: enum {RDS, RDO, WB};
  kind_t: enum {FWD, FACK, MRSP};

  -- hub to socket, request channel (FWD, FACK) and response channel (MRSP)
  hub_msg_t: record
    kind: kind_t;
    opcode: opcode_t;
    line: line_t;
    requester: socket_t;
    merged: cache_t;
    mask: array [socket_t] of boolean;
    epoch: epoch_t;
    ordered: boolean;
    ordered_gen: gen_t;
  end;

  hub_channel_t: record
    count: depth_t;
    entries: array [0..CHANNEL_DEPTH-1] of hub_msg_t;
  end;

  -- socket to hub, snoop responses; the line is the transaction number
  snoop_msg_t: record
    line: line_t;
    state: cache_t;
    data: boolean;
    epoch: epoch_t;
  end;

  snoop_channel_t: record
    count: depth_t;
    entries: array [0..CHANNEL_DEPTH-1] of snoop_msg_t;
  end;

  data_msg_t: record
    valid: boolean;
    source: socket_t;
    dest: socket_t;
    writeback: boolean;
    cancel: boolean;
    line: line_t;
    value: value_t;
  end;

  ingress_t: record
    valid: boolean;
    pended: boolean;
    opcode: opcode_t;
    gen: gen_t;
  end;

  entry_t: record
    active: boolean;
    opcode: opcode_t;
    requester: socket_t;
    waiting: array [socket_t] of boolean;
    merged: cache_t;
    mask: array [socket_t] of boolean;
    owners: 0..SOCKETS;
    shared: boolean;
    exclusive: boolean;
    waiter_count: 0..SOCKETS;
    waiters: array [0..SOCKETS-1] of socket_t;
  end;

  socket_line_t: record
    state: cache_t;
    value: value_t;
    gen: gen_t;
    outstanding: boolean;
    opcode: opcode_t;
    fack: boolean;
    mrsp: boolean;
    merged: cache_t;
    mask: array [socket_t] of boolean;
    home_seen: boolean;
    home_value: value_t;
    owner_seen: boolean;
    owner_value: value_t;
    wb_seen: array [socket_t] of boolean;
  end;

var
  cache: array [socket_t] of array [line_t] of socket_line_t;
  memory: array [line_t] of value_t;
  to_socket: array [socket_t] of hub_channel_t;
  to_socket_rsp: array [socket_t] of hub_channel_t;
  to_hub_rsp: array [socket_t] of snoop_channel_t;
  data: array [slot_t] of data_msg_t;
  ingress: array [socket_t] of array [line_t] of ingress_t;
  entry: array [line_t] of entry_t;

  -- checking state only
  latest: array [line_t] of value_t;
  data_valid: boolean;
  epoch: epoch_t;
  resets: 0..RESETS;
  broadcast_valid: array [socket_t] of array [line_t] of boolean;
  broadcast_gen: array [socket_t] of array [line_t] of gen_t;

function rank(c: cache_t): 0..4;
begin
  switch c
    case I: return 0;
    case S: return 1;
    case E: return 2;
    case O: return 3;
    case M: return 4;
  endswitch;
end;

function owns(c: cache_t): boolean;
begin
  return c = M | c = O;
end;

procedure push_hub(var q: hub_channel_t; m: hub_msg_t);
begin
  assert q.count < CHANNEL_DEPTH "hub channel overflow";
  q.entries[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop_hub(var q: hub_channel_t);
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    if i + 1 < q.count then
      q.entries[i] := q.entries[i + 1];
    endif;
  endfor;
  undefine q.entries[q.count - 1];
  q.count := q.count - 1;
end;

procedure push_snoop(var q: snoop_channel_t; m: snoop_msg_t);
begin
  assert q.count < CHANNEL_DEPTH "snoop channel overflow";
  q.entries[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop_snoop(var q: snoop_channel_t);
begin
  for i := 0 to CHANNEL_DEPTH - 2 do
    if i + 1 < q.count then
      q.entries[i] := q.entries[i + 1];
    endif;
  endfor;
  undefine q.entries[q.count - 1];
  q.count := q.count - 1;
end;

procedure send_line(source: socket_t; dest: socket_t; writeback: boolean; cancel: boolean; l: line_t; v: value_t);
var placed: boolean;
begin
  placed := false;
  for i: slot_t do
    if !placed & !data[i].valid then
      data[i].valid := true;
      data[i].source := source;
      data[i].dest := dest;
      data[i].writeback := writeback;
      data[i].cancel := cancel;
      data[i].line := l;
      data[i].value := v;
      placed := true;
    endif;
  endfor;
  assert placed "data slots overflow";
end;

procedure clear_line(i: slot_t);
begin
  undefine data[i];
  data[i].valid := false;
end;

procedure idle_socket_line(s: socket_t; l: line_t);
begin
  cache[s][l].outstanding := false;
  undefine cache[s][l].opcode;
  undefine cache[s][l].fack;
  undefine cache[s][l].mrsp;
  undefine cache[s][l].merged;
  undefine cache[s][l].mask;
  undefine cache[s][l].home_seen;
  undefine cache[s][l].home_value;
  undefine cache[s][l].owner_seen;
  undefine cache[s][l].owner_value;
end;

procedure set_state(s: socket_t; l: line_t; c: cache_t);
begin
  cache[s][l].state := c;
  if c = I then
    undefine cache[s][l].value;
  endif;
end;

procedure idle_entry(l: line_t);
var count: 0..SOCKETS;
var waiters: array [0..SOCKETS-1] of socket_t;
begin
  count := entry[l].waiter_count;
  waiters := entry[l].waiters;
  undefine entry[l];
  entry[l].active := false;
  entry[l].waiter_count := count;
  entry[l].waiters := waiters;
end;

-- broadcast: FACK to the requester, FWD to every other socket
procedure broadcast(l: line_t; r: socket_t; op: opcode_t; g: gen_t);
var m: hub_msg_t;
begin
  entry[l].active := true;
  entry[l].opcode := op;
  entry[l].requester := r;
  entry[l].merged := I;
  entry[l].owners := 0;
  entry[l].shared := false;
  entry[l].exclusive := false;
  for d: socket_t do
    entry[l].mask[d] := false;
    entry[l].waiting[d] := (d != r);
    undefine m;
    m.opcode := op;
    m.line := l;
    m.requester := r;
    m.epoch := epoch;
    if d = r then
      m.kind := FACK;
      m.ordered := false;
      if FACK_IN_ORDER then
        push_hub(to_socket[d], m);
      else
        push_hub(to_socket_rsp[d], m);
      endif;
    else
      m.kind := FWD;
      m.ordered := broadcast_valid[d][l];
      if broadcast_valid[d][l] then
        m.ordered_gen := broadcast_gen[d][l];
      endif;
      push_hub(to_socket[d], m);
    endif;
  endfor;
  broadcast_valid[r][l] := true;
  broadcast_gen[r][l] := g;
end;

-- local completion at the requester: FACK, merged response and every data line named by the mask
procedure try_complete(s: socket_t; l: line_t);
var v: value_t;
var owner_count: 0..SOCKETS;
begin
  alias c: cache[s][l] do
  if c.outstanding & c.fack & c.mrsp then
    if c.opcode = WB then
      idle_socket_line(s, l);
    else
      owner_count := 0;
      for p: socket_t do
        if c.mask[p] & p != HOME then
          owner_count := owner_count + 1;
        endif;
      endfor;
      assert owner_count <= 1 "two copybacks for one read";
      if (!c.mask[HOME] | c.home_seen) & (owner_count = 0 | c.owner_seen) then
        if c.owner_seen then
          v := c.owner_value;
        elsif c.state = S | c.state = O then
          v := c.value;
        else
          assert c.home_seen "read completed without data";
          v := c.home_value;
        endif;

        if data_valid then
          assert v = latest[l] "read returned a stale value";
        endif;

        c.value := v;
        if c.opcode = RDO then
          c.state := M;
        elsif c.merged = I then
          c.state := E;
        else
          c.state := S;
        endif;
        idle_socket_line(s, l);
      endif;
    endif;
  endif;
  endalias;
end;

procedure receive_fack(s: socket_t; l: line_t);
begin
  alias c: cache[s][l] do
  if !c.outstanding then
    error "FACK without an outstanding request";
  endif;
  if c.fack then
    error "second FACK";
  endif;
  c.fack := true;

  -- writeback data leaves only now; cancelled when the line was lost to an earlier transaction
  if c.opcode = WB then
    if WB_DATA_AFTER_FACK then
      send_line(s, HOME, true, WB_CANCEL & !owns(c.state), l, c.value);
    endif;
    set_state(s, l, I);
    undefine c.value;
  endif;

  try_complete(s, l);
  endalias;
end;

-- every outstanding transaction is dropped and the hub starts empty
procedure core_reset();
begin
  for s: socket_t do
    undefine to_socket[s];
    to_socket[s].count := 0;
    undefine to_socket_rsp[s];
    to_socket_rsp[s].count := 0;
    if ABANDON_ON_READY_LOW then
      undefine to_hub_rsp[s];
      to_hub_rsp[s].count := 0;
    endif;
    for l: line_t do
      undefine ingress[s][l];
      ingress[s][l].valid := false;
      broadcast_valid[s][l] := false;
      undefine broadcast_gen[s][l];
      if ABANDON_ON_READY_LOW then
        if cache[s][l].outstanding & cache[s][l].opcode = WB & cache[s][l].fack then
          set_state(s, l, I);
        endif;
        idle_socket_line(s, l);
        for w: socket_t do
          cache[s][l].wb_seen[w] := false;
        endfor;
      endif;
    endfor;
  endfor;
  for i: slot_t do
    clear_line(i);
  endfor;
  for l: line_t do
    undefine entry[l];
    entry[l].active := false;
    entry[l].waiter_count := 0;
  endfor;
  epoch := epoch + 1;
  resets := resets + 1;
  data_valid := false;
end;

-- socket actions

ruleset s: socket_t; l: line_t do

  rule "issue RDS"
    s < REQUESTERS & !cache[s][l].outstanding & cache[s][l].state = I
  ==>
  begin
    cache[s][l].gen := 1 - cache[s][l].gen;
    cache[s][l].outstanding := true;
    cache[s][l].opcode := RDS;
    cache[s][l].fack := false;
    cache[s][l].mrsp := false;
    cache[s][l].home_seen := false;
    cache[s][l].owner_seen := false;
    ingress[s][l].valid := true;
    ingress[s][l].pended := false;
    ingress[s][l].opcode := RDS;
    ingress[s][l].gen := cache[s][l].gen;
  end;

  rule "issue RDO"
    s < REQUESTERS & !cache[s][l].outstanding
    & (cache[s][l].state = I | cache[s][l].state = S | cache[s][l].state = O)
  ==>
  begin
    cache[s][l].gen := 1 - cache[s][l].gen;
    cache[s][l].outstanding := true;
    cache[s][l].opcode := RDO;
    cache[s][l].fack := false;
    cache[s][l].mrsp := false;
    cache[s][l].home_seen := false;
    cache[s][l].owner_seen := false;
    ingress[s][l].valid := true;
    ingress[s][l].pended := false;
    ingress[s][l].opcode := RDO;
    ingress[s][l].gen := cache[s][l].gen;
  end;

  rule "issue WB"
    s < REQUESTERS & !cache[s][l].outstanding & owns(cache[s][l].state)
  ==>
  begin
    cache[s][l].gen := 1 - cache[s][l].gen;
    cache[s][l].outstanding := true;
    cache[s][l].opcode := WB;
    cache[s][l].fack := false;
    cache[s][l].mrsp := false;
    ingress[s][l].valid := true;
    ingress[s][l].pended := false;
    ingress[s][l].opcode := WB;
    ingress[s][l].gen := cache[s][l].gen;
    if !WB_DATA_AFTER_FACK then
      send_line(s, HOME, true, false, l, cache[s][l].value);
    endif;
  end;

  rule "evict clean"
    !cache[s][l].outstanding & (cache[s][l].state = S | cache[s][l].state = E)
  ==>
  begin
    set_state(s, l, I);
  end;

endruleset;

ruleset s: socket_t; l: line_t; v: value_t do
  rule "store"
    !cache[s][l].outstanding & (cache[s][l].state = E | cache[s][l].state = M)
    & cache[s][l].value != v
  ==>
  begin
    cache[s][l].state := M;
    cache[s][l].value := v;
    latest[l] := v;
  end;
endruleset;

-- socket receives from its request channel (FWD, FACK); a FWD waits while the
-- socket's own ordered read is unfinished, and the home holds a WB's FWD until the line is in
ruleset s: socket_t do
  rule "receive request channel"
    to_socket[s].count > 0
    & (to_socket[s].entries[0].kind = FACK
       | !(cache[s][to_socket[s].entries[0].line].outstanding
           & cache[s][to_socket[s].entries[0].line].fack
           & cache[s][to_socket[s].entries[0].line].opcode != WB))
    & !(to_socket[s].entries[0].kind = FWD & s = HOME & HOME_WAITS_FOR_LINE
        & to_socket[s].entries[0].opcode = WB
        & !cache[s][to_socket[s].entries[0].line].wb_seen[to_socket[s].entries[0].requester])
  ==>
  var m: hub_msg_t;
  var r: snoop_msg_t;
  var before: cache_t;
  begin
    m := to_socket[s].entries[0];
    pop_hub(to_socket[s]);
    alias l: m.line; c: cache[s][m.line] do

    if m.kind = FACK then
      receive_fack(s, l);
    elsif m.kind = FWD then
      -- forwarded-acknowledgement rule
      if m.ordered & c.outstanding & !c.fack & c.gen = m.ordered_gen then
        error "FWD of a later transaction before the own FACK";
      endif;

      undefine r;
      r.line := l;
      r.epoch := m.epoch;
      if s = HOME then
        r.state := I;
        r.data := (m.opcode != WB);
        if m.opcode = WB then
          c.wb_seen[m.requester] := false;
        else
          send_line(s, m.requester, false, false, l, memory[l]);
        endif;
      else
        before := c.state;
        r.state := before;
        r.data := (m.opcode != WB) & owns(before);
        if r.data then
          send_line(s, m.requester, false, false, l, c.value);
        endif;
        if m.opcode = RDS then
          if before = M then
            set_state(s, l, O);
          elsif before = E then
            set_state(s, l, S);
          endif;
        elsif m.opcode = RDO then
          if !(c.outstanding & c.opcode = WB) then
            set_state(s, l, I);
          else
            -- a writer keeps the value for a cancelled line
            c.state := I;
          endif;
        endif;
      endif;
      push_snoop(to_hub_rsp[s], r);
    else
      error "merged response on the request channel";
    endif;
    endalias;
  end;

  rule "receive response channel"
    to_socket_rsp[s].count > 0
  ==>
  var m: hub_msg_t;
  begin
    m := to_socket_rsp[s].entries[0];
    pop_hub(to_socket_rsp[s]);
    alias l: m.line; c: cache[s][m.line] do
    if m.kind = FACK then
      receive_fack(s, l);
    elsif m.kind = MRSP then
      if !c.outstanding | c.mrsp then
        error "merged response without an outstanding request";
      endif;
      c.mrsp := true;
      c.merged := m.merged;
      c.mask := m.mask;
      try_complete(s, l);
    else
      error "FWD on the response channel";
    endif;
    endalias;
  end;
endruleset;

-- data lines arrive in any order
ruleset i: slot_t do
  rule "receive line"
    data[i].valid
  ==>
  var d: data_msg_t;
  begin
    d := data[i];
    clear_line(i);
    alias c: cache[d.dest][d.line] do
    if d.writeback then
      if d.dest != HOME then
        error "writeback line to a socket other than the home";
      endif;
      if !d.cancel then
        memory[d.line] := d.value;
      endif;
      if HOME_WAITS_FOR_LINE then
        if c.wb_seen[d.source] then
          error "second writeback line from one writer";
        endif;
        c.wb_seen[d.source] := true;
      endif;
    else
      if !c.outstanding | c.opcode = WB then
        error "read data without an outstanding read";
      endif;
      if d.source = HOME then
        if c.home_seen then
          error "second line from the home";
        endif;
        c.home_seen := true;
        c.home_value := d.value;
      else
        if c.owner_seen then
          error "second copyback";
        endif;
        c.owner_seen := true;
        c.owner_value := d.value;
      endif;
      try_complete(d.dest, d.line);
    endif;
    endalias;
  end;
endruleset;

-- hub: admission, snoop responses, merge and completion

ruleset s: socket_t; l: line_t do
  rule "admit"
    ingress[s][l].valid & !ingress[s][l].pended
  ==>
  begin
    if entry[l].active then
      entry[l].waiters[entry[l].waiter_count] := s;
      entry[l].waiter_count := entry[l].waiter_count + 1;
      ingress[s][l].pended := true;
    else
      broadcast(l, s, ingress[s][l].opcode, ingress[s][l].gen);
      undefine ingress[s][l];
      ingress[s][l].valid := false;
    endif;
  end;
endruleset;

ruleset s: socket_t do
  rule "snoop response"
    to_hub_rsp[s].count > 0
  ==>
  var r: snoop_msg_t;
  var w: socket_t;
  var m: hub_msg_t;
  var requester: socket_t;
  begin
    r := to_hub_rsp[s].entries[0];
    pop_snoop(to_hub_rsp[s]);
    alias e: entry[r.line] do

    -- idle response, dropped and logged
    if !e.active | !e.waiting[s] then
      if r.epoch = epoch then
        error "response for a FWD that was never sent";
      endif;
    else
      if r.epoch != epoch then
        error "stale response taken for the current transaction";
      endif;

      e.waiting[s] := false;
      if rank(r.state) > rank(e.merged) then
        e.merged := r.state;
      endif;
      if r.data then
        e.mask[s] := true;
      endif;
      if r.state = E | r.state = O | r.state = M then
        e.owners := e.owners + 1;
      endif;
      if r.state = S then
        e.shared := true;
      endif;
      if r.state = E | r.state = M then
        e.exclusive := true;
      endif;
      if e.owners > 1 | (e.exclusive & e.shared) then
        error "illegal snoop response combination";
      endif;

      -- last response: merged response, then free the entry or wake its head waiter
      if forall p: socket_t do !e.waiting[p] endforall then
        requester := e.requester;
        undefine m;
        m.kind := MRSP;
        m.line := r.line;
        m.requester := requester;
        m.merged := e.merged;
        m.mask := e.mask;
        m.epoch := epoch;
        push_hub(to_socket_rsp[requester], m);

        if e.waiter_count = 0 then
          idle_entry(r.line);
        else
          w := e.waiters[0];
          for k := 0 to SOCKETS - 2 do
            if k + 1 < e.waiter_count then
              e.waiters[k] := e.waiters[k + 1];
            endif;
          endfor;
          undefine e.waiters[e.waiter_count - 1];
          e.waiter_count := e.waiter_count - 1;
          assert ingress[w][r.line].valid & ingress[w][r.line].pended "woken waiter has no stored request";
          broadcast(r.line, w, ingress[w][r.line].opcode, ingress[w][r.line].gen);
          undefine ingress[w][r.line];
          ingress[w][r.line].valid := false;
        endif;
      endif;
    endif;
    endalias;
  end;
endruleset;

rule "core reset"
  resets < RESETS
==>
begin
  core_reset();
end;

startstate
begin
  for s: socket_t do
    undefine to_socket[s];
    to_socket[s].count := 0;
    undefine to_socket_rsp[s];
    to_socket_rsp[s].count := 0;
    undefine to_hub_rsp[s];
    to_hub_rsp[s].count := 0;
    for l: line_t do
      undefine cache[s][l];
      cache[s][l].state := I;
      cache[s][l].gen := 0;
      idle_socket_line(s, l);
      for w: socket_t do
        cache[s][l].wb_seen[w] := false;
      endfor;
      undefine ingress[s][l];
      ingress[s][l].valid := false;
      broadcast_valid[s][l] := false;
      undefine broadcast_gen[s][l];
    endfor;
  endfor;
  for i: slot_t do
    clear_line(i);
  endfor;
  for l: line_t do
    undefine entry[l];
    entry[l].active := false;
    entry[l].waiter_count := 0;
    memory[l] := 0;
    latest[l] := 0;
  endfor;
  data_valid := true;
  epoch := 0;
  resets := 0;
end;

-- properties

invariant "at most one owner among E, O and M"
  forall l: line_t do
    forall a: socket_t do
      forall b: socket_t do
        a = b
        | !((cache[a][l].state = E | cache[a][l].state = O | cache[a][l].state = M)
            & (cache[b][l].state = E | cache[b][l].state = O | cache[b][l].state = M))
      endforall
    endforall
  endforall;

invariant "no M or E beside S"
  forall l: line_t do
    forall a: socket_t do
      forall b: socket_t do
        !((cache[a][l].state = M | cache[a][l].state = E) & cache[b][l].state = S)
      endforall
    endforall
  endforall;

invariant "every valid copy holds the latest value"
  !data_valid
  | forall l: line_t do
      forall s: socket_t do
        cache[s][l].state = I | cache[s][l].value = latest[l]
      endforall
    endforall;

invariant "memory is current when no cache owns the line"
  !data_valid
  | forall l: line_t do
      (exists s: socket_t do
         owns(cache[s][l].state) | (cache[s][l].outstanding & cache[s][l].opcode != WB & cache[s][l].owner_seen)
       endexists)
      | (exists i: slot_t do data[i].valid & !data[i].cancel & data[i].line = l & data[i].source != HOME endexists)
      | memory[l] = latest[l]
    endforall;

liveness "every request finishes"
  forall s: socket_t do
    forall l: line_t do
      !cache[s][l].outstanding
    endforall
  endforall;

cover "writeback line cancelled"
  exists i: slot_t do data[i].valid & data[i].writeback & data[i].cancel endexists;

cover "read served by a copyback"
  exists s: socket_t do
    exists l: line_t do
      cache[s][l].outstanding & cache[s][l].opcode != WB & cache[s][l].owner_seen
    endexists
  endexists;

cover "FWD held behind the own ordered read"
  exists s: socket_t do
    to_socket[s].count > 0 & to_socket[s].entries[0].kind = FWD
    & cache[s][to_socket[s].entries[0].line].outstanding
    & cache[s][to_socket[s].entries[0].line].fack
    & cache[s][to_socket[s].entries[0].line].opcode != WB
  endexists;

cover "WB FWD held at the home for its line"
  to_socket[HOME].count > 0 & to_socket[HOME].entries[0].kind = FWD & to_socket[HOME].entries[0].opcode = WB
  & !cache[HOME][to_socket[HOME].entries[0].line].wb_seen[to_socket[HOME].entries[0].requester];

cover "request pended as a waiter"
  exists l: line_t do entry[l].waiter_count > 0 endexists;
