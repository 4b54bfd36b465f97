// AXI4-Lite slave and the per-port configuration and status registers.
module pwo_cfg (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               axil_awvalid,
  output logic               axil_awready,
  input  logic [11:0]        axil_awaddr,
  input  logic               axil_wvalid,
  output logic               axil_wready,
  input  logic [31:0]        axil_wdata,
  input  logic [3:0]         axil_wstrb,
  output logic               axil_bvalid,
  input  logic               axil_bready,
  output logic [1:0]         axil_bresp,
  input  logic               axil_arvalid,
  output logic               axil_arready,
  input  logic [11:0]        axil_araddr,
  output logic               axil_rvalid,
  input  logic               axil_rready,
  output logic [31:0]        axil_rdata,
  output logic [1:0]         axil_rresp,
  output logic [3:0]         cfg_enable,
  output logic [3:0]         cfg_strict_ro,
  output logic [3:0]         cfg_strict_ido,
  output logic [3:0][15:0]   cfg_timeout,
  output logic [3:0][2:0]    cfg_clear,
  input  logic [3:0]         sts_timeout,
  input  logic [3:0]         sts_malformed,
  input  logic [3:0][7:0]    sts_drop_count
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  logic        logic_rst_n;
  logic        aw_transfer;
  logic        w_transfer;
  logic        b_transfer;
  logic        ar_transfer;
  logic        r_transfer;
  logic        address_held;
  logic        data_held;
  logic        address_held_next;
  logic        data_held_next;
  logic        read_held_next;
  logic [9:0]  write_word_q;     // byte address [11:2]
  logic [15:0] wdata_q;
  logic [1:0]  wstrb_q;
  logic        write_now;
  logic [1:0]  write_group;
  logic [1:0]  write_port;
  logic        write_hit;
  logic [1:0]  read_group;
  logic [1:0]  read_port;
  logic        read_hit;
  logic [31:0] read_value;

  // RESET
  // The readies are cleared at the first edge that sees rst_n and the rest one edge later, so no transfer is
  // taken by logic in reset. On release the readies rise at the edge at which the rest leaves reset.
  always_ff @(posedge clk) begin
    logic_rst_n <= rst_n;
  end

  assign aw_transfer = axil_awvalid && axil_awready;
  assign w_transfer = axil_wvalid && axil_wready;
  assign b_transfer = axil_bvalid && axil_bready;
  assign ar_transfer = axil_arvalid && axil_arready;
  assign r_transfer = axil_rvalid && axil_rready;

  // WRITE CHANNELS
  always_ff @(posedge clk) begin
    if (aw_transfer) begin
      write_word_q <= axil_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (w_transfer) begin
      wdata_q <= axil_wdata[15:0];
      wstrb_q <= axil_wstrb[1:0];
    end
  end

  assign write_now = address_held && data_held && !axil_bvalid;

  assign write_group = write_word_q[3:2];
  assign write_port = write_word_q[1:0];
  assign write_hit = write_word_q[9:4] == '0 && write_group != 2'd3;

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_bresp <= OKAY;
    end else begin
      if (aw_transfer) begin
        address_held <= 1'b1;
      end

      if (w_transfer) begin
        data_held <= 1'b1;
      end

      if (write_now) begin
        axil_bvalid <= 1'b1;
        axil_bresp <= write_hit ? OKAY : SLVERR;
      end else if (b_transfer) begin
        axil_bvalid <= 1'b0;
        address_held <= 1'b0;
        data_held <= 1'b0;
      end
    end
  end

  // REGISTERS
  for (genvar port = 0; port < 4; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (!logic_rst_n) begin
        cfg_enable[port] <= 1'b1;
        cfg_strict_ro[port] <= 1'b0;
        cfg_strict_ido[port] <= 1'b0;
        cfg_timeout[port] <= '0;
        cfg_clear[port] <= '0;
      end else begin
        cfg_clear[port] <= '0;
        if (write_now && write_hit && write_port == 2'(port)) begin
          case (write_group)
            2'd0: begin
              if (wstrb_q[0]) begin
                cfg_enable[port] <= wdata_q[0];
                cfg_strict_ro[port] <= wdata_q[1];
                cfg_strict_ido[port] <= wdata_q[2];
              end
            end
            2'd1: begin
              if (wstrb_q[0]) begin
                cfg_timeout[port][7:0] <= wdata_q[7:0];
              end
              if (wstrb_q[1]) begin
                cfg_timeout[port][15:8] <= wdata_q[15:8];
              end
            end
            default: begin
              if (wstrb_q[0]) begin
                cfg_clear[port] <= wdata_q[2:0];
              end
            end
          endcase
        end
      end
    end
  end

  // READ CHANNEL
  assign read_group = axil_araddr[5:4];
  assign read_port = axil_araddr[3:2];
  assign read_hit = axil_araddr[11:6] == '0 && read_group != 2'd3;

  always_comb begin
    read_value = '0;
    case (read_group)
      2'd0: read_value[2:0] = {cfg_strict_ido[read_port], cfg_strict_ro[read_port], cfg_enable[read_port]};
      2'd1: read_value[15:0] = cfg_timeout[read_port];
      2'd2: read_value[15:0] = {sts_drop_count[read_port], 6'd0, sts_malformed[read_port], sts_timeout[read_port]};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!logic_rst_n) begin
      axil_rvalid <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= OKAY;
    end else if (ar_transfer) begin
      axil_rvalid <= 1'b1;
      axil_rdata <= read_hit ? read_value : '0;
      axil_rresp <= read_hit ? OKAY : SLVERR;
    end else if (r_transfer) begin
      axil_rvalid <= 1'b0;
    end
  end

  // READIES
  // Each ready is its own register, high while its channel holds nothing.
  assign address_held_next = logic_rst_n && (aw_transfer || (address_held && !b_transfer));
  assign data_held_next = logic_rst_n && (w_transfer || (data_held && !b_transfer));
  assign read_held_next = logic_rst_n && (ar_transfer || (axil_rvalid && !r_transfer));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_arready <= 1'b0;
    end else begin
      axil_awready <= !address_held_next;
      axil_wready <= !data_held_next;
      axil_arready <= !read_held_next;
    end
  end

`ifndef SYNTHESIS
  // INVARIANTS
  // Checks wait for an edge that has seen rst_n low, so a random power-up state is never judged.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_seen)
    logic_rst_n || !(axil_awready || axil_wready || axil_arready));
`endif

endmodule
