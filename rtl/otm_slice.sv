// Flow-state slice: flow table, finish times, rate estimates and early drop.
module otm_slice (
  input  logic         clk,
  input  logic         rst_n,
  output logic         enq_ready,
  input  logic         enq_valid,
  input  logic [1:0]   enq_op,
  input  logic [9:0]   enq_index,
  input  logic [9:0]   enq_set,
  input  logic [13:0]  enq_tag,
  input  logic         enq_way,
  input  logic [63:0]  enq_wdata,
  input  logic [13:0]  enq_length,
  input  logic [3:0]   enq_class,
  input  logic         enq_guaranteed,
  input  logic [25:0]  enq_time,
  input  logic [25:0]  enq_walk,
  input  logic [15:0]  enq_recip,
  input  logic [12:0]  enq_pclass,
  input  logic [15:0]  enq_rclass,
  input  logic [12:0]  enq_nclass,
  input  logic [11:0]  enq_random,
  input  logic [21:0]  cfg_now,
  input  logic [2:0]   cfg_slot_shift,
  input  logic [3:0]   cfg_win_shift,
  input  logic [2:0]   cfg_c1_shift,
  input  logic [10:0]  cfg_idle,
  output logic         res_valid,
  output logic [1:0]   res_op,
  output logic [9:0]   res_index,
  output logic         res_drop,
  output logic [2:0]   res_reason,
  output logic [25:0]  res_finish,
  output logic [3:0]   res_class,
  output logic [13:0]  res_length,
  output logic         res_guaranteed,
  output logic         res_created,
  output logic         res_evicted,
  output logic [3:0]   res_evicted_class,
  output logic         res_aged,
  output logic [3:0]   res_aged_class,
  output logic [63:0]  res_rdata,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int QUEUE_LIMIT = 11;   // 16 pool entries less five unseen requests
  localparam logic [1:0] OP_PACKET = 2'd0;
  localparam logic [1:0] OP_AGE = 2'd3;

  assign scan_out = 4'd0;

  // Declared ahead of use
  logic         s4_valid;
  logic [9:0]   s4_set;
  logic         s5_valid;
  logic [9:0]   s5_set;
  logic [4:0]   s5_entry;
  logic         s6_valid;
  logic [9:0]   s6_set;
  logic [4:0]   s6_entry;
  logic         s7_valid;
  logic [9:0]   s7_set;
  logic [4:0]   s7_entry;
  logic         s8_valid;
  logic [9:0]   s8_set;
  logic [4:0]   s8_entry;
  logic [127:0] s8_word;
  logic [15:0]  s8_recip;
  logic         s9_valid;
  logic [9:0]   s9_set;
  logic [4:0]   s9_entry;
  logic [127:0] s9_word;
  logic [9:4]   ager_stage;
  logic [9:0]   ager_set;
  logic [127:0] ager_word;
  logic         clearing;
  logic [9:0]   ager_candidate;
  logic         ager_start;
  logic         ager_overdue;
  logic         ager_bubble;
  logic         inject;
  logic [6:0]   queue_held;
  logic [15:0]  s6_rate;
  logic         s7_early_drop;

  // CONFIGURATION
  logic [21:0] config_now;
  logic [2:0]  config_slot_shift;
  logic [3:0]  config_win_shift;
  logic [2:0]  config_c1_shift;
  logic [10:0] config_idle;

  always_ff @(posedge clk) begin
    config_now <= cfg_now;
    config_slot_shift <= cfg_slot_shift;
    config_win_shift <= cfg_win_shift;
    config_c1_shift <= cfg_c1_shift;
    config_idle <= cfg_idle;
  end

  // Idle limits for an ager visit in the request pipeline. A limit of 2^25
  // ticks or more can never be reached, so it is held at 2^25.
  logic [29:0] idle_span;
  logic [25:0] idle_ticks;
  logic [10:0] current_window;

  assign idle_span = 30'(config_idle) << (5'd4 + 5'(config_win_shift));

  always_ff @(posedge clk) begin
    idle_ticks <= (|idle_span[29:25]) ? 26'h200_0000 : idle_span[25:0];
    current_window <= 11'(config_now >> config_win_shift);
  end

  // TABLE CLEAR
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // STAGE 3
  logic         s3_valid;
  logic [1:0]   s3_op;
  logic [9:0]   s3_index;
  logic [9:0]   s3_set;
  logic [13:0]  s3_tag;
  logic         s3_way;
  logic [63:0]  s3_wdata;
  logic [13:0]  s3_length;
  logic [3:0]   s3_class;
  logic         s3_guaranteed;
  logic [25:0]  s3_time;
  logic [25:0]  s3_walk;
  logic [15:0]  s3_recip;
  logic [12:0]  s3_pclass;
  logic [15:0]  s3_rclass;
  logic [12:0]  s3_nclass;
  logic [11:0]  s3_random;
  logic         s3_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= enq_valid | inject;
    end
  end

  otm_clock_gate u_gate_s3 (
    .clk       (clk),
    .enable    (enq_valid | inject),
    .scan_en   (scan_en),
    .gated_clk (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_op <= inject ? OP_AGE : enq_op;
    s3_index <= enq_index;
    s3_set <= inject ? ager_candidate : enq_set;
    s3_tag <= enq_tag;
    s3_way <= enq_way;
    s3_wdata <= enq_wdata;
    s3_length <= enq_length;
    s3_class <= enq_class;
    s3_guaranteed <= enq_guaranteed;
    s3_time <= enq_time;
    s3_walk <= enq_walk;
    s3_recip <= enq_recip;
    s3_pclass <= enq_pclass;
    s3_rclass <= enq_rclass;
    s3_nclass <= enq_nclass;
    s3_random <= enq_random;
  end

  logic [16:0] lookup3_match;
  logic        lookup3_data;
  logic        s3_head;
  logic        s3_reads;
  logic [10:0] s3_window;

  // A request that finds no entry for its set, and none being allocated in
  // stage 4, may take a new queue entry.
  assign s3_head = s3_valid & ~|lookup3_match & ~(s4_valid & (s4_set == s3_set));

  // The bank is read in stage 4 unless a newer word waits in the queue or
  // arrives in stage 5 by forwarding. Requests one or two cycles ahead do
  // not suppress the read, because stage 5 needs the word from before them.
  assign s3_reads = s3_valid & ~lookup3_data
                  & ~(s6_valid & (s6_set == s3_set))
                  & ~(s7_valid & (s7_set == s3_set))
                  & ~(s8_valid & (s8_set == s3_set))
                  & ~(s9_valid & (s9_set == s3_set))
                  & ~((|ager_stage[9:6]) & (ager_set == s3_set));

  assign s3_window = 11'(s3_time[25:4] >> config_win_shift);

  // AGER START
  logic       ager_candidate_queued;
  logic       ager_entry_free;
  logic       ager_blocked;

  assign ager_blocked = clearing
                      | ~ager_entry_free
                      | ager_candidate_queued
                      | (s3_valid & (s3_set == ager_candidate))
                      | (s4_valid & (s4_set == ager_candidate))
                      | (s5_valid & (s5_set == ager_candidate))
                      | (s6_valid & (s6_set == ager_candidate))
                      | (s7_valid & (s7_set == ager_candidate))
                      | (s8_valid & (s8_set == ager_candidate))
                      | (s9_valid & (s9_set == ager_candidate))
                      | (s3_reads & (s3_set[9:8] == ager_candidate[9:8]));

  // An overdue visit takes a cycle with no request on the pins and enters
  // stage 3 as a request of its own. It claims a queue entry like a request,
  // so it waits for one entry more than a request would leave.
  assign inject = ager_overdue & ~ager_start & ~enq_valid & (queue_held < 7'(QUEUE_LIMIT));

  // STAGE 4
  logic [1:0]   s4_op;
  logic [9:0]   s4_index;
  logic [13:0]  s4_tag;
  logic         s4_way;
  logic [63:0]  s4_wdata;
  logic [13:0]  s4_length;
  logic [3:0]   s4_class;
  logic         s4_guaranteed;
  logic [25:0]  s4_time;
  logic [25:0]  s4_walk;
  logic [15:0]  s4_recip;
  logic [10:0]  s4_window;
  logic         s4_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  otm_clock_gate u_gate_s4 (
    .clk       (clk),
    .enable    (s3_valid),
    .scan_en   (scan_en),
    .gated_clk (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    s4_op <= s3_op;
    s4_index <= s3_index;
    s4_set <= s3_set;
    s4_tag <= s3_tag;
    s4_way <= s3_way;
    s4_wdata <= s3_wdata;
    s4_length <= s3_length;
    s4_class <= s3_class;
    s4_guaranteed <= s3_guaranteed;
    s4_time <= s3_time;
    s4_walk <= s3_walk;
    s4_recip <= s3_recip;
    s4_window <= s3_window;
  end

  logic        lookup4_data;
  logic [127:0] lookup4_word;
  logic        lookup4_head;
  logic [4:0]  lookup4_entry;
  logic        flight3;
  logic        flight4;
  logic        flight5;
  logic        ager3;
  logic        ager4;
  logic        ager5;
  logic        s4_read;

  // Requests three to five cycles ahead on the same set
  assign flight3 = s7_valid & (s7_set == s4_set);
  assign flight4 = s8_valid & (s8_set == s4_set);
  assign flight5 = s9_valid & (s9_set == s4_set);
  assign ager3 = ager_stage[7] & (ager_set == s4_set);
  assign ager4 = ager_stage[8] & (ager_set == s4_set);
  assign ager5 = ager_stage[9] & (ager_set == s4_set);

  // The read decided in stage 3 keeps the bank pins off the compares here
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_read <= 1'b0;
    end else begin
      s4_read <= s3_reads;
    end
  end

  logic [25:0] s4_product;

  assign s4_product = s4_length * s4_recip[11:0];



  otm_slice_early_drop u_early_drop (
    .clk      (clk),
    .pclass   (s3_pclass),
    .rclass   (s3_rclass),
    .nclass   (s3_nclass),
    .random   (s3_random),
    .rate     (s6_rate),
    .c1_shift (config_c1_shift),
    .drop     (s7_early_drop)
  );

  // BANKS
  logic [3:0]   bank_read;
  logic [3:0]   bank_drain;
  logic [3:0]   bank_enable;
  logic [3:0]   bank_write;
  logic [7:0]   bank_address    [4];
  logic [127:0] bank_write_data [4];
  logic [127:0] bank_read_data  [4];
  logic         drain_valid;
  logic [9:0]   drain_set;
  logic [127:0] drain_word;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic packet_read;
    logic ager_read;

    assign packet_read = s4_read & (s4_set[9:8] == 2'(b));
    assign ager_read = ager_stage[4] & (ager_set[9:8] == 2'(b));
    assign bank_read[b] = packet_read | ager_read;
    assign bank_drain[b] = drain_valid & (drain_set[9:8] == 2'(b));
    assign bank_enable[b] = clearing | bank_read[b] | bank_drain[b];
    assign bank_write[b] = clearing | bank_drain[b];

    always_comb begin
      if (clearing) begin
        bank_address[b] = clear_row;
      end else if (packet_read) begin
        bank_address[b] = s4_set[7:0];
      end else if (ager_read) begin
        bank_address[b] = ager_set[7:0];
      end else begin
        bank_address[b] = drain_set[7:0];
      end
    end

    assign bank_write_data[b] = clearing ? 128'd0 : drain_word;

    otm_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data[b]),
      .read_data  (bank_read_data[b])
    );
  end

  // STAGE 5
  logic [1:0]   s5_op;
  logic [9:0]   s5_index;
  logic [13:0]  s5_tag;
  logic         s5_way;
  logic [63:0]  s5_wdata;
  logic [13:0]  s5_length;
  logic [3:0]   s5_class;
  logic         s5_guaranteed;
  logic [25:0]  s5_time;
  logic [25:0]  s5_walk;
  logic [15:0]  s5_recip;
  logic [10:0]  s5_window;
  logic [25:0]  s5_product;
  logic         s5_read;
  logic         s5_from_s8;
  logic         s5_from_ager;
  logic         s5_from_capture;
  logic [127:0] s5_capture;
  logic         s5_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  otm_clock_gate u_gate_s5 (
    .clk       (clk),
    .enable    (s4_valid),
    .scan_en   (scan_en),
    .gated_clk (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_op <= s4_op;
    s5_index <= s4_index;
    s5_set <= s4_set;
    s5_tag <= s4_tag;
    s5_way <= s4_way;
    s5_wdata <= s4_wdata;
    s5_length <= s4_length;
    s5_class <= s4_class;
    s5_guaranteed <= s4_guaranteed;
    s5_time <= s4_time;
    s5_walk <= s4_walk;
    s5_recip <= s4_recip;
    s5_window <= s4_window;
    s5_product <= s4_product;
    s5_entry <= lookup4_entry;
    s5_read <= s4_read;
    s5_from_s8 <= flight3;
    s5_from_ager <= ager3;
    s5_from_capture <= flight4 | ager4 | flight5 | ager5 | lookup4_data;
  end

  // Words four and five cycles ahead are final already, so they are taken
  // here with the queued word. The one five ahead enters the queue at this
  // edge and replaces the queued word.
  always_ff @(posedge s5_clk) begin
    if (flight4) begin
      s5_capture <= s8_word;
    end else if (ager4) begin
      s5_capture <= ager_word;
    end else if (flight5) begin
      s5_capture <= s9_word;
    end else if (ager5) begin
      s5_capture <= ager_word;
    end else begin
      s5_capture <= lookup4_word;
    end
  end

  // Newest word: three cycles ahead, captured, bank
  logic [127:0] s5_word;
  logic [1:0]   s5_hit;
  logic         s5_hit_any;
  logic [15:0]  s5_hit_rate;

  always_comb begin
    if (s5_from_s8) begin
      s5_word = s8_word;
    end else if (s5_from_ager) begin
      s5_word = ager_word;
    end else if (s5_from_capture) begin
      s5_word = s5_capture;
    end else begin
      s5_word = bank_read_data[s5_set[9:8]];
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      s5_hit[w] = s5_word[64*w + 63]
                & (s5_word[64*w + 62] == s5_guaranteed)
                & (s5_word[64*w + 58 +: 4] == s5_class)
                & (s5_word[64*w + 44 +: 14] == s5_tag);
    end
  end

  assign s5_hit_any = |s5_hit;

  assign s5_hit_rate = s5_hit[0] ? s5_word[42:27] : s5_word[106:91];

  logic [19:0] span;
  logic [25:0] s5_service;
  logic [26:0] s5_margin;

  assign span = 20'd511 << (4'd4 + 4'(config_slot_shift));

  otm_slice_service u_service_class (
    .product  (s5_product),
    .exponent (s5_recip[15:12]),
    .span     (span),
    .service  (s5_service),
    .margin   (s5_margin)
  );

  // STAGE 6
  logic [1:0]   s6_op;
  logic [9:0]   s6_index;
  logic [13:0]  s6_tag;
  logic         s6_way;
  logic [63:0]  s6_wdata;
  logic [13:0]  s6_length;
  logic [3:0]   s6_class;
  logic         s6_guaranteed;
  logic [25:0]  s6_time;
  logic [25:0]  s6_walk;
  logic [15:0]  s6_recip;
  logic [10:0]  s6_window;
  logic [25:0]  s6_service;
  logic [26:0]  s6_margin_class;
  logic [25:0]  s6_to_walk;
  logic [127:0] s6_word;
  logic         s6_created_same;      // the request two ahead is a packet of this flow
  logic         s6_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  otm_clock_gate u_gate_s6 (
    .clk       (clk),
    .enable    (s5_valid),
    .scan_en   (scan_en),
    .gated_clk (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_op <= s5_op;
    s6_index <= s5_index;
    s6_set <= s5_set;
    s6_tag <= s5_tag;
    s6_way <= s5_way;
    s6_wdata <= s5_wdata;
    s6_length <= s5_length;
    s6_class <= s5_class;
    s6_guaranteed <= s5_guaranteed;
    s6_time <= s5_time;
    s6_walk <= s5_walk;
    s6_recip <= s5_recip;
    s6_window <= s5_window;
    s6_service <= s5_service;
    s6_margin_class <= s5_margin;
    s6_to_walk <= s5_time - s5_walk;
    s6_word <= s5_word;
    s6_entry <= s5_entry;
    s6_rate <= s5_hit_any ? s5_hit_rate : 16'd0;
  end

  logic [25:0] s6_service_way [2];
  logic [26:0] s6_margin_way  [2];
  logic [25:0] s6_new_finish;
  logic        s6_new_horizon;
  logic        s6_from_s8;
  logic        s6_from_ager;
  logic [127:0] s6_current;

  // Both ways get their own service time, so no hit decides it here
  for (genvar w = 0; w < 2; w++) begin : g_service
    logic [25:0] product;

    assign product = s6_length * s6_word[64*w + 1 +: 12];

    otm_slice_service u_service (
      .product  (product),
      .exponent (s6_word[64*w + 13 +: 4]),
      .span     (span),
      .service  (s6_service_way[w]),
      .margin   (s6_margin_way[w])
    );
  end

  assign s6_new_finish = s6_time + s6_service;
  assign s6_new_horizon = s6_margin_class[26] | (s6_to_walk >= s6_margin_class[25:0]);

  // The word two cycles ahead is final in stage 8, so it is taken here. The
  // word one cycle ahead is taken in stage 7.
  always_comb begin
    if (s8_valid && s8_set == s6_set) begin
      s6_current = s8_word;
    end else if (ager_stage[8] && ager_set == s6_set) begin
      s6_current = ager_word;
    end else begin
      s6_current = s6_word;
    end
  end

  assign s6_from_s8 = s7_valid & (s7_set == s6_set);
  assign s6_from_ager = ager_stage[7] & (ager_set == s6_set);

  // STAGE 7
  logic [1:0]   s7_op;
  logic [9:0]   s7_index;
  logic [13:0]  s7_tag;
  logic         s7_way;
  logic [63:0]  s7_wdata;
  logic [13:0]  s7_length;
  logic [3:0]   s7_class;
  logic         s7_guaranteed;
  logic [25:0]  s7_time;
  logic [25:0]  s7_walk;
  logic [15:0]  s7_recip;
  logic [10:0]  s7_window;
  logic [25:0]  s7_service_changed;
  logic [15:0]  s7_changed_recip;
  logic [25:0]  s7_service_way [2];
  logic [26:0]  s7_margin_way  [2];
  logic [15:0]  s7_recip_way   [2];
  logic [26:0]  s7_margin_changed;
  logic [25:0]  s7_to_walk;
  logic [25:0]  s7_new_finish;
  logic         s7_new_horizon;
  logic [127:0] s7_word;
  logic         s7_from_s8;
  logic         s7_from_ager;
  logic         s7_clk;

  // STAGE 6 PRODUCT FOR A CHANGED WAY
  // A way that the request one or two cycles ahead creates for this flow
  // holds that request's reciprocal, which differs from this one's only
  // across a GRECIP write. Stage 6 forms its product too, here below the
  // stage-7 registers that it reads.
  logic [15:0] s6_changed_recip;
  logic [25:0] s6_changed_product;
  logic [25:0] s6_service_changed;
  logic [26:0] s6_margin_changed;

  always_ff @(posedge s6_clk) begin
    s6_created_same <= s7_valid & (s7_op == OP_PACKET) & (s7_set == s5_set) & (s7_tag == s5_tag)
                     & (s7_class == s5_class) & (s7_guaranteed == s5_guaranteed);
  end

  assign s6_changed_recip   = (s6_created_same & res_created) ? s8_recip : s7_recip;
  assign s6_changed_product = s6_length * s6_changed_recip[11:0];

  otm_slice_service u_service_changed (
    .product  (s6_changed_product),
    .exponent (s6_changed_recip[15:12]),
    .span     (span),
    .service  (s6_service_changed),
    .margin   (s6_margin_changed)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid;
    end
  end

  otm_clock_gate u_gate_s7 (
    .clk       (clk),
    .enable    (s6_valid),
    .scan_en   (scan_en),
    .gated_clk (s7_clk)
  );

  always_ff @(posedge s7_clk) begin
    s7_op <= s6_op;
    s7_index <= s6_index;
    s7_set <= s6_set;
    s7_tag <= s6_tag;
    s7_way <= s6_way;
    s7_wdata <= s6_wdata;
    s7_length <= s6_length;
    s7_class <= s6_class;
    s7_guaranteed <= s6_guaranteed;
    s7_time <= s6_time;
    s7_walk <= s6_walk;
    s7_recip <= s6_recip;
    s7_window <= s6_window;
    s7_service_changed <= s6_service_changed;
    s7_changed_recip <= s6_changed_recip;
    s7_service_way <= s6_service_way;
    s7_margin_way <= s6_margin_way;
    s7_recip_way[0] <= s6_word[16:1];
    s7_recip_way[1] <= s6_word[80:65];
    s7_margin_changed <= s6_margin_changed;
    s7_to_walk <= s6_to_walk;
    s7_new_finish <= s6_new_finish;
    s7_new_horizon <= s6_new_horizon;
    s7_word <= s6_current;
    s7_entry <= s6_entry;
    s7_from_s8 <= s6_from_s8;
    s7_from_ager <= s6_from_ager;
  end

  // Newest word: one cycle ahead, own
  logic [127:0] s7_current;

  always_comb begin
    if (s7_from_s8) begin
      s7_current = s8_word;
    end else if (s7_from_ager) begin
      s7_current = ager_word;
    end else begin
      s7_current = s7_word;
    end
  end

  logic [127:0] s7_word_next;
  logic         s7_drop;
  logic [2:0]   s7_reason;
  logic [25:0]  s7_finish;
  logic         s7_created;
  logic [3:0]   s7_created_class;
  logic         s7_recip_unknown;
  logic         s7_evicted;
  logic [3:0]   s7_evicted_class;
  logic [63:0]  s7_read_data;
  logic [1:0]   s7_aged;

  otm_slice_update u_update (
    .word            (s7_current),
    .op              (s7_op),
    .way             (s7_way),
    .write_data      (s7_wdata),
    .tag             (s7_tag),
    .class_id        (s7_class),
    .guaranteed      (s7_guaranteed),
    .length          (s7_length),
    .arrival         (s7_time),
    .walk            (s7_walk),
    .window          (s7_window),
    .class_recip     (s7_recip),
    .way_recip       (s7_recip_way),
    .service_way     (s7_service_way),
    .changed_recip   (s7_changed_recip),
    .service_changed (s7_service_changed),
    .margin_way      (s7_margin_way),
    .margin_changed  (s7_margin_changed),
    .arrival_to_walk (s7_to_walk),
    .new_finish      (s7_new_finish),
    .new_horizon     (s7_new_horizon),
    .early_drop      (s7_early_drop),
    .now_ticks       ({config_now, 4'd0}),
    .idle_ticks      (idle_ticks),
    .current_window  (current_window),
    .idle_windows    (config_idle),
    .word_next       (s7_word_next),
    .drop            (s7_drop),
    .reason          (s7_reason),
    .finish          (s7_finish),
    .created         (s7_created),
    .created_class   (s7_created_class),
    .evicted         (s7_evicted),
    .evicted_class   (s7_evicted_class),
    .read_data       (s7_read_data),
    .aged            (s7_aged),
    .recip_unknown   (s7_recip_unknown)
  );

  // STAGE 8
  logic s8_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
    end else begin
      s8_valid <= s7_valid;
    end
  end

  otm_clock_gate u_gate_s8 (
    .clk       (clk),
    .enable    (s7_valid),
    .scan_en   (scan_en),
    .gated_clk (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    res_op <= s7_op;
    res_index <= s7_index;
    res_drop <= s7_drop;
    res_reason <= s7_reason;
    res_finish <= s7_finish;
    res_class <= s7_created_class;
    res_length <= s7_length;
    res_guaranteed <= s7_guaranteed;
    res_evicted_class <= s7_evicted_class;
    res_rdata <= s7_read_data;
    s8_set <= s7_set;
    s8_entry <= s7_entry;
    s8_recip <= s7_recip;
    s8_word <= s7_word_next;
  end

  // Events count only with a valid result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_created <= 1'b0;
      res_evicted <= 1'b0;
    end else begin
      res_created <= s7_valid & s7_created;
      res_evicted <= s7_valid & s7_evicted;
    end
  end

  // An ager visit in the pipeline gives no result
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= s7_valid & (s7_op != OP_AGE);
    end
  end

  // STAGE 9
  logic s9_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_valid <= 1'b0;
    end else begin
      s9_valid <= s8_valid;
    end
  end

  otm_clock_gate u_gate_s9 (
    .clk       (clk),
    .enable    (s8_valid),
    .scan_en   (scan_en),
    .gated_clk (s9_clk)
  );

  always_ff @(posedge s9_clk) begin
    s9_set <= s8_set;
    s9_entry <= s8_entry;
    s9_word <= s8_word;
  end

  // WRITE QUEUE
  logic         ager_load;
  logic [127:0] ager_load_word;
  logic [4:0]   pool_used;

  otm_slice_queue u_queue (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .lookup3_valid         (s3_valid),
    .lookup3_set           (s3_set),
    .lookup3_match         (lookup3_match),
    .lookup3_data          (lookup3_data),
    .lookup4_valid         (s4_valid),
    .lookup4_set           (s4_set),
    .lookup4_data          (lookup4_data),
    .lookup4_word          (lookup4_word),
    .lookup4_head          (lookup4_head),
    .lookup4_entry         (lookup4_entry),
    .hold_valid            ({s9_valid, s8_valid, s7_valid, s6_valid, s5_valid}),
    .hold_entry            ({s9_entry, s8_entry, s7_entry, s6_entry, s5_entry}),
    .push_valid            (s9_valid),
    .push_entry            (s9_entry),
    .push_word             (s9_word),
    .ager_claim            (ager_start),
    .ager_set              (ager_candidate),
    .ager_active           (|ager_stage),
    .ager_load             (ager_load),
    .ager_word             (ager_load_word),
    .ager_done             (ager_stage[9]),
    .ager_entry_free       (ager_entry_free),
    .ager_entry_word       (ager_word),
    .ager_candidate        (ager_candidate),
    .ager_candidate_queued (ager_candidate_queued),
    .bank_busy             (bank_read),
    .drain_valid           (drain_valid),
    .drain_set             (drain_set),
    .drain_word            (drain_word),
    .pool_used             (pool_used)
  );

  // AGER
  logic       lane_aged;
  logic [3:0] lane_aged_class;

  otm_slice_ager u_ager (
    .clk             (clk),
    .rst_n           (rst_n),
    .enable          (~clearing),
    .cfg_now         (config_now),
    .cfg_win_shift   (config_win_shift),
    .cfg_idle        (config_idle),
    .candidate_set   (ager_candidate),
    .blocked         (ager_blocked),
    .start           (ager_start),
    .overdue         (ager_overdue),
    .injected        (inject),
    .bubble          (ager_bubble),
    .stage           (ager_stage),
    .visit_set       (ager_set),
    .bank_word       (bank_read_data[ager_set[9:8]]),
    .entry_word      (ager_word),
    .entry_load      (ager_load),
    .entry_load_word (ager_load_word),
    .aged            (lane_aged),
    .aged_class      (lane_aged_class)
  );

  // AGED FLOWS
  // A visit in the request pipeline reports way 0 from stage 8 and way 1 a
  // cycle later. The ager keeps it three cycles clear of a lane visit.
  logic [1:0] pipe_remove;
  logic [3:0] pipe_class [2];
  logic       pipe_second;
  logic [3:0] pipe_second_class;
  logic       pipe_aged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_remove <= '0;
      pipe_second <= 1'b0;
    end else begin
      pipe_remove <= (s7_valid && s7_op == OP_AGE) ? s7_aged : 2'b00;
      pipe_second <= pipe_remove[1];
    end
  end

  always_ff @(posedge clk) begin
    pipe_class[0] <= s7_current[61:58];
    pipe_class[1] <= s7_current[125:122];
    pipe_second_class <= pipe_class[1];
  end

  assign pipe_aged = pipe_remove[0] | pipe_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_aged <= 1'b0;
      res_aged_class <= '0;
    end else begin
      res_aged <= lane_aged | pipe_aged;
      if (lane_aged) begin
        res_aged_class <= lane_aged_class;
      end else if (pipe_remove[0]) begin
        res_aged_class <= pipe_class[0];
      end else begin
        res_aged_class <= pipe_second_class;
      end
    end
  end

  // REQUEST READY
  // Counts every pool entry that is held or may still be claimed by a
  // request already in stages 3 and 4 or on the pins this cycle.
  assign queue_held = 7'(pool_used) + 7'(lookup4_head) + 7'(s3_head);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_ready <= 1'b0;
    end else begin
      enq_ready <= ~clearing & ~ager_bubble & (queue_held + 7'(enq_valid | inject) <= 7'(QUEUE_LIMIT));
    end
  end

  // ASSERTIONS
  // The slice reset is a registered copy of the top's, so it is unknown until
  // the first edge; the checks stay off until it is a known 1.
  stage5_has_word: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !s5_valid || s5_from_s8 || s5_from_ager || s5_from_capture || s5_read);

  read_decided_early: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    s4_read == (s4_valid & ~(lookup4_data | flight3 | flight4 | flight5 | ager3 | ager4 | ager5)));

  head_reads_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !lookup4_head || s4_read);

  ager_alone_on_bank: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !ager_stage[4] || !s4_read || s4_set[9:8] != ager_set[9:8]);

  injection_in_free_slot: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(inject) || (s3_valid && s3_op == OP_AGE && !$past(enq_valid)));

  one_aged_source: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(lane_aged && pipe_aged));

  bubble_lowers_ready: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !$past(ager_bubble) || !enq_ready);

  changed_way_from_ahead: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(s7_valid && s7_recip_unknown));

endmodule
