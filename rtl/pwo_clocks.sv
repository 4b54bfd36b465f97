// Clock roots, the cfg_clk divider and the reset synchronisers.
module pwo_clocks (
  input  logic       fclk,
  input  logic [3:0] pclk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       fclk_rst_n,
  input  logic [3:0] pclk_rst_n,
  input  logic       cfg_rst_n,
  output logic       fclk_root,
  output logic [3:0] pclk_root,
  output logic       cfg_clk,
  output logic       axil_phase,
  output logic       fclk_rst_sync_n,
  output logic       cfg_rst_sync_n,
  output logic [3:0] pclk_rst_sync_n,
  output logic [3:0] pclk_fifo_rst_sync_n
);

  logic divide_q;
  logic [3:0] port_rst_n;

  // SCAN CLOCK MUXES
  pwo_clock_mux u_fclk_mux (
    .clk0    (fclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (fclk_root)
  );

  for (genvar port = 0; port < 4; port++) begin : g_pclk
    pwo_clock_mux u_pclk_mux (
      .clk0    (pclk[port]),
      .clk1    (scan_clk),
      .select  (scan_mode),
      .clk_out (pclk_root[port])
    );
  end

  // DIVIDER
  always_ff @(posedge fclk_root) begin
    if (!fclk_rst_sync_n) begin
      divide_q <= 1'b0;
    end else begin
      divide_q <= !divide_q;
    end
  end

  // cfg_clk is generated at u_cfg_clk_mux, after the divider register.
  pwo_clock_mux u_cfg_clk_mux (
    .clk0    (divide_q),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (cfg_clk)
  );

  // Taken from the divider register itself, which is clocked well ahead of the cfg_clk leaves.
  assign axil_phase = !divide_q;

  // RESET SYNCHRONISERS
  pwo_reset_sync u_fclk_rst_sync (
    .clk        (fclk_root),
    .rst_n      (fclk_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fclk_rst_sync_n)
  );

  pwo_reset_sync u_cfg_rst_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  for (genvar port = 0; port < 4; port++) begin : g_port_rst
    assign port_rst_n[port] = pclk_rst_n[port] & fclk_rst_n;

    pwo_reset_sync u_pclk_rst_sync (
      .clk        (pclk_root[port]),
      .rst_n      (port_rst_n[port]),
      .scan_mode  (scan_mode),
      .rst_sync_n (pclk_rst_sync_n[port])
    );

    pwo_reset_sync u_pclk_fifo_rst_sync (
      .clk        (pclk_root[port]),
      .rst_n      (fclk_rst_n),
      .scan_mode  (scan_mode),
      .rst_sync_n (pclk_fifo_rst_sync_n[port])
    );
  end

endmodule
