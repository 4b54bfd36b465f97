-- SIZES
const
  PORT_COUNT : 2;
  ENTRY_MAX : 4;             -- entries of port 0 in the largest cut
  LINE_MAX : 4;              -- lines of one port in one run
  ADDRESS_COUNT : 4;
  YIELD_PORT : 0;            -- the only port with two entries or more
  QUEUE_DEPTH : 4;           -- a place for every entry of the block
  REQUEST_DEPTH : 2;         -- request output register and one skid entry
  WRITE_DEPTH : 3;           -- write output register and two skid entries
  RELEASE_WAIT : 2;          -- 1,024 in the design
  KIND_COUNT : 5;            -- attributes of a later line of port 0
  TAG_COUNT : 16;            -- PORT_COUNT * ENTRY_MAX * 2
  GRANT_EVENT : 10;          -- events 11 to 26 grant tags 1 to 16
  EXPIRY_EVENT : 27;         -- events 28 to 43 also grant tags 1 to 16

type
  -- two entries on port 0 and one on port 1, or three or four on port 0 with another agent
  cut_id : enum { TWO_PORTS, THREE_ENTRIES, FOUR_ENTRIES };
  port_id : 0..PORT_COUNT-1;
  entry_id : 0..ENTRY_MAX-1;
  entry_total : 0..ENTRY_MAX;
  line_id : 0..LINE_MAX-1;
  line_count : 0..LINE_MAX;
  address : 0..ADDRESS_COUNT-1;
  bit : 0..1;
  kind_id : 0..KIND_COUNT;   -- 0 allocates nothing
  tag_id : 0..TAG_COUNT;     -- 0 is no grant
  event_id : 0..EXPIRY_EVENT+TAG_COUNT;
  busy_count : 0..RELEASE_WAIT;

  entry_state : enum { FREE, NEW, HELD, PENDING, WAITING, OWNED, YIELDED, DEFERRED };

  -- the other agent takes address 0, keeps it until it has also been granted address 1, then returns both
  agent_state : enum { AGENT_IDLE, AGENT_HOLDS_ONE, AGENT_HOLDS_TWO, AGENT_DONE };

  entry_record : record
    state : entry_state;
    line : line_id;
    addr : address;
    rid : bit;
    ro : boolean;
    ido : boolean;
    complete : boolean;
    written : boolean;
    committed : boolean;
    gen : bit;
    hold : entry_id;                        -- entry whose commit releases the RFO
    yielding : boolean;
    dep : array [entry_id] of boolean;
    read : boolean;                         -- ghost, line read from the macros
  end;

  port_record : record
    entry : array [entry_id] of entry_record;
    allocated : line_count;
    rfo_valid : boolean;
    rfo_entry : entry_id;
    rfo_gen : bit;
    line_valid : boolean;
    line_entry : entry_id;
    line_release : boolean;
    rel_valid : boolean;
    rel_entry : entry_id;
    rel_yield : boolean;
    chain_valid : boolean;
    chain_entry : entry_id;
    late_valid : boolean;                   -- late_release
    late_entry : entry_id;
  end;

  -- top registers that drive one partition
  link_record : record
    rfo_ready : boolean;
    line_accept : boolean;
    rel_grant : boolean;
    grant_entry : entry_id;                 -- ghost, the entry that the release grant pushed
    grant_chain : boolean;                  -- ghost, the grant was of chain_*
    gnt_valid : boolean;
    gnt_entry : entry_id;
    gnt_gen : bit;
    gnt_line : line_id;                     -- ghost
    free_valid : boolean;
    free_entry : entry_id;
  end;

  line_record : record
    addr : address;
    rid : bit;
    ro : boolean;
    ido : boolean;
    granted : boolean;
    queued : boolean;
    released : boolean;
    yielded : boolean;
    written : boolean;
    bounded : boolean;                      -- owned and unblocked when its latency count starts
  end;

  request_record : record
    port : port_id;
    entry : entry_id;
    gen : bit;
    line : line_id;                         -- ghost
    addr : address;
  end;

  outstanding_record : record
    valid : boolean;
    line : line_id;
    addr : address;
  end;

  -- ghost, the tag or the other agent that the fabric granted a line to
  holder_record : record
    held : boolean;
    agent : boolean;
    port : port_id;
    entry : entry_id;
    gen : bit;
    line : line_id;
  end;

  east_record : record
    valid : boolean;
    port : port_id;
    entry : entry_id;
    gen : bit;
    line : line_id;
  end;

  late_record : record
    valid : boolean;
    port : port_id;
    entry : entry_id;
  end;

  slot_record : record
    port : port_id;
    entry : entry_id;
    yield : boolean;
  end;

  macro_record : record
    valid : boolean;
    line : line_id;
  end;

  write_record : record
    port : port_id;
    line : line_id;
    addr : address;
    yield : boolean;
    meta_line : line_id;
  end;

  read_record : record
    valid : boolean;
    port : port_id;
    line : line_id;
    addr : address;
    yield : boolean;
    meta_line : line_id;
  end;

var
  cut : cut_id;
  port : array [port_id] of port_record;
  link : array [port_id] of link_record;
  lines : array [port_id] of array [line_id] of line_record;
  rr_line : port_id;
  rr_rfo : port_id;
  rr_rel : port_id;
  request_channel : array [0..REQUEST_DEPTH-1] of request_record;
  request_count : 0..REQUEST_DEPTH;
  fabric : array [port_id] of array [entry_id] of array [bit] of outstanding_record;
  holder : array [address] of holder_record;
  agent : agent_state;
  plan : kind_id;                           -- attributes of the later lines in the four-entry cut
  grant_east : east_record;
  late_address : late_record;
  data_macro : array [port_id] of array [entry_id] of macro_record;
  meta_macro : array [port_id] of array [entry_id] of macro_record;
  release_queue : array [0..QUEUE_DEPTH-1] of slot_record;
  release_count : 0..QUEUE_DEPTH;
  busy : busy_count;
  read_stage : read_record;
  yield_condition : boolean;                -- count condition of port 0, registered once more
  write_channel : array [0..WRITE_DEPTH-1] of write_record;
  write_count : 0..WRITE_DEPTH;
  -- Start-of-cycle copies, undefined again at the end of every cycle so they add no states.
  before : array [port_id] of port_record;
  seen : array [port_id] of link_record;

