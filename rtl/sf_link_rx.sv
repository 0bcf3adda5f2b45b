// Link receive side

module sf_link_rx (
  input  logic         fclk,
  input  logic         frst,
  input  logic         test_enable,
  input  logic         hold,
  input  logic         link_up,
  input  logic         fl_rx_valid,
  input  logic [127:0] fl_rx_data,
  output logic         fl_rx_credit,
  output logic         write_enable,
  output logic [127:0] write_data,
  input  logic [3:0]   write_used
);

  // Capture the port
  logic         capture_valid;
  logic [127:0] capture_data;
  logic         capture_clk;
  logic         link_was_up;

  sf_clock_gate u_capture_gate (
    .clk        (fclk),
    .enable     (fl_rx_valid),
    .test_enable(test_enable),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_data <= fl_rx_data;
  end

  always_ff @(posedge fclk) begin
    if (frst) begin
      capture_valid <= 1'b0;
      link_was_up <= 1'b0;
    end
    else begin
      capture_valid <= fl_rx_valid;
      link_was_up <= link_up;
    end
  end

  // Write into the receive buffer. A flit is kept only if the link was up
  // both when it was sent and now.
  logic link_open;

  assign link_open = link_up && !hold;
  assign write_enable = capture_valid && link_open && link_was_up && write_used != 4'd8;
  assign write_data = capture_data;

  // Grant credits. Credits held by the adapter and flits in the buffer never
  // exceed the buffer depth, which grants all 8 after the link comes up.
  logic [3:0] outstanding;
  logic [4:0] committed;
  logic       grant;

  assign committed = 5'(outstanding) + 5'(write_used);
  assign grant = link_open && committed < 5'd8;

  always_ff @(posedge fclk) begin
    if (frst || !link_open) begin
      outstanding <= '0;
      fl_rx_credit <= 1'b0;
    end
    else begin
      outstanding <= outstanding + 4'(grant) - 4'(write_enable);
      fl_rx_credit <= grant;
    end
  end

  // Check credits
  always_ff @(posedge fclk) begin
    if (!frst && link_open && link_was_up) begin
      assert (!capture_valid || outstanding != '0)
        else $error("sf_link_rx: flit without a credit");
    end
  end

endmodule
