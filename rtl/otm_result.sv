// Slice result registers (pipeline cycle 9) and their merge with the side line.
module otm_result (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       res_valid,
  input  logic [3:0][1:0]  res_op,
  input  logic [3:0][9:0]  res_index,
  input  logic [3:0]       res_drop,
  input  logic [3:0][2:0]  res_reason,
  input  logic [3:0][25:0] res_finish,
  input  logic [3:0][3:0]  res_class,
  input  logic [3:0][13:0] res_length,
  input  logic [3:0]       res_guaranteed,
  input  logic [3:0]       res_created,
  input  logic [3:0]       res_evicted,
  input  logic [3:0][3:0]  res_evicted_class,
  input  logic [3:0]       res_aged,
  input  logic [3:0][3:0]  res_aged_class,
  input  logic [3:0][63:0] res_rdata,

  input  logic             line_valid,
  input  logic [2:0]       line_reason,
  input  logic             line_index_valid,
  input  logic [9:0]       line_index,
  input  logic [3:0]       line_class,
  input  logic [23:0]      line_handle,
  input  logic [25:0]      line_spaced,
  input  logic [25:0]      line_walk,

  output logic             merged_valid,
  output logic             merged_drop,
  output logic [2:0]       merged_reason,
  output logic             merged_index_valid,
  output logic [9:0]       merged_index,
  output logic [3:0]       merged_class,
  output logic [13:0]      merged_length,
  output logic             merged_guaranteed,
  output logic [25:0]      merged_finish,
  output logic [23:0]      merged_handle,
  output logic [25:0]      merged_spaced,
  output logic [25:0]      merged_walk,

  output logic             table_done,
  output logic [63:0]      table_rdata,

  output logic             created_valid,
  output logic [3:0]       created_class,
  output logic             evicted_valid,
  output logic [3:0]       evicted_class,
  output logic [3:0]       aged_valid,
  output logic [3:0][3:0]  aged_class
);

  // RESULT REGISTERS

  logic [3:0]       packet;
  logic [3:0]       packet_q;
  logic [3:0][9:0]  index_q;
  logic [3:0]       drop_q;
  logic [3:0][2:0]  reason_q;
  logic [3:0][25:0] finish_q;
  logic [3:0][3:0]  class_q;
  logic [3:0][13:0] length_q;
  logic [3:0]       guaranteed_q;

  always_comb
    for (int s = 0; s < 4; s++)
      packet[s] = res_valid[s] & (res_op[s] == 2'd0);

  always_ff @(posedge clk)
    if (!rst_n)
      packet_q <= '0;
    else
      packet_q <= packet;

  always_ff @(posedge clk) begin
    index_q      <= res_index;
    drop_q       <= res_drop;
    reason_q     <= res_reason;
    finish_q     <= res_finish;
    class_q      <= res_class;
    length_q     <= res_length;
    guaranteed_q <= res_guaranteed;
  end

  // MERGE

  // At most one slice returns a result in a cycle, and never in a cycle with
  // a top drop on the side line, so the merge is a plain AND-OR.
  always_comb begin
    merged_valid       = line_valid | (|packet_q);
    merged_drop        = line_valid;
    merged_reason      = line_valid ? line_reason : 3'd0;
    merged_index_valid = line_valid & line_index_valid;
    merged_index       = line_valid ? line_index : 10'd0;
    merged_class       = line_valid ? line_class : 4'd0;
    merged_length      = '0;
    merged_guaranteed  = 1'b0;
    merged_finish      = '0;
    for (int s = 0; s < 4; s++)
      if (packet_q[s]) begin
        merged_drop        = merged_drop | drop_q[s];
        merged_reason      = merged_reason | reason_q[s];
        merged_index_valid = 1'b1;
        merged_index       = merged_index | index_q[s];
        merged_class       = merged_class | class_q[s];
        merged_length      = merged_length | length_q[s];
        merged_guaranteed  = merged_guaranteed | guaranteed_q[s];
        merged_finish      = merged_finish | finish_q[s];
      end
  end

  assign merged_handle = line_handle;
  assign merged_spaced = line_spaced;
  assign merged_walk   = line_walk;

  // TABLE OPERATION RESULTS

  // Read data is merged before its register, which saves 192 flops. This is
  // the one crossing with logic between the slice pin and the band flop, but
  // the AND-OR is two gates deep and has the whole cycle.
  logic        table_result;
  logic [63:0] table_read;

  always_comb begin
    table_result = 1'b0;
    table_read   = '0;
    for (int s = 0; s < 4; s++) begin
      table_result = table_result | (res_valid[s] & (res_op[s] != 2'd0));
      if (res_valid[s] && res_op[s] == 2'd1)
        table_read = table_read | res_rdata[s];
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      table_done <= 1'b0;
    else
      table_done <= table_result;

  always_ff @(posedge clk)
    table_rdata <= table_read;

  // FLOW EVENTS

  logic [3:0]      created_q;
  logic [3:0]      evicted_q;
  logic [3:0][3:0] evicted_class_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      created_q  <= '0;
      evicted_q  <= '0;
      aged_valid <= '0;
    end else begin
      created_q  <= res_valid & res_created;
      evicted_q  <= res_valid & res_evicted;
      aged_valid <= res_aged;
    end

  always_ff @(posedge clk) begin
    evicted_class_q <= res_evicted_class;
    aged_class      <= res_aged_class;
  end

  // A created flow takes the class of its request, held in class_q.
  always_comb begin
    created_valid = 1'b0;
    created_class = '0;
    evicted_valid = 1'b0;
    evicted_class = '0;
    for (int s = 0; s < 4; s++) begin
      if (created_q[s]) begin
        created_valid = 1'b1;
        created_class = created_class | class_q[s];
      end
      if (evicted_q[s]) begin
        evicted_valid = 1'b1;
        evicted_class = evicted_class | evicted_class_q[s];
      end
    end
  end

  // ASSERTIONS

  one_slice_result: assert property (@(posedge clk) disable iff (!rst_n)
    (res_valid & (res_valid - 4'd1)) == 4'd0);

  one_merged_result: assert property (@(posedge clk) disable iff (!rst_n)
    !(line_valid && (|packet_q)));

endmodule
