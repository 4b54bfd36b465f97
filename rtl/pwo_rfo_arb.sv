// RFO arbiter from the four ports onto the fabric request channel.
module pwo_rfo_arb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [3:0]       rfo_valid,
  input  logic [3:0][4:0]  rfo_entry,
  input  logic [3:0]       rfo_gen,
  input  logic [3:0][51:6] rfo_addr,
  input  logic [3:0][15:0] rfo_rid,
  input  logic [3:0]       rfo_ro,
  input  logic [3:0]       rfo_ido,
  output logic [3:0]       rfo_ready,
  output logic             meta_write_enable,
  output logic [6:0]       meta_write_address,
  output logic [63:0]      meta_write_data,
  output logic             fab_req_valid,
  input  logic             fab_req_ready,
  output logic [51:6]      fab_req_addr,
  output logic [7:0]       fab_req_tag
);

  logic [3:0]  request;
  logic [3:0]  grant;
  logic [1:0]  grant_port;
  logic [4:0]  grant_entry;
  logic        grant_gen;
  logic [3:0][3:0] ahead_q;    // ports served before each port
  logic        push;
  logic [51:6] push_addr;
  logic [7:0]  push_tag;
  logic [15:0] push_rid;
  logic        push_ro;
  logic        push_ido;
  logic        skid_valid_q;
  logic [51:6] skid_addr_q;
  logic [7:0]  skid_tag_q;
  logic        load_enable;
  logic        skid_clk;
  logic        output_clk;

  // ARBITER
  // Grant only while the skid entry is free, so the request always has a place whatever fab_req_ready does.
  assign request = rfo_valid & ~rfo_ready & {4{!skid_valid_q}};

  for (genvar port = 0; port < 4; port++) begin : g_grant
    assign grant[port] = request[port] && (request & ahead_q[port]) == '0;
  end

  assign grant_port = {grant[3] || grant[2], grant[3] || grant[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rfo_ready <= '0;
      for (int port = 0; port < 4; port++) begin
        ahead_q[port] <= 4'((1 << port) - 1);
      end
    end else begin
      rfo_ready <= grant;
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

  // REQUEST MUX
  always_comb begin
    grant_entry = '0;
    grant_gen = 1'b0;
    push_addr = '0;
    push_rid = '0;
    push_ro = 1'b0;
    push_ido = 1'b0;
    for (int port = 0; port < 4; port++) begin
      grant_entry |= rfo_entry[port] & {5{grant[port]}};
      grant_gen |= rfo_gen[port] & grant[port];
      push_addr |= rfo_addr[port] & {46{grant[port]}};
      push_rid |= rfo_rid[port] & {16{grant[port]}};
      push_ro |= rfo_ro[port] & grant[port];
      push_ido |= rfo_ido[port] & grant[port];
    end
  end

  assign push = grant != '0;
  assign push_tag = {grant_gen, grant_port, grant_entry};

  // ENTRY METADATA WRITE
  assign meta_write_enable = push;
  assign meta_write_address = push_tag[6:0];
  assign meta_write_data = {push_addr, push_rid, push_ro, push_ido};

  // SKID ENTRY
  pwo_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_addr_q <= push_addr;
    skid_tag_q <= push_tag;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 1'b0;
    end else begin
      skid_valid_q <= (skid_valid_q || push) && !load_enable;
    end
  end

  // OUTPUT REGISTER
  // fab_req_ready reaches the clock gate with no other logic, because it arrives late in the cycle.
  assign load_enable = !fab_req_valid || fab_req_ready;

  pwo_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid_q) begin
      fab_req_addr <= skid_addr_q;
      fab_req_tag <= skid_tag_q;
    end else begin
      fab_req_addr <= push_addr;
      fab_req_tag <= push_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_req_valid <= 1'b0;
    end else if (load_enable) begin
      fab_req_valid <= skid_valid_q || push;
    end
  end

endmodule
