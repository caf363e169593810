// Calendar walk: the served slot, its descriptor reads and the moves between slots.
module otm_walk (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [21:0] now_cycles,
  input  logic [2:0]  slot_shift,
  output logic [25:0] walk_start,
  output logic [8:0]  walk_slot,
  output logic [8:0]  origin_slot,     // slot served eleven cycles ago
  output logic [9:0]  origin_advance,  // slots walked since then, at most 512
  output logic        walk_end,
  output logic        walk_pop,
  input  logic        early_valid,
  input  logic [8:0]  early_offset,
  input  logic        late_valid,
  input  logic        late_new,
  input  logic [8:0]  late_offset,
  input  logic [9:0]  late_index,
  input  logic [9:0]  late_tail,
  input  logic        ahead_valid,
  input  logic        ahead_ready,
  input  logic [8:0]  ahead_slot,
  input  logic [9:0]  ahead_head,
  input  logic [8:0]  cover_offset,
  input  logic        calendar_empty,
  output logic        read_valid,
  output logic [9:0]  read_index,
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
  logic [9:0]  reading_index;
  logic [8:0]  reading_slot;
  logic        pending;                // next index known, no room downstream
  logic [9:0]  pending_index;
  logic        waiting;                // last sent index has no successor yet
  logic [9:0]  waiting_index;
  logic        ended;                  // served slot is empty and cleared

  assign walk_start = start;
  assign walk_slot  = slot;
  assign item_valid = reading;
  assign item_slot  = reading_slot;
  assign item_index = reading_index;

  // REAL TIME

  logic [21:0] lag_cycles;
  logic        ahead_of_now;
  logic [21:0] lag_slots;
  logic [8:0]  now_offset;             // started slots reach this far
  logic [21:0] now_slot_full;

  assign lag_cycles    = now_cycles - start[25:4];
  assign ahead_of_now  = lag_cycles[21];
  assign lag_slots     = lag_cycles >> slot_shift;
  assign now_offset    = ahead_of_now ? 9'd0 : (lag_slots >= 22'd510) ? 9'd510 : lag_slots[8:0];
  assign now_slot_full = now_cycles >> slot_shift;

  // APPENDS TO THE SERVED SLOT

  logic hold;
  logic new_here;
  logic link_here;

  assign hold      = (early_valid && early_offset == 9'd0) || (late_valid && late_offset == 9'd0);
  assign new_here  = late_valid && late_new && late_offset == 9'd0;
  assign link_here = late_valid && !late_new && late_offset == 9'd0;

  // NEXT DESCRIPTOR

  // A slot ends only when the last index sent has no successor in the
  // store, in the staged writes or in an append of cycle 11 or 12.
  logic       have_next;
  logic [9:0] next_index;
  logic       drained;
  logic [9:0] drained_index;

  always_comb begin
    have_next     = 1'b0;
    next_index    = read_next;
    drained       = 1'b0;
    drained_index = reading_index;
    if (reading) begin
      if (read_next_valid) begin
        have_next = 1'b1;
      end else if (link_here && late_tail == reading_index) begin
        have_next  = 1'b1;
        next_index = late_index;
      end else begin
        drained = 1'b1;
      end
    end else if (pending) begin
      have_next  = 1'b1;
      next_index = pending_index;
    end else if (waiting) begin
      drained_index = waiting_index;
      if (link_here && late_tail == waiting_index) begin
        have_next  = 1'b1;
        next_index = late_index;
      end else begin
        drained = 1'b1;
      end
    end else if (ended && new_here) begin
      have_next  = 1'b1;
      next_index = late_index;
    end
  end

  // SLOT CHANGES

  logic close;
  logic free;
  logic [8:0] ahead_offset;
  logic head_started;
  logic head_blocked;
  logic jump_open;
  logic jump_blocked;
  logic move_head;
  logic move_jump;
  logic snap;

  assign close        = drained & !hold;
  assign free         = close | (ended & !new_here);
  assign ahead_offset = ahead_slot - slot;
  assign head_started = ahead_valid && ahead_ready && ahead_offset <= now_offset;

  // Never step over a slot that an append in flight is about to fill.
  assign head_blocked = (early_valid && early_offset < ahead_offset)
                        || (late_valid && late_offset < ahead_offset);
  assign jump_open    = (!ahead_valid || ahead_offset > now_offset)
                        && now_offset != 9'd0 && now_offset <= cover_offset;
  assign jump_blocked = (early_valid && early_offset <= now_offset)
                        || (late_valid && late_offset <= now_offset);

  assign move_head = free & head_started & !head_blocked;
  assign move_jump = free & !move_head & jump_open & !jump_blocked;

  // After the time base is loaded backwards the walk is ahead of real
  // time, and it returns to the slot of now once the calendar is empty.
  assign snap = free & !move_head & ahead_of_now & calendar_empty;

  assign walk_end = close;
  assign walk_pop = move_head;

  // READ ISSUE

  logic       want;
  logic [9:0] issue_index;
  logic       issue;

  assign want        = have_next | move_head;
  assign issue_index = move_head ? ahead_head : next_index;
  assign issue       = want & item_credit;
  assign read_valid  = issue;
  assign read_index  = issue_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      pending <= 1'b0;
      waiting <= 1'b0;
      ended   <= 1'b1;
    end else begin
      reading <= issue;
      pending <= want & !item_credit;
      waiting <= drained & !close;
      ended   <= free & !move_head;
    end
  end

  always_ff @(posedge clk) begin
    reading_index <= issue_index;
    reading_slot  <= move_head ? ahead_slot : slot;
    pending_index <= issue_index;
    waiting_index <= drained_index;
  end

  // POSITION

  logic [25:0] head_start;
  logic [25:0] jump_start;
  logic [25:0] snap_start;

  assign head_start = start + ({17'b0, ahead_offset} << (5'd4 + {2'b0, slot_shift}));
  assign jump_start = start + ({17'b0, now_offset} << (5'd4 + {2'b0, slot_shift}));
  assign snap_start = {now_slot_full << slot_shift, 4'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot  <= '0;
      start <= '0;
    end else if (move_head) begin
      slot  <= ahead_slot;
      start <= head_start;
    end else if (move_jump) begin
      slot  <= slot + now_offset;
      start <= jump_start;
    end else if (snap) begin
      slot  <= now_slot_full[8:0];
      start <= snap_start;
    end else begin
      // Renumber after a change of slot width, a no-op otherwise.
      slot  <= 9'(start[25:4] >> slot_shift);
      start <= {(start[25:4] >> slot_shift) << slot_shift, 4'b0};
    end
  end

  // HISTORY FOR LATE APPENDS

  // The top samples walk_start in pipeline cycle 0 and its append reaches
  // the calendar in cycle 11, eleven cycles later.
  logic [21:0] start_history [11];
  logic [21:0] advance_cycles;
  logic [21:0] advance_slots;

  always_ff @(posedge clk) begin
    start_history[0] <= start[25:4];
    for (int k = 1; k < 11; k++) begin
      start_history[k] <= start_history[k - 1];
    end
  end

  assign origin_slot    = 9'(start_history[10] >> slot_shift);
  assign advance_cycles = start[25:4] - start_history[10];
  assign advance_slots  = advance_cycles >> slot_shift;
  assign origin_advance = (advance_slots >= 22'd512) ? 10'd512 : advance_slots[9:0];

  // INVARIANTS

  assert property (@(posedge clk) disable iff (!rst_n) ({1'b0, reading} + {1'b0, pending} + {1'b0, waiting} + {1'b0, ended}) <= 2'd1);
  assert property (@(posedge clk) disable iff (!rst_n) !new_here || ended);
  assert property (@(posedge clk) disable iff (!rst_n) !(move_head && have_next));

endmodule
