// Syndrome decode and single-bit correction of a (64,56) Hsiao code word.
module secded_dec (
  input  logic [63:0] code,
  output logic [55:0] data,
  output logic        single,
  output logic        double
);

  // HSIAO MATRIX
  function automatic logic [55:0][7:0] hsiao_weight_three_columns();
    logic [55:0][7:0] columns;
    int column;
    column = 0;
    for (int a = 0; a < 8; a++) begin
      for (int b = a + 1; b < 8; b++) begin
        for (int c = b + 1; c < 8; c++) begin
          columns[column] = 8'((1 << a) | (1 << b) | (1 << c));
          column++;
        end
      end
    end
    return columns;
  endfunction

  localparam logic [55:0][7:0] COLUMNS = hsiao_weight_three_columns();

  // SYNDROME
  logic [63:0] recomputed;
  logic [7:0]  syndrome;

  secded_enc u_check (
    .data (code[55:0]),
    .code (recomputed)
  );

  assign syndrome = recomputed[63:56] ^ code[63:56];

  // CORRECTION
  logic [55:0] data_flip;
  logic [7:0]  check_flip;

  always_comb begin
    for (int bit_index = 0; bit_index < 56; bit_index++) begin
      data_flip[bit_index] = syndrome == COLUMNS[bit_index];
    end
    for (int row = 0; row < 8; row++) begin
      check_flip[row] = syndrome == 8'(1 << row);
    end
  end

  assign data = code[55:0] ^ data_flip;
  assign single = (|data_flip) | (|check_flip);
  assign double = (|syndrome) & !single;

endmodule
