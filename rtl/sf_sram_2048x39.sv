// SRAM macro wrapper

module sf_sram_2048x39 (
  input  logic        clk,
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
  // parity and a later pair can collide on the single port.
  logic read_edge;
  logic write_edge;

  assign read_edge = enable && !write;
  assign write_edge = enable && write;

  assert property (@(posedge clk) !(write_edge && ($past(read_edge, 2) || $past(read_edge, 4))))
    else $error("sf_sram_2048x39: write on the read parity");

endmodule
