// Descriptor ingress, pipeline cycles 0 and 1.
module otm_ingress #(
  parameter int CLASSES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         advance,
  input  logic         accept,
  input  logic [146:0] desc_data,
  input  logic [21:0]  now_cycles,
  input  logic [25:0]  walk_start,
  input  logic [135:0] hash_key,

  input  logic         free_available,
  input  logic [9:0]   free_index,
  output logic         alloc_take,
  output logic [3:0]   alloc_class,
  output logic         store_write,
  output logic [9:0]   store_index,
  output logic [23:0]  store_handle,
  output logic [13:0]  store_length,
  output logic [3:0]   store_class,
  output logic         store_guaranteed,

  output logic [3:0]   lookup_class,
  input  logic [15:0]  lookup_recip,
  input  logic [12:0]  lookup_pclass,
  input  logic [15:0]  lookup_rclass,
  input  logic [12:0]  lookup_nclass,
  input  logic [23:0]  lookup_spacing,
  input  logic         lookup_over_quota,

  output logic         desc1_valid,
  output logic [2:0]   desc1_reason,
  output logic         desc1_index_valid,
  output logic [9:0]   desc1_index,
  output logic [23:0]  desc1_handle,
  output logic [13:0]  desc1_length,
  output logic [3:0]   desc1_class,
  output logic         desc1_guaranteed,
  output logic [25:0]  desc1_time,
  output logic [25:0]  desc1_walk,
  output logic [25:0]  desc1_spaced,
  output logic [1:0]   desc1_slice,
  output logic [9:0]   desc1_set,
  output logic [13:0]  desc1_tag,
  output logic [15:0]  desc1_recip,
  output logic [12:0]  desc1_pclass,
  output logic [15:0]  desc1_rclass,
  output logic [12:0]  desc1_nclass,
  output logic [11:0]  desc1_random
);

  localparam logic [31:0] LFSR_TAPS = 32'h8020_0003;

  // PIPELINE CYCLE 0

  logic         valid0;
  logic [103:0] tuple0;
  logic [23:0]  handle0;
  logic [13:0]  length0;
  logic [3:0]   class0;
  logic         guaranteed0;

  always_ff @(posedge clk)
    if (!rst_n)
      valid0 <= 1'b0;
    else
      valid0 <= accept;

  always_ff @(posedge clk) begin
    tuple0      <= desc_data[103:0];
    handle0     <= desc_data[127:104];
    length0     <= desc_data[141:128];
    class0      <= desc_data[145:142];
    guaranteed0 <= desc_data[146];
  end

  // Field checks and store allocation
  logic       class_ok;
  logic       length_ok;
  logic [2:0] reason0;

  assign class_ok  = 32'(class0) < CLASSES;
  assign length_ok = length0 != '0;

  always_comb
    if (!class_ok)
      reason0 = 3'd1;
    else if (!length_ok)
      reason0 = 3'd2;
    else if (!free_available)
      reason0 = 3'd3;
    else
      reason0 = 3'd0;

  assign alloc_take  = valid0 & class_ok & length_ok & free_available;
  assign alloc_class = class0;

  // Flow hash
  logic [25:0] hash0;

  otm_hash u_hash (
    .tuple (tuple0),
    .key   (hash_key),
    .hash  (hash0)
  );

  // PIPELINE CYCLE 1

  logic         valid1;
  logic [2:0]   reason1;
  logic         index_valid1;
  logic [9:0]   index1;
  logic [25:0]  hash1;
  logic [23:0]  handle1;
  logic [13:0]  length1;
  logic [3:0]   class1;
  logic         guaranteed1;
  logic [25:0]  time1;
  logic [25:0]  walk1;

  always_ff @(posedge clk)
    if (!rst_n) begin
      valid1       <= 1'b0;
      index_valid1 <= 1'b0;
    end else begin
      valid1       <= valid0;
      index_valid1 <= alloc_take;
    end

  always_ff @(posedge clk) begin
    reason1     <= reason0;
    index1      <= free_index;
    hash1       <= hash0;
    handle1     <= handle0;
    length1     <= length0;
    class1      <= class0;
    guaranteed1 <= guaranteed0;
    time1       <= {now_cycles, 4'b0};
    walk1       <= walk_start;
  end

  // Quota test and class parameters
  assign lookup_class = class1;

  always_comb
    if (reason1 != 3'd0)
      desc1_reason = reason1;
    else if (!guaranteed1 && lookup_over_quota)
      desc1_reason = 3'd4;
    else
      desc1_reason = 3'd0;

  // Random number
  logic [31:0] lfsr;

  always_ff @(posedge clk)
    if (!rst_n)
      lfsr <= 32'd1;
    else if (advance)
      lfsr <= lfsr[0] ? ((lfsr >> 1) ^ LFSR_TAPS) : (lfsr >> 1);

  // Store payload write
  assign store_write      = valid1 & index_valid1;
  assign store_index      = index1;
  assign store_handle     = handle1;
  assign store_length     = length1;
  assign store_class      = class1;
  assign store_guaranteed = guaranteed1;

  // Outputs to dispatch
  assign desc1_valid       = valid1;
  assign desc1_index_valid = index_valid1;
  assign desc1_index       = index1;
  assign desc1_handle      = handle1;
  assign desc1_length      = length1;
  assign desc1_class       = class1;
  assign desc1_guaranteed  = guaranteed1;
  assign desc1_time        = time1;
  assign desc1_walk        = walk1;
  assign desc1_spaced      = time1 + 26'(lookup_spacing);
  assign desc1_slice       = hash1[1:0];
  assign desc1_set         = hash1[11:2];
  assign desc1_tag         = hash1[25:12];
  assign desc1_recip       = lookup_recip;
  assign desc1_pclass      = lookup_pclass;
  assign desc1_rclass      = lookup_rclass;
  assign desc1_nclass      = lookup_nclass;
  assign desc1_random      = lfsr[11:0];

endmodule
