// Two outputs and an input of a level, reduced to the structures that its timing model loses.
module timing_model (clk, q, half_d, half_q);
  input clk;
  output q;
  input half_d;
  output half_q;

  wire near_qn;
  wire far_qn;
  wire far_1;
  wire far_2;
  wire far_3;
  wire divide_qn;
  wire half_clk;
  wire half_qn;

  DFFHQNx1_ASAP7_75t_R near_reg (.CLK(clk), .D(far_3), .QN(near_qn));
  DFFHQNx1_ASAP7_75t_R far_reg (.CLK(clk), .D(near_qn), .QN(far_qn));
  BUFx2_ASAP7_75t_R far_buffer_1 (.A(far_qn), .Y(far_1));
  BUFx2_ASAP7_75t_R far_buffer_2 (.A(far_1), .Y(far_2));
  BUFx2_ASAP7_75t_R far_buffer_3 (.A(far_2), .Y(far_3));
  OR2x2_ASAP7_75t_R q_or (.A(near_qn), .B(far_3), .Y(q));

  DFFHQNx1_ASAP7_75t_R divide_reg (.CLK(clk), .D(divide_qn), .QN(divide_qn));
  INVx1_ASAP7_75t_R divide_invert (.A(divide_qn), .Y(half_clk));
  DFFHQNx1_ASAP7_75t_R half_reg (.CLK(half_clk), .D(half_d), .QN(half_qn));
  BUFx2_ASAP7_75t_R half_buffer (.A(half_qn), .Y(half_q));
endmodule
