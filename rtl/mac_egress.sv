// Grant output stages and ready capture at the MAC pins, one slice per port.
module mac_egress (
  input  logic             clk,
  input  logic             rst_n,

  // PINS
  input  logic [7:0]       mac_grant_ready,
  output logic [7:0]       grant_valid_q,
  output logic [7:0][63:0] grant_data_q,

  // PARTITIONS
  output logic [7:0]       port_ready,
  input  logic [7:0]       port_grant_valid,
  input  logic [7:0][63:0] port_grant_data,

  // PROTOCOL ERRORS
  output logic [7:0]       protocol_error_event
);

  // READY CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= '0;
    end else begin
      port_ready <= mac_grant_ready;
    end
  end

  // OUTPUT STAGE
  // A grant stays on the pins until the MAC takes it. This is the only gate
  // between a ready pin and a register, and it is needed because the transfer
  // cycle is known only from the pin itself.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid_q <= '0;
    end else begin
      grant_valid_q <= port_grant_valid | (grant_valid_q & ~mac_grant_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_data_q <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        if (port_grant_valid[p]) begin
          grant_data_q[p] <= port_grant_data[p];
        end
      end
    end
  end

  // PROTOCOL ERRORS
  // A grant that finds ready low in its first cycle on the pins is counted
  // once. The check uses the captured ready, one cycle later.
  logic [7:0] grant_new;
  logic [7:0] grant_checked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_new <= '0;
      grant_checked <= '0;
      protocol_error_event <= '0;
    end else begin
      grant_new <= port_grant_valid;
      grant_checked <= grant_new;
      protocol_error_event <= grant_checked & ~port_ready;
    end
  end

endmodule
