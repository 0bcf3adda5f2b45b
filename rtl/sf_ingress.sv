// Arbiter and ingress

module sf_ingress
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 16,
  parameter int SNOOP_DEPTH = 8,
  parameter int LINK_DEPTH = 8,
  localparam int INDEX_WIDTH = $clog2(TRACKER_ENTRIES),
  localparam int COUNT_WIDTH = $clog2(TRACKER_ENTRIES + 1),
  localparam int USED_WIDTH = $clog2(SNOOP_DEPTH) + 1
) (
  input  logic                             clk,
  input  logic                             free_clk,
  input  logic                             rst,
  input  logic                             init_done,
  output logic                             slot,
  input  logic                             complete_valid,
  input  logic [INDEX_WIDTH-1:0]           complete_index,
  input  logic [39:0]                      complete_line,
  input  logic [1:0]                       complete_cluster,
  output logic                             complete_taken,
  input  logic                             walker_valid,
  input  logic                             walker_flush,
  input  logic [10:0]                      walker_set,
  input  logic [15:0]                      walker_ways,
  output logic                             walker_done,
  input  logic                             rx_valid,
  input  logic [127:0]                     rx_data,
  output logic                             rx_pop,
  input  logic [3:0]                       pending_valid,
  input  logic [3:0][63:0]                 pending_data,
  output logic [3:0]                       pending_pop,
  output logic                             access_valid,
  output logic                             access_write,
  output logic [7:0]                       access_address,
  output logic [31:0]                      access_data,
  output logic [7:0]                       access_id,
  input  logic                             access_ready,
  input  logic                             response_valid,
  input  logic [3:0][USED_WIDTH-1:0]       queue_used,
  input  logic [3:0]                       action_push,
  output logic [3:0]                       queue_ok,
  input  logic                             link_pushed,
  input  logic [4:0]                       tx_used,
  input  logic [COUNT_WIDTH-1:0]           free_count,
  input  logic                             free_event,
  input  logic [15:0]                      way_disable,
  output logic                             issue_valid,
  output operation_t                       issue_operation,
  input  logic                             tracker_match,
  output logic                             kill,
  input  logic [6:2]                       stage_valid,
  input  operation_t [6:2]                 stage_operation,
  input  logic                             stage2_free_seen,
  input  logic                             stage6_free_seen,
  input  logic                             stage6_retry,
  input  logic [15:0]                      stage6_damaged,
  input  logic                             stage6_damaged_pick
);

  // Alternate issue and idle cycles so that reads and writes keep their
  // parity. The slot runs on the free clock, so that a request waits for the
  // same slot whether or not the core clock was gated.
  always_ff @(posedge free_clk) begin
    if (rst) begin
      slot <= 1'b0;
    end
    else begin
      slot <= init_done && !slot;
    end
  end

  // Count operations in flight. The space that they need is registered from
  // the next counts, so that the checks in P1 compare registered values.
  function automatic logic allocates(op_kind_t kind);
    return kind == OP_READ_SHARED || kind == OP_READ_UNIQUE || kind == OP_SNOOP || kind == OP_FLUSH;
  endfunction

  function automatic logic reserves(op_kind_t kind);
    return allocates(kind) || kind == OP_EVICT || kind == OP_IGNORE;
  endfunction

  logic [5:0]        tracker_need;
  logic signed [6:0] snoop_room;
  logic signed [6:0] queue_room;
  // Check tracker, snoop-out and link-out space
  logic       tracker_ok;
  logic [3:0] snoop_ok;
  logic       snoop_all_ok;
  logic [3:0] link_reserved;
  logic       link_ok;

  // An allocating operation needs two free entries for itself and two for
  // every allocating operation in P2 to P6. Every reserving operation in P2
  // to P6 holds two snoop-out words of every queue, and an issued one needs
  // two more.
  assign tracker_ok = 6'(free_count) >= tracker_need;

  always_comb begin
    for (int cluster = 0; cluster < 4; cluster++) begin
      snoop_ok[cluster] = $signed(7'(queue_used[cluster]) + 7'(action_push[cluster])) <= snoop_room;
      queue_ok[cluster] = $signed(7'(queue_used[cluster])) <= queue_room;
    end
  end

  assign snoop_all_ok = &snoop_ok;
  assign link_ok = 6'(tx_used) + 6'(link_reserved) + 6'd1 <= 6'(LINK_DEPTH);

  // Decode source requests
  logic [3:0]   rx_opcode;
  logic         rx_snoop;
  logic         rx_config;
  logic         rx_other;
  logic [15:0]  walker_targets;
  logic [15:0]  flush_handled;
  logic [15:0]  flush_remaining;
  logic [15:0]  flush_way;
  logic [SOURCES-1:0] ready;

  assign rx_opcode = rx_data[3:0];
  assign rx_snoop = rx_valid && rx_opcode == FLIT_RSNP;
  assign rx_config = rx_valid && (rx_opcode == FLIT_CFG_WR || rx_opcode == FLIT_CFG_RD);
  assign rx_other = rx_valid && !rx_snoop && !rx_config;

  assign walker_targets = ways_from_disable(walker_ways);
  assign flush_remaining = walker_targets & ~flush_handled;
  assign flush_way = flush_remaining & (~flush_remaining + 16'd1);

  always_comb begin
    ready[SOURCE_COMPLETE] = complete_valid;
    ready[SOURCE_WALKER] = walker_valid && (!walker_flush || (tracker_ok && snoop_all_ok));
    ready[SOURCE_LINK] = rx_snoop && tracker_ok && snoop_all_ok && link_ok;
    for (int cluster = 0; cluster < 4; cluster++) begin
      ready[SOURCE_CLUSTER + cluster] = pending_valid[cluster] && snoop_all_ok && (pending_data[cluster][1] || tracker_ok);
    end
  end

  // Pick one source: completions, walker, link, then clusters in turn
  logic [SOURCES-1:0] busy;
  logic [SOURCES-1:0] waiting;
  logic [SOURCES-1:0] backoff;
  logic [SOURCES-1:0] eligible;
  logic [SOURCES-1:0] grant;
  logic [1:0]         cluster_turn;

  logic [3:0]         cluster_eligible;
  logic [3:0]         rotated_eligible;
  logic [3:0]         rotated_pick;
  logic [3:0]         cluster_pick;

  assign eligible = ready & ~busy & ~waiting & ~backoff & {SOURCES{slot && init_done}};

  // Rotate the clusters so that the one after the last grant comes first
  assign cluster_eligible = eligible[SOURCES-1:SOURCE_CLUSTER];
  assign rotated_eligible = (cluster_eligible >> cluster_turn) | (cluster_eligible << (3'd4 - 3'(cluster_turn)));
  assign rotated_pick = rotated_eligible & (~rotated_eligible + 4'd1);
  assign cluster_pick = (rotated_pick << cluster_turn) | (rotated_pick >> (3'd4 - 3'(cluster_turn)));

  always_comb begin
    grant = '0;
    if (eligible[SOURCE_COMPLETE]) begin
      grant[SOURCE_COMPLETE] = 1'b1;
    end
    else if (eligible[SOURCE_WALKER]) begin
      grant[SOURCE_WALKER] = 1'b1;
    end
    else if (eligible[SOURCE_LINK]) begin
      grant[SOURCE_LINK] = 1'b1;
    end
    else begin
      grant[SOURCES-1:SOURCE_CLUSTER] = cluster_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cluster_turn <= '0;
    end
    else begin
      for (int cluster = 0; cluster < 4; cluster++) begin
        if (grant[SOURCE_CLUSTER + cluster]) begin
          cluster_turn <= 2'(cluster + 1);
        end
      end
    end
  end

  assign issue_valid = |grant;
  assign complete_taken = grant[SOURCE_COMPLETE];

  // Ways that each cluster's request found damaged at its earlier tries,
  // global ways 7:0 and the cluster's own pair above them
  logic [3:0][9:0] damaged_ways;

  // Select the operation. Every term is zero without a grant, so the tracker
  // compare behind it stays still at idle.
  always_comb begin
    issue_operation = '0;
    issue_operation.source = grant;
    if (grant[SOURCE_COMPLETE]) begin
      issue_operation.kind = OP_COMPLETE;
      issue_operation.cluster = complete_cluster;
      issue_operation.id = 8'(complete_index);
      issue_operation.line = complete_line;
    end
    if (grant[SOURCE_WALKER]) begin
      issue_operation.kind = walker_flush ? OP_FLUSH : OP_SCRUB;
      issue_operation.line[13:3] = walker_set;
      issue_operation.flush_way = walker_flush ? flush_way : '0;
    end
    if (grant[SOURCE_LINK]) begin
      issue_operation.kind = OP_SNOOP;
      issue_operation.id = rx_data[15:8];
      issue_operation.line = rx_data[55:16];
    end
    for (int cluster = 0; cluster < 4; cluster++) begin
      if (grant[SOURCE_CLUSTER + cluster]) begin
        issue_operation.kind = op_kind_t'({1'b0, pending_data[cluster][1:0]});
        issue_operation.cluster = 2'(cluster);
        issue_operation.core = pending_data[cluster][3:2];
        issue_operation.id = pending_data[cluster][11:4];
        issue_operation.line = pending_data[cluster][51:12];
        issue_operation.damaged_ways = damaged_ways[cluster];
      end
    end
  end

  // Count the next operations in flight. P3 to P5 are summed first, and the
  // issued operation and the one in P2 are added last, because the grant and
  // the kill come late.
  logic [2:0] allocating_base;
  logic [2:0] reserving_base;
  logic [1:0] allocating_added;
  logic [1:0] reserving_added;
  logic [3:0] clusters_evicting;

  always_comb begin
    allocating_base = '0;
    reserving_base = '0;
    for (int stage = 3; stage <= 5; stage++) begin
      if (stage_valid[stage]) begin
        allocating_base = allocating_base + 3'(allocates(stage_operation[stage].kind));
        reserving_base = reserving_base + 3'(reserves(stage_operation[stage].kind));
      end
    end
  end

  always_comb begin
    for (int cluster = 0; cluster < 4; cluster++) begin
      clusters_evicting[cluster] = pending_data[cluster][1];
    end
  end

  assign allocating_added[0] = stage_valid[2] && allocates(stage_operation[2].kind) && !kill;
  assign reserving_added[0] = stage_valid[2] && reserves(stage_operation[2].kind) && !kill;
  assign allocating_added[1] = grant[SOURCE_LINK] || (grant[SOURCE_WALKER] && walker_flush) || (grant[SOURCES-1:SOURCE_CLUSTER] & ~clusters_evicting) != '0;
  assign reserving_added[1] = grant[SOURCE_LINK] || (grant[SOURCE_WALKER] && walker_flush) || grant[SOURCES-1:SOURCE_CLUSTER] != '0;

  // Derive the registered space from the early sum, and select by the late
  // additions at the end
  logic [5:0]        need_base;
  logic signed [6:0] snoop_room_base;
  logic signed [6:0] queue_room_base;
  logic [5:0]        need_next;
  logic signed [6:0] snoop_room_next;
  logic signed [6:0] queue_room_next;

  assign need_base = 6'({allocating_base, 1'b0}) + 6'd2;
  assign snoop_room_base = 7'(SNOOP_DEPTH - 2) - 7'({reserving_base, 1'b0});
  assign queue_room_base = 7'(SNOOP_DEPTH - 1) - 7'({reserving_base, 1'b0});

  always_comb begin
    case (allocating_added)
      2'b00:   need_next = need_base;
      2'b11:   need_next = need_base + 6'd4;
      default: need_next = need_base + 6'd2;
    endcase
    case (reserving_added)
      2'b00: begin
        snoop_room_next = snoop_room_base;
        queue_room_next = queue_room_base;
      end
      2'b11: begin
        snoop_room_next = snoop_room_base - 7'sd4;
        queue_room_next = queue_room_base - 7'sd4;
      end
      default: begin
        snoop_room_next = snoop_room_base - 7'sd2;
        queue_room_next = queue_room_base - 7'sd2;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tracker_need <= 6'd2;
      snoop_room <= 7'(SNOOP_DEPTH - 2);
      queue_room <= 7'(SNOOP_DEPTH - 1);
    end
    else begin
      tracker_need <= need_next;
      snoop_room <= snoop_room_next;
      queue_room <= queue_room_next;
    end
  end

  // Compare the set in P2 against the operations that were in P2 to P6 at
  // issue. Operations issue two cycles apart, so none of them was in P2 or P6
  // then, and all of them are in P3 to P6 now.
  logic set_conflict;
  logic line_compare;
  logic kill_match;

  always_comb begin
    set_conflict = 1'b0;
    for (int stage = 3; stage <= 6; stage++) begin
      if (stage_valid[stage] && stage_operation[stage].line[13:3] == stage_operation[2].line[13:3]) begin
        set_conflict = 1'b1;
      end
    end
  end

  // Kill a conflicting operation in P2. Completions and walker steps are not
  // matched against the tracker.
  assign line_compare = |stage_operation[2].source[SOURCES-1:SOURCE_LINK];
  assign kill_match = stage_valid[2] && line_compare && tracker_match;
  assign kill = (stage_valid[2] && set_conflict) || kill_match;

  // Follow each source's operation
  logic [SOURCES-1:0] killed;
  logic [SOURCES-1:0] finished;
  logic [SOURCES-1:0] done;
  logic [SOURCES-1:0] retried;
  logic [15:0]        disable_seen;
  logic               disable_changed;

  assign killed = {SOURCES{stage_valid[2] && kill}} & stage_operation[2].source;
  assign finished = {SOURCES{stage_valid[6]}} & stage_operation[6].source;
  assign done = finished & {SOURCES{!stage6_retry}};
  assign retried = finished & {SOURCES{stage6_retry}};
  assign disable_changed = disable_seen != way_disable;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      waiting <= '0;
      backoff <= '0;
      disable_seen <= '0;
    end
    else begin
      busy <= (busy | grant) & ~killed & ~finished;
      disable_seen <= way_disable;

      // Wait for a free entry after a tracker match or a retry, unless one was
      // freed while the operation was in flight
      if (free_event || disable_changed) begin
        waiting <= '0;
      end
      else begin
        waiting <= waiting
                 | (killed & {SOURCES{kill_match && !stage2_free_seen}})
                 | (retried & {SOURCES{!stage6_free_seen}});
      end
      if (!rx_valid) begin
        waiting[SOURCE_LINK] <= 1'b0;
      end

      // Skip one slot after a set conflict
      backoff <= (backoff & {SOURCES{!slot}}) | (killed & {SOURCES{!kill_match}});
    end
  end

  // Record the damaged ways of a cluster's request at each try, so that the
  // next victim pick skips them. A damaged word changes only through the
  // flush of its disabled way, so the record is dropped when WAY_DISABLE
  // changes, and when the request takes effect.
  always_ff @(posedge clk) begin
    if (rst) begin
      damaged_ways <= '0;
    end
    else begin
      for (int cluster = 0; cluster < 4; cluster++) begin
        if (done[SOURCE_CLUSTER + cluster] || disable_changed) begin
          damaged_ways[cluster] <= '0;
        end
        else if (retried[SOURCE_CLUSTER + cluster]) begin
          damaged_ways[cluster] <= damaged_ways[cluster] | {stage6_damaged[8 + 2 * cluster +: 2], stage6_damaged[7:0]};
        end
      end
    end
  end

  // Release the source once its operation has taken effect
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_handled <= '0;
    end
    else if (done[SOURCE_WALKER] && stage_operation[6].kind == OP_FLUSH) begin
      if ((flush_remaining & ~stage_operation[6].flush_way) == '0) begin
        flush_handled <= '0;
      end
      else begin
        flush_handled <= flush_handled | stage_operation[6].flush_way;
      end
    end
  end

  assign walker_done = done[SOURCE_WALKER] && (stage_operation[6].kind == OP_SCRUB || (flush_remaining & ~stage_operation[6].flush_way) == '0);
  assign pending_pop = done[SOURCES-1:SOURCE_CLUSTER];

  // Hand configuration flits to the registers, one at a time, and drop
  // unknown ones
  logic config_busy;
  logic config_take;

  assign access_valid = rx_config && !config_busy && link_ok && init_done;
  assign access_write = rx_opcode == FLIT_CFG_WR;
  assign access_address = rx_data[71:64];
  assign access_data = rx_data[103:72];
  assign access_id = rx_data[15:8];
  assign config_take = access_valid && access_ready;
  assign rx_pop = (done[SOURCE_LINK] && rx_valid) || config_take || rx_other;

  always_ff @(posedge clk) begin
    if (rst) begin
      config_busy <= 1'b0;
    end
    else if (config_take) begin
      config_busy <= 1'b1;
    end
    else if (response_valid) begin
      config_busy <= 1'b0;
    end
  end

  // Reserve link-out space from issue until a cycle after the push, when the
  // link's own count has taken the flit over
  logic link_pushed_last;
  logic response_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_reserved <= '0;
      link_pushed_last <= 1'b0;
      response_last <= 1'b0;
    end
    else begin
      link_pushed_last <= link_pushed;
      response_last <= response_valid;
      link_reserved <= link_reserved + 4'(grant[SOURCE_LINK]) + 4'(config_take) - 4'(killed[SOURCE_LINK]) - 4'(link_pushed_last) - 4'(response_last);
    end
  end

  // Count the tries at once after a damaged pick. Each adds a way to the
  // request's damaged ways, so a request makes at most ten, one for each
  // way that it can pick.
  logic [3:0][3:0] damaged_tries;

  always_ff @(posedge clk) begin
    if (rst) begin
      damaged_tries <= '0;
    end
    else begin
      for (int cluster = 0; cluster < 4; cluster++) begin
        if (done[SOURCE_CLUSTER + cluster] || disable_changed) begin
          damaged_tries[cluster] <= '0;
        end
        else if (retried[SOURCE_CLUSTER + cluster] && stage6_damaged_pick) begin
          damaged_tries[cluster] <= damaged_tries[cluster] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int cluster = 0; cluster < 4; cluster++) begin
        assert (damaged_tries[cluster] <= 4'd10)
          else $error("sf_ingress: request of cluster %0d tried again at once after %0d damaged picks", cluster, damaged_tries[cluster]);
      end
    end
  end

endmodule
