// Network time input register and the row registers that feed the partition bands.
module time_dist (
  input  logic             clk,
  input  logic [63:0]      ptp_time,
  output logic [1:0][63:0] time_row     // 0 bottom row in the middle band, 1 top row in the north band
);

  // Time is reloaded every cycle, so these registers need no reset. Each band
  // adds the third top register, so every partition sees exactly three before
  // its own boundary one.
  logic [63:0] time_in;

  always_ff @(posedge clk) begin
    time_in <= ptp_time;
  end

  always_ff @(posedge clk) begin
    time_row[0] <= time_in;
    time_row[1] <= time_in;
  end

endmodule
