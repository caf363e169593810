// Departure slot, best-effort class finish time and drop notices, pipeline cycles 10 to 12.
module otm_finish (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slot_shift,

  input  logic        merged_valid,
  input  logic        merged_drop,
  input  logic [2:0]  merged_reason,
  input  logic        merged_index_valid,
  input  logic [9:0]  merged_index,
  input  logic [3:0]  merged_class,
  input  logic [13:0] merged_length,
  input  logic        merged_guaranteed,
  input  logic [25:0] merged_finish,
  input  logic [23:0] merged_handle,
  input  logic [25:0] merged_spaced,
  input  logic [25:0] merged_walk,

  output logic [3:0]  finish_class,
  input  logic [25:0] finish_time,
  output logic        admit_valid,
  output logic [3:0]  admit_class,
  output logic [13:0] admit_length,
  output logic        spacing_write,
  output logic [25:0] spacing_time,

  output logic        append_valid,
  output logic [9:0]  append_index,
  output logic [8:0]  append_slot,

  output logic        drop_free_valid,
  output logic [9:0]  drop_free_index,
  output logic [3:0]  drop_free_class,
  output logic        notice_valid,
  output logic [23:0] notice_handle,
  output logic [2:0]  notice_reason
);

  // PIPELINE CYCLE 10

  logic        valid10;
  logic        drop10;
  logic [2:0]  reason10;
  logic        index_valid10;
  logic [9:0]  index10;
  logic [3:0]  class10;
  logic [13:0] length10;
  logic        guaranteed10;
  logic [25:0] finish10;
  logic [23:0] handle10;
  logic [25:0] spaced10;
  logic [25:0] walk10;

  always_ff @(posedge clk)
    if (!rst_n)
      valid10 <= 1'b0;
    else
      valid10 <= merged_valid;

  always_ff @(posedge clk) begin
    drop10        <= merged_drop;
    reason10      <= merged_reason;
    index_valid10 <= merged_index_valid;
    index10       <= merged_index;
    class10       <= merged_class;
    length10      <= merged_length;
    guaranteed10  <= merged_guaranteed;
    finish10      <= merged_finish;
    handle10      <= merged_handle;
    spaced10      <= merged_spaced;
    walk10        <= merged_walk;
  end

  // Class finish time and horizon
  logic        best_effort;
  logic        keep_class_time;
  logic [25:0] new_class_time;
  logic [25:0] class_distance;
  logic [25:0] spaced_distance;
  logic [25:0] span;
  logic        class_far;
  logic        spaced_far;
  logic        horizon_drop;

  assign finish_class = class10;
  assign best_effort  = valid10 & !drop10 & !guaranteed10;

  // Both horizon tests run beside later(), which only picks one of them.
  assign keep_class_time = finish_time - spaced10 < 26'h200_0000;
  assign class_distance  = finish_time - walk10;
  assign spaced_distance = spaced10 - walk10;
  assign span            = 26'd511 << (4 + slot_shift);
  assign class_far       = class_distance >= span;
  assign spaced_far      = spaced_distance >= span;
  assign new_class_time  = keep_class_time ? finish_time : spaced10;
  assign horizon_drop    = best_effort & (keep_class_time ? class_far : spaced_far);

  // F_x is written only when it moves to the spaced time, since a kept F_x
  // is its own value.
  assign spacing_write = best_effort & !horizon_drop & !keep_class_time;
  assign spacing_time  = spaced10;

  // Admission and slot
  logic        admitted;
  logic [25:0] departure;
  logic [8:0]  departure_slot;

  assign admitted         = valid10 & !drop10 & !horizon_drop;
  assign departure        = guaranteed10 ? finish10 : new_class_time;
  assign departure_slot   = 9'(departure >> (4 + slot_shift));

  assign admit_valid  = admitted;
  assign admit_class  = class10;
  assign admit_length = length10;

  // PIPELINE CYCLE 11

  logic        drop11;
  logic [2:0]  reason11;
  logic        index_valid11;
  logic [9:0]  index11;
  logic [3:0]  class11;
  logic [23:0] handle11;

  always_ff @(posedge clk)
    if (!rst_n) begin
      append_valid <= 1'b0;
      drop11       <= 1'b0;
    end else begin
      append_valid <= admitted;
      drop11       <= valid10 & !admitted;
    end

  // The calendar decodes the append slot and index in every cycle, valid or
  // not, so they are reset and loaded only on an admission to keep unknowns
  // from the unreset pipeline out of its register file addresses.
  always_ff @(posedge clk)
    if (!rst_n) begin
      append_index <= '0;
      append_slot  <= '0;
    end else if (admitted) begin
      append_index <= index10;
      append_slot  <= departure_slot;
    end

  always_ff @(posedge clk) begin
    reason11      <= drop10 ? reason10 : 3'd6;
    index_valid11 <= index_valid10;
    index11       <= index10;
    class11       <= class10;
    handle11      <= handle10;
  end

  // PIPELINE CYCLE 12

  logic        drop12;
  logic        index_valid12;

  always_ff @(posedge clk)
    if (!rst_n)
      drop12 <= 1'b0;
    else
      drop12 <= drop11;

  always_ff @(posedge clk) begin
    notice_reason   <= reason11;
    index_valid12   <= index_valid11;
    drop_free_index <= index11;
    drop_free_class <= class11;
    notice_handle   <= handle11;
  end

  assign notice_valid    = drop12;
  assign drop_free_valid = drop12 & index_valid12;

endmodule