-- PORT SHAPE
function entry_count(p : port_id) : entry_total;
begin
  if cut = TWO_PORTS then
    if p = 0 then return 2; else return 1; end;
  end;
  if p = 1 then return 0; end;
  if cut = THREE_ENTRIES then return 3; else return 4; end;
end;

function line_total(p : port_id) : line_count;
begin
  if cut = TWO_PORTS then return 2; end;
  return entry_count(p);
end;

function kind_total() : kind_id;
begin
  switch cut
    case TWO_PORTS: return 5;
    case THREE_ENTRIES: return 4;
    else return 2;
  end;
end;

function in_use(p : port_id; e : entry_id) : boolean;
begin
  return e < entry_count(p) & port[p].entry[e].state != FREE;
end;

function was_in_use(p : port_id; e : entry_id) : boolean;
begin
  return e < entry_count(p) & before[p].entry[e].state != FREE;
end;

function assembling(p : port_id) : boolean;
begin
  return exists e : entry_id do in_use(p, e) & !port[p].entry[e].complete end;
end;

function must_order(p : port_id; young : line_id; old : line_id) : boolean;
begin
  return lines[p][young].addr = lines[p][old].addr
       | (!lines[p][young].ro & (!lines[p][young].ido | lines[p][young].rid = lines[p][old].rid));
end;

function waits_in_queue(p : port_id; e : entry_id) : boolean;
begin
  return exists i : 0..QUEUE_DEPTH-1 do
           i < release_count & release_queue[i].port = p & release_queue[i].entry = e
         end;
end;

-- START OF CYCLE VIEW
-- An entry commits at this edge when the registered line accept with the flag, a normal release grant or
-- late_release names it.
function commits_now(p : port_id; j : entry_id) : boolean;
begin
  return (seen[p].line_accept & before[p].line_release & before[p].line_entry = j)
       | (seen[p].rel_grant & !before[p].rel_yield & before[p].rel_entry = j)
       | (before[p].late_valid & before[p].late_entry = j);
end;

-- Commits of this cycle are masked in, as the tracker's unblocked vector does.
function was_unblocked(p : port_id; e : entry_id) : boolean;
begin
  return forall j : entry_id do !before[p].entry[e].dep[j] | commits_now(p, j) end;
end;

function was_blocked_owned(p : port_id; e : entry_id) : boolean;
begin
  return was_in_use(p, e) & before[p].entry[e].state = OWNED & !before[p].entry[e].committed
       & !was_unblocked(p, e);
end;

function shown(p : port_id; e : entry_id) : boolean;
begin
  return (before[p].rel_valid & before[p].rel_entry = e)
       | (before[p].chain_valid & before[p].chain_entry = e)
       | (before[p].late_valid & before[p].late_entry = e);
end;

-- Owned, written and uncommitted, and waiting at most for the leader once this cycle's commits are masked in.
function in_chain_set(p : port_id; e : entry_id; leader : entry_id) : boolean;
begin
  return was_in_use(p, e) & before[p].entry[e].state = OWNED & before[p].entry[e].written
       & !before[p].entry[e].committed & !commits_now(p, e) & !shown(p, e)
       & forall j : entry_id do !before[p].entry[e].dep[j] | commits_now(p, j) | j = leader end;
end;

function chain_choice(p : port_id; leader : entry_id) : boolean;
begin
  return (exists i : entry_id do in_chain_set(p, i, leader) & before[p].entry[i].dep[leader] end)
       & (exists i : entry_id do in_chain_set(p, i, leader) & was_unblocked(p, i) end);
end;

-- The yield count runs while the oldest uncommitted entry has no grant and some owned entry is blocked.
function yield_due(p : port_id) : boolean;
var o : entry_id; found : boolean;
begin
  found := false;
  o := 0;
  for e : entry_id do
    if was_in_use(p, e) & !before[p].entry[e].committed then
      if !found | before[p].entry[e].line < before[p].entry[o].line then o := e; found := true; end;
    end;
  end;
  return found & before[p].entry[o].state != OWNED
       & exists e : entry_id do
           was_in_use(p, e) & before[p].entry[e].state = OWNED & !before[p].entry[e].committed
           & exists j : entry_id do before[p].entry[e].dep[j] end
         end;
end;

-- State after the edge, which the release flag follows.
function owned_unblocked(p : port_id; e : entry_id) : boolean;
begin
  return port[p].entry[e].state = OWNED & !port[p].entry[e].committed
       & forall j : entry_id do !port[p].entry[e].dep[j] end;
end;

-- ENTRY UPDATES
procedure clear_entry(p : port_id; e : entry_id);
begin
  port[p].entry[e].state := FREE;
  undefine port[p].entry[e].line;
  undefine port[p].entry[e].addr;
  undefine port[p].entry[e].rid;
  undefine port[p].entry[e].ro;
  undefine port[p].entry[e].ido;
  undefine port[p].entry[e].complete;
  undefine port[p].entry[e].written;
  undefine port[p].entry[e].committed;
  undefine port[p].entry[e].hold;
  undefine port[p].entry[e].yielding;
  undefine port[p].entry[e].dep;
  undefine port[p].entry[e].read;
end;

