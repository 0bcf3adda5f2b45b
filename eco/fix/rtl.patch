diff -ruN a/rtl/sf_link.sv b/rtl/sf_link.sv
--- a/rtl/sf_link.sv
+++ b/rtl/sf_link.sv
@@ -19,6 +19,7 @@
   input  logic         rx_pop,
   input  logic         tx_push,
   input  logic [127:0] tx_data,
+  input  logic         tx_drop,
   output logic [4:0]   tx_used,
   input  logic         report_valid,
   input  logic [127:0] report_data,
@@ -109,7 +110,10 @@
     end
   end
 
-  // Transmit. An error report goes in a cycle with no response to push.
+  // Transmit. An error report goes in a cycle with no response to push. A
+  // dropped push, the response of a snoop taken before the link last went
+  // down, still takes its cycle and frees its link reservation, but writes
+  // nothing.
   logic         tx_write;
   logic [127:0] tx_write_data;
   logic [3:0]   tx_write_used;
@@ -120,7 +124,7 @@
   logic         report_queued;
 
   assign report_taken = report_valid && !tx_push && link_up && !clk_hold && !report_queued;
-  assign tx_write = (tx_push && link_up && !clk_hold) || report_taken;
+  assign tx_write = (tx_push && !tx_drop && link_up && !clk_hold) || report_taken;
   assign tx_write_data = tx_push ? tx_data : report_data;
 
   sf_async_fifo #(.WIDTH(128), .DEPTH(8)) u_tx_fifo (
@@ -184,7 +188,15 @@
     if (!rst) begin
       assert (!rx_pop || rx_valid)
         else $error("sf_link: pop with no flit held");
+      assert (!rx_valid || link_up)
+        else $error("sf_link: flit held while the link is down");
     end
   end
 
+  // Check that the link stays down for at least five cycles. A snoop that is
+  // in the pipeline when the link goes down reaches the tracker within five
+  // cycles, and must find the link still down there.
+  assert property (@(posedge clk) disable iff (rst) $rose(link_up) |-> !($past(link_up, 2) || $past(link_up, 3) || $past(link_up, 4) || $past(link_up, 5)))
+    else $error("sf_link: link down for fewer than five cycles");
+
 endmodule
diff -ruN a/rtl/sf_scrub.sv b/rtl/sf_scrub.sv
--- a/rtl/sf_scrub.sv
+++ b/rtl/sf_scrub.sv
@@ -39,7 +39,9 @@
   end
 
   // Track flushed ways. A newly disabled way restarts the walk at set 0 with
-  // the ways already being flushed, and a way enabled again leaves it.
+  // the ways already being flushed, and a way enabled again leaves it. An
+  // operation that starts in the cycle of the change still carries the old
+  // set, so it counts as restarted too.
   logic [15:0] disable_before;
   logic [15:0] newly_disabled;
   logic [15:0] flush_ways;
@@ -84,7 +86,7 @@
       if (newly_disabled != '0) begin
         flush_ways <= (flush_ways | newly_disabled) & way_disable;
         flush_set <= '0;
-        restarted <= request_valid && request_flush && !request_done;
+        restarted <= (request_valid && request_flush && !request_done) || start_flush;
       end
       else if (flush_done && !restarted && request_set == 11'd2047) begin
         flush_ways <= '0;
diff -ruN a/rtl/sf_slice.sv b/rtl/sf_slice.sv
--- a/rtl/sf_slice.sv
+++ b/rtl/sf_slice.sv
@@ -215,6 +215,8 @@
   logic [63:0]                     cmp_word;
   logic [3:0]                      action_push;
   logic                            link_push;
+  logic                            link_up;
+  logic                            action_link_lost;
   logic [127:0]                    link_flit;
   logic                            rx_waiting;
   logic                            walker_busy;
@@ -347,12 +349,13 @@
     .rx_pop      (rx_pop),
     .tx_push     (tx_push),
     .tx_data     (tx_data),
+    .tx_drop     (link_push && action_link_lost && !response_valid),
     .tx_used     (tx_used),
     .report_valid(report_valid),
     .report_data (report_flit),
     .report_taken(report_taken),
     .rx_waiting  (rx_waiting),
-    .link_up     ()
+    .link_up     (link_up)
   );
 
   // Configuration responses go first, and a snoop response waits a cycle
@@ -510,7 +513,9 @@
     .complete_ready       (complete_ready),
     .action_ready         (action_ready),
     .read_index           (read_index),
-    .read_entry           (read_entry)
+    .read_entry           (read_entry),
+    .link_up              (link_up),
+    .action_link_lost     (action_link_lost)
   );
 
   // Back-invalidation engine
diff -ruN a/rtl/sf_tracker.sv b/rtl/sf_tracker.sv
--- a/rtl/sf_tracker.sv
+++ b/rtl/sf_tracker.sv
@@ -35,7 +35,9 @@
   output logic [ENTRIES-1:0]          complete_ready,
   output logic [ENTRIES-1:0]          action_ready,
   input  logic [INDEX_WIDTH-1:0]      read_index,
-  output track_entry_t                read_entry
+  output track_entry_t                read_entry,
+  input  logic                        link_up,
+  output logic                        action_link_lost
 );
 
   logic [ENTRIES-1:0] live;
@@ -44,6 +46,7 @@
   logic [ENTRIES-1:0] completing;
   logic [3:0]         pending [ENTRIES];
   track_entry_t       entry [ENTRIES];
+  logic [ENTRIES-1:0] link_lost;
 
   // Store entries
   for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
@@ -107,6 +110,13 @@
       end
     end
 
+    // Mark the entry once the link is down. Its snoop response is then owed
+    // to no one, because the adapter may give the snoop's id to a new snoop
+    // once the link is up again.
+    always_ff @(posedge clk) begin
+      link_lost[index] <= !link_up || (link_lost[index] && !written[index]);
+    end
+
     // Offer entries whose acknowledges are all back
     always_comb begin
       complete_ready[index] = 1'b0;
@@ -202,6 +212,18 @@
       end
     end
   end
+
+  // Read the mark of the entry in the engine's action register, by the
+  // registered index, because the pick of the action comes too late in its
+  // cycle for one more read
+  always_comb begin
+    action_link_lost = 1'b0;
+    for (int index = 0; index < ENTRIES; index++) begin
+      if (action_release_index == INDEX_WIDTH'(index)) begin
+        action_link_lost = link_lost[index];
+      end
+    end
+  end
 
   // Check allocation
   always_ff @(posedge clk) begin
