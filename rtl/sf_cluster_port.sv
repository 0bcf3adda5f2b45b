// Cluster port

module sf_cluster_port #(
  parameter int SNOOP_DEPTH = 8
) (
  input  logic                         clk,
  input  logic                         free_clk,
  input  logic                         rst,
  input  logic                         test_enable,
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
  // The request and acknowledge registers run on the free clock, so that a
  // request is taken in the cycle that the core clock is still off.
  logic        request_take;
  logic [1:0]  request_held;
  logic [1:0]  request_held_next;
  logic [63:0] request_head;
  logic [63:0] request_second;
  logic        head_enable;
  logic        second_enable;
  logic        head_clk;
  logic        second_clk;

  // Keep req_valid one gate from the clock gates' enables. Their clock
  // arrives well ahead of the registers' mean, so a port path into an enable
  // has little room. A register that is empty, or about to be, may load a
  // word that is not taken, because request_held decides what is valid.
  assign request_take = req_valid && req_ready;
  assign head_enable = (pending_pop && (request_held[1] || req_ready)) || (req_valid && !request_held[0]);
  assign second_enable = req_ready && request_held[0];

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

  always_ff @(posedge free_clk) begin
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
    .clk        (free_clk),
    .enable     (head_enable),
    .test_enable(test_enable),
    .gated_clk  (head_clk)
  );

  sf_clock_gate u_second_gate (
    .clk        (free_clk),
    .enable     (second_enable),
    .test_enable(test_enable),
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

  // Snoop-out queue. Words wait in a circular buffer behind the output
  // register. Every push is written into the buffer, and when the buffer is
  // empty the output register also takes the first pushed word directly and
  // the read slot steps past it. This keeps snp_ready out of the buffer and
  // leaves it only the output load enable and the read slot step.
  localparam int BUFFER_DEPTH = SNOOP_DEPTH - 1;

  logic                    push_any;
  logic                    push_both;
  logic [63:0]             lead_word;
  logic                    buffer_empty;
  logic                    output_free;
  logic                    output_load;
  logic [BUFFER_DEPTH-1:0] read_slot;
  logic [BUFFER_DEPTH-1:0] write_slot;
  logic [BUFFER_DEPTH-1:0] write_slot_next;
  logic [BUFFER_DEPTH-1:0] slot_write;
  logic [BUFFER_DEPTH-1:0] slot_lead;
  logic [63:0]             buffer_entry [BUFFER_DEPTH];
  logic [63:0]             buffer_head;
  logic                    queue_pop;

  assign push_any = push_first || push_second;
  assign push_both = push_first && push_second;
  assign lead_word = push_first ? push_first_data : push_second_data;

  // The buffer holds every word but the one in the output register.
  assign buffer_empty = queue_used == USED_WIDTH'(snp_valid);

  // Place pushes at the write slot and the one after it
  always_comb begin
    for (int index = 0; index < BUFFER_DEPTH; index++) begin
      write_slot_next[(index + 1) % BUFFER_DEPTH] = write_slot[index];
    end
    slot_lead = write_slot & {BUFFER_DEPTH{push_first}};
    slot_write = (write_slot & {BUFFER_DEPTH{push_any}}) | (write_slot_next & {BUFFER_DEPTH{push_both}});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= BUFFER_DEPTH'(1);
    end
    else if (push_both) begin
      for (int index = 0; index < BUFFER_DEPTH; index++) begin
        write_slot[(index + 2) % BUFFER_DEPTH] <= write_slot[index];
      end
    end
    else if (push_any) begin
      write_slot <= write_slot_next;
    end
  end

  // Buffer entries
  for (genvar index = 0; index < BUFFER_DEPTH; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] stored;

    sf_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (slot_write[index]),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= slot_lead[index] ? push_first_data : push_second_data;
    end

    assign buffer_entry[index] = stored;
  end

  // Select the buffer head
  always_comb begin
    buffer_head = '0;
    for (int index = 0; index < BUFFER_DEPTH; index++) begin
      buffer_head = buffer_head | (buffer_entry[index] & {64{read_slot[index]}});
    end
  end

  // Load the output register
  assign queue_pop = snp_valid && snp_ready;
  assign output_free = !snp_valid || snp_ready;
  assign output_load = output_free && (!buffer_empty || push_any);

  always_ff @(posedge clk) begin
    if (rst) begin
      snp_valid <= 1'b0;
      read_slot <= BUFFER_DEPTH'(1);
    end
    else begin
      snp_valid <= !output_free || !buffer_empty || push_any;
      if (output_load) begin
        for (int index = 0; index < BUFFER_DEPTH; index++) begin
          read_slot[(index + 1) % BUFFER_DEPTH] <= read_slot[index];
        end
      end
    end
  end

  logic output_clk;

  sf_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_load),
    .test_enable(test_enable),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    snp_data <= buffer_empty ? lead_word : buffer_head;
  end

  // Count snoop-out words. Both sums are formed ahead of the pop so that
  // snp_ready only selects between them.
  logic [USED_WIDTH:0] used_kept;
  logic [USED_WIDTH:0] used_popped;
  logic [USED_WIDTH:0] used_next;

  assign used_kept = (USED_WIDTH + 1)'(queue_used) + (USED_WIDTH + 1)'(push_first) + (USED_WIDTH + 1)'(push_second);
  assign used_popped = used_kept - (USED_WIDTH + 1)'(1);
  assign used_next = queue_pop ? used_popped : used_kept;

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
    .clk        (free_clk),
    .enable     (ack_valid),
    .test_enable(test_enable),
    .gated_clk  (index_clk)
  );

  always_ff @(posedge free_clk) begin
    ack_strobe <= !rst && accept_enable && ack_valid;
  end

  always_ff @(posedge index_clk) begin
    ack_index <= ack_data[7:0];
  end

  // Check flow control
  always_ff @(posedge free_clk) begin
    if (!rst) begin
      assert (!pending_pop || request_held[0])
        else $error("sf_cluster_port: pop with no request held");
      assert (used_next <= (USED_WIDTH + 1)'(SNOOP_DEPTH))
        else $error("sf_cluster_port: snoop-out queue overflow");
      assert (!request_take || !request_held[1] || pending_pop)
        else $error("sf_cluster_port: request buffer overflow");
      assert (snp_valid == (queue_used != '0))
        else $error("sf_cluster_port: output register out of step with the count");
    end
  end

endmodule
