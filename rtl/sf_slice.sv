// Snoop filter slice

module sf_slice
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fclk,
  input  logic         frst_n,
  input  logic         cl0_req_valid,
  output logic         cl0_req_ready,
  input  logic [63:0]  cl0_req_data,
  output logic         cl0_snp_valid,
  input  logic         cl0_snp_ready,
  output logic [63:0]  cl0_snp_data,
  input  logic         cl0_ack_valid,
  input  logic [15:0]  cl0_ack_data,
  input  logic         cl1_req_valid,
  output logic         cl1_req_ready,
  input  logic [63:0]  cl1_req_data,
  output logic         cl1_snp_valid,
  input  logic         cl1_snp_ready,
  output logic [63:0]  cl1_snp_data,
  input  logic         cl1_ack_valid,
  input  logic [15:0]  cl1_ack_data,
  input  logic         cl2_req_valid,
  output logic         cl2_req_ready,
  input  logic [63:0]  cl2_req_data,
  output logic         cl2_snp_valid,
  input  logic         cl2_snp_ready,
  output logic [63:0]  cl2_snp_data,
  input  logic         cl2_ack_valid,
  input  logic [15:0]  cl2_ack_data,
  input  logic         cl3_req_valid,
  output logic         cl3_req_ready,
  input  logic [63:0]  cl3_req_data,
  output logic         cl3_snp_valid,
  input  logic         cl3_snp_ready,
  output logic [63:0]  cl3_snp_data,
  input  logic         cl3_ack_valid,
  input  logic [15:0]  cl3_ack_data,
  input  logic         fl_rx_valid,
  input  logic [127:0] fl_rx_data,
  output logic         fl_rx_credit,
  output logic         fl_tx_valid,
  output logic [127:0] fl_tx_data,
  input  logic         fl_tx_credit,
  output logic         fl_link_up,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int SNOOP_DEPTH = 8;
  localparam int INDEX_WIDTH = $clog2(TRACKER_ENTRIES);
  localparam int COUNT_WIDTH = $clog2(TRACKER_ENTRIES + 1);
  localparam int USED_WIDTH = $clog2(SNOOP_DEPTH) + 1;

  // Synchronize resets. Test mode takes the pins directly.
  logic rst_n_synced;
  logic frst_n_synced;
  logic rst;
  logic frst;

  sf_sync u_rst_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (rst_n_synced)
  );

  sf_sync u_frst_sync (
    .clk(fclk),
    .d  (frst_n),
    .q  (frst_n_synced)
  );

  assign rst = test_mode ? !rst_n : !rst_n_synced;
  assign frst = test_mode ? !frst_n : !frst_n_synced;

  // Chains are stitched in layout
  assign scan_out = '0;

  // Gather the cluster pins
  logic [3:0]       req_valid;
  logic [3:0]       req_ready;
  logic [3:0][63:0] req_data;
  logic [3:0]       snp_valid;
  logic [3:0]       snp_ready;
  logic [3:0][63:0] snp_data;
  logic [3:0]       ack_valid;
  logic [3:0][15:0] ack_data;

  assign req_valid = {cl3_req_valid, cl2_req_valid, cl1_req_valid, cl0_req_valid};
  assign req_data = {cl3_req_data, cl2_req_data, cl1_req_data, cl0_req_data};
  assign snp_ready = {cl3_snp_ready, cl2_snp_ready, cl1_snp_ready, cl0_snp_ready};
  assign ack_valid = {cl3_ack_valid, cl2_ack_valid, cl1_ack_valid, cl0_ack_valid};
  assign ack_data = {cl3_ack_data, cl2_ack_data, cl1_ack_data, cl0_ack_data};

  assign cl0_req_ready = req_ready[0];
  assign cl1_req_ready = req_ready[1];
  assign cl2_req_ready = req_ready[2];
  assign cl3_req_ready = req_ready[3];
  assign cl0_snp_valid = snp_valid[0];
  assign cl1_snp_valid = snp_valid[1];
  assign cl2_snp_valid = snp_valid[2];
  assign cl3_snp_valid = snp_valid[3];
  assign cl0_snp_data = snp_data[0];
  assign cl1_snp_data = snp_data[1];
  assign cl2_snp_data = snp_data[2];
  assign cl3_snp_data = snp_data[3];

  // Declare internal nets
  logic                            init_done;
  logic                            slot;
  logic [3:0]                      pending_valid;
  logic [3:0][63:0]                pending_data;
  logic [3:0]                      pending_pop;
  logic [3:0]                      pipe_push_first;
  logic [3:0][63:0]                pipe_push_first_data;
  logic [3:0]                      push_first;
  logic [3:0][63:0]                push_first_data;
  logic [3:0]                      push_second;
  logic [3:0][63:0]                push_second_data;
  logic [3:0][USED_WIDTH-1:0]      queue_used;
  logic [3:0]                      queue_ok;
  logic [3:0]                      ack_strobe;
  logic [3:0][7:0]                 ack_index;
  logic                            rx_valid;
  logic [127:0]                    rx_data;
  logic                            rx_pop;
  logic                            tx_push;
  logic [127:0]                    tx_data;
  logic [4:0]                      tx_used;
  logic                            access_valid;
  logic                            access_write;
  logic [7:0]                      access_address;
  logic [31:0]                     access_data;
  logic [7:0]                      access_id;
  logic                            access_ready;
  logic                            response_valid;
  logic [127:0]                    response_flit;
  logic                            report_valid;
  logic [127:0]                    report_flit;
  logic                            report_taken;
  logic                            flush_busy;
  logic [COUNT_WIDTH-1:0]          live_count;
  logic [COUNT_WIDTH-1:0]          free_count;
  logic [15:0]                     way_disable;
  logic                            scrub_enable;
  logic [23:0]                     scrub_interval;
  logic                            inject_armed;
  logic                            inject_double;
  logic [3:0]                      inject_way;
  logic [5:0]                      inject_bit;
  logic                            inject_done;
  logic                            pipe_count_request;
  logic                            action_count_request;
  logic                            count_hit;
  logic                            count_cluster_victim;
  logic                            count_global_victim;
  logic                            count_remote_snoop;
  logic                            count_corrected;
  logic                            count_uncorrectable;
  logic                            error_valid;
  logic                            error_uncorrectable;
  logic [3:0]                      error_way;
  logic [10:0]                     error_set;
  logic                            walker_valid;
  logic                            walker_flush;
  logic [10:0]                     walker_set;
  logic [15:0]                     walker_ways;
  logic                            walker_done;
  logic                            complete_valid;
  logic [INDEX_WIDTH-1:0]          complete_index;
  logic [39:0]                     complete_line;
  logic [1:0]                      complete_cluster;
  logic                            complete_taken;
  logic                            issue_valid;
  operation_t                      issue_operation;
  logic [15:0]                     held_ways;
  logic                            tracker_match;
  logic                            kill;
  logic [6:2]                      stage_valid;
  operation_t [6:2]                stage_operation;
  logic                            stage2_free_seen;
  logic                            stage6_free_seen;
  logic                            stage6_retry;
  logic [15:0]                     stage6_damaged;
  logic                            stage6_damaged_pick;
  logic [INDEX_WIDTH-1:0]          free_first;
  logic [INDEX_WIDTH-1:0]          free_second;
  logic [1:0]                      allocate;
  logic [1:0][INDEX_WIDTH-1:0]     allocate_index;
  track_entry_t [1:0]              allocate_entry;
  logic                            pipe_release;
  logic [INDEX_WIDTH-1:0]          pipe_release_index;
  logic                            action_release;
  logic [INDEX_WIDTH-1:0]          action_release_index;
  logic                            free_event;
  logic [TRACKER_ENTRIES-1:0]      complete_ready;
  logic [TRACKER_ENTRIES-1:0]      action_ready;
  logic [INDEX_WIDTH-1:0]          read_index;
  track_entry_t                    read_entry;
  logic                            cmp_push;
  logic [1:0]                      cmp_cluster;
  logic [63:0]                     cmp_word;
  logic [3:0]                      action_push;
  logic                            link_push;
  logic [127:0]                    link_flit;
  logic                            rx_waiting;
  logic                            walker_busy;

  // Gate the core clock at idle. The enable comes straight from a flip-flop,
  // because the gate's clock arrives well ahead of the registers' and leaves
  // no room for logic. Each term must be seen a cycle before the core
  // registers act on it, so the ports' valid pins go into the flip-flop.
  logic core_clk;
  logic active;
  logic work;
  logic work_last;

  assign work = req_valid != '0
             || ack_valid != '0
             || pending_valid != '0
             || snp_valid != '0
             || rx_valid
             || rx_waiting
             || response_valid
             || report_valid
             || !init_done
             || walker_busy
             || stage_valid != '0
             || live_count != '0
             || complete_valid
             || cmp_push
             || link_push;

  // Hold the gate open a cycle after the last work, and through reset
  always_ff @(posedge clk) begin
    work_last <= work;
    active <= rst || work || work_last;
  end

  sf_clock_gate u_active_gate (
    .clk        (clk),
    .enable     (active),
    .test_enable(scan_en),
    .gated_clk  (core_clk)
  );

  // Cluster ports
  for (genvar cluster = 0; cluster < 4; cluster++) begin : g_port
    sf_cluster_port #(
      .SNOOP_DEPTH(SNOOP_DEPTH)
    ) u_port (
      .clk             (core_clk),
      .free_clk        (clk),
      .test_enable     (scan_en),
      .rst             (rst),
      .accept_enable   (init_done),
      .req_valid       (req_valid[cluster]),
      .req_ready       (req_ready[cluster]),
      .req_data        (req_data[cluster]),
      .snp_valid       (snp_valid[cluster]),
      .snp_ready       (snp_ready[cluster]),
      .snp_data        (snp_data[cluster]),
      .ack_valid       (ack_valid[cluster]),
      .ack_data        (ack_data[cluster]),
      .pending_valid   (pending_valid[cluster]),
      .pending_data    (pending_data[cluster]),
      .pending_pop     (pending_pop[cluster]),
      .push_first      (push_first[cluster]),
      .push_first_data (push_first_data[cluster]),
      .push_second     (push_second[cluster]),
      .push_second_data(push_second_data[cluster]),
      .queue_used      (queue_used[cluster]),
      .ack_strobe      (ack_strobe[cluster]),
      .ack_index       (ack_index[cluster])
    );
  end

  // Keep the error flag of every tracker entry that ends in a CMP or an
  // RSNP_RSP, and add it to the word when the engine sends it
  logic [TRACKER_ENTRIES-1:0] entry_error;
  logic                       entry_error_clk;
  logic                       action_error;

  sf_clock_gate u_entry_error_gate (
    .clk        (core_clk),
    .enable     (allocate[1]),
    .test_enable(scan_en),
    .gated_clk  (entry_error_clk)
  );

  always_ff @(posedge entry_error_clk) begin
    entry_error[allocate_index[1]] <= count_uncorrectable;
  end

  // Select by comparing each index, so that no index past the last entry
  // reads an undefined bit
  always_comb begin
    action_error = 1'b0;
    for (int index = 0; index < TRACKER_ENTRIES; index++) begin
      if (action_release_index == INDEX_WIDTH'(index)) begin
        action_error = entry_error[index];
      end
    end
  end

  // Merge waiting completions into the snoop-out queues. They are pushed only
  // in issue cycles, when P6 is empty.
  always_comb begin
    for (int cluster = 0; cluster < 4; cluster++) begin
      push_first[cluster] = pipe_push_first[cluster] || action_push[cluster];
      push_first_data[cluster] = action_push[cluster] ? cmp_word | (64'(action_error) << SNOOP_ERROR_BIT) : pipe_push_first_data[cluster];
    end
  end

  assign action_push = {4{cmp_push}} & (4'b0001 << cmp_cluster);

  // Flit link
  sf_link u_link (
    .test_enable         (scan_en),
    .clk         (clk),
    .rst         (rst),
    .fclk        (fclk),
    .frst        (frst),
    .init_done   (init_done),
    .fl_rx_valid (fl_rx_valid),
    .fl_rx_data  (fl_rx_data),
    .fl_rx_credit(fl_rx_credit),
    .fl_tx_valid (fl_tx_valid),
    .fl_tx_data  (fl_tx_data),
    .fl_tx_credit(fl_tx_credit),
    .fl_link_up  (fl_link_up),
    .rx_valid    (rx_valid),
    .rx_data     (rx_data),
    .rx_pop      (rx_pop),
    .tx_push     (tx_push),
    .tx_data     (tx_data),
    .tx_used     (tx_used),
    .report_valid(report_valid),
    .report_data (report_flit),
    .report_taken(report_taken),
    .rx_waiting  (rx_waiting),
    .link_up     ()
  );

  // Configuration responses go first, and a snoop response waits a cycle
  assign tx_push = response_valid || link_push;
  assign tx_data = response_valid ? response_flit : link_flit | (128'(action_error) << FLIT_ERROR_BIT);

  // Configuration registers
  sf_config u_config (
    .test_enable         (scan_en),
    .clk                 (core_clk),
    .rst                 (rst),
    .access_valid        (access_valid),
    .access_write        (access_write),
    .access_address      (access_address),
    .access_data         (access_data),
    .access_id           (access_id),
    .access_ready        (access_ready),
    .response_valid      (response_valid),
    .response_flit       (response_flit),
    .report_valid        (report_valid),
    .report_flit         (report_flit),
    .report_taken        (report_taken),
    .init_done           (init_done),
    .flush_busy          (flush_busy),
    .tracker_live        (5'(live_count)),
    .way_disable         (way_disable),
    .scrub_enable        (scrub_enable),
    .scrub_interval      (scrub_interval),
    .inject_armed        (inject_armed),
    .inject_double       (inject_double),
    .inject_way          (inject_way),
    .inject_bit          (inject_bit),
    .inject_done         (inject_done),
    .count_request       (pipe_count_request || action_count_request),
    .count_hit           (count_hit),
    .count_cluster_victim(count_cluster_victim),
    .count_global_victim (count_global_victim),
    .count_remote_snoop  (count_remote_snoop),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .error_valid         (error_valid),
    .error_uncorrectable (error_uncorrectable),
    .error_way           (error_way),
    .error_set           (error_set)
  );

  // Scrub and flush walker
  sf_scrub u_scrub (
    .test_enable   (scan_en),
    .clk           (core_clk),
    .free_clk      (clk),
    .rst           (rst),
    .init_done     (init_done),
    .scrub_enable  (scrub_enable),
    .scrub_interval(scrub_interval),
    .way_disable   (way_disable),
    .request_valid (walker_valid),
    .request_flush (walker_flush),
    .request_set   (walker_set),
    .request_ways  (walker_ways),
    .request_done  (walker_done),
    .flush_busy    (flush_busy),
    .busy          (walker_busy)
  );

  // Arbiter and ingress
  sf_ingress #(
    .TRACKER_ENTRIES    (TRACKER_ENTRIES),
    .SNOOP_DEPTH        (SNOOP_DEPTH)
  ) u_ingress (
    .clk                (core_clk),
    .free_clk           (clk),
    .rst                (rst),
    .init_done          (init_done),
    .slot               (slot),
    .complete_valid     (complete_valid),
    .complete_index     (complete_index),
    .complete_line      (complete_line),
    .complete_cluster   (complete_cluster),
    .complete_taken     (complete_taken),
    .walker_valid       (walker_valid),
    .walker_flush       (walker_flush),
    .walker_set         (walker_set),
    .walker_ways        (walker_ways),
    .walker_done        (walker_done),
    .rx_valid           (rx_valid),
    .rx_data            (rx_data),
    .rx_pop             (rx_pop),
    .pending_valid      (pending_valid),
    .pending_data       (pending_data),
    .pending_pop        (pending_pop),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_data        (access_data),
    .access_id          (access_id),
    .access_ready       (access_ready),
    .response_valid     (response_valid),
    .queue_used         (queue_used),
    .action_push        (action_push),
    .queue_ok           (queue_ok),
    .link_pushed        (link_push && !response_valid),
    .tx_used            (tx_used),
    .free_count         (free_count),
    .free_event         (free_event),
    .way_disable        (way_disable),
    .issue_valid        (issue_valid),
    .issue_operation    (issue_operation),
    .tracker_match      (tracker_match),
    .kill               (kill),
    .stage_valid        (stage_valid),
    .stage_operation    (stage_operation),
    .stage2_free_seen   (stage2_free_seen),
    .stage6_free_seen   (stage6_free_seen),
    .stage6_retry       (stage6_retry),
    .stage6_damaged     (stage6_damaged),
    .stage6_damaged_pick(stage6_damaged_pick)
  );

  // Tracker
  sf_tracker #(
    .ENTRIES(TRACKER_ENTRIES)
  ) u_tracker (
    .clk                  (core_clk),
    .rst                  (rst),
    .test_enable          (scan_en),
    .compare_line         (stage_operation[2].line),
    .line_match           (tracker_match),
    .held_ways            (held_ways),
    .allocate             (allocate),
    .allocate_index       (allocate_index),
    .allocate_entry       (allocate_entry),
    .free_first           (free_first),
    .free_second          (free_second),
    .free_count           (free_count),
    .live_count           (live_count),
    .completing_set       (complete_taken),
    .completing_set_index (complete_index),
    .completing_clear     (stage_valid[2] && kill && stage_operation[2].kind == OP_COMPLETE),
    .completing_clear_index(INDEX_WIDTH'(stage_operation[2].id)),
    .pipe_release         (pipe_release),
    .pipe_release_index   (pipe_release_index),
    .action_release       (action_release),
    .action_release_index (action_release_index),
    .free_event           (free_event),
    .ack_strobe           (ack_strobe),
    .ack_index            (ack_index),
    .queue_ok             (queue_ok),
    .complete_ready       (complete_ready),
    .action_ready         (action_ready),
    .read_index           (read_index),
    .read_entry           (read_entry)
  );

  // Back-invalidation engine
  sf_backinv #(
    .ENTRIES(TRACKER_ENTRIES)
  ) u_backinv (
    .clk             (core_clk),
    .rst             (rst),
    .test_enable     (scan_en),
    .slot            (slot),
    .complete_ready  (complete_ready),
    .action_ready    (action_ready),
    .read_index      (read_index),
    .read_entry      (read_entry),
    .complete_valid  (complete_valid),
    .complete_index  (complete_index),
    .complete_line   (complete_line),
    .complete_cluster(complete_cluster),
    .complete_taken  (complete_taken),
    .response_busy   (response_valid),
    .cmp_push        (cmp_push),
    .cmp_cluster     (cmp_cluster),
    .cmp_word        (cmp_word),
    .link_push       (link_push),
    .link_flit       (link_flit),
    .release_valid   (action_release),
    .release_index   (action_release_index),
    .count_request   (action_count_request)
  );

  // Filter pipeline
  sf_filter_pipe #(
    .TRACKER_ENTRIES(TRACKER_ENTRIES)
  ) u_pipe (
    .clk                 (core_clk),
    .rst                 (rst),
    .test_enable         (scan_en),
    .init_done           (init_done),
    .issue_valid         (issue_valid),
    .issue_operation     (issue_operation),
    .held_ways           (held_ways),
    .kill                (kill),
    .free_event          (free_event),
    .stage_valid         (stage_valid),
    .stage_operation     (stage_operation),
    .stage2_free_seen    (stage2_free_seen),
    .stage6_free_seen    (stage6_free_seen),
    .stage6_retry        (stage6_retry),
    .stage6_damaged      (stage6_damaged),
    .stage6_damaged_pick (stage6_damaged_pick),
    .way_disable         (way_disable),
    .inject_armed        (inject_armed),
    .inject_double       (inject_double),
    .inject_way          (inject_way),
    .inject_bit          (inject_bit),
    .inject_done         (inject_done),
    .free_first          (free_first),
    .free_second         (free_second),
    .allocate            (allocate),
    .allocate_index      (allocate_index),
    .allocate_entry      (allocate_entry),
    .release_valid       (pipe_release),
    .release_index       (pipe_release_index),
    .push_first          (pipe_push_first),
    .push_first_data     (pipe_push_first_data),
    .push_second         (push_second),
    .push_second_data    (push_second_data),
    .count_request       (pipe_count_request),
    .count_hit           (count_hit),
    .count_cluster_victim(count_cluster_victim),
    .count_global_victim (count_global_victim),
    .count_remote_snoop  (count_remote_snoop),
    .count_corrected     (count_corrected),
    .count_uncorrectable (count_uncorrectable),
    .error_valid         (error_valid),
    .error_uncorrectable (error_uncorrectable),
    .error_way           (error_way),
    .error_set           (error_set)
  );

endmodule
