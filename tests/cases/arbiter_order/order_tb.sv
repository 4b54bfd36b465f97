// Round-robin order of the line-write, release and RFO arbiters under continuous requests.
module order_tb;
  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic [3:0]      requesting = '0;
  logic [3:0][3:0] granted;
  int              errors = 0;

  // LINE WRITE
  pwo_line_write u_line_write (
    .clk             (clk),
    .rst_n           (rst_n),
    .line_valid      (requesting),
    .line_entry      ('0),
    .line_release    ('0),
    .queue_room      (1'b1),
    .line_accept     (granted[0]),
    .grant           (),
    .write_enable    (),
    .write_address   (),
    .release_push    (),
    .release_address ()
  );

  // RELEASE
  // The write channel is always ready, so the queue drains one line per cycle and queue_room stays high.
  pwo_release u_release (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .rel_valid          (requesting),
    .rel_entry          ('0),
    .rel_yield          ('0),
    .rel_grant          (granted[1]),
    .rel_free           (),
    .rel_free_entry     (),
    .line_push          (1'b0),
    .line_address       ('0),
    .write_enable       (1'b0),
    .write_address      ('0),
    .meta_write_enable  (1'b0),
    .meta_write_address ('0),
    .queue_room         (),
    .line_room          (),
    .read_enable        (),
    .read_address       (),
    .read_data          ('0),
    .read_be            ('0),
    .read_meta          ('0),
    .fab_wr_valid       (),
    .fab_wr_ready       (1'b1),
    .fab_wr_addr        (),
    .fab_wr_data        (),
    .fab_wr_be          (),
    .fab_wr_rid         (),
    .fab_wr_ro          (),
    .fab_wr_ido         ()
  );

  // RFO
  pwo_rfo_arb u_rfo_arb (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .rfo_valid          (requesting),
    .rfo_entry          ('0),
    .rfo_gen            ('0),
    .rfo_addr           ('0),
    .rfo_rid            ('0),
    .rfo_ro             ('0),
    .rfo_ido            ('0),
    .rfo_ready          (granted[2]),
    .meta_write_enable  (),
    .meta_write_address (),
    .meta_write_data    (),
    .fab_req_valid      (),
    .fab_req_ready      (1'b1),
    .fab_req_addr       (),
    .fab_req_tag        ()
  );

  always #5 clk = !clk;

  string names [3] = '{"pwo_line_write", "pwo_release", "pwo_rfo_arb"};

  // CHECKS
  // Each arbiter's registered grant is sampled at the falling edge. With two ports or more requesting, every edge
  // carries a grant, to the first requesting port after the last one granted, so every port of the set is granted
  // within every run of as many grants as the set has ports.
  task automatic run_set(logic [3:0] set, int grants, bit from_reset);
    int order [3][64];
    int length;
    int size;
    size = $countones(set);
    if (from_reset) begin
      @(negedge clk);
      rst_n = 1'b0;
      requesting = '0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
    end
    @(negedge clk);
    requesting = set;

    // the first edge after the change decides the first grant
    @(negedge clk);
    length = 0;
    repeat (grants) begin
      @(negedge clk);
      for (int a = 0; a < 3; a++) begin
        if (!$onehot(granted[a])) begin
          $display("ERROR %s ports %b: grant %b at an edge with %0d ports requesting", names[a], set, granted[a], size);
          errors++;
          order[a][length] = -1;
        end else begin
          order[a][length] = $clog2(granted[a]);
        end
      end
      length++;
    end

    for (int a = 0; a < 3; a++) begin
      string line;
      line = "";
      for (int i = 0; i < length; i++)
        line = {line, $sformatf(" %0d", order[a][i])};
      $display("%s ports %b%s:%s", names[a], set, from_reset ? " from reset" : "", line);

      // order after each grant
      for (int i = 1; i < length; i++) begin
        int expected;
        expected = -1;
        for (int step = 1; step < 4 && expected < 0 && order[a][i - 1] >= 0; step++)
          if (set[(order[a][i - 1] + step) % 4])
            expected = (order[a][i - 1] + step) % 4;
        if (order[a][i] != expected) begin
          $display("ERROR %s ports %b: grant %0d went to port %0d after port %0d, round robin gives %0d", names[a], set,
                   i, order[a][i], order[a][i - 1], expected);
          errors++;
          break;
        end
      end

      // every port within every window of as many grants as ports
      for (int i = 0; i + size <= length; i++) begin
        logic [3:0] seen;
        seen = '0;
        for (int j = i; j < i + size; j++)
          if (order[a][j] >= 0)
            seen[order[a][j]] = 1'b1;
        if (seen != set) begin
          $display("ERROR %s ports %b: grants %0d to %0d reached only ports %b", names[a], set, i, i + size - 1, seen);
          errors++;
          break;
        end
      end
    end
  endtask

  initial begin
    logic [3:0] sets [5] = '{4'b0111, 4'b1011, 4'b1101, 4'b1110, 4'b1111};

    // each set from reset, then every set after every other without a reset
    foreach (sets[s])
      run_set(sets[s], 16, 1'b1);
    foreach (sets[s])
      foreach (sets[t])
        if (s != t) begin
          run_set(sets[s], 5, 1'b0);
          run_set(sets[t], 12, 1'b0);
        end
    if (errors == 0)
      $display("ORDER PASS");
    else
      $display("ORDER FAIL %0d errors", errors);
    $finish;
  end
endmodule
