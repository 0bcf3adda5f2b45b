// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;

  logic clk = 0;
  logic fclk = 0;
  logic scan_en = 1;
  logic test_mode = 1;
  logic rst_n = 1;
  logic frst_n = 1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Other inputs are left open, which reads as 0 in a two-state simulator
  sf_slice dut (
    .clk      (clk),
    .fclk     (fclk),
    .rst_n    (rst_n),
    .frst_n   (frst_n),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both domains shift on the same edges
  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD / 2.0) fclk = ~fclk;

  int length [CHAINS];
  bit inverted [CHAINS];
  int expected_words [2*CHAINS];
  int longest;
  int steps;
  int lone_one;
  bit pattern [];
  bit seen [CHAINS][];
  string expected_file;

  // Build the pattern
  // 0011 repeated tests both transitions and holding, and the lone 1 that
  // follows a run of zeros pins each chain's delay to one cycle.
  function automatic void make_pattern();
    int position;
    steps = 4 * longest + 100;
    pattern = new[steps];
    for (position = 0; position < longest + 40; position++) pattern[position] = position[1];
    for (; position < 2 * longest + 50; position++) pattern[position] = 0;
    lone_one = position;
    pattern[position++] = 1;
    for (; position < steps; position++) pattern[position] = 0;
  endfunction

  // Describe where the lone 1 came out, to tell a wrong length from a broken chain
  function automatic string lone_one_seen(int chain);
    bit quiet = seen[chain][lone_one + 1];
    for (int step = lone_one + 2; step < steps + longest; step++) begin
      if (seen[chain][step] != quiet && seen[chain][step + 1] == quiet) begin
        return $sformatf("lone 1 seen %0s after %0d cycles", quiet ? "inverted" : "direct", step - lone_one);
      end
    end
    return "lone 1 never seen";
  endfunction

  initial begin
    int failures;
    int first_bad [CHAINS];
    int bad_count [CHAINS];

    if (!$value$plusargs("expected=%s", expected_file)) begin
      $display("scan shift: no +expected file");
      $display("SCAN FAIL");
      $finish;
    end
    $readmemh(expected_file, expected_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = expected_words[2*chain];
      inverted[chain] = expected_words[2*chain+1][0];
      if (length[chain] > longest) longest = length[chain];
      seen[chain] = new[0];
    end
    if (longest == 0) begin
      $display("scan shift: no chain lengths in %s", expected_file);
      $display("SCAN FAIL");
      $finish;
    end
    make_pattern();
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles at %0.1f ns", CHAINS, longest, steps, PERIOD);

    // Sample after each rising edge and drive the next bit
    for (int step = 0; step < steps + longest + 1; step++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain] = new[step + 1](seen[chain]);
        seen[chain][step] = scan_out[chain];
      end
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = step < steps ? pattern[step] : 1'b0;
      if (step % 1000 == 0) $display("scan shift: cycle %0d", step);
    end

    // Compare each chain's output with the pattern delayed by its length
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_bad[chain] = -1;
      bad_count[chain] = 0;
      for (int step = 0; step < steps; step++) begin
        if (seen[chain][step + length[chain]] !== (pattern[step] ^ inverted[chain])) begin
          if (first_bad[chain] < 0) first_bad[chain] = step;
          bad_count[chain]++;
        end
      end
      if (bad_count[chain] == 0) begin
        $display("chain %2d  %4d flops  %-8s pass", chain, length[chain], inverted[chain] ? "inverted" : "direct");
      end else begin
        failures++;
        $display("chain %2d  %4d flops  %-8s FAIL at pattern bit %0d, %0d of %0d bits wrong, %s", chain, length[chain],
                 inverted[chain] ? "inverted" : "direct", first_bad[chain], bad_count[chain], steps, lone_one_seen(chain));
      end
    end
    // Print the verdict from two literals, because a conditional between two
    // strings is printed as a number by the simulator
    if (failures == 0) $display("SCAN PASS");
    else $display("SCAN FAIL, %0d of %0d chains wrong", failures, CHAINS);
    $finish;
  end
endmodule
