diff -ruN a/tb/sf_link_model.sv b/tb/sf_link_model.sv
--- a/tb/sf_link_model.sv
+++ b/tb/sf_link_model.sv
@@ -25,6 +25,10 @@
   int cfg_order [$];
   int next_id;
 
+  // Accesses in flight when the link last went down, keyed by id. The slice
+  // must answer none of them, even once the id stands for a new access.
+  logic [127:0] stale [int];
+
   // Responses, keyed by id
   logic [31:0] response_data [int];
   bit response_hit [int];
@@ -141,6 +145,23 @@
     down_count++;
   endfunction
 
+  // Note every access in flight as the link goes down
+  function automatic void note_stale();
+    foreach (in_flight[id]) stale[id] = in_flight[id];
+  endfunction
+
+  // Check whether a response answers an access sent before the link last went
+  // down. An id sent again for the same line or register cannot be told apart,
+  // so its note is dropped when it is sent.
+  function automatic bit answers_stale(logic [127:0] flit);
+    int id = int'(flit[15:8]);
+    int op = int'(flit[3:0]);
+    if (!stale.exists(id)) return 0;
+    if (op == FL_RSNP_RSP)
+      return int'(stale[id][3:0]) == FL_RSNP && flit[55:16] === stale[id][55:16];
+    return int'(stale[id][3:0]) != FL_RSNP && flit[71:64] === stale[id][71:64];
+  endfunction
+
   function automatic void receive(logic [127:0] flit);
     int id = int'(flit[15:8]);
     int op = int'(flit[3:0]);
@@ -158,6 +179,14 @@
     end
     if (flit[7:4] !== 4'h0 || flit[63:58] !== 6'h00 || flit[127:104] !== 24'h0 || (op != FL_RSNP_RSP && flit[57] !== 1'b0))
       bench_error($sformatf("flit from the slice has reserved bits set: %h", flit));
+    if (answers_stale(flit)) begin
+      bench_error($sformatf("%s id %0d answers %s sent before the link last went down%s: %h",
+                            op == FL_RSNP_RSP ? string'("RSNP_RSP") : string'("CFG_RSP"), id,
+                            int'(stale[id][3:0]) == FL_RSNP ? $sformatf("the remote snoop of line %h", stale[id][55:16])
+                                                            : $sformatf("the access of register %h", stale[id][71:64]),
+                            in_flight.exists(id) ? string'(", while the id stands for a new access") : string'(""), flit));
+      return;
+    end
     if (!in_flight.exists(id)) begin
       bench_error($sformatf("flit from the slice with id %0d answers nothing in flight: %h", id, flit));
       return;
@@ -237,6 +266,7 @@
       if (fl_tx_valid) bench_error("fl_tx_valid high while fl_link_up is low");
       if (up) begin
         $display("[%0t] link down", $time);
+        note_stale();
         link_down();
       end
       up = 0;
@@ -285,6 +315,8 @@
       if (first_send_cycle < 0) first_send_cycle = fcycle;
       in_flight[id] = flit;
       response_done[id] = 0;
