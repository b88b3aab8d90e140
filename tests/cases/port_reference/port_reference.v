// Two flops on a three-buffer clock tree, with one feed-through and a path to and from each flop.
module port_reference (clk, feed_in, feed_out, data_in, data_out);
  input clk;
  input feed_in;
  input data_in;
  output feed_out;
  output data_out;

  wire clk_0, clk_1, clk_2;
  wire first_q, second_q;

  BUFx2_ASAP7_75t_R clock_buffer_0 (.A(clk), .Y(clk_0));
  BUFx2_ASAP7_75t_R clock_buffer_1 (.A(clk_0), .Y(clk_1));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.A(clk_1), .Y(clk_2));

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk_2), .D(data_in), .QN(first_q));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk_2), .D(first_q), .QN(second_q));
  BUFx2_ASAP7_75t_R data_buffer (.A(second_q), .Y(data_out));

  BUFx2_ASAP7_75t_R feed_buffer (.A(feed_in), .Y(feed_out));
endmodule
