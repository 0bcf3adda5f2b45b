diff -ruN a/rtl/sf_config.sv b/rtl/sf_config.sv
--- a/rtl/sf_config.sv
+++ b/rtl/sf_config.sv
@@ -36,7 +36,9 @@
   input  logic         error_valid,
   input  logic         error_uncorrectable,
   input  logic [3:0]   error_way,
-  input  logic [10:0]  error_set
+  input  logic [10:0]  error_set,
+  output logic         uncorrectable_seen,
+  output logic         uncorrectable_clear
 );
 
   localparam logic [7:0] WAY_DISABLE = 8'h00;
@@ -171,6 +173,8 @@
   logic        report_clk;
 
   assign report_start = uncorrectable_next && !seen_uncorrectable;
+  assign uncorrectable_seen = seen_uncorrectable;
+  assign uncorrectable_clear = write_status && access_data[1];
 
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/sf_filter_pipe.sv b/rtl/sf_filter_pipe.sv
--- a/rtl/sf_filter_pipe.sv
+++ b/rtl/sf_filter_pipe.sv
@@ -22,6 +22,7 @@
   output logic                        stage6_retry,
   output logic [15:0]                 stage6_damaged,
   output logic                        stage6_damaged_pick,
+  output logic                        stage6_report,
   input  logic [15:0]                 way_disable,
   input  logic                        inject_armed,
   input  logic                        inject_double,
@@ -46,6 +47,8 @@
   output logic                        count_remote_snoop,
   output logic                        count_corrected,
   output logic                        count_uncorrectable,
+  output logic                        completion_error,
+  input  logic                        uncorrectable_seen,
   output logic                        error_valid,
   output logic                        error_uncorrectable,
   output logic [3:0]                  error_way,
@@ -564,7 +567,15 @@
   logic global_victim;
   logic cluster_victim;
 
