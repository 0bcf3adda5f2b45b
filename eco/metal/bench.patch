diff -ruN a/tb/sf_ref_model.sv b/tb/sf_ref_model.sv
--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -75,6 +75,11 @@
   bit way_disable_known;
   bit scrub_ctrl_known;
 
+  // WAY_DISABLE bit 31. Once set, a write only adds disable bits, and only
+  // a clk reset clears it. A write lost with the link may have set it.
+  bit way_disable_lock;
+  bit lock_known;
+
   // Figures
   longint cycle;
   longint accepted_total;
@@ -294,6 +299,8 @@
     scrub_ctrl = SCRUB_CTRL_RESET;
     way_disable_known = 1;
     scrub_ctrl_known = 1;
+    way_disable_lock = 0;
+    lock_known = 1;
   endfunction
 
   function automatic void clear_latency();
@@ -598,9 +605,16 @@
   function automatic void cfg_write_sent(int address, logic [31:0] data);
     case (address)
       REG_WAY_DISABLE: begin
-        way_disable = data & 32'h0000_FFFF;
+        // A write under the lock sets the bits that it writes as 1 and
+        // clears none. With the lock unknown, the value is unknown too.
+        if (!lock_known) way_disable_known = 0;
+        else if (!way_disable_lock) way_disable_known = 1;
+        way_disable = way_disable_lock ? way_disable | (data & 32'h0000_FFFF) : data & 32'h0000_FFFF;
         settled_disable = settled_disable & way_disable;
-        way_disable_known = 1;
+        if (data[31]) begin
+          way_disable_lock = 1;
+          lock_known = 1;
+        end
       end
       REG_SCRUB_CTRL: begin
         scrub_ctrl = data & 32'hFFFF_FF01;
@@ -624,7 +638,10 @@
   endfunction
 
   function automatic void cfg_write_lost(int address);
-    if (address == REG_WAY_DISABLE) way_disable_known = 0;
+    if (address == REG_WAY_DISABLE) begin
+      way_disable_known = 0;
+      if (!way_disable_lock) lock_known = 0;
+    end
     if (address == REG_SCRUB_CTRL) scrub_ctrl_known = 0;
   endfunction
 
@@ -811,8 +828,8 @@
     read_known[id] = 0;
     read_expected[id] = '0;
     if (address == REG_WAY_DISABLE) begin
-      read_known[id] = way_disable_known;
-      read_expected[id] = way_disable;
+      read_known[id] = way_disable_known && lock_known;
+      read_expected[id] = {way_disable_lock, 15'd0, way_disable[15:0]};
     end
     if (address == REG_SCRUB_CTRL) begin
       read_known[id] = scrub_ctrl_known;
@@ -826,9 +843,12 @@
     read_known.delete(id);
     read_expected.delete(id);
     case (address)
-      REG_WAY_DISABLE:
+      REG_WAY_DISABLE: begin
         if (known && data !== expected)
           bench_error($sformatf("WAY_DISABLE read %h, expected %h", data, expected));
+        if ((data & ~32'h8000_FFFF) != 0)
+          bench_error($sformatf("WAY_DISABLE read %h has reserved bits set", data));
+      end
       REG_SCRUB_CTRL:
         if (known && data !== expected)
           bench_error($sformatf("SCRUB_CTRL read %h, expected %h", data, expected));
