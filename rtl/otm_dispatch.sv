// Dispatch registers above the slices, table operation insertion and the side line.
module otm_dispatch (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       enq_ready,
  output logic             dispatch_ready,

  input  logic             desc1_valid,
  input  logic [2:0]       desc1_reason,
  input  logic             desc1_index_valid,
  input  logic [9:0]       desc1_index,
  input  logic [23:0]      desc1_handle,
  input  logic [13:0]      desc1_length,
  input  logic [3:0]       desc1_class,
  input  logic             desc1_guaranteed,
  input  logic [25:0]      desc1_time,
  input  logic [25:0]      desc1_walk,
  input  logic [25:0]      desc1_spaced,
  input  logic [1:0]       desc1_slice,
  input  logic [9:0]       desc1_set,
  input  logic [13:0]      desc1_tag,
  input  logic [15:0]      desc1_recip,
  input  logic [12:0]      desc1_pclass,
  input  logic [15:0]      desc1_rclass,
  input  logic [12:0]      desc1_nclass,
  input  logic [11:0]      desc1_random,

  input  logic             table_start,
  input  logic [1:0]       table_op,
  input  logic [1:0]       table_slice,
  input  logic [9:0]       table_set,
  input  logic [62:44]     table_entry,

  output logic [3:0]       enq_valid,
  output logic [3:0][1:0]  enq_op,
  output logic [3:0][9:0]  enq_index,
  output logic [3:0][9:0]  enq_set,
  output logic [3:0][13:0] enq_tag,
  output logic [3:0][13:0] enq_length,
  output logic [3:0][3:0]  enq_class,
  output logic [3:0]       enq_guaranteed,
  output logic [3:0][25:0] enq_time,
  output logic [3:0][25:0] enq_walk,
  output logic [3:0][15:0] enq_recip,
  output logic [3:0][12:0] enq_pclass,
  output logic [3:0][15:0] enq_rclass,
  output logic [3:0][12:0] enq_nclass,
  output logic [3:0][11:0] enq_random,

  output logic             line_valid,
  output logic [2:0]       line_reason,
  output logic             line_index_valid,
  output logic [9:0]       line_index,
  output logic [3:0]       line_class,
  output logic [23:0]      line_handle,
  output logic [25:0]      line_spaced,
  output logic [25:0]      line_walk
);

  // Stages 2 to 9 of the side line
  localparam int LINE_STAGES = 8;

  // TABLE OPERATION SEQUENCER

  // desc_ready is held low for at least three cycles. The first of them waits
  // until every slice was ready in the previous cycle, so the slices take at
  // most three descriptors and the operation after enq_ready falls.
  typedef enum logic [1:0] {
    OP_IDLE,
    OP_WAIT,
    OP_GAP1,
    OP_GAP2
  } op_state_t;

  op_state_t op_state;
  op_state_t op_next;
  logic      slices_ready;
  logic      op_insert;

  always_comb
    case (op_state)
      OP_IDLE:
        op_next = table_start ? OP_WAIT : OP_IDLE;
      OP_WAIT:
        op_next = slices_ready ? OP_GAP1 : OP_WAIT;
      OP_GAP1:
        op_next = OP_GAP2;
      default:
        op_next = OP_IDLE;
    endcase

  always_ff @(posedge clk)
    if (!rst_n) begin
      op_state       <= OP_IDLE;
      slices_ready   <= 1'b0;
      dispatch_ready <= 1'b0;
    end else begin
      op_state       <= op_next;
      slices_ready   <= &enq_ready;
      dispatch_ready <= &enq_ready & (op_next == OP_IDLE);
    end

  assign op_insert = op_state == OP_GAP2;

  // DISPATCH REGISTERS

  logic       to_slice;
  logic [3:0] load;
  logic [3:0] capture;

  assign to_slice = desc1_valid & (desc1_reason == 3'd0);

  always_comb
    for (int s = 0; s < 4; s++) begin
      load[s]    = (to_slice && desc1_slice == 2'(s)) || (op_insert && table_slice == 2'(s));
      capture[s] = (desc1_valid && desc1_slice == 2'(s)) || (op_insert && table_slice == 2'(s));
    end

  always_ff @(posedge clk)
    if (!rst_n)
      enq_valid <= '0;
    else
      enq_valid <= load;

  // The request fields are captured before the drop reason is known, so that
  // the quota test does not drive the enables across the band. A descriptor
  // dropped here leaves its fields behind with enq_valid low, which the slice
  // ignores as it ignores the stale fields of the last request.
  // A table operation takes its tag, class and flag from the entry it carries.
  always_ff @(posedge clk)
    for (int s = 0; s < 4; s++)
      if (capture[s]) begin
        enq_op[s]         <= op_insert ? table_op : 2'd0;
        enq_set[s]        <= op_insert ? table_set : desc1_set;
        enq_tag[s]        <= op_insert ? table_entry[57:44] : desc1_tag;
        enq_class[s]      <= op_insert ? table_entry[61:58] : desc1_class;
        enq_guaranteed[s] <= op_insert ? table_entry[62] : desc1_guaranteed;
        enq_index[s]      <= desc1_index;
        enq_length[s]     <= desc1_length;
        enq_time[s]       <= desc1_time;
        enq_walk[s]       <= desc1_walk;
        enq_recip[s]      <= desc1_recip;
        enq_pclass[s]     <= desc1_pclass;
        enq_rclass[s]     <= desc1_rclass;
        enq_nclass[s]     <= desc1_nclass;
        enq_random[s]     <= desc1_random;
      end

  // SIDE LINE

  // Carries what the slices do not return (handle, spaced time, walk start)
  // and the descriptors dropped here for reasons 1 to 4.
  logic [LINE_STAGES-1:0]       stage_valid;
  logic [LINE_STAGES-1:0][2:0]  stage_reason;
  logic [LINE_STAGES-1:0]       stage_index_valid;
  logic [LINE_STAGES-1:0][9:0]  stage_index;
  logic [LINE_STAGES-1:0][3:0]  stage_class;
  logic [LINE_STAGES-1:0][23:0] stage_handle;
  logic [LINE_STAGES-1:0][25:0] stage_spaced;
  logic [LINE_STAGES-1:0][25:0] stage_walk;

  always_ff @(posedge clk)
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[LINE_STAGES-2:0], desc1_valid & (desc1_reason != 3'd0)};

  always_ff @(posedge clk) begin
    stage_reason      <= {stage_reason[LINE_STAGES-2:0], desc1_reason};
    stage_index_valid <= {stage_index_valid[LINE_STAGES-2:0], desc1_index_valid};
    stage_index       <= {stage_index[LINE_STAGES-2:0], desc1_index};
    stage_class       <= {stage_class[LINE_STAGES-2:0], desc1_class};
    stage_handle      <= {stage_handle[LINE_STAGES-2:0], desc1_handle};
    stage_spaced      <= {stage_spaced[LINE_STAGES-2:0], desc1_spaced};
    stage_walk        <= {stage_walk[LINE_STAGES-2:0], desc1_walk};
  end

  assign line_valid       = stage_valid[LINE_STAGES-1];
  assign line_reason      = stage_reason[LINE_STAGES-1];
  assign line_index_valid = stage_index_valid[LINE_STAGES-1];
  assign line_index       = stage_index[LINE_STAGES-1];
  assign line_class       = stage_class[LINE_STAGES-1];
  assign line_handle      = stage_handle[LINE_STAGES-1];
  assign line_spaced      = stage_spaced[LINE_STAGES-1];
  assign line_walk        = stage_walk[LINE_STAGES-1];

  // ASSERTIONS

  no_descriptor_at_insert: assert property (@(posedge clk) disable iff (!rst_n)
    !(op_insert && desc1_valid));

  start_when_idle: assert property (@(posedge clk) disable iff (!rst_n)
    !(table_start && op_state != OP_IDLE));

endmodule