-- A new entry's row is still to be written, so its column bits are left alone.
procedure commit(p : port_id; e : entry_id);
begin
  if port[p].entry[e].committed then error "entry committed twice"; end;
  port[p].entry[e].committed := true;
  for i : entry_id do
    if in_use(p, i) & port[p].entry[i].state != NEW then
      port[p].entry[i].dep[e] := false;
      if port[p].entry[i].state = HELD & port[p].entry[i].hold = e then
        port[p].entry[i].state := PENDING;
        undefine port[p].entry[i].hold;
      end;
    end;
  end;
end;

-- LINE ATTRIBUTES
-- The first line of port 0 and every line of port 1 are strict, from requester 0, to address 0.
procedure set_attributes(s : line_id; kind : kind_id; var a : address; var r : bit; var ro : boolean;
                         var ido : boolean);
begin
  a := 0;
  r := 0;
  ro := false;
  ido := false;
  if s > 0 & kind != 0 then
    if cut = TWO_PORTS then
      -- strict same line, RO other line, RO same line, IDO other requester, IDO same requester
      a := (kind = 2 | kind = 4 | kind = 5) ? 1 : 0;
      r := kind = 4 ? 1 : 0;
      ro := kind = 2 | kind = 3;
      ido := kind = 4 | kind = 5;
    elsif cut = THREE_ENTRIES then
      -- strict requester 1 to address 1, IDO requester 1 to address 2, strict requester 0 to address 2,
      -- RO to address 1
      a := (kind = 1 | kind = 4) ? 1 : 2;
      r := (kind = 1 | kind = 2) ? 1 : 0;
      ro := kind = 4;
      ido := kind = 2;
    else
      -- each line to its own address, a strict chain in plan 1, in plan 2 a strict line of requester 1 and IDO
      -- lines of requesters 0 and 1
      a := s;
      r := (kind = 2 & s = 2) ? 0 : 1;
      ido := kind = 2 & s > 1;
    end;
  end;
end;

-- ARBITERS
function pick(want0 : boolean; want1 : boolean; pointer : port_id) : 0..2;
begin
  if want0 & want1 then return pointer; end;
  if want0 then return 0; end;
  if want1 then return 1; end;
  return 2;
end;

-- The queue has a place for every entry, so a push is never refused.
procedure push_release(p : port_id; e : entry_id; y : boolean);
var s : line_id;
begin
  s := port[p].entry[e].line;
  if lines[p][s].queued then error "entry queued twice"; end;
  if lines[p][s].released then error "entry released twice"; end;
  if y & lines[p][s].yielded then error "line yielded twice"; end;
  if release_count = entry_count(0) + entry_count(1) then error "release queue over its bound"; end;
  lines[p][s].queued := true;
  if y then lines[p][s].yielded := true; else lines[p][s].released := true; end;
  release_queue[release_count].port := p;
  release_queue[release_count].entry := e;
  release_queue[release_count].yield := y;
  release_count := release_count + 1;
end;

-- ONE FCLK CYCLE
procedure cycle(kind : kind_id; allocate1 : boolean; complete0 : boolean; complete1 : boolean;
                agent_take : boolean; agent_return : boolean; request_ready : boolean; write_ready : boolean;
                grant : tag_id; expire : boolean);
var east : east_record;
    stage : read_record;
    late_seen : late_record;
    writes : 0..WRITE_DEPTH;
    skid : 0..WRITE_DEPTH;
    requests : 0..REQUEST_DEPTH;
    queued : 0..QUEUE_DEPTH;                -- count register
    pushes : 0..QUEUE_DEPTH;
    winner : 0..2;
    want : array [port_id] of boolean;
    p : port_id;
    e : entry_id;
    g : bit;
    s : line_id;
    a : address;
    h : entry_id;
    leader : entry_id;
    found : boolean;
    cancel : boolean;                       -- new entry taken back from rfo_* in its stage cycle
    allocate : boolean;
    completing : boolean;
    take : entry_id;
    accepted : boolean;
    late : boolean;
    choice : boolean;
    r : bit;
    ro : boolean;
    ido : boolean;
