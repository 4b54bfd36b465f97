`timescale 1ps/1ps
module reset_x_tb;

  // CLOCKS
  reg fclk = 0;
  reg [3:0] pclk = 0;
  always #444.5 fclk = ~fclk;
  always #500 pclk[0] = ~pclk[0];
  initial #130 forever #500 pclk[1] = ~pclk[1];
  initial #260 forever #500 pclk[2] = ~pclk[2];
  initial #390 forever #500 pclk[3] = ~pclk[3];

  // INPUTS
  reg fclk_rst_n = 0;
  reg cfg_rst_n = 0;
  reg [3:0] pclk_rst_n = 0;
  reg inputs_low = 0;

  // CONTROL OUTPUTS
  wire [3:0] port_ready;
  wire fab_req_valid;
  wire fab_wr_valid;
  wire axil_awready;
  wire axil_wready;
  wire axil_arready;
  wire axil_bvalid;
  wire axil_rvalid;
  wire axil_phase;
  wire [35:0] scan_out;

  honiara_pwo dut (
    .fclk(fclk), .pclk0(pclk[0]), .pclk1(pclk[1]), .pclk2(pclk[2]), .pclk3(pclk[3]), .scan_clk(1'b0),
    .fclk_rst_n(fclk_rst_n), .cfg_rst_n(cfg_rst_n),
    .pclk0_rst_n(pclk_rst_n[0]), .pclk1_rst_n(pclk_rst_n[1]), .pclk2_rst_n(pclk_rst_n[2]),
    .pclk3_rst_n(pclk_rst_n[3]),
    .port0_valid(inputs_low), .port0_ready(port_ready[0]), .port0_sop(inputs_low), .port0_data(128'b0),
    .port0_addr(50'b0), .port0_len(10'b0), .port0_first_be(4'b0), .port0_last_be(4'b0), .port0_rid(16'b0),
    .port0_ro(1'b0), .port0_ido(1'b0),
    .port1_valid(inputs_low), .port1_ready(port_ready[1]), .port1_sop(inputs_low), .port1_data(128'b0),
    .port1_addr(50'b0), .port1_len(10'b0), .port1_first_be(4'b0), .port1_last_be(4'b0), .port1_rid(16'b0),
    .port1_ro(1'b0), .port1_ido(1'b0),
    .port2_valid(inputs_low), .port2_ready(port_ready[2]), .port2_sop(inputs_low), .port2_data(128'b0),
    .port2_addr(50'b0), .port2_len(10'b0), .port2_first_be(4'b0), .port2_last_be(4'b0), .port2_rid(16'b0),
    .port2_ro(1'b0), .port2_ido(1'b0),
    .port3_valid(inputs_low), .port3_ready(port_ready[3]), .port3_sop(inputs_low), .port3_data(128'b0),
    .port3_addr(50'b0), .port3_len(10'b0), .port3_first_be(4'b0), .port3_last_be(4'b0), .port3_rid(16'b0),
    .port3_ro(1'b0), .port3_ido(1'b0),
    .fab_req_valid(fab_req_valid), .fab_req_ready(1'b1), .fab_req_addr(), .fab_req_tag(),
    .fab_gnt_valid(1'b0), .fab_gnt_tag(8'b0),
    .fab_wr_valid(fab_wr_valid), .fab_wr_ready(1'b1), .fab_wr_addr(), .fab_wr_data(), .fab_wr_be(),
    .fab_wr_rid(), .fab_wr_ro(), .fab_wr_ido(),
    .axil_awvalid(1'b0), .axil_awready(axil_awready), .axil_awaddr(12'b0),
    .axil_wvalid(1'b0), .axil_wready(axil_wready), .axil_wdata(32'b0), .axil_wstrb(4'b0),
    .axil_bvalid(axil_bvalid), .axil_bready(1'b1), .axil_bresp(),
    .axil_arvalid(1'b0), .axil_arready(axil_arready), .axil_araddr(12'b0),
    .axil_rvalid(axil_rvalid), .axil_rready(1'b1), .axil_rdata(), .axil_rresp(),
    .axil_phase(axil_phase),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(36'b0), .scan_out(scan_out)
  );

  // CHECKER
  // Every control output is sampled each 100 ps once the first reset has
  // been released, through every later reset and its recovery.
  localparam OUTPUTS = 13;
  wire [OUTPUTS-1:0] controls = {port_ready, fab_req_valid, fab_wr_valid, axil_awready, axil_wready, axil_arready,
                                 axil_bvalid, axil_rvalid, axil_phase, ^scan_out};
  reg [8*16-1:0] names [0:OUTPUTS-1];
  reg checking = 0;
  reg [8*24-1:0] phase = "power-up";
  integer samples = 0;
  integer unknown [0:OUTPUTS-1];
  integer i;

  initial begin
    names[12] = "port3_ready";
    names[11] = "port2_ready";
    names[10] = "port1_ready";
    names[9] = "port0_ready";
    names[8] = "fab_req_valid";
    names[7] = "fab_wr_valid";
    names[6] = "axil_awready";
    names[5] = "axil_wready";
    names[4] = "axil_arready";
    names[3] = "axil_bvalid";
    names[2] = "axil_rvalid";
    names[1] = "axil_phase";
    names[0] = "scan_out";
    for (i = 0; i < OUTPUTS; i = i + 1)
      unknown[i] = 0;
  end

  always #100 if (checking) begin
    samples = samples + 1;
    for (i = 0; i < OUTPUTS; i = i + 1)
      if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
        if (unknown[i] == 0)
          $display("X %0s at %0t ps during %0s", names[i], $time, phase);
        unknown[i] = unknown[i] + 1;
      end
  end

  // SEQUENCE
  // Each reset is held for its specified minimum: 16 fclk for the fabric,
  // 4 cfg_clk (8 fclk) for configuration and 4 pclk for a port. At power-up
  // cfg_clk is stopped until the fabric reset ends, so the other resets are
  // released 24 fclk after it, as the integration notes require.
  task wait_fclk(input integer cycles);
    repeat (cycles) @(posedge fclk);
  endtask

  integer port;
  initial begin
    wait_fclk(16);
    #1 fclk_rst_n = 1;
    wait_fclk(24);
    #1 cfg_rst_n = 1;
    pclk_rst_n = 4'hf;
    checking = 1;
    wait_fclk(40);

    for (port = 0; port < 4; port = port + 1) begin
      phase = "port reset";
      @(posedge pclk[port]);
      #1 pclk_rst_n[port] = 0;
      repeat (4) @(posedge pclk[port]);
      #1 pclk_rst_n[port] = 1;
      wait_fclk(40);
    end

    phase = "fabric reset";
    #1 fclk_rst_n = 0;
    wait_fclk(16);
    #1 fclk_rst_n = 1;
    wait_fclk(40);

    phase = "configuration reset";
    #1 cfg_rst_n = 0;
    wait_fclk(8);
    #1 cfg_rst_n = 1;
    wait_fclk(40);

    phase = "every reset";
    #1 fclk_rst_n = 0;
    cfg_rst_n = 0;
    pclk_rst_n = 0;
    wait_fclk(16);
    #1 fclk_rst_n = 1;
    cfg_rst_n = 1;
    pclk_rst_n = 4'hf;
    wait_fclk(40);

    checking = 0;
    for (i = OUTPUTS - 1; i >= 0; i = i - 1)
      if (unknown[i] == 0)
        $display("PASS %0s known in %0d samples", names[i], samples);
      else
        $display("FAIL %0s unknown in %0d of %0d samples", names[i], unknown[i], samples);
    $display("DONE %0d samples", samples);
    $finish;
  end

endmodule
