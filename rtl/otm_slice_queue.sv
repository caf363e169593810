// Write queue shared by the four flow-table banks of a slice.
module otm_slice_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Lookups of the stage-3 and stage-4 requests
  input  logic         lookup3_valid,
  input  logic [9:0]   lookup3_set,
  output logic [16:0]  lookup3_match,
  output logic         lookup3_data,     // the set has a queued word
  input  logic         lookup4_valid,
  input  logic [9:0]   lookup4_set,
  output logic         lookup4_data,     // the set has a queued word
  output logic [127:0] lookup4_word,
  output logic         lookup4_head,     // the set has no entry, one is allocated
  output logic [4:0]   lookup4_entry,

  // Entries held by requests in stages 5 to 9
  input  logic [4:0]   hold_valid,
  input  logic [24:0]  hold_entry,

  // Push from stage 9
  input  logic         push_valid,
  input  logic [4:0]   push_entry,
  input  logic [127:0] push_word,

  // Ager entry
  input  logic         ager_claim,
  input  logic [9:0]   ager_set,
  input  logic         ager_active,
  input  logic         ager_load,
  input  logic [127:0] ager_word,
  input  logic         ager_done,
  output logic         ager_entry_free,
  output logic [127:0] ager_entry_word,
  input  logic [9:0]   ager_candidate,
  output logic         ager_candidate_queued,

  // Drain into a bank that is not read this cycle
  input  logic [3:0]   bank_busy,
  output logic         drain_valid,
  output logic [9:0]   drain_set,
  output logic [127:0] drain_word,

  output logic [4:0]   pool_used
);

  localparam int POOL = 16;
  localparam int ENTRIES = POOL + 1;
  localparam int AGER = POOL;

  logic [ENTRIES-1:0] lookup4_match;
  logic [ENTRIES-1:0] busy;
  logic [ENTRIES-1:0] has_data;
  logic [9:0]         entry_set  [ENTRIES];
  logic [127:0]       entry_word [ENTRIES];

  // LOOKUP
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      lookup3_match[e] = lookup3_valid & busy[e] & (entry_set[e] == lookup3_set);
      lookup4_match[e] = lookup4_valid & busy[e] & (entry_set[e] == lookup4_set);
    end
  end

  assign lookup3_data = |(lookup3_match & has_data);
  assign lookup4_data = |(lookup4_match & has_data);

  logic [4:0] match_index;
  logic [4:0] free_index;
  logic       free_found;

  always_comb begin
    match_index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (lookup4_match[e]) begin
        match_index = 5'(e);
      end
    end
  end

  always_comb begin
    free_index = '0;
    free_found = 1'b0;
    for (int e = POOL - 1; e >= 0; e--) begin
      if (!busy[e]) begin
        free_index = 5'(e);
        free_found = 1'b1;
      end
    end
  end

  assign lookup4_head = lookup4_valid & ~|lookup4_match;
  assign lookup4_entry = lookup4_head ? free_index : match_index;

  always_comb begin
    ager_candidate_queued = 1'b0;
    for (int e = 0; e < POOL; e++) begin
      if (busy[e] && entry_set[e] == ager_candidate) begin
        ager_candidate_queued = 1'b1;
      end
    end
  end

  assign ager_entry_free = ~busy[AGER];
  assign ager_entry_word = entry_word[AGER];

  // HOLDS
  // The stage-4 request holds what it matched a cycle earlier. An entry it
  // gained since then was just allocated and has no word to drain.
  logic [ENTRIES-1:0] lookup4_held;
  logic [ENTRIES-1:0] pinned;

  always_ff @(posedge clk) begin
    lookup4_held <= lookup3_match;
  end

  always_comb begin
    pinned = lookup3_match | lookup4_held;
    for (int k = 0; k < 5; k++) begin
      if (hold_valid[k]) begin
        pinned[hold_entry[5*k +: 5]] = 1'b1;
      end
    end
    if (ager_active) begin
      pinned[AGER] = 1'b1;
    end
  end

  // DRAIN SELECTION
  logic [ENTRIES-1:0] eligible;
  logic [4:0]         drain_index;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      eligible[e] = has_data[e] & ~pinned[e] & ~bank_busy[entry_set[e][9:8]];
    end
  end

  always_comb begin
    drain_index = '0;
    for (int e = POOL - 1; e >= 0; e--) begin
      if (eligible[e]) begin
        drain_index = 5'(e);
      end
    end
    if (eligible[AGER]) begin
      drain_index = 5'(AGER);
    end
  end

  assign drain_valid = |eligible;
  assign drain_set = entry_set[drain_index];
  assign drain_word = entry_word[drain_index];

  // ENTRY STATE
  logic allocate;

  assign allocate = lookup4_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      has_data <= '0;
    end else begin
      if (drain_valid) begin
        busy[drain_index] <= 1'b0;
        has_data[drain_index] <= 1'b0;
      end
      if (allocate) begin
        busy[free_index] <= 1'b1;
        has_data[free_index] <= 1'b0;
      end
      if (ager_claim) begin
        busy[AGER] <= 1'b1;
        has_data[AGER] <= 1'b0;
      end
      if (push_valid) begin
        has_data[push_entry] <= 1'b1;
      end
      if (ager_done) begin
        has_data[AGER] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_set[free_index] <= lookup4_set;
    end
    if (ager_claim) begin
      entry_set[AGER] <= ager_set;
    end
  end

  // ENTRY DATA
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic load;
    logic gated_clk;

    if (e == AGER) begin : g_ager
      assign load = ager_load | (push_valid & (push_entry == 5'(e)));
    end else begin : g_pool
      assign load = push_valid & (push_entry == 5'(e));
    end

    otm_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    logic [127:0] word;

    // The ager's word and a later push to its entry never meet, because a
    // request that follows the ager reaches stage 9 only after the ager ends.
    if (e == AGER) begin : g_ager_data
      always_ff @(posedge gated_clk) begin
        word <= ager_load ? ager_word : push_word;
      end
    end else begin : g_pool_data
      always_ff @(posedge gated_clk) begin
        word <= push_word;
      end
    end

    assign entry_word[e] = word;
  end

  // STAGE-4 READ
  always_comb begin
    lookup4_word = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (lookup4_match[e]) begin
        lookup4_word = lookup4_word | entry_word[e];
      end
    end
  end

  // POOL OCCUPANCY
  always_comb begin
    pool_used = '0;
    for (int e = 0; e < POOL; e++) begin
      pool_used = pool_used + 5'(busy[e]);
    end
  end

  // ASSERTIONS
  allocate_has_room: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !allocate || free_found);

  push_to_held_entry: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !push_valid || ((busy >> push_entry) & 17'd1) != 0);

  single_entry_per_set: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (lookup4_match & (lookup4_match - 1'b1)) == '0);

endmodule
