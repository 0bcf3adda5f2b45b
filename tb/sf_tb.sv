// Slice testbench

`timescale 1ns/1ps

module sf_tb;
  import sf_tb_pkg::*;

  // Clocks and resets
  real clk_period;
  real fclk_period;
  real fclk_offset;
  // The clocks start low before any process runs. Left to a random start, a
  // clock that began high fell at time 0, and the models then drew one more
  // value from the shared random stream, which moved every later random choice.
  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n;
  logic frst_n;

  // Cluster ports
  logic [3:0] req_valid;
  logic [3:0] req_ready;
  logic [3:0][63:0] req_data;
  logic [3:0] snp_valid;
  logic [3:0] snp_ready;
  logic [3:0][63:0] snp_data;
  logic [3:0] ack_valid;
  logic [3:0][15:0] ack_data;

  // Flit link
  logic fl_rx_valid;
  logic [127:0] fl_rx_data;
  logic fl_rx_credit;
  logic fl_tx_valid;
  logic [127:0] fl_tx_data;
  logic fl_tx_credit;
  logic fl_link_up;

  // Test pins, held in functional mode
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  // Run settings
  string test;
  int seed;
  realtime watchdog_ns;
  longint cycle;
  realtime rst_rise_time;
  realtime frst_rise_time;

  sf_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fclk         (fclk),
    .frst_n       (frst_n),
    .cl0_req_valid(req_valid[0]),
    .cl0_req_ready(req_ready[0]),
    .cl0_req_data (req_data[0]),
    .cl0_snp_valid(snp_valid[0]),
    .cl0_snp_ready(snp_ready[0]),
    .cl0_snp_data (snp_data[0]),
    .cl0_ack_valid(ack_valid[0]),
    .cl0_ack_data (ack_data[0]),
    .cl1_req_valid(req_valid[1]),
    .cl1_req_ready(req_ready[1]),
    .cl1_req_data (req_data[1]),
    .cl1_snp_valid(snp_valid[1]),
    .cl1_snp_ready(snp_ready[1]),
    .cl1_snp_data (snp_data[1]),
    .cl1_ack_valid(ack_valid[1]),
    .cl1_ack_data (ack_data[1]),
    .cl2_req_valid(req_valid[2]),
    .cl2_req_ready(req_ready[2]),
    .cl2_req_data (req_data[2]),
    .cl2_snp_valid(snp_valid[2]),
    .cl2_snp_ready(snp_ready[2]),
    .cl2_snp_data (snp_data[2]),
    .cl2_ack_valid(ack_valid[2]),
    .cl2_ack_data (ack_data[2]),
    .cl3_req_valid(req_valid[3]),
    .cl3_req_ready(req_ready[3]),
    .cl3_req_data (req_data[3]),
    .cl3_snp_valid(snp_valid[3]),
    .cl3_snp_ready(snp_ready[3]),
    .cl3_snp_data (snp_data[3]),
    .cl3_ack_valid(ack_valid[3]),
    .cl3_ack_data (ack_data[3]),
    .fl_rx_valid  (fl_rx_valid),
    .fl_rx_data   (fl_rx_data),
    .fl_rx_credit (fl_rx_credit),
    .fl_tx_valid  (fl_tx_valid),
    .fl_tx_data   (fl_tx_data),
    .fl_tx_credit (fl_tx_credit),
    .fl_link_up   (fl_link_up),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  for (genvar c = 0; c < 4; c++) begin : cluster
    sf_cluster_model #(.ID(c)) u_model (
      .clk      (clk),
      .rst_n    (rst_n),
      .req_valid(req_valid[c]),
      .req_ready(req_ready[c]),
      .req_data (req_data[c]),
      .snp_valid(snp_valid[c]),
      .snp_ready(snp_ready[c]),
      .snp_data (snp_data[c]),
      .ack_valid(ack_valid[c]),
      .ack_data (ack_data[c])
    );
  end

  sf_link_model u_link (
    .fclk        (fclk),
    .frst_n      (frst_n),
    .rst_n       (rst_n),
    .fl_rx_valid (fl_rx_valid),
    .fl_rx_data  (fl_rx_data),
    .fl_rx_credit(fl_rx_credit),
    .fl_tx_valid (fl_tx_valid),
    .fl_tx_data  (fl_tx_data),
    .fl_tx_credit(fl_tx_credit),
    .fl_link_up  (fl_link_up)
  );

  sf_ref_model u_ref (
    .clk      (clk),
    .rst_n    (rst_n),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_data (req_data),
    .snp_valid(snp_valid),
    .snp_ready(snp_ready),
    .snp_data (snp_data),
    .ack_valid(ack_valid),
    .ack_data (ack_data)
  );

  // Clocks

  initial begin
    clk_period = 0.943;
    fclk_period = 1.25;
    seed = 1;
    test = "random";
    if ($value$plusargs("period_ns=%f", clk_period)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("test=%s", test)) ;
    seed_random(seed);
    fclk_offset = 0.211 + 0.097 * (seed % 7);
    clk = 0;
    fclk = 0;
    fork
      forever #(clk_period / 2.0) clk = ~clk;
      begin
        #(fclk_offset);
        forever #(fclk_period / 2.0) fclk = ~fclk;
      end
    join_none
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Cluster model access

  function automatic void cluster_push(int c, logic [63:0] word);
    case (c)
      0: cluster[0].u_model.push(word);
      1: cluster[1].u_model.push(word);
      2: cluster[2].u_model.push(word);
      default: cluster[3].u_model.push(word);
    endcase
  endfunction

  function automatic void cluster_clear();
    cluster[0].u_model.clear();
    cluster[1].u_model.clear();
    cluster[2].u_model.clear();
    cluster[3].u_model.clear();
  endfunction

  function automatic void set_acks(int c, int minimum, int maximum);
    case (c)
      0: cluster[0].u_model.set_acks(minimum, maximum);
      1: cluster[1].u_model.set_acks(minimum, maximum);
      2: cluster[2].u_model.set_acks(minimum, maximum);
      default: cluster[3].u_model.set_acks(minimum, maximum);
    endcase
  endfunction

  function automatic void release_acks(int c, int count);
    case (c)
      0: cluster[0].u_model.release_acks(count);
      1: cluster[1].u_model.release_acks(count);
      2: cluster[2].u_model.release_acks(count);
      default: cluster[3].u_model.release_acks(count);
    endcase
  endfunction

  function automatic void set_all_acks(int minimum, int maximum);
    for (int c = 0; c < 4; c++) set_acks(c, minimum, maximum);
  endfunction

  function automatic void set_stalls(int snoop_percent, int gap_percent);
    cluster[0].u_model.stall_percent = snoop_percent;
    cluster[1].u_model.stall_percent = snoop_percent;
    cluster[2].u_model.stall_percent = snoop_percent;
    cluster[3].u_model.stall_percent = snoop_percent;
    cluster[0].u_model.gap_percent = gap_percent;
    cluster[1].u_model.gap_percent = gap_percent;
    cluster[2].u_model.gap_percent = gap_percent;
    cluster[3].u_model.gap_percent = gap_percent;
  endfunction

  function automatic void set_stale_acks(bit on);
    cluster[0].u_model.stale_acks = on;
    cluster[1].u_model.stale_acks = on;
    cluster[2].u_model.stale_acks = on;
    cluster[3].u_model.stale_acks = on;
  endfunction

  function automatic int cluster_waiting(int c);
    case (c)
      0: return cluster[0].u_model.waiting();
      1: return cluster[1].u_model.waiting();
      2: return cluster[2].u_model.waiting();
      default: return cluster[3].u_model.waiting();
    endcase
  endfunction

  function automatic int clusters_busy();
    return cluster[0].u_model.waiting() + cluster[1].u_model.waiting() + cluster[2].u_model.waiting()
         + cluster[3].u_model.waiting() + cluster[0].u_model.acks_waiting() + cluster[1].u_model.acks_waiting()
         + cluster[2].u_model.acks_waiting() + cluster[3].u_model.acks_waiting();
  endfunction

  // Requests

  function automatic int request(int c, int k, int op, logic [39:0] line);
    int txn;
    logic [63:0] word;
    txn = u_ref.allocate_txn(c);
    if (txn < 0) return -1;
    word = u_ref.issue(c, k, op, line, txn);
    cluster_push(c, word);
    return txn;
  endfunction

  task automatic wait_request(int c, int txn, int limit = 20000);
    int waited = 0;
    while (!u_ref.request_done(c, txn) && errors == 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("request txn %0d of cluster %0d not completed after %0d cycles", txn, c, limit));
        return;
      end
    end
  endtask

  task automatic access(int c, int k, int op, logic [39:0] line);
    int txn = request(c, k, op, line);
    wait_request(c, txn);
  endtask

  // Wait until cluster c's port has taken every request pushed so far
  task automatic wait_taken(int c, int limit = 20000);
    int waited = 0;
    while (cluster_waiting(c) != 0 && errors == 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("cluster %0d still has %0d requests to present after %0d cycles", c, cluster_waiting(c), limit));
        return;
      end
    end
  endtask

  // Wait until every request issued so far has completed
  task automatic wait_all_requests(int limit = 20000);
    int waited = 0;
    while (u_ref.requests_outstanding() != 0 && errors == 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("%0d requests not completed after %0d cycles", u_ref.requests_outstanding(), limit));
        return;
      end
    end
  endtask

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic fcycles(int count);
    repeat (count) @(negedge fclk);
  endtask

  // Link accesses

  task automatic wait_response(int id, int limit = 20000);
    int waited = 0;
    while (!(u_link.response_done.exists(id) && u_link.response_done[id]) && errors == 0) begin
      @(negedge fclk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("no response to link id %0d after %0d fclk cycles", id, limit));
        return;
      end
    end
  endtask

  function automatic int cfg_read_issue(int address);
    int id = u_link.allocate_id();
    u_link.push(make_cfg(FL_CFG_RD, id, address, 32'h0));
    return id;
  endfunction

  function automatic int cfg_write_issue(int address, logic [31:0] data);
    int id = u_link.allocate_id();
    u_link.push(make_cfg(FL_CFG_WR, id, address, data));
    return id;
  endfunction

  function automatic int rsnp_issue(logic [39:0] line);
    int id = u_link.allocate_id();
    u_link.push(make_rsnp(id, line));
    return id;
  endfunction

  task automatic cfg_read(int address, output logic [31:0] data);
    int id = cfg_read_issue(address);
    wait_response(id);
    data = u_link.response_data.exists(id) ? u_link.response_data[id] : 32'h0;
  endtask

  task automatic cfg_write(int address, logic [31:0] data);
    int id = cfg_write_issue(address, data);
    wait_response(id);
  endtask

  task automatic rsnp(logic [39:0] line, output bit hit);
    int id = rsnp_issue(line);
    wait_response(id);
    hit = u_link.response_hit.exists(id) ? u_link.response_hit[id] : 0;
  endtask

  task automatic expect_register(int address, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    cfg_read(address, data);
    if ((data & mask) !== (value & mask))
      bench_error($sformatf("%s: register %h read %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // Event counters, in register order from CNT_REQ
  string counter_name [7] = '{"CNT_REQ", "CNT_HIT", "CNT_CVICT", "CNT_GVICT", "CNT_RSNP", "CNT_CORR", "CNT_UNCORR"};

  task automatic clear_counters();
    int ids [7];
    for (int i = 0; i < 7; i++) ids[i] = cfg_write_issue(REG_CNT_REQ + 4 * i, 32'h0);
    wait_response(ids[6]);
  endtask

  task automatic expect_counters(string label, int expected [7]);
    int ids [7];
    for (int i = 0; i < 7; i++) ids[i] = cfg_read_issue(REG_CNT_REQ + 4 * i);
    wait_response(ids[6]);
    for (int i = 0; i < 7; i++) begin
      if (!u_link.response_data.exists(ids[i]))
        bench_error($sformatf("%s: no data for %s", label, counter_name[i]));
      else if (u_link.response_data[ids[i]] !== 32'(expected[i]))
        bench_error($sformatf("%s: %s reads %0d (%h), expected %0d", label, counter_name[i],
                              u_link.response_data[ids[i]], u_link.response_data[ids[i]], expected[i]));
    end
    if (errors == 0)
      $display("[%0t] %s: counters %0d %0d %0d %0d %0d %0d %0d as expected", $time, label, expected[0], expected[1],
             expected[2], expected[3], expected[4], expected[5], expected[6]);
  endtask

  // Traffic generator

  bit traffic_on;
  int issue_percent;
  int rd_u_percent;
  int reserved_percent;
  int max_outstanding;
  int rsnp_percent;
  int cfg_percent;
  logic [39:0] pool [$];
  longint rsnp_sent_count;

  initial begin
    traffic_on = 0;
    issue_percent = 20;
    rd_u_percent = 30;
    reserved_percent = 2;
    max_outstanding = 16;
    rsnp_percent = 0;
    cfg_percent = 0;
    rsnp_sent_count = 0;
    cycle = 0;
    rst_rise_time = 0;
    frst_rise_time = 0;
  end

  // Fill the pool with tags over a few sets
  function automatic void make_pool(int first_set, int set_count, int tags, int set_stride = 1);
    pool.delete();
    for (int s = 0; s < set_count; s++)
      for (int t = 0; t < tags; t++)
        pool.push_back(make_line(first_set + s * set_stride, 64'h100 + t * 64'h3B + s));
  endfunction

  function automatic void random_request(int c);
    int k = random_below(4);
    logic [39:0] line = pool[random_below(pool.size())];
    int state;
    int op;
    if (u_ref.core_busy(line, c, k) || u_ref.is_lost(line)) return;
    state = u_ref.copy_state(line, c, k);
    if (random_percent(reserved_percent)) op = OP_RESERVED;
    else if (state == 0) op = random_percent(rd_u_percent) ? OP_RD_U : OP_RD_S;
    else if (state == 1) op = random_percent(50) ? OP_RD_U : OP_EVICT;
    else op = OP_EVICT;
    void'(request(c, k, op, line));
  endfunction

  always @(negedge clk)
    if (traffic_on && rst_n && pool.size() > 0)
      for (int c = 0; c < 4; c++)
        if (random_percent(issue_percent) && u_ref.outstanding_in(c) < max_outstanding && cluster_waiting(c) < 3)
          random_request(c);

  // Remote snoops and configuration reads
  always @(negedge fclk)
    if (traffic_on && u_link.up && pool.size() > 0 && u_link.busy() < 6) begin
      if (random_percent(rsnp_percent)) begin
        void'(rsnp_issue(pool[random_below(pool.size())]));
        rsnp_sent_count++;
      end else if (random_percent(cfg_percent)) begin
        case (random_below(6))
          0: void'(cfg_read_issue(REG_STATUS));
          1: void'(cfg_read_issue(REG_CNT_REQ));
          2: void'(cfg_read_issue(REG_CNT_CVICT));
          3: void'(cfg_read_issue(REG_SCRUB_CTRL));
          4: void'(cfg_read_issue(REG_WAY_DISABLE));
          default: void'(cfg_write_issue(REG_SCRUB_CTRL, random_percent(50) ? 32'h0000_1001 : SCRUB_CTRL_RESET));
        endcase
      end
    end

  // Wait until every request, INV and link access has finished, then check capacity
  task automatic quiesce(string label, int limit = 100000);
    int calm = 0;
    int waited = 0;
    traffic_on = 0;
    while (calm < 64 && errors == 0) begin
      @(negedge clk);
      waited++;
      if (clusters_busy() == 0 && u_ref.requests_outstanding() == 0 && u_ref.invs_unacked() == 0
          && u_link.busy() == 0 && snp_valid == 0)
        calm++;
      else
        calm = 0;
      if (waited > limit) begin
        bench_error($sformatf("%s: traffic did not drain in %0d cycles (requests %0d, INVs %0d, link %0d)", label, limit,
                              u_ref.requests_outstanding(), u_ref.invs_unacked(), u_link.busy()));
        return;
      end
    end
    fcycles(16);
    if (u_link.up && u_link.rx_credits != LINK_CREDITS)
      bench_error($sformatf("%s: adapter holds %0d credits at rest, expected %0d", label, u_link.rx_credits, LINK_CREDITS));
    u_ref.check_capacity();
    $display("[%0t] %s: quiet after %0d cycles, %0d CMPs, %0d INVs so far", $time, label, waited, u_ref.cmp_total,
             u_ref.inv_total);
  endtask

  // Reset and start-up

  task automatic wait_link_up(int limit_cycles);
    int waited = 0;
    while (!u_link.up && errors == 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit_cycles) begin
        bench_error($sformatf("link not up %0d cycles after reset", limit_cycles));
        return;
      end
    end
  endtask

  task automatic start_up();
    rst_n = 0;
    frst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    cycles(12);
    rst_n <= 1;
    frst_n <= 1;
    rst_rise_time = $realtime;
    $display("[%0t] phase start-up", $time);
    wait_link_up(STARTUP_CYCLES + 400);
    if ($realtime - rst_rise_time < STARTUP_CYCLES * clk_period)
      bench_error($sformatf("link came up %0.1f ns after rst_n rose, before the start-up write could end",
                            $realtime - rst_rise_time));
    fcycles(20);
    $display("[%0t] start-up done, adapter holds %0d credits", $time, u_link.rx_credits);
  endtask

  // Error monitor and watchdog

  initial begin
    wait (errors > 0);
    repeat (20) @(negedge clk);
    $display("BENCH FAIL %s", first_error);
    $finish;
  end

  initial begin
    watchdog_ns = 20000.0;
    forever begin
      #100;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL watchdog: test %s still running at %0t", test, $time);
        $finish;
      end
    end
  end

  // Idle checks

  bit idle_window;

  initial idle_window = 0;

  always @(negedge clk)
    if (idle_window && (snp_valid != 0))
      bench_error($sformatf("snoop-out word sent during the idle run: valid %b", snp_valid));

  always @(negedge fclk)
    if (idle_window && (fl_tx_valid || fl_rx_credit))
      bench_error("link output active during the idle run");

  // Saturated and mixed workload

  logic [39:0] saturated_line [4][$];
  int saturated_core [4][$];

  function automatic void issue_saturated(int c);
    int index = saturated_line[c].size();
    int core = index % 4;
    logic [39:0] line;
    if (index >= 64 && index % 4 == 3) begin
      logic [39:0] old_line = saturated_line[c][index - 64];
      int old_core = saturated_core[c][index - 64];
      if (u_ref.copy_state(old_line, c, old_core) == 1 && !u_ref.core_busy(old_line, c, old_core)) begin
        void'(request(c, old_core, OP_EVICT, old_line));
        saturated_line[c].push_back(old_line);
        saturated_core[c].push_back(-1);
        return;
      end
    end
    line = make_line((index * 4 + c) % SETS, 64'h2_0000 + random_below(1 << 20));
    void'(request(c, core, OP_RD_S, line));
    saturated_line[c].push_back(line);
    saturated_core[c].push_back(core);
  endfunction

  task automatic test_workload();
    int window = 1600;
    int lead = 100;
    longint accepted_start;
    longint accepted_end;
    longint cmp_base;
    longint rsnp_base;
    real rate;
    logic [31:0] data;
    watchdog_ns = 30000 * clk_period;
    start_up();

    // Switch scrub off and clear the counters
    cfg_write(REG_SCRUB_CTRL, 32'h0000_0400);
    cfg_write(REG_CNT_REQ, 32'hFFFF_FFFF);
    cfg_write(REG_CNT_RSNP, 32'h0);
    quiesce("scrub off");
    cmp_base = u_ref.cmp_total;
    rsnp_base = u_link.rsnp_responses;
    $display("FIGURE load_from_ns %0.1f", $realtime);

    // Keep four requests waiting at every port
    $display("[%0t] phase saturated", $time);
    for (int n = 0; n <= lead + window; n++) begin
      for (int c = 0; c < 4; c++)
        while (cluster_waiting(c) < 4) issue_saturated(c);
      if (n == lead) accepted_start = u_ref.accepted_total;
      if (n == lead + window) accepted_end = u_ref.accepted_total;
      @(negedge clk);
    end
    quiesce("saturated");
    rate = real'(accepted_end - accepted_start) / real'(window);
    $display("[%0t] saturated phase: %0d requests taken in %0d cycles", $time, accepted_end - accepted_start, window);
    $display("FIGURE requests_per_cycle %0.3f", rate);

    // Mix every kind of traffic
    $display("[%0t] phase mixed", $time);
    cfg_write(REG_SCRUB_CTRL, SCRUB_CTRL_RESET);
    make_pool(1200, 6, 10);
    for (int i = 0; i < 24; i++) pool.push_back(make_line(1300 + i * 3, 64'h4_0000 + i));
    issue_percent = 35;
    rd_u_percent = 35;
    reserved_percent = 2;
    max_outstanding = 16;
    rsnp_percent = 5;
    cfg_percent = 5;
    set_all_acks(0, 24);
    set_stalls(10, 10);
    traffic_on = 1;
    for (int i = 0; i < 6; i++) begin
      cycles(500);
      $display("[%0t] mixed: %0d requests taken, %0d INVs, %0d remote snoops", $time, u_ref.accepted_total,
               u_ref.inv_total, u_link.rsnp_responses - rsnp_base);
    end
    quiesce("mixed");
    $display("FIGURE load_to_ns %0.1f", $realtime);

    // Check the counters against the traffic seen
    cfg_read(REG_CNT_REQ, data);
    if (data != 32'(u_ref.cmp_total - cmp_base))
      bench_error($sformatf("CNT_REQ reads %0d, %0d requests were completed since it was cleared", data,
                            u_ref.cmp_total - cmp_base));
    cfg_read(REG_CNT_RSNP, data);
    if (data != 32'(u_link.rsnp_responses - rsnp_base))
      bench_error($sformatf("CNT_RSNP reads %0d, %0d remote snoops were answered since it was cleared", data,
                            u_link.rsnp_responses - rsnp_base));
    expect_register(REG_STATUS, 32'h0000_1F02, 32'h0, "STATUS at rest");
  endtask

  // Hit latency

  task automatic test_latency();
    logic [39:0] line [4];
    int hits = 0;
    int total = 0;
    int max_latency = 0;
    watchdog_ns = 12000 * clk_period;
    start_up();
    cfg_write(REG_SCRUB_CTRL, 32'h0000_0400);

    // Place one line in each cluster
    for (int c = 0; c < 4; c++) begin
      line[c] = make_line(100 + 7 * c, 64'h3_0000 + c);
      access(c, 0, OP_RD_S, line[c]);
    end
    quiesce("lines placed");
    cfg_write(REG_CNT_HIT, 32'h0);
    cfg_write(REG_CNT_REQ, 32'h0);
    cfg_write(REG_CNT_CVICT, 32'h0);
    cfg_write(REG_CNT_GVICT, 32'h0);
    fcycles(20);
    u_ref.clear_latency();

    // Measure hits one at a time, at both slot phases
    $display("[%0t] phase hits", $time);
    for (int round = 0; round < 2; round++)
      for (int c = 0; c < 4; c++)
        for (int k = 1; k < 4; k++) begin
          int latency;
          cycles(12 + random_below(2));
          if (round == 1) access(c, k, OP_EVICT, line[c]);
          if (round == 1) begin
            total++;
            cycles(12 + random_below(2));
          end
          u_ref.clear_latency();
          access(c, k, OP_RD_S, line[c]);
          latency = u_ref.last_latency;
          hits++;
          total++;
          if (latency > max_latency) max_latency = latency;
          $display("[%0t] RD_S hit, cluster %0d core %0d: %0d cycles", $time, c, k, latency);
          if (latency < 7 || latency > 8)
            bench_error($sformatf("RD_S hit of core %0d.%0d took %0d cycles, expected 7, or 8 when it waits for a slot",
                                  c, k, latency));
        end

    // Measure upgrades of a sole holder
    for (int c = 0; c < 4; c++) begin
      for (int k = 1; k < 4; k++) begin
        access(c, k, OP_EVICT, line[c]);
        total++;
      end
      cycles(12 + random_below(2));
      access(c, 0, OP_RD_U, line[c]);
      hits++;
      total++;
      $display("[%0t] RD_U upgrade hit, cluster %0d core 0: %0d cycles", $time, c, u_ref.last_latency);
      if (u_ref.last_latency < 7 || u_ref.last_latency > 8)
        bench_error($sformatf("RD_U upgrade hit of core %0d.0 took %0d cycles, expected 7 or 8", c, u_ref.last_latency));
      if (u_ref.last_latency > max_latency) max_latency = u_ref.last_latency;
    end
    quiesce("hits");

    // Check the counters
    expect_register(REG_CNT_HIT, 32'hFFFF_FFFF, hits, "CNT_HIT after the hits");
    expect_register(REG_CNT_REQ, 32'hFFFF_FFFF, total, "CNT_REQ after the hits");
    expect_register(REG_CNT_CVICT, 32'hFFFF_FFFF, 0, "CNT_CVICT after the hits");
    expect_register(REG_CNT_GVICT, 32'hFFFF_FFFF, 0, "CNT_GVICT after the hits");
    $display("FIGURE hit_latency_cycles %0d", max_latency);
  endtask

  // Idle

  task automatic test_idle();
    watchdog_ns = 9000 * clk_period;
    start_up();
    fcycles(40);
    if (u_link.rx_credits != LINK_CREDITS)
      bench_error($sformatf("adapter holds %0d credits after the link came up, expected %0d", u_link.rx_credits,
                            LINK_CREDITS));
    $display("[%0t] phase idle", $time);
    $display("FIGURE idle_from_ns %0.1f", $realtime);
    idle_window = 1;
    for (int i = 0; i < 3; i++) begin
      cycles(1100);
      $display("[%0t] idle: %0d cycles, nothing sent", $time, (i + 1) * 1100);
    end
    idle_window = 0;
    $display("FIGURE idle_to_ns %0.1f", $realtime);
  endtask

  // Reset of the clk domain in mid-traffic

  function automatic void random_mix(int first_set);
    make_pool(first_set, 4, 8);
    issue_percent = 30;
    rd_u_percent = 30;
    reserved_percent = 2;
    max_outstanding = 12;
    rsnp_percent = 5;
    cfg_percent = 3;
    set_all_acks(0, 16);
    set_stalls(10, 10);
  endfunction

  // Pulse rst_n low for exactly length clk periods, in mid-traffic from all
  // four clusters. Both edges fall a quarter period after a rising edge of
  // clk, or a quarter period before one, so the synchronizer samples the pin
  // low at exactly length edges either way.
  task automatic short_reset(int length, bit late_edges);
    string label;
    logic [39:0] held [$];
    logic [31:0] data;
    int txn;
    bit hit;
    int waited;
    label = $sformatf("rst_n low for %0d cycles, edges a quarter period %s a rising edge", length,
                      late_edges ? string'("before") : string'("after"));
    $display("[%0t] phase %s", $time, label);

    // Keep every port busy with back-to-back requests
    random_mix(560 + 8 * length + 4 * int'(late_edges));
    issue_percent = 100;
    set_stalls(0, 0);
    traffic_on = 1;
    cycles(300 + random_below(40));
    foreach (pool[i])
      if (u_ref.holders(pool[i]) != 0) held.push_back(pool[i]);
    $display("[%0t] %0d lines held, %0d requests and %0d INVs in flight, ready %b", $time, held.size(),
             u_ref.requests_outstanding(), u_ref.invs_unacked(), req_ready);

    // Pulse the pin with the clusters reset alongside
    @(posedge clk);
    #(clk_period * (late_edges ? 0.75 : 0.25));
    traffic_on = 0;
    rst_n = 0;
    cluster_clear();
    #(clk_period * length);
    rst_n = 1;
    rst_rise_time = $realtime;

    // Wait for the link to go down with the reset and come up after the start-up write
    waited = 0;
    while (u_link.up && waited < 40 && errors == 0) begin
      @(negedge fclk);
      waited++;
    end
    if (u_link.up) bench_error($sformatf("%s: link still up %0d fclk cycles after the reset", label, waited));
    wait_link_up(STARTUP_CYCLES + 400);
    if ($realtime - rst_rise_time < STARTUP_CYCLES * clk_period)
      bench_error($sformatf("%s: link came up before the start-up write could end", label));

    // Check that the filters came back empty and without errors
    foreach (held[i]) begin
      if (i >= 8) break;
      rsnp(held[i], hit);
      if (hit) bench_error($sformatf("%s: RSNP of line %h found a copy after the reset", label, held[i]));
    end
    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h0, $sformatf("WAY_DISABLE after %s", label));
    txn = request(1, 3, OP_RD_U, make_line(590 + length, 64'h7300 + int'(late_edges)));
    wait_request(1, txn, 400);

    // Run traffic again, and check that no word was damaged
    random_mix(600 + 8 * length + 4 * int'(late_edges));
    traffic_on = 1;
    cycles(400);
    quiesce(label);
    cfg_read(REG_ERR_STATUS, data);
    if (data !== 32'h0) bench_error($sformatf("%s: ERR_STATUS reads %h after traffic, expected zero", label, data));
    cfg_read(REG_CNT_CORR, data);
    if (data !== 32'h0) bench_error($sformatf("%s: CNT_CORR reads %0d after traffic, expected zero", label, data));
    cfg_read(REG_CNT_UNCORR, data);
    if (data !== 32'h0) bench_error($sformatf("%s: CNT_UNCORR reads %0d after traffic, expected zero", label, data));
    $display("[%0t] %s: %0d held lines missed, traffic drained with no error", $time, label, held.size() < 8 ? held.size() : 8);
  endtask

  task automatic test_reset_clk();
    logic [39:0] held [$];
    logic [39:0] probe [4];
    int probe_txn [4];
    int id_scrub;
    int id_way;
    int id_status;
    int id_count;
    bit hit;
    watchdog_ns = 16000 * clk_period;
    start_up();
    cfg_write(REG_SCRUB_CTRL, 32'h0000_1001);
    cfg_write(REG_WAY_DISABLE, 32'h0000_0100);
    expect_register(REG_STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS after a way was disabled");

    // Run traffic
    $display("[%0t] phase traffic", $time);
    random_mix(500);
    traffic_on = 1;
    cycles(1200 + random_below(200));
    foreach (pool[i])
      if (u_ref.holders(pool[i]) != 0) held.push_back(pool[i]);
    $display("[%0t] %0d lines held, %0d requests and %0d INVs in flight", $time, held.size(),
             u_ref.requests_outstanding(), u_ref.invs_unacked());

    // Reset the clk domain and the clusters with it
    $display("[%0t] phase rst_n", $time);
    traffic_on = 0;
    u_link.junk = 1;
    set_stale_acks(1);
    rst_n <= 0;
    cluster_clear();
    cycles(RESET_LATENCY + 2);

    // Present a request at every port for the first cycle after the start-up write
    for (int c = 0; c < 4; c++) begin
      probe[c] = make_line(900 + c, 64'h7700 + c);
      probe_txn[c] = request(c, c, OP_RD_S, probe[c]);
    end
    while (u_link.up) @(negedge clk);
    id_scrub = cfg_read_issue(REG_SCRUB_CTRL);
    id_way = cfg_read_issue(REG_WAY_DISABLE);
    id_status = cfg_read_issue(REG_STATUS);
    id_count = cfg_read_issue(REG_CNT_REQ);
    cycles(16);
    rst_n <= 1;
    rst_rise_time = $realtime;
    cycles(1900);
    set_stale_acks(0);
    u_link.junk = 0;

    // Check the first accesses
    for (int c = 0; c < 4; c++) begin
      wait_request(c, probe_txn[c], 2000);
      $display("[%0t] cluster %0d: req_ready rose %0d cycles after rst_n, request taken in cycle %0d", $time, c,
               u_ref.first_ready_cycle[c] - u_ref.rise_cycle, u_ref.first_accept_cycle[c] - u_ref.rise_cycle);
      if (u_ref.first_accept_cycle[c] != u_ref.first_ready_cycle[c])
        bench_error($sformatf("cluster %0d request waiting since reset was not taken in the first ready cycle", c));
    end
    wait_link_up(2000);
    if ($realtime - rst_rise_time < STARTUP_CYCLES * clk_period)
      bench_error("link came up before the start-up write could end");
    if (u_link.first_send_cycle != u_link.first_credit_cycle)
      bench_error("first flit after the link came up was not sent with the first credit");
    wait_response(id_scrub);
    wait_response(id_way);
    wait_response(id_status);
    wait_response(id_count);
    if (u_link.response_data[id_scrub] !== SCRUB_CTRL_RESET)
      bench_error($sformatf("SCRUB_CTRL reads %h after rst_n, expected its reset value", u_link.response_data[id_scrub]));
    if (u_link.response_data[id_way] !== 32'h0)
      bench_error($sformatf("WAY_DISABLE reads %h after rst_n, expected zero", u_link.response_data[id_way]));
    if (u_link.response_data[id_status][1] !== 1'b0)
      bench_error("STATUS shows a flush after rst_n");
    if (u_link.response_data[id_count] > 4)
      bench_error($sformatf("CNT_REQ reads %0d after rst_n, only 4 requests were sent since", u_link.response_data[id_count]));

    // Check that the filters were emptied
    $display("[%0t] phase probe %0d lines held before the reset", $time, held.size());
    foreach (held[i]) begin
      if (i >= 8) break;
      rsnp(held[i], hit);
      if (hit) bench_error($sformatf("RSNP of line %h found a copy after rst_n emptied the filters", held[i]));
    end
    foreach (held[i]) begin
      if (i >= 8) break;
      access(i % 4, (i / 4) % 4, OP_RD_U, held[i]);
    end
    quiesce("after rst_n");

    // Pulse rst_n for the least time, two and three cycles, with both edge placements
    watchdog_ns += 4 * (STARTUP_CYCLES + 1200) * clk_period;
    for (int length = 2; length <= 3; length++) begin
      short_reset(length, 0);
      short_reset(length, 1);
    end

    // Run traffic again
    random_mix(520);
    traffic_on = 1;
    cycles(800);
    quiesce("traffic after rst_n");
  endtask

  // Reset of the fclk domain in mid-traffic

  // Use up the transmit credits that the slice holds and grant no more, so
  // that what the slice sends next stays in its transmit buffer
  task automatic hold_transmit();
    int ids [$];
    u_link.tx_depth = 0;
    fcycles(2);
    while (ids.size() < u_link.tx_credits) ids.push_back(cfg_read_issue(REG_STATUS));
    foreach (ids[i]) wait_response(ids[i]);
    if (u_link.tx_credits != 0) bench_error($sformatf("slice still holds %0d transmit credits", u_link.tx_credits));
  endtask

  // Take the link down by frst_n alone and bring it up again
  task automatic link_down_and_up(int down_cycles);
    @(negedge fclk);
    frst_n <= 0;
    while (u_link.up) @(negedge fclk);
    fcycles(down_cycles);
    frst_n <= 1;
    u_link.tx_depth = LINK_CREDITS;
    wait_link_up(400);
  endtask

  // An ERR flit waits while the link is down, is lost with the link from the
  // transmit buffer, and takes the transmit entry kept for it when
  // responses fill the rest. Global way 0 of set 660 holds an uncorrectable
  // word, so every request in the set finds it.
  task automatic error_reports_and_link();
    logic [39:0] damaged = make_line(660, 64'h7A00);
    int reports;
    int ids [LINK_CREDITS];
    logic [31:0] data;
    $display("[%0t] phase ERR while the link is down", $time);
    cfg_write(REG_SCRUB_CTRL, 32'h0000_2000);
    plant_double(0, 21);
    access(0, 0, OP_RD_S, damaged);
    damage_written(660, damaged);
    reports = u_link.error_reports;

    // The first request after the link goes down finds the word
    @(negedge fclk);
    frst_n <= 0;
    while (u_link.up) @(negedge fclk);
    access(1, 0, OP_RD_S, make_line(660, 64'h7A01));
    fcycles(60);
    if (u_link.error_reports != reports) bench_error("ERR flit sent while the link was down");
    frst_n <= 1;
    wait_link_up(400);
    expect_error_reports("ERR sent after the link came up", reports + 1);
    expect_error_status("ERR while the link is down", 1, 0, 660);
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, u_ref.last_report, "ERR_STATUS against the ERR flit sent after the link came up");

    // An ERR in the transmit buffer is lost when the link goes down, and
    // ERR_STATUS keeps the error
    $display("[%0t] phase ERR lost with the link", $time);
    cfg_write(REG_ERR_STATUS, 32'h2);
    hold_transmit();
    access(2, 0, OP_RD_S, make_line(660, 64'h7A02));
    fcycles(60);
    link_down_and_up(12);
    expect_error_reports("ERR in the transmit buffer as the link went down", reports + 1);
    expect_error_status("ERR lost with the link", 1, 0, 660);

    // Seven responses leave the last transmit entry to the ERR, and the
    // eighth read waits in the receive buffer until credits return
    $display("[%0t] phase ERR beside a full transmit buffer", $time);
    cfg_write(REG_ERR_STATUS, 32'h2);
    hold_transmit();
    for (int i = 0; i < LINK_CREDITS; i++) ids[i] = cfg_read_issue(REG_CNT_REQ);
    fcycles(60);
    access(3, 0, OP_RD_S, make_line(660, 64'h7A03));
    fcycles(60);
    if (u_link.error_reports != reports + 1) bench_error("ERR flit sent without a transmit credit");
    u_link.tx_depth = LINK_CREDITS;
    for (int i = 0; i < LINK_CREDITS; i++) wait_response(ids[i]);
    expect_error_reports("ERR beside a full transmit buffer", reports + 2);
    cfg_read(REG_ERR_STATUS, data);
    if (data !== u_ref.last_report)
      bench_error($sformatf("ERR_STATUS reads %h, the ERR flit beside a full buffer carried %h", data, u_ref.last_report));
    cfg_write(REG_ERR_STATUS, 32'h3);
    cfg_write(REG_SCRUB_CTRL, 32'h0000_2001);
    quiesce("ERR flits and the link");
  endtask

  task automatic test_reset_fclk();
    logic [31:0] count_early;
    logic [31:0] count_late;
    int id_first;
    int ids [16];
    bit hit;
    int checked;
    watchdog_ns = 14000 * clk_period;
    start_up();
    cfg_write(REG_SCRUB_CTRL, 32'h0000_2001);

    // Run traffic
    $display("[%0t] phase traffic", $time);
    random_mix(600);
    rsnp_percent = 10;
    cfg_percent = 0;
    traffic_on = 1;
    cycles(1000);
    cfg_read(REG_CNT_REQ, count_early);
    cycles(200 + random_below(100));

    // Reset the fclk domain alone, with the clusters still busy
    $display("[%0t] phase frst_n, %0d link accesses in flight", $time, u_link.busy());
    u_link.junk = 1;
    @(negedge fclk);
    frst_n <= 0;
    while (u_link.up) @(negedge fclk);
    id_first = cfg_read_issue(REG_SCRUB_CTRL);
    fcycles(12);
    frst_n <= 1;
    frst_rise_time = $realtime;
    fcycles(1);
    u_link.junk = 0;
    wait_link_up(400);
    $display("[%0t] link up %0.1f ns after frst_n rose", $time, $realtime - frst_rise_time);
    if (u_link.first_send_cycle != u_link.first_credit_cycle)
      bench_error("first flit after the link came up was not sent with the first credit");
    wait_response(id_first);
    if (u_link.response_data[id_first] !== 32'h0000_2001)
      bench_error($sformatf("SCRUB_CTRL reads %h after frst_n, expected the value written before",
                            u_link.response_data[id_first]));
    cycles(800);
    cfg_read(REG_CNT_REQ, count_late);
    if (count_late < count_early)
      bench_error($sformatf("CNT_REQ fell from %0d to %0d across frst_n", count_early, count_late));

    // Throttle the transmit credits
    $display("[%0t] phase one transmit credit", $time);
    traffic_on = 0;
    while (u_link.busy() > 0) @(negedge fclk);
    u_link.tx_depth = 1;
    u_link.process_max = 12;
    for (int i = 0; i < 16; i++) ids[i] = cfg_read_issue(i % 2 ? REG_STATUS : REG_CNT_REQ);
    for (int i = 0; i < 16; i++) wait_response(ids[i]);
    u_link.tx_depth = LINK_CREDITS;
    u_link.process_max = 3;
    quiesce("after frst_n");

    // Check that the filters kept every line
    checked = 0;
    foreach (pool[i])
      if (u_ref.holders(pool[i]) != 0 && checked < 6) begin
        rsnp(pool[i], hit);
        if (!hit) bench_error($sformatf("RSNP of held line %h missed after frst_n", pool[i]));
        checked++;
      end
    $display("[%0t] %0d held lines found by remote snoops", $time, checked);
    quiesce("probes");
    error_reports_and_link();

    // Hold each domain in reset by its raw pin in test mode, where the reset
    // acts at the first edge instead of the third
    $display("[%0t] phase test-mode frst_n", $time);
    @(negedge fclk);
    test_mode = 1;
    fcycles(2);
    frst_n = 0;
    fcycles(2);
    for (int i = 0; i < 12; i++) begin
      if (fl_link_up !== 1'b0 || fl_rx_credit !== 1'b0 || fl_tx_valid !== 1'b0)
        bench_error($sformatf("link port active %0d fclk cycles after frst_n fell in test mode", i + 2));
      @(negedge fclk);
    end
    frst_n = 1;
    fcycles(4);
    test_mode = 0;
    wait_link_up(400);
    expect_register(REG_SCRUB_CTRL, 32'hFFFF_FFFF, 32'h0000_2001, "SCRUB_CTRL after frst_n in test mode");

    $display("[%0t] phase test-mode rst_n", $time);
    @(negedge clk);
    test_mode = 1;
    cycles(2);
    rst_n = 0;
    cluster_clear();
    cycles(2);
    for (int i = 0; i < 12; i++) begin
      if (req_ready !== 4'b0000 || snp_valid !== 4'b0000)
        bench_error($sformatf("cluster port active %0d cycles after rst_n fell in test mode: ready %b, snoop valid %b",
                              i + 2, req_ready, snp_valid));
      @(negedge clk);
    end
    rst_n = 1;
    rst_rise_time = $realtime;
    cycles(4);
    test_mode = 0;
    wait_link_up(STARTUP_CYCLES + 400);
    access(1, 2, OP_RD_U, make_line(650, 64'h7900));
    expect_register(REG_SCRUB_CTRL, 32'hFFFF_FFFF, SCRUB_CTRL_RESET, "SCRUB_CTRL after rst_n in test mode");
    quiesce("test-mode resets");
  endtask

  // Victims with slow acknowledges

  task automatic wait_invs(longint count, int limit = 4000);
    int waited = 0;
    while (u_ref.inv_total < count && errors == 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("expected INV did not come within %0d cycles", limit));
        return;
      end
    end
  endtask

  task automatic wait_acknowledged(int c, int id, int limit = 4000);
    int waited = 0;
    while (u_ref.inv_line.exists(c * 256 + id) && errors == 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("INV %0d of cluster %0d not acknowledged within %0d cycles", id, c, limit));
        return;
      end
    end
  endtask

  // Take a victim, and ask for its line again right after the last acknowledge
  task automatic victim_then_request(string label, int trigger_cluster, int trigger_core, logic [39:0] trigger_line,
                                     int delay);
    longint invs = u_ref.inv_total;
    int txn;
    int victim_cluster;
    int victim_id;
    int victim_core;
    logic [39:0] victim_line;
    bit hit;
    txn = request(trigger_cluster, trigger_core, OP_RD_S, trigger_line);
    wait_invs(invs + 1);
    victim_cluster = u_ref.last_inv_cluster;
    victim_id = u_ref.last_inv_id;
    victim_line = u_ref.last_inv_line;
    victim_core = 0;
    for (int k = 3; k >= 0; k--)
      if (u_ref.last_inv_cores[k]) victim_core = k;
    wait_acknowledged(victim_cluster, victim_id);
    cycles(delay);
    access(victim_cluster, victim_core, OP_RD_S, victim_line);
    wait_request(trigger_cluster, txn);
    $display("[%0t] %s: victim %h of core %0d.%0d asked for again %0d cycles after its acknowledge", $time, label,
             victim_line, victim_cluster, victim_core, delay);

    // Probe inclusion from another cluster and from the link
    access((victim_cluster + 1) % 4, 3, OP_RD_U, victim_line);
    rsnp(victim_line, hit);
    if (!hit) bench_error($sformatf("%s: RSNP of line %h held unique by cluster %0d missed", label, victim_line,
                                    (victim_cluster + 1) % 4));
    quiesce(label);
  endtask

  // Set 0 and the sets that differ from it in one address bit, so that any
  // macro address bit stuck at either value makes two of them share a word.
  // Four more sets give one set for each of the sixteen ways.
  function automatic int address_bit_set(int index);
    int extra [4] = '{'h7FF, 'h555, 'h2AA, 'h0F0};
    if (index == 0) return 0;
    if (index <= 11) return 1 << (index - 1);
    return extra[index - 12];
  endfunction

  // Lines of the sixteen sets, eight a set, held in the order core 0.0,
  // core 0.1, core 1.0 and so on
  logic [39:0] set_lines [$];

  // Fill the eight global ways and both ways of every cluster in sixteen sets.
  // Every line has its own tag, so that two sets sharing a word never look alike.
  task automatic fill_address_bit_sets(longint tag_base, bit plant_errors);
    set_lines.delete();
    for (int i = 0; i < 16; i++) begin
      int set = address_bit_set(i);
      int first = set_lines.size();

      // Plant a single-bit error in way i, which the fill writes once
      if (plant_errors) cfg_write(REG_ERR_INJECT, inject_word(0, i, (7 * i + 1) % 39));

      for (int g = 0; g < 8; g++) set_lines.push_back(make_line(set, tag_base + longint'(8 * i + g)));
      for (int n = first; n < set_lines.size(); n++) void'(request((n % 8) / 2, n % 2, OP_RD_S, set_lines[n]));
      wait_all_requests();

      // Read the set once more, so that the error is found before the next set
      if (plant_errors) begin
        access(0, 2, OP_RD_S, set_lines[first]);
        expect_error_status($sformatf("single-bit error planted in way %0d of set %0d", i, set), 0, i, set);
      end
    end
  endtask

  // Issue one request for each line of the sixteen sets and wait for all
  task automatic request_address_bit_sets(int core, int op);
    foreach (set_lines[n]) void'(request((n % 8) / 2, core, op, set_lines[n]));
    wait_all_requests();
  endtask

  task automatic every_way_and_address_bit();
    int expected [7];
    $display("[%0t] phase every way and address bit", $time);
    clear_counters();
    fill_address_bit_sets(64'h1_0800, 1);

    // Make every line's next step depend on its own entry
    request_address_bit_sets(3, OP_RD_U);
    quiesce("address bit sets probed");
    request_address_bit_sets(3, OP_EVICT);
    quiesce("address bit sets released");

    // Released global entries leave their ways free for new lines
    fill_address_bit_sets(64'h1_0A00, 0);
    quiesce("address bit sets filled again");
    expected = '{16 * 9 + 3 * 128, 16 + 128, 0, 0, 0, 16, 0};
    expect_counters("every way and address bit", expected);
  endtask

  // Global entries must be freed by the last EVICT and by remote snoops
  task automatic released_global_entries();
    int expected [7];
    logic [39:0] fill [$];
    logic [39:0] line;
    bit hit;
    $display("[%0t] phase released global entries", $time);
    clear_counters();

    // Remove each cluster's copy by RD_U from the next cluster, which then evicts it
    for (int c = 0; c < 4; c++) begin
      line = make_line(1700, 64'h900 + c);
      access(c, 0, OP_RD_S, line);
      access((c + 1) % 4, 1, OP_RD_U, line);
      access((c + 1) % 4, 1, OP_EVICT, line);
    end

    // Snoop a shared line twice
    line = make_line(1700, 64'h910);
    access(1, 2, OP_RD_S, line);
    access(2, 2, OP_RD_S, line);
    rsnp(line, hit);
    if (!hit) bench_error("first RSNP of a line held in two clusters missed");
    rsnp(line, hit);
    if (hit) bench_error("second RSNP of a line hit after the first removed every copy");

    // Fill all eight global ways of the set, which needs no victim
    for (int g = 0; g < 8; g++) fill.push_back(make_line(1700, 64'h920 + g));
    foreach (fill[g]) void'(request(g / 2, g % 2, OP_RD_S, fill[g]));
    wait_all_requests();
    quiesce("released global entries");
    expected = '{12 + 2 + 8, 0, 0, 0, 2, 0, 0};
    expect_counters("released global entries", expected);

    // Take exactly one cluster victim
    for (int i = 0; i < 3; i++) access(0, 2, OP_RD_S, make_line(1701, 64'h940 + i));
    quiesce("one cluster victim");
    expected = '{12 + 2 + 8 + 3, 0, 1, 0, 2, 0, 0};
    expect_counters("one cluster victim", expected);
  endtask

  // Global victims among lines of which one has tag bit 25 set, a different
  // line in each of eight sets, so that every way once holds the high bit
  task automatic high_tag_victims();
    logic [39:0] lines [$];
    longint tag;
    $display("[%0t] phase global victims with a high tag bit", $time);
    cfg_write(REG_CNT_GVICT, 32'h0);
    for (int k = 0; k < 8; k++)
      for (int g = 0; g < 8; g++) begin
        tag = 64'h1_0C00 + 8 * k + g;
        if (g == k) tag = tag | 64'h200_0000;
        lines.push_back(make_line(1710 + k, tag));
      end

    // Fill each set one line at a time, then take a ninth line
    foreach (lines[n]) begin
      void'(request((n % 8) / 2, n % 2, OP_RD_S, lines[n]));
      wait_all_requests();
      if (n % 8 == 7) begin
        void'(request((n / 8) % 4, 2, OP_RD_S, make_line(1710 + n / 8, 64'h1_0CF0 + n / 8)));
        wait_all_requests();
      end
    end
    quiesce("global victims with a high tag bit");
    expect_register(REG_CNT_GVICT, 32'hFFFF_FFFF, 32'd8, "CNT_GVICT after eight global victims");

    // Every line still held must still have its global entry
    foreach (lines[n])
      if (u_ref.holders(lines[n]) != 0) void'(request((n % 8) / 2, 3, OP_RD_U, lines[n]));
    wait_all_requests();
    quiesce("lines beside the high tag victims");
  endtask

  // Tracker space at its boundary. Every filler is an RD_U of cluster 2 that
  // waits for a held acknowledge of cluster 3, so it holds exactly one entry.
  // Hits of cores c.1 allocate nothing but count as allocating operations, so
  // the gaps between their CMPs show when ingress let each one issue.
  logic [39:0] boundary_fillers [$];
  logic [39:0] boundary_hits [$];
  int boundary_next [3];
  int boundary_live;

  // Send RD_U of the next fillers until the given number of entries is live
  task automatic fill_tracker_to(int live);
    while (boundary_live < live && errors == 0) begin
      longint invs = u_ref.inv_total;
      void'(request(2, 0, OP_RD_U, boundary_fillers[boundary_live]));
      wait_invs(invs + 1);
      boundary_live++;
    end
    cycles(20);
    expect_register(REG_STATUS, 32'h0000_1F00, 32'(boundary_live) << 8, $sformatf("STATUS with %0d fillers waiting", live));
  endtask

  // Send one hit from each of the first count clusters in the same cycle and
  // return the cycles between their CMPs, in order of completion
  task automatic boundary_hits_gaps(int count, output int gaps [$], output int first_latency);
    int txn [3];
    longint done_cycle [$];
    bit seen [3];
    int waited = 0;
    for (int c = 0; c < count; c++) begin
      txn[c] = request(c, 1, OP_RD_S, boundary_hits[8 * c + boundary_next[c]]);
      boundary_next[c]++;
      seen[c] = 0;
    end
    first_latency = -1;
    while (done_cycle.size() < count && errors == 0 && waited < 200) begin
      @(negedge clk);
      #(clk_period / 4.0);
      waited++;
      for (int c = 0; c < count; c++)
        if (!seen[c] && u_ref.request_done(c, txn[c])) begin
          seen[c] = 1;
          done_cycle.push_back(cycle);
          if (first_latency < 0) first_latency = u_ref.last_latency;
        end
    end
    if (done_cycle.size() < count) bench_error($sformatf("%0d hits with %0d live entries: only %0d completed in 200 cycles",
                                                         count, boundary_live, done_cycle.size()));
    gaps.delete();
    for (int i = 1; i < done_cycle.size(); i++) gaps.push_back(int'(done_cycle[i] - done_cycle[i - 1]));
  endtask

  function automatic string gaps_text(int gaps [$]);
    string text = "";
    foreach (gaps[i]) text = {text, i == 0 ? "" : " ", $sformatf("%0d", gaps[i])};
    return gaps.size() == 0 ? "none" : text;
  endfunction

  task automatic expect_hit_gaps(int count, int expected [$]);
    int gaps [$];
    int latency;
    boundary_hits_gaps(count, gaps, latency);
    $display("[%0t] %0d live entries, %0d hits at once: first CMP after %0d cycles, gaps %s", $time, boundary_live, count,
             latency, gaps_text(gaps));
    if (gaps != expected)
      bench_error($sformatf("%0d hits at once with %0d live entries: CMP gaps %s, expected %s", count, boundary_live,
                            gaps_text(gaps), gaps_text(expected)));
    if (latency < 7 || latency > 8)
      bench_error($sformatf("first of %0d hits with %0d live entries took %0d cycles, expected 7 or 8", count,
                            boundary_live, latency));
  endtask

  task automatic tracker_boundary();
    int gaps [$];
    int latency;
    int txn;
    int filler_txn;
    longint released;
    longint filler_done;
    logic [39:0] full [3];
    $display("[%0t] phase tracker boundary", $time);
    set_all_acks(1, 4);
    boundary_fillers.delete();
    for (int i = 0; i < TRACKER_ENTRIES; i++) begin
      boundary_fillers.push_back(make_line(1800 + i, 64'h7800));
      void'(request(3, 0, OP_RD_S, boundary_fillers[i]));
    end
    boundary_hits.delete();
    for (int c = 0; c < 3; c++) begin
      boundary_next[c] = 0;
      for (int j = 0; j < 8; j++) begin
        boundary_hits.push_back(make_line(1840 + 8 * c + j, 64'h7810 + c));
        void'(request(c, 0, OP_RD_S, boundary_hits[8 * c + j]));
      end
    end
    for (int n = 0; n < 3; n++) full[n] = make_line(1830, 64'h7820 + n);
    void'(request(0, 0, OP_RD_S, full[0]));
    void'(request(0, 1, OP_RD_S, full[1]));
    void'(request(3, 0, OP_RD_S, full[2]));
    wait_all_requests();
    quiesce("tracker boundary set up");
    set_acks(3, ACK_HELD, ACK_HELD);
    boundary_live = 0;

    // Three allocating operations need six free entries, two need four
    fill_tracker_to(TRACKER_ENTRIES - 6);
    expect_hit_gaps(3, '{2, 2});
    fill_tracker_to(TRACKER_ENTRIES - 5);
    expect_hit_gaps(3, '{2, 4});
    fill_tracker_to(TRACKER_ENTRIES - 4);
    expect_hit_gaps(2, '{2});
    fill_tracker_to(TRACKER_ENTRIES - 3);
    expect_hit_gaps(2, '{6});

    // One needs two: it issues with two free entries and stalls with one
    fill_tracker_to(TRACKER_ENTRIES - 2);
    expect_hit_gaps(1, '{});
    fill_tracker_to(TRACKER_ENTRIES - 1);
    txn = request(1, 1, OP_RD_S, boundary_hits[8 + boundary_next[1]]);
    boundary_next[1]++;
    cycles(300);
    if (u_ref.request_done(1, txn)) bench_error("a hit issued with one free tracker entry");

    // Free the first filler's entry. Its CMP leaves as the entry is freed, and
    // the stalled hit must issue in the next slot, 7 cycles ahead of its CMP.
    filler_txn = -1;
    foreach (u_ref.requests[key])
      if (key / 256 == 2 && u_ref.requests[key][51:12] == boundary_fillers[0]) filler_txn = key % 256;
    release_acks(3, 1);
    filler_done = -1;
    released = -1;
    for (int waited = 0; waited < 400 && released < 0 && errors == 0; waited++) begin
      @(negedge clk);
      #(clk_period / 4.0);
      if (filler_done < 0 && u_ref.request_done(2, filler_txn)) filler_done = cycle;
      if (u_ref.request_done(1, txn)) released = cycle;
    end
    $display("[%0t] stalled hit completed %0d cycles after the CMP that freed an entry", $time, released - filler_done);
    if (filler_done < 0 || released - filler_done != 7)
      bench_error($sformatf("stalled hit completed %0d cycles after the CMP that freed an entry, expected 7",
                            released - filler_done));
    boundary_live--;

    // Fill the last two entries with one RD_U that also takes a cluster victim
    set_acks(0, ACK_HELD, ACK_HELD);
    begin
      longint invs = u_ref.inv_total;
      void'(request(0, 2, OP_RD_U, full[2]));
      wait_invs(invs + 2);
    end
    boundary_live += 2;
    cycles(20);
    expect_register(REG_STATUS, 32'h0000_1F00, 32'(TRACKER_ENTRIES) << 8, "STATUS with every tracker entry live");

    // Nothing that allocates issues now, but an EVICT of another cluster does
    txn = request(1, 1, OP_RD_S, boundary_hits[8 + boundary_next[1]]);
    boundary_next[1]++;
    access(2, 0, OP_EVICT, boundary_hits[23]);
    cycles(300);
    if (u_ref.request_done(1, txn)) bench_error("a hit issued with the tracker full");
    release_acks(0, -1);
    release_acks(3, -1);
    set_all_acks(1, 4);
    wait_request(1, txn, 2000);
    wait_all_requests(4000);
    quiesce("tracker boundary");
    expect_register(REG_STATUS, 32'h0000_1F00, 32'h0, "STATUS after the tracker drained");
  endtask

  task automatic test_victims();
    logic [31:0] data;
    watchdog_ns = 40000 * clk_period;
    start_up();
    cfg_write(REG_SCRUB_CTRL, 32'h0000_0400);
    every_way_and_address_bit();
    released_global_entries();
    high_tag_victims();
    tracker_boundary();

    // Cluster victim, its last acknowledge and a new request for it
    $display("[%0t] phase cluster victims", $time);
    for (int i = 0; i < 6; i++) begin
      int set = 200 + 8 * i;
      int delays [6] = '{0, 1, 2, 3, 6, 10};
      set_acks(0, 12 + i, 12 + i);
      access(0, 0, OP_RD_S, make_line(set, 64'h500));
      access(0, 1, OP_RD_S, make_line(set, 64'h501));
      victim_then_request($sformatf("cluster victim %0d", i), 0, 2, make_line(set, 64'h502), delays[i]);
    end

    // Global victim, with every cluster's ways full
    $display("[%0t] phase global victims", $time);
    for (int i = 0; i < 3; i++) begin
      int set = 300 + 8 * i;
      set_all_acks(10 + 4 * i, 10 + 4 * i);
      for (int g = 0; g < 8; g++) access(g / 2, g % 2, OP_RD_S, make_line(set, 64'h600 + g));
      victim_then_request($sformatf("global victim %0d", i), i, 3, make_line(set, 64'h608), i);
    end

    // RD_U waiting for a slow acknowledge while two misses fill its cluster set
    $display("[%0t] phase victim choice under a waiting CMP", $time);
    for (int i = 0; i < 4; i++) begin
      int set = 400 + 8 * i;
      logic [39:0] waiting = make_line(set, 64'h700);
      int txn [3];
      bit hit;
      set_all_acks(2, 2);
      set_acks(1, 60, 60);
      access(1, 0, OP_RD_S, waiting);
      if (i % 2 == 1) access(0, 0, OP_RD_S, waiting);
      txn[0] = request(0, 0, OP_RD_U, waiting);
      cycles(i / 2 * 3);
      txn[1] = request(0, 1, OP_RD_S, make_line(set, 64'h701));
      cycles(i / 2 * 3);
      txn[2] = request(0, 2, OP_RD_S, make_line(set, 64'h702));
      for (int t = 0; t < 3; t++) wait_request(0, txn[t]);
      if (u_ref.copy_state(waiting, 0, 0) == 2) begin
        rsnp(waiting, hit);
        if (!hit) bench_error($sformatf("RSNP of line %h held unique by core 0.0 missed", waiting));
      end
      quiesce($sformatf("waiting CMP %0d", i));
    end

    // Fill the tracker with victims that wait for slow acknowledges
    make_pool(700, 3, 12, 5);
    issue_percent = 45;
    rd_u_percent = 60;
    reserved_percent = 0;
    max_outstanding = 24;
    rsnp_percent = 4;
    cfg_percent = 0;
    set_all_acks(150, 400);
    set_stalls(5, 0);
    $display("[%0t] phase tracker full of victims", $time);
    traffic_on = 1;
    for (int i = 0; i < 24; i++) begin
      cycles(250);
      cfg_read(REG_STATUS, data);
      $display("[%0t] tracker: %0d live entries, %0d requests and %0d INVs in flight", $time, data[12:8],
               u_ref.requests_outstanding(), u_ref.invs_unacked());
    end
    quiesce("tracker", 200000);
    $display("[%0t] most live tracker entries seen: %0d", $time, u_ref.live_max);
    if (u_ref.live_max > TRACKER_ENTRIES)
      bench_error($sformatf("STATUS showed %0d live tracker entries", u_ref.live_max));
    expect_register(REG_STATUS, 32'h0000_1F02, 32'h0, "STATUS at rest");
  endtask

  // Error injection, scrub and registers

  function automatic logic [31:0] inject_word(bit double_bit, int way, int position);
    return (32'(position) << 8) | (32'(way) << 4) | (32'(double_bit) << 1) | 32'h1;
  endfunction

  task automatic expect_error_status(string label, bit uncorrectable, int way, int set);
    logic [31:0] data;
    logic [31:0] expected;
    cfg_read(REG_ERR_STATUS, data);
    expected = (32'(set) << 12) | (32'(way) << 8) | (uncorrectable ? 32'h2 : 32'h1);
    if ((data & 32'h007F_FF00) !== (expected & 32'h007F_FF00) || data[uncorrectable ? 1 : 0] !== 1'b1)
      bench_error($sformatf("%s: ERR_STATUS reads %h, expected way %0d set %0d and bit %0d", label, data, way, set,
                            uncorrectable));
  endtask

  task automatic wait_flush_end(longint start_cycle, int limit_cycles);
    logic [31:0] data;
    data = 32'h2;
    while (data[1] && errors == 0) begin
      if (cycle - start_cycle > longint'(limit_cycles)) begin
        bench_error($sformatf("flush still in progress %0d cycles after the ways were disabled", cycle - start_cycle));
        return;
      end
      cycles(500);
      cfg_read(REG_STATUS, data);
    end
    $display("[%0t] flush ended within %0d cycles of the way-disable write", $time, cycle - start_cycle);
    u_ref.flush_settled();
  endtask

  // Arm a double-bit injection, which the next write-back of the way takes
  task automatic plant_double(int way, int position);
    cfg_write(REG_ERR_INJECT, inject_word(1, way, position));
  endtask

  // Check that the injection was written, and tell the model which word it damaged
  task automatic damage_written(int set, logic [39:0] line);
    expect_register(REG_ERR_INJECT, 32'h1, 32'h0, $sformatf("ERR_INJECT after the write-back in set %0d", set));
    u_ref.damage_planted(set, line);
  endtask

  task automatic rsnp_error(logic [39:0] line, output bit hit, output bit error);
    int id = rsnp_issue(line);
    wait_response(id);
    hit = u_link.response_hit.exists(id) ? u_link.response_hit[id] : 0;
    error = u_link.response_error.exists(id) ? u_link.response_error[id] : 0;
  endtask

  // Check the number of ERR flits, after time for the last one to arrive
  task automatic expect_error_reports(string label, int count);
    fcycles(40);
    if (u_link.error_reports != count)
      bench_error($sformatf("%s: %0d ERR flits so far, expected %0d", label, u_link.error_reports, count));
    else
      $display("[%0t] %s: %0d ERR flits so far, as expected", $time, label, count);
  endtask

  // Keep cluster 1 busy with hits and EVICTs of lines that core 1.0 holds,
  // one request waiting behind another, so that it takes every third slot
  bit hit_stream_on;
  logic [39:0] hit_stream_lines [$];
  int hit_stream_turn;

  initial begin
    hit_stream_on = 0;
    hit_stream_turn = 0;
  end

  always @(negedge clk)
    if (hit_stream_on && cluster_waiting(1) < 3)
      for (int i = 0; i < 3 * hit_stream_lines.size(); i++) begin
        automatic int core = 1 + hit_stream_turn % 3;
        automatic logic [39:0] line = hit_stream_lines[(hit_stream_turn / 3) % hit_stream_lines.size()];
        hit_stream_turn++;
        if (!u_ref.core_busy(line, 1, core)) begin
          void'(request(1, core, u_ref.copy_state(line, 1, core) != 0 ? OP_EVICT : OP_RD_S, line));
          break;
        end
      end

  // Ask for a new line in set 340 from core 0.2 while cluster 1 streams. Way 0
  // of cluster 0 is damaged and way 1 holds the last line, so the read needs a
  // cluster victim and its first pick can land on the damaged way.
  task automatic damaged_pick_under_traffic(logic [39:0] line, int delay, output int latency);
    longint start;
    int txn;
    cycles(delay);
    start = cycle;
    txn = request(0, 2, OP_RD_S, line);
    wait_request(0, txn, 4000);
    latency = int'(cycle - start);
  endtask

  task automatic test_errors();
    logic [31:0] data;
    int unlisted [10] = '{'h14, 'h18, 'h1C, 'h3C, 'h40, 'h7C, 'h80, 'hFC, 'h01, 'h22};
    logic [39:0] a;
    logic [39:0] b;
    logic [39:0] c3;
    logic [39:0] d;
    logic [39:0] e;
    int expected [7];
    bit hit;
    bit error;
    logic [39:0] fill [$];
    int waited;
    int scrub_cycles;
    longint flush_start;
    int txn [2];
    watchdog_ns = 420000 * clk_period;
    start_up();

    // Check reset values and unlisted addresses
    $display("[%0t] phase registers", $time);
    expect_register(REG_WAY_DISABLE, 32'hFFFF_FFFF, 32'h0, "WAY_DISABLE at reset");
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS at reset");
    expect_register(REG_ERR_STATUS, 32'hFFFF_FFFF, 32'h0, "ERR_STATUS at reset");
    expect_register(REG_ERR_INJECT, 32'hFFFF_FFFF, 32'h0, "ERR_INJECT at reset");
    for (int r = REG_CNT_REQ; r <= REG_CNT_UNCORR; r += 4)
      expect_register(r, 32'hFFFF_FFFF, 32'h0, "counter at reset");
    foreach (unlisted[i]) expect_register(unlisted[i], 32'hFFFF_FFFF, 32'h0, "unlisted register");
    cfg_write('h14, 32'hFFFF_FFFF);
    cfg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register('h14, 32'hFFFF_FFFF, 32'h0, "unlisted register after a write");
    expect_register(REG_STATUS, 32'hFFFF_FFFF, 32'h1, "STATUS after a write");
    cfg_write(REG_SCRUB_CTRL, 32'h0000_1000);
    expect_register(REG_SCRUB_CTRL, 32'hFFFF_FFFF, 32'h0000_1000, "SCRUB_CTRL with scrub off");

    // Leave global way 7 and way 0 of cluster 0
    flush_start = cycle;
    cfg_write(REG_WAY_DISABLE, 32'h0000_7F02);
    expect_register(REG_STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS after ways were disabled");

    // Plant a single-bit error in global way 7
    $display("[%0t] phase single-bit error, global way", $time);
    a = make_line(300, 64'hA00);
    access(0, 0, OP_RD_S, a);
    cfg_write(REG_ERR_INJECT, inject_word(0, 7, 5));
    expect_register(REG_ERR_INJECT, 32'h1, 32'h1, "ERR_INJECT armed");
    access(1, 0, OP_RD_S, a);
    expect_register(REG_ERR_INJECT, 32'h1, 32'h0, "ERR_INJECT after the write-back");
    access(2, 0, OP_RD_S, a);
    expect_register(REG_CNT_CORR, 32'hFFFF_FFFF, 32'h1, "CNT_CORR after a single-bit error");
    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h0, "CNT_UNCORR after a single-bit error");
    expect_error_status("single-bit error in global way 7", 0, 7, 300);
    access(3, 0, OP_RD_U, a);
    cfg_write(REG_ERR_STATUS, 32'h1);
    expect_register(REG_ERR_STATUS, 32'h3, 32'h0, "ERR_STATUS after clearing bit 0");

    // Plant a single-bit error in cluster 0 way 0
    $display("[%0t] phase single-bit error, cluster way", $time);
    b = make_line(301, 64'hB00);
    cfg_write(REG_ERR_INJECT, inject_word(0, 8, 38));
    access(0, 1, OP_RD_S, b);
    access(0, 2, OP_RD_S, b);
    expect_register(REG_CNT_CORR, 32'hFFFF_FFFF, 32'h2, "CNT_CORR after a second single-bit error");
    expect_error_status("single-bit error in cluster 0 way 0", 0, 8, 301);
    rsnp(b, hit);
    if (!hit) bench_error("RSNP missed a line whose cluster entry was corrected");

    // Let scrub find a single-bit error
    $display("[%0t] phase scrub", $time);
    d = make_line(303, 64'hD00);
    cfg_write(REG_ERR_INJECT, inject_word(0, 8, 17));
    access(0, 3, OP_RD_S, d);
    cfg_write(REG_SCRUB_CTRL, 32'h0000_1001);
    data = 2;
    waited = 0;
    while (data == 2 && errors == 0 && waited < 2 * SETS * 16 + 4000) begin
      cycles(1000);
      waited += 1000;
      cfg_read(REG_CNT_CORR, data);
    end
    $display("[%0t] scrub: CNT_CORR %0d after %0d cycles", $time, data, waited);
    scrub_cycles = waited;
    if (data != 3) bench_error($sformatf("scrub did not correct the planted error: CNT_CORR reads %0d", data));
    expect_error_status("single-bit error found by scrub", 0, 8, 303);
    cfg_write(REG_SCRUB_CTRL, 32'h0000_1000);
    access(0, 3, OP_EVICT, d);
    access(0, 0, OP_RD_S, d);
    expect_register(REG_CNT_CORR, 32'hFFFF_FFFF, 32'h3, "CNT_CORR after the scrubbed set was read again");

    // Plant a single-bit error at every position of global way 7, then of
    // cluster 0 way 0. Each request corrects the error planted before it and
    // carries the next one into its write-back.
    $display("[%0t] phase every bit position", $time);
    e = make_line(310, 64'hD80);
    access(0, 0, OP_RD_S, e);
    clear_counters();
    for (int position = 0; position < 39; position++) begin
      cfg_write(REG_ERR_INJECT, inject_word(0, 7, position));
      access(1, 0, position % 2 ? OP_EVICT : OP_RD_S, e);
    end
    access(1, 0, OP_EVICT, e);
    expect_error_status("last error planted in global way 7", 0, 7, 310);
    for (int position = 0; position < 39; position++) begin
      cfg_write(REG_ERR_INJECT, inject_word(0, 8, position));
      access(0, 1, position % 2 ? OP_EVICT : OP_RD_S, e);
    end
    access(0, 1, OP_EVICT, e);
    expect_error_status("last error planted in cluster 0 way 0", 0, 8, 310);

    // The entry must still be held by core 0.0 alone
    access(2, 0, OP_RD_U, e);
    if (u_ref.copy_state(e, 0, 0) != 0) bench_error("RD_U left core 0.0 holding a line after 78 corrected errors");
    expected = '{2 * 40 + 1, 20, 0, 0, 0, 78, 0};
    expect_counters("every bit position", expected);
    cfg_write(REG_ERR_STATUS, 32'h3);

    // Let the flush of the disabled ways end before any uncorrectable word is
    // planted, because such a word stays and every flush step in its set
    // would count it. Eight ways are flushed one operation each a set. Scrub
    // ran for part of the flush, so its time is allowed on top.
    $display("[%0t] phase disabled ways", $time);
    wait_flush_end(flush_start, SETS * 16 * 8 * 11 / 10 + scrub_cycles);
    quiesce("flush over");

    // Plant a double-bit error in a global entry as it is freed. The word
    // stays, and global way 7 is the only enabled way of the set, so a remote
    // snoop is the only operation that can still complete there.
    $display("[%0t] phase double-bit error", $time);
    clear_counters();
    c3 = make_line(302, 64'hC00);
    access(3, 1, OP_RD_S, c3);
    plant_double(7, 38);
    access(3, 1, OP_EVICT, c3);
    damage_written(302, c3);
    rsnp_error(c3, hit, error);
    if (hit || !error) bench_error($sformatf("RSNP of a line over an uncorrectable word: hit %0d error %0d, expected 0 and 1", hit, error));
    expect_register(REG_CNT_UNCORR, 32'hFFFF_FFFF, 32'h1, "CNT_UNCORR after a double-bit error");
    expect_register(REG_CNT_CORR, 32'hFFFF_FFFF, 32'h0, "CNT_CORR after a double-bit error");
    expect_error_status("double-bit error in global way 7", 1, 7, 302);
    expect_error_reports("double-bit error in global way 7", 1);
    cfg_write(REG_ERR_STATUS, 32'h2);
    expect_register(REG_ERR_STATUS, 32'h3, 32'h0, "ERR_STATUS after clearing bit 1");

    // Plant a double-bit error at every position of both ways as an entry is
    // freed, each in a set of its own, and find it with a remote snoop. Only
    // the first sets ERR_STATUS bit 1, so only the first is reported.
    $display("[%0t] phase every double-bit position", $time);
    clear_counters();
    for (int way = 7; way <= 8; way++)
      for (int position = 0; position < 39; position++) begin
        int set = 400 + 40 * (way - 7) + position;
        e = make_line(set, 64'hD90 + position);
        access(0, 3, OP_RD_S, e);
        plant_double(way, position);
        access(0, 3, OP_EVICT, e);
        damage_written(set, e);
        rsnp_error(e, hit, error);
        if (hit || !error)
          bench_error($sformatf("RSNP after a double-bit error at bit %0d of way %0d: hit %0d error %0d", position, way, hit, error));
      end
    expect_error_status("last double-bit error planted in cluster 0 way 0", 1, 8, 478);
    expect_error_reports("every double-bit position", 2);

    // The only global way holds a line of cluster 0, whose only way is full,
    // so the global victim frees the way that the new line takes
    e = make_line(312, 64'hDA0);
    access(0, 0, OP_RD_S, e);
    access(0, 1, OP_RD_S, make_line(312, 64'hDA1));
    if (u_ref.copy_state(e, 0, 0) != 0) bench_error("global victim left its line in core 0.0");
    expected = '{4 * 39 + 2, 0, 0, 1, 78, 0, 78};
    expect_counters("every double-bit position", expected);
    if (u_ref.uncorrectable_responses != 79)
      bench_error($sformatf("%0d responses carried the error bit, expected 79", u_ref.uncorrectable_responses));
    cfg_write(REG_ERR_STATUS, 32'h3);
    clear_counters();

    // Check the disabled ways
    access(1, 0, OP_RD_S, make_line(304, 64'hE00));
    access(2, 0, OP_RD_S, make_line(304, 64'hE01));
    quiesce("one global way");
    cfg_read(REG_CNT_GVICT, data);
    $display("[%0t] CNT_GVICT %0d", $time, data);
    if (data != 1) bench_error($sformatf("CNT_GVICT reads %0d after one global victim", data));
    cfg_write(REG_CNT_GVICT, 32'hDEAD_BEEF);
    expect_register(REG_CNT_GVICT, 32'hFFFF_FFFF, 32'h0, "CNT_GVICT after a write");

    // Core 0.0 holds a line unique and its global entry turns uncorrectable.
    // The remote snoop still finds the cluster entry, and must say that the
    // filter lost an entry of the set.
    $display("[%0t] phase double-bit error in the global entry of a unique line", $time);
    clear_counters();
    a = make_line(320, 64'hA20);
    plant_double(7, 11);
    access(0, 0, OP_RD_U, a);
    damage_written(320, a);
    rsnp_error(a, hit, error);
    if (!error) bench_error($sformatf("RSNP_RSP over an uncorrectable global entry has the error bit clear (hit %0d)", hit));
    if (!hit) bench_error("RSNP_RSP over an uncorrectable global entry missed the cluster entry of core 0.0");
    if (u_ref.copy_state(a, 0, 0) != 0) bench_error("core 0.0 kept its unique copy after the remote snoop");
    expect_error_status("double-bit error in the global entry of a unique line", 1, 7, 320);
    expect_error_reports("double-bit error in the global entry of a unique line", 3);

    // The same with the cluster entry, where the snoop cannot find the core
    // that holds the line. ERR_STATUS bit 1 is still set, so no ERR flit follows.
    b = make_line(321, 64'hA21);
    plant_double(10, 20);
    access(1, 0, OP_RD_U, b);
    damage_written(321, b);
    rsnp_error(b, hit, error);
    if (!hit && !error) bench_error("RSNP_RSP over an uncorrectable cluster entry has hit and error clear");
    if (!error) bench_error("RSNP_RSP over an uncorrectable cluster entry has the error bit clear");
    expect_error_status("double-bit error in the cluster entry of a unique line", 1, 10, 321);
    expect_error_reports("double-bit error in the cluster entry of a unique line", 3);
    expected = '{2, 0, 0, 0, 2, 0, 2};
    expect_counters("double-bit errors under unique lines", expected);
    cfg_write(REG_ERR_STATUS, 32'h3);

    // Enable the ways again
    cfg_write(REG_WAY_DISABLE, 32'h0);
    u_ref.flush_settled();
    access(0, 1, OP_RD_S, make_line(305, 64'hF00));
    access(0, 2, OP_RD_S, make_line(305, 64'hF01));
    quiesce("ways enabled");
    if (u_ref.copy_state(make_line(305, 64'hF00), 0, 1) != 1 || u_ref.copy_state(make_line(305, 64'hF01), 0, 2) != 1)
      bench_error("a line was victimized although an enabled way of its set was free");

    // A double-bit error in cluster 1 way 0. The damaged way is never taken
    // again, so the lines that follow share way 1 as victims, and every
    // request in the set reports the error.
    $display("[%0t] phase double-bit error in a cluster way", $time);
    clear_counters();
    fill.delete();
    for (int n = 0; n < 4; n++) fill.push_back(make_line(330, 64'hB30 + n));
    access(1, 0, OP_RD_S, fill[0]);
    plant_double(10, 3);
    access(1, 1, OP_RD_S, fill[0]);
    damage_written(330, fill[0]);
    access(1, 2, OP_RD_S, fill[1]);
    access(1, 3, OP_RD_S, fill[2]);
    access(1, 0, OP_RD_S, fill[3]);
    quiesce("cluster way with a double-bit error");
    if (u_ref.copy_state(fill[1], 1, 2) != 0 || u_ref.copy_state(fill[2], 1, 3) != 0 || u_ref.copy_state(fill[3], 1, 0) != 1)
      bench_error("the damaged cluster way was taken for a new line");
    access(2, 0, OP_RD_S, fill[1]);
    expect_error_status("double-bit error in cluster 1 way 0", 1, 10, 330);
    expect_error_reports("double-bit error in cluster 1 way 0", 4);

    // Four requests and the two completions after the victims' acknowledges
    // find the damaged word
    expected = '{6, 1, 2, 0, 0, 0, 6};
    expect_counters("double-bit error in a cluster way", expected);
    if (u_ref.uncorrectable_responses != 79 + 2 + 4)
      bench_error($sformatf("%0d responses carried the error bit, expected %0d", u_ref.uncorrectable_responses, 79 + 2 + 4));
    cfg_write(REG_ERR_STATUS, 32'h3);

    // Disable and enable cluster 1 way 0. Its flush writes the damaged words
    // invalid, and finds the words that stay in the other ways.
    $display("[%0t] phase clear a damaged way", $time);
    flush_start = cycle;
    cfg_write(REG_WAY_DISABLE, 32'h0000_0004);
    wait_flush_end(flush_start, SETS * 16 * 11 / 10);
    quiesce("damaged way flushed");
    expect_error_reports("flush of a damaged way", 5);
    cfg_write(REG_WAY_DISABLE, 32'h0);
    u_ref.flush_settled();
    cfg_write(REG_ERR_STATUS, 32'h3);
    clear_counters();
    access(1, 1, OP_RD_S, fill[2]);
    access(1, 2, OP_RD_S, make_line(321, 64'hA22));
    quiesce("damaged way cleared");
    if (u_ref.copy_state(fill[3], 1, 0) != 1 || u_ref.copy_state(fill[2], 1, 1) != 1)
      bench_error("cluster 1 does not use both ways of set 330 after its damaged way was cleared");
    expected = '{2, 0, 0, 0, 0, 0, 0};
    expect_counters("damaged way cleared", expected);
    expect_register(REG_ERR_STATUS, 32'h3, 32'h0, "ERR_STATUS after the damaged way was cleared");
    expect_error_reports("damaged way cleared", 5);

    // A read whose victim pick lands on a damaged word tries again at once.
    // Cluster 1 takes every third slot meanwhile, so the victim turn steps by
    // two between the tries, and each read must still complete promptly.
    $display("[%0t] phase damaged pick under traffic", $time);
    fill.delete();
    for (int n = 0; n < 6; n++) fill.push_back(make_line(340, 64'hC40 + n));
    plant_double(8, 9);
    access(0, 0, OP_RD_S, fill[0]);
    damage_written(340, fill[0]);
    access(0, 1, OP_RD_S, fill[1]);
    expect_error_reports("damaged pick under traffic", 6);
    hit_stream_lines.delete();
    for (int n = 0; n < 4; n++) begin
      hit_stream_lines.push_back(make_line(342 + n, 64'hC50 + n));
      access(1, 0, OP_RD_S, hit_stream_lines[n]);
    end
    hit_stream_on = 1;
    cycles(30);
    for (int n = 2; n < 6; n++) begin
      int latency;
      damaged_pick_under_traffic(fill[n], n - 2, latency);
      $display("[%0t] read of line %h over the damaged way took %0d cycles", $time, fill[n], latency);
      if (latency > 40)
        bench_error($sformatf("read of line %h over a damaged way took %0d cycles under traffic", fill[n], latency));
    end
    hit_stream_on = 0;
    quiesce("damaged pick under traffic");

    // Both ways of cluster 2 in set 350 turn uncorrectable, so a read of a
    // new line there has no way to take. It must wait without reporting,
    // hold the cluster's next request behind it, and let other clusters go
    // on. Another operation in the set reports the error, and disabling a
    // damaged way lets the read take it once the flush has cleared it.
    $display("[%0t] phase every way of a cluster set damaged", $time);
    cfg_write(REG_ERR_STATUS, 32'h3);
    fill.delete();
    for (int n = 0; n < 3; n++) fill.push_back(make_line(350, 64'hC60 + n));
    plant_double(12, 4);
    access(2, 0, OP_RD_S, fill[0]);
    damage_written(350, fill[0]);
    plant_double(13, 30);
    access(2, 1, OP_RD_S, fill[1]);
    damage_written(350, fill[1]);
    expect_error_reports("second damaged way of cluster 2", 7);
    cfg_write(REG_ERR_STATUS, 32'h3);
    txn[0] = request(2, 2, OP_RD_S, fill[2]);
    txn[1] = request(2, 3, OP_RD_S, make_line(352, 64'hC68));
    cycles(500);
    access(3, 0, OP_RD_S, make_line(351, 64'hC69));
    cycles(1500);
    if (u_ref.request_done(2, txn[0]) || u_ref.request_done(2, txn[1]))
      bench_error("a read of cluster 2 completed although every way of its set is damaged");
    expect_register(REG_ERR_STATUS, 32'h3, 32'h0, "ERR_STATUS while a read waits over damaged ways");
    expect_error_reports("read waiting over damaged ways", 7);
    rsnp_error(fill[2], hit, error);
    if (hit || !error) bench_error($sformatf("RSNP in a set with every cluster way damaged: hit %0d error %0d", hit, error));
    expect_error_reports("remote snoop over damaged ways", 8);

    // Clear way 0 of cluster 2 by its flush, then give the way back
    flush_start = cycle;
    cfg_write(REG_WAY_DISABLE, 32'h0000_0010);
    wait_flush_end(flush_start, SETS * 16 * 11 / 10);
    if (u_ref.request_done(2, txn[0])) bench_error("the waiting read completed while its cluster's way was disabled");
    flush_start = cycle;
    cfg_write(REG_WAY_DISABLE, 32'h0);
    u_ref.flush_settled();
    wait_request(2, txn[0], 200);
    wait_request(2, txn[1], 200);
    $display("[%0t] waiting read completed %0d cycles after the way was enabled", $time, cycle - flush_start);
    if (u_ref.copy_state(fill[2], 2, 2) != 1) bench_error("core 2.2 does not hold the line that waited over damaged ways");
    quiesce("every way of a cluster set damaged");
    expect_error_reports("every way of a cluster set damaged", 8);
  endtask

  // Ways disabled under traffic

  task automatic test_way_disable();
    logic [31:0] data;
    logic [39:0] p;
    logic [39:0] q;
    longint flush_start;
    logic [39:0] full_set [$];
    int kept;
    int flush_cycles;
    watchdog_ns = 80000 * clk_period;

    // Keep the slice bits nonzero, or a flush INV formed without them would pass
    if (slice_bits == 3'd0) slice_bits = 3'd5;
    $display("[%0t] slice bits %0d", $time, slice_bits);
    start_up();

    // Time a one-way flush with scrub off and nothing else to do. The walker
    // then starts one flush operation every eight cycles, so STATUS bit 1 must
    // stay high for at least 2048 x 8 cycles less one step, and must fall
    // within 2048 x 8 cycles plus FLUSH_RATE_MARGIN. The polling reads add at
    // most one read round trip to the time seen.
    $display("[%0t] phase flush rate", $time);
    cfg_write(REG_SCRUB_CTRL, 32'h0000_1000);
    cfg_write(REG_WAY_DISABLE, 32'h0000_0040);
    flush_start = cycle;
    data = 32'h2;
    while (data[1] && errors == 0 && cycle - flush_start <= longint'(SETS * 8 + FLUSH_RATE_MARGIN))
      cfg_read(REG_STATUS, data);
    flush_cycles = int'(cycle - flush_start);
    $display("[%0t] one-way flush seen to end %0d cycles after the way-disable write", $time, flush_cycles);
    if (data[1])
      bench_error($sformatf("one-way flush still running %0d cycles after the way-disable write, bound %0d", flush_cycles,
                            SETS * 8 + FLUSH_RATE_MARGIN));
    else if (flush_cycles < SETS * 8 - 8)
      bench_error($sformatf("one-way flush ended %0d cycles after the way-disable write, faster than one set every eight cycles",
                            flush_cycles));
    u_ref.flush_settled();
    cfg_write(REG_WAY_DISABLE, 32'h0);
    u_ref.flush_settled();

    // Fill every way of one set that the traffic never touches, so that the
    // flush must victimize lines there
    for (int n = 0; n < 8; n++) full_set.push_back(make_line(1002, 64'h1300 + n));
    foreach (full_set[n]) void'(request(n / 2, n % 2, OP_RD_S, full_set[n]));
    wait_all_requests();
    make_pool(800, 8, 6, 3);
    issue_percent = 25;
    rd_u_percent = 25;
    reserved_percent = 1;
    max_outstanding = 12;
    rsnp_percent = 3;
    cfg_percent = 0;
    set_all_acks(0, 16);
    set_stalls(5, 10);
    cfg_write(REG_SCRUB_CTRL, 32'h0000_1000);
    $display("[%0t] phase traffic", $time);
    traffic_on = 1;
    cycles(1000);

    // Disable cluster 0 way 1 and global way 2 under traffic
    $display("[%0t] phase disable", $time);
    flush_start = cycle;
    cfg_write(REG_WAY_DISABLE, 32'h0000_0402);
    expect_register(REG_STATUS, 32'h0000_0002, 32'h0000_0002, "STATUS after ways were disabled");
    issue_percent = 10;

    // One operation in eight slots takes 16 cycles a set for each of the two ways
    wait_flush_end(flush_start, SETS * 16 * 2 * 11 / 10);
    traffic_on = 1;
    cycles(500);
    quiesce("flush over");

    // Check that the flush emptied both disabled ways of the full set
    kept = 0;
    foreach (full_set[n])
      if (u_ref.holders(full_set[n]) != 0) kept++;
    $display("[%0t] full set: %0d of 8 lines still held, %0d in cluster 0", $time, kept,
             u_ref.lines_held_in_set(0, 1002));
    if (kept > 7 || u_ref.lines_held_in_set(0, 1002) != 1)
      bench_error("the flush left a line of the full set in a disabled way");

    // Two lines of one set in cluster 0 need a victim now
    p = make_line(1000, 64'h1100);
    q = make_line(1000, 64'h1101);
    access(0, 0, OP_RD_S, p);
    access(0, 1, OP_RD_S, q);
    quiesce("one way in cluster 0");
    if (u_ref.lines_held_in_set(0, 1000) != 1)
      bench_error("cluster 0 holds two lines of one set with one way enabled");

    // Enable the ways again
    $display("[%0t] phase enable", $time);
    cfg_write(REG_WAY_DISABLE, 32'h0);
    u_ref.flush_settled();
    p = make_line(1001, 64'h1200);
    q = make_line(1001, 64'h1201);
    access(0, 2, OP_RD_S, p);
    access(0, 3, OP_RD_S, q);
    quiesce("two ways in cluster 0");
    if (u_ref.lines_held_in_set(0, 1001) != 2)
      bench_error("a line was victimized although an enabled way of its set was free");
    traffic_on = 1;
    cycles(1000);
    quiesce("traffic after enable");

  endtask

  // Random traffic

  task automatic test_random();
    logic [31:0] data;
    longint cmp_base;
    longint rsnp_base;
    watchdog_ns = 30000 * clk_period;
    start_up();
    cfg_write(REG_SCRUB_CTRL, 32'h0000_1001);
    cfg_write(REG_CNT_REQ, 32'h0);
    cfg_write(REG_CNT_RSNP, 32'h0);
    quiesce("start");
    cmp_base = u_ref.cmp_total;
    rsnp_base = u_link.rsnp_responses;
    make_pool(random_below(1800), 5, 9, 1 + random_below(4));
    for (int i = 0; i < 20; i++) pool.push_back(make_line(random_below(SETS), 64'h9_0000 + longint'(i)));
    issue_percent = 20 + random_below(30);
    rd_u_percent = 20 + random_below(40);
    reserved_percent = 3;
    max_outstanding = 8 + random_below(24);
    rsnp_percent = 3 + random_below(6);
    cfg_percent = 4;
    set_all_acks(0, 10 + random_below(60));
    set_stalls(random_below(25), random_below(25));
    u_link.gap_percent = random_below(30);
    u_link.tx_depth = 2 + random_below(7);
    u_link.process_max = random_below(10);
    $display("[%0t] phase random: issue %0d%%, RD_U %0d%%, snoops %0d%%", $time, issue_percent, rd_u_percent,
             rsnp_percent);
    traffic_on = 1;
    for (int i = 0; i < 10; i++) begin
      cycles(1000);
      $display("[%0t] random: %0d requests taken, %0d INVs, %0d remote snoops answered", $time,
               u_ref.accepted_total, u_ref.inv_total, u_link.rsnp_responses - rsnp_base);
    end
    quiesce("random");
    cfg_read(REG_CNT_REQ, data);
    if (data != 32'(u_ref.cmp_total - cmp_base))
      bench_error($sformatf("CNT_REQ reads %0d, %0d requests were completed", data, u_ref.cmp_total - cmp_base));
    cfg_read(REG_CNT_RSNP, data);
    if (data != 32'(u_link.rsnp_responses - rsnp_base))
      bench_error($sformatf("CNT_RSNP reads %0d, %0d remote snoops were answered", data, u_link.rsnp_responses - rsnp_base));
    expect_register(REG_STATUS, 32'h0000_1F02, 32'h0, "STATUS at rest");
  endtask

  // Message races

  function automatic int invs_waiting_for(logic [39:0] line);
    int count = 0;
    foreach (u_ref.inv_line[key])
      if (u_ref.inv_line[key] == line) count++;
    return count;
  endfunction

  // Cluster 0 takes line v unique from cluster 1, whose acknowledge is held
  // until the misses in v's set, which need victims, have completed. The
  // waiting entry must keep v's global way from the misses of other clusters
  // (global_half) and v's cluster way from the misses of cluster 0. The
  // reference model fails any INV of v to core 0.0 before its CMP.
  task automatic waiting_read_unique(string label, int set, longint tag, bit global_half);
    logic [39:0] v = make_line(set, tag);
    longint invs;
    int txn;
    int cores [3] = '{1, 3, 2};
    bit hit;
    $display("[%0t] %s", $time, label);
    access(1, 0, OP_RD_S, v);
    if (!global_half) access(0, 2, OP_RD_S, make_line(set, tag + 1));
    set_acks(1, ACK_HELD, ACK_HELD);
    invs = u_ref.inv_total;
    txn = request(0, 0, OP_RD_U, v);
    wait_invs(invs + 1);

    // Send misses that each need a victim in v's set
    if (global_half)
      for (int i = 0; i < 4; i++) access(2 + i % 2, i / 2, OP_RD_S, make_line(set, tag + 2 + i));
    else
      foreach (cores[i]) access(0, cores[i], OP_RD_S, make_line(set, tag + 2 + i));
    if (u_ref.request_done(0, txn))
      bench_error($sformatf("%s: RD_U of v completed before the misses, so they never met its entry", label));

    // Check that v ends unique in core 0.0 with its filter entries
    set_acks(1, 0, 6);
    release_acks(1, -1);
    wait_request(0, txn);
    if (u_ref.copy_state(v, 0, 0) != 2) bench_error($sformatf("%s: core 0.0 does not hold v unique", label));
    rsnp(v, hit);
    if (!hit) bench_error($sformatf("%s: RSNP missed v held unique by core 0.0", label));
    set_all_acks(0, 6);
    quiesce(label);
  endtask

  task automatic test_protocol();
    logic [39:0] line;
    logic [39:0] a;
    int txn [16];
    bit hit;
    int id;
    longint invs;
    logic [39:0] fillers [$];
    watchdog_ns = 30000 * clk_period;
    start_up();
    cfg_write(REG_SCRUB_CTRL, 32'h0000_0400);

    // Shrink the filters to the model's size: one way in every cluster, two global ways
    cfg_write(REG_WAY_DISABLE, 32'h0000_FCAA);
    set_all_acks(0, 6);

    // Two live cluster victims of line a. A remote snoop and an RD_U of a
    // from a third cluster arrive while both wait, and must both finish.
    // Clusters 0 and 1 hold their acknowledges until the snoop and the RD_U
    // have been tried against the victims, so that the case never depends
    // on how fast the stimulus runs.
    $display("[%0t] case_victim_line_in_two_clusters", $time);
    a = make_line(1400, 64'h6100);
    access(1, 0, OP_RD_S, a);
    access(0, 0, OP_RD_S, a);
    set_acks(0, ACK_HELD, ACK_HELD);
    set_acks(1, ACK_HELD, ACK_HELD);
    txn[0] = request(0, 1, OP_RD_S, make_line(1400, 64'h6101));
    cycles(4);
    txn[1] = request(1, 1, OP_RD_S, make_line(1400, 64'h6102));
    wait_request(0, txn[0]);
    wait_request(1, txn[1]);
    if (invs_waiting_for(a) != 2)
      bench_error($sformatf("case_victim_line_in_two_clusters: %0d INVs of line a wait, expected 2", invs_waiting_for(a)));
    id = rsnp_issue(a);
    txn[2] = request(2, 0, OP_RD_U, a);

    // Let both reach the slice and wait, then check that neither finished
    wait_taken(2);
    while (u_link.waiting_id(id) && errors == 0) @(negedge fclk);
    cycles(LINE_MATCH_WAIT);
    if (u_ref.request_done(2, txn[2]))
      bench_error("case_victim_line_in_two_clusters: RD_U of line a completed while both INVs of a waited");
    if (u_link.response_done.exists(id) && u_link.response_done[id])
      bench_error("case_victim_line_in_two_clusters: RSNP_RSP of line a left while both INVs of a waited");
    set_all_acks(0, 6);
    release_acks(0, -1);
    release_acks(1, -1);
    wait_response(id);
    wait_request(2, txn[2]);
    if (u_ref.copy_state(a, 2, 0) == 2) begin
      rsnp(a, hit);
      if (!hit) bench_error("case_victim_line_in_two_clusters: RSNP missed line a held unique by core 2.0");
    end
    quiesce("case_victim_line_in_two_clusters");
    expect_register(REG_STATUS, 32'h0000_1F00, 32'h0, "case_victim_line_in_two_clusters: STATUS at rest");

    $display("[%0t] case_r2_completion_race", $time);
    access(0, 0, OP_RD_S, make_line(1401, 64'h6200));
    set_acks(0, 20, 20);
    victim_then_request("case_r2_completion_race", 0, 0, make_line(1401, 64'h6201), 0);
    set_all_acks(0, 6);

    $display("[%0t] case_r3_victim_of_waiting_line", $time);
    a = make_line(1402, 64'h6300);
    access(1, 0, OP_RD_S, a);
    set_acks(1, 60, 60);
    txn[0] = request(0, 0, OP_RD_U, a);
    cycles(2);
    txn[1] = request(0, 1, OP_RD_S, make_line(1402, 64'h6301));
    txn[2] = request(0, 1, OP_RD_S, make_line(1402, 64'h6302));
    for (int t = 0; t < 3; t++) wait_request(0, txn[t]);
    set_all_acks(0, 6);
    quiesce("case_r3_victim_of_waiting_line");

    $display("[%0t] case_r4_tracker_space", $time);
    for (int i = 0; i < 16; i++) access(0, 0, OP_RD_S, make_line(1410 + i, 64'h6400));
    access(1, 0, OP_RD_S, make_line(1425, 64'h6500));
    set_acks(0, 300, 300);
    set_acks(1, 300, 300);
    for (int i = 0; i < 15; i++) txn[i] = request(0, 1, OP_RD_S, make_line(1410 + i, 64'h6401));
    txn[15] = request(0, 2, OP_RD_U, make_line(1425, 64'h6500));
    for (int i = 0; i < 16; i++) wait_request(0, txn[i]);
    set_all_acks(0, 6);
    quiesce("case_r4_tracker_space");

    $display("[%0t] case_cluster_victim_global_way", $time);
    a = make_line(1430, 64'h6600);
    access(1, 0, OP_RD_S, a);
    access(0, 0, OP_RD_S, a);
    access(2, 0, OP_RD_S, make_line(1430, 64'h6601));
    set_acks(0, 60, 60);
    txn[0] = request(0, 1, OP_RD_S, make_line(1430, 64'h6602));
    cycles(6);
    txn[1] = request(3, 0, OP_RD_S, make_line(1430, 64'h6603));
    wait_request(0, txn[0]);
    wait_request(3, txn[1]);
    set_all_acks(0, 6);
    quiesce("case_cluster_victim_global_way");

    $display("[%0t] case_cmp_then_inv_order", $time);
    a = make_line(1431, 64'h6700);
    cluster[1].u_model.stall_percent = 100;
    txn[0] = request(1, 0, OP_RD_S, a);
    cycles(20);
    txn[1] = request(0, 0, OP_RD_U, a);
    cycles(20);
    cluster[1].u_model.stall_percent = 0;
    wait_request(1, txn[0]);
    wait_request(0, txn[1]);
    quiesce("case_cmp_then_inv_order");
    if (u_ref.copy_state(a, 1, 0) != 0) bench_error("case_cmp_then_inv_order: cluster 1 kept its copy");

    $display("[%0t] case_rsnp_waits_for_acks", $time);
    a = make_line(1432, 64'h6800);
    access(2, 1, OP_RD_S, a);
    set_acks(2, 50, 50);
    id = rsnp_issue(a);
    wait_response(id);
    if (!u_link.response_hit[id]) bench_error("case_rsnp_waits_for_acks: RSNP_RSP has hit clear");
    if (u_ref.invs_unacked() != 0) bench_error("case_rsnp_waits_for_acks: RSNP_RSP left before the acknowledge");
    set_all_acks(0, 6);
    quiesce("case_rsnp_waits_for_acks");

    // All but two tracker entries wait for acknowledges of RD_U, so the RD_U
    // of line a takes the last entry. The others are freed without a pipeline
    // pass, and RD_S of line a must then still wait for its CMP. Cluster 3
    // holds every acknowledge until STATUS has answered, and cluster 1 holds
    // the acknowledge of line a until the RD_S of a has been taken and has
    // waited, so that neither check depends on how fast the stimulus runs.
    $display("[%0t] case_line_match_last_entry", $time);
    a = make_line(1470, 64'h6A00);
    access(1, 0, OP_RD_S, a);
    for (int i = 0; i < TRACKER_ENTRIES - 2; i++) fillers.push_back(make_line(1440 + i, 64'h6900));
    foreach (fillers[i]) void'(request(3, 0, OP_RD_S, fillers[i]));
    quiesce("fillers placed");
    set_acks(3, ACK_HELD, ACK_HELD);
    set_acks(1, ACK_HELD, ACK_HELD);
    invs = u_ref.inv_total;
    foreach (fillers[i]) void'(request(2, 0, OP_RD_U, fillers[i]));
    wait_invs(invs + TRACKER_ENTRIES - 2);
    txn[0] = request(0, 0, OP_RD_U, a);
    wait_invs(invs + TRACKER_ENTRIES - 1);
    expect_register(REG_STATUS, 32'h0000_1F00, 32'(TRACKER_ENTRIES - 1) << 8, "STATUS with every RD_U waiting");
    set_acks(3, 0, 6);
    release_acks(3, -1);
    txn[1] = request(3, 1, OP_RD_S, a);
    wait_taken(3);
    cycles(LINE_MATCH_WAIT);
    if (u_ref.request_done(3, txn[1]))
      bench_error("case_line_match_last_entry: RD_S completed while the RD_U of the same line waited for its acknowledge");
    set_acks(1, 0, 6);
    release_acks(1, -1);
    wait_request(3, txn[1]);
    if (!u_ref.request_done(0, txn[0]))
      bench_error("case_line_match_last_entry: RD_S completed before the RD_U of the same line");
    if (u_ref.copy_state(a, 0, 0) != 0 || u_ref.copy_state(a, 3, 1) != 1)
      bench_error("case_line_match_last_entry: line not held shared by core 3.1 alone");
    set_all_acks(0, 6);
    quiesce("case_line_match_last_entry");

    waiting_read_unique("case_waiting_entry_global_way", 1480, 64'h6B00, 1);

    // Give the ways back
    cfg_write(REG_WAY_DISABLE, 32'h0);
    u_ref.flush_settled();

    // Cluster 0 needs both ways, so that a miss can choose between v and another line
    waiting_read_unique("case_waiting_entry_cluster_way", 1570, 64'h6C00, 0);

    // EVICT in flight meets RD_U of another core
    $display("[%0t] phase EVICT against RD_U", $time);
    for (int i = 0; i < 4; i++) begin
      line = make_line(1500 + i, 64'h5100);
      access(0, 0, OP_RD_S, line);
      access(2, 1, OP_RD_S, line);
      txn[0] = request(0, 0, OP_EVICT, line);
      cycles(i);
      txn[1] = request(1, 2, OP_RD_U, line);
      wait_request(0, txn[0]);
      wait_request(1, txn[1]);
      quiesce("EVICT against RD_U");
    end

    // EVICT in flight meets a remote snoop
    $display("[%0t] phase EVICT against RSNP", $time);
    for (int i = 0; i < 4; i++) begin
      line = make_line(1510 + i, 64'h5200);
      access(3, 0, OP_RD_U, line);
      txn[0] = request(3, 0, OP_EVICT, line);
      id = rsnp_issue(line);
      wait_request(3, txn[0]);
      wait_response(id);
      quiesce("EVICT against RSNP");
    end

    // Two upgrades at once
    $display("[%0t] phase two upgrades", $time);
    for (int i = 0; i < 4; i++) begin
      line = make_line(1520 + i, 64'h5300);
      access(0, 1, OP_RD_S, line);
      access(i == 0 ? 0 : i, 2, OP_RD_S, line);
      txn[0] = request(0, 1, OP_RD_U, line);
      txn[1] = request(i == 0 ? 0 : i, 2, OP_RD_U, line);
      wait_request(0, txn[0]);
      wait_request(i == 0 ? 0 : i, txn[1]);
      quiesce("two upgrades");
    end

    // RD_S meets a unique copy in the same and in another cluster
    $display("[%0t] phase RD_S against a unique copy", $time);
    for (int i = 0; i < 2; i++) begin
      line = make_line(1530 + i, 64'h5400);
      access(1, 0, OP_RD_U, line);
      access(i == 0 ? 1 : 2, 3, OP_RD_S, line);
      if (u_ref.copy_state(line, 1, 0) != 0) bench_error("unique holder kept its copy after another core read the line");
      quiesce("RD_S against unique");
    end

    // Reserved opcode and EVICT of a line not held change nothing
    $display("[%0t] phase reserved opcode", $time);
    line = make_line(1540, 64'h5500);
    access(2, 0, OP_RD_S, line);
    access(2, 0, OP_RESERVED, line);
    access(2, 1, OP_EVICT, line);
    access(3, 3, OP_RD_U, line);
    rsnp(line, hit);
    if (!hit) bench_error("RSNP missed a line held unique after a reserved opcode and an EVICT of nothing");
    quiesce("reserved opcode");

    // Remote snoop against RD_S of the same line
    $display("[%0t] phase RSNP against RD_S", $time);
    for (int i = 0; i < 4; i++) begin
      line = make_line(1550 + i, 64'h5600);
      access(0, 0, OP_RD_S, line);
      id = rsnp_issue(line);
      fcycles(i);
      txn[0] = request(1, 1, OP_RD_S, line);
      wait_request(1, txn[0]);
      wait_response(id);
      quiesce("RSNP against RD_S");
    end

    // Every core asks for one line unique at once
    $display("[%0t] phase sixteen RD_U", $time);
    line = make_line(1560, 64'h5700);
    for (int i = 0; i < 16; i++) txn[i] = request(i / 4, i % 4, OP_RD_U, line);
    id = rsnp_issue(line);
    for (int i = 0; i < 16; i++) wait_request(i / 4, txn[i]);
    wait_response(id);
    quiesce("sixteen RD_U");
  endtask

  // Port traces: with the core clock gate open or as designed, and from
  // several random starts of a netlist. This part writes files, and the
  // first build reaches inside the design, so they are built only for those
  // comparisons and never for the runs that judge RTL and netlists.
`ifdef SF_GATE_COMPARE
`define SF_PORT_TRACE
`endif
`ifdef SF_PORT_TRACE

  int trace_file;
  longint fcycle;

  initial begin
    string trace_path;
    trace_file = 0;
    fcycle = 0;
`ifdef SF_GATE_COMPARE
    if ($test$plusargs("gate_open")) begin
      $display("core clock gate forced open");
      force dut.active = 1'b1;
    end
