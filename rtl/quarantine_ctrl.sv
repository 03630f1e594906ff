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

  // RETURN STAGES
  // Two registers between each partition and the west band. Mismatch and
  // reload done take the same path, so they are seen in the order they left.
  logic [7:0] mismatch_near;
  logic [7:0] mismatch_seen;
  logic [7:0] done_near;
  logic [7:0] done_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mismatch_near <= '0;
      mismatch_seen <= '0;
      done_near <= '0;
      done_seen <= '0;
    end else begin
      mismatch_near <= ctl_mismatch;
      mismatch_seen <= mismatch_near;
      done_near <= ctl_reload_done;
      done_seen <= done_near;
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

  // OUTBOUND STAGES
  // Two registers per partition, so no wire crosses the die in one cycle.
  logic [5:0][7:0] out_west;
  logic [5:0][7:0] out_near;
  logic [5:0][7:0] out_port;

  assign out_west = {inject_double_q, inject_target_q, inject_copy_q, inject_q, reload_q, block_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_near <= {40'd0, 8'hFF};
      out_port <= {40'd0, 8'hFF};
    end else begin
      out_near <= out_west;
      out_port <= out_near;
    end
  end

  assign ctl_block = out_port[0];
  assign ctl_reload = out_port[1];
  assign ctl_inject = out_port[2];
  assign ctl_inject_copy = out_port[3];
  assign ctl_inject_target = out_port[4];
  assign ctl_inject_double = out_port[5];

endmodule
