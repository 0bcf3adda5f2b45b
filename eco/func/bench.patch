diff -ruN a/tb/sf_ref_model.sv b/tb/sf_ref_model.sv
--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -56,6 +56,18 @@
   int error_reports;
   logic [31:0] last_report;
 
+  // Reads taken over a level in which every way that could take the line is
+  // damaged or disabled. Each must report at once, and one taken with the
+  // link up, a transmit credit held and ERR_STATUS bit 1 clear is owed an
+  // ERR flit within ERR_REPORT_CYCLES. A clear of bit 1 while such reads wait is owed a
+  // record that names one of them.
+  bit early_report [int];
+  longint early_reports;
+  int report_owed;
+  int report_key;
+  longint report_cycles;
+  bit record_owed;
+
   // Register shadow
   logic [31:0] way_disable;
   logic [31:0] settled_disable;
@@ -102,6 +114,11 @@
     uncorrectable_responses = 0;
     error_reports = 0;
     last_report = '0;
+    early_reports = 0;
+    report_owed = -1;
+    report_key = -1;
+    report_cycles = 0;
+    record_owed = 0;
     latency_max = 0;
     latency_min = 1000;
     latency_count = 0;
@@ -263,6 +280,9 @@
     inv_cores.delete();
     for (int s = 0; s < SETS; s++) set_outstanding[s] = 0;
     damage.delete();
+    early_report.delete();
+    report_owed = -1;
+    record_owed = 0;
   endfunction
 
   function automatic void reset_registers();
@@ -345,6 +365,17 @@
     for (int c = 0; c < 4; c++)
       if (ack_valid[c] && process && since_rise > STARTUP_CYCLES) acknowledge(c, ack_data[c]);
 
+    // Count down the cycles left for an ERR flit that a read owes. The
+    // flit may be lost when the link goes down, so the count stops there.
+    if (report_owed >= 0 && !sf_tb.u_link.up) report_owed = -1;
+    if (report_owed >= 0) begin
+      report_cycles++;
+      if (report_owed == 0)
+        bench_error($sformatf("no ERR flit within %0d cycles of a read over the damaged ways of set %0d", ERR_REPORT_CYCLES,
+                              request_set(report_key)));
+      report_owed--;
+    end
+
     ready_before = req_ready;
     snp_valid_before = snp_valid;
     snp_data_before = snp_data;
@@ -365,6 +396,7 @@
     taken[key] = 1;
     taken_cycle[key] = cycle - 1;
     accepted_total++;
+    note_early_report(cluster, key, word);
     if (first_accept_cycle[cluster] < 0) first_accept_cycle[cluster] = cycle - 1;
   endfunction
 
@@ -481,6 +513,7 @@
     requests.delete(key);
     taken.delete(key);
     taken_cycle.delete(key);
+    early_report.delete(key);
     set_outstanding[line_set(line)]--;
     set_last_activity[line_set(line)] = $realtime;
   endfunction
@@ -574,7 +607,10 @@
         scrub_ctrl_known = 1;
       end
       REG_ERR_STATUS:
-        if (data[1]) status_uncorrectable = 0;
+        if (data[1]) begin
+          status_uncorrectable = 0;
+          if (early_report.num() > 0) record_owed = 1;
+        end
       REG_ERR_INJECT: begin
         inject_way = data[0] ? int'(data[7:4]) : -1;
         inject_double = data[1];
@@ -639,6 +675,82 @@
     return found;
   endfunction
 
