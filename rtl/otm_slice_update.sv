// Stage-7 update of one flow-table set by a packet, a table operation or the ager.
module otm_slice_update (
  input  logic [127:0] word,

  input  logic [1:0]   op,
  input  logic         way,
  input  logic [63:0]  write_data,
  input  logic [13:0]  tag,
  input  logic [3:0]   class_id,
  input  logic         guaranteed,
  input  logic [13:0]  length,
  input  logic [25:0]  arrival,           // T
  input  logic [25:0]  walk,              // W
  input  logic [10:0]  window,            // window of T
  input  logic [15:0]  class_recip,       // GRECIP of the class

  // Precomputed in stage 6
  input  logic [15:0]  way_recip [2],     // reciprocal of each way in stage 6
  input  logic [25:0]  service_way [2],   // P from way_recip
  input  logic [15:0]  changed_recip,     // reciprocal of a way created one or two cycles ahead
  input  logic [25:0]  service_changed,   // P from changed_recip
  input  logic [26:0]  margin_way [2],    // span - service_way, signed
  input  logic [26:0]  margin_changed,    // span - service_changed, signed
  input  logic [25:0]  arrival_to_walk,   // wrap(T - W)
  input  logic [25:0]  new_finish,        // wrap(T + service_class)
  input  logic         new_horizon,       // horizon drop of a new flow
  input  logic         early_drop,

  // Ager visit
  input  logic [25:0]  now_ticks,
  input  logic [25:0]  idle_ticks,        // IDLE windows in ticks, 2^25 if out of range
  input  logic [10:0]  current_window,
  input  logic [10:0]  idle_windows,

  output logic [127:0] word_next,
  output logic         drop,
  output logic [2:0]   reason,
  output logic [25:0]  finish,
  output logic         created,
  output logic [3:0]   created_class,
  output logic         evicted,
  output logic [3:0]   evicted_class,
  output logic [63:0]  read_data,
  output logic [1:0]   aged,              // way removed by an ager visit
  output logic         recip_unknown      // a hit way's reciprocal matches no product
);

  localparam logic [1:0] OP_PACKET = 2'd0;
  localparam logic [1:0] OP_WRITE  = 2'd2;
  localparam logic [1:0] OP_AGE    = 2'd3;

  // PER-WAY TERMS
  logic [1:0]  valid;
  logic [1:0]  hit;
  logic [1:0]  evictable;
  logic [1:0]  horizon;
  logic [1:0]  changed;
  logic [25:0] way_finish [2];
  logic [63:0] way_entry  [2];
  logic [63:0] hit_entry  [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [63:0] entry;
      logic [25:0] stored;
      logic [25:0] from_arrival;
      logic [25:0] from_walk;
      logic        ahead;
      logic        keep_stored;
      logic [25:0] service;
      logic [26:0] margin;
      logic [25:0] base_to_walk;
      logic [10:0] age;
      logic [16:0] total;
      logic [16:0] bytes_sum;
      logic [15:0] rate_next;
      logic [15:0] bytes_next;

      entry = word[64*w +: 64];
      way_entry[w] = entry;
      stored = entry[42:17];
      valid[w] = entry[63];
      hit[w] = entry[63] & (entry[62] == guaranteed) & (entry[61:58] == class_id) & (entry[57:44] == tag);

      // Finish time
      from_arrival = stored - arrival;
      from_walk = stored - walk;
      ahead = (from_arrival != 26'd0) & ~from_arrival[25];
      keep_stored = ~from_arrival[25];
      evictable[w] = ~entry[43] & (~entry[62] | ~ahead);

      // The stage-6 product holds only while the way keeps the reciprocal it
      // had then. A way that changed since was created by a request of the
      // same flow one or two cycles ahead, whose reciprocal stage 6 picked.
      changed[w] = entry[16:1] != way_recip[w];
      if (!changed[w]) begin
        service = service_way[w];
        margin = margin_way[w];
      end else begin
        service = service_changed;
        margin = margin_changed;
      end
      base_to_walk = keep_stored ? from_walk : arrival_to_walk;
      horizon[w] = margin[26] | (base_to_walk >= margin[25:0]);
      way_finish[w] = (keep_stored ? stored : arrival) + service;

      // Rate estimate
      age = window - entry[10:0];
      total = 17'(entry[42:27]) + 17'(entry[26:11]);
      bytes_sum = 17'(entry[26:11]) + 17'(length);
      if (age == 11'd0) begin
        rate_next = entry[42:27];
        bytes_next = bytes_sum[16] ? 16'hFFFF : bytes_sum[15:0];
      end else begin
        rate_next = (age > 11'd16) ? 16'd0 : 16'(total >> age[4:0]);
        bytes_next = 16'(length);
      end

      hit_entry[w] = entry;
      if (guaranteed) begin
        hit_entry[w][42:17] = way_finish[w];
      end else begin
        hit_entry[w][42:27] = rate_next;
        hit_entry[w][26:11] = bytes_next;
        hit_entry[w][10:0] = window;
      end
    end
  end

  // LOOKUP AND VICTIM
  logic        any_hit;
  logic        hit_way;
  logic        victim_way;
  logic        full;

  assign any_hit = |hit;
  assign hit_way = ~hit[0];

  always_comb begin
    full = 1'b0;
    if (!valid[0]) begin
      victim_way = 1'b0;
    end else if (!valid[1]) begin
      victim_way = 1'b1;
    end else if (evictable[0]) begin
      victim_way = 1'b0;
    end else if (evictable[1]) begin
      victim_way = 1'b1;
    end else begin
      victim_way = 1'b0;
      full = 1'b1;
    end
  end

  // NEW ENTRY
  logic [63:0] new_entry;

  always_comb begin
    new_entry = '0;
    new_entry[63] = 1'b1;
    new_entry[62] = guaranteed;
    new_entry[61:58] = class_id;
    new_entry[57:44] = tag;
    if (guaranteed) begin
      new_entry[42:17] = new_finish;
      new_entry[16:1] = class_recip;
    end else begin
      new_entry[26:11] = 16'(length);
      new_entry[10:0] = window;
    end
  end

  // VERDICT
  logic packet;
  logic admit;

  assign packet = op == OP_PACKET;

  always_comb begin
    drop = 1'b0;
    reason = 3'd0;
    if (packet) begin
      if (!any_hit && full) begin
        drop = 1'b1;
        reason = 3'd5;
      end else if (guaranteed && (any_hit ? horizon[hit_way] : new_horizon)) begin
        drop = 1'b1;
        reason = 3'd6;
      end else if (!guaranteed && early_drop) begin
        drop = 1'b1;
        reason = 3'd7;
      end
    end
  end

  // A table write counts as the creation of the entry it writes, when that
  // is valid, and as the eviction of the entry it replaces.
  logic write;

  assign write = op == OP_WRITE;
  assign admit = packet & ~drop;
  assign created = (admit & ~any_hit) | (write & write_data[63]);
  assign created_class = write ? write_data[61:58] : class_id;
  assign evicted = write ? valid[way] : admit & ~any_hit & valid[0] & valid[1];
  assign evicted_class = write ? way_entry[way][61:58] : way_entry[victim_way][61:58];
  assign recip_unknown = admit & guaranteed & any_hit & changed[hit_way]
                       & (way_entry[hit_way][16:1] != changed_recip);
  assign finish = (admit && guaranteed) ? (any_hit ? way_finish[hit_way] : new_finish) : 26'd0;
  assign read_data = way_entry[way];

  // IDLE TEST
  logic [1:0] refresh;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [25:0] behind;
      logic [10:0] window_age;
      logic        idle;

      behind = now_ticks - way_entry[w][42:17];
      window_age = current_window - way_entry[w][10:0];
      if (way_entry[w][62]) begin
        idle = ~behind[25] & ({1'b0, behind[24:0]} >= idle_ticks);
      end else begin
        idle = window_age >= idle_windows;
      end
      idle = idle & valid[w] & (op == OP_AGE);
      aged[w] = idle & ~way_entry[w][43];
      refresh[w] = idle & way_entry[w][43] & way_entry[w][62];
    end
  end

  // WORD WRITTEN BACK
  // Each way is written under a compare with its own number. A variable offset here becomes a
  // part-select with a negative base in a flattened netlist, which Verilator 5 evaluates wrongly.
  always_comb begin
    word_next = word;
    if (admit) begin
      for (int w = 0; w < 2; w++) begin
        if (any_hit && hit_way == 1'(w)) begin
          word_next[64*w +: 64] = hit_entry[w];
        end else if (!any_hit && victim_way == 1'(w)) begin
          word_next[64*w +: 64] = new_entry;
        end
      end
    end else if (write) begin
      for (int w = 0; w < 2; w++) begin
        if (way == 1'(w)) begin
          word_next[64*w +: 64] = write_data;
        end
      end
    end else begin
      for (int w = 0; w < 2; w++) begin
        if (aged[w]) begin
          word_next[64*w +: 64] = '0;
        end else if (refresh[w]) begin
          word_next[64*w + 17 +: 26] = now_ticks;
        end
      end
    end
  end

endmodule
