// Multiply-accumulate in three stages with a full 64-bit residue check.
// The operands come routed as A times B plus C. EX1 recodes one factor in radix-4 Booth and compresses the 19 rows (17 partial
// products, the negate and sign-extension constants, the addend) to four. EX2
// compresses to two and adds the low half, and EX3 adds the high half, picks the result half and predicts its residue
// from the operand residues and the residue of the other half, because the whole
// 64-bit sum is congruent to the residue product plus the addend.
module vpu_lane_mac (
  input  logic              clk,
  input  logic              ex1_enable,
  input  logic              ex2_enable,
  input  vpu_pkg::lane_op_e op,
  input  logic [31:0]       a,
  input  logic [1:0]        a_residue,
  input  logic [31:0]       b,
  input  logic [1:0]        b_residue,
  input  logic [31:0]       c,
  input  logic [1:0]        c_residue,
  output logic [31:0]       result,
  output logic [1:0]        result_residue
);

  import vpu_pkg::*;
  import vpu_lane_pkg::*;

  // operand decode
  logic        x_signed;
  logic        y_signed;
  logic        negate;
  logic        accumulate;
  logic        high_half;
  logic [31:0] x;
  logic [31:0] y;
  logic [1:0]  x_residue;
  logic [1:0]  y_residue;
  logic [31:0] addend;
  logic [1:0]  addend_residue;

  assign x_signed   = op inside {OP_MULH, OP_MULHSU};
  assign y_signed   = op == OP_MULH;
  assign negate     = op inside {OP_NMSAC, OP_NMSUB};
  assign accumulate = op inside {OP_MACC, OP_NMSAC, OP_MADD, OP_NMSUB};
  assign high_half  = op inside {OP_MULH, OP_MULHU, OP_MULHSU};

  assign x         = a;
  assign y         = b;
  assign x_residue = a_residue;
  assign y_residue = b_residue;

  // Subtracting forms add the complement and invert the sum: C - P = ~(~C + P).
  assign addend         = accumulate ? (negate ? ~c : c) : 32'd0;
  assign addend_residue = accumulate ? (negate ? mod3_neg(c_residue) : c_residue) : 2'd0;

  // signed residues take off bit 31, worth 2^32 = 1 modulo 3
  logic [1:0] x_value_residue;
  logic [1:0] y_value_residue;
  logic [1:0] sum_residue;

  assign x_value_residue = x_signed ? mod3_sub(x_residue, 2'(x[31])) : x_residue;
  assign y_value_residue = y_signed ? mod3_sub(y_residue, 2'(y[31])) : y_residue;
  assign sum_residue     = mod3_add(mod3_mul(x_value_residue, y_value_residue), addend_residue);

  // Booth recoding
  logic [33:0] x_wide;
  logic [34:0] y_wide;

  assign x_wide = {{2{x_signed & x[31]}}, x};
  assign y_wide = {{2{y_signed & y[31]}}, y, 1'b0};

  function automatic logic [63:0] sign_constant();
    logic [63:0] total;
    total = '0;
    for (int i = 0; i < 17; i++) begin
      total = total + (64'd1 << (33 + 2 * i));
    end
    return -total;
  endfunction

  localparam logic [63:0] SIGN_CONSTANT = sign_constant();

  logic [63:0] rows [19];

  always_comb begin
    logic [2:0]  group;
    logic        single;
    logic        double;
    logic        minus;
    logic [33:0] magnitude;
    logic [33:0] partial;
    logic [63:0] negate_bits;

    negate_bits = '0;
    for (int i = 0; i < 17; i++) begin
      group     = y_wide[2*i +: 3];
      single    = group[0] ^ group[1];
      double    = (group == 3'b100) || (group == 3'b011);
      minus     = group[2];
      magnitude = single ? x_wide : (double ? {x_wide[32:0], 1'b0} : 34'd0);
      partial   = magnitude ^ {34{minus}};
      rows[i]   = 64'({~partial[33], partial[32:0]}) << (2 * i);
      negate_bits[2*i] = minus;
    end
    rows[17] = negate_bits | SIGN_CONSTANT;
    rows[18] = {32'd0, addend};
  end

  // carry-save compression, 19 to 4 rows
  function automatic logic [127:0] compress(input logic [63:0] p, input logic [63:0] q,
                                            input logic [63:0] r);
    logic [63:0] sum_bits;
    logic [63:0] carry_bits;
    sum_bits   = p ^ q ^ r;
    carry_bits = ((p & q) | (p & r) | (q & r)) << 1;
    return {carry_bits, sum_bits};
  endfunction

  logic [63:0] level1 [13];
  logic [63:0] level2 [9];
  logic [63:0] level3 [6];
  logic [63:0] level4 [4];

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      {level1[2*i+1], level1[2*i]} = compress(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[12] = rows[18];
    for (int i = 0; i < 4; i++) begin
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[8] = level1[12];
    for (int i = 0; i < 3; i++) begin
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      {level4[2*i+1], level4[2*i]} = compress(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
  end

  // EX2 registers
  logic [63:0] ex2_rows [4];
  logic        ex2_negate;
  logic        ex2_high_half;
  logic        ex2_signed;
  logic [1:0]  ex2_sum_residue;

  always_ff @(posedge clk) begin
    if (ex1_enable) begin
      ex2_rows        <= level4;
      ex2_negate      <= negate;
      ex2_high_half   <= high_half;
      ex2_signed      <= x_signed;
      ex2_sum_residue <= sum_residue;
    end
  end

  // final compression and the low half of the add; the high half stays in
  // carry-save form with the carry out of bit 31 until EX3
  logic [63:0] level5 [3];
  logic [63:0] level6 [2];
  logic [32:0] low_sum;

  always_comb begin
    {level5[1], level5[0]} = compress(ex2_rows[0], ex2_rows[1], ex2_rows[2]);
    level5[2] = ex2_rows[3];
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  assign low_sum = 33'(level6[0][31:0]) + 33'(level6[1][31:0]);

  // EX3 registers
  logic [31:0] ex3_low;
  logic        ex3_carry;
  logic [31:0] ex3_high_sum;
  logic [31:0] ex3_high_carry;
  logic        ex3_negate;
  logic        ex3_high_half;
  logic        ex3_signed;
  logic [1:0]  ex3_sum_residue;

  always_ff @(posedge clk) begin
    if (ex2_enable) begin
      ex3_low         <= low_sum[31:0];
      ex3_carry       <= low_sum[32];
      ex3_high_sum    <= level6[0][63:32];
      ex3_high_carry  <= level6[1][63:32];
      ex3_negate      <= ex2_negate;
      ex3_high_half   <= ex2_high_half;
      ex3_signed      <= ex2_signed;
      ex3_sum_residue <= ex2_sum_residue;
    end
  end

  logic [63:0] ex3_total;

  assign ex3_total = {ex3_high_sum + ex3_high_carry + 32'(ex3_carry), ex3_low};

  // result half and its predicted residue
  logic [31:0] other_half;
  logic [1:0]  other_residue;
  logic [1:0]  half_residue;

  assign other_half = ex3_high_half ? ex3_total[31:0] : ex3_total[63:32];

  vpu_lane_residue u_other_residue (
    .value  (other_half),
    .residue(other_residue)
  );

  // A negative signed product is 2^64 above its bit pattern, and 2^64 is 1 modulo 3.
  assign half_residue = mod3_add(mod3_sub(ex3_sum_residue, other_residue),
                                 2'(ex3_high_half && ex3_signed && ex3_total[63]));

  assign result         = ex3_high_half ? ex3_total[63:32] : (ex3_negate ? ~ex3_total[31:0] : ex3_total[31:0]);
  assign result_residue = ex3_negate ? mod3_neg(half_residue) : half_residue;

endmodule
