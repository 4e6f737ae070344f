// Knotweed-VPU top level with the spine units and the four lanes
module vpu
  import vpu_pkg::*;
#(
  parameter int QUEUE_DEPTH = 8
) (
  // clocks, resets and test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cfg_rst_n,
  input  logic                   cfg_phase,
  output logic                   irq,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // dispatch and scalar return
  input  logic                   disp_valid,
  output logic                   disp_ready,
  input  logic [31:0]            disp_instr,
  input  logic [31:0]            disp_rs1,
  input  logic [31:0]            disp_rs2,
  output logic                   sres_valid,
  input  logic                   sres_ready,
  output logic [31:0]            sres_data,

  // memory port
  output logic                   mem_awvalid,
  input  logic                   mem_awready,
  output logic [31:0]            mem_awaddr,
  output logic [7:0]             mem_awlen,
  output logic [2:0]             mem_awsize,
  output logic                   mem_wvalid,
  input  logic                   mem_wready,
  output logic [127:0]           mem_wdata,
  output logic [15:0]            mem_wstrb,
  output logic                   mem_wlast,
  output logic [27:0]            mem_wuser,
  input  logic                   mem_bvalid,
  output logic                   mem_bready,
  input  logic [1:0]             mem_bresp,
  output logic                   mem_arvalid,
  input  logic                   mem_arready,
  output logic [31:0]            mem_araddr,
  output logic [7:0]             mem_arlen,
  output logic [2:0]             mem_arsize,
  input  logic                   mem_rvalid,
  output logic                   mem_rready,
  input  logic [127:0]           mem_rdata,
  input  logic [1:0]             mem_rresp,
  input  logic                   mem_rlast,
  input  logic [27:0]            mem_ruser,

  // configuration port
  input  logic                   csr_awvalid,
  output logic                   csr_awready,
  input  logic [11:0]            csr_awaddr,
  input  logic                   csr_wvalid,
  output logic                   csr_wready,
  input  logic [31:0]            csr_wdata,
  input  logic [3:0]             csr_wstrb,
  output logic                   csr_bvalid,
  input  logic                   csr_bready,
  output logic [1:0]             csr_bresp,
  input  logic                   csr_arvalid,
  output logic                   csr_arready,
  input  logic [11:0]            csr_araddr,
  output logic                   csr_rvalid,
  input  logic                   csr_rready,
  output logic [31:0]            csr_rdata,
  output logic [1:0]             csr_rresp
);

  localparam int TAG_BITS = $clog2(QUEUE_DEPTH);

  // resets and the configuration clock
  logic core_rst_n;
  logic config_rst_n;
  logic cfg_phase_q;
  logic clk_cfg;

  vpu_reset_sync u_core_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .test_mode  (test_mode),
    .reset_out_n(core_rst_n)
  );

  vpu_reset_sync u_config_reset (
    .clk        (clk),
    .reset_in_n (cfg_rst_n),
    .test_mode  (test_mode),
    .reset_out_n(config_rst_n)
  );

  always_ff @(posedge clk) begin
    cfg_phase_q <= cfg_phase;
  end

  vpu_clock_gate u_cfg_gate (
    .clk_in     (clk),
    .enable     (cfg_phase_q),
    .test_enable(test_mode),
    .clk_out    (clk_cfg)
  );

  // lane outputs, registered at the spine
  logic [3:0]       lane_chk_fail;
  logic [3:0][7:0]  lane_chk_seq;
  logic [3:0][1:0]  lane_chk_bank;
  logic [3:0][7:0]  lane_cm_seq;
  logic [3:0][1:0]  lane_cm_bank;
  logic [3:0]       lane_res_valid;
  logic [3:0][7:0]  lane_res_seq;
  logic [3:0][1:0]  lane_res_bank;
  logic [3:0][31:0] lane_res_data;
  logic [3:0]       lane_res_poison;
  logic [3:0][2:0]  lane_ecc_ce;
  logic [3:0][2:0]  lane_ecc_ue;
  logic [3:0][1:0]  lane_ecc_ue_bank;
  logic [3:0][7:0]  lane_ecc_ue_row;

  logic [3:0]       chk_fail_q;
  logic [3:0][7:0]  chk_seq_q;
  logic [3:0][1:0]  chk_bank_q;
  logic [3:0][7:0]  cm_seq_q;
  logic [3:0][1:0]  cm_bank_q;
  logic [3:0]       res_valid_q;
  logic [3:0][7:0]  res_seq_q;
  logic [3:0][1:0]  res_bank_q;
  logic [3:0][31:0] res_data_q;
  logic [3:0]       res_poison_q;
  logic [3:0][2:0]  ecc_ce_q;
  logic [3:0][2:0]  ecc_ue_q;
  logic [3:0][1:0]  ecc_ue_bank_q;
  logic [3:0][7:0]  ecc_ue_row_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      chk_fail_q  <= 4'd0;
      cm_seq_q    <= {4{8'd255}};
      cm_bank_q   <= {4{2'd3}};
      res_valid_q <= 4'd0;
      ecc_ce_q    <= '0;
      ecc_ue_q    <= '0;
    end else begin
      chk_fail_q  <= lane_chk_fail;
      cm_seq_q    <= lane_cm_seq;
      cm_bank_q   <= lane_cm_bank;
      res_valid_q <= lane_res_valid;
      ecc_ce_q    <= lane_ecc_ce;
      ecc_ue_q    <= lane_ecc_ue;
    end
  end

  always_ff @(posedge clk) begin
    chk_seq_q     <= lane_chk_seq;
    chk_bank_q    <= lane_chk_bank;
    res_seq_q     <= lane_res_seq;
    res_bank_q    <= lane_res_bank;
    ecc_ue_bank_q <= lane_ecc_ue_bank;
    ecc_ue_row_q  <= lane_ecc_ue_row;
  end

  // A lane's result word is read only beside its valid bit, so it loads only with it.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_res_valid[lane]) begin
        res_data_q[lane]   <= lane_res_data[lane];
        res_poison_q[lane] <= lane_res_poison[lane];
      end
    end
  end

  // configuration block
  logic [4:0]  ev_rf_ce;
  logic [4:0]  ev_rf_ue;
  logic [2:0]  ev_replay;
  logic [2:0]  ev_mem_ce;
  logic [2:0]  ev_mem_ue;
  logic        ev_illegal;
  logic        ev_hard_fault;
  logic [4:0]  ev_commits;
  logic        ev_log_valid;
  logic [3:0]  ev_log_kind;
  logic [1:0]  ev_log_lane;
  logic [1:0]  ev_log_bank;
  logic [7:0]  ev_log_row;
  logic [31:0] ev_log_word;
  logic        st_hard_fault;
  logic        st_busy;
  logic        st_init;
  logic [7:0]  st_vl;
  logic        st_vill;
  logic        st_sweep_done;
  logic        scrub_en;
  logic [15:0] scrub_pace;
  logic        resume;
  logic [1:0]  inj_lane;
  logic        inj_ecc;
  logic        inj_res;
  logic        inj_opd;
  logic        inj_stuck;
  logic [5:0]  inj_bit_a;
  logic [5:0]  inj_bit_b;
  logic        inj_two;

  vpu_csr u_csr (
    .clk          (clk),
    .clk_cfg      (clk_cfg),
    .core_rst_n   (core_rst_n),
    .cfg_rst_n    (config_rst_n),
    .csr_awvalid  (csr_awvalid),
    .csr_awready  (csr_awready),
    .csr_awaddr   (csr_awaddr),
    .csr_wvalid   (csr_wvalid),
    .csr_wready   (csr_wready),
    .csr_wdata    (csr_wdata),
    .csr_wstrb    (csr_wstrb),
    .csr_bvalid   (csr_bvalid),
    .csr_bready   (csr_bready),
    .csr_bresp    (csr_bresp),
    .csr_arvalid  (csr_arvalid),
    .csr_arready  (csr_arready),
    .csr_araddr   (csr_araddr),
    .csr_rvalid   (csr_rvalid),
    .csr_rready   (csr_rready),
    .csr_rdata    (csr_rdata),
    .csr_rresp    (csr_rresp),
    .ev_rf_ce     (ev_rf_ce),
    .ev_rf_ue     (ev_rf_ue),
    .ev_replay    (ev_replay),
    .ev_mem_ce    (ev_mem_ce),
    .ev_mem_ue    (ev_mem_ue),
    .ev_illegal   (ev_illegal),
    .ev_hard_fault(ev_hard_fault),
    .ev_commits   (ev_commits),
    .ev_log_valid (ev_log_valid),
    .ev_log_kind  (ev_log_kind),
    .ev_log_lane  (ev_log_lane),
    .ev_log_bank  (ev_log_bank),
    .ev_log_row   (ev_log_row),
    .ev_log_word  (ev_log_word),
    .st_hard_fault(st_hard_fault),
    .st_busy      (st_busy),
    .st_init      (st_init),
    .st_vl        (st_vl),
    .st_vill      (st_vill),
    .st_sweep_done(st_sweep_done),
    .scrub_en     (scrub_en),
    .scrub_pace   (scrub_pace),
    .resume       (resume),
    .inj_lane     (inj_lane),
    .inj_ecc      (inj_ecc),
    .inj_res      (inj_res),
    .inj_opd      (inj_opd),
    .inj_stuck    (inj_stuck),
    .inj_bit_a    (inj_bit_a),
    .inj_bit_b    (inj_bit_b),
    .inj_two      (inj_two),
    .irq          (irq)
  );

  // dispatch
  logic                init_busy;
  logic                hard_fault;
  logic                fault_flush;
  logic                dispatch_busy;
  logic                illegal;
  logic [31:0]         illegal_word;

  logic                queue_full;
  logic                queue_push;
  lane_op_e            queue_push_op;
  logic                queue_push_bscalar;
  logic [4:0]          queue_push_vd;
  logic [4:0]          queue_push_vs1;
  logic [4:0]          queue_push_vs2;
  logic [31:0]         queue_push_scalar;
  logic [1:0]          queue_push_scalar_res;
  logic [7:0]          queue_push_vl;
  logic [2:0]          queue_push_last_quad;

  logic                lsu_req_valid;
  logic                lsu_req_ready;
  logic                lsu_req_store;
  logic                lsu_req_strided;
  logic [31:0]         lsu_req_base;
  logic [31:0]         lsu_req_stride;
  logic [7:0]          lsu_req_vl;

  logic                sres_full;
  logic                sres_push;
  logic                sres_push_done;
  logic [31:0]         sres_push_data;

  vpu_dispatch u_dispatch (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .hold            (init_busy || hard_fault),
    .flush           (fault_flush),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_instr      (disp_instr),
    .disp_rs1        (disp_rs1),
    .disp_rs2        (disp_rs2),
    .queue_full      (queue_full),
    .queue_push      (queue_push),
    .queue_op        (queue_push_op),
    .queue_bscalar   (queue_push_bscalar),
    .queue_vd        (queue_push_vd),
    .queue_vs1       (queue_push_vs1),
    .queue_vs2       (queue_push_vs2),
    .queue_scalar    (queue_push_scalar),
    .queue_scalar_res(queue_push_scalar_res),
    .queue_vl        (queue_push_vl),
    .queue_last_quad (queue_push_last_quad),
    .lsu_valid       (lsu_req_valid),
    .lsu_ready       (lsu_req_ready),
    .lsu_store       (lsu_req_store),
    .lsu_strided     (lsu_req_strided),
    .lsu_base        (lsu_req_base),
    .lsu_stride      (lsu_req_stride),
    .lsu_vl          (lsu_req_vl),
    .sres_full       (sres_full),
    .sres_push       (sres_push),
    .sres_push_done  (sres_push_done),
    .sres_push_data  (sres_push_data),
    .illegal         (illegal),
    .illegal_word    (illegal_word),
    .busy            (dispatch_busy),
    .vl              (st_vl),
    .vill            (st_vill)
  );

  // scalar results
  logic res0_scalar;

  vpu_scalar_return u_scalar_return (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .flush     (fault_flush),
    .push      (sres_push),
    .push_done (sres_push_done),
    .push_data (sres_push_data),
    .full      (sres_full),
    .fill      (res0_scalar),
    .fill_data (res_data_q[0]),
    .sres_valid(sres_valid),
    .sres_ready(sres_ready),
    .sres_data (sres_data)
  );

  // issue queue
  logic [TAG_BITS-1:0] queue_head;
  logic [TAG_BITS-1:0] queue_tail;
  logic [TAG_BITS:0]   queue_count;
  logic                queue_pop;
  logic                queue_flush;
  logic [TAG_BITS-1:0] queue_read_index;
  lane_op_e            queue_op;
  logic                queue_bscalar;
  logic [4:0]          queue_vd;
  logic [4:0]          queue_vs1;
  logic [4:0]          queue_vs2;
  logic [31:0]         queue_scalar;
  logic [1:0]          queue_scalar_res;
  logic [7:0]          queue_vl;
  logic [TAG_BITS-1:0] queue_peek_index;
  lane_op_e            queue_peek_op;
  logic [7:0]          queue_peek_vl;
  logic [2:0]          queue_peek_last_quad;

  vpu_issue_queue #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_issue_queue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .flush          (queue_flush),
    .push           (queue_push),
    .push_op        (queue_push_op),
    .push_bscalar   (queue_push_bscalar),
    .push_vd        (queue_push_vd),
    .push_vs1       (queue_push_vs1),
    .push_vs2       (queue_push_vs2),
    .push_scalar    (queue_push_scalar),
    .push_scalar_res(queue_push_scalar_res),
    .push_vl        (queue_push_vl),
    .push_last_quad (queue_push_last_quad),
    .pop            (queue_pop),
    .head           (queue_head),
    .tail           (queue_tail),
    .count          (queue_count),
    .full           (queue_full),
    .read_index     (queue_read_index),
    .read_op        (queue_op),
    .read_bscalar   (queue_bscalar),
    .read_vd        (queue_vd),
    .read_vs1       (queue_vs1),
    .read_vs2       (queue_vs2),
    .read_scalar    (queue_scalar),
    .read_scalar_res(queue_scalar_res),
    .read_vl        (queue_vl),
    .peek_index     (queue_peek_index),
    .peek_op        (queue_peek_op),
    .peek_vl        (queue_peek_vl),
    .peek_last_quad (queue_peek_last_quad)
  );

  // scrubber and register-file initialization
  logic       scrub_want;
  logic       scrub_behind;
  logic       scrub_far_behind;
  logic [7:0] scrub_row;
  logic       scrub_done_one;
  logic       scrub_done_three;
  logic       init_wr;
  logic [7:0] init_row;

  vpu_scrubber u_scrubber (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scrub_en  (scrub_en),
    .scrub_pace(scrub_pace),
    .done_one  (scrub_done_one),
    .done_three(scrub_done_three),
    .want      (scrub_want),
    .behind    (scrub_behind),
    .far_behind(scrub_far_behind),
    .row       (scrub_row),
    .sweep_done(st_sweep_done),
    .init_busy (init_busy),
    .init_wr   (init_wr),
    .init_row  (init_row)
  );

  assign st_init = init_busy;

  // frame scheduler
  logic                lsu_busy;
  logic                ask_valid;
  logic [TAG_BITS-1:0] ask_tag;
  logic [2:0]          ask_quad;
  logic                ask_grant;
  logic                fr_valid;
  logic                fr_store;
  logic                fr_reissue;
  logic [TAG_BITS-1:0] fr_tag;
  logic [2:0]          fr_quad;
  logic [1:0]          fr_first_bank;
  logic [7:0]          fr_seq;
  logic                rt_valid;
  logic [TAG_BITS-1:0] rt_tag;
  logic [2:0]          rt_quad;
  logic                lsu_flush;

  logic                cmd_frame;
  logic                cmd_valid;
  lane_op_e            cmd_op;
  logic                cmd_bscalar;
  logic [4:0]          cmd_vd;
  logic [4:0]          cmd_vs1;
  logic [4:0]          cmd_vs2;
  logic [2:0]          cmd_quad;
  logic [1:0]          cmd_first_bank;
  logic [7:0]          cmd_seq;
  logic [7:0]          cmd_vl;
  logic [31:0]         cmd_scalar;
  logic [1:0]          cmd_scalar_res;
  logic                cmd_scrub;
  logic                cmd_steal;
  logic [7:0]          cmd_scrub_row;

  logic                in_flight;
  logic [2:0]          commits;
  logic                fault_event;
  logic [1:0]          fault_lane;
  logic [1:0]          fault_bank;
  logic [7:0]          fault_seq;

  vpu_scheduler #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .rst_pin_n       (rst_n),
    .init_busy       (init_busy),
    .resume          (resume),
    .lsu_busy        (lsu_busy),
    .chk_fail        (chk_fail_q),
    .chk_seq         (chk_seq_q),
    .chk_bank        (chk_bank_q),
    .cm_seq          (cm_seq_q),
    .cm_bank         (cm_bank_q),
    .res0_valid      (res_valid_q[0]),
    .res0_seq        (res_seq_q[0]),
    .res0_scalar     (res0_scalar),
    .queue_head      (queue_head),
    .queue_tail      (queue_tail),
    .queue_count     (queue_count),
    .queue_pop       (queue_pop),
    .queue_flush     (queue_flush),
    .queue_read_index(queue_read_index),
    .queue_op        (queue_op),
    .queue_bscalar   (queue_bscalar),
    .queue_vd        (queue_vd),
    .queue_vs1       (queue_vs1),
    .queue_vs2       (queue_vs2),
    .queue_scalar    (queue_scalar),
    .queue_scalar_res(queue_scalar_res),
    .queue_vl        (queue_vl),
    .queue_peek_index(queue_peek_index),
    .queue_peek_op   (queue_peek_op),
    .queue_peek_vl   (queue_peek_vl),
    .queue_peek_last_quad(queue_peek_last_quad),
    .scrub_want      (scrub_want),
    .scrub_behind    (scrub_behind),
    .scrub_far_behind(scrub_far_behind),
    .scrub_row       (scrub_row),
    .scrub_done_one  (scrub_done_one),
    .scrub_done_three(scrub_done_three),
    .ask_valid       (ask_valid),
    .ask_tag         (ask_tag),
    .ask_quad        (ask_quad),
    .ask_grant       (ask_grant),
    .fr_valid        (fr_valid),
    .fr_store        (fr_store),
    .fr_reissue      (fr_reissue),
    .fr_tag          (fr_tag),
    .fr_quad         (fr_quad),
    .fr_first_bank   (fr_first_bank),
    .fr_seq          (fr_seq),
    .rt_valid        (rt_valid),
    .rt_tag          (rt_tag),
    .rt_quad         (rt_quad),
    .lsu_flush       (lsu_flush),
    .cmd_frame       (cmd_frame),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_bscalar     (cmd_bscalar),
    .cmd_vd          (cmd_vd),
    .cmd_vs1         (cmd_vs1),
    .cmd_vs2         (cmd_vs2),
    .cmd_quad        (cmd_quad),
    .cmd_first_bank  (cmd_first_bank),
    .cmd_seq         (cmd_seq),
    .cmd_vl          (cmd_vl),
    .cmd_scalar      (cmd_scalar),
    .cmd_scalar_res  (cmd_scalar_res),
    .cmd_scrub       (cmd_scrub),
    .cmd_steal       (cmd_steal),
    .cmd_scrub_row   (cmd_scrub_row),
    .hard_fault      (hard_fault),
    .in_flight       (in_flight),
    .commits         (commits),
    .fault_event     (fault_event),
    .fault_lane      (fault_lane),
    .fault_bank      (fault_bank),
    .fault_seq       (fault_seq)
  );

  assign fault_flush = queue_flush;

  // load/store unit
  logic [3:0][41:0] ld_word;
  logic [3:0]       st_valid;
  logic [2:0]       mem_ce;
  logic [2:0]       mem_ue;
  logic             mem_log_valid;
  logic [3:0]       mem_log_kind;
  logic [31:0]      mem_log_addr;

  assign st_valid = {res_valid_q[3:1], res_valid_q[0] && !res0_scalar};

  vpu_lsu #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_lsu (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .rst_pin_n    (rst_n),
    .flush        (lsu_flush),
    .hard_fault   (hard_fault),
    .busy         (lsu_busy),
    .req_valid    (lsu_req_valid),
    .req_ready    (lsu_req_ready),
    .req_tag      (queue_tail),
    .req_store    (lsu_req_store),
    .req_strided  (lsu_req_strided),
    .req_base     (lsu_req_base),
    .req_stride   (lsu_req_stride),
    .req_vl       (lsu_req_vl),
    .ask_valid    (ask_valid),
    .ask_tag      (ask_tag),
    .ask_quad     (ask_quad),
    .ask_grant    (ask_grant),
    .fr_valid     (fr_valid),
    .fr_store     (fr_store),
    .fr_reissue   (fr_reissue),
    .fr_tag       (fr_tag),
    .fr_quad      (fr_quad),
    .fr_first_bank(fr_first_bank),
    .fr_seq       (fr_seq),
    .ld_word      (ld_word),
    .st_valid     (st_valid),
    .st_seq       (res_seq_q),
    .st_bank      (res_bank_q),
    .st_data      (res_data_q),
    .st_poison    (res_poison_q),
    .rt_valid     (rt_valid),
    .rt_tag       (rt_tag),
    .rt_quad      (rt_quad),
    .ev_mem_ce    (mem_ce),
    .ev_mem_ue    (mem_ue),
    .log_valid    (mem_log_valid),
    .log_kind     (mem_log_kind),
    .log_addr     (mem_log_addr),
    .mem_awvalid  (mem_awvalid),
    .mem_awready  (mem_awready),
    .mem_awaddr   (mem_awaddr),
    .mem_awlen    (mem_awlen),
    .mem_awsize   (mem_awsize),
    .mem_wvalid   (mem_wvalid),
    .mem_wready   (mem_wready),
    .mem_wdata    (mem_wdata),
    .mem_wstrb    (mem_wstrb),
    .mem_wlast    (mem_wlast),
    .mem_wuser    (mem_wuser),
    .mem_bvalid   (mem_bvalid),
    .mem_bready   (mem_bready),
    .mem_bresp    (mem_bresp),
    .mem_arvalid  (mem_arvalid),
    .mem_arready  (mem_arready),
    .mem_araddr   (mem_araddr),
    .mem_arlen    (mem_arlen),
    .mem_arsize   (mem_arsize),
    .mem_rvalid   (mem_rvalid),
    .mem_rready   (mem_rready),
    .mem_rdata    (mem_rdata),
    .mem_rresp    (mem_rresp),
    .mem_rlast    (mem_rlast),
    .mem_ruser    (mem_ruser)
  );

  // events and status
  vpu_events u_events (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .ecc_ce       (ecc_ce_q),
    .ecc_ue       (ecc_ue_q),
    .ecc_ue_bank  (ecc_ue_bank_q),
    .ecc_ue_row   (ecc_ue_row_q),
    .chk_fail     (chk_fail_q),
    .commits      (commits),
    .mem_ce       (mem_ce),
    .mem_ue       (mem_ue),
    .mem_log_valid(mem_log_valid),
    .mem_log_kind (mem_log_kind),
    .mem_log_addr (mem_log_addr),
    .illegal      (illegal),
    .illegal_word (illegal_word),
    .fault        (fault_event),
    .fault_lane   (fault_lane),
    .fault_bank   (fault_bank),
    .fault_seq    (fault_seq),
    .ev_rf_ce     (ev_rf_ce),
    .ev_rf_ue     (ev_rf_ue),
    .ev_replay    (ev_replay),
    .ev_mem_ce    (ev_mem_ce),
    .ev_mem_ue    (ev_mem_ue),
    .ev_illegal   (ev_illegal),
    .ev_hard_fault(ev_hard_fault),
    .ev_commits   (ev_commits),
    .ev_log_valid (ev_log_valid),
    .ev_log_kind  (ev_log_kind),
    .ev_log_lane  (ev_log_lane),
    .ev_log_bank  (ev_log_bank),
    .ev_log_row   (ev_log_row),
    .ev_log_word  (ev_log_word)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      st_busy <= 1'b0;
    end else begin
      st_busy <= dispatch_busy || queue_count != '0 || in_flight || lsu_busy;
    end
  end

  assign st_hard_fault = hard_fault;

  // injection, to the lane that INJECT names
  logic [3:0] lane_inj_ecc;
  logic [3:0] lane_inj_res;
  logic [3:0] lane_inj_opd;
  logic [3:0] lane_inj_stuck;
  logic [5:0] lane_inj_bit_a;
  logic [5:0] lane_inj_bit_b;
  logic       lane_inj_two;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      lane_inj_ecc   <= 4'd0;
      lane_inj_res   <= 4'd0;
      lane_inj_opd   <= 4'd0;
      lane_inj_stuck <= 4'd0;
    end else begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_inj_ecc[lane]   <= inj_ecc && inj_lane == 2'(lane);
        lane_inj_res[lane]   <= inj_res && inj_lane == 2'(lane);
        lane_inj_opd[lane]   <= inj_opd && inj_lane == 2'(lane);
        lane_inj_stuck[lane] <= inj_stuck && inj_lane == 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_inj_bit_a <= inj_bit_a;
    lane_inj_bit_b <= inj_bit_b;
    lane_inj_two   <= inj_two;
  end

  // lanes
  vpu_lane u_lane0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_id       (2'd0),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + LANE_CHAINS * 0 +: LANE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + LANE_CHAINS * 0 +: LANE_CHAINS]),
    .cmd_frame     (cmd_frame),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_bscalar   (cmd_bscalar),
    .cmd_vd        (cmd_vd),
    .cmd_vs1       (cmd_vs1),
    .cmd_vs2       (cmd_vs2),
    .cmd_quad      (cmd_quad),
    .cmd_first_bank(cmd_first_bank),
    .cmd_seq       (cmd_seq),
    .cmd_vl        (cmd_vl),
    .cmd_scalar    (cmd_scalar),
    .cmd_scalar_res(cmd_scalar_res),
    .cmd_scrub     (cmd_scrub),
    .cmd_steal     (cmd_steal),
    .cmd_scrub_row (cmd_scrub_row),
    .init_wr       (init_wr),
    .init_row      (init_row),
    .ld_word       (ld_word[0]),
    .inj_ecc       (lane_inj_ecc[0]),
    .inj_res       (lane_inj_res[0]),
    .inj_opd       (lane_inj_opd[0]),
    .inj_stuck     (lane_inj_stuck[0]),
    .inj_bit_a     (lane_inj_bit_a),
    .inj_bit_b     (lane_inj_bit_b),
    .inj_two       (lane_inj_two),
    .chk_fail      (lane_chk_fail[0]),
    .chk_seq       (lane_chk_seq[0]),
    .chk_bank      (lane_chk_bank[0]),
    .cm_seq        (lane_cm_seq[0]),
    .cm_bank       (lane_cm_bank[0]),
    .res_valid     (lane_res_valid[0]),
    .res_seq       (lane_res_seq[0]),
    .res_bank      (lane_res_bank[0]),
    .res_data      (lane_res_data[0]),
    .res_poison    (lane_res_poison[0]),
    .ecc_ce        (lane_ecc_ce[0]),
    .ecc_ue        (lane_ecc_ue[0]),
    .ecc_ue_bank   (lane_ecc_ue_bank[0]),
    .ecc_ue_row    (lane_ecc_ue_row[0])
  );

  vpu_lane u_lane1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_id       (2'd1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + LANE_CHAINS * 1 +: LANE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + LANE_CHAINS * 1 +: LANE_CHAINS]),
    .cmd_frame     (cmd_frame),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_bscalar   (cmd_bscalar),
    .cmd_vd        (cmd_vd),
    .cmd_vs1       (cmd_vs1),
    .cmd_vs2       (cmd_vs2),
    .cmd_quad      (cmd_quad),
    .cmd_first_bank(cmd_first_bank),
    .cmd_seq       (cmd_seq),
    .cmd_vl        (cmd_vl),
    .cmd_scalar    (cmd_scalar),
    .cmd_scalar_res(cmd_scalar_res),
    .cmd_scrub     (cmd_scrub),
    .cmd_steal     (cmd_steal),
    .cmd_scrub_row (cmd_scrub_row),
    .init_wr       (init_wr),
    .init_row      (init_row),
    .ld_word       (ld_word[1]),
    .inj_ecc       (lane_inj_ecc[1]),
    .inj_res       (lane_inj_res[1]),
    .inj_opd       (lane_inj_opd[1]),
    .inj_stuck     (lane_inj_stuck[1]),
    .inj_bit_a     (lane_inj_bit_a),
    .inj_bit_b     (lane_inj_bit_b),
    .inj_two       (lane_inj_two),
    .chk_fail      (lane_chk_fail[1]),
    .chk_seq       (lane_chk_seq[1]),
    .chk_bank      (lane_chk_bank[1]),
    .cm_seq        (lane_cm_seq[1]),
    .cm_bank       (lane_cm_bank[1]),
    .res_valid     (lane_res_valid[1]),
    .res_seq       (lane_res_seq[1]),
    .res_bank      (lane_res_bank[1]),
    .res_data      (lane_res_data[1]),
    .res_poison    (lane_res_poison[1]),
    .ecc_ce        (lane_ecc_ce[1]),
    .ecc_ue        (lane_ecc_ue[1]),
    .ecc_ue_bank   (lane_ecc_ue_bank[1]),
    .ecc_ue_row    (lane_ecc_ue_row[1])
  );

  vpu_lane u_lane2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_id       (2'd2),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + LANE_CHAINS * 2 +: LANE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + LANE_CHAINS * 2 +: LANE_CHAINS]),
    .cmd_frame     (cmd_frame),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_bscalar   (cmd_bscalar),
    .cmd_vd        (cmd_vd),
    .cmd_vs1       (cmd_vs1),
    .cmd_vs2       (cmd_vs2),
    .cmd_quad      (cmd_quad),
    .cmd_first_bank(cmd_first_bank),
    .cmd_seq       (cmd_seq),
    .cmd_vl        (cmd_vl),
    .cmd_scalar    (cmd_scalar),
    .cmd_scalar_res(cmd_scalar_res),
    .cmd_scrub     (cmd_scrub),
    .cmd_steal     (cmd_steal),
    .cmd_scrub_row (cmd_scrub_row),
    .init_wr       (init_wr),
    .init_row      (init_row),
    .ld_word       (ld_word[2]),
    .inj_ecc       (lane_inj_ecc[2]),
    .inj_res       (lane_inj_res[2]),
    .inj_opd       (lane_inj_opd[2]),
    .inj_stuck     (lane_inj_stuck[2]),
    .inj_bit_a     (lane_inj_bit_a),
    .inj_bit_b     (lane_inj_bit_b),
    .inj_two       (lane_inj_two),
    .chk_fail      (lane_chk_fail[2]),
    .chk_seq       (lane_chk_seq[2]),
    .chk_bank      (lane_chk_bank[2]),
    .cm_seq        (lane_cm_seq[2]),
    .cm_bank       (lane_cm_bank[2]),
    .res_valid     (lane_res_valid[2]),
    .res_seq       (lane_res_seq[2]),
    .res_bank      (lane_res_bank[2]),
    .res_data      (lane_res_data[2]),
    .res_poison    (lane_res_poison[2]),
    .ecc_ce        (lane_ecc_ce[2]),
    .ecc_ue        (lane_ecc_ue[2]),
    .ecc_ue_bank   (lane_ecc_ue_bank[2]),
    .ecc_ue_row    (lane_ecc_ue_row[2])
  );

  vpu_lane u_lane3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .lane_id       (2'd3),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[TOP_CHAINS + LANE_CHAINS * 3 +: LANE_CHAINS]),
    .scan_out      (scan_out[TOP_CHAINS + LANE_CHAINS * 3 +: LANE_CHAINS]),
    .cmd_frame     (cmd_frame),
    .cmd_valid     (cmd_valid),
    .cmd_op        (cmd_op),
    .cmd_bscalar   (cmd_bscalar),
    .cmd_vd        (cmd_vd),
    .cmd_vs1       (cmd_vs1),
    .cmd_vs2       (cmd_vs2),
    .cmd_quad      (cmd_quad),
    .cmd_first_bank(cmd_first_bank),
    .cmd_seq       (cmd_seq),
    .cmd_vl        (cmd_vl),
    .cmd_scalar    (cmd_scalar),
    .cmd_scalar_res(cmd_scalar_res),
    .cmd_scrub     (cmd_scrub),
    .cmd_steal     (cmd_steal),
    .cmd_scrub_row (cmd_scrub_row),
    .init_wr       (init_wr),
    .init_row      (init_row),
    .ld_word       (ld_word[3]),
    .inj_ecc       (lane_inj_ecc[3]),
    .inj_res       (lane_inj_res[3]),
    .inj_opd       (lane_inj_opd[3]),
    .inj_stuck     (lane_inj_stuck[3]),
    .inj_bit_a     (lane_inj_bit_a),
    .inj_bit_b     (lane_inj_bit_b),
    .inj_two       (lane_inj_two),
    .chk_fail      (lane_chk_fail[3]),
    .chk_seq       (lane_chk_seq[3]),
    .chk_bank      (lane_chk_bank[3]),
    .cm_seq        (lane_cm_seq[3]),
    .cm_bank       (lane_cm_bank[3]),
    .res_valid     (lane_res_valid[3]),
    .res_seq       (lane_res_seq[3]),
    .res_bank      (lane_res_bank[3]),
    .res_data      (lane_res_data[3]),
    .res_poison    (lane_res_poison[3]),
    .ecc_ce        (lane_ecc_ce[3]),
    .ecc_ue        (lane_ecc_ue[3]),
    .ecc_ue_bank   (lane_ecc_ue_bank[3]),
    .ecc_ue_row    (lane_ecc_ue_row[3])
  );

  // top chains are stitched after placement
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
