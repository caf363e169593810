// Calendar of 512 slots with its append path and the walk's look-ahead queue.
module otm_calendar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        append_valid,    // pipeline cycle 11
  input  logic [9:0]  append_index,
  input  logic [8:0]  append_slot,
  input  logic [8:0]  walk_slot,       // slot being served
  input  logic [8:0]  now_slot,        // slot of the time base
  input  logic [8:0]  origin_slot,     // slot served in the append's pipeline cycle 0
  input  logic [9:0]  origin_advance,  // slots walked since then, at most 512
  input  logic        walk_end,        // the served slot is emptied
  input  logic        walk_pop,        // the walk moves to the queue head
  output logic        early_valid,     // append in pipeline cycle 11
  output logic [8:0]  early_offset,    // its slot after redirection, past walk_slot
  output logic        late_valid,      // append in pipeline cycle 12
  output logic        late_new,        // it starts a list
  output logic [8:0]  late_offset,
  output logic [9:0]  late_index,
  output logic [9:0]  late_tail,       // old tail that it is linked behind
  output logic        ahead_valid,     // next occupied slot past the walk
  output logic        ahead_ready,     // its head is known
  output logic [8:0]  ahead_slot,
  output logic [9:0]  ahead_head,
  output logic [8:0]  cover_offset,    // every occupied slot up to here is queued
  output logic        calendar_empty
);

  // OCCUPANCY

  logic [511:0] occupancy;
  logic [63:0]  group_occupied;        // a slot of the group of eight is occupied

  // PIPELINE CYCLE 11

  // A slot that the walk passed since the descriptor's pipeline cycle 0 is
  // behind it, and the append goes into the slot of now instead. Sending it
  // to the slot being served would let a stream of late appends hold the walk
  // in that slot while real time runs away from it.
  logic [8:0] origin_offset;
  logic       behind;
  logic [8:0] target;
  logic       target_occupied;
  logic       bypass;

  assign origin_offset   = append_slot - origin_slot;
  assign behind          = {1'b0, origin_offset} < origin_advance;
  assign target          = behind ? now_slot : append_slot;
  assign early_valid     = append_valid;
  assign early_offset    = target - walk_slot;
  assign target_occupied = behind ? occupancy[now_slot] : occupancy[append_slot];

  // The append in cycle 12 has not reached the banks or the bitmap yet.
  logic [8:0] late_slot;

  assign bypass = late_valid && late_slot == target;

  logic       late_bypass;
  logic [9:0] late_bypass_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= append_valid;
    end
  end

  always_ff @(posedge clk) begin
    late_slot        <= target;
    late_index       <= append_index;
    late_new         <= !(target_occupied | bypass);
    late_bypass      <= bypass;
    late_bypass_tail <= late_index;
  end

  // HEAD AND TAIL BANKS

  // Four slots a word, slot s in field s[1:0] at bits 16*s[1:0] +: 10.
  logic [63:0] tail_word;
  logic [63:0] head_word;
  logic [63:0] slot_data;
  logic [63:0] slot_mask;
  logic        head_read;
  logic [8:0]  head_read_slot;

  always_comb begin
    slot_data = '0;
    slot_mask = '0;
    for (int f = 0; f < 4; f++) begin
      slot_data[16*f +: 10] = late_index;
      if (late_slot[1:0] == f[1:0]) begin
        slot_mask[16*f +: 10] = '1;
      end
    end
  end

  otm_regfile_128x64 u_tails (
    .clk           (clk),
    .read_enable   (append_valid),
    .read_address  (target[8:2]),
    .read_data     (tail_word),
    .write_enable  (late_valid),
    .write_address (late_slot[8:2]),
    .write_data    (slot_data),
    .write_mask    (slot_mask)
  );

  otm_regfile_128x64 u_heads (
    .clk           (clk),
    .read_enable   (head_read),
    .read_address  (head_read_slot[8:2]),
    .read_data     (head_word),
    .write_enable  (late_valid & late_new),
    .write_address (late_slot[8:2]),
    .write_data    (slot_data),
    .write_mask    (slot_mask)
  );

  // PIPELINE CYCLE 12

  logic late_start;

  assign late_tail   = late_bypass ? late_bypass_tail : tail_word[16*late_slot[1:0] +: 10];
  assign late_offset = late_slot - walk_slot;
  assign late_start  = late_valid & late_new;

  logic [511:0] occupancy_next;

  always_comb begin
    occupancy_next = occupancy;
    if (walk_end) begin
      occupancy_next[walk_slot] = 1'b0;
    end
    if (late_start) begin
      occupancy_next[late_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy      <= '0;
      group_occupied <= '0;
    end else begin
      occupancy <= occupancy_next;
      for (int g = 0; g < 64; g++) begin
        group_occupied[g] <= |occupancy_next[8*g +: 8];
      end
    end
  end

  // SCANNER

  // The scanner finds the next occupied slot after scan_position in
  // circular order. Its result is checked a cycle later, because a search
  // that wrapped past the walk found nothing new.
  logic [8:0]  scan_position;
  logic [63:0] search_groups;
  logic [7:0]  own_byte;
  logic [7:0]  own_above;
  logic        own_hit;
  logic [2:0]  own_bit;
  logic [63:0] groups_after;
  logic [63:0] groups_before;
  logic        after_hit;
  logic [5:0]  after_group;
  logic        before_hit;
  logic [5:0]  before_group;
  logic [5:0]  found_group;
  logic [7:0]  found_byte;
  logic        found_bit_hit;
  logic [2:0]  found_bit;
  logic        found_any;
  logic [8:0]  found_slot;

  function automatic logic [3:0] lowest8(input logic [7:0] bits);
    lowest8 = 4'b0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest8 = {1'b1, 3'(i)};
      end
    end
  endfunction

  function automatic logic [6:0] lowest64(input logic [63:0] bits);
    logic [7:0] any;
    logic [3:0] octet;
    logic [3:0] bit_in_octet;
    for (int o = 0; o < 8; o++) begin
      any[o] = |bits[8*o +: 8];
    end
    octet        = lowest8(any);
    bit_in_octet = lowest8(bits[8*octet[2:0] +: 8]);
    lowest64     = {octet[3] & bit_in_octet[3], octet[2:0], bit_in_octet[2:0]};
  endfunction

  always_comb begin
    logic [3:0] own;
    logic [6:0] after;
    logic [6:0] wrapped;
    logic [3:0] in_group;

    search_groups = group_occupied;
    own_byte      = occupancy[8*scan_position[8:3] +: 8];
    if (late_start) begin
      search_groups[late_slot[8:3]] = 1'b1;
      if (late_slot[8:3] == scan_position[8:3]) begin
        own_byte[late_slot[2:0]] = 1'b1;
      end
    end

    for (int i = 0; i < 8; i++) begin
      own_above[i] = own_byte[i] && i > scan_position[2:0];
    end
    own     = lowest8(own_above);
    own_hit = own[3];
    own_bit = own[2:0];

    for (int g = 0; g < 64; g++) begin
      groups_after[g]  = search_groups[g] && g > scan_position[8:3];
      groups_before[g] = search_groups[g] && g <= scan_position[8:3];
    end
    after        = lowest64(groups_after);
    wrapped      = lowest64(groups_before);
    after_hit    = after[6];
    after_group  = after[5:0];
    before_hit   = wrapped[6];
    before_group = wrapped[5:0];
    found_group  = after_hit ? after_group : before_group;

    found_byte = occupancy[8*found_group +: 8];
    if (late_start && late_slot[8:3] == found_group) begin
      found_byte[late_slot[2:0]] = 1'b1;
    end
    in_group      = lowest8(found_byte);
    found_bit_hit = in_group[3];
    found_bit     = in_group[2:0];

    found_any  = own_hit | ((after_hit | before_hit) & found_bit_hit);
    found_slot = own_hit ? {scan_position[8:3], own_bit} : {found_group, found_bit};
  end

  // Search result, checked in the next cycle
  logic       check_valid;
  logic [8:0] check_slot;
  logic [8:0] check_from;
  logic [8:0] check_base;              // walk slot when the search ran
  logic       check_good;
  logic [8:0] check_slot_offset;
  logic [8:0] check_from_offset;

  // Offsets are taken from the walk slot of the search, because the slot
  // that the walk has just left may still be marked in that search.
  assign check_slot_offset = check_slot - check_base;
  assign check_from_offset = check_from - check_base;
  assign check_good        = check_slot_offset > check_from_offset;

  // Scan position as far as it is known to be good
  logic [8:0] cover_position;
  logic [8:0] cover_position_offset;

  assign cover_position        = (check_valid && !check_good) ? check_from : scan_position;
  assign cover_position_offset = cover_position - walk_slot;
  assign cover_offset          = cover_position_offset;

  // LOOK-AHEAD QUEUE

  logic [3:0] queue_valid;
  logic [3:0] queue_ready;
  logic [8:0] queue_slot [4];
  logic [9:0] queue_head [4];
  logic [2:0] queue_count;

  assign ahead_valid = queue_valid[0];
  assign ahead_ready = queue_ready[0];
  assign ahead_slot  = queue_slot[0];
  assign ahead_head  = queue_head[0];

  always_comb begin
    queue_count = '0;
    for (int k = 0; k < 4; k++) begin
      queue_count = queue_count + {2'b0, queue_valid[k]};
    end
  end

  // A list started behind the scan position is inserted in slot order.
  logic       insert;
  logic [8:0] insert_offset;

  assign insert_offset = late_slot - walk_slot;
  assign insert        = late_start && insert_offset != 9'd0 && insert_offset <= cover_position_offset;

  logic       search;
  logic       push;

  assign search = ({1'b0, queue_count} + {3'b0, check_valid}) <= 4'd2;
  assign push   = check_valid & check_good;

  // Head reads for queued slots
  logic       fill_valid;
  logic [8:0] fill_slot;
  logic [9:0] fill_head;

  assign head_read      = push;
  assign head_read_slot = check_slot;
  assign fill_head      = head_word[16*fill_slot[1:0] +: 10];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= head_read;
    end
  end

  always_ff @(posedge clk) begin
    fill_slot <= head_read_slot;
  end

  logic [3:0] queue_valid_next;
  logic [3:0] queue_ready_next;
  logic [8:0] queue_slot_next [4];
  logic [9:0] queue_head_next [4];
  logic       insert_truncated;
  logic [8:0] insert_last;

  always_comb begin
    logic [4:0] list_valid;
    logic [4:0] list_ready;
    logic [8:0] list_slot [5];
    logic [9:0] list_head [5];
    logic [2:0] list_count;
    logic [4:0] keep;
    logic [2:0] kept;
    logic [5:0] final_valid;
    logic [5:0] final_ready;
    logic [8:0] final_slot [6];
    logic [9:0] final_head [6];

    // Pop
    for (int k = 0; k < 5; k++) begin
      if (k < 3) begin
        list_valid[k] = walk_pop ? queue_valid[k + 1] : queue_valid[k];
        list_ready[k] = walk_pop ? queue_ready[k + 1] : queue_ready[k];
        list_slot[k]  = walk_pop ? queue_slot[k + 1] : queue_slot[k];
        list_head[k]  = walk_pop ? queue_head[k + 1] : queue_head[k];
      end else if (k == 3) begin
        list_valid[k] = walk_pop ? 1'b0 : queue_valid[k];
        list_ready[k] = queue_ready[k];
        list_slot[k]  = queue_slot[k];
        list_head[k]  = queue_head[k];
      end else begin
        list_valid[k] = 1'b0;
        list_ready[k] = 1'b0;
        list_slot[k]  = '0;
        list_head[k]  = '0;
      end
    end

    // Push the checked search result
    list_count = '0;
    for (int k = 0; k < 4; k++) begin
      list_count = list_count + {2'b0, list_valid[k]};
    end
    if (push) begin
      list_valid[list_count] = 1'b1;
      list_ready[list_count] = 1'b0;
      list_slot[list_count]  = check_slot;
      list_head[list_count]  = '0;
    end

    // Insert, dropping every entry after the new list
    for (int k = 0; k < 6; k++) begin
      final_valid[k] = (k < 5) ? list_valid[k] : 1'b0;
      final_ready[k] = (k < 5) ? list_ready[k] : 1'b0;
      final_slot[k]  = (k < 5) ? list_slot[k] : 9'd0;
      final_head[k]  = (k < 5) ? list_head[k] : 10'd0;
    end
    kept = '0;
    for (int k = 0; k < 5; k++) begin
      logic [8:0] offset;
      offset  = list_slot[k] - walk_slot;
      keep[k] = list_valid[k] && offset < insert_offset;
      kept    = kept + {2'b0, keep[k]};
    end
    if (insert) begin
      for (int k = 0; k < 6; k++) begin
        if (k < 5 && keep[k]) begin
          final_valid[k] = 1'b1;
        end else if (k[2:0] == kept) begin
          final_valid[k] = 1'b1;
          final_ready[k] = 1'b1;
          final_slot[k]  = late_slot;
          final_head[k]  = late_index;
        end else begin
          final_valid[k] = 1'b0;
        end
      end
    end
    insert_truncated = kept >= 3'd4;
    insert_last      = insert_truncated ? list_slot[3] : late_slot;

    // Head fill
    for (int k = 0; k < 4; k++) begin
      queue_valid_next[k] = final_valid[k];
      queue_ready_next[k] = final_ready[k];
      queue_slot_next[k]  = final_slot[k];
      queue_head_next[k]  = final_head[k];
      if (fill_valid && final_valid[k] && !final_ready[k] && final_slot[k] == fill_slot) begin
        queue_ready_next[k] = 1'b1;
        queue_head_next[k]  = fill_head;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_ready <= '0;
    end else begin
      queue_valid <= queue_valid_next;
      queue_ready <= queue_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      queue_slot[k] <= queue_slot_next[k];
      queue_head[k] <= queue_head_next[k];
    end
  end

  // SCAN POSITION

  logic [8:0] window_end;

  assign window_end = walk_slot + 9'd510;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_position <= '0;
      check_valid   <= 1'b0;
    end else begin
      check_valid <= 1'b0;
      if (insert) begin
        scan_position <= insert_last;
      end else if (check_valid && !check_good) begin
        // A list started now beyond the good position must still be found.
        scan_position <= (late_start && insert_offset != 9'd0) ? check_from : window_end;
      end else if (search) begin
        scan_position <= found_any ? found_slot : window_end;
        check_valid   <= found_any;
      end
    end
  end

  always_ff @(posedge clk) begin
    check_slot <= found_slot;
    check_from <= scan_position;
    check_base <= walk_slot;
  end

  assign calendar_empty = group_occupied == 64'd0 && queue_valid == 4'd0 && !check_valid
                          && !late_valid && !append_valid;

  // INVARIANTS

  assert property (@(posedge clk) disable iff (!rst_n) !(walk_end && late_start && late_slot == walk_slot));
  assert property (@(posedge clk) disable iff (!rst_n) !(push && queue_count == 3'd4 && !walk_pop));
  assert property (@(posedge clk) disable iff (!rst_n) !late_start || !occupancy[late_slot]);

endmodule
