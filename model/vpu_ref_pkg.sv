`timescale 1ns/1ps

// Reference model of the vector unit at the architectural level
//
// The model executes each instruction completely when the unit accepts it,
// in dispatch order, on its own register file and memory image. It predicts
// the scalar results, the memory contents, the memory error counters and the
// order of the beats that the memory port must show. Timing, replays and
// register-file upsets are not modelled, because they are invisible at the
// ports apart from the counters that the tests check directly.
package vpu_ref_pkg;

  import vpu_pkg::*;

  localparam int ELEMENTS = VLMAX;

  typedef enum int {KIND_SET, KIND_LOAD, KIND_STORE, KIND_ARITH, KIND_MVXS, KIND_MVSX} kind_e;

  typedef enum int {FORM_VECTOR, FORM_SCALAR, FORM_IMMEDIATE} operand_form_e;

  typedef struct {
    bit            legal;
    kind_e         kind;
    lane_op_e      op;
    operand_form_e form;
    int            vd;
    int            vs1;
    int            vs2;
    int            rs1;
    int            rd;
    logic [31:0]   immediate;
    bit            strided;
    logic [31:0]   vtype_immediate;
    int            set_variant;
  } decoded_t;

  // one beat that the memory port must carry, in stream order
  typedef struct {
    logic [31:0] address;
    logic [2:0]  size;
    logic [15:0] strobe;
    bit          optional;
  } beat_t;

  typedef struct {
    logic [31:0] data;
    bit          poison;
  } scalar_t;

  // deterministic contents of memory that nothing has written
  function automatic logic [31:0] default_data(logic [31:0] word_address);
    logic [31:0] value;
    value = word_address * 32'h9E3779B1;
    value = value ^ (value >> 15);
    value = value * 32'h85EBCA77;
    return value ^ (value >> 13);
  endfunction

  function automatic logic [38:0] encode_memory(logic [31:0] data);
    return {mem_check(data), data};
  endfunction

  // memory code decode: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int decode_memory(logic [38:0] word, output logic [31:0] data);
    logic [6:0] check;
    logic [5:0] syndrome;
    logic       parity;
    data = word[31:0];
    check = mem_check(word[31:0]);
    syndrome = check[5:0] ^ word[37:32];
    parity = ^word;
    if (syndrome == 0 && !parity) return 0;
    if (!parity) return 2;
    if (syndrome == 0 || $countones(syndrome) == 1) return 1;
    for (int i = 0; i < 32; i++) begin
      if (data_position(i) == int'(syndrome)) begin
        data[i] = ~data[i];
        return 1;
      end
    end
    return 2;
  endfunction

  function automatic logic [31:0] signed_high(logic [31:0] a, logic [31:0] b, bit a_signed, bit b_signed);
    logic signed [65:0] left;
    logic signed [65:0] right;
    logic signed [65:0] product;
    left = a_signed ? 66'($signed(a)) : 66'(a);
    right = b_signed ? 66'($signed(b)) : 66'(b);
    product = left * right;
    return product[63:32];
  endfunction

  // element operation: a from vs2, b from vs1 or the scalar, c from vd
  function automatic logic [31:0] element_result(lane_op_e op, logic [31:0] a, logic [31:0] b, logic [31:0] c);
    logic [31:0] product;
    case (op)
      OP_ADD:    return a + b;
      OP_SUB:    return a - b;
      OP_RSUB:   return b - a;
      OP_AND:    return a & b;
      OP_OR:     return a | b;
      OP_XOR:    return a ^ b;
      OP_SLL:    return a << b[4:0];
      OP_SRL:    return a >> b[4:0];
      OP_SRA:    return 32'($signed(a) >>> b[4:0]);
      OP_MIN:    return ($signed(a) < $signed(b)) ? a : b;
      OP_MINU:   return (a < b) ? a : b;
      OP_MAX:    return ($signed(a) > $signed(b)) ? a : b;
      OP_MAXU:   return (a > b) ? a : b;
      OP_MV:     return b;
      OP_MUL:    return a * b;
      OP_MULH:   return signed_high(a, b, 1, 1);
      OP_MULHU:  return signed_high(a, b, 0, 0);
      OP_MULHSU: return signed_high(a, b, 1, 0);
      OP_MACC:   begin product = a * b; return c + product; end
      OP_NMSAC:  begin product = a * b; return c - product; end
      OP_MADD:   begin product = b * c; return product + a; end
      OP_NMSUB:  begin product = b * c; return a - product; end
      default:   return 32'hDEADBEEF;
    endcase
  endfunction

  function automatic decoded_t decode(logic [31:0] instr);
    decoded_t d;
    logic [5:0] funct6;
    logic [2:0] funct3;
    bit vm;
    d.legal = 1'b0;
    d.kind = KIND_ARITH;
    d.op = OP_ADD;
    d.form = FORM_VECTOR;
    d.immediate = '0;
    d.strided = 1'b0;
    d.vtype_immediate = '0;
    d.set_variant = 0;
    d.vd = instr[11:7];
    d.rd = instr[11:7];
    d.vs2 = instr[24:20];
    d.vs1 = instr[19:15];
    d.rs1 = instr[19:15];
    funct6 = instr[31:26];
    funct3 = instr[14:12];
    vm = instr[25];

    // loads and stores
    if (instr[6:0] == 7'b0000111 || instr[6:0] == 7'b0100111) begin
      d.kind = (instr[6:0] == 7'b0000111) ? KIND_LOAD : KIND_STORE;
      d.op = (d.kind == KIND_LOAD) ? OP_LOAD : OP_STORE;
      if (instr[31:29] != 0 || instr[28] || !vm || funct3 != 3'b110) return d;
      if (instr[27:26] == 2'b00 && instr[24:20] == 0) d.legal = 1'b1;
      if (instr[27:26] == 2'b10) begin
        d.legal = 1'b1;
        d.strided = 1'b1;
      end
      return d;
    end
    if (instr[6:0] != 7'b1010111) return d;

    // configuration
    if (funct3 == 3'b111) begin
      d.kind = KIND_SET;
      d.legal = 1'b1;
      if (!instr[31]) begin
        d.set_variant = 0;
        d.vtype_immediate = 32'(instr[30:20]);
      end else if (instr[31:30] == 2'b11) begin
        d.set_variant = 1;
        d.vtype_immediate = 32'(instr[29:20]);
      end else if (instr[31:25] == 7'b1000000) begin
        d.set_variant = 2;
      end else begin
        d.legal = 1'b0;
      end
      return d;
    end

    if (!vm) return d;
    d.kind = KIND_ARITH;
    case (funct3)
      3'b000: d.form = FORM_VECTOR;
      3'b100: d.form = FORM_SCALAR;
      3'b011: d.form = FORM_IMMEDIATE;
      3'b010: d.form = FORM_VECTOR;
      3'b110: d.form = FORM_SCALAR;
      default: return d;
    endcase
    d.immediate = {{27{instr[19]}}, instr[19:15]};

    // integer group
    if (funct3 inside {3'b000, 3'b100, 3'b011}) begin
      d.legal = 1'b1;
      case (funct6)
        6'b000000: d.op = OP_ADD;
        6'b000010: d.op = OP_SUB;
        6'b000011: d.op = OP_RSUB;
        6'b000100: d.op = OP_MINU;
        6'b000101: d.op = OP_MIN;
        6'b000110: d.op = OP_MAXU;
        6'b000111: d.op = OP_MAX;
        6'b001001: d.op = OP_AND;
        6'b001010: d.op = OP_OR;
        6'b001011: d.op = OP_XOR;
        6'b100101: d.op = OP_SLL;
        6'b101000: d.op = OP_SRL;
        6'b101001: d.op = OP_SRA;
        6'b010111: d.op = OP_MV;
        default: d.legal = 1'b0;
      endcase
      if (d.op == OP_RSUB && funct3 == 3'b000) d.legal = 1'b0;
      if (funct3 == 3'b011 && d.op inside {OP_SUB, OP_MIN, OP_MINU, OP_MAX, OP_MAXU}) d.legal = 1'b0;
      if (d.op == OP_MV && d.vs2 != 0) d.legal = 1'b0;
      return d;
    end

    // multiply group and moves
    d.legal = 1'b1;
    case (funct6)
      6'b100100: d.op = OP_MULHU;
      6'b100101: d.op = OP_MUL;
      6'b100110: d.op = OP_MULHSU;
      6'b100111: d.op = OP_MULH;
      6'b101001: d.op = OP_MADD;
      6'b101011: d.op = OP_NMSUB;
      6'b101101: d.op = OP_MACC;
      6'b101111: d.op = OP_NMSAC;
      6'b010000: begin
        if (funct3 == 3'b010 && d.vs1 == 0) begin
          d.kind = KIND_MVXS;
          d.op = OP_MVXS;
        end else if (funct3 == 3'b110 && d.vs2 == 0) begin
          d.kind = KIND_MVSX;
          d.op = OP_MVSX;
        end else begin
          d.legal = 1'b0;
        end
      end
      default: d.legal = 1'b0;
    endcase
    return d;
  endfunction

  class vpu_ref_model;

    // architectural state
    logic [31:0] registers [32][ELEMENTS];
    bit          poisoned [32][ELEMENTS];
    int unsigned vl;
    bit          vill;

    // memory image and its planted faults
    logic [38:0] memory [int unsigned];
    bit          memory_poisoned [int unsigned];
    bit          read_error_lines [int unsigned];
    bit          write_error_lines [int unsigned];

    // port predictions
    scalar_t     scalars [$];
    beat_t       read_beats [$];
    beat_t       write_beats [$];

    // counted events
    int unsigned illegal_count;
    int unsigned memory_ce_count;
    int unsigned memory_ue_count;
    logic [31:0] first_illegal_word;
    bit          illegal_seen;
    bit          memory_error_seen;
    int unsigned commits;

    function new();
      reset_core();
    endfunction

    // a core reset zeroes the register file and sets vill
    function void reset_core();
      for (int v = 0; v < 32; v++) begin
        for (int e = 0; e < ELEMENTS; e++) begin
          registers[v][e] = '0;
          poisoned[v][e] = 1'b0;
        end
      end
      vl = 0;
      vill = 1'b1;
      scalars.delete();
      read_beats.delete();
      write_beats.delete();
    endfunction

    function void clear_events();
      illegal_count = 0;
      memory_ce_count = 0;
      memory_ue_count = 0;
      illegal_seen = 1'b0;
      memory_error_seen = 1'b0;
    endfunction

    // memory image
    function logic [38:0] read_word(logic [31:0] address);
      logic [31:0] word_address;
      word_address = address >> 2;
      if (memory.exists(word_address)) return memory[word_address];
      return encode_memory(default_data(word_address));
    endfunction

    function void write_word(logic [31:0] address, logic [38:0] word, bit poison = 0);
      logic [31:0] word_address;
      word_address = address >> 2;
      memory[word_address] = word;
      memory_poisoned[word_address] = poison;
    endfunction

    function bit is_poisoned_word(logic [31:0] address);
      logic [31:0] word_address;
      word_address = address >> 2;
      return memory_poisoned.exists(word_address) && memory_poisoned[word_address];
    endfunction

    // check a word written by the unit against the image; returns 0 on a mismatch
    function bit word_matches(logic [31:0] word_address, logic [38:0] actual, output string reason);
      logic [38:0] expected;
      expected = read_word(word_address << 2);
      reason = "";
      if (memory_poisoned.exists(word_address) && memory_poisoned[word_address]) begin
        if (actual[38:32] !== (mem_check(actual[31:0]) ^ 7'b0000011)) begin
          reason = $sformatf("poisoned word 0x%08x stored with check 0x%02x, data 0x%08x",
                             word_address << 2, actual[38:32], actual[31:0]);
          return 0;
        end
        return 1;
      end
      if (actual !== expected) begin
        reason = $sformatf("word 0x%08x is 0x%010x, expected 0x%010x",
                           word_address << 2, actual, expected);
        return 0;
      end
      return 1;
    endfunction

    // load one element; returns the poison bit
    function bit load_element(logic [31:0] address, output logic [31:0] data);
      logic [38:0] word;
      int outcome;
      if (read_error_lines.exists(address >> 4)) begin
        memory_error_seen = 1'b1;
        data = 'x;
        return 1'b1;
      end
      word = read_word(address);
      if (is_poisoned_word(address)) begin
        memory_ue_count++;
        memory_error_seen = 1'b1;
        data = 'x;
        return 1'b1;
      end
      outcome = decode_memory(word, data);
      if (outcome == 1) memory_ce_count++;
      if (outcome == 2) begin
        memory_ue_count++;
        memory_error_seen = 1'b1;
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function void store_element(logic [31:0] address, logic [31:0] data, bit poison);
      if (poison) write_word(address, {mem_check(0) ^ 7'b0000011, 32'd0}, 1);
      else write_word(address, encode_memory(data), 0);
      if (write_error_lines.exists(address >> 4)) memory_error_seen = 1'b1;
    endfunction

    function int unsigned unit_beats(logic [31:0] base);
      return (32'(base[3:0]) + 4 * vl + 15) / 16;
    endfunction

    // predicted beats of a unit-stride access
    function void push_unit_beats(logic [31:0] base, bit write);
      int unsigned beats;
      logic [31:0] first;
      beat_t beat;
      beats = unit_beats(base);
      first = {base[31:4], 4'b0000};
      for (int unsigned i = 0; i < beats; i++) begin
        beat.address = first + 16 * i;
        beat.size = 3'd4;
        beat.strobe = '0;
        beat.optional = (vl == 0);
        for (int k = 0; k < 4; k++) begin
          int element;
          element = 4 * int'(i) + k - int'(base[3:2]);
          if (element >= 0 && element < int'(vl)) beat.strobe[4 * k +: 4] = 4'hF;
        end
        if (write) write_beats.push_back(beat);
        else read_beats.push_back(beat);
      end
    endfunction

    function void push_strided_beat(logic [31:0] address, bit write);
      beat_t beat;
      beat.address = {address[31:2], 2'b00};
      beat.size = 3'd2;
      beat.strobe = 16'hF << (4 * address[3:2]);
      beat.optional = 1'b0;
      if (write) write_beats.push_back(beat);
      else read_beats.push_back(beat);
    endfunction

    function void raise_illegal(logic [31:0] instr);
      illegal_count++;
      if (!illegal_seen) first_illegal_word = instr;
      illegal_seen = 1'b1;
    endfunction

    // execute one accepted instruction; returns 0 when it is illegal
    function bit execute(logic [31:0] instr, logic [31:0] rs1_value, logic [31:0] rs2_value);
      decoded_t d;
      logic [31:0] base;
      logic [31:0] stride;
      logic [31:0] result [ELEMENTS];
      bit          result_poison [ELEMENTS];
      d = decode(instr);
      if (!d.legal || (d.kind != KIND_SET && vill)) begin
        raise_illegal(instr);
        return 0;
      end

      case (d.kind)
        KIND_SET: begin
          logic [31:0] vtype;
          logic [31:0] avl;
          vtype = (d.set_variant == 2) ? rs2_value : d.vtype_immediate;
          if (d.set_variant == 1) avl = 32'(d.rs1);
          else if (d.rs1 != 0) avl = rs1_value;
          else if (d.rd != 0) avl = ELEMENTS;
          else avl = vl;
          if ((vtype & ~32'h0000_00C0) != 32'h0000_0010) begin
            vill = 1'b1;
            vl = 0;
          end else begin
            vill = 1'b0;
            vl = (avl > ELEMENTS) ? ELEMENTS : avl;
          end
          scalars.push_back('{data: vl, poison: 0});
        end

        KIND_MVXS: begin
          scalars.push_back('{data: registers[d.vs2][0], poison: poisoned[d.vs2][0]});
          commits++;
        end

        KIND_MVSX: begin
          if (vl != 0) begin
            registers[d.vd][0] = rs1_value;
            poisoned[d.vd][0] = 1'b0;
            commits++;
          end
        end

        KIND_LOAD: begin
          base = {rs1_value[31:2], 2'b00};
          stride = {rs2_value[31:2], 2'b00};
          if (!d.strided) push_unit_beats(base, 0);
          for (int e = 0; e < int'(vl); e++) begin
            logic [31:0] address;
            logic [31:0] data;
            address = d.strided ? base + stride * e : base + 4 * e;
            if (d.strided) push_strided_beat(address, 0);
            poisoned[d.vd][e] = load_element(address, data);
            registers[d.vd][e] = data;
            commits++;
          end
        end

        KIND_STORE: begin
          base = {rs1_value[31:2], 2'b00};
          stride = {rs2_value[31:2], 2'b00};
          if (!d.strided) push_unit_beats(base, 1);
          for (int e = 0; e < int'(vl); e++) begin
            logic [31:0] address;
            address = d.strided ? base + stride * e : base + 4 * e;
            if (d.strided) push_strided_beat(address, 1);
            store_element(address, registers[d.vd][e], poisoned[d.vd][e]);
            commits++;
          end
        end

        KIND_ARITH: begin
          for (int e = 0; e < int'(vl); e++) begin
            logic [31:0] a;
            logic [31:0] b;
            logic [31:0] c;
            bit poison;
            a = registers[d.vs2][e];
            c = registers[d.vd][e];
            poison = 1'b0;
            if (d.form == FORM_VECTOR) begin
              b = registers[d.vs1][e];
              poison = poisoned[d.vs1][e];
            end else if (d.form == FORM_SCALAR) begin
              b = rs1_value;
            end else begin
              b = d.immediate;
            end
            if (op_reads_a(d.op)) poison |= poisoned[d.vs2][e];
            if (op_reads_c(d.op)) poison |= poisoned[d.vd][e];
            result[e] = element_result(d.op, a, b, c);
            result_poison[e] = poison;
          end
          for (int e = 0; e < int'(vl); e++) begin
            registers[d.vd][e] = result[e];
            poisoned[d.vd][e] = result_poison[e];
            commits++;
          end
        end

        default: ;
      endcase
      return 1;
    endfunction

    // known answers for the model itself; returns the number of failures
    function int self_test();
      int failures;
      logic [31:0] data;
      logic [38:0] word;
      failures = 0;

      // arithmetic corners
      if (element_result(OP_MULH, 32'hFFFF_FFFF, 32'd2, 0) !== 32'hFFFF_FFFF) failures++;
      if (element_result(OP_MULHU, 32'hFFFF_FFFF, 32'd2, 0) !== 32'h0000_0001) failures++;
      if (element_result(OP_MULHSU, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 0) !== 32'hFFFF_FFFF) failures++;
      if (element_result(OP_MULH, 32'h8000_0000, 32'h8000_0000, 0) !== 32'h4000_0000) failures++;
      if (element_result(OP_SRA, 32'h8000_0000, 32'd31, 0) !== 32'hFFFF_FFFF) failures++;
      if (element_result(OP_SRA, 32'h8000_0000, 32'd33, 0) !== 32'hC000_0000) failures++;
      if (element_result(OP_SLL, 32'h1, 32'd36, 0) !== 32'h10) failures++;
      if (element_result(OP_MIN, 32'hFFFF_FFFF, 32'd1, 0) !== 32'hFFFF_FFFF) failures++;
      if (element_result(OP_MINU, 32'hFFFF_FFFF, 32'd1, 0) !== 32'd1) failures++;
      if (element_result(OP_MAX, 32'h0010_0005, 32'd9, 0) !== 32'h0010_0005) failures++;
      if (element_result(OP_RSUB, 32'd5, 32'd3, 0) !== 32'hFFFF_FFFE) failures++;
      if (element_result(OP_SUB, 32'd5, 32'd3, 0) !== 32'd2) failures++;
      if (element_result(OP_MACC, 32'd3, 32'd4, 32'd5) !== 32'd17) failures++;
      if (element_result(OP_NMSAC, 32'd3, 32'd4, 32'd5) !== 32'hFFFF_FFF9) failures++;
      if (element_result(OP_MADD, 32'd3, 32'd4, 32'd5) !== 32'd23) failures++;
      if (element_result(OP_NMSUB, 32'd3, 32'd4, 32'd5) !== 32'hFFFF_FFEF) failures++;

      // memory code: clean, every single flip, a double flip
      word = encode_memory(32'h1234_5678);
      if (decode_memory(word, data) != 0 || data !== 32'h1234_5678) failures++;
      for (int bit_index = 0; bit_index < 39; bit_index++) begin
        logic [38:0] flipped;
        flipped = word ^ (39'd1 << bit_index);
        if (decode_memory(flipped, data) != 1 || data !== 32'h1234_5678) failures++;
      end
      if (decode_memory(word ^ 39'h3, data) != 2) failures++;
      if (decode_memory({mem_check(32'h55) ^ 7'b0000011, 32'h55}, data) != 2) failures++;

      // decoder round trip on a few encodings
      if (decode(32'h0201_0057).op != OP_ADD) failures++;
      if (decode(32'h0000_0057 & ~32'h0200_0000).legal) failures++;
      if (decode({6'b101101, 1'b1, 5'd2, 5'd3, 3'b110, 5'd1, 7'b1010111}).op != OP_MACC) failures++;
      if (decode({6'b010000, 1'b1, 5'd4, 5'd0, 3'b010, 5'd1, 7'b1010111}).kind != KIND_MVXS) failures++;

      return failures;
    endfunction

  endclass

endpackage
