// Port input registers, TLP framing and beat byte enables on the port clock.
module pwo_ingress (
  input  logic         pclk,
  input  logic         pclk_rst_n,
  input  logic         pclk_fifo_rst_n,
  input  logic         fclk,
  input  logic         fclk_rst_n,
  input  logic         scan_en,
  output logic         pclk_logic_rst_n,
  output logic         pclk_pointer_rst_n,

  // PORT
  input  logic         port_valid,
  output logic         port_ready,
  input  logic         port_sop,
  input  logic [127:0] port_data,
  input  logic [51:2]  port_addr,
  input  logic [9:0]   port_len,
  input  logic [3:0]   port_first_be,
  input  logic [3:0]   port_last_be,
  input  logic [15:0]  port_rid,
  input  logic         port_ro,
  input  logic         port_ido,

  // FIFO WRITE
  output logic         beat_write,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_be,
  output logic [51:4]  beat_addr,
  output logic [15:0]  beat_rid,
  output logic         beat_ro,
  output logic         beat_ido,
  output logic         beat_last,
  input  logic [3:0]   fifo_used,
  input  logic         flush_busy,

  // SETTINGS AND STATUS
  input  logic         cfg_enable,
  input  logic         cfg_clear_malformed,
  output logic         sts_malformed
);

  logic         port_rst_seen_n;
  logic         fabric_rst_seen_n;
  logic         ready_rst_n;

  logic         ready;
  logic         accept;
  logic         input_clock;
  logic         enable_sync;

  logic         p1_valid;
  logic         p1_sop;
  logic [127:0] p1_data;
  logic [51:2]  p1_addr;
  logic [9:0]   p1_len;
  logic [3:0]   p1_first_be;
  logic [3:0]   p1_last_be;
  logic [15:0]  p1_rid;
  logic         p1_ro;
  logic         p1_ido;

  logic         in_tlp;
  logic [8:0]   beats_left;
  logic         tlp_drop;
  logic [51:4]  next_addr;
  logic [15:0]  tlp_rid;
  logic         tlp_ro;
  logic         tlp_ido;
  logic [3:0]   tlp_last_be;
  logic [1:0]   tlp_last_lane;
  logic         header_clock;
  logic         addr_clock;

  logic         first;
  logic         start;
  logic [10:0]  last_dw;
  logic         bad_len;
  logic         malformed;
  logic [1:0]   head_lane;
  logic [1:0]   tail_lane;
  logic [3:0]   last_be;
  logic [8:0]   remaining;
  logic         tlp_continues;
  logic [4:0]   reserved_beats;

  logic         malformed_toggle;
  logic         malformed_sync;
  logic         malformed_seen;

  // RESETS
  // pclk_rst_n is asserted asynchronously and pclk_fifo_rst_n comes from fclk, so each passes a synchroniser
  // before any use. Ready is cleared at the first edge that sees either, and the logic behind it one edge
  // later. The FIFO write pointer takes the fabric reset only.
  pwo_sync u_port_rst_capture (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (pclk_rst_n),
    .q     (port_rst_seen_n)
  );

  pwo_sync u_fabric_rst_capture (
    .clk   (pclk),
    .rst_n (1'b1),
    .d     (pclk_fifo_rst_n),
    .q     (fabric_rst_seen_n)
  );

  assign ready_rst_n = port_rst_seen_n && fabric_rst_seen_n;

  always_ff @(posedge pclk) begin
    pclk_logic_rst_n <= ready_rst_n;
    pclk_pointer_rst_n <= fabric_rst_seen_n;
  end

  // INPUT REGISTERS
  assign port_ready = ready;
  assign accept = port_valid && ready;

  pwo_clock_gate u_input_gate (
    .clk         (pclk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge pclk) begin
    if (!pclk_logic_rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= accept;
    end
  end

  always_ff @(posedge input_clock) begin
    p1_sop <= port_sop;
    p1_data <= port_data;
    p1_addr <= port_addr;
    p1_len <= port_len;
    p1_first_be <= port_first_be;
    p1_last_be <= port_last_be;
    p1_rid <= port_rid;
    p1_ro <= port_ro;
    p1_ido <= port_ido;
  end

  // TLP FRAMING
  // last_dw counts DWs from the start of the first beat, so its upper bits give the beats after the first.
  // len = 0 wraps to 1023 at ten bits, which frames the 1024-DW TLP that is then discarded.
  assign first = p1_valid && !in_tlp;
  assign start = first && p1_sop;
  assign last_dw = 11'(p1_addr[3:2]) + 11'(10'(p1_len - 10'd1));
  assign bad_len = p1_len == 10'd0 || p1_len > 10'd128;
  assign malformed = first && (!p1_sop || bad_len);

  assign beat_write = pclk_logic_rst_n && (start ? !bad_len : p1_valid && in_tlp && !tlp_drop);
  assign beat_last = start ? last_dw[10:2] == 9'd0 : beats_left == 9'd1;

  always_ff @(posedge pclk) begin
    if (!pclk_logic_rst_n) begin
      in_tlp <= 1'b0;
      beats_left <= '0;
      tlp_drop <= 1'b0;
    end else if (start) begin
      in_tlp <= last_dw[10:2] != 9'd0;
      beats_left <= last_dw[10:2];
      tlp_drop <= bad_len;
    end else if (p1_valid && in_tlp) begin
      in_tlp <= beats_left != 9'd1;
      beats_left <= beats_left - 9'd1;
    end
  end

  pwo_clock_gate u_header_gate (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always_ff @(posedge header_clock) begin
    tlp_rid <= p1_rid;
    tlp_ro <= p1_ro;
    tlp_ido <= p1_ido;
    tlp_last_be <= p1_last_be;
    tlp_last_lane <= last_dw[1:0];
  end

  pwo_clock_gate u_addr_gate (
    .clk         (pclk),
    .enable      (beat_write),
    .test_enable (scan_en),
    .gated_clk   (addr_clock)
  );

  always_ff @(posedge addr_clock) begin
    next_addr <= beat_addr + 48'd1;
  end

  // BEAT FIELDS
  assign beat_data = p1_data;
  assign beat_addr = start ? p1_addr[51:4] : next_addr;
  assign beat_rid = start ? p1_rid : tlp_rid;
  assign beat_ro = start ? p1_ro : tlp_ro;
  assign beat_ido = start ? p1_ido : tlp_ido;

  assign head_lane = start ? p1_addr[3:2] : 2'd0;
  assign tail_lane = !beat_last ? 2'd3 : start ? last_dw[1:0] : tlp_last_lane;
  assign last_be = start ? p1_last_be : tlp_last_be;

  // The first DW takes first_be, so a one-DW TLP ignores last_be.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (2'(j) < head_lane || 2'(j) > tail_lane) begin
        beat_be[4*j +: 4] = 4'h0;
      end else if (start && 2'(j) == head_lane) begin
        beat_be[4*j +: 4] = p1_first_be;
      end else if (beat_last && 2'(j) == tail_lane) begin
        beat_be[4*j +: 4] = last_be;
      end else begin
        beat_be[4*j +: 4] = 4'hf;
      end
    end
  end

  // READY
  // Ready is decided from registered state two edges ahead of the FIFO write: the slot count assumes that the
  // beat in the input register and a beat in the current cycle are both written.
  // With the port disabled, ready stays high only while beats of the current TLP are still to come.
  always_comb begin
    if (p1_valid) begin
      if (!in_tlp) begin
        remaining = p1_sop ? last_dw[10:2] : 9'd0;
      end else begin
        remaining = beats_left - 9'd1;
      end
    end else begin
      remaining = in_tlp ? beats_left : 9'd0;
    end
  end

  assign tlp_continues = remaining != 9'd0 && !(ready && remaining == 9'd1);
  assign reserved_beats = 5'(fifo_used) + 5'(p1_valid) + 5'(ready);

  pwo_sync u_enable_sync (
    .clk   (pclk),
    .rst_n (pclk_logic_rst_n),
    .d     (cfg_enable),
    .q     (enable_sync)
  );

  always_ff @(posedge pclk) begin
    if (!ready_rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= reserved_beats < 5'd8 && !flush_busy && (enable_sync || tlp_continues);
    end
  end

  // MALFORMED STATUS
  // The toggle is reset only with the FIFO pointer, so a port reset never shows up as a malformed event.
  always_ff @(posedge pclk) begin
    if (!pclk_pointer_rst_n) begin
      malformed_toggle <= 1'b0;
    end else if (pclk_logic_rst_n && malformed) begin
      malformed_toggle <= !malformed_toggle;
    end
  end

  pwo_sync u_malformed_sync (
    .clk   (fclk),
    .rst_n (fclk_rst_n),
    .d     (malformed_toggle),
    .q     (malformed_sync)
  );

  always_ff @(posedge fclk) begin
    if (!fclk_rst_n) begin
      malformed_seen <= 1'b0;
      sts_malformed <= 1'b0;
    end else begin
      malformed_seen <= malformed_sync;
      sts_malformed <= (sts_malformed && !cfg_clear_malformed) || malformed_sync != malformed_seen;
    end
  end

`ifndef SYNTHESIS
  // INVARIANTS
  // Ready and both reset registers load from the same capture flops, so these hold from the second edge.
  // They wait for an edge that has seen pclk_logic_rst_n low, so a random power-up state is never judged.
  logic reset_seen = 1'b0;

  always_ff @(posedge pclk) begin
    if (!pclk_logic_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge pclk) disable iff (!reset_seen) pclk_logic_rst_n || !ready);
  assert property (@(posedge pclk) disable iff (!reset_seen) pclk_pointer_rst_n || !pclk_logic_rst_n);
`endif

endmodule
