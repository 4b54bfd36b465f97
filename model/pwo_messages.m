-- SIZES
const
  PORT_COUNT : 2;
  ENTRY_MAX : 2;             -- entries of port 0, port 1 has one
  TIMEOUT_PORT : 1;          -- reissue and lost grants only here
  RESET_PORT : 0;            -- dropped line only here
  LINE_MAX : 2;              -- lines of each port in one run
  QUEUE_DEPTH : 3;           -- every entry of both ports

type
  port_id : 0..PORT_COUNT-1;
  entry_id : 0..ENTRY_MAX-1;
  entry_total : 1..ENTRY_MAX;
  line_id : 0..LINE_MAX-1;
  line_count : 0..LINE_MAX;
  bit : 0..1;
  queue_count : 0..QUEUE_DEPTH;

  entry_state : enum { FREE, PENDING, WAITING, OWNED };

  entry_record : record
    state : entry_state;
    line : line_id;
    addr : bit;
    rid : bit;
    complete : boolean;
    dropped : boolean;
    written : boolean;
    committed : boolean;
    gen : bit;
    reissued : boolean;
    stale : boolean;                        -- old-generation grant may still arrive
    dep : array [entry_id] of boolean;
    owner : line_id;                        -- ghost, line of the grant taken
  end;

  port_record : record
    entry : array [entry_id] of entry_record;
    allocated : line_count;
    rfo_valid : boolean;
    rfo_entry : entry_id;
    line_valid : boolean;
    line_entry : entry_id;
    line_release : boolean;
    rel_valid : boolean;
    rel_entry : entry_id;
  end;

  line_record : record
    addr : bit;
    rid : bit;
    ro : boolean;
    ido : boolean;
    dropped : boolean;
    granted : boolean;
    written : boolean;
  end;

  request_record : record
    valid : boolean;
    line : line_id;
    reissue : boolean;
  end;

  data_record : record
    valid : boolean;
    line : line_id;
    be_zero : boolean;
  end;

  meta_record : record
    valid : boolean;
    line : line_id;
  end;

  queue_record : record
    port : port_id;
    entry : entry_id;
  end;

  write_record : record
    port : port_id;
    line : line_id;
    be_zero : boolean;
    meta_line : line_id;
  end;

var
  port : array [port_id] of port_record;
  lines : array [port_id] of array [line_id] of line_record;
  fabric : array [port_id] of array [entry_id] of array [bit] of request_record;
  data_macro : array [port_id] of array [entry_id] of data_record;
  meta_macro : array [port_id] of array [entry_id] of meta_record;
  release_queue : array [0..QUEUE_DEPTH-1] of queue_record;
  release_count : queue_count;
  write_channel : array [0..0] of write_record;      -- output register, in order
  write_fill : 0..1;
  lost_budget : 0..1;
  reset_budget : 0..1;

-- PORT SHAPE
function entry_count(p : port_id) : entry_total;
begin
  if p = 0 then return 2; else return 1; end;
end;

function line_limit(p : port_id) : line_count;
begin
  if p = 0 then return LINE_MAX; else return 2; end;
end;

-- ORDERING RULE
function must_order(p : port_id; young : line_id; old : line_id) : boolean;
begin
  return lines[p][young].addr = lines[p][old].addr
       | (!lines[p][young].ro & (!lines[p][young].ido | lines[p][young].rid = lines[p][old].rid));
end;

-- ENTRY QUERIES
function in_use(p : port_id; e : entry_id) : boolean;
begin
  return e < entry_count(p) & port[p].entry[e].state != FREE;
end;

function assembling(p : port_id) : boolean;
begin
  for e : entry_id do
    if in_use(p, e) & !port[p].entry[e].complete then return true; end;
  end;
  return false;
end;

function unblocked(p : port_id; e : entry_id) : boolean;
begin
  for j : entry_id do
    if port[p].entry[e].dep[j] then return false; end;
  end;
  return true;