begin
  before := port;
  seen := link;
  east := grant_east;
  stage := read_stage;
  late_seen := late_address;
  writes := write_count;
  requests := request_count;
  queued := release_count;
  yield_condition := yield_due(YIELD_PORT);

  -- FABRIC WRITE
  if writes > 0 & write_ready then
    p := write_channel[0].port;
    s := write_channel[0].line;
    a := write_channel[0].addr;
    if lines[p][s].written then error "line written twice"; end;
    if write_channel[0].meta_line != s then error "address and data from different lines"; end;
    if !holder[a].held | holder[a].agent then error "line written without ownership"; end;
    if holder[a].port != p | holder[a].line != s then error "line written without ownership"; end;
    undefine holder[a];
    holder[a].held := false;
    holder[a].agent := false;
    if !write_channel[0].yield then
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
      undefine lines[p][s].bounded;
    end;
    for i := 0 to WRITE_DEPTH - 2 do write_channel[i] := write_channel[i + 1]; end;
    undefine write_channel[WRITE_DEPTH - 1];
    write_count := write_count - 1;
  end;

  if stage.valid then
    if write_count = WRITE_DEPTH then error "write channel overflow"; end;
    write_channel[write_count].port := stage.port;
    write_channel[write_count].line := stage.line;
    write_channel[write_count].addr := stage.addr;
    write_channel[write_count].yield := stage.yield;
    write_channel[write_count].meta_line := stage.meta_line;
    write_count := write_count + 1;
  end;

  -- RELEASE QUEUE POP
  -- A yield reads only the address macro and writes the line with every byte enable clear.
  for i : port_id do
    link[i].free_valid := false;
    undefine link[i].free_entry;
  end;
  if writes > 0 then skid := writes - 1; else skid := 0; end;
  if stage.valid then skid := skid + 1; end;
  undefine read_stage;
  read_stage.valid := false;
  if release_count > 0 & skid < 2 then
    p := release_queue[0].port;
    e := release_queue[0].entry;
    if !meta_macro[p][e].valid then error "address read before it was written"; end;
    read_stage.valid := true;
    read_stage.port := p;
    read_stage.addr := port[p].entry[e].addr;
    read_stage.yield := release_queue[0].yield;
    read_stage.meta_line := meta_macro[p][e].line;
    if release_queue[0].yield then
      read_stage.line := port[p].entry[e].line;
    else
      if !data_macro[p][e].valid then error "line read before it was written"; end;
      read_stage.line := data_macro[p][e].line;
      undefine data_macro[p][e];
      data_macro[p][e].valid := false;
      port[p].entry[e].read := true;
    end;
    undefine meta_macro[p][e];
    meta_macro[p][e].valid := false;
    lines[p][port[p].entry[e].line].queued := false;
    for i := 0 to QUEUE_DEPTH - 2 do release_queue[i] := release_queue[i + 1]; end;
    undefine release_queue[QUEUE_DEPTH - 1];
    release_count := release_count - 1;
    link[p].free_valid := true;
    link[p].free_entry := e;
  end;
  pushes := 0;

  -- LINE WRITE AND EARLY RELEASE
  -- The macros are written in the cycle in which the partition sees the accept, and a flagged line is pushed
  -- with the flag shown in that cycle.
  for i : port_id do
    if seen[i].line_accept then
      if !before[i].line_valid then error "line accept without a line"; end;
      e := before[i].line_entry;
      if waits_in_queue(i, e) then error "macro written while its entry waits in the release queue"; end;
      data_macro[i][e].valid := true;
      data_macro[i][e].line := before[i].entry[e].line;
      if before[i].line_release then
        push_release(i, e, false);
        pushes := pushes + 1;
      end;
    end;
  end;

  -- LATE RELEASE
  found := false;
  for i : port_id do
    if before[i].late_valid then
      if found then error "two late releases in one cycle"; end;
      found := true;
      if !late_seen.valid then error "late release without a routed grant"; end;
      if late_seen.port != i | late_seen.entry != before[i].late_entry then
        error "late release of another entry than the routed grant";
      end;
      push_release(i, late_seen.entry, false);
      pushes := pushes + 1;
    end;
  end;

  undefine late_address;
  late_address.valid := false;
  for i : port_id do
    if seen[i].gnt_valid then
      late_address.valid := true;
      late_address.port := i;
      late_address.entry := seen[i].gnt_entry;
    end;
  end;

  -- RELEASE ARBITER
  -- A port granted in the previous cycle takes part only with its chain request. Nothing is granted while the
  -- count register shows two lines or more, until the busy count has reached its limit.
  for i : port_id do
    if seen[i].rel_grant then want[i] := before[i].chain_valid; else want[i] := before[i].rel_valid; end;
  end;
  if queued > 1 & busy < RELEASE_WAIT then
    winner := 2;
  else
    winner := pick(want[0], want[1], rr_rel);
  end;
  for i : port_id do
    link[i].rel_grant := false;
    undefine link[i].grant_entry;
    undefine link[i].grant_chain;
  end;
  if winner != 2 then
    p := winner;
    if seen[p].rel_grant then
      cover "chain grant after a grant of rel_*" !seen[p].grant_chain;
      cover "chain grant after a chain grant" seen[p].grant_chain;
      push_release(p, before[p].chain_entry, false);
      link[p].grant_entry := before[p].chain_entry;
      link[p].grant_chain := true;
    else
      push_release(p, before[p].rel_entry, before[p].rel_yield);
      link[p].grant_entry := before[p].rel_entry;
      link[p].grant_chain := false;
    end;
    pushes := pushes + 1;
    link[p].rel_grant := true;
    rr_rel := 1 - p;
    cover "release grant at a count above one" queued > 1;
    cover "late release and release grant at one edge" pushes = 2 & exists i : port_id do before[i].late_valid end;
    cover "early release and release grant at one edge"
      pushes = 2 & exists i : port_id do seen[i].line_accept & before[i].line_release end;
  end;

  if release_count >= 2 then
    if busy < RELEASE_WAIT then busy := busy + 1; end;
  else
    busy := 0;
  end;

  -- LINE WRITE ARBITER
  winner := pick(before[0].line_valid & !seen[0].line_accept, before[1].line_valid & !seen[1].line_accept, rr_line);
  for i : port_id do link[i].line_accept := false; end;
  if winner != 2 then
    link[winner].line_accept := true;
    rr_line := 1 - winner;
  end;

  -- RFO ARBITER AND REQUEST CHANNEL
  if requests > 0 & request_ready then
    p := request_channel[0].port;
    e := request_channel[0].entry;
    g := request_channel[0].gen;
    if fabric[p][e][g].valid then error "tag reused while its grant is outstanding"; end;
    fabric[p][e][g].valid := true;
    fabric[p][e][g].line := request_channel[0].line;
    fabric[p][e][g].addr := request_channel[0].addr;
    for i := 0 to REQUEST_DEPTH - 2 do request_channel[i] := request_channel[i + 1]; end;
    undefine request_channel[REQUEST_DEPTH - 1];
    request_count := request_count - 1;
  end;

  winner := pick(before[0].rfo_valid & !seen[0].rfo_ready, before[1].rfo_valid & !seen[1].rfo_ready, rr_rfo);
  if requests = REQUEST_DEPTH then winner := 2; end;
  for i : port_id do link[i].rfo_ready := false; end;
  if winner != 2 then
    p := winner;
    e := before[p].rfo_entry;
    if waits_in_queue(p, e) then error "macro written while its entry waits in the release queue"; end;
    request_channel[request_count].port := p;
    request_channel[request_count].entry := e;
    request_channel[request_count].gen := before[p].rfo_gen;
    request_channel[request_count].line := before[p].entry[e].line;
    request_channel[request_count].addr := before[p].entry[e].addr;
    request_count := request_count + 1;
    meta_macro[p][e].valid := true;
    meta_macro[p][e].line := before[p].entry[e].line;
    link[p].rfo_ready := true;
    rr_rfo := 1 - p;
  end;

  -- OTHER AGENT
  if agent_take then
    a := agent = AGENT_IDLE ? 0 : 1;
    holder[a].held := true;
    holder[a].agent := true;
    agent := agent = AGENT_IDLE ? AGENT_HOLDS_ONE : AGENT_HOLDS_TWO;
  end;
  if agent_return then
    for i : 0..1 do
      undefine holder[i];
      holder[i].held := false;
      holder[i].agent := false;
    end;
    agent := AGENT_DONE;
  end;

  -- GRANT PATH
  -- The fabric answers a request no earlier than the cycle after it took it.
  undefine grant_east;
  grant_east.valid := false;
  if grant != 0 then
    p := (grant - 1) / (ENTRY_MAX * 2);
    e := ((grant - 1) / 2) % ENTRY_MAX;
    g := (grant - 1) % 2;
    a := fabric[p][e][g].addr;
    holder[a].held := true;
    holder[a].agent := false;
    holder[a].port := p;
    holder[a].entry := e;
    holder[a].gen := g;
    holder[a].line := fabric[p][e][g].line;
    grant_east.valid := true;
    grant_east.port := p;
    grant_east.entry := e;
    grant_east.gen := g;
    grant_east.line := fabric[p][e][g].line;
    undefine fabric[p][e][g];
    fabric[p][e][g].valid := false;
  end;

  for i : port_id do
    link[i].gnt_valid := east.valid & east.port = i;
    if link[i].gnt_valid then
      link[i].gnt_entry := east.entry;
      link[i].gnt_gen := east.gen;
      link[i].gnt_line := east.line;
    else
      undefine link[i].gnt_entry;
      undefine link[i].gnt_gen;
      undefine link[i].gnt_line;
    end;
  end;

  -- PARTITIONS
  for q : port_id do
    completing := (q = 0 & complete0) | (q = 1 & complete1);

    -- registered rfo ready
    if seen[q].rfo_ready then
      if !before[q].rfo_valid then error "rfo ready without a request"; end;
      e := before[q].rfo_entry;
      if before[q].entry[e].state != PENDING then error "rfo ready not expected"; end;
      port[q].entry[e].state := WAITING;
    end;

    -- grant, and the late release of a written line with no uncommitted dependency
    late := false;
    if seen[q].gnt_valid then
      e := seen[q].gnt_entry;
      g := seen[q].gnt_gen;
      if !was_in_use(q, e) | before[q].entry[e].state != WAITING | before[q].entry[e].gen != g then
        error "grant that no entry expects";
      end;
      s := seen[q].gnt_line;
      if s != before[q].entry[e].line then error "grant of another line taken as ownership"; end;
      lines[q][s].granted := true;
      port[q].entry[e].state := OWNED;
      take := e;
      accepted := seen[q].line_accept & before[q].line_entry = e;
      late := (before[q].entry[e].written | accepted) & was_unblocked(q, e);
      cover "late release of a line accepted in its take cycle" accepted & late;
      if lines[q][s].yielded & !late then error "deferred entry granted again without a late release"; end;
      if was_unblocked(q, e) & (before[q].entry[e].complete | completing) then lines[q][s].bounded := true; end;
    end;

    -- registered line accept
    if seen[q].line_accept then
      e := before[q].line_entry;
      if !before[q].entry[e].complete | before[q].entry[e].written then
        error "line accept not expected";
      end;
      port[q].entry[e].written := true;
      if before[q].line_release then
        if before[q].entry[e].state != OWNED then error "release flag without ownership"; end;
        commit(q, e);
      end;
    end;

    -- late release, committed in the cycle in which late_release is high
    if before[q].late_valid then
      e := before[q].late_entry;
      if !was_in_use(q, e) | before[q].entry[e].state != OWNED | !before[q].entry[e].written
         | before[q].entry[e].committed
         | (before[q].rel_valid & before[q].rel_entry = e)
         | (before[q].chain_valid & before[q].chain_entry = e)
         | exists j : entry_id do before[q].entry[e].dep[j] end then
        error "late release not expected";
      end;
      cover "rfo hold ended by a late release"
        exists i : entry_id do was_in_use(q, i) & before[q].entry[i].state = HELD & before[q].entry[i].hold = e end;
      commit(q, e);
    end;

    -- registered release grant, which names the entry on rel_* for a grant of either request
    if seen[q].rel_grant then
      if !before[q].rel_valid then error "release grant without a request"; end;
      e := before[q].rel_entry;
      if seen[q].grant_entry != e then error "release grant names another entry than rel_*"; end;
      if before[q].rel_yield then
        if before[q].entry[e].state != OWNED | !before[q].entry[e].written | before[q].entry[e].committed then
          error "yield grant not expected";
        end;
        port[q].entry[e].state := YIELDED;
        port[q].entry[e].yielding := false;
        port[q].entry[e].gen := 1 - before[q].entry[e].gen;
      else
        if before[q].entry[e].state != OWNED | !before[q].entry[e].written then
          error "release grant not expected";
        end;
        commit(q, e);
      end;
    end;

    -- registered free, which only defers an entry that yielded
    if seen[q].free_valid then
      e := seen[q].free_entry;
      if was_in_use(q, e) & before[q].entry[e].state = YIELDED then
        port[q].entry[e].state := DEFERRED;
      else
        if !was_in_use(q, e) | !before[q].entry[e].committed then error "free of an entry that is not committed"; end;
        if !port[q].entry[e].read then error "entry freed before its line is read"; end;
        clear_entry(q, e);
      end;
    end;

    -- yield marks, set at the count's limit and kept only while blocked and owned
    for i : entry_id do
      if was_in_use(q, i) & port[q].entry[i].state != FREE then
        port[q].entry[i].yielding := (before[q].entry[i].yielding | (q = YIELD_PORT & expire))
                                     & was_blocked_owned(q, i) & port[q].entry[i].state = OWNED;
      end;
    end;

    -- deferred entry free of dependencies asks again
    for i : entry_id do
      if was_in_use(q, i) & before[q].entry[i].state = DEFERRED & was_unblocked(q, i) then
        port[q].entry[i].state := PENDING;
      end;
    end;

    -- new entry stage, dependency row and RFO hold
    -- The row leaves out entries that commit at this edge. The hold does not, and a hold on such an entry ends
    -- at once, so the RFO only loses the stage cycle.
    cancel := false;
    for i : entry_id do
      if was_in_use(q, i) & before[q].entry[i].state = NEW then
        a := before[q].entry[i].addr;
        r := before[q].entry[i].rid;
        ro := before[q].entry[i].ro;
        ido := before[q].entry[i].ido;
        found := false;
        h := 0;
        for j : entry_id do
          port[q].entry[i].dep[j] := j != i & was_in_use(q, j) & !before[q].entry[j].committed
                                     & !commits_now(q, j)
                                     & (before[q].entry[j].addr = a
                                        | (!ro & (!ido | before[q].entry[j].rid = r)));
          if j != i & was_in_use(q, j) & !before[q].entry[j].committed & before[q].entry[j].addr = a then
            if !found then
              h := j;
              found := true;
            elsif before[q].entry[j].line > before[q].entry[h].line then
              h := j;
            end;
          end;
        end;
        cancel := found;
        if found & !commits_now(q, h) then
          port[q].entry[i].state := HELD;
          port[q].entry[i].hold := h;
        else
          port[q].entry[i].state := PENDING;
        end;
      end;
    end;

    -- line complete
    if completing then
      for i : entry_id do
        if was_in_use(q, i) & !before[q].entry[i].complete then
          port[q].entry[i].complete := true;
          if before[q].entry[i].state = OWNED & was_unblocked(q, i) then
            lines[q][before[q].entry[i].line].bounded := true;
          end;
        end;
      end;
    end;

    -- allocation
    if q = 0 then allocate := kind != 0; else allocate := allocate1; end;
    if allocate then
      s := before[q].allocated;
      set_attributes(s, q = 0 ? kind : 0, a, r, ro, ido);
      if cut = FOUR_ENTRIES & q = 0 & s = 1 then plan := kind; end;
      e := 0;
      while before[q].entry[e].state != FREE do e := e + 1; end;
      lines[q][s].addr := a;
      lines[q][s].rid := r;
      lines[q][s].ro := ro;
      lines[q][s].ido := ido;
      lines[q][s].granted := false;
      lines[q][s].queued := false;
      lines[q][s].released := false;
      lines[q][s].yielded := false;
      lines[q][s].written := false;
      lines[q][s].bounded := false;
      port[q].entry[e].state := NEW;
      port[q].entry[e].line := s;
      port[q].entry[e].addr := a;
      port[q].entry[e].rid := r;
      port[q].entry[e].ro := ro;
      port[q].entry[e].ido := ido;
      port[q].entry[e].complete := false;
      port[q].entry[e].written := false;
      port[q].entry[e].committed := false;
      port[q].entry[e].yielding := false;
      port[q].entry[e].read := false;
      port[q].entry[e].gen := 1 - before[q].entry[e].gen;
      port[q].allocated := s + 1;
    end;

    -- rfo output register
    if !before[q].rfo_valid | seen[q].rfo_ready then
      found := false;
      e := 0;
      for i : entry_id do
        if was_in_use(q, i)
           & (before[q].entry[i].state = PENDING
              | (before[q].entry[i].state = NEW & !cancel))
           & !(seen[q].rfo_ready & i = before[q].rfo_entry) then
          if !found | before[q].entry[i].line < before[q].entry[e].line then e := i; found := true; end;
        end;
      end;
      port[q].rfo_valid := found;
      if found then
        port[q].rfo_entry := e;
        port[q].rfo_gen := before[q].entry[e].gen;
      else
        undefine port[q].rfo_entry;
        undefine port[q].rfo_gen;
      end;
    end;

    -- late_release register
    port[q].late_valid := late;
    if late then port[q].late_entry := take; else undefine port[q].late_entry; end;

    -- release and chain requests
    choice := false;
    if seen[q].rel_grant & before[q].chain_valid then
      -- move at the grant of rel_*, whether or not the top granted chain_*
      leader := before[q].chain_entry;
      port[q].rel_valid := true;
      port[q].rel_entry := leader;
      port[q].rel_yield := false;
      found := false;
      e := 0;
      for i : entry_id do
        if !found & in_chain_set(q, i, leader) then e := i; found := true; end;
      end;
      choice := chain_choice(q, leader);
      cover "chain request moves to rel_* without its grant" !link[q].rel_grant;
      cover "chain entry waits for the leader and a line that commits in the move cycle"
        found & before[q].entry[e].dep[leader]
        & exists j : entry_id do before[q].entry[e].dep[j] & commits_now(q, j) end;
    elsif !before[q].rel_valid | seen[q].rel_grant then
      -- the oldest normal release, else the marked entry with the lowest number
      found := false;
      e := 0;
      for i : entry_id do
        if was_in_use(q, i) & before[q].entry[i].state = OWNED & before[q].entry[i].written
           & !before[q].entry[i].committed & was_unblocked(q, i) & !shown(q, i) then
          if !found | before[q].entry[i].line < before[q].entry[e].line then e := i; found := true; end;
        end;
      end;
      port[q].rel_valid := found;
      port[q].rel_yield := false;
      if !found then
        for i : entry_id do
          if !found & was_in_use(q, i) & before[q].entry[i].state = OWNED & before[q].entry[i].yielding
             & before[q].entry[i].written & !shown(q, i) then
            e := i;
            found := true;
          end;
        end;
        port[q].rel_valid := found;
        port[q].rel_yield := found;
      end;
      if found then
        port[q].rel_entry := e;
      else
        undefine port[q].rel_entry;
        undefine port[q].rel_yield;
      end;
      -- chain_* stays empty in the cycle in which rel_* is loaded
      found := false;
    elsif !before[q].chain_valid & !before[q].rel_yield then
      leader := before[q].rel_entry;
      found := false;
      e := 0;
      for i : entry_id do
        if !found & in_chain_set(q, i, leader) then e := i; found := true; end;
      end;
      choice := chain_choice(q, leader);
    else
      found := before[q].chain_valid;
      if found then e := before[q].chain_entry; end;
    end;
    cover "choice in the chain set between an entry that waits for the leader and a ready entry" choice;
    port[q].chain_valid := found;
    if found then port[q].chain_entry := e; else undefine port[q].chain_entry; end;

    if port[q].rel_valid & !port[q].rel_yield then
      if lines[q][port[q].entry[port[q].rel_entry].line].bounded then
        error "line under the bound offered on rel_*";
      end;
    end;
    if port[q].chain_valid then
      if lines[q][port[q].entry[port[q].chain_entry].line].bounded then
        error "line under the bound offered on chain_*";
      end;
    end;

    -- line output register, with the flag loaded from the entry's state after this edge
    if !before[q].line_valid | seen[q].line_accept then
      found := false;
      e := 0;
      for i : entry_id do
        if was_in_use(q, i) & before[q].entry[i].complete & !before[q].entry[i].written
           & !(seen[q].line_accept & i = before[q].line_entry) then
          if !found | before[q].entry[i].line < before[q].entry[e].line then e := i; found := true; end;
        end;
      end;
      port[q].line_valid := found;
      if found then
        port[q].line_entry := e;
        port[q].line_release := owned_unblocked(q, e);
      else
        undefine port[q].line_entry;
        undefine port[q].line_release;
      end;
    else
      port[q].line_release := owned_unblocked(q, before[q].line_entry);
      if before[q].line_release & !port[q].line_release then
        error "release flag fell while its line is offered";
      end;
      cover "release flag rises while its line is offered" !before[q].line_release & port[q].line_release;
    end;
  end;

  undefine before;
  undefine seen;