+      if (stale.exists(id) && (stale[id][3:0] == FL_RSNP) == (flit[3:0] == FL_RSNP) && stale[id][71:16] === flit[71:16])
+        stale.delete(id);
       case (int'(flit[3:0]))
         FL_RSNP: sf_tb.u_ref.rsnp_sent(id, flit[55:16]);
         FL_CFG_WR: begin
diff -ruN a/tb/sf_tb.sv b/tb/sf_tb.sv
--- a/tb/sf_tb.sv
+++ b/tb/sf_tb.sv
@@ -1123,6 +1123,7 @@
     expect_register(REG_SCRUB_CTRL, 32'hFFFF_FFFF, SCRUB_CTRL_RESET, "SCRUB_CTRL after rst_n in test mode");
     quiesce("test-mode resets");
     damaged_reads_and_frst();
+    snoops_across_frst();
   endtask
 
   // Victims with slow acknowledges
@@ -1488,6 +1489,88 @@
     expect_register(REG_STATUS, 32'h0000_1F00, 32'h0, "STATUS after the tracker drained");
   endtask
 
+  // Remote snoops over live tracker entries
+
+  // Hold k entries with RD_U fillers of cluster 2, as the tracker boundary
+  // does, and send a remote snoop of a line that core 1.0 holds at each k. A
+  // snoop issues only with two free entries, so k stops at TRACKER_ENTRIES - 2.
+  // The snoop's INV to cluster 1 carries the index of the entry that it takes.
+  localparam int SNOOP_ENTRY_WAIT = 400;
+
+  task automatic snoops_over_live_entries();
+    logic [39:0] fillers [$];
+    logic [39:0] lines [$];
+    int live;
+    int reached [$];
+    string text;
+    $display("[%0t] phase remote snoops over live tracker entries", $time);
+    watchdog_ns += (TRACKER_ENTRIES - 1) * SNOOP_ENTRY_WAIT * clk_period;
+    set_all_acks(1, 4);
+    for (int i = 0; i < TRACKER_ENTRIES - 2; i++) begin
+      fillers.push_back(make_line(1900 + i, 64'h7900));
+      void'(request(3, 0, OP_RD_S, fillers[i]));
+    end
+    for (int k = 0; k <= TRACKER_ENTRIES - 2; k++) begin
+      lines.push_back(make_line(1930 + k, 64'h7910));
+      void'(request(1, 0, OP_RD_S, lines[k]));
+    end
+    wait_all_requests();
+    quiesce("remote snoops over live tracker entries set up");
+    set_acks(3, ACK_HELD, ACK_HELD);
+
+    live = 0;
+    for (int k = 0; k <= TRACKER_ENTRIES - 2 && errors == 0; k++) begin
+      int id;
+      int index;
+      int waited;
+
+      // Hold one more entry
+      while (live < k && errors == 0) begin
+        longint invs = u_ref.inv_total;
+        void'(request(2, 0, OP_RD_U, fillers[live]));
+        wait_invs(invs + 1);
+        live++;
+      end
+      cycles(20);
+      expect_register(REG_STATUS, 32'h0000_1F00, 32'(live) << 8, $sformatf("STATUS with %0d fillers waiting", live));
+
+      // Snoop the line of core 1.0, and take the entry from its INV
+      id = rsnp_issue(lines[k]);
+      index = -1;
+      waited = 0;
+      while (!(u_link.response_done.exists(id) && u_link.response_done[id]) && waited < SNOOP_ENTRY_WAIT && errors == 0) begin
+        @(negedge clk);
+        waited++;
+        if (snp_valid[1] && snp_ready[1] && snp_data[1][1:0] == 2'(SNP_INV) && snp_data[1][55:16] == lines[k])
+          index = int'(snp_data[1][15:8]);
+      end
+      if (!(u_link.response_done.exists(id) && u_link.response_done[id]))
+        bench_error($sformatf("remote snoop of line %h with %0d live tracker entries, INV id %0d, not answered in %0d cycles",
+                              lines[k], live, index, waited));
+      else if (index < 0)
+        bench_error($sformatf("remote snoop of line %h with %0d live tracker entries sent no INV to cluster 1", lines[k], live));
+      else if (!(u_link.response_hit.exists(id) && u_link.response_hit[id]))
+        bench_error($sformatf("remote snoop of line %h with %0d live tracker entries missed the line of core 1.0", lines[k],
+                              live));
+      if (errors == 0) begin
+        $display("[%0t] %0d live entries: remote snoop of line %h took entry %0d and was answered with hit after %0d cycles",
+                 $time, live, lines[k], index, waited);
+        reached.push_back(index);
+      end
+    end
+
+    // Leave time for a second response, then let the fillers go
+    fcycles(60);
+    text = "";
+    foreach (reached[i]) text = {text, i == 0 ? "" : " ", $sformatf("%0d", reached[i])};
+    $display("[%0t] remote snoops took tracker entries %s", $time, text);
+    release_acks(3, -1);
+    set_all_acks(1, 4);
+    wait_all_requests(4000);
+    quiesce("remote snoops over live tracker entries");
+    expect_register(REG_STATUS, 32'h0000_1F00, 32'h0, "STATUS after the snoops over live entries");
+  endtask
+
   task automatic test_victims();
     logic [31:0] data;
     watchdog_ns = 40000 * clk_period;
@@ -1497,6 +1580,7 @@
     released_global_entries();
     high_tag_victims();
     tracker_boundary();
+    snoops_over_live_entries();
 
     // Cluster victim, its last acknowledge and a new request for it
     $display("[%0t] phase cluster victims", $time);
@@ -2571,6 +2655,122 @@
     quiesce("reads over damaged ways and frst_n");
   endtask
 
+  // Remote snoops across frst_n
+
+  // Send a remote snoop and let frst_n fall at an offset from the fclk edge
+  // that drives the snoop on fl_rx, in fclk cycles, or once its INV has been
+  // taken. A negative offset sends the snoop while the reset has not yet
+  // taken the link down. The snoop's line is held by core 0.1, except in the
+  // miss case:
+  //   0  the snoop misses
+  //   1  cluster 0 acknowledges 2 to 6 cycles after the INV
+  //   2  cluster 0 holds the acknowledge until the link is up again
+  //   3  cluster 0 stalls its snoop-out port until the link is up again
+  // Once the link is up, the snoop's id is sent again for a line that core
+  // 2.0 holds, and cluster 2 holds that acknowledge until well after
+  // cluster 0 has let its own go. The slice must not answer the old snoop,
+  // whether it took it or not, and must answer the new one exactly once with
+  // its own line and hit set.
+  task automatic snoop_frst_case(int kind, int offset, bit after_inv, int index);
+    string label;
+    logic [39:0] line = make_line(1100 + index, 64'h7D00 + index);
+    logic [39:0] other = make_line(1300 + index, 64'h7E00 + index);
+    int id;
+    int waited;
+    longint flits;
+    label = $sformatf("snoop %0d across frst_n, %s, frst_n fell %s", index,
+                      kind == 0 ? string'("miss") : kind == 1 ? string'("acknowledge in 2 to 6 cycles")
+                    : kind == 2 ? string'("acknowledge held") : string'("snoop-out stalled"),
+                      after_inv ? string'("after its INV was taken")
+                    : $sformatf("%0d fclk cycles %s it was sent", offset < 0 ? -offset : offset,
+                                offset < 0 ? string'("before") : string'("after")));
+
+    // Hold the lines, and set up the acknowledges of the snoop's INV
+    access(2, 0, OP_RD_S, other);
+    if (kind != 0) access(0, 1, OP_RD_S, line);
+    if (kind == 1) set_acks(0, 2, 6);
+    else set_acks(0, ACK_HELD, ACK_HELD);
+    set_acks(2, ACK_HELD, ACK_HELD);
+    if (kind == 3) cluster[0].u_model.stall_percent = 100;
+
+    // Send the snoop and let frst_n fall around it. Both are placed a quarter
+    // period past a falling edge of fclk, so that the adapter model acts at
+    // the next one in every simulator.
+    id = u_link.allocate_id();
+    @(negedge fclk);
+    #(fclk_period / 4.0);
+    if (offset < 0) begin
+      frst_n <= 0;
+      repeat (-offset - 1) @(negedge fclk);
+      #(fclk_period / 4.0);
+      flits = u_link.flits_sent;
+      if (u_link.up) u_link.push(make_rsnp(id, line));
+      @(negedge fclk);
+      #(fclk_period / 4.0);
+      if (u_link.flits_sent == flits) $display("[%0t] %s: the link went down before the snoop was sent", $time, label);
+    end else begin
+      u_link.push(make_rsnp(id, line));
+      @(negedge fclk);
+      if (after_inv) begin
+        waited = 0;
+        while (u_ref.copy_state(line, 0, 1) != 0 && waited < 400 && errors == 0) begin
+          @(negedge fclk);
+          waited++;
+        end
+        if (u_ref.copy_state(line, 0, 1) != 0) bench_error($sformatf("%s: no INV of line %h taken by cluster 0", label, line));
+      end else begin
+        fcycles(offset);
+      end
+      #(fclk_period / 4.0);
+      frst_n <= 0;
+    end
+    while (u_link.up && errors == 0) @(negedge fclk);
+    fcycles(16);
+    frst_n <= 1;
+    wait_link_up(400);
+
+    // Send the id again for the other line, then let cluster 0 go
+    u_link.response_done.delete(id);
+    u_link.response_lost.delete(id);
+    u_link.push(make_rsnp(id, other));
+    while (u_link.waiting_id(id) && errors == 0) @(negedge fclk);
+    waited = 0;
+    while (u_ref.copy_state(other, 2, 0) != 0 && waited < 400 && errors == 0) begin
+      @(negedge fclk);
+      waited++;
+    end
+    if (u_ref.copy_state(other, 2, 0) != 0) bench_error($sformatf("%s: the snoop sent again sent no INV to cluster 2", label));
+    cluster[0].u_model.stall_percent = 0;
+    set_acks(0, 1, 4);
+    release_acks(0, -1);
+    fcycles(60);
+    if (u_link.response_done[id])
+      bench_error($sformatf("%s: id %0d was answered while cluster 2 held the acknowledge of the snoop sent again", label, id));
+
+    // Let the new snoop finish, and leave time for a second response
+    set_acks(2, 1, 4);
+    release_acks(2, -1);
+    wait_response(id, 400);
+    if (!(u_link.response_hit.exists(id) && u_link.response_hit[id]))
+      bench_error($sformatf("%s: the snoop sent again with id %0d missed line %h, which core 2.0 held", label, id, other));
+    fcycles(60);
+    if (errors == 0) $display("[%0t] %s: only the snoop sent again with id %0d was answered", $time, label, id);
+  endtask
+
+  task automatic snoops_across_frst();
+    int index = 0;
+    $display("[%0t] phase remote snoops across frst_n", $time);
+    watchdog_ns += 100 * 800 * clk_period;
+    cfg_write(REG_SCRUB_CTRL, 32'h0000_1000);
+    set_stalls(0, 0);
+    snoop_frst_case(2, 0, 1, index++);
+    for (int kind = 0; kind < 4; kind++)
+      for (int offset = -2; offset < 22 && errors == 0; offset++) snoop_frst_case(kind, offset, 0, index++);
+    set_all_acks(0, 16);
+    quiesce("remote snoops across frst_n");
+    $display("[%0t] %0d remote snoops taken across frst_n", $time, index);
+  endtask
+
   // A WAY_DISABLE write that disables the only way that a read's victim
   // choice in P3 can pick. The level's other ways hold lines that another
   // core of their cluster takes unique, with the INV not yet acknowledged,
@@ -2737,6 +2937,106 @@
     wait_response(snoop_id);
   endtask
 
+  // Flush restarted by a second way
+
+  // Fill every way of sets 0 to RESTART_SETS - 1, line n of a set held by
+  // core (n / 2).(n % 2), and fail a set that does not then hold all eight
+  task automatic fill_restart_sets(int sets, string label);
+    for (int set = 0; set < sets; set++)
+      for (int n = 0; n < 8; n++) begin
+        logic [39:0] line = make_line(set, 64'hD000 + n);
+        if (u_ref.holders(line) == 0) void'(request(n / 2, n % 2, OP_RD_S, line));
+      end
+    wait_all_requests();
+    for (int set = 0; set < sets; set++)
+      if (u_ref.lines_held_in_global(set) != 8)
+        bench_error($sformatf("%s: set %0d holds %0d lines after the fill, expected 8", label, set,
+                              u_ref.lines_held_in_global(set)));
+  endtask
+
+  // A WAY_DISABLE write that disables global way A starts a flush, and a
+  // second write that keeps A and disables global way B is sent the given
+  // number of cycles after the flush INV of set RESTART_TRIGGER is taken.
+  // The flush must restart at set 0 with both ways, so within a two-way
+  // pass over the filled sets every one of them holds six lines. A flush
+  // that went on from the set after the trigger would leave B's lines in
+  // the sets below. A write of zero then ends the flush after its running
+  // step, and the sets are filled again.
+  localparam int RESTART_SETS = 48;
+  localparam int RESTART_TRIGGER = 30;
+  localparam int RESTART_TRIES = 24;
+
+  task automatic flush_restart_try(int delay);
+    string label;
+    int first_way = delay % 8;
+    int second_way = (first_way + 1 + delay / 8) % 8;
+    longint write_cycle;
+    longint answer_cycle;
+    longint flush_start;
+    int waited;
+    int short_set;
+    bit seen;
+    label = $sformatf("flush of global way %0d restarted by way %0d, %0d cycles after the INV of set %0d", first_way,
+                      second_way, delay, RESTART_TRIGGER);
+    fill_restart_sets(RESTART_SETS, label);
+    cfg_write(REG_WAY_DISABLE, 32'h1 << (8 + first_way));
+
+    // Wait for the flush INV of the trigger set
+    seen = 0;
+    waited = 0;
+    while (!seen && waited < RESTART_TRIGGER * 8 + 400 && errors == 0) begin
+      @(negedge clk);
+      waited++;
+      for (int c = 0; c < 4; c++)
+        if (snp_valid[c] && snp_ready[c] && snp_data[c][1:0] == 2'(SNP_INV) && line_set(snp_data[c][55:16]) == RESTART_TRIGGER)
+          seen = 1;
+    end
+    if (!seen) bench_error($sformatf("%s: no flush INV of set %0d within %0d cycles", label, RESTART_TRIGGER, waited));
+
+    // Disable the second way, and wait for both ways to leave every filled set
+    cycles(delay);
+    write_cycle = cycle;
+    cfg_write(REG_WAY_DISABLE, (32'h1 << (8 + first_way)) | (32'h1 << (8 + second_way)));
+    answer_cycle = cycle;
+    short_set = 0;
+    while (short_set < RESTART_SETS && cycle - answer_cycle <= RESTART_SETS * 16 + 200 && errors == 0) begin
+      @(negedge clk);
+      while (short_set < RESTART_SETS && u_ref.lines_held_in_global(short_set) <= 6) short_set++;
+    end
+    if (short_set < RESTART_SETS)
+      bench_error($sformatf("%s: set %0d holds %0d lines %0d cycles after the write was answered, expected 6", label, short_set,
+                            u_ref.lines_held_in_global(short_set), cycle - answer_cycle));
+    for (int set = 0; set < RESTART_SETS; set++)
+      if (u_ref.lines_held_in_global(set) != 6)
+        bench_error($sformatf("%s: set %0d holds %0d lines, expected 6", label, set, u_ref.lines_held_in_global(set)));
+    if (errors == 0)
+      $display("[%0t] %s: write answered %0d cycles after it was sent, both ways left sets 0 to %0d within %0d cycles",
+               $time, label, answer_cycle - write_cycle, RESTART_SETS - 1, cycle - answer_cycle);
+
+    // End the flush
+    cfg_write(REG_WAY_DISABLE, 32'h0);
+    flush_start = cycle;
+    wait_flush_end(flush_start, 2000);
+  endtask
+
+  task automatic flush_restarts();
+    $display("[%0t] phase flush restarts", $time);
+    watchdog_ns += RESTART_TRIES * 3000 * clk_period;
+    cfg_write(REG_SCRUB_CTRL, 32'h0000_1000);
+    set_all_acks(1, 2);
+    set_stalls(0, 0);
+    for (int delay = 0; delay < RESTART_TRIES && errors == 0; delay++) flush_restart_try(delay);
+
+    // Empty the sets, so that the flushes of the disable window find no line there
+    for (int set = 0; set < RESTART_SETS; set++)
+      for (int n = 0; n < 8; n++)
+        if (u_ref.copy_state(make_line(set, 64'hD000 + n), n / 2, n % 2) != 0)
+          void'(request(n / 2, n % 2, OP_EVICT, make_line(set, 64'hD000 + n)));
+    wait_all_requests();
+    set_all_acks(0, 16);
+    quiesce("flush restarts");
+  endtask
+
   // Ways disabled under traffic
 
   task automatic test_way_disable();
@@ -2843,6 +3143,8 @@
     cycles(1000);
     quiesce("traffic after enable");
 
+    flush_restarts();
+
     // Step a way-disable write against a read at both levels
     $display("[%0t] phase disable window", $time);
     set_stalls(0, 0);
