// Link transmit side

module sf_link_tx (
  input  logic         fclk,
  input  logic         frst,
  input  logic         test_enable,
  input  logic         hold,
  input  logic         link_up,
  input  logic         fl_tx_credit,
  output logic         fl_tx_valid,
  output logic [127:0] fl_tx_data,
  output logic         read_enable,
  input  logic [127:0] read_data,
  input  logic [3:0]   read_count
);

  // Capture credits
  logic credit_valid;
  logic link_was_up;

  always_ff @(posedge fclk) begin
    if (frst) begin
      credit_valid <= 1'b0;
      link_was_up <= 1'b0;
    end
    else begin
      credit_valid <= fl_tx_credit;
      link_was_up <= link_up;
    end
  end

  // Count credits from zero after the link comes up
  logic       link_open;
  logic [7:0] credits;
  logic       credit_add;

  assign link_open = link_up && !hold;
  assign credit_add = credit_valid && link_was_up;
  assign read_enable = link_open && credits != '0 && read_count != '0;

  always_ff @(posedge fclk) begin
    if (frst || !link_open) begin
      credits <= '0;
      fl_tx_valid <= 1'b0;
    end
    else begin
      credits <= credits + 8'(credit_add) - 8'(read_enable);
      fl_tx_valid <= read_enable;
    end
  end

  // Send
  logic data_clk;

  sf_clock_gate u_data_gate (
    .clk        (fclk),
    .enable     (read_enable),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fl_tx_data <= read_data;
  end

  // Check credits
  always_ff @(posedge fclk) begin
    if (!frst && link_open) begin
      assert (!credit_add || credits != 8'hff)
        else $error("sf_link_tx: credit count overflow");
    end
  end

endmodule