end;

-- ENVIRONMENT
function grant_ok(grant : tag_id) : boolean;
var p : port_id; e : entry_id; g : bit;
begin
  if grant = 0 then return true; end;
  p := (grant - 1) / (ENTRY_MAX * 2);
  e := ((grant - 1) / 2) % ENTRY_MAX;
  g := (grant - 1) % 2;
  return e < entry_count(p) & fabric[p][e][g].valid & !holder[fabric[p][e][g].addr].held;
end;

function can_allocate(p : port_id) : boolean;
begin
  return port[p].allocated < line_total(p) & !assembling(p)
       & exists e : entry_id do e < entry_count(p) & port[p].entry[e].state = FREE end;
end;

function all_written() : boolean;
begin
  return forall p : port_id do port[p].allocated = line_total(p)
           & forall s : line_id do s >= line_total(p) | lines[p][s].written end end;
end;

function run_over() : boolean;
begin
  return all_written() & (agent = AGENT_IDLE | agent = AGENT_DONE);
end;

function agent_may_take() : boolean;
begin
  return cut != TWO_PORTS
       & ((agent = AGENT_IDLE & !holder[0].held) | (agent = AGENT_HOLDS_ONE & !holder[1].held));
end;

-- At most one of these per cycle: a new line, a line completing, the other agent taking or returning its line,
-- a grant, a yield expiry, or an expiry with a grant.
function event_kind(event : event_id) : kind_id;
begin
  if event >= 1 & event <= KIND_COUNT then return event; end;
  return 0;
