diff -ruN a/designs/dlt_cluster.json b/designs/dlt_cluster.json
--- a/designs/dlt_cluster.json	2026-12-26 03:59:01.586514799 +0000
+++ b/designs/dlt_cluster.json	2026-12-26 03:59:01.746999342 +0000
@@ -23,6 +23,7 @@
     "rtl/dlt_page_merge.sv",
     "rtl/dlt_bloom.sv",
     "rtl/dlt_query.sv",
+    "rtl/dlt_overflow_count.sv",
     "rtl/dlt_regs.sv",
     "rtl/dlt_apb.sv",
     "rtl/dlt_cluster.sv"
diff -ruN a/designs/dlt_tracker.json b/designs/dlt_tracker.json
--- a/designs/dlt_tracker.json	2026-12-26 03:59:01.586591743 +0000
+++ b/designs/dlt_tracker.json	2026-12-26 03:59:01.747221588 +0000
@@ -40,6 +40,7 @@
       "rtl/dlt_page_merge.sv",
       "rtl/dlt_bloom.sv",
       "rtl/dlt_query.sv",
+      "rtl/dlt_overflow_count.sv",
       "rtl/dlt_regs.sv",
       "rtl/dlt_apb.sv",
       "rtl/dlt_cluster.sv",
diff -ruN a/rtl/dlt_apb.sv b/rtl/dlt_apb.sv
--- a/rtl/dlt_apb.sv	2026-12-26 03:59:01.583088473 +0000
+++ b/rtl/dlt_apb.sv	2026-12-26 03:59:01.592224141 +0000
@@ -41,6 +41,7 @@
   logic        response_sync;
   logic        setup;
   logic        in_range;
+  logic        in_overflows;
   logic [2:0]  index;
   logic        command_known;
   logic        forward;
@@ -58,6 +59,7 @@
   // setup phase fell into the last cycles of the reset synchronizer.
   assign setup         = apb_psel;
   assign in_range      = apb_paddr[11:5] == '0;
+  assign in_overflows  = apb_paddr[11:2] == 10'h008;
   assign index         = apb_paddr[4:2];
   assign command_known = apb_pwdata == 32'd1 || apb_pwdata == 32'd2 || apb_pwdata == 32'd4;
 
@@ -79,6 +81,9 @@
         end
         forward = core_rst_n;
       end
+    end else if (in_overflows && !apb_pwrite) begin
+      // OVERFLOWS crosses with index 0, which ID never uses
+      forward = core_rst_n;
     end
   end
 
diff -ruN a/rtl/dlt_overflow_count.sv b/rtl/dlt_overflow_count.sv
--- a/rtl/dlt_overflow_count.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/dlt_overflow_count.sv	2026-12-26 03:59:01.592372639 +0000
@@ -0,0 +1,36 @@
+// Count of walks that ended with their partition's overflow flag set.
+module dlt_overflow_count (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        clear,
+  input  logic [3:0]  walk_busy,
+  input  logic [3:0]  walk_overflow,
+  output logic [31:0] count
+);
+
+  logic [3:0] walk_busy_last;
+  logic [3:0] ended;
+  logic [2:0] ended_count;
+
+  // A walk ends in the cycle in which its WALK_BUSY bit falls, and the
+  // partition's overflow flag holds that walk's value until the next walk.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      walk_busy_last <= '0;
+    end else begin
+      walk_busy_last <= walk_busy;
+    end
+  end
+
+  assign ended       = walk_busy_last & ~walk_busy & walk_overflow;
+  assign ended_count = 3'(ended[0]) + 3'(ended[1]) + 3'(ended[2]) + 3'(ended[3]);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || clear) begin
+      count <= '0;
+    end else begin
+      count <= count + 32'(ended_count);
+    end
+  end
+
+endmodule
diff -ruN a/rtl/dlt_regs.sv b/rtl/dlt_regs.sv
--- a/rtl/dlt_regs.sv	2026-12-26 03:59:01.583014284 +0000
+++ b/rtl/dlt_regs.sv	2026-12-26 03:59:01.592435667 +0000
@@ -37,6 +37,7 @@
   input  logic        query_hit
 );
 
+  localparam logic [2:0] REG_OVERFLOWS = 3'd0;
   localparam logic [2:0] REG_STATUS  = 3'd2;
   localparam logic [2:0] REG_EPOCH   = 3'd3;
   localparam logic [2:0] REG_PAGES   = 3'd4;
@@ -61,6 +62,7 @@
   logic [31:0] cleans;
   logic [31:0] queries;
   logic [31:0] hits;
+  logic [31:0] overflows;
 
   // REQUEST CROSSING
   dlt_sync u_request_sync (
@@ -108,9 +110,11 @@
   assign status = {13'd0, pages_idle, filter_clear, events_idle, walk_overflow, walk_busy,
                    1'b0, init_busy, clear_busy, epoch[0]};
 
-  // Only reads of STATUS to HITS come across, so HITS takes the default.
+  // Reads of OVERFLOWS and of STATUS to HITS come across, so HITS takes the
+  // default.
   always_comb begin
     case (command_code)
+      REG_OVERFLOWS: read_data = overflows;
       REG_STATUS:  read_data = status;
       REG_EPOCH:   read_data = epoch;
       REG_PAGES:   read_data = pages;
@@ -166,4 +170,14 @@
     end
   end
 
+  // OVERFLOWED WALKS
+  dlt_overflow_count u_overflow_count (
+    .clk            (clk),
+    .rst_n          (rst_n),
+    .clear          (clear_counters),
+    .walk_busy      (walk_busy),
+    .walk_overflow  (walk_overflow),
+    .count          (overflows)
+  );
+
 endmodule
