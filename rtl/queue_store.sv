// Descriptor store of one copy: a shared write buffer in front of two SRAM banks.
module queue_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        insert_valid,
  input  logic [8:0]  insert_slot,
  input  logic [63:0] insert_word,
  input  logic [1:0]  pending,        // descriptors that may still reach insert_valid
  output logic        room,
  input  logic        lookup_valid,
  input  logic [8:0]  lookup_slot,
  output logic [63:0] read_word       // valid three cycles after lookup_valid
);

  localparam int ENTRIES = 8;
  localparam int RESERVE = 4;

  // ENTRIES
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_claimed;
  logic [ENTRIES-1:0][8:0]   entry_slot;
  logic [ENTRIES-1:0][63:0]  entry_word;

  // LOOKUP
  logic [ENTRIES-1:0] match;
  logic               hit;
  logic               read_request;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] & (entry_slot[i] == lookup_slot);
    end
  end

  assign hit = lookup_valid & (|match);
  assign read_request = lookup_valid & !hit;

  // CLAIM AND READ PIPELINE
  // A hit keeps its entry for two cycles and reads it through the write data
  // multiplexer, so it reaches read_word in the same cycle as an SRAM read would.
  logic               claim_valid_1;
  logic               claim_valid_2;
  logic [ENTRIES-1:0] claim_select_1;
  logic [ENTRIES-1:0] claim_select_2;
  logic               read_valid_1;
  logic               read_valid_2;
  logic               read_bank_1;
  logic               read_bank_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_valid_1 <= 1'b0;
      claim_valid_2 <= 1'b0;
      claim_select_1 <= '0;
      claim_select_2 <= '0;
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_bank_1 <= 1'b0;
      read_bank_2 <= 1'b0;
    end else begin
      claim_valid_1 <= hit & !clear;
      claim_valid_2 <= claim_valid_1 & !clear;
      claim_select_1 <= match;
      claim_select_2 <= claim_select_1;
      read_valid_1 <= read_request & !clear;
      read_valid_2 <= read_valid_1 & !clear;
      read_bank_1 <= lookup_slot[0];
      read_bank_2 <= read_bank_1;
    end
  end

  // WRITE PICK
  // One entry a cycle leaves for its bank. The bank of a lookup takes no write
  // in that cycle, hit or miss, to keep the lookup compare off the pick path,
  // and no entry leaves in the cycle before a claimed entry is read out.
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] pick;
  logic               pick_valid;
  logic [8:0]         pick_slot;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      candidate[i] = entry_valid[i] & !claim_valid_1 & !(lookup_valid & (entry_slot[i][0] == lookup_slot[0]));
    end
    pick = candidate & (~candidate + 1'b1);
    pick_slot = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_slot = pick_slot | (pick[i] ? entry_slot[i] : 9'd0);
    end
  end

  assign pick_valid = |candidate;

  // BANK PORTS
  logic [1:0]         bank_ce;
  logic [1:0]         bank_we;
  logic [1:0][7:0]    bank_addr;
  logic [ENTRIES-1:0] write_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= '0;
      bank_we <= '0;
      bank_addr <= '0;
      write_select <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_ce[b] <= (read_request & (lookup_slot[0] == 1'(b))) | (pick_valid & (pick_slot[0] == 1'(b)));
        bank_we[b] <= pick_valid & (pick_slot[0] == 1'(b));
        bank_addr[b] <= (read_request & (lookup_slot[0] == 1'(b))) ? lookup_slot[8:1] : pick_slot[8:1];
      end
      write_select <= pick;
    end
  end

  // WRITE DATA
  logic [ENTRIES-1:0] data_select;
  logic [63:0]        data_word;

  always_comb begin
    data_select = claim_valid_2 ? claim_select_2 : write_select;
    data_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      data_word = data_word | (data_select[i] ? entry_word[i] : 64'd0);
    end
  end

  // INSERTION
  logic [ENTRIES-1:0] free;
  logic [ENTRIES-1:0] insert_select;

  always_comb begin
    free = ~entry_valid & ~entry_claimed;
    insert_select = insert_valid ? (free & (~free + 1'b1)) : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_claimed <= '0;
    end else if (clear) begin
      entry_valid <= '0;
      entry_claimed <= '0;
    end else begin
      entry_valid <= (entry_valid & ~pick & ~(hit ? match : '0)) | insert_select;
      entry_claimed <= (entry_claimed & ~(claim_valid_2 ? claim_select_2 : '0)) | (hit ? match : '0);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (insert_select[i]) begin
        entry_slot[i] <= insert_slot;
        entry_word[i] <= insert_word;
      end
    end
  end

  // ROOM FOR FURTHER DESCRIPTORS
  logic [3:0] busy;

  always_comb begin
    busy = 4'd0;
    for (int i = 0; i < ENTRIES; i++) begin
      busy = busy + {3'd0, entry_valid[i] | entry_claimed[i]};
    end
  end

  assign room = (busy + {2'd0, pending}) <= 4'(ENTRIES - RESERVE);

  // SRAM BANKS
  // Each bank clock runs only in cycles with an access and stops in test mode.
  logic [1:0]       bank_clk;
  logic [1:0][63:0] bank_rdata;

  clock_gate u_bank0_gate (
    .clk     (clk),
    .en      (bank_ce[0] & !test_mode),
    .test_en (1'b0),
    .gclk    (bank_clk[0])
  );

  clock_gate u_bank1_gate (
    .clk     (clk),
    .en      (bank_ce[1] & !test_mode),
    .test_en (1'b0),
    .gclk    (bank_clk[1])
  );

  sram_256x64 u_bank0 (
    .clk   (bank_clk[0]),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (data_word),
    .rdata (bank_rdata[0])
  );

  sram_256x64 u_bank1 (
    .clk   (bank_clk[1]),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (data_word),
    .rdata (bank_rdata[1])
  );

  // READ WORD
  always_ff @(posedge clk) begin
    if (claim_valid_2) begin
      read_word <= data_word;
    end else if (read_valid_2) begin
      read_word <= bank_rdata[read_bank_2];
    end
  end

endmodule