end;

function event_grant(event : event_id) : tag_id;
begin
  if event > GRANT_EVENT & event < EXPIRY_EVENT then return event - GRANT_EVENT; end;
  if event > EXPIRY_EVENT then return event - EXPIRY_EVENT; end;
  return 0;
end;

function event_yield(event : event_id) : boolean;
begin
  return event >= EXPIRY_EVENT;
end;

ruleset event : event_id; request_ready : boolean; write_ready : boolean do
  rule "cycle"
    (!request_ready | request_count > 0)
    & (!write_ready | write_count > 0)
    & grant_ok(event_grant(event))
    & (event_kind(event) = 0
       | (can_allocate(0) & event <= kind_total() & (port[0].allocated > 0 | event = 1)
          & (plan = 0 | event = plan)))
    & (event != 6 | can_allocate(1))
    & (event != 7 | assembling(0))
    & (event != 8 | assembling(1))
    & (event != 9 | agent_may_take())
    & (event != 10 | agent = AGENT_HOLDS_TWO)
    & (!event_yield(event) | yield_condition)
    & !run_over()
  ==>
  begin
    cycle(event_kind(event), event = 6, event = 7, event = 8, event = 9, event = 10, request_ready, write_ready,
          event_grant(event), event_yield(event));
  end;
end;

