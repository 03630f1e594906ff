// Gate control list executor: list memory, registers, position calculation and per-queue gate state.
module gate_exec
  import tsn_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic [63:0]                 now_ns,

  input  logic                        reload,
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [9:0]                  cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic [31:0]                 cfg_rdata,
  output logic                        cfg_hit,
  output logic                        cfg_ro_error,

  input  logic                        inject_arm,
  input  logic                        inject_double,

  output logic [NUM_QUEUES-1:0]       gate_open,
  output logic [NUM_QUEUES-1:0][15:0] gate_ttc,
  output logic                        gate_busy,
  output logic                        reload_done,
  output logic                        err_corrected,
  output logic                        err_uncorrectable,
  output logic                        list_select,
  output logic                        change_pending,
  output logic                        list_running
);

  localparam int NQ = NUM_QUEUES;
  localparam logic [12:0] HORIZON = 13'(HORIZON_NS);
  localparam logic [31:0] LEAD_NS    = 32'd384;  // position calculation targets now + LEAD_NS
  localparam logic [15:0] SHORT_NS   = 16'd16;   // a nearer change is applied by a position calculation
  localparam logic [15:0] PREPARE_NS = 16'd96;   // the new list's first walk starts this close to the change

  // REGISTER ADDRESSES (words)
  localparam logic [9:0] ADDR_CTRL       = 10'h004;
  localparam logic [9:0] ADDR_ABASE_LO   = 10'h005;
  localparam logic [9:0] ADDR_ABASE_HI   = 10'h006;
  localparam logic [9:0] ADDR_ACYCLE     = 10'h007;
  localparam logic [9:0] ADDR_ALEN       = 10'h008;
  localparam logic [9:0] ADDR_OBASE_LO   = 10'h009;
  localparam logic [9:0] ADDR_OBASE_HI   = 10'h00A;
  localparam logic [9:0] ADDR_OCYCLE     = 10'h00B;
  localparam logic [9:0] ADDR_OLEN       = 10'h00C;
  localparam logic [9:0] ADDR_STAGE_MASK = 10'h010;
  localparam logic [9:0] ADDR_STAGE_INT  = 10'h011;
  localparam logic [9:0] ADDR_GCL_WRITE  = 10'h012;

  // TIME TRACKING
  logic [63:0] now_last;
  logic [63:0] now_step;
  logic        time_seen;
  logic        advance;
  logic        jump;

  assign advance = now_ns[0] ^ now_last[0];
  assign jump    = time_seen & (now_ns != now_last) & (now_ns != now_step);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_last  <= '0;
      now_step  <= '0;
      time_seen <= 1'b0;
    end else begin
      now_last  <= now_ns;
      now_step  <= now_ns + 64'd1;
      time_seen <= 1'b1;
    end
  end

  // CONFIGURATION REGISTERS
  logic        gate_enable;
  logic        admin_select;
  logic [63:0] admin_base;
  logic [31:0] admin_cycle;
  logic [7:0]  admin_length;
  logic [63:0] oper_base;
  logic [31:0] oper_cycle;
  logic [7:0]  oper_length;
  logic        oper_list;
  logic [19:0] stage_mask;
  logic [31:0] stage_interval;

  logic cfg_read;
  logic cfg_store;
  logic request;
  logic table_write;
  assign cfg_read    = cfg_valid & ~cfg_write;
  assign cfg_store   = cfg_valid & cfg_write;
  assign request     = cfg_store & (cfg_addr == ADDR_CTRL) & cfg_wdata[8] &
                       (admin_cycle != '0) & (admin_length != '0);
  assign table_write = cfg_store & (cfg_addr == ADDR_GCL_WRITE);

  logic        address_hit;
  logic        address_ro;
  logic [31:0] read_value;

  always_comb begin
    address_hit = 1'b1;
    address_ro  = 1'b0;
    read_value  = '0;
    case (cfg_addr)
      ADDR_CTRL:       read_value = {30'd0, admin_select, gate_enable};
      ADDR_ABASE_LO:   read_value = admin_base[31:0];
      ADDR_ABASE_HI:   read_value = admin_base[63:32];
      ADDR_ACYCLE:     read_value = admin_cycle;
      ADDR_ALEN:       read_value = {24'd0, admin_length};
      ADDR_OBASE_LO: begin
        read_value = oper_base[31:0];
        address_ro = 1'b1;
      end
      ADDR_OBASE_HI: begin
        read_value = oper_base[63:32];
        address_ro = 1'b1;
      end
      ADDR_OCYCLE: begin
        read_value = oper_cycle;
        address_ro = 1'b1;
      end
      ADDR_OLEN: begin
        read_value = {24'd0, oper_length};
        address_ro = 1'b1;
      end
      ADDR_STAGE_MASK: read_value = {12'd0, stage_mask};
      ADDR_STAGE_INT:  read_value = stage_interval;
      ADDR_GCL_WRITE:  read_value = '0;
      default:         address_hit = 1'b0;
    endcase
  end

  // REGISTER ANSWER, ONE CYCLE AFTER THE REQUEST
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_rdata    <= '0;
      cfg_hit      <= 1'b0;
      cfg_ro_error <= 1'b0;
    end else begin
      cfg_hit      <= cfg_valid & address_hit;
      cfg_ro_error <= cfg_store & address_ro;
      cfg_rdata    <= (cfg_read && address_hit) ? read_value : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_enable    <= 1'b0;
      admin_select   <= 1'b0;
      admin_base     <= '0;
      admin_cycle    <= '0;
      admin_length   <= '0;
      stage_mask     <= '0;
      stage_interval <= '0;
    end else if (cfg_store) begin
      case (cfg_addr)
        ADDR_CTRL: begin
          gate_enable  <= cfg_wdata[0];
          admin_select <= cfg_wdata[1];
        end
        ADDR_ABASE_LO:   admin_base[31:0]  <= cfg_wdata;
        ADDR_ABASE_HI:   admin_base[63:32] <= cfg_wdata;
        ADDR_ACYCLE:     admin_cycle       <= cfg_wdata;
        ADDR_ALEN:       admin_length      <= cfg_wdata[7:0];
        ADDR_STAGE_MASK: stage_mask        <= cfg_wdata[19:0];
        ADDR_STAGE_INT:  stage_interval    <= cfg_wdata;
        default: ;
      endcase
    end
  end

  // LIST MEMORY WRITE
  logic [63:0]  staged_code;
  logic         write_go;
  logic [7:0]   write_address;
  logic [63:0]  write_code;
  logic         inject_armed;
  logic         inject_two;
  logic [255:0] written;

  secded_enc u_enc (
    .data ({4'd0, stage_mask, stage_interval}),
    .code (staged_code)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_go      <= 1'b0;
      write_address <= '0;
      write_code    <= '0;
      inject_armed  <= 1'b0;
      inject_two    <= 1'b0;
      written       <= '0;
    end else begin
      write_go <= table_write;
      if (table_write) begin
        write_address <= cfg_wdata[7:0];
        write_code    <= staged_code ^ {62'd0, inject_armed & inject_two, inject_armed};
      end
      if (write_go)
        written[write_address] <= 1'b1;
      if (inject_arm) begin
        inject_armed <= 1'b1;
        inject_two   <= inject_double;
      end else if (table_write) begin
        inject_armed <= 1'b0;
      end
    end
  end

  // LIST MEMORY
  logic        walk_request;
  logic [7:0]  walk_address;
  logic        read_grant;
  logic        read_blank;
  logic        read_go;
  logic        memory_enable;
  logic        memory_clock;
  logic [7:0]  memory_address;
  logic [63:0] memory_data;

  assign read_grant     = walk_request & ~write_go;
  assign read_blank     = ~written[walk_address];
  assign read_go        = read_grant & ~read_blank;
  assign memory_enable  = ~test_mode & (write_go | read_go);
  assign memory_address = write_go ? write_address : walk_address;

  clock_gate u_memory_gate (
    .clk     (clk),
    .en      (memory_enable),
    .test_en (1'b0),
    .gclk    (memory_clock)
  );

  sram_256x64 u_memory (
    .clk   (memory_clock),
    .ce    (memory_enable),
    .we    (write_go),
    .addr  (memory_address),
    .wdata (write_code),
    .rdata (memory_data)
  );

  // PENDING CHANGE
  logic        pending;
  logic        pending_known;   // pending_time holds the change time itself
  logic [63:0] pending_time;
  logic [63:0] pending_base;
  logic [31:0] pending_cycle;
  logic [7:0]  pending_length;
  logic        pending_list;

  // CHANGE TIME PROBE
  // Compares the pending change time with now_last in one cycle, split at bit 16: the
  // low half is subtracted and the high halves compared, so no 64-bit carry chain is
  // needed. A request is judged in the next cycle, where now_last is its own now_ns.
  logic [16:0] probe_low;
  logic [47:0] probe_high_m1;
  logic        probe_same;
  logic        probe_next;
  logic        probe_above;
  logic        probe_near;      // 0 <= change - now_last < 65536
  logic        probe_future;    // change > now_last
  logic [15:0] probe_gap;       // change - (now_ns + 2)

  assign probe_low     = {1'b0, pending_time[15:0]} - {1'b0, now_last[15:0]};
  assign probe_high_m1 = pending_time[63:16] - 48'd1;
  assign probe_same    = (pending_time[63:16] == now_last[63:16]);
  assign probe_next    = (probe_high_m1 == now_last[63:16]);
  assign probe_above   = (pending_time[63:16] > now_last[63:16]);
  assign probe_near    = probe_low[16] ? probe_next : probe_same;
  assign probe_future  = probe_above | (probe_same & ~probe_low[16] & (probe_low[15:0] != '0));
  assign probe_gap     = probe_low[15:0] - 16'd2 - {15'd0, advance};

  logic request_seen;     // the request of the previous cycle is judged now
  logic request_near;     // tracked from the request on
  logic request_far;      // 65536 ns or more ahead
  logic request_block;    // needs a position calculation
  logic integrated;
  logic pc_active;
  assign request_near  = probe_near & probe_future & (probe_low[15:0] >= SHORT_NS);
  assign request_far   = probe_future & ~probe_near;
  assign request_block = request_seen & ~(request_near | request_far);

  // DISTANCE TO THE PENDING CHANGE
  logic        pend_near;       // pend_gap is valid
  logic [15:0] pend_gap;        // change minus the time of the applied entry stage
  logic        pend_load;
  logic        pend_moved;      // the distance changes other than by the time
  logic        pend_place;      // a calculation measures the change from its target time
  logic        idle_entry;      // a calculation with no list ends on the idle entry
  logic        g_live;
  assign pend_load  = request_seen | (pending & pending_known & ~pend_near & g_live & probe_near & probe_future);
  assign pend_moved = request | pend_load;

  // WALKER CONTROL
  logic        walk_start;
  logic        walk_carry;
  logic        walk_abort;
  logic        walk_locate;
  logic        walk_list;
  logic [31:0] walk_cycle;
  logic [7:0]  walk_length;
  logic [6:0]  walk_index;
  logic [31:0] walk_left_m1;

  logic                  next_ready;
  logic                  walk_done;
  logic [NQ-1:0]         next_mask;
  logic [31:0]           next_length;
  logic [NQ-1:0][12:0]   next_rel;
  logic [6:0]            after_index;
  logic [31:0]           after_left_m1;
  logic                  peek_ready;
  logic [NQ-1:0]         peek_mask;
  logic [31:0]           peek_length;
  logic [31:0]           seek_m1;

  gate_walker u_walker (
    .clk               (clk),
    .rst_n             (rst_n),
    .start             (walk_start),
    .carry             (walk_carry),
    .abort             (walk_abort),
    .locate            (walk_locate),
    .start_index       (walk_index),
    .start_left_m1     (walk_left_m1),
    .list              (walk_list),
    .cycle             (walk_cycle),
    .length            (walk_length),
    .target_m1         (seek_m1),
    .read_request      (walk_request),
    .read_address      (walk_address),
    .read_grant        (read_grant),
    .read_blank        (read_blank),
    .read_data         (memory_data),
    .next_ready        (next_ready),
    .walk_done         (walk_done),
    .next_mask         (next_mask),
    .next_length       (next_length),
    .next_rel          (next_rel),
    .after_index       (after_index),
    .after_left_m1     (after_left_m1),
    .peek_ready        (peek_ready),
    .peek_mask         (peek_mask),
    .peek_length       (peek_length),
    .err_corrected     (err_corrected),
    .err_uncorrectable (err_uncorrectable)
  );

  // the walker result is used one cycle after it appears, so the derived distances are settled
  logic next_held;
  logic next_usable;
  logic behind;          // the walk in progress is for the applied entry
  logic follow;
  assign next_usable = next_ready & next_held & ~behind;
  assign follow      = behind & next_ready & next_held;

  // SPARE ENTRY
  // A walk started at a boundary delivers its first entry about eight cycles
  // later, so the entry after a shorter one is taken from the previous walk,
  // which read it as its look-ahead entry. The walker keeps that entry in its
  // peek registers until the new walk reads its second entry, which comes
  // after its first. The spare is applied with its closes at its own end, and
  // follows the walk in progress once it delivers, until that walk is done or
  // the entry is about to end.
  logic          spare_valid;
  logic          ahead_valid;    // the entry after the applied one is known
  logic [NQ-1:0] ahead_mask;
  logic [31:0]   ahead_length;
  assign ahead_valid  = ~behind & (next_ready | spare_valid);
  assign ahead_mask   = next_ready ? next_mask : peek_mask;
  assign ahead_length = next_ready ? next_length : peek_length;

  // APPLIED ENTRY, TWO NS AHEAD OF now_last
  // While a position calculation waits for its target time P, the located entry stands at P
  // with g_live low, and pend_gap is held at the change time minus P.
  logic                g_placed;       // the applied entry and pend_gap belong together
  logic                g_hold;         // idle entry before the first list: closed, no end
  logic [NQ-1:0]       g_mask;
  logic [31:0]         g_rem;
  logic [NQ-1:0][12:0] g_rel;
  logic                g_change_next;  // the applied entry ends at the pending change
  logic                g_prefix;       // P lies before OPER_BASE
  logic                g_far;          // the closed entry before OPER_BASE stops short of it
  logic [1:0]          primed;

  // CHANGE RELATIVE TO THE APPLIED AND THE NEXT ENTRY
  logic                cut_valid;      // the entry after the applied one ends at the change
  logic [NQ-1:0]       cut_mask;
  logic [15:0]         after_gap;      // change minus end of the applied entry
  logic                in_entry;       // change at or before the end of the applied entry
  logic                after_ok;
  logic [15:0]         next_gap;       // change minus end of the next entry
  logic                next_holds;     // change at or before the end of the next entry
  logic                next_ok;
  logic [NQ-1:0]       capped;         // close taken at the change instead of the walk

  logic [16:0] after_diff;
  logic        after_le0;
  logic [16:0] next_diff;
  logic        next_le0;
  logic        peek_holds;
  assign after_diff = {1'b0, pend_gap} - {1'b0, g_rem[15:0]};
  assign after_le0  = g_hold | (g_rem[31:16] != '0) | after_diff[16] | (after_diff[15:0] == '0);
  assign next_diff  = {1'b0, after_gap} - {1'b0, ahead_length[15:0]};
  assign next_le0   = (ahead_length[31:16] != '0) | next_diff[16] | (next_diff[15:0] == '0);
  assign peek_holds = (peek_length[31:16] != '0) | (next_gap <= peek_length[15:0]);

  // BOUNDARIES AND THE WALK OF THE NEW LIST
  logic restart;
  logic boundary;
  logic change_step;    // entry 0 of the new list applies
  logic cut_step;       // the entry that ends at the change applies
  logic chain_step;     // the walker's next entry applies
  logic chain_trunc;    // ... and ends at the change
  logic chain_cut;      // ... and the entry after it ends at the change
  logic trunc_now;      // the applied entry is cut at the change
  logic cut_now;        // the next entry is cut at the change
  logic prepare;        // the walker starts on the new list's entry 0
  logic track;
  logic close_in;
  logic underrun;
  logic missed;
  logic late_step;      // the spare entry applies
  logic follow_end;     // the walk for the entry after the applied one starts

  assign boundary    = g_live & ~g_hold & advance & (g_rem == 32'd1) & ~restart;
  assign change_step = boundary & g_change_next;
  assign cut_step    = boundary & ~g_change_next & cut_valid;
  assign chain_step  = boundary & ~g_change_next & ~cut_valid;
  assign track       = pending & pend_near & ~integrated & g_placed & after_ok & ~request;
  assign close_in    = (pend_gap <= PREPARE_NS);
  assign chain_trunc = chain_step & track & next_ok & next_holds & close_in;
  assign chain_cut   = chain_step & track & next_ok & ~next_holds & close_in & peek_ready & peek_holds;
  assign trunc_now   = ~boundary & ~restart & track & close_in & in_entry;
  assign cut_now     = ~boundary & ~restart & track & close_in & ~in_entry & next_ok & next_holds;
  assign prepare     = chain_trunc | chain_cut | trunc_now | cut_now;
  assign underrun    = g_live & ~g_hold & advance & (g_rem == 32'd1) & ~cut_valid &
                       (~(next_usable | (spare_valid & ~g_change_next)) | (g_far & ~g_change_next));
  assign late_step   = chain_step & ~next_usable;
  assign follow_end  = follow & (walk_done | (g_rem[31:5] == '0) | (pending & pend_near));
  assign missed      = pending & pend_near & ~integrated & g_live & (pend_gap <= 16'd2);

  // OUTPUT CANDIDATES
  logic [NQ-1:0]       step_open;
  logic [NQ-1:0][15:0] step_ttc;
  logic [NQ-1:0]       ahead_open;
  logic [NQ-1:0][15:0] ahead_ttc;
  logic [NQ-1:0]       base_open;
  logic [NQ-1:0][15:0] base_ttc;
  logic                rem_near;
  logic [15:0]         pend_ttc;
  logic [NQ-1:0][12:0] rel_used;
  logic [NQ-1:0][13:0] close_sum;

  assign rem_near = (g_rem[31:13] == '0);
  assign pend_ttc = (pend_gap <= 16'(HORIZON_NS)) ? pend_gap : 16'hFFFF;

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      rel_used[q]  = capped[q] ? after_gap[12:0] : g_rel[q];
      close_sum[q] = {1'b0, g_rem[12:0]} + {1'b0, rel_used[q]};
      step_open[q] = g_mask[q];
      if (!g_mask[q])
        step_ttc[q] = '0;
      else if (in_entry)
        step_ttc[q] = pend_ttc;
      else if (rem_near && close_sum[q] <= 14'(HORIZON))
        step_ttc[q] = {2'b00, close_sum[q]};
      else
        step_ttc[q] = 16'hFFFF;
    end
  end

  // POSITION CALCULATION
  typedef enum logic [4:0] {
    PC_IDLE,
    PC_LEAD,
    PC_LEAD_W,
    PC_PEND,
    PC_PEND_W,
    PC_PEND_DIV,
    PC_NEXT1,
    PC_NEXT1_W,
    PC_NEXT2,
    PC_NEXT2_W,
    PC_OPER,
    PC_OPER_W,
    PC_BACK_W,
    PC_OPER_DIV,
    PC_SYNC_SET,
    PC_SYNC_SET_W,
    PC_LOCATE,
    PC_LOCATE_W,
    PC_SYNC,
    PC_PRIME
  } pc_state_t;

  pc_state_t   pc_state;
  logic [63:0] target_time;    // P
  logic [63:0] sync_time;      // P - 2
  logic        reload_seen;
  logic        request_late;      // request_seen of the previous cycle
  logic [1:0]  request_lead;      // now_ns advance from a request to the restart of its calculation
  logic        request_restart;   // a request replaced a prepared change or met a position calculation

  // shared 64-bit adder, two stages
  logic        alu_go;
  logic        alu_sub;
  logic [63:0] alu_a;
  logic [63:0] alu_b;
  logic [63:0] alu_b_in;
  logic        alu_stage;
  logic [32:0] alu_low;
  logic [31:0] alu_a_high;
  logic [31:0] alu_b_high;
  logic        alu_sub_high;
  logic        alu_done;
  logic [63:0] alu_result;
  logic        alu_negative;
  logic [32:0] alu_high;

  assign alu_b_in = alu_sub ? ~alu_b : alu_b;
  assign alu_high = {1'b0, alu_a_high} + {1'b0, alu_b_high} + {32'd0, alu_low[32]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alu_stage    <= 1'b0;
      alu_low      <= '0;
      alu_a_high   <= '0;
      alu_b_high   <= '0;
      alu_sub_high <= 1'b0;
      alu_done     <= 1'b0;
      alu_result   <= '0;
      alu_negative <= 1'b0;
    end else begin
      alu_stage <= alu_go;
      alu_done  <= alu_stage;
      if (alu_go) begin
        alu_low      <= {1'b0, alu_a[31:0]} + {1'b0, alu_b_in[31:0]} + {32'd0, alu_sub};
        alu_a_high   <= alu_a[63:32];
        alu_b_high   <= alu_b_in[63:32];
        alu_sub_high <= alu_sub;
      end
      if (alu_stage) begin
        alu_result   <= {alu_high[31:0], alu_low[31:0]};
        alu_negative <= alu_sub_high & ~alu_high[32];
      end
    end
  end

  // remainder of a distance by the cycle time
  logic        div_start;
  logic [63:0] div_dividend;
  logic [31:0] div_divisor;
  logic        div_done;
  logic [31:0] div_remainder;

  gate_position_div u_div (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (div_start),
    .dividend  (div_dividend),
    .divisor   (div_divisor),
    .done      (div_done),
    .remainder (div_remainder),
    .left_m1   (seek_m1)
  );

  logic late;
  logic sync_hit;

  assign pc_active = (pc_state != PC_IDLE);
  assign late      = (pc_state == PC_SYNC) & (now_last >= sync_time);
  assign sync_hit  = (pc_state == PC_SYNC) & ~late & (now_ns == sync_time);
  assign restart   = reload | request_restart | underrun | late | missed |
                     (jump & (list_running | pc_active | pending));

  assign pend_place = (pc_state == PC_PEND_W) & alu_done & alu_negative;
  assign idle_entry = (pc_state == PC_OPER) & ~list_running;

  // ADDER AND DIVIDER OPERANDS
  always_comb begin
    alu_go       = 1'b0;
    alu_sub      = 1'b0;
    alu_a        = target_time;
    alu_b        = '0;
    div_start    = 1'b0;
    div_dividend = alu_result;
    div_divisor  = oper_cycle;
    if (!restart) begin
      case (pc_state)
        PC_LEAD: begin
          alu_go = 1'b1;
          alu_a  = now_last;
          alu_b  = {32'd0, LEAD_NS};
        end
        PC_PEND: begin
          alu_go  = 1'b1;
          alu_sub = 1'b1;
          alu_b   = pending_time;
        end
        PC_PEND_W: begin
          div_start   = alu_done & ~alu_negative;
          div_divisor = pending_cycle;
        end
        PC_NEXT1: begin
          alu_go  = 1'b1;
          alu_sub = 1'b1;
          alu_b   = {32'd0, div_remainder};
        end
        PC_NEXT2: begin
          alu_go = 1'b1;
          alu_a  = alu_result;
          alu_b  = {32'd0, pending_cycle};
        end
        PC_OPER: begin
          alu_go  = list_running;
          alu_sub = 1'b1;
          alu_b   = oper_base;
        end
        PC_OPER_W: begin
          alu_go    = alu_done & alu_negative & list_running;
          alu_sub   = 1'b1;
          alu_a     = oper_base;
          alu_b     = target_time;
          div_start = alu_done & ~alu_negative & list_running;
        end
        PC_BACK_W: begin
          div_start    = alu_done;
          div_dividend = '0;
        end
        PC_SYNC_SET: begin
          alu_go  = 1'b1;
          alu_sub = 1'b1;
          alu_b   = 64'd2;
        end
        default: ;
      endcase
    end
  end

  // WALK STARTS
  logic located;
  assign located = (pc_state == PC_LOCATE_W) & walk_done & next_usable;

  always_comb begin
    walk_start   = 1'b0;
    walk_carry   = 1'b0;
    walk_abort   = restart;
    walk_locate  = 1'b0;
    walk_index   = after_index;
    walk_left_m1 = after_left_m1;
    walk_list    = oper_list;
    walk_cycle   = oper_cycle;
    walk_length  = oper_length;
    if (!restart) begin
      if (pc_state == PC_LOCATE) begin
        walk_start  = 1'b1;
        walk_locate = 1'b1;
        walk_index  = '0;
      end else if (prepare) begin
        walk_start   = 1'b1;
        walk_index   = '0;
        walk_left_m1 = pending_cycle - 32'd1;
        walk_list    = pending_list;
        walk_cycle   = pending_cycle;
        walk_length  = pending_length;
      end else if (change_step) begin
        walk_start  = 1'b1;
        walk_carry  = 1'b1;
        walk_list   = pending_list;
        walk_cycle  = pending_cycle;
        walk_length = pending_length;
      end else if ((chain_step && next_usable) || located || follow_end) begin
        walk_start = 1'b1;
        walk_carry = chain_step;
      end
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_state        <= PC_IDLE;
      target_time     <= '0;
      sync_time       <= '0;
      reload_seen     <= 1'b0;
      request_late    <= 1'b0;
      request_lead    <= '0;
      reload_done     <= 1'b0;
      request_restart <= 1'b0;
      gate_busy       <= 1'b0;
      pending         <= 1'b0;
      pending_known   <= 1'b0;
      pending_time    <= '0;
      pending_base    <= '0;
      pending_cycle   <= '0;
      pending_length  <= '0;
      pending_list    <= 1'b0;
      pend_near       <= 1'b0;
      pend_gap        <= '0;
      integrated      <= 1'b0;
      oper_base       <= '0;
      oper_cycle      <= '0;
      oper_length     <= '0;
      oper_list       <= 1'b0;
      list_running    <= 1'b0;
      next_held       <= 1'b0;
      behind          <= 1'b0;
      spare_valid     <= 1'b0;
      g_live          <= 1'b1;
      g_placed        <= 1'b1;
      g_hold          <= 1'b1;
      g_mask          <= '0;
      g_rem           <= 32'd1;
      g_rel           <= '0;
      g_change_next   <= 1'b0;
      g_prefix        <= 1'b0;
      g_far           <= 1'b0;
      primed          <= '0;
      cut_valid       <= 1'b0;
      cut_mask        <= '0;
      after_gap       <= '0;
      in_entry        <= 1'b0;
      after_ok        <= 1'b0;
      next_gap        <= '0;
      next_holds      <= 1'b0;
      next_ok         <= 1'b0;
      capped          <= '0;
      ahead_open      <= '0;
      ahead_ttc       <= '0;
      base_open       <= '0;
      base_ttc        <= '0;
    end else begin
      reload_done     <= 1'b0;
      request_seen    <= request;
      request_late    <= request_seen;
      if (request_seen)
        request_lead <= {1'b0, advance};
      else if (restart)
        request_lead <= request_late ? request_lead + {1'b0, advance} : 2'd0;
      request_restart <= (request & (integrated | pc_active)) | request_block;
      gate_busy       <= restart | request_block | (pc_active & ~((pc_state == PC_PRIME) && primed == 2'd2));
      next_held       <= next_ready & ~walk_start & ~restart;

      // spare entry and the walk behind
      if (restart || walk_start)
        behind <= 1'b0;
      else if (late_step)
        behind <= 1'b1;
      if (restart) begin
        spare_valid <= 1'b0;
      end else if (walk_start) begin
        spare_valid <= peek_ready & ~prepare & (pc_state != PC_LOCATE);
      end else if (late_step) begin
        spare_valid <= 1'b0;
      end

      // distance to the pending change
      if (request) begin
        pend_near <= 1'b0;
      end else if (pend_load) begin
        pend_near <= request_seen ? request_near : 1'b1;
        pend_gap  <= probe_gap;
      end else if (pend_place) begin
        pend_near <= (alu_result[63:16] == '1) & (alu_result[15:0] != '0);
        pend_gap  <= ~alu_result[15:0] + 16'd1;
      end else if (restart || (change_step && next_usable) || idle_entry) begin
        pend_near <= 1'b0;
      end else if (pend_near && advance && g_live) begin
        pend_gap <= pend_gap - 16'd1;
      end

      // change and next entry as seen from the applied entry
      next_gap   <= next_diff[15:0];
      next_holds <= next_le0;
      next_ok    <= after_ok & ~in_entry & ahead_valid & ~walk_start & ~boundary & ~trunc_now & ~pend_moved;
      if (change_step || restart) begin
        in_entry <= 1'b0;
        after_ok <= 1'b0;
        capped   <= '0;
      end else if (cut_step || chain_trunc || trunc_now) begin
        after_gap <= '0;
        in_entry  <= 1'b1;
        after_ok  <= pend_near & ~pend_moved;
        capped    <= '0;
      end else if (chain_step) begin
        after_gap <= next_gap;
        in_entry  <= next_ok & next_holds;
        after_ok  <= next_ok & pend_near & ~pend_moved;
        for (int q = 0; q < NQ; q++)
          capped[q] <= next_usable & next_ok & (next_gap < {3'b000, next_rel[q]});
      end else begin
        after_gap <= after_diff[15:0];
        in_entry  <= pending & pend_near & after_le0;
        after_ok  <= pending & pend_near & ~pend_moved & g_placed;
        for (int q = 0; q < NQ; q++)
          capped[q] <= after_ok & ~in_entry & (after_gap < {3'b000, follow ? next_rel[q] : g_rel[q]});
      end

      // Before OPER_BASE a closed entry runs up to it. At 2^32 ns or more it stops
      // short, and a new calculation follows. The entry is loaded ahead of every
      // other load and without the restart, which keeps it off their paths.
      if (pc_state == PC_BACK_W && alu_done) begin
        g_mask <= '0;
        g_rem  <= (alu_result[63:32] != '0) ? 32'hFFFF_FFFF : alu_result[31:0];
      end

      // applied entry and output candidates
      if (g_live && advance) begin
        base_open  <= ahead_open;
        base_ttc   <= ahead_ttc;
        ahead_open <= step_open;
        ahead_ttc  <= step_ttc;
        if (primed != 2'd2)
          primed <= primed + 2'd1;
        if (!g_hold)
          g_rem <= g_rem - 32'd1;
      end

      if (follow)
        g_rel <= next_rel;

      if (change_step && next_usable) begin
        g_mask        <= next_mask;
        g_rem         <= next_length;
        g_rel         <= next_rel;
        g_change_next <= 1'b0;
        g_far         <= 1'b0;
        integrated    <= 1'b0;
        oper_base     <= pending_base;
        oper_cycle    <= pending_cycle;
        oper_length   <= pending_length;
        oper_list     <= pending_list;
        pending       <= 1'b0;
        list_running  <= 1'b1;
      end

      if (cut_step) begin
        g_mask        <= cut_mask;
        g_rem         <= {16'd0, pend_gap} - 32'd1;
        g_change_next <= 1'b1;
        cut_valid     <= 1'b0;
      end

      if (chain_step) begin
        g_mask <= ahead_mask;
        g_rel  <= next_usable ? next_rel : '0;
        if (chain_trunc) begin
          g_rem         <= {16'd0, pend_gap} - 32'd1;
          g_change_next <= 1'b1;
          integrated    <= 1'b1;
        end else begin
          g_rem <= ahead_length;
        end
        if (chain_cut) begin
          cut_valid  <= 1'b1;
          cut_mask   <= peek_mask;
          integrated <= 1'b1;
        end
      end

      if (trunc_now) begin
        g_rem         <= {16'd0, pend_gap} - {31'd0, advance & g_live};
        g_hold        <= 1'b0;
        g_change_next <= 1'b1;
        integrated    <= 1'b1;
      end

      if (cut_now) begin
        cut_valid  <= 1'b1;
        cut_mask   <= ahead_mask;
        integrated <= 1'b1;
      end

      // change request; one arriving with the change itself becomes the next pending change
      if (request_seen)
        pending_known <= probe_future;

      if (request) begin
        pending        <= 1'b1;
        pending_known  <= 1'b1;
        pending_time   <= admin_base;
        pending_base   <= admin_base;
        pending_cycle  <= admin_cycle;
        pending_length <= (admin_length > 8'd128) ? 8'd128 : admin_length;
        pending_list   <= cfg_wdata[1];
      end

      if (restart) begin
        pc_state      <= PC_LEAD;
        reload_seen   <= reload_seen | reload;
        g_live        <= 1'b0;
        g_placed      <= 1'b0;
        g_hold        <= 1'b0;
        g_change_next <= 1'b0;
        g_prefix      <= 1'b0;
        g_far         <= 1'b0;
        integrated    <= 1'b0;
        cut_valid     <= 1'b0;
      end else begin
        case (pc_state)
          PC_IDLE: ;

          PC_LEAD: pc_state <= PC_LEAD_W;

          PC_LEAD_W:
            if (alu_done) begin
              target_time <= alu_result;
              pc_state    <= pending ? PC_PEND : PC_OPER;
            end

          PC_PEND: pc_state <= PC_PEND_W;

          // a change time not yet reached stays where it is
          PC_PEND_W:
            if (alu_done) begin
              if (alu_negative) begin
                pending_known <= 1'b1;
                pc_state      <= PC_OPER;
              end else begin
                pc_state <= PC_PEND_DIV;
              end
            end

          // the change is applied here if a cycle start of the new list lies after the
          // request's now_ns and not after P
          PC_PEND_DIV:
            if (div_done) begin
              if (pending_known || div_remainder < LEAD_NS + {30'd0, request_lead}) begin
                oper_base    <= pending_base;
                oper_cycle   <= pending_cycle;
                oper_length  <= pending_length;
                oper_list    <= pending_list;
                pending      <= 1'b0;
                pend_near    <= 1'b0;
                list_running <= 1'b1;
                pc_state     <= PC_SYNC_SET;
              end else begin
                pc_state <= PC_NEXT1;
              end
            end

          PC_NEXT1: pc_state <= PC_NEXT1_W;

          PC_NEXT1_W:
            if (alu_done)
              pc_state <= PC_NEXT2;

          PC_NEXT2: pc_state <= PC_NEXT2_W;

          PC_NEXT2_W:
            if (alu_done) begin
              pending_time  <= alu_result;
              pending_known <= 1'b1;
              pc_state      <= PC_PEND;
            end

          // no list yet: the idle entry runs until the first change
          PC_OPER:
            if (list_running) begin
              pc_state <= PC_OPER_W;
            end else begin
              g_live    <= 1'b1;
              g_placed  <= 1'b1;
              g_hold    <= 1'b1;
              g_mask    <= '0;
              primed    <= '0;
              pc_state  <= PC_PRIME;
            end

          PC_OPER_W:
            if (alu_done)
              pc_state <= alu_negative ? PC_BACK_W : PC_OPER_DIV;

          // the walk locates position 0 for the list's first entry
          PC_BACK_W:
            if (alu_done) begin
              g_prefix <= 1'b1;
              g_far    <= (alu_result[63:32] != '0);
              pc_state <= PC_OPER_DIV;
            end

          PC_OPER_DIV:
            if (div_done)
              pc_state <= PC_SYNC_SET;

          PC_SYNC_SET: pc_state <= PC_SYNC_SET_W;

          PC_SYNC_SET_W:
            if (alu_done) begin
              sync_time <= alu_result;
              pc_state  <= PC_LOCATE;
            end

          PC_LOCATE:
            if (g_prefix) begin
              g_placed <= 1'b1;
              pc_state <= PC_SYNC;
            end else begin
              pc_state <= PC_LOCATE_W;
            end

          // the located entry is applied at P while the walk for its successor runs
          PC_LOCATE_W:
            if (located) begin
              g_mask        <= next_mask;
              g_rem         <= next_length;
              g_rel         <= next_rel;
              g_change_next <= 1'b0;
              g_placed      <= 1'b1;
              pc_state      <= PC_SYNC;
            end

          PC_SYNC:
            if (sync_hit) begin
              g_live   <= 1'b1;
              primed   <= '0;
              pc_state <= PC_PRIME;
            end

          PC_PRIME:
            if (primed == 2'd2) begin
              pc_state    <= PC_IDLE;
              reload_done <= reload_seen;
              reload_seen <= 1'b0;
            end

          default: pc_state <= PC_IDLE;
        endcase
      end
    end
  end

  // OUTPUTS
  logic shut;
  assign shut = gate_busy | (gate_enable & ~g_live);

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      if (shut)
        gate_open[q] = 1'b0;
      else if (!gate_enable)
        gate_open[q] = 1'b1;
      else
        gate_open[q] = advance ? ahead_open[q] : base_open[q];
      if (!gate_enable)
        gate_ttc[q] = 16'hFFFF;
      else
        gate_ttc[q] = advance ? ahead_ttc[q] : base_ttc[q];
    end
  end

  assign list_select    = oper_list;
  assign change_pending = pending;

endmodule
