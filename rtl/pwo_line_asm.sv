// Line assembly from FIFO beats into two 576-bit line buffers.
module pwo_line_asm (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         flush,

  // FIFO BEAT
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_be,
  input  logic [51:4]  beat_addr,
  input  logic [15:0]  beat_rid,
  input  logic         beat_ro,
  input  logic         beat_ido,
  input  logic         beat_last,
  output logic         beat_read,

  // ALLOCATION
  input  logic         alloc_ready,
  input  logic [4:0]   alloc_entry,
  output logic         alloc_valid,
  output logic [51:6]  alloc_addr,
  output logic [15:0]  alloc_rid,
  output logic         alloc_ro,
  output logic         alloc_ido,

  // LINE BUS
  output logic         offer_load,
  output logic [4:0]   offer_entry,
  output logic         line_valid,
  input  logic         line_accept,
  output logic [4:0]   line_entry,
  output logic [511:0] line_data,
  output logic [63:0]  line_be
);

  // The offered line is always in the output buffer, which drives line_* directly. The second buffer
  // holds the next line and is copied into the output buffer at the accept.
  logic         out_busy;
  logic         second_busy;
  logic         second_complete;
  logic [4:0]   second_entry;

  logic         out_open;
  logic         second_open;
  logic         line_open;
  logic [1:0]   lane;
  logic         new_line;
  logic         close;
  logic         drop;
  logic         move;
  logic         keep;
  logic         out_new;
  logic         second_new;
  logic         tail_in_out;
  logic         tail_in_second;
  logic         out_valid_next;
  logic         second_complete_next;
  logic [4:0]   out_entry_next;

  // BEAT READ
  assign out_open = out_busy && !line_valid;
  assign second_open = second_busy && !second_complete;
  assign line_open = out_open || second_open;
  assign lane = beat_addr[5:4];

  assign beat_read = beat_valid && (line_open || (alloc_ready && (!second_busy || line_accept)));
  assign new_line = beat_read && !line_open;
  assign close = beat_read && (beat_last || lane == 2'd3);

  // A flush closes the open line at once with every byte enable clear.
  assign drop = flush && line_open;

  // ALLOCATION
  assign alloc_valid = new_line;
  assign alloc_addr = beat_addr[51:6];
  assign alloc_rid = beat_rid;
  assign alloc_ro = beat_ro;
  assign alloc_ido = beat_ido;

  // BUFFER STEERING
  assign move = line_accept && second_busy;
  assign keep = !line_accept && out_busy;
  assign out_new = new_line && (!out_busy || (line_accept && !second_busy));
  assign second_new = new_line && !out_new;
  assign tail_in_out = (move && second_open) || (keep && out_open) || out_new;
  assign tail_in_second = (!line_accept && second_open) || second_new;

  assign out_valid_next = (move && second_complete) || (keep && line_valid) || (tail_in_out && (close || drop));
  assign second_complete_next = (!line_accept && second_complete) || (tail_in_second && (close || drop));

  always_comb begin
    if (move) begin
      out_entry_next = second_entry;
    end else if (out_new) begin
      out_entry_next = alloc_entry;
    end else begin
      out_entry_next = line_entry;
    end
  end

  assign offer_load = out_valid_next && !(line_valid && !line_accept);
  assign offer_entry = out_entry_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_busy <= 1'b0;
      line_valid <= 1'b0;
      second_busy <= 1'b0;
      second_complete <= 1'b0;
      line_entry <= '0;
    end else begin
      out_busy <= move || keep || out_new;
      line_valid <= out_valid_next;
      second_busy <= (!line_accept && second_busy) || second_new;
      second_complete <= second_complete_next;
      line_entry <= out_entry_next;
    end
  end

  always_ff @(posedge clk) begin
    if (second_new) begin
      second_entry <= alloc_entry;
    end
  end

  // LINE BUFFERS
  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic         out_beat;
    logic         out_copy;
    logic         out_clear;
    logic         out_clock;
    logic [127:0] out_word;
    logic [15:0]  out_mask;
    logic         second_beat;
    logic         second_clear;
    logic         second_clock;
    logic [127:0] second_word;
    logic [15:0]  second_mask;

    assign out_beat = beat_read && tail_in_out && (out_new || lane == 2'(k));
    assign out_copy = move && !out_beat;
    assign out_clear = drop && tail_in_out;
    assign second_beat = beat_read && tail_in_second && (second_new || lane == 2'(k));
    assign second_clear = drop && tail_in_second;

    pwo_clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_beat || out_copy || out_clear),
      .test_enable (scan_en),
      .gated_clk   (out_clock)
    );

    pwo_clock_gate u_second_gate (
      .clk         (clk),
      .enable      (second_beat || second_clear),
      .test_enable (scan_en),
      .gated_clk   (second_clock)
    );

    always_ff @(posedge out_clock) begin
      out_word <= out_copy ? second_word : beat_data;
      if (out_clear) begin
        out_mask <= '0;
      end else if (out_copy) begin
        out_mask <= second_mask;
      end else begin
        out_mask <= lane == 2'(k) ? beat_be : '0;
      end
    end

    always_ff @(posedge second_clock) begin
      second_word <= beat_data;
      second_mask <= !second_clear && lane == 2'(k) ? beat_be : '0;
    end

    assign line_data[128*k +: 128] = out_word;
    assign line_be[16*k +: 16] = out_mask;
  end

`ifndef SYNTHESIS
  // INVARIANTS
  // Checks start in the first reset of at least 8 edges. rst_n comes from the top's reset delay flops, which
  // have no reset, so after power-up it can pulse low for up to four edges while the top's logic still holds
  // its random state.
  logic [3:0] reset_edges = '0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !line_accept || line_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !second_busy || line_valid);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(flush && beat_valid));
`endif

endmodule
