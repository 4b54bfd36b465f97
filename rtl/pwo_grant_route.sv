// Ownership grants from the fabric, routed to their port by tag.
module pwo_grant_route (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            fab_gnt_valid,
  input  logic [7:0]      fab_gnt_tag,
  output logic [3:0]      gnt_valid,
  output logic [3:0][4:0] gnt_entry,
  output logic [3:0]      gnt_gen
);

  logic       valid_q;
  logic [7:0] tag_q;

  // EAST EDGE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= fab_gnt_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= fab_gnt_tag;
  end

  // PORT REGISTERS
  for (genvar port = 0; port < 4; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        gnt_valid[port] <= 1'b0;
      end else begin
        gnt_valid[port] <= valid_q && tag_q[6:5] == 2'(port);
      end
    end

    always_ff @(posedge clk) begin
      gnt_entry[port] <= tag_q[4:0];
      gnt_gen[port] <= tag_q[7];
    end
  end

endmodule
