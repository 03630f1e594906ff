// Wire bytes and wire nanoseconds of a descriptor, four cycles after its fields.
module queue_wire_time (
  input  logic        clk,
  input  logic        kind,
  input  logic [11:0] length,
  input  logic [7:0]  overhead,
  output logic [12:0] wire_bytes,
  output logic [11:0] wire_ns
);

  localparam int SHORT_BYTES = tsn_pkg::MIN_FRAME_BYTES + tsn_pkg::FRAME_GAP_BYTES;
  localparam int SHORT_NS = (4 * SHORT_BYTES + 4) / 5;
  localparam int GAP_NS = 4 * tsn_pkg::FRAME_GAP_BYTES / 5;

  // FRAME BYTES
  logic [12:0] frame_bytes_1;

  always_ff @(posedge clk) begin
    frame_bytes_1 <= {1'b0, length} + (kind ? {5'd0, overhead} : 13'd0);
  end

  // FIFTH OF THE FRAME BYTES
  // floor(bytes / 5) is taken as (bytes * 3277) >> 14, exact below 16384, and
  // 3277 = 4 * 3 * 273 + 1 splits the product into three short additions.
  logic [12:0] frame_bytes_2;
  logic [14:0] triple_2;
  logic [12:0] frame_bytes_3;
  logic [22:0] product_3;
  logic [24:0] scaled_3;
  logic [12:0] frame_bytes_4;
  logic [10:0] fifth_4;

  assign scaled_3 = {product_3, 2'b00} + {12'd0, frame_bytes_3};

  always_ff @(posedge clk) begin
    frame_bytes_2 <= frame_bytes_1;
    triple_2 <= {2'b00, frame_bytes_1} + {1'b0, frame_bytes_1, 1'b0};
    frame_bytes_3 <= frame_bytes_2;
    product_3 <= {triple_2, 8'd0} + {4'd0, triple_2, 4'd0} + {8'd0, triple_2};
    frame_bytes_4 <= frame_bytes_3;
    fifth_4 <= scaled_3[24:14];
  end

  // WIRE TIME
  logic short_frame;

  assign short_frame = frame_bytes_4 < 13'(tsn_pkg::MIN_FRAME_BYTES);
  assign wire_bytes = short_frame ? 13'(SHORT_BYTES) : frame_bytes_4 + 13'(tsn_pkg::FRAME_GAP_BYTES);
  assign wire_ns = short_frame ? 12'(SHORT_NS) : 12'(frame_bytes_4 - {2'd0, fifth_4} + 13'(GAP_NS));

endmodule
