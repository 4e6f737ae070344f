--- a/tb/vpu_tb.sv
+++ b/tb/vpu_tb.sv
@@ -35,6 +35,7 @@
   localparam logic [11:0] REG_PERF_FIRST   = 12'h048;
   localparam logic [11:0] REG_PERF_LAST    = 12'h04C;
   localparam logic [11:0] REG_CYCLE        = 12'h050;
+  localparam logic [11:0] REG_CE_LIMIT     = 12'h054;
 
   // register fields
   localparam logic [31:0] CTRL_SCRUB_EN    = 32'h1;
@@ -44,6 +45,8 @@
   localparam logic [31:0] IRQ_MEM_ERR      = 32'h2;
   localparam logic [31:0] IRQ_ILLEGAL      = 32'h4;
   localparam logic [31:0] IRQ_HARD_FAULT   = 32'h8;
+  localparam logic [31:0] IRQ_CE_LIMIT     = 32'h10;
+  localparam logic [31:0] IRQ_ALL          = 32'h1F;
   localparam logic [31:0] INJECT_TWO       = 32'h0000_4000;
   localparam logic [31:0] INJECT_ECC_GO    = 32'h0010_0000;
   localparam logic [31:0] INJECT_RES_GO    = 32'h0020_0000;
@@ -517,7 +520,7 @@
       csr_write(address, 0);
     end
     csr_write(REG_ERR_LOG0, 0);
