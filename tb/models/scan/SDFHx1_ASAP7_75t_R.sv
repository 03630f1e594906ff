// Scan flop model for the scan shift simulation: QN holds the complement of the selected input.
module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic SE,
  input  logic SI,
  input  logic CLK
);

  always_ff @(posedge CLK) begin
    QN <= !(SE ? SI : D);
  end

endmodule
