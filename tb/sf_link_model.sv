// Die-to-die adapter model

`timescale 1ns/1ps

module sf_link_model
  import sf_tb_pkg::*;
(
  input logic fclk,
  input logic frst_n,
  input logic rst_n,
  output logic fl_rx_valid,
  output logic [127:0] fl_rx_data,
  input logic fl_rx_credit,
  input logic fl_tx_valid,
  input logic [127:0] fl_tx_data,
  output logic fl_tx_credit,
  input logic fl_link_up
);

  // Flits waiting for a credit
  logic [127:0] send_queue [$];

  // Requests in flight, keyed by id
  logic [127:0] in_flight [int];
  int cfg_order [$];
  int next_id;

  // Responses, keyed by id
  logic [31:0] response_data [int];
  bit response_hit [int];
  bit response_error [int];
  bit response_done [int];
  bit response_lost [int];

  // Credits: the adapter's own, and those it has granted to the slice
  int rx_credits;
  int tx_credits;
  int tx_depth;
  longint slot_due [$];
  int process_max;

  // Settings that the test changes
  int gap_percent;
  bit junk;
  bit verbose;

  // Link state and figures
  bit up;
  int up_count;
  int down_count;
  longint fcycle;
  longint up_cycle;
  longint first_credit_cycle;
  longint first_send_cycle;
  int rx_credits_max;
  int tx_credits_max;
  longint flits_sent;
  longint flits_received;
  longint rsnp_responses;
  int error_reports;
  int since_frst_fall;
  bit frst_acted;

  initial begin
    fl_rx_valid = 0;
    fl_rx_data = '0;
    fl_tx_credit = 0;
    next_id = 0;
    rx_credits = 0;
    tx_credits = 0;
    tx_depth = LINK_CREDITS;
    process_max = 3;
    gap_percent = 0;
    junk = 0;
    verbose = $test$plusargs("verbose");
    up = 0;
    up_count = 0;
    down_count = 0;
    fcycle = 0;
    up_cycle = -1;
    first_credit_cycle = -1;
    first_send_cycle = -1;
    rx_credits_max = 0;
    tx_credits_max = 0;
    flits_sent = 0;
    flits_received = 0;
    rsnp_responses = 0;
    error_reports = 0;
    since_frst_fall = 0;
    frst_acted = 0;
  end

  function automatic int allocate_id();
    for (int i = 0; i < 240; i++) begin
      int id = (next_id + i) % 240;
      if (!in_flight.exists(id) && !waiting_id(id)) begin
        next_id = (id + 1) % 240;
        response_done.delete(id);
        response_lost.delete(id);
        return id;
      end
    end
    return -1;
  endfunction

  function automatic bit waiting_id(int id);
    foreach (send_queue[i])
      if (int'(send_queue[i][15:8]) == id) return 1;
    return 0;
  endfunction

  function automatic void push(logic [127:0] flit);
    send_queue.push_back(flit);
  endfunction

  function automatic int busy();
    return send_queue.size() + in_flight.num();
  endfunction

  // Drop everything in flight, as the adapter resets its end of the link
  function automatic void link_down();
    foreach (in_flight[id]) begin
      case (int'(in_flight[id][3:0]))
        FL_RSNP: sf_tb.u_ref.rsnp_cancel(id);
        FL_CFG_WR: sf_tb.u_ref.cfg_write_lost(int'(in_flight[id][71:64]));
        default: ;
      endcase
      response_lost[id] = 1;
      response_done[id] = 1;
    end
    foreach (send_queue[i]) begin
      response_lost[int'(send_queue[i][15:8])] = 1;
      response_done[int'(send_queue[i][15:8])] = 1;
    end
    send_queue.delete();
    in_flight.delete();
    cfg_order.delete();
    rx_credits = 0;
    tx_credits = 0;
    slot_due.delete();
    down_count++;
  endfunction

  function automatic void receive(logic [127:0] flit);
    int id = int'(flit[15:8]);
    int op = int'(flit[3:0]);
    if (verbose) $display("[%0t] link in  %h", $time, flit);
    flits_received++;

    // Take an error report, which answers nothing
    if (op == FL_ERR) begin
      if (flit[127:104] !== 24'h0 || flit[71:4] !== 68'h0)
        bench_error($sformatf("ERR flit has bits set outside its data field: %h", flit));
      error_reports++;
      $display("[%0t] ERR flit with status %h", $time, flit[103:72]);
      sf_tb.u_ref.error_report(flit[103:72]);
      return;
    end
    if (flit[7:4] !== 4'h0 || flit[63:58] !== 6'h00 || flit[127:104] !== 24'h0 || (op != FL_RSNP_RSP && flit[57] !== 1'b0))
      bench_error($sformatf("flit from the slice has reserved bits set: %h", flit));
    if (!in_flight.exists(id)) begin
      bench_error($sformatf("flit from the slice with id %0d answers nothing in flight: %h", id, flit));
      return;
    end
    case (op)
      FL_RSNP_RSP: begin
        if (int'(in_flight[id][3:0]) != FL_RSNP)
          bench_error($sformatf("RSNP_RSP id %0d answers a configuration access", id));
        else if (flit[55:16] !== in_flight[id][55:16])
          bench_error($sformatf("RSNP_RSP id %0d has line %h, the snoop had %h", id, flit[55:16], in_flight[id][55:16]));
        else
          sf_tb.u_ref.rsnp_response(id, flit[55:16], flit[56], flit[57]);
        rsnp_responses++;
        response_hit[id] = flit[56];
        response_error[id] = flit[57];
      end
      FL_CFG_RSP: begin
        if (int'(in_flight[id][3:0]) == FL_RSNP) begin
          bench_error($sformatf("CFG_RSP id %0d answers a remote snoop", id));
        end else if (cfg_order.size() == 0 || cfg_order[0] != id) begin
          bench_error($sformatf("CFG_RSP id %0d out of order, expected id %0d", id, cfg_order.size() ? cfg_order[0] : -1));
        end else begin
          void'(cfg_order.pop_front());
          if (flit[71:64] !== in_flight[id][71:64])
            bench_error($sformatf("CFG_RSP id %0d has register %h, the access had %h", id, flit[71:64], in_flight[id][71:64]));
          if (int'(in_flight[id][3:0]) == FL_CFG_WR) begin
            if (flit[103:72] !== 32'h0)
              bench_error($sformatf("CFG_RSP after a write to %h has data %h", in_flight[id][71:64], flit[103:72]));
          end else begin
            sf_tb.u_ref.cfg_read_check(id, int'(in_flight[id][71:64]), flit[103:72]);
          end
        end
        response_data[id] = flit[103:72];
      end
      default: bench_error($sformatf("flit from the slice has opcode %0d: %h", op, flit));
    endcase
    in_flight.delete(id);
    response_done[id] = 1;
  endfunction

  always @(negedge fclk) begin
    bit sending;
    logic [127:0] flit;
    int id;
    fcycle++;

    // Track the fclk reset
    if (!frst_n) begin
      if (since_frst_fall < 1000000) since_frst_fall++;
      if (since_frst_fall >= RESET_LATENCY) frst_acted = 1;
    end else begin
      since_frst_fall = 0;
    end

    // Check outputs for unknown values
    if (frst_acted && ($isunknown(fl_link_up) || $isunknown(fl_rx_credit) || $isunknown(fl_tx_valid)))
      bench_error("link control output unknown");
    if (frst_acted && fl_tx_valid === 1'b1 && $isunknown(fl_tx_data))
      bench_error("fl_tx_data unknown while valid");

    // Judge nothing at the link before the fclk reset has acted
    // A run may start with every register at one, so fl_link_up and
    // fl_tx_valid can be high until the synchronized reset reaches them.
    if (!frst_acted) begin
      fl_rx_valid <= 0;
      fl_rx_data <= '0;
      fl_tx_credit <= 0;
    end else begin

    // Check that the link is down while the fclk domain is in reset
    if (!frst_n && since_frst_fall > RESET_LATENCY && fl_link_up)
      bench_error("fl_link_up high while frst_n is low");

    // Follow the link state
    if (!fl_link_up) begin
      if (fl_rx_credit) bench_error("fl_rx_credit high while fl_link_up is low");
      if (fl_tx_valid) bench_error("fl_tx_valid high while fl_link_up is low");
      if (up) begin
        $display("[%0t] link down", $time);
        link_down();
      end
      up = 0;
    end else begin
      if (!up) begin
        up_count++;
        up_cycle = fcycle;
        first_credit_cycle = -1;
        first_send_cycle = -1;
        $display("[%0t] link up", $time);
      end
      up = 1;

      // Count credits returned by the slice
      if (fl_rx_credit) begin
        rx_credits++;
        if (first_credit_cycle < 0) first_credit_cycle = fcycle;
        if (rx_credits > LINK_CREDITS)
          bench_error($sformatf("the slice returned credits beyond its receive depth: adapter holds %0d", rx_credits));
        if (rx_credits > rx_credits_max) rx_credits_max = rx_credits;
      end

      // Take flits from the slice against the credits granted
      if (fl_tx_valid) begin
        if (tx_credits <= 0)
          bench_error("the slice sent a flit without a transmit credit");
        tx_credits--;
        slot_due.push_back(fcycle + longint'(random_below(process_max + 1)));
        receive(fl_tx_data);
      end
    end

    // Free the adapter's buffer slots
    while (slot_due.size() > 0 && slot_due[0] <= fcycle) void'(slot_due.pop_front());

    // Send the next flit
    sending = 0;
    if (up && rx_credits > 0 && send_queue.size() > 0 && !random_percent(gap_percent)) begin
      flit = send_queue.pop_front();
      id = int'(flit[15:8]);
      fl_rx_valid <= 1;
      fl_rx_data <= flit;
      rx_credits--;
      if (verbose) $display("[%0t] link out %h", $time, flit);
      flits_sent++;
      if (first_send_cycle < 0) first_send_cycle = fcycle;
      in_flight[id] = flit;
      response_done[id] = 0;
      case (int'(flit[3:0]))
        FL_RSNP: sf_tb.u_ref.rsnp_sent(id, flit[55:16]);
        FL_CFG_WR: begin
          sf_tb.u_ref.cfg_write_sent(int'(flit[71:64]), flit[103:72]);
          cfg_order.push_back(id);
        end
        default: begin
          sf_tb.u_ref.cfg_read_sent(id, int'(flit[71:64]));
          cfg_order.push_back(id);
        end
      endcase
      sending = 1;
    end else if (junk && !up && (!frst_n || !rst_n) && random_percent(50)) begin
      // Send a flit that the slice must drop, because the link is down
      fl_rx_valid <= 1;
      fl_rx_data <= random_percent(50) ? make_cfg(FL_CFG_WR, 250, REG_SCRUB_CTRL, 32'h0000_3301)
                                       : make_cfg(FL_CFG_RD, 251, REG_STATUS, 32'h0);
      sending = 1;
    end
    if (!sending) begin
      fl_rx_valid <= 0;
      fl_rx_data <= '0;
    end

    // Grant transmit credits while buffer slots are free
    if (up && tx_credits + slot_due.size() < tx_depth) begin
      fl_tx_credit <= 1;
      tx_credits++;
      if (tx_credits > tx_credits_max) tx_credits_max = tx_credits;
    end else if (junk && !up && (!frst_n || !rst_n)) begin
      fl_tx_credit <= random_percent(50);
    end else begin
      fl_tx_credit <= 0;
    end
    end
  end

endmodule
