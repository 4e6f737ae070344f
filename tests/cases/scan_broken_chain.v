// Two scan chains of three flops, the second cut after its first flop

module scan_broken_chain (clk, rst_n, scan_en, test_mode, scan_in, scan_out);
  input clk, rst_n, scan_en, test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [5:0] q;
  wire low;

  sg13g2_tielo tie (.L_LO(low));
  sg13g2_sdfrbpq_1 chain0_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en), .Q(q[0]));
  sg13g2_sdfrbpq_1 chain0_1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q[0]), .SCE(scan_en), .Q(q[1]));
  sg13g2_sdfrbpq_1 chain0_2 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q[1]), .SCE(scan_en), .Q(q[2]));
  sg13g2_sdfrbpq_1 chain1_0 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en), .Q(q[3]));
  sg13g2_sdfrbpq_1 chain1_1 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(low), .SCE(scan_en), .Q(q[4]));
  sg13g2_sdfrbpq_1 chain1_2 (.CLK(clk), .D(low), .RESET_B(rst_n), .SCD(q[4]), .SCE(scan_en), .Q(q[5]));
  assign scan_out = {q[5], q[2]};
endmodule
