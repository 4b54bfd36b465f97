module hold_fix_registers (clk, d, q);
  input clk;
  input [15:0] d;
  output [15:0] q;

  wire late_clk_0, late_clk_1, late_clk_2, late_clk;
  wire [15:0] launched;

  BUFx2_ASAP7_75t_R u_clock_delay_0 (.A(clk), .Y(late_clk_0));
  BUFx2_ASAP7_75t_R u_clock_delay_1 (.A(late_clk_0), .Y(late_clk_1));
  BUFx2_ASAP7_75t_R u_clock_delay_2 (.A(late_clk_1), .Y(late_clk_2));
  BUFx2_ASAP7_75t_R u_clock_delay_3 (.A(late_clk_2), .Y(late_clk));

  DFFHQNx1_ASAP7_75t_R u_launch_0 (.CLK(clk), .D(d[0]), .QN(launched[0]));
  DFFHQNx1_ASAP7_75t_R u_launch_1 (.CLK(clk), .D(d[1]), .QN(launched[1]));
  DFFHQNx1_ASAP7_75t_R u_launch_2 (.CLK(clk), .D(d[2]), .QN(launched[2]));
  DFFHQNx1_ASAP7_75t_R u_launch_3 (.CLK(clk), .D(d[3]), .QN(launched[3]));
  DFFHQNx1_ASAP7_75t_R u_launch_4 (.CLK(clk), .D(d[4]), .QN(launched[4]));
  DFFHQNx1_ASAP7_75t_R u_launch_5 (.CLK(clk), .D(d[5]), .QN(launched[5]));
  DFFHQNx1_ASAP7_75t_R u_launch_6 (.CLK(clk), .D(d[6]), .QN(launched[6]));
  DFFHQNx1_ASAP7_75t_R u_launch_7 (.CLK(clk), .D(d[7]), .QN(launched[7]));
  DFFHQNx1_ASAP7_75t_R u_launch_8 (.CLK(clk), .D(d[8]), .QN(launched[8]));
  DFFHQNx1_ASAP7_75t_R u_launch_9 (.CLK(clk), .D(d[9]), .QN(launched[9]));
  DFFHQNx1_ASAP7_75t_R u_launch_10 (.CLK(clk), .D(d[10]), .QN(launched[10]));
  DFFHQNx1_ASAP7_75t_R u_launch_11 (.CLK(clk), .D(d[11]), .QN(launched[11]));
  DFFHQNx1_ASAP7_75t_R u_launch_12 (.CLK(clk), .D(d[12]), .QN(launched[12]));
  DFFHQNx1_ASAP7_75t_R u_launch_13 (.CLK(clk), .D(d[13]), .QN(launched[13]));
  DFFHQNx1_ASAP7_75t_R u_launch_14 (.CLK(clk), .D(d[14]), .QN(launched[14]));
  DFFHQNx1_ASAP7_75t_R u_launch_15 (.CLK(clk), .D(d[15]), .QN(launched[15]));

  DFFHQNx1_ASAP7_75t_R u_capture_0 (.CLK(late_clk), .D(launched[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R u_capture_1 (.CLK(late_clk), .D(launched[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_R u_capture_2 (.CLK(late_clk), .D(launched[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_R u_capture_3 (.CLK(clk), .D(launched[3]), .QN(q[3]));
  DFFHQNx1_ASAP7_75t_R u_capture_4 (.CLK(clk), .D(launched[4]), .QN(q[4]));
  DFFHQNx1_ASAP7_75t_R u_capture_5 (.CLK(clk), .D(launched[5]), .QN(q[5]));
  DFFHQNx1_ASAP7_75t_R u_capture_6 (.CLK(clk), .D(launched[6]), .QN(q[6]));
  DFFHQNx1_ASAP7_75t_R u_capture_7 (.CLK(clk), .D(launched[7]), .QN(q[7]));
  DFFHQNx1_ASAP7_75t_R u_capture_8 (.CLK(clk), .D(launched[8]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R u_capture_9 (.CLK(clk), .D(launched[9]), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_R u_capture_10 (.CLK(clk), .D(launched[10]), .QN(q[10]));
  DFFHQNx1_ASAP7_75t_R u_capture_11 (.CLK(clk), .D(launched[11]), .QN(q[11]));
  DFFHQNx1_ASAP7_75t_R u_capture_12 (.CLK(clk), .D(launched[12]), .QN(q[12]));
  DFFHQNx1_ASAP7_75t_R u_capture_13 (.CLK(clk), .D(launched[13]), .QN(q[13]));
  DFFHQNx1_ASAP7_75t_R u_capture_14 (.CLK(clk), .D(launched[14]), .QN(q[14]));
  DFFHQNx1_ASAP7_75t_R u_capture_15 (.CLK(clk), .D(launched[15]), .QN(q[15]));

endmodule
