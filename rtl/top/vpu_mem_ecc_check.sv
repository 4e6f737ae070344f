// Memory SEC-DED check and correction of one 32-bit word
module vpu_mem_ecc_check (
  input  logic [31:0] data_in,
  input  logic [6:0]  check_in,
  output logic [31:0] data_out,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [5:0]  expected;
  logic [5:0]  syndrome;
  logic        parity;
  logic [31:0] flip;
  logic        check_bit;

  assign expected = 6'(vpu_pkg::mem_check(data_in));
  assign syndrome = expected ^ check_in[5:0];
  assign parity   = ^{data_in, check_in};

  // data bit i sits at Hamming position p(i)
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      flip[i] = parity && syndrome == 6'(vpu_pkg::data_position(i));
    end
  end

  assign check_bit     = (syndrome & (syndrome - 6'd1)) == 6'd0;
  assign data_out      = data_in ^ flip;
  assign corrected     = parity && (check_bit || |flip);
  assign uncorrectable = parity ? !(check_bit || |flip) : syndrome != 6'd0;

endmodule