+  // 1 when no way from first to first + count - 1 can take a new entry
+  // because each is damaged or disabled, and at least one is known damaged
+  function automatic bit level_blocked(int set, int first, int count);
+    bit known = 0;
+    for (int way = first; way < first + count; way++) begin
+      if (damage.exists(set * 16 + way) && damage[set * 16 + way] == 1) known = 1;
+      else if (!damage.exists(set * 16 + way) && !way_disabled(way)) return 0;
+    end
+    return known;
+  endfunction
+
+  function automatic int request_set(int key);
+    return requests.exists(key) ? line_set(requests[key][51:12]) : -1;
+  endfunction
+
+  // The way that a waiting read names when it records: the lowest damaged way
+  // of the global level while that level blocks it, else of its cluster level
+  function automatic int blocking_way(int key);
+    logic [39:0] line = requests[key][51:12];
+    int set = line_set(line);
+    int first = 8 + 2 * (key / 256);
+    int count = 2;
+    if (holders(line) == 0 && level_blocked(set, 0, 8)) begin
+      first = 0;
+      count = 8;
+    end
+    for (int way = first; way < first + count; way++)
+      if (damage.exists(set * 16 + way) && damage[set * 16 + way] == 1) return way;
+    return -1;
+  endfunction
+
+  // Sets that hold a damaged word, each of which a flush step counts
+  function automatic int damaged_sets();
+    bit found [int];
+    foreach (damage[key]) found[key / 16] = 1;
+    return found.num();
+  endfunction
+
+  // Lines of a set that any cluster holds, each of which needs a global way
+  function automatic int lines_held_in_global(int set);
+    int count = 0;
+    foreach (copies[line])
+      if (line_set(line) == set && copies[line] != 0) count++;
+    return count;
+  endfunction
+
+  // Flag a read that must report at once. The level must take a new entry,
+  // so no core of the cluster (cluster level) or of the slice (global level)
+  // may hold the line, and no flush may be running, which could hold a way.
+  // An ERR flit is owed only where no earlier request of the cluster is
+  // still waiting, so that the read is tried as soon as it is taken.
+  function automatic void note_early_report(int cluster, int key, logic [63:0] word);
+    int op = int'(word[1:0]);
+    logic [39:0] line = word[51:12];
+    int set = line_set(line);
+    bit [15:0] held = holders(line);
+    bit blocked;
+    int ahead = 0;
+    if (op != OP_RD_S && op != OP_RD_U) return;
+    foreach (taken[other])
+      if (other != key && other / 256 == cluster && taken[other]) ahead++;
+    if (way_disable != settled_disable) return;
+    blocked = (held[4 * cluster +: 4] == 0 && level_blocked(set, 8 + 2 * cluster, 2))
+           || (held == 0 && level_blocked(set, 0, 8));
+    if (!blocked) return;
+    early_report[key] = 1;
+    early_reports++;
+    if (verbose) $display("[%0t] model: read txn %0d of cluster %0d must report the damaged ways of set %0d", $time,
+                          key % 256, cluster, set);
+    if (!status_uncorrectable && report_owed < 0 && ahead == 0 && sf_tb.u_link.up && sf_tb.u_link.tx_credits > 0) begin
+      report_owed = ERR_REPORT_CYCLES;
+      report_key = key;
+      report_cycles = 0;
+    end
+  endfunction
+
   // Check the error bit of a response against the damaged words of its set
   function automatic void check_error_bit(string what, logic [39:0] line, bit error);
     int state = set_damage(line_set(line));
@@ -663,6 +775,30 @@
     if (!damage.exists(set * 16 + way))
       bench_error($sformatf("ERR flit names way %0d of set %0d, which holds no uncorrectable word", way, set));
     status_uncorrectable = 1;
+
+    // Settle a report that a read owes, which names the lowest damaged way of
+    // the level that blocks it
+    if (report_owed >= 0) begin
+      if (!requests.exists(report_key))
+        bench_error("ERR flit owed by a read that has gone");
+      else if (set != request_set(report_key) || way != blocking_way(report_key))
+        bench_error($sformatf("ERR flit names way %0d of set %0d, the read over set %0d must name way %0d", way, set,
+                              request_set(report_key), blocking_way(report_key)));
+      if (verbose) $display("[%0t] model: ERR flit %0d cycles after the read over set %0d", $time, report_cycles,
+                            set);
+      report_owed = -1;
+    end
+
+    // Settle the record owed after a clear, which names one waiting read
+    else if (record_owed) begin
+      bit named = 0;
+      foreach (early_report[key])
+        if (set == request_set(key) && way == blocking_way(key)) named = 1;
+      if (!named)
+        bench_error($sformatf("ERR flit after a clear names way %0d of set %0d, which blocks no read that has reported",
+                              way, set));
+    end
+    record_owed = 0;
   endfunction
 
   // Take the expected value when the read is sent, because reads and writes are served in order
diff -ruN a/tb/sf_tb.sv b/tb/sf_tb.sv
--- a/tb/sf_tb.sv
+++ b/tb/sf_tb.sv
@@ -743,7 +743,7 @@
     int id_status;
     int id_count;
     bit hit;
