package pwo_ref_pkg;

  // LIMITS
  localparam int PORTS = 4;
  localparam int MAX_DW = 128;

  // A port reset can lose the beats still in the FIFO (8) and the pin register (1). One more is
  // allowed so that a line that ends just outside that window is not called a bench error.
  localparam int UNREAD_BEATS = 10;

  // Settings reach the partitions a few fclk after the write response and the ingress a few pclk
  // after that. Lines allocated within this time of a change may have seen either value.
  localparam realtime SETTLE_NS = 12.0;

  localparam realtime NEVER = 1.0e12;

  // A port yields its blocked owned lines once its yield condition has held this long. With the release
  // path idle the yield write leaves YIELD_WRITE_FCLK after the grant edge that started the condition. At
  // the pins the condition can be seen up to YIELD_LAG fclk before the partition sees it.
  localparam int YIELD_CYCLES = 1024;
  localparam int YIELD_WRITE_FCLK = 1032;
  localparam int YIELD_LAG = 8;

  // A grant reaches its entry through the east edge and routed grant registers, two fclk after the pins.
  localparam int GRANT_EDGES = 2;

  // Holders of a line beside the block's 256 tags
  localparam int AGENTS = 2;
  localparam int AGENT_BASE = 256;

  typedef enum int {LINE_WAITING, LINE_FULL, LINE_DROPPED} line_state_e;

  // One fclk edge of a port's early timeout count, kept so that a start found later can be replayed
  typedef struct {
    longint cycle;
    int     takes;
    int     starts;
    int     timeout;
    int     waiting;                  // count state before the edge
    bit     waited;
    int     count;
  } pwo_count_edge;

  // TLP
  class pwo_tlp;
    logic [51:2]   addr;
    logic [9:0]    len;
    logic [3:0]    first_be;
    logic [3:0]    last_be;
    logic [15:0]   rid;
    logic          ro;
    logic          ido;
    bit            no_sop;            // sent without sop, so the ingress must discard it
    pwo_tlp        stray_sop[int];    // header sent with sop on a later beat, by beat number
    byte unsigned  payload[];
    logic [127:0]  beat[];
    int            gap[];             // idle pclk cycles before each beat

    function int dwords();
      return (len == 0) ? 1024 : int'(len);
    endfunction

    function bit malformed();
      return no_sop || len == 0 || len > MAX_DW;
    endfunction

    function int beats();
      if (no_sop)
        return 1;
      return (int'(addr[3:2]) + dwords() + 3) >> 2;
    endfunction

    function longint unsigned start_byte();
      return {12'b0, addr, 2'b00};
    endfunction

    function bit [3:0] dword_enables(int i);
      if (i == 0)
        return first_be;
      if (i == dwords() - 1)
        return last_be;
      return 4'hf;
    endfunction

    // Fill payload and beats with random bytes. Lanes outside the TLP carry garbage on purpose.
    function void fill();
      longint unsigned base;
      longint unsigned start;
      int count;
      count = dwords() * 4;
      payload = new[count];
      foreach (payload[i])
        payload[i] = 8'($urandom);
      beat = new[beats()];
      gap = new[beats()];
      start = start_byte();
      base = start & ~64'hf;
      foreach (beat[k]) begin
        gap[k] = 0;
        for (int lane = 0; lane < 16; lane++) begin
          longint unsigned b;
          b = base + 16 * k + lane;
          if (b >= start && b < start + count)
            beat[k][8*lane +: 8] = payload[b - start];
          else
            beat[k][8*lane +: 8] = 8'($urandom);
        end
      end
    endfunction
  endclass

  // LINE
  class pwo_cut;
    int     port;
    longint low;                      // the cut lies in [low, high]: beats below it were read
    longint high;
    realtime time_ns;
  endclass

  class pwo_line;
    int            port;
    longint        number;            // position in the port's order
    logic [51:6]   addr;
    logic [511:0]  data;
    logic [63:0]   be;
    logic [15:0]   rid;
    logic          ro;
    logic          ido;
    longint        first_beat;        // port beat numbers
    longint        last_beat;
    bit            started;
    bit            complete;
    realtime       first_time;
    realtime       last_time;
    longint        last_cycle;        // pclk edge count at the last beat
    pwo_cut        cut;
    line_state_e   state;
    realtime       write_time;
    realtime       latency_start;     // later of the last beat and the grant
    realtime       grant_time;        // latest grant taken at the pins, 0 before it
    bit            latency_candidate;
    bit            latency_done;
    bit            latency_overdue;   // judged, and not yet written at its deadline
    int            zero_writes;       // writes with no byte enabled, for a cut line that may also yield
    bit            passing_known;
    bit            surely_ro;         // attributes that let it pass for certain, fixed at allocation
    bit            surely_ido;
    bit            apart;             // owned while a directed check judges its own lines
  endclass

  // SETTING HISTORY
  class pwo_change;
    realtime low;
    realtime high;
    bit      old_value;
    bit      new_value;
    bit      unknown;                 // anything in between, e.g. during an fclk reset
  endclass

  class pwo_setting;
    bit        initial_value;
    bit        value;
    pwo_change changes[$];

    function new(bit reset_value);
      initial_value = reset_value;
      value = reset_value;
    endfunction

    // Opens a change window whose end is known only later.
    function pwo_change open(realtime low, bit next_value, bit unknown);
      pwo_change c;
      c = new;
      c.low = low;
      c.high = NEVER;
      c.old_value = value;
      c.new_value = next_value;
      c.unknown = unknown;
      value = next_value;
      changes.push_back(c);
      return c;
    endfunction

    // Values the setting may have had at some time in [a, b], as {can be 1, can be 0}
    function bit [1:0] seen(realtime a, realtime b);
      bit [1:0] result;
      bit current;
      bit overlapped;
      result = 2'b00;
      current = initial_value;
      overlapped = 0;
      foreach (changes[i]) begin
        pwo_change c;
        c = changes[i];
        if (c.high < a)
          current = c.new_value;
        else if (c.low <= b) begin
          result |= {c.old_value | c.new_value | c.unknown, !c.old_value | !c.new_value | c.unknown};
          if (c.low <= a)
            overlapped = 1;
        end
      end
      if (!overlapped)
        result |= {current, !current};
      return result;
    endfunction

    function bit always_set(realtime a, realtime b);
      return seen(a, b) == 2'b10;
    endfunction

    function bit always_clear(realtime a, realtime b);
      return seen(a, b) == 2'b01;
    endfunction
  endclass

  // FABRIC
  // The mesh stop gives each line to one holder at a time. Every tag of the block is a holder of its
  // own, as is every other agent. A request waits while its line is held, and a write of the line by
  // the block returns it, whatever its byte enables.
  class pwo_fabric;
    bit            outstanding[256];
    logic [51:6]   request_addr[256];
    longint        request_cycle[256];
    longint        due[256];
    longint        grant_cycle[256];
    int            last_generation[PORTS][32];   // -1 until the entry's first request
    logic [51:6]   yield_addr[PORTS][32];
    bit            yielded[PORTS][32];
    int            holder[bit [45:0]];           // a tag, or AGENT_BASE + agent
    realtime       held_since[bit [45:0]];
    int            latency_low;                  // fclk cycles from request to grant
    int            latency_high;
    bit            youngest_first;
    bit            hold[PORTS];                  // withhold grants of a port
    int            delay_next[PORTS];            // requests of a port to delay
    int            delay_entry[PORTS];           // entry whose next request is delayed, -1 for none
    int            delay_cycles[PORTS];
    int            drops[PORTS];                 // grants the block must drop and count
    int            requests[PORTS];
    int            entry_requests[PORTS][32];
    int            grants;
    longint        extra_due[$];                 // stray and repeated grants
    bit [7:0]      extra_tag[$];
    int            written_tag;                  // holder returned by the last write

    // grant timeout
    // A request counts from the edge after the top's request arbiter takes it from its port. At the pins
    // that is the edge at which it first shows on fab_req_valid, unless it waited in the arbiter's skid
    // entry behind a stalled request. It then started between the edge after that stall began and the
    // edge at which it shows. The late count starts every request where it shows and gives the
    // sts_timeout that must be seen. The early count starts a request as early as it can and gives the
    // sts_timeout that may be seen.
    int            waiting[PORTS];               // requests taken whose grant has not reached its entry
    bit            waited[PORTS];                // waiting after the previous edge
    longint        take_due[PORTS][$];           // edges at which a grant reaches its entry
    int            timeout_count[PORTS];
    int            longest_count[PORTS];
    bit            timed_out[PORTS];             // expected sts_timeout
    longint        expiries[PORTS][$];
    longint        cleared_at[PORTS];            // edge of the last sts_timeout clear
    int            early_waiting[PORTS];
    bit            early_waited[PORTS];
    int            early_count[PORTS];
    int            early_starts[PORTS];          // starts at the edge still to be stepped
    longint        early_expiries[PORTS][$];
    pwo_count_edge early_edges[PORTS][$];
    bit            offer_valid;                  // request channel at the previous edge
    bit            offer_ready;
    longint        offer_shown;                  // edge at which the request on the channel first showed
    longint        stall_since;                  // first edge at which that request stalled, -1 for none

    // other agents
    logic [51:6]   agent_wants[AGENTS][$];
    logic [51:6]   agent_holds[AGENTS][$];
    bit            agent_finish[AGENTS];
    longint        agent_release[AGENTS];
    int            agent_keep;

    function new();
      reset();
      latency_low = 4;
      latency_high = 4;
      agent_keep = 20;
      foreach (drops[p])
        drops[p] = 0;
    endfunction

    // The mesh stop is reset with the block, so every request and every held line is forgotten.
    function void reset();
      foreach (outstanding[t])
        outstanding[t] = 0;
      holder.delete();
      held_since.delete();
      extra_due.delete();
      extra_tag.delete();
      youngest_first = 0;
      offer_valid = 0;
      offer_ready = 0;
      offer_shown = 0;
      stall_since = -1;
      foreach (hold[p]) begin
        waiting[p] = 0;
        waited[p] = 0;
        take_due[p].delete();
        timeout_count[p] = 0;
        longest_count[p] = 0;
        timed_out[p] = 0;
        expiries[p].delete();
        cleared_at[p] = -1;
        early_waiting[p] = 0;
        early_waited[p] = 0;
        early_count[p] = 0;
        early_starts[p] = 0;
        early_expiries[p].delete();
        early_edges[p].delete();
        hold[p] = 0;
        delay_next[p] = 0;
        delay_entry[p] = -1;
        delay_cycles[p] = 0;
        requests[p] = 0;
        for (int e = 0; e < 32; e++) begin
          last_generation[p][e] = -1;
          yielded[p][e] = 0;
          entry_requests[p][e] = 0;
        end
      end
      foreach (agent_wants[a]) begin
        agent_wants[a].delete();
        agent_holds[a].delete();
        agent_finish[a] = 0;
        agent_release[a] = -1;
      end
    endfunction

    function string holder_name(int h);
      if (h >= AGENT_BASE)
        return $sformatf("agent %0d", h - AGENT_BASE);
      return $sformatf("tag %02x", h);
    endfunction

    // REQUESTS
    function string request(bit [7:0] tag, logic [51:6] addr, longint cycle);
      int port;
      int entry;
      port = tag[6:5];
      entry = tag[4:0];
      requests[port]++;
      entry_requests[port][entry]++;
      if (outstanding[tag])
        return $sformatf("request tag %02x reused while outstanding (addr %h)", tag, addr);
      if (outstanding[tag ^ 8'h80])
        return $sformatf("port %0d entry %0d requested again (tag %02x) while its request %02x waits for its grant",
                         port, entry, tag, tag ^ 8'h80);
      foreach (outstanding[t])
        if (outstanding[t] && t[6:5] == port && request_addr[t] == addr)
          return $sformatf("port %0d requested line %h (tag %02x) before its older request %02x for that line was granted",
                           port, addr, tag, t);
      if (last_generation[port][entry] == int'(tag[7]))
        return $sformatf("port %0d entry %0d requested with generation %0d twice in a row", port, entry, tag[7]);
      if (yielded[port][entry] && yield_addr[port][entry] != addr)
        return $sformatf("port %0d entry %0d yielded line %h but requested line %h next", port, entry,
                         yield_addr[port][entry], addr);
      yielded[port][entry] = 0;
      last_generation[port][entry] = tag[7];
      outstanding[tag] = 1;
      request_addr[tag] = addr;
      request_cycle[tag] = cycle;
      due[tag] = cycle + latency_low;
      if (latency_high > latency_low)
        due[tag] += $urandom_range(latency_high - latency_low);
      if (delay_next[port] > 0) begin
        delay_next[port]--;
        due[tag] += delay_cycles[port];
      end else if (delay_entry[port] == entry) begin
        delay_entry[port] = -1;
        due[tag] += delay_cycles[port];
      end
      return "";
    endfunction

    function bit line_free(logic [51:6] addr);
      bit [45:0] a;
      a = addr;
      return !holder.exists(a);
    endfunction

    // Grant to drive in the next cycle: a stray or repeated one first, else a due request whose line
    // is free, the oldest or the youngest. Returns -1 when there is none.
    function int next_grant(longint cycle, output bit real_grant);
      int best;
      real_grant = 0;
      if (extra_due.size() > 0 && extra_due[0] <= cycle) begin
        best = extra_tag[0];
        extra_due.pop_front();
        extra_tag.pop_front();
        return best;
      end
      best = -1;
      for (int t = 0; t < 256; t++)
        if (outstanding[t] && !hold[t[6:5]] && due[t] <= cycle && line_free(request_addr[t]))
          if (best < 0 || (youngest_first ? request_cycle[t] > request_cycle[best] : due[t] < due[best]))
            best = t;
      real_grant = best >= 0;
      return best;
    endfunction

    // A grant sampled by the block at an fclk edge
    function string granted(bit [7:0] tag, bit real_grant, realtime t, longint cycle);
      bit [45:0] a;
      if (!real_grant) begin
        drops[tag[6:5]]++;
        return "";
      end
      outstanding[tag] = 0;
      a = request_addr[tag];
      if (holder.exists(a))
        return $sformatf("fabric model: line %h granted to tag %02x while %s holds it", request_addr[tag], tag,
                         holder_name(holder[a]));
      holder[a] = tag;
      held_since[a] = t;
      grant_cycle[tag] = cycle;
      grants++;
      take_due[tag[6:5]].push_back(cycle + GRANT_EDGES);
      return "";
    endfunction

    // GRANT TIMEOUT
    // Sampled at every edge before the requests that the edge completes. The output register loads a
    // request at an edge at which it was empty or taken, so the request shows at the next edge.
    function void offer(bit valid, bit ready, bit [7:0] tag, longint cycle);
      if (valid && (!offer_valid || offer_ready)) begin
        int p;
        p = tag[6:5];
        waiting[p]++;
        early_start(p, (stall_since >= 0) ? stall_since + 1 : cycle, cycle);
        offer_shown = cycle;
        stall_since = -1;
      end
      if (valid && !ready && stall_since < 0)
        stall_since = cycle;
      offer_valid = valid;
      offer_ready = ready;
    endfunction

    // Stepped once per fclk edge, after that edge's requests and grants. The count restarts when a grant
    // is taken or when it reaches the timeout, and a grant taken in the expiry cycle wins, so for a lone
    // request the bit is set T + 1 edges after the request shows.
    function void timeout_step(longint cycle, logic [15:0] timeout [PORTS]);
      foreach (waiting[p]) begin
        int takes;
        bit take;
        bit expire;
        pwo_count_edge edge_state;
        takes = 0;
        while (take_due[p].size() > 0 && take_due[p][0] <= cycle) begin
          void'(take_due[p].pop_front());
          takes++;
        end
        waiting[p] -= takes;
        take = takes > 0;

        expire = timeout[p] != 0 && waited[p] && !take && timeout_count[p] >= int'(timeout[p]);
        if (expire) begin
          timed_out[p] = 1;
          expiries[p].push_back(cycle);
        end
        if (!waited[p] || take || expire)
          timeout_count[p] = 0;
        else
          timeout_count[p]++;
        if (timeout_count[p] > longest_count[p])
          longest_count[p] = timeout_count[p];
        waited[p] = waiting[p] > 0;

        // early count
        edge_state.cycle = cycle;
        edge_state.takes = takes;
        edge_state.starts = early_starts[p];
        edge_state.timeout = int'(timeout[p]);
        edge_state.waiting = early_waiting[p];
        edge_state.waited = early_waited[p];
        edge_state.count = early_count[p];
        early_edges[p].push_back(edge_state);
        if (early_step(p, takes, early_starts[p], int'(timeout[p])))
          early_expiries[p].push_back(cycle);
        early_starts[p] = 0;

        // a later start can reach back only to the edge after the request on the channel showed
        while (early_edges[p].size() > 0 && early_edges[p][0].cycle < (offer_valid ? offer_shown : cycle))
          void'(early_edges[p].pop_front());
      end
    endfunction

    function bit early_step(int p, int takes, int starts, int timeout);
      bit take;
      bit expire;
      early_waiting[p] += starts - takes;
      take = takes > 0;
      expire = timeout != 0 && early_waited[p] && !take && early_count[p] >= timeout;
      if (!early_waited[p] || take || expire)
        early_count[p] = 0;
      else
        early_count[p]++;
      early_waited[p] = early_waiting[p] > 0;
      return expire;
    endfunction

    // A start at an edge already stepped is added there, and the early count is stepped again from it.
    function void early_start(int p, longint start, longint cycle);
      int first;
      if (start >= cycle || early_edges[p].size() == 0 || early_edges[p][$].cycle < start) begin
        early_starts[p]++;
        return;
      end
      first = 0;
      while (first < early_edges[p].size() - 1 && early_edges[p][first].cycle < start)
        first++;
      early_edges[p][first].starts++;
      early_waiting[p] = early_edges[p][first].waiting;
      early_waited[p] = early_edges[p][first].waited;
      early_count[p] = early_edges[p][first].count;
      while (early_expiries[p].size() > 0 && early_expiries[p][$] >= early_edges[p][first].cycle)
        void'(early_expiries[p].pop_back());
      for (int i = first; i < early_edges[p].size(); i++) begin
        early_edges[p][i].waiting = early_waiting[p];
        early_edges[p][i].waited = early_waited[p];
        early_edges[p][i].count = early_count[p];
        if (early_step(p, early_edges[p][i].takes, early_edges[p][i].starts, early_edges[p][i].timeout))
          early_expiries[p].push_back(early_edges[p][i].cycle);
      end
    endfunction

    function void clear_timeout(int p, longint cycle);
      timed_out[p] = 0;
      cleared_at[p] = cycle;
    endfunction

    // sts_timeout for a read that samples it between two edges after a clear, as {may be set, must be
    // set}. A request in the skid entry is known only once it shows, so a read made while the channel
    // stalls is judged after the stall.
    function bit [1:0] timeout_expected(int p, longint first, longint last, longint cleared);
      bit may;
      bit must;
      may = 0;
      must = 0;
      foreach (expiries[p][i])
        if (expiries[p][i] > cleared) begin
          must |= expiries[p][i] <= first;
          may |= expiries[p][i] <= last;
        end
      foreach (early_expiries[p][i])
        if (early_expiries[p][i] > cleared && early_expiries[p][i] <= last)
          may = 1;
      return {may, must};
    endfunction

    function void add_extra(bit [7:0] tag, longint cycle);
      int i;
      i = 0;
      while (i < extra_due.size() && extra_due[i] <= cycle)
        i++;
      extra_due.insert(i, cycle);
      extra_tag.insert(i, tag);
    endfunction

    // WRITES
    // Tag of the block that holds a line, or -1
    function int block_holder(logic [51:6] addr);
      bit [45:0] a;
      a = addr;
      if (!holder.exists(a) || holder[a] >= AGENT_BASE)
        return -1;
      return holder[a];
    endfunction

    function string write(logic [51:6] addr, logic [63:0] be);
      bit [45:0] a;
      a = addr;
      written_tag = block_holder(addr);
      if (written_tag < 0) begin
        if (be == '0)
          return $sformatf("zero-byte write of line %h, which the block does not hold (%s)", addr,
                           holder.exists(a) ? holder_name(holder[a]) : "free");
        return $sformatf("line %h written with bytes enabled without ownership (%s)", addr,
                         holder.exists(a) ? holder_name(holder[a]) : "free");
      end
      holder.delete(a);
      held_since.delete(a);
      return "";
    endfunction

    // A write that returned ownership without committing its line: the entry must ask for the same
    // line again, with the other generation.
    function void note_yield(int tag, logic [51:6] addr);
      yielded[tag[6:5]][tag[4:0]] = 1;
      yield_addr[tag[6:5]][tag[4:0]] = addr;
    endfunction

    // OTHER AGENTS
    function void agent_take(int agent, logic [51:6] addr);
      agent_wants[agent].push_back(addr);
    endfunction

    // The agent lets every line go once it holds all that it asked for.
    function void agent_done(int agent);
      agent_finish[agent] = 1;
    endfunction

    // A free line goes to the agent unless a due request of the block waits for it.
    function string agent_step(longint cycle);
      for (int a = 0; a < AGENTS; a++) begin
        for (int i = 0; i < agent_wants[a].size(); i++) begin
          bit [45:0] line;
          bit blocked;
          line = agent_wants[a][i];
          blocked = holder.exists(line);
          foreach (outstanding[t])
            if (outstanding[t] && request_addr[t] == agent_wants[a][i] && due[t] <= cycle && !hold[t[6:5]])
              blocked = 1;
          if (blocked)
            continue;
          holder[line] = AGENT_BASE + a;
          held_since[line] = $realtime;
          agent_holds[a].push_back(agent_wants[a][i]);
          agent_wants[a].delete(i);
          i--;
        end
        if (agent_finish[a] && agent_wants[a].size() == 0 && agent_release[a] < 0)
          agent_release[a] = cycle + agent_keep;
        if (agent_release[a] >= 0 && cycle >= agent_release[a]) begin
          foreach (agent_holds[a][i]) begin
            bit [45:0] line;
            line = agent_holds[a][i];
            if (!holder.exists(line) || holder[line] != AGENT_BASE + a)
              return $sformatf("fabric model: agent %0d lost line %h", a, agent_holds[a][i]);
            holder.delete(line);
            held_since.delete(line);
          end
          agent_holds[a].delete();
          agent_finish[a] = 0;
          agent_release[a] = -1;
        end
      end
      return "";
    endfunction

    function bit agents_idle();
      foreach (agent_wants[a])
        if (agent_wants[a].size() > 0 || agent_holds[a].size() > 0)
          return 0;
      return 1;
    endfunction

    // STATE
    function bit owns(logic [51:6] addr, realtime since);
      bit [45:0] a;
      a = addr;
      return block_holder(addr) >= 0 && held_since[a] <= since;
    endfunction

    function int pending();
      int n;
      n = 0;
      foreach (outstanding[t])
        if (outstanding[t])
          n++;
      return n;
    endfunction

    function int held_ownership();
      int n;
      n = 0;
      foreach (holder[a])
        if (holder[a] < AGENT_BASE)
          n++;
      return n;
    endfunction

    // Open requests and held lines, for a hang report
    function string describe();
      string text;
      int shown;
      text = "";
      shown = 0;
      foreach (outstanding[t])
        if (outstanding[t] && shown < 8) begin
          text = {text, $sformatf("; request %02x line %h due %0d", t, request_addr[t], due[t])};
          shown++;
        end
      foreach (holder[a])
        if (shown < 16) begin
          text = {text, $sformatf("; line %h held by %s", a, holder_name(holder[a]))};
          shown++;
        end
      return text;
    endfunction

    // Youngest request of a port first, one per cycle from the given cycle on
    function void reverse_due(int port, longint cycle);
      longint order[256];
      foreach (outstanding[t]) begin
        order[t] = 0;
        if (outstanding[t] && t[6:5] == port)
          foreach (outstanding[u])
            if (outstanding[u] && u[6:5] == port && due[u] > due[t])
              order[t]++;
      end
      foreach (outstanding[t])
        if (outstanding[t] && t[6:5] == port)
          due[t] = cycle + order[t];
    endfunction

    function int find(int port, logic [51:6] addr);
      foreach (outstanding[t])
        if (outstanding[t] && t[6:5] == port && request_addr[t] == addr)
          return t;
      return -1;
    endfunction
  endclass

  // SCOREBOARD
  class pwo_scoreboard;
    pwo_line      lines[PORTS][$];
    pwo_line      open_lines[PORTS][$];  // lines of the TLP in progress
    longint       beats[PORTS];
    longint       reset_beat[PORTS];
    longint       numbers[PORTS];
    pwo_setting   strict_ro[PORTS];
    pwo_setting   strict_ido[PORTS];
    pwo_setting   enable[PORTS];
    pwo_cut       cuts[$];
    pwo_line      candidates[$];          // lines under the latency assertion
    pwo_line      ungranted[$];           // complete lines that wait for their grant
    pwo_line      granted_record[$];      // lines judged from their grant, kept while recording
    bit           recording;
    bit           judged_apart;
    pwo_line      latest;                 // last line written
    pwo_line      recent_writes[$];       // lines written lately, in write order
    realtime      recent[PORTS][$];       // times of recent line completions
    realtime      reset_times[$];
    longint       completed_cycles[PORTS][$];
    pwo_fabric    fabric;
    int           written_lines;
    int           dropped_lines;
    int           vanished_lines;
    int           latency_lines;
    int           grant_lines;
    int           latency_misses;
    int           grant_misses;
    int           yields[PORTS];
    realtime      yield_times[$];
    longint       condition_since[PORTS]; // fclk edge from which the yield condition may have held, -1 for none
    longint       cycle;                  // current fclk edge
    realtime      max_latency;
    realtime      max_grant_latency;
    realtime      fclk_ns;
    realtime      pclk_ns;
    realtime      bound_ns;

    function new(pwo_fabric f, realtime fclk_period, realtime pclk_period);
      fabric = f;
      fclk_ns = fclk_period;
      pclk_ns = pclk_period;
      bound_ns = 2 * pclk_period + 15 * fclk_period;
      foreach (beats[p]) begin
        beats[p] = 0;
        reset_beat[p] = 0;
        numbers[p] = 0;
        strict_ro[p] = new(0);
        strict_ido[p] = new(0);
        enable[p] = new(1);
        yields[p] = 0;
        condition_since[p] = -1;
      end
      max_latency = 0;
      max_grant_latency = 0;
    endfunction

    // LINES OF A TLP
    function void tlp_start(int port, pwo_tlp tlp);
      longint unsigned start;
      longint unsigned stop;
      longint unsigned base;
      open_lines[port].delete();
      if (tlp.malformed())
        return;
      start = tlp.start_byte();
      stop = start + tlp.dwords() * 4;
      base = start & ~64'hf;
      for (longint unsigned l = start >> 6; l <= (stop - 1) >> 6; l++) begin
        pwo_line line;
        longint unsigned low;
        longint unsigned high;
        line = new;
        line.port = port;
        line.number = numbers[port]++;
        line.addr = l[45:0];
        line.data = '0;
        line.be = '0;
        line.rid = tlp.rid;
        line.ro = tlp.ro;
        line.ido = tlp.ido;
        line.state = LINE_WAITING;
        low = (start > l * 64) ? start : l * 64;
        high = (stop < l * 64 + 64) ? stop : l * 64 + 64;
        for (longint unsigned b = low; b < high; b++) begin
          int i;
          bit [3:0] enables;
          i = int'((b - start) >> 2);
          enables = tlp.dword_enables(i);
          if (enables[(b - start) & 3]) begin
            line.be[b & 63] = 1'b1;
            line.data[8 * (b & 63) +: 8] = tlp.payload[b - start];
          end
        end
        line.first_beat = beats[port] + longint'((low - base) >> 4);
        line.last_beat = beats[port] + longint'((high - 1 - base) >> 4);
        lines[port].push_back(line);
        open_lines[port].push_back(line);
      end
    endfunction

    // A beat accepted at the pins of a port. Returns the lines it completed.
    function int beat(int port, realtime t, longint cycle);
      longint n;
      int done;
      n = beats[port]++;
      done = 0;
      foreach (open_lines[port][i]) begin
        pwo_line line;
        line = open_lines[port][i];
        if (line.first_beat == n) begin
          line.started = 1;
          line.first_time = t;
        end
        if (line.last_beat == n) begin
          line.complete = 1;
          line.last_time = t;
          line.last_cycle = cycle;
          completed_cycles[port].push_back(cycle);
          recent[port].push_back(t);
          done++;
          consider_latency(line, t);
        end
      end
      return done;
    endfunction

    // ORDER RULE
    // Effective attributes as permissive as the settings allow over the allocation window.
    function bit may_pass(pwo_line young, pwo_line old, realtime limit);
      bit ro;
      bit ido;
      if (young.addr == old.addr)
        return 0;
      ro = young.ro && !strict_ro[young.port].always_set(young.first_time, limit);
      ido = young.ido && !strict_ido[young.port].always_set(young.first_time, limit);
      return ro || (ido && young.rid != old.rid);
    endfunction

    // Effective attributes as strict as the settings allow, for the latency assertion.
    function bit surely_passes(pwo_line young, pwo_line old, realtime limit);
      bit ro;
      bit ido;
      if (young.addr == old.addr)
        return 0;
      ro = young.ro && strict_ro[young.port].always_clear(young.first_time, limit);
      ido = young.ido && strict_ido[young.port].always_clear(young.first_time, limit);
      return ro || (ido && young.rid != old.rid);
    endfunction

    // PORT RESET
    // The read side stops somewhere among the last unread beats. Beats below the cut were read:
    // lines wholly below it are delivered, a line it splits is written with no byte enabled, and
    // lines above it vanish.
    function void port_reset(int port, realtime t);
      pwo_cut cut;
      cut = new;
      cut.port = port;
      cut.high = beats[port];
      cut.low = beats[port] - UNREAD_BEATS;
      if (cut.low < reset_beat[port])
        cut.low = reset_beat[port];
      cut.time_ns = t;
      foreach (open_lines[port][i])
        if (!open_lines[port][i].started)
          for (int k = lines[port].size() - 1; k >= 0; k--)
            if (lines[port][k] == open_lines[port][i])
              lines[port].delete(k);
      foreach (lines[port][i]) begin
        pwo_line line;
        line = lines[port][i];
        if (line.state == LINE_WAITING && line.cut == null && line.last_beat >= cut.low
            && line.first_beat >= reset_beat[port])
          line.cut = cut;
      end
      cuts.push_back(cut);
      open_lines[port].delete();
      reset_beat[port] = beats[port];
      reset_times.push_back(t);
    endfunction

    // Every queue is cleared, so nothing accepted before is ever written.
    function void fclk_reset(realtime t);
      foreach (lines[p]) begin
        lines[p].delete();
        open_lines[p].delete();
        reset_beat[p] = beats[p];
        recent[p].delete();
      end
      cuts.delete();
      candidates.delete();
      ungranted.delete();
      reset_times.push_back(t);
    endfunction

    // Lines that a port started after the fabric reset pin fell are lost with the fclk logic.
    function void flush_port(int port);
      lines[port].delete();
      open_lines[port].delete();
      reset_beat[port] = beats[port];
      recent[port].delete();
      for (int i = candidates.size() - 1; i >= 0; i--)
        if (candidates[i].port == port)
          candidates.delete(i);
      for (int i = ungranted.size() - 1; i >= 0; i--)
        if (ungranted[i].port == port)
          ungranted.delete(i);
    endfunction

    function void note_reset(realtime t);
      reset_times.push_back(t);
    endfunction

    function string cut_check(pwo_cut cut);
      if (cut.low > cut.high)
        return $sformatf("port %0d reset at %0.3f ns: the lines written and lost fit no single cut (beats %0d..%0d)",
                         cut.port, cut.time_ns, cut.low, cut.high);
      return "";
    endfunction

    // YIELDS
    // The specification's condition: the port's oldest uncommitted line has no grant and an owned line of the
    // port still waits for an older uncommitted line. Commits are not seen at the pins, so the bench tracks a
    // wider condition that the real one implies: some started, unwritten line has no grant, and some held line
    // has an older unwritten line that it may have to wait for.
    function bit sure_to_pass(pwo_line young, pwo_line old);
      if (!young.passing_known) begin
        young.surely_ro = young.ro && strict_ro[young.port].always_clear(young.first_time, young.first_time + SETTLE_NS);
        young.surely_ido = young.ido && strict_ido[young.port].always_clear(young.first_time,
                                                                           young.first_time + SETTLE_NS);
        young.passing_known = 1;
      end
      if (young.addr == old.addr)
        return 0;
      return young.surely_ro || (young.surely_ido && young.rid != old.rid);
    endfunction

    function bit yield_condition(int port);
      bit ungranted;
      bit blocked;
      ungranted = 0;
      blocked = 0;
      foreach (lines[port][i]) begin
        pwo_line line;
        int tag;
        bit held;
        line = lines[port][i];
        if (line.state != LINE_WAITING || !line.started)
          continue;
        tag = fabric.block_holder(line.addr);
        held = tag >= 0 && tag[6:5] == port;
        for (int j = 0; j < i && held; j++)
          if (lines[port][j].state == LINE_WAITING && lines[port][j].addr == line.addr)
            held = 0;
        if (!held)
          ungranted = 1;
        else if (!blocked)
          for (int j = 0; j < i; j++)
            if (lines[port][j].state == LINE_WAITING && !sure_to_pass(line, lines[port][j])) begin
              blocked = 1;
              break;
            end
        if (ungranted && blocked)
          return 1;
      end
      return 0;
    endfunction

    // Called at every fclk edge after the grants of that edge are taken
    function void track_yields(realtime now, longint edge_count);
      cycle = edge_count;
      foreach (lines[p])
        if (!yield_condition(p))
          condition_since[p] = -1;
        else if (condition_since[p] < 0)
          condition_since[p] = edge_count;
    endfunction

    // Edges for which the condition has held at the pins before the yield write seen now
    function longint yield_wait(int port);
      if (condition_since[port] < 0)
        return 0;
      return cycle + 1 - condition_since[port];
    endfunction

    function bit yield_possible(int port);
      return yield_wait(port) >= YIELD_WRITE_FCLK - YIELD_LAG;
    endfunction

    // WRITE
    function string write(logic [51:6] addr, logic [511:0] data, logic [63:0] be, logic [15:0] rid,
                          logic ro, logic ido, realtime t, output bit yield);
      pwo_line found;
      int found_index;
      int tag;
      int port;
      string message;
      logic [511:0] mask;
      for (int k = 0; k < 64; k++)
        mask[8*k +: 8] = {8{be[k]}};
      yield = 0;

      // holder
      tag = fabric.block_holder(addr);
      if (tag < 0)
        return fabric.write(addr, be);
      port = tag[6:5];

      // match
      found = null;
      found_index = -1;
      if (be == '0) begin
        pwo_line any_line;
        pwo_line cut_line;
        int cut_index;
        any_line = null;
        cut_line = null;
        cut_index = -1;
        foreach (lines[port][i]) begin
          pwo_line line;
          line = lines[port][i];
          if (line.state != LINE_WAITING || !line.started || line.addr != addr)
            continue;
          if (line.rid != rid || line.ro != ro || line.ido != ido)
            continue;
          if (any_line == null)
            any_line = line;
          if (line.cut != null && cut_line == null) begin
            cut_line = line;
            cut_index = i;
          end
        end
        if (any_line == null)
          return $sformatf("unexpected zero-byte write by port %0d: addr %h rid %h ro %b ido %b", port, addr, rid,
                           ro, ido);
        if (cut_line != null && !yield_possible(port)) begin
          found = cut_line;
          found_index = cut_index;
        end else begin
          // yield: ownership returns, the line stays in its order
          message = fabric.write(addr, be);
          if (message != "")
            return message;
          yield = 1;
          yields[port]++;
          yield_times.push_back(t);
          if (cut_line != null) begin
            cut_line.zero_writes++;
            return "";
          end
          fabric.note_yield(tag, addr);
          if (!yield_possible(port))
            return $sformatf("port %0d yielded line %h after its yield condition had held for %0d fclk, at least %0d expected",
                             port, addr, yield_wait(port), YIELD_WRITE_FCLK - YIELD_LAG);
          return "";
        end
      end else
        foreach (lines[port][i]) begin
          pwo_line line;
          line = lines[port][i];
          if (line.state != LINE_WAITING || line.addr != addr)
            continue;
          if (line.rid != rid || line.ro != ro || line.ido != ido)
            continue;
          if (be == line.be && ((data ^ line.data) & mask) == '0) begin
            found = line;
            found_index = i;
            break;
          end
        end
      if (found == null)
        return $sformatf("unexpected write by port %0d: addr %h be %h rid %h ro %b ido %b", port, addr, be, rid, ro,
                         ido);

      latest = found;
      message = fabric.write(addr, be);
      if (message != "")
        return message;

      // order
      for (int i = 0; i < found_index; i++) begin
        pwo_line old;
        old = lines[found.port][i];
        if (old.state == LINE_WAITING && old.cut == null && !may_pass(found, old, t))
          return $sformatf("port %0d line %0d (addr %h) written before older line %0d (addr %h)",
                           found.port, found.number, found.addr, old.number, old.addr);
      end
      for (int i = found_index + 1; i < lines[found.port].size(); i++) begin
        pwo_line young;
        young = lines[found.port][i];
        if (young.state != LINE_WAITING && !may_pass(young, found, young.write_time))
          return $sformatf("port %0d line %0d (addr %h) was written before older line %0d (addr %h)",
                           found.port, young.number, young.addr, found.number, found.addr);
      end

      // survivors of a port reset
      if (be == '0) begin
        found.state = LINE_DROPPED;
        dropped_lines++;
        if (found.cut.low < found.first_beat + 1)
          found.cut.low = found.first_beat + 1;
        if (found.cut.high > found.last_beat)
          found.cut.high = found.last_beat;
        message = cut_check(found.cut);
      end else begin
        found.state = LINE_FULL;
        if (!found.complete)
          return $sformatf("port %0d line %0d (addr %h) written although its TLP was cut", found.port,
                           found.number, found.addr);
        if (found.cut != null) begin
          if (found.cut.low < found.last_beat + 1)
            found.cut.low = found.last_beat + 1;
          message = cut_check(found.cut);
        end
      end
      found.write_time = t;
      written_lines++;
      recent_writes.push_back(found);
      if (recent_writes.size() > 256)
        void'(recent_writes.pop_front());
      if (found.latency_overdue)
        measured(found);

      while (lines[found.port].size() > 0 && lines[found.port][0].state != LINE_WAITING)
        void'(lines[found.port].pop_front());
      return message;
    endfunction

    // LATENCY
    // A line falls under the latency assertion when the pins show all of this at the later of its last
    // beat and the grant edge of its line: the block holds its line address and no other line of that
    // address is waiting on any port; every older line of the port that it could depend on has been
    // written; no port completed more than 8 lines in the last 32 pclk, at that time and at the last beat.
    // At the deadline it must further hold that fab_wr_ready stayed high from 16 fclk before the last beat
    // to the deadline and that no reset was asserted and no line yielded from 300 ns before the last beat
    // to the deadline. A line owned at its last beat also needs the ports uncrowded at its deadline, since
    // a burst of other lines after that beat is not sustained traffic.
    function bit crowded(realtime t);
      foreach (recent[p]) begin
        while (recent[p].size() > 0 && recent[p][0] <= t - 32 * pclk_ns)
          void'(recent[p].pop_front());
        if (recent[p].size() > 8)
          return 1;
      end
      return 0;
    endfunction

    function bit unblocked(pwo_line line, realtime t);
      foreach (lines[p])
        foreach (lines[p][i])
          if (lines[p][i] != line && lines[p][i].state == LINE_WAITING && lines[p][i].addr == line.addr)
            return 0;
      foreach (lines[line.port][i]) begin
        pwo_line old;
        old = lines[line.port][i];
        if (old == line)
          break;
        if (old.state == LINE_WAITING && !surely_passes(line, old, t + bound_ns))
          return 0;
      end
      return 1;
    endfunction

    function void consider_latency(pwo_line line, realtime t);
      if (crowded(t))
        return;
      if (!fabric.owns(line.addr, t)) begin
        ungranted.push_back(line);
        return;
      end
      if (!unblocked(line, t))
        return;
      line.latency_start = t;
      line.latency_candidate = 1;
      line.apart = judged_apart;
      candidates.push_back(line);
    endfunction

    // A grant taken at the pins at time t, for a line of the port that was complete before it
    function void grant_seen(int port, logic [51:6] addr, realtime t);
      foreach (lines[port][i])
        if (lines[port][i].state == LINE_WAITING && lines[port][i].addr == addr) begin
          lines[port][i].grant_time = t;
          break;
        end
      foreach (ungranted[i]) begin
        pwo_line line;
        line = ungranted[i];
        if (line.port != port || line.addr != addr)
          continue;
        ungranted.delete(i);
        if (line.state != LINE_WAITING || line.cut != null || crowded(t) || !unblocked(line, t))
          return;
        line.latency_start = t;
        line.latency_candidate = 1;
        candidates.push_back(line);
        return;
      end
    endfunction

    // What a line judged from its grant waited for, from the writes after that grant. With no wait it is
    // written 7 fclk after the grant edge, and every edge from there on is a slot it could have taken.
    function string grant_wait(pwo_line line);
      int older;
      int older_owned;
      int younger;
      int other;
      int earlier;
      int slots;
      earlier = 0;
      younger = 0;
      older = 0;
      older_owned = 0;
      other = 0;
      foreach (recent_writes[i]) begin
        pwo_line ahead;
        ahead = recent_writes[i];
        if (ahead == line || ahead.write_time <= line.latency_start + 6.5 * fclk_ns)
          continue;
        if (ahead.latency_candidate && ahead.latency_start < line.latency_start)
          earlier++;
        if (ahead.port != line.port)
          other++;
        else if (ahead.number < line.number) begin
          older++;
          if (ahead.grant_time < line.latency_start)
            older_owned++;
        end else
          younger++;
      end
      slots = int'((line.write_time - line.latency_start) / fclk_ns + 0.5) - 7;
      return $sformatf("written after %0d older lines of its port (%0d owned before its grant), %0d younger and %0d of other ports, %0d of them judged from an earlier edge, %0d of %0d slots idle",
                       older, older_owned, younger, other, earlier, slots - older - younger - other, slots);
    endfunction

    // A judged line's latency, counted when it is written
    function void measured(pwo_line line);
      realtime latency;
      latency = line.write_time - fclk_ns - line.latency_start;
      if (line.latency_start > line.last_time) begin
        if (latency > bound_ns + 0.001)
          $display("LATENCY LATE port %0d line %0d: %0.3f ns after its grant at %0.3f ns, %s", line.port,
                   line.number, latency, line.latency_start, grant_wait(line));
        if (latency > max_grant_latency)
          max_grant_latency = latency;
        if (recording)
          granted_record.push_back(line);
      end else if (latency > max_latency)
        max_latency = latency;
    endfunction

    function string latency_check(realtime now, realtime ready_low);
      string message;
      message = "";
      while (candidates.size() > 0 && candidates[0].latency_start + bound_ns + fclk_ns < now) begin
        pwo_line line;
        bit counts;
        line = candidates.pop_front();
        line.latency_done = 1;
        counts = ready_low < line.last_time - 16 * fclk_ns;
        foreach (reset_times[i])
          if (reset_times[i] > line.last_time - 300.0 && reset_times[i] <= line.latency_start + bound_ns)
            counts = 0;
        foreach (yield_times[i])
          if (yield_times[i] > line.last_time - 300.0 && yield_times[i] <= line.latency_start + bound_ns)
            counts = 0;
        if (line.latency_start <= line.last_time && crowded(line.latency_start + bound_ns))
          counts = 0;
        if (!counts || line.apart)
          continue;
        if (line.latency_start > line.last_time)
          grant_lines++;
        else
          latency_lines++;
        if (line.state != LINE_WAITING) begin
          measured(line);
          if (line.write_time - fclk_ns <= line.latency_start + bound_ns + 0.001)
            continue;
        end else
          line.latency_overdue = 1;
        if (line.latency_start > line.last_time)
          grant_misses++;
        else
          latency_misses++;
        message = $sformatf("port %0d line %0d (addr %h): last beat at %0.3f ns, %s at %0.3f ns, not on fab_wr by %0.3f ns",
                            line.port, line.number, line.addr, line.last_time,
                            line.latency_start > line.last_time ? "granted" : "owned", line.latency_start,
                            line.latency_start + bound_ns);
      end
      return message;
    endfunction

    // END OF TRAFFIC
    function int waiting();
      int n;
      n = 0;
      foreach (lines[p])
        foreach (lines[p][i])
          if (lines[p][i].state == LINE_WAITING && lines[p][i].cut == null)
            n++;
      return n;
    endfunction

    // With the block idle, lines still waiting were never read before a port reset, or are lost.
    function string settle();
      string message;
      message = "";
      foreach (lines[p]) begin
        foreach (lines[p][i]) begin
          pwo_line line;
          line = lines[p][i];
          if (line.state != LINE_WAITING)
            continue;
          if (line.cut == null) begin
            if (message == "")
              message = $sformatf("port %0d line %0d (addr %h) never written", p, line.number, line.addr);
            continue;
          end
          if (line.zero_writes > 0) begin
            dropped_lines++;
            if (line.cut.low < line.first_beat + 1)
              line.cut.low = line.first_beat + 1;
            if (line.cut.high > line.last_beat)
              line.cut.high = line.last_beat;
            if (message == "")
              message = cut_check(line.cut);
            continue;
          end
          vanished_lines++;
          if (line.cut.high > line.first_beat)
            line.cut.high = line.first_beat;
          if (message == "")
            message = cut_check(line.cut);
        end
        lines[p].delete();
      end
      candidates.delete();
      ungranted.delete();
      cuts.delete();
      return message;
    endfunction

    function string first_waiting();
      foreach (lines[p])
        foreach (lines[p][i])
          if (lines[p][i].state == LINE_WAITING && lines[p][i].cut == null)
            return $sformatf("port %0d line %0d addr %h complete %b", p, lines[p][i].number, lines[p][i].addr,
                             lines[p][i].complete);
      return "none";
    endfunction
  endclass

endpackage
