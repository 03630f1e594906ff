package port_model;

  localparam int NQ = tsn_pkg::NUM_QUEUES;
  localparam int HORIZON_NS = 4096;
  localparam int DECISION_NS = 4;
  localparam int MIN_INTERVAL_NS = 64;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Bounds on the enqueue path and the head refill, in core cycles. A descriptor
  // taken at the top pins in cycle a is held by both copies from some cycle in
  // [a+ENQ_LAT_MIN, a+ENQ_LAT_MAX]; the next head is cached at most REFILL_MAX
  // cycles after a decision. Checks that need presence use the side that can
  // only hold if the design is right.
  localparam int ENQ_LAT_MIN = 1;
  localparam int ENQ_LAT_MAX = 40;
  localparam int REFILL_MAX = 32;
  localparam int ENQ_JUDGE = 6;      // copies accept or drop in cycle a+6

  // DESCRIPTORS
  function automatic logic [55:0] make_desc(bit can_xl, int length, longint handle);
    return {can_xl, 12'(length), 43'(handle)};
  endfunction

  function automatic int wire_bytes(logic [55:0] desc, int overhead);
    int bytes;
    bytes = int'(desc[54:43]);
    if (desc[55])
      bytes += overhead;
    if (bytes < 64)
      bytes = 64;
    return bytes + 20;
  endfunction

  function automatic int wire_ns(int bytes);
    return (bytes * 4 + 4) / 5;
  endfunction

  function automatic int sat24(longint value, int lo, int hi);
    if (value < lo)
      return lo;
    if (value > hi)
      return hi;
    return int'(value);
  endfunction

  function automatic int sext24(logic [31:0] raw);
    return int'({{8{raw[23]}}, raw[23:0]});
  endfunction

  // Time seen by the copies in each cycle, filled by the bench
  longint now_hist[1024];

  typedef struct {
    logic [55:0] desc;
    longint      accepted;    // top pin cycle of the transfer
    bit          unsettled;   // met a full queue at the pins, judged later
  } item_t;

  // Drop reasons of one copy
  typedef enum int {ACCEPT = 0, DROP_FULL = 1, DROP_QUEUE = 2, DROP_LENGTH = 3, FULL_UNSETTLED = 4} enq_result_e;

  class port_ref;
    int          index;
    int          trace_queue = -1;

    // QUEUE SETTINGS
    int          q_base[NQ];
    int          q_size[NQ];
    bit          shaped[NQ];
    int          idle_slope[NQ];
    int          send_slope[NQ];
    int          hi_credit[NQ];
    int          lo_credit[NQ];

    // QUEUE CONTENTS
    item_t       fifo[NQ][$];
    longint      last_pop[NQ];

    // CREDIT BOUNDS, VALID FOR cred_cycle
    int          cmin[NQ];
    int          cmax[NQ];
    longint      cred_cycle;

    // TRANSMISSION: the last decision and the one before it, whose wire time can
    // still be running in the cycles that the credits have not reached yet
    longint      last_eval;
    int          last_wire;
    int          last_queue;
    longint      prev_eval;
    int          prev_wire;
    int          prev_queue;

    // GATE LISTS
    bit          gate_enable;
    bit          admin_select;
    logic [19:0] gcl_mask[256];
    longint      gcl_interval[256];
    logic [19:0] stage_mask;
    longint      stage_interval;
    longint      admin_base;
    longint      admin_cycle;
    int          admin_len;
    bit          oper_valid;
    longint      oper_base;
    longint      oper_cycle;
    int          oper_len;
    int          oper_list;
    bit          pend_valid;
    longint      pend_time;
    longint      pend_base;
    longint      pend_cycle;
    int          pend_len;
    int          pend_list;
    bit          short_list;     // an entry of the operational list runs under MIN_INTERVAL_NS

    // Cached entry of the operational list
    longint      ent_start;
    longint      ent_end;
    logic [19:0] ent_mask;
    longint      close_at[NQ];
    bit          close_known[NQ];

    // UNCERTAINTY WINDOWS, IN MODEL CYCLES
    longint      gate_unsure_from;
    longint      gate_unsure_to;
    longint      judge_from;         // decisions before this are not judged on time

    // COUNTERS
    int          drop_full;
    int          drop_queue;
    int          drop_length;
    longint      grant_count;

    function new(int index);
      this.index = index;
      reset();
    endfunction

    function void reset();
      for (int q = 0; q < NQ; q++) begin
        q_base[q] = 0;
        q_size[q] = 0;
        shaped[q] = 0;
        idle_slope[q] = 0;
        send_slope[q] = 0;
        hi_credit[q] = 32'sh007F_FFFF;
        lo_credit[q] = -32'sh0080_0000;
        fifo[q].delete();
        last_pop[q] = -1000;
        cmin[q] = 0;
        cmax[q] = 0;
        close_known[q] = 0;
      end
      cred_cycle = 0;
      last_eval = -100000;
      last_wire = 0;
      last_queue = -1;
      prev_eval = -100000;
      prev_wire = 0;
      prev_queue = -1;
      gate_enable = 0;
      admin_select = 0;
      stage_mask = '0;
      stage_interval = 0;
      admin_base = 0;
      admin_cycle = 0;
      admin_len = 0;
      oper_valid = 0;
      oper_base = 0;
      oper_cycle = 0;
      oper_len = 0;
      oper_list = 0;
      pend_valid = 0;
      short_list = 0;
      ent_start = 1;
      ent_end = 0;
      gate_unsure_from = NEVER;
      gate_unsure_to = -1;
      judge_from = 0;
      drop_full = 0;
      drop_queue = 0;
      drop_length = 0;
      grant_count = 0;
    endfunction

    // Flush by a reload: queues emptied, credits cleared, lists kept
    function int flush();
      int flushed = 0;
      for (int q = 0; q < NQ; q++) begin
        flushed += fifo[q].size();
        fifo[q].delete();
        cmin[q] = 0;
        cmax[q] = 0;
      end
      return flushed;
    endfunction

    function int held();
      int total = 0;
      for (int q = 0; q < NQ; q++)
        total += fifo[q].size();
      return total;
    endfunction

    // REGISTER WRITES, TAKEN AT THE COMPLETION OF THE TRANSFER
    function void write_reg(int offset, logic [31:0] data, longint now_ns, longint cycle);
      int q;
      if (offset >= 'h100 && offset < 'h100 + 'h20 * NQ) begin
        q = (offset - 'h100) / 'h20;
        case ((offset - 'h100) % 'h20)
          'h00: q_base[q] = int'(data[8:0]);
          'h04: q_size[q] = int'(data[9:0]);
          'h08: shaped[q] = data[0];
          'h0C: idle_slope[q] = sext24(data);
          'h10: send_slope[q] = sext24(data);
          'h14: hi_credit[q] = sext24(data);
          'h18: lo_credit[q] = sext24(data);
          default: ;
        endcase
        return;
      end
      case (offset)
        'h010: begin
          if (gate_enable != data[0])
            unsure(cycle);
          gate_enable = data[0];
          admin_select = data[1];
          if (data[8] && admin_cycle != 0 && admin_len != 0)
            request_change(now_ns, cycle);
        end
        'h014: admin_base[31:0] = data;
        'h018: admin_base[63:32] = data;
        'h01C: admin_cycle = longint'(data);
        'h020: admin_len = int'(data[7:0]);
        'h040: stage_mask = data[19:0];
        'h044: stage_interval = longint'(data);
        'h048: begin
          gcl_mask[data[7:0]] = stage_mask;
          gcl_interval[data[7:0]] = stage_interval;
          ent_start = 1;
          ent_end = 0;
          find_short();
        end
        'h400: drop_full = 0;
        'h404: drop_queue = 0;
        'h408: drop_length = 0;
        default: ;
      endcase
    endfunction

    // Gate state is not judged around a change whose moment inside the copy is
    // known only to the span of the register transfer.
    function void unsure(longint cycle);
      if (cycle - 400 < gate_unsure_from || gate_unsure_to < cycle - 400)
        gate_unsure_from = cycle - 400;
      gate_unsure_to = cycle + 600;
    endfunction

    function void request_change(longint now_ns, longint cycle);
      longint start;
      pend_valid = 1;
      pend_base = admin_base;
      pend_cycle = admin_cycle;
      pend_len = admin_len > 128 ? 128 : admin_len;
      pend_list = admin_select;
      start = admin_base;
      if (start <= now_ns) begin
        longint periods = (now_ns - admin_base) / admin_cycle + 1;
        start = admin_base + periods * admin_cycle;
        unsure(cycle);
      end
      pend_time = start;
      ent_start = 1;
      ent_end = 0;
    endfunction

    // GATE EXECUTOR
    function void apply_pending(longint now_ns);
      if (pend_valid && now_ns >= pend_time) begin
        oper_valid = 1;
        oper_base = pend_base;
        oper_cycle = pend_cycle;
        oper_len = pend_len;
        oper_list = pend_list;
        pend_valid = 0;
        ent_start = 1;
        ent_end = 0;
        find_short();
      end
    endfunction

    // Entries as they run, truncated at the cycle end and the last one extended
    function void find_short();
      longint acc = 0;
      short_list = 0;
      if (!oper_valid)
        return;
      for (int i = 0; i < oper_len && acc < oper_cycle; i++) begin
        longint length = gcl_interval[oper_list * 128 + i];
        if (i == oper_len - 1 || acc + length > oper_cycle)
          length = oper_cycle - acc;
        if (length > 0 && length < MIN_INTERVAL_NS)
          short_list = 1;
        acc += length;
      end
    endfunction

    // Entry of the operational list running at time t: index, start and end
    function void locate(longint t, output int idx, output longint start, output longint stop);
      longint cycle_start;
      longint cycle_end;
      longint elapsed;
      longint acc;
      elapsed = t - oper_base;
      if (elapsed < 0)
        elapsed = 0;
      cycle_start = oper_base + (elapsed / oper_cycle) * oper_cycle;
      cycle_end = cycle_start + oper_cycle;
      acc = cycle_start;
      idx = 0;
      start = cycle_start;
      stop = cycle_end;
      for (int i = 0; i < oper_len; i++) begin
        longint e = acc + gcl_interval[oper_list * 128 + i];
        if (i == oper_len - 1 || e > cycle_end)
          e = cycle_end;
        if (t < e) begin
          idx = i;
          start = acc;
          stop = e;
          break;
        end
        acc = e;
      end
      if (pend_valid && stop > pend_time && start < pend_time)
        stop = pend_time;
    endfunction

    function logic [19:0] entry_mask(int idx);
      return gcl_mask[oper_list * 128 + idx];
    endfunction

    // Mask at t, refreshing the cached entry
    function logic [19:0] mask_at(longint t);
      int idx;
      apply_pending(t);
      if (!gate_enable)
        return '1;
      if (!oper_valid || t < oper_base)
        return '0;
      if (t < ent_start || t >= ent_end) begin
        locate(t, idx, ent_start, ent_end);
        ent_mask = entry_mask(idx);
        for (int q = 0; q < NQ; q++)
          close_known[q] = 0;
      end
      return ent_mask;
    endfunction

    // Absolute time of the next close of queue q after t, or NEVER beyond the horizon
    function longint next_close(int q, longint t);
      longint boundary;
      longint s;
      longint e;
      int idx;
      logic [19:0] m;
      if (!gate_enable)
        return NEVER;
      m = mask_at(t);
      if (!m[q])
        return t;
      if (close_known[q])
        return close_at[q];
      boundary = ent_end;
      forever begin
        if (pend_valid && boundary >= pend_time) begin
          boundary = pend_time;
          break;
        end
        if (boundary > t + HORIZON_NS) begin
          boundary = NEVER;
          break;
        end
        locate(boundary, idx, s, e);
        if (!entry_mask(idx)[q])
          break;
        boundary = e;
      end
      // A close beyond the horizon comes nearer as time runs, so only a real one is kept
      close_at[q] = boundary;
      close_known[q] = boundary != NEVER;
      return boundary;
    endfunction

    function bit gate_sure(longint cycle);
      return !(cycle >= gate_unsure_from && cycle <= gate_unsure_to);
    endfunction

    function bit fits(int q, longint t, int wns);
      longint close = next_close(q, t);
      if (close == NEVER || close - t > HORIZON_NS)
        return 1;
      return close - t >= DECISION_NS + wns;
    endfunction

    // ENQUEUE AT THE COPY
    function enq_result_e enqueue(int q, logic [55:0] desc, longint cycle, int max_frame);
      item_t item;
      if (q >= NQ) begin
        drop_queue++;
        return DROP_QUEUE;
      end
      if (int'(desc[54:43]) > max_frame) begin
        drop_length++;
        return DROP_LENGTH;
      end
      if (q_size[q] == 0) begin
        drop_full++;
        return DROP_FULL;
      end
      item.desc = desc;
      item.accepted = cycle;
      item.unsettled = fifo[q].size() >= q_size[q];
      fifo[q].push_back(item);
      return item.unsettled ? FULL_UNSETTLED : ACCEPT;
    endfunction

    // A descriptor that met a full queue at the pins is taken if a decision
    // before its judgement in cycle a+6 freed a slot. A decision in the cycle
    // of the judgement is taken not to free it, as the interface specification
    // leaves that cycle open. Called once the decisions up to `decided` are known.
    function void settle(longint decided);
      for (int q = 0; q < NQ; q++)
        for (int i = 0; i < fifo[q].size(); i++) begin
          if (!fifo[q][i].unsettled || fifo[q][i].accepted + ENQ_JUDGE > decided + 1)
            continue;
          if (i < q_size[q])
            fifo[q][i].unsettled = 0;
          else begin
            fifo[q].delete(i);
            drop_full++;
            i--;
          end
        end
    endfunction

    // CREDITS
    function int credit_next(int q, int credit, bit transmitting, bit open, bit waiting);
      if (!shaped[q])
        return 0;
      if (transmitting)
        return sat24(longint'(credit) + send_slope[q], lo_credit[q], hi_credit[q]);
      if (!open)
        return credit;
      if (waiting)
        return sat24(longint'(credit) + idle_slope[q], lo_credit[q], hi_credit[q]);
      if (credit > 0)
        return 0;
      begin
        longint next = longint'(credit) + idle_slope[q];
        if (next > 0)
          next = 0;
        return sat24(next, lo_credit[q], hi_credit[q]);
      end
    endfunction

    function bit transmitting(int q, longint cycle);
      if (q == last_queue && cycle >= last_eval + 1 && cycle <= last_eval + last_wire)
        return 1;
      return q == prev_queue && cycle >= prev_eval + 1 && cycle <= prev_eval + prev_wire;
    endfunction

    function void decided(int q, longint e, int wire_cycles);
      prev_eval = last_eval;
      prev_wire = last_wire;
      prev_queue = last_queue;
      last_eval = e;
      last_wire = wire_cycles;
      last_queue = q;
      last_pop[q] = e;
      grant_count++;
    endfunction

    // Presence of the head: 2 sure, 1 possible, 0 absent
    function int head_state(int q, longint cycle);
      if (fifo[q].size() == 0)
        return 0;
      if (fifo[q][0].accepted + ENQ_LAT_MAX <= cycle && last_pop[q] + REFILL_MAX <= cycle)
        return 2;
      if (fifo[q][0].accepted + ENQ_LAT_MIN <= cycle)
        return 1;
      return 0;
    endfunction

    // Step credits from cred_cycle to target
    function void advance(longint target);
      while (cred_cycle < target) begin
        longint c = cred_cycle;
        longint now_ns = now_hist[c % 1024];
        logic [19:0] mask;
        bit gsure;
        apply_pending(now_ns);
        mask = mask_at(now_ns);
        gsure = gate_sure(c);
        for (int q = 0; q < NQ; q++) begin
          if (shaped[q]) begin
            bit tx = transmitting(q, c);
            int lo_new = 32'sh7FFF_FFFF;
            int hi_new = -32'sh7FFF_FFFF;
            int presence = fifo[q].size() == 0 ? 0 :
                           (fifo[q][0].accepted + ENQ_LAT_MAX <= c ? 2 :
                            (fifo[q][0].accepted + ENQ_LAT_MIN <= c ? 1 : 0));
            // The granted head leaves at the end of its decision cycle
            if (q == last_queue && c == last_eval)
              presence = 2;
            for (int g = 0; g < 2; g++) begin
              if (gsure && g != int'(mask[q]))
                continue;
              for (int w = 0; w < 2; w++) begin
                int a;
                int b;
                if (presence == 2 && w == 0)
                  continue;
                if (presence == 0 && w == 1)
                  continue;
                a = credit_next(q, cmin[q], tx, g[0], w[0]);
                b = credit_next(q, cmax[q], tx, g[0], w[0]);
                if (a < lo_new)
                  lo_new = a;
                if (b > hi_new)
                  hi_new = b;
              end
            end
            if (q == trace_queue && (hi_new - lo_new) != (cmax[q] - cmin[q]))
              $display("trace port %0d queue %0d cycle %0d credit %0d..%0d -> %0d..%0d tx %0b presence %0d gate %0b/%0b",
                       index, q, c, cmin[q], cmax[q], lo_new, hi_new, tx, presence, gsure, mask[q]);
            cmin[q] = lo_new;
            cmax[q] = hi_new;
          end
          else begin
            cmin[q] = 0;
            cmax[q] = 0;
          end
        end
        cred_cycle++;
      end
    endfunction

    // Eligibility of queue q in cycle e: 2 sure, 1 possible, 0 not
    function int eligible(int q, longint e, longint now_ns, int overhead);
      int head = head_state(q, e);
      int wns;
      logic [19:0] mask;
      int result;
      if (head == 0)
        return 0;
      result = head;
      wns = wire_ns(wire_bytes(fifo[q][0].desc, overhead));
      mask = mask_at(now_ns);
      if (!gate_sure(e))
        result = 1;
      else if (!mask[q] || !fits(q, now_ns, wns))
        return 0;
      // With an entry under MIN_INTERVAL_NS the executor may see a close too
      // early and hold the frame back, so a fit is only possible
      else if (short_list)
        result = 1;
      if (shaped[q]) begin
        if (cmax[q] < 0)
          return 0;
        if (cmin[q] < 0)
          result = 1;
      end
      return result;
    endfunction

  endclass

endpackage
