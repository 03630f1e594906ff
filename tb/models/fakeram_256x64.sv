// Simulation model of the 256x64 SRAM macro: a write replaces the word.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  initial begin
    for (int i = 0; i < 256; i++)
      mem[i] = 'x;
  end

  // Read data is defined only in the cycle after a read
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end
    else if (ce_in)
      rd_out <= mem[addr_in];
    else
      rd_out <= 'x;
  end

endmodule