`endif
    if ($value$plusargs("trace=%s", trace_path)) begin
      trace_file = $fopen(trace_path, "w");
      if (trace_file == 0) bench_error($sformatf("cannot write the trace %s", trace_path));
    end
  end

  always @(posedge fclk) fcycle <= fcycle + 1;

  // Sample mid-cycle, after every register output has settled
  always @(negedge clk)
    if (trace_file != 0)
      $fwrite(trace_file, "clk %0d ready %b snp %b %h %h %h %h link %b %b %b %h scan %h rst %b\n", cycle, req_ready,
              snp_valid, snp_data[0], snp_data[1], snp_data[2], snp_data[3], fl_link_up, fl_rx_credit, fl_tx_valid,
              fl_tx_data, scan_out, rst_n);

  always @(negedge fclk)
    if (trace_file != 0)
      $fwrite(trace_file, "fclk %0d link %b %b %b %h rst %b\n", fcycle, fl_link_up, fl_rx_credit, fl_tx_valid, fl_tx_data,
              frst_n);

  final
    if (trace_file != 0) $fclose(trace_file);
`endif

  initial begin
    rst_n = 0;
    frst_n = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    $timeformat(-9, 1, " ns", 0);
    #2;
    $display("[%0t] test %s seed %0d clk %0.3f ns fclk %0.3f ns offset %0.3f ns", $time, test, seed, clk_period,
             fclk_period, fclk_offset);
    case (test)
      "workload": test_workload();
      "latency": test_latency();
      "idle": test_idle();
      "reset_clk": test_reset_clk();
      "reset_fclk": test_reset_fclk();
      "victims": test_victims();
      "errors": test_errors();
      "way_disable": test_way_disable();
      "random": test_random();
      "protocol": test_protocol();
      default: bench_error($sformatf("unknown test %s", test));
    endcase
