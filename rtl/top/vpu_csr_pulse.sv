// Write-one action carried from clk_cfg to a single clk-cycle pulse
module vpu_csr_pulse (
  input  logic clk,
  input  logic clk_cfg,
  input  logic core_rst_n,
  input  logic request,
  output logic pulse
);

  logic toggle;
  logic toggle_seen;

  // Both flops follow the core reset only, so a configuration reset can neither
  // raise a pulse nor cut one short.
  always_ff @(posedge clk_cfg) begin
    if (!core_rst_n) begin
      toggle <= 1'b0;
    end else if (request) begin
      toggle <= !toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      toggle_seen <= 1'b0;
      pulse       <= 1'b0;
    end else begin
      toggle_seen <= toggle;
      pulse       <= toggle != toggle_seen;
    end
  end

endmodule
