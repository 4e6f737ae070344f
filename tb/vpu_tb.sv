`timescale 1ns/1ps

// Self-checking top-level testbench of the vector unit
//
// Each run starts from both resets, executes one test (+test=NAME) and
// compares the unit with the reference model: scalar results as they
// return, memory beats as they are accepted, and at the end every register
// (stored to memory with vse32.v), the memory image and the counters. All
// inputs change and all handshakes are judged at the falling edge of clk.
module vpu_tb;

  import vpu_pkg::*;
  import vpu_ref_pkg::*;
  import vpu_asm_pkg::*;

  // register offsets
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_CTRL         = 12'h004;
  localparam logic [11:0] REG_STATUS       = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS   = 12'h00C;
  localparam logic [11:0] REG_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] REG_SCRUB_PACE   = 12'h014;
  localparam logic [11:0] REG_SCRUB_SWEEPS = 12'h018;
  localparam logic [11:0] REG_SCRUB_LAST   = 12'h01C;
  localparam logic [11:0] REG_CNT_RF_CE    = 12'h020;
  localparam logic [11:0] REG_CNT_RF_UE    = 12'h024;
  localparam logic [11:0] REG_CNT_REPLAY   = 12'h028;
  localparam logic [11:0] REG_CNT_MEM_CE   = 12'h02C;
  localparam logic [11:0] REG_CNT_MEM_UE   = 12'h030;
  localparam logic [11:0] REG_CNT_ILLEGAL  = 12'h034;
  localparam logic [11:0] REG_ERR_LOG0     = 12'h038;
  localparam logic [11:0] REG_ERR_LOG1     = 12'h03C;
  localparam logic [11:0] REG_INJECT       = 12'h040;
  localparam logic [11:0] REG_PERF_COMMITS = 12'h044;
  localparam logic [11:0] REG_PERF_FIRST   = 12'h048;
  localparam logic [11:0] REG_PERF_LAST    = 12'h04C;
  localparam logic [11:0] REG_CYCLE        = 12'h050;
  localparam logic [11:0] REG_CE_LIMIT     = 12'h054;

  // register fields
  localparam logic [31:0] CTRL_SCRUB_EN    = 32'h1;
  localparam logic [31:0] CTRL_RESUME      = 32'h2;
  localparam logic [31:0] CTRL_PERF_CLEAR  = 32'h4;
  localparam logic [31:0] IRQ_RF_UE        = 32'h1;
  localparam logic [31:0] IRQ_MEM_ERR      = 32'h2;
  localparam logic [31:0] IRQ_ILLEGAL      = 32'h4;
  localparam logic [31:0] IRQ_HARD_FAULT   = 32'h8;
  localparam logic [31:0] IRQ_CE_LIMIT     = 32'h10;
  localparam logic [31:0] IRQ_ALL          = 32'h1F;
  localparam logic [31:0] IRQ_SWEEP_DONE   = 32'h20;
  localparam logic [31:0] INJECT_TWO       = 32'h0000_4000;
  localparam logic [31:0] INJECT_ECC_GO    = 32'h0010_0000;
  localparam logic [31:0] INJECT_RES_GO    = 32'h0020_0000;
  localparam logic [31:0] INJECT_OPD_GO    = 32'h0040_0000;
  localparam logic [31:0] INJECT_STUCK     = 32'h0100_0000;

  // memory map of the tests
  localparam logic [31:0] SEED_BASE    = 32'h0002_0000;
  localparam logic [31:0] DUMP_BASE    = 32'h0008_0000;
  localparam logic [31:0] RANDOM_BASE  = 32'h0004_0000;
  localparam logic [31:0] TRAFFIC_BASE = 32'h0006_0000;
  localparam logic [31:0] RESULT_BASE  = 32'h0010_0000;

  localparam int INIT_CYCLES = 256;
  localparam int RESET_CYCLES = 16;
  localparam int STUCK_INJECTIONS = 16;

  // ports
  real          period_ns;
  logic         clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         cfg_phase;
  logic         cfg_edge_next;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [48:0]  scan_in;
  logic [48:0]  scan_out;

  logic         disp_valid;
  logic         disp_ready;
  logic [31:0]  disp_instr;
  logic [31:0]  disp_rs1;
  logic [31:0]  disp_rs2;
  logic         sres_valid;
  logic         sres_ready;
  logic [31:0]  sres_data;

  logic         mem_awvalid;
  logic         mem_awready;
  logic [31:0]  mem_awaddr;
  logic [7:0]   mem_awlen;
  logic [2:0]   mem_awsize;
  logic         mem_wvalid;
  logic         mem_wready;
  logic [127:0] mem_wdata;
  logic [15:0]  mem_wstrb;
  logic         mem_wlast;
  logic [27:0]  mem_wuser;
  logic         mem_bvalid;
  logic         mem_bready;
  logic [1:0]   mem_bresp;
  logic         mem_arvalid;
  logic         mem_arready;
  logic [31:0]  mem_araddr;
  logic [7:0]   mem_arlen;
  logic [2:0]   mem_arsize;
  logic         mem_rvalid;
  logic         mem_rready;
  logic [127:0] mem_rdata;
  logic [1:0]   mem_rresp;
  logic         mem_rlast;
  logic [27:0]  mem_ruser;

  logic         csr_awvalid;
  logic         csr_awready;
  logic [11:0]  csr_awaddr;
  logic         csr_wvalid;
  logic         csr_wready;
  logic [31:0]  csr_wdata;
  logic [3:0]   csr_wstrb;
  logic         csr_bvalid;
  logic         csr_bready;
  logic [1:0]   csr_bresp;
  logic         csr_arvalid;
  logic         csr_arready;
  logic [11:0]  csr_araddr;
  logic         csr_rvalid;
  logic         csr_rready;
  logic [31:0]  csr_rdata;
  logic [1:0]   csr_rresp;

  vpu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_phase   (cfg_phase),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .disp_valid  (disp_valid),
    .disp_ready  (disp_ready),
    .disp_instr  (disp_instr),
    .disp_rs1    (disp_rs1),
    .disp_rs2    (disp_rs2),
    .sres_valid  (sres_valid),
    .sres_ready  (sres_ready),
    .sres_data   (sres_data),
    .mem_awvalid (mem_awvalid),
    .mem_awready (mem_awready),
    .mem_awaddr  (mem_awaddr),
    .mem_awlen   (mem_awlen),
    .mem_awsize  (mem_awsize),
    .mem_wvalid  (mem_wvalid),
    .mem_wready  (mem_wready),
    .mem_wdata   (mem_wdata),
    .mem_wstrb   (mem_wstrb),
    .mem_wlast   (mem_wlast),
    .mem_wuser   (mem_wuser),
    .mem_bvalid  (mem_bvalid),
    .mem_bready  (mem_bready),
    .mem_bresp   (mem_bresp),
    .mem_arvalid (mem_arvalid),
    .mem_arready (mem_arready),
    .mem_araddr  (mem_araddr),
    .mem_arlen   (mem_arlen),
    .mem_arsize  (mem_arsize),
    .mem_rvalid  (mem_rvalid),
    .mem_rready  (mem_rready),
    .mem_rdata   (mem_rdata),
    .mem_rresp   (mem_rresp),
    .mem_rlast   (mem_rlast),
    .mem_ruser   (mem_ruser),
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
    .csr_rresp   (csr_rresp)
  );

  vpu_axi_memory u_memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (mem_awvalid),
    .awready (mem_awready),
    .awaddr  (mem_awaddr),
    .awlen   (mem_awlen),
    .awsize  (mem_awsize),
    .wvalid  (mem_wvalid),
    .wready  (mem_wready),
    .wdata   (mem_wdata),
    .wstrb   (mem_wstrb),
    .wlast   (mem_wlast),
    .wuser   (mem_wuser),
    .bvalid  (mem_bvalid),
    .bready  (mem_bready),
    .bresp   (mem_bresp),
    .arvalid (mem_arvalid),
    .arready (mem_arready),
    .araddr  (mem_araddr),
    .arlen   (mem_arlen),
    .arsize  (mem_arsize),
    .rvalid  (mem_rvalid),
    .rready  (mem_rready),
    .rdata   (mem_rdata),
    .rresp   (mem_rresp),
    .rlast   (mem_rlast),
    .ruser   (mem_ruser)
  );

  vpu_csr_driver u_csr (
    .clk           (clk),
    .cfg_phase     (cfg_phase),
    .cfg_edge_next (cfg_edge_next),
    .csr_awvalid   (csr_awvalid),
    .csr_awready   (csr_awready),
    .csr_awaddr    (csr_awaddr),
    .csr_wvalid    (csr_wvalid),
    .csr_wready    (csr_wready),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_bvalid    (csr_bvalid),
    .csr_bready    (csr_bready),
    .csr_bresp     (csr_bresp),
    .csr_arvalid   (csr_arvalid),
    .csr_arready   (csr_arready),
    .csr_araddr    (csr_araddr),
    .csr_rvalid    (csr_rvalid),
    .csr_rready    (csr_rready),
    .csr_rdata     (csr_rdata),
    .csr_rresp     (csr_rresp)
  );

  // ---------------------------------------------------------------------
  // clock, cycle count and failures

  vpu_ref_model model;
  string        test_name;
  string        then_name;
  int unsigned  seed;
  longint       cycle;
  longint       watchdog_cycles;
  int unsigned  errors;
  string        first_failure;

  initial begin
    clk = 1'b0;
    period_ns = 7.518;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.518;
    forever #(period_ns / 2.0) clk = !clk;
  end

  initial begin
    cycle = 0;
    forever begin
      @(posedge clk);
      cycle = cycle + 1;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors == 1) first_failure = $sformatf("cycle %0d: %s", cycle, message);
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 40) begin
      $display("BENCH FAIL too many failures, first at %s", first_failure);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  initial begin
    watchdog_cycles = 150000;
    wait (cycle > 0);
    forever begin
      @(negedge clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  function automatic bit chance(int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  // reset state, kept here because every monitor reads it
  int unsigned  core_low_edges;
  int unsigned  cfg_low_edges;
  bit           core_in_reset;
  bit           outputs_checked;

  // ---------------------------------------------------------------------
  // dispatch driver: presents queued instructions, the model executes each
  // one at the edge where the unit accepts it

  typedef struct {
    logic [31:0] instr;
    logic [31:0] rs1;
    logic [31:0] rs2;
    bit          modeled;
  } dispatch_t;

  dispatch_t    dispatch_queue [$];
  int unsigned  dispatch_gap_percent;
  bit           dispatch_fired;
  bit           dispatch_hold;
  longint       first_dispatch_cycle;
  int unsigned  dispatch_count;

  initial begin
    disp_valid = 1'b0;
    disp_instr = '0;
    disp_rs1 = '0;
    disp_rs2 = '0;
    dispatch_gap_percent = 0;
    dispatch_fired = 1'b0;
    dispatch_hold = 1'b0;
    dispatch_count = 0;
    first_dispatch_cycle = 0;
  end

  always @(negedge clk) begin
    if (dispatch_fired) begin
      void'(dispatch_queue.pop_front());
      disp_valid = 1'b0;
    end
    dispatch_fired = 1'b0;
    if (!disp_valid && !dispatch_hold && dispatch_queue.size() > 0 && !chance(dispatch_gap_percent)) begin
      disp_valid = 1'b1;
      disp_instr = dispatch_queue[0].instr;
      disp_rs1 = dispatch_queue[0].rs1;
      disp_rs2 = dispatch_queue[0].rs2;
    end
    if (disp_valid && disp_ready === 1'b1) begin
      dispatch_fired = 1'b1;
      if (dispatch_queue[0].modeled) void'(model.execute(disp_instr, disp_rs1, disp_rs2));
      if (dispatch_count == 0) first_dispatch_cycle = cycle;
      dispatch_count++;
    end
  end

  function automatic void dispatch(logic [31:0] instr, logic [31:0] rs1 = 0, logic [31:0] rs2 = 0, bit modeled = 1);
    dispatch_queue.push_back('{instr: instr, rs1: rs1, rs2: rs2, modeled: modeled});
  endfunction

  // drop everything not yet accepted, for resets
  task automatic drop_dispatch();
    @(negedge clk);
    dispatch_queue.delete();
    disp_valid = 1'b0;
    dispatch_fired = 1'b0;
  endtask

  task automatic wait_dispatched(int unsigned limit = 20000);
    int unsigned waited;
    waited = 0;
    while (dispatch_queue.size() > 0) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail($sformatf("dispatch stalled with %0d instructions waiting, head 0x%08x",
                       dispatch_queue.size(), dispatch_queue[0].instr));
        drop_dispatch();
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // scalar results

  int unsigned  sres_ready_percent;
  bit           sres_pending;
  logic [31:0]  sres_held;
  bit           sres_strict;
  longint       last_sres_cycle;
  int unsigned  sres_count;

  initial begin
    sres_ready = 1'b0;
    sres_ready_percent = 100;
    sres_pending = 1'b0;
    sres_held = '0;
    sres_strict = 1'b1;
    last_sres_cycle = 0;
    sres_count = 0;
  end

  always @(negedge clk) begin
    if (rst_n !== 1'b1 || core_in_reset) begin
      sres_ready = 1'b0;
      sres_pending = 1'b0;
    end else begin
      if (sres_strict && sres_pending && (sres_valid !== 1'b1 || sres_data !== sres_held)) begin
        fail("scalar result withdrawn or changed before sres_ready");
      end
      sres_ready = chance(sres_ready_percent);
      if (sres_valid === 1'b1 && sres_ready) begin
        scalar_t expected;
        if (model.scalars.size() == 0) begin
          fail($sformatf("scalar result 0x%08x that no instruction owes", sres_data));
        end else begin
          expected = model.scalars.pop_front();
          if (!expected.poison && sres_data !== expected.data) begin
            fail($sformatf("scalar result 0x%08x, expected 0x%08x", sres_data, expected.data));
          end
        end
        sres_count++;
        last_sres_cycle = cycle;
      end
      if ($isunknown(sres_valid)) fail("sres_valid unknown");
      sres_pending = sres_valid === 1'b1 && !sres_ready;
      sres_held = sres_data;
    end
  end

  // ---------------------------------------------------------------------
  // resets and the port rules that hold during them

  initial begin
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    core_low_edges = 0;
    cfg_low_edges = 0;
    core_in_reset = 1'b1;
    outputs_checked = 1'b0;
  end

  always @(posedge clk) begin
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    cfg_low_edges <= cfg_rst_n ? 0 : cfg_low_edges + 1;
  end

  always @(negedge clk) begin
    if (!rst_n && core_low_edges >= 3) begin
      if (disp_ready !== 1'b0) fail("disp_ready not low in a core reset");
      if (sres_valid !== 1'b0) fail("sres_valid not low in a core reset");
      if (irq !== 1'b0) fail("irq not low in a core reset");
      if ({mem_awvalid, mem_wvalid, mem_arvalid, mem_bready, mem_rready} !== 5'b0) begin
        fail("memory valid or ready not low in a core reset");
      end
    end
    if (!cfg_rst_n && cfg_low_edges >= 4) begin
      if ({csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid} !== 5'b0) begin
        fail("configuration ready or valid not low in a configuration reset");
      end
    end
    if (outputs_checked && rst_n && cfg_rst_n) begin
      if ($isunknown({disp_ready, sres_valid, irq, mem_awvalid, mem_wvalid, mem_arvalid, mem_bready, mem_rready,
                      csr_awready, csr_wready, csr_bvalid, csr_arready, csr_rvalid})) begin
        fail("control output unknown after reset");
      end
    end
  end

  // tests that raise no event keep irq low throughout
  bit irq_quiet;

  initial irq_quiet = 1'b0;

  always @(negedge clk) begin
    if (irq_quiet && rst_n && irq !== 1'b0) fail("irq raised in a test that raises no event");
  end

  task automatic assert_resets(bit core, bit configuration, int unsigned cycles = RESET_CYCLES);
    @(negedge clk);
    if (core) begin
      rst_n = 1'b0;
      core_in_reset = 1'b1;
    end
    if (configuration) cfg_rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    if (core) rst_n = 1'b1;
    if (configuration) cfg_rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------
  // configuration port helpers

  task automatic csr_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    u_csr.write(address, data, strobe);
  endtask

  task automatic csr_read(logic [11:0] address, output logic [31:0] data);
    u_csr.read(address, data);
  endtask

  task automatic expect_csr(logic [11:0] address, logic [31:0] expected, string what, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    csr_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%03x reads 0x%08x, expected 0x%08x under mask 0x%08x",
                     what, address, value, expected, mask));
    end
  endtask

  task automatic clear_errors_and_counters();
    for (logic [11:0] address = REG_CNT_RF_CE; address <= REG_CNT_ILLEGAL; address += 4) begin
      csr_write(address, 0);
    end
    csr_write(REG_ERR_LOG0, 0);
    csr_write(REG_IRQ_STATUS, IRQ_ALL);
    model.clear_events();
  endtask

  task automatic wait_core_ready(int unsigned limit = 2000);
    int unsigned waited;
    waited = 0;
    while (disp_ready !== 1'b1) begin
      @(negedge clk);
      if (++waited > limit) begin
        fail("disp_ready never rose after reset");
        return;
      end
    end
  endtask

  // both resets from power-up, then the initialization
  task automatic start_unit();
    logic [31:0] value;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_in_reset = 1'b1;

    test_mode = 1'b0;
    repeat (RESET_CYCLES + 8) @(negedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    core_in_reset = 1'b0;
    outputs_checked = 1'b1;
    model.reset_core();
    wait_core_ready();
    expect_csr(REG_ID, 32'h4B57_0006, "identification");
    expect_csr(REG_CTRL, 32'h1, "CTRL after reset");
    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE after reset");
    expect_csr(REG_SCRUB_PACE, 32'h40, "SCRUB_PACE after reset");
    expect_csr(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
    csr_read(REG_STATUS, value);
    if (value[16] !== 1'b1 || value[15:8] !== 8'd0 || value[0] !== 1'b0) begin
      fail($sformatf("STATUS after reset 0x%08x, expected VILL set, VL 0, no hard fault", value));
    end
  endtask

  // ---------------------------------------------------------------------
  // instruction helpers

  function automatic void set_vl(int unsigned avl);
    dispatch(vsetvli(1, 5), avl);
  endfunction

  function automatic void load(int vd, logic [31:0] base);
    dispatch(vle32(vd), base);
  endfunction

  function automatic void store(int vs3, logic [31:0] base);
    dispatch(vse32(vs3), base);
  endfunction

  function automatic void splat(int vd, logic [31:0] value);
    dispatch(vmv_v_x(vd), value);
  endfunction

  function automatic void backdoor_word(logic [31:0] address, logic [31:0] data);
    model.write_word(address, encode_memory(data));
    u_memory.write_word(address, encode_memory(data));
  endfunction

  // fill registers from memory with the default pattern
  function automatic void seed_registers(int first = 0, int last = 31);
    set_vl(VLMAX);
    for (int v = first; v <= last; v++) load(v, SEED_BASE + 512 * v);
  endfunction

  task automatic wait_idle(int unsigned limit = 40000);
    logic [31:0] status;
    int unsigned waited;
    longint started;
    started = cycle;
    wait_dispatched(limit);
    waited = 0;
    forever begin
      if (model.scalars.size() == 0 && u_memory.idle()) begin
        csr_read(REG_STATUS, status);
        if (status[1] === 1'b0) break;
      end
      repeat (4) @(negedge clk);
      if (cycle - started > limit) begin
        fail($sformatf("unit not idle after %0d cycles: %0d scalar results owed, memory idle %0d",
                       limit, model.scalars.size(), u_memory.idle()));
        break;
      end
    end
    repeat (8) @(negedge clk);
  endtask

  // take what the unit left in memory into the model, once work was discarded
  function automatic void adopt_memory();
    int unsigned addresses [$];
    int unsigned key;
    if (model.memory.first(key)) begin
      do addresses.push_back(key); while (model.memory.next(key));
    end
    u_memory.written_addresses(addresses);
    foreach (addresses[i]) begin
      logic [38:0] word;
      logic [31:0] data;
      word = u_memory.read_word(addresses[i] << 2);
      model.write_word(addresses[i] << 2, word, decode_memory(word, data) == 2);
    end
  endfunction

  task automatic compare_memory(string what);
    int unsigned addresses [$];
    int unsigned key;
    int unsigned mismatches;
    string reason;
    mismatches = 0;
    if (model.memory.first(key)) begin
      do addresses.push_back(key); while (model.memory.next(key));
    end
    u_memory.written_addresses(addresses);
    foreach (addresses[i]) begin
      if (!model.word_matches(addresses[i], u_memory.read_word(addresses[i] << 2), reason)) begin
        mismatches++;
        if (mismatches <= 8) fail($sformatf("%s: %s", what, reason));
      end
    end
    if (mismatches > 8) fail($sformatf("%s: %0d memory words differ", what, mismatches));
    foreach (model.write_beats[i]) begin
      if (!model.write_beats[i].optional) begin
        fail($sformatf("%s: predicted write beat at 0x%08x never came", what, model.write_beats[i].address));
        break;
      end
    end
    foreach (model.read_beats[i]) begin
      if (!model.read_beats[i].optional) begin
        fail($sformatf("%s: predicted read beat at 0x%08x never came", what, model.read_beats[i].address));
        break;
      end
    end
    model.write_beats.delete();
    model.read_beats.delete();
  endtask

  // store every register and compare the whole memory image
  task automatic dump_and_compare(string what);
    set_vl(VLMAX);
    for (int v = 0; v < 32; v++) store(v, DUMP_BASE + 512 * v);
    wait_idle();
    compare_memory(what);
  endtask

  task automatic read_counter(logic [11:0] address, output logic [31:0] value);
    csr_read(address, value);
  endtask

  task automatic check_event_counters(string what, bit memory_exact = 1);
    expect_csr(REG_CNT_ILLEGAL, model.illegal_count, {what, ": CNT_ILLEGAL"});
    if (memory_exact) begin
      expect_csr(REG_CNT_MEM_CE, model.memory_ce_count, {what, ": CNT_MEM_CE"});
      expect_csr(REG_CNT_MEM_UE, model.memory_ue_count, {what, ": CNT_MEM_UE"});
    end
  endtask

  // irq must follow IRQ_STATUS and IRQ_ENABLE
  task automatic check_irq(string what);
    logic [31:0] status;
    logic [31:0] enable;
    csr_read(REG_IRQ_STATUS, status);
    csr_read(REG_IRQ_ENABLE, enable);
    repeat (4) @(negedge clk);
    if (irq !== |(status[5:0] & enable[5:0])) begin
      fail($sformatf("%s: irq %b with IRQ_STATUS 0x%x and IRQ_ENABLE 0x%x", what, irq, status, enable));
    end
  endtask

  // expected interrupt bits from the model's own events
  function automatic logic [31:0] model_irq_bits();
    return (model.illegal_seen ? IRQ_ILLEGAL : 0) | (model.memory_error_seen ? IRQ_MEM_ERR : 0);
  endfunction

  // ---------------------------------------------------------------------
  // random instruction stream

  logic [31:0] corner_values [6] = '{32'h0, 32'h1, 32'hFFFF_FFFF, 32'h7FFF_FFFF, 32'h8000_0000, 32'hFFFF_FFFF};

  function automatic logic [31:0] random_scalar();
    case ($urandom % 4)
      0: return corner_values[$urandom % 6];
      1: return $urandom % 64;
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [31:0] random_stride();
    int choice;
    choice = $urandom % 8;
    case (choice)
      0: return 0;
      1: return 32'hFFFF_FFFC;
      2: return 32'(($urandom % 64) * 4) | ($urandom % 4);
      3: return -32'(($urandom % 64) * 4);
      4: return 32'd4096 + 32'd4;
      default: return 32'(($urandom % 16) * 4);
    endcase
  endfunction

  // one random legal instruction; every base lies inside region
  function automatic void random_instruction(logic [31:0] region, int unsigned region_bytes, bit allow_vill = 1);
    int kind;
    kind = $urandom % 100;
    if (kind < 8) begin
      int variant;
      logic [31:0] avl;
      int rd;
      int rs1;
      variant = $urandom % 3;
      case ($urandom % 6)
        0: avl = 0;
        1: avl = 128 + $urandom % 200;
        2: avl = $urandom;
        3: avl = $urandom % 16;
        default: avl = $urandom % 129;
      endcase
      rd = ($urandom % 4 == 0) ? 0 : 1 + $urandom % 31;
      rs1 = ($urandom % 5 == 0) ? 0 : 1 + $urandom % 31;
      if (variant == 0) begin
        logic [10:0] vtype;
        vtype = {3'b000, 2'($urandom), 6'b010000};
        if (allow_vill && $urandom % 30 == 0) vtype = 11'h011;
        dispatch(vsetvli(rd, rs1, vtype), avl);
      end else if (variant == 1) begin
        dispatch(vsetivli(rd, $urandom % 32, {2'b00, 2'($urandom), 6'b010000}), avl);
      end else begin
        logic [31:0] vtype;
        vtype = {24'd0, 2'($urandom), 6'b010000};
        if (allow_vill && $urandom % 30 == 0) vtype = 32'h18;
        dispatch(vsetvl(rd, rs1, 7), avl, vtype);
      end
    end else if (kind < 20) begin
      logic [31:0] base;
      base = region + 32'(($urandom % (region_bytes / 4)) * 4) + ($urandom % 4);
      if ($urandom % 2) dispatch(vle32($urandom % 32), base);
      else dispatch(vlse32($urandom % 32), base, random_stride());
    end else if (kind < 32) begin
      logic [31:0] base;
      base = region + 32'(($urandom % (region_bytes / 4)) * 4) + ($urandom % 4);
      if ($urandom % 2) dispatch(vse32($urandom % 32), base);
      else dispatch(vsse32($urandom % 32), base, random_stride());
    end else if (kind < 36) begin
      dispatch(vmv_x_s(1 + $urandom % 31, $urandom % 32));
    end else if (kind < 40) begin
      dispatch(vmv_s_x($urandom % 32), random_scalar());
    end else begin
      mnemonic_e mnemonic;
      form_e form;
      int operand;
      do begin
        mnemonic = mnemonic_e'($urandom % MNEMONIC_COUNT);
        form = form_e'($urandom % 3);
      end while (!has_form(mnemonic, form));
      operand = $urandom % 32;
      dispatch(encode_op(mnemonic, form, $urandom % 32, $urandom % 32, operand), random_scalar());
    end
  endfunction

  // ---------------------------------------------------------------------
  // tests

  // chained vadd.vv at vl = 128 with the scrubber at its default pace
  task automatic test_workload();
    logic [31:0] sweeps;
    logic [31:0] commits;
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] sweep_cycles;
    longint stream_start;
    int unsigned instructions;
    int unsigned model_commits;
    bit stop;
    real rate;
    real rate_by_time;

    set_vl(VLMAX);
    load(0, SEED_BASE);
    load(30, SEED_BASE + 512);
    wait_idle();
    csr_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_PERF_CLEAR);
    model_commits = model.commits;
    stream_start = cycle;
    dispatch_count = 0;
    instructions = 0;
    stop = 1'b0;

    // each vadd consumes the previous result; keep the queue fed until a sweep ends
    fork
      begin
        while (!stop) begin
          while (dispatch_queue.size() < 8) begin
            int target;
            int source;
            target = 1 + (instructions % 16);
            source = (instructions == 0) ? 0 : 1 + ((instructions - 1) % 16);
            dispatch(vadd_vv(target, source, 30));
            instructions++;
          end
          @(negedge clk);
        end
      end
      begin
        do begin
          repeat (256) @(negedge clk);
          csr_read(REG_SCRUB_SWEEPS, sweeps);
        end while (sweeps == 0 && cycle - stream_start < 60000);
        stop = 1'b1;
      end
    join
    wait_dispatched();
    dispatch(vmv_x_s(3, 1 + ((instructions - 1) % 16)));
    wait_idle();

    csr_read(REG_PERF_COMMITS, commits);
    csr_read(REG_PERF_FIRST, first);
    csr_read(REG_PERF_LAST, last);
    csr_read(REG_SCRUB_LAST, sweep_cycles);
    if (sweeps == 0) fail("no scrub sweep completed under the workload");
    // the closing vmv.x.s may or may not count as a commit
    if (commits != model.commits - model_commits && commits != model.commits - model_commits - 1) begin
      fail($sformatf("PERF_COMMITS %0d, expected %0d", commits, model.commits - model_commits));
    end
    // the closing vmv.x.s commits one element right after the stream's last quad, so we take it off both counts
    if (commits == model.commits - model_commits) begin
      rate = real'(commits - 1) / real'(last - first);
    end else begin
      rate = real'(commits) / real'(last - first + 1);
    end
    rate_by_time = real'(commits) / real'(last_sres_cycle - first_dispatch_cycle);
    note($sformatf("%0d vadd.vv, %0d commits from cycle %0d to %0d, last scalar result %0d cycles after first dispatch",
                   instructions, commits, first, last, last_sres_cycle - first_dispatch_cycle));
    $display("FIGURE results_per_cycle %0.3f", rate);
    $display("FIGURE scrub_sweep_cycles %0d", sweep_cycles);
    $display("FIGURE cycles %0d", cycle - stream_start);
    if (rate < 4.0) fail($sformatf("results per cycle %0.3f below 4.0", rate));
    if (rate_by_time > rate * 1.01 || rate_by_time < rate * 0.9) begin
      fail($sformatf("results per cycle %0.3f from the counters against %0.3f from dispatch to the last scalar result",
                     rate, rate_by_time));
    end
    if (sweep_cycles > 20000 || sweep_cycles == 0) fail($sformatf("scrub sweep of %0d cycles", sweep_cycles));
    dump_and_compare("workload");
    check_event_counters("workload");
    expect_csr(REG_CNT_REPLAY, 0, "workload: CNT_REPLAY");
    expect_csr(REG_CNT_RF_CE, 0, "workload: CNT_RF_CE");
    expect_csr(REG_IRQ_STATUS, 0, "workload: IRQ_STATUS", IRQ_ALL);
  endtask

  task automatic test_random();
    seed_registers();
    u_memory.address_ready_percent = 70;
    u_memory.write_ready_percent = 60;
    u_memory.read_valid_percent = 70;
    u_memory.response_valid_percent = 60;
    u_memory.read_latency_min = 1;
    u_memory.read_latency_max = 24;
    u_memory.write_latency_min = 1;
    u_memory.write_latency_max = 16;
    sres_ready_percent = 60;
    dispatch_gap_percent = 20;
    for (int i = 0; i < 400; i++) begin
      random_instruction(RANDOM_BASE, 32768);
      if (i % 50 == 49) begin
        wait_dispatched();
        // back to a legal vtype now and then so vector work keeps going
        set_vl($urandom % 140);
      end
    end
    wait_idle();
    check_event_counters("random");
    expect_csr(REG_IRQ_STATUS, model_irq_bits(), "random: IRQ_STATUS", IRQ_ALL);
    if (model.illegal_seen) expect_csr(REG_ERR_LOG1, model.first_illegal_word, "random: ERR_LOG1");
    if (model.illegal_seen) expect_csr(REG_ERR_LOG0, 32'h8400_0000, "random: ERR_LOG0", 32'h8F00_0000);
    expect_csr(REG_CNT_REPLAY, 0, "random: CNT_REPLAY");
    check_irq("random");
    dispatch_gap_percent = 0;
    dump_and_compare("random");
  endtask

  // First handshakes at the dispatch and memory ports after watch_ports, in
  // clk edges. Sampled at the rising edge, where each handshake completes.
  bit     port_watch;
  longint port_edges;
  longint watched_dispatch;
  longint watched_read_address;
  longint watched_read_beat;
  longint watched_write_beat;

  initial begin
    port_watch = 1'b0;
    port_edges = 0;
  end

  always @(posedge clk) begin
    port_edges++;
    if (port_watch) begin
      if (watched_dispatch < 0 && disp_valid === 1'b1 && disp_ready === 1'b1) watched_dispatch = port_edges;
      if (watched_read_address < 0 && mem_arvalid === 1'b1 && mem_arready === 1'b1) watched_read_address = port_edges;
      if (watched_read_beat < 0 && mem_rvalid === 1'b1 && mem_rready === 1'b1) watched_read_beat = port_edges;
      if (watched_write_beat < 0 && mem_wvalid === 1'b1 && mem_wready === 1'b1) watched_write_beat = port_edges;
    end
  end

  function automatic void watch_ports();
    watched_dispatch = -1;
    watched_read_address = -1;
    watched_read_beat = -1;
    watched_write_beat = -1;
    port_watch = 1'b1;
  endfunction

  // A memory that answers at once: every address and beat ready, read data two
  // cycles after the address and the write response one cycle after the last beat.
  task automatic memory_at_once();
    u_memory.address_ready_percent = 100;
    u_memory.read_valid_percent = 100;
    u_memory.write_ready_percent = 100;
    u_memory.response_valid_percent = 100;
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 2;
    u_memory.write_latency_min = 1;
    u_memory.write_latency_max = 1;
  endtask

  // Batches of sixteen back-to-back unit-stride loads or stores at vl = 128, each
  // batch after 0 to 8 idle cycles so that it starts at a new phase of the scrub
  // pace. The memory answers at once with every beat ready. Each batch's span from
  // PERF_FIRST to PERF_LAST goes into spans, and the longest is returned.
  task automatic stream_batches(bit stores, int unsigned pace, int unsigned batches,
                                output int unsigned worst, output string spans);
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] commits;

    spans = "";
    worst = 0;
    memory_at_once();
    set_vl(VLMAX);
    wait_idle();
    csr_write(REG_SCRUB_PACE, pace);
    csr_write(REG_CTRL, CTRL_SCRUB_EN);

    for (int batch = 0; batch < batches; batch++) begin
      int unsigned span;
      wait_idle();
      csr_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_PERF_CLEAR);
      repeat ($urandom_range(8, 0)) @(negedge clk);
      for (int i = 0; i < 16; i++) begin
        if (stores) store(8 + i, 32'h0014_0000 + 512 * i);
        else load(8 + i, 32'h0010_0000 + 512 * i);
      end
      wait_idle();
      csr_read(REG_PERF_COMMITS, commits);
      csr_read(REG_PERF_FIRST, first);
      csr_read(REG_PERF_LAST, last);
      span = last - first + 1;
      spans = {spans, $sformatf(" %0d", span)};
      if (span > worst) worst = span;
      if (commits != 2048) begin
        fail($sformatf("%s at SCRUB_PACE %0d: PERF_COMMITS %0d after sixteen of 128",
                       stores ? "stores" : "loads", pace, commits));
      end
    end
  endtask

  // Streams at the fastest scrub paces. The 2,048 results of a load batch fill 512
  // cycles at four a cycle, and the first load's last quad is granted one cycle
  // late, so 513 cycles is the steady rate, and a frame lost to the scrubber costs
  // four or more. A store stream is held to the rate of its store queues, which
  // gives the scrubber one row a frame. Below SCRUB_PACE 10 that is slower than the
  // pace, and the scrubber takes stolen frames from the stream to keep it: the
  // batches may take at most 64 cycles (16 frames) more than the same batches at
  // the default pace, and at SCRUB_PACE 10 they take the same.
  task automatic test_streams();
    int unsigned worst;
    int unsigned reference;
    string       spans;

    for (int i = 0; i < 2048; i++) backdoor_word(32'h0010_0000 + 4 * i, 32'h5A00_0000 + 32'(i * 7919));

    stream_batches(1'b0, 4, 16, worst, spans);
    note($sformatf("loads at SCRUB_PACE 4: spans%s cycles", spans));
    $display("FIGURE stream_load_cycles %0d", worst);
    if (worst > 513) fail($sformatf("loads at SCRUB_PACE 4: 2048 results took %0d cycles", worst));

    stream_batches(1'b1, 64, 4, reference, spans);
    note($sformatf("stores at SCRUB_PACE 64: spans%s cycles", spans));
    for (int pace = 10; pace >= 5; pace--) begin
      stream_batches(1'b1, pace, 2, worst, spans);
      note($sformatf("stores at SCRUB_PACE %0d: spans%s cycles", pace, spans));
      if (pace == 10 ? worst != reference : worst > reference + 64) begin
        fail($sformatf("stores at SCRUB_PACE %0d: 2048 results took %0d cycles, %0d at SCRUB_PACE 64",
                       pace, worst, reference));
      end
    end
    stream_batches(1'b1, 4, 16, worst, spans);
    note($sformatf("stores at SCRUB_PACE 4: spans%s cycles", spans));
    $display("FIGURE stream_store_cycles %0d", worst);
    if (worst > reference + 64) begin
      fail($sformatf("stores at SCRUB_PACE 4: 2048 results took %0d cycles, %0d at SCRUB_PACE 64, at most 64 more allowed",
                     worst, reference));
    end

    csr_write(REG_SCRUB_PACE, 32'h40);
    dump_and_compare("streams");
    check_event_counters("streams");
    expect_csr(REG_CNT_REPLAY, 0, "streams: CNT_REPLAY");
  endtask

  // Sweeps counted over 12,288 cycles at SCRUB_PACE 4 while the memory holds back a
  // frame's grant. The interface gives one row in SCRUB_PACE cycles, so a sweep of 256
  // rows takes 1,024 cycles and the window holds 12 sweeps, however long the wait.
  task automatic stalled_sweeps(string what, output logic [31:0] rise);
    logic [31:0] first_count;
    logic [31:0] last_count;
    repeat (64) @(negedge clk);
    csr_read(REG_SCRUB_SWEEPS, first_count);
    repeat (12288) @(negedge clk);
    csr_read(REG_SCRUB_SWEEPS, last_count);
    rise = last_count - first_count;
    note($sformatf("%s: SCRUB_SWEEPS rose by %0d in 12288 cycles at SCRUB_PACE 4", what, rise));
    if (rise < 12) fail($sformatf("%s: SCRUB_SWEEPS rose by %0d in 12288 cycles at SCRUB_PACE 4, expected 12", what, rise));
  endtask

  // The scrubber's pace while a load frame waits for its data and while a store
  // frame waits for the write channel. Every handshake stays legal: addresses are
  // accepted, and only RVALID or WREADY is held low.
  task automatic test_stalled_sweeps();
    logic [31:0] rise;
    csr_write(REG_SCRUB_PACE, 4);
    csr_write(REG_CTRL, CTRL_SCRUB_EN);
    seed_registers(1, 2);
    wait_idle();

    u_memory.read_valid_percent = 0;
    load(3, 32'h00B0_0000);
    dispatch(vadd_vv(4, 1, 2));
    stalled_sweeps("stalled_sweeps: RVALID held low under a vle32.v", rise);
    $display("FIGURE stalled_load_sweeps %0d", rise);
    u_memory.read_valid_percent = 100;
    wait_idle();

    u_memory.write_ready_percent = 0;
    for (int i = 0; i < 4; i++) store(1, 32'h00B1_0000 + 32'h200 * i);
    dispatch(vadd_vv(5, 1, 2));
    stalled_sweeps("stalled_sweeps: WREADY held low under four vse32.v", rise);
    $display("FIGURE stalled_store_sweeps %0d", rise);
    u_memory.write_ready_percent = 100;
    wait_idle();

    csr_write(REG_SCRUB_PACE, 32'h40);
    dump_and_compare("stalled_sweeps");
    check_event_counters("stalled_sweeps");
    expect_csr(REG_CNT_REPLAY, 0, "stalled_sweeps: CNT_REPLAY");
    expect_csr(REG_IRQ_STATUS, 0, "stalled_sweeps: IRQ_STATUS", IRQ_ALL);
  endtask

  // Sweeps timed wholly inside a stream. SCRUB_SWEEPS is read every few cycles
  // from 64 cycles after the stream is queued. The first rise ends a sweep that
  // began before that point and is not timed; each later rise ends a sweep that
  // began at the rise before it, and SCRUB_LAST gives its length. The stream is
  // still running when each sweep ends: instructions are still waiting to be
  // dispatched, so the unit's dispatch queue is full. The interface gives one
  // row in SCRUB_PACE cycles, so each sweep must take 256 x SCRUB_PACE cycles,
  // give or take the three rows that one stolen frame reads.
  task automatic stream_sweeps(string what, int unsigned pace, int unsigned sweeps,
                               output int unsigned shortest, output int unsigned longest);
    logic [31:0] seen;
    logic [31:0] count;
    logic [31:0] length;
    int unsigned timed;
    int unsigned polls;
    string       lengths;

    shortest = '1;
    longest = 0;
    timed = 0;
    polls = 0;
    lengths = "";
    repeat (64) @(negedge clk);
    csr_read(REG_SCRUB_SWEEPS, seen);
    while (timed < sweeps + 1) begin
      csr_read(REG_SCRUB_SWEEPS, count);
      if (dispatch_queue.size() == 0) begin
        fail($sformatf("%s: the stream ran out after %0d of %0d sweeps were timed", what, timed == 0 ? 0 : timed - 1, sweeps));
        return;
      end
      if (++polls > 200000) begin
        fail($sformatf("%s: SCRUB_SWEEPS did not rise %0d times", what, sweeps + 1));
        return;
      end
      if (count == seen) continue;
      if (count != seen + 1) fail($sformatf("%s: SCRUB_SWEEPS rose by %0d between two reads", what, count - seen));
      seen = count;
      if (timed > 0) begin
        csr_read(REG_SCRUB_LAST, length);
        if (dispatch_queue.size() == 0) begin
          fail($sformatf("%s: the stream ran out before sweep %0d's length was read", what, timed));
          return;
        end
        lengths = {lengths, $sformatf(" %0d", length)};
        if (length < shortest) shortest = length;
        if (length > longest) longest = length;
      end
      timed++;
    end
    note($sformatf("%s at SCRUB_PACE %0d: sweeps of%s cycles", what, pace, lengths));
    if (shortest < 253 * pace || longest > 259 * pace) begin
      fail($sformatf("%s at SCRUB_PACE %0d: sweeps of %0d to %0d cycles, expected %0d to %0d",
                     what, pace, shortest, longest, 253 * pace, 259 * pace));
    end
  endtask

  // The scrubber's pace under streams whose frames are each granted within a few
  // cycles, at the fastest pace: a vse32.v stream from a memory that answers at
  // once, and a vle32.v stream reading the stored blocks back with RVALID in 40%
  // of cycles. Every result and memory word is compared afterwards.
  task automatic test_streamed_sweeps();
    int unsigned shortest;
    int unsigned longest;

    memory_at_once();
    csr_write(REG_SCRUB_PACE, 4);
    csr_write(REG_CTRL, CTRL_SCRUB_EN);
    seed_registers(8, 23);
    set_vl(VLMAX);
    wait_idle();

    for (int i = 0; i < 160; i++) store(8 + i % 16, 32'h0020_0000 + 32'h200 * i);
    stream_sweeps("streamed_sweeps: vse32.v stream", 4, 3, shortest, longest);
    $display("FIGURE streamed_store_sweep_cycles %0d", longest);
    wait_idle();

    u_memory.read_valid_percent = 40;
    for (int i = 0; i < 160; i++) load(8 + i % 16, 32'h0020_0000 + 32'h200 * i);
    stream_sweeps("streamed_sweeps: vle32.v stream, RVALID in 40% of cycles", 4, 3, shortest, longest);
    $display("FIGURE streamed_load_sweep_cycles %0d", longest);
    wait_idle();
    u_memory.read_valid_percent = 100;

    csr_write(REG_SCRUB_PACE, 32'h40);
    dump_and_compare("streamed_sweeps");
    check_event_counters("streamed_sweeps");
    expect_csr(REG_CNT_REPLAY, 0, "streamed_sweeps: CNT_REPLAY");
    expect_csr(REG_IRQ_STATUS, 0, "streamed_sweeps: IRQ_STATUS", IRQ_ALL);
  endtask

  task automatic test_memory();
    logic [31:0] offsets [4] = '{0, 4, 8, 12};
    int unsigned lengths [5] = '{1, 5, 16, 127, 128};
    logic [31:0] strides [4] = '{32'd12, 32'hFFFF_FFF8, 32'd0, 32'd36};
    logic [31:0] region;
    logic [31:0] commits;
    logic [31:0] first;
    logic [31:0] last;
    logic [31:0] value;
    real rate;

    seed_registers(0, 7);
    u_memory.address_ready_percent = 60;
    u_memory.write_ready_percent = 50;
    u_memory.read_valid_percent = 60;
    u_memory.read_latency_min = 1;
    u_memory.read_latency_max = 12;
    u_memory.write_latency_max = 8;

    // unit stride and strided at every base offset and length
    region = 32'h0003_0000;
    foreach (offsets[o]) begin
      foreach (lengths[l]) begin
        logic [31:0] base;
        base = region + 32'h400 * (5 * o + l) + offsets[o];
        set_vl(lengths[l]);
        dispatch(vle32(8 + l), base);
        dispatch(vse32(1 + o), base + 32'h8000);
        dispatch(vlse32(13 + l), base + 32'h10000, strides[(o + l) % 4]);
        dispatch(vsse32(2 + l, base + 32'h18000, strides[(o + l + 1) % 4]));
      end
    end

    // bursts across 4 KB, and a negative stride across it
    set_vl(VLMAX);
    dispatch(vle32(20), 32'h0005_0F84);
    dispatch(vse32(20), 32'h0005_1FF4);
    dispatch(vlse32(21), 32'h0005_3010, 32'hFFFF_FFE0);
    dispatch(vsse32(21), 32'h0005_4800, 32'hFFFF_FFF0);
    wait_idle();
    check_event_counters("memory access");

    // memory code errors on a load, then the poisoned store and its read-back
    clear_errors_and_counters();
    u_memory.address_ready_percent = 100;
    u_memory.write_ready_percent = 100;
    region = 32'h0005_8000;
    for (int i = 0; i < 16; i++) backdoor_word(region + 4 * i, 32'h1000 + i);
    begin
      logic [38:0] word;
      word = u_memory.read_word(region + 4);
      word[5] = ~word[5];
      u_memory.write_word(region + 4, word);
      model.write_word(region + 4, word);
      word = u_memory.read_word(region + 16);
      word[34] = ~word[34];
      u_memory.write_word(region + 16, word);
      model.write_word(region + 16, word);
      word = u_memory.read_word(region + 28);
      word[38] = ~word[38];
      u_memory.write_word(region + 28, word);
      model.write_word(region + 28, word);
      word = u_memory.read_word(region + 36);
      word = word ^ 39'h0000_0000_11;
      u_memory.write_word(region + 36, word);
      model.write_word(region + 36, word);
      word = u_memory.read_word(region + 48);
      word = word ^ 39'h41_0000_0000;
      u_memory.write_word(region + 48, word);
      model.write_word(region + 48, word);
    end
    set_vl(16);
    load(22, region);
    store(22, region + 32'h100);
    load(23, region + 32'h100);
    wait_idle();
    check_event_counters("memory code errors");
    expect_csr(REG_IRQ_STATUS, IRQ_MEM_ERR, "memory code errors: IRQ_STATUS");
    expect_csr(REG_ERR_LOG0, 32'h8200_0000, "memory code errors: ERR_LOG0 kind 2", 32'h8F00_0000);
    expect_csr(REG_ERR_LOG1, region + 36, "memory code errors: ERR_LOG1 address");
    check_irq("memory code errors");

    // read error response
    clear_errors_and_counters();
    u_memory.read_error_lines[(region + 32'h200) >> 4] = 1'b1;
    model.read_error_lines[(region + 32'h200) >> 4] = 1'b1;
    set_vl(8);
    load(24, region + 32'h1F0);
    wait_idle();
    u_memory.read_error_lines.delete();
    model.read_error_lines.delete();
    csr_read(REG_CNT_MEM_UE, value);
    if (value < 1 || value > 4) fail($sformatf("read error response counted %0d times in CNT_MEM_UE", value));
    expect_csr(REG_IRQ_STATUS, IRQ_MEM_ERR, "read error response: IRQ_STATUS");
    expect_csr(REG_ERR_LOG0, 32'h8300_0000, "read error response: ERR_LOG0 kind 3", 32'h8F00_0000);
    expect_csr(REG_ERR_LOG1, region + 32'h200, "read error response: ERR_LOG1 beat address");

    // write error response
    clear_errors_and_counters();
    u_memory.write_error_lines[(region + 32'h300) >> 4] = 1'b1;
    model.write_error_lines[(region + 32'h300) >> 4] = 1'b1;
    set_vl(4);
    store(1, region + 32'h300);
    wait_idle();
    u_memory.write_error_lines.delete();
    model.write_error_lines.delete();
    expect_csr(REG_CNT_MEM_UE, 1, "write error response: CNT_MEM_UE");
    expect_csr(REG_IRQ_STATUS, IRQ_MEM_ERR, "write error response: IRQ_STATUS");
    expect_csr(REG_ERR_LOG0, 32'h8600_0000, "write error response: ERR_LOG0 kind 6", 32'h8F00_0000);
    expect_csr(REG_ERR_LOG1, region + 32'h300, "write error response: ERR_LOG1 burst address");
    clear_errors_and_counters();

    // back-to-back loads from a memory that returns a beat every cycle
    u_memory.address_ready_percent = 100;
    u_memory.read_valid_percent = 100;
    u_memory.read_latency_min = 4;
    u_memory.read_latency_max = 4;
    set_vl(VLMAX);
    wait_idle();
    csr_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_PERF_CLEAR);
    u_memory.read_beat_times.delete();
    u_memory.read_held_cycles = 0;
    u_memory.read_empty_cycles = 0;
    u_memory.trace_reads = 1'b1;
    for (int i = 0; i < 8; i++) load(8 + i, 32'h0007_0000 + 512 * i);
    wait_idle();
    u_memory.trace_reads = 1'b0;
    if (u_memory.read_beat_times.size() == 256) begin
      longint longest;
      longest = 0;
      for (int i = 1; i < 256; i++) begin
        if (u_memory.read_beat_times[i] - u_memory.read_beat_times[i - 1] > 1) begin
          note($sformatf("streamed loads: gap of %0d cycles before beat %0d",
                         u_memory.read_beat_times[i] - u_memory.read_beat_times[i - 1], i));
        end
        if (u_memory.read_beat_times[i] - u_memory.read_beat_times[i - 1] > longest) begin
          longest = u_memory.read_beat_times[i] - u_memory.read_beat_times[i - 1];
        end
      end
      note($sformatf("streamed loads: 256 beats taken in %0d cycles, longest gap %0d cycles, %0d cycles held by RREADY, %0d with no beat due",
                     u_memory.read_beat_times[255] - u_memory.read_beat_times[0] + 1, longest,
                     u_memory.read_held_cycles, u_memory.read_empty_cycles));
    end else begin
      fail($sformatf("streamed loads took %0d read beats, expected 256", u_memory.read_beat_times.size()));
    end
    csr_read(REG_PERF_COMMITS, commits);
    csr_read(REG_PERF_FIRST, first);
    csr_read(REG_PERF_LAST, last);
    rate = real'(commits) / real'(last - first + 1);
    note($sformatf("streamed loads: %0.3f results per cycle from the first commit to the last", rate));
    if (commits != 1024) fail($sformatf("PERF_COMMITS %0d after eight loads of 128", commits));

    // steady state: every beat carries four results, and the first load's start-up is left out
    if (u_memory.read_beat_times.size() == 256) begin
      rate = 4.0 * 224.0 / real'(u_memory.read_beat_times[255] - u_memory.read_beat_times[32] + 1);
      $display("FIGURE load_results_per_cycle %0.3f", rate);
      if (rate < 3.95) fail($sformatf("streamed loads take %0.3f results per cycle in steady state", rate));
    end

    // Two streamed loads after a restart of the scrubber, once for every phase of its
    // default pace. Its credits then fall due at each cycle of the stream in turn, also
    // while a load frame waits for its grant, and the loads must still take a beat
    // every cycle.
    begin
      bit    phases [64];
      int    covered;
      string slow;
      real   worst;
      covered = 0;
      slow = "";
      worst = 4.0;
      u_csr.random_order = 1'b0;
      for (int delay = 0; delay < 80 && covered < 64; delay++) begin
        int unsigned accepted;
        int          phase;
        wait_idle();
        csr_write(REG_CTRL, 0);
        csr_write(REG_CTRL, CTRL_SCRUB_EN);
        repeat (delay) @(negedge clk);
        u_memory.read_beat_times.delete();
        u_memory.read_held_cycles = 0;
        u_memory.trace_reads = 1'b1;
        accepted = dispatch_count;
        load(8, 32'h0007_0000);
        load(9, 32'h0007_0200);
        while (dispatch_count == accepted) @(negedge clk);
        phase = int'((cycle - u_csr.write_taken_cycle) % 64);
        wait_idle();
        u_memory.trace_reads = 1'b0;
        if (u_memory.read_beat_times.size() != 64) begin
          fail($sformatf("loads after a scrubber restart took %0d read beats, expected 64",
                         u_memory.read_beat_times.size()));
          continue;
        end
        rate = 4.0 * 64.0 / real'(u_memory.read_beat_times[63] - u_memory.read_beat_times[0] + 1);
        if (rate < 4.0) begin
          slow = {slow, $sformatf(" %0d:%0.3f/%0d", phase, rate, u_memory.read_held_cycles)};
        end
        if (rate < worst) worst = rate;
        if (!phases[phase]) covered++;
        phases[phase] = 1'b1;
      end
      u_csr.random_order = 1'b1;
      note($sformatf("loads after a scrubber restart: %0d pace phases, worst %0.3f results per cycle",
                     covered, worst));
      if (covered < 64) fail($sformatf("loads after a scrubber restart covered %0d of 64 pace phases", covered));
      if (slow != "") begin
        fail($sformatf("loads after a scrubber restart below 4 results per cycle (phase:rate/cycles held):%s", slow));
      end
    end

    // Loads queued behind a multiply-add chain: their data arrives long before
    // their frames, so only the buffer's reservation keeps a third load out.
    u_memory.address_ready_percent = 100;
    u_memory.read_valid_percent = 100;
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 6;
    set_vl(VLMAX);
    for (int i = 0; i < 6; i++) dispatch(encode_op(MN_MACC, FORM_VV, 25, 1 + i % 4, 2 + i % 4));
    for (int i = 0; i < 5; i++) load(26 + i, 32'h0004_8000 + 32'h400 * i + 4 * (i % 4));
    for (int i = 0; i < 5; i++) store(26 + i, 32'h0004_C000 + 32'h400 * i);
    wait_idle();
    set_vl(40);
    for (int i = 0; i < 4; i++) dispatch(encode_op(MN_MACC, FORM_VV, 25, 3 + i, 4));
    for (int i = 0; i < 6; i++) load(26 + i % 5, 32'h0004_9000 + 32'h200 * i + 4 * i);
    store(26, 32'h0004_D000);
    wait_idle();
    compare_memory("loads held behind a chain");

    // A loaded word waits three cycles in the B staging register of bank 2
    // before its element reaches EC. A commit to the row that B read last, from
    // a frame six or seven cycles ahead of the load frame, must not replace it.
    // The read latency sets that gap behind an eight-frame vadd, so the
    // latencies around it are all tried.
    //
    // The gap is measured at the ports. While the data comes early, the load
    // frame follows the vadd.vv frame at the least spacing of four cycles and
    // the store's first write beat stands still. Beyond that point each cycle
    // of latency moves the load frame, and the write beat, one cycle later.
    // Where the frames fall against the scrubber's steals can shift a step, so
    // the sweep is made again one idle cycle later, up to four times, until one
    // sweep shows every step and both gaps.
    begin
      longint write_delay [int];
      longint read_delay [int];
      string  gaps;
      string  trouble;
      bit     six;
      bit     seven;
      bit     aimed;
      aimed = 1'b0;
      for (int phase = 0; phase < 4 && !aimed; phase++) begin
        for (int latency = 20; latency <= 31; latency++) begin
          u_memory.read_latency_min = latency;
          u_memory.read_latency_max = latency;
          set_vl(VLMAX);
          wait_idle();
          repeat (phase) @(negedge clk);
          watch_ports();
          dispatch(vadd_vv(12, 1, 2));
          set_vl(16);
          dispatch(vadd_vv(14, 3, 14));
          load(15, 32'h0004_A000 + 32'h40 * latency);
          store(15, 32'h0004_E000 + 32'h40 * latency);
          wait_idle();
          port_watch = 1'b0;
          read_delay[latency] = watched_read_beat - watched_read_address;
          write_delay[latency] = watched_write_beat - watched_dispatch;
        end

        gaps = "";
        trouble = "";
        six = 1'b0;
        seven = 1'b0;
        for (int latency = 20; latency <= 31; latency++) begin
          longint gap;
          gap = 4 + write_delay[latency] - write_delay[20];
          gaps = {gaps, $sformatf(" %0d", gap)};
          six |= gap == 6;
          seven |= gap == 7;
          if (latency > 20 && read_delay[latency] != read_delay[latency - 1] + 1 && trouble == "") begin
            trouble = $sformatf("read data %0d cycles after the address at latency %0d, %0d at latency %0d",
                                read_delay[latency], latency, read_delay[latency - 1], latency - 1);
          end
          if (latency > 20 && !(write_delay[latency] - write_delay[latency - 1] inside {0, 1}) && trouble == "") begin
            trouble = $sformatf("store's first write beat moved %0d cycles from latency %0d to %0d",
                                write_delay[latency] - write_delay[latency - 1], latency - 1, latency);
          end
        end
        if (write_delay[21] != write_delay[20] && trouble == "") begin
          trouble = "the load frame already waits for its data at latency 20, so no gap is known";
        end
        if ((!six || !seven) && trouble == "") begin
          trouble = "no load frame six and seven cycles behind the vadd.vv frame";
        end
        note($sformatf("load behind a commit: load frame gaps%s for latencies 20 to 31, %0d idle cycles ahead%s",
                       gaps, phase, trouble == "" ? "" : {": ", trouble}));
        aimed = trouble == "";
      end
      u_memory.read_latency_min = 2;
      u_memory.read_latency_max = 2;
      compare_memory("load behind a commit to the row of its B read");
      if (!aimed) fail($sformatf("load behind a commit: no sweep met its aim, the last: %s (gaps%s)", trouble, gaps));
    end

    dump_and_compare("memory");
  endtask

  // producer and consumer at every distance
  task automatic test_chain();
    int unsigned lengths [5] = '{4, 12, 32, 48, 128};
    int case_index;
    seed_registers(0, 12);
    wait_idle();
    case_index = 0;
    foreach (lengths[l]) begin
      set_vl(lengths[l]);
      for (int gap = 0; gap <= 24; gap++) begin
        int producer;
        int consumer;
        producer = 13 + case_index % 8;
        consumer = 21 + case_index % 8;
        wait_idle();
        dispatch(vadd_vv(producer, case_index % 13, (case_index + 5) % 13));
        wait_dispatched();
        repeat (gap) @(negedge clk);
        case (gap % 3)
          0: dispatch(vadd_vv(consumer, producer, (case_index + 7) % 13));
          1: begin
            dispatch(encode_op(MN_MACC, FORM_VV, producer, (case_index + 2) % 13, (case_index + 3) % 13));
          end
          default: store(producer, RESULT_BASE + 512 * case_index);
        endcase
        if (gap % 3 != 2) store(gap % 3 == 0 ? consumer : producer, RESULT_BASE + 512 * case_index);
        case_index++;
      end
      wait_idle();
    end

    // second review: consumer two frames behind at vl = 32
    set_vl(32);
    dispatch(vadd_vv(1, 2, 3));
    dispatch(vadd_vv(4, 1, 5));
    store(4, RESULT_BASE + 512 * case_index);
    case_index++;

    // The dependent operand in B (vs1), and in C of a multiply-add, behind a
    // vadd, a multiply-add or a load, with up to three unrelated instructions
    // between them.
    begin
      int unsigned short_lengths [4] = '{12, 16, 32, 48};
      foreach (short_lengths[l]) begin
        set_vl(short_lengths[l]);
        for (int producer_kind = 0; producer_kind < 3; producer_kind++) begin
          for (int fillers = 0; fillers < 3; fillers++) begin
            for (int operand = 0; operand < 3; operand++) begin
              int producer;
              producer = 13 + operand;
              wait_idle();
              case (producer_kind)
                0: dispatch(vadd_vv(producer, (case_index + 1) % 13, (case_index + 4) % 13));
                1: dispatch(encode_op(MN_MACC, FORM_VV, producer, (case_index + 2) % 13, (case_index + 5) % 13));
                default: load(producer, RANDOM_BASE + 32'h200 * (case_index % 16));
              endcase
              for (int f = 0; f < fillers; f++) dispatch(vadd_vv(24 + f, (case_index + f) % 13, 5));
              case (operand)
                0: dispatch(vadd_vv(21, 6, producer));
                1: dispatch(encode_op(MN_MACC, FORM_VV, 22, 7, producer));
                default: dispatch(encode_op(MN_MACC, FORM_VV, producer, 8, 9));
              endcase
              store(operand == 2 ? producer : 21 + operand, RESULT_BASE + 512 * (case_index % 256));
              case_index++;
            end
          end
        end
      end
    end
    wait_idle();

    // Two commits to one row while the first waits in the write buffer behind
    // an older word. The second must replace the first in place: a new entry
    // below it would drain first and leave the older value in the bank. The
    // vadd of v31 reads v29 in slot 1, so v29 drains only in its slot 3, and
    // the vmacc reads v30 in slot 2. The scrubber is off to keep slot 2 free.
    csr_write(REG_CTRL, 0);
    set_vl(16);
    wait_idle();
    dispatch(vadd_vv(29, 1, 2));
    dispatch(vadd_vv(30, 3, 4));
    dispatch(vadd_vv(30, 5, 6));
    dispatch(vadd_vv(31, 7, 29));
    dispatch(encode_op(MN_MACC, FORM_VV, 30, 8, 9));
    wait_idle();
    commit_alone_in_entry2(26, 27, 28, 8);
    csr_write(REG_CTRL, CTRL_SCRUB_EN);
    dump_and_compare("chain");
    expect_csr(REG_CNT_REPLAY, 0, "chain: CNT_REPLAY");
    expect_csr(REG_CNT_RF_CE, 0, "chain: CNT_RF_CE");
    expect_csr(REG_CNT_RF_UE, 0, "chain: CNT_RF_UE");
  endtask

  // One vmacc.vv each into vd, other, vd and vd, then length of them into
  // waiting at vl = 16. The commits of vd and other hold entries 0 and 1 of
  // each bank's buffer when the first commit to waiting arrives, so that one
  // takes entry 2, and the later ones replace it there because the row is read
  // in slot 2 of every frame. Four more at vl = 8 keep the row read past the
  // last of those commits but have no element in bank 2, so that word drains
  // from entry 2 alone and nothing writes the row again before the dump. Call
  // it with the scrubber off, because a stolen frame lets entry 2 drain early.
  task automatic commit_alone_in_entry2(int vd, int other, int waiting, int unsigned length);
    set_vl(16);
    wait_idle();
    splat(vd, 32'h0000_0003);
    splat(other, 32'h0000_0005);
    splat(waiting, 32'h0000_0007);
    wait_idle();
    dispatch(encode_op(MN_MACC, FORM_VV, vd, vd, vd));
    dispatch(encode_op(MN_MACC, FORM_VV, other, other, other));
    dispatch(encode_op(MN_MACC, FORM_VV, vd, vd, vd));
    dispatch(encode_op(MN_MACC, FORM_VV, vd, vd, vd));
    for (int i = 0; i < length; i++) dispatch(encode_op(MN_MACC, FORM_VV, waiting, waiting, waiting));
    set_vl(8);
    for (int i = 0; i < 4; i++) dispatch(encode_op(MN_MACC, FORM_VV, waiting, waiting, waiting));
    wait_idle();
  endtask

  // every operation over corner operands; nothing may replay
  task automatic test_corners();
    mnemonic_e mnemonic;
    int case_index;
    logic [31:0] immediates [5] = '{0, 1, 31, 15, 16};
    for (int e = 0; e < VLMAX; e++) begin
      logic [31:0] a;
      logic [31:0] b;
      logic [31:0] c;
      if (e < 36) begin
        a = corner_values[e % 6];
        b = corner_values[(e / 6) % 6];
        c = corner_values[(e + 3) % 6];
      end else begin
        a = $urandom;
        b = ($urandom % 2) ? $urandom : -($urandom % 1000);
        c = $urandom;
        if (e % 5 == 0) b = b % 40;
      end
      if (e >= 36 && e < 42) b = 32'd32 + e;
      backdoor_word(32'h0003_0000 + 4 * e, a);
      backdoor_word(32'h0003_0200 + 4 * e, b);
      backdoor_word(32'h0003_0400 + 4 * e, c);
    end
    set_vl(VLMAX);
    load(1, 32'h0003_0000);
    load(2, 32'h0003_0200);
    load(3, 32'h0003_0400);
    wait_idle();
    clear_errors_and_counters();

    case_index = 0;
    for (int m = 0; m < MNEMONIC_COUNT; m++) begin
      mnemonic = mnemonic_e'(m);
      for (int f = 0; f < 3; f++) begin
        form_e form;
        int variants;
        form = form_e'(f);
        if (!has_form(mnemonic, form)) continue;
        variants = (form == FORM_VV) ? 2 : 3;
        for (int variant = 0; variant < variants; variant++) begin
          int target;
          logic [31:0] scalar;
          target = 8 + case_index % 24;
          if (mnemonic inside {MN_MACC, MN_NMSAC, MN_MADD, MN_NMSUB}) begin
            dispatch(encode_op(MN_MV, FORM_VV, target, 0, 3));
          end
          scalar = corner_values[(case_index + variant) % 6];
          if (form == FORM_VV) begin
            if (variant == 0) dispatch(encode_op(mnemonic, form, target, 1, 2));
            else dispatch(encode_op(mnemonic, form, target, 2, 1));
          end else if (form == FORM_VX) begin
            dispatch(encode_op(mnemonic, form, target, variant == 2 ? 2 : 1, 5), scalar);
          end else begin
            dispatch(encode_op(mnemonic, form, target, variant == 2 ? 2 : 1, immediates[(case_index + variant) % 5]));
          end
          store(target, RESULT_BASE + 512 * case_index);
          case_index++;
        end
      end
    end
    wait_idle();
    compare_memory("corners");
    expect_csr(REG_CNT_REPLAY, 0, "corners: CNT_REPLAY");
    expect_csr(REG_CNT_RF_CE, 0, "corners: CNT_RF_CE");
    expect_csr(REG_CNT_RF_UE, 0, "corners: CNT_RF_UE");
    expect_csr(REG_IRQ_STATUS, 0, "corners: IRQ_STATUS");
    dump_and_compare("corners");
  endtask

  // residue mismatches at each bank position of each lane
  task automatic test_faults();
    logic [31:0] count_before;
    logic [31:0] count_after;
    int trial;
    seed_registers(0, 12);
    wait_idle();
    trial = 0;

    // The write of INJECT is taken at a fixed phase, so its cycle within the
    // four-cycle frame tells the bank that the mismatch hit.
    for (int stream = 0; stream < 2; stream++) begin
      // a multiply-add stream leaves no free slot, so a fast pace makes the scrubber steal frames
      csr_write(REG_SCRUB_PACE, stream == 0 ? 32'h40 : 32'h4);
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        bit [3:0] positions;
        string spread;
        string kind;
        kind = (stream == 0) ? "vadd" : "vmacc";
        positions = '0;
        spread = "";
        for (int offset = 0; offset < 8; offset++) begin
          longint started;
          int unsigned accepted;
          int position;
          read_counter(REG_CNT_REPLAY, count_before);
          while (cfg_edge_next !== 1'(offset % 2)) @(negedge clk);
          accepted = dispatch_count;
          if (stream == 0) begin
            dispatch(vadd_vv(13, 1, 2));
            dispatch(vadd_vv(14, 13, 3));
            dispatch(vadd_vv(15, 14, 4));
          end else begin
            dispatch(encode_op(MN_MACC, FORM_VV, 13, 1, 2));
            dispatch(encode_op(MN_MACC, FORM_VV, 14, 13, 3));
            dispatch(encode_op(MN_MACC, FORM_VV, 15, 14, 13));
          end
          store(15, RESULT_BASE + 512 * trial);
          while (dispatch_count == accepted) @(negedge clk);
          started = cycle;
          repeat (4 + offset + 8 * lane) @(negedge clk);
          u_csr.random_order = 1'b0;
          csr_write(REG_INJECT, INJECT_RES_GO | (lane << 16));
          u_csr.random_order = 1'b1;
          position = int'((u_csr.write_taken_cycle - started) % 4);
          positions[position] = 1'b1;
          wait_idle();
          read_counter(REG_CNT_REPLAY, count_after);
          spread = {spread, $sformatf(" %0d:%0d", u_csr.write_taken_cycle - started, count_after - count_before)};
          if (count_after - count_before != 1) begin
            fail($sformatf("faults: stream %0d lane %0d offset %0d counted %0d replays, expected 1",
                           stream, lane, offset, count_after - count_before));
          end
          trial++;
        end
        note($sformatf("faults: %s stream, lane %0d, injection cycle:replays%s, frame positions %b",
                       kind, lane, spread, positions));
        if (positions != 4'b1111) begin
          fail($sformatf("faults: %s stream in lane %0d hit frame positions %b only", kind, lane, positions));
        end
      end
    end
    csr_write(REG_SCRUB_PACE, 32'h40);
    compare_memory("faults: streams");

    // Two lanes failing close together, one armed before the stream and one
    // during it, in both lane orders, so that some pairs fail in one frame.
    for (int length = 0; length < 2; length++) begin
      int pairs [6][2] = '{'{0, 1}, '{1, 0}, '{0, 3}, '{3, 2}, '{1, 2}, '{2, 1}};
      set_vl(length == 0 ? VLMAX : 8);
      for (int pair = 0; pair < 6; pair++) begin
        for (int delay = 0; delay < 10; delay++) begin
          int unsigned accepted;
          wait_idle();
          read_counter(REG_CNT_REPLAY, count_before);
          u_csr.random_order = 1'b0;
          csr_write(REG_INJECT, INJECT_RES_GO | (pairs[pair][0] << 16));
          accepted = dispatch_count;
          dispatch(vadd_vv(13, 1, 2));
          dispatch(vadd_vv(14, 13, 3));
          dispatch(vadd_vv(15, 14, 13));
          store(15, RESULT_BASE + 32'hA000 + 512 * (10 * pair + delay) + 32'h8000 * length);
          while (dispatch_count == accepted) @(negedge clk);
          repeat (delay) @(negedge clk);
          csr_write(REG_INJECT, INJECT_RES_GO | (pairs[pair][1] << 16));
          u_csr.random_order = 1'b1;
          wait_idle();
          read_counter(REG_CNT_REPLAY, count_after);
          if (count_after - count_before != 2) begin
            fail($sformatf("faults: lanes %0d and %0d at delay %0d, vl %0d, counted %0d replays, expected 2",
                           pairs[pair][0], pairs[pair][1], delay, length == 0 ? VLMAX : 8, count_after - count_before));
          end
        end
      end
    end
    compare_memory("faults: two lanes");

    // Short chains linked through B and through C, with a mismatch swept over
    // the banks of each lane. A reissued frame that starts above bank 0 brings
    // its results a cycle or more early, inside the next frame's operand reads.
    set_vl(16);
    for (int link = 0; link < 2; link++) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int delay = 0; delay < 12; delay++) begin
          int unsigned accepted;
          wait_idle();
          read_counter(REG_CNT_REPLAY, count_before);
          accepted = dispatch_count;
          if (link == 0) begin
            dispatch(vadd_vv(13, 1, 2));
            dispatch(vadd_vv(14, 3, 13));
            dispatch(encode_op(MN_SUB, FORM_VV, 15, 4, 14));
            dispatch(encode_op(MN_MACC, FORM_VV, 16, 5, 15));
            store(16, RESULT_BASE + 32'hC000 + 64 * (12 * lane + delay));
          end else begin
            dispatch(vadd_vv(13, 1, 2));
            dispatch(encode_op(MN_MACC, FORM_VV, 13, 3, 4));
            dispatch(encode_op(MN_NMSAC, FORM_VV, 13, 5, 6));
            dispatch(encode_op(MN_MADD, FORM_VV, 13, 7, 8));
            store(13, RESULT_BASE + 32'hE000 + 64 * (12 * lane + delay));
          end
          while (dispatch_count == accepted) @(negedge clk);
          repeat (delay) @(negedge clk);
          u_csr.random_order = 1'b0;
          csr_write(REG_INJECT, INJECT_RES_GO | (lane << 16));
          u_csr.random_order = 1'b1;
          wait_idle();
          read_counter(REG_CNT_REPLAY, count_after);
          if (count_after - count_before != 1) begin
            fail($sformatf("faults: %s chain, lane %0d, delay %0d counted %0d replays, expected 1",
                           link == 0 ? "B" : "C", lane, delay, count_after - count_before));
          end
        end
      end
    end
    compare_memory("faults: short chains");

    // A replay may hold the last element of a lone one-frame vadd back by 13
    // cycles at most, 10 from its check to EX1 again and 3 more to the check.
    // The delays move the mismatch over the banks of each lane.
    begin
      logic [31:0] first;
      logic [31:0] last;
      logic [31:0] span;
      logic [31:0] quiet_span;
      int unsigned replayed;
      logic [31:0] worst_extra;
      worst_extra = 0;
      set_vl(16);
      wait_idle();
      csr_write(REG_CTRL, CTRL_PERF_CLEAR);
      dispatch(vadd_vv(13, 1, 2));
      wait_idle();
      csr_read(REG_PERF_FIRST, first);
      csr_read(REG_PERF_LAST, last);
      quiet_span = last - first;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        replayed = 0;
        for (int delay = 0; delay < 8; delay++) begin
          int unsigned accepted;
          wait_idle();
          while (cfg_edge_next !== 1'(delay % 2)) @(negedge clk);
          csr_write(REG_CTRL, CTRL_PERF_CLEAR);
          accepted = dispatch_count;
          dispatch(vadd_vv(13, 1, 2));
          while (dispatch_count == accepted) @(negedge clk);
          repeat (delay / 2) @(negedge clk);
          u_csr.random_order = 1'b0;
          csr_write(REG_INJECT, INJECT_RES_GO | (lane << 16));
          u_csr.random_order = 1'b1;
          wait_idle();
          csr_read(REG_PERF_FIRST, first);
          csr_read(REG_PERF_LAST, last);
          span = last - first;
          if (span > quiet_span) replayed++;
          if (span > quiet_span && span - quiet_span > worst_extra) worst_extra = span - quiet_span;
          if (span > quiet_span + 13) begin
            fail($sformatf("faults: a replay in lane %0d at delay %0d took the vadd from %0d to %0d cycles",
                           lane, delay, quiet_span, span));
          end
          // an injection that came too late is spent here
          dispatch(vadd_vv(14, 3, 4));
          wait_idle();
        end
        if (replayed < 3) fail($sformatf("faults: only %0d of 8 injections in lane %0d hit the timed vadd", replayed, lane));
      end
      // the worst cost of one replay over the 32 injections, against 13 cycles
      note($sformatf("faults: replay latency: worst %0d cycles over the quiet %0d (limit 13)", worst_extra, quiet_span));
      $display("FIGURE replay_extra_cycles %0d", worst_extra);
      csr_write(REG_CTRL, CTRL_SCRUB_EN);
    end
    compare_memory("faults: replay latency");

    // store order with a mismatch in lane 0 (review row 6)
    for (int variant = 0; variant < 2; variant++) begin
      logic [31:0] stride;
      stride = variant ? 32'd0 : 32'd4;
      set_vl(4);
      wait_idle();
      read_counter(REG_CNT_REPLAY, count_before);
      csr_write(REG_INJECT, INJECT_RES_GO);
      dispatch(vadd_vv(1, 2, 3));
      dispatch(vsse32(1), RESULT_BASE + 32'h8000 + 64 * variant, stride);
      dispatch(vsse32(2), RESULT_BASE + 32'h8000 + 64 * variant, stride);
      wait_idle();
      read_counter(REG_CNT_REPLAY, count_after);
      if (count_after - count_before != 1) fail($sformatf("faults: store order case counted %0d replays", count_after - count_before));
    end
    compare_memory("faults: store order");

    // second review case 4: fault on element 0, dependent dispatched late
    set_vl(16);
    for (int delay = 0; delay <= 16; delay += 2) begin
      wait_idle();
      read_counter(REG_CNT_REPLAY, count_before);
      csr_write(REG_INJECT, INJECT_RES_GO);
      dispatch(vadd_vv(1, 1, 2));
      wait_dispatched();
      repeat (delay) @(negedge clk);
      dispatch(vadd_vv(3, 1, 4));
      store(3, RESULT_BASE + 32'h9000 + 64 * delay);
      wait_idle();
      read_counter(REG_CNT_REPLAY, count_after);
      if (count_after - count_before != 1) fail($sformatf("faults: late dependent at delay %0d counted %0d replays", delay, count_after - count_before));
    end
    dump_and_compare("faults");
    expect_csr(REG_IRQ_STATUS, 0, "faults: IRQ_STATUS", IRQ_ALL);
    expect_csr(REG_CNT_RF_CE, 0, "faults: CNT_RF_CE");
  endtask

  // plant a code error in element lane of vd through the next commit of that lane
  task automatic plant_rf_error(int vd, int lane, logic [31:0] value, logic [31:0] bits);
    set_vl(VLMAX);
    splat(vd, 32'h600D_0000 + vd);
    set_vl(lane + 1);
    wait_idle();
    csr_write(REG_INJECT, INJECT_ECC_GO | (lane << 16) | bits);
    splat(vd, value);
    wait_idle();
  endtask

  task automatic test_ecc();
    int positions [8] = '{0, 17, 31, 32, 33, 34, 35, 41};
    int pair_rows [8] = '{6, 10, 21, 25, 39, 43, 54, 58};
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] sweeps;
    logic [31:0] log0;
    bit          wrong [256];

    seed_registers(0, 4);
    wait_idle();
    csr_write(REG_CTRL, 0);
    clear_errors_and_counters();

    // single-bit upsets in data, residue, poison and check bits
    foreach (positions[p]) begin
      int lane;
      lane = p % NUM_LANES;
      plant_rf_error(20, lane, 32'h0A5A_0000 + p, 32'(positions[p]));
      csr_write(REG_CNT_RF_CE, 0);
      set_vl(VLMAX);
      dispatch(vadd_vv(21, 20, 2));
      store(21, RESULT_BASE + 512 * p);
      wait_idle();
      expect_csr(REG_CNT_RF_CE, 1, $sformatf("ecc: bit %0d in lane %0d, CNT_RF_CE", positions[p], lane));
      expect_csr(REG_CNT_RF_UE, 0, $sformatf("ecc: bit %0d, CNT_RF_UE", positions[p]));
      expect_csr(REG_IRQ_STATUS, 0, $sformatf("ecc: bit %0d, IRQ_STATUS", positions[p]));
      if (irq !== 1'b0) fail($sformatf("ecc: irq raised by a corrected word (bit %0d)", positions[p]));
    end
    set_vl(VLMAX);
    splat(20, 32'h2020);

    // double-bit upset in lane 2: uncorrectable, poisoned on to memory
    plant_rf_error(23, 2, 32'h0000_BEEF, INJECT_TWO | (40 << 8) | 3);
    clear_errors_and_counters();
    model.poisoned[23][2] = 1'b1;
    set_vl(3);
    dispatch(vadd_vv(24, 23, 2));
    store(24, RESULT_BASE + 32'h4000);
    wait_idle();
    expect_csr(REG_CNT_RF_UE, 1, "ecc: double-bit, CNT_RF_UE");
    expect_csr(REG_IRQ_STATUS, IRQ_RF_UE, "ecc: double-bit, IRQ_STATUS");
    expect_csr(REG_ERR_LOG0, 32'h8120_0000 | (32'(8 * 23) << 8), "ecc: double-bit, ERR_LOG0", 32'h8F33_FF00);
    check_irq("ecc: double-bit");
    store(23, RESULT_BASE + 32'h4200);
    set_vl(VLMAX);
    splat(23, 32'h1234);
    wait_idle();
    compare_memory("ecc: poisoned stores");

    // A corrected read in EC is counted only when its element is accepted. The
    // element of the second vadd is in EC in the cycle that the first one fails
    // its check, so it is counted once, after the replay.
    plant_rf_error(13, 0, 32'h0013_0000, 32'd7);
    clear_errors_and_counters();
    csr_write(REG_INJECT, INJECT_RES_GO);
    dispatch(vadd_vv(14, 11, 12));
    dispatch(vadd_vv(15, 13, 12));
    wait_idle();
    expect_csr(REG_CNT_REPLAY, 1, "ecc: corrected read behind a replay, CNT_REPLAY");
    expect_csr(REG_CNT_RF_CE, 1, "ecc: corrected read behind a replay, CNT_RF_CE");
    set_vl(VLMAX);
    splat(13, 32'h1313);

    // scrub reads in slot 2 of a vadd.vv stream
    clear_errors_and_counters();
    plant_rf_error(16, 0, 32'h0016_0000, 32'd5);
    csr_write(REG_SCRUB_PACE, 4);
    csr_write(REG_CTRL, CTRL_SCRUB_EN);
    set_vl(VLMAX);
    for (int i = 0; i < 64; i++) begin
      dispatch(vadd_vv(10, 11, 12));
    end
    wait_dispatched();
    csr_write(REG_CTRL, 0);
    wait_idle();
    expect_csr(REG_CNT_RF_CE, 1, "ecc: word scrubbed under a vadd.vv stream, CNT_RF_CE");
    csr_write(REG_SCRUB_PACE, 32'h40);

    // scrub correction of a register that nothing reads
    clear_errors_and_counters();
    plant_rf_error(25, 1, 32'h00C0_FFEE, 32'd9);
    csr_write(REG_SCRUB_PACE, 4);
    csr_write(REG_CTRL, CTRL_SCRUB_EN);
    csr_read(REG_SCRUB_SWEEPS, count_before);
    do begin
      repeat (200) @(negedge clk);
      csr_read(REG_SCRUB_SWEEPS, sweeps);
    end while (sweeps < count_before + 2 && cycle < watchdog_cycles - 1000);
    expect_csr(REG_CNT_RF_CE, 1, "ecc: scrubbed word, CNT_RF_CE after two sweeps");
    do begin
      repeat (200) @(negedge clk);
      csr_read(REG_SCRUB_SWEEPS, sweeps);
    end while (sweeps < count_before + 3 && cycle < watchdog_cycles - 1000);
    expect_csr(REG_CNT_RF_CE, 1, "ecc: scrubbed word stays corrected");
    csr_read(REG_SCRUB_LAST, value);
    if (value < 1024 || value > 1100) fail($sformatf("ecc: sweep at pace 4 took %0d cycles", value));
    csr_write(REG_SCRUB_PACE, 1);
    csr_read(REG_SCRUB_SWEEPS, count_before);
    do begin
      repeat (200) @(negedge clk);
      csr_read(REG_SCRUB_SWEEPS, sweeps);
    end while (sweeps < count_before + 2 && cycle < watchdog_cycles - 1000);
    csr_read(REG_SCRUB_LAST, value);
    if (value < 1024 || value > 1100) fail($sformatf("ecc: sweep at pace 1 took %0d cycles, pace 4 expected", value));
    expect_csr(REG_IRQ_STATUS, 0, "ecc: scrubbed word, IRQ_STATUS", IRQ_ALL);
    csr_write(REG_CTRL, 0);
    csr_write(REG_SCRUB_PACE, 32'h40);

    // bursts of four events in one cycle, in both clk phases
    for (int phase = 0; phase < 2; phase++) begin
      for (int two = 0; two < 2; two++) begin
        set_vl(4);
        wait_idle();
        for (int lane = 0; lane < NUM_LANES; lane++) begin
          csr_write(REG_INJECT, INJECT_ECC_GO | (lane << 16) | (two ? (INJECT_TWO | (36 << 8) | 6) : 32'd6));
        end
        splat(26, 32'h0F0F_0000 + 2 * phase + two);
        wait_idle();
        clear_errors_and_counters();
        if (two) begin
          for (int lane = 0; lane < NUM_LANES; lane++) model.poisoned[26][lane] = 1'b1;
        end
        while (cfg_edge_next !== 1'(phase)) @(negedge clk);
        dispatch(vadd_vv(27, 26, 2));
        wait_idle();
        if (two) begin
          expect_csr(REG_CNT_RF_UE, 4, $sformatf("ecc: burst of four uncorrectable words, phase %0d", phase));
          expect_csr(REG_IRQ_STATUS, IRQ_RF_UE, "ecc: burst, IRQ_STATUS", IRQ_ALL);
          expect_csr(REG_ERR_LOG0, 32'h8100_0000, "ecc: burst, ERR_LOG0 kind 1", 32'h8F00_0000);
        end else begin
          expect_csr(REG_CNT_RF_CE, 4, $sformatf("ecc: burst of four corrected words, phase %0d", phase));
          expect_csr(REG_IRQ_STATUS, 0, "ecc: burst of corrected words, IRQ_STATUS", IRQ_ALL);
        end
        set_vl(VLMAX);
        splat(26, 32'h77);
      end
    end
    wait_idle();

    // configuration reset in the hard-fault state
    clear_errors_and_counters();
    plant_rf_error(28, 0, 32'h5555_0000, INJECT_TWO | (20 << 8) | 21);
    set_vl(8);
    wait_idle();
    csr_write(REG_ERR_LOG0, 0);
    csr_write(REG_INJECT, INJECT_STUCK | (1 << 16));
    dispatch(vadd_vv(29, 1, 2), 0, 0, 0);
    wait_dispatched();
    for (int waited = 0; waited < 400 && irq !== 1'b1; waited++) @(negedge clk);
    expect_csr(REG_STATUS, 32'h1, "ecc: hard fault, STATUS.HARD_FAULT", 32'h1);
    expect_csr(REG_ERR_LOG0, 32'h8510_0000, "ecc: hard fault, ERR_LOG0 kind 5 lane 1 bank 0", 32'h8F33_0000);
    assert_resets(0, 1);
    repeat (4) @(negedge clk);
    expect_csr(REG_IRQ_STATUS, 0, "ecc: after configuration reset in hard fault, IRQ_STATUS");
    expect_csr(REG_ERR_LOG0, 0, "ecc: after configuration reset, ERR_LOG0");
    expect_csr(REG_INJECT, 0, "ecc: after configuration reset, INJECT");
    expect_csr(REG_STATUS, 32'h1, "ecc: hard fault kept through a configuration reset", 32'h1);
    while (!u_memory.idle()) @(negedge clk);
    csr_write(REG_CTRL, CTRL_RESUME);
    expect_csr(REG_STATUS, 32'h0, "ecc: resumed", 32'h1);
    set_vl(VLMAX);
    splat(29, 32'h2929);
    csr_write(REG_CTRL, 0);
    wait_idle();

    // events raised during a configuration reset arrive count_after it
    model.clear_events();
    fork
      assert_resets(0, 1, 40);
      begin
        repeat (8) @(negedge clk);
        set_vl(1);
        dispatch(vadd_vv(30, 28, 2));
        dispatch(32'hFFFF_FFFF);
      end
    join
    model.poisoned[30][0] = 1'b1;
    repeat (6) @(negedge clk);
    csr_write(REG_CTRL, 0);
    wait_idle();
    expect_csr(REG_CNT_RF_UE, 1, "ecc: event in configuration reset, CNT_RF_UE");
    expect_csr(REG_CNT_ILLEGAL, 1, "ecc: event in configuration reset, CNT_ILLEGAL");
    expect_csr(REG_IRQ_STATUS, IRQ_RF_UE | IRQ_ILLEGAL, "ecc: events in configuration reset, IRQ_STATUS");
    csr_read(REG_ERR_LOG0, log0);
    if (!log0[31] || !(log0[27:24] inside {4'd1, 4'd4})) fail($sformatf("ecc: ERR_LOG0 0x%08x after events in reset", log0));
    check_irq("ecc: events in configuration reset");
    set_vl(VLMAX);
    splat(28, 32'h2828);
    wait_idle();

    // A multiply-add stream that accumulates into one row reads that row again
    // in slot 2 of every frame, so the row's commit waits in each bank's write
    // buffer for the whole stream and the scrubber must steal frames. After a
    // core reset with the scrubber stopped, its first stolen frame reads rows 0
    // to 2. A vadd in the stream puts a second word in the buffers for a while.
    // The corrected word of row 0 in bank 0 finds one entry in use and must be
    // written back, so reading it later counts no second correction.
    core_reset_scrub_stopped();
    set_vl(VLMAX);
    for (int v = 1; v <= 4; v++) splat(v, 32'h0001_0003 * v);
    plant_rf_error(0, 0, 32'h0000_0A00, 32'd3);
    clear_errors_and_counters();
    scrub_in_accumulation(30, 16, 16, "ecc: row 0 of bank 0 in lane 0");
    expect_csr(REG_CNT_RF_CE, 1, "ecc: row 0 scrubbed in a stolen frame, CNT_RF_CE");
    set_vl(VLMAX);
    dispatch(vadd_vv(5, 0, 1));
    wait_idle();
    expect_csr(REG_CNT_RF_CE, 1, "ecc: row 0 written back by the scrubber, CNT_RF_CE after reading it");

    // The same with the stream accumulating into row 0 itself. The injection
    // with delay 0 lands in element 14 (bank 3 of lane 2), where a first try
    // with two bits must be logged. The first vmacc, at
    // vl = 16, commits a new word there, which waits in the buffer until the
    // stolen frame has read the row, and the later ones at vl = 12 leave bank 3
    // alone. The write-back must be dropped, or it would drain after the commit
    // and put the older value back.
    core_reset_scrub_stopped();
    set_vl(VLMAX);
    for (int v = 1; v <= 4; v++) splat(v, 32'h0001_0003 * v);
    plant_in_stream(0, 2, 32'h0000_0B00, INJECT_TWO | (40 << 8) | 3, 0);
    expect_landing(0, 2, 3, 0, "ecc: injection with delay 0 before a waiting commit");
    plant_in_stream(0, 2, 32'h0000_0B00, 32'd3, 0);
    scrub_in_accumulation(0, 16, 12, "ecc: row 0 of bank 3 in lane 2 behind a waiting commit");
    set_vl(16);
    store(0, RESULT_BASE + 32'h6000);
    wait_idle();
    compare_memory("ecc: scrub write-back behind a waiting commit");
    clear_errors_and_counters();

    // A vmacc.vv stream that alternates between two rows keeps one of them
    // waiting in each bank's write buffer. The corrected word of a stolen
    // frame's first row (3k) takes a second entry, so the commit in that
    // frame's slot 3 is placed in entry 2. In the next stolen frame the word
    // of row 3k + 4 lands along with a commit to the row that entry 2 held,
    // which is new to the buffer again. That leaves two entries free, too few
    // for both, so the write-back is dropped and reading the row counts it
    // again. The planted words sit in bank 2 of lane 3, at four such pairs.
    core_reset_scrub_stopped();
    set_vl(VLMAX);
    for (int v = 10; v <= 13; v++) splat(v, 32'h0001_0003 * v);
    foreach (pair_rows[r]) begin
      plant_in_stream(pair_rows[r] / 8, 3, 32'h0000_0C00 + r, 32'(3 + r), 8 * (pair_rows[r] % 8) - 1);
    end
    clear_errors_and_counters();
    csr_write(REG_SCRUB_PACE, 4);
    set_vl(16);
    wait_idle();
    for (int i = 0; i < 60; i++) begin
      dispatch(encode_op(MN_MACC, FORM_VV, 14, 10 + i % 4, 11));
      dispatch(encode_op(MN_MACC, FORM_VV, 15, 10 + i % 4, 12));
    end
    repeat (10) @(negedge clk);
    csr_write(REG_CTRL, CTRL_SCRUB_EN);
    wait_dispatched();
    csr_write(REG_CTRL, 0);
    wait_idle();
    csr_write(REG_SCRUB_PACE, 32'h40);
    expect_csr(REG_CNT_RF_CE, 8, "ecc: pairs of rows scrubbed beside an alternating stream, CNT_RF_CE");
    set_vl(VLMAX);
    for (int v = 0; v < 8; v++) dispatch(vadd_vv(20 + v, v, 10));
    wait_idle();
    expect_csr(REG_CNT_RF_CE, 12, "ecc: write-backs dropped with two entries free, CNT_RF_CE after reading the rows");
    for (int v = 0; v < 8; v++) splat(v, 32'h0700 + v);
    wait_idle();
    clear_errors_and_counters();

    // Every row of bank 2 in lane 3 is scrubbed while one other row waits
    // alone in entry 2 of the write buffer. Each corrected word then finds two
    // entries free, so it must be written back unless the word before it in
    // the same stolen frame holds one of them. Reading the rows back counts
    // nothing more. The three rows that the stream accumulates into are
    // planted again and covered in a second run beside three other rows.
    core_reset_scrub_stopped();
    foreach (wrong[row]) wrong[row] = !(row inside {0, 8, 16});
    plant_bank2_rows(3, wrong);
    clear_errors_and_counters();
    csr_read(REG_SCRUB_SWEEPS, count_before);
    scrub_beside_entry2(0, 1, 2, 364);
    csr_read(REG_SCRUB_SWEEPS, sweeps);
    if (sweeps < count_before + 2) fail($sformatf("ecc: %0d sweeps beside entry 2, at least two expected", sweeps - count_before));
    expect_csr(REG_CNT_RF_CE, corrections_beside_entry2(wrong),
               "ecc: every row of bank 2 scrubbed beside a row in entry 2, CNT_RF_CE");
    set_vl(VLMAX);
    for (int v = 0; v < 32; v++) dispatch(vadd_vv(v, v, v));
    wait_idle();
    expect_csr(REG_CNT_RF_CE, corrections_beside_entry2(wrong),
               "ecc: rows scrubbed beside entry 2 written back, CNT_RF_CE after reading them");

    core_reset_scrub_stopped();
    foreach (wrong[row]) wrong[row] = row inside {0, 8, 16};
    plant_bank2_rows(3, wrong);
    clear_errors_and_counters();
    scrub_beside_entry2(29, 30, 31, 40);
    expect_csr(REG_CNT_RF_CE, corrections_beside_entry2(wrong),
               "ecc: accumulated rows scrubbed beside entry 2, CNT_RF_CE");
    set_vl(16);
    for (int v = 0; v < 3; v++) dispatch(vadd_vv(v, v, v));
    wait_idle();
    expect_csr(REG_CNT_RF_CE, corrections_beside_entry2(wrong),
               "ecc: accumulated rows written back, CNT_RF_CE after reading them");
    clear_errors_and_counters();

    scrub_every_bank();
    dump_and_compare("ecc");
    expect_csr(REG_CNT_RF_CE, 24, "ecc: scrubbed words read back without a correction");
  endtask

  // core reset with the scrubber stopped, so that its row pointer starts again at 0
  task automatic core_reset_scrub_stopped();
    csr_write(REG_CTRL, 0);
    wait_idle();
    assert_resets(1, 0);
    repeat (4) @(negedge clk);
    core_in_reset = 1'b0;
    model.reset_core();
    wait_core_ready();
  endtask

  // One vmacc.vv into vd at first_vl and a vadd.vv, then 40 vmacc.vv into vd at
  // vl, with the scrubber started at pace 4 once the stream runs.
  //
  // The planted word of row 0 must be corrected in a frame stolen from the
  // stream, so CNT_RF_CE is read just before the scrubber starts and again
  // once it is stopped, with the stream still busy. The first read fits in
  // the 30 cycles before the start, which keeps the start where it was.
  task automatic scrub_in_accumulation(int vd, int unsigned first_vl, int unsigned vl, string what);
    logic [31:0] count_before;
    logic [31:0] count;
    logic [31:0] status;
    longint      started;
    csr_write(REG_SCRUB_PACE, 4);
    set_vl(first_vl);
    wait_idle();
    dispatch(encode_op(MN_MACC, FORM_VV, vd, 1, 2));
    dispatch(vadd_vv(29, 3, 4));
    set_vl(vl);
    for (int i = 0; i < 40; i++) dispatch(encode_op(MN_MACC, FORM_VV, vd, 1 + i % 4, 2));
    started = cycle;
    repeat (24) @(negedge clk);
    csr_read(REG_CNT_RF_CE, count_before);
    while (cycle - started < 30) @(negedge clk);
    csr_write(REG_CTRL, CTRL_SCRUB_EN);
    wait_dispatched();
    csr_write(REG_CTRL, 0);
    csr_read(REG_CNT_RF_CE, count);
    csr_read(REG_STATUS, status);
    if (count != count_before + 1 || status[1] !== 1'b1) begin
      fail($sformatf("%s: not scrubbed in a stolen frame (CNT_RF_CE %0d before the scrubber, %0d after it, stream %s)",
                     what, count_before, count, status[1] ? "still busy" : "already done"));
    end
    wait_idle();
    csr_write(REG_SCRUB_PACE, 32'h40);
  endtask

  // Plant a single-bit error in bank 2 of one lane at each marked row. An
  // injection takes the lane's next commit, so each splat ends at the bank 2
  // element of its quad and the injection is timed onto that element, as
  // plant_in_stream does with delay 8 quad - 1. Quads go from 7 down, so a
  // later, shorter splat leaves the rows already planted alone.
  //
  // Every plant starts from an idle unit, so a probe with two bits at the
  // first marked row of each quad, read back through ERR_LOG0, shows where
  // all of that quad's plants land.
  task automatic plant_bank2_rows(int lane, bit marked [256]);
    for (int quad = 7; quad >= 0; quad--) begin
      bit probed;
      probed = 1'b0;
      set_vl(4 * (4 * quad + 2) + lane + 1);
      for (int v = 0; v < 32; v++) begin
        int row;
        row = 8 * v + quad;
        if (!marked[row]) continue;
        if (!probed) begin
          plant_bank2_row(lane, v, quad, INJECT_TWO | (((row + 21) % 42) << 8) | (row % 42));
          expect_landing(v, lane, 2, row, $sformatf("ecc: plant in bank 2, quad %0d", quad));
          probed = 1'b1;
        end
        plant_bank2_row(lane, v, quad, row % 42);
      end
    end
    wait_idle();
  endtask

  task automatic plant_bank2_row(int lane, int v, int quad, logic [31:0] bits);
    wait_idle();
    while (cfg_edge_next !== 1'b1) @(negedge clk);
    splat(v, 32'h5000_0000 + 256 * v + quad);
    wait_dispatched();
    repeat (7 + 4 * quad) @(negedge clk);
    u_csr.random_order = 1'b0;
    csr_write(REG_INJECT, INJECT_ECC_GO | (lane << 16) | bits);
    u_csr.random_order = 1'b1;
  endtask

  // Read vd back after a probe with two bits planted: the uncorrectable word
  // must be logged in the lane, bank and row that the plant aimed at.
  task automatic expect_landing(int vd, int lane, int bank, int row, string what);
    logic [31:0] log0;
    csr_write(REG_ERR_LOG0, 0);
    dispatch(vadd_vv(vd, vd, vd));
    wait_idle();
    csr_read(REG_ERR_LOG0, log0);
    if (log0[31] !== 1'b1 || log0[27:24] !== 4'd1) begin
      fail($sformatf("%s: probe logged nothing uncorrectable (ERR_LOG0 0x%08x), expected lane %0d, bank %0d, row %0d",
                     what, log0, lane, bank, row));
    end else if (log0[21:20] !== 2'(lane) || log0[17:16] !== 2'(bank) || log0[15:8] !== 8'(row)) begin
      fail($sformatf("%s: probe landed in lane %0d, bank %0d, row %0d, expected lane %0d, bank %0d, row %0d",
                     what, log0[21:20], log0[17:16], log0[15:8], lane, bank, row));
    end
    clear_errors_and_counters();
  endtask

  // One vmacc.vv each into vd, other, vd and vd, then length of them into
  // waiting. The commits of vd and other hold entries 0 and 1 of each bank's
  // buffer when the first commit to waiting arrives, so that one takes entry 2.
  // It stays there, because its row is read again in slot 2 of every frame,
  // while the other two drain. The scrubber starts at pace 4 after that and
  // steals one frame in three.
  task automatic scrub_beside_entry2(int vd, int other, int waiting, int unsigned length);
    csr_write(REG_SCRUB_PACE, 4);
    set_vl(16);
    wait_idle();
    dispatch(encode_op(MN_MACC, FORM_VV, vd, vd, vd));
    dispatch(encode_op(MN_MACC, FORM_VV, other, other, other));
    dispatch(encode_op(MN_MACC, FORM_VV, vd, vd, vd));
    dispatch(encode_op(MN_MACC, FORM_VV, vd, vd, vd));
    for (int i = 0; i < length; i++) dispatch(encode_op(MN_MACC, FORM_VV, waiting, waiting, waiting));
    repeat (40) @(negedge clk);
    csr_write(REG_CTRL, CTRL_SCRUB_EN);
    wait_dispatched();
    csr_write(REG_CTRL, 0);
    wait_idle();
    csr_write(REG_SCRUB_PACE, 32'h40);
  endtask

  // Corrections that stolen frames count from row 0 on, beside a row in entry
  // 2, until every wrong row is written back. A frame reads rows p, p + 1 and
  // p + 2. A wrong word of p is taken, and it drains only in the frame's slot
  // 3, so the word of p + 1 is dropped behind it. The word of p + 2 is dropped
  // behind a taken word of p + 1.
  function automatic int unsigned corrections_beside_entry2(bit wrong [256]);
    int unsigned count;
    int unsigned left;
    count = 0;
    left = 0;
    foreach (wrong[row]) left += wrong[row];
    for (int frame = 0; left > 0; frame++) begin
      bit taken [3];
      for (int slot = 0; slot < 3; slot++) begin
        int row;
        row = (3 * frame + slot) % 256;
        taken[slot] = 1'b0;
        if (wrong[row]) begin
          count++;
          if (slot == 0 || !taken[slot - 1]) begin
            taken[slot] = 1'b1;
            wrong[row] = 1'b0;
            left--;
          end
        end
      end
    end
    return count;
  endfunction

  // Arm an injection while a vl = 128 splat of vd runs, so that it lands in
  // the bank that the delay selects rather than in element 0.
  task automatic plant_in_stream(int vd, int lane, logic [31:0] value, logic [31:0] bits, int delay);
    set_vl(VLMAX);
    wait_idle();
    while (cfg_edge_next !== 1'(delay % 2)) @(negedge clk);
    splat(vd, value);
    wait_dispatched();
    repeat (8 + delay / 2) @(negedge clk);
    u_csr.random_order = 1'b0;
    csr_write(REG_INJECT, INJECT_ECC_GO | (lane << 16) | bits);
    u_csr.random_order = 1'b1;
    wait_idle();
  endtask

  // single-bit errors in every bank of every lane, left to the scrubber
  task automatic scrub_every_bank();
    logic [31:0] sweeps_before;
    logic [31:0] sweeps;
    logic [31:0] count;
    csr_write(REG_CTRL, 0);
    csr_write(REG_SCRUB_PACE, 4);
    clear_errors_and_counters();
    // Six delays cover the four banks with a cycle to spare either way.
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int delay = 0; delay < 6; delay++) begin
        logic [31:0] value;
        value = (delay % 2) ? 32'hDFFF_7FFB : 32'hE5A5_FFFF;
        plant_in_stream(8 + 6 * lane + delay, lane, value ^ lane, 32'(29 - 5 * delay + lane), delay);
      end
    end
    expect_csr(REG_CNT_RF_CE, 0, "ecc: planted words not yet read");

    // the first sweep may start part-way, so two are waited for
    csr_write(REG_CTRL, CTRL_SCRUB_EN);
    csr_read(REG_SCRUB_SWEEPS, sweeps_before);
    do begin
      repeat (200) @(negedge clk);
      csr_read(REG_SCRUB_SWEEPS, sweeps);
    end while (sweeps < sweeps_before + 2 && cycle < watchdog_cycles - 3000);
    read_counter(REG_CNT_RF_CE, count);
    if (count != 24) fail($sformatf("ecc: %0d corrections in a sweep over 24 planted words", count));
    do begin
      repeat (200) @(negedge clk);
      csr_read(REG_SCRUB_SWEEPS, sweeps);
    end while (sweeps < sweeps_before + 3 && cycle < watchdog_cycles - 2000);
    expect_csr(REG_CNT_RF_CE, 24, "ecc: every scrubbed word written back");
    expect_csr(REG_CNT_RF_UE, 0, "ecc: scrubbed words, CNT_RF_UE");
    csr_write(REG_CTRL, 0);
    csr_write(REG_SCRUB_PACE, 32'h40);
  endtask

  // one hard fault under work the model does not follow, then RESUME
  task automatic hard_fault_episode(bit store_in_flight);
    logic [31:0] status;
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint fault_seen;
    int unsigned bursts;
    int unsigned waited;

    wait_idle();
    read_counter(REG_CNT_REPLAY, count_before);
    csr_write(REG_ERR_LOG0, 0);
    csr_write(REG_IRQ_STATUS, IRQ_ALL);
    u_memory.check_beats = 1'b0;
    sres_strict = 1'b0;
    if (store_in_flight) begin
      // the store's burst is accepted, then its beats trickle out while lane 3 fails
      u_memory.write_ready_percent = 5;
      bursts = u_memory.write_bursts_taken;
      dispatch(vse32(4), TRAFFIC_BASE + 32'h1000, 0, 0);
      waited = 0;
      while (u_memory.write_bursts_taken == bursts && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (u_memory.write_bursts_taken == bursts) fail("hardfault: the store's burst address was never sent");
      csr_write(REG_INJECT, INJECT_STUCK | (3 << 16));
      dispatch(vadd_vv(9, 1, 2), 0, 0, 0);
    end else begin
      // a load behind the failing vadd, with its read data still owed
      u_memory.read_latency_min = 80;
      u_memory.read_latency_max = 80;
      csr_write(REG_INJECT, INJECT_STUCK | (3 << 16));
      dispatch(vadd_vv(9, 1, 2), 0, 0, 0);
      dispatch(vle32(10), TRAFFIC_BASE, 0, 0);
      dispatch(vadd_vv(11, 9, 3), 0, 0, 0);
    end

    fault_seen = 0;
    for (int count = 0; count < 2000; count++) begin
      @(negedge clk);
      if (irq === 1'b1) begin
        fault_seen = cycle;
        break;
      end
    end
    if (fault_seen == 0) fail("hardfault: irq never rose under a stuck lane");
    u_memory.forbid_addresses = 1'b1;
    u_memory.allow_empty_strobes = 1'b1;
    note($sformatf("hard fault seen with %0d write bursts and %0d read beats owed",
                   u_memory.write_bursts.size(), u_memory.read_queue.size()));

    csr_read(REG_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("hardfault: STATUS 0x%08x without HARD_FAULT", status));
    expect_csr(REG_IRQ_STATUS, IRQ_HARD_FAULT, "hardfault: IRQ_STATUS", IRQ_HARD_FAULT);
    expect_csr(REG_ERR_LOG0, 32'h8530_0000, "hardfault: ERR_LOG0 kind 5 lane 3", 32'h8F30_0000);
    read_counter(REG_CNT_REPLAY, count_after);
    if (count_after - count_before < 3) fail($sformatf("hardfault: %0d replays before the hard fault", count_after - count_before));

    // dispatch held off while the memory port drains
    dispatch(vmv_v_x(12), 32'h1212_0000);
    u_memory.write_ready_percent = 50;
    for (int count = 0; count < 4000 && !u_memory.idle(); count++) @(negedge clk);
    if (!u_memory.idle()) fail("hardfault: memory port never drained");
    repeat (100) @(negedge clk);
    if (dispatch_queue.size() == 0) fail("hardfault: an instruction was accepted in the hard-fault state");
    if (disp_ready !== 1'b0) fail("hardfault: disp_ready high in the hard-fault state");

    // resume
    csr_write(REG_INJECT, 0);
    u_memory.forbid_addresses = 1'b0;
    csr_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_RESUME);
    wait_dispatched();
    repeat (20) @(negedge clk);
    expect_csr(REG_STATUS, 32'h0, "hardfault: STATUS after RESUME", 32'h1);
    u_memory.allow_empty_strobes = 1'b0;
    u_memory.write_ready_percent = 80;
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 10;
    sres_strict = 1'b1;
    while (!u_memory.idle()) @(negedge clk);
    model.read_beats.delete();
    model.write_beats.delete();
    u_memory.check_beats = 1'b1;

    // the discarded work may have left anything in its destinations
    adopt_memory();
    splat(9, 32'h0909);
    splat(10, 32'h1010);
    splat(11, 32'h1111);
    wait_idle();
  endtask

  // A stuck lane and a single upset in another lane fail the same element of
  // their lanes together. The one rewind counts for both, whichever lane is
  // lower. The stuck lane's element then fails twice more, and its third
  // failure in a row is the hard fault.
  task automatic tie_fault_episode(int stuck_lane, int upset_lane, int unsigned length);
    logic [31:0] count;
    wait_idle();
    set_vl(length);
    wait_idle();
    clear_errors_and_counters();
    u_csr.random_order = 1'b0;
    csr_write(REG_INJECT, INJECT_RES_GO | (upset_lane << 16));
    csr_write(REG_INJECT, INJECT_STUCK | (stuck_lane << 16));
    u_csr.random_order = 1'b1;
    dispatch(vadd_vv(9, 1, 2), 0, 0, 0);
    wait_dispatched();
    for (int waited = 0; waited < 2000 && irq !== 1'b1; waited++) @(negedge clk);
    expect_csr(REG_STATUS, 32'h1, $sformatf("hardfault: lanes %0d and %0d failing together, STATUS", stuck_lane, upset_lane), 32'h1);
    expect_csr(REG_ERR_LOG0, 32'h8500_0000 | (stuck_lane << 20), $sformatf("hardfault: lanes %0d and %0d failing together, ERR_LOG0 kind 5, bank 0", stuck_lane, upset_lane), 32'h8F33_0000);
    read_counter(REG_CNT_REPLAY, count);
    if (count != 4) begin
      fail($sformatf("hardfault: lanes %0d and %0d failing together counted %0d replays, expected 2 and then 2 more in lane %0d",
                     stuck_lane, upset_lane, count, stuck_lane));
    end
    csr_write(REG_INJECT, 0);
    // The lanes are still being brought to a common point after the port is
    // idle, and a RESUME written meanwhile is lost, so we wait for BUSY to clear.
    while (!u_memory.idle()) @(negedge clk);
    begin
      logic [31:0] status;
      int unsigned polls;
      polls = 0;
      do begin
        csr_read(REG_STATUS, status);
        polls++;
      end while (status[1] !== 1'b0 && polls < 50);
      if (status[1] !== 1'b0) fail($sformatf("hardfault: STATUS 0x%08x still busy in the hard-fault state", status));
    end
    csr_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_RESUME);
    expect_csr(REG_STATUS, 32'h0, "hardfault: STATUS after RESUME", 32'h1);
    set_vl(VLMAX);
    splat(9, 32'h0909);
    wait_idle();
    clear_errors_and_counters();
  endtask

  // Wait for the lanes to come to a common point after a hard fault, then
  // resume and clean up.
  task automatic resume_after_fault();
    logic [31:0] status;
    int unsigned polls;
    csr_write(REG_INJECT, 0);
    while (!u_memory.idle()) @(negedge clk);
    polls = 0;
    do begin
      csr_read(REG_STATUS, status);
      polls++;
    end while (status[1] !== 1'b0 && polls < 50);
    csr_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_RESUME);
    expect_csr(REG_STATUS, 32'h0, "hardfault: STATUS after RESUME", 32'h1);
    set_vl(VLMAX);
    splat(9, 32'h0909);
    splat(10, 32'h1010);
    wait_idle();
    clear_errors_and_counters();
  endtask

  // An upset in one lane fails the first element of a one-frame vadd, and
  // another lane is made stuck a few cycles later. It then ties with the
  // upset in bank 0, or fails a later bank while the rewind frame is already
  // on its way. That frame carries the element, so the report takes no rewind
  // of its own and the hard fault comes on the fourth failure, the third
  // rewind. A lane made stuck after its last element does not fail.
  task automatic stuck_behind_upset(int stuck_lane, int upset_lane, int delay,
                                    output bit faulted, output logic [1:0] bank, output logic [31:0] count);
    logic [31:0] log0;
    int unsigned accepted;
    set_vl(16);
    wait_idle();
    clear_errors_and_counters();
    u_csr.random_order = 1'b0;
    csr_write(REG_INJECT, INJECT_RES_GO | (upset_lane << 16));
    u_csr.random_order = 1'b1;
    while (cfg_edge_next !== 1'(delay % 2)) @(negedge clk);
    accepted = dispatch_count;
    dispatch(vadd_vv(9, 1, 2), 0, 0, 0);
    while (dispatch_count == accepted) @(negedge clk);
    repeat (delay) @(negedge clk);
    u_csr.random_order = 1'b0;
    csr_write(REG_INJECT, INJECT_STUCK | (stuck_lane << 16));
    u_csr.random_order = 1'b1;
    for (int waited = 0; waited < 600 && irq !== 1'b1; waited++) @(negedge clk);
    faulted = irq === 1'b1;
    csr_read(REG_ERR_LOG0, log0);
    read_counter(REG_CNT_REPLAY, count);
    bank = log0[17:16];
    if (faulted && (log0 & 32'h8F30_0000) !== (32'h8500_0000 | (stuck_lane << 20))) begin
      fail($sformatf("hardfault: lane %0d stuck at delay %0d behind an upset in lane %0d logged ERR_LOG0 0x%08x",
                     stuck_lane, delay, upset_lane, log0));
    end
    if (!faulted && count != 1) begin
      fail($sformatf("hardfault: lane %0d stuck at delay %0d behind an upset in lane %0d counted %0d replays and no hard fault",
                     stuck_lane, delay, upset_lane, count));
    end
    resume_after_fault();
  endtask

  // The upset fails a vmv.s.x, which has only element 0 in lane 0, and the
  // stuck lane the first element of the vadd behind it. The stuck lane's first
  // report is of a frame sent before the rewind and takes no rewind, so again
  // the hard fault comes on its fourth failure. Its first rewind comes in the
  // cycle that the vmv.s.x frame retires.
  task automatic stuck_next_frame(int stuck_lane);
    logic [31:0] count;
    set_vl(VLMAX);
    wait_idle();
    clear_errors_and_counters();
    u_csr.random_order = 1'b0;
    csr_write(REG_INJECT, INJECT_RES_GO);
    csr_write(REG_INJECT, INJECT_STUCK | (stuck_lane << 16));
    u_csr.random_order = 1'b1;
    dispatch(vmv_s_x(10), 32'h1010, 0, 0);
    dispatch(vadd_vv(9, 1, 2), 0, 0, 0);
    wait_dispatched();
    for (int waited = 0; waited < 2000 && irq !== 1'b1; waited++) @(negedge clk);
    expect_csr(REG_ERR_LOG0, 32'h8500_0000 | (stuck_lane << 20),
               $sformatf("hardfault: lane %0d stuck behind an upset vmv.s.x, ERR_LOG0 kind 5, bank 0", stuck_lane), 32'h8F33_0000);
    read_counter(REG_CNT_REPLAY, count);
    if (count != 5) begin
      fail($sformatf("hardfault: lane %0d stuck behind an upset vmv.s.x counted %0d replays, expected 1 and then 4 in lane %0d",
                     stuck_lane, count, stuck_lane));
    end
    resume_after_fault();
  endtask

  // A lane stuck from the middle of a vadd fails whichever of its elements
  // reaches EX1 first. The stream's elements enter EX1 one a cycle, so one
  // more cycle of delay moves the failure to the next bank. The element must
  // fail three times in a row whatever its bank.
  task automatic stuck_in_stream(int lane, int delay, output logic [1:0] bank);
    logic [31:0] log0;
    logic [31:0] count;
    logic [31:0] status;
    int unsigned accepted;
    int unsigned polls;
    set_vl(VLMAX);
    wait_idle();
    clear_errors_and_counters();
    while (cfg_edge_next !== 1'(delay % 2)) @(negedge clk);
    accepted = dispatch_count;
    dispatch(vadd_vv(9, 1, 2), 0, 0, 0);
    while (dispatch_count == accepted) @(negedge clk);
    repeat (6 + delay) @(negedge clk);
    u_csr.random_order = 1'b0;
    csr_write(REG_INJECT, INJECT_STUCK | (lane << 16));
    u_csr.random_order = 1'b1;
    for (int waited = 0; waited < 600 && irq !== 1'b1; waited++) @(negedge clk);
    csr_read(REG_ERR_LOG0, log0);
    bank = log0[17:16];
    if (irq !== 1'b1 || (log0 & 32'h8F30_0000) !== (32'h8500_0000 | (lane << 20))) begin
      fail($sformatf("hardfault: lane %0d stuck at delay %0d left irq %b and ERR_LOG0 0x%08x, hard fault in lane %0d expected",
                     lane, delay, irq, log0, lane));
    end
    read_counter(REG_CNT_REPLAY, count);
    if (count != 3) fail($sformatf("hardfault: lane %0d stuck at delay %0d counted %0d replays, expected 3", lane, delay, count));
    csr_write(REG_INJECT, 0);
    while (!u_memory.idle()) @(negedge clk);
    polls = 0;
    do begin
      csr_read(REG_STATUS, status);
      polls++;
    end while (status[1] !== 1'b0 && polls < 50);
    csr_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_RESUME);
    expect_csr(REG_STATUS, 32'h0, "hardfault: STATUS after RESUME", 32'h1);
    splat(9, 32'h0909);
    wait_idle();
    clear_errors_and_counters();
  endtask

  // Three stores at vl = 128 from 0x800000, unit-stride or with stride 16, and a
  // random lane stuck 0 to 500 cycles into them. Lanes go on committing store
  // elements of the discarded frames until the drain frames retire, after the
  // memory port has drained. If the stores are done before the injection, a
  // fourth store meets the stuck lane. RESUME follows once BUSY reads 0, and a
  // checked store after it must land.
  task automatic stores_into_fault(bit strided);
    logic [31:0] status;
    int unsigned lane;
    int unsigned delay;
    int unsigned polls;
    logic [31:0] base;

    set_vl(VLMAX);
    wait_idle();
    clear_errors_and_counters();
    u_memory.check_beats = 1'b0;
    sres_strict = 1'b0;
    lane = $urandom_range(3, 0);
    delay = $urandom_range(500, 0);
    base = 32'h0080_0000;
    for (int i = 0; i < 3; i++) begin
      if (strided) dispatch(vsse32(4 + i), base + 32'h2000 * i, 16, 0);
      else dispatch(vse32(4 + i), base + 32'h2000 * i, 0, 0);
    end
    repeat (delay) @(negedge clk);
    csr_write(REG_INJECT, INJECT_STUCK | (lane << 16));
    for (int waited = 0; waited < 600 && irq !== 1'b1; waited++) @(negedge clk);
    if (irq !== 1'b1) begin
      dispatch(vse32(7), base + 32'h6000, 0, 0);
      for (int waited = 0; waited < 600 && irq !== 1'b1; waited++) @(negedge clk);
    end
    if (irq !== 1'b1) fail($sformatf("hardfault: lane %0d stuck %0d cycles into three stores raised no hard fault", lane, delay));
    u_memory.forbid_addresses = 1'b1;
    u_memory.allow_empty_strobes = 1'b1;
    expect_csr(REG_ERR_LOG0, 32'h8500_0000 | (lane << 20),
               $sformatf("hardfault: lane %0d stuck %0d cycles into stores, ERR_LOG0 kind 5", lane, delay), 32'h8F30_0000);

    csr_write(REG_INJECT, 0);
    while (!u_memory.idle()) @(negedge clk);
    polls = 0;
    do begin
      csr_read(REG_STATUS, status);
      polls++;
    end while (status[1] !== 1'b0 && polls < 50);
    if (status[1] !== 1'b0) fail($sformatf("hardfault: STATUS 0x%08x still busy after stores into a stuck lane", status));
    u_memory.forbid_addresses = 1'b0;
    csr_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_RESUME);
    expect_csr(REG_STATUS, 32'h0, "hardfault: STATUS after RESUME from stores into a stuck lane", 32'h1);
    u_memory.allow_empty_strobes = 1'b0;
    sres_strict = 1'b1;
    model.read_beats.delete();
    model.write_beats.delete();
    u_memory.check_beats = 1'b1;

    // the discarded stores may have written part of their data
    adopt_memory();
    splat(12, 32'h00C0_FFEE + delay);
    if (strided) dispatch(vsse32(12), base + 32'h8000, 16);
    else store(12, base + 32'h8000);
    wait_idle();
    compare_memory($sformatf("hardfault: store after RESUME from lane %0d stuck %0d cycles into stores", lane, delay));
    clear_errors_and_counters();
  endtask

  task automatic test_hardfault();
    seed_registers(0, 12);
    hard_fault_episode(1);
    hard_fault_episode(0);
    tie_fault_episode(1, 2, VLMAX);
    tie_fault_episode(0, 3, 6);
    // The vadd's first frame can wait up to three cycles behind a scrub frame,
    // which moves the bank that a given delay hits, so a fixed set of delays
    // can miss a bank. We aim each injection at the next bank that has not
    // failed yet, counted from the one that the last injection hit.
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bit [3:0] banks;
      int       delay;
      int       injections;
      banks = '0;
      delay = 0;
      injections = 0;
      while (banks != 4'b1111 && injections < STUCK_INJECTIONS) begin
        logic [1:0] bank;
        logic [1:0] target;
        logic [1:0] step;
        stuck_in_stream(lane, delay, bank);
        injections++;
        banks[bank] = 1'b1;
        target = bank + 2'd1;
        while (banks[target] && banks != 4'b1111) target++;
        step = target - bank;
        delay += int'(step);
        if (delay >= 8) delay -= 4;
      end
      note($sformatf("hardfault: lane %0d stuck from mid-stream, failing banks %b after %0d injections",
                     lane, banks, injections));
      if (banks != 4'b1111) begin
        fail($sformatf("hardfault: lane %0d stuck from mid-stream failed banks %b only, in %0d injections",
                       lane, banks, injections));
      end
    end

    tie_fault_episode(2, 1, VLMAX);
    tie_fault_episode(3, 0, 6);

    for (int lane = 1; lane < NUM_LANES; lane++) stuck_next_frame(lane);

    // The sweep must give both a tie and a stuck element behind the upset.
    begin
      int unsigned ties;
      int unsigned behind;
      ties = 0;
      behind = 0;
      for (int delay = 0; delay < 8; delay++) begin
        bit faulted;
        logic [1:0] bank;
        logic [31:0] count;
        stuck_behind_upset(2, 1, delay, faulted, bank, count);
        if (faulted) begin
          if (bank == 2'd0) ties++;
          else behind++;
          if (count != (bank == 2'd0 ? 4 : 5)) begin
            fail($sformatf("hardfault: lane 2 stuck at delay %0d behind an upset in lane 1 failed bank %0d and counted %0d replays, expected %0d",
                           delay, bank, count, bank == 2'd0 ? 4 : 5));
          end
        end
      end
      note($sformatf("hardfault: lane 2 stuck behind an upset in lane 1, %0d ties and %0d later banks", ties, behind));
      if (ties == 0 || behind == 0) fail("hardfault: lane 2 stuck behind an upset missed a tie or a later bank");
    end

    for (int round = 0; round < 10; round++) stores_into_fault(round % 2 == 1);

    for (int i = 0; i < 60; i++) random_instruction(RANDOM_BASE, 8192, 0);
    wait_idle();
    expect_csr(REG_STATUS, 32'h0, "hardfault: normal operation after RESUME", 32'h1);
    dump_and_compare("hardfault");
  endtask

  // background traffic for the reset tests, based in TRAFFIC_BASE
  bit traffic_stop;

  task automatic traffic(int unsigned count);
    for (int i = 0; i < int'(count) && !traffic_stop; i++) begin
      while (dispatch_queue.size() > 4 && !traffic_stop) @(negedge clk);
      if (!traffic_stop) random_instruction(TRAFFIC_BASE, 16384, 0);
    end
  endtask

  // core reset of minimum length while traffic runs
  task automatic core_reset_in_traffic(bit config_too);
    logic [31:0] status;
    longint released;
    longint ready_at;
    traffic_stop = 1'b0;
    fork
      traffic(400);
      begin
        repeat (150) @(negedge clk);
        traffic_stop = 1'b1;
        assert_resets(1, config_too);
      end
    join
    // access on each port in the first cycle count_after release
    released = cycle;
    drop_dispatch();
    model.reset_core();
    if (config_too) model.clear_events();
    u_memory.check_beats = 1'b1;
    core_in_reset = 1'b0;
    ready_at = 0;
    set_vl(VLMAX);
    fork
      begin
        csr_read(REG_STATUS, status);
        if (status[16] !== 1'b1 || status[15:8] !== 0) fail($sformatf("resets: STATUS 0x%08x, VILL and VL 0 expected", status));
        repeat (16) @(negedge clk);
        csr_read(REG_STATUS, status);
        if (status[2] !== 1'b1) fail($sformatf("resets: STATUS 0x%08x during the initialization, INIT expected", status));
        expect_csr(REG_PERF_COMMITS, 0, "resets: PERF_COMMITS during the initialization");
      end
      begin
        while (!dispatch_fired) @(negedge clk);
        ready_at = cycle;
      end
    join
    if (ready_at - released < INIT_CYCLES - 4) begin
      fail($sformatf("resets: dispatch accepted %0d cycles after a core reset, before the initialization", ready_at - released));
    end
    wait_idle();
    expect_csr(REG_STATUS, 32'h0000_8000, "resets: STATUS after initialization", 32'h0001_FF07);
    adopt_memory();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] cycle_before;
    logic [31:0] count;
    logic [31:0] status;
    logic [31:0] log0;

    seed_registers(0, 31);
    wait_idle();
    u_memory.read_latency_max = 20;
    u_memory.write_ready_percent = 70;

    // configuration that a core reset must keep
    csr_write(REG_IRQ_ENABLE, 32'h5);
    csr_write(REG_SCRUB_PACE, 32'h100);
    dispatch(32'h0000_0000);
    dispatch(32'hFFFF_FFFF);
    wait_idle();

    // core reset alone in mid-traffic
    core_reset_in_traffic(0);
    expect_csr(REG_IRQ_ENABLE, 32'h5, "resets: IRQ_ENABLE kept through a core reset");
    expect_csr(REG_SCRUB_PACE, 32'h100, "resets: SCRUB_PACE kept through a core reset");
    expect_csr(REG_CNT_ILLEGAL, 2, "resets: CNT_ILLEGAL kept through a core reset");
    expect_csr(REG_IRQ_STATUS, IRQ_ILLEGAL, "resets: IRQ_STATUS kept through a core reset", IRQ_ILLEGAL);
    expect_csr(REG_ERR_LOG0, 32'h8400_0000, "resets: ERR_LOG0 kept through a core reset", 32'h8F00_0000);
    expect_csr(REG_SCRUB_SWEEPS, 0, "resets: SCRUB_SWEEPS reset by a core reset");
    csr_read(REG_CYCLE, value);
    if (value > 2000) fail($sformatf("resets: CYCLE %0d after a core reset", value));
    dump_and_compare("resets: register file zero after a core reset");
    model.clear_events();

    // configuration reset alone in mid-traffic, with an event inside it
    seed_registers(0, 31);
    csr_read(REG_CYCLE, cycle_before);
    traffic_stop = 1'b0;
    fork
      traffic(120);
      begin
        repeat (100) @(negedge clk);
        fork
          assert_resets(0, 1);
          begin
            repeat (6) @(negedge clk);
            dispatch(32'h0000_0000);
            expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "resets: IRQ_ENABLE read across the end of a configuration reset");
          end
        join
      end
    join
    traffic_stop = 1'b1;
    wait_idle();
    expect_csr(REG_CTRL, 32'h1, "resets: CTRL after a configuration reset");
    expect_csr(REG_SCRUB_PACE, 32'h40, "resets: SCRUB_PACE after a configuration reset");
    expect_csr(REG_CNT_ILLEGAL, 1, "resets: illegal instruction inside a configuration reset counted after it");
    expect_csr(REG_IRQ_STATUS, IRQ_ILLEGAL, "resets: IRQ_STATUS after a configuration reset");
    expect_csr(REG_ERR_LOG0, 32'h8400_0000, "resets: ERR_LOG0 after a configuration reset", 32'h8F00_0000);
    expect_csr(REG_ERR_LOG1, 32'h0000_0000, "resets: ERR_LOG1 holds the word of the illegal instruction");
    csr_read(REG_CYCLE, value);
    if (value <= cycle_before) fail("resets: CYCLE restarted by a configuration reset");
    dump_and_compare("resets: configuration reset in traffic");
    clear_errors_and_counters();

    // both resets together at minimum length
    csr_write(REG_IRQ_ENABLE, 32'h3);
    core_reset_in_traffic(1);
    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "resets: IRQ_ENABLE after both resets");
    expect_csr(REG_CTRL, 32'h1, "resets: CTRL after both resets");
    expect_csr(REG_CNT_ILLEGAL, 0, "resets: CNT_ILLEGAL after both resets");
    expect_csr(REG_ERR_LOG0, 0, "resets: ERR_LOG0 after both resets");
    dump_and_compare("resets: both resets");

    // a reset in each cycle of a configuration write that controls the core
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 6; offset++) begin
        fork
          csr_write(REG_CTRL, 0);
          begin
            repeat (offset) @(negedge clk);
            u_csr.abort = (which != 0);
            assert_resets(which != 1, which != 0);
            u_csr.abort = 1'b0;
          end
        join
        if (which != 1) begin
          drop_dispatch();
          model.reset_core();
          core_in_reset = 1'b0;
        end
        if (which != 0) model.clear_events();
        repeat (4) @(negedge clk);
        csr_read(REG_CTRL, value);
        if (which == 0 && value !== 0) fail($sformatf("resets: CTRL 0x%08x after a core reset during its write", value));
        if (which != 0 && value !== 1) fail($sformatf("resets: CTRL 0x%08x after a configuration reset during its write", value));
        wait_core_ready();
        set_vl(3 + offset);
        wait_idle();
      end
    end

    // a reset in each cycle of an event hand-off
    for (int which = 0; which < 3; which++) begin
      for (int offset = 0; offset < 8; offset++) begin
        clear_errors_and_counters();
        wait_core_ready();
        dispatch(32'h0000_0000);
        wait_dispatched();
        repeat (offset) @(negedge clk);
        assert_resets(which != 1, which != 0);
        if (which != 1) begin
          drop_dispatch();
          model.reset_core();
          core_in_reset = 1'b0;
        end
        repeat (8) @(negedge clk);
        csr_read(REG_CNT_ILLEGAL, count);
        csr_read(REG_IRQ_STATUS, status);
        csr_read(REG_ERR_LOG0, log0);
        if (count > 1) fail($sformatf("resets: one illegal instruction counted %0d times", count));
        if ((count == 1) !== (status[2] === 1'b1) || (count == 1) !== (log0[31] === 1'b1)) begin
          fail($sformatf("resets: reset %0d at offset %0d left CNT_ILLEGAL %0d, IRQ_STATUS 0x%x, ERR_LOG0 0x%08x",
                         which, offset, count, status, log0));
        end
        model.clear_events();
      end
    end

    wait_core_ready();
    clear_errors_and_counters();
    seed_registers(0, 3);
    for (int i = 0; i < 40; i++) random_instruction(TRAFFIC_BASE, 16384, 0);
    wait_idle();
    check_event_counters("resets: final");
    dump_and_compare("resets");
  endtask

  // byte strobes, unmapped addresses, write-one bits and a read meeting a write
  task automatic check_config_port();
    logic [31:0] value;
    csr_write(REG_SCRUB_PACE, 32'h0000_1234, 4'b0001);
    expect_csr(REG_SCRUB_PACE, 32'h0000_0034, "config port: SCRUB_PACE after a low-byte write");
    csr_write(REG_SCRUB_PACE, 32'h0000_AB00, 4'b0010);
    expect_csr(REG_SCRUB_PACE, 32'h0000_AB34, "config port: SCRUB_PACE after a second-byte write");
    csr_write(12'h0FC, 32'hFFFF_FFFF);
    expect_csr(12'h0FC, 32'h0, "config port: unmapped address");
    expect_csr(REG_IRQ_ENABLE + 12'h3, IRQ_ALL, "config port: address bits 1:0 ignored");
    csr_write(REG_INJECT, 32'h0002_4905);
    expect_csr(REG_INJECT, 32'h0002_4905, "config port: INJECT fields read back");
    csr_write(REG_INJECT, 0);
    csr_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_PERF_CLEAR);
    expect_csr(REG_CTRL, CTRL_SCRUB_EN, "config port: CTRL write-one bits read as zero");

    // STATUS follows vl and vtype
    set_vl(77);
    wait_idle();
    expect_csr(REG_STATUS, 32'h0000_4D00, "config port: STATUS with vl 77", 32'h0001_FF07);
    dispatch(vsetvli(1, 5, 11'h018), 9);
    wait_idle();
    expect_csr(REG_STATUS, 32'h0001_0000, "config port: STATUS with vill", 32'h0001_FF07);
    set_vl(VLMAX);

    // BUSY while a store waits on a slow memory
    u_memory.write_ready_percent = 5;
    store(1, 32'h0003_8000);
    repeat (20) @(negedge clk);
    expect_csr(REG_STATUS, 32'h2, "config port: STATUS.BUSY with a store outstanding", 32'h2);
    wait_idle();
    u_memory.write_ready_percent = 100;

    // CYCLE counts clk cycles
    begin
      logic [31:0] first_cycle;
      longint bench_first;
      csr_read(REG_CYCLE, first_cycle);
      bench_first = cycle;
      repeat (100) @(negedge clk);
      csr_read(REG_CYCLE, value);
      if (value - first_cycle < 95 || value - first_cycle > 125) begin
        fail($sformatf("config port: CYCLE advanced %0d in %0d clk cycles", value - first_cycle, cycle - bench_first));
      end
    end

    // enable masks the interrupt line
    dispatch(32'h0000_0000);
    wait_idle();
    check_irq("config port: illegal instruction");
    csr_write(REG_IRQ_ENABLE, IRQ_ALL & ~IRQ_ILLEGAL);
    check_irq("config port: ILLEGAL masked");
    if (irq !== 1'b0) fail("config port: irq high with its only status bit masked");
    csr_write(REG_IRQ_ENABLE, IRQ_ALL);
    check_irq("config port: ILLEGAL unmasked");
    if (irq !== 1'b1) fail("config port: irq low with ILLEGAL set and enabled");
    csr_write(REG_IRQ_STATUS, IRQ_ALL, 4'b0000);
    expect_csr(REG_IRQ_STATUS, IRQ_ILLEGAL, "config port: W1C without byte enables", IRQ_ILLEGAL);
    csr_write(REG_IRQ_STATUS, IRQ_ALL, 4'b0001);
    expect_csr(REG_IRQ_STATUS, 0, "config port: W1C with its byte enabled", IRQ_ILLEGAL);
    csr_write(REG_CNT_ILLEGAL, 0);
    model.clear_events();

    // PERF_FIRST keeps the first commit end_cycle PERF_CLEAR, PERF_LAST follows the last
    begin
      logic [31:0] start_cycle;
      logic [31:0] middle_cycle;
      logic [31:0] end_cycle;
      logic [31:0] first;
      logic [31:0] last;
      logic [31:0] commits;
      set_vl(VLMAX);
      wait_idle();
      csr_write(REG_CTRL, CTRL_SCRUB_EN | CTRL_PERF_CLEAR);
      csr_read(REG_CYCLE, start_cycle);
      splat(20, 32'h2020_2020);
      wait_idle();
      csr_read(REG_CYCLE, middle_cycle);
      repeat (40) @(negedge clk);
      splat(21, 32'h2121_2121);
      wait_idle();
      csr_read(REG_CYCLE, end_cycle);
      csr_read(REG_PERF_FIRST, first);
      csr_read(REG_PERF_LAST, last);
      csr_read(REG_PERF_COMMITS, commits);
      if (first <= start_cycle || first >= middle_cycle) begin
        fail($sformatf("config port: PERF_FIRST %0d outside the first splat's window %0d to %0d", first, start_cycle, middle_cycle));
      end
      if (last <= middle_cycle || last >= end_cycle) begin
        fail($sformatf("config port: PERF_LAST %0d outside the second splat's window %0d to %0d", last, middle_cycle, end_cycle));
      end
      if (commits != 256) fail($sformatf("config port: PERF_COMMITS %0d end_cycle two splats of 128", commits));
    end

    // a read and a write offered in the same cycle
    u_csr.random_order = 1'b0;
    fork
      csr_write(REG_SCRUB_PACE, 32'h0000_0040);
      csr_read(REG_SCRUB_PACE, value);
    join
    u_csr.random_order = 1'b1;
    if (u_csr.read_taken_cycle <= u_csr.write_taken_cycle) begin
      if (value !== 32'h0000_AB34) fail($sformatf("config port: read taken with a write returned 0x%08x, not the old value", value));
    end else if (value !== 32'h0000_0040) begin
      fail($sformatf("config port: read after a write returned 0x%08x", value));
    end
    expect_csr(REG_SCRUB_PACE, 32'h0000_0040, "config port: SCRUB_PACE restored");
  endtask

  task automatic test_order();
    logic [31:0] base;
    check_config_port();
    seed_registers(0, 15);
    u_memory.write_latency_min = 20;
    u_memory.write_latency_max = 40;
    u_memory.read_latency_max = 10;
    sres_ready_percent = 30;

    // rotated beats, short last beats and strobes (review row 3)
    set_vl(VLMAX);
    load(16, 32'h0003_1004);
    store(16, 32'h0003_2008);
    set_vl(5);
    store(1, 32'h0003_3004);
    store(2, 32'h0003_3030);
    load(17, 32'h0003_300C);

    // stores in program order to overlapping addresses (review row 6)
    set_vl(9);
    base = 32'h0003_4000;
    store(3, base);
    dispatch(vsse32(4), base + 8, 32'd4);
    dispatch(vsse32(5), base + 4, 32'd0);
    store(6, base + 12);
    dispatch(vsse32(7), base + 32, 32'hFFFF_FFFC);

    // loads behind older stores to the same place
    store(8, base + 32'h100);
    load(18, base + 32'h100);
    dispatch(vlse32(19), base, 32'd8);

    // more short vectors than the queue has entries (review row 9)
    for (int i = 0; i < 48; i++) begin
      set_vl(i % 16);
      case (i % 6)
        0: dispatch(vadd_vv(20 + i % 4, 1 + i % 8, 2 + i % 8));
        1: load(24 + i % 4, 32'h0003_5000 + 64 * i);
        2: store(1 + i % 8, 32'h0003_6000 + 64 * i);
        3: dispatch(vmv_x_s(5, 1 + i % 8));
        4: dispatch(vlse32(28), 32'h0003_7000 + 4 * i, 32'd12);
        default: dispatch(encode_op(MN_MACC, FORM_VX, 29, 3, 7), i);
      endcase
    end

    // vmv.x.s at vl = 0 and scalar results in dispatch order
    set_vl(0);
    dispatch(vmv_x_s(5, 16));
    dispatch(vmv_s_x(17), 32'h1717);
    dispatch(vmv_x_s(5, 17));
    for (int i = 0; i < 20; i++) begin
      if (i % 2) dispatch(vmv_x_s(6, i));
      else dispatch(vsetvl(7, 5, 8), i * 7, 32'h10 | (32'(i % 4) << 6));
    end
    wait_dispatched();

    // scalar results piling up behind a held sres_ready
    sres_ready_percent = 0;
    set_vl(VLMAX);
    for (int i = 0; i < 6; i++) begin
      if (i % 3 == 2) dispatch(vsetvli(7, 5), 3 + i);
      else dispatch(vmv_x_s(6, 1 + i));
    end
    repeat (100) @(negedge clk);
    sres_ready_percent = 100;
    wait_idle();

    // A vmv.x.s gets its element while one to three finished vsetvli results
    // wait ahead of it, from each starting slot of the result FIFO.
    for (int start = 0; start < 4; start++) begin
      for (int ahead = 1; ahead <= 3; ahead++) begin
        for (int s = 0; s < start; s++) dispatch(vsetvli(7, 5), 20 + s);
        wait_idle();
        sres_ready_percent = 0;
        dispatch(vsetvli(7, 5), 40 + 4 * start + ahead);
        for (int a = 0; a < ahead; a++) dispatch(vsetvli(7, 5), 60 + a);
        dispatch(vmv_x_s(6, 1 + 4 * start + ahead));
        repeat (60) @(negedge clk);
        sres_ready_percent = 100;
        wait_idle();
      end
    end

    // moves with their unused register field set are illegal, and with it zero legal
    set_vl(VLMAX);
    dispatch({6'b010000, 1'b1, 5'd3, 5'd4, FUNCT3_MVV, 5'd6, OPCODE_VECTOR});
    dispatch({6'b010000, 1'b1, 5'd0, 5'd4, FUNCT3_MVV, 5'd6, OPCODE_VECTOR});
    dispatch({6'b010000, 1'b1, 5'd5, 5'd10, FUNCT3_MVX, 5'd18, OPCODE_VECTOR}, 32'h1818);
    dispatch({6'b010000, 1'b1, 5'd5, 5'd0, FUNCT3_MVX, 5'd18, OPCODE_VECTOR}, 32'h0);
    dispatch(vmv_s_x(19, 0), 32'h0);

    // funct6 codes that the multiply group does not define, with zero register fields
    dispatch({6'b000000, 1'b1, 5'd0, 5'd0, FUNCT3_MVV, 5'd20, OPCODE_VECTOR});
    dispatch({6'b000001, 1'b1, 5'd0, 5'd0, FUNCT3_MVX, 5'd20, OPCODE_VECTOR}, 32'h2020);
    dispatch({6'b010111, 1'b1, 5'd3, 5'd0, FUNCT3_MVV, 5'd20, OPCODE_VECTOR});
    dispatch({6'b001010, 1'b1, 5'd0, 5'd4, FUNCT3_MVX, 5'd20, OPCODE_VECTOR}, 32'h2020);
    dispatch(vmv_x_s(6, 0));
    dispatch(vmv_x_s(6, 19));
    wait_idle();
    sres_ready_percent = 30;
    check_event_counters("order");
    dump_and_compare("order");
  endtask

  // operand upsets that a result residue alone would miss
  task automatic test_operand();
    logic [31:0] count_before;
    logic [31:0] count_after;
    set_vl(VLMAX);
    splat(1, 32'h0010_0005);
    splat(2, 32'd9);
    splat(3, 32'd1);
    splat(4, 32'h3);
    splat(5, 32'd5);
    splat(6, 32'h100);
    splat(7, 32'd4);
    wait_idle();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int item = 0; item < 4; item++) begin
        logic [31:0] instr;
        int bit_index;
        case (item)
          0: begin instr = encode_op(MN_MAX, FORM_VV, 10, 1, 2); bit_index = 20; end
          1: begin instr = encode_op(MN_AND, FORM_VV, 11, 3, 3); bit_index = 0; end
          2: begin instr = encode_op(MN_SLL, FORM_VV, 12, 4, 5); bit_index = 1; end
          default: begin instr = encode_op(MN_SRL, FORM_VV, 13, 6, 7); bit_index = 8; end
        endcase
        read_counter(REG_CNT_REPLAY, count_before);
        csr_write(REG_INJECT, INJECT_OPD_GO | (lane << 16) | bit_index);
        dispatch(instr);
        store(10 + item, RESULT_BASE + 32'h1000 * lane + 512 * item);
        wait_idle();
        read_counter(REG_CNT_REPLAY, count_after);
        if (count_after - count_before != 1) begin
          fail($sformatf("operand: case %0d in lane %0d counted %0d replays, expected 1", item, lane, count_after - count_before));
        end
      end
    end
    compare_memory("operand");
    expect_csr(REG_IRQ_STATUS, 0, "operand: IRQ_STATUS");
    dump_and_compare("operand");
  endtask

  // ---------------------------------------------------------------------
  // correctable-error limit

  // beats of four words: one corrected word, two, and none
  localparam logic [31:0] CE_REGION    = 32'h0005_C000;
  localparam logic [31:0] CE_ONE_WORD  = CE_REGION;
  localparam logic [31:0] CE_TWO_WORDS = CE_REGION + 32'h10;
  localparam logic [31:0] CE_CLEAN     = CE_REGION + 32'h20;

  bit ce_traffic_stop;

  function automatic void flip_memory_bit(logic [31:0] address, int data_bit);
    logic [38:0] word;
    word = u_memory.read_word(address);
    word[data_bit] = ~word[data_bit];
    u_memory.write_word(address, word);
    model.write_word(address, word);
  endfunction

  // Plant a single-bit upset in element lane of vd for each lane set, at vl = 4.
  // A later read of vd counts one corrected word for each of them, all in one cycle.
  task automatic plant_lanes(int vd, logic [3:0] lanes, logic [31:0] value);
    wait_idle();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if (lanes[lane]) csr_write(REG_INJECT, INJECT_ECC_GO | (lane << 16) | 32'd6);
    end
    splat(vd, value);
    wait_idle();
  endtask

  task automatic read_planted(int vs2);
    dispatch(vadd_vv(21, vs2, 2));
    wait_idle();
  endtask

  task automatic load_beat(logic [31:0] base);
    load(24, base);
    wait_idle();
  endtask

  task automatic restart_ce(logic [31:0] limit);
    csr_write(REG_CNT_RF_CE, 0);
    csr_write(REG_CNT_MEM_CE, 0);
    csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
    csr_write(REG_CE_LIMIT, limit);
  endtask

  task automatic expect_ce(string step, logic [31:0] register_count, logic [31:0] memory_count, bit reached);
    expect_csr(REG_CNT_RF_CE, register_count, {"ce_limit: ", step, ": CNT_RF_CE"});
    expect_csr(REG_CNT_MEM_CE, memory_count, {"ce_limit: ", step, ": CNT_MEM_CE"});
    expect_csr(REG_IRQ_STATUS, reached ? IRQ_CE_LIMIT : 32'h0, {"ce_limit: ", step, ": IRQ_STATUS.CE_LIMIT"}, IRQ_CE_LIMIT);
  endtask

  // A vadd.vv reading vs2 and, delay cycles after it is accepted, a load of
  // the beat at base. Returns the cycle after the vadd in which irq rose, or
  // -1. Frames and clk_cfg both repeat within four cycles, so starting at a
  // fixed phase puts the counts of the same call on the same clk_cfg edges.
  task automatic read_and_load(int vs2, logic [31:0] base, int delay, output int rise);
    int unsigned accepted;
    longint start;
    wait_idle();
    while (cycle % 4 != 0) @(negedge clk);
    accepted = dispatch_count;
    dispatch(vadd_vv(21, vs2, 2));
    while (dispatch_count == accepted) @(negedge clk);
    start = cycle;
    rise = -1;
    fork
      begin
        repeat (delay) @(negedge clk);
        load(24, base);
      end
      while (rise < 0 && cycle - start < 200) begin
        @(negedge clk);
        if (irq === 1'b1) rise = int'(cycle - start);
      end
    join
    wait_idle();
  endtask

  // A vadd.vv reading the planted v20 and, delay cycles after it is accepted,
  // a write. Returns the clk_cfg edge of the write, counted from the vadd,
  // and whether irq was seen low and high until the unit was idle again.
  task automatic write_on_count(logic [11:0] address, logic [31:0] data, int delay,
                                output longint taken, output bit low_seen, output bit high_seen);
    int unsigned accepted;
    longint start;
    bit done;
    wait_idle();
    while (cycle % 4 != 0) @(negedge clk);
    accepted = dispatch_count;
    dispatch(vadd_vv(21, 20, 2));
    while (dispatch_count == accepted) @(negedge clk);
    start = u_csr.now;
    low_seen = 1'b0;
    high_seen = 1'b0;
    done = 1'b0;
    fork
      begin
        repeat (delay) @(negedge clk);
        u_csr.random_order = 1'b0;
        csr_write(address, data);
        u_csr.random_order = 1'b1;
        taken = u_csr.write_taken_cycle - start;
        wait_idle();
        done = 1'b1;
      end
      while (!done) begin
        @(negedge clk);
        if (irq === 1'b0) low_seen = 1'b1;
        if (irq === 1'b1) high_seen = 1'b1;
      end
    join
  endtask

  task automatic ce_traffic();
    while (!ce_traffic_stop) begin
      if (dispatch_queue.size() < 2) begin
        dispatch(vadd_vv(21, 23, 2));
        load(24, CE_TWO_WORDS);
      end
      @(negedge clk);
    end
  endtask

  task automatic test_ce_limit();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] limits [4] = '{32'h8000_0005, 32'h0100_0005, 32'h0001_0005, 32'h0000_0105};
    logic [31:0] limit_data [4] = '{32'h8000_0005, 32'h0100_0000, 32'h0001_0000, 32'h0000_0100};
    logic [3:0]  limit_strobes [4] = '{4'b1001, 4'b1000, 4'b1100, 4'b0110};
    int          memory_rise;
    int          register_rise;
    int          pair_rise;
    int          pair_delay;
    int          pair_latency;
    int          held_delay;
    longint      held_taken;
    longint      taken;
    bit          low_seen;
    bit          high_seen;
    longint      released;
    string       sweep;

    // reset values
    expect_csr(REG_ID, 32'h4B57_0006, "ce_limit: reset values: ID");
    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "ce_limit: reset values: IRQ_ENABLE");
    expect_csr(REG_CE_LIMIT, 0, "ce_limit: reset values: CE_LIMIT");
    expect_csr(REG_IRQ_STATUS, 0, "ce_limit: reset values: IRQ_STATUS");

    // Planted words: v20 in lane 0, v22 in lanes 0 and 1, v23 in all four.
    // The scrubber is stopped, so only reads count corrected words.
    csr_write(REG_CTRL, 0);
    set_vl(NUM_LANES);
    splat(19, 32'h1919);
    plant_lanes(20, 4'b0001, 32'h2020);
    plant_lanes(22, 4'b0011, 32'h2222);
    plant_lanes(23, 4'b1111, 32'h2323);
    for (int i = 0; i < 12; i++) backdoor_word(CE_REGION + 4 * i, 32'hCE00_0000 + i);
    flip_memory_bit(CE_ONE_WORD + 4, 9);
    flip_memory_bit(CE_TWO_WORDS, 9);
    flip_memory_bit(CE_TWO_WORDS + 12, 30);
    clear_errors_and_counters();

    // limit 0
    read_planted(23);
    load_beat(CE_TWO_WORDS);
    expect_ce("limit 0", 4, 2, 0);

    // limit 1
    restart_ce(1);
    read_planted(20);
    expect_ce("limit 1", 1, 0, 1);
    check_irq("ce_limit: limit 1");
    if (irq !== 1'b1) fail("ce_limit: limit 1: irq low with IRQ_STATUS.CE_LIMIT set and enabled");

    // through CNT_RF_CE, one word at a time and then two
    restart_ce(3);
    for (int count = 1; count <= 3; count++) begin
      read_planted(20);
      expect_ce($sformatf("limit 3 through CNT_RF_CE, word %0d", count), count, 0, count == 3);
    end
    restart_ce(3);
    read_planted(22);
    expect_ce("limit 3 passed by CNT_RF_CE, words 1 and 2", 2, 0, 0);
    read_planted(22);
    expect_ce("limit 3 passed by CNT_RF_CE, words 3 and 4", 4, 0, 1);

    // through CNT_MEM_CE
    restart_ce(3);
    for (int count = 1; count <= 3; count++) begin
      load_beat(CE_ONE_WORD);
      expect_ce($sformatf("limit 3 through CNT_MEM_CE, word %0d", count), 0, count, count == 3);
    end
    restart_ce(3);
    load_beat(CE_TWO_WORDS);
    expect_ce("limit 3 passed by CNT_MEM_CE, words 1 and 2", 0, 2, 0);
    load_beat(CE_TWO_WORDS);
    expect_ce("limit 3 passed by CNT_MEM_CE, words 3 and 4", 0, 4, 1);

    // Limits with high bytes set, built with the byte strobes. Each is above
    // the count in all 32 bits but not in its low bytes or as a signed number.
    // A counter saturates only after 2^32 corrected words, which no run can
    // reach, so the all-ones limit is only shown not to be reached early.
    restart_ce(32'hFFFF_FFFF);
    read_planted(23);
    expect_ce("limit 0xFFFFFFFF", 4, 0, 0);
    csr_write(REG_CE_LIMIT, 32'h0, 4'b0111);
    expect_csr(REG_CE_LIMIT, 32'hFF00_0000, "ce_limit: CE_LIMIT after clearing bytes 2 to 0");
    foreach (limits[i]) begin
      csr_write(REG_CE_LIMIT, limit_data[i], limit_strobes[i]);
      expect_csr(REG_CE_LIMIT, limits[i], $sformatf("ce_limit: CE_LIMIT written with strobes %b", limit_strobes[i]));
      read_planted(20);
      expect_ce($sformatf("limit 0x%08x", limits[i]), 5 + i, 0, 0);
    end
    csr_write(REG_CE_LIMIT, 32'h0, 4'b0010);
    expect_csr(REG_CE_LIMIT, 32'h5, "ce_limit: CE_LIMIT after clearing byte 1");
    expect_ce("limit 5 written below the count", 8, 0, 0);
    read_planted(20);
    expect_ce("limit 5, next counted word", 9, 0, 1);

    // A limit with one high bit at each place stays above the count. The count
    // carries into that place, so a compare that passes on a carry alone sets the bit.
    restart_ce(0);
    for (int place = 4; place < 32; place++) begin
      csr_write(REG_CE_LIMIT, (32'd1 << place) | 32'd1);
      read_planted(20);
      expect_csr(REG_IRQ_STATUS, 0, $sformatf("ce_limit: limit 0x%08x: IRQ_STATUS.CE_LIMIT", (32'd1 << place) | 32'd1), IRQ_CE_LIMIT);
    end

    // Limit 1 against a count that doubles up to 2^12. With the limit far below,
    // the carry comes from the count's top bit alone, so each doubling tries
    // another place of the compare. Higher places take too long to reach. Each
    // vadd.vv reads v23 twice, eight corrected words.
    restart_ce(1);
    value = 0;
    for (int place = 3; place <= 12; place++) begin
      int unsigned reads;
      reads = ((1 << place) - value + 7) / 8;
      for (int i = 0; i < int'(reads); i++) dispatch(vadd_vv(21, 23, 23));
      wait_idle();
      value += 8 * reads;
      csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
      read_planted(20);
      value += 1;
      expect_ce($sformatf("limit 1, count %0d", value), value, 0, 1);
    end

    // limits one above the count and at it, with the count past 12 bits
    csr_write(REG_CE_LIMIT, value + 2);
    csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
    read_planted(20);
    expect_ce($sformatf("limit %0d, one above the count", value + 2), value + 1, 0, 0);
    read_planted(20);
    expect_ce($sformatf("limit %0d, at the count", value + 2), value + 2, 0, 1);

    // back to a count of 9 over a limit of 5
    restart_ce(5);
    read_planted(23);
    read_planted(23);
    read_planted(20);
    expect_ce("limit 5 reached again", 9, 0, 1);

    // cleared by writing 1 to it alone, set again by the next count
    csr_write(REG_IRQ_STATUS, IRQ_ALL & ~IRQ_CE_LIMIT);
    expect_ce("W1C of the other bits", 9, 0, 1);
    csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT, 4'b0000);
    expect_ce("W1C without byte enables", 9, 0, 1);
    dispatch(32'h0000_0000);
    wait_idle();
    csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
    expect_csr(REG_IRQ_STATUS, IRQ_ILLEGAL, "ce_limit: W1C of CE_LIMIT beside ILLEGAL", IRQ_ALL);
    repeat (20) @(negedge clk);
    expect_ce("W1C with the count above the limit", 9, 0, 0);
    load_beat(CE_ONE_WORD);
    expect_ce("W1C, then a memory word below the limit", 9, 1, 0);
    read_planted(20);
    expect_ce("W1C, then the next register word", 10, 1, 1);
    csr_write(REG_IRQ_STATUS, IRQ_ILLEGAL);

    // writes to the counters and to CE_LIMIT set nothing
    csr_write(REG_CE_LIMIT, 1);
    csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
    csr_write(REG_CNT_RF_CE, 0, 4'b0010);
    csr_write(REG_CNT_MEM_CE, 0, 4'b0000);
    csr_write(REG_CE_LIMIT, 1);
    expect_ce("counters written on clear bytes only", 10, 1, 0);
    csr_write(REG_CNT_RF_CE, 0);
    csr_write(REG_CNT_MEM_CE, 0);
    expect_ce("counters cleared", 0, 0, 0);
    load_beat(CE_ONE_WORD);
    expect_ce("counters cleared, then the next counted word", 0, 1, 1);

    // IRQ_ENABLE bit 4
    csr_write(REG_IRQ_ENABLE, IRQ_ALL & ~IRQ_CE_LIMIT);
    check_irq("ce_limit: CE_LIMIT masked");
    if (irq !== 1'b0) fail("ce_limit: CE_LIMIT masked: irq high");
    csr_write(REG_IRQ_ENABLE, IRQ_CE_LIMIT);
    check_irq("ce_limit: CE_LIMIT enabled alone");
    if (irq !== 1'b1) fail("ce_limit: CE_LIMIT enabled alone: irq low");
    csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
    check_irq("ce_limit: CE_LIMIT cleared");
    if (irq !== 1'b0) fail("ce_limit: CE_LIMIT cleared: irq high");
    csr_write(REG_IRQ_ENABLE, IRQ_ALL & ~IRQ_CE_LIMIT);
    begin
      bit done;
      done = 1'b0;
      high_seen = 1'b0;
      fork
        begin
          read_planted(20);
          done = 1'b1;
        end
        while (!done) begin
          @(negedge clk);
          if (irq !== 1'b0) high_seen = 1'b1;
        end
      join
      if (high_seen) fail("ce_limit: count with CE_LIMIT masked: irq rose");
    end
    expect_ce("count with CE_LIMIT masked", 1, 1, 1);
    csr_write(REG_IRQ_ENABLE, IRQ_ALL);
    check_irq("ce_limit: CE_LIMIT unmasked");
    if (irq !== 1'b1) fail("ce_limit: CE_LIMIT unmasked: irq low");

    // Both counters in one hand-off. The delay of the load behind the vadd and
    // its latency are swept until a memory word alone and a register word
    // alone raise irq in the same cycle, so that both count on one clk_cfg
    // edge. Only then are they counted together.
    csr_write(REG_IRQ_ENABLE, IRQ_CE_LIMIT);
    pair_delay = -1;
    pair_latency = 2;
    pair_rise = -1;
    sweep = "";
    for (int latency = 2; latency < 6 && pair_delay < 0; latency++) begin
      u_memory.read_latency_min = latency;
      u_memory.read_latency_max = latency;
      for (int delay = 0; delay < 12 && pair_delay < 0; delay++) begin
        restart_ce(1);
        read_and_load(19, CE_ONE_WORD, delay, memory_rise);
        restart_ce(1);
        read_and_load(20, CE_CLEAN, delay, register_rise);
        sweep = {sweep, $sformatf(" %0d/%0d:%0d,%0d", latency, delay, memory_rise, register_rise)};
        if (memory_rise >= 0 && memory_rise == register_rise) begin
          pair_delay = delay;
          pair_latency = latency;
          pair_rise = memory_rise;
        end
      end
    end
    note($sformatf("ce_limit: latency/delay:irq after a memory word,register word:%s", sweep));
    if (pair_delay < 0) begin
      fail("ce_limit: both counters: no latency and delay brought a memory and a register word to one clk_cfg edge");
    end else begin
      u_memory.read_latency_min = pair_latency;
      u_memory.read_latency_max = pair_latency;
      restart_ce(2);
      read_and_load(20, CE_TWO_WORDS, pair_delay, memory_rise);
      if (memory_rise != pair_rise) begin
        fail($sformatf("ce_limit: both counters, CNT_MEM_CE reaching 2: irq rose after %0d cycles (-1 for never), not %0d", memory_rise, pair_rise));
      end
      expect_ce("both counters, CNT_MEM_CE reaching 2", 1, 2, 1);
      restart_ce(2);
      read_and_load(22, CE_ONE_WORD, pair_delay, memory_rise);
      if (memory_rise != pair_rise) begin
        fail($sformatf("ce_limit: both counters, CNT_RF_CE reaching 2: irq rose after %0d cycles (-1 for never), not %0d", memory_rise, pair_rise));
      end
      expect_ce("both counters, CNT_RF_CE reaching 2", 2, 1, 1);
      restart_ce(2);
      read_and_load(20, CE_ONE_WORD, pair_delay, memory_rise);
      if (memory_rise >= 0) fail($sformatf("ce_limit: both counters, neither reaching 2: irq rose after %0d cycles", memory_rise));
      expect_ce("both counters, neither reaching 2", 1, 1, 0);
    end
    u_memory.read_latency_min = 2;
    u_memory.read_latency_max = 2;

    // A W1C on the edge of a count leaves the bit set. The write is swept over
    // the count: before it irq drops and comes back, on its edge irq stays
    // high, and after it the bit is gone.
    restart_ce(1);
    held_delay = -1;
    held_taken = 0;
    sweep = "";
    for (int delay = 0; delay < 24; delay++) begin
      string outcome;
      csr_read(REG_IRQ_STATUS, status);
      if (status[4] !== 1'b1) read_planted(20);
      write_on_count(REG_IRQ_STATUS, IRQ_CE_LIMIT, delay, taken, low_seen, high_seen);
      csr_read(REG_IRQ_STATUS, status);
      if (!low_seen && status[4] === 1'b1) begin
        outcome = "kept";
        if (held_delay < 0) begin
          held_delay = delay;
          held_taken = taken;
        end
      end else if (low_seen && status[4] === 1'b1) begin
        outcome = "set again";
        if (held_delay >= 0) fail($sformatf("ce_limit: W1C on a count: set again at delay %0d, after the edge of the count", delay));
      end else if (low_seen && status[4] !== 1'b1) begin
        outcome = "cleared";
      end else begin
        outcome = "lost";
        fail($sformatf("ce_limit: W1C on a count: bit cleared with irq high throughout, delay %0d", delay));
      end
      sweep = {sweep, $sformatf(" %0d:%s", taken, outcome)};
      if (outcome == "cleared") break;
    end
    note($sformatf("ce_limit: W1C edge:outcome%s", sweep));
    if (held_delay < 0) fail("ce_limit: W1C on a count: no write on the edge of the count kept the bit");

    // A counter write on the edge of a count clears the counter and then
    // counts, and only the value after that is judged.
    if (held_delay >= 0) begin
      csr_write(REG_CE_LIMIT, 2);
      csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
      write_on_count(REG_CNT_RF_CE, 0, held_delay, taken, low_seen, high_seen);
      if (taken != held_taken) begin
        fail($sformatf("ce_limit: counter write on a count: taken on edge %0d, the count's edge is %0d", taken, held_taken));
      end
      if (high_seen) fail("ce_limit: counter write on a count: irq rose");
      expect_ce("counter write on a count", 1, 0, 0);
    end

    // configuration reset alone in mid-traffic, read and write in its first cycle
    csr_write(REG_IRQ_ENABLE, IRQ_ALL);
    restart_ce(1);
    read_planted(20);
    expect_ce("before a configuration reset", 1, 0, 1);
    ce_traffic_stop = 1'b0;
    fork
      ce_traffic();
      begin
        repeat (40) @(negedge clk);
        fork
          begin
            assert_resets(0, 1);
            released = u_csr.now;
            if (!u_csr.read_busy || csr_arvalid !== 1'b1 || !u_csr.write_busy || csr_awvalid !== 1'b1) begin
              fail("ce_limit: configuration reset in traffic: read and write not waiting when the reset ended");
            end
          end
          begin
            repeat (6) @(negedge clk);
            csr_read(REG_CE_LIMIT, value);
          end
          begin
            repeat (6) @(negedge clk);
            u_csr.random_order = 1'b0;
            csr_write(REG_CTRL, 0);
            u_csr.random_order = 1'b1;
          end
        join
        note($sformatf("ce_limit: read and write %0d and %0d cycles after the configuration reset ended",
                       u_csr.read_taken_cycle - released, u_csr.write_taken_cycle - released));
        if (value !== 0) fail($sformatf("ce_limit: configuration reset in traffic: CE_LIMIT 0x%08x in the first access", value));
        repeat (40) @(negedge clk);
        ce_traffic_stop = 1'b1;
      end
    join
    wait_idle();
    model.clear_events();
    expect_csr(REG_CE_LIMIT, 0, "ce_limit: configuration reset in traffic: CE_LIMIT");
    expect_csr(REG_IRQ_STATUS, 0, "ce_limit: configuration reset in traffic: IRQ_STATUS.CE_LIMIT", IRQ_CE_LIMIT);
    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "ce_limit: configuration reset in traffic: IRQ_ENABLE");
    read_counter(REG_CNT_RF_CE, value);
    if (value == 0) fail("ce_limit: configuration reset in traffic: no register word counted after it");
    read_counter(REG_CNT_MEM_CE, value);
    if (value == 0) fail("ce_limit: configuration reset in traffic: no memory word counted after it");
    check_irq("ce_limit: configuration reset in traffic");

    fork
      begin
        assert_resets(0, 1);
        released = u_csr.now;
        if (!u_csr.write_busy || csr_awvalid !== 1'b1 || csr_wvalid !== 1'b1) begin
          fail("ce_limit: configuration reset: write of CE_LIMIT not waiting when the reset ended");
        end
      end
      begin
        repeat (6) @(negedge clk);
        u_csr.random_order = 1'b0;
        csr_write(REG_CE_LIMIT, 5);
        u_csr.random_order = 1'b1;
      end
    join
    note($sformatf("ce_limit: write %0d cycles after the configuration reset ended", u_csr.write_taken_cycle - released));
    csr_write(REG_CTRL, 0);
    expect_csr(REG_CE_LIMIT, 5, "ce_limit: CE_LIMIT written in the first cycle after a configuration reset");

    // core reset alone in mid-traffic
    restart_ce(5);
    read_planted(23);
    read_planted(20);
    expect_ce("before a core reset", 5, 0, 1);
    ce_traffic_stop = 1'b0;
    fork
      ce_traffic();
      begin
        repeat (40) @(negedge clk);
        assert_resets(1, 0);
        ce_traffic_stop = 1'b1;
      end
    join
    released = u_csr.now;
    fork
      csr_read(REG_CE_LIMIT, value);
      begin
        drop_dispatch();
        model.reset_core();
        core_in_reset = 1'b0;
      end
    join
    note($sformatf("ce_limit: read %0d cycles after the core reset ended", u_csr.read_taken_cycle - released));
    if (u_csr.read_taken_cycle - released > 3) fail("ce_limit: core reset: the first read came late");
    if (value !== 5) fail($sformatf("ce_limit: core reset: CE_LIMIT 0x%08x in the first access", value));
    expect_csr(REG_IRQ_STATUS, IRQ_CE_LIMIT, "ce_limit: core reset: IRQ_STATUS.CE_LIMIT", IRQ_CE_LIMIT);
    check_irq("ce_limit: core reset");
    wait_core_ready();
    set_vl(NUM_LANES);
    plant_lanes(20, 4'b0001, 32'h2020);
    csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
    read_counter(REG_CNT_RF_CE, value);
    if (value < 5) fail($sformatf("ce_limit: core reset: CNT_RF_CE %0d, below its 5 before the reset", value));
    read_planted(20);
    expect_csr(REG_CNT_RF_CE, value + 1, "ce_limit: core reset, then the next counted word: CNT_RF_CE");
    expect_csr(REG_IRQ_STATUS, IRQ_CE_LIMIT, "ce_limit: core reset, then the next counted word: IRQ_STATUS.CE_LIMIT", IRQ_CE_LIMIT);
    expect_csr(REG_CE_LIMIT, 5, "ce_limit: core reset: CE_LIMIT");

    dump_and_compare("ce_limit");
  endtask

  // ---------------------------------------------------------------------
  // IRQ_STATUS.SWEEP_DONE

  localparam int SWEEP_WAIT = 4000;

  // clk edges as u_csr.now counts them: the last rise and fall of irq, and one clk_cfg edge
  longint      irq_rise_edge;
  longint      irq_fall_edge;
  int unsigned irq_rises;
  bit          irq_high;
  longint      cfg_edge_seen;

  initial begin
    irq_rise_edge = -1;
    irq_fall_edge = -1;
    irq_rises = 0;
    irq_high = 1'b0;
    cfg_edge_seen = 0;
  end

  always @(negedge clk) begin
    if (cfg_edge_next) cfg_edge_seen = u_csr.now + 1;
    if (irq === 1'b1 && !irq_high) begin
      irq_rise_edge = u_csr.now;
      irq_rises++;
    end
    if (irq !== 1'b1 && irq_high) irq_fall_edge = u_csr.now;
    irq_high = irq === 1'b1;
  end

  function automatic bit on_cfg_edge(longint clk_edge);
    return ((clk_edge ^ cfg_edge_seen) & 1) == 0;
  endfunction

  // Returns at the falling edge after clk edge clk_edge, where a transfer
  // started by the driver is taken on clk edge clk_edge + 2.
  task automatic wait_for_edge(longint clk_edge);
    while (u_csr.now < clk_edge) @(negedge clk);
  endtask

  // With SWEEP_DONE enabled, waits for irq to rise after rises_before rises and
  // gives the clk_cfg edge that set the bit (-1 if irq never rose).
  task automatic wait_sweep_set(int unsigned rises_before, string what, output longint set_edge);
    longint started;
    started = u_csr.now;
    set_edge = -1;
    while (irq_rises == rises_before && u_csr.now - started < SWEEP_WAIT) @(negedge clk);
    if (irq_rises == rises_before) begin
      fail($sformatf("sweep_done: %s: irq never rose in %0d cycles", what, SWEEP_WAIT));
      return;
    end
    set_edge = irq_rise_edge - 1;
    if (!on_cfg_edge(set_edge)) begin
      fail($sformatf("sweep_done: %s: irq rose on clk edge %0d, which does not follow a clk_cfg edge", what, irq_rise_edge));
    end
  endtask

  // W1C of SWEEP_DONE alone. irq, high before, must fall one clk cycle after the write's edge.
  task automatic clear_sweep_done(string what);
    bit was_high;
    longint written;
    was_high = irq === 1'b1;
    u_csr.random_order = 1'b0;
    csr_write(REG_IRQ_STATUS, IRQ_SWEEP_DONE);
    u_csr.random_order = 1'b1;
    written = u_csr.write_taken_cycle;
    repeat (3) @(negedge clk);
    if (irq !== 1'b0) fail($sformatf("sweep_done: %s: irq high after the W1C of SWEEP_DONE", what));
    if (was_high && irq_fall_edge != written + 1) begin
      fail($sformatf("sweep_done: %s: W1C taken on clk edge %0d, irq fell on %0d", what, written, irq_fall_edge));
    end
  endtask

  task automatic test_sweep_done();
    logic [11:0] read_addresses [4] = '{REG_SCRUB_SWEEPS, REG_SCRUB_SWEEPS, REG_IRQ_STATUS, REG_IRQ_STATUS};
    int          read_offsets [4] = '{-2, 0, 0, 2};
    int          write_offsets [3] = '{-2, 0, 2};
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] status;
    logic [31:0] sweeps;
    logic [31:0] count;
    longint      set_edge;
    longint      predicted;
    longint      period;
    longint      taken;
    longint      offset;
    int unsigned rises;
    int          kind;
    bit          read_hits [4];
    bit          write_hits [3];
    string       outcomes;

    // reset values
    expect_csr(REG_ID, 32'h4B57_0006, "sweep_done: reset values: ID");
    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "sweep_done: reset values: IRQ_ENABLE");
    expect_csr(REG_IRQ_STATUS, 0, "sweep_done: reset values: IRQ_STATUS");
    expect_csr(REG_SCRUB_SWEEPS, 0, "sweep_done: reset values: SCRUB_SWEEPS");

    // IRQ_ENABLE bit 5 is written like bits 4:0, and writing ones to IRQ_STATUS sets nothing
    csr_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_csr(REG_IRQ_ENABLE, IRQ_ALL | IRQ_SWEEP_DONE, "sweep_done: IRQ_ENABLE written with ones");
    csr_write(REG_IRQ_ENABLE, IRQ_SWEEP_DONE);
    expect_csr(REG_IRQ_ENABLE, IRQ_SWEEP_DONE, "sweep_done: IRQ_ENABLE written with bit 5 alone");
    csr_write(REG_IRQ_ENABLE, 0, 4'b1110);
    expect_csr(REG_IRQ_ENABLE, IRQ_SWEEP_DONE, "sweep_done: IRQ_ENABLE written without byte 0");
    csr_write(REG_IRQ_ENABLE, IRQ_ALL);
    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "sweep_done: IRQ_ENABLE bit 5 written back to 0");
    csr_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
    expect_csr(REG_IRQ_STATUS, 0, "sweep_done: IRQ_STATUS written with ones before any sweep");

    // First sweep, at pace 4 and with IRQ_ENABLE at its reset value. Each
    // IRQ_STATUS read is followed by a SCRUB_SWEEPS read, so a set bit must
    // come with a count already.
    csr_write(REG_SCRUB_PACE, 4);
    rises = irq_rises;
    sweeps = 0;
    for (int polls = 0; sweeps == 0 && polls < 600; polls++) begin
      csr_read(REG_IRQ_STATUS, status);
      csr_read(REG_SCRUB_SWEEPS, sweeps);
      if (status !== 0 && (status !== IRQ_SWEEP_DONE || sweeps === 0)) begin
        fail($sformatf("sweep_done: first sweep: IRQ_STATUS 0x%08x read before SCRUB_SWEEPS %0d", status, sweeps));
      end
    end
    if (sweeps !== 1) fail($sformatf("sweep_done: first sweep: SCRUB_SWEEPS %0d, 1 expected", sweeps));
    expect_csr(REG_IRQ_STATUS, IRQ_SWEEP_DONE, "sweep_done: first sweep: IRQ_STATUS read after SCRUB_SWEEPS counted it");
    if (irq_rises != rises || irq !== 1'b0) fail("sweep_done: first sweep: irq rose with IRQ_ENABLE at its reset value");
    count = 1;

    // enable and disable, W1C with byte 0 off and of the other bits, then W1C
    csr_write(REG_IRQ_ENABLE, IRQ_ALL | IRQ_SWEEP_DONE);
    check_irq("sweep_done: SWEEP_DONE enabled");
    if (irq !== 1'b1) fail("sweep_done: irq low with SWEEP_DONE set and enabled");
    csr_write(REG_IRQ_ENABLE, IRQ_ALL);
    check_irq("sweep_done: SWEEP_DONE disabled");
    if (irq !== 1'b0) fail("sweep_done: irq high with SWEEP_DONE set and disabled");
    expect_csr(REG_IRQ_STATUS, IRQ_SWEEP_DONE, "sweep_done: IRQ_STATUS with SWEEP_DONE disabled");
    csr_write(REG_IRQ_ENABLE, IRQ_SWEEP_DONE);
    check_irq("sweep_done: SWEEP_DONE enabled alone");
    if (irq !== 1'b1) fail("sweep_done: irq low with SWEEP_DONE set and enabled alone");
    csr_write(REG_IRQ_STATUS, IRQ_SWEEP_DONE, 4'b1110);
    expect_csr(REG_IRQ_STATUS, IRQ_SWEEP_DONE, "sweep_done: W1C without byte 0");
    csr_write(REG_IRQ_STATUS, IRQ_ALL);
    expect_csr(REG_IRQ_STATUS, IRQ_SWEEP_DONE, "sweep_done: W1C of bits 4:0");
    clear_sweep_done("first sweep");
    expect_csr(REG_IRQ_STATUS, 0, "sweep_done: W1C of SWEEP_DONE");
    check_irq("sweep_done: SWEEP_DONE cleared");

    // two more sweeps give the distance between set edges
    rises = irq_rises;
    wait_sweep_set(rises, "second sweep", predicted);
    if (predicted < 0) return;
    expect_csr(REG_SCRUB_SWEEPS, 2, "sweep_done: second sweep: SCRUB_SWEEPS");
    clear_sweep_done("second sweep");
    rises = irq_rises;
    wait_sweep_set(rises, "third sweep", set_edge);
    if (set_edge < 0) return;
    expect_csr(REG_SCRUB_SWEEPS, 3, "sweep_done: third sweep: SCRUB_SWEEPS");
    clear_sweep_done("third sweep");
    count = 3;
    period = set_edge - predicted;
    note($sformatf("sweep_done: set edges %0d clk cycles apart at pace 4", period));

    // Reads taken on the clk_cfg edges around the set edge S, where irq rose
    // one clk cycle later. SCRUB_SWEEPS read on S-2 must give the old count
    // and on S the new one, so the count came in clk edge S-2 or S-1. IRQ_STATUS
    // read on S must give the bit clear and on S+2 set, so S set it. Each
    // sweep takes one read; other landings are judged too, but don't count.
    outcomes = "";
    for (int trial = 0; trial < 12 && !(read_hits[0] && read_hits[1] && read_hits[2] && read_hits[3]); trial++) begin
      kind = 0;
      while (read_hits[kind]) kind++;
      predicted = set_edge + period;
      expect_csr(REG_SCRUB_SWEEPS, count, "sweep_done: SCRUB_SWEEPS within a sweep");
      rises = irq_rises;
      wait_for_edge(predicted + read_offsets[kind] - 2);
      csr_read(read_addresses[kind], value);
      taken = u_csr.read_taken_cycle;
      wait_sweep_set(rises, $sformatf("sweep %0d", count + 1), set_edge);
      if (set_edge < 0) return;
      if (set_edge - predicted > period / 2) begin
        fail($sformatf("sweep_done: the sweep expected to end by clk edge %0d set no bit", predicted));
        return;
      end
      count++;
      offset = taken - set_edge;
      if (read_addresses[kind] == REG_SCRUB_SWEEPS) begin
        expected = offset >= 0 ? count : count - 1;
        outcomes = {outcomes, $sformatf(" SCRUB_SWEEPS@%0d", offset)};
      end else begin
        expected = offset > 0 ? IRQ_SWEEP_DONE : 0;
        outcomes = {outcomes, $sformatf(" IRQ_STATUS@%0d", offset)};
      end
      if (value !== expected) begin
        fail($sformatf("sweep_done: register 0x%03x read on clk edge %0d from the set edge gives 0x%08x, expected 0x%08x",
                       read_addresses[kind], offset, value, expected));
      end
      if (offset == read_offsets[kind]) read_hits[kind] = 1'b1;
      clear_sweep_done($sformatf("sweep %0d", count));
    end
    note($sformatf("sweep_done: reads around the set edge:%s", outcomes));
    foreach (read_hits[i]) begin
      if (!read_hits[i]) begin
        fail($sformatf("sweep_done: no read of register 0x%03x landed %0d clk cycles from the set edge",
                       read_addresses[i], read_offsets[i]));
      end
    end

    // A W1C taken on the set edge meets the set in one clk_cfg cycle and
    // leaves the bit at 1. One taken a clk_cfg edge before finds the bit clear
    // and one taken an edge after clears it.
    outcomes = "";
    for (int trial = 0; trial < 9 && !(write_hits[0] && write_hits[1] && write_hits[2]); trial++) begin
      kind = 0;
      while (write_hits[kind]) kind++;
      predicted = set_edge + period;
      rises = irq_rises;
      wait_for_edge(predicted + write_offsets[kind] - 2);
      u_csr.random_order = 1'b0;
      csr_write(REG_IRQ_STATUS, IRQ_SWEEP_DONE);
      u_csr.random_order = 1'b1;
      taken = u_csr.write_taken_cycle;
      wait_sweep_set(rises, $sformatf("sweep %0d", count + 1), set_edge);
      if (set_edge < 0) return;
      if (set_edge - predicted > period / 2) begin
        fail($sformatf("sweep_done: the sweep expected to end by clk edge %0d set no bit, W1C taken %0d clk cycles before",
                       predicted, predicted - taken));
        return;
      end
      count++;
      wait_for_edge(taken + 8);
      csr_read(REG_IRQ_STATUS, status);
      offset = taken - set_edge;
      if (status[5]) outcomes = {outcomes, $sformatf(" %0d:kept", offset)};
      else outcomes = {outcomes, $sformatf(" %0d:cleared", offset)};
      if (offset <= 0) begin
        if (status !== IRQ_SWEEP_DONE || irq !== 1'b1) begin
          fail($sformatf("sweep_done: W1C on clk edge %0d from the set edge: IRQ_STATUS 0x%08x and irq %b, bit kept expected",
                         offset, status, irq));
        end
      end else begin
        if (status !== 0 || irq !== 1'b0) begin
          fail($sformatf("sweep_done: W1C on clk edge %0d from the set edge: IRQ_STATUS 0x%08x and irq %b, bit cleared expected",
                         offset, status, irq));
        end
        if (irq_fall_edge != taken + 1) begin
          fail($sformatf("sweep_done: W1C on clk edge %0d from the set edge: irq fell %0d clk cycles after the write",
                         offset, irq_fall_edge - taken));
        end
      end
      if (offset == write_offsets[kind]) write_hits[kind] = 1'b1;
      if (status[5]) clear_sweep_done($sformatf("sweep %0d", count));
    end
    note($sformatf("sweep_done: W1C offset from the set edge:outcome%s", outcomes));
    foreach (write_hits[i]) begin
      if (!write_hits[i]) fail($sformatf("sweep_done: no W1C landed %0d clk cycles from the set edge", write_offsets[i]));
    end

    // a whole sweep with SWEEP_DONE disabled sets the bit and leaves irq low
    csr_write(REG_IRQ_ENABLE, IRQ_ALL);
    rises = irq_rises;
    sweeps = count;
    for (int polls = 0; sweeps == count && polls < 100; polls++) begin
      repeat (32) @(negedge clk);
      csr_read(REG_SCRUB_SWEEPS, sweeps);
    end
    count++;
    if (sweeps !== count) fail($sformatf("sweep_done: sweep with SWEEP_DONE disabled: SCRUB_SWEEPS %0d, %0d expected", sweeps, count));
    expect_csr(REG_IRQ_STATUS, IRQ_SWEEP_DONE, "sweep_done: sweep with SWEEP_DONE disabled: IRQ_STATUS");
    if (irq_rises != rises || irq !== 1'b0) fail("sweep_done: sweep with SWEEP_DONE disabled: irq rose");

    // a core reset keeps both bits 5 and restarts SCRUB_SWEEPS
    csr_write(REG_IRQ_ENABLE, IRQ_ALL | IRQ_SWEEP_DONE);
    check_irq("sweep_done: before a core reset");
    assert_resets(1, 0);
    repeat (4) @(negedge clk);
    core_in_reset = 1'b0;
    model.reset_core();
    expect_csr(REG_IRQ_STATUS, IRQ_SWEEP_DONE, "sweep_done: IRQ_STATUS kept through a core reset");
    expect_csr(REG_IRQ_ENABLE, IRQ_ALL | IRQ_SWEEP_DONE, "sweep_done: IRQ_ENABLE kept through a core reset");
    expect_csr(REG_SCRUB_SWEEPS, 0, "sweep_done: SCRUB_SWEEPS after a core reset");
    check_irq("sweep_done: after a core reset");
    if (irq !== 1'b1) fail("sweep_done: irq low after a core reset with SWEEP_DONE set and enabled");
    wait_core_ready();
    clear_sweep_done("after a core reset");
    rises = irq_rises;
    wait_sweep_set(rises, "first sweep after a core reset", set_edge);
    if (set_edge < 0) return;
    count = 1;
    expect_csr(REG_SCRUB_SWEEPS, count, "sweep_done: first sweep after a core reset: SCRUB_SWEEPS");

    // A configuration reset clears both bits 5. It comes right after a set,
    // so no sweep ends inside it.
    assert_resets(0, 1);
    expect_csr(REG_IRQ_STATUS, 0, "sweep_done: IRQ_STATUS after a configuration reset");
    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "sweep_done: IRQ_ENABLE after a configuration reset");
    expect_csr(REG_SCRUB_SWEEPS, count, "sweep_done: SCRUB_SWEEPS kept through a configuration reset");
    if (irq !== 1'b0) fail("sweep_done: irq high after a configuration reset");
    csr_write(REG_SCRUB_PACE, 4);
    csr_write(REG_IRQ_ENABLE, IRQ_SWEEP_DONE);
    rises = irq_rises;
    wait_sweep_set(rises, "first sweep after a configuration reset", set_edge);
    if (set_edge < 0) return;
    count++;
    expect_csr(REG_SCRUB_SWEEPS, count, "sweep_done: first sweep after a configuration reset: SCRUB_SWEEPS");
    clear_sweep_done("first sweep after a configuration reset");

    // A configuration reset from 40 cycles before the expected end of a sweep.
    // It puts the pace back to 64, so the few rows left take some hundred
    // cycles and the sweep is counted well inside the 1200 cycles of the
    // reset. The count must set the bit once the reset is over.
    predicted = set_edge + period;
    wait_for_edge(predicted - 40);
    rises = irq_rises;
    assert_resets(0, 1, 1200);
    count++;
    expect_csr(REG_SCRUB_SWEEPS, count, "sweep_done: sweep ended in a configuration reset: SCRUB_SWEEPS");
    expect_csr(REG_IRQ_STATUS, IRQ_SWEEP_DONE, "sweep_done: sweep ended in a configuration reset: IRQ_STATUS");
    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "sweep_done: sweep ended in a configuration reset: IRQ_ENABLE");
    if (irq_rises != rises || irq !== 1'b0) fail("sweep_done: sweep ended in a configuration reset: irq rose");
  endtask

  // Plant an error in one bank of lane 0 at row 8 vd. The splat ends at that
  // bank's element of quad 0 and the injection is timed onto it as in
  // plant_in_stream, so banks are planted from 3 down.
  task automatic plant_quad0_bank(int vd, int bank, int delay, logic [31:0] bits);
    set_vl(4 * bank + 1);
    wait_idle();
    while (cfg_edge_next !== 1'(delay & 1)) @(negedge clk);
    splat(vd, 32'h0900_0000 + bank);
    wait_dispatched();
    repeat (8 + (delay - (delay & 1)) / 2) @(negedge clk);
    u_csr.random_order = 1'b0;
    csr_write(REG_INJECT, INJECT_ECC_GO | bits);
    u_csr.random_order = 1'b1;
    wait_idle();
  endtask

  task automatic wait_sweeps(int unsigned count);
    logic [31:0] start;
    logic [31:0] sweeps;
    csr_read(REG_SCRUB_SWEEPS, start);
    do begin
      repeat (16) @(negedge clk);
      csr_read(REG_SCRUB_SWEEPS, sweeps);
    end while (sweeps < start + count && cycle < watchdog_cycles - 1000);
  endtask

  // Several words found in one cycle: four scrub decoders of a lane, and two
  // operand correctors in each of the four lanes.
  task automatic test_ecc_counts();
    // Each delay lands the injection on the splat's last commit in lane 0, a
    // window of one cycle. The two hand-off phases do not step evenly, so the
    // delays were read off ERR_LOG0 over a range of them.
    int          delays [4] = '{-5, -4, -1, 0};
    logic [31:0] first;
    logic [31:0] count;

    irq_quiet = 1'b0;
    csr_write(REG_CTRL, 0);
    csr_write(REG_SCRUB_PACE, 4);
    wait_idle();
    clear_errors_and_counters();

    // one bit in each bank of row 72
    for (int bank = 3; bank >= 0; bank--) plant_quad0_bank(9, bank, delays[bank], 32'(3 + 7 * bank));
    set_vl(13);
    dispatch(vadd_vv(10, 9, 2));
    wait_idle();
    expect_csr(REG_CNT_RF_CE, 4, "ecc_counts: row 72 read as operands, CNT_RF_CE");
    csr_write(REG_CTRL, CTRL_SCRUB_EN);
    wait_sweeps(2);
    expect_csr(REG_CNT_RF_CE, 8, "ecc_counts: row 72 scrubbed, CNT_RF_CE");
    wait_sweeps(1);
    expect_csr(REG_CNT_RF_CE, 8, "ecc_counts: row 72 written back, CNT_RF_CE");
    csr_write(REG_CTRL, 0);

    // two bits in each bank of row 72, counted again by every sweep
    for (int bank = 3; bank >= 0; bank--) begin
      plant_quad0_bank(9, bank, delays[bank], INJECT_TWO | (32'(20 + bank) << 8) | 32'(3 + 7 * bank));
    end
    for (int bank = 0; bank < 4; bank++) model.poisoned[9][4 * bank] = 1'b1;
    clear_errors_and_counters();
    set_vl(13);
    dispatch(vadd_vv(10, 9, 2));
    wait_idle();
    expect_csr(REG_CNT_RF_UE, 4, "ecc_counts: row 72 with two bits read as operands, CNT_RF_UE");
    csr_write(REG_CTRL, CTRL_SCRUB_EN);
    wait_sweeps(1);
    read_counter(REG_CNT_RF_UE, first);
    wait_sweeps(1);
    read_counter(REG_CNT_RF_UE, count);
    if (count != first + 4) fail($sformatf("ecc_counts: a sweep over row 72 with two bits added %0d to CNT_RF_UE, 4 expected",
                                           count - first));
    csr_write(REG_CTRL, 0);
    wait_idle();

    // two bits in element l of v5 and v6 in every lane l, read as the two operands of one element
    set_vl(VLMAX);
    for (int v = 6; v >= 5; v--) begin
      wait_idle();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        csr_write(REG_INJECT, INJECT_ECC_GO | (lane << 16) | INJECT_TWO | (36 << 8) | 6);
      end
      splat(v, 32'h0000_0500 + v);
    end
    wait_idle();
    clear_errors_and_counters();
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      model.poisoned[5][lane] = 1'b1;
      model.poisoned[6][lane] = 1'b1;
    end
    dispatch(vadd_vv(7, 6, 5));
    wait_idle();
    expect_csr(REG_CNT_RF_UE, 8, "ecc_counts: both operands uncorrectable in every lane, CNT_RF_UE");
    expect_csr(REG_IRQ_STATUS, IRQ_RF_UE, "ecc_counts: both operands uncorrectable, IRQ_STATUS", IRQ_ALL);
    expect_csr(REG_ERR_LOG0, 32'h8100_0000 | (32'(8 * 6) << 8), "ecc_counts: both operands uncorrectable, ERR_LOG0", 32'h8F33_FF00);
    operand_rows_logged();
  endtask

  // Two bits in bank 2 of one element in each lane, in quads 4 to 7, read as
  // operand B of a vadd.vv and as operand C of a vmacc.vv with the other
  // operands clean. ERR_LOG0 must then hold the row of that operand.
  task automatic operand_rows_logged();
    int sources [NUM_LANES] = '{3, 12, 21, 30};
    int addends [NUM_LANES] = '{17, 14, 27, 11};

    csr_write(REG_CTRL, 0);
    set_vl(VLMAX);
    splat(1, 32'h0000_0101);
    splat(2, 32'h0000_0202);
    wait_idle();

    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int operand = 1; operand <= 2; operand++) begin
        int v;
        int quad;
        int element;
        int row;
        string what;
        v = (operand == 1) ? sources[lane] : addends[lane];
        quad = (operand == 1) ? 4 + lane : 7 - lane;
        element = 4 * (4 * quad + 2) + lane;
        row = 8 * v + quad;
        what = $sformatf("ecc_counts: operand %s alone at row %0d of lane %0d", (operand == 1) ? "B" : "C", row, lane);

        // plant
        set_vl(element + 1);
        plant_bank2_row(lane, v, quad, INJECT_TWO | (((row + 21) % 42) << 8) | (row % 42));
        wait_idle();
        model.poisoned[v][element] = 1'b1;
        clear_errors_and_counters();

        // read as B or C
        if (operand == 1) dispatch(vadd_vv(20, 1, v));
        else dispatch(encode_op(MN_MACC, FORM_VV, v, 1, 2));
        wait_idle();
        expect_csr(REG_CNT_RF_UE, 1, {what, ", CNT_RF_UE"});
        expect_csr(REG_ERR_LOG0, 32'h8102_0000 | (32'(lane) << 20) | (32'(row) << 8), {what, ", ERR_LOG0"});
        expect_csr(REG_ERR_LOG1, 0, {what, ", ERR_LOG1"});

        set_vl(VLMAX);
        splat(v, 32'h0000_0C00 + v);
        wait_idle();
      end
    end
    clear_errors_and_counters();
    dump_and_compare("ecc_counts");
  endtask

  // Plant a single-bit error in bank 0 of lane 0 at every row of v first to v
  // last. Each splat ends at the bank 0 element of its quad in lane 0, and the
  // injection is timed onto that element as plant_bank2_row does for bank 2.
  // Quads go from 7 down, so a later, shorter splat leaves the rows already
  // planted alone.
  task automatic plant_bank0_rows(int first, int last);
    for (int quad = 7; quad >= 0; quad--) begin
      set_vl(16 * quad + 1);
      for (int v = first; v <= last; v++) begin
        wait_idle();
        while (cfg_edge_next !== 1'b1) @(negedge clk);
        splat(v, 32'h0B00_0000 + 256 * v + quad);
        wait_dispatched();
        repeat (5 + 4 * quad) @(negedge clk);
        u_csr.random_order = 1'b0;
        csr_write(REG_INJECT, INJECT_ECC_GO | ((8 * v + quad) % 42));
        u_csr.random_order = 1'b1;
      end
    end
    wait_idle();
  endtask

  // Scrub write-backs at pace 4 beside rewinds, under a vd, vd, vs1 stream in
  // which every read slot is in use. About 100 words of v8 to v31 hold a
  // single-bit error, and so does bank 0 of lane 0 in every row of v4 to v7,
  // where the scrubber then finds a word in each frame. A RES_GO follows each
  // counted replay. It goes to lanes 1 to 3, since lane 0 stops committing for a
  // while after a mismatch of its own.
  task automatic test_scrub_rewind();
    logic [31:0] replays;
    logic [31:0] count;
    longint      started;

    void'($urandom(seed));
    csr_write(REG_CTRL, 0);
    seed_registers(1, 3);
    wait_idle();

    // single-bit errors in v8 to v31 and in bank 0 of lane 0 in v4 to v7
    for (int v = 8; v < 32; v++) splat(v, 32'h5C00_0000 + 32'h0001_0101 * v);
    started = cycle;
    while (cycle - started < 24 * 32) begin
      csr_write(REG_INJECT, INJECT_ECC_GO | (($urandom % NUM_LANES) << 16) | ($urandom % 42));
      repeat ($urandom % 4) @(negedge clk);
    end
    wait_idle();
    plant_bank0_rows(4, 7);
    clear_errors_and_counters();

    // stream with one replay at a time
    csr_write(REG_SCRUB_PACE, 4);
    csr_write(REG_CTRL, CTRL_SCRUB_EN);
    set_vl(VLMAX);
    for (int i = 0; i < 72; i++) begin
      int vd;
      int vs1;
      vd = 1 + $urandom % 3;
      vs1 = 1 + (vd + $urandom % 2) % 3;
      if ($urandom % 2) dispatch(vadd_vv(vd, vd, vs1));
      else dispatch(encode_op(MN_XOR, FORM_VV, vd, vd, vs1));
    end
    replays = 0;
    while (dispatch_queue.size() > 8) begin
      repeat ($urandom % 4) @(negedge clk);
      csr_write(REG_INJECT, INJECT_RES_GO | ((1 + $urandom % 3) << 16));
      do read_counter(REG_CNT_REPLAY, count); while (count == replays && dispatch_queue.size() > 0);
      replays = count;
    end
    wait_idle();
    csr_write(REG_CTRL, 0);
    csr_write(REG_SCRUB_PACE, 32'h40);
    note($sformatf("scrub_rewind: %0d replays", replays));
    if (replays < 100) fail($sformatf("scrub_rewind: %0d replays, at least 100 expected", replays));
    dump_and_compare("scrub_rewind");
  endtask

  // ALU work with 30% unit-stride and strided loads and stores
  function automatic void replay_round_instruction();
    logic [31:0] base;
    logic [31:0] stride;
    int kind;
    kind = $urandom % 100;
    base = RANDOM_BASE + 32'(($urandom % 4096) * 4);
    stride = ($urandom % 4 == 0) ? 32'd4096 + 32'd4 : 32'(($urandom % 16) * 4);
    if (kind < 8) begin
      dispatch(vle32(1 + $urandom % 31), base);
    end else if (kind < 15) begin
      dispatch(vlse32(1 + $urandom % 31), base, stride);
    end else if (kind < 23) begin
      dispatch(vse32($urandom % 32), base);
    end else if (kind < 30) begin
      dispatch(vsse32($urandom % 32), base, stride);
    end else begin
      mnemonic_e mnemonic;
      form_e form;
      do begin
        mnemonic = mnemonic_e'($urandom % (MN_MAXU + 1));
        form = form_e'($urandom % 3);
      end while (!has_form(mnemonic, form));
      dispatch(encode_op(mnemonic, form, 1 + $urandom % 31, $urandom % 32, $urandom % 32), random_scalar());
    end
  endfunction

  // In each round three or four lanes fail a few cycles apart in a stream at
  // vl = 128, so that reports arrive while frames wait for a grant or behind a
  // stolen frame, while element sequences are still running and after other
  // rewinds. The memory stalls and SCRUB_PACE 4 make those frames common.
  task automatic test_replay_rounds();
    logic [31:0] count_before;
    logic [31:0] count;
    int unsigned injected;
    int unsigned accepted;
    u_memory.address_ready_percent = 50;
    u_memory.write_ready_percent = 70;
    u_memory.read_valid_percent = 80;
    u_memory.read_latency_max = 16;
    seed_registers();
    wait_idle();
    clear_errors_and_counters();
    csr_write(REG_SCRUB_PACE, 32'h4);
    read_counter(REG_CNT_REPLAY, count_before);
    injected = 0;
    accepted = dispatch_count;
    for (int i = 0; i < 400; i++) replay_round_instruction();
    while (dispatch_count < accepted + 3) @(negedge clk);

    // a round only while the stream still has work for every injection of it
    for (int round = 0; dispatch_queue.size() > 24; round++) begin
      int lanes [4] = '{0, 1, 2, 3};
      int failing;
      int unsigned waited;
      for (int i = 3; i > 0; i--) begin
        int other;
        int held;
        other = $urandom % (i + 1);
        held = lanes[i];
        lanes[i] = lanes[other];
        lanes[other] = held;
      end
      failing = 3 + $urandom % 2;

      u_csr.random_order = 1'b0;
      for (int k = 0; k < failing; k++) begin
        csr_write(REG_INJECT, INJECT_RES_GO | (lanes[k] << 16));
        repeat ($urandom % 9) @(negedge clk);
      end
      u_csr.random_order = 1'b1;
      injected += failing;

      // every injection counted before the next round
      waited = 0;
      do begin
        read_counter(REG_CNT_REPLAY, count);
        waited++;
      end while (count - count_before < injected && waited < 200);
      if (count - count_before != injected) begin
        fail($sformatf("replay rounds: round %0d counted %0d replays for %0d injections",
                       round, count - count_before, injected));
        break;
      end
      repeat ($urandom % 12) @(negedge clk);
    end
    wait_idle();
    read_counter(REG_CNT_REPLAY, count);
    note($sformatf("replay rounds: %0d injections, %0d replays counted", injected, count - count_before));
    if (count - count_before != injected) fail("replay rounds: CNT_REPLAY differs from the injections");
    u_memory.address_ready_percent = 100;
    u_memory.write_ready_percent = 100;
    u_memory.read_valid_percent = 100;
    u_memory.read_latency_max = 2;
    csr_write(REG_SCRUB_PACE, 32'h40);
    check_event_counters("replay rounds");
    expect_csr(REG_IRQ_STATUS, 0, "replay rounds: IRQ_STATUS", IRQ_ALL);
    dump_and_compare("replay rounds");
  endtask

  // ---------------------------------------------------------------------
  // run

  initial begin
    int self_test_failures;
    errors = 0;
    first_failure = "";
    test_name = "workload";
    seed = 1;
    traffic_stop = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    model = new();
    u_memory.model = model;

    self_test_failures = model.self_test();
    if (self_test_failures != 0) fail($sformatf("reference model self-test: %0d failures", self_test_failures));

    case (test_name)
      "workload":  watchdog_cycles = 80000;
      "ecc":       watchdog_cycles = 60000;
      "faults":    watchdog_cycles = 80000;
      "resets":    watchdog_cycles = 60000;
      "memory":    watchdog_cycles = 70000;
      default:     watchdog_cycles = 50000;
    endcase
    // A run may take a second test after a fresh start of both domains, so that the
    // bench stays within twelve runs (+then=sweep_done).
    then_name = "";
    void'($value$plusargs("then=%s", then_name));
    if (then_name != "") watchdog_cycles += 40000;

    start_unit();
    case (test_name)
      "workload":  begin irq_quiet = 1'b1; test_workload(); end
      "random":    test_random();
      "memory":    test_memory();
      "chain":     begin irq_quiet = 1'b1; test_chain(); end
      "corners":   begin irq_quiet = 1'b1; test_corners(); end
      "faults":    begin irq_quiet = 1'b1; test_faults(); end
      "ecc":       test_ecc();
      "hardfault": test_hardfault();
      "resets":    test_resets();
      "order":     test_order();
      "operand":   begin irq_quiet = 1'b1; test_operand(); end
      "ce_limit":  test_ce_limit();
      "sweep_done": test_sweep_done();
      "ecc_counts": test_ecc_counts();
      "streams":   begin irq_quiet = 1'b1; test_streams(); end
      "replay_rounds": begin irq_quiet = 1'b1; test_replay_rounds(); end
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    case (then_name)
      "":           ;
      "sweep_done": begin start_unit(); test_sweep_done(); end
      "ecc_counts": begin start_unit(); test_ecc_counts(); end
      "streams":    begin start_unit(); irq_quiet = 1'b1; test_streams(); end
      "stalled_sweeps": begin start_unit(); irq_quiet = 1'b1; test_stalled_sweeps(); end
      "streamed_sweeps": begin start_unit(); irq_quiet = 1'b1; test_streamed_sweeps(); end
      "scrub_rewind": begin start_unit(); test_scrub_rewind(); end
      "replay_rounds": begin start_unit(); test_replay_rounds(); end
      default:      fail($sformatf("unknown second test %s", then_name));
    endcase

    errors += u_memory.errors + u_csr.errors;
    if (model.scalars.size() != 0) fail($sformatf("%0d scalar results never returned", model.scalars.size()));
    $display("%s: %0d instructions dispatched, %0d scalar results, %0d cycles",
             test_name, dispatch_count, sres_count, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("first failure at %s", first_failure);
      $display("BENCH FAIL %0d failures", errors);
    end
    $finish;
  end

endmodule
