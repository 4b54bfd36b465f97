s/assign request = rel_valid & ~rel_grant & {4{queue_room}};/assign request = rel_valid \& ~rel_grant \& ~grant_before_q \& {4{queue_room}};/
/^  \/\/ RELEASE ARBITER/i\
  logic [3:0] grant_before_q;\
\
  always_ff @(posedge clk) begin\
    grant_before_q <= rst_n ? rel_grant : '0;\
  end\

