-- SIZES
const
  PORT_COUNT : 2;
  ENTRY_MAX : 2;             -- entries of each port
  LINE_MAX : 2;              -- lines of each port in one run
  QUEUE_DEPTH : 4;           -- every entry of both ports
  RESET_PORT : 0;            -- dropped line only here

-- PROTOCOL CHOICES
-- Each of these set the other way gives back a part of the earlier protocol, which hangs.
const
  YIELD : true;              -- bounded wait, then ownership returned by a write without bytes
  HOLD : true;               -- RFO held behind an older uncommitted entry of the same line
  REISSUE : false;           -- RFO sent again at a timeout

type
  port_id : 0..PORT_COUNT-1;
  entry_id : 0..ENTRY_MAX-1;
  line_id : 0..LINE_MAX-1;
  line_count : 0..LINE_MAX;
  bit : 0..1;
  queue_count : 0..QUEUE_DEPTH;

  entry_state : enum { FREE, HELD, PENDING, WAITING, OWNED, YIELDED, DEFERRED };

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
    hold : entry_id;                        -- entry whose commit releases the RFO
    yielding : boolean;
    reissued : boolean;
    stale : boolean;                        -- old-generation grant may still arrive
    dep : array [entry_id] of boolean;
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
    rel_yield : boolean;
  end;

  line_record : record
    addr : bit;
    rid : bit;
    ro : boolean;
    ido : boolean;
    dropped : boolean;
    granted : boolean;
    yielded : boolean;                      -- ghost
    written : boolean;
  end;

  request_record : record
    valid : boolean;
    line : line_id;
    addr : bit;
    reissue : boolean;
  end;

  -- ghost, the tag that the fabric granted a line to
  holder_record : record
    held : boolean;
    port : port_id;
    entry : entry_id;
    gen : bit;
    line : line_id;
  end;

  macro_record : record
    valid : boolean;
    line : line_id;
    be_zero : boolean;
  end;

  queue_record : record
    port : port_id;
    entry : entry_id;
    yield : boolean;
  end;

  write_record : record
    port : port_id;
    line : line_id;
    addr : bit;
    yield : boolean;
    be_zero : boolean;
    meta_line : line_id;
  end;

var
  port : array [port_id] of port_record;
  lines : array [port_id] of array [line_id] of line_record;
  fabric : array [port_id] of array [entry_id] of array [bit] of request_record;
  holder : array [bit] of holder_record;
  data_macro : array [port_id] of array [entry_id] of macro_record;
  meta_macro : array [port_id] of array [entry_id] of macro_record;
  release_queue : array [0..QUEUE_DEPTH-1] of queue_record;
  release_count : queue_count;
  write_channel : write_record;             -- output register
  write_full : boolean;
  reset_budget : 0..1;

-- ORDERING RULE
function must_order(p : port_id; young : line_id; old : line_id) : boolean;
begin
  return lines[p][young].addr = lines[p][old].addr
       | (!lines[p][young].ro & (!lines[p][young].ido | lines[p][young].rid = lines[p][old].rid));
end;

-- ENTRY QUERIES
function in_use(p : port_id; e : entry_id) : boolean;
begin
  return port[p].entry[e].state != FREE;
end;

function assembling(p : port_id) : boolean;
begin
  return exists e : entry_id do in_use(p, e) & !port[p].entry[e].complete end;
end;

function unblocked(p : port_id; e : entry_id) : boolean;
begin
  return forall j : entry_id do !port[p].entry[e].dep[j] end;
end;

function blocked_owned(p : port_id; e : entry_id) : boolean;
begin
  return in_use(p, e) & port[p].entry[e].state = OWNED & !port[p].entry[e].committed & !unblocked(p, e);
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

function yield_ready(p : port_id; e : entry_id) : boolean;
begin
  return in_use(p, e) & port[p].entry[e].state = OWNED & port[p].entry[e].yielding & port[p].entry[e].written;
end;

