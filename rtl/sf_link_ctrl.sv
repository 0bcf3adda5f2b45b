// Link reset handshake and link state

module sf_link_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic init_done,
  input  logic fclk,
  input  logic frst,
  output logic clk_hold,
  output logic clk_flush,
  output logic link_up,
  output logic fclk_hold,
  output logic fclk_flush,
  output logic fl_link_up
);

  // A reset in either domain raises that domain's request. Both domains then
  // hold their ends of both FIFOs, and each clears its own pointers only once
  // it has seen the other domain held. A request ends when the other domain
  // has acknowledged its flush, so no pointer ever jumps under a live reader.

  // Handshake state
  logic       clk_request;
  logic       clk_flushed;
  logic       clk_ack;
  logic       clk_open;
  logic [2:0] clk_settle;
  logic       fclk_request;
  logic       fclk_flushed;
  logic       fclk_ack;
  logic [2:0] fclk_settle;

  // Synchronize the other domain
  logic fclk_request_seen;
  logic fclk_ack_seen;
  logic fclk_up_seen;
  logic clk_request_seen;
  logic clk_ack_seen;
  logic clk_open_seen;

  sf_sync #(.WIDTH(3)) u_to_clk (
    .clk(clk),
    .d  ({fclk_request, fclk_ack, fl_link_up}),
    .q  ({fclk_request_seen, fclk_ack_seen, fclk_up_seen})
  );

  sf_sync #(.WIDTH(3)) u_to_fclk (
    .clk(fclk),
    .d  ({clk_request, clk_ack, clk_open}),
    .q  ({clk_request_seen, clk_ack_seen, clk_open_seen})
  );

  // Hold and flush in the clk domain. The settle count lets acknowledges of an
  // earlier handshake leave the synchronizer before a new request trusts one.
  logic clk_settled;

  assign clk_settled = clk_settle == 3'd4;
  assign clk_hold = clk_request || fclk_request_seen;
  assign clk_flush = clk_hold && !clk_flushed && (fclk_request_seen || (clk_settled && fclk_ack_seen));

  always_ff @(posedge clk) begin
    if (rst) begin
      clk_request <= 1'b1;
      clk_flushed <= 1'b0;
      clk_ack <= 1'b0;
      clk_settle <= '0;
      clk_open <= 1'b0;
      link_up <= 1'b0;
    end
    else begin
      if (clk_settled && clk_flushed && fclk_ack_seen) begin
        clk_request <= 1'b0;
      end
      if (clk_request && !clk_settled) begin
        clk_settle <= clk_settle + 3'd1;
      end
      clk_flushed <= clk_hold && (clk_flushed || clk_flush);
      clk_ack <= clk_hold && clk_flushed;
      clk_open <= !clk_hold && init_done;
      link_up <= !clk_hold && clk_open && fclk_up_seen;
    end
  end

  // Hold and flush in the fclk domain
  logic fclk_settled;

  assign fclk_settled = fclk_settle == 3'd4;
  assign fclk_hold = fclk_request || clk_request_seen;
  assign fclk_flush = fclk_hold && !fclk_flushed && (clk_request_seen || (fclk_settled && clk_ack_seen));

  always_ff @(posedge fclk) begin
    if (frst) begin
      fclk_request <= 1'b1;
      fclk_flushed <= 1'b0;
      fclk_ack <= 1'b0;
      fclk_settle <= '0;
      fl_link_up <= 1'b0;
    end
    else begin
      if (fclk_settled && fclk_flushed && clk_ack_seen) begin
        fclk_request <= 1'b0;
      end
      if (fclk_request && !fclk_settled) begin
        fclk_settle <= fclk_settle + 3'd1;
      end
      fclk_flushed <= fclk_hold && (fclk_flushed || fclk_flush);
      fclk_ack <= fclk_hold && fclk_flushed;
      fl_link_up <= !fclk_hold && clk_open_seen;
    end
  end

endmodule
