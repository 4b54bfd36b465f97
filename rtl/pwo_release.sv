// Release arbiter, release queue, macro read and fabric write channel.
module pwo_release (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic [3:0]      rel_valid,
  input  logic [3:0][4:0] rel_entry,
  input  logic [3:0]      rel_yield,
  output logic [3:0]      rel_grant,
  output logic [3:0]      rel_free,
  output logic [3:0][4:0] rel_free_entry,
  input  logic            line_push,
  input  logic [6:0]      line_address,
  input  logic            write_enable,     // macro writes, checked against the queue only
  input  logic [6:0]      write_address,
  input  logic            meta_write_enable,
  input  logic [6:0]      meta_write_address,
  output logic            queue_room,
  output logic            line_room,        // room for a line grant's push one cycle later
  output logic            read_enable,
  output logic [6:0]      read_address,
  input  logic [511:0]    read_data,
  input  logic [63:0]     read_be,
  input  logic [63:0]     read_meta,
  output logic            fab_wr_valid,
  input  logic            fab_wr_ready,
  output logic [51:6]     fab_wr_addr,
  output logic [511:0]    fab_wr_data,
  output logic [63:0]     fab_wr_be,
  output logic [15:0]     fab_wr_rid,
  output logic            fab_wr_ro,
  output logic            fab_wr_ido
);

  typedef struct packed {
    logic [63:0]  meta;
    logic [63:0]  be;
    logic [511:0] data;
  } line_t;

  logic [3:0] request;
  logic [3:0] grant;
  logic [1:0] grant_port;
  logic [4:0] grant_entry;
  logic       grant_yield;
  logic [3:0][3:0] ahead_q;    // ports served before each port
  logic       arbiter_push;
  logic [6:0] arbiter_address;

  logic [6:0] queue_address [8];
  logic [7:0] queue_yield;
  logic [7:0] queue_write;
  logic [7:0] queue_clk;
  logic [2:0] write_pointer_q;
  logic [2:0] read_pointer_q;
  logic [3:0] count_q;
  logic [3:0] count_next;
  logic       first_push;
  logic [6:0] first_address;
  logic       first_yield;
  logic       second_push;
  logic [2:0] second_pointer;
  logic       pop;
  logic [6:0] head;
  logic       head_yield;

  logic       in_flight_q;
  logic       in_flight_yield_q;
  line_t      read_line;
  line_t      skid [2];
  logic [1:0] skid_clk;
  logic [1:0] skid_count_q;
  logic       skid_write_pointer_q;
  logic       skid_read_pointer_q;
  logic       skid_empty;
  logic       take_skid;
  logic       to_skid;
  logic       load_enable;
  logic       output_clk;
  line_t      output_q;

  // RELEASE ARBITER
  // rel_grant is the previous cycle's grant. That port still shows the entry just granted, so it is skipped.
  assign request = rel_valid & ~rel_grant & {4{queue_room}};

  for (genvar port = 0; port < 4; port++) begin : g_grant
    assign grant[port] = request[port] && (request & ahead_q[port]) == '0;
  end

  assign grant_port = {grant[3] || grant[2], grant[3] || grant[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_grant <= '0;
      for (int port = 0; port < 4; port++) begin
        ahead_q[port] <= 4'((1 << port) - 1);
      end
    end else begin
      rel_grant <= grant;
      if (grant != '0) begin
        for (int port = 0; port < 4; port++) begin
          for (int other = 0; other < 4; other++) begin
            // A size cast keeps the sign of the int, so the positions are compared unsigned to keep the
            // order round robin.
            ahead_q[port][other] <= $unsigned(2'(other - int'(grant_port) - 1)) < $unsigned(2'(port - int'(grant_port) - 1));
          end
        end
      end
    end
  end

  always_comb begin
    grant_entry = '0;
    for (int port = 0; port < 4; port++) begin
      grant_entry |= rel_entry[port] & {5{grant[port]}};
    end
  end

  assign grant_yield = (rel_yield & grant) != '0;

  assign arbiter_push = grant != '0;
  assign arbiter_address = {grant_port, grant_entry};

  // RELEASE QUEUE
  // A granted request goes in ahead of an early release in the same cycle, which keeps a port's commit order.
  assign first_push = arbiter_push || line_push;
  assign first_address = arbiter_push ? arbiter_address : line_address;
  assign first_yield = arbiter_push && grant_yield;
  assign second_push = arbiter_push && line_push;
  assign second_pointer = write_pointer_q + 3'd1;

  for (genvar slot = 0; slot < 8; slot++) begin : g_queue
    assign queue_write[slot] = (first_push && write_pointer_q == 3'(slot)) || (second_push && second_pointer == 3'(slot));

    pwo_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_write[slot]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[slot])
    );

    logic [6:0] address_q;
    logic       yield_q;

    always_ff @(posedge queue_clk[slot]) begin
      if (write_pointer_q == 3'(slot)) begin
        address_q <= first_address;
        yield_q <= first_yield;
      end else begin
        address_q <= line_address;
        yield_q <= 1'b0;
      end
    end

    assign queue_address[slot] = address_q;
    assign queue_yield[slot] = yield_q;
  end

  assign head = queue_address[read_pointer_q];
  assign head_yield = queue_yield[read_pointer_q];
  assign pop = count_q != '0 && 3'(skid_count_q) + 3'(in_flight_q) < 3'd2;
  assign count_next = count_q + 4'(first_push) + 4'(second_push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
      queue_room <= 1'b1;
      line_room <= 1'b1;
    end else begin
      write_pointer_q <= write_pointer_q + 3'(first_push) + 3'(second_push);
      read_pointer_q <= read_pointer_q + 3'(pop);
      count_q <= count_next;
      // Release grants stop one line below the line writes. With fab_wr_ready high the queue then never holds
      // more than four lines, so release grants alone can never hold line_room low.
      queue_room <= count_next <= 4'd3;
      line_room <= count_next <= 4'd4;
    end
  end

  // MACRO READ
  // A yield returns ownership with every byte enable clear. The entry's line stays in the macros for its
  // later write, so the enables are cleared here and not in u_meta_be.
  assign read_enable = pop;
  assign read_address = head;
  assign read_line = '{meta: read_meta, be: read_be & {64{!in_flight_yield_q}}, data: read_data};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight_q <= 1'b0;
      rel_free <= '0;
    end else begin
      in_flight_q <= pop;
      for (int port = 0; port < 4; port++) begin
        rel_free[port] <= pop && head[6:5] == 2'(port);
      end
    end
  end

  always_ff @(posedge clk) begin
    in_flight_yield_q <= head_yield;
    for (int port = 0; port < 4; port++) begin
      rel_free_entry[port] <= head[4:0];
    end
  end

  // SKID ENTRIES
  // A line in flight always has a free skid entry, so it is written there whether or not the output register takes it.
  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    pwo_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (in_flight_q && skid_write_pointer_q == 1'(slot)),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[slot])
    );

    line_t entry_q;

    always_ff @(posedge skid_clk[slot]) begin
      entry_q <= read_line;
    end

    assign skid[slot] = entry_q;
  end

  assign skid_empty = skid_count_q == '0;
  assign take_skid = load_enable && !skid_empty;
  assign to_skid = in_flight_q && !(load_enable && skid_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count_q <= '0;
      skid_write_pointer_q <= 1'b0;
      skid_read_pointer_q <= 1'b0;
    end else begin
      skid_count_q <= skid_count_q + 2'(to_skid) - 2'(take_skid);
      skid_write_pointer_q <= skid_write_pointer_q ^ to_skid;
      skid_read_pointer_q <= skid_read_pointer_q ^ take_skid;
    end
  end

  // OUTPUT REGISTER
  // fab_wr_ready reaches the clock gate with no other logic, because it arrives late in the cycle.
  assign load_enable = !fab_wr_valid || fab_wr_ready;

  pwo_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_empty) begin
      output_q <= read_line;
    end else begin
      output_q <= skid[skid_read_pointer_q];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_wr_valid <= 1'b0;
    end else if (load_enable) begin
      fab_wr_valid <= !skid_empty || in_flight_q;
    end
  end

  assign fab_wr_addr = output_q.meta[63:18];
  assign fab_wr_rid = output_q.meta[17:2];
  assign fab_wr_ro = output_q.meta[1];
  assign fab_wr_ido = output_q.meta[0];
  assign fab_wr_data = output_q.data;
  assign fab_wr_be = output_q.be;

`ifndef SYNTHESIS
  // INVARIANTS
  // Checks start in the first reset of at least 8 edges. rst_n comes from the reset delay flops, which have no
  // reset, so after power-up it can pulse low for up to four edges while the partitions still hold their random
  // state.
  logic [3:0] reset_edges = '0;
  logic       reset_seen = 1'b0;
  logic [7:0] queued;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      // The distance is taken at three bits, so it wraps with the pointers.
      queued[slot] = 4'(3'(3'(slot) - read_pointer_q)) < count_q;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_check
    no_double_release : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(queued[slot] && ((arbiter_push && queue_address[slot] == arbiter_address) || (line_push && queue_address[slot] == line_address))));
  end

  // A queued entry's words must be read before they are written again. The early release pushes in its own
  // write cycle, which is not yet counted as queued.
  for (genvar slot = 0; slot < 8; slot++) begin : g_read_first
    write_after_read : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      !(queued[slot] && ((write_enable && write_address == queue_address[slot])
                         || (meta_write_enable && meta_write_address == queue_address[slot]))));
  end

  no_same_line_twice : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(second_push && arbiter_address == line_address));

  queue_bounded : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    count_q + 4'(first_push) + 4'(second_push) <= 4'd8);

  skid_bounded : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
    !(to_skid && skid_count_q == 2'd2));
`endif

endmodule
