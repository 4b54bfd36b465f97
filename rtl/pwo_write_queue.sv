// Write queue entries, allocation, RFO issue, grant check and RFO timeout count.
module pwo_write_queue #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // ALLOCATION
  input  logic                                    alloc_valid,
  input  logic [51:6]                             alloc_addr,
  input  logic [15:0]                             alloc_rid,
  input  logic                                    alloc_ro,
  input  logic                                    alloc_ido,
  output logic                                    alloc_ready,
  output logic [4:0]                              alloc_entry,

  // RFO
  output logic                                    rfo_valid,
  input  logic                                    rfo_ready,
  output logic [4:0]                              rfo_entry,
  output logic                                    rfo_gen,
  output logic [51:6]                             rfo_addr,
  output logic [15:0]                             rfo_rid,
  output logic                                    rfo_ro,
  output logic                                    rfo_ido,

  // RFO ORDER
  output logic [QUEUE_DEPTH-1:0]                  rfo_candidates,
  input  logic [QUEUE_DEPTH-1:0]                  rfo_select,  // oldest candidate, from the tracker's age rows

  // GRANT, YIELD AND FREE
  input  logic                                    gnt_valid,
  input  logic [4:0]                              gnt_entry,
  input  logic                                    gnt_gen,
  input  logic [QUEUE_DEPTH-1:0]                  rfo_cancel,  // new entry held behind an older one of its line
  input  logic [QUEUE_DEPTH-1:0]                  rfo_start,   // held or deferred entry may request
  input  logic [QUEUE_DEPTH-1:0]                  yield_taken, // ownership returned by a granted yield
  input  logic [QUEUE_DEPTH-1:0]                  entry_free,

  // SETTINGS AND STATUS
  input  logic [15:0]                             cfg_timeout,
  input  logic                                    cfg_clear_timeout,
  input  logic                                    cfg_clear_drops,
  output logic                                    sts_timeout,
  output logic [7:0]                              sts_drop_count,

  // ENTRY STATE
  output logic [QUEUE_DEPTH-1:0]                  allocated,
  output logic [QUEUE_DEPTH-1:0]                  owned,
  output logic [QUEUE_DEPTH-1:0][51:6]            entry_addr,

  // NEW ENTRY COMPARE
  output logic [QUEUE_DEPTH-1:0]                  same_addr,
  output logic [QUEUE_DEPTH-1:0]                  same_rid
);

  logic [QUEUE_DEPTH-1:0] pending;
  logic [QUEUE_DEPTH-1:0] waiting;
  logic [QUEUE_DEPTH-1:0] generation;
  logic [QUEUE_DEPTH-1:0][15:0] entry_rid;
  logic [QUEUE_DEPTH-1:0] entry_ro;
  logic [QUEUE_DEPTH-1:0] entry_ido;

  logic                   stage_clock;
  logic [51:6]            stage_addr;
  logic [15:0]            stage_rid;

  logic [QUEUE_DEPTH-1:0] alloc_onehot;
  logic [QUEUE_DEPTH-1:0] candidate_onehot;
  logic [QUEUE_DEPTH-1:0] free_after;
  logic [QUEUE_DEPTH-1:0] next_candidate;
  logic [4:0]             next_candidate_entry;

  logic [QUEUE_DEPTH-1:0] rfo_onehot;
  logic [QUEUE_DEPTH-1:0] sent_onehot;
  logic                   rfo_load;
  logic                   rfo_clock;
  logic [4:0]             rfo_select_entry;
  logic                   rfo_select_gen;
  logic [51:6]            rfo_select_addr;
  logic [15:0]            rfo_select_rid;
  logic                   rfo_select_ro;
  logic                   rfo_select_ido;

  logic [QUEUE_DEPTH-1:0] take_onehot;
  logic                   grant_dropped;

  logic [15:0]            timer;
  logic                   expire;

  // ALLOCATION CANDIDATE
  // The lowest free entry is registered one cycle ahead, so allocation needs no search in the read cycle.
  // An entry freed at an edge becomes a candidate one cycle later.
  assign alloc_onehot = alloc_valid ? candidate_onehot : '0;
  assign free_after = ~allocated & ~alloc_onehot;

  always_comb begin
    logic below;
    below = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      next_candidate[i] = free_after[i] & ~below;
      below = below | free_after[i];
    end
  end

  always_comb begin
    next_candidate_entry = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (next_candidate[i]) begin
        next_candidate_entry = next_candidate_entry | 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ready <= 1'b0;
      alloc_entry <= '0;
      candidate_onehot <= '0;
    end else begin
      alloc_ready <= free_after != '0;
      alloc_entry <= next_candidate_entry;
      candidate_onehot <= next_candidate;
    end
  end

  // ENTRY FIELDS
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_field
    logic        field_clock;
    logic [51:6] addr;
    logic [15:0] rid;
    logic        ro;
    logic        ido;

    pwo_clock_gate u_gate (
      .clk         (clk),
      .enable      (alloc_onehot[i]),
      .test_enable (scan_en),
      .gated_clk   (field_clock)
    );

    always_ff @(posedge field_clock) begin
      addr <= alloc_addr;
      rid <= alloc_rid;
      ro <= alloc_ro;
      ido <= alloc_ido;
    end

    assign entry_addr[i] = addr;
    assign entry_rid[i] = rid;
    assign entry_ro[i] = ro;
    assign entry_ido[i] = ido;
  end

  // NEW ENTRY COMPARE
  // The tracker writes a new entry's dependency row one cycle after its allocation. Its address and requester ID
  // are kept here for that cycle, so the comparators sit beside the entry fields that they read.
  pwo_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (alloc_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_addr <= alloc_addr;
    stage_rid <= alloc_rid;
  end

  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      same_addr[j] = entry_addr[j] == stage_addr;
      same_rid[j] = entry_rid[j] == stage_rid;
    end
  end

  // RFO SELECTION
  // The entry on rfo_* is left out, so the entry accepted in this cycle is never offered again.
  assign sent_onehot = rfo_ready ? rfo_onehot : '0;
  assign rfo_candidates = pending & ~(rfo_valid ? rfo_onehot : '0);

  always_comb begin
    rfo_select_entry = '0;
    rfo_select_gen = 1'b0;
    rfo_select_addr = '0;
    rfo_select_rid = '0;
    rfo_select_ro = 1'b0;
    rfo_select_ido = 1'b0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (rfo_select[i]) begin
        rfo_select_entry = rfo_select_entry | 5'(i);
        rfo_select_gen = rfo_select_gen | generation[i];
        rfo_select_addr = rfo_select_addr | entry_addr[i];
        rfo_select_rid = rfo_select_rid | entry_rid[i];
        rfo_select_ro = rfo_select_ro | entry_ro[i];
        rfo_select_ido = rfo_select_ido | entry_ido[i];
      end
    end
  end

  // RFO OUTPUT
  assign rfo_load = !rfo_valid || rfo_ready;

  pwo_clock_gate u_rfo_gate (
    .clk         (clk),
    .enable      (rfo_load),
    .test_enable (scan_en),
    .gated_clk   (rfo_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rfo_valid <= 1'b0;
    end else if (rfo_load) begin
      rfo_valid <= (rfo_candidates & ~rfo_cancel) != '0;
    end
  end

  always_ff @(posedge rfo_clock) begin
    rfo_onehot <= rfo_select;
    rfo_entry <= rfo_select_entry;
    rfo_gen <= rfo_select_gen;
    rfo_addr <= rfo_select_addr;
    rfo_rid <= rfo_select_rid;
    rfo_ro <= rfo_select_ro;
    rfo_ido <= rfo_select_ido;
  end

  // GRANT CHECK
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      take_onehot[i] = gnt_valid && gnt_entry == 5'(i) && waiting[i] && generation[i] == gnt_gen;
    end
  end

  assign grant_dropped = gnt_valid && take_onehot == '0;

  // RFO TIMEOUT
  // Expiry only sets sts_timeout. A grant taken in the expiry cycle restarts the timer instead.
  assign expire = cfg_timeout != '0 && waiting != '0 && take_onehot == '0 && timer >= cfg_timeout;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
    end else if (waiting == '0 || take_onehot != '0 || expire) begin
      timer <= '0;
    end else begin
      timer <= timer + 16'd1;
    end
  end

  // ENTRY STATE
  // The generation bit toggles at every allocation and when a yield gives up the line, so a grant that
  // belongs to an earlier request of the entry can never match.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      pending <= '0;
      waiting <= '0;
      owned <= '0;
      generation <= '0;
    end else begin
      allocated <= (allocated | alloc_onehot) & ~entry_free;
      pending <= (pending & ~sent_onehot & ~rfo_cancel) | alloc_onehot | rfo_start;
      waiting <= (waiting & ~take_onehot) | sent_onehot;
      owned <= (owned | take_onehot) & ~entry_free & ~yield_taken;
      generation <= generation ^ alloc_onehot ^ yield_taken;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_timeout <= 1'b0;
      sts_drop_count <= '0;
    end else begin
      sts_timeout <= (sts_timeout && !cfg_clear_timeout) || expire;
      if (cfg_clear_drops) begin
        sts_drop_count <= {7'd0, grant_dropped};
      end else if (grant_dropped && sts_drop_count != 8'hff) begin
        sts_drop_count <= sts_drop_count + 8'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // INVARIANTS
  // Checks start in the first reset of at least 8 edges. rst_n comes from the top's reset delay flops, which
  // have no reset, so after power-up it can pulse low for up to four edges while the top's logic still holds
  // its random state.
  logic [3:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (take_onehot & ~allocated) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (alloc_onehot & allocated) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (entry_free & ~allocated) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (entry_free & (pending | waiting)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (rfo_cancel & ~rfo_candidates) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(rfo_load && (rfo_select & rfo_cancel) != '0 && (rfo_candidates & ~rfo_cancel) != '0));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    (rfo_start & (~allocated | (pending & ~rfo_cancel) | waiting | owned)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (yield_taken & ~owned) == '0);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !rfo_ready || rfo_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !alloc_valid || alloc_ready);

  offered_rfo_pending : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !rfo_valid || (rfo_onehot != '0 && (rfo_onehot & ~pending) == '0));
`endif

endmodule
