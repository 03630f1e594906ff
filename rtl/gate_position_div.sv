// Remainder of a 64-bit time distance by a 32-bit cycle time, one bit per cycle.
module gate_position_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [63:0] dividend,
  input  logic [31:0] divisor,     // nonzero cycle time
  output logic        done,        // one-cycle pulse
  output logic [31:0] remainder,   // position in the cycle, 0 .. divisor-1
  output logic [31:0] left_m1      // divisor - 1 - remainder
);

  logic [63:0] shift;
  logic [31:0] partial;
  logic [31:0] cycle;
  logic [6:0]  count;
  logic        running;
  logic        fixing;

  // ONE RESTORING STEP
  logic [32:0] trial;
  logic [32:0] reduced;
  assign trial   = {partial, shift[63]};
  assign reduced = trial - {1'b0, cycle};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift     <= '0;
      partial   <= '0;
      cycle     <= '0;
      count     <= '0;
      running   <= 1'b0;
      fixing    <= 1'b0;
      done      <= 1'b0;
      remainder <= '0;
      left_m1   <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        shift   <= dividend;
        partial <= '0;
        cycle   <= divisor;
        count   <= 7'd64;
        running <= 1'b1;
        fixing  <= 1'b0;
      end else if (running) begin
        if (reduced[32])
          partial <= trial[31:0];
        else
          partial <= reduced[31:0];
        shift <= {shift[62:0], 1'b0};
        count <= count - 7'd1;
        if (count == 7'd1) begin
          running <= 1'b0;
          fixing  <= 1'b1;
        end
      end else if (fixing) begin
        fixing    <= 1'b0;
        done      <= 1'b1;
        remainder <= partial;
        left_m1   <= cycle + ~partial;
      end
    end
  end

endmodule
