// Register requests to the partitions, shadow broadcasts and the answer path.
module cfg_dist (
  input  logic             clk,
  input  logic             rst_n,

  // REQUEST
  input  logic             req_valid,
  input  logic             req_write,
  input  logic [15:2]      req_addr,
  input  logic [31:0]      req_wdata,
  input  logic [3:0]       req_strb,
  output logic             rsp_valid,
  output logic [31:0]      rsp_rdata,
  output logic             rsp_error,

  // SHADOW BROADCAST
  input  logic             bcast_valid,
  input  logic [1:0]       bcast_index,
  input  logic [31:0]      bcast_data,

  // PARTITION BANDS
  output logic [7:0]       cfg_valid,
  output logic             cfg_write,
  output logic             cfg_global,
  output logic [9:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [7:0]       cfg_rvalid,
  input  logic [7:0][31:0] cfg_rdata,        // zero outside an answer
  input  logic [7:0]       cfg_error         // zero outside an answer
);

  localparam logic [7:0] SHADOW_BASE = 8'h80;   // word 0x200 upwards

  // DECODE
  logic       port_space;
  logic [2:0] port_index;
  logic       strobe_error;
  logic       port_issue;

  assign port_space = (req_addr[15:12] != 4'd0) & (req_addr[15:12] <= 4'd8);
  assign port_index = 3'(req_addr[15:12] - 4'd1);
  assign strobe_error = req_write & (req_strb != 4'hF);
  assign port_issue = req_valid & port_space & !strobe_error;

  // OUTBOUND
  // One stage in the west band. The bands hold the next one beside each
  // partition, so these outputs cross the die with a whole cycle to do it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid <= '0;
      cfg_write <= 1'b0;
      cfg_global <= 1'b0;
    end else begin
      cfg_valid <= '0;
      if (bcast_valid) begin
        cfg_valid <= '1;
        cfg_write <= 1'b1;
        cfg_global <= 1'b1;
      end else if (port_issue) begin
        cfg_valid <= 8'(1) << port_index;
        cfg_write <= req_write;
        cfg_global <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (bcast_valid) begin
      cfg_addr <= {SHADOW_BASE, bcast_index};
      cfg_wdata <= bcast_data;
    end else if (port_issue) begin
      cfg_addr <= req_addr[11:2];
      cfg_wdata <= req_wdata;
    end
  end

  // RETURN
  // The bands register each answer and clear it outside its valid, so the
  // merge here is a plain OR.
  logic [7:0]  seen_valid;
  logic [31:0] seen_rdata;
  logic        seen_error;
  logic [31:0] merged_rdata;

  always_comb begin
    merged_rdata = '0;
    for (int p = 0; p < 8; p++) begin
      merged_rdata = merged_rdata | cfg_rdata[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seen_valid <= '0;
      seen_rdata <= '0;
      seen_error <= 1'b0;
    end else begin
      seen_valid <= cfg_rvalid;
      seen_rdata <= merged_rdata;
      seen_error <= |cfg_error;
    end
  end

  // ANSWER
  // One request is open at a time. A port request waits for its partition
  // and a broadcast for all eight, whose errors are not reported. Data and
  // error are zero outside an answer, because they are merged by OR.
  logic       pending;
  logic       broadcast;
  logic [7:0] waiting;
  logic [7:0] remaining;

  assign remaining = waiting & ~seen_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      broadcast <= 1'b0;
      waiting <= '0;
      rsp_valid <= 1'b0;
      rsp_rdata <= '0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= 1'b0;
      rsp_rdata <= '0;
      rsp_error <= 1'b0;
      if (bcast_valid | port_issue) begin
        pending <= 1'b1;
        broadcast <= bcast_valid;
        waiting <= bcast_valid ? 8'hFF : (8'(1) << port_index);
      end else if (req_valid & port_space) begin
        rsp_valid <= 1'b1;
        rsp_error <= 1'b1;
      end else if (pending) begin
        waiting <= remaining;
        if (remaining == 8'd0) begin
          pending <= 1'b0;
          rsp_valid <= 1'b1;
          rsp_error <= !broadcast & seen_error;
          rsp_rdata <= (broadcast | seen_error) ? 32'd0 : seen_rdata;
        end
      end
    end
  end

endmodule