end;

function has_pending(p : port_id) : boolean;
begin
  return exists e : entry_id do in_use(p, e) & port[p].entry[e].state = PENDING end;
end;

function offer_ready(p : port_id; e : entry_id) : boolean;
begin
  return in_use(p, e) & port[p].entry[e].complete & !port[p].entry[e].written;
end;

function release_ready(p : port_id; e : entry_id) : boolean;
begin
  return in_use(p, e) & port[p].entry[e].state = OWNED & port[p].entry[e].written
       & !port[p].entry[e].committed & unblocked(p, e);
end;

function oldest_waiting(p : port_id) : entry_id;
var best : entry_id; found : boolean;
begin
  found := false;
  best := 0;
  for e : entry_id do
    if in_use(p, e) & port[p].entry[e].state = WAITING then
      if !found | port[p].entry[e].line < port[p].entry[best].line then best := e; found := true; end;
    end;
  end;
  return best;
end;

-- A timeout whose oldest waiting entry was already reissued only sets the sticky status.
function reissue_due(p : port_id) : boolean;
var o : entry_id;
begin
  if p != TIMEOUT_PORT then return false; end;
  if !exists e : entry_id do in_use(p, e) & port[p].entry[e].state = WAITING end then return false; end;
  o := oldest_waiting(p);
  return !port[p].entry[o].reissued & !port[p].entry[o].stale;
end;

-- ENTRY UPDATES
procedure clear_entry(p : port_id; e : entry_id);
begin
  port[p].entry[e].state := FREE;
  undefine port[p].entry[e].line;
  undefine port[p].entry[e].addr;
  undefine port[p].entry[e].rid;
  undefine port[p].entry[e].complete;
  undefine port[p].entry[e].dropped;
  undefine port[p].entry[e].written;
  undefine port[p].entry[e].committed;
  undefine port[p].entry[e].reissued;
  undefine port[p].entry[e].dep;
  undefine port[p].entry[e].owner;
end;

procedure commit(p : port_id; e : entry_id);
begin
  if port[p].entry[e].state != OWNED | !port[p].entry[e].written | port[p].entry[e].committed then
    error "commit of an entry that is not owned, written and uncommitted";
  end;
  port[p].entry[e].committed := true;
  for i : entry_id do
    if in_use(p, i) then port[p].entry[i].dep[e] := false; end;
  end;
end;

function oldest_where(p : port_id; kind : 0..2) : entry_id;
var best : entry_id; found : boolean; hit : boolean;
begin
  found := false;
  best := 0;
  for e : entry_id do
    if kind = 0 then hit := in_use(p, e) & port[p].entry[e].state = PENDING;
    elsif kind = 1 then hit := offer_ready(p, e);
    else hit := release_ready(p, e);
    end;
    if hit then
      if !found | port[p].entry[e].line < port[p].entry[best].line then best := e; found := true; end;
    end;
  end;
  return best;
end;

-- Output registers load whenever they are empty, as the port does at every edge.
procedure refresh(p : port_id);
var e : entry_id;
begin
  if !port[p].rfo_valid & has_pending(p) then
    port[p].rfo_valid := true;
    port[p].rfo_entry := oldest_where(p, 0);
  end;

  if !port[p].line_valid & (exists i : entry_id do offer_ready(p, i) end) then
    e := oldest_where(p, 1);
    port[p].line_valid := true;
    port[p].line_entry := e;
    port[p].line_release := port[p].entry[e].state = OWNED & unblocked(p, e);
  end;

  if !port[p].rel_valid & (exists i : entry_id do release_ready(p, i) end) then
    port[p].rel_valid := true;
    port[p].rel_entry := oldest_where(p, 2);
  end;
end;

