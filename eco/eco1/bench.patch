diff --git a/designs/dlt_cluster.json b/designs/dlt_cluster.json
index 1322e5c..b71d0c2 100644
--- a/designs/dlt_cluster.json
+++ b/designs/dlt_cluster.json
@@ -52,7 +52,7 @@
       "+test=walkskip",
       "+test=prevpage +then=slotshare,ingressburst,fullsetscan",
       "+test=query +then=logedge",
-      "+test=apberr +then=filterlanes,resetfilter,countscan,pagerate",
+      "+test=apberr +then=filterlanes,resetfilter,countscan,pagerate,overflowcount,overflowreset",
       "+test=resetcore +seed=4",
       "+test=resetapb +seed=5",
       "+test=resetboth +seed=6"
diff --git a/designs/dlt_tracker.json b/designs/dlt_tracker.json
index 03d9032..7d31a0d 100644
--- a/designs/dlt_tracker.json
+++ b/designs/dlt_tracker.json
@@ -60,7 +60,7 @@
       "+test=walkskip",
       "+test=prevpage +then=slotshare,ingressburst,fullsetscan",
       "+test=query +then=logedge",
-      "+test=apberr +then=filterlanes,resetfilter,countscan,pagerate",
+      "+test=apberr +then=filterlanes,resetfilter,countscan,pagerate,overflowcount,overflowreset",
       "+test=resetcore +seed=4",
       "+test=resetapb +seed=5",
       "+test=resetboth +seed=6"
diff -ruN a/model/dlt_model.py b/model/dlt_model.py
--- a/model/dlt_model.py	2026-12-26 04:06:50.614384688 +0000
+++ b/model/dlt_model.py	2026-12-26 04:06:50.616773992 +0000
@@ -14,6 +14,7 @@
 REG_ID, REG_CMD, REG_STATUS, REG_EPOCH = 0x000, 0x004, 0x008, 0x00C
 REG_PAGES, REG_CLEANS, REG_QUERIES, REG_HITS = 0x010, 0x014, 0x018, 0x01C
 COUNTERS = {REG_PAGES: "pages", REG_CLEANS: "cleans", REG_QUERIES: "queries", REG_HITS: "hits"}
+REG_OVERFLOWS = 0x020                  # release 1.3
 
 
 # BLOOM HASH
@@ -86,7 +87,7 @@
         self.init_busy = True
         self.walks = [None] * SLICES
         self.walk_overflow = [False] * SLICES
-        self.counters = dict(pages=0, cleans=0, queries=0, hits=0)
+        self.counters = dict(pages=0, cleans=0, queries=0, hits=0, overflows=0)
 
     @property
     def parity(self):
@@ -182,6 +183,8 @@
                         self.lines[index] = CLEAN
                         must.append(index)
             self.counters["cleans"] += len(must)
+            if walk is not None and self.walk_overflow[s]:
+                self.counters["overflows"] += 1
             self.walks[s] = None
             result.append((must, may))
         return result
@@ -226,6 +229,8 @@
             return False, self.epoch & 0xFFFFFFFF
         if offset in COUNTERS:
             return False, self.counters[COUNTERS[offset]] & 0xFFFFFFFF
+        if offset == REG_OVERFLOWS:
+            return False, self.counters["overflows"] & 0xFFFFFFFF
         return True, 0
 
     def apb_write(self, address, data):
diff -ruN a/tb/dlt_cluster_tb.sv b/tb/dlt_cluster_tb.sv
--- a/tb/dlt_cluster_tb.sv	2026-12-26 04:06:50.603471420 +0000
+++ b/tb/dlt_cluster_tb.sv	2026-12-26 04:06:50.605905539 +0000
@@ -2347,6 +2347,296 @@
     count_check();
   endtask
 
