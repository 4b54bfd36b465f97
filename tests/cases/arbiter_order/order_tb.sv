// Line-write arbiter with ports 1, 2 and 3 requesting at every cycle.
module order_tb;
  logic            clk = 1'b0;
  logic            rst_n = 1'b0;
  logic [3:0]      line_accept;
  logic [3:0]      grant;
  logic            write_enable;
  logic [6:0]      write_address;
  logic            release_push;
  logic [6:0]      release_address;

  pwo_line_write u_line_write (
    .clk             (clk),
    .rst_n           (rst_n),
    .line_valid      (4'b1110),
    .line_entry      ('0),
    .line_release    ('0),
    .queue_room      (1'b1),
    .line_accept     (line_accept),
    .grant           (grant),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .release_push    (release_push),
    .release_address (release_address)
  );

  always #5 clk = !clk;

  initial begin
    repeat (2) @(posedge clk);
    rst_n = 1'b1;
    repeat (12) begin
      @(negedge clk);
      $write("%0d ", grant[3] ? 3 : grant[2] ? 2 : grant[1] ? 1 : 0);
    end
    $display("");
    $finish;
  end
endmodule
