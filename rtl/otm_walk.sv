// Calendar walk: the served slot, its descriptor reads and the moves between slots.
module otm_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [21:0] now_cycles,
  input  logic [2:0]  slot_shift,
  output logic [25:0] walk_start,
  output logic [8:0]  walk_slot,
  output logic [8:0]  now_offset,      // started slots reach this far past the walk
  output logic        now_far,         // more than 510 slots have started past the walk
  output logic [8:0]  origin_slot,     // slot served eleven cycles ago
  output logic [9:0]  origin_advance,  // slots walked since then, bit 9 for 512 or more
  output logic        walk_end,        // the served slot is emptied
  output logic        walk_ended,      // the served slot is empty and cleared
  output logic        move_head,       // to the look-ahead head
  output logic        move_late,       // to the list started in pipeline cycle 12
  output logic        move_jump,       // to the slot of now
  input  logic        late_valid,
  input  logic        late_new,
  input  logic [8:0]  late_offset,
  input  logic [9:0]  late_index,
  output logic [9:0]  reading_index,   // descriptor read last cycle, 0 without a read
  input  logic        late_tail_reading, // late_tail equals reading_index
  input  logic        late_ahead,      // a list started past the walk, within cover
  input  logic        ahead_valid,
  input  logic [8:0]  ahead_offset,
  input  logic [9:0]  ahead_head,
  input  logic [8:0]  cover_offset,    // every occupied slot up to here is known
  input  logic        calendar_empty,
  output logic        read_valid,
  output logic        read_take_head,  // reads ahead_head
  output logic        read_take_late,  // reads late_index
  output logic [9:0]  read_next_index, // read otherwise
  output logic        read_next_late,  // read_next_index is late_index
  output logic        read_next_pending, // read_next_index is read_pending_index
  output logic [9:0]  read_pending_index,
  input  logic        read_next_valid,
  input  logic [9:0]  read_next,
  input  logic        item_credit,
  output logic        item_valid,
  output logic [8:0]  item_slot,
  output logic [9:0]  item_index
);

  // STATE

  logic [8:0]  slot;
  logic [25:0] start;                  // ticks, low 4 + slot_shift bits clear
  logic        reading;                // read issued last cycle
  logic [9:0]  issued_index;
  logic [8:0]  reading_slot;
  logic        pending;                // next index known, no room downstream
  logic [9:0]  pending_index;
  logic        ended;                  // served slot is empty and cleared

  assign walk_start = start;
  assign walk_slot  = slot;
  assign item_valid = reading;
  assign item_slot  = reading_slot;
  assign item_index = issued_index;

  // The index is forced to 0 while no read is in flight, because the idle
  // walk loads it from the store's stale read data, which can be unknown
  // after a read that met a write. The calendar's tail compare then never
  // sees an unknown.
  assign reading_index = reading ? issued_index : '0;

  // ADDERS

  import otm_adder_pkg::*;

  // REAL TIME

  logic        ahead_of_now;
  logic [32:0] ahead_sum;
  logic [21:0] now_slot_full;

  assign ahead_sum = sum32(32'(now_cycles), ~32'(start[25:4]), 1'b1);
  assign ahead_of_now   = ahead_sum[21];
  assign now_slot_full = now_cycles >> slot_shift;

  // The started range is kept in a flop for the next cycle, taken from the
  // time base plus one and the walk's step, to keep the subtraction off the
  // move decision. A load of the time base or a change of slot width makes
  // it wrong for one cycle. The calendar allows no move in the cycle of a
  // change or the one after it.
  // The range is formed for every step the walk can take and picked with
  // the move.
  logic [32:0] lag_next_sum;
  logic [21:0] lag_next_cycles;
  logic [21:0] lag_next_slots;
  logic        lag_next_high;          // 1024 slots or more, past any step
  logic        moving;
  logic        snap;
  logic [8:0]  step_choice [4];        // no move, head, late, jump
  logic [8:0]  offset_choice [4];
  logic [3:0]  far_choice;
  logic [1:0]  move_choice;

  assign lag_next_sum    = sum_of_three(32'(now_cycles), ~32'(start[25:4]), 32'd1, 1'b1);
  assign lag_next_cycles = lag_next_sum[21:0];
  assign lag_next_slots  = lag_next_cycles >> slot_shift;
  assign lag_next_high   = lag_next_slots[21:10] != '0;

  assign step_choice[0] = 9'd0;
  assign step_choice[1] = ahead_offset;
  assign step_choice[2] = late_offset;
  assign step_choice[3] = now_offset;

  // A lag of 1024 slots or more leaves over 510 after any step, so it is
  // tested beside the step's subtraction instead of capping its input. The
  // lag is compared with the step plus 510 beside the subtraction too,
  // instead of comparing its result.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [32:0] step_sum;
      logic [32:0] limit_sum;
      logic        short;
      logic        at_limit;
      logic        over_limit;
      step_sum   = sum32(32'(lag_next_slots[9:0]), ~32'(step_choice[c]), 1'b1);
      limit_sum  = sum32(32'(step_choice[c]), 32'd510, 1'b0);
      short      = below32(32'(lag_next_slots[9:0]), 32'(step_choice[c]));
      at_limit   = !below32(32'(lag_next_slots[9:0]), limit_sum[31:0]);
      over_limit = below32(limit_sum[31:0], 32'(lag_next_slots[9:0]));
      offset_choice[c] = step_sum[8:0];
      far_choice[c]    = !lag_next_cycles[21] && (lag_next_high || over_limit);
      if (lag_next_cycles[21]) begin
        offset_choice[c] = 9'd0;
      end else if (lag_next_high) begin
        offset_choice[c] = 9'd510;
      end else if (short) begin
        offset_choice[c] = 9'd0;
      end else if (at_limit) begin
        offset_choice[c] = 9'd510;
      end
    end
  end

  assign move_choice = move_head ? 2'd1 : move_late ? 2'd2 : move_jump ? 2'd3 : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_offset <= '0;
      now_far    <= 1'b0;
    end else begin
      now_offset <= snap ? 9'd0 : offset_choice[move_choice];
      now_far    <= !snap && far_choice[move_choice];
    end
  end

  // APPENDS TO THE SERVED SLOT

  logic new_here;
  logic link_here;

  assign new_here  = late_valid && late_new && late_offset == 9'd0;
  assign link_here = late_valid && !late_new && late_offset == 9'd0;

  // NEXT DESCRIPTOR

  // The calendar judges an append of pipeline cycle 11 against the walk's
  // position after this cycle's move and takes a slot closed in this cycle
  // as empty. Only the store, its staged links and the link of cycle 12 can
  // therefore extend the served slot, and it closes without waiting.
  logic       have_next;
  logic [9:0] next_index;
  logic       next_late;
  logic       next_pending;
  logic       drained;

  always_comb begin
    have_next    = 1'b0;
    next_late    = 1'b0;
    next_pending = 1'b0;
    drained      = 1'b0;
    if (reading) begin
      if (read_next_valid) begin
        have_next = 1'b1;
      end else if (link_here && late_tail_reading) begin
        have_next = 1'b1;
        next_late = 1'b1;
      end else begin
        drained = 1'b1;
      end
    end else if (pending) begin
      have_next    = 1'b1;
      next_pending = 1'b1;
    end else if (ended && new_here) begin
      have_next = 1'b1;
      next_late = 1'b1;
    end
  end

  assign next_index = next_late ? late_index : next_pending ? pending_index : read_next;

  // SLOT CHANGES

  logic free;
  logic head_started;
  logic late_started;
  logic take_late;
  logic jump_open;

  assign free         = drained | (ended & !new_here);
  assign head_started = ahead_valid && ahead_offset <= now_offset;
  assign late_started = late_ahead && late_offset <= now_offset;
  assign take_late    = late_started && (!head_started || late_offset < ahead_offset);
  assign jump_open    = !head_started && !late_started && now_offset != 9'd0 && now_offset <= cover_offset;

  assign move_late = free & take_late;
  assign move_head = free & head_started & !take_late;
  assign move_jump = free & jump_open;
  assign moving    = move_head | move_late | move_jump;

  // After a load of the time base the walk can be ahead of real time, or
  // more slots behind it than a jump covers. It goes to the slot of now
  // once the calendar is empty, ahead of any jump in the same cycle.
  assign snap = free & (ahead_of_now | now_far) & calendar_empty;

  assign walk_end   = drained;
  assign walk_ended = ended;

  // READ ISSUE

  logic       want;
  logic [9:0] issue_index;
  logic       issue;

  assign want        = have_next | move_head | move_late;
  assign issue_index = move_head ? ahead_head : move_late ? late_index : next_index;
  assign issue       = want & item_credit;
  assign read_valid  = issue;
  assign read_take_head  = move_head;
  assign read_take_late  = move_late;
  assign read_next_index = next_index;
  assign read_next_late  = next_late;
  assign read_next_pending  = next_pending;
  assign read_pending_index = pending_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      pending <= 1'b0;
      ended   <= 1'b1;
    end else begin
      reading <= issue;
      pending <= want & !item_credit;
      ended   <= free & !move_head & !move_late;
    end
  end

  // POSITION

  // The position after each possible step is summed beside the move
  // decision, and the move picks one.
  logic [8:0]  slot_choice [4];
  logic [21:0] start_choice [4];       // start[25:4] after the step
  logic [32:0] start_sum [4];
  logic [25:0] snap_start;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      slot_choice[c]  = slot + step_choice[c];
      start_sum[c]    = sum32(32'(start[25:4]), 32'({13'b0, step_choice[c]} << slot_shift), 1'b0);
      start_choice[c] = start_sum[c][21:0];
    end
  end

  assign snap_start = {now_slot_full << slot_shift, 4'b0};

  // SLOT WIDTH CHANGES

  // The calendar keeps every list, the served one included, under its slot
  // number, so a change of slot width keeps the walk's slot number and moves
  // its start instead. The start becomes the latest one at or before now
  // whose slot number under the new width is the served slot, which leaves
  // the walk up to 511 slots behind real time.
  logic [2:0]  last_shift;             // width that slot and start were last set with
  logic        resized;
  logic [21:0] lap_mask;               // bits of now above the slot number
  logic [21:0] slot_bits;              // the served slot number in place
  logic [21:0] now_bits;               // now below lap_mask
  logic        lap_back;               // the served slot lies past the slot of now
  logic [32:0] back_sum;               // now, one lap of 512 slots back
  logic [21:0] resize_start;           // start[25:4] after a change

  // Both laps are formed beside the compare that picks one, from now with
  // its slot bits replaced, to keep shifts and the compare out of series.
  assign resized      = slot_shift != last_shift;
  assign lap_mask     = 22'h3F_FFFF << (5'd9 + 5'(slot_shift));
  assign slot_bits    = 22'(slot) << slot_shift;
  assign now_bits     = now_cycles & ~lap_mask;
  assign lap_back     = below32(32'(now_bits), 32'(slot_bits));
  assign back_sum     = sum32(32'(now_cycles), ~32'(22'd512 << slot_shift), 1'b1);
  assign resize_start = ((lap_back ? back_sum[21:0] : now_cycles) & lap_mask) | slot_bits;

  always_ff @(posedge clk) begin
    issued_index  <= issue_index;
    reading_slot  <= (move_head | move_late) ? slot_choice[move_choice] : slot;
    pending_index <= issue_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot       <= '0;
      start      <= '0;
      last_shift <= '0;
    end else begin
      last_shift <= slot_shift;
      if (snap) begin
        slot  <= now_slot_full[8:0];
        start <= snap_start;
      end else if (moving) begin
        slot  <= slot_choice[move_choice];
        start <= {start_choice[move_choice], 4'b0};
      end else if (resized) begin
        start <= {resize_start, 4'b0};
      end
    end
  end

  // HISTORY FOR LATE APPENDS

  // The top samples walk_start in pipeline cycle 0 and its append reaches
  // the calendar in cycle 11, eleven cycles later.
  logic [21:0] start_history [11];
  logic [32:0] advance_sum;
  logic [21:0] advance_cycles;
  logic [21:0] advance_slots;
  logic [3:0]  settle;                 // cycles until the history is all under one width

  always_ff @(posedge clk) begin
    start_history[0] <= start[25:4];
    for (int k = 1; k < 11; k++) begin
      start_history[k] <= start_history[k - 1];
    end
  end

  // An append that reaches the calendar within eleven cycles after a change
  // of slot width was given its slot, horizon and origin under mixed widths.
  // Bit 9 of the advance is set for it, so that the calendar appends it to
  // the served slot or the one after it, as for any append behind the walk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (resized) begin
      settle <= 4'd11;
    end else if (settle != '0) begin
      settle <= settle - 4'd1;
    end
  end

  assign origin_slot    = 9'(start_history[10] >> slot_shift);
  assign advance_sum    = sum32(32'(start[25:4]), ~32'(start_history[10]), 1'b1);
  assign advance_cycles = advance_sum[21:0];
  assign advance_slots  = advance_cycles >> slot_shift;
  assign origin_advance = {advance_slots[21:9] != '0 || resized || settle != '0, advance_slots[8:0]};

  // INVARIANTS

  assert property (@(posedge clk) disable iff (!rst_n) ({1'b0, reading} + {1'b0, pending} + {1'b0, ended}) <= 2'd1);
  assert property (@(posedge clk) disable iff (!rst_n) !new_here || ended);
  assert property (@(posedge clk) disable iff (!rst_n) !(link_here && (ended || drained)));
  assert property (@(posedge clk) disable iff (!rst_n) !((move_head || move_late) && have_next));

  // The slot is set by a move or a snap only, and is the slot of the start
  // under the width that both were last set with.
  assert property (@(posedge clk) disable iff (!rst_n) $past(rst_n) && !$past(moving) && !$past(snap) |-> slot == $past(slot));
  assert property (@(posedge clk) disable iff (!rst_n)
                   slot == 9'(start[25:4] >> last_shift) && start == {(start[25:4] >> last_shift) << last_shift, 4'b0});

endmodule
