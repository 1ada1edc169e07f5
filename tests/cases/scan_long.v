// scan_sample with 1,001 flops on chain 0, a thousand in nested blocks of ten and one behind them
module scan_sample(clk, rst_n, scan_en, scan_mode, scan_in, scan_out, data_in);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  wire test_clk;
  wire spare;
  wire thousand_out;
  wire tail;
  wire sync_first;
  wire sync_second;
  wire sync_second_inverted;
  wire state;

  scan_thousand u_thousand (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, scan_in[0]}), .scan_out({spare, thousand_out}));
  sg13g2_sdfrbpq_1 \u_tail.word$_DFF_P_  (.CLK(clk), .D(data_in), .RESET_B(rst_n), .SCD(thousand_out), .SCE(scan_en), .Q(tail));
  sg13g2_buf_2 u_out0 (.A(tail), .X(scan_out[0]));

  sg13g2_mux2_1 u_clock_mux (.A0(data_in), .A1(clk), .S(scan_mode), .X(test_clk));
  sg13g2_sdfrbpq_1 \u_phy_ctrl.u_lock_sync.first[0]$_DFF_PP0_  (.CLK(test_clk), .D(data_in), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(sync_first));
  sg13g2_sdfrbpq_1 \u_phy_ctrl.u_lock_sync.q[0]$_DFF_PP0_  (.CLK(test_clk), .D(sync_first), .RESET_B(rst_n), .SCD(sync_first), .SCE(scan_en), .Q(sync_second));
  sg13g2_inv_1 u_invert (.A(sync_second), .Y(sync_second_inverted));
  sg13g2_sdfrbpq_1 \u_dec.state[0]$_DFF_P_  (.CLK(test_clk), .D(sync_second), .RESET_B(rst_n), .SCD(sync_second_inverted), .SCE(scan_en), .Q(state));
  assign scan_out[1] = state;
endmodule

module scan_ten(clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [10:0] link;

  assign link[0] = scan_in[0];
  sg13g2_sdfrbpq_1 \stage[0]$_DFF_P_  (.CLK(clk), .D(link[0]), .RESET_B(rst_n), .SCD(link[0]), .SCE(scan_en), .Q(link[1]));
  sg13g2_sdfrbpq_1 \stage[1]$_DFF_P_  (.CLK(clk), .D(link[1]), .RESET_B(rst_n), .SCD(link[1]), .SCE(scan_en), .Q(link[2]));
  sg13g2_sdfrbpq_1 \stage[2]$_DFF_P_  (.CLK(clk), .D(link[2]), .RESET_B(rst_n), .SCD(link[2]), .SCE(scan_en), .Q(link[3]));
  sg13g2_sdfrbpq_1 \stage[3]$_DFF_P_  (.CLK(clk), .D(link[3]), .RESET_B(rst_n), .SCD(link[3]), .SCE(scan_en), .Q(link[4]));
  sg13g2_sdfrbpq_1 \stage[4]$_DFF_P_  (.CLK(clk), .D(link[4]), .RESET_B(rst_n), .SCD(link[4]), .SCE(scan_en), .Q(link[5]));
  sg13g2_sdfrbpq_1 \stage[5]$_DFF_P_  (.CLK(clk), .D(link[5]), .RESET_B(rst_n), .SCD(link[5]), .SCE(scan_en), .Q(link[6]));
  sg13g2_sdfrbpq_1 \stage[6]$_DFF_P_  (.CLK(clk), .D(link[6]), .RESET_B(rst_n), .SCD(link[6]), .SCE(scan_en), .Q(link[7]));
  sg13g2_sdfrbpq_1 \stage[7]$_DFF_P_  (.CLK(clk), .D(link[7]), .RESET_B(rst_n), .SCD(link[7]), .SCE(scan_en), .Q(link[8]));
  sg13g2_sdfrbpq_1 \stage[8]$_DFF_P_  (.CLK(clk), .D(link[8]), .RESET_B(rst_n), .SCD(link[8]), .SCE(scan_en), .Q(link[9]));
  sg13g2_sdfrbpq_1 \stage[9]$_DFF_P_  (.CLK(clk), .D(link[9]), .RESET_B(rst_n), .SCD(link[9]), .SCE(scan_en), .Q(link[10]));
  assign scan_out = {scan_in[1], link[10]};
endmodule

module scan_hundred(clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [10:0] link;
  wire [9:0] spare;

  assign link[0] = scan_in[0];
  scan_ten u_block0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[0]}), .scan_out({spare[0], link[1]}));
  scan_ten u_block1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[1]}), .scan_out({spare[1], link[2]}));
  scan_ten u_block2 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[2]}), .scan_out({spare[2], link[3]}));
  scan_ten u_block3 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[3]}), .scan_out({spare[3], link[4]}));
  scan_ten u_block4 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[4]}), .scan_out({spare[4], link[5]}));
  scan_ten u_block5 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[5]}), .scan_out({spare[5], link[6]}));
  scan_ten u_block6 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[6]}), .scan_out({spare[6], link[7]}));
  scan_ten u_block7 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[7]}), .scan_out({spare[7], link[8]}));
  scan_ten u_block8 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[8]}), .scan_out({spare[8], link[9]}));
  scan_ten u_block9 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[9]}), .scan_out({spare[9], link[10]}));
  assign scan_out = {scan_in[1], link[10]};
endmodule

module scan_thousand(clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [10:0] link;
  wire [9:0] spare;

  assign link[0] = scan_in[0];
  scan_hundred u_block0 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[0]}), .scan_out({spare[0], link[1]}));
  scan_hundred u_block1 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[1]}), .scan_out({spare[1], link[2]}));
  scan_hundred u_block2 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[2]}), .scan_out({spare[2], link[3]}));
  scan_hundred u_block3 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[3]}), .scan_out({spare[3], link[4]}));
  scan_hundred u_block4 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[4]}), .scan_out({spare[4], link[5]}));
  scan_hundred u_block5 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[5]}), .scan_out({spare[5], link[6]}));
  scan_hundred u_block6 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[6]}), .scan_out({spare[6], link[7]}));
  scan_hundred u_block7 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[7]}), .scan_out({spare[7], link[8]}));
  scan_hundred u_block8 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[8]}), .scan_out({spare[8], link[9]}));
  scan_hundred u_block9 (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in({1'b0, link[9]}), .scan_out({spare[9], link[10]}));
  assign scan_out = {scan_in[1], link[10]};
endmodule
