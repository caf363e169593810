// Drop notice FIFO with a skid output and the credit behind desc_ready.
module otm_drop_fifo #(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accept,
  input  logic        release_valid,
  input  logic        push_valid,
  input  logic [23:0] push_handle,
  output logic        room,

  output logic        drop_valid,
  input  logic        drop_ready,
  output logic [23:0] drop_handle
);

  // The output and skid registers hold two of the notices.
  localparam int STORE = DEPTH - 2;
  localparam int PW    = $clog2(STORE);
  localparam int CW    = $clog2(DEPTH + 1);

  // CREDIT

  // Every accepted descriptor holds a credit until it is appended or its
  // notice has left, so the FIFO can take every descriptor in flight. The
  // return of a sent notice is taken one cycle late because drop_ready may
  // only reach the skid buffer.
  logic [CW-1:0] credits;
  logic [CW-1:0] credits_next;
  logic          sent_q;

  assign credits_next = credits + CW'(accept) - CW'(release_valid) - CW'(sent_q);

  always_ff @(posedge clk)
    if (!rst_n) begin
      credits <= '0;
      room    <= 1'b0;
    end else begin
      credits <= credits_next;
      room    <= credits_next < CW'(DEPTH);
    end

  // STORAGE

  logic [STORE-1:0][23:0] entry;
  logic [PW-1:0]          write_ptr;
  logic [PW-1:0]          read_ptr;
  logic [PW:0]            stored;
  logic                   pop;
  logic                   skid_valid;

  assign pop = (stored != '0) & !skid_valid;

  always_ff @(posedge clk)
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      stored    <= '0;
    end else begin
      if (push_valid)
        write_ptr <= (write_ptr == PW'(STORE - 1)) ? '0 : write_ptr + 1'b1;
      if (pop)
        read_ptr <= (read_ptr == PW'(STORE - 1)) ? '0 : read_ptr + 1'b1;
      stored <= stored + (PW+1)'(push_valid) - (PW+1)'(pop);
    end

  always_ff @(posedge clk)
    if (push_valid)
      entry[write_ptr] <= push_handle;

  // SKID OUTPUT

  logic        transfer;
  logic [23:0] skid_handle;
  logic [23:0] pop_handle;

  assign transfer = drop_valid & drop_ready;

  always_comb begin
    pop_handle = '0;
    for (int i = 0; i < STORE; i++)
      if (read_ptr == PW'(i))
        pop_handle = entry[i];
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      drop_valid <= 1'b0;
      skid_valid <= 1'b0;
      sent_q     <= 1'b0;
    end else begin
      sent_q <= transfer;
      if (skid_valid) begin
        if (transfer)
          skid_valid <= 1'b0;
      end else if (pop) begin
        if (drop_valid && !transfer)
          skid_valid <= 1'b1;
        else
          drop_valid <= 1'b1;
      end else if (transfer) begin
        drop_valid <= 1'b0;
      end
    end

  always_ff @(posedge clk)
    if (skid_valid) begin
      if (transfer)
        drop_handle <= skid_handle;
    end else if (pop) begin
      if (drop_valid && !transfer)
        skid_handle <= pop_handle;
      else
        drop_handle <= pop_handle;
    end

  // ASSERTIONS

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push_valid && stored == (PW+1)'(STORE) && !pop));

  credit_bound: assert property (@(posedge clk) disable iff (!rst_n)
    credits <= CW'(DEPTH));

  notices_covered: assert property (@(posedge clk) disable iff (!rst_n)
    32'(stored) + 32'(drop_valid) + 32'(skid_valid) <= 32'(credits));

endmodule
