// Register-file bank: one RM_IHPSG13_1P_256x48_c2_bm_bist, 42 bits used
module vpu_sram_256x48 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [41:0] write_data,
  output logic [41:0] read_data
);

  logic [47:0] data_out;

  // The six spare bits are written as zero with every word, so they never hold X.
  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (read | write),
    .A_WEN      (write),
    .A_REN      (read),
    .A_ADDR     (address),
    .A_DIN      ({6'b0, write_data}),
    .A_DLY      (1'b1),
    .A_DOUT     (data_out),
    .A_BM       ({48{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'b0),
    .A_BIST_DIN (48'b0),
    .A_BIST_BM  (48'b0)
  );

  assign read_data = data_out[41:0];

endmodule
