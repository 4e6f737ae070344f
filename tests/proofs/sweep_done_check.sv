// IRQ_STATUS.SWEEP_DONE of release 2.2, bound into the configuration registers of the
// patched copy, against the interface's rules written plainly:
// - a sweep is taken up for SWEEP_DONE exactly when SCRUB_SWEEPS counts it, so never once
//   SCRUB_SWEEPS has saturated at 0xFFFFFFFF, and is held until the next hand-off edge;
//   a core reset loses a sweep not yet handed over;
// - on a hand-off edge the held sweep sets the bit, and a write of 1 to bit 5 in the same
//   cycle leaves it at 1;
// - a configuration reset clears the bit and its enable, a core reset leaves both;
// - irq follows the six bits and their enables one clk cycle later.
// The proof runs two steps from a free state and checks the second. Its solver steps every
// register on each step, so the rules on the configuration side hold for each clk_cfg edge,
// which is where those registers change.
module vpu_csr_sweep_check (
  input logic        clk,
  input logic        core_rst_n,
  input logic        cfg_rst_n,
  input logic        take,
  input logic        write_en,
  input logic [9:0]  write_index,
  input logic [3:0]  write_strobe,
  input logic [31:0] write_data,
  input logic [31:0] scrub_sweeps,
  input logic        held,
  input logic [5:0]  status,
  input logic [5:0]  enable,
  input logic        irq
);
  localparam logic [9:0] IRQ_STATUS = 10'd3;  // offset 0x00C
  localparam logic [9:0] IRQ_ENABLE = 10'd4;  // offset 0x010

  logic clears;
  logic enables;

  assign clears  = write_en && write_index == IRQ_STATUS && write_strobe[0] && write_data[5];
  assign enables = write_en && write_index == IRQ_ENABLE && write_strobe[0];

  // the step before
  logic        was_core;
  logic        was_cfg;
  logic        was_take;
  logic        was_clears;
  logic        was_enables;
  logic        was_enable_data;
  logic [31:0] was_sweeps;
  logic        was_held;
  logic [5:0]  was_status;
  logic [5:0]  was_enable;

  always_ff @(posedge clk) begin
    was_core        <= core_rst_n;
    was_cfg         <= cfg_rst_n;
    was_take        <= take;
    was_clears      <= clears;
    was_enables     <= enables;
    was_enable_data <= write_data[5];
    was_sweeps      <= scrub_sweeps;
    was_held        <= held;
    was_status      <= status;
    was_enable      <= enable;
  end

  always_comb begin
    // the sweep, core side
    if (was_core) begin
      assert (held == (scrub_sweeps != was_sweeps || (was_held && !was_take)));
    end else begin
      assert (!held);
    end
    // the bit and its enable, configuration side
    if (!was_cfg) begin
      assert (!status[5] && !enable[5]);
    end else begin
      assert (status[5] == ((was_take && was_held) || (was_status[5] && !was_clears)));
      assert (enable[5] == (was_enables ? was_enable_data : was_enable[5]));
      if (!was_core && !was_clears) begin
        assert (status[5] == was_status[5]);
      end
      if (!was_core && !was_enables) begin
        assert (enable[5] == was_enable[5]);
      end
    end
    // the interrupt
    if (was_core) begin
      assert (irq == ((was_status & was_enable) != '0));
    end
  end
endmodule

bind vpu_csr vpu_csr_sweep_check u_sweep_check (
  .clk         (clk),
  .core_rst_n  (core_rst_n),
  .cfg_rst_n   (cfg_rst_n),
  .take        (take),
  .write_en    (write_en),
  .write_index (write_index),
  .write_strobe(write_strobe),
  .write_data  (write_data),
  .scrub_sweeps(scrub_sweeps),
  .held        (sweep_pending),
  .status      (irq_status),
  .enable      (irq_enable),
  .irq         (irq)
);
