// Gray-pointer asynchronous FIFO

module sf_async_fifo #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 8
) (
  input  logic                     write_clk,
  input  logic                     test_enable,
  input  logic                     write_flush,
  input  logic                     write_enable,
  input  logic [WIDTH-1:0]         write_data,
  output logic [$clog2(DEPTH):0]   write_used,
  input  logic                     read_clk,
  input  logic                     read_flush,
  input  logic                     read_enable,
  output logic [WIDTH-1:0]         read_data,
  output logic [$clog2(DEPTH):0]   read_count
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);

  function automatic logic [ADDRESS_WIDTH:0] to_binary(input logic [ADDRESS_WIDTH:0] gray);
    to_binary[ADDRESS_WIDTH] = gray[ADDRESS_WIDTH];
    for (int index = ADDRESS_WIDTH - 1; index >= 0; index--) begin
      to_binary[index] = to_binary[index + 1] ^ gray[index];
    end
  endfunction

  // Write pointer. The flush is the only reset of the pointers, and the link
  // control raises it only while both ends are held.
  logic [ADDRESS_WIDTH:0] write_binary;
  logic [ADDRESS_WIDTH:0] write_next;
  logic [ADDRESS_WIDTH:0] write_gray;
  logic [ADDRESS_WIDTH:0] read_gray_seen;
  logic [ADDRESS_WIDTH:0] read_binary;
  logic [ADDRESS_WIDTH:0] read_next;
  logic [ADDRESS_WIDTH:0] read_gray;
  logic [ADDRESS_WIDTH:0] write_gray_seen;

  assign write_next = write_binary + 1'b1;

  always_ff @(posedge write_clk) begin
    if (write_flush) begin
      write_binary <= '0;
      write_gray <= '0;
    end
    else if (write_enable) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  sf_sync #(.WIDTH(ADDRESS_WIDTH + 1)) u_read_sync (
    .clk(write_clk),
    .d  (read_gray),
    .q  (read_gray_seen)
  );

  assign write_used = write_binary - to_binary(read_gray_seen);

  // Storage
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    sf_clock_gate u_gate (
      .clk        (write_clk),
      .enable     (write_enable && !write_flush && write_binary[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(index)),
      .test_enable(test_enable),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= write_data;
    end

    assign entry[index] = stored;
  end

  // Read pointer
  assign read_next = read_binary + 1'b1;

  always_ff @(posedge read_clk) begin
    if (read_flush) begin
      read_binary <= '0;
      read_gray <= '0;
    end
    else if (read_enable) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  sf_sync #(.WIDTH(ADDRESS_WIDTH + 1)) u_write_sync (
    .clk(read_clk),
    .d  (write_gray),
    .q  (write_gray_seen)
  );

  assign read_count = to_binary(write_gray_seen) - read_binary;
  assign read_data = entry[read_binary[ADDRESS_WIDTH-1:0]];

  // Check flow control
  always_ff @(posedge write_clk) begin
    if (!write_flush) begin
      assert (!write_enable || write_used < (ADDRESS_WIDTH + 1)'(DEPTH))
        else $error("sf_async_fifo: write when full");
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_flush) begin
      assert (!read_enable || read_count != '0)
        else $error("sf_async_fifo: read when empty");
    end
  end

endmodule