-    csr_write(REG_IRQ_STATUS, 32'hF);
+    csr_write(REG_IRQ_STATUS, IRQ_ALL);
     model.clear_events();
   endtask
 
@@ -549,9 +552,9 @@
     outputs_checked = 1'b1;
     model.reset_core();
     wait_core_ready();
-    expect_csr(REG_ID, 32'h4B57_0001, "identification");
+    expect_csr(REG_ID, 32'h4B57_0002, "identification");
     expect_csr(REG_CTRL, 32'h1, "CTRL after reset");
-    expect_csr(REG_IRQ_ENABLE, 32'hF, "IRQ_ENABLE after reset");
+    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "IRQ_ENABLE after reset");
     expect_csr(REG_SCRUB_PACE, 32'h40, "SCRUB_PACE after reset");
     expect_csr(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after reset");
     csr_read(REG_STATUS, value);
@@ -688,7 +691,7 @@
     csr_read(REG_IRQ_STATUS, status);
     csr_read(REG_IRQ_ENABLE, enable);
     repeat (4) @(negedge clk);
-    if (irq !== |(status[3:0] & enable[3:0])) begin
+    if (irq !== |(status[4:0] & enable[4:0])) begin
       fail($sformatf("%s: irq %b with IRQ_STATUS 0x%x and IRQ_ENABLE 0x%x", what, irq, status, enable));
     end
   endtask
@@ -2176,7 +2179,7 @@
     wait_idle();
     read_counter(REG_CNT_REPLAY, count_before);
     csr_write(REG_ERR_LOG0, 0);
-    csr_write(REG_IRQ_STATUS, 32'hF);
+    csr_write(REG_IRQ_STATUS, IRQ_ALL);
     u_memory.check_beats = 1'b0;
     sres_strict = 1'b0;
     if (store_in_flight) begin
@@ -2609,7 +2612,7 @@
           begin
             repeat (6) @(negedge clk);
             dispatch(32'h0000_0000);
-            expect_csr(REG_IRQ_ENABLE, 32'hF, "resets: IRQ_ENABLE read across the end of a configuration reset");
+            expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "resets: IRQ_ENABLE read across the end of a configuration reset");
           end
         join
       end
@@ -2630,7 +2633,7 @@
     // both resets together at minimum length
     csr_write(REG_IRQ_ENABLE, 32'h3);
     core_reset_in_traffic(1);
-    expect_csr(REG_IRQ_ENABLE, 32'hF, "resets: IRQ_ENABLE after both resets");
+    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "resets: IRQ_ENABLE after both resets");
     expect_csr(REG_CTRL, 32'h1, "resets: CTRL after both resets");
     expect_csr(REG_CNT_ILLEGAL, 0, "resets: CNT_ILLEGAL after both resets");
     expect_csr(REG_ERR_LOG0, 0, "resets: ERR_LOG0 after both resets");
@@ -2709,7 +2712,7 @@
     expect_csr(REG_SCRUB_PACE, 32'h0000_AB34, "config port: SCRUB_PACE after a second-byte write");
     csr_write(12'h0FC, 32'hFFFF_FFFF);
     expect_csr(12'h0FC, 32'h0, "config port: unmapped address");
-    expect_csr(REG_IRQ_ENABLE + 12'h3, 32'hF, "config port: address bits 1:0 ignored");
+    expect_csr(REG_IRQ_ENABLE + 12'h3, IRQ_ALL, "config port: address bits 1:0 ignored");
     csr_write(REG_INJECT, 32'h0002_4905);
     expect_csr(REG_INJECT, 32'h0002_4905, "config port: INJECT fields read back");
     csr_write(REG_INJECT, 0);
@@ -2750,15 +2753,15 @@
     dispatch(32'h0000_0000);
     wait_idle();
     check_irq("config port: illegal instruction");
-    csr_write(REG_IRQ_ENABLE, 32'hB);
+    csr_write(REG_IRQ_ENABLE, IRQ_ALL & ~IRQ_ILLEGAL);
     check_irq("config port: ILLEGAL masked");
     if (irq !== 1'b0) fail("config port: irq high with its only status bit masked");
-    csr_write(REG_IRQ_ENABLE, 32'hF);
+    csr_write(REG_IRQ_ENABLE, IRQ_ALL);
     check_irq("config port: ILLEGAL unmasked");
     if (irq !== 1'b1) fail("config port: irq low with ILLEGAL set and enabled");
-    csr_write(REG_IRQ_STATUS, 32'hF, 4'b0000);
+    csr_write(REG_IRQ_STATUS, IRQ_ALL, 4'b0000);
     expect_csr(REG_IRQ_STATUS, IRQ_ILLEGAL, "config port: W1C without byte enables", IRQ_ILLEGAL);
-    csr_write(REG_IRQ_STATUS, 32'hF, 4'b0001);
+    csr_write(REG_IRQ_STATUS, IRQ_ALL, 4'b0001);
     expect_csr(REG_IRQ_STATUS, 0, "config port: W1C with its byte enabled", IRQ_ILLEGAL);
     csr_write(REG_CNT_ILLEGAL, 0);
     model.clear_events();
@@ -2953,6 +2956,537 @@
   endtask
 
   // ---------------------------------------------------------------------
+  // correctable-error limit
+
+  // beats of four words: one corrected word, two, and none
+  localparam logic [31:0] CE_REGION    = 32'h0005_C000;
+  localparam logic [31:0] CE_ONE_WORD  = CE_REGION;
+  localparam logic [31:0] CE_TWO_WORDS = CE_REGION + 32'h10;
+  localparam logic [31:0] CE_CLEAN     = CE_REGION + 32'h20;
+
+  bit ce_traffic_stop;
+
+  function automatic void flip_memory_bit(logic [31:0] address, int data_bit);
+    logic [38:0] word;
+    word = u_memory.read_word(address);
+    word[data_bit] = ~word[data_bit];
+    u_memory.write_word(address, word);
+    model.write_word(address, word);
+  endfunction
+
+  // Plant a single-bit upset in element lane of vd for each lane set, at vl = 4.
+  // A later read of vd counts one corrected word for each of them, all in one cycle.
+  task automatic plant_lanes(int vd, logic [3:0] lanes, logic [31:0] value);
+    wait_idle();
+    for (int lane = 0; lane < NUM_LANES; lane++) begin
+      if (lanes[lane]) csr_write(REG_INJECT, INJECT_ECC_GO | (lane << 16) | 32'd6);
+    end
+    splat(vd, value);
+    wait_idle();
+  endtask
+
+  task automatic read_planted(int vs2);
+    dispatch(vadd_vv(21, vs2, 2));
+    wait_idle();
+  endtask
+
+  task automatic load_beat(logic [31:0] base);
+    load(24, base);
+    wait_idle();
+  endtask
+
+  task automatic restart_ce(logic [31:0] limit);
+    csr_write(REG_CNT_RF_CE, 0);
+    csr_write(REG_CNT_MEM_CE, 0);
+    csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
+    csr_write(REG_CE_LIMIT, limit);
+  endtask
+
+  task automatic expect_ce(string step, logic [31:0] register_count, logic [31:0] memory_count, bit reached);
+    expect_csr(REG_CNT_RF_CE, register_count, {"ce_limit: ", step, ": CNT_RF_CE"});
+    expect_csr(REG_CNT_MEM_CE, memory_count, {"ce_limit: ", step, ": CNT_MEM_CE"});
+    expect_csr(REG_IRQ_STATUS, reached ? IRQ_CE_LIMIT : 32'h0, {"ce_limit: ", step, ": IRQ_STATUS.CE_LIMIT"}, IRQ_CE_LIMIT);
+  endtask
+
+  // A vadd.vv reading vs2 and, delay cycles after it is accepted, a load of
+  // the beat at base. Returns the cycle after the vadd in which irq rose, or
+  // -1. Frames and clk_cfg both repeat within four cycles, so starting at a
+  // fixed phase puts the counts of the same call on the same clk_cfg edges.
+  task automatic read_and_load(int vs2, logic [31:0] base, int delay, output int rise);
+    int unsigned accepted;
+    longint start;
+    wait_idle();
+    while (cycle % 4 != 0) @(negedge clk);
+    accepted = dispatch_count;
+    dispatch(vadd_vv(21, vs2, 2));
+    while (dispatch_count == accepted) @(negedge clk);
+    start = cycle;
+    rise = -1;
+    fork
+      begin
+        repeat (delay) @(negedge clk);
+        load(24, base);
+      end
+      while (rise < 0 && cycle - start < 200) begin
+        @(negedge clk);
+        if (irq === 1'b1) rise = int'(cycle - start);
+      end
+    join
+    wait_idle();
+  endtask
+
+  // A vadd.vv reading the planted v20 and, delay cycles after it is accepted,
+  // a write. Returns the clk_cfg edge of the write, counted from the vadd,
+  // and whether irq was seen low and high until the unit was idle again.
+  task automatic write_on_count(logic [11:0] address, logic [31:0] data, int delay,
+                                output longint taken, output bit low_seen, output bit high_seen);
+    int unsigned accepted;
+    longint start;
+    bit done;
+    wait_idle();
+    while (cycle % 4 != 0) @(negedge clk);
+    accepted = dispatch_count;
+    dispatch(vadd_vv(21, 20, 2));
+    while (dispatch_count == accepted) @(negedge clk);
+    start = u_csr.now;
+    low_seen = 1'b0;
+    high_seen = 1'b0;
+    done = 1'b0;
+    fork
+      begin
+        repeat (delay) @(negedge clk);
+        u_csr.random_order = 1'b0;
+        csr_write(address, data);
+        u_csr.random_order = 1'b1;
+        taken = u_csr.write_taken_cycle - start;
+        wait_idle();
+        done = 1'b1;
+      end
+      while (!done) begin
+        @(negedge clk);
+        if (irq === 1'b0) low_seen = 1'b1;
+        if (irq === 1'b1) high_seen = 1'b1;
+      end
+    join
+  endtask
+
+  task automatic ce_traffic();
+    while (!ce_traffic_stop) begin
+      if (dispatch_queue.size() < 2) begin
+        dispatch(vadd_vv(21, 23, 2));
+        load(24, CE_TWO_WORDS);
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic test_ce_limit();
+    logic [31:0] value;
+    logic [31:0] status;
+    logic [31:0] limits [4] = '{32'h8000_0005, 32'h0100_0005, 32'h0001_0005, 32'h0000_0105};
+    logic [31:0] limit_data [4] = '{32'h8000_0005, 32'h0100_0000, 32'h0001_0000, 32'h0000_0100};
+    logic [3:0]  limit_strobes [4] = '{4'b1001, 4'b1000, 4'b1100, 4'b0110};
+    int          memory_rise;
+    int          register_rise;
+    int          pair_rise;
+    int          pair_delay;
+    int          pair_latency;
+    int          held_delay;
+    longint      held_taken;
+    longint      taken;
+    bit          low_seen;
+    bit          high_seen;
+    longint      released;
+    string       sweep;
+
+    // reset values
+    expect_csr(REG_ID, 32'h4B57_0002, "ce_limit: reset values: ID");
+    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "ce_limit: reset values: IRQ_ENABLE");
+    expect_csr(REG_CE_LIMIT, 0, "ce_limit: reset values: CE_LIMIT");
+    expect_csr(REG_IRQ_STATUS, 0, "ce_limit: reset values: IRQ_STATUS");
+
+    // Planted words: v20 in lane 0, v22 in lanes 0 and 1, v23 in all four.
+    // The scrubber is stopped, so only reads count corrected words.
+    csr_write(REG_CTRL, 0);
+    set_vl(NUM_LANES);
+    splat(19, 32'h1919);
+    plant_lanes(20, 4'b0001, 32'h2020);
+    plant_lanes(22, 4'b0011, 32'h2222);
+    plant_lanes(23, 4'b1111, 32'h2323);
+    for (int i = 0; i < 12; i++) backdoor_word(CE_REGION + 4 * i, 32'hCE00_0000 + i);
+    flip_memory_bit(CE_ONE_WORD + 4, 9);
+    flip_memory_bit(CE_TWO_WORDS, 9);
+    flip_memory_bit(CE_TWO_WORDS + 12, 30);
+    clear_errors_and_counters();
+
+    // limit 0
+    read_planted(23);
+    load_beat(CE_TWO_WORDS);
+    expect_ce("limit 0", 4, 2, 0);
+
+    // limit 1
+    restart_ce(1);
+    read_planted(20);
+    expect_ce("limit 1", 1, 0, 1);
+    check_irq("ce_limit: limit 1");
+    if (irq !== 1'b1) fail("ce_limit: limit 1: irq low with IRQ_STATUS.CE_LIMIT set and enabled");
+
+    // through CNT_RF_CE, one word at a time and then two
+    restart_ce(3);
+    for (int count = 1; count <= 3; count++) begin
+      read_planted(20);
+      expect_ce($sformatf("limit 3 through CNT_RF_CE, word %0d", count), count, 0, count == 3);
+    end
+    restart_ce(3);
+    read_planted(22);
+    expect_ce("limit 3 passed by CNT_RF_CE, words 1 and 2", 2, 0, 0);
+    read_planted(22);
+    expect_ce("limit 3 passed by CNT_RF_CE, words 3 and 4", 4, 0, 1);
+
+    // through CNT_MEM_CE
+    restart_ce(3);
+    for (int count = 1; count <= 3; count++) begin
+      load_beat(CE_ONE_WORD);
+      expect_ce($sformatf("limit 3 through CNT_MEM_CE, word %0d", count), 0, count, count == 3);
+    end
+    restart_ce(3);
+    load_beat(CE_TWO_WORDS);
+    expect_ce("limit 3 passed by CNT_MEM_CE, words 1 and 2", 0, 2, 0);
+    load_beat(CE_TWO_WORDS);
+    expect_ce("limit 3 passed by CNT_MEM_CE, words 3 and 4", 0, 4, 1);
+
+    // Limits with high bytes set, built with the byte strobes. Each is above
+    // the count in all 32 bits but not in its low bytes or as a signed number.
+    // A counter saturates only after 2^32 corrected words, which no run can
+    // reach, so the all-ones limit is only shown not to be reached early.
+    restart_ce(32'hFFFF_FFFF);
+    read_planted(23);
+    expect_ce("limit 0xFFFFFFFF", 4, 0, 0);
+    csr_write(REG_CE_LIMIT, 32'h0, 4'b0111);
+    expect_csr(REG_CE_LIMIT, 32'hFF00_0000, "ce_limit: CE_LIMIT after clearing bytes 2 to 0");
+    foreach (limits[i]) begin
+      csr_write(REG_CE_LIMIT, limit_data[i], limit_strobes[i]);
+      expect_csr(REG_CE_LIMIT, limits[i], $sformatf("ce_limit: CE_LIMIT written with strobes %b", limit_strobes[i]));
+      read_planted(20);
+      expect_ce($sformatf("limit 0x%08x", limits[i]), 5 + i, 0, 0);
+    end
+    csr_write(REG_CE_LIMIT, 32'h0, 4'b0010);
+    expect_csr(REG_CE_LIMIT, 32'h5, "ce_limit: CE_LIMIT after clearing byte 1");
+    expect_ce("limit 5 written below the count", 8, 0, 0);
+    read_planted(20);
+    expect_ce("limit 5, next counted word", 9, 0, 1);
+
+    // A limit with one high bit at each place stays above the count. The count
+    // carries into that place, so a compare that passes on a carry alone sets the bit.
+    restart_ce(0);
+    for (int place = 4; place < 32; place++) begin
+      csr_write(REG_CE_LIMIT, (32'd1 << place) | 32'd1);
+      read_planted(20);
+      expect_csr(REG_IRQ_STATUS, 0, $sformatf("ce_limit: limit 0x%08x: IRQ_STATUS.CE_LIMIT", (32'd1 << place) | 32'd1), IRQ_CE_LIMIT);
+    end
+
+    // Limit 1 against a count that doubles up to 2^12. With the limit far below,
+    // the carry comes from the count's top bit alone, so each doubling tries
+    // another place of the compare. Higher places take too long to reach. Each
+    // vadd.vv reads v23 twice, eight corrected words.
+    restart_ce(1);
+    value = 0;
+    for (int place = 3; place <= 12; place++) begin
+      int unsigned reads;
+      reads = ((1 << place) - value + 7) / 8;
+      for (int i = 0; i < int'(reads); i++) dispatch(vadd_vv(21, 23, 23));
+      wait_idle();
+      value += 8 * reads;
+      csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
+      read_planted(20);
+      value += 1;
+      expect_ce($sformatf("limit 1, count %0d", value), value, 0, 1);
+    end
+
+    // limits one above the count and at it, with the count past 12 bits
+    csr_write(REG_CE_LIMIT, value + 2);
+    csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
+    read_planted(20);
+    expect_ce($sformatf("limit %0d, one above the count", value + 2), value + 1, 0, 0);
+    read_planted(20);
+    expect_ce($sformatf("limit %0d, at the count", value + 2), value + 2, 0, 1);
+
+    // back to a count of 9 over a limit of 5
+    restart_ce(5);
+    read_planted(23);
+    read_planted(23);
+    read_planted(20);
+    expect_ce("limit 5 reached again", 9, 0, 1);
+
+    // cleared by writing 1 to it alone, set again by the next count
+    csr_write(REG_IRQ_STATUS, IRQ_ALL & ~IRQ_CE_LIMIT);
+    expect_ce("W1C of the other bits", 9, 0, 1);
+    csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT, 4'b0000);
+    expect_ce("W1C without byte enables", 9, 0, 1);
+    dispatch(32'h0000_0000);
+    wait_idle();
+    csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
+    expect_csr(REG_IRQ_STATUS, IRQ_ILLEGAL, "ce_limit: W1C of CE_LIMIT beside ILLEGAL", IRQ_ALL);
+    repeat (20) @(negedge clk);
+    expect_ce("W1C with the count above the limit", 9, 0, 0);
+    load_beat(CE_ONE_WORD);
+    expect_ce("W1C, then a memory word below the limit", 9, 1, 0);
+    read_planted(20);
+    expect_ce("W1C, then the next register word", 10, 1, 1);
+    csr_write(REG_IRQ_STATUS, IRQ_ILLEGAL);
+
+    // writes to the counters and to CE_LIMIT set nothing
+    csr_write(REG_CE_LIMIT, 1);
+    csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
+    csr_write(REG_CNT_RF_CE, 0, 4'b0010);
+    csr_write(REG_CNT_MEM_CE, 0, 4'b0000);
+    csr_write(REG_CE_LIMIT, 1);
+    expect_ce("counters written on clear bytes only", 10, 1, 0);
+    csr_write(REG_CNT_RF_CE, 0);
+    csr_write(REG_CNT_MEM_CE, 0);
+    expect_ce("counters cleared", 0, 0, 0);
+    load_beat(CE_ONE_WORD);
+    expect_ce("counters cleared, then the next counted word", 0, 1, 1);
+
+    // IRQ_ENABLE bit 4
+    csr_write(REG_IRQ_ENABLE, IRQ_ALL & ~IRQ_CE_LIMIT);
+    check_irq("ce_limit: CE_LIMIT masked");
+    if (irq !== 1'b0) fail("ce_limit: CE_LIMIT masked: irq high");
+    csr_write(REG_IRQ_ENABLE, IRQ_CE_LIMIT);
+    check_irq("ce_limit: CE_LIMIT enabled alone");
+    if (irq !== 1'b1) fail("ce_limit: CE_LIMIT enabled alone: irq low");
+    csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
+    check_irq("ce_limit: CE_LIMIT cleared");
+    if (irq !== 1'b0) fail("ce_limit: CE_LIMIT cleared: irq high");
+    csr_write(REG_IRQ_ENABLE, IRQ_ALL & ~IRQ_CE_LIMIT);
+    begin
+      bit done;
+      done = 1'b0;
+      high_seen = 1'b0;
+      fork
+        begin
+          read_planted(20);
+          done = 1'b1;
+        end
+        while (!done) begin
+          @(negedge clk);
+          if (irq !== 1'b0) high_seen = 1'b1;
+        end
+      join
+      if (high_seen) fail("ce_limit: count with CE_LIMIT masked: irq rose");
+    end
+    expect_ce("count with CE_LIMIT masked", 1, 1, 1);
+    csr_write(REG_IRQ_ENABLE, IRQ_ALL);
+    check_irq("ce_limit: CE_LIMIT unmasked");
+    if (irq !== 1'b1) fail("ce_limit: CE_LIMIT unmasked: irq low");
+
+    // Both counters in one hand-off. The delay of the load behind the vadd and
+    // its latency are swept until a memory word alone and a register word
+    // alone raise irq in the same cycle, so that both count on one clk_cfg
+    // edge. Only then are they counted together.
+    csr_write(REG_IRQ_ENABLE, IRQ_CE_LIMIT);
+    pair_delay = -1;
+    pair_latency = 2;
+    pair_rise = -1;
+    sweep = "";
+    for (int latency = 2; latency < 6 && pair_delay < 0; latency++) begin
+      u_memory.read_latency_min = latency;
+      u_memory.read_latency_max = latency;
+      for (int delay = 0; delay < 12 && pair_delay < 0; delay++) begin
+        restart_ce(1);
+        read_and_load(19, CE_ONE_WORD, delay, memory_rise);
+        restart_ce(1);
+        read_and_load(20, CE_CLEAN, delay, register_rise);
+        sweep = {sweep, $sformatf(" %0d/%0d:%0d,%0d", latency, delay, memory_rise, register_rise)};
+        if (memory_rise >= 0 && memory_rise == register_rise) begin
+          pair_delay = delay;
+          pair_latency = latency;
+          pair_rise = memory_rise;
+        end
+      end
+    end
+    note($sformatf("ce_limit: latency/delay:irq after a memory word,register word:%s", sweep));
+    if (pair_delay < 0) begin
+      fail("ce_limit: both counters: no latency and delay brought a memory and a register word to one clk_cfg edge");
+    end else begin
+      u_memory.read_latency_min = pair_latency;
+      u_memory.read_latency_max = pair_latency;
+      restart_ce(2);
+      read_and_load(20, CE_TWO_WORDS, pair_delay, memory_rise);
+      if (memory_rise != pair_rise) begin
+        fail($sformatf("ce_limit: both counters, CNT_MEM_CE reaching 2: irq rose after %0d cycles (-1 for never), not %0d", memory_rise, pair_rise));
+      end
+      expect_ce("both counters, CNT_MEM_CE reaching 2", 1, 2, 1);
+      restart_ce(2);
+      read_and_load(22, CE_ONE_WORD, pair_delay, memory_rise);
+      if (memory_rise != pair_rise) begin
+        fail($sformatf("ce_limit: both counters, CNT_RF_CE reaching 2: irq rose after %0d cycles (-1 for never), not %0d", memory_rise, pair_rise));
+      end
+      expect_ce("both counters, CNT_RF_CE reaching 2", 2, 1, 1);
+      restart_ce(2);
+      read_and_load(20, CE_ONE_WORD, pair_delay, memory_rise);
+      if (memory_rise >= 0) fail($sformatf("ce_limit: both counters, neither reaching 2: irq rose after %0d cycles", memory_rise));
+      expect_ce("both counters, neither reaching 2", 1, 1, 0);
+    end
+    u_memory.read_latency_min = 2;
+    u_memory.read_latency_max = 2;
+
+    // A W1C on the edge of a count leaves the bit set. The write is swept over
+    // the count: before it irq drops and comes back, on its edge irq stays
+    // high, and after it the bit is gone.
+    restart_ce(1);
+    held_delay = -1;
+    held_taken = 0;
+    sweep = "";
+    for (int delay = 0; delay < 24; delay++) begin
+      string outcome;
+      csr_read(REG_IRQ_STATUS, status);
+      if (status[4] !== 1'b1) read_planted(20);
+      write_on_count(REG_IRQ_STATUS, IRQ_CE_LIMIT, delay, taken, low_seen, high_seen);
+      csr_read(REG_IRQ_STATUS, status);
+      if (!low_seen && status[4] === 1'b1) begin
+        outcome = "kept";
+        if (held_delay < 0) begin
+          held_delay = delay;
+          held_taken = taken;
+        end
+      end else if (low_seen && status[4] === 1'b1) begin
+        outcome = "set again";
+        if (held_delay >= 0) fail($sformatf("ce_limit: W1C on a count: set again at delay %0d, after the edge of the count", delay));
+      end else if (low_seen && status[4] !== 1'b1) begin
+        outcome = "cleared";
+      end else begin
+        outcome = "lost";
+        fail($sformatf("ce_limit: W1C on a count: bit cleared with irq high throughout, delay %0d", delay));
+      end
+      sweep = {sweep, $sformatf(" %0d:%s", taken, outcome)};
+      if (outcome == "cleared") break;
+    end
+    note($sformatf("ce_limit: W1C edge:outcome%s", sweep));
+    if (held_delay < 0) fail("ce_limit: W1C on a count: no write on the edge of the count kept the bit");
+
+    // A counter write on the edge of a count clears the counter and then
+    // counts, and only the value after that is judged.
+    if (held_delay >= 0) begin
+      csr_write(REG_CE_LIMIT, 2);
+      csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
+      write_on_count(REG_CNT_RF_CE, 0, held_delay, taken, low_seen, high_seen);
+      if (taken != held_taken) begin
+        fail($sformatf("ce_limit: counter write on a count: taken on edge %0d, the count's edge is %0d", taken, held_taken));
+      end
+      if (high_seen) fail("ce_limit: counter write on a count: irq rose");
+      expect_ce("counter write on a count", 1, 0, 0);
+    end
+
+    // configuration reset alone in mid-traffic, read and write in its first cycle
+    csr_write(REG_IRQ_ENABLE, IRQ_ALL);
+    restart_ce(1);
+    read_planted(20);
+    expect_ce("before a configuration reset", 1, 0, 1);
+    ce_traffic_stop = 1'b0;
+    fork
+      ce_traffic();
+      begin
+        repeat (40) @(negedge clk);
+        fork
+          begin
+            assert_resets(0, 1);
+            released = u_csr.now;
+            if (!u_csr.read_busy || csr_arvalid !== 1'b1 || !u_csr.write_busy || csr_awvalid !== 1'b1) begin
+              fail("ce_limit: configuration reset in traffic: read and write not waiting when the reset ended");
+            end
+          end
+          begin
+            repeat (6) @(negedge clk);
+            csr_read(REG_CE_LIMIT, value);
+          end
+          begin
+            repeat (6) @(negedge clk);
+            u_csr.random_order = 1'b0;
+            csr_write(REG_CTRL, 0);
+            u_csr.random_order = 1'b1;
+          end
+        join
+        note($sformatf("ce_limit: read and write %0d and %0d cycles after the configuration reset ended",
+                       u_csr.read_taken_cycle - released, u_csr.write_taken_cycle - released));
+        if (value !== 0) fail($sformatf("ce_limit: configuration reset in traffic: CE_LIMIT 0x%08x in the first access", value));
+        repeat (40) @(negedge clk);
+        ce_traffic_stop = 1'b1;
+      end
+    join
+    wait_idle();
+    model.clear_events();
+    expect_csr(REG_CE_LIMIT, 0, "ce_limit: configuration reset in traffic: CE_LIMIT");
+    expect_csr(REG_IRQ_STATUS, 0, "ce_limit: configuration reset in traffic: IRQ_STATUS.CE_LIMIT", IRQ_CE_LIMIT);
+    expect_csr(REG_IRQ_ENABLE, IRQ_ALL, "ce_limit: configuration reset in traffic: IRQ_ENABLE");
+    read_counter(REG_CNT_RF_CE, value);
+    if (value == 0) fail("ce_limit: configuration reset in traffic: no register word counted after it");
+    read_counter(REG_CNT_MEM_CE, value);
+    if (value == 0) fail("ce_limit: configuration reset in traffic: no memory word counted after it");
+    check_irq("ce_limit: configuration reset in traffic");
+
+    fork
+      begin
+        assert_resets(0, 1);
+        released = u_csr.now;
+        if (!u_csr.write_busy || csr_awvalid !== 1'b1 || csr_wvalid !== 1'b1) begin
+          fail("ce_limit: configuration reset: write of CE_LIMIT not waiting when the reset ended");
+        end
+      end
+      begin
+        repeat (6) @(negedge clk);
+        u_csr.random_order = 1'b0;
+        csr_write(REG_CE_LIMIT, 5);
+        u_csr.random_order = 1'b1;
+      end
+    join
+    note($sformatf("ce_limit: write %0d cycles after the configuration reset ended", u_csr.write_taken_cycle - released));
+    csr_write(REG_CTRL, 0);
+    expect_csr(REG_CE_LIMIT, 5, "ce_limit: CE_LIMIT written in the first cycle after a configuration reset");
+
+    // core reset alone in mid-traffic
+    restart_ce(5);
+    read_planted(23);
+    read_planted(20);
+    expect_ce("before a core reset", 5, 0, 1);
+    ce_traffic_stop = 1'b0;
+    fork
+      ce_traffic();
+      begin
+        repeat (40) @(negedge clk);
+        assert_resets(1, 0);
+        ce_traffic_stop = 1'b1;
+      end
+    join
+    released = u_csr.now;
+    fork
+      csr_read(REG_CE_LIMIT, value);
+      begin
+        drop_dispatch();
+        model.reset_core();
+        core_in_reset = 1'b0;
+      end
+    join
+    note($sformatf("ce_limit: read %0d cycles after the core reset ended", u_csr.read_taken_cycle - released));
+    if (u_csr.read_taken_cycle - released > 3) fail("ce_limit: core reset: the first read came late");
+    if (value !== 5) fail($sformatf("ce_limit: core reset: CE_LIMIT 0x%08x in the first access", value));
+    expect_csr(REG_IRQ_STATUS, IRQ_CE_LIMIT, "ce_limit: core reset: IRQ_STATUS.CE_LIMIT", IRQ_CE_LIMIT);
+    check_irq("ce_limit: core reset");
+    wait_core_ready();
+    set_vl(NUM_LANES);
+    plant_lanes(20, 4'b0001, 32'h2020);
+    csr_write(REG_IRQ_STATUS, IRQ_CE_LIMIT);
+    read_counter(REG_CNT_RF_CE, value);
+    if (value < 5) fail($sformatf("ce_limit: core reset: CNT_RF_CE %0d, below its 5 before the reset", value));
+    read_planted(20);
+    expect_csr(REG_CNT_RF_CE, value + 1, "ce_limit: core reset, then the next counted word: CNT_RF_CE");
+    expect_csr(REG_IRQ_STATUS, IRQ_CE_LIMIT, "ce_limit: core reset, then the next counted word: IRQ_STATUS.CE_LIMIT", IRQ_CE_LIMIT);
+    expect_csr(REG_CE_LIMIT, 5, "ce_limit: core reset: CE_LIMIT");
+
+    dump_and_compare("ce_limit");
+  endtask
+
+  // ---------------------------------------------------------------------
   // run
 
   initial begin
@@ -2992,6 +3526,7 @@
       "resets":    test_resets();
       "order":     test_order();
       "operand":   begin irq_quiet = 1'b1; test_operand(); end
+      "ce_limit":  test_ce_limit();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
 
