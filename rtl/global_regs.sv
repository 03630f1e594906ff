// Global registers, event counters and the answer for addresses outside the ports.
module global_regs
  import tsn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // REQUEST
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:2] req_addr,
  input  logic [31:0] req_wdata,
  input  logic [3:0]  req_strb,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  // SHADOW BROADCAST
  output logic        bcast_valid,
  output logic [1:0]  bcast_index,
  output logic [31:0] bcast_data,

  // PORT CONTROL
  output logic [7:0]  port_enable,
  input  logic [7:0]  quarantine,
  input  logic [7:0]  reload_busy,
  output logic        release_valid,
  output logic [7:0]  release_mask,
  output logic        inject_valid,
  output logic [2:0]  inject_port,
  output logic        inject_copy,
  output logic        inject_target,
  output logic        inject_double,

  // EVENTS
  input  logic [7:0]  mismatch_event,
  input  logic [7:0]  corrected_a_event,
  input  logic [7:0]  corrected_b_event,
  input  logic [7:0]  enq_drop_event,
  input  logic [7:0]  protocol_error_event
);

  localparam logic [31:0] ID_VALUE = 32'h54534E01;

  // Word offsets within the global window
  localparam logic [9:0] W_ID = 10'd0;
  localparam logic [9:0] W_PORT_ENABLE = 10'd1;
  localparam logic [9:0] W_QUARANTINE = 10'd2;
  localparam logic [9:0] W_RELEASE = 10'd3;
  localparam logic [9:0] W_TUNNEL_OVERHEAD = 10'd4;
  localparam logic [9:0] W_MAX_FRAME = 10'd5;
  localparam logic [9:0] W_TIME_OFFSET = 10'd6;
  localparam logic [9:0] W_ERR_INJECT = 10'd7;
  localparam logic [9:0] W_RELOAD_BUSY = 10'd8;
  localparam logic [9:0] W_SCRATCH = 10'd56;

  // DECODE
  logic       global_space;
  logic       unmapped_space;
  logic [9:0] word;
  logic       counter_hit;
  logic [2:0] counter_kind;   // 0 mismatch, 1 corrected A, 2 corrected B, 3 enqueue drop, 4 protocol
  logic       register_hit;
  logic       read_only;
  logic       shadowed;
  logic       mapped;
  logic       write_access;

  assign global_space = (req_addr[15:12] == 4'd0);
  assign unmapped_space = (req_addr[15:12] > 4'd8);
  assign word = req_addr[11:2];
  assign counter_hit = (word[9:6] == 4'd0) & (word[5:3] >= 3'd2) & (word[5:3] <= 3'd6);
  assign counter_kind = word[5:3] - 3'd2;
  assign register_hit = (word <= W_RELOAD_BUSY) | (word == W_SCRATCH);
  assign read_only = (word == W_ID) | (word == W_QUARANTINE) | (word == W_RELOAD_BUSY);
  assign shadowed = (word == W_TUNNEL_OVERHEAD) | (word == W_MAX_FRAME) | (word == W_TIME_OFFSET);
  assign mapped = register_hit | counter_hit;
  assign write_access = req_valid & req_write & global_space & register_hit & !read_only;

  // BYTE LANES
  logic [31:0] lane_mask;

  assign lane_mask = {{8{req_strb[3]}}, {8{req_strb[2]}}, {8{req_strb[1]}}, {8{req_strb[0]}}};

  function automatic logic [31:0] merge(input logic [31:0] old_value,
                                        input logic [31:0] new_value,
                                        input logic [31:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  // SETTINGS
  logic [7:0]  tunnel_overhead;
  logic [11:0] max_frame;
  logic [15:0] time_offset;
  logic [5:0]  inject_fields;
  logic [31:0] scratch;

  logic [7:0]  enable_merged;
  logic [7:0]  tunnel_merged;
  logic [11:0] max_frame_merged;
  logic [15:0] time_offset_merged;
  logic [5:0]  inject_merged;
  logic [31:0] scratch_merged;

  assign enable_merged = 8'(merge({24'd0, port_enable}, req_wdata, lane_mask));
  assign tunnel_merged = 8'(merge({24'd0, tunnel_overhead}, req_wdata, lane_mask));
  assign max_frame_merged = 12'(merge({20'd0, max_frame}, req_wdata, lane_mask));
  assign time_offset_merged = 16'(merge({16'd0, time_offset}, req_wdata, lane_mask));
  assign inject_merged = 6'(merge({26'd0, inject_fields}, req_wdata, lane_mask));
  assign scratch_merged = merge(scratch, req_wdata, lane_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_enable <= '0;
      tunnel_overhead <= '0;
      max_frame <= MAX_FRAME_RESET;
      time_offset <= TIME_OFFSET_RESET;
      inject_fields <= '0;
      scratch <= '0;
    end else if (write_access) begin
      if (word == W_PORT_ENABLE) begin
        port_enable <= enable_merged;
      end
      if (word == W_TUNNEL_OVERHEAD) begin
        tunnel_overhead <= tunnel_merged;
      end
      if (word == W_MAX_FRAME) begin
        max_frame <= max_frame_merged;
      end
      if (word == W_TIME_OFFSET) begin
        time_offset <= time_offset_merged;
      end
      if (word == W_ERR_INJECT) begin
        inject_fields <= inject_merged;
      end
      if (word == W_SCRATCH) begin
        scratch <= scratch_merged;
      end
    end
  end

  // COMMANDS
  // Shadowed settings are answered by the broadcast once every partition has
  // taken the new value, so this unit sends no answer of its own for them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bcast_valid <= 1'b0;
      bcast_index <= '0;
      bcast_data <= '0;
      release_valid <= 1'b0;
      release_mask <= '0;
      inject_valid <= 1'b0;
      inject_port <= '0;
      inject_copy <= 1'b0;
      inject_target <= 1'b0;
      inject_double <= 1'b0;
    end else begin
      bcast_valid <= write_access & shadowed;
      release_valid <= write_access & (word == W_RELEASE);
      inject_valid <= write_access & (word == W_ERR_INJECT) & req_strb[1] & req_wdata[8];
      if (write_access & shadowed) begin
        bcast_index <= word[1:0];
        if (word == W_TUNNEL_OVERHEAD) begin
          bcast_data <= {24'd0, tunnel_merged};
        end else if (word == W_MAX_FRAME) begin
          bcast_data <= {20'd0, max_frame_merged};
        end else begin
          bcast_data <= {16'd0, time_offset_merged};
        end
      end
      if (write_access & (word == W_RELEASE)) begin
        release_mask <= req_wdata[7:0] & {8{req_strb[0]}};
      end
      if (write_access & (word == W_ERR_INJECT)) begin
        inject_port <= inject_merged[2:0];
        inject_copy <= inject_merged[3];
        inject_target <= inject_merged[4];
        inject_double <= inject_merged[5];
      end
    end
  end

  // EVENT ARRIVAL
  // Events come from the far bands, so they pass two registers on the way.
  logic [4:0][7:0] event_in;
  logic [4:0][7:0] event_near;
  logic [4:0][7:0] event_seen;

  assign event_in = {protocol_error_event, enq_drop_event, corrected_b_event,
                     corrected_a_event, mismatch_event};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_near <= '0;
      event_seen <= '0;
    end else begin
      event_near <= event_in;
      event_seen <= event_near;
    end
  end

  // COUNTERS
  // A write clears a counter whatever its data and strobes. An event in the
  // same cycle is counted after the clear, so none is lost.
  logic [4:0][7:0][15:0] counter;
  logic                  counter_write;

  assign counter_write = req_valid & req_write & global_space & counter_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int k = 0; k < 5; k++) begin
        for (int p = 0; p < 8; p++) begin
          if (counter_write & (counter_kind == 3'(k)) & (word[2:0] == 3'(p))) begin
            counter[k][p] <= {15'd0, event_seen[k][p]};
          end else if (event_seen[k][p] & (counter[k][p] != 16'hFFFF)) begin
            counter[k][p] <= counter[k][p] + 16'd1;
          end
        end
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (word)
      W_ID:              read_value = ID_VALUE;
      W_PORT_ENABLE:     read_value = {24'd0, port_enable};
      W_QUARANTINE:      read_value = {24'd0, quarantine};
      W_TUNNEL_OVERHEAD: read_value = {24'd0, tunnel_overhead};
      W_MAX_FRAME:       read_value = {20'd0, max_frame};
      W_TIME_OFFSET:     read_value = {16'd0, time_offset};
      W_ERR_INJECT:      read_value = {26'd0, inject_fields};
      W_RELOAD_BUSY:     read_value = {24'd0, reload_busy};
      W_SCRATCH:         read_value = scratch;
      default:           read_value = counter_hit ? {16'd0, counter[counter_kind][word[2:0]]} : 32'd0;
    endcase
  end

  // ANSWER
  // Data and error are zero outside an answer, because the answers of both
  // register units are merged by OR.
  logic answer_here;
  logic answer_error;

  assign answer_here = req_valid & (unmapped_space | (global_space & !(req_write & shadowed)));
  assign answer_error = unmapped_space | !mapped | (req_write & read_only);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_rdata <= '0;
      rsp_error <= 1'b0;
    end else begin
      rsp_valid <= answer_here;
      rsp_error <= answer_here & answer_error;
      rsp_rdata <= (answer_here & !req_write & !answer_error) ? read_value : 32'd0;
    end
  end

endmodule
