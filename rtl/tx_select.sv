// Queue eligibility, strict-priority selection and the wire timer of one copy.
module tx_select
  import tsn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [9:0]                    cfg_addr,
  output logic [31:0]                   cfg_rdata,
  output logic                          cfg_hit,
  output logic                          cfg_ro_error,

  input  logic                          mac_ready,
  input  logic                          block,
  input  logic                          gate_busy,
  input  logic                          reload_busy,

  input  logic [NUM_QUEUES-1:0]         head_valid,
  input  logic [NUM_QUEUES-1:0][55:0]   head_desc,
  input  logic [NUM_QUEUES-1:0][12:0]   head_wire_cycles,
  input  logic [NUM_QUEUES-1:0][11:0]   head_wire_ns,
  input  logic [NUM_QUEUES-1:0]         head_last,
  input  logic [NUM_QUEUES-1:0]         gate_open,
  input  logic [NUM_QUEUES-1:0][15:0]   gate_ttc,
  input  logic [NUM_QUEUES-1:0]         credit_ok,
  input  logic [NUM_QUEUES-1:0]         shaped,

  output logic [NUM_QUEUES-1:0]         decide_select,
  output logic                          pop_valid,
  output logic [4:0]                    pop_queue,
  output logic                          grant_valid,
  output logic [63:0]                   grant_data,
  output logic [NUM_QUEUES-1:0]         transmitting
);

  localparam int NQ = NUM_QUEUES;
  localparam logic [9:0] GRANT_COUNT_ADDR = 10'h104;

  // ELIGIBILITY
  logic [NQ-1:0] fits;
  logic [NQ-1:0] eligible;
  logic [NQ-1:0] pick;

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      fits[q] = ({1'b0, gate_ttc[q]} >= 17'(head_wire_ns[q]) + 17'(DECISION_DELAY_NS));
    end
  end

  assign eligible = head_valid & gate_open & credit_ok & fits;

  // highest queue number wins
  for (genvar q = 0; q < NQ - 1; q++) begin : g_pick
    assign pick[q] = eligible[q] & !(|eligible[NQ-1:q+1]);
  end
  assign pick[NQ-1] = eligible[NQ-1];

  // HEAD MULTIPLEXER
  logic [63:0] pick_word;
  logic [12:0] pick_wire;

  always_comb begin
    pick_word = '0;
    pick_wire = '0;
    for (int q = 0; q < NQ; q++) begin
      if (pick[q]) begin
        pick_word = pick_word | {1'b0, head_last[q], shaped[q], 5'(q), head_desc[q]};
        pick_wire = pick_wire | head_wire_cycles[q];
      end
    end
  end

  // DECISION REGISTER
  logic        timer_ok;
  logic        decide;
  logic [12:0] grant_wire;

  assign decide = (|eligible) & mac_ready & !block & !gate_busy & !reload_busy & timer_ok & !grant_valid;
  assign decide_select = decide ? pick : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_data <= '0;
      grant_wire <= '0;
    end else begin
      grant_valid <= decide;
      grant_data <= pick_word;
      grant_wire <= pick_wire;
    end
  end

  assign pop_valid = grant_valid;
  assign pop_queue = grant_data[60:56];

  // WIRE TIMER
  // The frame is on the wire from the cycle after the decision for wire_cycles
  // cycles. The next decision may be taken in the last two of those cycles, so
  // that it becomes valid exactly wire_cycles after the previous one. The
  // decided queue is transmitting in those same cycles, e + 1 to
  // e + wire_cycles after its decision cycle e: it is set by the decision and
  // cleared once the timer's next count is 1 or less.
  logic [12:0]   send_left;
  logic [12:0]   send_left_next;
  logic [NQ-1:0] pick_onehot;

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      pick_onehot[q] = (pick_word[60:56] == 5'(q));
    end
  end

  always_comb begin
    if (grant_valid)
      send_left_next = grant_wire;
    else if (send_left != 13'd0)
      send_left_next = send_left - 13'd1;
    else
      send_left_next = send_left;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_left <= '0;
      transmitting <= '0;
      timer_ok <= 1'b1;
    end else begin
      send_left <= send_left_next;

      if (decide)
        transmitting <= pick_onehot;
      else if (send_left_next <= 13'd1)
        transmitting <= '0;

      timer_ok <= !grant_valid & (send_left <= 13'd3);
    end
  end

  // GRANT COUNTER
  logic [31:0] grant_count;
  logic        count_hit;

  assign count_hit = (cfg_addr == GRANT_COUNT_ADDR);

  always_ff @(posedge clk) begin
    if (!rst_n)
      grant_count <= '0;
    else if (cfg_valid & cfg_write & count_hit)
      grant_count <= '0;
    else if (grant_valid)
      grant_count <= grant_count + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hit <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_hit <= cfg_valid & count_hit;
      cfg_rdata <= (cfg_valid & !cfg_write & count_hit) ? grant_count : '0;
    end
  end

  // a write clears the counter, so it is never a read-only error
  assign cfg_ro_error = 1'b0;

endmodule
