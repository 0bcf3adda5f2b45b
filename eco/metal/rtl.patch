diff -ruN a/rtl/sf_config.sv b/rtl/sf_config.sv
--- a/rtl/sf_config.sv
+++ b/rtl/sf_config.sv
@@ -68,7 +68,11 @@
   // disables, so that a read decides with the value in force in its P5.
   logic control_clk;
 
-  assign way_disable_next = write_way_disable ? access_data[15:0] : way_disable;
+  logic        way_disable_lock;
+  logic [15:0] way_disable_written;
+
+  assign way_disable_written = way_disable_lock ? (way_disable | access_data[15:0]) : access_data[15:0];
+  assign way_disable_next = write_way_disable ? way_disable_written : way_disable;
 
   sf_clock_gate u_control_gate (
     .clk        (clk),
@@ -85,7 +89,7 @@
     end
     else begin
       if (write_way_disable) begin
-        way_disable <= access_data[15:0];
+        way_disable <= way_disable_written;
       end
       if (write_scrub) begin
         scrub_enable <= access_data[0];
@@ -94,6 +98,18 @@
     end
   end
 
+  // Lock the disable bits. The lock is clocked by clk, the slice's core
+  // clock from u_active_gate, and not by the control gate, because the metal
+  // ECO makes it from a spare scan flip-flop on the core clock.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      way_disable_lock <= 1'b0;
+    end
+    else if (write_way_disable && access_data[31]) begin
+      way_disable_lock <= 1'b1;
+    end
+  end
+
   // Error injection
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -260,7 +276,7 @@
 
   always_comb begin
     case (access_address)
-      WAY_DISABLE: read_data = {16'd0, way_disable};
+      WAY_DISABLE: read_data = {way_disable_lock, 15'd0, way_disable};
       SCRUB_CTRL:  read_data = {scrub_interval, 7'd0, scrub_enable};
       STATUS:      read_data = {19'd0, tracker_live, 6'd0, flush_busy, init_done};
       ERR_STATUS:  read_data = {9'd0, last_set, last_way, 6'd0, seen_uncorrectable, seen_corrected};
