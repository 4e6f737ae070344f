// Four-state check that no control output of the unit is unknown once reset has taken effect

module reset_x_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import vpu_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 400;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_phase = 1'b0;

  always #3.759 clk = !clk;

  // The configuration clock phase alternates on clk, as the integrator drives it.
  always @(posedge clk) begin
    cfg_phase <= !cfg_phase;
  end

  logic                   irq;
  logic [SCAN_CHAINS-1:0] scan_out;
  logic                   disp_ready;
  logic                   sres_valid;
  logic [31:0]            sres_data;
  logic                   mem_awvalid;
  logic [31:0]            mem_awaddr;
  logic [7:0]             mem_awlen;
  logic [2:0]             mem_awsize;
  logic                   mem_wvalid;
  logic [127:0]           mem_wdata;
  logic [15:0]            mem_wstrb;
  logic                   mem_wlast;
  logic [27:0]            mem_wuser;
  logic                   mem_bready;
  logic                   mem_arvalid;
  logic [31:0]            mem_araddr;
  logic [7:0]             mem_arlen;
  logic [2:0]             mem_arsize;
  logic                   mem_rready;
  logic                   csr_awready;
  logic                   csr_wready;
  logic                   csr_bvalid;
  logic [1:0]             csr_bresp;
  logic                   csr_arready;
  logic                   csr_rvalid;
  logic [31:0]            csr_rdata;
  logic [1:0]             csr_rresp;

  // Every input is idle: no request, no response and test pins low.
  vpu dut (
    .clk, .rst_n, .cfg_rst_n, .cfg_phase, .irq,
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out,
    .disp_valid  (1'b0),
    .disp_ready,
    .disp_instr  ('0),
    .disp_rs1    ('0),
    .disp_rs2    ('0),
    .sres_valid,
    .sres_ready  (1'b1),
    .sres_data,
    .mem_awvalid,
    .mem_awready (1'b0),
    .mem_awaddr, .mem_awlen, .mem_awsize,
    .mem_wvalid,
    .mem_wready  (1'b0),
    .mem_wdata, .mem_wstrb, .mem_wlast, .mem_wuser,
    .mem_bvalid  (1'b0),
    .mem_bready,
    .mem_bresp   ('0),
    .mem_arvalid,
    .mem_arready (1'b0),
    .mem_araddr, .mem_arlen, .mem_arsize,
    .mem_rvalid  (1'b0),
    .mem_rready,
    .mem_rdata   ('0),
    .mem_rresp   ('0),
    .mem_rlast   (1'b0),
    .mem_ruser   ('0),
    .csr_awvalid (1'b0),
    .csr_awready,
    .csr_awaddr  ('0),
    .csr_wvalid  (1'b0),
    .csr_wready,
    .csr_wdata   ('0),
    .csr_wstrb   ('0),
    .csr_bvalid,
    .csr_bready  (1'b1),
    .csr_bresp,
    .csr_arvalid (1'b0),
    .csr_arready,
    .csr_araddr  ('0),
    .csr_rvalid,
    .csr_rready  (1'b1),
    .csr_rdata,
    .csr_rresp
  );

  // control outputs
  // Data buses are left out. The lanes' check and result valids are read inside the unit.
  wire [21:0] control = {
    irq, disp_ready, sres_valid,
    mem_awvalid, mem_wvalid, mem_wlast, mem_bready, mem_arvalid, mem_rready,
    csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid,
    dut.u_lane0.chk_fail, dut.u_lane1.chk_fail, dut.u_lane2.chk_fail, dut.u_lane3.chk_fail,
    dut.u_lane0.res_valid, dut.u_lane1.res_valid, dut.u_lane2.res_valid, dut.u_lane3.res_valid
  };
  string names [22] = '{
    "irq", "disp_ready", "sres_valid",
    "mem_awvalid", "mem_wvalid", "mem_wlast", "mem_bready", "mem_arvalid", "mem_rready",
    "csr_awready", "csr_wready", "csr_bvalid", "csr_arready", "csr_rvalid",
    "u_lane0.chk_fail", "u_lane1.chk_fail", "u_lane2.chk_fail", "u_lane3.chk_fail",
    "u_lane0.res_valid", "u_lane1.res_valid", "u_lane2.res_valid", "u_lane3.res_valid"
  };

  int unknown_cycles = 0;
  int checked_cycles = 0;
  logic [21:0] seen_unknown = '0;

  // Both resets are held for their minimum length from power-up. Outputs are checked from
  // a few cycles into reset, once both synchronizers have passed it on, until well after
  // the register file has been cleared.
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
  end

  initial begin
    repeat (SETTLE_CYCLES) @(posedge clk);
    repeat (RESET_CYCLES - SETTLE_CYCLES + RUN_CYCLES) begin
      @(negedge clk);
      checked_cycles++;
      if ($isunknown(control)) begin
        unknown_cycles++;
        for (int bit_index = 0; bit_index < 22; bit_index++) begin
          if ($isunknown(control[bit_index]) && !seen_unknown[bit_index]) begin
            seen_unknown[bit_index] = 1'b1;
            $display("%t: %s is %b", $time, names[21 - bit_index], control[bit_index]);
          end
        end
      end
    end
    $display("RESET X %s vpu: %0d of %0d cycles with an unknown control output, %0d outputs affected (limit 0)",
             unknown_cycles ? "FAIL" : "PASS", unknown_cycles, checked_cycles, $countones(seen_unknown));
    if (unknown_cycles) begin
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
