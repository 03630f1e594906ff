// Boundary registers of the partition, one separate set for each copy.
module port_ingress (
  input  logic        clk,
  input  logic        rst_n,

  // PARTITION INPUTS
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_global,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        enq_valid,
  input  logic [60:0] enq_data,
  input  logic [63:0] time_now,
  input  logic        ctl_block,
  input  logic        ctl_reload,
  input  logic        ctl_inject,
  input  logic        ctl_inject_copy,
  input  logic        ctl_inject_target,
  input  logic        ctl_inject_double,
  input  logic        mac_grant_ready,

  // COPY A
  output logic        a_cfg_valid,
  output logic        a_cfg_write,
  output logic        a_cfg_global,
  output logic [9:0]  a_cfg_addr,
  output logic [31:0] a_cfg_wdata,
  output logic        a_enq_valid,
  output logic [4:0]  a_enq_queue,
  output logic [55:0] a_enq_desc,
  output logic [63:0] a_time,
  output logic        a_block,
  output logic        a_reload,
  output logic        a_inject,
  output logic        a_inject_target,
  output logic        a_inject_double,
  output logic        a_mac_ready,

  // COPY B
  output logic        b_cfg_valid,
  output logic        b_cfg_write,
  output logic        b_cfg_global,
  output logic [9:0]  b_cfg_addr,
  output logic [31:0] b_cfg_wdata,
  output logic        b_enq_valid,
  output logic [4:0]  b_enq_queue,
  output logic [55:0] b_enq_desc,
  output logic [63:0] b_time,
  output logic        b_block,
  output logic        b_reload,
  output logic        b_inject,
  output logic        b_inject_target,
  output logic        b_inject_double,
  output logic        b_mac_ready,

  // COMPARATOR
  output logic        cmp_reload,

  // RESETS
  output logic        a_rst_n,
  output logic        b_rst_n,
  output logic        cmp_rst_n
);

  // RESET STAGE
  // The pin drives only these three registers, and each of them the
  // synchronous reset of its copy or of the comparator, so the partition's
  // reset has a whole cycle to spread over its flops.
  always_ff @(posedge clk) begin
    a_rst_n <= rst_n;
    b_rst_n <= rst_n;
    cmp_rst_n <= rst_n;
  end

  // CONTROL, COPY A
  always_ff @(posedge clk) begin
    if (!a_rst_n) begin
      a_cfg_valid <= 1'b0;
      a_cfg_write <= 1'b0;
      a_cfg_global <= 1'b0;
      a_enq_valid <= 1'b0;
      a_block <= 1'b1;
      a_reload <= 1'b0;
      a_inject <= 1'b0;
      a_inject_target <= 1'b0;
      a_inject_double <= 1'b0;
      a_mac_ready <= 1'b0;
    end else begin
      a_cfg_valid <= cfg_valid;
      a_cfg_write <= cfg_write;
      a_cfg_global <= cfg_global;
      a_enq_valid <= enq_valid;
      a_block <= ctl_block;
      a_reload <= ctl_reload;
      a_inject <= ctl_inject & !ctl_inject_copy;
      a_inject_target <= ctl_inject_target;
      a_inject_double <= ctl_inject_double;
      a_mac_ready <= mac_grant_ready;
    end
  end

  // CONTROL, COPY B
  always_ff @(posedge clk) begin
    if (!b_rst_n) begin
      b_cfg_valid <= 1'b0;
      b_cfg_write <= 1'b0;
      b_cfg_global <= 1'b0;
      b_enq_valid <= 1'b0;
      b_block <= 1'b1;
      b_reload <= 1'b0;
      b_inject <= 1'b0;
      b_inject_target <= 1'b0;
      b_inject_double <= 1'b0;
      b_mac_ready <= 1'b0;
    end else begin
      b_cfg_valid <= cfg_valid;
      b_cfg_write <= cfg_write;
      b_cfg_global <= cfg_global;
      b_enq_valid <= enq_valid;
      b_block <= ctl_block;
      b_reload <= ctl_reload;
      b_inject <= ctl_inject & ctl_inject_copy;
      b_inject_target <= ctl_inject_target;
      b_inject_double <= ctl_inject_double;
      b_mac_ready <= mac_grant_ready;
    end
  end

  // DATA
  // Address, write data, descriptor and time are qualified by the valids above
  // or reloaded every cycle, so they go without reset.
  always_ff @(posedge clk) begin
    a_cfg_addr <= cfg_addr;
    a_cfg_wdata <= cfg_wdata;
    a_enq_queue <= enq_data[60:56];
    a_enq_desc <= enq_data[55:0];
    a_time <= time_now;
  end

  always_ff @(posedge clk) begin
    b_cfg_addr <= cfg_addr;
    b_cfg_wdata <= cfg_wdata;
    b_enq_queue <= enq_data[60:56];
    b_enq_desc <= enq_data[55:0];
    b_time <= time_now;
  end

  // COMPARATOR RELOAD
  always_ff @(posedge clk) begin
    if (!cmp_rst_n)
      cmp_reload <= 1'b0;
    else
      cmp_reload <= ctl_reload;
  end

endmodule