-- kinds: 0 pending, 1 offer, 2 release, 3 waiting, 4 uncommitted
function oldest_where(p : port_id; kind : 0..4) : entry_id;
var best : entry_id; found : boolean; hit : boolean;
begin
  found := false;
  best := 0;
  for e : entry_id do
    switch kind
    case 0: hit := in_use(p, e) & port[p].entry[e].state = PENDING;
    case 1: hit := offer_ready(p, e);
    case 2: hit := release_ready(p, e);
    case 3: hit := in_use(p, e) & port[p].entry[e].state = WAITING;
    else hit := in_use(p, e) & !port[p].entry[e].committed;
    end;
    if hit then
      if !found | port[p].entry[e].line < port[p].entry[best].line then best := e; found := true; end;
    end;
  end;
  return best;
end;

-- The yield count runs while the oldest uncommitted entry has no grant and some owned entry is blocked.
function yield_due(p : port_id) : boolean;
var o : entry_id;
begin
  if !exists e : entry_id do in_use(p, e) & !port[p].entry[e].committed end then return false; end;
  o := oldest_where(p, 4);
  return port[p].entry[o].state != OWNED
       & exists e : entry_id do blocked_owned(p, e) & !port[p].entry[e].yielding end;
end;

function lowest_yield(p : port_id) : entry_id;
begin
  for e : entry_id do
    if yield_ready(p, e) then return e; end;
  end;
  return 0;
end;

function reissue_due(p : port_id) : boolean;
var o : entry_id;
begin
  if !exists e : entry_id do in_use(p, e) & port[p].entry[e].state = WAITING end then return false; end;
  o := oldest_where(p, 3);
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
  undefine port[p].entry[e].hold;
  undefine port[p].entry[e].yielding;
  undefine port[p].entry[e].reissued;
  undefine port[p].entry[e].dep;
end;

procedure commit(p : port_id; e : entry_id);
begin
  if port[p].entry[e].state != OWNED | !port[p].entry[e].written | port[p].entry[e].committed then
    error "commit of an entry that is not owned, written and uncommitted";
  end;
  port[p].entry[e].committed := true;
  for i : entry_id do
    if in_use(p, i) then
      port[p].entry[i].dep[e] := false;
      if port[p].entry[i].state = HELD & port[p].entry[i].hold = e then
        port[p].entry[i].state := PENDING;
        undefine port[p].entry[i].hold;
      end;
    end;
  end;
end;

-- Marks last only while their entry is blocked and owned.
procedure refresh(p : port_id);
var e : entry_id;
begin
  for i : entry_id do
    if in_use(p, i) & port[p].entry[i].yielding & !blocked_owned(p, i) then
      port[p].entry[i].yielding := false;
    end;
    if in_use(p, i) & port[p].entry[i].state = DEFERRED & unblocked(p, i) then
      port[p].entry[i].state := PENDING;
    end;
  end;

  if !port[p].rfo_valid & (exists i : entry_id do in_use(p, i) & port[p].entry[i].state = PENDING end) then
    port[p].rfo_valid := true;
    port[p].rfo_entry := oldest_where(p, 0);
  end;

  if !port[p].line_valid & (exists i : entry_id do offer_ready(p, i) end) then
    e := oldest_where(p, 1);
    port[p].line_valid := true;
    port[p].line_entry := e;
    port[p].line_release := port[p].entry[e].state = OWNED & unblocked(p, e);
  end;

  if !port[p].rel_valid then
    if exists i : entry_id do release_ready(p, i) end then
      port[p].rel_valid := true;
      port[p].rel_entry := oldest_where(p, 2);
      port[p].rel_yield := false;
    elsif exists i : entry_id do yield_ready(p, i) end then
      port[p].rel_valid := true;
      port[p].rel_entry := lowest_yield(p);
      port[p].rel_yield := true;
    end;
  end;
end;

procedure take_grant(p : port_id; e : entry_id; g : bit; s : line_id);
begin
  if in_use(p, e) & port[p].entry[e].state = WAITING & port[p].entry[e].gen = g then
    if s != port[p].entry[e].line then error "grant of another line taken as ownership"; end;
    port[p].entry[e].state := OWNED;
    port[p].entry[e].yielding := false;
    lines[p][s].granted := true;
    refresh(p);
  elsif !REISSUE then
    error "grant that no entry expects";
  elsif port[p].entry[e].stale & g != port[p].entry[e].gen then
    port[p].entry[e].stale := false;
  end;
end;

