// scan_sample with chain 0 behind a clock gate that scan_en does not open
module scan_sample(clk, rst_n, scan_en, scan_mode, scan_in, scan_out, data_in);
  input clk;
  input rst_n;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  wire gated_clk;
  wire test_clk;
  wire stage0;
  wire stage0_buffered;
  wire stage1;
  wire stage2;
  wire sync_first;
  wire sync_second;
  wire sync_second_inverted;
  wire state;

  sg13g2_slgcp_1 u_gate (.CLK(clk), .GATE(1'b0), .SCE(1'b0), .GCLK(gated_clk));
  sg13g2_mux2_1 u_clock_mux (.A0(data_in), .A1(clk), .S(scan_mode), .X(test_clk));

  sg13g2_sdfrbpq_1 \u_fifo.word[0]$_DFF_P_  (.CLK(gated_clk), .D(data_in), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(stage0));
  sg13g2_buf_1 u_hold (.A(stage0), .X(stage0_buffered));
  sg13g2_sdfrbpq_1 \u_fifo.word[1]$_DFF_P_  (.CLK(gated_clk), .D(stage0), .RESET_B(rst_n), .SCD(stage0_buffered), .SCE(scan_en), .Q(stage1));
  sg13g2_sdfrbpq_1 \u_fifo.word[2]$_DFF_P_  (.CLK(gated_clk), .D(stage1), .RESET_B(rst_n), .SCD(stage1), .SCE(scan_en), .Q(stage2));
  sg13g2_buf_2 u_out0 (.A(stage2), .X(scan_out[0]));

  sg13g2_sdfrbpq_1 \u_phy_ctrl.u_lock_sync.first[0]$_DFF_PP0_  (.CLK(test_clk), .D(data_in), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(sync_first));
  sg13g2_sdfrbpq_1 \u_phy_ctrl.u_lock_sync.q[0]$_DFF_PP0_  (.CLK(test_clk), .D(sync_first), .RESET_B(rst_n), .SCD(sync_first), .SCE(scan_en), .Q(sync_second));
  sg13g2_inv_1 u_invert (.A(sync_second), .Y(sync_second_inverted));
  sg13g2_sdfrbpq_1 \u_dec.state[0]$_DFF_P_  (.CLK(test_clk), .D(sync_second), .RESET_B(rst_n), .SCD(sync_second_inverted), .SCE(scan_en), .Q(state));
  assign scan_out[1] = state;
endmodule
