// Oswestry-TM per-flow traffic manager top.
// With OTM_TOP16 defined, the same source is the 16-class derivative otm_top16,
// a module of its own name so that its hardened cell and views cannot be taken
// for the 4-class otm_top.
`ifdef OTM_TOP16
module otm_top16 #(
  parameter int CLASSES = 16            // 4 to 16
) (
`else
module otm_top #(
  parameter int CLASSES = 4             // 4 to 16
) (
`endif
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mgmt_clk,
  input  logic         mgmt_rst_n,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [159:0] desc_data,

  output logic         drop_valid,
  input  logic         drop_ready,
  output logic [23:0]  drop_handle,

  output logic         deq_valid,
  input  logic         deq_ready,
  output logic [63:0]  deq_data,

  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out
);

  // RESETS

  logic core_rst_n;
  logic mgmt_port_rst_n;
  logic mgmt_rst_clk_n;
  logic mgmt_rst_seen_n;
  logic handshake_rst_n;
  logic slice_rst_q_n;
  logic slice_rst_n;

  otm_reset_sync u_core_rst (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  otm_reset_sync u_mgmt_rst (
    .clk       (mgmt_clk),
    .rst_in_n  (mgmt_rst_n),
    .rst_out_n (mgmt_port_rst_n)
  );

  // A short management reset must still reach the core side, so it is caught
  // by an asynchronous-assert synchronizer on clk and then resampled.
  otm_reset_sync u_mgmt_rst_clk (
    .clk       (clk),
    .rst_in_n  (mgmt_rst_n),
    .rst_out_n (mgmt_rst_clk_n)
  );

  otm_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_mgmt_rst_seen (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (mgmt_rst_clk_n),
    .q     (mgmt_rst_seen_n)
  );

  // The clk side of the register handshake is cleared only while both
  // resets are asserted, as at power-up.
  otm_reset_sync u_handshake_rst (
    .clk       (clk),
    .rst_in_n  (rst_n | mgmt_rst_n),
    .rst_out_n (handshake_rst_n)
  );

  // The slices' reset is registered for its run to the slices, and is also
  // gated with the core reset, so that the slices are held in reset from the
  // moment the core reset is asserted and not one edge later.
  always_ff @(posedge clk)
    slice_rst_q_n <= core_rst_n;

  assign slice_rst_n = slice_rst_q_n & core_rst_n;

  // SIGNALS

  logic         dispatch_ready;
  logic         drop_room;
  logic         store_room;
  logic         accept;
  logic         running;
  logic         advance;

  logic [21:0]  now_cycles;
  logic [21:0]  queue_now;
  logic [2:0]   slot_shift;
  logic [2:0]   queue_slot_shift;
  logic [3:0]   win_shift;
  logic [3:0]   qavg_shift;
  logic [3:0]   ravg_shift;
  logic [2:0]   c1_shift;
  logic [10:0]  idle_windows;
  logic [23:0]  qmax;
  logic [135:0] hash_key;

  logic [25:0]  walk_start;
  logic         free_available;
  logic [9:0]   free_index;
  logic         alloc_take;
  logic [10:0]  free_count;
  logic         store_write;
  logic [9:0]   store_index;
  logic [23:0]  store_handle;
  logic [13:0]  store_length;
  logic [3:0]   store_class;
  logic         store_guaranteed;
  logic         append_valid;
  logic [9:0]   append_index;
  logic [8:0]   append_slot;
  logic         drop_free_valid;
  logic [9:0]   drop_free_index;
  logic [3:0]   drop_free_class;
  logic         transfer_valid;
  logic [3:0]   transfer_class;
  logic [13:0]  transfer_length;
  logic         sent_valid;
  logic [3:0]   sent_class;
  logic [13:0]  sent_length;

  logic [3:0]   alloc_class;
  logic [3:0]   lookup_class;
  logic [15:0]  lookup_recip;
  logic [12:0]  lookup_pclass;
  logic [15:0]  lookup_rclass;
  logic [12:0]  lookup_nclass;
  logic [23:0]  lookup_spacing;
  logic         lookup_over_quota;

  logic         desc1_valid;
  logic [2:0]   desc1_reason;
  logic         desc1_index_valid;
  logic [9:0]   desc1_index;
  logic [23:0]  desc1_handle;
  logic [13:0]  desc1_length;
  logic [3:0]   desc1_class;
  logic         desc1_guaranteed;
  logic [25:0]  desc1_time;
  logic [25:0]  desc1_walk;
  logic [25:0]  desc1_spaced;
  logic [1:0]   desc1_slice;
  logic [9:0]   desc1_set;
  logic [13:0]  desc1_tag;
  logic [15:0]  desc1_recip;
  logic [12:0]  desc1_pclass;
  logic [15:0]  desc1_rclass;
  logic [12:0]  desc1_nclass;
  logic [11:0]  desc1_random;

  logic         table_start;
  logic [1:0]   table_op;
  logic [1:0]   table_slice;
  logic [9:0]   table_set;
  logic         table_way;
  logic [63:0]  table_entry;
  logic         table_done;
  logic [63:0]  table_rdata;

  logic [3:0]        enq_ready;
  logic [3:0]        enq_valid;
  logic [3:0][1:0]   enq_op;
  logic [3:0][9:0]   enq_index;
  logic [3:0][9:0]   enq_set;
  logic [3:0][13:0]  enq_tag;
  logic [3:0][13:0]  enq_length;
  logic [3:0][3:0]   enq_class;
  logic [3:0]        enq_guaranteed;
  logic [3:0][25:0]  enq_time;
  logic [3:0][25:0]  enq_walk;
  logic [3:0][15:0]  enq_recip;
  logic [3:0][12:0]  enq_pclass;
  logic [3:0][15:0]  enq_rclass;
  logic [3:0][12:0]  enq_nclass;
  logic [3:0][11:0]  enq_random;

  logic [3:0]        res_valid;
  logic [3:0][1:0]   res_op;
  logic [3:0][9:0]   res_index;
  logic [3:0]        res_drop;
  logic [3:0][2:0]   res_reason;
  logic [3:0][25:0]  res_finish;
  logic [3:0][3:0]   res_class;
  logic [3:0][13:0]  res_length;
  logic [3:0]        res_guaranteed;
  logic [3:0]        res_created;
  logic [3:0]        res_evicted;
  logic [3:0][3:0]   res_evicted_class;
  logic [3:0]        res_aged;
  logic [3:0][3:0]   res_aged_class;
  logic [3:0][63:0]  res_rdata;
  logic [3:0][3:0]   slice_scan_out;

  logic         line_valid;
  logic [2:0]   line_reason;
  logic         line_index_valid;
  logic [9:0]   line_index;
  logic [3:0]   line_class;
  logic [23:0]  line_handle;
  logic [25:0]  line_spaced;
  logic [25:0]  line_walk;

  logic         merged_valid;
  logic         merged_drop;
  logic [2:0]   merged_reason;
  logic         merged_index_valid;
  logic [9:0]   merged_index;
  logic [3:0]   merged_class;
  logic [13:0]  merged_length;
  logic         merged_guaranteed;
  logic [25:0]  merged_finish;
  logic [23:0]  merged_handle;
  logic [25:0]  merged_spaced;
  logic [25:0]  merged_walk;

  logic         created_valid;
  logic [3:0]   created_class;
  logic         evicted_valid;
  logic [3:0]   evicted_class;
  logic [3:0]   aged_valid;
  logic [3:0][3:0] aged_class;

  logic [3:0]   finish_class;
  logic [25:0]  finish_time;
  logic         admit_valid;
  logic [3:0]   admit_class;
  logic [13:0]  admit_length;
  logic         spacing_write;
  logic [25:0]  spacing_time;
  logic         notice_valid;
  logic [23:0]  notice_handle;
  logic [2:0]   notice_reason;

  logic         class_write;
  logic [3:0]   class_index;
  logic [3:0]   class_field;
  logic [23:0]  class_wdata;
  logic [31:0]  class_rdata;

  logic         request;
  logic         request_write;
  logic [11:0]  request_addr;
  logic [31:0]  request_wdata;
  logic         core_done;
  logic [31:0]  core_rdata;

  // DESCRIPTOR LINK

  // Only the reset synchronizer output is combinational here, so desc_ready
  // falls as soon as rst_n is asserted.
  assign desc_ready = core_rst_n & dispatch_ready & drop_room & store_room;
  assign accept     = desc_valid & desc_ready;
  assign advance    = running | desc_ready;

  always_ff @(posedge clk)
    if (!core_rst_n)
      running <= 1'b0;
    else if (desc_ready)
      running <= 1'b1;

  // UNITS

  otm_ingress #(
    .CLASSES (CLASSES)
  ) u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .advance           (advance),
    .accept            (accept),
    .desc_data         (desc_data[146:0]),
    .now_cycles        (now_cycles),
    .walk_start        (walk_start),
    .hash_key          (hash_key),
    .free_available    (free_available),
    .free_index        (free_index),
    .alloc_take        (alloc_take),
    .alloc_class       (alloc_class),
    .store_write       (store_write),
    .store_index       (store_index),
    .store_handle      (store_handle),
    .store_length      (store_length),
    .store_class       (store_class),
    .store_guaranteed  (store_guaranteed),
    .lookup_class      (lookup_class),
    .lookup_recip      (lookup_recip),
    .lookup_pclass     (lookup_pclass),
    .lookup_rclass     (lookup_rclass),
    .lookup_nclass     (lookup_nclass),
    .lookup_spacing    (lookup_spacing),
    .lookup_over_quota (lookup_over_quota),
    .desc1_valid       (desc1_valid),
    .desc1_reason      (desc1_reason),
    .desc1_index_valid (desc1_index_valid),
    .desc1_index       (desc1_index),
    .desc1_handle      (desc1_handle),
    .desc1_length      (desc1_length),
    .desc1_class       (desc1_class),
    .desc1_guaranteed  (desc1_guaranteed),
    .desc1_time        (desc1_time),
    .desc1_walk        (desc1_walk),
    .desc1_spaced      (desc1_spaced),
    .desc1_slice       (desc1_slice),
    .desc1_set         (desc1_set),
    .desc1_tag         (desc1_tag),
    .desc1_recip       (desc1_recip),
    .desc1_pclass      (desc1_pclass),
    .desc1_rclass      (desc1_rclass),
    .desc1_nclass      (desc1_nclass),
    .desc1_random      (desc1_random)
  );

  otm_dispatch u_dispatch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .enq_ready         (enq_ready),
    .dispatch_ready    (dispatch_ready),
    .desc1_valid       (desc1_valid),
    .desc1_reason      (desc1_reason),
    .desc1_index_valid (desc1_index_valid),
    .desc1_index       (desc1_index),
    .desc1_handle      (desc1_handle),
    .desc1_length      (desc1_length),
    .desc1_class       (desc1_class),
    .desc1_guaranteed  (desc1_guaranteed),
    .desc1_time        (desc1_time),
    .desc1_walk        (desc1_walk),
    .desc1_spaced      (desc1_spaced),
    .desc1_slice       (desc1_slice),
    .desc1_set         (desc1_set),
    .desc1_tag         (desc1_tag),
    .desc1_recip       (desc1_recip),
    .desc1_pclass      (desc1_pclass),
    .desc1_rclass      (desc1_rclass),
    .desc1_nclass      (desc1_nclass),
    .desc1_random      (desc1_random),
    .table_start       (table_start),
    .table_op          (table_op),
    .table_slice       (table_slice),
    .table_set         (table_set),
    .table_entry       (table_entry[62:44]),
    .enq_valid         (enq_valid),
    .enq_op            (enq_op),
    .enq_index         (enq_index),
    .enq_set           (enq_set),
    .enq_tag           (enq_tag),
    .enq_length        (enq_length),
    .enq_class         (enq_class),
    .enq_guaranteed    (enq_guaranteed),
    .enq_time          (enq_time),
    .enq_walk          (enq_walk),
    .enq_recip         (enq_recip),
    .enq_pclass        (enq_pclass),
    .enq_rclass        (enq_rclass),
    .enq_nclass        (enq_nclass),
    .enq_random        (enq_random),
    .line_valid        (line_valid),
    .line_reason       (line_reason),
    .line_index_valid  (line_index_valid),
    .line_index        (line_index),
    .line_class        (line_class),
    .line_handle       (line_handle),
    .line_spaced       (line_spaced),
    .line_walk         (line_walk)
  );

  // SLICES

  otm_slice u_slice0 (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .enq_ready         (enq_ready[0]),
    .enq_valid         (enq_valid[0]),
    .enq_op            (enq_op[0]),
    .enq_index         (enq_index[0]),
    .enq_set           (enq_set[0]),
    .enq_tag           (enq_tag[0]),
    .enq_way           (table_way),
    .enq_wdata         (table_entry),
    .enq_length        (enq_length[0]),
    .enq_class         (enq_class[0]),
    .enq_guaranteed    (enq_guaranteed[0]),
    .enq_time          (enq_time[0]),
    .enq_walk          (enq_walk[0]),
    .enq_recip         (enq_recip[0]),
    .enq_pclass        (enq_pclass[0]),
    .enq_rclass        (enq_rclass[0]),
    .enq_nclass        (enq_nclass[0]),
    .enq_random        (enq_random[0]),
    .cfg_now           (now_cycles),
    .cfg_slot_shift    (slot_shift),
    .cfg_win_shift     (win_shift),
    .cfg_c1_shift      (c1_shift),
    .cfg_idle          (idle_windows),
    .res_valid         (res_valid[0]),
    .res_op            (res_op[0]),
    .res_index         (res_index[0]),
    .res_drop          (res_drop[0]),
    .res_reason        (res_reason[0]),
    .res_finish        (res_finish[0]),
    .res_class         (res_class[0]),
    .res_length        (res_length[0]),
    .res_guaranteed    (res_guaranteed[0]),
    .res_created       (res_created[0]),
    .res_evicted       (res_evicted[0]),
    .res_evicted_class (res_evicted_class[0]),
    .res_aged          (res_aged[0]),
    .res_aged_class    (res_aged_class[0]),
    .res_rdata         (res_rdata[0]),
    .scan_en           (scan_en),
    .scan_in           (4'b0),
    .scan_out          (slice_scan_out[0])
  );

  otm_slice u_slice1 (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .enq_ready         (enq_ready[1]),
    .enq_valid         (enq_valid[1]),
    .enq_op            (enq_op[1]),
    .enq_index         (enq_index[1]),
    .enq_set           (enq_set[1]),
    .enq_tag           (enq_tag[1]),
    .enq_way           (table_way),
    .enq_wdata         (table_entry),
    .enq_length        (enq_length[1]),
    .enq_class         (enq_class[1]),
    .enq_guaranteed    (enq_guaranteed[1]),
    .enq_time          (enq_time[1]),
    .enq_walk          (enq_walk[1]),
    .enq_recip         (enq_recip[1]),
    .enq_pclass        (enq_pclass[1]),
    .enq_rclass        (enq_rclass[1]),
    .enq_nclass        (enq_nclass[1]),
    .enq_random        (enq_random[1]),
    .cfg_now           (now_cycles),
    .cfg_slot_shift    (slot_shift),
    .cfg_win_shift     (win_shift),
    .cfg_c1_shift      (c1_shift),
    .cfg_idle          (idle_windows),
    .res_valid         (res_valid[1]),
    .res_op            (res_op[1]),
    .res_index         (res_index[1]),
    .res_drop          (res_drop[1]),
    .res_reason        (res_reason[1]),
    .res_finish        (res_finish[1]),
    .res_class         (res_class[1]),
    .res_length        (res_length[1]),
    .res_guaranteed    (res_guaranteed[1]),
    .res_created       (res_created[1]),
    .res_evicted       (res_evicted[1]),
    .res_evicted_class (res_evicted_class[1]),
    .res_aged          (res_aged[1]),
    .res_aged_class    (res_aged_class[1]),
    .res_rdata         (res_rdata[1]),
    .scan_en           (scan_en),
    .scan_in           (4'b0),
    .scan_out          (slice_scan_out[1])
  );

  otm_slice u_slice2 (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .enq_ready         (enq_ready[2]),
    .enq_valid         (enq_valid[2]),
    .enq_op            (enq_op[2]),
    .enq_index         (enq_index[2]),
    .enq_set           (enq_set[2]),
    .enq_tag           (enq_tag[2]),
    .enq_way           (table_way),
    .enq_wdata         (table_entry),
    .enq_length        (enq_length[2]),
    .enq_class         (enq_class[2]),
    .enq_guaranteed    (enq_guaranteed[2]),
    .enq_time          (enq_time[2]),
    .enq_walk          (enq_walk[2]),
    .enq_recip         (enq_recip[2]),
    .enq_pclass        (enq_pclass[2]),
    .enq_rclass        (enq_rclass[2]),
    .enq_nclass        (enq_nclass[2]),
    .enq_random        (enq_random[2]),
    .cfg_now           (now_cycles),
    .cfg_slot_shift    (slot_shift),
    .cfg_win_shift     (win_shift),
    .cfg_c1_shift      (c1_shift),
    .cfg_idle          (idle_windows),
    .res_valid         (res_valid[2]),
    .res_op            (res_op[2]),
    .res_index         (res_index[2]),
    .res_drop          (res_drop[2]),
    .res_reason        (res_reason[2]),
    .res_finish        (res_finish[2]),
    .res_class         (res_class[2]),
    .res_length        (res_length[2]),
    .res_guaranteed    (res_guaranteed[2]),
    .res_created       (res_created[2]),
    .res_evicted       (res_evicted[2]),
    .res_evicted_class (res_evicted_class[2]),
    .res_aged          (res_aged[2]),
    .res_aged_class    (res_aged_class[2]),
    .res_rdata         (res_rdata[2]),
    .scan_en           (scan_en),
    .scan_in           (4'b0),
    .scan_out          (slice_scan_out[2])
  );

  otm_slice u_slice3 (
    .clk               (clk),
    .rst_n             (slice_rst_n),
    .enq_ready         (enq_ready[3]),
    .enq_valid         (enq_valid[3]),
    .enq_op            (enq_op[3]),
    .enq_index         (enq_index[3]),
    .enq_set           (enq_set[3]),
    .enq_tag           (enq_tag[3]),
    .enq_way           (table_way),
    .enq_wdata         (table_entry),
    .enq_length        (enq_length[3]),
    .enq_class         (enq_class[3]),
    .enq_guaranteed    (enq_guaranteed[3]),
    .enq_time          (enq_time[3]),
    .enq_walk          (enq_walk[3]),
    .enq_recip         (enq_recip[3]),
    .enq_pclass        (enq_pclass[3]),
    .enq_rclass        (enq_rclass[3]),
    .enq_nclass        (enq_nclass[3]),
    .enq_random        (enq_random[3]),
    .cfg_now           (now_cycles),
    .cfg_slot_shift    (slot_shift),
    .cfg_win_shift     (win_shift),
    .cfg_c1_shift      (c1_shift),
    .cfg_idle          (idle_windows),
    .res_valid         (res_valid[3]),
    .res_op            (res_op[3]),
    .res_index         (res_index[3]),
    .res_drop          (res_drop[3]),
    .res_reason        (res_reason[3]),
    .res_finish        (res_finish[3]),
    .res_class         (res_class[3]),
    .res_length        (res_length[3]),
    .res_guaranteed    (res_guaranteed[3]),
    .res_created       (res_created[3]),
    .res_evicted       (res_evicted[3]),
    .res_evicted_class (res_evicted_class[3]),
    .res_aged          (res_aged[3]),
    .res_aged_class    (res_aged_class[3]),
    .res_rdata         (res_rdata[3]),
    .scan_en           (scan_en),
    .scan_in           (4'b0),
    .scan_out          (slice_scan_out[3])
  );

  // RESULTS AND FINISH

  otm_result u_result (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .res_valid          (res_valid),
    .res_op             (res_op),
    .res_index          (res_index),
    .res_drop           (res_drop),
    .res_reason         (res_reason),
    .res_finish         (res_finish),
    .res_class          (res_class),
    .res_length         (res_length),
    .res_guaranteed     (res_guaranteed),
    .res_created        (res_created),
    .res_evicted        (res_evicted),
    .res_evicted_class  (res_evicted_class),
    .res_aged           (res_aged),
    .res_aged_class     (res_aged_class),
    .res_rdata          (res_rdata),
    .line_valid         (line_valid),
    .line_reason        (line_reason),
    .line_index_valid   (line_index_valid),
    .line_index         (line_index),
    .line_class         (line_class),
    .line_handle        (line_handle),
    .line_spaced        (line_spaced),
    .line_walk          (line_walk),
    .merged_valid       (merged_valid),
    .merged_drop        (merged_drop),
    .merged_reason      (merged_reason),
    .merged_index_valid (merged_index_valid),
    .merged_index       (merged_index),
    .merged_class       (merged_class),
    .merged_length      (merged_length),
    .merged_guaranteed  (merged_guaranteed),
    .merged_finish      (merged_finish),
    .merged_handle      (merged_handle),
    .merged_spaced      (merged_spaced),
    .merged_walk        (merged_walk),
    .table_done         (table_done),
    .table_rdata        (table_rdata),
    .created_valid      (created_valid),
    .created_class      (created_class),
    .evicted_valid      (evicted_valid),
    .evicted_class      (evicted_class),
    .aged_valid         (aged_valid),
    .aged_class         (aged_class)
  );

  otm_finish u_finish (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .slot_shift         (slot_shift),
    .merged_valid       (merged_valid),
    .merged_drop        (merged_drop),
    .merged_reason      (merged_reason),
    .merged_index_valid (merged_index_valid),
    .merged_index       (merged_index),
    .merged_class       (merged_class),
    .merged_length      (merged_length),
    .merged_guaranteed  (merged_guaranteed),
    .merged_finish      (merged_finish),
    .merged_handle      (merged_handle),
    .merged_spaced      (merged_spaced),
    .merged_walk        (merged_walk),
    .finish_class       (finish_class),
    .finish_time        (finish_time),
    .admit_valid        (admit_valid),
    .admit_class        (admit_class),
    .admit_length       (admit_length),
    .spacing_write      (spacing_write),
    .spacing_time       (spacing_time),
    .append_valid       (append_valid),
    .append_index       (append_index),
    .append_slot        (append_slot),
    .drop_free_valid    (drop_free_valid),
    .drop_free_index    (drop_free_index),
    .drop_free_class    (drop_free_class),
    .notice_valid       (notice_valid),
    .notice_handle      (notice_handle),
    .notice_reason      (notice_reason)
  );

  otm_drop_fifo u_drop_fifo (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .accept        (accept),
    .release_valid (append_valid),
    .push_valid    (notice_valid),
    .push_handle   (notice_handle),
    .room          (drop_room),
    .drop_valid    (drop_valid),
    .drop_ready    (drop_ready),
    .drop_handle   (drop_handle)
  );

  // CLASS STATE

  otm_class #(
    .CLASSES (CLASSES)
  ) u_class (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .advance           (advance),
    .now_cycles        (now_cycles),
    .qavg_shift        (qavg_shift),
    .ravg_shift        (ravg_shift),
    .qmax              (qmax),
    .alloc_valid       (alloc_take),
    .alloc_class       (alloc_class),
    .lookup_class      (lookup_class),
    .lookup_recip      (lookup_recip),
    .lookup_pclass     (lookup_pclass),
    .lookup_rclass     (lookup_rclass),
    .lookup_nclass     (lookup_nclass),
    .lookup_spacing    (lookup_spacing),
    .lookup_over_quota (lookup_over_quota),
    .admit_valid       (admit_valid),
    .admit_class       (admit_class),
    .admit_length      (admit_length),
    .finish_class      (finish_class),
    .finish_time       (finish_time),
    .spacing_write     (spacing_write),
    .spacing_time      (spacing_time),
    .sent_valid        (sent_valid),
    .sent_class        (sent_class),
    .sent_length       (sent_length),
    .free_valid        (drop_free_valid),
    .free_class        (drop_free_class),
    .created_valid     (created_valid),
    .created_class     (created_class),
    .evicted_valid     (evicted_valid),
    .evicted_class     (evicted_class),
    .aged_valid        (aged_valid),
    .aged_class        (aged_class),
    .reg_write         (class_write),
    .reg_class         (class_index),
    .reg_field         (class_field),
    .reg_wdata         (class_wdata),
    .reg_rdata         (class_rdata)
  );

  // QUEUE

  otm_queue u_queue (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .now_cycles       (queue_now),
    .slot_shift       (queue_slot_shift),
    .walk_start       (walk_start),
    .free_available   (free_available),
    .free_index       (free_index),
    .alloc_take       (alloc_take),
    .free_count       (free_count),
    .store_room       (store_room),
    .store_write      (store_write),
    .store_index      (store_index),
    .store_handle     (store_handle),
    .store_length     (store_length),
    .store_class      (store_class),
    .store_guaranteed (store_guaranteed),
    .append_valid     (append_valid),
    .append_index     (append_index),
    .append_slot      (append_slot),
    .drop_free_valid  (drop_free_valid),
    .drop_free_index  (drop_free_index),
    .deq_valid        (deq_valid),
    .deq_ready        (deq_ready),
    .deq_data         (deq_data),
    .sent_valid       (transfer_valid),
    .sent_class       (transfer_class),
    .sent_length      (transfer_length)
  );

  // The dequeue transfer is registered at the east edge, so that deq_ready
  // reaches only the skid buffer and not the class state or the counters.
  always_ff @(posedge clk)
    if (!core_rst_n)
      sent_valid <= 1'b0;
    else
      sent_valid <= transfer_valid;

  always_ff @(posedge clk) begin
    sent_class  <= transfer_class;
    sent_length <= transfer_length;
  end

  // REGISTER PORT

  otm_reg_port u_reg_port (
    .mgmt_clk      (mgmt_clk),
    .rst_n         (mgmt_port_rst_n),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .request_write (request_write),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_done     (core_done),
    .core_rdata    (core_rdata)
  );

  otm_regfile u_regfile (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .mgmt_rst_n      (mgmt_rst_seen_n),
    .handshake_rst_n (handshake_rst_n),
    .running         (running),
    .advance         (advance),
    .request         (request),
    .request_write   (request_write),
    .request_addr    (request_addr),
    .request_wdata   (request_wdata),
    .core_done       (core_done),
    .core_rdata      (core_rdata),
    .now_cycles      (now_cycles),
    .queue_now       (queue_now),
    .slot_shift      (slot_shift),
    .queue_slot_shift (queue_slot_shift),
    .win_shift       (win_shift),
    .qavg_shift      (qavg_shift),
    .ravg_shift      (ravg_shift),
    .c1_shift        (c1_shift),
    .idle_windows    (idle_windows),
    .qmax            (qmax),
    .hash_key        (hash_key),
    .free_count      (free_count),
    .accept          (accept),
    .sent_valid      (sent_valid),
    .notice_valid    (notice_valid),
    .notice_reason   (notice_reason),
    .table_start     (table_start),
    .table_op        (table_op),
    .table_slice     (table_slice),
    .table_set       (table_set),
    .table_way       (table_way),
    .table_entry     (table_entry),
    .table_done      (table_done),
    .table_rdata     (table_rdata),
    .class_write     (class_write),
    .class_index     (class_index),
    .class_field     (class_field),
    .class_wdata     (class_wdata),
    .class_rdata     (class_rdata)
  );

  // SCAN

  assign scan_out = 5'b0;

  // ASSERTIONS

  // Every accepted descriptor is appended (calendar write in pipeline cycle
  // 12) or leaves a drop notice 13 cycles after its acceptance, and nothing
  // else reaches either. The check starts at T0, so that descriptors lost in
  // a reset are not expected.
  // running is only reset at the first clk edge, so the checks are also held
  // off by the synchronizer output, which is asserted from power-up.
  descriptor_completes: assert property (@(posedge clk) disable iff (!core_rst_n || !running)
    $past(accept, 13) == ($past(append_valid) | notice_valid));

  append_or_drop: assert property (@(posedge clk) disable iff (!core_rst_n || !running)
    !($past(append_valid) && notice_valid));

endmodule
