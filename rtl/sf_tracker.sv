// In-flight tracker

module sf_tracker
  import sf_pkg::*;
#(
  parameter int ENTRIES = 16,
  localparam int INDEX_WIDTH = $clog2(ENTRIES),
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1)
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_enable,
  input  logic [39:0]                 compare_line,
  output logic                        line_match,
  output logic [15:0]                 held_ways,
  input  logic [1:0]                  allocate,
  input  logic [1:0][INDEX_WIDTH-1:0] allocate_index,
  input  track_entry_t [1:0]          allocate_entry,
  output logic [INDEX_WIDTH-1:0]      free_first,
  output logic [INDEX_WIDTH-1:0]      free_second,
  output logic [COUNT_WIDTH-1:0]      free_count,
  output logic [COUNT_WIDTH-1:0]      live_count,
  input  logic                        completing_set,
  input  logic [INDEX_WIDTH-1:0]      completing_set_index,
  input  logic                        completing_clear,
  input  logic [INDEX_WIDTH-1:0]      completing_clear_index,
  input  logic                        pipe_release,
  input  logic [INDEX_WIDTH-1:0]      pipe_release_index,
  input  logic                        action_release,
  input  logic [INDEX_WIDTH-1:0]      action_release_index,
  output logic                        free_event,
  input  logic [3:0]                  ack_strobe,
  input  logic [3:0][7:0]             ack_index,
  input  logic [3:0]                  queue_ok,
  output logic [ENTRIES-1:0]          complete_ready,
  output logic [ENTRIES-1:0]          action_ready,
  input  logic [INDEX_WIDTH-1:0]      read_index,
  output track_entry_t                read_entry
);

  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] live_next;
  logic [ENTRIES-1:0] written;
  logic [ENTRIES-1:0] completing;
  logic [3:0]         pending [ENTRIES];
  track_entry_t       entry [ENTRIES];

  // Store entries
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [1:0] write_port;
    logic       entry_clk;
    logic [3:0] acked;
    logic       released;
    track_entry_t stored;

    always_comb begin
      for (int port = 0; port < 2; port++) begin
        write_port[port] = allocate[port] && allocate_index[port] == INDEX_WIDTH'(index);
      end
      for (int cluster = 0; cluster < 4; cluster++) begin
        acked[cluster] = ack_strobe[cluster] && ack_index[cluster] == 8'(index);
      end
    end

    assign released = (pipe_release && pipe_release_index == INDEX_WIDTH'(index)) || (action_release && action_release_index == INDEX_WIDTH'(index));

    sf_clock_gate u_gate (
      .clk        (clk),
      .enable     (|write_port),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_port[1] ? allocate_entry[1] : allocate_entry[0];
    end

    assign entry[index] = stored;

    assign written[index] = |write_port;
    assign live_next[index] = written[index] || (live[index] && !released);

    // Live, completion and acknowledge state. Acknowledges for an entry that
    // is not live are dropped.
    always_ff @(posedge clk) begin
      if (rst) begin
        live[index] <= 1'b0;
        completing[index] <= 1'b0;
        pending[index] <= '0;
      end
      else if (written[index]) begin
        live[index] <= 1'b1;
        completing[index] <= 1'b0;
        pending[index] <= write_port[1] ? allocate_entry[1].pending : allocate_entry[0].pending;
      end
      else begin
        live[index] <= live_next[index];
        if (completing_set && completing_set_index == INDEX_WIDTH'(index)) begin
          completing[index] <= 1'b1;
        end
        else if (completing_clear && completing_clear_index == INDEX_WIDTH'(index)) begin
          completing[index] <= 1'b0;
        end
        if (live[index]) begin
          pending[index] <= pending[index] & ~acked;
        end
      end
    end

    // Offer entries whose acknowledges are all back
    always_comb begin
      complete_ready[index] = 1'b0;
      action_ready[index] = 1'b0;
      if (live[index] && pending[index] == '0 && !completing[index]) begin
        case (entry[index].kind)
          TRACK_CLUSTER_VICTIM: complete_ready[index] = 1'b1;
          TRACK_WAIT_CMP:       action_ready[index] = queue_ok[entry[index].cluster];
          default:              action_ready[index] = 1'b1;
        endcase
      end
    end
  end

  assign free_event = pipe_release || action_release;

  // Keep the entries that were live, or written, in the issue cycle
  logic [ENTRIES-1:0] issue_live;
  logic [ENTRIES-1:0] issue_match_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_live <= '0;
      issue_match_live <= '0;
    end
    else begin
      issue_live <= live;
      issue_match_live <= live | written;
    end
  end

  // Compare the issued line in P2 against the entries as they stood at issue.
  // An entry written at the end of the issue cycle is the allocation that P6
  // registered then, so it takes part in the line match but holds no way.
  always_comb begin
    line_match = 1'b0;
    held_ways = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (issue_match_live[index] && entry[index].line == compare_line) begin
        line_match = 1'b1;
      end
      if (issue_live[index] && entry[index].line[13:3] == compare_line[13:3]) begin
        if (entry[index].hold_global) begin
          held_ways[{1'b0, entry[index].global_way}] = 1'b1;
        end
        if (entry[index].hold_cluster) begin
          held_ways[{1'b1, entry[index].cluster_way}] = 1'b1;
        end
      end
    end
  end

  // Find two free entries and count them
  always_comb begin
    free_first = '0;
    free_second = '0;
    for (int index = ENTRIES - 1; index >= 0; index--) begin
      if (!live[index]) begin
        free_second = free_first;
        free_first = INDEX_WIDTH'(index);
      end
    end
  end

  // Count free entries up and down. Allocations take free entries and
  // releases free live ones, as the checks below assert.
  logic [1:0] allocations;
  logic [1:0] releases;

  assign allocations = 2'(allocate[0]) + 2'(allocate[1]);
  assign releases = 2'(pipe_release) + 2'(action_release);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= COUNT_WIDTH'(ENTRIES);
    end
    else begin
      free_count <= free_count - COUNT_WIDTH'(allocations) + COUNT_WIDTH'(releases);
    end
  end

  assign live_count = COUNT_WIDTH'(ENTRIES) - free_count;

  // Read an entry for the back-invalidation engine. The select compares each
  // index, because an entry count that is not a power of two leaves index
  // values past the end, which a plain array read leaves undefined.
  always_comb begin
    read_entry = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (read_index == INDEX_WIDTH'(index)) begin
        read_entry = entry[index];
        read_entry.pending = pending[index];
      end
    end
  end

  // Check allocation
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int port = 0; port < 2; port++) begin
        assert (!allocate[port] || !live[allocate_index[port]])
          else $error("sf_tracker: allocation found the tracker full");
      end
      assert (!(allocate[0] && allocate[1] && allocate_index[0] == allocate_index[1]))
        else $error("sf_tracker: two allocations of one entry");
      assert (!pipe_release || live[pipe_release_index])
        else $error("sf_tracker: completion released a free entry");
      assert (!action_release || live[action_release_index])
        else $error("sf_tracker: action released a free entry");
      assert (!(pipe_release && action_release && pipe_release_index == action_release_index))
        else $error("sf_tracker: two releases of one entry");
    end
  end

endmodule
