// A row of flops, each fed by its own input pin.
module notch_row (clk, d);
  input clk;
  input [31:0] d;

  DFFHQNx1_ASAP7_75t_R flop_0 (.CLK(clk), .D(d[0]));
  DFFHQNx1_ASAP7_75t_R flop_1 (.CLK(clk), .D(d[1]));
  DFFHQNx1_ASAP7_75t_R flop_2 (.CLK(clk), .D(d[2]));
  DFFHQNx1_ASAP7_75t_R flop_3 (.CLK(clk), .D(d[3]));
  DFFHQNx1_ASAP7_75t_R flop_4 (.CLK(clk), .D(d[4]));
  DFFHQNx1_ASAP7_75t_R flop_5 (.CLK(clk), .D(d[5]));
  DFFHQNx1_ASAP7_75t_R flop_6 (.CLK(clk), .D(d[6]));
  DFFHQNx1_ASAP7_75t_R flop_7 (.CLK(clk), .D(d[7]));
  DFFHQNx1_ASAP7_75t_R flop_8 (.CLK(clk), .D(d[8]));
  DFFHQNx1_ASAP7_75t_R flop_9 (.CLK(clk), .D(d[9]));
  DFFHQNx1_ASAP7_75t_R flop_10 (.CLK(clk), .D(d[10]));
  DFFHQNx1_ASAP7_75t_R flop_11 (.CLK(clk), .D(d[11]));
  DFFHQNx1_ASAP7_75t_R flop_12 (.CLK(clk), .D(d[12]));
  DFFHQNx1_ASAP7_75t_R flop_13 (.CLK(clk), .D(d[13]));
  DFFHQNx1_ASAP7_75t_R flop_14 (.CLK(clk), .D(d[14]));
  DFFHQNx1_ASAP7_75t_R flop_15 (.CLK(clk), .D(d[15]));
  DFFHQNx1_ASAP7_75t_R flop_16 (.CLK(clk), .D(d[16]));
  DFFHQNx1_ASAP7_75t_R flop_17 (.CLK(clk), .D(d[17]));
  DFFHQNx1_ASAP7_75t_R flop_18 (.CLK(clk), .D(d[18]));
  DFFHQNx1_ASAP7_75t_R flop_19 (.CLK(clk), .D(d[19]));
  DFFHQNx1_ASAP7_75t_R flop_20 (.CLK(clk), .D(d[20]));
  DFFHQNx1_ASAP7_75t_R flop_21 (.CLK(clk), .D(d[21]));
  DFFHQNx1_ASAP7_75t_R flop_22 (.CLK(clk), .D(d[22]));
  DFFHQNx1_ASAP7_75t_R flop_23 (.CLK(clk), .D(d[23]));
  DFFHQNx1_ASAP7_75t_R flop_24 (.CLK(clk), .D(d[24]));
  DFFHQNx1_ASAP7_75t_R flop_25 (.CLK(clk), .D(d[25]));
  DFFHQNx1_ASAP7_75t_R flop_26 (.CLK(clk), .D(d[26]));
  DFFHQNx1_ASAP7_75t_R flop_27 (.CLK(clk), .D(d[27]));
  DFFHQNx1_ASAP7_75t_R flop_28 (.CLK(clk), .D(d[28]));
  DFFHQNx1_ASAP7_75t_R flop_29 (.CLK(clk), .D(d[29]));
  DFFHQNx1_ASAP7_75t_R flop_30 (.CLK(clk), .D(d[30]));
  DFFHQNx1_ASAP7_75t_R flop_31 (.CLK(clk), .D(d[31]));

endmodule
