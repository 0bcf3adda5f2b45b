// Filter types

package sf_pkg;

  // Operation kinds. The first four equal the request opcode.
  typedef enum logic [2:0] {
    OP_READ_SHARED = 3'd0,
    OP_READ_UNIQUE = 3'd1,
    OP_EVICT       = 3'd2,
    OP_IGNORE      = 3'd3,
    OP_SNOOP       = 3'd4,
    OP_COMPLETE    = 3'd5,
    OP_SCRUB       = 3'd6,
    OP_FLUSH       = 3'd7
  } op_kind_t;

  // Sources, one bit each, in priority order
  localparam int SOURCES = 7;
  localparam int SOURCE_COMPLETE = 0;
  localparam int SOURCE_WALKER = 1;
  localparam int SOURCE_LINK = 2;
  localparam int SOURCE_CLUSTER = 3;

  typedef struct packed {
    op_kind_t           kind;
    logic [SOURCES-1:0] source;
    logic [1:0]         cluster;
    logic [1:0]         core;
    logic [7:0]         id;
    logic [39:0]        line;
    logic [15:0]        flush_way;
    logic [9:0]         damaged_ways;
  } operation_t;

  // Ways are numbered as in ERR_STATUS: 0 to 7 global, then 8 + 2 * cluster + way
  localparam int WAYS = 16;
  localparam int GLOBAL_WAYS = 8;

  // Entry data bits. Cluster: state 31:30 (0 invalid, 1 shared, 2 unique),
  // presence 29:26, tag 25:0. Global: spare 31, valid 30, presence 29:26, tag 25:0.
  localparam int PRESENCE_LSB = 26;
  localparam logic [1:0] STATE_SHARED = 2'd1;
  localparam logic [1:0] STATE_UNIQUE = 2'd2;

  // Tracker entry kinds
  typedef enum logic [1:0] {
    TRACK_CLUSTER_VICTIM = 2'd0,
    TRACK_GLOBAL_VICTIM  = 2'd1,
    TRACK_WAIT_CMP       = 2'd2,
    TRACK_SNOOP          = 2'd3
  } track_kind_t;

  typedef struct packed {
    track_kind_t kind;
    logic [39:0] line;
    logic [3:0]  pending;
    logic        hold_cluster;
    logic [2:0]  cluster_way;
    logic        hold_global;
    logic [2:0]  global_way;
    logic [1:0]  cluster;
    logic [1:0]  core;
    logic [7:0]  id;
    logic        flag;
  } track_entry_t;

  // Message codes
  localparam logic [1:0] SNOOP_INV = 2'd0;
  localparam logic [1:0] SNOOP_CMP = 2'd1;
  localparam logic [3:0] FLIT_RSNP = 4'd1;
  localparam logic [3:0] FLIT_CFG_WR = 4'd2;
  localparam logic [3:0] FLIT_CFG_RD = 4'd3;
  localparam logic [3:0] FLIT_RSNP_RSP = 4'd4;
  localparam logic [3:0] FLIT_ERR = 4'd6;

  // Error bits of the CMP word and of the RSNP_RSP flit
  localparam int SNOOP_ERROR_BIT = 3;
  localparam int FLIT_ERROR_BIT = 57;

  // Map WAY_DISABLE bits to way numbers
  function automatic logic [15:0] ways_from_disable(logic [15:0] disable_bits);
    return {disable_bits[7:0], disable_bits[15:8]};
  endfunction

  function automatic logic [63:0] snoop_word(logic [1:0] kind, logic grant_unique, logic [3:0] cores, logic [7:0] id, logic [39:0] line);
    return {8'd0, line, id, cores, 1'b0, grant_unique, kind};
  endfunction

endpackage
