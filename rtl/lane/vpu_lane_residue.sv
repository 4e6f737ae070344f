// Residue modulo 3 of a 32-bit value, as a tree of 2-bit adders
module vpu_lane_residue (
  input  logic [31:0] value,
  output logic [1:0]  residue
);

  import vpu_lane_pkg::*;

  logic [1:0] level0 [16];
  logic [1:0] level1 [8];
  logic [1:0] level2 [4];
  logic [1:0] level3 [2];

  // bit pairs: b0 + 2 b1, with 3 folded to 0
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      level0[i] = {value[2*i+1] & ~value[2*i], value[2*i] & ~value[2*i+1]};
    end
    for (int i = 0; i < 8; i++) begin
      level1[i] = mod3_add(level0[2*i], level0[2*i+1]);
    end
    for (int i = 0; i < 4; i++) begin
      level2[i] = mod3_add(level1[2*i], level1[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      level3[i] = mod3_add(level2[2*i], level2[2*i+1]);
    end
  end

  assign residue = mod3_add(level3[0], level3[1]);

endmodule
