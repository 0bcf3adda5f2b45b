// Hsiao SEC-DED decoder

module sf_ecc_dec (
  input  logic [38:0] word,
  output logic [31:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Derive the check matrix, as in the encoder
  function automatic logic [31:0][6:0] data_columns();
    int index;
    logic [6:0] column;
    data_columns = '0;
    index = 0;
    for (int first = 0; first < 5; first++) begin
      for (int second = first + 1; second < 6; second++) begin
        for (int third = second + 1; third < 7; third++) begin
          column = 7'((1 << first) | (1 << second) | (1 << third));
          if (column != 7'h07 && column != 7'h38 && column != 7'h43) begin
            data_columns[index] = column;
            index++;
          end
        end
      end
    end
  endfunction

  localparam logic [31:0][6:0] COLUMN = data_columns();

  // Compute syndrome
  logic [6:0] syndrome;

  always_comb begin
    syndrome = word[38:32];
    for (int index = 0; index < 32; index++) begin
      syndrome = syndrome ^ ({7{word[index]}} & COLUMN[index]);
    end
  end

  // Locate a single-bit error
  logic [31:0] data_flip;
  logic [6:0] check_flip;

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      data_flip[index] = syndrome == COLUMN[index];
    end
    for (int row = 0; row < 7; row++) begin
      check_flip[row] = syndrome == 7'(1 << row);
    end
  end

  // Correct and flag
  assign data = word[31:0] ^ data_flip;
  assign corrected = |{data_flip, check_flip};
  assign uncorrectable = |syndrome && !corrected;

endmodule
