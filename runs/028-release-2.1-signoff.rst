Release 2.1: sign-off from a clean checkout, with spares
========================================================

A clean checkout of commit ``947958f`` ran ``make signoff
SIGNOFF_ARGS=--record THREADS=8``. It synthesized both levels, laid them out
with the spare groups and the ID revision's tie cells, signed both off and ran
every own check on both layouts, the new spare check among them. The run took
104 minutes on 8 threads.

Two earlier starts of the same run stopped in the lane's sign-off: the
sign-off's simulator found no model of the kit's tie cells that
``vpu_csr_revision`` instantiates, because the lane's bench reaches the unit's
RTL by search and the tie cells were not listed for it. The first fix, the
project's own models under ``[sim] models``, reached the netlist simulations
but not the bench. Listing ``rtl/top/vpu_csr_revision.sv`` among the lane
bench's files, as the top lists it, let the sign-off supply the kit's cells as
it does at the top (commit ``947958f``).

.. code-block:: text

   SIGNOFF PASS vpu_lane: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS vpu: 30 passed; not applicable: lock, frozen, rebuilt, record
   figures: ... power_mw=32.944 setup_slack_ns=0.2299 hold_slack_ns=0.061578 (vpu_lane)
   figures: ... power_mw=157.95 setup_slack_ns=0.16994 hold_slack_ns=0.10125 (vpu)

Both power goals passed in the goals check (35.0 and 168.0 mW), with less
margin than release 2.0: each spare flop's clock pin switches with its leaf,
and the outlines grew. The faults checks planted and caught 8 faults in the
lane and 11 at the top. The own checks:

