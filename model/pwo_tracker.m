-- SIZES
const
  PORT_COUNT : 2;
  ENTRY_MAX : 2;             -- entries of port 0, port 1 has one
  LINE_MAX : 2;              -- lines of each port in one run
  YIELD_PORT : 0;            -- the only port with two entries
  QUEUE_DEPTH : 3;           -- every entry of both ports
  REQUEST_DEPTH : 2;         -- request output register and one skid entry
  WRITE_DEPTH : 3;           -- write output register and two skid entries
  KIND_COUNT : 5;            -- attributes of a second line, relative to the first

type
  port_id : 0..PORT_COUNT-1;
  entry_id : 0..ENTRY_MAX-1;
  entry_total : 1..ENTRY_MAX;
  line_id : 0..LINE_MAX-1;
  line_count : 0..LINE_MAX;
  bit : 0..1;
  kind_id : 0..KIND_COUNT;   -- 0 allocates nothing
  grant_id : 0..PORT_COUNT*ENTRY_MAX*2;
  event_id : 0..25;          -- see event_kind, event_grant and event_yield

  entry_state : enum { FREE, NEW, HELD, PENDING, WAITING, OWNED, YIELDED, DEFERRED };

  entry_record : record
    state : entry_state;
    line : line_id;
    addr : bit;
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
  end;

  -- top registers that drive one partition
  link_record : record
    rfo_ready : boolean;
    line_accept : boolean;
    rel_grant : boolean;
    gnt_valid : boolean;
    gnt_entry : entry_id;
    gnt_gen : bit;
    gnt_line : line_id;                     -- ghost
    free_valid : boolean;
    free_entry : entry_id;
  end;

  line_record : record
    addr : bit;
    rid : bit;
    ro : boolean;
    ido : boolean;
    granted : boolean;
    queued : boolean;
    released : boolean;
    yielded : boolean;
    written : boolean;
  end;

  request_record : record
    port : port_id;
    entry : entry_id;
    gen : bit;
    line : line_id;                         -- ghost
    addr : bit;
  end;

  outstanding_record : record
    valid : boolean;
    line : line_id;
    addr : bit;
  end;

  -- ghost, the tag that the fabric granted a line to
  holder_record : record
    held : boolean;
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
    addr : bit;
    yield : boolean;
    meta_line : line_id;
  end;

  read_record : record
    valid : boolean;
    port : port_id;
    line : line_id;
    addr : bit;
    yield : boolean;
    meta_line : line_id;
  end;

var
  port : array [port_id] of port_record;
  link : array [port_id] of link_record;
  lines : array [port_id] of array [line_id] of line_record;
  rr_line : port_id;
  rr_rfo : port_id;
  rr_rel : port_id;
  request_channel : array [0..REQUEST_DEPTH-1] of request_record;
  request_count : 0..REQUEST_DEPTH;
  fabric : array [port_id] of array [entry_id] of array [bit] of outstanding_record;
  holder : array [bit] of holder_record;
  grant_east : east_record;
  data_macro : array [port_id] of array [entry_id] of macro_record;
  meta_macro : array [port_id] of array [entry_id] of macro_record;
  release_queue : array [0..QUEUE_DEPTH-1] of slot_record;
  release_count : 0..QUEUE_DEPTH;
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
  if p = 0 then return 2; else return 1; end;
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

-- START OF CYCLE VIEW
-- An entry commits at this edge when the registered line accept with the flag or a normal release grant names it.
function commits_now(p : port_id; j : entry_id) : boolean;
begin
  return (seen[p].line_accept & before[p].line_release & before[p].line_entry = j)
       | (seen[p].rel_grant & !before[p].rel_yield & before[p].rel_entry = j);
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

-- ARBITERS
-- Round robin over two ports. A port whose registered grant is still high is skipped.
function pick(want0 : boolean; want1 : boolean; pointer : port_id) : 0..2;
begin
  if want0 & want1 then return pointer; end;
  if want0 then return 0; end;
  if want1 then return 1; end;
  return 2;
end;

procedure push_release(p : port_id; e : entry_id; y : boolean);
var s : line_id;
begin
  s := port[p].entry[e].line;
  if lines[p][s].queued then error "entry queued twice"; end;
  if lines[p][s].released then error "entry granted release twice"; end;
  if y & lines[p][s].yielded then error "line yielded twice"; end;
  if release_count = QUEUE_DEPTH then error "release queue overflow"; end;
  lines[p][s].queued := true;
  if y then lines[p][s].yielded := true; else lines[p][s].released := true; end;
  release_queue[release_count].port := p;
  release_queue[release_count].entry := e;
  release_queue[release_count].yield := y;
  release_count := release_count + 1;
end;

