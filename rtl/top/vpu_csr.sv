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
  input  logic [4:0]  ev_rf_ce,
  input  logic [4:0]  ev_rf_ue,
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

  // register indices (byte offset / 4)
  localparam logic [9:0] INDEX_ID           = 10'd0;
  localparam logic [9:0] INDEX_CTRL         = 10'd1;
  localparam logic [9:0] INDEX_STATUS       = 10'd2;
  localparam logic [9:0] INDEX_IRQ_STATUS   = 10'd3;
  localparam logic [9:0] INDEX_IRQ_ENABLE   = 10'd4;
  localparam logic [9:0] INDEX_SCRUB_PACE   = 10'd5;
  localparam logic [9:0] INDEX_SCRUB_SWEEPS = 10'd6;
  localparam logic [9:0] INDEX_SCRUB_LAST   = 10'd7;
  localparam logic [9:0] INDEX_COUNTER      = 10'd8;
  localparam logic [9:0] INDEX_ERR_LOG0     = 10'd14;
  localparam logic [9:0] INDEX_ERR_LOG1     = 10'd15;
  localparam logic [9:0] INDEX_INJECT       = 10'd16;
  localparam logic [9:0] INDEX_PERF_COMMITS = 10'd17;
  localparam logic [9:0] INDEX_PERF_FIRST   = 10'd18;
  localparam logic [9:0] INDEX_PERF_LAST    = 10'd19;
  localparam logic [9:0] INDEX_CYCLE        = 10'd20;
  localparam logic [9:0] INDEX_CE_LIMIT     = 10'd21;

  localparam logic [23:0] ID_BASE = 24'h4B57_00;
  localparam int COUNTERS = 6;
  localparam int COUNTER_RF_CE   = 0;
  localparam int COUNTER_MEM_CE  = 3;
  localparam int COUNTER_RF_UE   = 1;
  localparam int COUNTER_MEM_UE  = 4;
  localparam int COUNTER_ILLEGAL = 5;

  // slave
  logic        write_en;
  logic [9:0]  write_index;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [9:0]  read_index;
  logic [31:0] read_value;
  logic [31:0] byte_mask;

  vpu_csr_slave u_slave (
    .clk_cfg     (clk_cfg),
    .cfg_rst_n   (cfg_rst_n),
    .csr_awvalid (csr_awvalid),
    .csr_awready (csr_awready),
    .csr_awaddr  (csr_awaddr),
    .csr_wvalid  (csr_wvalid),
    .csr_wready  (csr_wready),
    .csr_wdata   (csr_wdata),
    .csr_wstrb   (csr_wstrb),
    .csr_bvalid  (csr_bvalid),
    .csr_bready  (csr_bready),
    .csr_bresp   (csr_bresp),
    .csr_arvalid (csr_arvalid),
    .csr_arready (csr_arready),
    .csr_araddr  (csr_araddr),
    .csr_rvalid  (csr_rvalid),
    .csr_rready  (csr_rready),
    .csr_rdata   (csr_rdata),
    .csr_rresp   (csr_rresp),
    .write_en    (write_en),
    .write_index (write_index),
    .write_data  (write_data),
    .write_strobe(write_strobe),
    .read_index  (read_index),
    .read_value  (read_value)
  );

  assign byte_mask = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};

  // Hand-off phase. tick flips on every clk_cfg edge and tick_seen follows it
  // on clk, so the two agree only in the clk cycle before a clk_cfg edge. Once
  // tick has been seen to move, take marks exactly the clk edges that are also
  // clk_cfg edges with both domains out of reset. Both sides act on take on
  // the same edge: the registers add the pending counts and the core restarts
  // them, so nothing is lost or counted twice.
  logic tick;
  logic tick_seen;
  logic phase_known;
  logic take;

  always_ff @(posedge clk_cfg) begin
    if (!core_rst_n) begin
      tick <= 1'b0;
    end else begin
      tick <= !tick;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      tick_seen   <= 1'b0;
      phase_known <= 1'b0;
    end else begin
      tick_seen <= tick;
      if (tick != tick_seen) begin
        phase_known <= 1'b1;
      end
    end
  end

  assign take = phase_known && tick == tick_seen && cfg_rst_n && core_rst_n;

  // pending event counts, core side
  logic [4:0]  counter_events [COUNTERS];
  logic [31:0] pending [COUNTERS];
  logic        hard_fault_pending;

  assign counter_events[0] = ev_rf_ce;
  assign counter_events[1] = ev_rf_ue;
  assign counter_events[2] = {2'b0, ev_replay};
  assign counter_events[3] = {2'b0, ev_mem_ce};
  assign counter_events[4] = {2'b0, ev_mem_ue};
  assign counter_events[5] = {4'b0, ev_illegal};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_pending
    vpu_csr_event #(
      .EVENT_BITS(5),
      .COUNT_BITS(32)
    ) u_event (
      .clk       (clk),
      .core_rst_n(core_rst_n),
      .take      (take),
      .events    (counter_events[i]),
      .pending   (pending[i])
    );
  end

  vpu_csr_event #(
    .EVENT_BITS(1),
    .COUNT_BITS(1)
  ) u_hard_fault (
    .clk       (clk),
    .core_rst_n(core_rst_n),
    .take      (take),
    .events    (ev_hard_fault),
    .pending   (hard_fault_pending)
  );

  // error counters
  logic [31:0] counter [COUNTERS];
  logic [31:0] ce_limit;
  logic        limit_reached [COUNTERS];
  logic        counter_counts [COUNTERS];

  // carry out of the sum of two words, by a tree of generate and propagate pairs
  localparam int TREE_WIDTHS [7] = '{33, 17, 9, 5, 3, 2, 1};

  function automatic logic carry_out(input logic [32:0] first, input logic [32:0] second);
    logic [32:0] generate_bits;
    logic [32:0] propagate_bits;
    generate_bits  = first & second;
    propagate_bits = first | second;
    for (int level = 0; level < 6; level++) begin
      for (int k = 0; k < 17; k++) begin
        if (k < TREE_WIDTHS[level] / 2) begin
          generate_bits[k]  = generate_bits[2*k+1] | (propagate_bits[2*k+1] & generate_bits[2*k]);
          propagate_bits[k] = propagate_bits[2*k+1] & propagate_bits[2*k];
        end else if (k == TREE_WIDTHS[level] / 2 && TREE_WIDTHS[level] % 2 == 1) begin
          generate_bits[k]  = generate_bits[TREE_WIDTHS[level] - 1];
          propagate_bits[k] = propagate_bits[TREE_WIDTHS[level] - 1];
        end
      end
    end
    return generate_bits[0];
  endfunction

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        written;
    logic [31:0] value;
    logic [31:0] kept;
    logic [31:0] added;
    logic [32:0] sum;
    logic [33:0] compare_sum;
    logic [33:0] compare_carry;

    // A write zeroes the enabled bytes, then this edge's hand-off is added.
    assign written = write_en && write_index == INDEX_COUNTER + 10'(i);
    assign kept    = written ? value & ~byte_mask : value;
    assign added   = take ? pending[i] : '0;
    assign sum     = {1'b0, kept} + {1'b0, added};

    always_ff @(posedge clk_cfg) begin
      if (!cfg_rst_n) begin
        value <= '0;
      end else begin
        value <= sum[32] ? '1 : sum[31:0];
      end
    end

    assign counter[i] = value;

    // Whether this edge's count leaves the counter at or above CE_LIMIT, as the sign of
    // kept + pending - CE_LIMIT. A row of full adders takes the three words to two, and
    // a tree gives the carry into the sign bit. Synthesis maps a compare of the sum to a
    // ripple chain, which the pending count from the core clock can't pass in one clk
    // cycle. A sum past 32 bits saturates and reaches any limit, as the sign shows too.
    assign compare_sum   = {2'b0, kept} ^ {2'b0, pending[i]} ^ ~{2'b0, ce_limit};
    assign compare_carry = {1'b0, (kept & pending[i]) | (kept & ~ce_limit) | (pending[i] & ~ce_limit), 1'b1};
    assign limit_reached[i]  = !(compare_sum[33] ^ compare_carry[33] ^ carry_out(compare_sum[32:0], compare_carry[32:0]));
    assign counter_counts[i] = take && pending[i] != '0;
  end

  // correctable-error limit
  // IRQ_STATUS bit 4 is set on an edge that counts a corrected word in CNT_RF_CE or
  // CNT_MEM_CE and leaves that counter at or above a nonzero limit.
  logic ce_limit_reached;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      ce_limit <= '0;
    end else if (write_en && write_index == INDEX_CE_LIMIT) begin
      ce_limit <= (ce_limit & ~byte_mask) | (write_data & byte_mask);
    end
  end

  assign ce_limit_reached = ce_limit != '0 &&
    ((counter_counts[COUNTER_RF_CE] && limit_reached[COUNTER_RF_CE]) ||
     (counter_counts[COUNTER_MEM_CE] && limit_reached[COUNTER_MEM_CE]));

  // completed sweeps, core side
  // A sweep that SCRUB_SWEEPS counts is held like the other core events until the next
  // hand-off edge, where it sets IRQ_STATUS bit 5.
  logic sweep_counted;
  logic sweep_pending;

  vpu_csr_event #(
    .EVENT_BITS(1),
    .COUNT_BITS(1)
  ) u_sweep_done (
    .clk       (clk),
    .core_rst_n(core_rst_n),
    .take      (take),
    .events    (sweep_counted),
    .pending   (sweep_pending)
  );

  // interrupt status
  logic [5:0] irq_status;
  logic [5:0] irq_enable;
  logic [5:0] irq_set;
  logic [5:0] irq_clear;

  assign irq_set[0] = take && pending[COUNTER_RF_UE] != '0;
  assign irq_set[1] = take && pending[COUNTER_MEM_UE] != '0;
  assign irq_set[2] = take && pending[COUNTER_ILLEGAL] != '0;
  assign irq_set[3] = take && hard_fault_pending;
  assign irq_set[4] = ce_limit_reached;
  assign irq_set[5] = take && sweep_pending;

  assign irq_clear = (write_en && write_index == INDEX_IRQ_STATUS && write_strobe[0]) ? write_data[5:0] : '0;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // control registers
  logic        scrub_enable;
  logic [15:0] pace;
  logic        ctrl_write;
  logic        inject_write;
  logic [5:0]  inject_bit_a;
  logic [5:0]  inject_bit_b;
  logic        inject_two;
  logic [1:0]  inject_lane;
  logic        inject_stuck;

  assign ctrl_write   = write_en && write_index == INDEX_CTRL;
  assign inject_write = write_en && write_index == INDEX_INJECT;

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      scrub_enable <= 1'b1;
      irq_enable   <= 6'h1F;
      pace         <= 16'h0040;
      inject_bit_a <= '0;
      inject_bit_b <= '0;
      inject_two   <= 1'b0;
      inject_lane  <= '0;
      inject_stuck <= 1'b0;
    end else if (write_en) begin
      if (ctrl_write && write_strobe[0]) begin
        scrub_enable <= write_data[0];
      end
      if (write_index == INDEX_IRQ_ENABLE && write_strobe[0]) begin
        irq_enable <= write_data[5:0];
      end
      if (write_index == INDEX_SCRUB_PACE) begin
        pace <= (pace & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
      end
      if (inject_write && write_strobe[0]) begin
        inject_bit_a <= write_data[5:0];
      end
      if (inject_write && write_strobe[1]) begin
        inject_bit_b <= write_data[13:8];
        inject_two   <= write_data[14];
      end
      if (inject_write && write_strobe[2]) begin
        inject_lane <= write_data[17:16];
      end
      if (inject_write && write_strobe[3]) begin
        inject_stuck <= write_data[24];
      end
    end
  end

  // write-one actions
  logic resume_request;
  logic perf_clear_request;
  logic ecc_request;
  logic res_request;
  logic opd_request;
  logic perf_clear;

  assign resume_request     = ctrl_write && write_strobe[0] && write_data[1];
  assign perf_clear_request = ctrl_write && write_strobe[0] && write_data[2];
  assign ecc_request        = inject_write && write_strobe[2] && write_data[20];
  assign res_request        = inject_write && write_strobe[2] && write_data[21];
  assign opd_request        = inject_write && write_strobe[2] && write_data[22];

  vpu_csr_pulse u_resume (
    .clk       (clk),
    .clk_cfg   (clk_cfg),
    .core_rst_n(core_rst_n),
    .request   (resume_request),
    .pulse     (resume)
  );

  vpu_csr_pulse u_perf_clear (
    .clk       (clk),
    .clk_cfg   (clk_cfg),
    .core_rst_n(core_rst_n),
    .request   (perf_clear_request),
    .pulse     (perf_clear)
  );

  vpu_csr_pulse u_ecc_go (
    .clk       (clk),
    .clk_cfg   (clk_cfg),
    .core_rst_n(core_rst_n),
    .request   (ecc_request),
    .pulse     (inj_ecc)
  );

  vpu_csr_pulse u_res_go (
    .clk       (clk),
    .clk_cfg   (clk_cfg),
    .core_rst_n(core_rst_n),
    .request   (res_request),
    .pulse     (inj_res)
  );

  vpu_csr_pulse u_opd_go (
    .clk       (clk),
    .clk_cfg   (clk_cfg),
    .core_rst_n(core_rst_n),
    .request   (opd_request),
    .pulse     (inj_opd)
  );

  // error log candidate, core side
  logic        hold_valid;
  logic [3:0]  hold_kind;
  logic [1:0]  hold_lane;
  logic [1:0]  hold_bank;
  logic [7:0]  hold_row;
  logic [31:0] hold_word;

  // Keep the first candidate since the last hand-off.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hold_valid <= 1'b0;
      hold_kind  <= '0;
      hold_lane  <= '0;
      hold_bank  <= '0;
      hold_row   <= '0;
      hold_word  <= '0;
    end else if (take || !hold_valid) begin
      hold_valid <= ev_log_valid;
      if (ev_log_valid) begin
        hold_kind <= ev_log_kind;
        hold_lane <= ev_log_lane;
        hold_bank <= ev_log_bank;
        hold_row  <= ev_log_row;
        hold_word <= ev_log_word;
      end
    end
  end

  // error log
  logic        log_valid;
  logic [3:0]  log_kind;
  logic [1:0]  log_lane;
  logic [1:0]  log_bank;
  logic [7:0]  log_row;
  logic [31:0] log_word;
  logic        log_clear;
  logic        log_capture;

  // A candidate handed over on the edge of the clearing write is logged.
  assign log_clear   = write_en && write_index == INDEX_ERR_LOG0 && write_strobe[3];
  assign log_capture = take && hold_valid && (!log_valid || log_clear);

  always_ff @(posedge clk_cfg) begin
    if (!cfg_rst_n) begin
      log_valid <= 1'b0;
      log_kind  <= '0;
      log_lane  <= '0;
      log_bank  <= '0;
      log_row   <= '0;
      log_word  <= '0;
    end else if (log_capture) begin
      log_valid <= 1'b1;
      log_kind  <= hold_kind;
      log_lane  <= hold_lane;
      log_bank  <= hold_bank;
      log_row   <= hold_row;
      log_word  <= hold_word;
    end else if (log_clear) begin
      log_valid <= 1'b0;
    end
  end

  // core status and counters
  logic        status_hard_fault;
  logic        status_busy;
  logic        status_init;
  logic [7:0]  status_vl;
  logic        status_vill;
  logic [31:0] cycle;
  logic [31:0] perf_commits;
  logic [31:0] perf_first;
  logic [31:0] perf_last;
  logic [31:0] scrub_sweeps;
  logic [31:0] scrub_last;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      status_hard_fault <= 1'b0;
      status_busy       <= 1'b0;
      status_init       <= 1'b0;
      status_vl         <= '0;
      status_vill       <= 1'b1;
    end else begin
      status_hard_fault <= st_hard_fault;
      status_busy       <= st_busy;
      status_init       <= st_init;
      status_vl         <= st_vl;
      status_vill       <= st_vill;
    end
  end

  vpu_csr_perf u_perf (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .perf_clear  (perf_clear),
    .commits     (ev_commits),
    .sweep_done  (st_sweep_done),
    .cycle       (cycle),
    .perf_commits(perf_commits),
    .perf_first  (perf_first),
    .perf_last   (perf_last),
    .scrub_sweeps (scrub_sweeps),
    .scrub_last   (scrub_last),
    .sweep_counted(sweep_counted)
  );

  // revision, in tie cells
  logic [7:0] revision;

  vpu_csr_revision #(
    .VALUE(8'h06)
  ) u_revision (
    .revision(revision)
  );

  // read mux
  always_comb begin
    read_value = '0;
    case (read_index)
      INDEX_ID:           read_value = {ID_BASE, revision};
      INDEX_CTRL:         read_value = {31'b0, scrub_enable};
      INDEX_STATUS:       read_value = {15'b0, status_vill, status_vl, 5'b0, status_init, status_busy, status_hard_fault};
      INDEX_IRQ_STATUS:   read_value = {26'b0, irq_status};
      INDEX_IRQ_ENABLE:   read_value = {26'b0, irq_enable};
      INDEX_SCRUB_PACE:   read_value = {16'b0, pace};
      INDEX_SCRUB_SWEEPS: read_value = scrub_sweeps;
      INDEX_SCRUB_LAST:   read_value = scrub_last;
      10'd8:              read_value = counter[0];
      10'd9:              read_value = counter[1];
      10'd10:             read_value = counter[2];
      10'd11:             read_value = counter[3];
      10'd12:             read_value = counter[4];
      10'd13:             read_value = counter[5];
      INDEX_ERR_LOG0:     read_value = {log_valid, 3'b0, log_kind, 2'b0, log_lane, 2'b0, log_bank, log_row, 8'b0};
      INDEX_ERR_LOG1:     read_value = log_word;
      INDEX_INJECT:       read_value = {7'b0, inject_stuck, 6'b0, inject_lane, 1'b0, inject_two, inject_bit_b, 2'b0, inject_bit_a};
      INDEX_PERF_COMMITS: read_value = perf_commits;
      INDEX_PERF_FIRST:   read_value = perf_first;
      INDEX_PERF_LAST:    read_value = perf_last;
      INDEX_CYCLE:        read_value = cycle;
      INDEX_CE_LIMIT:     read_value = ce_limit;
      default:            read_value = '0;
    endcase
  end

  // controls to the core
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      scrub_en   <= 1'b1;
      scrub_pace <= 16'h0040;
      inj_lane   <= '0;
      inj_stuck  <= 1'b0;
      inj_bit_a  <= '0;
      inj_bit_b  <= '0;
      inj_two    <= 1'b0;
      irq        <= 1'b0;
    end else begin
      scrub_en   <= scrub_enable;
      scrub_pace <= (pace < 16'd4) ? 16'd4 : pace;
      inj_lane   <= inject_lane;
      inj_stuck  <= inject_stuck;
      inj_bit_a  <= inject_bit_a;
      inj_bit_b  <= inject_bit_b;
      inj_two    <= inject_two;
      irq        <= (irq_status & irq_enable) != '0;
    end
  end

endmodule
