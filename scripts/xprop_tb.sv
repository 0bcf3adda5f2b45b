// Unknown control outputs after reset

`timescale 1ns/1ps

module xprop_tb;
  localparam real FCLK_PERIOD = 1.25;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 5000;

  real clk_period = 0.943;
  logic clk = 0;
  logic fclk = 0;
  logic rst_n = 0;
  logic frst_n = 0;
  logic [3:0] req_ready;
  logic [3:0] snp_valid;
  logic fl_rx_credit;
  logic fl_tx_valid;
  logic fl_link_up;
  logic [63:0] snp_data [4];
  logic [127:0] fl_tx_data;
  logic [15:0] scan_out;

  // Every input low, apart from clocks and resets
  sf_slice dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .fclk         (fclk),
    .frst_n       (frst_n),
    .cl0_req_valid(1'b0),
    .cl0_req_ready(req_ready[0]),
    .cl0_req_data (64'd0),
    .cl0_snp_valid(snp_valid[0]),
    .cl0_snp_ready(1'b0),
    .cl0_snp_data (snp_data[0]),
    .cl0_ack_valid(1'b0),
    .cl0_ack_data (16'd0),
    .cl1_req_valid(1'b0),
    .cl1_req_ready(req_ready[1]),
    .cl1_req_data (64'd0),
    .cl1_snp_valid(snp_valid[1]),
    .cl1_snp_ready(1'b0),
    .cl1_snp_data (snp_data[1]),
    .cl1_ack_valid(1'b0),
    .cl1_ack_data (16'd0),
    .cl2_req_valid(1'b0),
    .cl2_req_ready(req_ready[2]),
    .cl2_req_data (64'd0),
    .cl2_snp_valid(snp_valid[2]),
    .cl2_snp_ready(1'b0),
    .cl2_snp_data (snp_data[2]),
    .cl2_ack_valid(1'b0),
    .cl2_ack_data (16'd0),
    .cl3_req_valid(1'b0),
    .cl3_req_ready(req_ready[3]),
    .cl3_req_data (64'd0),
    .cl3_snp_valid(snp_valid[3]),
    .cl3_snp_ready(1'b0),
    .cl3_snp_data (snp_data[3]),
    .cl3_ack_valid(1'b0),
    .cl3_ack_data (16'd0),
    .fl_rx_valid  (1'b0),
    .fl_rx_data   (128'd0),
    .fl_rx_credit (fl_rx_credit),
    .fl_tx_valid  (fl_tx_valid),
    .fl_tx_data   (fl_tx_data),
    .fl_tx_credit (1'b0),
    .fl_link_up   (fl_link_up),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Take the clk period of a grade from +period_ns
  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) ;
    $display("xprop: clk period %.3f ns", clk_period);
    forever #(clk_period / 2.0) clk = ~clk;
  end
  initial begin
    #0.211;
    forever #(FCLK_PERIOD / 2.0) fclk = ~fclk;
  end

  bit checking = 0;
  int unknown_clk = 0;
  int unknown_fclk = 0;
  int ready_cycles = 0;
  int link_up_cycles = 0;

  // Check each domain's outputs half a cycle after its edge
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({req_ready, snp_valid})) begin
        if (unknown_clk < 10) $display("xprop: %t req_ready %b snp_valid %b", $realtime, req_ready, snp_valid);
        unknown_clk++;
      end
      if (req_ready === 4'hf) ready_cycles++;
    end
  end

  always @(negedge fclk) begin
    if (checking) begin
      if ($isunknown({fl_rx_credit, fl_tx_valid, fl_link_up})) begin
        if (unknown_fclk < 10) begin
          $display("xprop: %t fl_rx_credit %b fl_tx_valid %b fl_link_up %b", $realtime, fl_rx_credit, fl_tx_valid, fl_link_up);
        end
        unknown_fclk++;
      end
      if (fl_link_up === 1'b1) link_up_cycles++;
    end
  end

  // Hold the design's assertions off until the resets are released
  // The reset passes a two-stage synchronizer, so the macro controls stay
  // unknown for the first three clk edges, and a $past() over unknown values
  // fails the wrapper's edge parity assertion there.
  initial begin
    $assertoff(0, dut);
    $display("xprop: resets held for %0d cycles, assertions off", RESET_CYCLES);
    repeat (RESET_CYCLES) @(posedge fclk);
    @(negedge clk);
    rst_n = 1;
    @(negedge fclk);
    frst_n = 1;
    $asserton(0, dut);
    checking = 1;
    $display("xprop: resets released at %t, checking every cycle", $realtime);
    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(posedge clk);
      if (cycle % 1000 == 0) $display("xprop: cycle %0d, %0d unknown so far", cycle, unknown_clk + unknown_fclk);
    end

    // Report
    $display("xprop: clk outputs unknown in %0d cycles, fclk outputs in %0d cycles", unknown_clk, unknown_fclk);
    $display("xprop: req_ready high in %0d cycles, fl_link_up high in %0d cycles", ready_cycles, link_up_cycles);
    if (unknown_clk + unknown_fclk == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("control outputs unknown after reset");
      $display("XPROP FAIL");
    end
    $finish;
  end
endmodule