-- ONE FCLK CYCLE
procedure cycle(kind : kind_id; allocate1 : boolean; complete0 : boolean; complete1 : boolean;
                request_ready : boolean; write_ready : boolean; grant : grant_id; expire : boolean);
var east : east_record;
    stage : read_record;
    writes : 0..WRITE_DEPTH;
    skid : 0..WRITE_DEPTH;
    requests : 0..REQUEST_DEPTH;
    winner : 0..2;
    p : port_id;
    e : entry_id;
    g : bit;
    s : line_id;
    a : bit;
    h : entry_id;
    found : boolean;
    cancel : boolean;                       -- new entry taken back from rfo_* in its stage cycle
    allocate : boolean;
    r : bit;
    ro : boolean;
    ido : boolean;
begin
  before := port;
  seen := link;
  east := grant_east;
  stage := read_stage;
  writes := write_count;
  requests := request_count;
  yield_condition := yield_due(YIELD_PORT);

  -- FABRIC WRITE
  if writes > 0 & write_ready then
    p := write_channel[0].port;
    s := write_channel[0].line;
    a := write_channel[0].addr;
    if lines[p][s].written then error "line written twice"; end;
    if write_channel[0].meta_line != s then error "address and data from different lines"; end;
    if !holder[a].held | holder[a].port != p | holder[a].line != s then error "line written without ownership"; end;
    undefine holder[a];
    holder[a].held := false;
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

  -- RELEASE ARBITER
  winner := pick(before[0].rel_valid & !seen[0].rel_grant, before[1].rel_valid & !seen[1].rel_grant, rr_rel);
  for i : port_id do link[i].rel_grant := false; end;
  if winner != 2 then
    p := winner;
    push_release(p, before[p].rel_entry, before[p].rel_yield);
    link[p].rel_grant := true;
    rr_rel := 1 - p;
  end;

  -- LINE WRITE ARBITER
  winner := pick(before[0].line_valid & !seen[0].line_accept, before[1].line_valid & !seen[1].line_accept, rr_line);
  for i : port_id do link[i].line_accept := false; end;
  if winner != 2 then
    p := winner;
    e := before[p].line_entry;
    data_macro[p][e].valid := true;
    data_macro[p][e].line := before[p].entry[e].line;
    if before[p].line_release then push_release(p, e, false); end;
    link[p].line_accept := true;
    rr_line := 1 - p;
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

    -- registered rfo ready
    if seen[q].rfo_ready then
      if !before[q].rfo_valid then error "rfo ready without a request"; end;
      e := before[q].rfo_entry;
      if before[q].entry[e].state != PENDING then error "rfo ready not expected"; end;
      port[q].entry[e].state := WAITING;
    end;

    -- grant
    if seen[q].gnt_valid then
      e := seen[q].gnt_entry;
      g := seen[q].gnt_gen;
      if !was_in_use(q, e) | before[q].entry[e].state != WAITING | before[q].entry[e].gen != g then
        error "grant that no entry expects";
      end;
      if seen[q].gnt_line != before[q].entry[e].line then error "grant of another line taken as ownership"; end;
      lines[q][seen[q].gnt_line].granted := true;
      port[q].entry[e].state := OWNED;
    end;

    -- registered line accept
    if seen[q].line_accept then
      if !before[q].line_valid then error "line accept without a line"; end;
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

    -- registered release grant
    if seen[q].rel_grant then
      if !before[q].rel_valid then error "release grant without a request"; end;
      e := before[q].rel_entry;
      if before[q].rel_yield then
        if before[q].entry[e].state != OWNED | !before[q].entry[e].written | before[q].entry[e].committed then
          error "yield grant not expected";
        end;
        port[q].entry[e].state := YIELDED;
        port[q].entry[e].yielding := false;
        port[q].entry[e].gen := 1 - before[q].entry[e].gen;
      else
        if before[q].entry[e].state != OWNED | !before[q].entry[e].written
           | before[q].entry[e].committed then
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
    if (q = 0 & complete0) | (q = 1 & complete1) then
      for i : entry_id do
        if was_in_use(q, i) & !before[q].entry[i].complete then port[q].entry[i].complete := true; end;
      end;
    end;

    -- allocation
    if q = 0 then allocate := kind != 0; else allocate := allocate1; end;
    if allocate then
      -- kinds: strict same line, RO other line, RO same line, IDO other requester, IDO same requester
      if q = 0 & before[q].allocated > 0 then
        a := (kind = 2 | kind = 4 | kind = 5) ? 1 : 0;
        r := kind = 4 ? 1 : 0;
        ro := kind = 2 | kind = 3;
        ido := kind = 4 | kind = 5;
      else
        a := 0;
        r := 0;
        ro := false;
        ido := false;
      end;
      e := 0;
      while before[q].entry[e].state != FREE do e := e + 1; end;
      s := before[q].allocated;
      lines[q][s].addr := a;
      lines[q][s].rid := r;
      lines[q][s].ro := ro;
      lines[q][s].ido := ido;
      lines[q][s].granted := false;
      lines[q][s].queued := false;
      lines[q][s].released := false;
      lines[q][s].yielded := false;
      lines[q][s].written := false;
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

    -- line output register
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
        port[q].line_release := before[q].entry[e].state = OWNED & !before[q].entry[e].committed
                                & was_unblocked(q, e);
      else
        undefine port[q].line_entry;
        undefine port[q].line_release;
      end;
    end;

    -- release output register, the oldest normal request first, else the lowest marked entry
    if !before[q].rel_valid | seen[q].rel_grant then
      found := false;
      e := 0;
      for i : entry_id do
        if was_in_use(q, i) & before[q].entry[i].state = OWNED & before[q].entry[i].written
           & !before[q].entry[i].committed & was_unblocked(q, i)
           & !(seen[q].rel_grant & i = before[q].rel_entry) then
          if !found | before[q].entry[i].line < before[q].entry[e].line then e := i; found := true; end;
        end;
      end;
      port[q].rel_valid := found;
      port[q].rel_yield := false;
      if !found then
        for i : entry_id do
          if !found & was_in_use(q, i) & before[q].entry[i].state = OWNED & before[q].entry[i].yielding
             & before[q].entry[i].written & !(seen[q].rel_grant & i = before[q].rel_entry) then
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
    end;
  end;

  undefine before;
  undefine seen;
