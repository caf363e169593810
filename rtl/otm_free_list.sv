// Free list of descriptor store indices, kept per store bank.
module otm_free_list (
  input  logic        clk,
  input  logic        rst_n,
  output logic        free_available,  // from a flop
  output logic [9:0]  free_index,      // from flops
  input  logic        alloc_take,
  output logic [10:0] free_count,
  input  logic [7:0]  bank_busy,       // store banks with a staged link
  input  logic        release_valid,   // dequeue transfer, registered at the east edge
  input  logic [9:0]  release_index,
  input  logic        drop_valid,      // drop in pipeline cycle 12
  input  logic [9:0]  drop_index
);

  localparam int Depth = 3;            // prefetched rows a bank

  // FRESH COUNTER

  logic [10:0] fresh;                  // next index never handed out
  logic        fresh_done;

  assign fresh_done = fresh[10];

  // PUSH STAGE

  // Macro 0 takes the releases and macro 1 the drops, so the two pushes of
  // one cycle never share a write port.
  logic       push_valid [2];
  logic [9:0] push_index [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_valid[0] <= 1'b0;
      push_valid[1] <= 1'b0;
    end else begin
      push_valid[0] <= release_valid;
      push_valid[1] <= drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    push_index[0] <= release_index;
    push_index[1] <= drop_index;
  end

  // RINGS

  // Each macro holds one ring of rows for every store bank. Entry k of bank
  // b is byte k[2:0] of word {b, k[6:3]}. A bank has 128 indices, so no ring
  // can overflow.
  logic [7:0]  write_pointer [2][8];
  logic [7:0]  read_pointer  [2][8];
  logic [7:0]  ring_filled   [2];

  logic        macro_write_enable  [2];
  logic [6:0]  macro_write_address [2];
  logic [63:0] macro_write_data    [2];
  logic [63:0] macro_write_mask    [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic [2:0] bank;
      logic [6:0] position;
      bank     = push_index[m][2:0];
      position = write_pointer[m][bank][6:0];
      macro_write_enable[m]  = push_valid[m];
      macro_write_address[m] = {bank, position[6:3]};
      macro_write_data[m]    = {8{1'b0, push_index[m][9:3]}};
      macro_write_mask[m]    = 64'hFF << (8 * position[2:0]);
      for (int b = 0; b < 8; b++) begin
        ring_filled[m][b] = write_pointer[m][b] != read_pointer[m][b];
      end
    end
  end

  // READ ISSUE

  // A bank's level counts its prefetched rows and the reads in flight for
  // it. Each macro reads for one bank a cycle, banks with nothing coming
  // first, and macro 1 leaves the last place of a bank to macro 0.
  logic [6:0] prefetch       [8][Depth];
  logic [1:0] prefetch_head  [8];
  logic [1:0] prefetch_count [8];
  logic       inflight       [2];
  logic [2:0] inflight_bank  [2];
  logic [2:0] inflight_byte  [2];
  logic [2:0] level          [8];
  logic       issue          [2];
  logic [2:0] issue_bank     [2];

  logic [7:0] wanted  [2];
  logic [7:0] starved [2];
  logic       release_read;
  logic [2:0] release_read_bank;
  logic       drop_read;
  logic [2:0] drop_read_bank;

  function automatic logic [2:0] lowest(input logic [7:0] banks);
    lowest = '0;
    for (int b = 7; b >= 0; b--) begin
      if (banks[b]) begin
        lowest = 3'(b);
      end
    end
  endfunction

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      level[b] = {1'b0, prefetch_count[b]}
                 + {2'b0, inflight[0] && inflight_bank[0] == 3'(b)}
                 + {2'b0, inflight[1] && inflight_bank[1] == 3'(b)};
      wanted[0][b]  = ring_filled[0][b] && level[b] < 3'(Depth);
      starved[0][b] = ring_filled[0][b] && level[b] == 3'd0;
    end
    release_read      = wanted[0] != '0;
    release_read_bank = lowest(starved[0] != '0 ? starved[0] : wanted[0]);
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      wanted[1][b]  = ring_filled[1][b] && (level[b] < 3'(Depth - 1)
                      || (level[b] == 3'(Depth - 1) && !(release_read && release_read_bank == 3'(b))));
      starved[1][b] = ring_filled[1][b] && level[b] == 3'd0;
    end
    drop_read      = wanted[1] != '0;
    drop_read_bank = lowest(starved[1] != '0 ? starved[1] : wanted[1]);
  end

  assign issue[0]      = release_read;
  assign issue[1]      = drop_read;
  assign issue_bank[0] = release_read_bank;
  assign issue_bank[1] = drop_read_bank;

  logic [63:0] macro_read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    otm_regfile_128x64 u_macro (
      .clk           (clk),
      .read_enable   (issue[m]),
      .read_address  ({issue_bank[m], read_pointer[m][issue_bank[m]][6:3]}),
      .read_data     (macro_read_data[m]),
      .write_enable  (macro_write_enable[m]),
      .write_address (macro_write_address[m]),
      .write_data    (macro_write_data[m]),
      .write_mask    (macro_write_mask[m])
    );
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      for (int b = 0; b < 8; b++) begin
        if (!rst_n) begin
          write_pointer[m][b] <= '0;
          read_pointer[m][b]  <= '0;
        end else begin
          if (push_valid[m] && push_index[m][2:0] == 3'(b)) begin
            write_pointer[m][b] <= write_pointer[m][b] + 8'd1;
          end
          if (issue[m] && issue_bank[m] == 3'(b)) begin
            read_pointer[m][b] <= read_pointer[m][b] + 8'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inflight[0] <= 1'b0;
      inflight[1] <= 1'b0;
    end else begin
      inflight[0] <= issue[0];
      inflight[1] <= issue[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      inflight_bank[m] <= issue_bank[m];
      inflight_byte[m] <= read_pointer[m][issue_bank[m]][2:0];
    end
  end

  logic [6:0] arrival_row [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      arrival_row[m] = macro_read_data[m][8 * inflight_byte[m] +: 7];
    end
  end

  // BANK CHOICE

  // The next index is chosen a cycle ahead. A bank is skipped while it has a
  // staged link or takes a payload in this or the next cycle, so that the
  // payload finds no staged link in its bank. The search starts after the
  // bank last handed out.
  logic       load;
  logic       taken;                   // payload in this cycle
  logic [2:0] taken_bank;
  logic [7:0] holding;
  logic [7:0] clear;
  logic [7:0] spread;
  logic [7:0] candidates;
  logic [7:0] chosen;
  logic [2:0] chosen_bank;
  logic       choice_valid;
  logic [9:0] choice_index;
  logic [7:0] pop;

  assign load = alloc_take | !free_available;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      holding[b] = prefetch_count[b] != 2'd0;
    end
    clear  = holding & ~bank_busy;
    spread = clear & ~(8'd1 << free_index[2:0]) & ~({7'b0, taken} << taken_bank);
    candidates = spread != '0 ? spread : clear != '0 ? clear : holding;

    chosen      = '0;
    chosen_bank = '0;
    for (int k = 8; k >= 1; k--) begin
      logic [2:0] bank;
      bank = free_index[2:0] + 3'(k);
      if (candidates[bank]) begin
        chosen      = 8'd1 << bank;
        chosen_bank = bank;
      end
    end

    choice_valid = !fresh_done || holding != '0;
    choice_index = fresh_done ? {prefetch[chosen_bank][prefetch_head[chosen_bank]], chosen_bank} : fresh[9:0];
    pop          = (load && fresh_done) ? chosen : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_available <= 1'b0;
      taken          <= 1'b0;
      fresh          <= '0;
    end else begin
      if (load) begin
        free_available <= choice_valid;
      end
      taken <= alloc_take;
      fresh <= fresh + {10'b0, load & !fresh_done};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      free_index <= choice_index;
    end
    taken_bank <= free_index[2:0];
  end

  // PREFETCH

  // Each bank's prefetch is a ring of three, so that a pop moves only the
  // head and never the rows.
  function automatic logic [1:0] ring_step(input logic [1:0] place, input logic [1:0] step);
    logic [2:0] sum;
    sum = {1'b0, place} + {1'b0, step};
    ring_step = sum >= 3'(Depth) ? 2'(sum - 3'(Depth)) : sum[1:0];
  endfunction

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      logic       arrive_first;
      logic       arrive_second;
      logic [1:0] tail;
      arrive_first  = inflight[0] && inflight_bank[0] == 3'(b);
      arrive_second = inflight[1] && inflight_bank[1] == 3'(b);
      tail          = ring_step(prefetch_head[b], prefetch_count[b]);
      for (int k = 0; k < Depth; k++) begin
        if (arrive_first && tail == 2'(k)) begin
          prefetch[b][k] <= arrival_row[0];
        end else if (arrive_second && ring_step(tail, {1'b0, arrive_first}) == 2'(k)) begin
          prefetch[b][k] <= arrival_row[1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        prefetch_head[b]  <= '0;
        prefetch_count[b] <= '0;
      end else begin
        prefetch_head[b]  <= ring_step(prefetch_head[b], {1'b0, pop[b]});
        prefetch_count[b] <= prefetch_count[b] - {1'b0, pop[b]}
                             + {1'b0, inflight[0] && inflight_bank[0] == 3'(b)}
                             + {1'b0, inflight[1] && inflight_bank[1] == 3'(b)};
      end
    end
  end

  // FREE COUNT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 11'd1024;
    end else begin
      free_count <= free_count - {10'b0, alloc_take} + {10'b0, push_valid[0]} + {10'b0, push_valid[1]};
    end
  end

  // INVARIANTS

  logic [10:0] held_total;

  always_comb begin
    held_total = fresh_done ? 11'd0 : 11'd1024 - fresh;
    held_total = held_total + {10'b0, free_available};
    for (int m = 0; m < 2; m++) begin
      held_total = held_total + {10'b0, inflight[m]};
      for (int b = 0; b < 8; b++) begin
        held_total = held_total + {3'b0, write_pointer[m][b] - read_pointer[m][b]};
      end
    end
    for (int b = 0; b < 8; b++) begin
      held_total = held_total + {9'b0, prefetch_count[b]};
    end
  end

  take_when_available: assert property (@(posedge clk) disable iff (!rst_n) !alloc_take || free_available);
  count_matches: assert property (@(posedge clk) disable iff (!rst_n) free_count == held_total);

  for (genvar b = 0; b < 8; b++) begin : g_bounds
    level_bound: assert property (@(posedge clk) disable iff (!rst_n) level[b] <= 3'(Depth));
    ring_bound: assert property (@(posedge clk) disable iff (!rst_n)
      {1'b0, 8'(write_pointer[0][b] - read_pointer[0][b])} + {1'b0, 8'(write_pointer[1][b] - read_pointer[1][b])} <= 9'd128);
  end

endmodule