procedure push_release(p : port_id; e : entry_id; y : boolean);
begin
  if release_count = QUEUE_DEPTH then error "release queue overflow"; end;
  for i : 0..QUEUE_DEPTH-1 do
    if i < release_count then
      if release_queue[i].port = p & release_queue[i].entry = e then error "entry queued twice"; end;
    end;
  end;
  release_queue[release_count].port := p;
  release_queue[release_count].entry := e;
  release_queue[release_count].yield := y;
  release_count := release_count + 1;
end;

-- LINE ASSEMBLY
-- The first line of a port has no older line, so its attributes are fixed. Port 1 sends strict lines only.
ruleset p : port_id; a : bit; r : bit; ro : boolean; ido : boolean do
  rule "allocate line"
    port[p].allocated < LINE_MAX & !assembling(p)
    & (exists e : entry_id do port[p].entry[e].state = FREE end)
    & (r = 0 | ido) & !(ro & ido)
    & (p = 1 | port[p].allocated > 0 | a = 0)
    & ((p = 0 & port[p].allocated > 0) | (r = 0 & !ro & !ido))
  ==>
  var e : entry_id; h : entry_id; s : line_id; found : boolean;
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
    lines[p][s].yielded := false;
    lines[p][s].written := false;

    for j : entry_id do
      port[p].entry[e].dep[j] := in_use(p, j) & !port[p].entry[j].committed
                                 & (port[p].entry[j].addr = a | (!ro & (!ido | port[p].entry[j].rid = r)));
    end;

    -- hold behind the youngest older uncommitted entry of the same line
    found := false;
    h := 0;
    for j : entry_id do
      if HOLD & in_use(p, j) & !port[p].entry[j].committed & port[p].entry[j].addr = a then
        if !found then
          h := j;
          found := true;
        elsif port[p].entry[j].line > port[p].entry[h].line then
          h := j;
        end;
      end;
    end;
    if found then
      port[p].entry[e].state := HELD;
      port[p].entry[e].hold := h;
    else
      port[p].entry[e].state := PENDING;
      undefine port[p].entry[e].hold;
    end;

    port[p].entry[e].line := s;
    port[p].entry[e].addr := a;
    port[p].entry[e].rid := r;
    port[p].entry[e].complete := false;
    port[p].entry[e].dropped := false;
    port[p].entry[e].written := false;
    port[p].entry[e].committed := false;
    port[p].entry[e].yielding := false;
    port[p].entry[e].reissued := false;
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
    reset_budget := 0;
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
    fabric[p][e][g].addr := port[p].entry[e].addr;
    fabric[p][e][g].reissue := port[p].entry[e].reissued;
    meta_macro[p][e].valid := true;
    meta_macro[p][e].line := port[p].entry[e].line;
    port[p].entry[e].state := WAITING;
    port[p].rfo_valid := false;
    undefine port[p].rfo_entry;
    refresh(p);
  end;

  -- A yield count at its limit marks every blocked, owned entry of the port at once.
  rule "yield limit reached"
    YIELD & yield_due(p)
  ==>
  begin
    for e : entry_id do
      if blocked_owned(p, e) then port[p].entry[e].yielding := true; end;
    end;
    refresh(p);
  end;

  rule "rfo timeout reissues"
    REISSUE & reissue_due(p)
  ==>
  var o : entry_id;
  begin
    o := oldest_where(p, 3);
    port[p].entry[o].gen := 1 - port[p].entry[o].gen;
    port[p].entry[o].reissued := true;
    port[p].entry[o].stale := true;
    port[p].entry[o].state := PENDING;
    refresh(p);
  end;
end;

-- The fabric grants a line to one tag at a time and takes it back only by a write.
ruleset p : port_id; e : entry_id; g : bit do
  rule "fabric grants"
    fabric[p][e][g].valid & !holder[fabric[p][e][g].addr].held
  ==>
  var s : line_id; a : bit;
  begin
    s := fabric[p][e][g].line;
    a := fabric[p][e][g].addr;
    holder[a].held := true;
    holder[a].port := p;
    holder[a].entry := e;
    holder[a].gen := g;
    holder[a].line := s;
    undefine fabric[p][e][g];
    fabric[p][e][g].valid := false;
    take_grant(p, e, g, s);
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
      push_release(p, e, false);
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
  var e : entry_id;
  begin
    e := port[p].rel_entry;
    if port[p].rel_yield then
      if port[p].entry[e].state != OWNED | !port[p].entry[e].written | port[p].entry[e].committed then
        error "yield grant for an entry that is not owned, written and uncommitted";
      end;
      if lines[p][port[p].entry[e].line].yielded then error "line yielded twice"; end;
      push_release(p, e, true);
      port[p].entry[e].state := YIELDED;
      port[p].entry[e].yielding := false;
      if !port[p].entry[e].stale then
        port[p].entry[e].gen := 1 - port[p].entry[e].gen;
      end;
      lines[p][port[p].entry[e].line].yielded := true;
    else
      if !release_ready(p, e) then error "release grant for an entry that is not ready"; end;
      push_release(p, e, false);
      commit(p, e);
    end;
    port[p].rel_valid := false;
    undefine port[p].rel_entry;
    undefine port[p].rel_yield;
    refresh(p);
  end;
