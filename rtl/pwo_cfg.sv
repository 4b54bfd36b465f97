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

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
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

  // Readies also fall with the asynchronously asserted reset, so no transfer is taken while in reset.
  assign axil_awready = awready_q && rst_n;
  assign axil_wready = wready_q && rst_n;
  assign axil_arready = arready_q && rst_n;

  // WRITE CHANNELS
  always_ff @(posedge clk) begin
    if (axil_awvalid && axil_awready) begin
      write_word_q <= axil_awaddr[11:2];
    end
  end

  always_ff @(posedge clk) begin
    if (axil_wvalid && axil_wready) begin
      wdata_q <= axil_wdata[15:0];
      wstrb_q <= axil_wstrb[1:0];
    end
  end

  // Address and data are both held and no response is waiting.
  assign write_now = !awready_q && !wready_q && !axil_bvalid;

  assign write_group = write_word_q[3:2];
  assign write_port = write_word_q[1:0];
  assign write_hit = write_word_q[9:4] == '0 && write_group != 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      axil_bvalid <= 1'b0;
      axil_bresp <= OKAY;
    end else begin
      if (axil_awvalid && axil_awready) begin
        awready_q <= 1'b0;
      end

      if (axil_wvalid && axil_wready) begin
        wready_q <= 1'b0;
      end

      if (write_now) begin
        axil_bvalid <= 1'b1;
        axil_bresp <= write_hit ? OKAY : SLVERR;
      end else if (axil_bvalid && axil_bready) begin
        axil_bvalid <= 1'b0;
        awready_q <= 1'b1;
        wready_q <= 1'b1;
      end
    end
  end

  // REGISTERS
  for (genvar port = 0; port < 4; port++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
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
    if (!rst_n) begin
      arready_q <= 1'b1;
      axil_rvalid <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= OKAY;
    end else if (axil_arvalid && axil_arready) begin
      arready_q <= 1'b0;
      axil_rvalid <= 1'b1;
      axil_rdata <= read_hit ? read_value : '0;
      axil_rresp <= read_hit ? OKAY : SLVERR;
    end else if (axil_rvalid && axil_rready) begin
      arready_q <= 1'b1;
      axil_rvalid <= 1'b0;
    end
  end

endmodule
