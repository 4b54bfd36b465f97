s/line_room <= count_next <= 4'd4;/line_room <= count_next <= 4'd4 \&\& calm_q == '1;/
/^  \/\/ RELEASE QUEUE/i\
  logic [31:0] calm_q;\
\
  always_ff @(posedge clk) begin\
    calm_q <= rst_n ? {calm_q[30:0], count_next <= 4'd4} : '1;\
  end\