end;

-- RELEASE QUEUE AND WRITE CHANNEL
rule "release queue pop"
  release_count > 0 & !write_full
==>
var p : port_id; e : entry_id; y : boolean;
begin
  p := release_queue[0].port;
  e := release_queue[0].entry;
  y := release_queue[0].yield;
  if !meta_macro[p][e].valid then error "address read before it was written"; end;
  if !y & !data_macro[p][e].valid then error "line read before it was written"; end;

  write_channel.port := p;
  write_channel.line := port[p].entry[e].line;
  write_channel.addr := port[p].entry[e].addr;
  write_channel.yield := y;
  write_channel.meta_line := meta_macro[p][e].line;
  if y then
    write_channel.be_zero := true;
  else
    write_channel.line := data_macro[p][e].line;
    write_channel.be_zero := data_macro[p][e].be_zero;
    undefine data_macro[p][e];
    data_macro[p][e].valid := false;
  end;
  write_full := true;
  undefine meta_macro[p][e];
  meta_macro[p][e].valid := false;

  for i := 0 to QUEUE_DEPTH - 2 do release_queue[i] := release_queue[i + 1]; end;
  undefine release_queue[QUEUE_DEPTH - 1];
  release_count := release_count - 1;

  -- The free report of a yield leaves the entry with its data and dependencies.
  if y then
    if !in_use(p, e) | port[p].entry[e].state != YIELDED then error "yield free of an entry that did not yield"; end;
    port[p].entry[e].state := DEFERRED;
  else
    if !in_use(p, e) | !port[p].entry[e].committed then error "free of an entry that is not committed"; end;
    clear_entry(p, e);
  end;
  refresh(p);
end;

rule "fabric takes write"
  write_full
==>
var p : port_id; s : line_id; a : bit;
begin
  p := write_channel.port;
  s := write_channel.line;
  a := write_channel.addr;
  if lines[p][s].written then error "line written twice"; end;
  if write_channel.meta_line != s then error "address and data from different lines"; end;
  if !holder[a].held | holder[a].port != p | holder[a].line != s then error "line written without ownership"; end;
  undefine holder[a];
  holder[a].held := false;

  if !write_channel.yield then
    if write_channel.be_zero != lines[p][s].dropped then error "wrong byte enables"; end;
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
  end;

  undefine write_channel;
  write_full := false;
end;

-- END OF RUN
function all_written() : boolean;
begin
  return forall p : port_id do port[p].allocated = LINE_MAX
           & forall s : line_id do lines[p][s].written end end;
end;

procedure restart();
begin
  for p : port_id do
    for e : entry_id do
      clear_entry(p, e);
      port[p].entry[e].gen := 0;
      port[p].entry[e].stale := false;
      for g : bit do
        undefine fabric[p][e][g];
        fabric[p][e][g].valid := false;
      end;
      undefine data_macro[p][e];
      data_macro[p][e].valid := false;
      undefine meta_macro[p][e];
      meta_macro[p][e].valid := false;
    end;
    port[p].allocated := 0;
    port[p].rfo_valid := false;
    undefine port[p].rfo_entry;
    port[p].line_valid := false;
    undefine port[p].line_entry;
    undefine port[p].line_release;
    port[p].rel_valid := false;
    undefine port[p].rel_entry;
    undefine port[p].rel_yield;
    undefine lines[p];
  end;
  for a : bit do
    undefine holder[a];
    holder[a].held := false;
  end;
  undefine release_queue;
  release_count := 0;
  undefine write_channel;
  write_full := false;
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
  for a : bit do
    if holder[a].held then error "ownership still held after the last write"; end;
  end;
  for p : port_id do for e : entry_id do for g : bit do
    if fabric[p][e][g].valid then error "request still outstanding after the last write"; end;
  end end end;
  restart();