procedure take_grant(p : port_id; e : entry_id; g : bit; requested : boolean; s : line_id);
begin
  if e >= entry_count(p) then error "grant for an entry that does not exist"; end;
  if in_use(p, e) & port[p].entry[e].state = WAITING & port[p].entry[e].gen = g then
    if !requested then error "stray grant taken as ownership"; end;
    if s != port[p].entry[e].line then error "grant of another line taken as ownership"; end;
    if lines[p][s].granted then error "line granted twice"; end;
    port[p].entry[e].state := OWNED;
    port[p].entry[e].owner := s;
    lines[p][s].granted := true;
    refresh(p);
  elsif port[p].entry[e].stale & g != port[p].entry[e].gen then
    port[p].entry[e].stale := false;
  end;
end;

-- LINE ASSEMBLY
ruleset p : port_id; a : bit; r : bit; ro : boolean; ido : boolean do
  rule "allocate line"
    port[p].allocated < line_limit(p) & !assembling(p)
    & (exists e : entry_id do e < entry_count(p) & port[p].entry[e].state = FREE end)
    & ((p = 0 & port[p].allocated > 0) | (a = 0 & r = 0 & !ro & !ido))
    & !(ro & ido)
  ==>
  var e : entry_id; s : line_id;
  begin
    e := 0;
    while port[p].entry[e].state != FREE do e := e + 1; end;
    s := port[p].allocated;

    lines[p][s].addr := a;
    lines[p][s].rid := r;
    lines[p][s].ro := ro;
    lines[p][s].ido := ido;
    lines[p][s].dropped := false;
    lines[p][s].granted := false;
    lines[p][s].written := false;

    for j : entry_id do
      port[p].entry[e].dep[j] := in_use(p, j) & !port[p].entry[j].committed
                                 & (port[p].entry[j].addr = a | (!ro & (!ido | port[p].entry[j].rid = r)));
    end;
    port[p].entry[e].state := PENDING;
    port[p].entry[e].line := s;
    port[p].entry[e].addr := a;
    port[p].entry[e].rid := r;
    port[p].entry[e].complete := false;
    port[p].entry[e].dropped := false;
    port[p].entry[e].written := false;
    port[p].entry[e].committed := false;
    port[p].entry[e].reissued := false;
    -- Keep the generation while an old grant may still arrive, so the new tag can't match it.
    if !port[p].entry[e].stale then
      port[p].entry[e].gen := 1 - port[p].entry[e].gen;
    end;
    port[p].allocated := s + 1;
    refresh(p);
  end;
end;

ruleset p : port_id; e : entry_id do
  rule "line complete"
    in_use(p, e) & !port[p].entry[e].complete
  ==>
  begin
    port[p].entry[e].complete := true;
    refresh(p);
  end;

  rule "port reset drops line"
    p = RESET_PORT & reset_budget > 0 & in_use(p, e) & !port[p].entry[e].complete
  ==>
  begin
    port[p].entry[e].complete := true;
    port[p].entry[e].dropped := true;
    lines[p][port[p].entry[e].line].dropped := true;
    reset_budget := reset_budget - 1;
    refresh(p);
  end;
end;

-- RFO AND GRANT
ruleset p : port_id do
  rule "top accepts rfo"
    port[p].rfo_valid
  ==>
  var e : entry_id; g : bit;
  begin
    e := port[p].rfo_entry;
    if !in_use(p, e) | port[p].entry[e].state != PENDING then error "rfo accept for an entry that is not pending"; end;
    g := port[p].entry[e].gen;
    if fabric[p][e][g].valid then error "tag reused while its grant is outstanding"; end;
    fabric[p][e][g].valid := true;
    fabric[p][e][g].line := port[p].entry[e].line;
    fabric[p][e][g].reissue := port[p].entry[e].reissued;
    meta_macro[p][e].valid := true;
    meta_macro[p][e].line := port[p].entry[e].line;
    port[p].entry[e].state := WAITING;
    port[p].rfo_valid := false;
    undefine port[p].rfo_entry;
    refresh(p);
  end;

  rule "rfo timeout"
    reissue_due(p)
  ==>
  var o : entry_id;
  begin
    o := oldest_waiting(p);
    port[p].entry[o].gen := 1 - port[p].entry[o].gen;
    port[p].entry[o].reissued := true;
    port[p].entry[o].stale := true;
    port[p].entry[o].state := PENDING;
    refresh(p);
  end;
