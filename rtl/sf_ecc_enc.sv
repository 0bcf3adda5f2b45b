// Hsiao SEC-DED encoder

module sf_ecc_enc (
  input  logic [31:0] data,
  output logic [38:0] word
);

  // Derive the check matrix. Every data column has weight three. Of the 35
  // such columns, 0x07, 0x38 and 0x43 are left out, which leaves 13 ones in
  // check rows 0 and 1 and 14 in rows 2 to 6.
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

  // Compute check bits
  logic [6:0] check;

  always_comb begin
    check = '0;
    for (int index = 0; index < 32; index++) begin
      check = check ^ ({7{data[index]}} & COLUMN[index]);
    end
  end

  assign word = {check, data};

endmodule
