s/valid_q <= fab_gnt_valid;/valid_q <= valid_delay[11];/
s/tag_q <= fab_gnt_tag;/tag_q <= tag_delay[11];/
/^  \/\/ EAST EDGE REGISTER/i\
  logic [11:0]      valid_delay;\
  logic [11:0][7:0] tag_delay;\
\
  always_ff @(posedge clk) begin\
    valid_delay <= rst_n ? {valid_delay[10:0], fab_gnt_valid} : '0;\
    tag_delay <= {tag_delay[10:0], fab_gnt_tag};\
  end\