procedure restart(c : cut_id);
begin
  cut := c;
  for p : port_id do
    for e : entry_id do
      clear_entry(p, e);
      port[p].entry[e].gen := 0;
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
    undefine port[p].rfo_gen;
    port[p].line_valid := false;
    undefine port[p].line_entry;
    undefine port[p].line_release;
    port[p].rel_valid := false;
    undefine port[p].rel_entry;
    undefine port[p].rel_yield;
    port[p].chain_valid := false;
    undefine port[p].chain_entry;
    port[p].late_valid := false;
    undefine port[p].late_entry;
    link[p].rfo_ready := false;
    link[p].line_accept := false;
    link[p].rel_grant := false;
    undefine link[p].grant_entry;
    undefine link[p].grant_chain;
    link[p].gnt_valid := false;
    undefine link[p].gnt_entry;
    undefine link[p].gnt_gen;
    undefine link[p].gnt_line;
    link[p].free_valid := false;
    undefine link[p].free_entry;
    undefine lines[p];
  end;
  for a : address do
    undefine holder[a];
    holder[a].held := false;
    holder[a].agent := false;
  end;
  agent := AGENT_IDLE;
  plan := 0;
  rr_line := 0;
  rr_rfo := 0;
  rr_rel := 0;
  undefine request_channel;
  request_count := 0;
  undefine grant_east;
  grant_east.valid := false;
  undefine late_address;
  late_address.valid := false;
  undefine release_queue;
  release_count := 0;
  busy := 0;
  undefine read_stage;
  read_stage.valid := false;
  yield_condition := false;
  undefine write_channel;
  write_count := 0;
