// EX1 integer unit with the predicted residue of its result
module vpu_lane_alu (
  input  vpu_pkg::lane_op_e op,
  input  logic [31:0]       a,
  input  logic [1:0]        a_residue,
  input  logic [31:0]       b,
  input  logic [1:0]        b_residue,
  output logic [31:0]       result,
  output logic [1:0]        result_residue,
  output logic              less
);

  import vpu_pkg::*;
  import vpu_lane_pkg::*;

  // adder operands
  logic        subtract;
  logic        swap;
  logic [31:0] adder_x;
  logic [31:0] adder_y;
  logic [1:0]  adder_x_residue;
  logic [1:0]  adder_y_residue;
  logic [32:0] sum;
  logic [1:0]  sum_residue;

  assign subtract = op inside {OP_SUB, OP_RSUB, OP_MIN, OP_MINU, OP_MAX, OP_MAXU};
  assign swap     = op == OP_RSUB;

  assign adder_x         = swap ? b : a;
  assign adder_y         = subtract ? ~(swap ? a : b) : b;
  assign adder_x_residue = swap ? b_residue : a_residue;
  assign adder_y_residue = subtract ? mod3_neg(swap ? a_residue : b_residue) : b_residue;

  assign sum = 33'(adder_x) + 33'(adder_y) + 33'(subtract);

  // A carry out of bit 31 is worth 2^32, which is 1 modulo 3.
  assign sum_residue = mod3_sub(mod3_add(mod3_add(adder_x_residue, adder_y_residue), 2'(subtract)),
                                2'(sum[32]));

  // comparison from the subtraction a - b
  logic signed_compare;

  assign signed_compare = op inside {OP_MIN, OP_MAX};
  assign less = (signed_compare && a[31] != b[31]) ? a[31] : !sum[32];

  // shifter
  logic [4:0]  shift;
  logic [31:0] low_mask;
  logic [31:0] high_mask;
  logic [31:0] out_mask;
  logic [31:0] shifted;

  assign shift = b[4:0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      low_mask[i]  = 5'(i) < shift;
      high_mask[i] = 5'(31 - i) < shift;
    end
  end

  // bits that leave the word: the low ones for right shifts, the high ones for a left shift
  assign out_mask = op == OP_SLL ? high_mask : low_mask;

  always_comb begin
    case (op)
      OP_SLL:  shifted = a << shift;
      OP_SRA:  shifted = 32'($signed(a) >>> shift);
      default: shifted = a >> shift;
    endcase
  end

  // independent term for the logic and shift predictions
  logic        is_shift;
  logic [31:0] term;
  logic [1:0]  term_residue;

  assign is_shift = op inside {OP_SLL, OP_SRL, OP_SRA};
  assign term     = is_shift ? (a & out_mask) : (a & b);

  vpu_lane_residue u_term_residue (
    .value  (term),
    .residue(term_residue)
  );

  // Shifting by s scales by 2^s, which is 1 or 2 modulo 3 and its own inverse.
  // An arithmetic shift works on the signed value and adds bit 31 back at the end.
  logic [1:0] scale;
  logic [1:0] shift_base;
  logic [1:0] shift_residue;

  assign scale         = shift[0] ? 2'd2 : 2'd1;
  assign shift_base    = op == OP_SRA ? mod3_sub(a_residue, 2'(a[31])) : a_residue;
  assign shift_residue = mod3_add(mod3_mul(scale, mod3_sub(shift_base, term_residue)),
                                  op == OP_SRA ? 2'(a[31]) : 2'd0);

  // result and prediction
  logic [1:0] operand_sum;

  assign operand_sum = mod3_add(a_residue, b_residue);

  always_comb begin
    case (op)
      OP_ADD, OP_SUB, OP_RSUB: begin
        result         = sum[31:0];
        result_residue = sum_residue;
      end
      OP_AND: begin
        result         = a & b;
        result_residue = term_residue;
      end
      OP_OR: begin
        result         = a | b;
        result_residue = mod3_sub(operand_sum, term_residue);
      end
      OP_XOR: begin
        result         = a ^ b;
        result_residue = mod3_add(operand_sum, term_residue);
      end
      OP_SLL, OP_SRL, OP_SRA: begin
        result         = shifted;
        result_residue = shift_residue;
      end
      OP_MIN, OP_MINU: begin
        result         = less ? a : b;
        result_residue = less ? a_residue : b_residue;
      end
      OP_MAX, OP_MAXU: begin
        result         = less ? b : a;
        result_residue = less ? b_residue : a_residue;
      end
      OP_STORE, OP_MVXS: begin
        result         = a;
        result_residue = a_residue;
      end
      default: begin
        result         = b;
        result_residue = b_residue;
      end
    endcase
  end

endmodule