+  // OVERFLOWS
+  // Each test gives every overflowed partition the same 516 first-dirtying events, one page a slice,
+  // cleans all but four lines a bank, and holds the last clean request of the walk. Partitions released
+  // in the same cycle then end their walks in the same cycle, since they are identical and hold
+  // identical state.
+  localparam logic [11:0] REG_OVERFLOWS = 12'h020;
+  localparam int OVERFLOW_LINES = 129;   // per bank, 516 a partition
+  localparam int LOGGED_LINES = 128;     // per bank, exactly the 512 that the log holds
+  localparam int DIRTY_LINES = 4;        // per bank, left dirty for the walk
+  localparam int OVERFLOW_CLEAR = 0;
+  localparam int OVERFLOW_READ = 1;
+  localparam int OVERFLOW_NONE = 2;
+
+  logic [31:0] overflows_expected = 0;
+  realtime last_request_time [4];
+
+  always @(posedge clk)
+    for (int s = 0; s < 4; s++)
+      if (cr_valid[s] && cr_ready[s] && rst_n)
+        last_request_time[s] = $realtime;
+
+  task automatic overflow_fill(logic [3:0] overflowed, logic [3:0] logged);
+    logic [35:0] page [4];
+    for (int s = 0; s < 4; s++)
+      page[s] = new_page();
+    @(posedge clk);
+    for (int s = 0; s < 4; s++)
+      for (int b = 0; b < 4; b++) begin
+        int lines = overflowed[s] ? OVERFLOW_LINES : logged[s] ? LOGGED_LINES : 0;
+        for (int i = 0; i < lines; i++)
+          file_events[s * 4 + b].push_back(pack_event((s * 4 + b) * 8192 + (127 + 3 * i) * 16 + i % 16, OP_DIRTY,
+                                                      page[s]));
+        for (int i = 0; i < lines - DIRTY_LINES; i++)
+          file_events[s * 4 + b].push_back(pack_event((s * 4 + b) * 8192 + (127 + 3 * i) * 16 + i % 16, OP_CLEAN,
+                                                      page[s]));
+      end
+    wait_idle();
+  endtask
+
+  // The walks of overflowed partitions stop with only their last clean request left
+  task automatic overflow_epoch(logic [3:0] overflowed, logic [3:0] logged);
+    int waited = 0;
+    wait_walks();
+
+    // Each slice repeats one page, which the partition inserts once an epoch,
+    // and the page count does not follow repeated pages
+    pages_known = 0;
+    overflow_fill(overflowed, logged);
+    if (!cleared_since[!sb_parity])
+      clear_filter();
+    for (int s = 0; s < 4; s++)
+      clean_limit[s] = overflowed[s] ? 4 * DIRTY_LINES - 1 : -1;
+    flip(1);
+    for (int s = 0; s < 4; s++)
+      while (overflowed[s] && !(clean_limit[s] == 0 && cr_valid[s]) && waited < 20000) begin
+        @(negedge clk);
+        waited++;
+      end
+    if (waited >= 20000)
+      fail($sformatf("bench: walks of slices %b never reached their last clean request", overflowed));
+    cycles(100);
+    expect_read(REG_STATUS, 32'(overflowed) << 4, 32'(overflowed) << 4, 0);
+    expect_read(REG_OVERFLOWS, overflows_expected, 32'hFFFFFFFF, 0);
+  endtask
+
+  // Reads after a release alternate STATUS and OVERFLOWS until the walks of group have ended. Every
+  // OVERFLOWS read returns the count before or after the walks of group, all counted in one cycle.
+  // Once STATUS has shown them busy and then ended, or once a read has returned the count after,
+  // every later read must return the count after.
+  task automatic overflow_watch(logic [3:0] group, logic [31:0] count_before, logic [31:0] count_after, bit counted,
+                                bit settled_when_ended);
+    logic [31:0] data;
+    bit error;
+    bit ended = 0;
+    for (int n = 0; n < 60 && !ended; n++) begin
+      read_register(REG_STATUS, data, error);
+      if ((data[7:4] & group) != 0 && (data[7:4] & group) != group)
+        fail($sformatf("bench: STATUS %h, walks of slices %b did not end together", data, group));
+      if (counted && (data[7:4] & group) != 0)
+        fail($sformatf("STATUS %h shows walks of slices %b busy after OVERFLOWS counted them", data, group));
+      if ((data[7:4] & group) != 0)
+        settled_when_ended = 1;
+      ended = (data[7:4] & group) == 0;
+      read_register(REG_OVERFLOWS, data, error);
+      if (error || (data != count_before && data != count_after))
+        fail($sformatf("OVERFLOWS %h error %0d around the walk ends of slices %b, expected %h or %h", data, error,
+                       group, count_before, count_after));
+      else if (ended && settled_when_ended && data != count_after)
+        fail($sformatf("OVERFLOWS %h after STATUS showed the walks of slices %b ended, expected %h", data, group, count_after));
+      else if (counted && data != count_after)
+        fail($sformatf("OVERFLOWS %h after an earlier read returned %h", data, count_after));
+      counted |= data == count_after && count_before != count_after;
+    end
+    if (!ended)
+      fail($sformatf("walks of slices %b did not end", group));
+    for (int s = 0; s < 4; s++)
+      for (int t = 0; t < s; t++)
+        if (group[s] && group[t] && last_request_time[s] != last_request_time[t])
+          fail($sformatf("bench: last clean requests of slices %0d and %0d were not accepted in one cycle", t, s));
+  endtask
+
+  // The last clean requests of group are taken offset cycles after the setup phase of an OVERFLOWS read
+  // or a CLRCNT
+  task automatic overflow_release(logic [3:0] group, int kind, int offset);
+    logic [31:0] count_before = overflows_expected;
+    logic [31:0] count_after = overflows_expected + $countones(group);
+    logic [31:0] data;
+    bit error;
+    bit done;
+    if (kind == OVERFLOW_NONE) begin
+      @(negedge clk);
+      for (int s = 0; s < 4; s++)
+        if (group[s])
+          clean_limit[s] = -1;
+      overflow_watch(group, count_before, count_after, 0, 1);
+      overflows_expected = count_after;
+    end else begin
+      fork
+        if (kind == OVERFLOW_READ)
+          apb(0, REG_OVERFLOWS, 0, data, error, done);
+        else
+          apb(1, REG_CMD, CMD_CLRCNT, data, error, done);
+        begin
+          @(posedge apb_psel);
+          repeat (offset) @(negedge clk);
+          for (int s = 0; s < 4; s++)
+            if (group[s])
+              clean_limit[s] = -1;
+        end
+      join
+      if (!done || error)
+        fail($sformatf("%s around the walk ends of slices %b: done %0d error %0d",
+                       kind == OVERFLOW_READ ? "OVERFLOWS read" : "CLRCNT", group, done, error));
+      if (kind == OVERFLOW_READ) begin
+        $display("OVERFLOWS read with the last clean requests of slices %b taken %0d cycles after its setup: %h, count before %h",
+                 group, offset, data, count_before);
+        if (data != count_before && data != count_after)
+          fail($sformatf("OVERFLOWS %h in the read that met the walk ends of slices %b, expected %h or %h", data,
+                         group, count_before, count_after));
+        overflow_watch(group, count_before, count_after, data == count_after && count_before != count_after, 1);
+        overflows_expected = count_after;
+      end else begin
+        // The walks end in the cycle of the CLRCNT or later, count 0, or before it, count group
+        overflow_watch(group, 0, $countones(group), 0, 0);
+        read_register(REG_OVERFLOWS, data, error);
+        $display("CLRCNT with the last clean requests of slices %b taken %0d cycles after its setup: OVERFLOWS %h",
+                 group, offset, data);
+        overflows_expected = data == $countones(group) ? data : 0;
+      end
+    end
+  endtask
+
+  task automatic overflow_epoch_end(logic [3:0] overflowed);
+    wait_walks();
+    expect_read(REG_STATUS, 32'(overflowed) << 8, 32'h00000FF0, 0);
+    expect_read(REG_OVERFLOWS, overflows_expected, 32'hFFFFFFFF, 0);
+  endtask
+
+  task automatic overflow_count();
+    wait_init();
+    overflows_expected = 0;
+    expect_read(REG_OVERFLOWS, 0, 32'hFFFFFFFF, 0);
+    expect_write(REG_OVERFLOWS, 32'hFFFFFFFF, 1);
+    expect_write(REG_OVERFLOWS, CMD_FLIP, 1);
+    expect_read(REG_OVERFLOWS, 0, 32'hFFFFFFFF, 0);
+    expect_read(REG_EPOCH, 0, 32'hFFFFFFFF, 0);
+
+    // Slice 0 logs exactly 512 lines and is not counted
+    overflow_epoch(4'b1110, 4'b0001);
+    overflow_release(4'b1110, OVERFLOW_READ, 20);
+    overflow_epoch_end(4'b1110);
+
+    overflow_epoch(4'b1111, 4'b0000);
+    overflow_release(4'b1111, OVERFLOW_READ, 35);
+    overflow_epoch_end(4'b1111);
+    expect_write(REG_OVERFLOWS, 32'h0, 1);
+    expect_read(REG_OVERFLOWS, overflows_expected, 32'hFFFFFFFF, 0);
+
+    expect_write(REG_CMD, CMD_CLRCNT, 0);
+    overflows_expected = 0;
+    expect_read(REG_OVERFLOWS, 0, 32'hFFFFFFFF, 0);
+    quiesce();
+    count_check();
+  endtask
+
+  task automatic overflow_reset();
+    bit done;
+    bit reset_over = 0;
+    logic [31:0] read_data [100];
+    bit read_error [100];
+    realtime read_end [100];
+    int reads = 0;
+    int in_reset = 0;
+    wait_init();
+    overflows_expected = 0;
+
+    // The core reset below also clears the CLEANS count that this CLRCNT may leave one off
+    overflow_epoch(4'b1111, 4'b0000);
+    overflow_release(4'b1000, OVERFLOW_CLEAR, 30);
+
+    // APB reset alone while one walk waits for its last clean request
+    overflow_release(4'b0011, OVERFLOW_NONE, 0);
+    fork
+      reset_pulse(0, 1, 40.0);
+      begin
+        @(posedge presetn);
+        expect_read(REG_OVERFLOWS, overflows_expected, 32'hFFFFFFFF, 0);
+      end
+    join
+    expect_read(REG_STATUS, 32'h00000040, 32'h000000F0, 0);
+    overflow_release(4'b0100, OVERFLOW_READ, 50);
+    overflow_epoch_end(4'b1111);
+
+    // Core reset while every walk is held, with OVERFLOWS read throughout
+    overflow_fill(4'b1111, 4'b0000);
+    clear_filter();
+    clean_hold = 4'hF;
+    flip(1);
+    cycles(300);
+    expect_read(REG_STATUS, 32'h000000F0, 32'h000000F0, 0);
+    fork
+      begin
+        cycles(40 + below(40));
+        reset_pulse(1, 0, 200.0);
+        wait (core_edge_release > core_edge0);
+        reset_over = 1;
+      end
+      while (!(reset_over && rst_n && reads > 0 && read_end[reads - 1] > core_edge_release + 25.0) && reads < 100) begin
+        apb(0, REG_OVERFLOWS, 0, read_data[reads], read_error[reads], done);
+        read_end[reads] = apb_complete_time;
+        if (!done)
+          fail("OVERFLOWS read cut by a reset of the core alone");
+        reads++;
+      end
+    join
+    for (int n = 0; n < reads; n++) begin
+      int end_edge = read_end[n] < core_edge0 ? -1 : pclk_edges(read_end[n], core_edge0);
+      if (end_edge < 0 && (read_error[n] || read_data[n] != overflows_expected))
+        fail($sformatf("OVERFLOWS %h error %0d before a core reset, expected %h", read_data[n], read_error[n],
+                       overflows_expected));
+      if (end_edge >= 0 && end_edge < 3 && (read_error[n] || (read_data[n] != overflows_expected && read_data[n] != 0)))
+        fail($sformatf("OVERFLOWS %h error %0d at edge %0d of a core reset, expected %h or 0", read_data[n],
+                       read_error[n], end_edge, overflows_expected));
+      if (end_edge >= 3 && read_end[n] < core_edge_release + 25.0)
+        in_reset++;
+      if (verbose)
+        $display("OVERFLOWS read %0d around a core reset: %h error %0d at edge %0d", n, read_data[n], read_error[n],
+                 end_edge);
+    end
+    $display("OVERFLOWS reads around a core reset: %0d, %0d of them from edge 3 to edge R+2", reads, in_reset);
+    if (read_error[reads - 1] || read_data[reads - 1] != 0)
+      fail($sformatf("OVERFLOWS %h error %0d in the first read after a core reset, expected 0", read_data[reads - 1],
+                     read_error[reads - 1]));
+    overflows_expected = 0;
+    clean_hold = 4'h0;
+    wait_init();
+    expect_read(REG_STATUS, 32'h0, 32'h000000F0, 0);
+    cycles(300);
+    expect_read(REG_OVERFLOWS, 0, 32'hFFFFFFFF, 0);
+    quiesce();
+    count_check();
+  endtask
+
+`ifdef OVERFLOWS_BACKDOOR
+  // RTL only: the count is loaded near its end through the hierarchy
+  task automatic overflow_load(logic [31:0] value);
+    @(negedge clk);
+    dut.u_regs.u_overflow_count.count = value;
+    overflows_expected = value;
+    expect_read(REG_OVERFLOWS, value, 32'hFFFFFFFF, 0);
+  endtask
+
+  task automatic overflow_wrap();
+    wait_init();
+    overflows_expected = 0;
+    overflow_epoch(4'b1111, 4'b0000);
+    overflow_load(32'hFFFFFFFF);
+    overflow_release(4'b0100, OVERFLOW_NONE, 0);
+    overflow_load(32'hFFFFFFFE);
+    overflow_release(4'b1011, OVERFLOW_NONE, 0);
+    overflow_epoch_end(4'b1111);
+    overflow_epoch(4'b1111, 4'b0000);
+    overflow_load(32'hFFFFFFFF);
+    overflow_release(4'b1111, OVERFLOW_READ, 30);
+    overflow_epoch_end(4'b1111);
+    quiesce();
+    count_check();
+  endtask
+`endif
+
   // FOLLOW-ON TESTS
   // A run can go on with further tests, each after a core reset, so that new
   // tests do not add to the number of runs.
@@ -2382,6 +2672,11 @@
         "fullsetscan": full_set_scan();
         "countscan": count_scan();
         "pagerate": page_rate();
+        "overflowcount": overflow_count();
+        "overflowreset": overflow_reset();
+`ifdef OVERFLOWS_BACKDOOR
+        "overflowwrap": overflow_wrap();
+`endif
         default: fail({"unknown follow-on test ", name});
       endcase
       name = "";
@@ -2559,6 +2854,11 @@
       "resetfilter": reset_filters();
       "logedge": log_edge();
       "pageflood": page_flood();
+      "overflowcount": overflow_count();
+      "overflowreset": overflow_reset();
+`ifdef OVERFLOWS_BACKDOOR
+      "overflowwrap": overflow_wrap();
+`endif
       "backtoback", "fullslots", "prevpage", "query", "apberr", "walkclose":
         run_program({"tests/cases/", test_name, ".mem"});
       "walkskip": begin
diff -ruN a/tests/cases/apberr.mem b/tests/cases/apberr.mem
--- a/tests/cases/apberr.mem	2026-12-26 04:06:50.625468003 +0000
+++ b/tests/cases/apberr.mem	2026-12-26 04:06:50.627654117 +0000
@@ -9,7 +9,7 @@
 4000000400000000
 40000002444c5401
 4000000d00000000
-4800002000000000
+4000002000000000
 38000020ffffffff
 4800002400000000
 38000024ffffffff
@@ -28,6 +28,8 @@
 3800001400000001
 3800001800000001
 3800001c00000001
+3800002000000001
+3800002100000001
 3800000400000000
 3800000400000003
 3800000400000005
@@ -220,6 +222,8 @@
 4000001800000000
 4000001c00000000
 4000000c00000002
+4000002000000000
+4000002300000000
 98000000000005dc
 200000000000000c
 400000080006f000
@@ -228,6 +232,7 @@
 4000001800000000
 4000001c00000000
 4000000c00000000
+4000002000000000
 2804f0000004f000
 e000000000000000
 4000001000000000
diff -ruN a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
--- a/tests/cases/gen_cases.py	2026-12-26 04:06:50.636273147 +0000
+++ b/tests/cases/gen_cases.py	2026-12-26 04:06:50.638593482 +0000
@@ -7,7 +7,8 @@
 
 from dlt_model import (BANKS, CMD_CLEAR, CMD_CLRCNT, CMD_FLIP, COUNTERS, LOG_ENTRIES, MASKS, Cluster, OP_CLEAN,
                        OP_DIRTY, OP_INVALIDATE, OP_RESERVED, PAGE_MASK, REG_CLEANS, REG_CMD, REG_EPOCH, REG_HITS,
-                       REG_ID, REG_STATUS, SLICES, bloom_index, bloom_indices, clean_request, event_word, line_index)
+                       REG_ID, REG_OVERFLOWS, REG_STATUS, SLICES, bloom_index, bloom_indices, clean_request,
+                       event_word, line_index)
 
 # Program words, opcode in bits 63:60
 EV, POLL, WRITE, READ, MASK, QUERY, QWAIT, CRREADY = range(1, 9)
@@ -971,7 +972,7 @@
     for address in [0x020, 0x024, 0x03C, 0x100, 0x800, 0xFFC]:
         program.read(address)
         program.write(address, 0xFFFFFFFF)
-    for address in [REG_ID, REG_STATUS, REG_EPOCH] + sorted(COUNTERS):
+    for address in [REG_ID, REG_STATUS, REG_EPOCH] + sorted(COUNTERS) + [REG_OVERFLOWS, REG_OVERFLOWS | 1]:
         program.write(address, CMD_FLIP)
     for value in [0, 3, 5, 6, 7, 8, 0x11, 0x101, 0x80000001, 0xFFFFFFFF]:
         assert not program.command(value)
@@ -1010,10 +1011,16 @@
     program.clear_end()
     program.counters()
 
+    # Walks without an overflow are not counted
+    assert not any(program.model.walk_overflow)
+    program.read(REG_OVERFLOWS)
+    program.read(REG_OVERFLOWS | 3)
+
     # Accesses during a long core reset
     program.core_reset(1500)
     program.init_end()
     program.counters()
+    program.read(REG_OVERFLOWS)
     return program
 
 
diff -ruN a/tests/eco1/run_wrap.sh b/tests/eco1/run_wrap.sh
--- a/tests/eco1/run_wrap.sh	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/eco1/run_wrap.sh	2026-12-26 04:06:50.653888284 +0000
@@ -0,0 +1,19 @@
+#!/bin/sh
+set -e
+cd "$(dirname "$0")/../.."
+out=build/eco1_wrap
+platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
+cells=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
+files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/dlt_cluster.json"))["files"]))')
+
+# The bench loads the count through the hierarchy, so this build takes the RTL only
+rm -rf "$out"
+mkdir -p "$out"
+verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
+  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DOVERFLOWS_BACKDOOR \
+  --binary --build-jobs 4 --Mdir "$out/obj" --top-module dlt_cluster_tb -o bench \
+  -Itb -Imodels -Irtl "$cells" $files tb/dlt_cluster_tb.sv > "$out/build.log" 2>&1 || { grep "%Error" "$out/build.log"; exit 1; }
+
+"$out/obj/bench" +verilator+seed+1 +test=overflowwrap +period_ns=0.909 > "$out/run.log" 2>&1 || true
+grep "BENCH" "$out/run.log"
+[ "$(grep BENCH "$out/run.log" | tail -1)" = "BENCH PASS" ]
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py	2026-12-26 04:06:50.647301740 +0000
+++ b/tests/test_model.py	2026-12-26 04:06:50.649738814 +0000
@@ -72,7 +72,7 @@
     cluster.finish_init()
     assert cluster.apb_write(0x004, 3)
     assert cluster.apb_write(REG_ID, CMD_FLIP)
-    assert cluster.apb_read(0x020) == (True, 0)
+    assert cluster.apb_read(0x024) == (True, 0)
     assert cluster.apb_read(REG_EPOCH | 2) == (False, 0)
     cluster.event(0, 0, 0, 0, OP_DIRTY, 1)
     assert cluster.command(CMD_FLIP)
