// Back-invalidation engine

module sf_backinv
  import sf_pkg::*;
#(
  parameter int ENTRIES = 16,
  localparam int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_enable,
  input  logic                   slot,
  input  logic [ENTRIES-1:0]     complete_ready,
  input  logic [ENTRIES-1:0]     action_ready,
  output logic [INDEX_WIDTH-1:0] read_index,
  input  track_entry_t           read_entry,
  output logic                   complete_valid,
  output logic [INDEX_WIDTH-1:0] complete_index,
  output logic [39:0]            complete_line,
  output logic [1:0]             complete_cluster,
  input  logic                   complete_taken,
  input  logic                   response_busy,
  output logic                   cmp_push,
  output logic [1:0]             cmp_cluster,
  output logic [63:0]            cmp_word,
  output logic                   link_push,
  output logic [127:0]           link_flit,
  output logic                   release_valid,
  output logic [INDEX_WIDTH-1:0] release_index,
  output logic                   count_request
);

  // Pick the lowest ready entry: a completion in issue cycles, an action in
  // the others
  logic [INDEX_WIDTH-1:0] complete_pick;
  logic [INDEX_WIDTH-1:0] action_pick;
  logic                   action_valid;
  logic                   load_offer;
  logic                   load_action;

  always_comb begin
    complete_pick = '0;
    action_pick = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (complete_ready[index]) begin
        complete_pick = INDEX_WIDTH'(index);
      end
      if (action_ready[index]) begin
        action_pick = INDEX_WIDTH'(index);
      end
    end
  end

  assign load_offer = slot && !complete_valid && complete_ready != '0;
  assign load_action = !slot && !action_valid && action_ready != '0;
  assign read_index = slot ? complete_pick : action_pick;

  // Offer a completion operation until ingress takes it
  logic offer_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      complete_valid <= 1'b0;
    end
    else if (load_offer) begin
      complete_valid <= 1'b1;
    end
    else if (complete_taken) begin
      complete_valid <= 1'b0;
    end
  end

  sf_clock_gate u_offer_gate (
    .clk        (clk),
    .enable     (load_offer),
    .test_enable(test_enable),
    .gated_clk  (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    complete_index <= complete_pick;
    complete_line <= read_entry.line;
    complete_cluster <= read_entry.cluster;
  end

  // Action register. A completion word is pushed in the issue cycle after the
  // pick, so that it never meets a P6 push and ingress sees it in its space
  // check. A snoop response waits while a configuration response is pushed.
  track_kind_t            action_kind;
  logic [INDEX_WIDTH-1:0] action_index;
  logic [39:0]            action_line;
  logic [1:0]             action_cluster;
  logic [1:0]             action_core;
  logic [7:0]             action_id;
  logic                   action_flag;
  logic                   action_done;
  logic                   action_clk;

  assign action_done = action_valid && !(action_kind == TRACK_SNOOP && response_busy);

  always_ff @(posedge clk) begin
    if (rst) begin
      action_valid <= 1'b0;
    end
    else if (load_action) begin
      action_valid <= 1'b1;
    end
    else if (action_done) begin
      action_valid <= 1'b0;
    end
  end

  sf_clock_gate u_action_gate (
    .clk        (clk),
    .enable     (load_action),
    .test_enable(test_enable),
    .gated_clk  (action_clk)
  );

  always_ff @(posedge action_clk) begin
    action_kind <= read_entry.kind;
    action_index <= action_pick;
    action_line <= read_entry.line;
    action_cluster <= read_entry.cluster;
    action_core <= read_entry.core;
    action_id <= read_entry.id;
    action_flag <= read_entry.flag;
  end

  assign cmp_push = action_valid && action_kind == TRACK_WAIT_CMP;
  assign cmp_cluster = action_cluster;
  assign cmp_word = snoop_word(SNOOP_CMP, action_flag, 4'b0001 << action_core, action_id, action_line);
  assign link_push = action_valid && action_kind == TRACK_SNOOP;
  assign link_flit = {71'd0, action_flag, action_line, action_id, 4'd0, FLIT_RSNP_RSP};
  assign release_valid = action_done;
  assign release_index = action_index;
  assign count_request = cmp_push;

  // Check the push cycle
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!cmp_push || slot)
        else $error("sf_backinv: completion pushed outside an issue cycle");
    end
  end

endmodule
