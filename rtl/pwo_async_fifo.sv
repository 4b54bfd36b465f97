// Eight-beat asynchronous FIFO from the port clock to the fabric clock, with the port reset flush.
module pwo_async_fifo #(
  parameter int WIDTH = 211
) (
  input  logic             scan_en,

  // WRITE SIDE
  input  logic             write_clk,
  input  logic             write_rst_n,     // pointer reset, fabric reset only
  input  logic             port_rst_n,      // pclk logic reset, also the flush request
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic [3:0]       write_used,
  output logic             flush_busy,

  // READ SIDE
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  output logic             flush
);

  logic [WIDTH-1:0] slot [8];
  logic [3:0]       write_ptr;
  logic [3:0]       write_gray;
  logic [3:0]       read_gray_sync;
  logic [3:0]       read_ptr_seen;
  logic [3:0]       write_ptr_next;

  logic [3:0]       read_ptr;
  logic [3:0]       read_gray;
  logic [3:0]       write_gray_sync;
  logic [3:0]       read_ptr_next;
  logic             port_rst_sync_n;

  function automatic logic [3:0] gray_to_binary(input logic [3:0] gray);
    gray_to_binary[3] = gray[3];
    gray_to_binary[2] = gray[3] ^ gray[2];
    gray_to_binary[1] = gray[3] ^ gray[2] ^ gray[1];
    gray_to_binary[0] = gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
  endfunction

  // STORAGE
  for (genvar i = 0; i < 8; i++) begin : g_slot
    logic             slot_clock;
    logic [WIDTH-1:0] word;

    pwo_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && write_ptr[2:0] == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      word <= write_data;
    end

    assign slot[i] = word;
  end

  // WRITE POINTER
  // A port reset alone holds the pointer, so the read side can discard exactly up to it.
  assign write_ptr_next = write_ptr + 4'd1;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_ptr <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_ptr <= write_ptr_next;
      write_gray <= write_ptr_next ^ (write_ptr_next >> 1);
    end
  end

  pwo_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  assign read_ptr_seen = gray_to_binary(read_gray_sync);
  assign write_used = write_ptr - read_ptr_seen;

  // FLUSH HANDSHAKE
  pwo_sync u_port_rst_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (port_rst_n),
    .q     (port_rst_sync_n)
  );

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      flush <= 1'b1;
    end else begin
      flush <= !port_rst_sync_n;
    end
  end

  pwo_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_flush_sync (
    .clk   (write_clk),
    .rst_n (port_rst_n),
    .d     (flush),
    .q     (flush_busy)
  );

  // READ POINTER
  pwo_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

  assign read_ptr_next = read_ptr + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_ptr <= '0;
      read_gray <= '0;
    end else if (flush) begin
      read_ptr <= gray_to_binary(write_gray_sync);
      read_gray <= write_gray_sync;
    end else if (read_enable) begin
      read_ptr <= read_ptr_next;
      read_gray <= read_ptr_next ^ (read_ptr_next >> 1);
    end
  end

  assign read_valid = !flush && read_gray != write_gray_sync;
  assign read_data = slot[read_ptr[2:0]];

`ifndef SYNTHESIS
  // INVARIANTS
  // Checks wait for an edge that has seen their side's reset low, so a random power-up state is never judged.
  // The slot count is valid only after a fabric reset has held both pointers. From a random start the top's
  // reset delay flops and the capture flops can pulse write_rst_n low for up to seven pclk edges before that
  // reset arrives, so the count is checked from the end of the first pointer reset of at least 8 edges. The
  // same delay flops can pulse read_rst_n low for up to four edges, so the read side waits for 8 as well.
  logic       write_reset_seen = 1'b0;
  logic [3:0] write_reset_edges = '0;
  logic       pointer_reset_done = 1'b0;
  logic [3:0] read_reset_edges = '0;
  logic       read_reset_seen = 1'b0;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_reset_seen <= 1'b1;
      if (write_reset_edges != 4'd8) begin
        write_reset_edges <= write_reset_edges + 4'd1;
      end
    end else if (write_reset_edges == 4'd8) begin
      pointer_reset_done <= 1'b1;
    end else begin
      write_reset_edges <= '0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_rst_n) begin
      read_reset_edges <= '0;
    end else if (read_reset_edges != 4'd8) begin
      read_reset_edges <= read_reset_edges + 4'd1;
    end else begin
      read_reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge write_clk) disable iff (!write_rst_n || !pointer_reset_done)
    !write_enable || write_used < 4'd8);
  assert property (@(posedge write_clk) disable iff (!write_reset_seen) write_rst_n || !write_enable);
  assert property (@(posedge read_clk) disable iff (!read_rst_n || !read_reset_seen) !read_enable || read_valid);
`endif

endmodule
