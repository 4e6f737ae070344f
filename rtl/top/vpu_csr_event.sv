// Core-side holding count of one event kind, emptied on every hand-off edge
module vpu_csr_event #(
  parameter int EVENT_BITS = 3,
  parameter int COUNT_BITS = 32
) (
  input  logic                  clk,
  input  logic                  core_rst_n,
  input  logic                  take,
  input  logic [EVENT_BITS-1:0] events,
  output logic [COUNT_BITS-1:0] pending
);

  logic [COUNT_BITS:0]   sum;
  logic [COUNT_BITS-1:0] base;

  // The registers add pending on a take edge, so it restarts from this cycle's events
  assign base = take ? '0 : pending;
  assign sum  = {1'b0, base} + (COUNT_BITS + 1)'(events);

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      pending <= '0;
    end else if (sum[COUNT_BITS]) begin
      pending <= '1;
    end else begin
      pending <= sum[COUNT_BITS-1:0];
    end
  end

endmodule