-    watchdog_ns = 16000 * clk_period;
+    watchdog_ns = 24000 * clk_period;
     start_up();
     cfg_write(REG_SCRUB_CTRL, 32'h0000_1001);
     cfg_write(REG_WAY_DISABLE, 32'h0000_0100);
@@ -829,6 +829,7 @@
     traffic_on = 1;
     cycles(800);
     quiesce("traffic after rst_n");
+    damaged_read_and_rst();
   endtask
 
   // Reset of the fclk domain in mid-traffic
@@ -923,7 +924,7 @@
     int ids [16];
     bit hit;
     int checked;
-    watchdog_ns = 14000 * clk_period;
+    watchdog_ns = 60000 * clk_period;
     start_up();
     cfg_write(REG_SCRUB_CTRL, 32'h0000_2001);
 
@@ -1026,6 +1027,7 @@
     access(1, 2, OP_RD_U, make_line(650, 64'h7900));
     expect_register(REG_SCRUB_CTRL, 32'hFFFF_FFFF, SCRUB_CTRL_RESET, "SCRUB_CTRL after rst_n in test mode");
     quiesce("test-mode resets");
+    damaged_reads_and_frst();
   endtask
 
   // Victims with slow acknowledges
@@ -1870,10 +1872,10 @@
     quiesce("damaged pick under traffic");
 
     // Both ways of cluster 2 in set 350 turn uncorrectable, so a read of a
-    // new line there has no way to take. It must wait without reporting,
-    // hold the cluster's next request behind it, and let other clusters go
-    // on. Another operation in the set reports the error, and disabling a
-    // damaged way lets the read take it once the flush has cleared it.
+    // new line there has no way to take. It must report at once, wait, hold
+    // the cluster's next request behind it, and let other clusters go on.
+    // Disabling a damaged way lets the read take it once the flush has
+    // cleared it.
     $display("[%0t] phase every way of a cluster set damaged", $time);
     cfg_write(REG_ERR_STATUS, 32'h3);
     fill.delete();
@@ -1886,15 +1888,15 @@
     damage_written(350, fill[1]);
     expect_error_reports("second damaged way of cluster 2", 7);
     cfg_write(REG_ERR_STATUS, 32'h3);
-    txn[0] = request(2, 2, OP_RD_S, fill[2]);
+    request_reporting(2, 2, OP_RD_S, fill[2], txn[0]);
     txn[1] = request(2, 3, OP_RD_S, make_line(352, 64'hC68));
     cycles(500);
     access(3, 0, OP_RD_S, make_line(351, 64'hC69));
     cycles(1500);
     if (u_ref.request_done(2, txn[0]) || u_ref.request_done(2, txn[1]))
       bench_error("a read of cluster 2 completed although every way of its set is damaged");
-    expect_register(REG_ERR_STATUS, 32'h3, 32'h0, "ERR_STATUS while a read waits over damaged ways");
-    expect_error_reports("read waiting over damaged ways", 7);
+    expect_error_status("read waiting over damaged ways", 1, 12, 350);
+    expect_error_reports("read waiting over damaged ways", 8);
     rsnp_error(fill[2], hit, error);
     if (hit || !error) bench_error($sformatf("RSNP in a set with every cluster way damaged: hit %0d error %0d", hit, error));
     expect_error_reports("remote snoop over damaged ways", 8);
@@ -1913,6 +1915,496 @@
     if (u_ref.copy_state(fill[2], 2, 2) != 1) bench_error("core 2.2 does not hold the line that waited over damaged ways");
     quiesce("every way of a cluster set damaged");
     expect_error_reports("every way of a cluster set damaged", 8);
+
+    // Start again from a slice without damaged words
+    restart("reads before the restart");
+    reads_over_damaged_ways();
+    damaged_way_beside_held_way();
+  endtask
+
+  // Requests over damaged ways
+
+  // Damage both ways of a cluster in a set, each as a new line is written
+  // there, and leave ERR_STATUS and the counters clear
+  task automatic damage_cluster_set(int c, int set, longint tag);
+    plant_cluster_set(c, set, tag);
+    fcycles(40);
+    cfg_write(REG_ERR_STATUS, 32'h3);
+    clear_counters();
+  endtask
+
+  task automatic plant_cluster_set(int c, int set, longint tag);
+    plant_double(8 + 2 * c, 4);
+    access(c, 0, OP_RD_S, make_line(set, tag));
+    damage_written(set, make_line(set, tag));
+    plant_double(9 + 2 * c, 30);
+    access(c, 1, OP_RD_S, make_line(set, tag + 1));
+    damage_written(set, make_line(set, tag + 1));
+  endtask
+
+  // Damage all eight global ways of a set. Each way is written by an EVICT
+  // that frees the entry, so the set ends with no valid entry in any level.
+  // The requests come from the clusters in the mask, in turn.
+  task automatic damage_global_set(int set, longint tag, bit [3:0] clusters = 4'b1111);
+    int c = 0;
+    for (int way = 0; way < 8; way++) begin
+      logic [39:0] line = make_line(set, tag + way);
+      while (!clusters[c % 4]) c++;
+      access(c % 4, 0, OP_RD_S, line);
+      plant_double(way, 5 + way);
+      access(c % 4, 0, OP_EVICT, line);
+      damage_written(set, line);
+      c++;
+    end
+    fcycles(40);
+    cfg_write(REG_ERR_STATUS, 32'h3);
+    clear_counters();
+  endtask
+
+  // Take a read that must report at once and time its ERR flit
+  task automatic request_reporting(int c, int k, int op, logic [39:0] line, output int txn);
+    int reports = u_link.error_reports;
+    longint start;
+    txn = request(c, k, op, line);
+    while (!(u_ref.taken.exists(c * 256 + txn) && u_ref.taken[c * 256 + txn]) && errors == 0) @(negedge clk);
+    start = u_ref.taken_cycle[c * 256 + txn];
+    while (u_link.error_reports == reports && errors == 0 && cycle - start <= ERR_REPORT_CYCLES) @(negedge clk);
+    if (u_link.error_reports == reports)
+      bench_error($sformatf("no ERR flit %0d cycles after the read of line %h was taken, bound %0d", cycle - start, line,
+                            ERR_REPORT_CYCLES));
+    else
+      $display("[%0t] ERR flit %0d cycles after the read of line %h was taken, bound %0d", $time, cycle - start, line,
+               ERR_REPORT_CYCLES);
+  endtask
+
+  // WAY_DISABLE bit of a way numbered as in ERR_STATUS
+  function automatic logic [31:0] disable_bit(int way);
+    return way < 8 ? 32'h100 << way : 32'h1 << (way - 8);
+  endfunction
+
+  // Clear one damaged way as the interface describes: disable it, wait for
+  // STATUS bit 1 to fall, and enable it again. Every flush step in a set
+  // with a damaged word counts. The read that waits over the way must then
+  // complete without counting or recording again.
+  task automatic recover_way(int way, int c, int txn);
+    longint flush_start = cycle;
+    logic [31:0] count_before;
+    logic [31:0] count_after;
+    logic [31:0] status_before;
+    logic [31:0] status_after;
+    int steps = u_ref.damaged_sets();
+    cfg_read(REG_CNT_UNCORR, count_before);
+    $display("[%0t] recover way %0d, %0d sets hold a damaged word", $time, way, steps);
+    cfg_write(REG_WAY_DISABLE, disable_bit(way));
+    wait_flush_end(flush_start, SETS * 8 + 1000);
+    if (u_ref.request_done(c, txn)) bench_error($sformatf("read of cluster %0d completed while way %0d was disabled", c, way));
+    cfg_read(REG_CNT_UNCORR, count_after);
+    if (count_after != count_before + 32'(steps))
+      bench_error($sformatf("CNT_UNCORR rose by %0d over the flush of way %0d, expected one for each of %0d damaged sets",
+                            count_after - count_before, way, steps));
+    cfg_read(REG_ERR_STATUS, status_before);
+    cfg_write(REG_WAY_DISABLE, 32'h0);
+    u_ref.flush_settled();
+    wait_request(c, txn, 400);
+    cfg_read(REG_CNT_UNCORR, count_before);
+    cfg_read(REG_ERR_STATUS, status_after);
+    if (count_before != count_after || status_after !== status_before)
+      bench_error($sformatf("read that had reported counted or recorded as it completed: CNT_UNCORR %0d to %0d, ERR_STATUS %h to %h",
+                            count_after, count_before, status_before, status_after));
+  endtask
+
+  // Free tracker entries with cluster victims of cluster 3 in another set, so
+  // that every waiting request is tried again
+  task automatic free_entries(int set, longint tag, int count);
+    for (int n = 0; n < count; n++) access(3, n % 4, OP_RD_S, make_line(set, tag + n));
+    cycles(100);
+  endtask
+
+  // Reset both domains at rest, so that the start-up write clears every
+  // damaged word
+  task automatic restart(string label);
+    quiesce(label);
+    cluster_clear();
+    $display("[%0t] phase restart", $time);
+    start_up();
+  endtask
+
+  // Three reads wait over damaged ways: core 0.3 at the global level of set
+  // 520, core 2.2 at its cluster level of set 500, and core 1.2 at its
+  // cluster level of set 360, where global way 0 is damaged too. Each counts
+  // once. Every clear of ERR_STATUS bit 1 then brings one record and one ERR
+  // flit that name a waiting read, until the named ways are cleared.
+  task automatic reads_over_damaged_ways();
+    logic [39:0] line [3];
+    int owner [3] = '{0, 2, 1};
+    int txn [3];
+    int behind;
+    int reports;
+    int flagged;
+    int done;
+    int completed;
+    logic [31:0] count;
+    cfg_write(REG_SCRUB_CTRL, 32'h0000_1000);
+
+    // Damage the sets. Core 3.0 holds the line that core 2.2 will ask for
+    // unique, in a global way that no flush below clears.
+    $display("[%0t] phase damage sets 520, 500 and 360", $time);
+    line[0] = make_line(520, 64'h6100);
+    line[1] = make_line(500, 64'h5100);
+    line[2] = make_line(360, 64'h5800);
+    damage_global_set(520, 64'h6000);
+    plant_cluster_set(2, 500, 64'h5000);
+    access(3, 0, OP_RD_S, line[1]);
+    access(0, 1, OP_RD_S, make_line(360, 64'h5700));
+    plant_double(0, 9);
+    access(0, 1, OP_EVICT, make_line(360, 64'h5700));
+    damage_written(360, make_line(360, 64'h5700));
+    damage_cluster_set(1, 360, 64'h5900);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h0, "CNT_UNCORR after clearing");
+
+    // The global-level read reports at once while cluster 2 goes on
+    $display("[%0t] phase reads over damaged ways", $time);
+    reports = u_link.error_reports;
+    flagged = u_ref.early_reports;
+    request_reporting(0, 3, OP_RD_S, line[0], txn[0]);
+    access(2, 0, OP_RD_S, make_line(521, 64'h6200));
+    expect_error_status("read over damaged global ways", 1, 0, 520);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h1, "CNT_UNCORR after the first read reported");
+
+    // The other two report while bit 1 is set, so each counts and sends no
+    // ERR flit. Cluster 2's next request waits behind its read, and cluster
+    // 3 goes on. ERR_STATUS keeps the last report, which names the cluster
+    // way of set 360 and not its damaged global way.
+    txn[1] = request(2, 2, OP_RD_U, line[1]);
+    behind = request(2, 3, OP_RD_S, make_line(502, 64'h5200));
+    access(3, 1, OP_RD_S, make_line(501, 64'h5300));
+    txn[2] = request(1, 2, OP_RD_S, line[2]);
+    cycles(100);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h3, "CNT_UNCORR after three reads reported");
+    expect_error_status("last of three reads over damaged ways", 1, 10, 360);
+    expect_error_reports("three reads over damaged ways", reports + 1);
+    if (u_ref.early_reports != flagged + 3)
+      bench_error($sformatf("the model flagged %0d reads to report at once, expected 3", u_ref.early_reports - flagged));
+
+    // Tries woken by freed entries record nothing while bit 1 is set
+    free_entries(503, 64'h5400, 6);
+    for (int i = 0; i < 3; i++)
+      if (u_ref.request_done(owner[i], txn[i])) bench_error($sformatf("read of cluster %0d over damaged ways completed", owner[i]));
+    if (u_ref.request_done(2, behind)) bench_error("request of cluster 2 completed ahead of its waiting read");
+    expect_error_status("tries after the reports", 1, 10, 360);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h3, "CNT_UNCORR after the reads were tried again");
+    expect_error_reports("tries after the reports", reports + 1);
+
+    // Each clear of bit 1 brings one record and one ERR flit, uncounted. The
+    // model checks that the flit names a waiting read's blocking way.
+    $display("[%0t] phase clears while three reads wait", $time);
+    for (int n = 0; n < 2; n++) begin
+      cfg_write(REG_ERR_STATUS, 32'h2);
+      expect_error_reports("clear of bit 1 while three reads wait", reports + 2 + n);
+      expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, u_ref.last_report, "ERR_STATUS against the ERR flit after a clear");
+      expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h3, "CNT_UNCORR after a clear of bit 1");
+    end
+
+    // Clear the way that the last ERR flit names, then clear bit 1, until
+    // no read waits. The last clear must bring no ERR flit.
+    done = 0;
+    for (int round = 0; round < 3 && errors == 0; round++) begin
+      int way = int'(u_ref.last_report[11:8]);
+      int set = int'(u_ref.last_report[22:12]);
+      int named = -1;
+      for (int i = 0; i < 3; i++)
+        if (line_set(line[i]) == set && !u_ref.request_done(owner[i], txn[i])) named = i;
+      $display("[%0t] round %0d: the ERR flit names way %0d of set %0d", $time, round, way, set);
+      if (named < 0) begin
+        bench_error($sformatf("ERR flit names set %0d, where no read waits", set));
+        break;
+      end
+      recover_way(way, owner[named], txn[named]);
+      done++;
+      completed = 0;
+      for (int i = 0; i < 3; i++)
+        if (u_ref.request_done(owner[i], txn[i])) completed++;
+      if (completed != done)
+        bench_error($sformatf("%0d reads over damaged ways completed after %0d recoveries", completed, done));
+      reports = u_link.error_reports;
+      cfg_read(REG_CNT_UNCORR, count);
+      cfg_write(REG_ERR_STATUS, 32'h2);
+      expect_error_reports("clear of bit 1 after a recovery", done < 3 ? reports + 1 : reports);
+      expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, count, "CNT_UNCORR after a clear of bit 1");
+    end
+    wait_request(2, behind, 400);
+    quiesce("reads over damaged ways");
+
+    // The RD_U invalidated core 3.0. The request that reported has gone, so
+    // an EVICT in set 500, where way 13 stays damaged, counts.
+    if (u_ref.copy_state(line[1], 2, 2) != 2) bench_error("core 2.2 does not hold unique the line that waited over damaged ways");
+    if (u_ref.copy_state(line[1], 3, 0) != 0) bench_error("core 3.0 kept the line after the RD_U that waited");
+    if (u_ref.copy_state(line[0], 0, 3) != 1) bench_error("core 0.3 does not hold the line that waited over damaged global ways");
+    if (u_ref.copy_state(line[2], 1, 2) != 1) bench_error("core 1.2 does not hold the line that waited in set 360");
+    cfg_read(REG_CNT_UNCORR, count);
+    access(2, 2, OP_EVICT, line[1]);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, count + 1, "CNT_UNCORR after an EVICT in set 500");
+    if (u_ref.early_reports != flagged + 3)
+      bench_error($sformatf("the model flagged %0d reads to report at once, expected 3", u_ref.early_reports - flagged));
+  endtask
+
+  // A level whose other way is held by the tracker does not report early.
+  // Way 0 of cluster 1 in set 510 is damaged, and way 1 holds a line that
+  // core 1.1 takes unique while core 1.2's acknowledge is held back.
+  task automatic damaged_way_beside_held_way();
+    logic [39:0] shared_line;
+    int txn [2];
+    int reports;
+    $display("[%0t] phase damaged way beside a held way", $time);
+    cfg_write(REG_ERR_STATUS, 32'h3);
+    plant_double(10, 7);
+    access(1, 0, OP_RD_S, make_line(510, 64'h5500));
+    damage_written(510, make_line(510, 64'h5500));
+    shared_line = make_line(510, 64'h5501);
+    access(1, 1, OP_RD_S, shared_line);
+    access(1, 2, OP_RD_S, shared_line);
+    set_acks(1, 100000, 100000);
+    txn[0] = request(1, 1, OP_RD_U, shared_line);
+    wait_invs(u_ref.inv_total + 1);
+    fcycles(40);
+    cfg_write(REG_ERR_STATUS, 32'h3);
+    clear_counters();
+    reports = u_link.error_reports;
+    txn[1] = request(1, 3, OP_RD_S, make_line(510, 64'h5502));
+    free_entries(511, 64'h5600, 6);
+    cycles(300);
+    if (u_ref.request_done(1, txn[1])) bench_error("a read completed while its only undamaged way was held");
+    expect_register(REG_ERR_STATUS, 32'h2, 32'h0, "ERR_STATUS while a read waits for a held way");
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h0, "CNT_UNCORR while a read waits for a held way");
+    expect_error_reports("read waiting for a held way", reports);
+
+    // Release the acknowledge. The read then takes way 1 as a cluster victim
+    // and counts once, and so does the victim's completion.
+    set_acks(1, 0, 8);
+    release_acks(1, -1);
+    wait_request(1, txn[0], 400);
+    wait_request(1, txn[1], 400);
+    quiesce("damaged way beside a held way");
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h2, "CNT_UNCORR after the held way was released");
+    expect_error_reports("damaged way beside a held way", reports + 1);
+  endtask
+
+  // A clk reset while a read waits over damaged ways drops the read with the
+  // clusters' state, and the start-up write clears the damaged words
+  task automatic damaged_read_and_rst();
+    logic [39:0] line;
+    int txn;
+    int probe_txn;
+    int id_error;
+    int id_count;
+    int reports;
+    $display("[%0t] phase read over damaged ways", $time);
+    cfg_write(REG_SCRUB_CTRL, 32'h0000_1000);
+    line = make_line(530, 64'h7000);
+    damage_cluster_set(2, 530, 64'h7100);
+    request_reporting(2, 0, OP_RD_S, line, txn);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h1, "CNT_UNCORR after the read reported");
+
+    // Reset the clk domain and the clusters with it, and present the line
+    // from cluster 0 for the first cycle after the start-up write
+    $display("[%0t] phase rst_n while the read waits", $time);
+    u_link.junk = 1;
+    set_stale_acks(1);
+    rst_n <= 0;
+    cluster_clear();
+    cycles(RESET_LATENCY + 2);
+    probe_txn = request(0, 0, OP_RD_S, line);
+    while (u_link.up) @(negedge clk);
+    reports = u_link.error_reports;
+    id_error = cfg_read_issue(REG_ERR_STATUS);
+    id_count = cfg_read_issue(REG_CNT_UNCORR);
+    cycles(16);
+    rst_n <= 1;
+    rst_rise_time = $realtime;
+    cycles(1900);
+    set_stale_acks(0);
+    u_link.junk = 0;
+
+    // The read must be taken in the first ready cycle and complete without
+    // the error bit, which the model checks, and nothing may be reported
+    wait_request(0, probe_txn, 2000);
+    if (u_ref.first_accept_cycle[0] != u_ref.first_ready_cycle[0])
+      bench_error("the read waiting since reset was not taken in the first ready cycle");
+    wait_link_up(2000);
+    wait_response(id_error);
+    wait_response(id_count);
+    if (u_link.response_data[id_error] !== 32'h0)
+      bench_error($sformatf("ERR_STATUS reads %h after rst_n, expected zero", u_link.response_data[id_error]));
+    if (u_link.response_data[id_count] !== 32'h0)
+      bench_error($sformatf("CNT_UNCORR reads %0d after rst_n, expected zero", u_link.response_data[id_count]));
+    access(1, 1, OP_RD_S, make_line(530, 64'h7200));
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h0, "CNT_UNCORR after reads in the cleared set");
+    expect_error_reports("after rst_n", reports);
+
+    // The global ways of another set are damaged by the other clusters, so
+    // that cluster 2's first request after the reset reads over them. It
+    // must report at once, which shows that the reset cleared the fact that
+    // the dropped read had reported.
+    $display("[%0t] phase report after rst_n", $time);
+    cfg_write(REG_SCRUB_CTRL, 32'h0000_1000);
+    damage_global_set(531, 64'h7300, 4'b1011);
+    request_reporting(2, 2, OP_RD_S, make_line(531, 64'h7400), txn);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h1, "CNT_UNCORR after the read reported after rst_n");
+    expect_error_status("read over damaged ways after rst_n", 1, 0, 531);
+
+    // A clear of bit 1 brings a record of the waiting read, uncounted. The
+    // read is left waiting at the end of the run.
+    reports = u_link.error_reports;
+    cfg_write(REG_ERR_STATUS, 32'h2);
+    expect_error_reports("clear of bit 1 while the read waits", reports + 1);
+    expect_error_status("record after the clear", 1, 0, 531);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h1, "CNT_UNCORR after the record");
+  endtask
+
+  // An fclk reset leaves the filters and the waiting reads alone. A report
+  // lost with the transmit buffer is made again after a clear, a report is
+  // not repeated across frst_n, and a report made while the link is down
+  // leaves once the link is up.
+  task automatic damaged_reads_and_frst();
+    logic [39:0] line [2];
+    int txn [2];
+    int reports;
+    $display("[%0t] phase read over damaged ways", $time);
+    cfg_write(REG_SCRUB_CTRL, 32'h0000_1000);
+    line[0] = make_line(540, 64'h7800);
+    line[1] = make_line(542, 64'h7900);
+    damage_cluster_set(2, 540, 64'h7A00);
+
+    // With no transmit credit, the read's ERR flit waits in the transmit
+    // buffer and is lost when frst_n takes the link down. ERR_STATUS keeps
+    // the report, and a clear of bit 1 brings a record with its ERR flit.
+    $display("[%0t] phase report lost with the link", $time);
+    reports = u_link.error_reports;
+    hold_transmit();
+    txn[0] = request(2, 0, OP_RD_S, line[0]);
+    fcycles(60);
+    link_down_and_up(12);
+    expect_error_reports("report in the transmit buffer as the link went down", reports);
+    expect_error_status("report lost with the link", 1, 12, 540);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h1, "CNT_UNCORR after the report was lost");
+    cfg_write(REG_ERR_STATUS, 32'h2);
+    expect_error_reports("clear after the report was lost", reports + 1);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h1, "CNT_UNCORR after the record");
+
+    // Reset fclk alone while the read waits
+    $display("[%0t] phase frst_n after the report", $time);
+    reports = u_link.error_reports;
+    link_down_and_up(12);
+    cycles(200);
+    if (u_ref.request_done(2, txn[0])) bench_error("the read over damaged ways completed across the fclk reset");
+    expect_error_status("read over damaged ways after frst_n", 1, 12, 540);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h1, "CNT_UNCORR after frst_n");
+    expect_error_reports("frst_n after the report", reports);
+
+    // Clear way 12, so that the read completes and nothing waits
+    recover_way(12, 2, txn[0]);
+    quiesce("read over set 540");
+
+    // A read reports while the link is down. Its ERR flit must wait and
+    // leave after the link comes up.
+    $display("[%0t] phase report while the link is down", $time);
+    damage_cluster_set(1, 542, 64'h7B00);
+    reports = u_link.error_reports;
+    @(negedge fclk);
+    frst_n <= 0;
+    while (u_link.up) @(negedge fclk);
+    txn[1] = request(1, 0, OP_RD_S, line[1]);
+    fcycles(60);
+    if (u_link.error_reports != reports) bench_error("ERR flit sent while the link was down");
+    frst_n <= 1;
+    wait_link_up(400);
+    expect_error_reports("report made while the link was down", reports + 1);
+    expect_error_status("report made while the link was down", 1, 10, 542);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h1, "CNT_UNCORR after the report made while the link was down");
+    recover_way(10, 1, txn[1]);
+    quiesce("reads over damaged ways and frst_n");
+  endtask
+
+  // A WAY_DISABLE write that disables the only way that a read's victim
+  // choice in P3 can pick. The level's other ways hold lines that another
+  // core of their cluster takes unique, with the INV not yet acknowledged,
+  // so the tracker holds them and the pick does not depend on the victim
+  // turn. The free way is the one that an EVICT has just emptied, and it
+  // steps over all sixteen ways. The write is sent from 0 to 3 cycles ahead
+  // of the read, so that some tries take it in the read's P3 or P4 cycle.
+  // The read must either take the free way before the write, or wait for a
+  // held entry and take its line as a victim. It must never take the
+  // disabled way, which would count a victim without a line and keep one
+  // line too many in the set.
+  task automatic disable_window(bit global_level, int tries);
+    string level = global_level ? "global" : "cluster";
+    int lines_before = global_level ? 8 : 2;
+    int counter = global_level ? REG_CNT_GVICT : REG_CNT_CVICT;
+    int victims = 0;
+    for (int k = 0; k < tries && errors == 0; k++) begin
+      int set = (global_level ? 1400 : 1200) + k;
+      int free_way = global_level ? k % 8 : 8 + k % 8;
+      int lead = k / 8 % DISABLE_WINDOW;
+      int reader = global_level ? free_way / 2 : (free_way - 8) / 2;
+      logic [39:0] held [8];
+      int unique_txn [8];
+      logic [39:0] line = make_line(set, 64'hE800 + k);
+      logic [31:0] first_count;
+      logic [31:0] last_count;
+      longint invs;
+      int lines;
+      int txn;
+      int id;
+
+      // Fill the level, in way order, and empty the free way
+      for (int n = 0; n < lines_before; n++) begin
+        held[n] = make_line(set, 64'hE000 + 16 * k + n);
+        access(global_level ? n / 2 : reader, n % 2, OP_RD_S, held[n]);
+      end
+      access(reader, free_way % 2, OP_EVICT, held[global_level ? free_way : free_way % 2]);
+
+      // Hold the other ways
+      set_all_acks(100000, 100000);
+      invs = u_ref.inv_total;
+      for (int n = 0; n < lines_before; n++)
+        if (n != (global_level ? free_way : free_way % 2))
+          unique_txn[n] = request(global_level ? n / 2 : reader, n % 2 + 2, OP_RD_U, held[n]);
+      wait_invs(invs + lines_before - 1);
+      cfg_read(counter, first_count);
+      invs = u_ref.inv_total;
+
+      // Send the write ahead of the read. It crosses into clk, and so
+      // reaches the slice a few cycles after a read sent with it.
+      id = cfg_write_issue(REG_WAY_DISABLE, disable_bit(free_way));
+      cycles(lead);
+      txn = request(reader, free_way % 2, OP_RD_S, line);
+      wait_response(id);
+      cycles(40);
+
+      // Let the RD_U finish, then give the way back, which stops the flush
+      // before it reaches the set
+      set_all_acks(0, 8);
+      for (int c = 0; c < 4; c++) release_acks(c, -1);
+      for (int n = 0; n < lines_before; n++)
+        if (n != (global_level ? free_way : free_way % 2))
+          wait_request(global_level ? n / 2 : reader, unique_txn[n], 400);
+      wait_request(reader, txn, 400);
+      cfg_write(REG_WAY_DISABLE, 32'h0);
+      u_ref.flush_settled();
+      quiesce($sformatf("disable window, try %0d", k));
+      cfg_read(counter, last_count);
+
+      // A victim removes a held line, and the free way keeps them all
+      lines = global_level ? u_ref.lines_held_in_global(set) : u_ref.lines_held_in_set(reader, set);
+      $display("[%0t] try %0d, way %0d disabled %0d cycles ahead of the read: %0d victims, %0d INVs, %0d lines in the set",
+               $time, k, free_way, lead, last_count - first_count, u_ref.inv_total - invs, lines);
+      if (last_count - first_count > 1 || lines + int'(last_count - first_count) != lines_before
+          || u_ref.inv_total - invs != longint'(last_count - first_count))
+        bench_error($sformatf("read beside a write that disables way %0d %0d cycles ahead of it: %0d victims, %0d INVs, %0d lines held in set %0d",
+                              free_way, lead, last_count - first_count, u_ref.inv_total - invs, lines, set));
+      victims += int'(last_count - first_count);
+    end
+    $display("[%0t] %s level: %0d of %0d reads took a victim", $time, level, victims, tries);
   endtask
 
   // Ways disabled under traffic
@@ -1925,7 +2417,7 @@
     logic [39:0] full_set [$];
     int kept;
     int flush_cycles;
-    watchdog_ns = 80000 * clk_period;
+    watchdog_ns = 130000 * clk_period;
 
     // Keep the slice bits nonzero, or a flush INV formed without them would pass
     if (slice_bits == 3'd0) slice_bits = 3'd5;
@@ -2021,6 +2513,12 @@
     cycles(1000);
     quiesce("traffic after enable");
 
+    // Step a way-disable write against a read at both levels
+    $display("[%0t] phase disable window", $time);
+    set_stalls(0, 0);
+    disable_window(0, 8 * DISABLE_WINDOW);
+    disable_window(1, 8 * DISABLE_WINDOW);
+
   endtask
 
   // Random traffic
diff -ruN a/tb/sf_tb_pkg.sv b/tb/sf_tb_pkg.sv
--- a/tb/sf_tb_pkg.sv
+++ b/tb/sf_tb_pkg.sv
@@ -56,6 +56,14 @@
   // run, for its first step and the STATUS reads that see its end
   localparam int FLUSH_RATE_MARGIN = 160;
 
+  // Cycles from taking a read that reports at its first try to its ERR flit,
+  // with the link up and the slice idle
+  localparam int ERR_REPORT_CYCLES = 16;
+
+  // Cycles over which a way-disable write is stepped ahead of a read, which
+  // cover the read's P3 and P4 cycles with the link's crossing
+  localparam int DISABLE_WINDOW = 4;
+
   // Cycles from the walker's operation to its next, after a kill in P2, after
   // one that reached P6 with ways left in its step, and after a step's last
   localparam int FLUSH_AFTER_KILL = 4;
