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

  typedef enum int {LINE_WAITING, LINE_FULL, LINE_DROPPED} line_state_e;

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
    bit            latency_candidate;
    bit            latency_done;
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
  // Keeps the requests the mesh stop holds and the ownership it has handed out. Ownership is
  // counted per line address: a grant for an outstanding request adds one, a write takes one.
  class pwo_fabric;
    bit            outstanding[256];
    bit            lost[256];
    logic [51:6]   request_addr[256];
    longint        request_cycle[256];
    longint        due[256];
    int            owned[bit [45:0]];
    realtime       owned_since[bit [45:0]];
    int            latency_low;       // fclk cycles from request to grant
    int            latency_high;
    bit            hold[PORTS];       // withhold grants of a port
    int            lose[PORTS];       // requests of a port to lose
    int            lose_entry[PORTS]; // entry whose next request is lost, -1 for none
    int            drops[PORTS];      // grants the block must drop and count
    int            requests[PORTS];
    int            grants;
    bit [7:0]      granted_tags[$];
    longint        extra_due[$];      // stray and repeated grants
    bit [7:0]      extra_tag[$];

    function new();
      reset();
      latency_low = 4;
      latency_high = 4;
      foreach (drops[p])
        drops[p] = 0;
    endfunction

    function void reset();
      foreach (outstanding[t]) begin
        outstanding[t] = 0;
        lost[t] = 0;
      end
      owned.delete();
      owned_since.delete();
      extra_due.delete();
      extra_tag.delete();
      foreach (hold[p]) begin
        hold[p] = 0;
        lose[p] = 0;
        lose_entry[p] = -1;
        requests[p] = 0;
      end
    endfunction

    function string request(bit [7:0] tag, logic [51:6] addr, longint cycle);
      int port;
      port = tag[6:5];
      requests[port]++;
      if (outstanding[tag])
        return $sformatf("request tag %02x reused while outstanding (addr %h)", tag, addr);
      outstanding[tag] = 1;
      request_addr[tag] = addr;
      request_cycle[tag] = cycle;
      due[tag] = cycle + latency_low;
      if (latency_high > latency_low)
        due[tag] += $urandom_range(latency_high - latency_low);
      if (lose[port] > 0) begin
        lose[port]--;
        lost[tag] = 1;
      end else if (lose_entry[port] == int'(tag[4:0])) begin
        lose_entry[port] = -1;
        lost[tag] = 1;
      end
      return "";
    endfunction

    // Grant to drive in the next cycle: a stray or repeated one first, else the due request that
    // waited longest. Returns -1 when there is none.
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
        if (outstanding[t] && !lost[t] && !hold[t[6:5]] && due[t] <= cycle)
          if (best < 0 || due[t] < due[best])
            best = t;
      real_grant = best >= 0;
      return best;
    endfunction

    // A grant sampled by the block at an fclk edge
    function void granted(bit [7:0] tag, bit real_grant, realtime t);
      bit [45:0] a;
      if (!real_grant) begin
        drops[tag[6:5]]++;
        return;
      end
      outstanding[tag] = 0;
      a = request_addr[tag];
      if (!owned.exists(a) || owned[a] == 0) begin
        owned[a] = 0;
        owned_since[a] = t;
      end
      owned[a]++;
      grants++;
      granted_tags.push_back(tag);
      if (granted_tags.size() > 64)
        void'(granted_tags.pop_front());
    endfunction

    function void add_extra(bit [7:0] tag, longint cycle);
      int i;
      i = 0;
      while (i < extra_due.size() && extra_due[i] <= cycle)
        i++;
      extra_due.insert(i, cycle);
      extra_tag.insert(i, tag);
    endfunction

    function string write(logic [51:6] addr);
      bit [45:0] a;
      a = addr;
      if (!owned.exists(a) || owned[a] == 0)
        return $sformatf("line %h written without ownership", addr);
      owned[a]--;
      return "";
    endfunction

    function bit owns(logic [51:6] addr, realtime since);
      bit [45:0] a;
      a = addr;
      return owned.exists(a) && owned[a] > 0 && owned_since[a] <= since;
    endfunction

    function int pending();
      int n;
      n = 0;
      foreach (outstanding[t])
        if (outstanding[t] && !lost[t])
          n++;
      return n;
    endfunction

    function int held_ownership();
      int n;
      n = 0;
      foreach (owned[a])
        n += owned[a];
      return n;
    endfunction

    function bit [7:0] lost_tag(int port);
      foreach (outstanding[t])
        if (outstanding[t] && lost[t] && t[6:5] == port)
          return t;
      return 8'hff;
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

    function void forget(bit [7:0] tag);
      outstanding[tag] = 0;
      lost[tag] = 0;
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
    pwo_line      latest;                 // last line written
    realtime      recent[PORTS][$];       // times of recent line completions
    realtime      reset_times[$];
    longint       completed_cycles[PORTS][$];
    pwo_fabric    fabric;
    int           written_lines;
    int           dropped_lines;
    int           vanished_lines;
    int           latency_lines;
    realtime      max_latency;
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
      end
      max_latency = 0;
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
      reset_times.push_back(t);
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

    // WRITE
    function string write(logic [51:6] addr, logic [511:0] data, logic [63:0] be, logic [15:0] rid,
                          logic ro, logic ido, realtime t);
      pwo_line found;
      int found_index;
      string message;
      logic [511:0] mask;
      for (int k = 0; k < 64; k++)
        mask[8*k +: 8] = {8{be[k]}};

      // match
      found = null;
      found_index = -1;
      for (int p = 0; p < PORTS && found == null; p++)
        foreach (lines[p][i]) begin
          pwo_line line;
          line = lines[p][i];
          if (line.state != LINE_WAITING || line.addr != addr)
            continue;
          if (line.rid != rid || line.ro != ro || line.ido != ido)
            continue;
          if (be == '0 && line.cut != null) begin
            found = line;
            found_index = i;
            break;
          end
          if (be == line.be && ((data ^ line.data) & mask) == '0) begin
            found = line;
            found_index = i;
            break;
          end
        end
      if (found == null)
        return $sformatf("unexpected write: addr %h be %h rid %h ro %b ido %b", addr, be, rid, ro, ido);

      latest = found;
      message = fabric.write(addr);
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

      while (lines[found.port].size() > 0 && lines[found.port][0].state != LINE_WAITING)
        void'(lines[found.port].pop_front());
      return message;
    endfunction

    // LATENCY
    // A line falls under the latency assertion only when the pins show all of this at the pclk
    // edge of its last beat: its line address was owned by the block (a grant taken at least two
    // fclk before) and no other line of that address is waiting on any port; every older line of
    // the port that it could depend on has been written; no port completed more than 8 lines in
    // the last 32 pclk. At the deadline it must further hold that fab_wr_ready stayed high from
    // 16 fclk before the last beat to the deadline and that no reset was asserted from 300 ns
    // before to the deadline.
    function void consider_latency(pwo_line line, realtime t);
      foreach (recent[p]) begin
        while (recent[p].size() > 0 && recent[p][0] <= t - 32 * pclk_ns)
          void'(recent[p].pop_front());
        if (recent[p].size() > 8)
          return;
      end
      if (!fabric.owns(line.addr, t - 2 * fclk_ns))
        return;
      foreach (lines[p])
        foreach (lines[p][i])
          if (lines[p][i] != line && lines[p][i].state == LINE_WAITING && lines[p][i].addr == line.addr)
            return;
      foreach (lines[line.port][i]) begin
        pwo_line old;
        old = lines[line.port][i];
        if (old == line)
          break;
        if (old.state == LINE_WAITING && !surely_passes(line, old, t + bound_ns))
          return;
      end
      line.latency_candidate = 1;
      candidates.push_back(line);
    endfunction

    function string latency_check(realtime now, realtime ready_low);
      string message;
      message = "";
      while (candidates.size() > 0 && candidates[0].last_time + bound_ns + fclk_ns < now) begin
        pwo_line line;
        bit counts;
        line = candidates.pop_front();
        line.latency_done = 1;
        counts = ready_low < line.last_time - 16 * fclk_ns;
        foreach (reset_times[i])
          if (reset_times[i] > line.last_time - 300.0 && reset_times[i] <= line.last_time + bound_ns)
            counts = 0;
        if (!counts)
          continue;
        latency_lines++;
        if (line.state != LINE_WAITING && line.write_time - fclk_ns - line.last_time > max_latency)
          max_latency = line.write_time - fclk_ns - line.last_time;
        if (line.state == LINE_WAITING || line.write_time - fclk_ns > line.last_time + bound_ns + 0.001)
          message = $sformatf("port %0d line %0d (addr %h): last beat at %0.3f ns, not on fab_wr by %0.3f ns",
                              line.port, line.number, line.addr, line.last_time, line.last_time + bound_ns);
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
          vanished_lines++;
          if (line.cut.high > line.first_beat)
            line.cut.high = line.first_beat;
          if (message == "")
            message = cut_check(line.cut);
        end
        lines[p].delete();
      end
      candidates.delete();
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
