diff --git a/tb/vpu_tb.sv b/tb/vpu_tb.sv
index deccd09..833b361 100644
--- a/tb/vpu_tb.sv
+++ b/tb/vpu_tb.sv
@@ -47,6 +47,7 @@ module vpu_tb;
   localparam logic [31:0] IRQ_HARD_FAULT   = 32'h8;
   localparam logic [31:0] IRQ_CE_LIMIT     = 32'h10;
   localparam logic [31:0] IRQ_ALL          = 32'h1F;
+  localparam logic [31:0] IRQ_SWEEP_DONE   = 32'h20;
   localparam logic [31:0] INJECT_TWO       = 32'h0000_4000;
   localparam logic [31:0] INJECT_ECC_GO    = 32'h0010_0000;
   localparam logic [31:0] INJECT_RES_GO    = 32'h0020_0000;
@@ -250,6 +251,7 @@ module vpu_tb;
 
   vpu_ref_model model;
   string        test_name;
+  string        then_name;
   int unsigned  seed;
   longint       cycle;
   longint       watchdog_cycles;
@@ -552,7 +554,7 @@ module vpu_tb;
     outputs_checked = 1'b1;
     model.reset_core();
     wait_core_ready();
-    expect_csr(REG_ID, 32'h4B57_0002, "identification");
+    expect_csr(REG_ID, 32'h4B57_0003, "identification");
     expect_csr(REG_CTRL, 32'h1, "CTRL after reset");
     expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE after reset");
     expect_csr(REG_SCRUB_PACE, 32'h40, "SCRUB_PACE after reset");
@@ -691,7 +693,7 @@ module vpu_tb;
     csr_read(REG_IRQ_STATUS, status);
     csr_read(REG_IRQ_ENABLE, enable);
     repeat (4) @(negedge clk);
-    if (irq !== |(status[4:0] & enable[4:0])) begin
+    if (irq !== |(status[5:0] & enable[5:0])) begin
       fail($sformatf("%s: irq %b with IRQ_STATUS 0x%x and IRQ_ENABLE 0x%x", what, irq, status, enable));
     end
   endtask
@@ -872,7 +874,7 @@ module vpu_tb;
     check_event_counters("workload");
     expect_csr(REG_CNT_REPLAY, 0, "workload: CNT_REPLAY");
     expect_csr(REG_CNT_RF_CE, 0, "workload: CNT_RF_CE");
-    expect_csr(REG_IRQ_STATUS, 0, "workload: IRQ_STATUS");
+    expect_csr(REG_IRQ_STATUS, 0, "workload: IRQ_STATUS", IRQ_ALL);
   endtask
 
   task automatic test_random();
@@ -897,7 +899,7 @@ module vpu_tb;
     end
     wait_idle();
     check_event_counters("random");
-    expect_csr(REG_IRQ_STATUS, model_irq_bits(), "random: IRQ_STATUS");
+    expect_csr(REG_IRQ_STATUS, model_irq_bits(), "random: IRQ_STATUS", IRQ_ALL);
     if (model.illegal_seen) expect_csr(REG_ERR_LOG1, model.first_illegal_word, "random: ERR_LOG1");
     if (model.illegal_seen) expect_csr(REG_ERR_LOG0, 32'h8400_0000, "random: ERR_LOG0", 32'h8F00_0000);
     expect_csr(REG_CNT_REPLAY, 0, "random: CNT_REPLAY");
@@ -1634,7 +1636,7 @@ module vpu_tb;
       if (count_after - count_before != 1) fail($sformatf("faults: late dependent at delay %0d counted %0d replays", delay, count_after - count_before));
     end
     dump_and_compare("faults");
-    expect_csr(REG_IRQ_STATUS, 0, "faults: IRQ_STATUS");
+    expect_csr(REG_IRQ_STATUS, 0, "faults: IRQ_STATUS", IRQ_ALL);
     expect_csr(REG_CNT_RF_CE, 0, "faults: CNT_RF_CE");
   endtask
 
@@ -1754,7 +1756,7 @@ module vpu_tb;
     end while (sweeps < count_before + 2 && cycle < watchdog_cycles - 1000);
     csr_read(REG_SCRUB_LAST, value);
     if (value < 1024 || value > 1100) fail($sformatf("ecc: sweep at pace 1 took %0d cycles, pace 4 expected", value));
-    expect_csr(REG_IRQ_STATUS, 0, "ecc: scrubbed word, IRQ_STATUS");
+    expect_csr(REG_IRQ_STATUS, 0, "ecc: scrubbed word, IRQ_STATUS", IRQ_ALL);
     csr_write(REG_CTRL, 0);
     csr_write(REG_SCRUB_PACE, 32'h40);
 
@@ -1777,11 +1779,11 @@ module vpu_tb;
         wait_idle();
         if (two) begin
           expect_csr(REG_CNT_RF_UE, 4, $sformatf("ecc: burst of four uncorrectable words, phase %0d", phase));
-          expect_csr(REG_IRQ_STATUS, IRQ_RF_UE, "ecc: burst, IRQ_STATUS");
+          expect_csr(REG_IRQ_STATUS, IRQ_RF_UE, "ecc: burst, IRQ_STATUS", IRQ_ALL);
           expect_csr(REG_ERR_LOG0, 32'h8100_0000, "ecc: burst, ERR_LOG0 kind 1", 32'h8F00_0000);
         end else begin
           expect_csr(REG_CNT_RF_CE, 4, $sformatf("ecc: burst of four corrected words, phase %0d", phase));
-          expect_csr(REG_IRQ_STATUS, 0, "ecc: burst of corrected words, IRQ_STATUS");
+          expect_csr(REG_IRQ_STATUS, 0, "ecc: burst of corrected words, IRQ_STATUS", IRQ_ALL);
         end
         set_vl(VLMAX);
         splat(26, 32'h77);
@@ -3100,7 +3102,7 @@ module vpu_tb;
     string       sweep;
 
     // reset values
-    expect_csr(REG_ID, 32'h4B57_0002, "ce_limit: reset values: ID");
+    expect_csr(REG_ID, 32'h4B57_0003, "ce_limit: reset values: ID");
     expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "ce_limit: reset values: IRQ_ENABLE");
     expect_csr(REG_CE_LIMIT, 0, "ce_limit: reset values: CE_LIMIT");
     expect_csr(REG_IRQ_STATUS, 0, "ce_limit: reset values: IRQ_STATUS");
@@ -3486,6 +3488,328 @@ module vpu_tb;
     dump_and_compare("ce_limit");
   endtask
 
+  // ---------------------------------------------------------------------
+  // IRQ_STATUS.SWEEP_DONE
+
+  localparam int SWEEP_WAIT = 4000;
+
+  // clk edges as u_csr.now counts them: the last rise and fall of irq, and one clk_cfg edge
+  longint      irq_rise_edge;
+  longint      irq_fall_edge;
+  int unsigned irq_rises;
+  bit          irq_high;
+  longint      cfg_edge_seen;
+
+  initial begin
+    irq_rise_edge = -1;
+    irq_fall_edge = -1;
+    irq_rises = 0;
+    irq_high = 1'b0;
+    cfg_edge_seen = 0;
+  end
+
+  always @(negedge clk) begin
+    if (cfg_edge_next) cfg_edge_seen = u_csr.now + 1;
+    if (irq === 1'b1 && !irq_high) begin
+      irq_rise_edge = u_csr.now;
+      irq_rises++;
+    end
+    if (irq !== 1'b1 && irq_high) irq_fall_edge = u_csr.now;
+    irq_high = irq === 1'b1;
+  end
+
+  function automatic bit on_cfg_edge(longint clk_edge);
+    return ((clk_edge ^ cfg_edge_seen) & 1) == 0;
+  endfunction
+
+  // Returns at the falling edge after clk edge clk_edge, where a transfer
+  // started by the driver is taken on clk edge clk_edge + 2.
+  task automatic wait_for_edge(longint clk_edge);
+    while (u_csr.now < clk_edge) @(negedge clk);
+  endtask
+
+  // With SWEEP_DONE enabled, waits for irq to rise after rises_before rises and
+  // gives the clk_cfg edge that set the bit (-1 if irq never rose).
+  task automatic wait_sweep_set(int unsigned rises_before, string what, output longint set_edge);
+    longint started;
+    started = u_csr.now;
+    set_edge = -1;
+    while (irq_rises == rises_before && u_csr.now - started < SWEEP_WAIT) @(negedge clk);
+    if (irq_rises == rises_before) begin
+      fail($sformatf("sweep_done: %s: irq never rose in %0d cycles", what, SWEEP_WAIT));
+      return;
+    end
+    set_edge = irq_rise_edge - 1;
+    if (!on_cfg_edge(set_edge)) begin
+      fail($sformatf("sweep_done: %s: irq rose on clk edge %0d, which does not follow a clk_cfg edge", what, irq_rise_edge));
+    end
+  endtask
+
+  // W1C of SWEEP_DONE alone. irq, high before, must fall one clk cycle after the write's edge.
+  task automatic clear_sweep_done(string what);
+    bit was_high;
+    longint written;
+    was_high = irq === 1'b1;
+    u_csr.random_order = 1'b0;
+    csr_write(REG_IRQ_STATUS, IRQ_SWEEP_DONE);
+    u_csr.random_order = 1'b1;
+    written = u_csr.write_taken_cycle;
+    repeat (3) @(negedge clk);
+    if (irq !== 1'b0) fail($sformatf("sweep_done: %s: irq high after the W1C of SWEEP_DONE", what));
+    if (was_high && irq_fall_edge != written + 1) begin
+      fail($sformatf("sweep_done: %s: W1C taken on clk edge %0d, irq fell on %0d", what, written, irq_fall_edge));
+    end
+  endtask
+
+  task automatic test_sweep_done();
+    logic [11:0] read_addresses [4] = '{REG_SCRUB_SWEEPS, REG_SCRUB_SWEEPS, REG_IRQ_STATUS, REG_IRQ_STATUS};
+    int          read_offsets [4] = '{-2, 0, 0, 2};
+    int          write_offsets [3] = '{-2, 0, 2};
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [31:0] status;
+    logic [31:0] sweeps;
+    logic [31:0] count;
+    longint      set_edge;
+    longint      predicted;
+    longint      period;
+    longint      taken;
+    longint      offset;
+    int unsigned rises;
+    int          kind;
+    bit          read_hits [4];
+    bit          write_hits [3];
+    string       outcomes;
+
+    // reset values
+    expect_csr(REG_ID, 32'h4B57_0003, "sweep_done: reset values: ID");
+    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "sweep_done: reset values: IRQ_ENABLE");
+    expect_csr(REG_IRQ_STATUS, 0, "sweep_done: reset values: IRQ_STATUS");
+    expect_csr(REG_SCRUB_SWEEPS, 0, "sweep_done: reset values: SCRUB_SWEEPS");
+
+    // IRQ_ENABLE bit 5 is written like bits 4:0, and writing ones to IRQ_STATUS sets nothing
+    csr_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_csr(REG_IRQ_ENABLE, IRQ_ALL | IRQ_SWEEP_DONE, "sweep_done: IRQ_ENABLE written with ones");
+    csr_write(REG_IRQ_ENABLE, IRQ_SWEEP_DONE);
+    expect_csr(REG_IRQ_ENABLE, IRQ_SWEEP_DONE, "sweep_done: IRQ_ENABLE written with bit 5 alone");
+    csr_write(REG_IRQ_ENABLE, 0, 4'b1110);
+    expect_csr(REG_IRQ_ENABLE, IRQ_SWEEP_DONE, "sweep_done: IRQ_ENABLE written without byte 0");
+    csr_write(REG_IRQ_ENABLE, IRQ_ALL);
+    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "sweep_done: IRQ_ENABLE bit 5 written back to 0");
+    csr_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
+    expect_csr(REG_IRQ_STATUS, 0, "sweep_done: IRQ_STATUS written with ones before any sweep");
+
+    // First sweep, at pace 4 and with IRQ_ENABLE at its reset value. Each
+    // IRQ_STATUS read is followed by a SCRUB_SWEEPS read, so a set bit must
+    // come with a count already.
+    csr_write(REG_SCRUB_PACE, 4);
+    rises = irq_rises;
+    sweeps = 0;
+    for (int polls = 0; sweeps == 0 && polls < 600; polls++) begin
+      csr_read(REG_IRQ_STATUS, status);
+      csr_read(REG_SCRUB_SWEEPS, sweeps);
+      if (status !== 0 && (status !== IRQ_SWEEP_DONE || sweeps === 0)) begin
+        fail($sformatf("sweep_done: first sweep: IRQ_STATUS 0x%08x read before SCRUB_SWEEPS %0d", status, sweeps));
+      end
+    end
+    if (sweeps !== 1) fail($sformatf("sweep_done: first sweep: SCRUB_SWEEPS %0d, 1 expected", sweeps));
+    expect_csr(REG_IRQ_STATUS, IRQ_SWEEP_DONE, "sweep_done: first sweep: IRQ_STATUS read after SCRUB_SWEEPS counted it");
+    if (irq_rises != rises || irq !== 1'b0) fail("sweep_done: first sweep: irq rose with IRQ_ENABLE at its reset value");
+    count = 1;
+
+    // enable and disable, W1C with byte 0 off and of the other bits, then W1C
+    csr_write(REG_IRQ_ENABLE, IRQ_ALL | IRQ_SWEEP_DONE);
+    check_irq("sweep_done: SWEEP_DONE enabled");
+    if (irq !== 1'b1) fail("sweep_done: irq low with SWEEP_DONE set and enabled");
+    csr_write(REG_IRQ_ENABLE, IRQ_ALL);
+    check_irq("sweep_done: SWEEP_DONE disabled");
+    if (irq !== 1'b0) fail("sweep_done: irq high with SWEEP_DONE set and disabled");
+    expect_csr(REG_IRQ_STATUS, IRQ_SWEEP_DONE, "sweep_done: IRQ_STATUS with SWEEP_DONE disabled");
+    csr_write(REG_IRQ_ENABLE, IRQ_SWEEP_DONE);
+    check_irq("sweep_done: SWEEP_DONE enabled alone");
+    if (irq !== 1'b1) fail("sweep_done: irq low with SWEEP_DONE set and enabled alone");
+    csr_write(REG_IRQ_STATUS, IRQ_SWEEP_DONE, 4'b1110);
+    expect_csr(REG_IRQ_STATUS, IRQ_SWEEP_DONE, "sweep_done: W1C without byte 0");
+    csr_write(REG_IRQ_STATUS, IRQ_ALL);
+    expect_csr(REG_IRQ_STATUS, IRQ_SWEEP_DONE, "sweep_done: W1C of bits 4:0");
+    clear_sweep_done("first sweep");
+    expect_csr(REG_IRQ_STATUS, 0, "sweep_done: W1C of SWEEP_DONE");
+    check_irq("sweep_done: SWEEP_DONE cleared");
+
+    // two more sweeps give the distance between set edges
+    rises = irq_rises;
+    wait_sweep_set(rises, "second sweep", predicted);
+    if (predicted < 0) return;
+    expect_csr(REG_SCRUB_SWEEPS, 2, "sweep_done: second sweep: SCRUB_SWEEPS");
+    clear_sweep_done("second sweep");
+    rises = irq_rises;
+    wait_sweep_set(rises, "third sweep", set_edge);
+    if (set_edge < 0) return;
+    expect_csr(REG_SCRUB_SWEEPS, 3, "sweep_done: third sweep: SCRUB_SWEEPS");
+    clear_sweep_done("third sweep");
+    count = 3;
+    period = set_edge - predicted;
+    note($sformatf("sweep_done: set edges %0d clk cycles apart at pace 4", period));
+
+    // Reads taken on the clk_cfg edges around the set edge S, where irq rose
+    // one clk cycle later. SCRUB_SWEEPS read on S-2 must give the old count
+    // and on S the new one, so the count came in clk edge S-2 or S-1. IRQ_STATUS
+    // read on S must give the bit clear and on S+2 set, so S set it. Each
+    // sweep takes one read; other landings are judged too, but don't count.
+    outcomes = "";
+    for (int trial = 0; trial < 12 && !(read_hits[0] && read_hits[1] && read_hits[2] && read_hits[3]); trial++) begin
+      kind = 0;
+      while (read_hits[kind]) kind++;
+      predicted = set_edge + period;
+      expect_csr(REG_SCRUB_SWEEPS, count, "sweep_done: SCRUB_SWEEPS within a sweep");
+      rises = irq_rises;
+      wait_for_edge(predicted + read_offsets[kind] - 2);
+      csr_read(read_addresses[kind], value);
+      taken = u_csr.read_taken_cycle;
+      wait_sweep_set(rises, $sformatf("sweep %0d", count + 1), set_edge);
+      if (set_edge < 0) return;
+      if (set_edge - predicted > period / 2) begin
+        fail($sformatf("sweep_done: the sweep expected to end by clk edge %0d set no bit", predicted));
+        return;
+      end
+      count++;
+      offset = taken - set_edge;
+      if (read_addresses[kind] == REG_SCRUB_SWEEPS) begin
+        expected = offset >= 0 ? count : count - 1;
+        outcomes = {outcomes, $sformatf(" SCRUB_SWEEPS@%0d", offset)};
+      end else begin
+        expected = offset > 0 ? IRQ_SWEEP_DONE : 0;
+        outcomes = {outcomes, $sformatf(" IRQ_STATUS@%0d", offset)};
+      end
+      if (value !== expected) begin
+        fail($sformatf("sweep_done: register 0x%03x read on clk edge %0d from the set edge gives 0x%08x, expected 0x%08x",
+                       read_addresses[kind], offset, value, expected));
+      end
+      if (offset == read_offsets[kind]) read_hits[kind] = 1'b1;
+      clear_sweep_done($sformatf("sweep %0d", count));
+    end
+    note($sformatf("sweep_done: reads around the set edge:%s", outcomes));
+    foreach (read_hits[i]) begin
+      if (!read_hits[i]) begin
+        fail($sformatf("sweep_done: no read of register 0x%03x landed %0d clk cycles from the set edge",
+                       read_addresses[i], read_offsets[i]));
+      end
+    end
+
+    // A W1C taken on the set edge meets the set in one clk_cfg cycle and
+    // leaves the bit at 1. One taken a clk_cfg edge before finds the bit clear
+    // and one taken an edge after clears it.
+    outcomes = "";
+    for (int trial = 0; trial < 9 && !(write_hits[0] && write_hits[1] && write_hits[2]); trial++) begin
+      kind = 0;
+      while (write_hits[kind]) kind++;
+      predicted = set_edge + period;
+      rises = irq_rises;
+      wait_for_edge(predicted + write_offsets[kind] - 2);
+      u_csr.random_order = 1'b0;
+      csr_write(REG_IRQ_STATUS, IRQ_SWEEP_DONE);
+      u_csr.random_order = 1'b1;
+      taken = u_csr.write_taken_cycle;
+      wait_sweep_set(rises, $sformatf("sweep %0d", count + 1), set_edge);
+      if (set_edge < 0) return;
+      if (set_edge - predicted > period / 2) begin
+        fail($sformatf("sweep_done: the sweep expected to end by clk edge %0d set no bit, W1C taken %0d clk cycles before",
+                       predicted, predicted - taken));
+        return;
+      end
+      count++;
+      wait_for_edge(taken + 8);
+      csr_read(REG_IRQ_STATUS, status);
+      offset = taken - set_edge;
+      if (status[5]) outcomes = {outcomes, $sformatf(" %0d:kept", offset)};
+      else outcomes = {outcomes, $sformatf(" %0d:cleared", offset)};
+      if (offset <= 0) begin
+        if (status !== IRQ_SWEEP_DONE || irq !== 1'b1) begin
+          fail($sformatf("sweep_done: W1C on clk edge %0d from the set edge: IRQ_STATUS 0x%08x and irq %b, bit kept expected",
+                         offset, status, irq));
+        end
+      end else begin
+        if (status !== 0 || irq !== 1'b0) begin
+          fail($sformatf("sweep_done: W1C on clk edge %0d from the set edge: IRQ_STATUS 0x%08x and irq %b, bit cleared expected",
+                         offset, status, irq));
+        end
+        if (irq_fall_edge != taken + 1) begin
+          fail($sformatf("sweep_done: W1C on clk edge %0d from the set edge: irq fell %0d clk cycles after the write",
+                         offset, irq_fall_edge - taken));
+        end
+      end
+      if (offset == write_offsets[kind]) write_hits[kind] = 1'b1;
+      if (status[5]) clear_sweep_done($sformatf("sweep %0d", count));
+    end
+    note($sformatf("sweep_done: W1C offset from the set edge:outcome%s", outcomes));
+    foreach (write_hits[i]) begin
+      if (!write_hits[i]) fail($sformatf("sweep_done: no W1C landed %0d clk cycles from the set edge", write_offsets[i]));
+    end
+
+    // a whole sweep with SWEEP_DONE disabled sets the bit and leaves irq low
+    csr_write(REG_IRQ_ENABLE, IRQ_ALL);
+    rises = irq_rises;
+    sweeps = count;
+    for (int polls = 0; sweeps == count && polls < 100; polls++) begin
+      repeat (32) @(negedge clk);
+      csr_read(REG_SCRUB_SWEEPS, sweeps);
+    end
+    count++;
+    if (sweeps !== count) fail($sformatf("sweep_done: sweep with SWEEP_DONE disabled: SCRUB_SWEEPS %0d, %0d expected", sweeps, count));
+    expect_csr(REG_IRQ_STATUS, IRQ_SWEEP_DONE, "sweep_done: sweep with SWEEP_DONE disabled: IRQ_STATUS");
+    if (irq_rises != rises || irq !== 1'b0) fail("sweep_done: sweep with SWEEP_DONE disabled: irq rose");
+
+    // a core reset keeps both bits 5 and restarts SCRUB_SWEEPS
+    csr_write(REG_IRQ_ENABLE, IRQ_ALL | IRQ_SWEEP_DONE);
+    check_irq("sweep_done: before a core reset");
+    assert_resets(1, 0);
+    repeat (4) @(negedge clk);
+    core_in_reset = 1'b0;
+    model.reset_core();
+    expect_csr(REG_IRQ_STATUS, IRQ_SWEEP_DONE, "sweep_done: IRQ_STATUS kept through a core reset");
+    expect_csr(REG_IRQ_ENABLE, IRQ_ALL | IRQ_SWEEP_DONE, "sweep_done: IRQ_ENABLE kept through a core reset");
+    expect_csr(REG_SCRUB_SWEEPS, 0, "sweep_done: SCRUB_SWEEPS after a core reset");
+    check_irq("sweep_done: after a core reset");
+    if (irq !== 1'b1) fail("sweep_done: irq low after a core reset with SWEEP_DONE set and enabled");
+    wait_core_ready();
+    clear_sweep_done("after a core reset");
+    rises = irq_rises;
+    wait_sweep_set(rises, "first sweep after a core reset", set_edge);
+    if (set_edge < 0) return;
+    count = 1;
+    expect_csr(REG_SCRUB_SWEEPS, count, "sweep_done: first sweep after a core reset: SCRUB_SWEEPS");
+
+    // A configuration reset clears both bits 5. It comes right after a set,
+    // so no sweep ends inside it.
+    assert_resets(0, 1);
+    expect_csr(REG_IRQ_STATUS, 0, "sweep_done: IRQ_STATUS after a configuration reset");
+    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "sweep_done: IRQ_ENABLE after a configuration reset");
+    expect_csr(REG_SCRUB_SWEEPS, count, "sweep_done: SCRUB_SWEEPS kept through a configuration reset");
+    if (irq !== 1'b0) fail("sweep_done: irq high after a configuration reset");
+    csr_write(REG_SCRUB_PACE, 4);
+    csr_write(REG_IRQ_ENABLE, IRQ_SWEEP_DONE);
+    rises = irq_rises;
+    wait_sweep_set(rises, "first sweep after a configuration reset", set_edge);
+    if (set_edge < 0) return;
+    count++;
+    expect_csr(REG_SCRUB_SWEEPS, count, "sweep_done: first sweep after a configuration reset: SCRUB_SWEEPS");
+    clear_sweep_done("first sweep after a configuration reset");
+
+    // A configuration reset from 40 cycles before the expected end of a sweep.
+    // It puts the pace back to 64, so the few rows left take some hundred
+    // cycles and the sweep is counted well inside the 1200 cycles of the
+    // reset. The count must set the bit once the reset is over.
+    predicted = set_edge + period;
+    wait_for_edge(predicted - 40);
+    rises = irq_rises;
+    assert_resets(0, 1, 1200);
+    count++;
+    expect_csr(REG_SCRUB_SWEEPS, count, "sweep_done: sweep ended in a configuration reset: SCRUB_SWEEPS");
+    expect_csr(REG_IRQ_STATUS, IRQ_SWEEP_DONE, "sweep_done: sweep ended in a configuration reset: IRQ_STATUS");
+    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "sweep_done: sweep ended in a configuration reset: IRQ_ENABLE");
+    if (irq_rises != rises || irq !== 1'b0) fail("sweep_done: sweep ended in a configuration reset: irq rose");
+  endtask
+
   // ---------------------------------------------------------------------
   // run
 
@@ -3512,6 +3836,11 @@ module vpu_tb;
       "resets":    watchdog_cycles = 60000;
       default:     watchdog_cycles = 50000;
     endcase
+    // A run may take a second test after a fresh start of both domains, so that the
+    // bench stays within twelve runs (+then=sweep_done).
+    then_name = "";
+    void'($value$plusargs("then=%s", then_name));
+    if (then_name != "") watchdog_cycles += 40000;
 
     start_unit();
     case (test_name)
@@ -3527,8 +3856,14 @@ module vpu_tb;
       "order":     test_order();
       "operand":   begin irq_quiet = 1'b1; test_operand(); end
       "ce_limit":  test_ce_limit();
+      "sweep_done": test_sweep_done();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
+    case (then_name)
+      "":           ;
+      "sweep_done": begin start_unit(); test_sweep_done(); end
+      default:      fail($sformatf("unknown second test %s", then_name));
+    endcase
 
     errors += u_memory.errors + u_csr.errors;
     if (model.scalars.size() != 0) fail($sformatf("%0d scalar results never returned", model.scalars.size()));
