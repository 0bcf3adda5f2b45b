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
@@ -46,6 +47,7 @@
   output logic                        count_remote_snoop,
   output logic                        count_corrected,
   output logic                        count_uncorrectable,
+  output logic                        completion_error,
   output logic                        error_valid,
   output logic                        error_uncorrectable,
   output logic [3:0]                  error_way,
@@ -579,6 +581,16 @@
   assign global_victim = read_global_victim || flush_global_victim;
   assign cluster_victim = read_cluster_victim || flush_cluster_victim;
 
+  // Report at this try when the level that needs the new entry is left with
+  // damaged and disabled ways only. Scrub may be off, so nothing else would
+  // read the set while the read waits. A held way is left to the tracker.
+  logic report_early;
+  logic report;
+
+  assign report_early = (global_stuck && !global_other && held5[7:0] == '0 && way_uncorrectable[7:0] != '0)
+                     || (cluster_stuck && !cluster_other && own_held == '0 && own_uncorrectable != '0);
+  assign report = !operation5.reported && way_uncorrectable != '0 && (done || report_early);
+
   // Invalidate victims
   logic [3:0]      invalidate_global;
   logic [3:0][3:0] global_cores;
@@ -717,6 +729,7 @@
   logic                   global_victim6;
   logic                   corrected6;
   logic                   uncorrectable6;
+  logic                   report6;
   logic [3:0]             error_way6;
   logic                   stage6_clk;
 
@@ -762,6 +775,7 @@
     global_victim6 <= done && global_victim;
     corrected6 <= done && way_corrected != '0;
     uncorrectable6 <= done && way_uncorrectable != '0;
+    report6 <= report;
     error_way6 <= error_way5;
   end
 
@@ -861,9 +875,12 @@
   assign count_global_victim = valid6 && global_victim6;
   assign count_remote_snoop = valid6 && !retry6 && operation6.kind == OP_SNOOP;
   assign count_corrected = valid6 && corrected6;
-  assign count_uncorrectable = valid6 && uncorrectable6;
-  assign error_valid = valid6 && (corrected6 || uncorrectable6);
-  assign error_uncorrectable = uncorrectable6;
+  // A request that has reported writes no record while its read still finds
+  // an uncorrectable word. Its corrected words are still counted.
+  assign count_uncorrectable = valid6 && report6;
+  assign completion_error = valid6 && uncorrectable6;
+  assign error_valid = valid6 && (report6 || (corrected6 && !uncorrectable6));
+  assign error_uncorrectable = report6;
   assign error_way = error_way6;
   assign error_set = operation6.line[13:3];
 
@@ -874,6 +891,7 @@
   assign stage6_free_seen = free_seen6 || retry_soon6;
   assign stage6_retry = retry6;
   assign stage6_damaged_pick = damaged_pick6;
+  assign stage6_report = report6;
 
   // The way banks hold their flags until the next read is captured at the
   // end of P6, so the flags in P6 are still this operation's.
@@ -892,6 +910,10 @@
         assert (!(write_request[way] && !init_active && way_uncorrectable[way] && !(operation6.kind == OP_FLUSH && operation6.flush_way[way])))
           else $error("sf_filter_pipe: uncorrectable word in way %0d written back by an operation other than its flush", way);
       end
+      assert (!(valid6 && report6 && operation6.reported))
+        else $error("sf_filter_pipe: request of cluster %0d reported its uncorrectable error again", operation6.cluster);
+      assert (!(valid6 && report6 && retry6 && (retry_soon6 || !(operation6.kind == OP_READ_SHARED || operation6.kind == OP_READ_UNIQUE))))
+        else $error("sf_filter_pipe: a try that does not wait reported an uncorrectable error");
     end
   end
 
diff -ruN a/rtl/sf_ingress.sv b/rtl/sf_ingress.sv
--- a/rtl/sf_ingress.sv
+++ b/rtl/sf_ingress.sv
@@ -56,7 +56,8 @@
   input  logic                             stage6_free_seen,
   input  logic                             stage6_retry,
   input  logic [15:0]                      stage6_damaged,
-  input  logic                             stage6_damaged_pick
+  input  logic                             stage6_damaged_pick,
+  input  logic                             stage6_report
 );
 
   // Alternate issue and idle cycles so that reads and writes keep their
@@ -192,6 +193,7 @@
   // Ways that each cluster's request found damaged at its earlier tries,
   // global ways 7:0 and the cluster's own pair above them
   logic [3:0][9:0] damaged_ways;
+  logic [3:0]      reported;
 
   // Select the operation. Every term is zero without a grant, so the tracker
   // compare behind it stays still at idle.
@@ -222,6 +224,7 @@
         issue_operation.id = pending_data[cluster][11:4];
         issue_operation.line = pending_data[cluster][51:12];
         issue_operation.damaged_ways = damaged_ways[cluster];
+        issue_operation.reported = reported[cluster];
       end
     end
   end
@@ -391,6 +394,24 @@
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
@@ -478,6 +499,8 @@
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
@@ -164,6 +164,7 @@
   logic                            count_remote_snoop;
   logic                            count_corrected;
   logic                            count_uncorrectable;
+  logic                            completion_error;
   logic                            error_valid;
   logic                            error_uncorrectable;
   logic [3:0]                      error_way;
@@ -190,6 +191,7 @@
   logic                            stage6_retry;
   logic [15:0]                     stage6_damaged;
   logic                            stage6_damaged_pick;
+  logic                            stage6_report;
   logic [INDEX_WIDTH-1:0]          free_first;
   logic [INDEX_WIDTH-1:0]          free_second;
   logic [1:0]                      allocate;
@@ -296,7 +298,7 @@
   );
 
   always_ff @(posedge entry_error_clk) begin
-    entry_error[allocate_index[1]] <= count_uncorrectable;
+    entry_error[allocate_index[1]] <= completion_error;
   end
 
   // Select by comparing each index, so that no index past the last entry
@@ -463,7 +465,8 @@
     .stage6_free_seen   (stage6_free_seen),
     .stage6_retry       (stage6_retry),
     .stage6_damaged     (stage6_damaged),
-    .stage6_damaged_pick(stage6_damaged_pick)
+    .stage6_damaged_pick(stage6_damaged_pick),
+    .stage6_report      (stage6_report)
   );
 
   // Tracker
@@ -549,6 +552,7 @@
     .stage6_retry        (stage6_retry),
     .stage6_damaged      (stage6_damaged),
     .stage6_damaged_pick (stage6_damaged_pick),
+    .stage6_report       (stage6_report),
     .way_disable         (way_disable),
     .inject_armed        (inject_armed),
     .inject_double       (inject_double),
@@ -573,6 +577,7 @@
     .count_remote_snoop  (count_remote_snoop),
     .count_corrected     (count_corrected),
     .count_uncorrectable (count_uncorrectable),
+    .completion_error    (completion_error),
     .error_valid         (error_valid),
     .error_uncorrectable (error_uncorrectable),
     .error_way           (error_way),