`ifdef SF_FLUSH_CHECK
    dut.u_flush_check.report();
`endif
    if (errors == 0) begin
      $display("[%0t] test %s done: %0d requests taken, %0d CMPs, %0d INVs, %0d acks, %0d flits each way",
               $time, test, u_ref.accepted_total, u_ref.cmp_total, u_ref.inv_total, u_ref.ack_total, u_link.flits_sent);
      $display("BENCH PASS");
    end else begin
      repeat (2) @(negedge clk);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  end

endmodule

`ifdef SF_GATE_COMPARE

// Leaf clock gate check

// Bound into every clock gate. A gate whose clock input follows the core clock
// at every sample is taken to hang under the block-level gate, so free-clock
// and fclk gates drop out of the check at the first sample where they differ.
// Reset cycles are left out, because the block-level gate opens a cycle after
// the reset does.
module sf_gate_check (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  bit   follows_core;
  logic enable_before;
  logic test_before;
  logic core_before;
  logic reset_before;
  bit   keep_going;

  // Report and go on with +gate_check_report, so that a trace runs to its end
  initial begin
    follows_core = 1'b1;
    keep_going = $test$plusargs("gate_check_report");
  end

  // Sample the enables as the free clock rises, then judge a fifth of a
  // period later, when the core clock has either risen or stayed low
  always @(posedge sf_tb.clk) begin
    enable_before = enable;
    test_before = test_enable;
    core_before = sf_tb.dut.active;
    reset_before = sf_tb.dut.rst;
    #0.2;
    if (clk !== sf_tb.dut.core_clk) follows_core = 1'b0;
    if (follows_core && core_before === 1'b0 && test_before === 1'b0 && reset_before === 1'b0 && enable_before === 1'b1) begin
      if (keep_going)
        $display("[%0t] sf_gate_check: %m enabled while the core clock gate is closed", $time);
      else
        $error("sf_gate_check: %m enabled while the core clock gate is closed");
    end
  end

endmodule

bind sf_clock_gate sf_gate_check u_gate_check (
  .clk        (clk),
  .enable     (enable),
  .test_enable(test_enable)
);

`endif

