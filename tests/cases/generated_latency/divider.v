// The cfg_clk divider with one register on the divided clock and the axil_phase output, reduced from the top.
module divider (clk, rst_n, phase, data_in, data_out);
  input clk;
  input rst_n;
  output phase;
  input data_in;
  output data_out;

  wire divide_d;
  wire divide_qn;
  wire divide_q;
  wire half_leaf;
  wire phase_early;
  wire phase_late;

  AND2x4_ASAP7_75t_R divide_and (.A(rst_n), .B(divide_qn), .Y(divide_d));
  DFFHQNx1_ASAP7_75t_R divide_reg (.CLK(clk), .D(divide_d), .QN(divide_qn));
  INVx1_ASAP7_75t_R divide_invert (.A(divide_qn), .Y(divide_q));
  BUFx12f_ASAP7_75t_L half_buffer (.A(divide_q), .Y(half_leaf));
  DFFHQNx1_ASAP7_75t_R half_reg (.CLK(half_leaf), .D(data_in), .QN(data_out));
  BUFx2_ASAP7_75t_R phase_delay (.A(divide_qn), .Y(phase_early));
  BUFx2_ASAP7_75t_R phase_hold (.A(phase_early), .Y(phase_late));
  BUFx2_ASAP7_75t_R phase_buffer (.A(phase_late), .Y(phase));
endmodule
