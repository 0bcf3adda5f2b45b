// Reference model of the slice

`timescale 1ns/1ps

module sf_ref_model
  import sf_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [3:0] req_valid,
  input logic [3:0] req_ready,
  input logic [3:0][63:0] req_data,
  input logic [3:0] snp_valid,
  input logic [3:0] snp_ready,
  input logic [3:0][63:0] snp_data,
  input logic [3:0] ack_valid,
  input logic [3:0][15:0] ack_data
);

  // Copies held by the cores, two bits a core (0 invalid, 1 shared, 2 unique)
  bit [31:0] copies [longint];
  bit [15:0] pending [longint];
  bit [15:0] evicting [longint];
  realtime granted [longint];
  bit lost [longint];

  // Requests issued and not completed, keyed by cluster and txn
  logic [63:0] requests [int];
  bit taken [int];
  longint taken_cycle [int];
  logic [63:0] issued [4][$];
  int next_txn [4];

  // Invalidations not yet acknowledged, keyed by cluster and id
  logic [39:0] inv_line [int];
  bit [3:0] inv_cores [int];
  realtime last_inv [longint];

  // Activity by set
  int set_outstanding [SETS];
  realtime set_last_activity [SETS];

  // Remote snoops in flight, keyed by link id
  logic [39:0] rsnp_line [int];
  realtime rsnp_time [int];
  bit rsnp_quiet [int];
  bit [15:0] rsnp_holders [int];

  // Words with an uncorrectable error, keyed by set and way: 1 while the
  // word is known to be stored, 2 while a flush of its way may clear it
  int damage [int];
  int inject_way;
  bit inject_double;
  bit status_uncorrectable;
  longint uncorrectable_responses;
  int error_reports;
  logic [31:0] last_report;

  // Register shadow
  logic [31:0] way_disable;
  logic [31:0] settled_disable;
  logic [31:0] scrub_ctrl;
  bit way_disable_known;
  bit scrub_ctrl_known;

  // Figures
  longint cycle;
  longint accepted_total;
  longint cmp_total;
  longint inv_total;
  longint ack_total;
  longint rsnp_hits;
  int latency_max;
  int latency_min;
  int last_latency;
  int last_inv_cluster;
  int last_inv_id;
  bit [3:0] last_inv_cores;
  logic [39:0] last_inv_line;
  int live_max;
  longint rise_cycle;
  longint first_ready_cycle [4];
  longint first_accept_cycle [4];
  int latency_count;
  bit reset_acted;
  bit verbose;
  int since_fall;
  int since_rise;
  int since_pin_fall;

  // Samples of the cycle before
  logic [3:0] ready_before;
  logic [3:0] snp_valid_before;
  logic [3:0][63:0] snp_data_before;

  initial begin
    cycle = 0;
    accepted_total = 0;
    cmp_total = 0;
    inv_total = 0;
    ack_total = 0;
    rsnp_hits = 0;
    uncorrectable_responses = 0;
    error_reports = 0;
    last_report = '0;
    latency_max = 0;
    latency_min = 1000;
    latency_count = 0;
    last_latency = 0;
    last_inv_cluster = -1;
    last_inv_id = -1;
    last_inv_cores = '0;
    last_inv_line = '0;
    live_max = 0;
    rise_cycle = 0;
    for (int c = 0; c < 4; c++) begin
      first_ready_cycle[c] = -1;
      first_accept_cycle[c] = -1;
    end
    reset_acted = 0;
    verbose = $test$plusargs("verbose");
    since_fall = 0;
    since_rise = 0;
    since_pin_fall = 0;
    ready_before = '0;
    snp_valid_before = '0;
    snp_data_before = '0;
    for (int c = 0; c < 4; c++) next_txn[c] = 0;
    for (int s = 0; s < SETS; s++) begin
      set_outstanding[s] = 0;
      set_last_activity[s] = 0;
    end
    reset_registers();
  end

  always @(posedge clk) cycle <= cycle + 1;

  function automatic int core_index(int cluster, int core);
    return cluster * CORES + core;
  endfunction

  function automatic longint grant_key(logic [39:0] line, int index);
    return (longint'(line) << 4) | longint'(index);
  endfunction

  // Core copies

  function automatic int copy_state(logic [39:0] line, int cluster, int core);
    if (!copies.exists(line)) return 0;
    return int'(copies[line][2 * core_index(cluster, core) +: 2]);
  endfunction

  function automatic void set_copy(logic [39:0] line, int cluster, int core, int state);
    bit [31:0] bits;
    bits = copies.exists(line) ? copies[line] : '0;
    bits[2 * core_index(cluster, core) +: 2] = state[1:0];
    copies[line] = bits;
  endfunction

  function automatic bit core_busy(logic [39:0] line, int cluster, int core);
    int index = core_index(cluster, core);
    if (pending.exists(line) && pending[line][index]) return 1;
    if (evicting.exists(line) && evicting[line][index]) return 1;
    return 0;
  endfunction

  function automatic bit [15:0] holders(logic [39:0] line);
    bit [15:0] mask = '0;
    if (copies.exists(line))
      for (int i = 0; i < 16; i++)
        mask[i] = copies[line][2 * i +: 2] != 0;
    return mask;
  endfunction

  function automatic bit line_idle(logic [39:0] line);
    if (pending.exists(line) && pending[line] != 0) return 0;
    if (evicting.exists(line) && evicting[line] != 0) return 0;
    return 1;
  endfunction

  function automatic bit is_lost(logic [39:0] line);
    return lost.exists(line);
  endfunction

  function automatic void mark_lost(logic [39:0] line);
    lost[line] = 1;
  endfunction

  // Request issue

  function automatic int allocate_txn(int cluster);
    for (int i = 0; i < 256; i++) begin
      int txn = (next_txn[cluster] + i) % 256;
      if (!requests.exists(cluster * 256 + txn)) begin
        next_txn[cluster] = (txn + 1) % 256;
        return txn;
      end
    end
    return -1;
  endfunction

  function automatic int outstanding_in(int cluster);
    int count = 0;
    foreach (requests[key])
      if (key / 256 == cluster) count++;
    return count;
  endfunction

  // Record a request that a core places in its cluster's queue
  function automatic logic [63:0] issue(int cluster, int core, int op, logic [39:0] line, int txn);
    logic [63:0] word;
    int index = core_index(cluster, core);
    bit [15:0] bits;
    word = make_request(op, core, txn, line);
    if (core_busy(line, cluster, core))
      bench_error($sformatf("bench issued a second request of core %0d.%0d for line %h", cluster, core, line));
    if (op == OP_EVICT) begin
      set_copy(line, cluster, core, 0);
      bits = evicting.exists(line) ? evicting[line] : '0;
      bits[index] = 1;
      evicting[line] = bits;
    end else begin
      bits = pending.exists(line) ? pending[line] : '0;
      bits[index] = 1;
      pending[line] = bits;
    end
    requests[cluster * 256 + txn] = word;
    taken[cluster * 256 + txn] = 0;
    issued[cluster].push_back(word);
    set_outstanding[line_set(line)]++;
    set_last_activity[line_set(line)] = $realtime;
    foreach (rsnp_line[id])
      if (rsnp_line[id] == line) rsnp_quiet[id] = 0;
    return word;
  endfunction

  function automatic bit request_done(int cluster, int txn);
    return !requests.exists(cluster * 256 + txn);
  endfunction

  function automatic int requests_outstanding();
    return requests.num();
  endfunction

  function automatic int invs_unacked();
    return inv_line.num();
  endfunction

  function automatic int rsnps_outstanding();
    return rsnp_line.num();
  endfunction

  // Drop the clusters' state, as a clk reset resets their caches
  function automatic void reset_clusters();
    copies.delete();
    pending.delete();
    evicting.delete();
    granted.delete();
    lost.delete();
    requests.delete();
    taken.delete();
    taken_cycle.delete();
    for (int c = 0; c < 4; c++) issued[c].delete();
    inv_line.delete();
    inv_cores.delete();
    for (int s = 0; s < SETS; s++) set_outstanding[s] = 0;
    damage.delete();
  endfunction

  function automatic void reset_registers();
    inject_way = -1;
    inject_double = 0;
    status_uncorrectable = 0;
    way_disable = '0;
    settled_disable = '0;
    scrub_ctrl = SCRUB_CTRL_RESET;
    way_disable_known = 1;
    scrub_ctrl_known = 1;
  endfunction

  function automatic void clear_latency();
    latency_max = 0;
    latency_min = 1000;
    latency_count = 0;
  endfunction

  // Port monitor

  always @(negedge clk) begin
    bit process;

    // Track the clk reset
    // A pulse as short as two cycles rises before the reset takes effect, so
    // the cycles from the fall are counted through the rise as well.
    if (!rst_n) begin
      since_rise = 0;
      if (since_fall == 0) begin
        reset_clusters();
        reset_registers();
        since_pin_fall = 0;
      end
      if (since_fall < 1000000) since_fall++;
      if (since_fall >= RESET_LATENCY) reset_acted = 1;
    end else begin
      if (since_rise == 0) begin
        rise_cycle = cycle;
        for (int c = 0; c < 4; c++) begin
          first_ready_cycle[c] = -1;
          first_accept_cycle[c] = -1;
        end
      end
      since_fall = 0;
      if (since_rise < 1000000) since_rise++;
    end
    if (since_pin_fall < 1000000) since_pin_fall++;
    process = rst_n && since_rise > 1 && since_pin_fall > RESET_LATENCY;

    // Check outputs for unknown values
    if (reset_acted)
      for (int c = 0; c < 4; c++) begin
        if ($isunknown(req_ready[c]) || $isunknown(snp_valid[c]))
          bench_error($sformatf("cluster %0d control output unknown", c));
        if (snp_valid[c] && $isunknown(snp_data[c]))
          bench_error($sformatf("cluster %0d snoop word unknown while valid", c));
      end

    // Check that nothing moves while the clk domain is in reset or starting up
    if ((!rst_n && since_fall > RESET_LATENCY)
        || (rst_n && reset_acted && since_rise <= STARTUP_CYCLES && since_pin_fall > RESET_LATENCY))
      for (int c = 0; c < 4; c++) begin
        if (req_ready[c])
          bench_error($sformatf("cl%0d_req_ready high %s", c,
                                rst_n ? $sformatf("%0d cycles after rst_n rose, before the start-up write ended", since_rise)
                                      : "while rst_n is low"));
        if (snp_valid[c])
          bench_error($sformatf("cl%0d_snp_valid high %s", c, rst_n ? "during the start-up write" : "while rst_n is low"));
      end

    // Note when each port first takes requests after a reset
    for (int c = 0; c < 4; c++)
      if (rst_n && req_ready[c] && first_ready_cycle[c] < 0) first_ready_cycle[c] = cycle;

    // Handle requests taken at the edge just passed
    for (int c = 0; c < 4; c++)
      if (req_valid[c] && ready_before[c] && process) accept(c, req_data[c]);

    // Handle snoop-out words taken at the edge just passed
    for (int c = 0; c < 4; c++)
      if (snp_valid_before[c] && snp_ready[c] && process) snoop(c, snp_data_before[c]);

    // Handle acknowledges
    for (int c = 0; c < 4; c++)
      if (ack_valid[c] && process && since_rise > STARTUP_CYCLES) acknowledge(c, ack_data[c]);

    ready_before = req_ready;
    snp_valid_before = snp_valid;
    snp_data_before = snp_data;
  end

  function automatic void accept(int cluster, logic [63:0] word);
    int key;
    if (issued[cluster].size() == 0) begin
      bench_error($sformatf("cluster %0d request taken that the bench never issued: %h", cluster, word));
      return;
    end
    if (issued[cluster][0] !== word)
      bench_error($sformatf("cluster %0d request taken out of order: %h, expected %h", cluster, word, issued[cluster][0]));
    void'(issued[cluster].pop_front());
    key = cluster * 256 + int'(word[11:4]);
    if (verbose) $display("[%0t] cl%0d req  %s core %0d txn %0d line %h", $time, cluster, op_name(int'(word[1:0])),
                          word[3:2], word[11:4], word[51:12]);
    taken[key] = 1;
    taken_cycle[key] = cycle - 1;
    accepted_total++;
    if (first_accept_cycle[cluster] < 0) first_accept_cycle[cluster] = cycle - 1;
  endfunction

  function automatic void snoop(int cluster, logic [63:0] word);
    logic [39:0] line = word[55:16];
    int id = int'(word[15:8]);
    bit [3:0] cores = word[7:4];
    if (verbose) $display("[%0t] cl%0d %s cores %b id %0d unique %0d line %h", $time, cluster,
                          word[1:0] == 0 ? "INV" : "CMP", cores, id, word[2], line);
    if ((word[1:0] == SNP_INV && word[3:2] !== 2'b00) || word[63:56] !== 8'h00)
      bench_error($sformatf("cluster %0d snoop word has reserved bits set: %h", cluster, word));
    case (word[1:0])
      SNP_INV: invalidate(cluster, id, cores, line);
      SNP_CMP: complete(cluster, id, cores, word[2], word[3], line);
      default: bench_error($sformatf("cluster %0d snoop word has type %0d: %h", cluster, word[1:0], word));
    endcase
  endfunction

  function automatic void invalidate(int cluster, int id, bit [3:0] cores, logic [39:0] line);
    int key = cluster * 256 + id;
    inv_total++;
    if (cores == 0)
      bench_error($sformatf("INV to cluster %0d for line %h lists no core", cluster, line));
    for (int k = 0; k < 4; k++)
      if (cores[k]) begin
        int index = core_index(cluster, k);
        bit may_hold = copy_state(line, cluster, k) != 0 || (evicting.exists(line) && evicting[line][index]) || is_lost(line);
        if (!may_hold)
          bench_error($sformatf("INV %0d names core %0d.%0d for line %h, which neither holds it nor has an EVICT in flight",
                                id, cluster, k, line));
        set_copy(line, cluster, k, 0);
      end
    if (inv_line.exists(key))
      bench_error($sformatf("INV id %0d sent to cluster %0d again before its acknowledge", id, cluster));
    inv_line[key] = line;
    inv_cores[key] = cores;
    last_inv_cluster = cluster;
    last_inv_id = id;
    last_inv_cores = cores;
    last_inv_line = line;
    last_inv[line] = $realtime;
    set_last_activity[line_set(line)] = $realtime;
  endfunction

  function automatic void complete(int cluster, int txn, bit [3:0] cores, bit unique_copy, bit error, logic [39:0] line);
    int key = cluster * 256 + txn;
    logic [63:0] word;
    int op;
    int core;
    int index;
    bit [15:0] others;
    bit [15:0] bits;
    int latency;
    cmp_total++;
    if (!requests.exists(key) || !taken[key]) begin
      bench_error($sformatf("CMP to cluster %0d with txn %0d matches no request taken", cluster, txn));
      return;
    end
    word = requests[key];
    op = int'(word[1:0]);
    core = int'(word[3:2]);
    index = core_index(cluster, core);
    if (cores != 4'(1 << core))
      bench_error($sformatf("CMP txn %0d to cluster %0d has cores %b, request was from core %0d", txn, cluster, cores, core));
    if (line !== word[51:12])
      bench_error($sformatf("CMP txn %0d to cluster %0d has line %h, request had %h", txn, cluster, line, word[51:12]));
    if (unique_copy !== (op == OP_RD_U))
      bench_error($sformatf("CMP txn %0d (%s) to cluster %0d has unique %0d", txn, op_name(op), cluster, unique_copy));
    latency = int'(cycle - 1 - taken_cycle[key]);
    last_latency = latency;
    if (latency > latency_max) latency_max = latency;
    if (latency < latency_min) latency_min = latency;
    latency_count++;
    line = word[51:12];
    others = holders(line);
    others[index] = 0;
    check_error_bit($sformatf("CMP txn %0d to cluster %0d", txn, cluster), line, error);
    if (error && !is_lost(line) && others != 0) begin
      if (verbose) $display("[%0t] line %h may have copies that the slice no longer tracks", $time, line);
      mark_lost(line);
    end
    if (!is_lost(line))
      case (op)
        OP_RD_S:
          for (int i = 0; i < 16; i++)
            if (i != index && copies.exists(line) && copies[line][2 * i +: 2] == 2)
              bench_error($sformatf("CMP shared for line %h to core %0d.%0d while core %0d.%0d holds it unique",
                                    line, cluster, core, i / 4, i % 4));
        OP_RD_U:
          if (others != 0)
            bench_error($sformatf("CMP unique for line %h to core %0d.%0d while cores %b still hold it",
                                  line, cluster, core, others));
        default: ;
      endcase
    case (op)
      OP_RD_S, OP_RD_U: begin
        set_copy(line, cluster, core, op == OP_RD_U ? 2 : 1);
        granted[grant_key(line, index)] = $realtime;
        bits = pending[line];
        bits[index] = 0;
        pending[line] = bits;
      end
      OP_EVICT: begin
        bits = evicting[line];
        bits[index] = 0;
        evicting[line] = bits;
      end
      default: begin
        bits = pending[line];
        bits[index] = 0;
        pending[line] = bits;
      end
    endcase
    requests.delete(key);
    taken.delete(key);
    taken_cycle.delete(key);
    set_outstanding[line_set(line)]--;
    set_last_activity[line_set(line)] = $realtime;
  endfunction

  function automatic void acknowledge(int cluster, logic [15:0] word);
    int key = cluster * 256 + int'(word[7:0]);
    ack_total++;
    if (verbose) $display("[%0t] cl%0d ack  id %0d", $time, cluster, word[7:0]);
    if (!inv_line.exists(key)) begin
      bench_error($sformatf("cluster %0d acknowledged id %0d, which has no INV waiting", cluster, word[7:0]));
      return;
    end
    inv_line.delete(key);
    inv_cores.delete(key);
  endfunction

  // Remote snoops

  // Judge the hit bit exactly only where no request, INV or flush has touched
  // the set for 100 fclk cycles, because a victim INV still queued in the
  // slice can remove a copy ahead of the snoop.
  function automatic void rsnp_sent(int id, logic [39:0] line);
    int set = line_set(line);
    bit quiet;
    quiet = line_idle(line) && set_outstanding[set] == 0 && !is_lost(line)
            && set_last_activity[set] + 100.0 * 1.25 < $realtime;
    foreach (inv_line[key])
      if (line_set(inv_line[key]) == set) quiet = 0;
    foreach (rsnp_line[other])
      if (rsnp_line[other] == line) begin
        quiet = 0;
        rsnp_quiet[other] = 0;
      end
    if (way_disable != settled_disable) quiet = 0;
    rsnp_line[id] = line;
    rsnp_time[id] = $realtime;
    rsnp_quiet[id] = quiet;
    rsnp_holders[id] = holders(line);
  endfunction

  function automatic void rsnp_response(int id, logic [39:0] line, bit hit, bit error);
    realtime sent;
    bit [15:0] now_holding;
    if (!rsnp_line.exists(id)) begin
      bench_error($sformatf("RSNP_RSP id %0d matches no remote snoop in flight", id));
      return;
    end
    sent = rsnp_time[id];
    if (hit) rsnp_hits++;
    check_error_bit($sformatf("RSNP_RSP id %0d", id), line, error);
    if (error && !is_lost(line) && holders(line) != 0) mark_lost(line);
    if (!is_lost(line)) begin
      // Check that no copy from before the snoop is left
      now_holding = holders(line);
      for (int i = 0; i < 16; i++)
        if (now_holding[i] && granted.exists(grant_key(line, i)) && granted[grant_key(line, i)] <= sent)
          bench_error($sformatf("RSNP_RSP for line %h sent while core %0d.%0d still holds the copy it had before the snoop",
                                line, i / 4, i % 4));
      // Check that a hit was preceded by an invalidation
      if (hit && !(last_inv.exists(line) && last_inv[line] > sent))
        bench_error($sformatf("RSNP_RSP for line %h has hit set, but no INV for the line reached a cluster", line));
      // Check the hit bit exactly where nothing else touched the line
      if (rsnp_quiet[id] && hit != (rsnp_holders[id] != 0))
        bench_error($sformatf("RSNP_RSP for line %h has hit %0d, cores holding it at the snoop were %b",
                              line, hit, rsnp_holders[id]));
    end
    rsnp_line.delete(id);
    rsnp_time.delete(id);
    rsnp_quiet.delete(id);
    rsnp_holders.delete(id);
  endfunction

  function automatic void rsnp_cancel(int id);
    rsnp_line.delete(id);
    rsnp_time.delete(id);
    rsnp_quiet.delete(id);
    rsnp_holders.delete(id);
  endfunction

  // Configuration registers

  function automatic void cfg_write_sent(int address, logic [31:0] data);
    case (address)
      REG_WAY_DISABLE: begin
        way_disable = data & 32'h0000_FFFF;
        settled_disable = settled_disable & way_disable;
        way_disable_known = 1;
      end
      REG_SCRUB_CTRL: begin
        scrub_ctrl = data & 32'hFFFF_FF01;
        scrub_ctrl_known = 1;
      end
      REG_ERR_STATUS:
        if (data[1]) status_uncorrectable = 0;
      REG_ERR_INJECT: begin
        inject_way = data[0] ? int'(data[7:4]) : -1;
        inject_double = data[1];
      end
      default: ;
    endcase

    // A word in a way that is now disabled may be cleared by its flush
    foreach (damage[key])
      if (way_disabled(key % 16)) damage[key] = 2;
  endfunction

  function automatic void cfg_write_lost(int address);
    if (address == REG_WAY_DISABLE) way_disable_known = 0;
    if (address == REG_SCRUB_CTRL) scrub_ctrl_known = 0;
  endfunction

  // Mark the way-disable setting as reached once STATUS shows no flush
  function automatic void flush_settled();
    settled_disable = way_disable;
    foreach (damage[key])
      if (damage[key] == 2 && way_disabled(key % 16)) damage.delete(key);
  endfunction

  // Uncorrectable words

  // Ways are numbered as in ERR_STATUS: 0 to 7 global, then 8 + 2 * cluster + way
  function automatic bit way_disabled(int way);
    return way < 8 ? way_disable[8 + way] : way_disable[way - 8];
  endfunction

  // Note the word that an armed double-bit injection has just written. The
  // bench calls this once the operation that wrote the way has completed,
  // with the line that the entry held, so that its copies count as untracked.
  function automatic void damage_planted(int set, logic [39:0] line);
    if (inject_way < 0 || !inject_double) begin
      bench_error($sformatf("bench noted a damaged word in set %0d with no double-bit injection armed", set));
      return;
    end
    damage[set * 16 + inject_way] = 1;
    if (holders(line) != 0) mark_lost(line);
    if (verbose) $display("[%0t] model: way %0d of set %0d holds an uncorrectable word", $time, inject_way, set);
    inject_way = -1;
  endfunction

  // 0 for a set with no damaged word, 1 for one with a known damaged word,
  // and 2 where only a flush still in progress decides
  function automatic int set_damage(int set);
    int state = 0;
    for (int way = 0; way < 16; way++)
      if (damage.exists(set * 16 + way)) begin
        if (damage[set * 16 + way] == 1) return 1;
        state = 2;
      end
    return state;
  endfunction

  function automatic int damaged_ways(int set, int first, int count);
    int found = 0;
    for (int way = first; way < first + count; way++)
      if (damage.exists(set * 16 + way) && damage[set * 16 + way] == 1) found++;
    return found;
  endfunction

  // Check the error bit of a response against the damaged words of its set
  function automatic void check_error_bit(string what, logic [39:0] line, bit error);
    int state = set_damage(line_set(line));
    if (state == 1 && !error)
      bench_error($sformatf("%s for line %h has the error bit clear, but its set holds an uncorrectable word", what, line));
    if (state == 0 && error)
      bench_error($sformatf("%s for line %h has the error bit set, but its set holds no uncorrectable word", what, line));
    if (error) uncorrectable_responses++;
  endfunction

  // Check an ERR flit. ERR_STATUS bit 1 must have been clear before it, and
  // the way and set must hold a damaged word.
  function automatic void error_report(logic [31:0] status);
    int way = int'(status[11:8]);
    int set = int'(status[22:12]);
    error_reports++;
    last_report = status;
    if (status[1] !== 1'b1 || (status & ~32'h007F_FF03) != 0)
      bench_error($sformatf("ERR flit carries status %h", status));
    if (status_uncorrectable)
      bench_error($sformatf("ERR flit with status %h, but ERR_STATUS bit 1 was not cleared since the last one", status));
    if (!damage.exists(set * 16 + way))
      bench_error($sformatf("ERR flit names way %0d of set %0d, which holds no uncorrectable word", way, set));
    status_uncorrectable = 1;
  endfunction

  // Take the expected value when the read is sent, because reads and writes are served in order
  logic [31:0] read_expected [int];
  bit read_known [int];

  function automatic void cfg_read_sent(int id, int address);
    read_known[id] = 0;
    read_expected[id] = '0;
    if (address == REG_WAY_DISABLE) begin
      read_known[id] = way_disable_known;
      read_expected[id] = way_disable;
    end
    if (address == REG_SCRUB_CTRL) begin
      read_known[id] = scrub_ctrl_known;
      read_expected[id] = scrub_ctrl;
    end
  endfunction

  function automatic void cfg_read_check(int id, int address, logic [31:0] data);
    bit known = read_known.exists(id) && read_known[id];
    logic [31:0] expected = read_expected.exists(id) ? read_expected[id] : '0;
    read_known.delete(id);
    read_expected.delete(id);
    case (address)
      REG_WAY_DISABLE:
        if (known && data !== expected)
          bench_error($sformatf("WAY_DISABLE read %h, expected %h", data, expected));
      REG_SCRUB_CTRL:
        if (known && data !== expected)
          bench_error($sformatf("SCRUB_CTRL read %h, expected %h", data, expected));
      REG_STATUS: begin
        if (int'(data[12:8]) > live_max) live_max = int'(data[12:8]);
        if (data[0] !== 1'b1)
          bench_error($sformatf("STATUS read %h with the start-up write not done while the link is up", data));
        if ((data & ~32'h0000_1F03) != 0)
          bench_error($sformatf("STATUS read %h has reserved bits set", data));
      end
      REG_ERR_STATUS:
        if ((data & ~32'h007F_FF03) != 0)
          bench_error($sformatf("ERR_STATUS read %h has reserved bits set", data));
      REG_ERR_INJECT:
        if ((data & ~32'h0000_3FF3) != 0)
          bench_error($sformatf("ERR_INJECT read %h has reserved bits set", data));
      REG_CNT_REQ, REG_CNT_HIT, REG_CNT_CVICT, REG_CNT_GVICT, REG_CNT_RSNP, REG_CNT_CORR, REG_CNT_UNCORR: ;
      default:
        if (data !== 32'h0)
          bench_error($sformatf("unlisted register %h read %h, expected zero", address, data));
    endcase
  endfunction

  // Capacity at rest: every line that a cluster holds needs an enabled way in both levels
  function automatic void check_capacity();
    int cluster_lines [int];
    int global_lines [int];
    logic [31:0] disabled;
    int cluster_ways;
    int global_ways;
    disabled = way_disable & settled_disable;
    foreach (copies[line]) begin
      bit any = 0;
      if (is_lost(line)) continue;
      for (int c = 0; c < 4; c++)
        if (copies[line][8 * c +: 8] != 0) begin
          int key = c * SETS + line_set(line);
          cluster_lines[key] = cluster_lines.exists(key) ? cluster_lines[key] + 1 : 1;
          any = 1;
        end
      if (any)
        global_lines[line_set(line)] = global_lines.exists(line_set(line)) ? global_lines[line_set(line)] + 1 : 1;
    end
    foreach (cluster_lines[key]) begin
      int c = key / SETS;
      cluster_ways = 2 - int'(disabled[2 * c]) - int'(disabled[2 * c + 1])
                   - damaged_ways(key % SETS, 8 + 2 * c, 2) + damaged_disabled(key % SETS, 8 + 2 * c, 2, disabled);
      if (cluster_lines[key] > cluster_ways)
        bench_error($sformatf("cluster %0d holds %0d lines of set %0d, its filter has %0d enabled ways",
                              c, cluster_lines[key], key % SETS, cluster_ways));
    end
    foreach (global_lines[set]) begin
      global_ways = 8 - $countones(disabled[15:8]) - damaged_ways(set, 0, 8) + damaged_disabled(set, 0, 8, disabled);
      if (global_lines[set] > global_ways)
        bench_error($sformatf("the clusters hold %0d lines of set %0d, the global filter has %0d enabled ways",
                              global_lines[set], set, global_ways));
    end
  endfunction

  // Count damaged words in ways that the capacity check already takes as disabled
  function automatic int damaged_disabled(int set, int first, int count, logic [31:0] disabled);
    int found = 0;
    for (int way = first; way < first + count; way++)
      if (damage.exists(set * 16 + way) && damage[set * 16 + way] == 1 && (way < 8 ? disabled[8 + way] : disabled[way - 8]))
        found++;
    return found;
  endfunction

  function automatic int lines_held_in_set(int cluster, int set);
    int count = 0;
    foreach (copies[line])
      if (line_set(line) == set && copies[line][8 * cluster +: 8] != 0) count++;
    return count;
  endfunction

endmodule
