// Simulation model of the 2048x39 SRAM macro

module fakeram7_2048x39 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  parameter BITS = 39;
  parameter WORD_DEPTH = 2048;
  parameter ADDR_WIDTH = 11;

  output reg [BITS-1:0] rd_out;
  input [ADDR_WIDTH-1:0] addr_in;
  input we_in;
  input [BITS-1:0] wd_in;
  input clk;
  input ce_in;

  reg [BITS-1:0] mem [0:WORD_DEPTH-1];

  integer index;

  // Replace the word on a write. The kit's model ORs the new word into the old
  // one, which would keep stale bits of an invalidated entry. A write also
  // returns the old word, as the kit's model does, and an unknown control or
  // address spoils the whole array.
  always @(posedge clk) begin
    if (ce_in) begin
      if (^{we_in, addr_in} === 1'bx) begin
        for (index = 0; index < WORD_DEPTH; index = index + 1) begin
          mem[index] <= {BITS{1'bx}};
        end
        rd_out <= {BITS{1'bx}};
      end
      else begin
        if (we_in) begin
          mem[addr_in] <= wd_in;
        end
        rd_out <= mem[addr_in];
      end
    end
  end

endmodule
