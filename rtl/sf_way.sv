// Way bank

module sf_way
  import sf_pkg::*;
#(
  parameter bit GLOBAL = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        read_request,
  input  logic [10:0] read_set,
  input  logic [25:0] compare_tag,
  input  logic        victim_select,
  input  logic [25:0] match_tag,
  input  logic [25:0] pair_tag,
  output logic [25:0] victim_tag,
  output logic [5:0]  entry_status,
  output logic        entry_valid,
  output logic        entry_used,
  output logic        entry_hit,
  output logic        entry_victim,
  output logic        entry_match,
  output logic        entry_corrected,
  output logic        entry_uncorrectable,
  input  logic        write_request,
  input  logic        write_new,
  input  logic        write_clear,
  input  logic [10:0] write_set,
  input  logic [5:0]  write_status,
  input  logic        write_inject,
  input  logic        inject_double,
  input  logic [5:0]  inject_bit
);

  logic [31:0] entry_data;
  logic [25:0] operation_tag;

  // Encode the write-back word. A new entry takes the operation's tag from
  // the copy registered in P4, so only its status bits come from the centre.
  // An uncorrectable word is never written back as read, so its flag stays
  // out of this select.
  logic [31:0] write_data;
  logic [38:0] encoded_word;

  always_comb begin
    if (write_clear) begin
      write_data = '0;
    end
    else if (write_new) begin
      write_data = {write_status, operation_tag};
    end
    else begin
      write_data = entry_data;
    end
  end

  sf_ecc_enc u_encoder (
    .data(write_data),
    .word(encoded_word)
  );

  // Macro input registers. A read request comes in P1 and a write in P6, so
  // both load the same registers and the pins come straight from flip-flops.
  logic        macro_enable;
  logic        macro_write;
  logic [10:0] macro_address;
  logic [38:0] macro_data;
  logic        address_clk;
  logic        data_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end
    else begin
      macro_enable <= read_request || write_request;
      macro_write <= write_request;
    end
  end

  sf_clock_gate u_address_gate (
    .clk        (clk),
    .enable     (read_request || write_request),
    .test_enable(test_enable),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    macro_address <= write_request ? write_set : read_set;
  end

  sf_clock_gate u_data_gate (
    .clk        (clk),
    .enable     (write_request),
    .test_enable(test_enable),
    .gated_clk  (data_clk)
  );

  // Form the injected flip, one bit or two adjacent bits
  logic [5:0]  inject_next_bit;
  logic [38:0] inject_mask;
  logic [38:0] write_flip;

  assign inject_next_bit = inject_bit == 6'd38 ? 6'd0 : inject_bit + 6'd1;
  assign inject_mask = (39'd1 << inject_bit) | (inject_double ? 39'd1 << inject_next_bit : 39'd0);
  assign write_flip = write_inject ? inject_mask : '0;

  always_ff @(posedge data_clk) begin
    macro_data <= encoded_word ^ write_flip;
  end

  // Instance the macro
  logic [38:0] read_data;

  // The wrapper gates the way bank's clock with the macro's own enable, so
  // the macro is clocked only on its access edges.
  sf_sram_2048x39 u_sram (
    .clk        (clk),
    .rst        (rst),
    .test_enable(test_enable),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (macro_data),
    .read_data  (read_data)
  );

  // Track the read through P2 to P4
  logic read_sampled;
  logic read_returned;
  logic read_captured;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_sampled <= 1'b0;
      read_returned <= 1'b0;
      read_captured <= 1'b0;
    end
    else begin
      read_sampled <= read_request;
      read_returned <= read_sampled;
      read_captured <= read_returned;
    end
  end

  // Capture read data beside the read pins, with its syndrome. The encoder
  // gives the check bits of the data as read, and P3 has the time for it.
  logic [31:0] raw_word;
  logic [6:0]  raw_syndrome;
  // verilator lint_off UNUSEDSIGNAL
  logic [38:0] read_encoded;
  // verilator lint_on UNUSEDSIGNAL
  logic        capture_clk;

  sf_ecc_enc u_syndrome (
    .data(read_data[31:0]),
    .word(read_encoded)
  );

  sf_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (read_returned),
    .test_enable(test_enable),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    raw_word <= read_data[31:0];
    raw_syndrome <= read_encoded[38:32] ^ read_data[38:32];
  end

  // Correct and compare. The decoder is given the syndrome as check bits and
  // zero data, so its syndrome is the registered one and its data output is
  // the correction mask.
  logic [31:0] correction;
  logic [31:0] decoded_data;
  logic        decoded_corrected;
  logic        decoded_uncorrectable;

  sf_ecc_dec u_decoder (
    .word         ({raw_syndrome, 32'd0}),
    .data         (correction),
    .corrected    (decoded_corrected),
    .uncorrectable(decoded_uncorrectable)
  );

  assign decoded_data = raw_word ^ correction;

  // An uncorrectable word is neither valid nor free. Its data is passed on
  // as decoded, and the centre never writes it back as read.
  logic decoded_valid;
  logic checked_valid;
  logic checked_hit;

  if (GLOBAL) begin : g_global_valid
    assign decoded_valid = decoded_data[30];
  end
  else begin : g_cluster_valid
    assign decoded_valid = |decoded_data[31:30];
  end

  assign checked_valid = decoded_valid && !decoded_uncorrectable;
  assign checked_hit = checked_valid && decoded_data[25:0] == compare_tag;

  // Register the result for P5. It is also the write-back data in P6, because
  // the next read lands here only at the end of P6.
  logic result_clk;

  sf_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (read_captured),
    .test_enable(test_enable),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    entry_data <= decoded_data;
    operation_tag <= compare_tag;
    entry_valid <= checked_valid;
    entry_used <= decoded_valid || decoded_uncorrectable;
    entry_hit <= checked_hit;
    entry_victim <= victim_select && checked_valid;
    entry_corrected <= decoded_corrected;
    entry_uncorrectable <= decoded_uncorrectable;
  end

  // Send the centre the status bits and the flags
  assign entry_status = entry_data[31:PRESENCE_LSB];
  assign entry_match = entry_valid && entry_data[25:0] == match_tag;

  // Merge the victim tag with the other way of the pair, so one tag bus a
  // pair leaves the channel
  assign victim_tag = pair_tag | ({26{entry_victim}} & entry_data[25:0]);

  // Check the single port
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_request && write_request))
        else $error("sf_way: read and write requested for the same edge");
    end
  end

endmodule
