// ===================================================================
// scan_block.v  Small stitched block with two scan chains
// ===================================================================

module scan_block (clk, rst_n, data_in, data_out, scan_in, scan_out, scan_en, test_mode);
 input clk;
 input rst_n;
 input [1:0] data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input scan_en;
 input test_mode;

 wire clk_gated;
 wire enable_q;
 wire scan_en_buf;
 wire n_0;
 wire n_1;
 wire n_2;
 wire n_3;
 wire n_4;
 wire n_5;
 wire n_6;

 // Chain 0: three registers and a repeater
 BUFx2_ASAP7_75t_R u_se_buf (.A(scan_en), .Y(scan_en_buf));
 NAND2xp5_ASAP7_75t_R u_logic_0 (.A(data_in[0]), .B(rst_n), .Y(n_0));
 SDFHx1_ASAP7_75t_R u_reg_0 (.CLK(clk), .D(n_0), .SE(scan_en_buf), .SI(scan_in[0]), .QN(enable_q));
 SDFHx1_ASAP7_75t_R u_reg_1 (.CLK(clk), .D(data_in[1]), .SE(scan_en_buf), .SI(enable_q), .QN(n_1));
 BUFx2_ASAP7_75t_R u_chain_buf (.A(n_1), .Y(n_2));
 SDFHx1_ASAP7_75t_R u_reg_2 (.CLK(clk), .D(n_1), .SE(scan_en_buf), .SI(n_2), .QN(scan_out[0]));

 // Chain 1: two registers behind a clock gate
 ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(enable_q), .SE(test_mode), .GCLK(clk_gated));
 NOR2xp33_ASAP7_75t_R u_logic_1 (.A(n_1), .B(data_in[0]), .Y(n_3));
 SDFHx1_ASAP7_75t_R u_reg_3 (.CLK(clk_gated), .D(n_3), .SE(scan_en_buf), .SI(scan_in[1]), .QN(n_4));
 INVx1_ASAP7_75t_R u_chain_inv (.A(n_4), .Y(n_5));
 SDFHx1_ASAP7_75t_R u_reg_4 (.CLK(clk_gated), .D(n_4), .SE(scan_en_buf), .SI(n_5), .QN(n_6));
 assign scan_out[1] = n_6;
 assign data_out = n_6;
endmodule
