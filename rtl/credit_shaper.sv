// Per-queue credit-based shapers with their slope and limit registers.
module credit_shaper
  import tsn_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  input  logic [9:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic [31:0]           cfg_rdata,
  output logic                  cfg_hit,
  output logic                  cfg_ro_error,

  input  logic                  clear,
  input  logic [NUM_QUEUES-1:0] waiting,
  input  logic [NUM_QUEUES-1:0] transmitting,
  input  logic [NUM_QUEUES-1:0] gate_open,
  output logic [NUM_QUEUES-1:0] shaped,
  output logic [NUM_QUEUES-1:0] credit_ok
);

  localparam int NQ = NUM_QUEUES;
  localparam int CW = 24;               // credit width, 1/256 byte

  // word offsets inside a queue's block of eight registers
  localparam logic [2:0] OFF_SHAPE = 3'd2;
  localparam logic [2:0] OFF_IDLE = 3'd3;
  localparam logic [2:0] OFF_SEND = 3'd4;
  localparam logic [2:0] OFF_HI = 3'd5;
  localparam logic [2:0] OFF_LO = 3'd6;
  localparam logic [2:0] OFF_STATUS = 3'd7;
  localparam logic [6:0] QUEUE_BLOCK_BASE = 7'h08;   // byte 0x100, in blocks of 32 bytes

  localparam logic [CW-1:0] HI_RESET = 24'h7FFFFF;
  localparam logic [CW-1:0] LO_RESET = 24'h800000;

  logic [NQ-1:0]         shape;
  logic [NQ-1:0][CW-1:0] idle_slope;
  logic [NQ-1:0][CW-1:0] send_slope;
  logic [NQ-1:0][CW-1:0] hi_credit;
  logic [NQ-1:0][CW-1:0] lo_credit;
  logic [NQ-1:0][CW-1:0] credit;

  // ADDRESS DECODE
  logic [NQ-1:0] queue_match;
  logic          queue_hit;
  logic [2:0]    offset;
  logic          write;

  assign offset = cfg_addr[2:0];
  assign write = cfg_valid & cfg_write;

  always_comb begin
    for (int q = 0; q < NQ; q++) begin
      queue_match[q] = (cfg_addr[9:3] == QUEUE_BLOCK_BASE + 7'(q));
    end
  end

  assign queue_hit = (|queue_match) & (offset >= OFF_SHAPE);

  // CONFIGURATION REGISTERS
  // Slopes and limits sit behind one clock gate per register, so they clock only
  // on their own write. The gates are open during reset to load the reset values.
  for (genvar q = 0; q < NQ; q++) begin : g_config
    logic idle_clk;
    logic send_clk;
    logic hi_clk;
    logic lo_clk;
    logic idle_en;
    logic send_en;
    logic hi_en;
    logic lo_en;
    logic [CW-1:0] idle_reg;
    logic [CW-1:0] send_reg;
    logic [CW-1:0] hi_reg;
    logic [CW-1:0] lo_reg;

    assign idle_en = !rst_n | (write & queue_match[q] & (offset == OFF_IDLE));
    assign send_en = !rst_n | (write & queue_match[q] & (offset == OFF_SEND));
    assign hi_en = !rst_n | (write & queue_match[q] & (offset == OFF_HI));
    assign lo_en = !rst_n | (write & queue_match[q] & (offset == OFF_LO));

    clock_gate u_idle_gate (.clk(clk), .en(idle_en), .test_en(scan_en), .gclk(idle_clk));
    clock_gate u_send_gate (.clk(clk), .en(send_en), .test_en(scan_en), .gclk(send_clk));
    clock_gate u_hi_gate (.clk(clk), .en(hi_en), .test_en(scan_en), .gclk(hi_clk));
    clock_gate u_lo_gate (.clk(clk), .en(lo_en), .test_en(scan_en), .gclk(lo_clk));

    always_ff @(posedge idle_clk) begin
      if (!rst_n)
        idle_reg <= '0;
      else
        idle_reg <= cfg_wdata[CW-1:0];
    end

    always_ff @(posedge send_clk) begin
      if (!rst_n)
        send_reg <= '0;
      else
        send_reg <= cfg_wdata[CW-1:0];
    end

    always_ff @(posedge hi_clk) begin
      if (!rst_n)
        hi_reg <= HI_RESET;
      else
        hi_reg <= cfg_wdata[CW-1:0];
    end

    always_ff @(posedge lo_clk) begin
      if (!rst_n)
        lo_reg <= LO_RESET;
      else
        lo_reg <= cfg_wdata[CW-1:0];
    end

    assign idle_slope[q] = idle_reg;
    assign send_slope[q] = send_reg;
    assign hi_credit[q] = hi_reg;
    assign lo_credit[q] = lo_reg;

    always_ff @(posedge clk) begin
      if (!rst_n)
        shape[q] <= 1'b0;
      else if (write & queue_match[q] & (offset == OFF_SHAPE))
        shape[q] <= cfg_wdata[0];
    end
  end

  // CREDIT UPDATE
  // The limit checks are separate three-operand sums, so they run beside the
  // slope add instead of after it.
  for (genvar q = 0; q < NQ; q++) begin : g_credit
    logic [CW-1:0] slope;
    logic [CW:0]   sum;
    logic [CW+1:0] over_margin;
    logic [CW+1:0] under_margin;
    logic          over;
    logic          under;
    logic [CW-1:0] limited;
    logic          limited_negative;
    logic          credit_positive;
    logic [CW-1:0] credit_next;

    assign slope = transmitting[q] ? send_slope[q] : idle_slope[q];
    assign sum = {credit[q][CW-1], credit[q]} + {slope[CW-1], slope};
    assign over_margin = {{2{hi_credit[q][CW-1]}}, hi_credit[q]}
                       - {{2{credit[q][CW-1]}}, credit[q]}
                       - {{2{slope[CW-1]}}, slope};
    assign under_margin = {{2{credit[q][CW-1]}}, credit[q]}
                        + {{2{slope[CW-1]}}, slope}
                        - {{2{lo_credit[q][CW-1]}}, lo_credit[q]};
    assign over = over_margin[CW+1];
    assign under = under_margin[CW+1];

    always_comb begin
      if (over) begin
        limited = hi_credit[q];
        limited_negative = hi_credit[q][CW-1];
      end else if (under) begin
        limited = lo_credit[q];
        limited_negative = lo_credit[q][CW-1];
      end else begin
        limited = sum[CW-1:0];
        limited_negative = sum[CW];
      end
    end

    assign credit_positive = !credit[q][CW-1] & (|credit[q]);

    always_comb begin
      if (clear | !shape[q])
        credit_next = '0;
      else if (transmitting[q])
        credit_next = limited;
      else if (!gate_open[q])
        credit_next = credit[q];
      else if (waiting[q])
        credit_next = limited;
      else if (credit_positive)
        credit_next = '0;
      else if (limited_negative)
        credit_next = limited;
      else
        credit_next = '0;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        credit[q] <= '0;
      else
        credit[q] <= credit_next;
    end

    assign shaped[q] = shape[q];
    assign credit_ok[q] = !shape[q] | !credit[q][CW-1];
  end

  // REGISTER READ
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    for (int q = 0; q < NQ; q++) begin
      if (queue_match[q]) begin
        case (offset)
          OFF_SHAPE: read_value = read_value | {31'd0, shape[q]};
          OFF_IDLE: read_value = read_value | {8'd0, idle_slope[q]};
          OFF_SEND: read_value = read_value | {8'd0, send_slope[q]};
          OFF_HI: read_value = read_value | {8'd0, hi_credit[q]};
          OFF_LO: read_value = read_value | {8'd0, lo_credit[q]};
          OFF_STATUS: read_value = read_value | {credit[q][CW-1:8], 16'd0};
          default: read_value = read_value;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_hit <= 1'b0;
      cfg_ro_error <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_hit <= cfg_valid & queue_hit;
      cfg_ro_error <= write & queue_hit & (offset == OFF_STATUS);
      cfg_rdata <= (cfg_valid & !cfg_write & queue_hit) ? read_value : '0;
    end
  end

endmodule
