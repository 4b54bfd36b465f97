// Line-write data mux onto the macros' write port.
module pwo_line_mux (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [3:0]        grant,
  input  logic [3:0][511:0] line_data,
  input  logic [3:0][63:0]  line_be,
  output logic [511:0]      write_data,
  output logic [63:0]       write_be
);

  logic [3:0] select_q;    // copy of line_accept for the mux alone

  // SELECT
  // The select is a register of its own, so the 576-bit fanout stays off line_accept, which the partitions
  // need early in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_q <= '0;
    end else begin
      select_q <= grant;
    end
  end

  // MUX
  always_comb begin
    write_data = '0;
    write_be = '0;
    for (int port = 0; port < 4; port++) begin
      write_data |= line_data[port] & {512{select_q[port]}};
      write_be |= line_be[port] & {64{select_q[port]}};
    end
  end

endmodule
