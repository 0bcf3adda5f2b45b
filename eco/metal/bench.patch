diff -ruN a/tb/sf_link_model.sv b/tb/sf_link_model.sv
--- a/tb/sf_link_model.sv
+++ b/tb/sf_link_model.sv
@@ -122,7 +122,7 @@
     foreach (in_flight[id]) begin
       case (int'(in_flight[id][3:0]))
         FL_RSNP: sf_tb.u_ref.rsnp_cancel(id);
-        FL_CFG_WR: sf_tb.u_ref.cfg_write_lost(int'(in_flight[id][71:64]));
+        FL_CFG_WR: sf_tb.u_ref.cfg_write_lost(int'(in_flight[id][71:64]), in_flight[id][103:72]);
         default: ;
       endcase
       response_lost[id] = 1;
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
@@ -600,9 +607,20 @@
   function automatic void cfg_write_sent(int address, logic [31:0] data);
     case (address)
       REG_WAY_DISABLE: begin
-        way_disable = data & 32'h0000_FFFF;
+        // Keep the reset values for a write sent after rst_n fell. The
+        // design takes it before the reset acts or drops it with the link.
+        if (!rst_n) return;
+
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
@@ -625,8 +643,13 @@
       if (way_disabled(key % 16)) damage[key] = 2;
   endfunction
 
-  function automatic void cfg_write_lost(int address);
-    if (address == REG_WAY_DISABLE) way_disable_known = 0;
+  // Lose a write with the link. With rst_n low the registers keep their
+  // reset values, whether or not the write landed before the reset acted.
+  function automatic void cfg_write_lost(int address, logic [31:0] data);
+    if (address == REG_WAY_DISABLE && rst_n) begin
+      way_disable_known = 0;
+      if (data[31] && !way_disable_lock) lock_known = 0;
+    end
     if (address == REG_SCRUB_CTRL) scrub_ctrl_known = 0;
   endfunction
 
@@ -811,8 +834,8 @@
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
@@ -826,9 +849,12 @@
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
diff -ruN a/tb/sf_tb.sv b/tb/sf_tb.sv
--- a/tb/sf_tb.sv
+++ b/tb/sf_tb.sv
@@ -755,6 +755,8 @@
     logic [39:0] held [$];
     logic [39:0] probe [4];
     int probe_txn [4];
+    int id_lock;
+    int id_first_write;
     int id_scrub;
     int id_way;
     int id_status;
@@ -763,9 +765,14 @@
     watchdog_ns = 24000 * clk_period;
     start_up();
     cfg_write(REG_SCRUB_CTRL, 32'h0000_1001);
-    cfg_write(REG_WAY_DISABLE, 32'h0000_0100);
+    cfg_write(REG_WAY_DISABLE, 32'h8000_0100);
     expect_register(REG_STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS after a way was disabled");
 
+    // Lock the disable bits, so that only the reset clears them
+    cfg_write(REG_WAY_DISABLE, 32'h0000_0000);
+    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h8000_0100, "WAY_DISABLE after a clear under the lock");
+    expect_register(REG_STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS after a clear under the lock");
+
     // Run traffic
     $display("[%0t] phase traffic", $time);
     random_mix(500);
@@ -783,7 +790,16 @@
     set_stale_acks(1);
     rst_n <= 0;
     cluster_clear();
-    cycles(RESET_LATENCY + 2);
+
+    // Send a locking write after rst_n fell, which the reset discards
+    cycles(2);
+    id_lock = cfg_write_issue(REG_WAY_DISABLE, 32'h8000_0001);
+    while (u_link.up && u_link.waiting_id(id_lock)) @(negedge fclk);
+    if (!u_link.up)
+      bench_error("the locking write after rst_n fell was not sent before the link went down");
+    else
+      $display("[%0t] locking write sent %0d cycles after rst_n fell", $time, u_ref.since_fall);
+    cycles(RESET_LATENCY);
 
     // Present a request at every port for the first cycle after the start-up write
     for (int c = 0; c < 4; c++) begin
@@ -791,6 +807,10 @@
       probe_txn[c] = request(c, c, OP_RD_S, probe[c]);
     end
     while (u_link.up) @(negedge clk);
+
+    // The first flit after the link comes up is a write that would leave
+    // the disable bits alone under a lock that the reset failed to clear
+    id_first_write = cfg_write_issue(REG_WAY_DISABLE, 32'h0000_0000);
     id_scrub = cfg_read_issue(REG_SCRUB_CTRL);
     id_way = cfg_read_issue(REG_WAY_DISABLE);
     id_status = cfg_read_issue(REG_STATUS);
@@ -815,19 +835,32 @@
       bench_error("link came up before the start-up write could end");
     if (u_link.first_send_cycle != u_link.first_credit_cycle)
       bench_error("first flit after the link came up was not sent with the first credit");
+    wait_response(id_first_write);
     wait_response(id_scrub);
     wait_response(id_way);
     wait_response(id_status);
     wait_response(id_count);
+    if (u_link.response_lost.exists(id_first_write) && u_link.response_lost[id_first_write])
+      bench_error("the first write after rst_n was lost");
     if (u_link.response_data[id_scrub] !== SCRUB_CTRL_RESET)
       bench_error($sformatf("SCRUB_CTRL reads %h after rst_n, expected its reset value", u_link.response_data[id_scrub]));
     if (u_link.response_data[id_way] !== 32'h0)
-      bench_error($sformatf("WAY_DISABLE reads %h after rst_n, expected zero", u_link.response_data[id_way]));
+      bench_error($sformatf("WAY_DISABLE reads %h after rst_n and a write of zero, expected zero with LOCK clear",
+                            u_link.response_data[id_way]));
     if (u_link.response_data[id_status][1] !== 1'b0)
       bench_error("STATUS shows a flush after rst_n");
+    expect_way_disable_checked("after rst_n and a locking write sent as it fell");
+    if (u_ref.way_disable_lock)
+      bench_error("the model holds LOCK after rst_n discarded the locking write");
     if (u_link.response_data[id_count] > 4)
       bench_error($sformatf("CNT_REQ reads %0d after rst_n, only 4 requests were sent since", u_link.response_data[id_count]));
 
+    // Hold two lines of one set in cluster 0, whose two ways are enabled again
+    u_ref.flush_settled();
+    access(0, 0, OP_RD_S, make_line(700, 64'h7000));
+    access(0, 1, OP_RD_S, make_line(700, 64'h7001));
+    quiesce("two lines of set 700 in cluster 0 after rst_n");
+
     // Check that the filters were emptied
     $display("[%0t] phase probe %0d lines held before the reset", $time, held.size());
     foreach (held[i]) begin
@@ -873,6 +906,16 @@
     wait_link_up(400);
   endtask
 
+  // Fail when the model has lost track of WAY_DISABLE, so that it would
+  // leave the next read unchecked
+  task automatic expect_way_disable_checked(string label);
+    if (!u_ref.way_disable_known || !u_ref.lock_known)
+      bench_error($sformatf("%s: the model leaves WAY_DISABLE reads unchecked (value known %b, LOCK known %b)", label,
+                            u_ref.way_disable_known, u_ref.lock_known));
+    else
+      $display("[%0t] %s: the model checks WAY_DISABLE reads", $time, label);
+  endtask
+
   // An ERR flit waits while the link is down, is lost with the link from the
   // transmit buffer, and takes the transmit entry kept for it when
   // responses fill the rest. Global way 0 of set 660 holds an uncorrectable
@@ -938,13 +981,45 @@
     logic [31:0] count_early;
     logic [31:0] count_late;
     int id_first;
+    int id_first_write;
+    int id_lost;
+    int id_way;
+    int id_status;
     int ids [16];
     bit hit;
     int checked;
-    watchdog_ns = 60000 * clk_period;
+    longint flush_start;
+    watchdog_ns = 120000 * clk_period;
     start_up();
     cfg_write(REG_SCRUB_CTRL, 32'h0000_2001);
 
+    // Lose an unlocked write with the link, which leaves LOCK clear. The next
+    // write makes WAY_DISABLE known, so its read is checked.
+    $display("[%0t] phase unlocked write lost with the link", $time);
+    id_lost = cfg_write_issue(REG_WAY_DISABLE, 32'h0000_0000);
+    while (u_link.waiting_id(id_lost)) @(negedge fclk);
+    frst_n <= 0;
+    while (u_link.up) @(negedge fclk);
+    fcycles(12);
+    frst_n <= 1;
+    wait_link_up(400);
+    if (!(u_link.response_lost.exists(id_lost) && u_link.response_lost[id_lost]))
+      bench_error("the write in flight at frst_n was answered, so no write was lost with the link");
+    cfg_write(REG_WAY_DISABLE, 32'h0000_0000);
+    expect_way_disable_checked("after an unlocked write lost with the link and another write");
+    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h0, "WAY_DISABLE after a write lost with the link");
+
+    // Disable cluster 2 way 0 and let its flush end. The locking write then
+    // replaces the bits, which enables that way again, and the flush of
+    // cluster 1 way 0 ends before the traffic.
+    cfg_write(REG_WAY_DISABLE, 32'h0000_0010);
+    flush_start = cycle;
+    wait_flush_end(flush_start, SETS * 16);
+    cfg_write(REG_WAY_DISABLE, 32'h8000_0004);
+    flush_start = cycle;
+    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h8000_0004, "WAY_DISABLE after the locking write over cluster 2 way 0");
+    wait_flush_end(flush_start, SETS * 16);
+
     // Run traffic
     $display("[%0t] phase traffic", $time);
     random_mix(600);
@@ -961,7 +1036,13 @@
     @(negedge fclk);
     frst_n <= 0;
     while (u_link.up) @(negedge fclk);
+
+    // The first flit after the link comes up is a write that would clear the
+    // locked bit
+    id_first_write = cfg_write_issue(REG_WAY_DISABLE, 32'h0000_0000);
     id_first = cfg_read_issue(REG_SCRUB_CTRL);
+    id_way = cfg_read_issue(REG_WAY_DISABLE);
+    id_status = cfg_read_issue(REG_STATUS);
     fcycles(12);
     frst_n <= 1;
     frst_rise_time = $realtime;
@@ -971,10 +1052,20 @@
     $display("[%0t] link up %0.1f ns after frst_n rose", $time, $realtime - frst_rise_time);
     if (u_link.first_send_cycle != u_link.first_credit_cycle)
       bench_error("first flit after the link came up was not sent with the first credit");
+    wait_response(id_first_write);
     wait_response(id_first);
+    wait_response(id_way);
+    wait_response(id_status);
+    if (u_link.response_lost.exists(id_first_write) && u_link.response_lost[id_first_write])
+      bench_error("the first write after frst_n was lost");
     if (u_link.response_data[id_first] !== 32'h0000_2001)
       bench_error($sformatf("SCRUB_CTRL reads %h after frst_n, expected the value written before",
                             u_link.response_data[id_first]));
+    if (u_link.response_data[id_way] !== 32'h8000_0004)
+      bench_error($sformatf("WAY_DISABLE reads %h after frst_n and a clear, expected 80000004 as locked before",
+                            u_link.response_data[id_way]));
+    if (u_link.response_data[id_status][1] !== 1'b0)
+      bench_error("STATUS shows a flush after frst_n and a write that changed nothing");
     cycles(800);
     cfg_read(REG_CNT_REQ, count_late);
     if (count_late < count_early)
@@ -2669,7 +2760,7 @@
     logic [39:0] full_set [$];
     int kept;
     int flush_cycles;
-    watchdog_ns = 130000 * clk_period;
+    watchdog_ns = 270000 * clk_period;
 
     // Keep the slice bits nonzero, or a flush INV formed without them would pass
     if (slice_bits == 3'd0) slice_bits = 3'd5;
@@ -2771,6 +2862,258 @@
     disable_window(0, DISABLE_TRIES);
     disable_window(1, DISABLE_TRIES);
 
+    // Lock the disable bits, and write them under the lock
+    lock_and_clear();
+    flushes_under_lock();
+    lock_beside_waiting_read();
+    lock_level_disabled();
+  endtask
+
+  // WAY_DISABLE lock
+
+  // Poll STATUS until the flush that a write started at cycle start ends, and
+  // fail one that ends before shortest or runs past longest cycles
+  task automatic lock_flush_time(string label, longint start, int shortest, int longest);
+    logic [31:0] data;
+    int took;
+    data = 32'h2;
+    while (data[1] && errors == 0 && cycle - start <= longint'(longest)) cfg_read(REG_STATUS, data);
+    took = int'(cycle - start);
+    if (data[1])
+      bench_error($sformatf("%s: flush still running %0d cycles after its write, bound %0d", label, took, longest));
+    else if (took < shortest)
+      bench_error($sformatf("%s: flush ended %0d cycles after its write, expected at least %0d", label, took, shortest));
+    else
+      $display("[%0t] %s: flush seen to end %0d cycles after its write, within %0d to %0d", $time, label, took, shortest,
+               longest);
+    u_ref.flush_settled();
+  endtask
+
+  // Check that STATUS bit 1 stays low over a few hundred cycles
+  task automatic expect_no_flush(string label);
+    for (int n = 0; n < 3 && errors == 0; n++) begin
+      expect_register(REG_STATUS, 32'h0000_0002, 32'h0, label);
+      cycles(100);
+    end
+  endtask
+
+  // Lock the disable bits with cluster 0 way 0 disabled, then try to clear
+  // it. The bit must stay, no flush may start, and cluster 0 must keep one
+  // line of a set in traffic.
+  task automatic lock_and_clear();
+    longint flush_start;
+    logic [39:0] p;
+    logic [39:0] q;
+    $display("[%0t] phase lock", $time);
+    cfg_write(REG_SCRUB_CTRL, 32'h0000_1000);
+    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h0, "WAY_DISABLE before the lock");
+    cfg_write(REG_WAY_DISABLE, 32'h8000_0001);
+    flush_start = cycle;
+    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h8000_0001, "WAY_DISABLE after the locking write");
+    expect_register(REG_STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS after the locking write");
+    lock_flush_time("flush of cluster 0 way 0 by the locking write", flush_start, SETS * 8 - 8, SETS * 8 + FLUSH_RATE_MARGIN);
+
+    $display("[%0t] phase clear under the lock", $time);
+    cfg_write(REG_WAY_DISABLE, 32'h0000_0000);
+    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h8000_0001, "WAY_DISABLE after a clear under the lock");
+    expect_no_flush("STATUS after a clear under the lock");
+    cfg_write(REG_WAY_DISABLE, 32'h8000_0000);
+    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h8000_0001, "WAY_DISABLE after a locking clear");
+    expect_no_flush("STATUS after a locking clear");
+
+    // Two lines of one set in cluster 0, then traffic over a few sets, which
+    // the model's capacity check holds to one cluster 0 way
+    p = make_line(1010, 64'h1400);
+    q = make_line(1010, 64'h1401);
+    access(0, 0, OP_RD_S, p);
+    access(0, 1, OP_RD_S, q);
+    quiesce("two lines in cluster 0 under the lock");
+    if (u_ref.lines_held_in_set(0, 1010) != 1)
+      bench_error("cluster 0 holds two lines of set 1010 with way 0 disabled under the lock");
+    make_pool(1020, 4, 6);
+    set_all_acks(0, 16);
+    set_stalls(5, 10);
+    traffic_on = 1;
+    cycles(800);
+    quiesce("traffic under the lock");
+    set_stalls(0, 0);
+  endtask
+
+  // Disable global way 0 under the lock at an idle slice. Halfway through
+  // its flush, writes that would clear it change nothing, so the flush runs
+  // to its end at the one-way rate. Global way 1 is then disabled, and
+  // global way 2 once that flush has passed set 900, which restarts the
+  // flush at set 0 with both ways.
+  task automatic flushes_under_lock();
+    longint flush_start;
+    $display("[%0t] phase flush under the lock", $time);
+    cfg_write(REG_WAY_DISABLE, 32'h0000_0100);
+    flush_start = cycle;
+    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h8000_0101, "WAY_DISABLE after a way was added under the lock");
+    while (cycle - flush_start < SETS * 4 && errors == 0) cycles(100);
+    expect_register(REG_STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS halfway through the flush of global way 0");
+    cfg_write(REG_WAY_DISABLE, 32'h0000_0000);
+    cfg_write(REG_WAY_DISABLE, 32'h8000_0001);
+    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h8000_0101, "WAY_DISABLE after clears during the flush");
+    lock_flush_time("flush of global way 0 across clears", flush_start, SETS * 8 - 8, SETS * 8 + FLUSH_RATE_MARGIN);
+
+    $display("[%0t] phase way added during a flush under the lock", $time);
+    cfg_write(REG_WAY_DISABLE, 32'h0000_0200);
+    cycles(900 * 8);
+    expect_register(REG_STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS during the flush of global way 1");
+    cfg_write(REG_WAY_DISABLE, 32'h0000_0400);
+    flush_start = cycle;
+
+    // A two-way step takes at least 12 cycles (an operation sent back in P2
+    // and the step's last), so a restarted flush takes at least 2048 x 12
+    // cycles, where one that went on from set 900 would end within 1148 x 14
+    lock_flush_time("flush of global ways 1 and 2 from the restart", flush_start, SETS * 12,
+                    SETS * 14 + 14 + FLUSH_RATE_MARGIN);
+    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h8000_0701, "WAY_DISABLE after the flushes under the lock");
+  endtask
+
+  // A read of core 1.0 over both damaged ways of cluster 1 in set 580 reports
+  // at its first try, with a locked write that changes nothing placed in its
+  // P5 cycle. The read decides without the write and reports in P6, and
+  // with no change nothing wakes it. Another such write does not wake it
+  // either. The freed entry of the snoop that placed the write wakes it, and
+  // so does a locked write that disables way 10, which starts its flush.
+  // The read stays waiting at the end of the run, because under the lock no
+  // way of its level can be enabled again.
+  task automatic lock_beside_waiting_read();
+    string label = "locked WAY_DISABLE write in P5 of a reporting try";
+    logic [39:0] line = make_line(580, 64'h8400);
+    logic [39:0] head_line = make_line(582, 64'h8500);
+    logic [31:0] count;
+    longint tries;
+    int snoop_id;
+    int write_id;
+    int reports;
+    int txn;
+    $display("[%0t] phase %s", $time, label);
+    damage_cluster_set(1, 580, 64'h8600);
+    reports = u_link.error_reports;
+
+    // Place the write behind a held snoop, in the read's P5 cycle
+    set_acks(0, ACK_HELD, ACK_HELD);
+    hold_head_line(0, head_line);
+    queue_behind_head(head_line, 0, REG_WAY_DISABLE, 32'h0000_0000, snoop_id, write_id);
+    release_head(0);
+    repeat (HEAD_FIRST_SLOT) off_edge();
+    txn = request(1, 0, OP_RD_S, line);
+    wait_response(write_id);
+    cycles(LOCK_WAKE_WAIT);
+    check_placement(label, REG_WAY_DISABLE, 1, 5);
+    if (probe_bound) begin
+      if (probe_report[1] != probe_write[REG_WAY_DISABLE] + 1)
+        bench_error($sformatf("%s: the read reported in cycle %0d, the write was taken in cycle %0d", label, probe_report[1],
+                              probe_write[REG_WAY_DISABLE]));
+      else if (probe_retry[1] > probe_report[1])
+        bench_error($sformatf("%s: the read was tried again %0d cycles after its report, with nothing changed", label,
+                              probe_retry[1] - probe_report[1]));
+      else
+        $display("[%0t] %s: the read reported in P6 and was not tried again in %0d cycles", $time, label, LOCK_WAKE_WAIT);
+    end
+    expect_error_reports(label, reports + 1);
+    expect_error_status(label, 1, 10, 580);
+    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h8000_0701, "WAY_DISABLE after the placed write");
+
+    // A write that changes nothing, away from the try
+    tries = probe_tries[1];
+    cfg_write(REG_WAY_DISABLE, 32'h8000_0700);
+    cycles(LOCK_WAKE_WAIT);
+    if (probe_bound && probe_tries[1] != tries)
+      bench_error($sformatf("a locked write that changed nothing woke the read of cluster 1, %0d tries since",
+                            probe_tries[1] - tries));
+
+    // The snoop's entry is freed, which wakes every waiting request
+    tries = probe_tries[1];
+    set_acks(0, 1, 4);
+    release_acks(0, -1);
+    wait_response(snoop_id);
+    cycles(LOCK_WAKE_WAIT);
+    if (probe_bound && probe_tries[1] == tries)
+      bench_error("the read of cluster 1 was not tried again after a tracker entry was freed");
+
+    // A locked write that disables damaged way 10 wakes it within a slot or two
+    tries = probe_tries[1];
+    cfg_write(REG_WAY_DISABLE, disable_bit(10));
+    cycles(LOCK_WAKE_WAIT);
+    if (probe_bound) begin
+      if (probe_tries[1] == tries || probe_last_try[1] <= probe_write[REG_WAY_DISABLE])
+        bench_error("the read of cluster 1 was not tried again after a locked write disabled way 10");
+      else if (probe_last_try[1] - probe_write[REG_WAY_DISABLE] > LOCK_WAKE_LIMIT)
+        bench_error($sformatf("the read of cluster 1 was tried again %0d cycles after a locked write disabled way 10",
+                              probe_last_try[1] - probe_write[REG_WAY_DISABLE]));
+      else
+        $display("[%0t] the read of cluster 1 was tried again %0d cycles after a locked write disabled way 10", $time,
+                 probe_last_try[1] - probe_write[REG_WAY_DISABLE]);
+    end
+    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h8000_0705, "WAY_DISABLE after way 10 was disabled");
+    if (u_ref.request_done(1, txn)) bench_error("the read over set 580 completed under the lock");
+    cfg_read(REG_CNT_UNCORR, count);
+    $display("[%0t] read over set 580 left waiting, CNT_UNCORR %0d", $time, count);
+  endtask
+
+  // Disable the second way of cluster 0 under the lock, so that its level has
+  // no enabled way. A read of core 0.0 that needs a new entry then waits with
+  // nothing to report, and a later hit of core 0.1 waits behind it. A locked
+  // write that changes nothing leaves the read waiting, and one that adds a
+  // way wakes it, after which it waits again. The flushes are left to end
+  // first, because their victims free tracker entries, which also wake it.
+  task automatic lock_level_disabled();
+    logic [39:0] held = make_line(1240, 64'h9400);
+    logic [39:0] line = make_line(1250, 64'h9500);
+    longint flush_start;
+    longint tries;
+    int txn;
+    int behind;
+    $display("[%0t] phase cluster 0 level disabled under the lock", $time);
+    wait_flush_end(cycle, SETS * 8 + FLUSH_RATE_MARGIN);
+    access(0, 1, OP_RD_S, held);
+    cfg_write(REG_WAY_DISABLE, 32'h0000_0002);
+    flush_start = cycle;
+    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h8000_0707, "WAY_DISABLE with both ways of cluster 0 disabled");
+    lock_flush_time("flush of cluster 0 way 1 under the lock", flush_start, SETS * 8 - 8, SETS * 8 + FLUSH_RATE_MARGIN);
+
+    // A read that needs a cluster 0 entry, and a hit behind it
+    txn = request(0, 0, OP_RD_S, line);
+    cycles(LOCK_WAKE_WAIT);
+    behind = request(0, 1, OP_RD_S, held);
+    cycles(LOCK_WAKE_WAIT);
+    if (u_ref.request_done(0, txn))
+      bench_error("a read completed with both ways of cluster 0 disabled under the lock");
+    if (u_ref.request_done(0, behind))
+      bench_error("a hit of cluster 0 completed ahead of the read that waits under the lock");
+
+    // A locked write that changes nothing
+    tries = probe_tries[0];
+    cfg_write(REG_WAY_DISABLE, 32'h0000_0003);
+    cycles(LOCK_WAKE_WAIT);
+    if (probe_bound && probe_tries[0] != tries)
+      bench_error($sformatf("a locked write that changed nothing woke the read of cluster 0, %0d tries since",
+                            probe_tries[0] - tries));
+
+    // A locked write that disables cluster 3 way 0 wakes it, and it waits again
+    tries = probe_tries[0];
+    cfg_write(REG_WAY_DISABLE, 32'h0000_0040);
+    cycles(LOCK_WAKE_WAIT);
+    if (probe_bound) begin
+      if (probe_tries[0] == tries || probe_last_try[0] <= probe_write[REG_WAY_DISABLE])
+        bench_error("the read of cluster 0 was not tried again after a locked write disabled cluster 3 way 0");
+      else if (probe_last_try[0] - probe_write[REG_WAY_DISABLE] > LOCK_WAKE_LIMIT)
+        bench_error($sformatf("the read of cluster 0 was tried again %0d cycles after a locked write added a way",
+                              probe_last_try[0] - probe_write[REG_WAY_DISABLE]));
+      else
+        $display("[%0t] the read of cluster 0 was tried again %0d cycles after a locked write added a way", $time,
+                 probe_last_try[0] - probe_write[REG_WAY_DISABLE]);
+    end
+    else
+      $display("[%0t] placement probe not bound, so the tries of the read of cluster 0 are not checked", $time);
+    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h8000_0747, "WAY_DISABLE after cluster 3 way 0 was disabled");
+    if (u_ref.request_done(0, txn) || u_ref.request_done(0, behind))
+      bench_error("a request of cluster 0 completed with both its ways disabled under the lock");
+    $display("[%0t] read of cluster 0 over set 1250 left waiting with the hit behind it", $time);
   endtask
 
   // Random traffic
@@ -3565,6 +3908,10 @@
       for (int c = 0; c < 4; c++) begin
         for (int stage = 2; stage <= 6; stage++)
           if (stages[stage][c]) position[4 * c +: 4] = 4'(stage);
+        if (stages[3][c]) begin
+          probe_tries[c]++;
+          probe_last_try[c] = probe_cycle;
+        end
         if (stages[3][c] && reported[c]) begin
           probe_retry[c] = probe_cycle;
           reported[c] = 0;
diff -ruN a/tb/sf_tb_pkg.sv b/tb/sf_tb_pkg.sv
--- a/tb/sf_tb_pkg.sv
+++ b/tb/sf_tb_pkg.sv
@@ -101,6 +101,16 @@
   // cycles.
   localparam int WAKE_RETRY_CYCLES [2] = '{3, 7};
 
+  // Cycles that a waiting read is watched after a WAY_DISABLE write that
+  // changes nothing, well past the wake limit below
+  localparam int LOCK_WAKE_WAIT = 60;
+
+  // Cycles from a locked WAY_DISABLE write that adds a way to the next P3 of
+  // a read that it wakes. The read is woken for the first slot from cycle 2,
+  // and the flush's first operation and one other woken read can take the
+  // slots ahead of it, so it issues by cycle 7.
+  localparam int LOCK_WAKE_LIMIT = 9;
+
   // Cycles from the walker's operation to its next, after a kill in P2, after
   // one that reached P6 with ways left in its step, and after a step's last
   localparam int FLUSH_AFTER_KILL = 4;
@@ -120,6 +130,10 @@
   longint      probe_report [4] = '{default: -1};
   longint      probe_retry [4] = '{default: -1};
 
+  // For each cluster, the P3 cycles of its requests so far and the last one
+  longint      probe_tries [4] = '{default: 0};
+  longint      probe_last_try [4] = '{default: -1};
+
   // Stage of cluster c's request at the last write of a register
   function automatic int probe_stage_at_write(int address, int c);
     return probe_write_stages.exists(address) ? int'(probe_write_stages[address][4 * c +: 4]) : 0;
