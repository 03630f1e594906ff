// Enqueue skid buffer at the north pins and the descriptor split by port.
module enq_ingress (
  input  logic            clk,
  input  logic            rst_far_n,       // core reset, one stage out of the west band
  input  logic            rst_core_n,      // reset pin, asynchronous
  input  logic            test_mode,

  // PINS
  input  logic            enq_valid,
  input  logic [63:0]     enq_data,
  output logic            enq_ready,

  // PORT STATE
  input  logic [7:0]      port_live,
  output logic [7:0]      drop_event,

  // PARTITIONS
  output logic [7:0]      port_valid,
  output logic [60:0]     port_data,
  input  logic [7:0]      port_ready
);

  // RESET
  // Two local stages bring this unit out of reset in the same cycle as the
  // partitions' last stage, so enq_ready_q rises one cycle after it.
  logic rst_near_n;
  logic rst_n;

  always_ff @(posedge clk) begin
    rst_near_n <= rst_far_n;
    rst_n <= rst_near_n;
  end

  // OUTPUT FORCE
  // The local synchronizer asserts with the pin and forces enq_ready low at
  // once. Its release, two or three edges after the pin rises, never changes
  // enq_ready: a reset of the minimum length has cleared enq_ready_q by then,
  // and enq_ready_q stays clear until the fourth edge after the central
  // synchronizer releases.
  logic force_n;
  logic enq_ready_q;

  reset_sync u_force_sync (
    .clk       (clk),
    .arst_n    (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (force_n)
  );

  assign enq_ready = enq_ready_q & force_n & !test_mode;

  // BUFFER
  // Two entries written straight from the pins. enq_ready_q is set only if
  // both an entry taken in this cycle and one taken in the next still fit,
  // which allows one transfer every cycle while the head moves on.
  logic [1:0][63:0] entry;
  logic             write_ptr;
  logic             read_ptr;
  logic [1:0]       count;
  logic             push;
  logic             pop;

  assign push = enq_valid & enq_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_ptr] <= enq_data;
    end
  end

  // HEAD
  logic [63:0] head;
  logic [2:0]  head_port;
  logic        head_valid;
  logic        head_live;
  logic        head_sent;
  logic        head_dropped;
  logic [7:0]  live_q;
  logic [7:0]  ready_seen;

  assign head = entry[read_ptr];
  assign head_port = head[63:61];
  assign head_valid = (count != 2'd0);
  assign head_live = live_q[head_port];
  assign head_sent = head_valid & head_live & ready_seen[head_port];
  assign head_dropped = head_valid & !head_live;
  assign pop = head_sent | head_dropped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= '0;
      enq_ready_q <= 1'b0;
    end else begin
      write_ptr <= write_ptr ^ push;
      read_ptr <= read_ptr ^ pop;
      count <= count + {1'b0, push} - {1'b0, pop};
      enq_ready_q <= ((count - {1'b0, pop}) + {1'b0, enq_ready_q}) <= 2'd1;
    end
  end

  // PORT STATE AND BACK-PRESSURE
  // A partition's enq_ready passes its band register and ready_seen, and a
  // descriptor passes port_valid and the band register. After the partition
  // pin falls, descriptors sent in the next two cycles and the two already
  // on the way still arrive. That is four, the number a partition takes after
  // its enq_ready falls.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q <= '0;
      ready_seen <= '0;
    end else begin
      live_q <= port_live;
      ready_seen <= port_ready;
    end
  end

  // OUTPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= '0;
      drop_event <= '0;
    end else begin
      for (int p = 0; p < 8; p++) begin
        port_valid[p] <= head_sent & (head_port == 3'(p));
        drop_event[p] <= head_dropped & (head_port == 3'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_sent) begin
      port_data <= head[60:0];
    end
  end

endmodule
