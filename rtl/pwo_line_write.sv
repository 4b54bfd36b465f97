// Line-write arbiter from the four ports onto the macros' write port.
module pwo_line_write (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        line_valid,
  input  logic [3:0][4:0]   line_entry,
  input  logic [3:0]        line_release,
  input  logic              queue_room,    // room for this grant's push in the next cycle
  output logic [3:0]        line_accept,
  output logic [3:0]        grant,
  output logic              write_enable,
  output logic [6:0]        write_address,
  output logic              release_push,
  output logic [6:0]        release_address
);

  logic [3:0] request;
  logic [1:0] grant_port;
  logic [1:0] accept_port;
  logic [4:0] accept_entry;
  logic [3:0][3:0] ahead_q;    // ports served before each port

  // ARBITER
  // line_accept is the previous cycle's grant. That port still shows the line just written, so it is skipped.
  assign request = line_valid & ~line_accept & {4{queue_room}};

  for (genvar port = 0; port < 4; port++) begin : g_grant
    assign grant[port] = request[port] && (request & ahead_q[port]) == '0;
  end

  assign grant_port = {grant[3] || grant[2], grant[3] || grant[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_accept <= '0;
      for (int port = 0; port < 4; port++) begin
        ahead_q[port] <= 4'((1 << port) - 1);
      end
    end else begin
      line_accept <= grant;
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

  // WRITE ADDRESS
  // The macros are written one cycle after the grant, from the registered grant. The port holds its line and
  // release flag through that cycle, and it commits with the flag that it shows then.
  assign accept_port = {line_accept[3] || line_accept[2], line_accept[3] || line_accept[1]};

  always_comb begin
    accept_entry = '0;
    for (int port = 0; port < 4; port++) begin
      accept_entry |= line_entry[port] & {5{line_accept[port]}};
    end
  end

  assign write_enable = line_accept != '0;
  assign write_address = {accept_port, accept_entry};

  // EARLY RELEASE
  assign release_push = (line_accept & line_release) != '0;
  assign release_address = write_address;

endmodule
