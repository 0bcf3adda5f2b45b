diff -ruN a/tb/sf_ref_model.sv b/tb/sf_ref_model.sv
--- a/tb/sf_ref_model.sv
+++ b/tb/sf_ref_model.sv
@@ -56,6 +56,16 @@
   int error_reports;
   logic [31:0] last_report;
 
+  // Reads taken over a level in which every way that could take the line is
+  // damaged or disabled. Each must report at once, and one taken with the
+  // link up and ERR_STATUS bit 1 clear is owed an ERR flit within
+  // ERR_REPORT_CYCLES.
+  bit early_report [int];
+  longint early_reports;
+  int report_owed;
+  int report_set;
+  longint report_cycles;
+
   // Register shadow
   logic [31:0] way_disable;
   logic [31:0] settled_disable;
@@ -102,6 +112,10 @@
     uncorrectable_responses = 0;
     error_reports = 0;
     last_report = '0;
+    early_reports = 0;
+    report_owed = -1;
+    report_set = -1;
+    report_cycles = 0;
     latency_max = 0;
     latency_min = 1000;
     latency_count = 0;
@@ -263,6 +277,8 @@
     inv_cores.delete();
     for (int s = 0; s < SETS; s++) set_outstanding[s] = 0;
     damage.delete();
+    early_report.delete();
+    report_owed = -1;
   endfunction
 
   function automatic void reset_registers();
@@ -345,6 +361,17 @@
     for (int c = 0; c < 4; c++)
       if (ack_valid[c] && process && since_rise > STARTUP_CYCLES) acknowledge(c, ack_data[c]);
 
+    // Count down the cycles left for an ERR flit that a read owes. The
+    // flit may be lost when the link goes down, so the count stops there.
+    if (report_owed >= 0 && !sf_tb.u_link.up) report_owed = -1;
+    if (report_owed >= 0) begin
+      report_cycles++;
+      if (report_owed == 0)
+        bench_error($sformatf("no ERR flit within %0d cycles of a read over the damaged ways of set %0d", ERR_REPORT_CYCLES,
+                              report_set));
+      report_owed--;
+    end
+
     ready_before = req_ready;
     snp_valid_before = snp_valid;
     snp_data_before = snp_data;
@@ -365,6 +392,7 @@
     taken[key] = 1;
     taken_cycle[key] = cycle - 1;
     accepted_total++;
+    note_early_report(cluster, key, word);
     if (first_accept_cycle[cluster] < 0) first_accept_cycle[cluster] = cycle - 1;
   endfunction
 
@@ -481,6 +509,7 @@
     requests.delete(key);
     taken.delete(key);
     taken_cycle.delete(key);
+    early_report.delete(key);
     set_outstanding[line_set(line)]--;
     set_last_activity[line_set(line)] = $realtime;
   endfunction
@@ -639,6 +668,54 @@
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
+  // The lowest damaged way of a set, which ERR_STATUS names
+  function automatic int first_damaged_way(int set);
+    for (int way = 0; way < 16; way++)
+      if (damage.exists(set * 16 + way) && damage[set * 16 + way] == 1) return way;
+    return -1;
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
+    if (!status_uncorrectable && report_owed < 0 && ahead == 0 && sf_tb.u_link.up) begin
+      report_owed = ERR_REPORT_CYCLES;
+      report_set = set;
+      report_cycles = 0;
+    end
+  endfunction
+
   // Check the error bit of a response against the damaged words of its set
   function automatic void check_error_bit(string what, logic [39:0] line, bit error);
     int state = set_damage(line_set(line));
@@ -663,6 +740,15 @@
     if (!damage.exists(set * 16 + way))
       bench_error($sformatf("ERR flit names way %0d of set %0d, which holds no uncorrectable word", way, set));
     status_uncorrectable = 1;