end;

-- ENVIRONMENT
function grant_ok(grant : grant_id) : boolean;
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
  return port[p].allocated < LINE_MAX & !assembling(p)
       & exists e : entry_id do e < entry_count(p) & port[p].entry[e].state = FREE end;
end;

function all_written() : boolean;
begin
  return forall p : port_id do port[p].allocated = LINE_MAX
           & forall s : line_id do lines[p][s].written end end;
end;

-- At most one of these per cycle: a new line, a line completing, a grant, a yield expiry, or an expiry with a grant.
function event_kind(event : event_id) : kind_id;
begin
  if event >= 1 & event <= KIND_COUNT then return event; end;
  return 0;
end;

function event_grant(event : event_id) : grant_id;
begin
  if event >= 9 & event <= 16 then return event - 8; end;
  if event >= 18 then return event - 17; end;
  return 0;
end;

function event_yield(event : event_id) : boolean;
begin
  return event >= 17;
end;

ruleset event : event_id; request_ready : boolean; write_ready : boolean do
  rule "cycle"
    (!request_ready | request_count > 0)
    & (!write_ready | write_count > 0)
    & grant_ok(event_grant(event))
    & (event_kind(event) = 0 | (can_allocate(0) & (port[0].allocated > 0 | event = 1)))
    & (event != 6 | can_allocate(1))
    & (event != 7 | assembling(0))
    & (event != 8 | assembling(1))
    & (!event_yield(event) | yield_condition)
    & !all_written()
  ==>
  begin
    cycle(event_kind(event), event = 6, event = 7, event = 8, request_ready, write_ready,
          event_grant(event), event_yield(event));
  end;
end;

procedure restart();
begin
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
    link[p].rfo_ready := false;
    link[p].line_accept := false;
    link[p].rel_grant := false;
    link[p].gnt_valid := false;
    undefine link[p].gnt_entry;
    undefine link[p].gnt_gen;
    undefine link[p].gnt_line;
    link[p].free_valid := false;
    undefine link[p].free_entry;
    undefine lines[p];
  end;
  for a : bit do
    undefine holder[a];
    holder[a].held := false;
  end;
  rr_line := 0;
  rr_rfo := 0;
  rr_rel := 0;
  undefine request_channel;
  request_count := 0;
  undefine grant_east;
  grant_east.valid := false;
  undefine release_queue;
  release_count := 0;
  undefine read_stage;
  read_stage.valid := false;
  yield_condition := false;
  undefine write_channel;
  write_count := 0;
end;

startstate
begin
  restart();
  undefine before;
  undefine seen;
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

invariant "every line granted to the block is owned or on its way back"
  forall a : bit do
    holder[a].held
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

-- COVERS
cover "rfo held behind the same line"
  exists e : entry_id do in_use(0, e) & port[0].entry[e].state = HELD end;

cover "yield write on the write channel"
  exists i : 0..WRITE_DEPTH-1 do i < write_count & write_channel[i].yield end;

cover "deferred entry waits for its dependencies"
  exists e : entry_id do in_use(0, e) & port[0].entry[e].state = DEFERRED end;

cover "line written after its yield"
  exists s : line_id do s < port[0].allocated & lines[0][s].written & lines[0][s].yielded end;
