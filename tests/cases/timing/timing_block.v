// ===================================================================
// timing_block.v  Small block for the flat timing cases
// ===================================================================

module timing_block (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire clk_local;
 wire n_1;
 wire n_2;
 wire n_3;
 wire n_4;

 BUFx4_ASAP7_75t_R u_clk_buf (.A(clk), .Y(clk_local));
 DFFHQNx1_ASAP7_75t_R u_reg_a (.CLK(clk_local), .D(data_in), .QN(n_1));
 INVx1_ASAP7_75t_R u_inv_0 (.A(n_1), .Y(n_2));
 INVx1_ASAP7_75t_R u_inv_1 (.A(n_2), .Y(n_3));
 DFFHQNx1_ASAP7_75t_R u_reg_b (.CLK(clk_local), .D(n_3), .QN(n_4));
 BUFx2_ASAP7_75t_R u_out_buf (.A(n_4), .Y(data_out));
endmodule
