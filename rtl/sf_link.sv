// Flit link

module sf_link (
  input  logic         clk,
  input  logic         rst,
  input  logic         fclk,
  input  logic         frst,
  input  logic         test_enable,
  input  logic         init_done,
  input  logic         fl_rx_valid,
  input  logic [127:0] fl_rx_data,
  output logic         fl_rx_credit,
  output logic         fl_tx_valid,
  output logic [127:0] fl_tx_data,
  input  logic         fl_tx_credit,
  output logic         fl_link_up,
  output logic         rx_valid,
  output logic [127:0] rx_data,
  input  logic         rx_pop,
  input  logic         tx_push,
  input  logic [127:0] tx_data,
  output logic [4:0]   tx_used,
  input  logic         report_valid,
  input  logic [127:0] report_data,
  output logic         report_taken,
  output logic         rx_waiting,
  output logic         link_up
);

  // Reset handshake
  logic clk_hold;
  logic clk_flush;
  logic fclk_hold;
  logic fclk_flush;

  sf_link_ctrl u_ctrl (
    .clk       (clk),
    .rst       (rst),
    .init_done (init_done),
    .fclk      (fclk),
    .frst      (frst),
    .clk_hold  (clk_hold),
    .clk_flush (clk_flush),
    .link_up   (link_up),
    .fclk_hold (fclk_hold),
    .fclk_flush(fclk_flush),
    .fl_link_up(fl_link_up)
  );

  // Receive
  logic         rx_write;
  logic [127:0] rx_write_data;
  logic [3:0]   rx_write_used;
  logic         rx_read;
  logic [127:0] rx_read_data;
  logic [3:0]   rx_read_count;

  sf_link_rx u_rx (
    .fclk        (fclk),
    .test_enable (test_enable),
    .frst        (frst),
    .hold        (fclk_hold),
    .link_up     (fl_link_up),
    .fl_rx_valid (fl_rx_valid),
    .fl_rx_data  (fl_rx_data),
    .fl_rx_credit(fl_rx_credit),
    .write_enable(rx_write),
    .write_data  (rx_write_data),
    .write_used  (rx_write_used)
  );

  sf_async_fifo #(.WIDTH(128), .DEPTH(8)) u_rx_fifo (
    .test_enable (test_enable),
    .write_clk   (fclk),
    .write_flush (fclk_flush),
    .write_enable(rx_write),
    .write_data  (rx_write_data),
    .write_used  (rx_write_used),
    .read_clk    (clk),
    .read_flush  (clk_flush),
    .read_enable (rx_read),
    .read_data   (rx_read_data),
    .read_count  (rx_read_count)
  );

  // Hold the oldest flit in a register, so the core sees no buffer multiplexer
  logic rx_data_clk;

  assign rx_read = !clk_hold && rx_read_count != '0 && (!rx_valid || rx_pop);
  assign rx_waiting = rx_read_count != '0;

  sf_clock_gate u_rx_gate (
    .clk        (clk),
    .enable     (rx_read),
    .test_enable(test_enable),
    .gated_clk  (rx_data_clk)
  );

  always_ff @(posedge rx_data_clk) begin
    rx_data <= rx_read_data;
  end

  always_ff @(posedge clk) begin
    if (rst || clk_hold) begin
      rx_valid <= 1'b0;
    end
    else begin
      rx_valid <= rx_read || (rx_valid && !rx_pop);
    end
  end

  // Transmit. An error report goes in a cycle with no response to push.
  logic         tx_write;
  logic [127:0] tx_write_data;
  logic [3:0]   tx_write_used;
  logic         tx_read;
  logic [127:0] tx_read_data;
  logic [3:0]   tx_read_count;
  logic [4:0]   tx_count;
  logic         report_queued;

  assign report_taken = report_valid && !tx_push && link_up && !clk_hold && !report_queued;
  assign tx_write = (tx_push && link_up && !clk_hold) || report_taken;
  assign tx_write_data = tx_push ? tx_data : report_data;

  sf_async_fifo #(.WIDTH(128), .DEPTH(8)) u_tx_fifo (
    .test_enable (test_enable),
    .write_clk   (clk),
    .write_flush (clk_flush),
    .write_enable(tx_write),
    .write_data  (tx_write_data),
    .write_used  (tx_write_used),
    .read_clk    (fclk),
    .read_flush  (fclk_flush),
    .read_enable (tx_read),
    .read_data   (tx_read_data),
    .read_count  (tx_read_count)
  );

  sf_link_tx u_tx (
    .test_enable (test_enable),
    .fclk        (fclk),
    .frst        (frst),
    .hold        (fclk_hold),
    .link_up     (fl_link_up),
    .fl_tx_credit(fl_tx_credit),
    .fl_tx_valid (fl_tx_valid),
    .fl_tx_data  (fl_tx_data),
    .read_enable (tx_read),
    .read_data   (tx_read_data),
    .read_count  (tx_read_count)
  );

  // Count transmit entries, the push of this cycle included
  always_ff @(posedge clk) begin
    if (rst || clk_hold) begin
      tx_count <= '0;
    end
    else begin
      tx_count <= 5'(tx_write_used) + 5'(tx_write);
    end
  end

  // Show ingress one entry more than the buffer holds. Responses then never
  // take the last entry, which is kept for one error report. A report waits
  // until the buffer has drained after the one before it, so that no two
  // share the entry.
  assign tx_used = tx_count + 5'd1;

  always_ff @(posedge clk) begin
    if (rst || clk_hold) begin
      report_queued <= 1'b0;
    end
    else if (report_taken) begin
      report_queued <= 1'b1;
    end
    else if (tx_count == '0) begin
      report_queued <= 1'b0;
    end
  end

  // Check flow control
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!rx_pop || rx_valid)
        else $error("sf_link: pop with no flit held");
    end
  end

endmodule