`ifdef SF_FLUSH_CHECK

// Flush rate check

// Bound into the slice. Every operation of the walker, scrub steps included,
// sets the cycle at which the next one is due, and each flush operation is
// judged against it. A WAY_DISABLE write that starts a flush at an idle
// walker sets the first operation due in the first slot from its cycle 3. A
// due slot counts as excused when a completion took it, or the walker lacked
// space or waited for a freed tracker entry.
module sf_flush_check
  import sf_tb_pkg::*;
(
  input logic        clk,
  input logic        rst,
  input logic        slot,
  input logic        walker_issue,
  input logic        walker_flush,
  input logic [10:0] walker_set,
  input logic [15:0] walker_ways,
  input logic [15:0] issue_way,
  input logic        walker_killed,
  input logic        walker_finished,
  input logic        walker_retried,
  input logic        step_done,
  input logic        finished_flush,
  input logic [15:0] finished_way,
  input logic        flush_pending,
  input logic        completion_issue,
  input logic        walker_held,
  input logic        walker_waiting,
  input logic        disable_write,
  input logic        disable_new,
  input logic        walker_idle
);

  longint cycle;
  longint last_issue;
  longint due;
  bit     in_flight;
  bit     armed;
  int     gap;

  // First operation of a flush, due from a WAY_DISABLE write
  bit     first_due;
  longint write_cycle;

  // Step being followed
  bit          step_open;
  bit          step_before;
  logic [10:0] step_set;
  logic [10:0] last_step_set;
  logic [15:0] step_ways;
  logic [15:0] step_taken;
  logic [15:0] expected_way;

  // Run totals
  longint starts;
  longint steps;
  longint kills;
  longint retries;
  longint on_time;
  longint delayed;
  longint excused;
  longint misses;
  int     least_gap;
  longint firsts;
  longint firsts_on_time;
  longint firsts_delayed;

  // Report and go on with +flush_check_report, so that a run gives its
  // whole count
  bit keep_going;

  function automatic void complain(string message);
    misses++;
    if (keep_going)
      $display("flush check: %s", message);
    else
      bench_error(message);
  endfunction

  function automatic void clear();
    last_issue = -1;
    due = -1;
    in_flight = 0;
    armed = 0;
    first_due = 0;
    step_open = 0;
    step_before = 0;
  endfunction

  initial begin
    keep_going = $test$plusargs("flush_check_report");
    cycle = 0;
    starts = 0;
    steps = 0;
    kills = 0;
    retries = 0;
    on_time = 0;
    delayed = 0;
    excused = 0;
    misses = 0;
    least_gap = 1 << 30;
    firsts = 0;
    firsts_on_time = 0;
    firsts_delayed = 0;
    clear();
  end

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      clear();
    end
    else begin
      // Drop the progress bound while no flush work is left
      if (!flush_pending) armed = 0;

      // Judge a due slot that the walker did not take
      if (armed && !in_flight && cycle >= due && slot && !walker_issue) begin
        if (completion_issue || walker_held || walker_waiting) begin
          excused++;
        end
        else if (first_due) begin
          complain($sformatf("first flush operation of the WAY_DISABLE write of free-clock cycle %0d due at cycle %0d not started at cycle %0d, with nothing else waiting",
                             write_cycle, due, cycle));
          armed = 0;
        end
        else begin
          complain($sformatf("flush operation due at free-clock cycle %0d not started at cycle %0d, with nothing else waiting",
                             due, cycle));
          armed = 0;
        end
      end

      // Judge a flush operation against the walker's operation before
      if (walker_issue && walker_flush) begin
        starts++;
        if (in_flight) begin
          complain($sformatf("flush operation of set %0d started at free-clock cycle %0d while the walker's operation of cycle %0d was in flight",
                             walker_set, cycle, last_issue));
        end
        else if (first_due) begin
          if (cycle < due)
            complain($sformatf("first flush operation started %0d cycles after its WAY_DISABLE write, least %0d",
                               int'(cycle - write_cycle), int'(due - write_cycle)));
          else if (armed && cycle == due)
            firsts_on_time++;
          else if (armed)
            firsts_delayed++;
        end
        else if (last_issue >= 0) begin
          gap = int'(cycle - last_issue);
          if (gap < least_gap) least_gap = gap;
          if (cycle < due)
            complain($sformatf("flush operation of set %0d started %0d cycles after the walker's operation before, least %0d",
                               walker_set, gap, int'(due - last_issue)));
          else if (armed && cycle == due)
            on_time++;
          else if (armed)
            delayed++;
        end

        // Open a step, or follow the open one
        if (!step_open) begin
          if (step_before && walker_set != last_step_set + 11'd1 && walker_set != 11'd0)
            complain($sformatf("flush step of set %0d followed the step of set %0d", walker_set, last_step_set));
          step_open = 1;
          step_set = walker_set;
          step_ways = walker_ways;
          step_taken = '0;
          steps++;
        end
        else if (walker_set != step_set || walker_ways != step_ways) begin
          complain($sformatf("flush operation of set %0d ways %h inside the step of set %0d ways %h", walker_set, walker_ways,
                             step_set, step_ways));
        end

        // Take the step's ways one at a time, lowest first
        expected_way = (step_ways & ~step_taken) & (~(step_ways & ~step_taken) + 16'd1);
        if (issue_way != expected_way)
          complain($sformatf("flush operation of set %0d took ways %h, expected way %h of the step's ways %h", walker_set,
                             issue_way, expected_way, step_ways));
      end

      // Follow the walker's operation from its issue
      if (walker_issue) begin
        last_issue = cycle;
        in_flight = 1;
        armed = 0;
        first_due = 0;
      end

      // Set the next due cycle by how the operation ended
      if (walker_killed) begin
        kills++;
        in_flight = 0;
        due = last_issue + FLUSH_AFTER_KILL;
        armed = flush_pending;
      end
      if (walker_finished) begin
        in_flight = 0;
        if (walker_retried) retries++;
        due = last_issue + ((step_done && !walker_retried) ? FLUSH_BETWEEN_STEPS : FLUSH_WITHIN_STEP);
        armed = flush_pending;
      end

      // Close the step once its last way has taken effect
      if (walker_finished && !walker_retried && finished_flush) begin
        if ((step_taken & finished_way) != '0)
          complain($sformatf("flush way %h of set %0d took effect twice", finished_way, step_set));
        step_taken = step_taken | finished_way;
        if (step_done) begin
          if (step_taken != step_ways)
            complain($sformatf("flush step of set %0d ended with ways %h of %h", step_set, step_taken, step_ways));
          step_open = 0;
          step_before = 1;
          last_step_set = step_set;
        end
      end

      // Set the first operation due after a write that starts a flush at an
      // idle walker. The slot alternates, so its value now gives the phase.
      if (disable_write && disable_new && walker_idle && !in_flight) begin
        firsts++;
        write_cycle = cycle;
        due = cycle + (slot ? 4 : 3);
        armed = 1;
        first_due = 1;
      end
    end
  end

  // Fail a run that gave the check nothing to judge
  function automatic void report();
    $display("flush check: %0d flush operations in %0d steps, %0d sent back in P2, %0d tried again, least gap %0d cycles",
             starts, steps, kills, retries, starts > 1 ? least_gap : 0);
    $display("flush check: %0d issued when due, %0d later after %0d excused slots, %0d misses", on_time, delayed, excused,
             misses);
    $display("flush check: %0d first operations after a WAY_DISABLE write, %0d issued when due, %0d later", firsts,
             firsts_on_time, firsts_delayed);
    if (starts == 0 || on_time == 0)
      bench_error("flush check: no flush operation was judged against its due cycle");
  endfunction

endmodule

bind sf_slice sf_flush_check u_flush_check (
  .clk             (clk),
  .rst             (u_ingress.rst),
  .slot            (u_ingress.slot),
  .walker_issue    (u_ingress.grant[sf_pkg::SOURCE_WALKER]),
  .walker_flush    (u_ingress.walker_flush),
  .walker_set      (u_ingress.walker_set),
  .walker_ways     (u_ingress.walker_targets),
  .issue_way       (u_ingress.flush_way),
  .walker_killed   (u_ingress.killed[sf_pkg::SOURCE_WALKER]),
  .walker_finished (u_ingress.finished[sf_pkg::SOURCE_WALKER]),
  .walker_retried  (u_ingress.retried[sf_pkg::SOURCE_WALKER]),
  .step_done       (u_ingress.walker_done),
  .finished_flush  (u_ingress.stage_operation[6].kind == sf_pkg::OP_FLUSH),
  .finished_way    (u_ingress.stage_operation[6].flush_way),
  .flush_pending   (u_scrub.flush_ways != '0 || u_scrub.newly_disabled != '0),
  .completion_issue(u_ingress.grant[sf_pkg::SOURCE_COMPLETE]),
  .walker_held     (u_ingress.walker_valid && !u_ingress.ready[sf_pkg::SOURCE_WALKER]),
  .walker_waiting  (u_ingress.waiting[sf_pkg::SOURCE_WALKER]),
  .disable_write   (u_config.write_way_disable),
  .disable_new     ((u_config.access_data[15:0] & ~u_config.way_disable) != '0),
  .walker_idle     (!u_scrub.request_valid && u_scrub.flush_ways == '0 && !u_scrub.scrub_pending)
);

`endif
