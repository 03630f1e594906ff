// Look-ahead walk of one gate list from a start entry to the next close of every queue.
module gate_walker
  import tsn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // WALK START
  input  logic                  start,          // aborts any walk in progress
  input  logic                  carry,          // start: keep the look-ahead of the walk in progress
  input  logic                  abort,
  input  logic                  locate,         // skip entries until the one holding the target
  input  logic [6:0]            start_index,
  input  logic [31:0]           start_left_m1,  // ns left in the cycle at the start entry, minus one
  input  logic                  list,           // list of this walk (address bit 7)
  input  logic [31:0]           cycle,          // cycle time of this walk's list
  input  logic [7:0]            length,         // entries of this walk's list, 1..128
  input  logic [31:0]           target_m1,      // locate: cycle minus one minus the position

  // LIST MEMORY
  output logic                  read_request,
  output logic [7:0]            read_address,
  input  logic                  read_grant,
  input  logic                  read_blank,     // word never written: taken as an empty entry
  input  logic [63:0]           read_data,

  // NEXT ENTRY
  output logic                  next_ready,
  output logic                  walk_done,
  output logic [NUM_QUEUES-1:0] next_mask,
  output logic [31:0]           next_length,
  output logic [NUM_QUEUES-1:0][12:0] next_rel, // close minus end of the next entry, 8191 far
  output logic [6:0]            after_index,
  output logic [31:0]           after_left_m1,

  // ENTRY AFTER THE NEXT ONE
  output logic                  peek_ready,
  output logic [NUM_QUEUES-1:0] peek_mask,
  output logic [31:0]           peek_length,

  output logic                  err_corrected,
  output logic                  err_uncorrectable
);

  localparam logic [12:0] FAR = 13'h1FFF;
  localparam logic [12:0] HORIZON = 13'(HORIZON_NS);

  // WALK PARAMETERS
  logic        active;
  logic        seeking;
  logic        first;
  logic        walk_list;
  logic [31:0] cycle_m1;
  logic [6:0]  last_index;
  logic [31:0] seek_m1;      // cycle - 1 - target

  // CARRIED LOOK-AHEAD
  // With entries shorter than a walk, a new walk at every boundary would never
  // see further than one entry time. A carried walk reads its next entry and the
  // one after again, then goes on from the first entry the previous walk had not
  // taken, with that walk's closes moved to the end of the new next entry. The
  // jump to that entry is a redirect at stage c, and the cycle position follows
  // in the empty stage behind it, so the subtractor's path gains no level. A
  // queue that opens during a carried walk was not followed by it, so its close
  // is pinned to the end of the next entry until a new walk starts, which
  // happens at the first boundary after the carried walk has finished.
  logic        carried;      // this walk continues the previous one
  logic        carry_ok;     // the walk in progress can be continued
  logic        carry_exact;  // ... and its next entry after the boundary opens no queue
  logic        carry_now;
  logic        short_seen;   // an entry under MIN_INTERVAL_NS seen since the last new walk
  logic [NUM_QUEUES-1:0] pinned;
  logic [NUM_QUEUES-1:0] pin_next;
  logic [1:0]  front;        // entries of a carried walk at stage c before its jump
  logic        zero_c;
  logic        jump_c;       // the entry after the next one is at stage c
  logic        reach_load;
  logic        recount;      // the entry after the next one is already counted
  logic [6:0]  reach_index;  // first entry not yet taken into the look-ahead
  logic [31:0] reach_left_m1;

  // PIPELINE VALIDS
  logic        valid_a;
  logic        valid_b;
  logic        valid_c;
  logic        valid_d;
  logic        valid_e;
  logic        kill;
  logic        redirect;

  // ISSUE
  logic [6:0] read_index;
  assign read_request = active;
  assign read_address = {walk_list, read_index};

  logic [6:0] index_a;
  logic       blank_a;
  logic [6:0] index_b;
  logic       blank_b;
  logic [63:0] word_b;

  // DECODE
  // mask bits at or above NUM_QUEUES and the zero field are not read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [55:0] decoded;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        single;
  logic        double;

  secded_dec u_dec (
    .code   (word_b),
    .data   (decoded),
    .single (single),
    .double (double)
  );

  logic [6:0]            index_c;
  logic [NUM_QUEUES-1:0] mask_c;
  logic [31:0]           interval_c;

  // CYCLE POSITION
  logic [31:0] left_m1;      // ns left in the cycle minus one
  logic [32:0] after_c;
  logic        cut_c;
  logic        last_c;
  assign after_c = {1'b0, left_m1} - {1'b0, interval_c};
  assign last_c  = (index_c == last_index);
  assign cut_c   = after_c[32] | last_c;
  assign zero_c   = (interval_c == '0) & ~last_c;
  assign jump_c   = valid_c & (front == 2'd1) & ~zero_c;
  assign redirect = (valid_c & cut_c & ~last_c) | jump_c;

  logic [NUM_QUEUES-1:0] mask_d;
  logic [31:0]           interval_d;
  logic                  cut_d;
  logic [31:0]           before_d;
  logic [31:0]           after_d;
  logic [6:0]            next_index_d;
  logic [31:0]           next_left_d;

  // ENTRY LENGTH AND LOCATE
  logic [31:0] length_d;
  logic        hit_d;
  logic [31:0] rest_d;
  assign length_d = cut_d ? before_d + 32'd1 : interval_d;
  assign hit_d    = cut_d | (after_d < seek_m1);
  assign rest_d   = cut_d ? seek_m1 + 32'd1 : seek_m1 - after_d;

  logic [NUM_QUEUES-1:0] mask_e;
  logic [31:0]           length_e;
  logic [6:0]            next_index_e;
  logic [31:0]           next_left_e;

  // LOOK-AHEAD
  logic [NUM_QUEUES-1:0] open_run;
  logic [12:0]           offset;
  logic [NUM_QUEUES-1:0][12:0] rel;

  logic        zero_e;
  logic        beyond;
  logic [NUM_QUEUES-1:0] closing;
  logic [NUM_QUEUES-1:0] still_open;
  logic [13:0] offset_sum;
  logic [12:0] offset_next;

  assign zero_e      = (length_e == '0);
  assign beyond      = offset > HORIZON;
  assign closing     = open_run & ~mask_e;
  assign pin_next    = mask_e & (pinned | ~next_mask);
  assign still_open  = open_run & mask_e;
  assign offset_sum  = {1'b0, offset} + {1'b0, length_e[12:0]};
  assign offset_next = (length_e[31:13] != '0 || offset_sum[13]) ? FAR : offset_sum[12:0];

  // the walk always reads the entry after the next one, for the change look-ahead
  logic finish;
  assign finish = valid_e & ~zero_e & ~seeking & ~first & (beyond | (still_open == '0));
  assign kill   = start | abort | finish;

  logic deep;
  assign deep      = (offset != FAR) & (peek_length[31:13] == '0) & (offset > peek_length[12:0]);
  // lists of longer entries pin no close, and start a new walk after a finished one
  assign carry_now = start & carry & carry_ok & (carry_exact | short_seen) &
                     (~walk_done | carried | short_seen) & ~(walk_done & (pinned != '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      seeking    <= 1'b0;
      first      <= 1'b0;
      walk_list  <= 1'b0;
      cycle_m1   <= '0;
      last_index <= '0;
      seek_m1    <= '0;
      read_index <= '0;
      left_m1    <= '0;
      carried    <= 1'b0;
      carry_ok   <= 1'b0;
      carry_exact <= 1'b0;
      short_seen <= 1'b0;
      front      <= '0;
      reach_load <= 1'b0;
      recount    <= 1'b0;
    end else begin
      carry_ok    <= ~start & ~abort & ~seeking & peek_ready & deep;
      carry_exact <= (peek_mask & ~next_mask) == '0;
      if (start) begin
        active     <= 1'b1;
        seeking    <= locate;
        first      <= 1'b1;
        walk_list  <= list;
        cycle_m1   <= cycle - 32'd1;
        last_index <= 7'(length - 8'd1);
        seek_m1    <= target_m1;
        read_index <= start_index;
        left_m1    <= locate ? cycle - 32'd1 : start_left_m1;
        carried    <= carry_now;
        short_seen <= carry_now & short_seen;
        front      <= carry_now ? 2'd2 : 2'd0;
        reach_load <= 1'b0;
        recount    <= carry_now;
      end else begin
        if (abort || finish)
          active <= 1'b0;

        if (redirect)
          read_index <= jump_c ? reach_index : 7'd0;
        else if (active && read_grant)
          read_index <= (read_index == last_index) ? 7'd0 : read_index + 7'd1;

        if (valid_c)
          left_m1 <= cut_c ? cycle_m1 : after_c[31:0];
        else if (reach_load)
          left_m1 <= reach_left_m1;
        reach_load <= jump_c;
        if (valid_c && !zero_c && front != 2'd0)
          front <= front - 2'd1;

        if (valid_d && seeking && hit_d)
          seeking <= 1'b0;
        if (valid_e && !seeking && !zero_e)
          first <= 1'b0;
        if (valid_e && !seeking && !zero_e && !first)
          recount <= 1'b0;
        if (valid_e && !seeking && !zero_e && length_e < 32'(MIN_INTERVAL_NS))
          short_seen <= 1'b1;
      end
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a    <= 1'b0;
      valid_b    <= 1'b0;
      valid_c    <= 1'b0;
      valid_d    <= 1'b0;
      valid_e    <= 1'b0;
      index_a    <= '0;
      blank_a    <= 1'b0;
      index_b    <= '0;
      blank_b    <= 1'b0;
      word_b     <= '0;
      index_c    <= '0;
      mask_c     <= '0;
      interval_c <= '0;
      mask_d     <= '0;
      interval_d <= '0;
      cut_d      <= 1'b0;
      before_d   <= '0;
      after_d    <= '0;
      next_index_d <= '0;
      next_left_d  <= '0;
      mask_e       <= '0;
      length_e     <= '0;
      next_index_e <= '0;
      next_left_e  <= '0;
      err_corrected     <= 1'b0;
      err_uncorrectable <= 1'b0;
    end else begin
      valid_a <= active & read_grant & ~kill & ~redirect;
      valid_b <= valid_a & ~kill & ~redirect;
      valid_c <= valid_b & ~kill & ~redirect;
      valid_d <= valid_c & ~kill;
      valid_e <= valid_d & ~kill & (~seeking | hit_d);
      err_corrected     <= 1'b0;
      err_uncorrectable <= 1'b0;

      index_a <= read_index;
      blank_a <= read_blank;

      if (valid_a) begin
        index_b <= index_a;
        blank_b <= blank_a;
        if (!blank_a)
          word_b <= read_data;
      end

      if (valid_b) begin
        index_c <= index_b;
        if (blank_b) begin
          mask_c     <= '0;
          interval_c <= '0;
        end else begin
          // an uncorrectable entry keeps every gate closed
          mask_c     <= double ? '0 : decoded[32 +: NUM_QUEUES];
          interval_c <= decoded[31:0];
          err_corrected     <= single & ~double;
          err_uncorrectable <= double;
        end
      end

      if (valid_c) begin
        mask_d       <= mask_c;
        interval_d   <= interval_c;
        cut_d        <= cut_c;
        before_d     <= left_m1;
        after_d      <= after_c[31:0];
        next_index_d <= cut_c ? 7'd0 : index_c + 7'd1;
        next_left_d  <= cut_c ? cycle_m1 : after_c[31:0];
      end

      if (valid_d) begin
        mask_e       <= mask_d;
        length_e     <= (seeking && hit_d) ? rest_d : length_d;
        next_index_e <= next_index_d;
        next_left_e  <= next_left_d;
      end
    end
  end

  // RESULTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_ready    <= 1'b0;
      walk_done     <= 1'b0;
      next_mask     <= '0;
      next_length   <= '0;
      after_index   <= '0;
      after_left_m1 <= '0;
      peek_ready    <= 1'b0;
      peek_mask     <= '0;
      peek_length   <= '0;
      open_run      <= '0;
      offset        <= '0;
      rel           <= {NUM_QUEUES{FAR}};
      reach_index   <= '0;
      reach_left_m1 <= '0;
      pinned        <= '0;
    end else if (start) begin
      next_ready <= 1'b0;
      walk_done  <= 1'b0;
      peek_ready <= 1'b0;
      if (!carry_now)
        pinned <= '0;
    end else if (valid_e && !zero_e && !seeking) begin
      if (first) begin
        next_ready    <= 1'b1;
        next_mask     <= mask_e;
        next_length   <= length_e;
        after_index   <= next_index_e;
        after_left_m1 <= next_left_e;
        if (carried) begin
          // the previous walk's closes, from the end of this entry
          open_run <= open_run & mask_e;
          offset   <= offset - length_e[12:0];
          pinned   <= pin_next;
          for (int q = 0; q < NUM_QUEUES; q++)
            if (pin_next[q])
              rel[q] <= '0;
            else if (mask_e[q] && !open_run[q])
              rel[q] <= rel[q] - length_e[12:0];
            else
              rel[q] <= FAR;
        end else begin
          open_run <= mask_e;
          offset   <= '0;
          rel      <= {NUM_QUEUES{FAR}};
        end
      end else begin
        if (!peek_ready) begin
          peek_ready  <= 1'b1;
          peek_mask   <= mask_e;
          peek_length <= length_e;
        end
        if (beyond) begin
          walk_done <= 1'b1;
        end else if (recount) begin
          walk_done <= (still_open == '0);
        end else begin
          for (int q = 0; q < NUM_QUEUES; q++)
            if (closing[q])
              rel[q] <= offset;
          open_run      <= still_open;
          offset        <= offset_next;
          walk_done     <= (still_open == '0);
          reach_index   <= next_index_e;
          reach_left_m1 <= next_left_e;
        end
      end
    end
  end

  // an unfinished walk reports the first entry it has not seen as the close
  always_comb begin
    for (int q = 0; q < NUM_QUEUES; q++)
      next_rel[q] = (!walk_done && open_run[q]) ? offset : rel[q];
  end

endmodule