-  assign retry = (is_read && (global_stuck || cluster_stuck || overflow)) || flush_retry;
+  // A WAY_DISABLE write taken in P3 or P4 can disable the picked way, or
+  // leave it empty, after the pick. Such a try is retried at once like any
+  // other retry, which cancels its writes in P6 and keeps the check off the
+  // way commands.
+  logic stale_victim;
+
+  assign stale_victim = (read_global_victim && (victim_global5 & (disabled[7:0] | ~way_valid[7:0])) != '0)
+                     || (read_cluster_victim && (victim_cluster5 & (disabled[15:8] | ~way_valid[15:8])) != '0);
+  assign retry = (is_read && (global_stuck || cluster_stuck || overflow || stale_victim)) || flush_retry;
 
   // A victim pick that found an uncorrectable word tries again at once while
   // another way of that level is eligible. Ingress keeps the damaged ways
@@ -572,13 +583,33 @@
   // eligible way waits for a tracker entry to be freed.
   logic damaged_pick;
 
-  assign retry_soon = is_read && (global_stuck || cluster_stuck) && !(global_stuck && !global_other) && !(cluster_stuck && !cluster_other);
+  assign retry_soon = (is_read && (global_stuck || cluster_stuck) && !(global_stuck && !global_other) && !(cluster_stuck && !cluster_other))
+                   || stale_victim;
   assign damaged_pick = (global_stuck && (victim_global5 & way_uncorrectable[7:0]) != '0)
                      || (cluster_stuck && (requester_victim & own_uncorrectable) != '0);
   assign done = valid5 && !retry;
   assign global_victim = read_global_victim || flush_global_victim;
   assign cluster_victim = read_cluster_victim || flush_cluster_victim;
 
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
+  assign report_early = (report_global || report_cluster) && !stale_victim;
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
@@ -668,7 +699,9 @@
   assign held_cluster_way = {requester, own_hit ? own_way_hit[1] : new_cluster_way[1]};
   assign held_global_way = encode8(global_hit ? way_hit[7:0] : new_global_way);
 
-  // Report one error, an uncorrectable one first
+  // Report one error, an uncorrectable one first. An early report names a
+  // way of the level that blocks the read. When the global level blocks,
+  // its lowest damaged way is already the lowest of all.
   logic [3:0] error_way5;
 
   always_comb begin
@@ -683,6 +716,9 @@
         error_way5 = 4'(way);
       end
     end
+    if (report_cluster && !report_global) begin
+      error_way5 = {1'b1, requester, !own_uncorrectable[0]};
+    end
   end
 
   // Register the decision for P6
@@ -717,7 +753,10 @@
   logic                   global_victim6;
   logic                   corrected6;
   logic                   uncorrectable6;
+  logic                   report6;
+  logic                   report_again6;
   logic [3:0]             error_way6;
+  logic [15:0]            disabled6;
   logic                   stage6_clk;
 
   sf_clock_gate u_stage6_gate (
@@ -762,7 +801,10 @@
     global_victim6 <= done && global_victim;
     corrected6 <= done && way_corrected != '0;
     uncorrectable6 <= done && way_uncorrectable != '0;
+    report6 <= report;
+    report_again6 <= report_again;
     error_way6 <= error_way5;
+    disabled6 <= disabled;
   end
 
   // Apply the retry to the invalidations in P6
@@ -861,9 +903,15 @@
   assign count_global_victim = valid6 && global_victim6;
   assign count_remote_snoop = valid6 && !retry6 && operation6.kind == OP_SNOOP;
   assign count_corrected = valid6 && corrected6;
-  assign count_uncorrectable = valid6 && uncorrectable6;
-  assign error_valid = valid6 && (corrected6 || uncorrectable6);
-  assign error_uncorrectable = uncorrectable6;
+  // A request that has reported writes no record while its read still finds
+  // an uncorrectable word. Its corrected words are still counted.
+  logic record_again;
+
+  assign record_again = valid6 && report_again6 && !uncorrectable_seen;
+  assign count_uncorrectable = valid6 && report6;
+  assign completion_error = valid6 && uncorrectable6;
+  assign error_valid = valid6 && (report6 || record_again || (corrected6 && !uncorrectable6));
+  assign error_uncorrectable = report6 || record_again;
   assign error_way = error_way6;
   assign error_set = operation6.line[13:3];
 
@@ -874,6 +922,7 @@
   assign stage6_free_seen = free_seen6 || retry_soon6;
   assign stage6_retry = retry6;
   assign stage6_damaged_pick = damaged_pick6;
+  assign stage6_report = report6;
 
   // The way banks hold their flags until the next read is captured at the
   // end of P6, so the flags in P6 are still this operation's.
@@ -892,6 +941,23 @@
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
@@ -56,7 +56,9 @@
   input  logic                             stage6_free_seen,
   input  logic                             stage6_retry,
   input  logic [15:0]                      stage6_damaged,
-  input  logic                             stage6_damaged_pick
+  input  logic                             stage6_damaged_pick,
+  input  logic                             stage6_report,
+  input  logic                             uncorrectable_clear
 );
 
   // Alternate issue and idle cycles so that reads and writes keep their
@@ -192,6 +194,7 @@
   // Ways that each cluster's request found damaged at its earlier tries,
   // global ways 7:0 and the cluster's own pair above them
   logic [3:0][9:0] damaged_ways;
+  logic [3:0]      reported;
 
   // Select the operation. Every term is zero without a grant, so the tracker
   // compare behind it stays still at idle.
@@ -222,6 +225,7 @@
         issue_operation.id = pending_data[cluster][11:4];
         issue_operation.line = pending_data[cluster][51:12];
         issue_operation.damaged_ways = damaged_ways[cluster];
+        issue_operation.reported = reported[cluster];
       end
     end
   end
@@ -353,8 +357,10 @@
       disable_seen <= way_disable;
 
       // Wait for a free entry after a tracker match or a retry, unless one was
-      // freed while the operation was in flight
-      if (free_event || disable_changed) begin
+      // freed while the operation was in flight. A clear of ERR_STATUS bit 1
+      // also wakes them, so that a read waiting over damaged ways records
+      // again.
+      if (free_event || disable_changed || uncorrectable_clear) begin
         waiting <= '0;
       end
       else begin
@@ -391,6 +397,24 @@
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
@@ -478,6 +502,8 @@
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
@@ -164,6 +164,9 @@
   logic                            count_remote_snoop;
   logic                            count_corrected;
   logic                            count_uncorrectable;
+  logic                            completion_error;
+  logic                            uncorrectable_seen;
+  logic                            uncorrectable_clear;
   logic                            error_valid;
   logic                            error_uncorrectable;
   logic [3:0]                      error_way;
@@ -190,6 +193,7 @@
   logic                            stage6_retry;
   logic [15:0]                     stage6_damaged;
   logic                            stage6_damaged_pick;
+  logic                            stage6_report;
   logic [INDEX_WIDTH-1:0]          free_first;
   logic [INDEX_WIDTH-1:0]          free_second;
   logic [1:0]                      allocate;
@@ -296,7 +300,7 @@
   );
 
   always_ff @(posedge entry_error_clk) begin
-    entry_error[allocate_index[1]] <= count_uncorrectable;
+    entry_error[allocate_index[1]] <= completion_error;
   end
 
   // Select by comparing each index, so that no index past the last entry
@@ -390,7 +394,9 @@
     .error_valid         (error_valid),
     .error_uncorrectable (error_uncorrectable),
     .error_way           (error_way),
-    .error_set           (error_set)
+    .error_set           (error_set),
+    .uncorrectable_seen  (uncorrectable_seen),
+    .uncorrectable_clear (uncorrectable_clear)
   );
 
   // Scrub and flush walker
@@ -463,7 +469,9 @@
     .stage6_free_seen   (stage6_free_seen),
     .stage6_retry       (stage6_retry),
     .stage6_damaged     (stage6_damaged),
-    .stage6_damaged_pick(stage6_damaged_pick)
+    .stage6_damaged_pick(stage6_damaged_pick),
+    .stage6_report      (stage6_report),
+    .uncorrectable_clear(uncorrectable_clear)
   );
 
   // Tracker
@@ -549,6 +557,7 @@
     .stage6_retry        (stage6_retry),
     .stage6_damaged      (stage6_damaged),
     .stage6_damaged_pick (stage6_damaged_pick),
+    .stage6_report       (stage6_report),
     .way_disable         (way_disable),
     .inject_armed        (inject_armed),
     .inject_double       (inject_double),
@@ -573,6 +582,8 @@
     .count_remote_snoop  (count_remote_snoop),
     .count_corrected     (count_corrected),
     .count_uncorrectable (count_uncorrectable),
+    .completion_error    (completion_error),
+    .uncorrectable_seen  (uncorrectable_seen),
     .error_valid         (error_valid),
     .error_uncorrectable (error_uncorrectable),
     .error_way           (error_way),
