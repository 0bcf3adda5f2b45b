// SRAM macro wrapper

module sf_sram_2048x39 (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  // Clock the macro only on its access edges
  // The enable is the same registered chip enable that the macro samples, and
  // a macro without it neither reads nor writes, so nothing else changes.
  logic macro_clk;

  sf_clock_gate u_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gated_clk  (macro_clk)
  );

  fakeram7_2048x39 u_macro (
    .clk    (macro_clk),
    .ce_in  (enable),
    .we_in  (write),
    .addr_in(address),
    .wd_in  (write_data),
    .rd_out (read_data)
  );

  // Check edge parity. Reads and writes of one operation are five edges apart,
  // so a write two or four edges after a read means both kinds have met on one
  // parity and a later pair can collide on the single port. Reads at and
  // before a reset belong to no operation, and the start-up write after it
  // writes on every edge, so the history starts again after each reset.
  logic       read_edge;
  logic       write_edge;
  logic [3:0] read_history;

  assign read_edge = enable && !write;
  assign write_edge = enable && write;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_history <= '0;
    end
    else begin
      read_history <= {read_history[2:0], read_edge};
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(write_edge && (read_history[1] || read_history[3])))
    else $error("sf_sram_2048x39: write on the read parity");

endmodule
