// Filter pipeline

module sf_filter_pipe
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 16,
  localparam int INDEX_WIDTH = $clog2(TRACKER_ENTRIES)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,
  output logic                        init_done,
  input  logic                        issue_valid,
  input  operation_t                  issue_operation,
  input  logic [15:0]                 held_ways,
  input  logic                        kill,
  input  logic                        free_event,
  output logic [6:2]                  stage_valid,
  output operation_t [6:2]            stage_operation,
  output logic                        stage2_free_seen,
  output logic                        stage6_free_seen,
  output logic                        stage6_retry,
  output logic [15:0]                 stage6_damaged,
  output logic                        stage6_damaged_pick,
  input  logic [15:0]                 way_disable,
  input  logic                        inject_armed,
  input  logic                        inject_double,
  input  logic [3:0]                  inject_way,
  input  logic [5:0]                  inject_bit,
  output logic                        inject_done,
  input  logic [INDEX_WIDTH-1:0]      free_first,
  input  logic [INDEX_WIDTH-1:0]      free_second,
  output logic [1:0]                  allocate,
  output logic [1:0][INDEX_WIDTH-1:0] allocate_index,
  output track_entry_t [1:0]          allocate_entry,
  output logic                        release_valid,
  output logic [INDEX_WIDTH-1:0]      release_index,
  output logic [3:0]                  push_first,
  output logic [3:0][63:0]            push_first_data,
  output logic [3:0]                  push_second,
  output logic [3:0][63:0]            push_second_data,
  output logic                        count_request,
  output logic                        count_hit,
  output logic                        count_cluster_victim,
  output logic                        count_global_victim,
  output logic                        count_remote_snoop,
  output logic                        count_corrected,
  output logic                        count_uncorrectable,
  output logic                        error_valid,
  output logic                        error_uncorrectable,
  output logic [3:0]                  error_way,
  output logic [10:0]                 error_set
);

  function automatic logic [7:0] lowest8(logic [7:0] bits);
    return bits & (~bits + 8'd1);
  endfunction

  function automatic logic [1:0] lowest2(logic [1:0] bits);
    return {bits[1] && !bits[0], bits[0]};
  endfunction

  function automatic logic [2:0] encode8(logic [7:0] bits);
    logic [2:0] index;
    index = '0;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (bits[bit_index]) begin
        index = 3'(bit_index);
      end
    end
    return index;
  endfunction

  // Pick the first candidate at or after the start position, wrapping round
  function automatic logic [7:0] pick_from(logic [7:0] candidates, logic [2:0] start);
    logic [7:0] upper;
    upper = candidates & (8'hff << start);
    return upper != '0 ? lowest8(upper) : lowest8(candidates);
  endfunction

  logic [15:0] disabled;

  assign disabled = ways_from_disable(way_disable);

  // Write every set at start-up
  logic        init_active;
  logic        init_last;
  logic [10:0] init_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b1;
      init_last <= 1'b0;
      init_done <= 1'b0;
      init_set <= '0;
    end
    else begin
      if (init_active) begin
        init_set <= init_set + 11'd1;
      end
      if (init_active && init_set == 11'd2047) begin
        init_active <= 1'b0;
      end
      init_last <= init_active && init_set == 11'd2047;
      if (init_last) begin
        init_done <= 1'b1;
      end
    end
  end

  // Advance the stage valids
  logic valid2;
  logic valid3;
  logic valid4;
  logic valid5;
  logic valid6;
  logic free_seen2;
  logic free_seen3;
  logic free_seen4;
  logic free_seen5;
  logic free_seen6;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      valid5 <= 1'b0;
      valid6 <= 1'b0;
      free_seen2 <= 1'b0;
      free_seen3 <= 1'b0;
      free_seen4 <= 1'b0;
      free_seen5 <= 1'b0;
      free_seen6 <= 1'b0;
    end
    else begin
      valid2 <= issue_valid;
      valid3 <= valid2 && !kill;
      valid4 <= valid3;
      valid5 <= valid4;
      valid6 <= valid5;
      free_seen2 <= issue_valid && free_event;
      free_seen3 <= valid2 && (free_seen2 || free_event);
      free_seen4 <= valid3 && (free_seen3 || free_event);
      free_seen5 <= valid4 && (free_seen4 || free_event);
      free_seen6 <= valid5 && (free_seen5 || free_event);
    end
  end

  // Register the operation for P2
  operation_t  operation2;
  logic        stage2_clk;

  sf_clock_gate u_stage2_gate (
    .clk        (clk),
    .enable     (issue_valid),
    .test_enable(test_enable),
    .gated_clk  (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    operation2 <= issue_operation;
  end

  // Keep the slice bits of the lines seen, for victim addresses
  logic [2:0] slice_bits;
  logic       line_operation2;
  logic       slice_clk;

  assign line_operation2 = valid2 && (operation2.kind == OP_READ_SHARED || operation2.kind == OP_READ_UNIQUE || operation2.kind == OP_EVICT || operation2.kind == OP_SNOOP);

  sf_clock_gate u_slice_gate (
    .clk        (clk),
    .enable     (line_operation2),
    .test_enable(test_enable),
    .gated_clk  (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_bits <= operation2.line[2:0];
  end

  // Carry the operation through P3 to P5. The tracker's held ways arrive in
  // P2 and are registered with the operation.
  operation_t  operation3;
  operation_t  operation4;
  operation_t  operation5;
  logic [15:0] held3;
  logic [15:0] held4;
  logic [15:0] held5;
  logic [7:0]  victim_global4;
  logic [7:0]  victim_global5;
  logic [7:0]  victim_cluster4;
  logic [7:0]  victim_cluster5;
  logic        stage3_clk;
  logic        stage4_clk;
  logic        stage5_clk;

  sf_clock_gate u_stage3_gate (
    .clk        (clk),
    .enable     (valid2 && !kill),
    .test_enable(test_enable),
    .gated_clk  (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    operation3 <= operation2;
    held3 <= held_ways;
  end

  // Choose victim candidates in P3, from the held and disabled ways. A read
  // that tries again also skips the ways that it found damaged before.
  logic [2:0]  victim_turn;
  logic        turn_step;
  logic [15:0] eligible3;
  logic [7:0]  victim_global3;
  logic [7:0]  victim_cluster3;
  logic [1:0]  requester_eligible3;
  logic [1:0]  requester_victim3;

  assign eligible3 = ~held3 & ~disabled;
  assign requester_eligible3 = eligible3[8 + 2 * operation3.cluster +: 2] & ~operation3.damaged_ways[9:8];
  assign requester_victim3 = victim_turn[0] ? {requester_eligible3[1], requester_eligible3[0] && !requester_eligible3[1]} : lowest2(requester_eligible3);

  // Place the requester's pair with a shift. A variable part-select on the
  // left is lowered by synthesis to a select that the simulator reads out of
  // range, which loses the cluster victim.
  always_comb begin
    victim_global3 = '0;
    victim_cluster3 = '0;
    if (operation3.kind == OP_FLUSH) begin
      victim_global3 = operation3.flush_way[7:0];
      victim_cluster3 = operation3.flush_way[15:8];
    end
    else if (operation3.kind == OP_READ_SHARED || operation3.kind == OP_READ_UNIQUE) begin
      victim_global3 = pick_from(eligible3[7:0] & ~operation3.damaged_ways[7:0], victim_turn);
      victim_cluster3 = 8'(requester_victim3) << {operation3.cluster, 1'b0};
    end
  end

  // Step the turn once for every operation that leaves P2, killed ones
  // included
  always_ff @(posedge clk) begin
    if (rst) begin
      victim_turn <= '0;
      turn_step <= 1'b0;
    end
    else begin
      turn_step <= valid2;
      if (turn_step) begin
        victim_turn <= victim_turn + 3'd1;
      end
    end
  end

  sf_clock_gate u_stage4_gate (
    .clk        (clk),
    .enable     (valid3),
    .test_enable(test_enable),
    .gated_clk  (stage4_clk)
  );

  sf_clock_gate u_stage5_gate (
    .clk        (clk),
    .enable     (valid4),
    .test_enable(test_enable),
    .gated_clk  (stage5_clk)
  );

  always_ff @(posedge stage4_clk) begin
    operation4 <= operation3;
    held4 <= held3;
    victim_global4 <= victim_global3;
    victim_cluster4 <= victim_cluster3;
  end

  // Decode the kind and the requester a stage early, because the decision
  // fans them out to every way
  logic       is_read;
  logic       is_unique;
  logic       is_evict;
  logic       is_snoop;
  logic       is_complete;
  logic       is_flush;
  logic [3:0] cluster_bit;
  logic [3:0] core_bit;

  always_ff @(posedge stage5_clk) begin
    operation5 <= operation4;
    held5 <= held4;
    victim_global5 <= victim_global4;
    victim_cluster5 <= victim_cluster4;
    is_read <= operation4.kind == OP_READ_SHARED || operation4.kind == OP_READ_UNIQUE;
    is_unique <= operation4.kind == OP_READ_UNIQUE;
    is_evict <= operation4.kind == OP_EVICT;
    is_snoop <= operation4.kind == OP_SNOOP;
    is_complete <= operation4.kind == OP_COMPLETE;
    is_flush <= operation4.kind == OP_FLUSH;
    cluster_bit <= 4'b0001 << operation4.cluster;
    core_bit <= 4'b0001 << operation4.core;
  end

  // Way banks. Each way sends the centre its status bits and flags, and
  // the victim tag leaves the channel once a pair, merged by the odd way.
  logic [5:0]      way_status [WAYS];
  logic [25:0]     way_victim_tag [WAYS];
  logic [WAYS-1:0] way_valid;
  logic [WAYS-1:0] way_used;
  logic [WAYS-1:0] way_hit;
  logic [WAYS-1:0] way_victim;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_corrected;
  logic [WAYS-1:0] way_uncorrectable;
  logic [WAYS-1:0] write_request;
  logic [WAYS-1:0] write_new;
  logic [WAYS-1:0] write_clear;
  logic [WAYS-1:0] write_inject;
  logic [10:0]     write_set;
  logic [5:0]      cluster_status6;
  logic [3:0]      global_presence6;
  logic [25:0]     victim_global_tag;
  logic [25:0]     victim_cluster_tag;
  operation_t      operation6;

  assign write_set = init_active ? init_set : operation6.line[13:3];

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [25:0] pair_tag;

    if (way % 2 == 1) begin : g_second
      assign pair_tag = way_victim_tag[way - 1];
    end
    else begin : g_first
      assign pair_tag = '0;
    end

    sf_way #(
      .GLOBAL(way < GLOBAL_WAYS)
    ) u_way (
      .clk                (clk),
      .rst                (rst),
      .test_enable        (test_enable),
      .read_request       (issue_valid),
      .read_set           (issue_operation.line[13:3]),
      .compare_tag        (operation4.line[39:14]),
      .victim_select      (way < GLOBAL_WAYS ? victim_global4[way % 8] : victim_cluster4[way % 8]),
      .match_tag          (way < GLOBAL_WAYS ? victim_cluster_tag : victim_global_tag),
      .pair_tag           (pair_tag),
      .victim_tag         (way_victim_tag[way]),
      .entry_status       (way_status[way]),
      .entry_valid        (way_valid[way]),
      .entry_used         (way_used[way]),
      .entry_hit          (way_hit[way]),
      .entry_victim       (way_victim[way]),
      .entry_match        (way_match[way]),
      .entry_corrected    (way_corrected[way]),
      .entry_uncorrectable(way_uncorrectable[way]),
      .write_request      (write_request[way]),
      .write_new          (write_new[way]),
      .write_clear        (write_clear[way]),
      .write_set          (write_set),
      .write_status       (way < GLOBAL_WAYS ? {2'b01, global_presence6} : cluster_status6),
      .write_inject       (write_inject[way]),
      .inject_double      (inject_double),
      .inject_bit         (inject_bit)
    );
  end

  // Gather both levels in P5
  logic [1:0]      requester;
  logic [3:0]      cluster_hit;
  logic [3:0][1:0] cluster_state;
  logic [3:0][3:0] cluster_presence;
  logic            global_hit;
  logic [3:0]      global_presence;

  assign requester = operation5.cluster;

  always_comb begin
    for (int cluster = 0; cluster < 4; cluster++) begin
      logic [5:0] entry;
      entry = ({6{way_hit[8 + 2 * cluster]}} & way_status[8 + 2 * cluster]) | ({6{way_hit[9 + 2 * cluster]}} & way_status[9 + 2 * cluster]);
      cluster_hit[cluster] = way_hit[8 + 2 * cluster] || way_hit[9 + 2 * cluster];
      cluster_state[cluster] = entry[5:4];
      cluster_presence[cluster] = entry[3:0];
    end
    global_hit = |way_hit[7:0];
    global_presence = '0;
    for (int way = 0; way < GLOBAL_WAYS; way++) begin
      global_presence = global_presence | ({4{way_hit[way]}} & way_status[way][3:0]);
    end
  end

  // Select the requester's cluster with the one-hot requester bits
  logic       own_hit;
  logic [1:0] own_state;
  logic [3:0] own_presence;
  logic [1:0] own_way_hit;
  logic [1:0] own_used;
  logic [1:0] own_disabled;
  logic [1:0] own_held;
  logic [1:0] own_uncorrectable;

  always_comb begin
    own_hit = 1'b0;
    own_state = '0;
    own_presence = '0;
    own_way_hit = '0;
    own_used = '0;
    own_disabled = '0;
    own_held = '0;
    own_uncorrectable = '0;
    for (int cluster = 0; cluster < 4; cluster++) begin
      if (cluster_bit[cluster]) begin
        own_hit = own_hit | cluster_hit[cluster];
        own_state = own_state | cluster_state[cluster];
        own_presence = own_presence | cluster_presence[cluster];
        own_way_hit = own_way_hit | way_hit[8 + 2 * cluster +: 2];
        own_used = own_used | way_used[8 + 2 * cluster +: 2];
        own_disabled = own_disabled | disabled[8 + 2 * cluster +: 2];
        own_held = own_held | held5[8 + 2 * cluster +: 2];
        own_uncorrectable = own_uncorrectable | way_uncorrectable[8 + 2 * cluster +: 2];
      end
    end
  end

  // Find the other holders that a read or a remote snoop invalidates
  logic [3:0]      other_cores [4];
  logic [3:0]      read_invalidate;
  logic [3:0]      invalidate_line;
  logic [3:0][3:0] line_cores;
  logic            waiting;

  always_comb begin
    for (int cluster = 0; cluster < 4; cluster++) begin
      other_cores[cluster] = cluster_presence[cluster] & ~(cluster_bit[cluster] ? core_bit : 4'b0000);
      read_invalidate[cluster] = is_read && cluster_hit[cluster] && global_hit && other_cores[cluster] != '0 && (is_unique || cluster_state[cluster] == STATE_UNIQUE);
      invalidate_line[cluster] = read_invalidate[cluster] || (is_snoop && cluster_hit[cluster]);
      line_cores[cluster] = is_snoop ? cluster_presence[cluster] : other_cores[cluster];
    end
  end

  assign waiting = |read_invalidate;

  // Look up the global victim's cluster entries and the cluster victim's
  // global entry. The victim tags go back out to the other level's ways,
  // which compare them with their own entries.
  logic [7:0] victim_global_match;
  logic [3:0] victim_cluster_presence;
  logic [7:0] victim_cluster_global;
  logic [1:0] victim_cluster_owner;

  // A way bank marks a victim candidate only when its entry is valid, so an
  // uncorrectable word gives no victim tag
  always_comb begin
    victim_global_tag = '0;
    victim_cluster_tag = '0;
    for (int pair = 0; pair < 4; pair++) begin
      victim_global_tag = victim_global_tag | way_victim_tag[2 * pair + 1];
      victim_cluster_tag = victim_cluster_tag | way_victim_tag[9 + 2 * pair];
    end
    victim_cluster_presence = '0;
    for (int way = 0; way < 8; way++) begin
      victim_cluster_presence = victim_cluster_presence | ({4{way_victim[8 + way]}} & way_status[8 + way][3:0]);
    end
  end

  assign victim_global_match = way_match[15:8];
  assign victim_cluster_global = way_match[7:0];

  assign victim_cluster_owner = {|victim_cluster5[7:4], |victim_cluster5[3:2] || |victim_cluster5[7:6]};

  // Place the global entry of a read
  logic [7:0] global_free_ways;
  logic       need_global;
  logic       use_global_free;
  logic       read_global_victim;
  logic       global_stuck;
  logic       global_other;
  logic [7:0] new_global_way;

  assign global_free_ways = ~way_used[7:0] & ~disabled[7:0];
  assign need_global = is_read && !global_hit;
  assign use_global_free = need_global && global_free_ways != '0;
  assign read_global_victim = need_global && global_free_ways == '0 && (victim_global5 & ~way_uncorrectable[7:0]) != '0;
  assign global_stuck = need_global && global_free_ways == '0 && (victim_global5 & ~way_uncorrectable[7:0]) == '0;
  assign global_other = (~held5[7:0] & ~disabled[7:0] & ~way_uncorrectable[7:0]) != '0;
  assign new_global_way = use_global_free ? lowest8(global_free_ways) : (read_global_victim ? victim_global5 : 8'd0);

  // Place the requester's cluster entry. A way that the global victim
  // empties in this cluster is taken before a cluster victim.
  logic [1:0] requester_free_ways;
  logic [1:0] victim_in_requester;
  logic [1:0] reuse_ways;
  logic [1:0] requester_victim;
  logic       need_cluster;
  logic       use_cluster_free;
  logic       use_cluster_reuse;
  logic       read_cluster_victim;
  logic       cluster_stuck;
  logic       cluster_other;
  logic       overflow;
  logic [1:0] new_cluster_way;

  assign requester_free_ways = ~own_used & ~own_disabled;
  always_comb begin
    victim_in_requester = '0;
    requester_victim = '0;
    for (int cluster = 0; cluster < 4; cluster++) begin
      if (cluster_bit[cluster]) begin
        victim_in_requester = victim_in_requester | victim_global_match[2 * cluster +: 2];
        requester_victim = requester_victim | victim_cluster5[2 * cluster +: 2];
      end
    end
  end

  assign reuse_ways = victim_in_requester & ~own_disabled & {2{read_global_victim}};
  assign need_cluster = is_read && !own_hit;
  assign use_cluster_free = need_cluster && requester_free_ways != '0;
  assign use_cluster_reuse = need_cluster && requester_free_ways == '0 && reuse_ways != '0;
  assign read_cluster_victim = need_cluster && requester_free_ways == '0 && reuse_ways == '0 && (requester_victim & ~own_uncorrectable) != '0;
  assign cluster_stuck = need_cluster && requester_free_ways == '0 && reuse_ways == '0 && (requester_victim & ~own_uncorrectable) == '0;
  assign cluster_other = (~own_held & ~own_disabled & ~own_uncorrectable) != '0;

  // A global victim in a disabled way of the requester's cluster, beside a
  // cluster victim, would need three snoop-out words. The read retries, and
  // the flush of that way clears it.
  assign overflow = read_cluster_victim && read_global_victim && victim_in_requester != '0;

  always_comb begin
    if (use_cluster_free) begin
      new_cluster_way = lowest2(requester_free_ways);
    end
    else if (use_cluster_reuse) begin
      new_cluster_way = lowest2(reuse_ways);
    end
    else if (read_cluster_victim) begin
      new_cluster_way = requester_victim;
    end
    else begin
      new_cluster_way = '0;
    end
  end

  // Flush one way of the set
  logic flush_target_valid;
  logic flush_target_held;
  logic flush_global_victim;
  logic flush_cluster_victim;
  logic flush_retry;
  logic [WAYS-1:0] flush_damaged;

  assign flush_damaged = {WAYS{is_flush}} & operation5.flush_way & way_uncorrectable;
  assign flush_target_valid = (operation5.flush_way & way_valid) != '0;
  assign flush_target_held = (operation5.flush_way & held5) != '0;
  assign flush_global_victim = is_flush && flush_target_valid && !flush_target_held && operation5.flush_way[7:0] != '0;
  assign flush_cluster_victim = is_flush && flush_target_valid && !flush_target_held && operation5.flush_way[15:8] != '0;
  assign flush_retry = is_flush && flush_target_valid && flush_target_held;

  // Retry or take effect
  logic retry;
  logic retry_soon;
  logic done;
  logic global_victim;
  logic cluster_victim;

  assign retry = (is_read && (global_stuck || cluster_stuck || overflow)) || flush_retry;

  // A victim pick that found an uncorrectable word tries again at once while
  // another way of that level is eligible. Ingress keeps the damaged ways
  // with the request, so the next pick skips them. Only a level with no
  // eligible way waits for a tracker entry to be freed.
  logic damaged_pick;

  assign retry_soon = is_read && (global_stuck || cluster_stuck) && !(global_stuck && !global_other) && !(cluster_stuck && !cluster_other);
  assign damaged_pick = (global_stuck && (victim_global5 & way_uncorrectable[7:0]) != '0)
                     || (cluster_stuck && (requester_victim & own_uncorrectable) != '0);
  assign done = valid5 && !retry;
  assign global_victim = read_global_victim || flush_global_victim;
  assign cluster_victim = read_cluster_victim || flush_cluster_victim;

  // Invalidate victims
  logic [3:0]      invalidate_global;
  logic [3:0][3:0] global_cores;
  logic [3:0]      invalidate_victim;

  always_comb begin
    for (int cluster = 0; cluster < 4; cluster++) begin
      invalidate_global[cluster] = global_victim && victim_global_match[2 * cluster +: 2] != '0;
      global_cores[cluster] = ({4{victim_global_match[2 * cluster]}} & way_status[8 + 2 * cluster][3:0])
                            | ({4{victim_global_match[2 * cluster + 1]}} & way_status[9 + 2 * cluster][3:0]);
      invalidate_victim[cluster] = cluster_victim && victim_cluster_owner == 2'(cluster);
    end
  end

  // Build the new entry words
  logic [3:0]  evict_remaining;
  logic        evict_clear;
  logic        evict_update;
  logic [3:0]  removed_clusters;
  logic [3:0]  global_presence_next;
  logic        global_release;
  logic        global_update;
  logic [3:0]  read_cluster_presence;
  logic [5:0]  cluster_status;

  assign evict_remaining = own_presence & ~core_bit;
  assign evict_clear = is_evict && own_hit && (own_presence & core_bit) != '0 && evict_remaining == '0;
  assign evict_update = is_evict && own_hit && (own_presence & core_bit) != '0 && evict_remaining != '0;
  assign removed_clusters = read_invalidate & ~cluster_bit;

  always_comb begin
    if (is_read) begin
      global_presence_next = (need_global ? 4'b0000 : global_presence & ~removed_clusters) | cluster_bit;
    end
    else begin
      global_presence_next = global_presence & ~cluster_bit;
    end
    if (is_unique || !own_hit || (read_invalidate & cluster_bit) != '0) begin
      read_cluster_presence = core_bit;
    end
    else begin
      read_cluster_presence = own_presence | core_bit;
    end
  end

  assign global_release = (evict_clear || is_complete) && global_hit && global_presence_next == '0;
  assign global_update = (evict_clear || is_complete) && global_hit && global_presence_next != '0;
  assign cluster_status = is_read ? {is_unique ? STATE_UNIQUE : STATE_SHARED, read_cluster_presence}
                                  : {own_state, evict_remaining};

  // Command the way writes. A retry cancels them in P6, to keep it off this
  // stage's longest paths.
  logic [WAYS-1:0] way_new;
  logic [WAYS-1:0] way_clear;
  logic [WAYS-1:0] way_write;

  always_comb begin
    for (int way = 0; way < GLOBAL_WAYS; way++) begin
      way_new[way] = (is_read && (way_hit[way] || new_global_way[way])) || (global_update && way_hit[way]);
      way_clear[way] = !way_new[way] && (((global_release || is_snoop) && way_hit[way]) || (flush_global_victim && operation5.flush_way[way])
                                         || flush_damaged[way]);
    end
    for (int way = 0; way < 8; way++) begin
      logic own;
      own = cluster_bit[way / 2];
      way_new[8 + way] = own && ((is_read && (way_hit[8 + way] || new_cluster_way[way % 2])) || (evict_update && way_hit[8 + way]));
      way_clear[8 + way] = !way_new[8 + way] && ((!own && read_invalidate[way / 2] && way_hit[8 + way])
                                               || (own && evict_clear && way_hit[8 + way])
                                               || (is_snoop && way_hit[8 + way])
                                               || (global_victim && victim_global_match[way])
                                               || (flush_cluster_victim && operation5.flush_way[8 + way])
                                               || flush_damaged[8 + way]);
    end
    way_write = way_new | way_clear | way_corrected;
  end

  // Allocate tracker entries
  logic       allocate_victim;
  logic       allocate_other;
  logic [1:0] other_kind;
  logic [2:0] held_cluster_way;
  logic [2:0] held_global_way;

  assign allocate_victim = done && cluster_victim;
  assign allocate_other = done && (waiting || is_snoop || (global_victim && invalidate_global != '0));
  assign other_kind = waiting ? TRACK_WAIT_CMP : (is_snoop ? TRACK_SNOOP : TRACK_GLOBAL_VICTIM);
  assign held_cluster_way = {requester, own_hit ? own_way_hit[1] : new_cluster_way[1]};
  assign held_global_way = encode8(global_hit ? way_hit[7:0] : new_global_way);

  // Report one error, an uncorrectable one first
  logic [3:0] error_way5;

  always_comb begin
    error_way5 = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_corrected[way]) begin
        error_way5 = 4'(way);
      end
    end
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_uncorrectable[way]) begin
        error_way5 = 4'(way);
      end
    end
  end

  // Register the decision for P6
  logic                   retry6;
  logic                   retry_soon6;
  logic                   damaged_pick6;
  logic [WAYS-1:0]        way_write6;
  logic [WAYS-1:0]        way_new6;
  logic [WAYS-1:0]        way_clear6;
  logic [3:0]             line_targets6;
  logic [3:0][3:0]        line_cores6;
  logic [3:0]             victim_targets6;
  logic [3:0]             victim_cores6;
  logic [25:0]            victim_tag6;
  logic [3:0]             global_targets6;
  logic [3:0][3:0]        global_cores6;
  logic [25:0]            global_tag6;
  logic                   complete6;
  logic                   complete_unique6;
  logic                   allocate_victim6;
  logic                   allocate_other6;
  logic [1:0]             other_kind6;
  logic                   victim_held_found6;
  logic [2:0]             victim_held_way6;
  logic [1:0]             victim_owner6;
  logic [2:0]             held_cluster_way6;
  logic [2:0]             held_global_way6;
  logic                   snoop_hit6;
  logic [INDEX_WIDTH-1:0] victim_index6;
  logic [INDEX_WIDTH-1:0] other_index6;
  logic                   hit6;
  logic                   global_victim6;
  logic                   corrected6;
  logic                   uncorrectable6;
  logic [3:0]             error_way6;
  logic                   stage6_clk;

  sf_clock_gate u_stage6_gate (
    .clk        (clk),
    .enable     (valid5),
    .test_enable(test_enable),
    .gated_clk  (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    operation6 <= operation5;
    retry6 <= retry;
    retry_soon6 <= retry_soon;
    damaged_pick6 <= retry_soon && damaged_pick;
    way_write6 <= way_write;
    way_new6 <= way_new;
    way_clear6 <= way_clear;
    cluster_status6 <= cluster_status;
    global_presence6 <= global_presence_next;
    line_targets6 <= invalidate_line;
    line_cores6 <= line_cores;
    victim_targets6 <= invalidate_victim;
    victim_cores6 <= victim_cluster_presence;
    victim_tag6 <= victim_cluster_tag;
    global_targets6 <= invalidate_global;
    global_cores6 <= global_cores;
    global_tag6 <= victim_global_tag;
    complete6 <= done && ((is_read && !waiting) || is_evict || operation5.kind == OP_IGNORE);
    complete_unique6 <= is_unique;
    allocate_victim6 <= allocate_victim;
    allocate_other6 <= allocate_other;
    other_kind6 <= other_kind;
    victim_held_found6 <= victim_cluster_global != '0;
    victim_held_way6 <= encode8(victim_cluster_global);
    victim_owner6 <= victim_cluster_owner;
    held_cluster_way6 <= held_cluster_way;
    held_global_way6 <= held_global_way;
    snoop_hit6 <= invalidate_line != '0;
    victim_index6 <= free_first;
    other_index6 <= free_second;
    hit6 <= done && is_read && own_hit && global_hit;
    global_victim6 <= done && global_victim;
    corrected6 <= done && way_corrected != '0;
    uncorrectable6 <= done && way_uncorrectable != '0;
    error_way6 <= error_way5;
  end

  // Apply the retry to the invalidations in P6
  logic [3:0] invalidate_line6;
  logic [3:0] invalidate_victim6;
  logic [3:0] invalidate_global6;

  assign invalidate_line6 = line_targets6 & {4{!retry6}};
  assign invalidate_victim6 = victim_targets6 & {4{!retry6}};
  assign invalidate_global6 = global_targets6 & {4{!retry6}};

  // Write back in P6, with error injection. Each way forms its own flip
  // mask from the bit position.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      write_inject[way] = valid6 && !retry6 && way_write6[way] && inject_armed && inject_way == 4'(way);
      write_request[way] = init_active || (valid6 && !retry6 && way_write6[way]);
      write_new[way] = !init_active && way_new6[way];
      write_clear[way] = init_active || way_clear6[way];
    end
  end

  assign inject_done = write_inject != '0;

  // Push snoop-out words, an invalidation ahead of a completion
  logic [39:0] victim_line;
  logic [39:0] global_line;
  logic [63:0] victim_word;
  logic [63:0] complete_word;

  assign victim_line = {victim_tag6, operation6.line[13:3], slice_bits};
  assign global_line = {global_tag6, operation6.line[13:3], slice_bits};
  assign victim_word = snoop_word(SNOOP_INV, 1'b0, victim_cores6, 8'(victim_index6), victim_line);
  assign complete_word = snoop_word(SNOOP_CMP, complete_unique6, 4'b0001 << operation6.core, operation6.id, operation6.line)
                       | (64'(uncorrectable6) << SNOOP_ERROR_BIT);

  always_comb begin
    for (int cluster = 0; cluster < 4; cluster++) begin
      logic        own_complete;
      logic        first_invalidate;
      logic [63:0] line_word;
      logic [63:0] global_word_out;
      own_complete = complete6 && operation6.cluster == 2'(cluster);
      first_invalidate = invalidate_line6[cluster] || invalidate_victim6[cluster];
      line_word = snoop_word(SNOOP_INV, 1'b0, line_cores6[cluster], 8'(other_index6), operation6.line);
      global_word_out = snoop_word(SNOOP_INV, 1'b0, global_cores6[cluster], 8'(other_index6), global_line);
      push_first[cluster] = valid6 && (first_invalidate || invalidate_global6[cluster] || own_complete);
      if (invalidate_line6[cluster]) begin
        push_first_data[cluster] = line_word;
      end
      else if (invalidate_victim6[cluster]) begin
        push_first_data[cluster] = victim_word;
      end
      else if (invalidate_global6[cluster]) begin
        push_first_data[cluster] = global_word_out;
      end
      else begin
        push_first_data[cluster] = complete_word;
      end
      push_second[cluster] = valid6 && ((first_invalidate && invalidate_global6[cluster]) || ((first_invalidate || invalidate_global6[cluster]) && own_complete));
      push_second_data[cluster] = first_invalidate && invalidate_global6[cluster] ? global_word_out : complete_word;
    end
  end

  // Write tracker entries
  always_comb begin
    allocate_entry = '0;
    allocate_entry[0].kind = TRACK_CLUSTER_VICTIM;
    allocate_entry[0].line = victim_line;
    allocate_entry[0].pending = invalidate_victim6;
    allocate_entry[0].hold_global = victim_held_found6;
    allocate_entry[0].global_way = victim_held_way6;
    allocate_entry[0].cluster = victim_owner6;
    allocate_entry[1].kind = track_kind_t'(other_kind6);
    allocate_entry[1].line = other_kind6 == TRACK_GLOBAL_VICTIM ? global_line : operation6.line;
    allocate_entry[1].pending = other_kind6 == TRACK_GLOBAL_VICTIM ? invalidate_global6 : invalidate_line6;
    allocate_entry[1].hold_cluster = other_kind6 == TRACK_WAIT_CMP;
    allocate_entry[1].cluster_way = held_cluster_way6;
    allocate_entry[1].hold_global = other_kind6 == TRACK_WAIT_CMP;
    allocate_entry[1].global_way = held_global_way6;
    allocate_entry[1].cluster = operation6.cluster;
    allocate_entry[1].core = operation6.core;
    allocate_entry[1].id = operation6.id;
    allocate_entry[1].flag = other_kind6 == TRACK_SNOOP ? snoop_hit6 : complete_unique6;
  end

  assign allocate = {valid6 && allocate_other6, valid6 && allocate_victim6};
  assign allocate_index = {other_index6, victim_index6};
  assign release_valid = valid6 && operation6.kind == OP_COMPLETE;
  assign release_index = INDEX_WIDTH'(operation6.id);

  // Report events and errors
  assign count_request = valid6 && complete6;
  assign count_hit = valid6 && hit6;
  assign count_cluster_victim = valid6 && allocate_victim6;
  assign count_global_victim = valid6 && global_victim6;
  assign count_remote_snoop = valid6 && !retry6 && operation6.kind == OP_SNOOP;
  assign count_corrected = valid6 && corrected6;
  assign count_uncorrectable = valid6 && uncorrectable6;
  assign error_valid = valid6 && (corrected6 || uncorrectable6);
  assign error_uncorrectable = uncorrectable6;
  assign error_way = error_way6;
  assign error_set = operation6.line[13:3];

  // Show the stages to ingress
  assign stage_valid = {valid6, valid5, valid4, valid3, valid2};
  assign stage_operation = {operation6, operation5, operation4, operation3, operation2};
  assign stage2_free_seen = free_seen2;
  assign stage6_free_seen = free_seen6 || retry_soon6;
  assign stage6_retry = retry6;
  assign stage6_damaged_pick = damaged_pick6;

  // The way banks hold their flags until the next read is captured at the
  // end of P6, so the flags in P6 are still this operation's.
  assign stage6_damaged = way_uncorrectable;

  // Check the pipeline
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(valid5 && valid6))
        else $error("sf_filter_pipe: operations one cycle apart");
      for (int cluster = 0; cluster < 4; cluster++) begin
        assert (!valid6 || 3'(invalidate_line6[cluster]) + 3'(invalidate_victim6[cluster]) + 3'(invalidate_global6[cluster]) + 3'(complete6 && operation6.cluster == 2'(cluster)) <= 3'd2)
          else $error("sf_filter_pipe: more than two snoop-out words for one cluster");
      end
      for (int way = 0; way < WAYS; way++) begin
        assert (!(write_request[way] && !init_active && way_uncorrectable[way] && !(operation6.kind == OP_FLUSH && operation6.flush_way[way])))
          else $error("sf_filter_pipe: uncorrectable word in way %0d written back by an operation other than its flush", way);
      end
    end
  end

endmodule
