// ===================================================================
// scan_top_reset.v  Top whose reset is not held off in shift
// ===================================================================

module scan_top (clk, rst_n, axi_rst_n, data_in, data_out, scan_in, scan_out, scan_en, test_mode);
 input clk;
 input rst_n;
 input axi_rst_n;
 input [1:0] data_in;
 output data_out;
 input [4:0] scan_in;
 output [4:0] scan_out;
 input scan_en;
 input test_mode;

 wire block_out_0;
 wire block_out_1;
 wire reset_held_n;
 wire n_0;
 wire n_1;
 wire n_2;
 wire n_3;
 wire n_4;

 // Chains 0 to 3 run through the blocks
 scan_block u_block_0 (.clk(clk), .rst_n(rst_n), .data_in(data_in), .data_out(block_out_0),
     .scan_in(scan_in[1:0]), .scan_out(scan_out[1:0]), .scan_en(scan_en), .test_mode(test_mode));
 scan_block u_block_1 (.clk(clk), .rst_n(rst_n), .data_in({block_out_0, data_in[0]}), .data_out(block_out_1),
     .scan_in({scan_in[3], scan_in[2]}), .scan_out({scan_out[3], scan_out[2]}), .scan_en(scan_en),
     .test_mode(test_mode));

 // Chain 4: a plain scan register, then an asynchronous-reset register behind a scan mux
 SDFHx1_ASAP7_75t_R u_top_reg_0 (.CLK(clk), .D(block_out_1), .SE(scan_en), .SI(scan_in[4]), .QN(n_0));
 OR2x2_ASAP7_75t_R u_reset_hold (.A(axi_rst_n), .B(test_mode), .Y(reset_held_n));
 AO22x1_ASAP7_75t_R u_scan_mux (.A1(scan_en), .A2(n_0), .B1(n_1), .B2(block_out_1), .Y(n_2));
 INVx1_ASAP7_75t_R u_scan_en_inv (.A(scan_en), .Y(n_1));
 DFFASRHQNx1_ASAP7_75t_R u_top_reg_1 (.CLK(clk), .D(n_2), .RESETN(axi_rst_n), .SETN(1'b1), .QN(n_3));
 BUFx2_ASAP7_75t_R u_out_buf (.A(n_3), .Y(n_4));
 assign scan_out[4] = n_4;
 assign data_out = n_4;
endmodule
