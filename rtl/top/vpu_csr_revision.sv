// Revision byte of the ID register, from a tie-high and a tie-low cell for every bit.
// Both cells stay in the layout, so that a metal-only change can move a bit's net from
// one to the other and give the block a new revision without new base layers.
module vpu_csr_revision #(
  parameter logic [7:0] VALUE = 8'h00
) (
  output logic [7:0] revision
);

  for (genvar i = 0; i < 8; i++) begin : g_bit
    logic high;
    logic low;

    sg13g2_tiehi u_high (
      .L_HI(high)
    );

    sg13g2_tielo u_low (
      .L_LO(low)
    );

    assign revision[i] = VALUE[i] ? high : low;
  end

endmodule
