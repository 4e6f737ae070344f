// The multiplier's isolation register against the operation, stage by stage from EX1 to the replay
module vpu_lane_isolation_check
  import vpu_pkg::*;
(
  input logic       clk,
  input logic       reset,
  input logic       mismatch,
  input logic [7:0] expected_seq,
  input logic [1:0] expected_bank,

  input logic       x1_valid,
  input lane_op_e   x1_op,
  input logic       x1_multiply,
  input logic [7:0] x1_seq,
  input logic [1:0] x1_bank,

  input logic       x2_valid,
  input logic       x2_mac,
  input logic       x2_multiply,
  input logic [7:0] x2_seq,
  input logic [1:0] x2_bank,

  input logic       x3_valid,
  input logic       x3_fault,
  input logic [7:0] x3_seq,
  input logic [1:0] x3_bank,

  input logic       ck_valid,
  input logic       ck_active,
  input logic       ck_fault,
  input logic [7:0] ck_seq,
  input logic [1:0] ck_bank,

  input logic       cm_valid
);
  // the multiply forms: vmul, vmulh, vmulhu, vmulhsu, vmacc, vnmsac, vmadd and vnmsub
  function automatic logic multiply(input lane_op_e op);
    return op == OP_MUL || op == OP_MULH || op == OP_MULHU || op == OP_MULHSU
        || op == OP_MACC || op == OP_NMSAC || op == OP_MADD || op == OP_NMSUB;
  endfunction

  // An element moves on only when neither a reset nor a squash from CK takes it.
  logic moves;

  assign moves = !reset && !mismatch;

  // each stage's condition, one cycle back
  logic       ex1_differs;
  logic       ex2_differs;
  logic       ex3_failed;
  logic       ck_failed;
  logic [7:0] last_seq_x1;
  logic [1:0] last_bank_x1;
  logic [7:0] last_seq_x2;
  logic [1:0] last_bank_x2;
  logic [7:0] last_seq_x3;
  logic [1:0] last_bank_x3;
  logic [7:0] last_seq_ck;
  logic [1:0] last_bank_ck;

  always_ff @(posedge clk) begin
    ex1_differs  <= moves && x1_valid && x1_multiply != multiply(x1_op);
    ex2_differs  <= moves && x2_valid && x2_multiply != x2_mac;
    ex3_failed   <= moves && x3_valid && x3_fault;
    ck_failed    <= !reset && mismatch;
    last_seq_x1  <= x1_seq;
    last_bank_x1 <= x1_bank;
    last_seq_x2  <= x2_seq;
    last_bank_x2 <= x2_bank;
    last_seq_x3  <= x3_seq;
    last_bank_x3 <= x3_bank;
    last_seq_ck  <= ck_seq;
    last_bank_ck <= ck_bank;
  end

  // In EX2 the operation's multiply bit is the one that travels with it from EX1,
  // where it is checked against the operation code.
  always_comb begin
    if (ex1_differs) begin
      ex1_to_ex2: assert (x2_valid && x2_multiply != x2_mac
                          && x2_seq == last_seq_x1 && x2_bank == last_bank_x1);
    end
    if (ex2_differs) begin
      ex2_to_ex3: assert (x3_valid && x3_fault && x3_seq == last_seq_x2 && x3_bank == last_bank_x2);
    end
    if (ex3_failed) begin
      ex3_to_ck: assert (ck_valid && ck_fault && ck_seq == last_seq_x3 && ck_bank == last_bank_x3);
    end
    if (ck_valid && ck_active && ck_fault) begin
      ck_fails: assert (mismatch);
    end
    if (ck_failed) begin
      ck_replays: assert (!cm_valid && expected_seq == last_seq_ck && expected_bank == last_bank_ck);
    end
  end
endmodule

bind vpu_lane vpu_lane_isolation_check u_isolation_check (.*);
