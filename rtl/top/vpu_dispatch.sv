// Dispatch holds a two-entry skid buffer at the west pins, the decoder and the
// vl and vtype state. The oldest buffered instruction leaves in one cycle once
// the issue queue, the load/store unit's request port and the scalar-result
// FIFO have room for it. vsetvl* and vector instructions with no active element
// never enter the queue.
module vpu_dispatch
  import vpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hold,
  input  logic        flush,

  // west pins
  input  logic        disp_valid,
  output logic        disp_ready,
  input  logic [31:0] disp_instr,
  input  logic [31:0] disp_rs1,
  input  logic [31:0] disp_rs2,

  // issue queue
  input  logic        queue_full,
  output logic        queue_push,
  output lane_op_e    queue_op,
  output logic        queue_bscalar,
  output logic [4:0]  queue_vd,
  output logic [4:0]  queue_vs1,
  output logic [4:0]  queue_vs2,
  output logic [31:0] queue_scalar,
  output logic [1:0]  queue_scalar_res,
  output logic [7:0]  queue_vl,
  output logic [2:0]  queue_last_quad,

  // load/store requests
  output logic        lsu_valid,
  input  logic        lsu_ready,
  output logic        lsu_store,
  output logic        lsu_strided,
  output logic [31:0] lsu_base,
  output logic [31:0] lsu_stride,
  output logic [7:0]  lsu_vl,

  // scalar results
  input  logic        sres_full,
  output logic        sres_push,
  output logic        sres_push_done,
  output logic [31:0] sres_push_data,

  // events and state
  output logic        illegal,
  output logic [31:0] illegal_word,
  output logic        busy,
  output logic [7:0]  vl,
  output logic        vill
);

  // skid buffer
  logic [1:0]        count;
  logic [1:0][31:0]  buffer_instr;
  logic [1:0][31:0]  buffer_rs1;
  logic [1:0][31:0]  buffer_rs2;
  logic              take;
  logic              leave;
  logic [1:0]        count_next;

  assign take = disp_valid && disp_ready;

  always_comb begin
    count_next = count;
    if (take && !leave) begin
      count_next = count + 2'd1;
    end else if (leave && !take) begin
      count_next = count - 2'd1;
    end
    if (flush) begin
      count_next = 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count      <= 2'd0;
      disp_ready <= 1'b0;
    end else begin
      count      <= count_next;
      disp_ready <= !hold && !flush && count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (leave) begin
      buffer_instr[0] <= buffer_instr[1];
      buffer_rs1[0]   <= buffer_rs1[1];
      buffer_rs2[0]   <= buffer_rs2[1];
    end
    if (take && (count == 2'd0 || (count == 2'd1 && leave))) begin
      buffer_instr[0] <= disp_instr;
      buffer_rs1[0]   <= disp_rs1;
      buffer_rs2[0]   <= disp_rs2;
    end
    if (take && ((count == 2'd1 && !leave) || (count == 2'd2 && leave))) begin
      buffer_instr[1] <= disp_instr;
      buffer_rs1[1]   <= disp_rs1;
      buffer_rs2[1]   <= disp_rs2;
    end
  end

  assign busy = count != 2'd0;

  // decode
  logic        decode_illegal;
  logic        decode_config;
  logic [7:0]  decode_config_vl;
  logic        decode_config_vill;
  logic        decode_has_work;
  lane_op_e    decode_op;
  logic        decode_bscalar;
  logic [4:0]  decode_vd;
  logic [4:0]  decode_vs1;
  logic [4:0]  decode_vs2;
  logic [31:0] decode_scalar;
  logic        decode_memory;
  logic        decode_strided;
  logic        decode_returns_scalar;
  logic [2:0]  decode_last_quad;

  vpu_decoder u_decoder (
    .instr         (buffer_instr[0]),
    .rs1_value     (buffer_rs1[0]),
    .rs2_value     (buffer_rs2[0]),
    .vill          (vill),
    .vl            (vl),
    .illegal       (decode_illegal),
    .is_config     (decode_config),
    .config_vl     (decode_config_vl),
    .config_vill   (decode_config_vill),
    .has_work      (decode_has_work),
    .op            (decode_op),
    .bscalar       (decode_bscalar),
    .vd            (decode_vd),
    .vs1           (decode_vs1),
    .vs2           (decode_vs2),
    .scalar        (decode_scalar),
    .is_memory     (decode_memory),
    .strided       (decode_strided),
    .returns_scalar(decode_returns_scalar),
    .last_quad     (decode_last_quad)
  );

  // Residue of the scalar operand as a tree of base-4 digit sums modulo 3,
  // taken from the buffer registers so that it runs beside the decoder.
  function automatic logic [1:0] add_mod3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return sum >= 3'd3 ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] residue_tree(input logic [31:0] value);
    logic [15:0][1:0] level;
    for (int digit = 0; digit < 16; digit++) begin
      level[digit] = value[2 * digit +: 2] == 2'd3 ? 2'd0 : value[2 * digit +: 2];
    end
    for (int width = 8; width >= 1; width = width / 2) begin
      for (int digit = 0; digit < width; digit++) begin
        level[digit] = add_mod3(level[2 * digit], level[2 * digit + 1]);
      end
    end
    return level[0];
  endfunction

  // leave when every destination has room
  logic present;
  logic vector;
  logic room;

  assign present = count != 2'd0 && !hold;
  assign vector  = !decode_illegal && !decode_config;

  always_comb begin
    room = 1'b1;
    if (decode_config) begin
      room = !sres_full;
    end else if (vector && decode_has_work) begin
      room = !queue_full;
      if (decode_returns_scalar && sres_full) begin
        room = 1'b0;
      end
      if (decode_memory && !lsu_ready) begin
        room = 1'b0;
      end
    end
  end

  assign leave = present && room && !flush;

  assign lsu_valid   = present && vector && decode_has_work && decode_memory && !queue_full && !flush;
  assign lsu_store   = decode_op == OP_STORE;
  assign lsu_strided = decode_strided;
  assign lsu_base    = buffer_rs1[0];
  assign lsu_stride  = buffer_rs2[0];
  assign lsu_vl      = vl;

  assign queue_push       = leave && vector && decode_has_work;
  assign queue_op         = decode_op;
  assign queue_bscalar    = decode_bscalar;
  assign queue_vd         = decode_vd;
  assign queue_vs1        = decode_vs1;
  assign queue_vs2        = decode_vs2;
  assign queue_scalar     = decode_scalar;
  assign queue_scalar_res = buffer_instr[0][14:12] == 3'b011 ? residue_tree({{27{buffer_instr[0][19]}}, buffer_instr[0][19:15]})
                                                             : residue_tree(buffer_rs1[0]);
  assign queue_vl         = vl;
  assign queue_last_quad  = decode_last_quad;

  assign sres_push      = leave && (decode_config || (vector && decode_returns_scalar));
  assign sres_push_done = decode_config;
  assign sres_push_data = 32'(decode_config_vl);

  assign illegal      = leave && decode_illegal;
  assign illegal_word = buffer_instr[0];

  // vl and vtype
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vl   <= 8'd0;
      vill <= 1'b1;
    end else if (leave && decode_config) begin
      vl   <= decode_config_vl;
      vill <= decode_config_vill;
    end
  end

endmodule
