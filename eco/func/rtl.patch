diff -ruN a/rtl/sf_config.sv b/rtl/sf_config.sv
--- a/rtl/sf_config.sv
+++ b/rtl/sf_config.sv
@@ -19,6 +19,7 @@
   input  logic         flush_busy,
   input  logic [4:0]   tracker_live,
   output logic [15:0]  way_disable,
+  output logic [15:0]  way_disable_next,
   output logic         scrub_enable,
   output logic [23:0]  scrub_interval,
   output logic         inject_armed,
@@ -36,7 +37,9 @@
   input  logic         error_valid,
   input  logic         error_uncorrectable,
   input  logic [3:0]   error_way,
-  input  logic [10:0]  error_set
+  input  logic [10:0]  error_set,
+  output logic         uncorrectable_seen,
+  output logic         uncorrectable_clear
 );
 
   localparam logic [7:0] WAY_DISABLE = 8'h00;
@@ -61,9 +64,12 @@
 
   assign access_ready = !rst;
 
-  // Control registers
+  // Control registers. The pipeline drops a victim pick that the next value
+  // disables, so that a read decides with the value in force in its P5.
   logic control_clk;
 
+  assign way_disable_next = write_way_disable ? access_data[15:0] : way_disable;
+
   sf_clock_gate u_control_gate (
     .clk        (clk),
     .enable     (rst || write_way_disable || write_scrub),
@@ -171,6 +177,8 @@
   logic        report_clk;
 
   assign report_start = uncorrectable_next && !seen_uncorrectable;
+  assign uncorrectable_seen = seen_uncorrectable;
+  assign uncorrectable_clear = write_status && access_data[1];
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/sf_filter_pipe.sv b/rtl/sf_filter_pipe.sv
--- a/rtl/sf_filter_pipe.sv
+++ b/rtl/sf_filter_pipe.sv
@@ -22,7 +22,10 @@
   output logic                        stage6_retry,
   output logic [15:0]                 stage6_damaged,
   output logic                        stage6_damaged_pick,
+  output logic                        stage6_report,
+  output logic                        stage6_stale,
   input  logic [15:0]                 way_disable,
+  input  logic [15:0]                 way_disable_next,
   input  logic                        inject_armed,
   input  logic                        inject_double,
   input  logic [3:0]                  inject_way,
@@ -46,6 +49,8 @@
   output logic                        count_remote_snoop,
   output logic                        count_corrected,
   output logic                        count_uncorrectable,
+  output logic                        completion_error,
+  input  logic                        uncorrectable_seen,
   output logic                        error_valid,
   output logic                        error_uncorrectable,
   output logic [3:0]                  error_way,
@@ -285,11 +290,25 @@
   logic [3:0] cluster_bit;
   logic [3:0] core_bit;
 
+  // Drop a read's victim pick that WAY_DISABLE disables in P5. A write taken
+  // in P3 or P4 comes after the pick, and the read must not take the way, so
+  // P5 finds the level without it. A flush keeps its way, which is always
+  // disabled. The pick as made is kept beside it for P5.
+  logic [15:0] disabled_next;
+  logic        read4;
+  logic [7:0]  pick_global5;
+  logic [7:0]  pick_cluster5;
+
+  assign disabled_next = ways_from_disable(way_disable_next);
+  assign read4 = operation4.kind == OP_READ_SHARED || operation4.kind == OP_READ_UNIQUE;
+
   always_ff @(posedge stage5_clk) begin
     operation5 <= operation4;
     held5 <= held4;
-    victim_global5 <= victim_global4;
-    victim_cluster5 <= victim_cluster4;
+    victim_global5 <= victim_global4 & ~(disabled_next[7:0] & {8{read4}});
+    victim_cluster5 <= victim_cluster4 & ~(disabled_next[15:8] & {8{read4}});
+    pick_global5 <= victim_global4;
+    pick_cluster5 <= victim_cluster4;
     is_read <= operation4.kind == OP_READ_SHARED || operation4.kind == OP_READ_UNIQUE;
     is_unique <= operation4.kind == OP_READ_UNIQUE;
     is_evict <= operation4.kind == OP_EVICT;
@@ -579,6 +598,36 @@
   assign global_victim = read_global_victim || flush_global_victim;
   assign cluster_victim = read_cluster_victim || flush_cluster_victim;
 
+  // A level whose pick was dropped is stuck only for that reason, unless the
+  // pick was damaged, which P5 never takes. Such a try is tried again at once
+  // and reports nothing, and the next try decides.
+  logic [7:0] dropped_global;
+  logic [7:0] dropped_cluster;
+  logic       stale;
+
+  assign dropped_global = pick_global5 & ~victim_global5 & ~way_uncorrectable[7:0];
+  assign dropped_cluster = pick_cluster5 & ~victim_cluster5 & ~way_uncorrectable[15:8];
+  assign stale = (global_stuck && dropped_global != '0) || (cluster_stuck && dropped_cluster != '0);
+
+  // Report at this try when the level that needs the new entry is left with
+  // damaged and disabled ways only. Scrub may be off, so nothing else would
+  // read the set while the read waits. A held way is left to the tracker.
+  logic report_global;
+  logic report_cluster;
+  logic report_early;
+  logic report;
+  logic report_again;
+
+  assign report_global = global_stuck && !global_other && held5[7:0] == '0 && way_uncorrectable[7:0] != '0;
+  assign report_cluster = cluster_stuck && !cluster_other && own_held == '0 && own_uncorrectable != '0;
+  assign report_early = report_global || report_cluster;
+  assign report = !operation5.reported && way_uncorrectable != '0 && (done || report_early);
+
+  // A request that has reported records again, uncounted, while ERR_STATUS
+  // bit 1 is clear. P6 reads the bit, so a clear taken before the report
+  // cycle counts.
+  assign report_again = operation5.reported && report_early;
+
   // Invalidate victims
   logic [3:0]      invalidate_global;
   logic [3:0][3:0] global_cores;
@@ -717,7 +766,14 @@
   logic                   global_victim6;
   logic                   corrected6;
   logic                   uncorrectable6;
+  logic                   stale6;
+  logic                   damaged_stale6;
+  logic                   report6;
+  logic                   report_again6;
+  logic                   report_cluster6;
+  logic                   cluster_way6;
   logic [3:0]             error_way6;
+  logic [15:0]            disabled6;
   logic                   stage6_clk;
 
   sf_clock_gate u_stage6_gate (
@@ -762,7 +818,14 @@
     global_victim6 <= done && global_victim;
     corrected6 <= done && way_corrected != '0;
     uncorrectable6 <= done && way_uncorrectable != '0;
+    stale6 <= stale;
+    damaged_stale6 <= stale && damaged_pick;
+    report6 <= report && !stale;
+    report_again6 <= report_again && !stale;
+    report_cluster6 <= report_cluster && !report_global;
+    cluster_way6 <= !own_uncorrectable[0];
     error_way6 <= error_way5;
+    disabled6 <= disabled;
   end
 
   // Apply the retry to the invalidations in P6
@@ -861,10 +924,21 @@
   assign count_global_victim = valid6 && global_victim6;
   assign count_remote_snoop = valid6 && !retry6 && operation6.kind == OP_SNOOP;
   assign count_corrected = valid6 && corrected6;
-  assign count_uncorrectable = valid6 && uncorrectable6;
-  assign error_valid = valid6 && (corrected6 || uncorrectable6);
-  assign error_uncorrectable = uncorrectable6;
-  assign error_way = error_way6;
+
+  // A request that has reported writes no record while its read still finds
+  // an uncorrectable word. Its corrected words are still counted.
+  logic record_again;
+
+  assign record_again = valid6 && report_again6 && !uncorrectable_seen;
+  assign count_uncorrectable = valid6 && report6;
+  assign completion_error = valid6 && uncorrectable6;
+  assign error_valid = valid6 && (report6 || record_again || (corrected6 && !uncorrectable6));
+  assign error_uncorrectable = report6 || record_again;
+
+  // An early report names the lowest damaged way of the level that blocks
+  // the read. Only the cluster level needs a new choice, because the lowest
+  // damaged way of all is global whenever the global level blocks.
+  assign error_way = report_cluster6 ? {1'b1, operation6.cluster, cluster_way6} : error_way6;
   assign error_set = operation6.line[13:3];
 
   // Show the stages to ingress
@@ -872,8 +946,10 @@
   assign stage_operation = {operation6, operation5, operation4, operation3, operation2};
   assign stage2_free_seen = free_seen2;
   assign stage6_free_seen = free_seen6 || retry_soon6;
+  assign stage6_stale = stale6;
   assign stage6_retry = retry6;
-  assign stage6_damaged_pick = damaged_pick6;
+  assign stage6_damaged_pick = damaged_pick6 || damaged_stale6;
+  assign stage6_report = report6;
 
   // The way banks hold their flags until the next read is captured at the
   // end of P6, so the flags in P6 are still this operation's.
@@ -892,6 +968,29 @@
         assert (!(write_request[way] && !init_active && way_uncorrectable[way] && !(operation6.kind == OP_FLUSH && operation6.flush_way[way])))
           else $error("sf_filter_pipe: uncorrectable word in way %0d written back by an operation other than its flush", way);
       end
+      assert (!(valid6 && report6 && operation6.reported))
+        else $error("sf_filter_pipe: request of cluster %0d reported its uncorrectable error again", operation6.cluster);
+      assert (!(valid6 && report6 && retry6 && (retry_soon6 || !(operation6.kind == OP_READ_SHARED || operation6.kind == OP_READ_UNIQUE))))
+        else $error("sf_filter_pipe: a try that does not wait reported an uncorrectable error");
+      assert (!(valid6 && report_again6 && (!retry6 || retry_soon6 || report6 || !operation6.reported)))
+        else $error("sf_filter_pipe: request of cluster %0d recorded again at a try that does not wait over damaged ways", operation6.cluster);
+
+      // Check that no read reaches P5 with a pick that is disabled there
+      assert (!(valid5 && is_read && ((victim_global5 & disabled[7:0]) != '0 || (victim_cluster5 & disabled[15:8]) != '0)))
+        else $error("sf_filter_pipe: read of cluster %0d reached P5 with a disabled victim pick", operation5.cluster);
+      assert (!(valid6 && stale6 && (!retry6 || report6 || report_again6)))
+        else $error("sf_filter_pipe: a try with a dropped victim pick took effect or reported");
+
+      // Check a read's victim where its take is final, against the
+      // WAY_DISABLE value of P5 that disabled6 keeps for this check alone
+      for (int way = 0; way < GLOBAL_WAYS; way++) begin
+        assert (!(valid6 && !retry6 && global_victim6 && operation6.kind != OP_FLUSH && way_new6[way] && (!way_valid[way] || disabled6[way])))
+          else $error("sf_filter_pipe: global way %0d taken as victim while empty or disabled", way);
+      end
+      for (int way = 8; way < WAYS; way++) begin
+        assert (!(valid6 && !retry6 && allocate_victim6 && operation6.kind != OP_FLUSH && way_new6[way] && (!way_valid[way] || disabled6[way])))
+          else $error("sf_filter_pipe: cluster way %0d taken as victim while empty or disabled", way);
+      end
     end
   end
 
diff -ruN a/rtl/sf_ingress.sv b/rtl/sf_ingress.sv
--- a/rtl/sf_ingress.sv
+++ b/rtl/sf_ingress.sv
@@ -56,7 +56,10 @@
   input  logic                             stage6_free_seen,
   input  logic                             stage6_retry,
   input  logic [15:0]                      stage6_damaged,
-  input  logic                             stage6_damaged_pick
+  input  logic                             stage6_damaged_pick,
+  input  logic                             stage6_report,
+  input  logic                             stage6_stale,
+  input  logic                             uncorrectable_clear
 );
 
   // Alternate issue and idle cycles so that reads and writes keep their
@@ -192,6 +195,7 @@
   // Ways that each cluster's request found damaged at its earlier tries,
   // global ways 7:0 and the cluster's own pair above them
   logic [3:0][9:0] damaged_ways;
+  logic [3:0]      reported;
 
   // Select the operation. Every term is zero without a grant, so the tracker
   // compare behind it stays still at idle.
@@ -222,6 +226,7 @@
         issue_operation.id = pending_data[cluster][11:4];
         issue_operation.line = pending_data[cluster][51:12];
         issue_operation.damaged_ways = damaged_ways[cluster];
+        issue_operation.reported = reported[cluster];
       end
     end
   end
@@ -341,6 +346,25 @@
   assign retried = finished & {SOURCES{stage6_retry}};
   assign disable_changed = disable_seen != way_disable;
 
+  // Wait for a free entry after a tracker match or a retry, unless one was
+  // freed while the operation was in flight. The next value keeps its own
+  // net, reset included, so that the functional ECO finds it in the layout.
+  (* keep *) logic [SOURCES-1:0] waiting_next;
+
+  always_comb begin
+    if (rst || free_event || disable_changed) begin
+      waiting_next = '0;
+    end
+    else begin
+      waiting_next = waiting
+                   | (killed & {SOURCES{kill_match && !stage2_free_seen}})
+                   | (retried & {SOURCES{!stage6_free_seen}});
+    end
+    if (!rx_valid) begin
+      waiting_next[SOURCE_LINK] = 1'b0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       busy <= '0;
@@ -352,19 +376,10 @@
       busy <= (busy | grant) & ~killed & ~finished;
       disable_seen <= way_disable;
 
-      // Wait for a free entry after a tracker match or a retry, unless one was
-      // freed while the operation was in flight
-      if (free_event || disable_changed) begin
-        waiting <= '0;
-      end
-      else begin
-        waiting <= waiting
-                 | (killed & {SOURCES{kill_match && !stage2_free_seen}})
-                 | (retried & {SOURCES{!stage6_free_seen}});
-      end
-      if (!rx_valid) begin
-        waiting[SOURCE_LINK] <= 1'b0;
-      end
+      // Wake every source when ERR_STATUS bit 1 is cleared, so that a read
+      // that waits over damaged ways records again. A try whose victim pick
+      // was dropped is tried again at once.
+      waiting <= waiting_next & ~{SOURCES{uncorrectable_clear}} & ~(retried & {SOURCES{stage6_stale}});
 
       // Skip one slot after a set conflict
       backoff <= (backoff & {SOURCES{!slot}}) | (killed & {SOURCES{!kill_match}});
@@ -391,6 +406,24 @@
     end
   end
 
+  // Mark a waiting request that has reported its error. Unlike the damaged
+  // ways, the mark survives a WAY_DISABLE change, so the request counts once.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      reported <= '0;
+    end
+    else begin
+      for (int cluster = 0; cluster < 4; cluster++) begin
+        if (done[SOURCE_CLUSTER + cluster]) begin
+          reported[cluster] <= 1'b0;
+        end
+        else if (retried[SOURCE_CLUSTER + cluster] && stage6_report) begin
+          reported[cluster] <= 1'b1;
+        end
+      end
+    end
+  end
+
   // Release the source once its operation has taken effect
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -478,6 +511,8 @@
       for (int cluster = 0; cluster < 4; cluster++) begin
         assert (damaged_tries[cluster] <= 4'd10)
           else $error("sf_ingress: request of cluster %0d tried again at once after %0d damaged picks", cluster, damaged_tries[cluster]);
+        assert (!(finished[SOURCE_CLUSTER + cluster] && stage6_report && reported[cluster]))
+          else $error("sf_ingress: request of cluster %0d counted its uncorrectable error twice", cluster);
       end
     end
   end
diff -ruN a/rtl/sf_pkg.sv b/rtl/sf_pkg.sv
--- a/rtl/sf_pkg.sv
+++ b/rtl/sf_pkg.sv
@@ -22,6 +22,9 @@
   localparam int SOURCE_CLUSTER = 3;
 
   typedef struct packed {
+    // Kept first, so that every other field keeps its bit positions and the
+    // layout's register names
+    logic               reported;
     op_kind_t           kind;
     logic [SOURCES-1:0] source;
     logic [1:0]         cluster;
diff -ruN a/rtl/sf_slice.sv b/rtl/sf_slice.sv
--- a/rtl/sf_slice.sv
+++ b/rtl/sf_slice.sv
@@ -149,6 +149,7 @@
   logic [COUNT_WIDTH-1:0]          live_count;
   logic [COUNT_WIDTH-1:0]          free_count;
   logic [15:0]                     way_disable;
+  logic [15:0]                     way_disable_next;
   logic                            scrub_enable;
   logic [23:0]                     scrub_interval;
   logic                            inject_armed;
@@ -164,6 +165,9 @@
   logic                            count_remote_snoop;
   logic                            count_corrected;
   logic                            count_uncorrectable;
+  logic                            completion_error;
+  logic                            uncorrectable_seen;
+  logic                            uncorrectable_clear;
   logic                            error_valid;
   logic                            error_uncorrectable;
   logic [3:0]                      error_way;
@@ -190,6 +194,8 @@
   logic                            stage6_retry;
   logic [15:0]                     stage6_damaged;
   logic                            stage6_damaged_pick;
+  logic                            stage6_report;
+  logic                            stage6_stale;
   logic [INDEX_WIDTH-1:0]          free_first;
   logic [INDEX_WIDTH-1:0]          free_second;
   logic [1:0]                      allocate;
@@ -296,7 +302,7 @@
   );
 
   always_ff @(posedge entry_error_clk) begin
-    entry_error[allocate_index[1]] <= count_uncorrectable;
+    entry_error[allocate_index[1]] <= completion_error;
   end
 
   // Select by comparing each index, so that no index past the last entry
@@ -373,6 +379,7 @@
     .flush_busy          (flush_busy),
     .tracker_live        (5'(live_count)),
     .way_disable         (way_disable),
+    .way_disable_next    (way_disable_next),
     .scrub_enable        (scrub_enable),
     .scrub_interval      (scrub_interval),
     .inject_armed        (inject_armed),
@@ -390,7 +397,9 @@
     .error_valid         (error_valid),
     .error_uncorrectable (error_uncorrectable),
     .error_way           (error_way),
-    .error_set           (error_set)
+    .error_set           (error_set),
+    .uncorrectable_seen  (uncorrectable_seen),
+    .uncorrectable_clear (uncorrectable_clear)
   );
 
   // Scrub and flush walker
@@ -463,7 +472,10 @@
     .stage6_free_seen   (stage6_free_seen),
     .stage6_retry       (stage6_retry),
     .stage6_damaged     (stage6_damaged),
-    .stage6_damaged_pick(stage6_damaged_pick)
+    .stage6_damaged_pick(stage6_damaged_pick),
+    .stage6_report      (stage6_report),
+    .stage6_stale       (stage6_stale),
+    .uncorrectable_clear(uncorrectable_clear)
   );
 
   // Tracker
@@ -549,7 +561,10 @@
     .stage6_retry        (stage6_retry),
     .stage6_damaged      (stage6_damaged),
     .stage6_damaged_pick (stage6_damaged_pick),
+    .stage6_report       (stage6_report),
+    .stage6_stale        (stage6_stale),
     .way_disable         (way_disable),
+    .way_disable_next    (way_disable_next),
     .inject_armed        (inject_armed),
     .inject_double       (inject_double),
     .inject_way          (inject_way),
@@ -573,6 +588,8 @@
     .count_remote_snoop  (count_remote_snoop),
     .count_corrected     (count_corrected),
     .count_uncorrectable (count_uncorrectable),
+    .completion_error    (completion_error),
+    .uncorrectable_seen  (uncorrectable_seen),
     .error_valid         (error_valid),
     .error_uncorrectable (error_uncorrectable),
     .error_way           (error_way),
