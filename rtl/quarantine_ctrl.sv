// Per-port quarantine on a lockstep mismatch, reloads and release.
module quarantine_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  // REGISTER SIDE
  input  logic [7:0] port_enable,
  input  logic       release_valid,
  input  logic [7:0] release_mask,
  input  logic       inject_valid,
  input  logic [2:0] inject_port,
  input  logic       inject_copy,
  input  logic       inject_target,
  input  logic       inject_double,
  output logic [7:0] quarantine,
  output logic [7:0] reload_busy,
  output logic [7:0] mismatch_event,
  output logic [7:0] port_live,

  // PARTITIONS
  input  logic [7:0] ctl_mismatch,
  input  logic [7:0] ctl_reload_done,
  output logic [7:0] ctl_block,
  output logic [7:0] ctl_reload,
  output logic [7:0] ctl_inject,
  output logic [7:0] ctl_inject_copy,
  output logic [7:0] ctl_inject_target,
  output logic [7:0] ctl_inject_double
);

  // RETURN STAGE
  // The partition's band registers mismatch and reload done first, and these
  // registers take them after the crossing. Both take the same path, so they
  // are seen in the order they left.
  logic [7:0] mismatch_seen;
  logic [7:0] done_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_seen <= '0;
      done_seen <= '0;
    end else begin
      mismatch_seen <= ctl_mismatch;
      done_seen <= ctl_reload_done;
    end
  end

  // PORT STATE
  logic [7:0] mismatch_last;
  logic [7:0] mismatch_rise;
  logic [7:0] release_start;
  logic [7:0] release_pending;   // the running reload was started by a release
  logic [7:0] reload_start;
  logic [7:0] reload_q;
  logic [7:0] block_q;

  assign mismatch_rise = mismatch_seen & ~mismatch_last;
  assign release_start = {8{release_valid}} & release_mask & quarantine & ~reload_busy;
  assign reload_start = mismatch_rise | release_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_last <= '0;
      mismatch_event <= '0;
      quarantine <= '0;
      reload_busy <= '0;
      release_pending <= '0;
      reload_q <= '0;
      block_q <= '1;
      port_live <= '0;
    end else begin
      mismatch_last <= mismatch_seen;
      mismatch_event <= mismatch_rise;
      reload_q <= reload_start;
      block_q <= ~port_enable | quarantine | reload_busy | reload_start;
      port_live <= port_enable & ~quarantine & ~reload_busy & ~reload_start;
      for (int p = 0; p < 8; p++) begin
        if (mismatch_rise[p]) begin
          quarantine[p] <= 1'b1;
          reload_busy[p] <= 1'b1;
          release_pending[p] <= 1'b0;
        end else if (release_start[p]) begin
          reload_busy[p] <= 1'b1;
          release_pending[p] <= 1'b1;
        end else if (done_seen[p] & reload_busy[p]) begin
          reload_busy[p] <= 1'b0;
          release_pending[p] <= 1'b0;
          if (release_pending[p] & !mismatch_seen[p]) begin
            quarantine[p] <= 1'b0;
          end
        end
      end
    end
  end

  // INJECTION COMMAND
  logic [7:0] inject_q;
  logic [7:0] inject_copy_q;
  logic [7:0] inject_target_q;
  logic [7:0] inject_double_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_q <= '0;
      inject_copy_q <= '0;
      inject_target_q <= '0;
      inject_double_q <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        inject_q[p] <= inject_valid & (inject_port == 3'(p));
      end
      if (inject_valid) begin
        inject_copy_q <= {8{inject_copy}};
        inject_target_q <= {8{inject_target}};
        inject_double_q <= {8{inject_double}};
      end
    end
  end

  // OUTBOUND
  // These registers drive the die-wide wires to the bands, which hold the
  // last stage before each partition.
  assign ctl_block = block_q;
  assign ctl_reload = reload_q;
  assign ctl_inject = inject_q;
  assign ctl_inject_copy = inject_copy_q;
  assign ctl_inject_target = inject_target_q;
  assign ctl_inject_double = inject_double_q;

endmodule
