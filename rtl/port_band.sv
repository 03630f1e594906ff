// Registers placed along one partition's north edge, between it and the long top wires.
module port_band (
  input  logic        clk,
  input  logic        rst_far_n,             // core reset, one stage out of the west band
  output logic        port_rst_n,            // partition reset, also this band's own

  // REGISTER REQUESTS FROM THE TOP
  input  logic        top_cfg_valid,
  input  logic        top_cfg_write,
  input  logic        top_cfg_global,
  input  logic [9:0]  top_cfg_addr,
  input  logic [31:0] top_cfg_wdata,
  output logic        top_cfg_rvalid,
  output logic [31:0] top_cfg_rdata,         // zero outside an answer
  output logic        top_cfg_error,

  // ENQUEUE FROM THE TOP
  input  logic        top_enq_valid,
  input  logic [60:0] top_enq_data,
  output logic        top_enq_ready,

  // TIME FROM THE ROW REGISTER
  input  logic [63:0] top_time,

  // CONTROL FROM AND TO THE WEST BAND
  input  logic        top_ctl_block,
  input  logic        top_ctl_reload,
  input  logic        top_ctl_inject,
  input  logic        top_ctl_inject_copy,
  input  logic        top_ctl_inject_target,
  input  logic        top_ctl_inject_double,
  output logic        top_ctl_reload_done,
  output logic        top_ctl_mismatch,
  output logic        top_ctl_corrected_a,
  output logic        top_ctl_corrected_b,

  // PARTITION
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic        cfg_global,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_rvalid,
  input  logic [31:0] cfg_rdata,
  input  logic        cfg_error,
  output logic        enq_valid,
  output logic [60:0] enq_data,
  input  logic        enq_ready,
  output logic [63:0] time_now,
  output logic        ctl_block,
  output logic        ctl_reload,
  output logic        ctl_inject,
  output logic        ctl_inject_copy,
  output logic        ctl_inject_target,
  output logic        ctl_inject_double,
  input  logic        ctl_reload_done,
  input  logic        ctl_mismatch,
  input  logic        ctl_corrected_a,
  input  logic        ctl_corrected_b
);

  // RESET STAGE
  always_ff @(posedge clk) begin
    port_rst_n <= rst_far_n;
  end

  // REGISTER REQUEST
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
      cfg_global <= 1'b0;
    end else begin
      cfg_valid <= top_cfg_valid;
      cfg_write <= top_cfg_write;
      cfg_global <= top_cfg_global;
    end
  end

  always_ff @(posedge clk) begin
    if (top_cfg_valid) begin
      cfg_addr <= top_cfg_addr;
      cfg_wdata <= top_cfg_wdata;
    end
  end

  // REGISTER ANSWER
  // Data and error are cleared outside an answer, so the west band merges the
  // eight returns with plain OR gates.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      top_cfg_rvalid <= 1'b0;
      top_cfg_rdata <= '0;
      top_cfg_error <= 1'b0;
    end else begin
      top_cfg_rvalid <= cfg_rvalid;
      top_cfg_rdata <= cfg_rdata & {32{cfg_rvalid}};
      top_cfg_error <= cfg_error & cfg_rvalid;
    end
  end

  // ENQUEUE
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      enq_valid <= 1'b0;
      top_enq_ready <= 1'b0;
    end else begin
      enq_valid <= top_enq_valid;
      top_enq_ready <= enq_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (top_enq_valid) begin
      enq_data <= top_enq_data;
    end
  end

  // TIME
  // Third and last top stage of the time distribution.
  always_ff @(posedge clk) begin
    time_now <= top_time;
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      ctl_block <= 1'b1;
      ctl_reload <= 1'b0;
      ctl_inject <= 1'b0;
      ctl_inject_copy <= 1'b0;
      ctl_inject_target <= 1'b0;
      ctl_inject_double <= 1'b0;
      top_ctl_reload_done <= 1'b0;
      top_ctl_mismatch <= 1'b0;
      top_ctl_corrected_a <= 1'b0;
      top_ctl_corrected_b <= 1'b0;
    end else begin
      ctl_block <= top_ctl_block;
      ctl_reload <= top_ctl_reload;
      ctl_inject <= top_ctl_inject;
      ctl_inject_copy <= top_ctl_inject_copy;
      ctl_inject_target <= top_ctl_inject_target;
      ctl_inject_double <= top_ctl_inject_double;
      top_ctl_reload_done <= ctl_reload_done;
      top_ctl_mismatch <= ctl_mismatch;
      top_ctl_corrected_a <= ctl_corrected_a;
      top_ctl_corrected_b <= ctl_corrected_b;
    end
  end

endmodule
