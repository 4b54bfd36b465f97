// Dependency matrix, commit state, early release flag and release requests.
module pwo_commit_tracker #(
  parameter int QUEUE_DEPTH = 32
) (
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // ALLOCATION
  input  logic                                    alloc_valid,
  input  logic [4:0]                              alloc_entry,
  input  logic [51:6]                             alloc_addr,
  input  logic [15:0]                             alloc_rid,
  input  logic                                    alloc_ro,
  input  logic                                    alloc_ido,
  input  logic                                    cfg_strict_ro,
  input  logic                                    cfg_strict_ido,

  // QUEUE STATE
  input  logic [QUEUE_DEPTH-1:0]                  allocated,
  input  logic [QUEUE_DEPTH-1:0]                  owned,
  input  logic [QUEUE_DEPTH-1:0][51:6]            entry_addr,
  input  logic [QUEUE_DEPTH-1:0][15:0]            entry_rid,
  input  logic [QUEUE_DEPTH-1:0][QUEUE_DEPTH-1:0] older,

  // LINE BUS
  input  logic                                    offer_load,
  input  logic [4:0]                              offer_entry,
  input  logic                                    line_accept,
  input  logic [4:0]                              line_entry,
  output logic                                    line_release,

  // RELEASE
  output logic                                    rel_valid,
  output logic [4:0]                              rel_entry,
  input  logic                                    rel_grant,
  input  logic                                    rel_free,
  input  logic [4:0]                              rel_free_entry
);

  logic                   new_valid;
  logic [4:0]             new_entry;
  logic [51:6]            new_addr;
  logic [15:0]            new_rid;
  logic                   new_ro;
  logic                   new_ido;
  logic                   new_clock;

  logic [QUEUE_DEPTH-1:0] written;
  logic [QUEUE_DEPTH-1:0] committed;
  logic [QUEUE_DEPTH-1:0] dep [QUEUE_DEPTH];   // [i][j]: entry i waits for the commit of entry j
  logic [QUEUE_DEPTH-1:0] new_row;
  logic [QUEUE_DEPTH-1:0] new_onehot;

  logic [QUEUE_DEPTH-1:0] line_onehot;
  logic [QUEUE_DEPTH-1:0] accept_onehot;
  logic [QUEUE_DEPTH-1:0] rel_onehot;
  logic [QUEUE_DEPTH-1:0] commit_onehot;
  logic                   commit_any;
  logic [QUEUE_DEPTH-1:0] free_onehot;

  logic [QUEUE_DEPTH-1:0] unblocked;
  logic [QUEUE_DEPTH-1:0] early;
  logic [QUEUE_DEPTH-1:0] ready;
  logic [QUEUE_DEPTH-1:0] rel_select;
  logic [4:0]             rel_select_entry;
  logic                   rel_load;
  logic                   rel_clock;

  // NEW ENTRY STAGE
  // The dependency row of an entry is written one cycle after its allocation, from registered fields.
  // The entry cannot be owned before then, so the stale row is never used.
  pwo_clock_gate u_new_gate (
    .clk         (clk),
    .enable      (alloc_valid),
    .test_enable (scan_en),
    .gated_clk   (new_clock)
  );

  always_ff @(posedge new_clock) begin
    new_entry <= alloc_entry;
    new_addr <= alloc_addr;
    new_rid <= alloc_rid;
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

  // COMMITS
  // An early release commits at the line accept, a release request at its grant. Both can fall in one cycle.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      line_onehot[i] = line_entry == 5'(i);
      new_onehot[i] = new_valid && new_entry == 5'(i);
      free_onehot[i] = rel_free && rel_free_entry == 5'(i);
    end
  end

  assign accept_onehot = line_accept ? line_onehot : '0;
  assign commit_onehot = (rel_grant ? rel_onehot : '0) | (line_release ? accept_onehot : '0);
  assign commit_any = rel_grant || (line_accept && line_release);

  // DEPENDENCY MATRIX
  always_comb begin
    for (int j = 0; j < QUEUE_DEPTH; j++) begin
      new_row[j] = allocated[j] && !committed[j] && !commit_onehot[j]
                   && (entry_addr[j] == new_addr || (!new_ro && (!new_ido || entry_rid[j] == new_rid)));
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_dep
    logic                   row_clock;
    logic [QUEUE_DEPTH-1:0] row;

    pwo_clock_gate u_gate (
      .clk         (clk),
      .enable      (new_onehot[i] || commit_any),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row <= (new_onehot[i] ? new_row : row & ~commit_onehot) & ~(QUEUE_DEPTH'(1) << i);
    end

    assign dep[i] = row;
  end

  // COMMIT EVALUATION
  // Commits of this cycle are masked in directly, so an entry that waited only for them can be selected now
  // and is presented in the next cycle. The entry on rel_* is left out: it is either committed now or held.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      unblocked[i] = (dep[i] & ~commit_onehot) == '0;
    end
  end

  assign early = owned & ~committed & unblocked;
  assign ready = early & written & ~(rel_valid ? rel_onehot : '0);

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
      rel_valid <= ready != '0;
    end
  end

  always_ff @(posedge rel_clock) begin
    rel_entry <= rel_select_entry;
    rel_onehot <= rel_select;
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
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= '0;
      committed <= '0;
    end else begin
      written <= (written | accept_onehot) & ~free_onehot;
      committed <= (committed | commit_onehot) & ~free_onehot;
    end
  end

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) (commit_onehot & (committed | ~owned)) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (free_onehot & ~committed) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (accept_onehot & written) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !rel_grant || rel_valid);

endmodule