end;

-- PROPERTIES
invariant "owned entry holds the fabric's grant of its own line"
  forall p : port_id do forall e : entry_id do
    in_use(p, e) & port[p].entry[e].state = OWNED
    -> holder[port[p].entry[e].addr].held
       & holder[port[p].entry[e].addr].port = p
       & holder[port[p].entry[e].addr].entry = e
       & holder[port[p].entry[e].addr].gen = port[p].entry[e].gen
       & holder[port[p].entry[e].addr].line = port[p].entry[e].line
  end end;

invariant "a line is owned by one entry at most"
  forall p : port_id do forall e : entry_id do forall q : port_id do forall f : entry_id do
    in_use(p, e) & in_use(q, f) & port[p].entry[e].state = OWNED & port[q].entry[f].state = OWNED
    & (p != q | e != f)
    -> port[p].entry[e].addr != port[q].entry[f].addr
  end end end end;

invariant "every line granted to the block is owned or on its way back"
  forall a : bit do
    holder[a].held
    -> (write_full & write_channel.addr = a & write_channel.port = holder[a].port
        & write_channel.line = holder[a].line)
       | (in_use(holder[a].port, holder[a].entry)
          & port[holder[a].port].entry[holder[a].entry].line = holder[a].line
          & (port[holder[a].port].entry[holder[a].entry].state = OWNED
             | port[holder[a].port].entry[holder[a].entry].state = YIELDED))
  end;

invariant "committed entry is owned and written"
  forall p : port_id do forall e : entry_id do
    in_use(p, e) & port[p].entry[e].committed -> port[p].entry[e].state = OWNED & port[p].entry[e].written
  end end;

invariant "marked entry is blocked and owned"
  forall p : port_id do forall e : entry_id do
    in_use(p, e) & port[p].entry[e].yielding -> blocked_owned(p, e)
  end end;

invariant "dependency only on an older uncommitted entry"
  forall p : port_id do forall e : entry_id do forall j : entry_id do
    in_use(p, e) & port[p].entry[e].dep[j]
    -> in_use(p, j) & !port[p].entry[j].committed & port[p].entry[j].line < port[p].entry[e].line
  end end end;

invariant "held entry waits for an older uncommitted entry of its line"
  forall p : port_id do forall e : entry_id do
    in_use(p, e) & port[p].entry[e].state = HELD
    -> in_use(p, port[p].entry[e].hold) & !port[p].entry[port[p].entry[e].hold].committed
       & port[p].entry[port[p].entry[e].hold].addr = port[p].entry[e].addr
       & port[p].entry[port[p].entry[e].hold].line < port[p].entry[e].line
  end end;

invariant "outstanding request with the current tag belongs to the entry's line"
  forall p : port_id do forall e : entry_id do
    in_use(p, e) & fabric[p][e][port[p].entry[e].gen].valid
    -> fabric[p][e][port[p].entry[e].gen].line = port[p].entry[e].line
  end end;

-- COVERS
cover "both ports wait for a line that the other port holds"
  forall p : port_id do
    exists e : entry_id do in_use(p, e) & port[p].entry[e].state = WAITING end
    & exists e : entry_id do blocked_owned(p, e) end
    & forall e : entry_id do forall f : entry_id do
      in_use(p, e) & port[p].entry[e].state = WAITING & blocked_owned(1 - p, f)
      -> port[p].entry[e].addr = port[1 - p].entry[f].addr
    end end
  end;

cover "rfo held behind the same line"
  exists p : port_id do exists e : entry_id do in_use(p, e) & port[p].entry[e].state = HELD end end;

cover "yield write on the write channel"
  write_full & write_channel.yield;

cover "deferred entry waits for its dependencies"
  exists p : port_id do exists e : entry_id do
    in_use(p, e) & port[p].entry[e].state = DEFERRED
  end end;

cover "line written after its yield"
  exists p : port_id do exists s : line_id do
    s < port[p].allocated & lines[p][s].written & lines[p][s].yielded
  end end;
