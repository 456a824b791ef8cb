module sta_clock_skewed (clk, d, q);
 input clk;
 input d;
 output q;

 wire clk_1;
 wire clk_2;
 wire clk_3;
 wire clk_4;
 wire clk_5;
 wire clk_6;
 wire clk_7;
 wire clk_8;
 wire clk_9;
 wire clk_10;
 wire early_q;

 BUFx2_ASAP7_75t_R delay_1 (.A(clk), .Y(clk_1));
 BUFx2_ASAP7_75t_R delay_2 (.A(clk_1), .Y(clk_2));
 BUFx2_ASAP7_75t_R delay_3 (.A(clk_2), .Y(clk_3));
 BUFx2_ASAP7_75t_R delay_4 (.A(clk_3), .Y(clk_4));
 BUFx2_ASAP7_75t_R delay_5 (.A(clk_4), .Y(clk_5));
 BUFx2_ASAP7_75t_R delay_6 (.A(clk_5), .Y(clk_6));
 BUFx2_ASAP7_75t_R delay_7 (.A(clk_6), .Y(clk_7));
 BUFx2_ASAP7_75t_R delay_8 (.A(clk_7), .Y(clk_8));
 BUFx2_ASAP7_75t_R delay_9 (.A(clk_8), .Y(clk_9));
 BUFx2_ASAP7_75t_R delay_10 (.A(clk_9), .Y(clk_10));
 DFFHQNx1_ASAP7_75t_R early (.CLK(clk), .D(d), .QN(early_q));
 DFFHQNx1_ASAP7_75t_R late (.CLK(clk_10), .D(early_q), .QN(q));
endmodule