.. code-block:: text

   CLOCK INSERTION PASS vpu_lane: insertion 1.479 ns (limit 5.1 ns), skew 0.204 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu_lane: worst 0.191 ns at clkbuf_2_1_0_clk/A (limit 0.5 ns)
   CLOCK TRUNK PASS vpu_lane: 100.000 % of 33790.3 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu_lane: 51.8 % (386690 um2 of cells over 746607 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu_lane: 0 violations, closest wide pair none (limit 5.0 um) over 0 lines from 0 pieces
   SCAN SHIFT PASS vpu_lane: 8 chains, longest 344 flops (limit 500), 0 failures
   ANTENNA STRICT PASS vpu_lane: 0 violations over 31 rules, diodes counted where joined (limit 0)
   SPARES PASS vpu_lane: 322 spares in 23 groups (1.33% of 24221 cells), farthest row point 226.6 um from a group (limit 250), in a channel 559.9 um (limit 1000)
   FLAT TIMING PASS vpu: worst setup 0.230 ns, worst hold 0.054 ns (limit 0.000 ns)
   CLOCK INSERTION PASS vpu: insertion 2.609 ns (limit 5.1 ns), skew 0.565 ns (limit 0.7 ns)
   CLOCK SLEW PASS vpu: worst 0.362 ns at clkbuf_leaf_0_clk/A (limit 0.5 ns)
   CLOCK TRUNK PASS vpu: 100.000 % of 85254.2 um on Metal4 and Metal5 at twice the minimum width, 0 off-rule segments outside pin access (required 100 %)
   UTILIZATION PASS vpu: 51.6 % (863569 um2 of cells over 1674054 um2, required 50 to 52 %)
   TOPMETAL2 SPACING PASS vpu: 0 violations, closest wide pair 10.00 um (limit 5.0 um) over 93 lines from 186 pieces
   SCAN SHIFT PASS vpu: 49 chains, longest 456 flops (limit 500), 0 failures
   RESET X PASS vpu: 0 of 408 cycles with an unknown control output, 0 outputs affected (limit 0)
   ROUTED FAULTS PASS vpu: replay_extra_cycles 12 over the quiet 3 (limit 13), bench passed from 3 start states, longest run 13 s
   ANTENNA STRICT PASS vpu: 0 violations over 31 rules, diodes counted where joined (limit 0)
   SPARES PASS vpu: 690 spares in 49 groups (1.54% of 44948 cells), farthest row point 232.9 um from a group (limit 250), in a channel 332.4 um (limit 1000)

RTL against release 2.0
-----------------------

The only RTL change of release 2.1 is the revision byte. ``git diff 82c3e82
947958f -- rtl/``:

.. code-block:: diff

   diff --git a/rtl/top/vpu_csr.sv b/rtl/top/vpu_csr.sv
   index 46839f4..2bd8d9b 100644
   --- a/rtl/top/vpu_csr.sv
   +++ b/rtl/top/vpu_csr.sv
   @@ -86,7 +86,7 @@ module vpu_csr (
      localparam logic [9:0] INDEX_CYCLE        = 10'd20;
      localparam logic [9:0] INDEX_CE_LIMIT     = 10'd21;
    
   -  localparam logic [31:0] ID_VALUE = 32'h4B57_0002;
   +  localparam logic [23:0] ID_BASE = 24'h4B57_00;
      localparam int COUNTERS = 6;
      localparam int COUNTER_RF_CE   = 0;
      localparam int COUNTER_MEM_CE  = 3;
   @@ -515,11 +515,20 @@ module vpu_csr (
        .scrub_last  (scrub_last)
      );
    
   +  // revision, in tie cells
   +  logic [7:0] revision;
   +
   +  vpu_csr_revision #(
   +    .VALUE(8'h02)
   +  ) u_revision (
   +    .revision(revision)
   +  );
   +
      // read mux
      always_comb begin
        read_value = '0;
        case (read_index)
   -      INDEX_ID:           read_value = ID_VALUE;
   +      INDEX_ID:           read_value = {ID_BASE, revision};
          INDEX_CTRL:         read_value = {31'b0, scrub_enable};
          INDEX_STATUS:       read_value = {15'b0, status_vill, status_vl, 5'b0, status_init, status_busy, status_hard_fault};
          INDEX_IRQ_STATUS:   read_value = {27'b0, irq_status};
   diff --git a/rtl/top/vpu_csr_revision.sv b/rtl/top/vpu_csr_revision.sv
   new file mode 100644
   index 0000000..f844231
   --- /dev/null
   +++ b/rtl/top/vpu_csr_revision.sv
   @@ -0,0 +1,25 @@
   +// Revision byte of the ID register, from a tie-high and a tie-low cell for every bit.
   +// Both cells stay in the layout, so that a metal-only change can move a bit's net from
   +// one to the other and give the block a new revision without new base layers.
   +module vpu_csr_revision #(
   +  parameter logic [7:0] VALUE = 8'h00
   +) (
   +  output logic [7:0] revision
   +);
   +
   +  for (genvar i = 0; i < 8; i++) begin : g_bit
   +    logic high;
   +    logic low;
   +
   +    sg13g2_tiehi u_high (
   +      .L_HI(high)
   +    );
   +
   +    sg13g2_tielo u_low (
   +      .L_LO(low)
   +    );
   +
   +    assign revision[i] = VALUE[i] ? high : low;
   +  end
   +
   +endmodule

Figures against release 2.0
---------------------------

=============================== ====================== ====================== ====================== ======================
Figure                          Lane, 2.0 (run 026)    Lane, 2.1 (run 028)    Top, 2.0 (run 026)     Top, 2.1 (run 028)
=============================== ====================== ====================== ====================== ======================
die                             862.08 x 1,288.98 um   868.80 x 1,288.98 um   3,597.60 x 1,855.98 um 3,624.48 x 1,859.76 um
cells, final layout             23,735                 24,221                 44,295                 44,948
spares                          none                   322 in 23 groups       none                   690 in 49 groups
utilization                     51.7%                  51.8%                  51.7%                  51.6%
power, workload                 32.36 mW               32.94 mW               154.42 mW with lanes   157.95 mW with lanes
setup, slow corner              +0.304 ns              +0.230 ns              +0.113 ns              +0.170 ns
hold, every corner              +0.088 ns              +0.062 ns              +0.109 ns              +0.101 ns
flat timing, setup and hold                                                   +0.182, +0.088 ns      +0.230, +0.054 ns
clock insertion, skew           1.316, 0.200 ns        1.479, 0.204 ns        2.457, 0.463 ns        2.609, 0.565 ns
clock slew                      0.215 ns               0.191 ns               0.271 ns               0.362 ns
IR drop                         0.039%                 0.035%                 0.022%                 0.028%
scan flops, longest chain       2,729, 342             2,752, 344             7,687, 453             7,740, 456
=============================== ====================== ====================== ====================== ======================

The top's clock skew over every register rose from 0.463 to 0.565 ns
(limit 0.7 ns) and its clock slew from 0.271 to 0.362 ns (limit 0.5 ns). The
spare flops sit on the root trees' leaves wherever their groups lie, and the
flow that builds the tree is release 2.0's. Both stay inside their limits,
and no trial tried to win them back.

Not checked here: the release bars (run 030), and any use of the lane's
spares, which release 2.2 does not touch.
