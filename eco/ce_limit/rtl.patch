--- a/rtl/top/vpu_csr.sv
+++ b/rtl/top/vpu_csr.sv
@@ -84,9 +84,12 @@
   localparam logic [9:0] INDEX_PERF_FIRST   = 10'd18;
   localparam logic [9:0] INDEX_PERF_LAST    = 10'd19;
   localparam logic [9:0] INDEX_CYCLE        = 10'd20;
+  localparam logic [9:0] INDEX_CE_LIMIT     = 10'd21;
 
-  localparam logic [31:0] ID_VALUE = 32'h4B57_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4B57_0002;
   localparam int COUNTERS = 6;
+  localparam int COUNTER_RF_CE   = 0;
+  localparam int COUNTER_MEM_CE  = 3;
   localparam int COUNTER_RF_UE   = 1;
   localparam int COUNTER_MEM_UE  = 4;
   localparam int COUNTER_ILLEGAL = 5;
@@ -201,6 +204,31 @@
 
   // error counters
   logic [31:0] counter [COUNTERS];
+  logic [31:0] ce_limit;
+  logic        limit_reached [COUNTERS];
+  logic        counter_counts [COUNTERS];
+
+  // carry out of the sum of two words, by a tree of generate and propagate pairs
+  localparam int TREE_WIDTHS [7] = '{33, 17, 9, 5, 3, 2, 1};
+
+  function automatic logic carry_out(input logic [32:0] first, input logic [32:0] second);
+    logic [32:0] generate_bits;
+    logic [32:0] propagate_bits;
+    generate_bits  = first & second;
+    propagate_bits = first | second;
+    for (int level = 0; level < 6; level++) begin
+      for (int k = 0; k < 17; k++) begin
+        if (k < TREE_WIDTHS[level] / 2) begin
+          generate_bits[k]  = generate_bits[2*k+1] | (propagate_bits[2*k+1] & generate_bits[2*k]);
+          propagate_bits[k] = propagate_bits[2*k+1] & propagate_bits[2*k];
+        end else if (k == TREE_WIDTHS[level] / 2 && TREE_WIDTHS[level] % 2 == 1) begin
+          generate_bits[k]  = generate_bits[TREE_WIDTHS[level] - 1];
+          propagate_bits[k] = propagate_bits[TREE_WIDTHS[level] - 1];
+        end
+      end
+    end
+    return generate_bits[0];
+  endfunction
 
   for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
     logic        written;
@@ -208,6 +236,8 @@
     logic [31:0] kept;
     logic [31:0] added;
     logic [32:0] sum;
+    logic [33:0] compare_sum;
+    logic [33:0] compare_carry;
 
     // A write zeroes the enabled bytes, then this edge's hand-off is added.
     assign written = write_en && write_index == INDEX_COUNTER + 10'(i);
@@ -224,20 +254,48 @@
     end
 
     assign counter[i] = value;
