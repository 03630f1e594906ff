// Grant output stages and ready capture at the MAC pins, one slice per port.
module mac_egress (
  input  logic             clk,
  input  logic             rst_far_n,        // core reset, one stage out of the west band
  input  logic             rst_core_n,       // reset pin, asynchronous
  input  logic             test_mode,

  // PINS
  input  logic [7:0]       mac_grant_ready,
  output logic [7:0]       mac_grant_valid,
  output logic [7:0][63:0] mac_grant_data,

  // PARTITIONS
  output logic [7:0]       port_ready,
  input  logic [7:0]       port_grant_valid,
  input  logic [7:0][63:0] port_grant_data,

  // PROTOCOL ERRORS
  output logic [7:0]       protocol_error_event
);

  for (genvar p = 0; p < 8; p++) begin : g_slice

    // RESET STAGE
    logic rst_n;

    always_ff @(posedge clk) begin
      rst_n <= rst_far_n;
    end

    // OUTPUT FORCE
    // The local synchronizer asserts with the pin and forces the grant valid
    // low at once. Its release, two or three edges after the pin rises, never
    // changes the pin: a reset of the minimum length has cleared grant_valid_q
    // by then, and it stays clear until its partition sends a grant, which is
    // after the partition has left reset.
    logic force_n;
    logic grant_valid_q;

    reset_sync u_force_sync (
      .clk       (clk),
      .arst_n    (rst_core_n),
      .test_mode (test_mode),
      .rst_n_out (force_n)
    );

    assign mac_grant_valid[p] = grant_valid_q & force_n & !test_mode;

    // READY CAPTURE
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_ready[p] <= 1'b0;
      end else begin
        port_ready[p] <= mac_grant_ready[p];
      end
    end

    // OUTPUT STAGE
    // A grant stays on the pins until the MAC takes it. This is the only gate
    // between a ready pin and a register, and it is needed because the transfer
    // cycle is known only from the pin itself.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_valid_q <= 1'b0;
      end else begin
        grant_valid_q <= port_grant_valid[p] | (grant_valid_q & !mac_grant_ready[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mac_grant_data[p] <= '0;
      end else if (port_grant_valid[p]) begin
        mac_grant_data[p] <= port_grant_data[p];
      end
    end

    // PROTOCOL ERRORS
    // A grant that finds ready low in its first cycle on the pins is counted
    // once. The check uses the captured ready, one cycle later.
    logic grant_new;
    logic grant_checked;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_new <= 1'b0;
        grant_checked <= 1'b0;
        protocol_error_event[p] <= 1'b0;
      end else begin
        grant_new <= port_grant_valid[p];
        grant_checked <= grant_new;
        protocol_error_event[p] <= grant_checked & !port_ready[p];
      end
    end

  end

endmodule
