// Descriptor queues of one copy: rings in the descriptor store and a head cache per queue.
module queue_mgr
  import tsn_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          cfg_valid,
  input  logic                          cfg_write,
  input  logic [9:0]                    cfg_addr,
  input  logic [31:0]                   cfg_wdata,
  output logic [31:0]                   cfg_rdata,
  output logic                          cfg_hit,
  output logic                          cfg_ro_error,
  input  logic [11:0]                   max_frame,
  input  logic [7:0]                    overhead,
  input  logic                          enq_valid,
  input  logic [4:0]                    enq_queue,
  input  logic [55:0]                   enq_desc,
  output logic                          enq_ready,
  output logic                          enq_accept,
  output logic                          enq_drop,
  output logic [1:0]                    enq_drop_reason,
  input  logic [NUM_QUEUES-1:0]         decide_select,   // head decided in this cycle
  input  logic                          pop_valid,
  input  logic [4:0]                    pop_queue,
  output logic [NUM_QUEUES-1:0]         head_valid,
  output logic [NUM_QUEUES-1:0][55:0]   head_desc,
  output logic [NUM_QUEUES-1:0][12:0]   head_wire_cycles,
  output logic [NUM_QUEUES-1:0][11:0]   head_wire_ns,
  output logic [NUM_QUEUES-1:0]         head_last,
  output logic [NUM_QUEUES-1:0]         waiting,
  input  logic                          flush,
  output logic                          flush_done,
  input  logic                          inject_arm,
  input  logic                          inject_double,
  output logic                          err_corrected,
  output logic                          err_uncorrectable
);

  localparam int NQ = NUM_QUEUES;

  localparam logic [1:0] REASON_FULL = 2'd0;
  localparam logic [1:0] REASON_QUEUE = 2'd1;
  localparam logic [1:0] REASON_LENGTH = 2'd2;

  localparam logic [7:0] COUNTER_WORD = 8'h40;    // 0x400 to 0x40C
  localparam int QUEUE_WORD = 'h40;                // 0x100 + 0x20 q

  // REGISTER DECODE
  logic [NQ-1:0] cfg_select;
  logic          field_base;
  logic          field_size;
  logic          field_status;
  logic          queue_field_hit;
  logic          counter_hit;

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      cfg_select[q] = cfg_addr[9:3] == 7'((QUEUE_WORD >> 3) + q);
    end
  end

  assign field_base = cfg_addr[2:0] == 3'd0;
  assign field_size = cfg_addr[2:0] == 3'd1;
  assign field_status = cfg_addr[2:0] == 3'd7;
  assign queue_field_hit = (|cfg_select) & (field_base | field_size | field_status);
  assign counter_hit = cfg_addr[9:2] == COUNTER_WORD;

  // QUEUE CONFIGURATION
  logic [NQ-1:0][8:0] queue_base;
  logic [NQ-1:0][9:0] queue_size;
  logic [NQ-1:0]      base_write;
  logic [NQ-1:0]      size_write;

  assign base_write = (cfg_valid & cfg_write & field_base) ? cfg_select : '0;
  assign size_write = (cfg_valid & cfg_write & field_size) ? cfg_select : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_base <= '0;
      queue_size <= '0;
    end else begin
      for (int q = 0; q < NQ; q++) begin
        if (base_write[q]) begin
          queue_base[q] <= cfg_wdata[8:0];
        end
        if (size_write[q]) begin
          queue_size[q] <= cfg_wdata[9:0];
        end
      end
    end
  end

  // QUEUE STATE
  logic [NQ-1:0][9:0] count;
  logic [NQ-1:0][8:0] head_offset;
  logic [NQ-1:0][8:0] tail_offset;
  logic [NQ-1:0]      queue_full;
  logic [NQ-1:0]      count_one;
  logic [NQ-1:0]      count_two;

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      queue_full[q] = count[q] == queue_size[q];
      count_one[q] = count[q] == 10'd1;
      count_two[q] = count[q] == 10'd2;
    end
  end

  // ENQUEUE INPUT STAGE
  logic          e1_valid;
  logic [NQ-1:0] e1_select;
  logic [4:0]    e1_queue;
  logic          e1_in_range;
  logic          e1_too_long;
  logic [55:0]   e1_desc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e1_select <= '0;
      e1_queue <= '0;
      e1_in_range <= 1'b0;
      e1_too_long <= 1'b0;
    end else begin
      e1_valid <= enq_valid;
      for (int q = 0; q < NQ; q++) begin
        e1_select[q] <= enq_valid & (enq_queue == 5'(q));
      end
      e1_queue <= enq_queue;
      e1_in_range <= enq_queue < 5'(NQ);
      e1_too_long <= enq_desc[DESC_LEN_HI:DESC_LEN_LO] > max_frame;
    end
  end

  always_ff @(posedge clk) begin
    e1_desc <= enq_desc;
  end

  // POP DECODE
  // A pop for a queue without a valid head is ignored, which only happens
  // when a flush lands between a decision and its pop.
  logic [NQ-1:0] pop_select;
  logic          pop_any;

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      pop_select[q] = pop_valid & (pop_queue == 5'(q)) & head_valid[q];
    end
  end

  assign pop_any = |pop_select;

  // ENQUEUE DECISION
  // An accepted descriptor for an empty queue goes straight to the head cache
  // and keeps its ring slot unwritten; every later one is written to its slot.
  // A head leaves its queue in its decision cycle, but count falls only with the
  // pop a cycle later. A pop frees its slot in its own cycle. A descriptor that
  // meets a full queue whose head is decided in the same cycle is taken late: the
  // decision sets only the outcome and one flag, and the flag stores the
  // descriptor a cycle later, with the pop, to keep the decision path short.
  logic [NQ-1:0] late_select;    // descriptor taken late for this queue, stored now
  logic [NQ-1:0] queue_full_now;
  logic [NQ-1:0] full_hit;
  logic [NQ-1:0] accept_select;
  logic [NQ-1:0] direct_select;
  logic [NQ-1:0] take_select;
  logic          e1_accept;
  logic          e1_full;
  logic          e1_direct;
  logic          e1_store;
  logic          rescue;
  logic [1:0]    e1_reason;

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      queue_full_now[q] = queue_full[q] & !(pop_select[q] & !late_select[q]);
      full_hit[q] = e1_select[q] & !e1_too_long & queue_full_now[q];
      accept_select[q] = e1_select[q] & !e1_too_long & !queue_full_now[q];
      direct_select[q] = accept_select[q] & !waiting[q];
      take_select[q] = accept_select[q] | late_select[q];
    end
  end

  assign e1_accept = |accept_select;
  assign e1_full = |full_hit;
  assign rescue = |(full_hit & decide_select) & !flush;
  assign e1_direct = |direct_select;
  assign e1_store = e1_accept & !e1_direct;

  always_comb begin
    if (!e1_in_range) begin
      e1_reason = REASON_QUEUE;
    end else if (e1_too_long) begin
      e1_reason = REASON_LENGTH;
    end else begin
      e1_reason = REASON_FULL;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_accept <= 1'b0;
      enq_drop <= 1'b0;
      enq_drop_reason <= REASON_FULL;
    end else begin
      enq_accept <= e1_accept | rescue;
      enq_drop <= e1_valid & !e1_accept & !rescue;
      enq_drop_reason <= e1_reason;
    end
  end

  logic          rescued;
  logic [NQ-1:0] rescued_select;
  logic          full_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rescued <= 1'b0;
      rescued_select <= '0;
      full_drop <= 1'b0;
    end else begin
      rescued <= rescue;
      rescued_select <= full_hit;
      full_drop <= e1_valid & e1_in_range & !e1_too_long & e1_full;
    end
  end

  assign late_select = rescued ? rescued_select : '0;

  // HELD DESCRIPTORS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      waiting <= '0;
      head_last <= '1;
    end else if (flush) begin
      count <= '0;
      waiting <= '0;
      head_last <= '1;
    end else begin
      for (int q = 0; q < NQ; q++) begin
        if (take_select[q] & !pop_select[q]) begin
          count[q] <= count[q] + 10'd1;
        end else if (pop_select[q] & !take_select[q]) begin
          count[q] <= count[q] - 10'd1;
        end
        waiting[q] <= take_select[q] | (waiting[q] & !(count_one[q] & pop_select[q]));
        if (take_select[q] & !pop_select[q]) begin
          head_last[q] <= !waiting[q];
        end else if (pop_select[q] & !take_select[q]) begin
          head_last[q] <= head_last[q] | count_two[q];
        end
      end
    end
  end

  // ENQUEUE SLOT STAGE
  logic          e2_accept;
  logic          e2_store;
  logic [NQ-1:0] e2_select;
  logic [8:0]    e2_tail;
  logic [8:0]    e2_base;
  logic [9:0]    e2_size;
  logic [63:0]   e2_code;
  logic [63:0]   e1_code;
  logic [9:0]    e2_tail_step;
  logic [8:0]    e2_next_tail;
  logic [8:0]    e2_slot;
  logic          tail_forward;
  logic [8:0]    tail_pick;
  logic [8:0]    base_pick;
  logic [9:0]    size_pick;

  secded_enc u_encode (
    .data (e1_desc),
    .code (e1_code)
  );

  // the late descriptor takes the slot stage in place of an accepted one
  logic          e2_take;
  logic          e2_write;
  logic [NQ-1:0] e2_queues;
  assign e2_take = e2_accept | rescued;
  assign e2_write = e2_store | rescued;
  assign e2_queues = e2_select | late_select;

  assign tail_forward = e2_take & (|(e2_queues & e1_select));

  always_comb begin
    tail_pick = '0;
    base_pick = '0;
    size_pick = '0;
    for (int q = 0; q < NQ; q++) begin
      tail_pick = tail_pick | (e1_select[q] ? tail_offset[q] : 9'd0);
      base_pick = base_pick | (e1_select[q] ? queue_base[q] : 9'd0);
      size_pick = size_pick | (e1_select[q] ? queue_size[q] : 10'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_accept <= 1'b0;
      e2_store <= 1'b0;
      e2_select <= '0;
    end else begin
      e2_accept <= e1_accept & !flush;
      e2_store <= e1_store & !flush;
      e2_select <= accept_select;
    end
  end

  always_ff @(posedge clk) begin
    e2_tail <= tail_forward ? e2_next_tail : tail_pick;
    e2_base <= base_pick;
    e2_size <= size_pick;
    e2_code <= e1_code;
  end

  assign e2_tail_step = {1'b0, e2_tail} + 10'd1;
  assign e2_next_tail = (e2_tail_step >= e2_size) ? 9'd0 : e2_tail_step[8:0];
  assign e2_slot = e2_base + e2_tail;

  // ERROR INJECTION
  logic       inject_armed;
  logic       inject_two;
  logic       insert_valid;
  logic [63:0] insert_word;

  assign insert_valid = e2_write & !flush;
  assign insert_word = e2_code ^ {62'd0, inject_armed & inject_two, inject_armed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_armed <= 1'b0;
      inject_two <= 1'b0;
    end else if (inject_arm) begin
      inject_armed <= 1'b1;
      inject_two <= inject_double;
    end else if (insert_valid) begin
      inject_armed <= 1'b0;
    end
  end

  // POP STAGES
  logic          p1_valid;
  logic [NQ-1:0] p1_select;
  logic [4:0]    p1_queue;
  logic          p1_refill;
  logic [8:0]    head_pick;
  logic [8:0]    head_base_pick;
  logic [9:0]    head_size_pick;
  logic          p2_valid;
  logic          p2_refill;
  logic [NQ-1:0] p2_select;
  logic [4:0]    p2_queue;
  logic [8:0]    p2_head;
  logic [8:0]    p2_base;
  logic [9:0]    p2_size;
  logic [9:0]    p2_head_step;
  logic          p2_wrap;
  logic [8:0]    p2_next_head;
  logic [8:0]    p2_slot;

  assign p1_refill = |(p1_select & waiting);

  always_comb begin
    head_pick = '0;
    head_base_pick = '0;
    head_size_pick = '0;
    for (int q = 0; q < NQ; q++) begin
      head_pick = head_pick | (p1_select[q] ? head_offset[q] : 9'd0);
      head_base_pick = head_base_pick | (p1_select[q] ? queue_base[q] : 9'd0);
      head_size_pick = head_size_pick | (p1_select[q] ? queue_size[q] : 10'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_select <= '0;
      p1_queue <= '0;
      p2_valid <= 1'b0;
      p2_refill <= 1'b0;
      p2_select <= '0;
      p2_queue <= '0;
    end else begin
      p1_valid <= pop_any & !flush;
      p1_select <= pop_select;
      p1_queue <= pop_queue;
      p2_valid <= p1_valid & !flush;
      p2_refill <= p1_valid & p1_refill & !flush;
      p2_select <= p1_select;
      p2_queue <= p1_queue;
    end
  end

  always_ff @(posedge clk) begin
    p2_head <= head_pick;
    p2_base <= head_base_pick;
    p2_size <= head_size_pick;
  end

  assign p2_head_step = {1'b0, p2_head} + 10'd1;
  assign p2_wrap = p2_head_step >= p2_size;
  assign p2_next_head = p2_wrap ? 9'd0 : p2_head_step[8:0];
  assign p2_slot = p2_wrap ? p2_base : p2_base + p2_head + 9'd1;

  // RING OFFSETS
  // A base or size write to an empty queue restarts its ring at the base.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_offset <= '0;
      tail_offset <= '0;
    end else if (flush) begin
      head_offset <= '0;
      tail_offset <= '0;
    end else begin
      for (int q = 0; q < NQ; q++) begin
        if (p2_valid & p2_select[q]) begin
          head_offset[q] <= p2_next_head;
        end else if ((base_write[q] | size_write[q]) & !waiting[q]) begin
          head_offset[q] <= '0;
        end
        if (e2_take & e2_queues[q]) begin
          tail_offset[q] <= e2_next_tail;
        end else if ((base_write[q] | size_write[q]) & !waiting[q]) begin
          tail_offset[q] <= '0;
        end
      end
    end
  end

  // REFILL READ
  logic       p3_valid;
  logic [8:0] p3_slot;
  logic [4:0] p3_queue;
  logic       p4_valid;
  logic [4:0] p4_queue;
  logic       p5_valid;
  logic [4:0] p5_queue;
  logic       p6_valid;
  logic [4:0] p6_queue;
  logic [63:0] read_word;
  logic        store_room;
  logic [1:0]  pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
      p3_slot <= '0;
      p3_queue <= '0;
      p4_valid <= 1'b0;
      p4_queue <= '0;
      p5_valid <= 1'b0;
      p5_queue <= '0;
      p6_valid <= 1'b0;
      p6_queue <= '0;
    end else begin
      p3_valid <= p2_refill & !flush;
      p3_slot <= p2_slot;
      p3_queue <= p2_queue;
      p4_valid <= p3_valid & !flush;
      p4_queue <= p3_queue;
      p5_valid <= p4_valid & !flush;
      p5_queue <= p4_queue;
      p6_valid <= p5_valid & !flush;
      p6_queue <= p5_queue;
    end
  end

  assign pending = {1'b0, enq_valid} + {1'b0, e1_valid} + {1'b0, e2_write};

  queue_store u_store (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (test_mode),
    .clear        (flush),
    .insert_valid (insert_valid),
    .insert_slot  (e2_slot),
    .insert_word  (insert_word),
    .pending      (pending),
    .room         (store_room),
    .lookup_valid (p3_valid),
    .lookup_slot  (p3_slot),
    .read_word    (read_word)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_ready <= 1'b0;
    end else begin
      enq_ready <= store_room;
    end
  end

  // REFILL DECODE
  logic [55:0] refill_desc;
  logic        refill_single;
  logic        refill_double;
  logic        p7_valid;
  logic [4:0]  p7_queue;
  logic        p7_kind;
  logic [11:0] p7_length;

  secded_dec u_decode (
    .code   (read_word),
    .data   (refill_desc),
    .single (refill_single),
    .double (refill_double)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_corrected <= 1'b0;
      err_uncorrectable <= 1'b0;
      p7_valid <= 1'b0;
      p7_queue <= '0;
    end else begin
      err_corrected <= p6_valid & refill_single;
      err_uncorrectable <= p6_valid & refill_double;
      p7_valid <= p6_valid & !flush;
      p7_queue <= p6_queue;
    end
  end

  always_ff @(posedge clk) begin
    p7_kind <= refill_desc[DESC_KIND_BIT];
    p7_length <= refill_desc[DESC_LEN_HI:DESC_LEN_LO];
  end

  // WIRE TIME OF DIRECT LOADS
  logic [12:0] enqueue_wire_bytes;
  logic [11:0] enqueue_wire_ns;
  logic [4:2]  direct_valid;
  logic [4:2][4:0] direct_queue;

  queue_wire_time u_enqueue_wire (
    .clk        (clk),
    .kind       (enq_desc[DESC_KIND_BIT]),
    .length     (enq_desc[DESC_LEN_HI:DESC_LEN_LO]),
    .overhead   (overhead),
    .wire_bytes (enqueue_wire_bytes),
    .wire_ns    (enqueue_wire_ns)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      direct_valid <= '0;
      direct_queue <= '0;
    end else begin
      direct_valid[2] <= e1_direct & !flush;
      direct_valid[3] <= direct_valid[2] & !flush;
      direct_valid[4] <= direct_valid[3] & !flush;
      direct_queue[2] <= e1_queue;
      direct_queue[3] <= direct_queue[2];
      direct_queue[4] <= direct_queue[3];
    end
  end

  // WIRE TIME OF REFILLS
  logic [12:0] refill_wire_bytes;
  logic [11:0] refill_wire_ns;
  logic [11:8] refill_valid;
  logic [11:8][4:0] refill_queue;

  queue_wire_time u_refill_wire (
    .clk        (clk),
    .kind       (p7_kind),
    .length     (p7_length),
    .overhead   (overhead),
    .wire_bytes (refill_wire_bytes),
    .wire_ns    (refill_wire_ns)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refill_valid <= '0;
      refill_queue <= '0;
    end else begin
      refill_valid[8] <= p7_valid & !flush;
      refill_valid[9] <= refill_valid[8] & !flush;
      refill_valid[10] <= refill_valid[9] & !flush;
      refill_valid[11] <= refill_valid[10] & !flush;
      refill_queue[8] <= p7_queue;
      refill_queue[9] <= refill_queue[8];
      refill_queue[10] <= refill_queue[9];
      refill_queue[11] <= refill_queue[10];
    end
  end

  // HEAD CACHE
  logic [NQ-1:0] refill_desc_load;
  logic [NQ-1:0] direct_time_load;
  logic [NQ-1:0] refill_time_load;

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      refill_desc_load[q] = p6_valid & (p6_queue == 5'(q));
      direct_time_load[q] = direct_valid[4] & (direct_queue[4] == 5'(q));
      refill_time_load[q] = refill_valid[11] & (refill_queue[11] == 5'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
      head_desc <= '0;
      head_wire_cycles <= '0;
      head_wire_ns <= '0;
    end else begin
      for (int q = 0; q < NQ; q++) begin
        if (flush | pop_select[q]) begin
          head_valid[q] <= 1'b0;
        end else if (direct_time_load[q] | refill_time_load[q]) begin
          head_valid[q] <= 1'b1;
        end
        if (direct_select[q]) begin
          head_desc[q] <= e1_desc;
        end else if (refill_desc_load[q]) begin
          head_desc[q] <= refill_desc;
        end
        if (direct_time_load[q]) begin
          head_wire_cycles[q] <= enqueue_wire_bytes;
          head_wire_ns[q] <= enqueue_wire_ns;
        end else if (refill_time_load[q]) begin
          head_wire_cycles[q] <= refill_wire_bytes;
          head_wire_ns[q] <= refill_wire_ns;
        end
      end
    end
  end

  // FLUSH
  // The held total is added to DROP_FLUSH in the cycle after the flush, and the
  // cleared queues count again from the descriptors accepted in that cycle.
  logic [14:0] held_total;
  logic        flush_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_total <= '0;
      flush_pending <= 1'b0;
      flush_done <= 1'b0;
    end else begin
      held_total <= (flush_pending ? 15'd0 : held_total) + {14'd0, e1_accept} + {14'd0, rescued} -
                    {14'd0, pop_any};
      flush_pending <= flush;
      flush_done <= flush_pending;
    end
  end

  // DROP COUNTERS
  logic [15:0] drop_full;
  logic [15:0] drop_queue;
  logic [15:0] drop_length;
  logic [15:0] drop_flush;
  logic [3:0]  counter_clear;
  logic [16:0] flush_sum;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      counter_clear[i] = cfg_valid & cfg_write & counter_hit & (cfg_addr[1:0] == 2'(i));
    end
  end

  assign flush_sum = {1'b0, drop_flush} + {2'd0, held_total};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_full <= '0;
      drop_queue <= '0;
      drop_length <= '0;
      drop_flush <= '0;
    end else begin
      if (counter_clear[0]) begin
        drop_full <= '0;
      end else if (full_drop & !rescued & (drop_full != '1)) begin
        drop_full <= drop_full + 16'd1;
      end
      if (counter_clear[1]) begin
        drop_queue <= '0;
      end else if (e1_valid & !e1_in_range & (drop_queue != '1)) begin
        drop_queue <= drop_queue + 16'd1;
      end
      if (counter_clear[2]) begin
        drop_length <= '0;
      end else if (e1_valid & e1_in_range & e1_too_long & (drop_length != '1)) begin
        drop_length <= drop_length + 16'd1;
      end
      if (counter_clear[3]) begin
        drop_flush <= '0;
      end else if (flush_pending) begin
        drop_flush <= flush_sum[16] ? '1 : flush_sum[15:0];
      end
    end
  end

  // REGISTER READ
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    for (int q = 0; q < NQ; q++) begin
      if (cfg_select[q] & field_base) begin
        read_data = read_data | {23'd0, queue_base[q]};
      end
      if (cfg_select[q] & field_size) begin
        read_data = read_data | {22'd0, queue_size[q]};
      end
      if (cfg_select[q] & field_status) begin
        read_data = read_data | {22'd0, count[q]};
      end
    end
    if (counter_hit) begin
      case (cfg_addr[1:0])
        2'd0: read_data = {16'd0, drop_full};
        2'd1: read_data = {16'd0, drop_queue};
        2'd2: read_data = {16'd0, drop_length};
        default: read_data = {16'd0, drop_flush};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
      cfg_hit <= 1'b0;
      cfg_ro_error <= 1'b0;
    end else begin
      cfg_rdata <= (cfg_valid & !cfg_write) ? read_data : 32'd0;
      cfg_hit <= cfg_valid & (queue_field_hit | counter_hit);
      cfg_ro_error <= cfg_valid & cfg_write & (|cfg_select) & field_status;
    end
  end

endmodule