end;

ruleset p : port_id; e : entry_id; g : bit do
  rule "fabric grants"
    fabric[p][e][g].valid
  ==>
  var s : line_id;
  begin
    s := fabric[p][e][g].line;
    fabric[p][e][g].valid := false;
    undefine fabric[p][e][g].line;
    undefine fabric[p][e][g].reissue;
    take_grant(p, e, g, true, s);
  end;

  -- Only a first-generation grant may be lost, because the port reissues once.
  rule "fabric loses grant"
    p = TIMEOUT_PORT & lost_budget > 0 & fabric[p][e][g].valid & !fabric[p][e][g].reissue
  ==>
  begin
    fabric[p][e][g].valid := false;
    undefine fabric[p][e][g].line;
    undefine fabric[p][e][g].reissue;
    lost_budget := 0;
  end;

  -- A stray grant leaves no trace when it is dropped, so it needs no budget.
  rule "stray grant"
    e < entry_count(p) & !fabric[p][e][g].valid
    & !(in_use(p, e) & port[p].entry[e].state = WAITING & port[p].entry[e].gen = g)
    & !(port[p].entry[e].stale & g != port[p].entry[e].gen)
  ==>
  begin
    take_grant(p, e, g, false, 0);
  end;
end;

-- LINE WRITE AND RELEASE
ruleset p : port_id do
  rule "top accepts line"
    port[p].line_valid
  ==>
  var e : entry_id;
  begin
    e := port[p].line_entry;
    if !offer_ready(p, e) then error "line accept for an entry that is not offered"; end;
    if port[p].line_release & port[p].entry[e].state != OWNED then error "release flag on a line without ownership"; end;
    data_macro[p][e].valid := true;
    data_macro[p][e].line := port[p].entry[e].line;
    data_macro[p][e].be_zero := port[p].entry[e].dropped;
    port[p].entry[e].written := true;
    if port[p].line_release then
      if release_count = QUEUE_DEPTH then error "release queue overflow"; end;
      release_queue[release_count].port := p;
      release_queue[release_count].entry := e;
      release_count := release_count + 1;
      commit(p, e);
    end;
    port[p].line_valid := false;
    undefine port[p].line_entry;
    undefine port[p].line_release;
    refresh(p);
  end;

  rule "top grants release"
    port[p].rel_valid
  ==>
  begin
    if !release_ready(p, port[p].rel_entry) then error "release grant for an entry that is not ready"; end;
    if release_count = QUEUE_DEPTH then error "release queue overflow"; end;
    release_queue[release_count].port := p;
    release_queue[release_count].entry := port[p].rel_entry;
    release_count := release_count + 1;
    commit(p, port[p].rel_entry);
    port[p].rel_valid := false;
    undefine port[p].rel_entry;
    refresh(p);
  end;
end;

-- RELEASE QUEUE AND WRITE CHANNEL
rule "release queue pop"
  release_count > 0 & write_fill = 0
==>
var p : port_id; e : entry_id;
begin
  p := release_queue[0].port;
  e := release_queue[0].entry;
  if !data_macro[p][e].valid then error "line read before it was written"; end;
  if !meta_macro[p][e].valid then error "address read before it was written"; end;

  write_channel[0].port := p;
  write_channel[0].line := data_macro[p][e].line;
  write_channel[0].be_zero := data_macro[p][e].be_zero;
  write_channel[0].meta_line := meta_macro[p][e].line;
  write_fill := 1;
  data_macro[p][e].valid := false;
  undefine data_macro[p][e].line;
  undefine data_macro[p][e].be_zero;
  meta_macro[p][e].valid := false;
  undefine meta_macro[p][e].line;

  for i := 0 to QUEUE_DEPTH - 2 do release_queue[i] := release_queue[i + 1]; end;
  undefine release_queue[QUEUE_DEPTH - 1];
  release_count := release_count - 1;

  if !in_use(p, e) | !port[p].entry[e].committed then error "free of an entry that is not committed"; end;
  clear_entry(p, e);
  refresh(p);
