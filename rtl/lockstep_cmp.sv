// Comparison of both copies' outputs before they leave the partition.
module lockstep_cmp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reload,

  // COPY A
  input  logic        a_grant_valid,
  input  logic [63:0] a_grant_data,
  input  logic        a_enq_ready,
  input  logic        a_enq_accept,
  input  logic        a_enq_drop,
  input  logic [1:0]  a_enq_drop_reason,
  input  logic        a_err_corrected,
  input  logic        a_err_uncorrectable,
  input  logic        a_reload_done,
  input  logic        a_cfg_rvalid,
  input  logic [31:0] a_cfg_rdata,
  input  logic        a_cfg_error,

  // COPY B
  input  logic        b_grant_valid,
  input  logic [63:0] b_grant_data,
  input  logic        b_enq_ready,
  input  logic        b_enq_accept,
  input  logic        b_enq_drop,
  input  logic [1:0]  b_enq_drop_reason,
  input  logic        b_err_corrected,
  input  logic        b_err_uncorrectable,
  input  logic        b_reload_done,
  input  logic        b_cfg_rvalid,
  input  logic [31:0] b_cfg_rdata,
  input  logic        b_cfg_error,

  // COMPARED OUTPUTS
  output logic        mac_grant_valid,
  output logic [63:0] mac_grant_data,
  output logic        enq_ready,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,
  output logic        ctl_mismatch,
  output logic        ctl_reload_done,
  output logic        ctl_corrected_a,
  output logic        ctl_corrected_b
);

  // CAPTURE
  logic        a_grant_valid_q;
  logic [63:0] a_grant_data_q;
  logic        a_enq_ready_q;
  logic        a_enq_accept_q;
  logic        a_enq_drop_q;
  logic [1:0]  a_enq_drop_reason_q;
  logic        a_err_uncorrectable_q;
  logic        a_reload_done_q;
  logic        a_cfg_rvalid_q;
  logic [31:0] a_cfg_rdata_q;
  logic        a_cfg_error_q;

  logic        b_grant_valid_q;
  logic [63:0] b_grant_data_q;
  logic        b_enq_ready_q;
  logic        b_enq_accept_q;
  logic        b_enq_drop_q;
  logic [1:0]  b_enq_drop_reason_q;
  logic        b_err_uncorrectable_q;
  logic        b_reload_done_q;
  logic        b_cfg_rvalid_q;
  logic [31:0] b_cfg_rdata_q;
  logic        b_cfg_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_grant_valid_q <= 1'b0;
      a_grant_data_q <= '0;
      a_enq_ready_q <= 1'b0;
      a_enq_accept_q <= 1'b0;
      a_enq_drop_q <= 1'b0;
      a_enq_drop_reason_q <= '0;
      a_err_uncorrectable_q <= 1'b0;
      a_reload_done_q <= 1'b0;
      a_cfg_rvalid_q <= 1'b0;
      a_cfg_rdata_q <= '0;
      a_cfg_error_q <= 1'b0;
      ctl_corrected_a <= 1'b0;
    end else begin
      a_grant_valid_q <= a_grant_valid;
      a_grant_data_q <= a_grant_data;
      a_enq_ready_q <= a_enq_ready;
      a_enq_accept_q <= a_enq_accept;
      a_enq_drop_q <= a_enq_drop;
      a_enq_drop_reason_q <= a_enq_drop_reason;
      a_err_uncorrectable_q <= a_err_uncorrectable;
      a_reload_done_q <= a_reload_done;
      a_cfg_rvalid_q <= a_cfg_rvalid;
      a_cfg_rdata_q <= a_cfg_rdata;
      a_cfg_error_q <= a_cfg_error;
      ctl_corrected_a <= a_err_corrected;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_grant_valid_q <= 1'b0;
      b_grant_data_q <= '0;
      b_enq_ready_q <= 1'b0;
      b_enq_accept_q <= 1'b0;
      b_enq_drop_q <= 1'b0;
      b_enq_drop_reason_q <= '0;
      b_err_uncorrectable_q <= 1'b0;
      b_reload_done_q <= 1'b0;
      b_cfg_rvalid_q <= 1'b0;
      b_cfg_rdata_q <= '0;
      b_cfg_error_q <= 1'b0;
      ctl_corrected_b <= 1'b0;
    end else begin
      b_grant_valid_q <= b_grant_valid;
      b_grant_data_q <= b_grant_data;
      b_enq_ready_q <= b_enq_ready;
      b_enq_accept_q <= b_enq_accept;
      b_enq_drop_q <= b_enq_drop;
      b_enq_drop_reason_q <= b_enq_drop_reason;
      b_err_uncorrectable_q <= b_err_uncorrectable;
      b_reload_done_q <= b_reload_done;
      b_cfg_rvalid_q <= b_cfg_rvalid;
      b_cfg_rdata_q <= b_cfg_rdata;
      b_cfg_error_q <= b_cfg_error;
      ctl_corrected_b <= b_err_corrected;
    end
  end

  // COMPARE
  // Each field is compared only under its own valid, because data registers
  // keep whatever their copy last produced.
  logic grant_differs;
  logic enq_differs;
  logic cfg_differs;
  logic status_differs;
  logic differs;

  assign grant_differs = (a_grant_valid_q != b_grant_valid_q)
                       | (a_grant_valid_q & (a_grant_data_q != b_grant_data_q));
  assign enq_differs = (a_enq_accept_q != b_enq_accept_q)
                     | (a_enq_drop_q != b_enq_drop_q)
                     | (a_enq_drop_q & (a_enq_drop_reason_q != b_enq_drop_reason_q))
                     | (a_enq_ready_q != b_enq_ready_q);
  assign cfg_differs = (a_cfg_rvalid_q != b_cfg_rvalid_q)
                     | (a_cfg_rvalid_q & ((a_cfg_rdata_q != b_cfg_rdata_q)
                                        | (a_cfg_error_q != b_cfg_error_q)));
  assign status_differs = (a_err_uncorrectable_q != b_err_uncorrectable_q)
                        | (a_reload_done_q != b_reload_done_q);
  assign differs = grant_differs | enq_differs | cfg_differs | status_differs;

  // OUTPUT
  // A register answer is never suppressed, because the bus waits for it. When
  // the copies disagree it returns zero data with an error instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mac_grant_valid <= 1'b0;
      mac_grant_data <= '0;
      enq_ready <= 1'b0;
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
      ctl_mismatch <= 1'b0;
      ctl_reload_done <= 1'b0;
    end else begin
      mac_grant_valid <= a_grant_valid_q & !differs & !ctl_mismatch;
      mac_grant_data <= a_grant_data_q;
      enq_ready <= a_enq_ready_q & b_enq_ready_q;
      cfg_rvalid <= a_cfg_rvalid_q | b_cfg_rvalid_q;
      cfg_rdata <= cfg_differs ? 32'd0 : a_cfg_rdata_q;
      cfg_error <= a_cfg_error_q | cfg_differs;
      ctl_mismatch <= (ctl_mismatch & !reload) | differs;
      ctl_reload_done <= a_reload_done_q & b_reload_done_q;
    end
  end

endmodule
