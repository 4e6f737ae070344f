// One lane of the vector unit: four register-file banks, operand correction,
// the checked ALU and multiply-accumulate, and in-order commit.
// The spine sends one bank frame at a time. Slots 0 to 2 read operands A, B and
// C of a quad in all four banks, and each element of the quad then passes EC,
// EX1, EX2, EX3, CK and CM one cycle after the other. A residue mismatch at CK
// squashes that element and everything younger, and the lane waits for the
// spine to reissue it.
module vpu_lane (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          lane_id,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [7:0]          scan_in,
  output logic [7:0]          scan_out,

  input  logic                cmd_frame,
  input  logic                cmd_valid,
  input  vpu_pkg::lane_op_e   cmd_op,
  input  logic                cmd_bscalar,
  input  logic [4:0]          cmd_vd,
  input  logic [4:0]          cmd_vs1,
  input  logic [4:0]          cmd_vs2,
  input  logic [2:0]          cmd_quad,
  input  logic [1:0]          cmd_first_bank,
  input  logic [7:0]          cmd_seq,
  input  logic [7:0]          cmd_vl,
  input  logic [31:0]         cmd_scalar,
  input  logic [1:0]          cmd_scalar_res,
  input  logic                cmd_scrub,
  input  logic                cmd_steal,
  input  logic [7:0]          cmd_scrub_row,
  input  logic                init_wr,
  input  logic [7:0]          init_row,
  input  logic [41:0]         ld_word,
  input  logic                inj_ecc,
  input  logic                inj_res,
  input  logic                inj_opd,
  input  logic                inj_stuck,
  input  logic [5:0]          inj_bit_a,
  input  logic [5:0]          inj_bit_b,
  input  logic                inj_two,

  output logic                chk_fail,
  output logic [7:0]          chk_seq,
  output logic [1:0]          chk_bank,
  output logic [7:0]          cm_seq,
  output logic [1:0]          cm_bank,
  output logic                res_valid,
  output logic [7:0]          res_seq,
  output logic [1:0]          res_bank,
  output logic [31:0]         res_data,
  output logic                res_poison,
  output logic [2:0]          ecc_ce,
  output logic [2:0]          ecc_ue,
  output logic [1:0]          ecc_ue_bank,
  output logic [7:0]          ecc_ue_row
);

  import vpu_pkg::*;
  import vpu_lane_pkg::*;

  // The chains are stitched in layout.
  assign scan_out = '0;

  // ---------------------------------------------------------------- reset
  logic reset_n_q;
  logic reset;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign reset = !reset_n_q;

  // ---------------------------------------------------------------- pin registers
  logic        pin_frame;
  logic        pin_valid;
  lane_op_e    pin_op;
  logic        pin_bscalar;
  logic [4:0]  pin_vd;
  logic [4:0]  pin_vs1;
  logic [4:0]  pin_vs2;
  logic [2:0]  pin_quad;
  logic [1:0]  pin_first_bank;
  logic [7:0]  pin_seq;
  logic [7:0]  pin_vl;
  logic [31:0] pin_scalar;
  logic [1:0]  pin_scalar_res;
  logic        pin_scrub;
  logic        pin_steal;
  logic [7:0]  pin_scrub_row;
  logic        pin_init;
  logic [7:0]  pin_init_row;
  logic [41:0] pin_ld_word;
  logic        pin_inj_ecc;
  logic        pin_inj_res;
  logic        pin_inj_opd;
  logic        pin_inj_stuck;
  logic [5:0]  pin_inj_bit_a;
  logic [5:0]  pin_inj_bit_b;
  logic        pin_inj_two;
  logic [1:0]  pin_lane_id;

  always_ff @(posedge clk) begin
    if (reset) begin
      pin_frame     <= 1'b0;
      pin_init      <= 1'b0;
      pin_inj_ecc   <= 1'b0;
      pin_inj_res   <= 1'b0;
      pin_inj_opd   <= 1'b0;
      pin_inj_stuck <= 1'b0;
    end else begin
      pin_frame     <= cmd_frame;
      pin_init      <= init_wr;
      pin_inj_ecc   <= inj_ecc;
      pin_inj_res   <= inj_res;
      pin_inj_opd   <= inj_opd;
      pin_inj_stuck <= inj_stuck;
    end
  end

  always_ff @(posedge clk) begin
    pin_valid      <= cmd_valid;
    pin_op         <= cmd_op;
    pin_bscalar    <= cmd_bscalar;
    pin_vd         <= cmd_vd;
    pin_vs1        <= cmd_vs1;
    pin_vs2        <= cmd_vs2;
    pin_quad       <= cmd_quad;
    pin_first_bank <= cmd_first_bank;
    pin_seq        <= cmd_seq;
    pin_vl         <= cmd_vl;
    pin_scalar     <= cmd_scalar;
    pin_scalar_res <= cmd_scalar_res;
    pin_scrub      <= cmd_scrub;
    pin_steal      <= cmd_steal;
    pin_scrub_row  <= cmd_scrub_row;
    pin_init_row   <= init_row;
    pin_ld_word    <= ld_word;
    pin_inj_bit_a  <= inj_bit_a;
    pin_inj_bit_b  <= inj_bit_b;
    pin_inj_two    <= inj_two;
    pin_lane_id    <= lane_id;
  end

  // ---------------------------------------------------------------- frame slots
  function automatic logic reads_b(input lane_op_e op, input logic bscalar);
    return !bscalar && !(op inside {OP_LOAD, OP_STORE, OP_MVXS, OP_MVSX});
  endfunction

  localparam logic [1:0] KIND_A     = 2'd0;
  localparam logic [1:0] KIND_B     = 2'd1;
  localparam logic [1:0] KIND_C     = 2'd2;
  localparam logic [1:0] KIND_SCRUB = 2'd3;

  // frame register for slots 1 to 3 and the load data
  logic [2:0]  frame_age;
  logic        frame_tag;
  logic        frame_valid;
  logic        frame_load;
  logic [1:0]  frame_first_bank;
  logic        frame_read_b;
  logic        frame_read_c;
  logic        frame_scrub_c;
  logic [7:0]  frame_row_b;
  logic [7:0]  frame_row_c;

  lane_op_e    frame_op;
  logic        frame_bscalar;
  logic [4:0]  frame_vd;
  logic [4:0]  frame_vs1;
  logic [4:0]  frame_vs2;
  logic [2:0]  frame_quad;
  logic [7:0]  frame_seq;
  logic [7:0]  frame_vl;
  logic [31:0] frame_scalar;
  logic [1:0]  frame_scalar_res;

  logic        pin_carries;
  logic        pin_reads_c;

  assign pin_carries = pin_valid && !pin_steal;
  assign pin_reads_c = pin_carries && op_reads_c(pin_op);

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_age <= 3'd0;
      frame_tag <= 1'b0;
    end else if (pin_frame) begin
      frame_age <= 3'd1;
      frame_tag <= !frame_tag;
    end else if (frame_age != 3'd0 && frame_age != 3'd7) begin
      frame_age <= frame_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pin_frame) begin
      frame_valid      <= pin_carries;
      frame_load       <= pin_carries && pin_op == OP_LOAD;
      frame_first_bank <= pin_first_bank;
      frame_read_b     <= pin_steal || (pin_carries && reads_b(pin_op, pin_bscalar));
      frame_read_c     <= pin_steal || pin_scrub || pin_reads_c;
      frame_scrub_c    <= !pin_reads_c;
      frame_row_b      <= pin_steal ? pin_scrub_row + 8'd1 : {pin_vs1, pin_quad};
      frame_row_c      <= pin_reads_c ? {pin_vd, pin_quad} : (pin_steal ? pin_scrub_row + 8'd2 : pin_scrub_row);
      frame_op         <= pin_op;
      frame_bscalar    <= pin_bscalar;
      frame_vd         <= pin_vd;
      frame_vs1        <= pin_vs1;
      frame_vs2        <= pin_vs2;
      frame_quad       <= pin_quad;
      frame_seq        <= pin_seq;
      frame_vl         <= pin_vl;
      frame_scalar     <= pin_scalar;
      frame_scalar_res <= pin_scalar_res;
    end
  end

  // read of this cycle; a new frame command abandons the slots left of the last one
  logic        slot1;
  logic        slot2;
  logic        slot3;
  logic        read_now;
  logic [7:0]  read_row;
  logic [1:0]  read_kind;
  logic        read_tag;

  assign slot1 = !pin_frame && frame_age == 3'd1;
  assign slot2 = !pin_frame && frame_age == 3'd2;
  assign slot3 = !pin_frame && frame_age == 3'd3;

  always_comb begin
    read_now  = 1'b0;
    read_row  = frame_row_b;
    read_kind = KIND_B;
    read_tag  = frame_tag;
    if (pin_frame) begin
      read_now  = pin_steal || (pin_carries && op_reads_a(pin_op));
      read_row  = pin_steal ? pin_scrub_row : {(pin_op == OP_STORE ? pin_vd : pin_vs2), pin_quad};
      read_kind = pin_steal ? KIND_SCRUB : KIND_A;
      read_tag  = !frame_tag;
    end else if (slot1) begin
      read_now  = frame_read_b;
      read_kind = frame_valid ? KIND_B : KIND_SCRUB;
    end else if (slot2) begin
      read_now  = frame_read_c;
      read_row  = frame_row_c;
      read_kind = frame_scrub_c ? KIND_SCRUB : KIND_C;
    end
    read_now = read_now && !pin_init;
  end

  // reads in flight: R+1 at the SRAM, R+2 in the capture registers
  logic        read1_valid;
  logic [7:0]  read1_row;
  logic [1:0]  read1_kind;
  logic        read1_tag;
  logic        read2_valid;
  logic [7:0]  read2_row;
  logic [1:0]  read2_kind;
  logic        read2_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= read_now;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_row  <= read_row;
    read1_kind <= read_kind;
    read1_tag  <= read_tag;
    read2_row  <= read1_row;
    read2_kind <= read1_kind;
    read2_tag  <= read1_tag;
  end

  logic land_a;
  logic land_b;
  logic land_c;
  logic land_scrub;

  assign land_a     = read2_valid && read2_kind == KIND_A;
  assign land_b     = read2_valid && read2_kind == KIND_B;
  assign land_c     = read2_valid && read2_kind == KIND_C;
  assign land_scrub = read2_valid && read2_kind == KIND_SCRUB;

  // rows held by the staging registers
  logic [7:0] stage_a_row;
  logic       stage_a_tag;
  logic [7:0] stage_b_row;
  logic [7:0] stage_c_row;
  logic [7:0] previous_row;

  always_ff @(posedge clk) begin
    if (land_a) begin
      stage_a_row  <= read2_row;
      stage_a_tag  <= read2_tag;
      previous_row <= stage_a_row;
    end
    if (land_b) begin
      stage_b_row <= read2_row;
    end
    if (land_c) begin
      stage_c_row <= read2_row;
    end
  end

  // loaded words go into the B staging register of their bank, one a cycle
  logic [3:0] load_write;
  logic [3:0] stage_b_register;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      load_write[b] = frame_load && frame_age == 3'(b + 1) && 2'(b) >= frame_first_bank
                      && (b == 3 || !pin_frame);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (land_b) begin
        stage_b_register[b] <= 1'b1;
      end else if (load_write[b]) begin
        stage_b_register[b] <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------- commit bus
  logic        cm_valid;
  logic        cm_active;
  logic        cm_writes;
  logic        cm_output;
  logic [7:0]  cm_seq_q;
  logic [1:0]  cm_bank_q;
  logic [7:0]  cm_row;
  logic [41:0] cm_word;
  logic        cm_write;
  logic [41:0] cm_bank_word;

  assign cm_write = cm_valid && cm_active && cm_writes;

  // ---------------------------------------------------------------- banks
  logic [41:0] stage_a      [4];
  logic [41:0] stage_b      [4];
  logic [41:0] stage_c      [4];
  logic [41:0] stage_prev   [4];
  logic [41:0] landed       [4];
  logic [3:0]  scrub_ce;
  logic [3:0]  scrub_ue;
  logic [3:0]  buffer_overflow;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic commit_here;

    assign commit_here = cm_write && cm_bank_q == 2'(b);

    vpu_lane_bank #(
      .HAS_PREVIOUS(b == 3)
    ) u_bank (
      .clk                (clk),
      .clear              (reset),
      .read               (read_now),
      .read_row           (read_row),
      .init_write         (pin_init),
      .init_row           (pin_init_row),
      .read_late          (read1_valid),
      .read_late_row      (read1_row),
      .land_row           (read2_row),
      .load_a             (land_a),
      .load_b             (land_b && !load_write[b]),
      .load_c             (land_c),
      .scrub_check        (land_scrub),
      .commit_valid       (commit_here),
      .commit_row         (cm_row),
      .commit_word        (cm_bank_word),
      .snoop_a            (commit_here && stage_a_row == cm_row),
      .snoop_b            (commit_here && stage_b_row == cm_row && stage_b_register[b]),
      .snoop_c            (commit_here && stage_c_row == cm_row),
      .snoop_previous     (commit_here && previous_row == cm_row),
      .load_write         (load_write[b]),
      .load_word          (pin_ld_word),
      .stage_a            (stage_a[b]),
      .stage_b            (stage_b[b]),
      .stage_c            (stage_c[b]),
      .stage_previous     (stage_prev[b]),
      .landed             (landed[b]),
      .scrub_corrected    (scrub_ce[b]),
      .scrub_uncorrectable(scrub_ue[b]),
      .overflow           (buffer_overflow[b])
    );
  end

  // ---------------------------------------------------------------- EC
  // The element sequence of a frame starts in the cycle after slot 3. A frame
  // cut short by a new frame command never starts it, so none of its elements is
  // accepted and the spine sends them again.
  logic        ec_run;
  logic [1:0]  ec_bank;
  logic [1:0]  ec_first_bank;
  logic        ec_tag;
  lane_op_e    ec_op;
  logic        ec_bscalar;
  logic [4:0]  ec_vd;
  logic [4:0]  ec_vs1;
  logic [4:0]  ec_vs2;
  logic [2:0]  ec_quad;
  logic [7:0]  ec_seq;
  logic [7:0]  ec_vl;
  logic [31:0] ec_scalar;
  logic [1:0]  ec_scalar_res;

  always_ff @(posedge clk) begin
    if (reset) begin
      ec_run <= 1'b0;
    end else if (slot3) begin
      ec_run <= frame_valid;
    end else if (ec_bank == 2'd3) begin
      ec_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (slot3) begin
      ec_bank       <= frame_first_bank;
      ec_first_bank <= frame_first_bank;
      ec_tag        <= frame_tag;
      ec_op         <= frame_op;
      ec_bscalar    <= frame_bscalar;
      ec_vd         <= frame_vd;
      ec_vs1        <= frame_vs1;
      ec_vs2        <= frame_vs2;
      ec_quad       <= frame_quad;
      ec_seq        <= frame_seq;
      ec_vl         <= frame_vl;
      ec_scalar     <= frame_scalar;
      ec_scalar_res <= frame_scalar_res;
    end else if (ec_run) begin
      ec_bank <= ec_bank + 2'd1;
    end
  end

  // element of this cycle
  logic        ec_first;
  logic [6:0]  ec_element;
  logic        ec_active;
  logic [7:0]  ec_row_a;
  logic [7:0]  ec_row_b;
  logic [7:0]  ec_row_c;
  logic        ec_use_a;
  logic        ec_use_b;
  logic        ec_use_b_register;
  logic        ec_use_c;
  logic        ec_b_scalar;

  assign ec_first   = ec_bank == ec_first_bank;
  assign ec_element = {ec_quad, ec_bank, pin_lane_id};
  assign ec_row_a   = {(ec_op == OP_STORE ? ec_vd : ec_vs2), ec_quad};
  assign ec_row_b   = {ec_vs1, ec_quad};
  assign ec_row_c   = {ec_vd, ec_quad};

  always_comb begin
    case (ec_op)
      OP_MVXS: ec_active = ec_element == 7'd0;
      OP_MVSX: ec_active = ec_element == 7'd0 && ec_vl != 8'd0;
      default: ec_active = 8'(ec_element) < ec_vl;
    endcase
  end

  assign ec_use_a          = op_reads_a(ec_op);
  assign ec_use_b          = !(ec_op inside {OP_STORE, OP_MVXS});
  assign ec_use_b_register = reads_b(ec_op, ec_bscalar);
  assign ec_use_c          = op_reads_c(ec_op);
  assign ec_b_scalar       = ec_bscalar || ec_op == OP_MVSX;

  // operand words by bank
  logic [41:0] word_a;
  logic [41:0] word_b;
  logic [41:0] word_c;

  assign word_a = (ec_bank == 2'd3 && stage_a_tag != ec_tag) ? stage_prev[3] : stage_a[ec_bank];
  assign word_b = (ec_op == OP_LOAD && ec_first && ec_first_bank == 2'd3) ? pin_ld_word : stage_b[ec_bank];
  assign word_c = ec_first ? landed[ec_bank] : stage_c[ec_bank];

  // correctors
  logic [34:0] fixed_a;
  logic [34:0] fixed_b;
  logic [34:0] fixed_c;
  logic        ce_a;
  logic        ce_b;
  logic        ce_c;
  logic        ue_a;
  logic        ue_b;
  logic        ue_c;

  vpu_rf_ecc_decode u_decode_a (
    .word         (word_a),
    .payload      (fixed_a),
    .corrected    (ce_a),
    .uncorrectable(ue_a)
  );

  vpu_rf_ecc_decode u_decode_b (
    .word         (word_b),
    .payload      (fixed_b),
    .corrected    (ce_b),
    .uncorrectable(ue_b)
  );

  vpu_rf_ecc_decode u_decode_c (
    .word         (word_c),
    .payload      (fixed_c),
    .corrected    (ce_c),
    .uncorrectable(ue_c)
  );

  // An uncorrectable word is used as a poisoned zero. Its data and residue can
  // disagree, and the residue checks stay on for poisoned work.
  logic [34:0] operand_a;
  logic [34:0] operand_b;
  logic [34:0] operand_c;

  assign operand_a = ue_a ? 35'h4_0000_0000 : fixed_a;
  assign operand_b = ec_b_scalar ? {1'b0, ec_scalar_res, ec_scalar} : (ue_b ? 35'h4_0000_0000 : fixed_b);
  assign operand_c = ue_c ? 35'h4_0000_0000 : fixed_c;

  // A commit in this cycle replaces an operand that it produced, and an element
  // in CK now will be taken from CM by the EX1 bypass.
  logic ck_valid;
  logic ck_active;
  logic ck_writes;
  logic [1:0] ck_bank;
  logic [7:0] ck_row;

  logic cm_hits_a;
  logic cm_hits_b;
  logic cm_hits_c;
  logic ck_hits_a;
  logic ck_hits_b;
  logic ck_hits_c;

  assign cm_hits_a = cm_write && cm_bank_q == ec_bank && cm_row == ec_row_a;
  assign cm_hits_b = cm_write && cm_bank_q == ec_bank && cm_row == ec_row_b && ec_use_b_register;
  assign cm_hits_c = cm_write && cm_bank_q == ec_bank && cm_row == ec_row_c;
  assign ck_hits_a = ck_valid && ck_active && ck_writes && ck_bank == ec_bank && ck_row == ec_row_a;
  assign ck_hits_b = ck_valid && ck_active && ck_writes && ck_bank == ec_bank && ck_row == ec_row_b
                     && ec_use_b_register;
  assign ck_hits_c = ck_valid && ck_active && ck_writes && ck_bank == ec_bank && ck_row == ec_row_c;

  // acceptance
  logic [7:0] expected_seq;
  logic [1:0] expected_bank;
  logic       mismatch;
  logic       accept;

  assign accept = ec_run && ec_seq == expected_seq && ec_bank == expected_bank && !mismatch;

  // ---------------------------------------------------------------- injection requests
  logic       ecc_pending;
  logic [5:0] ecc_bit_a;
  logic [5:0] ecc_bit_b;
  logic       ecc_two;
  logic       res_pending;
  logic       opd_pending;
  logic [4:0] opd_bit;
  logic       inject_taken;

  assign inject_taken = accept && ec_active;

  always_ff @(posedge clk) begin
    if (reset) begin
      ecc_pending <= 1'b0;
      res_pending <= 1'b0;
      opd_pending <= 1'b0;
    end else begin
      if (pin_inj_ecc) begin
        ecc_pending <= 1'b1;
      end else if (cm_write) begin
        ecc_pending <= 1'b0;
      end
      if (pin_inj_res) begin
        res_pending <= 1'b1;
      end else if (inject_taken) begin
        res_pending <= 1'b0;
      end
      if (pin_inj_opd) begin
        opd_pending <= 1'b1;
      end else if (inject_taken) begin
        opd_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pin_inj_ecc) begin
      ecc_bit_a <= pin_inj_bit_a;
      ecc_bit_b <= pin_inj_bit_b;
      ecc_two   <= pin_inj_two;
    end
    if (pin_inj_opd) begin
      opd_bit <= pin_inj_bit_a[4:0];
    end
  end

  // ---------------------------------------------------------------- EX1
  logic        x1_valid;
  logic        x1_active;
  lane_op_e    x1_op;
  logic [7:0]  x1_seq;
  logic [1:0]  x1_bank;
  logic [7:0]  x1_row;
  logic        x1_writes;
  logic        x1_output;
  logic [34:0] x1_a;
  logic [34:0] x1_b;
  logic [34:0] x1_c;
  logic        x1_use_a;
  logic        x1_use_b;
  logic        x1_use_c;
  logic        x1_bypass_a;
  logic        x1_bypass_b;
  logic        x1_bypass_c;
  logic        x1_invert;
  logic        x1_flip_a;
  logic        x1_flip_c;
  logic [4:0]  x1_flip_bit;
  logic        x1_multiply;

  always_ff @(posedge clk) begin
    if (reset || mismatch) begin
      x1_valid <= 1'b0;
    end else begin
      x1_valid <= accept;
    end
  end

  // EX1 operands. The multiply-add forms are routed here, so that the
  // multiplier always takes A times B plus C: for vmadd and vnmsub B and C move
  // to the factor positions and A becomes the addend. An injected operand upset
  // is applied to operand A as it is stored, and again on the bypass.
  logic        madd_form;
  logic [31:0] opd_mask;
  logic [34:0] source_a;
  logic [34:0] source_b;
  logic [34:0] source_c;
  logic        bypass_a;
  logic        bypass_b;
  logic        bypass_c;

  assign madd_form = ec_op inside {OP_MADD, OP_NMSUB};
  assign opd_mask  = (ec_active && opd_pending) ? (32'd1 << opd_bit) : 32'd0;

  assign source_a = cm_hits_a ? cm_word[34:0] ^ {3'd0, opd_mask} : operand_a ^ {3'd0, opd_mask};
  assign source_b = (cm_hits_b && !ec_b_scalar) ? cm_word[34:0] : operand_b;
  assign source_c = cm_hits_c ? cm_word[34:0] : operand_c;
  assign bypass_a = ck_hits_a && ec_use_a;
  assign bypass_b = ck_hits_b && !ec_b_scalar;
  assign bypass_c = ck_hits_c && ec_use_c;

  always_ff @(posedge clk) begin
    if (accept) begin
      x1_active   <= ec_active;
      x1_op       <= ec_op;
      x1_seq      <= ec_seq;
      x1_bank     <= ec_bank;
      x1_row      <= ec_row_c;
      x1_writes   <= !(ec_op inside {OP_STORE, OP_MVXS});
      x1_output   <= ec_op inside {OP_STORE, OP_MVXS};
      x1_a        <= madd_form ? source_b : source_a;
      x1_b        <= madd_form ? source_c : source_b;
      x1_use_a    <= madd_form ? ec_use_b : ec_use_a;
      x1_use_b    <= madd_form ? ec_use_c : ec_use_b;
      x1_use_c    <= madd_form ? ec_use_a : ec_use_c;
      x1_bypass_a <= madd_form ? bypass_b : bypass_a;
      x1_bypass_b <= madd_form ? bypass_c : bypass_b;
      x1_bypass_c <= madd_form ? bypass_a : bypass_c;
      x1_flip_a   <= ec_active && opd_pending && !madd_form;
      x1_flip_c   <= ec_active && opd_pending && madd_form;
      x1_flip_bit <= opd_bit;
      x1_invert   <= ec_active && res_pending;
      x1_multiply <= op_is_mac(ec_op);
    end
  end

  // Operand C loads only for an element that reads it, which only the multiply-adds do.
  always_ff @(posedge clk) begin
    if (accept && (madd_form ? ec_use_a : ec_use_c)) begin
      x1_c <= madd_form ? source_a : source_c;
    end
  end

  // expected element
  logic [7:0] ck_seq;

  always_ff @(posedge clk) begin
    if (reset) begin
      expected_seq  <= 8'd0;
      expected_bank <= 2'd0;
    end else if (mismatch) begin
      expected_seq  <= ck_seq;
      expected_bank <= ck_bank;
    end else if (accept) begin
      expected_seq  <= ec_bank == 2'd3 ? ec_seq + 8'd1 : ec_seq;
      expected_bank <= ec_bank + 2'd1;
    end
  end

  // Bypass. Two elements of one bank and quad are at least one frame apart, and
  // frames are four cycles apart except for a rewind, which cuts short the frame
  // it lands in. The nearest producer is therefore four cycles ahead and in CM
  // when its consumer is in EX1. One cycle further it was in CM while the
  // consumer was in EC, and from there back to the bank write the staging
  // registers, the write buffer or the bank hold it.
  logic [34:0] ex_a;
  logic [34:0] ex_b;
  logic [34:0] ex_c;
  logic [31:0] used_a;
  logic [31:0] flip_mask;

  assign flip_mask = 32'd1 << x1_flip_bit;
  assign ex_a = x1_bypass_a ? cm_word[34:0] ^ {3'd0, x1_flip_a ? flip_mask : 32'd0} : x1_a;
  assign ex_b = x1_bypass_b ? cm_word[34:0] : x1_b;
  assign ex_c = x1_bypass_c ? cm_word[34:0] ^ {3'd0, x1_flip_c ? flip_mask : 32'd0} : x1_c;
  assign used_a = ex_a[31:0];

  logic [31:0] alu_result;
  logic [1:0]  alu_residue;
  logic        alu_less;

  vpu_lane_alu u_alu (
    .op            (x1_op),
    .a             (used_a),
    .a_residue     (ex_a[33:32]),
    .b             (ex_b[31:0]),
    .b_residue     (ex_b[33:32]),
    .result        (alu_result),
    .result_residue(alu_residue),
    .less          (alu_less)
  );

  logic x1_mac;
  logic x1_poison;

  assign x1_mac    = op_is_mac(x1_op);
  assign x1_poison = (x1_use_a && ex_a[34]) || (x1_use_b && ex_b[34]) || (x1_use_c && ex_c[34]);

  // ---------------------------------------------------------------- EX2
  logic        x2_valid;
  logic        x2_active;
  lane_op_e    x2_op;
  logic [7:0]  x2_seq;
  logic [1:0]  x2_bank;
  logic [7:0]  x2_row;
  logic        x2_writes;
  logic        x2_output;
  logic        x2_mac;
  logic        x2_multiply;
  logic        x2_poison;
  logic        x2_invert;
  logic [31:0] x2_result;
  logic [1:0]  x2_residue;
  logic        x2_less;
  logic [31:0] x2_a;
  logic [31:0] x2_b;
  logic [31:0] x2_c;
  logic [1:0]  x2_a_residue;
  logic [1:0]  x2_b_residue;
  logic [1:0]  x2_c_residue;
  logic        x2_check_a;
  logic        x2_check_b;
  logic        x2_check_c;

  always_ff @(posedge clk) begin
    if (reset || mismatch) begin
      x2_valid <= 1'b0;
    end else begin
      x2_valid <= x1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x1_valid) begin
      x2_active    <= x1_active;
      x2_op        <= x1_op;
      x2_seq       <= x1_seq;
      x2_bank      <= x1_bank;
      x2_row       <= x1_row;
      x2_writes    <= x1_writes;
      x2_output    <= x1_output;
      x2_mac       <= x1_mac;
      x2_multiply  <= x1_multiply;
      x2_poison    <= x1_poison;
      x2_invert    <= x1_invert || (x1_active && pin_inj_stuck);
      x2_result    <= alu_result;
      x2_residue   <= alu_residue;
      x2_less      <= alu_less;
      x2_a         <= used_a;
      x2_b         <= ex_b[31:0];
      x2_a_residue <= ex_a[33:32];
      x2_b_residue <= ex_b[33:32];
      x2_check_a   <= x1_use_a;
      x2_check_b   <= x1_use_b;
      x2_check_c   <= x1_use_c;
    end
  end

  always_ff @(posedge clk) begin
    if (x1_valid && x1_use_c) begin
      x2_c         <= ex_c[31:0];
      x2_c_residue <= ex_c[33:32];
    end
  end

  logic [31:0] mac_result;
  logic [1:0]  mac_residue;
  logic [31:0] mac_a;
  logic [31:0] mac_b;
  logic [31:0] mac_c;

  // Operand isolation: the multiplier's inputs stand at zero unless EX1 holds a
  // multiply, so that its rows do not switch under ALU work. The isolation has a
  // register of its own, which EX2 compares with the operation, because a product of
  // zero can pass the residue check.
  assign mac_a = used_a & {32{x1_multiply}};
  assign mac_b = ex_b[31:0] & {32{x1_multiply}};
  assign mac_c = ex_c[31:0] & {32{x1_multiply}};

  vpu_lane_mac u_mac (
    .clk           (clk),
    .ex1_enable    (x1_valid && x1_mac),
    .ex2_enable    (x2_valid && x2_mac),
    .op            (x1_op),
    .a             (mac_a),
    .a_residue     (ex_a[33:32]),
    .b             (mac_b),
    .b_residue     (ex_b[33:32]),
    .c             (mac_c),
    .c_residue     (ex_c[33:32]),
    .result        (mac_result),
    .result_residue(mac_residue)
  );

  // operand check: residues of the operand bits as used against those read
  logic [1:0] used_residue_a;
  logic [1:0] used_residue_b;
  logic [1:0] used_residue_c;
  logic       operand_fault;
  logic       compare_fault;
  logic       isolation_fault;
  logic       second_less;

  vpu_lane_residue u_used_a (
    .value  (x2_a),
    .residue(used_residue_a)
  );

  vpu_lane_residue u_used_b (
    .value  (x2_b),
    .residue(used_residue_b)
  );

  vpu_lane_residue u_used_c (
    .value  (x2_c),
    .residue(used_residue_c)
  );

  assign operand_fault = (x2_check_a && used_residue_a != x2_a_residue)
                      || (x2_check_b && used_residue_b != x2_b_residue)
                      || (x2_check_c && used_residue_c != x2_c_residue);

  // second comparator for min and max, on the registered operands
  assign second_less = x2_op inside {OP_MIN, OP_MAX} ? $signed(x2_a) < $signed(x2_b) : x2_a < x2_b;
  assign compare_fault = x2_op inside {OP_MIN, OP_MINU, OP_MAX, OP_MAXU} && second_less != x2_less;
  assign isolation_fault = x2_multiply != x2_mac;

  // ---------------------------------------------------------------- EX3
  logic        x3_valid;
  logic        x3_active;
  logic [7:0]  x3_seq;
  logic [1:0]  x3_bank;
  logic [7:0]  x3_row;
  logic        x3_writes;
  logic        x3_output;
  logic        x3_mac;
  logic        x3_poison;
  logic        x3_invert;
  logic        x3_fault;
  logic [31:0] x3_result;
  logic [1:0]  x3_residue;

  always_ff @(posedge clk) begin
    if (reset || mismatch) begin
      x3_valid <= 1'b0;
    end else begin
      x3_valid <= x2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x2_valid) begin
      x3_active  <= x2_active;
      x3_seq     <= x2_seq;
      x3_bank    <= x2_bank;
      x3_row     <= x2_row;
      x3_writes  <= x2_writes;
      x3_output  <= x2_output;
      x3_mac     <= x2_mac;
      x3_poison  <= x2_poison;
      x3_invert  <= x2_invert;
      x3_fault   <= operand_fault || compare_fault || isolation_fault;
      x3_result  <= x2_result;
      x3_residue <= x2_residue;
    end
  end

  logic [31:0] final_result;
  logic [1:0]  final_residue;

  // injected result upset, after the prediction
  assign final_result  = (x3_mac ? mac_result : x3_result) ^ {31'd0, x3_invert};
  assign final_residue = x3_mac ? mac_residue : x3_residue;

  // ---------------------------------------------------------------- CK
  logic        ck_output;
  logic        ck_poison;
  logic        ck_fault;
  logic [31:0] ck_result;
  logic [1:0]  ck_residue;

  always_ff @(posedge clk) begin
    if (reset || mismatch) begin
      ck_valid <= 1'b0;
    end else begin
      ck_valid <= x3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (x3_valid) begin
      ck_active  <= x3_active;
      ck_seq     <= x3_seq;
      ck_bank    <= x3_bank;
      ck_row     <= x3_row;
      ck_writes  <= x3_writes;
      ck_output  <= x3_output;
      ck_poison  <= x3_poison;
      ck_fault   <= x3_fault;
      ck_result  <= final_result;
      ck_residue <= final_residue;
    end
  end

  logic [1:0] result_residue;

  vpu_lane_residue u_result_residue (
    .value  (ck_result),
    .residue(result_residue)
  );

  assign mismatch = ck_valid && ck_active && (result_residue != ck_residue || ck_fault);

  // ---------------------------------------------------------------- CM
  always_ff @(posedge clk) begin
    if (reset) begin
      cm_valid <= 1'b0;
    end else begin
      cm_valid <= ck_valid && !mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (ck_valid) begin
      cm_active <= ck_active;
      cm_writes <= ck_writes;
      cm_output <= ck_output;
      cm_seq_q  <= ck_seq;
      cm_bank_q <= ck_bank;
      cm_row    <= ck_row;
      cm_word   <= rf_encode(ck_result, ck_residue, ck_poison);
    end
  end

  // injected upset of the next word written to a bank
  logic [41:0] ecc_mask;

  always_comb begin
    ecc_mask = '0;
    if (ecc_pending) begin
      ecc_mask[ecc_bit_a] = 1'b1;
      if (ecc_two) begin
        ecc_mask[ecc_bit_b] = 1'b1;
      end
    end
  end

  assign cm_bank_word = cm_word ^ ecc_mask;

  // ---------------------------------------------------------------- outputs
  // Error flags are registered before they are counted, so the corrector paths
  // end at a register. The pins report them one cycle later.
  logic [2:0] operand_ce;
  logic [2:0] operand_ue;
  logic [7:0] operand_ue_row;
  logic [1:0] operand_ue_bank;
  logic [2:0] found_operand_ce;
  logic [3:0] found_scrub_ce;
  logic [2:0] found_operand_ue;
  logic [3:0] found_scrub_ue;
  logic [7:0] found_operand_row;
  logic [1:0] found_operand_bank;
  logic [7:0] found_scrub_row;
  logic [2:0] ce_count;
  logic [2:0] ue_count;

  assign operand_ce = accept ? {ce_c && ec_use_c, ce_b && ec_use_b_register, ce_a && ec_use_a} : 3'd0;
  assign operand_ue = accept ? {ue_c && ec_use_c, ue_b && ec_use_b_register, ue_a && ec_use_a} : 3'd0;
  assign operand_ue_bank = ec_bank;

  // row to log, operand A first
  always_comb begin
    operand_ue_row = ec_row_a;
    if (!operand_ue[0]) begin
      if (operand_ue[1]) begin
        operand_ue_row = ec_row_b;
      end else if (operand_ue[2]) begin
        operand_ue_row = ec_row_c;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      found_operand_ce <= '0;
      found_scrub_ce   <= '0;
      found_operand_ue <= '0;
      found_scrub_ue   <= '0;
    end else begin
      found_operand_ce <= operand_ce;
      found_scrub_ce   <= scrub_ce;
      found_operand_ue <= operand_ue;
      found_scrub_ue   <= scrub_ue;
    end
  end

  always_ff @(posedge clk) begin
    found_operand_row  <= operand_ue_row;
    found_operand_bank <= operand_ue_bank;
    found_scrub_row    <= read2_row;
  end

  // Three bits hold the most words that one cycle can find: three operands and four scrub reads.
  always_comb begin
    ce_count = '0;
    ue_count = '0;
    for (int k = 0; k < 3; k++) begin
      ce_count = ce_count + 3'(found_operand_ce[k]);
      ue_count = ue_count + 3'(found_operand_ue[k]);
    end
    for (int b = 0; b < 4; b++) begin
      ce_count = ce_count + 3'(found_scrub_ce[b]);
      ue_count = ue_count + 3'(found_scrub_ue[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chk_fail  <= 1'b0;
      res_valid <= 1'b0;
      ecc_ce    <= 3'd0;
      ecc_ue    <= 3'd0;
      cm_seq    <= 8'd255;
      cm_bank   <= 2'd3;
    end else begin
      chk_fail  <= mismatch;
      res_valid <= cm_valid && cm_active && cm_output;
      ecc_ce    <= ce_count;
      ecc_ue    <= ue_count;
      if (cm_valid) begin
        cm_seq  <= cm_seq_q;
        cm_bank <= cm_bank_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (mismatch) begin
      chk_seq  <= ck_seq;
      chk_bank <= ck_bank;
    end
    if (cm_valid) begin
      res_seq    <= cm_seq_q;
      res_bank   <= cm_bank_q;
    end
    if (cm_valid && cm_active && cm_output) begin
      res_data   <= cm_word[31:0];
      res_poison <= cm_word[34];
    end
    if (found_operand_ue != 3'd0) begin
      ecc_ue_bank <= found_operand_bank;
      ecc_ue_row  <= found_operand_row;
    end else begin
      for (int b = 3; b >= 0; b--) begin
        if (found_scrub_ue[b]) begin
          ecc_ue_bank <= 2'(b);
          ecc_ue_row  <= found_scrub_row;
        end
      end
    end
  end

  // ---------------------------------------------------------------- checks
  // The checks judge nothing until a reset has acted. Gate-level runs start every
  // register at a random value, the spine's reset synchronizer included, so the
  // lane's reset can read 0 for some cycles before the first reset reaches it. The
  // flag starts at 0 in simulation only: it has no load in the logic, so synthesis
  // drops it with the checks.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checks_armed <= 1'b1;
    end
  end

  // The write buffer is sized so that a commit always finds room. The check is
  // also off while the reset is not a known 0.
  no_buffer_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0 || !checks_armed)
                                       buffer_overflow == 4'd0);

  // The lane's share of the replay time: an expected element whose frame
  // reaches the pin register enters EX1 within five cycles, unless a newer
  // frame command or a mismatch comes first. The element sequence of an older
  // frame can still be running and bring it sooner, so a track ends at the
  // element's acceptance, whichever frame brings it.
  logic replay_start;

  assign replay_start = pin_frame && pin_carries && pin_seq == expected_seq
                        && pin_first_bank == expected_bank && !mismatch;

  logic [4:0] replay_track;

  always_ff @(posedge clk) begin
    if (reset) begin
      replay_track <= '0;
    end else begin
      replay_track <= {replay_track[3] && !mismatch && !accept,
                       replay_track[2:0] & {3{!pin_frame && !mismatch && !accept}},
                       replay_start && !accept};
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && !reset) begin
      replay_share: assert (!replay_track[4]);
    end
  end

endmodule
