// Shared sizes, operation codes and code-word helpers
package vpu_pkg;

  // sizes
  localparam int NUM_LANES      = 4;
  localparam int NUM_BANKS      = 4;
  localparam int ROWS           = 256;
  localparam int VLMAX          = 128;
  localparam int SEQ_BITS       = 8;
  localparam int RF_WORD_BITS   = 42;
  localparam int SRAM_BITS      = 48;
  localparam int LANE_CHAINS    = 8;
  localparam int TOP_CHAINS     = 17;
  localparam int SCAN_CHAINS    = TOP_CHAINS + NUM_LANES * LANE_CHAINS;

  // lane operations
  typedef enum logic [4:0] {
    OP_ADD    = 5'd0,
    OP_SUB    = 5'd1,
    OP_RSUB   = 5'd2,
    OP_AND    = 5'd3,
    OP_OR     = 5'd4,
    OP_XOR    = 5'd5,
    OP_SLL    = 5'd6,
    OP_SRL    = 5'd7,
    OP_SRA    = 5'd8,
    OP_MIN    = 5'd9,
    OP_MINU   = 5'd10,
    OP_MAX    = 5'd11,
    OP_MAXU   = 5'd12,
    OP_MV     = 5'd13,
    OP_MUL    = 5'd14,
    OP_MULH   = 5'd15,
    OP_MULHU  = 5'd16,
    OP_MULHSU = 5'd17,
    OP_MACC   = 5'd18,
    OP_NMSAC  = 5'd19,
    OP_MADD   = 5'd20,
    OP_NMSUB  = 5'd21,
    OP_LOAD   = 5'd22,
    OP_STORE  = 5'd23,
    OP_MVXS   = 5'd24,
    OP_MVSX   = 5'd25
  } lane_op_e;

  // operand use: A = vs2 field, B = vs1 field or scalar, C = vd field
  function automatic logic op_reads_a(input lane_op_e op);
    return !(op inside {OP_MV, OP_LOAD, OP_MVSX});
  endfunction

  function automatic logic op_reads_c(input lane_op_e op);
    return op inside {OP_MACC, OP_NMSAC, OP_MADD, OP_NMSUB};
  endfunction

  function automatic logic op_is_mac(input lane_op_e op);
    return op inside {OP_MUL, OP_MULH, OP_MULHU, OP_MULHSU,
                      OP_MACC, OP_NMSAC, OP_MADD, OP_NMSUB};
  endfunction

  // residue modulo 3 of an unsigned 32-bit value
  function automatic logic [1:0] residue32(input logic [31:0] value);
    logic [7:0] sum;
    sum = '0;
    for (int i = 0; i < 32; i += 2) begin
      sum = sum + 8'(value[i]) + 8'(2 * value[i + 1]);
    end
    return 2'(sum % 3);
  endfunction

  // Check-bit masks of the Hamming code. Payload bit i sits at the i-th code
  // position that is not a power of two (3, 5, 6, 7, 9, ...), and check bit k
  // covers the payload bits whose position has bit k set.
  localparam logic [34:0] CHECK_MASK [6] = '{
    35'h556aaad5b,
    35'h19b33366d,
    35'h1e3c3c78e,
    35'h603fc07f0,
    35'h003fff800,
    35'h7fc000000
  };

  // code position of payload bit i
  function automatic int data_position(input int index);
    if (index < 1) return 3;
    if (index < 4) return index + 4;
    if (index < 11) return index + 5;
    if (index < 26) return index + 6;
    return index + 7;
  endfunction

  // memory code: 7 check bits over 32 data bits
  function automatic logic [6:0] mem_check(input logic [31:0] data);
    logic [6:0] check;
    for (int k = 0; k < 6; k++) begin
      check[k] = ^(data & CHECK_MASK[k][31:0]);
    end
    check[6] = ^data ^ ^check[5:0];
    return check;
  endfunction

  // register-file code: 7 check bits over {poison, residue, data}
  function automatic logic [6:0] rf_check(input logic [34:0] payload);
    logic [6:0] check;
    for (int k = 0; k < 6; k++) begin
      check[k] = ^(payload & CHECK_MASK[k]);
    end
    check[6] = ^payload ^ ^check[5:0];
    return check;
  endfunction

  function automatic logic [RF_WORD_BITS-1:0] rf_encode(input logic [31:0] data,
                                                       input logic [1:0] residue,
                                                       input logic poison);
    logic [34:0] payload;
    payload = {poison, residue, data};
    return {rf_check(payload), payload};
  endfunction

endpackage