end;

ruleset c : cut_id do
  startstate
  begin
    restart(c);
    undefine before;
    undefine seen;
  end;
end;

-- A fabric and fclk reset after the last write returns to the start state of the same cut, so the end is not a
-- deadlock.
rule "restart after last write"
  run_over()
==>
begin
  for a : address do
    if holder[a].held then error "ownership still held after the last write"; end;
  end;
  for p : port_id do for e : entry_id do for g : bit do
    if fabric[p][e][g].valid then error "request still outstanding after the last write"; end;
  end end end;
  restart(cut);
end;

-- PROPERTIES
invariant "owned entry holds the fabric's grant of its own line"
  forall p : port_id do forall e : entry_id do
    in_use(p, e) & port[p].entry[e].state = OWNED
    -> holder[port[p].entry[e].addr].held
       & !holder[port[p].entry[e].addr].agent
       & holder[port[p].entry[e].addr].port = p
       & holder[port[p].entry[e].addr].entry = e
       & holder[port[p].entry[e].addr].gen = port[p].entry[e].gen
       & holder[port[p].entry[e].addr].line = port[p].entry[e].line
  end end;

invariant "every line granted to the block is owned or on its way back"
  forall a : address do
    holder[a].held & !holder[a].agent
    -> (grant_east.valid & grant_east.port = holder[a].port & grant_east.line = holder[a].line)
       | (link[holder[a].port].gnt_valid & link[holder[a].port].gnt_line = holder[a].line)
       | (in_use(holder[a].port, holder[a].entry)
        & port[holder[a].port].entry[holder[a].entry].line = holder[a].line
        & (port[holder[a].port].entry[holder[a].entry].state = OWNED
           | port[holder[a].port].entry[holder[a].entry].state = YIELDED))
       | (read_stage.valid & read_stage.port = holder[a].port & read_stage.line = holder[a].line)
       | exists i : 0..WRITE_DEPTH-1 do
           i < write_count & write_channel[i].port = holder[a].port & write_channel[i].line = holder[a].line
         end
  end;

invariant "committed entry is owned and written"
  forall p : port_id do forall e : entry_id do
    in_use(p, e) & port[p].entry[e].committed -> port[p].entry[e].state = OWNED & port[p].entry[e].written
  end end;

invariant "marked entry is blocked and owned"
  forall p : port_id do forall e : entry_id do
    in_use(p, e) & port[p].entry[e].yielding
    -> port[p].entry[e].state = OWNED & !port[p].entry[e].committed
       & exists j : entry_id do port[p].entry[e].dep[j] end
  end end;

invariant "dependency only on an older uncommitted entry"
  forall p : port_id do forall e : entry_id do forall j : entry_id do
    in_use(p, e) & port[p].entry[e].state != NEW & port[p].entry[e].dep[j]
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

invariant "release flag equals ownership without an uncommitted dependency"
  forall p : port_id do
    port[p].line_valid -> port[p].line_release = owned_unblocked(p, port[p].line_entry)
  end;

invariant "late release names an owned, written and unblocked entry off both requests"
  forall p : port_id do
    port[p].late_valid
    -> in_use(p, port[p].late_entry) & owned_unblocked(p, port[p].late_entry)
       & port[p].entry[port[p].late_entry].written
       & !(port[p].rel_valid & port[p].rel_entry = port[p].late_entry)
       & !(port[p].chain_valid & port[p].chain_entry = port[p].late_entry)
  end;

invariant "chain request waits at most for a normal release on rel_*"
  forall p : port_id do
    port[p].chain_valid
    -> port[p].rel_valid & !port[p].rel_yield & port[p].chain_entry != port[p].rel_entry
       & in_use(p, port[p].chain_entry)
       & port[p].entry[port[p].chain_entry].state = OWNED
       & port[p].entry[port[p].chain_entry].written
       & !port[p].entry[port[p].chain_entry].committed
       & forall j : entry_id do !port[p].entry[port[p].chain_entry].dep[j] | j = port[p].rel_entry end
  end;

invariant "busy count runs only while the queue holds two lines"
  busy > 0 -> release_count >= 2;

-- COVERS
cover "rfo held behind the same line"
  exists p : port_id do exists e : entry_id do in_use(p, e) & port[p].entry[e].state = HELD end end;

cover "yield write on the write channel"
  exists i : 0..WRITE_DEPTH-1 do i < write_count & write_channel[i].yield end;

cover "deferred entry waits for its dependencies"
  exists e : entry_id do in_use(0, e) & port[0].entry[e].state = DEFERRED end;

cover "line written after its yield"
  exists s : line_id do s < port[0].allocated & lines[0][s].written & lines[0][s].yielded end;

cover "late release"
  exists p : port_id do port[p].late_valid end;

cover "yield on rel_* ahead of an entry that waits only for it"
  port[0].rel_valid & port[0].rel_yield
  & exists e : entry_id do
      in_use(0, e) & port[0].entry[e].state = OWNED & port[0].entry[e].written & !port[0].entry[e].committed
      & port[0].entry[e].dep[port[0].rel_entry]
      & forall j : entry_id do !port[0].entry[e].dep[j] | j = port[0].rel_entry end
    end;