+
+    // Whether this edge's count leaves the counter at or above CE_LIMIT, as the sign of
+    // kept + pending - CE_LIMIT. A row of full adders takes the three words to two, and
+    // a tree gives the carry into the sign bit. Synthesis maps a compare of the sum to a
+    // ripple chain, which the pending count from the core clock can't pass in one clk
+    // cycle. A sum past 32 bits saturates and reaches any limit, as the sign shows too.
+    assign compare_sum   = {2'b0, kept} ^ {2'b0, pending[i]} ^ ~{2'b0, ce_limit};
+    assign compare_carry = {1'b0, (kept & pending[i]) | (kept & ~ce_limit) | (pending[i] & ~ce_limit), 1'b1};
+    assign limit_reached[i]  = !(compare_sum[33] ^ compare_carry[33] ^ carry_out(compare_sum[32:0], compare_carry[32:0]));
+    assign counter_counts[i] = take && pending[i] != '0;
+  end
+
+  // correctable-error limit
+  // IRQ_STATUS bit 4 is set on an edge that counts a corrected word in CNT_RF_CE or
+  // CNT_MEM_CE and leaves that counter at or above a nonzero limit.
+  logic ce_limit_reached;
+
+  always_ff @(posedge clk_cfg) begin
+    if (!cfg_rst_n) begin
+      ce_limit <= '0;
+    end else if (write_en && write_index == INDEX_CE_LIMIT) begin
+      ce_limit <= (ce_limit & ~byte_mask) | (write_data & byte_mask);
+    end
   end
 
+  assign ce_limit_reached = ce_limit != '0 &&
+    ((counter_counts[COUNTER_RF_CE] && limit_reached[COUNTER_RF_CE]) ||
+     (counter_counts[COUNTER_MEM_CE] && limit_reached[COUNTER_MEM_CE]));
+
   // interrupt status
-  logic [3:0] irq_status;
-  logic [3:0] irq_enable;
-  logic [3:0] irq_set;
-  logic [3:0] irq_clear;
+  logic [4:0] irq_status;
+  logic [4:0] irq_enable;
+  logic [4:0] irq_set;
+  logic [4:0] irq_clear;
 
   assign irq_set[0] = take && pending[COUNTER_RF_UE] != '0;
   assign irq_set[1] = take && pending[COUNTER_MEM_UE] != '0;
   assign irq_set[2] = take && pending[COUNTER_ILLEGAL] != '0;
   assign irq_set[3] = take && hard_fault_pending;
+  assign irq_set[4] = ce_limit_reached;
 
-  assign irq_clear = (write_en && write_index == INDEX_IRQ_STATUS && write_strobe[0]) ? write_data[3:0] : '0;
+  assign irq_clear = (write_en && write_index == INDEX_IRQ_STATUS && write_strobe[0]) ? write_data[4:0] : '0;
 
   always_ff @(posedge clk_cfg) begin
     if (!cfg_rst_n) begin
@@ -264,7 +322,7 @@
   always_ff @(posedge clk_cfg) begin
     if (!cfg_rst_n) begin
       scrub_enable <= 1'b1;
-      irq_enable   <= 4'hF;
+      irq_enable   <= 5'h1F;
       pace         <= 16'h0040;
       inject_bit_a <= '0;
       inject_bit_b <= '0;
@@ -276,7 +334,7 @@
         scrub_enable <= write_data[0];
       end
       if (write_index == INDEX_IRQ_ENABLE && write_strobe[0]) begin
-        irq_enable <= write_data[3:0];
+        irq_enable <= write_data[4:0];
       end
       if (write_index == INDEX_SCRUB_PACE) begin
         pace <= (pace & ~byte_mask[15:0]) | (write_data[15:0] & byte_mask[15:0]);
@@ -464,8 +522,8 @@
       INDEX_ID:           read_value = ID_VALUE;
       INDEX_CTRL:         read_value = {31'b0, scrub_enable};
       INDEX_STATUS:       read_value = {15'b0, status_vill, status_vl, 5'b0, status_init, status_busy, status_hard_fault};
-      INDEX_IRQ_STATUS:   read_value = {28'b0, irq_status};
-      INDEX_IRQ_ENABLE:   read_value = {28'b0, irq_enable};
+      INDEX_IRQ_STATUS:   read_value = {27'b0, irq_status};
+      INDEX_IRQ_ENABLE:   read_value = {27'b0, irq_enable};
       INDEX_SCRUB_PACE:   read_value = {16'b0, pace};
       INDEX_SCRUB_SWEEPS: read_value = scrub_sweeps;
       INDEX_SCRUB_LAST:   read_value = scrub_last;
@@ -482,6 +540,7 @@
       INDEX_PERF_FIRST:   read_value = perf_first;
       INDEX_PERF_LAST:    read_value = perf_last;
       INDEX_CYCLE:        read_value = cycle;
+      INDEX_CE_LIMIT:     read_value = ce_limit;
       default:            read_value = '0;
     endcase
   end
@@ -509,9 +568,4 @@
     end
   end
 
-  // data bits with no field
-  logic unused_data;
-
-  assign unused_data = ^{write_data[31:25], write_data[23], write_data[19:18]};
-
 endmodule
