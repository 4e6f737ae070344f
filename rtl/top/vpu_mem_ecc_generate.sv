// Memory SEC-DED check bits of one stored word
module vpu_mem_ecc_generate (
  input  logic [31:0] data,
  input  logic        poison,
  output logic [6:0]  check
);

  // A poisoned word gets check bits 0 and 1 inverted, which reads back as uncorrectable.
  assign check = vpu_pkg::mem_check(data) ^ {5'b0, poison, poison};

endmodule
