// Line-write arbiter from the four ports onto the macros' write port.
module pwo_line_write (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        line_valid,
  input  logic [3:0][4:0]   line_entry,
  input  logic [3:0]        line_release,
  input  logic [3:0][511:0] line_data,
  input  logic [3:0][63:0]  line_be,
  input  logic              queue_room,
  output logic [3:0]        line_accept,
  output logic              write_enable,
  output logic [6:0]        write_address,
  output logic [511:0]      write_data,
  output logic [63:0]       write_be,
  output logic              release_push,
  output logic [6:0]        release_address
);

  logic [3:0] request;
  logic [3:0] grant;
  logic [1:0] grant_port;
  logic [1:0] last_port_q;

  // ARBITER
  // line_accept is the previous cycle's grant. That port still shows the line just written, so it is skipped.
  assign request = line_valid & ~line_accept & {4{queue_room}};

  always_comb begin
    grant = '0;
    for (int step = 1; step <= 4; step++) begin
      if (grant == '0 && request[2'(last_port_q + 2'(step))]) begin
        grant[2'(last_port_q + 2'(step))] = 1'b1;
      end
    end
  end

  always_comb begin
    grant_port = '0;
    for (int port = 0; port < 4; port++) begin
      if (grant[port]) begin
        grant_port = 2'(port);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_accept <= '0;
      last_port_q <= '0;
    end else begin
      line_accept <= grant;
      if (grant != '0) begin
        last_port_q <= grant_port;
      end
    end
  end

  // WRITE MUX
  always_comb begin
    write_data = '0;
    write_be = '0;
    for (int port = 0; port < 4; port++) begin
      write_data |= line_data[port] & {512{grant[port]}};
      write_be |= line_be[port] & {64{grant[port]}};
    end
  end

  assign write_enable = grant != '0;
  assign write_address = {grant_port, line_entry[grant_port]};

  // EARLY RELEASE
  assign release_push = (grant & line_release) != '0;
  assign release_address = write_address;

endmodule
