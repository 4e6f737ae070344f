diff --git a/rtl/top/vpu_csr.sv b/rtl/top/vpu_csr.sv
index 2bd8d9b..a85c29d 100644
--- a/rtl/top/vpu_csr.sv
+++ b/rtl/top/vpu_csr.sv
@@ -283,19 +283,37 @@ module vpu_csr (
     ((counter_counts[COUNTER_RF_CE] && limit_reached[COUNTER_RF_CE]) ||
      (counter_counts[COUNTER_MEM_CE] && limit_reached[COUNTER_MEM_CE]));
 
+  // completed sweeps, core side
+  // A sweep that SCRUB_SWEEPS counts is held like the other core events until the next
+  // hand-off edge, where it sets IRQ_STATUS bit 5.
+  logic sweep_counted;
+  logic sweep_pending;
+
+  vpu_csr_event #(
+    .EVENT_BITS(1),
+    .COUNT_BITS(1)
+  ) u_sweep_done (
+    .clk       (clk),
+    .core_rst_n(core_rst_n),
+    .take      (take),
+    .events    (sweep_counted),
+    .pending   (sweep_pending)
+  );
+
   // interrupt status
-  logic [4:0] irq_status;
-  logic [4:0] irq_enable;
-  logic [4:0] irq_set;
-  logic [4:0] irq_clear;
+  logic [5:0] irq_status;
+  logic [5:0] irq_enable;
+  logic [5:0] irq_set;
+  logic [5:0] irq_clear;
 
   assign irq_set[0] = take && pending[COUNTER_RF_UE] != '0;
   assign irq_set[1] = take && pending[COUNTER_MEM_UE] != '0;
   assign irq_set[2] = take && pending[COUNTER_ILLEGAL] != '0;
   assign irq_set[3] = take && hard_fault_pending;
   assign irq_set[4] = ce_limit_reached;
+  assign irq_set[5] = take && sweep_pending;
 
-  assign irq_clear = (write_en && write_index == INDEX_IRQ_STATUS && write_strobe[0]) ? write_data[4:0] : '0;
+  assign irq_clear = (write_en && write_index == INDEX_IRQ_STATUS && write_strobe[0]) ? write_data[5:0] : '0;
 
   always_ff @(posedge clk_cfg) begin
     if (!cfg_rst_n) begin
@@ -322,7 +340,7 @@ module vpu_csr (
   always_ff @(posedge clk_cfg) begin
     if (!cfg_rst_n) begin
       scrub_enable <= 1'b1;
-      irq_enable   <= 5'h1F;
+      irq_enable   <= 6'h1F;
       pace         <= 16'h0040;
       inject_bit_a <= '0;
       inject_bit_b <= '0;
@@ -334,7 +352,7 @@ module vpu_csr (
         scrub_enable <= write_data[0];
       end
       if (write_index == INDEX_IRQ_ENABLE && write_strobe[0]) begin
-        irq_enable <= write_data[4:0];
+        irq_enable <= write_data[5:0];
       end
       if (write_index == INDEX_SCRUB_PACE) begin
         pace <= (pace & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
@@ -511,15 +529,16 @@ module vpu_csr (
     .perf_commits(perf_commits),
     .perf_first  (perf_first),
     .perf_last   (perf_last),
-    .scrub_sweeps(scrub_sweeps),
-    .scrub_last  (scrub_last)
+    .scrub_sweeps (scrub_sweeps),
+    .scrub_last   (scrub_last),
+    .sweep_counted(sweep_counted)
   );
 
   // revision, in tie cells
   logic [7:0] revision;
 
   vpu_csr_revision #(
-    .VALUE(8'h02)
+    .VALUE(8'h03)
   ) u_revision (
     .revision(revision)
   );
@@ -531,8 +550,8 @@ module vpu_csr (
       INDEX_ID:           read_value = {ID_BASE, revision};
       INDEX_CTRL:         read_value = {31'b0, scrub_enable};
       INDEX_STATUS:       read_value = {15'b0, status_vill, status_vl, 5'b0, status_init, status_busy, status_hard_fault};
-      INDEX_IRQ_STATUS:   read_value = {27'b0, irq_status};
-      INDEX_IRQ_ENABLE:   read_value = {27'b0, irq_enable};
+      INDEX_IRQ_STATUS:   read_value = {26'b0, irq_status};
+      INDEX_IRQ_ENABLE:   read_value = {26'b0, irq_enable};
       INDEX_SCRUB_PACE:   read_value = {16'b0, pace};
       INDEX_SCRUB_SWEEPS: read_value = scrub_sweeps;
       INDEX_SCRUB_LAST:   read_value = scrub_last;
diff --git a/rtl/top/vpu_csr_perf.sv b/rtl/top/vpu_csr_perf.sv
index b698637..efc1e5c 100644
--- a/rtl/top/vpu_csr_perf.sv
+++ b/rtl/top/vpu_csr_perf.sv
@@ -10,7 +10,8 @@ module vpu_csr_perf (
   output logic [31:0] perf_first,
   output logic [31:0] perf_last,
   output logic [31:0] scrub_sweeps,
-  output logic [31:0] scrub_last
+  output logic [31:0] scrub_last,
+  output logic        sweep_counted
 );
 
   // cycle count, wraps
@@ -58,7 +59,8 @@ module vpu_csr_perf (
   logic [31:0] sweep_cycles;
   logic [31:0] sweep_length;
 
-  assign sweep_length = (sweep_cycles == '1) ? sweep_cycles : sweep_cycles + 32'd1;
+  assign sweep_length  = (sweep_cycles == '1) ? sweep_cycles : sweep_cycles + 32'd1;
+  assign sweep_counted = sweep_done && scrub_sweeps != '1;
 
   // The first sweep is timed from the last cycle of the core reset.
   always_ff @(posedge clk) begin
