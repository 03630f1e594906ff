// Check bits of the (64,56) Hsiao code that protects every SRAM word.
module secded_enc (
  input  logic [55:0] data,
  output logic [63:0] code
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

  function automatic logic [7:0][55:0] hsiao_row_masks();
    logic [55:0][7:0] columns;
    logic [7:0][55:0] rows;
    columns = hsiao_weight_three_columns();
    for (int row = 0; row < 8; row++) begin
      for (int bit_index = 0; bit_index < 56; bit_index++) begin
        rows[row][bit_index] = columns[bit_index][row];
      end
    end
    return rows;
  endfunction

  localparam logic [7:0][55:0] ROW_MASKS = hsiao_row_masks();

  // CHECK BITS
  logic [7:0] check;

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & ROW_MASKS[row]);
    end
  end

  assign code = {check, data};

endmodule
