// Descriptor queue: free list, descriptor store, calendar, walk and dequeue link.
module otm_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [21:0] now_cycles,
  input  logic [2:0]  slot_shift,
  output logic [25:0] walk_start,
  output logic        free_available,
  output logic [9:0]  free_index,
  input  logic        alloc_take,
  output logic [10:0] free_count,
  output logic        store_room,
  input  logic        store_write,
  input  logic [9:0]  store_index,
  input  logic [23:0] store_handle,
  input  logic [13:0] store_length,
  input  logic [3:0]  store_class,
  input  logic        store_guaranteed,
  input  logic        append_valid,
  input  logic [9:0]  append_index,
  input  logic [8:0]  append_slot,
  input  logic        drop_free_valid,
  input  logic [9:0]  drop_free_index,
  output logic        deq_valid,
  input  logic        deq_ready,
  output logic [63:0] deq_data,
  output logic        sent_valid,
  output logic [3:0]  sent_class,
  output logic [13:0] sent_length
);

  // FREE LIST

  logic       release_valid;
  logic [9:0] release_index;
  logic [7:0] stage_busy;

  otm_free_list u_free_list (
    .clk            (clk),
    .rst_n          (rst_n),
    .free_available (free_available),
    .free_index     (free_index),
    .alloc_take     (alloc_take),
    .free_count     (free_count),
    .bank_busy      (stage_busy),
    .release_valid  (release_valid),
    .release_index  (release_index),
    .drop_valid     (drop_free_valid),
    .drop_index     (drop_free_index)
  );

  // CALENDAR

  logic [8:0] walk_slot;
  logic [8:0] now_offset;
  logic       now_far;
  logic [8:0] origin_slot;
  logic [9:0] origin_advance;
  logic       walk_end;
  logic       walk_ended;
  logic       move_head;
  logic       move_late;
  logic       move_jump;
  logic       late_valid;
  logic       late_new;
  logic [8:0] late_offset;
  logic [9:0] late_index;
  logic [9:0] late_tail;
  logic [9:0] reading_index;
  logic       late_tail_reading;
  logic       late_ahead;
  logic       ahead_valid;
  logic [8:0] ahead_offset;
  logic [9:0] ahead_head;
  logic [8:0] cover_offset;
  logic       calendar_empty;

  otm_calendar u_calendar (
    .clk            (clk),
    .rst_n          (rst_n),
    .slot_shift     (slot_shift),
    .append_valid   (append_valid),
    .append_index   (append_index),
    .append_slot    (append_slot),
    .walk_slot      (walk_slot),
    .now_offset     (now_offset),
    .now_far        (now_far),
    .origin_slot    (origin_slot),
    .origin_advance (origin_advance),
    .walk_end       (walk_end),
    .walk_ended     (walk_ended),
    .move_head      (move_head),
    .move_late      (move_late),
    .move_jump      (move_jump),
    .late_valid     (late_valid),
    .late_new       (late_new),
    .late_offset    (late_offset),
    .late_index     (late_index),
    .late_tail      (late_tail),
    .reading_index  (reading_index),
    .late_tail_reading (late_tail_reading),
    .late_ahead     (late_ahead),
    .ahead_valid    (ahead_valid),
    .ahead_offset   (ahead_offset),
    .ahead_head     (ahead_head),
    .cover_offset   (cover_offset),
    .calendar_empty (calendar_empty)
  );

  // WALK

  logic        read_valid;
  logic        read_take_head;
  logic        read_take_late;
  logic [9:0]  read_next_index;
  logic        read_next_late;
  logic        read_next_pending;
  logic [9:0]  read_pending_index;
  logic [42:0] read_payload;
  logic        read_next_valid;
  logic [9:0]  read_next;
  logic        item_credit;
  logic        item_valid;
  logic [8:0]  item_slot;
  logic [9:0]  item_index;

  otm_walk u_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .now_cycles      (now_cycles),
    .slot_shift      (slot_shift),
    .walk_start      (walk_start),
    .walk_slot       (walk_slot),
    .now_offset      (now_offset),
    .now_far         (now_far),
    .origin_slot     (origin_slot),
    .origin_advance  (origin_advance),
    .walk_end        (walk_end),
    .walk_ended      (walk_ended),
    .move_head       (move_head),
    .move_late       (move_late),
    .move_jump       (move_jump),
    .late_valid      (late_valid),
    .late_new        (late_new),
    .late_offset     (late_offset),
    .late_index      (late_index),
    .reading_index   (reading_index),
    .late_tail_reading (late_tail_reading),
    .late_ahead      (late_ahead),
    .ahead_valid     (ahead_valid),
    .ahead_offset    (ahead_offset),
    .ahead_head      (ahead_head),
    .cover_offset    (cover_offset),
    .calendar_empty  (calendar_empty),
    .read_valid      (read_valid),
    .read_take_head  (read_take_head),
    .read_take_late  (read_take_late),
    .read_next_index (read_next_index),
    .read_next_late  (read_next_late),
    .read_next_pending (read_next_pending),
    .read_pending_index (read_pending_index),
    .read_next_valid (read_next_valid),
    .read_next       (read_next),
    .item_credit     (item_credit),
    .item_valid      (item_valid),
    .item_slot       (item_slot),
    .item_index      (item_index)
  );

  // DESCRIPTOR STORE

  otm_store u_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .payload_valid   (store_write),
    .payload_index   (store_index),
    .payload_data    ({store_guaranteed, store_class, store_length, store_handle}),
    .link_valid      (late_valid & !late_new),
    .link_index      (late_tail),
    .link_next       (late_index),
    .read_valid      (read_valid),
    .read_take_head  (read_take_head),
    .read_take_late  (read_take_late),
    .read_head_index (ahead_head),
    .read_late_index (late_index),
    .read_next_index (read_next_index),
    .read_next_late  (read_next_late),
    .read_next_pending (read_next_pending),
    .read_pending_index (read_pending_index),
    .read_payload    (read_payload),
    .read_next_valid (read_next_valid),
    .read_next       (read_next),
    .stage_busy      (stage_busy),
    .store_room      (store_room)
  );

  // DEQUEUE LINK

  otm_dequeue u_dequeue (
    .clk           (clk),
    .rst_n         (rst_n),
    .item_valid    (item_valid),
    .item_payload  (read_payload),
    .item_slot     (item_slot),
    .item_index    (item_index),
    .item_credit   (item_credit),
    .deq_valid     (deq_valid),
    .deq_ready     (deq_ready),
    .deq_data      (deq_data),
    .sent_valid    (sent_valid),
    .sent_class    (sent_class),
    .sent_length   (sent_length),
    .release_valid (release_valid),
    .release_index (release_index)
  );

endmodule
