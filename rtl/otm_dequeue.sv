// Dequeue buffer and output register at the east edge.
module otm_dequeue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        item_valid,      // store read data this cycle
  input  logic [42:0] item_payload,
  input  logic [8:0]  item_slot,
  input  logic [9:0]  item_index,
  output logic        item_credit,     // a read issued now still finds room
  output logic        deq_valid,
  input  logic        deq_ready,
  output logic [63:0] deq_data,
  output logic        sent_valid,
  output logic [3:0]  sent_class,
  output logic [13:0] sent_length,
  output logic        release_valid,   // registered transfer, frees the index
  output logic [9:0]  release_index
);

  localparam int Depth = 2;            // the read in flight and one more when deq_ready falls

  // BACKING BUFFER

  logic [61:0] entry [Depth];          // {index, slot, payload}
  logic        head;
  logic        tail;
  logic [2:0]  count;
  logic [61:0] item;

  assign item = {item_index, item_slot, item_payload};

  // OUTPUT REGISTER

  logic        out_valid;
  logic [61:0] out_entry;
  logic        out_load;
  logic        from_buffer;
  logic        buffer_pop;
  logic        buffer_push;

  // deq_ready only decides whether the output register reloads.
  assign out_load    = !out_valid | deq_ready;
  assign from_buffer = count != 3'd0;
  assign buffer_pop  = out_load & from_buffer;
  assign buffer_push = item_valid & (from_buffer | !out_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (out_load) begin
      out_valid <= from_buffer | item_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      out_entry <= from_buffer ? entry[head] : item;
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      entry[tail] <= item;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head  <= '0;
      tail  <= '0;
      count <= '0;
    end else begin
      head  <= head ^ buffer_pop;
      tail  <= tail ^ buffer_push;
      count <= count + {2'b0, buffer_push} - {2'b0, buffer_pop};
    end
  end

  // Room for Depth + 1 descriptors, counting the one arriving now.
  assign item_credit = count + {2'b0, out_valid} + {2'b0, item_valid} <= 3'(Depth);

  // LINK

  assign deq_valid   = out_valid;
  assign deq_data    = {12'b0, out_entry[51:0]};
  assign sent_valid  = out_valid & deq_ready;
  assign sent_class  = out_entry[41:38];
  assign sent_length = out_entry[37:24];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= out_valid & deq_ready;
    end
  end

  always_ff @(posedge clk) begin
    release_index <= out_entry[61:52];
  end

  // INVARIANTS

  assert property (@(posedge clk) disable iff (!rst_n) !(buffer_push && !buffer_pop && count == 3'(Depth)));

endmodule
