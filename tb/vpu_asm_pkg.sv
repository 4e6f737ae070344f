`timescale 1ns/1ps

// Instruction encoders for the vector subset
package vpu_asm_pkg;

  localparam logic [6:0] OPCODE_VECTOR = 7'b1010111;
  localparam logic [6:0] OPCODE_LOAD   = 7'b0000111;
  localparam logic [6:0] OPCODE_STORE  = 7'b0100111;

  localparam logic [2:0] FUNCT3_IVV = 3'b000;
  localparam logic [2:0] FUNCT3_MVV = 3'b010;
  localparam logic [2:0] FUNCT3_IVI = 3'b011;
  localparam logic [2:0] FUNCT3_IVX = 3'b100;
  localparam logic [2:0] FUNCT3_MVX = 3'b110;
  localparam logic [2:0] FUNCT3_CFG = 3'b111;

  // SEW = 32, LMUL = 1, tail and mask agnostic
  localparam logic [10:0] VTYPE_E32 = 11'h0D0;

  typedef enum int {
    MN_ADD, MN_SUB, MN_RSUB, MN_AND, MN_OR, MN_XOR, MN_SLL, MN_SRL, MN_SRA,
    MN_MIN, MN_MINU, MN_MAX, MN_MAXU, MN_MV,
    MN_MUL, MN_MULH, MN_MULHU, MN_MULHSU,
    MN_MACC, MN_NMSAC, MN_MADD, MN_NMSUB
  } mnemonic_e;

  localparam int MNEMONIC_COUNT = 22;

  typedef enum int {FORM_VV, FORM_VX, FORM_VI} form_e;

  function automatic logic [5:0] funct6_of(mnemonic_e mnemonic);
    case (mnemonic)
      MN_ADD:    return 6'b000000;
      MN_SUB:    return 6'b000010;
      MN_RSUB:   return 6'b000011;
      MN_MINU:   return 6'b000100;
      MN_MIN:    return 6'b000101;
      MN_MAXU:   return 6'b000110;
      MN_MAX:    return 6'b000111;
      MN_AND:    return 6'b001001;
      MN_OR:     return 6'b001010;
      MN_XOR:    return 6'b001011;
      MN_MV:     return 6'b010111;
      MN_SLL:    return 6'b100101;
      MN_SRL:    return 6'b101000;
      MN_SRA:    return 6'b101001;
      MN_MULHU:  return 6'b100100;
      MN_MUL:    return 6'b100101;
      MN_MULHSU: return 6'b100110;
      MN_MULH:   return 6'b100111;
      MN_MADD:   return 6'b101001;
      MN_NMSUB:  return 6'b101011;
      MN_MACC:   return 6'b101101;
      MN_NMSAC:  return 6'b101111;
      default:   return 6'b111111;
    endcase
  endfunction

  function automatic bit is_mac_group(mnemonic_e mnemonic);
    return mnemonic >= MN_MUL;
  endfunction

  function automatic bit has_form(mnemonic_e mnemonic, form_e form);
    case (form)
      FORM_VV: return mnemonic != MN_RSUB;
      FORM_VX: return 1'b1;
      FORM_VI: return mnemonic inside {MN_ADD, MN_RSUB, MN_AND, MN_OR, MN_XOR,
                                       MN_SLL, MN_SRL, MN_SRA, MN_MV};
      default: return 1'b0;
    endcase
  endfunction

  // operand field is vs1, rs1 or the immediate, by form
  function automatic logic [31:0] encode_op(mnemonic_e mnemonic, form_e form, int vd, int vs2, int operand);
    logic [2:0] funct3;
    logic [4:0] source2;
    if (is_mac_group(mnemonic)) funct3 = (form == FORM_VV) ? FUNCT3_MVV : FUNCT3_MVX;
    else if (form == FORM_VV) funct3 = FUNCT3_IVV;
    else if (form == FORM_VX) funct3 = FUNCT3_IVX;
    else funct3 = FUNCT3_IVI;
    source2 = (mnemonic == MN_MV) ? 5'd0 : 5'(vs2);
    return {funct6_of(mnemonic), 1'b1, source2, 5'(operand), funct3, 5'(vd), OPCODE_VECTOR};
  endfunction

  function automatic logic [31:0] vsetvli(int rd, int rs1, logic [10:0] vtype = VTYPE_E32);
    return {1'b0, vtype, 5'(rs1), FUNCT3_CFG, 5'(rd), OPCODE_VECTOR};
  endfunction

  function automatic logic [31:0] vsetivli(int rd, int avl, logic [9:0] vtype = 10'h0D0);
    return {2'b11, vtype, 5'(avl), FUNCT3_CFG, 5'(rd), OPCODE_VECTOR};
  endfunction

  function automatic logic [31:0] vsetvl(int rd, int rs1, int rs2);
    return {7'b1000000, 5'(rs2), 5'(rs1), FUNCT3_CFG, 5'(rd), OPCODE_VECTOR};
  endfunction

  function automatic logic [31:0] vle32(int vd, int rs1 = 10);
    return {3'b000, 1'b0, 2'b00, 1'b1, 5'd0, 5'(rs1), 3'b110, 5'(vd), OPCODE_LOAD};
  endfunction

  function automatic logic [31:0] vlse32(int vd, int rs1 = 10, int rs2 = 11);
    return {3'b000, 1'b0, 2'b10, 1'b1, 5'(rs2), 5'(rs1), 3'b110, 5'(vd), OPCODE_LOAD};
  endfunction

  function automatic logic [31:0] vse32(int vs3, int rs1 = 10);
    return {3'b000, 1'b0, 2'b00, 1'b1, 5'd0, 5'(rs1), 3'b110, 5'(vs3), OPCODE_STORE};
  endfunction

  function automatic logic [31:0] vsse32(int vs3, int rs1 = 10, int rs2 = 11);
    return {3'b000, 1'b0, 2'b10, 1'b1, 5'(rs2), 5'(rs1), 3'b110, 5'(vs3), OPCODE_STORE};
  endfunction

  function automatic logic [31:0] vmv_x_s(int rd, int vs2);
    return {6'b010000, 1'b1, 5'(vs2), 5'd0, FUNCT3_MVV, 5'(rd), OPCODE_VECTOR};
  endfunction

  function automatic logic [31:0] vmv_s_x(int vd, int rs1 = 10);
    return {6'b010000, 1'b1, 5'd0, 5'(rs1), FUNCT3_MVX, 5'(vd), OPCODE_VECTOR};
  endfunction

  function automatic logic [31:0] vadd_vv(int vd, int vs2, int vs1);
    return encode_op(MN_ADD, FORM_VV, vd, vs2, vs1);
  endfunction

  function automatic logic [31:0] vmv_v_x(int vd, int rs1 = 10);
    return encode_op(MN_MV, FORM_VX, vd, 0, rs1);
  endfunction

endpackage
