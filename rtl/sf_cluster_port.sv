// Cluster port

module sf_cluster_port #(
  parameter int SNOOP_DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         accept_enable,
  input  logic                         req_valid,
  output logic                         req_ready,
  input  logic [63:0]                  req_data,
  output logic                         snp_valid,
  input  logic                         snp_ready,
  output logic [63:0]                  snp_data,
  input  logic                         ack_valid,
  input  logic [15:0]                  ack_data,
  output logic                         pending_valid,
  output logic [63:0]                  pending_data,
  input  logic                         pending_pop,
  input  logic                         push_first,
  input  logic [63:0]                  push_first_data,
  input  logic                         push_second,
  input  logic [63:0]                  push_second_data,
  output logic [$clog2(SNOOP_DEPTH):0] queue_used,
  output logic                         ack_strobe,
  output logic [7:0]                   ack_index
);

  localparam int USED_WIDTH = $clog2(SNOOP_DEPTH) + 1;

  // Request buffer control. Two entries let req_ready come from a flip-flop.
  logic        request_take;
  logic [1:0]  request_held;
  logic [1:0]  request_held_next;
  logic [63:0] request_head;
  logic [63:0] request_second;
  logic        head_enable;
  logic        second_enable;
  logic        head_clk;
  logic        second_clk;

  assign request_take = req_valid && req_ready;
  assign head_enable = (!request_held[0] || pending_pop) && (request_held[1] || request_take);
  assign second_enable = request_take && request_held[0] && (!pending_pop || request_held[1]);

  always_comb begin
    case ({request_held[1], pending_pop, request_take})
      3'b001:  request_held_next = {request_held[0], 1'b1};
      3'b010:  request_held_next = 2'b00;
      3'b011:  request_held_next = 2'b01;
      3'b100:  request_held_next = 2'b11;
      3'b101:  request_held_next = 2'b11;
      3'b110:  request_held_next = 2'b01;
      3'b111:  request_held_next = 2'b11;
      default: request_held_next = request_held;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_held <= 2'b00;
      req_ready <= 1'b0;
    end
    else begin
      request_held <= request_held_next;
      req_ready <= accept_enable && !request_held_next[1];
    end
  end

  // Request registers
  sf_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_enable),
    .test_enable(1'b0),
    .gated_clk  (head_clk)
  );

  sf_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (second_enable),
    .test_enable(1'b0),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge head_clk) begin
    request_head <= request_held[1] ? request_second : req_data;
  end

  always_ff @(posedge second_clk) begin
    request_second <= req_data;
  end

  assign pending_valid = request_held[0];
  assign pending_data = request_head;

  // Snoop-out queue control. Entry 0 is the head and drives the port, and the
  // entries behind it move up by one on every word taken.
  logic                   queue_pop;
  logic                   push_any;
  logic                   push_both;
  logic [SNOOP_DEPTH-1:0] queue_held;
  logic [SNOOP_DEPTH-1:0] moved_held;
  logic [SNOOP_DEPTH-1:0] first_slot;
  logic [SNOOP_DEPTH-1:0] second_slot;
  logic [SNOOP_DEPTH-1:0] entry_enable;
  logic [SNOOP_DEPTH-1:0] entry_clk;
  logic [63:0]            queue_entry [SNOOP_DEPTH];

  assign queue_pop = queue_held[0] && snp_ready;
  assign push_any = push_first || push_second;
  assign push_both = push_first && push_second;

  always_comb begin
    for (int index = 0; index < SNOOP_DEPTH; index++) begin
      if (index == SNOOP_DEPTH - 1) begin
        moved_held[index] = queue_held[index] && !queue_pop;
      end
      else begin
        moved_held[index] = queue_pop ? queue_held[index + 1] : queue_held[index];
      end
    end
    for (int index = 0; index < SNOOP_DEPTH; index++) begin
      if (index == 0) begin
        first_slot[index] = !moved_held[index];
        second_slot[index] = 1'b0;
      end
      else begin
        first_slot[index] = !moved_held[index] && moved_held[index - 1];
        second_slot[index] = first_slot[index - 1];
      end
    end
    for (int index = 0; index < SNOOP_DEPTH; index++) begin
      entry_enable[index] = (moved_held[index] && queue_pop) || (first_slot[index] && push_any) || (second_slot[index] && push_both);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_held <= '0;
    end
    else begin
      queue_held <= moved_held | (first_slot & {SNOOP_DEPTH{push_any}}) | (second_slot & {SNOOP_DEPTH{push_both}});
    end
  end

  // Snoop-out entries
  for (genvar index = 0; index < SNOOP_DEPTH; index++) begin : g_entry
    sf_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_enable[index]),
      .test_enable(1'b0),
      .gated_clk  (entry_clk[index])
    );

    logic [63:0] stored;
    logic [63:0] behind;

    if (index == SNOOP_DEPTH - 1) begin : g_last
      assign behind = '0;
    end
    else begin : g_inner
      assign behind = queue_entry[index + 1];
    end

    always_ff @(posedge entry_clk[index]) begin
      if (moved_held[index]) begin
        stored <= behind;
      end
      else if (push_both && second_slot[index]) begin
        stored <= push_second_data;
      end
      else begin
        stored <= push_first ? push_first_data : push_second_data;
      end
    end

    assign queue_entry[index] = stored;
  end

  assign snp_valid = queue_held[0];
  assign snp_data = queue_entry[0];

  // Count snoop-out entries
  logic [USED_WIDTH:0] used_next;

  assign used_next = (USED_WIDTH + 1)'(queue_used) + (USED_WIDTH + 1)'(push_first) + (USED_WIDTH + 1)'(push_second) - (USED_WIDTH + 1)'(queue_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_used <= '0;
    end
    else begin
      queue_used <= used_next[USED_WIDTH-1:0];
    end
  end

  // Register acknowledges. Acknowledges are dropped until the start-up write
  // has ended.
  logic index_clk;

  sf_clock_gate u_ack_gate (
    .clk        (clk),
    .enable     (ack_valid),
    .test_enable(1'b0),
    .gated_clk  (index_clk)
  );

  always_ff @(posedge clk) begin
    ack_strobe <= !rst && accept_enable && ack_valid;
  end

  always_ff @(posedge index_clk) begin
    ack_index <= ack_data[7:0];
  end

  // Check flow control
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!pending_pop || request_held[0])
        else $error("sf_cluster_port: pop with no request held");
      assert (used_next <= (USED_WIDTH + 1)'(SNOOP_DEPTH))
        else $error("sf_cluster_port: snoop-out queue overflow");
      assert (!request_take || !request_held[1] || pending_pop)
        else $error("sf_cluster_port: request buffer overflow");
    end
  end

endmodule
