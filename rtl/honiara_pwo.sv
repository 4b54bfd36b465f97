// Honiara-PWO top: four port partitions, the shared arbiters, ten macros and the configuration port.
module honiara_pwo (
  input  logic          fclk,
  input  logic          pclk0,
  input  logic          pclk1,
  input  logic          pclk2,
  input  logic          pclk3,
  input  logic          scan_clk,

  input  logic          fclk_rst_n,
  input  logic          pclk0_rst_n,
  input  logic          pclk1_rst_n,
  input  logic          pclk2_rst_n,
  input  logic          pclk3_rst_n,
  input  logic          cfg_rst_n,

  input  logic          port0_valid,
  output logic          port0_ready,
  input  logic          port0_sop,
  input  logic [127:0]  port0_data,
  input  logic [51:2]   port0_addr,
  input  logic [9:0]    port0_len,
  input  logic [3:0]    port0_first_be,
  input  logic [3:0]    port0_last_be,
  input  logic [15:0]   port0_rid,
  input  logic          port0_ro,
  input  logic          port0_ido,

  input  logic          port1_valid,
  output logic          port1_ready,
  input  logic          port1_sop,
  input  logic [127:0]  port1_data,
  input  logic [51:2]   port1_addr,
  input  logic [9:0]    port1_len,
  input  logic [3:0]    port1_first_be,
  input  logic [3:0]    port1_last_be,
  input  logic [15:0]   port1_rid,
  input  logic          port1_ro,
  input  logic          port1_ido,

  input  logic          port2_valid,
  output logic          port2_ready,
  input  logic          port2_sop,
  input  logic [127:0]  port2_data,
  input  logic [51:2]   port2_addr,
  input  logic [9:0]    port2_len,
  input  logic [3:0]    port2_first_be,
  input  logic [3:0]    port2_last_be,
  input  logic [15:0]   port2_rid,
  input  logic          port2_ro,
  input  logic          port2_ido,

  input  logic          port3_valid,
  output logic          port3_ready,
  input  logic          port3_sop,
  input  logic [127:0]  port3_data,
  input  logic [51:2]   port3_addr,
  input  logic [9:0]    port3_len,
  input  logic [3:0]    port3_first_be,
  input  logic [3:0]    port3_last_be,
  input  logic [15:0]   port3_rid,
  input  logic          port3_ro,
  input  logic          port3_ido,

  output logic          fab_req_valid,
  input  logic          fab_req_ready,
  output logic [51:6]   fab_req_addr,
  output logic [7:0]    fab_req_tag,

  input  logic          fab_gnt_valid,
  input  logic [7:0]    fab_gnt_tag,

  output logic          fab_wr_valid,
  input  logic          fab_wr_ready,
  output logic [51:6]   fab_wr_addr,
  output logic [511:0]  fab_wr_data,
  output logic [63:0]   fab_wr_be,
  output logic [15:0]   fab_wr_rid,
  output logic          fab_wr_ro,
  output logic          fab_wr_ido,

  input  logic          axil_awvalid,
  output logic          axil_awready,
  input  logic [11:0]   axil_awaddr,
  input  logic          axil_wvalid,
  output logic          axil_wready,
  input  logic [31:0]   axil_wdata,
  input  logic [3:0]    axil_wstrb,
  output logic          axil_bvalid,
  input  logic          axil_bready,
  output logic [1:0]    axil_bresp,
  input  logic          axil_arvalid,
  output logic          axil_arready,
  input  logic [11:0]   axil_araddr,
  output logic          axil_rvalid,
  input  logic          axil_rready,
  output logic [31:0]   axil_rdata,
  output logic [1:0]    axil_rresp,
  output logic          axil_phase,

  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  logic                fclk_root;
  logic [3:0]          pclk_root;
  logic                cfg_clk;
  logic                fclk_rst_sync_n;
  logic [3:0]          port_fclk_rst_n;
  logic                cfg_rst_sync_n;
  logic [3:0]          pclk_rst_sync_n;

  logic [3:0]          line_valid;
  logic [3:0]          line_accept;
  logic [3:0][4:0]     line_entry;
  logic [3:0]          line_release;
  logic [3:0][511:0]   line_data;
  logic [3:0][63:0]    line_be;
  logic [3:0]          rfo_valid;
  logic [3:0]          rfo_ready;
  logic [3:0][4:0]     rfo_entry;
  logic [3:0]          rfo_gen;
  logic [3:0][51:6]    rfo_addr;
  logic [3:0][15:0]    rfo_rid;
  logic [3:0]          rfo_ro;
  logic [3:0]          rfo_ido;
  logic [3:0]          gnt_valid;
  logic [3:0][4:0]     gnt_entry;
  logic [3:0]          gnt_gen;
  logic [3:0]          rel_valid;
  logic [3:0][4:0]     rel_entry;
  logic [3:0]          rel_yield;
  logic [3:0]          rel_grant;
  logic [3:0]          rel_free;
  logic [3:0][4:0]     rel_free_entry;
  logic [3:0]          cfg_enable;
  logic [3:0]          cfg_strict_ro;
  logic [3:0]          cfg_strict_ido;
  logic [3:0][15:0]    cfg_timeout;
  logic [3:0][2:0]     cfg_clear;
  logic [3:0]          sts_timeout;
  logic [3:0]          sts_malformed;
  logic [3:0][7:0]     sts_drop_count;

  logic [3:0]          line_grant;
  logic                write_enable;
  logic [6:0]          write_address;
  logic [511:0]        write_data;
  logic [63:0]         write_be;
  logic                meta_write_enable;
  logic [6:0]          meta_write_address;
  logic [63:0]         meta_write_data;
  logic                line_push;
  logic [6:0]          line_address;
  logic                queue_room;
  logic                line_room;
  logic                read_enable;
  logic [6:0]          read_address;
  logic [511:0]        read_data;
  logic [63:0]         read_be;
  logic [63:0]         read_meta;

  // CLOCKS AND RESETS
  pwo_clocks u_clocks (
    .fclk                 (fclk),
    .pclk                 ({pclk3, pclk2, pclk1, pclk0}),
    .scan_clk             (scan_clk),
    .scan_mode            (scan_mode),
    .fclk_rst_n           (fclk_rst_n),
    .pclk_rst_n           ({pclk3_rst_n, pclk2_rst_n, pclk1_rst_n, pclk0_rst_n}),
    .cfg_rst_n            (cfg_rst_n),
    .fclk_root            (fclk_root),
    .pclk_root            (pclk_root),
    .cfg_clk              (cfg_clk),
    .axil_phase           (axil_phase),
    .fclk_rst_sync_n      (fclk_rst_sync_n),
    .port_fclk_rst_n      (port_fclk_rst_n),
    .cfg_rst_sync_n       (cfg_rst_sync_n),
    .pclk_rst_sync_n      (pclk_rst_sync_n)
  );

  // PORT PARTITIONS
  pwo_port u_port0 (
    .pclk            (pclk_root[0]),
    .pclk_rst_n      (pclk_rst_sync_n[0]),
    .pclk_fifo_rst_n (fclk_rst_sync_n),
    .fclk            (fclk_root),
    .fclk_rst_n      (port_fclk_rst_n[0]),
    .port_valid      (port0_valid),
    .port_ready      (port0_ready),
    .port_sop        (port0_sop),
    .port_data       (port0_data),
    .port_addr       (port0_addr),
    .port_len        (port0_len),
    .port_first_be   (port0_first_be),
    .port_last_be    (port0_last_be),
    .port_rid        (port0_rid),
    .port_ro         (port0_ro),
    .port_ido        (port0_ido),
    .line_valid      (line_valid[0]),
    .line_accept     (line_accept[0]),
    .line_entry      (line_entry[0]),
    .line_release    (line_release[0]),
    .line_data       (line_data[0]),
    .line_be         (line_be[0]),
    .rfo_valid       (rfo_valid[0]),
    .rfo_ready       (rfo_ready[0]),
    .rfo_entry       (rfo_entry[0]),
    .rfo_gen         (rfo_gen[0]),
    .rfo_addr        (rfo_addr[0]),
    .rfo_rid         (rfo_rid[0]),
    .rfo_ro          (rfo_ro[0]),
    .rfo_ido         (rfo_ido[0]),
    .gnt_valid       (gnt_valid[0]),
    .gnt_entry       (gnt_entry[0]),
    .gnt_gen         (gnt_gen[0]),
    .rel_valid       (rel_valid[0]),
    .rel_entry       (rel_entry[0]),
    .rel_yield       (rel_yield[0]),
    .rel_grant       (rel_grant[0]),
    .rel_free        (rel_free[0]),
    .rel_free_entry  (rel_free_entry[0]),
    .cfg_enable      (cfg_enable[0]),
    .cfg_strict_ro   (cfg_strict_ro[0]),
    .cfg_strict_ido  (cfg_strict_ido[0]),
    .cfg_timeout     (cfg_timeout[0]),
    .cfg_clear       (cfg_clear[0]),
    .sts_timeout     (sts_timeout[0]),
    .sts_malformed   (sts_malformed[0]),
    .sts_drop_count  (sts_drop_count[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        ()
  );

  pwo_port u_port1 (
    .pclk            (pclk_root[1]),
    .pclk_rst_n      (pclk_rst_sync_n[1]),
    .pclk_fifo_rst_n (fclk_rst_sync_n),
    .fclk            (fclk_root),
    .fclk_rst_n      (port_fclk_rst_n[1]),
    .port_valid      (port1_valid),
    .port_ready      (port1_ready),
    .port_sop        (port1_sop),
    .port_data       (port1_data),
    .port_addr       (port1_addr),
    .port_len        (port1_len),
    .port_first_be   (port1_first_be),
    .port_last_be    (port1_last_be),
    .port_rid        (port1_rid),
    .port_ro         (port1_ro),
    .port_ido        (port1_ido),
    .line_valid      (line_valid[1]),
    .line_accept     (line_accept[1]),
    .line_entry      (line_entry[1]),
    .line_release    (line_release[1]),
    .line_data       (line_data[1]),
    .line_be         (line_be[1]),
    .rfo_valid       (rfo_valid[1]),
    .rfo_ready       (rfo_ready[1]),
    .rfo_entry       (rfo_entry[1]),
    .rfo_gen         (rfo_gen[1]),
    .rfo_addr        (rfo_addr[1]),
    .rfo_rid         (rfo_rid[1]),
    .rfo_ro          (rfo_ro[1]),
    .rfo_ido         (rfo_ido[1]),
    .gnt_valid       (gnt_valid[1]),
    .gnt_entry       (gnt_entry[1]),
    .gnt_gen         (gnt_gen[1]),
    .rel_valid       (rel_valid[1]),
    .rel_entry       (rel_entry[1]),
    .rel_yield       (rel_yield[1]),
    .rel_grant       (rel_grant[1]),
    .rel_free        (rel_free[1]),
    .rel_free_entry  (rel_free_entry[1]),
    .cfg_enable      (cfg_enable[1]),
    .cfg_strict_ro   (cfg_strict_ro[1]),
    .cfg_strict_ido  (cfg_strict_ido[1]),
    .cfg_timeout     (cfg_timeout[1]),
    .cfg_clear       (cfg_clear[1]),
    .sts_timeout     (sts_timeout[1]),
    .sts_malformed   (sts_malformed[1]),
    .sts_drop_count  (sts_drop_count[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        ()
  );

  pwo_port u_port2 (
    .pclk            (pclk_root[2]),
    .pclk_rst_n      (pclk_rst_sync_n[2]),
    .pclk_fifo_rst_n (fclk_rst_sync_n),
    .fclk            (fclk_root),
    .fclk_rst_n      (port_fclk_rst_n[2]),
    .port_valid      (port2_valid),
    .port_ready      (port2_ready),
    .port_sop        (port2_sop),
    .port_data       (port2_data),
    .port_addr       (port2_addr),
    .port_len        (port2_len),
    .port_first_be   (port2_first_be),
    .port_last_be    (port2_last_be),
    .port_rid        (port2_rid),
    .port_ro         (port2_ro),
    .port_ido        (port2_ido),
    .line_valid      (line_valid[2]),
    .line_accept     (line_accept[2]),
    .line_entry      (line_entry[2]),
    .line_release    (line_release[2]),
    .line_data       (line_data[2]),
    .line_be         (line_be[2]),
    .rfo_valid       (rfo_valid[2]),
    .rfo_ready       (rfo_ready[2]),
    .rfo_entry       (rfo_entry[2]),
    .rfo_gen         (rfo_gen[2]),
    .rfo_addr        (rfo_addr[2]),
    .rfo_rid         (rfo_rid[2]),
    .rfo_ro          (rfo_ro[2]),
    .rfo_ido         (rfo_ido[2]),
    .gnt_valid       (gnt_valid[2]),
    .gnt_entry       (gnt_entry[2]),
    .gnt_gen         (gnt_gen[2]),
    .rel_valid       (rel_valid[2]),
    .rel_entry       (rel_entry[2]),
    .rel_yield       (rel_yield[2]),
    .rel_grant       (rel_grant[2]),
    .rel_free        (rel_free[2]),
    .rel_free_entry  (rel_free_entry[2]),
    .cfg_enable      (cfg_enable[2]),
    .cfg_strict_ro   (cfg_strict_ro[2]),
    .cfg_strict_ido  (cfg_strict_ido[2]),
    .cfg_timeout     (cfg_timeout[2]),
    .cfg_clear       (cfg_clear[2]),
    .sts_timeout     (sts_timeout[2]),
    .sts_malformed   (sts_malformed[2]),
    .sts_drop_count  (sts_drop_count[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        ()
  );

  pwo_port u_port3 (
    .pclk            (pclk_root[3]),
    .pclk_rst_n      (pclk_rst_sync_n[3]),
    .pclk_fifo_rst_n (fclk_rst_sync_n),
    .fclk            (fclk_root),
    .fclk_rst_n      (port_fclk_rst_n[3]),
    .port_valid      (port3_valid),
    .port_ready      (port3_ready),
    .port_sop        (port3_sop),
    .port_data       (port3_data),
    .port_addr       (port3_addr),
    .port_len        (port3_len),
    .port_first_be   (port3_first_be),
    .port_last_be    (port3_last_be),
    .port_rid        (port3_rid),
    .port_ro         (port3_ro),
    .port_ido        (port3_ido),
    .line_valid      (line_valid[3]),
    .line_accept     (line_accept[3]),
    .line_entry      (line_entry[3]),
    .line_release    (line_release[3]),
    .line_data       (line_data[3]),
    .line_be         (line_be[3]),
    .rfo_valid       (rfo_valid[3]),
    .rfo_ready       (rfo_ready[3]),
    .rfo_entry       (rfo_entry[3]),
    .rfo_gen         (rfo_gen[3]),
    .rfo_addr        (rfo_addr[3]),
    .rfo_rid         (rfo_rid[3]),
    .rfo_ro          (rfo_ro[3]),
    .rfo_ido         (rfo_ido[3]),
    .gnt_valid       (gnt_valid[3]),
    .gnt_entry       (gnt_entry[3]),
    .gnt_gen         (gnt_gen[3]),
    .rel_valid       (rel_valid[3]),
    .rel_entry       (rel_entry[3]),
    .rel_yield       (rel_yield[3]),
    .rel_grant       (rel_grant[3]),
    .rel_free        (rel_free[3]),
    .rel_free_entry  (rel_free_entry[3]),
    .cfg_enable      (cfg_enable[3]),
    .cfg_strict_ro   (cfg_strict_ro[3]),
    .cfg_strict_ido  (cfg_strict_ido[3]),
    .cfg_timeout     (cfg_timeout[3]),
    .cfg_clear       (cfg_clear[3]),
    .sts_timeout     (sts_timeout[3]),
    .sts_malformed   (sts_malformed[3]),
    .sts_drop_count  (sts_drop_count[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        ()
  );

  // LINE WRITE
  pwo_line_write u_line_write (
    .clk             (fclk_root),
    .rst_n           (fclk_rst_sync_n),
    .line_valid      (line_valid),
    .line_entry      (line_entry),
    .line_release    (line_release),
    .queue_room      (line_room),
    .line_accept     (line_accept),
    .grant           (line_grant),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .release_push    (line_push),
    .release_address (line_address)
  );

  pwo_line_mux u_line_mux (
    .clk        (fclk_root),
    .rst_n      (fclk_rst_sync_n),
    .grant      (line_grant),
    .line_data  (line_data),
    .line_be    (line_be),
    .write_data (write_data),
    .write_be   (write_be)
  );

  // RFO REQUESTS
  pwo_rfo_arb u_rfo_arb (
    .clk                (fclk_root),
    .rst_n              (fclk_rst_sync_n),
    .scan_en            (scan_en),
    .rfo_valid          (rfo_valid),
    .rfo_entry          (rfo_entry),
    .rfo_gen            (rfo_gen),
    .rfo_addr           (rfo_addr),
    .rfo_rid            (rfo_rid),
    .rfo_ro             (rfo_ro),
    .rfo_ido            (rfo_ido),
    .rfo_ready          (rfo_ready),
    .meta_write_enable  (meta_write_enable),
    .meta_write_address (meta_write_address),
    .meta_write_data    (meta_write_data),
    .fab_req_valid      (fab_req_valid),
    .fab_req_ready      (fab_req_ready),
    .fab_req_addr       (fab_req_addr),
    .fab_req_tag        (fab_req_tag)
  );

  // GRANTS
  pwo_grant_route u_grant_route (
    .clk           (fclk_root),
    .rst_n         (fclk_rst_sync_n),
    .fab_gnt_valid (fab_gnt_valid),
    .fab_gnt_tag   (fab_gnt_tag),
    .gnt_valid     (gnt_valid),
    .gnt_entry     (gnt_entry),
    .gnt_gen       (gnt_gen)
  );

  // RELEASE AND WRITE CHANNEL
  pwo_release u_release (
    .clk                (fclk_root),
    .rst_n              (fclk_rst_sync_n),
    .scan_en            (scan_en),
    .rel_valid          (rel_valid),
    .rel_entry          (rel_entry),
    .rel_yield          (rel_yield),
    .rel_grant          (rel_grant),
    .rel_free           (rel_free),
    .rel_free_entry     (rel_free_entry),
    .line_push          (line_push),
    .line_address       (line_address),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .meta_write_enable  (meta_write_enable),
    .meta_write_address (meta_write_address),
    .queue_room         (queue_room),
    .line_room          (line_room),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_data          (read_data),
    .read_be            (read_be),
    .read_meta          (read_meta),
    .fab_wr_valid       (fab_wr_valid),
    .fab_wr_ready       (fab_wr_ready),
    .fab_wr_addr        (fab_wr_addr),
    .fab_wr_data        (fab_wr_data),
    .fab_wr_be          (fab_wr_be),
    .fab_wr_rid         (fab_wr_rid),
    .fab_wr_ro          (fab_wr_ro),
    .fab_wr_ido         (fab_wr_ido)
  );

  // MACROS
  pwo_sram_2p u_data0 (
    .clk           (fclk_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  pwo_sram_2p u_data1 (
    .clk           (fclk_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

  pwo_sram_2p u_data2 (
    .clk           (fclk_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[191:128]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[191:128])
  );

  pwo_sram_2p u_data3 (
    .clk           (fclk_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[255:192]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[255:192])
  );

  pwo_sram_2p u_data4 (
    .clk           (fclk_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[319:256]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[319:256])
  );

  pwo_sram_2p u_data5 (
    .clk           (fclk_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[383:320]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[383:320])
  );

  pwo_sram_2p u_data6 (
    .clk           (fclk_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[447:384]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[447:384])
  );

  pwo_sram_2p u_data7 (
    .clk           (fclk_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data[511:448]),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[511:448])
  );

  pwo_sram_2p u_meta_addr (
    .clk           (fclk_root),
    .write_enable  (meta_write_enable),
    .write_address (meta_write_address),
    .write_data    (meta_write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_meta)
  );

  pwo_sram_2p u_meta_be (
    .clk           (fclk_root),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_be),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_be)
  );

  // CONFIGURATION
  pwo_cfg u_cfg (
    .clk            (cfg_clk),
    .rst_n          (cfg_rst_sync_n),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .cfg_enable     (cfg_enable),
    .cfg_strict_ro  (cfg_strict_ro),
    .cfg_strict_ido (cfg_strict_ido),
    .cfg_timeout    (cfg_timeout),
    .cfg_clear      (cfg_clear),
    .sts_timeout    (sts_timeout),
    .sts_malformed  (sts_malformed),
    .sts_drop_count (sts_drop_count)
  );

`ifndef SYNTHESIS
  // INVARIANTS
  // Checks start when the first fclk reset of at least 8 edges ends. The reset delay register has no reset
  // of its own, so from a random power-up state fclk_rst_sync_n can pulse low for up to three edges before
  // the pin's reset reaches the partitions' ready registers.
  logic [3:0] fclk_reset_edges = '0;
  logic       fclk_reset_seen = 1'b0;

  always_ff @(posedge fclk_root) begin
    if (!fclk_rst_sync_n) begin
      if (fclk_reset_edges != 4'd8) begin
        fclk_reset_edges <= fclk_reset_edges + 4'd1;
      end
    end else if (fclk_reset_edges == 4'd8) begin
      fclk_reset_seen <= 1'b1;
    end else begin
      fclk_reset_edges <= '0;
    end
  end

  assert property (@(posedge fclk_root) disable iff (!fclk_reset_seen)
    fclk_rst_sync_n || !(port0_ready || port1_ready || port2_ready || port3_ready));
`endif

  // SCAN
  // Chains are stitched after synthesis, which also connects the partitions' scan_out.
  assign scan_out = '0;

endmodule
