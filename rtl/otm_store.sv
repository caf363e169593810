// Descriptor store: eight register file banks with link staging and read forwarding.
module otm_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        payload_valid,   // pipeline cycle 1
  input  logic [9:0]  payload_index,
  input  logic [42:0] payload_data,
  input  logic        link_valid,      // pipeline cycle 12
  input  logic [9:0]  link_index,      // old tail
  input  logic [9:0]  link_next,
  input  logic        read_valid,
  input  logic        read_take_head,  // the read index is read_head_index
  input  logic        read_take_late,  // the read index is read_late_index
  input  logic [9:0]  read_head_index,
  input  logic [9:0]  read_late_index,
  input  logic [9:0]  read_next_index, // otherwise
  input  logic        read_next_late,  // read_next_index is read_late_index
  input  logic        read_next_pending, // read_next_index is read_pending_index
  input  logic [9:0]  read_pending_index,
  output logic [42:0] read_payload,    // the cycle after the read
  output logic        read_next_valid,
  output logic [9:0]  read_next,
  output logic [7:0]  stage_busy,      // banks with a staged link
  output logic        store_room       // registered, behind desc_ready
);

  // Index i lives in bank i[2:0], row i[9:3]. A word holds the payload in
  // bits 42:0, the next index in 52:43 and its valid flag in bit 53.

  localparam int Depth = 4;            // staged links a bank

  // LINK STAGING

  // The payload write always takes its bank, and a link that meets it
  // waits in the bank's queue until the bank has a free cycle.
  logic [Depth-1:0] stage_valid [8];
  logic [6:0]       stage_row   [8][Depth];
  logic [9:0]       stage_next  [8][Depth];

  logic             write_enable  [8];
  logic [6:0]       write_address [8];
  logic [63:0]      write_data    [8];
  logic [63:0]      write_mask    [8];
  logic [Depth-1:0] stage_valid_next [8];
  logic [6:0]       stage_row_next   [8][Depth];
  logic [9:0]       stage_next_next  [8][Depth];
  logic [7:0]       stage_overflow;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic             payload_here;
      logic             link_here;
      logic             take_stage;
      logic [Depth:0]   list_valid;
      logic [6:0]       list_row  [Depth+1];
      logic [9:0]       list_next [Depth+1];
      logic [2:0]       placed;

      payload_here = payload_valid & (payload_index[2:0] == b[2:0]);
      link_here    = link_valid & (link_index[2:0] == b[2:0]);
      take_stage   = !payload_here & stage_valid[b][0];

      if (payload_here) begin
        write_address[b] = payload_index[9:3];
        write_data[b]    = {21'b0, payload_data};
        write_mask[b]    = {10'b0, {54{1'b1}}};
      end else if (take_stage) begin
        write_address[b] = stage_row[b][0];
        write_data[b]    = {10'b0, 1'b1, stage_next[b][0], 43'b0};
        write_mask[b]    = {10'b0, 11'h7FF, 43'b0};
      end else begin
        write_address[b] = link_index[9:3];
        write_data[b]    = {10'b0, 1'b1, link_next, 43'b0};
        write_mask[b]    = {10'b0, 11'h7FF, 43'b0};
      end
      write_enable[b] = payload_here | stage_valid[b][0] | link_here;

      // Queue after this cycle: staged links in order, then the new link.
      // A staged link into a row that takes a new payload is from the
      // index's previous life and is dropped.
      for (int k = 0; k <= Depth; k++) begin
        if (k < Depth) begin
          list_valid[k] = stage_valid[b][k] && !(k == 0 && take_stage)
                          && !(payload_here && stage_row[b][k] == payload_index[9:3]);
          list_row[k]   = stage_row[b][k];
          list_next[k]  = stage_next[b][k];
        end else begin
          list_valid[k] = link_here && (payload_here || stage_valid[b] != '0);
          list_row[k]   = link_index[9:3];
          list_next[k]  = link_next;
        end
      end

      stage_valid_next[b] = '0;
      for (int k = 0; k < Depth; k++) begin
        stage_row_next[b][k]  = stage_row[b][k];
        stage_next_next[b][k] = stage_next[b][k];
      end
      placed = '0;
      for (int k = 0; k <= Depth; k++) begin
        if (list_valid[k] && placed < 3'(Depth)) begin
          stage_valid_next[b][placed[1:0]] = 1'b1;
          stage_row_next[b][placed[1:0]]   = list_row[k];
          stage_next_next[b][placed[1:0]]  = list_next[k];
        end
        if (list_valid[k]) begin
          placed = placed + 3'd1;
        end
      end
      stage_overflow[b] = placed > 3'(Depth);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        stage_valid[b] <= '0;
      end else begin
        stage_valid[b] <= stage_valid_next[b];
      end
      stage_row[b]  <= stage_row_next[b];
      stage_next[b] <= stage_next_next[b];
    end
  end

  // STAGING CREDIT

  // store_room is low while a bank holds two or more staged links. A bank
  // gains at most one link a cycle, only beside a payload, and a payload
  // comes two cycles after its acceptance, so a bank that held at most one
  // link when the last descriptor was accepted ends with at most 1 + 3 =
  // Depth links.
  logic [7:0] stage_risk;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      stage_busy[b] = stage_valid[b][0];
      stage_risk[b] = stage_valid[b][1]
                      || (stage_valid[b][0] && payload_valid && payload_index[2:0] == b[2:0]
                          && link_valid && link_index[2:0] == b[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_room <= 1'b1;
    end else begin
      store_room <= stage_risk == '0;
    end
  end

  // READ SELECT

  logic [9:0] read_index;

  assign read_index = read_take_head ? read_head_index : read_take_late ? read_late_index : read_next_index;

  // BANKS

  logic [63:0] bank_read_data [8];

  for (genvar b = 0; b < 8; b++) begin : g_bank
    otm_regfile_128x64 u_bank (
      .clk           (clk),
      .read_enable   (read_valid && read_index[2:0] == b),
      .read_address  (read_index[9:3]),
      .read_data     (bank_read_data[b]),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .write_mask    (write_mask[b])
    );
  end

  // READ FORWARDING

  // Every write that is performed or still staged in the read's own cycle
  // is missing from the bank's data, so it is forwarded. The compare runs
  // for each index that the walk may read, the store's own read data among
  // them, and the walk's choice picks one result. Neither the walk's move
  // nor its link test on the tails bank then reaches a compare.
  logic [9:0] choice_index [4];        // read data, head, late, pending
  logic [3:0] choice_payload;
  logic [3:0] choice_link_valid;
  logic [9:0] choice_link [4];

  assign choice_index[0] = read_next;
  assign choice_index[1] = read_head_index;
  assign choice_index[2] = read_late_index;
  assign choice_index[3] = read_pending_index;

  // The read data and the queue head come from register file banks late in
  // the cycle, so their rows are compared with the staged links of every
  // bank and the bank is picked after. The other two pick the bank first.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [2:0] bank;
      logic [7:0] bank_hit;
      logic [9:0] bank_link [8];
      bank = choice_index[c][2:0];

      choice_payload[c] = payload_valid && payload_index == choice_index[c];

      choice_link_valid[c] = 1'b0;
      choice_link[c]       = link_next;
      bank_hit             = '0;
      for (int b = 0; b < 8; b++) begin
        bank_link[b] = link_next;
      end
      if (c < 2) begin
        for (int b = 0; b < 8; b++) begin
          for (int k = 0; k < Depth; k++) begin
            if (stage_valid[b][k] && stage_row[b][k] == choice_index[c][9:3]) begin
              bank_hit[b]  = 1'b1;
              bank_link[b] = stage_next[b][k];
            end
          end
        end
        choice_link_valid[c] = bank_hit[bank];
        choice_link[c]       = bank_link[bank];
      end else begin
        for (int k = 0; k < Depth; k++) begin
          if (stage_valid[bank][k] && stage_row[bank][k] == choice_index[c][9:3]) begin
            choice_link_valid[c] = 1'b1;
            choice_link[c]       = stage_next[bank][k];
          end
        end
      end
      if (link_valid && link_index == choice_index[c]) begin
        choice_link_valid[c] = 1'b1;
        choice_link[c]       = link_next;
      end
    end
  end

  logic        forward_payload_valid;
  logic        forward_link_valid;
  logic [9:0]  forward_link;
  logic [2:0]  read_bank;
  logic [1:0]  choice;

  always_comb begin
    choice = 2'd0;
    if (read_take_head) begin
      choice = 2'd1;
    end else if (read_take_late || read_next_late) begin
      choice = 2'd2;
    end else if (read_next_pending) begin
      choice = 2'd3;
    end
  end

  assign forward_payload_valid = choice_payload[choice];
  assign forward_link_valid    = choice_link_valid[choice];
  assign forward_link          = choice_link[choice];

  logic        forward_payload_valid_q;
  logic [42:0] forward_payload_q;
  logic        forward_link_valid_q;
  logic [9:0]  forward_link_q;

  always_ff @(posedge clk) begin
    forward_payload_valid_q <= forward_payload_valid;
    forward_payload_q       <= payload_data;
    forward_link_valid_q    <= forward_link_valid;
    forward_link_q          <= forward_link;
    read_bank               <= read_index[2:0];
  end

  logic [63:0] bank_word;
  logic [53:0] word;

  assign bank_word       = bank_read_data[read_bank];
  assign word            = bank_word[53:0];
  assign read_payload    = forward_payload_valid_q ? forward_payload_q : word[42:0];
  assign read_next_valid = forward_link_valid_q | (!forward_payload_valid_q & word[53]);
  assign read_next       = forward_link_valid_q ? forward_link_q : word[52:43];

  // INVARIANTS

  assert property (@(posedge clk) disable iff (!rst_n) stage_overflow == 8'b0);

  // Two steps of the staging bound
  for (genvar b = 0; b < 8; b++) begin : g_credit
    two_links_no_room: assert property (@(posedge clk) disable iff (!rst_n)
      stage_valid[b][1] |-> !store_room);
  end

  payload_after_room: assert property (@(posedge clk) disable iff (!rst_n)
    payload_valid |-> $past(store_room, 2));

  assert property (@(posedge clk) disable iff (!rst_n) !read_valid || choice_index[choice] == read_index);

endmodule
