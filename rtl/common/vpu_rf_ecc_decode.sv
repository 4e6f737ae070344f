// SEC-DED decoder and corrector for a register-file word
module vpu_rf_ecc_decode (
  input  logic [41:0] word,
  output logic [34:0] payload,
  output logic        corrected,
  output logic        uncorrectable
);

  logic [34:0] received;
  logic [5:0]  check;
  logic [5:0]  syndrome;
  logic        parity;

  assign received = word[34:0];
  assign check    = 6'(vpu_pkg::rf_check(received));
  assign syndrome = check ^ word[40:35];
  assign parity   = ^word;

  // correction by Hamming position
  always_comb begin
    for (int i = 0; i < 35; i++) begin
      payload[i] = received[i] ^ (parity && syndrome == 6'(vpu_pkg::data_position(i)));
    end
  end

  // A parity error with a syndrome of 0 or a power of two is a flipped check bit.
  // Above position 41 the syndrome points at no bit, so the error is multiple.
  assign corrected     = parity && syndrome <= 6'd41;
  assign uncorrectable = parity ? !corrected : syndrome != 6'd0;

endmodule
