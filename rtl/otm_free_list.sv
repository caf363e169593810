// Free list of descriptor store indices.
module otm_free_list (
  input  logic        clk,
  input  logic        rst_n,
  output logic        free_available,
  output logic [9:0]  free_index,
  input  logic        alloc_take,
  output logic [10:0] free_count,
  input  logic        release_valid,   // dequeue transfer, already registered
  input  logic [9:0]  release_index,
  input  logic        drop_valid,      // drop in pipeline cycle 12
  input  logic [9:0]  drop_index
);

  // FRESH COUNTER

  logic [10:0] fresh;                  // next index never handed out
  logic        fresh_done;

  assign fresh_done = fresh[10];

  // PUSH STAGE

  logic       drop_q;
  logic [9:0] drop_index_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= 1'b0;
    end else begin
      drop_q <= drop_valid;
    end
  end

  always_ff @(posedge clk) begin
    drop_index_q <= drop_index;
  end

  // RING WRITE

  // Position p lives in macro p[2], row p[9:3], field p[1:0], so two
  // consecutive positions are either in one word or in different macros.
  logic [10:0] write_pointer;
  logic [10:0] read_pointer;
  logic [10:0] ring_count;
  logic        push_first;
  logic        push_second;
  logic [9:0]  first_position;
  logic [9:0]  second_position;
  logic [9:0]  first_index;

  assign ring_count      = write_pointer - read_pointer;
  assign push_first      = release_valid | drop_q;
  assign push_second     = release_valid & drop_q;
  assign first_position  = write_pointer[9:0];
  assign second_position = write_pointer[9:0] + 10'd1;
  assign first_index     = release_valid ? release_index : drop_index_q;

  logic        bank_write_enable  [2];
  logic [6:0]  bank_write_address [2];
  logic [63:0] bank_write_data    [2];
  logic [63:0] bank_write_mask    [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      logic first_hit;
      logic second_hit;
      first_hit  = push_first & (first_position[2] == m[0]);
      second_hit = push_second & (second_position[2] == m[0]);
      bank_write_enable[m]  = first_hit | second_hit;
      bank_write_address[m] = first_hit ? first_position[9:3] : second_position[9:3];
      bank_write_data[m]    = '0;
      bank_write_mask[m]    = '0;
      for (int f = 0; f < 4; f++) begin
        if (second_hit && second_position[1:0] == f[1:0]) begin
          bank_write_data[m][16*f +: 10] = drop_index_q;
          bank_write_mask[m][16*f +: 10] = '1;
        end else begin
          bank_write_data[m][16*f +: 10] = first_index;
          if (first_hit && first_position[1:0] == f[1:0]) begin
            bank_write_mask[m][16*f +: 10] = '1;
          end
        end
      end
    end
  end

  // RING READ

  logic [2:0] prefetch_count;
  logic       inflight;
  logic       inflight_bank;
  logic [1:0] inflight_field;
  logic       issue;
  logic       bank_read_enable [2];
  logic [63:0] bank_read_data  [2];

  assign issue = (ring_count != 11'd0) && ({1'b0, prefetch_count} + {3'b0, inflight} <= 4'd3);

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      bank_read_enable[m] = issue & (read_pointer[2] == m[0]);
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_bank
    otm_regfile_128x64 u_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[m]),
      .read_address  (read_pointer[9:3]),
      .read_data     (bank_read_data[m]),
      .write_enable  (bank_write_enable[m]),
      .write_address (bank_write_address[m]),
      .write_data    (bank_write_data[m]),
      .write_mask    (bank_write_mask[m])
    );
  end

  logic [63:0] arrival_word;
  logic [9:0]  arrival_index;

  assign arrival_word  = bank_read_data[inflight_bank];
  assign arrival_index = arrival_word[16*inflight_field +: 10];

  // The release comes from the dequeue at the far edge of the top, so the
  // sums are formed without it and the release only picks one.
  logic [10:0] write_pointer_kept;
  logic [10:0] write_pointer_more;
  logic [10:0] free_count_kept;
  logic [10:0] free_count_more;

  assign write_pointer_kept = write_pointer + {10'b0, drop_q};
  assign write_pointer_more = write_pointer + {10'b0, drop_q} + 11'd1;
  assign free_count_kept    = free_count - {10'b0, alloc_take} + {10'b0, drop_q};
  assign free_count_more    = free_count - {10'b0, alloc_take} + {10'b0, drop_q} + 11'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      inflight      <= 1'b0;
    end else begin
      write_pointer <= release_valid ? write_pointer_more : write_pointer_kept;
      read_pointer  <= read_pointer + {10'b0, issue};
      inflight      <= issue;
    end
  end

  always_ff @(posedge clk) begin
    inflight_bank  <= read_pointer[2];
    inflight_field <= read_pointer[1:0];
  end

  // PREFETCH BUFFER

  logic [9:0] prefetch [4];
  logic       pop;
  logic [2:0] fill_slot;

  assign pop       = alloc_take & fresh_done;
  assign fill_slot = prefetch_count - {2'b0, pop};

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (inflight && fill_slot == k[2:0]) begin
        prefetch[k] <= arrival_index;
      end else if (pop) begin
        prefetch[k] <= (k < 3) ? prefetch[k + 1] : prefetch[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_count <= '0;
      fresh          <= '0;
      free_count     <= 11'd1024;
    end else begin
      prefetch_count <= prefetch_count - {2'b0, pop} + {2'b0, inflight};
      fresh          <= fresh + {10'b0, alloc_take & !fresh_done};
      free_count     <= release_valid ? free_count_more : free_count_kept;
    end
  end

  // ALLOCATION

  assign free_available = !fresh_done || prefetch_count != 3'd0;
  assign free_index     = fresh_done ? prefetch[0] : fresh[9:0];

  // INVARIANTS

  logic [10:0] fresh_left;

  assign fresh_left = fresh_done ? 11'd0 : 11'd1024 - fresh;

  assert property (@(posedge clk) disable iff (!rst_n) !alloc_take || free_available);
  assert property (@(posedge clk) disable iff (!rst_n) ring_count <= 11'd1024);
  assert property (@(posedge clk) disable iff (!rst_n)
    free_count == fresh_left + ring_count + {10'b0, inflight} + {8'b0, prefetch_count});

endmodule
