// Load-buffer macro: one RM_IHPSG13_1P_64x64_c2_bm_bist, 42 bits used
module vpu_sram_64x64 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [5:0]  address,
  input  logic [41:0] write_data,
  output logic [41:0] read_data
);

  logic [63:0] data_out;

  // The spare bits are written as zero with every word, so they never hold X.
  RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (read | write),
    .A_WEN      (write),
    .A_REN      (read),
    .A_ADDR     (address),
    .A_DIN      ({22'b0, write_data}),
    .A_DLY      (1'b1),
    .A_DOUT     (data_out),
    .A_BM       ({64{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(6'b0),
    .A_BIST_DIN (64'b0),
    .A_BIST_BM  (64'b0)
  );

  assign read_data = data_out[41:0];

  logic unused_spare;

  assign unused_spare = ^data_out[63:42];

endmodule
