// Scrub and flush walker

module sf_scrub (
  input  logic        clk,
  input  logic        free_clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        init_done,
  input  logic        scrub_enable,
  input  logic [23:0] scrub_interval,
  input  logic [15:0] way_disable,
  output logic        request_valid,
  output logic        request_flush,
  output logic [10:0] request_set,
  output logic [15:0] request_ways,
  input  logic        request_done,
  output logic        flush_busy,
  output logic        busy
);

  // Count the scrub interval from reset. Intervals below 16 count as 16.
  logic [23:0] interval;
  logic [23:0] elapsed;
  logic        expired;
  logic        scrub_pending;

  assign interval = scrub_interval < 24'd16 ? 24'd16 : scrub_interval;
  assign expired = scrub_enable && elapsed >= interval - 24'd1;

  // Count on the free clock. The expiry opens the core clock a cycle ahead of
  // the walker's start.
  always_ff @(posedge free_clk) begin
    if (rst || !scrub_enable || expired) begin
      elapsed <= '0;
    end
    else begin
      elapsed <= elapsed + 24'd1;
    end
  end

  // Track flushed ways. A newly disabled way restarts the walk at set 0 with
  // the ways already being flushed, and a way enabled again leaves it.
  logic [15:0] disable_before;
  logic [15:0] newly_disabled;
  logic [15:0] flush_ways;
  logic [10:0] flush_set;
  logic        restarted;
  logic [2:0]  flush_spacing;

  assign newly_disabled = way_disable & ~disable_before;

  // Choose the next request. A held request stays as it is until it is done.
  logic start_scrub;
  logic start_flush;
  logic scrub_done;
  logic flush_done;

  assign start_scrub = init_done && !request_valid && scrub_pending;
  assign start_flush = init_done && !request_valid && !scrub_pending && flush_ways != '0 && flush_spacing == '0;
  assign scrub_done = request_valid && request_done && !request_flush;
  assign flush_done = request_valid && request_done && request_flush;

  always_ff @(posedge free_clk) begin
    if (rst) begin
      scrub_pending <= 1'b0;
    end
    else begin
      scrub_pending <= expired || (scrub_pending && !start_scrub);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      disable_before <= '0;
      flush_ways <= '0;
      flush_set <= '0;
      restarted <= 1'b0;
      flush_spacing <= '0;
    end
    else begin
      request_valid <= start_scrub || start_flush || (request_valid && !request_done);
      disable_before <= way_disable;
      if (newly_disabled != '0) begin
        flush_ways <= (flush_ways | newly_disabled) & way_disable;
        flush_set <= '0;
        restarted <= request_valid && request_flush && !request_done;
      end
      else if (flush_done && !restarted && request_set == 11'd2047) begin
        flush_ways <= '0;
      end
      else begin
        flush_ways <= flush_ways & way_disable;
        if (flush_done && !restarted) begin
          flush_set <= request_set + 11'd1;
        end
        if (flush_done) begin
          restarted <= 1'b0;
        end
      end
      if (start_flush) begin
        flush_spacing <= 3'd7;
      end
      else if (flush_spacing != '0) begin
        flush_spacing <= flush_spacing - 3'd1;
      end
    end
  end

  // Request registers
  logic [10:0] scrub_set;
  logic        request_clk;

  sf_clock_gate u_request_gate (
    .clk        (clk),
    .enable     (rst || start_scrub || start_flush),
    .test_enable(test_enable),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      request_flush <= 1'b0;
      request_set <= '0;
      request_ways <= '0;
    end
    else begin
      request_flush <= start_flush;
      request_set <= start_flush ? flush_set : scrub_set;
      request_ways <= start_flush ? flush_ways : 16'hffff;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      scrub_set <= '0;
    end
    else if (scrub_done) begin
      scrub_set <= scrub_set + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_busy <= 1'b0;
    end
    else begin
      flush_busy <= (flush_ways & way_disable) != '0 || newly_disabled != '0;
    end
  end

  // Show pending and running work to the core clock gate
  assign busy = expired || scrub_pending || request_valid || flush_ways != '0 || flush_spacing != '0 || newly_disabled != '0;

endmodule
