// Testbench package

`timescale 1ns/1ps

package sf_tb_pkg;

  // Request opcodes
  localparam int OP_RD_S = 0;
  localparam int OP_RD_U = 1;
  localparam int OP_EVICT = 2;
  localparam int OP_RESERVED = 3;

  // Snoop-out types
  localparam int SNP_INV = 0;
  localparam int SNP_CMP = 1;

  // Flit opcodes
  localparam int FL_RSNP = 1;
  localparam int FL_CFG_WR = 2;
  localparam int FL_CFG_RD = 3;
  localparam int FL_RSNP_RSP = 4;
  localparam int FL_CFG_RSP = 5;
  localparam int FL_ERR = 6;

  // Register addresses
  localparam int REG_WAY_DISABLE = 'h00;
  localparam int REG_SCRUB_CTRL = 'h04;
  localparam int REG_STATUS = 'h08;
  localparam int REG_ERR_STATUS = 'h0C;
  localparam int REG_ERR_INJECT = 'h10;
  localparam int REG_CNT_REQ = 'h20;
  localparam int REG_CNT_HIT = 'h24;
  localparam int REG_CNT_CVICT = 'h28;
  localparam int REG_CNT_GVICT = 'h2C;
  localparam int REG_CNT_RSNP = 'h30;
  localparam int REG_CNT_CORR = 'h34;
  localparam int REG_CNT_UNCORR = 'h38;

  // Reset values
  localparam logic [31:0] SCRUB_CTRL_RESET = 32'h0004_0001;

  // Sizes
  localparam int CLUSTERS = 4;
  localparam int CORES = 4;
  localparam int SETS = 2048;
  localparam int LINK_CREDITS = 8;
  localparam int STARTUP_CYCLES = 2048;

  // Tracker size, which the victims run and one protocol case fill exactly
  localparam int TRACKER_ENTRIES = 24;

  // Cycles that a reset pin takes to reach the logic behind it
  localparam int RESET_LATENCY = 4;

  // An acknowledge delay that no run reaches: a cluster holds the
  // acknowledges of a case until the case releases them
  localparam int ACK_HELD = 1000000;

  // Cycles that a request taken at its port, or a remote snoop sent on the
  // link, is left to wait before a case checks that it has not completed,
  // more than the link crossing, a pipeline pass and its response
  localparam int LINE_MATCH_WAIT = 40;

  // Cycles beyond 2048 x 8 that a one-way flush may take in the way_disable
  // run, for its first step and the STATUS reads that see its end
  localparam int FLUSH_RATE_MARGIN = 160;

  // Cycles from the walker's operation to its next, after a kill in P2, after
  // one that reached P6 with ways left in its step, and after a step's last
  localparam int FLUSH_AFTER_KILL = 4;
  localparam int FLUSH_WITHIN_STEP = 6;
  localparam int FLUSH_BETWEEN_STEPS = 8;

  // Error record
  int errors = 0;
  string first_error = "";

  // Slice bits of every line in a run. An entry keeps the tag and set alone, so
  // lines that differ only in bits 2 to 0 would share one entry.
  logic [2:0] slice_bits = 3'd0;

  // Random source
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void bench_error(string message);
    errors++;
    if (errors == 1) first_error = message;
    if (errors <= 20) $display("[%0t] CHECK FAILED: %s", $time, message);
  endfunction

  // Seed the generator
  function automatic void seed_random(int seed);
    slice_bits = 3'(seed * 5);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'h2545_F491_4F6C_DD1D);
    if (random_state == 0) random_state = 1;
  endfunction

  // Draw the next 32-bit value
  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  // Draw from 0 to limit - 1
  function automatic int random_below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  // Draw true with a percent chance
  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // Build and split line addresses
  function automatic logic [39:0] make_line(int set, longint tag);
    logic [39:0] line;
    line[2:0] = slice_bits;
    line[13:3] = set[10:0];
    line[39:14] = tag[25:0];
    return line;
  endfunction

  function automatic int line_set(logic [39:0] line);
    return int'(line[13:3]);
  endfunction

  // Request word
  function automatic logic [63:0] make_request(int op, int core, int txn, logic [39:0] line);
    logic [63:0] word;
    word = '0;
    word[1:0] = op[1:0];
    word[3:2] = core[1:0];
    word[11:4] = txn[7:0];
    word[51:12] = line;
    return word;
  endfunction

  // Acknowledge word
  function automatic logic [15:0] make_ack(int id);
    return {8'h00, id[7:0]};
  endfunction

  // Flit words
  function automatic logic [127:0] make_rsnp(int id, logic [39:0] line);
    logic [127:0] flit;
    flit = '0;
    flit[3:0] = FL_RSNP;
    flit[15:8] = id[7:0];
    flit[55:16] = line;
    return flit;
  endfunction

  function automatic logic [127:0] make_cfg(int op, int id, int address, logic [31:0] data);
    logic [127:0] flit;
    flit = '0;
    flit[3:0] = op[3:0];
    flit[15:8] = id[7:0];
    flit[71:64] = address[7:0];
    flit[103:72] = data;
    return flit;
  endfunction

  function automatic string op_name(int op);
    case (op)
      OP_RD_S: return "RD_S";
      OP_RD_U: return "RD_U";
      OP_EVICT: return "EVICT";
      default: return "RESERVED";
    endcase
  endfunction

endpackage
