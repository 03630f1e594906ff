// One scheduling copy of a port: queues, gates, shapers and selection.
module port_sched
  import tsn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // REGISTER ACCESS
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic        cfg_global,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic        cfg_error,
  output logic [31:0] cfg_rdata,

  // ENQUEUE
  input  logic        enq_valid,
  input  logic [4:0]  enq_queue,
  input  logic [55:0] enq_desc,
  output logic        enq_ready,
  output logic        enq_accept,
  output logic        enq_drop,
  output logic [1:0]  enq_drop_reason,

  // TIME AND CONTROL
  input  logic [63:0] time_in,
  input  logic        mac_ready,
  input  logic        block,
  input  logic        reload,
  output logic        reload_done,
  input  logic        inject,
  input  logic        inject_target,
  input  logic        inject_double,

  // GRANT AND ERRORS
  output logic        grant_valid,
  output logic [63:0] grant_data,
  output logic        err_corrected,
  output logic        err_uncorrectable
);

  localparam int NQ = NUM_QUEUES;

  // own register word addresses
  localparam logic [9:0] PORT_ID_ADDR = 10'h000;
  localparam logic [9:0] PORT_STATUS_ADDR = 10'h001;
  localparam logic [9:0] UNCORRECTABLE_ADDR = 10'h105;
  localparam logic [9:0] SH_OVERHEAD_ADDR = 10'h200;
  localparam logic [9:0] SH_MAX_FRAME_ADDR = 10'h201;
  localparam logic [9:0] SH_TIME_OFFSET_ADDR = 10'h202;

  // SHADOWS OF GLOBAL SETTINGS
  logic [7:0]  overhead;
  logic [11:0] max_frame;
  logic [15:0] time_offset;
  logic        global_write;

  assign global_write = cfg_valid & cfg_write & cfg_global;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overhead <= '0;
      max_frame <= MAX_FRAME_RESET;
      time_offset <= TIME_OFFSET_RESET;
    end else if (global_write) begin
      if (cfg_addr == SH_OVERHEAD_ADDR)
        overhead <= cfg_wdata[7:0];
      if (cfg_addr == SH_MAX_FRAME_ADDR)
        max_frame <= cfg_wdata[11:0];
      if (cfg_addr == SH_TIME_OFFSET_ADDR)
        time_offset <= cfg_wdata[15:0];
    end
  end

  // LOCAL TIME
  logic [63:0] now_ns;

  always_ff @(posedge clk) begin
    if (!rst_n)
      now_ns <= '0;
    else
      now_ns <= time_in + {48'd0, time_offset};
  end

  // UNIT REQUESTS
  // Broadcast writes address only the shadows, so the units never see them.
  logic unit_cfg_valid;

  assign unit_cfg_valid = cfg_valid & !cfg_global;

  // RELOAD SEQUENCER
  logic reload_running;
  logic flush_done;
  logic gate_reload_done;
  logic flush_seen;
  logic gate_seen;
  logic queues_clean;
  logic gates_clean;
  logic reload_finish;

  assign queues_clean = flush_done | flush_seen;
  assign gates_clean = gate_reload_done | gate_seen;
  assign reload_finish = reload_running & !reload & queues_clean & gates_clean;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reload_running <= 1'b0;
      flush_seen <= 1'b0;
      gate_seen <= 1'b0;
      reload_done <= 1'b0;
    end else begin
      reload_running <= reload | (reload_running & !reload_finish);
      flush_seen <= !reload & !reload_finish & (flush_seen | (reload_running & flush_done));
      gate_seen <= !reload & !reload_finish & (gate_seen | (reload_running & gate_reload_done));
      reload_done <= reload_finish;
    end
  end

  // ERROR INJECTION STEERING
  logic queue_inject;
  logic gate_inject;

  assign queue_inject = inject & !inject_target;
  assign gate_inject = inject & inject_target;

  // QUEUE MANAGER
  logic [31:0]           queue_rdata;
  logic                  queue_hit;
  logic                  queue_ro_error;
  logic [NQ-1:0]         decide_select;
  logic                  pop_valid;
  logic [4:0]            pop_queue;
  logic [NQ-1:0]         head_valid;
  logic [NQ-1:0][55:0]   head_desc;
  logic [NQ-1:0][12:0]   head_wire_cycles;
  logic [NQ-1:0][11:0]   head_wire_ns;
  logic [NQ-1:0]         head_last;
  logic [NQ-1:0]         waiting;
  logic                  queue_corrected;
  logic                  queue_uncorrectable;

  queue_mgr u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .cfg_valid        (unit_cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (queue_rdata),
    .cfg_hit          (queue_hit),
    .cfg_ro_error     (queue_ro_error),
    .max_frame        (max_frame),
    .overhead         (overhead),
    .enq_valid        (enq_valid),
    .enq_queue        (enq_queue),
    .enq_desc         (enq_desc),
    .enq_ready        (enq_ready),
    .enq_accept       (enq_accept),
    .enq_drop         (enq_drop),
    .enq_drop_reason  (enq_drop_reason),
    .decide_select    (decide_select),
    .pop_valid        (pop_valid),
    .pop_queue        (pop_queue),
    .head_valid       (head_valid),
    .head_desc        (head_desc),
    .head_wire_cycles (head_wire_cycles),
    .head_wire_ns     (head_wire_ns),
    .head_last        (head_last),
    .waiting          (waiting),
    .flush            (reload),
    .flush_done       (flush_done),
    .inject_arm       (queue_inject),
    .inject_double    (inject_double),
    .err_corrected    (queue_corrected),
    .err_uncorrectable(queue_uncorrectable)
  );

  // GATE EXECUTOR
  logic [31:0]           gate_rdata;
  logic                  gate_hit;
  logic                  gate_ro_error;
  logic [NQ-1:0]         gate_open;
  logic [NQ-1:0][15:0]   gate_ttc;
  logic                  gate_busy;
  logic                  gate_corrected;
  logic                  gate_uncorrectable;
  logic                  list_select;
  logic                  change_pending;
  logic                  list_running;

  gate_exec u_gate (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .now_ns           (now_ns),
    .reload           (reload),
    .cfg_valid        (unit_cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (gate_rdata),
    .cfg_hit          (gate_hit),
    .cfg_ro_error     (gate_ro_error),
    .inject_arm       (gate_inject),
    .inject_double    (inject_double),
    .gate_open        (gate_open),
    .gate_ttc         (gate_ttc),
    .gate_busy        (gate_busy),
    .reload_done      (gate_reload_done),
    .err_corrected    (gate_corrected),
    .err_uncorrectable(gate_uncorrectable),
    .list_select      (list_select),
    .change_pending   (change_pending),
    .list_running     (list_running)
  );

  // CREDIT SHAPERS
  logic [31:0]   credit_rdata;
  logic          credit_hit;
  logic          credit_ro_error;
  logic [NQ-1:0] transmitting;
  logic [NQ-1:0] shaped;
  logic [NQ-1:0] credit_ok;

  credit_shaper u_credit (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cfg_valid   (unit_cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (credit_rdata),
    .cfg_hit     (credit_hit),
    .cfg_ro_error(credit_ro_error),
    .clear       (reload | reload_running),
    .waiting     (waiting),
    .transmitting(transmitting),
    .gate_open   (gate_open),
    .shaped      (shaped),
    .credit_ok   (credit_ok)
  );

  // SELECTION
  logic [31:0] select_rdata;
  logic        select_hit;
  logic        select_ro_error;

  tx_select u_select (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_valid       (unit_cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_rdata       (select_rdata),
    .cfg_hit         (select_hit),
    .cfg_ro_error    (select_ro_error),
    .mac_ready       (mac_ready),
    .block           (block),
    .gate_busy       (gate_busy),
    .reload_busy     (reload | reload_running),
    .head_valid      (head_valid),
    .head_desc       (head_desc),
    .head_wire_cycles(head_wire_cycles),
    .head_wire_ns    (head_wire_ns),
    .head_last       (head_last),
    .gate_open       (gate_open),
    .gate_ttc        (gate_ttc),
    .credit_ok       (credit_ok),
    .shaped          (shaped),
    .decide_select   (decide_select),
    .pop_valid       (pop_valid),
    .pop_queue       (pop_queue),
    .grant_valid     (grant_valid),
    .grant_data      (grant_data),
    .transmitting    (transmitting)
  );

  // ERROR EVENTS
  // Both memories can report in one cycle. The second event is held back a
  // cycle, so every event leaves as its own pulse.
  logic [1:0] corrected_held;
  logic [1:0] uncorrectable_held;
  logic [2:0] corrected_total;
  logic [2:0] uncorrectable_total;

  assign corrected_total = 3'(queue_corrected) + 3'(gate_corrected) + 3'(corrected_held);
  assign uncorrectable_total = 3'(queue_uncorrectable) + 3'(gate_uncorrectable) + 3'(uncorrectable_held);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_held <= '0;
      uncorrectable_held <= '0;
      err_corrected <= 1'b0;
      err_uncorrectable <= 1'b0;
    end else begin
      corrected_held <= (corrected_total == 3'd0) ? 2'd0 : 2'(corrected_total - 3'd1);
      uncorrectable_held <= (uncorrectable_total == 3'd0) ? 2'd0 : 2'(uncorrectable_total - 3'd1);
      err_corrected <= (corrected_total != 3'd0);
      err_uncorrectable <= (uncorrectable_total != 3'd0);
    end
  end

  // UNCORRECTABLE COUNTER
  logic [15:0] uncorrectable_count;
  logic [16:0] uncorrectable_sum;

  assign uncorrectable_sum = {1'b0, uncorrectable_count} + 17'(queue_uncorrectable) + 17'(gate_uncorrectable);

  always_ff @(posedge clk) begin
    if (!rst_n)
      uncorrectable_count <= '0;
    else if (unit_cfg_valid & cfg_write & (cfg_addr == UNCORRECTABLE_ADDR))
      uncorrectable_count <= '0;
    else if (uncorrectable_sum[16])
      uncorrectable_count <= 16'hFFFF;
    else
      uncorrectable_count <= uncorrectable_sum[15:0];
  end

  // OWN REGISTERS
  logic        own_hit;
  logic        own_ro_error;
  logic [31:0] own_rdata;
  logic        shadow_addr;
  logic        status_addr;
  logic [31:0] own_value;

  assign shadow_addr = (cfg_addr == SH_OVERHEAD_ADDR)
                     | (cfg_addr == SH_MAX_FRAME_ADDR)
                     | (cfg_addr == SH_TIME_OFFSET_ADDR);
  assign status_addr = (cfg_addr == PORT_ID_ADDR) | (cfg_addr == PORT_STATUS_ADDR);

  always_comb begin
    case (cfg_addr)
      PORT_STATUS_ADDR: own_value = {28'd0, reload_running, list_running, change_pending, list_select};
      UNCORRECTABLE_ADDR: own_value = {16'd0, uncorrectable_count};
      SH_OVERHEAD_ADDR: own_value = {24'd0, overhead};
      SH_MAX_FRAME_ADDR: own_value = {20'd0, max_frame};
      SH_TIME_OFFSET_ADDR: own_value = {16'd0, time_offset};
      default: own_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_hit <= 1'b0;
      own_ro_error <= 1'b0;
      own_rdata <= '0;
    end else if (cfg_global) begin
      own_hit <= cfg_valid & cfg_write & shadow_addr;
      own_ro_error <= 1'b0;
      own_rdata <= '0;
    end else begin
      own_hit <= cfg_valid & (shadow_addr | status_addr | (cfg_addr == UNCORRECTABLE_ADDR));
      own_ro_error <= cfg_valid & cfg_write & (shadow_addr | status_addr);
      own_rdata <= (cfg_valid & !cfg_write) ? own_value : '0;
    end
  end

  // REGISTER ANSWER
  logic request_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      request_seen <= 1'b0;
    else
      request_seen <= cfg_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rvalid <= 1'b0;
      cfg_rdata <= '0;
      cfg_error <= 1'b0;
    end else begin
      cfg_rvalid <= request_seen;
      cfg_rdata <= queue_rdata | gate_rdata | credit_rdata | select_rdata | own_rdata;
      cfg_error <= request_seen
                 & (!(queue_hit | gate_hit | credit_hit | select_hit | own_hit)
                    | queue_ro_error | gate_ro_error | credit_ro_error | select_ro_error | own_ro_error);
    end
  end

endmodule
