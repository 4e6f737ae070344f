// RVV decoder from an instruction word to a lane operation or a vsetvl result
module vpu_decoder
  import vpu_pkg::*;
(
  input  logic [31:0] instr,
  input  logic [31:0] rs1_value,
  input  logic [31:0] rs2_value,
  input  logic        vill,
  input  logic [7:0]  vl,

  output logic        illegal,
  output logic        is_config,
  output logic [7:0]  config_vl,
  output logic        config_vill,
  output logic        has_work,
  output lane_op_e    op,
  output logic        bscalar,
  output logic [4:0]  vd,
  output logic [4:0]  vs1,
  output logic [4:0]  vs2,
  output logic [31:0] scalar,
  output logic        is_memory,
  output logic        strided,
  output logic        returns_scalar,
  output logic [2:0]  last_quad
);

  localparam logic [6:0] OPCODE_LOAD_FP  = 7'b0000111;
  localparam logic [6:0] OPCODE_STORE_FP = 7'b0100111;
  localparam logic [6:0] OPCODE_OP_V     = 7'b1010111;

  localparam logic [2:0] OPIVV = 3'b000;
  localparam logic [2:0] OPMVV = 3'b010;
  localparam logic [2:0] OPIVI = 3'b011;
  localparam logic [2:0] OPIVX = 3'b100;
  localparam logic [2:0] OPMVX = 3'b110;
  localparam logic [2:0] OPCFG = 3'b111;

  logic [6:0]  opcode;
  logic [2:0]  funct3;
  logic [5:0]  funct6;
  logic        vm;
  logic [4:0]  rd;
  logic [4:0]  rs1;
  logic [31:0] immediate;

  assign opcode    = instr[6:0];
  assign funct3    = instr[14:12];
  assign funct6    = instr[31:26];
  assign vm        = instr[25];
  assign rd        = instr[11:7];
  assign rs1       = instr[19:15];
  assign immediate = {{27{instr[19]}}, instr[19:15]};

  // vsetvl family
  logic        config_valid;
  logic [31:0] vtype;
  logic [31:0] avl;
  logic        vtype_ok;

  always_comb begin
    config_valid = 1'b0;
    vtype        = '0;
    avl          = 32'(vl);
    if (opcode == OPCODE_OP_V && funct3 == OPCFG) begin
      if (instr[31] == 1'b0) begin
        config_valid = 1'b1;
        vtype        = {21'd0, instr[30:20]};
      end else if (instr[31:30] == 2'b11) begin
        config_valid = 1'b1;
        vtype        = {22'd0, instr[29:20]};
      end else if (instr[31:25] == 7'b1000000) begin
        config_valid = 1'b1;
        vtype        = rs2_value;
      end
    end

    if (instr[31:30] == 2'b11) begin
      avl = {27'd0, rs1};
    end else if (rs1 != 5'd0) begin
      avl = rs1_value;
    end else if (rd != 5'd0) begin
      avl = 32'(VLMAX);
    end
  end

  // only SEW = 32 and LMUL = 1, with vta and vma free
  assign vtype_ok    = vtype[31:8] == 24'd0 && vtype[5:3] == 3'b010 && vtype[2:0] == 3'b000;
  assign config_vill = !vtype_ok;

  always_comb begin
    if (!vtype_ok) begin
      config_vl = 8'd0;
    end else if (avl > 32'(VLMAX)) begin
      config_vl = 8'(VLMAX);
    end else begin
      config_vl = avl[7:0];
    end
  end

  // vector operations
  logic vector_valid;

  always_comb begin
    vector_valid   = 1'b0;
    op             = OP_ADD;
    bscalar        = 1'b0;
    scalar         = '0;
    is_memory      = 1'b0;
    strided        = 1'b0;
    returns_scalar = 1'b0;
    vd             = instr[11:7];
    vs1            = instr[19:15];
    vs2            = instr[24:20];

    if (opcode == OPCODE_OP_V && (funct3 == OPIVV || funct3 == OPIVX || funct3 == OPIVI)) begin
      bscalar = funct3 != OPIVV;
      scalar  = funct3 == OPIVI ? immediate : rs1_value;
      vector_valid = 1'b1;
      unique case (funct6)
        6'b000000: op = OP_ADD;
        6'b000010: op = OP_SUB;
        6'b000011: op = OP_RSUB;
        6'b000100: op = OP_MINU;
        6'b000101: op = OP_MIN;
        6'b000110: op = OP_MAXU;
        6'b000111: op = OP_MAX;
        6'b001001: op = OP_AND;
        6'b001010: op = OP_OR;
        6'b001011: op = OP_XOR;
        6'b100101: op = OP_SLL;
        6'b101000: op = OP_SRL;
        6'b101001: op = OP_SRA;
        6'b010111: op = OP_MV;
        default:   vector_valid = 1'b0;
      endcase

      // forms that RVV does not define
      if (funct3 == OPIVI && funct6 inside {6'b000010, 6'b000100, 6'b000101, 6'b000110, 6'b000111}) begin
        vector_valid = 1'b0;
      end
      if (funct3 == OPIVV && funct6 == 6'b000011) begin
        vector_valid = 1'b0;
      end
      if (funct6 == 6'b010111 && instr[24:20] != 5'd0) begin
        vector_valid = 1'b0;
      end
    end

    if (opcode == OPCODE_OP_V && (funct3 == OPMVV || funct3 == OPMVX)) begin
      bscalar = funct3 == OPMVX;
      scalar  = rs1_value;
      vector_valid = 1'b1;
      unique case (funct6)
        6'b100100: op = OP_MULHU;
        6'b100101: op = OP_MUL;
        6'b100110: op = OP_MULHSU;
        6'b100111: op = OP_MULH;
        6'b101001: op = OP_MADD;
        6'b101011: op = OP_NMSUB;
        6'b101101: op = OP_MACC;
        6'b101111: op = OP_NMSAC;
        6'b010000: begin
          if (funct3 == OPMVV) begin
            op             = OP_MVXS;
            returns_scalar = 1'b1;
            vector_valid   = instr[19:15] == 5'd0;
          end else begin
            op           = OP_MVSX;
            vector_valid = instr[24:20] == 5'd0;
          end
        end
        default: vector_valid = 1'b0;
      endcase
    end

    if ((opcode == OPCODE_LOAD_FP || opcode == OPCODE_STORE_FP) && funct3 == 3'b110
        && instr[31:28] == 4'd0) begin
      op        = opcode == OPCODE_LOAD_FP ? OP_LOAD : OP_STORE;
      is_memory = 1'b1;
      strided   = instr[27:26] == 2'b10;
      vector_valid = (instr[27:26] == 2'b00 && instr[24:20] == 5'd0) || instr[27:26] == 2'b10;
    end
  end

  assign is_config = config_valid;
  assign illegal   = !config_valid && (!vector_valid || !vm || vill);

  // quads to issue
  always_comb begin
    if (op == OP_MVXS || op == OP_MVSX) begin
      has_work  = op == OP_MVXS || vl != 8'd0;
      last_quad = 3'd0;
    end else begin
      has_work  = vl != 8'd0;
      last_quad = 3'((vl - 8'd1) >> 4);
    end
  end

endmodule
