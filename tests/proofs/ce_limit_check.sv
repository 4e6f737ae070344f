// IRQ_STATUS.CE_LIMIT's set condition in the configuration registers, against the
// interface's rule written plainly: the counter's value after the count, saturated, at or
// above a nonzero limit
module vpu_csr_limit_check (
  input logic [31:0] ce_limit,
  input logic        take,
  input logic [31:0] kept_rf,
  input logic [31:0] pending_rf,
  input logic [31:0] kept_mem,
  input logic [31:0] pending_mem,
  input logic        limit_set
);
  function automatic logic reaches(input logic [31:0] kept, input logic [31:0] count, input logic [31:0] limit);
    logic [32:0] sum;
    sum = {1'b0, kept} + {1'b0, count};
    return (sum[32] ? 32'hFFFFFFFF : sum[31:0]) >= limit;
  endfunction

  always_comb begin
    assert (limit_set == (ce_limit != 0 &&
      ((take && pending_rf != 0 && reaches(kept_rf, pending_rf, ce_limit)) ||
       (take && pending_mem != 0 && reaches(kept_mem, pending_mem, ce_limit)))));
  end
endmodule

bind vpu_csr vpu_csr_limit_check u_limit_check (
  .ce_limit   (ce_limit),
  .take       (take),
  .kept_rf    (g_counter[0].kept),
  .pending_rf (pending[0]),
  .kept_mem   (g_counter[3].kept),
  .pending_mem(pending[3]),
  .limit_set  (irq_set[4])
);
