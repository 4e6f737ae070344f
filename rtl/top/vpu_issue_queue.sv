// Issue and replay queue storage. Entries are written at dispatch and leave in
// order once the last quad of the instruction has committed in every lane.
module vpu_issue_queue
  import vpu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 16,
  parameter int TAG_BITS    = $clog2(QUEUE_DEPTH)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  input  logic                push,
  input  lane_op_e            push_op,
  input  logic                push_bscalar,
  input  logic [4:0]          push_vd,
  input  logic [4:0]          push_vs1,
  input  logic [4:0]          push_vs2,
  input  logic [31:0]         push_scalar,
  input  logic [1:0]          push_scalar_res,
  input  logic [7:0]          push_vl,
  input  logic [2:0]          push_last_quad,
  input  logic                pop,

  output logic [TAG_BITS-1:0] head,
  output logic [TAG_BITS-1:0] tail,
  output logic [TAG_BITS:0]   count,
  output logic                full,

  // frame port
  input  logic [TAG_BITS-1:0] read_index,
  output lane_op_e            read_op,
  output logic                read_bscalar,
  output logic [4:0]          read_vd,
  output logic [4:0]          read_vs1,
  output logic [4:0]          read_vs2,
  output logic [31:0]         read_scalar,
  output logic [1:0]          read_scalar_res,
  output logic [7:0]          read_vl,

  // issue pointer port
  input  logic [TAG_BITS-1:0] peek_index,
  output lane_op_e            peek_op,
  output logic [7:0]          peek_vl,
  output logic [2:0]          peek_last_quad
);

  lane_op_e                  entry_op        [QUEUE_DEPTH];
  logic                      entry_bscalar   [QUEUE_DEPTH];
  logic [4:0]                entry_vd        [QUEUE_DEPTH];
  logic [4:0]                entry_vs1       [QUEUE_DEPTH];
  logic [4:0]                entry_vs2       [QUEUE_DEPTH];
  logic [31:0]               entry_scalar    [QUEUE_DEPTH];
  logic [1:0]                entry_scalar_res[QUEUE_DEPTH];
  logic [7:0]                entry_vl        [QUEUE_DEPTH];
  logic [2:0]                entry_last_quad [QUEUE_DEPTH];

  function automatic logic [TAG_BITS-1:0] next_index(input logic [TAG_BITS-1:0] index);
    return index == TAG_BITS'(QUEUE_DEPTH - 1) ? '0 : index + TAG_BITS'(1);
  endfunction

  assign full = count == (TAG_BITS + 1)'(QUEUE_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else if (flush) begin
      head  <= tail;
      count <= '0;
    end else begin
      if (push) begin
        tail <= next_index(tail);
      end
      if (pop) begin
        head <= next_index(head);
      end
      count <= count + (TAG_BITS + 1)'(push) - (TAG_BITS + 1)'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_op[tail]         <= push_op;
      entry_bscalar[tail]    <= push_bscalar;
      entry_vd[tail]         <= push_vd;
      entry_vs1[tail]        <= push_vs1;
      entry_vs2[tail]        <= push_vs2;
      entry_scalar[tail]     <= push_scalar;
      entry_scalar_res[tail] <= push_scalar_res;
      entry_vl[tail]         <= push_vl;
      entry_last_quad[tail]  <= push_last_quad;
    end
  end

  assign read_op         = entry_op[read_index];
  assign read_bscalar    = entry_bscalar[read_index];
  assign read_vd         = entry_vd[read_index];
  assign read_vs1        = entry_vs1[read_index];
  assign read_vs2        = entry_vs2[read_index];
  assign read_scalar     = entry_scalar[read_index];
  assign read_scalar_res = entry_scalar_res[read_index];
  assign read_vl         = entry_vl[read_index];

  assign peek_op        = entry_op[peek_index];
  assign peek_vl        = entry_vl[peek_index];
  assign peek_last_quad = entry_last_quad[peek_index];

endmodule
