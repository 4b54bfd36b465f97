// Release queue slot checks with the queue held across the pointer wrap.
module wrap_tb;
  logic       clk = 1'b0;
  logic       rst_n = 1'b0;
  logic       line_push = 1'b0;
  logic [6:0] line_address = '0;
  logic       write_enable = 1'b0;
  logic [6:0] write_address = '0;
  logic       fab_wr_ready = 1'b1;
  logic [6:0] pushed [$];
  string      fault;
  int         read_pointer;

  pwo_release u_release (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .rel_valid          ('0),
    .rel_entry          ('0),
    .rel_yield          ('0),
    .rel_grant          (),
    .rel_free           (),
    .rel_free_entry     (),
    .line_push          (line_push),
    .line_address       (line_address),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .meta_write_enable  (1'b0),
    .meta_write_address ('0),
    .queue_room         (),
    .line_room          (),
    .read_enable        (),
    .read_address       (),
    .read_data          ('0),
    .read_be            ('0),
    .read_meta          ('0),
    .fab_wr_valid       (),
    .fab_wr_ready       (fab_wr_ready),
    .fab_wr_addr        (),
    .fab_wr_data        (),
    .fab_wr_be          (),
    .fab_wr_rid         (),
    .fab_wr_ro          (),
    .fab_wr_ido         ()
  );

  always #5 clk = !clk;

  task automatic push(logic [6:0] address);
    @(negedge clk);
    line_push = 1'b1;
    line_address = address;
    pushed.push_back(address);
    @(negedge clk);
    line_push = 1'b0;
  endtask

  // QUEUE ACROSS THE WRAP
  // Lines pushed with fab_wr_ready high leave the block. With it low, three more are taken by the output register
  // and both skid entries, so nine pushes leave the read pointer at the given place and 9 - pointer lines queued
  // from it, the last of them in slot 0.
  initial begin
    if (!$value$plusargs("fault=%s", fault))
      fault = "none";
    if (!$value$plusargs("read_pointer=%d", read_pointer))
      read_pointer = 6;
    repeat (16) @(negedge clk);   // the fabric reset's minimum length
    rst_n = 1'b1;
    for (int n = 0; n < read_pointer - 3; n++)
      push(7'h10 + 7'(n));
    repeat (8) @(negedge clk);
    fab_wr_ready = 1'b0;
    for (int n = read_pointer - 3; n < 9; n++)
      push(7'h10 + 7'(n));
    repeat (4) @(negedge clk);

    if (u_release.read_pointer_q != 3'(read_pointer) || u_release.count_q != 4'(9 - read_pointer)
        || u_release.queue_address[0] != pushed[8]) begin
      $display("ERROR queue not across the wrap: read pointer %0d, count %0d, slot 0 %h", u_release.read_pointer_q,
               u_release.count_q, u_release.queue_address[0]);
      $finish;
    end
    $display("queue: read pointer %0d, %0d lines, slot 0 holds line %h", u_release.read_pointer_q,
             u_release.count_q, pushed[8]);

    // PLANTED FAULT
    // The line in slot 0 is pushed again, or its words are written, while it waits in the queue.
    @(negedge clk);
    case (fault)
      "push": begin
        line_push = 1'b1;
        line_address = pushed[8];
      end
      "write": begin
        write_enable = 1'b1;
        write_address = pushed[8];
      end
      default: ;
    endcase
    @(negedge clk);
    line_push = 1'b0;
    write_enable = 1'b0;
    repeat (4) @(negedge clk);
    $display("WRAP END fault %s", fault);
    $finish;
  end
endmodule
