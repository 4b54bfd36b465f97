// Age rows, dependency matrix, commit state, RFO order and hold, yields, early release flag and release requests.
module pwo_commit_tracker #(
  parameter int QUEUE_DEPTH  = 32,
  parameter int YIELD_CYCLES = 1024
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // ALLOCATION
  input  logic                                    alloc_valid,
  input  logic [4:0]                              alloc_entry,
  input  logic                                    alloc_ro,
  input  logic                                    alloc_ido,
  input  logic                                    cfg_strict_ro,
  input  logic                                    cfg_strict_ido,

  // QUEUE STATE
  input  logic [QUEUE_DEPTH-1:0]                  allocated,
  input  logic [QUEUE_DEPTH-1:0]                  owned,
  input  logic [QUEUE_DEPTH-1:0][51:6]            entry_addr,  // read by the invariants only
  input  logic [QUEUE_DEPTH-1:0]                  same_addr,   // new entry's line, one cycle after allocation
  input  logic [QUEUE_DEPTH-1:0]                  same_rid,    // new entry's requester ID, the same cycle
  input  logic [QUEUE_DEPTH-1:0]                  rfo_candidates,
  output logic [QUEUE_DEPTH-1:0]                  rfo_select,
  output logic [QUEUE_DEPTH-1:0]                  rfo_cancel,
  output logic [QUEUE_DEPTH-1:0]                  rfo_start,
  output logic [QUEUE_DEPTH-1:0]                  yield_taken,
  output logic [QUEUE_DEPTH-1:0]                  entry_free,

  // LINE BUS
  input  logic                                    offer_load,
  input  logic [4:0]                              offer_entry,
  input  logic                                    line_accept,
  input  logic [4:0]                              line_entry,
  output logic                                    line_release,

  // RELEASE
  output logic                                    rel_valid,
  output logic [4:0]                              rel_entry,
  output logic                                    rel_yield,
  input  logic                                    rel_grant,
  input  logic                                    rel_free,
  input  logic [4:0]                              rel_free_entry
);

  localparam int COUNT_WIDTH = $clog2(YIELD_CYCLES);

  logic                   new_valid;
  logic [4:0]             new_entry;
  logic                   new_ro;
  logic                   new_ido;
  logic                   new_clock;

  logic [QUEUE_DEPTH-1:0] alloc_onehot;
  logic [QUEUE_DEPTH-1:0] older [QUEUE_DEPTH]; // [i][j]: entry j was allocated before entry i

  logic [QUEUE_DEPTH-1:0] written;
  logic [QUEUE_DEPTH-1:0] committed;
  logic [QUEUE_DEPTH-1:0] dep [QUEUE_DEPTH];   // [i][j]: entry i waits for the commit of entry j
  logic [QUEUE_DEPTH-1:0] new_row;
  logic [QUEUE_DEPTH-1:0] new_onehot;

  logic [QUEUE_DEPTH-1:0] same_line;
  logic [QUEUE_DEPTH-1:0] youngest;            // youngest allocated entry of its line
  logic [QUEUE_DEPTH-1:0] hold_select;
  logic [4:0]             hold_select_entry;
  logic                   hold_any;
  logic                   hold_ends_now;
  logic [QUEUE_DEPTH-1:0] held;
  logic [4:0]             hold_entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] hold_done;

  logic [QUEUE_DEPTH-1:0] line_onehot;
  logic [QUEUE_DEPTH-1:0] accept_onehot;
  logic [QUEUE_DEPTH-1:0] rel_onehot;
  logic [4:0]             offered_entry;       // copy of rel_entry, keeps the hold compare off the output flop
  logic                   release_commit;
  logic                   line_commit;
  logic [QUEUE_DEPTH-1:0] commit_onehot;
  logic                   commit_any;
  logic [QUEUE_DEPTH-1:0] free_onehot;

  logic [QUEUE_DEPTH-1:0] uncommitted;
  logic [QUEUE_DEPTH-1:0] oldest;
  logic [QUEUE_DEPTH-1:0] blocked_owned;
  logic                   yield_wait;
  logic                   yield_wait_q;
  logic [COUNT_WIDTH-1:0] yield_count;
  logic                   yield_expire;
  logic [QUEUE_DEPTH-1:0] yielding;
  logic [QUEUE_DEPTH-1:0] returning;           // yield granted, macro read not yet reported
  logic [QUEUE_DEPTH-1:0] deferred;

  logic [QUEUE_DEPTH-1:0] unblocked;
  logic [QUEUE_DEPTH-1:0] early;
  logic [QUEUE_DEPTH-1:0] on_bus;
  logic [QUEUE_DEPTH-1:0] ready;
  logic                   ready_any;
  logic [QUEUE_DEPTH-1:0] rel_select;
  logic [4:0]             rel_select_entry;
  logic [QUEUE_DEPTH-1:0] yield_ready;
  logic [QUEUE_DEPTH-1:0] yield_select;
  logic [4:0]             yield_select_entry;
  logic                   rel_load;
  logic                   rel_clock;

  // NEW ENTRY STAGE
  // The dependency row of an entry is written one cycle after its allocation, from registered fields and the
  // queue's comparison of them. The entry cannot be owned before then, so the stale row is never used.
  pwo_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (alloc_valid),
    .test_enable (scan_en),
    .gated_clk   (new_clock)
  );

  always_ff @(posedge new_clock) begin
    new_entry <= alloc_entry;
    new_ro <= alloc_ro && !cfg_strict_ro;
    new_ido <= alloc_ido && !cfg_strict_ido;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= alloc_valid;
    end
  end

  // AGE ROWS
  // Each entry keeps a full row of the entries allocated before it, so every age search reads only its own row
  // and the broadcast vectors. An allocation sets its own row and clears its column in every other row.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      alloc_onehot[i] = alloc_valid && alloc_entry == 5'(i);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_age
    logic                   row_clock;
    logic [QUEUE_DEPTH-1:0] earlier;

    pwo_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_valid),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      earlier <= (alloc_onehot[i] ? '1 : earlier & ~alloc_onehot) & ~(QUEUE_DEPTH'(1) << i);
    end

    assign older[i] = earlier;
  end

  // RFO ORDER
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      rfo_select[i] = rfo_candidates[i] & ((rfo_candidates & older[i]) == '0);
    end
  end

  // COMMITS
  // An early release commits at the line accept, a release request at its grant. Both can fall in one cycle.
  // A granted yield commits nothing.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      line_onehot[i] = line_entry == 5'(i);
      new_onehot[i] = new_valid && new_entry == 5'(i);
      free_onehot[i] = rel_free && rel_free_entry == 5'(i);
    end
  end

  assign accept_onehot = line_accept ? line_onehot : '0;
  assign release_commit = rel_grant && !rel_yield;
  assign line_commit = line_accept && line_release;
  assign commit_onehot = (release_commit ? rel_onehot : '0) | (line_commit ? line_onehot : '0);
  assign commit_any = release_commit || line_commit;

  assign yield_taken = rel_grant && rel_yield ? rel_onehot : '0;

  // DEPENDENCY MATRIX
  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      same_line[j] = allocated[j] && !committed[j] && same_addr[j];
      new_row[j] = allocated[j] && !committed[j] && !commit_onehot[j]
                   && (same_addr[j] || (!new_ro && (!new_ido || same_rid[j])));
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_dep
    logic                   row_clock;
    logic                   hold_clock;
    logic [QUEUE_DEPTH-1:0] row;
    logic [4:0]             waits_for;

    pwo_clock_gate u_gate (
      .clk         (clk),
      .enable      (new_onehot[i] || commit_any),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= (new_onehot[i] ? new_row : row & ~commit_onehot) & ~(QUEUE_DEPTH'(1) << i);
    end

    pwo_clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (new_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
      waits_for <= hold_select_entry;
    end

    assign dep[i] = row;
    assign hold_entry[i] = waits_for;
  end

  // RFO HOLD
  // Same-line entries of a port commit in allocation order, so the youngest open one is the only one that a new
  // entry of that line has to wait for. Its commit is caught as an event. The hold decision leaves this cycle's
  // commits out to keep rel_grant off the path to rfo_valid, so a commit in the stage cycle restarts the RFO at
  // once instead.
  assign hold_select = same_line & youngest & ~new_onehot;
  assign hold_any = hold_select != '0;
  assign hold_ends_now = (hold_select & commit_onehot) != '0;

  always_comb begin
    hold_select_entry = '0;
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      if (hold_select[j]) begin
        hold_select_entry = hold_select_entry | 5'(j);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      hold_done[i] = held[i] && ((release_commit && hold_entry[i] == offered_entry)
                                 || (line_commit && hold_entry[i] == line_entry));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      youngest <= '0;
      held <= '0;
    end else begin
      if (new_valid) begin
        youngest <= (youngest & ~same_line) | new_onehot;
      end
      held <= (held | (hold_any && !hold_ends_now ? new_onehot : '0)) & ~hold_done;
    end
  end

  // RFO START
  // A new entry is pending from its allocation and is the youngest request, so taking it back here changes no
  // other selection. A deferred entry asks again only when nothing older holds it.
  assign rfo_cancel = hold_any ? new_onehot : '0;
  assign rfo_start = (hold_ends_now ? new_onehot : '0) | hold_done | (deferred & unblocked);

  // COMMIT EVALUATION
  // Commits of this cycle are masked in directly, so an entry that waited only for them can be selected now
  // and is presented in the next cycle. The entry on rel_* is left out: it is either committed now or held.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      unblocked[i] = (dep[i] & ~commit_onehot) == '0;
    end
  end

  assign early = owned & ~committed & unblocked;
  assign on_bus = rel_valid ? rel_onehot : '0;
  assign ready = early & written & ~on_bus;
  assign ready_any = ready != '0;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      rel_select[i] = ready[i] & ((ready & older[i]) == '0);
    end
  end

  always_comb begin
    rel_select_entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (rel_select[i]) begin
        rel_select_entry = rel_select_entry | 5'(i);
      end
    end
  end

  // YIELD COUNT
  // The count runs while the oldest open entry has no grant and an owned entry waits behind an open one.
  // The condition is registered first, which moves the expiry one cycle and keeps the age search off the counter.
  assign uncommitted = allocated & ~committed;
  assign blocked_owned = owned & ~committed & ~unblocked;

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      oldest[i] = uncommitted[i] & ((uncommitted & older[i]) == '0);
    end
  end

  assign yield_wait = (oldest & ~owned) != '0 && blocked_owned != '0;
  assign yield_expire = yield_wait_q && yield_count == COUNT_WIDTH'(YIELD_CYCLES - 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      yield_wait_q <= 1'b0;
      yield_count <= '0;
    end else begin
      yield_wait_q <= yield_wait;
      if (!yield_wait_q || yield_expire) begin
        yield_count <= '0;
      end else begin
        yield_count <= yield_count + 1'b1;
      end
    end
  end

  // YIELD SELECTION
  // Every blocked owned entry is marked at expiry and asks for a yield once its line is in the macros, because
  // the top must never write a line whose address waits in the release queue. A mark drops when the entry is
  // no longer blocked, and a normal release request always goes first.
  assign yield_ready = yielding & written & ~on_bus;

  always_comb begin
    logic below;
    below = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      yield_select[i] = yield_ready[i] & ~below;
      below = below | yield_ready[i];
    end
  end

  always_comb begin
    yield_select_entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (yield_select[i]) begin
        yield_select_entry = yield_select_entry | 5'(i);
      end
    end
  end

  // RELEASE REQUEST
  assign rel_load = !rel_valid || rel_grant;

  pwo_clock_gate u_rel_gate (
    .clk         (clk),
    .enable      (rel_load),
    .test_enable (scan_en),
    .gated_clk   (rel_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= 1'b0;
    end else if (rel_load) begin
      rel_valid <= ready_any || yield_ready != '0;
    end
  end

  always_ff @(posedge rel_clock) begin
    rel_entry <= ready_any ? rel_select_entry : yield_select_entry;
    offered_entry <= ready_any ? rel_select_entry : yield_select_entry;
    rel_onehot <= ready_any ? rel_select : yield_select;
    rel_yield <= !ready_any;
  end

  // EARLY RELEASE FLAG
  // The flag is fixed when a line is first offered and held until its accept, because the top acts on the
  // value it saw at its grant and the partition only learns of that grant one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_release <= 1'b0;
    end else if (offer_load) begin
      line_release <= early[offer_entry];
    end
  end

  // ENTRY STATE
  // A yield's macro read does not free the entry. It keeps its line, byte enables and row, and is deferred.
  assign entry_free = free_onehot & ~returning;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      committed <= '0;
      yielding <= '0;
      returning <= '0;
      deferred <= '0;
    end else begin
      written <= (written | accept_onehot) & ~entry_free;
      committed <= (committed | commit_onehot) & ~entry_free;
      yielding <= (yielding | (yield_expire ? blocked_owned : '0)) & blocked_owned & ~yield_taken;
      returning <= (returning | yield_taken) & ~free_onehot;
      deferred <= (deferred | (free_onehot & returning)) & ~rfo_start;
    end
  end

`ifndef SYNTHESIS
  // INVARIANTS
  // Checks start in the first reset of at least 8 edges. rst_n comes from the top's reset delay flops, which
  // have no reset, so after power-up it can pulse low for up to four edges while the top's logic still holds
  // its random state.
  logic [3:0]             reset_edges = '0;
  logic                   reset_seen = 1'b0;
  logic [QUEUE_DEPTH-1:0] request_allowed;
  logic [QUEUE_DEPTH-1:0] line_open_before;    // an older open entry holds the same line

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  assign request_allowed = rfo_start | (hold_any ? '0 : new_onehot);

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      line_open_before[i] = 1'b0;
      if (request_allowed[i]) begin
        for (int j = 0; j < QUEUE_DEPTH; j++) begin
          if (allocated[j] && !committed[j] && !commit_onehot[j] && older[i][j] && entry_addr[j] == entry_addr[i]) begin
            line_open_before[i] = 1'b1;
          end
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (commit_onehot & (committed | ~owned)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (free_onehot & ~committed & ~returning) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (accept_onehot & written) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !rel_grant || rel_valid);

  rfo_behind_open_line : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (request_allowed & line_open_before) == '0);

  held_not_requested : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (held & (owned | deferred | returning)) == '0);

  yield_never_commits : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (committed & (returning | deferred)) == '0);

  deferred_not_owned : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ((returning | deferred) & owned) == '0);

  release_of_owned_line : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !rel_valid || (rel_onehot & ~(owned & written & ~committed)) == '0);

  // The checks are written per entry inside the assertions, so that synthesis, which drops assertions, sees no
  // logic of theirs. A new entry's row is written at the end of its stage cycle, so that cycle is left out.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_order_check
    dependency_on_older_open : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !allocated[i] || new_onehot[i] || (dep[i] & ~(older[i] & allocated & ~committed)) == '0);

    hold_on_older_open_line : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !held[i] || (int'(hold_entry[i]) < QUEUE_DEPTH && allocated[hold_entry[i]] && !committed[hold_entry[i]]
                   && older[i][hold_entry[i]] && entry_addr[hold_entry[i]] == entry_addr[i]));
  end

  free_entry_clear : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    ((owned | written | committed | rfo_candidates) & ~allocated) == '0);

  // The rows give at most one oldest entry of a set only while every allocated pair is ordered one way round.
  one_oldest : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    $onehot0(rfo_select) && $onehot0(rel_select) && $onehot0(oldest));
`endif

endmodule
