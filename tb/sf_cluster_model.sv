// Cluster port model

`timescale 1ns/1ps

module sf_cluster_model
  import sf_tb_pkg::*;
#(
  parameter int ID = 0
) (
  input logic clk,
  input logic rst_n,
  output logic req_valid,
  input logic req_ready,
  output logic [63:0] req_data,
  input logic snp_valid,
  output logic snp_ready,
  input logic [63:0] snp_data,
  output logic ack_valid,
  output logic [15:0] ack_data
);

  // Requests waiting for the port
  logic [63:0] queue [$];

  // Acknowledges waiting for their time
  int ack_id [$];
  longint ack_due [$];

  // Settings that the test changes
  int ack_min;
  int ack_max;
  int stall_percent;
  int gap_percent;
  bit stale_acks;

  // Figures
  longint cycle;
  longint taken_count;
  longint ack_count;
  longint last_ack_cycle;
  int last_ack_id;

  logic ready_before;
  logic snp_valid_before;
  logic [63:0] snp_data_before;

  initial begin
    req_valid = 0;
    req_data = '0;
    snp_ready = 1;
    ack_valid = 0;
    ack_data = '0;
    ack_min = 1;
    ack_max = 4;
    stall_percent = 0;
    gap_percent = 0;
    stale_acks = 0;
    cycle = 0;
    taken_count = 0;
    ack_count = 0;
    last_ack_cycle = -1;
    last_ack_id = -1;
    ready_before = 0;
    snp_valid_before = 0;
    snp_data_before = '0;
  end

  function automatic void push(logic [63:0] word);
    queue.push_back(word);
  endfunction

  function automatic void clear();
    req_valid <= 0;
    queue.delete();
    ack_id.delete();
    ack_due.delete();
  endfunction

  function automatic void set_acks(int minimum, int maximum);
    ack_min = minimum;
    ack_max = maximum;
  endfunction

  // Make the oldest waiting acknowledges due now, all of them for a negative count
  function automatic void release_acks(int count);
    for (int i = 0; i < ack_id.size() && (count < 0 || i < count); i++) ack_due[i] = cycle;
  endfunction

  function automatic int waiting();
    return queue.size() + int'(req_valid);
  endfunction

  function automatic int acks_waiting();
    return ack_id.size();
  endfunction

  always @(negedge clk) begin
    int pick;
    bit holding;
    cycle++;

    // Retire the request taken at the edge just passed
    holding = req_valid && !ready_before;
    if (req_valid && ready_before) begin
      taken_count++;
      if (queue.size() > 0) void'(queue.pop_front());
    end

    // Present the next request, or hold the one not yet taken
    if (!holding) begin
      if (queue.size() > 0 && !random_percent(gap_percent)) begin
        req_valid <= 1;
        req_data <= queue[0];
      end else begin
        req_valid <= 0;
      end
    end

    // Schedule an acknowledge for every INV taken
    if (snp_valid_before && snp_ready && rst_n && snp_data_before[1:0] == 2'(SNP_INV)) begin
      ack_id.push_back(int'(snp_data_before[15:8]));
      ack_due.push_back(cycle + longint'(ack_min + random_below(ack_max - ack_min + 1)));
    end

    // Send the first acknowledge that is due
    pick = -1;
    for (int i = 0; i < ack_id.size(); i++)
      if (ack_due[i] <= cycle) begin
        pick = i;
        break;
      end
    if (pick >= 0 && rst_n) begin
      ack_valid <= 1;
      ack_data <= make_ack(ack_id[pick]);
      last_ack_cycle = cycle;
      last_ack_id = ack_id[pick];
      ack_count++;
      ack_id.delete(pick);
      ack_due.delete(pick);
    end else if (stale_acks && random_percent(30)) begin
      ack_valid <= 1;
      ack_data <= make_ack(random_below(256));
    end else begin
      ack_valid <= 0;
      ack_data <= '0;
    end

    // Stall the snoop-out port now and then
    snp_ready <= !random_percent(stall_percent);

    ready_before = req_ready;
    snp_valid_before = snp_valid;
    snp_data_before = snp_data;
  end

endmodule