end;

rule "fabric takes write"
  write_fill > 0
==>
var p : port_id; s : line_id;
begin
  p := write_channel[0].port;
  s := write_channel[0].line;
  if lines[p][s].written then error "line written twice"; end;
  if write_channel[0].meta_line != s then error "address and data from different lines"; end;
  if write_channel[0].be_zero != lines[p][s].dropped then error "wrong byte enables"; end;
  if !lines[p][s].granted then error "line written without ownership"; end;
  for old : line_id do
    if old < s & !lines[p][old].written then
      if must_order(p, s, old) then error "line overtook an older line it depends on"; end;
    end;
  end;
  lines[p][s].written := true;
  undefine lines[p][s].addr;
  undefine lines[p][s].rid;
  undefine lines[p][s].ro;
  undefine lines[p][s].ido;

  undefine write_channel[0];
  write_fill := 0;
end;

-- END OF RUN
function all_written() : boolean;
begin
  for p : port_id do
    if port[p].allocated != line_limit(p) then return false; end;
    for s : line_id do
      if s < line_limit(p) & !lines[p][s].written then return false; end;
    end;
  end;
  return true;
end;

procedure restart();
begin
  for p : port_id do
    for e : entry_id do
      clear_entry(p, e);
      port[p].entry[e].gen := 0;
      port[p].entry[e].stale := false;
      for g : bit do
        fabric[p][e][g].valid := false;
        undefine fabric[p][e][g].line;
        undefine fabric[p][e][g].reissue;
      end;
      data_macro[p][e].valid := false;
      undefine data_macro[p][e].line;
      undefine data_macro[p][e].be_zero;
      meta_macro[p][e].valid := false;
      undefine meta_macro[p][e].line;
    end;
    port[p].allocated := 0;
    port[p].rfo_valid := false;
    undefine port[p].rfo_entry;
    port[p].line_valid := false;
    undefine port[p].line_entry;
    undefine port[p].line_release;
    port[p].rel_valid := false;
    undefine port[p].rel_entry;
    for s : line_id do
      undefine lines[p][s];
    end;
  end;
  undefine release_queue;
  release_count := 0;
  undefine write_channel;
  write_fill := 0;
  lost_budget := 1;
  reset_budget := 1;
end;

startstate
begin
  restart();
end;

-- A fabric and fclk reset after the last write returns to the start state, so the end is not a deadlock.
rule "restart after last write"
  all_written()
==>
begin
  restart();
end;

-- PROPERTIES
invariant "owned entry holds the grant of its own line"
  forall p : port_id do forall e : entry_id do
    in_use(p, e) & port[p].entry[e].state = OWNED -> port[p].entry[e].owner = port[p].entry[e].line
  end end;

invariant "committed entry is owned and written"
  forall p : port_id do forall e : entry_id do
    in_use(p, e) & port[p].entry[e].committed -> port[p].entry[e].state = OWNED & port[p].entry[e].written
  end end;

invariant "dependency only on an older uncommitted entry"
  forall p : port_id do forall e : entry_id do forall j : entry_id do
    in_use(p, e) & port[p].entry[e].dep[j]
    -> in_use(p, j) & !port[p].entry[j].committed & port[p].entry[j].line < port[p].entry[e].line
  end end end;

invariant "outstanding request with the current tag belongs to the entry's line"
  forall p : port_id do forall e : entry_id do
    in_use(p, e) & fabric[p][e][port[p].entry[e].gen].valid
    -> fabric[p][e][port[p].entry[e].gen].line = port[p].entry[e].line
  end end;
