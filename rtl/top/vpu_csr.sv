// Configuration registers on clk_cfg, with the core-side event counts that
// feed them. Core events are held in clk until the next clk_cfg edge takes them.
module vpu_csr (
  input  logic        clk,
  input  logic        clk_cfg,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // AXI4-Lite slave, on clk_cfg
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [11:0] csr_awaddr,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  output logic [1:0]  csr_bresp,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  input  logic [11:0] csr_araddr,
  output logic        csr_rvalid,
  input  logic        csr_rready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,

  // events, counts in one clk cycle
  input  logic [3:0]  ev_rf_ce,
  input  logic [2:0]  ev_rf_ue,
  input  logic [2:0]  ev_replay,
  input  logic [2:0]  ev_mem_ce,
  input  logic [2:0]  ev_mem_ue,
  input  logic        ev_illegal,
  input  logic        ev_hard_fault,
  input  logic [4:0]  ev_commits,

  // error log candidate of this clk cycle
  input  logic        ev_log_valid,
  input  logic [3:0]  ev_log_kind,
  input  logic [1:0]  ev_log_lane,
  input  logic [1:0]  ev_log_bank,
  input  logic [7:0]  ev_log_row,
  input  logic [31:0] ev_log_word,

  // core status, on clk
  input  logic        st_hard_fault,
  input  logic        st_busy,
  input  logic        st_init,
  input  logic [7:0]  st_vl,
  input  logic        st_vill,
  input  logic        st_sweep_done,

  // controls to the core, on clk
  output logic        scrub_en,
  output logic [15:0] scrub_pace,
  output logic        resume,
  output logic [1:0]  inj_lane,
  output logic        inj_ecc,
  output logic        inj_res,
  output logic        inj_opd,
  output logic        inj_stuck,
  output logic [5:0]  inj_bit_a,
  output logic [5:0]  inj_bit_b,
  output logic        inj_two,

  output logic        irq
);

endmodule
