// SRAM macro wrapper

module sf_sram_2048x39 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [10:0] address,
  input  logic [38:0] write_data,
  output logic [38:0] read_data
);

  fakeram7_2048x39 u_macro (
    .clk    (clk),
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
