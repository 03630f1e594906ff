// Reset synchronizer that asserts at once and releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  logic functional;

  assign functional = !test_mode;

  // In test mode the pin drives the reset directly, so the tester controls it.
  // One kit cell selects, because a mapped multiplexer adds a term that joins
  // the raw pin to the output in functional mode too.
  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (arst_n),
    .A2 (test_mode),
    .B1 (stage2),
    .B2 (functional),
    .Y  (rst_n_out)
  );

endmodule
