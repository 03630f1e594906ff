// Shared sizes, field positions and latencies of the egress scheduler.
package tsn_pkg;

  // SIZING
  localparam int NUM_QUEUES = 8;        // shaped queues per port, 8 to 20, set from the first synthesis
  localparam int QW = 5;                // queue number width
  localparam int NUM_PORTS = 8;

  // DESCRIPTOR FIELDS
  localparam int DESC_W = 56;
  localparam int DESC_KIND_BIT = 55;    // 0 Ethernet, 1 CAN XL
  localparam int DESC_LEN_HI = 54;
  localparam int DESC_LEN_LO = 43;
  localparam int LEN_W = 12;

  // SRAM WORDS
  localparam int WORD_W = 64;
  localparam int SLOT_W = 9;            // 512 descriptor slots per copy
  localparam int GATE_MASK_W = 20;

  // WIRE TIME
  localparam int MIN_FRAME_BYTES = 64;
  localparam int FRAME_GAP_BYTES = 20;  // preamble, start delimiter and inter-frame gap

  // LATENCIES
  localparam int TIME_LATENCY_CYCLES = 5;   // ptp_time pin to a copy's now_ns
  localparam int DECISION_DELAY_NS = 4;     // selection to transfer, 3 cycles rounded up
  localparam int HORIZON_NS = 4096;
  localparam int MIN_INTERVAL_NS = 64;      // shortest entry with an exact look-ahead

  // RESET VALUES OF GLOBAL SETTINGS
  localparam logic [11:0] MAX_FRAME_RESET = 12'd1522;
  localparam logic [15:0] TIME_OFFSET_RESET = 16'd4;

  // wire bytes of a frame: payload rounded up to the minimum frame, plus the gap
  function automatic logic [12:0] wire_bytes(input logic kind,
                                             input logic [LEN_W-1:0] length,
                                             input logic [7:0] overhead);
    logic [12:0] bytes;
    bytes = {1'b0, length} + (kind ? {5'd0, overhead} : 13'd0);
    if (bytes < 13'(MIN_FRAME_BYTES))
      bytes = 13'(MIN_FRAME_BYTES);
    return bytes + 13'(FRAME_GAP_BYTES);
  endfunction

endpackage
