// Calendar of 512 slots with its append path and the walk's look-ahead queue.
module otm_calendar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_shift,
  input  logic        append_valid,    // pipeline cycle 11
  input  logic [9:0]  append_index,
  input  logic [8:0]  append_slot,
  input  logic [8:0]  walk_slot,       // slot being served
  input  logic [8:0]  now_offset,      // started slots past the walk
  input  logic        now_far,         // the walk lags by more than 510 slots
  input  logic [8:0]  origin_slot,     // slot served in the append's pipeline cycle 0
  input  logic [9:0]  origin_advance,  // slots walked since then, bit 9 for 512 or more
  input  logic        walk_end,        // the served slot is emptied
  input  logic        walk_ended,      // the served slot is empty and cleared
  input  logic        move_head,       // the walk moves to the queue head
  input  logic        move_late,       // the walk moves to the list started now
  input  logic        move_jump,       // the walk moves to the slot of now
  output logic        late_valid,      // append in pipeline cycle 12
  output logic        late_new,        // it starts a list
  output logic [8:0]  late_offset,
  output logic [9:0]  late_index,
  output logic [9:0]  late_tail,       // old tail that it is linked behind
  input  logic [9:0]  reading_index,   // descriptor the walk read last cycle
  output logic        late_tail_reading, // late_tail equals reading_index
  output logic        late_ahead,      // it starts a list past the walk, within cover
  output logic        ahead_valid,     // next occupied slot past the walk
  output logic [8:0]  ahead_offset,
  output logic [9:0]  ahead_head,
  output logic [8:0]  cover_offset,    // every occupied slot up to here is known
  output logic        calendar_empty
);

  localparam int Depth = 4;            // look-ahead entries

  // ADDERS

  import otm_adder_pkg::*;

  // OCCUPANCY

  logic [511:0] occupancy;
  logic [511:0] occupancy_after;       // bit s holds the occupancy of slot s + 1
  logic [63:0]  group_occupied;        // a slot of the group of eight is occupied
  logic [8:0]   late_slot;

  assign occupancy_after = {occupancy[0], occupancy[511:1]};

  // LOOK-AHEAD QUEUE STATE

  logic [Depth-1:0] queue_valid;
  logic [Depth-1:0] queue_ready;
  logic [8:0]       queue_slot [Depth];
  logic [9:0]       queue_head [Depth];

  // PIPELINE CYCLE 11

  // The append is judged against the walk's slot after its move in this
  // cycle, for every possible move, and the walk's decision picks one. A
  // slot at or behind the walk is replaced by the served slot while the walk
  // is at the slot of now, and by the slot after it while the walk lags, so
  // that a flow's later descriptor never lands in an earlier slot.
  logic [32:0] origin_sum;
  logic [8:0]  origin_offset;
  logic [8:0]  head_slot;
  logic [8:0]  jump_slot;
  logic [8:0]  walk_after;
  logic [8:0]  head_after;
  logic [8:0]  late_after;
  logic [8:0]  jump_after;

  assign origin_sum    = sum32(32'(append_slot), ~32'(origin_slot), 1'b1);
  assign origin_offset = origin_sum[8:0];
  assign head_slot     = queue_slot[0];
  assign jump_slot     = walk_slot + now_offset;
  assign walk_after    = walk_slot + 9'd1;
  assign head_after    = head_slot + 9'd1;
  assign late_after    = late_slot + 9'd1;
  assign jump_after    = jump_slot + 9'd1;

  // per move: stay, head, late, jump
  // The append lies at or behind the walk's new slot when its offset from
  // the origin is at most the walk's advance plus the step, so the advance
  // is added to each step instead of taken off the offset.
  logic [8:0]  step     [4];
  logic [32:0] step_sum [4];
  logic [3:0] behind;
  logic [3:0] at_now;

  assign step[0] = 9'd0;
  assign step[1] = ahead_offset;
  assign step[2] = late_offset;
  assign step[3] = now_offset;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      step_sum[m] = sum32(32'(origin_advance[8:0]), 32'(step[m]), 1'b0);
      behind[m]   = origin_advance[9] || !below32(32'(step_sum[m][9:0]), 32'(origin_offset));
    end
  end

  assign at_now[0] = now_offset == 9'd0;
  assign at_now[1] = !now_far && ahead_offset == now_offset;
  assign at_now[2] = !now_far && late_offset == now_offset;
  assign at_now[3] = !now_far;

  // The slot that the walk closes in this cycle is still marked.
  logic append_here;
  logic append_occupied;

  logic append_late;

  assign append_here     = append_slot == walk_slot;
  assign append_late     = append_slot == late_slot;
  assign append_occupied = occupancy[append_slot] & !(walk_end & append_here);

  // Occupancy of the replacement slots without a lookup where it is known.
  // The served slot is occupied exactly while the walk has not ended it, a
  // queued head always is, and the slot that the walk jumps to never is.
  logic [8:0] move_target   [4];
  logic [3:0] move_occupied;
  logic [3:0] move_bypass;

  always_comb begin
    move_target[0] = at_now[0] ? walk_slot : walk_after;
    move_target[1] = at_now[1] ? head_slot : head_after;
    move_target[2] = at_now[2] ? late_slot : late_after;
    move_target[3] = at_now[3] ? jump_slot : jump_after;

    move_occupied[0] = at_now[0] ? !walk_ended & !walk_end : occupancy_after[walk_slot];
    move_occupied[1] = at_now[1] | occupancy_after[head_slot];
    move_occupied[2] = !at_now[2] & occupancy_after[late_slot];
    move_occupied[3] = 1'b0;

    // The append of cycle 12 is not yet in the tails bank or the occupancy.
    // Both compares are made before behind picks the slot.
    for (int m = 0; m < 4; m++) begin
      move_bypass[m] = late_valid && (behind[m] ? late_slot == move_target[m] : append_late);
      if (!behind[m]) begin
        move_target[m]   = append_slot;
        move_occupied[m] = append_occupied;
      end
    end
  end

  logic [1:0] move;
  logic [8:0] target;
  logic       target_bypass;
  logic       target_occupied;

  always_comb begin
    move = 2'd0;
    if (move_head) begin
      move = 2'd1;
    end else if (move_late) begin
      move = 2'd2;
    end else if (move_jump) begin
      move = 2'd3;
    end
  end

  assign target          = move_target[move];
  assign target_bypass   = move_bypass[move];
  assign target_occupied = move_occupied[move] | target_bypass;

  // The offset of the append from the walk's next slot is formed for every
  // move and picked with the move, so that no subtraction follows the
  // walk's decision. A snap of the walk is left out, because it only
  // happens in a cycle without an append and the offset is then unused.
  // The served slot or the one after it lies 0 or 1 past the walk's new
  // slot for every move, since the walk keeps its slot number across a
  // change of slot width.
  logic [8:0]  new_slot    [4];
  logic [8:0]  move_offset [4];
  logic [32:0] append_sum [4];

  assign new_slot[0] = walk_slot;
  assign new_slot[1] = head_slot;
  assign new_slot[2] = late_slot;
  assign new_slot[3] = jump_slot;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      move_offset[m] = {8'b0, !at_now[m]};
    end
    for (int m = 0; m < 4; m++) begin
      append_sum[m] = sum32(32'(append_slot), ~32'(new_slot[m]), 1'b1);
      if (!behind[m]) begin
        move_offset[m] = append_sum[m][8:0];
      end
    end
  end

  logic       late_bypass;
  logic [9:0] late_bypass_tail;
  logic [3:0] late_field;              // one-hot late_slot[1:0], for the tail field
  logic [3:0] mask_field;              // the same, for the bank write masks
  logic [8:0] mark_slot;               // copy of late_slot for the occupancy and search

  // late_slot fans out to the occupancy, the search, both banks and the
  // walk's decision, so the field decode and the occupancy side get copies.
  // All are reset, so that no unknown from power-up reaches the walk's
  // decisions.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid       <= 1'b0;
      late_slot        <= '0;
      late_offset      <= '0;
      late_index       <= '0;
      late_new         <= 1'b0;
      late_bypass      <= 1'b0;
      late_bypass_tail <= '0;
      late_field       <= 4'b0001;
      mask_field       <= 4'b0001;
      mark_slot        <= '0;
    end else begin
      late_valid       <= append_valid;
      late_slot        <= target;
      late_offset      <= move_offset[move];
      late_index       <= append_index;
      late_new         <= !target_occupied;
      late_bypass      <= target_bypass;
      late_bypass_tail <= late_index;
      late_field       <= 4'b0001 << target[1:0];
      mask_field       <= 4'b0001 << target[1:0];
      mark_slot        <= target;
    end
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
      slot_mask[16*f +: 10] = {10{mask_field[f]}};
    end
  end

  otm_regfile_128x64 u_tails (
    .clk           (clk),
    .read_enable   (append_valid),
    .read_address  (target[8:2]),
    .read_data     (tail_word),
    .write_enable  (late_valid),
    .write_address (mark_slot[8:2]),
    .write_data    (slot_data),
    .write_mask    (slot_mask)
  );

  otm_regfile_128x64 u_heads (
    .clk           (clk),
    .read_enable   (head_read),
    .read_address  (head_read_slot[8:2]),
    .read_data     (head_word),
    .write_enable  (late_valid & late_new),
    .write_address (mark_slot[8:2]),
    .write_data    (slot_data),
    .write_mask    (slot_mask)
  );

  // PIPELINE CYCLE 12

  logic late_start;

  // A new list masks the tail so that a word never written since power-up
  // cannot carry unknowns into the walk's link compare.
  logic [9:0] tail_field;
  logic [3:0] field_reading;           // a tail field holds reading_index

  always_comb begin
    tail_field = '0;
    for (int f = 0; f < 4; f++) begin
      tail_field       = tail_field | (tail_word[16*f +: 10] & {10{late_field[f]}});
      field_reading[f] = tail_word[16*f +: 10] == reading_index;
    end
  end

  assign late_tail   = late_bypass ? late_bypass_tail : tail_field & {10{!late_new}};

  // The walk's link compare is made on each field from the bank and the
  // field is picked after, since the read data arrives late. It holds only
  // for a link, when late_new is clear.
  assign late_tail_reading = late_bypass ? late_bypass_tail == reading_index : (field_reading & late_field) != '0;
  assign late_start  = late_valid & late_new;

  logic [511:0] occupancy_next;

  always_comb begin
    occupancy_next = occupancy;
    if (walk_end) begin
      occupancy_next[walk_slot] = 1'b0;
    end
    if (late_start) begin
      occupancy_next[mark_slot] = 1'b1;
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

  // SEARCH

  // The search finds the next occupied slot after scan_position in circular
  // order, including a list started in this cycle. A result that wrapped
  // past the walk is new only if it lies between scan_position and the walk.
  logic [8:0]  scan_position;
  logic        found_any;
  logic [8:0]  found_slot;
  logic        found_above;            // found_slot is above scan_position
  logic        found_good;

  function automatic logic [3:0] lowest8(input logic [7:0] bits);
    lowest8 = 4'b0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        lowest8 = {1'b1, 3'(i)};
      end
    end
  endfunction

  // One-hot lowest set bit, with a prefix OR of log depth.
  function automatic logic [63:0] first64(input logic [63:0] bits);
    logic [63:0] seen;
    seen = bits;
    for (int d = 1; d < 64; d = 2 * d) begin
      seen = seen | (seen << d);
    end
    first64 = bits & ~(seen << 1);
  endfunction

  function automatic logic [5:0] encode64(input logic [63:0] one_hot);
    encode64 = '0;
    for (int g = 0; g < 64; g++) begin
      if (one_hot[g]) begin
        encode64 = encode64 | 6'(g);
      end
    end
  endfunction

  // The byte of the found group is picked by its one-hot flag, so that no
  // binary group number lies between the group search and the byte search.
  // Its place against the walk is taken from the same flags.
  always_comb begin
    logic [63:0] search_groups;
    logic [7:0]  own_byte;
    logic [7:0]  own_above;
    logic [3:0]  own;
    logic [63:0] groups_after;
    logic [63:0] groups_before;
    logic        any_after;
    logic        any_before;
    logic [63:0] first_group;
    logic [5:0]  found_group;
    logic [7:0]  found_byte;
    logic [3:0]  in_group;
    logic        group_below_walk;
    logic        group_at_walk;
    logic        below_walk;
    logic        from_below_walk;

    search_groups = group_occupied;
    own_byte      = occupancy[8*scan_position[8:3] +: 8];
    if (late_start) begin
      search_groups[mark_slot[8:3]] = 1'b1;
      if (mark_slot[8:3] == scan_position[8:3]) begin
        own_byte[mark_slot[2:0]] = 1'b1;
      end
    end

    for (int i = 0; i < 8; i++) begin
      own_above[i] = own_byte[i] && i > scan_position[2:0];
    end
    own = lowest8(own_above);

    for (int g = 0; g < 64; g++) begin
      groups_after[g]  = search_groups[g] && g > scan_position[8:3];
      groups_before[g] = search_groups[g] && g <= scan_position[8:3];
    end
    any_after   = groups_after != '0;
    any_before  = groups_before != '0;
    first_group = any_after ? first64(groups_after) : first64(groups_before);
    found_group = encode64(first_group);

    found_byte       = '0;
    group_below_walk = 1'b0;
    group_at_walk    = 1'b0;
    for (int g = 0; g < 64; g++) begin
      if (first_group[g]) begin
        found_byte = found_byte | occupancy[8*g +: 8];
      end
      group_below_walk = group_below_walk | (first_group[g] && 6'(g) < walk_slot[8:3]);
      group_at_walk    = group_at_walk | (first_group[g] && 6'(g) == walk_slot[8:3]);
    end
    if (late_start && first_group[mark_slot[8:3]]) begin
      found_byte[mark_slot[2:0]] = 1'b1;
    end
    in_group = lowest8(found_byte);

    found_any   = own[3] | ((any_after | any_before) & in_group[3]);
    found_slot  = own[3] ? {scan_position[8:3], own[2:0]} : {found_group, in_group[2:0]};
    found_above = own[3] | any_after;

    if (own[3]) begin
      below_walk = {scan_position[8:3], own[2:0]} < walk_slot;
    end else begin
      below_walk = group_below_walk || (group_at_walk && in_group[2:0] < walk_slot[2:0]);
    end
    from_below_walk = scan_position < walk_slot;
    found_good      = from_below_walk ? (found_above & below_walk) : (found_above | below_walk);
  end

  // CHECK

  logic       check_valid;
  logic       check_good;
  logic [8:0] check_slot;
  logic [8:0] check_end;               // window end when the search ran
  logic       check_bad;
  logic       push;

  assign check_bad = check_valid & !check_good;
  assign push      = check_valid & check_good;

  // COVER

  // Every occupied slot between the walk and the cover is in the queue. A
  // pending search result covers the slots before it, and a search that
  // wrapped covers the whole window of its own cycle.
  logic       restart;
  logic [8:0] cover_slot;
  logic [8:0] cover_exact;

  always_comb begin
    cover_slot = scan_position;
    if (check_valid) begin
      cover_slot = check_good ? check_slot - 9'd1 : check_end;
    end
    if (restart) begin
      cover_slot = walk_slot;
    end
  end

  assign cover_exact = cover_slot - walk_slot;

  // The walk sees the cover of the previous cycle to keep the subtraction
  // off its move decision. The cover only shrinks on a truncation or a
  // restart, and then the register takes the new value at once. A list
  // started within the exact cover but past this one is queued instead of
  // taken in the same cycle.
  logic [8:0] cover_walk;
  logic       late_within;

  assign cover_offset = restart ? 9'd0 : cover_walk - walk_slot;
  assign late_within  = late_start && late_offset != 9'd0 && late_offset <= cover_exact;
  assign late_ahead   = late_start && late_offset != 9'd0 && late_offset <= cover_offset;

  // LOOK-AHEAD QUEUE

  // Entries are ordered by distance from the walk. An entry pushed by the
  // search gets its head from the heads bank in the next cycle, and that
  // read data is used at once.
  logic [9:0]       queue_live [Depth];  // head, with this cycle's fill
  logic [8:0]       queue_offset [Depth];

  always_comb begin
    for (int k = 0; k < Depth; k++) begin
      queue_live[k]   = queue_ready[k] ? queue_head[k] : head_word[16*queue_slot[k][1:0] +: 10];
      queue_offset[k] = queue_slot[k] - walk_slot;
    end
  end

  assign ahead_valid  = queue_valid[0] & !restart;
  assign ahead_offset = queue_offset[0];
  assign ahead_head   = queue_live[0];

  // New order before the walk's pop: kept entries, the list started in
  // cycle 12 in its place, then the search result. Whatever falls off the
  // end is found again by the search.
  logic             insert;
  logic [Depth:0]   list_valid;
  logic [8:0]       list_slot [Depth+2];
  logic [9:0]       list_head [Depth+2];
  logic             list_ready [Depth+2];
  logic [Depth+1:0] order_valid;
  logic             truncate;
  logic [2:0]       order_count;

  assign insert = late_within;

  always_comb begin
    logic [Depth-1:0] nearer;
    logic [2:0]       place;

    for (int k = 0; k < Depth; k++) begin
      nearer[k] = queue_valid[k] && queue_offset[k] < late_offset;
    end
    place = '0;
    for (int k = 0; k < Depth; k++) begin
      place = place + {2'b0, nearer[k]};
    end

    for (int k = 0; k < Depth + 2; k++) begin
      order_valid[k] = 1'b0;
      list_slot[k]   = '0;
      list_head[k]   = '0;
      list_ready[k]  = 1'b1;
    end

    for (int k = 0; k < Depth; k++) begin
      logic [2:0] position;
      position = (insert && !nearer[k]) ? 3'(k + 1) : 3'(k);
      if (queue_valid[k]) begin
        order_valid[position] = 1'b1;
        list_slot[position]   = queue_slot[k];
        list_head[position]   = queue_live[k];
      end
    end
    if (insert) begin
      order_valid[place] = 1'b1;
      list_slot[place]   = late_slot;
      list_head[place]   = late_index;
    end

    order_count = '0;
    for (int k = 0; k < Depth; k++) begin
      order_count = order_count + {2'b0, queue_valid[k]};
    end
    order_count = order_count + {2'b0, insert};
    if (push) begin
      order_valid[order_count] = 1'b1;
      list_slot[order_count]   = check_slot;
      list_ready[order_count]  = 1'b0;
    end

    list_valid = order_valid[Depth:0];
    truncate   = list_valid[Depth] | order_valid[Depth+1];
  end

  // Pop after the new order, since the walk decides last.
  logic             pop;
  logic [Depth-1:0] queue_valid_next;
  logic [Depth-1:0] queue_ready_next;
  logic [8:0]       queue_slot_next [Depth];
  logic [9:0]       queue_head_next [Depth];

  assign pop = move_head | move_late;

  always_comb begin
    for (int k = 0; k < Depth; k++) begin
      logic [2:0] source;
      source = pop ? 3'(k + 1) : 3'(k);
      queue_valid_next[k] = list_valid[source] & !restart;
      queue_ready_next[k] = list_ready[source];
      queue_slot_next[k]  = list_slot[source];
      queue_head_next[k]  = list_head[source];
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
    for (int k = 0; k < Depth; k++) begin
      queue_slot[k] <= queue_slot_next[k];
      queue_head[k] <= queue_head_next[k];
    end
  end

  assign head_read      = push;
  assign head_read_slot = check_slot;

  // SCAN POSITION

  // The search runs only while its result will find room in the queue.
  logic [2:0] slot_shift_q [2];
  logic       search;

  assign restart = slot_shift != slot_shift_q[0] || slot_shift_q[0] != slot_shift_q[1];
  assign search  = !restart && !truncate && !check_bad && (order_count + {2'b0, push}) < 3'(Depth);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_shift_q[0] <= '0;
      slot_shift_q[1] <= '0;
    end else begin
      slot_shift_q[0] <= slot_shift;
      slot_shift_q[1] <= slot_shift_q[0];
    end
  end

  logic [8:0] truncate_slot;

  assign truncate_slot = pop ? list_slot[Depth] : list_slot[Depth-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_position <= '0;
      check_valid   <= 1'b0;
      check_good    <= 1'b0;
      check_slot    <= '0;
      check_end     <= '0;
      cover_walk    <= '0;
    end else begin
      check_valid <= 1'b0;
      check_good  <= found_good;
      check_slot  <= found_slot;
      check_end   <= walk_slot + 9'd510;
      cover_walk  <= cover_slot;
      if (restart) begin
        scan_position <= walk_slot;
      end else if (truncate) begin
        scan_position <= truncate_slot;
        cover_walk    <= truncate_slot;
      end else if (check_bad) begin
        scan_position <= check_end;
      end else if (search) begin
        scan_position <= found_any ? found_slot : walk_slot + 9'd510;
        check_valid   <= found_any;
      end
    end
  end

  assign calendar_empty = group_occupied == 64'd0 && queue_valid == '0 && !check_valid
                          && !late_valid && !append_valid;

  // INVARIANTS

  logic       fill_valid;
  logic [8:0] entered_slot;            // slot of the list that the walk entered last

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid   <= 1'b0;
      entered_slot <= '0;
    end else begin
      fill_valid   <= head_read;
      if (move_head) begin
        entered_slot <= head_slot;
      end else if (move_late) begin
        entered_slot <= late_slot;
      end else if (walk_ended && late_start && late_offset == 9'd0) begin
        entered_slot <= walk_slot;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(walk_end && late_start && late_slot == walk_slot));
  assert property (@(posedge clk) disable iff (!rst_n) !late_start || !occupancy[late_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) (queue_valid & ~queue_ready) == '0 || fill_valid);
  assert property (@(posedge clk) disable iff (!rst_n) !(head_read && late_start && late_slot == head_read_slot));
  assert property (@(posedge clk) disable iff (!rst_n) !(move_late && !(insert && list_slot[0] == late_slot)));
  assert property (@(posedge clk) disable iff (!rst_n) walk_ended == !occupancy[walk_slot]);
  assert property (@(posedge clk) disable iff (!rst_n) !late_valid || late_offset == late_slot - walk_slot);
  assert property (@(posedge clk) disable iff (!rst_n) mark_slot == late_slot && late_field == 4'b0001 << late_slot[1:0]);
  assert property (@(posedge clk) disable iff (!rst_n) !late_valid || late_new || late_tail_reading == (late_tail == reading_index));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !append_valid || target_occupied == ((occupancy[target] && !(walk_end && target == walk_slot)) || target_bypass));

  // The walk holds still for the search restart after a change of slot
  // width, and it ends the list that it entered.
  assert property (@(posedge clk) disable iff (!rst_n) !(restart && (move_head || move_late || move_jump)));
  assert property (@(posedge clk) disable iff (!rst_n) !walk_end || walk_slot == entered_slot);

endmodule