+
+    // Settle a report that a read owes, which names the set's lowest damaged way
+    if (report_owed >= 0) begin
+      if (set == report_set && way != first_damaged_way(set))
+        bench_error($sformatf("ERR flit for the read over set %0d names way %0d, expected way %0d", set, way,
+                              first_damaged_way(set)));
+      if (verbose) $display("[%0t] model: ERR flit %0d cycles after the read over set %0d", $time, report_cycles, report_set);
+      report_owed = -1;
+    end
   endfunction
 
   // Take the expected value when the read is sent, because reads and writes are served in order
diff -ruN a/tb/sf_tb.sv b/tb/sf_tb.sv
--- a/tb/sf_tb.sv
+++ b/tb/sf_tb.sv
@@ -1870,10 +1870,10 @@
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
@@ -1893,8 +1893,8 @@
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
@@ -1915,6 +1915,332 @@
     expect_error_reports("every way of a cluster set damaged", 8);
   endtask
 
+  // Requests over damaged ways
+
+  // Damage both ways of a cluster in a set, each as a new line is written
+  // there, and leave ERR_STATUS and the counters clear
+  task automatic damage_cluster_set(int c, int set, longint tag);
+    plant_double(8 + 2 * c, 4);
+    access(c, 0, OP_RD_S, make_line(set, tag));
+    damage_written(set, make_line(set, tag));
+    plant_double(9 + 2 * c, 30);
+    access(c, 1, OP_RD_S, make_line(set, tag + 1));
+    damage_written(set, make_line(set, tag + 1));
+    fcycles(40);
+    cfg_write(REG_ERR_STATUS, 32'h3);
+    clear_counters();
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
+  // Clear one damaged way as the interface describes: disable it, wait for
+  // STATUS bit 1 to fall, and enable it again
+  task automatic clear_damaged_way(logic [31:0] disable_bit);
+    longint flush_start = cycle;
+    cfg_write(REG_WAY_DISABLE, disable_bit);
+    wait_flush_end(flush_start, SETS * 8 * $countones(disable_bit) + 1000);
+    cfg_write(REG_WAY_DISABLE, 32'h0);
+    u_ref.flush_settled();
+  endtask
+
+  // Free tracker entries with cluster victims of cluster 3 in another set, so
+  // that every waiting request is tried again
+  task automatic free_entries(int set, longint tag, int count);
+    for (int n = 0; n < count; n++) access(3, n % 4, OP_RD_S, make_line(set, tag + n));
+    cycles(100);
+  endtask
+
+  task automatic test_damaged_cluster();
+    logic [39:0] line;
+    logic [39:0] shared_line;
+    logic [39:0] other_line;
+    int txn [2];
+    int reports;
+    watchdog_ns = 40000 * clk_period;
+    start_up();
+    cfg_write(REG_SCRUB_CTRL, 32'h0000_1000);
+
+    // Core 3.0 holds the line that core 2.2 will ask for unique
+    $display("[%0t] phase damage cluster 2", $time);
+    line = make_line(500, 64'h5100);
+    access(3, 0, OP_RD_S, line);
+    damage_cluster_set(2, 500, 64'h5000);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h0, "CNT_UNCORR after clearing");
+
+    // The read finds both cluster ways damaged and must report at once
+    $display("[%0t] phase read over damaged cluster ways", $time);
+    request_reporting(2, 2, OP_RD_U, line, txn[0]);
+    txn[1] = request(2, 3, OP_RD_S, make_line(502, 64'h5200));
+    access(3, 1, OP_RD_S, make_line(501, 64'h5300));
+    expect_error_status("read over damaged cluster ways", 1, 12, 500);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h1, "CNT_UNCORR after the read reported");
+
+    // Clear bit 1 and have the read tried again. It must not report again.
+    $display("[%0t] phase tries after the report", $time);
+    cfg_write(REG_ERR_STATUS, 32'h2);
+    reports = u_link.error_reports;
+    free_entries(503, 64'h5400, 6);
+    cycles(200);
+    if (u_ref.request_done(2, txn[0]) || u_ref.request_done(2, txn[1]))
+      bench_error("a read of cluster 2 completed although both ways of its set are damaged");
+    expect_register(REG_ERR_STATUS, 32'h2, 32'h0, "ERR_STATUS after the read was tried again");
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h1, "CNT_UNCORR after the read was tried again");
+    expect_error_reports("tries after the report", reports);
+
+    // The flush step of way 0 counts and reports itself, and the read then
+    // takes the cleared way without counting. Its RD_U invalidates core 3.0,
+    // and the tracker sends the CMP after that acknowledge without reading
+    // the set again. Way 1 stays damaged, so the CMP carries the error bit,
+    // which the model checks.
+    $display("[%0t] phase clear way 0 of cluster 2", $time);
+    clear_damaged_way(32'h0000_0010);
+    wait_request(2, txn[0], 400);
+    wait_request(2, txn[1], 400);
+    if (u_ref.copy_state(line, 2, 2) != 2) bench_error("core 2.2 does not hold unique the line that waited over damaged ways");
+    if (u_ref.copy_state(line, 3, 0) != 0) bench_error("core 3.0 kept the line after the RD_U that waited");
+    quiesce("read over damaged cluster ways");
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h2, "CNT_UNCORR: the read once and its flush step");
+    expect_error_reports("read over damaged cluster ways", reports + 1);
+    expect_error_status("flush step after the read over damaged cluster ways", 1, 12, 500);
+
+    // The next request of cluster 2 in the set has not reported, so its
+    // read of way 1 counts
+    access(2, 2, OP_EVICT, line);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h3, "CNT_UNCORR after an EVICT in the set");
+
+    if (u_ref.early_reports != 1) bench_error($sformatf("the model flagged %0d reads to report at once, expected 1", u_ref.early_reports));
+
+    // A level with its other way held by the tracker does not report early.
+    // Way 0 of cluster 1 is damaged and way 1 holds a line that core 1.1
+    // takes unique while core 1.2's acknowledge is held back.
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
+    other_line = make_line(510, 64'h5502);
+    txn[1] = request(1, 3, OP_RD_S, other_line);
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
+  task automatic test_damaged_global();
+    logic [39:0] line;
+    int txn;
+    int reports;
+    watchdog_ns = 40000 * clk_period;
+    start_up();
+    cfg_write(REG_SCRUB_CTRL, 32'h0000_1000);
+
+    // Every global way of set 520 turns uncorrectable
+    $display("[%0t] phase damage the global ways", $time);
+    damage_global_set(520, 64'h6000);
+
+    // A read of a new line finds no global way to take and must report at once
+    $display("[%0t] phase read over damaged global ways", $time);
+    line = make_line(520, 64'h6100);
+    request_reporting(1, 3, OP_RD_S, line, txn);
+    access(2, 0, OP_RD_S, make_line(521, 64'h6200));
+    expect_error_status("read over damaged global ways", 1, 0, 520);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h1, "CNT_UNCORR after the read reported");
+
+    // Tries after the report must not report again
+    cfg_write(REG_ERR_STATUS, 32'h2);
+    reports = u_link.error_reports;
+    free_entries(522, 64'h6300, 6);
+    cycles(200);
+    if (u_ref.request_done(1, txn)) bench_error("a read completed although every global way of its set is damaged");
+    expect_register(REG_ERR_STATUS, 32'h2, 32'h0, "ERR_STATUS after the read was tried again");
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h1, "CNT_UNCORR after the read was tried again");
+
+    // Clear global way 3. Its flush step counts and reports itself, and the
+    // read then takes the way, with the error bit for the seven left.
+    $display("[%0t] phase clear global way 3", $time);
+    clear_damaged_way(32'h0000_0800);
+    wait_request(1, txn, 400);
+    if (u_ref.copy_state(line, 1, 3) != 1) bench_error("core 1.3 does not hold the line that waited over damaged global ways");
+    quiesce("read over damaged global ways");
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h2, "CNT_UNCORR: the read once and its flush step");
+    expect_error_reports("read over damaged global ways", reports + 1);
+    if (u_ref.early_reports != 1) bench_error($sformatf("the model flagged %0d reads to report at once, expected 1", u_ref.early_reports));
+  endtask
+
+  // A clk reset while a read waits over damaged ways drops the read with the
+  // clusters' state, and the start-up write clears the damaged words
+  task automatic test_damaged_reset_clk();
+    logic [39:0] line;
+    int txn;
+    int probe_txn;
+    int id_error;
+    int id_count;
+    int reports;
+    watchdog_ns = 16000 * clk_period;
+    start_up();
+    cfg_write(REG_SCRUB_CTRL, 32'h0000_1000);
+    line = make_line(530, 64'h7000);
+    damage_cluster_set(2, 530, 64'h7100);
+    request_reporting(2, 0, OP_RD_S, line, txn);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h1, "CNT_UNCORR after the read reported");
+
+    // Reset the clk domain and the clusters with it, and present the line
+    // from cluster 0 for the first cycle after the start-up write
+    $display("[%0t] phase rst_n", $time);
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
+    damage_global_set(531, 64'h7300, 4'b1011);
+    request_reporting(2, 2, OP_RD_S, make_line(531, 64'h7400), txn);
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h1, "CNT_UNCORR after the read reported after rst_n");
+    expect_error_status("read over damaged ways after rst_n", 1, 0, 531);
+  endtask
+
+  // An fclk reset leaves the filters and the waiting reads alone. A report
+  // made before it is not repeated, and one made while the link is down
+  // leaves once the link is up.
+  task automatic test_damaged_reset_fclk();
+    logic [39:0] line [2];
+    int txn [2];
+    int reports;
+    watchdog_ns = 40000 * clk_period;
+    start_up();
+    cfg_write(REG_SCRUB_CTRL, 32'h0000_1000);
+    line[0] = make_line(540, 64'h7800);
+    line[1] = make_line(542, 64'h7900);
+    damage_cluster_set(2, 540, 64'h7A00);
+    request_reporting(2, 0, OP_RD_S, line[0], txn[0]);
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
+    // A second read reports while the link is down. Its ERR flit must wait
+    // and leave after the link comes up, within the bound that the model
+    // counts over cycles with the link up.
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
+
+    // Clear way 0 of both clusters. Each set gets a flush operation for each
+    // of the two ways, and all four count. The reads then complete with the
+    // error bit without counting.
+    $display("[%0t] phase clear the damaged ways", $time);
+    clear_damaged_way(32'h0000_0014);
+    wait_request(2, txn[0], 400);
+    wait_request(1, txn[1], 400);
+    quiesce("reads over damaged ways after frst_n");
+    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h5, "CNT_UNCORR: one read and four flush operations");
+    if (u_ref.early_reports != 2) bench_error($sformatf("the model flagged %0d reads to report at once, expected 2", u_ref.early_reports));
+  endtask
+
   // Ways disabled under traffic
 
   task automatic test_way_disable();
@@ -2401,6 +2727,10 @@
       "way_disable": test_way_disable();
       "random": test_random();
       "protocol": test_protocol();
+      "damaged_cluster": test_damaged_cluster();
+      "damaged_global": test_damaged_global();
+      "damaged_reset_clk": test_damaged_reset_clk();
+      "damaged_reset_fclk": test_damaged_reset_fclk();
       default: bench_error($sformatf("unknown test %s", test));
     endcase
 `ifdef SF_FLUSH_CHECK
diff -ruN a/tb/sf_tb_pkg.sv b/tb/sf_tb_pkg.sv
--- a/tb/sf_tb_pkg.sv
+++ b/tb/sf_tb_pkg.sv
@@ -56,6 +56,10 @@
   // run, for its first step and the STATUS reads that see its end
   localparam int FLUSH_RATE_MARGIN = 160;
 
+  // Cycles from taking a read that reports at its first try to its ERR flit,
+  // with the link up and the slice idle
+  localparam int ERR_REPORT_CYCLES = 16;
+
   // Cycles from the walker's operation to its next, after a kill in P2, after
   // one that reached P6 with ways left in its step, and after a step's last
   localparam int FLUSH_AFTER_KILL = 4;
