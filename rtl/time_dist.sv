// Network time input register and its distribution to the partitions.
module time_dist (
  input  logic            clk,
  input  logic [63:0]     ptp_time,
  output logic [7:0][63:0] time_now
);

  // Time is reloaded every cycle, so these registers need no reset. Every
  // partition sees exactly three registers here before its own boundary one.
  logic [63:0]      time_in;
  logic [1:0][63:0] time_row;    // 0 bottom row in the middle band, 1 top row in the north band

  always_ff @(posedge clk) begin
    time_in <= ptp_time;
  end

  always_ff @(posedge clk) begin
    time_row[0] <= time_in;
    time_row[1] <= time_in;
  end

  // Port 2c is in the bottom row and port 2c+1 in the top row.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      time_now[p] <= time_row[p % 2];
    end
  end

endmodule
